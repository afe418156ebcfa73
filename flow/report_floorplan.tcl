# Floorplan and scan report of the placed database
source flow/setup.tcl
source flow/query.tcl

read_db $build/3_gpl.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $build/floorplan_report.txt w]

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc box_um {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
puts $report "\[outline\]"
puts $report "die [box_um $die]"
puts $report "core [box_um $core]"

# Utilization of the core by cells, taps and macros
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
puts $report "\[utilization\]"
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "tap_area_um2 %.1f" $tap_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
set start [odb::dbDoubleProperty_find $block floorplan_utilization]
if {$start ne "NULL"} {
  puts $report [format "floorplan_utilization_pct %.2f" [expr {100.0 * [$start getValue]}]]
}

# Macros with orientation, pin edge, halo and the free run from the pin edge
# The channel is measured along the pin side, over the macro's height, to the
# next macro or the core edge.
puts $report "\[macros\]"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  switch $orient {
    R0 - MX {set pin_edge west}
    MY - R180 {set pin_edge east}
    default {set pin_edge other}
  }
  set limit [expr {$pin_edge eq "west" ? [$core xMin] : [$core xMax]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
      continue
    }
    if {$pin_edge eq "west" && [$other_box xMax] <= [$box xMin]} {
      set limit [expr {max($limit, [$other_box xMax])}]
    } elseif {$pin_edge eq "east" && [$other_box xMin] >= [$box xMax]} {
      set limit [expr {min($limit, [$other_box xMin])}]
    }
  }
  set channel [expr {abs($pin_edge eq "west" ? [$box xMin] - $limit : $limit - [$box xMax])}]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    set halo_text "0 0 0 0"
  } else {
    set halo_text "[um [$halo xMin]] [um [$halo yMin]] [um [$halo xMax]] [um [$halo yMax]]"
  }
  puts $report "macro [$inst getName] [[$inst getMaster] getName] $orient [$inst getPlacementStatus] [box_um $box] pins $pin_edge channel [um $channel] halo $halo_text"
}

# Rows nearest each macro, which the halo must keep clear
puts $report "\[keepouts\]"
foreach inst $macros {
  set box [$inst getBBox]
  set nearest ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set dx [expr {max([$box xMin] - [$row_box xMax], [$row_box xMin] - [$box xMax], 0)}]
    set dy [expr {max([$box yMin] - [$row_box yMax], [$row_box yMin] - [$box yMax], 0)}]
    set gap [expr {max($dx, $dy)}]
    if {$nearest eq "" || $gap < $nearest} {
      set nearest $gap
    }
  }
  puts $report "row_gap [$inst getName] [um $nearest]"
}

# Pins by prefix, edge and layer
set edges [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge unplaced
  set layer none
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
                          [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
      set edge [lindex [lsort -real -stride 2 -index 0 $distances] 1]
    }
  }
  if {[regexp {^(din|dout|fch|db)_} $name -> group]} {
    set prefix ${group}_
  } elseif {[regexp {^scan_(in|out)\[} $name]} {
    set prefix scan_
  } else {
    set prefix $name
  }
  dict incr edges "$prefix $edge $layer"
}
puts $report "\[pins\]"
foreach key [lsort [dict keys $edges]] {
  puts $report "pins $key [dict get $edges $key]"
}

# Scan chains traced from each scan input
# Repair may have buffered a chain net, so the trace passes through buffers to
# the next SI pin or scan output.
proc next_in_chain {net domains} {
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $domains $inst]} {
        return [list flop $inst]
      }
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend frontier [[$inst findITerm Y] getNet]
      }
    }
    foreach port [$net getBTerms] {
      if {[string match {scan_out*} [$port getName]]} {
        return [list port [$port getName]]
      }
    }
  }
  return {none none}
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set domains $inst [clock_source [$inst findITerm CLK]]
  }
}
set scan_flops [dict size $domains]
puts $report "\[scan\]"
puts $report "scan_flops $scan_flops"
set chained 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {![string match {scan_in*} [$bterm getName]]} {
    continue
  }
  set members {}
  set clocks {}
  lassign [next_in_chain [$bterm getNet] $domains] kind found
  while {$kind eq "flop" && [llength $members] <= $scan_flops} {
    lappend members $found
    set clock [dict get $domains $found]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    lassign [next_in_chain [[$found findITerm QN] getNet] $domains] kind found
  }
  set end [expr {$kind eq "port" ? $found : "none"}]
  set last [lindex $members end]
  set ends_on_stage [expr {$last ne "" && [crossing_stage $last [dict get $domains $last] $domains]}]
  incr chained [llength $members]
  puts $report "chain [$bterm getName] $end [join $clocks ,] [llength $members] $ends_on_stage"
}
puts $report "chained_flops $chained"

# Routing layers and the M7 reservation
puts $report "\[routing\]"
set tech [[ord::get_db] getTech]
puts $report "signal_layers [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"
set reserved 0
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    set reserved [expr {$reserved + [$box getDX]}]
    lappend stripes [$box xMin]
  }
}
set stripes [lsort -integer $stripes]
set pitches {}
foreach left [lrange $stripes 0 end-2] right [lrange $stripes 1 end-1] {
  lappend pitches [expr {$right - $left}]
}
puts $report [format "m7_reserved_pct %.1f" [expr {100.0 * $reserved / [$die dx]}]]
puts $report "m7_stripes [llength $stripes] pitch [um [tcl::mathfunc::min {*}$pitches]] [um [tcl::mathfunc::max {*}$pitches]]"

close $report
puts "report_floorplan: wrote $build/floorplan_report.txt"
