cts-4: the clock tree with the gates from synthesis
===================================================

Release 1.3 puts a clock gate from synthesis on every register enable of six
registers or more (674 gates on 3,510 registers, specification section Clocks,
resets and modes). This record follows the trees that were routed to take
those gates as nodes, and gives the tree that was kept. All trees start from
the placement of the gated netlist and differ only in ``flow/clock_tree.tcl``,
``flow/cts.tcl`` and, from tree 7 on, in the second hold pass of the clock
tree and routing stages. The figures come from the routing stage's own clock
report at SS (``route/clocks.rpt``, over the 13,241 clk_core registers) and
its timing report (``route/route.rpt``), on the extracted routed layout.

The aims (release 1.3): mean arrival at most 220 ps, skew at most 40 ps,
every port register within 30 ps of the mean, no clock pin over 60 ps at TT.
Release 1.2's tree (run cts-3) gave 213.3 ps, 34.7 ps, +13.3 ps and none.

How the gates enter the tree
----------------------------

A gate from synthesis stands in place of a leaf: a region buffer drives it and
it drives its registers directly. Synthesis gives one ICGx1 to each enable,
however many registers it has, so the tree script pools the gates by enable,
cuts their registers again by placement into groups of at most 16 within
60 um, and gives each group a gate at its centre, cloning where there are more
groups than gates: 674 gates on 133 enables became 268. A gate is an ICGx2 for
up to eight registers, an ICGx4 for up to twelve, an ICGx5 above, and the
balancing step then resizes gates within ICGx2 to ICGx5 with the leaves.

Trees that were routed
----------------------

Trees 1 to 3b were routed on the same plan before this record was kept; their
figures are those of their routing reports at the time.

======  ====================================================  ======  ======  ========  =========  ======  ======
tree    change                                                mean    skew    worst     TT pins    setup   hold
                                                              (ps)    (ps)    port reg  over 60    SS      FF
                                                                              (ps)      ps         (ps)    (ps)
======  ====================================================  ======  ======  ========  =========  ======  ======
1       gates sized and balanced on the placement estimate    218.5   71.5              44
2       balanced on global routes, one pass                   218.8   55.3              14         +78.3   +6.99
3       two passes, down to ICGx1 and BUFx4f as well                  50.8              285                -0.85
3b      enables of six or more, small groups merged, ten      217.1   53.1              4          +38.9   +5.98
        region loads of twelve
4       branch buffers only up, the RTL's gates keep          215.8   56.5    +30.1     7          +33.2   +5.91
        their cell
5a      4, with three loads a branch at most, no leaf         215.6   52.0    +29.1     2          +59.3   +8.10
        under eight registers
5b      5a, region buffers down to BUFx10                     215.3   52.1    +28.1     18         +57.0   +7.63
5c      5a, leaves of up to 40 registers                      212.8   51.8    +30.4     2          +46.6   +6.52
6a      5a, with the clock pin edge step (55 ps) and the      215.3   51.7    +27.7     1          +46.9   +7.58
        port register step (12 ps, 40 um)
6b      6a, branch buffers down to BUFx12                     217.2   48.1    +27.3     1          +74.0   +4.14
7       6b, edge step at 50 ps, port reach 60 um, hold        217.1   49.0    +27.6     1          +15.9   +7.42
        repaired with scan_en free in one pass
7c      7, region buffers of ten loads at most                216.2   43.8    +23.5     1          +13.1   +7.11
8       7c, regions no wider than 70 um, port window 6 ps     219.5   53.9    +17.0     20         +22.0   +6.06
8a      7c, port window 6 ps                                  216.4   44.1    +21.8     0          +9.4    +6.14
P3      7c without the port register step                     216.5   42.9    +22.5     1          +4.7    +5.93
P4      7c with port window 12 ps, reach 40 um, hold          216.2   42.1    +20.2     1          +66.5   +6.04
        repaired with scan_en held
Q1      kept, with eight region loads at most                 214.5   50.0    +24.5     0          +45.8   +5.02
Q2      kept, with two loads a branch at most                 216.4   48.3    +22.7     1          +59.2   +6.50
Q3      kept, with the edge step at 45 ps                     216.1   42.2    +21.1     1          +38.6   +5.66
kept    P4, with a second hold pass (scan_en free, only       216.2   42.2    +21.3     1          +45.6   +6.21
        ends that miss)
final   kept tree, after the constraints' reset exceptions    215.8   42.6    +22.0     0          +49.9   +7.15
        were settled (commit b469f6d)
======  ====================================================  ======  ======  ========  =========  ======  ======

What the trees showed:

- The arrivals differ between the nodes of the tree, not within them. On tree
  5a the regions' mean arrivals ran from 196.3 to 240.6 ps, and the region
  buffers' inputs alone from 152.8 to 179.4 ps: the late regions sat on long
  branch nets (up to 84 um) that drove three or more BUFx24 region buffers and
  RTL gates, and were already at the largest cell. Sizing a late region up
  loaded its branch further, and sizing a late branch up loaded its centre
  buffer, which is why the two-pass sizing stopped near 50 ps.
