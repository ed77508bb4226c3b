cts-3: clock power of the rebuilt tree
======================================

The tree of cts-2 met its insertion, skew and edge aims but drew 9.44 mW in
the sign-off power check at TT, over release 1.1's 8.58 mW. This record finds
where that power goes, follows the trees that were routed to bring it down,
and gives the tree that was kept. All trees start from the placement of
commit 67b4a7b and differ only in ``flow/clock_tree.tcl`` and
``flow/cts.tcl``.

The power of the clock cells comes from ``make clock-power``
(``flow/clock_power.tcl``): the router's timer at TT on the extracted routed
layout, with every clock net toggling twice a cycle and every gate open.
Sign-off's power check reads the workload's activity, and on the cts-2 tree it
gave 9.44 mW where this report gives 10.58 mW, so the aim of 8.58 mW is about
9.62 mW here. Insertion, skew and edges come from the routing stage's own
clock report at SS, setup and hold from the routing stage's timing report.

Where the power goes
--------------------

On the cts-2 tree::

    level     cells    internal_mw   switching_mw   total_mw
    root          1          0.017          0.011      0.028
    trunk         4          0.081          0.038      0.118
    centre       11          0.214          0.113      0.326
    branch       23          0.459          0.232      0.691
    region       42          0.466          0.429      0.895
    gate         21          0.131          0.148      0.279
    leaf        355          2.756          4.954      7.709
    macro        22          0.178          0.328      0.506
    pclk          7          0.013          0.013      0.027
    all                      4.315          6.265     10.579

The leaves draw 7.7 of the 10.6 mW. Of their 4.95 mW of switching, about
3.7 mW charges the 13,266 register clock pins (about 0.5 fF each) and the
rest the leaf wires, which no choice of tree removes. Their internal power,
2.76 mW or 7.8 uW a BUFx12, is what a tree can save: fewer leaves, or weaker
ones. A BUFx8 draws 4.4 fJ a transition against 6.6 fJ for a BUFx12 at a
46 fF load, and a BUFx10 5.5 fJ at the same delay as a BUFx12.

Trees that were routed
----------------------

===========================================  ==========  =========  =========  ==========  ===========
tree                                         clock cells mean (ps)  skew (ps)  pins over   setup SS
                                             (mW)                                60 ps, TT   (ps)
===========================================  ==========  =========  =========  ==========  ===========
cts-2: 377 BUFx12 leaves, up to 48 registers 10.58       213.4      36.7       0           +91.1
and 60 um
a: leaves up to 64 registers and 70 um       9.67        215.5      42.7       4 (63 ps)   +88.8
b: leaves up to 80 registers and 85 um       9.08        217.4      46.6       33 (66 ps)  +89.0
c: BUFx8 leaves                              9.55        216.6      40.1       0           +91.5
d: BUFx8 leaves up to 40 registers, BUFx10   9.82        213.5      41.5       0           +78.5
above
e: BUFx8 leaves, region buffers by           9.56        217.7      39.4       0           +42.1
estimated arrival
f: as e, late leaves BUFx12                  9.71        217.4      37.1       0           +81.9
g: as e, late leaves BUFx10                  9.62        217.5      36.6       0           +84.0
h (kept): as g, branch buffers BUFx16f       9.47        213.3      34.7       0           +83.4
===========================================  ==========  =========  =========  ==========  ===========

Larger leaves (a, b) save the most, but their longer nets spread the
arrivals: the last register of ``clk_core_region_25_leaf_3`` came 10 ps after
its 49-register leaf's output, against 3 ps for the same leaf at 40 registers,
and b's leaves broke the 60 ps edge at the clock pins. BUFx8 leaves (c) save
1.03 mW, but add 4.7 ps to the 272 leaves of 37 to 44 registers against
1.8 ps to the smaller ones, so skew rose to 40.1 ps. Choosing the leaf cell by
register count (d) mixed two cells within the same group of leaves and spread
the arrivals further.

