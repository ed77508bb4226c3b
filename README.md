# jam_lane

jam_lane is one lane of a SAS-4 24G packet-mode traffic jammer. It sits in one
direction of a storage link, receives 20-bit SerDes words at 1.125 GHz, decodes
the RS(30,26) line code, matches every dword against 20 rule units, edits the
traffic (replace, delete, insert, CRC recomputation) and sends it on at the same
rate. It is built flat in ASAP7 with about 50,000 cells and 22 SRAM macros.

![routed layout](doc/jam_lane_layout.png)

The picture, made by `flow/picture.tcl` (`make layout-picture`) from the
routed layout of the whole sign-off run signoff-1, shows the rule SRAMs in two
rows of facing pairs, each channel holding the logic of its two rules, the band
between the rows, receive on the west and transmit on the east.

## Targets and results

The whole sign-off run signoff-1 (`make signoff`, from a clean checkout of
commit 4ba9826) gave **SIGNOFF PASS** in both modes, func and shift, at SS,
TT and FF, and the project's own checks beside it passed. Each figure names
the run that made it; `runs/runs.csv` lists the runs, `runs/signoff.csv` holds
the recorded sign-off figures and `runs/` keeps the records.

| target (specification) | limit | measured | run |
|---|---|---|---|
| clk_core at SS, 0.63 V, 100 C, 5% OCV | 888.888 ps | setup slack +53.1 ps | signoff-1, slack |
| hold, 6 ps uncertainty | slack >= 0 | +21.6 ps SS, +8.6 ps FF | signoff-1, slack |
| shift mode at 10 ns | slack >= 0 | setup +488.4 ps, hold +8.6 ps | signoff-1, slack |
| receive and transmit ports | 356 ps | met | signoff-1, slack and clocks |
| trigger ports | 578 ps | met | signoff-1, slack and clocks |
| APB ports | 2.0 ns | met | signoff-1, slack |
| max transition | 100 ps | met | signoff-1, electrical |
| clock skew and insertion (SS) | | 24.0 ps over 13,241 registers, 296 to 320 ps | signoff-1, own clock report |
| SLVT share | at most 25% | 8.3% | signoff-1, own threshold check |
| power on the workload (TT) | | 136.6 mW, 107.9 mW of it SRAMs (estimate) | signoff-1, power |
| static IR drop per rail | 3% | 2.12% VDD, 2.23% VSS (estimate) | signoff-1, ir |
| latency | at most 56 cycles | 50 | bench `workload` |
| throughput | 20 bits a cycle | 20.00 | bench `workload` |
| cells | about 50,000 | 49,151 logic cells (49,576 with ties and gates) | signoff-1, size |
| starting utilization, aspect | 52%, 1.5:1 | 52.0%, 324.81 x 216.54 um core | signoff-1, floorplan check |
| placed WNS at SS | within 5% (-44 ps) | +65.0 ps | place-1 |
| signal layers | M1 to M7 | met | signoff-1, routing |
| router violations | none | 0 | signoff-1, routing |
| DRC, LVS | clean | pass (DRC on 152 of 759 windows, as the command samples) | signoff-1, drc and lvs |
| equivalence, RTL comparison | proved | pass | signoff-1, equiv and rtl |
| gate-level simulation | every run | 18 of 18 on both netlists | signoff-1, gatesim |
| crossings, structure | | pass | signoff-1 |
| coverage | 90% of lines and branches | 99.8%, 99.6% | signoff-1, coverage |
| mutants | 85% and 70% caught | 27 of 30, 18 of 20 | signoff-1, mutants |
| scan chains | 16, balanced within 10% | 882 to 883 core flops a chain, 95 pclk | signoff-1, own scan shift |

The ECO revision (production stepping, `make eco`, record `runs/eco-1.rst`) is a
script on the routed base layout. Its whole sign-off run eco-2
(`make signoff-eco`, from a clean checkout of commit af28df6) gave
**SIGNOFF PASS** against its own configuration, which freezes ports, logic, clock
tree and pins against the base.

