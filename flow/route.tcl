# Routing of kpf_top
source flow/setup.tcl
source flow/checks.tcl
source flow/trunk_guides.tcl
set stage $::env(STAGE)
file mkdir $build/reports

# Report setup and hold into a stage's report
proc report_route_stage {name} {
  global build
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF" $name \
    [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
    [worst_slack -corner fast -min]]
  report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $build/reports/${name}_setup.rpt
  report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $build/reports/${name}_hold.rpt
  report_check_types -max_slew -max_capacitance -violators > $build/reports/${name}_electrical.rpt
  report_design_area
}

if {$stage eq "grt"} {
  read_db $build/4_cts.odb
} else {
  read_db $build/5_grt.odb
}
set_barred_cells
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_parasitics

# Keep a quarter of every routing layer's tracks for the detailed router
set_global_routing_layer_adjustment M2-M7 0.25

if {$stage eq "grt"} {
  # Plan the clock trunks apart on M6 and M7 (see flow/trunk_guides.tcl)
  route_trunks_apart $build/4_cts.odb $build/5_trunk_guides.txt $build/logs/5_trunks.log

  # Bound the overflow rounds
  # The router of r17 was still in its extra rounds after 32 of them (about
  # 60 minutes), with the overflow in the south-east around the hold group.
  # After 30 rounds the stage goes on with what overflow is left, reports it,
  # and the detailed router or a floorplan change must clear it.
  # Assign layers by wire resistance
  # Without it, long nets of the window and the fetch unit took M2 and M3 and
  # setup at global route read -187.1 ps, against -12.9 ps with it on the same
  # tree (runs record r36).
  global_route -congestion_iterations 30 -allow_congestion -resistance_aware \
    -congestion_report_file $build/reports/5_grt_congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_route_stage 5_grt_before_repair

  # Repair slew, capacitance and hold on the routed wires if GRT_REPAIR is 1
  # The flow leaves these repairs to the ECO stage by default. On r24 the
  # slew repair here took 65 minutes and the hold repair had not finished
  # after another 36. On r27, routed without them, the ECO stage's slew and
  # hold repairs with extracted wires took about 3 minutes; its routing of
  # the changed nets is a separate step (see flow/eco.tcl).
  if {$::env(GRT_REPAIR)} {
    repair_design

    # Repair hold with the routed wires
    # Setup is left to the RTL and the tree: a setup repair with these
    # parasitics managed 30 moves in 10 minutes on r15 before it stalled.
    repair_timing -hold -hold_margin 5 -max_buffer_percent 40 -verbose

    # Route the moved and added cells
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental \
      -congestion_report_file $build/reports/5_grt_incremental_congestion.rpt
    estimate_parasitics -global_routing
  }
  apply_trunk_guides $build/5_trunk_guides.txt
  check_placement -verbose
  report_route_stage 5_grt
  write_db $build/5_grt.odb
} else {
  detailed_route \
    -output_drc $build/reports/5_route_drc.rpt \
    -save_guide_updates \
    -verbose 1
  check_routed
  write_db $build/5_route.odb
}
