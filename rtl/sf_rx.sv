// ============================================================================
// sf_rx.sv    SpaceFibre receive link layer
// ============================================================================

module sf_rx #(
  parameter int NUM_VC = 6
) (
  input  logic                    clk,
  input  logic                    clk_port,
  input  logic                    rst_n,
  input  logic                    pipe_rst_n,
  input  logic                    pipe_restart,
  input  logic                    open_rst_n,
  input  logic                    scan_en,

  // Lane
  input  logic [39:0]             sf_rx_symbol,

  // Return frames
  output logic [31:0]             rp_data,
  output logic [3:0]              rp_k,
  output logic                    rp_valid,
  output logic                    rp_sof,
  output logic                    rp_eof,
  output logic [2:0]              rp_vc,
  output logic                    rp_error,

  // FCT FIFO, write side
  output logic                    fct_valid,
  output logic [14:0]             fct_data,
  input  logic                    fct_ready,

  // ACK and NACK FIFO, write side
  output logic                    ack_valid,
  output logic [12:0]             ack_data,

  // Link state and counters
  output logic [NUM_VC*8+20-1:0]  rx_state,
  output logic [15:0]             rx_crc_errors,
  output logic [15:0]             rx_frames
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int         MAX_WORDS      = 64;
  localparam int         WINDOW_FRAMES  = 4;
  localparam int         HOLD_CYCLES    = 16;

  localparam logic [7:0] CODE_SDF       = 8'h1C;    // K28.0
  localparam logic [7:0] CODE_LRST      = 8'h3C;    // K28.1
  localparam logic [7:0] CODE_EDF       = 8'h5C;    // K28.2
  localparam logic [7:0] CODE_ACK       = 8'h7C;    // K28.3
  localparam logic [7:0] CODE_NACK      = 8'h9C;    // K28.4
  localparam logic [7:0] CODE_FCT       = 8'hDC;    // K28.6
  localparam logic [7:0] CHECK_SEED     = 8'h5A;
  localparam logic [7:0] ECHO_NONE      = 8'h02;

  localparam logic [1:0] RX_WAIT        = 2'd0;
  localparam logic [1:0] RX_FENCED      = 2'd1;
  localparam logic [1:0] RX_UP          = 2'd2;

  // ==========================================================================
  // Input register and decoders (pipeline reset)
  // ==========================================================================

  logic [39:0] symbol_q;
  logic        symbol_valid_q;

  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      symbol_valid_q <= 1'b0;
    end else begin
      symbol_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    symbol_q <= sf_rx_symbol;
  end

  logic [31:0] decoded_data;
  logic [3:0]  decoded_k;
  logic [3:0]  code_errors;
  logic [3:0]  disparity_errors;
  logic [4:0]  disparity_chain;
  logic [3:0]  disparity_set;
  logic [3:0]  disparity_set_positive;
  logic        disparity;

  assign disparity_chain[0] = disparity;

  for (genvar index = 0; index < 4; index++) begin : g_decoder
    dec_8b10b u_decoder (
      .code                   (symbol_q[10*index +: 10]),
      .disparity_in           (disparity_chain[index]),
      .data                   (decoded_data[31-8*index -: 8]),
      .k                      (decoded_k[index]),
      .code_error             (code_errors[index]),
      .disparity_error        (disparity_errors[index]),
      .disparity_set          (disparity_set[index]),
      .disparity_set_positive (disparity_set_positive[index])
    );

    assign disparity_chain[index+1] = disparity_set[index] ? disparity_set_positive[index] : disparity_chain[index];
  end

  // Decoded word. Data and K flags do not depend on the disparity, so the
  // checks that classify the word are made here, beside the error chain.
  logic [31:0] word_data;
  logic [3:0]  word_k;
  logic        word_bad;
  logic        word_valid;
  logic        word_control;
  logic        word_check;
  logic        word_vc_known;
  logic        word_lrst_fields;
  logic        word_echo_none;
  logic [5:0]  word_kind;
  logic        word_k28;

  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      disparity  <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= symbol_valid_q;
      if (symbol_valid_q) begin
        disparity <= disparity_chain[4];
      end
    end
  end

  always_ff @(posedge clk) begin
    word_data     <= decoded_data;
    word_k        <= decoded_k;
    word_bad      <= (|code_errors) || (|disparity_errors);
    word_k28      <= decoded_k[0] && (decoded_data[28:24] == 5'd28);
    word_control  <= decoded_k[0] && (decoded_data[28:24] == 5'd28) && (decoded_k[3:1] == 3'b000);
    word_check    <= ((decoded_data[23:16] ^ decoded_data[15:8] ^ CHECK_SEED) == decoded_data[7:0]);
    word_vc_known <= (decoded_data[23:16] < 8'(NUM_VC));

    // LRST byte 1 holds period and up, byte 2 the echo 0, 1 or none
    word_lrst_fields <= (decoded_data[23:18] == 6'd0) && (decoded_data[15:8] <= ECHO_NONE);
    word_echo_none   <= (decoded_data[15:8] == ECHO_NONE);

    // Control word kinds by character 0
    word_kind <= {decoded_data[31:24] == CODE_FCT,
                  decoded_data[31:24] == CODE_NACK,
                  decoded_data[31:24] == CODE_ACK,
                  decoded_data[31:24] == CODE_EDF,
                  decoded_data[31:24] == CODE_LRST,
                  decoded_data[31:24] == CODE_SDF};
  end

  // ==========================================================================
  // Word classification
  // ==========================================================================

  logic [7:0] byte1;
  logic [7:0] byte2;
  logic [7:0] byte3;
  logic       control;
  logic       control_good;
  logic       check_good;
  logic       is_sdf;
  logic       is_edf;
  logic       is_ack;
  logic       is_nack;
  logic       is_fct;
  logic       is_lrst;
  logic       is_data;

  assign {byte1, byte2, byte3} = word_data[23:0];

  // Character 0 K28.x marks a control word, anything else is frame data
  assign control      = word_valid && word_k28;
  assign control_good = word_valid && word_control && !word_bad;
  assign check_good   = word_check;

  assign is_sdf  = control_good && word_kind[0] && check_good;
  assign is_lrst = control_good && word_kind[1] && check_good && word_lrst_fields;
  assign is_edf  = control_good && word_kind[2];
  assign is_ack  = control_good && word_kind[3] && check_good;
  assign is_nack = control_good && word_kind[4] && check_good;
  assign is_fct  = control_good && word_kind[5] && check_good;
  assign is_data = word_valid && !control;

  // ==========================================================================
  // Link periods of the far end (sfrx reset only)
  // ==========================================================================

  logic [1:0] rx_mode;
  logic       far_period;
  logic [1:0] far_echo;
  logic       far_lrst;
  logic [3:0] fence_count;
  logic       fence;
  logic       rx_valid;
  logic       normal_word;
  logic       lrst_up;
  logic       lrst_echo_none;

  // An LRST from a far end that is already up only carries its echo. Any
  // other starts a new period when the period changes, when this receiver
  // waits, or when its echo is none but was not before (the far end lost
  // both halves).
  assign lrst_up        = byte1[1];
  assign lrst_echo_none = word_echo_none;
  assign fence          = is_lrst && !lrst_up
                       && (rx_mode == RX_WAIT || byte1[0] != far_period
                           || (lrst_echo_none && far_echo != ECHO_NONE[1:0]));
  assign normal_word    = is_sdf || is_edf || is_ack || is_nack || is_fct || is_data;
  assign rx_valid       = (rx_mode != RX_WAIT);

  logic mode_load;
  logic clk_mode;

  assign mode_load = fence || (is_lrst && rx_valid) || (rx_mode == RX_FENCED && normal_word);

  clock_gate u_gate_mode (
    .clk     (clk),
    .enable  (mode_load),
    .scan_en (scan_en),
    .gclk    (clk_mode)
  );

  always_ff @(posedge clk_mode or negedge rst_n) begin
    if (!rst_n) begin
      rx_mode     <= RX_WAIT;
      far_period  <= 1'b0;
      far_echo    <= ECHO_NONE[1:0];
      fence_count <= 4'd0;
    end else if (fence) begin
      rx_mode     <= RX_FENCED;
      far_period  <= byte1[0];
      far_echo    <= byte2[1:0];
      fence_count <= fence_count + 4'd1;
    end else if (is_lrst && rx_valid) begin
      far_echo <= byte2[1:0];
    end else if (rx_mode == RX_FENCED && normal_word) begin
      rx_mode <= RX_UP;
    end
  end

  // The last word was an LRST of a far end that is not up yet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      far_lrst <= 1'b0;
    end else if (fence || (is_lrst && rx_valid)) begin
      far_lrst <= !lrst_up;
    end else if (normal_word) begin
      far_lrst <= 1'b0;
    end
  end

  // ==========================================================================
  // FCT into the FIFO
  // ==========================================================================

  // An FCT that meets a full FIFO waits here, one per channel, and a newer
  // FCT of the same channel replaces it. A dropped FCT would be repaired only
  // by the next FCT of its channel, which can be long in coming.
  logic              fct_incoming;
  logic [2:0]        fct_incoming_vc;
  logic [NUM_VC-1:0] fct_waiting;
  logic [NUM_VC-1:0][7:0] fct_waiting_limit;
  logic              fct_waiting_any;
  logic [2:0]        fct_waiting_vc;

  assign fct_incoming    = is_fct && rx_valid && word_vc_known;
  assign fct_incoming_vc = byte1[2:0];

  always_comb begin
    fct_waiting_any = 1'b0;
    fct_waiting_vc  = 3'd0;
    for (int vc = NUM_VC - 1; vc >= 0; vc--) begin
      if (fct_waiting[vc]) begin
        fct_waiting_any = 1'b1;
        fct_waiting_vc  = 3'(vc);
      end
    end
  end

  assign fct_valid = fct_incoming || fct_waiting_any;
  assign fct_data  = fct_incoming ? {fence_count, fct_incoming_vc, byte2}
                                  : {fence_count, fct_waiting_vc, fct_waiting_limit[fct_waiting_vc]};

  logic fct_waiting_load;
  logic clk_waiting;

  assign fct_waiting_load = fence || fct_incoming || (fct_waiting_any && fct_ready);

  clock_gate u_gate_waiting (
    .clk     (clk),
    .enable  (fct_waiting_load),
    .scan_en (scan_en),
    .gclk    (clk_waiting)
  );

  always_ff @(posedge clk_waiting or negedge rst_n) begin
    if (!rst_n) begin
      fct_waiting <= '0;
    end else if (fence) begin
      fct_waiting <= '0;
    end else if (fct_incoming) begin
      fct_waiting[fct_incoming_vc] <= !fct_ready;
    end else begin
      fct_waiting[fct_waiting_vc] <= 1'b0;
    end
  end

  // one gate for each channel's waiting limit
  for (genvar vc = 0; vc < NUM_VC; vc++) begin : g_waiting_limit
    logic clk_limit;

    clock_gate u_gate_limit (
      .clk     (clk),
      .enable  (fct_incoming && !fct_ready && fct_incoming_vc == 3'(vc)),
      .scan_en (scan_en),
      .gclk    (clk_limit)
    );

    always_ff @(posedge clk_limit) begin
      fct_waiting_limit[vc] <= byte2;
    end
  end

  // ==========================================================================
  // Return frames (pipeline reset)
  // ==========================================================================

  logic        in_frame;
  logic        frame_bad;
  logic        frame_first;
  logic [2:0]  frame_vc;
  logic [6:0]  frame_words;
  logic [15:0] crc;
  logic [15:0] crc_next;
  logic        held_valid;
  logic [31:0] held_data;
  logic [3:0]  held_k;
  logic        pipe_live;

  crc16 u_crc (
    .crc_in  (crc),
    .data    (word_data),
    .crc_out (crc_next)
  );

  // Frame events of this cycle
  logic frame_data;
  logic frame_end;
  logic frame_cut;
  logic frame_overlong;
  logic frame_sound;

  assign frame_data     = in_frame && is_data;
  assign frame_end      = in_frame && is_edf;
  assign frame_cut      = in_frame && (is_sdf || frame_overlong || fence);
  assign frame_overlong = frame_data && (frame_words == 7'(MAX_WORDS));
  assign frame_sound    = held_valid && !frame_bad && (crc == {byte2, byte3});

  logic frame_load;
  logic clk_frame;
  logic clk_held;

  assign frame_load = is_sdf || frame_end || frame_cut || frame_data || (in_frame && control && !control_good);

  always_ff @(posedge clk or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      pipe_live <= 1'b0;
    end else begin
      pipe_live <= 1'b1;
    end
  end

  clock_gate u_gate_frame (
    .clk     (clk),
    .enable  (frame_load),
    .scan_en (scan_en),
    .gclk    (clk_frame)
  );

  always_ff @(posedge clk_frame or negedge pipe_rst_n) begin
    if (!pipe_rst_n) begin
      in_frame    <= 1'b0;
      frame_bad   <= 1'b0;
      frame_first <= 1'b0;
      frame_vc    <= 3'd0;
      frame_words <= 7'd0;
      crc         <= 16'hFFFF;
      held_valid  <= 1'b0;
    end else begin
      if (is_sdf) begin
        in_frame    <= 1'b1;
        frame_bad   <= !word_vc_known;
        frame_first <= 1'b1;
        frame_vc    <= byte1[2:0];
        frame_words <= 7'd0;
        crc         <= 16'hFFFF;
        held_valid  <= 1'b0;
      end else if (frame_end || frame_cut) begin
        in_frame   <= 1'b0;
        held_valid <= 1'b0;
      end else if (frame_data) begin
        frame_words <= frame_words + 7'd1;
        crc         <= crc_next;
        held_valid  <= 1'b1;
        if (word_bad) begin
          frame_bad <= 1'b1;
        end
        if (held_valid) begin
          frame_first <= 1'b0;
        end
      end else if (in_frame && control && !control_good) begin
        frame_bad <= 1'b1;
      end
    end
  end

  clock_gate u_gate_held (
    .clk     (clk),
    .enable  (frame_data),
    .scan_en (scan_en),
    .gclk    (clk_held)
  );

  always_ff @(posedge clk_held) begin
    held_data <= word_data;
    held_k    <= word_k;
  end

  // ==========================================================================
  // Sequence check and link state (sfrx reset only)
  // ==========================================================================

  logic [7:0]  ret_ack_seq;
  logic [7:0]  expected_seq;
  logic [7:0]  seq_offset;
  logic        in_order;
  logic        duplicate;
  logic        accept;

  // expected_seq counts every accepted frame at once, so that the next EDF is
  // judged against it, and ret_ack_seq follows as each frame leaves the
  // ports. A frame that a reset keeps from the ports is taken back at the
  // pipeline restart, and the far end sends it again.
  assign seq_offset   = byte1 - expected_seq;
  assign in_order     = (byte1 == expected_seq);
  assign duplicate    = (seq_offset > 8'd127);
  assign accept       = frame_end && frame_sound && in_order && rx_valid;

  logic [7:0]          ret_limit [NUM_VC];
  logic                nack_armed;
  logic                nack_request;
  logic                resend_request;

  // A frame is taken only once its last beat has been on rp_* for a whole
  // cycle, at the edge that transfers it. The root gate passes that edge
  // while the beat waits, also after a loss of signal, so every frame that
  // the return-path block takes is counted here unless an sfrx reset has
  // cleared the state first. A frame that ended before a fence is not
  // acknowledged in the new period.
  logic [3:0]          rp_fence;
  logic                commit;

  assign commit = rp_valid && rp_eof && !rp_error && (rp_fence == fence_count);

  assign nack_request   = frame_end && rx_valid && nack_armed && !(frame_sound && (in_order || duplicate));
  assign resend_request = frame_end && rx_valid && frame_sound && duplicate;

  logic crc_error;
  logic clk_expected;
  logic clk_ack;
  logic clk_frames;
  logic clk_errors;

  assign crc_error = frame_end && rx_valid && !frame_sound;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nack_armed <= 1'b1;
    end else if (fence || accept) begin
      nack_armed <= 1'b1;
    end else if (nack_request) begin
      nack_armed <= 1'b0;
    end
  end

  // expected sequence
  clock_gate u_gate_expected (
    .clk     (clk),
    .enable  (fence || accept || pipe_restart),
    .scan_en (scan_en),
    .gclk    (clk_expected)
  );

  always_ff @(posedge clk_expected or negedge rst_n) begin
    if (!rst_n) begin
      expected_seq <= 8'h00;
    end else if (fence) begin
      expected_seq <= 8'h00;
    end else if (pipe_restart) begin
      expected_seq <= ret_ack_seq + 8'd1;
    end else begin
      expected_seq <= expected_seq + 8'd1;
    end
  end

  // acknowledged sequence
  clock_gate u_gate_ack (
    .clk     (clk),
    .enable  (fence || commit),
    .scan_en (scan_en),
    .gclk    (clk_ack)
  );

  always_ff @(posedge clk_ack or negedge rst_n) begin
    if (!rst_n) begin
      ret_ack_seq <= 8'hFF;
    end else if (fence) begin
      ret_ack_seq <= 8'hFF;
    end else begin
      ret_ack_seq <= ret_ack_seq + 8'd1;
    end
  end

  // one gate for each channel's return limit
  for (genvar vc = 0; vc < NUM_VC; vc++) begin : g_ret_limit
    logic clk_limit;

    clock_gate u_gate_limit (
      .clk     (clk),
      .enable  (fence || (commit && rp_vc == 3'(vc))),
      .scan_en (scan_en),
      .gclk    (clk_limit)
    );

    always_ff @(posedge clk_limit or negedge rst_n) begin
      if (!rst_n) begin
        ret_limit[vc] <= 8'(WINDOW_FRAMES);
      end else if (fence) begin
        ret_limit[vc] <= 8'(WINDOW_FRAMES);
      end else begin
        ret_limit[vc] <= ret_limit[vc] + 8'd1;
      end
    end
  end

  // Counters, kept across fences
  clock_gate u_gate_frames (
    .clk     (clk),
    .enable  (commit),
    .scan_en (scan_en),
    .gclk    (clk_frames)
  );

  clock_gate u_gate_errors (
    .clk     (clk),
    .enable  (crc_error),
    .scan_en (scan_en),
    .gclk    (clk_errors)
  );

  always_ff @(posedge clk_frames or negedge rst_n) begin
    if (!rst_n) begin
      rx_frames <= 16'd0;
    end else begin
      rx_frames <= rx_frames + 16'd1;
    end
  end

  always_ff @(posedge clk_errors or negedge rst_n) begin
    if (!rst_n) begin
      rx_crc_errors <= 16'd0;
    end else begin
      rx_crc_errors <= rx_crc_errors + 16'd1;
    end
  end

  // Toggles are spaced by HOLD_CYCLES so that every change is sampled by the
  // crossing, and requests made meanwhile are merged.
  logic [4:0] nack_hold;
  logic       nack_waiting;
  logic       ret_nack_toggle;
  logic [4:0] resend_hold;
  logic       resend_waiting;
  logic       ret_resend_toggle;

  logic nack_load;
  logic resend_load;
  logic clk_nack;
  logic clk_resend;

  assign nack_load   = fence || (nack_hold != 5'd0) || nack_request || nack_waiting;
  assign resend_load = fence || (resend_hold != 5'd0) || resend_request || resend_waiting;

  clock_gate u_gate_nack (
    .clk     (clk),
    .enable  (nack_load),
    .scan_en (scan_en),
    .gclk    (clk_nack)
  );

  clock_gate u_gate_resend (
    .clk     (clk),
    .enable  (resend_load),
    .scan_en (scan_en),
    .gclk    (clk_resend)
  );

  always_ff @(posedge clk_nack or negedge rst_n) begin
    if (!rst_n) begin
      nack_hold       <= 5'd0;
      nack_waiting    <= 1'b0;
      ret_nack_toggle <= 1'b0;
    end else begin
      if (fence) begin
        nack_waiting <= 1'b0;
      end

      if (nack_hold != 5'd0) begin
        nack_hold <= nack_hold - 5'd1;
        if (nack_request) begin
          nack_waiting <= 1'b1;
        end
      end else if (nack_request || (nack_waiting && !fence)) begin
        ret_nack_toggle <= !ret_nack_toggle;
        nack_waiting    <= 1'b0;
        nack_hold       <= 5'(HOLD_CYCLES);
      end
    end
  end

  always_ff @(posedge clk_resend or negedge rst_n) begin
    if (!rst_n) begin
      resend_hold       <= 5'd0;
      resend_waiting    <= 1'b0;
      ret_resend_toggle <= 1'b0;
    end else begin
      if (fence) begin
        resend_waiting <= 1'b0;
      end

      if (resend_hold != 5'd0) begin
        resend_hold <= resend_hold - 5'd1;
        if (resend_request) begin
          resend_waiting <= 1'b1;
        end
      end else if (resend_request || (resend_waiting && !fence)) begin
        ret_resend_toggle <= !ret_resend_toggle;
        resend_waiting    <= 1'b0;
        resend_hold       <= 5'(HOLD_CYCLES);
      end
    end
  end

  // Acknowledgements of the forward direction, one FIFO word each in lane
  // order, as the sequence number that the far end expects next. The
  // transmitter judges every word against its own window, so nothing is
  // merged here, and the fence count lets it ignore words of another period.
  assign ack_valid = (is_ack || is_nack) && rx_valid;
  assign ack_data  = {fence_count, is_nack, is_nack ? byte1 : byte1 + 8'd1};

  // When the lane is back after a loss, the transmitter resends what is not
  // acknowledged, because ACKs and FCTs of the far end were lost meanwhile.
  logic pipe_live_seen;
  logic lane_restart_toggle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_live_seen      <= 1'b0;
      lane_restart_toggle <= 1'b0;
    end else begin
      pipe_live_seen <= pipe_live;
      if (pipe_live && !pipe_live_seen) begin
        lane_restart_toggle <= !lane_restart_toggle;
      end
    end
  end

  // ==========================================================================
  // Return frame output (free-running clock, no reset)
  // ==========================================================================

  // The output stages and the port registers run on clk_port, the
  // free-running clk_sfrx, and have no reset, so the ports change only at
  // its rising edges, also when a reset or a loss of signal asserts between
  // two edges, and a beat on the ports stays until the next edge transfers
  // it. A reset that asserts just before an edge can leave a mix of old and
  // new values in the first stage, so a beat reaches the ports only through
  // three stages, and the synchronized copy of the resets (live) stops it
  // at the last one: live is certain to be 0 two edges after the capture of
  // any value that the reset may have touched.
  localparam int STAGES = 3;

  logic             out_valid;
  logic             out_eof;
  logic             out_error;
  logic             live;
  logic             live_last;
  logic             restart;
  logic             pass;
  logic             open_seen_n;
  logic             open_clear;
  logic             rp_open;
  logic             cut_by_reset;

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_sof;
  logic [STAGES-1:0] stage_eof;
  logic [STAGES-1:0] stage_error;
  logic [2:0]        stage_vc    [STAGES];
  logic [3:0]        stage_fence [STAGES];
  logic [31:0]       stage_data  [STAGES];
  logic [3:0]        stage_k     [STAGES];

  assign out_valid = held_valid && (frame_data || frame_end || frame_cut);
  assign out_eof   = frame_end || frame_cut;
  assign out_error = frame_cut || (frame_end && !accept);

  // resets seen at an edge
  sync_bit u_sync_live (
    .clk   (clk_port),
    .rst_n (1'b1),
    .d     (pipe_rst_n & rst_n),
    .q     (live)
  );

  always_ff @(posedge clk_port) begin
    live_last <= live;
  end

  assign restart = live && !live_last;
  assign pass    = live && stage_valid[STAGES-1];

  // output stages
  always_ff @(posedge clk_port) begin
    stage_valid[0] <= out_valid;
    stage_sof[0]   <= out_valid && frame_first;
    stage_eof[0]   <= out_valid && out_eof;
    stage_error[0] <= out_valid && out_eof && out_error;
    stage_vc[0]    <= out_valid ? frame_vc : 3'd0;
    stage_fence[0] <= out_valid ? fence_count : 4'd0;
    stage_data[0]  <= out_valid ? held_data : 32'd0;
    stage_k[0]     <= out_valid ? held_k : 4'd0;

    for (int index = 1; index < STAGES; index++) begin
      stage_valid[index] <= stage_valid[index-1];
      stage_sof[index]   <= stage_sof[index-1];
      stage_eof[index]   <= stage_eof[index-1];
      stage_error[index] <= stage_error[index-1];
      stage_vc[index]    <= stage_vc[index-1];
      stage_fence[index] <= stage_fence[index-1];
      stage_data[index]  <= stage_data[index-1];
      stage_k[index]     <= stage_k[index-1];
    end
  end

  // The open flag and rp_vc clear at an edge too, through a second
  // synchronizer behind their own reset.
  sync_bit u_sync_open (
    .clk   (clk_port),
    .rst_n (1'b1),
    .d     (open_rst_n),
    .q     (open_seen_n)
  );

  assign open_clear = !open_seen_n;

  // A frame left open at the ports by a reset or a loss of signal is closed
  // with an error beat as live returns. The open flag counts only beats that
  // were on the ports for a whole cycle, and only the reset of the open flag
  // clears it.
  assign cut_by_reset = restart && rp_open && !(rp_valid && rp_eof);

  always_ff @(posedge clk_port) begin
    rp_valid <= pass || cut_by_reset;
    rp_sof   <= pass && stage_sof[STAGES-1];
    rp_eof   <= (pass && stage_eof[STAGES-1]) || cut_by_reset;
    rp_error <= (pass && stage_error[STAGES-1]) || cut_by_reset;
    rp_data  <= pass ? stage_data[STAGES-1] : 32'd0;
    rp_k     <= pass ? stage_k[STAGES-1] : 4'd0;
    rp_fence <= pass ? stage_fence[STAGES-1] : 4'd0;
  end

  // channel of the frame, held through its closing beat
  always_ff @(posedge clk_port) begin
    if (pass) begin
      rp_vc <= stage_vc[STAGES-1];
    end else if (open_clear) begin
      rp_vc <= 3'd0;
    end
  end

  always_ff @(posedge clk_port) begin
    if (open_clear) begin
      rp_open <= 1'b0;
    end else if (rp_valid) begin
      rp_open <= !rp_eof;
    end
  end

  // ==========================================================================
  // State for the transmitter
  // ==========================================================================

  logic [NUM_VC*8-1:0] limit_packed;

  always_comb begin
    for (int vc = 0; vc < NUM_VC; vc++) begin
      limit_packed[8*vc +: 8] = ret_limit[vc];
    end
  end

  assign rx_state = {rx_valid, far_period, far_echo, far_lrst, fence_count, lane_restart_toggle,
                     ret_ack_seq, ret_nack_toggle, ret_resend_toggle, limit_packed};

endmodule
