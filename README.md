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

![The routed top: capture on the west, the four lanes, the top strip along the north edge and the broadcast channel between the lane rows](runs/acq_top_routed.png)

The picture is the routed top's GDS of the first pass with the partitions'
layouts merged in, drawn by `flow/common/gds_picture.py` with the M8 and M9
power straps left out. The SRAMs are the black blocks: four in capture's
east half and one in each lane, mirrored in the south row. Pictures of each
partition are in runs/.

The design is not signed off. A clean `make signoff` of commit 0bbff10
built every level and gave SIGNOFF PASS at acq_lane and acq_capture; the
top's sign-off then stopped on the partitions' missing TT views, fixed in
commit 643902f, after which the top's sign-off on the same build gave
SIGNOFF OPEN, with only the static drop at the solver's single node open
(a 'tool:' row). Two project checks fail on that build: the clock
report at SS (clk path skew 113.2 ps against 100 ps) and flat hold at FF
(-3.8 ps on 11 fft_data inputs into capture). Each stands in
signoff/pending with its cause (runs/closing_signoff.rst). Release 1.0
is not cut. The table below still gives the figures of the closure
build of commit 7dd7bd9 except where runs/closing_signoff.rst is named.

## Targets and results

Figures are at SS (0.63 V, 100 C) for setup and FF for hold, from sign-off's
timing with extracted parasitics unless the row says otherwise. Figures that
rest on the fakeram SRAMs' typical-only model are estimates. The run record
under runs/ says how each figure was made.

