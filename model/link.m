-- ============================================================================
-- link.m    Words between the two ends of the link
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes, set for each run by the Makefile
-- ----------------------------------------------------------------------------

const
  SEQ_MOD     : 4;      -- 256 in the design
  WINDOW      : 2;      -- 7 in the design
  NUM_VC      : 2;      -- the far end sends on VC 0 only
  CREDIT_WIN  : 1;      -- 4 in the design
  LIMIT_MOD   : 4;      -- 256 in the design
  FENCE_MOD   : 4;      -- 16 in the design
  PACKETS     : 2;      -- new packets from the SPB
  FAR_PACKETS : 0;      -- new packets from the far end
  TAGS        : 5;      -- frames either end can make
  LANE_DEPTH  : 2;      -- words in flight each way
  ACK_DEPTH   : 2;      -- 8 in the design
  SPB_RESETS  : 1;      -- lane-half resets at the SPB
  FAR_RESETS  : 1;      -- lane-half resets at the far end
  BOTH_RESETS : 0;      -- all four lane halves reset at one moment
  CORE_RESETS : 1;
  FAULTS      : 1;      -- lost or corrupted words

type
  end_t       : 0..1;      -- 0 is the SPB, 1 the far end
  seq_t       : 0..SEQ_MOD - 1;
  vc_t        : 0..NUM_VC - 1;
  limit_t     : 0..LIMIT_MOD - 1;
  fence_t     : 0..FENCE_MOD - 1;
  tag_t       : 0..TAGS - 1;
  count_t     : 0..TAGS;
  fill_t      : 0..LANE_DEPTH;
  ack_fill_t  : 0..ACK_DEPTH;
  ack_index_t : 0..ACK_DEPTH - 1;
  period_t    : 0..1;
  echo_t      : 0..2;      -- a period, or ECHO_NONE

  kind_t      : enum { W_FRAME, W_ACK, W_NACK, W_FCT, W_LRST };
  part_t      : enum { P_SINGLE, P_HEAD, P_TAIL, P_CLOSE };
  open_t      : enum { O_IDLE, O_OPEN, O_CLOSE };
  txmode_t    : enum { TX_INIT, TX_RESET, TX_UP };
  rxmode_t    : enum { RX_WAIT, RX_FENCED, RX_UP };

  word_t : record
    kind   : kind_t;
    seq    : seq_t;
    vc     : vc_t;
    limit  : limit_t;
    bad    : boolean;
    period : period_t;
    echo   : echo_t;
    up     : boolean;   -- LRST repeated by an end that is up
    part   : part_t;
    tag    : tag_t;     -- ghost frame number
    head   : tag_t;     -- ghost head of a tail
    old    : boolean;   -- sent before a transmitter reset, round trip not over
  end;

  lane_t : record
    fill : fill_t;
    word : array [fill_t] of word_t;
  end;

  ack_t : record
    fence    : fence_t;
    nack     : boolean;
    expected : seq_t;     -- ACK seq + 1, NACK seq
  end;

  ack_queue_t : record
    fill : ack_fill_t;
    word : array [ack_index_t] of ack_t;
  end;

  slot_t : record
    vc   : vc_t;
    part : part_t;
    tag  : tag_t;
    head : tag_t;
  end;

  tx_t : record
    mode       : txmode_t;
    period     : period_t;
    echo       : echo_t;
    echo_sent  : boolean;
    known      : boolean;
    far_period : period_t;
    fences     : fence_t;
    rx_reset   : boolean;
    base       : seq_t;
    next       : seq_t;
    resend     : seq_t;
    slot       : array [seq_t] of slot_t;
    started    : array [vc_t] of limit_t;
    open       : array [vc_t] of open_t;
    open_head  : array [vc_t] of tag_t;
  end;

  -- the due flags stand for toggles that sf_tx compares through rx_state
  rx_t : record
    mode         : rxmode_t;
    far_period   : period_t;
    far_echo     : echo_t;
    fences       : fence_t;
    expected     : seq_t;
    nacked       : boolean;
    held         : array [vc_t] of 0..CREDIT_WIN;
    forwarded    : array [vc_t] of limit_t;
    ack_due      : boolean;
    nack_due     : boolean;
    fct_due      : array [vc_t] of boolean;
    far_lrst     : boolean;   -- last word from the far end was an LRST
    limit        : array [vc_t] of limit_t;
  end;

