const
  MOD: 4;
  SMLC_WINDOW: 3;
  DIE_WINDOW: 0;
  SEQ_MOD: 8;
  COPIES: 5;
  DATA_FLITS: 4;
  DEPTH: 2;
  ERRORS: 1;
  RESETS: 1;
  RETRIES: 1;
  STRICT_STOP: true;
  RESET_ECHO: true;
  PHY_DROP: false;
  SEND_STATUS: false;
  SHORT_PACKETS: false;
  COVERED_ACK_DROP: true;
  STALE_DROP: true;
  REPEAT_NOT_ACCEPTED: true;
  LATE_TIMEOUTS: 0;
  SLOW_ANSWERS: false;
  TAKE_LATE: true;
  RESPONSE_AT_SEND: true;
  STOPPED_REQUEST: true;
  SMLC: 0;
  DIE: 1;

type
  ackid_t: 0..MOD-1;
  seq_t: 0..SEQ_MOD-1;
  side_t: 0..1;
  epoch_t: 0..1;
  count_t: 0..MOD;
  copies_t: 0..COPIES;
  data_t: 0..DATA_FLITS;
  kind_t: enum { SHORT, LONG, DATA, CONTROL, BAD, BAD_LONG };
  symbol_t: enum { NONE, ACCEPTED, RETRY, NOT_ACCEPTED, STATUS,
                   LINK_RESPONSE, LINK_REQUEST, RESET_REQUEST };

  -- seq and epoch travel with a header for the checks only
  flit_r: record
    kind: kind_t;
    ackid: ackid_t;
    seq: seq_t;
    epoch: epoch_t;
    symbol: symbol_t;
    param: ackid_t;
  end;

  channel_r: record
    count: 0..DEPTH;
    flits: array [0..DEPTH-1] of flit_r;
  end;

  mode_t: enum { UP, WAIT, RESET_SENT, INIT_SENT };
  rx_mode_t: enum { NORMAL, RETRY_STOPPED, ERROR_STOPPED, INIT };

  side_r: record
    -- sender window
    mode: mode_t;
    oldest: ackid_t;
    oldest_seq: seq_t;
    epoch: epoch_t;
    count: count_t;
    next: count_t;
    long: array [0..MOD-1] of boolean;

    -- smlc's initialisation: a wait has expired since the link reset, the
    -- last one to expire waited for the link-response, and the die's reset
    -- copies have arrived
    restarted: boolean;
    response_expired: boolean;
    echo_seen: boolean;

    -- transmitter
    data_left: data_t;
    copies: copies_t;
    copies_symbol: symbol_t;
    copies_param: ackid_t;
    request_due: symbol_t;
    response_due: boolean;
    response_param: ackid_t;
    accepted_due: boolean;
    accepted_param: ackid_t;
    retry_due: boolean;
    retry_param: ackid_t;
    not_accepted_due: boolean;
    not_accepted_param: ackid_t;

    -- receiver
    rx_mode: rx_mode_t;
    expected: ackid_t;
    expected_seq: seq_t;
    frame_left: data_t;
    frame_bad: boolean;
    frame_ackid: ackid_t;
    frame_seq: seq_t;
    frame_epoch: epoch_t;
    run: copies_t;
    run_symbol: symbol_t;
    run_param: ackid_t;
  end;

var
  side: array [side_t] of side_r;
  channel: array [side_t] of channel_r;
  errors: 0..ERRORS;
  resets: 0..RESETS;
  retries: 0..RETRIES;
  late_timeouts: 0..LATE_TIMEOUTS;

  -- smlc's last flit ended its wait for a link-response, for the checks only
  wait_ended: boolean;

-- window arithmetic

function distance(low: ackid_t; high: ackid_t): 0..MOD-1;
begin
  return (high + MOD - low) % MOD;
end;

function window(s: side_t): count_t;
begin
  return s = SMLC ? SMLC_WINDOW : DIE_WINDOW;
end;

function no_packets(): boolean;
begin
  return SMLC_WINDOW + DIE_WINDOW = 0;
end;

function copy_symbol(s: symbol_t): boolean;
begin
  return s = LINK_REQUEST | s = LINK_RESPONSE | s = RESET_REQUEST;
