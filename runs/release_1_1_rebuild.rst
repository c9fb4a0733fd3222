Build of commit 4d52b7b on the first release 1.1 build's folder, with the top's clock balanced on its routed tree
=================================================================================================================

Release 1.1 is the later build of commit 83db747 from an empty build
folder (runs/release_1_1_clean.rst), which has this build's flow and gave
the same figures to the last digit.

``make -j3 signoff SIGNOFF_FLAGS=--record`` ran in the release clone,
checked out clean at commit 4d52b7b, on the build folder of the first
release 1.1 build (commit 1dfcaf4, runs/release_1_1.rst), from 05:45 to
08:12 UTC on 2026-12-24, with the thread counts that the Makefile pins
(lane 8, top 8, capture 4). It ran to its end in one go and exited 0. The
stages rerun are those whose inputs' content changed (the build's stamps
hash each stage's files): commit 4d52b7b changes ``flow/common/eco.tcl``
and ``flow/common/eco.mk``, which every level's ECO stage hashes, so the
three ECOs ran again. The partitions' ECOs gave databases whose views
hashed as before, so the top's stages up to routing stood; the top's
finish ran again on the partitions' new GDS files, then its ECO with the
new clock balance, then the sign-off of every level and the project's
checks. ``--record`` renewed the top's rows of runs/signoff.csv (commit
c8fb321); the partitions' figures were the same to the last digit.
Afterwards ``signoff run --release`` ran at each level in a folder of its
own (``--out``), the partitions' during the top's build and the top's
after it, and ``make handoff`` wrote the hand-off views with the clone at
commit c8fb321 and a clean tree.

What changed
------------

The first release 1.1 build left one requirement unmet: the clk path skew
at SS was 103.2 ps against 100 ps in the project's flat clock report. Its
cause was the difference between the placement estimate that the clock
tree stage balances on and the routed wires: the top's routed leaves
spread from 11 ps before to 12 ps after the mean of the top's clk
registers, and capture's registers came 6.4 ps after the lanes'.

Commit 4d52b7b balances the tree again in the top's first ECO session, on
the routed database's own extraction, before repair
(``flow/acq_top/clock_balance.tcl``; clocking notes, section Balance on
the routed tree). Each group of the top's clk registers on one leaf or
branch buffer that lies more than 3 ps from their mean gets the one master
swap, among the cells that serve that group alone, that brings it
nearest; capture's pin is aimed 29.0 ps after the lanes' pins. The nets
and their wires stay, and the ECO legalizes the swapped cells and reroutes
their nets. Before the build, the same script ran on the first build's
final top database, and a flat session on the edited netlist with the
unchanged extraction read 95.9 ps at SS and 91.5 ps at FF.

Partitions
----------

From ``make signoff`` (``--record``), then ``signoff run --release`` on the
same database:

.. code-block:: text

   SIGNOFF PASS acq_capture: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS acq_capture: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults   (--release)
   figures: cell_area_um2=2626.7 wire_length_um=1.0881e+05 power_mw=32.246 setup_slack_ns=0.023782 hold_slack_ns=0.009611

   SIGNOFF PASS acq_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS acq_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults   (--release)
   figures: cell_area_um2=5145.9 wire_length_um=1.8778e+05 power_mw=21.739 setup_slack_ns=0.003426 hold_slack_ns=0.010055

These are the first release 1.1 build's figures, and the drop figures
(capture 0.18% and 0.18%, lane 0.37% and 0.29%) are the same as well.

The top's ECO
-------------

.. code-block:: text

   session 1, slow: setup +6.19 ps on the routed top (finish database)
     clock balance: 40 groups, target 381.8 ps, worst group +11.6 ps before
     pass 2: worst group +7.0 ps; pass 3: worst group +3.9 ps
     u_capture/clk +5.9 ps from its aim -> +1.9 ps (two delay cells BUFx2 -> BUFx3, SLVT)
     42 swaps; groups from -3.0 to +2.8 ps of the target
     repair: 84 instances resized or added, 34 moved, 874 nets rerouted; setup +15.45 ps
   session 2, fast: hold -7.24 ps before repair, 243 hold buffers, +15.00 ps
   session 3, slow: setup +29.49 ps, hold +19.87 ps at SS, 6 cells added

