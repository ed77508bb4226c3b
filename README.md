# jam_lane

jam_lane is one lane of a SAS-4 24G packet-mode traffic jammer. It sits in one
direction of a storage link, receives 20-bit SerDes words at 1.125 GHz, decodes
the RS(30,26) line code, matches every dword against 20 rule units, edits the
traffic (replace, delete, insert, CRC recomputation) and sends it on at the same
rate. It is built flat in ASAP7 with about 42,000 synthesized cells and 22 SRAM
macros, with clock gates on the register enables.

![floorplan as built](doc/jam_lane_floorplan.png)

The picture, drawn by `scripts/floorplan_picture.py` (`make floorplan-picture`)
from the routed layout of commit 5c96134 without its wiring, taps and fillers,
shows the floorplan as built: the 20 rule SRAMs (blue) in two rows of facing pairs with the logic of
each pair's two rules in the channel between them, the band between the rows
that carries the dword broadcast, the template and slip FIFO SRAMs in the east
region, placed cells in grey with clock buffers and clock gates in red, and pins
in orange:
receive on the west edge, transmit on the east, trigger ports on the north
edge and APB, resets and scan at the south-east. The routed layout is in
`doc/jam_lane_layout.png` (`make layout-picture`).

## Releases

| release | commit | run | base | ECO revision | synthesized cells | die area | workload power (TT) |
|---|---|---|---|---|---|---|---|
| 1.0 | 25acf0c | release-1 | SIGNOFF PASS | SIGNOFF PASS | 49,576 | 72,691.7 um2 | 136.6 mW |
| 1.1 | 5b3a5de | release-2 | SIGNOFF PASS | SIGNOFF PASS | 45,812 | 72,519.4 um2 | 136.2 mW |
| 1.2 | b8c8553 | release-3 | SIGNOFF PASS | SIGNOFF PASS | 45,812 | 72,519.4 um2 | 136.0 mW |

A release is rebuilt by checking out its commit into a clean tree and running
`make signoff`. Release 1.1 adds the register polarity step after synthesis,
which lets a register store its complement where that saves an inverter, and
times the rule SRAM write data as single-cycle paths in shift mode. Release
1.2 rebuilds the clk_core tree, with a quarter less insertion delay and less
clock power, and the ECO and hand-off views on it.

## Release 1.3 (in progress): register clock gating

Release 1.3 puts a clock gate from synthesis on every register enable of six
registers or more, in place of the registers' hold muxes, for less register
and clock power (`runs/clock-gating-1.rst`, review rows G1 to G15). The clock
tree takes the gates as leaves, cut by placement into groups of 6 to 16
registers, sized ICGx2 to ICGx5 and balanced with the leaves on a global route
(`runs/cts-4.rst`). Shift mode times `scan_en` to every scan select and gate
test enable, and the flow repairs hold with `scan_en` free as well.

Its layouts were laid out again for one RTL change: the look-ahead that
decides a CRC mark at the end of a codeword now descrambles the next
codeword's first dword with the corrected history of the marked dword's
codeword, so that a symbol error that the decoder corrected there no longer
cancels the mark (commit 8412992, 34 registers more, latency unchanged). The
change is carried by a new layout of the base revision and the ECO rebuilt on
it, with the committed scripts unchanged; no ECO or metal change of the
earlier layout was made, so none stays in the tree. The layouts of commit
5c96134 were signed off whole in run signoff-6 (`make signoff
SIGNOFF_FLAGS=--record`, figures in `runs/signoff.csv`, record
`runs/signoff-6.rst`), with the project's own checks and the hand-off views
passing beside each revision:

    SIGNOFF PASS jam_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jam_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release run from a clean checkout has not been run, so release 1.2
remains the last release and the target tables further below still give
release-3.

