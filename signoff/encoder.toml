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
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after placement; the RTL ties scan_out low"
