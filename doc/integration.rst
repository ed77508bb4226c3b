jam_lane integration notes
==========================

jam_lane is one lane of the storage link exerciser, hardened flat in ASAP7 as
a block of 328.752 x 220.590 um. The exerciser instantiates it 32 times, one
lane for each direction of 16 links, and joins the lanes through a cross-lane
trigger matrix at the top. These notes give what the top must provide to each
instance and what each instance was closed against. The line format, the
processing and the budgets are in the jam_lane specification, and the ports
and registers in the jam_lane interface description.

Instantiation
-------------

An instance has 183 signal pins (105 inputs, 78 outputs) and the supply
pins VDD and VSS.

==============================  ====  ========  ================================
ports                           pins  use       provided by the top
==============================  ====  ========  ================================
clk_core                        1     shared    one 1.125 GHz clock for all lanes
rst_core_n                      1     either    core reset, active low
rx_data[19:0]                   20    per lane  the receiving SerDes
tx_data[19:0]                   20    per lane  the transmitting SerDes
trig_in[7:0]                    8     per lane  the trigger matrix
trig_out[7:0]                   8     per lane  the trigger matrix
pclk, preset_n                  2     shared    250 MHz APB clock and its reset
apb_psel                        1     per lane  the APB decoder's select
apb_paddr[19:0], apb_penable,   54    shared    the APB bus
apb_pwrite, apb_pwdata[31:0]
apb_prdata[31:0], apb_pready,   34    per lane  the APB read multiplexer
apb_pslverr
scan_in[15:0], scan_out[15:0]   32    per lane  the scan chains
scan_en, test_mode              2     shared    the test controller
==============================  ====  ========  ================================

The trigger matrix is closed as a single-cycle clk_core path from any lane's
``trig_out`` to any lane's ``trig_in``, with no synchronizer at either end, so
all 32 lanes must run on one clk_core tree. A ``trig_out`` bit is a one-cycle
pulse per fire from a flip-flop at its pin, and ``trig_in`` is sampled at
every edge by a flip-flop at its pin. A matrix that ORs selected outputs into
each input therefore needs no state, and its gates count against
the budget given under The clock. ``trig_out`` of a lane in core reset is zero.

Each lane decodes a 20-bit byte address space (bits 1:0 ignored), and
an address outside its map ends with ``apb_pslverr``. The top decodes the lane
from the address bits above and passes ``apb_paddr[19:0]`` unchanged. A
transfer starts on ``apb_psel`` in either APB phase, so ``apb_penable`` is not
read. A transfer takes about 10 pclk cycles, longer for an entry command
(the jam_lane interface description, section APB transfers).

``rst_core_n`` may be shared or driven for each lane, since a core reset of
one lane alone is defined (section Resets).

The abstract
------------

The outline is 328.752 x 220.590 um with the origin at its lower left corner,
and the core sits 2.16 um inside it on each side. Signal pins lie on the
outline on M4 (west and east edges) and M5 (north and south edges), where the
floorplan puts them for the data flow (the specification, section
Floorplan). Their exact positions are in ``jam_lane.lef``, and their order
along an edge is the pin placer's, not the bit order.

=====  =====  ====  =========================================================
side   layer  pins  ports
=====  =====  ====  =========================================================
west   M4     22    ``clk_core`` (110.32 um from the south edge, level with
                    the band), ``rst_core_n``, ``rx_data``
east   M4     20    ``tx_data``
north  M5     16    ``trig_in``, ``trig_out``, at the north ends of the north
                    row's rule channels
south  M5     125   ``pclk``, ``preset_n``, APB, ``scan_*``, ``test_mode``, in
                    the south edge of the east region
=====  =====  ====  =========================================================

The supply pins are the M8 straps of the power grid: ten horizontal straps of
VDD and ten of VSS, each 1.6 um wide and 324.43 um long across the core, at a
pitch of 21.6 um. Below them the grid has M7 vertical straps (10.8 um pitch),
M6 and M5 stripes, and the M1 and M2 rails, and the SRAMs' M4 supply pins are
joined by M5 stripes. The top connects its supply from M9 onto each M8
strap.

