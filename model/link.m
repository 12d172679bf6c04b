-- SIZES
const
  NUM_VCS : 2;
  DEPTH : 2;                 -- credits per VC
  SLOTS : 3;                 -- DEPTH plus one slot for an abort tail (old close rule)
  MAX_LENGTH : 3;            -- flits per packet, head to tail
  READY_MIN_LOW : 4;         -- cycles P_ready_o stays low once it falls
  FAULT_LIMIT : 1;           -- resets and disables per run, releases are free
  RECOVERY_BOUND : 5;        -- cycles the link may stay down once the voted ready is back

  -- readiness rules, each false gives back a counterexample
  CLOSE_LOWERS_READY : true;       -- P_ready_o falls when the voted P_ready_i falls
  SEND_NEEDS_OWN_READY : true;     -- output P is up only while own P_ready_o is high
  HOLD_CREDITS_WHILE_DOWN : true;  -- else held only while the voted P_ready_i is low
  FLUSH_ON_CLOSE : true;           -- else P_ready_o waits for empty buffers

type
  vc_t : 0..NUM_VCS-1;
  vc_choice_t : 0..NUM_VCS;  -- NUM_VCS stands for none
  send_choice_t : 0..2*NUM_VCS;  -- VC and length of a new packet, 2*NUM_VCS for none
  length_t : 2..MAX_LENGTH;
  index_t : 0..MAX_LENGTH-1;
  seq_t : 0..1;
  kind_t : enum { HEAD, BODY, TAIL, ABORT };
  credit_t : 0..DEPTH;
  count_t : 0..SLOTS;
  low_t : 0..READY_MIN_LOW;
  fault_count_t : 0..FAULT_LIMIT;
  recovery_t : 0..RECOVERY_BOUND+1;
  event_t : enum { NO_EVENT, SENDER_RESET, RECEIVER_RESET, SENDER_ENABLE, RECEIVER_ENABLE,
                   SENDER_RISE, DRAIN_0, DRAIN_1 };

  flit_t : record
    kind : kind_t;
    seq : seq_t;
    index : index_t;
  end;

  wire_t : record
    valid : boolean;
    vc : vc_t;
    flit : flit_t;
  end;

  credit_wire_t : record
    valid : boolean;
    vc : vc_t;
  end;

  source_t : record          -- packet that holds one output VC
    busy : boolean;
    draining : boolean;
    seq : seq_t;
    next : index_t;
    length : length_t;
  end;

  queue_t : record
    count : count_t;
    slot : array [0..SLOTS-1] of flit_t;
  end;

  packet_check_t : record    -- what the receiver has delivered on one VC
    active : boolean;
    seq : seq_t;
    next : index_t;
  end;

  sender_t : record
    reset : boolean;
    enable : boolean;
    ready_out : boolean;     -- own P_ready_o, seen by the receiver
    low : low_t;
    ready_in : boolean;      -- voted link register of the receiver's P_ready_o
    ready_in_last : boolean;
    credit : array [vc_t] of credit_t;
    source : array [vc_t] of source_t;
    grant : wire_t;          -- allocation register
    out : wire_t;            -- output register
    credit_in : credit_wire_t;
  end;

  receiver_t : record
    reset : boolean;
    enable : boolean;
    ready_out : boolean;
    low : low_t;
    ready_in : boolean;      -- voted link register of the sender's P_ready_o
    ready_in_last : boolean;
    link : wire_t;
    queue : array [vc_t] of queue_t;
    write_active : array [vc_t] of boolean;  -- head written, tail not yet
    read_active : array [vc_t] of boolean;   -- head taken, tail not yet
    abort_pending : array [vc_t] of boolean; -- abort tail waiting for the write port
    abort_due : array [vc_t] of boolean;     -- abort tail ahead of the VC's buffer
    credit_out : credit_wire_t;
    check : array [vc_t] of packet_check_t;
  end;

var
  sender : sender_t;
  receiver : receiver_t;
  faults : fault_count_t;    -- resets and disables left
  recovery : recovery_t;     -- cycles down with the voted ready back

-- FUNCTIONS
procedure clear_wire(var w : wire_t);
begin
  w.valid := false;
  undefine w.vc;
  undefine w.flit;
end;

procedure clear_credit(var c : credit_wire_t);
begin
  c.valid := false;
  undefine c.vc;
end;

