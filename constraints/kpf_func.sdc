# Aflao-KPF functional mode
# Times in ps and capacitances in fF, as in the ASAP7 Liberty.

# Clocks
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name pcie_clk -period 2000 [get_ports pcie_clk]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Scan shift and test mode are off in functional use.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers drive the logic, not the reset pins, outside test mode.
set_case_analysis 0 [get_ports test_mode]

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

# Descriptor input, west
set_input_delay {*}$core_outside -max 500 [get_ports {din_valid din_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {din_valid din_data*}]
set_output_delay {*}$core_outside -max 500 [get_ports din_ready]
set_output_delay {*}$core_outside -min 0 [get_ports din_ready]

# Descriptor output, east
set_output_delay {*}$core_outside -max 560 [get_ports {dout_valid dout_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {dout_valid dout_data*}]
set_input_delay {*}$core_outside -max 560 [get_ports dout_ready]
set_input_delay {*}$core_outside -min 0 [get_ports dout_ready]

# Fetch requests and responses, north
set_output_delay {*}$core_outside -max 680 [get_ports {fch_req_valid fch_req_data* fch_rsp_ready}]
set_output_delay {*}$core_outside -min 0 [get_ports {fch_req_valid fch_req_data* fch_rsp_ready}]
set_input_delay {*}$core_outside -max 680 [get_ports {fch_req_ready fch_rsp_valid fch_rsp_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {fch_req_ready fch_rsp_valid fch_rsp_data*}]

# Doorbells, south
set_input_delay {*}$pcie_outside -max 1000 [get_ports {db_valid db_data*}]
set_input_delay {*}$pcie_outside -min 0 [get_ports {db_valid db_data*}]
set_output_delay {*}$pcie_outside -max 1000 [get_ports db_ready]
set_output_delay {*}$pcie_outside -min 0 [get_ports db_ready]

# Scan ports
# Scan data moves only in shift, but the SI pins are timed in every mode. The
# scan ports have no functional budget, so they are bounded here as
# asynchronous pins, which keeps every SI pin and scan output constrained.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 1000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# Resets
# Both resets are asserted asynchronously and reach only the reset synchronizers
# here. The bound keeps their wires short, and removal is checked inside the block.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n pcie_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n pcie_rst_n}]

# Doorbell FIFO, PCIe to core
# The write pointer crosses in Gray code into two-flop synchronizers, so only
# its skew between bits matters. The bound keeps it under one core cycle.
set fifo u_db_ingress.u_fifo
set_max_delay 1000 -ignore_clock_latency -from [get_cells $fifo.write_gray*] -to [get_pins $fifo.g_write_sync*.u_sync.first_stage*/D]
set_false_path -hold -from [get_cells $fifo.write_gray*] -to [get_pins $fifo.g_write_sync*.u_sync.first_stage*/D]
# A FIFO word is written at least two core cycles before the synchronized
# pointer shows it, so its read path needs only the same bound.
set_max_delay 1000 -ignore_clock_latency -from [get_cells $fifo.storage*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells $fifo.storage*] -to [get_clocks core_clk]

# Doorbell FIFO, core to PCIe
# The read pointer crosses in Gray code, as the write pointer does.
set_max_delay 1000 -ignore_clock_latency -from [get_cells $fifo.read_gray*] -to [get_pins $fifo.g_read_sync*.u_sync.first_stage*/D]
set_false_path -hold -from [get_cells $fifo.read_gray*] -to [get_pins $fifo.g_read_sync*.u_sync.first_stage*/D]
# The core-side reset state is one level into its own synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins $fifo.u_read_live_sync.first_stage*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins $fifo.u_read_live_sync.first_stage*/D]
