set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(OUT_DIR)
file mkdir $out

set_thread_count $::env(THREADS)

# slow corner, RVT first so it sets the units
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}

# cells the flow can not take
# Flops are limited to DFFHQN, whose scan twin SDFH the layout swaps in after the floorplan. DFFHQx4 has no
# scan twin. DFFASRHQN stays allowed for the asynchronous clear of the reset synchronizers alone, which stay
# off the scan chains. ICGx1 is the clock gate, which the clock tree resizes.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFFHQx4* DFFL* DHL* DLL*}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Registers stay as written, in the RTL's polarity, so that the stages lead the equivalence check from the
# RTL to this netlist. Without the polarity rule the netlist came out the same (10,339 inverters): a register
# holds its complement only where a flop lacks a set pin. The polarity step after synthesis chooses which
# registers store the complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules of 500 gates and more stay as groups of cells, with logic still optimised across their borders, so
# that cells carry their unit's path and the floorplan can keep each rule unit beside its SRAM. Smaller
# modules are flattened: the repeated GF constant multipliers, kept, took a tie cell on every constant input.
set_keep_hierarchy -all -across -min_size 500

read_rtl -top jam_lane -parameter RULES=$::env(RULES) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# register clock gating
# Every enable of six registers or more gets a clock gate in place of its hold muxes. Smaller gates would
# clock their registers well ahead of the leaves around them, for little saving. Registers behind the
# RTL's own gates stay as they are, so that no gate drives another. The APB bridge keeps its pclk registers
# ungated, and the core-side registers that take the held transfer keep their hold mux, which qualifies the
# crossing. The transmit output register loads in nearly every cycle and must stay with the port registers
# around the mean clock arrival, so it keeps its hold mux too.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 6 -not_behind_gates -except {
    u_transmit/u_tx_gearbox/tx_data
    u_apb_bridge/transfer u_apb_bridge/issued u_apb_bridge/request u_apb_bridge/toggle u_apb_bridge/apb_prdata
    u_apb_bridge/hold_write u_apb_bridge/hold_address u_apb_bridge/hold_wdata
    u_apb_bridge/request_write u_apb_bridge/request_address u_apb_bridge/request_wdata
}

synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage -flat > $out/cell_usage.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
report_estimate -path_count 4 > $out/estimate.rpt
write_netlist -flat -paths $out/mapped.v
