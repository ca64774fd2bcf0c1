{
  "top": "orust_lane",
  "files": [
    "rtl/lane_input.sv",
    "rtl/block_aligner.sv",
    "rtl/os_detector.sv",
    "rtl/descrambler.sv",
    "rtl/eb_write.sv",
    "rtl/eb_storage.sv",
    "rtl/eb_read.sv",
    "rtl/lane_control.sv",
    "rtl/gray_to_binary.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/orust_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "orust_pcs_tb",
    "files": [
      "rtl/apb_registers.sv",
      "rtl/crc_check.sv",
      "rtl/deskew_control.sv",
      "rtl/fec_correct.sv",
      "rtl/fec_syndrome.sv",
      "rtl/flit_assembler.sv",
      "rtl/flit_output.sv",
      "rtl/flit_store.sv",
      "rtl/gf_log_table.sv",
      "rtl/input_register.sv",
      "rtl/lane_crossbar.sv",
      "rtl/sram_256x128.sv",
      "rtl/training_control.sv",
      "rtl/orust_pcs.sv",
      "tb/fakeram_256x128.sv",
      "tb/orust_pcs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_lane0",
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=deskew",
      "+test=skp",
      "+test=fec",
      "+test=width",
      "+test=store_full",
      "+test=apb",
      "+test=training",
      "+test=reset_lanes",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+7",
      "+test=errors"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/orust_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/orust_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_flit",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}