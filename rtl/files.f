rtl/fec_code_pkg.sv
rtl/sync_cell.sv
rtl/clock_gate.sv
rtl/metal_bit.sv
rtl/sram_64x256.sv
rtl/sram_256x256.sv
rtl/regfile_64x64.sv
rtl/regfile_128x64.sv
rtl/gf64_mul.sv
rtl/gf64_scale.sv
rtl/gf256_mul.sv
rtl/gf256_inverse.sv
rtl/cyclic_shifter.sv
rtl/rx_packer.sv
rtl/flip_lane.sv
rtl/syndrome_row.sv
rtl/ldpc_ctrl.sv
rtl/sector_writer.sv
rtl/rs_accumulator.sv
rtl/rs_solver.sv
rtl/sector_buffer_mux.sv
rtl/sector_drain.sv
rtl/write_passthrough.sv
rtl/settings_copy.sv
rtl/counter_bank.sv
rtl/config_regs.sv
rtl/fec_decoder.sv