procedure clear_source(var s : source_t; seq : seq_t);
begin
  s.busy := false;
  s.draining := false;
  s.seq := seq;
  undefine s.next;
  undefine s.length;
end;

procedure clear_check(var c : packet_check_t);
begin
  c.active := false;
  undefine c.seq;
  undefine c.next;
end;

function credited(q : queue_t) : count_t;
var n : count_t;
begin
  n := 0;
  for i := 0 to SLOTS-1 do
    if i < q.count then
      if q.slot[i].kind != ABORT then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function receiver_empty() : boolean;
begin
  for v : vc_t do
    if receiver.queue[v].count > 0 | receiver.abort_pending[v] | receiver.abort_due[v] then
      return false;
    endif;
  endfor;
  return true;
end;

function sender_up() : boolean;
begin
  return !sender.reset & sender.enable & sender.ready_in
         & (sender.ready_out | !SEND_NEEDS_OWN_READY);
end;

function receiver_open() : boolean;
begin
  return receiver.ready_out & receiver.ready_in;
end;

function link_up() : boolean;
begin
  return sender_up() & receiver_open();
end;

function recovery_due() : boolean;
begin
  return !sender.reset & !receiver.reset & sender.enable & receiver.enable & receiver.ready_in;
end;

function next_low(ready : boolean; low : low_t) : low_t;
begin
  if ready then
    return 0;
  elsif low < READY_MIN_LOW then
    return low + 1;
  else
    return low;
  endif;
end;

procedure push(var q : queue_t; f : flit_t);
begin
  assert q.count < SLOTS & (!FLUSH_ON_CLOSE | q.count < DEPTH) "receiver VC buffer overflow";
  q.slot[q.count] := f;
  q.count := q.count + 1;
end;

procedure pop(var q : queue_t; var f : flit_t);
begin
  f := q.slot[0];
  for i := 0 to SLOTS-2 do
    if i + 1 < q.count then
      q.slot[i] := q.slot[i+1];
    endif;
  endfor;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

-- RESET STATES
procedure reset_sender();
begin
  sender.reset := true;
  sender.ready_out := false;
  sender.low := 1;
  sender.ready_in := false;
  sender.ready_in_last := false;
  for v : vc_t do
    sender.credit[v] := DEPTH;
    clear_source(sender.source[v], 0);
  endfor;
  clear_wire(sender.grant);
  clear_wire(sender.out);
  clear_credit(sender.credit_in);
end;

procedure reset_receiver();
begin
  receiver.reset := true;
  receiver.ready_out := false;
  receiver.low := 1;
  receiver.ready_in := false;
  receiver.ready_in_last := false;
  clear_wire(receiver.link);
  for v : vc_t do
    receiver.queue[v].count := 0;
    undefine receiver.queue[v].slot;
    receiver.write_active[v] := false;
    receiver.read_active[v] := false;
    receiver.abort_pending[v] := false;
    receiver.abort_due[v] := false;
    clear_check(receiver.check[v]);
  endfor;
  clear_credit(receiver.credit_out);
end;

-- DELIVERY CHECK
procedure deliver(var c : packet_check_t; f : flit_t);
begin
  switch f.kind
  case HEAD:
    assert !c.active "head delivered inside a packet";
    c.active := true;
    c.seq := f.seq;
    c.next := 1;
  case BODY:
    assert c.active "body delivered outside a packet";
    assert c.seq = f.seq & c.next = f.index "body out of order";
    c.next := c.next + 1;
  case TAIL:
    assert c.active "tail delivered outside a packet";
    assert c.seq = f.seq & c.next = f.index "tail out of order";
    clear_check(c);
  case ABORT:
    assert c.active "abort tail outside a packet";
    clear_check(c);
  endswitch;
end;

-- ONE CYCLE
procedure cycle(send : vc_choice_t; length : length_t; take : vc_choice_t;
                event : event_t);
var
  s : sender_t;
  r : receiver_t;
  f : flit_t;
  written : boolean;
  ready_in_fell : boolean;
