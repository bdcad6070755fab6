# ----------------------------------------------------------------------------
# func.sdc
# Functional mode constraints of the 1.125 GHz grade
# ----------------------------------------------------------------------------

# The grade's clocks: clk at 1.125 GHz and clk_axi divided by two. The port
# budgets stay in ps as at 1.0625 GHz (specification section 10).
set clock_period 888.88
set axi_period   1777.76
set axi_edges    {1 2 5}
source [file join [file dirname [info script]] clocks.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift and the clock gates' test bypass are off. The layout flow sets
# flow_scan_free to leave both open, so that its repairs cover shift paths too.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Boundary
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_axi [at_mean_arrival clk_axi]

# ----------------------------------------------------------------------------
# Samples from the FFT
# ----------------------------------------------------------------------------

set sample_in  [get_ports {sample_valid sample_first sample_data[*]}]
set sample_out [get_ports sample_ready]

set_input_delay  {*}$on_clk -max 380 $sample_in
set_input_delay  {*}$on_clk -min 0   $sample_in
set_output_delay {*}$on_clk -max 420 $sample_out
set_output_delay {*}$on_clk -min 0   $sample_out

# ----------------------------------------------------------------------------
# Frame control
# ----------------------------------------------------------------------------

set frame_in  [get_ports {frame_valid frame_users[*] frame_abort}]
set frame_out [get_ports {frame_ready frame_done}]

set_input_delay  {*}$on_clk -max 380 $frame_in
set_input_delay  {*}$on_clk -min 0   $frame_in
set_output_delay {*}$on_clk -max 420 $frame_out
set_output_delay {*}$on_clk -min 0   $frame_out

# ----------------------------------------------------------------------------
# Estimates to the detector
# ----------------------------------------------------------------------------

set estimate_in  [get_ports est_ready]
set estimate_out [get_ports {est_valid est_data[*] est_user[*] est_resid est_last}]

set_input_delay  {*}$on_clk -max 380 $estimate_in
set_input_delay  {*}$on_clk -min 0   $estimate_in
set_output_delay {*}$on_clk -max 420 $estimate_out
set_output_delay {*}$on_clk -min 0   $estimate_out

# ----------------------------------------------------------------------------
# AXI4-Lite
# ----------------------------------------------------------------------------

set axi_in  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

set_input_delay  {*}$on_axi -max 940 $axi_in
set_input_delay  {*}$on_axi -min 0   $axi_in
set_output_delay {*}$on_axi -max 940 $axi_out
set_output_delay {*}$on_axi -min 0   $axi_out

# ----------------------------------------------------------------------------
# Clock phase and test
# ----------------------------------------------------------------------------

set test_in  [get_ports {test_mode scan_en scan_in[*]}]
set test_out [get_ports {axi_phase scan_out[*]}]

set_input_delay  {*}$on_clk -max 380 $test_in
set_input_delay  {*}$on_clk -min 0   $test_in
set_output_delay {*}$on_clk -max 420 $test_out
set_output_delay {*}$on_clk -min 0   $test_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set_input_delay {*}$on_clk -max 380 [get_ports rst_n]
set_input_delay {*}$on_clk -min 0   [get_ports rst_n]
set_input_delay {*}$on_axi -max 940 [get_ports s_axi_aresetn]
set_input_delay {*}$on_axi -min 0   [get_ports s_axi_aresetn]

# rst_n is asynchronous and reaches only its synchronizer's first stage. The
# path keeps a bound of one clk period from the port.
set_max_delay -ignore_clock_latency $clock_period -from [get_ports rst_n]

# s_axi_aresetn is asynchronous and reaches only its synchronizer's first
# stage. The path keeps a bound of one clk_axi period from the port.
set_max_delay -ignore_clock_latency $axi_period -from [get_ports s_axi_aresetn]

# No hold check on the asynchronous resets, as the synchronizers take any edge
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]