Signals and clocks inside the lane are routed on M2 to M7, and sign-off holds
all signal and clock nets to M7 and below. The abstract is written with
the occupied layers bloated, so it carries one obstruction over the whole
outline on each of M1 to M8 (and on the threshold implant layers). The signal
pins lie inside the M4 and M5 obstructions and are reached from outside the
outline on their own layer. The top may route over the block only on M9,
which runs north to south, and on the Pad layer. Placed in R0 at multiples of
0.048 um in x and y, the block keeps its M4 and M5 pins on the kit's tracks.
Orientations other than R0, MX, MY and R180 would turn its layers out of
their preferred direction.

The clock
---------

The tree runs from the ``clk_core`` pin in six levels of SLVT cells, with the
21 RTL clock gates as nodes at the fifth and the 275 clock gates that synthesis
put on register enables in place of leaves at the sixth (specification,
section Clock tree). It is built for equal arrival at all registers, and its
insertion delay is about a quarter of the period. The figures come from the
own clock report on the routed layout of commit 5c96134 (run signoff-6), and
the ECO revision keeps the tree. Insertion and skew are taken over the
13,268 clk_core registers, gated ones included. The mean arrival is the one at
which the port budgets count. The port register farthest from it stands at
the offset given, which the own report holds to 30 ps (sign-off to 5% of the
period, 44.4 ps).

======  ==============  =========  ============  ===========  ============
corner  insertion (ps)  skew (ps)  mean arrival  worst port   pclk mean
                                   (ps)          register     arrival (ps)
======  ==============  =========  ============  ===========  ============
SS      193.4 to 245.8  52.4       215.5         +28.1 ps     98.0
TT      157.4 to 204.8  47.4       175.8         +26.8 ps     71.9
FF      139.3 to 184.9  45.6       156.1         +26.6 ps     57.8
======  ==============  =========  ============  ===========  ============

Release 1.2 had 193.7 to 228.4 ps at SS (skew 34.7 ps, mean 213.3 ps), and
release 1.1 a tree of nine levels with a mean arrival of 288.2 ps. The skew
aim of 40 ps at SS is missed by 12.4 ps on these layouts (open list).

A clock gate stops its registers' clock in the cycles in which none of them
loads. Every gate passes every edge while ``scan_en`` is high, and the gates
on registers with a synchronous reset pass the edges of a reset. The top needs
no clock gating of its own for the lane, and must not gate ``clk_core`` ahead
of the lane's pin while the lane is out of reset, since the SRAM clock
buffers and the free-running registers hang on the same tree.

The port budgets count from the mean arrival, not from the ``clk_core``
pin. The top must therefore balance each lane's ``clk_core`` pin as a sink
whose insertion delay is the mean arrival of the corner (215.8 ps at SS
on the 888.888 ps period), so that the lane's registers are clocked together
with the SerDes and with the other lanes. A SerDes clocked when the clock
reaches the lane's pin would change its data about 216 ps before the lane's
registers sample it, while the lane assumes a minimum input delay of 0.

For the trigger matrix the two budgets of 578 ps meet in one cycle. At SS a
``trig_out`` pin is valid 888.888 - 578 - 27 = 283.9 ps after the sending
lane's mean arrival, and a ``trig_in`` pin must be valid 578 ps after the
receiving lane's. The matrix, from any ``trig_out`` pin to any ``trig_in``
pin, therefore has 294.1 ps at SS, less the amount by which the receiving
lane is clocked ahead of the sending one. For hold, its shortest path must be
at least as long as the amount by which the receiving lane is clocked later,
since both minimum delays are 0. All lanes have the same tree, so the top
balances the 32 ``clk_core`` pins, at every corner, within a skew that it
spends from the 294.1 ps. The two lanes of a matrix path share no part of
their trees, so the 5% derates on them are not credited back: at SS they take
about 22 ps of the 294.1 ps (10% of the 215.8 ps mean arrival), against about
29 ps with the tree of release 1.1. The timing views carry the insertion
delay and the lane's slack in their arcs, so a top-level timer sees these
paths whole.

Port budgets
------------

Each budget is the external delay at the port, counted from the mean arrival
of its clock, with a minimum of 0 on all ports. All inputs, clock ports
included, were driven by BUFx4_ASAP7_75t_R, and the top's drivers must be at
least as strong. Each output drives 4 fF, and ``trig_out`` 10 fF.

