route-1: first routed layout against sign-off timing
====================================================

The flow ran from placement with stitched chains through the LVT tree of cts-1, global route, repair, detailed
route and filler to a GDS. Global route ended without overflow and detailed route without violations.
``signoff run --only timing`` then found three faults while slack passed (setup +41.0 ps, hold +7.9 ps)::

    FAIL  electrical   6 of 13 items passed
            fail slew/func/SS: 17 pins over; worst load_slew161825/A 0.3599 ns (at most 0.1), _5189_/A1 0.3585 ns
            fail port_buffers: 8 ports meet logic with no buffer or pad between: preset_n, trig_in[0], trig_in[1], ...
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 66.852 ps (at most 60), u_transmit.u_packer.entry_data[1][10]$_DFFE_PP_/CLK; 40 of 13340 pins over

Causes and fixes
----------------

The 360 ps net is the inverted ``test_mode``, which runs to the reset muxes of both domains, and the 140 ps
pins are scan enables. Case analysis holds both nets constant in both modes, so the repair passed over them
and the flow's own timer reported no slew there. The flow now lifts the case analysis of ``scan_en`` and
``test_mode`` around each ``repair_design``.

No port had a buffer of its own where it met a flop or a gate. ``buffer_ports`` now runs after the chains are
stitched, so the scan ports get one too.

The 40 slow clock pins sat on the leaf that also drove the slip FIFO's two clock pins. An SRAM clock pin loads
25 fF, as much as fifty flops. Each SRAM now gets a buffer of its own, a sibling of the nearest leaf buffer
(same cell, same parent net), placed at its clock pin.

===========================  ==========  ==========
sign-off item                route-1     route-2
===========================  ==========  ==========
electrical                   6 of 13     13 of 13
clock pin slew at TT         66.9 ps     32.1 ps
port skew                    15.3 ps     12.8 ps
setup slack                  +41.0 ps    +28.6 ps
hold slack                   +7.9 ps     +7.7 ps
===========================  ==========  ==========

route-2 failed on other grounds (route-2.rst).
