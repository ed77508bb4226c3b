jam_lane specification
======================

jam_lane is one lane of a storage link exerciser. It sits in one direction of a
SAS-4 24G link, receives the line from the SerDes as 20-bit words at
1.125 GHz, edits the traffic by rule and sends it on as 20-bit words at the same
rate. The exerciser carries 32 lanes, one for each direction of 16 links. The
cross-lane trigger matrix that joins the lanes is outside this block.

The block is one flat level in ASAP7. With its 20 rule units it holds about
50,000 standard cells and 22 SRAM macros. Ports and registers are given
in the jam_lane interface description; this document gives the line format,
the processing and the budgets.

Line format
-----------

Bit order
~~~~~~~~~

``rx_data[0]`` and ``tx_data[0]`` carry the first bit of a word on the line.
Every field below is written with its bit 0 first on the line.

Packets and codewords
~~~~~~~~~~~~~~~~~~~~~

The line is a sequence of 150-bit packets. Two packets form one codeword of
300 bits, which is exactly 15 line words. A codeword is written ``cw[299:0]``
with ``cw[0]`` first on the line.

============  ==================  ============================================
packet        bits                fields
============  ==================  ============================================
A             ``cw[149:0]``       header ``cw[1:0]``, payload ``cw[129:2]``,
                                  FEC ``cw[149:130]``
B             ``cw[299:150]``     header ``cw[151:150]``, payload
                                  ``cw[279:152]``, FEC ``cw[299:280]``
============  ==================  ============================================

The header is read as a 2-bit value ``{cw[1], cw[0]}``. Value 10b marks a data
packet and 01b a primitive packet. Values 00b and 11b are invalid.

The 128-bit payload holds four dword slots. Slot ``i`` is payload bits
``32i+31`` down to ``32i``, so slot 0 follows the header. Byte ``k`` of a
dword is bits ``8k+7`` down to ``8k``.

A data packet carries four data dwords. In a primitive packet, slot 0 always
holds a primitive, and its byte 0 is replaced on the line by the control byte.
Bit ``i`` of the control byte (``i`` = 0, 1, 2) is 1 when slot ``i+1`` holds a
data dword and 0 when it holds a primitive. Bits 7 to 3 are sent as 0 and
ignored on receipt. A primitive packet can therefore carry data after its first
slot, which lets a frame end anywhere in a packet.

Primitives
~~~~~~~~~~

Every primitive has byte 0 equal to BCh, and bytes 3 to 1 give its code. On
receipt a primitive is recognised by bytes 3 to 1 alone, and byte 0 of the
slot-0 primitive is restored to BCh. Codes that are not in the table are
passed on as other primitives. The transmitter sends byte 0 of a primitive in
slots 1 to 3 as BCh, whatever byte 0 it was received or edited with.

========  ==============  =========================================
name      dword           use
========  ==============  =========================================
IDLE      ``4A4A4ABCh``   fill, deletable
ALIGN     ``7B4A4ABCh``   clock compensation, deletable
SOF       ``36B557BCh``   start of frame
EOF       ``D5D5B5BCh``   end of frame
HOLD      ``95AAD5BCh``   flow control
R_RDY     ``4A5595BCh``   receiver ready
ACK       ``353595BCh``   acknowledge
NAK       ``D5B595BCh``   negative acknowledge
========  ==============  =========================================

Only IDLE and ALIGN are deletable fill.

Forward error correction
~~~~~~~~~~~~~~~~~~~~~~~~

Each codeword is a systematic RS(30,26) codeword over GF(2^10) with the
primitive polynomial x^10 + x^3 + 1. A symbol's bit ``i`` is the coefficient of
alpha^i. Line-order symbol ``k`` (``k`` = 0 to 29) is ``cw[10k+9:10k]``.

The 26 data symbols d_0 to d_25 are line symbols 0 to 12 and 15 to 27 in that
order, that is the headers and payloads of both packets. d_j is the coefficient
of x^(29-j). The parity symbols are split two to each FEC field: line symbol 13
is the coefficient of x^3, 14 of x^2, 28 of x^1 and 29 of x^0. The generator is
g(x) = (x + 1)(x + alpha)(x + alpha^2)(x + alpha^3), and the parity is the
remainder of the data polynomial times x^4 divided by g(x).

