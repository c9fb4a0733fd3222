export PLATFORM = asap7
export DESIGN_NAME = acq_top
export DESIGN_NICKNAME = acq_top
export OR_SEED = 1

# PARTITION VIEWS
export ADDITIONAL_LEFS = build/acq_lane/abstract/acq_lane.lef \
  build/acq_capture/abstract/acq_capture.lef
PARTITION_SLOW_LIBS = build/acq_lane/abstract/acq_lane_slow.lib \
  build/acq_capture/abstract/acq_capture_slow.lib
PARTITION_FAST_LIBS = build/acq_lane/abstract/acq_lane_fast.lib \
  build/acq_capture/abstract/acq_capture_fast.lib

# SYNTHESIS
# The partitions are black boxes given by their slow views, so their RTL
# stays out of the top's file list. yosys-slang would turn a black box's
# genvar into a parameter that the Liberty cell lacks.
PARTITION_RTL = $(wildcard rtl/acq_lane*.sv rtl/acq_capture*.sv rtl/acq_sram_*.sv) \
  rtl/acq_ramp_unit.sv rtl/acq_sine_table.sv
export VERILOG_FILES = rtl/acq_pkg.sv \
  $(filter-out rtl/acq_pkg.sv $(PARTITION_RTL),$(sort $(wildcard rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/acq_top.flow.sdc
export ADDITIONAL_LIBS = $(PARTITION_SLOW_LIBS)
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# TIMING CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_FAST_LIBS)
export LAYER_PARASITICS_FILE = flow/acq_top/rc.tcl

# FLOORPLAN
# The core holds two lane rows, the broadcast channel and the top strip.
# Its south edge at 2.16 um lies on both the row grid and the M4 track grid
# of capture's pins. Its width holds the west strip, capture, two lane
# columns, the channels between them and the east strip. The macro placer
# only checks the fixed partitions, so it gets no halo.
export DIE_AREA = 0 0 362.07 177.66
export CORE_AREA = 0 2.16 362.07 176.58
export MACRO_PLACEMENT_TCL = flow/acq_top/floorplan.tcl
export POST_MACRO_PLACE_TCL = flow/acq_top/pins.tcl
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = flow/acq_top/pdn.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The top's pins are fixed in the floorplan, so the placement without pins
# is skipped and its hook would see unplaced flip-flops. The chains are
# stitched after global placement instead, once the ports are buffered.
export PRE_GLOBAL_PLACE_TCL = flow/acq_top/channels.tcl
export POST_GLOBAL_PLACE_TCL = flow/acq_top/stitch.tcl
export SCAN_STITCH_BUFFER_PORTS = 1
export POST_RESIZE_TCL = flow/common/supply_connect.tcl
export POST_DETAIL_PLACE_TCL = flow/common/supply_connect.tcl
export PLACE_DENSITY = 0.55

# CLOCK TREE
# The SDC is read again after the tree, under a name of our own, because
# ORFS unsets SDC_FILE by then.
export PRE_CTS_TCL = flow/acq_top/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/acq_top/post_cts.tcl
export TOP_SDC = constraints/acq_top.flow.sdc

# Each corner is repaired in a session of its own, so the margin covers
# only the estimated wires and the views, as in the partitions. At 20 ps
# the hold buffers passed 8% of the top's cell area, and most of the
# endpoints they fixed already met hold.
export HOLD_SLACK_MARGIN = 15

# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL = flow/common/supply_connect.tcl

# FINAL
# The partitions' layouts are merged into the top's GDS.
export ADDITIONAL_GDS = build/acq_lane/final.gds build/acq_capture/final.gds
