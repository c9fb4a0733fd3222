Clocking
========

acq_top distributes one core clock, clk, to its own registers and to the
clock pins of five hardened partitions (u_capture and u_lane0 to u_lane3).
The AXI clock, clk_axi, is divided from clk inside the top. Both clocks are
built by the top as one balanced structure, so that every flip-flop and SRAM
clock pin of both levels sees the edge at about the same time.

Sources
-------

.. list-table::
   :header-rows: 1

   * - clock
     - defined on
     - func
     - shift
   * - clk
     - port ``clk``
     - 1000 ps
     - 10000 ps
   * - clk_axi
     - output GCLK of the clock gate ``u_bypass`` (ICGx1) in
       acq_clock_divider
     - 2000 ps, every other clk pulse (clk edges 1, 2 and 5)
     - not defined, the gate passes clk

The divider is a clock gate whose enable toggles every clk cycle, so
clk_axi rises on every other clk rising edge and is high for half a clk
period. The generated clock sits on the gate's output, which also gives the
tree builder a gate rather than a flip-flop output to start from. In shift
mode the gate's test enable passes clk, so the AXI registers shift on clk
and only one clock exists.

Setup uncertainty is 30 ps and hold uncertainty 10 ps on every clock. Cells
and nets carry 5% derates, early and late. The partitions carry the 10%
derate of their SRAM models in their own views.

Floorplan sizes
---------------

The clock structure follows the floorplan, which the flow derives from the
partitions' abstracts at run time. With the current sizes (lane 140.184 x
77.49 um, capture 56.16 x 141.48 um) it comes to:

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derivation
   * - die
     - 362.07 x 177.66 um
     - core plus 2.16 um south, the first height on both the row grid and
       the M4 track grid, and 1.08 um north
   * - core height
     - 174.42 um
     - two lane rows of 77.49, the broadcast channel of 8.1 and the top
       strip of 11.34
   * - core width
     - 362.07 um
     - 3.0 west strip, 56.16 capture, 8.0 channel, 140.184 lane, 10.0 trunk
       channel, 140.184 lane, 4.54 east strip
   * - space above capture
     - 32.94 um
     - capture stands on the core's south edge, and the top strip widens
       over it

Lanes in the north row are upright (R0) and those in the south row mirrored
(MX), so all lane pins, clock pins included, face the broadcast channel.
Because MX mirrors only in y, the two lanes of a column have their clock
pins at the same x, 4 um either side of the channel's centre line.

Tree structure
--------------

The trunk runs from the clk pin, at the north edge over the trunk channel
(x = 212.3 um), straight south down the channel between the lane columns to
its junction with the broadcast channel (y = 83.7 um), about 94 um. From the
junction:

- a west tap runs about 68 um along the broadcast channel to a tap buffer
  between the clock pins of u_lane0 and u_lane2, which sit 77.0 um from the
  lane's west edge,
- an east tap runs about 82 um to a tap buffer between u_lane1 and u_lane3,
- a capture branch runs about 76 um west along the channel to a repeater,
  which drives the remaining 76 um to a tap buffer beside capture's clock
  pin on capture's east edge, 3 um south of the channel's centre line.

The top strip's own registers, clock gates and the divider gate stay on
the port net, and the flow's tree builder works on that net and on every
clock gate's output, clk_axi included. The global placer leaves some of
the peak search's input registers beside the lane pins that feed them
(``lres_*``), in the trunk and broadcast channels and in the east strip. Before the tree is built, every top register east of capture and
below the top strip is moved up into the strip, and repair_design buffers
the longer input wires. Left in the channels, these registers drew the
root of the top strip's tree down into the trunk channel and were clocked
up to 130 ps after the others. The trunk and taps are added after
that tree, so the builder never sees the partitions' clock pins. The
divider gate then leaves the top strip's tree for a tap buffer of its own
on the port net.

