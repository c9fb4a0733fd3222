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

![The routed top of the release build: capture on the west, the four lanes, the top strip along the north edge and the broadcast channel between the lane rows](runs/acq_top_release.png)

The picture is the final GDS of the release build's top, with the
partitions' layouts merged in, drawn by `flow/common/gds_picture.py` with
the M8 and M9 power straps left out. The SRAMs are the black blocks: four
in capture on the west and one in each lane, mirrored in the south row.
Pictures of each partition are in runs/.

Release 1.0 is the build of commit b6da044 with the documents of the commit that carries this README (tagged release-1.0 in the repository); the commits between them change only documents, records, signoff/pending and the clock report's excerpt generator. **The design is not signed off**: the
sign-off command gives SIGNOFF PASS at acq_lane and acq_capture and
SIGNOFF OPEN at acq_top, and two of the project's own checks fail.
The open items are listed below, each with its best figure and cause.

`signoff run --release` on the release build gives PASS at acq_lane and
acq_capture and FAIL at acq_top, whose only failed item is the static
drop (runs/release_signoff.rst).

The figures come from the release build: a clean `make -j2 signoff` of
commit 3f85227, whose top ECO and later steps ran again in the same build
after commit b6da044 changed the ECO (runs/release_signoff.rst).

## Targets and results

Figures are at SS (0.63 V, 100 C) for setup and FF for hold, from sign-off's
timing with extracted parasitics unless the row says otherwise. Figures that
rest on the fakeram SRAMs' typical-only model are estimates. The run record
under runs/ says how each figure was made. "release build" is the build of
runs/release_signoff.rst (commits 3f85227 and b6da044).

| target | limit | measured | run record (runs/) | commit |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | acq_lane PASS, acq_capture PASS; acq_top OPEN (28 items pass; the static drop at the solver's single node is open as a 'tool:' row) | release_signoff.rst | b6da044 |
| core clock | 1.0 GHz at SS | setup: lane +7.7 ps, capture +2.3 ps, top +17.2 ps on the partitions' views; flat across all levels +0.2 ps | release_signoff.rst | b6da044 |
| hold | met at FF, func and shift | lane +11.7 ps, capture +11.6 ps, top +12.8 ps; flat +8.8 ps | release_signoff.rst | b6da044 |
| AXI clock | 500 MHz, divided from clk | clk_axi insertion 416.2 ps at SS, spread 30.5 ps, path skew 83.6 ps (flat) | release_signoff.rst | b6da044 |
| grid time at 3 ramp units | 16,700 cycles | 16,421 (24,631 cycles at R = 2) | bench `+test=workload` | 7dd7bd9 |
| cells | about 118,000 (requirements' estimate); planned about 185,000 at synthesis and 174,000 placed | 185,037 at synthesis | first_synthesis.rst | 9c71329 |
| outline | 67,000, 11,400 and 8,400 um² | 64,325, 10,863 and 7,946 um² | release_signoff.rst | b6da044 |
| utilization | capture 52%, lanes 54% | 54.7%, 56.6% routed (within 3 points) | release_signoff.rst | b6da044 |
| channels | at most 12 um | widest 9.96 um | release_signoff.rst | b6da044 |
| SLVT share | at most 25% of cells | lane 19.9%, capture 19.3%, top 8.2% | release_signoff.rst | b6da044 |
| hold buffers | under 8% of cell area | lane 2.14%, capture 4.03%, top 7.83% of each level's own cell area | release_signoff.rst | b6da044 |
| insertion delay | 595 ps clk, 714 ps clk_axi | clk 441.6 ps and clk_axi 416.2 ps at SS (flat) | release_signoff.rst | b6da044 |
| skew | 100 ps | clk: spread 54.2 ps and path skew 110.1 ps at SS, 64.4 and 105.8 ps at FF, open; clk_axi 30.5 and 83.6 ps at SS, 27.6 and 70.0 ps at FF | release_signoff.rst | b6da044 |
| IR drop | 1% a partition, 2% top | lane and capture pass in their own runs; top 2.54% (VDD) and 2.55% (VSS) at the solver's node, open as a 'tool:' row; check-ir-share passes at 1.59% (VDD) and 0.79% (VSS) at most, top cells plus each partition's own run | release_signoff.rst, doc/power.rst | b6da044 |
| power | | top 122.4 mW on the workload, lane 21.8 mW each, capture 32.3 mW; estimates, typical-only SRAM models | release_signoff.rst | b6da044 |
| coverage | 90% of lines and branches | 99.7% and 99.3% at the top | bench, in CI | b85a37f |
| mutants | 85% drawn, 70% control | top 100.0% and 95%, lane 93.3% and 90%, capture 93.3% and 100% | tb/README.rst | b85a37f |
| scan | every chain shifts | 24 chains at the top (4 of its own, 4 through capture, 4 through each lane) and 4 in each partition, all flushed on the final netlists | release_signoff.rst | b6da044 |
| four-state reset | no control output unknown after reset | pass on the RTL in Icarus | checks/reset_x.sh, release_signoff.rst | b6da044 |

The testbench passes all twelve runs on the RTL and, in each level's gate-level
runs, on the synthesized and the final netlists.

## Closed and open

Closed in the release build:

- Flat hold at FF: +8.8 ps, from -3.8 ps on capture's fft_data inputs. The
  partitions' timing views were written with an ideal (0 ps) edge at their
  clock port, so the top read hold through them about 9 ps better than
  flat timing did. The views now carry a clock edge of 40, 30 and 25 ps at
  SS, TT and FF, and the top's ECO may put hold buffers on the FFT inputs.
  The flat clock report prints the measured edge at each partition clock
  pin beside the views' figure: 22 to 31 ps at the lanes.
- Every level's sign-off item but the top's static drop passes, and every
  other project check passes: four-state reset, scan flush, flat setup,
  channels, utilization, Vt mix, hold-buffer area and the grid's DRC.
- The hand-off views (`make handoff`), the integration notes, the clock
  report's excerpt (doc/clocking.rst) and the partition budgets with each
  boundary's flat slack (doc/partition_budgets.rst) come from the release
  build.

Open (the first two stand in signoff/pending with their figures):

- Static drop at the top: 2.54% (VDD) and 2.55% (VSS) against 2% at the node
  where the sign-off command hangs each partition's current on one point
  of every M5 strap. With the current entering at the landings the top's
  grid meets 2% (doc/power.rst). The rows are 'tool:' rows, tried again
  on signoff 1.6d with the same figures, and `make check-ir-share` stands in
  for them: it passes at 1.59% (VDD) and 0.79% (VSS) at most, the top's
  cells plus each partition's own run.
- Clock skew: clk path skew 110.1 ps at SS and 105.8 ps at FF against
  100 ps. At FF capture's sinks arrive about 38 ps after the top's, because
  capture's clock pin sees a 90 ps edge from a tap that drives half the
  broadcast channel (the lanes' pins see 22 to 31 ps). At SS the worst pairs
  are the reset synchroniser and the east branch's peak-search registers
  against the lanes. Four attempts have missed the target; a tap buffer
  beside capture's pin is the next fix, and it has not been built.
- `make signoff` has not run to its end in one go from a clean checkout:
  the release build was stopped once to change the top's ECO, and its top
  was finished in the same build (runs/release_signoff.rst).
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
