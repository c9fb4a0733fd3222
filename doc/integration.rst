Integration notes
=================

Emplectite-ACQ is delivered as one hard macro, acq_top, 362.07 x 177.66 um,
with its own clock distribution. Inside it are the top's own logic, one
acq_capture (u_capture) and four copies of acq_lane (u_lane0 to u_lane3),
each a hardened partition with its own layout. The chip provides one core
clock, two resets, an AXI4-Lite master on the divided clock, the FFT output
of the dispersion equalizer, a consumer for the result port, the scan
controls and the supply. Ports and registers are specified in the interface
notes. These notes give what the chip must do around the block.

The sections Clock latency at the chip's registers, Clocks and Supply
give the figures of the release 1.1 build
(commit 83db747 from an empty build folder, runs/release_1_1_clean.rst). Unless a sentence says otherwise,
other figures come from the builds of commit b85a37f: the run records
"acq_top routing, ECO and first full sign-off run", "acq_lane first full
sign-off run" and "acq_capture second route and first full sign-off run",
and the flat run and scan flush of the same databases.

Pins
----

Every signal pin sits on the block's boundary. The south edge has none.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - position along the edge (um)
   * - north
     - M5
     - ``s_axi_*`` (106 pins), then ``axi_phase``
     - x 5.0 to 208.4, west of the clock pin
   * - north
     - M5
     - ``axi_rst_n``, ``clk``, ``rst_n``
     - x 211.4, 212.4 and 213.4, over the channel between the lane columns
   * - north
     - M5
     - ``res_*`` (50 pins), then ``irq``
     - x 216.8 to 356.7
   * - west
     - M4
     - ``fft_data[95:0]``, ``fft_valid``, ``fft_block_start``
     - y 2.9 to 142.9, each facing the capture pin that it drives
   * - east
     - M4
     - ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``scan_in[23]``,
       ``scan_out[0]`` to ``scan_out[23]``, in that order from the south
     - y 5.7 to 172.0
   * - whole area
     - M9
     - ``VDD``, ``VSS``
     - see Supply

The exact shapes are in the LEF abstract of the hand-off.

Port budgets
------------

Every budget counts from the block's mean clock arrival at its own
registers, not from the clk pin. The mode constraints name one register
near that mean as the reference (``-reference_pin``), chosen at SS when
the constraints are read on the routed database. Setup uncertainty is
30 ps and hold uncertainty 10 ps on both clocks. Inputs are driven by
BUFx4_ASAP7_75t_R and outputs load 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (max, min)
     - output delay (max, min)
   * - ``fft_valid``, ``fft_block_start``, ``fft_data``
     - clk
     - 650 ps, 0
     -
   * - ``res_valid``, ``res_data``, ``irq``, ``axi_phase``
     - clk
     -
     - 450 ps, 0
   * - ``res_ready``
     - clk
     - 450 ps, 0
     -
   * - ``s_axi_*``
     - clk_axi
     - 900 ps, 0
     - 900 ps, 0
   * - ``scan_in``, ``scan_out``
     - clk
     - a quarter of the period, 0
     - a quarter of the period, 0
   * - ``test_mode``, ``scan_en``
     - clk
     - 50 ps, 0
     -

A quarter of the period is 250 ps in func and 2500 ps in shift. In shift
mode the functional ports keep their func budgets, against clk. The resets
are asynchronous. Each gets 1000 ps from its pin to every register that it
reaches, and 1900 ps to the AXI handshake outputs that it pulls low, with no
hold check.

The FFT input is the tight case. The equalizer leaves its last butterfly
unregistered, so the block has 320 ps, after uncertainty, from the pin to
capture's input registers. Those registers are clocked on the block's
common target, never early.

Clock latency at the chip's registers
-------------------------------------

The budgets hold only if the chip's clock tree clocks the registers on the
other side of each port at the same time as the block's reference register.
This applies to the equalizer's last register, which launches ``fft_*``,
and to the result consumer's registers, which take ``res_*``, ``irq`` and
``axi_phase`` and launch ``res_ready``. The AXI master's registers must
likewise be clocked at the mean arrival of the block's clk_axi registers.

.. list-table::
   :header-rows: 1

   * - chip registers
     - latency after the block's clk pin, SS
     - FF
   * - equalizer's last register, result consumer
     - 382.3 ps
     - 231.5 ps
   * - AXI master
     - 362.2 ps
     - 204.7 ps

These are the mean arrivals of the top's own clk registers (885) and
clk_axi registers (269) in the flat run of the release 1.1 build
(runs/release_1_1_clean.rst). The
chip adds the latency of its own tree up to the block's clk pin to both
sides. A chip register that is clocked d ps later than the table gives
takes d ps from the setup margin of the block's input paths and adds d ps
to their hold margin, and the reverse for output paths. The block was
signed off with the uncertainties above and no further allowance, so d must
fit in the chip's own budget.

Clocks
------

- clk is 1.0 GHz in func and 100 MHz in shift. The block's own insertion
  delay is at most 427.3 ps at SS (limit 595 ps), and the arrival spread
  over its registers and SRAM clock pins is 25.2 ps at SS and 39.0 ps at FF
  (release 1.1 build; the path skew between them is 96.8 ps at SS and
  87.3 ps at FF, limit 100 ps).