| ECO target (specification) | limit | measured | run |
|---|---|---|---|
| hold, 10 ps uncertainty at every corner | slack >= 0 | +17.6 ps SS, +4.6 ps FF | eco-2, slack |
| signal-net transition | 80 ps (clock nets 100 ps) | met | eco-2, electrical |
| setup at SS | no loss against the base (+53.1 ps) | +56.5 ps | eco-2, slack |
| instances moved | at most 2% | 10 (0.013%) | eco-2, ECO report and frozen |
| instances changed | reported | 36 (16 resized or swapped, 10 buffers added, 10 moved) | eco-2, ECO report |
| hold buffer area | under 10% of cell area | 2.01% (none added by the ECO) | eco-2, ECO report |
| function, clock tree, macros, pins | frozen | unchanged | eco-2, frozen, equiv and rtl |

SRAM timing, power and drop rest on the kit's typical-only SRAM views and the
stated SRAM powers, so they are estimates. jam_lane is one flat level, so there
is no flat timing across a hierarchy to run.

## Status

The RTL is frozen at commit 3315df3 (`runs/rtl_freeze.rst`, with the outline
figures). A later RTL change needs a reason from a report, a review finding or
a failing test.

Closed:

- specification, interface description and design review table;
- the whole RTL at 20 rules, its reference model and the top-level testbench,
  whose nine runs pass in Verilator and in the four-state simulator;
- synthesis, floorplan, scan stitching, clock tree, routing and GDS;
- the whole sign-off run of the routed base layout, SIGNOFF PASS, recorded in
  `runs/signoff.csv`, with the scan shift, the four-state reset run and the
  other own checks passing beside it;
- CI: bench, coverage, mutants, the flow through placement with its own checks,
  equivalence of the placed netlist and the early sign-off;
- the ECO revision, signed off in its own whole run, and the hand-off views of
  both revisions (`make handoff`, `make handoff-eco`).

Open:

- five mutants survive the default draw; the verification plan gives for each
  the reason that no port shows it.
- the assertion in the rule SRAM wrapper fires before reset from a random
  start, so the gate-level runs keep the design's assertions off.
- the two revisions were signed off in separate runs, the base at 4393ae5
  (signoff-2, which repeats signoff-1 with the final bench and gives the same
  figures) and the ECO at af28df6 (eco-2). Between those commits only
  documents and records changed. One `make signoff` of both in a single run
  has not been done.

## Use

The test command, which CI runs on a clean checkout, is

    bash .ci/run

It runs `make ci`: the testbench, coverage and mutants through the sign-off command, the
flow from synthesis through placement with its own checks and their planted
faults, the equivalence check of the placed netlist against the RTL, and the
early sign-off of the placed layout.

| target | does |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow to placement, in `build/flow` |
| `make final` | the flow to the routed layout and GDS |
| `make signoff` | both revisions to GDS, each with the whole sign-off and the own checks (`SIGNOFF_FLAGS=--record` records them) |
| `make own-checks` | scan shift, reset run, SLVT share, floorplan and clock report on the layout |
| `make bench-sim` | every run of the top-level bench in the four-state simulator |
| `make layout-picture` | the picture above, from the routed layout |
| `make handoff` | GDS, netlist, SPEF, DEF, abstract LEF, a Liberty view a corner and the SDC of each mode, in `build/handoff` |
| `make eco`, `make handoff-eco` | the ECO revision on the routed base, and its hand-off views in `build/handoff/eco` |
| `make signoff-base`, `make signoff-eco` | the whole sign-off of one revision; `make signoff` runs both |
| `make unit` | the unit benches of every unit |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make early` | early sign-off of the placed layout |
| `make check-floorplan`, `make check-slvt` | the floorplan, scan and threshold checks |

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
- `runs/`: the run table and the records of runs that decided something
