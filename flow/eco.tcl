# Engineering change on the routed kpf_top
source flow/setup.tcl
source flow/checks.tcl
source flow/eco_slew.tcl
source flow/trunk_guides.tcl
file mkdir $build/reports

# Run one pass a mode
# The shift pass repairs scan shift hold on the routed layout and unroutes
# the nets it changes. The design pass then sizes clock drivers and repairs
# slew and capacitance in a session of its own, since a second SDC read into
# one session adds to the first and hid -84.6 ps of shift hold on an earlier
# tree stage (r13). The func pass last repairs setup and hold on wires
# extracted again. The route pass then routes the nets that any pass
# changed, in a session of its own without timing data: in the func pass's
# session, with three corners of extracted wires loaded, the router of r43's
# first round grew to 48 GB and was stopped by the kernel. The route pass
# routes every net globally and then in detail, in that one session.
#
# Hold is repaired in the pass after the slew repair, on wires extracted
# again. In one session with it on r40, hold repair missed three din_data
# ports that then ended 3.0 ps short, as it judged them on re-estimated wires.
#
# The first round works on the routed layout. Each later round works on the
# layout after the previous round's threshold swaps, and mends what that
# round's reroute left: pins over the transition limit, hold misses and clock
# pins over the clock transition limit.
set mode $::env(ECO_MODE)
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round == 1} {
  set tag 5_eco
  set first_input $build/5_route.odb
} elseif {$round == 2} {
  set tag 5_eco2
  set first_input $build/5_eco_vt.odb
} elseif {$round == 3} {
  set tag 5_eco3
  set first_input $build/5_eco2_vt.odb
} else {
  error "eco: ECO_ROUND must be 1, 2 or 3, not $round"
}
if {$mode eq "shift"} {
  set input $first_input
  set output $build/${tag}_shift.odb
} elseif {$mode eq "design"} {
  set input $build/${tag}_shift.odb
  set output $build/${tag}_design.odb
} elseif {$mode eq "func"} {
  set input $build/${tag}_design.odb
  set output $build/${tag}_func.odb
} elseif {$mode eq "route"} {
  set input $build/${tag}_func.odb
  set output $build/$tag.odb
} else {
  error "eco: ECO_MODE must be shift, design, func or route, not $mode"
}
set nets_file $build/${tag}_${mode}_nets.txt

# Route in detail after the func pass
# ECO_REROUTE=all (the default) routes every signal net again along the
# guides just made. It took 92 to 113 minutes a round on r39 to r41 with no
# violation. ECO_REROUTE=changed
# routes only the nets that the passes left unrouted and keeps every other
# wire, as the last hold pass does for a few nets. With the 10,342 changed
# nets of r43's first round the detailed router reported 5.8 million
# violations at 60 % of its first pass and was stopped at 41 GB, as on r36e
# (3.7 million at 30 %).
set reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : "all"}]
if {$reroute ni {changed all}} {
  error "eco: ECO_REROUTE must be changed or all, not $reroute"
}
if {$mode eq "route"} {
  read_db $input
  set block [ord::get_db_block]

  # Read the nets that the three passes changed
  set touched [dict create]
  foreach pass {shift design func} {
    set nets [open $build/${tag}_${pass}_nets.txt]
    foreach name [split [string trim [read $nets]] "\n"] {
      if {$name eq ""} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: net $name of the $pass pass is not in the database"
      }
      dict set touched $name $net
    }
    close $nets
  }

  # Check that every unrouted signal net is among them
  set unlisted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} ||
        [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL" && ![dict exists $touched [$net getName]]} {
      lappend unlisted [$net getName]
    }
  }
  if {[llength $unlisted]} {
    error "eco: [llength $unlisted] unrouted nets that no pass lists, first [lrange $unlisted 0 4]"
  }

  # Route every net globally, then give the trunks their own guides again
  # The global router's incremental mode routes nothing in a session that
  # has no global route of its own in memory, even after the guides are read
  # back: on r43's first round the nets of the 3,667 cells that the design
  # and func passes added got no guide from it and stayed unrouted. The
  # trunks are planned again, since the passes change clock nets and the
  # routing stage's trunk guides then no longer fit their pins.
  route_trunks_apart $input $build/${tag}_trunk_guides.txt $build/logs/${tag}_trunks.log
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -congestion_iterations 30 -allow_congestion -resistance_aware \
    -congestion_report_file $build/reports/${tag}_congestion.rpt
  apply_trunk_guides $build/${tag}_trunk_guides.txt
  check_guides
  puts "eco: round $round, every net routed globally, [dict size $touched] of them changed"

  # With ECO_REROUTE=all, unroute every signal net
  if {$reroute eq "all"} {
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  detailed_route \
    -output_drc $build/reports/${tag}_drc.rpt \
    -verbose 1
  puts "eco: round $round routed ($reroute nets)"
  check_routed
  check_placement -verbose
  write_db $output
  exit
}

