cts-2: the clk_core tree rebuilt
================================

Release 1.1 clocked its 13,241 clk_core registers 272 to 309 ps after the
``clk_core`` pin at SS (mean 288.2 ps, release-2). This record takes that tree
apart stage by stage, derives the floor that the pin, the layers and the cells
allow, and follows the tree of ``flow/clock_tree.tcl`` through the layouts
that decided it. Stage figures come from ``flow/clock_tree_report.tcl``
(``clock_tree.rpt`` of the CTS and route stages): late arrivals at SS on the
extracted routed layout, with a stage's wire delay counted from its driver's
output to its latest load. Insertion, skew and slew come from the own clock
report (``clocks.rpt``), which takes the mean of early and late arrival at
each register.

The tree of release 1.1
-----------------------

The tree builder built it with BUFx12 cells, a BUFx24 root, ``-max_skew 0``
and the SRAM clock pins taken off the tree and hung on it afterwards::

    stage drivers cells                       fanout   sinks  wire_um      output_ps          cell_ps         wire_ps
    1     1       BUFx24_SL:1                 1/1/1    0      77           30.6               24.9            6.4
    2     1       BUFx12_SL:1                 1/1/1    0      74           64.0               27.0            7.1
    3     1       BUFx24_SL:1                 3/3/3    0      196          101.0              30.0            10.6
    4     3       BUFx12_SL:3                 2/3/4    0      149/160/179  140.3/143.1/147.6  31.2/33.4/36.0  11.5/11.8/12.0
    5     9       BUFx12_SL:8 ICGx1_R:1       1/3/5    0      0/96/194     178.2/188.2/212.1  28.0/35.0/52.6  0.1/6.4/12.1
    6     26      BUFx12:17 ICGx1:8 BUFx24:1  1/2/6    1      0/43/156     210.3/228.4/252.9  25.4/34.1/43.7  0.1/2.9/13.5
    7     50      BUFx12:30 ICGx1:12 BUFx24:8 1/6/13   0      0/63/176     247.3/260.8/295.6  23.4/33.3/40.8  0.1/4.2/15.9
    8     321     BUFx12_SL:310 BUFx24_SL:11  1/35/58  11017  3/50/89      276.5/303.3/331.5  22.8/35.3/44.3  0.9/3.0/6.5
    9     103     BUFx12_SL:103               1/22/52  2248   4/29/88      307.9/317.4/324.0  26.7/29.7/36.5  0.7/1.7/4.8

    leaf_nets 411 sinks_per_leaf 1/32/58
    clock_buffers 494 area_um2 119.73

(minimum, mean and maximum; 494 clk_core buffers, and 7 more in the pclk
tree.)

- Stages 1 and 2 have a fanout of 1. The root stands at the west pin, and the
  builder repeats the 150 um way to its first branch point (x = 152 um) once,
  halfway.