The decoder corrects up to two symbol errors anywhere in the 30 symbols and
flags a codeword as uncorrectable when it cannot. It finds errors in all 30
symbols and writes the corrections into the data symbols only, since the
parity is recomputed on transmission.

Scrambling
~~~~~~~~~~

The payload bits are scrambled by the self-synchronizing polynomial
x^58 + x^39 + 1. Headers and FEC fields are sent in clear and are skipped by
the scrambler, whose state runs on across packets and codewords over the
payload bits alone. With ``p`` the plain and ``s`` the scrambled payload bit
stream, ``s[n] = p[n] ^ s[n-39] ^ s[n-58]`` and ``p[n] = s[n] ^ s[n-39] ^
s[n-58]``. The transmit scrambler's history is all ones after reset. The FEC
covers the scrambled payload.

Frames and the CRC mark
~~~~~~~~~~~~~~~~~~~~~~~

A frame runs from SOF to EOF. A dword is in a frame when it lies after an SOF
and up to and including the EOF that ends it, so SOF itself is outside and EOF
inside. An SOF inside a frame ends that frame and starts a new one.

The frame offset of a data dword is its index among the frame's data dwords,
from 0 for the first after SOF, held at 255 from the 256th on. Primitives and
data dwords outside a frame have offset 255.

The last data dword of a frame is its CRC: the IEEE 802.3 CRC-32 of the frame's
data dwords before it, taken byte 0 first and each byte least significant bit
first, with an initial value of FFFFFFFFh and the final value inverted (the
Ethernet frame check sequence of the same bytes, written as a dword with the
first byte in byte 0).

EOF can arrive more than a codeword after the CRC, so the receive path marks the
CRC without waiting for EOF. It keeps the running CRC of the frame's data dwords
and marks the data dword that equals it. A data dword equals the running CRC by
chance once in 2^32, so a mark must be confirmed: the first later dword of the
frame that is either a data dword or EOF decides. A data dword cancels the mark,
EOF confirms it, and primitives in between do not decide. An SOF that ends the
frame without EOF leaves the mark undecided, and an undecided mark is
confirmed. Only confirmed marks are passed on, to the rules and to the CRC
update alike.

The unpack unit decides a mark from the rest of its codeword where it can. For
a mark with nothing deciding after it in the codeword, it looks ahead at the
first packet of the next codeword as received, before error correction: its
header, and the first dword descrambled with the corrected history of the
marked dword's codeword. A data packet cancels the mark. A primitive packet
whose slot 0 is EOF confirms it. A primitive packet whose control byte marks
slot 1 as data cancels it. Otherwise the mark is confirmed. The look-ahead bits arrive before the marked
dword leaves unpack, so it costs no latency.

The look-ahead reads only the header, slot 0 and the control byte, and the
design decides every mark as described there. This departs from the rule
above in these known limits of the mark:

- a next packet of primitives only, without EOF, confirms the mark whatever
  follows it;
- a next packet of a primitive other than EOF, then a primitive, then data
  confirms the mark, which the data would cancel;
- a next packet of SOF followed by data cancels the mark, which the SOF would
  leave undecided and so confirmed;
- a next packet with an invalid header confirms the mark, which its
  error-tagged data dwords would cancel;
- a symbol error in the look-ahead bits of the next codeword, which the decoder
  has not corrected yet, can decide the mark wrongly.

Receive path
------------

Gearbox and lock
~~~~~~~~~~~~~~~~

``rx_data`` is registered at the port. The gearbox keeps a bit offset (0 to 19)
and a word phase (0 to 14), which together place the codeword boundary at one of
300 positions, and assembles one 300-bit codeword every 15 cycles. A slip of one
bit moves the boundary one bit later. The codeword is handed on a fixed number
of cycles after its first word arrived, the same for every bit offset.

