// ============================================================================
// sf_tx.sv    SpaceFibre transmit link layer
// ============================================================================

module sf_tx #(
  parameter int NUM_VC = 6
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Transmit FIFO, read side
  input  logic                    txf_valid,
  input  logic [40:0]             txf_data,
  output logic                    txf_ready,
  input  logic                    txf_flush,

  // ACK and NACK FIFO, read side
  input  logic                    ack_valid,
  input  logic [12:0]             ack_data,

  // Link state
  input  logic [NUM_VC*8+20-1:0]  rx_state,
  output logic [NUM_VC*9+57-1:0]  tx_state,

  // Clock stop
  input  logic                    stop_pending,
  input  logic                    los,
  output logic                    drained,

  // Lane
  output logic [39:0]             sf_tx_symbol
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int         TIMEOUT_CYCLES = 256;
  localparam int         START_WORDS    = 8;
  localparam int         WINDOW_FRAMES  = 7;
  localparam int         REFRESH_CYCLES = 1024;
  localparam int         QUIET_CYCLES   = 512;

  localparam logic [7:0] CODE_SDF       = 8'h1C;    // K28.0
  localparam logic [7:0] CODE_LRST      = 8'h3C;    // K28.1
  localparam logic [7:0] CODE_EDF       = 8'h5C;    // K28.2
  localparam logic [7:0] CODE_ACK       = 8'h7C;    // K28.3
  localparam logic [7:0] CODE_NACK      = 8'h9C;    // K28.4
  localparam logic [7:0] CODE_IDLE      = 8'hBC;    // K28.5
  localparam logic [7:0] CODE_FCT       = 8'hDC;    // K28.6
  localparam logic [7:0] CODE_EOP       = 8'hF7;    // K23.7
  localparam logic [7:0] CODE_EEP       = 8'hFB;    // K27.7
  localparam logic [7:0] CODE_FILL      = 8'hFD;    // K29.7
  localparam logic [7:0] IDLE_BYTE      = 8'hB5;
  localparam logic [7:0] CHECK_SEED     = 8'h5A;
  localparam logic [7:0] ECHO_NONE      = 8'h02;
  localparam logic [2:0] MARKER_VC      = 3'd7;

  // IDLE encoded from negative disparity, ending positive
  localparam logic [39:0] IDLE_SYMBOL   = {10'h155, 10'h155, 10'h155, 10'h17C};

  localparam logic [2:0] OP_IDLE        = 3'd0;
  localparam logic [2:0] OP_SDF         = 3'd1;
  localparam logic [2:0] OP_DATA        = 3'd2;
  localparam logic [2:0] OP_EDF         = 3'd3;
  localparam logic [2:0] OP_ACK         = 3'd4;
  localparam logic [2:0] OP_NACK        = 3'd5;
  localparam logic [2:0] OP_FCT         = 3'd6;
  localparam logic [2:0] OP_LRST        = 3'd7;

  localparam logic [1:0] LINK_QUIET     = 2'd0;
  localparam logic [1:0] LINK_RESET     = 2'd1;
  localparam logic [1:0] LINK_UP        = 2'd2;

  // ==========================================================================
  // Link state from the receiver
  // ==========================================================================

  logic                   rx_valid;
  logic                   far_period;
  logic [1:0]             far_echo;
  logic                   far_lrst;
  logic [3:0]             fence_count;
  logic                   lane_restart_toggle;
  logic [7:0]             ret_ack_seq;
  logic                   ret_nack_toggle;
  logic                   ret_resend_toggle;
  logic [NUM_VC*8-1:0]    ret_limit;

  assign {rx_valid, far_period, far_echo, far_lrst, fence_count, lane_restart_toggle,
          ret_ack_seq, ret_nack_toggle, ret_resend_toggle, ret_limit} = rx_state;

  // ==========================================================================
  // Declarations shared by the sections below
  // ==========================================================================

  logic [1:0]  link_mode;
  logic        link_up;
  logic        link_clear;
  logic        rx_match;
  logic [3:0]  link_count;
  logic [3:0]  fence_up;

  logic [7:0]  ack_base;
  logic [7:0]  send_seq;
  logic [7:0]  new_seq;
  logic [7:0]  fill_seq;
  logic        fill_active;
  logic [6:0]  fill_count;
  logic [2:0]  fill_vc;
  logic        send_in_frame;
  logic        cut_due;
  logic        send_moved_q;
  logic        drained_q;
  logic        drain_quiet;
  logic        take_sdf;
  logic        take_data;
  logic        take_edf;
  logic        take_ack;
  logic        take_nack;
  logic        take_fct;
  logic        take_lrst;
  logic        take_lrst_up;

  // Slot records
  logic [7:0][2:0] slot_vc;
  logic [7:0][5:0] slot_last;
  logic [7:0][3:0] slot_k;
  logic [7:0]      slot_eep;

  // Counters and channel state
  logic [15:0]            frames_sent;
  logic [15:0]            eep_sent;
  logic [15:0]            retransmits;
  logic [NUM_VC-1:0]      open_flags;
  logic [7:0]             started [NUM_VC];

  assign link_up  = (link_mode == LINK_UP);
  assign rx_match = rx_valid && (fence_count == fence_up);

  // ==========================================================================
  // Link reset handshake
  // ==========================================================================

  logic       period;
  logic       period_known;
  logic       echo_sent;
  logic       marker_seen;
  logic       far_period_up;
  logic       far_period_seen;
  logic [8:0] quiet_count;
  logic       echo_valid;
  logic       echo_value;
  logic       far_period_changed;
  logic       quiet_done;
  logic       up_lost;
  logic       go_up;

  assign echo_valid         = rx_valid && !far_echo[1];
  assign echo_value         = far_echo[0];
  assign far_period_changed = rx_valid && (far_period != far_period_seen);

  assign quiet_done = (link_mode == LINK_QUIET) && (quiet_count == 9'(QUIET_CYCLES - 1));
  assign up_lost    = link_up && (!rx_valid || fence_count != fence_up || far_period != far_period_up
                                  || !echo_valid);
  assign go_up      = (link_mode == LINK_RESET) && period_known && echo_valid && (echo_value == period)
                   && echo_sent && !far_period_changed && marker_seen;

  // Every entry to RESET clears the link state of this end. The decision is
  // registered, so the clear reaches its many flops from one flop. A frame
  // on the lane is cut by the first LRST, which the far end's fence drops.
  logic link_clear_q;

  assign link_clear = link_clear_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_clear_q <= 1'b0;
    end else begin
      link_clear_q <= (quiet_done || up_lost) && !link_clear_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_mode       <= LINK_QUIET;
      period          <= 1'b0;
      period_known    <= 1'b0;
      echo_sent       <= 1'b0;
      far_period_seen <= 1'b0;
    end else begin
      if (rx_valid) begin
        far_period_seen <= far_period;
      end

      if (link_clear) begin
        link_mode  <= LINK_RESET;
        echo_sent  <= 1'b0;
        if (link_up) begin
          period       <= !period;
          period_known <= 1'b1;
        end else if (echo_valid) begin
          period       <= !echo_value;
          period_known <= 1'b1;
        end else begin
          period       <= 1'b0;
          period_known <= 1'b0;
        end
      end else if (link_mode == LINK_RESET) begin
        if (!rx_valid || far_period_changed) begin
          echo_sent <= 1'b0;
        end else if (take_lrst) begin
          echo_sent <= 1'b1;
        end

        // A blind period that the first echo matches may be stale
        if (!period_known && echo_valid) begin
          period_known <= 1'b1;
          if (echo_value == period) begin
            period <= !period;
          end
        end else if (go_up) begin
          link_mode <= LINK_UP;
        end
      end
    end
  end

  // Gated link counters and the state recorded at UP
  logic quiet_load;
  logic up_load;
  logic clk_quiet;
  logic clk_up;
  logic clk_link_count;

  assign quiet_load = (link_mode == LINK_QUIET) && !drained_q;
  assign up_load    = go_up && !link_clear;

  clock_gate u_gate_quiet      (.clk(clk), .enable(quiet_load), .scan_en(scan_en), .gclk(clk_quiet));
  clock_gate u_gate_up         (.clk(clk), .enable(up_load),    .scan_en(scan_en), .gclk(clk_up));
  clock_gate u_gate_link_count (.clk(clk), .enable(link_clear), .scan_en(scan_en), .gclk(clk_link_count));

  always_ff @(posedge clk_quiet or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= 9'd0;
    end else begin
      quiet_count <= quiet_count + 9'd1;
    end
  end

  always_ff @(posedge clk_up or negedge rst_n) begin
    if (!rst_n) begin
      far_period_up <= 1'b0;
      fence_up      <= 4'd0;
    end else begin
      far_period_up <= far_period;
      fence_up      <= fence_count;
    end
  end

  always_ff @(posedge clk_link_count or negedge rst_n) begin
    if (!rst_n) begin
      link_count <= 4'd0;
    end else begin
      link_count <= link_count + 4'd1;
    end
  end

  // ==========================================================================
  // Fill: transmit FIFO into the retry buffer
  // ==========================================================================

  // FIFO words are taken into a two-word buffer first, so that neither the
  // FIFO's read multiplexer is in front of the fill logic nor the fill logic
  // in front of the FIFO's pop. The fill works on the head word.
  logic        head_valid;
  logic [40:0] head_word;
  logic        spare_valid;
  logic [40:0] spare_word;
  logic        spare_marker;
  logic        spare_has_end;
  logic        spare_has_eep;
  logic        head_take;
  logic        head_sof;
  logic        head_eof;
  logic [2:0]  head_vc;
  logic [3:0]  head_k;
  logic [31:0] head_data;
  logic        head_marker;

  assign {head_sof, head_eof, head_vc, head_k, head_data} = head_word;

  // Word classes, found as the word enters the head register
  logic incoming_marker;
  logic incoming_has_end;
  logic incoming_has_eep;
  logic head_has_end;
  logic head_has_eep;

  // Marker written by the scheduler after each link reset
  assign incoming_marker = txf_data[40] && txf_data[39] && (txf_data[38:36] == MARKER_VC) && (txf_data[35:32] == 4'd0);

  // End markers
  always_comb begin
    incoming_has_end = 1'b0;
    incoming_has_eep = 1'b0;
    for (int index = 0; index < 4; index++) begin
      if (txf_data[32+index] && txf_data[31-8*index -: 8] == CODE_EEP) begin
        incoming_has_eep = 1'b1;
        incoming_has_end = 1'b1;
      end
      if (txf_data[32+index] && txf_data[31-8*index -: 8] == CODE_EOP) begin
        incoming_has_end = 1'b1;
      end
    end
  end

  logic       slot_free;
  logic       pop;
  logic       pop_write;
  logic       flush_write;
  logic       fill_last;
  logic [2:0] fill_slot;
  logic [2:0] word_vc;
  logic [3:0] fill_distance;

  // A frame starts only into a slot that holds no unacknowledged frame and
  // that the send position does not point at, so a resend never reads a word
  // that is being replaced. Distances are at most 8, so four bits of the
  // sequence numbers suffice. Both checks are registered, and no frame starts
  // in a cycle after either position moved, when they are one step behind.
  logic slot_room_q;
  logic fill_closed_q;
  logic slot_sending_q;

  assign fill_distance = fill_seq[3:0] - ack_base[3:0];
  assign slot_free     = slot_room_q && !slot_sending_q && !fill_closed_q && !send_moved_q;
  assign fill_slot     = fill_seq[2:0];
  assign word_vc       = fill_active ? fill_vc : head_vc;

  // The flush is registered first. The FIFO shows no word from its flush
  // until the writer is up again, so nothing new arrives meanwhile.
  logic flush_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_q <= 1'b0;
    end else begin
      flush_q <= txf_flush;
    end
  end

  // Outside UP every word is taken and dropped. A word held at a flush is
  // dropped too, because the flush cuts the frame it belongs to.
  assign head_take     = head_valid && !drained_q && !flush_q
                      && (!link_up || fill_active || !head_sof || head_marker || slot_free);
  assign txf_ready     = !drained_q && !spare_valid;
  assign pop           = head_take;
  assign pop_write     = pop && link_up && !link_clear && !head_marker && (fill_active || head_sof);
  assign flush_write   = flush_q && fill_active && !link_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_room_q    <= 1'b0;
      slot_sending_q <= 1'b0;
      fill_closed_q  <= 1'b0;
    end else begin
      slot_room_q    <= (fill_distance < 4'd8) && !link_clear;
      slot_sending_q <= (send_seq[2:0] == fill_seq[2:0]) && (send_seq != fill_seq);
      fill_closed_q  <= fill_last;
    end
  end

  logic        load;
  logic        head_from_spare;
  logic        head_from_fifo;
  logic        spare_from_fifo;

  // txf_ready is 0 while the spare word is full, so a word from the FIFO
  // always finds the spare place empty.
  assign load            = txf_valid && txf_ready;
  assign head_from_spare = spare_valid && head_take;
  assign head_from_fifo  = load && (!head_valid || head_take);
  assign spare_from_fifo = load && head_valid && !head_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (flush_q) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid  <= head_from_spare || head_from_fifo || (head_valid && !head_take);
      spare_valid <= (spare_valid && !head_take) || spare_from_fifo;
    end
  end

  // Head and spare words, gated by their loads. Both loads come from
  // transmit-clock flops, the FIFO's registered valid included.
  logic head_load;
  logic clk_head;
  logic clk_spare;

  assign head_load = head_from_spare || head_from_fifo;

  clock_gate u_gate_head  (.clk(clk), .enable(head_load),       .scan_en(scan_en), .gclk(clk_head));
  clock_gate u_gate_spare (.clk(clk), .enable(spare_from_fifo), .scan_en(scan_en), .gclk(clk_spare));

  always_ff @(posedge clk_head) begin
    if (head_from_spare) begin
      head_word    <= spare_word;
      head_marker  <= spare_marker;
      head_has_end <= spare_has_end;
      head_has_eep <= spare_has_eep;
    end else begin
      head_word    <= txf_data;
      head_marker  <= incoming_marker;
      head_has_end <= incoming_has_end;
      head_has_eep <= incoming_has_eep;
    end
  end

  always_ff @(posedge clk_spare) begin
    spare_word    <= txf_data;
    spare_marker  <= incoming_marker;
    spare_has_end <= incoming_has_end;
    spare_has_eep <= incoming_has_eep;
  end

  // K flags are kept only for the last word of a frame
  always_ff @(posedge clk) begin
    if (load && rst_n) begin
      assert (txf_data[39] || txf_data[35:32] == 4'd0);
    end
  end

  // A frame that reaches 64 words is closed even without eof
  assign fill_last     = (pop_write && (head_eof || fill_count == 7'd63)) || flush_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_seen <= 1'b0;
    end else if (link_clear) begin
      marker_seen <= 1'b0;
    end else if (pop && !link_up && head_marker && head_data[3:0] == link_count) begin
      marker_seen <= 1'b1;
    end
  end

  // Retry buffer write port
  logic        write_select_n;
  logic [8:0]  write_address;
  logic [31:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select_n <= 1'b1;
    end else begin
      write_select_n <= !(pop_write || flush_write);
    end
  end

  logic write_load;
  logic clk_write;

  assign write_load = pop_write || flush_write;

  clock_gate u_gate_write (.clk(clk), .enable(write_load), .scan_en(scan_en), .gclk(clk_write));

  always_ff @(posedge clk_write) begin
    write_address <= {fill_slot, fill_count[5:0]};
    write_data    <= flush_write ? {8'h00, CODE_EEP, CODE_FILL, CODE_FILL} : head_data;
  end

  // Slot records, one gate per slot
  logic slot_start;
  logic [7:0] slot_load;
  logic [7:0] clk_slot;

  assign slot_start = pop_write && !fill_active;

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    assign slot_load[slot] = (slot_start || fill_last) && (fill_slot == 3'(slot));

    clock_gate u_gate (.clk(clk), .enable(slot_load[slot]), .scan_en(scan_en), .gclk(clk_slot[slot]));

    always_ff @(posedge clk_slot[slot]) begin
      if (slot_start) begin
        slot_vc[slot] <= head_vc;
      end
      if (fill_last) begin
        slot_last[slot] <= fill_count[5:0];
        slot_k[slot]    <= flush_write ? 4'b1110 : head_k;
        slot_eep[slot]  <= flush_write || head_has_eep;
      end
    end
  end

  // Fill position. Two frames never close in consecutive cycles, so the
  // next sequence number is prepared in a register beforehand.
  logic [7:0] fill_seq_following;

  // The checks in blocks without a reset are qualified by it. A simulation
  // that starts with the reset already low sees no edge of it, so the flops
  // behind it hold their start values until the first clock edge.
  always_ff @(posedge clk) begin
    fill_seq_following <= fill_seq + 8'd1;
    if (fill_last && rst_n) begin
      assert (!fill_closed_q);
    end
  end

  logic fill_seq_load;
  logic fill_count_load;
  logic fill_vc_load;
  logic clk_fill_seq;
  logic clk_fill_count;
  logic clk_fill_vc;

  assign fill_seq_load   = link_clear || fill_last;
  assign fill_count_load = link_clear || fill_last || pop_write;
  assign fill_vc_load    = !link_clear && !fill_last && slot_start;

  clock_gate u_gate_fill_seq   (.clk(clk), .enable(fill_seq_load),   .scan_en(scan_en), .gclk(clk_fill_seq));
  clock_gate u_gate_fill_count (.clk(clk), .enable(fill_count_load), .scan_en(scan_en), .gclk(clk_fill_count));
  clock_gate u_gate_fill_vc    (.clk(clk), .enable(fill_vc_load),    .scan_en(scan_en), .gclk(clk_fill_vc));

  always_ff @(posedge clk_fill_seq or negedge rst_n) begin
    if (!rst_n) begin
      fill_seq <= 8'd0;
    end else if (link_clear) begin
      fill_seq <= 8'd0;
    end else begin
      fill_seq <= fill_seq_following;
    end
  end

  always_ff @(posedge clk_fill_count or negedge rst_n) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
      fill_count  <= 7'd0;
    end else if (link_clear || fill_last) begin
      fill_active <= 1'b0;
      fill_count  <= 7'd0;
    end else begin
      fill_active <= 1'b1;
      fill_count  <= fill_count + 7'd1;
    end
  end

  always_ff @(posedge clk_fill_vc or negedge rst_n) begin
    if (!rst_n) begin
      fill_vc <= 3'd0;
    end else begin
      fill_vc <= head_vc;
    end
  end

  // Frames started and open packets per channel, one cycle after the fill
  logic       start_event;
  logic [2:0] start_vc;
  logic       close_event;
  logic [2:0] close_vc;
  logic       close_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_event <= 1'b0;
      start_vc    <= 3'd0;
      close_event <= 1'b0;
      close_vc    <= 3'd0;
      close_open  <= 1'b0;
    end else begin
      start_event <= pop_write && !fill_active;
      start_vc    <= head_vc;
      close_event <= fill_last;
      close_vc    <= word_vc;
      close_open  <= !flush_write && !head_has_end;
    end
  end

  logic open_load;
  logic clk_open;

  assign open_load = link_clear || close_event;

  clock_gate u_gate_open (.clk(clk), .enable(open_load), .scan_en(scan_en), .gclk(clk_open));

  always_ff @(posedge clk_open or negedge rst_n) begin
    if (!rst_n) begin
      open_flags <= '0;
    end else if (link_clear) begin
      open_flags <= '0;
    end else begin
      for (int vc = 0; vc < NUM_VC; vc++) begin
        if (close_vc == 3'(vc)) begin
          open_flags[vc] <= close_open;
        end
      end
    end
  end

  for (genvar vc = 0; vc < NUM_VC; vc++) begin : g_started
    logic started_load;
    logic clk_started;

    assign started_load = link_clear || (start_event && start_vc == 3'(vc));

    clock_gate u_gate (.clk(clk), .enable(started_load), .scan_en(scan_en), .gclk(clk_started));

    always_ff @(posedge clk_started or negedge rst_n) begin
      if (!rst_n) begin
        started[vc] <= 8'd0;
      end else if (link_clear) begin
        started[vc] <= 8'd0;
      end else begin
        started[vc] <= started[vc] + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Acknowledgement, retry and time-out
  // ==========================================================================

  // One ACK or NACK word a cycle, as the sequence number that the far end
  // expects next, is judged against the window that the words before it
  // left, so the base it is judged against includes the move decided at the
  // last edge. The move is applied one cycle later, to keep the subtraction
  // off the paths that use the oldest unacknowledged frame.
  logic [3:0] ack_fence;
  logic       ack_nack;
  logic [7:0] ack_expected;
  logic [3:0] offset_low;
  logic       offset_borrow;
  logic [3:0] base_high;
  logic       offset_small;
  logic [3:0] outstanding;
  logic       ack_current;
  logic       ack_taken;
  logic       lane_restart_seen_q;
  logic       restart_event;
  logic       ack_move_q;
  logic [7:0] ack_target_q;
  logic       goback_request_q;
  logic       base_moved_q;
  logic       goback_pending;
  logic       goback_apply;
  logic       send_behind_q;
  logic       base_fresh;
  logic       position_fresh;
  logic       send_behind;
  logic [7:0] ack_base_next;
  logic       window_open_q;
  logic [8:0] timeout_count;
  logic [4:0] send_distance;
  logic [3:0] window_used;

  assign {ack_fence, ack_nack, ack_expected} = ack_data;

  // The offset from the base is below 16 when the high nibbles match after
  // the borrow of the low ones. Only the low nibbles are subtracted, to keep
  // an 8-bit carry chain off the path from the FIFO's read multiplexer.
  assign {offset_borrow, offset_low} = {1'b0, ack_expected[3:0]} - {1'b0, ack_base_next[3:0]};
  assign base_high       = offset_borrow ? ack_base_next[7:4] + 4'd1 : ack_base_next[7:4];
  assign offset_small    = (ack_expected[7:4] == base_high);

  assign ack_current     = ack_valid && link_up && !link_clear && (ack_fence == fence_up);
  assign outstanding     = new_seq[3:0] - ack_base_next[3:0];
  assign ack_taken       = ack_current && offset_small && (offset_low <= outstanding);
  assign restart_event   = rx_match && (lane_restart_toggle != lane_restart_seen_q);

  // The send position can fall behind the oldest unacknowledged frame by up
  // to eight, so five bits give the sign of the distance. The comparison is
  // registered and used only when neither position moved at the last edge
  // and no acknowledgement is being applied. No frame is sent again
  // otherwise, so an acknowledged frame is never started again. A new frame
  // does not wait for the base, because no ACK reaches past new_seq.
  assign ack_base_next      = ack_move_q ? ack_target_q : ack_base;
  assign send_distance      = send_seq[4:0] - ack_base[4:0];
  assign base_fresh         = !base_moved_q && !ack_move_q;
  assign position_fresh     = !send_moved_q && base_fresh;
  assign send_behind        = send_behind_q && position_fresh;
  assign window_used        = new_seq[3:0] - ack_base[3:0];

  // Go-back between frames
  assign goback_apply       = (goback_pending || send_behind) && !send_in_frame && link_up;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_restart_seen_q <= 1'b0;
      ack_move_q          <= 1'b0;
      ack_target_q        <= 8'd0;
      goback_request_q    <= 1'b0;
      base_moved_q        <= 1'b0;
      send_behind_q       <= 1'b0;
      send_moved_q        <= 1'b0;
      window_open_q       <= 1'b0;
    end else begin
      lane_restart_seen_q <= lane_restart_toggle;
      ack_move_q          <= ack_taken && (ack_expected != ack_base_next);
      ack_target_q        <= ack_expected;
      goback_request_q    <= (ack_taken && ack_nack) || (link_up && !link_clear && restart_event);
      base_moved_q        <= ack_move_q;
      send_behind_q       <= (send_distance > 5'd8);
      send_moved_q        <= take_edf || goback_apply || link_clear;
      window_open_q       <= (window_used < 4'(WINDOW_FRAMES)) && !link_clear;
    end
  end

  logic base_load;
  logic clk_base;

  assign base_load = link_clear || ack_move_q;

  clock_gate u_gate_base (.clk(clk), .enable(base_load), .scan_en(scan_en), .gclk(clk_base));

  always_ff @(posedge clk_base or negedge rst_n) begin
    if (!rst_n) begin
      ack_base <= 8'd0;
    end else if (link_clear) begin
      ack_base <= 8'd0;
    end else begin
      ack_base <= ack_target_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      goback_pending <= 1'b0;
      timeout_count  <= 9'd0;
    end else if (link_clear) begin
      goback_pending <= 1'b0;
      timeout_count  <= 9'd0;
    end else begin
      if (base_moved_q || ack_base == new_seq || goback_apply || !link_up) begin
        timeout_count <= 9'd0;
      end else if (!drained_q) begin
        timeout_count <= timeout_count + 9'd1;
      end

      if (goback_request_q || (timeout_count == 9'(TIMEOUT_CYCLES - 1))) begin
        goback_pending <= 1'b1;
      end else if (goback_apply) begin
        goback_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Send: choose the next lane word
  // ==========================================================================

  logic [6:0] send_index;
  logic       send_words_done;
  logic       send_retransmit;
  logic       gap_ack_sent;
  logic       gap_fct_sent;
  logic [2:0] send_slot;
  logic       send_complete;
  logic       send_word_ready;
  logic       send_last_word;
  logic       retransmit_ready;
  logic       new_frame_ready;
  logic       frame_ready;

  assign send_slot        = send_seq[2:0];
  assign send_complete    = (send_seq != fill_seq);
  assign send_word_ready  = send_complete || (send_index < fill_count);
  assign send_last_word   = send_complete && (send_index[5:0] == slot_last[send_slot]);

  assign retransmit_ready = (send_seq != new_seq);
  assign new_frame_ready  = (send_seq == new_seq)
                         && (send_complete || fill_count >= 7'(START_WORDS))
                         && window_open_q;

  // No new work once the stop can be granted
  assign drain_quiet      = stop_pending && !send_in_frame && !cut_due
                         && (los || (!txf_valid && !head_valid && !spare_valid && !fill_active && ack_base == fill_seq));

  assign frame_ready      = link_up && !send_moved_q && (new_frame_ready || (retransmit_ready && base_fresh))
                         && !goback_apply && !drained_q && !drain_quiet;

  // Control words for the return direction
  logic [7:0]         ack_sent;
  logic               ack_force;
  logic [7:0]         limit_sent [NUM_VC];
  logic [NUM_VC-1:0]  fct_force;
  logic [NUM_VC-1:0]  fct_pending;
  logic [2:0]         fct_pointer;
  logic [2:0]         fct_vc;
  logic               fct_any;
  logic               ack_pending;
  logic               nack_pending;
  logic               resend_event;
  logic               control_live;
  logic               ret_nack_seen_q;
  logic               ret_resend_seen_q;

  // Every FCT and the ACK are repeated every REFRESH_CYCLES, so that a
  // control word lost on the lane is repaired even when nothing changes.
  logic [9:0]         refresh_count;
  logic               refresh;

  assign refresh      = (refresh_count == 10'(REFRESH_CYCLES - 1));
  assign control_live = link_up && rx_match;

  // Due control words are registered, one cycle behind the link state, and
  // a word taken in a cycle is not due in the next one.
  logic               ack_due;
  logic               nack_due;
  logic [NUM_VC-1:0]  fct_due;

  assign ack_due      = control_live && ((ret_ack_seq != ack_sent) || ack_force);
  assign nack_due     = control_live && (ret_nack_toggle != ret_nack_seen_q);
  assign resend_event = control_live && (ret_resend_toggle != ret_resend_seen_q);

  always_comb begin
    for (int vc = 0; vc < NUM_VC; vc++) begin
      fct_due[vc] = control_live && ((ret_limit[8*vc +: 8] != limit_sent[vc]) || fct_force[vc]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_pending  <= 1'b0;
      nack_pending <= 1'b0;
      fct_pending  <= '0;
    end else begin
      ack_pending  <= ack_due && !take_ack && !take_nack && !link_clear;
      nack_pending <= nack_due && !take_nack && !link_clear;
      for (int vc = 0; vc < NUM_VC; vc++) begin
        fct_pending[vc] <= fct_due[vc] && !(take_fct && fct_vc == 3'(vc)) && !link_clear;
      end
    end
  end

  // Round robin over channels with a changed limit
  logic       fct_after_any;
  logic [2:0] fct_after_vc;
  logic [2:0] fct_first_vc;
  logic [7:0] fct_limit;

  always_comb begin
    fct_after_any = 1'b0;
    fct_after_vc  = 3'd0;
    fct_first_vc  = 3'd0;
    for (int vc = NUM_VC - 1; vc >= 0; vc--) begin
      if (fct_pending[vc]) begin
        fct_first_vc = 3'(vc);
      end
      if (fct_pending[vc] && 3'(vc) >= fct_pointer) begin
        fct_after_any = 1'b1;
        fct_after_vc  = 3'(vc);
      end
    end
  end

  assign fct_any = |fct_pending;
  assign fct_vc  = fct_after_any ? fct_after_vc : fct_first_vc;

  always_comb begin
    fct_limit = 8'd0;
    for (int vc = 0; vc < NUM_VC; vc++) begin
      if (fct_vc == 3'(vc)) begin
        fct_limit = ret_limit[8*vc +: 8];
      end
    end
  end

  // Plan of the next word
  logic [2:0] plan_kind;
  logic [7:0] plan_first;
  logic [7:0] plan_second;
  logic       quiet;
  logic       frame_waiting_q;
  logic       control_ack;
  logic       control_nack;
  logic       control_fct;

  assign quiet = drained_q || drain_quiet;

  // The limit of one ACK or NACK and one FCT between frames applies while a
  // frame waits. The waiting term leaves out the send-position and go-back
  // qualifiers of frame_ready, so it holds through the whole gap. A frame
  // that becomes ready in the cycle of a second control word must win that
  // cycle, so the term of this cycle is used beside the registered one.
  logic frame_waiting;
  logic gap_limited;

  assign frame_waiting = link_up && (retransmit_ready || new_frame_ready) && !drained_q && !drain_quiet;
  assign gap_limited   = frame_waiting || frame_waiting_q;

  // The pending flags are a cycle old, and the values come from the receiver state of this cycle,
  // so a word is taken only while that state is still of the period recorded at UP.
  assign control_nack = nack_pending && control_live && !(gap_limited && gap_ack_sent);
  assign control_ack  = ack_pending && control_live && !(gap_limited && gap_ack_sent);
  assign control_fct  = fct_any && control_live && !(gap_limited && gap_fct_sent);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_waiting_q <= 1'b0;
    end else begin
      frame_waiting_q <= frame_waiting;
    end
  end

  // While the far end still sends LRSTs of a period that is not up, this end
  // repeats its echo in an LRST with the up bit, in the slot of an ACK. The
  // repeat is spaced by LRST_UP_CYCLES, because a far end in RESET sends an
  // LRST in every cycle.
  localparam int LRST_UP_CYCLES = 64;

  logic [5:0] lrst_up_hold;
  logic       lrst_up_due;
  logic       control_lrst_up;

  assign lrst_up_due     = control_live && far_lrst && (lrst_up_hold == 6'd0);
  assign control_lrst_up = lrst_up_due && !(gap_limited && gap_ack_sent);

  logic lrst_up_load;
  logic clk_lrst_up;

  assign lrst_up_load = take_lrst_up || (lrst_up_hold != 6'd0);

  clock_gate u_gate_lrst_up (.clk(clk), .enable(lrst_up_load), .scan_en(scan_en), .gclk(clk_lrst_up));

  always_ff @(posedge clk_lrst_up or negedge rst_n) begin
    if (!rst_n) begin
      lrst_up_hold <= 6'd0;
    end else if (take_lrst_up) begin
      lrst_up_hold <= 6'(LRST_UP_CYCLES - 1);
    end else begin
      lrst_up_hold <= lrst_up_hold - 6'd1;
    end
  end

  always_comb begin
    plan_kind    = OP_IDLE;
    plan_first   = 8'd0;
    plan_second  = 8'd0;
    take_sdf     = 1'b0;
    take_data    = 1'b0;
    take_edf     = 1'b0;
    take_ack     = 1'b0;
    take_nack    = 1'b0;
    take_fct     = 1'b0;
    take_lrst    = 1'b0;
    take_lrst_up = 1'b0;

    if (link_clear) begin
      plan_kind = OP_IDLE;
    end else if (send_in_frame) begin
      if (send_words_done) begin
        plan_kind  = OP_EDF;
        plan_first = send_seq;
        take_edf   = 1'b1;
      end else if (send_word_ready) begin
        plan_kind   = OP_DATA;
        plan_second = {4'd0, send_last_word ? slot_k[send_slot] : 4'd0};
        take_data   = 1'b1;
      end
    end else if (link_mode == LINK_RESET) begin
      if (!quiet) begin
        plan_kind   = OP_LRST;
        plan_first  = {6'd0, 1'b0, period};
        plan_second = rx_valid ? {7'd0, far_period} : ECHO_NONE;
        take_lrst   = 1'b1;
      end
    end else if (!quiet) begin
      if (control_nack) begin
        plan_kind  = OP_NACK;
        plan_first = ret_ack_seq + 8'd1;
        take_nack  = 1'b1;
      end else if (control_lrst_up) begin
        plan_kind    = OP_LRST;
        plan_first   = {6'd0, 1'b1, period};
        plan_second  = {7'd0, far_period};
        take_lrst_up = 1'b1;
      end else if (control_ack) begin
        plan_kind  = OP_ACK;
        plan_first = ret_ack_seq;
        take_ack   = 1'b1;
      end else if (control_fct) begin
        plan_kind   = OP_FCT;
        plan_first  = {5'd0, fct_vc};
        plan_second = fct_limit;
        take_fct    = 1'b1;
      end else if (frame_ready) begin
        plan_kind  = OP_SDF;
        plan_first = {5'd0, slot_vc[send_slot]};
        take_sdf   = 1'b1;
      end
    end
  end

  // Events counted one cycle late, to keep the adders off the plan logic
  logic send_first_q;
  logic edf_first_q;
  logic edf_again_q;
  logic edf_eep_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_first_q <= 1'b0;
      edf_first_q  <= 1'b0;
      edf_again_q  <= 1'b0;
      edf_eep_q    <= 1'b0;
    end else begin
      send_first_q <= take_sdf && !retransmit_ready;
      edf_first_q  <= take_edf && !send_retransmit;
      edf_again_q  <= take_edf && send_retransmit;
      edf_eep_q    <= take_edf && !send_retransmit && slot_eep[send_slot];
    end
  end

  // Send position
  logic send_seq_load;
  logic new_seq_load;
  logic send_index_load;
  logic clk_send_seq;
  logic clk_new_seq;
  logic clk_send_index;

  assign send_seq_load   = link_clear || goback_apply || take_edf;
  assign new_seq_load    = link_clear || send_first_q;
  assign send_index_load = link_clear || take_sdf || take_data;

  clock_gate u_gate_send_seq   (.clk(clk), .enable(send_seq_load),   .scan_en(scan_en), .gclk(clk_send_seq));
  clock_gate u_gate_new_seq    (.clk(clk), .enable(new_seq_load),    .scan_en(scan_en), .gclk(clk_new_seq));
  clock_gate u_gate_send_index (.clk(clk), .enable(send_index_load), .scan_en(scan_en), .gclk(clk_send_index));

  always_ff @(posedge clk_send_seq or negedge rst_n) begin
    if (!rst_n) begin
      send_seq <= 8'd0;
    end else if (link_clear) begin
      send_seq <= 8'd0;
    end else if (take_edf) begin
      send_seq <= send_seq + 8'd1;
    end else begin
      send_seq <= ack_base_next;
    end
  end

  // A frame sent for the first time counts one cycle after its SDF. No
  // decision in that cycle uses new_seq, because the frame holds the lane.
  always_ff @(posedge clk_new_seq or negedge rst_n) begin
    if (!rst_n) begin
      new_seq <= 8'd0;
    end else if (link_clear) begin
      new_seq <= 8'd0;
    end else begin
      new_seq <= new_seq + 8'd1;
    end
  end

  always_ff @(posedge clk_send_index or negedge rst_n) begin
    if (!rst_n) begin
      send_index      <= 7'd0;
      send_words_done <= 1'b0;
    end else if (link_clear || take_sdf) begin
      send_index      <= 7'd0;
      send_words_done <= 1'b0;
    end else begin
      send_index      <= send_index + 7'd1;
      if (send_last_word) begin
        send_words_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_in_frame   <= 1'b0;
      send_retransmit <= 1'b0;
      gap_ack_sent    <= 1'b0;
      gap_fct_sent    <= 1'b0;
    end else if (link_clear) begin
      send_in_frame   <= 1'b0;
      gap_ack_sent    <= 1'b0;
      gap_fct_sent    <= 1'b0;
    end else begin
      if (take_sdf) begin
        send_in_frame   <= 1'b1;
        send_retransmit <= retransmit_ready;
      end

      if (take_edf) begin
        send_in_frame <= 1'b0;
        gap_ack_sent  <= 1'b0;
        gap_fct_sent  <= 1'b0;
      end

      if (take_ack || take_nack || take_lrst_up) begin
        gap_ack_sent <= 1'b1;
      end

      if (take_fct) begin
        gap_fct_sent <= 1'b1;
      end

      // One ACK or NACK and one FCT between frames once a frame waits
      assert (!(frame_waiting && gap_ack_sent && (take_ack || take_nack || take_lrst_up)));
      assert (!(frame_waiting && gap_fct_sent && take_fct));

      // No frame started behind the base, the move being applied included
      assert (!take_sdf || 8'(send_seq - ack_base_next) <= 8'(new_seq - ack_base_next));
    end
  end

  // A frame on the lane as the link leaves UP is ended by the first LRST
  // only. The drain waits for that LRST, so the clock never stops with the
  // frame open and IDLE words inside it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_due <= 1'b0;
    end else if (link_clear && send_in_frame) begin
      cut_due <= 1'b1;
    end else if (take_lrst) begin
      cut_due <= 1'b0;
    end
  end

  // Counters, cleared by the sftx reset only
  logic clk_frames;
  logic clk_eeps;
  logic clk_retransmits;

  clock_gate u_gate_frames      (.clk(clk), .enable(edf_first_q), .scan_en(scan_en), .gclk(clk_frames));
  clock_gate u_gate_eeps        (.clk(clk), .enable(edf_eep_q),   .scan_en(scan_en), .gclk(clk_eeps));
  clock_gate u_gate_retransmits (.clk(clk), .enable(edf_again_q), .scan_en(scan_en), .gclk(clk_retransmits));

  always_ff @(posedge clk_frames or negedge rst_n) begin
    if (!rst_n) begin
      frames_sent <= 16'd0;
    end else begin
      frames_sent <= frames_sent + 16'd1;
    end
  end

  always_ff @(posedge clk_eeps or negedge rst_n) begin
    if (!rst_n) begin
      eep_sent <= 16'd0;
    end else begin
      eep_sent <= eep_sent + 16'd1;
    end
  end

  always_ff @(posedge clk_retransmits or negedge rst_n) begin
    if (!rst_n) begin
      retransmits <= 16'd0;
    end else begin
      retransmits <= retransmits + 16'd1;
    end
  end

  // Return-direction control state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_nack_seen_q   <= 1'b0;
      ret_resend_seen_q <= 1'b0;
      ack_force         <= 1'b0;
      fct_force         <= '0;
      fct_pointer       <= 3'd0;
    end else begin
      ret_resend_seen_q <= ret_resend_toggle;

      if (!control_live || take_nack) begin
        ret_nack_seen_q <= ret_nack_toggle;
      end

      // Entering UP makes the ACK and every FCT due
      if (go_up || (link_up && (resend_event || refresh))) begin
        ack_force <= 1'b1;
        fct_force <= '1;
      end else if (link_clear) begin
        ack_force <= 1'b0;
        fct_force <= '0;
      end else if (take_ack || take_nack) begin
        ack_force <= 1'b0;
      end

      for (int vc = 0; vc < NUM_VC; vc++) begin
        if (take_fct && fct_vc == 3'(vc) && !(resend_event || refresh)) begin
          fct_force[vc] <= 1'b0;
        end
      end

      if (take_fct) begin
        fct_pointer <= (fct_vc == 3'(NUM_VC - 1)) ? 3'd0 : fct_vc + 3'd1;
      end
    end
  end

  // Values sent and the refresh count, gated by their loads
  logic ack_sent_load;
  logic refresh_load;
  logic clk_ack_sent;
  logic clk_refresh;

  assign ack_sent_load = take_ack || take_nack;
  assign refresh_load  = link_up && !drained_q;

  clock_gate u_gate_ack_sent (.clk(clk), .enable(ack_sent_load), .scan_en(scan_en), .gclk(clk_ack_sent));
  clock_gate u_gate_refresh  (.clk(clk), .enable(refresh_load),  .scan_en(scan_en), .gclk(clk_refresh));

  always_ff @(posedge clk_ack_sent or negedge rst_n) begin
    if (!rst_n) begin
      ack_sent <= 8'hFF;
    end else begin
      ack_sent <= ret_ack_seq;
    end
  end

  always_ff @(posedge clk_refresh or negedge rst_n) begin
    if (!rst_n) begin
      refresh_count <= 10'd0;
    end else begin
      refresh_count <= refresh_count + 10'd1;
    end
  end

  for (genvar vc = 0; vc < NUM_VC; vc++) begin : g_limit_sent
    logic limit_load;
    logic clk_limit;

    assign limit_load = take_fct && (fct_vc == 3'(vc));

    clock_gate u_gate (.clk(clk), .enable(limit_load), .scan_en(scan_en), .gclk(clk_limit));

    always_ff @(posedge clk_limit or negedge rst_n) begin
      if (!rst_n) begin
        limit_sent[vc] <= 8'd0;
      end else begin
        limit_sent[vc] <= fct_limit;
      end
    end
  end

  // ==========================================================================
  // Clock-stop drain
  // ==========================================================================

  logic [2:0] plan_kind_q;
  logic [2:0] memory_kind_q;
  logic [2:0] data_kind_q;
  logic       word_busy_q;
  logic       pipeline_idle;

  assign pipeline_idle = (plan_kind_q == OP_IDLE) && (memory_kind_q == OP_IDLE)
                      && (data_kind_q == OP_IDLE) && !word_busy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained_q <= 1'b0;
    end else begin
      drained_q <= stop_pending && (drained_q || (drain_quiet && pipeline_idle));
    end
  end

  assign drained = drained_q;

  // ==========================================================================
  // Pipeline: plan, memory, data, word, symbol
  // ==========================================================================

  logic        read_select_n;
  logic [8:0]  read_address;
  logic [31:0] retry_read_data;
  logic [31:0] read_data_q;
  logic [7:0]  plan_first_q;
  logic [7:0]  plan_second_q;
  logic [7:0]  memory_first_q;
  logic [7:0]  memory_second_q;
  logic [7:0]  data_first_q;
  logic [7:0]  data_second_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select_n <= 1'b1;
      plan_kind_q   <= OP_IDLE;
      memory_kind_q <= OP_IDLE;
      data_kind_q   <= OP_IDLE;
    end else begin
      read_select_n <= !take_data;
      plan_kind_q   <= plan_kind;
      memory_kind_q <= plan_kind_q;
      data_kind_q   <= memory_kind_q;
    end
  end

  always_ff @(posedge clk) begin
    read_address    <= {send_slot, send_index[5:0]};
    plan_first_q    <= plan_first;
    plan_second_q   <= plan_second;
    memory_first_q  <= plan_first_q;
    memory_second_q <= plan_second_q;
    data_first_q    <= memory_first_q;
    data_second_q   <= memory_second_q;
    read_data_q     <= retry_read_data;
  end

  // Retry buffer, eight slots of 64 words. Port 0 only writes.
  logic [31:0] unused_write_port_data;

  sram_512x32 u_retry_buffer (
    .clk0   (clk),
    .csb0   (write_select_n),
    .web0   (write_select_n),
    .wmask0 (4'hF),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (unused_write_port_data),
    .clk1   (clk),
    .csb1   (read_select_n),
    .addr1  (read_address),
    .dout1  (retry_read_data)
  );

  // Word stage with frame CRC
  logic [3:0]  word_k;
  logic [31:0] word_data;
  logic [15:0] crc;
  logic [15:0] crc_next;
  logic [7:0]  data_check;

  crc16 u_crc (
    .crc_in  (crc),
    .data    (read_data_q),
    .crc_out (crc_next)
  );

  assign data_check = data_first_q ^ data_second_q ^ CHECK_SEED;

  logic [3:0]  word_k_next;
  logic [31:0] word_data_next;
  logic [3:0]  word_flip_next;
  logic [3:0]  word_flip;

  always_comb begin
    word_k_next    = 4'b0001;
    word_data_next = {CODE_IDLE, IDLE_BYTE, IDLE_BYTE, IDLE_BYTE};
    case (data_kind_q)
      OP_SDF: begin
        word_data_next = {CODE_SDF, data_first_q, 8'h00, data_check};
      end
      OP_DATA: begin
        word_k_next    = data_second_q[3:0];
        word_data_next = read_data_q;
      end
      OP_EDF: begin
        word_data_next = {CODE_EDF, data_first_q, crc};
      end
      OP_ACK: begin
        word_data_next = {CODE_ACK, data_first_q, 8'h00, data_check};
      end
      OP_NACK: begin
        word_data_next = {CODE_NACK, data_first_q, 8'h00, data_check};
      end
      OP_FCT: begin
        word_data_next = {CODE_FCT, data_first_q, data_second_q, data_check};
      end
      OP_LRST: begin
        word_data_next = {CODE_LRST, data_first_q, data_second_q, data_check};
      end
      default: begin
        word_data_next = {CODE_IDLE, IDLE_BYTE, IDLE_BYTE, IDLE_BYTE};
      end
    endcase
  end

  // A character changes the running disparity when exactly one of its
  // sub-blocks is unbalanced, whatever the disparity it starts from.
  function automatic logic character_flip(input logic [7:0] value, input logic control);
    logic six_unbalanced;
    logic four_unbalanced;
    case (value[4:0])
      5'd0, 5'd1, 5'd2, 5'd4, 5'd8, 5'd15, 5'd16, 5'd23,
      5'd24, 5'd27, 5'd29, 5'd30, 5'd31: six_unbalanced = 1'b1;
      5'd28:                             six_unbalanced = control;
      default:                           six_unbalanced = 1'b0;
    endcase
    four_unbalanced = (value[7:5] == 3'd0) || (value[7:5] == 3'd4) || (value[7:5] == 3'd7);
    return six_unbalanced ^ four_unbalanced;
  endfunction

  // Disparity change of each character, ready for the symbol stage
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      word_flip_next[index] = character_flip(word_data_next[31-8*index -: 8], word_k_next[index]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_k      <= 4'b0001;
      word_data   <= {CODE_IDLE, IDLE_BYTE, IDLE_BYTE, IDLE_BYTE};
      word_flip   <= 4'b0001;
      word_busy_q <= 1'b0;
    end else begin
      word_k      <= word_k_next;
      word_data   <= word_data_next;
      word_flip   <= word_flip_next;
      word_busy_q <= (data_kind_q != OP_IDLE);
    end
  end

  logic crc_load;
  logic clk_crc;

  assign crc_load = (data_kind_q == OP_SDF) || (data_kind_q == OP_DATA);

  clock_gate u_gate_crc (.clk(clk), .enable(crc_load), .scan_en(scan_en), .gclk(clk_crc));

  always_ff @(posedge clk_crc or negedge rst_n) begin
    if (!rst_n) begin
      crc <= 16'hFFFF;
    end else if (data_kind_q == OP_SDF) begin
      crc <= 16'hFFFF;
    end else begin
      crc <= crc_next;
    end
  end

  // Symbol stage. The disparity into each character comes from the flips
  // registered with the word, not through the encoders before it.
  logic [39:0] symbol_next;
  logic [3:0]  disparity_in;
  logic [3:0]  disparity_out;
  logic        disparity;

  assign disparity_in[0] = disparity;
  assign disparity_in[1] = disparity ^ word_flip[0];
  assign disparity_in[2] = disparity ^ word_flip[0] ^ word_flip[1];
  assign disparity_in[3] = disparity ^ word_flip[0] ^ word_flip[1] ^ word_flip[2];

  for (genvar index = 0; index < 4; index++) begin : g_encoder
    enc_8b10b u_encoder (
      .data          (word_data[31-8*index -: 8]),
      .k             (word_k[index]),
      .disparity_in  (disparity_in[index]),
      .code          (symbol_next[10*index +: 10]),
      .disparity_out (disparity_out[index])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sf_tx_symbol <= IDLE_SYMBOL;
      disparity    <= 1'b1;
    end else begin
      sf_tx_symbol <= symbol_next;
      disparity    <= disparity ^ (^word_flip);
    end
  end

`ifndef SYNTHESIS
  // The flips must agree with the encoders. The check waits for the first
  // reset, because a simulation started from drawn values can clock this
  // stage once before a reset that started low has acted.
  bit disparity_reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disparity_reset_seen <= 1'b1;
    end else if (disparity_reset_seen) begin
      assert (disparity_out == {disparity_in[3] ^ word_flip[3], disparity_in[3:1]});
    end
  end
`endif

  // ==========================================================================
  // State for the core
  // ==========================================================================

  logic [NUM_VC*8-1:0] started_packed;

  always_comb begin
    for (int vc = 0; vc < NUM_VC; vc++) begin
      started_packed[8*vc +: 8] = started[vc];
    end
  end

  assign tx_state = {link_up, link_count, fence_up,
                     retransmits, eep_sent, frames_sent, open_flags, started_packed};

endmodule
