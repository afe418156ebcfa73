# Route buffers of the ECO stage

# Find the centre of a pin's cell
proc eco_pin_xy {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Test a point against the macro outlines
proc eco_in_macro {xy macros margin} {
  lassign $xy x y
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin} {
      return 1
    }
  }
  return 0
}

# Find the guide box nearest a point
proc eco_nearest_box {boxes xy} {
  lassign $xy x y
  set best -1
  set best_distance 0
  set index 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    set distance [expr {$dx + $dy}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Find the path of box centres along a net's guides
# Guides are taken in the plane, where two boxes join if they overlap or
# abut. The path is empty when the guides do not join the two points.
proc eco_guide_path {net from to} {
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set boxes [lsort -unique $boxes]
  set count [llength $boxes]
  if {$count == 0} {
    return {}
  }
  set start [eco_nearest_box $boxes $from]
  set goal [eco_nearest_box $boxes $to]
  set centres {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend centres [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  # Search the box graph with Manhattan steps
  set distance [dict create $start 0]
  set previous [dict create]
  set open [list $start]
  set done [dict create]
  while {[llength $open]} {
    set node ""
    foreach candidate $open {
      if {$node eq "" || [dict get $distance $candidate] < [dict get $distance $node]} {
        set node $candidate
      }
    }
    set open [lsearch -all -inline -not -exact $open $node]
    dict set done $node 1
    if {$node == $goal} {
      break
    }
    lassign [lindex $boxes $node] ax0 ay0 ax1 ay1
    lassign [lindex $centres $node] ax ay
    for {set other 0} {$other < $count} {incr other} {
      if {[dict exists $done $other]} {
        continue
      }
      lassign [lindex $boxes $other] bx0 by0 bx1 by1
      if {$bx0 > $ax1 || $bx1 < $ax0 || $by0 > $ay1 || $by1 < $ay0} {
        continue
      }
      lassign [lindex $centres $other] bx by
      set step [expr {[dict get $distance $node] + abs($bx - $ax) + abs($by - $ay)}]
      if {![dict exists $distance $other] || $step < [dict get $distance $other]} {
        if {![dict exists $distance $other]} {
          lappend open $other
        }
        dict set distance $other $step
        dict set previous $other $node
      }
    }
  }
  if {![dict exists $done $goal]} {
    return {}
  }
  set path [list $to]
  set node $goal
  while {1} {
    set path [linsert $path 0 [lindex $centres $node]]
    if {![dict exists $previous $node]} {
      break
    }
    set node [dict get $previous $node]
  }
  return [linsert $path 0 $from]
}

# Find the point halfway along a path, outside the macros
# Points nearer the driver are tried first when the middle is on a macro.
proc eco_path_middle {path macros margin} {
  set lengths {0}
  set total 0
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $path [expr {$i - 1}]] x0 y0
    lassign [lindex $path $i] x1 y1
    set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend lengths $total
  }
  # Sample the path every twentieth
  set points {}
  for {set k 0} {$k <= 20} {incr k} {
    set at [expr {$total * $k / 20.0}]
    for {set i 1} {$i < [llength $path]} {incr i} {
      if {[lindex $lengths $i] >= $at} {
        break
      }
    }
    if {$i >= [llength $path]} {
      set i [expr {[llength $path] - 1}]
    }
    lassign [lindex $path [expr {$i - 1}]] x0 y0
    lassign [lindex $path $i] x1 y1
    set span [expr {[lindex $lengths $i] - [lindex $lengths [expr {$i - 1}]]}]
    set f [expr {$span > 0 ? ($at - [lindex $lengths [expr {$i - 1}]]) / double($span) : 0.0}]
    # Walk the x leg, then the y leg
    set dx [expr {abs($x1 - $x0)}]
    set dy [expr {abs($y1 - $y0)}]
    set walked [expr {$f * ($dx + $dy)}]
    if {$walked <= $dx} {
      set x [expr {$x0 + ($x1 >= $x0 ? 1 : -1) * $walked}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * ($walked - $dx)}]
    }
    lappend points [list [expr {round($x)}] [expr {round($y)}]]
  }
  foreach k {10 9 11 8 12 7 13 6 14 5 15 4 16 3 17} {
    if {![eco_in_macro [lindex $points $k] $macros $margin]} {
      return [list [lindex $points $k] $total]
    }
  }
  return [list [lindex $points 10] $total]
}

# Buffer the loads that a long route leaves slow
# The resizer's straight-wire estimate puts the far pins of such a net near
# the driver's transition, so its repair leaves them. A load qualifies over
# the target with more than min_wire_slew gained along its wire, and one
# buffer halfway along the net's guides drives the qualifying loads.
proc eco_buffer_routes {target min_wire_slew buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set margin [expr {2 * $dbu}]

  # Collect the slow loads by net
  set groups [dict create]
  set pins_found 0
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $target} {
      continue
    }
    if {[sta::is_clock $pin]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set driver_slew [get_property $driver slew_max]
    if {$slew - $driver_slew < $min_wire_slew} {
      continue
    }
    incr pins_found
    dict lappend groups [get_full_name $net] [get_full_name $pin]
  }
  puts "eco: $pins_found load pins over $target ps at SS with over $min_wire_slew ps gained along the wire, on [dict size $groups] nets"

  set inserted 0
  set straight 0
  set total_length 0.0
  dict for {net_name load_names} $groups {
    set net [get_nets $net_name]
    set db_net [sta::sta_to_db_net $net]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set from [eco_pin_xy $driver]
    # Take the farthest load
    set far ""
    set far_distance -1
    foreach name $load_names {
      set xy [eco_pin_xy [get_pins $name]]
      set d [expr {abs([lindex $xy 0] - [lindex $from 0]) + abs([lindex $xy 1] - [lindex $from 1])}]
      if {$d > $far_distance} {
        set far $xy
        set far_distance $d
      }
    }
    set path [eco_guide_path $db_net $from $far]
    if {![llength $path]} {
      set path [list $from $far]
      incr straight
    }
    lassign [eco_path_middle $path $macros $margin] middle length
    set total_length [expr {$total_length + $length / double($dbu)}]
    set x [expr {[lindex $middle 0] / double($dbu)}]
    set y [expr {[lindex $middle 1] / double($dbu)}]
    insert_buffer -buffer_cell $buffer_cell -net $net -load_pins [get_pins $load_names] \
      -location [list $x $y] -buffer_name eco_route_buf_$inserted -net_name eco_route_net_$inserted
    incr inserted
  }
  puts [format "eco: %d route buffers inserted (%d placed on the straight line for want of guides), mean path to the farthest load %.1f um" \
    $inserted $straight [expr {$inserted ? $total_length / $inserted : 0.0}]]
  return $inserted
}
