{
  "top": "spb",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_pipe.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_stop.sv",
    "rtl/handshake_side.sv",
    "rtl/side_handshake.sv",
    "rtl/async_fifo.sv",
    "rtl/state_sync.sv",
    "rtl/los_monitor.sv",
    "rtl/sram_1024x8.sv",
    "rtl/sram_512x32.sv",
    "rtl/crc16.sv",
    "rtl/enc_8b10b.sv",
    "rtl/dec_8b10b.sv",
    "rtl/spw_ingress.sv",
    "rtl/apid_table.sv",
    "rtl/lookup.sv",
    "rtl/chan_buffer.sv",
    "rtl/scheduler.sv",
    "rtl/core.sv",
    "rtl/sf_tx.sv",
    "rtl/sf_rx.sv",
    "rtl/ahb_responder.sv",
    "rtl/ahb_slave.sv",
    "rtl/core_regs.sv",
    "rtl/spb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 12.8,   "target_ns": 12.8},
    {"port": "clk_sftx", "period_ns": 12.8,   "target_ns": 12.8},
    {"port": "clk_sfrx", "period_ns": 12.798, "target_ns": 12.798},
    {"port": "clk_spw",  "period_ns": 20.0,   "target_ns": 20.0},
    {"port": "hclk",     "period_ns": 25.0,   "target_ns": 25.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_sftx_n", "active": "low", "sync": false},
    {"port": "rst_sfrx_n", "active": "low", "sync": false},
    {"port": "rst_spw_n",  "active": "low", "sync": false},
    {"port": "hresetn",    "active": "low", "sync": false}
  ],
  "bench": {
    "top": "spb_tb",
    "files": ["tb/spb_tb_pkg.sv", "tb/spw_source.sv", "tb/far_end.sv", "tb/spb_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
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
  "macros": ["sky130_sram_1kbyte_1rw1r_8x1024_8", "sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "Makefile", "sdc": ["constraints/func/func.sdc"]},
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