A BUFx16f at the clk pin drives the trunk, the divider tap and the roots
of the top strip's tree. Without it the port's driver carried all of them,
and the junction saw about 200 ps of slew. Capture's pin is twice as far
from the junction as the lane taps, so a repeater stands halfway along the
broadcast channel and the tap stands beside the pin, where it drives only
the pin. When the halfway buffer drove the rest of the wire and the pin
itself, the pin saw a 90 ps edge at SS and FF, against 22 to 31 ps at the
lane pins and the 40 and 25 ps that the timing views assume (build of
commit 3f85227, runs/release_signoff.rst).

The tree builder balances gated branches only coarsely. In the first tree
the registers behind the reply clock gate came about 170 ps after the other
top registers. After the tree, each clock gate other than the divider moves
up the tree one level at a time while that brings its registers nearer the
mean of the other registers of its clock.

Each leaf buffer of the top strip's tree that lies more than 12 ps from
the mean of the top's clk registers moves up the tree one level at a time
while that brings it nearer, and a leaf that is early gets delay cells
ahead of it. Each move changes its neighbours' load and the mean, so the
balance takes three passes. With two, in the build of commit 3f85227, the mean rose
11 ps in the first pass and five leaves that the first pass had left on it
ended 16 ps early.

Delay chains set the arrivals. Their cells are SLVT BUFx2, BUFx3 and
BUFx4f: a cell that would overshoot its target is tried as each faster
one, and the one nearest the target stays. The partitions' trees are LVT
and SLVT buffers, whose delay falls less from SS to FF than RVT's (a BUFx2
at FF takes 0.53 of its SS delay in RVT and 0.60 in SLVT). With RVT BUFx2
chains, which met the partitions at SS, the top's registers came 20 ps
before the lanes' and 38 ps before capture's at FF (build of commit
3f85227). Two chains start at the clk pin, one ahead of the top strip's
tree and one ahead of the divider tap. Each
tap of the junction (west lanes, east lanes, capture) gets a chain of its
own, placed beside the tap. The flow adds one buffer at a time and
measures again, until the mean of the top's own clk sinks and of the
clk_axi sinks each reach 388 ps, the lane pins 165 ps and capture's pin
198 ps. All arrivals are midway between early and late at SS, as the
clock report gives them. The chains therefore follow any change of the
tree or the views without new numbers in the scripts. The following
points matter:

- The chains at the clk pin go in first. Each one takes load off the root
  buffer, which makes every branch earlier, and in the first tree the
  partition pins lost about 18 ps in this way after their chain was sized.
- A tap chain stands beside its tap. A BUFx2 at the junction drives the
  whole branch wire, and one placed there put the lane pins above 200 ps.
- One delay cell adds 20 to 35 ps at SS, which is most of the 30 ps
  window of the partition pins. A tap buffer that would leave the mean further above
  its target than it was below is removed again. Without a chain, capture's
  pin arrives about 25 ps after the lane pins.
- Capture's pin is aimed 33 ps after the lane pins. With 19 ps, in the
  build of commits 67d4016 and 1b4a234 (runs/straps_build.rst), capture's
  registers came 11 to 13 ps before the lanes' and 6.8 ps before the top's
  at SS (369.1 ps against 380.1 to 382.2 and 375.9 ps), and the clk path
  skew at SS was 109.0 ps, from the sequencer's cap_pass (416.4 ps) into
  capture's SRAM address registers (332.6 ps). Those registers lie about
  36 ps before capture's own mean in that build and in release 1.0, so the
  pair gains what capture's whole tree gains.

Balance on the routed tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage balances on placement estimates, and routing moves each
leaf and gated branch by up to 10 ps either way, not the same way for all.
In the first release 1.1 build (commit 1dfcaf4, runs/release_1_1.rst) the
top's routed leaves spread from 11 ps before to 12 ps after the mean of
the top's clk registers at SS, and capture's registers came 6.4 ps after
the lanes'; the clk path skew at SS was 103.2 ps. The top's first ECO
session therefore balances the tree again on the routed database's own
extraction, before it repairs (``flow/acq_top/clock_balance.tcl``, run by
``flow/common/eco.tcl`` in that session alone, at the slow corner):