end;

-- a timeout may fire while the answer is on its way, which stands for
-- TIMEOUT below the round trip
function late_answers(): boolean;
begin
  return LATE_TIMEOUTS > 0 | SLOW_ANSWERS;
end;

-- side s waits for an answer: its copies have left and none are due
function waiting(s: side_t): boolean;
begin
  return (side[s].mode = WAIT | side[s].mode = RESET_SENT | side[s].mode = INIT_SENT)
         & side[s].request_due = NONE & side[s].copies = 0;
end;

-- smlc's link-request (reset) has not yet reached the die
function reset_on_way(): boolean;
begin
  if side[SMLC].request_due = RESET_REQUEST then return true; endif;
  if side[SMLC].copies > 0 & side[SMLC].copies_symbol = RESET_REQUEST then return true; endif;
  for i: 0..DEPTH-1 do
    if i < channel[SMLC].count then
      if channel[SMLC].flits[i].kind = CONTROL & channel[SMLC].flits[i].symbol = RESET_REQUEST then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- the peer has nothing on its way that could answer side s, which
-- stands for TIMEOUT being longer than any round trip
function quiet(s: side_t): boolean;
begin
  alias peer: side[1 - s] do
    if channel[s].count != 0 then return false; endif;
    if side[s].data_left != 0 | side[s].copies != 0 then return false; endif;
    if peer.copies != 0 | peer.response_due | peer.request_due != NONE then return false; endif;
    if peer.accepted_due | peer.retry_due | peer.not_accepted_due then return false; endif;
    for i: 0..DEPTH-1 do
      if i < channel[1 - s].count then
        if channel[1 - s].flits[i].kind = CONTROL | channel[1 - s].flits[i].kind = SHORT
           | channel[1 - s].flits[i].kind = LONG then
          if channel[1 - s].flits[i].symbol != NONE then return false; endif;
        endif;
      endif;
    endfor;
  endalias;
  return true;
end;

-- channel

procedure push(s: side_t; f: flit_r);
begin
  assert channel[s].count < DEPTH "channel overflow";
  channel[s].flits[channel[s].count] := f;
  channel[s].count := channel[s].count + 1;
end;

procedure pop(s: side_t);
begin
  for i: 0..DEPTH-1 do
    if i + 1 < channel[s].count then
      channel[s].flits[i] := channel[s].flits[i + 1];
    endif;
  endfor;
  undefine channel[s].flits[channel[s].count - 1];
  channel[s].count := channel[s].count - 1;
end;

-- sender side

procedure free_window(s: side_t; n: count_t);
var gap: 0..SEQ_MOD-1;
begin
  alias w: side[s]; peer: side[1 - s] do
    -- a packet leaves the window only after the peer delivered it, which
    -- can be checked while the peer has not been reset since
    for i: 0..MOD-1 do
      if i < n & w.epoch = peer.epoch then
        gap := (peer.expected_seq + 2 * SEQ_MOD - w.oldest_seq - i) % SEQ_MOD;
        assert gap >= 1 & gap <= MOD "freed a packet that was never delivered";
      endif;
    endfor;
    for i: 0..MOD-1 do
      if i + n < w.count then
        w.long[i] := w.long[i + n];
      else
        undefine w.long[i];
      endif;
    endfor;
    w.oldest := (w.oldest + n) % MOD;
    w.oldest_seq := (w.oldest_seq + n) % SEQ_MOD;
    w.count := w.count - n;
    if w.next > n then w.next := w.next - n; else w.next := 0; endif;
  endalias;
end;

procedure clear_symbols(s: side_t);
begin
  alias w: side[s] do
    w.response_due := false;
    undefine w.response_param;
    w.accepted_due := false;
    undefine w.accepted_param;
    w.retry_due := false;
    undefine w.retry_param;
    w.not_accepted_due := false;
    undefine w.not_accepted_param;
    w.request_due := NONE;
    w.copies := 0;
    undefine w.copies_symbol;
    undefine w.copies_param;
  endalias;
end;

procedure clear_window(s: side_t);
begin
  alias w: side[s] do
    w.oldest := 0;
    w.oldest_seq := 0;
    w.count := 0;
    w.next := 0;
    undefine w.long;
  endalias;
