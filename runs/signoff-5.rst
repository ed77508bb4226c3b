signoff-5: whole sign-off of the release 1.3 layouts
=====================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on the layouts of commit
b469f6d (register clock gating, record clock-gating-1; clock tree, record
cts-4), both revisions, each with the own checks and hand-off views beside
it. The figures were written to ``runs/signoff.csv``. Release 1.2's figures
are those of release-3 (commit b8c8553); its per-instance power comes from a
rebuild of b8c8553 in a worktree, whose power check gave the same 136.04 mW
(``signoff run --only power``).

Verdicts
--------

Base revision::

    SIGNOFF FAIL jam_lane (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rtl check failed its registers and macros items: 405 of 726 registers and
2,889 of 2,999 macro inputs "differ from the RTL". The polarity step now
stores the complement in 19 registers of ``u_transmit.u_rs_encoder`` and in
``u_transmit.u_crc_update.crc_replaced``, units that the configuration's
``[[retimed]]`` list did not name, since release 1.2 inverted none there, and
the cones that rest on them went unmatched. Both units were added to the list
in both configurations (reason as before: registers that store their
complement, proved by the own equivalence chain), commit f6fb380. On the same
layout the rtl check then passed in a run of its own (``signoff run
signoff/jam_lane.toml --only rtl``)::

    PASS  rtl          7 of 7 items passed, 1622 s
            note: not a full proof: 2961 of 4198 compare points rest on 20000 random cycles
    random pass 0 differences from the RTL in 64 random runs of 20000 cycles

The ECO revision's run began after the fix and read the corrected list.
``runs/signoff.csv`` holds this run's figures for both revisions.

ECO revision::

    SIGNOFF PASS jam_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change of ports, logic, clock tree, pins, pin
order or outline against the base. ECO figures: setup +59.2 ps at SS against
the base's +57.7 ps; hold with 10 ps of uncertainty +14.1, +7.6 and +3.0 ps at
SS, TT and FF (shift mode alike); 39 instances changed (29 resized or
swapped, 4 slew buffers added, 6 moved, 0.008% of 79,660); hold buffers
3.43% of the cell area, none added by the ECO; power 131.13 mW; IR drop as
the base.

Before and after
----------------

=========================================  ===========================  ===========================
figure                                     release 1.2 (release-3)       release 1.3 (signoff-5)
=========================================  ===========================  ===========================
registers power, TT workload               16.82 mW                     12.24 mW
clock network power                        8.40 mW                      8.01 mW
registers and clock network                25.22 mW                     20.25 mW (aim 20.0)
other logic (combinational)                2.94 mW                      3.00 mW
SRAMs (Liberty 69.88 + stated 38.0)        107.88 mW                    107.88 mW
total                                      136.04 mW                    131.12 mW (aim 131.0)
clock gates: RTL / from synthesis          21 / 0                       21 / 270 (674 in synthesis)
gated registers (not counting pipe_clk)    0                            3,510
enable registers left with a hold mux      4,582                        592 + 480 behind RTL gates
synthesized cells, area                    45,812, 7,466.9 um2          42,443, 7,197.1 um2
routed standard cells, area                71,827, 11,164.4 um2         69,384, 10,807.3 um2
mean clock arrival SS / TT / FF            214.8 / 175.1 / 155.2        217.4 / 177.6 / 157.7
(sign-off)                                 ps                           ps
skew over the registers, SS (sign-off /    34.2 / 34.7 ps               44.1 / 42.6 ps
own report)
skew TT / FF (own report)                  31.3 / 30.2 ps               42.0 / 43.2 ps
port registers from the mean, worst        16.2 ps                      26.8 ps (FF)
corner in func (sign-off, bar 44.4 ps)
clock pin slew at TT (sign-off, 60 ps)     42.4 ps                      46.8 ps
setup func SS / TT / FF                    +95.0 / +152.4 /             +57.7 / +133.2 /
                                           +178.6 ps                    +166.3 ps
hold func SS / TT / FF (6 ps)              +17.4 / +12.0 / +7.4         +18.1 / +11.6 / +7.0
                                           ps                           ps
shift setup SS / hold FF                   +481.5 / +7.4 ps             +509.4 / +7.0 ps
                                           (scan_en held)               (scan_en timed)
gate enables, worst setup SS / hold FF                                  +148.0 / +45.8 ps
(routing stage's timer)
SLVT share (own threshold count)           10.4%                        11.9% (8,276 cells)
static IR drop VDD / VSS                   2.10% / 2.16%                2.11% / 2.16% (15.1 mV)
die area                                   72,519.4 um2                 72,519.4 um2
wire length                                837,048 um                   812,452 um
=========================================  ===========================  ===========================

Register and clock power by unit
--------------------------------

From sign-off's per-instance power (``scripts/power_by_unit.py``), registers
and clock gates together, against enable-gating-1's predicted saving:

==============  ===========  ===========  ========  ==========
unit            release-3    signoff-5    saving    predicted
                (mW)         (mW)         (mW)      (mW)
==============  ===========  ===========  ========  ==========
rule[*]         9.911        7.231        2.680     3.104
u_apb_bridge    0.164        0.121        0.043     0.143
u_descrambler   0.436        0.374        0.062     0.069
u_insert        0.250        0.147        0.103     0.151
u_regs          0.819        0.234        0.585     0.753
u_rs_decoder    0.726        0.525        0.201     0.204
u_rx_gearbox    0.555        0.329        0.226     0.329
u_transmit      2.701        2.320        0.381     0.459
u_unpack        0.602        0.552        0.050     0.048
others          0.819        0.827        -0.008    0
total           16.984       12.660       4.324     5.259
==============  ===========  ===========  ========  ==========

The gates save 4.32 mW in the registers and gates, 82% of the prediction.
All gates draw 0.417 mW, the RTL's 21 among them 0.161 mW (0.163 mW in
release-3); enable-gating-1 priced a new gate at 0.925 uW. The
clock buffers fall from 8.24 to 7.59 mW (0.65 mW), since the gates stand in
place of leaves and stop the clock pins below them, against the further
1.05 mW that enable-gating-1 estimated for those pins. Other logic rises by
0.06 mW: the removed hold muxes give back 3,641 synthesized cells and 419 um2
(439 um2 of logic in the routed layout), but their power on the workload was
small and the layout's repair and the gates' enable logic take it back.

Registers and clock network come to 20.25 mW against the aim of 20.0 mW, and
the total to 131.12 mW against 131.0 mW. What limits them: the 6,090
registers that no gate stops take an edge in every cycle and draw 9.02 of the
12.24 mW of registers, against 2.96 mW for the 3,740 behind the RTL gates and
0.27 mW for the 3,510 behind the new gates (classed by the final netlist's
clock nets); the new gates draw 0.26 mW, about 0.95 uW each. The leaves and
the upper tree draw the rest of the clock network whatever the gates do. Only
one gating attempt was made (gates on enables of six or more); the aims stay
open.

Own checks beside each revision
-------------------------------

Beside the base, ``make -k own-checks handoff`` passed: the scan shift through
all 16 chains of the placed and the routed netlist (882 to 883 clk_core
flip-flops a chain, spread 0.1%) with every planted scan fault caught, the
four-state reset run and its planted faults, SLVT 11.9%, the floorplan
check, the own clock report (no MISS), the equivalence chain from the RTL to
the final netlist (every compare point proved, the gates read as enables)
and the planted open gate, and the gate-level bench (9 of 9 runs). Beside the
ECO, ``make -k own-checks-eco handoff-eco`` passed: SLVT 11.9%, the planted
ECO reports, the equivalence chain to the ECO netlist, the gate-level bench,
and the ECO limits (moved 0.008% of at most 2%, hold buffers 3.43% of at most
10%). Both sets of hand-off views were written.
