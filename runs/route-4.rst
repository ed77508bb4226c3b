route-4: SLVT clock tree
========================

route-3 (the layout of route-2 with both register file clock pins on their branch) met timing in the flow
with +11.8 ps of setup slack at the slow corner. Every one of its ten worst setup paths ran from a trigger
input to its capture flop, through the port buffer, the reset AND and four hold buffers::

    578.00  950.77 v input external delay
     34.21  987.51 v input126401/Y (BUFx5_ASAP7_75t_L)
     37.16 1024.67 v _6460_/Y (AND2x6_ASAP7_75t_L)
     35.03 1059.70 v hold164145/Y (BUFx2_ASAP7_75t_R)        (three more hold buffers, 100 ps)
     11.80   slack (MET)

The input delay counts from the mean arrival, a reference pin that gets no credit for the tree it shares
with the capture flop, so its hold check carries the 5% late and early derates on the whole insertion delay.
Hold at the fast corner asked for four buffers, which cost 135 ps at the slow corner. The tree now uses
SLVT BUFx12 and BUFx24 cells, which cut the insertion delay and with it the derate that port paths pay. The
trigger inputs then needed one hold buffer each.

=================================  ==========  ==========
figure                             route-3     route-4
=================================  ==========  ==========
tree cells                         LVT         SLVT
insertion at the tree (slow)       391-421 ps  355-380 ps
setup slack, flow (slow)           +11.8 ps    +91.8 ps
setup slack, sign-off              not run     +95.2 ps
hold slack, sign-off               not run     +8.1 ps
hold buffers                       3,587       3,324
SLVT share of cells                            11.2%
=================================  ==========  ==========

The rule SRAMs and the slip FIFO stand within the registers' insertion (305 to 337 ps against 303 to 339 ps
at the slow corner). The template SRAM, hung beside its gate, stands 87 ps ahead of its registers at 228 ps,
which its paths afford (inputs +148 ps setup and +99 ps hold, read data +461 ps).

``signoff run --only timing,layout`` on route-4 passed placement, grid, electrical, parasitics, slack,
corners, macros, exceptions, clocks (latency 320 ps, skew 38 ps, port skew 16 ps, clock pin slew 34.5 ps),
constrained, sdc and routing (no router violation, 803 mm of wire). Antenna is not applicable on ASAP7.

What failed: power and ir could not run. The workload does not converge on the final netlist in Verilator::

    ERROR power        0 of 1 items passed
            error run: the workload test=workload fails on the final netlist: a loop with no delay oscillates
            (see sim.delay_ps): %Error-DIDNOTCONVERGE: tb/jam_lane_tb.sv:3: NBA region did not converge

A debug build of the same model shows the loop: each pass of the NBA region rewrites ``apb_pready``, whose
write sets the bench interface's trigger again, which resumes the bench's ``wait (apb_pending)`` and
schedules the NBA region once more. The netlist has no combinational loop (searched on the flattened
model), and removing the activity probe on ``apb_pready`` did not help. ``signoff run --only gatesim`` fails
the same way on every bench run, on the synthesized netlist as well as on the final one, so the layout does
not cause it. In both netlists ``apb_pready`` is a gate of ``ready_out`` and the pclk reset mux, whose cone
holds ``preset_n`` although ``test_mode`` is 0. The drop figure therefore rests on the flow's own estimate
(ir-1).

``signoff run --only decks`` on the same GDS passed DRC (152 of the die's 759 windows, 135,628 markers in 14
rule classes that stock blocks break too) and LVS (the SRAMs traced as black boxes by their LEF pins).
