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

Register polarity (release 1.1)
-------------------------------

The kit's scan flip-flops have only an inverted output, and synthesis holds
every register to the RTL's polarity, so an inverter restores it wherever the
next stage needs the true value. Synthesis was run again without its polarity
rule, under both register policies: it came out the same, with 10,339
inverters, because it holds a register's complement only where a flip-flop
lacks a set pin. Rebuilding the logic of a netlist whose registers had been
inverted gave 10,675 inverters and 53,359 cells and missed the clock by 24 ps.

The polarity step (``scripts/register_polarity.py``, part of ``make synth``)
therefore works on the synthesized netlist. A register stores its complement
where the inverters after its output can go and its data input takes the
complement without a new cell: an inverter before it is bypassed, its driver
is swapped for the complementary gate (AND2 and NAND2, AO21 and AOI21, XOR2
and XNOR2 and the like), or an AO32 with two joined inputs becomes an AOI22.
Registers of the clock crossing, the synchronizers and the reset trees keep
the RTL's polarity. The step inverts 3,586 registers, listed in
``build/flow/synth/polarity.tsv``. The counts are standard cells from the
cell report of each netlist, RULES = 20.

================  ============  =============  ========
netlist           synthesized   polarity step  change
================  ============  =============  ========
cells             49,576        45,812         -3,764
registers         13,340        13,340         0
inverters         10,281        6,517          -3,764
buffers           407           407            0
cell area (um2)   7,561.7       7,466.9        -94.8
================  ============  =============  ========

The aim was 8,000 fewer inverters. The step reaches 3,764, and the area falls
by less than the inverters' 164.9 um2, because an AOI22 or AOI21 is larger
than the AO32 or AO21 it replaces. The 6,517 inverters that remain are held
as follows (the step's report):

============================================  ========  ==========================================
inverters left                                count     why no polarity removes them
============================================  ========  ==========================================
register loop (hold or count)                 2,869     the register also feeds logic that reads
                                                        its inverted output, and a hold loop
                                                        through a non-inverting mux needs one
                                                        inversion whichever polarity is stored
logic or macro output                         2,244     not at a register: logic, SRAM read data
                                                        and the like
register read in both polarities              1,253     one inverter stays in either polarity
register whose data input costs an inverter   135       the inverter would move to the data input
register kept in polarity                     15        crossing, synchronizer and reset tree
input port                                    1         the inverted ``test_mode``
============================================  ========  ==========================================

The loops and the registers read in both polarities are bounded by the cells
allowed. The inverting forms of the wider complex gates (AOI32, AOI33, OAI33
and the like) exist only in the kit's xp33 sizes, which the flow leaves out.
How the step carries through the layout, and what it saves there, is in the
run record polarity-1.
