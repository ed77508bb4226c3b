set_units -time ps -capacitance fF

# clk_core and pclk both shift at 100 MHz
set shift_period 10000
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name pclk -period $shift_period [get_ports pclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 6 [all_clocks]

# Shift mode holds test mode on. Scan enable is timed as an input, so that its paths to the scan selects and
# to the clock gates' test enables are checked, and the capture cycles of stuck-at test are timed at the
# shift clock as well.
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets released while it shifts. In test mode the reset synchronizers pass the reset
# ports straight to the reset trees, so a moving reset would clear the chains.
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports preset_n]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports trig_out*]
set_max_transition 100 [current_design]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their delays and checks are derated by 10%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells
set_timing_derate -cell_check -early 1.10 $sram_cells
set_timing_derate -cell_check -late 1.10 $sram_cells

# every port at 40% of the shift period, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set apb_outside [at_mean_arrival pclk]
set port_delay [expr {0.4 * $shift_period}]

# clk_core ports, with scan chains 0 to 14
set core_inputs [get_ports {rx_data* trig_in* scan_en test_mode rst_core_n}]
set core_outputs [get_ports {tx_data* trig_out*}]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend core_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max $port_delay $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $port_delay $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# pclk ports, with scan chain 15
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* scan_in[15] preset_n}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[15]}]
set_input_delay {*}$apb_outside -max $port_delay $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $port_delay $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# APB bridge crossing
# The two clocks stay asynchronous in shift mode. The bridge's handshake and held data keep the func mode bound
# of one core period, and no hold check.
# The bound is set from the registers of one clock to those of the other, so that scan_en, timed against
# clk_core, keeps its shift-mode setup and hold checks at the pclk registers' scan selects. Synthesis reads
# only the functional mode's constraints, which bound the crossing between the clocks.
set crossing_bound 888.888
set core_launch [all_registers -clock clk_core -clock_pins]
set core_capture [all_registers -clock clk_core -data_pins]
set apb_launch [all_registers -clock pclk -clock_pins]
set apb_capture [all_registers -clock pclk -data_pins]
set_max_delay $crossing_bound -ignore_clock_latency -from $core_launch -to $apb_capture
set_false_path -hold -from $core_launch -to $apb_capture
set_max_delay $crossing_bound -ignore_clock_latency -from $apb_launch -to $core_capture
set_false_path -hold -from $apb_launch -to $core_capture

# rule SRAM write data
# No multicycle here: while the chains shift, the write strobe and the entry bus are scan flops that change on
# every edge, so the bus is not held around a write. The write data pins are timed as single-cycle paths.
