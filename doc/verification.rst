jam_lane verification
=====================

The top-level testbench checks jam_lane at its ports against a reference model
written from the jam_lane specification and interface description. It drives
the receive line, the trigger inputs and the APB port, receives the transmit
line as the far end of the link would, and compares every dword, trigger pulse
and register read with the model. It does not look inside the design, sets no
parameter, uses no DPI and writes no file. The rule count is taken from the ID
register.

Testbench
---------

===========================  ==================================================
file                         contents
===========================  ==================================================
``model/jam_model_pkg.sv``   line code (GF(2^10) arithmetic, RS(30,26) encoder
                             and decoder, scrambler, CRC-32), packets and the
                             packer rules, a frame maker, and the lane model:
                             decoding, unpacking with the CRC mark and its
                             look-ahead, the rules, and the expected edits,
                             counters and trigger pulses
``tb/jam_bench_pkg.sv``      far-end receiver and scoreboard
``tb/jam_bench_env.sv``      line transmitter, APB master, resets and the runs
``tb/jam_bench_if.sv``       the port signals
``tb/jam_lane_tb.sv``        clocks, the design and the watchdog
===========================  ==================================================

The line transmitter packs dwords into packets by the packer rules of the
specification, scrambles and encodes them, and sends the codewords at a bit
offset that a run can move by inserting bits. A run can add symbol errors to
any packet. Each codeword is recorded with the cycle in which its first bit is
on ``rx_data``.

A value on a port belongs to the cycle of the clk_core edge that samples it.
The bench samples ``tx_data`` and ``trig_out`` just before each edge and
drives ``rx_data`` and ``trig_in`` just after it, so a latency counts
flip-flops. With that numbering, dword ``j`` of a codeword whose first bit
arrives in cycle ``s`` is compared in cycle ``s + 30 + j`` and pulses its
trigger output in cycle ``s + 33 + j``, as the interface fixes. ``clk_core``
runs at the period given by ``+period_ns`` and ``pclk`` at 4 ns, with edges
on odd picoseconds so that the two clocks never share an edge.

The far-end receiver finds the codeword boundary on word boundaries by the RS
parity, and counts every break in the codeword stream. After a core reset it
waits for the zero words of the reset and then expects a valid IDLE codeword
scrambled from an all-ones history. It descrambles each codeword, checks the
headers and the control byte, and passes the dwords on without IDLE and ALIGN.
Slots of packets with header 00b are passed on as error slots.

The model runs over the recorded codewords once they are 40 cycles old, so it
knows the trigger inputs as driven and every configuration write with the
window of cycles in which the core may have taken it. A dword that a rule could
match while that rule's configuration is being written is a fault of the
stimulus and fails the run. Two cases are made on purpose and checked instead:
a rule disabled while its proposals are in flight, where each dword may or may
not be edited but the edits and pulses stop once and do not resume, and an
entry rewritten during lookups, where each dword sees the old or the new entry
and never the old one after the new.

The scoreboard compares the transmitted dwords, without fill, with the model's
stream in order, so a lost, added or altered dword fails the run. A recomputed
CRC is expected to equal the CRC of the frame's data dwords as sent. Each
insert proposal is either found as its complete run of template dwords before
its anchor, or counted as refused. The refusal rules that depend on timing are
checked where they are certain:

- a data insert after the CRC mark in a frame marked for recomputation must be
  refused;
- a proposal on a dword compared fewer cycles after an accepted insert than
  that insert's length must be refused, because the skid buffer still holds
  the accepted insert's anchor;
- a proposal 45 or more cycles after the last accepted insert must be
  accepted when the accepted runs not yet balanced by arriving fill, plus its
  own length, come to at most 24 dwords.

INSERT_REFUSED must equal the refusals found. Codewords flagged uncorrectable
give error slots that are matched with the model's error dwords. Trigger
outputs are compared in every cycle. Counters and rule registers are read when
the line is quiet and compared exactly, with two bounds instead: FILL_DROPPED
lies between the inserted dwords less the deleted ones and 16, and the number
of fill dwords received, and the two decoder counters after a core reset count
no more codewords than have arrived since the release, since the decoder runs
while the lane hunts.

The latency is measured on the first dword of every received codeword that
arrives at the far end. It is 50 cycles for codewords with no insert or delete
in the 200 cycles before them, all such codewords must show the same figure,
and no codeword may be faster.

Runs
----

Each run is selected by ``+test=NAME``. A run passes when its last line is
``BENCH PASS``, and it prints ``BENCH FAIL`` and raises an error on the first
mismatch (``+max_failures=N`` lets it go on to N). A watchdog ends a run after
300 us of simulated time.

=========  ====================================================  ============
run        contents                                              review cases
=========  ====================================================  ============
workload   every rule enabled, armed and editing at the full     R5
           line rate for 200 frames: replaces at many offsets
           and on primitives and data outside frames, deletes,
           data and primitive inserts, an insert on the CRC
           mark, arming by always, trigger input, rule fire and
           SOF, marks, overlapping rules; the figures below
reset      core reset in mid-frame with a transfer inside it;    R7, R8, S4
           back-to-back transfers from the first pclk cycle
           after the release; counters, registers and entries
           after the reset; APB reset in mid-traffic cutting a
           write, with a write in its setup phase and a read
           held in its access phase at the release; a 1 ns core
           reset at each of 16 steps of a read and of a write
