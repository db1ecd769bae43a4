# =====================================================================
# natural_prd_shift.sdc   Natural-PRD scan shift constraints
# =====================================================================

# Times in ps and loads in fF, the units of the ASAP7 libraries.

# ---------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 60 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

# ---------------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------------

# Shift holds scan_en high, so every scan flip-flop takes SI and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# test_mode holds the reset synchronizers in bypass, so both resets
# reach their pipelines as plain inputs on their own clock.
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------------
# Drivers, loads and derates
# ---------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its own arcs get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ---------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set bus_edge  [at_mean_arrival hclk]

# core side: streams, core reset and chains 0 to 7
set core_in  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_edge -max 2000 $core_in
set_input_delay  {*}$core_edge -min 0    $core_in
set_output_delay {*}$core_edge -max 2000 $core_out
set_output_delay {*}$core_edge -min 0    $core_out

# bus side: AHB-Lite, bus reset and chain 8
set bus_in  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready hresetn scan_in[8]}]
set bus_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp scan_out[8]}]
set_input_delay  {*}$bus_edge -max 2000 $bus_in
set_input_delay  {*}$bus_edge -min 0    $bus_in
set_output_delay {*}$bus_edge -max 2000 $bus_out
set_output_delay {*}$bus_edge -min 0    $bus_out

# ---------------------------------------------------------------------
# Clock crossings
# ---------------------------------------------------------------------

# No chain mixes clocks, so only the functional crossings between clk
# and hclk remain. They keep the bound of one shift period and have no
# hold check between the unrelated clocks.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# The same bound from clk to hclk.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
