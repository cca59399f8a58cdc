# ============================================================================
# power.tcl : supply nets and power grid
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

source $flow_dir/power/$power_grid.tcl

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage power
