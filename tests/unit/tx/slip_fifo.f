tests/unit/tx/tx_bench_pkg.sv
macros/fakeregfile_64x64.v
rtl/jam_slip_ram.v
rtl/jam_slip_fifo.v
tests/unit/tx/slip_fifo_tb.sv
