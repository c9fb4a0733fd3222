FLOW_HOME ?= /opt/orfs/flow
# Thread count of each level's flow. Placement and routing repeat exactly
# only at a fixed count, so each level keeps its own.
NUM_CORES ?= 4
NUM_CORES.acq_lane := 8
NUM_CORES.acq_top := 8
level_cores = $(or $(NUM_CORES.$(1)),$(NUM_CORES))

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

LEVELS := acq_lane acq_capture

# Each level synthesizes the files that its design description lists, so a
# change of another level's RTL leaves it alone.
level_rtl = $(or $(shell jq -r '.files[]' designs/$(1).json),$(error no RTL files listed in designs/$(1).json))

# The platform sets DONT_USE_CELLS itself, so the list goes on make's command
# line. DFFHQx4 has no scan twin, and the scan swap needs DFFHQN flops.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# A level's stages run in order, so that make -j builds levels side by side
# without starting a stage before the one it reads.
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
  NUM_CORES=$(call level_cores,$(1)) 'DONT_USE_CELLS=$(DONT_USE_CELLS)'
results = build/$(1)/results/asap7/$(1)/base

# The top's views of each partition come from this stage's database: gp,
# placed, cts, grt or final. Those of the routed database (final) read its
# extracted parasitics; the others estimate them.
ABSTRACT_STAGE ?= final
stage_odb = $(if $(filter gp,$(2)),$(call results,$(1))/3_3_place_gp.odb,build/$(1)/$(2).odb)
stage_spef = $(if $(filter final,$(2)),build/$(1)/final.spef)
tree_built = $(if $(filter gp placed,$(1)),0,1)

.PHONY: all ci-place check-floorplan clean FORCE
all: $(addprefix abstract-,$(LEVELS))

# HAND-OFF
# The hand-off is release 1.2's: the partitions' final databases and the
# ECO'd top's, read as one build through a folder of links. HANDOFF_BUILD=build
# gives release 1.1's.
HANDOFF_BUILD ?= build/release_1_2
ifeq ($(HANDOFF_BUILD),build/release_1_2)
$(shell mkdir -p build/release_1_2 && for level in acq_lane acq_capture; do \
  ln -sfn ../$$level build/release_1_2/$$level; done && ln -sfn ../acq_top_eco build/release_1_2/acq_top)
endif

-include flow/acq_top/top.mk
-include flow/common/eco.mk
-include flow/common/handoff.mk
include checks/checks.mk
include checks/scan.mk
-include flow/functional_eco/functional_eco.mk

# STAGE INPUTS
# A stage reruns when the content of its inputs changes: its files, and the
# sections of the level's config.mk that belong to it. The stamp keeps its
# date until that content changes.
constraint_files = constraints/$(1).flow.sdc $(wildcard constraints/$(1).ports.tcl) \
  constraints/acq_partition.tcl
stage_files.synth = $(call level_rtl,$(1)) $(call constraint_files,$(1))
stage_files.floorplan = $(wildcard flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl) \
  flow/common/pdn.tcl flow/common/scan_swap.tcl flow/common/parasitics.tcl \
  $(call constraint_files,$(1))
stage_files.place = flow/common/scan_stitch.tcl flow/common/supply_connect.tcl
stage_files.cts = flow/common/cts.tcl flow/common/post_cts.tcl $(call constraint_files,$(1))
stage_files.grt = flow/common/supply_connect.tcl
stage_files.abstract = flow/common/abstract.tcl $(call constraint_files,$(1)) \
  $(call stage_odb,$(1),$(ABSTRACT_STAGE)) $(call stage_spef,$(1),$(ABSTRACT_STAGE))
stage_sections.synth = SYNTHESIS
stage_sections.floorplan = TIMING CORNERS FLOORPLAN
stage_sections.place = PLACEMENT
stage_sections.cts = CLOCK TREE
stage_sections.grt = GLOBAL ROUTE
stage_files.route = flow/common/supply_connect.tcl
stage_sections.route = GLOBAL ROUTE DETAILED ROUTE
stage_sections.abstract = TIMING CORNERS TIMING VIEWS

