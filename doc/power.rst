Power grid and IR drop
======================

The block has one supply pair, VDD and VSS, at 0.7 V in the typical corner
that sign-off uses for power. Each partition (acq_lane, acq_capture) has
M1 and M2 rails under its rows and VDD/VSS pairs of M5 straps, 0.312 um
wide and 0.072 um apart, running north-south over the whole core and over
its SRAMs. The pairs stand at a 5.4 um pitch in acq_lane and at 2.7 um in
acq_capture. These M5 straps are the partition's supply pins. Up to commit
e59b425 (release 1.0) both partitions had 0.12 um straps at 5.4 um; the
section "Fourth attempt" below gives the reasons for the change. The
stacks from the rails to the straps keep three cuts a row, as on the
0.12 um straps. The top carries M9 straps (north-south), 2.0 um wide and
0.8 um apart, so each net has one every 5.6 um, and M8 straps (east-west),
0.6 um wide at a 1.872 um pitch (since commit 6eecfcd; the first routed
top had 1.6 um M8 and M9 straps at a 9.6 um pitch, the second 2.0 um M8
straps at 5.6 um, and their figures are kept below for comparison). Via
stacks of eight rows of cuts from M8 land on the partitions' M5 pins
wherever an M8 strap of a net crosses an M5 pin of the same net. The top strips and channels have M5 straps of their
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
     - 1040 (40 rows of 26)
     - 1040 (40 rows of 26)
     - u_lane2 (MX), the copy with the fewest
   * - acq_capture
     - M5
     - 1500 (75 rows of 20)
     - 1480 (74 rows of 20)
     - u_capture
   * - acq_top
     - M9
     - 660 under 32 bumps
     - 609 under 32 bumps
     - bump array below

The counts are those of the grid of commit beca852, which the script read
from the top's floorplan database. The lanes are placed four times. The
north row (u_lane0, u_lane1) is upright and the south row (u_lane2,
u_lane3) mirrored about the x axis, so the M8 straps cross the two rows at
different heights. The upright copies get 41 VSS rows and the mirrored
ones 40, so the lane's run takes u_lane2's set, the sparsest. Earlier grids
had far fewer rows: with 2.0 um M8 straps at 5.6 um, 13 or 14 rows of each
net in a lane and 25 or 26 in capture.

Bumps
-----

ASAP7 has no pad or redistribution layer, so M9 must spread the current from
the bumps. We assume a flip-chip area array over the block with 16 um square
pads and one bump of each rail every 50 um in x and y. The two rails share
the columns and alternate along them, so that a VDD and a VSS pad stand
25 um apart in each column. The chip's array does not stop at the block's
edge, so a pad that lies partly over the core feeds the straps under its
part on the core. A pad joins the M9 straps of its net under it, and the
solver's nodes on M9 are the M8 to M9 via arrays, so each pad feeds the M8
and M9 crossings of its net that lie under it.

The array is placed as follows, by ``flow/common/power_sources.py``:

- The columns are aligned on the centre of capture's SRAM column (die
  x = 49.72 um), so that a pad of each rail stands over the SRAMs, which
  draw 19.4 of capture's 32.2 mW. Eight columns lie over the core, from
  x = -0.28 um (half over the west strip) to 349.72 um.
- The rows lie symmetric about the core's centre, 12.5 um and then every
  25 um from it, so that eight rows lie over the core and each rail has four
  of them: 32 pads a rail. The script stops if the counts differ.
- The row just below the centre (y = 76.87 um, 4 um above the mid-height of
  capture and of its supply node in sign-off) is VSS's. The drop estimate
  below compares both ways round.

Until commit e59b425 the VSS array was offset by half a pitch in both
directions, which put 21 VDD and 32 VSS pads over the core and one VDD pad
alone over capture's middle.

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

Breakdown of the top's drop
---------------------------

The figures in this section come from the top's full sign-off run
(build/signoff/acq_top, the build of commit b85a37f) and its own current and
voltage files. To split the drop by layer we also need the voltage of every
grid node, which the voltage file gives only at instance pins. We wrote the
same network with ``write_pg_spice`` from the same database, the command's
layer resistances and its bump points, and solved it again. That solve gives
u_capture's node at 25.565 mV (VSS) and 14.615 mV (VDD), exactly the
command's figures, the lanes' nodes within 0.011 mV and top cells within
0.6 mV. The what-if figures below are that solver on a changed network. They
are estimates, not sign-off results, and no ``signoff run`` was made for
them.

