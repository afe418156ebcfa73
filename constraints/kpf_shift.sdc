# Aflao-KPF scan shift mode
# Times in ps and capacitances in fF, as in the ASAP7 Liberty.

# Clocks from the tester
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name pcie_clk -period 10000 [get_ports pcie_clk]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# The chains shift with every clock gate open and the resets taken from the pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets released while it shifts.
set_case_analysis 1 [get_ports {core_rst_n pcie_rst_n}]

# Drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Variation and aging
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Aging multiplies every late cell by 1.05 on top of variation, clock cells
# included, so that the launch clock of a setup check is aged as well as its
# data path. One derate serves both checks, so the capture clock of a hold
# check is aged too. That makes hold stricter than the unaged check that the
# specification asks for, and the stricter check is kept.
set_timing_derate -late 1.1025 -cell_delay
# Set the macros' whole factor here, because a library cell derate replaces
# the design derate. Their views are typical only, so they take a further
# 10% both ways, on top of variation and, late, aging.
set_timing_derate -early 0.855 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.21275 -cell_delay [get_lib_cells */fakeram*]

# Transition limits
set_max_transition 75 [current_design]
set_max_transition 45 -clock_path [all_clocks]

# Port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set pcie_outside [at_mean_arrival pcie_clk]

# Scan chains 0 to 13 on the core clock, 14 and 15 on the PCIe clock
set core_chains {}
set pcie_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain < 14} {
    lappend core_chains $chain
  } else {
    lappend pcie_chains $chain
  }
}
foreach {outside chains} [list $core_outside $core_chains $pcie_outside $pcie_chains] {
  set inputs [get_ports [lmap chain $chains {string cat "scan_in\[$chain\]"}]]
  set outputs [get_ports [lmap chain $chains {string cat "scan_out\[$chain\]"}]]
  set_input_delay {*}$outside -max 3000 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max 3000 $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

# Functional ports
# The tester holds the functional pins while it shifts, and they have no shift
# budget. They are bounded as asynchronous pins, so that the registers behind
# them stay constrained.
set functional_inputs [get_ports {din_valid din_data* dout_ready fch_req_ready fch_rsp_valid fch_rsp_data* db_valid db_data*}]
set functional_outputs [get_ports {din_ready dout_valid dout_data* fch_req_valid fch_req_data* fch_rsp_ready db_ready}]
set_max_delay 1000 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay 1000 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs

# Doorbell FIFO, PCIe to core
# The two clocks stay asynchronous in shift, so the crossings keep their
# functional bound. The write pointer crosses in Gray code into two-flop
# synchronizers, and a FIFO word is written at least two core cycles before
# the synchronized pointer shows it.
set fifo u_db_ingress.u_fifo
set_max_delay 1000 -ignore_clock_latency -from [get_cells $fifo.write_gray*] -to [get_pins $fifo.g_write_sync*.u_sync.first_stage*/D]
set_false_path -hold -from [get_cells $fifo.write_gray*] -to [get_pins $fifo.g_write_sync*.u_sync.first_stage*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_cells $fifo.storage*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells $fifo.storage*] -to [get_clocks core_clk]

# Doorbell FIFO, core to PCIe
# The read pointer crosses in Gray code. The core-side reset state is constant
# here, since the resets are held.
set_max_delay 1000 -ignore_clock_latency -from [get_cells $fifo.read_gray*] -to [get_pins $fifo.g_read_sync*.u_sync.first_stage*/D]
set_false_path -hold -from [get_cells $fifo.read_gray*] -to [get_pins $fifo.g_read_sync*.u_sync.first_stage*/D]
