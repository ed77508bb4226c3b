tests/unit/tx/tx_bench_pkg.sv
rtl/jam_crc32_step.v
rtl/jam_crc_update.v
tests/unit/tx/crc_update_tb.sv
