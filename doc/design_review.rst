jam_lane design review
======================

The plan was reviewed against the requirements alone, before any design work,
for faults in ordinary operation, at limits, errors and mode changes, and in
the budgets. Each finding was worked through as a concrete case. A second set
of cases came from a later reading of the plan (S1 to S5), a third from the
review of release 1.0 (F1 to F7), a fourth from that of release 1.1 (F8
and F9), a fifth from that of release 1.2 (F10 and F11), and a sixth from the
plan of register clock gating for release 1.3 (G1 to G12), which one reviewer
who had no part in it worked through with the specification, and two more
from sign-off runs on early layouts of that plan (G13 to G15). The table keeps the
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
     - bench run ``crc``; the receive chain unit bench, with two marks that
       the look-ahead decides after a corrected error in the marked
       codeword's last payload bits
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
   * - F10
     - The integration notes said that power and drop take the SRAM powers
       stated by the specification, but sign-off adds each stated power to
       the macro's own Liberty power, so the 22 SRAMs came to 107.88 mW at
       TT on the workload against 38.0 mW stated.
     - minor
     - The integration notes and the README say what the SRAM figure holds,
       with both parts, and that the IR-drop figure carries both too, so it
       reads high by the macros' Liberty share.
     - the integration notes, section What rests on estimates; sign-off
       power and IR figures of the release run
   * - F11
     - The router's timer reads about 30 ps less setup on the trigger
       outputs than sign-off, so the flow's repair works on paths that
       sign-off passes with margin, at a cost that was not known.
     - minor
     - The cells and SLVT share that the flow's repair spends in the
       ``trig_out`` cones are counted on the routed layout. Synthesis puts
       no cell between the eight launching registers (LVT) and the pins.
       The release-3 layout has 10 buffers there (3 LVT, 6 RVT, 1 SLVT) and
       that of b469f6d 9 (1 LVT, 7 RVT, 1 SLVT), eight of them the port
       buffers that the flow puts on every output; the repair moved the
       launching registers to RVT but one (LVT in release-3, SLVT in
       b469f6d). The pessimism thus costs one or two buffers and at most two
       SLVT cells.
     - ``scripts/cone_cells.py`` on the final DEF and netlist (release 1.3
       record)
   * - G1
     - Gates sized by register count stand in for leaves but are far
       slower: an ICGx2 on 32 registers takes about 100 ps at SS against
       about 37 ps for a BUFx8 leaf, which breaks skew and moves the mean. A
       gate moved up to a region node instead clocks about 64 ps ahead of
       its registers, and its enable loses about 80 ps of the +95 ps slack.
     - serious
     - Each new gate stands in place of a leaf, fed by a region buffer and
       driving its own registers: at most 16 within 60 um, ICGx2 to ICGx5
       by their count, cloned where the registers lie apart. The gates are
       balanced with the leaves on a global route.
     - own clock report at SS, TT and FF (``make clock-report``); the
       worst gate-enable paths at every corner (``gate_enable_paths.rpt``
       of the routing stage, sign-off slack)
   * - G2
     - A new gate on a group that an existing gate clocks (the rule units'
       count registers on ``pipe_clk``) stands one cell level behind that
       gate's leaves, about 37 ps late.
     - serious
     - Synthesis gates no register behind the RTL's own gates, and the tree
       script stops on a gate whose clock comes from another gate.
     - the tree script's stop, seen to fail on a planted gate behind a gate
       (``make check-tree-cases``, in CI); own clock report skew
   * - G3
     - Gating the bridge's pclk registers on the stock pclk tree left the
       ungated APB port registers 50 to 60 ps ahead of the pclk mean, past
       the 30 ps bar, for about 0.02 mW.
     - serious
     - The pclk registers stay ungated.
     - sign-off clocks check on pclk; own clock report, pclk port registers
   * - G4
     - Both modes held ``scan_en`` constant, so its paths to every gate's
       test enable and every scan select were timed in no mode.
     - minor
     - Shift mode times ``scan_en`` as an input at 40% of 10 ns, with
       ``test_mode`` and the resets still held, which also times stuck-at
       capture at the shift clock. At-speed capture stays open.
     - sign-off slack in shift at SS and FF
   * - G5
     - The plan gave a new gate's enable the gate delay less time than a
       register path, but the latch's enable setup (about 37 ps for ICGx2 to
       ICGx5, about 60 ps for the DC cells) is larger than a flip-flop's
       (about 19 ps). A late gate resized to a DC cell would lose about 96
       ps, more than the worst slack of release 1.2.
     - minor
     - The enable budget is the gate delay plus the difference in setup.
       Enable gates are never resized to the DC cells (ICGx5 at most).
     - ``gate_enable_paths.rpt`` of the routing stage; sign-off setup at SS
   * - G6
     - Small gates run early: three registers on an ICGx2 take 23 ps at SS
       against 45 ps for a BUFx8 leaf of 48, which breaks skew in an early
       region and takes 12.5 ps from hold at FF.
     - serious
     - Enables of fewer than six registers keep their hold muxes, the tree
       cuts no gate below six registers, and the balancing step resizes
       early gates and leaves down as well as late ones up. Hold is repaired
       after the tree.
     - own clock report skew at every corner; hold at FF in the routing
       stage and in sign-off
   * - G7
     - ``tx_data`` loads in every cycle of operation, so its gate would save
       nothing and move these port registers 10 to 20 ps earlier.
     - serious
     - The transmit output register keeps its hold mux.
     - own clock report, port registers at SS; sign-off port budgets and
       skew at port registers
   * - G8
     - With gates in place of leaves, an SRAM clock buffer fed from the
       nearest leaf could hang on a gate and clock the SRAM only when that
       gate's enable is on.
     - serious
     - The SRAM feed is searched through buffers alone, and the clock tree
       stage stops if the chosen leaf is not a buffer.
     - the clock tree stage's stop (not yet seen to fail on a planted
       case); the gate-level testbench and the equivalence chain on the
       final netlists
   * - G9
     - A gate that the tree script makes by cloning would keep its test
       enable low, so its registers would miss shift edges and break their
       chain, which equivalence with ``scan_en`` at 0 cannot see.
     - serious
     - A clone takes the test enable of the gate it comes from, and the
       tree script stops unless every gate's test enable comes from
       ``scan_en`` through buffers and an even count of inverters.
     - the tree script's stop, seen to fail on an open and an inverted test
       enable (``make check-tree-cases``); scan shift simulation through all
       16 chains on the routed netlist, and its planted fault of a gate's
       test enable held low
   * - G10
     - The plan's saving of 5.3 mW in the registers exceeds what the 3,606
       gated registers draw at the release 1.2 average (4.55 mW), and each
       gate adds about 1.8 uW, so registers and clock network would come to
       20.1 to 21.7 mW against the 20.0 mW aim.
     - minor
     - The aims stand. The saving is measured in sign-off power on the
       workload and, where the aims are missed, listed with what limits it.
     - sign-off power at TT on the workload (release 1.3 record)
   * - G11
     - The specification said that every gate enable includes its domain's
       reset, which does not hold for the new gates on registers without a
       reset.
     - minor
     - The specification states it for the RTL's gates and for gates on
       registers with a reset, whose enable synthesis takes with the reset.
     - the specification, section Clocks, resets and modes
   * - G12
     - The plan timed the reset ports from the mean clock arrival without
       naming the clock. Timed against clk_core, ``preset_n`` would fall
       under the 888.9 ps bound between the clocks on its path to
       ``apb_pready`` and miss by more than 1.1 ns.
     - minor
     - ``rst_core_n`` is timed from the clk_core mean arrival and
       ``preset_n`` from the pclk mean arrival, each with its reason in the
       constraints.
     - functional-mode timing of the reset ports at SS and FF (sign-off
       slack)
   * - G13
     - With ``scan_en`` timed in shift mode and the crossing bounded
       between the two clocks, ``scan_en``, an input timed against
       clk_core, fell under the 888.9 ps bound on its way to the scan
       selects of the 95 pclk registers and missed setup by 3.86 ns at SS
       (a sign-off slack run on an early layout of this plan).
     - serious
     - Shift mode bounds the crossing from the registers of one clock to
       those of the other, as release 1.2 did, so ``scan_en`` keeps its
       setup and hold checks at the pclk registers. The functional mode,
       which synthesis reads, keeps the bound between the clocks.
     - sign-off slack in shift at SS, TT and FF
   * - G14
     - The flow held ``scan_en`` at 0 in its repairs, so the new shift-mode
       hold checks from ``scan_en`` to the scan selects of late registers
       were never repaired: hold missed by up to 12.0 ps on seven selects at
       FF and by 5.5 ps on two at TT (the same sign-off run).
     - serious
     - The clock tree, routing and ECO stages read and repair hold with
       ``scan_en`` free, which also repairs the shift paths into the scan
       inputs.
     - sign-off hold in shift at TT and FF, base and ECO revision
   * - G15
     - Timed as an input from the pclk mean arrival, ``preset_n`` reaches
       ``apb_pready`` through the merging gates of its synchronizer's test
       mode bypass, and sign-off's constraints check failed it for an input
       delay that no port budget gives (the early sign-off of CI). Bounding
       that path to one core period instead counted the output's 2 ns budget
       against the bound and missed setup by 1.3 ns in the layout.
     - serious
     - The path from ``preset_n`` to ``apb_pready`` is cut, as in release
       1.2, on that path alone, since a cut from both resets to every output
       cost synthesis 344 of its 674 gates. ``test_mode``, held at 0 in the
       functional mode, keeps the bypass off.
     - early sign-off in CI (sdc check); sign-off sdc, exceptions and slack
       checks of the release 1.3 record

The reviewer also worked through hold into the gates' latches at FF, each
reset alone in mid-traffic with an access in the first cycle after it, the
four-state start, the APB crossing, the reset ports timed as inputs and
``scan_en`` in shift mode, and found no fault in them.
