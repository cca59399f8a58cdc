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
# The partition budget section of the specification derives each group from
# the registers at both ends: the latest input arrival from the farthest
# placement, the earliest from the top's launch register or port, and the
# output hold from the top's latest capture clock.
[[timing.port]]
name      = "vout_ready"
modes     = ["func"]
input_ns  = [-0.045, 0.385]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10
[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [-0.045, 0.370]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10
[[timing.port]]
name      = "rd_*"
modes     = ["func"]
input_ns  = [-0.05, 0.415]
output_ns = [-0.035, 0.493]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10
[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [-0.04, 0.175]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [-0.04, 0.435]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10
[[timing.port]]
name      = "vout_*"
modes     = ["func"]
output_ns = [0.0, 0.493]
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
output_ns = [-0.035, 0.493]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10
[[timing.port]]
name      = "vout_ready"
modes     = ["shift"]
input_ns  = [-0.045, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10
[[timing.port]]
name      = "cfg_*"
modes     = ["shift"]
input_ns  = [-0.045, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10
[[timing.port]]
name      = "rd_*"
modes     = ["shift"]
input_ns  = [-0.05, 2.0]
output_ns = [-0.035, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10
[[timing.port]]
name      = "sts_*"
modes     = ["shift"]
output_ns = [-0.035, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10
[[timing.port]]
name      = "rst_n"
modes     = ["shift"]
input_ns  = [-0.04, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10
[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [-0.04, 2.0]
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

# ----------------------------------------------------------------------------
# Directed runs
# ----------------------------------------------------------------------------
# The design's bench already holds the twelve runs that sign-off allows. These
# runs of the same bench reach cases that none of those reaches, and count for
# the coverage and mutant checks.
[[extra_bench]]
top      = "decoder_tb"
files    = ["tb/decoder_tb_sink.sv", "tb/decoder_tb_store.sv", "tb/decoder_tb.sv"]
plusargs = ["+test=feed_ends +set=workload", "+test=dense_slots +set=workload", "+test=encoded_dense +set=dense",
            "+test=narrow_frame +set=workload", "+test=enable_pulse +set=workload",
            "+test=lower_frame +set=workload", "+test=higher_frame +set=workload",
            "+test=lower_frame_open +set=workload"]
