# Repair after the clock tree of kpf_top
source flow/setup.tcl
source flow/checks.tcl
file mkdir $build/reports

read_db $build/4_cts_order.odb
set block [ord::get_db_block]
set_barred_cells
read_constraints $::env(FUNC_SDC)
set_parasitics
set_wire_rc -clock -layer M6

# Repair the nets that the clones and the reorder changed
# The clones' enable and test-enable nets and the reordered scan hops were
# left unrepaired on r27: 1,483 pins over the data transition limit after
# this stage, up to 658 ps at the clones' SE pins. The test controls are
# constants under case analysis, so it is lifted for the repair. On r30 this
# repair added 824 buffers and left 4,771 pins over the limit at global
# route instead of 5,746, and func hold at FF at -42.3 ps instead of -59.8 ps.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# Time with the built tree
# The port budgets count from the mean register arrival, so the constraints
# are read again once the tree exists.
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
estimate_parasitics -placement
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
puts [format "cts: before repair setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min]]

# Repair hold with room for the planned hold buffers
# Setup is not repaired here, because a full repair of the clock-gate enable
# paths took over 40 minutes without finishing its first pass (r13).
repair_timing -hold -hold_margin 5 -max_buffer_percent 40 -verbose

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -setup -corner slow > $build/reports/4_cts_skew.rpt
report_clock_skew -hold -corner fast >> $build/reports/4_cts_skew.rpt
puts [format "4_cts: setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
  [worst_slack -corner fast -min]]
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $build/reports/4_cts_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $build/reports/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $build/reports/4_cts_electrical.rpt
report_design_area
check_constrained
write_db $build/4_cts_func.odb
