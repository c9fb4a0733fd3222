acq_lane first full sign-off run
================================

The lane after its timing ECO was run through every sign-off check for the
first time (``signoff run signoff/acq_lane.toml``, run folder
``build/signoff/acq_lane``). The earlier runs covered timing, layout and the
decks only. The first full run, on the database before the ECO, failed
three checks besides the known setup miss:

.. code-block:: text

   FAIL  gatesim  fail synth/test=workload: fails from seed1, seed3, ones:
         Assertion failed in acq_top_tb.dut.u_capture.u_access.g_port[2]:
         capture SRAM 2 written and read in one cycle
   FAIL  mutants  fail all: 76.667 % (at least 85), 23 of 30 caught
   ERROR record   runs/signoff.csv has no row for acq_lane

Gate-level runs start every register and memory at random. Three faults of
the checks, none of the design, showed up that way:

- Capture's bank-rule assertion was sampled at the first clock edge, before
  the partition reset had acted. It now waits for the first reset.
- The testbench counted a result register that started high as a result and,
  with res_ready high, as a hand-off at cycle 1. The next search's claim
  window was then taken from that hand-off, and the bench rejected a correct
  result ("from no block that can be newest"). Results and hand-offs now
  count from the release of the first reset.
- The lane's hypothesis-stability assertion fired the same way in capture's
  gate-level runs, where the lane is RTL. The testbench holds the design's
  assertions off until it releases the first reset.

The mutants survived because the lane's sign-off ran only the workload. Its
list now holds six runs, and a rounding-tie block in the arith case catches
the four arithmetic survivors (tb/README.rst lists the four left, with
their reasons).

.. list-table::
   :header-rows: 1

   * - figure
     - first full run (before ECO)
     - second full run (after ECO)
   * - verdict
     - FAIL: gatesim, mutants, record; setup open
     - FAIL: record only
   * - setup slack, SS
     - -10.3 ps
     - +8.7 ps
   * - hold slack, FF, func and shift
     - +6.5 ps
     - +6.5 ps
   * - gate-level runs
     - 0 of 2 items
     - 12 of 12 items (6 runs, 2 netlists)
   * - mutants, all and control
     - 76.7%, 75%
     - 93.3%, 90%
   * - coverage, lines and branches
     - 99.7%, 99.3%
     - 99.8%, 99.7%
   * - clock latency, skew
     - 245.0, 14.5 ps
     - 245.5, 14.5 ps
   * - static drop
     - 0.33% (fed over all pins)
     - 0.50% (fed at the top's via-stack landings)
   * - power
     - 21.68 mW
     - 21.69 mW

The record check fails until a run with ``--record`` has written
runs/signoff.csv. The drop figure uses the landings of the top's first grid
(M8 straps 1.6 um wide at a 9.6 um pitch), which the top's second build
replaced.
