# Input stage, frame control and configuration in the top level, every other unit cut out at its pins.
# Every register with a reset or a load in every cycle is an output as well, except the three last-beat
# flags, which may differ while their valid is low. The proof starts from zeros with the units in reset.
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
expose -dff w:* w:*beat_last w:*config_last %u w:*stage_last %u w:*beat_data %u w:*beat_user %u w:*skid_* %u w:*config_data %u w:*stage_data %u w:*stage_address %u w:u_config.address %u %d
opt_clean
select -assert-none t:rmx_*
setundef -zero -init
setattr -set init 22'b1111111111111111111111 w:reset_stage_one w:reset_stage_two
rename remosaic TOP
write_verilog -noattr -selected OUT