end;

procedure clear_frame(s: side_t);
begin
  alias w: side[s] do
    w.frame_left := 0;
    undefine w.frame_bad;
    undefine w.frame_ackid;
    undefine w.frame_seq;
    undefine w.frame_epoch;
  endalias;
end;

-- smlc's link comes up after a reset; reset copies that have started still leave
procedure come_up(s: side_t);
begin
  alias w: side[s] do
    w.mode := UP;
    w.request_due := NONE;
    w.rx_mode := NORMAL;
    w.expected := 0;
    w.expected_seq := 0;
  endalias;
end;

procedure clear_run(s: side_t);
begin
  side[s].run := 0;
  undefine side[s].run_symbol;
  undefine side[s].run_param;
end;

-- side s acts on a packet-level symbol from its peer; with late answers a
-- symbol may name a packet already freed, which smlc ignores
procedure act_symbol(s: side_t; sym: symbol_t; n: ackid_t);
var d: 0..MOD-1;
begin
  alias w: side[s] do
    d := distance(w.oldest, n);
    switch sym
    case ACCEPTED:
      assert late_answers() | d < w.count "packet-accepted for a packet not in the window";
      if d < w.count then free_window(s, d + 1); endif;
    case RETRY:
      if w.mode = UP then
        assert late_answers() | d < w.count "packet-retry for a packet not in the window";
        if d < w.count then
          free_window(s, d);
          w.next := 0;
        endif;
      endif;
    case NOT_ACCEPTED:
      assert late_answers() | d <= w.count "packet-not-accepted outside the window";
      if w.mode = UP then
        w.mode := WAIT;
        w.request_due := LINK_REQUEST;
      endif;
    case STATUS:
      assert late_answers() | d <= w.count "status outside the window";
    else
      error "symbol without a packet-level action";
    endswitch;
  endalias;
end;

procedure die_reset();
begin
  alias w: side[DIE] do
    clear_window(DIE);
    clear_symbols(DIE);
    w.mode := UP;
    w.epoch := side[SMLC].epoch;
    w.rx_mode := NORMAL;
    w.expected := 0;
    w.expected_seq := 0;
    clear_frame(DIE);
    if RESET_ECHO then
      w.request_due := RESET_REQUEST;
    endif;
  endalias;
end;

-- the fifth identical copy of a link-request or link-response
procedure act_run(s: side_t; sym: symbol_t; n: ackid_t);
var d: 0..MOD-1;
    late: boolean;
