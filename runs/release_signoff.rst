Release build: clean run of commit 3f85227, top ECO of commit b6da044
=====================================================================

``make -j2 signoff`` ran in a fresh clone of commit 3f85227 on an empty
build folder from 17:01 UTC on 2026-12-22, with the thread counts that the
Makefile pins (lane 8, top 8, capture 4). It built all three levels to GDS
and ran the partitions' sign-off. It did not run to its end in one go:
the routed top read hold misses at FF on capture's FFT inputs that its
ECO could not repair (below), so the recipe was stopped before the top's
sign-off, the ECO was changed (commit b6da044), and the top's ECO and
later steps ran again in the same clone from 19:44 UTC. The partitions
were not rebuilt: commit b6da044 changes only the ECO script and its
make file, in a step that runs only where ECO_RELEASE_PINS is set (the
top), and ``make -o build/acq_lane/eco.odb -o build/acq_lane/final.odb
-o build/acq_capture/final.odb final-acq_top`` kept their databases.

What changed against the closing run of commit 0bbff10
------------------------------------------------------

- Commit 9a58f99: the partitions' timing views are written with an input
  transition at the clock port (40, 30 and 25 ps at SS, TT and FF).
  write_timing_model makes single-value setup and hold checks and clock
  latencies at the session's edge on the clock port, and that edge was
  0 ps. At FF a BUFx2 is about 11 ps slower at a 40 ps edge than at 0 ps,
  which is the 9 ps by which flat timing read hold on capture's fft_data
  inputs worse than the top's sign-off did through the views.
- Commit 3f85227: the hand-off timing views use the same edge.
- Commit b6da044: the top's ECO may repair the FFT input nets, which the
  repair before routing keeps untouched. With the new views the routed
  top read hold at FF down to -5.7 ps on 19 of capture's fft_data pins,
  and the ECO's hold repair stopped at -5.96 ps because those nets were
  untouchable (199 endpoints found, 101 buffers placed elsewhere). Setup
  at SS through those pins was 86 to 108 ps (an sta session on the first
  final database of this build, with the partitions' views), so the
  buffers fit.

Partitions
----------

.. code-block:: text

   SIGNOFF PASS acq_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: cell_area_um2=5145.7 wire_length_um=1.8774e+05 power_mw=21.755 setup_slack_ns=0.007694 hold_slack_ns=0.011686
   SIGNOFF PASS acq_capture: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: cell_area_um2=2629.6 wire_length_um=1.0873e+05 power_mw=32.25 setup_slack_ns=0.002345 hold_slack_ns=0.011626

Their project checks on the same build: vt_mix 19.9% (lane) and 19.3%
(capture), hold_buffers 2.14% and 4.03%, utilization 56.6% and 54.7%, and
the scan flush of each partition's 4 chains (lane 448, 448, 448 and 447
flops, capture 265, 264, 264 and 264) all PASS.

The top's flow
--------------

