rtl/occ.sv
rtl/clock_gate.sv
tb/cells/ICGx2_ASAP7_75t_L.sv
tb/cells/OR2x4_ASAP7_75t_L.sv
tests/occ/tb_occ.sv
