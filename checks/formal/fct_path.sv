// ============================================================================
// fct_path.sv    FCT FIFO and the scheduler that takes its words
// ============================================================================

module fct_path #(
  parameter int NUM_VC = 6
) (
  // clk_sfrx side
  input  logic                      wr_clk,
  input  logic                      wr_rst_n,
  input  logic                      wr_valid,
  input  logic [14:0]               wr_data,
  output logic                      wr_ready,

  // clk_core side
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      link_rst_n,
  input  logic [NUM_VC*8-1:0]       tx_started,
  input  logic [NUM_VC-1:0]         tx_open,
  input  logic [8:0]                tx_link,
  input  logic                      tx_update,
  output logic                      txf_valid,
  output logic [40:0]               txf_data,
  input  logic                      txf_ready,
  input  logic                      txf_flush,
  input  logic                      sftx_stop,
  output logic [NUM_VC*8-1:0]       credit_limit,
  output logic                      ev_eep_closing,
  output logic [NUM_VC-1:0]         buffer_read,
  output logic [NUM_VC-1:0]         buffer_done,
  input  logic [NUM_VC-1:0][31:0]   buffer_rdata,
  input  logic [NUM_VC-1:0]         buffer_desc_valid,
  input  logic [NUM_VC-1:0][8:0]    buffer_desc_lane_words,
  input  logic [NUM_VC-1:0][1:0]    buffer_desc_nbytes,

  input  logic                      scan_en
);

  logic        fct_valid;
  logic [14:0] fct_data;
  logic        fct_ready;
  logic        unused_write_flush;
  logic [3:0]  unused_level;
  logic        unused_read_flush;

  async_fifo #(.WIDTH(15), .DEPTH(8)) u_fifo_fct (
    .wr_clk   (wr_clk),
    .wr_rst_n (wr_rst_n),
    .wr_valid (wr_valid),
    .wr_data  (wr_data),
    .wr_ready (wr_ready),
    .wr_flush (unused_write_flush),
    .rd_clk   (clk),
    .rd_rst_n (link_rst_n),
    .rd_valid (fct_valid),
    .rd_data  (fct_data),
    .rd_ready (fct_ready),
    .rd_level (unused_level),
    .rd_flush (unused_read_flush),
    .scan_en  (scan_en)
  );

  scheduler #(.NUM_VC(NUM_VC)) u_scheduler (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .link_rst_n             (link_rst_n),
    .fct_valid              (fct_valid),
    .fct_data               (fct_data),
    .fct_ready              (fct_ready),
    .tx_started             (tx_started),
    .tx_open                (tx_open),
    .tx_link                (tx_link),
    .tx_update              (tx_update),
    .txf_valid              (txf_valid),
    .txf_data               (txf_data),
    .txf_ready              (txf_ready),
    .txf_flush              (txf_flush),
    .sftx_stop              (sftx_stop),
    .credit_limit           (credit_limit),
    .ev_eep_closing         (ev_eep_closing),
    .buffer_read            (buffer_read),
    .buffer_done            (buffer_done),
    .buffer_rdata           (buffer_rdata),
    .buffer_desc_valid      (buffer_desc_valid),
    .buffer_desc_lane_words (buffer_desc_lane_words),
    .buffer_desc_nbytes     (buffer_desc_nbytes),
    .scan_en                (scan_en)
  );

endmodule
