-- Request pipeline cycle by cycle: lookup, grant, bank effects and returns

-- SIZES
const
  NLINE : 3;    -- L0 and L1 share check line C0, L2 is in C1
  NCL   : 2;
  NWORD : 2;    -- check words per check line in the model
  NWAY  : 1;    -- C0 and C1 map to the one modelled set
  NREQ  : 4;    -- accepted requests not yet completed
  NRD   : 2;    -- read contexts that only AXI reads use
  NFULL : 1;    -- full writes waiting for data or grant
  NTRK  : 2;    -- tracker entries, entry t owns context NRD + t
  NCTX  : NRD + NTRK;
  NSLOT : 2;    -- fill slots
  NVER  : 4;    -- data versions, counted modulo
  NID   : 2;    -- AXI read IDs
  NSEQ  : 4;
  SCHQ  : 3;    -- scheduler queue
  RLINK : 2;    -- read data link
  BUDGET : 3;   -- AXI requests in one run, joins included

-- RULES UNDER TEST
-- Each one is set to false by one mutant build of the Makefile.
const
  RULE_PIN_TRACKER    : true;   -- DR-1
  RULE_HOLD_CHECK     : true;   -- DR-3, read granted only with its check word held
  RULE_VICTIM_HOLD    : true;   -- DR-9
  RULE_COMPARE_FULL   : true;   -- DR-14, compare covers full writes waiting for data
  RULE_COMPARE_READS  : true;   -- later writes also wait for reads still in the AR queue
  RULE_JOIN_CLOSE     : true;   -- a join closes once a later request to the line is accepted
  RULE_READ_ID_ORDER  : true;   -- reads of one AXI ID are granted in acceptance order
  RULE_TRACKER_OLDEST : true;   -- a tracker entry looks up its check line once it is oldest on its line
  RULE_WRITE_AT_GRANT : true;   -- DR-2, check word written to its bank in the grant cycle
  RULE_CONTEXT_RESERVE : true;  -- an entry's context is kept from AXI reads, its old-line read waits for it
  BANK_DELAY          : 2;      -- cycles from grant to bank write when the rule is removed

-- OPTIONS
-- The prefetch build sets PREFETCH and runs two AXI requests, since with
-- three the liveness proof runs for far more than five minutes.
const
  PREFETCH : false;   -- check-line prefetch by the cache

type
  line_t : 0..NLINE-1;
  cl_t   : 0..NCL-1;
  word_t : 0..NWORD-1;
  way_t  : 0..NWAY-1;
  req_t  : 0..NREQ-1;
  slot_t : 0..NSLOT-1;
  ver_t  : 0..NVER-1;
  id_t   : 0..NID-1;
  seq_t  : 0..NSEQ-1;
  ctx_t  : 0..NCTX-1;
  trk_t  : 0..NTRK-1;
  addr_t : 0..NLINE+NCL-1;    -- scheduler line address, data lines then check lines
  ord_t  : 0..NID+1;          -- AXI IDs, then fills, then tracker reads
  count_t : 0..3;
  sq_t   : 0..SCHQ-1;
  rl_t   : 0..RLINK-1;
  words_t : array [word_t] of ver_t;

  kind_t  : enum { RD, FW, PW };
  rstate_t : enum { LOOKUP, QUEUED, SENT, MERGED };
  fstate_t : enum { FDONE, FMARK, FNEED, FSENT };
  skind_t : enum { SRD, SFILL, SWR, SWB };
  owner_t : enum { CFREE, CAXI, CTRK };

  request_t : record
    live     : boolean;
    kind     : kind_t;
    st       : rstate_t;
    line     : line_t;
    way      : way_t;
    id       : id_t;
    seq      : seq_t;
    idseq    : seq_t;
    ver      : ver_t;      -- read: version expected, write: version written
    base     : ver_t;      -- partial write: old version expected
    ctx      : ctx_t;      -- read: context taken at grant, partial write: its entry's context
    ndata    : count_t;    -- W beats still to come
    joinable : boolean;
    dep      : array [req_t] of boolean;
    iddep    : array [req_t] of boolean;
  end;

  ctx_rec_t : record
    owner : owner_t;
    req   : req_t;
    snap  : ver_t;         -- check word version taken at grant
  end;

  way_rec_t : record
    valid : boolean;
    tag   : cl_t;
    dirty : boolean;
    cw    : words_t;
  end;

  slot_rec_t : record
    live   : boolean;
    way    : way_t;
    cl     : cl_t;
    fst    : fstate_t;
    marked : array [word_t] of boolean;
    vic    : boolean;      -- victim address held for its write-back
    vtag   : cl_t;
    vwords : words_t;
  end;

  sched_rec_t : record
    live  : boolean;
    kind  : skind_t;
    addr  : addr_t;
    ord   : ord_t;
    tag   : req_t;
    ver   : ver_t;
    words : words_t;
  end;

  link_rec_t : record
    live   : boolean;
    isfill : boolean;
    tag    : req_t;
    ver    : ver_t;
    words  : words_t;
  end;

