Release 1.2: the detection threshold as a functional ECO, first run
===================================================================

Release 1.2 adds the detection threshold (THRESHOLD, FOUND_COUNT and
IRQ_STATUS.FOUND) to release 1.1's routed top, without rebuilding it. The
RTL, model and testbench changes are patches in eco/, which make applies to
a copy under build/eco/tree. The ECO stage is `make eco-final`
(flow/functional_eco/functional_eco.mk); its sign-off configuration is
signoff/acq_top_eco.toml.

This record covers the first run of the stage, on the build of commit
83db747 from an empty build folder made on 2026-12-24/25 (`make -j3
signoff` of the unchanged release 1.1 flow, started at 22:47 UTC). It
reached the stages listed under "How far it ran". The ECO's own sign-off
has not run yet.

Start database
--------------

The rebuilt release 1.1 gave SIGNOFF PASS at all three levels with the
figures of runs/release_1_1_clean.rst to the last digit printed (capture
setup 0.023782 ns, hold 0.009611 ns; lane setup 0.003426 ns, hold
0.010055 ns; top setup 0.029646 ns, hold 0.007779 ns, power 122.56 mW,
cell area 1337.8 um²). Every project check passed with release 1.1's
figures as well: flat setup +3.4 ps at SS and hold +10.6 ps at FF; clk
insertion 427.3 ps and path skew 96.8 ps at SS, 87.3 ps at FF; clk_axi
84.2 and 71.3 ps; the 24 top chains flushed; Vt mix, hold buffers,
utilization, channels, grid DRC, drop shares and the four-state reset run.
That `make -j3 signoff` (the release 1.1 target, as the checkout's
Makefile stood when it started) ran from 22:47 to 03:45 UTC and exited 0;
it shared the machine with the work recorded here.
The earlier release 1.1 records did not print the MD5 sums of the final
netlists, so eco/release_1_1.md5 takes them from this build, and the ECO
stage stops unless the start matches them:

.. code-block:: text

   bc62af2c9e2bccc5dcba33b903ebb0ca  build/acq_lane/final.v
   57500b255f8453f0ae94db8d41e3ec99  build/acq_capture/final.v
   8ba079c929b6934e183ec16b9ffaa5bf  build/acq_top/final.v

Netlist patch
-------------

The patched RTL is synthesized with the top's own settings. Comparing the
two synthesized netlists gate by gate did not work: ABC maps unchanged
logic differently once anything changes (the inverter ahead of
s_axi_awready's driver moved from one input to another, and cell sizes
differ), so a structural hash marked unchanged ports and registers as
changed. `flow/functional_eco/cone_patch.py` therefore simulates both
netlists on the same 16,384 random values at every register, macro and
port, named alike in both, with each cell's Liberty function. An input is
changed when its values differ or when it depends on a register that only
the new netlist has. Nets of the new cones are matched to nets of the old
netlist by their values, and a match is taken only where the value has at
least 16 ones and 16 zeros, since a wide decode is too rarely 1 to be told
apart from another. The proof is the sign-off's equivalence check.

.. code-block:: text

   registers added: 64
   register inputs changed: 23        (s_axi_rdata[21:0] and irq)
   cells copied from the new netlist: 487
   nets taken from the database: 376

The 64 registers are THRESHOLD (22, clk_axi), the sampled threshold (22,
on the hypothesis clock gate beside sampled_shift_base), FOUND_COUNT (16),
the found flag, the FOUND event flag, IRQ_STATUS[2] and IRQ_ENABLE[2].

Edits, placement, clock leaves and chains
-----------------------------------------

`flow/functional_eco/apply.tcl` on build/acq_top/final.odb:

.. code-block:: text

   functional eco: 64 registers and 487 gates added
   functional eco: 189 dead gates swept
   functional eco: clkbuf_leaf_eco_1 (BUFx12f_ASAP7_75t_L) beside clkbuf_leaf_6_clk_regs for 9 registers
   functional eco: clkbuf_leaf_eco_2 (BUFx16f_ASAP7_75t_L) beside clkbuf_leaf_7_clk_regs for 9 registers
   functional eco: clkbuf_leaf_eco_3 (BUFx24_ASAP7_75t_L) beside clkbuf_4_9_0_clk_axi_regs for 12 registers
   functional eco: clkbuf_leaf_eco_4 (BUFx24_ASAP7_75t_L) beside clkbuf_4_12_0_clk_axi_regs for 12 registers
   functional eco: clkbuf_leaf_eco_5 (BUFx12f_ASAP7_75t_L) beside u_sequencer.u_gate_hypothesis.u_icg_branch_5 for 11 registers
   functional eco: clkbuf_leaf_eco_6 (BUFx12f_ASAP7_75t_L) beside u_sequencer.u_gate_hypothesis.u_icg_branch_5 for 11 registers
   functional eco: 2682 fillers removed
   functional eco: largest legalization move 14.91 um
   functional eco: 4 own chains of 1148 registers, new quotas 16 16 16 16
   functional eco: 1167 nets to route, 610 of them stripped

Each clock leaf is a copy of the nearest frozen register's leaf buffer on
the same clock or clock gate, driven from that buffer's input net, so the
new registers join only the clock that the patched netlist names (DR-E4).
The top's four own chains keep the stitch's even split, which the scan
flush check requires, at 303 registers each. Every start cell is marked
dont_touch, so the repair sessions after this step size and buffer only the
new logic.

