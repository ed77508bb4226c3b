jam_lane interface
==================

jam_lane has a receive port and a transmit port toward the SerDes, a trigger
port toward the cross-lane trigger matrix, an APB port for its registers and
memories, and the scan port. Everything but the APB side of the bridge runs on
clk_core. The line format, the rules and the budgets are given in the jam_lane
specification.

Ports
-----

=============  ===  =====  ========  =====  ====================================
port           dir  width  clock     side   function
=============  ===  =====  ========  =====  ====================================
clk_core       in   1                west   core clock, 1.125 GHz
rst_core_n     in   1      async     west   core reset, active low
rx_data        in   20     clk_core  west   received line word, bit 0 first
tx_data        out  20     clk_core  east   transmitted line word, bit 0 first
trig_in        in   8      clk_core  north  trigger inputs from the matrix
trig_out       out  8      clk_core  north  trigger outputs to the matrix
pclk           in   1                south  APB clock, 250 MHz
preset_n       in   1      async     south  APB reset, active low
apb_paddr      in   20     pclk      south  byte address; bits 1:0 ignored
apb_psel       in   1      pclk      south  select
apb_penable    in   1      pclk      south  access phase
apb_pwrite     in   1      pclk      south  1 for a write
apb_pwdata     in   32     pclk      south  write data
apb_prdata     out  32     pclk      south  read data
apb_pready     out  1      pclk      south  transfer ends
apb_pslverr    out  1      pclk      south  transfer ends with an error
scan_in        in   16     shift     south  scan chain inputs
scan_out       out  16     shift     south  scan chain outputs
scan_en        in   1      static    south  scan shift enable
test_mode      in   1      static    south  test mode
=============  ===  =====  ========  =====  ====================================

In the functional mode ``test_mode`` and ``scan_en`` are 0. In the shift mode
both are 1, both clocks run at 100 MHz, and each chain ``i`` shifts from
``scan_in[i]`` to ``scan_out[i]``. The chains invert, since the scan
flip-flops have only an inverted output, and a register may store the
complement of its value. The scan chain order of the hand-off gives, for
each cell, whether its register's value is the bit applied at ``scan_in`` or
its inverse.

Timing at the ports
~~~~~~~~~~~~~~~~~~~

================  ================  ===========================================
port              budget (func)     note
================  ================  ===========================================
rx_data           356 ps input      registered at the port
tx_data           356 ps output     from a flip-flop at the port
trig_in           578 ps input      registered at the port
trig_out          578 ps output     from a flip-flop at the port, 10 fF load
apb_*             2.0 ns            against pclk
scan_*            40% of period     every mode
================  ================  ===========================================

Every input is driven by BUFx4_ASAP7_75t_R and every output drives 4 fF unless
stated. Budgets count from the mean clock arrival at the registers.

Receive and transmit
--------------------

``rx_data`` takes one 20-bit word every clk_core cycle and ``tx_data`` gives
one. After reset the transmitter sends IDLE codewords. Codeword lock on receive
takes at least 19 codewords; the transmitter then takes the receive phase once,
and a codeword received after that is sent 50 cycles after it arrived (first
bit to first bit) while the slip FIFO is at its nominal level. An insert delays
the stream by the dwords it adds and by one IDLE more, because an accepted
insert leaves one empty cycle before its run, which the packer fills with IDLE
at the nominal level. An insert or an edit that makes the packer start a
packet with IDLE delays it by those IDLE as well. The delay lasts until the
slip FIFO has dropped as much fill, so on a quiet line of fill an insert of L
dwords that starts no packet with IDLE raises FILL_DROPPED by L + 1. The bench
measures the latency. During a core reset ``rx_data`` is ignored and
``tx_data`` is zero, from the edges given under Resets.

Triggers
--------

``trig_in[k]`` is sampled at every clk_core edge. A rule whose arm source is
trigger input ``k`` is armed from the first dword that reaches its compare
stage 2 or more cycles after the sample. Dword ``j`` (0 to 7) of a codeword
that began arriving at ``rx_data`` in cycle ``s`` reaches the compare stage in
cycle ``s + 30 + j``, so every dword of a codeword that began arriving no more
than 28 cycles before the sample is armed.