The solver ties each M5 supply strap of a partition to one node at the
partition's mid-height and hangs the whole partition current there. For
u_capture that is y = 72.9 um, with 46 mA on ten straps of each net. On VSS
the nearest VSS via stacks (M8 straps at y = 70.56 and 76.16 um) end 1.40 um
and 2.32 um away, so every strap carries 4.2 to 5.1 mA over bare 0.12 um M5.
On VDD the node lies inside the stack under the M8 strap at y = 73.36 um.

.. list-table::
   :header-rows: 1

   * - part of the drop at u_capture's node
     - VSS
     - VDD
   * - M9 and M8, bump to the M8 over the stack
     - 0.5 to 5.6 mV
     - 5.4 to 8.2 mV
   * - via stack and the M5 under it
     - 7.1 to 8.9 mV
     - 6.4 to 9.2 mV
   * - bare M5, stack edge to node
     - 12.9 to 18.8 mV
     - none
   * - node
     - 25.57 mV (3.65%)
     - 14.62 mV (2.09%)

Ranges run over capture's ten straps. On VSS the M5 to the south stack is
5.42 ohm and carries 2.38 to 2.98 mA, and the M5 to the north stack is
8.97 ohm and carries 1.80 to 2.10 mA. The top's own share, from the bumps to
the landings on M5, is therefore at most 12.7 mV (1.81%) on VSS. On VDD the
landing is the node, so its 2.09% is all in the top's grid. It comes from
4.6 mA a strap entering one stack and one M8 strap: with the current spread
over capture's landings (below) the same grid reads at most 4.1 mV there.

VSS is 1.6 points worse than VDD because of where the node falls, not because
of the grid:

- The bare M5 between node and stack adds 12.9 mV on VSS and nothing on VDD.
- The bumps favour VSS in the rest. Two VSS pads flank capture in the row
  8 um below the node (x = 6.8 and 57.2 um, 24 and 28 um from it), while the
  nearest VDD pad sits alone over capture's middle, 17 um above the node, and
  the array has 32 VSS pads over the core against 21 VDD pads. The M9/M8
  part is 5.6 mV on VSS against 8.2 mV on VDD.
- The landings do not explain it. Capture has 260 VSS and 250 VDD landings,
  the lane 338 and 364, and both nets have ten straps in capture, paired
  0.192 um apart.

Since the two rails' M8 straps are 2.8 um apart, one rail's stack always
ends at least about 1.4 um of M5 from the node wherever the straps sit.
Moving the VSS straps onto the node would only hand the bare M5 to VDD.

With each partition's current spread evenly over its own landings, which is
nearer to how the current enters the pins, the top's own share is small:

.. list-table::
   :header-rows: 1

   * - current model
     - VSS worst
     - VDD worst
     - worst at
   * - one node per strap (sign-off)
     - 25.57 mV (3.65%)
     - 14.62 mV (2.09%)
     - u_capture's node
   * - spread over the landings
     - 3.08 mV (0.44%)
     - 5.37 mV (0.77%)
     - top cells, north strip (VSS) and broadcast channel (VDD)

In the spread model capture's landings read at most 2.16 mV (VSS) and
4.14 mV (VDD). The even spread leaves out that capture draws 19.4 of its
32.2 mW in its SRAM column, so the figure at capture's east edge is low by
up to about a factor of two, which still leaves it well inside 2%. The top's
own share therefore meets 2%, and what exceeds it in the sign-off figure is
the single node. Its M5 span is also counted in capture's own run fed at the
same landings (0.47%).

Via stacks of eight rows
~~~~~~~~~~~~~~~~~~~~~~~~

The M5 to M8 stacks under the 2.0 um M8 straps had 25 rows of cuts and M6
pads 1.93 um tall, which break M6.W.2 (at most 0.64 um). Capping them at
eight rows (``-max_rows 8``) keeps a third of each stack's cuts near the
strap's centre. We modelled that as the cuts within 0.47 um of the centre
with 8/25 of the stack's conductance:

