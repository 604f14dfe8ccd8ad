source flow/settings.tcl

# One timing corner per session. With several loaded, the fast model takes the slow corner's
# clock-to-output.
set view_corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {$view_corner ne ""} {
  set stage_corners [list $view_corner]
}
source flow/load.tcl
if {$view_corner ne ""} {
  foreach library [get_libs *] {
    set name [get_name $library]
    if {$name ni $macro_masters && ![string match *_${view_corner}_* $name]} {
      error "library $name is loaded for the $view_corner views"
    }
  }
}

read_db $::env(DB)
if {[info exists ::env(CONSTRAINTS)]} {
  set constraint_file $::env(CONSTRAINTS)
}
source flow/rc.tcl
set block [ord::get_db_block]
set view_folder $::env(VIEWS)
file mkdir $view_folder

# A database without wires has no clock tree yet, so its clocks stay ideal and its parasitics
# are estimated from placement.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set clock_tree_built $routed

# constraints of the other mode, in a session of their own
if {[info exists ::env(VIEW_MODE)]} {
  if {![info exists constraint_file]} {
    set constraint_file constraints/cft_func.sdc
  }
  set constraint_file [string map [list _func.sdc _$::env(VIEW_MODE).sdc] $constraint_file]
  source flow/read_constraints.tcl
  write_sdc -no_timestamp $view_folder/${top_module}_$::env(VIEW_MODE).sdc
  exit
}

# layout, netlists and constraints
if {$view_corner eq ""} {
  source flow/read_constraints.tcl
  write_def $view_folder/$top_module.def

  # taps, fill and decaps have no timing view and stay out of the netlist without supplies
  set physical_masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[get_lib_cells -quiet */[$master getName]] eq ""} {
        lappend physical_masters [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_masters $view_folder/$top_module.v
  write_verilog -include_pwr_gnd $view_folder/${top_module}_power.v
  write_abstract_lef -bloat_occupied_layers $view_folder/$top_module.lef
  write_sdc -no_timestamp $view_folder/${top_module}_func.sdc
  exit
}

# parasitics
set spef $view_folder/${top_module}_$view_corner.spef
if {$routed} {
  extract_parasitics -ext_model_file $platform_folder/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement -spef_file $spef
}

# write_timing_model adds each port's driving cell to its arcs, and the top adds its own driver
# again through the model's pin capacitance. The model is therefore written from the constraints
# without their driving cells.
rename set_driving_cell ""
proc set_driving_cell {args} {
  puts "left out of the model: set_driving_cell [lrange $args 0 end-1] on [llength [lindex $args end]] ports"
}
source flow/read_constraints.tcl

# timing model, with the constraints' derates
write_timing_model -library_name ${top_module}_$view_corner -cell_name $top_module \
  $view_folder/${top_module}_$view_corner.lib
