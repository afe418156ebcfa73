# Clock transition and skew report of kpf_top
set database $::env(CHECK_DB)
set output $::env(CHECK_REPORT)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set sdc constraints/kpf_$mode.sdc
set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram7_128x64 fakeram_256x128 fakeram_256x64 fakeram7_64x256}
if {$corner ni {SS TT FF} || $mode ni {func shift}} {
  error "report_clocks: corner must be SS, TT or FF and mode func or shift, not $corner and $mode"
}

# Load the corner's LVT and SLVT cells and the macros' typical views
puts "report_clocks: $corner corner, $mode mode"
source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}

puts "report_clocks: reading $database"
read_db $database
read_sdc $sdc

# Lift the scan enable at the clock gates in shift mode
# With SE held at 1 the kit ICG's conditional CLK to GCLK arcs are true, and
# they carry only the falling edge. OpenSTA then drops the unconditional arc,
# so the registers behind the gates get no rising edge although the gates are
# open. The constant is lifted to don't-care at the gate pins only, never at
# the ports. Warning STA-1521 at each lifted pin is held back until the
# constants have been propagated again.
set lifted 0
if {$mode eq "shift"} {
  suppress_message STA 1521
  set gate_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE || name == ENA"]
  set held {}
  foreach pin $gate_pins {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held $pin
    }
  }
  set lifted [llength $held]
  if {$lifted} {
    set_logic_dc $held
  }
  foreach pin $gate_pins {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      error "report_clocks: [get_full_name $pin] still held at 1"
    }
  }
  unsuppress_message STA 1521
}

# Propagate the clocks once a tree exists
# The constraints are read with ideal clocks and the clocks propagated here,
# which skips the port budget measurement that the constraints make on a
# propagated tree and that takes minutes on a database without one.
set buffers 0
foreach clock [all_clocks] {
  foreach net [sta::find_clk_nets $clock] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
      incr buffers
    }
  }
}
set tree [expr {$buffers ? "propagated" : "ideal"}]
if {$buffers} {
  set_propagated_clock [all_clocks]
}

# Annotate the wires
if {$spef ne ""} {
  read_spef $spef
  set parasitics "spef $spef"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimate_parasitics -placement"
}
puts "report_clocks: $tree clocks, $buffers clock buffers, parasitics from $parasitics, $lifted gate pins lifted"

set report [open $output w]
puts $report "\[run $mode $corner\]"
puts $report "database $database"
puts $report "constraints $sdc"
puts $report "parasitics $parasitics"
puts $report "clock_tree $tree buffers $buffers"
puts $report "lifted_gate_pins $lifted"

# Collect the pins of each clock's network
puts "report_clocks: finding the clock network"
set network [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    dict lappend network [get_name [lindex [get_property $pin clocks] 0]] $pin
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict lappend network [get_name $clock] $source
  }
}

# Transition at every pin of the clock network
set limit 45.0
puts $report "\[transition $mode $corner\]"
puts $report "limit_ps $limit"
foreach clock [lsort [dict keys $network]] {
  set pins [dict get $network $clock]
  set worst_pin ""
  set worst -1.0
  set over {}
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin
    }
    if {$slew > $limit} {
      lappend over [list [get_full_name $pin] $slew]
    }
  }
  puts $report "pins $clock [llength $pins]"
  puts $report [format "worst %s %s %.2f" $clock [get_full_name $worst_pin] $worst]
  foreach entry [lsort -real -decreasing -index 1 $over] {
    puts $report [format "over %s %s %.2f" $clock {*}$entry]
  }
  puts "report_clocks: $clock [llength $pins] pins, worst [format %.1f $worst] ps, [llength $over] over $limit ps"
}

# Spread of the late clock arrival at the register clock pins, macros included
# Clock gates are left out, since the gating check times their enable.
# Comparing late arrivals keeps the derates out of the spread. A flop that the rising edge
# does not reach has no arrival and is listed apart. The flops that the tree
# stage clocks early through clknet_early_* nets form a group of their own,
# so that their offset from the rest is measured and not lost in the spread.
set arrivals [dict create]
set unclocked [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]] || ![sta::is_clock $pin]} {
    continue
  }
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  set group [expr {[string match clknet_early_* [get_name [get_nets -of_objects $pin]]] ? "early" : "rest"}]
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
    dict lappend arrivals [list $clock $group] [list [get_full_name $pin] $arrival]
  } else {
    dict lappend unclocked $clock [get_full_name $pin]
  }
}
puts $report "\[skew $mode $corner\]"
puts $report "limit_ps 80.0"
set means [dict create]
foreach key [lsort [dict keys $arrivals]] {
  lassign $key clock group
  set sorted [lsort -real -index 1 [dict get $arrivals $key]]
  lassign [lindex $sorted 0] early_pin early
  lassign [lindex $sorted end] late_pin late
  set sum 0.0
  foreach entry $sorted {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  set mean [expr {$sum / [llength $sorted]}]
  dict set means $key $mean
  puts $report [format "group %s %s flops %d earliest %s %.2f latest %s %.2f mean %.2f" \
    $clock $group [llength $sorted] $early_pin $early $late_pin $late $mean]
  puts "report_clocks: $clock $group [llength $sorted] flops from [format %.1f $early] to [format %.1f $late] ps"
}

# Offset of each group from the rest of its clock
foreach key [lsort [dict keys $means]] {
  lassign $key clock group
  if {$group ne "rest" && [dict exists $means [list $clock rest]]} {
    set offset [expr {[dict get $means [list $clock rest]] - [dict get $means $key]}]
    puts $report [format "offset %s %s %.2f" $clock $group $offset]
    puts "report_clocks: $clock $group flops [format %.1f $offset] ps ahead of the rest on average"
  }
}
foreach clock [lsort [dict keys $unclocked]] {
  set pins [lsort [dict get $unclocked $clock]]
  puts $report "unclocked $clock flops [llength $pins] first [lindex $pins 0]"
  puts "report_clocks: $clock rising edge reaches no arrival at [llength $pins] flops"
}

close $report
puts "report_clocks: wrote $output"
