Release 1.1: ``make signoff`` of commit 83db747 from an empty build folder
==========================================================================

``make -j3 signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
83db747, checked out clean, on an empty build folder, from 09:26 to 12:53
UTC on 2026-12-24 (3 h 27 min), with the thread counts that the Makefile
pins (lane 8, top 8, capture 4). It ran to its end in one go and exited 0:
synthesis, floorplan, placement, clock tree, routing, ECO and finish of
every level, the partitions' abstracts, the sign-off of every level and
the project's checks. Afterwards ``signoff run --release`` ran at each
level in a folder of its own (``--out``): the partitions' during the top's
build, the top's after it. ``make handoff`` wrote the hand-off views from
the same build, the partitions' during the top's sign-off and the top's
after it.

Commit 83db747 carries the flow of commit 4d52b7b unchanged (it adds
records and documents only). The earlier build of 4d52b7b
(runs/release_1_1_rebuild.rst) reused the folder of the first release 1.1
build and reran only the stages whose inputs had changed; this one
started from nothing.

Same result as the build on the reused folder
---------------------------------------------

Every sign-off figure and every project check's figure below equals that
of the build of 4d52b7b on the reused folder, to the last digit printed.
``--record`` wrote runs/signoff.csv again, and the file came out identical
to the committed one, so the build left the clone's tree clean. The final
netlists (``final.v``) of all three levels have the same MD5 sums in both
builds, and so do the final SPEF files once their DATE lines are taken
out. The final GDS files differ as bytes; their shapes were not compared.

Partitions
----------

From ``make signoff`` (``--record``), then ``signoff run --release`` on the
same databases:

.. code-block:: text

   SIGNOFF PASS acq_capture: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS acq_capture: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults   (--release)
   figures: cell_area_um2=2626.7 wire_length_um=1.0881e+05 power_mw=32.246 setup_slack_ns=0.023782 hold_slack_ns=0.009611
   PASS  ir  drop/VDD 0.18271 %, 1.28 mV at u_bank1_even.u_macro; drop/VSS 0.18486 %, 1.29 mV there
   --release: PASS mutants 2 of 2 (619 s); PASS record 16 of 16

   SIGNOFF PASS acq_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS acq_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults   (--release)
   figures: cell_area_um2=5145.9 wire_length_um=1.8778e+05 power_mw=21.739 setup_slack_ns=0.003426 hold_slack_ns=0.010055
   PASS  ir  drop/VDD 0.37243 %, 2.61 mV at clkbuf_3_4__f_datapath_clk; drop/VSS 0.29457 %, 2.06 mV there
   --release: PASS mutants 2 of 2 (1132 s); PASS record 16 of 16

The top's ECO
-------------

.. code-block:: text

   session 1, slow: clock balance, 3 passes on 40 groups, target 381.8 ps
     u_capture/clk +5.9 ps from its aim -> +1.9 ps (capture_delay4308 and 4309, BUFx2 -> BUFx3, SLVT)
     42 swaps; groups from -3.0 to +2.8 ps of the target
   session 2, fast: 210 endpoints with hold misses, 243 hold buffers
   session 3, slow: no setup or hold misses, 6 cells added

These are the counts of the build on the reused folder.

Top
---

From ``make signoff`` (``--record``):

.. code-block:: text

   SIGNOFF PASS acq_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   figures: cell_area_um2=1337.8 wire_length_um=1.9014e+05 power_mw=122.56 setup_slack_ns=0.029646 hold_slack_ns=0.007779
   PASS  ir  drop/VDD 1.2139 %, 8.5 mV at u_capture (31.014, 72.9); drop/VSS 0.68071 %, 4.77 mV at u_capture (30.63, 72.9)
   PASS  drc  3 of 3 items (2502 s)
   PASS  levels  2 of 2 items

``signoff run signoff/acq_top.toml -j 8 --release --out build/so_rel_top``
on the same databases, after the ``--record`` run:

.. code-block:: text

   SIGNOFF PASS acq_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  drc      3 of 3 items passed
   PASS  mutants  2 of 2 items passed; note: survivor 102 (control): u_lane3.table_enable stuck at 1
   PASS  record   18 of 18 items passed

Project checks
--------------

From the same ``make signoff``:

.. code-block:: text

   CHECK reset_x PASS failed=0
   CHECK ir_share PASS top cells at most 2%, with each partition at most 3% a rail
   CHECK channels PASS 5 channels, widest 9.96 um
   CHECK grid_drc PASS no marker of M6.W.2 V7.M7.EN.1 in 710 markers
   CHECK vt_mix PASS 19.4% (lane), 19.4% (capture), 8.9% (top)
   CHECK hold_buffers PASS 2.05% (lane), 3.84% (capture), 7.26% (top)
   CHECK utilization PASS 56.6% (lane), 54.6% (capture)
   CHECK scan_flush_acq_lane PASS 4 448,448,448,447
   CHECK scan_flush_acq_capture PASS 4 265,264,264,264
   CHECK scan_flush_acq_top PASS 24 287,287,287,287,265,264,264,264,448,448,448,447 (and each other lane)
   CHECK flat_timing_slow PASS setup wns=3.4ps tns=0.0ps violators=0
   CHECK clock_report_slow PASS clk:insertion=427.3,spread=25.2,skew=96.8 clk_axi:insertion=401.9,spread=32.2,skew=84.2
   CHECK flat_timing_fast PASS hold wns=10.6ps tns=0.0ps violators=0
   CHECK clock_report_fast PASS clk:insertion=278.0,spread=39.0,skew=87.3 clk_axi:insertion=232.8,spread=29.0,skew=71.3

