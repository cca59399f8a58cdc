# ============================================================================
# encoder.toml : sign-off configuration of the encoder partition
# ============================================================================

include  = "signoff/encoder.limits.toml"
design   = "designs/encoder.json"

# The routed layout by default; CI points this at the placed one.
[vars]
layout = "build/encoder/final.def"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
[files]
synth = "build/encoder/synth.v"
def   = "$layout"
gds   = "build/encoder/final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/encoder_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/encoder_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The partition budget section of the specification derives each group from
# the registers at both ends: the latest input arrival from the farthest
# placement, the earliest from the top's launch register or port, and the
# output hold from the top's latest capture clock.
[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [-0.03, 0.355]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10
[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [-0.025, 0.335]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10
[[timing.port]]
name      = "vin*"
modes     = ["func"]
input_ns  = [-0.028, 0.455]
output_ns = [0.0, 0.493]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.260]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10
[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.493]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [-0.018, 0.543]
output_ns = [-0.038, 0.493]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10
[[timing.port]]
name      = "rst_n"
modes     = ["shift"]
input_ns  = [-0.025, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "vin*"
modes     = ["shift"]
input_ns  = [-0.028, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the encoder has no clock divider or reset bypass, so test_mode reaches no logic; the port stays for the partitions' common test interface"