# PER LEVEL RULES
define level_rules
.PHONY: synth-$(1) floorplan-$(1) place-$(1) gp-$(1) cts-$(1) grt-$(1) route-$(1) finish-$(1) final-$(1) \
  abstract-$(1) clock-report-$(1) picture-$(1) clean-$(1)
synth-$(1): build/$(1)/synth.v
floorplan-$(1): $(call results,$(1))/2_floorplan.odb
place-$(1): build/$(1)/placed.odb
gp-$(1): $(call results,$(1))/3_3_place_gp.odb
cts-$(1): build/$(1)/cts.odb
grt-$(1): build/$(1)/grt.odb
route-$(1): build/$(1)/route.odb
finish-$(1): build/$(1)/finish.odb
final-$(1): build/$(1)/final.odb
abstract-$(1): build/$(1)/abstract/$(1).lef \
  $(foreach corner,slow typical fast,build/$(1)/abstract/$(1)_$(corner).lib)

# The netlist is replaced only when its content changes, so that an RTL
# edit that synthesis drops (an assertion) reruns nothing after it.
build/$(1)/synth.v: build/$(1)/synth.done ;
build/$(1)/synth.done: build/$(1)/stamps/synth.sha
	$(call orfs,$(1)) do-yosys-canonicalize do-yosys do-1_synth
	cmp -s $(call results,$(1))/1_2_yosys.v build/$(1)/synth.v || \
	  cp $(call results,$(1))/1_2_yosys.v build/$(1)/synth.v
	touch $$@

$(call results,$(1))/2_floorplan.odb: build/$(1)/synth.v build/$(1)/stamps/floorplan.sha
	$(call orfs,$(1)) do-floorplan