begin
  alias w: side[s] do
    late := s = SMLC & !waiting(s);
    cover "reset copies taken after their wait expired"
      !late_answers() | !TAKE_LATE | (late & sym = RESET_REQUEST & w.mode = RESET_SENT & w.restarted);
    cover "link-response taken after its wait expired"
      !late_answers() | !TAKE_LATE | (late & sym = LINK_RESPONSE & w.mode = WAIT & distance(w.oldest, n) <= w.count);
    cover "link-response of initialisation taken after its wait expired"
      !late_answers() | !TAKE_LATE | RESETS = 0
      | (late & sym = LINK_RESPONSE & w.mode = RESET_SENT & w.echo_seen & w.response_expired);
    cover "answer ignored once up"
      !late_answers() | !TAKE_LATE | (s = SMLC & w.mode = UP & (sym = LINK_RESPONSE | sym = RESET_REQUEST));
    switch sym
    case LINK_REQUEST:
      -- the link-response replaces any retry or not-accepted still waiting
      if w.rx_mode != INIT then
        w.response_due := true;
        w.response_param := w.expected;
        w.rx_mode := NORMAL;
        if STALE_DROP then
          w.retry_due := false;
          undefine w.retry_param;
          w.not_accepted_due := false;
          undefine w.not_accepted_param;
        endif;
      endif;
    -- smlc takes the die's reset copies while it waits for them and, after
    -- a wait has expired, also late; late copies that follow an expired
    -- wait for the link-response stand for it, as do copies while it waits.
    -- An answer during its own copies stands for one that the die acted on
    -- early, which takes longer than the copies in the block.
    case RESET_REQUEST:
      if s = DIE then
        die_reset();
      else
        if w.mode = RESET_SENT | w.mode = INIT_SENT then w.echo_seen := true; endif;
        if w.mode = RESET_SENT & (waiting(s) | w.copies > 0 | (TAKE_LATE & w.restarted)) then
          if late & w.response_expired then
            come_up(s);
          else
            w.mode := INIT_SENT;
            w.request_due := LINK_REQUEST;
          endif;
        elsif w.mode = INIT_SENT & waiting(s) then
          come_up(s);
        elsif !late_answers() then
          error "reset echo that no reset asked for";
        endif;
      endif;

    -- smlc takes a link-response in recovery at any time, whichever
    -- link-request it answers, and cancels a link-request not yet started;
    -- without TAKE_LATE it takes one only while the wait runs
    case LINK_RESPONSE:
      if !TAKE_LATE & late & w.mode != UP then
        -- dropped
      else
        switch w.mode
        case WAIT:
          d := distance(w.oldest, n);
          if d <= w.count then
            free_window(s, d);
            w.next := 0;
            w.mode := UP;
            w.request_due := NONE;
            if s = SMLC then wait_ended := true; endif;
            -- the die runs again, so it can act on the refusal now
            if s = SMLC & STOPPED_REQUEST & w.rx_mode = ERROR_STOPPED then
              w.not_accepted_due := true;
              w.not_accepted_param := w.expected;
            endif;
          elsif !late_answers() then
            error "link-response outside the window";
          endif;
        case INIT_SENT:
          if s = SMLC & late & w.copies = 0 then
            -- not awaited before the link-request (input-status) has left
          elsif n = 0 then
            come_up(s);
          elsif RESET_ECHO then
            error "link-response after a reset with a nonzero ackID";
          endif;
        case RESET_SENT:
          if s = SMLC & w.echo_seen & (waiting(s) | w.copies > 0 | (TAKE_LATE & w.restarted)) then
            if late & w.response_expired then
              if n = 0 then
                come_up(s);
              elsif RESET_ECHO then
                error "link-response after a reset with a nonzero ackID";
              endif;
            else
              w.mode := INIT_SENT;
              w.request_due := LINK_REQUEST;
            endif;
          endif;
        case UP:
          if !late_answers() then
            error "link-response that no link-request asked for";
          endif;
        endswitch;
      endif;
    else
      error "run of a symbol that is not sent in copies";
    endswitch;
  endalias;
end;

procedure track_run(s: side_t; sym: symbol_t; n: ackid_t; genuine: boolean);
begin
  alias w: side[s] do
    if w.run > 0 & w.run_symbol = sym & w.run_param = n then
      w.run := w.run + 1;
    else
      w.run := 1;
      w.run_symbol := sym;
      w.run_param := n;
    endif;
    cover "data flit counted in a run" no_packets() | !genuine;
    if w.run = COPIES then
      assert genuine "data flit completed a run of copies";
      clear_run(s);
      act_run(s, sym, n);
    endif;
  endalias;
end;

-- receiver side

procedure rx_error(s: side_t);
begin
  alias w: side[s] do
    if w.rx_mode = NORMAL | w.rx_mode = RETRY_STOPPED then
      w.rx_mode := ERROR_STOPPED;
      w.not_accepted_due := true;
      w.not_accepted_param := w.expected;
      if STALE_DROP then
        w.retry_due := false;
        undefine w.retry_param;
      endif;
    endif;
    clear_frame(s);
  endalias;
end;

procedure rx_packet(s: side_t; a: ackid_t; q: seq_t; e: epoch_t; full: boolean);
begin
  alias w: side[s] do
    if a != w.expected then
      if w.rx_mode = NORMAL then
        rx_error(s);
      endif;
    elsif full then
      retries := retries + 1;
      w.rx_mode := RETRY_STOPPED;
      w.retry_due := true;
      w.retry_param := w.expected;
    else
      assert e = w.epoch "stale packet delivered";
      assert q = w.expected_seq "packet delivered twice or out of order";
      w.rx_mode := NORMAL;
      w.expected := (w.expected + 1) % MOD;
      w.expected_seq := (w.expected_seq + 1) % SEQ_MOD;
      w.accepted_due := true;
      w.accepted_param := a;
    endif;
  endalias;