Of the 42 swaps, 23 made a group or capture's pin earlier (the two at
capture's branch among them) and 19 made a group later. The fast session started
from -7.24 ps where the first build's started from -2.42 ps, and added 243
hold buffers against 231; the top's hold-buffer share rose from 7.19% to
7.26% of its cell area. The leaf buffers that became BUFx12f drive their
registers with at most 51.8 ps of slew at SS (``clkbuf_leaf_20_clk_regs``,
RVT, 36 registers; 39.2 ps for the LVT one on 37), against the 290 ps that
the flow repairs to (flat session on this build's netlists).

Top
---

From ``make signoff`` (``--record``):

.. code-block:: text

   SIGNOFF PASS acq_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   figures: cell_area_um2=1337.8 wire_length_um=1.9014e+05 power_mw=122.56 setup_slack_ns=0.029646 hold_slack_ns=0.007779
   PASS  ir  drop/VDD 1.2139 %, 8.5 mV at u_capture (31.014, 72.9); drop/VSS 0.68071 %, 4.77 mV at u_capture (30.63, 72.9)
   PASS  drc  3 of 3 items (134 of the die's 666 windows)
   PASS  levels  2 of 2 items

The worst setup path at SS runs inside the top strip's peak search
(``input_data[205]`` to ``cycle_magnitude[7]``), as in the first build. The
worst hold is in shift mode at FF, from the ``fft_data[28]`` input into
capture (+7.8 ps); in func mode at FF it is +13.6 ps.

``signoff run signoff/acq_top.toml -j 8 --release --out build/so_rel_top``
on the same databases, after the ``--record`` run:

.. code-block:: text

   SIGNOFF PASS acq_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  record  18 of 18 items passed

Its mutant check noted one survivor, mutant 102 (lane 3's table SRAM chip
enable stuck at 1), as in the first build; the testbench notes list it as
one that costs power alone.

Project checks
--------------

From the same ``make signoff``:

.. code-block:: text

   CHECK reset_x PASS failed=0
   CHECK ir_share PASS top cells at most 2%, with each partition at most 3% a rail
   CHECK channels PASS 5 channels, widest 9.96 um
   CHECK grid_drc PASS no marker of M6.W.2 V7.M7.EN.1 in 710 markers
   CHECK vt_mix PASS 19.4% (lane), 19.4% (capture), 8.9% (top)
   CHECK hold_buffers PASS 2.05% (lane), 3.84% (capture), 7.26% (top)
   CHECK utilization PASS 56.6% (lane), 54.6% (capture)
   CHECK scan_flush_acq_lane PASS 4 448,448,448,447
   CHECK scan_flush_acq_capture PASS 4 265,264,264,264
   CHECK scan_flush_acq_top PASS 24 287,287,287,287,265,264,264,264,448,448,448,447 (and each other lane)
   CHECK flat_timing_slow PASS setup wns=3.4ps tns=0.0ps violators=0
   CHECK clock_report_slow PASS clk:insertion=427.3,spread=25.2,skew=96.8 clk_axi:insertion=401.9,spread=32.2,skew=84.2
   CHECK flat_timing_fast PASS hold wns=10.6ps tns=0.0ps violators=0
   CHECK clock_report_fast PASS clk:insertion=278.0,spread=39.0,skew=87.3 clk_axi:insertion=232.8,spread=29.0,skew=71.3

Clock report
------------

.. code-block:: text

   SS: sinks in top      mean 382.3 ps, spread 16.6 ps (first build 380.4, 25.2 ps)
       sinks in u_capture mean 384.8 ps, spread 24.1 ps (386.6, 24.1 ps)
       sinks in u_lane0 to u_lane3 mean 380.6 to 383.3 ps, spread 17.2 ps
       judged setup skew 96.8 ps u_sequencer.cap_pass -> u_capture/u_access.sram_address[9]
         (source 419.1 target 347.5 uncertainty -30.0 CRPR 4.8)
   FF: judged setup skew 87.3 ps u_capture/u_reader.bc_data[56] -> u_core_agent.core_reply[56]
         (source 268.3 target 208.5 uncertainty -30.0 CRPR 2.4)

The top's own sinks spread over 16.6 ps at SS after routing. The balance
had left its groups within 3 ps of their mean on the finish database's
extraction, and the same script on the first build's final database gave
a spread of 11.9 ps in the flat session; the ECO's repair and the
rerouting of the swapped cells' nets moved the groups again by a few ps.
Capture's pin came 31.8 ps after
the lanes' mean pin arrival (midway at SS; aimed at 29.0 ps in the ECO's
own measure) and capture's registers 2.8 ps after the lanes' mean. The
worst pair at SS is now the sequencer's cap_pass, the top's latest
register group, into capture's earliest registers, with 3.2 ps left. The
doc's excerpt (clocking notes, section Clock report) is regenerated from
this build's logs.

Before and after
----------------

Release 1.0 is the clean build of commit 1bd3eef (runs/clean_signoff.rst);
the first release 1.1 build is that of runs/release_1_1.rst.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - first release 1.1 build
     - this build
   * - sign-off: lane, capture, top
     - PASS, PASS, OPEN (drop)
     - PASS, PASS, PASS
     - PASS, PASS, PASS
   * - top drop at u_capture, VDD and VSS
     - 2.54% (17.8 mV), 2.55% (17.9 mV)
     - 1.21% (8.50 mV), 0.68% (4.77 mV)
     - 1.21% (8.50 mV), 0.68% (4.77 mV)
   * - capture's own drop, VDD and VSS
     - 0.35%, 0.38%
     - 0.18%, 0.18%
     - 0.18%, 0.18%
   * - lane's own drop, VDD and VSS
     - 0.39%, 0.39%
     - 0.37%, 0.29%
     - 0.37%, 0.29%
   * - setup at SS: lane, capture, top
     - +7.7, +2.3, +23.3 ps
     - +3.4, +23.8, +37.0 ps
     - +3.4, +23.8, +29.6 ps
   * - hold at FF: lane, capture, top
     - +11.7, +11.6, +5.1 ps
     - +10.1, +9.6, +9.2 ps
     - +10.1, +9.6, +7.8 ps
   * - flat setup at SS, flat hold at FF
     - +6.9, +11.6 ps
     - +3.4, +10.6 ps
     - +3.4, +10.6 ps
   * - clk insertion, spread, path skew at SS
     - 414.9, 30.7, 99.0 ps
     - 429.5, 30.3, 103.2 ps
     - 427.3, 25.2, 96.8 ps
   * - clk insertion, spread, path skew at FF
     - 265.4, 39.2, 88.4 ps
     - 278.0, 42.4, 95.1 ps
     - 278.0, 39.0, 87.3 ps
   * - clk_axi insertion and path skew at SS
     - 412.7, 85.8 ps
     - 400.5, 84.3 ps
     - 401.9, 84.2 ps
   * - utilization: lane, capture
     - 56.6%, 54.7%
     - 56.6%, 54.6%
     - 56.6%, 54.6%
   * - SLVT share: lane, capture, top
     - 19.9%, 19.3%, 9.5%
     - 19.4%, 19.4%, 8.9%
     - 19.4%, 19.4%, 8.9%
   * - hold buffers: lane, capture, top
     - 2.14%, 4.03%, 6.66%
     - 2.05%, 3.84%, 7.19%
     - 2.05%, 3.84%, 7.26%
   * - power: lane, capture, top
     - 21.76, 32.25, 122.53 mW
     - 21.74, 32.25, 122.65 mW
     - 21.74, 32.25, 122.56 mW
   * - cell area: lane, capture, top
     - 5145.7, 2629.6, 1324.7 um²
     - 5145.9, 2626.7, 1339.0 um²
     - 5145.9, 2626.7, 1337.8 um²

Layout
------

runs/acq_top_release_1_1.png is the top's final GDS of this build with the
partitions' layouts merged in, drawn by ``flow/common/gds_picture.py``
(width 1400, GDS layers 80 and up left out). The swaps change no shape
that the picture shows at that scale.

Not done in this build
----------------------

- The build reused the first release 1.1 build's folder, so only the
  stages whose inputs changed ran again; ``make signoff`` from an empty
  folder was last run on commit 1dfcaf4 (3 h 40 min).
- The clock balance is measured on the finish database's extraction, and
  routing the swapped cells' nets moved the top's groups again: the top's
  spread at SS is 16.6 ps, where the trial before the build read 11.9 ps.
  The clk path skew at SS has 3.2 ps left.
- The lane's setup margin is +3.4 ps, as in the first build.