The lock unit first finds packet lock on the headers, then codeword lock on the
decoder's results.

===========================  ==================================================
state                        rule
===========================  ==================================================
hunting                      a codeword with an invalid header slips one bit;
                             16 codewords in a row with both headers valid give
                             packet lock
packet lock                  4 codewords in a row decoded without the
                             uncorrectable flag give codeword lock, the
                             codeword that gave packet lock counting among
                             the 4; 4 in a row flagged slip 150 bits, to the
                             other packet phase
codeword lock                normal operation
loss                         4 codewords in a row with an invalid header return
                             to hunting from either lock state; 4 in a row
                             flagged return from codeword lock to packet lock
===========================  ==================================================

Counts restart after every slip and every change of state. The codeword in
progress during a slip is not judged.

Decoding and unpacking
~~~~~~~~~~~~~~~~~~~~~~

The decoder computes the four syndromes, solves the key equation directly for
up to two errors, searches all 30 positions for roots of the error locator,
finds the error values by Forney's formula and writes them into the data
symbols. It flags the codeword as uncorrectable when the number of roots found
differs from the locator's degree, and then passes the data uncorrected.
Searching all 30 positions matters: a codeword with one data and one parity
error is corrected, and a lone parity error is found and not flagged.

The descrambler recovers the 256 payload bits of a codeword in one step, with
the previous codeword's last 58 scrambled payload bits as history.

While codeword lock is held, unpack turns each codeword into 8 dwords, packet A
slot 0 first, and passes them on one a cycle. Each dword carries its tag:

==========  ====================================================================
field       meaning
==========  ====================================================================
data        a data dword (otherwise a primitive)
in_frame    lies inside a frame, as defined above
sof, eof    the primitive is SOF or EOF
fill        the primitive is deletable fill
crc         a data dword with a confirmed CRC mark
error       from a codeword flagged uncorrectable or a packet with an invalid
            header
offset      frame offset, 0 to 255
==========  ====================================================================

The four slots of a packet with an invalid header are taken as data dwords with
the error tag. Rules do not match dwords with the error tag, and they pass
unedited. Only matching is masked: an error-tagged SOF, EOF or data dword acts
on the frame state, the frame offset and the running CRC by its contents, and
an IDLE or ALIGN from a flagged codeword is still deletable fill. A packet
whose dwords are all error-tagged keeps its slots' contents; the transmitter
sends such a packet, and any packet holding an error-tagged dword, with header
00b, so the far end sees the fault that this lane could not repair. A fault
that lay only in fill that the slip FIFO dropped does not reach the far end.

When codeword lock is lost, unpack stops, its frame state is cleared, and the
dwords already in the pipeline are sent. No EOF is added, so a frame cut by the
loss is cut on the line too.

Rules
-----

There are RULES rule units, 20 in this build (12 to 20 accepted). Each
owns a 256 x 128 rule SRAM, addressed by the frame offset. An entry holds:

===========  ===============  =====================================
bits         field            use
===========  ===============  =====================================
31:0         value            compare value
63:32        mask             compare mask (1 = compared)
95:64        replacement      replacement dword
127:96       replace mask     1 = bit taken from the replacement
===========  ===============  =====================================

Matching
~~~~~~~~

Every dword is looked up in every enabled rule at its offset. A dword matches a
rule when it has no error tag, its class is selected in the rule's tag select,
and ``(dword ^ value) & mask`` is zero. The classes are: data in a frame without
the CRC mark, data with the CRC mark, primitive, and data outside a frame.

Arming and firing
~~~~~~~~~~~~~~~~~

A rule counts matches only while it is armed, and fires on the match that
brings its count to N, its match count (N = 0 acts as 1). The count then
restarts. A one-shot rule is done after its first fire and stays silent until
it is disabled and enabled again. A repeat rule stays armed and fires on every
N-th match.

================  =============================================================
arm source        armed
================  =============================================================
always            from the enable on
trigger input     from the first dword compared 2 or more cycles after the
                  selected ``trig_in`` bit is sampled high at the port, for good