===============================  ========  ============  ============  =====
ports                            clock     func (max)    shift (max)   load
===============================  ========  ============  ============  =====
``rx_data``                      clk_core  356 ps in     4.0 ns in
``tx_data``                      clk_core  356 ps out    4.0 ns out    4 fF
``trig_in``                      clk_core  578 ps in     4.0 ns in
``trig_out``                     clk_core  578 ps out    4.0 ns out    10 fF
APB inputs                       pclk      2.0 ns in     4.0 ns in
``apb_prdata``, ``apb_pready``,  pclk      2.0 ns out    4.0 ns out    4 fF
``apb_pslverr``
``scan_in[14:0]``, ``scan_en``,  clk_core  355.6 ps in   4.0 ns in
``test_mode``
``scan_out[14:0]``               clk_core  355.6 ps out  4.0 ns out    4 fF
``scan_in[15]``                  pclk      1.6 ns in     4.0 ns in
``scan_out[15]``                 pclk      1.6 ns out    4.0 ns out    4 fF
``rst_core_n``, ``preset_n``     its own   see below     held high
===============================  ========  ============  ============  =====

The scan ports take 40% of their clock's period in both modes. In the
functional mode ``scan_en`` and ``test_mode`` are held at 0. In the shift mode
both clocks run at 10 ns, ``test_mode`` and the resets are held, and
``scan_en`` is timed as an input against clk_core, to the scan selects and the
clock gates' test enables of both domains; that also times stuck-at capture
at the shift clock. The reset ports are asserted asynchronously and released
through the two-flop synchronizer of their domain, so each is bounded to one
clk_core period (888.888 ps) at the synchronizer's clear pins, with no hold
check there. Their other arcs, through the test-mode bypass that
``test_mode`` holds off, are timed as inputs from their own clock's mean
arrival with no outside delay. Setup uncertainty is 27 ps and hold uncertainty 6 ps in the base
revision and 10 ps in the ECO revision, with 5% derates early and late on
every cell and net.

IR drop
-------

The lane's static drop on the release 1.3 layout (run signoff-6) is 2.09% of
VDD and 2.14% of VSS, against 3% per rail, at the typical corner on the
workload (130.9 mW, of which 107.9 mW in the SRAMs, 69.9 mW of it from their
Liberty views and 38.0 mW stated; about 187 mA at 0.7 V and 4.19 W for 32
lanes). The worst point lies at the slip FIFO SRAM. Release-3 gave 2.10% and
2.16% at 136.0 mW. Sign-off fed each net as an ideal supply over its ten M8 pin shapes,
since the sign-off configuration names no other sources. The ECO revision
leaves power and drop unchanged (release-3, and signoff-6 for release 1.3).

The top's drop up to the M8 pins adds to the lane's. The top must connect
every M8 strap of both nets, with V8 cuts wherever its M9 straps cross them,
so that the straps stay close to the ideal supply that sign-off assumed.
Where the chip holds 3% per rail in all, the top may drop at most 0.89% on
VDD and 0.84% on VSS up to the lane's pins (6.2 mV and 5.9 mV at 0.7 V; on
release-3's figures 0.90% and 0.84%). The
figures rest on estimates (section What rests on estimates), and glitch power
is left out because the activity comes from a run without cell delays.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
through a two-flop synchronizer in that domain. The flip-flops take a
synchronous reset from a pipelined reset tree, so the domain's clock must run
while its reset acts. The bench applies core resets as short as 1 ns, which
the synchronizer stretches. No port accepts a transfer while the logic behind
it is in reset.

==============  ==================================  ===============================
reset           from assertion to release           after release
==============  ==================================  ===============================
``rst_core_n``  Lock, rule states, configuration    A core-in-reset flag stays set
                and counters are reset; SRAM        until 36 clk_core cycles after
                contents are kept. ``rx_data`` and  ``rst_core_n`` rises at the
                ``trig_in`` are ignored.            port, and the pclk side sees
                ``tx_data`` and ``trig_out`` keep   it end two pclk edges later.
                their values for two clk_core       Until then an APB transfer
                edges after ``rst_core_n`` falls    ends with ``apb_pslverr`` and
                and are zero from the third. A      does nothing. The next
                transfer in flight ends with        transfer, even in the first
                ``apb_pslverr`` unless the core     cycle after the flag ends,
                had already answered it; a write    completes. The transmitter
                that had reached the core may have  sends IDLE codewords until
                taken effect before the reset.      lock.
``preset_n``    The pclk side of the bridge is      A transfer that starts in the
                reset. ``apb_pready`` can still be  first pclk cycle, in either
                high in the pclk cycle after the    phase, completes.
                first pclk edge after ``preset_n``
                falls and is low from the second,
                so no transfer is accepted or lost
                at the release. Configuration,
                counters and SRAMs keep their
                contents. A cut transfer is
                completed by the core if its
                request had reached it, and is
                never performed twice.
