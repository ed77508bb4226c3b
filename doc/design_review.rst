jam_lane design review
======================

The plan was reviewed against the requirements alone, before any design work,
for faults in ordinary operation, at limits, errors and mode changes, and in
the budgets. Each finding was worked through as a concrete case. A second set
of cases came from a later reading of the plan (S1 to S5), a third from the
review of release 1.0 (F1 to F7), and a fourth from that of release 1.1 (F8
and F9). The table keeps the
failing case, its severity, the fix, and the test or run that covers it. Bench
runs are those of the top-level testbench (the jam_lane verification plan
lists them).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The rule's clock was gated while the rule was disabled, with its
       control registers and SRAM behind the gate, so no flop of a disabled
       rule saw its reset and no write could enable it.
     - serious
     - Control registers, enable and SRAM wrapper run on the free-running
       clock. Only the match and sequence pipeline is gated, and every gate
       enable includes the domain's reset.
     - bench run ``review``: a rule programmed and enabled straight after
       reset in mid-traffic, every counter read after reset; four-state reset
       run
   * - R2
     - A Chien search over the 26 data symbols alone left one data plus one
       parity error (a burst across bit 150, say) flagged and uncorrected,
       and flagged a lone parity error.
     - serious
     - All 30 positions are searched, data symbols alone corrected, and the
       codeword flagged when the roots found differ from the locator's
       degree.
     - bench run ``fec``; the decoder's unit bench
   * - R3
     - Any data dword equal to the running CRC was marked, so edited frames
       would have a data dword replaced every few seconds.
     - serious
     - A mark is confirmed by the frame's next data dword or EOF. The
       decision is made in unpack, before the rules, from the rest of the
       codeword and a look-ahead at the next codeword's first packet (see
       S1).
     - bench run ``crc``
   * - R4
     - Taking the transmit phase from the receive phase without a break gave
       a latency of 50 + d cycles (d from 0 to 14); cutting the stream sent a
       fragment.
     - serious
     - The transmitter ends its current IDLE codeword early, once, at lock.
     - bench run ``fec``: lock at each of the 15 offsets, equal latency, the
       far-end model relocks
   * - R5
     - An insert before EOF in a recomputed frame landed after the replaced
       CRC, so the far end checked a template dword as the CRC.
     - serious
     - The CRC mark is a tag class, so end-of-frame inserts anchor on the CRC
       dword and land before it. An insert after the mark in a
       recomputed frame is refused and counted.
     - bench run ``crc``
   * - R6
     - Repeated 8-dword inserts taken as soon as each run was written left
       10 to 11 dwords against an 8-entry skid buffer, and lost them.
     - serious
     - An insert stays in progress until the skid buffer is empty.
     - bench run ``review``: 8-dword inserts on every dword for 14 codewords
   * - R7
     - After preset_n the bridge could complete a write that was dropped, or
       wake inside an access phase and hang.
     - serious
     - ``apb_pready`` is held low from the bridge's reset synchronizer, and a
       transfer starts on ``apb_psel`` in either phase.
     - bench run ``reset``
   * - R8
     - A core-only reset in mid-transfer made the core replay the transfer
       and acknowledge the next one unperformed.
     - serious
     - Each request carries a toggle bit that its acknowledge returns.
     - bench run ``reset``: a short core reset at each step of a read and a
       write
   * - R9
     - At 52% and 1.5:1 two SRAM rows and a band fit only from 14 rules, and
       odd counts a row left an SRAM without a partner.
     - serious
     - The outline is given for 14 to 20 rules, and the odd SRAM of a row
       faces east with its own channel.
     - floorplan check in CI; placement run at the chosen rule count
   * - R10
     - Channels under 20 um left row segments under 14 um, which get no
       taps.
     - serious
     - Channels are at least 20 um and taps are counted in every channel
       row segment.
     - floorplan check in CI; early sign-off tap rule on the placed layout
   * - R11
     - The kit's fakeram models write by OR, so an entry rewritten with fewer
       ones kept the old ones.
     - serious
     - The project's own overwrite models of all three macros, named in the
       sign-off configuration.
     - bench run ``review``: rewrite with fewer ones, read back by APB and by
       matching
   * - R12
     - The slip FIFO's write pins change every cycle, so the write-data
       exception cannot apply, and a fast-corner clock-to-output of about
       42 ps misses the 55 ps hold.
     - minor
     - Hold buffering on each slip FIFO write input, by the flow's hold
       repair.
     - fast-corner hold in the sign-off timing of the routed layout (run
       signoff-1: hold slack +8.6 ps at FF; ECO run eco-2 with 10 ps of
       uncertainty: +4.6 ps, hold buffers 2.01% of cell area)
   * - R13
     - trig_out seemed to miss its 578 ps once the flop's clock insertion
       was counted.
     - not a fault
     - Port budgets count from the mean clock arrival at the registers, so
       the insertion cancels; the trigger flops stay within 5% of the period
       of the mean.
     - sign-off output delay and clock checks on ``trig_out`` (run route-5:
       slack and clocks pass, port skew 12.9 ps)
   * - S1
     - A rule anchored on the CRC mark fired on the eighth dword of a
       codeword before the next codeword, which would cancel the mark, had
       left the decoder, so a template went into mid-frame data about once a
       minute on a busy lane.
     - serious
     - Unpack confirms the mark before the dword leaves it, looking ahead at
       the next codeword's first packet as received (header, and the first
       dword descrambled). The mark in the rule tag and at the CRC update is
       the same confirmed mark. A symbol error in those bits can decide
       wrongly, a listed limit.
     - bench run ``crc``: the eighth dword equal to the running CRC with data
       following in the next codeword
   * - S2
     - Accepted inserts could raise the slip FIFO past 64 entries in a long
       frame without fill, losing link dwords under a valid recomputed CRC.
     - serious
     - An insert is accepted only while the FIFO level plus the run length
       plus 16 is at most 64; otherwise it is refused and counted.
     - bench run ``review``: 256-dword frame with a repeat 8-dword insert
       every 16 dwords
   * - S3
     - Disabling a rule froze a valid proposal at the merge, since the
       gated pipeline had no clock to clear it.
     - serious
     - Proposals and triggers are masked with the enable at once, and the
       gated clock runs while the pipeline and sequence state are cleared.
     - bench run ``review``: disable with a proposal in flight, re-enable
   * - S4
     - A core reset shorter than two pclk periods could be missed by pclk,
       leaving the APB port waiting forever.
     - serious
     - The core-in-reset flag is stretched to 32 clk_core cycles and
       the core side takes no request while it is set; the transfer ends
       with an error.
     - bench run ``reset``: a 1 ns core reset during a read and a write
   * - S5
     - Arming by another rule's fire depended on where the frame fell in the
       codewords.
     - serious
     - The arm takes effect from the second dword after the fire, counted in
       dwords, whatever the gap.
     - bench run ``rules``: the firing dword at each codeword position
   * - F1
     - The clock tree run record named the layout tool outside the tools
       folder.
     - minor
     - The record speaks of the repair step.
     - a search outside ``tools/`` for the tools' names finds none
   * - F2
     - The README's picture was the routed layout, in which the M5 to M7
       wiring hides the macros, channels and band that the text describes.
     - minor
     - The README shows the floorplan as built, without wiring, taps and
       fillers. The routed view stays in the documents.
     - ``make floorplan-picture``
   * - F3
     - The rule SRAM wrapper's write-data assertion, the only support of the
       multicycle exception inside clk_core, fired before reset from a random
       start, and gate-level runs carry no assertion.
     - moderate
     - The wrappers check from the end of the first reset. Gate-level runs
       bind a checker of the same property to the SRAM macros' pins.
     - ``make bench-random`` (27 runs), ``make bench-sim``, ``make
       gate-bench`` on both final netlists, ``make check-gate-cases`` and
       the planted write-data fault of the bench
   * - F4
     - Sign-off's RTL comparison rested on random cycles for 2 of its 43,082
       compare points.
     - moderate
     - The equivalence checker runs from the RTL to the final netlist of each
       revision in ``make signoff``, and only every point proved passes.
     - ``make equiv-final``, ``make equiv-eco``, ``make check-equiv-cases``
   * - F5
     - The clock insertion delay (about 310 ps at SS on 888.888 ps) was not
       given to the chip team.
     - minor
     - The integration notes give insertion, skew and mean arrival per corner
       and what the top must balance. Reducing the insertion is later work.
     - ``make clock-report``; the integration notes, section The clock
   * - F6
     - About a fifth of the synthesized cells are inverters that restore the
       polarity of the scan flip-flops, which have only an inverted output.
     - area and power
     - Release 1.1: a polarity step after synthesis lets 3,586 registers
       store their complement, which removes 3,764 of the 10,281 inverters.
       The rest are held by hold loops, registers read in both polarities and
       logic away from registers, as the first synthesis record shows.
     - the first synthesis record, section Register polarity; the polarity
       step's report; ``make equiv``, ``make equiv-final``, ``make
       equiv-eco``
   * - F7
     - Shift mode kept the two-cycle exception on the rule SRAM write data,
       whose only support is the wrappers' assertion. The assertion holds in
       functional operation, but while the chains shift, the write strobe
       and the entry bus are scan flip-flops that change on every edge.
     - moderate
     - Shift mode times the write data pins as single-cycle paths. Setup is
       trivial at 10 ns, and hold is checked at the same edge, as in func
       mode, where the hold check of the exception already stood at the
       launch edge.
     - sign-off slack in shift at SS, TT and FF; the hand-off timing reports
       give the write data pins' own setup and hold slack in each mode and
       corner
   * - F8
     - The README's table of the register polarity step counted inverters in
       synthesis only, so it read as fewer inverters in silicon, where the
       routed layout of release 1.1 holds 14,927 against 10,341 in release
       1.0, since placement's repair rebuffers with inverter pairs.
     - minor
     - The table gives the inverters and buffers of each routed layout, with
       their area, and says why the layout has more inverters.
     - counts of the final DEFs by ``scripts/cells.py`` (release-1,
       release-2 and release-3 layouts)
   * - F9
     - 4,582 of the 13,340 registers are enable registers whose hold muxes
       synthesis folded into their logic, so each takes a clock edge in
       every cycle; the release gave no figure for what gating them would
       save.
     - minor
     - No RTL change in this release. The enables' duty in the workload and
       the saving of clock gates in their place are measured and priced, as
       the basis for a later RTL change.
     - ``make enable-activity`` (run enable-gating-1)
