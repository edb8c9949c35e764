// ============================================================================
// core.sv    Lookup, channel buffers and scheduler
// ============================================================================

module core #(
  parameter int NUM_VC = 6
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      link_rst_n,

  // ingress crossings
  input  logic [3:0]                in_valid,
  input  logic [3:0][39:0]          in_data,
  output logic [3:0]                in_ready,
  input  logic [3:0]                in_flush,
  output logic [3:0]                abort_toggle,

  // table access
  input  logic                      tbl_req,
  input  logic                      tbl_write,
  input  logic [10:0]               tbl_addr,
  input  logic [7:0]                tbl_wdata,
  output logic                      tbl_ack,
  output logic [7:0]                tbl_rdata,
  input  logic [3:0]                port_enable,

  // flow control
  input  logic                      fct_valid,
  input  logic [14:0]               fct_data,
  output logic                      fct_ready,
  input  logic [NUM_VC*8-1:0]       tx_started,
  input  logic [NUM_VC-1:0]         tx_open,
  input  logic [8:0]                tx_link,
  input  logic                      tx_update,

  // transmit FIFO
  output logic                      txf_valid,
  output logic [40:0]               txf_data,
  input  logic                      txf_ready,
  input  logic                      txf_flush,
  input  logic                      sftx_stop,

  // status and events
  output logic [NUM_VC*8-1:0]       credit_limit,
  output logic [3:0]                ev_bad,
  output logic [3:0]                ev_cut,
  output logic                      ev_disabled,
  output logic                      ev_seq_gap,
  output logic                      ev_eep_closing,

  input  logic                      scan_en
);

  // ==========================================================================
  // APID table
  // ==========================================================================

  logic        table_read;
  logic [10:0] table_read_addr;
  logic [7:0]  table_read_data;
  logic        table_op;
  logic        table_op_write;
  logic [10:0] table_op_addr;
  logic [7:0]  table_op_wdata;
  logic [7:0]  table_op_rdata;

  apid_table u_apid_table (
    .clk       (clk),
    .rst_n     (rst_n),
    .read      (table_read),
    .read_addr (table_read_addr),
    .read_data (table_read_data),
    .op        (table_op),
    .op_write  (table_op_write),
    .op_addr   (table_op_addr),
    .op_wdata  (table_op_wdata),
    .op_rdata  (table_op_rdata)
  );

  // ==========================================================================
  // Lookup
  // ==========================================================================

  logic [NUM_VC-1:0]        buffer_write;
  logic [31:0]              buffer_data;
  logic                     buffer_last;
  logic [1:0]               buffer_nbytes;
  logic [NUM_VC-1:0]        buffer_abort;
  logic [NUM_VC-1:0]        buffer_full;
  logic [NUM_VC-1:0]        buffer_desc_full;

  lookup #(.NUM_VC(NUM_VC)) u_lookup (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .in_ready         (in_ready),
    .in_flush         (in_flush),
    .abort_toggle     (abort_toggle),
    .tbl_req          (tbl_req),
    .tbl_write        (tbl_write),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata),
    .tbl_ack          (tbl_ack),
    .tbl_rdata        (tbl_rdata),
    .port_enable      (port_enable),
    .table_read       (table_read),
    .table_read_addr  (table_read_addr),
    .table_read_data  (table_read_data),
    .table_op         (table_op),
    .table_op_write   (table_op_write),
    .table_op_addr    (table_op_addr),
    .table_op_wdata   (table_op_wdata),
    .table_op_rdata   (table_op_rdata),
    .buffer_write     (buffer_write),
    .buffer_data      (buffer_data),
    .buffer_last      (buffer_last),
    .buffer_nbytes    (buffer_nbytes),
    .buffer_abort     (buffer_abort),
    .buffer_full      (buffer_full),
    .buffer_desc_full (buffer_desc_full),
    .ev_bad           (ev_bad),
    .ev_cut           (ev_cut),
    .ev_disabled      (ev_disabled),
    .ev_seq_gap       (ev_seq_gap),
    .scan_en          (scan_en)
  );

  // ==========================================================================
  // Channel buffers
  // ==========================================================================

  logic [NUM_VC-1:0]        buffer_read;
  logic [NUM_VC-1:0]        buffer_done;
  logic [NUM_VC-1:0][31:0]  buffer_rdata;
  logic [NUM_VC-1:0]        buffer_desc_valid;
  logic [NUM_VC-1:0][8:0]   buffer_desc_lane_words;
  logic [NUM_VC-1:0][1:0]   buffer_desc_nbytes;

  for (genvar c = 0; c < NUM_VC; c++) begin : g_channel
    chan_buffer u_chan_buffer (
      .clk          (clk),
      .rst_n        (rst_n),
      .write        (buffer_write[c]),
      .write_data   (buffer_data),
      .write_last   (buffer_last),
      .write_nbytes (buffer_nbytes),
      .write_abort  (buffer_abort[c]),
      .full         (buffer_full[c]),
      .desc_full    (buffer_desc_full[c]),
      .read         (buffer_read[c]),
      .packet_done  (buffer_done[c]),
      .read_data    (buffer_rdata[c]),
      .desc_valid   (buffer_desc_valid[c]),
      .desc_lane_words (buffer_desc_lane_words[c]),
      .desc_nbytes  (buffer_desc_nbytes[c])
    );
  end

  // ==========================================================================
  // Scheduler
  // ==========================================================================

  scheduler #(.NUM_VC(NUM_VC)) u_scheduler (
    .clk                (clk),
    .rst_n              (rst_n),
    .link_rst_n         (link_rst_n),
    .fct_valid          (fct_valid),
    .fct_data           (fct_data),
    .fct_ready          (fct_ready),
    .tx_started         (tx_started),
    .tx_open            (tx_open),
    .tx_link            (tx_link),
    .tx_update          (tx_update),
    .txf_valid          (txf_valid),
    .txf_data           (txf_data),
    .txf_ready          (txf_ready),
    .txf_flush          (txf_flush),
    .sftx_stop          (sftx_stop),
    .credit_limit       (credit_limit),
    .ev_eep_closing     (ev_eep_closing),
    .buffer_read        (buffer_read),
    .buffer_done        (buffer_done),
    .buffer_rdata       (buffer_rdata),
    .buffer_desc_valid  (buffer_desc_valid),
    .buffer_desc_lane_words (buffer_desc_lane_words),
    .buffer_desc_nbytes (buffer_desc_nbytes),
    .scan_en            (scan_en)
  );

endmodule