A rule that fires with its trigger output enabled pulses
``trig_out[TRIG_OUT_INDEX]`` high for one cycle per fire. Pulses of several
rules on one bit in one cycle merge into one. The pulse for the first dword of
a codeword leaves 33 cycles after that codeword began arriving, and later
dwords one cycle later each. During a core reset ``trig_out`` is zero, from
the edges given under Resets, and ``trig_in`` is ignored.

APB transfers
-------------

The APB port follows the AMBA APB protocol with wait states and error response.
One transfer is in progress at a time. A transfer starts when ``apb_psel`` is
seen high, in the setup or the access phase, and ends in the access phase with
``apb_pready`` high; ``apb_pslverr`` is valid in that cycle. Each transfer
crosses to clk_core and back, so it takes about 10 pclk cycles, longer for an
entry command.

A transfer ends with an error, and does nothing, when:

- its address is not in the map below, or a rule register is for a rule at or
  beyond RULES;
- an entry command names a target that does not exist;
- the core-in-reset flag is set (see Resets).

Writes to read-only registers are ignored without error, except the counters,
which a write clears. Reads of unused bits return 0, and a read that the core
refuses because it is in reset returns 0 with the error.

Registers
---------

All registers are 32 bits and clocked by clk_core, so they survive a reset of
pclk alone. A core reset sets them to their reset values.

General
~~~~~~~

========  ==================  ====  ========  ===================================
address   name                type  reset     contents
========  ==================  ====  ========  ===================================
00000h    ID                  RO    see note  ``4A4C01h`` in bits 31:8, RULES in
                                              bits 7:0
00004h    STATUS              RO    0         bit 0 packet lock (also set in
                                              codeword lock), bit 1 codeword
                                              lock, bit 2 insert in progress,
                                              bits 14:8 slip FIFO level
00010h    CW_CORRECTED        RC    0         codewords with symbols corrected,
                                              parity symbols included
00014h    CW_UNCORRECTABLE    RC    0         codewords flagged uncorrectable
00018h    LOCK_LOSS           RC    0         losses of codeword lock
0001Ch    INSERT_REFUSED      RC    0         insert proposals refused
00020h    FILL_DROPPED        RC    0         fill dwords dropped by the slip
                                              FIFO
00024h    DWORD_LOST          RC    0         dwords lost at a full slip FIFO
00028h    CRC_REPLACED        RC    0         CRC dwords replaced
0002Ch    FRAMES              RC    0         SOFs received
========  ==================  ====  ========  ===================================

RC counters count events of the running lane (while codeword lock is held, for
the frame and edit counters), wrap at 2^32, and are cleared by a write of any
value. The two decoder counters count the decoder's results in every lock
state, hunting included. An event in the same cycle as the clearing write is
counted after the clear, so the counter then reads 1. A read returns the
count, or STATUS, as it stood in one clk_core cycle of the transfer.

Entry access
~~~~~~~~~~~~

========  ============  ====  =====  ==============================================
address   name          type  reset  contents
========  ============  ====  =====  ==============================================
00100h    STAGE0        RW    none   staging bits 31:0
00104h    STAGE1        RW    none   staging bits 63:32
00108h    STAGE2        RW    none   staging bits 95:64
0010Ch    STAGE3        RW    none   staging bits 127:96
00110h    ENTRY_CMD     RW    0      bit 31 write (1) or read (0), bits 28:24
                                     target, bits 7:0 entry address
00120h    READBACK0     RO    none   entry bits 31:0 of the last read
00124h    READBACK1     RO    none   entry bits 63:32
00128h    READBACK2     RO    none   entry bits 95:64
0012Ch    READBACK3     RO    none   entry bits 127:96
========  ============  ====  =====  ==============================================

Target 0 to RULES-1 is that rule's SRAM and target 31 the template SRAM; any
other target ends the transfer with an error. An entry is written whole from
the staging register, which four APB writes load. A template entry takes
staging bits 63:0, and its read returns zero in READBACK2 and READBACK3. A write
to ENTRY_CMD ends only when the SRAM has been written, or read into READBACK,
so a following transfer always sees the result. The staging and readback
registers are not reset and read as unknown until written.

Rule registers
~~~~~~~~~~~~~~

Rule ``i`` has four registers at ``01000h + 20h * i``.

======  ==========  ====  =====  ============================================
offset  name        type  reset  contents
======  ==========  ====  =====  ============================================
00h     RULE_CTRL   RW    0      fields below
04h     RULE_COUNT  RW    0      bits 7:0 MATCH_COUNT (N), bits 15:8
                                 INSERT_START, bits 18:16 INSERT_LENGTH
                                 minus 1
