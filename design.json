{
  "top": "granville",
  "files": [
    "rtl/granville_pkg.sv",
    "rtl/blanker.sv",
    "rtl/boundary_register.sv",
    "rtl/branch_metrics.sv",
    "rtl/byte_assembler.sv",
    "rtl/clock_gate.sv",
    "rtl/comb_delay.sv",
    "rtl/context_mem.sv",
    "rtl/frontend.sv",
    "rtl/granville.sv",
    "rtl/granville_core.sv",
    "rtl/input_fifo.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist.sv",
    "rtl/output_queue.sv",
    "rtl/path_comparator.sv",
    "rtl/pn511.sv",
    "rtl/process_monitor.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_capture.sv",
    "rtl/spi_regs.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/survivor_mem.sv",
    "rtl/sync_2ff.sv",
    "rtl/trellis.sv",
    "rtl/tx_interface.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "rx_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "granville_tb",
    "files": [
      "tb/granville_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=direct +rx_delay_ns=4.4",
      "+test=switch",
      "+test=backtoback +rx_delay_ns=1.1 +then=tones",
      "+test=impulses",
      "+test=margins +then=silent",
      "+test=resets",
      "+test=mbist",
      "+test=tap",
      "+test=mbist_fault +then=registers +sram_fault=g_macro[5].u_sram:0:0:1:19 +fail_flag=13",
      "+test=burst +then=clean_direct",
      "+test=levelstep +then=clean_comb"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/decoder.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "process_monitor"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/granville.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}