-- SIZES
const
  NUM_VCS : 2;               -- VC 0 class 0, VC 1 class 1 and sent to the last output only
  NUM_OUTPUTS : 2;
  REGION : 3;                -- SRAM entries per VC, also the credits advertised
  STAGING : 2;               -- staging entries per VC (four in the design)
  OUT_DEPTH : 1;             -- credits per output VC downstream
  READY_MIN_LOW : 4;         -- cycles P_ready_o stays low once it falls

type
  vc_t : 0..NUM_VCS-1;
  output_t : 0..NUM_OUTPUTS-1;
  seq_t : 0..1;
  kind_t : enum { HEAD, TAIL, ABORT };
  address_t : 0..REGION-1;
  region_count_t : 0..REGION;
  staging_count_t : 0..STAGING;
  out_credit_t : 0..OUT_DEPTH;
  low_t : 0..READY_MIN_LOW;

  flit_t : record
    kind : kind_t;
    dest : output_t;         -- header field, heads only
    seq : seq_t;
  end;

  entry_t : record           -- staging entry with its tags
    flit : flit_t;
    route : output_t;        -- computed at the staging write port, heads only
  end;

  wire_t : record
    valid : boolean;
    vc : vc_t;
    flit : flit_t;
  end;

  read_t : record            -- flit read out by the read port
    valid : boolean;
    vc : vc_t;
    flit : flit_t;
  end;

  sram_t : record            -- slot 0 holds the oldest entry
    data : array [address_t] of flit_t;
    count : region_count_t;
  end;

  staging_t : record
    count : staging_count_t;
    entry : array [0..STAGING-1] of entry_t;
  end;

  source_t : record          -- upstream sender of one VC
    credit : region_count_t;
    in_packet : boolean;
    seq : seq_t;
    dest : output_t;
  end;

  input_vc_t : record        -- allocation state of one input VC
    active : boolean;
    output : output_t;
  end;

  check_t : record           -- packets seen leaving one input VC
    in_packet : boolean;
    seq : seq_t;             -- next packet expected
    output : output_t;
  end;

  -- environment: the upstream sender and the other inputs and downstream
  send_t : enum { NO_SEND, SEND_TAIL, SEND_HEAD };
  other_t : enum { NO_OTHER, RETURN_CREDIT, CLOSE, OPEN };

var
  link : wire_t;
  sram : array [vc_t] of sram_t;
  read_port : read_t;
  refill : wire_t;
  staging : array [vc_t] of staging_t;
  read_turn : vc_t;
  grant_turn : vc_t;
  credit_out : wire_t;       -- flit field unused
  input_vc : array [vc_t] of input_vc_t;
  out_credit : array [output_t] of array [vc_t] of out_credit_t;
  source : array [vc_t] of source_t;
  low : low_t;               -- cycles P_ready_o has been low, 0 while high
  abort_due : array [vc_t] of boolean;  -- abort tail ahead of staging
  check : array [vc_t] of check_t;

-- FUNCTIONS
procedure clear_wire(var w : wire_t);
begin
  w.valid := false;
  undefine w.vc;
  undefine w.flit;
end;

function in_flight(v : vc_t) : 0..2;
var n : 0..2;
begin
  n := 0;
  if read_port.valid then
    if read_port.vc = v then n := n + 1; endif;
  endif;
  if refill.valid then
    if refill.vc = v then n := n + 1; endif;
  endif;
  return n;
end;

function held(v : vc_t) : 0..REGION+2;
var n : 0..REGION+2;
begin
  -- flits of v that hold an upstream credit
  n := sram[v].count + in_flight(v) + staging[v].count;
  if link.valid then
    if link.vc = v then n := n + 1; endif;
  endif;
  if credit_out.valid then
    if credit_out.vc = v then n := n + 1; endif;
  endif;
  return n;
end;

function head_ready(v : vc_t) : boolean;
var e : entry_t;
begin
  -- next flit of v can be granted, a due abort tail before staging
  if abort_due[v] then
    return out_credit[input_vc[v].output][v] > 0;
  endif;
  if staging[v].count = 0 then
    return false;
  endif;
  e := staging[v].entry[0];
  if input_vc[v].active then
    return e.flit.kind != HEAD
           & out_credit[input_vc[v].output][v] > 0;
  else
    return e.flit.kind = HEAD
           & out_credit[e.route][v] > 0;
  endif;
end;

procedure write_staging(v : vc_t; f : flit_t);
var e : entry_t;
begin
  -- header correction and route compute sit here for both write sources
  assert staging[v].count < STAGING "staging overflow";
  e.flit := f;
  if f.kind = HEAD then
    e.route := f.dest;
  else
    undefine e.route;
  endif;
  staging[v].entry[staging[v].count] := e;
  staging[v].count := staging[v].count + 1;
end;

procedure write_sram(v : vc_t; f : flit_t);
begin
  assert sram[v].count < REGION "SRAM region overflow";
  sram[v].data[sram[v].count] := f;
  sram[v].count := sram[v].count + 1;
end;

