First release 1.1 build: ``make signoff`` of commit 1dfcaf4 in one go
=====================================================================

Release 1.1 is the later build of commit 83db747 from an empty build
folder (runs/release_1_1_clean.rst), with the flow of commit 4d52b7b, whose
ECO balances the top's clock tree on its routed wires; commit 4d52b7b was
first built on this build's folder (runs/release_1_1_rebuild.rst). This
record is the first build, which left the clk path skew at SS at 103.2 ps.

``make -j3 signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
1dfcaf4 on an empty build folder, from 23:14 UTC on 2026-12-23 to 02:54
UTC on 2026-12-24, with the thread counts that the Makefile pins (lane 8,
top 8, capture 4). It ran to its end in one go: every level to GDS with
its ECO, the partitions' views, the sign-off of each level and the
project's checks. Nothing was stopped, changed or rerun in that build.
``--record`` renewed each level's rows of runs/signoff.csv from this build
(commit deecd9d; capture's figures were the same to the last digit).
Afterwards, ``signoff run --release`` ran on the same databases at each
level, each in a folder of its own (``--out``), and ``make handoff`` wrote
the hand-off views.

What changed against the build before
-------------------------------------

The build before is that of runs/straps_build.rst (commits beca852 to
1b4a234). Commit 1dfcaf4 changes two things:

- The partitions' SRAM grids keep three cuts a row in their M4 to M5 vias
  (``add_pdn_connect -max_columns 3``). Left free over the 0.312 um straps,
  the via generator made five-cut vias whose M4 pad filled the whole
  0.312 x 0.096 um crossing with the SRAM's supply bar, and at the top,
  where the SRAMs have no layout, each pad stood alone and broke M4.W.3 on
  848 edges. Three cuts give the 0.162 x 0.024 um pad of the core's own
  stacks, with the same 672 vias a rail in capture (counted on capture's
  floorplan database with an OpenROAD script before the build).
- The top's clock tree aims capture's clock pin at 198 ps (was 184 ps), so
  33 ps after the lane pins' 165 ps. In the build before, capture's
  registers came 11 to 13 ps before the lanes' at SS and the clk path skew
  at SS was 109.0 ps, from the sequencer's cap_pass into capture's SRAM
  address registers.

``make signoff`` takes ``SIGNOFF_FLAGS``, which it passes to every level's
``signoff run``.

Partitions
----------

From ``make signoff`` (``--record``), then ``signoff run --release`` on the
same database:

.. code-block:: text

   SIGNOFF PASS acq_capture: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS acq_capture: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults   (--release)
   figures: cell_area_um2=2626.7 wire_length_um=1.0881e+05 power_mw=32.246 setup_slack_ns=0.023782 hold_slack_ns=0.009611
   ir: drop/VDD 0.18271 %, 1.28 mV; drop/VSS 0.18486 %, 1.29 mV, both at u_bank1_even.u_macro

   SIGNOFF PASS acq_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS acq_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults   (--release)
   figures: cell_area_um2=5145.9 wire_length_um=1.8778e+05 power_mw=21.739 setup_slack_ns=0.003426 hold_slack_ns=0.010055
   ir: drop/VDD 0.37243 %, 2.61 mV; drop/VSS 0.29457 %, 2.06 mV, both at clkbuf_3_4__f_datapath_clk

Capture's ECO read -9.05 ps and ended at +23.05 ps (41 cells resized, 30
of them Vt swaps), as in the build before. The lane's first ECO session read
-15.79 ps, buffered one net for slew, resized 73 cells and cloned 3; the
second read -3.11 ps on the new extraction and ended at +2.93 ps. The SRAM
vias' fewer cuts raised capture's own drop from 0.16% and 0.17% to 0.18%
and 0.18%.

The top's flow
--------------

