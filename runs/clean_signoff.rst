Clean build: ``make signoff`` of commit 1bd3eef in one go
=========================================================

``make -j2 signoff`` ran in a fresh clone of commit 1bd3eef on an empty
build folder, from 02:41 to 07:39 UTC on 2026-12-23, with the thread counts
that the Makefile pins (lane 8, top 8, capture 4). It ran to its end in
one go: every level to GDS with its ECO, the partitions' views, the
sign-off of each level and the project checks. Nothing was stopped,
changed or rerun in that build.

What changed against the release build
--------------------------------------

The release build is the clean run of commit 3f85227 with the top's ECO of
commit b6da044 (runs/release_signoff.rst). Since then only the top's clock
tree script changed:

- Commit 050d7b7: capture's clock tap stands beside capture's clock pin,
  and the halfway buffer repeats the broadcast channel's wire to it. In
  the release build the halfway buffer drove the rest of the wire and the
  pin, and the pin saw a 90 ps edge. The delay cells are SLVT BUFx2, BUFx3
  and BUFx4f, and the cell nearest its target is kept. The leaf balance
  takes three passes.
- Commit 1bd3eef: the top's registers are aimed at 388 ps (was 400) and
  capture's pin 19 ps after the lanes' (was 14). A build of commit 050d7b7
  (below, The build of commit 050d7b7) put
  the top's registers 12 to 17 ps after the partitions' at SS (385.6 ps
  mean against 372 to 374 ps in the lanes and 368.3 ps in capture), and
  its clk path skew was 112.9 ps at SS and 79.1 ps at FF.

The partitions were built from nothing in this build. No change since the
release build reaches what they build (commit b6da044's ECO step runs only
where ECO_RELEASE_PINS is set, at the top), and their sign-off figures are
the release build's to the last digit.

Partitions
----------

.. code-block:: text

   SIGNOFF PASS acq_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: cell_area_um2=5145.7 wire_length_um=1.8774e+05 power_mw=21.755 setup_slack_ns=0.007694 hold_slack_ns=0.011686
   SIGNOFF PASS acq_capture: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: cell_area_um2=2629.6 wire_length_um=1.0873e+05 power_mw=32.25 setup_slack_ns=0.002345 hold_slack_ns=0.011626

The top's flow
--------------

.. code-block:: text

   clock tree (placement estimate, SS): top_tree 7 delay cells, mean 380.7 ps (target 388 ps)
     divider 2, 387.4 ps; west 2, 160.4 ps; east 2, 158.6 ps; capture 1, 176.5 ps (target 184 ps)
     pins: u_capture/clk 189.1 ps, u_lane0 to u_lane3 168.9 to 169.5 ps
   repair before routing, slow: worst setup -33.94 ps, hold +15.10 ps
   after routing: setup -18.13 ps, hold +22.27 ps at SS
   ECO session 1, slow: setup -18.13 to +17.63 ps, 31 instances
   ECO session 2, fast: hold +6.15 to +15.00 ps (estimate), 175 instances
   ECO session 3, slow: setup +23.52 ps, hold +22.09 ps at SS, no change

Capture's next delay cell would have overshot its target, so capture's
pin stayed 7.5 ps below it in the estimate; in the extracted flat run its
registers arrive 7 ps before the lanes' at SS (below).

Sign-off and project checks
---------------------------

