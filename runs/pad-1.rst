pad-1: padding around the RS encoder
====================================

Placement pads the RS encoder's cells by four sites on each side. The padding was added for a drop of 6.8%
in the placement estimate, which ir-1 traced to the estimate's activity rather than to the grid, so it was
taken out for one run on the same netlist (the RTL of the APB read fix) to see whether it still earns its
room.

Without it the encoder's paths from the scrambler became the worst of the layout::

    Startpoint: u_transmit.u_scrambler.out_data[69]$_DFF_P_
    Endpoint: u_transmit.u_rs_encoder.out_codeword[286]$_DFF_P_
              32.80   slack (MET)

With it they stood at +57.4 ps behind a trigger input at +54.2 ps. The padding stays, with its new reason.

====================================  ==============  ==============
figure (flow, extracted)              no padding      padding
====================================  ==============  ==============
setup slack, slow                     +32.8 ps        +54.2 ps
hold slack, fast                      +6.8 ps         +8.6 ps
hold buffers                          3,470           2,836
global route wire                     963,620 um      988,962 um
pins over 80 ps (slow)                4               4
static drop VDD / VSS (ir.tcl, TT)    0.70 / 0.75%    0.68 / 0.68%
====================================  ==============  ==============

One draw each, so the figures carry the spread of a placement.

The layout with padding is route-5. Sign-off read it at +53.1 ps setup and +8.6 ps hold, with clock skew
26.9 ps, port skew 12.9 ps and clock pin slew 26.0 ps; power and ir stopped as on route-4.
