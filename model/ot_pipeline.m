const
  ENTRIES: 4;
  IDS: 2;
  WRITE_IDS: 0;
  ROB_LINES: 2;
  RETIRE_MASK: true;
  PREVIOUS_LINE: true;
  TAIL_CLEAR: true;
  PREVIOUS_TAIL: true;
  RESERVE: true;
  DIE_CHAIN: true;
  COPY_ENGINE: false;

type
  tag_t: 0..ENTRIES-1;
  id_t: 0..IDS-1;
  line_t: 0..ROB_LINES-1;
  kind_t: enum { READ, WRITE };
  die_state_t: enum { IDLE, WAITING, SENT };

  entry_r: record
    valid: boolean;
    kind: kind_t;
    id: id_t;
    head: boolean;
    tail: boolean;
    chained: boolean;
    pred: tag_t;
    behind: boolean;
    picked: boolean;
    data: boolean;
    arrived: boolean;
    retired: boolean;
    rob: line_t;
    -- checks only
    ahead: boolean;
    ahead_tag: tag_t;
    read_seen: boolean;
  end;

  -- a line between its compare and its write
  stage_r: record
    valid: boolean;
    kind: kind_t;
    id: id_t;
    tag: tag_t;
    match: array [tag_t] of boolean;
    ahead: boolean;
    ahead_tag: tag_t;
  end;

  index_r: record
    valid: boolean;
    tag: tag_t;
  end;

  die_r: record
    state: die_state_t;
    bound: boolean;
    pred: tag_t;
  end;

  rob_r: record
    held: boolean;
    tag: tag_t;
  end;

var
  entry: array [tag_t] of entry_r;
  compared: stage_r;
  retire_now: index_r;
  retire_last: index_r;
  head_hit: array [tag_t] of boolean;
  die: array [tag_t] of die_r;
  inbound: array [0..ENTRIES-1] of tag_t;
  inbound_count: 0..ENTRIES;
  rob: array [line_t] of rob_r;
  newest: array [kind_t] of array [id_t] of index_r;

-- registered allocation outputs, seen from the state of the last edge

function tag_free(t: tag_t): boolean;
begin
  return !entry[t].valid & !(compared.valid & compared.tag = t);
end;

function kind_count(k: kind_t): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for t: tag_t do
    if entry[t].valid & entry[t].kind = k then n := n + 1; endif;
  endfor;
  if compared.valid & compared.kind = k then n := n + 1; endif;
  return n;
end;

function alloc_ready(k: kind_t): boolean;
begin
  if k = WRITE & WRITE_IDS = 0 then return false; endif;
  if RESERVE & kind_count(k) >= ENTRIES - 1 then return false; endif;
  return exists t: tag_t do tag_free(t) endexists;
end;

-- axi_if takes the tag offered at the last edge
function alloc_tag(): tag_t;
begin
  for t: tag_t do
    if tag_free(t) then return t; endif;
  endfor;
  error "no free tag";
  return 0;
end;

function same_line(t: tag_t; k: kind_t; i: id_t): boolean;
begin
  return entry[t].valid & entry[t].kind = k & entry[t].id = i;
end;

function retirable(t: tag_t): boolean;
begin
  return entry[t].valid & entry[t].head & entry[t].arrived & !entry[t].retired;
end;

function free_rob(): boolean;
begin
  return exists l: line_t do !rob[l].held endexists;
end;

-- start

startstate
begin
  for t: tag_t do
    entry[t].valid := false;
    undefine entry[t].kind;
    undefine entry[t].id;
    undefine entry[t].head;
    undefine entry[t].tail;
    undefine entry[t].chained;
    undefine entry[t].pred;
    undefine entry[t].behind;
    undefine entry[t].picked;
    undefine entry[t].data;
    undefine entry[t].arrived;
    undefine entry[t].retired;
    undefine entry[t].rob;
    undefine entry[t].ahead;
    undefine entry[t].ahead_tag;
    undefine entry[t].read_seen;
    head_hit[t] := false;
    die[t].state := IDLE;
    die[t].bound := false;
    undefine die[t].pred;
  endfor;
  compared.valid := false;
  undefine compared.kind;
  undefine compared.id;
  undefine compared.tag;
  undefine compared.match;
  undefine compared.ahead;
  undefine compared.ahead_tag;
  for k: kind_t do for i: id_t do
    newest[k][i].valid := false;
    undefine newest[k][i].tag;
  endfor; endfor;
  retire_now.valid := false;
  undefine retire_now.tag;
  retire_last.valid := false;
  undefine retire_last.tag;
  undefine inbound;
  inbound_count := 0;
  for l: line_t do
    rob[l].held := false;
    undefine rob[l].tag;
  endfor;
end;

-- one link_clk cycle: an allocation from axi_if or none, and a retirement
-- picked by resp or none; every register moves at the edge

procedure cycle(allocate: boolean; kind: kind_t; id: id_t; tag: tag_t;
                retiring: boolean; retire: tag_t);
