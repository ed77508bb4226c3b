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
while the lane hunts. Single inserts on a quiet line are checked more closely,
as described below.

The latency is measured on the first dword of every received codeword that
arrives at the far end. In every run none may leave sooner than 50 cycles after
it arrived. In the workload and fec runs it must be exactly 50 cycles for
codewords with no insert or delete in the 200 cycles before them.

The sweep run checks that each rule pulses each of the 8 trigger outputs in
a cycle in which no other rule pulses that output, so that a request bit of
any rule that is lost before the merge is seen. The model records these pulses
and the run fails if a (rule, bit) pair is missing after the eight rounds.

Fill dropped after an insert
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface gives L + 1 as the FILL_DROPPED rise of an insert of L dwords on
a quiet line, and the registers run checks it from what the far end sees. The
slip FIFO drops one fill dword for each dword of excess. After an insert of
primitives on a quiet line the excess is the run plus every IDLE that the
packer sent in place of a dword that the insert still held at the packer's
take. The registers run makes those IDLE visible. The line carries ALIGN as its
fill, so that every IDLE at ``tx_data`` comes from the packer, and a rule
inserts a run of L HOLD primitives on an R_RDY in slot 0 of a codeword, once
for each L from 1 to 8. FILL_DROPPED is read before each insert and 200 cycles
after it, and its rise must equal L plus the IDLE seen at the far end.

Those IDLE must lie in the codeword sent 50 cycles after the insert's own,
since that take is the only one the insert can make late. The FIFO never drops
fill below its nominal level, so every later take finds a whole codeword. The
exception is an insert whose length plus its IDLE comes to 8 or more. The run
and its delay then reach past the 7 empty cycles before the next codeword,
which is held as well, so IDLE in later codewords are accepted. On the RTL
every insert of L dwords raises FILL_DROPPED by exactly L + 1, with one IDLE in
the insert's own codeword.

Transfers timed against the line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing run starts transfers on chosen pclk edges against bursts of line
events, and keys each transfer by the clk_core cycles of its first four pclk
edges, counted from the first bit of the burst's codeword. The crossing samples
only at clk_core edges, so two transfers with the same key act in the same
clk_core cycle. At the simulator's resolution of 1 ps the clk_core period is
888 ps, so the pclk edges move by 8 ps every 9 clk_core cycles and fall in new
places over a run.

A read and a clearing write of one counter with the same key split a burst of
8 events, one a cycle: the read counts the events before its cycle and the clear
keeps the events from its cycle on, so the two add up to 8. An event lost in
the clearing cycle makes them add up to 7 wherever the cut falls inside the
burst. The clear is started 20 pclk periods after the read, against a second
burst 90 cycles after the first, so the two keys mostly agree, and a pair is
tried up to three times until they do. The run fails if fewer than 4 pairs of a counter cut
the burst inside. FRAMES counts bursts of 8 SOF, and RULE_FIRES of rule 0
counts the fires of a rule that matches SOF.

Each rule is then disabled on a run of HOLD, which it matches at every dword,
by a write that also sets a new operation (delete) and a new trigger output.
The transfers start at cycles spread over the 15 of a codeword until no 8
consecutive cycles are left without one, so that at least one disable lands in
a cycle in which the rule fires. Every dword compared before the write uses the
old fields and every one after it is masked, so a deleted dword or a pulse on
the new output fails the run.

The interface fixes when the armed bit of a rule armed by SOF clears, in dwords
rather than cycles: the rule is armed up to and including EOF, so once its
count includes the EOF it reads as disarmed until the next SOF has been
compared. Every rule is armed by SOF and counts EOF alone, and the burst is a
frame of SOF, six HOLD and EOF, with EOF in slot 7, followed by an SOF in slot
0 of the next codeword, 8 cycles later. A read of RULE_STATE with count 1
falls in that gap and must show the rule disarmed, and a read with count 0 must
show it armed. Since the count comes from the same register, the cycle in which
the read acts need not be known. The reads start about 25 cycles after the
burst and move by a cycle on each try, up to 10 tries, until each rule has a
read in the gap. On the RTL the first read of every rule lands there.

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
           codewords in a row, random one and two symbol
           errors, three errors flagged, flagged codewords
           three in a row twice without a loss of lock; lock
           lost and regained at all 15 codeword phases with the
           bit offset moving, within a bound on the relock
           time, one break in the transmitted stream and the
           same latency at each lock; every counter cleared in
           turn after a staging write and an entry command,
           with the others read unchanged