begin
  s := sender;
  r := receiver;

  -- sender allocation and traversal
  clear_wire(s.grant);
  if send != NUM_VCS then
    alias src : s.source[send] do
      if !src.busy then
        src.busy := true;
        src.length := length;
        src.next := 0;
      endif;
      f.seq := src.seq;
      f.index := src.next;
      if src.next = 0 then
        f.kind := HEAD;
      elsif src.next = src.length - 1 then
        f.kind := TAIL;
      else
        f.kind := BODY;
      endif;
      if f.kind = TAIL then
        clear_source(src, (src.seq + 1) % 2);
      else
        src.next := src.next + 1;
      endif;
    endalias;
    s.grant.valid := true;
    s.grant.vc := send;
    s.grant.flit := f;
  endif;
  s.out := sender.grant;

  -- sender drains packets cut by the output going down
  if !sender_up() then
    for v : vc_t do
      if s.source[v].busy then
        s.source[v].draining := true;
      endif;
    endfor;
  endif;
  switch event
  case DRAIN_0:
    clear_source(s.source[0], (s.source[0].seq + 1) % 2);
  case DRAIN_1:
    clear_source(s.source[1], (s.source[1].seq + 1) % 2);
  endswitch;

  -- sender credit counters
  for v : vc_t do
    if !sender_up() & (HOLD_CREDITS_WHILE_DOWN | !sender.ready_in) then
      s.credit[v] := DEPTH;
    else
      if send = v then
        s.credit[v] := s.credit[v] - 1;
      endif;
      if sender.credit_in.valid & sender.credit_in.vc = v then
        assert s.credit[v] < DEPTH "credit counter above depth";
        s.credit[v] := s.credit[v] + 1;
      endif;
    endif;
  endfor;
  s.credit_in := receiver.credit_out;

  -- sender readiness
  s.ready_in_last := sender.ready_in;
  s.ready_in := receiver.ready_out;
  ready_in_fell := sender.ready_in_last & !sender.ready_in;
  if sender.ready_out then
    s.ready_out := sender.enable & !(CLOSE_LOWERS_READY & ready_in_fell);
  else
    s.ready_out := sender.enable & event = SENDER_RISE;
  endif;
  s.low := next_low(s.ready_out, sender.low);

  -- receiver write port
  written := false;
  if receiver.link.valid & receiver_open() then
    alias v : receiver.link.vc do
      f := receiver.link.flit;
      assert !r.abort_pending[v] "flit arrives ahead of its VC's abort tail";
      switch f.kind
      case HEAD:
        assert !r.write_active[v] "head arrives inside a packet";
        r.write_active[v] := true;
      case BODY:
        assert r.write_active[v] "body arrives at an idle VC";
      case TAIL:
        assert r.write_active[v] "tail arrives at an idle VC";
        r.write_active[v] := false;
      endswitch;
      push(r.queue[v], f);
      assert credited(r.queue[v]) <= DEPTH "receiver holds more flits than credits";
      written := true;
    endalias;
  endif;

  -- without the flush: abort tails written behind the held flits
  if !FLUSH_ON_CLOSE then
    for v : vc_t do
      if !written & r.abort_pending[v] then
        f.kind := ABORT;
        undefine f.seq;
        undefine f.index;
        push(r.queue[v], f);
        r.abort_pending[v] := false;
        written := true;
      endif;
    endfor;
    if !receiver_open() then
      for v : vc_t do
        if r.write_active[v] then
          r.write_active[v] := false;
          r.abort_pending[v] := true;
        endif;
      endfor;
    endif;
  endif;

  -- receiver pop, abort tail first
  -- No credit returns while P_ready_o is low, because the sender restarts at the full depth.
  clear_credit(r.credit_out);
  if take != NUM_VCS then
    if r.abort_due[take] then
      f.kind := ABORT;
      undefine f.seq;
      undefine f.index;
      r.abort_due[take] := false;
    else
      pop(r.queue[take], f);
    endif;
    deliver(r.check[take], f);
    r.read_active[take] := f.kind = HEAD | f.kind = BODY;
    if f.kind != ABORT & (receiver.ready_out | !FLUSH_ON_CLOSE) then
      r.credit_out.valid := true;
      r.credit_out.vc := take;
    endif;
  endif;

  -- flush in the first low cycle, abort tails marked in the second
  -- The flit in the link register is lost as well, since the closed write port drops it.
  if FLUSH_ON_CLOSE & !receiver.ready_out then
    if receiver.low = 1 then
      for v : vc_t do
        r.queue[v].count := 0;
        undefine r.queue[v].slot;
        r.write_active[v] := false;
      endfor;
    elsif receiver.low = 2 then
      for v : vc_t do
        if r.read_active[v] then
          r.abort_due[v] := true;
        endif;
      endfor;
    endif;
  endif;

  -- receiver link register
  r.link := sender.out;

  -- receiver readiness
  r.ready_in_last := receiver.ready_in;
  r.ready_in := sender.ready_out;
  ready_in_fell := receiver.ready_in_last & !receiver.ready_in;
  if receiver.ready_out then
    r.ready_out := receiver.enable & !(CLOSE_LOWERS_READY & ready_in_fell);
  else
    r.ready_out := receiver.enable & receiver.low >= READY_MIN_LOW
                   & (FLUSH_ON_CLOSE | receiver_empty());
  endif;
  r.low := next_low(r.ready_out, receiver.low);

  sender := s;
  receiver := r;

  -- reset and enable events
  switch event
  case SENDER_RESET:
    if sender.reset then
      sender.reset := false;
    else
      reset_sender();
    endif;
  case RECEIVER_RESET:
    if receiver.reset then
      receiver.reset := false;
    else
      reset_receiver();
    endif;
  case SENDER_ENABLE:
    sender.enable := !sender.enable;
  case RECEIVER_ENABLE:
    receiver.enable := !receiver.enable;
  endswitch;
  if sender.reset then
    reset_sender();
  endif;
  if receiver.reset then
    reset_receiver();
  endif;
