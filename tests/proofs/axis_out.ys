# Output stage, flattened with its clock gates
read_verilog -sv SRC/rtl/rmx_axis_out.v SRC/rtl/rmx_clock_gate.v tb/kit_cells.v
chparam -set CANDIDATES 8 rmx_axis_out
hierarchy -top rmx_axis_out
proc
flatten
opt_clean
setundef -zero -init
rename rmx_axis_out TOP
select -assert-mod-count 1 TOP
write_verilog -noattr -selected OUT
