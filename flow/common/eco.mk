# Capture joined the ECO levels when its 0.312 um straps at a 2.7 um pitch
# (commit beca852) left one endpoint 9.0 ps short at SS in its sign-off,
# behind an RVT NAND2x1 that took 123 ps on a 0.088 ns input edge.
ECO_LEVELS := acq_lane acq_capture acq_top

# The top's ECO runs one session a corner, slow, fast, then slow again,
# each on the last one's database. With both loaded, clk_axi takes the
# slow latency up to the divider at the fast corner too, which hides some
# hold misses and invents others. The slow sessions also repair slew, which
# the routed top broke on 21 pins at SS (0.37 ns against 0.32), and the
# last one catches the slew of the fast session's hold buffers (0.34 ns on
# a lane result input).
ECO_SESSIONS.acq_top := slow fast slow
# The lane's sessions keep both corners loaded, so that hold repair sees
# setup at SS. Its fast session alone put hold buffers on the inputs
# that broke their setup by 88 ps.
ECO_REPAIR_DESIGN.acq_top := 1
# The top's first session balances the top's clock leaves and gated
# branches on the routed extraction before it repairs (the reasons are in
# the script). The later sessions time and repair the result.
ECO_CLOCK_BALANCE.acq_top := flow/acq_top/clock_balance.tcl
# The script is hashed with the top's ECO stage (top_files.eco in
# flow/acq_top/top.mk), so that a change to it reruns the ECO alone.
top_files.eco += $(ECO_CLOCK_BALANCE.acq_top)
# The lane's ECO repairs slew and may buffer for setup. In the build of
# commit 67d4016 its routed database had 14 pins at 0.326 ns against the
# 0.32 ns limit at SS, and sizing alone left one rotation-multiply path
# 5.8 ps short at sign-off, all of it SLVT already, with its launch clock
# 48 ps after its capture clock.
# Buffers and clones that the first session adds have no wires yet, so the
# second session repairs again on the extraction of the rerouted database:
# with one session the ECO read +15.1 ps and sign-off -3.1 ps, behind a
# cloned BUFx8 (build of commit 67d4016 with this ECO).
ECO_REPAIR_DESIGN.acq_lane := 1
ECO_SETUP_SEQUENCE.acq_lane :=
ECO_SESSIONS.acq_lane := all all
# Setup is repaired by sizing and Vt swaps alone unless a level says
# otherwise above, and a level's own moves serve only its first session:
# buffering in the lane's second session stopped with RSZ-0074 (a net
# whose global route reached one of its two pins).
ECO_SETUP_SEQUENCE := sizeup
eco_first_sequence = $(if $(filter undefined,$(origin ECO_SETUP_SEQUENCE.$(1))),$(ECO_SETUP_SEQUENCE),$(ECO_SETUP_SEQUENCE.$(1)))

# Repair margins in ps over the routed database's own extraction. Rerouting
# the touched nets moves slack by a few ps either way.
ECO_SETUP_MARGIN := 15
ECO_HOLD_MARGIN := 5
# Flat timing read hold on the FFT inputs into capture 9 ps worse than the
# top's ECO did through capture's timing view (-4.0 against +5.2 ps at FF).
ECO_HOLD_MARGIN.acq_top := 15
# The top's repair before routing keeps the FFT input nets untouched, so
# that no hold buffer takes their setup time. With the partitions' views
# written at the clock port's edge, the routed top reads hold on them at
# FF at -5.7 ps on 19 pins, and setup at SS at 86 to 108 ps there (build
# of commit 3f85227), so the ECO may repair them.
ECO_RELEASE_PINS.acq_top := fft_* u_capture/fft_*

stage_files.eco = flow/common/eco.tcl flow/common/eco.mk $(call constraint_files,$(1))
stage_sections.eco = TIMING CORNERS

# The ECO reads the finished database and its extraction, and writes the
# eco variant's 6_1_fill, from which ORFS makes the final report and GDS.
# A later session reads the extraction of the session before it, so that
# the wires of new hold buffers are seen.
define eco_rules
.PHONY: eco-$(1)
eco-$(1): build/$(1)/eco.odb

build/$(1)/eco.odb: build/$(1)/finish.odb build/$(1)/stamps/eco.sha
	input=$$<; spef=$(call results,$(1))/6_final.spef; session=0; \
	for corners in $(or $(ECO_SESSIONS.$(1)),all); do \
	  session=$$$$((session + 1)); \
	  if [ $$$$session -gt 1 ]; then \
	    $(call orfs,$(1)) FLOW_VARIANT=eco do-6_report || exit 1; \
	    spef=build/$(1)/results/asap7/$(1)/eco/6_final.spef; \
	  fi; \
	  $(call orfs,$(1)) FLOW_VARIANT=eco $$$$([ $$$$corners = all ] || echo CORNERS=$$$$corners) \
	    run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco_$$$${session}_$$$$corners \
	    ECO_ODB=$$$$input ECO_SPEF=$$$$spef ECO_SDC=constraints/$(1).flow.sdc \
	    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(or $(ECO_HOLD_MARGIN.$(1)),$(ECO_HOLD_MARGIN)) \
	    ECO_REPAIR_DESIGN=$(or $(ECO_REPAIR_DESIGN.$(1)),0) 'ECO_RELEASE_PINS=$(ECO_RELEASE_PINS.$(1))' \
	    "ECO_CLOCK_BALANCE=$$$$([ $$$$session -eq 1 ] && echo '$(ECO_CLOCK_BALANCE.$(1))')" \
	    "ECO_SETUP_SEQUENCE=$$$$([ $$$$session -eq 1 ] && echo '$(call eco_first_sequence,$(1))' || echo sizeup)" || exit 1; \
	  input=build/$(1)/results/asap7/$(1)/eco/6_1_fill.odb; \
	done
	$(call orfs,$(1)) FLOW_VARIANT=eco do-6_report do-gds
	cp build/$(1)/results/asap7/$(1)/eco/6_final.odb $$@
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_rules,$(level))))