| figure | release 1.2 (release-3, b8c8553) | release 1.3 layouts (signoff-6, 5c96134) |
|---|---|---|
| registers and clock network power, TT workload (aim 20.0 mW) | 16.82 + 8.40 = 25.22 mW | 12.18 + 8.05 = 20.23 mW |
| total power, TT workload (aim 131.0 mW) | 136.04 mW | 130.86 mW |
| of it SRAMs (Liberty + stated), other logic | 69.88 + 38.0, 2.94 mW | 69.87 + 38.0, 2.76 mW |
| clock gates (RTL + from synthesis) | 21 + 0 | 21 + 275 (679 in synthesis) |
| synthesized cells, area | 45,812, 7,466.9 um2 | 42,531, 7,223.3 um2 |
| placed standard cells, area | 71,827, 11,164.4 um2 | 67,978, 10,732.4 um2 |
| mean clock arrival SS / TT / FF (sign-off) | 214.8 / 175.1 / 155.2 ps | 217.7 / 178.0 / 158.2 ps |
| skew over the registers at SS, sign-off / own report (aim 40 ps) | 34.2 / 34.7 ps | 54.0 / 52.4 ps |
| port registers from the mean, worst corner in func (sign-off, bar 44.4 ps; own aim 30 ps) | 16.2 ps | 28.9 ps (SS) |
| clock pin slew at TT (sign-off registers, 60 ps; own report, every clock pin) | 42.4 ps; none over 60 | 43.6 ps; none over 60 |
| setup func SS / TT / FF | +95.0 / +152.4 / +178.6 ps | +63.1 / +131.2 / +169.0 ps |
| hold func SS / TT / FF (6 ps) | +17.4 / +12.0 / +7.4 ps | +20.6 / +13.5 / +8.0 ps |
| shift mode setup SS / hold FF | +481.5 / +7.4 ps (scan_en held) | +499.4 / +8.0 ps (scan_en timed) |
| gate enables, worst setup SS / hold FF (routing stage's timer) | | +159.2 / +45.9 ps |
| SLVT share | 10.4% | 9.2% |
| static IR drop, VDD / VSS | 2.10% / 2.16% | 2.09% / 2.14% |
| die area | 72,519.4 um2 | 72,519.4 um2 |
| ECO: setup at SS against its base | +95.0 against +95.0 ps | +68.6 against +63.1 ps |
| ECO: hold SS / TT / FF (10 ps) | +13.4 / +8.0 / +3.4 ps | +16.6 / +9.5 / +4.0 ps |
| ECO: instances changed, moved | 21, 4 (0.005%) | 25, 9 (0.012%) |
| ECO: hold buffers | 2.32% of cell area | 2.57% of cell area (none added by the ECO) |

The gates save 4.32 mW in the registers and gates together (82% of the 5.26
mW that `runs/enable-gating-1.rst` predicted) and 0.65 mW in the clock
buffers, since they stand in place of leaves; these per-unit figures come
from the layouts of run signoff-5 (`runs/signoff-5.rst`), which the new
layouts follow within 0.3 mW. The hold muxes give back 3,641 synthesized
cells and 419 um2. The total now lies under its 131.0 mW aim, while
registers and clock network, 20.23 mW, stay over the 20.0 mW aim: the
registers that no gate stops draw most of the register power. Skew at SS is
52.4 ps by the own report, over the 40 ps aim, and about 10 ps more than on
the layouts of signoff-5, since the tree was cut afresh from the new
placement; the port registers stay within sign-off's bar. Setup at SS is
+63.1 ps against release 1.2's +95.0 ps, on paths of the trigger inputs.
Cells are fewer than the planned 50,000 since the gates replace the muxes;
RULES is already at 20, the largest count the specification accepts.

## Release 1.2: the clock tree rebuilt

Since release 1.1 the clk_core tree is the project's own (`flow/clock_tree.tcl`,
records `runs/cts-2.rst` and `runs/cts-3.rst`): six levels of SLVT cells from a
root at the west pin through trunk, centre, branch and region buffers to leaves
of up to 48 registers, with the 21 clock gates (now ICGx8DC) as nodes beside the
region buffers, every upper net kept within about 110 um of its driver for the
60 ps clock-pin edge, and the upper nets on M6 and M7. The leaves are BUFx8,
and once the tree is placed the region buffers and the late leaves are sized
by the estimated arrival of their registers. The ECO script reads its
constraints after the parasitics and keeps 5 ps of setup above the base
(`runs/eco-4.rst`). The figures below come from the release run release-3
(`runs/release-3.rst`), from a clean checkout of commit b8c8553, and equal
those that the whole sign-off of the same layouts recorded beforehand (run
signoff-4, `runs/signoff.csv`).

