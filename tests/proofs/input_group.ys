# Input stage, frame control and configuration in the top level, every other unit cut out at its pins
read_verilog -sv SRC/rtl/remosaic.v SRC/rtl/rmx_sync.v SRC/rtl/rmx_axis_in.v SRC/rtl/rmx_frame_ctrl.v
read_verilog -sv SRC/rtl/rmx_config.v SRC/rtl/rmx_clock_gate.v SRC/rtl/rmx_clock_mux.v tb/kit_cells.v
read_verilog -lib SRC/rtl/rmx_axis_out.v SRC/rtl/rmx_feature.v SRC/rtl/rmx_raw_slot.v SRC/rtl/rmx_feat_slot.v
read_verilog -lib SRC/rtl/rmx_window.v SRC/rtl/rmx_candidates.v SRC/rtl/rmx_similarity.v SRC/rtl/rmx_softmax.v
read_verilog -lib SRC/rtl/rmx_aggregate.v
chparam -set CANDIDATES 8 remosaic
hierarchy -top remosaic
proc
flatten
expose -evert t:rmx_*
opt_clean
select -assert-none t:rmx_*
setundef -zero -init
rename remosaic TOP
write_verilog -noattr -selected OUT