procedure pop_staging(v : vc_t; var e : entry_t);
begin
  e := staging[v].entry[0];
  for i := 0 to STAGING-2 do
    if i + 1 < staging[v].count then
      staging[v].entry[i] := staging[v].entry[i+1];
    endif;
  endfor;
  staging[v].count := staging[v].count - 1;
  undefine staging[v].entry[staging[v].count];
end;

procedure leave(v : vc_t; e : entry_t; o : output_t);
begin
  -- order, route and whole packets at the output
  alias c : check[v] do
    switch e.flit.kind
    case HEAD:
      assert !c.in_packet "head inside a packet";
      assert e.flit.seq = c.seq "packet out of order";
      assert o = e.flit.dest "head leaves on a wrong output";
      c.in_packet := true;
      c.output := o;
    case TAIL:
      assert c.in_packet & e.flit.seq = c.seq & c.output = o "tail out of order";
      c.in_packet := false;
      undefine c.output;
      c.seq := (c.seq + 1) % 2;
    case ABORT:
      assert c.in_packet & c.output = o "abort tail outside a packet";
      c.in_packet := false;
      undefine c.output;
      c.seq := (c.seq + 1) % 2;
    endswitch;
  endalias;
end;

-- ONE CYCLE
procedure cycle(send_vc : vc_t; send : send_t; dest : output_t;
                other : other_t; other_output : output_t; other_vc : vc_t);
var
  old_link : wire_t;
  old_read : read_t;
  old_refill : wire_t;
  old_staging : array [vc_t] of staging_t;
  old_sram_count : array [vc_t] of region_count_t;
  old_credit_out : wire_t;
  old_in_flight : array [vc_t] of 0..2;
  flush : boolean;           -- first cycle with P_ready_o low
  mark : boolean;            -- second cycle, abort tails owed
  requesting : array [vc_t] of boolean;
  chosen : 0..NUM_VCS;
  e : entry_t;
  o : output_t;
  staging_busy : boolean;
  bypass : boolean;
  v : vc_t;
begin
  old_link := link;
  old_read := read_port;
  old_refill := refill;
  old_staging := staging;
  old_credit_out := credit_out;
  for w : vc_t do
    old_sram_count[w] := sram[w].count;
    old_in_flight[w] := in_flight(w);
  endfor;
  flush := low = 1;
  mark := low = 2;

  -- allocation and pop with credit return
  for w : vc_t do
    requesting[w] := head_ready(w);
  endfor;
  chosen := NUM_VCS;
  if requesting[grant_turn] then
    chosen := grant_turn;
  elsif requesting[(grant_turn + 1) % NUM_VCS] then
    chosen := (grant_turn + 1) % NUM_VCS;
  endif;
  clear_wire(credit_out);
  if chosen != NUM_VCS then
    v := chosen;
    grant_turn := (v + 1) % NUM_VCS;
    if abort_due[v] then
      e.flit.kind := ABORT;
      undefine e.flit.dest;
      undefine e.flit.seq;
      undefine e.route;
      abort_due[v] := false;
    else
      pop_staging(v, e);
    endif;
    if input_vc[v].active then
      o := input_vc[v].output;
    else
      o := e.route;
      input_vc[v].active := true;
      input_vc[v].output := o;
    endif;
    out_credit[o][v] := out_credit[o][v] - 1;
    if e.flit.kind != HEAD then
      input_vc[v].active := false;
      undefine input_vc[v].output;
    endif;
    leave(v, e, o);

    -- A flit granted in the flush cycle still leaves, but its credit is not returned.
    if e.flit.kind != ABORT & low = 0 then
      credit_out.valid := true;
      credit_out.vc := v;
    endif;
  endif;

  -- staging write port: refill first, then the link register
  staging_busy := false;
  if old_refill.valid & !flush then
    write_staging(old_refill.vc, old_refill.flit);
    staging_busy := true;
  endif;
  if old_link.valid & !flush then
    v := old_link.vc;
    bypass := old_sram_count[v] = 0 & old_in_flight[v] = 0
              & old_staging[v].count < STAGING & !staging_busy;
    if bypass then
      assert !staging_busy "two staging writes in one cycle";
      write_staging(v, old_link.flit);
    else
      write_sram(v, old_link.flit);
    endif;
  endif;

  -- refill register captures the read port
  if old_read.valid & !flush then
    refill.valid := true;
    refill.vc := old_read.vc;
    refill.flit := old_read.flit;
  else
    clear_wire(refill);
  endif;

  -- refill read, round robin
  -- Only entries written at earlier edges count, so no read meets a write of its address.
  read_port.valid := false;
  undefine read_port.vc;
  undefine read_port.flit;
  for k := 0 to NUM_VCS-1 do
    v := (read_turn + k) % NUM_VCS;
    if !read_port.valid & !flush & old_sram_count[v] > 0
       & old_staging[v].count + old_in_flight[v] < STAGING then
      read_port.valid := true;
      read_port.vc := v;
      read_port.flit := sram[v].data[0];
      for a := 0 to REGION-2 do
        if a + 1 < sram[v].count then
          sram[v].data[a] := sram[v].data[a+1];
        endif;
      endfor;
      sram[v].count := sram[v].count - 1;
      undefine sram[v].data[sram[v].count];
      read_turn := (v + 1) % NUM_VCS;
    endif;
  endfor;

  -- flush and abort tails
  if flush then
    for w : vc_t do
      sram[w].count := 0;
      undefine sram[w].data;
      staging[w].count := 0;
      undefine staging[w].entry;
    endfor;
  endif;
  if mark then
    for w : vc_t do
      if input_vc[w].active then
        abort_due[w] := true;
      endif;
    endfor;
  endif;

  -- upstream credits and the next flit into the link register
  if old_credit_out.valid then
    source[old_credit_out.vc].credit := source[old_credit_out.vc].credit + 1;
  endif;
  clear_wire(link);
  if send != NO_SEND then
    alias s : source[send_vc] do
      s.credit := s.credit - 1;
      link.valid := true;
      link.vc := send_vc;
      switch send
      case SEND_HEAD:
        s.in_packet := true;
        s.dest := dest;
        link.flit.kind := HEAD;
        link.flit.dest := dest;
        link.flit.seq := s.seq;
      case SEND_TAIL:
        link.flit.kind := TAIL;
        undefine link.flit.dest;
        link.flit.seq := s.seq;
        s.in_packet := false;
        undefine s.dest;
        s.seq := (s.seq + 1) % 2;
      endswitch;
    endalias;
  endif;

  -- readiness
  if low > 0 & low < READY_MIN_LOW then
    low := low + 1;
  endif;

  -- other inputs and downstream
  switch other
  case RETURN_CREDIT:
    out_credit[other_output][other_vc] := out_credit[other_output][other_vc] + 1;
  case CLOSE:
    low := 1;
  case OPEN:
    -- The sender restarts at full credit with the packet after the last one that left.
    low := 0;
    for w : vc_t do
      source[w].credit := REGION;
      source[w].in_packet := false;
      undefine source[w].dest;
      if check[w].in_packet then
        source[w].seq := (check[w].seq + 1) % 2;
      else
        source[w].seq := check[w].seq;
      endif;
    endfor;
  endswitch;
