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
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after placement; the RTL ties scan_out low"