rule fire         from the second dword after the named rule fires, counted in
                  dwords that reach the rules, for good; the dword directly
                  after the fire is not yet armed, whatever the gap between them
start of frame    from the dword after each SOF up to and including its EOF;
                  the count restarts at every SOF
================  =============================================================

A rule's arming by another rule therefore depends only on dword order, never
on where the frame falls in the codewords. A rule never arms on its own fire.

Operations
~~~~~~~~~~

On a fire a rule proposes its operation, and can pulse one ``trig_out`` bit.

=======  ======================================================================
op       effect
=======  ======================================================================
replace  the dword becomes ``(dword & ~replace mask) | (replacement & replace
         mask)``
delete   the dword is removed
insert   a run of 1 to 8 template dwords is sent before the dword, which follows
         unchanged
mark     nothing: the fire only counts, arms other rules and pulses triggers
=======  ======================================================================

The rule whose operation is taken marks its frame as edited when it asks for
CRC recomputation, and this holds for the mark operation too. A proposal
dropped for a lower-numbered rule and a refused insert mark nothing. The CRC
update replaces the CRC dword of a marked frame with the CRC of the edited
frame.

Frame membership, the fill tag and the CRC update follow the tags that unpack
gave each dword, not the values that the rules made, so replacing, inserting
or deleting an SOF, EOF, IDLE or ALIGN changes none of them.

When several rules fire on one dword, the lowest-numbered rule's operation is
taken and the others are dropped. Every firing rule still counts its fire,
arms other rules and pulses its trigger output.

Disabling a rule takes effect at once: its proposals and trigger pulses are
masked, and its match pipeline and sequence state are cleared within 8 cycles.
Its gated clock runs until they are clear. A rule enabled again starts unarmed
(armed at once for the always source), with a zero count and not done.

Inserts
~~~~~~~

A template entry is 64 bits: bits 31:0 the dword and bit 32 set for a data
dword, clear for a primitive. An insert sends entries ``start`` to ``start +
length - 1`` (modulo 256). An inserted dword takes the anchor dword's in-frame
state, so data inserted in a frame is part of the frame and its CRC, and it is
never deletable fill.

While a run is sent, the dwords behind it wait in an 8-entry skid buffer. An
insert is in progress from its acceptance until the skid buffer is empty again.
An insert proposal is refused, counted, and its dword passed unchanged when:

- another insert is in progress;
- the slip FIFO level, as it stood in the cycle before, plus the run length
  plus 16 would exceed 64, the room kept for the skid buffer and one codeword
  in flight;
- it is anchored after the CRC mark and up to and including EOF in a frame
  that is marked for recomputation (or by a rule that asks for recomputation),
  because the CRC has already been sent. The run's contents are read only
  after the decision, so this holds for primitive runs too.

An end-of-frame insert in a frame with recomputation is therefore anchored on
the CRC dword (tag class data with the CRC mark): it lands before the CRC, and
the recomputed CRC covers it.

Slip FIFO
~~~~~~~~~

The slip FIFO, 64 entries in a two-port register file, absorbs the rate
difference that inserts and packet alignment cause. Its nominal level is the
8 dwords of one codeword, which it holds just before the packer takes them.
At each take the excess is the level before the take less 8. The FIFO then
drops the next deletable fill dwords to reach its input, one for each dword of
excess, until the next take sets the excess again. The level that the take
and the insert room check read counts a dword from the second cycle after it
reaches the FIFO. An accepted insert leaves one empty cycle before its run, so
at the nominal level the packer also fills one slot with IDLE, which the FIFO
later drops. If the FIFO is full a dword is lost and counted.

CRC update
~~~~~~~~~~

After the slip FIFO the CRC update keeps the running CRC of the frame's data
dwords as sent, inserted dwords included and deleted ones excluded. It replaces
the dword with the CRC mark by that CRC when the frame is marked for
recomputation, and counts the replacement.

Transmit path
-------------

Packer
~~~~~~

The transmitter sends one codeword every 15 cycles, a packet every 7.5. For
each packet the packer looks at the next four dwords from the CRC update:

- four data dwords make a data packet;
- a primitive first makes a primitive packet of the next four dwords of any
  type;
- data first, followed by a primitive among the next three, makes a primitive
  packet that starts with IDLE and carries the next three dwords;
- where fewer dwords are ready than the packet needs, IDLE fills the rest.

The next packet's first dword depends on this decision, which the packer closes
in one cycle. A packet holding a dword with the error tag is sent with header
00b.

Scrambler, encoder and gearbox
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The payload is scrambled, the RS(30,26) parity computed, and the codeword sent
as 15 words, ``cw[19:0]`` first.

Codeword phase
~~~~~~~~~~~~~~

While receive holds no codeword lock the transmitter sends IDLE codewords (two
primitive packets of four IDLE each) on its own phase. When codeword lock is
gained it takes its phase from the receive codeword phase, so the latency is
fixed. It does so by ending the current codeword early, once, after any whole
word, and this is the only break in its codeword stream. The scrambler history
runs on across the break, so the far end cannot descramble the payload of the
first codeword after it. That codeword carries the first dwords that unpack
passed after lock (ALIGN on a line whose fill is ALIGN). The far end relocks
after it before any frame can pass, because codeword lock needs at least 19
codewords at the far end and the first frame follows only after this lane's own
codeword lock. During a core reset ``tx_data`` is zero, from the edge given in
the interface description's Resets.

Budgets
-------

Throughput
~~~~~~~~~~

Each cycle 20 bits enter and 20 leave, 22.5 Gb/s at 1.125 GHz. A codeword brings
8 dwords every 15 cycles. The rule pipeline takes one dword a cycle, so it is
busy 8 cycles in 15, and the other 7 carry template dwords and APB access to
the SRAMs. The rule's SRAM is read at most once a cycle, by the lookup or by an
APB access, and a lookup has priority: an APB access waits at most 8 cycles.

Latency
~~~~~~~

The latency is counted from the cycle in which ``rx_data`` holds the first bit
of a codeword to the cycle in which ``tx_data`` holds the first bit of the
codeword that carries its first dword, with no insert pending.

==================================================  ======  =============
stage                                               cycles  running total
==================================================  ======  =============
input register and codeword assembly                17      17
syndromes, key equation, Chien and Forney,          7       24
correction
descramble, unpack, dword queue                     3       27
broadcast, SRAM read, compare, sequence             4       31
merge, insert                                       3       34
slip FIFO at nominal level, CRC update              3       37
packer waits for the codeword's eighth dword,       8       45
assembles
scrambler, RS encoder, transmit gearbox, output     5       50
register
==================================================  ======  =============

The limit is 56 cycles, which leaves 6 in hand. The assembly takes 17 cycles
because a codeword that starts at a bit offset other than 0 spans 16 words,
and the gearbox hands every codeword on after its 16th word so that the
latency does not depend on the offset.

Clocks, resets and modes
------------------------

=========  ========  ===========  ==========  ===================================
clock      port      func         shift       drives
=========  ========  ===========  ==========  ===================================
clk_core   clk_core  888.888 ps   10 ns       everything but the APB side of the
                                              bridge
pclk       pclk      4 ns         10 ns       APB side of the bridge
=========  ========  ===========  ==========  ===================================

The two clocks are asynchronous, and the APB bridge is the only crossing. Each
clock has its own reset, asserted asynchronously and released through a
two-stage reset synchronizer in its own domain. Flip-flops use a synchronous
reset from a pipelined reset tree, because ASAP7 scan flip-flops have no
asynchronous reset. Only control state is reset.

========  =========  ===============  =================================
mode      test_mode  scan_en          clocks
========  =========  ===============  =================================
func      0          0                1.125 GHz and 250 MHz
shift     1          1 to shift,      both 100 MHz
                     0 to capture
========  =========  ===============  =================================

Shift mode times ``scan_en`` as an input at 40% of the shift period, so its
paths to the scan selects and to the clock gates' test enables are checked,
and so are the capture cycles of stuck-at test at the shift clock. Capture at
the functional clock (at-speed test) is not timed.