- Each group of the top's clk registers, the registers on one leaf or
  branch buffer, that lies more than 3 ps from the mean measured before
  the balance gets the one master swap that brings it nearest the mean,
  among the cells that serve that group alone: its leaf or branch buffer
  (LVT or RVT BUFx12f, BUFx16f or BUFx24) or one of the stage's delay
  cells ahead of it (SLVT BUFx2, BUFx3 or BUFx4f). Three passes catch the
  change that a swap makes to its neighbours' load.
- Capture's pin is aimed 29.0 ps after the mean of the lane pins, through
  the cells of capture's branch alone. Capture's registers sit 29.0 ps
  nearer their pin than the lanes' do to theirs (202.8 against 231.8 ps at
  SS in the first release 1.1 build, flat clock report), so that aim puts
  capture's registers with the lanes'. The aim comes from that build's
  figures and holds while the partitions' own trees stay as they are.

A swap keeps every net and its extracted wires, so the figures that choose
it are those of the routed tree. The ECO then legalizes the swapped cells
and reroutes their nets, and its fast and second slow sessions repair hold
and setup on the new extraction. Shared cells (the chain at the clk pin,
the tree builder's upper levels, the clock gates, the junction and the
lane taps) are not swapped, and clk_axi's groups are left as they are.

With two corners loaded, OpenSTA mixes the corners in a generated clock's
latency (the clk_axi sinks read 409 ps in the flow's session and 479 ps
with the slow corner alone). The flow therefore removes clk_axi while it
balances the tree and measures those registers through clk. The SDC that
is read again before the stage ends creates clk_axi anew.

Setup and hold are repaired after the tree stage, in one OpenROAD session
for each corner, as sign-off times them. The slow session repairs setup
and hold with the flow SDC. The fast session then repairs hold only, so
that setup repair cannot remove its buffers. A last fast session repairs
hold with the shift SDC. In shift mode the AXI inputs count from clk's
reference register, about 45 ps at FF before the latest AXI registers, and the
flow SDC, which times them against clk_axi, does not show those paths.
The hold margin is 15 ps, as in the partitions.

In one session with both corners, the fast corner got the slow latency up
to the divider, and hold repair chased misses of up to 110 ps on the AXI
scan inputs that neither corner has.

The trunk, taps and branches are routed on M5 and above. The flow estimates
clock wires as M5 (19 ohm/um, 0.17 fF/um), so the 94 um trunk is about
1.8 kohm and 16 fF, and the delay budget is spent in buffers, not in wire.

Insertion budget
----------------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - target at SS
   * - clk pin
     - each partition clock pin
     - 150 to 180 ps
   * - partition clock pin
     - that partition's flip-flops and SRAM clock pins
     - 220 to 260 ps
   * - clk pin
     - every clk sink of both levels
     - 350 to 450 ps
   * - clk pin
     - divider gate clock pin
     - about 230 ps
   * - divider gate clock pin
     - every clk_axi sink
     - 150 to 190 ps
   * - clk pin
     - every clk_axi sink
     - 350 to 450 ps

The limits are 595 ps for clk and 714 ps for clk_axi. The divider gate and
the clk_axi tree take about 170 ps, so a divider clocked inside the sink
window would put clk_axi sinks up to 170 ps after the clk registers that
exchange data with them. The early tap removes that offset, and the
crossing between the two clocks needs little hold padding. ``axi_phase``
comes from a toggle flip-flop on the ordinary clk tree.

The delay chain ahead of the divider tap is sized on the clk_axi sinks, not
on the divider pin. The built clk_axi tree passes the three register-file
clock gates and takes about 230 ps at SS from the divider pin, so the
divider pin lands near 180 ps rather than 230 ps, and the clk_axi sinks
stay in the clk sinks' window.

Skew
----

Skew is judged per clock at each corner over the clock pins of the
flip-flops and SRAMs of both levels. Two figures are judged, and each must
be within 100 ps:

