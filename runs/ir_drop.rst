Static IR drop at real feed points
==================================

Until now each level was fed over all of its supply pin shapes, which is the
sign-off command's default. A partition then sees no drop along its own M5
pins, and the top stops at the via stacks, so the drop between two landings
was counted at neither level (review finding DR-11). These runs feed each
partition at the top's via-stack landings and the top at assumed bump pads
(power notes, sections Feed points and Bumps).

The points were first written by ``flow/common/power_sources.py`` from the
top's clock-tree database (build/acq_top/cts.odb). The floorplan and the final
database of the top's rebuild gave exactly the same landings. Each level was run with
``--only power,ir -j 2`` from a scratch configuration that includes the
level's own configuration and its sources file, since the include line of
the level's configuration does not name the sources file yet.

.. code-block:: text

   signoff run build/ir/acq_lane.toml --only power,ir -j 2 --out build/so_ir_lane
   PASS  ir           2 of 2 items passed, 636 s
         note: static, with ideal supplies: VDD at the 208 points of power.sources;
         VSS at the 182 points of power.sources
   drop/VDD 0.43114 % (at most 1), 3.02 mV at clkbuf_3_6__f_datapath_clk (86.886, 47.79)
   drop/VSS 0.50286 % (at most 1), 3.52 mV at place7339 (42.066, 2.16)

   signoff run build/ir/acq_capture.toml --only power,ir -j 2 --out build/so_ir_capture
   PASS  ir           2 of 2 items passed, 259 s
   drop/VDD 0.67043 % (at most 1), 4.69 mV at u_bank0_odd.u_macro (46.7, 96.672)
   drop/VSS 0.70057 % (at most 1), 4.9 mV at u_bank1_even.u_macro (46.7, 44.448)

   signoff run build/ir/acq_capture.toml --only power,ir -j 2 --out build/so_ir_capture2
   PASS  ir           2 of 2 items passed, 238 s
   drop/VDD 0.65171 % (at most 1), 4.56 mV at u_bank0_odd.u_macro (46.7, 96.672)
   drop/VSS 0.68286 % (at most 1), 4.78 mV at u_bank1_even.u_macro (46.7, 44.448)

   signoff run build/ir/acq_lane.toml --only power,ir -j 2 --out build/so_ir_lane2
   drop/VDD 0.43143 % (at most 1), 3.02 mV at clkbuf_3_6__f_datapath_clk (86.886, 47.79)
   drop/VSS 0.50286 % (at most 1), 3.52 mV at place7339 (42.066, 2.16)

   signoff run build/ir/acq_top.toml --only power,ir -j 2 --out build/so_ir_top
   ERROR power        0 of 1 items passed, 28 s
         error run: yosys exited with 1: .../layout/final.v:38979: ERROR: Cannot add cell
         `\top_tree_delay3373' because a signal with the same name was already created

   signoff run build/ir/top_renamed/acq_top.toml --only power,ir -j 2 --out build/so_ir_top_renamed
   FAIL  ir           0 of 2 items passed, 191 s
         fail drop/VDD: 3.783 % (at most 2), 26.5 mV at u_capture (29.472, 72.9)
         fail drop/VSS: 7.2756 % (at most 2), 50.9 mV at u_capture (29.28, 72.9)

   signoff run build/ir/top_edge/acq_top.toml --only power,ir -j 2 --out build/so_ir_top_edge
   FAIL  ir           0 of 2 items passed, 211 s
         fail drop/VDD: 3.783 % (at most 2), 26.5 mV at u_capture (29.472, 72.9)
         fail drop/VSS: 5.5389 % (at most 2), 38.8 mV at u_capture (29.28, 72.9)

.. list-table::
   :header-rows: 1

   * - level
     - database
     - fed over all pins
     - fed at landings or bumps
     - limit
     - run
   * - acq_lane
     - final, unchanged
     - 0.33% (2.34 mV)
     - 0.50% (3.52 mV, VSS)
     - 1%
     - build/so_ir_lane
   * - acq_capture
     - final of the first route
     - 0.45% (3.14 mV)
     - 0.70% (4.90 mV, VSS)
     - 1%
     - build/so_ir_capture
   * - acq_capture
     - final of the second route (SRAM pairs apart)
     - not run
     - 0.68% (4.78 mV, VSS)
     - 1%
     - build/so_ir_capture2
   * - acq_lane
     - final rewritten at 19:35
     - not run
     - 0.50% (3.52 mV, VSS)
     - 1%
     - build/so_ir_lane2
   * - acq_top
     - final, nets renamed; pads wholly inside the core
     - not run
     - 7.28% (50.9 mV, VSS)
     - 2%
     - build/so_ir_top_renamed
   * - acq_top
     - final, nets renamed; pads partly over the core too
     - not run
     - 5.54% (38.8 mV, VSS)
     - 2%
     - build/so_ir_top_edge

Both partitions pass. Capture was run again once its second route had
replaced the database. Its die and M5 pins are unchanged, so the same
landings apply, and only the SRAMs of each pair moved apart. Power is
21.68 mW for the lane and 32.16 mW (first route) and 32.17 mW (second route)
for capture, in the typical corner on the workload run. The SRAMs
are in: each reads 2.84 to 2.86 mW from its Liberty, and the locked limits
add 3 mW to the lane's fakeram_256x64 and 2 mW to each of capture's four
fakeram7_128x64, so the macro power is 5.84 mW in the lane and 19.42 mW in
capture.

In the lane the worst point is on the south edge, where the mirrored copies
have no VSS landing for the first 9 um of the M5 pins. The drop is spread
evenly over the rest of the lane, so most of it lies in the rails and vias
below M5 rather than along M5. At the SRAM's supply pins the lane reads
2.94 mV (VDD) and 3.38 mV (VSS). In capture the four SRAMs are the worst
points (4.25 to 4.56 mV on VDD, 4.40 to 4.78 mV on VSS on the second
route), as review finding DR-11 expected, and still 0.3 points inside the
limit with the M8 pitch of 9.6 um.

To check that the mirrored copies' landings stand for all four lanes, the
lane was also run with u_lane0's upright set (208 points on each net,
build/so_ir_lane_r0): 0.44% (3.10 mV) on VDD and 0.46% (3.21 mV) on VSS.
The upright set is 0.08 mV worse on VDD, where both sets have 8 rows, and
the mirrored set is 0.31 mV worse on VSS, where it lacks a row. The worst of
either net, 0.50%, comes from the mirrored set.

The lane's database was rewritten while these runs went on, and a run on the
new one (build/so_ir_lane2) gave the same drop and 21.69 mW.

The top's run on its own database stopped in the power check. Seven delay
buffers of the top's clock tree have nets of their own names, which the
simulator's netlist reader refuses. The top was built before the flow named
those nets apart. For a figure, we renamed the seven nets in a copy of the
database (build/ir/top_renamed/final.odb) and ran a copy of the top's
configuration that points at it. The top draws 122.08 mW, of which 118.89 mW
are the partitions at their own runs' power (power.macro_mw) and 3.19 mW its
own cells.

The top misses 2% on both nets, worst at capture's supply node. The current
file shows why. The solver hangs each partition's whole current on one node
of each M5 pin strap at the partition's mid-height (y = 72.9 um for
capture), so 2.5 to 5.3 mA a strap flow through the 0.12 um M5 between the
nearest via stacks and that node, which alone drops 18 to 40 mV on VSS. That
part counts M5 a second time, since the partition's own run fed at the
landings already has it, and overstates it, since the current really enters
all along the strap. The rest comes from capture's density (4 W/mm²) near the
west edge. With the array centred and only pads wholly inside the core, the
west 56 um had no VSS bump, and top cells at the west edge read 3.62%. With
pads partly over the core counted as well, as the chip's array would give, a
VSS column sits over capture's west edge, top cells read at most 0.72% on
VSS and 2.19% on VDD (beside capture's mid-height), and capture's node
5.54%. The committed sources are the second set.

The proposed fix for the top's grid, not yet tried, is M8 and M9 straps of
3.2 um at the same 9.6 um pitch, with 1.6 um spacing, in the top's power grid
script. The part that the single node adds cannot be taken out by the grid.

Not checked here: the current density in the via stacks, and the top on a
database built with the renamed nets.

Second grid
-----------

After the first routed top, the top's M8 and M9 straps went from 1.6 um at
a 9.6 um pitch to 2.0 um (the widest M8 allows) at 5.6 um, and the points
were generated again from the routed top (``build/acq_top/final.odb``). The
lanes then get 13 or 14 landing rows a net instead of 7 or 8. Each level's
full sign-off run gave:

.. list-table::
   :header-rows: 1

   * - level
     - drop
     - limit
     - run
   * - acq_lane
     - 0.37%
     - 1%
     - build/signoff/acq_lane
   * - acq_capture
     - 0.47%
     - 1%
     - build/signoff/acq_capture
   * - acq_top
     - 2.09% VDD, 3.65% VSS, both in capture's area
     - 2%
     - build/signoff/acq_top

The top still misses 2% and stands in signoff/pending. The wider straps
also gave M6 pads in the M5 to M8 via stacks wider than the deck's 0.64 um
(M6.W.2), which the top's DRC found.
