-- register bridge: sessions, sequence numbers and replay state per source

const
  sources: 2;
  entries: 1;
  operations: 2;
  seq_space: 4;
  request_capacity: 2;
  response_capacity: 2;
  losses: 1;
  early_timeouts: 1;
  retries: 2;
  old_rule: false;

type
  source: 0..sources-1;
  entry_index: 0..entries-1;
  op_index: 0..operations-1;
  seqnum: 0..seq_space-1;
  status: 0..5;
  token: 1..entries + sources + request_capacity + response_capacity + 1;
  request_slot: scalarset(request_capacity);
  response_slot: scalarset(response_capacity);
  kind: enum { write, read, reset_write, none };

  -- last write that reached a register, or the power-up value
  value: record
    initial: boolean;
    src: source;
    op: op_index;
  end;

  request: record
    src: source;
    open: boolean;
    token: token;
    seq: seqnum;
    op: op_index;
  end;

  response: record
    src: source;
    open: boolean;
    token: token;
    seq: seqnum;
    op: op_index;
    status: status;
    data: value;
  end;

  entry: record
    used: boolean;
    src: source;
    token: token;
    open_seq: seqnum;
    last_seq: seqnum;
    last_open: boolean;
    last_op: op_index;
    cached: value;
  end;

  host: record
    phase: enum { closed, opening, ready, waiting, done };
    token: token;
    seq: seqnum;
    op: 0..operations;
  end;

var
  requests: array [request_slot] of request;
  responses: array [response_slot] of response;
  losses_left: 0..losses;
  retries_left: 0..retries;
  early_timeouts_left: 0..early_timeouts;
  hosts: array [source] of host;
  table: array [entry_index] of entry;
  register: value;
  last_executed: value;
  reset_pending: boolean;
  resetter: value;
  executed: array [source] of array [op_index] of 0..2;
  belief: array [source] of value;

function script_length(s: source): 0..operations;
begin
  if s = 0 then return 2; endif;
  return 1;
end;

-- host scripts: source 0 writes and reads back, source 1 resets the unit
function op_kind(s: source; o: 0..operations): kind;
begin
  if o >= script_length(s) then return none; endif;
  if s = 1 then return reset_write; endif;
  if o = 0 then return write; endif;
  return read;
end;

-- channels
function request_room(): boolean;
begin
  return exists i: request_slot do isundefined(requests[i].src) end;
end;

function response_room(): boolean;
begin
  return exists i: response_slot do isundefined(responses[i].src) end;
end;

procedure send_request(m: request);
var placed: boolean;
begin
  placed := false;
  for i: request_slot do
    if !placed & isundefined(requests[i].src) then
      requests[i] := m;
      placed := true;
    endif;
  endfor;
end;

procedure send_response(m: response);
var placed: boolean;
begin
  placed := false;
  for i: response_slot do
    if !placed & isundefined(responses[i].src) then
      responses[i] := m;
      placed := true;
    endif;
  endfor;
end;

-- a datagram never outlives two newer requests of its source, so no copy
-- that looks newer after the wrap of the small sequence space is left over
procedure retire(s: source; n: seqnum);
begin
  for i: request_slot do
    if !isundefined(requests[i].src) then
      if requests[i].src = s & requests[i].seq = (n + 1) % seq_space then
        undefine requests[i];
      endif;
    endif;
  endfor;
  for i: response_slot do
    if !isundefined(responses[i].src) then
      if responses[i].src = s & responses[i].seq = (n + 1) % seq_space then
        undefine responses[i];
      endif;
    endif;
  endfor;
end;

-- a timeout fires when nothing of the pending request is left in the
-- network, or early while a copy is still delayed, from a small budget
function in_flight(s: source): boolean;
begin
  return (exists i: request_slot do !isundefined(requests[i].src)
      & requests[i].src = s & requests[i].seq = hosts[s].seq end)
    | (exists i: response_slot do !isundefined(responses[i].src)
      & responses[i].src = s & responses[i].seq = hosts[s].seq end);
end;

procedure time_out(s: source);
begin
  if in_flight(s) then early_timeouts_left := early_timeouts_left - 1; endif;
end;

function token_in_use(t: token): boolean;
begin
  return (exists s: source do !isundefined(hosts[s].token) & hosts[s].token = t end)
    | (exists e: entry_index do table[e].used & table[e].token = t end)
    | (exists i: request_slot do !isundefined(requests[i].token) & requests[i].token = t end)
    | (exists i: response_slot do !isundefined(responses[i].token) & responses[i].token = t end);
end;

function find_entry(s: source): -1..entries-1;
begin
  for e: entry_index do
    if table[e].used then
      if table[e].src = s then return e; endif;
    endif;
  endfor;
  return -1;
end;

function initial_value(): value;
var v: value;
begin
  v.initial := true;
  undefine v.src;
  undefine v.op;
  return v;