The clocking notes' excerpt (section Clock report) is regenerated from
this build's flat session logs by ``checks/clocking_excerpt.py``; only its
line naming the run changed.

Before and after
----------------

Release 1.0 is the clean build of commit 1bd3eef (runs/clean_signoff.rst);
the first release 1.1 build is that of commit 1dfcaf4 from an empty folder
(runs/release_1_1.rst). The build of 4d52b7b on the reused folder
(runs/release_1_1_rebuild.rst) gave the same figures as this one.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - first release 1.1 build
     - this build
   * - sign-off: lane, capture, top
     - PASS, PASS, OPEN (drop)
     - PASS, PASS, PASS
     - PASS, PASS, PASS
   * - ``--release``: lane, capture, top
     - PASS, PASS, FAIL (drop, open on the pending list)
     - PASS, PASS, PASS
     - PASS, PASS, PASS
   * - top drop at u_capture, VDD and VSS
     - 2.54% (17.8 mV), 2.55% (17.9 mV)
     - 1.21% (8.50 mV), 0.68% (4.77 mV)
     - 1.21% (8.50 mV), 0.68% (4.77 mV)
   * - capture's own drop, VDD and VSS
     - 0.35%, 0.38%
     - 0.18%, 0.18%
     - 0.18%, 0.18%
   * - lane's own drop, VDD and VSS
     - 0.39%, 0.39%
     - 0.37%, 0.29%
     - 0.37%, 0.29%
   * - setup at SS: lane, capture, top
     - +7.7, +2.3, +23.3 ps
     - +3.4, +23.8, +37.0 ps
     - +3.4, +23.8, +29.6 ps
   * - hold at FF: lane, capture, top
     - +11.7, +11.6, +5.1 ps
     - +10.1, +9.6, +9.2 ps
     - +10.1, +9.6, +7.8 ps
   * - flat setup at SS, flat hold at FF
     - +6.9, +11.6 ps
     - +3.4, +10.6 ps
     - +3.4, +10.6 ps
   * - clk insertion, spread, path skew at SS
     - 414.9, 30.7, 99.0 ps
     - 429.5, 30.3, 103.2 ps
     - 427.3, 25.2, 96.8 ps
   * - clk insertion, spread, path skew at FF
     - 265.4, 39.2, 88.4 ps
     - 278.0, 42.4, 95.1 ps
     - 278.0, 39.0, 87.3 ps
   * - clk_axi insertion and path skew at SS
     - 412.7, 85.8 ps
     - 400.5, 84.3 ps
     - 401.9, 84.2 ps
   * - utilization: lane, capture
     - 56.6%, 54.7%
     - 56.6%, 54.6%
     - 56.6%, 54.6%
   * - SLVT share: lane, capture, top
     - 19.9%, 19.3%, 9.5%
     - 19.4%, 19.4%, 8.9%
     - 19.4%, 19.4%, 8.9%
   * - hold buffers: lane, capture, top
     - 2.14%, 4.03%, 6.66%
     - 2.05%, 3.84%, 7.19%
     - 2.05%, 3.84%, 7.26%
   * - power: lane, capture, top
     - 21.76, 32.25, 122.53 mW
     - 21.74, 32.25, 122.65 mW
     - 21.74, 32.25, 122.56 mW
   * - cell area: lane, capture, top
     - 5145.7, 2629.6, 1324.7 um²
     - 5145.9, 2626.7, 1339.0 um²
     - 5145.9, 2626.7, 1337.8 um²

Layout
------

runs/acq_top_release_1_1.png is drawn again from this build's final top
GDS, with the partitions' layouts merged in, by
``flow/common/gds_picture.py`` (width 1400, GDS layers 80 and up left
out); the file came out the same, byte for byte, as the picture of the
build of commit 4d52b7b.

Hand-off
--------

``make handoff`` in the clone, at commit 83db747 with a clean tree, wrote
the hand-off views of all three levels from this build: 36 rows in
build/handoff/MANIFEST.csv, each naming commit 83db747 and a clean tree.

Open after this build
---------------------

- The clk path skew at SS has 3.2 ps left against 100 ps. The clock
  balance is measured on the finish database's extraction, and the ECO's
  repair and rerouting move the top's groups again: its sinks spread over
  16.6 ps at SS after routing, where the balance left them within 3 ps.
- The lane's setup margin is +3.4 ps.
- The top's ``--release`` mutant check notes a survivor, mutant 102 (lane
  3's table SRAM chip enable stuck at 1); the testbench notes list it as
  one that costs power alone.