.. list-table::
   :header-rows: 1

   * - current model
     - VSS, 25 rows
     - VSS, 8 rows
     - VDD, 25 rows
     - VDD, 8 rows
   * - one node per strap (sign-off)
     - 25.57 mV
     - 33.44 mV (4.78%)
     - 14.62 mV
     - 25.07 mV (3.58%)
   * - spread over the landings
     - 3.08 mV
     - 3.25 mV
     - 5.37 mV
     - 5.51 mV (0.79%)

With the real current the cap costs under 0.2 mV, but in the sign-off model
it lengthens the bare M5 to the node by about 0.65 um on each side.

Grid changes considered
~~~~~~~~~~~~~~~~~~~~~~~

Ranked by their effect on the sign-off figure with eight-row stacks:

1. Partition M5 straps of 0.312 um (an allowed M5 width) in place of
   0.12 um, which the model puts at 18.14 mV (2.59%) on VSS and 17.32 mV
   (2.47%) on VDD. Global routing uses 15.4% of M5 in acq_capture and 1.9%
   in acq_lane, so both have the room, but it needs both partitions rebuilt
   from the floorplan. We have not made this change.
2. More, narrower M8 straps, so that each M5 crossing keeps about as many
   cuts as the 25-row stacks had and the stacks stand closer together. We
   took this one, as 0.6 um straps at a 1.872 um pitch, below.

We made no bump move and no shift of one rail's straps, because with the
spread current the mesh over capture is not the worst point, and a shift
serves only the model's node.

Estimate for the 0.6 um M8 straps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's grid of commit 6eecfcd has M8 in 0.6 um straps at a 1.872 um
pitch, so every M5 strap meets a stack of its own net every 1.872 um, each
with eight rows of cuts. No routed database has this grid yet. The figures
below are estimates from the same re-solve of the command's network, written
from the top's floorplan database with the grid built by pdngen. They are
not from a sign-off run.

The solve keeps the sign-off run's layer resistances, instance powers and
injection nodes (build/signoff/acq_top, the build of commit b85a37f). The
bump points are those the power source script finds on each database, 494 on
VDD and 748 on VSS against 171 and 264, since more M8 straps now cross under
each pad. The floorplan database has no placed cells, so each top cell's
current hangs on the node of its own M1 rail nearest to where the cell sits
in the routed database. To compare like for like we solved the previous grid
(2.0 um M8 straps capped at eight rows) on the same floorplan database in the
same way.

.. list-table::
   :header-rows: 1

   * - current model
     - VSS, 2.0 um M8
     - VSS, 0.6 um M8
     - VDD, 2.0 um M8
     - VDD, 0.6 um M8
   * - one node per strap (sign-off)
     - 35.38 mV (5.05%)
     - 17.87 mV (2.55%)
     - 23.30 mV (3.33%)
     - 17.77 mV (2.54%)
   * - spread over the landings
     - 3.82 mV (0.55%)
     - 3.62 mV (0.52%)
     - 7.01 mV (1.00%)
     - 6.65 mV (0.95%)

The worst node is u_capture's in the sign-off model and a top cell in the
spread model, at the north strip on VSS and in the broadcast channel on VDD,
as on the routed database.

To check the method we also built the 25-row grid on the same floorplan
database and solved it. It gives u_capture's node at 25.57 mV (VSS) and
14.62 mV (VDD) and the lanes' nodes within 0.01 mV, as the command gave on
the routed database, and capture's landings in the spread model read the
same as there. Top cells read higher, 3.61 against 3.08 mV (VSS) and
6.76 against 5.37 mV (VDD) in the spread model, because their current sits
on fewer rail nodes. The spread model's top-cell figures above are therefore
on the high side. The reference grid reads 1.9 mV more on VSS and 1.8 mV less
on VDD than the modelled cap above (33.44 and 25.07 mV). That is the
difference between the real eight-row stacks and the way the model cut them.

The split at u_capture's node with the 0.6 um straps:

.. list-table::
   :header-rows: 1

   * - part of the drop at u_capture's node
     - VSS
     - VDD
   * - M9 and M8, bump to the M8 over the stack
     - 1.1 to 6.6 mV
     - 6.5 to 9.2 mV
   * - via stack and the M5 under it
     - 5.5 to 8.4 mV
     - 8.5 to 11.3 mV
   * - top's own share, bump to the landing on M5
     - 9.3 to 12.3 mV
     - 17.8 mV (landing = node)
   * - bare M5, landing to node
     - 5.6 to 8.6 mV
     - none
   * - node
     - 17.87 mV (2.55%)
     - 17.77 mV (2.54%)

On VSS the node at y = 72.9 um lies between two VSS stacks, 0.84 um
(3.23 ohm) and 0.72 um (2.79 ohm) of M5 away, against 2.30 um and 2.99 um
with the 2.0 um straps. Each carries 1.8 to 2.8 mA a strap. The top's own
share is at most 12.29 mV (1.76%), and the bare M5 adds the rest.

On VDD the node lies under a VDD stack, so all of its 2.54% is in the top's
grid. About 3.4 of each strap's 4.6 mA enters that one eight-row stack and
its M8 strap. With capture's current spread over its 750 VDD landings the
same grid reads at most 4.49 mV (0.64%) at a landing, and on VSS 2.23 mV
over 740 landings.

So with the current entering at the landings the top's grid meets 2% on both
nets, and what exceeds 2% in the sign-off model is the single injection node.
On VSS that is the bare M5 to the node, and on VDD it is one stack and one M8
strap carrying the partition's current, which in the design enters at every
landing.

Not done here: a sign-off run on this grid, which needs the top rebuilt,
the partitions' own runs with their new landings (capture has 75 rows of
VDD and 74 of VSS, against 25 and 26), the spread model with capture's own
power map, and the current density in the stacks.

Fourth attempt: wider partition straps and a new bump plan
----------------------------------------------------------

Release 1.0 (the clean build of commit 1bd3eef) left the top's sign-off
drop at 2.54% (VDD, 17.78 mV) and 2.55% (VSS, 17.87 mV) at u_capture's
node. Commit beca852 changes the design in two ways that lower both the
sign-off figure and the drop of the current as it enters the layout:

- **Partition supply straps.** Both partitions' M5 straps are 0.312 um
  wide in place of 0.12 um, and capture's pairs stand at a 2.7 um pitch in
  place of 5.4 um, so capture has 20 straps of each net in place of 10. The
  M5 resistance along a strap falls 2.6 times, each M5 to M8 stack over a
  strap gets three columns of cuts in place of one, and in capture each
  strap carries half the current. Global routing of both partitions after
  the change had no overflow: capture used 23.5% of the M5 left free
  (15.4% before) and 49.0% of M3; the lane used 3.0% of M5.
- **Bump plan.** Equal pads for the two rails (32 each), with a pad of each
  rail over capture's SRAM column (section Bumps).

Estimate
~~~~~~~~

``flow/common/ir_estimate.tcl`` solves the top's supply network with
OpenROAD's PDNSim, which sign-off's drop check also runs, before any build:

- layer and via resistances from ``flow/common/ir_estimate_rc.tcl`` (the
  platform's resistance per um at each layer's minimum width, M8 and M9 at
  M7's 0.401 ohm/sq, and the platform's via resistances);
- each partition copy at the power that the top's sign-off configuration
  gives it (21.68 mW a lane, 32.17 mW for capture), on its M5 pins, where
  the solver hangs it on one node of each strap at the partition's
  mid-height, as in sign-off;
- 3.3 mW for the top's own cells (release 1.0 measured 3.3 mW), shared by
  cell area, on the cells' places in a detail-placed top;
- the feed points that ``flow/common/power_sources.py`` writes from the
  same database.

The databases are the top's floorplan on the partitions' views written at
global placement, so no routed database is needed. The top's cells take
their places from the release grid's top placed on the same views.

The release grid, solved this way, reads 17.94 mV (VDD) and 18.21 mV (VSS)
at u_capture's node, at the same coordinates as sign-off's 17.78 and
17.87 mV in the clean build of 1bd3eef: 0.16 and 0.34 mV high. Its worst
top cell reads 8.57 mV on VDD (sign-off: 1.21%, 8.5 mV).

