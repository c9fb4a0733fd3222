Clean sign-off run of commit 0bbff10
====================================

``make -j2 signoff`` ran in a fresh clone of commit 0bbff10 on an empty
build folder, from 09:45 to 12:48 UTC on 2026-12-22, with the thread counts
that the Makefile pins (lane 8, top 8, capture 4). It built all three levels
to GDS, ECOs included, and ran the partitions' sign-off. It did not run to
its end in one go: the top's sign-off stopped on a missing file, and the
recipe ended before the project checks.

.. code-block:: text

   SIGNOFF PASS acq_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acq_capture: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   error run: corner TT: there is no file build/acq_lane/abstract/acq_lane_typical.lib
   SIGNOFF FAIL acq_top (not signed off): 11 passed; failed: gatesim, size, equiv, ...

The top's build reads only the partitions' SS and FF views, so the
``signoff`` target never built their TT views, which the top's sign-off
reads. Commit 643902f makes the target build the partitions' abstracts
first and gives each sign-off run a session of its own. In the same clone,
updated to 643902f (only the Makefile changed), ``make abstract-acq_lane
abstract-acq_capture`` wrote the two TT views alone, and then the top's
sign-off (``signoff run signoff/acq_top.toml -j 8``) and the project checks
ran on the unchanged build, from 14:14 UTC:

.. code-block:: text

   SIGNOFF OPEN acq_top (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   figures: cell_area_um2=1331.7 wire_length_um=1.9323e+05 power_mw=122.46 setup_slack_ns=0.034501 hold_slack_ns=0.007117
   OPEN  ir  drop/VDD 2.5393 %, drop/VSS 2.5529 % at u_capture (29.472 and 29.28, 72.9)

The ir rows are the 'tool:' rows of signoff/pending, tried again with
signoff 1.6d: the same figures at the same single node. The project
checks (``make -k project-checks``, the scan flushes and both flat
corners):

.. code-block:: text

   CHECK reset_x PASS failed=0
   CHECK channels PASS 5 channels, widest 9.96 um
   CHECK grid_drc PASS no marker of M6.W.2 V7.M7.EN.1 in 595 markers
   CHECK ir_share PASS top cells at most 2%, with each partition at most 3% a rail
   CHECK vt_mix PASS 19.9% (lane), 19.3% (capture), 8.4% (top)
   CHECK hold_buffers PASS 2.14% (lane), 4.03% (capture), 7.08% (top)
   CHECK utilization PASS 56.6% (lane), 54.7% (capture)
   CHECK scan_flush_acq_top PASS 24 chains; each partition PASS 4 chains
   CHECK flat_timing_slow PASS setup wns=0.1ps tns=0.0ps violators=0
   CHECK clock_report_slow FAIL clk:insertion=435.2,spread=47.1,skew=113.2 clk_axi:insertion=418.6,spread=35.4,skew=85.9
   CHECK flat_timing_fast FAIL hold wns=-3.8ps tns=-17.2ps violators=11
   CHECK clock_report_fast PASS clk:insertion=280.5,spread=51.0,skew=97.5 clk_axi:insertion=235.2,spread=31.7,skew=73.2

The first check-ir-share of this run failed because it ran beside the
top's sign-off, which had emptied its folder (cannot read
build/signoff/acq_top/ir/VDD.voltage.csv); it passed when run again after
the sign-off had ended. In ``make signoff`` it runs after the sign-off.

The top's flow
--------------

The tree step split four leaves whose loads spanned more than 60 um
(leaf 17 in three, leaves 4, 6 and 23 in two) and gave most leaves one
BUFx2 delay buffer toward the top's mean (237 ps at the estimate). The
ECO ran three sessions on routed extraction:

.. code-block:: text

   session 1, slow: worst slack max 32.08, min 18.20; 17 slew violations, 18 buffers
   session 2, fast: worst slack min 0.53 before, 9.85 after; 111 hold buffers
   session 3, slow: worst slack max 33.11; 3 slew violations, 1 buffer

Against the closure build of commit 7dd7bd9 (runs/acq_top_closure.rst):

.. list-table::
   :header-rows: 1

   * - figure
     - closure build (7dd7bd9)
     - this run (0bbff10)
   * - clk spread at SS, judged sinks
     - 264.8 ps
     - 47.1 ps
   * - clk path skew at SS
     - 138.3 ps
     - 113.2 ps
   * - clk spread and path skew at FF
     - 170.8 and 91.7 ps
     - 51.0 and 97.5 ps
   * - clk insertion at SS
     - 465.7 ps
     - 435.2 ps
   * - clock pins over the TT clock-slew limit
     - 8
     - 0 (clocks PASS)
   * - flat setup at SS
     - +0.1 ps
     - +0.1 ps
   * - flat hold at FF
     - +4.7 ps
     - -3.8 ps (11 endpoints)
   * - top hold buffers
     - 6.74%
     - 7.08%

The divider's toggle register (153.0 and 175.0 ps, on the divider's early
tap) is listed apart as the source of clk_axi and is not judged. The
worst judged setup pair at SS is the sequencer's ``cap_pass`` (432.3 ps)
into capture's ``u_access.sram_address[4]`` (344.4 ps); the worst hold
pair is a lane's ``lres_data`` (339.0 ps) into the peak search's
``input_data`` (434.9 ps). The leaves that drive the peak search lie on
the east branch, whose first net carries a long resistive wire after
routing; the placement estimate that the leaf balance reads does not
show it, so the balance cannot correct it.

The flat hold miss at FF is on ``fft_data`` inputs into capture's
``u_input.beat_data`` registers (-3.8 ps worst). The top's sign-off, with
capture's FF view, meets hold there (+7.1 ps worst at the top); the flat
read is worse by about 9 ps, as in the development build before it.

Not run: ``signoff run --release`` at any level, since the top is not
signed off; ``make handoff`` on this build.