end;

-- START
startstate "after reset"
begin
  reset_sender();
  reset_receiver();
  sender.reset := false;
  receiver.reset := false;
  sender.enable := true;
  receiver.enable := true;
  faults := FAULT_LIMIT;
  recovery := 0;
end;

-- CLOCK
-- A send choice below 2*NUM_VCS names the VC (choice / 2) and, for a new packet, its length.
ruleset choice : send_choice_t; take : vc_choice_t; event : event_t do
  rule "cycle"
    (choice = 2*NUM_VCS
     | (sender_up() & sender.credit[choice / 2] > 0
        & !sender.source[choice / 2].draining
        & (choice % 2 = 0 | !sender.source[choice / 2].busy)))
    & (take = NUM_VCS
       | (!receiver.reset & (receiver.queue[take].count > 0 | receiver.abort_due[take])))
    & (event != DRAIN_0 | sender.source[0].draining)
    & (event != DRAIN_1 | sender.source[1].draining)
    & (event != SENDER_RISE
       | (!sender.reset & sender.enable & !sender.ready_out & sender.low >= READY_MIN_LOW))
    & (faults > 0
       | (event = SENDER_RESET & sender.reset) | (event = RECEIVER_RESET & receiver.reset)
       | (event = SENDER_ENABLE & !sender.enable) | (event = RECEIVER_ENABLE & !receiver.enable)
       | event = NO_EVENT | event = SENDER_RISE | event = DRAIN_0 | event = DRAIN_1)
  ==>
  begin
    if (event = SENDER_RESET & !sender.reset) | (event = RECEIVER_RESET & !receiver.reset)
       | (event = SENDER_ENABLE & sender.enable) | (event = RECEIVER_ENABLE & receiver.enable) then
      faults := faults - 1;
    endif;
    if choice = 2*NUM_VCS then
      cycle(NUM_VCS, MAX_LENGTH, take, event);
    else
      cycle(choice / 2, MAX_LENGTH - choice % 2, take, event);
    endif;

    if recovery_due() & !link_up() then
      if recovery <= RECOVERY_BOUND then
        recovery := recovery + 1;
      endif;
    else
      recovery := 0;
    endif;
  end;
endruleset;

-- PROPERTIES
invariant "credited flits within depth"
  forall v : vc_t do credited(receiver.queue[v]) <= DEPTH endforall;

invariant "no abort tail in the buffer"
  FLUSH_ON_CLOSE -> forall v : vc_t do receiver.queue[v].count <= DEPTH endforall;

-- After a flush the cut packet's abort tail is owed in the second low cycle and due from the third.
invariant "cut packet closed"
  forall v : vc_t do
    receiver.check[v].active
    -> (receiver.queue[v].count > 0 | receiver.write_active[v] | receiver.abort_pending[v]
        | receiver.abort_due[v] | receiver_open()
        | (FLUSH_ON_CLOSE & !receiver.ready_out & receiver.low = 2))
  endforall;

invariant "link up within the bound"
  recovery <= RECOVERY_BOUND;

liveness "link recovers once faults end"
  faults > 0
  | (link_up() & receiver_empty()
     & forall v : vc_t do
         sender.credit[v] = DEPTH & !sender.source[v].busy & !receiver.check[v].active
       endforall);