var
  req   : array [req_t] of request_t;
  cache : array [way_t] of way_rec_t;
  slot  : array [slot_t] of slot_rec_t;
  ctx   : array [ctx_t] of ctx_rec_t;
  sq    : array [sq_t] of sched_rec_t;
  rl    : array [rl_t] of link_rec_t;
  wq    : array [0..NREQ-1] of req_t;    -- writes waiting for W data, AW order
  wqn   : 0..NREQ;
  issued : 0..BUDGET;

  -- cycle state
  wturn      : boolean;    -- the arbiter's turn: writes and write-backs, else reads and fills
  did_ar     : boolean;
  did_aw     : boolean;
  did_w      : boolean;
  did_lookup : boolean;
  alloc_busy : boolean;    -- tag write of an allocation takes the next lookup cycle
  did_grant  : boolean;
  did_serve  : boolean;
  did_link   : boolean;
  bw : record              -- bank write in flight, only without RULE_WRITE_AT_GRANT
    valid : boolean;
    way   : way_t;
    word  : word_t;
    ver   : ver_t;
    delay : 0..BANK_DELAY;
    line  : line_t;
  end;
  mem   : array [line_t] of ver_t;
  memcw : array [cl_t] of words_t;

  -- reference state for the checks
  lv     : array [line_t] of ver_t;
  acc    : array [line_t] of seq_t;
  left   : array [line_t] of seq_t;
  idacc  : array [id_t] of seq_t;
  idret  : array [id_t] of seq_t;

-- HELPERS
function cl_of(l : line_t) : cl_t;
begin
  return l / 2;
end;

function word_of(l : line_t) : word_t;
begin
  return l % 2;
end;

function count_kind(k : kind_t) : 0..NREQ;
var n : 0..NREQ;
begin
  n := 0;
  for r : req_t do
    if req[r].live & req[r].kind = k then n := n + 1; end;
  end;
  return n;
end;

function fill_pending(w : way_t; x : word_t) : boolean;
begin
  return exists s : slot_t do
    slot[s].live & slot[s].way = w & slot[s].fst != FDONE & !slot[s].marked[x]
  end;
end;

function word_held(r : req_t) : boolean;
begin
  return req[r].st != LOOKUP
       & cache[req[r].way].valid
       & cache[req[r].way].tag = cl_of(req[r].line)
       & !fill_pending(req[r].way, word_of(req[r].line));
end;

function pinned(w : way_t) : boolean;
begin
  return (exists s : slot_t do slot[s].live & slot[s].fst != FDONE & slot[s].way = w end)
       | (bw.valid & bw.way = w)
       | (RULE_PIN_TRACKER &
          exists r : req_t do
            req[r].live & req[r].kind = PW & req[r].st != LOOKUP & req[r].way = w
          end);
end;

function entry_taken(t : trk_t) : boolean;
begin
  return exists r : req_t do req[r].live & req[r].kind = PW & req[r].ctx = NRD + t end;
end;

-- A context that an AXI read may take at its grant
function context_open(c : ctx_t) : boolean;
begin
  return ctx[c].owner != CAXI
       & !(RULE_CONTEXT_RESERVE & c >= NRD & entry_taken(c - NRD));
end;