end;

function written_by(s: source; o: op_index): value;
var v: value;
begin
  v.initial := false;
  v.src := s;
  v.op := o;
  return v;
end;

-- a value that the host's belief allows the register to hold
function not_older(v: value; s: source; b: value): boolean;
begin
  if isundefined(b.initial) then return true; endif;
  if v.initial then return b.initial; endif;
  if v.src != s then return true; endif;
  if b.initial then return true; endif;
  return v.op >= b.op;
end;

startstate
begin
  undefine requests;
  undefine responses;
  losses_left := losses;
  retries_left := retries;
  early_timeouts_left := early_timeouts;
  for s: source do
    hosts[s].phase := closed;
    undefine hosts[s].token;
    hosts[s].seq := 0;
    hosts[s].op := 0;
    for o: op_index do executed[s][o] := 0; endfor;
    undefine belief[s];
  endfor;
  -- source 0 starts near the end of the sequence space, so its session wraps
  hosts[0].seq := seq_space - 2;
  for e: entry_index do
    undefine table[e];
    table[e].used := false;
  endfor;
  register := initial_value();
  last_executed := initial_value();
  reset_pending := false;
  undefine resetter;
end;

-- host
ruleset s: source do
  rule "host opens a session"
    hosts[s].phase = closed & request_room()
  ==>
  var m: request;
  begin
    hosts[s].seq := (hosts[s].seq + 1) % seq_space;
    retire(s, hosts[s].seq);
    undefine hosts[s].token;
    hosts[s].phase := opening;
    undefine m;
    m.src := s;
    m.open := true;
    m.seq := hosts[s].seq;
    send_request(m);
  end;

  rule "host retries the open"
    hosts[s].phase = opening & retries_left > 0 & request_room()
  ==>
  var m: request;
  begin
    retries_left := retries_left - 1;
    undefine m;
    m.src := s;
    m.open := true;
    m.seq := hosts[s].seq;
    send_request(m);
  end;

  rule "host abandons the open"
    hosts[s].phase = opening
    & (early_timeouts_left > 0 | !in_flight(s))
  ==>
  begin
    time_out(s);
    hosts[s].phase := closed;
  end;

  rule "host sends the next operation"
    hosts[s].phase = ready & hosts[s].op < script_length(s) & request_room()
  ==>
  var m: request;
  begin
    hosts[s].seq := (hosts[s].seq + 1) % seq_space;
    retire(s, hosts[s].seq);
    hosts[s].phase := waiting;
    m.src := s;
    m.open := false;
    if !old_rule then m.token := hosts[s].token; endif;
    m.seq := hosts[s].seq;
    m.op := hosts[s].op;
    send_request(m);
  end;

  rule "host retries the operation"
    hosts[s].phase = waiting & retries_left > 0 & request_room()
  ==>
  var m: request;
  begin
    retries_left := retries_left - 1;
    m.src := s;
    m.open := false;
    if !old_rule then m.token := hosts[s].token; endif;
    m.seq := hosts[s].seq;
    m.op := hosts[s].op;
    send_request(m);
  end;

  -- no answer after its retries: the outcome is unknown, so the host
  -- abandons the operation and opens a new session
  rule "host gives up"
    hosts[s].phase = waiting
    & (early_timeouts_left > 0 | !in_flight(s))
  ==>
  begin
    time_out(s);
    hosts[s].op := hosts[s].op + 1;
    hosts[s].phase := closed;
    undefine hosts[s].token;
  end;

  rule "host finishes"
    hosts[s].phase = ready & hosts[s].op = script_length(s)
  ==>
  begin
    hosts[s].phase := done;
    undefine hosts[s].token;
    undefine hosts[s].seq;
  end;
endruleset;

-- host receives a response
ruleset i: response_slot do
  rule "host receives a response"
    !isundefined(responses[i].src)
  ==>
  var m: response;
      s: source;
      matches: boolean;
  begin
    m := responses[i];
    undefine responses[i];
    s := m.src;
    if m.open then
      matches := hosts[s].phase = opening & m.seq = hosts[s].seq;
    else
      matches := hosts[s].phase = waiting & m.seq = hosts[s].seq
        & (old_rule | m.token = hosts[s].token);
    endif;

    -- a response that matches nothing pending is a late copy and is dropped
    if matches then
      if m.open then
        if !old_rule then hosts[s].token := m.token; endif;
        hosts[s].phase := ready;
      else
        assert m.op = hosts[s].op "response belongs to another request";
        if m.status = 0 then
          assert executed[s][m.op] = 1 "good response without exactly one execution";
          switch op_kind(s, m.op)
            case write, reset_write:
              belief[s] := written_by(s, m.op);
            case read:
              assert not_older(m.data, s, belief[s])
                "read returns a value older than the host's own write";
          endswitch;
          hosts[s].op := hosts[s].op + 1;
          hosts[s].phase := ready;
        else
          hosts[s].op := hosts[s].op + 1;
          hosts[s].phase := closed;
          undefine hosts[s].token;
        endif;
      endif;
    endif;
  end;
