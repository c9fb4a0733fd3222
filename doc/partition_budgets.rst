Partition budgets
=================

Every signal that crosses a partition boundary goes from a flip-flop in one
level to a flip-flop in another within one clk cycle. The edge table in the
specification (section Search) gives each broadcast step exactly one cycle:
the lane's input register takes bc_strobe, bc_bin, bc_first and bc_last one
edge after capture's read address register, and bc_data one edge after
capture's output register. The hypothesis and table ports are written by top
registers and sampled by lane registers in the same way. No boundary path
therefore needs a multicycle or false path, and the partition SDCs have none.

Clock arrival
-------------

The budgets count from the mean clock arrival at each level's registers, as
sign-off measures them. The clock plan puts every partition clock pin 150 to
180 ps after the top's clk pin and every register 220 to 260 ps after its
partition clock pin. The port registers of all levels are balanced to one
target within 20 ps at SS, so a boundary path sees at most 20 ps of skew
between its launching and capturing registers.

Cycle split
-----------

A boundary path has the 1000 ps cycle less 30 ps of setup uncertainty and
20 ps of skew, which leaves 950 ps. We split it three ways:

- the launching partition gets 300 ps for clock-to-Q and the route from its
  port register to its pin,
- the top gets 350 ps for the channel, which is up to about 180 um of
  buffered wire from capture's east pins to the far lane column, with a
  fanout of four,
- the receiving partition gets 300 ps from its pin to the setup of its port
  register.

An input delay is then what the other two shares and the skew add up to, and
the partition keeps 1000 - 30 - delay for itself. Capture's control ports
toward the top's sequencer carry logic on the capture side, so they keep
400 ps and leave 550 ps to the top, which is ample for the 80 um route to
the north strip.

Budgets
-------

All figures are in ps, from the mean clock arrival at the partition's own
registers. They are the same in func and shift mode, where the 10 ns shift
period leaves them with ample slack.

.. list-table::
   :header-rows: 1

   * - partition
     - ports
     - direction
     - max
     - min
     - partition keeps
     - reason
   * - acq_lane
     - bc_*, hyp_*, tbl_*
     - in
     - 670
     - 0
     - 300
     - capture or top register 300, channel 350, skew 20
   * - acq_lane
     - lres_*
     - out
     - 670
     - 0
     - 300
     - channel 350, top's first stage 300, skew 20
   * - acq_capture
     - fft_*
     - in
     - 680
     - 0
     - 290
     - the top pin's 650 ps plus 30 ps for the west strip's port buffer and
       its 6 um route
   * - acq_capture
     - bc_*
     - out
     - 670
     - 0
     - 300
     - channel 350, lane input 300, skew 20
   * - acq_capture
     - cap_arm, cap_claim, cap_pass, cap_release, cap_rd_req, cap_rd_bank,
       cap_rd_bin
     - in
     - 570
     - 0
     - 400
     - top sequencer register and route 550, skew 20
   * - acq_capture
     - cap_grant, cap_grant_bank, cap_rd_valid, cap_writing,
       cap_block_done, cap_drop
     - out
     - 570
     - 0
     - 400
     - route and top sequencer logic 550, skew 20
   * - both
     - rst_n, scan_in
     - in
     - 670
     - 0
     - 300
     - one top register, route as for the channel
   * - both
     - scan_out
     - out
     - 670
     - 0
     - 300
     - as for the other outputs, so that no endpoint is unconstrained in
       func mode
   * - both
     - test_mode, scan_en
     - in
     - 400
     - 0
     - 570
     - port buffers in the east strip and up to 300 um of route, with no
       logic. The partition needs the rest for the scan enable's buffer
       tree to every flip-flop

Minimum delays
--------------

Every input carries a minimum input delay of 0 ps, so that each partition
fixes hold on its own inputs. The fastest outside path is the launching
register's clock-to-Q at FF, 28 ps for DFFHQNx1 and 29 ps for SDFHx1 in LVT,
less the 20 ps of skew that the balance allows. That is at least 8 ps, and
we round it down to 0. A partition therefore pads its inputs as if the data
changed right at its clock edge, and the top's channel needs no hold
buffers of its own.

Outputs carry a minimum output delay of 0 ps. The receiving side's 0 ps
input minimum already covers the hold of the path, so a partition output
only has to leave its register after the clock edge, which every registered
output does.

The FFT input is the exception to the early-clock rule: its 320 ps from the
top pin to capture's input registers allows no early clock there, so those
registers must be on the common target like every other port register.

Drivers, loads and derates
--------------------------

Every input, clk included, is driven by BUFx4_ASAP7_75t_R, and every output
sees 10 fF. Cells and nets are derated by 5% early and late, and the SRAM
macros by 10%, because their Liberty is typical only. The SRAMs' setup and
hold checks are both lengthened by 10%, since a shorter hold check would
make the early side optimistic. Figures that rest on the SRAM models are
estimates.

Clock tree
----------

Each partition builds its own tree from its clk pin with the flow's tree
builder. Clock wires are estimated as M5, whose 19 ohm/um is what the tree
is routed on, in place of the platform's 51 ohm/um. The builder balances the
branches behind the clock gates (acq_clock_gate) against the free registers,
so a gated flip-flop is clocked at the same depth as a free one.

