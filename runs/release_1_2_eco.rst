Release 1.2: the detection threshold and two repairs as a functional ECO
========================================================================

Release 1.2 adds the detection threshold (THRESHOLD, FOUND_COUNT and
IRQ_STATUS.FOUND) to release 1.1's routed top, without rebuilding it, and
repairs two faults of the top's own logic: a COMMAND write with bit 0
clear started a search, and the core agent could serve a request at the
clk edge after the partitions' reset fell. The RTL, model and testbench
changes are patches in eco/, which make applies to a copy under
build/eco/tree. The ECO stage is `make eco-final`
(flow/functional_eco/functional_eco.mk), and its sign-off configuration is
signoff/acq_top_eco.toml.

This record covers five sessions' runs. The first three each began with a
rebuild of release 1.1 from an empty build folder, and none of them
reached the ECO's sign-off; they are kept below as they were recorded. The
fourth run, on 2026-12-26, reached the sign-off, which failed, and is
under "Fourth run". The fifth, later that day, mended the causes of its
misses and is under "Fifth run".

First run
---------

Start database
^^^^^^^^^^^^^^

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
^^^^^^^^^^^^^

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
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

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
^^^^^^^^^^^^^^^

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
^^^^^^^^^^^^^^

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
^^^^^^^^^^^

- The ECO's sign-off (`make signoff-acq_top_eco`): equivalence against the
  patched synthesis, the frozen check and its exception table
  (signoff/acq_top_eco.frozen.toml still holds the start table with no
  exception), slack, clocks, drop and the rest, with `--release`.
- The project's checks on the ECO'd top (`make eco-checks`).
- The ECO's own targets as goals (cells added, nets rerouted, no start cell
  moved beyond the named clock cells) are not in the configuration yet,
  because their figures come from the frozen check's first run.

Already run on release 1.2's sources
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

`signoff run signoff/acq_top_eco.toml --only design,bench,coverage,mutants`
on the patched copy passed: design 14 of 14, bench 15 of 15, coverage 3 of
3, mutants 2 of 2. The only survivor is the control draw's
u_lane3.table_enable stuck at 1, the same mutant as release 1.1's number
102 (tb/README.rst).

Second run
----------

Changes since the first run
^^^^^^^^^^^^^^^^^^^^^^^^^^^

- eco/rtl.patch carries the two repairs as well: acq_axi_slave requests a
  search only with write data bit 0 set, and acq_core_agent serves only
  while partition_rst_n is high. The patched bench has the two tests that
  show them (tb/README.rst, section Release 1.2 bench).
- The edit step draws each new register on a clock gate or on clk_axi all
  the way to the centroid of its clock's frozen registers
  (ECO_CLOCK_PULL = 1), and cuts each clock's new registers into leaf
  groups by halving their longer spread (ECO_LEAF_CUT = bisect).
- The flat check of the ECO'd top has four sessions, SS and FF in func and
  shift, each judging setup and hold.

Start database
^^^^^^^^^^^^^^

The build folder was empty at the start of the session, so `make -j3
signoff-release-1.1` rebuilt release 1.1 from 11:57 UTC, on commit
e822e0b, whose release 1.1 flow is that of 83db747.
The partitions' sign-off gave SIGNOFF PASS with the figures of
runs/release_1_1_clean.rst (capture setup 0.023782 ns, hold 0.009611 ns;
lane setup 0.003426 ns, hold 0.010055 ns), the three final netlists
matched eco/release_1_1.md5, and the top gave SIGNOFF PASS with setup
0.029646 ns, hold 0.007779 ns and 122.56 mW. Its project checks printed
release 1.1's figures again (flat +3.4 ps at SS and +10.6 ps at FF, clk
path skew 96.8 and 87.3 ps, hold buffers 7.26%, SLVT 8.9%).

The new flat sessions, run by hand on this release 1.1 build
(`FLAT_SIDES='setup hold' checks/flat_timing.sh CORNER MODE`), passed
every side:

.. code-block:: text

   CHECK flat_timing_slow_setup PASS setup wns=3.4ps tns=0.0ps violators=0
   CHECK flat_timing_slow_hold PASS hold wns=19.2ps tns=0.0ps violators=0
   CHECK flat_timing_fast_setup PASS setup wns=188.5ps tns=0.0ps violators=0
   CHECK flat_timing_fast_hold PASS hold wns=10.6ps tns=0.0ps violators=0
   CHECK flat_timing_slow_shift_setup PASS setup wns=55.2ps tns=0.0ps violators=0
   CHECK flat_timing_slow_shift_hold PASS hold wns=19.2ps tns=0.0ps violators=0
   CHECK flat_timing_fast_shift_setup PASS setup wns=430.1ps tns=0.0ps violators=0
   CHECK flat_timing_fast_shift_hold PASS hold wns=10.6ps tns=0.0ps violators=0

The shift session holds the scan multiplexers of 9,369 flip-flops. Its
worst setup path is the one-cycle bound from axi_rst_n. The session with
a missing netlist printed FAIL on both sides and exited 1.

Netlist patch
^^^^^^^^^^^^^

.. code-block:: text

   registers added: 64
   register inputs changed: 35
   cells copied from the new netlist: 509
   nets taken from the database: 402

The inputs that changed are s_axi_rdata[21:0], irq, and the core agent's
request, state and strobe registers.

