tests/unit/tx/tx_bench_pkg.sv
rtl/jam_packer.v
tests/unit/tx/packer_tb.sv
