# Writes the pin order of a database as CSV: edge, order along the edge, pin, direction, layer and
# the pin's centre in um. West and east run north to south, south runs west to east.
source flow/settings.tcl
source flow/load.tcl

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x <= [$die xMin] + $dbu} {
        set edge west
        set key [expr {-$y}]
      } elseif {$x >= [$die xMax] - $dbu} {
        set edge east
        set key [expr {-$y}]
      } elseif {$y <= [$die yMin] + $dbu} {
        set edge south
        set key $x
      } elseif {$y >= [$die yMax] - $dbu} {
        set edge north
        set key $x
      } else {
        error "pin [$bterm getName] is not on the die's edge"
      }
      lappend pins [list $edge $key [$bterm getName] [string tolower [$bterm getIoType]] \
        [[$box getTechLayer] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
}

set out [open $::env(CSV) w]
puts $out "edge,order,pin,direction,layer,x_um,y_um"
foreach edge {west east south north} {
  set order 0
  foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge key name direction layer x y
    incr order
    puts $out [format "%s,%d,%s,%s,%s,%.3f,%.3f" $edge $order $name $direction $layer $x $y]
  }
}
close $out
puts "pin order: [llength $pins] pins written to $::env(CSV)"
