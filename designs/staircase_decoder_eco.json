{
  "top": "staircase_decoder",
  "files": [
    "build/eco/rtl/gf256_pkg.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/sram_256x64.sv",
    "build/eco/rtl/regfile_128x64.sv",
    "build/eco/rtl/row_store.sv",
    "build/eco/rtl/syndrome_engine.sv",
    "build/eco/rtl/syndrome_memory.sv",
    "build/eco/rtl/pass_control.sv",
    "build/eco/rtl/key_equation_solver.sv",
    "build/eco/rtl/chien_forney.sv",
    "build/eco/rtl/correction_unit.sv",
    "build/eco/rtl/message_tx.sv",
    "build/eco/rtl/message_rx.sv",
    "build/eco/rtl/decoder_partition.sv",
    "build/eco/rtl/sync_2ff.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/ingest_distributor.sv",
    "build/eco/rtl/window_sequencer.sv",
    "build/eco/rtl/correction_crossbar.sv",
    "build/eco/rtl/output_collector.sv",
    "build/eco/rtl/register_file.sv",
    "build/eco/rtl/register_port.sv",
    "build/eco/rtl/staircase_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "mgmt_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "staircase_tb",
    "files": [
      "tb/staircase_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=tests/cases/eco",
      "+test=errors +cases=tests/cases/eco",
      "+test=align +cases=tests/cases/eco",
      "+test=overload +cases=tests/cases/eco",
      "+test=reset_core +cases=tests/cases/eco",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7 +cases=tests/cases/eco",
      "+test=reset_transfer +cases=tests/cases/eco",
      "+test=four_in_pass_one,four_in_pass_two,three_in_final_pass +cases=tests/cases/eco",
      "+test=four_in_final_pass +cases=tests/cases/eco",
      "+test=rejected_then_crossing +cases=tests/cases/eco",
      "+test=five_seen_as_four +cases=tests/cases/eco",
      "+test=rejected_last_read,rejected_burst,final_pass_cutoff +cases=tests/cases/eco"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/staircase.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "decoder_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/staircase_decoder.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decodes_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
