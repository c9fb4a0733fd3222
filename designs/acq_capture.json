{
  "top": "acq_capture",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_sram_128x64.sv",
    "rtl/acq_capture_input.sv",
    "rtl/acq_capture_product.sv",
    "rtl/acq_capture_products.sv",
    "rtl/acq_capture_banks.sv",
    "rtl/acq_capture_access.sv",
    "rtl/acq_capture_reader.sv",
    "rtl/acq_capture.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "acq_top_tb",
    "files": [
      "rtl/acq_axi_slave.sv",
      "rtl/acq_clock_divider.sv",
      "rtl/acq_clock_reset.sv",
      "rtl/acq_cordic.sv",
      "rtl/acq_core_agent.sv",
      "rtl/acq_core_status.sv",
      "rtl/acq_lane.sv",
      "rtl/acq_lane_correlator.sv",
      "rtl/acq_lane_serializer.sv",
      "rtl/acq_peak_search.sv",
      "rtl/acq_ramp_unit.sv",
      "rtl/acq_register_file.sv",
      "rtl/acq_reset_sync.sv",
      "rtl/acq_result_port.sv",
      "rtl/acq_sequencer.sv",
      "rtl/acq_sine_table.sv",
      "rtl/acq_sram_256x64.sv",
      "rtl/acq_sync.sv",
      "rtl/acq_top.sv",
      "tb/acq_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_capture",
    "plusargs": [
      "+test=workload",
      "+test=arith",
      "+test=core_reset",
      "+test=backpressure",
      "+test=access",
      "+test=race"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/acq_capture/config.mk",
    "sdc": [
      "constraints/acq_capture.func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}