Full scan has 16 chains: chains 0 to 14 hold the clk_core flip-flops, balanced
within 10%, and chain 15 the pclk flip-flops. The scan flip-flops have only an
inverted output, so every cell inverts the shifted bit. A register may store
its complement (the polarity step after synthesis chooses it where that saves
an inverter), and then holds the inverse of its RTL value and takes the
complement of its reset value. The scan chain order in the hand-off gives each
cell's polarity.

Clock gates are integrated clock gating cells (a latch on the enable and an
AND), each with its test enable from ``scan_en``, so every gate passes every
edge while the chains shift. Two kinds stand in the tree. The RTL's 21 gates
stop each rule's match and sequence pipeline while the rule is disabled, and
the insert path while no insert runs; their enables include the core reset.
Synthesis puts a gate on each register enable of six registers or more in place
of the registers' hold multiplexers: 679 gates on 3,537 registers of clk_core.
A gated register with a synchronous reset takes its gate's clock whenever the
reset is asserted, since synthesis forms the enable from the load condition
and the reset together; a gated register without a reset keeps its value
through a reset, as it did behind its hold multiplexer. No gate stands behind
another: the 480 enable registers on an RTL gate's clock keep their hold
multiplexers. So do 592 others: 121 in enable sets of fewer than six, 328
that launch the rule SRAMs' write data on its two-cycle path (the entry bus
and each rule's pending entry, which synthesis leaves as they are), the 20 bits
of the transmit output register, which loads in nearly every cycle and stays
near the mean clock arrival with the other port registers, and the 143 enable
registers of the APB bridge, the core-side ones of the crossing and every pclk
one. In test mode the reset synchronizers pass the reset ports directly.

Clock tree
~~~~~~~~~~

``clk_core`` reaches its registers through six levels of SLVT cells, built by
the flow's own script from the placement. A root buffer beside the west pin
drives four trunk buffers halfway to the middle of the core, and these drive
the centre buffers at the middle. Each centre buffer drives two or three
branch buffers, each branch buffer drives at most three region buffers and
RTL clock gates, and each region buffer drives at most ten loads: leaf
buffers of up to 48 registers (small groups merge with their neighbours) and
the clock gates that synthesis put on register enables. Regions and leaves are cut from the placement into groups
of equal size, no wider than 100 um and 60 um. A clock pin must see an edge of
at most 60 ps at the typical corner, and one buffer drives at most about
110 um of M6 or M7 within it, so every upper net is kept to about 100 um from
its driver. The middle of the core lies 164 um from the pin and the furthest
regions about 220 um beyond it, which sets the two trunk levels and the branch
level. A branch buffer stands where the longer of its two halves (from the
middle, and on to its furthest node) is shortest, and at least 90 um from the
middle, so that near groups are reached over about as much wire as far ones.
The upper nets run on M6 and M7 at twice the spacing.

The 21 RTL clock gates are nodes at the level of the region buffers, each an
ICGx8DC that drives the four to seven leaves of its own registers. The gates
from synthesis stand in place of leaves. The tree script pools them by enable
and cuts each pool's registers again by placement into groups of 6 to 16
within 60 um, one gate to a group at its registers' centre, so that a gate is
cloned where its registers lie apart: 679 gates from synthesis on 134 enables
became 275. A gate drives its registers directly and is an ICGx2 for up to
eight, an ICGx4 for up to twelve and an ICGx5 above; the DC cells, whose
latch needs about 60 ps of enable setup against about 37 ps, are not used.
The script stops on a gate clocked from another gate, a gate that drives
anything but registers, and a gate whose test enable does not come from
``scan_en``. Each SRAM clock pin has a buffer of its own beside the pin, fed
from the net of the nearest leaf buffer, so the SRAMs are clocked with the
registers around them.