- the arrival spread, the latest minus the earliest sink arrival, each
  taken midway between its early and late arrival,
- the path skew, the worst difference between launch and capture clock
  arrival over the setup and hold paths between two such sinks, counted as
  report_clock_skew counts it, with derates, uncertainty and the
  reconvergence credit.

We design for 50 ps of spread inside a partition and 60 ps flat. The path
skew compares a late arrival with an early one and adds the uncertainty, so
it comes out well above the spread.

Clock gates are not sinks. A gate's enable is a gating check, timed by
setup and hold against the gate's own clock pin, which sits higher in the
tree than the registers behind it. report_clock_skew has no sink filter, so
its worst pairs are registers against these pins. The clock report lists
the worst gate pairs for information and does not judge them.

Every level balances its port registers to one arrival, within 20 ps at SS.
The broadcast, result, parameter and scan paths cross the partition edges
from flip-flop to flip-flop with little logic, so hold between partitions
depends on that balance.

Clock report
------------

The flat session's clock report (``make check-flat-timing-slow`` and
``check-flat-timing-fast``) gives the insertion delay at every partition
clock port and SRAM clock pin, the spread of each level's sinks and the
judged figures. For the path skew it pairs each sink with every sink whose
timing checks lie in the combinational fanout of its outputs, and ranks the
pairs by their clock arrivals less the reconvergence credit at the last
common tree pin. report_checks then times the worst pairs, and a pair
without a setup or hold path is passed over. The check fails when a judged
figure is over its limit, when a figure cannot be computed, or when no path
is found.

The table is generated from the report's lines by
``checks/clocking_excerpt.py``. An insertion cell gives the earliest early
and the latest late arrival, in ps from the clk pin. For a partition port it
also gives the clock edge (the worst transition at the pins that the port
reaches) beside the edge at which the partitions' timing views were written,
since the views' checks and latencies are single values at that edge. For a port the skew
cell gives the spread of that partition's sinks and the worst path skew into
them, and for an SRAM the worst path skew of the pairs that it launches or
captures. clk_axi reaches no partition port and no SRAM, so it appears in
the judged rows only. The SRAM models have one typical view, read at both
corners, so the SRAM rows are estimates.

The table below comes from the release 1.1 build (``make signoff`` of
commit 83db747 from an empty build folder, runs/release_1_1_clean.rst;
the earlier build of commit 4d52b7b, runs/release_1_1_rebuild.rst, read
the same figures), in which the top's first
ECO session balanced the tree on its routed extraction (section Balance
on the routed tree). The clk path skew is 96.8 ps at SS and 87.3 ps at
FF, and clk_axi's 84.2 and 71.3 ps. The worst pair at SS runs from the
sequencer's cap_pass (419.1 ps, late arrival) into capture's SRAM address
registers (347.5 ps, early arrival); at FF it runs from capture's
``u_reader.bc_data`` registers into the top's ``u_core_agent.core_reply``
registers. The top's own clk sinks spread over 16.6 ps at SS (25.2 ps in
the first release 1.1 build), and capture's registers came 2.8 ps after
the lanes' mean (6.4 ps before).

In the first release 1.1 build (commit 1dfcaf4, runs/release_1_1.rst),
built without that balance, the figures were 103.2 ps at SS, over the
limit, and 95.1 ps at FF. Its worst pair ran from capture's
``u_reader.bc_data`` registers (424.6 ps, late arrival at SS) into the
top's ``u_core_agent.core_reply`` registers (346.5 ps, early), and the
pair into capture's sinks was at 97.7 ps: together they needed 200.9 ps,
so no shift of capture's pin alone could bring both under 100 ps.

In release 1.0 (clean build of commit 1bd3eef, runs/clean_signoff.rst)
the figures were 99.0 ps at SS and 88.4 ps at FF, and clk_axi's 85.8 and
71.8 ps. With its tap beside the pin, capture's clock pin sees a 19.3 ps
edge at SS and 14.6 ps at FF in the release 1.1 build, where it saw 90 ps in the
release build of commit 3f85227 (runs/release_signoff.rst), whose clk path
skew was 110.1 ps at SS and 105.8 ps at FF.

