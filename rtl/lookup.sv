// ============================================================================
// lookup.sv    APID lookup, checks and channel buffer writes
// ============================================================================

module lookup #(
  parameter int NUM_VC = 6
) (
  input  logic                clk,
  input  logic                rst_n,

  // ingress crossings
  input  logic [3:0]          in_valid,
  input  logic [3:0][39:0]    in_data,
  output logic [3:0]          in_ready,
  input  logic [3:0]          in_flush,
  output logic [3:0]          abort_toggle,

  // table access
  input  logic                tbl_req,
  input  logic                tbl_write,
  input  logic [10:0]         tbl_addr,
  input  logic [7:0]          tbl_wdata,
  output logic                tbl_ack,
  output logic [7:0]          tbl_rdata,
  input  logic [3:0]          port_enable,

  // APID table
  output logic                table_read,
  output logic [10:0]         table_read_addr,
  input  logic [7:0]          table_read_data,
  output logic                table_op,
  output logic                table_op_write,
  output logic [10:0]         table_op_addr,
  output logic [7:0]          table_op_wdata,
  input  logic [7:0]          table_op_rdata,

  // channel buffers
  output logic [NUM_VC-1:0]   buffer_write,
  output logic [31:0]         buffer_data,
  output logic                buffer_last,
  output logic [1:0]          buffer_nbytes,
  output logic [NUM_VC-1:0]   buffer_abort,
  input  logic [NUM_VC-1:0]   buffer_full,
  input  logic [NUM_VC-1:0]   buffer_desc_full,

  // events
  output logic [3:0]          ev_bad,
  output logic [3:0]          ev_cut,
  output logic                ev_disabled,
  output logic                ev_seq_gap,

  // test
  input  logic                scan_en
);

  // ==========================================================================
  // Word fields and port modes
  // ==========================================================================

  localparam int CUT   = 39;
  localparam int FIRST = 38;
  localparam int LAST  = 37;
  localparam int BAD   = 36;

  localparam logic [1:0] MODE_IDLE    = 2'd0;
  localparam logic [1:0] MODE_WRITE   = 2'd1;
  localparam logic [1:0] MODE_DISCARD = 2'd2;

  function automatic logic needs_table(input logic [39:0] word);
    needs_table = word[FIRST] & ~word[CUT] & ~(word[LAST] & word[BAD]);
  endfunction

  // ==========================================================================
  // Pipeline registers
  // ==========================================================================

  logic        a_valid;
  logic [1:0]  a_port;
  logic [39:0] a_word;
  logic        a_lookup;

  logic        b_valid;
  logic [1:0]  b_port;
  logic [39:0] b_word;
  logic        b_lookup;

  logic        c_valid;
  logic [1:0]  c_port;
  logic [39:0] c_word;
  logic        c_lookup;
  logic [2:0]  c_match;
  logic [1:0]  c_mode;
  logic [2:0]  c_channel;
  logic        c_new;
  logic        c_more;

  // per port
  logic [1:0]       port_mode [4];
  logic [2:0]       port_channel [4];
  logic [3:0][15:0] cut_seen;

  // write-back history, youngest first
  logic        history_valid [3];
  logic [10:0] history_apid [3];
  logic [7:0]  history_data [3];

  // ==========================================================================
  // Table access requests
  // ==========================================================================

  // tbl_req is held until tbl_ack; it is not taken again in the ack cycle.
  logic        request_pending;
  logic        request_issued;
  logic        request_write;
  logic [10:0] request_addr;
  logic [7:0]  request_wdata;
  logic [2:0]  read_steps;
  logic        request_go;
  logic        request_write_go;
  logic        select_block;

  assign request_go       = request_pending & ~request_issued & ~(c_valid & c_lookup);
  assign request_write_go = request_go & request_write;
  assign select_block     = request_pending & ~request_issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      request_issued  <= 1'b0;
      request_write   <= 1'b0;
      request_addr    <= '0;
      request_wdata   <= '0;
      read_steps      <= '0;
      tbl_ack         <= 1'b0;
      tbl_rdata       <= '0;
    end else begin
      tbl_ack    <= 1'b0;
      read_steps <= {read_steps[1:0], request_go & ~request_write};
      if (!request_pending) begin
        if (tbl_req && !tbl_ack) begin
          request_pending <= 1'b1;
          request_write   <= tbl_write;
          request_addr    <= tbl_addr;
          request_wdata   <= tbl_wdata;
        end
      end else if (request_write_go) begin
        request_pending <= 1'b0;
        tbl_ack         <= 1'b1;
      end else if (request_go) begin
        request_issued <= 1'b1;
      end else if (read_steps[2]) begin
        request_pending <= 1'b0;
        request_issued  <= 1'b0;
        tbl_ack         <= 1'b1;
        tbl_rdata       <= table_op_rdata;
      end
    end
  end

  // ==========================================================================
  // Port select
  // ==========================================================================

  // One word of a port is in flight at a time, from select to pop, so a word
  // that must wait is simply left at the head of its FIFO and selected again.
  logic [3:0]  a_onehot;
  logic [3:0]  b_onehot;
  logic [3:0]  c_onehot;
  logic [3:0]  pop_onehot;
  logic [3:0]  eligible;
  logic [3:0]  above;
  logic [3:0]  pick_from;
  logic [3:0]  select_onehot;
  logic [1:0]  last_port;
  logic        select_valid;
  logic [1:0]  select_port;
  logic [39:0] select_word;
  logic        select_lookup;
  logic [3:0]  port_lookup;
  logic [3:0]  port_clash;

  assign eligible = in_valid & ~(a_onehot | b_onehot | c_onehot | pop_onehot)
                  & ~in_flush & {4{~select_block}};

  // round robin from the port after the last one selected
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      above[p] = (2'(p) > last_port);
    end
    pick_from     = ((eligible & above) != 4'd0) ? (eligible & above) : eligible;
    select_onehot = pick_from & (~pick_from + 4'd1);
    select_valid  = (eligible != 4'd0);
    select_port   = {select_onehot[3] | select_onehot[2], select_onehot[3] | select_onehot[1]};
  end

  // The lookup in stage C writes its entry back on the edge at which this
  // read address is taken, so a read of the same entry is left out and the
  // value comes from the write-back history instead. Both tests are made on
  // every port before the select, to keep the select shallow.
  always_comb begin
    select_word = '0;
    for (int p = 0; p < 4; p++) begin
      port_lookup[p] = needs_table(in_data[p]);
      port_clash[p]  = c_valid & c_lookup & (c_word[26:16] == in_data[p][26:16]);
      if (select_onehot[p]) begin
        select_word = select_word | in_data[p];
      end
    end
  end

  assign select_lookup   = |(select_onehot & port_lookup);
  assign table_read      = |(select_onehot & port_lookup & ~port_clash);
  assign table_read_addr = select_word[26:16];

  // ==========================================================================
  // Stages A and B
  // ==========================================================================

  logic [2:0] match_next;

  always_comb begin
    match_next[0] = (c_valid & c_lookup & (c_word[26:16] == b_word[26:16]))
                  | (request_write_go & (request_addr == b_word[26:16]));
    match_next[1] = history_valid[0] & (history_apid[0] == b_word[26:16]);
    match_next[2] = history_valid[1] & (history_apid[1] == b_word[26:16]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_port <= 2'd3;
      a_onehot  <= '0;
      b_onehot  <= '0;
      c_onehot  <= '0;
      a_valid   <= 1'b0;
      a_port    <= '0;
      a_word    <= '0;
      a_lookup  <= 1'b0;
      b_valid   <= 1'b0;
      b_port    <= '0;
      b_word    <= '0;
      b_lookup  <= 1'b0;
      c_valid   <= 1'b0;
      c_port    <= '0;
      c_word    <= '0;
      c_lookup  <= 1'b0;
      c_match   <= '0;
      c_mode    <= MODE_IDLE;
      c_channel <= '0;
      c_new     <= 1'b0;
      c_more    <= 1'b0;
    end else begin
      if (select_valid) begin
        last_port <= select_port;
      end
      a_onehot  <= select_onehot;
      b_onehot  <= a_onehot & ~in_flush;
      c_onehot  <= b_onehot & ~in_flush;
      a_valid   <= select_valid;
      a_port    <= select_port;
      a_word    <= select_word;
      a_lookup  <= select_lookup;
      b_valid   <= a_valid & ~in_flush[a_port];
      b_port    <= a_port;
      b_word    <= a_word;
      b_lookup  <= a_lookup;
      c_valid   <= b_valid & ~in_flush[b_port];
      c_port    <= b_port;
      c_word    <= b_word;
      c_lookup  <= b_lookup;
      c_match   <= match_next;
      c_mode    <= port_mode[b_port];
      c_channel <= port_channel[b_port];
      c_new     <= b_word[15:0] != cut_seen[b_port];
      c_more    <= b_word[15:0] != cut_seen[b_port] + 16'd1;
    end
  end

  // ==========================================================================
  // Stage C: entry
  // ==========================================================================

  // The port's state is copied into stage C from stage B. It cannot change
  // in between, because a port has one word in flight and a flush kills it.

  logic [7:0]        entry;
  logic [2:0]        entry_channel;
  logic [3:0]        entry_sequence;
  logic [3:0]        packet_sequence;
  logic [1:0]        mode;
  logic [2:0]        channel;
  logic              flush;
  logic [3:0]        source;
  logic [NUM_VC-1:0] source_hit [4];
  logic [NUM_VC-1:0] entry_hit;

  // youngest write-back first, then the SRAM
  assign source[0] = c_match[0];
  assign source[1] = ~c_match[0] & c_match[1];
  assign source[2] = ~c_match[0] & ~c_match[1] & c_match[2];
  assign source[3] = ~c_match[0] & ~c_match[1] & ~c_match[2];

  always_comb begin
    entry = ({8{source[0]}} & history_data[0])
          | ({8{source[1]}} & history_data[1])
          | ({8{source[2]}} & history_data[2])
          | ({8{source[3]}} & table_read_data);
  end

  // The channel decode is made on each source before the select, so that
  // the late entry only picks one of four ready words. A disabled entry, or
  // one with a channel of NUM_VC or above, hits no channel.
  always_comb begin
    for (int c = 0; c < NUM_VC; c++) begin
      source_hit[0][c] = history_data[0][7] & (history_data[0][6:4] == 3'(c));
      source_hit[1][c] = history_data[1][7] & (history_data[1][6:4] == 3'(c));
      source_hit[2][c] = history_data[2][7] & (history_data[2][6:4] == 3'(c));
      source_hit[3][c] = table_read_data[7] & (table_read_data[6:4] == 3'(c));
    end
    entry_hit = '0;
    for (int s = 0; s < 4; s++) begin
      entry_hit = entry_hit | ({NUM_VC{source[s]}} & source_hit[s]);
    end
  end

  assign entry_channel   = entry[6:4];
  assign entry_sequence  = entry[3:0];
  assign packet_sequence = c_word[3:0];
  assign mode            = c_mode;
  assign channel         = c_channel;
  assign flush           = |(c_onehot & in_flush);

  // ==========================================================================
  // Stage C: room per channel
  // ==========================================================================

  logic [NUM_VC-1:0] channel_owned;
  logic [7:0]        full_flags;
  logic [NUM_VC-1:0] channel_free;
  logic              channel_room;

  always_comb begin
    channel_owned = '0;
    for (int c = 0; c < NUM_VC; c++) begin
      for (int p = 0; p < 4; p++) begin
        if (port_mode[p] == MODE_WRITE && port_channel[p] == 3'(c)) begin
          channel_owned[c] = 1'b1;
        end
      end
    end
  end

  // A first word needs the channel unowned, a free word and a descriptor;
  // a later word only a free word of its own channel.
  // channels above NUM_VC read as full
  assign full_flags   = {{(8-NUM_VC){1'b1}}, buffer_full};
  assign channel_free = ~channel_owned & ~buffer_full & ~buffer_desc_full;
  assign channel_room = ~full_flags[channel];

  // ==========================================================================
  // Stage C: decision
  // ==========================================================================

  // The word's class comes from registers alone. Only the first-word case
  // waits for the entry, through entry_hit.
  logic              live;
  logic              cut_step;
  logic              is_cut;
  logic              is_port_off;
  logic              is_short_bad;
  logic              is_first;
  logic              is_later;
  logic              is_stray;
  logic              ends_bad;
  logic [NUM_VC-1:0] first_write;
  logic              first_admit;
  logic              first_disabled;
  logic [NUM_VC-1:0] later_write;
  logic [NUM_VC-1:0] write_channel;

  logic              accept;
  logic              abort;
  logic              admit;
  logic [1:0]        mode_next;
  logic              event_bad;
  logic              event_cut;
  logic              event_disabled;
  logic              event_gap;

  assign live         = c_valid & ~flush;
  assign ends_bad     = c_word[LAST] & c_word[BAD];

  // A cut word carries the unit's cut number in bits 15:0. Each number that
  // the port has not reached is one reset, counted one a pass while the
  // word is left at the head of its FIFO.
  assign cut_step     = live & c_word[CUT] & c_new;

  assign is_cut       = live & c_word[CUT] & ~(c_new & c_more);
  assign is_port_off  = live & ~c_word[CUT] & c_word[FIRST] & ~port_enable[c_port];
  assign is_short_bad = live & ~c_word[CUT] & c_word[FIRST] & port_enable[c_port] & ends_bad;
  assign is_first     = live & ~c_word[CUT] & c_word[FIRST] & port_enable[c_port] & ~ends_bad;
  assign is_later     = live & ~c_word[CUT] & ~c_word[FIRST] & (mode == MODE_WRITE);
  assign is_stray     = live & ~c_word[CUT] & ~c_word[FIRST] & (mode != MODE_WRITE);

  // first word
  assign first_write    = entry_hit & channel_free;
  assign first_admit    = |first_write;
  assign first_disabled = ~|entry_hit;

  // later word of an admitted packet
  always_comb begin
    for (int c = 0; c < NUM_VC; c++) begin
      later_write[c] = is_later & ~ends_bad & channel_room & (channel == 3'(c));
    end
  end

  assign write_channel = ({NUM_VC{is_first}} & first_write) | later_write;
  assign admit         = is_first & first_admit;

  assign accept = is_cut | is_port_off | is_short_bad | is_stray
                | (is_first & (first_disabled | first_admit))
                | (is_later & (ends_bad | channel_room));

  assign abort = ((is_cut | is_port_off | is_short_bad) & (mode == MODE_WRITE))
               | (is_later & ends_bad);

  always_comb begin
    if (c_word[LAST] || is_cut || is_short_bad) begin
      mode_next = MODE_IDLE;
    end else if (is_port_off || (is_first && first_disabled)) begin
      mode_next = MODE_DISCARD;
    end else if (is_first) begin
      mode_next = MODE_WRITE;
    end else begin
      mode_next = mode;
    end
  end

  assign event_bad      = is_short_bad | (is_later & ends_bad);
  assign event_cut      = cut_step;
  assign event_disabled = is_port_off | (is_first & first_disabled);
  assign event_gap      = admit & (packet_sequence != entry_sequence + 4'd1);

  // ==========================================================================
  // Buffer and table outputs
  // ==========================================================================

  logic [7:0] writeback;

  always_comb begin
    writeback = entry;
    if (admit) begin
      writeback[3:0] = packet_sequence;
    end
  end

  always_comb begin
    for (int c = 0; c < NUM_VC; c++) begin
      buffer_abort[c] = abort & (channel == 3'(c));
      for (int p = 0; p < 4; p++) begin
        if (in_flush[p] && port_mode[p] == MODE_WRITE && port_channel[p] == 3'(c)) begin
          buffer_abort[c] = 1'b1;
        end
      end
    end
  end

  // A buffer takes write_last only with its write, so the word's own last
  // flag serves, and the net shared by all buffers leaves a register.
  assign buffer_write  = write_channel;
  assign buffer_data   = c_word[31:0];
  assign buffer_last   = c_word[LAST];
  assign buffer_nbytes = c_word[33:32];

  // Every lookup writes its entry back, changed or not, so that a read left
  // out for a clash always finds its value in the history.
  assign table_op       = (c_valid & c_lookup) | request_go;
  assign table_op_write = (c_valid & c_lookup) | request_write;
  assign table_op_addr  = (c_valid & c_lookup) ? c_word[26:16] : request_addr;
  assign table_op_wdata = (c_valid & c_lookup) ? writeback : request_wdata;

  // ==========================================================================
  // State update
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        port_mode[p]    <= MODE_IDLE;
        port_channel[p] <= '0;
      end
      abort_toggle <= '0;
      for (int i = 0; i < 3; i++) begin
        history_valid[i] <= 1'b0;
        history_apid[i]  <= '0;
        history_data[i]  <= '0;
      end
      pop_onehot  <= '0;
      ev_bad      <= '0;
      ev_cut      <= '0;
      ev_disabled <= 1'b0;
      ev_seq_gap  <= 1'b0;
    end else begin

      // stage C result
      if (accept) begin
        port_mode[c_port] <= mode_next;
        if (admit) begin
          port_channel[c_port] <= entry_channel;
        end
      end

      // Flushed ports. The ingress unit counts a removed written part
      // through its cut number.
      for (int p = 0; p < 4; p++) begin
        if (in_flush[p]) begin
          port_mode[p] <= MODE_IDLE;
          if (port_mode[p] == MODE_WRITE) begin
            abort_toggle[p] <= ~abort_toggle[p];
          end
        end
      end

      // history
      history_valid[2] <= history_valid[1];
      history_apid[2]  <= history_apid[1];
      history_data[2]  <= history_data[1];
      history_valid[1] <= history_valid[0];
      history_apid[1]  <= history_apid[0];
      history_data[1]  <= history_data[0];
      history_valid[0] <= table_op & table_op_write;
      history_apid[0]  <= table_op_addr;
      history_data[0]  <= table_op_wdata;

      // pop and events
      pop_onehot  <= accept ? c_onehot : 4'd0;
      ev_disabled <= event_disabled;
      ev_seq_gap  <= event_gap;
      for (int p = 0; p < 4; p++) begin
        ev_bad[p] <= event_bad & (c_port == 2'(p));
        ev_cut[p] <= event_cut & (c_port == 2'(p));
      end
    end
  end

  assign in_ready = pop_onehot & ~in_flush;

  // cut numbers reached, one gate a port
  for (genvar p = 0; p < 4; p++) begin : g_cut
    logic clk_cut;

    clock_gate u_gate_cut (
      .clk     (clk),
      .enable  (cut_step & (c_port == 2'(p))),
      .scan_en (scan_en),
      .gclk    (clk_cut)
    );

    always_ff @(posedge clk_cut or negedge rst_n) begin
      if (!rst_n) begin
        cut_seen[p] <= '0;
      end else begin
        cut_seen[p] <= cut_seen[p] + 16'd1;
      end
    end
  end

endmodule