const
  ECHO_NONE : 2;

var
  tx   : array [end_t] of tx_t;
  rx   : array [end_t] of rx_t;
  lane : array [end_t] of lane_t;         -- lane[e] carries words sent by end e
  acks : array [end_t] of ack_queue_t;    -- acks[e] runs from rx[e] to tx[e]

  -- ghosts
  made        : array [end_t] of count_t;
  packets     : array [end_t] of 0..PACKETS;
  lost        : array [end_t] of array [tag_t] of boolean;
  delivered   : array [end_t] of count_t; -- frames of end e delivered, high-water
  rx_open     : array [end_t] of array [vc_t] of count_t;
  behind      : array [end_t] of boolean;   -- rx_state sample older than an old word
  resets      : array [end_t] of 0..2;
  core_resets : 0..CORE_RESETS;
  both_resets : 0..BOTH_RESETS;
  faults      : 0..FAULTS;

-- ----------------------------------------------------------------------------
-- Arithmetic
-- ----------------------------------------------------------------------------

function seq_add(a : seq_t; n : 0..SEQ_MOD) : seq_t;
begin
  return (a + n) % SEQ_MOD;
end;

function seq_diff(a : seq_t; b : seq_t) : seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function limit_diff(a : limit_t; b : limit_t) : limit_t;
begin
  return (a + LIMIT_MOD - b) % LIMIT_MOD;
end;

function reset_budget(e : end_t) : 0..2;
begin
  if e = 0 then
    return SPB_RESETS;
  else
    return FAR_RESETS;
  end;
end;

function outstanding(e : end_t) : seq_t;
begin
  return seq_diff(tx[e].next, tx[e].base);
end;

function packet_budget(e : end_t) : 0..PACKETS;
begin
  if e = 0 then
    return PACKETS;
  else
    return FAR_PACKETS;
  end;
end;

-- sf_tx acts on rx_state only with a sample taken after the last fence
function in_step(e : end_t) : boolean;
begin
  return tx[e].mode = TX_UP
       & !tx[e].rx_reset
       & rx[e].mode != RX_WAIT
       & rx[e].fences = tx[e].fences;
end;

-- limit - started, a difference of half the range or more is none
function credit(e : end_t; v : vc_t) : boolean;
var d : limit_t;
begin
  d := limit_diff(rx[e].limit[v], tx[e].started[v]);
  return d > 0 & d < LIMIT_MOD / 2;
end;

-- ----------------------------------------------------------------------------
-- Lanes
-- ----------------------------------------------------------------------------

function room(e : end_t) : boolean;
begin
  return lane[e].fill < LANE_DEPTH;
end;

procedure push(e : end_t; w : word_t);
begin
  lane[e].word[lane[e].fill] := w;
  lane[e].word[lane[e].fill].old := behind[e];
  lane[e].fill := lane[e].fill + 1;
end;

procedure drop(e : end_t; i : fill_t);
begin
  for j : fill_t do
    if j >= i & j + 1 < lane[e].fill then
      lane[e].word[j] := lane[e].word[j + 1];
    end;
  end;
  lane[e].fill := lane[e].fill - 1;
  undefine lane[e].word[lane[e].fill];
end;

procedure age(e : end_t);
begin
  for i : fill_t do
    if i < lane[e].fill then
      lane[e].word[i].old := true;
    end;
  end;
end;

function quiet(e : end_t) : boolean;
begin
  return (!behind[1 - e] | tx[1 - e].mode = TX_INIT)
       & forall f : end_t do
           forall i : fill_t do
             i >= lane[f].fill | !lane[f].word[i].old
           end
         end;
