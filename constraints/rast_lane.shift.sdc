# CLOCK
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST MODE
# Shift mode: every scan flop takes its scan input, and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# PORTS
# The tester gives 1500 ps each way. Ports between abutted lanes keep the seam hold budget of the functional mode
# (from -24 ps in, not before -24 ps out), because the chains hop from lane to lane.
set timed_inputs [get_ports {vin_* rin_* scan_in* rst_n scan_en}]
set seam_outputs [get_ports {vout_* rout_* scan_out*}]
set straps [get_ports {strap_row strap_col*}]
set_input_delay {*}$outside -max 1500 $timed_inputs
set_input_delay {*}$outside -min -24 $timed_inputs
set_input_delay {*}$outside -max 1500 $straps
set_input_delay {*}$outside -min 0 $straps
set_output_delay {*}$outside -max 1500 $seam_outputs
set_output_delay {*}$outside -min 24 $seam_outputs