- Capping the branch nets at three loads (5a), letting early branches go down
  to BUFx12 (6b) and capping the region nets at ten loads (7c) each took a
  piece off the late end: 56.5, 52.0, 48.1, 43.8 ps. Smaller caps again (Q1,
  Q2) and narrower regions (8) added branch and region buffers whose load on
  the centre buffers made the far ends later, and skew rose.
- On tree 4 the RTL gates of rules 0 and 1 hung on a branch net of five loads
  and saw 64.4 ps at TT; the branch cap removed that. The one pin left over
  60 ps at TT on trees 6a to the kept one was the clock input of the ICGx5
  ``rule[4].u_rule.clockgate$_13``. On tree 7c it stood 45 um from its region
  buffer (``clk_core_region_32``, a BUFx24 whose output edge was 20.5 ps), and
  the wire alone took the edge to 62.6 ps. The global route reads that net
  under the limit of the edge step, even at 45 ps (Q3), so the step does not
  see it.
- The port register step moves a port register to a nearer leaf on the
  global routes' arrivals. It brought the worst port register from +30.1 to
  about +21 ps, but global-route arrivals of single leaves are not accurate to
  a few picoseconds, so it cannot hold the trigger inputs' capture registers
  at the mean (P3, without it, reads the same setup).
- The trigger inputs set setup at SS. Their capture registers sit in the late
  north-west of the tree, so hold at FF needs padding, which costs about twice
  as much setup at SS. When hold was repaired once with ``scan_en`` free (7 to
  P3), the repair also sized down the input buffers of trigger inputs that
  met hold, and setup fell to +4.7 to +15.9 ps. Repaired first with
  ``scan_en`` held and then again with it free, mending only the ends that
  miss, setup is +45.6 ps.

The kept tree
-------------

The kept tree is in commit 0110b86 (with the repair hook of 1e4b59d). The
layout of the release 1.3 record is that of commit b469f6d, whose
constraints differ only in the reset exceptions (review row G15); synthesis
gave the same netlist byte for byte, and the tree script the same steps,
with 270 gates after the cut. On that routed layout (``route/clock_tree.rpt``)::

    stage drivers cells                                        fanout   sinks  wire_um     output_ps          cell_ps         wire_ps
    1     1       BUFx24_SL:1                                  4/4/4    0      82          30.9               25.3            12.8
    2     4       BUFx24_SL:4                                  4/4/5    0      83/86/90    74.1/74.2/74.3     30.5/30.5/30.6  13.2/14.8/16.5
    3     18      BUFx24_SL:18                                 2/2/3    0      75/99/134   117.5/120.2/122.8  30.2/31.2/32.1  7.0/11.1/15.4
    4     37      BUFx16f_SL:8 BUFx12_SL:19 BUFx24_SL:10       2/2/3    0      15/48/82    152.4/159.9/168.7  24.2/28.6/32.1  0.8/5.5/15.4
    5     82      BUFx12_SL:34 BUFx16f_SL:12 BUFx24_SL:15      3/7/13   0      18/59/112   177.8/192.4/215.6  19.9/26.9/34.9  1.6/4.7/16.3
                  ICGx8DC_SL:21
    6     555     ICGx2_SL:121 ICGx4_SL:57 ICGx5_SL:92         1/24/48  13266  3/39/132    213.2/231.3/257.6  22.9/34.7/43.9  0.3/2.5/22.1
                  BUFx6f_SL:51 BUFx8_SL:136 BUFx10_SL:23
                  BUFx12_SL:73 BUFx16f_SL:1 BUFx24_SL:1

    leaf_nets 555 sinks_per_leaf 1/24/48
    clock_buffers 406 area_um2 93.49

Stage 6 holds the 270 gates from synthesis, the leaf buffers and the 22 SRAM
clock buffers. The tree has 406 buffers in 93.49 um2 against release 1.2's 458
in 96.08 um2, since the gates stand in place of leaves.

Own clock report on that layout::

    slow    clk_core registers 13241 insertion_ps 197.7 to 240.3 skew_ps 42.6
    slow    clk_core mean_arrival_ps 215.8 port_registers 86 worst_offset_ps +22.0 pass
    typical clk_core registers 13241 insertion_ps 158.7 to 200.7 skew_ps 42.0
    typical clock_pins_over_60ps 0
    fast    clk_core registers 13241 insertion_ps 139.0 to 182.2 skew_ps 43.2

Open: skew at SS is 42.6 ps against the aim of 40 ps, after the attempts
above; what limits it is the load that the far branches and regions put on
the centre buffers, which sizing alone cannot undo. The one gate clock input
over 60 ps at TT on the earlier layouts is under it on the final one, by the
layout's variation rather than by a fix: the edge step still does not see
that net on the global routes. Sign-off's clock check, which holds
the registers' clock pins to 60 ps at TT and the port registers to 5% of the
period, is a separate figure (release record).
