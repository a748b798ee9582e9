# 1,200 MHz grade: the top's functional constraints at 0.833 ns, with the same absolute port budgets.
# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk hclk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The accumulation SRAMs have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# TEST MODE
# Functional mode holds scan and test low. The flow repairs the shift paths' hold in a pass of its own.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# CLK: TRIANGLE STREAM
set tri_inputs [get_ports {tri_tvalid tri_tdata* tri_tlast}]
set_input_delay {*}$clk_outside -max 380 $tri_inputs
set_input_delay {*}$clk_outside -min 0 $tri_inputs
set_output_delay {*}$clk_outside -max 380 [get_ports tri_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports tri_tready]

# CLK: RESOLVE STREAM
set_input_delay {*}$clk_outside -max 470 [get_ports res_tready]
set_input_delay {*}$clk_outside -min 0 [get_ports res_tready]
set res_outputs [get_ports {res_tvalid res_tdata* res_tlast}]
set_output_delay {*}$clk_outside -max 470 $res_outputs
set_output_delay {*}$clk_outside -min 0 $res_outputs

# CLK: SCAN AND TEST
# These ports carry no data in this mode, and the specification budgets them in shift mode only. A token
# 100 ps each way keeps every path through them timed without steering repair.
set clk_test_inputs [get_ports {scan_en test_mode scan_in*}]
set clk_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 100 $clk_test_inputs
set_input_delay {*}$clk_outside -min 0 $clk_test_inputs
set_output_delay {*}$clk_outside -max 100 $clk_test_outputs
set_output_delay {*}$clk_outside -min 0 $clk_test_outputs

# HCLK: REGISTER INTERFACE
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$hclk_outside -max 1250 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 1250 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# HCLK: SCAN CHAIN
# Chain 7 ends in the hclk flops.
set_output_delay {*}$hclk_outside -max 100 [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[7]}]

# CLOCK CROSSINGS
# clk and hclk are asynchronous. Every crossing is a two-flop synchronizer, or the clear color, which the register
# side holds stable while the four-phase request is high. A bound of one clk period keeps the skew between the bits
# of the Gray tile count and between the color and its request below one capture cycle. The count changes one
# bit at a time, except at its clear, which waits until the register side reads 0 for TILES.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The fabric reset goes to a clk synchronizer as it comes, up to 1250 ps after its hclk edge. It gets one clk period
# from there.
set_max_delay [expr {1250 + 833}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# ASYNCHRONOUS RESET
# rst_n has no clock. It reaches the reset synchronizer, the gates that pull the tri_tready and res_tvalid ports
# low while it is asserted, and the register that counts a tile's last beat. The input delay of 0 only gives the
# timer a start for the bounds below.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
# Two periods bound the gates that force the tri_tready and res_tvalid ports low. The ingress accept is not gated:
# rst_n stays asserted for at least 24 ns, and a beat taken inside in the first two cycles of an assertion is
# dropped with the rest of the domain's state, so the forcing only has to be in place within two cycles. The
# register that counts a tile's last beat takes rst_n under the same bound as the res_tvalid gate, so that both
# see a fall at about the same time. It can go metastable there, and its loads, the tile count and the credit
# return, leave it most of a cycle to settle.
set_max_delay 1666 -ignore_clock_latency -from [get_ports rst_n]
# One period to the synchronizer's first stage keeps the release inside one of its capture cycles.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells {u_reset_sync.release_sync.capture_stage*}]
# An asynchronous input has no hold check.
set_false_path -hold -from [get_ports rst_n]
