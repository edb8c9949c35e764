// ============================================================================
// core_regs.sv    Core registers, counters and table window
// ============================================================================

module core_regs #(
  parameter int NUM_VC = 6
) (
  input  logic                clk,
  input  logic                rst_n,

  // access from the AHB slave
  input  logic                access_run,
  input  logic                access_clear,
  input  logic                req_toggle,
  input  logic [22:0]         req_hold,
  output logic                ack_toggle,
  output logic [32:0]         resp_hold,

  // lookup events
  input  logic [3:0]          ev_bad,
  input  logic [3:0]          ev_cut,
  input  logic                ev_disabled,
  input  logic                ev_seq_gap,

  // link counters and credit limits
  input  logic [15:0]         frames_sent,
  input  logic [15:0]         eep_sent,
  input  logic [15:0]         retransmits,
  input  logic [31:0]         rx_count,
  input  logic [NUM_VC*8-1:0] credit_limit,

  // APID table
  output logic                tbl_req,
  output logic                tbl_write,
  output logic [10:0]         tbl_addr,
  output logic [7:0]          tbl_wdata,
  input  logic                tbl_ack,
  input  logic [7:0]          tbl_rdata,

  // test
  input  logic                scan_en
);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    TABLE,
    RESPOND
  } step_t;

  step_t       step;

  logic        req_seen;
  logic        req_delayed;
  logic        start;
  logic        abandoned;
  logic        answer;

  logic        write_q;
  logic [15:2] addr_q;
  logic [7:0]  wdata_q;
  logic [31:0] rdata_q;
  logic        error_q;

  logic [15:0] bad_count [4];
  logic [15:0] cut_count [4];
  logic [15:0] disabled_count;
  logic [15:0] gap_count;

  logic [63:0] limits;
  logic        table_space;
  logic [31:0] read_word;
  logic        read_hit;

  // ==========================================================================
  // Request from hclk
  // ==========================================================================

  sync_bit u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_seen)
  );

  assign start  = access_run & (step == IDLE) & (req_delayed != ack_toggle);
  assign answer = (step == RESPOND) & access_run & ~abandoned;

  // ==========================================================================
  // Decode
  // ==========================================================================

  assign limits      = 64'(credit_limit);
  assign table_space = addr_q[15:13] == 3'b100;

  always_comb begin
    read_word = '0;
    read_hit  = 1'b1;
    case (addr_q[15:2])
      14'h0044: read_word = {16'd0, bad_count[0]};
      14'h0045: read_word = {16'd0, bad_count[1]};
      14'h0046: read_word = {16'd0, bad_count[2]};
      14'h0047: read_word = {16'd0, bad_count[3]};
      14'h0048: read_word = {16'd0, cut_count[0]};
      14'h0049: read_word = {16'd0, cut_count[1]};
      14'h004A: read_word = {16'd0, cut_count[2]};
      14'h004B: read_word = {16'd0, cut_count[3]};
      14'h004C: read_word = {16'd0, disabled_count};
      14'h004D: read_word = {16'd0, gap_count};
      14'h004E: read_word = {16'd0, frames_sent};
      14'h004F: read_word = {16'd0, eep_sent};
      14'h0050: read_word = {16'd0, retransmits};
      14'h0051: read_word = {16'd0, rx_count[31:16]};
      14'h0052: read_word = {16'd0, rx_count[15:0]};
      default: begin
        if (addr_q[15:5] == 11'h00C && addr_q[4:2] < 3'(NUM_VC)) begin
          read_word = {24'd0, limits[addr_q[4:2]*8 +: 8]};
        end else begin
          read_hit = 1'b0;
        end
      end
    endcase
  end

  // ==========================================================================
  // Access steps
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step        <= IDLE;
      abandoned   <= 1'b0;
      req_delayed <= 1'b0;
      ack_toggle  <= 1'b0;
      write_q     <= 1'b0;
      addr_q      <= '0;
      wdata_q     <= '0;
      rdata_q     <= '0;
      error_q     <= 1'b0;
      tbl_req     <= 1'b0;
    end else begin
      req_delayed <= req_seen;

      // A table access can outlast an hclk reset. Its answer is dropped, so
      // it never pairs with the next request.
      if (step == IDLE) begin
        abandoned <= 1'b0;
      end else if (!access_run) begin
        abandoned <= 1'b1;
      end

      case (step)
        IDLE: begin
          if (start) begin
            step    <= DECODE;
            write_q <= req_hold[22];
            addr_q  <= req_hold[21:8];
            wdata_q <= req_hold[7:0];
          end
        end
        DECODE: begin
          rdata_q <= '0;
          error_q <= 1'b0;
          if (table_space) begin
            step    <= TABLE;
            tbl_req <= 1'b1;
          end else if (write_q) begin
            step    <= RESPOND;
            error_q <= ~read_hit;
          end else begin
            step    <= RESPOND;
            rdata_q <= read_word;
            error_q <= ~read_hit;
          end
        end
        TABLE: begin
          if (tbl_ack) begin
            step    <= RESPOND;
            tbl_req <= 1'b0;
            rdata_q <= {24'd0, tbl_rdata};
          end
        end
        default: begin
          step <= IDLE;
        end
      endcase
      if (access_clear) begin
        ack_toggle <= 1'b0;
      end else if (answer) begin
        ack_toggle <= ~ack_toggle;
      end
    end
  end

  assign tbl_write = write_q;
  assign tbl_addr  = addr_q[12:2];
  assign tbl_wdata = wdata_q;

  // Response hold has no reset, so a core reset never changes it under a
  // capture in hclk.
  always_ff @(posedge clk) begin
    if (answer) begin
      resp_hold <= {error_q, rdata_q};
    end
  end

  // ==========================================================================
  // Event counters
  // ==========================================================================

  // Each counter has a gate of its own, opened by its event.
  logic [3:0] clk_bad;
  logic [3:0] clk_cut;
  logic       clk_disabled;
  logic       clk_gap;

  for (genvar p = 0; p < 4; p++) begin : g_port_count
    clock_gate u_gate_bad (
      .clk     (clk),
      .enable  (ev_bad[p]),
      .scan_en (scan_en),
      .gclk    (clk_bad[p])
    );

    clock_gate u_gate_cut (
      .clk     (clk),
      .enable  (ev_cut[p]),
      .scan_en (scan_en),
      .gclk    (clk_cut[p])
    );

    always_ff @(posedge clk_bad[p] or negedge rst_n) begin
      if (!rst_n) begin
        bad_count[p] <= '0;
      end else begin
        bad_count[p] <= bad_count[p] + 1'b1;
      end
    end

    always_ff @(posedge clk_cut[p] or negedge rst_n) begin
      if (!rst_n) begin
        cut_count[p] <= '0;
      end else begin
        cut_count[p] <= cut_count[p] + 1'b1;
      end
    end
  end

  clock_gate u_gate_disabled (
    .clk     (clk),
    .enable  (ev_disabled),
    .scan_en (scan_en),
    .gclk    (clk_disabled)
  );

  clock_gate u_gate_gap (
    .clk     (clk),
    .enable  (ev_seq_gap),
    .scan_en (scan_en),
    .gclk    (clk_gap)
  );

  always_ff @(posedge clk_disabled or negedge rst_n) begin
    if (!rst_n) begin
      disabled_count <= '0;
    end else begin
      disabled_count <= disabled_count + 1'b1;
    end
  end

  always_ff @(posedge clk_gap or negedge rst_n) begin
    if (!rst_n) begin
      gap_count <= '0;
    end else begin
      gap_count <= gap_count + 1'b1;
    end
  end

endmodule
