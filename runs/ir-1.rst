ir-1: static drop of the grid
=============================

The placement estimate of ``flow/ir.tcl`` (slow corner, the timer's propagated default activity, SRAMs at
their budget) read 5.3% on VDD and 5.6% on VSS at RULES = 20, against an average drop of 1.7 mV::

    Worstcase IR drop: 3.35e-02 V
    Average IR drop  : 1.69e-03 V
    Percentage drop  : 5.32 %

The drop map has one spot, 22 by 8 um at (236, 122) um in the band, over the RS encoder. Its 338 cells were
each given up to 0.11 mW, mostly gates that timing repair had rebuilt in the encoder's XOR trees. The timer
adds the toggle densities of an XOR's inputs, so deep in a parity tree a net toggles many times a cycle,
which no real gate does. Setting the resistance of one layer at a time to nothing located the drop in the
rails between M5 stripes::

    ========  ==========  =========
    layer     worst (mV)  mean (mV)
    ========  ==========  =========
    none      33.5        1.69
    M1        5.2         1.59
    M2        8.9         1.58
    M5        19.1        1.17
    M6        18.0        1.37
    M7        18.5        0.55
    V2 to V7  31.3-32.9   1.58-1.65
    M8        33.5        1.68
    ========  ==========  =========

The M2 to M5 via stacks (1x3, 1x2 and 1x2 cuts under every stripe crossing, 370 in the 20 um window over
the spot against 333 elsewhere) and the M8 straps take little of it. The cause is the estimate's current,
not the grid. With every net bounded to half a transition per cycle, as scrambled data toggles at most, the
spot over the RS encoder went away, the worst pin became an SRAM clock buffer, and the same grid read:

==============================  ============  ============
case                            VDD           VSS
==============================  ============  ============
placed, propagated activity     5.32%         5.57%
placed, bounded, TT             0.70%         0.65%
routed (route-4), bounded, TT   0.70%         0.75%
routed (route-4), 1.0, TT       1.08%         1.16%
routed (route-5), bounded, TT   0.68%         0.68%
==============================  ============  ============

The row at 1.0 gives every net a transition in every cycle, the most that a net without glitches makes.

The grid stays as it is (M5 0.12 um at 2.16 um, M6 0.288 um at 2.7 um, M7 0.544 um at 10.8 um, M8 1.6 um
at 21.6 um). ``flow/ir.tcl`` now takes the typical corner and the bounded activity.

Unchecked: sign-off's own drop, which needs the workload to run on the final netlist (route-4). The figures
rest on a typical-only SRAM model and an assumed activity, so they are estimates. The M6 stripes cover a
fifth of the layer (two of 0.288 um every 2.7 um), and global routing filled 25% of M6's capacity without
overflow, so no track was handed back.