The arrivals differ more between the nodes of the tree than within them. On
the cts-2 layout the regions' mean arrivals ran from 196.8 to 227.4 ps,
earliest where the branch buffer stood near its regions and latest where a
region's leaves lay far from its buffer, and the placement estimate of each
leaf's arrival at the clock tree stage tracked the routed one with a
correlation of 0.93. Trees e to h therefore time the built tree on the
placement estimate and choose cells from it: a region buffer whose registers
are clocked more than 6 ps (estimate) ahead of the mean becomes a BUFx12,
one as far behind a BUFx24, and in f to h a leaf whose last register is
still 15 ps late gets a stronger cell. Sizing the regions alone (e) evened the
nodes but left the late leaves, and its trigger inputs read only +42.1 ps of
setup. The late leaves as BUFx10 (g) cost less than as BUFx12 (f) for the same
skew. With BUFx16f branch buffers (h), which load the centre buffers less and
draw less than the BUFx24, the mean arrival came back to 213.3 ps.

The kept tree
-------------

Tree h is in commit ecf3ab9. On its routed layout::

    stage drivers cells                                        fanout   sinks  wire_um     output_ps          cell_ps         wire_ps
    1     1       BUFx24_SL:1                                  4/4/4    0      83          30.9               25.3            13.5
    2     4       BUFx24_SL:4                                  2/3/3    0      83/84/88    74.8/74.9/75.1     30.5/30.6/30.8  9.4/11.1/12.6
    3     11      BUFx24_SL:11                                 2/2/3    0      90/104/118  112.6/115.9/118.2  28.4/29.7/30.6  11.2/12.7/15.3
    4     23      BUFx16f_SL:23                                2/3/4    0      41/62/80    148.6/154.7/159.5  24.2/26.1/28.7  2.0/7.3/13.2
    5     63      BUFx24_SL:11 BUFx16f_SL:13 BUFx12_SL:18 ICGx8DC_SL:21 2/6/12 0   9/69/126    176.0/186.8/201.3  19.1/25.4/31.8  0.6/4.3/11.8
    6     377     BUFx8_SL:311 BUFx10_SL:44 BUFx12_SL:22       1/35/46  13266  3/51/106    208.3/228.1/244.8  24.2/37.5/44.3  0.1/3.2/23.7

    leaf_nets 377 sinks_per_leaf 1/35/46
    clock_buffers 458 area_um2 96.08

The 22 BUFx12 at the leaf stage are the SRAM branches. The clock cells'
power by level::

    level     cells    internal_mw   switching_mw   total_mw
    branch       23          0.287          0.220      0.507
    region       42          0.505          0.377      0.881
    gate         21          0.130          0.134      0.264
    leaf        355          1.841          4.967      6.808
    all                      3.264          6.202      9.465

=====================================  ===============  ===============
figure                                 cts-2 (67b4a7b)  kept (ecf3ab9)
=====================================  ===============  ===============
clock cells, own report (mW)           10.58            9.47
clock network, sign-off power (mW)     9.44             8.40
mean arrival SS / TT / FF (ps)         213.4 / 174.5    213.3 / 173.5
                                       / 155.2          / 153.6
register arrivals at SS (ps)           193.6 to 230.3   193.7 to 228.4
skew SS / TT / FF (ps)                 36.7 / 32.1      34.7 / 31.3
                                       / 30.6           / 30.2
port registers from the mean, SS       +15.6            +13.3
clock pins over 60 ps at TT            0                0
clock buffer area, clk_core (um2)      118.48           96.08
setup SS / TT / FF, routing stage      +91.1 / +149.5   +83.4 / +146.9
(ps)                                   / +179.1         / +179.9
hold SS / TT / FF, routing stage (ps)  +19.2 / +13.0    +17.2 / +12.0
                                       / +7.5           / +7.3
=====================================  ===============  ===============

The sign-off power figure of the kept tree comes from ``signoff run
--only power`` on its layout (the clock group of its per-instance report).
Setup at SS falls by 7.7 ps on the trigger inputs, whose capture registers
and hold buffers follow the tree (``trig_in[3]``, +83.4 ps). The figures of
both revisions on this tree are recorded in the sign-off runs of the release
(runs signoff-4 and release-3).

What was left unchecked: the cause of tree e's setup loss was not traced,
since the later trees did not repeat it, and trees a to g were not taken to
sign-off.