end;

-- transmitter procedures

procedure take_symbol(s: side_t; var f: flit_r);
begin
  alias w: side[s] do
    if w.not_accepted_due then
      f.symbol := NOT_ACCEPTED;
      f.param := w.not_accepted_param;
      w.not_accepted_due := false;
      undefine w.not_accepted_param;
    elsif w.retry_due then
      -- a retry acknowledges every packet before it, so a waiting
      -- acceptance is dropped rather than sent after it
      f.symbol := RETRY;
      f.param := w.retry_param;
      w.retry_due := false;
      undefine w.retry_param;
      if COVERED_ACK_DROP then
        w.accepted_due := false;
        undefine w.accepted_param;
      endif;
    elsif w.accepted_due then
      f.symbol := ACCEPTED;
      f.param := w.accepted_param;
      w.accepted_due := false;
      undefine w.accepted_param;
    else
      f.symbol := NONE;
    endif;
  endalias;
end;

function symbol_waits(s: side_t): boolean;
begin
  return side[s].not_accepted_due | side[s].retry_due | side[s].accepted_due;
end;

function tx_free(s: side_t): boolean;
begin
  return channel[s].count < DEPTH & side[s].data_left = 0 & side[s].copies = 0;
end;

-- start

procedure init_side(s: side_t);
begin
  alias w: side[s] do
    w.mode := UP;
    clear_window(s);
    w.epoch := 0;
    w.data_left := 0;
    clear_symbols(s);
    w.rx_mode := NORMAL;
    w.expected := 0;
    w.expected_seq := 0;
    clear_frame(s);
    clear_run(s);
    w.restarted := false;
    w.response_expired := false;
    w.echo_seen := false;
  endalias;
end;

startstate
begin
  for s: side_t do
    init_side(s);
    channel[s].count := 0;
    undefine channel[s].flits;
  endfor;
  errors := 0;
  resets := 0;
  retries := 0;
  late_timeouts := 0;
  wait_ended := false;
end;

-- transmit rules

