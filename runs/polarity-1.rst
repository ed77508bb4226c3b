polarity-1: register polarity through the layout
================================================

The polarity step after synthesis lets a register store its complement where
that saves an inverter (first synthesis record, section Register polarity).
Four forms of the step were taken through the flow to the routed layout, each
from the same synthesized netlist, with the same scripts and settings, and the
workload power of each was measured by the sign-off command's power check at
TT (``--only power``). Release 1.0 is the layout of 2adcc16, rebuilt the same
way.

===============================  =========  ========  ========  ========  ========
figure                           release    A         B         C         D
                                 1.0
===============================  =========  ========  ========  ========  ========
inverters removed in synthesis   0          2,654     3,244     3,764     3,764
synthesized cell area (um2)      7,561.7    7,483.1   7,475.9   7,474.5   7,466.9
placed setup WNS, SS (ps)        +59.3      +54.7     +50.7     +47.4     +31.8
routed setup WNS, SS (ps)        +54.2      +44.8     +84.3     +81.2     +93.4
layout standard cells            67,906     66,121    71,608    64,818    71,838
layout inverters                 10,341     7,790     14,055    6,568     14,927
layout cell area (um2)           11,257.1   11,379.4  11,053.5  11,306.5  11,117.2
workload power, TT (mW)          136.59     135.97    135.88    137.40    136.17
===============================  =========  ========  ========  ========  ========

- A: inverters bypassed and gates swapped for their complement, no AOI22.
- B: as D, but a register whose output would then drive three pins or more
  keeps the RTL's polarity.
- C: as D, with the x2 flip-flop on an inverted register that drives three
  pins or more.
- D: every form of the step (the one kept).

The slack figures are the flow's own timer (placement report and routing
report), not sign-off's.

What decides the layout
-----------------------

The inverters are a small part of the workload power. In the release 1.0
layout all 10,294 inverters together draw 0.30 mW of 136.59 mW, against
107.9 mW in the SRAMs, 16.6 mW in the registers (mostly their clock pins) and
9.1 mW in the clock network. Removing 3,764 of them saves about 0.1 mW, and the
layout repair moves the other groups by more than that.

Where the inverted registers are slow to drive their nets, placement's timing
repair does not close by sizing alone (D: ten endpoints still failing at
-42.7 ps after sizing, against +10.9 ps in release 1.0) and goes on to rebuffer.
It then replaces many of the slew repair's large buffers by pairs of small
inverters, which is why D and B end with 14,000 to 15,000 inverters in the
layout, yet with less cell area than release 1.0 (2,627 um2 of buffers in C
against 1,908 um2 in D). C avoids the rebuffering with larger flip-flops, and
pays for them in register and clock power (16.9 and 9.4 mW).

The spread of the power between the four forms, 135.88 to 137.40 mW, comes
from the clock network (8.4 to 9.4 mW) and the registers' sizes (16.4 to
16.9 mW), not from the inverters. D is kept: it removes the most inverters,
and its layout draws less power and has less cell area than release 1.0.
Release-2 gives its signed-off figures.

Checks on D
-----------

On the layout of D, before the release run: the own checks (scan shift with
its planted faults, the reset run from X, SLVT share, floorplan, clock report,
equivalence from the RTL to both final netlists, the gate-level bench on both),
and sign-off's slack, electrical, clocks, power, IR drop, size, structure,
equiv, crossings and RTL comparison passed.