The root, trunk and centre buffers are BUFx24 and the leaves BUFx8 as built.
Once the SRAM branches hang on the tree, the whole design is routed globally
and the tree is timed on those routes. Twice over, the branch and region
buffers (BUFx12 to BUFx24) are sized by the mean arrival of their registers
against the mean of all registers, with 5 ps of margin, and the leaves
(BUFx6f to BUFx12) and the gates from synthesis (ICGx2 to ICGx5) by their
earliest and latest register, with 8 ps. A cell whose loads then see more
than 50 ps at TT takes the next larger cell, and a register on a port path
more than 12 ps from the mean takes its clock from the leaf within 40 um
whose registers arrive nearest the mean, where that brings it nearer.

The tree aims to hold every clk_core register within 40 ps of every other at
SS, and the port registers within 30 ps of the mean arrival, which the port
budgets count from. Its insertion delay, about 216 ps at SS, lies near the
floor that the pin position, the M6 and M7 resistance and the 60 ps edge allow
with a balanced tree, about 205 to 210 ps. pclk, with 95 registers beside the
APB pins, has a three-level tree of its own, and its registers are not gated.

Power
~~~~~

Most of the lane's power is drawn by the SRAMs, and most of the rest by the
registers' clock pins and the clock tree, which switch in every cycle. Clock
gating stops the clock of registers that do not load: the RTL's gates stop
the rule pipelines and the insert path while idle, and the gates from
synthesis stop the enable registers in the cycles without a load, about 97%
of the cycles on the workload. Release 1.3 aims at 20.0 mW for registers
and clock network together and 131.0 mW in all, at TT on the workload as the
sign-off power check measures it. That figure takes each SRAM's stated power
(1.8 mW for a rule SRAM, 1.0 mW for the template SRAM and the slip FIFO) on
top of the macro's own Liberty power, which the kit's views give.

Crossing
~~~~~~~~

The bridge carries one APB transfer at a time from pclk to clk_core with a
four-phase request and acknowledge through two-flop synchronizers. Address,
write data and read data are held stable while they cross. Each request carries
a toggle bit that its acknowledge returns: the pclk side ignores an acknowledge
for another transfer, and after a core reset the core side starts only on a new
toggle value, so a transfer is never replayed.

The core-in-reset flag is taken from the last stage of the core's reset tree
and stretched to 32 clk_core cycles, so that pclk always sees it and any
request or toggle change that was in flight when pclk saw it reaches the core
while it is still set (a flag of 10 cycles, just over two pclk periods, left a
request arriving after the flag had cleared). While it is set the core side takes no request and
the pclk side ends any transfer with an error.

Memories
--------

=====================  =================  ===============  ===================
instances              macro              size (um)        use
=====================  =================  ===============  ===================
one per rule           fakeram_256x128    16.72 x 84.0     rule entries
template               fakeram_256x64     16.72 x 42.0     insert templates
slip FIFO              fakeregfile_64x64  8.36 x 28.0      slip FIFO
=====================  =================  ===============  ===================

All signal pins are on M4 along the west edge of the macro. The kit's views are
typical only, so timing derates them by 10%, which makes the read 240 ps and the
setup and hold 55 ps. The kit's fakeram models write by OR into the array, and
its model of fakeregfile_64x64 has the wrong ports, so the project has its own
models of all three macros, written from their LEF pins, with writes that
overwrite. Read data is undefined after a cycle with ``ce_in`` low, so the
wrappers use read data only in the cycle after a read. A read and a write of one
FIFO entry in one cycle are never issued.

The rule SRAM write data is one 128-bit bus shared by all rule SRAMs. It is set
one cycle before a write and held one cycle after it, so in the functional mode
its paths carry a two-cycle setup exception, with the hold check left at the
launch edge. An assertion in the SRAM wrapper checks the bus is stable around
every write. While the chains shift, the write strobe and the bus are scan
flip-flops that change on every edge, so the shift mode times these pins as
single-cycle paths. The slip FIFO's write pins change
every cycle, so each of them is timed for hold normally.

Floorplan
---------