procedure release_context(c : ctx_t; r : req_t);
begin
  if ctx[c].owner != CFREE & ctx[c].req = r then
    undefine ctx[c];
    ctx[c].owner := CFREE;
  end;
end;

function deps_clear(r : req_t) : boolean;
begin
  return forall j : req_t do !req[r].dep[j] end;
end;

function sq_count() : 0..SCHQ;
var n : 0..SCHQ;
begin
  n := 0;
  for i : sq_t do
    if sq[i].live then n := n + 1; end;
  end;
  return n;
end;

function rl_count() : 0..RLINK;
var n : 0..RLINK;
begin
  n := 0;
  for i : rl_t do
    if rl[i].live then n := n + 1; end;
  end;
  return n;
end;

procedure clear_sched(var e : sched_rec_t);
begin
  undefine e;
  e.live := false;
end;

procedure send(k : skind_t; a : addr_t; o : ord_t; t : req_t);
var n : 0..SCHQ;
begin
  n := sq_count();
  assert n < SCHQ "scheduler queue overflow";
  sq[n].live := true;
  sq[n].kind := k;
  sq[n].addr := a;
  sq[n].ord := o;
  sq[n].tag := t;
end;

procedure free_request(r : req_t);
begin
  undefine req[r];
  req[r].live := false;
  for j : req_t do
    if req[j].live then
      req[j].dep[r] := false;
      req[j].iddep[r] := false;
    end;
  end;
end;

procedure free_slot_if_done(s : slot_t);
begin
  if slot[s].fst = FDONE & !slot[s].vic then
    undefine slot[s];
    slot[s].live := false;
  end;
end;

procedure close_joins(l : line_t);
begin
  if RULE_JOIN_CLOSE then
    for j : req_t do
      if req[j].live & req[j].kind = PW & req[j].line = l then
        req[j].joinable := false;
      end;
    end;
  end;
end;

procedure new_request(r : req_t; k : kind_t; l : line_t);
begin
  undefine req[r];
  req[r].live := true;
  req[r].kind := k;
  req[r].st := LOOKUP;
  req[r].line := l;
  req[r].seq := acc[l];
  req[r].ndata := 0;
  req[r].joinable := false;
  for j : req_t do
    req[r].iddep[j] := false;
    req[r].dep[j] := j != r & req[j].live & req[j].line = l;
  end;
  acc[l] := (acc[l] + 1) % NSEQ;
end;

procedure mark_word(w : way_t; x : word_t);
begin
  cache[w].dirty := true;
  for s : slot_t do
    if slot[s].live & slot[s].way = w & slot[s].fst != FDONE then
      slot[s].marked[x] := true;
      if slot[s].fst = FMARK & forall y : word_t do slot[s].marked[y] end then
        slot[s].fst := FDONE;
        free_slot_if_done(s);
      end;
    end;
  end;
end;

-- write into a way at grant, with the ownership check
procedure write_word(r : req_t);
var w : way_t;
    x : word_t;
begin
  w := req[r].way;
  x := word_of(req[r].line);
  if RULE_WRITE_AT_GRANT then
    assert cache[w].valid & cache[w].tag = cl_of(req[r].line)
      "check word written into a way owned by another check line";
    cache[w].cw[x] := req[r].ver;
    mark_word(w, x);
  else
    assert !bw.valid "bank write register busy";
    bw.valid := true;
    bw.way := w;
    bw.word := x;
    bw.ver := req[r].ver;
    bw.delay := BANK_DELAY;
    bw.line := req[r].line;
  end;
end;

-- GUARDS
function can_lookup(r : req_t; w : way_t) : boolean;
begin
  return req[r].live & req[r].st = LOOKUP
    & !(RULE_TRACKER_OLDEST & req[r].kind = PW & !deps_clear(r))
    & !(RULE_VICTIM_HOLD & exists s : slot_t do
          slot[s].live & slot[s].vic & slot[s].vtag = cl_of(req[r].line) end)
    & ((cache[w].valid & cache[w].tag = cl_of(req[r].line))
       | (!(exists v : way_t do cache[v].valid & cache[v].tag = cl_of(req[r].line) end)
          & !pinned(w) & exists t : slot_t do !slot[t].live end));