ruleset s: side_t do

  rule "send data flit"
    channel[s].count < DEPTH & side[s].data_left > 0
  ==>
  var f: flit_r;
  begin
    undefine f;
    f.kind := DATA;
    push(s, f);
    side[s].data_left := side[s].data_left - 1;
  end;

  rule "send copy"
    channel[s].count < DEPTH & side[s].data_left = 0 & side[s].copies > 0
  ==>
  var f: flit_r;
  begin
    alias w: side[s] do
      undefine f;
      f.kind := CONTROL;
      f.symbol := w.copies_symbol;
      f.param := w.copies_param;
      push(s, f);
      w.copies := w.copies - 1;
      if w.copies = 0 then
        if s = SMLC & w.copies_symbol = RESET_REQUEST & !RESET_ECHO then
          w.mode := INIT_SENT;
          w.request_due := LINK_REQUEST;
        endif;
        undefine w.copies_symbol;
        undefine w.copies_param;
      endif;
    endalias;
  end;

  rule "start link-response copies"
    tx_free(s) & side[s].response_due
  ==>
  var f: flit_r;
  begin
    alias w: side[s] do
      undefine f;
      f.kind := CONTROL;
      f.symbol := LINK_RESPONSE;
      f.param := RESPONSE_AT_SEND ? w.expected : w.response_param;
      push(s, f);
      w.copies := COPIES - 1;
      w.copies_symbol := LINK_RESPONSE;
      w.copies_param := f.param;
      w.response_due := false;
      undefine w.response_param;
      if COVERED_ACK_DROP then
        w.accepted_due := false;
        undefine w.accepted_param;
      endif;
    endalias;
  end;

  rule "start link-request copies"
    tx_free(s) & !side[s].response_due & side[s].request_due != NONE
  ==>
  var f: flit_r;
  begin
    alias w: side[s] do
      undefine f;
      f.kind := CONTROL;
      f.symbol := w.request_due;
      f.param := 0;
      push(s, f);
      w.copies := COPIES - 1;
      w.copies_symbol := w.request_due;
      w.copies_param := 0;
      w.request_due := NONE;
    endalias;
  end;

  rule "send control flit"
    tx_free(s) & symbol_waits(s)
  ==>
  var f: flit_r;
  begin
    undefine f;
    f.kind := CONTROL;
    take_symbol(s, f);
    push(s, f);
  end;

  rule "send status"
    SEND_STATUS & tx_free(s) & !symbol_waits(s)
    & !side[s].response_due & side[s].request_due = NONE
    & side[s].rx_mode != INIT
  ==>
  var f: flit_r;
  begin
    undefine f;
    f.kind := CONTROL;
    f.symbol := STATUS;
    f.param := side[s].expected;
    push(s, f);
  end;

  -- the die sends nothing new while smlc initialises or its reset copies
  -- are on their way, as it has no request then
  ruleset long: boolean do
    rule "send packet"
      tx_free(s) & side[s].mode = UP
      & !side[s].response_due & side[s].request_due = NONE
      & (side[s].next < side[s].count
         ? side[s].long[side[s].next] = long
         : side[s].count < window(s)
           & (long | SHORT_PACKETS)
           & (s = SMLC | (side[SMLC].mode != RESET_SENT & side[SMLC].mode != INIT_SENT & !reset_on_way())))
    ==>
    var f: flit_r;
    begin
      alias w: side[s] do
        if w.next = w.count then
          w.long[w.count] := long;
          w.count := w.count + 1;
        endif;
        undefine f;
        f.kind := long ? LONG : SHORT;
        f.ackid := (w.oldest + w.next) % MOD;
        f.seq := (w.oldest_seq + w.next) % SEQ_MOD;
        f.epoch := w.epoch;
        take_symbol(s, f);
        push(s, f);
        w.next := w.next + 1;
        if long then w.data_left := DATA_FLITS; endif;
      endalias;
    end;
  endruleset;

  -- a stopped receiver repeats packet-not-accepted in place of its status
  -- symbol, as the first one may have been lost or ignored
  rule "repeat packet-not-accepted"
    REPEAT_NOT_ACCEPTED
    & side[s].rx_mode = ERROR_STOPPED & !side[s].not_accepted_due
    & tx_free(s) & channel[s].count = 0
  ==>
  begin
    side[s].not_accepted_due := true;
    side[s].not_accepted_param := side[s].expected;
  end;

  -- A budget of smlc's timeouts may fire while the answer is on its way.
  -- With slow answers each of its waits expires before the answer arrives.
  rule "timeout"
    (quiet(s)
     | (s = SMLC & side[s].copies = 0 & side[s].data_left = 0
        & (late_timeouts < LATE_TIMEOUTS | (SLOW_ANSWERS & side[s].mode != UP))))
    & ((side[s].mode = UP & side[s].count > 0)
       | ((side[s].mode = WAIT | side[s].mode = RESET_SENT | side[s].mode = INIT_SENT)
          & side[s].request_due = NONE))
  ==>
  begin
    if !quiet(s) & !(SLOW_ANSWERS & side[s].mode != UP) then
      late_timeouts := late_timeouts + 1;
    endif;
    alias w: side[s] do
      if w.mode = RESET_SENT | w.mode = INIT_SENT then
        w.restarted := true;
        w.response_expired := w.mode = INIT_SENT;
        w.mode := RESET_SENT;
        w.request_due := RESET_REQUEST;
      else
        w.mode := WAIT;
        w.request_due := LINK_REQUEST;
      endif;
    endalias;
  end;

endruleset;

-- smlc sends link-request when its receiver stays error-stopped and the die
-- sends none, as two stopped receivers with nothing outstanding only refuse
-- each other. It waits until its refusal has left.
rule "link-request from a stopped receiver"
  STOPPED_REQUEST & quiet(SMLC)
  & side[SMLC].rx_mode = ERROR_STOPPED & !side[SMLC].not_accepted_due
  & side[SMLC].mode = UP & side[SMLC].request_due = NONE
==>
begin
  side[SMLC].mode := WAIT;
  side[SMLC].request_due := LINK_REQUEST;
end;

-- receive rules

procedure receive(s: side_t; look: symbol_t; n: ackid_t; full: boolean);
var f: flit_r;
    follows_response: boolean;
    answered: boolean;