.. code-block:: text

   repair before routing, slow: worst setup -73.41 ps (one endpoint, a lane's lres_data into core_reply[13])
   after routing: setup -5.84 ps (the reply clock gate's enable), hold +6.65 ps at SS
   ECO session 1, slow: setup -5.84 to +19.25 ps, 27 instances
   ECO session 2, fast: hold -5.96 to +15.02 ps (estimate), 250 hold buffers, 196 FFT nets released
   ECO session 3, slow: setup -9.93 to +16.12 ps, hold +28.01 ps at SS, 13 instances

Sign-off and project checks
---------------------------

``signoff run signoff/acq_top.toml -j 8`` from 21:01 to 21:24 UTC:

.. code-block:: text

   SIGNOFF OPEN acq_top (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   figures: cell_area_um2=1335.7 wire_length_um=1.9012e+05 power_mw=122.44 setup_slack_ns=0.01715 hold_slack_ns=0.012754
   OPEN  ir  drop/VDD 2.5397 %, drop/VSS 2.5529 % at u_capture (29.472 and 29.28, 72.9)

The ir items are the 'tool:' rows of signoff/pending, tried again on
signoff 1.6d: the same figures at the same single node. record passed
(18 of 18) against runs/signoff.csv.

The project checks, run by their scripts on the same build (the
partitions' above):

.. code-block:: text

   CHECK reset_x PASS failed=0
   CHECK grid_drc PASS no marker of M6.W.2 V7.M7.EN.1 in 595 markers
   CHECK channels PASS 5 channels, widest 9.96 um
   CHECK vt_mix PASS 8.2% (top)
   CHECK hold_buffers PASS 7.83% (top)
   CHECK flat_timing_slow PASS setup wns=0.2ps tns=0.0ps violators=0
   CHECK clock_report_slow FAIL clk:insertion=441.6,spread=54.2,skew=110.1 clk_axi:insertion=416.2,spread=30.5,skew=83.6
   CHECK flat_timing_fast PASS hold wns=8.8ps tns=0.0ps violators=0
   CHECK clock_report_fast FAIL clk:insertion=289.8,spread=64.4,skew=105.8 clk_axi:insertion=237.4,spread=27.6,skew=70.0
   CHECK scan_flush_acq_top PASS 24 chains (287 x 4 top, 265/264 x 4 capture, 448/447 x 4 in each lane)
   CHECK ir_share PASS top cells at most 2%, with each partition at most 3% a rail (1.59% VDD, 0.79% VSS at most)

ir_share ran after the top's sign-off had ended, so that the sign-off's
folder was complete.

Against the closing run of commit 0bbff10 (runs/closing_signoff.rst):

.. list-table::
   :header-rows: 1

   * - figure
     - closing run (0bbff10)
     - release build
   * - flat hold at FF
     - -3.8 ps (11 endpoints)
     - +8.8 ps
   * - flat setup at SS
     - +0.1 ps
     - +0.2 ps
   * - top sign-off setup and hold
     - +34.5 and +7.1 ps
     - +17.2 and +12.8 ps
   * - clk path skew at SS and FF
     - 113.2 and 97.5 ps
     - 110.1 and 105.8 ps
   * - clk spread at SS and FF
     - 47.1 and 51.0 ps
     - 54.2 and 64.4 ps
   * - clk insertion at SS
     - 435.2 ps
     - 441.6 ps
   * - top hold buffers
     - 7.08%
     - 7.83%

Clock edge at the partition clock pins
--------------------------------------

The flat clock report prints the transition at each partition clock pin
beside the edge that the views were written with:

.. code-block:: text

   SS: u_capture/clk 90.0 ps, u_lane0 to u_lane3 30.3 to 31.4 ps (views: 40 ps)
   FF: u_capture/clk 90.7 ps, u_lane0 to u_lane3 22.2 to 23.6 ps (views: 25 ps)

The lanes' pins are close to the views' figure. Capture's pin is not: its
tap stands halfway along the broadcast channel and drives the rest of it,
so its edge is about three times the lanes'. Capture's views therefore
clock its first buffer earlier than flat timing does, and capture's sinks
arrive 38 ps after the top's at FF (256.3 against 218.5 ps, mean). That is
the worst judged pair at FF: capture's bc_data registers (274.2 ps) into
the top's core_reply registers (196.0 ps), 105.8 ps of path skew. At SS the
worst pairs are the reset synchroniser's partition_rst_n (433.2 ps) into a
lane's reset_n register (348.3 ps), 110.1 ps, and lane results into the
peak search's input registers (109.8 ps), on the east branch. A tap buffer
beside capture's pin, and views written at the edge that each pin
measures, are the next fixes; neither has been built.

Boundaries and hand-off
-----------------------

``checks/boundary_report.tcl`` ran on this build at SS and FF; its figures
are in doc/partition_budgets.rst (Check against the flat run). ``make
handoff`` ran in the same clone on commit b6da044 (clean tree) and wrote
every view of the three levels, 36 rows in build/handoff/MANIFEST.csv.
The clock report's excerpt in doc/clocking.rst was generated from this
build's flat logs.

Release bars
------------

``signoff run signoff/LEVEL.toml --release -j 4 --out
build/signoff_release/LEVEL`` ran at each level on this build, side by side,
from 21:27 UTC:

.. code-block:: text

   SIGNOFF PASS acq_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acq_capture: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL acq_top (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults

Under the release bars an open item fails, so the top's drop rows, open on
the pending list, fail there. Every other item passed at every level.
