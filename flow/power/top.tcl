# ============================================================================
# top.tcl : top grid from the M9 bumps down to the rails
# ============================================================================

source $flow_dir/bumps.tcl

set core [[ord::get_db_block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]

# Offset, from the core's lower-left corner, of the first strap of a set whose
# straps are centred on first + k * pitch.
proc strap_offset {first pitch core_origin} {
  set offset [expr {fmod($first - $core_origin, $pitch)}]
  return [expr {$offset < 0 ? $offset + $pitch : $offset}]
}

# ----------------------------------------------------------------------------
# Rails and low straps
# ----------------------------------------------------------------------------

define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513

# ----------------------------------------------------------------------------
# Mesh
# ----------------------------------------------------------------------------

# M7 also carries the top's signals over the partitions, so its straps stay
# sparse.  M8 and M9 carry power alone.  VDD comes first in each set, so the
# VDD straps fall on 4 + 8k um and VSS on 8k um, two of each under every pad.
set mesh_pitch [expr {2 * $strap_step}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.80 -offset 2.0 \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing [expr {$strap_step - $strap_width}] \
  -pitch $mesh_pitch -starts_with POWER -extend_to_boundary \
  -offset [strap_offset $strap_step $mesh_pitch $core_y0]
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$strap_step - $strap_width}] \
  -pitch $mesh_pitch -starts_with POWER -extend_to_boundary \
  -offset [strap_offset $strap_step $mesh_pitch $core_x0]

# Cut pitches above M6 keep the via arrays to the deck's spacing, which
# pdngen's own arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions and memories
# ----------------------------------------------------------------------------

# The partitions' supply pins are their M6 straps, reached from the M7 mesh.
# Over the partitions the M7 straps come at twice the mesh's density, since
# the decoders at the east edge draw their whole current through M7 and
# dropped 2.15% on VDD with the mesh's straps alone.
define_pdn_grid -name partitions -macro -cells {encoder decoder} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 2.156 -pitch 5.40 -offset 1.35
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch 0.078

define_pdn_grid -name memories -macro -cells {fakeram7_.*} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen -dont_add_pins

# ----------------------------------------------------------------------------
# Slivers
# ----------------------------------------------------------------------------

# Where a macro's halo cuts an M5 strap along its length, the generator
# keeps a sliver of 24 nm beside the halo, with vias of that width down to
# the rails and up to M6.  A via up to M6 at a sliver's end has no M5 beyond
# it, which the deck's rule on V5's enclosure by M5 forbids (four markers
# in the top's sign-off).  Those end vias are removed; the sliver keeps the
# vias along its length, which hold the rail stubs beside the halo.
proc remove_sliver_end_vias {layer_name above_name min_width_um enclosure_um} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set min_width [expr {round($min_width_um * $units)}]
  set enclosure [expr {round($enclosure_um * $units)}]
  set slivers 0
  set removed 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set ends {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {min([$sbox getDX], [$sbox getDY]) < $min_width} {
          lappend ends [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          incr slivers
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[lsort [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]] ne
            [lsort [list $layer_name $above_name]]} {
          continue
        }
        foreach sliver $ends {
          lassign $sliver x0 y0 x1 y1
          if {[$sbox xMin] >= $x1 || [$sbox xMax] <= $x0 || [$sbox yMin] >= $y1 || [$sbox yMax] <= $y0} {
            continue
          }
          if {$y1 - $y0 > $x1 - $x0} {
            set at_end [expr {[$sbox yMin] < $y0 + $enclosure || [$sbox yMax] > $y1 - $enclosure}]
          } else {
            set at_end [expr {[$sbox xMin] < $x0 + $enclosure || [$sbox xMax] > $x1 - $enclosure}]
          }
          if {$at_end} {
            odb::dbSBox_destroy $sbox
            incr removed
          }
          break
        }
      }
    }
  }
  puts "power: $slivers slivers of $layer_name, $removed vias up to $above_name removed at their ends"
}

remove_sliver_end_vias M5 M6 0.120 0.011

# ----------------------------------------------------------------------------
# Bump pins
# ----------------------------------------------------------------------------

# The supply pins are the M9 strap lengths under the bump pads of their net,
# the same places that sign-off takes as sources.
set block [ord::get_db_block]
set die [$block getDieArea]
set m9 [[[ord::get_db] getTech] findLayer M9]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
}
foreach bump [bump_array [microns [$die dx]] [microns [$die dy]]] {
  lassign $bump net_name x y
  foreach dx [pad_straps $net_name $x] {
    set pin [odb::dbBPin_create [$block findBTerm $net_name]]
    odb::dbBox_create $pin $m9 \
      [dbu [expr {$x + $dx - $strap_width / 2}]] [dbu [expr {$y - $bump_pad / 2}]] \
      [dbu [expr {$x + $dx + $strap_width / 2}]] [dbu [expr {$y + $bump_pad / 2}]]
    $pin setPlacementStatus FIRM
  }
}
