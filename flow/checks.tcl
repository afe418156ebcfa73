# Checks that stop the flow

# Stop on a macro that is unplaced, outside the core, overlapping another or
# too close to a core edge without touching it
proc check_macros {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set keep_off [expr {round(14.0 * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                     [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
      if {$gap > 0 && $gap < $keep_off} {
        lappend faults "$name stands [expr {$gap / double($dbu)}] um from a core edge"
      }
    }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] $name] < 0} {
        continue
      }
      set box2 [$other getBBox]
      if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] &&
          [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $macros] != 14} {
    lappend faults "[llength $macros] macros found, 14 expected"
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {; }]"
  }
  puts "checks: [llength $macros] macros legal"
}

# Stop on an endpoint that no constraint times, or on a loop or missing clock
# check_setup also lists endpoints that only a set_max_delay from an
# unclocked pin times (resets, scan ports), so each listed endpoint is kept
# only if it has no slack at all.
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set log [utl::teeStringEnd]
  set faults {}
  if {[regexp {no clock|combinational loop|multiple clocks|generated clock} $log]} {
    lappend faults "clocks or loops, see check_setup above"
  }
  foreach line [split $log "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
      continue
    }
    set object [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
    if {[get_property $object slack_max] eq "INF"} {
      lappend faults "$name is unconstrained"
    }
  }
  if {[llength $faults]} {
    error "timing constraints incomplete: [join [lrange $faults 0 9] {; }]"
  }
  puts "checks: every endpoint constrained"
}

# Stop on a signal net that the detailed router left without a wire
# The router counts no violation on a net that it never routes, such as a
# net without guides, so the wires are counted here.
proc check_routed {} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} ||
        [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    error "checks: [llength $unrouted] signal nets without a wire, first [lrange $unrouted 0 4]"
  }
  puts "checks: every signal net routed"
}

# Stop on an unrouted signal net without guides before a detailed route
# The detailed router skips such a net without a message.
proc check_guides {} {
  set unguided {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} ||
        [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided]} {
    error "checks: [llength $unguided] unrouted signal nets without guides, first [lrange $unguided 0 4]"
  }
  puts "checks: every unrouted signal net has guides"
}
