{
  "top": "staircase_decoder",
  "files": [
    "rtl/r11/gf256_pkg.sv",
    "rtl/r131/message_delivery_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/r11/sram_256x64.sv",
    "rtl/r11/regfile_128x64.sv",
    "rtl/r11/row_store.sv",
    "rtl/r11/syndrome_engine.sv",
    "rtl/r131/syndrome_memory.sv",
    "rtl/pass_control.sv",
    "rtl/key_equation_solver.sv",
    "rtl/r11/chien_forney.sv",
    "rtl/r131/correction_unit.sv",
    "rtl/message_tx.sv",
    "rtl/r131/message_rx.sv",
    "rtl/r11/decoder_partition.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/ingest_distributor.sv",
    "rtl/window_sequencer.sv",
    "rtl/correction_crossbar.sv",
    "rtl/output_collector.sv",
    "rtl/register_file.sv",
    "rtl/register_port.sv",
    "rtl/staircase_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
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
      "+test=workload +cases=tests/cases/r131",
      "+test=errors +cases=tests/cases/r131",
      "+test=align +cases=tests/cases/r131",
      "+test=overload +cases=tests/cases/r131",
      "+test=reset_core +cases=tests/cases/r131",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7 +cases=tests/cases/r131",
      "+test=reset_transfer +cases=tests/cases/r131",
      "+test=four_in_pass_one,rejected_in_pass_two,three_in_final_pass +cases=tests/cases/r131",
      "+test=four_in_final_pass,marker_at_clear +cases=tests/cases/r131",
      "+test=rejected_then_crossing +cases=tests/cases/r131",
      "+test=five_seen_as_four +cases=tests/cases/r131",
      "+test=rejected_last_read,rejected_burst,final_pass_cutoff +cases=tests/cases/r131"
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
      "constraints/r13/staircase_decoder.func.sdc"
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