endruleset;

-- network faults
ruleset i: request_slot do
  rule "network loses a request"
    !isundefined(requests[i].src) & losses_left > 0
  ==>
  begin
    losses_left := losses_left - 1;
    undefine requests[i];
  end;
endruleset;

ruleset i: response_slot do
  rule "network loses a response"
    !isundefined(responses[i].src) & losses_left > 0
  ==>
  begin
    losses_left := losses_left - 1;
    undefine responses[i];
  end;
endruleset;

-- unit
procedure answer(m: request; code: status; data: value);
var a: response;
begin
  undefine a;
  a.src := m.src;
  a.open := m.open;
  if !isundefined(m.token) then a.token := m.token; endif;
  a.seq := m.seq;
  if !m.open then a.op := m.op; endif;
  a.status := code;
  if code = 0 & !m.open then
    if op_kind(m.src, m.op) = read then a.data := data; endif;
  endif;
  send_response(a);
end;

procedure execute(m: request; e: entry_index);
var data: value;
begin
  assert executed[m.src][m.op] = 0 "request executed twice";
  executed[m.src][m.op] := 1;
  undefine data;
  switch op_kind(m.src, m.op)
    case write:
      register := written_by(m.src, m.op);
      last_executed := register;
    case read:
      data := register;
    case reset_write:
      reset_pending := true;
      resetter := written_by(m.src, m.op);
      last_executed := resetter;
  endswitch;
  table[e].last_seq := m.seq;
  table[e].last_open := false;
  table[e].last_op := m.op;
  table[e].cached := data;
  answer(m, 0, data);
end;

-- open requests; a new session takes the lowest token that nothing holds,
-- which stands for a token never given before
function fresh_token(): token;
begin
  for t: token do
    if !token_in_use(t) then return t; endif;
  endfor;
  error "no free token";
end;

ruleset i: request_slot; v: entry_index do
  rule "unit takes an open request"
    !isundefined(requests[i].src) & !reset_pending & requests[i].open
    & response_room()
  ==>
  var m: request;
      e: -1..entries-1;
      t: token;
      data: value;
  begin
    t := fresh_token();
    m := requests[i];
    undefine requests[i];
    undefine data;
    e := find_entry(m.src);
    if e >= 0 & !old_rule & table[e].open_seq = m.seq then
      m.token := table[e].token;
      answer(m, 0, data);
    else
      -- eviction: the open takes entry v from whichever source holds it
      if e < 0 then
        if exists f: entry_index do !table[f].used end then
          for f: entry_index do
            if !table[f].used then e := f; endif;
          endfor;
        else
          e := v;
        endif;
      endif;
      undefine table[e];
      table[e].used := true;
      table[e].src := m.src;
      table[e].token := t;
      table[e].open_seq := m.seq;
      table[e].last_seq := m.seq;
      table[e].last_open := true;
      m.token := t;
      answer(m, 0, data);
    endif;
  end;
endruleset;

ruleset i: request_slot do
  rule "unit takes an operation request"
    !isundefined(requests[i].src) & !reset_pending & !requests[i].open
    & response_room()
  ==>
  var m: request;
      e: -1..entries-1;
      distance: seqnum;
      none: value;
  begin
    m := requests[i];
    undefine requests[i];
    undefine none;
    e := find_entry(m.src);
    if e < 0 then
      answer(m, 3, none);
    elsif !old_rule & m.token != table[e].token then
      answer(m, 4, none);
    else
      distance := (m.seq + seq_space - table[e].last_seq) % seq_space;
      if distance = 0 then
        if !table[e].last_open & table[e].last_op = m.op then
          answer(m, 0, table[e].cached);
        else
          answer(m, 5, none);
        endif;
      elsif distance < seq_space / 2 then
        execute(m, e);
      else
        answer(m, 5, none);
      endif;
    endif;
  end;

  -- the receive path is held from the reset write until the reset is over
  rule "unit drops a request during its reset"
    !isundefined(requests[i].src) & reset_pending
  ==>
  begin
    undefine requests[i];
  end;
endruleset;

-- the response of the reset write has left, so the reset can take effect;
-- replay state is outside the reset
rule "unit reset takes effect"
  reset_pending
==>
begin
  register := resetter;
  reset_pending := false;
  undefine resetter;
end;

invariant "register holds the last executed write"
  reset_pending | register = last_executed;

invariant "register holds the believed write or a later one"
  reset_pending | forall s: source do not_older(register, s, belief[s]) end;

-- the only state without a successor is the end of both scripts, which
-- the checker's deadlock search (stuck) would otherwise report
rule "both scripts finished"
  forall s: source do hosts[s].phase = done end
==>
begin
end;
