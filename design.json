{
  "top": "galatia_sync",
  "files": [
    "rtl/sram_512x32.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_flag.sv",
    "rtl/cordic_rotate.sv",
    "rtl/cordic_vector.sv",
    "rtl/prefix_adder.sv",
    "rtl/occ.sv",
    "rtl/sample_ring.sv",
    "rtl/slot_sync.sv",
    "rtl/frame_timer.sv",
    "rtl/derotator.sv",
    "rtl/smp_regs.sv",
    "rtl/sample_fifo.sv",
    "rtl/pilot_sequence.sv",
    "rtl/pilot_queue.sv",
    "rtl/pilot_estimator.sv",
    "rtl/channel_interp.sv",
    "rtl/core_regs.sv",
    "rtl/reg_bridge.sv",
    "rtl/reg_port.sv",
    "rtl/galatia_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "smp_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "reg_clk",
      "period_ns": 37.037,
      "target_ns": 37.037
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "galatia_sync_tb",
    "files": [
      "tb/galatia_sync_ref.sv",
      "tb/galatia_sync_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +taps=2",
      "+test=sync +taps=2",
      "+test=dc +taps=2",
      "+test=loop +taps=2",
      "+test=loop_phase +taps=2",
      "+test=markers +taps=2",
      "+test=overflow",
      "+test=resets",
      "+test=registers",
      "+test=occ",
      "+test=error_irq",
      "+test=repairs"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/galatia_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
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
