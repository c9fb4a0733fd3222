Runs
====

One row for each run that decided something. Slack is at SS for setup and at
FF for hold, in ps, with the flow's SDC, 5% derates, 10% on the SRAMs and
30 ps of setup uncertainty. Placement figures use ideal clocks and estimated
wires. Area is standard cells and SRAMs, in um².

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - record
   * - first synthesis, R = 3
     - acq_lane
     - synthesis
     - not timed
     -
     -
     -
     -
     - 6,742
     - first_synthesis.rst
   * - first synthesis
     - acq_capture
     - synthesis
     - not timed
     -
     -
     -
     -
     - 3,772
     - first_synthesis.rst
   * - first placement, R = 2
     - acq_lane
     - detailed placement
     - -14.7
     - -22
     - -2.4
     - not routed
     - not routed
     - 5,400 (synthesis)
     - first_placement.rst
   * - first placement
     - acq_capture
     - detailed placement
     - +43.5
     - 0
     - -11.4
     - not routed
     - not routed
     - 3,772 (synthesis)
     - first_placement.rst
   * - clock tree, hold margin 15 ps
     - acq_lane
     - clock tree and repair
     - +0.2
     - 0
     - +14.1
     - not routed
     - not routed
     - 5,812
     - acq_lane_cts.rst
   * - clock tree, hold margin 15 ps
     - acq_capture
     - clock tree and repair
     - +30.7
     - 0
     - +13.9
     - not routed
     - not routed
     - 4,064
     - acq_capture_cts.rst
   * - early sign-off
     - all levels
     - detailed placement
     - not timed
     -
     -
     -
     -
     -
     - partition_early.rst
   * - global route
     - acq_lane
     - global route and repair
     - -15.5
     - -75
     - +15.0
     - 0
     - not routed
     - 5,877
     - partition_grt.rst
   * - global route
     - acq_capture
     - global route and repair
     - +0.7
     - 0
     - +15.1
     - 0
     - not routed
     - 4,106
     - partition_grt.rst
   * - placement on the partitions' views
     - acq_top
     - detailed placement
     - +49.5
     - 0
     - +11.6
     - 0 (estimate)
     - not routed
     - 1,100 (top cells)
     - acq_top_place.rst
   * - first clock tree
     - acq_top
     - clock tree and repair
     - +6.0
     - 0
     - -32.7
     - not routed
     - not routed
     - top cells and hold buffers
     - acq_top_cts.rst
   * - Booth multipliers, trial
     - acq_lane
     - detailed placement
     - -29.7
     - -179
     - not taken
     - not routed
     - not routed
     - 5,012 (synthesis)
     - lane_booth_trial.rst
   * - detailed route
     - acq_lane
     - route, fill, GDS
     - -10.3
     - -20.6
     - +5.6
     - 0
     - 0
     - flow report
     - acq_lane_route.rst
   * - first sign-off run
     - acq_lane
     - routed, signoff timing, layout, decks
     - -10.3
     - -20.6
     - +6.5
     - 0
     - pass (36 windows)
     - 5,141 cells, 702 SRAM
     - acq_lane_signoff.rst
   * - second clock tree, one-corner repair
     - acq_top
     - clock tree and repair
     - +5.3
     - 0
     - -2.7 (shift), +5.2 (func)
     - not routed
     - not routed
     - top cells, 6.6% hold buffers
     - acq_top_cts2.rst
   * - detailed route, first sign-off run
     - acq_capture
     - routed, signoff timing, layout, decks
     - +3.1
     - 0
     - -2.0
     - 0
     - 2 M4 spacing, deck pass
     - 2,621 cells, 1,445 SRAM
     - acq_capture_signoff.rst
   * - timing ECO on the routed lane
     - acq_lane
     - ECO, route, fill, GDS, signoff timing, layout, decks
     - +8.7
     - 0
     - +6.5
     - 0
     - pass (36 windows)
     - 5,142 cells, 702 SRAM
     - acq_lane_eco.rst
   * - static drop at the supply entry points
     - every level
     - routed, signoff ir
     - 
     - 
     - 
     - 
     - 
     - lane 0.50%, capture 0.68%, top 5.54%
     - ir_drop.rst
   * - first full sign-off run, after the ECO
     - acq_lane
     - routed, every sign-off check
     - +8.7
     - 0
     - +6.5
     - 0
     - pass (36 windows)
     - 5,142 cells, 702 SRAM
     - acq_lane_full_signoff.rst
   * - second route, first full sign-off run
     - acq_capture
     - routed, every sign-off check
     - +2.3
     - 0
     - +11.6
     - 0
     - pass
     - 2,630 cells, 1,445 SRAM
     - acq_capture_route2.rst
   * - first route, both corners at global route
     - acq_top
     - route, fill, GDS
     - -39.4 (flow report)
     -
     -
     - 0
     - not run
     - top cells
     - acq_top_route.rst
   * - second route, ECO in two sessions, first full sign-off run
     - acq_top
     - routed, every sign-off check
     - +1.5 (flat)
     - 0
     - +1.6 (flat)
     - 0
     - 2 rules in the power via stacks
     - top cells, 7.1% hold buffers
     - acq_top_route.rst
   * - rebuild with lane inputs at 770 ps, ECO in one session
     - acq_lane
     - routed, timing checks of sign-off
     - -14.9
     - -0.17
     - -0.8
     - 0
     - not run
     - 
     - acq_lane_rebudget.rst
   * - second rebuild, ECO one corner a session
     - acq_lane
     - routed, timing checks of sign-off
     - -88.4
     - -0.58
     - 
     - 0
     - not run
     - 
     - acq_lane_rebudget.rst
   * - third rebuild, inputs at 670 ps, full sign-off run
     - acq_lane
     - routed, every sign-off check
     - +7.7
     - 0
     - +11.7
     - 0
     - pass
     - 5,146 cells, 702 SRAM
     - acq_lane_rebudget.rst
   * - rebuild from the floorplan, full sign-off run
     - acq_capture
     - routed, every sign-off check
     - +2.3
     - 0
     - +11.6
     - 0
     - pass
     - 2,630 cells, 1,445 SRAM
     - acq_lane_rebudget.rst
   * - clock-tree trials 1 to 3
     - acq_top
     - global route
     - -82.2 / +6.2 (slow repair)
     - 
     - 
     - 0
     - not run
     - 
     - acq_top_cts_trials.rst
   * - closure build, ECO in two sessions, full sign-off run
     - acq_top
     - routed, every sign-off check
     - +0.1 (flat)
     - 0
     - +4.7 (flat)
     - 0
     - see record
     - top cells, 6.74% hold buffers
     - acq_top_closure.rst
   * - clean ``make signoff`` of commit 0bbff10, top sign-off and project checks after the TT-view fix (643902f)
     - all levels
     - routed, every sign-off check
     - +0.1 (flat)
     - 0
     - -3.8 (flat, 11 endpoints)
     - 0
     - pass
     - top cells 1,331.7
     - closing_signoff.rst
   * - release build: clean ``make signoff`` of commit 3f85227, top ECO and later steps again after commit b6da044
     - all levels
     - routed, every sign-off check
     - +0.2 (flat)
     - 0
     - +8.8 (flat)
     - 0
     - pass
     - top cells 1,335.7
     - release_signoff.rst
   * - clean ``make signoff`` of commit 050d7b7 (stopped by a machine restart during the top's sign-off; flat checks by hand on its final databases)
     - all levels
     - routed, partitions signed off
     - +6.9 (flat)
     - 0
     - +11.6 (flat)
     - 0
     - not run at the top
     - not kept
     - clean_signoff.rst
   * - clean build: clean ``make signoff`` of commit 1bd3eef, in one go
     - all levels
     - routed, every sign-off check and project check
     - +6.9 (flat)
     - 0
     - +11.6 (flat)
     - 0
     - pass
     - top cells 1,324.7
     - clean_signoff.rst
   * - drop estimate of the top on the partitions' new straps and the new bump plan (``flow/common/ir_estimate.tcl``), commit beca852
     - acq_top
     - floorplan on views at global placement
     - not timed
     -
     -
     -
     -
     -
     - power notes, section Fourth attempt
   * - ``make signoff`` of commit beca852, stopped and resumed at commit 67d4016; partition ECOs of 67d4016 and 1b4a234 run in copies of their folders
     - all levels
     - routed; partitions signed off, top FAIL on drc, levels and record
     - lane +3.1, capture +23.8, top +47.1
     - 0
     - lane +10.1, capture +9.6, top +11.9
     - 0
     - top: M4.W.3, 848 edges
     - top cells 1,323.0
     - straps_build.rst
   * - first release 1.1 build: ``make -j3 signoff SIGNOFF_FLAGS=--record`` of commit 1dfcaf4 in a fresh clone, in one go, then ``signoff run --release`` at each level
     - all levels
     - routed; SIGNOFF PASS at every level; clock report at SS FAIL (path skew 103.2 ps)
     - +3.4 (flat); lane +3.4, capture +23.8, top +37.0
     - 0
     - +10.6 (flat); lane +10.1, capture +9.6, top +9.2
     - 0
     - pass
     - top cells 1,339.0
     - release_1_1.rst
   * - flat trials of the top's clock tree on the first release 1.1 build (``checks/clock_trial.tcl``, netlist edited in OpenSTA, not built)
     - all levels
     - flat timing and clock report only
     - +3.4 (flat)
     -
     - +6.7 (flat, one buffer)
     -
     -
     -
     - release_1_1.rst, section Clock path skew
   * - trial of the clock balance (``flow/acq_top/clock_balance.tcl``) on the first release 1.1 build's final top database, then a flat session on the edited netlist with the unchanged extraction (not built)
     - all levels
     - flat timing and clock report only; clk path skew 95.9 ps at SS, 91.5 ps at FF
     - +3.4 (flat)
     -
     - +10.6 (flat)
     -
     -
     -
     - release_1_1_rebuild.rst, section What changed
   * - build of commit 4d52b7b on the reused folder: ``make -j3 signoff SIGNOFF_FLAGS=--record`` of commit 4d52b7b in a clean clone on the first release 1.1 build's folder, in one go (the three ECOs, the top's finish, every sign-off and check ran again), then ``signoff run --release`` at each level
     - all levels
     - routed; SIGNOFF PASS at every level; every project check passes (clk path skew 96.8 ps at SS)
     - +3.4 (flat); lane +3.4, capture +23.8, top +29.6
     - 0
     - +10.6 (flat); lane +10.1, capture +9.6, top +7.8
     - 0
     - pass
     - top cells 1,337.8
     - release_1_1_rebuild.rst
   * - release 1.1: ``make -j3 signoff SIGNOFF_FLAGS=--record`` of commit 83db747 in a fresh clone on an empty build folder, in one go (3 h 27 min), then ``signoff run --release`` at each level and ``make handoff``
     - all levels
     - routed; SIGNOFF PASS at every level, and with ``--release``; every project check passes (clk path skew 96.8 ps at SS)
     - +3.4 (flat); lane +3.4, capture +23.8, top +29.6
     - 0
     - +10.6 (flat); lane +10.1, capture +9.6, top +7.8
     - 0
     - pass
     - top cells 1,337.8
     - release_1_1_clean.rst
   * - release 1.2, first run of the functional ECO (``make eco-final``) on a rebuild of release 1.1 from an empty folder (``make -j3 signoff`` of the release 1.1 flow; both partitions and the top gave SIGNOFF PASS with release 1.1's figures)
     - acq_top (ECO)
     - patched top routed clean (0 violations); not repaired: the first repair session stopped on dont_touch marks (fixed), and the new clock leaves came up to 58 ps late
     - -1,635.6 (finish report of the unrepaired patched top)
     -
     - -184.2 (start of the first repair session)
     -
     - 0
     - 64 registers and 487 gates added, 189 swept
     - release_1_2_eco.rst
   * - release 1.2, second run (run 2a) with the two repairs, on a second rebuild of release 1.1 from an empty folder (``make -j3 signoff-release-1.1``; SIGNOFF PASS at every level with release 1.1's figures)
     - acq_top (ECO)
     - patched top routed clean (0 violations); the first repair session stopped with RSZ-3006 on a dont_touch start register; the clk_axi parent net routed again at 4.5 times its capacitance, and the new clk_axi leaves came 113 and 115 ps late
     - -2,249.2 (finish report of the unrepaired patched top)
     -
     - -151.1 (start of the first repair session)
     -
     - 0
     - 64 registers and 509 gates added, 233 swept
     - release_1_2_eco.rst
   * - release 1.2, third run on a third rebuild of release 1.1 from an empty folder (``make -j3 signoff-release-1.1``, 17:52 to 21:57 UTC; SIGNOFF PASS at every level with release 1.1's figures): variants J (clk_axi groups join frozen leaves) and K (copied leaves, clock wires kept), then run B (every group joins a frozen leaf, and new scan inputs are isolated from start nets)
     - acq_top (ECO)
     - J and K routed clean (0 violations); before repair, clk path skew 126.9 ps (J) and 120.5 ps (K) against 100, clk_axi 88.6 and 92.6 ps; both first repair sessions stopped with RSZ-3006 on a free start net; with every start-driven net dont_touch, J's first session got through repair_design, and hold stayed at -41.1 ps on a new register's scan input; run B was in routing when recorded
     - -190.1 (J, flat session at SS, unrepaired)
     -
     - -40.1 (J, flat session at SS, unrepaired)
     -
     - 0
     - 64 registers and 509 gates added, 233 swept
     - release_1_2_eco.rst
   * - release 1.2, fourth run on the third run's rebuild of release 1.1, judged again (``make -j3 signoff SIGNOFF_FLAGS=--record`` at 43cf558; SIGNOFF PASS at every level of release 1.1): run B (joined leaves routed again whole) and run C (joined leaves keep their wires, cap_pass's leaf left out)
     - acq_top (ECO)
     - run B: clk path skew 189.5 ps before repair, stopped; run C: routed clean, three repair sessions, ECO sign-off FAIL on equiv, rtl, gatesim (the cone patch kept old logic at 6 registers), slack, electrical and frozen (a race with the table's copy; passes alone); flat clk path skew 131.3 ps at SS and 107.9 ps at FF
     - -42.2 (run C, flat and sign-off at SS)
     - -69.7
     - -9.8 (run C, flat and sign-off at FF)
     -
     - 0
     - 1,086 cells added, 233 removed, 2,582 nets rerouted
     - release_1_2_eco.rst
   * - release 1.2, fifth run on the same rebuild of release 1.1: cone patch proved by SAT, untouched clock nets held as FIXED paths; run D (lost to an edit of its script while it ran), run E (every start net held, stopped at 99 violations), run F (clock nets held, 24 of them dropped by the global route's end), run G (every clock net held), run H (every mend)
     - acq_top (ECO)
     - run F: routed clean, clk path skew 128.0 ps at SS before repair, equivalence refuses irq_status[1] on the routed database (chain insertion fault); final flat sessions: clk path skew 133.2 ps at SS, 112.7 ps at FF; run G: routed clean, clk path skew 104.2 ps before repair, first repair session stopped on ODB-0373, irq_status[1] still refused (mended since); run H: routed clean, equivalence PASS on the routed database, clk path skew 103.8 ps and hold +2.1 ps at SS before repair, repair not ended when recorded
     - -9.9 (run F, flat session at SS, final)
     - -19.6
     - -9.4 (run F, flat session at FF, final)
     -
     - 0 (run F)
     - 64 registers and 520 gates added
     - release_1_2_eco.rst
   * - release 1.2, sixth run on a fourth rebuild of release 1.1 from an empty folder (``make -j3 release-1.1-run`` at f3770d5; SIGNOFF PASS at every level with release 1.1's figures): run L (the flow's defaults, run H's route), and repair moves tried on the placed edit
     - acq_top (ECO)
     - run L routed clean, equivalence PASS (6 of 6) on its routed database, clk path skew 103.8 ps and hold +2.1 ps at SS before repair, as run H; repair not run when recorded; on the placed edit's estimate, sizing alone and sizing with buffering both reach +18.0 ps on the clk paths, so the select nets' misses likely come from their routed wires
     - -534.7 (run L, flat session at SS, routed, before repair); -13.0 on the placed edit's estimate
     -
     -
     -
     -
     - 64 registers and 520 gates added, 235 swept
     - release_1_2_eco.rst
