# ----------------------------------------------------------------------------
# clocks.sdc
# Clocks, margins and derates of every mode of the 1.125 GHz grade, as
# release 1.0's
# ----------------------------------------------------------------------------

# The layout flow sets clock_tree_built to 1 after clock tree synthesis and
# reads the constraints again. Sign-off reads them with it set.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# ----------------------------------------------------------------------------
# clk
# ----------------------------------------------------------------------------

create_clock -name clk -period $clock_period [get_ports clk]

# ----------------------------------------------------------------------------
# clk_axi
# ----------------------------------------------------------------------------

# clk_axi is created on the divider's clock gate, a leaf pin, because sign-off
# reads the layout flat. The gate passes every second clk pulse (axi_edges
# {1 2 5}), or every pulse in test mode (axi_edges {1 2 3}).
set axi_gate u_clock_divider.u_gate.u_icg
create_generated_clock -name clk_axi -source [get_ports clk] -edges $axi_edges [get_pins $axi_gate/GCLK]

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its own delays take 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# Latencies of the built tree
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