Failed attempts
---------------

- The first cone patch compared gates by structure and stopped on
  axi_phase and then s_axi_awready, whose logic had not changed (see
  above).
- On the top's clock tree database (a trial, not the ECO's start), the
  chain insertion stopped at chain 0: a link ran through more than four
  hold buffers. The search now follows up to sixteen.
- The first run on the final database stopped with a segmentation fault in
  `global_route -end_incremental` (grt::GlobalRouter::updateDirtyRoutes).
  The sweep had destroyed cells and nets inside the incremental session.
  Swept gates are now cut loose there and destroyed after it ends.

How far it ran
--------------

- Synthesis of the patched copy, the cone patch and the edits ran, and the
  patched top routed clean: the detailed router ended with 0 violations
  after its sixth pass (5,648, 807, 678, 114, 9, 1, 1 and 0 on the way).
- The final report of the patched, not yet repaired, database read a worst
  setup slack of -1,635.6 ps at SS. The path ends at
  ``u_sequencer.sampled_threshold[7]``: the copied gate ``eco_cell_483``
  (NAND3x1), which drives the load enable of all 22 sampled threshold
  registers, took 1,233 ps, because the synthesized netlist's nets are not
  buffered and the repair sessions that buffer them had not run. Hold read
  -184.2 ps at the start of the first repair session.
- The first repair session (slow corner, with the clock balance) stopped
  twice before repairing anything:

  - ODB-0362 in ``remove_fillers``: the fillers of the start carried
    dont_touch with the other start cells. Fillers are now left unmarked;
    for this run the mark was cleared on the routed database by a one-off
    script, so that the routing need not run again.
  - ODB-0368 in the balance's swap of ``clock_tap_capture_pin4179``, a
    clock cell that serves capture's pin and was still dont_touch. Every
    clock tree buffer is now freed before the balance.

- The new clock leaves came late, not early, on the routed extraction at
  SS, against the mean of their clock's registers:

  .. code-block:: text

     eco leaves: clkbuf_leaf_eco_1 on clk, 9 registers, +4.2 ps from the mean of 387.6 ps
     eco leaves: clkbuf_leaf_eco_2 on clk, 9 registers, +17.0 ps from the mean of 387.6 ps
     eco leaves: clkbuf_leaf_eco_3 on clk_axi, 12 registers, +42.5 ps from the mean of 372.3 ps
     eco leaves: clkbuf_leaf_eco_4 on clk_axi, 12 registers, -2.0 ps from the mean of 372.3 ps
     eco leaves: clkbuf_leaf_eco_5 on clk, 11 registers, +58.1 ps from the mean of 387.6 ps
     eco leaves: clkbuf_leaf_eco_6 on clk, 11 registers, +56.2 ps from the mean of 387.6 ps

  The delay cells of the ECO serve only early leaves, and the balance
  found no swap that brings leaves 5 and 6 (on the hypothesis clock gate)
  nearer than +55 ps. The balance takes its target from the mean of every
  group, the new late ones included, so it sped up 30 frozen groups by
  master swaps towards that target instead (30 swaps in its first pass).
  A look at the routed database afterwards shows the main cause for
  leaves 5 and 6. Their 22 registers (the sampled threshold) were placed
  beside the result port's comparator, at x = 252 to 261 um, because the
  placement targets follow only the data nets. Their clock gate,
  u_sequencer.u_gate_hypothesis.u_icg, stands at x = 149.1 um, and the
  frozen branch buffer beside which the leaves were copied at 166.8 um, so
  each new leaf hangs about 100 um of clock wire off the gate. Leaf 3's
  twelve clk_axi registers spread from x = 127 to 151 um around a leaf at
  134 um, since the groups are cut by x order alone. The fourth run
  below draws each new register towards the frozen registers of its own
  clock as well and takes the balance's target from the frozen groups
  alone. Cutting the groups by place is not done yet.
- A third start of the first repair session, with both fixes, read the
  same late leaves and was stopped, since the leaves' cause (below) lies in
  the edit step.
- A fourth run from the edit step draws each new register on a clock gate
  or clk_axi halfway towards the frozen registers of its clock, and the
  balance takes its target from the frozen groups alone. It was running
  when this record was written (legalization's largest move 22.3 um,
  2,761 fillers removed); its outcome is not part of this record.

Not run yet
-----------

- The ECO's sign-off (`make signoff-acq_top_eco`): equivalence against the
  patched synthesis, the frozen check and its exception table
  (signoff/acq_top_eco.frozen.toml still holds the start table with no
  exception), slack, clocks, drop and the rest, with `--release`.
- The project's checks on the ECO'd top (`make eco-checks`).
- The ECO's own targets as goals (cells added, nets rerouted, no start cell
  moved beyond the named clock cells) are not in the configuration yet,
  because their figures come from the frozen check's first run.

Already run on release 1.2's sources
------------------------------------

`signoff run signoff/acq_top_eco.toml --only design,bench,coverage,mutants`
on the patched copy passed: design 14 of 14, bench 15 of 15, coverage 3 of
3, mutants 2 of 2. The only survivor is the control draw's
u_lane3.table_enable stuck at 1, the same mutant as release 1.1's number
102 (tb/README.rst).