.. list-table:: Estimated worst drop on each rail (mV, % of 0.7 V)
   :header-rows: 1

   * - grid and bumps
     - u_capture VDD
     - u_capture VSS
     - lanes VDD
     - lanes VSS
     - top cells VDD
     - top cells VSS
   * - release 1.0: 0.12 um straps, VSS array offset diagonally
     - 17.94 (2.56%)
     - 18.21 (2.60%)
     - 5.48 (0.78%)
     - 6.09 (0.87%)
     - 8.57 (1.22%)
     - 1.51 (0.22%)
   * - straps only: 0.312 um, capture at 2.7 um; release bumps
     - 8.59 (1.23%)
     - 5.19 (0.74%)
     - 3.34 (0.48%)
     - 3.59 (0.51%)
     - 6.32 (0.90%)
     - 1.43 (0.20%)
   * - bumps only: shared columns, VSS row next to capture's node; release straps
     - 13.23 (1.89%)
     - 22.25 (3.18%)
     - 4.62 (0.66%)
     - 5.31 (0.76%)
     - 1.49 (0.21%)
     - 5.73 (0.82%)
   * - both, VDD row next to capture's node
     - 3.99 (0.57%)
     - 9.10 (1.30%)
     - 2.73 (0.39%)
     - 3.30 (0.47%)
     - 1.13 (0.16%)
     - 4.46 (0.64%)
   * - **both, VSS row next to capture's node (commit beca852)**
     - **8.50 (1.21%)**
     - **4.80 (0.69%)**
     - 3.60 (0.51%)
     - 3.04 (0.43%)
     - 5.41 (0.77%)
     - 1.16 (0.17%)

The "bumps only" row was solved with the VDD row next to the node, as
the first version of the new array had it. Every node of the chosen
combination is under the 1.8% at which this attempt was to be built, so
the third kind of change (M8 or M9 straps over capture, more cuts in its
stacks) was not estimated. Neither were capture's wider straps alone at
the old 5.4 um pitch, nor the spread model of the earlier sections, in
which each partition's current enters at its landings: the real current's
drop inside each partition is what each partition's own sign-off run
measures, fed at its new landings.

Changes that serve only the solver's node were left out: moving one rail's
straps or a stack onto the node, splitting the partitions' pin shapes,
feeding other points than bump pads, or changing instance or SRAM power.
The choice of which rail takes the row next to the node moves drop between
the rails at that node (9.10 against 4.80 mV on VSS); either way both rails
have equal pads and a pad of each over the SRAM column.

Sign-off figures of the build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the release 1.1 build (commit 83db747 from an empty build folder, runs/release_1_1_clean.rst;
the first release 1.1 build, of commit 1dfcaf4, read the same figures to
the last digit), with the build of commits beca852 to 1b4a234
(runs/straps_build.rst) beside it:

.. list-table::
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - worst at
     - straps build
     - release 1.0
   * - acq_top
     - 1.21% (8.50 mV)
     - 0.68% (4.77 mV)
     - u_capture's node (31.01 and 30.63, 72.9)
     - 1.21% and 0.68%
     - 2.54% and 2.55%
   * - acq_capture
     - 0.18% (1.28 mV)
     - 0.18% (1.29 mV)
     - SRAM u_bank1_even
     - 0.16% and 0.17%
     - 0.35% and 0.38%
   * - acq_lane
     - 0.37% (2.61 mV)
     - 0.29% (2.06 mV)
     - a clock buffer at (91.4, 17.0)
     - 0.37% and 0.29%
     - 0.39% and 0.39%

The top's figures come from its sign-off run on the final top; in the
straps build the same figures came from ``signoff run --only ir`` on the
routed top's database before its ECO as well (through a copy of the top's
configuration that names that database). They equal the estimate of commit
beca852 within 0.03 mV. Each partition is fed at its new landings. In
release 1.1 the SRAM grid's M4 to M5 vias keep three cuts a row, where the
straps build had five over the 0.312 um straps (the five-cut pads broke
M4.W.3 at the top); capture's own drop rose by 0.02 points with it.
