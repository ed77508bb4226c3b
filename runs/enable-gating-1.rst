enable-gating-1: clock power of the enable registers
=====================================================

The synthesized netlist of the release 1.1 RTL (``build/flow/synth/mapped.v``)
holds 13,340 registers. 4,582 of them are enable registers, whose hold mux
synthesis folded into the logic ahead of the flip-flop, so each one takes a
clock edge in every cycle whether it loads or not. This record measures how
often each enable is asserted in the workload run of the top-level testbench
and what clock gates in place of the hold muxes would save at TT, as the basis
for a later RTL change. No RTL was changed.

What was run
------------

``make enable-activity`` (``scripts/enable_activity.py``, under a minute) takes
the enable registers from the netlist by their instance names and counts them
by unit, the first name of the hierarchy, with the 20 rule units together. It
then elaborates the RTL with Yosys (read_slang, ``RULES=20`` as for synthesis),
flattens it, keeps arrays as registers and finds the enable of every register.
The enables are taken down to gates and equal logic is merged, so that one
enable is one net. A distinct enable is one clock, one enable net and one
polarity. Every register of the netlist is found there by name, and 4,572 of
the 4,582 enable registers have an enable. The other 10 are the header and
decode counters and the two lock flags of ``u_block_lock``, for which synthesis
found an enable that the elaboration does not. They are counted as always
enabled and are not gated.

A copy of that generic netlist gets one counter for each of the 252 enables.
The counter counts the edges of the registers' own clock and those on which the
enable is asserted, and checks that one register of the group holds its value
after every edge with the enable off. The top-level testbench ran
``+test=workload`` on this copy with the design's SRAM models and passed with
the same figures as the workload run of the release 1.1 sign-off::

    workload: 3709 dwords matched, 367 inserts accepted, 65 refused, 1879 codewords sent
    workload ended at cycle 30078
    BENCH PASS

No register changed with its enable off. With the enable polarities inverted by
hand in the same copy, the check flagged 141 of the 252 groups, so it does see
a wrong enable. Power is taken from the per-instance table of the release 1.1
sign-off power check (TT, workload run, 16.769 mW in the registers).

Results
-------

The enable duty is the share of the registers' clock edges on which the enable
is asserted over the whole workload run, which is the span that the release 1.1
power figures cover, weighted by registers. The full-rate column is the same
share from cycle 16,000 to the end, the first count after the testbench starts
traffic at the full line rate (cycle 15,562). The register clock power is the
release 1.1 figure, and the saving, gate area and mux area belong to the
enables that are worth a gate.

==============  =========  ========  ======  =========  ========  =====  ========  =========  =========
unit            enable     distinct  enable  duty at    register  clock  saving    gate area  mux area
                registers  enables   duty    full rate  clock     gates  (mW)      added      replaced
                                     (%)     (%)        (mW)                       (um2)      (um2)
==============  =========  ========  ======  =========  ========  =====  ========  =========  =========
rule[*]             2,480       160     0.3        0.3     3.259    140     3.104       37.9      328.9
u_apb_bridge          175        11     5.4        1.5     0.155      4     0.143        1.2       22.2
u_block_lock           12         1    84.3       84.4     0.016      0     0.000        0.0        0.0
u_descrambler          58         1     6.2        6.7     0.075      1     0.069        0.3        7.7
u_insert              415        17     6.1        6.4     0.167     14     0.151        4.0       54.4
u_regs                573        23     0.8        0.6     0.785     20     0.753        5.5       75.4
u_rs_decoder          147         5     6.2        6.7     0.222      5     0.204        1.4       19.5
u_rx_gearbox          285        16     8.0        8.0     0.376     14     0.329        3.9       37.4
u_transmit            395        14    10.8       12.3     0.542     12     0.459        3.3       49.6
u_unpack               42         4     9.2       18.0     0.057      2     0.048        0.5        5.3
total               4,582       252     3.0        3.1     5.654    212     5.259       58.0      600.4
==============  =========  ========  ======  =========  ========  =====  ========  =========  =========

The packer (``u_transmit.u_packer``) holds 256 of the 395 registers of
``u_transmit``, as eight words with an enable each.

212 clock gates would save 5.26 mW of the registers' 16.77 mW (31 %), for
58.0 um2 of gates against 600.4 um2 of nominal hold muxes. Most of it comes from
registers that are seldom loaded. The 144 gated enables under 1 % duty hold
2,859 registers and give 3.71 mW. They are mainly the rule units' settings,
fire flags, counts and readback words, and the event counters, staging and
readback words of ``u_regs``. The readback words of the rule units,
``u_insert`` and ``u_regs`` never load in this run, so their share depends on
the workload. At the full line rate the datapath enables of the RS decoder, the
descrambler, both gearboxes and the scrambler load once a codeword (6.7 % of
cycles). The 40 enables left ungated hold 67 registers (0.10 mW of clock
power). They are single registers and pairs, together with
``u_rx_gearbox.word_phase`` and ``u_transmit.u_tx_gearbox.tx_data``, which load
in nearly every cycle.

A gate also stops the clock pins below it, which belong to the clock network
(8.58 mW in release 1.1). From the register clock pin capacitance alone (0.477 fF
at 0.7 V) that is a further 1.05 mW, which is not counted above. The hold
muxes that are removed save their own power as well. It lies in the
combinational group (2.94 mW for the whole block) and was not estimated.

Assumptions
-----------

- The clock power of a register is its internal power in the release 1.1
  table. It includes the energy of data capture, but only 0.024 mW of the
  enable registers' 5.654 mW lies above the median of each cell type, so it is
  taken as clock pin power throughout.
- A gate on an enable with duty d saves (1 - d) of its registers' clock power,
  less its own power. The registers of the rule units' ``pipe_clk`` and of
  ``u_insert.template_clk`` sit behind the existing clock gates, and their duty
  is counted on the edges of those gated clocks, as their reported power is.
- The power of a new gate is 0.925 uW, the mean internal power of the 21 ICGx1
  cells of the design in the same table, scaled by the edge rate of its clock
  against ``clk_core`` (0.222 for ``pclk``). It is not scaled with the drive
  strength.
- An enable is gated when it holds at least three registers and the saving is
  positive. A gate drives at most 64 registers, with ICGx1, x2, x3 or x4 for
  up to 16, 32, 48 or 64 (0.262, 0.277, 0.292 and 0.306 um2, ASAP7 RVT).
- The hold mux replaced is one AO22x1 a register (0.131 um2) and one INVx1 an
  enable (0.044 um2). Synthesis merged the muxes into other cells, so the area
  that a gated netlist really loses can differ.

Not checked
-----------

- Timing of the enables to the new gates. A gate sits ahead of the clock tree
  and its latch needs the enable before the rising edge at the gate, so the
  enable path gets less than a cycle.
- Scan. Each new gate needs the test enable, as ``u_gate`` has.
- The enables that synthesis would infer with clock gating, and the clock tree
  and power of a gated layout. Neither was built.
- Runs other than the workload run, and the 10 registers of ``u_block_lock``
  without an enable in the elaboration.
- Equivalence of the generic netlist with the RTL. The passing workload run is
  the only evidence that it behaves the same.

The table of every enable (unit, clock, enable net, registers, duty, power,
gate cell and saving) is ``build/enable-activity/enable_groups.tsv``.
