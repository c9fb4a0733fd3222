Design review
=============

Each finding below is a failing case that was worked through the plan
before design work, and the plan was changed as the fix column says. No
requirement was eased. DR-14 to DR-18 came from a second reading of the plan,
and each was settled in the specification before the affected unit was built.
The last column names the test or run that covers the finding. A bench run is
named by its plusargs (``+test=NAME``) in the acq_top testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 30 30

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-01
     - Rotating by +b_j(2k+1) added phase instead of cancelling it, and a ramp
       in k left a step of 512·b_j at bin 128 (b = b_j = 192 units gives a π
       step and no peak).
     - serious
     - The ramp multiplies by exp(+i·b_j(2f+1)) with signed f, and the phase
       register steps by -512·b_j at bin 128. The angle's sign and scale are
       stated in the specification (256 units a sample, positive late).
     - Case dr01_dispersion (positive, negative, 3·64 and off-grid b with
       known shift and delay) in the model's generator and ``+test=dispersion``.
       Bench check of the top's sign-off: pass, 15 of 15 items (release 1.1
       build of commit 83db747, runs/release_1_1_clean.rst).
   * - DR-02
     - With separate X and Y reference halves, a fibre that exchanges X and Y
       leaves no peak, and a 45° rotation costs 6 dB.
     - serious
     - Software loads both halves with conj(Sd_X + Sd_Y), which is invariant
       under a unitary Jones matrix. No RTL change.
     - Case dr02_jones (identity, 45°, exchange, random elliptical) in the
       generator and ``+test=jones``.
       Bench check of the top's sign-off: pass, 15 of 15 items (release 1.1
       build of commit 83db747, runs/release_1_1_clean.rst).
   * - DR-03
     - A full result port was checked only at search start, so a result could
       be lost or change under res_valid when res_ready stalls.
     - serious
     - A search reserves the result port at its start, and a search starts
       only while the port is empty and unreserved.
     - ``+test=backpressure`` (res_ready low for 40,000 cycles over
       back-to-back blocks).
       Bench check of the top's sign-off: pass, 15 of 15 items (release 1.1
       build of commit 83db747, runs/release_1_1_clean.rst).
   * - DR-04
     - Blocks waiting in the other bank made results about 32,700 cycles
       stale.
     - minor
     - Capture overwrites the unclaimed bank with each newer complete block,
       and a search claims the newest. Grid time counts from the later of the
       block's end and the previous hand-off.
     - ``+test=workload`` (a different delay per block, FIGURE grid_cycles)
       and ``+test=backpressure``.
       Bench check of the top's sign-off: pass, 15 of 15 items (release 1.1
       build of commit 83db747, runs/release_1_1_clean.rst).
   * - DR-05
     - hyp_* could change right after bc_first, so a repeater stage would make
       the lanes sample the next pass's hypotheses.
     - minor
     - hyp_* change at bin 128 of the current pass, and any repeater stage
       goes on every bc_* and hyp_* signal alike.
     - Assertion in acq_lane that hyp_* are stable at the edge that samples
       bc_first, active in every bench run. Peaks in first and last passes in
       the dispersion cases.
       Bench check of the top's sign-off: pass, 15 of 15 items (release 1.1
       build of commit 83db747, runs/release_1_1_clean.rst).
   * - DR-06
     - The divider had no usable reset: unknown clk_axi in four-state
       simulation, a stopped or never-released AXI clock, or a phase jump.
     - serious
     - The divider has its own reset synchronizer, asserted only while both
       resets are low, so a reset of one domain leaves clk_axi and axi_phase
       running.
     - ``+test=core_reset`` and ``+test=axi_reset`` (axi_phase checked every
       cycle, SLVERR during core reset, access right after release). Icarus
       four-state reset simulation.
       Bench check of the top's sign-off: pass, 15 of 15 items (release 1.1
       build of commit 83db747, runs/release_1_1_clean.rst).
   * - DR-07
     - A table read accepted just before a core reset never completed, and a
       read-back in flight across an AXI reset answered the next read with a
       stale word.
     - serious
     - At core reset the slave ends a waiting core access with SLVERR. An AXI
       reset voids read-backs in flight, and the core drops their words. Each
       side sees the other's reset through a synchronizer on its own clock.
     - ``+test=core_reset`` (AR three cycles before rst_n falls) and
       ``+test=axi_reset`` (read of another word right after release).
       Bench check of the top's sign-off: pass, 15 of 15 items (release 1.1
       build of commit 83db747, runs/release_1_1_clean.rst).
   * - DR-08
     - With test_mode and scan_en held at 1, OpenSTA passes no edge through
       the clock gates, so shift hold at FF is never repaired.
     - serious
     - The flow's own SDC leaves test_mode and scan_en free. Only the sign-off
       mode SDCs hold them.
     - signoff timing, hold in shift mode at FF on each routed level
       (lane +10.1 ps, capture +9.6 ps, top +7.8 ps), and scan flush through all 24 top
       chains and each partition's 4 on the final netlists (release 1.1 build of commit 83db747, runs/release_1_1_clean.rst)
   * - DR-09
     - A one-stage rotation multiply takes 730 to 960 ps at SS before wire,
       and a 34-bit C makes the rotation multipliers half the lane.
     - serious
     - Two stages for the rotation multiply (16x8 halves), C rounded to 16
       bits after the polarization sum, sine and cosine 16 bits.
     - signoff timing on acq_lane at SS, setup +3.4 ps on
       ``u_correlator.correlation_i[3]`` to a ramp unit's rotation
       register (release 1.1 build of commit 83db747, runs/release_1_1_clean.rst)
   * - DR-10
     - Divider clock-to-Q, bypass gate and the clk_axi tree put clk_axi sinks
       70 to 170 ps after the clk sinks they exchange data with.
     - serious
     - The divider is clocked from its own early tap, so clk_axi sinks land in
       the clk sink window. axi_phase comes from a second toggle flip-flop on
       the ordinary tree.
     - Flat timing at SS and FF with the clock report: clk_axi insertion
       401.9 ps at SS, spread 32.2 ps, path skew 84.2 ps (release 1.1 build of commit 83db747, runs/release_1_1_clean.rst)
   * - DR-11
     - A partition fed over its M5 pins sees no drop along M5, and the top
       stops at the via-stack landings, so a 1.2% drop over a 2 mW SRAM was
       seen at neither level.
     - serious
     - Each partition's drop run is fed at the top's via-stack landings, and
       the top's M8 pitch over SRAM columns is at most 10 um.
     - signoff ir on acq_capture (0.18% VDD, 0.18% VSS) and acq_lane
       (0.37% and 0.29%) fed at the landings of the top's grid, whose M8
       pitch is 1.872 um, and on acq_top (1.21% VDD, 0.68% VSS at u_capture's node);
       check-ir-share passes
       (release 1.1 build of commit 83db747, runs/release_1_1_clean.rst)
   * - DR-12
     - The plan did not say which skew is judged. report_clock_skew adds
       derates and uncertainty, so an 80 ps spread reads about 125 ps.
     - serious
     - Skew is the arrival spread per clock at each corner, SRAM pins
       included. We design for 50 ps in a partition and 60 ps flat, and the
       clock report gives both figures.
     - Flat timing clock report over flip-flop and SRAM clock pins, the
       divider's enable register listed apart: clk spread 25.2 ps and path
       skew 96.8 ps at SS, 39.0 and 87.3 ps at FF; clk_axi 32.2 and 84.2 ps
       at SS, 29.0 and 71.3 ps at FF (release 1.1 build of commit 83db747,
       runs/release_1_1_clean.rst). The first release 1.1 build, without
       the ECO's clock balance, read 103.2 ps at SS (runs/release_1_1.rst)
   * - DR-13
     - At 0.11 um² a cell, with scan flops 25% larger, lanes would reach 62%
       and capture 59%.
     - minor
     - Partitions are sized at 0.13 um² a cell.
     - check-utilization on the routed partitions: capture 54.6%, lane 56.6%
       (release 1.1 build of commit 83db747, runs/release_1_1_clean.rst)
   * - DR-14
     - The sequencer claimed a complete bank just as a new block started, and
       capture, still seeing the old claim, wrote the new block into the bank
       being searched.
     - serious
     - Capture alone assigns banks. The sequencer asks, capture grants a
       complete bank that is not being written, and a block that starts in
       the grant cycle goes to the other bank. Reads start after the grant.
     - Assertion in acq_capture that no SRAM is read and written in one
       cycle, active in every bench run. It fires in ``+test=workload`` when
       new blocks are let into the claimed bank. Claims near block
       boundaries in ``+test=workload`` and ``+test=backpressure``.
       Bench check of the top's sign-off: pass, 15 of 15 items (release 1.1
       build of commit 83db747, runs/release_1_1_clean.rst).
   * - DR-15
     - A shift SDC that holds test_mode and scan_en at the ports also holds the
       clock gates' test enables, so the gated scan flip-flops have no clock
       and their shift paths are never checked.
     - serious
     - The shift SDC holds the constants where the modes need them without
       stopping the gated clocks (see the constraints), so every scan
       flip-flop is clocked in shift mode.
     - signoff constrained, clock/shift item (no unclocked register in
       shift mode): pass on every level (release 1.1 build of commit 83db747, runs/release_1_1_clean.rst)
   * - DR-16
     - A plain 650 ps input delay against the propagated clock leaves 720 ps
       from pin to flop instead of 320 ps, and the result port 120 ps instead
       of 520 ps.
     - serious
     - Port budgets count from the mean clock arrival at the port registers
       (at_mean_arrival), and the integration notes state the clock latency
       that the chip must give the equalizer and the result consumer.
     - signoff sdc and clocks checks on acq_top, port skew items: pass
       (sdc 20 of 20, clocks 13 of 13; release 1.1 build of commit 83db747, runs/release_1_1_clean.rst)
   * - DR-17
     - The running domain saw the other domain's asynchronously asserting
       reset through one flip-flop, which can go metastable and hang the AXI
       state machine.
     - serious
     - Two-stage acq_sync in each direction.
     - signoff crossings on acq_top: pass, 3 of 3 (release 1.1 build of commit 83db747, runs/release_1_1_clean.rst). ``+test=core_reset`` and
       ``+test=axi_reset`` for the behaviour.
   * - DR-18
     - AXI access to the SRAMs had no defined outcome while capture or a
       search used them, and continuous searches could block the bus.
     - serious
     - SLVERR at once for a table access during a search and for a product
       read unless capture is disarmed and idle with no search. A search start
       waits for an accepted access to finish.
     - ``+test=access``.
       Bench check of the top's sign-off: pass, 15 of 15 items (release 1.1
       build of commit 83db747, runs/release_1_1_clean.rst).

