# The top level with every unit but the reset synchronizer cut out, and the port holds exposed
read_verilog -sv SRC/rtl/remosaic.v SRC/rtl/rmx_sync.v
read_verilog -lib SRC/rtl/rmx_axis_in.v SRC/rtl/rmx_axis_out.v SRC/rtl/rmx_frame_ctrl.v SRC/rtl/rmx_config.v
read_verilog -lib SRC/rtl/rmx_feature.v SRC/rtl/rmx_raw_slot.v SRC/rtl/rmx_feat_slot.v SRC/rtl/rmx_window.v
read_verilog -lib SRC/rtl/rmx_candidates.v SRC/rtl/rmx_similarity.v SRC/rtl/rmx_softmax.v SRC/rtl/rmx_aggregate.v
read_verilog -lib SRC/rtl/rmx_clock_mux.v
hierarchy -top remosaic
proc
flatten
expose w:in_port_hold w:out_port_hold
delete c:u_* c:u_reset_sync.* %d
opt_clean
select -assert-none t:rmx_*
rename remosaic TOP
write_verilog -noattr -selected OUT
