source flow/settings.tcl
source flow/load.tcl

read_db $build_folder/1_floorplan.odb
source flow/rc.tcl

proc stripe {grid layer spec args} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $spec width] -spacing [dict get $spec spacing] \
    -pitch [dict get $spec pitch] -offset [dict get $spec offset] {*}$args
}

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid: rails on M1 and M2, M5 and M6 straps, M7 straps to join M6 to M8, and M8
# and M9 straps. The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
stripe core M5 $core_strap_m5
stripe core M6 $core_strap_m6
stripe core M7 $core_strap_m7
stripe core M8 $core_strap_m8
stripe core M9 $core_strap_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at pdngen's default pitch break the cut spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
# V8 cuts at the default pitch break the wide-wire rules of M8 and M9
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Macro grid: dense M5 straps across the macros' M4 rails, joined to the M6 straps above, and M7
# straps over the macros to M8. A staging macro draws up to 7.35 mW with both clocks running.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [lrepeat 4 $macro_grid_halo] -grid_over_boundary
stripe macros M5 $macro_strap_m5
stripe macros M7 $macro_strap_m7
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

# every supply pin reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_folder/2_pdn.odb.tmp
file rename -force $build_folder/2_pdn.odb.tmp $build_folder/2_pdn.odb