| figure | release 1.1 (release-2) | release 1.2 (release-3) |
|---|---|---|
| mean clock arrival, SS / TT / FF (sign-off clocks) | 292.1 / 228.0 / 193.9 ps | 214.8 / 175.1 / 155.2 ps |
| register arrivals at SS (own clock report) | 272.3 to 309.3 ps, mean 288.2 | 193.7 to 228.4 ps, mean 213.3 |
| skew over the clk_core registers, SS (sign-off / own report) | 40.0 / 37.0 ps | 34.2 / 34.7 ps |
| port registers from the mean, worst corner (sign-off, bar 30 ps) | 13.7 ps | 16.2 ps |
| clock pins over 60 ps at TT (own clock report; sign-off clock slew) | 0; 34.7 ps | 0; 42.4 ps |
| clock levels, clk_core | 9 | 6 |
| clock buffers (clk_core + pclk) | 494 + 7, 119.7 um2 in clk_core | 458 + 7, 96.1 um2 in clk_core |
| clock gates | 21 ICGx1, 5.5 um2 | 21 ICGx8DC, 14.7 um2 |
| clock network power, TT workload | 8.58 mW | 8.40 mW |
| register power, TT workload | 16.77 mW | 16.82 mW |
| total power, TT workload | 136.17 mW | 136.04 mW |
| setup at SS / TT / FF | +98.6 / +151.8 / +177.6 ps | +95.0 / +152.4 / +178.6 ps |
| hold at SS / TT / FF (6 ps) | +19.6 / +12.9 / +6.8 ps | +17.4 / +12.0 / +7.4 ps |
| shift mode, setup SS / hold FF | +484.7 / +6.8 ps | +481.5 / +7.4 ps |
| SLVT share (own threshold count) | 11.6% | 10.4%: 7,468 cells, of them the 486 cells of the two clock trees and gates, the rest on paths that repair sped up |
| ECO: setup at SS against the base | +98.9 against +98.6 ps | +95.0 ps against +95.0 ps |
| ECO: hold at SS / TT / FF (10 ps) | +16.9 / +8.9 / +4.2 ps | +13.4 / +8.0 / +3.4 ps |
| ECO: instances changed, moved | 16, 2 (0.002%) | 21, 4 (0.005%) |
| ECO: hold buffers | 2.23% of cell area | 2.32% of cell area |
| static IR drop, VDD / VSS | 2.10% / 2.16% | 2.10% / 2.16% |
| routed cell area, die area | 11,117.2, 72,519.4 um2 | 11,164.4, 72,519.4 um2 |
| wire length | 839,702 um | 837,048 um |