end;

-- A request waits for the arbiter when only the turn and room in the
-- scheduler queue keep it from its grant.
function read_waits(r : req_t) : boolean;
begin
  return req[r].live & req[r].kind = RD & req[r].st = QUEUED
    & deps_clear(r) & (forall j : req_t do !req[r].iddep[j] end)
    & (!RULE_HOLD_CHECK | word_held(r));
end;

function old_waits(r : req_t) : boolean;
begin
  return req[r].live & req[r].kind = PW & req[r].st = QUEUED
    & deps_clear(r) & word_held(r)
    & !(RULE_CONTEXT_RESERVE & ctx[req[r].ctx].owner = CAXI);
end;

function merged_waits(r : req_t) : boolean;
begin
  return req[r].live & req[r].kind = PW & req[r].st = MERGED
    & req[r].ndata = 0 & !bw.valid;
end;

function full_waits(r : req_t) : boolean;
begin
  return req[r].live & req[r].kind = FW & req[r].st = QUEUED
    & req[r].ndata = 0 & deps_clear(r) & !bw.valid;
end;

function fill_waits(s : slot_t) : boolean;
begin
  return slot[s].live & slot[s].fst = FNEED;
end;

function wb_waits(s : slot_t) : boolean;
begin
  return slot[s].live & slot[s].vic;
end;

function reads_wait() : boolean;
begin
  return (exists r : req_t do read_waits(r) | old_waits(r) end)
       | (exists s : slot_t do fill_waits(s) end);
end;

function writes_wait() : boolean;
begin
  return (exists r : req_t do merged_waits(r) | full_waits(r) end)
       | (exists s : slot_t do wb_waits(s) end);
end;

function can_read(r : req_t) : boolean;
begin
  return !wturn & read_waits(r) & sq_count() < SCHQ;
end;

function can_old(r : req_t) : boolean;
begin
  return !wturn & old_waits(r) & sq_count() < SCHQ;
end;

function can_merged(r : req_t) : boolean;
begin
  return wturn & merged_waits(r) & sq_count() < SCHQ;
end;

function can_full(r : req_t) : boolean;
begin
  return wturn & full_waits(r) & sq_count() < SCHQ;
end;

function can_fill(s : slot_t) : boolean;
begin
  return !wturn & fill_waits(s) & sq_count() < SCHQ;
end;

function can_wb(s : slot_t) : boolean;
begin
  return wturn & wb_waits(s) & sq_count() < SCHQ;
end;

function can_link() : boolean;
begin
  return rl[0].live
    & (rl[0].isfill
       | !req[rl[0].tag].live | req[rl[0].tag].kind = PW
       | !isundefined(ctx[req[rl[0].tag].ctx].snap)
       | word_held(rl[0].tag));
end;

function any_grant() : boolean;
begin
  return (exists r : req_t do can_read(r) | can_old(r) | can_merged(r) | can_full(r) end)
       | (exists s : slot_t do can_fill(s) | can_wb(s) end);
end;

-- AXI REQUESTS
ruleset l : line_t; i : id_t do
  rule "accept read"
    !did_ar & issued < BUDGET & count_kind(RD) < NRD & exists r : req_t do !req[r].live end
  ==>
  var n : req_t;
  begin
    did_ar := true;
    n := 0;
    while req[n].live do n := n + 1; end;
    issued := issued + 1;
    close_joins(l);
    new_request(n, RD, l);
    req[n].id := i;
    req[n].ver := lv[l];
    req[n].idseq := idacc[i];
    idacc[i] := (idacc[i] + 1) % NSEQ;
    for j : req_t do
      if req[j].live & j != n & req[j].kind = RD & req[j].id = i & req[j].st != SENT then
        req[n].iddep[j] := RULE_READ_ID_ORDER;
      end;
    end;
  end;
endruleset;