rules      replace, delete, insert, mark; priority, merged       S5
           trigger pulses, match counts including 0, one-shot
           and repeat; arming by trigger input at each of the 8
           bits and codeword slots, right at the two-cycle
           limit; arming by rule fire with the firing dword at
           each codeword slot and a primitive or data after it;
           arming by SOF with a stray EOF outside frames
crc        CRC ending packet A with EOF in packet B; a data      R3, R5, S1
           dword equal to the running CRC in mid-frame; CRC
           last in a codeword with EOF in the next and an
           insert anchored on it; a dword equal to the running
           CRC in the eighth slot followed by a data packet, by
           a control byte marking slot 1 as data, or by a
           packet of primitives alone; primitives between CRC
           and EOF; refused and accepted data inserts on EOF; a
           delete with recomputation; every primitive one bit
           away from IDLE, ALIGN, SOF or EOF in every codeword
           slot inside a frame, with an edit after them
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
           registers, unused bits, read-only registers,
           staging, rule and template entries in complementary
           patterns, an entry of every rule with its own low
           word, refused entry targets, counters and their
           clearing writes; FILL_DROPPED after inserts of 1
           to 8 primitives on a line of ALIGN
sweep      every rule unit in every role over eight rounds:
           replace, insert, delete and mark, armed always, by
           trigger input, by another rule's fire and by SOF,
           each matching at its own offset and firing in every
           round, with each bit of the trigger output index,
           the arm index and the insert length set in one round
           and clear in another, every trigger output pulsed by
           every rule alone, and every control rewritten with
           the rules enabled in mid-round; a chain in which
           each rule is armed by the next one up; every rule
           armed by rule 0 with the offsets reversed; then
           every rule disabled with its proposals in flight
timing     FRAMES and RULE_FIRES read and cleared against        S3
           bursts of 8 events, at pclk edges 12 to 26 cycles
           after the burst; every rule disabled on a run of
           fires from transfer starts spread over the codeword,
           with a new operation and trigger output in the
           disabling write; the armed bit of every rule armed
           by SOF read between EOF and the next SOF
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

Both simulators pass every run on the RTL. The sign-off command's bench check
(``signoff run signoff/jam_lane.toml --only lock,design,bench,mutants``)
passes all nine runs in Verilator, and ``make bench-sim`` passes them in the
four-state simulator. The figures come from the workload run. Sign-off's
gate-level check passes every run on the synthesized and on the routed netlist
(whole run signoff-1).

==========================  =======  ===========  ========
figure                      result   limit        run
==========================  =======  ===========  ========
``line_bits_per_cycle``     20.00    at least 20  workload
``latency_cycles``          50       at most 56   workload
==========================  =======  ===========  ========

The run lengths below are for the build with 20 rules. The processor times
are those of the sign-off bench check, 11.2 s in all.

=========  =======  ===================
run        cycles   Verilator CPU (s)
=========  =======  ===================
workload   30,078   1.1
reset      23,123   0.8
fec        38,281   1.3
rules      35,767   1.2
crc        11,875   0.4
review     35,191   1.3
registers  27,114   0.9
sweep      80,785   2.9
timing     36,983   1.4
=========  =======  ===================

Every run passes on the synthesized and the final netlist from three random
starts and from all ones (the sign-off command's gate-level check). In the
four-state simulator every run also passes on the RTL from three random starts
of the design, with its assertions on (``make bench-random``, 27 runs). The
SRAM wrappers' write-data assertions check from the end of the first reset,
because before reset acts the write strobe holds its random start value.

Coverage over all runs (``--only coverage``) is 99.8% of lines (1023 of 1025)
and 99.6% of branches (453 of 455), against 90% for each. Two points are not
reached. The default arm of the register block's state case (``jam_regs.v``
line 345) cannot be reached from any input, because the state register only
takes the five coded states. The test-mode arm of the reset synchronizer
(``jam_reset_sync.v`` line 31) needs ``test_mode`` high, which the functional
bench holds low.

Gate-level write check
~~~~~~~~~~~~~~~~~~~~~~