.. code-block:: text

   clock tree (placement estimate, SS): top_tree 8 delay cells, mean 389.4 ps (target 388 ps)
     divider 2, 388.8 ps; west 2, 160.9 ps; east 2, 159.1 ps; capture 2, 191.7 ps (target 198 ps)
     pins: u_capture/clk 205.3 ps, u_lane0 to u_lane3 169.4 to 170.1 ps
   repair before routing, slow: setup +1.48 ps, hold +14.75 ps; fast: 896 hold buffers; shift: 16
   global route: no overflow, 9.77% of resources used (M2 24.2%, M4 22.0%)
   routed (finish report): setup +4.93 ps
   ECO session 1, slow: +6.19 to +15.47 ps, 42 cells resized or added
   ECO session 2, fast: hold -2.42 to +15.03 ps (estimate), 231 hold buffers
   ECO session 3, slow: setup +36.82 ps, hold +24.18 ps at SS, 7 cells added

Top
---

From ``make signoff`` (``--record``):

.. code-block:: text

   SIGNOFF PASS acq_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   figures: cell_area_um2=1339 wire_length_um=1.9005e+05 power_mw=122.65 setup_slack_ns=0.036963 hold_slack_ns=0.009208
   PASS  ir  drop/VDD 1.2139 %, 8.5 mV at u_capture (31.014, 72.9); drop/VSS 0.68071 %, 4.77 mV at u_capture (30.63, 72.9)
   PASS  drc  ran 258 rules (134 of the die's 666 windows)
   PASS  levels  acq_lane and acq_capture: report.json says PASS

The worst setup path at SS runs inside the top strip's peak search
(``input_data[205]`` to ``cycle_magnitude[8]``). ``signoff run --only drc``
on the top's routed database before its ECO (a copy of the configuration
pointing at that database and its GDS) had already passed, with no M4.W.3
marker.

``signoff run signoff/acq_top.toml -j 4 --release`` on the same databases,
after the ``--record`` run:

.. code-block:: text

   SIGNOFF PASS acq_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  record  18 of 18 items passed

Its mutant check noted one survivor, mutant 102 (lane 3's table SRAM chip
enable stuck at 1), which the testbench notes list as one that costs power
alone.

Project checks
--------------

From the same ``make signoff``:

.. code-block:: text

   CHECK reset_x PASS failed=0
   CHECK ir_share PASS top cells at most 2%, with each partition at most 3% a rail
   CHECK channels PASS 5 channels, widest 9.96 um
   CHECK grid_drc PASS no marker of M6.W.2 V7.M7.EN.1 in 710 markers
   CHECK vt_mix PASS 19.4% (lane), 19.4% (capture), 8.9% (top)
   CHECK hold_buffers PASS 2.05% (lane), 3.84% (capture), 7.19% (top)
   CHECK utilization PASS 56.6% (lane), 54.6% (capture)
   CHECK scan_flush_acq_lane PASS 4 448,448,448,447
   CHECK scan_flush_acq_capture PASS 4 265,264,264,264
   CHECK scan_flush_acq_top PASS 24 287,287,287,287,265,264,264,264,448,448,448,447 (and each other lane)
   CHECK flat_timing_slow PASS setup wns=3.4ps tns=0.0ps violators=0
   CHECK clock_report_slow FAIL clk:insertion=429.5,spread=30.3,skew=103.2 clk_axi:insertion=400.5,spread=32.2,skew=84.3
   CHECK flat_timing_fast PASS hold wns=10.6ps tns=0.0ps violators=0
   CHECK clock_report_fast PASS clk:insertion=278.0,spread=42.4,skew=95.1 clk_axi:insertion=231.6,spread=29.0,skew=71.3

The make therefore ended with an error, on this check alone.

Clock path skew
---------------

The clk path skew at SS is 103.2 ps against 100 ps. The worst pairs have
changed direction across capture's boundary:

.. code-block:: text

   judged setup skew 103.2 ps u_capture/u_reader.bc_data[13] -> u_core_agent.core_reply[13]
     (source 424.6 target 346.5 uncertainty -30.0 CRPR 4.9)
   sinks in u_capture: mean 386.6 ps, path skew into them 97.7 ps (setup)
   sinks in top: mean 380.4 ps, path skew into them 103.2 ps (setup)
   sinks in u_lane0 to u_lane3: mean 379.1 to 381.2 ps

