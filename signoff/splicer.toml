# ============================================================================
# splicer.toml : sign-off configuration of the splicer top
# ============================================================================

include  = ["signoff/splicer.limits.toml", "signoff/splicer.power.toml"]
design   = "design.json"
patience = 2

# clk_axi is clk divided by two in the top, so the two keep a fixed phase.
related_clocks = [["clk", "clk_axi"]]

# The routed layout by default; CI points this at the placed one.
[vars]
layout = "build/splicer/final.def"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
[files]
synth = "build/splicer/synth.v"
def   = "$layout"
gds   = "build/splicer/final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "encoder"
lef  = "build/encoder/encoder.lef"
gds  = "build/encoder/final.gds"
lib  = { slow = "build/encoder/encoder_slow.lib", typical = "build/encoder/encoder_typical.lib", fast = "build/encoder/encoder_fast.lib" }

[[macro]]
name = "decoder"
lef  = "build/decoder/decoder.lef"
gds  = "build/decoder/final.gds"
lib  = { slow = "build/decoder/decoder_slow.lib", typical = "build/decoder/decoder_typical.lib", fast = "build/decoder/decoder_fast.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/splicer_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/splicer_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The locked limits give the video and register ports. The scan ports carry no
# data in functional mode, where the tester neither drives nor samples them,
# so they take an external share of 100 ps there, not the ingress budget
# (specification sections 8.3 and 10.2); axi_phase leaves a clk flop with the
# egress budget.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name      = "axi_phase"
modes     = ["func"]
output_ns = [0.0, 0.320]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released through a two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from   = ["axi_rst_n"]
modes  = ["func"]
reason = "register port reset, asserted asynchronously and released through a two-stage synchronizer on clk_axi"

# ----------------------------------------------------------------------------
# Register port
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_rresp[0]", "s_axi_rresp[1]"]
reason = "every response of the register port is OKAY (Frame-Store Splicer Interface, section 4.5)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "address bits 1:0 are ignored (Frame-Store Splicer Interface, section 4.5), and no register has a writable bit above bit 24 (section 5)"

# ----------------------------------------------------------------------------
# Directed runs
# ----------------------------------------------------------------------------
# The design's bench already holds the twelve runs that sign-off allows. These
# runs of the same bench reach cases that none of those reaches, and count for
# the coverage and mutant checks.
[[extra_bench]]
top      = "splicer_tb"
files    = ["tb/splicer_tb_pkg.sv", "tb/slice_codec_pkg.sv", "tb/axi_lite_master.sv", "tb/axi_lite_monitor.sv",
            "tb/video_source.sv", "tb/video_sink.sv", "tb/splicer_tb.sv"]
plusargs = ["+test=tag_step", "+test=placements", "+test=resets +verilator+rand+reset+2 +verilator+seed+3",
            "+test=lost_edge", "+test=lower_frame", "+test=higher_frame", "+test=lower_frame_open"]