- Stages 3 to 7 branch two to four ways each, with 150 to 200 um of wire a
  stage, until the builder reaches its sink clusters. The leaves aim at a
  slew of 37.5 ps at the registers (LPN-0154, the libraries' pace), so a leaf
  drives 32 registers on average and the tree has 411 leaf nets.
- The builder takes the 21 clock gates as sinks and clusters them under leaf
  buffers of their own, ``clkbuf_leaf_0`` to ``clkbuf_leaf_9``, which stand at
  stages 4 to 6. ``clkbuf_leaf_0`` (stage 4) drives three tree buffers and the
  insert unit's gate, so a leaf buffer sits in the middle of the tree.
- The gates are the ICGx1 of the RTL's wrapper. At SS an ICGx1 takes 55 ps and
  gives a 103 ps edge into 10 fF, so the builder puts one BUFx12 behind each
  gate (fanout 1) and the leaves behind that. The gated registers sit one stage
  deeper than the others (stage 9), and the builder balances everything else
  to them.
- Each of the 23 SRAM clock pins hangs on a BUFx12 of its own beside the pin, a
  sibling of the nearest leaf. The template SRAM is gated with the insert unit
  and hangs on that gate's net.

The number of stages is thus set by the leaf slew aim, the two- to four-way
branching, the two trunk stages and the extra stage below the gates.

The builder's options
---------------------

On the placement of release 1.1, the builder was run with other options and
judged at the CTS stage on the placement estimate (SS, mean of the register
arrivals; the stock tree reads 325.3 ps there against 288.2 ps routed):

=====================================================  =========  =========  =======
builder run                                            mean (ps)  skew (ps)  buffers
=====================================================  =========  =========  =======
release 1.1 options                                    325.3      42.9       494
``-max_slew 50``                                       326.0      33.5       473
``-max_slew 50``, clusters of 64 within 60 um          336.5      39.9       469
clock wires priced on M7, or 150 um between buffers    325.3      42.9       494
BUFx24, BUFx16f and BUFx12 to choose from              307.6      42.8       420
the same, with every gate an ICGx8DC                   299.2      24.4       395
the same, with ``-max_slew 50``                         289.7      40.8       387
own trunk to the middle, builder below it              335.1      174.4      479
=====================================================  =========  =========  =======

Larger clusters and a looser slew aim leave the depth at nine. Stronger cells
and gates take 18 to 26 ps off, still seven to eight stages deep. A trunk of
the project's own with the builder below it (``-clk_nets``) builds the gated
branches as separate trees and leaves them 140 ps late, as the closing notes
of the sign-off help warn.

The floor
---------

The ``clk_core`` pin stands on the west edge at y = 110 um, and the register
mass (13,336 flip-flops) has its centre at (170, 106) um in a core of
324 x 216 um, so the furthest registers lie about 430 um of wire from the pin.
Signal wires keep to M1 to M7, and the router refuses wider wires on M6 and
M7 (DRT-9973: the cuts under them would have to widen), so the upper clock
nets run at the layers' own width with twice the spacing, at about 12 ohm/um.
Every clock pin, buffer inputs included, must see an edge of at most 60 ps at
the typical corner. On the routed layouts below, one BUFx24 driving 160 um of
M6 to two to four loads gave 70 to 79 ps at the far end, and 85 to 115 um gave
55 to 63 ps, so one net can reach about 110 um from its driver.

The way from the pin to the furthest registers thus takes at least four
driven wire stages: two to the middle of the core, 164 um from the pin, and
two from the middle to the furthest regions, about 220 um further. Two more
stages spread the clock to the sinks: 13,266 clock pins in leaves of about 35
(BUFx12 at about 42 ps and a 49 ps edge into 48 pins at SS), and about 60
region buffers and gates that drive some ten leaves each. That is six cell
stages. On the kept layout they take, late at SS, 25 + 13, 31 + 11, 30 + 13,
31 + 8, 24 + 5 and 34 + 3 ps (cell + wire), 228 ps at the leaf outputs on
average, or 213 ps as the mean of early and late arrival at the registers (the
own clock report's figure). With the wire of each stage at its least, about
100 um a stage on the way to the furthest regions, and the cells as they
are, the same six stages come to about 205 to 210 ps. A five-stage tree with a 160 um trunk (the
second attempt below) is no faster, since the long stages' wire delay grows
with the square of their length, and it breaks the edge limit. The 200 ps aim
therefore lies below what this pin, these layers and the 60 ps edge allow
with a balanced tree.

Attempts
--------

Each line is a layout taken through routing from the same placement, with
the tree of that attempt. Figures come from the routing stage's clock report
(SS, extracted; edges at TT).

=======================================================  =========  =========  ===============
tree                                                     mean (ps)  skew (ps)  clock pins over
                                                                               60 ps at TT
=======================================================  =========  =========  ===============
release 1.1: the builder's nine levels                   288.2      37.0       0
five levels: 163 um trunk to the middle, eight branch    216.1      32.9       18 (to 79 ps)
buffers at their groups
six levels: trunk cut halfway, branch buffers halfway    208.5      44.6       21 (to 80 ps)
to groups of equal count
the same, cells sized on global routes to even out       211.4      45.9       8 (to 83 ps)
the leaves' arrivals
six levels: groups by place within 70 um, branch         212.4      38.2       1 (62 ps)
buffers where the longer half is shortest (BUFx16f
leaves)
the same with BUFx12 leaves and ICGx5 gates              212.4      48.2       0
BUFx12 leaves, ICGx8DC gates, nodes within 50 um of      214.3      41.5       0
their branch buffer
kept: no driver of fanout 1 but the SRAM branches        213.4      36.7       0
=======================================================  =========  =========  ===============

Three well-founded attempts were made at the 200 ps aim. Five levels (the
second line) reached 216 ps, but its 163 um trunk and the 150 um centre nets
gave 72 to 79 ps edges, over the 60 ps limit. Six levels with the branch
buffers halfway (third and fourth lines) came nearest, at 208.5 ps, but their
far branches and centre nets broke the edge limit again and the equal-count
groups left the registers 45 ps apart; sizing cells on the global routes to
even them out did not converge (the worst leaf stayed 28 ps from the mean after
two rounds) and cost 3 ps of insertion. Grouping the nodes by place and
cutting each way into equal halves (the last four lines) meets the edge and
skew limits at 212 to 214 ps. The aim stays open at 213.4 ps, against a floor
of about 205 to 210 ps that the pin position, the M6 and M7 resistance and the
60 ps edge set.

The tree of this release
------------------------

``flow/clock_tree.tcl`` builds the clk_core tree from the placement in six
levels, and the tree builder builds only the pclk tree. The SRAM clock pins
still come off the tree first and hang on it afterwards, each on a BUFx12
beside its pin whose parent is the nearest leaf's driver. The template SRAM's
nearest leaf lies 100 um away among the skid buffer's registers, so its
buffer stands halfway between the insert unit's gate and the SRAM.

=======  =============================  ===============================================
level    cells                          placed
=======  =============================  ===============================================
root     1 BUFx24                       beside the west pin
trunk    4 BUFx24                       halfway to the middle of the core
centre   11 BUFx24                      at the middle, two or three branch buffers
                                        each
branch   23 BUFx24                      on the way to their group of nodes
node     42 BUFx16f, 21 ICGx8DC         among their leaves; at most 50 um from their
                                        branch buffer
leaf     377 BUFx12                     among their registers, up to 48 and 60 um
=======  =============================  ===============================================

Registers are cut into 42 regions of equal count, no wider than 100 um, and
each region and each gate's registers into leaves. Nodes are grouped by place
into groups no wider than 70 um, a group of one joins its nearest neighbour,
and each branch buffer stands where the longer of its two halves (from the
middle, and on to its furthest node) is shortest, but at least 90 um from the
middle, so that near groups see about as much wire as far ones. The root,
trunk, centre and branch nets keep to M6 and M7 at twice the spacing, and the
region nets to M5 and M6. The cells and nets of the tree carry the database's
do-not-touch flag, so that later repairs leave them as built. The gates are
ICGx8DC: the rule units' gates stand furthest from the middle, beside their
SRAMs, and with ICGx5 their registers came 15 ps behind the mean.

On the routed layout of the kept tree::

    stage drivers cells                     fanout   sinks  wire_um      output_ps          cell_ps         wire_ps
    1     1       BUFx24_SL:1               4/4/4    0      83           30.9               25.3            13.2
    2     4       BUFx24_SL:4               2/3/3    0      82/84/88     74.5/74.6/74.8     30.4/30.5/30.7  9.4/11.1/12.6
    3     11      BUFx24_SL:11              2/2/3    0      90/105/125   112.2/115.4/117.8  28.3/29.6/30.5  10.8/13.0/18.4
    4     23      BUFx24_SL:23              2/3/4    0      41/62/80     153.1/159.4/166.8  29.3/31.0/33.0  2.7/7.7/13.1
    5     63      BUFx16f:42 ICGx8DC:21     2/6/12   0      9/69/126     180.2/190.1/204.9  19.6/23.8/28.5  0.7/4.7/13.6
    6     377     BUFx12_SL:377             1/35/46  13266  3/50/102     208.5/228.1/246.7  23.3/34.0/42.7  0.1/3.1/23.3

    leaf_nets 377 sinks_per_leaf 1/35/46
    clock_buffers 458 area_um2 118.48

The leaf nets with one sink are the 23 SRAM branches. The clk_core tree has
458 buffers (118.5 um2) against 494 (119.7 um2) in release 1.1, and with the
7 buffers of the pclk tree the layout has 465 clock buffers against 501. The
21 gates take 14.7 um2 against 5.5 um2.

Sign-off figures
----------------

The sign-off command timed the layout of commit 96617bb with ``--only
slack,clocks,electrical,power`` (all items passed), beside release-2:

================================================  ===================  ===================
figure                                            release-2            cts-2
================================================  ===================  ===================
mean clock arrival, SS / TT / FF (ps)             292.1 / 228.0 / 193.9  214.9 / 176.0 / 156.7
skew over the registers at SS (ps)                40.0                 36.9
port registers from the mean (ps, bar 30)         13.7                 17.3
worst clock-pin edge at TT (ps, bar 60)           34.7                 35.9
setup at SS / TT / FF (ps)                        +98.6 / +151.8 / +177.6  +88.0 / +147.6 / +177.0
hold at SS / TT / FF (ps)                         +19.6 / +12.9 / +6.8   +19.1 / +12.9 / +7.5
clock network power, TT workload (mW)             8.58                 9.44
register power, TT workload (mW)                  16.77                16.81
total power, TT workload (mW)                     136.17               137.07
================================================  ===================  ===================

Setup at SS falls by 10.6 ps. The worst paths are still the trigger inputs.
``trig_in[1]`` (+88.0 ps) carries two hold buffers (70 ps at SS) that repair
put on it for its hold at FF, where its capture register stands 26 ps ahead
of the reference register's late arrival at SS. Hold at FF gains 0.7 ps.

The clock network draws 0.86 mW more. By the sign-off power check's figures
per instance, the cells of the tree draw:

====================  ===================  ===================
cells                 release-2 (mW)       cts-2 (mW)
====================  ===================  ===================
leaves                6.72 (399)           6.68 (355 named leaves)
levels above leaves   1.29 (73)            1.17 (39) + 0.89 (42 region)
clock gates           0.03 (ICGx1)         0.17 (ICGx8DC)
SRAM branches         0.48                 0.48
====================  ===================  ===================

The region level and the stronger gates cost more than the fewer upper
buffers save, so the aim of less clock power than release 1.1 is missed.
Smaller region buffers and gates would give some of it back at the cost of
skew (the ICGx5 gates left 48 ps), and the enable registers' gating
(enable-gating-1) would save far more.

The whole sign-off of both revisions then ran on the same layouts with
``--record`` (run signoff-3) and gave SIGNOFF PASS on each, with the static IR
drop at 2.16% on the worst rail as before and DRC and LVS clean. The release
run from a clean checkout is not part of this record.
