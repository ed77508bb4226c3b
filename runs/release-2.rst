release-2: release 1.1, both revisions signed off in one run
=============================================================

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran from a clean checkout
of 5b3a5de, with an empty build folder, on 8 threads. It rebuilt the base
from synthesis, through the register polarity step, to GDS, and the ECO
revision on its routed database, ran the whole sign-off of each with the
release bars, and beside each the own checks and the hand-off views.
The base's sign-off took 55 minutes and the ECO revision's 47, and with the
flow, the own checks and the hand-off views the run took about 2 hours and
ended with exit status 0. Its synthesized netlist and base final DEF are
identical, byte for byte, to those of the working tree that recorded the
figures. CI passed on a clean clone of the same commit (10 minutes).

The figures moved against release 1.0, so they were recorded beforehand, in a
sign-off run of the same flow with ``--record`` on the checks that give the
recorded figures (bench, size, slack, power, constraints, placement, routing),
and committed as ``runs/signoff.csv`` in 5b3a5de. A release run compares with
the record and cannot write it. The release run's record check then compared
both revisions with that file.

Verdicts
--------

::

    SIGNOFF PASS jam_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS jam_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports carry ``release: true``. The locked die-area goal held in both
(72,519.4 um2 against at most 72,700). Sign-off's frozen check on the ECO
revision counted 15 cells resized, 2 moved, none added or removed, and 41 nets
routed again.

Before and after
----------------

Release 1.0 is release-1 (25acf0c). The recorded figures that moved are the
cell, core and die areas, the synthesized cell count, the wire length, the
setup and hold slack, the power, and the constraint counts (two exceptions and
5,120 excepted endpoints fewer, since shift mode no longer carries the
write-data multicycle). The bench figures, the period, the timed endpoints and
the remaining exception counts did not move.

=======================================  ===================  ===================
figure                                   release-1            release-2
=======================================  ===================  ===================
synthesized cells                        49,576               45,812
inverters in synthesis                   10,281               6,517
synthesized cell area (um2)              7,561.7              7,466.9
routed cell area (um2)                   11,257.1             11,117.2
die area (um2)                           72,691.7             72,519.4
core (um)                                324.810 x 216.540    324.432 x 216.270
workload power at TT (mW)                136.59               136.17
of it SRAMs, registers, clock network,   107.87, 16.58,       107.88, 16.77,
other logic (mW)                         9.08, 3.06           8.58, 2.94
func setup slack SS, TT, FF (ps)         +53.1, +130.7,       +98.6, +151.8,
                                         +169.1               +177.6
func hold slack SS, TT, FF (ps)          +21.6, +13.5, +8.6   +19.6, +12.9, +6.8
shift setup slack SS, hold FF (ps)       +488.4, +8.6         +484.7, +6.8
static IR drop, VDD and VSS              2.12%, 2.23%         2.10%, 2.16%
clk_core skew and insertion at SS (ps)   24.0, 296 to 320     37.0, 272 to 309
ECO setup slack SS (ps)                  +56.5                +98.9
ECO hold slack SS, TT, FF (ps, 10 ps)    +17.6, +9.5, +4.6    +16.9, +8.9, +4.2
ECO instances changed, moved             36, 10 (0.013%)      16, 2 (0.002%)
hold buffer share of cell area           2.01%                2.23%
=======================================  ===================  ===================

The power split is the sign-off power report's (macro, sequential, clock and
combinational power). The ECO revision's power equals the base's in both
releases.

Own checks
----------

Every own check passed beside each revision.

- Scan shift through all 16 chains on the placed and routed netlists, with
  every planted scan fault caught (clk_core chains 882 to 883 flip-flops,
  spread 0.1%, pclk chain 95). The chains shift the same cells as before; a
  register that stores its complement changes only what its bit means, which
  the hand-off's scan chain order gives.
- Four-state reset run on the placed and routed netlists, with both planted
  reset faults caught.
- SLVT share 11.6% of cells (limit 25%), and the floorplan checks (outline
  324.432 x 216.270 um at 1.500, starting utilization 52.0%, macros fixed).
- Clock report at SS, TT and FF: clk_core skew 37.0, 26.9 and 23.2 ps over
  13,241 registers, mean arrival 288.2, 224.3 and 190.4 ps, every port register
  within 30 ps of the mean.
- Equivalence from the RTL to the final netlist of each revision, as a chain:
  RTL to synthesis 3,124 of 3,124 compare points (62 outputs, 2,999 macro pins,
  63 register inputs), synthesis to the polarity step 29,812 of 29,812, and the
  polarity step to each final netlist 29,812 of 29,812, with ``scan_en`` and
  ``test_mode`` at 0.
- Every bench run on the final netlist of each revision in the four-state
  simulator, with the SRAM write-data check bound to the 21 SRAMs with write
  data: all nine pass on each, with 2,297 writes checked and no failure.
- ECO limits: 16 instances changed, 2 moved (0.002%, limit 2%), hold buffers
  2.23% of cell area (limit 10%), setup on the ECO's own timer +109.5 ps against
  +93.4 ps in the base, and every planted ECO report fails them.

The hand-off views of both revisions were built, with a timing report for each
mode and corner and the scan chain order with each cell's polarity (3,586
cells store the complement). In shift mode the rule SRAM write data pins, now
single-cycle paths, read hold +20.6 ps at FF and +107.9 ps at SS on the
router's own timer.

What the run left unjudged
--------------------------

- The sign-off command's RTL comparison can't pair a register that stores its
  complement, so the units that hold such registers are listed under
  ``[[retimed]]``. It proved the 62 outputs, 588 of 993 register next states
  and 110 of 2,999 macro inputs, and rested 3,294 of its 6,040 compare points
  on 64 random runs of 20,000 cycles with no difference. Of those, 2,938 never
  changed in the random cycles and 2,792 were always unknown in the RTL's
  random cycles, so the random runs say little about them. The own
  equivalence chain proves every point: RTL to synthesis 3,124 of 3,124,
  synthesis to the polarity step 29,812 of 29,812, and the polarity step to
  each final netlist 29,812 of 29,812, register by register.
- The one multicycle exception inside clk_core (the rule SRAM write data in
  func mode) is backed by the wrappers' assertion, which holds in every run,
  and at gate level by the checker bound to the SRAMs. Shift mode no longer
  carries it (finding F7), and sign-off's exceptions check lists only the two
  func lines.
- The SRAM views are typical only, so timing through them, power and IR drop
  are estimates. DRC ran on 152 of 759 windows. The shift mode was not
  searched for crossings. Five mutants survive the default draw, as before
  (27 of 30 and 18 of 20 caught).
