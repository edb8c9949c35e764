// ============================================================================
// async_fifo.sv    Gray-pointer FIFO between two clocks
// ============================================================================

module async_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH      = 8,
  parameter bit REGISTERED = 1'b0
) (
  input  logic                     wr_clk,
  input  logic                     wr_rst_n,
  input  logic                     wr_valid,
  input  logic [WIDTH-1:0]         wr_data,
  output logic                     wr_ready,
  output logic                     wr_flush,

  input  logic                     rd_clk,
  input  logic                     rd_rst_n,
  output logic                     rd_valid,
  output logic [WIDTH-1:0]         rd_data,
  input  logic                     rd_ready,
  output logic [$clog2(DEPTH):0]   rd_level,
  output logic                     rd_flush,

  input  logic                     scan_en
);

  localparam int            ADDR = $clog2(DEPTH);
  localparam logic [ADDR:0] FULL = (ADDR + 1)'(DEPTH);

  // One register row a word, each with its own clock gate, so the storage is no memory.
  logic [DEPTH-1:0][WIDTH-1:0] mem;

  logic             wr_run;
  logic             wr_clear;
  logic             rd_run;
  logic             rd_clear;

  logic [ADDR:0]    wr_count;
  logic [ADDR:0]    wr_count_next;
  logic [ADDR:0]    wr_gray;
  logic [ADDR:0]    rd_gray_seen;
  logic [ADDR:0]    rd_count_seen;
  logic [ADDR:0]    rd_count_late;
  logic             room_next;
  logic             push;

  logic [ADDR:0]    rd_count;
  logic [ADDR:0]    rd_count_next;
  logic [ADDR:0]    rd_gray;
  logic [ADDR:0]    wr_gray_seen;
  logic [ADDR:0]    wr_count_seen;
  logic [ADDR:0]    wr_count_late;
  logic [ADDR:0]    level_next;
  logic             pop;

  function automatic logic [ADDR:0] to_gray(input logic [ADDR:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR:0] from_gray(input logic [ADDR:0] value);
    logic [ADDR:0] result;
    result[ADDR] = value[ADDR];
    for (int i = ADDR - 1; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // ==========================================================================
  // Side-up handshake
  // ==========================================================================

  side_handshake u_handshake (
    .src_clk   (wr_clk),
    .src_rst_n (wr_rst_n),
    .src_run   (wr_run),
    .src_clear (wr_clear),
    .src_flush (wr_flush),
    .dst_clk   (rd_clk),
    .dst_rst_n (rd_rst_n),
    .dst_run   (rd_run),
    .dst_clear (rd_clear),
    .dst_flush (rd_flush)
  );

  // ==========================================================================
  // Write side
  // ==========================================================================

  assign push = wr_valid & wr_ready;

  always_comb begin
    if (wr_clear) begin
      wr_count_next = '0;
    end else begin
      wr_count_next = wr_count + {{ADDR{1'b0}}, push};
    end
  end

  sync_bit #(.WIDTH(ADDR + 1)) u_sync_rd_gray (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_seen)
  );

  assign rd_count_seen = from_gray(rd_gray_seen);
  assign room_next     = (wr_count_next - rd_count_late) != FULL;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_count <= '0;
      wr_gray  <= '0;
    end else begin
      wr_count <= wr_count_next;
      wr_gray  <= to_gray(wr_count_next);
    end
  end

  // Room is always one stage later than the stop: the third stage of the
  // read pointer against the second of the stop, or with REGISTERED the
  // fourth against the third, so that wr_ready leaves a flop.
  if (REGISTERED) begin : g_write_registered
    logic ready_q;

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        rd_count_late <= '0;
        ready_q       <= 1'b0;
      end else begin
        rd_count_late <= rd_count_seen;
        ready_q       <= wr_run & room_next;
      end
    end

    // The far side's stop still acts in its first cycle.
    assign wr_ready = ready_q & ~wr_clear;
  end else begin : g_write_direct
    logic room;

    assign rd_count_late = rd_count_seen;

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        room <= 1'b0;
      end else begin
        room <= room_next;
      end
    end

    assign wr_ready = room & wr_run;
  end

  // storage, one clock gate a row
  logic [DEPTH-1:0] row_clk;

  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    clock_gate u_gate (
      .clk     (wr_clk),
      .enable  (push && wr_count[ADDR-1:0] == ADDR'(row)),
      .scan_en (scan_en),
      .gclk    (row_clk[row])
    );

    always_ff @(posedge row_clk[row]) begin
      mem[row] <= wr_data;
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  assign pop = rd_valid & rd_ready;

  always_comb begin
    if (rd_clear) begin
      rd_count_next = '0;
    end else begin
      rd_count_next = rd_count + {{ADDR{1'b0}}, pop};
    end
  end

  sync_bit #(.WIDTH(ADDR + 1)) u_sync_wr_gray (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_seen)
  );

  assign wr_count_seen = from_gray(wr_gray_seen);
  assign level_next    = wr_count_late - rd_count_next;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_count <= '0;
      rd_gray  <= '0;
    end else begin
      rd_count <= rd_count_next;
      rd_gray  <= to_gray(rd_count_next);
    end
  end

  // Level follows the same rule as room. With REGISTERED the head word is
  // also taken into a flop; the entry it reads was written at least two
  // edges before the level shows it.
  if (REGISTERED) begin : g_read_registered
    logic [ADDR:0]    level;
    logic             valid_q;
    logic [WIDTH-1:0] head;

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
      if (!rd_rst_n) begin
        wr_count_late <= '0;
        level         <= '0;
        valid_q       <= 1'b0;
      end else begin
        wr_count_late <= wr_count_seen;
        if (rd_run) begin
          level <= level_next;
        end else begin
          level <= '0;
        end
        valid_q <= rd_run & (level_next != '0);
      end
    end

    always_ff @(posedge rd_clk) begin
      head <= mem[rd_count_next[ADDR-1:0]];
    end

    // The far side's stop still acts in its first cycle, so nothing is
    // popped with or after rd_flush.
    assign rd_valid = valid_q & ~rd_clear;
    assign rd_level = rd_clear ? '0 : level;
    assign rd_data  = head;
  end else begin : g_read_direct
    logic [ADDR:0] level;

    assign wr_count_late = wr_count_seen;

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
      if (!rd_rst_n) begin
        level <= '0;
      end else begin
        level <= level_next;
      end
    end

    assign rd_valid = rd_run & (level != '0);
    assign rd_level = rd_run ? level : '0;
    assign rd_data  = mem[rd_count[ADDR-1:0]];
  end

endmodule