Capture's mean now lies with the lanes' (386.6 against 379.1 to 381.2 ps
at SS; 369.1 against 380.1 to 382.2 ps before). The pair into capture's
sinks has fallen to 97.7 ps, but the pair out of them has risen to
103.2 ps. Together they need 200.9 ps, so no shift of capture's pin alone
brings both under 100 ps. A flat timing session on this build
(``report_checks -format full_clock_expanded``) shows where the two top
registers of these pairs stand:

- ``u_core_agent.core_reply`` (capturing from capture) hangs on the reply
  clock gate ``u_core_agent.u_gate_reply.u_icg``, whose 70 registers get
  their clock at 346.5 ps early. The gate's output arrives at 315.7 ps
  early and 366.5 ps late, so its registers lie about 10 ps before the
  top's mean of 380.4 ps (midway between early and late). The tree step
  moves a gate up the tree when its registers are late, but adds no delay
  ahead of a gate whose registers are early. Its placement estimate put
  that gate's registers 5.1 ps early.
- ``u_sequencer.cap_pass`` (launching into capture) hangs on
  ``clkbuf_leaf_0_clk_regs``, behind three delay cells from the leaf
  balance, and arrives at 421.5 ps late at SS, about 20 ps after the top's
  mean. Its placement estimate put that leaf 4.7 ps after the mean; after
  routing the first delay cell alone takes 51.2 ps.

Both come from the difference between the placement estimate that the tree
step balances on and the routed wires.

Three trial edits were then timed in flat sessions on this build's netlists
and extraction by ``checks/clock_trial.tcl``, which edits the netlist in
OpenSTA before the flat timing and the clock report run; the new nets have
no wires, so the figures are estimates. None of the edits was built. The
runs were, from the build's root:

.. code-block:: text

   FLAT_CORNER=slow CLOCK_TRIAL_DELAY='u_core_agent.u_gate_reply.u_icg/CLK:1' \
     sta -no_splash -threads 2 -exit checks/clock_trial.tcl     (and FLAT_CORNER=fast)
   FLAT_CORNER=slow CLOCK_TRIAL_DELAY='u_core_agent.u_gate_reply.u_icg/CLK:2' ...
   FLAT_CORNER=slow CLOCK_TRIAL_DELAY='u_core_agent.u_gate_reply.u_icg/CLK:1' \
     CLOCK_TRIAL_BYPASS='balance_leaf_0_clk_regs_delay4282' ...

The script fails on an edit it cannot make: with a pin that does not
exist (``no_such_gate/CLK``) it printed ``CHECK flat_timing_fast FAIL
trial-pin`` and exited 1.

.. list-table::
   :header-rows: 1

   * - trial
     - clk path skew at SS
     - at FF
     - next worst pair at SS
   * - one SLVT BUFx2 ahead of the reply gate
     - 99.4 ps
     - 88.5 ps (hold +6.7 ps flat)
     - ``u_clock_reset.partition_rst_n`` into a lane's ``reset_n``, 99.4 ps
   * - two SLVT BUFx2 ahead of the reply gate
     - 102.9 ps (hold pairs into the top)
     - not run
     -
   * - one BUFx2 ahead of the gate, and one of the three delay cells ahead
       of cap_pass's leaf taken out
     - 99.4 ps
     - not run
     - the same reset pair, 99.4 ps; into capture 90.7 ps

One buffer would bring the figure under the limit by 0.6 ps, with a
different pair, the partition reset register into the lanes, next in line.
The margin is small for a structural reason: a path-skew figure counts the
late arrival at the launching register less the early arrival at the
capturing one, plus the 30 ps setup uncertainty, less the reconvergence
credit. With the 5% clock derates on about 380 ps of insertion, two
registers clocked at the same instant already read about 38 + 30 - 5 =
63 ps, which leaves about 37 ps for their difference in arrival. The top's
own sinks spread over 25 ps at SS and 31 ps at FF. The fix therefore needs
the top's tree balanced on routed parasitics (delay ahead of early gated
branches, and a leaf balance read on global-route parasitics or an ECO on
the routed tree), not a shift of capture's pin.

