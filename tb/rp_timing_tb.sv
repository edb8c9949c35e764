// ============================================================================
// rp_timing_tb.sv    Return ports of the delayed sf_rx netlist under resets
// ============================================================================

`timescale 1ns/1ps

module rp_timing_tb;

  import spb_tb_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  PERIOD_PS     = 12800;
  localparam real PERIOD        = PERIOD_PS / 1000.0;
  localparam real SAMPLE_LEAD   = 0.1;    // ports judged this long before each edge
  localparam real CHANGE_WINDOW = 1.0;    // ports may change this long after an edge
  localparam real PIN_DELAY     = 0.3;    // resets and enables, after their edge

  localparam int  FRAME_VC      = 3;
  localparam int  FRAME_WORDS   = 3;
  localparam int  START_EDGES   = 6;      // trial start to the pipeline release
  localparam int  REFERENCE_END = 40;     // edges of the trial without reset

  // Edges after a reset asserts, counting the first edge after it as 1
  localparam int  QUIET_EDGE    = 4;      // rp_valid 0 from the value set at this edge
  localparam int  RELEASE_EDGE  = 4;      // rst_n rises
  localparam int  CLEAN_EDGE    = 8;      // clean count reached, root gate open
  localparam int  RESTART_EDGE  = 9;      // pipe_rst_n rises
  localparam int  TAIL_EDGES    = 14;     // edges judged after the restart

  localparam int  FAILS_SHOWN   = 4;      // failure lines printed for one trial

  logic [31:0] frame_words [FRAME_WORDS] = '{32'h01020304, 32'h05060708, 32'h090a0b0c};

  string kind     = "both";
  string frame    = "good";
  int    seed     = 0;
  int    part     = 0;
  int    parts    = 1;
  int    ack_low  = -1;
  int    fine_ps  = 20;
  int    coarse_ps = 400;

  // ==========================================================================
  // Clock, root gate and receiver
  // ==========================================================================

  logic clk_port     = 1'b0;
  logic clk;
  logic rst_n        = 1'b0;
  logic pipe_rst_n   = 1'b0;
  logic pipe_restart = 1'b0;
  logic open_rst_n   = 1'b0;
  logic scan_en      = 1'b0;
  logic clean        = 1'b0;
  logic gate_enable;

  logic [39:0]            sf_rx_symbol = '0;
  wire  [31:0]            rp_data;
  wire  [3:0]             rp_k;
  wire                    rp_valid;
  wire                    rp_sof;
  wire                    rp_eof;
  wire  [2:0]             rp_vc;
  wire                    rp_error;
  wire                    fct_valid;
  wire  [14:0]            fct_data;
  wire                    ack_valid;
  wire  [12:0]            ack_data;
  wire  [NUM_VC*8+20-1:0] rx_state;
  wire  [15:0]            rx_crc_errors;
  wire  [15:0]            rx_frames;

  int  edges     = 0;
  real edge_time = 0.0;

  initial begin
    forever begin
      #(PERIOD / 2.0);
      edges++;
      edge_time = $realtime;
      clk_port  = 1'b1;
      #(PERIOD / 2.0);
      clk_port = 1'b0;
    end
  end

  // open in reset, once the pipeline is counted clean, and while a beat waits
  assign gate_enable = !rst_n || clean || rp_valid;

  sky130_fd_sc_hd__sdlclkp_1 u_root_gate (
    .CLK  (clk_port),
    .GATE (gate_enable),
    .SCE  (scan_en),
    .GCLK (clk)
  );

  sf_rx u_dut (
    .clk           (clk),
    .clk_port      (clk_port),
    .rst_n         (rst_n),
    .pipe_rst_n    (pipe_rst_n),
    .pipe_restart  (pipe_restart),
    .open_rst_n    (open_rst_n),
    .scan_en       (scan_en),
    .sf_rx_symbol  (sf_rx_symbol),
    .rp_data       (rp_data),
    .rp_k          (rp_k),
    .rp_valid      (rp_valid),
    .rp_sof        (rp_sof),
    .rp_eof        (rp_eof),
    .rp_vc         (rp_vc),
    .rp_error      (rp_error),
    .fct_valid     (fct_valid),
    .fct_data      (fct_data),
    .fct_ready     (1'b1),
    .ack_valid     (ack_valid),
    .ack_data      (ack_data),
    .rx_state      (rx_state),
    .rx_crc_errors (rx_crc_errors),
    .rx_frames     (rx_frames)
  );

  function automatic longint edge_ps(input int number);
    return longint'(number) * PERIOD_PS - PERIOD_PS / 2;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  task automatic wait_edge(input int number);
    while (edges < number)
      @(posedge clk_port);
    #(PIN_DELAY);
  endtask

  // ==========================================================================
  // Far end
  // ==========================================================================

  // {K flags, word}, one a clk_sfrx cycle from the pipeline release on
  logic [35:0] lane [$];
  int          lane_start   = 0;
  int          lane_restart = 0;
  logic        disparity    = 1'b0;

  function automatic logic [35:0] control_word(input logic [7:0] code, input logic [7:0] first,
                                               input logic [7:0] second);
    return {4'b0001, code, first, second, first ^ second ^ 8'h5A};
  endfunction

  // IDLE, two LRST of period 0 with the echo none, SDF, the words, EDF of sequence 0
  function automatic void queue_frame(input bit bad);
    logic [15:0] crc = 16'hFFFF;
    lane.delete();
    lane.push_back({4'b0001, CHAR_IDLE, 24'hB5B5B5});
    repeat (2)
      lane.push_back(control_word(CHAR_LRST, 8'h00, 8'h02));
    lane.push_back(control_word(CHAR_SDF, 8'(FRAME_VC), 8'h00));
    foreach (frame_words[i]) begin
      lane.push_back({4'b0000, frame_words[i]});
      crc = crc16_word(crc, frame_words[i]);
    end
    lane.push_back({4'b0001, CHAR_EDF, 8'h00, bad ? ~crc : crc});
  endfunction

  // The receiver decodes from negative disparity after its pipeline reset, from the symbol taken
  // at the release edge, so the lane starts its disparity there too.
  always @(negedge clk_port) begin
    logic [35:0] word;
    logic [39:0] symbol;
    word = {4'b0001, CHAR_IDLE, 24'hB5B5B5};
    if (edges + 1 == lane_restart)
      disparity = 1'b0;
    if (edges + 1 >= lane_start && lane.size() > 0)
      word = lane.pop_front();
    encode_word(word[31:0], word[35:32], disparity, symbol);
    sf_rx_symbol = symbol;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int     trial_number  = 0;
  string  trial_name    = "";
  int     trial_base    = 0;
  int     eof_edge      = 0;     // edge K, measured in the trial without reset
  int     sof_edge      = 0;
  bit     judging       = 0;
  bit     frame_bad     = 0;
  int     trial_fails   = 0;

  int     reset_edge    = 0;     // first edge after the reset, 0 for none
  int     restart_edge  = 0;     // edge at which pipe_rst_n rises
  int     next_word     = 0;
  bit     frame_open    = 0;
  bit     open_at_restart = 0;
  int     closings      = 0;
  int     seen_sof_edge = 0;
  int     seen_eof_edge = 0;

  logic [7:0] ack_last;
  bit         ack_known     = 0;
  bit         good_eof_last = 0;

  function automatic string ports();
    return $sformatf("rp_valid %b rp_sof %b rp_eof %b rp_error %b rp_data %h rp_k %h rp_vc %0d",
                     rp_valid, rp_sof, rp_eof, rp_error, rp_data, rp_k, rp_vc);
  endfunction

  // Failures name the edge after which the ports held what was judged, counted from edge K.
  function automatic void fail(input int after_edge, input string message);
    int from_k;
    string edge_text;
    trial_fails++;
    from_k = after_edge - trial_base - eof_edge;
    edge_text = eof_edge == 0 ? $sformatf("edge %0d of the trial", after_edge - trial_base)
                              : $sformatf("edge K%s%0d", from_k >= 0 ? "+" : "", from_k);
    if (trial_fails <= FAILS_SHOWN)
      $display("FAIL %s, after %s: %s; %s", trial_name, edge_text, message, ports());
  endfunction

  // The ports hold the beat that edge number transfers, set at the edge before.
  function automatic void judge(input int number);
    bit closing;
    bit word_beat;
    int set_at;
    logic [7:0] ack_now;

    set_at = number - 1;

    if (reset_edge > 0 && set_at >= reset_edge + QUIET_EDGE - 1 && set_at <= restart_edge && rp_valid !== 1'b0)
      fail(set_at, $sformatf("rp_valid %b from edge %0d after the reset until the restart", rp_valid, QUIET_EDGE));

    if ($isunknown({rp_valid, rp_sof, rp_eof, rp_error}))
      fail(set_at, "unknown control port");
    else if (rp_valid) begin
      closing = frame_open && rp_eof && rp_error && !rp_sof && rp_data === 32'd0 && rp_k === 4'd0;
      word_beat = next_word < FRAME_WORDS && rp_data === frame_words[next_word] && rp_k === 4'd0
                  && rp_sof == (next_word == 0) && rp_eof == (next_word == FRAME_WORDS - 1)
                  && rp_error == (next_word == FRAME_WORDS - 1 && frame_bad);
      if (rp_error && !rp_eof)
        fail(set_at, "rp_error without rp_eof");
      if ((closing || word_beat) && rp_vc !== 3'(FRAME_VC))
        fail(set_at, $sformatf("rp_vc is not the frame's channel %0d", FRAME_VC));

      if (closing) begin
        frame_open = 0;
        if (reset_edge == 0 || set_at <= restart_edge)
          fail(set_at, "closing beat before the pipeline restarts");
        else
          closings++;
      end else if (word_beat) begin
        if (next_word == 0) begin
          frame_open = 1;
          seen_sof_edge = set_at;
        end
        next_word++;
        if (next_word == FRAME_WORDS) begin
          frame_open = 0;
          seen_eof_edge = set_at;
        end
      end else if (next_word < FRAME_WORDS) begin
        fail(set_at, $sformatf("beat is neither word %0d (%h) of the frame nor a closing beat",
                               next_word, frame_words[next_word]));
      end else begin
        fail(set_at, "beat after the frame has ended");
      end
    end else if (frame_open && rp_vc !== 3'(FRAME_VC)) begin
      fail(set_at, $sformatf("rp_vc is not the frame's channel %0d while it is open", FRAME_VC));
    end

    if (reset_edge > 0 && set_at == restart_edge)
      open_at_restart = frame_open;

    // Acknowledge, judged while rst_n stays high between two samples
    ack_now = rx_state[ack_low +: 8];
    if (ack_known && rst_n === 1'b1) begin
      if (ack_now !== ack_last && !(good_eof_last && ack_now === ack_last + 8'd1))
        fail(set_at, $sformatf("ret_ack_seq went from %h to %h at this edge, which transferred no good rp_eof beat",
                               ack_last, ack_now));
      if (ack_now === ack_last && good_eof_last)
        fail(set_at, $sformatf("ret_ack_seq stayed %h at this edge, which transferred a good rp_eof beat", ack_now));
    end
    ack_last      = ack_now;
    ack_known     = rst_n === 1'b1 && !$isunknown(ack_now);
    good_eof_last = rp_valid === 1'b1 && rp_eof === 1'b1 && rp_error === 1'b0;
  endfunction

  always @(negedge clk_port) begin
    #(PERIOD / 2.0 - SAMPLE_LEAD);
    if (judging)
      judge(edges + 1);
  end

  always @(negedge rst_n)
    ack_known = 0;

  always @(rp_data or rp_k or rp_valid or rp_sof or rp_eof or rp_vc or rp_error) begin
    if (judging && $realtime - edge_time > CHANGE_WINDOW)
      fail(edges, $sformatf("rp_* changed %.3f ns after the edge", $realtime - edge_time));
  end

  // ==========================================================================
  // Trials
  // ==========================================================================

  // A trial starts with both resets low, as at power-up, and brings the link up with LRST words
  // before the frame.
  task automatic start_trial(input string name, input bit bad);
    trial_number++;
    trial_name   = name;
    trial_fails  = 0;
    frame_bad    = bad;
    reset_edge   = 0;
    restart_edge = 0;
    next_word    = 0;
    frame_open   = 0;
    open_at_restart = 0;
    closings     = 0;
    seen_sof_edge = 0;
    seen_eof_edge = 0;

    trial_base = edges;
    rst_n      = 1'b0;
    pipe_rst_n = 1'b0;
    clean      = 1'b0;
    queue_frame(bad);
    lane_start   = trial_base + START_EDGES;
    lane_restart = lane_start;
    wait_edge(trial_base + 3);
    rst_n = 1'b1;
    wait_edge(trial_base + START_EDGES - 1);
    clean = 1'b1;
    wait_edge(trial_base + START_EDGES);
    pipe_rst_n   = 1'b1;
    pipe_restart = 1'b1;
    wait_edge(trial_base + START_EDGES + 1);
    pipe_restart = 1'b0;
  endtask

  task automatic end_trial(input string expectation);
    if (expectation == "whole" && (next_word != FRAME_WORDS || closings != 0))
      fail(edges, $sformatf("trial without reset saw %0d of %0d words and %0d closing beats", next_word,
                            FRAME_WORDS, closings));
    if (expectation == "reset" && closings != (open_at_restart ? 1 : 0))
      fail(edges, $sformatf("%0d closing beats after the restart for a frame %s at the ports", closings,
                            open_at_restart ? "open" : "closed"));
    $display("TRIAL %0d %s %s", trial_number, trial_name, trial_fails == 0 ? "pass" : "fail");
  endtask

  task automatic reference_trial(input bit bad);
    start_trial($sformatf("seed %0d %s %s D none", seed, kind, frame), bad);
    wait_edge(trial_base + REFERENCE_END);
    end_trial("whole");
    eof_edge = seen_eof_edge - trial_base;
    sof_edge = seen_sof_edge - trial_base;
  endtask

  // The reset falls lead_ps before edge K, as the rst_sfrx_n pin gives both resets or a loss of
  // signal gives pipe_rst_n alone, and releases as the reset synchronizers and the clean count do.
  task automatic reset_trial(input bit bad, input int lead_ps);
    longint fall_ps;
    int     first;
    start_trial($sformatf("seed %0d %s %s D %.3f ns", seed, kind, frame, lead_ps / 1000.0), bad);
    fall_ps = edge_ps(trial_base + eof_edge) - lead_ps;
    if (fall_ps <= now_ps())
      $fatal(1, "reset at %0d ps falls before the link is up", fall_ps);
    #((fall_ps - now_ps()) / 1000.0);
    first = int'((fall_ps + PERIOD_PS / 2) / PERIOD_PS) + 1;
    reset_edge   = first;
    restart_edge = first + RESTART_EDGE - 1;
    pipe_rst_n   = 1'b0;
    clean        = 1'b0;
    if (kind == "both")
      rst_n = 1'b0;
    lane_restart = restart_edge;

    wait_edge(first + RELEASE_EDGE - 1);
    rst_n = 1'b1;
    wait_edge(first + CLEAN_EDGE - 1);
    clean = 1'b1;
    wait_edge(restart_edge);
    pipe_rst_n   = 1'b1;
    pipe_restart = 1'b1;
    wait_edge(restart_edge + 1);
    pipe_restart = 1'b0;
    wait_edge(restart_edge + TAIL_EDGES);
    end_trial("reset");
  endtask

  // ==========================================================================
  // Sweep
  // ==========================================================================

  initial begin
    int leads [$];
    int planned;
    int span_ps;
    bit bad;

    void'($value$plusargs("kind=%s", kind));
    void'($value$plusargs("frame=%s", frame));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("part=%d", part));
    void'($value$plusargs("parts=%d", parts));
    void'($value$plusargs("ack_low=%d", ack_low));
    void'($value$plusargs("fine_ps=%d", fine_ps));
    void'($value$plusargs("coarse_ps=%d", coarse_ps));
    if (!(kind inside {"both", "pipe"}) || !(frame inside {"good", "crc"}) || ack_low < 0
        || ack_low + 8 > $bits(rx_state) || parts < 1 || fine_ps <= 0 || coarse_ps <= 0)
      $fatal(1, "settings: kind %s frame %s ack_low %0d parts %0d steps %0d %0d", kind, frame, ack_low,
             parts, fine_ps, coarse_ps);
    bad = frame == "crc";

    // power-up, with both pins low, clears the open flag and rp_vc
    repeat (3)
      @(posedge clk_port);
    #(PIN_DELAY);
    open_rst_n = 1'b1;
    wait_edge(6);

    judging = 1;
    reference_trial(bad);
    if (next_word != FRAME_WORDS) begin
      $display("PLAN 1");
      $display("DONE without a sweep: the trial without reset did not deliver the frame");
      $finish;
    end

    // Fine steps over the periods on either side of edge K, coarse ones from a period before the
    // first beat is presented to two periods after edge K.
    span_ps = (eof_edge - sof_edge + 1) * PERIOD_PS;
    for (int lead = span_ps; lead > PERIOD_PS; lead -= coarse_ps)
      leads.push_back(lead);
    for (int lead = PERIOD_PS; lead >= -PERIOD_PS; lead -= fine_ps)
      leads.push_back(lead);
    for (int lead = -PERIOD_PS - coarse_ps; lead >= -2 * PERIOD_PS; lead -= coarse_ps)
      leads.push_back(lead);

    planned = 1;
    foreach (leads[i])
      planned += i % parts == part;
    $display("PLAN %0d", planned);
    $display("NOTE edge K is edge %0d of a trial, the first beat is presented at edge %0d", eof_edge, sof_edge);

    foreach (leads[i])
      if (i % parts == part)
        reset_trial(bad, leads[i]);

    $display("DONE %0d trials", trial_number);
    $finish;
  end

endmodule
