-- event dma: grants, commit, abort and read pointers on a small ring

const
  producers: 2;
  ring_size: 4;
  largest: 3;
  queue_depth: 2;
  grant_numbers: 8;
  skip_record: true;

type
  producer: 0..producers-1;
  address: 0..ring_size-1;
  pointer: 0..2*ring_size-1;
  length: 1..largest;
  word_index: 0..largest-1;
  grant_number: 0..grant_numbers-1;

  -- what a word of the ring holds: the record it belongs to and its place
  word: record
    grant: grant_number;
    index: word_index;
    size: length;
    skip: boolean;
  end;

  queued: record
    at: address;
    content: word;
    last: boolean;
    finish: pointer;
  end;

var
  -- producer side
  phase: array [producer] of enum { idle, requesting, granted };
  size: array [producer] of length;
  sent: array [producer] of 0..largest;
  abort_pending: array [producer] of boolean;

  -- dma
  serving: boolean;
  owner: producer;
  start: pointer;
  reserve: pointer;
  commit: pointer;
  read: pointer;
  next_grant: grant_number;
  current: grant_number;
  queue: array [0..queue_depth-1] of queued;
  ring: array [address] of word;

  -- reader
  expected: grant_number;
  remaining: 0..largest-1;
  record_grant: grant_number;
  record_skip: boolean;
  record_index: word_index;

function distance(a: pointer; b: pointer): 0..2*ring_size-1;
begin
  return (a + 2 * ring_size - b) % (2 * ring_size);
end;

function advance(p: pointer; n: 0..ring_size): pointer;
begin
  return (p + n) % (2 * ring_size);
end;

function queue_full(): boolean;
begin
  return !isundefined(queue[queue_depth-1].at);
end;

procedure enqueue(q: queued);
var placed: boolean;
begin
  placed := false;
  for i: 0..queue_depth-1 do
    if !placed & isundefined(queue[i].at) then
      queue[i] := q;
      placed := true;
    endif;
  endfor;
end;

startstate
begin
  for p: producer do
    phase[p] := idle;
    undefine size[p];
    undefine sent[p];
    abort_pending[p] := false;
  endfor;
  serving := false;
  undefine owner;
  undefine start;
  reserve := 0;
  commit := 0;
  read := 0;
  next_grant := 0;
  undefine current;
  undefine queue;
  undefine ring;
  expected := 0;
  undefine remaining;
  undefine record_grant;
  undefine record_skip;
  undefine record_index;
end;

-- producers
ruleset p: producer; n: length do
  rule "producer requests space"
    phase[p] = idle
  ==>
  begin
    phase[p] := requesting;
    size[p] := n;
  end;
endruleset;

-- a reset or a lost clock can hit a producer at any time; a pending
-- request is still answered, and a grant is then abandoned at once
ruleset p: producer do
  rule "producer is told to abort"
    phase[p] != idle & !abort_pending[p]
  ==>
  begin
    abort_pending[p] := true;
  end;
endruleset;

-- dma arbitration, one grant at a time
ruleset p: producer do
  rule "dma answers a request"
    phase[p] = requesting & !serving
  ==>
  begin
    if distance(reserve, read) + size[p] <= ring_size then
      serving := true;
      owner := p;
      start := reserve;
      reserve := advance(reserve, size[p]);
      current := next_grant;
      next_grant := (next_grant + 1) % grant_numbers;
      phase[p] := granted;
      sent[p] := 0;
    else
      phase[p] := idle;
      undefine size[p];
      abort_pending[p] := false;
    endif;
  end;
endruleset;

ruleset p: producer do
  rule "producer sends a word"
    phase[p] = granted & !abort_pending[p] & !queue_full()
  ==>
  var q: queued;
  begin
    if !serving | owner != p then error "word from a producer without a grant"; endif;
    q.at := (start + sent[p]) % ring_size;
    q.content.grant := current;
    q.content.index := sent[p];
    q.content.size := size[p];
    q.content.skip := false;
    q.last := sent[p] + 1 = size[p];
    if q.last then q.finish := advance(start, size[p]); else undefine q.finish; endif;
    enqueue(q);
    sent[p] := sent[p] + 1;
    if sent[p] = size[p] then
      phase[p] := idle;
      undefine size[p];
      undefine sent[p];
      serving := false;
      undefine owner;
      undefine start;
      undefine current;
    endif;
  end;

  -- the skip header goes through the write queue behind the words already
  -- in it, so a late copy of the event header can never overwrite it
  rule "producer aborts its grant"
    phase[p] = granted & abort_pending[p] & (!skip_record | !queue_full())
  ==>
  var q: queued;
  begin
    if !serving | owner != p then error "abort from a producer without a grant"; endif;
    if skip_record then
      q.at := start % ring_size;
      q.content.grant := current;
      q.content.index := 0;
      q.content.size := size[p];
      q.content.skip := true;
      q.last := true;
      q.finish := advance(start, size[p]);
      enqueue(q);
    endif;
    phase[p] := idle;
    undefine size[p];
    undefine sent[p];
    abort_pending[p] := false;
    serving := false;
    undefine owner;
    undefine start;
    undefine current;
  end;

  rule "idle producer drops the abort"
    phase[p] = idle & abort_pending[p]
  ==>
  begin
    abort_pending[p] := false;
  end;
endruleset;

-- sdram write; a record is committed when its last word is in the ring
rule "queue head is written"
  !isundefined(queue[0].at)
==>
var q: queued;
begin
  q := queue[0];
  for i: 0..queue_depth-2 do queue[i] := queue[i+1]; endfor;
  undefine queue[queue_depth-1];

  if !isundefined(ring[q.at].grant) then
    if !(q.content.skip & ring[q.at].grant = q.content.grant) then
      error "unread word overwritten";
    endif;
  endif;
  ring[q.at] := q.content;

  if q.last then commit := q.finish; endif;
end;

-- reader, never past the commit pointer
rule "reader reads a word"
  read != commit
==>
var w: word;
begin
  w := ring[read % ring_size];
  if isundefined(remaining) then
    if isundefined(w.grant) then error "reader met a word never written"; endif;
    if w.index != 0 then error "reader met the middle of a record"; endif;
    if w.grant != expected then error "record out of grant order"; endif;
    expected := (expected + 1) % grant_numbers;
    if w.size > 1 then
      remaining := w.size - 1;
      record_grant := w.grant;
      record_skip := w.skip;
      record_index := 1;
    endif;
  else
    if !record_skip then
      if isundefined(w.grant) then error "partial event read"; endif;
      if w.grant != record_grant | w.index != record_index | w.skip then
        error "partial event read";
      endif;
    endif;
    if remaining = 1 then
      undefine remaining;
      undefine record_grant;
      undefine record_skip;
      undefine record_index;
    else
      remaining := remaining - 1;
      record_index := record_index + 1;
    endif;
  endif;
  undefine ring[read % ring_size];
  read := advance(read, 1);
end;

invariant "space accounting"
  distance(commit, read) <= distance(reserve, read)
  & distance(reserve, read) <= ring_size;