Before and after
----------------

Release 1.0 is the clean build of commit 1bd3eef (runs/clean_signoff.rst);
the straps build is that of runs/straps_build.rst.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - straps build
     - this build
   * - sign-off: lane, capture, top
     - PASS, PASS, OPEN (drop)
     - PASS, PASS, FAIL (drc, levels, record)
     - PASS, PASS, PASS
   * - top drop at u_capture, VDD and VSS
     - 2.54% (17.8 mV), 2.55% (17.9 mV)
     - 1.21% (8.50 mV), 0.68% (4.77 mV)
     - 1.21% (8.50 mV), 0.68% (4.77 mV)
   * - capture's own drop, VDD and VSS
     - 0.35%, 0.38%
     - 0.16%, 0.17%
     - 0.18%, 0.18%
   * - lane's own drop, VDD and VSS
     - 0.39%, 0.39%
     - 0.37%, 0.29%
     - 0.37%, 0.29%
   * - setup at SS: lane, capture, top
     - +7.7, +2.3, +23.3 ps
     - +3.1, +23.8, +47.1 ps
     - +3.4, +23.8, +37.0 ps
   * - hold at FF: lane, capture, top
     - +11.7, +11.6, +5.1 ps
     - +10.1, +9.6, +11.9 ps
     - +10.1, +9.6, +9.2 ps
   * - flat setup at SS, flat hold at FF
     - +6.9, +11.6 ps
     - -5.8, +11.4 ps (old lane)
     - +3.4, +10.6 ps
   * - clk insertion, spread, path skew at SS
     - 414.9, 30.7, 99.0 ps
     - 422.2, 33.4, 109.0 ps
     - 429.5, 30.3, 103.2 ps
   * - clk insertion, spread, path skew at FF
     - 265.4, 39.2, 88.4 ps
     - 266.7, 32.1, 86.1 ps
     - 278.0, 42.4, 95.1 ps
   * - clk_axi insertion and path skew at SS
     - 412.7, 85.8 ps
     - 400.0, 86.4 ps
     - 400.5, 84.3 ps
   * - utilization: lane, capture
     - 56.6%, 54.7%
     - 56.6%, 54.6%
     - 56.6%, 54.6%
   * - SLVT share: lane, capture, top
     - 19.9%, 19.3%, 9.5%
     - 19.3%, 19.4%, 9.0%
     - 19.4%, 19.4%, 8.9%
   * - hold buffers: lane, capture, top
     - 2.14%, 4.03%, 6.66%
     - 2.05%, 3.84%, 6.89%
     - 2.05%, 3.84%, 7.19%
   * - power: lane, capture, top
     - 21.76, 32.25, 122.53 mW
     - 21.74, 32.25, 122.55 mW
     - 21.74, 32.25, 122.65 mW
   * - cell area: lane, capture, top
     - 5145.7, 2629.6, 1324.7 um²
     - 5145.9, 2626.7, 1323.0 um²
     - 5145.9, 2626.7, 1339.0 um²

Layout
------

runs/acq_top_release_1_1.png is the top's final GDS of this build with the
partitions' layouts merged in, drawn by ``flow/common/gds_picture.py`` with
the M8 and M9 straps left out (GDS layers 80 and up).

Not done in this build
----------------------

- The clk path skew at SS (103.2 ps) is over its limit; see above. The
  rebuild of commit 4d52b7b brought it to 96.8 ps
  (runs/release_1_1_rebuild.rst).
- Nothing else. ``make handoff`` wrote 36 views from this build's final
  databases; its manifest names commit deecd9d and a clean tree (the
  clone was moved from 1dfcaf4 to deecd9d, which differ only in
  runs/signoff.csv, before the manifest was written again).
