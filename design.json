{
  "top": "dalby_svd",
  "files": [
    "rtl/dalby_pkg.sv",
    "rtl/ahb_regs.sv",
    "rtl/chain_rx.sv",
    "rtl/chain_tx.sv",
    "rtl/clock_gate.sv",
    "rtl/cmac_lane.sv",
    "rtl/coef_file.sv",
    "rtl/dalby_svd.sv",
    "rtl/datapath.sv",
    "rtl/delay_line.sv",
    "rtl/ingest_buffer.sv",
    "rtl/job_merge.sv",
    "rtl/job_qr.sv",
    "rtl/job_send.sv",
    "rtl/job_svd.sv",
    "rtl/lane_reduce.sv",
    "rtl/message_receiver.sv",
    "rtl/operand_crossbar.sv",
    "rtl/read_port.sv",
    "rtl/reg_bridge.sv",
    "rtl/reset_sync.sv",
    "rtl/rotation_param.sv",
    "rtl/rsqrt_pipe.sv",
    "rtl/sequencer.sv",
    "rtl/sram_64x256.sv",
    "rtl/sync_cell.sv",
    "rtl/write_back.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dalby_svd_tb",
    "files": [
      "tb/ahb_master.sv",
      "tb/stream_source.sv",
      "tb/chain_sink.sv",
      "tb/dalby_svd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=last_workload",
      "+test=middle",
      "+test=first",
      "+test=first_last",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=errors",
      "+test=registers",
      "+test=enable",
      "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=resets +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=resets +seed=5 +verilator+rand+reset+1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/*.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/*.tcl",
    "sdc": [
      "constraints/dalby_svd.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_group_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