``signoff run signoff/acq_top.toml -j 4`` (the Makefile's recipe) from
06:25 to 07:28 UTC:

.. code-block:: text

   SIGNOFF OPEN acq_top (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   figures: cell_area_um2=1324.7 wire_length_um=1.9006e+05 power_mw=122.53 setup_slack_ns=0.023282 hold_slack_ns=0.005077
   OPEN  ir  drop/VDD 2.5394 %, drop/VSS 2.5529 % at u_capture (29.472 and 29.28, 72.9)

The ir items are the 'tool:' rows of signoff/pending, tried again on
signoff 1.6d: the same figures at the same single node as in the release
build. record passed (18 of 18) against runs/signoff.csv. The top's
sign-off ran beside the partitions' release runs, so it took 63 minutes
rather than the release build's 23.

The project checks, run by the same ``make signoff`` after the top's
sign-off:

.. code-block:: text

   CHECK reset_x PASS failed=0
   CHECK channels PASS 5 channels, widest 9.96 um
   CHECK ir_share PASS top cells at most 2%, with each partition at most 3% a rail (1.59% VDD, 0.79% VSS at most)
   CHECK vt_mix PASS 19.9% (lane), 19.3% (capture), 9.5% (top)
   CHECK hold_buffers PASS 2.14% (lane), 4.03% (capture), 6.66% (top)
   CHECK utilization PASS 56.6% (lane), 54.7% (capture)
   CHECK scan_flush_acq_lane PASS 4 448,448,448,447
   CHECK scan_flush_acq_capture PASS 4 265,264,264,264
   CHECK scan_flush_acq_top PASS 24 chains (287 x 4 top, 265/264 x 4 capture, 448/447 x 4 in each lane)
   CHECK flat_timing_slow PASS setup wns=6.9ps tns=0.0ps violators=0
   CHECK clock_report_slow PASS clk:insertion=414.9,spread=30.7,skew=99.0 clk_axi:insertion=412.7,spread=33.2,skew=85.8
   CHECK flat_timing_fast PASS hold wns=11.6ps tns=0.0ps violators=0
   CHECK clock_report_fast PASS clk:insertion=265.4,spread=39.2,skew=88.4 clk_axi:insertion=249.2,spread=30.4,skew=71.8
   CHECK grid_drc PASS no marker of M6.W.2 V7.M7.EN.1 in 595 markers

Every project check passes.

Clock report
------------

The flat report at SS (build/checks/flat_timing/slow.log):

.. code-block:: text

   sinks in u_capture min 353.3 max 380.5 mean 365.1 ps, spread 27.2 ps
   sinks in top       min 354.8 max 381.0 mean 368.8 ps, spread 26.2 ps
   sinks in u_lane0..3 min 365.0 max 384.0 mean 371.7 to 372.1 ps, spread 18.5 to 18.6 ps
   port u_capture/clk early 150.1 late 175.3 ps, transition 19.0 ps (views: 40 ps)
   port u_lane0..3/clk early 134.9 late 158.9 ps, transition 30.5 to 31.3 ps (views: 40 ps)
   judged setup skew 99.0 ps u_sequencer.cap_pass -> u_capture/u_access.sram_address[4]
     (source 402.4 target 328.6 uncertainty -30.0 CRPR 4.8)
   judged hold skew 80.9 ps u_sequencer.hyp_shift[22] -> u_lane2/shift[6]

At FF (fast.log) capture's pin sees 14.5 ps and the lanes' 22.5 to
23.5 ps (views: 25 ps); the top's sinks arrive at 227.2 ps mean, capture's
at 233.9 ps and the lanes' at 236.0 to 236.3 ps, and the worst judged pair
is a lane's lres_data into the top's core_reply registers (88.4 ps).

The SS figure leaves 1.0 ps. The three levels' means lie within 7 ps at
SS, so what is left is each level's own spread (18.5 to 27.2 ps) and the
path skew's fixed part: a late launch against an early capture with the
30 ps uncertainty, about 70 ps here. The same report on the first final
database of this build, before the top's ECO (run by hand,
``checks/flat_timing.sh`` with FLAT_NETLIST_acq_top and FLAT_SPEF_acq_top),
gave 99.2 ps at SS and 88.3 ps at FF; the ECO leaves the clock tree alone.

Against the release build
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release build
     - clean build
   * - clk path skew at SS and FF
     - 110.1 and 105.8 ps
     - 99.0 and 88.4 ps
   * - clk spread at SS and FF
     - 54.2 and 64.4 ps
     - 30.7 and 39.2 ps
   * - clk insertion at SS
     - 441.6 ps
     - 414.9 ps
   * - clk_axi insertion, spread and path skew at SS
     - 416.2, 30.5 and 83.6 ps
     - 412.7, 33.2 and 85.8 ps
   * - capture's clock pin edge at SS and FF
     - 90.0 and 90.7 ps
     - 19.0 and 14.5 ps
   * - flat setup at SS
     - +0.2 ps
     - +6.9 ps
   * - flat hold at FF
     - +8.8 ps
     - +11.6 ps
   * - top sign-off setup and hold
     - +17.2 and +12.8 ps
     - +23.3 and +5.1 ps
   * - top cell area and power
     - 1335.7 um2, 122.44 mW
     - 1324.7 um2, 122.53 mW
   * - top hold buffers
     - 7.83%
     - 6.66%
   * - top SLVT share
     - 8.2%
     - 9.5%

The top's hold slack through the partitions' views fell from +12.8 to
+5.1 ps; flat hold at FF, across all levels with extracted parasitics,
rose from +8.8 to +11.6 ps.

The build of commit 050d7b7
---------------------------

A clean ``make -j2 signoff`` of commit 050d7b7 started at 22:58 UTC on
2026-12-22 in a fresh clone. It had built all three levels with their ECOs
and signed off both partitions (PASS, the figures above) when the machine
was restarted during the top's sign-off, and its folder was lost. The flat
checks, run by hand on its final databases before that, gave:

.. code-block:: text

   CHECK flat_timing_slow PASS setup wns=6.9ps
   CHECK flat_timing_fast PASS hold wns=11.6ps
   CHECK clock_report_slow FAIL clk:insertion=426.1,spread=40.4,skew=112.9 clk_axi:insertion=405.8,spread=32.4,skew=84.7
   CHECK clock_report_fast PASS clk:insertion=268.2,spread=31.5,skew=79.1 clk_axi:insertion=234.1,spread=29.1,skew=71.3

At SS the top's registers arrived at 385.6 ps mean, the lanes' at 372.2
to 373.9 ps and capture's at 368.3 ps; at FF the three met within 2 ps
(236.2 to 238.0 ps). Capture's pin edge was 19.1 ps at SS. Its top ECO
placed 206 hold buffers (250 in the release build). Commit 1bd3eef lowered
the top's target by 12 ps from these figures.

Boundaries, hand-off and release bars
-------------------------------------

``checks/boundary_report.tcl`` ran on this build at SS and FF; its figures
are in doc/partition_budgets.rst (Check against the flat run). ``make
handoff`` ran in the same clone (clean tree, commit 1bd3eef) and wrote
every view of the three levels, 36 rows in build/handoff/MANIFEST.csv. The
clock report's excerpt in doc/clocking.rst was generated from this build's
flat logs.

``signoff run signoff/LEVEL.toml --release -j 4 --out
build/signoff_release/LEVEL`` ran on this build, the partitions from 06:28
UTC beside the top's sign-off and the top from 07:16 UTC:

.. code-block:: text

   SIGNOFF PASS acq_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acq_capture: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL acq_top (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults

Under the release bars an open item fails, so the top's drop rows, open on
the pending list, fail there. Every other item passed at every level.

A further top run with ``--record``, to write this build's figures to
runs/signoff.csv, was started at 07:29 UTC and stopped at its DRC step at
08:16 UTC, before it wrote anything, so runs/signoff.csv still holds the
release build's rows. The record check passed against them (18 of 18) in
this build's sign-off.

``bash .ci/run`` on a clean clone of commit c1a90ee, whose flow inputs are
those of 1bd3eef, with an empty HOME: 7 passed, 0 failed in about 35
minutes, beside the release runs.
