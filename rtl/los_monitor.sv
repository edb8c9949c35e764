// ============================================================================
// los_monitor.sv    Loss-of-signal detection and clk_sfrx recovery
// ============================================================================

module los_monitor #(
  parameter int QUIET_LIMIT = 8,
  parameter int CLEAN_EDGES = 256
) (
  input  logic clk_core,
  input  logic link_rst_n,
  output logic los,

  input  logic clk_sfrx,
  input  logic sfrx_pin_n,
  input  logic link_pins_n,
  input  logic test_mode,
  output logic sfrx_enable,
  output logic pipe_rst_n,
  output logic pipe_restart
);

  localparam int QUIET_BITS = $clog2(QUIET_LIMIT + 1);
  localparam int CLEAN_BITS = $clog2(CLEAN_EDGES);

  logic [1:0]            los_gray;
  logic                  gray_rst_n;

  logic [1:0]            gray_seen;
  logic [1:0]            gray_last;
  logic                  change;
  logic [QUIET_BITS-1:0] quiet;
  logic [QUIET_BITS-1:0] quiet_next;

  logic                  loss_rst_n;
  logic [CLEAN_BITS-1:0] clean_count;
  logic                  clean;
  logic                  pipe_release;

  // ==========================================================================
  // Gray count on the free-running clk_sfrx
  // ==========================================================================

  reset_sync u_reset_sync_gray (
    .clk       (clk_sfrx),
    .arst_n    (link_pins_n),
    .test_mode (test_mode),
    .rst_n     (gray_rst_n)
  );

  always_ff @(posedge clk_sfrx or negedge gray_rst_n) begin
    if (!gray_rst_n) begin
      los_gray <= 2'b00;
    end else begin
      los_gray <= {los_gray[0], ~los_gray[1]};
    end
  end

  // ==========================================================================
  // Watch in clk_core
  // ==========================================================================

  sync_bit #(.WIDTH(2)) u_sync_los_gray (
    .clk   (clk_core),
    .rst_n (link_rst_n),
    .d     (los_gray),
    .q     (gray_seen)
  );

  assign change = gray_seen != gray_last;

  always_comb begin
    if (change) begin
      quiet_next = '0;
    end else if (quiet == QUIET_BITS'(QUIET_LIMIT)) begin
      quiet_next = quiet;
    end else begin
      quiet_next = quiet + 1'b1;
    end
  end

  // Starts in the loss state, and only the link reset clears it.
  always_ff @(posedge clk_core or negedge link_rst_n) begin
    if (!link_rst_n) begin
      gray_last <= 2'b00;
      quiet     <= QUIET_BITS'(QUIET_LIMIT);
      los       <= 1'b1;
    end else begin
      gray_last <= gray_seen;
      quiet     <= quiet_next;
      los       <= quiet_next == QUIET_BITS'(QUIET_LIMIT);
    end
  end

  // ==========================================================================
  // Recovery count on the free-running clk_sfrx
  // ==========================================================================

  // Loss closes the gate and resets the decode pipeline asynchronously,
  // because clk_sfrx is usually absent when loss is declared. The sfrx reset
  // pin does the same, so the pipeline is in reset whenever sf_rx is.
  reset_sync u_reset_sync_loss (
    .clk       (clk_sfrx),
    .arst_n    (~los & sfrx_pin_n),
    .test_mode (test_mode),
    .rst_n     (loss_rst_n)
  );

  always_ff @(posedge clk_sfrx or negedge loss_rst_n) begin
    if (!loss_rst_n) begin
      clean_count  <= '0;
      clean        <= 1'b0;
      pipe_release <= 1'b0;
      pipe_restart <= 1'b0;
    end else begin
      if (!clean) begin
        clean_count <= clean_count + 1'b1;
      end
      if (clean_count == CLEAN_BITS'(CLEAN_EDGES - 1)) begin
        clean <= 1'b1;
      end
      pipe_release <= clean;

      // first cycle out of the pipeline reset
      pipe_restart <= clean && !pipe_release;
    end
  end

  assign sfrx_enable = clean;
  assign pipe_rst_n  = pipe_release | test_mode;

endmodule