end;

-- ----------------------------------------------------------------------------
-- ACK and NACK queues
-- ----------------------------------------------------------------------------

-- A word is written only while sf_tx is in step, because sf_tx reads every
-- word within a few cycles and ignores one that it is not in step for. A word
-- that finds the queue full is lost, as on the lane.
procedure ack_push(e : end_t; nack : boolean; expected : seq_t);
var i : ack_fill_t;
begin
  i := acks[e].fill;
  if i < ACK_DEPTH & in_step(e) then
    acks[e].word[i].fence := rx[e].fences;
    acks[e].word[i].nack := nack;
    acks[e].word[i].expected := expected;
    acks[e].fill := i + 1;
  end;
end;

procedure ack_pop(e : end_t);
begin
  for i : ack_index_t do
    if i + 1 < acks[e].fill then
      acks[e].word[i] := acks[e].word[i + 1];
    end;
  end;
  acks[e].fill := acks[e].fill - 1;
  undefine acks[e].word[acks[e].fill];
end;

procedure ack_clear(e : end_t);
begin
  acks[e].fill := 0;
  undefine acks[e].word;
end;

-- ----------------------------------------------------------------------------
-- Receiver
-- ----------------------------------------------------------------------------

-- fence: every later word belongs to the far end's new link period
procedure rx_clear(e : end_t);
var f : end_t;
begin
  f := 1 - e;
  rx[e].expected := 0;
  rx[e].nacked := false;
  rx[e].ack_due := false;
  rx[e].nack_due := false;
  for v : vc_t do
    rx[e].held[v] := 0;
    rx[e].forwarded[v] := 0;
    rx[e].fct_due[v] := false;
    rx[e].limit[v] := 0;
    -- a packet cut by the link reset ends in EEP here
    rx_open[f][v] := TAGS;
  end;
end;

procedure rx_deliver(e : end_t; w : word_t);
var f : end_t;
begin
  f := 1 - e;

  -- data and order
  assert w.tag >= delivered[f] "frame delivered twice or out of order";
  for t : tag_t do
    if t >= delivered[f] & t < w.tag then
      assert lost[f][t] "frame skipped without a link reset";
    end;
  end;
  delivered[f] := w.tag + 1;

  -- credit
  assert rx[e].held[w.vc] < CREDIT_WIN "frame beyond the credit limit";
  rx[e].held[w.vc] := rx[e].held[w.vc] + 1;

  -- packets
  switch w.part
  case P_SINGLE:
    assert rx_open[f][w.vc] = TAGS "packet merged into an open one";
  case P_HEAD:
    assert rx_open[f][w.vc] = TAGS "packet merged into an open one";
    rx_open[f][w.vc] := w.tag;
  case P_TAIL:
    assert rx_open[f][w.vc] = w.head "tail delivered without its head";
    rx_open[f][w.vc] := TAGS;
  case P_CLOSE:
    rx_open[f][w.vc] := TAGS;
  end;
end;

procedure rx_nack(e : end_t);
begin
  if !rx[e].nacked then
    rx[e].nacked := true;
    rx[e].nack_due := true;
  end;
end;

procedure rx_frame(e : end_t; w : word_t);
var d : seq_t;
begin
  -- CRC failure: forwarded with rp_error, then NACK
  if w.bad then
    rx_nack(e);
    return;
  end;

  d := seq_diff(w.seq, rx[e].expected);
  if d = 0 then
    rx_deliver(e, w);
    rx[e].expected := seq_add(rx[e].expected, 1);
    rx[e].nacked := false;
    rx[e].ack_due := true;
  elsif d < WINDOW then
    rx_nack(e);
  elsif d >= SEQ_MOD - WINDOW then
    -- duplicate: ACK and every FCT again
    rx[e].ack_due := true;
    for v : vc_t do
      rx[e].fct_due[v] := true;
    end;
  else
    error "frame outside the window";
  end;
