# =====================================================================
# natural_prd_fast_func.sdc   Functional mode of the 1.15 GHz grade
# =====================================================================

# Times in ps and loads in fF, the units of the ASAP7 libraries.

# ---------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------

create_clock -name clk  -period 869  [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks hclk]

# ---------------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------------

# Scan shift is off in functional mode, so every scan flip-flop takes D
# and every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# The reset synchronizers are in use in functional mode, so the bypass
# from the reset ports around them is not a path.
set_case_analysis 0 [get_ports test_mode]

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

# sample stream, west
set s_axis_in  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set s_axis_out [get_ports s_axis_tready]
set_input_delay  {*}$core_edge -max 330 $s_axis_in
set_input_delay  {*}$core_edge -min 0   $s_axis_in
set_output_delay {*}$core_edge -max 330 $s_axis_out
set_output_delay {*}$core_edge -min 0   $s_axis_out

# detection stream, east
set m_axis_in  [get_ports m_axis_tready]
set m_axis_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay  {*}$core_edge -max 470 $m_axis_in
set_input_delay  {*}$core_edge -min 0   $m_axis_in
set_output_delay {*}$core_edge -max 470 $m_axis_out
set_output_delay {*}$core_edge -min 0   $m_axis_out

# AHB-Lite, north
set ahb_in  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay  {*}$bus_edge -max 900 $ahb_in
set_input_delay  {*}$bus_edge -min 0   $ahb_in
set_output_delay {*}$bus_edge -max 900 $ahb_out
set_output_delay {*}$bus_edge -min 0   $ahb_out

# ---------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------

# rst_n is asserted asynchronously and only clears the first two stages
# of its synchronizer. Its wire is bounded to one core period and has no
# hold check, because release is retimed by the synchronizer. The input
# delay of 0 gives the bound an arrival to count from.
set_input_delay 0 {*}$core_edge [get_ports rst_n]
set_max_delay 869 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# hresetn is bounded in the same way, to one bus period.
set_input_delay 0 {*}$bus_edge [get_ports hresetn]
set_max_delay 2000 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# ---------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------

# The scan ports carry nothing in functional mode, and only shift mode
# gives them a budget. A bound of one core period, counted from an input
# delay of 0 on the clock of the chain, keeps their wires short, and they
# have no hold check here.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay 0 {*}$core_edge $core_scan_in
set_input_delay 0 {*}$bus_edge [get_ports {scan_in[8]}]
set_max_delay 869 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]

# The chain ends are bounded in the same way.
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay 0 {*}$core_edge $core_scan_out
set_output_delay 0 {*}$bus_edge [get_ports {scan_out[8]}]
set_max_delay 869 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# ---------------------------------------------------------------------
# Clock crossings
# ---------------------------------------------------------------------

# The configuration crosses from hclk to clk as a held copy that a
# synchronized request qualifies, and the status crosses back through
# synchronizers and the same handshake. Each crossing wire is bounded to
# one core period so that the held data settles before the request is
# seen, and has no hold check between the unrelated clocks.
set_max_delay 869 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Status and acknowledge from clk to hclk, bounded alike.
set_max_delay 869 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
