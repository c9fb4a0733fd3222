# Emplectite-ACQ

Emplectite-ACQ is the training-sequence acquisition engine of a coherent
optical receiver. At link start it takes a 256-bin block per polarization from
the dispersion equalizer's FFT, forms the differential products of neighbouring
bins and correlates them against the stored products of the known sequence
over 16 integer frequency shifts and 48 dispersion hypotheses. The winner's
magnitude, its grid position and the angle of its accumulator (the timing
offset) leave on a valid/ready result port. The block is implemented in ASAP7
at 1.0 GHz as a top level (AXI4-Lite registers, sequencer, peak search,
CORDIC, clock distribution), one capture partition with four 128x64 SRAMs, and
one lane partition with a 256x64 SRAM placed four times.

![The routed top of the release 1.1 build: capture on the west, the four lanes, the top strip along the north edge and the broadcast channel between the lane rows](runs/acq_top_release_1_1.png)

The picture is the final GDS of the release 1.1 build's top, with the
partitions' layouts merged in, drawn by `flow/common/gds_picture.py` with
the M8 and M9 power straps left out. The SRAMs are the black blocks: four
in capture on the west and one in each lane, mirrored in the south row.
Pictures of each partition are in runs/.

Releases are named here by commit, not by tag.

- Release 1.2 adds a detection threshold (THRESHOLD, FOUND_COUNT and
  IRQ_STATUS.FOUND; specification, section Detection) to release 1.1's
  routed top as a functional ECO, with the partitions untouched. It also
  repairs two faults of the top's own logic that release 1.1 keeps
  (interface notes, section Release 1.1): a COMMAND write with bit 0 clear
  started a search, and a core access that the core agent served at the
  clk edge after the partitions' reset fell could be answered OKAY with no
  effect. The RTL, model and testbench changes are patches in eco/, and the
  patched bench passes its twelve runs on the patched RTL, the two
  repairs' tests included (tb/README.rst, section Release 1.2 bench).
  `make eco-final` applies the patches to a copy, synthesizes the copy,
  copies the changed cones into release 1.1's final top database, and
  routes and repairs the result (flow/functional_eco/).
  **Release 1.2 is not signed off, and no finished layout carries its
  repairs.** The last layout that reached the ECO's sign-off is run C,
  made by the flow of commit 43cf558 (runs/release_1_2_eco.rst, section
  Fourth run). Its sign-off failed, and its final netlist is not
  equivalent to the patched RTL: it differs at six registers,
  u_axi_slave.request_start and u_core_agent.tbl_we among them, so it
  keeps both faults. The flow at the head of main makes a routed netlist
  that the sign-off's equivalence check proves equal to the patched
  synthesis (run H, on the route inputs that the head still has); its repair, flat sessions and sign-off have not yet run to
  their end (same record, sections Fifth run and Sixth run).
- Release 1.1 is the build of commit 83db747 from an empty build folder
  (runs/release_1_1_clean.rst). One `make -j3 signoff
  SIGNOFF_FLAGS=--record` in a fresh clone checked out clean at 83db747,
  on an empty build folder, ran to its end in one go, from 09:26 to 12:53
  UTC on 2026-12-24: every stage of every level, the sign-off of each and
  the project's checks. The sign-off command gave **SIGNOFF PASS at
  acq_lane, acq_capture and acq_top**, and `signoff run --release` on the
  same databases gave SIGNOFF PASS at all three levels as well.
  signoff/pending is empty, and every project check passes, the clock
  report included (clk path skew 96.8 ps at SS, 87.3 ps at FF). Commit
  83db747 has the flow of commit 4d52b7b; its `--record` run rewrote
  runs/signoff.csv with the same content, and `make handoff` wrote the
  hand-off views from this build.
- The build of commit 4d52b7b on the first release 1.1 build's folder
  (runs/release_1_1_rebuild.rst), which reran only the stages whose inputs
  had changed, gave the same figures to the last digit, and the same final
  netlists and extraction.