.. clock report excerpt begin

Generated by checks/clocking_excerpt.py from the clock report of the release 1.1 build (make signoff of commit 83db747 from an empty build folder, runs/release_1_1_clean.rst).
The check gave PASS at SS and PASS at FF.

.. list-table::
   :header-rows: 1

   * - point
     - clock
     - insertion SS
     - skew SS
     - insertion FF
     - skew FF
     - limits
   * - port ``u_capture/clk``
     - clk
     - 168.5 to 195.5; edge 19.3 (views 40)
     - 24.1 / 96.8 (setup)
     - 113.5 to 131.1; edge 14.6 (views 25)
     - 19.6 / 69.5 (setup)
     - 595 / 100
   * - port ``u_lane0/clk``
     - clk
     - 139.3 to 163.9; edge 30.5 (views 40)
     - 17.2 / 92.0 (setup)
     - 91.4 to 107.1; edge 22.5 (views 25)
     - 14.0 / 69.2 (setup)
     - 595 / 100
   * - port ``u_lane1/clk``
     - clk
     - 136.8 to 160.8; edge 31.7 (views 40)
     - 17.2 / 94.2 (setup)
     - 89.1 to 104.4; edge 24.2 (views 25)
     - 14.0 / 71.3 (setup)
     - 595 / 100
   * - port ``u_lane2/clk``
     - clk
     - 139.3 to 163.9; edge 30.5 (views 40)
     - 17.2 / 92.0 (setup)
     - 91.5 to 107.2; edge 22.5 (views 25)
     - 14.0 / 69.1 (setup)
     - 595 / 100
   * - port ``u_lane3/clk``
     - clk
     - 136.7 to 160.7; edge 31.5 (views 40)
     - 17.2 / 94.4 (setup)
     - 88.9 to 104.2; edge 23.9 (views 25)
     - 14.0 / 71.5 (setup)
     - 595 / 100
   * - SRAM ``u_capture/u_bank0_even.u_macro/clk``
     - clk
     - 369.8 to 424.3
     - 76.5 (setup)
     - 243.3 to 278.0
     - 67.8 (setup)
     - 595 / 100
   * - SRAM ``u_capture/u_bank0_odd.u_macro/clk``
     - clk
     - 366.9 to 420.7
     - 72.9 (setup)
     - 240.5 to 274.6
     - 64.4 (setup)
     - 595 / 100
   * - SRAM ``u_capture/u_bank1_even.u_macro/clk``
     - clk
     - 360.5 to 413.3
     - 67.3 (setup)
     - 235.3 to 268.7
     - 58.5 (setup)
     - 595 / 100
   * - SRAM ``u_capture/u_bank1_odd.u_macro/clk``
     - clk
     - 364.0 to 417.5
     - 69.8 (setup)
     - 238.6 to 272.5
     - 62.3 (setup)
     - 595 / 100
   * - SRAM ``u_lane0/u_table.u_macro/clk``
     - clk
     - 360.5 to 414.5
     - 76.3 (setup)
     - 233.5 to 267.5
     - 65.0 (setup)
     - 595 / 100
   * - SRAM ``u_lane1/u_table.u_macro/clk``
     - clk
     - 358.3 to 411.8
     - 76.5 (setup)
     - 231.4 to 265.1
     - 65.2 (setup)
     - 595 / 100
   * - SRAM ``u_lane2/u_table.u_macro/clk``
     - clk
     - 360.5 to 414.5
     - 76.3 (setup)
     - 233.5 to 267.6
     - 65.0 (setup)
     - 595 / 100
   * - SRAM ``u_lane3/u_table.u_macro/clk``
     - clk
     - 358.1 to 411.6
     - 76.4 (setup)
     - 231.2 to 264.9
     - 65.2 (setup)
     - 595 / 100
   * - all sinks (judged)
     - clk
     - 427.3
     - 25.2 / 96.8
     - 278.0
     - 39.0 / 87.3
     - 595 / 100
   * - all sinks (judged)
     - clk_axi
     - 401.9
     - 32.2 / 84.2
     - 232.8
     - 29.0 / 71.3
     - 714 / 100
   * - divider's toggle register ``u_clock_reset.u_clock_divider.enable$_DFF_PN0_/CLK``, source of clk_axi (not judged)
     - clk
     - 142.6 to 163.2
     -
     - 87.3 to 99.5
     -
     - not judged
   * - clock gate pins (information)
     - clk
     -
     - 226.7 (setup)
     -
     - 153.6 (setup)
     - not judged
   * - clock gate pins (information)
     - clk_axi
     -
     - 144.1 (setup)
     -
     - 103.5 (setup)
     - not judged

