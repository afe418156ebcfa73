# Mend the violations that the last detailed route of kpf_top left
# The detailed router ends its iterations with a count that need not be
# zero: the last hold pass of r44 ended with 3 shorts (M2 and M3) after 44
# iterations at the same count, and no stage stopped on it. This stage reads
# the router's report of the last detailed route, takes away the wires of
# every net named in it, routes those nets again along fresh guides, and
# stops the flow unless the router then reports no violation.
source flow/setup.tcl
source flow/checks.tcl
source flow/trunk_guides.tcl
file mkdir $build/reports

# Router report: its violations and the nets they name
# A report that cannot be read, or a violation that names no net (against an
# obstruction or a pin alone), fails the stage, since it cannot be mended by
# routing again.
proc router_report {path} {
  if {![file isfile $path]} {
    error "route_fix: no router report $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  set count 0
  set nets [dict create]
  set unmendable 0
  foreach block [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    incr count
    set named [regexp -all -inline {net:(\S+)} $block]
    if {![llength $named]} {
      incr unmendable
    }
    foreach {match name} $named {
      dict set nets $name 1
    }
  }
  set stated [regexp -all {violation type:} $text]
  if {$stated != $count} {
    error "route_fix: read $count of $stated violations in $path"
  }
  if {$count == 0 && [string trim $text] ne ""} {
    error "route_fix: $path holds text but no violation that could be read"
  }
  return [list $count [dict keys $nets] $unmendable]
}

# The last detailed route is the last hold pass's when it routed, and the
# ECO round's route pass's otherwise; the last hold pass copies the route
# pass's report when it routes nothing.
set report $build/reports/5_eco_hold_drc.rpt
if {[info exists ::env(ROUTE_FIX_REPORT)]} {
  set report $::env(ROUTE_FIX_REPORT)
}
lassign [router_report $report] count names unmendable
puts "route_fix: $count violations in $report, naming [llength $names] nets, $unmendable without a net"
if {[info exists ::env(ROUTE_FIX_READ_ONLY)]} {
  # Read the report only, for the stage's own bad-input case
  if {$count} {
    error "route_fix: $count violations left"
  }
  exit
}

read_db $build/5_eco_hold.odb
set block [ord::get_db_block]
if {$count == 0} {
  write_db $build/5_route_fix.odb
  exit
}
if {$unmendable} {
  error "route_fix: $unmendable violations name no net"
}

# Guides for every net, and the trunk guides of the last route pass
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]
set tag [expr {$rounds == 1 ? "5_eco" : "5_eco$rounds"}]
set_parasitics
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30 -allow_congestion -resistance_aware \
  -congestion_report_file $build/reports/5_route_fix_congestion.rpt
apply_trunk_guides $build/${tag}_trunk_guides.txt

# Route the named nets again, at most three times
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "route_fix: net $name of the router report is not in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "route_fix: attempt $attempt, wires of $destroyed nets taken away"
  check_guides
  set report $build/reports/5_route_fix_drc_$attempt.rpt
  detailed_route -output_drc $report -verbose 1
  lassign [router_report $report] count names unmendable
  puts "route_fix: attempt $attempt left $count violations"
  if {$count == 0} {
    break
  }
  if {$unmendable} {
    error "route_fix: $unmendable violations name no net"
  }
}
if {$count} {
  error "route_fix: $count violations left after three routes"
}
check_routed
check_placement -verbose
write_db $build/5_route_fix.odb