- clk_axi is clk divided by two inside the block, by a clock gate that
  passes every other clk pulse. Its rising edges fall on every other clk
  rising edge. Its insertion delay is at most 401.9 ps at SS (limit
  714 ps).
- ``axi_phase`` is a clk-domain output, high in the clk cycle that ends on a
  clk_axi rising edge. The AXI master must be clocked on those edges, either
  by a divider of its own that is aligned to ``axi_phase`` or by clk with
  ``axi_phase`` as its enable. The chip must time the AXI ports as
  synchronous paths to and from clk_axi, never as a clock crossing.
- ``axi_phase`` keeps running through a reset of either domain. The divider
  restarts, and with it the phase, only when both resets are asserted
  together.

Resets
------

``rst_n`` (core) and ``axi_rst_n`` (AXI) are asynchronous and active low.
Each must be held low for at least 8 clk cycles, and either can be asserted
alone. No port accepts a transfer while the logic behind it is in reset.

- Core reset alone clears capture, the sequencer, the lanes, the result
  port and the core counters. ``res_valid`` is low and ``fft_valid`` is
  ignored. The AXI side stays up and answers SLVERR to every access that
  needs the core, so software must wait for ``STATUS.CORE_READY`` after
  ``rst_n`` rises. The SRAM contents are kept.
- AXI reset alone clears the AXI slave and the register file, so CONTROL
  reads 0 afterwards and ``s_axi_*ready`` are low during the reset. A
  running search continues, and its result still leaves on ``res_*``. A
  table or product read-back in flight is voided.
- Both together also stop clk_axi. The AXI handshake outputs are then held
  low without a clock until the AXI logic has been reset.

The release is exact in cycles and is given in the specification, section
Resets.

Software
--------

- Load both halves of every table word with conj(Sd_X + Sd_Y), where Sd is
  the training sequence's own differential product, scaled to about 2^14.
  Separate halves give no peak when the fibre exchanges the polarizations.
- Write TBL_ADDR once, then TBL_DATA_LO and TBL_DATA_HI for each word. The
  address increments after each word, so a full table takes 512 writes.
- Tables can be written only while no search runs. Product read-back needs
  ARM clear and capture idle.
- Set DISP_BASE, DISP_STEP and SHIFT_BASE, then ARM and RUN. Results leave on
  the result port, and ``irq`` can flag each hand-off and each dropped block.

Scan
----

Shift mode runs clk at 100 MHz with ``test_mode`` and ``scan_en`` high.
``test_mode`` makes the divider pass clk, so the AXI registers shift on clk,
and bypasses both reset synchronizers. ``scan_en`` selects the scan input
of every flip-flop. In func mode both must be low. Every flip-flop is on a
chain except the reset synchronizers and the divider.

There are 24 chains, one on each bit of ``scan_in`` and ``scan_out``. A bit
shifted in at ``scan_in[i]`` leaves at ``scan_out[i]`` after as many clk
cycles as the chain is long, inverted if the chain inverts. The chains are
built from ASAP7 scan flip-flops, whose only output is inverted, so a chain
inverts when its flip-flop count is odd.

.. list-table::
   :header-rows: 1

   * - scan_in, scan_out bits
     - chain passes
     - length
     - inverts
   * - 0 to 3
     - the top's own flip-flops
     - 287 each
     - yes
   * - 4
     - u_capture chain 0
     - 265
     - yes
   * - 5 to 7
     - u_capture chains 1 to 3
     - 264 each
     - no
   * - 8 + 4l to 10 + 4l
     - u_lane\ *l* chains 0 to 2
     - 448 each
     - no
   * - 11 + 4l
     - u_lane\ *l* chain 3
     - 447
     - yes

The lengths and inversions come from ``checks/scan_chains.py``, which
traces each chain through the final netlists, and every chain flushed a
walking one in the scan flush of that build (``make check-scan-flush-acq_top``).
The order of the flip-flops along a chain follows their placement and is
read from the SI connections of the hand-off netlist. The longest chain is
448 flip-flops, so a full load takes 4.48 us at 100 MHz.

The hand-off has constraints for func and shift only. A capture cycle with
``test_mode`` high and ``scan_en`` low is not timed by either.

Supply
------

The block has one supply pair, VDD and VSS, at 0.7 V typical. Its top grid
has M9 straps running north-south, 2.0 um wide and 0.8 um apart, so each
net has one every 5.6 um, and M8 straps running east-west, 0.6 um wide at
a 1.872 um pitch. The M9 straps are the block's supply pins. The M8 straps
reach the partitions' M5 straps (0.312 um wide; pairs every 5.4 um in the
lanes and every 2.7 um in capture) through via stacks, and the top's own
strips have M5 straps of their own.

