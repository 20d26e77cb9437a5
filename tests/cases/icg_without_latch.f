rtl/occ.sv
rtl/clock_gate.sv
tests/cases/icg_without_latch.sv
tb/cells/OR2x4_ASAP7_75t_L.sv
tests/occ/tb_occ.sv
