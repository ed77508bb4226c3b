release-3: release 1.2, the clock tree rebuilt
==============================================

``make signoff SIGNOFF_FLAGS=--release THREADS=10`` ran from a clean checkout
of b8c8553, with an empty build folder, on 10 threads. It rebuilt the base
from synthesis, through the register polarity step and the new clock tree, to
GDS, and the ECO revision on its routed database, ran the whole sign-off of
each with the release bars, and beside each the own checks and the hand-off
views. The base's sign-off took 54 minutes and the ECO revision's 49, and
with the flow, the own checks and the hand-off views the run took 2 hours
14 minutes and ended with exit status 0. Its synthesized netlist and both
final DEFs are identical, byte for byte, to those of the working tree that
recorded the figures (run signoff-4). CI passed on a clean clone of the same
commit.

The figures moved against release 1.1, so they were recorded beforehand, in
the whole sign-off of both revisions with ``--record`` on the layouts of the
same flow (run signoff-4, figures in ``runs/signoff.csv`` of b8c8553). The
release run's record check compared both revisions with that file.

An earlier release run, of 67b4a7b with the first rebuilt tree (BUFx12
leaves, cts-2), also gave SIGNOFF PASS for both revisions (run release-3-a,
base 29 passed, ECO 30 passed). Its clock network drew 9.44 mW, over release
1.1's 8.58 mW, so the tree was reworked for power (``runs/cts-3.rst``) and
released from b8c8553 instead.

Verdicts
--------

::

    SIGNOFF PASS jam_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS jam_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports carry ``release: true``. The locked die-area goal held in both
(72,519.4 um2 against at most 72,700). Sign-off's frozen check on the ECO
revision found no change to ports, logic, clock tree, pins, pin order or
outline.

Before and after
----------------

Release 1.1 is release-2 (5b3a5de). The tree is the project's own in six
levels (``runs/cts-2.rst``), with BUFx8 leaves and the region buffers and
late leaves sized by the estimated arrival of their registers
(``runs/cts-3.rst``). Clock figures at SS, TT and FF are the own clock
report's (mean of early and late arrival at each register) unless marked as
sign-off's.

===========================================  =====================  =====================
figure                                       release-2              release-3
===========================================  =====================  =====================
clk_core mean arrival SS / TT / FF (ps)      288.2 / 224.3 / 190.4  213.3 / 173.5 / 153.6
same, sign-off clocks check (ps)             292.1 / 228.0 / 193.9  214.8 / 175.1 / 155.2
register arrivals at SS (ps)                 272.3 to 309.3         193.7 to 228.4
skew SS / TT / FF (ps)                       37.0 / 26.9 / 23.2     34.7 / 31.3 / 30.2
skew at SS, sign-off (ps)                    40.0                   34.2
port registers from the mean, worst          13.7                   16.2
corner, sign-off (ps, bar 30)
worst clock pin edge at TT, sign-off (ps,    34.7                   42.4
bar 60)
clock levels                                 9                      6
clk_core clock buffers, area                 494, 119.7 um2         458, 96.1 um2
pclk clock buffers                           7                      7
clock gates                                  21 ICGx1, 5.5 um2      21 ICGx8DC, 14.7 um2
workload power at TT (mW)                    136.17                 136.04
of it clock network, registers (mW)          8.58, 16.77            8.40, 16.82
func setup slack SS / TT / FF (ps)           +98.6 / +151.8 /       +95.0 / +152.4 /
                                             +177.6                 +178.6
func hold slack SS / TT / FF (ps)            +19.6 / +12.9 / +6.8   +17.4 / +12.0 / +7.4
shift setup SS, hold FF (ps)                 +484.7, +6.8           +481.5, +7.4
SLVT share (own threshold check)             11.6%                  10.4% (7,468 cells)
static IR drop, VDD and VSS                  2.10%, 2.16%           2.10%, 2.16%
routed cell area (um2)                       11,117.2               11,164.4
die area (um2)                               72,519.4               72,519.4
wire length (um)                             839,702                837,048
ECO setup slack SS against the base (ps)     +98.9 against +98.6    +95.0 against +95.0
ECO hold slack SS / TT / FF (ps, 10 ps)      +16.9 / +8.9 / +4.2    +13.4 / +8.0 / +3.4
ECO instances changed, moved                 16, 2 (0.002%)         21, 4 (0.005%)
hold buffer share of cell area               2.23%                  2.32%
===========================================  =====================  =====================

Of the SLVT cells, 486 are the two clock trees and the gates; the rest sit on
paths that repair sped up. The mean arrival misses its 200 ps aim, as listed
in ``runs/cts-2.rst``. Setup at SS falls by 3.6 ps and stays on the trigger
inputs. The ECO revision's power equals the base's.

Own checks
----------

Every own check passed beside each revision.

- Scan shift through all 16 chains on the placed and routed netlists, with
  every planted scan fault caught (clk_core chains 882 to 883 flip-flops,
  spread 0.1%, pclk chain 95).
- Four-state reset run on the placed and routed netlists, with both planted
  reset faults caught.
- SLVT share 10.4% of cells (limit 25%), and the floorplan checks (outline
  324.432 x 216.270 um at 1.500, starting utilization 52.0%, macros fixed).
- Clock report at SS, TT and FF as in the table above, every port register
  within 30 ps of the mean (at most +16.4 ps).
- Equivalence from the RTL to the final netlist of each revision, as a chain:
  RTL to synthesis 3,124 of 3,124 compare points, synthesis to the polarity
  step 29,812 of 29,812, and the polarity step to each final netlist 29,812 of
  29,812, with ``scan_en`` and ``test_mode`` at 0.
- Every bench run on the final netlist of each revision in the four-state
  simulator, with the SRAM write-data check bound to the 21 SRAMs with write
  data: all nine pass on each, with 2,297 writes checked and no failure.
- ECO limits: 21 instances changed, 4 moved (0.005%, limit 2%), hold buffers
  2.32% of cell area (limit 10%), setup on the ECO's own timer +88.5 ps against
  +83.4 ps in the base.

The hand-off views of both revisions were built, with a timing report for
each mode and corner and the scan chain order with each cell's polarity
(3,586 cells store the complement). In shift mode the rule SRAM write data
pins, single-cycle paths, read hold +18.6 ps at FF and +97.6 ps at SS on the
router's own timer (release 1.1: +20.6 and +107.9 ps).

What the run left unjudged
--------------------------

- The sign-off command's RTL comparison can't pair a register that stores its
  complement, so the units that hold such registers are listed under
  ``[[retimed]]``. On this netlist it proved the 62 outputs, 110 of the 577
  register next states it compared and 110 of 2,999 macro inputs, and rested
  3,356 of its 4,792 compare points on 64 random runs of 20,000 cycles with no
  difference. On release 1.1 it compared 993 registers and rested 3,294 of
  6,040 points; the cause of the change, on an unchanged synthesized netlist,
  was not traced. The own equivalence chain proves every point.
- The one multicycle exception inside clk_core (the rule SRAM write data in
  func mode) is backed by the wrappers' assertion, which holds in every run,
  and at gate level by the checker bound to the SRAMs.
- The SRAM views are typical only, so timing through them, power and IR drop
  are estimates. DRC ran on the windows that the command samples. The shift
  mode was not searched for crossings. Five mutants survive the default draw,
  as before (27 of 30 and 18 of 20 caught).