ruleset l : line_t do
  rule "accept full write"
    !did_aw & !did_ar & issued < BUDGET & count_kind(FW) < NFULL & wqn < NREQ & exists r : req_t do !req[r].live end
  ==>
  var n : req_t;
  begin
    did_aw := true;
    n := 0;
    while req[n].live do n := n + 1; end;
    issued := issued + 1;
    close_joins(l);
    new_request(n, FW, l);
    if !RULE_COMPARE_READS then
      for j : req_t do
        if req[j].live & req[j].kind = RD then req[n].dep[j] := false; end;
      end;
    end;
    lv[l] := (lv[l] + 1) % NVER;
    req[n].ver := lv[l];
    req[n].ndata := 1;
    wq[wqn] := n;
    wqn := wqn + 1;
  end;
endruleset;

ruleset l : line_t do
  rule "accept partial write"
    !did_aw & !did_ar & issued < BUDGET & wqn < NREQ
  ==>
  var n : req_t;
      t : trk_t;
      joined : boolean;
  begin
    did_aw := true;
    joined := false;
    for j : req_t do
      if !joined & req[j].live & req[j].kind = PW & req[j].line = l & req[j].joinable & req[j].ndata < 2 then
        -- join the live entry, only later requests wait
        joined := true;
        issued := issued + 1;
        lv[l] := (lv[l] + 1) % NVER;
        req[j].ver := lv[l];
        req[j].ndata := req[j].ndata + 1;
        wq[wqn] := j;
        wqn := wqn + 1;
      end;
    end;
    if !joined then
      if count_kind(PW) < NTRK & exists r : req_t do !req[r].live end then
        n := 0;
        while req[n].live do n := n + 1; end;
        t := 0;
        while entry_taken(t) do t := t + 1; end;
        issued := issued + 1;
        close_joins(l);
        new_request(n, PW, l);
        req[n].ctx := NRD + t;
        for j : req_t do
          if req[j].live & j != n then
            if !RULE_COMPARE_READS & req[j].kind = RD then req[n].dep[j] := false; end;
            if !RULE_COMPARE_FULL & req[j].kind = FW & req[j].ndata > 0 then req[n].dep[j] := false; end;
          end;
        end;
        req[n].base := lv[l];
        lv[l] := (lv[l] + 1) % NVER;
        req[n].ver := lv[l];
        req[n].ndata := 1;
        req[n].joinable := true;
        wq[wqn] := n;
        wqn := wqn + 1;
      end;
    end;
  end;
endruleset;

rule "W data"
  !did_w & wqn > 0
==>
var r : req_t;
begin
  did_w := true;
  r := wq[0];
  for i : 0..NREQ-2 do
    if i + 1 < wqn then wq[i] := wq[i + 1]; end;
  end;
  wqn := wqn - 1;
  undefine wq[wqn];
  req[r].ndata := req[r].ndata - 1;
end;

-- CHECK-LINE LOOKUP
-- Hit, or allocation of way w to a miss. Queued reads and full writes on an
-- evicted way look up again, only tracker entries and fill slots pin a way.
ruleset r : req_t; w : way_t do
  rule "lookup"
    !did_lookup & !alloc_busy & can_lookup(r, w)
  ==>
  var c : cl_t;
      x : word_t;
      hit : boolean;
      s : slot_t;
  begin
    did_lookup := true;
    c := cl_of(req[r].line);
    x := word_of(req[r].line);
    hit := exists v : way_t do cache[v].valid & cache[v].tag = c end;
    if hit then
      if cache[w].valid & cache[w].tag = c then
        req[r].way := w;
        req[r].st := QUEUED;
        for t : slot_t do
          if slot[t].live & slot[t].way = w & slot[t].fst = FMARK
             & !slot[t].marked[x] & req[r].kind != FW then
            slot[t].fst := FNEED;
          end;
        end;
      end;
    elsif !pinned(w) & exists t : slot_t do !slot[t].live end then
      s := 0;
      while slot[s].live do s := s + 1; end;
      undefine slot[s];
      slot[s].live := true;
      slot[s].way := w;
      slot[s].cl := c;
      slot[s].vic := false;
      for y : word_t do slot[s].marked[y] := false; end;
      if req[r].kind = FW then
        slot[s].fst := FMARK;
      else
        slot[s].fst := FNEED;
      end;
      if cache[w].valid & cache[w].dirty then
        slot[s].vic := true;
        slot[s].vtag := cache[w].tag;
        slot[s].vwords := cache[w].cw;
      end;
      for j : req_t do
        if req[j].live & req[j].st = QUEUED & req[j].way = w & req[j].kind != PW then
          req[j].st := LOOKUP;
          undefine req[j].way;
        end;
      end;
      alloc_busy := true;
      undefine cache[w];
      cache[w].valid := true;
      cache[w].tag := c;
      cache[w].dirty := false;
      req[r].way := w;
      req[r].st := QUEUED;
    end;
  end;