==============  ==================================  ===============================

No order is required between the two. At power-up both resets are asserted
with both clocks running and released in either order. A transfer that
starts within about 40 ns (ten pclk cycles) of the rise of ``rst_core_n``
ends with ``apb_pslverr`` and does nothing, so software repeats a refused
transfer or waits. SRAM contents are unknown after power-up, and a
core reset disables all rules, so software writes a rule's entries before it
enables the rule.

Scan hookup
-----------

Full scan has 16 chains. Chains 0 to 14 hold the clk_core flip-flops,
balanced within 10%, and chain 15 holds the pclk flip-flops. Every chain
starts at ``scan_in[i]`` and ends at ``scan_out[i]``. The scan flip-flops have
only an inverted output, so a chain of odd length inverts from input to
output. The SRAMs are on no chain, and no chain ends on a synchronizer's first
stage. A register may store the complement of its RTL value (the polarity
step after synthesis chooses this where it saves an inverter), and it then
also takes the complement of its reset value.

=======  ========  ===============  =======
chains   clock     flip-flops each  inverts
=======  ========  ===============  =======
0 to 14  clk_core  884 or 885       at 885
15       pclk      95               yes
=======  ========  ===============  =======

The lengths are those of the release 1.3 layouts of run signoff-6: 884 on
chains 2, 4, 6, 8, 10, 12 and 14 and 885 on the other clk_core chains
(release-3 had 882 or 883). The 3,537 registers behind the clock gates from
synthesis stay on their chains. The order of every chain is in
the hand-off view ``jam_lane_scan_chains.tsv``, which the ECO keeps. Chain 15
is shifted by ``pclk`` and must stay on that clock, because the two clocks are
asynchronous in both modes.

During shift ``test_mode`` and ``scan_en`` are high, both clocks run at
100 MHz (10 ns), and each scan port has 40% of the period (4.0 ns) from the
mean arrival. Both resets must be held released (high) for the whole shift,
because in test mode the reset synchronizers pass the reset ports straight to
the reset trees and a moving reset would clear the chains. Every clock gate,
the RTL's 21 and the 275 from synthesis, takes its test enable from
``scan_en``, so gated flip-flops shift too; ``scan_en`` must therefore be high
for every shift edge, and it is timed in shift mode to every scan select and
gate test enable (4.0 ns budget, both domains). The shift mode's capture
cycles at 10 ns, with ``scan_en`` low, are timed by the same mode; capture at
the functional clock is not. On the release 1.3 layouts sign-off gave shift
setup +499.4 ps at SS and hold +8.0 ps at FF in the base (run signoff-6), and
the own scan shift simulation passed through all 16 chains on the placed and
routed base netlists, with its planted faults (a gate's test enable held low
among them) caught.

Revisions
---------

Two revisions are delivered. Those of release 1.2 were signed off in the
release run release-3; those of release 1.3 were signed off whole in run
signoff-6 at 5c96134, and their release run is still to come. The ECO
revision is the production stepping: a script on the base routed layout that
raises the hold uncertainty to 10 ps at every corner and holds signal nets to
80 ps of transition, with clock nets at 100 ps. It keeps ports, logic, clock
tree, clock gates, pins, pin order and outline, which sign-off's frozen check
confirms. The abstract is the same for both, while the netlist, parasitics,
timing views and GDS differ. Production takes the ECO revision, and
engineering samples may take the base.

==================================  ==================  ==================
figure (release 1.3, signoff-6)     base                ECO
==================================  ==================  ==================
hold uncertainty                    6 ps                10 ps
signal transition limit             100 ps              80 ps
setup slack, func SS                +63.1 ps            +68.6 ps
hold slack, func SS, TT, FF         +20.6, +13.5,       +16.6, +9.5,
                                    +8.0 ps             +4.0 ps
instances changed                                       25 (14 resized or
                                                        swapped, 5 slew
                                                        buffers added, 9
                                                        moved, some of
                                                        them resized)
instances moved                                         9 (0.012%)
hold buffer share of cell area                          2.57%, none added
==================================  ==================  ==================

In release-3 the same figures were +95.0 ps of setup in both, hold of +17.4,
+12.0 and +7.4 ps in the base and +13.4, +8.0 and +3.4 ps in the ECO, with 21
instances changed and 4 moved.

