signoff-6: the CRC mark look-ahead mended, both revisions laid out again
========================================================================

``make final`` and ``make eco`` from an empty build folder, then ``make
signoff SIGNOFF_FLAGS=--record THREADS=8``, on commit 5c96134: the RTL of
release 1.3's layouts (b469f6d) with the look-ahead of the CRC mark mended
(8412992). The figures were written to ``runs/signoff.csv``.

Cause
-----

For a CRC mark with nothing deciding after it in its codeword, unpack decides
from the first dword of the next codeword, descrambled with the last 58
scrambled payload bits of the marked dword's codeword. It took those bits from
the gearbox (``assembly[279:222]``), before the decoder had corrected them,
while the descrambler keeps the corrected ones. A corrected symbol error in
``cw[279:222]`` therefore flipped bits of the look-ahead dword. With the CRC
in slot 7 and the next codeword opening with [HOLD, HOLD, HOLD, EOF], one bit
in error at ``cw[222]`` turned the control byte's bit 0 to 1 (slot 1 read as
data), and the mark was cancelled. The frame left with its old CRC and
CRC_REPLACED did not count. An error at ``cw[241]`` did the same before EOF in
slot 0, since it also changes bit 19 of the EOF code.

The receive chain unit bench (``tests/unit/rx/tb_rx_chain.v``) gained line
errors that its decoder stand-in corrects, and two frames built as above
(068fe88). On the RTL before the mend both fail, in Verilator and in the
four-state simulator alike::

    error: codeword 19 dword 7 got offset 6 tag 0000011 data c2697f47, expected offset 6 tag 0100011 data c2697f47
    error: codeword 21 dword 7 got offset 6 tag 0000011 data 16c7a3d3, expected offset 6 tag 0100011 data 16c7a3d3
    tb_rx_chain: codeword lock in cycle 646, 2168 dwords checked at 27 cycles

Fix
---

Unpack holds the 34 head bits of the next codeword at ``head_valid`` and
descrambles them in the cycle in which the marked dword's codeword arrives
from the descrambler, with the descrambler's history, which then holds that
codeword's corrected tail (8412992). The head bits arrive six cycles before
that codeword, and the decision is registered in the same cycle as before,
so the latency is unchanged. The cost is 34 registers, and the gearbox no
longer exports its raw history. After the mend
the receive chain bench passes in both simulators, and every unit bench and
the top-level testbench pass as before (the top-level testbench is
unchanged). No other decision in the design reads a codeword's bits after
the decoder has corrected them: lock reads the headers before the decoder
runs, and unpack's slots come from the descrambler.

While the unit benches ran, the rule SRAM bench was found to leave the
wrappers' new reset port open, so its three planted write-data faults no
longer stopped the run; it drives the reset now (211f27c) and all three fail
as they should.

Layout
------

The change needs a new layout; no ECO of the old one was tried. Synthesis,
placement, the clock tree, routing and the ECO ran with the committed
scripts unchanged (``make final THREADS=8``, then ``make eco``). At the
routing stage the flow's timer read setup +62.9 ps at SS and hold +8.2 ps at
FF, with no router violation; the ECO changed 25 instances and moved 9
(0.012%).

Verdicts
--------

Base revision::

    SIGNOFF PASS jam_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

ECO revision::

    SIGNOFF PASS jam_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Own checks beside each revision
-------------------------------

Beside the base, ``make -k own-checks handoff`` passed: the scan shift
through all 16 chains of the placed and the routed netlist (884 to 885
clk_core flip-flops a chain, spread 0.1%) with every planted scan fault
caught, the four-state reset run and its planted faults, SLVT 9.2%, the
floorplan check, the own clock report (no MISS), the equivalence chain from
the RTL to the final netlist (every one of 31,903 compare points proved, the
gates read as enables) and the planted open gate, and the gate-level bench.
Beside the ECO revision, ``make -k own-checks-eco handoff-eco`` passed: SLVT
9.2%, the planted ECO reports, the equivalence chain to the ECO netlist
(every compare point proved), the gate-level bench (9 of 9 runs) and the ECO
limits (moved 0.012% of at most 2%, hold buffers 2.57% of at most 10%). The
frozen check found no change of ports, logic, clock tree, pins, pin order or
outline against the base. Both sets of hand-off views were written.

Before and after
----------------

=========================================  ===========================  ===========================
figure                                     signoff-5 (b469f6d)          signoff-6 (5c96134)
=========================================  ===========================  ===========================
synthesized cells (sign-off count)         42,443                       42,531
placed standard cells, area                69,384, 10,807.3 um2         67,978, 10,732.4 um2
setup func SS / TT / FF                    +57.7 / +133.2 / +166.3 ps   +63.1 / +131.2 / +169.0 ps
hold func SS / TT / FF (6 ps)              +18.1 / +11.6 / +7.0 ps      +20.6 / +13.5 / +8.0 ps
shift setup SS / hold FF                   +509.4 / +7.0 ps             +499.4 / +8.0 ps
mean clock arrival SS / TT / FF            217.4 / 177.6 / 157.7 ps     217.7 / 178.0 / 158.2 ps
(sign-off)
skew over the registers, SS (sign-off /    44.1 / 42.6 ps               54.0 / 52.4 ps
own report)
port registers from the mean, worst        26.8 ps (FF)                 28.9 ps (SS)
corner in func (sign-off, bar 44.4 ps)
clock pin slew at TT (sign-off, 60 ps)     46.8 ps                      43.6 ps
gate enables, worst setup SS / hold FF     +148.0 / +45.8 ps            +159.2 / +45.9 ps
(routing stage's timer)
clock gates from synthesis, after the      270                          275
tree's cut
registers power, TT workload               12.24 mW                     12.18 mW
clock network (buffers and gates)          8.01 mW                      8.05 mW
registers and clock network (aim 20.0)     20.25 mW                     20.23 mW
other logic                                3.00 mW                      2.76 mW
SRAMs (Liberty + stated)                   107.88 mW                    107.87 mW
total (aim 131.0)                          131.12 mW                    130.86 mW
SLVT share (own threshold count)           11.9% (8,276 cells)          9.2% (6,247 cells)
static IR drop VDD / VSS                   2.11% / 2.16%                2.09% / 2.14%
wire length                                812,452 um                   821,330 um
ECO: setup at SS against the base          +59.2 against +57.7 ps       +68.6 against +63.1 ps
ECO: hold SS / TT / FF (10 ps)             +14.1 / +7.6 / +3.0 ps       +16.6 / +9.5 / +4.0 ps
ECO: instances changed, moved              39, 6 (0.008%)               25, 9 (0.012%)
ECO: hold buffers                          3.43% of cell area           2.57% of cell area
=========================================  ===========================  ===========================

Timing, power and drop move within the layout's own variation: the tree
script and the repairs ran on a new placement. The total power falls under
the 131.0 mW aim by 0.14 mW, mostly in other logic, which is repair and
placement variation rather than a change of design; registers and clock
network stay over the 20.0 mW aim.

The skew over the clk_core registers grew by about 10 ps at SS (own report
193.4 to 245.8 ps), above the 40 ps aim, which was already missed. The tree
was cut afresh from the new placement by the same script, and the late end
moved: 135 clock pins see more than 60 ps at SS (none at TT, where the bar
applies), the worst on a register of the scrambler's history. The port registers
stay within 28.9 ps of the mean, against sign-off's bar of 44.4 ps, and
setup at SS improved by 5.4 ps. No attempt was made on the skew here.

What was not run
----------------

The release run from a clean checkout was not run for these layouts.