begin
  f := channel[1 - s].flits[0];
  pop(1 - s);
  follows_response := s = SMLC & wait_ended;
  if s = SMLC then wait_ended := false; endif;
  alias w: side[s] do

    -- inside a packet
    if w.frame_left > 0 then
      clear_run(s);
      if f.kind != DATA then w.frame_bad := true; endif;
      w.frame_left := w.frame_left - 1;
      if w.frame_left = 0 then
        if w.frame_bad then
          rx_error(s);
        else
          rx_packet(s, w.frame_ackid, w.frame_seq, w.frame_epoch, full);
          clear_frame(s);
        endif;
      endif;

    -- aligned and running
    elsif w.rx_mode = NORMAL | w.rx_mode = RETRY_STOPPED then
      switch f.kind
      case DATA:
        error "data flit taken at a packet boundary";
      case BAD:
        clear_run(s);
        rx_error(s);
      case BAD_LONG:
        clear_run(s);
        w.frame_left := DATA_FLITS;
        w.frame_bad := true;
      case SHORT:
        clear_run(s);
        if f.symbol != NONE then act_symbol(s, f.symbol, f.param); endif;
        rx_packet(s, f.ackid, f.seq, f.epoch, full);
      case LONG:
        clear_run(s);
        if f.symbol != NONE then act_symbol(s, f.symbol, f.param); endif;
        w.frame_left := DATA_FLITS;
        w.frame_bad := false;
        w.frame_ackid := f.ackid;
        w.frame_seq := f.seq;
        w.frame_epoch := f.epoch;
      case CONTROL:
        if copy_symbol(f.symbol) then
          track_run(s, f.symbol, f.param, true);
        else
          clear_run(s);
          if f.symbol != NONE then act_symbol(s, f.symbol, f.param); endif;
        endif;
      endswitch;

    -- stopped: every flit is judged alone
    else
      switch f.kind
      case CONTROL:
        if copy_symbol(f.symbol) then
          track_run(s, f.symbol, f.param, true);
        else
          clear_run(s);
          if !STRICT_STOP & w.rx_mode = ERROR_STOPPED & f.symbol != NONE then
            act_symbol(s, f.symbol, f.param);
          endif;
        endif;
      case DATA:
        if copy_symbol(look) then
          track_run(s, look, n, false);
        else
          clear_run(s);
          if look != NONE & w.rx_mode = ERROR_STOPPED then
            error "data flit acted on as a control flit";
          endif;
        endif;
      else
        clear_run(s);
      endswitch;
    endif;

    -- the fifth link-response copy ends the wait, so a refusal in the very
    -- next flit is answered with a new link-request. Reaching it takes two
    -- events, one that starts the wait and a fault after it.
    answered := false;
    if follows_response & (f.kind = CONTROL | f.kind = SHORT | f.kind = LONG) then
      answered := f.symbol = NOT_ACCEPTED & w.mode = WAIT & w.request_due = LINK_REQUEST;
    endif;
    cover "refusal right after the link-response answered" ERRORS + RETRIES < 2 | answered;

  endalias;
end;

function stopped_data(s: side_t): boolean;
begin
  return channel[1 - s].flits[0].kind = DATA & side[s].frame_left = 0
         & (side[s].rx_mode = ERROR_STOPPED | side[s].rx_mode = INIT);
end;

-- a packet check comes with this flit
function checks_packet(s: side_t): boolean;
begin
  return (side[s].rx_mode = NORMAL | side[s].rx_mode = RETRY_STOPPED)
         & (side[s].frame_left = 0 ? channel[1 - s].flits[0].kind = SHORT
            : side[s].frame_left = 1 & !side[s].frame_bad
              & channel[1 - s].flits[0].kind = DATA);
end;

-- with slow answers nothing reaches smlc while its wait runs
function held_back(s: side_t): boolean;
begin
  return SLOW_ANSWERS & s = SMLC & waiting(SMLC);
end;

ruleset s: side_t do
  rule "receive flit"
    channel[1 - s].count > 0 & !held_back(s)
  ==>
  begin
    receive(s, NONE, 0, false);
  end;

  rule "receive packet without a free buffer"
    channel[1 - s].count > 0 & retries < RETRIES & checks_packet(s) & !held_back(s)
  ==>
  begin
    receive(s, NONE, 0, true);
  end;