end;

procedure rx_lrst(e : end_t; w : word_t);
var fresh : boolean;
begin
  if w.up then
    -- only the echo: the sender's period started long before
    fresh := false;
  elsif rx[e].mode = RX_WAIT then
    fresh := true;
  else
    -- echo none: the far receiver lost our lane, and its transmitter was reset
    fresh := w.period != rx[e].far_period
           | (w.echo = ECHO_NONE & rx[e].far_echo != ECHO_NONE);
  end;

  if fresh then
    rx_clear(e);
    rx[e].mode := RX_FENCED;
    rx[e].far_period := w.period;
    rx[e].fences := (rx[e].fences + 1) % FENCE_MOD;
    assert tx[e].mode = TX_INIT | tx[e].rx_reset | rx[e].fences != tx[e].fences
      "fence count wrapped between samples";
  end;
  if rx[e].mode != RX_WAIT then
    rx[e].far_echo := w.echo;
  end;
end;

procedure rx_word(e : end_t; w : word_t);
var d : limit_t;
begin
  if w.kind = W_LRST then
    rx_lrst(e, w);
    rx[e].far_lrst := !w.up & rx[e].mode != RX_WAIT;
    return;
  end;
  rx[e].far_lrst := false;

  -- stale words before the first LRST after a receiver reset
  if rx[e].mode = RX_WAIT then
    return;
  end;
  rx[e].mode := RX_UP;

  switch w.kind
  case W_FRAME:
    rx_frame(e, w);
  case W_ACK:
    ack_push(e, false, seq_add(w.seq, 1));
  case W_NACK:
    ack_push(e, true, w.seq);
  case W_FCT:
    d := limit_diff(w.limit, rx[e].limit[w.vc]);
    assert d < LIMIT_MOD / 2 "credit limit went back";
    rx[e].limit[w.vc] := w.limit;
  end;
end;

-- ----------------------------------------------------------------------------
-- Transmitter
-- ----------------------------------------------------------------------------

procedure tx_clear(e : end_t);
begin
  -- unacknowledged frames are lost
  for s : seq_t do
    if seq_diff(s, tx[e].base) < outstanding(e) then
      lost[e][tx[e].slot[s].tag] := true;
    end;
    undefine tx[e].slot[s];
  end;
  tx[e].base := 0;
  tx[e].next := 0;
  tx[e].resend := 0;
  for v : vc_t do
    tx[e].started[v] := 0;
    -- the scheduler drops the rest of a cut packet
    tx[e].open[v] := O_IDLE;
    undefine tx[e].open_head[v];
  end;
end;

procedure tx_enter_reset(e : end_t; p : period_t);
begin
  tx_clear(e);
  ack_clear(e);
  tx[e].mode := TX_RESET;
  tx[e].period := p;
  tx[e].echo_sent := false;
  tx[e].known := false;
  undefine tx[e].far_period;
end;

procedure tx_free_to(e : end_t; b : seq_t);
begin
  assert seq_diff(b, tx[e].base) <= outstanding(e) "ACK or NACK outside the window";

  -- ownership: a slot is freed only once its frame has been delivered
  for s : seq_t do
    if seq_diff(s, tx[e].base) < seq_diff(b, tx[e].base) then
      assert tx[e].slot[s].tag < delivered[e] "slot freed before its frame was delivered";
      undefine tx[e].slot[s];
    end;
  end;
  if seq_diff(tx[e].resend, tx[e].base) < seq_diff(b, tx[e].base) then
    tx[e].resend := b;
  end;
  tx[e].base := b;
end;

-- words of another link period or outside the window are ignored
procedure tx_judge(e : end_t; w : ack_t);
begin
  if tx[e].mode != TX_UP | w.fence != tx[e].fences then
    return;
  end;
  if seq_diff(w.expected, tx[e].base) > outstanding(e) then
    return;
  end;

  tx_free_to(e, w.expected);
  if w.nack then
    tx[e].resend := w.expected;
  end;