- The first release 1.1 build, of commit 1dfcaf4 from an empty build folder
  (runs/release_1_1.rst), passed sign-off at all three levels too, but its
  clk path skew at SS was 103.2 ps against 100 ps. Commit 4d52b7b balances
  the top's clock tree again on its routed wires in the top's ECO.
- Release 1.0 is the clean build of commit 1bd3eef (runs/clean_signoff.rst).
  It left the top at SIGNOFF OPEN on the static drop at u_capture's node
  (2.54% VDD, 2.55% VSS against 2%).

## Targets and results

Figures are at SS (0.63 V, 100 C) for setup and FF for hold unless the row
names the corner, from sign-off's timing with extracted parasitics unless
the row says otherwise. Figures that
rest on the fakeram SRAMs' typical-only model are estimates. The run record
under runs/ says how each figure was made. "release 1.1" is the build of
runs/release_1_1_clean.rst (commit 83db747, from an empty build folder).

| target | limit | measured | run record (runs/) | commit |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | PASS at acq_lane, acq_capture and acq_top; PASS with `--release` at all three | release_1_1_clean.rst | 83db747 |
| core clock | 1.0 GHz at SS | setup: lane +3.4 ps, capture +23.8 ps, top +29.6 ps on the partitions' views; flat across all levels +3.4 ps. Flat in all four sessions on the rebuild of release 1.1: func +3.4 ps at SS and +188.5 ps at FF, shift +55.2 ps at SS and +430.1 ps at FF. Release 1.2, not signed off (ECO run C, whose netlist is not equivalent to the patched RTL): func **-42.2 ps** at SS (3 endpoints) and +188.0 ps at FF, shift +35.2 ps at SS and +421.4 ps at FF | release_1_1_clean.rst; release_1_2_eco.rst for the four sessions | 83db747; 43cf558 for release 1.2 |
| hold | met at SS and FF, func and shift | lane +10.1 ps, capture +9.6 ps, top +7.8 ps; flat +10.6 ps. Flat in all four sessions on the rebuild of release 1.1: func +19.2 ps at SS and +10.6 ps at FF, shift +19.2 ps at SS and +10.6 ps at FF. Release 1.2, not signed off (ECO run C, whose netlist is not equivalent to the patched RTL): func +12.3 ps at SS and **-9.8 ps** at FF (7 endpoints), shift +6.7 ps at SS and **-9.8 ps** at FF | release_1_1_clean.rst; release_1_2_eco.rst for the four sessions | 83db747; 43cf558 for release 1.2 |
| AXI clock | 500 MHz, divided from clk | clk_axi insertion 401.9 ps at SS, spread 32.2 ps, path skew 84.2 ps (flat) | release_1_1_clean.rst | 83db747 |
| grid time at 3 ramp units | 16,700 cycles | 16,421 (24,631 cycles at R = 2) | bench `+test=workload` | 7dd7bd9 |
| cells | about 118,000 (requirements' estimate); planned about 185,000 at synthesis and 174,000 placed | 185,037 at synthesis | first_synthesis.rst | 9c71329 |
| outline | 67,000, 11,400 and 8,400 um² | 64,325, 10,863 and 7,946 um² | release_1_1_clean.rst | 83db747 |
| utilization | capture 52%, lanes 54% | 54.6%, 56.6% routed (within 3 points) | release_1_1_clean.rst | 83db747 |
| channels | at most 12 um | widest 9.96 um | release_1_1_clean.rst | 83db747 |
| SLVT share | at most 25% of cells | lane 19.4%, capture 19.4%, top 8.9% | release_1_1_clean.rst | 83db747 |
| hold buffers | under 8% of cell area | lane 2.05%, capture 3.84%, top 7.26% of each level's own cell area | release_1_1_clean.rst | 83db747 |
| insertion delay | 595 ps clk, 714 ps clk_axi | clk 427.3 ps and clk_axi 401.9 ps at SS (flat) | release_1_1_clean.rst | 83db747 |
| skew | 100 ps | clk path skew 96.8 ps at SS, 87.3 ps at FF; clk spread 25.2 and 39.0 ps; clk_axi path skew 84.2 and 71.3 ps (flat, SRAM pins included). Release 1.2, not signed off (ECO run C, whose netlist is not equivalent to the patched RTL): clk path skew **131.3 ps** at SS and **107.9 ps** at FF, clk_axi 90.9 and 76.9 ps | release_1_1_clean.rst; release_1_2_eco.rst for release 1.2 | 83db747; 43cf558 for release 1.2 |
| IR drop | 1% a partition, 2% top | top 1.21% (VDD, 8.50 mV) and 0.68% (VSS, 4.77 mV) at u_capture in sign-off; capture 0.18% and 0.18%, lane 0.37% and 0.29% in their own runs; check-ir-share passes | release_1_1_clean.rst, doc/power.rst | 83db747 |
| power | | top 122.6 mW on the workload, lane 21.7 mW each, capture 32.2 mW; estimates, typical-only SRAM models | release_1_1_clean.rst | 83db747 |
| coverage | 90% of lines and branches | 99.7% and 99.3% at the top | bench, in CI | b85a37f |
| mutants | 85% drawn, 70% control | top 100.0% and 95%, lane 93.3% and 90%, capture 93.3% and 100% | tb/README.rst | b85a37f |
| scan | every chain shifts | 24 chains at the top (4 of its own, 4 through capture, 4 through each lane) and 4 in each partition, all flushed on the final netlists | release_1_1_clean.rst | 83db747 |
| four-state reset | no control output unknown after reset | pass on the RTL in Icarus | checks/reset_x.sh, release_1_1_clean.rst | 83db747 |

The testbench passes all twelve runs on the RTL and, in each level's gate-level
runs, on the synthesized and the final netlists.

## Release 1.1 against release 1.0

| figure | limit | release 1.0 (build of 1bd3eef) | release 1.1 (build of 83db747) |
|---|---|---|---|
| sign-off, acq_lane | SIGNOFF PASS | PASS | PASS; PASS with `--release` |
| sign-off, acq_capture | SIGNOFF PASS | PASS | PASS; PASS with `--release` |
| sign-off, acq_top | SIGNOFF PASS | OPEN on the drop ('tool:' rows) | PASS; PASS with `--release` |
| top drop at u_capture's node | 2% | 2.54% VDD, 2.55% VSS | 1.21% VDD (8.50 mV), 0.68% VSS (4.77 mV) |
| partition drop | 1% | capture 0.35% and 0.38%, lane 0.39% | capture 0.18% and 0.18%, lane 0.37% and 0.29% |
| setup at SS | met | lane +7.7, capture +2.3, top +23.3 ps; flat +6.9 ps | lane +3.4, capture +23.8, top +29.6 ps; flat +3.4 ps |
| hold at FF | met | lane +11.7, capture +11.6, top +5.1 ps; flat +11.6 ps | lane +10.1, capture +9.6, top +7.8 ps; flat +10.6 ps |
| clk path skew, SS and FF | 100 ps | 99.0, 88.4 ps | 96.8, 87.3 ps (first release 1.1 build: 103.2, 95.1 ps) |
| utilization | capture 52%, lanes 54%, within 3 points | 54.7%, 56.6% | 54.6%, 56.6% |
| SLVT share | at most 25% | lane 19.9%, capture 19.3%, top 9.5% | lane 19.4%, capture 19.4%, top 8.9% |
| hold buffers | under 8% | lane 2.14%, capture 4.03%, top 6.66% | lane 2.05%, capture 3.84%, top 7.26% |
| power | | top 122.5 mW, lane 21.8 mW, capture 32.3 mW | top 122.6 mW, lane 21.7 mW, capture 32.2 mW |
| cell area | | top 1324.7, lane 5145.7, capture 2629.6 um² | top 1337.8, lane 5145.9, capture 2626.7 um² |

## Closed and open

Closed in release 1.1:

- The top's static drop. Commit beca852 gives the partitions 0.312 um M5
  straps (capture's at a 2.7 um pitch) and the bump array equal pads with a
  pad of each rail over capture's SRAM column. The drop estimate
  (`flow/common/ir_estimate.tcl`; power notes, section Fourth attempt)
  put u_capture's node at 8.50 mV (VDD) and 4.80 mV (VSS), and the sign-off
  command read 8.50 and 4.77 mV on the routed top of release 1.1.
- M4.W.3 at the partitions' SRAM via pads: commit 1dfcaf4 keeps the SRAM
  grid's M4 to M5 vias to three cuts a row, whose M4 pad is 0.162 x
  0.024 um (0.312 x 0.096 um before, which broke the rule on 848 edges at
  the top, where the SRAMs have no layout). The top's drc item passes.
- The clk path skew at SS: 96.8 ps against 100 ps in release 1.1 (103.2 ps
  in the first release 1.1 build). The top's first ECO session balances
  the top's clock leaves and gated branches, and capture's pin, on the
  routed database's extraction by master swaps
  (`flow/acq_top/clock_balance.tcl`; clocking notes, section Balance on the
  routed tree). The top's sinks now spread over 16.6 ps at SS (25.2 ps
  before), and the worst pair runs from the sequencer's cap_pass into
  capture's SRAM address registers (runs/release_1_1_clean.rst).
- runs/signoff.csv holds release 1.1's rows, from its `--record` run, and
  `make handoff` was run on release 1.1's build, at commit 83db747 with a
  clean tree.
- `make signoff` from an empty build folder ran on the release commit
  (83db747) in one go, in 3 h 27 min.

Open:

- Release 1.2 is not signed off (runs/release_1_2_eco.rst). On the flow
  at the head of main, the ECO's repair sessions, the flat sessions, the
  frozen table written from the final databases, the ECO's sign-off,
  `--release` and one `make signoff` that covers both releases have yet
  to run to their end. signoff/pending still holds the misses of run C,
  the last sign-off, each with its figure and cause. Known open causes:
  the new cones' select nets fan out to about 22 sampled_threshold
  registers each, and sizing alone left setup 9.9 ps short at SS (run F);
  a start net that the edit strips is routed again at up to 2.5 times its
  length (net3165 in run G); the slew and capacitance misses of run C
  have causes but no mend of their own; and cells_added stays above the
  ECO's own bar of 1,000 while each new load on a start net takes an
  isolation buffer.
- Mutant 102 of the top (u_lane3.table_enable stuck at 1) still survives,
  in release 1.1's draw and in release 1.2's. The specification now states
  when a lane may enable its table SRAM (section Tables and stored
  products), which the mutant breaks, but no run can see it at the top's
  ports, and the bench may not look inside the design (tb/README.rst).
  Sign-off's analysis that would set it aside as a change of RAM pins while
  idle does not finish within its time limit on the top.
- The clk path skew at SS has 3.2 ps left. The balance works on the
  finish database's extraction; the ECO's own repair and the rerouting of
  the swapped cells' nets moved the top's groups again (a flat trial of
  the same balance on the first build's final database read an 11.9 ps
  spread and 95.9 ps, the build 16.6 ps and 96.8 ps).
- The lane's setup margin is +3.4 ps, on the rotation-multiply stage
  (`u_correlator.correlation_i[3]` to `g_ramp[0].u_ramp.i_sin_high[22]`).
  In release 1.1's sign-off setup report at SS (func mode), the launch
  flop's clock arrives at 276.3 ps through `clkbuf_leaf_58_datapath_clk`
  and the capture flop's at 228.5 ps through `clkbuf_leaf_68_datapath_clk`:
  the launch is 47.8 ps late, of which reconvergence pessimism removal
  gives back 24.4 ps. The two leaves hang on different branches of the
  lane's gated tree (`clkbuf_3_6__f` and `clkbuf_3_5__f`). The lane's tree
  has no skew target for this pair; none was tried in this release.
- CI's early constraint check still reads capture at global placement and
  the top at floorplan, rather than their synthesized netlists, because the
  shift constraints name the scan flip-flops' SE pins, which exist only
  after the scan swap.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level testbench and the SRAM models |
| model/ | bit-exact reference model and the case generator |
| tests/cases/ | generated test cases |
| constraints/ | SDC by level and mode |
| flow/ | OpenROAD-flow-scripts configuration and hooks by level |
| checks/ | the project's own checks |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification, interface, clocking, budgets, review, integration notes |
| runs/ | run table and records |

## Tools

The flow needs OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
z3 solver, with which the release 1.2 ECO proves its cone patch. The
sign-off tool `signoff` is required: only its SIGNOFF PASS signs the design
off.

## Use

- `bash .ci/run` is the test command. It runs the model's self-check, sign-off
  of the RTL and testbench (lock, design, bench, coverage, mutants), the
  patched model's self-check and the patched bench on the patched RTL
  (lock, design, bench of release 1.2), acq_lane
  through global placement with the floorplan checks, and the early
  constraint check of every level.
- `make final-LEVEL` builds a level to its final database and GDS, ECO
  included, under build/LEVEL/ (`synth-`, `floorplan-`, `place-`, `cts-`,
  `grt-`, `route-` and `abstract-LEVEL` stop earlier). The top builds the
  partitions' views first.
- `make -j3 signoff` builds every level from a clean checkout to GDS, runs
  `signoff run` on each partition as soon as it is built, beside the top's
  build, then on the top, and then the project's own checks: four-state
  reset simulation, scan flush through every chain of every level, flat
  timing with the clock report at SS and FF, channel widths, utilization,
  Vt mix and hold-buffer area. From an empty build folder it took 3 h
  40 min (commit 1dfcaf4); on that build's folder, with the three ECOs,
  the top's finish and every check run again, 2 h 27 min (release 1.1).
  `SIGNOFF_FLAGS=--record` renews each level's rows of runs/signoff.csv
  from the build (commit the file afterwards), and `SIGNOFF_FLAGS=--release`
  applies the release bars; the two cannot be combined in one run.
- `make project-checks`, `make check-scan-flush-LEVEL` and
  `make check-flat-timing-slow` (or `-fast`) run those checks alone on the
  built databases. `make check-grid-drc` runs the flow's KLayout deck on the
  top's power grid at its floorplan, and `make check-ir-share` adds the
  top's own drop to each partition's from the sign-off runs' files.
- `checks/clock_trial.tcl` times a clock-tree edit in the flat session
  before it is built (delay cells ahead of a clock pin, or a buffer taken
  out), with the flat timing and the clock report; its header gives the
  command. The new nets have no wires, so its figures are estimates.
- `flow/common/ir_estimate.tcl` estimates the top's drop on a top database
  before a build (the power notes, section Fourth attempt, give its inputs and
  how it compares with sign-off).
- `make handoff` writes the views that chip integration receives (database,
  GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, mode SDCs and a
  manifest) from each level's final database into build/handoff/.
- `python3 model/gen_cases.py` regenerates tests/cases/.
- Release 1.2: `make eco-tree` applies eco/*.patch to a copy under
  build/eco/tree, `make eco-final` builds the ECO'd top under
  build/acq_top_eco/ from release 1.1's final top, `make
  signoff-acq_top_eco` runs the flat timing on it (setup and hold at SS and
  at FF, in func and in shift, as check-eco-flat-timing-CORNER-MODE, with
  the clock report in func) and then its sign-off, and `make eco-checks`
  runs the project's checks on it.
  `make -j3 signoff` now builds and judges release 1.1 as before
  (`make signoff-release-1.1` does only that) and then release 1.2.
  `make handoff` writes release 1.2's views: the partitions' and the ECO'd
  top's (`HANDOFF_BUILD=build` gives release 1.1's).
