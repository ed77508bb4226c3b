# jam_lane

jam_lane is one lane of a SAS-4 24G packet-mode traffic jammer. It sits in one
direction of a storage link, receives 20-bit SerDes words at 1.125 GHz, decodes
the RS(30,26) line code, matches every dword against 20 rule units, edits the
traffic (replace, delete, insert, CRC recomputation) and sends it on at the same
rate. It is built flat in ASAP7 with about 50,000 cells and 22 SRAM macros.

![routed layout](doc/jam_lane_layout.png)

The picture, made by `flow/picture.tcl` from the routed layout of run route-4,
shows the rule SRAMs in two rows of facing pairs, each channel holding the
logic of its two rules, the band between the rows, receive on the west and
transmit on the east.

## Targets and results

Each figure names the run that made it; `runs/runs.csv` lists the runs and
`runs/` keeps their records. The layout figures are from route-5, built from
commit 08e7c33 (the RTL and flow of this revision).

| target (specification) | limit | measured | run |
|---|---|---|---|
| clk_core at SS, 0.63 V, 100 C, 5% OCV | 888.888 ps | setup slack +53.1 ps | route-5, sign-off timing |
| hold, 6 ps uncertainty | slack >= 0 | +21.6 ps SS, +8.6 ps FF | route-5, sign-off timing |
| receive and transmit ports | 356 ps | met, port skew 12.9 ps | route-5, sign-off timing |
| trigger ports | 578 ps | met | route-5, sign-off timing |
| APB ports | 2.0 ns | met | route-5, sign-off timing |
| max transition | 100 ps | met | route-5, sign-off electrical |
| clock skew, clock-pin slew | | 26.9 ps, 26.0 ps | route-5, sign-off clocks |
| SLVT share | at most 25% | 8.3% | route-5, own threshold check |
| static IR drop per rail | 3% | 0.68% VDD, 0.68% VSS, own estimate | route-5, flow's IR stage; sign-off `ir` not run |
| latency | at most 56 cycles | 50 | bench `workload` |
| throughput | 20 bits a cycle | 20.00 | bench `workload` |
| cells | about 50,000 | 49,579 at synthesis, 49,151 logic cells | synth-1; sign-off size on route-5 |
| starting utilization, aspect | 52%, 1.5:1 | 52.0%, 324.8 x 216.5 um | floorplan check |
| placed WNS at SS | within 5% (-44 ps) | +65.0 ps | place-1 |
| signal layers | M1 to M7 | met | route-5, sign-off routing |
| router violations, overflow | none | 0, 0 | route-5 |
| DRC, LVS | clean | pass (DRC on 152 of 759 windows, as the command samples) | route-5, sign-off decks |
| equivalence, RTL comparison | proved | pass | route-5, sign-off equiv and rtl |
| crossings, structure | | pass | route-5, sign-off |
| coverage | 90% of lines and branches | 99.8%, 99.6% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | bars passed; 7 survivors of the first draw still need tests | sign-off mutants |
| scan chains | 16, balanced within 10% | 882 to 883 core flops a chain, 95 pclk | shift simulation on route-5 |

## Status

Closed in this revision:

- specification, interface description and design review table;
- the whole RTL at 20 rules, its reference model and the top-level testbench,
  whose runs pass in Verilator and the four-state simulator;
- synthesis, floorplan, scan stitching, clock tree, routing and GDS; on the
  routed layout sign-off's timing, layout, logic, crossing, DRC and LVS checks
  pass;
- the scan shift through all 16 chains and the four-state reset run of the
  routed netlist (own scripts, `make scan-shift` and `make reset-x`);
- CI: bench, coverage, mutants, the flow through placement with its own checks,
  equivalence of the placed netlist and the early sign-off.

Open, with the reason (each sign-off miss stands in `signoff/pending`):

- gate-level simulation, power and the sign-off IR drop: the bench's runs do
  not settle on either netlist in Verilator, because a zero-delay loop runs
  between the bench's APB wait and `apb_pready`, which the APB reset
  multiplexer feeds. The workload therefore gives no activity, and the drop
  figure above is the flow's own estimate.
- seven mutants of the first draw survive and still need better tests.
- no whole sign-off run in one piece has been recorded.
- RTL freeze is not declared, and the ECO revision is not started.

The lane is not signed off.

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