endruleset;

-- data can look like any control flit to a receiver that lost framing
ruleset s: side_t; look: symbol_t; n: ackid_t do
  rule "receive data flit shaped as a control flit"
    channel[1 - s].count > 0 & stopped_data(s) & !held_back(s)
    & (copy_symbol(look) | (!STRICT_STOP & look != NONE))
    & (n = 0 | look = LINK_RESPONSE | look = ACCEPTED | look = RETRY
       | look = NOT_ACCEPTED | look = STATUS)
  ==>
  begin
    receive(s, look, n, false);
  end;
endruleset;

-- faults

ruleset s: side_t do
  -- a corrupted flit may look like a header with data behind it
  ruleset bad: kind_t do
    rule "corrupt flit"
      (bad = BAD | bad = BAD_LONG)
      & errors < ERRORS & channel[s].count > 0
      & channel[s].flits[0].kind != BAD & channel[s].flits[0].kind != BAD_LONG
    ==>
    begin
      undefine channel[s].flits[0];
      channel[s].flits[0].kind := bad;
      errors := errors + 1;
    end;
  endruleset;

  rule "lose header symbol"
    errors < ERRORS & channel[s].count > 0
    & (channel[s].flits[0].kind = SHORT | channel[s].flits[0].kind = LONG)
    & channel[s].flits[0].symbol != NONE
  ==>
  begin
    channel[s].flits[0].symbol := NONE;
    undefine channel[s].flits[0].param;
    errors := errors + 1;
  end;

  rule "drop flit"
    PHY_DROP & errors < ERRORS & channel[s].count > 0
  ==>
  begin
    pop(s);
    errors := errors + 1;
  end;
endruleset;

rule "smlc link reset"
  resets < RESETS
==>
begin
  alias w: side[SMLC] do
    clear_window(SMLC);
    clear_symbols(SMLC);
    w.data_left := 0;
    w.mode := RESET_SENT;
    w.epoch := (w.epoch + 1) % 2;
    w.request_due := RESET_REQUEST;
    w.restarted := false;
    w.response_expired := false;
    w.echo_seen := false;
    w.rx_mode := INIT;
    w.expected := 0;
    w.expected_seq := 0;
    clear_frame(SMLC);
    clear_run(SMLC);
  endalias;
  resets := resets + 1;
end;

-- properties

invariant "window within its limit"
  forall s: side_t do side[s].count <= window(s) & side[s].next <= side[s].count endforall;

invariant "receiver stays within the sender window"
  forall s: side_t do
    (side[s].epoch = side[1 - s].epoch & side[s].mode = UP & side[1 - s].rx_mode != INIT)
    -> distance(side[s].oldest, side[1 - s].expected) <= side[s].count
  endforall;

liveness "link drains"
  forall s: side_t do
    side[s].mode = UP & side[s].count = 0 & channel[s].count = 0
    & side[s].rx_mode = NORMAL & side[s].data_left = 0 & side[s].copies = 0
  endforall;

cover "window full"
  no_packets() | exists s: side_t do window(s) > 0 & side[s].count = window(s) endexists;

cover "receiver stopped with a packet in flight"
  ERRORS = 0 | no_packets()
  | exists s: side_t do
      side[s].rx_mode = ERROR_STOPPED & side[1 - s].count > 0
    endexists;

cover "both receivers stopped with nothing outstanding"
  ERRORS < 2
  | forall s: side_t do
      side[s].rx_mode = ERROR_STOPPED & side[s].mode = UP & side[s].count = 0
    endforall;

cover "receiver retry-stopped"
  RETRIES = 0 | side[DIE].rx_mode = RETRY_STOPPED | side[SMLC].rx_mode = RETRY_STOPPED;

cover "link reset behind a cut packet"
  RESETS = 0 | SMLC_WINDOW = 0
  | (side[SMLC].mode = RESET_SENT & channel[SMLC].count > 0 & channel[SMLC].flits[0].kind = DATA);

cover "smlc back up after a link reset"
  RESETS = 0 | (resets = RESETS & side[SMLC].mode = UP & side[SMLC].epoch = side[DIE].epoch);

