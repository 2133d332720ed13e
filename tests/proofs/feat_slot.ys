# One feature slot with its macros cut out, flattened
read_verilog -sv SRC/rtl/rmx_feat_slot.v SRC/rtl/rmx_sram_feat.v SRC/rtl/rmx_clock_gate.v tb/kit_cells.v
read_verilog -lib tb/sram/fakeram7_256x256.v
chparam -set SLOT SLOT_NUMBER rmx_feat_slot
hierarchy -top rmx_feat_slot
proc
flatten
expose -evert t:fakeram7_256x256
expose w:input_shift w:boundary w:vector_index w:landing w:landing_load w:standby_load
expose w:boundary_next w:line_end_next w:current_word w:fetch_ahead w:fetch_wraps w:read_due
expose w:request_enable w:request_write w:request_address w:u_sram_*.launch_enable w:u_sram_*.launch_write w:u_sram_*.launch_address
opt_clean
setundef -zero -init
rename rmx_feat_slot TOP
select -assert-mod-count 1 TOP
write_verilog -noattr -selected OUT