The outline is a rectangle 1.5 times as wide as it is high, sized for 52%
starting utilization: the synthesized standard-cell area plus the macro area
over the core area. The floorplan derives it from the netlist that placement
reads, which is the synthesized netlist after the register polarity step. At
20 rules that netlist has 7,466.9 um2 of cell footprints and the 22 macros have
29,025.9 um2 of LEF outlines, so the core is 324.432 x 216.270 um (70,165 um2,
in whole rows and sites, 52.0%) and the die, with 2.16 um on each side,
328.752 x 220.590 um (72,519 um2). Release 1.0, without the polarity step, had
7,561.7 um2 of cells and a die of 329.13 x 220.86 um. The table gives
the plan's estimates for the accepted rule counts; 20 came nearest 50,000
cells at the first synthesis.

=====  ====================  ==========  ====================  ============
RULES  cells (estimate)      core (um)   band between rows     SRAMs a row
=====  ====================  ==========  ====================  ============
14     45,600                280 x 187   19                    7
16     48,200                296 x 198   29                    8
18     50,800                311 x 208   40                    9
20     53,400                326 x 217   49                    10
=====  ====================  ==========  ====================  ============

The data flow runs from west to east. The receive units fill the west region
near ``rx_data``. The rule SRAMs form two rows, one along the north edge and one
along the south edge, with a band between them. Within a row the SRAMs pair up
with their pin edges facing a shared channel of 20 to 24 um. The west SRAM of a
pair is mirrored (MY) so its pins face east, and pairs abut back to back. Only
R0 and MY are used, because the M4 pins need horizontal access. With an odd
count in a row, its last SRAM faces east into the east region with a channel of
its own. Rows are cut 2 um from a macro and no tap fits a row segment under
14 um, so a channel is never narrower than 20 um. Each channel holds the logic
of its two rules, so the 128 read bits of an SRAM stay within it and only the
proposal, about 45 bits, leaves. The band carries the dword broadcast, the
configuration bus and the merge tree. The template SRAM, the slip FIFO, the
insert unit and the transmit units fill the east region, and the APB bridge and
registers sit in its south corner. The trigger pins lie at the north ends of
the north-row channels, with their flip-flops beside them.

The power grid uses M1 and M2 rails, M5 vertical and M6 horizontal stripes, and
M7 vertical and M8 horizontal straps. The M8 straps are the block's supply
pins, and signals stay on M1 to M7. The SRAMs' M4 supply pins are joined by M5
stripes. The static IR drop is at most 3% on each rail, with 1.8 mW for each
rule SRAM and 1.0 mW for the template SRAM and for the slip FIFO. The clock
enters on the west edge at the band, and its trunk runs along the band to the
middle of the core.

Timing budgets
--------------

=========================  ========  =============================================
item                       value     derivation
=========================  ========  =============================================
clk_core period            888.888   1.125 GHz at SS, 0.63 V, 100 C, 5% OCV
setup uncertainty          27 ps     jitter and margin
hold uncertainty           6 ps      at SS and FF
rx_data input delay        356 ps    SerDes beside the lane
tx_data output delay       356 ps    SerDes beside the lane
trig_in, trig_out          578 ps    65% of the period for the matrix across all
                                     32 lanes
trig_in to its flip-flop   284 ps    888.888 - 578 - 27, so each input is
                                     captured at its pin and fanned out to the
                                     rules a cycle later
APB inputs and outputs     2.0 ns    half the pclk period
max transition             100 ps    all nets
SLVT share                 25%       of cells at most
=========================  ========  =============================================

Port budgets count from the mean clock arrival at the registers, so the clock
tree's insertion delay does not reduce them, and the port flip-flops stay within
5% of the period of the mean arrival.

Production stepping
-------------------

A second revision raises the hold uncertainty to 10 ps at every corner and
holds signal nets to 80 ps of transition, with clock nets at the base limit of
100 ps and no setup slack lost at SS. Function, clock tree, macros and pins stay
as they are. The revision is a script on the base routed layout, which may add
buffers and delay cells, resize cells and change their threshold within the
SLVT limit, and move at most 2% of the instances. Hold buffers stay under 10%
of the cell area. The base is routed with signal nets aimed at 80 ps where that
costs nothing, so the revision has little left to do.
