eco-1 and eco-2: the production stepping
========================================

The ECO revision raises the hold uncertainty to 10 ps at every corner and holds
signal nets to 80 ps of transition, with clock nets at 100 ps
(``constraints/jam_lane_func_eco.sdc`` and ``constraints/jam_lane_shift_eco.sdc``).
``eco/eco.tcl`` (``make eco``) works on the routed base database of signoff-1
and leaves function, clock tree, macros and pins as they are.

Before the ECO
--------------

On the base layout, with the revision's constraints and the flow's extraction,
hold was met with +4.64 ps at the worst corner, so no hold buffer was needed.
Fourteen pins were over 80 ps, on nets of five drivers. The first script, which
ran the layout tool's ``repair_design`` on global routes, sized and buffered
them, but its new buffers left two new nets over 80 ps once the wires were
extracted (81.2 and 81.0 ps), and a second try with a 10% margin left four
(up to 93.1 ps). A quick sign-off of a later try passed the flow's 80 ps but
failed sign-off's electrical check at SS on four pins::

    fail slew/func/SS: 4 pins over; worst load_slew138507/A 0.08281 ns (at most 0.08), u_merge._1384_/Y 0.08156 ns (at most 0.08)

The flow read 79.8 ps on that pin, so sign-off's extraction at SS gives up to
4% more slew than the flow's.

The script
----------

The script therefore works on extracted wires and aims at 76 ps. Each round
sizes up, by one drive step of the same function and threshold, the driver of
every net over the aim. Where no stronger cell exists (a full adder, OA332x2,
AO33x2, or a x20 inverter at the end of a long wire), a buffer goes halfway
between the driver and the middle of its loads and takes the loads over. The
unchanged cells are locked while the changed ones are legalized, only the nets
on changed cells are routed again, and the layout is extracted before the next
round. Hold is repaired in a round only where it is not met.

Setup
-----

The whole sign-off of that script's layout, run eco-1 (``make signoff-eco``
from a clean checkout of 62752ca), passed every check, but read
+51.2 ps of setup at SS against +53.1 ps in the base. The worst path was the
same in both, from ``trig_in[5]`` through its input buffer, the reset gate and
two hold buffers, with the same cell and wire delays (1.0721 ns against
1.0740 ns of arrival). Only the launch reference differed. The port budget
counts from the register nearest the mean clock arrival, which was
``u_merge.group_data[0][26]`` at 331.1 ps in the base and
``rule[17].u_rule.s4_data[14]`` at 333.1 ps after the ECO, once the mean had
moved by 0.003 ps. The flow's timer, with its own reference, read +50.95 ps in
both.

The script now also keeps 5 ps of setup above the base on the flow's timer,
by sizing and threshold swaps alone, so that such a swap of the reference
cannot show as lost setup.

Results
-------

The whole sign-off run eco-2 (``make signoff-eco SIGNOFF_FLAGS=--record`` from
a clean checkout of af28df6, 48 minutes on 8 threads) gave::

    SIGNOFF PASS jam_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with the frozen check passing on ports, logic, clock tree, pins, pin order and
outline (10 cells added, 16 resized, 10 moved, 98 nets routed again), and the
ECO limits script passing beside it.

=================================  ===========  ===========
slack (ps), sign-off               signoff-1    eco-2
=================================  ===========  ===========
func setup, SS                     +53.1        +56.5
func hold, SS                      +21.6        +17.6
func hold, TT                      +13.5        +9.5
func hold, FF                      +8.6         +4.6
shift setup, SS                    +488.4       +488.4
shift hold, FF                     +8.6         +4.6
=================================  ===========  ===========

The base figures are with 6 ps of hold uncertainty and the ECO's with 10 ps,
so hold fell by exactly the raised margin. Power (136.6 mW) and the static
drop (2.23% at worst) are unchanged.

=================================  ===========  ===========
figure (flow, extracted)           base         ECO
=================================  ===========  ===========
setup slack, SS                    +50.95 ps    +57.41 ps
hold slack, 10 ps uncertainty      +4.64 ps     +4.64 ps
pins over 80 ps                    14           0
instances changed                               36
cells resized or swapped                        16
buffers added                                   10
instances moved                                 10 (0.013%)
hold buffer area                   2.01%        2.01%
=================================  ===========  ===========

The hold buffers are those that the base flow placed at the SRAM inputs and
elsewhere (232.6 um2 of 11,565 um2). The ECO added none.