endruleset;

-- A prefetch takes the lookup port for a check line that is not held, and
-- allocates as a read's miss does. The design starts one only for a
-- sequential stream; the model starts one in any cycle. It never evicts the
-- way of a request that has looked up, which the design pins.
ruleset c : cl_t; w : way_t do
  rule "prefetch"
    PREFETCH & !did_lookup & !alloc_busy
    & !(exists r : req_t do req[r].live & req[r].st != LOOKUP & req[r].way = w end)
    & !(exists v : way_t do cache[v].valid & cache[v].tag = c end)
    & !(RULE_VICTIM_HOLD & exists s : slot_t do slot[s].live & slot[s].vic & slot[s].vtag = c end)
    & !pinned(w) & exists t : slot_t do !slot[t].live end
  ==>
  var s : slot_t;
  begin
    did_lookup := true;
    s := 0;
    while slot[s].live do s := s + 1; end;
    undefine slot[s];
    slot[s].live := true;
    slot[s].way := w;
    slot[s].cl := c;
    slot[s].vic := false;
    slot[s].fst := FNEED;
    for y : word_t do slot[s].marked[y] := false; end;
    if cache[w].valid & cache[w].dirty then
      slot[s].vic := true;
      slot[s].vtag := cache[w].tag;
      slot[s].vwords := cache[w].cw;
    end;
    alloc_busy := true;
    undefine cache[w];
    cache[w].valid := true;
    cache[w].tag := c;
    cache[w].dirty := false;
  end;
endruleset;

-- A marking slot fetches its line when a lookup waits for a way.
ruleset s : slot_t do
  rule "fill for eviction"
    slot[s].live & slot[s].fst = FMARK
    & exists r : req_t do req[r].live & req[r].st = LOOKUP end
  ==>
  begin
    slot[s].fst := FNEED;
  end;
endruleset;

-- EAST REQUEST GRANTS
-- An AXI read takes the highest open context, so it meets the tracker's
-- contexts first (the RTL takes the lowest, so that they meet last).
ruleset r : req_t do
  rule "grant read"
    !did_grant & can_read(r)
  ==>
  var c : ctx_t;
  begin
    did_grant := true;
    c := NCTX - 1;
    while !context_open(c) do c := c - 1; end;
    req[r].ctx := c;
    undefine ctx[c];
    ctx[c].owner := CAXI;
    ctx[c].req := r;
    if word_held(r) then
      ctx[c].snap := cache[req[r].way].cw[word_of(req[r].line)];
    end;
    assert req[r].seq = left[req[r].line] "request left ahead of an older one to its line";
    left[req[r].line] := (left[req[r].line] + 1) % NSEQ;
    send(SRD, req[r].line, req[r].id, r);
    req[r].st := SENT;
    for j : req_t do
      if req[j].live then
        req[j].dep[r] := false;
        req[j].iddep[r] := false;
      end;
    end;
  end;
endruleset;

ruleset r : req_t do
  rule "grant old-line read"
    !did_grant & can_old(r)
  ==>
  begin
    did_grant := true;
    ctx[req[r].ctx].owner := CTRK;
    ctx[req[r].ctx].req := r;
    ctx[req[r].ctx].snap := cache[req[r].way].cw[word_of(req[r].line)];
    assert req[r].seq = left[req[r].line] "old-line read left ahead of an older request";
    send(SRD, req[r].line, NID + 1, r);
    req[r].st := SENT;
  end;

  rule "grant merged write"
    !did_grant & can_merged(r)
  ==>
  begin
    did_grant := true;
    write_word(r);
    assert req[r].seq = left[req[r].line] "merged write left ahead of an older request";
    left[req[r].line] := (left[req[r].line] + 1) % NSEQ;
    send(SWR, req[r].line, 0, r);
    sq[sq_count() - 1].ver := req[r].ver;
    release_context(req[r].ctx, r);
    free_request(r);
  end;

  rule "grant full write"
    !did_grant & can_full(r)
  ==>
  begin
    did_grant := true;
    write_word(r);
    assert req[r].seq = left[req[r].line] "full write left ahead of an older request";
    left[req[r].line] := (left[req[r].line] + 1) % NSEQ;
    send(SWR, req[r].line, 0, r);
    sq[sq_count() - 1].ver := req[r].ver;
    free_request(r);
  end;
