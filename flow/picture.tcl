# ============================================================================
# picture.tcl : layout picture of one stage from its DEF
# ============================================================================

set level     $::env(LEVEL)
set flow_dir  [file normalize [file dirname [info script]]]
set build_dir [file normalize $::env(BUILD_DIR)]
set platform  $::env(PLATFORM_DIR)
source $flow_dir/settings/$level.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $memory_macros {
  read_lef $platform/lef/$macro.lef
}
foreach block $partitions {
  read_lef $build_dir/$block/$block.lef
}
read_def $build_dir/$level/$::env(STAGE).def

# The supply wires and bump pins cover every row and macro, so they are
# dropped in this session before drawing, and the picture shows cells, macros
# and signal pins.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}

# Cells are drawn only where a row is about a pixel high or more, so a large
# die is drawn at five pixels a micron at least.
set die [[ord::get_db_block] getDieArea]
set die_width [expr {double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
save_image -width [expr {max($::env(PICTURE_WIDTH), round(5 * $die_width))}] $::env(PICTURE)
