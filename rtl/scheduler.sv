// ============================================================================
// scheduler.sv    Credit check, frame grant and transmit words
// ============================================================================

module scheduler #(
  parameter int NUM_VC = 6
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      link_rst_n,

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

  // status
  output logic [NUM_VC*8-1:0]       credit_limit,
  output logic                      ev_eep_closing,

  // channel buffers
  output logic [NUM_VC-1:0]         buffer_read,
  output logic [NUM_VC-1:0]         buffer_done,
  input  logic [NUM_VC-1:0][31:0]   buffer_rdata,
  input  logic [NUM_VC-1:0]         buffer_desc_valid,
  input  logic [NUM_VC-1:0][8:0]    buffer_desc_lane_words,
  input  logic [NUM_VC-1:0][1:0]    buffer_desc_nbytes,

  input  logic                      scan_en
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [7:0] EOP  = 8'hF7;
  localparam logic [7:0] EEP  = 8'hFB;
  localparam logic [7:0] FILL = 8'hFD;

  localparam logic [1:0] KIND_DATA    = 2'd0;
  localparam logic [1:0] KIND_LAST    = 2'd1;
  localparam logic [1:0] KIND_EOP     = 2'd2;
  localparam logic [1:0] KIND_CLOSING = 2'd3;

  localparam int CHANNEL_BITS = 3;

  localparam logic [2:0] MARKER_VC = 3'd7;

  // ==========================================================================
  // Link state
  // ==========================================================================

  // link_rst_n asserts and releases on clk_core edges.
  logic              link_clear;
  logic [7:0]        limit       [NUM_VC];
  logic [3:0]        limit_fence [NUM_VC];
  logic [7:0]        started     [NUM_VC];
  logic [NUM_VC-1:0] limit_seen;

  // Link state of the transmitter: link_up and fence_up of tx_link
  logic              link_up;
  logic [3:0]        fence_up;

  assign link_clear = ~link_rst_n;
  assign fct_ready  = 1'b1;

  // The FCT taken from the FIFO is registered first, which keeps the FIFO's
  // read multiplexer out of the credit path at the cost of one cycle.
  logic        fct_taken;
  logic [14:0] fct_word;

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      fct_taken <= 1'b0;
      fct_word  <= '0;
    end else begin
      fct_taken <= fct_valid;
      fct_word  <= fct_data;
    end
  end

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      for (int c = 0; c < NUM_VC; c++) begin
        limit[c]       <= '0;
        limit_fence[c] <= '0;
      end
      limit_seen <= '0;
    end else begin
      for (int c = 0; c < NUM_VC; c++) begin
        if (fct_taken && fct_word[10:8] == 3'(c)) begin
          limit[c]       <= fct_word[7:0];
          limit_fence[c] <= fct_word[14:11];
          limit_seen[c]  <= 1'b1;
        end
      end
    end
  end

  // transmitter state, loaded at each update
  logic clk_update;

  clock_gate u_gate_update (
    .clk     (clk),
    .enable  (tx_update),
    .scan_en (scan_en),
    .gclk    (clk_update)
  );

  always_ff @(posedge clk_update or negedge link_rst_n) begin
    if (!link_rst_n) begin
      for (int c = 0; c < NUM_VC; c++) begin
        started[c] <= '0;
      end
      link_up  <= 1'b0;
      fence_up <= '0;
    end else begin
      for (int c = 0; c < NUM_VC; c++) begin
        started[c] <= tx_started[c*8 +: 8];
      end
      link_up  <= tx_link[8];
      fence_up <= tx_link[3:0];
    end
  end

  // ==========================================================================
  // Link reset marker
  // ==========================================================================

  // After every change of link_count the transmitter drops what it reads
  // from the transmit FIFO until a marker word carries the new count. The
  // marker is written again after a core reset, because the flush may have
  // removed it. The transmitter ignores a marker while it is up.
  logic       marker_due;
  logic       marker_valid;
  logic [3:0] marker_count;
  logic       link_restart;
  logic       marker_write;
  logic       pipeline_empty;

  assign link_restart = tx_update && marker_valid && (tx_link[7:4] != marker_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_due   <= 1'b0;
      marker_valid <= 1'b0;
      marker_count <= '0;
    end else if (tx_update && (!marker_valid || tx_link[7:4] != marker_count)) begin
      marker_due   <= 1'b1;
      marker_valid <= 1'b1;
      marker_count <= tx_link[7:4];
    end else if (marker_write) begin
      marker_due <= 1'b0;
    end
  end

  // The transmit FIFO is emptied by a transmitter reset (txf_flush), and
  // read and dropped by the transmitter during the handshake that follows
  // a link reset, so both end every frame in progress.
  logic restart;

  assign restart = txf_flush | link_clear | link_restart;

  // ==========================================================================
  // Start after a core reset
  // ==========================================================================

  // Open flags are taken from the second tx_state sample after the transmit
  // FIFO is up, which was taken after the transmitter saw the flush.
  logic              running;
  logic              ready_seen;
  logic              sample_seen;
  logic [NUM_VC-1:0] closing;

  // ==========================================================================
  // Frame state
  // ==========================================================================

  logic                    busy;
  logic                    setup;
  logic [CHANNEL_BITS-1:0] frame_channel;
  logic                    frame_closing;
  logic                    frame_first;
  logic [8:0]              packet_left;
  logic [6:0]              frame_left;
  logic [1:0]              frame_nbytes;
  logic [NUM_VC-1:0]       partly;
  logic [8:0]              remaining [NUM_VC];
  logic [CHANNEL_BITS-1:0] last_channel;

  // ==========================================================================
  // Output queue and read pipeline
  // ==========================================================================

  logic                    stage_valid   [3];
  logic [CHANNEL_BITS-1:0] stage_channel [3];
  logic                    stage_sof     [3];
  logic                    stage_eof     [3];
  logic [1:0]              stage_kind    [3];
  logic [1:0]              stage_nbytes  [3];

  logic [40:0]             queue_word    [5];
  logic [2:0]              queue_write_index;
  logic [2:0]              queue_read_index;
  logic [2:0]              queue_count;
  logic                    queue_pop;
  logic [2:0]              occupancy;
  logic                    room;

  assign txf_valid = (queue_count != 3'd0);
  always_comb begin
    txf_data = queue_word[0];
    for (int i = 1; i < 5; i++) begin
      if (queue_read_index == 3'(i)) begin
        txf_data = queue_word[i];
      end
    end
  end

  assign queue_pop = txf_valid & txf_ready;
  // Words issued and not yet taken by the transmit FIFO. Room is judged
  // without this cycle's pop, so that txf_ready stays out of the grant
  // path, and five entries keep one word per cycle with three in flight.
  assign room      = (occupancy <= 3'd4);

  // ==========================================================================
  // Credit
  // ==========================================================================

  // spent counts the frames granted in this link epoch, started or still
  // queued, and follows the frames started while none is queued. After a
  // link reset a channel gets no credit before its first new FCT, because
  // old frame counts can make limit - spent look positive.
  logic [NUM_VC-1:0] seen_next;
  logic [NUM_VC-1:0] fence_match_next;
  logic              link_up_next;
  logic [3:0]        fence_up_next;
  logic [7:0]        limit_next   [NUM_VC];
  logic [7:0]        started_next [NUM_VC];
  logic [7:0]        spent_base   [NUM_VC];
  logic [NUM_VC-1:0] granted;
  logic [7:0]        credit_next  [NUM_VC];
  logic [7:0]        spent        [NUM_VC];
  logic [NUM_VC-1:0] tracking;
  logic [NUM_VC-1:0] credit_ok;
  logic [NUM_VC-1:0] usable_next;

  // A limit counts only while the link is up and only when it was sent
  // after the fence that the transmitter went up with.
  assign link_up_next  = link_clear ? 1'b0 : (tx_update ? tx_link[8] : link_up);
  assign fence_up_next = tx_update ? tx_link[3:0] : fence_up;

  always_comb begin
    for (int c = 0; c < NUM_VC; c++) begin
      seen_next[c]        = limit_seen[c];
      limit_next[c]       = limit[c];
      started_next[c]     = started[c];
      fence_match_next[c] = (limit_fence[c] == fence_up_next);
      if (fct_taken && fct_word[10:8] == 3'(c)) begin
        seen_next[c]        = 1'b1;
        limit_next[c]       = fct_word[7:0];
        fence_match_next[c] = (fct_word[14:11] == fence_up_next);
      end
      if (tx_update) begin
        started_next[c] = tx_started[c*8 +: 8];
      end
      if (link_clear) begin
        seen_next[c]    = 1'b0;
        limit_next[c]   = '0;
        started_next[c] = '0;
      end
      spent_base[c]  = tracking[c] ? started_next[c] : spent[c];
      credit_next[c] = limit_next[c] - spent_base[c];
      usable_next[c] = seen_next[c] & fence_match_next[c] & link_up_next;
    end
  end

  // CREDIT_LIMIT[v] shows the limit that the credit check takes at the same edge, and 0 while
  // that check may not use it: before the first FCT of the current link period and while the
  // link is down. An FCT of an earlier period (section 6.1 of the Specification) therefore never
  // shows, and one of the current period that arrives before the transmitter is UP shows from
  // the sample that brings UP. The core reset leaves all of it as it is.
  always_comb begin
    for (int c = 0; c < NUM_VC; c++) begin
      credit_limit[c*8 +: 8] = usable_next[c] ? limit_next[c] : 8'd0;
    end
  end

  // ==========================================================================
  // Credit check and grant
  // ==========================================================================

  logic [NUM_VC-1:0] has_work;
  logic [NUM_VC-1:0] eligible;
  logic [NUM_VC-1:0] above;
  logic [NUM_VC-1:0] pick_from;
  logic [NUM_VC-1:0] grant_onehot;
  logic [CHANNEL_BITS-1:0] grant_channel;
  logic              grant;
  logic              issue;
  logic              final_word;
  logic              last_issue;
  logic              free;

  always_comb begin
    for (int c = 0; c < NUM_VC; c++) begin
      has_work[c] = closing[c] | buffer_desc_valid[c];
    end
  end

  assign issue      = busy & ~setup & room & ~restart;
  assign final_word = frame_closing | (frame_left == 7'd1);
  assign last_issue = issue & final_word;
  assign free       = ~busy | last_issue;

  always_comb begin
    for (int c = 0; c < NUM_VC; c++) begin
      eligible[c] = has_work[c] & credit_ok[c]
                  & ~(busy & (frame_channel == CHANNEL_BITS'(c)));
      above[c]    = (CHANNEL_BITS'(c) > last_channel);
    end
  end

  // round robin from the channel after the last grant
  always_comb begin
    pick_from     = ((eligible & above) != '0) ? (eligible & above) : eligible;
    grant_onehot  = pick_from & (~pick_from + 1'b1);
    grant_channel = '0;
    for (int c = 0; c < NUM_VC; c++) begin
      if (grant_onehot[c]) begin
        grant_channel = CHANNEL_BITS'(c);
      end
    end
  end

  assign grant = running & free & ~sftx_stop & ~restart & ~marker_due & (eligible != '0);

  // A grant is added to spent one edge late, and the credit flags are
  // registered from spent without it. That is safe because a channel is
  // granted again no sooner than two cycles later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking  <= '1;
      granted   <= '0;
      credit_ok <= '0;
      for (int c = 0; c < NUM_VC; c++) begin
        spent[c] <= '0;
      end
    end else begin
      granted <= grant ? grant_onehot : '0;
      for (int c = 0; c < NUM_VC; c++) begin
        credit_ok[c] <= usable_next[c] & (credit_next[c] != 8'd0) & ~credit_next[c][7];
        spent[c]     <= spent_base[c] + {7'd0, granted[c]};
        if (grant && grant_onehot[c]) begin
          tracking[c] <= 1'b0;
        end
        if (restart) begin
          tracking[c] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Word issue
  // ==========================================================================

  logic              from_buffer;
  logic [1:0]        issue_kind;
  logic              packet_end_now;
  logic [NUM_VC-1:0] current;
  logic [NUM_VC-1:0] abandon;

  // Lane words of a packet are its buffer words, plus one word for the EOP
  // when the last buffer word is full.
  logic eop_word;
  logic last_data;

  always_comb begin
    eop_word       = (frame_nbytes == 2'd3) & (packet_left == 9'd1);
    last_data      = (frame_nbytes == 2'd3) ? (packet_left == 9'd2) : (packet_left == 9'd1);
    from_buffer    = ~frame_closing & ~eop_word;
    packet_end_now = ~frame_closing & (packet_left == 9'd1);
    if (frame_closing) begin
      issue_kind = KIND_CLOSING;
    end else if (eop_word) begin
      issue_kind = KIND_EOP;
    end else if (last_data) begin
      issue_kind = KIND_LAST;
    end else begin
      issue_kind = KIND_DATA;
    end
  end

  // Every packet that has started on the lane loses its continuation when
  // the transmit FIFO is emptied, so the rest of it is skipped.
  always_comb begin
    for (int c = 0; c < NUM_VC; c++) begin
      current[c] = busy & ~frame_closing & (frame_channel == CHANNEL_BITS'(c));
      abandon[c] = restart
                 & (partly[c] | (current[c] & ~setup & ~frame_first));
      buffer_read[c] = issue & from_buffer & (frame_channel == CHANNEL_BITS'(c));
      buffer_done[c] = (issue & packet_end_now & (frame_channel == CHANNEL_BITS'(c)))
                     | abandon[c];
    end
  end

  // ==========================================================================
  // Frame setup values
  // ==========================================================================

  logic [8:0] setup_left;
  logic [1:0] setup_nbytes;

  always_comb begin
    setup_left   = '0;
    setup_nbytes = '0;
    for (int c = 0; c < NUM_VC; c++) begin
      if (frame_channel == CHANNEL_BITS'(c)) begin
        setup_left   = partly[c] ? remaining[c] : buffer_desc_lane_words[c];
        setup_nbytes = buffer_desc_nbytes[c];
      end
    end
  end

  // ==========================================================================
  // Control registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running        <= 1'b0;
      ready_seen     <= 1'b0;
      sample_seen    <= 1'b0;
      closing        <= '0;
      busy           <= 1'b0;
      setup          <= 1'b0;
      frame_channel  <= '0;
      frame_closing  <= 1'b0;
      frame_first    <= 1'b0;
      packet_left    <= '0;
      frame_left     <= '0;
      frame_nbytes   <= '0;
      last_channel   <= CHANNEL_BITS'(NUM_VC - 1);
      ev_eep_closing <= 1'b0;
      partly         <= '0;
      for (int c = 0; c < NUM_VC; c++) begin
        remaining[c] <= '0;
      end
    end else begin
      ev_eep_closing <= issue & frame_closing;

      // start
      if (!running) begin
        if (restart) begin
          ready_seen  <= 1'b0;
          sample_seen <= 1'b0;
        end else if (!ready_seen) begin
          ready_seen <= txf_ready;
        end else if (tx_update) begin
          sample_seen <= 1'b1;
          if (sample_seen) begin
            running <= 1'b1;
            closing <= tx_open;
          end
        end
      end

      // setup
      if (setup) begin
        setup        <= 1'b0;
        packet_left  <= setup_left;
        frame_left   <= (setup_left > 9'd64) ? 7'd64 : setup_left[6:0];
        frame_nbytes <= setup_nbytes;
      end

      // issue
      if (issue) begin
        packet_left <= packet_left - 9'd1;
        frame_left  <= frame_left - 7'd1;
        frame_first <= 1'b0;
        if (final_word) begin
          busy <= 1'b0;
          for (int c = 0; c < NUM_VC; c++) begin
            if (current[c]) begin
              partly[c]    <= ~packet_end_now;
              remaining[c] <= packet_left - 9'd1;
            end
          end
        end
      end

      // grant
      if (grant) begin
        busy          <= 1'b1;
        setup         <= 1'b1;
        frame_channel <= grant_channel;
        frame_closing <= |(closing & grant_onehot);
        frame_first   <= 1'b1;
        last_channel  <= grant_channel;
        closing       <= closing & ~grant_onehot;
      end

      // FIFO emptied
      if (restart) begin
        busy  <= 1'b0;
        setup <= 1'b0;
        closing <= '0;
        for (int c = 0; c < NUM_VC; c++) begin
          if (abandon[c]) begin
            partly[c] <= 1'b0;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        stage_valid[i]   <= 1'b0;
        stage_channel[i] <= '0;
        stage_sof[i]     <= 1'b0;
        stage_eof[i]     <= 1'b0;
        stage_kind[i]    <= '0;
        stage_nbytes[i]  <= '0;
      end
    end else begin
      stage_valid[0]   <= issue;
      stage_channel[0] <= frame_channel;
      stage_sof[0]     <= frame_first;
      stage_eof[0]     <= final_word;
      stage_kind[0]    <= issue_kind;
      stage_nbytes[0]  <= frame_nbytes;
      for (int i = 1; i < 3; i++) begin
        stage_valid[i]   <= stage_valid[i-1] & ~restart;
        stage_channel[i] <= stage_channel[i-1];
        stage_sof[i]     <= stage_sof[i-1];
        stage_eof[i]     <= stage_eof[i-1];
        stage_kind[i]    <= stage_kind[i-1];
        stage_nbytes[i]  <= stage_nbytes[i-1];
      end
    end
  end

  // ==========================================================================
  // Word format
  // ==========================================================================

  logic [31:0] read_word;
  logic [31:0] lane_data;
  logic [3:0]  lane_k;
  logic [40:0] lane_word;

  always_comb begin
    read_word = '0;
    for (int c = 0; c < NUM_VC; c++) begin
      if (stage_channel[2] == CHANNEL_BITS'(c)) begin
        read_word = buffer_rdata[c];
      end
    end
  end

  always_comb begin
    lane_data = read_word;
    lane_k    = 4'b0000;
    case (stage_kind[2])
      KIND_LAST: begin
        for (int i = 0; i < 4; i++) begin
          if (i > 32'(stage_nbytes[2])) begin
            lane_k[i]              = 1'b1;
            lane_data[31-8*i -: 8] = (i == 32'(stage_nbytes[2]) + 1) ? EOP : FILL;
          end
        end
      end
      KIND_EOP: begin
        lane_data = {EOP, FILL, FILL, FILL};
        lane_k    = 4'b1111;
      end
      KIND_CLOSING: begin
        lane_data = {8'h00, EEP, FILL, FILL};
        lane_k    = 4'b1110;
      end
      default: begin
      end
    endcase
    lane_word = {stage_sof[2], stage_eof[2], stage_channel[2], lane_k, lane_data};
  end

  // ==========================================================================
  // Output queue
  // ==========================================================================

  // The marker goes straight into the output queue once no frame is in the
  // read pipeline.
  assign pipeline_empty = ~busy & ~stage_valid[0] & ~stage_valid[1] & ~stage_valid[2];
  assign marker_write   = marker_due & pipeline_empty & ~restart & (queue_count != 3'd5);

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      queue_word[queue_write_index] <= lane_word;
    end else if (marker_write) begin
      queue_word[queue_write_index] <= {1'b1, 1'b1, MARKER_VC, 4'd0, 28'd0, marker_count};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_index <= '0;
      queue_read_index  <= '0;
      queue_count       <= '0;
      occupancy         <= '0;
    end else if (restart) begin
      queue_write_index <= '0;
      queue_read_index  <= '0;
      queue_count       <= '0;
      occupancy         <= '0;
    end else begin
      if (stage_valid[2] || marker_write) begin
        queue_write_index <= (queue_write_index == 3'd4) ? 3'd0 : queue_write_index + 3'd1;
      end
      if (queue_pop) begin
        queue_read_index <= (queue_read_index == 3'd4) ? 3'd0 : queue_read_index + 3'd1;
      end
      queue_count <= queue_count + {2'd0, stage_valid[2] | marker_write} - {2'd0, queue_pop};
      occupancy   <= occupancy + {2'd0, issue | marker_write} - {2'd0, queue_pop};
    end
  end

endmodule
