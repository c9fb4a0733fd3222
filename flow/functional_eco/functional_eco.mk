# RELEASE 1.2: DETECTION THRESHOLD
# A functional ECO on release 1.1's routed top. The frozen sources stay as
# they are; eco/ holds the change as patches, which are applied to a copy
# under build/eco/tree. The copy's RTL is synthesized on its own, and the
# cones that changed are copied into release 1.1's final database.
ECO_HOME ?= build/acq_top_eco
ECO_TREE := build/eco/tree
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch
eco_results = $(ECO_HOME)/results/asap7/acq_top/$(1)
eco_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/acq_top/config.mk WORK_HOME=$(CURDIR)/$(ECO_HOME) \
  NUM_CORES=$(call level_cores,acq_top) 'DONT_USE_CELLS=$(DONT_USE_CELLS)'

.PHONY: eco-tree eco-synth eco-patch eco-route eco-final clean-eco
eco-tree: $(ECO_TREE)/done
eco-synth: $(ECO_HOME)/synth.v
eco-patch: $(ECO_HOME)/patch.txt
eco-route: $(ECO_HOME)/routed.odb
eco-final: $(ECO_HOME)/final.odb

# PATCHED COPY
$(ECO_TREE)/done: $(ECO_HOME)/stamps/tree.sha
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -a rtl tb model tests $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_TREE) -p1 --no-backup-if-mismatch --forward --batch < $$patch || exit 1; \
	done
	touch $@

