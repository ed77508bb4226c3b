clock-gating-1: register clock gating from synthesis
====================================================

Release 1.3 gates the clock of the enable registers, as run enable-gating-1
priced it. This record gives how the gates entered the netlist, what
synthesis made of them by unit beside enable-gating-1's plan, and what the
layout and its power show. The RTL is unchanged since its freeze at 3315df3.

How the gates enter
-------------------

Synthesis infers the gates from the enables of the frozen RTL
(``tools/synth.tcl``, section register clock gating): every enable of six
registers or more gets an ICGx1 in place of its registers' hold muxes, with
its test enable tied low, which the scan swap then moves to ``scan_en``.
Registers on the gated clock of an RTL gate stay as they are, so no gate
drives another, and the bridge's crossing registers, its pclk registers and
the transmit output register keep their hold muxes (specification, section
Clocks, resets and modes). The clock tree then pools the gates by enable and
cuts them again by placement (run cts-4).

Synthesis takes an enable only where no timing exception lies on its path.
With the constraints of release 1.2, whose reset and crossing bounds started
at every register, it took none. The functional constraints now bound the
resets at the clear pins and the crossing between the two clocks; both bounds
are unchanged in value.

The smallest group is six registers. A gate costs about its own clock power
and a clock pin, against a register's clock pin saved in about 97% of cycles
(enable-gating-1), so three registers already repay it, but three or four
registers on an ICGx2 run well ahead of the leaves around them (design
review, finding G6), and 121 registers in such sets are left with their
muxes.

Synthesis and the layout by unit
--------------------------------

Cells are those of the synthesized netlist after the polarity step, with the
22 SRAMs, for release 1.2 (commit b8c8553) and this release. The plan is
enable-gating-1's (three registers or more, at most 64 a gate, on the release
1.1 netlist). Gates from synthesis are one to an enable; the layout's gates
are those of the routed netlist after the tree's cut.

==============  ========  ========  ======  =========  =========  ========  ===========  ==========
unit            cells     cells     plan:   plan:      gates      gates in  gated        enable
                1.2       1.3       gates   enable     from       layout    registers    registers
                                            registers  synthesis                         left
==============  ========  ========  ======  =========  =========  ========  ===========  ==========
rule[*]         23,305    21,596    140     2,480      400        160       2,060        260 + 160
u_apb_bridge    512       477       4       175        6          3         33           142
u_block_lock    15        15        0       12         0          0         0            12
u_descrambler   700       586       1       58         10         4         58           0
u_insert        1,480     1,271     14      415        15         6         81           14 + 320
u_regs          3,160     2,676     20      573        82         30        437          136
u_rs_decoder    4,311     4,364     5       147        27         11        147          0
u_rx_gearbox    921       660       14      285        56         28        280          5
u_transmit      7,616     7,051     12      395        70         25        374          21
u_unpack        1,530     1,487     2       42         8          3         40           2
others          2,284     2,282     0       0          0          0         0            0
total           45,834    42,465    212     4,582      674        270       3,510        592 + 480
==============  ========  ========  ======  =========  =========  ========  ===========  ==========

The second figure of the last column counts the enable registers behind an
RTL gate (the rule units' ``pipe_clk`` and the template clock), which keep
their muxes so that no gate stands behind another. The 592 others are 121 in
sets under six, 328 that launch the rule SRAMs' write data on its two-cycle
path (``u_regs.stage`` and each rule's pending entry), which synthesis leaves
as they are, the 20 bits of ``tx_data``, and the bridge's 143. Synthesis's
674 gates take their enables from 133 nets (several gates often share one
enable net, through buffers and inverters of even count); the tree pooled the
gates of each net and cut them into 270 gates of 6 to 16 registers.

The synthesized standard cells fall from 45,812 to 42,443 (7,466.9 to
7,197.1 um2): logic cells from 25,509 to 21,868 (3,226.8 to 2,807.7 um2),
buffers from 407 to 257, inverters from 6,517 to 6,265, and 674 gates come in
(176.9 um2). The hold muxes that the gates replace give back 3,641 logic cells
and 419.1 um2, against the 600.4 um2 that enable-gating-1 estimated; on the
routed layout of commit b469f6d the 291 gates, the RTL's 21 among them, take
95.2 um2 (run cts-4 for the tree).

Not checked here: the power saving, which the release 1.3 record gives from
sign-off's power check beside release 1.2's.