The insertion delay falls by a quarter, skew and the edge limit hold, and
the clock network draws 0.18 mW less than in release 1.1, from fewer buffers
in less area. The 200 ps aim for the mean arrival is missed: three attempts
reached 208.5 to 216.1 ps, and the floor that the pin on the west edge, the
M6 and M7 resistance (the router keeps their wires at the layers' own width)
and the 60 ps edge set for a balanced tree is about 205 to 210 ps
(`runs/cts-2.rst`). The first rebuilt tree drew 9.44 mW with BUFx12 leaves;
BUFx8 leaves and the sizing by arrival brought it under release 1.1's figure
(`runs/cts-3.rst`).

## Targets and results

Release 1.2 is signed off. The release run release-3 (`make signoff
SIGNOFF_FLAGS=--release`, from a clean checkout of commit b8c8553,
record `runs/release-3.rst`) rebuilt both revisions and gave **SIGNOFF PASS**
for each, in both modes, func and shift, at SS, TT and FF, with the release
bars and the project's own checks passing beside each. Each figure names the
run that made it; `runs/runs.csv` lists the runs, `runs/signoff.csv` holds the
recorded sign-off figures and `runs/` keeps the records.

    SIGNOFF PASS jam_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS jam_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

| target (specification) | limit | measured | run (release-3 at b8c8553) |
|---|---|---|---|
| clk_core at SS, 0.63 V, 100 C, 5% OCV | 888.888 ps | setup slack +95.0 ps | release-3, slack |
| hold, 6 ps uncertainty | slack >= 0 | +17.4 ps SS, +7.4 ps FF | release-3, slack |
| shift mode at 10 ns | slack >= 0 | setup +481.5 ps, hold +7.4 ps | release-3, slack |
| rule SRAM write data in shift, single-cycle | slack >= 0 | hold +18.6 ps at FF | release-3, hand-off timing report |
| receive and transmit ports | 356 ps | met | release-3, slack and clocks |
| trigger ports | 578 ps | met | release-3, slack and clocks |
| APB ports | 2.0 ns | met | release-3, slack |
| max transition | 100 ps | met | release-3, electrical |
| clock skew and insertion (SS) | | 34.7 ps over 13,241 registers, 194 to 228 ps, mean 213.3 ps | release-3, own clock report |
| SLVT share | at most 25% | 10.4% | release-3, own threshold check |
| power on the workload (TT) | | 136.0 mW: SRAMs 107.9, registers 16.8, clock network 8.4, other logic 2.9 (estimate) | release-3, power |
| static IR drop per rail | 3% | 2.10% VDD, 2.16% VSS (estimate) | release-3, ir |
| latency | at most 56 cycles | 50 | bench `workload` |
| throughput | 20 bits a cycle | 20.00 | bench `workload` |
| cells | about 50,000 | 45,387 logic cells (45,812 with buffers and ties); see below | release-3, size |
| starting utilization, aspect | 52%, 1.5:1 | 52.0%, 324.432 x 216.270 um core | release-3, floorplan check |
| die area (at most the outline at RTL freeze) | at most 72,700 um2 | 72,519.4 um2 (328.752 x 220.590 um) | release-3, goals |
| signal layers | M1 to M7 | met | release-3, routing |
| router violations | none | 0 | release-3, routing |
| DRC, LVS | clean | pass (DRC on the windows that the command samples) | release-3, drc and lvs |
| equivalence, synthesized to final netlist | proved | every point proved | release-3, equiv |
| equivalence, RTL comparison | proved where it can pair registers | 3,356 of its 4,792 points rest on 20,000 random cycles, behind the inverted registers; the row below proves them | release-3, rtl |
| equivalence, RTL to final netlist | every compare point proved | RTL to synthesis 3,124 of 3,124; synthesis to polarity step 29,812 of 29,812; polarity step to final 29,812 of 29,812 | release-3, own equivalence check |
| gate-level simulation | every run | 18 of 18 on both netlists | release-3, gatesim |
| gate-level bench with the SRAM write check | every run | 9 of 9 | release-3, own gate bench |
| crossings, structure | | pass | release-3 |
| coverage | 90% of lines and branches | 99.8%, 99.6% | release-3, coverage |
| mutants | 85% and 70% caught | 27 of 30, 18 of 20 | release-3, mutants |
| scan chains | 16, balanced within 10% | 882 to 883 core flops a chain, 95 pclk | release-3, own scan shift |

The specification planned about 50,000 cells, and RULES is at 20, the largest
count it accepts. The planned figure counted the inverters that restored the
polarity of the scan flip-flops. The polarity step removes 3,764 of them, so
the lane now has 45,387 logic cells. Nothing was added or cut to reach a count.

The ECO revision (production stepping, `make eco`, records `runs/eco-1.rst` and
`runs/eco-3.rst`, `runs/eco-4.rst`) is a script on the routed base layout. In the release run release-3 it gave
**SIGNOFF PASS** against its own configuration, which freezes ports, logic,
clock tree and pins against the base.

| ECO target (specification) | limit | measured | run (release-3 at b8c8553) |
|---|---|---|---|
| hold, 10 ps uncertainty at every corner | slack >= 0 | +13.4 ps SS, +3.4 ps FF | release-3 (ECO), slack |
| signal-net transition | 80 ps (clock nets 100 ps) | met | release-3 (ECO), electrical |
| setup at SS | no loss against the base (+95.0 ps) | +95.0 ps | release-3 (ECO), slack |
| instances moved | at most 2% | 4 (0.005%) | release-3 (ECO), ECO report and frozen |
| instances changed | reported | 21 (15 resized or swapped, 3 slew buffers added, 4 moved) | release-3 (ECO), ECO report |
| hold buffer area | under 10% of cell area | 2.32% of 11,464 um2 with the taps (none added by the ECO) | release-3 (ECO), ECO report |
| function, clock tree, macros, pins | frozen | unchanged | release-3 (ECO), frozen, equiv and rtl |
| equivalence, unchanged RTL to ECO netlist | every compare point proved | 29,812 of 29,812 from the polarity step, after the two proofs above | release-3 (ECO), own equivalence check |

SRAM timing, power and drop rest on the kit's typical-only SRAM views and the
stated SRAM powers, so they are estimates. jam_lane is one flat level, so there
is no flat timing across a hierarchy to run.

### Register polarity, before and after

| figure | release 1.0 (release-1) | release 1.1 (release-2) | release 1.2 (release-3) |
|---|---|---|---|
| synthesized cells | 49,576 | 45,812 | 45,812 |
| inverters in synthesis | 10,281 | 6,517 | 6,517 |
| synthesized cell area | 7,561.7 um2 | 7,466.9 um2 | 7,466.9 um2 |
| routed cell area | 11,257.1 um2 | 11,117.2 um2 | 11,164.4 um2 |
| inverters in the routed layout | 10,341 (529.7 um2) | 14,927 (905.8 um2) | 14,841 (907.2 um2) |
| buffers in the routed layout | 18,479 (2,530.7 um2) | 17,672 (1,908.0 um2) | 17,737 (1,928.5 um2) |
| die area | 72,691.7 um2 | 72,519.4 um2 | 72,519.4 um2 |
| workload power (TT) | 136.59 mW | 136.17 mW | 136.04 mW |
| of it SRAMs, registers, clock network, other logic | 107.87, 16.58, 9.08, 3.06 mW | 107.88, 16.77, 8.58, 2.94 mW | 107.88, 16.82, 8.40, 2.94 mW |

The inverter counts above the layout rows are those of synthesis. Release 1.2
has the netlist of release 1.1 and differs only in its layout. In the
routed layout release 1.1 holds more inverters than release 1.0, because
placement's repair replaces large slew buffers by pairs of small inverters
(`runs/polarity-1.rst`), and fewer buffers, with less cell area in both
(counts of the final DEFs by `scripts/cells.py`).

The aim was 8,000 fewer inverters; the step reaches 3,764. Most of those
left sit in hold loops of registers also read in their inverted form, in
registers read in both polarities, or away from registers, and the inverting
forms of the wider complex gates are allowed only in sizes the flow leaves out
(first synthesis record, section Register polarity). All inverters of release
1.0 together drew 0.30 mW of the workload power, so the power moves by the
layout's repair and clock tree more than by the inverters (`runs/polarity-1.rst`).

## Status

Release 1.3 (register clock gating, with the mended CRC mark look-ahead) is
built and signed off whole at commit 5c96134 (run signoff-6): both revisions
give SIGNOFF PASS, and the own checks and hand-off views pass beside each.
Its release run from a clean checkout is the next step, after which it
replaces release 1.2 in the target tables.

Closed for release 1.3:

- clock gates inferred by synthesis on every enable of six registers or more,
  with the pclk registers, the crossing registers and `tx_data` ungated, and
  no gate behind another; the plan reviewed case by case (review rows G1 to
  G15);
- the clock tree with the gates in place of leaves, cut by placement and
  cloned (275 gates), and stopping on a gate behind a gate, a gate that
  drives logic or a test enable not from `scan_en`, each seen to fail on a
  planted case in CI;
- equivalence from the RTL to both final netlists with the gates read as
  enables, every compare point proved, and a planted open gate found;
- the scan shift simulation through all 16 chains of the placed and routed
  netlists, balanced within 0.1%, with a planted gate test enable held low
  caught;
- shift mode times `scan_en` to every scan select and gate test enable at
  10 ns (setup +499.4 ps at SS, hold +8.0 ps at FF), and the flow repairs hold
  with `scan_en` free;
- the CRC mark's look-ahead descrambles with the corrected history; the
  receive chain unit bench has two frames whose CRC ends a codeword with a
  corrected error in its tail, which failed before the change and pass after
  it (`runs/signoff-6.rst`);
- both revisions of the new layouts signed off whole (signoff-6), the rtl
  check included; total power 130.86 mW, under the 131.0 mW aim;
- the trigger outputs' repair cost counted (review row F11) and the SRAM
  power figure explained in the integration notes (F10).

Open for release 1.3:

- registers and clock network draw 20.23 mW against the 20.0 mW aim, after
  one attempt (gates on enables of six or more); the registers that no gate
  stops draw most of it (`runs/signoff-5.rst`).
- skew at SS is 52.4 ps (own report; 54.0 ps by sign-off) against the 40 ps
  aim, after the trees of `runs/cts-4.rst`; the far branches and regions load
  the centre buffers, which sizing does not undo, and the new layout's tree
  came out about 10 ps wider than signoff-5's.
- setup at SS is +63.1 ps against release 1.2's +95.0 ps (trigger inputs).
- the clock tree stage's stop on an SRAM clock hung on a gate has not been
  seen to fail on a planted case.
- the release run (`make signoff SIGNOFF_FLAGS=--release` from a clean
  checkout) has not been run for release 1.3.

Release 1.2: both revisions signed off in the one release run release-3 from
commit b8c8553, with the hand-off views of each (routed database, GDS,
netlist, parasitics, abstract, timing views and reports by mode and corner,
constraints, the scan chain order with each cell's polarity, and the ECO
report), the integration notes (`doc/integration.rst`) and the review
findings F1 to F9 (`doc/design_review.rst`). The figures in the target
tables come from release-3 unless a row names another run. Later commits
change only documents and records.

The RTL is frozen at commit 3315df3 (`runs/rtl_freeze.rst`). Two RTL changes
came since: the start of the SRAM wrappers' write-data assertions at the end
of the first reset, which leaves the synthesized netlist unchanged byte for
byte, and the CRC mark look-ahead's corrected history (8412992), which
release 1.2 does not have.

Closed:

- specification, interface description and design review table, with the
  release findings F1 to F9;
- the whole RTL at 20 rules, its reference model and the top-level testbench,
  whose nine runs pass in Verilator, in the four-state simulator, from three
  random starts with the design's assertions on (`make bench-random`), and on
  the final netlists of both revisions with the SRAM write-data check bound to
  the macros (`make gate-bench`);
- synthesis, the register polarity step, floorplan, scan stitching, clock
  tree, routing and GDS;
- the release run release-3: both revisions in one `make signoff` from a clean
  checkout, SIGNOFF PASS for each with the release bars, and the scan shift,
  four-state reset run, equivalence, gate-level bench and other own checks
  passing beside each (releases 1.0 and 1.1 in release-1 and release-2);
- equivalence from the RTL to the final netlist of each revision, every
  compare point proved, in `make signoff`, as a chain of three proofs;
- shift mode times the rule SRAM write data as single-cycle paths (F7);
- the hand-off views of both revisions (`make handoff`, `make handoff-eco`),
  and the integration notes;
- CI: bench, coverage, mutants, the flow through placement with its own checks,
  equivalence of the placed netlist, the planted equivalence reports, gate
  cases and scan chain view, and the early sign-off;
- release 1.2: the clock tree rebuilt in six levels (insertion from 288.2 to
  213.3 ps at SS, skew 34.7 ps, 458 clock buffers in 96.1 um2 against 494 in
  119.7 um2, clock network 8.40 mW against 8.58), the tree of release 1.1
  recorded stage by stage, the ECO rebuilt on it, the constraints read after
  the parasitics in the ECO and the hand-off views (the ECO's timer now within
  3.4 ps of sign-off on the trigger inputs, from 10.6 ps), the routed layouts'
  inverter and buffer counts in the polarity table (F8), and the enable
  registers' clock power analysed (F9).

Open:

- the polarity step removes 3,764 inverters, short of the 8,000 aimed at; the
  6,517 left are held by hold loops and registers read in both polarities
  (4,122), logic away from registers (2,244), and registers whose data input
  would take the inverter (135), and the power it saves is within the layout's
  own variation (first synthesis record, `runs/polarity-1.rst`).
- the sign-off command's RTL comparison rests on random cycles for 3,356 of
  its 4,792 points, the cones of the units listed under `[[retimed]]`; the own
  equivalence chain proves every point. On release 1.1's layout it compared
  more registers (3,294 of 6,040 points on random cycles); the cause of the
  change, on the same synthesized netlist, was not traced.
- the mean clock arrival at SS is 213.3 ps (own clock report; 214.8 ps by
  sign-off), above the 200 ps aim, after three attempts; the floor for a
  balanced tree with this pin, these layers and the 60 ps edge is about 205 to
  210 ps (`runs/cts-2.rst`).
- on the trigger outputs the layout tool's timer reads about 30 ps less setup
  than sign-off, since it times an output budget from the reference
  register's early clock arrival; the inputs agree within 3.4 ps
  (`runs/eco-4.rst`).
- clock gating of the 4,582 enable registers would save about 5.3 mW of
  register clock power for 212 gates (`runs/enable-gating-1.rst`); release
  1.3 takes it up by synthesis, without an RTL change.
- the hand-off constraints keep each port budget on the reference clock pin
  that the mean arrival picks, an inner pin, so they serve timing of the flat
  netlist, not a top that reads the timing views.
- five mutants survive the default draw; the verification plan gives for each
  the reason that no port shows it.
- scan capture (test_mode high, scan_en low) has no timing mode of its own;
  only the functional and shift modes are timed (in release 1.3 shift mode
  times `scan_en`, and with it capture at the 10 ns shift clock; at-speed
  capture stays open).
- figures through the SRAMs (timing, power, IR drop) rest on typical-only SRAM
  views and the stated SRAM powers, so they are estimates; DRC is judged on
  the windows that the sign-off command samples.

## Use

The test command, which CI runs on a clean checkout, is

    bash .ci/run

It runs `make ci`: the testbench, coverage and mutants through the sign-off command, the
flow from synthesis through placement with its own checks and their planted
faults, the equivalence check of the placed netlist against the RTL, and the
early sign-off of the placed layout.

| target | does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow to placement, in `build/flow`; `make synth` ends with the register polarity step |
| `make final` | the flow to the routed layout and GDS |
| `make signoff` | both revisions to GDS, each with the whole sign-off and the own checks (`SIGNOFF_FLAGS=--record` records them) |
| `make own-checks` | scan shift, reset run, SLVT share, floorplan, clock report, equivalence (with the planted open gate) and gate-level bench runs on the layout |
| `make bench-sim` | every run of the top-level bench in the four-state simulator |
| `make gate-bench`, `make check-gate-cases` | every run of the top-level bench on the routed netlists of both revisions (or `NETLIST=`) in the four-state simulator, with the SRAM write-data check bound to the macros, and the planted faults that the check must find |
| `make bench-random` | every run of the top-level bench from three random starts, with the design's assertions on |
| `make floorplan-picture`, `make layout-picture` | the picture above, and the routed layout in `doc/` |
| `make handoff` | GDS, netlist, SPEF, DEF, routed database, abstract LEF, scan chain order, a Liberty view a corner, the SDC of each mode and timing reports by mode and corner, in `build/handoff` |
| `make eco`, `make handoff-eco` | the ECO revision on the routed base, and its hand-off views in `build/handoff/eco` |
| `make signoff-base`, `make signoff-eco` | the whole sign-off of one revision; `make signoff` runs both |
| `make unit` | the unit benches of every unit |
| `make equiv`, `make equiv-final`, `make equiv-eco` | equivalence with the RTL of the placed netlist and of each revision's final netlist |
| `make early` | early sign-off of the placed layout |
| `make check-floorplan`, `make check-slvt` | the floorplan, scan and threshold checks |
| `make check-tree-cases`, `make check-equiv-gate-case` | the clock tree script's stops on planted faults, and the equivalence job on a planted open clock gate |
| `make enable-activity` | how often each enable of the enable registers is on in the workload run, and what clock gates would save against the sign-off power report in `build/signoff/jam_lane` |

`build` should be a link to a folder with room (the flow writes a few GB).

## Needed tools

The sign-off command `signoff` (1.6d), Verilator, OpenROAD, KLayout and
Python 3, with the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.
Synthesis, layout, simulation and equivalence checking use the tools named in
`tools/README.rst`, which gives their versions and the step each one runs.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers, requests that meet, resets
- `doc/design_review.rst`: the review table
- `doc/verification.rst`: the verification plan
- `doc/integration.rst`: the integration notes for the chip team
- `runs/`: the run table and the records of runs that decided something
