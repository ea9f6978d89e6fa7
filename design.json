{
  "top": "docdec",
  "files": [
    "rtl/sync_bits.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/regfile_128x64.sv",
    "rtl/ram_256x64.sv",
    "rtl/pass_through.sv",
    "rtl/lane_decoder_segment.sv",
    "rtl/flush_handshake.sv",
    "rtl/gray_receive.sv",
    "rtl/lane_fifo_read.sv",
    "rtl/lane_fifo_write.sv",
    "rtl/lane_fifo.sv",
    "rtl/head_decode.sv",
    "rtl/lane_window.sv",
    "rtl/item_stack.sv",
    "rtl/path_hash.sv",
    "rtl/value_format.sv",
    "rtl/record_queue.sv",
    "rtl/lane_decoder.sv",
    "rtl/ring_frame.sv",
    "rtl/ring_stop.sv",
    "rtl/block_stop.sv",
    "rtl/lane_registers.sv",
    "rtl/path_table.sv",
    "rtl/merge.sv",
    "rtl/lane.sv",
    "rtl/docdec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "docdec_tb",
    "files": [
      "tb/docdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=mixes",
      "+test=item17",
      "+test=errors",
      "+test=fab_reset",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=review",
      "+test=limits"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/docdec_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