read_db $input
set block [ord::get_db_block]
set_barred_cells
set ::clock_tree_built 1
if {$mode eq "shift"} {
  read_constraints $::env(SHIFT_SDC)
} else {
  read_constraints $::env(FUNC_SDC)
}
set_parasitics

# Lift the scan enable at the clock gates in the shift pass
# As in the tree stage's shift pass, OpenSTA passes no rising edge through
# the kit's ICG while its SE pin is held at 1.
if {$mode eq "shift"} {
  suppress_message STA 1521
  set held {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE || name == ENA"] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held $pin
    }
  }
  if {[llength $held]} {
    set_logic_dc $held
  }
  unsuppress_message STA 1521
  puts "eco: scan enable lifted at [llength $held] clock gate pins"
}

# Report setup and hold with the wires as they stand
proc report_eco_stage {name} {
  global build mode
  puts [format "%s (%s): setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps, TNS %.1f ps at FF" $name $mode \
    [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
    [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
  report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $build/reports/${name}_setup.rpt
  report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $build/reports/${name}_hold.rpt
  report_design_area
}

# Time with extracted wires
# Nets that an earlier pass unrouted keep the placement estimate.
estimate_parasitics -placement
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/${tag}_${mode}_before.spef
foreach corner $corners {
  read_spef -corner $corner $build/${tag}_${mode}_before.spef
}
report_eco_stage ${tag}_${mode}_before

# Record every cell before repair
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Size up the drivers of clock pins over the clock transition target
# The specification holds every clock-tree pin to 45 ps at SS. On r39 the
# pins over it sat below clock gate clones (x1 gates driving a root buffer
# across the sidecar) and below the upper buffers of the output buffer's
# entry clocks. A driver is taken one size up its ladder in each of up to
# four rounds, and a larger cell takes more input capacitance, so the pins
# above it are judged again in the next round. The target of 40 ps leaves
# room for the reroute. Clock gates and buffers keep their LVT flavour.
set clock_ladders {
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}
  {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  {CKINVDCx5p33 CKINVDCx6p67 CKINVDCx8 CKINVDCx9p33 CKINVDCx10 CKINVDCx11 CKINVDCx12 CKINVDCx14 CKINVDCx16 CKINVDCx20}
}
proc next_clock_size {master} {
  global clock_ladders
  if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    return ""
  }
  foreach ladder $clock_ladders {
    set index [lsearch -exact $ladder $base]
    if {$index >= 0 && $index + 1 < [llength $ladder]} {
      return [lindex $ladder [expr {$index + 1}]]_ASAP7_75t_L
    }
  }
  return ""
}

# Spread of the late clock arrival at the core_clk flops, as the clock
# check of the project measures it (clock gates and macros left out)
proc clock_spread {} {
  set early ""
  set late ""
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock] ||
        [string match clknet_early_* [get_name [get_nets -of_objects $pin]]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) >= 1e9} {
      continue
    }
    if {$early eq "" || $arrival < $early} {
      set early $arrival
    }
    if {$late eq "" || $arrival > $late} {
      set late $arrival
    }
  }
  return [format "%.1f ps (%.1f to %.1f ps)" [expr {$late - $early}] $early $late]
}

if {$mode eq "design"} {
  set clock_target 40.0
  set clock_pins {}
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin] && [get_property $pin direction] eq "input"} {
      lappend clock_pins $pin
    }
  }
  puts "eco: [llength $clock_pins] clock input pins, register arrival spread [clock_spread] at SS"
  set clock_sized 0
  for {set clock_round 1} {$clock_round <= 4} {incr clock_round} {
    set drivers [dict create]
    set over 0
    foreach pin $clock_pins {
      if {[get_property $pin slew_max] <= $clock_target} {
        continue
      }
      incr over
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        dict set drivers [get_full_name $cell] $cell
      }
    }
    set changed 0
    dict for {name cell} $drivers {
      set master [get_property $cell ref_name]
      set bigger [next_clock_size $master]
      if {$bigger ne ""} {
        replace_cell $cell [lindex [get_lib_cells */$bigger] 0]
        puts "eco: clock driver $name $master to $bigger"
        incr changed
      }
    }
    puts "eco: clock round $clock_round, $over pins over $clock_target ps, $changed drivers sized up"
    incr clock_sized $changed
    if {!$changed} {
      break
    }
  }
  puts "eco: $clock_sized clock drivers sized up, register arrival spread [clock_spread] at SS"

  # Annotate the extracted wires again
  # After replace_cell the resizer stopped on mixed parasitics (EST-0104) in
  # repair_design. The sized cells keep their wires, so the extraction read
  # at the start still holds.
  if {$clock_sized} {
    estimate_parasitics -placement
    foreach corner $corners {
      read_spef -corner $corner $build/${tag}_${mode}_before.spef
    }
  }
}

