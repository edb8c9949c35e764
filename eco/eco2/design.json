{
  "top": "spb",
  "files": [
    "build/spb_eco2/src/rtl/sync_bit.sv",
    "build/spb_eco2/src/rtl/reset_sync.sv",
    "build/spb_eco2/src/rtl/reset_pipe.sv",
    "build/spb_eco2/src/rtl/clock_gate.sv",
    "build/spb_eco2/src/rtl/clock_stop.sv",
    "build/spb_eco2/src/rtl/handshake_side.sv",
    "build/spb_eco2/src/rtl/side_handshake.sv",
    "build/spb_eco2/src/rtl/async_fifo.sv",
    "build/spb_eco2/src/rtl/state_sync.sv",
    "build/spb_eco2/src/rtl/los_monitor.sv",
    "build/spb_eco2/src/rtl/sram_1024x8.sv",
    "build/spb_eco2/src/rtl/sram_512x32.sv",
    "build/spb_eco2/src/rtl/crc16.sv",
    "build/spb_eco2/src/rtl/enc_8b10b.sv",
    "build/spb_eco2/src/rtl/dec_8b10b.sv",
    "build/spb_eco2/src/rtl/spw_ingress.sv",
    "build/spb_eco2/src/rtl/apid_table.sv",
    "build/spb_eco2/src/rtl/lookup.sv",
    "build/spb_eco2/src/rtl/chan_buffer.sv",
    "build/spb_eco2/src/rtl/scheduler.sv",
    "build/spb_eco2/src/rtl/core.sv",
    "build/spb_eco2/src/rtl/sf_tx.sv",
    "build/spb_eco2/src/rtl/sf_rx.sv",
    "build/spb_eco2/src/rtl/ahb_responder.sv",
    "build/spb_eco2/src/rtl/ahb_slave.sv",
    "build/spb_eco2/src/rtl/core_regs.sv",
    "build/spb_eco2/src/rtl/spb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "clk_sftx",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "clk_sfrx",
      "period_ns": 12.798,
      "target_ns": 12.798
    },
    {
      "port": "clk_spw",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "hclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_sftx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_sfrx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_spw_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spb_tb",
    "files": [
      "build/spb_eco2/src/tb/spb_tb_pkg.sv",
      "build/spb_eco2/src/tb/spw_source.sv",
      "build/spb_eco2/src/tb/far_end.sv",
      "build/spb_eco2/src/tb/spb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fct",
      "+test=stress +verilator+rand+reset+2 +verilator+seed+17",
      "+test=reset_core",
      "+test=reset_sftx +verilator+rand+reset+2 +verilator+seed+4",
      "+test=reset_sfrx",
      "+test=reset_spw",
      "+test=reset_hclk",
      "+test=packets",
      "+test=link_errors",
      "+test=clock_stops",
      "+test=protocol"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/spb_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func/func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}