$(call results,$(1))/3_3_place_gp.odb: $(call results,$(1))/2_floorplan.odb build/$(1)/stamps/place.sha
	$(call orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

build/$(1)/placed.odb: $(call results,$(1))/3_3_place_gp.odb
	$(call orfs,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(call results,$(1))/3_place.odb $$@

build/$(1)/cts.odb: build/$(1)/placed.odb build/$(1)/stamps/cts.sha
	$(call orfs,$(1)) do-4_1_cts do-4_cts
	cp $(call results,$(1))/4_cts.odb $$@

build/$(1)/grt.odb: build/$(1)/cts.odb build/$(1)/stamps/grt.sha
	$(call orfs,$(1)) do-5_1_grt
	cp $(call results,$(1))/5_1_grt.odb $$@

# Detailed routing, then fill cells.
build/$(1)/route.odb: build/$(1)/grt.odb build/$(1)/stamps/route.sha
	$(call orfs,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(call results,$(1))/5_route.odb $$@

# Metal fill, the final report with extraction, and the GDS.
build/$(1)/finish.odb: build/$(1)/route.odb
	$(call orfs,$(1)) do-finish do-gds
	cp $(call results,$(1))/6_final.odb $$@

# The final database, GDS, netlist and SPEF are what the views and
# sign-off read. A level with an ECO stage takes them from its variant.
final_variant.$(1) = $(if $(filter $(1),$(ECO_LEVELS)),eco,base)
build/$(1)/final.odb: $(if $(filter $(1),$(ECO_LEVELS)),build/$(1)/eco.odb,build/$(1)/finish.odb)
	for ext in gds spef v; do \
	  cp build/$(1)/results/asap7/$(1)/$$(final_variant.$(1))/6_final.$$$$ext build/$(1)/final.$$$$ext; \
	done
	cp build/$(1)/results/asap7/$(1)/$$(final_variant.$(1))/6_final.odb $$@

build/$(1)/final.gds build/$(1)/final.spef build/$(1)/final.v: build/$(1)/final.odb
	test -s $$@

# ABSTRACTS
# One session per corner. The LEF is written in the slow session.
build/$(1)/abstract/$(1)_%.lib: build/$(1)/stamps/abstract.sha
	$(call orfs,$(1)) run RUN_SCRIPT=flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$* \
	  CORNERS=$$* ABSTRACT_ODB=$(call stage_odb,$(1),$(ABSTRACT_STAGE)) \
	  ABSTRACT_SPEF=$(call stage_spef,$(1),$(ABSTRACT_STAGE)) \
	  ABSTRACT_TREE_BUILT=$(call tree_built,$(ABSTRACT_STAGE)) \
	  ABSTRACT_SDC=constraints/$(1).flow.sdc ABSTRACT_DIR=build/$(1)/abstract

build/$(1)/abstract/$(1).lef: build/$(1)/abstract/$(1)_slow.lib
	test -s $$@

build/$(1)/stamps/abstract.sha: $(call stage_odb,$(1),$(ABSTRACT_STAGE))
build/$(1)/stamps/%.sha: FORCE
	@flow/common/stamp.sh $$@ flow/$(1)/config.mk "$$(stage_sections.$$*)" $$(call stage_files.$$*,$(1))

clock-report-$(1): $(call stage_odb,$(1),$(ABSTRACT_STAGE))
	for corner in slow fast; do \
	  $(call orfs,$(1)) run RUN_SCRIPT=flow/common/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$$$$corner \
	    CORNERS=$$$$corner REPORT_ODB=$$< REPORT_SDC=constraints/$(1).flow.sdc; \
	done

# The picture draws the clock tree in red over the placement.
picture-$(1): $(call stage_odb,$(1),$(ABSTRACT_STAGE))
	PICTURE_ODB=$$< PICTURE_SVG=build/$(1)/$(1)_$(ABSTRACT_STAGE).svg \
	  openroad -exit -no_init -threads 1 flow/common/layout_picture.tcl
	convert build/$(1)/$(1)_$(ABSTRACT_STAGE).svg -colors 32 -depth 8 build/$(1)/$(1)_$(ABSTRACT_STAGE).png

clean-$(1):
	rm -rf build/$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# CI
# CI stops at global placement of acq_lane, then fails on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an open
# supply, and holds the placement to the floorplan targets.
.PHONY: ci-signoff-top ci-signoff-partitions ci-early
ci-place: $(call results,acq_lane)/3_3_place_gp.odb
	$(call orfs,acq_lane) run RUN_SCRIPT=flow/common/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks
	$(MAKE) --no-print-directory check-floorplan

check-floorplan: $(call results,acq_lane)/3_3_place_gp.odb
	$(call orfs,acq_lane) run RUN_SCRIPT=flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# signoff exits 0 on PARTIAL and OPEN and non-zero on FAIL and ERROR. A run
# that ends without a verdict line fails as well.
signoff_run = signoff run $(1) -j $(NUM_CORES) --out $(2) $(3) 2>&1 | tee $(2).log && \
  grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' $(2).log
top_ci_checks := lock,design,bench,coverage,mutants
partition_ci_checks := lock,design

ci-signoff-top:
	mkdir -p build
	$(call signoff_run,signoff/acq_top.toml,build/so_ci_top,--only $(top_ci_checks))

ci-signoff-partitions:
	mkdir -p build
	failed=0; \
	$(call signoff_run,signoff/acq_lane.toml,build/so_ci_lane,--only $(partition_ci_checks)) || failed=1; \
	$(call signoff_run,signoff/acq_capture.toml,build/so_ci_capture,--only $(partition_ci_checks)) || failed=1; \
	exit $$failed

# The early runs take the partitions from global placement and the top from
# its floorplan, each after the scan swap that its shift SDC refers to. The
# top reads the partitions' views, which CI writes from global placement,
# because only their ports and outlines matter there.
ci-early:
	$(MAKE) --no-print-directory ABSTRACT_STAGE=gp abstract-acq_lane abstract-acq_capture floorplan-acq_top
	failed=0; \
	$(call signoff_run,signoff/acq_lane.toml,build/so_early_lane,--early $(call results,acq_lane)/3_3_place_gp.odb) || failed=1; \
	$(call signoff_run,signoff/acq_capture.toml,build/so_early_capture,--early $(call results,acq_capture)/3_3_place_gp.odb) || failed=1; \
	$(call signoff_run,signoff/acq_top.toml,build/so_early_top,--early $(call results,acq_top)/2_floorplan.odb) || failed=1; \
	exit $$failed

clean:
	rm -rf $(addprefix build/,$(LEVELS))

# SIGN-OFF
# Builds every level to GDS, ECOs included, then runs the sign-off command
# on each level and the project's own checks. Each partition is judged as
# soon as its own database and views exist, beside the top's build (make -j3),
# and its verdict goes to build/logs/signoff_LEVEL.status. The top is judged
# once both partitions' runs have ended, because its levels check reads
# them. Every step runs, and the target fails if any of them failed. A
# level's verdict is OPEN while its misses stand in signoff/pending.
# The top's sign-off reads the partitions' views at SS, TT and FF, so the
# partitions' abstracts (TT among them) are built first. Each sign-off run
# has a session of its own, so that ending its own process group cannot
# end this recipe's shell. The recipe's shell runs with -e, so a failing
# run is tested inside an if: outside one, a FAIL at the top ended the
# recipe before the project checks (build of commit 67d4016).
# SIGNOFF_FLAGS goes to every level's run: --record renews the level's rows
# of runs/signoff.csv from this build, --release applies the release bars.
SIGNOFF_FLAGS ?=
signoff_level = setsid -w signoff run signoff/$(1).toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) > build/logs/signoff_$(1).log 2>&1; \
  tail -n 3 build/logs/signoff_$(1).log; grep -Eq '^SIGNOFF (PASS|OPEN)' build/logs/signoff_$(1).log

.PHONY: signoff signoff-release-1.1 $(addprefix signoff-,$(LEVELS))
$(addprefix signoff-,$(LEVELS)): signoff-%: final-% abstract-%
	mkdir -p build/logs
	rm -f build/logs/signoff_$*.status
	if $(call signoff_level,$*); then echo pass; else echo fail; fi > build/logs/signoff_$*.status

# release-1.1-run never fails, so that make -j goes on to the ECO beside
# it; its verdict is build/logs/release_1_1.status.
.PHONY: release-1.1-run
release-1.1-run: $(addprefix signoff-,$(LEVELS)) final-acq_top
	failed=0; \
	for level in $(LEVELS); do \
	  grep -qx pass build/logs/signoff_$$level.status || { echo "$$level: sign-off failed"; failed=1; }; \
	done; \
	if $(call signoff_level,acq_top); then :; else failed=1; fi; \
	$(MAKE) --no-print-directory -k project-checks $(SCAN_CHECKS) $(FLAT_CHECKS) || failed=1; \
	if [ $$failed -eq 0 ]; then echo pass; else echo fail; fi > build/logs/release_1_1.status

signoff-release-1.1: release-1.1-run
	grep -qx pass build/logs/release_1_1.status

# Release 1.2 is release 1.1 with the functional ECO of
# flow/functional_eco/functional_eco.mk. Release 1.1 is built and judged
# as by its own target, and the ECO is built beside its top's sign-off;
# then come the ECO's sign-off and the project's checks on the ECO'd top.
signoff: release-1.1-run $(ECO_HOME)/final.odb
	failed=0; \
	grep -qx pass build/logs/release_1_1.status || { echo "release 1.1: sign-off failed"; failed=1; }; \
	$(MAKE) --no-print-directory signoff-acq_top_eco || failed=1; \
	$(MAKE) --no-print-directory -k eco-checks || failed=1; \
	exit $$failed