.. clock report excerpt end

Port budgets
------------

Every port budget counts from the mean clock arrival at the block's
registers, not from the clk pin. The SDCs take the reference from the
sign-off library's ``at_mean_arrival``, which gives ``-clock clk`` before the
tree is built and adds ``-reference_pin`` at the register nearest the mean at
every corner afterwards. The flow sources the SDC again once the tree exists,
so repair sees the same reference.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``fft_valid``, ``fft_block_start``, ``fft_data``
     - clk
     - 650 ps
     -
   * - ``res_valid``, ``res_data``, ``irq``, ``axi_phase``
     - clk
     -
     - 450 ps
   * - ``res_ready``
     - clk
     - 450 ps
     -
   * - ``s_axi_*``
     - clk_axi
     - 900 ps
     - 900 ps
   * - ``scan_in``, ``scan_out``
     - clk
     - a quarter of the period (250 ps in func, 2500 ps in shift)
     - a quarter of the period
   * - ``test_mode``, ``scan_en``
     - clk
     - 50 ps
     -

Minimum delays are 0 on every port. In shift mode the functional ports keep
these budgets against clk. The resets are asynchronous and get a 1000 ps
bound from the pin without a hold check. The AXI reset also pulls the
handshake outputs low through its synchronizer's clear arc, so the paths to
those outputs get the same cycle on top of their 900 ps output delay.
``test_mode`` and ``scan_en`` get 50 ps because the partitions' budgets
expect them at their pins 400 ps after the mean, and the top's trees from
the east edge to capture take about 350 ps.

The FFT input is the tight case. The equalizer leaves its last butterfly
unregistered, so 650 ps of the cycle is spent outside the block and 320 ps,
after 30 ps of uncertainty, is left from the pin to capture's input
registers. A constraint against the ideal clk would give that path the
whole insertion delay of capture's registers as extra time, and sign-off
could pass an input that fails in the chip.

We considered virtual clocks whose latency equals the port registers'
insertion delay at each corner. They would need measured latencies typed
into the SDC, which go stale with every tree. The reference pin carries the
same latency and follows the tree at every corner, so the constraints use it.
This makes two requirements:

- The chip's clock tree must clock the equalizer's last register and the
  result consumer's register at the block's mean register arrival, which we
  design at 400 ps after the clk pin at SS. The integration notes carry this
  requirement, and the flat run will give the figure for each corner.
- Capture's input registers must not be clocked before that mean, because
  every picosecond of early clock comes off the 320 ps. They belong to the
  20 ps balance above, on the late side.

Modes
-----

The func SDC holds ``test_mode`` and ``scan_en`` low at the ports. The
shift SDC holds the scan multiplexer selects of the scan flip-flops high and
leaves both ports free, because a constant at the ports would also reach
the clock gates' test enables. The flow's own SDC has the func clocks and
budgets without any case analysis. OpenSTA passes no edge through a clock
gate whose test enable is held high, so with the controls free the repair
steps also see the shift paths through the clock gates and the scan
multiplexers, at the stricter core period. In the flow SDC ``test_mode``
gets the resets' bounds (1000 ps from the pin, 1900 ps to the AXI handshake
outputs) and no hold check in place of clocked checks, because it only
selects the bypasses and is static in every mode.