The rule and template SRAM wrappers assert that the write data holds in the
cycle before and the cycle after every write, which the multicycle exception on
the macros' ``wd_in`` pins relies on. Synthesis removes that assertion, so
``make gate-bench`` binds a checker (``tests/gate/jam_sram_write_check.sv``) to
every ``fakeram_256x128`` and ``fakeram_256x64`` instance of a layout netlist
and runs the top-level bench on it in the four-state simulator, with cell
timing off and assertions on. The checker takes ``we_in`` and ``wd_in`` just
before each clock edge of its macro. From one cycle after the first release of
``rst_core_n``, whenever ``we_in`` was high in that cycle or the one before,
``wd_in`` must equal its value of the cycle before, and an unknown bit counts
as a change. A run passes with BENCH PASS, exit status 0, every checker armed
and at least one write checked. With cell timing off this checks the logic that
holds the data, and the delays of those paths are left to timing analysis.

All nine runs pass on the routed netlists of both revisions, with the same
writes checked on each and no failure. The wall times are those of one
``make gate-bench`` of the two final netlists on one thread.

=========  ==============  =========  ========
run        writes checked  base (s)   ECO (s)
=========  ==============  =========  ========
workload   383             11         14
reset      23              7          10
fec        33              10         15
rules      695             10         11
crc        147             5          6
review     416             9          15
registers  51              7          11
sweep      500             31         42
timing     49              15         16
=========  ==============  =========  ========

``make check-gate-cases`` plants each fault of ``tests/cases/gate_faults.tsv``
in a copy of the placed netlist and passes only if the checker of that macro
reports a change. In both cases one ``wd_in`` bit is joined to the macro's
``we_in`` net, in rule 5's SRAM and in the template SRAM. Both fail the check in
the registers run at the first write to the macro, and only the template case
also fails the bench.

Clock gates on the netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 puts a clock gate from synthesis on each register enable of six
registers or more, so the layout netlists behave as the RTL only if every gate
opens in each cycle in which one of its registers loads. The RTL and the
testbench are unchanged, and these runs check the gated netlists:

- The equivalence chain proves every compare point from the RTL to the
  synthesized netlist with the gates in it (synthesis's hints for the gates),
  from there to the polarity step's netlist, and on to the final netlist of
  each revision, whose gates the clock tree has resized and cloned
  (``make equiv``, ``equiv-final``, ``equiv-eco``). Sign-off's equiv and rtl
  checks prove the gates as enables as well.
- Sign-off's gate-level check runs every bench run on the synthesized and on
  the final netlist, and ``make gate-bench`` runs them again in the four-state
  simulator on the final netlists of both revisions with the SRAM write-data
  checker bound.
- The scan shift simulation (``make scan-shift``) shifts a pattern through
  all 16 chains of the placed and the routed netlist with ``scan_en`` high, so
  every gated register must take every shift edge through its gate's test
  enable. Among its planted faults, one holds low the test enable of the gate
  of a flop on chain 5, and the shift then fails on chains 4 and 5, whose
  registers that gate clocks.
- The four-state reset run (``make reset-x``) starts the routed netlist from
  unknown state, with the gates' latches unknown too.
- The clock tree script stops on a gate clocked by another gate, a gate that
  drives anything but registers, and a gate whose test enable is not
  ``scan_en`` through buffers and an even count of inverters. ``make
  check-tree-cases`` plants each of these in a copy of the placed layout and
  passes only if the script stops with the expected message (four cases, in
  CI).
- Shift mode times ``scan_en`` to every scan select and every gate's test
  enable at 10 ns, and the capture cycles of stuck-at test at the same clock.
  Capture at the functional clock is not timed.

Mutants
~~~~~~~

The mutant check passes on the default draw and on the draw of ``--seed 2``.

=========  ===========  ===========  ======================================
draw       all modules  control      surviving mutants
                        logic
=========  ===========  ===========  ======================================
default    27 of 30     18 of 20     5, 11, 17, 91, 98
seed 2     28 of 30     15 of 20     0, 17, 90, 98, 100, 102, 106
bar        26 of 30     14 of 20
=========  ===========  ===========  ======================================

Mutants 30 and 99 of the second draw, which survived before, are caught by the
RULE_STATE reads between EOF and SOF in the timing run and by the inserts on a
line of ALIGN in the registers run.

Every surviving mutant is listed below with the reason that no run shows it.
Mutants 5, 11, 17, 91 and 98 of the default draw and 0 and 98 of the second
change no port under any input, as worked out from the RTL.

==============  ==============================================================
mutant          reason
==============  ==============================================================
default 5       The bridge's ``request_write`` inverted. The inverted output
                also feeds the register's own hold path, so after a take it
                toggles in every cycle and is right in the second cycle after
                the take. The register block reads it only then:
                ``request_valid`` follows the take by a cycle and the block,
                idle at that point, is in its access state in the next. No
                transfer changes its kind.
default 11, 98  The transmitter's ``aligned`` held at 0 (its reset stuck on,
                or codeword lock read as 0 in its update). The transmitter
                then takes the receive phase again at every received codeword
                while codeword lock holds. The receive phase cannot move while
                codeword lock holds, because bits are slipped only without
                packet lock, half codewords only without codeword lock, and a
                loss of packet lock also clears codeword lock. Each repeated
                take ends in the cycle in which the schedule decides anyway,
                and its hold covers no decision. A loss of lock clears
                ``aligned`` in the design too, so the take at relock is the
                same.
