# Final layout of kpf_top
source flow/setup.tcl
source flow/checks.tcl
file mkdir $build/reports

# The layout after the last hold repair
read_db $build/5_route_fix.odb
set_barred_cells
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_parasitics

# Fill the rows around the taps
# Gaps beside SLVT cells need the SLVT fill, so both flavours are given.
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the layout before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_sdc -no_timestamp $build/6_final.sdc

# Extract and time at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
puts [format "6_final: setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps, TNS %.1f ps at FF" \
  [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
  [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $build/reports/6_final_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $build/reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $build/reports/6_final_electrical.rpt
report_clock_skew -setup -corner slow > $build/reports/6_final_skew.rpt
report_clock_skew -hold -corner fast >> $build/reports/6_final_skew.rpt
report_design_area
