# Last hold repair on the routed kpf_top
source flow/setup.tcl
source flow/checks.tcl
source flow/trunk_guides.tcl
file mkdir $build/reports

# Read the last round's layout with its extracted wires
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]
set tag [expr {$rounds == 1 ? "5_eco" : "5_eco$rounds"}]
read_db $build/${tag}_vt.odb
file delete -force $build/reports/5_eco_hold_drc.rpt
set block [ord::get_db_block]
set_barred_cells
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_parasitics
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build/$tag.spef
}
puts [format "eco_hold: before, setup WNS %.1f ps at SS, hold WNS %.1f ps, TNS %.1f ps at FF" \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]

# Repair the few hold misses that the last reroute left
# A round's reroute moves hold slack by up to about 11 ps (din_data[510] on
# r41, +10.0 ps before it and -1.1 ps after). Here only the new buffers'
# nets are routed, and every other wire stays. The router's pass over the
# whole layout still takes about 38 GB.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 1

# Legalize the new cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
      [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {60 60}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Unroute the nets of changed cells
set touched [dict create]
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  if {![dict exists $masters $name]} {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco_hold: $added hold buffers, [dict size $touched] nets to route"

# Route the changed nets only, if any
# With no net to route, the router's pass over the layout (about 20 minutes)
# would only read the wires back.
if {![dict size $touched]} {
  check_placement -verbose
  # The route pass's report stands for the layout (route fix stage)
  file copy -force $build/reports/${tag}_drc.rpt $build/reports/5_eco_hold_drc.rpt
  write_db $build/5_eco_hold.odb
  exit
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Route every net globally for guides, then the unrouted nets in detail
# The global router's incremental mode routes nothing in a session without a
# global route of its own in memory, so the new nets would get no guide. The
# trunks take the guides that the last round's route pass planned, since
# neither the swaps nor the hold buffers change a clock net. The detailed
# router keeps every wire that is left.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30 -allow_congestion -resistance_aware \
  -congestion_report_file $build/reports/5_eco_hold_congestion.rpt
apply_trunk_guides $build/${tag}_trunk_guides.txt
check_guides

# Route again after a pin without an access point
# On r44 the router stopped four minutes into its first pass with DRT-1231
# on the D pin of a register whose net the pass had not touched, its access
# points shut by the kept wires around it. The wires of that pin's net and
# of the nets of every cell within 2 um of it are taken away, and the route
# runs again, at most five times.
proc unroute_around_pin {pin_name} {
  set block [ord::get_db_block]
  set split [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco_hold: no cell for the pin $pin_name"
  }
  set box [$inst getBBox]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  set nets [dict create]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  set destroyed 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco_hold: pin $pin_name without an access point, wires of $destroyed nets around it taken away"
}
set attempt 0
while 1 {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build/reports/5_eco_hold_drc.rpt -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  incr attempt
  if {$attempt > 5 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} "$log\n$message" -> pin_name]} {
    error "eco_hold: detailed route failed: $message"
  }
  unroute_around_pin $pin_name
  check_guides
}
check_routed
check_placement -verbose
write_db $build/5_eco_hold.odb
