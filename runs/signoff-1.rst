signoff-1: the whole sign-off run
=================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
4ba9826, with an empty build folder. It synthesized, placed, built the clock
tree, routed and merged the GDS, ran ``signoff run signoff/jam_lane.toml``
whole in both modes (func and shift) at SS, TT and FF, and then the project's
own checks. It took 55 minutes on 8 threads, of which the flow took about 4.
The layout is the same as route-5, and its picture is identical.

The command gave::

    SIGNOFF PASS jam_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote its figures to ``runs/signoff.csv``. The own checks (``make
own-checks``) passed: the scan shift through all 16 chains with each planted
fault caught, the four-state reset run, the SLVT share, the floorplan check and
the clock report.

Gate-level simulation
---------------------

Until this run the bench did not settle on either netlist in Verilator, so
gatesim, power and ir failed (route-4, route-5). A debug build of the model
showed the cause. Verilator sets a trigger on every write of a member of an
interface that a virtual interface reaches, whether or not the value changes.
In the netlists one evaluated block wrote ``apb_pready`` into the bench's
interface and also read ``preset_n`` from it, so each evaluation set the
trigger that ran it again::

    'act' region trigger index 129 is active: Internal 'act' trigger - virtual interface member: jam_bench_if.apb_pready
    %Error-DIDNOTCONVERGE: tb/jam_lane_tb.sv:3: NBA region did not converge after '--converge-limit' of 100 tries

The RTL writes ``apb_pready`` from a block that reads no interface member,
which is why only the netlists showed it. The earlier reading of a loop
through the bench's APB wait was wrong. The bench top now writes each output
into the interface only when its value differs. Every run then passed on both
netlists from three random starts and from all ones (18 of 18), and the runs
on the RTL and in the four-state simulator were unchanged. The design was not
changed.

Results
-------

===========================  ===========  ===========  ===========
slack (ps)                   SS           TT           FF
===========================  ===========  ===========  ===========
func setup                   +53.1        +130.7       +169.1
func hold                    +21.6        +13.5        +8.6
shift setup                  +488.4       +611.2       +679.6
shift hold                   +21.6        +13.5        +8.6
===========================  ===========  ===========  ===========

===========================================  ==================================
figure                                       signoff-1
===========================================  ==================================
logic cells (synthesized)                    49,151 (49,576 with ties and gates)
placed cells, cell area                      67,906, 11,257 um2
core, die                                    324.81 x 216.54 um, 329.13 x 220.86 um
utilization after routing                    57.7%
wire length, router violations               840 mm, 0
power on the workload (TT)                   136.6 mW, of which SRAMs 107.9 mW
static IR drop                               2.12% VDD, 2.23% VSS (limit 3%)
clock arrival, clk_core (SS, TT, FF)         310, 241, 205 ps
coverage                                     99.8% of lines, 99.6% of branches
mutants caught                               27 of 30, 18 of 20
DRC                                          0 violations in 152 of 759 windows
===========================================  ==================================

What the run left unjudged
--------------------------

The command printed these notes, which stand as limits of this result:

- The SRAM views are typical only, so paths through them, their power and
  the drop they cause are estimates.
- The IR drop is static, with ideal supplies on the ten M8 pin shapes of
  each net. Activity comes from a run without cell delays, so glitch power is
  left out.
- DRC ran on 152 of the die's 759 windows. 135,247 markers lie in 14 rule
  classes that stock blocks break too, and are not judged. ASAP7 has no
  antenna rules and no LVS deck, so LVS traced metal and vias to the cells'
  pins, with the SRAMs as black boxes.
- The RTL comparison rests on 20,000 random cycles for 2 of 43,082 compare
  points (two bits of the RS encoder's output codeword), and is a proof for
  the rest. Equivalence holds with ``scan_en`` and ``test_mode`` at 0.
- The shift mode was not searched for crossings.
- Five mutants survive (5, 11, 17, 91 and 98 of the default draw); the
  verification plan gives the reason for each.
- The command does not prove the one multicycle exception inside clk_core,
  the rule SRAM write data (its setup and hold lines in both modes). It rests
  on the assertion in the SRAM wrapper, which holds in every bench run.

signoff-2
---------

``make signoff-base SIGNOFF_FLAGS=--record`` from a clean checkout of 4393ae5
repeated the run after the bench had gained the fill-dropped and armed-bit
checks and the ECO revision had been added. It gave SIGNOFF PASS with 28
checks passed in 43 minutes, its recorded figures equal those of signoff-1,
and the own checks passed beside it.