# Repair slew and capacitance
# The routing stages run without repair, so long nets still carry the
# transitions of placement. ECO_REPAIR_DESIGN set to 0 skips this step.
set repair_design_step [expr {$mode eq "design"}]
if {[info exists ::env(ECO_REPAIR_DESIGN)] && !$::env(ECO_REPAIR_DESIGN)} {
  set repair_design_step 0
}
# The margin of 10 % allows for the reroute: on r36e, 464 pins were over the
# limit at SS after it, most on two-pin nets of 40 to 80 um routed on M2 to
# M4, whose extracted capacitance came out above the estimate.
set design_margin [expr {[info exists ::env(ECO_DESIGN_MARGIN)] ? $::env(ECO_DESIGN_MARGIN) : 10}]
# Buffer long routes ahead of the repair
# On r40, 165 pins over the limit at SS read a third of their extracted
# transition in the repair's estimate. Scaling the wire estimate up does not
# single them out (twice the wire RC caught 14 of them and flagged 211 of
# 5,356 sampled pins that pass).
if {$repair_design_step} {
  set sdc_file [open $::env(FUNC_SDC)]
  set sdc_text [read $sdc_file]
  close $sdc_file
  if {![regexp -line {^set_max_transition (\S+) \[current_design\]$} $sdc_text -> slew_limit]} {
    error "eco: no design transition limit in $::env(FUNC_SDC)"
  }
  set route_target [expr {$slew_limit * (100.0 - $design_margin) / 100.0}]
  eco_buffer_routes $route_target 20.0 [lindex [get_lib_cells */BUFx6f_ASAP7_75t_L] 0]
  repair_design -slew_margin $design_margin -cap_margin $design_margin
}

# Size for setup within a bounded effort, then repair hold
# Setup is repaired by resizing and threshold swaps only, in at most
# ECO_SETUP_MOVES iterations (100 in the Makefile, 0 skips it). With the
# thousands of failing endpoints of r10 a repair capped at 300 had not
# finished its first pass after 45 minutes, and on r36e one threshold swap
# closed the last endpoint. Hold repair keeps setup intact.
set setup_moves 0
if {[info exists ::env(ECO_SETUP_MOVES)]} {
  set setup_moves $::env(ECO_SETUP_MOVES)
}
if {$setup_moves > 0 && $mode eq "func"} {
  repair_timing -setup -skip_buffering -skip_buffer_removal -skip_gate_cloning \
    -skip_pin_swap -skip_last_gasp -max_iterations $setup_moves
}
# The hold margin of 10 ps covers the reroute's scatter: with 5 ps, six scan
# hops of r36e ended 2.3 ps short at FF after it.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10}]
if {$mode ne "design"} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
}

# Legalize new and resized cells only
# Cells swapped in threshold only keep their place and their wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
      [string map {_75t_SL _75t_L} [dict get $masters $name]] eq
      [string map {_75t_SL _75t_L} [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Repair may put a wire buffer on a macro, up to 47 um from the nearest row
# of the hold group, beyond the legalizer's default reach of 27 um (7 cells
# of r36e's func pass were left unplaced). The reach is given in um.
detailed_placement -max_displacement {60 60}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Count the changed cells and unroute their nets
set touched [dict create]
set added 0
set resized 0
set flavoured 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[string map {_75t_SL _75t_L} [dict get $masters $name]] eq [string map {_75t_SL _75t_L} $master] &&
            [dict get $masters $name] ne $master} {
    # A threshold swap keeps the pins, so its wires stay
    incr flavoured
    continue
  } elseif {[dict get $masters $name] ne $master} {
    incr resized
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set nets [open $nets_file w]
puts $nets [join [lsort [dict keys $touched]] "\n"]
close $nets

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: round $round, $mode pass, $added cells added, $resized resized, $flavoured swapped in threshold, [dict size $touched] nets unrouted"

check_placement -verbose
write_db $output