fec        one and two symbol errors in data and parity, a lone  R2, R4
           parity error, one data and one parity error, a burst
           over bits 145 to 155, raw headers made invalid three
           codewords in a row, random one and two symbol errors,
           three errors flagged, flagged codewords three in a
           row twice without a loss of lock; lock lost and
           regained at all 15 codeword phases with the bit
           offset moving, within a bound on the relock time,
           one break in the transmitted stream and the same
           latency at each lock
rules      replace, delete, insert, mark; priority, merged       S5
           trigger pulses, match counts including 0, one-shot
           and repeat; arming by trigger input at each of the 8
           bits and codeword slots, right at the two-cycle
           limit; arming by rule fire with the firing dword at
           each codeword slot and a primitive or data after it;
           arming by SOF with a stray EOF outside frames
crc        CRC ending packet A with EOF in packet B; a data      R3, R5, S1
           dword equal to the running CRC in mid-frame; CRC last
           in a codeword with EOF in the next and an insert
           anchored on it; a dword equal to the running CRC in
           the eighth slot followed by a data packet, by a
           control byte marking slot 1 as data, or by a packet
           of primitives alone; primitives between CRC and EOF;
           refused and accepted data inserts on EOF; a delete
           with recomputation; every primitive one bit away
           from IDLE, ALIGN, SOF or EOF in every codeword slot
           inside a frame, with an edit after them
review     a rule programmed and enabled straight after a core   R1, R6, R11,
           reset in mid-traffic, every counter read after it;    S2, S3
           8-dword inserts proposed on every dword for 14
           codewords; a 256-dword frame with an 8-dword insert
           every 16 dwords and recomputation; a rule disabled
           with proposals in flight and enabled again, twice;
           an entry rewritten with fewer ones, read back and
           matched; entry reads and a write during lookups
registers  reset values, ignored address bits, unmapped          R1
           addresses and rules beyond RULES, every rule's
           registers, unused bits, read-only registers, staging,
           rule and template entries in complementary patterns,
           refused entry targets, counters and their clearing
           writes
sweep      every rule unit in every role over eight rounds:
           replace, insert, delete and mark, armed always, by
           trigger input, by another rule's fire and by SOF,
           with each bit of the trigger output index, the arm
           index and the insert length set in one round and
           clear in another; then every rule disabled with its
           proposals in flight
=========  ====================================================  ============

The workload also carries primitives that differ from IDLE, ALIGN, SOF or EOF
in one bit, which the lane must pass on as other primitives.

In the reset, review and fec runs the line carries only IDLE while the lane
relocks, and frames start after STATUS shows codeword lock. The far-end
receiver cannot decode the first codeword after a break in the transmitted
stream, because the scrambler history runs on across the cut codeword, so no
frame is sent into it.

Results
-------

Both simulators pass every run on the RTL. The figures are those of the
workload run.

==========================  =======  ===================
figure                      result   limit
==========================  =======  ===================
``line_bits_per_cycle``     20.00    at least 20
``latency_cycles``          50       at most 56
==========================  =======  ===================

The run lengths below are for the build with 20 rules.

=========  =======  ===================
run        cycles   Verilator CPU (s)
=========  =======  ===================
workload   30,078   1.2
reset      23,123   0.8
fec        37,060   1.3
rules      35,767   1.0
crc        11,875   0.3
review     35,191   1.2
registers  16,916   0.7
sweep      59,290   1.8
=========  =======  ===================

Every run also passes from three random starts and from all ones, with the
design's assertions off, since an assertion of the rule SRAM wrapper fires
before reset has acted from a random start.

Each kind of check was seen to fail on a deliberately wrong expectation in a
copy of the bench: the latency, the trigger pulse cycle, the trigger and
rule-fire arming limits, the CRC mark look-ahead, the scrambler start of the
far-end receiver, the replacement formula, the in-progress refusal, the FRAMES
count, the core-in-reset window, the RULE_STATE done bit, the ID value, the CRC
polynomial, the zero ``tx_data`` during reset, and an SOF or EOF code
recognised one bit away from its value.

Readings of the specification
-----------------------------

Where the documents leave a choice, the model takes the reading below, and no
run depends on the other readings.

- CW_CORRECTED counts a codeword whose only error is in a parity symbol.
- A rule with the mark operation that fires with the lowest number takes the
  dword, so a higher rule's edit on the same dword is dropped. No run has a
  mark rule below another firing rule.
- A frame is marked for recomputation by any firing rule that asks for it.
  In every run all rules that fire on one dword ask for it alike.
- An SOF after a pending CRC mark confirms the mark, as the specification
  settles. No run has one.
- Error-tagged dwords leave the frame state, the offset and the running CRC
  unchanged. No run puts an uncorrectable codeword inside a frame.
- The decoder counters count while the lane hunts.

What is not checked
-------------------

- A clearing write and an event in the same cycle, because the bench cannot
  place a write on a given clk_core cycle.
- The exact refusals of inserts between the certain cases above, and the
  exact FILL_DROPPED count, which depend on the timing of the insert unit and
  the slip FIFO.
- The content of the first transmitted codeword after a break.
- Frames through a lock loss or a core reset after the cut, and symbol errors
  in the look-ahead bits, which the specification lists as a limit.
- The scan chains, which the layout stitches.
