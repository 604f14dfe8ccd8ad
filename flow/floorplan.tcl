source flow/settings.tcl
source flow/load.tcl

read_verilog $build_folder/synth.v
link_design $top_module
source flow/rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# netlist area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "netlist: standard cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# macros by role
set map_macro {}
set context_macro {}
set staging {}
set staging_macro_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  switch $master {
    fakeram_256x64 {
      if {[regexp $map_name_pattern $name]} { lappend map_macro $inst }
    }
    fakeregfile_32x46 {
      if {[regexp $context_name_pattern $name]} { lappend context_macro $inst }
    }
    fakeregfile_128x64 {
      if {![regexp $staging_name_pattern $name -> lane bank]} {
        error "staging macro $name does not match $staging_name_pattern"
      }
      dict set staging $lane [string tolower $bank] $inst
      incr staging_macro_count
    }
  }
}
if {[llength $map_macro] != 1 || [llength $context_macro] != 1} {
  error "expected one map and one context macro, found [llength $map_macro] and [llength $context_macro]"
}
for {set lane 0} {$lane < 8} {incr lane} {
  foreach bank {a b} {
    if {![dict exists $staging $lane $bank]} {
      error "no staging macro for lane $lane bank $bank"
    }
  }
}
if {[dict size $staging] != 8 || $staging_macro_count != 16} {
  error "staging macros outside the sixteen lane and bank positions"
}

set map_master [[lindex $map_macro 0] getMaster]
set context_master [[lindex $context_macro 0] getMaster]
set staging_master [[dict get $staging 0 a] getMaster]
set map_width [microns [$map_master getWidth]]
set map_height [microns [$map_master getHeight]]
set context_width [microns [$context_master getWidth]]
set context_height [microns [$context_master getHeight]]
set staging_width [microns [$staging_master getWidth]]
set staging_height [microns [$staging_master getHeight]]

# Every length below is kept on a grid of 0.048 um in y (M4 tracks, so that the macros' pins meet
# them) and 0.054 um in x (placement sites).
set row_height 0.27
set site_width 0.054
set track_y 0.048
set track_y_offset 0.012

# The core is sized from the netlist, the tap cells and the macros at the target utilization, with
# the die (core plus margin) 1.3 times as tall as it is wide. The tap area is known only after
# tapcell has run, so the core is sized twice.
proc die_width {core_area} {
  set margin $::core_margin
  set ratio $::aspect_ratio
  set a $ratio
  set b [expr {-2.0 * $margin * ($ratio + 1.0)}]
  set c [expr {4.0 * $margin * $margin - $core_area}]
  return [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
}

# The review changes after the outline was frozen grew the netlist by 3%, so the outline goal
# rather than the target utilization can set the core.
proc core_area_within {die_area} {
  set width [expr {sqrt($die_area / $::aspect_ratio)}]
  return [expr {($width - 2 * $::core_margin) * ($::aspect_ratio * $width - 2 * $::core_margin)}]
}

proc build_floorplan {core_area} {
  global core_margin aspect_ratio site_width row_height track_y site tap_master tap_distance
  global pin_channel macro_halo min_west_setback south_strip block
  global map_macro context_macro staging map_width map_height context_width context_height staging_width staging_height
  global core_left core_bottom core_right core_top north_row_bottom south_row_top context_bottom

  set width [die_width $core_area]
  set core_width [snap [expr {$width - 2 * $core_margin}] [expr {8 * $site_width}]]
  set core_height [snap [expr {$aspect_ratio * ($core_width + 2 * $core_margin) - 2 * $core_margin}] $row_height]
  set core_left $core_margin
  set core_bottom $core_margin
  set core_right [expr {$core_left + $core_width}]
  set core_top [expr {$core_bottom + $core_height}]
  set die_right [expr {$core_right + $core_margin}]
  set die_top [expr {$core_top + $core_margin}]

  initialize_floorplan -die_area [list 0 0 $die_right $die_top] \
    -core_area [list $core_left $core_bottom $core_right $core_top] -site $site

  # North row, lane 7 flush with the east edge: the A macros of the eight lanes as four pairs facing
  # each other across their pin channels, then map over context at the west end, sharing one
  # channel. What is left at the west is the setback for the ingress pins. Every macro has its
  # clock and enable pins at the top of its pin edge, so the north row is mirrored top to bottom
  # to bring them down to the band.
  set north_top [snap_down $core_top $track_y]
  set pair_pitch [expr {2 * $staging_width + $pin_channel}]
  set lane_left [expr {$core_right - 4 * $pair_pitch}]
  set map_left [snap_down [expr {$lane_left - $pin_channel - $map_width}] $site_width]
  if {$map_left - $core_left < $min_west_setback} {
    error [format "core too narrow: west setback %.2f um, at least %.2f needed" [expr {$map_left - $core_left}] $min_west_setback]
  }
  place_block [lindex $map_macro 0] $map_left [expr {$north_top - $map_height}] R180
  set context_left [expr {$map_left + $map_width - $context_width}]
  set context_bottom [expr {$north_top - $map_height - $context_height}]
  place_block [lindex $context_macro 0] $context_left $context_bottom R180

  set north_row_bottom [expr {$north_top - $staging_height}]

  # south row: B macros under their lanes' A macros, above the strip for the south pins
  set south_bottom [expr {ceil(($core_bottom + $south_strip) / $track_y) * $track_y}]
  set south_row_top [expr {$south_bottom + $staging_height}]

  for {set lane 0} {$lane < 8} {incr lane} {
    set pair [expr {$lane / 2}]
    if {$lane % 2 == 0} {
      set left [expr {$lane_left + $pair * $pair_pitch}]
      set north_orient R180
      set south_orient MY
    } else {
      set left [expr {$lane_left + $pair * $pair_pitch + $pair_pitch - $staging_width}]
      set north_orient MX
      set south_orient R0
    }
    place_block [dict get $staging $lane a] $left $north_row_bottom $north_orient
    place_block [dict get $staging $lane b] $left $south_bottom $south_orient
  }

  # Rows are cut for half a channel beside each macro, so that no cell lands in a pin channel,
  # and for the halo above and below; short rows left beside the macros are dropped.
  tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x [expr {$pin_channel / 2}] -halo_width_y $macro_halo -row_min_width 14
}

# A macro mirrored top to bottom has its pins half an M4 pitch off the tracks, so every macro is
# moved down until its pins lie on them.
proc place_block {inst left bottom orient} {
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  set x [expr {round($left * $::dbu)}]
  set y [expr {round($bottom * $::dbu)}]
  $inst setLocation $x $y
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} break
  }
  set box [$iterm getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  set off_track [expr {($centre - round($::track_y_offset * $::dbu)) % round($::track_y * $::dbu)}]
  $inst setLocation $x [expr {$y - $off_track}]
  $inst setPlacementStatus FIRM
}

