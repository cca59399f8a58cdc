# ============================================================================
# partition.tcl : partition grid up to M6 straps
# ============================================================================

# ----------------------------------------------------------------------------
# Rails and straps
# ----------------------------------------------------------------------------

# The M6 straps are the partition's supply pins, so the top lands its M7
# straps on them.
define_pdn_grid -name core -pins {M6}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer width spacing pitch offset} $power_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset -extend_to_boundary
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# The macros' supply pins are M4 bars across the whole macro, reached from the
# core's M5 straps above them.
define_pdn_grid -name memories -macro -cells {fakeram7_.*} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