Release 1.2's two revisions were signed off in one ``make signoff`` from a
clean checkout of b8c8553 (release-3), which also built the hand-off views of
each, and release 1.2 is rebuilt from that commit.
Release 1.1 (commit 5b3a5de, release-2) had the tree of the tree builder,
with a mean arrival of 288.2 ps at SS, and is rebuilt from that commit.
Release 1.0 (commit 25acf0c, release-1) had a die of 329.130 x 220.860 um and
is rebuilt from that commit.

Hand-off views
--------------

``make handoff`` writes the base revision's views to ``build/handoff/`` and
``make handoff-eco`` the ECO revision's to ``build/handoff/eco/``, each from
its routed database. ``make signoff`` builds them beside each revision's
sign-off: those of the release 1.3 layouts were built in run signoff-6 at
5c96134, and the release run rebuilds them from a clean checkout. The gated
registers appear in the scan chain order like the others; the clock gates are
on no chain.

========================  ====================================================
view                      contents
========================  ====================================================
``jam_lane.gds``          layout, with the SRAMs as empty cells, since the kit
                          has no layout for them
``jam_lane.v``            netlist, without taps, decaps and fillers
``jam_lane.spef``         extracted parasitics of the routed layout
``jam_lane.def``          routed layout
``jam_lane.odb``          routed database
``jam_lane.lef``          abstract (section The abstract)
``jam_lane_scan_chains``  order of the flip-flops of every scan chain, from
``.tsv``                  scan input to scan output, with each register's
                          name, whether the cell stores its value or its
                          complement, and whether the register's value is the
                          bit applied at ``scan_in`` or its inverse
``jam_lane_slow.lib``     timing view at SS, functional mode
``jam_lane_typical.lib``  timing view at TT, functional mode
``jam_lane_fast.lib``     timing view at FF, functional mode
``jam_lane_func.sdc``     functional constraints as read on the routed
                          layout, each port budget with ``-reference_pin`` on
                          an inner clock pin near the tree's mean arrival
``jam_lane_shift.sdc``    shift constraints, likewise
``timing/``               a report for each mode and corner on extracted
                          parasitics (``jam_lane_func_slow.rpt`` and so on):
                          setup and hold slack by path group and the worst
                          paths of each group
``eco.rpt``               ECO folder only: instances changed and moved, and the
                          hold-buffer share
========================  ====================================================

Each timing view is written in a separate session with one corner loaded,
from the constraints without ``set_driving_cell``, so the top's drivers
set the input slews. The constraint files name inner pins, so they serve the
flat netlist with its SPEF, and a top that times the lane by its timing views
does not read them. The corners map to the ASAP7 libraries as follows.

======  ========  ==================  ==================================
corner  view      ASAP7 libraries     conditions
======  ========  ==================  ==================================
SS      slow      ``*_SS_nldm``       0.63 V, 100 C, setup
TT      typical   ``*_TT_nldm``       0.7 V, 25 C, power and IR drop
FF      fast      ``*_FF_nldm``       0.77 V, 0 C, hold
======  ========  ==================  ==================================

Each corner loads the AO, INVBUF, OA, SEQ and SIMPLE libraries in RVT, LVT
and SLVT. The SRAMs use the kit's typical views at all three. ASAP7 has
one set of extraction rules, so one SPEF serves all three corners.

What rests on estimates
-----------------------

The kit's SRAM views are typical only, so timing derates them by 10% at
every corner, which makes the read 240 ps and the setup and hold 55 ps.
The SRAM figure of the power check holds two parts: the power that each
macro's own Liberty view gives on the workload's activity, and on top of it
the power that the specification states for each SRAM (1.8 mW for each rule
SRAM and 1.0 mW each for the template SRAM and the slip FIFO, 38.0 mW for the
22), which the sign-off configuration adds to every instance. In release-3
the 22 SRAMs came to 107.88 mW: 69.88 mW from Liberty and 38.0 mW stated. If
the stated powers are meant as the macros' whole power, the figure counts
them twice and reads high by the Liberty part. The IR-drop figure is computed
at the same power, so it carries both parts too; the SRAMs drew 79% of the
lane's power in release-3, so on that reading the drop would be
correspondingly lower. Timing through the SRAMs, the power figure and the IR drop
figures are therefore estimates, in both revisions, and the timing views and
reports carry the same derates.
