First synthesis and the rule count
==================================

The first synthesis of the whole RTL ran at the slow corner with RVT first and
LVT and SLVT allowed, registers kept, at three rule counts. The counts are
standard cells, macros aside (the synthesis cell report of each run).

=====  ======  =========  ==========  ==========  ==============  ===========
RULES  cells   registers  inverters   buffers     cell area um2   macro area
=====  ======  =========  ==========  ==========  ==============  ===========
16     43,851  11,621     9,068       345         6,691           23,408
18     47,010  12,504     9,816       382         7,147           25,684
20     49,579  13,340     10,231      404         7,563           28,436
=====  ======  =========  ==========  ==========  ==============  ===========

Each rule unit adds about 1,290 cells. RULES = 20 comes nearest the planned
50,000 cells, so the lane is built with 20 rule units and 22 SRAM macros from
here on. The synthesis estimate met the 888.888 ps clock at every count, by
1 to 5 ps of spare time, which is how the synthesis tool trades slack for
area.

About a fifth of the cells are inverters. The scan flip-flops of the kit have
only an inverted output, so every register is mapped to a flip-flop with an
inverted output and an inverter restores its polarity for the equivalence
check.

At RULES = 20 the outline from 52% starting utilization at 1.5:1 is a core of
324.8 x 216.5 um, with a band of 48.5 um between the SRAM rows.