end;

function empty() : boolean;
begin
  return !link.valid & !read_port.valid & !refill.valid & !credit_out.valid
         & forall v : vc_t do
             staging[v].count = 0 & sram[v].count = 0 & !check[v].in_packet & !abort_due[v]
           endforall;
end;

-- START
startstate "after reset"
begin
  clear_wire(link);
  clear_wire(refill);
  clear_wire(credit_out);
  read_port.valid := false;
  undefine read_port.vc;
  undefine read_port.flit;
  read_turn := 0;
  grant_turn := 0;
  low := 0;
  for v : vc_t do
    sram[v].count := 0;
    undefine sram[v].data;
    staging[v].count := 0;
    undefine staging[v].entry;
    input_vc[v].active := false;
    undefine input_vc[v].output;
    source[v].credit := REGION;
    source[v].in_packet := false;
    source[v].seq := 0;
    undefine source[v].dest;
    abort_due[v] := false;
    check[v].in_packet := false;
    check[v].seq := 0;
    undefine check[v].output;
    for o : output_t do
      out_credit[o][v] := OUT_DEPTH;
    endfor;
  endfor;
end;

-- CLOCK
ruleset send_vc : vc_t; send : send_t; dest : output_t;
        other : other_t; other_output : output_t; other_vc : vc_t do
  rule "cycle"
    (send = NO_SEND
     | (low = 0 & source[send_vc].credit > 0 & (send = SEND_TAIL) = source[send_vc].in_packet))
    & (send != NO_SEND | send_vc = 0)
    & (send = SEND_HEAD | dest = 0)
    & (send_vc = 0 | dest = NUM_OUTPUTS-1)
    & (other != RETURN_CREDIT | other_vc = 0 | other_output = NUM_OUTPUTS-1)
    & (other = RETURN_CREDIT | (other_output = 0 & other_vc = 0))
    & (other != RETURN_CREDIT | out_credit[other_output][other_vc] < OUT_DEPTH)
    & (other != CLOSE | low = 0)
    & (other != OPEN | low = READY_MIN_LOW)
  ==>
  begin
    cycle(send_vc, send, dest, other, other_output, other_vc);
  end;
endruleset;

-- PROPERTIES
invariant "staging and refills in flight within depth"
  forall v : vc_t do staging[v].count + in_flight(v) <= STAGING endforall;

-- Flits held at the flush lose their credits, and the sender starts again at the depth.
invariant "every credit returned exactly once"
  forall v : vc_t do
    (low <= 1 -> source[v].credit + held(v) = REGION) & (low > 1 -> held(v) = 0)
  endforall;

invariant "abort tail only for a packet holding an output VC"
  forall v : vc_t do abort_due[v] -> input_vc[v].active endforall;

invariant "staging heads carry a route"
  forall v : vc_t do
    forall i : 0..STAGING-1 do
      (i < staging[v].count
       & staging[v].entry[i].flit.kind = HEAD)
      -> !isundefined(staging[v].entry[i].route)
    endforall
  endforall;

liveness "pipeline drains"
  empty();
