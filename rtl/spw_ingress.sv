// ============================================================================
// spw_ingress.sv    SpaceWire N-Char packing and header checks
// ============================================================================

module spw_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flag_rst_n,
  input  logic        reset_pending,
  input  logic [8:0]  spw_data,
  input  logic        spw_valid,
  output logic        spw_ready,
  output logic        fifo_valid,
  output logic [39:0] fifo_data,
  input  logic        fifo_ready,
  input  logic        fifo_flush,
  input  logic        stop_pending,
  output logic        drained,
  input  logic        core_in_reset,
  input  logic        abort_toggle,
  input  logic        scan_en
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [1:0]  ERR_EEP      = 2'd0;
  localparam logic [1:0]  ERR_LENGTH   = 2'd1;
  localparam logic [1:0]  ERR_TOO_LONG = 2'd2;
  localparam logic [1:0]  ERR_SHORT    = 2'd3;
  localparam logic [15:0] MAX_LENGTH   = 16'd1017;

  // ==========================================================================
  // Input queue
  // ==========================================================================

  // Two entries, because spw_ready leaves a flop and a character can still
  // arrive in the cycle after the unit decides to stall.
  logic [8:0] head_char;
  logic [8:0] tail_char;
  logic       head_valid;
  logic       tail_valid;
  logic       push;
  logic       pop;
  logic [1:0] entries_next;
  logic       head_load;
  logic       tail_load;
  logic       clk_head;
  logic       clk_tail;
  logic       head_new;

  assign push      = spw_valid & spw_ready;
  assign head_load = pop | (push & ~head_valid);
  assign tail_load = (pop & tail_valid) | (~pop & push & head_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (pop) begin
        if (tail_valid) begin
          tail_valid <= push;
        end else begin
          head_valid <= push;
        end
      end else if (push) begin
        if (head_valid) begin
          tail_valid <= 1'b1;
        end else begin
          head_valid <= 1'b1;
        end
      end
    end
  end

  // queued characters
  clock_gate u_gate_head (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (clk_head)
  );

  clock_gate u_gate_tail (
    .clk     (clk),
    .enable  (tail_load),
    .scan_en (scan_en),
    .gclk    (clk_tail)
  );

  always_ff @(posedge clk_head or negedge rst_n) begin
    if (!rst_n) begin
      head_char <= '0;
    end else if (pop && tail_valid) begin
      head_char <= tail_char;
    end else begin
      head_char <= spw_data;
    end
  end

  always_ff @(posedge clk_tail or negedge rst_n) begin
    if (!rst_n) begin
      tail_char <= '0;
    end else begin
      tail_char <= spw_data;
    end
  end

  // head taken at the port on the edge before
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_new <= 1'b0;
    end else begin
      head_new <= push & (~head_valid | (pop & ~tail_valid));
    end
  end

  always_comb begin
    entries_next = {1'b0, head_valid} + {1'b0, tail_valid} + {1'b0, push} - {1'b0, pop};
  end

  // Ready falls on the edge after a reset of the unit is requested, a cycle
  // before the reset asserts, so it changes only at a clock edge and no
  // N-Char is transferred while the unit is in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spw_ready <= 1'b0;
    end else begin
      spw_ready <= ~reset_pending & ~stop_pending & ~core_in_reset & fifo_ready & (entries_next <= 2'd1);
    end
  end

  // Drained once spw_ready is held at 0. Characters and words still inside
  // the unit are kept across the stop, so waiting for them to reach the
  // FIFO could hold a stop off for as long as the core holds the port.
  // An end marker taken at the edge before keeps the clock one edge more,
  // so that the reset flags below never wait across a stop with it.
  logic end_now;
  logic end_taken;

  assign end_now = push & spw_data[8];
  assign drained = stop_pending & ~spw_ready & ~end_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_taken <= 1'b0;
    end else begin
      end_taken <= end_now;
    end
  end

  // ==========================================================================
  // Packet state
  // ==========================================================================

  // The in-packet flags have their own reset, asserted only while the core
  // is in reset as well, so that a clk_spw reset alone leaves them set and
  // the remainder of the interrupted packet is dropped.
  logic        codec_open;
  logic        packet_open;
  logic        packet_open_next;
  logic        parsing;
  logic        parsing_next;
  logic        cut_pending;
  logic        cut_pending_next;
  logic        reset_done;
  logic        done_late;
  logic        core_late;
  logic        arrival_late;
  logic        ready_late;
  logic        core_restart;
  logic        restart_wait;
  logic [15:0] cut_number;
  logic        end_window;
  logic        ended_new;
  logic        first_open;
  logic        abort_synced;
  logic        abort_seen;
  logic [31:0] word_data;
  logic [31:0] word_data_next;
  logic [2:0]  word_count;
  logic [2:0]  word_count_next;
  logic        word_first;
  logic        word_first_next;
  logic [10:0] byte_count;
  logic [10:0] byte_count_next;
  logic [7:0]  length_high;
  logic [7:0]  length_high_next;
  logic [10:0] packet_limit;
  logic [10:0] packet_limit_next;
  logic        limit_known;
  logic        limit_known_next;

  // ==========================================================================
  // Character processing
  // ==========================================================================

  logic        core_event;
  logic        is_control;
  logic        is_eep;
  logic [7:0]  char_byte;
  logic [31:0] appended;
  logic [15:0] length_field;
  logic        emit;
  logic [39:0] emit_word;
  logic        output_free;
  logic        consume;

  assign core_event  = core_in_reset | fifo_flush;
  assign is_control  = head_char[8];
  assign is_eep      = head_char[8] & (head_char[7:0] != 8'h00);
  assign char_byte   = head_char[7:0];
  assign output_free = ~fifo_valid | fifo_ready;
  assign length_field = {length_high, char_byte};

  // append
  always_comb begin
    appended = word_data;
    case (word_count[1:0])
      2'd0:    appended[31:24] = char_byte;
      2'd1:    appended[23:16] = char_byte;
      2'd2:    appended[15:8]  = char_byte;
      default: appended[7:0]   = char_byte;
    endcase
  end

  always_comb begin
    packet_open_next  = packet_open;
    parsing_next      = parsing;
    word_data_next    = word_data;
    word_count_next   = word_count;
    word_first_next   = word_first;
    byte_count_next   = byte_count;
    length_high_next  = length_high;
    packet_limit_next = packet_limit;
    limit_known_next  = limit_known;
    emit              = 1'b0;
    emit_word         = '0;

    // idle
    if (!packet_open) begin
      if (is_control) begin
        emit      = 1'b1;
        emit_word = {1'b0, 1'b1, 1'b1, 1'b1, (is_eep ? ERR_EEP : ERR_SHORT), 2'd0, 32'h0};
      end else begin
        packet_open_next = 1'b1;
        parsing_next     = 1'b1;
        word_data_next   = {char_byte, 24'h0};
        word_count_next  = 3'd1;
        word_first_next  = 1'b1;
        byte_count_next  = 11'd1;
        limit_known_next = 1'b0;
      end

    // packet end
    end else if (parsing && is_control) begin
      emit             = 1'b1;
      packet_open_next = 1'b0;
      parsing_next     = 1'b0;
      emit_word        = {1'b0, word_first, 1'b1, 1'b0, 2'd0, word_count[1:0] - 2'd1, word_data};
      if (is_eep) begin
        emit_word[36]    = 1'b1;
        emit_word[35:34] = ERR_EEP;
      end else if (byte_count < 11'd6) begin
        emit_word[36]    = 1'b1;
        emit_word[35:34] = ERR_SHORT;
      end else if (byte_count != packet_limit) begin
        emit_word[36]    = 1'b1;
        emit_word[35:34] = ERR_LENGTH;
      end

    // truncation
    end else if (parsing && limit_known && byte_count == packet_limit) begin
      emit         = 1'b1;
      parsing_next = 1'b0;
      emit_word    = {1'b0, word_first, 1'b1, 1'b1, ERR_LENGTH, word_count[1:0] - 2'd1, word_data};

    // data byte
    end else if (parsing) begin
      byte_count_next = byte_count + 11'd1;
      if (word_count == 3'd4) begin
        emit            = 1'b1;
        emit_word       = {1'b0, word_first, 1'b0, 1'b0, 2'd0, 2'd3, word_data};
        word_data_next  = {char_byte, 24'h0};
        word_count_next = 3'd1;
        word_first_next = 1'b0;
      end else begin
        word_data_next  = appended;
        word_count_next = word_count + 3'd1;
      end
      if (byte_count == 11'd4) begin
        length_high_next = char_byte;
      end
      if (byte_count == 11'd5) begin
        limit_known_next  = 1'b1;
        packet_limit_next = length_field[10:0] + 11'd7;
        if (length_field > MAX_LENGTH) begin
          emit         = 1'b1;
          parsing_next = 1'b0;
          emit_word    = {1'b0, word_first, 1'b1, 1'b1, ERR_TOO_LONG, word_count[1:0], appended};
        end
      end

    // dropping
    end else if (is_control) begin
      packet_open_next = 1'b0;
    end
  end

  // ==========================================================================
  // Resets seen by the unit
  // ==========================================================================

  logic reset_edge;
  logic core_arrival;
  logic restart;
  logic spw_open;
  logic core_open;
  logic abort_new;
  logic cut_word;

  // A clk_spw reset reaches the unit at the first edge inside it. A core
  // reset reaches it at the first edge that sees the core in reset, also
  // inside a clk_spw reset, or at the flush of the FIFO when it came and
  // went while clk_spw was stopped. The flush and the core reset level pass
  // separate synchronizers, so a flush can come one edge first, and the
  // level then adds nothing. The write side flushes again after a clk_spw
  // reset during its restart, and that repeat is ignored.
  assign reset_edge   = done_late & ~reset_done;
  assign core_arrival = (core_in_reset & ~core_late & ~arrival_late) | (fifo_flush & ~core_restart);
  assign restart      = fifo_ready & ~ready_late;

  // Inside a packet at a clk_spw reset: open at the port, or an end marker
  // taken at the port from the edge before the reset was seen on.
  assign spw_open = codec_open | end_window;

  // Inside a packet at a core reset: open in the parser, or the parser's
  // last N-Char was an end marker taken at the edge before it, while the
  // core reset was on its way.
  assign core_open = packet_open | ended_new;

  // The lookup toggles the flag at each flush that removes a written part.
  assign abort_new = abort_synced ^ abort_seen;

  // A cut word waits for the write side to restart, so that it carries the
  // count of a written part removed by the flush.
  assign cut_word = reset_done & cut_pending & output_free & ~restart_wait & ~core_event;

  // A new packet waits for the cut word of the one before it.
  assign consume = head_valid & reset_done & ~core_event
                 & ~(emit & ~output_free)
                 & ~(~packet_open & cut_pending);
  assign pop = consume;

  // A cut word follows every clk_spw reset, also outside a packet, and
  // every core reset that finds the port inside a packet.
  always_comb begin
    cut_pending_next = cut_pending;
    if (!reset_done) begin
      cut_pending_next = 1'b1;
    end else if (core_arrival) begin
      cut_pending_next = core_open;
    end else if (cut_word) begin
      cut_pending_next = 1'b0;
    end
  end

  // ==========================================================================
  // State registers
  // ==========================================================================

  // codec_open follows the characters taken at the port, packet_open those
  // taken from the queue. A clk_spw reset empties the queue, so the parser
  // restarts from the port's view: a first byte lost in the queue still
  // opens the packet, and a lost EOP still closes it.
  always_ff @(posedge clk or negedge flag_rst_n) begin
    if (!flag_rst_n) begin
      codec_open <= 1'b0;
    end else if (push) begin
      codec_open <= ~spw_data[8];
    end
  end

  always_ff @(posedge clk or negedge flag_rst_n) begin
    if (!flag_rst_n) begin
      packet_open <= 1'b0;
    end else if (!reset_done) begin
      packet_open <= codec_open;
    end else if (consume) begin
      packet_open <= packet_open_next;
    end
  end

  logic parse_load;
  logic clk_parse;
  logic clk_word;

  assign parse_load = core_event | consume;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_done  <= 1'b0;
      cut_pending <= 1'b0;
    end else begin
      reset_done  <= 1'b1;
      cut_pending <= cut_pending_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_late <= 1'b0;
    end else begin
      ready_late <= fifo_ready;
    end
  end

  sync_bit u_sync_abort (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (abort_toggle),
    .q     (abort_synced)
  );

  always_ff @(posedge clk or negedge flag_rst_n) begin
    if (!flag_rst_n) begin
      done_late    <= 1'b0;
      core_late    <= 1'b1;
      arrival_late <= 1'b0;
      end_window   <= 1'b0;
      ended_new    <= 1'b0;
      core_restart <= 1'b0;
      restart_wait <= 1'b1;
      first_open   <= 1'b0;
      abort_seen   <= 1'b0;
    end else begin
      done_late    <= reset_done;
      core_late    <= core_in_reset;
      arrival_late <= core_arrival;

      // window flags
      if (reset_pending) begin
        end_window <= end_window | end_now;
      end else begin
        end_window <= end_now | end_taken;
      end
      ended_new <= consume & is_control & head_new;

      if (core_arrival) begin
        core_restart <= 1'b1;
      end else if (restart) begin
        core_restart <= 1'b0;
      end

      if (reset_edge || core_arrival) begin
        restart_wait <= 1'b1;
      end else if (restart) begin
        restart_wait <= 1'b0;
      end

      if (reset_edge && !restart_wait) begin
        first_open <= spw_open;
      end
      if (core_arrival) begin
        abort_seen <= 1'b0;
      end else if (restart && restart_wait) begin
        abort_seen <= abort_synced;
      end
    end
  end

  // The cut number counts the resets that found the port inside a packet,
  // modulo 2^16 as CUT_PKT does, and is carried in every cut word. The
  // lookup counts each number that it has not reached, so a reset is
  // counted once even when a later clk_spw reset clears its cut word. The
  // number survives a clk_spw reset and restarts at a core reset, which
  // clears the lookup's copy. A written part that the flush of a clk_spw
  // reset removes is counted when the FIFO restarts, unless the first reset
  // since the last restart found the port inside a packet itself. Only
  // that reset can find the lookup writing, because the FIFO has been empty
  // since.
  logic cut_load;
  logic clk_cut;

  assign cut_load = core_arrival | (reset_edge & spw_open)
                  | (restart & restart_wait & abort_new & ~first_open);

  clock_gate u_gate_cut (
    .clk     (clk),
    .enable  (cut_load),
    .scan_en (scan_en),
    .gclk    (clk_cut)
  );

  always_ff @(posedge clk_cut or negedge flag_rst_n) begin
    if (!flag_rst_n) begin
      cut_number <= '0;
    end else if (core_arrival) begin
      cut_number <= 16'(core_open) + 16'(reset_edge & spw_open);
    end else begin
      cut_number <= cut_number + 16'd1;
    end
  end

  // parser state, cleared by a core event
  clock_gate u_gate_parse (
    .clk     (clk),
    .enable  (parse_load),
    .scan_en (scan_en),
    .gclk    (clk_parse)
  );

  always_ff @(posedge clk_parse or negedge rst_n) begin
    if (!rst_n) begin
      parsing    <= 1'b0;
      word_count <= '0;
    end else if (core_event) begin
      parsing    <= 1'b0;
      word_count <= '0;
    end else begin
      parsing    <= parsing_next;
      word_count <= word_count_next;
    end
  end

  // word and length, on each character taken
  clock_gate u_gate_word (
    .clk     (clk),
    .enable  (consume),
    .scan_en (scan_en),
    .gclk    (clk_word)
  );

  always_ff @(posedge clk_word or negedge rst_n) begin
    if (!rst_n) begin
      word_data    <= '0;
      word_first   <= 1'b0;
      byte_count   <= '0;
      length_high  <= '0;
      packet_limit <= '0;
      limit_known  <= 1'b0;
    end else begin
      word_data    <= word_data_next;
      word_first   <= word_first_next;
      byte_count   <= byte_count_next;
      length_high  <= length_high_next;
      packet_limit <= packet_limit_next;
      limit_known  <= limit_known_next;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic fifo_load;
  logic clk_fifo;

  assign fifo_load = cut_word | (consume & emit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_valid <= 1'b0;
    end else if (core_event) begin
      fifo_valid <= 1'b0;
    end else if (cut_word || (consume && emit)) begin
      fifo_valid <= 1'b1;
    end else if (fifo_ready) begin
      fifo_valid <= 1'b0;
    end
  end

  clock_gate u_gate_fifo (
    .clk     (clk),
    .enable  (fifo_load),
    .scan_en (scan_en),
    .gclk    (clk_fifo)
  );

  always_ff @(posedge clk_fifo or negedge rst_n) begin
    if (!rst_n) begin
      fifo_data <= '0;
    end else if (cut_word) begin
      fifo_data <= {1'b1, 1'b1, 1'b1, 1'b1, 2'd0, 2'd0, 16'h0, cut_number};
    end else begin
      fifo_data <= emit_word;
    end
  end

endmodule