endruleset;

ruleset s : slot_t do
  rule "grant fill"
    !did_grant & can_fill(s)
  ==>
  begin
    did_grant := true;
    send(SFILL, NLINE + slot[s].cl, NID, s);
    slot[s].fst := FSENT;
  end;

  rule "grant write-back"
    !did_grant & can_wb(s)
  ==>
  begin
    did_grant := true;
    send(SWB, NLINE + slot[s].vtag, 0, s);
    sq[sq_count() - 1].words := slot[s].vwords;
    slot[s].vic := false;
    undefine slot[s].vtag;
    undefine slot[s].vwords;
    free_slot_if_done(s);
  end;
endruleset;

-- SCHEDULER
-- Any order that keeps one line address in order and reads of one
-- ordering ID in order.
ruleset i : sq_t do
  rule "scheduler serves"
    !did_serve & sq[i].live
    & (forall j : sq_t do j >= i | sq[j].addr != sq[i].addr end)
    & ((sq[i].kind != SRD & sq[i].kind != SFILL)
       | forall j : sq_t do
           j >= i | !(sq[j].kind = SRD | sq[j].kind = SFILL) | sq[j].ord != sq[i].ord
         end)
    & ((sq[i].kind != SRD & sq[i].kind != SFILL) | rl_count() < RLINK)
  ==>
  var n : 0..RLINK;
  begin
    did_serve := true;
    n := rl_count();
    switch sq[i].kind
      case SRD:
        rl[n].live := true;
        rl[n].isfill := false;
        rl[n].tag := sq[i].tag;
        rl[n].ver := mem[sq[i].addr];
      case SFILL:
        rl[n].live := true;
        rl[n].isfill := true;
        rl[n].tag := sq[i].tag;
        rl[n].words := memcw[sq[i].addr - NLINE];
      case SWR:
        mem[sq[i].addr] := sq[i].ver;
      case SWB:
        memcw[sq[i].addr - NLINE] := sq[i].words;
    end;
    for j : sq_t do
      if j >= i & j < SCHQ - 1 then sq[j] := sq[j + 1]; end;
    end;
    clear_sched(sq[SCHQ - 1]);
  end;
endruleset;

-- READ DATA LINK
-- The head beat is taken when its consumer expects it.
rule "read link head"
  !did_link & can_link()
==>
var r : req_t;
    s : slot_t;
    c : ctx_t;
begin
  did_link := true;
  if rl[0].isfill then
    s := rl[0].tag;
    assert slot[s].live & slot[s].fst = FSENT "fill return not expected by its slot";
    for x : word_t do
      if !slot[s].marked[x] then
        cache[slot[s].way].cw[x] := rl[0].words[x];
      end;
    end;
    slot[s].fst := FDONE;
    free_slot_if_done(s);
  else
    r := rl[0].tag;
    assert req[r].live & req[r].st = SENT "read return not expected by its context";
    c := req[r].ctx;
    assert ctx[c].owner != CFREE & ctx[c].req = r "read return found its context taken by another read";
    if isundefined(ctx[c].snap) then
      -- only without RULE_HOLD_CHECK: the beat waits for its check word
      ctx[c].snap := cache[req[r].way].cw[word_of(req[r].line)];
    end;
    -- for an old beat: it decodes with the check word of its own line's version
    assert ctx[c].snap = rl[0].ver "check word belongs to another data version";
    if req[r].kind = RD then
      assert rl[0].ver = req[r].ver "read returned a data version out of order";
      assert req[r].idseq = idret[req[r].id] "reads of one ID returned out of order";
      idret[req[r].id] := (idret[req[r].id] + 1) % NSEQ;
      release_context(c, r);
      free_request(r);
    else
      assert rl[0].ver = req[r].base "merge used another version of the old line";
      req[r].st := MERGED;
      req[r].joinable := false;
    end;
  end;
  for i : rl_t do
    if i < RLINK - 1 then rl[i] := rl[i + 1]; end;
  end;
  undefine rl[RLINK - 1];
  rl[RLINK - 1].live := false;