end;

-- one sample of rx_state
procedure tx_sample(e : end_t);
var valid : boolean;
    echo : echo_t;
begin
  behind[e] := false;

  valid := rx[e].mode != RX_WAIT;
  if valid then
    echo := rx[e].far_echo;
  else
    echo := ECHO_NONE;
  end;

  switch tx[e].mode
  case TX_INIT:
    if echo != ECHO_NONE then
      tx_enter_reset(e, 1 - echo);
      tx[e].known := true;
    else
      tx_enter_reset(e, 0);
    end;

  case TX_UP:
    if tx[e].rx_reset | !valid
       | rx[e].fences != tx[e].fences
       | rx[e].far_period != tx[e].far_period
       | echo = ECHO_NONE then
      -- the far end or our receiver started a new link period, and the
      -- far end holds our old period or will hold it from words in flight
      tx_enter_reset(e, 1 - tx[e].period);
      tx[e].known := true;
    end;

  case TX_RESET:
    if valid & rx[e].far_period != tx[e].echo then
      tx[e].echo_sent := false;
    end;
    if !tx[e].known & echo != ECHO_NONE then
      -- the period was chosen blind, so an echo equal to it may be stale
      if echo = tx[e].period then
        tx_enter_reset(e, 1 - echo);
      end;
      tx[e].known := true;
    elsif tx[e].known & tx[e].echo_sent & echo = tx[e].period then
      tx[e].mode := TX_UP;
      tx[e].far_period := rx[e].far_period;
      rx[e].ack_due := true;
      for v : vc_t do
        rx[e].fct_due[v] := true;
      end;
    end;
  end;

  tx[e].rx_reset := false;
  tx[e].fences := rx[e].fences;
  if valid then
    tx[e].echo := rx[e].far_period;
  else
    tx[e].echo := ECHO_NONE;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

procedure rx_start(e : end_t);
begin
  undefine rx[e];
  rx[e].mode := RX_WAIT;
  rx[e].fences := 0;
  rx[e].far_lrst := false;
  rx_clear(e);

  -- a reset of either side empties the queue
  ack_clear(e);
end;

procedure tx_start(e : end_t);
begin
  undefine tx[e];
  tx[e].mode := TX_INIT;
  tx[e].base := 0;
  tx[e].next := 0;
  tx_clear(e);
  tx[e].fences := 0;
  tx[e].rx_reset := false;
  ack_clear(e);
end;

startstate
begin
  for e : end_t do
    made[e] := 0;
    packets[e] := 0;
    delivered[e] := 0;
    behind[e] := false;
    for t : tag_t do
      lost[e][t] := false;
    end;
    lane[e].fill := 0;
    undefine lane[e].word;
  end;
  for e : end_t do
    rx_start(e);
    tx_start(e);
  end;
  for e : end_t do
    resets[e] := 0;
  end;
  core_resets := 0;
  both_resets := 0;
  faults := 0;
end;

-- ----------------------------------------------------------------------------
-- Transmitter rules
-- ----------------------------------------------------------------------------

