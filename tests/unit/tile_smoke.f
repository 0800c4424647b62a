../../rtl/vmul_pkg.sv
../../rtl/vmul_clock_gate.sv
../models/icg_cell.sv
../../rtl/vmul_booth_encoder.sv
../../rtl/vmul_partial_products.sv
../../rtl/vmul_tree.sv
../../rtl/vmul_merge.sv
../../rtl/vmul_acc_file.sv
../../rtl/vmul_final_adder.sv
../../rtl/vmul_bypass.sv
../../rtl/vmul_tile.sv
tile_smoke_tb.sv
