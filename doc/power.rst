Power grid and IR drop
======================

The block has one supply pair, VDD and VSS, at 0.7 V in the typical corner
that sign-off uses for power. Each partition (acq_lane, acq_capture) has
M1 and M2 rails under its rows and VDD/VSS pairs of M5 straps, 0.12 um wide
at a 5.4 um pitch, running north-south over the whole core and over its
SRAMs. These M5 straps are the partition's supply pins. The top carries
M8 straps (east-west) and M9 straps (north-south), 2.0 um wide (the widest
M8 allows) and 0.8 um apart, so each net has one strap of each layer every
5.6 um. The first routed top had 1.6 um straps at a 9.6 um pitch, and the
figures for that grid are kept below for comparison. Via stacks from
M8 land on the partitions' M5 pins wherever an M8 strap of a net crosses an
M5 pin of the same net. The top strips and channels have M5 straps of their
own at 5.4 um.

The requirement allows 3% of static drop per rail. We share it out as 1%
inside each partition and 2% for the top (bump to partition pin), because the
two drops add.

Feed points
-----------

A run fed over every pin shape shows no drop along the pins themselves, so
each level is fed where its supply really enters:

- A partition is fed at the landings of the top's via stacks on its M5
  pins, in the partition's own coordinates.
- The top is fed at bump pads on M9 (see below).

``flow/common/power_sources.py`` reads a top database and writes the points
to ``signoff/acq_lane.sources.toml``, ``signoff/acq_capture.sources.toml``
and ``signoff/acq_top.sources.toml``, which each level's sign-off
configuration includes:

.. code-block:: text

   openroad -python -exit flow/common/power_sources.py build/acq_top/final.odb signoff

The script stops if a landing falls on no M5 pin of its net, or if a copy
gets no landing for a net.

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - VDD points
     - VSS points
     - taken from
   * - acq_lane
     - M5
     - 364 (14 rows of 26)
     - 338 (13 rows of 26)
     - u_lane0 (R0), the sparsest copy
   * - acq_capture
     - M5
     - 250
     - 260
     - u_capture
   * - acq_top
     - M9
     - 171 under 21 bumps
     - 264 under 32 bumps
     - bump array below

The lanes are placed four times. The north row (u_lane0, u_lane1) is upright
and the south row (u_lane2, u_lane3) mirrored about the x axis, so the M8
straps cross the two rows at different heights. With the second grid the
upright copies have the fewest VSS landings (13 rows against 14), so the
lane's run takes u_lane0's set. The rest of this paragraph is about the
first grid. The upright copies got 8
landing rows of each net. In the mirrored copies the lowest VSS strap of the
top (die y 2.56 to 4.16 um) overlaps the ends of the lane's M5 pins by only
0.93 um and gets no via stack, which leaves 7 VSS rows, with the farthest
point of a VSS pin 10.8 um from a landing row (8.3 um in the upright
copies). Both mirrored copies have the same set, so the lane's run takes
u_lane2's landings. A run with u_lane0's upright set gave 0.46% against
0.50% (build/so_ir_lane_r0), so the mirrored set stands for all four copies.

Bumps
-----

ASAP7 has no pad or redistribution layer, so M9 must spread the current from
the bumps. We assume a flip-chip area array over the block with one bump of
each rail every 50 um in x and y, the VSS array offset by half a pitch in both
directions (35 um between neighbouring VDD and VSS bumps), and 16 um square
pads. The array is centred on the core. The chip's array does not stop at
the block's edge, so a pad that lies partly over the core feeds the straps
under its part on the core, which adds a VSS column at each end. A pad joins
the M9 straps of its net under it, and the solver's nodes on M9 are the M8 to
M9 via arrays, so each pad feeds the M8 and M9 crossings of its net that lie
under it (one to four each).

