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

![The routed top of the clean build: capture on the west, the four lanes, the top strip along the north edge and the broadcast channel between the lane rows](runs/acq_top_clean.png)

The picture is the final GDS of the clean build's top, with the
partitions' layouts merged in, drawn by `flow/common/gds_picture.py` with
the M8 and M9 power straps left out. The SRAMs are the black blocks: four
in capture on the west and one in each lane, mirrored in the south row.
Pictures of each partition are in runs/.

Release 1.0 is the clean build of commit 1bd3eef with the documents of the
commit that carries this README (tagged release-1.0 in the repository; the
tag marked commit 3f1fbf0 before). The commits between them change only
documents, run records and signoff/pending. **The design is not signed
off**: the sign-off command gives SIGNOFF PASS at acq_lane and acq_capture
and SIGNOFF OPEN at acq_top, whose only open item is the static drop, held
open by two 'tool:' rows. Every project check passes.

`signoff run --release` on the clean build gives PASS at acq_lane and
acq_capture and FAIL at acq_top, on the static drop alone (runs/clean_signoff.rst).

The figures come from the clean build: one `make -j2 signoff` of commit
1bd3eef in a fresh clone on an empty build folder, which ran to its end in
one go on 2026-12-23 (runs/clean_signoff.rst).

## Targets and results

Figures are at SS (0.63 V, 100 C) for setup and FF for hold, from sign-off's
timing with extracted parasitics unless the row says otherwise. Figures that
rest on the fakeram SRAMs' typical-only model are estimates. The run record
under runs/ says how each figure was made. "clean build" is the build of
runs/clean_signoff.rst (commit 1bd3eef).

| target | limit | measured | run record (runs/) | commit |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | acq_lane PASS, acq_capture PASS; acq_top OPEN (28 items pass; the static drop at the solver's single node is open as a 'tool:' row) | clean_signoff.rst | 1bd3eef |
| core clock | 1.0 GHz at SS | setup: lane +7.7 ps, capture +2.3 ps, top +23.3 ps on the partitions' views; flat across all levels +6.9 ps | clean_signoff.rst | 1bd3eef |
| hold | met at FF, func and shift | lane +11.7 ps, capture +11.6 ps, top +5.1 ps; flat +11.6 ps | clean_signoff.rst | 1bd3eef |
| AXI clock | 500 MHz, divided from clk | clk_axi insertion 412.7 ps at SS, spread 33.2 ps, path skew 85.8 ps (flat) | clean_signoff.rst | 1bd3eef |
| grid time at 3 ramp units | 16,700 cycles | 16,421 (24,631 cycles at R = 2) | bench `+test=workload` | 7dd7bd9 |
| cells | about 118,000 (requirements' estimate); planned about 185,000 at synthesis and 174,000 placed | 185,037 at synthesis | first_synthesis.rst | 9c71329 |
| outline | 67,000, 11,400 and 8,400 um² | 64,325, 10,863 and 7,946 um² | clean_signoff.rst | 1bd3eef |
| utilization | capture 52%, lanes 54% | 54.7%, 56.6% routed (within 3 points) | clean_signoff.rst | 1bd3eef |
| channels | at most 12 um | widest 9.96 um | clean_signoff.rst | 1bd3eef |
| SLVT share | at most 25% of cells | lane 19.9%, capture 19.3%, top 9.5% | clean_signoff.rst | 1bd3eef |
| hold buffers | under 8% of cell area | lane 2.14%, capture 4.03%, top 6.66% of each level's own cell area | clean_signoff.rst | 1bd3eef |
| insertion delay | 595 ps clk, 714 ps clk_axi | clk 414.9 ps and clk_axi 412.7 ps at SS (flat) | clean_signoff.rst | 1bd3eef |
| skew | 100 ps | clk: spread 30.7 ps and path skew 99.0 ps at SS, 39.2 and 88.4 ps at FF; clk_axi 33.2 and 85.8 ps at SS, 30.4 and 71.8 ps at FF (flat, SRAM pins included) | clean_signoff.rst | 1bd3eef |
| IR drop | 1% a partition, 2% top | lane and capture pass in their own runs; top 2.54% (VDD) and 2.55% (VSS) at the solver's node, open as a 'tool:' row; check-ir-share passes at 1.59% (VDD) and 0.79% (VSS) at most, top cells plus each partition's own run | clean_signoff.rst, doc/power.rst | 1bd3eef |
| power | | top 122.5 mW on the workload, lane 21.8 mW each, capture 32.3 mW; estimates, typical-only SRAM models | clean_signoff.rst | 1bd3eef |
| coverage | 90% of lines and branches | 99.7% and 99.3% at the top | bench, in CI | b85a37f |
| mutants | 85% drawn, 70% control | top 100.0% and 95%, lane 93.3% and 90%, capture 93.3% and 100% | tb/README.rst | b85a37f |
| scan | every chain shifts | 24 chains at the top (4 of its own, 4 through capture, 4 through each lane) and 4 in each partition, all flushed on the final netlists | clean_signoff.rst | 1bd3eef |
| four-state reset | no control output unknown after reset | pass on the RTL in Icarus | checks/reset_x.sh, clean_signoff.rst | 1bd3eef |

The testbench passes all twelve runs on the RTL and, in each level's gate-level
runs, on the synthesized and the final netlists.

## Closed and open

Closed in the clean build:

- `make signoff` ran to its end in one go from a clean checkout (commit
  1bd3eef, 02:41 to 07:39 UTC), and every project check passed: four-state
  reset, scan flush through all 24 top chains and each partition's 4, flat
  timing with the clock report at SS and FF, channels, utilization, Vt mix,
  hold-buffer area, the grid's DRC and the IR share.
- Clock skew: clk path skew 99.0 ps at SS and 88.4 ps at FF (110.1 and
  105.8 ps in the release build). Capture's tap now stands beside its
  clock pin, whose edge fell from 90 ps to 19.0 ps at SS, and the top's
  registers are aimed 12 ps earlier, so that the three levels' sinks arrive
  within 7 ps of each other at SS. The SS figure leaves 1.0 ps.
- Every level's sign-off item but the top's static drop passes.
- The hand-off views (`make handoff`), the integration notes, the clock
  report's excerpt (doc/clocking.rst) and the partition budgets with each
  boundary's flat slack (doc/partition_budgets.rst) come from the clean
  build.

Open:

- Static drop at the top (in signoff/pending): 2.54% (VDD) and 2.55% (VSS)
  against 2% at the node where the sign-off command hangs each partition's
  current on one point of every M5 strap. With the current entering at the
  landings the top's grid meets 2% (doc/power.rst). The rows are 'tool:'
  rows, tried again on signoff 1.6d with the same figures, and `make
  check-ir-share` stands in for them: it passes at 1.59% (VDD) and 0.79%
  (VSS) at most, the top's cells plus each partition's own run.
- The margins are thin: clk path skew at SS 1.0 ps, capture's setup
  +2.3 ps, the top's hold through the partitions' views +5.1 ps.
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
