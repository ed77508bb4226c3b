set_units -time ps -capacitance fF

# clk_core
set core_period 888.888
create_clock -name clk_core -period $core_period [get_ports clk_core]

# pclk
set apb_period 4000
create_clock -name pclk -period $apb_period [get_ports pclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 6 [all_clocks]

# functional mode holds the scan controls off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set apb_outside [at_mean_arrival pclk]

# receive and transmit
set_input_delay {*}$core_outside -max 356 [get_ports rx_data*]
set_input_delay {*}$core_outside -min 0 [get_ports rx_data*]
set_output_delay {*}$core_outside -max 356 [get_ports tx_data*]
set_output_delay {*}$core_outside -min 0 [get_ports tx_data*]

# trigger matrix
set_input_delay {*}$core_outside -max 578 [get_ports trig_in*]
set_input_delay {*}$core_outside -min 0 [get_ports trig_in*]
set_output_delay {*}$core_outside -max 578 [get_ports trig_out*]
set_output_delay {*}$core_outside -min 0 [get_ports trig_out*]

# APB
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 2000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan and test controls, 40% of the period
# Chain 15 holds the pclk flops, the other chains and the static controls belong to clk_core.
set core_scan_inputs [get_ports {scan_en test_mode}]
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max [expr {0.4 * $apb_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max [expr {0.4 * $apb_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]

# asynchronous resets
# Both resets are asserted asynchronously and released through the two-flop synchronizer of their own domain,
# so the path to the synchronizer's clear pins is bounded to one core period and carries no hold check.
set reset_ports [get_ports {rst_core_n preset_n}]
set reset_clears [all_registers -async_pins]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports -to $reset_clears
set_false_path -hold -from $reset_ports -to $reset_clears

# preset_n reaches apb_pready only through the test mode bypass of its synchronizer (apb_pready is held low
# while the APB side is in reset), which test_mode holds off here. The gates that merge the bypass with the
# synchronized reset keep that arc for the timer, so the path is cut, as in release 1.2, and on that path alone:
# synthesis leaves the hold mux on every enable that an exception from a reset port reaches, and with the cut
# from both resets to every output it took 330 gates instead of 674. A bound of one core period would count the
# output's 2 ns budget against it and could not be met.
set_false_path -from [get_ports preset_n] -to [get_ports apb_pready]

# For the same reason preset_n also reaches the D pins of the pclk registers, whose synchronous reset the
# synchronizer drives; it is bounded there like at the clear pins. Those registers keep their hold muxes in any
# case, and rst_core_n, whose bypass test_mode blocks for the timer, reaches only its clear pins.
set_max_delay $core_period -ignore_clock_latency -from [get_ports preset_n] -to [all_registers -clock pclk -data_pins]
set_false_path -hold -from [get_ports preset_n] -to [all_registers -clock pclk -data_pins]

# The merging gates of each synchronizer's test mode bypass keep the arc from the port for the timer, although
# test_mode holds the bypass off here. The paths from there to registers are timed as inputs from the mean
# clock arrival with no outside delay, which they meet, rather than cut: synthesis leaves the hold mux on every
# enable that lies on an exception path, and the reset reaches nearly all of them.
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_input_delay {*}$apb_outside 0 [get_ports preset_n]

# APB bridge crossing
# The request and acknowledge pass two-flop synchronizers, and the address, write data and read data are held
# stable while they cross. Every path between the two clocks is bounded to one core period and carries no
# hold check. The bound is set between the clocks rather than from every register, which would leave each
# enable on an exception path for synthesis.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]

# rule SRAM write data
# The shared entry bus is set one cycle before the write strobe and held one cycle after it (asserted in the
# RTL), so the write data pins of every rule SRAM get two cycles for setup and the hold check moves back one.
set rule_srams [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
set rule_write_data [get_pins -of_objects $rule_srams -filter "lib_pin_name =~ wd_in*"]
set_multicycle_path 2 -setup -to $rule_write_data
set_multicycle_path 1 -hold -to $rule_write_data
