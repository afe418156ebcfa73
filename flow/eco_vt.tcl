# Threshold swaps on the routed kpf_top
source flow/setup.tcl
source flow/checks.tcl
file mkdir $build/reports

# Mend what the engineering change's reroute leaves by threshold swaps only
# The reroute of the engineering change moves the wires of every net, and on
# r36e it turned +4.3 ps of setup before the reroute into -26.1 ps after it.
# A data cell swapped from LVT to SLVT keeps its footprint and its pins, so
# its wires stand and no routing follows. Flops, clock gates and clock-tree
# cells stay LVT, as the clock plan of the specification says.
#
# The stage runs in two sessions. VT_STAGE=extract extracts the routed
# layout and writes 5_eco.spef. VT_STAGE=swap reads that SPEF, since
# extraction in the session that writes the layout drops the router's patches.
# Each round of the engineering change is followed by its own swaps: the
# first reads 5_eco.odb and writes 5_eco_vt.odb, the second reads 5_eco2.odb
# and writes 5_eco2_vt.odb, the third the same with 5_eco3.
set stage $::env(VT_STAGE)
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round == 1} {
  set tag 5_eco
} elseif {$round == 2} {
  set tag 5_eco2
} elseif {$round == 3} {
  set tag 5_eco3
} else {
  error "eco_vt: ECO_ROUND must be 1, 2 or 3, not $round"
}
read_db $build/$tag.odb
set block [ord::get_db_block]
set_barred_cells
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_parasitics

if {$stage eq "extract"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$tag.spef
  puts "eco_vt: wrote $build/$tag.spef"
  exit
} elseif {$stage ne "swap"} {
  error "eco_vt: VT_STAGE must be extract or swap, not $stage"
}
foreach corner $corners {
  read_spef -corner $corner $build/$tag.spef
}

# Set the setup margin and hold guard in ps
# A cell is swapped only where the hold slack through its output is above
# the guard, so that a faster cell opens no hold miss at FF.
set setup_margin 5.0
if {[info exists ::env(VT_SETUP_MARGIN)]} {
  set setup_margin $::env(VT_SETUP_MARGIN)
}
set hold_guard 10.0
set max_rounds 40

# Report the worst slacks from a fresh path search
# After replace_cell, worst_slack and total_negative_slack of this version
# kept stale figures (-541.6 ps in the session on r36e, where the same
# database read again gave +6.1 ps), while the path search agreed with the
# fresh session. The final stage times the layout again in a new session.
proc worst_path_slack {corner delay} {
  set ends [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack]
  set worst ""
  foreach end $ends {
    set slack [expr {[$end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc report_vt_stage {name} {
  puts [format "%s: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, %d max slew violations" \
    $name [worst_path_slack slow max] [worst_path_slack fast min] [sta::max_slew_violation_count]]
}

# Find the SLVT twin of an LVT data cell
proc slvt_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $master]} {
    return ""
  }
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|DECAP|FILL|TAP)} $master]} {
    return ""
  }
  if {[regexp {^(clkbuf|clkload|delaybuf|cts)} [$inst getName]]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  return [string map {_75t_L _75t_SL} $master]
}

# Swap one cell when its outputs keep the hold guard
proc try_swap {cell} {
  global hold_guard swapped
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  if {[dict exists $swapped $name]} {
    return 0
  }
  set twin [slvt_twin $inst]
  if {$twin eq ""} {
    return 0
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set hold [get_property $pin slack_min]
    if {$hold ne "" && $hold < $hold_guard} {
      return 0
    }
  }
  replace_cell $cell [lindex [get_lib_cells */$twin] 0]
  dict set swapped $name $twin
  return 1
}

report_vt_stage ${tag}_vt_before
set swapped [dict create]

# Swap the data cells of every path under the margin, round after round
set setup_swaps 0
for {set round 1} {$round <= $max_rounds} {incr round} {
  set ends [find_timing_paths -corner slow -path_delay max -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max $setup_margin]
  if {![llength $ends]} {
    break
  }
  # Collect the cells first, since a swap frees the paths found before it
  set cells [dict create]
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] eq "output"} {
        set cell [get_cells -of_objects $pin]
        dict set cells [get_full_name $cell] $cell
      }
    }
  }
  set changed 0
  foreach cell [dict values $cells] {
    incr changed [try_swap $cell]
  }
  puts [format "eco_vt: round %d, %d endpoints under %.1f ps, %d cells swapped, setup WNS %.1f ps" \
    $round [llength $ends] $setup_margin $changed [worst_path_slack slow max]]
  incr setup_swaps $changed
  if {!$changed} {
    break
  }
}

# Swap the drivers of pins over their transition limit
report_check_types -max_slew -violators > $build/reports/${tag}_vt_slew_before.rpt
set report [open $build/reports/${tag}_vt_slew_before.rpt]
set slew_report [read $report]
close $report
set slew_swaps 0
set slew_pins 0
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  incr slew_pins
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    incr slew_swaps [try_swap [get_cells -of_objects $driver]]
  }
}

if {$slew_pins == 0 && [sta::max_slew_violation_count] > 0} {
  error "eco_vt: no pin read from the transition report of [sta::max_slew_violation_count] violations"
}
puts "eco_vt: $setup_swaps cells swapped for setup, $slew_swaps for transition at $slew_pins pins"
report_vt_stage ${tag}_vt_after

# Count the SLVT share of the logic cells
set logic 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DECAP|FILL|TAP)} $master] || ![string match *_ASAP7_75t_* $master]} {
    continue
  }
  incr logic
  if {[string match *_75t_SL $master]} {
    incr slvt
  }
}
puts [format "eco_vt: SLVT %d of %d cells (%.2f %%)" $slvt $logic [expr {100.0 * $slvt / $logic}]]

set swaps [open $build/reports/${tag}_vt_swaps.txt w]
dict for {name twin} $swapped {
  puts $swaps "$name $twin"
}
close $swaps
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $build/reports/${tag}_vt_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $build/reports/${tag}_vt_hold.rpt
write_db $build/${tag}_vt.odb