default 17      ``done_seen`` set one cycle after an entry command starts. A
                read command then ends on its last readback beat without
                waiting for the target's done pulse. Every beat follows that
                pulse for the same command (a rule SRAM gives done a cycle
                after its access and its four beats from the next cycle, the
                template SRAM gives done and then two beats), and one command
                runs at a time.
default 91      The bridge's ``request_wdata`` loaded in every cycle instead
                of at the take. ``hold_wdata`` changes only when the pclk side
                issues a transfer, which needs the previous handshake to have
                ended, after the core has answered. The core reads
                ``request_wdata`` only in the access cycle and the cycle after
                it, when both forms hold the same value.
seed 2, 0       The reset of ``beats_left`` lost in rule 10. The count runs
                down to 0 within 4 cycles of a reset in a readback (7 from
                power-up), while no entry command can start until 32 cycles
                after the release, and the register block takes beats only in
                its entry state.
seed 2, 17      ``hold`` raised only in the cycle of the phase take's own
                decision. That decision then takes no dwords, and a decision
                on the old phase during the take is not held. Both concern
                only dwords that reach the packer in the 12 cycles of the take
                after codeword lock. The specification has the line carry no
                frame then, and with only fill at the packer both forms send
                IDLE. Traffic other than fill at lock is not run (see below).
seed 2, 90      ``apb_prdata`` cleared in every pclk cycle in which no
                transfer ends. An APB master reads the data only in the cycle
                with ``apb_pready``, where both forms give the same value.
seed 2, 98      ``core_ready_seen`` ignored in the bridge's issue term. The
                transfer state machine and the request register test the
                core-in-reset flag first, so a refused transfer still ends
                with an error and raises no request. The term only reloads the
                held request fields, which the next real issue overwrites
                while no request is pending.
seed 2, 100     The bridge's ``issued`` update inverted. Transfers then take
                one pclk cycle more at times, and the interface gives no exact
                number of wait states.
seed 2, 102     Bit 24 of CW_CORRECTED's increment stuck at 0. It shows only
                after 2^24 corrected codewords.
seed 2, 106     ``aligned`` inverted, output and feedback. The take of the
                receive phase then comes a codeword later for half of the lock
                phases, and the same phase is taken again at every other
                codeword, which changes nothing. The interface does not fix
                how soon after lock the break comes.
==============  ==============================================================

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each kind of check was seen to fail on a deliberately wrong expectation in a
copy of the bench: the latency, the trigger pulse cycle, the trigger and
rule-fire arming limits, the CRC mark look-ahead, the scrambler start of the
far-end receiver, the replacement formula, the in-progress refusal, the FRAMES
count, the core-in-reset window, the RULE_STATE done bit, the ID value, the CRC
polynomial, the zero ``tx_data`` during reset, an SOF or EOF code recognised
one bit away from its value, a latency floor of 51 cycles, trigger output
bits taken modulo 4 in the sweep, a FILL_DROPPED rise expected one above the run
and its IDLE, and RULE_STATE reads aimed 60 cycles after the burst, which never
fall between EOF and SOF.

The newer checks were also seen to fail on wrong designs, the mutants of the
two draws and the changed copies that ``tests/cases/bench/faults.tsv`` lists:

==========================  ==================================================
check                       failed on
==========================  ==================================================
read and clear, FRAMES      a copy of the RTL whose clearing write drops the
                            event of its cycle
read and clear, RULE_FIRES  the same change in the rule unit's fire counter
disable fields              the mask on a fire in the cycle of a disable
                            removed (rule 13)
trigger pairs               rule 15's request bit 0 lost before the merge
clears alone                any register write clearing LOCK_LOSS
readback of every rule      rule 7's readback loaded in the wrong cycles
control rewrite             a control write clearing rule 0's state
arming chains               rule 6 taking rule 4's fire
fill dropped after inserts  the slip FIFO's excess loaded with bit 2 clear at
                            a take (mutant 99 of the second draw)
armed bit after EOF         rule 6's EOF flag held at 0 in its compare stage
                            (mutant 30 of the second draw)
rule SRAM write-data        write data that changes in the write cycle, in the
assertion                   ``registers`` run of the four-state simulator
==========================  ==================================================

Readings of the specification
-----------------------------

Where the documents leave a choice, the model takes the reading below, and no
run depends on the other readings.

- A rule with the mark operation that fires with the lowest number takes the
  dword, so a higher rule's edit on the same dword is dropped. No run has a
  mark rule below another firing rule.
- An SOF after a pending CRC mark confirms the mark, as the specification
  settles. No run has one.
- Two transfers whose first four pclk edges fall in the same clk_core cycles,
  counted from a codeword's first bit, act in the same clk_core cycle, and a
  read and a write of one register act in the same cycle of their transfer.
  The timing run rests on this, because the interface gives the cycle of a
  transfer only as a window.
- No dword leaves sooner than 50 cycles after it arrived, since inserts and
  packet alignment only delay the stream.
- The packer takes a codeword as soon as its eighth dword has reached it at the
  nominal level, as the latency budget gives, so each cycle that an insert
  holds the stream beyond its run shows as one IDLE in the insert's own
  codeword.
- The fields of RULE_STATE come from one clk_core cycle, as a counter's value
  does.

What is not checked
-------------------

- The exact refusals of inserts between the certain cases above, which
  depend on the timing of the insert unit and the slip FIFO.
- The FILL_DROPPED count after inserts in traffic or of data dwords, which is
  only bounded. Data runs also make the packer start packets with IDLE, which
  on the RTL gives L + 1 or L + 2 for a run of L on a quiet line of IDLE.
- A clearing write and an event in the same cycle on counters other than
  FRAMES and rule 0's RULE_FIRES. The others are instances of the same logic.
- RULE_STATE while dwords pass, apart from the armed bit of rules armed by SOF
  between EOF and the next SOF, and the output cycle of a rule disable against
  a clear at the same timing.
- Dwords other than fill at the packer while the transmitter takes the
  receive phase, for which the interface states no outcome.
- The content of the first transmitted codeword after a break.
- Frames through a lock loss or a core reset after the cut, and symbol errors
  in the look-ahead bits, which the specification lists as a limit.
- A corrected symbol error in the last 58 payload bits of a codeword whose CRC
  mark the look-ahead decides. No run makes one; the receive chain unit bench
  has two such frames.
- Two cases in which the model departs from the specification, which no run
  contains: the model marks a frame for recomputation by any firing rule that
  asks for it, where only the rule whose operation is taken marks it, and it
  leaves the frame state, the offset and the running CRC unchanged on
  error-tagged dwords, where they act by their contents. In every run all
  rules that fire on one dword ask for recomputation alike, and no
  uncorrectable codeword or invalid header falls inside a frame.
- ``apb_prdata`` outside the cycle with ``apb_pready``, and the number of
  wait states of a transfer.
- The counters beyond the counts a run reaches.
- The test-mode bypass of the reset synchronizers, and the scan chains, which
  the layout stitches (the scan shift simulation checks them on the netlists).
- Capture at the functional clock with ``scan_en`` low and ``test_mode`` high
  (at-speed test).
- The clock tree stage's stop on an SRAM clock buffer that would hang on a
  gate has not been seen to fail on a planted case; the tree script's other
  stops have (``make check-tree-cases``).
- The scan shift simulation runs on the base revision's netlists; the ECO
  revision keeps the chains, which sign-off's frozen check holds, and is not
  shifted.
