acq_top routing, ECO and first full sign-off run
================================================

The top was routed twice on the routed partitions' views, then finished by
an ECO stage in two sessions. Each build ran ``make final-acq_top`` with
NUM_CORES=8.

First route
-----------

The first build routed with no violations in 59 minutes, but its global
route had repaired with both corners loaded. With the fast corner, clk_axi
took the slow latency up to the divider, and repair strung up to eight hold
buffers on clk to clk_axi paths that met hold. The final report then missed
setup at SS by 39.4 ps on such a path:

.. code-block:: text

   u_core_agent.core_error$_SDFFE_PN0P_/QN  hold5818 hold5787 hold5819 hold5367
   hold5788 hold5820 ... u_register_file.product_read_high[17]$_SDFFE_PN0P_/D
   -39.44   slack (VIOLATED)

The build also gave two of the clock tree's delay buffers the names of their
own output nets, which the flat check and sign-off's netlist reader refuse.
Its static drop at the top was 3.78% on VDD and 5.54% on VSS against 2%
(runs/ir_drop.rst).

Second route
------------

Changes for the second build:

- Global route repairs with the slow corner alone. Hold at FF is repaired
  after the tree and in the ECO, each in a session with only that corner.
- Delay buffers and their nets get different names.
- The flow SDC bounds test_mode by one clk_axi period into clk_axi registers
  and gives scan_en's setup ten capture cycles, as in shift. A first try
  counted the hold multiplier in launch cycles, which put the check on
  clk_axi registers 9 ns late, and repair strung over fifty hold buffers on
  scan_en. That build was stopped after the tree, and the multiplier is now
  counted in capture cycles for both checks.
- M8 and M9 straps at the widest allowed, 2.0 um at a 5.6 um pitch (3.2 um
  stopped pdngen with PDN-0107).

It routed with no violations in 25 minutes (detailed route 18 minutes).
After the tree the repairs gave +1.3 ps setup at SS and +5.9 ps hold at FF
with the flow SDC, and -2.5 ps in shift on FFT inputs that are kept out of
hold repair.

ECO
---

The flat run of the second route met setup at SS (+1.5 ps) and missed hold
at FF by 9.2 ps on 18 endpoints: scan inputs of clk registers fed by clk_axi
registers, and the AXI ready synchronizer's first stage. Sign-off of the same
database found 21 pins over the 0.32 ns slew limit at SS (worst 0.37 ns on a
repair buffer's long wire). The ECO runs a slow session (repair_design and
setup repair) and then a fast session (hold repair), each rerouting what it
changed:

.. code-block:: text

   slow: [INFO RSZ-0034] Found 16 slew violations.
         [INFO RSZ-0038] Inserted 8 buffers in 16 nets.
         eco: 19 instances resized or added, 31 nets to reroute
   fast: worst slack min -9.2186
         [INFO RSZ-0032] Inserted 35 hold buffers.
         eco: 71 instances resized or added, 106 nets to reroute
         worst slack min 5.3915
         [INFO DRT-0199]   Number of violations = 0.

The two sessions took 45 minutes, most of it in detailed route.

.. list-table::
   :header-rows: 1

   * - figure
     - second route
     - after ECO
   * - flat setup, SS (checks/flat_timing.sh)
     - +1.6 ps
     - +1.5 ps
   * - flat hold, FF
     - -9.2 ps, 18 endpoints
     - +1.6 ps
   * - pins over the slew limit at SS (sign-off)
     - 21, worst 0.37 ns
     - 10, worst 0.341 ns
   * - clk insertion, arrival spread, report_clock_skew (SS)
     - 436.9, 72.9, 304.0 ps
     - 434.5, 64.9, 307.8 ps
   * - clk_axi insertion, spread, report_clock_skew (SS)
     - 415.0, 18.7, 145.2 ps
     - 413.9, 19.3, 144.7 ps
   * - hold buffers, share of the top's own cell area
     -
     - 7.13%
   * - SLVT share of the top's cells
     -
     - 8.3%

The remaining slew misses are on repair buffers whose loads the ECO's slow
session timed with the routed database's own extraction and no slew margin.
A slew margin in that session is the next fix.

report_clock_skew stays over 100 ps because its worst pairs are a register
against a clock gate: the divider's enable register against the divider's
own clock gate, which has an early tap of its own by design, and AXI
registers against the register file's clock gates. The arrival spread over
all registers and SRAM clock pins is 64.9 ps at SS and 54.5 ps at FF.

Sign-off
--------

The full run on the ECO's database (``build/signoff/acq_top``), with the
misses in signoff/pending:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  levels       2 of 2 items passed
   OPEN  electrical   11 of 13 items passed
   OPEN  ir           0 of 2 items passed
   OPEN  drc          3 of 5 items passed
         rule/M6.W.2: 819 of 'Max. vertical width of M6 : 640nm'
         rule/V7.M7.EN.1: 157 of 'Min. enclosure of V7 by M7 on at least
         two opposite sides : 11nm'
         note: the deck ran on 134 of the die's 666 windows
   SIGNOFF OPEN acq_top (not signed off): 27 passed; open: ir, drc, electrical

Setup is +20.9 ps at SS and hold +1.6 ps at FF in func and shift, timed on
the partitions' views. The top draws 122.0 mW on the workload with each
partition's own run. Its first run, before the allow entries, also failed
structure on the AXI response's constant bit 0 and the unread byte address
bits 1:0, which the interface notes define.
