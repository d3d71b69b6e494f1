+incdir+tests/units_b
rtl/tap.sv
tests/units_b/tb_tap.sv