The pitch follows from the budget. Each rail's M8 and M9 straps form a mesh
whose resistance is 0.401 ohm/sq × 9.6 / 1.6 = 2.4 ohm/sq in each direction.
The block draws about 125 mW (four lanes at 21.7 mW, capture at 32.2 mW and
the top's own cells), which is 180 mA a rail over 0.063 mm², or
2.8 uA/um². A bump at pitch P carries I = 2.8 uA/um² × P², and the drop
from a pad of half-width a = 8 um to the point midway between four bumps is
roughly I × 2.4 ohm / 2π × ln(P / a):

.. list-table::
   :header-rows: 1

   * - bump pitch per rail
     - current per bump
     - estimated drop
   * - 50 um
     - 7.0 mA
     - 4.9 mV (0.7%)
   * - 70 um
     - 13.7 mA
     - 11 mV (1.6%)
   * - 100 um
     - 28 mA
     - 27 mV (3.9%)

The 2% share therefore needs a pitch under about 75 um, so a coarse
solder-bump array (150 um and more) would need a thick redistribution layer
that the kit lacks. A micro-bump pitch of 50 um leaves room for the via
stacks and the top strips.

SRAM power
----------

The locked limits add 3 mW to each fakeram_256x64 and 2 mW to each
fakeram7_128x64 (power.macro_mw), on top of the power that the SRAM's
Liberty gives for the workload. Sign-off reports each SRAM at 2.84 to
2.86 mW from Liberty, so a lane's SRAM counts 5.84 mW and capture's four
count 19.42 mW in all. The partitions' abstracts carry no power, so the
top's configuration gives each copy the power of its own run
(power.macro_mw.acq_lane and acq_capture).

Results
-------

Second grid, from each level's full sign-off run:

.. list-table::
   :header-rows: 1

   * - level
     - drop
     - limit
     - worst at
     - run
   * - acq_lane
     - 0.37%
     - 1%
     -
     - build/signoff/acq_lane
   * - acq_capture
     - 0.47%
     - 1%
     -
     - build/signoff/acq_capture
   * - acq_top
     - 2.09% VDD (14.6 mV), 3.65% VSS (25.6 mV)
     - 2%
     - inside u_capture, near its mid-height
     - build/signoff/acq_top

First grid:

.. list-table::
   :header-rows: 1

   * - level
     - power
     - VDD drop
     - VSS drop
     - limit
     - worst at
     - run
   * - acq_lane
     - 21.69 mW
     - 0.43% (3.02 mV)
     - 0.50% (3.52 mV)
     - 1%
     - VSS, south edge below the first landing row
     - build/so_ir_lane2
   * - acq_capture
     - 32.17 mW
     - 0.65% (4.56 mV)
     - 0.68% (4.78 mV)
     - 1%
     - VSS pin of SRAM u_bank1_even
     - build/so_ir_capture2
   * - acq_top
     - 122.08 mW
     - 3.78% (26.5 mV)
     - 5.54% (38.8 mV)
     - 2%
     - supply node of u_capture
     - build/so_ir_top_edge

Power is in the typical corner on the workload run, and SRAM figures are
estimates that rest on the limits' SRAM power. The first grid's top figures
come from a copy of its database in which seven nets of the clock tree's
delay chain were renamed, because their names equal their buffers' names and
the netlist for the workload cannot be read otherwise. The flow names them
apart now.

The top misses its 2% with both grids, for two reasons found in the first
grid's current and voltage files:

- The solver hangs a partition's whole current on one node of each M5 pin
  strap, at the partition's mid-height. Capture's 46 mA then leaves the grid
  through the 0.12 um wide M5 between the nearest via stacks and that node.
  In the layout the current enters along the whole strap, and the
  partition's own run already counts the drop along M5 between landings. So
  the top's figure at a partition overstates the drop and counts M5 twice.
- Capture draws 32.2 mW on 7,950 um² (4 W/mm², twice the block's mean),
  19.4 mW of it in the SRAM column along its east edge.

The wider, denser straps of the second grid took the top from 3.78% and
5.54% to 2.09% and 3.65%. Their via stacks to M5 also have M6 pads wider
than the deck allows (M6.W.2), which the top's DRC found, so the stacks
need split cuts or fewer rows before the grid can stay as it is.
