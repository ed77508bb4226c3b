RTL freeze
==========

The RTL is frozen at commit 3315df3, the last change to ``rtl/`` and
``macros/``. Every later commit leaves both folders as they are. The whole
sign-off run signoff-1 judged this RTL on the routed layout route-5 (see the
record of that run), and none of its results called for another RTL change.
A change after the freeze needs a reason from a report, a review finding or a
failing test, and is recorded here.

Outline
-------

The outline follows from the synthesized areas at 52% starting utilization
and an aspect ratio of 1.5. Areas are cell footprints from the synthesized
netlist with RULES = 20 (``build/flow/floorplan/floorplan.rpt``, written by
``flow/floorplan.tcl``). Macro areas are the LEF outlines.

====================================  ==================
figure                                value
====================================  ==================
standard-cell area, synthesized       7,561.7 um2
macro area, 22 macros                 29,025.9 um2
core area needed at 52%               70,361 um2
core area as built                    70,334 um2
core (width x height)                 324.810 x 216.540 um
starting utilization                  52.02%
core margin on each side              2.16 um
die (width x height)                  329.130 x 220.860 um
band between the SRAM rows            48.54 um
====================================  ==================

The macros are 20 rule SRAMs (fakeram_256x128, 16.72 x 84.0 um), the
template SRAM (fakeram_256x64, 16.72 x 42.0 um) and the slip FIFO
(fakeregfile_64x64, 8.36 x 28.0 um). The core height is rounded to whole
rows of 0.27 um and the width to whole sites of 0.054 um, which gives the
0.02 points above 52%.

The figures come from the flow of the whole sign-off run signoff-1, and equal
those of the first synthesis at RULES = 20 (synth-1) within 2 um2.