$(ECO_HOME)/stamps/tree.sha: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(ECO_PATCHES) rtl/*.sv tb/*.sv tb/models/*.sv model/*.py tests/cases/* | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# SYNTHESIS OF THE PATCHED RTL
# The top's own synthesis settings, on the copy's files.
eco_rtl = $(ECO_TREE)/rtl/acq_pkg.sv $(filter-out %/acq_pkg.sv $(addprefix $(ECO_TREE)/,$(PARTITION_RTL_FILES)),\
  $(sort $(wildcard $(ECO_TREE)/rtl/*.sv)))
PARTITION_RTL_FILES = $(wildcard rtl/acq_lane*.sv rtl/acq_capture*.sv rtl/acq_sram_*.sv) \
  rtl/acq_ramp_unit.sv rtl/acq_sine_table.sv

$(ECO_HOME)/synth.v: $(ECO_HOME)/synth.done ;
$(ECO_HOME)/synth.done: $(ECO_TREE)/done $(ECO_HOME)/stamps/synth.sha
	$(eco_orfs) 'VERILOG_FILES=$(eco_rtl)' do-yosys-canonicalize do-yosys do-1_synth
	cmp -s $(call eco_results,base)/1_2_yosys.v $(ECO_HOME)/synth.v || \
	  cp $(call eco_results,base)/1_2_yosys.v $(ECO_HOME)/synth.v
	touch $@

$(ECO_HOME)/stamps/synth.sha: FORCE $(PARTITION_VIEWS)
	@flow/common/stamp.sh $@ flow/acq_top/config.mk "$(top_sections.synth)" \
	  $(ECO_HOME)/stamps/tree.sha constraints/acq_top.flow.sdc constraints/acq_top.ports.tcl $(PARTITION_VIEWS)

# START DATABASE
# The ECO starts only from release 1.1's own top: its final netlist must
# have the MD5 sum that eco/release_1_1.md5 records.
# Each ECO step's inputs are stamped by content, and a step's result keeps
# its date when it comes out the same, so that a build folder kept from an
# earlier checkout is used again.
eco_stamp = { sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new; \
	  cmp -s $@.new $@ && rm $@.new || mv $@.new $@
eco_keep = cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_HOME)/stamps/start.sha: FORCE
	@mkdir -p $(dir $@)
	@$(call eco_stamp,eco/release_1_1.md5 flow/functional_eco/dump_db.tcl)

$(ECO_HOME)/start.dump: build/acq_top/final.odb $(ECO_HOME)/stamps/start.sha
	mkdir -p $(ECO_HOME)
	md5sum -c eco/release_1_1.md5
	DUMP_ODB=$< DUMP_FILE=$@.new openroad -exit -no_init -threads 1 flow/functional_eco/dump_db.tcl \
	  > $(ECO_HOME)/dump.log 2>&1
	$(eco_keep)

# CONE PATCH
ECO_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_*.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
  build/acq_lane/abstract/acq_lane.lef build/acq_capture/abstract/acq_capture.lef

# The slow Liberty of each threshold voltage gives the cells' functions.
ECO_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_*.lib*)

$(ECO_HOME)/stamps/patch.sha: FORCE
	@mkdir -p $(dir $@)
	@$(call eco_stamp,flow/functional_eco/cone_patch.py)

$(ECO_HOME)/patch.txt: $(ECO_HOME)/synth.v build/acq_top/synth.v $(ECO_HOME)/start.dump \
  $(ECO_HOME)/stamps/patch.sha
	python3 flow/functional_eco/cone_patch.py --old build/acq_top/synth.v --new $(ECO_HOME)/synth.v \
	  --database $(ECO_HOME)/start.dump --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) \
	  --out $@.new --report $(ECO_HOME)/patch.rpt
	$(eco_keep)

# EDITS, PLACEMENT, CHAINS, CLOCK LEAVES AND ROUTING
# New registers on a clock gate or clk_axi go to their frozen neighbours'
# centroid, and each clock's new registers are cut into groups by place.
# With ECO_LEAF_JOIN=* each group joins the nearest free frozen leaf of its
# clock. A copied leaf (ECO_LEAF_JOIN empty) hangs a new pin on a frozen
# parent net, and in the third run (runs/release_1_2_eco.rst) that made
# the frozen leaf of u_sequencer.cap_pass 24 ps late with the parent's
# wires kept (ECO_KEEP_CLOCK_WIRES=1) and 31 ps late without.
# A joined leaf keeps its wires, so that the router only adds the new
# branches: routed again whole in run B, clknet_leaf_0_clk_regs went from
# 9.4 to 36.5 fF and cap_pass's clock came 92 ps late. cap_pass and
# cap_claim, on clkbuf_leaf_0_clk_regs, start release 1.1's worst clk pairs
# (path skew 96.8 ps at SS against 100), so that leaf takes no new loads.
ECO_CLOCK_PULL ?= 1
ECO_LEAF_CUT ?= bisect
ECO_KEEP_CLOCK_WIRES ?= 1
ECO_LEAF_JOIN ?= *
ECO_LEAF_AVOID ?= clkbuf_leaf_0_clk_regs
# Untouched clock nets keep their wires as FIXED paths through the edit's
# route and the repair sessions (flow/functional_eco/route_held.tcl). With
# every untouched start net held (start), the fifth run's route still had
# 99 violations after 12 iterations, down by 6 an iteration, and was
# stopped; ECO_ROUTE_END_ITER caps the edit's route for such a trial.
ECO_HOLD_WIRES ?= clock
ECO_ROUTE_END_ITER ?=

# Each route is followed by up to three rounds that release the held nets
# beside any violation left and route again.
eco_clean = for round in 1 2 3; do \
	  rm -f $(ECO_HOME)/clean.done; \
	  [ -s $(2) ] || break; \
	  $(eco_orfs) FLOW_VARIANT=$(1) run RUN_SCRIPT=flow/functional_eco/route_clean.tcl \
	    RUN_LOG_NAME_STEM=6_eco_clean_$(3)_$${round} ECO_CLEAN_ODB=$(call eco_results,$(1))/6_1_fill.odb \
	    ECO_CLEAN_DRC=$(2) ECO_CLEAN_DONE=$(ECO_HOME)/clean.done || exit 1; \
	  [ -e $(ECO_HOME)/clean.done ] && break; \
	done

# The result is the patch variant's 6_1_fill, which the final report
# extracts for the repair sessions.
$(ECO_HOME)/stamps/route.sha: FORCE
	@mkdir -p $(dir $@)
	@$(call eco_stamp,flow/functional_eco/apply.tcl flow/functional_eco/route_held.tcl \
	  flow/functional_eco/hold_wires.tcl flow/functional_eco/route_clean.tcl flow/acq_top/config.mk,\
	  $(ECO_CLOCK_PULL) $(ECO_LEAF_CUT) $(ECO_KEEP_CLOCK_WIRES) $(ECO_LEAF_JOIN) $(ECO_LEAF_AVOID) $(ECO_HOLD_WIRES) $(ECO_ROUTE_END_ITER))

$(ECO_HOME)/routed.odb: $(ECO_HOME)/patch.txt build/acq_top/final.odb $(ECO_HOME)/stamps/route.sha
	mkdir -p $(call eco_results,patch)
	cp build/acq_top/results/asap7/acq_top/eco/6_1_fill.sdc $(call eco_results,patch)/6_1_fill.sdc
	$(eco_orfs) FLOW_VARIANT=patch run RUN_SCRIPT=flow/functional_eco/apply.tcl RUN_LOG_NAME_STEM=6_eco_apply \
	  ECO_START_ODB=build/acq_top/final.odb ECO_PATCH=$(ECO_HOME)/patch.txt \
	  ECO_CLOCK_PULL=$(ECO_CLOCK_PULL) ECO_LEAF_CUT=$(ECO_LEAF_CUT) ECO_KEEP_CLOCK_WIRES=$(ECO_KEEP_CLOCK_WIRES) 'ECO_LEAF_JOIN=$(ECO_LEAF_JOIN)' \
	  'ECO_LEAF_AVOID=$(ECO_LEAF_AVOID)' ECO_HOLD_WIRES=$(ECO_HOLD_WIRES) ECO_ROUTE_END_ITER=$(ECO_ROUTE_END_ITER)
	$(call eco_clean,patch,$(ECO_HOME)/reports/asap7/acq_top/patch/functional_eco_drc.rpt,apply)
	$(eco_orfs) FLOW_VARIANT=patch do-6_report
	cp $(call eco_results,patch)/6_final.odb $@

# REPAIR
# The top's own ECO sessions (flow/common/eco.tcl), slow, fast, then slow
# again, on the patched database. Only the new cells may be sized, since
# every start cell carries dont_touch, and new hold and slew buffers are
# new cells. The first session balances the clock leaves, new ones
# included, on the routed extraction. Setup repair only sizes: with every
# move allowed, run G's first session stopped with ODB-0373 when a move
# connected a pin to a dont_touch start net (run F's sized only and got
# through).
ECO_SESSIONS.functional := slow fast slow
$(ECO_HOME)/stamps/repair.sha: FORCE
	@mkdir -p $(dir $@)
	@$(call eco_stamp,flow/common/eco.tcl flow/functional_eco/balance.tcl flow/acq_top/clock_balance.tcl \
	  flow/functional_eco/route_clean.tcl flow/functional_eco/release_held.tcl flow/functional_eco/route_held.tcl \
	  flow/functional_eco/hold_wires.tcl constraints/acq_top.flow.sdc flow/common/eco.mk flow/functional_eco/functional_eco.mk,\
	  $(ECO_SESSIONS.functional) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN.acq_top))

$(ECO_HOME)/eco.odb: $(ECO_HOME)/routed.odb $(ECO_HOME)/stamps/repair.sha
	input=$<; spef=$(call eco_results,patch)/6_final.spef; session=0; \
	for corners in $(ECO_SESSIONS.functional); do \
	  session=$$((session + 1)); \
	  if [ $$session -gt 1 ]; then \
	    $(eco_orfs) FLOW_VARIANT=eco do-6_report || exit 1; \
	    spef=$(call eco_results,eco)/6_final.spef; \
	  fi; \
	  $(eco_orfs) FLOW_VARIANT=eco CORNERS=$$corners \
	    run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco_$${session}_$$corners \
	    ECO_ODB=$$input ECO_SPEF=$$spef ECO_SDC=constraints/acq_top.flow.sdc \
	    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN.acq_top) \
	    ECO_REPAIR_DESIGN=1 ECO_RELEASE_PINS= \
	    "ECO_CLOCK_BALANCE=$$([ $$session -eq 1 ] && echo flow/functional_eco/balance.tcl)" \
	    ECO_SETUP_SEQUENCE=sizeup || exit 1; \
	  $(call eco_clean,eco,$(ECO_HOME)/reports/asap7/acq_top/eco/5_route_drc.rpt,$${session}); \
	  input=$(call eco_results,eco)/6_1_fill.odb; \
	done
	$(eco_orfs) FLOW_VARIANT=eco run RUN_SCRIPT=flow/functional_eco/release_held.tcl RUN_LOG_NAME_STEM=6_eco_release \
	  ECO_CLEAN_ODB=$(call eco_results,eco)/6_1_fill.odb
	$(eco_orfs) FLOW_VARIANT=eco do-6_report do-gds
	cp $(call eco_results,eco)/6_final.odb $@

$(ECO_HOME)/final.odb: $(ECO_HOME)/eco.odb
	for ext in spef gds v; do \
	  cp $(call eco_results,eco)/6_final.$$ext $(ECO_HOME)/final.$$ext; \
	done
	cp $(call eco_results,eco)/6_final.odb $@

$(ECO_HOME)/final.gds $(ECO_HOME)/final.spef $(ECO_HOME)/final.v: $(ECO_HOME)/final.odb
	test -s $@

clean-eco:
	rm -rf $(ECO_HOME) build/eco

# CLOCK REPORT AND FLAT TIMING
# The project's flat session on the ECO'd top and the partitions' final
# netlists, one corner and mode per session. Each judges setup and hold,
# since the targets hold at SS with hold at FF as well, in both modes. The
# func sessions write the clock report, whose skew limit the ECO must meet
# before its sign-off runs.
ECO_FLAT_CHECKS := $(foreach corner,slow fast,$(foreach mode,func shift,check-eco-flat-timing-$(corner)-$(mode)))
.PHONY: $(ECO_FLAT_CHECKS)
$(ECO_FLAT_CHECKS): check-eco-flat-timing-%: $(ECO_HOME)/final.odb
	FLAT_NETLIST_acq_top=$(ECO_HOME)/final.v FLAT_SPEF_acq_top=$(ECO_HOME)/final.spef \
	  FLAT_WORK=build/checks/eco/flat_timing FLAT_SIDES='setup hold' \
	  checks/flat_timing.sh $(subst -, ,$*)

# PROJECT CHECKS
eco_reset_x_files = $(ECO_TREE)/rtl/acq_pkg.sv $(filter-out %/acq_pkg.sv,$(sort $(wildcard $(ECO_TREE)/rtl/*.sv)))

.PHONY: eco-checks check-eco-reset-x check-eco-scan-flush check-eco-vt-mix check-eco-hold-buffers \
  check-eco-channels check-eco-grid-drc check-eco-ir-share
eco-checks: check-eco-reset-x check-eco-scan-flush check-eco-vt-mix check-eco-hold-buffers \
  check-eco-channels check-eco-grid-drc check-eco-ir-share $(ECO_FLAT_CHECKS)

check-eco-reset-x: $(ECO_TREE)/done
	RESET_X_FILES='$(eco_reset_x_files)' RESET_X_WORK=build/checks/eco/reset_x checks/reset_x.sh

check-eco-scan-flush: $(ECO_HOME)/final.odb
	SCAN_ODB=$(ECO_HOME)/final.odb SCAN_WORK=build/checks/eco/scan_flush \
	  checks/scan_flush.sh acq_top $(scan_partitions.acq_top)

check-eco-vt-mix: $(ECO_HOME)/final.odb
	CHECK_ODB=$(ECO_HOME)/final.odb checks/odb_check.sh vt_mix

check-eco-hold-buffers: $(ECO_HOME)/final.odb
	CHECK_ODB=$(ECO_HOME)/final.odb checks/odb_check.sh hold_buffers

check-eco-channels: $(ECO_HOME)/final.odb
	CHANNEL_LIMIT=12 CHECK_ODB=$(ECO_HOME)/final.odb checks/odb_check.sh channels

check-eco-grid-drc: $(ECO_HOME)/final.odb
	GRID_ODB=$(ECO_HOME)/final.odb checks/grid_drc.sh

# The drop shares read the ECO's own sign-off run at the top, beside the
# partitions' runs.
check-eco-ir-share:
	rm -rf build/checks/eco/runs
	mkdir -p build/checks/eco/runs
	ln -s ../../../signoff/acq_top_eco build/checks/eco/runs/acq_top
	ln -s ../../../signoff/acq_lane build/checks/eco/runs/acq_lane
	ln -s ../../../signoff/acq_capture build/checks/eco/runs/acq_capture
	IR_RUNS=build/checks/eco/runs checks/ir_share.py

# SIGN-OFF
# Its own configuration, after the partitions' runs, which its levels
# check reads. The flat sessions, with the clock report, and the frozen
# table's comparison run first; the sign-off runs whatever they give, and
# the target fails if any of the three failed.
.PHONY: signoff-acq_top_eco
signoff-acq_top_eco: $(ECO_HOME)/final.odb $(ECO_TREE)/done
	mkdir -p build/logs
	rm -f build/logs/signoff_acq_top_eco.status
	failed=0; \
	$(MAKE) --no-print-directory -k $(ECO_FLAT_CHECKS) check-eco-frozen-table || failed=1; \
	if $(call signoff_level,acq_top_eco); then :; else failed=1; fi; \
	if [ $$failed -eq 0 ]; then echo pass; else echo fail; fi > build/logs/signoff_acq_top_eco.status
	grep -qx pass build/logs/signoff_acq_top_eco.status

# CI
# The patched bench on the patched RTL, with the release 1.2 design
# description.
eco_ci_checks := lock,design,bench
.PHONY: ci-signoff-eco
ci-signoff-eco: $(ECO_TREE)/done
	mkdir -p build
	$(call signoff_run,signoff/acq_top_eco.toml,build/so_ci_eco,--only $(eco_ci_checks))

.PHONY: eco-model-test
eco-model-test: $(ECO_TREE)/done
	python3 $(ECO_TREE)/model/test_model.py

# FROZEN EXCEPTIONS
# The configuration includes the committed table; the build writes it
# afresh from its own databases and fails if the two differ.
$(ECO_HOME)/final.dump: $(ECO_HOME)/final.odb
	DUMP_ODB=$< DUMP_FILE=$@.new openroad -exit -no_init -threads 1 flow/functional_eco/dump_db.tcl \
	  > $(ECO_HOME)/final_dump.log 2>&1
	mv $@.new $@

$(ECO_HOME)/frozen.toml: $(ECO_HOME)/final.dump $(ECO_HOME)/start.dump flow/functional_eco/frozen_exceptions.py
	python3 flow/functional_eco/frozen_exceptions.py --start $(ECO_HOME)/start.dump --final $(ECO_HOME)/final.dump \
	  --swept $(call eco_results,patch)/functional_eco_removed.txt --out $@.new
	mv $@.new $@

.PHONY: check-eco-frozen-table
check-eco-frozen-table: $(ECO_HOME)/frozen.toml
	cmp $< signoff/acq_top_eco.frozen.toml || \
	  { echo "signoff/acq_top_eco.frozen.toml differs from this build's $<"; exit 1; }