Run 2a: edit step and first repair session
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The edit step added 64 registers, 509 gates and six clock leaves, swept
233 gates and removed 2,730 fillers; legalization moved a cell by 16.4 um
at most. The sampled threshold's registers now lie from x = 134.7 to
164.2 um around their clock gate at 149.1 um, and their two leaves beside
the frozen branch buffer that they copy. The patched top routed clean (the
detailed router's violations fell 7,110, 1,088, 806, 80, 10, 8, 8, 0). The
final report of the unrepaired database read a worst setup slack of
-2,249.2 ps, on the new nets that no repair had buffered yet, and the
first repair session read -151.1 ps of hold at its start.

signoff's frozen check, run alone on this database with a table written by
flow/functional_eco/frozen_exceptions.py, first failed on its 2,730 filler
names ("frozen.except names that match no change"), since it counts no
filler. Without them it passed 5 of 5 items with cells_added=579,
cells_removed=233, cells_moved=0 and nets_rerouted=1548.

The first repair session measured the new leaves on the routed
extraction at SS:

.. code-block:: text

   eco leaves: clkbuf_leaf_eco_5 on clk, 11 registers, +6.1 ps from the mean of 384.5 ps
   eco leaves: clkbuf_leaf_eco_3 on clk_axi, 12 registers, +113.0 ps from the mean of 409.1 ps
   eco leaves: clkbuf_leaf_eco_1 on clk, 9 registers, +4.9 ps from the mean of 384.5 ps
   eco leaves: clkbuf_leaf_eco_6 on clk, 11 registers, +8.9 ps from the mean of 384.5 ps
   eco leaves: clkbuf_leaf_eco_4 on clk_axi, 12 registers, +115.1 ps from the mean of 409.1 ps
   eco leaves: clkbuf_leaf_eco_2 on clk, 9 registers, +21.0 ps from the mean of 384.5 ps

The sampled threshold's leaves (5 and 6) moved from +56 and +58 ps to +6
and +9 ps. The clk_axi leaves got worse. A flat session on the edit step's
netlist and extraction shows the cause. Their parent net,
clknet_1_1_0_clk_axi_regs, gained the two new leaves and was stripped and
routed again whole. It came out at 70.3 fF and 4.8 kohm, against 15.5 fF
and 1.5 kohm in release 1.1, and its west branch now arrives late at the
frozen leaves on it as well:

.. code-block:: text

   clkbuf_4_8_0_clk_axi_regs   A 489.9 ps   (west branch, frozen)
   clkbuf_4_10_0_clk_axi_regs  A 489.5 ps   (west branch, frozen)
   clkbuf_leaf_eco_4           A 489.2 ps   (west branch, new)
   clkbuf_4_12_0_clk_axi_regs  A 390.5 ps   (east branch, frozen)
   clkbuf_4_15_0_clk_axi_regs  A 397.0 ps   (east branch, frozen)

The session then stopped in repair_design:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_core_status.irq$_SDFF_PN0_/D' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net eco_net_1080

The irq register is a start cell, marked dont_touch like every other, and
its new input net needed buffering.

Runs 2b and 2c
^^^^^^^^^^^^^^

Both start again from the edit step, with these changes:

- New loads on a start net hang off an isolation buffer (BUFx2), and such
  start nets are dont_touch (346 nets on this start). A start cell with an
  input from new logic is left free of dont_touch, and the frozen table
  names it if repair resizes it.
- Run 2c also keeps the wires of the three frozen clock nets that gained a
  new leaf (ECO_KEEP_CLOCK_WIRES=1), so that the router adds the branch
  instead of routing the net again. Run 2b routes them again, as 2a did.

Both ran side by side, eight threads each. When this record was written
(17:16 UTC), both were in detailed routing, after two passes (2b: 7,831
and 1,199 violations; 2c: 7,774 and 1,263). Their outcome, the clk_axi
leaves' arrival in 2c and whether the repair sessions now get past
repair_design, is not part of this record.

Not run yet
^^^^^^^^^^^

- The repair sessions after the edit step, the ECO's sign-off (`make
  signoff-acq_top_eco`, with the four flat sessions and the clock report
  ahead of it) and `--release`.
- The project's checks on the ECO'd top (`make eco-checks`).
- The committed frozen table (signoff/acq_top_eco.frozen.toml still holds
  the start table) and the ECO's goals.
- One `make signoff` from a clean checkout covering both releases.

`bash .ci/run` on a clean clone of commit 7a20973, with an empty HOME, gave
9 passed, 0 failed.

Third run
---------

Release 1.1
^^^^^^^^^^^

The build folder was empty again. `make -j3 signoff-release-1.1` at
commit d66ae5f ran from 17:52 to 21:57 UTC and exited 0. The top's final
database was written at 20:58, and the ECO's start check passed on it
(the three final netlists have the MD5 sums of eco/release_1_1.md5). All three
levels gave SIGNOFF PASS with release 1.1's figures (top setup +29.6 ps,
hold +7.8 ps; lane +3.4 and +10.1 ps; capture +23.8 and +9.6 ps), and
every project check passed.

Two variants of the edit step
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Both start from the same synthesis and cone patch as run 2b, with the
isolation buffers, and each ran in its own ECO_HOME with eight threads:

- J: the clk_axi groups join the nearest frozen leaf
  (ECO_LEAF_JOIN=\*clk_axi\*), the clk groups get copied leaves, and
  touched clock nets are routed again whole.
- K: every group gets a copied leaf, and the frozen clock nets that gain
  a leaf keep their wires (ECO_KEEP_CLOCK_WIRES=1), as in run 2c.

In both, the edit step added 64 registers and 509 gates, swept 233,
isolated 346 start nets, and removed 4,174 fillers; legalization moved a
cell by 12.8 um at most. Both routed with 0 violations; J's routed database
was written at 22:07 and K's at 22:16.

The project's flat session at SS in func mode (checks/flat_timing.sh with
FLAT_NETLIST_acq_top and FLAT_SPEF_acq_top set to the patch variant's
6_final.v and 6_final.spef) read these figures before any repair. The release 1.1 column gives the
flat figures of the second run's rebuild and the clock report of
runs/release_1_1_clean.rst. The final netlists of the second and third
runs' rebuilds both have the MD5 sums of eco/release_1_1.md5.

.. code-block:: text

   figure                      release 1.1     J          K
   setup WNS (ps)              +3.4            -190.1     -190.0
   hold WNS at SS (ps)         +19.2           -40.1      -25.1
   clk insertion (ps)          427.3           465.7      459.2
   clk path skew (ps)          96.8            126.9      120.5
   clk_axi insertion (ps)      401.9           441.5      451.4
   clk_axi path skew (ps)      84.2            88.6       92.6

The clk_axi figures show that joining frozen leaves works on clk_axi: 88.6 ps of
path skew, where the copied leaves of run 2a came 113 ps late. The clk
skew is over its 100 ps limit in both variants. The worst pair starts at
u_sequencer.cap_pass, whose clock arrives through
clkbuf_1_0_0_clk_regs and clkbuf_leaf_0_clk_regs. A flat session that
printed the arrivals along that path (SS, func) gave:

.. code-block:: text

   pin                                          release 1.1   K
   clkbuf_1_0_0_clk_regs/Y                      293.2         293.9
   balance_leaf_0_clk_regs_delay4250/A          320.0         339.7
   u_sequencer.cap_pass$_SDFF_PN0_/CLK          419.1         442.9

The 20 ps are on clknet_1_0_0_clk_regs, the frozen parent net that
gained the copied clk leaves beside clkbuf_leaf_5_clk_regs. That happened
in K as well, where the net kept its wires and only gained the new
branches. In J, which routes the net again, cap_pass arrives at
449.7 ps. In the first repair session, the balance could not bring this
leaf back: it ended 38 swaps with the groups from -10.3 to +41.9 ps around
a target of 389.5 ps ("clkbuf_leaf_0_clk_regs +29.2 ps, no swap brings it
nearer").

Repair stop, and the net marks
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Both variants' first repair sessions stopped in repair_design:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin '_08393_/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net _03114_

_03114_ is a start net that a start cell drives, and the edit step had
left it free. Commit f5cd9bc makes every start net that a start cell or a
port drives dont_touch. To test the rule without routing again, a scratch
OpenROAD script set the same marks on both routed databases (379 nets were
dont_touch, 9,415 more after it). The rule marks nets only after the
route, so the routed databases are otherwise the ones that the new
edit step writes for these variants. J's first repair session then ran
through:

- The balance made 38 swaps (see above).
- repair_design inserted 76 buffers on 56 nets and resized 6 cells.
- Setup repair resized 28 cells. One endpoint stayed inside the setup
  margin (u_sequencer.hyp_shift[17]), and none had negative slack.
- Hold repair at SS found 14 endpoints and inserted one buffer. The worst
  endpoint stayed at -41.1 ps: u_result_port.found/SI, the scan input of a
  new register. Its input net is the chain link from a start register's
  QN, a start net with its functional loads on it, which is dont_touch,
  so repair cannot buffer it.

The session's detailed route had reached its seventh stubborn-tiles
iteration, with 5 violations left, when the kernel's out-of-memory killer
stopped it at 22:52. Run B's route and a CI run in a clean clone were
running beside it, and three jobs of that size do not fit in this
machine's 47 GB. J's later repair sessions did not run.

K's repair was stopped after the same RSZ-3006, to free its cores for
run A.

Run A
^^^^^

Run A applies commit f5cd9bc's edit step (ECO_LEAF_JOIN=\*, the new
default): every group of at most eight new registers joins the nearest
frozen leaf that no other group has joined, so no frozen parent clock net
gains a pin. The groups went to clkbuf_leaf_0, _5, _6 and _7_clk_regs
(5, 5, 4 and 4 registers), clkbuf_4_8 to 4_11_0_clk_axi_regs (6 each)
and u_icg_branch_1 to _4 of u_sequencer.u_gate_hypothesis (5, 5, 6 and 6).
It started at 22:30 and was stopped in routing at 22:43, for run B.

Run B
^^^^^

Run B is run A with commit f754f1f's scan isolation: where a new register's
chain link comes from a start register, its scan input hangs off a BUFx2
of its own, so that hold repair can buffer the new net. Its edit step
joined the same leaves as run A, isolated 26 scan inputs (the other 38 new
registers follow new registers in their chains), with the buffers at most
13.9 um from their registers, and went on to routing at 22:42.

Open after the third run
^^^^^^^^^^^^^^^^^^^^^^^^

- Run B's route and clock report had not ended when this record was
  written (23:20 UTC, in the detailed route's second optimization
  iteration; 7,569 and then 1,205 violations).
- No repair session has yet run to its end on any variant.
- clkbuf_leaf_0_clk_regs, which drives cap_pass, gains five registers in
  run A. cap_pass starts release 1.1's worst clk pair, so the added load
  there counts against the 3.2 ps that release 1.1 left.
- The ECO's sign-off, the project's checks on the ECO'd top and one
  `make signoff` covering both releases have not run.

Fourth run
----------

On 2026-12-26 the build folder still held the third run's rebuild of
release 1.1, so release 1.1 was judged again on it instead of being built
anew. `make -j3 signoff`, started at 00:20 UTC at commit 9fb8088, reused
every release 1.1 stage (their content stamps were unchanged) and went on
to the ECO with run B's edit step. It was stopped at 01:30, and
`make -j3 signoff SIGNOFF_FLAGS=--record` at commit 43cf558 started at
01:32 for run C. That make judged release 1.1 again: SIGNOFF PASS at all
three levels with release 1.1's figures (top setup +29.6 ps, hold +7.8 ps),
the `--record` runs rewrote runs/signoff.csv's release 1.1 rows with the
same content, and every project check passed (release_1_1.status pass at
02:54).

Run B
^^^^^

Run B routed with 0 violations at 01:21 UTC. The flat session at SS in
func mode on its routed, unrepaired top read a clk path skew of 189.5 ps
and an insertion of 515.7 ps:

.. code-block:: text

   clock report clk: judged setup skew 189.5 ps u_sequencer.cap_claim$_SDFFE_PN0P_/CLK -> u_capture/u_banks.cap_grant$_SDFF_PN0_/CLK (source 511.8 target 347.4 uncertainty -30.0 CRPR 4.9)
   clock report clk: judged hold skew 172.0 ps u_capture/u_banks.cap_block_done$_SDFF_PN0_/CLK -> u_core_status.block_count[3]$_SDFFE_PN0P_/CLK (source 348.5 target 515.4 uncertainty 10.0 CRPR -4.9)

The arrivals along cap_pass's clock path, and the extracted nets, show
where the time went:

.. code-block:: text

   pin or net                                   release 1.1   run B      run C
   clkbuf_1_0_0_clk_regs/Y                      293.2         293.9      292.9
   balance_leaf_0_clk_regs_delay4250/A          320.0         341.7      338.4
   clkbuf_leaf_0_clk_regs/Y                     400.9         428.6      422.5
   u_sequencer.cap_pass$_SDFF_PN0_/CLK          419.1         510.8      440.9
   clknet_leaf_0_clk_regs (fF)                  9.4           36.5       -
   clknet_1_0_0_clk_regs (fF)                   29.9          35.0       35.9

Two things made cap_pass late. clknet_leaf_0_clk_regs, which five new
registers joined, lost its wires and was routed again whole, at four times
its capacitance, so its wire took 82 ps instead of 18. And
clknet_1_0_0_clk_regs, the frozen parent of 19 leaves, which gained no
pin, was routed again by the detailed router: in release 1.1 it runs
125 um on M4 and 39 um on M5; in run B and run C it has 29 um on M2 and
39 um on M3 as well, and its wire to the leaf delay cells takes 19 to
21 ps more. The third run put this 20 ps on the copied leaves that the
net had gained in variant K; run C shows that it comes without them.

Commit 43cf558 keeps the wires of joined leaves, so that the router only
adds the new branches, and keeps new registers off clkbuf_leaf_0_clk_regs,
whose cap_pass and cap_claim start release 1.1's worst clk pairs. Run B's
repair was stopped for run C.

Run C
^^^^^

Run C is commit 43cf558's edit step. The group that had joined
clkbuf_leaf_0_clk_regs joined clkbuf_leaf_24_clk_regs_split_0 instead
(4 registers), and the other eleven groups joined the leaves of run B.
The 12 joined leaf nets kept their wires and 670 other nets were routed
again. The route ended with 0 violations, and routed.odb was written at
02:33. Before repair, the flat session at SS in func mode read:

.. code-block:: text

   CHECK flat_timing_slow_setup FAIL setup wns=-385.2ps tns=-6188.0ps violators=46
   CHECK flat_timing_slow_hold PASS hold wns=3.5ps tns=0.0ps violators=0
   CHECK clock_report_slow FAIL clk:insertion=450.7,spread=48.4,skew=121.0 clk_axi:insertion=442.5,spread=36.5,skew=90.3

The joined leaves now add 2 to 6 fF each (clknet_leaf_6_clk_regs 8.7 to
14.8 fF), and clkbuf_leaf_6_clk_regs's own delay grew by 2 ps. Most of the
skew is on clknet_1_0_0_clk_regs, routed again as in run B: cap_pass
arrives at 440.9 ps and u_clock_reset.partition_rst_n at 441.7 ps
(412.6 ps in release 1.1), against capture's and the lanes' registers at
about 346 ps.

The three repair sessions ran from 02:33 to 04:08:

- Session 1 (SS): the balance made 37 swaps and left the groups from
  -10.3 to +26.3 ps around the top's mean of 388.2 ps. It found no swap
  for clkbuf_leaf_0_clk_regs (+21.9 ps) or clkbuf_leaf_6_clk_regs
  (+25.5 ps). repair_design inserted 78 buffers on 56 nets. Setup repair
  by sizing took the worst slack from -114.3 to -20.6 ps, with 3
  endpoints left.
- Session 2 (FF): hold repair inserted 60 buffers and ended at -8.9 ps on
  u_sequencer.start_pending/SI, a scan link between two start registers.
  Both ends are frozen and the link net is dont_touch, so repair could not
  buffer it.
- Session 3 (SS): setup repair resized 134 cells and ended at -51.2 ps on
  u_sequencer.sampled_threshold[6]/D, with 5 endpoints left.

The final report read a worst setup slack of -80.1 ps.

Flat timing of the ECO'd top
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The sign-off target's first call of the four flat sessions failed before
any timing was read: the recipe quoted the whole assignment
('FLAT_SIDES=setup hold'), and the shell took it as a command (status
127). Commit cd07fae quotes the value only, and the four sessions then ran
on run C's final netlist and extraction:

.. code-block:: text

   session      setup (ps)            hold (ps)             clk skew   clk_axi skew
   SS, func     -42.2 (3 endpoints)   +12.3                 131.3      90.9
   FF, func     +188.0                -9.8 (7 endpoints)    107.9      76.9
   SS, shift    +35.2                 +6.7                  -          -
   FF, shift    +421.4                -9.8 (7 endpoints)    -          -

The worst paths are:

- SS setup: u_register_file.control_run to
  u_sequencer.sampled_threshold[6] (-42.2 ps), table_address[8] to
  u_core_agent.core_reply[1] (-21.3 ps), control_run to
  u_sequencer.hyp_shift[17] (-6.2 ps). The first two end in new logic,
  which repair only sized (ECO_SETUP_SEQUENCE=sizeup).
- FF hold: scan links between start registers, such as
  u_core_agent.core_reply[6] to u_sequencer.start_pending (-9.8 ps) and
  core_reply[4] to u_core_status.block_count[4] (-7.9 ps). Their capture
  registers hang on leaves under clknet_1_0_0_clk_regs, whose clock now
  comes later, and their nets are frozen.
- clk path skew at SS: cap_pass (452.8 ps) into capture's
  sram_address[9] (346.7 ps), 131.3 ps, and partition_rst_n into the
  lanes' reset_n, 131.2 ps. At FF: u_sequencer.state[1] into
  hyp_step[11], 107.9 ps.

The clk skew and the hold misses have one cause, the detailed router's new
route of the frozen net clknet_1_0_0_clk_regs. The setup misses end in
new logic that sizing alone did not close.
Keeping the frozen clock nets' wires needs more than the dont_touch mark,
which the router ignores.

The ECO's sign-off
^^^^^^^^^^^^^^^^^^

`signoff run signoff/acq_top_eco.toml --record` started at 04:08 on run
C's final database. Its results:

.. code-block:: text

   FAIL  frozen       3 of 4 items passed, 54 s
   FAIL  equiv        5 of 6 items passed, 112 s
           fail registers: 6 of 1219 registers' next states differ from the synthesised netlist: u_axi_slave.request_start, u_axi_slave.s_axi_rdata[15], u_core_agent.core_error, u_core_agent.tbl_we, u_core_status.irq and 1 more
   FAIL  electrical   1 of 13 items passed, 461 s
   FAIL  slack        39 of 42 items passed, 462 s
   FAIL  rtl          5 of 6 items passed, 2473 s
   PASS  bench        15 of 15 items passed, 2473 s
   FAIL  gatesim      22 of 24 items passed, 2762 s
           fail final/test=access+command_zero: ... read 0x018 returned 0x00000000, expected 0x00000002
           fail final/test=threshold: ... read 0x018 returned 0x00000007, expected 0x00000005

   PASS  mutants      2 of 2 items passed, 4328 s
   PASS  drc          3 of 3 items passed, 4865 s
   PASS  levels       2 of 2 items passed, 0 s
   FAIL  goals        5 of 6 items passed, 0 s
   SIGNOFF FAIL acq_top_eco (not signed off): 23 passed; failed: gatesim, equiv, rtl, frozen, slack, electrical, goals; not applicable: antenna, rebuilt, faults, record

The run ended at 05:31. placement, grid, routing, drc, lvs, power, ir,
clocks, crossings, sdc, constrained, exceptions, macros, corners,
parasitics, design, bench, coverage, mutants, levels and structure
passed. Its figures: cell area 1432.5 um² (1337.8 in release 1.1), wire
length 218,020 um, power 122.71 mW, setup slack -42.2 ps, hold slack
-9.8 ps. Its `--record` rows for acq_top_eco were not committed to
runs/signoff.csv, since they come from a failing run.

- frozen failed on a race in this run only. The sign-off read its
  configuration before the build's table had been copied to
  signoff/acq_top_eco.frozen.toml, and so judged the start table, which
  names no exception. Its 249 changes are the table's 233 swept gates and
  16 clock cells. `signoff run --only frozen,goals` with the committed
  table passed frozen (5 of 5) and gave cells_added = 1086, cells_removed
  = 233, cells_resized = 37, cells_moved = 16 and nets_rerouted = 2582.
  cells_added misses the ECO's own bar of 1000, which left out the 346
  buffers that isolate start nets from new loads and the 26 scan
  isolation buffers.
- equiv, rtl and gatesim fail on the same registers, and the gate-level
  bench sees it at IRQ_STATUS. u_axi_slave.request_start is not among
  the 35 register inputs that the cone patch found changed, although the
  COMMAND repair changes it. The cone patch decides which inputs changed,
  and which old nets a new cone may reuse, from 16,384 random values, and
  a difference that those values never show, such as a COMMAND write with
  bit 0 clear, passes as no change. The ECO'd netlist therefore keeps the
  old logic there. This is a fault of the ECO flow, not of the RTL: the
  bench passes its 15 runs on the patched RTL.

Project checks on the ECO'd top
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

`make -k eco-checks`, which the sign-off target runs after the sign-off,
gave on run C:

.. code-block:: text

   CHECK ir_share PASS top cells at most 2%, with each partition at most 3% a rail
   CHECK reset_x PASS failed=0
   CHECK hold_buffers PASS 7.05%
   CHECK vt_mix PASS 9.6%
   CHECK channels PASS 5 channels, widest 9.96 um
   CHECK grid_drc PASS no marker of M6.W.2 V7.M7.EN.1 in 1140 markers

The four flat sessions gave the figures above again, and the scan flush
shifted all 24 chains on the final netlists:

.. code-block:: text

   CHECK scan_flush_acq_top PASS 24 303,303,303,303,265,264,264,264,448,448,448,447,448,448,448,447,448,448,448,447,448,448,448,447

The make ended at 05:38 with status 2, since the ECO's sign-off and
three of the flat sessions failed. No layout picture of the ECO'd top was
drawn in this run.

Open after the fourth run
^^^^^^^^^^^^^^^^^^^^^^^^^

signoff/pending lists every miss of run C with its figure. The next
changes follow from them:

- The cone patch must prove, not sample, that a register input is
  unchanged and that a reused old net equals the new one (a SAT check of
  each against the patched synthesis), or else copy each changed cone down
  to registers, ports and macros.
- The frozen clock nets must keep their wires through the ECO's detailed
  route. The dont_touch mark does not hold them, so they must be held as
  special nets while the changed nets are routed.
- Setup repair on the new cones needs buffering as well as sizing.
- The slew and capacitance misses need a look at their nets.
- One `make signoff` that covers both releases and ends in SIGNOFF PASS
  or OPEN for the ECO has not run yet.

Fifth run
---------

On 2026-12-26, from 06:56 UTC, the build folder again held release 1.1's
databases from the third run's rebuild, so the work went straight to the
ECO. Three changes follow from the fourth run's misses.

Proved cone patch
^^^^^^^^^^^^^^^^^

`flow/functional_eco/cone_patch.py` (commit af13b98) still proposes by
random simulation, but it now proves each decision with z3 on Tseitin
clauses of both synthesized netlists, with registers, macros and ports as
shared variables and gates hashed by structure. A register or port input
whose values agree on all 16,384 patterns is kept only once proved
unchanged, and an old net stands in for a new one only once proved equal.
A match that fails is refused and the patch is built again without it.
On release 1.2's netlists (patch.rpt of the run):

.. code-block:: text

   sat call 2: 16931 variables, 50906 clauses, s UNSATISFIABLE in 1.4 s
   inputs: 3331 agree on every pattern, 3330 proved unchanged, 1 changed after all, in 2.6 s
     changed although every pattern agreed: u_axi_slave.request_start$_SDFFE_PP0P_/D
   round 1: 96 nets matched by value, 14 refused, 508 cells copied, in 2.5 s
   round 2: 89 nets matched by value, 4 refused, 518 cells copied, in 0.5 s
   round 3: 85 nets matched by value, 0 refused, 520 cells copied, in 0.2 s

request_start is the input that the fourth run missed. The 14 matches
refused in the first round are the ones that the fourth run's patch took,
old nets that differ from the new ones on values that the patterns never
drew, and 4 more were refused among the next candidates. The
patch now changes 36 register inputs and copies 520 cells (35 and 509 in
run C), in 14 SAT calls and 20 s. An undecided call counts as a
difference, so that the patch copies rather than reuses.

Held clock wires
^^^^^^^^^^^^^^^^

The detailed router leaves a net alone only when its encoded paths carry
the FIXED type: it then marks the net fixed and never rips it up. Neither
dont_touch nor the net's own wire type reaches that encoding.
`flow/functional_eco/hold_wires.tcl` re-encodes a net's wire with FIXED
paths and checks the result against the old wire opcode for opcode (a
wire that differs in anything but the type bits stops the step). The
edit step holds every clock net of the start that it did not touch
(ECO_HOLD_WIRES=clock, commit 7543408), and the held nets get their
ROUTED paths back before the final report.

A trial on release 1.1's routed top showed the effect. Ten small cells
near clknet_1_0_0_clk_regs's pins swapped places with fillers, 51 signal
nets lost their wires, and the top was routed again at 4 threads, once
with the 225 clock nets held and once without:

.. code-block:: text

                                          held          not held
   clock nets changed                     0 of 225      28 of 225
   other routed nets changed              9             16
   violations after each iteration        359 24 12 0   416 81 69 1 1 0
   detailed route                         2437 s        2053 s

Without the hold, 19 clock nets were routed again beside the moved cells
and 9 others 90 um away. clknet_1_0_0_clk_regs itself kept its wires in
that trial, so the trial shows the mechanism rather than the fourth run's
case.

Holding every untouched start net, not only the clock nets, was tried as
run E (9,296 nets held, against the one-load net net2752 whose reroute
gave the fourth run's worst slew). Its route fell from 7,506 violations
to 99 in 12 iterations, by 6 an iteration at the end, and was stopped.
The step now ends each route with up to three rounds that give the held
nets beside each violation their ROUTED paths back and route again in a
fresh session, and ECO_ROUTE_END_ITER caps such a trial's first route.

The routed-tree balance of the first repair session swaps clock buffers,
and a swap costs the cell's nets their wires. With the clock nets held it
now swaps only buffers inside a delay chain, with one load on each side
(commit 84d3f8e), so that no parent or leaf net is routed again whole.
The first repair session also buffers and clones for setup, as the lane's
ECO does, since sizing alone left -42.2 ps on new logic in run C.

Run D
^^^^^

Run D was commit af13b98's patch with the full first session and no held
wires. Its route ended with 0 violations after 1 h 48 min, but the step
then stopped with a Tcl error ("Ambiguous command name er" at line 795 of
apply.tcl) and wrote nothing: apply.tcl had been edited for the held
wires while the step ran, and OpenROAD reads its script as it goes. A
running step's scripts must not be edited.

Run E and run F
^^^^^^^^^^^^^^^

Run E held every untouched start net and was stopped in its route, as
described above. Run F held the clock nets alone (commit 7543408, 189
nets). Its route fell from 7,601 violations to 5 and then 0, and no
release round was needed. The flat session at SS in func mode on its
routed, unrepaired top read:

.. code-block:: text

   CHECK flat_timing_slow_setup FAIL setup wns=-243.9ps tns=-4468.1ps violators=23
   CHECK flat_timing_slow_hold FAIL hold wns=-2.5ps tns=-2.6ps violators=2
   clock report clk: judged setup skew 128.0 ps u_sequencer.cap_pass$_SDFF_PN0_/CLK -> u_capture/u_access.sram_address[9]$_DFF_P_/CLK (source 450.2 target 347.4 uncertainty -30.0 CRPR 4.8)

cap_pass's clock still came 31 ps late, and 25 ps of it lay on
clknet_1_0_0_clk_regs's wire (clkbuf_1_0_0_clk_regs/Y at 293.6 ps,
balance_leaf_0_clk_regs_delay4250/A at 345.0 ps, against 320.0 ps in
release 1.1). The net had not been held. Run F held 189 clock nets:
besides the 12 joined leaves, which the edit touches, 24 clock nets had
no wires left when the step came to hold them. The edit's own stripping
left every clock net its wires, and the only step between it and the
hold is the end of the incremental global route, so that route dropped
them, although none of their pins had changed. Commit 2825bda sets the held
wires aside before the global route ends and holds them after it; on
release 1.1's database the wire of clknet_1_0_0_clk_regs comes back over
`global_route -end_incremental` opcode for opcode.

`signoff run --only equiv` on run F's routed database, with its own
configuration pointed at it, refused one register of 1,219:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 20 s
           fail registers: 1 of 1219 registers' next states differ from the synthesised netlist: u_register_file.irq_status[1]

Its input cone differs from release 1.1's at one pin: the hold buffer
hold5234, which release 1.1 put on u_core_status.drop_event's output,
feeds both irq_status[1]'s input logic and a scan link. The chain
insertion took the link at that buffer and moved the buffer, with its
functional load, to the new register threshold[16]. Run C's list of six
registers held irq_status[1] for the same reason. Commit 9ea6eea takes a
link after any buffer that also drives other loads.

Run F's repair sessions, which ran with the restricted balance, went on
from its routed database:

- Session 1 (SS): the balance made 19 swaps and left the groups from
  -11.1 to +28.6 ps around the top's mean of 390.1 ps; the leaf buffers
  may no longer be swapped. repair_design inserted 76 buffers on 55 nets.
  Setup repair, with every move allowed, took the worst slack from
  -47.1 ps to +2.7 ps, by sizing 19 cells only. Its route ended with 0
  violations.
- Session 2 (FF): hold repair inserted 48 buffers and ended at -9.1 ps on
  u_core_status.block_count[4]/SI, a frozen scan link under
  clknet_1_0_0_clk_regs, as in run C.
- Session 3 (SS) and the final report ran through, and run F's final
  database was written at 12:31.

The four flat sessions on run F's final netlist and extraction:

.. code-block:: text

   session      setup (ps)            hold (ps)              clk skew
   SS, func     -9.9 (2 endpoints)    -5.1 (2 endpoints)     133.2
   FF, func     +187.6                -9.4 (14 endpoints)    112.7
   SS, shift    +12.2                 -5.1 (2 endpoints)     -
   FF, shift    +391.5                -9.4 (14 endpoints)    -

Setup came within 10 ps at SS, against -42.2 ps in run C. The clk skew and
the hold misses at FF are run C's, from clknet_1_0_0_clk_regs, which run
F did not hold. Run F's sign-off was not run, since its netlist keeps the
irq_status[1] fault.

Run G
^^^^^

Run G is the flow at commit 2825bda with the link mend of commit 9ea6eea.
It held 213 clock nets, all but the 12 joined leaves, and routed clean
after about 1 h 35 min. The flat session at SS in func mode on its routed,
unrepaired top read:

.. code-block:: text

   CHECK flat_timing_slow_setup FAIL setup wns=-457.2ps tns=-10433.6ps violators=105
   CHECK flat_timing_slow_hold FAIL hold wns=-0.9ps tns=-0.9ps violators=1
   clock report clk: judged setup skew 104.2 ps u_sequencer.cap_pass$_SDFF_PN0_/CLK -> u_capture/u_access.sram_address[9]$_DFF_P_/CLK (source 426.7 target 347.7 uncertainty -30.0 CRPR 4.8)
   clock report clk: judged hold skew 83.8 ps u_capture/u_banks.cap_grant$_SDFF_PN0_/CLK -> u_sequencer.pass[2]$_SDFFE_PN0P_/CLK (source 348.2 target 426.9 uncertainty 10.0 CRPR -4.8)

With clknet_1_0_0_clk_regs held, cap_pass's clock arrives at 426.7 ps
(419.1 in release 1.1, 450.2 in run F), and the worst clk pair falls from
128.0 to 104.2 ps before repair. The setup figure is that of unrepaired
new logic: the worst path runs from u_sequencer.state[0] through two new
gates with fanouts of 24 and 22 into a 46.7 fF net at 826 ps of slew,
which repair_design buffers.

The equivalence check on run G's routed database still refused
irq_status[1]. The link from drop_event runs through two hold buffers,
hold5234 and hold4350, and only the second one's output is shared with
irq_status[1]'s input logic; commit 9ea6eea looked at the first buffer's
output alone and still moved hold5234. Commit b26c977 takes the link below
the last shared buffer, and on release 1.1's database the link from
drop_event is now the scan input of s_axi_rdata[24] on net4349.

Run G's first repair session stopped after setup repair's 70th iteration
with ODB-0373 ("Attempt to connect iterm to dont_touch net _06432_"):
with every move allowed, repair_timing tried to connect a pin to a
dont_touch start net. Commit 16dba5f goes back to sizing alone in every
session.

Run H
^^^^^

Run H is the flow at commit b26c977 in build/acq_top_eco, with every
mend so far, and the ECO's steps stamped by content, so that a later
checkout uses its databases again. It held 213 clock nets and routed
clean at 13:44, in about 1 h. On its routed, unrepaired top:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 16 s
   CHECK flat_timing_slow_setup FAIL setup wns=-534.7ps tns=-4858.4ps violators=24
   CHECK flat_timing_slow_hold PASS hold wns=2.1ps tns=0.0ps violators=0
   clock report clk: judged setup skew 103.8 ps u_sequencer.cap_pass$_SDFF_PN0_/CLK -> u_capture/u_access.sram_address[9]$_DFF_P_/CLK (source 426.3 target 347.7 uncertainty -30.0 CRPR 4.8)

The equivalence check (`signoff run --only equiv` with the ECO's
configuration pointed at the routed database) proves every register and
output of the ECO'd netlist against the patched synthesis, for the first
time. The clk path skew before repair is 103.8 ps, with cap_pass's clock
at 426.3 ps (419.1 ps in release 1.1). The worst setup path is new logic
before repair_design, from u_sequencer.state[0] through the select gates
eco_cell_467 (fanout 24) and eco_cell_465 (fanout 22) into
sampled_threshold[7] at 903.6 ps of slew. Run H's make was started before
commit 16dba5f, so its first repair session still allows every setup move;
its repair had not ended at this landing.

Run I is run H's flow with ECO_KEEP_CLOCK_WIRES=all (touched start nets
keep their wires), ECO_HOLD_WIRES=start (9,560 untouched start nets held)
and ECO_ROUTE_END_ITER=20, in build/acq_top_eco_i. Its route fell from
11,034 violations to 2,554 in its first five iterations, against 7,213 to
17 in run H's, and it had not ended at this landing.

Open after the fifth run
^^^^^^^^^^^^^^^^^^^^^^^^

- Run H's repair must be run again with sizing alone in every session
  (commit 16dba5f), and then the flat sessions, the frozen table (written
  afresh from its databases and committed) and the ECO's sign-off, then
  `--release` and one `make signoff` that covers both releases.
- Run G's first setup repair started at -226.4 ps, on a frozen path from
  u_result_port.res_valid into u_sequencer.hyp_shift[24]. Its net3165,
  driven by the start buffer place3166, lost one load to the sweep, so
  the edit stripped it, and the router gave it 287.9 um of wire (77.7 on
  M2, 95.7 on M3, 80.3 on M7) where release 1.1 has 112.6 um, 90.0 of it
  on M6. At 54.8 fF it slows the frozen NAND3x2 behind it to 482.6 ps. A
  net that only loses loads must keep its wires, and the untouched signal
  nets likely need holding over the global route's end as the clock nets
  now are (run E held them without that mend).
- The new cones' select nets fan out to about 22 sampled_threshold
  registers each through weak gates. Sizing alone brought run F to
  -9.9 ps at SS. Buffering these nets needs a repair move that keeps off
  dont_touch start nets, or buffers placed by the edit step itself.
- The slew and capacitance misses of run C (net2752, and new AOI21x1
  gates into long wires) have causes but no mend of their own. Holding
  every untouched start net would keep net2752's wire, but that route did
  not converge in run E.
- cells_added stays above the ECO's bar of 1,000 while every new load on a
  start net takes an isolation buffer (350 in run D's edit step).
