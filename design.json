{
  "top": "tredegar_che",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/sram_256x128.v",
    "rtl/sram_64x256.v",
    "rtl/sram_2048x39.v",
    "rtl/allow_list.v",
    "rtl/allow_list_hash.v",
    "rtl/allow_list_insert_queue.v",
    "rtl/allow_list_lookup_queue.v",
    "rtl/allow_list_scrub.v",
    "rtl/beat_pipe.v",
    "rtl/config_regs.v",
    "rtl/config_regs_counter.v",
    "rtl/config_regs_word.v",
    "rtl/conn_table.v",
    "rtl/conn_table_contexts.v",
    "rtl/conn_table_entries.v",
    "rtl/conn_table_fifo.v",
    "rtl/conn_table_lookup.v",
    "rtl/conn_table_synack.v",
    "rtl/conn_table_wait.v",
    "rtl/egress.v",
    "rtl/front_end.v",
    "rtl/ingress.v",
    "rtl/inject.v",
    "rtl/responder.v",
    "rtl/responder_frame.v",
    "rtl/responder_header.v",
    "rtl/responder_record.v",
    "rtl/scanner.v",
    "rtl/scanner_digits.v",
    "rtl/scanner_marker.v",
    "rtl/scanner_match.v",
    "rtl/scanner_record.v",
    "rtl/scanner_select.v",
    "rtl/scanner_slots.v",
    "rtl/scanner_store.v",
    "rtl/siphash.v",
    "rtl/siphash_adder.v",
    "rtl/siphash_queue.v",
    "rtl/siphash_stage.v",
    "rtl/timebase.v",
    "rtl/tredegar_che.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_tredegar_che",
    "files": [
      "tb/tb_tredegar_che.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=classify",
      "+test=challenge",
      "+test=markers",
      "+test=early",
      "+test=replace",
      "+test=allowlist",
      "+test=flood",
      "+test=config",
      "+test=backpressure",
      "+test=resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/che_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
