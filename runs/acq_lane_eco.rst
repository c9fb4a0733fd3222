acq_lane timing ECO
===================

The routed lane missed setup at SS by 10.3 ps on four endpoints of the
correlator (``y_iq_high[20]``, ``y_iq_high[22]``, ``y_ii_high[22]`` and
``y_iq_high[23]``). All four start at the same operand register and end
after the long carry chain of the 16 by 8 partial-product stages. On the worst
path, the operand's fanout buffer (``place8531``, BUFx10, fanout 31) drove a
NOR2x1 in RVT with a 72 ps edge, and that gate alone took 127 ps. Hold was
met at every corner, with 6.5 ps to spare at FF in both modes.

The fix is an ECO stage on the finished database (the eco variant, run by
``flow/common/eco.tcl`` from ``flow/common/eco.mk``). It reads the flow's SDC
with the tree marked as built, loads the database's own extraction for the
slow and the fast corner, and runs ``repair_timing -setup`` with sizing moves
only and a 15 ps margin, then ``repair_timing -hold`` with a 5 ps margin.
Only the edited cells are free for legalization, and every net on an edited
or moved cell is routed again. With both corners loaded this way, the session
gave sign-off's numbers before the edit (-10.258 ps at SS, +6.463 ps at FF).

.. code-block:: text

   [INFO RSZ-0094] Found 27 endpoints with setup violations.
   [INFO RSZ-0051] Resized 36 instances: 34 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0043] Swapped pins on 3 instances.
   [INFO RSZ-0033] No hold violations found.
   eco: 35 instances resized or added
   eco: 19 instances moved by legalization
   eco: 90 nets to reroute
   [INFO DRT-0199]   Number of violations = 474.   (0th iteration)
   [INFO DRT-0199]   Number of violations = 0.

The 27 endpoints are those within the 15 ps margin. No cell was added and
no hold buffer was needed. The three pin swaps exchange inputs of commutative
gates, which repair_timing made although the move list named sizing only.
Rerouting the 90 nets cost 6 ps of the 15 ps margin.

The stage took 26 minutes on 4 threads (``make -o build/acq_lane/finish.odb
build/acq_lane/final.odb``). Detailed route took 18 minutes of that, its pin
access included, and the final report and GDS 3 minutes.

Sign-off run ``so_eco_lane_1`` judged the result, with
``--only timing,layout,decks``. The before column is the full sign-off run
of the routed lane, ``build/signoff/acq_lane``.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after ECO
   * - setup slack, func, SS / TT / FF
     - -10.3 / +106.0 / +153.6 ps
     - +8.7 / +108.7 / +153.6 ps
   * - setup endpoints that miss
     - 4 of 3657
     - 0
   * - hold slack at FF, func / shift
     - +6.5 / +6.5 ps
     - +6.5 / +6.5 ps
   * - hold slack, func, SS / TT
     - +20.7 / +14.9 ps
     - +20.8 / +15.1 ps
   * - clock latency, skew, port skew (SS)
     - 245.0, 14.5, 7.6 ps
     - 245.5, 14.5, 7.6 ps
   * - cell area, placed cells
     - 5,141.0 um², 42,560
     - 5,142.5 um², 42,560
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - power, static drop
     - 21.68 mW, 0.33%
     - 21.69 mW, 0.33%

Every timing, layout and deck check passed. The slack check fails only on
its pending entry for the lane's setup miss, which now matches nothing and
has to be removed. The deck again ran on 36 of the die's 120 windows.
A second run, ``so_eco_lane_2``, passed equiv, rtl and structure on the new
netlist (with scan_en and test_mode at 0). The bench, gate-level simulation
and crossings were not run on it. The path that handles DRT-1231 was not
exercised, because the router never stopped with it.
