# Scan chains of kpf_top

set block [ord::get_db_block]
source flow/query.tcl

# Collect the scan flops by clock
set domains [dict create]
set flops {core_clk {} pcie_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} {
    error "scan: [$inst getName] is clocked from '$clock'"
  }
  dict lappend flops $clock $inst
  dict set domains $inst $clock
}

# Split each clock's flops into strips by x, one strip a chain
# This runs after global placement, so the chains follow the cells' places.
proc x_of {inst} {
  return [lindex [$inst getLocation] 0]
}
proc y_of {inst} {
  return [lindex [$inst getLocation] 1]
}
proc strips {insts count} {
  set sorted [lsort -command {apply {{a b} {expr {[x_of $a] - [x_of $b]}}}} $insts]
  set total [llength $sorted]
  set result {}
  for {set index 0} {$index < $count} {incr index} {
    set from [expr {$index * $total / $count}]
    set to [expr {($index + 1) * $total / $count - 1}]
    lappend result [lrange $sorted $from $to]
  }
  return $result
}

# Order a strip as a U: up its west half and down its east half, so that both
# ends come back to the south edge where the scan pins are
proc u_order {strip} {
  set half [expr {[llength $strip] / 2}]
  set up [lsort -command {apply {{a b} {expr {[y_of $a] - [y_of $b]}}}} [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -command {apply {{a b} {expr {[y_of $b] - [y_of $a]}}}} [lrange $strip $half end]]
  return [concat $up $down]
}

set chains {}
foreach {clock count} {core_clk 14 pcie_clk 2} {
  foreach strip [strips [dict get $flops $clock] $count] {
    lappend chains [list $clock [u_order $strip]]
  }
}

# Connect scan_in[i], the chain and scan_out[i], and the scan enable
set scan_enable [$block findNet scan_en]
set index 0
set lengths {}
foreach chain $chains {
  lassign $chain clock members
  if {![llength $members]} {
    error "scan: chain $index on $clock is empty"
  }

  # Move a synchronizer stage away from the end of the chain
  set last [expr {[llength $members] - 1}]
  for {set position $last} {$position >= 0} {incr position -1} {
    if {![crossing_stage [lindex $members $position] $clock $domains]} {
      break
    }
  }
  if {$position < 0} {
    error "scan: chain $index holds only synchronizer stages"
  }
  if {$position != $last} {
    set tail [lindex $members $position]
    set members [lreplace $members $position $position]
    lappend members $tail
  }

  set net [$block findNet "scan_in\[$index\]"]
  foreach inst $members {
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_q_[incr scan_nets]"]
      $output connect $net
    }
  }

  # Take the scan output off its tie
  set port [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $net
  if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  lappend lengths [llength $members]
  incr index
}
puts "scan: [llength $chains] chains stitched, lengths $lengths"
