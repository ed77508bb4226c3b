tests/unit/tx/tx_bench_pkg.sv
macros/fakeregfile_64x64.v
rtl/jam_crc32_step.v
rtl/jam_gf_mult.v
rtl/jam_gf_poly_eval.v
rtl/jam_rs_encoder.v
rtl/jam_slip_ram.v
rtl/jam_slip_fifo.v
rtl/jam_crc_update.v
rtl/jam_packer.v
rtl/jam_scrambler.v
rtl/jam_tx_gearbox.v
rtl/jam_transmit.v
tests/unit/tx/transmit_tb.sv