var
  next: array [tag_t] of entry_r;
  stage: stage_r;
  masked: array [tag_t] of boolean;
  found: boolean;
  pred: tag_t;
  hits: 0..ENTRIES;
  hit: array [tag_t] of boolean;
begin
  next := entry;
  undefine stage;
  stage.valid := false;

  -- allocation compare against the visible entries
  if allocate then
    assert !entry[tag].valid & !(compared.valid & compared.tag = tag) "tag taken twice";
    stage.valid := true;
    stage.kind := kind;
    stage.id := id;
    stage.tag := tag;
    for t: tag_t do
      stage.match[t] := entry[t].valid & entry[t].tail
                        & entry[t].kind = kind & entry[t].id = id;
      if TAIL_CLEAR & stage.match[t] then next[t].tail := false; endif;
    endfor;
    stage.ahead := newest[kind][id].valid;
    if stage.ahead then stage.ahead_tag := newest[kind][id].tag; else undefine stage.ahead_tag; endif;
    newest[kind][id].valid := true;
    newest[kind][id].tag := tag;

    -- the line of the last cycle is not visible yet
    if compared.valid & compared.kind = kind & compared.id = id then
      if PREVIOUS_LINE then
        cover "line takes the line of the last cycle as tail" true;
        assert forall t: tag_t do !stage.match[t] endforall "previous line and a visible tail both match";
        for t: tag_t do stage.match[t] := (t = compared.tag); endfor;
      endif;
    endif;
  endif;

  -- encode and write the line compared in the last cycle
  if compared.valid then
    found := false;
    hits := 0;
    undefine pred;
    for t: tag_t do
      masked[t] := compared.match[t];
      if masked[t] & ((retire_now.valid & retire_now.tag = t)
                      | (retire_last.valid & retire_last.tag = t)) then
        cover "tail match on a retiring line" true;
        if RETIRE_MASK then masked[t] := false; endif;
      endif;
      if masked[t] then
        found := true;
        pred := t;
        hits := hits + 1;
      endif;
    endfor;
    assert hits <= 1 "two tails matched one line";
    alias e: next[compared.tag] do
      e.valid := true;
      e.kind := compared.kind;
      e.id := compared.id;
      e.head := !found;
      e.tail := !(PREVIOUS_TAIL & stage.valid & stage.kind = compared.kind
                  & stage.id = compared.id);
      e.chained := found;
      if found then e.pred := pred; else undefine e.pred; endif;
      if found then e.behind := next[pred].valid & !next[pred].picked; else e.behind := false; endif;
      e.picked := false;
      e.data := compared.kind = READ;
      e.arrived := false;
      e.retired := false;
      undefine e.rob;
      e.ahead := compared.ahead;
      if e.ahead then e.ahead_tag := compared.ahead_tag; else undefine e.ahead_tag; endif;
      if COPY_ENGINE & compared.kind = WRITE then e.read_seen := false; else undefine e.read_seen; endif;
    endalias;
  endif;

  -- head flags from the compare of the last cycle
  for t: tag_t do
    if head_hit[t] & next[t].valid then next[t].head := true; endif;
  endfor;

  -- predecessor compare against the registered retiring index
  for t: tag_t do
    hit[t] := retire_now.valid & entry[t].valid & !entry[t].head
              & entry[t].chained & entry[t].pred = retire_now.tag;
  endfor;
  if retire_now.valid then
    alias e: next[retire_now.tag] do
      e.valid := false;
      undefine e.kind;
      undefine e.id;
      undefine e.head;
      undefine e.tail;
      undefine e.chained;
      undefine e.pred;
      undefine e.behind;
      undefine e.picked;
      undefine e.data;
      undefine e.arrived;
      undefine e.retired;
      undefine e.rob;
      undefine e.ahead;
      undefine e.ahead_tag;
      undefine e.read_seen;
    endalias;
  endif;

  -- resp retires one line a cycle
  if retiring then
    alias e: entry[retire] do
      assert !e.ahead "line retired ahead of an older line of its ID";
      if e.kind = READ then
        assert rob[e.rob].held & rob[e.rob].tag = retire "read data from a line it does not hold";
        rob[e.rob].held := false;
        undefine rob[e.rob].tag;
        if COPY_ENGINE then
          for t: tag_t do
            if next[t].valid & next[t].kind = WRITE then next[t].read_seen := true; endif;
          endfor;
        endif;
      endif;
    endalias;
    next[retire].retired := true;
    for t: tag_t do
      if next[t].valid & next[t].ahead & next[t].ahead_tag = retire then
        next[t].ahead := false;
        undefine next[t].ahead_tag;
      endif;
    endfor;
    if stage.valid & stage.ahead & stage.ahead_tag = retire then
      stage.ahead := false;
      undefine stage.ahead_tag;
    endif;
    alias n: newest[entry[retire].kind][entry[retire].id] do
      if n.valid & n.tag = retire then
        n.valid := false;
        undefine n.tag;
      endif;
    endalias;
  endif;

  -- edge
  entry := next;
  head_hit := hit;
  retire_last := retire_now;
  if retiring then
    retire_now.valid := true;
    retire_now.tag := retire;
  else
    retire_now.valid := false;
    undefine retire_now.tag;
  endif;
  compared := stage;
