// ============================================================================
// spb.sv    SpaceWire-to-SpaceFibre packet bridge, top level
// ============================================================================

module spb #(
  parameter int NUM_VC = 6
) (
  // clocks and resets
  input  logic        clk_core,
  input  logic        clk_sftx,
  input  logic        clk_sfrx,
  input  logic        clk_spw,
  input  logic        hclk,
  input  logic        rst_core_n,
  input  logic        rst_sftx_n,
  input  logic        rst_sfrx_n,
  input  logic        rst_spw_n,
  input  logic        hresetn,

  // SpaceWire N-Chars
  input  logic [8:0]  spw0_data,
  input  logic [8:0]  spw1_data,
  input  logic [8:0]  spw2_data,
  input  logic [8:0]  spw3_data,
  input  logic        spw0_valid,
  input  logic        spw1_valid,
  input  logic        spw2_valid,
  input  logic        spw3_valid,
  output logic        spw0_ready,
  output logic        spw1_ready,
  output logic        spw2_ready,
  output logic        spw3_ready,

  // SerDes symbols
  output logic [39:0] sf_tx_symbol,
  input  logic [39:0] sf_rx_symbol,

  // return frames
  output logic [31:0] rp_data,
  output logic [3:0]  rp_k,
  output logic        rp_valid,
  output logic        rp_sof,
  output logic        rp_eof,
  output logic        rp_error,
  output logic [2:0]  rp_vc,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic        ahb_hwrite,
  input  logic        ahb_hready,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // clock stop
  input  logic [2:0]  pm_stop_req,
  output logic [2:0]  pm_stop_ack,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int TX_STATE_BITS = NUM_VC * 9 + 57;
  localparam int RX_STATE_BITS = NUM_VC * 8 + 20;
  localparam int FCT_BITS      = 15;
  localparam int ACK_BITS      = 13;

  // ==========================================================================
  // Signals
  // ==========================================================================

  // resets
  logic [3:0]               core_rst_n;
  logic [1:0]               link_rst_n;
  logic [1:0]               sftx_rst_n;
  logic [1:0]               sfrx_rst_n;
  logic [1:0]               spw_rst_n;
  logic [1:0]               hclk_rst_n;
  logic                     core_sync_n;
  logic                     link_async_n;
  logic                     link_sync_n;
  logic                     sftx_sync_n;
  logic                     sfrx_sync_n;
  logic                     spw_sync_n;
  logic                     hclk_sync_n;
  logic                     flag_sync_n;
  logic                     spw_seen_n;
  logic                     flag_seen_n;
  logic [1:0]               spw_clear_n;
  logic [1:0]               flag_clear_n;
  logic                     spw_reset_pending;
  logic                     flag_rst_n;
  logic                     open_rst_n;
  logic                     enable_rst_n;

  // gated clocks
  logic                     clk_spw_gated;
  logic                     clk_sftx_gated;
  logic                     clk_sfrx_gated;
  logic                     hclk_gated;
  logic                     spw_enable;
  logic                     sftx_enable;
  logic                     sfrx_enable;
  logic                     sfrx_gate_enable;
  logic                     hclk_enable;

  // clock stop
  logic                     spw_stop_pending;
  logic                     sftx_stop_pending;
  logic                     hclk_stop_pending;
  logic                     spw_drained;
  logic                     sftx_drained;
  logic                     hclk_drained;
  logic                     sftx_stop_core;

  // loss of signal
  logic                     los;
  logic                     signal_sftx;
  logic                     pipe_rst_n;
  logic                     pipe_restart;

  // ingress
  logic [3:0][8:0]          spw_data;
  logic [3:0]               spw_valid;
  logic [3:0]               spw_ready;
  logic [3:0]               ingress_drained;
  logic                     core_up_spw;
  logic [3:0]               fifo_in_valid;
  logic [3:0][39:0]         fifo_in_data;
  logic [3:0]               fifo_in_ready;
  logic [3:0]               fifo_in_flush;
  logic [3:0]               in_valid;
  logic [3:0][39:0]         in_data;
  logic [3:0]               in_ready;
  logic [3:0]               in_flush;
  logic [3:0]               abort_toggle;
  logic [3:0][3:0]          unused_in_level;

  // transmit
  logic                     core_txf_valid;
  logic [40:0]              core_txf_data;
  logic                     core_txf_ready;
  logic                     core_txf_flush;
  logic                     txf_valid;
  logic [40:0]              txf_data;
  logic                     txf_ready;
  logic                     txf_flush;
  logic [4:0]               unused_txf_level;

  // flow control
  logic                     rx_fct_valid;
  logic [FCT_BITS-1:0]      rx_fct_data;
  logic                     rx_fct_ready;
  logic                     fct_valid;
  logic [FCT_BITS-1:0]      fct_data;
  logic                     fct_ready;
  logic [3:0]               unused_fct_level;
  logic                     unused_fct_flush;
  logic                     unused_fct_write_flush;

  // acknowledgements
  logic                     rx_ack_valid;
  logic [ACK_BITS-1:0]      rx_ack_data;
  logic                     unused_ack_ready;
  logic                     ack_valid;
  logic [ACK_BITS-1:0]      ack_data;
  logic [3:0]               unused_ack_level;
  logic                     unused_ack_flush;
  logic                     unused_ack_write_flush;

  // link state
  logic [TX_STATE_BITS-1:0] tx_state;
  logic [TX_STATE_BITS-1:0] tx_state_core;
  logic                     tx_update;
  logic [RX_STATE_BITS-1:0] rx_state;
  logic [RX_STATE_BITS-1:0] rx_state_sftx;
  logic                     unused_rx_update;
  logic [15:0]              rx_crc_errors;
  logic [15:0]              rx_frames;
  logic [31:0]              rx_count;
  logic                     unused_count_update;
  logic [NUM_VC*8-1:0]      credit_limit;

  // registers
  logic [3:0]               port_enable;
  logic [3:0]               port_enable_core;
  logic                     unused_enable_update;
  logic                     tbl_req;
  logic                     tbl_write;
  logic [10:0]              tbl_addr;
  logic [7:0]               tbl_wdata;
  logic                     tbl_ack;
  logic [7:0]               tbl_rdata;
  logic [3:0]               ev_bad;
  logic [3:0]               ev_cut;
  logic                     ev_disabled;
  logic                     ev_seq_gap;
  logic                     unused_eep_closing;
  logic [8:0]               status_raw;

  // core access
  logic                     access_hclk_run;
  logic                     access_hclk_clear;
  logic                     access_core_run;
  logic                     access_core_clear;
  logic                     unused_access_hclk_flush;
  logic                     unused_access_core_flush;
  logic                     req_toggle;
  logic [22:0]              req_hold;
  logic                     ack_toggle;
  logic [32:0]              resp_hold;

  logic                     unused_scan;

  // ==========================================================================
  // Resets
  // ==========================================================================

  reset_sync u_reset_sync_core (
    .clk       (clk_core),
    .arst_n    (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_sync_n)
  );

  reset_pipe #(.REGIONS(4)) u_reset_pipe_core (
    .clk       (clk_core),
    .rst_n_in  (core_sync_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // The link reset clears link state in clk_core while the core runs on, so
  // it is asserted as well as released on a clk_core edge. The reset_sync in
  // front stretches a short pin pulse so that the second stage never misses
  // it. The core reset does not clear this state.
  reset_sync u_reset_sync_link (
    .clk       (clk_core),
    .arst_n    (rst_sftx_n & rst_sfrx_n),
    .test_mode (test_mode),
    .rst_n     (link_async_n)
  );

  sync_bit u_sync_link_reset (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (link_async_n),
    .q     (link_sync_n)
  );

  reset_pipe #(.REGIONS(2)) u_reset_pipe_link (
    .clk       (clk_core),
    .rst_n_in  (link_sync_n),
    .test_mode (test_mode),
    .rst_n_out (link_rst_n)
  );

  reset_sync u_reset_sync_sftx (
    .clk       (clk_sftx),
    .arst_n    (rst_sftx_n),
    .test_mode (test_mode),
    .rst_n     (sftx_sync_n)
  );

  reset_pipe #(.REGIONS(2)) u_reset_pipe_sftx (
    .clk       (clk_sftx),
    .rst_n_in  (sftx_sync_n),
    .test_mode (test_mode),
    .rst_n_out (sftx_rst_n)
  );

  reset_sync u_reset_sync_sfrx (
    .clk       (clk_sfrx),
    .arst_n    (rst_sfrx_n),
    .test_mode (test_mode),
    .rst_n     (sfrx_sync_n)
  );

  reset_pipe #(.REGIONS(2)) u_reset_pipe_sfrx (
    .clk       (clk_sfrx),
    .rst_n_in  (sfrx_sync_n),
    .test_mode (test_mode),
    .rst_n_out (sfrx_rst_n)
  );

  // The clk_spw resets assert on a clock edge, so that spwN_ready never
  // changes between edges and the codecs and ingress units agree on every
  // N-Char. The pins are caught at once and synchronized as for the link
  // reset. The units lower spwN_ready on the next edge, and the domain and
  // flag resets assert one edge after that, while no N-Char can be taken.
  reset_sync u_reset_sync_spw (
    .clk       (clk_spw),
    .arst_n    (rst_spw_n),
    .test_mode (test_mode),
    .rst_n     (spw_sync_n)
  );

  // Open-packet flags survive a reset of their own domain alone and clear
  // only when the core is reset as well.
  reset_sync u_reset_sync_flag (
    .clk       (clk_spw),
    .arst_n    (rst_spw_n | rst_core_n),
    .test_mode (test_mode),
    .rst_n     (flag_sync_n)
  );

  sync_bit #(.WIDTH(2)) u_sync_spw_reset (
    .clk   (clk_spw),
    .rst_n (1'b1),
    .d     ({flag_sync_n, spw_sync_n}),
    .q     ({flag_seen_n, spw_seen_n})
  );

  assign spw_reset_pending = ~(spw_seen_n & flag_seen_n);

  // two edges, so the resets assert a whole cycle after spwN_ready falls
  always_ff @(posedge clk_spw) begin
    spw_clear_n  <= {spw_clear_n[0], spw_seen_n & flag_seen_n};
    flag_clear_n <= {flag_clear_n[0], flag_seen_n};
  end

  reset_pipe #(.REGIONS(2)) u_reset_pipe_spw (
    .clk       (clk_spw),
    .rst_n_in  (spw_clear_n[1]),
    .test_mode (test_mode),
    .rst_n_out (spw_rst_n)
  );

  reset_pipe #(.REGIONS(1)) u_reset_pipe_flag (
    .clk       (clk_spw),
    .rst_n_in  (flag_clear_n[1]),
    .test_mode (test_mode),
    .rst_n_out (flag_rst_n)
  );

  reset_sync u_reset_sync_hclk (
    .clk       (hclk),
    .arst_n    (hresetn),
    .test_mode (test_mode),
    .rst_n     (hclk_sync_n)
  );

  reset_pipe #(.REGIONS(2)) u_reset_pipe_hclk (
    .clk       (hclk),
    .rst_n_in  (hclk_sync_n),
    .test_mode (test_mode),
    .rst_n_out (hclk_rst_n)
  );

  reset_sync u_reset_sync_open (
    .clk       (clk_sfrx),
    .arst_n    (rst_sfrx_n | rst_core_n),
    .test_mode (test_mode),
    .rst_n     (open_rst_n)
  );

  // The clk_core copy of CTRL is kept across a core reset alone, whatever
  // hclk does, and clears only while hresetn is low as well.
  reset_sync u_reset_sync_enable (
    .clk       (clk_core),
    .arst_n    (hresetn | rst_core_n),
    .test_mode (test_mode),
    .rst_n     (enable_rst_n)
  );

  // ==========================================================================
  // Root gates and clock stop
  // ==========================================================================

  clock_stop u_stop_spw (
    .clk          (clk_spw),
    .rst_n        (spw_rst_n[1]),
    .stop_req     (pm_stop_req[0]),
    .drained      (spw_drained),
    .stop_pending (spw_stop_pending),
    .enable       (spw_enable),
    .stop_ack     (pm_stop_ack[0])
  );

  clock_stop u_stop_sftx (
    .clk          (clk_sftx),
    .rst_n        (sftx_rst_n[1]),
    .stop_req     (pm_stop_req[1]),
    .drained      (sftx_drained),
    .stop_pending (sftx_stop_pending),
    .enable       (sftx_enable),
    .stop_ack     (pm_stop_ack[1])
  );

  clock_stop u_stop_hclk (
    .clk          (hclk),
    .rst_n        (hclk_rst_n[1]),
    .stop_req     (pm_stop_req[2]),
    .drained      (hclk_drained),
    .stop_pending (hclk_stop_pending),
    .enable       (hclk_enable),
    .stop_ack     (pm_stop_ack[2])
  );

  clock_gate u_gate_spw (
    .clk     (clk_spw),
    .enable  (spw_enable),
    .scan_en (scan_en),
    .gclk    (clk_spw_gated)
  );

  clock_gate u_gate_sftx (
    .clk     (clk_sftx),
    .enable  (sftx_enable),
    .scan_en (scan_en),
    .gclk    (clk_sftx_gated)
  );

  // Open while the sfrx reset is asserted, so that the domain's flops see
  // edges during reset even though loss holds the gate closed then. Also
  // open while a beat waits at the rp_* ports, so that the edge which
  // transfers it after a loss of signal also counts it in the receiver.
  assign sfrx_gate_enable = sfrx_enable | ~sfrx_sync_n | rp_valid;

  clock_gate u_gate_sfrx (
    .clk     (clk_sfrx),
    .enable  (sfrx_gate_enable),
    .scan_en (scan_en),
    .gclk    (clk_sfrx_gated)
  );

  clock_gate u_gate_hclk (
    .clk     (hclk),
    .enable  (hclk_enable),
    .scan_en (scan_en),
    .gclk    (hclk_gated)
  );

  // the scheduler stops granting frames as soon as the transmit stop is asked
  sync_bit u_sync_sftx_stop (
    .clk   (clk_core),
    .rst_n (core_rst_n[2]),
    .d     (pm_stop_req[1]),
    .q     (sftx_stop_core)
  );

  // ==========================================================================
  // Loss of signal
  // ==========================================================================

  los_monitor u_los_monitor (
    .clk_core     (clk_core),
    .link_rst_n   (link_rst_n[0]),
    .los          (los),
    .clk_sfrx     (clk_sfrx),
    .sfrx_pin_n   (rst_sfrx_n),
    .link_pins_n  (rst_sftx_n & rst_sfrx_n),
    .test_mode    (test_mode),
    .sfrx_enable  (sfrx_enable),
    .pipe_rst_n   (pipe_rst_n),
    .pipe_restart (pipe_restart)
  );

  // Crosses as "signal present", so a transmitter reset reads as loss until
  // the synchronizer has refilled.
  sync_bit u_sync_signal_sftx (
    .clk   (clk_sftx_gated),
    .rst_n (sftx_rst_n[0]),
    .d     (~los),
    .q     (signal_sftx)
  );

  // ==========================================================================
  // SpaceWire ingress
  // ==========================================================================

  assign spw_data    = {spw3_data, spw2_data, spw1_data, spw0_data};
  assign spw_valid   = {spw3_valid, spw2_valid, spw1_valid, spw0_valid};
  assign spw0_ready  = spw_ready[0];
  assign spw1_ready  = spw_ready[1];
  assign spw2_ready  = spw_ready[2];
  assign spw3_ready  = spw_ready[3];
  assign spw_drained = &ingress_drained;

  // On the free-running clock, so that a core reset during a clk_spw stop
  // holds spwN_ready at 0 from the first edge after the gate opens. The spw
  // reset does not clear it, so that the units see a core reset that comes
  // while they are in reset.
  sync_bit u_sync_core_up_spw (
    .clk   (clk_spw),
    .rst_n (1'b1),
    .d     (core_rst_n[1]),
    .q     (core_up_spw)
  );

  for (genvar p = 0; p < 4; p++) begin : g_port

    spw_ingress u_ingress (
      .clk           (clk_spw_gated),
      .rst_n         (spw_rst_n[p / 2]),
      .flag_rst_n    (flag_rst_n),
      .reset_pending (spw_reset_pending),
      .spw_data      (spw_data[p]),
      .spw_valid     (spw_valid[p]),
      .spw_ready     (spw_ready[p]),
      .fifo_valid    (fifo_in_valid[p]),
      .fifo_data     (fifo_in_data[p]),
      .fifo_ready    (fifo_in_ready[p]),
      .fifo_flush    (fifo_in_flush[p]),
      .stop_pending  (spw_stop_pending),
      .drained       (ingress_drained[p]),
      .core_in_reset (~core_up_spw),
      .abort_toggle  (abort_toggle[p]),
      .scan_en       (scan_en)
    );

    async_fifo #(.WIDTH(40), .DEPTH(8), .REGISTERED(1'b1)) u_fifo_ingress (
      .wr_clk   (clk_spw_gated),
      .wr_rst_n (spw_rst_n[p / 2]),
      .wr_valid (fifo_in_valid[p]),
      .wr_data  (fifo_in_data[p]),
      .wr_ready (fifo_in_ready[p]),
      .wr_flush (fifo_in_flush[p]),
      .rd_clk   (clk_core),
      .rd_rst_n (core_rst_n[1]),
      .rd_valid (in_valid[p]),
      .rd_data  (in_data[p]),
      .rd_ready (in_ready[p]),
      .rd_level (unused_in_level[p]),
      .rd_flush (in_flush[p]),
      .scan_en  (scan_en)
    );

  end

  // ==========================================================================
  // Core
  // ==========================================================================

  core #(.NUM_VC(NUM_VC)) u_core (
    .clk            (clk_core),
    .rst_n          (core_rst_n[0]),
    .link_rst_n     (link_rst_n[0]),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_ready       (in_ready),
    .in_flush       (in_flush),
    .abort_toggle   (abort_toggle),
    .tbl_req        (tbl_req),
    .tbl_write      (tbl_write),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_ack        (tbl_ack),
    .tbl_rdata      (tbl_rdata),
    .port_enable    (port_enable_core),
    .fct_valid      (fct_valid),
    .fct_data       (fct_data),
    .fct_ready      (fct_ready),
    .tx_started     (tx_state_core[NUM_VC*8-1:0]),
    .tx_open        (tx_state_core[NUM_VC*9-1:NUM_VC*8]),
    .tx_link        (tx_state_core[NUM_VC*9+48 +: 9]),
    .tx_update      (tx_update),
    .txf_valid      (core_txf_valid),
    .txf_data       (core_txf_data),
    .txf_ready      (core_txf_ready),
    .txf_flush      (core_txf_flush),
    .sftx_stop      (sftx_stop_core),
    .credit_limit   (credit_limit),
    .ev_bad         (ev_bad),
    .ev_cut         (ev_cut),
    .ev_disabled    (ev_disabled),
    .ev_seq_gap     (ev_seq_gap),
    .ev_eep_closing (unused_eep_closing),
    .scan_en        (scan_en)
  );

  core_regs #(.NUM_VC(NUM_VC)) u_core_regs (
    .clk          (clk_core),
    .rst_n        (core_rst_n[3]),
    .access_run   (access_core_run),
    .access_clear (access_core_clear),
    .req_toggle   (req_toggle),
    .req_hold     (req_hold),
    .ack_toggle   (ack_toggle),
    .resp_hold    (resp_hold),
    .ev_bad       (ev_bad),
    .ev_cut       (ev_cut),
    .ev_disabled  (ev_disabled),
    .ev_seq_gap   (ev_seq_gap),
    .frames_sent  (tx_state_core[NUM_VC*9 +: 16]),
    .eep_sent     (tx_state_core[NUM_VC*9+16 +: 16]),
    .retransmits  (tx_state_core[NUM_VC*9+32 +: 16]),
    .rx_count     (rx_count),
    .credit_limit (credit_limit),
    .tbl_req      (tbl_req),
    .tbl_write    (tbl_write),
    .tbl_addr     (tbl_addr),
    .tbl_wdata    (tbl_wdata),
    .tbl_ack      (tbl_ack),
    .tbl_rdata    (tbl_rdata),
    .scan_en      (scan_en)
  );

  // ==========================================================================
  // Transmit and flow-control crossings
  // ==========================================================================

  // Valid, ready and data leave flops here, because the transmitter and the
  // scheduler decide on them in the same cycle. The fct FIFO stays direct for
  // its latency budget.
  async_fifo #(.WIDTH(41), .DEPTH(16), .REGISTERED(1'b1)) u_fifo_transmit (
    .wr_clk   (clk_core),
    .wr_rst_n (core_rst_n[2]),
    .wr_valid (core_txf_valid),
    .wr_data  (core_txf_data),
    .wr_ready (core_txf_ready),
    .wr_flush (core_txf_flush),
    .rd_clk   (clk_sftx_gated),
    .rd_rst_n (sftx_rst_n[1]),
    .rd_valid (txf_valid),
    .rd_data  (txf_data),
    .rd_ready (txf_ready),
    .rd_level (unused_txf_level),
    .rd_flush (txf_flush),
    .scan_en  (scan_en)
  );

  async_fifo #(.WIDTH(FCT_BITS), .DEPTH(8)) u_fifo_fct (
    .wr_clk   (clk_sfrx_gated),
    .wr_rst_n (sfrx_rst_n[1]),
    .wr_valid (rx_fct_valid),
    .wr_data  (rx_fct_data),
    .wr_ready (rx_fct_ready),
    .wr_flush (unused_fct_write_flush),
    .rd_clk   (clk_core),
    .rd_rst_n (link_rst_n[0]),
    .rd_valid (fct_valid),
    .rd_data  (fct_data),
    .rd_ready (fct_ready),
    .rd_level (unused_fct_level),
    .rd_flush (unused_fct_flush),
    .scan_en  (scan_en)
  );

  // The transmitter takes one ACK or NACK word in every cycle and never
  // stalls the FIFO, which carries one word a cycle. A word that finds it
  // full is dropped as if lost on the lane. That needs clk_sfrx to gain a
  // whole cycle on clk_sftx inside one unbroken run of ACK and NACK words.
  async_fifo #(.WIDTH(ACK_BITS), .DEPTH(8)) u_fifo_ack (
    .wr_clk   (clk_sfrx_gated),
    .wr_rst_n (sfrx_rst_n[1]),
    .wr_valid (rx_ack_valid),
    .wr_data  (rx_ack_data),
    .wr_ready (unused_ack_ready),
    .wr_flush (unused_ack_write_flush),
    .rd_clk   (clk_sftx_gated),
    .rd_rst_n (sftx_rst_n[1]),
    .rd_valid (ack_valid),
    .rd_data  (ack_data),
    .rd_ready (1'b1),
    .rd_level (unused_ack_level),
    .rd_flush (unused_ack_flush),
    .scan_en  (scan_en)
  );

  state_sync #(.WIDTH(TX_STATE_BITS)) u_state_tx (
    .src_clk        (clk_sftx_gated),
    .src_rst_n      (sftx_rst_n[1]),
    .src_data       (tx_state),
    .dst_clk        (clk_core),
    .dst_rst_n      (link_rst_n[1]),
    .dst_data_rst_n (link_rst_n[1]),
    .dst_data       (tx_state_core),
    .dst_update     (tx_update),
    .scan_en        (scan_en)
  );

  state_sync #(.WIDTH(RX_STATE_BITS)) u_state_rx (
    .src_clk        (clk_sfrx_gated),
    .src_rst_n      (sfrx_rst_n[1]),
    .src_data       (rx_state),
    .dst_clk        (clk_sftx_gated),
    .dst_rst_n      (sftx_rst_n[1]),
    .dst_data_rst_n (sftx_rst_n[1]),
    .dst_data       (rx_state_sftx),
    .dst_update     (unused_rx_update),
    .scan_en        (scan_en)
  );

  state_sync #(.WIDTH(32)) u_state_count (
    .src_clk        (clk_sfrx_gated),
    .src_rst_n      (sfrx_rst_n[1]),
    .src_data       ({rx_crc_errors, rx_frames}),
    .dst_clk        (clk_core),
    .dst_rst_n      (link_rst_n[1]),
    .dst_data_rst_n (link_rst_n[1]),
    .dst_data       (rx_count),
    .dst_update     (unused_count_update),
    .scan_en        (scan_en)
  );

  // ==========================================================================
  // SpaceFibre link
  // ==========================================================================

  sf_tx #(.NUM_VC(NUM_VC)) u_sf_tx (
    .clk          (clk_sftx_gated),
    .rst_n        (sftx_rst_n[0]),
    .scan_en      (scan_en),
    .txf_valid    (txf_valid),
    .txf_data     (txf_data),
    .txf_ready    (txf_ready),
    .txf_flush    (txf_flush),
    .ack_valid    (ack_valid),
    .ack_data     (ack_data),
    .rx_state     (rx_state_sftx),
    .tx_state     (tx_state),
    .stop_pending (sftx_stop_pending),
    .los          (~signal_sftx),
    .drained      (sftx_drained),
    .sf_tx_symbol (sf_tx_symbol)
  );

  sf_rx #(.NUM_VC(NUM_VC)) u_sf_rx (
    .clk           (clk_sfrx_gated),
    .clk_port      (clk_sfrx),
    .rst_n         (sfrx_rst_n[0]),
    .pipe_rst_n    (pipe_rst_n),
    .pipe_restart  (pipe_restart),
    .open_rst_n    (open_rst_n),
    .scan_en       (scan_en),
    .sf_rx_symbol  (sf_rx_symbol),
    .rp_data       (rp_data),
    .rp_k          (rp_k),
    .rp_valid      (rp_valid),
    .rp_sof        (rp_sof),
    .rp_eof        (rp_eof),
    .rp_vc         (rp_vc),
    .rp_error      (rp_error),
    .fct_valid     (rx_fct_valid),
    .fct_data      (rx_fct_data),
    .fct_ready     (rx_fct_ready),
    .ack_valid     (rx_ack_valid),
    .ack_data      (rx_ack_data),
    .rx_state      (rx_state),
    .rx_crc_errors (rx_crc_errors),
    .rx_frames     (rx_frames)
  );

  // ==========================================================================
  // AHB slave and core access
  // ==========================================================================

  assign status_raw = {sfrx_rst_n[0], sftx_rst_n[0], spw_rst_n[0], pm_stop_ack, los, link_rst_n[0], core_rst_n[3]};

  ahb_slave u_ahb_slave (
    .hclk         (hclk),
    .hclk_gated   (hclk_gated),
    .rst_n        (hclk_rst_n[0]),
    .hsel         (ahb_hsel),
    .haddr        (ahb_haddr),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .hwdata       (ahb_hwdata),
    .hready       (ahb_hready),
    .hrdata       (ahb_hrdata),
    .hreadyout    (ahb_hreadyout),
    .hresp        (ahb_hresp),
    .stop_pending (hclk_stop_pending),
    .gate_enable  (hclk_enable),
    .drained      (hclk_drained),
    .status_raw   (status_raw),
    .port_enable  (port_enable),
    .core_run     (access_hclk_run),
    .core_clear   (access_hclk_clear),
    .req_toggle   (req_toggle),
    .req_hold     (req_hold),
    .ack_toggle   (ack_toggle),
    .resp_hold    (resp_hold),
    .scan_en      (scan_en)
  );

  side_handshake u_access_handshake (
    .src_clk   (hclk_gated),
    .src_rst_n (hclk_rst_n[0]),
    .src_run   (access_hclk_run),
    .src_clear (access_hclk_clear),
    .src_flush (unused_access_hclk_flush),
    .dst_clk   (clk_core),
    .dst_rst_n (core_rst_n[3]),
    .dst_run   (access_core_run),
    .dst_clear (access_core_clear),
    .dst_flush (unused_access_core_flush)
  );

  // Source side on the free-running hclk, so a CTRL write reaches clk_core
  // while the hclk root gate is closed. After a core reset the copy holds
  // the last value and is renewed once both sides are up.
  state_sync #(.WIDTH(4)) u_state_ctrl (
    .src_clk        (hclk),
    .src_rst_n      (hclk_rst_n[0]),
    .src_data       (port_enable),
    .dst_clk        (clk_core),
    .dst_rst_n      (core_rst_n[2]),
    .dst_data_rst_n (enable_rst_n),
    .dst_data       (port_enable_core),
    .dst_update     (unused_enable_update),
    .scan_en        (scan_en)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  assign unused_scan = ^scan_in;
  assign scan_out    = 8'h00;

endmodule
