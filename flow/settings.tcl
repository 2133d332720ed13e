# Layout settings of the remosaic level, read by the flow and by its floorplan check

# Floorplan
set core_utilization 0.63
set die_aspect [expr {4.0 / 3.0}]
set core_margin 2.16

# Core of the outline fixed at the RTL freeze, 470.016 x 351.27 um
set core_sites 8704
set core_rows 1301
set channel_min 6.0
set channel_max 10.0
set raw_channel 8.0
set raw_alley_min 4.0
set macro_halo_x 1.08
set macro_halo_y 0.54
set narrow_row 14.0

# Pins by edge: west and east on horizontal layers, south on vertical ones
set west_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid s_axis_tready}
set east_ports {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid m_axis_tready}
set south_ports {core_clk scan_clk core_rst_n scan_en scan_mode scan_in* scan_out*}
set side_layers {M4 M6}
set south_layers {M5 M7}
set pin_pitch 0.96

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set tap_reach 25.0

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Scan
set scan_chains 16