| target | limit | measured | run record (runs/) | commit |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | acq_lane PASS, acq_capture PASS; acq_top open (drop at the solver's node, clock-pin slew at 8 pins, clock report) | acq_lane_rebudget.rst, acq_top_closure.rst | 7dd7bd9 |
| core clock | 1.0 GHz at SS | setup: lane +7.7 ps, capture +2.3 ps, top +11.1 ps on the partitions' views; flat across all levels +0.1 ps | as above | 7dd7bd9 |
| hold | met at FF, func and shift | lane +11.7 ps, capture +11.6 ps, top +4.4 ps; flat +4.7 ps | as above | 7dd7bd9 |
| AXI clock | 500 MHz, divided from clk | clk_axi insertion 420.2 ps at SS, spread 36.9 ps, path skew 87.1 ps (flat) | acq_top_closure.rst | 7dd7bd9 |
| grid time at 3 ramp units | 16,700 cycles | 16,421 (24,631 cycles at R = 2) | bench `+test=workload` | 7dd7bd9 |
| cells | about 118,000 (requirements' estimate); planned about 185,000 at synthesis and 174,000 placed | 185,037 at synthesis | first_synthesis.rst | 9c71329 |
| outline | 67,000, 11,400 and 8,400 um² | 64,325, 10,863 and 7,946 um² | as above | 7dd7bd9 |
| utilization | capture 52%, lanes 54% | 54.7%, 56.6% routed (within 3 points) | acq_lane_rebudget.rst | 7dd7bd9 |
| channels | at most 12 um | widest 9.96 um | acq_top_closure.rst | 7dd7bd9 |
| SLVT share | at most 25% of cells | lane 19.9%, capture 19.3%, top 8.5% | as above | 7dd7bd9 |
| hold buffers | under 8% of cell area | lane 2.14%, capture 4.03%, top 6.74% of each level's own cell area | as above | 7dd7bd9 |
| insertion delay | 595 ps clk, 714 ps clk_axi | 465.7 ps and 420.2 ps at SS (flat) | acq_top_closure.rst | 7dd7bd9 |
| skew | 100 ps | clk: spread 264.8 ps (one register on the divider's tap; the rest 339.7 to 431.6 ps), path skew 138.3 ps at SS, open; clk_axi 36.9 and 87.1 ps | as above | 7dd7bd9 |
| IR drop | 1% a partition, 2% top | lane 0.39%, capture 0.38% fed at the top's landings; top 2.54% (VDD) and 2.55% (VSS) at the solver's node, top cells 1.21% and 0.37% | acq_top_closure.rst, doc/power.rst | 7dd7bd9 |
| power | | top 122.4 mW on the workload with the partitions' own runs (lane 21.8 mW each, capture 32.2 mW); estimates, typical-only SRAM models | acq_lane_rebudget.rst | 7dd7bd9 |
| coverage | 90% of lines and branches | 99.7% and 99.3% at the top | bench, in CI | b85a37f |
| mutants | 85% drawn, 70% control | top 100.0% and 95%, lane 93.3% and 90%, capture 93.3% and 100% | tb/README.rst | b85a37f |
| scan | every chain shifts | 24 chains at the top (4 of its own, 4 through capture, 4 through each lane) and 4 in each partition, all flushed on the final netlists | acq_top_closure.rst | 7dd7bd9 |
| four-state reset | no control output unknown after reset | pass on the RTL in Icarus | checks/reset_x.sh, in CI | 7dd7bd9 |

The testbench passes all twelve runs on the RTL and, in each level's gate-level
runs, on the synthesized and the final netlists.

## Closed and open

Closed in this pass:

- The top's DRC in its power via stacks. M8 now runs in 0.6 um straps at a
  1.872 um pitch and each M5-to-M8 stack keeps eight rows of cuts, so its
  M6 pads stay within M6.W.2. `make check-grid-drc` runs the flow's deck on
  the floorplan's grid and finds neither M6.W.2 nor V7.M7.EN.1.
- Slew at the top. The flow and the ECO repair to 290 ps, and no pin is over
  the 0.32 ns limit.
- The divider's enable register is clocked from the divider's tap, and each
  register-file and reply clock gate drives its registers through one
  buffer level, placed among them.
- The lane's rebudget. lres_* went to 620 ps. The inputs were tried at
  770 ps and returned to 670 ps, because their hold buffers at FF broke
  setup at SS (runs/acq_lane_rebudget.rst).
- The hand-off target (`make handoff`), the integration notes, the clock
  report's excerpt generator and the planned cell count.

Open, each with its figure in signoff/pending:

- Static drop at the top: 2.54% (VDD) and 2.55% (VSS) against 2% at the node
  where the sign-off command hangs each partition's current on one point
  of every M5 strap. With the current entering at the landings the top's
  grid meets 2% (doc/power.rst). The row is a 'tool:' row, and
  `make check-ir-share` stands in for it: the top's cells read 1.21% and
  0.37%, and with each partition's own run at most 1.59% a rail against 3%.
- Eight clock pins at the top over the 60 ps clock-slew limit at TT
  (94.5 ps), all on one leaf net whose loads span 129 um. The fix is an ECO
  that splits that leaf.
- The clock report: clk spread 264.8 ps, which is the divider's enable
  register on the divider's tap, and path skew 138.3 ps between the
  sequencer and capture's address registers, because capture's clock pin
  arrives about 20 ps before the lanes' after routing.
- `make signoff` from a clean checkout has not run to its end in one go.
  Release 1.0 is not cut, because the design is not signed off.
- CI's early constraint check reads capture at global placement and the top
  at floorplan, rather than their synthesized netlists, because the shift
  constraints name the scan flip-flops' SE pins, which exist only after the
  scan swap.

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
read_slang, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy. The
sign-off tool `signoff` is required: only its SIGNOFF PASS signs the design
off.

## Use

- `bash .ci/run` is the test command. It runs the model's self-check, sign-off
  of the RTL and testbench (lock, design, bench, coverage, mutants), acq_lane
  through global placement with the floorplan checks, and the early
  constraint check of every level.
- `make final-LEVEL` builds a level to its final database and GDS, ECO
  included, under build/LEVEL/ (`synth-`, `floorplan-`, `place-`, `cts-`,
  `grt-`, `route-` and `abstract-LEVEL` stop earlier). The top builds the
  partitions' views first.
- `make signoff` builds every level from a clean checkout to GDS, runs
  `signoff run` on each level and then the project's own checks: four-state
  reset simulation, scan flush through every chain of every level, flat
  timing with the clock report at SS and FF, channel widths, utilization,
  Vt mix and hold-buffer area. It takes several hours.
- `make project-checks`, `make check-scan-flush-LEVEL` and
  `make check-flat-timing-slow` (or `-fast`) run those checks alone on the
  built databases. `make check-grid-drc` runs the flow's KLayout deck on the
  top's power grid at its floorplan, and `make check-ir-share` adds the
  top's own drop to each partition's from the sign-off runs' files.
- `make handoff` writes the views that chip integration receives (database,
  GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, mode SDCs and a
  manifest) from each level's final database into build/handoff/.
- `python3 model/gen_cases.py` regenerates tests/cases/.