The builder would put the SRAM clock pins on a separate macro tree, which
is balanced without the registers. The flow therefore takes the SRAM clock
pins off the clock net before the tree is built. Afterwards each SRAM gets
a buffer of its own, beside its clock pin, fed from the net that feeds the
nearest leaf buffer of the registers that shared its clock net. The buffer
moves up the tree one level at a time while that brings the SRAM nearer the
flip-flops' mean arrival. The SRAMs stay on the ungated part of the tree, as
in the RTL.

After the tree the SDC is read again with the tree marked as built, so that
the port budgets count from the measured mean arrival, and timing is
repaired for setup and hold at both corners together.

Hold margin
-----------

Repair adds 15 ps to every hold requirement. With 10 ps, a run left 5.6 ps
at FF in capture when timed at that corner alone, because repair times both
corners in one session. Flat timing across both levels has been seen 4 to
6 ps worse than a block alone. The 5% derates are in the SDC that repair
reads, so they need no margin of their own.

Timing views
------------

The top reads each partition through a LEF and a Liberty view for each of
SS, TT and FF, written from the partition's final routed database and its
extracted parasitics by ``make abstract-LEVEL`` (``ABSTRACT_STAGE`` names
an earlier stage, whose parasitics are then estimated). Each corner
is written in a session of its own, because with several loaded the fast
view gets the slow clock-to-Q. CI writes the views from global placement,
since the top's synthesis and floorplan only need their ports and outline.

The views come from the flow SDC with clk left undriven, because
write_timing_model adds the clock driver's delay to every arc, and the top
drives the clock pin itself. The views include the partition's own clock
latency, so the top balances its clock pins against them.

Check against the flat run
--------------------------

The flat run of the routed levels (``checks/boundary_report.tcl`` in the
flat session, one corner a session) gives these worst paths across the
boundaries. Setup is at SS and hold at FF, in ps. The clean build is the
clean ``make signoff`` of commit 1bd3eef (runs/clean_signoff.rst); the
release build is the clean run of commit 3f85227 with the top's ECO of
commit b6da044 (runs/release_signoff.rst). Both are after the rebudget
below.

.. list-table::
   :header-rows: 1

   * - pins
     - setup, release build
     - hold, release build
     - setup, clean build
     - hold, clean build
     - worst setup path, clean build
   * - acq_lane bc_* (from capture)
     - +199.3
     - +95.6
     - +226.6
     - +81.4
     - capture's bc_data register to a lane's data_word register
   * - acq_lane hyp_*
     - +284.0
     - +56.7
     - +303.0
     - +62.9
     - sequencer's hyp_step to a lane's step register
   * - acq_lane tbl_*
     - +167.9
     - +78.8
     - +196.4
     - +93.9
     - register file's table data to a lane's write data register
   * - acq_lane lres_*
     - +20.7
     - +56.6
     - +26.7
     - +40.0
     - a lane's lres_tbl_valid to the enable of the top's reply clock gate
   * - acq_capture fft_*
     - +19.0
     - +15.5
     - +51.0
     - +14.7
     - top pin to capture's input register
   * - acq_capture cap_* from the sequencer
     - +332.1
     - +76.4
     - +325.4
     - +106.9
     - register file's control_arm to capture's write gate enable
   * - acq_capture cap_* to the top
     - +127.0
     - +110.1
     - +123.8
     - +79.8
     - capture's cap_drop to the top's drop counter

Every boundary path has positive slack in both builds, and every budget
held. In the release build the FFT inputs carry the top ECO's hold buffers.
Before them, setup through capture's fft pins was 86 to 108 ps at SS
(the same build's first final database, with the partitions' views); after
them it is +19.0 ps flat, with +15.5 ps of hold at FF. In the clean
build they read +51.0 ps at SS and +14.7 ps at FF. The lanes'
inputs leave 200 to 300 ps unused on the top's side, because the channel is
shorter than the 350 ps planned. The lanes' result port is the tight one,
because the top decodes a lane's result into the reply register through a
wire of about 250 um.

Rebudget
--------

From the flat run we moved unused time to where the paths need it:

- acq_lane lres_* out: max 670 to 620 ps. The top's decode and clock-gate
  setup get 50 ps more, and the lane's register at the pin still has
  330 ps.
- acq_lane bc_*, hyp_*, tbl_* in: tried at 770 ps in two lane builds and
  returned to 670 ps (runs/acq_lane_rebudget.rst). bc_strobe and bc_first
  enable the sampling of every ramp unit through a 146 ps fanout tree and
  missed setup by 14.9 ps. The other inputs need hold buffers at FF, since
  their -min is 0, and those buffers take about three times as long at SS,
  so with 230 ps in the lane they broke setup by up to 88 ps. At 670 ps both
  fit, and the top loses nothing, since its side of these paths had 200 to
  300 ps unused.
- acq_capture fft_* and the cap_* groups stay as they are. The FFT input
  path is set by the top pin's 650 ps, and the cap_* paths have 200 ps
  left on either side.

These figures are in constraints/acq_lane.ports.tcl and the lane's
[[timing.port]] entries.