end;

-- CLOCK
-- The arbiter, the lookup port and the context lookup never idle while
-- they have work. The AXI master and the scheduler may idle.
rule "clock"
  (did_grant | !any_grant())
  & (did_lookup | alloc_busy | !exists r : req_t do exists w : way_t do can_lookup(r, w) end end)
  & (did_link | !can_link())
==>
begin
  -- The turn passes at a grant, and when its side has nothing waiting.
  if did_grant | (wturn & !writes_wait()) | (!wturn & !reads_wait()) then
    wturn := !wturn;
  end;
  did_ar := false;
  did_aw := false;
  did_w := false;
  alloc_busy := did_lookup & alloc_busy;
  did_lookup := false;
  did_grant := false;
  did_serve := false;
  did_link := false;
  if bw.valid then
    if bw.delay = 1 then
      assert cache[bw.way].valid & cache[bw.way].tag = cl_of(bw.line)
        "check word written into a way owned by another check line";
      cache[bw.way].cw[bw.word] := bw.ver;
      mark_word(bw.way, bw.word);
      undefine bw;
      bw.valid := false;
    else
      bw.delay := bw.delay - 1;
    end;
  end;
end;

-- START
startstate
begin
  for r : req_t do
    undefine req[r];
    req[r].live := false;
  end;
  for w : way_t do
    undefine cache[w];
    cache[w].valid := false;
  end;
  for s : slot_t do
    undefine slot[s];
    slot[s].live := false;
  end;
  for c : ctx_t do
    undefine ctx[c];
    ctx[c].owner := CFREE;
  end;
  for i : sq_t do clear_sched(sq[i]); end;
  for i : rl_t do
    undefine rl[i];
    rl[i].live := false;
  end;
  undefine wq;
  wqn := 0;
  issued := 0;
  wturn := false;
  did_ar := false;
  did_aw := false;
  did_w := false;
  did_lookup := false;
  alloc_busy := false;
  did_grant := false;
  did_serve := false;
  did_link := false;
  undefine bw;
  bw.valid := false;
  for l : line_t do
    mem[l] := 0;
    lv[l] := 0;
    acc[l] := 0;
    left[l] := 0;
  end;
  for c : cl_t do
    for x : word_t do memcw[c][x] := 0; end;
  end;
  for i : id_t do
    idacc[i] := 0;
    idret[i] := 0;
  end;
end;

-- PROPERTIES
invariant "one way for each check line"
  forall v : way_t do forall w : way_t do
    v = w | !cache[v].valid | !cache[w].valid | cache[v].tag != cache[w].tag
  end end;

invariant "one filling slot for each way"
  forall s : slot_t do forall t : slot_t do
    s = t | !slot[s].live | !slot[t].live | slot[s].fst = FDONE | slot[t].fst = FDONE
    | slot[s].way != slot[t].way
  end end;

invariant "a clean filled line matches DRAM"
  forall w : way_t do
    !cache[w].valid | cache[w].dirty
    | (exists x : word_t do fill_pending(w, x) end)
    | forall x : word_t do cache[w].cw[x] = memcw[cache[w].tag][x] end
  end;

invariant "an old-line read in flight owns its entry's context"
  forall r : req_t do
    !req[r].live | req[r].kind != PW | req[r].st != SENT
    | (ctx[req[r].ctx].owner = CTRK & ctx[req[r].ctx].req = r)
  end;

liveness "every accepted request completes"
  (forall r : req_t do !req[r].live end)
  & (forall s : slot_t do !slot[s].live | (slot[s].fst = FMARK & !slot[s].vic) end)
  & !sq[0].live & !rl[0].live & !bw.valid;