end;

rule "cycle"
  true
==>
begin
  cycle(false, READ, 0, 0, false, 0);
end;

ruleset kind: kind_t; id: id_t do
  rule "cycle with allocation"
    alloc_ready(kind) & (kind = READ | id < WRITE_IDS)
  ==>
  begin
    cycle(true, kind, id, alloc_tag(), false, 0);
  end;
endruleset;

ruleset retire: tag_t do
  rule "cycle with retirement"
    retirable(retire)
  ==>
  begin
    cycle(false, READ, 0, 0, true, retire);
  end;
endruleset;

ruleset kind: kind_t; id: id_t; retire: tag_t do
  rule "cycle with allocation and retirement"
    alloc_ready(kind) & (kind = READ | id < WRITE_IDS) & retirable(retire)
  ==>
  begin
    cycle(true, kind, id, alloc_tag(), true, retire);
  end;
endruleset;

-- between edges: sched picks, the die answers, W data arrives

ruleset t: tag_t do
  -- a line queued behind its predecessor leaves after it
  rule "pick"
    entry[t].valid & !entry[t].picked & entry[t].data & !entry[t].behind
  ==>
  begin
    assert !entry[t].ahead | entry[entry[t].ahead_tag].picked
      "line sent ahead of an older line of its ID";
    assert die[t].state = IDLE "tag outstanding twice at the die";
    entry[t].picked := true;
    for u: tag_t do
      if entry[u].valid & entry[u].behind & entry[u].pred = t then
        entry[u].behind := false;
      endif;
    endfor;
    die[t].state := WAITING;
    die[t].bound := false;
    undefine die[t].pred;
    if entry[t].kind = READ & entry[t].chained then
      if die[entry[t].pred].state = WAITING then
        cover "chained read bound to a reused tag"
          IDS = 1 | !(entry[t].ahead & entry[t].ahead_tag = entry[t].pred);
        if DIE_CHAIN then
          die[t].bound := true;
          die[t].pred := entry[t].pred;
        endif;
      endif;
    endif;
  end;

  rule "die response"
    die[t].state = WAITING & !die[t].bound
  ==>
  begin
    inbound[inbound_count] := t;
    inbound_count := inbound_count + 1;
    die[t].state := SENT;
    for u: tag_t do
      if die[u].bound & die[u].pred = t then
        die[u].bound := false;
        undefine die[u].pred;
      endif;
    endfor;
  end;

  rule "write data"
    entry[t].valid & !entry[t].data & (!COPY_ENGINE | entry[t].read_seen)
  ==>
  begin
    entry[t].data := true;
  end;
endruleset;

-- the head of the inbound stream is taken unless it is a read and the ROB
-- is full, when it is answered with packet-retry and comes again
function free_line(): line_t;
begin
  for l: line_t do
    if !rob[l].held then return l; endif;
  endfor;
  error "no free ROB line";
  return 0;
end;

rule "receive response"
  inbound_count > 0 & (entry[inbound[0]].kind = WRITE | free_rob())
==>
var
  head: tag_t;
  line: line_t;
begin
  head := inbound[0];
  assert entry[head].valid & entry[head].picked & !entry[head].arrived "response for a line not waiting";
  entry[head].arrived := true;
  if entry[head].kind = READ then
    line := free_line();
    rob[line].held := true;
    rob[line].tag := head;
    entry[head].rob := line;
  endif;
  die[head].state := IDLE;
  for i: 0..ENTRIES-2 do
    if i + 1 < inbound_count then inbound[i] := inbound[i + 1]; endif;
  endfor;
  undefine inbound[inbound_count - 1];
  inbound_count := inbound_count - 1;
end;

-- properties

invariant "one tail per ID"
  forall k: kind_t do forall i: id_t do
    forall t: tag_t do forall u: tag_t do
      (t != u & same_line(t, k, i) & same_line(u, k, i)
       & !entry[t].retired & !entry[u].retired)
      -> !(entry[t].tail & entry[u].tail)
    endforall endforall
  endforall endforall;

invariant "a head line is the oldest of its ID"
  forall t: tag_t do
    (entry[t].valid & entry[t].head) -> !entry[t].ahead
  endforall;

invariant "ROB lines held once"
  forall l: line_t do
    rob[l].held -> (entry[rob[l].tag].valid & entry[rob[l].tag].kind = READ
                    & entry[rob[l].tag].arrived & entry[rob[l].tag].rob = l)
  endforall;

liveness "table drains"
  inbound_count = 0 & !compared.valid
  & forall t: tag_t do !entry[t].valid endforall;

cover "read response retried for a full ROB"
  ENTRIES - 1 <= ROB_LINES
  | (inbound_count > 0 & entry[inbound[0]].kind = READ & !free_rob());

cover "writes fill their share of the table waiting for data"
  !COPY_ENGINE
  | (kind_count(WRITE) = ENTRIES - 1
     & forall t: tag_t do entry[t].valid & entry[t].kind = WRITE -> !entry[t].data endforall);
