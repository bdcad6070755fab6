# ----------------------------------------------------------------------------
# shift.sdc
# Scan shift mode constraints of the 1.125 GHz grade, as release 1.0's
# ----------------------------------------------------------------------------

set clock_period 5000.0
set axi_period   5000.0
set axi_edges    {1 2 3}
source [file join [file dirname [info script]] clocks.sdc]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift, with every clock gate and the divider passing each pulse
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Boundary
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_axi [at_mean_arrival clk_axi]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set clk_in  [get_ports {sample_valid sample_first sample_data[*] frame_valid frame_users[*] frame_abort est_ready test_mode scan_en scan_in[*] rst_n}]
set clk_out [get_ports {sample_ready frame_ready frame_done est_valid est_data[*] est_user[*] est_resid est_last axi_phase scan_out[*]}]
set axi_in  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready s_axi_aresetn}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

set_input_delay  {*}$on_clk -max 2000 $clk_in
set_input_delay  {*}$on_clk -min 0    $clk_in
set_output_delay {*}$on_clk -max 2000 $clk_out
set_output_delay {*}$on_clk -min 0    $clk_out
set_input_delay  {*}$on_axi -max 2000 $axi_in
set_input_delay  {*}$on_axi -min 0    $axi_in
set_output_delay {*}$on_axi -max 2000 $axi_out
set_output_delay {*}$on_axi -min 0    $axi_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n is asynchronous and reaches only its synchronizer's first stage. The
# path keeps a bound of one clk period from the port.
set_max_delay -ignore_clock_latency $clock_period -from [get_ports rst_n]

# s_axi_aresetn is asynchronous and reaches only its synchronizer's first
# stage. The path keeps a bound of one clk_axi period from the port.
set_max_delay -ignore_clock_latency $axi_period -from [get_ports s_axi_aresetn]

# No hold check on the asynchronous resets, as the synchronizers take any edge
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]