We assume a flip-chip area array over the block with 16 um square pads and
one bump of each rail every 50 um in x and y. The rails share the columns
and alternate along them every 25 um. The columns stand on die
x = 49.72 + 50·i um (from -0.28 to 349.72 um), so that one column lies
over capture's SRAM column, and the rows on die y = 89.37 ± (12.5 + 25·k)
um, symmetric about the core's centre, with VSS at y = 76.87 um, VDD at 51.87 and 101.87 um, and so on
alternately: 32 pads of each rail lie at least partly over the core. The
kit has no pad or redistribution layer, so each pad joins the M9 straps of
its net under it. The chip's array must be at least this dense over the
block, because a pitch over about 75 um would spend the top's whole drop
budget in the M8 and M9 mesh alone (power notes, sections Bumps and Fourth
attempt).

The 3% of static drop allowed per rail is shared out between the levels,
because their drops add:

.. list-table::
   :header-rows: 1

   * - level
     - share
     - present drop
     - fed at
   * - acq_top, bump to partition pins
     - 2%
     - 1.21% on VDD (8.50 mV), 0.68% on VSS (4.77 mV) at the sign-off
       command's node under capture; the top's own cells 0.77% and 0.40%
     - the bump array above
   * - acq_capture
     - 1%
     - 0.18% on VDD, 0.18% on VSS
     - the top's via-stack landings on its M5 straps
   * - acq_lane
     - 1%
     - 0.37% on VDD, 0.29% on VSS
     - the same, from u_lane0's landings

The figures are from the release 1.1 build (runs/release_1_1_clean.rst): the
top's from its sign-off run, the partitions' from their own sign-off runs
and the top cells' from ``make check-ir-share``, which sums the top cells'
and each partition's own drop to at most 1.15% a rail. The top's drop is
worst inside u_capture's area, which draws twice the block's mean power
density. In release 1.0, on 0.12 um partition straps and the earlier bump
array, the command read 2.54% and 2.55% there (runs/clean_signoff.rst).

Power on the workload run, at the typical corner:

.. list-table::
   :header-rows: 1

   * - part
     - power
   * - each acq_lane copy
     - 21.7 mW
   * - acq_capture
     - 32.2 mW
   * - the top's own cells
     - 3.4 mW (the whole less the partitions)
   * - acq_top in all
     - 122.6 mW, about 175 mA a rail

These are the sign-off runs' figures in the release 1.1 build.

All of these figures are estimates, because the SRAMs have typical-only
Liberty models and the limits add a fixed SRAM power on top of them
(3 mW for each 256x64 and 2 mW for each 128x64 macro).

Keep-outs and layers
--------------------

The partitions route signals on M1 to M5 and end their grid on M5. The top
routes signals up to M7, over the partitions on M6 and M7. M8 and M9 carry
only the supply, over the whole block. The block therefore leaves no layer
free over its outline, and the LEF abstract obstructs every layer it
occupies. The chip must not route or place over the block, must reach the
signal pins from outside the boundary on M4 (west and east) and M5
(north), and must join its own supply to the block's M9 straps at the bumps
rather than cross them with straps of its own.

Hand-off views
--------------

``make handoff`` writes the views from each level's final database into
build/handoff/LEVEL/ and lists them in build/handoff/MANIFEST.csv, with the
stage that made the database, its date, the commit of the checkout and
whether that checkout was clean. It builds no level, so ``make final-LEVEL``
runs first, and it fails when an input or a view is missing or empty.
``HANDOFF_LEVELS`` narrows the levels and ``HANDOFF_DIR`` moves the output.
Each OpenROAD session loads one corner and uses 4 threads
(``HANDOFF_CORES``).

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - LEVEL.odb, LEVEL.gds
     - the final database and its GDS. The top's GDS has the partitions'
       layouts merged in.
   * - LEVEL.lef
     - abstract with pins and obstructions
   * - LEVEL_ss.lib, LEVEL_tt.lib, LEVEL_ff.lib
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), written from the routed block with its extracted
       parasitics, one corner per session. The top's are timed on the
       partitions' own views at the same corner.
   * - LEVEL.v, LEVEL.pg.v
     - the final netlist without supply pins and physical-only cells, and
       with supply pins and every cell
   * - LEVEL_ss.spef, LEVEL_ff.spef
     - parasitics of the routed database
   * - LEVEL.func.sdc, LEVEL.shift.sdc
     - the mode constraints as read on the routed database, in ps and fF,
       with the reference register of every port budget named

A timing model has the block's own clock insertion in its arcs and no
driving cell on clk, because the chip's tree drives that pin. Its setup and
hold checks and its clock insertion are single values, computed at a clock
edge (transition) at clk of 40 ps at SS, 30 ps at TT and 25 ps at FF, the
same edge at which the partitions' timing views that the top was built on
are written. A chip tree that gives a slower edge at the block's clk pin
clocks the block's first buffer later than the model assumes: at FF a
BUFx2 is about 11 ps slower at a 40 ps edge than at 0 ps. Timing views
rest on the SRAMs' typical-only models with a 10% derate, so their figures
are estimates. The kit's extraction rules have one RC corner, so the SS and
FF parasitics files hold the same extraction. The mode constraints need
neither the project's files nor the sign-off library, and timing acq_capture
from its hand-off netlist, parasitics and func constraints in OpenSTA gives
the +2.3 ps of setup slack at SS that its sign-off reports.