ruleset e : end_t do

  -- after its own reset sf_tx stays quiet for a round trip
  rule "sample rx_state"
    tx[e].mode != TX_INIT | quiet(e)
  ==>
  begin
    tx_sample(e);
  end;

  -- one word a cycle, so the queue never stalls
  rule "take ACK or NACK"
    acks[e].fill > 0
  ==>
  var w : ack_t;
  begin
    w := acks[e].word[0];
    ack_pop(e);
    tx_judge(e, w);
  end;

  -- a copy of the word just sent adds nothing
  rule "send LRST"
    tx[e].mode = TX_RESET & room(e)
    & !(lane[e].fill > 0
        & lane[e].word[lane[e].fill - 1].kind = W_LRST
        & !lane[e].word[lane[e].fill - 1].up
        & lane[e].word[lane[e].fill - 1].period = tx[e].period
        & lane[e].word[lane[e].fill - 1].echo = tx[e].echo)
  ==>
  var w : word_t;
  begin
    undefine w;
    w.kind := W_LRST;
    w.period := tx[e].period;
    w.echo := tx[e].echo;
    w.up := false;
    push(e, w);
    if tx[e].echo != ECHO_NONE then
      tx[e].echo_sent := true;
    end;
  end;

  -- the far end is still in RESET: repeat our echo, it may have been lost
  rule "send LRST when up"
    in_step(e) & rx[e].far_lrst & room(e)
    & !(lane[e].fill > 0 & lane[e].word[lane[e].fill - 1].kind = W_LRST)
  ==>
  var w : word_t;
  begin
    undefine w;
    w.kind := W_LRST;
    w.period := tx[e].period;
    w.echo := rx[e].far_period;
    w.up := true;
    push(e, w);
    rx[e].far_lrst := false;
  end;

  rule "send ACK"
    in_step(e) & rx[e].ack_due & room(e)
  ==>
  var w : word_t;
  begin
    undefine w;
    w.kind := W_ACK;
    w.seq := seq_add(rx[e].expected, SEQ_MOD - 1);
    push(e, w);
    rx[e].ack_due := false;
  end;

  rule "send NACK"
    in_step(e) & rx[e].nack_due & room(e)
  ==>
  var w : word_t;
  begin
    undefine w;
    w.kind := W_NACK;
    w.seq := rx[e].expected;
    push(e, w);
    rx[e].nack_due := false;
  end;

  ruleset v : vc_t do
    rule "send FCT"
      in_step(e) & rx[e].fct_due[v] & room(e)
    ==>
    var w : word_t;
    begin
      undefine w;
      w.kind := W_FCT;
      w.vc := v;
      w.limit := (CREDIT_WIN + rx[e].forwarded[v]) % LIMIT_MOD;
      push(e, w);
      rx[e].fct_due[v] := false;
    end;

    rule "send new frame"
      in_step(e) & room(e)
      & (e = 0 | v = 0)
      & tx[e].resend = tx[e].next
      & outstanding(e) < WINDOW
      & credit(e, v)
      & made[e] < TAGS
      & (tx[e].open[v] != O_IDLE | packets[e] < packet_budget(e))
    ==>
    var w : word_t;
        s : seq_t;
    begin
      undefine w;
      w.kind := W_FRAME;
      w.vc := v;
      w.seq := tx[e].next;
      w.bad := false;
      w.tag := made[e];
      switch tx[e].open[v]
      case O_CLOSE:
        w.part := P_CLOSE;
        tx[e].open[v] := O_IDLE;
      case O_OPEN:
        w.part := P_TAIL;
        w.head := tx[e].open_head[v];
        tx[e].open[v] := O_IDLE;
        undefine tx[e].open_head[v];
      case O_IDLE:
        packets[e] := packets[e] + 1;
        if packets[e] = packet_budget(e) then
          w.part := P_SINGLE;
        else
          w.part := P_HEAD;
          tx[e].open[v] := O_OPEN;
          tx[e].open_head[v] := made[e];
        end;
      end;
      made[e] := made[e] + 1;

      s := tx[e].next;
      tx[e].slot[s].vc := v;
      tx[e].slot[s].part := w.part;
      tx[e].slot[s].tag := w.tag;
      if w.part = P_TAIL then
        tx[e].slot[s].head := w.head;
      end;
      tx[e].next := seq_add(s, 1);
      tx[e].resend := tx[e].next;
      tx[e].started[v] := (tx[e].started[v] + 1) % LIMIT_MOD;
      push(e, w);
    end;
  end;

  rule "resend frame"
    tx[e].mode = TX_UP & room(e) & tx[e].resend != tx[e].next
  ==>
  var w : word_t;
      s : seq_t;
  begin
    s := tx[e].resend;
    undefine w;
    w.kind := W_FRAME;
    w.seq := s;
    w.bad := false;
    w.vc := tx[e].slot[s].vc;
    w.part := tx[e].slot[s].part;
    w.tag := tx[e].slot[s].tag;
    if w.part = P_TAIL then
      w.head := tx[e].slot[s].head;
    end;
    tx[e].resend := seq_add(s, 1);
    push(e, w);
  end;

  -- ACK and every FCT again every REFRESH_CYCLES, longer than the round trip
  rule "refresh"
    in_step(e) & lane[0].fill = 0 & lane[1].fill = 0 & acks[0].fill = 0 & acks[1].fill = 0
    & !rx[e].ack_due & !(exists v : vc_t do rx[e].fct_due[v] end)
  ==>
  begin
    rx[e].ack_due := true;
    for v : vc_t do
      rx[e].fct_due[v] := true;
    end;
  end;

  -- the time-out is longer than the round trip
  rule "time-out"
    tx[e].mode = TX_UP & tx[e].resend = tx[e].next & outstanding(e) > 0
    & lane[0].fill = 0 & lane[1].fill = 0 & acks[0].fill = 0 & acks[1].fill = 0
  ==>
  begin
    tx[e].resend := tx[e].base;
  end;

