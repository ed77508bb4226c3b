eco-4: the ECO on the rebuilt tree, and the timers on the port paths
=====================================================================

The ECO script ran on the routed base with the tree of cts-2. Its setup aim
above the base came from a mismatch between its own timer and sign-off on the
trigger inputs (eco-3), which this record traces to its cause.

Timer correlation on the trigger ports
--------------------------------------

Port budgets count from the mean clock arrival at the registers. The
constraints pick, when they are read, the register nearest that mean as each
budget's reference pin. The ECO and the hand-off views read the constraints
straight after the database, before any parasitics, so their timer picked the
reference on unloaded wires. In the release 1.1 ECO it picked the clock pin of
the rule 12 SRAM, whose arrival on the extracted wires was 303.8 ps at SS,
where sign-off, reading the constraints on its own extraction at one corner,
picked ``rule[10].u_rule.readback[52]`` at 312.1 ps. The ECO's timer thus
launched every trigger input 8.3 ps early, and read its setup that much better
than sign-off. The rest (2 to 4 ps) lay in the data path's delays on the two
extractions.

The ECO script, the hand-off views and the routing stage's last timing now
read the parasitics first, then the constraints, then the parasitics again for
the port loads. On the ECO layout of this release (``make eco``; sign-off
``--only slack,clocks,electrical,power`` on the same layout):

==========  ============  ============  ==========
port        ECO timer     sign-off      difference
            setup (ps)    setup (ps)    (ps)
==========  ============  ============  ==========
trig_in[0]  105.6         102.2         +3.4
trig_in[1]  91.1          88.9          +2.2
trig_in[2]  101.9         99.6          +2.3
trig_in[3]  96.9          95.5          +1.4
trig_in[4]  105.6         106.4         -0.8
trig_in[5]  100.4         102.3         -1.9
trig_in[6]  101.1         100.6         +0.5
trig_in[7]  99.9          99.3          +0.5
==========  ============  ============  ==========

Before the change, on the release 1.1 ECO layout (release-2), the same timer
read ``trig_in[7]`` at +109.5 ps against +98.9 ps, ``trig_in[0]`` at +110.4
against +100.8, ``trig_in[5]`` at +110.6 against +100.6 and ``trig_in[1]`` at
+110.5 against +104.8, that is 5.7 to 10.6 ps optimistic.

The outputs differ the other way, by 29 to 33 ps (``trig_out[3]``: +129.8 ps
on the ECO timer, +159.8 ps at sign-off). For an output budget the flow's timer
takes the reference register's early clock arrival with common-path credit,
where sign-off takes its late arrival, as the same path timed in OpenSTA on
the routed layout shows (``trig_out[3]``, +114.9 ps against +84.6 ps in the
flow's timer, base layout of cts-2 before the last balancing change). That is
the timer's own reading of the reference pin, not a setting of the flow or the
constraints, and it errs on the safe side, so it stays as it is.

The ECO keeps 5 ps of setup above the base on its own timer: the worst
optimism left on the inputs is 3.4 ps, and a change of the mean in the last
digit can move the reference to a register 2 ps later.

The ECO revision
----------------

With 10 ps of hold uncertainty the base already met hold on the ECO's timer
(+3.5 ps at FF), so the rounds only sized the drivers of 12 nets over the
80 ps signal limit and tried the setup aim::

    base setup_ps 91.05 hold_ps 3.51 slew_violators 25 instances 221374
    round 1 slow_drivers 12 hold_ps 3.51 setup_ps 91.05
    round 2 slow_drivers 0 hold_ps 3.51 setup_ps 91.10
    eco setup_ps 91.12 hold_ps 3.51 slew_violators 0
    cells_base 82189 added 2 removed 0 resized 20 moved 6 moved_pct 0.007 changed 26 changed_pct 0.032
    hold_buffer_area_um2 274.0 cell_area_um2 11446.9 hold_share_pct 2.39

The ECO timer's worst setup path is ``trig_out[3]``, which it reads 30 ps
below sign-off, so the aim of base + 5 ps was not reached in four rounds and
the rounds ended with no setup lost on that timer. Sign-off on the two layouts
(``--only slack,clocks,electrical,power``):

==============================  ==============  ==============
figure                          base            ECO revision
==============================  ==============  ==============
setup at SS (ps)                +88.0           +88.9
hold at SS / FF (ps)            +19.1 / +7.5    +15.1 / +3.5
uncertainty for hold (ps)       6               10
setup / hold in shift, SS (ps)  +470.9 / +19.1  +471.1 / +15.1
instances changed, moved                        26, 6 (0.007%)
hold buffer share of area                       2.39%
==============================  ==============  ==============

Not checked here: the rest of sign-off, which the full sign-off runs of this
release cover.
