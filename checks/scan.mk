# SCAN FLUSH
# Each level is shifted on the netlist of its final database, the top
# together with the partitions' netlists. SCAN_ODB names another database
# for the level, SCAN_STAGES the stages of the base run to take the newest
# of.
SCAN_LEVELS := acq_lane acq_capture acq_top
SCAN_CHECKS := $(addprefix check-scan-flush-,$(SCAN_LEVELS))
scan_partitions.acq_top := acq_lane acq_capture

.PHONY: $(SCAN_CHECKS)
$(SCAN_CHECKS): check-scan-flush-%:
	checks/scan_flush.sh $* $(scan_partitions.$*)

# FLAT TIMING
# One session per corner reads the final netlists and parasitics of all
# levels. It judges setup at slow and hold at fast, and writes the clock
# report at both.
FLAT_CHECKS := check-flat-timing-slow check-flat-timing-fast

.PHONY: $(FLAT_CHECKS)
$(FLAT_CHECKS): check-flat-timing-%:
	checks/flat_timing.sh $*