08h     RULE_FIRES  RC    0      fires of this rule
0Ch     RULE_STATE  RO    0      bit 0 armed, bit 1 done, bits 9:2 match
                                 count
======  ==========  ====  =====  ============================================

=======  ===============  ===================================================
bits     field            values
=======  ===============  ===================================================
0        ENABLE           1 enables the rule
1        REPEAT           0 one-shot, 1 repeat
3:2      OP               0 replace, 1 delete, 2 insert, 3 mark
4        RECOMPUTE        1 asks for CRC recomputation of the edited frame
11:8     TAG_SELECT       bit 8 data in a frame without the CRC mark, bit 9
                          data with the CRC mark, bit 10 primitive, bit 11
                          data outside a frame
13:12    ARM_SOURCE       0 always, 1 trigger input, 2 rule fire, 3 start of
                          frame
20:16    ARM_INDEX        trigger bit (0 to 7) or rule number
24       TRIG_OUT_ENABLE  1 pulses a trigger output on each fire
27:25    TRIG_OUT_INDEX   the ``trig_out`` bit
=======  ===============  ===================================================

Other bits read as 0. Fields other than ENABLE are meant to be changed while
the rule is disabled. A change while it is enabled applies to dwords that reach
the compare stage after the write, and keeps the arm and count state.

Requests that meet
------------------

=====================================  ===========================================
case                                   outcome
=====================================  ===========================================
APB access and lookup on one rule      the lookup goes first and the access waits
SRAM entry                             at most 8 cycles. A dword compared before
                                       the write sees the old entry, one compared
                                       after sees the new, never a mix.
staging write during an entry          cannot happen: ENTRY_CMD ends after the
command                                SRAM access, and one transfer runs at a
                                       time
template write during an insert        the insert's reads go first. Each template
                                       entry is read in the cycle before it is
                                       sent, so a write can land between two
                                       entries of one run; which entries see the
                                       new value is free.
read of a counter while it counts      the value of one cycle; events after it
                                       count on
clearing write and event in one cycle  the counter reads 1
insert while an insert runs            refused and counted in INSERT_REFUSED; the
                                       dword passes unchanged
insert without room in the slip FIFO   refused and counted; the dword passes
                                       unchanged
insert after the CRC mark in a frame   refused and counted
marked for recomputation
slip FIFO full                         the dword is lost and counted in
                                       DWORD_LOST
slip FIFO short at a packet            IDLE fills the packet
several rules fire on one dword        the lowest-numbered rule's operation is
                                       taken; every rule counts its fire and
                                       pulses its trigger
a rule disabled while its proposal is  the proposal and trigger are masked at once
in flight                              and its state is clear within 8 cycles
lock lost in mid-frame                 unpack stops and clears its frame state;
                                       dwords in flight are sent, then IDLE; no
                                       EOF is added
=====================================  ===========================================

Resets
------

Each clock domain has its own reset. No port accepts a transfer while the
logic behind it is in reset.

A core reset (``rst_core_n`` low) alone resets the lock, the rule states, the
configuration registers and the counters, and keeps the SRAM contents.
``tx_data`` and ``trig_out`` keep their values for two clk_core edges after
``rst_core_n`` falls and are zero from the third, and ``rx_data`` and
``trig_in`` are ignored. The core-in-reset flag ends 36 clk_core cycles after
``rst_core_n`` rises at the port (two synchronizer stages, two reset-tree
stages and 32 cycles), and the pclk side sees it end two pclk edges later.
Until then an APB transfer ends with an error and does nothing. A transfer in
flight when the core reset arrives ends with an error, unless the core had
already answered it; a write that had already reached the core may have taken
effect before the reset cleared it. After the flag clears, the next transfer,
including one in the first cycle, completes normally.

An APB reset (``preset_n`` low) alone resets the pclk side of the bridge.
``apb_pready`` can still be high in the pclk cycle after the first pclk edge
after ``preset_n`` falls, and is low from the second edge until the release,
so no transfer is accepted or lost at the release;
a transfer that starts in the first pclk cycle after the release, in either
phase, completes normally. The configuration, the counters and the SRAMs keep
their contents. A transfer cut off by the APB reset is completed by the core if
its request had reached the core (a write takes effect and a read's data is
discarded), and is never performed twice.