Review of the late change
-------------------------

Release 1.2 adds a detection threshold to the top as a functional ECO on
release 1.1's routed top. The change plan was read against the
requirements, the release 1.1 specification, interface and RTL, with limits,
errors and mode changes worked through it. Resets of either domain alone, a
THRESHOLD write racing a search start, an RW1C clear meeting a set and the
first access after each reset showed no fault, since the new fields follow
the rules of SHIFT_BASE and IRQ_STATUS.RESULT. The four findings below
changed the plan. Runs of the release 1.2 bench are named by their plusargs
in the patched acq_top testbench (eco/tb.patch).

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 30 30

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-E1
     - With THRESHOLD = 0 every result would be found, so RESULT and FOUND
       set on the same edge. Release 1.1 software expects IRQ_STATUS = 0x1
       and reads 0x5, and irq stays high once all enables are set and only
       the known bits are cleared.
     - serious
     - A result is found only when the sampled threshold is not 0 and the
       magnitude is at least that value. THRESHOLD = 0 turns detection off.
     - Every release 1.2 run checks that FOUND_COUNT and IRQ_STATUS.FOUND
       read 0 until THRESHOLD is written, and ``+test=threshold`` checks
       IRQ_STATUS = 0x1 and FOUND_COUNT = 0 after hand-offs with
       THRESHOLD = 0. The release 1.1 bench, unchanged, passes its twelve
       runs on the patched RTL.
   * - DR-E2
     - The hand-off reaches the counters and event flags one cycle late,
       through a register. A found flag cleared at the hand-off is already 0
       when the registered hand-off arrives, so FOUND and FOUND_COUNT never
       move.
     - serious
     - The found flag is kept, like res_data, until the next load.
     - ``+test=threshold``: thresholds one below, equal to and one above the
       workload winner's magnitude, with res_ready high at the load and held
       low for 3,000 cycles. FOUND sets once and FOUND_COUNT counts once per
       found hand-off.
   * - DR-E3
     - clk path skew had 3.2 ps left at SS, and a BUFx12f leaf slows by
       about 0.6 ps per fF, so five new sinks on the leaf that clocks the
       worst pair's launch register use it all. Locking every cell also
       forbids the master swaps that brought release 1.1 within the limit.
     - serious
     - New registers get leaf buffers of their own, each a copy of the
       nearest frozen leaf on the same clock or clock gate, with delay cells
       ahead of it where it comes early. The routed-tree balance may swap
       masters of existing clock cells, each named as a frozen exception.
       The clock report runs at SS and FF inside the ECO, before sign-off.
     - The flat clock report at SS and FF on the ECO'd top and the frozen
       check of the ECO's sign-off (runs/release_1_2_eco.rst).
   * - DR-E4
     - Joining the nearest leaf could put THRESHOLD on the parameter clock
       gate's net beside DISP_BASE, whose enable does not cover THRESHOLD,
       so a write to THRESHOLD alone would be lost. Equivalence would show
       it only after routing.
     - minor
     - THRESHOLD is clocked by clk_axi itself, and new registers join only
       the clock or clock gate that the patched netlist names.
     - ``+test=threshold``: a write to THRESHOLD alone between writes to
       the other search parameters, read back. The equivalence check of the
       ECO's sign-off against the resynthesized patched RTL.
