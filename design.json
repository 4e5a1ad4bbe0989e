{
  "top": "dda_chip",
  "files": [
    "rtl/sram_1024x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/spi_reset_hold.sv",
    "rtl/capture_settings.sv",
    "rtl/adc_capture.sv",
    "rtl/adc_fifo.sv",
    "rtl/spi_slave.sv",
    "rtl/id_cells.sv",
    "rtl/reg_file.sv",
    "rtl/fe_cmd.sv",
    "rtl/twiddle_rom.sv",
    "rtl/twiddle_gen.sv",
    "rtl/butterfly_lane.sv",
    "rtl/burst_mem.sv",
    "rtl/fft_engine.sv",
    "rtl/power_square.sv",
    "rtl/stack_accumulate.sv",
    "rtl/stack_lane.sv",
    "rtl/detect_stack.sv",
    "rtl/retrack_divider.sv",
    "rtl/loop_filter.sv",
    "rtl/retracker.sv",
    "rtl/wf_out.sv",
    "rtl/dda_core.sv",
    "rtl/dda_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "adc_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "spi_sclk",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dda_chip_tb",
    "files": [
      "tb/dda_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=min_spacing",
      "+case=abort",
      "+case=dropped_start",
      "+case=geometry_reload",
      "+case=steering",
      "+test=registers",
      "+test=spi",
      "+test=resets",
      "+test=starts",
      "+test=loop"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dda_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Application-Specific Instruction-Set Processor for Future Radio Integrated Circuits, sections 2.3.1 and 2.3.2"
    ]
  }
}