{
  "top": "orust_pcs",
  "files": [
    "rtl/apb_registers.sv",
    "rtl/block_aligner.sv",
    "rtl/clock_gate.sv",
    "rtl/crc_check.sv",
    "rtl/descrambler.sv",
    "rtl/deskew_control.sv",
    "rtl/eb_read.sv",
    "rtl/eb_storage.sv",
    "rtl/eb_write.sv",
    "rtl/fec_correct.sv",
    "rtl/fec_syndrome.sv",
    "rtl/flit_assembler.sv",
    "rtl/flit_output.sv",
    "rtl/flit_store.sv",
    "rtl/gf_log_table.sv",
    "rtl/gray_to_binary.sv",
    "rtl/input_register.sv",
    "rtl/lane_control.sv",
    "rtl/lane_crossbar.sv",
    "rtl/lane_input.sv",
    "rtl/orust_lane.sv",
    "rtl/os_detector.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sync_bit.sv",
    "rtl/training_control.sv",
    "rtl/orust_pcs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "orust_pcs_tb",
    "files": [
      "tb/fakeram_256x128.sv",
      "tb/orust_pcs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
  "macros": [
    "fakeram_256x128",
    "orust_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/orust_pcs.func.sdc"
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