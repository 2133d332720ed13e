# Output stage, flattened with its clock gates, with the FIFO entries and control registers as outputs
read_verilog -sv SRC/rtl/rmx_axis_out.v SRC/rtl/rmx_clock_gate.v tb/kit_cells.v
chparam -set CANDIDATES 8 rmx_axis_out
hierarchy -top rmx_axis_out
proc
flatten
expose w:fifo* w:read_pointer w:write_pointer w:fill w:status_pending w:status_sending w:status_beat w:snap_*
opt_clean
setundef -zero -init
rename rmx_axis_out TOP
select -assert-mod-count 1 TOP
write_verilog -noattr -selected OUT
