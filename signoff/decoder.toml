# ============================================================================
# decoder.toml : sign-off configuration of the decoder partition
# ============================================================================

include  = "signoff/decoder.limits.toml"
design   = "designs/decoder.json"

# The routed layout by default; CI points this at the placed one.
[vars]
layout = "build/decoder/final.def"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
[files]
synth = "build/decoder/synth.v"
def   = "$layout"
gds   = "build/decoder/final.gds"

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
sdc  = ["constraints/decoder_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/decoder_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every port is a flop at the pin but vout_ready. An output may take 200 ps
# after the mean clock arrival and an input 150 ps before the capture, with
# the 21 ps setup uncertainty taken out of the rest of the 714 ps cycle.
[[timing.port]]
name     = "vout_ready"
modes    = ["func"]
input_ns = [0.0, 0.320]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 10

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.543]
output_ns = [0.0, 0.493]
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
reason = "the decoder has no clock divider or reset bypass, so test_mode reaches no logic; the port stays for the partitions' common test interface"
