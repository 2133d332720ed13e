# Remosaic engine, mode func (times in ps, loads in fF)

# Core clock
create_clock -name core_clk -period 714 [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Functional mode: the clock mux passes core_clk and the clock gates' test enables are off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have one typical Liberty view that stands in at every corner, so they get 10%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# West edge: stream in
set stream_in [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$outside -max 290 $stream_in
set_input_delay {*}$outside -min 0 $stream_in
set_output_delay {*}$outside -max 360 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# East edge: stream out
set stream_out [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -max 360 $stream_out
set_output_delay {*}$outside -min 0 $stream_out
set_input_delay {*}$outside -max 290 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# South edge: test ports keep the functional budgets, and scan_out is held low by scan_mode
set test_in [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay {*}$outside -max 290 $test_in
set_input_delay {*}$outside -min 0 $test_in
set_output_delay {*}$outside -max 360 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# scan_in only reaches the scan input of the first flop of each chain.
# With scan_en at 0 a scan flop loads D and never SI (next state SE ? SI : D in its Liberty
# function), so these paths are false in this mode. The timer keeps the SI check regardless.
set_false_path -from [get_ports {scan_in[*]}]

# Reset
# core_rst_n is asynchronous and only enters the two-stage synchronizer, which takes it at
# any time. Its wire is bounded by one core period, so that the reset timing counted from
# the pin moves by at most one cycle, and the hold check is dropped.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 714
set_false_path -hold -from [get_ports core_rst_n]