proc tap_area {} {
  set total 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $::tap_master} {
      set total [expr {$total + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $total
}

# first pass without taps, second with the taps that the first one placed
set tap_area 0.0
for {set pass 1} {$pass <= 2} {incr pass} {
  if {$pass > 1} {
    tapcell_ripup
  }
  build_floorplan [expr {min(($cell_area + $tap_area + $macro_area) / $target_utilization, [core_area_within $max_die_area])}]
  set tap_area [tap_area]
}

set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
set die [$block getDieArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, aspect %.4f" \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] [microns [$die dx]] [microns [$die dy]] $aspect]
puts [format "utilization %.2f%% (cells %.1f, taps %.1f, macros %.1f um2)" \
  [expr {100 * $utilization}] $cell_area $tap_area $macro_area]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  error "utilization [format %.3f $utilization] is outside $target_utilization +/- $utilization_tolerance"
}

# tracks
source $platform_folder/openRoad/make_tracks.tcl

# pins
proc place_edge_pins {side names layers first last} {
  set count [llength $names]
  set step [expr {($last - $first) / double(max($count - 1, 1))}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$::block findTrackGrid $tech_layer]
    set width [microns [$tech_layer getWidth]]
    set along [expr {$first + $index * $step}]
    set tracks [expr {$side eq "south" ? [$grid getGridX] : [$grid getGridY]}]
    set origin [lindex $tracks 0]
    set step_dbu [expr {[lindex $tracks 1] - $origin}]
    set along [microns [expr {$origin + round(($along * $::dbu - $origin) / double($step_dbu)) * $step_dbu}]]
    switch $side {
      west { set location [list 0 $along]; set size [list 0.4 $width] }
      east { set location [list $::die_right $along]; set size [list 0.4 $width] }
      south { set location [list $along 0]; set size [list $width 0.4] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits $name\[$bit\]
  }
  return $bits
}

set die_right [microns [$die xMax]]
set pin_clearance 2.0

# ingress down the west edge, byte 0 at the north, from the top down to the strip of south pins
set ingress [concat in_valid in_credit [bus in_data 512]]
place_edge_pins west [lreverse $ingress] $west_layers \
  [expr {$core_bottom + $south_strip}] [expr {$core_top - $pin_clearance}]

# egress down the east edge, byte 0 at the north, beside the band
set egress [concat out_valid out_ready out_first [bus out_data 512]]
place_edge_pins east [lreverse $egress] $east_layers \
  [expr {$south_row_top + $pin_clearance}] [expr {$north_row_bottom - $pin_clearance}]

# register port west of the clocks, scan east of them, clocks and resets in the middle
set middle [expr {($core_left + $core_right) / 2}]
set register_pins [concat reg_req reg_write [bus reg_addr 12] [bus reg_wdata 32] reg_ack [bus reg_rdata 32]]
place_edge_pins south $register_pins $south_layers [expr {$core_left + $pin_clearance}] [expr {$middle - 4 * $pin_clearance}]
place_edge_pins south {rst_reg_n clk_reg clk_core rst_core_n} $south_layers \
  [expr {$middle - 2 * $pin_clearance}] [expr {$middle + 2 * $pin_clearance}]
set scan_pins [concat scan_en [bus scan_in 17] [bus scan_out 17]]
place_edge_pins south $scan_pins $south_layers [expr {$middle + 4 * $pin_clearance}] [expr {$core_right - $pin_clearance}]

source flow/check_macros.tcl

write_db $build_folder/1_floorplan.odb.tmp
file rename -force $build_folder/1_floorplan.odb.tmp $build_folder/1_floorplan.odb
