acq_capture second route and first full sign-off run
=====================================================

Capture was rebuilt from its floorplan with eight rows (2.16 um) between the
two SRAMs of each bank. Abutted, the lower SRAM's first output wire on M4
passed the upper SRAM's pins too closely, which gave two M4 spacing markers
in the first routed run. The rebuild also met hold, so no ECO was needed.
The full sign-off run is ``build/signoff/acq_capture``.

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - second route
   * - setup slack, SS
     - +3.1 ps
     - +2.3 ps
   * - hold slack, FF, func and shift
     - -2.0 ps
     - +11.6 ps
   * - M4 spacing markers
     - 2
     - 0
   * - placed cells, utilization
     - 21,345, 54.6%
     - 21,425, 54.7%
   * - clock latency, skew
     - 222, 20.2 ps
     - 224, 27.1 ps
   * - static drop
     - 0.45% (fed over all pins)
     - 0.68% (fed at the top's via-stack landings)
   * - power
     - 32.2 mW
     - 32.2 mW

The run failed three checks of its own:

.. code-block:: text

   FAIL  gatesim  fail final/test=workload: fails from seed1, seed2:
         Assertion failed in acq_top_tb.dut.u_lane0: hyp_shift or hyp_step
         was not stable for two cycles when bc_first was sampled
   FAIL  mutants  fail all: 73.333 % (at least 85), 22 of 30 caught
                  fail control: 65 % (at least 70), 13 of 20 caught
   ERROR record   runs/signoff.csv has no row for acq_capture

The gate-level failure is the lane's assertion sampled before the first
reset had acted (the lane is RTL in capture's runs). The testbench now holds
assertions off until it releases the first reset, and the workload passed
from all four random starts on capture's netlist in a run of the same build.
The mutants survived because capture's sign-off ran only the workload. Its
pending rows (M4 spacing, hold in func and shift) matched nothing and were
removed.
