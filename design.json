{
  "top": "wpe",
  "files": [
    "rtl/wpe_sync.sv",
    "rtl/wpe_clock_gate.sv",
    "rtl/wpe_phase_gate.sv",
    "rtl/wpe_clock_mux.sv",
    "rtl/wpe_q_gate.sv",
    "rtl/wpe_sram_512x32.sv",
    "rtl/wpe_sram_256x32.sv",
    "rtl/wpe_clock_reset.sv",
    "rtl/wpe_fill_parser.sv",
    "rtl/wpe_write_gather.sv",
    "rtl/wpe_link_table.sv",
    "rtl/wpe_sequencer.sv",
    "rtl/wpe_read_control.sv",
    "rtl/wpe_store_bank.sv",
    "rtl/wpe_line_buffer.sv",
    "rtl/wpe_window.sv",
    "rtl/wpe_token_decoder.sv",
    "rtl/wpe_sample_pack.sv",
    "rtl/wpe_sample_fifo.sv",
    "rtl/wpe_trigger_pipe.sv",
    "rtl/wpe_output_stage.sv",
    "rtl/wpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 11.1,
      "target_ns": 11.1
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "wpe_tb",
    "files": [
      "tb/wpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=segments",
      "+test=trigger",
      "+test=resets",
      "+test=collisions",
      "+test=coded_bound",
      "+test=tokens",
      "+test=registers",
      "+test=pass_end",
      "+test=reset_pulse"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wpe_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/wpe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_raw_samples_per_cycle",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}