-- ----------------------------------------------------------------------------
-- Receiver rules
-- ----------------------------------------------------------------------------

  rule "receive word"
    lane[1 - e].fill > 0
  ==>
  var w : word_t;
  begin
    w := lane[1 - e].word[0];
    drop(1 - e, 0);
    if w.old then
      -- answers to it are older than the round trip too
      age(e);
      behind[e] := true;
    end;
    rx_word(e, w);
  end;

  ruleset v : vc_t do
    rule "forward frame"
      rx[e].held[v] > 0
    ==>
    begin
      rx[e].held[v] := rx[e].held[v] - 1;
      rx[e].forwarded[v] := (rx[e].forwarded[v] + 1) % LIMIT_MOD;
      rx[e].fct_due[v] := true;
    end;
  end;

-- ----------------------------------------------------------------------------
-- Faults
-- ----------------------------------------------------------------------------

  ruleset i : fill_t do
    rule "lose word"
      i < lane[e].fill & faults < FAULTS
    ==>
    begin
      faults := faults + 1;
      drop(e, i);
    end;

    rule "corrupt frame"
      i < lane[e].fill & faults < FAULTS
      & lane[e].word[i].kind = W_FRAME & !lane[e].word[i].bad
    ==>
    begin
      faults := faults + 1;
      lane[e].word[i].bad := true;
    end;
  end;

  rule "reset transmitter"
    resets[e] < reset_budget(e)
  ==>
  begin
    resets[e] := resets[e] + 1;
    tx_start(e);
    age(0);
    age(1);
    behind[1 - e] := true;
  end;

  rule "reset receiver"
    resets[e] < reset_budget(e)
  ==>
  begin
    resets[e] := resets[e] + 1;
    rx_start(e);
    -- seen by sf_tx through the side-up bit of the crossing
    tx[e].rx_reset := true;
  end;

end;

rule "reset both ends"
  both_resets < BOTH_RESETS
==>
begin
  both_resets := both_resets + 1;
  for e : end_t do
    rx_start(e);
    tx_start(e);
  end;
  age(0);
  age(1);
  for e : end_t do
    behind[e] := true;
  end;
end;

-- only the SPB has a core reset
rule "reset core"
  core_resets < CORE_RESETS
==>
begin
  core_resets := core_resets + 1;
  for v : vc_t do
    if tx[0].open[v] = O_OPEN then
      tx[0].open[v] := O_CLOSE;
      undefine tx[0].open_head[v];
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "window"
  forall e : end_t do
    outstanding(e) <= WINDOW
  end;

liveness "traffic completes"
  forall e : end_t do
    tx[e].mode = TX_UP
    & packets[e] = packet_budget(e)
    & (forall v : vc_t do tx[e].open[v] = O_IDLE end)
    & tx[e].base = tx[e].next
  end;
