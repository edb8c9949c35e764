// ============================================================================
// state_sync.sv    Held-data handshake for state between clocks
// ============================================================================

module state_sync #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_data,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             dst_data_rst_n,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_update,

  input  logic             scan_en
);

  logic             src_run;
  logic             src_clear;
  logic             dst_run;
  logic             dst_clear;
  logic             unused_src_flush;
  logic             unused_dst_flush;

  logic [WIDTH-1:0] src_hold;
  logic             hold_clk;
  logic             src_toggle;
  logic             ack_seen;
  logic             ack_delayed;
  logic             sample;

  logic             dst_toggle;
  logic             req_seen;
  logic             req_delayed;
  logic             capture;
  logic             capture_clk;

  // ==========================================================================
  // Side-up handshake
  // ==========================================================================

  side_handshake u_handshake (
    .src_clk   (src_clk),
    .src_rst_n (src_rst_n),
    .src_run   (src_run),
    .src_clear (src_clear),
    .src_flush (unused_src_flush),
    .dst_clk   (dst_clk),
    .dst_rst_n (dst_rst_n),
    .dst_run   (dst_run),
    .dst_clear (dst_clear),
    .dst_flush (unused_dst_flush)
  );

  // ==========================================================================
  // Source side
  // ==========================================================================

  sync_bit u_sync_ack (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (dst_toggle),
    .q     (ack_seen)
  );

  assign sample = src_run & (src_toggle == ack_delayed);

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      ack_delayed <= 1'b0;
      src_toggle  <= 1'b0;
    end else begin
      ack_delayed <= ack_seen;
      if (src_clear) begin
        src_toggle <= 1'b0;
      end else if (sample) begin
        src_toggle <= ~src_toggle;
      end
    end
  end

  // Hold register has no reset, so a source reset never changes it under a
  // capture in the destination clock.
  clock_gate u_gate_hold (
    .clk     (src_clk),
    .enable  (sample),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    src_hold <= src_data;
  end

  // ==========================================================================
  // Destination side
  // ==========================================================================

  sync_bit u_sync_req (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (src_toggle),
    .q     (req_seen)
  );

  assign capture = dst_run & (req_delayed != dst_toggle);

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      req_delayed <= 1'b0;
      dst_toggle  <= 1'b0;
      dst_update  <= 1'b0;
    end else begin
      req_delayed <= req_seen;
      dst_update  <= capture;
      if (dst_clear) begin
        dst_toggle <= 1'b0;
      end else if (capture) begin
        dst_toggle <= req_delayed;
      end
    end
  end

  // The copy has a reset of its own, so that it can outlast a reset of the
  // destination side and is renewed by the next capture.
  clock_gate u_gate_capture (
    .clk     (dst_clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge dst_data_rst_n) begin
    if (!dst_data_rst_n) begin
      dst_data <= '0;
    end else begin
      dst_data <= src_hold;
    end
  end

endmodule
