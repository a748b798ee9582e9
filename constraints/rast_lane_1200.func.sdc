# 1,200 MHz grade: the lane's functional constraints at 0.833 ns. The port budgets follow the 1.06 GHz grade's
# split, scaled where they depend on the period.
# CLOCK
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST MODE
# Functional mode holds the scan enable low. The flow repairs the shift paths' hold in a pass of its own.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SEAM PORTS
# Job bus and result bus run between abutted lanes, flop to flop.
# The sender's share is 200 ps: clock to QN of SDFHx1_ASAP7_75t_L at SS (77 ps at 40 ps clock slew and 2.9 fF),
# the inverter after it, the wire from the register to the east pins and the port buffer. The receiver's share is
# the rest of the period less the setup uncertainty, 833 - 30 - 200 = 603 ps, so the seam path counts the
# uncertainty once. The sender's share is the 1.06 GHz grade's, since the sender's register, inverter, wire and
# port buffer do not shrink with the period.
# The fastest clock to QN is that of DFFHQNx1_ASAP7_75t_L at FF, 26 ps (5 ps clock slew, 0.72 fF; SDFHx1 27 ps).
# A receiver takes data from 26 - 50 = -24 ps and repairs its own hold, so every copy of the lane is the same;
# the 50 ps cover the skew between neighbours. The sender's side of that hold check is only that its outputs do
# not change before -24 ps, which any flop meets; asking it for 26 ps as well would count the margin twice and
# put hold cells on every output.
set seam_inputs [get_ports {vin_* rin_*}]
set seam_outputs [get_ports {vout_* rout_*}]
set_input_delay {*}$outside -max 200 $seam_inputs
set_input_delay {*}$outside -min -24 $seam_inputs
set_output_delay {*}$outside -max 603 $seam_outputs
set_output_delay {*}$outside -min 24 $seam_outputs

# CONTROL FROM THE TOP
# The lane reset and the scan enable come from the top's own flops and buffer trees, and cross up to a row of lanes.
set top_controls [get_ports {rst_n scan_en}]
set_input_delay {*}$outside -max 300 $top_controls
set_input_delay {*}$outside -min -24 $top_controls

# The straps are tied at the top, next to the lane's pins, and only load registers while the lane is in reset.
# They are given 120 ps all the same.
set straps [get_ports {strap_row strap_col*}]
set_input_delay {*}$outside -max 120 $straps
set_input_delay {*}$outside -min 0 $straps

# SCAN CHAIN PORTS
# Each chain leaves through a lockup latch that opens on the falling edge, so the hop to the next lane's first
# scan flop has half a period. The split puts the sender's latch, its port buffer and the wire within 560 ps of
# the rising edge (latch open at 416.5 ps plus about 100 ps at SS), leaving 243 ps less uncertainty to the receiver.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max 560 $scan_inputs
set_input_delay {*}$outside -min -24 $scan_inputs
set_output_delay {*}$outside -max 243 $scan_outputs
set_output_delay {*}$outside -min 24 $scan_outputs
