-- Honeyeater-GPD: the reorder buffer's slot table, cycle by cycle.
--
-- One rule, "cycle", is one clk_core edge.  Its parameters are the inputs of
-- that cycle, chosen freely by the checker:
--   hdr  0 = no cluster header this cycle, n = a header of a cluster of n beats
--   ext  the extractor delivers the next write of its current cluster
--   rdy  cluster_ready
-- Everything inside the block is computed from the flops' present values and
-- written back as the values after the edge.
--
-- Pieces (sizes are constants below):
--   header stage    allocates the lowest slot free in free_q, the registered
--                   copy of the free vector (one cycle old), and queues the
--                   cluster for the extractor (one cluster ahead at most).
--   write path      a write leaves the extractor into station 1, passes
--                   WSTAGES stations, and the bank captures it at the edge
--                   that ends the last station.  The slot's written flag is
--                   set by the capture of the cluster's last write.
--   sequencer       looks at the slot table, takes the expected cluster's
--                   slot once written, issues one read a cycle while
--                   fifo occupancy + reads in flight < RSTAGES; the bank
--                   captures the read at the end of the issue cycle, and the
--                   capture of the last read frees the slot (free flop).
--   read path       RSTAGES stages from the read to the output FIFO, FIFO of
--                   FIFO_DEPTH with bypass, output flop, cluster_ready.
--   ghosts          credits (a header only while the requester has credit;
--                   one back when a cluster's last beat leaves the port),
--                   the bank's contents as the writer's cluster id, the
--                   expected published (cluster, beat), latency and progress.
-- One tag: cluster ids are allocation order modulo NCID.
--
-- FIX_ALLOC_MASK selects the rule the plan leaves open (model/README.rst):
--   false  the header stage uses free_q as it is (the plan's text): fails,
--          two headers in consecutive cycles get the same slot.
--   true   the header stage also masks the slot it allocated in the previous
--          cycle: passes.

const
  NSLOTS:     3;           -- reorder slots = credit (hardware: 8)
  MAXB:       2;           -- beats (one write, one read each) per cluster
  WSTAGES:    3;           -- stations from the extractor to the bank write
  RSTAGES:    3;           -- stages from the read to the output FIFO
  FIFO_DEPTH: 3;           -- output FIFO entries
  QDEPTH:     2;           -- clusters allocated and not fully extracted
  NCID:       NSLOTS + 1;  -- cluster ids (allocation order modulo NCID)
  LAT_BOUND:  RSTAGES + 1; -- edges from the read capture to valid at the
                           -- port: the bypass path (RSTAGES) plus the one
                           -- cycle the plan's "5 to 6 cycles" allows
  PROG_BOUND: RSTAGES + 1; -- cycles with cluster_ready high and work ready
                           -- in the reorder buffer but no beat out
  FIX_ALLOC_MASK: true;

type
  slot_t:  0..NSLOTS-1;
  cid_t:   0..NCID-1;
  beat_t:  0..MAXB-1;
  nb_t:    1..MAXB;
  wst_t:   1..WSTAGES;
  rst_t:   1..RSTAGES;
  fidx_t:  0..FIFO_DEPTH-1;
  qidx_t:  0..QDEPTH-1;
  age_t:   0..LAT_BOUND + FIFO_DEPTH + 2;

  slot_r: record
    free:    boolean;      -- the free flop
    cid:     cid_t;        -- the slot table's (tag, seq); undefined when free
    nb:      nb_t;         -- beats of the cluster
    written: boolean;      -- last write captured
    rd:      0..MAXB;      -- reads issued (> 0: reads began)
  end;

  wr_r: record             -- a write in the vertex write path
    valid: boolean;
    slot:  slot_t;
    word:  beat_t;
    cid:   cid_t;          -- data: the cluster the extractor writes
    last:  boolean;
  end;

  beat_r: record           -- a read beat (read stage, FIFO entry, output flop)
    valid:   boolean;
    cid:     cid_t;        -- data read from the bank
    beat:    beat_t;
    last:    boolean;
    stalled: boolean;      -- ghost: cluster_ready was low during its life
    age:     age_t;        -- ghost, FIFO only: edges since the read
  end;

  ext_r: record
    slot: slot_t;
    cid:  cid_t;
    nb:   nb_t;
  end;

var
  slots:    array [slot_t] of slot_r;
  free_q:   array [slot_t] of boolean;   -- registered copy of the free flops
  alloc_v:  boolean;                     -- header allocated last cycle
  alloc_s:  slot_t;                      --   that slot
  next_cid: cid_t;                       -- header: id of the next cluster
  mem:      array [slot_t] of array [beat_t] of cid_t;  -- bank contents
  extq:     array [qidx_t] of ext_r;     -- clusters waiting for the extractor
  extq_n:   0..QDEPTH;
  ext_w:    beat_t;                      -- next write of extq[0]
  ws:       array [wst_t] of wr_r;       -- write stations
  exp_cid:  cid_t;                       -- sequencer: cluster to publish
  rs:       array [rst_t] of beat_r;     -- read stages
  fifo:     array [fidx_t] of beat_r;
  fifo_n:   0..FIFO_DEPTH;
  outf:     beat_r;                      -- output flop (cluster_valid)
  -- ghosts
  credits:  0..NSLOTS;
  pub_cid:  cid_t;
  pub_beat: beat_t;
  prog:     0..PROG_BOUND + 1;

procedure clear_beat(var b: beat_r);
begin
  b.valid := false;
  undefine b.cid; undefine b.beat; undefine b.last;
  undefine b.stalled; undefine b.age;
end;

procedure clear_wr(var w: wr_r);
begin
  w.valid := false;
  undefine w.slot; undefine w.word; undefine w.cid; undefine w.last;
end;

procedure free_slot(s: slot_t);
begin
  slots[s].free := true;
  undefine slots[s].cid; undefine slots[s].nb;
  undefine slots[s].written; undefine slots[s].rd;
  undefine mem[s];           -- the old contents are nobody's data
end;

procedure fifo_push(b: beat_r; age: age_t);
begin
  if fifo_n = FIFO_DEPTH then
    error "output FIFO overflows";
  endif;
  fifo[fifo_n] := b;
  fifo[fifo_n].age := age;
  if b.stalled then undefine fifo[fifo_n].age; endif;
  fifo_n := fifo_n + 1;
end;

startstate "reset"
begin
  for s: slot_t do free_slot(s); free_q[s] := true; endfor;
  alloc_v := false; undefine alloc_s;
  next_cid := 0;
  undefine extq; extq_n := 0; ext_w := 0;
  for i: wst_t do clear_wr(ws[i]); endfor;
  exp_cid := 0;
  for i: rst_t do clear_beat(rs[i]); endfor;
  for i: fidx_t do clear_beat(fifo[i]); endfor;
  fifo_n := 0;
  clear_beat(outf);
  credits := NSLOTS;
  pub_cid := 0; pub_beat := 0;
  prog := 0;
end;

ruleset hdr: 0..MAXB; ext: boolean; rdy: boolean do
rule "cycle"
  -- the environment offers a header only while the requester has credit
  -- and the header stage has room (one cluster ahead of the extractor)
  hdr = 0 | (credits > 0 & extq_n < QDEPTH)
==>
var
  o_free:   array [slot_t] of boolean;   -- free flops before the edge
  o_rs:     array [rst_t] of beat_r;
  o_ws:     array [wst_t] of wr_r;
  inflight: 0..RSTAGES;
  occ:      0..FIFO_DEPTH;
  pub:      boolean;
  arr:      beat_r;
  work:     boolean;
  issued:   boolean;
  found:    boolean;
  s:        slot_t;
  b:        beat_t;
  view:     array [slot_t] of boolean;
  w:        wr_r;
  new_alloc_v: boolean;
  ea:       ext_r;
begin
  for i: slot_t do o_free[i] := slots[i].free; endfor;
  o_rs := rs;
  o_ws := ws;
  inflight := 0;
  for i: rst_t do if rs[i].valid then inflight := inflight + 1; endif; endfor;
  occ := fifo_n;

  -- work the reorder buffer could do (for the progress check)
  work := outf.valid | fifo_n > 0 | inflight > 0
        | exists i: slot_t do !slots[i].free & slots[i].cid = exp_cid
                              & slots[i].written endexists;

  ---------------------------------------------------------------- port
  pub := outf.valid & rdy;
  if pub then
    if outf.cid != pub_cid | outf.beat != pub_beat then
      error "order/data: beat at the port is not the next one requested";
    endif;
    if outf.last then
      credits := credits + 1;            -- credit back at cluster_last
      pub_cid := (pub_cid + 1) % NCID;
      pub_beat := 0;
    else
      pub_beat := pub_beat + 1;
    endif;
  endif;

  ------------------------------------------- FIFO with bypass, output flop
  arr := o_rs[RSTAGES];
  if arr.valid & !rdy then arr.stalled := true; endif;
  -- beats waiting in the FIFO age by one edge; ready low marks them stalled
  for i: fidx_t do
    if i < fifo_n then
      if !rdy then fifo[i].stalled := true; undefine fifo[i].age; endif;
      if !fifo[i].stalled then fifo[i].age := fifo[i].age + 1; endif;
    endif;
  endfor;
  if !outf.valid | pub then
    if fifo_n > 0 then
      -- head becomes valid at the port after this edge
      if !fifo[0].stalled & fifo[0].age > LAT_BOUND then
        error "latency: beat valid at the port later than the bound";
      endif;
      outf := fifo[0];
      undefine outf.age;
      for i: fidx_t do
        if i + 1 < fifo_n then fifo[i] := fifo[i + 1]; endif;
      endfor;
      clear_beat(fifo[fifo_n - 1]);
      fifo_n := fifo_n - 1;
      if arr.valid then fifo_push(arr, RSTAGES); endif;
    elsif arr.valid then
      -- bypass
      if !arr.stalled & RSTAGES > LAT_BOUND then
        error "latency: beat valid at the port later than the bound";
      endif;
      outf := arr;
      undefine outf.age;
    else
      clear_beat(outf);
    endif;
  else
    if arr.valid then fifo_push(arr, RSTAGES); endif;
  endif;
  if outf.valid then
    undefine outf.stalled;             -- no longer matters at the port
  endif;

  ------------------------------------------------------- read stages shift
  for i: rst_t do
    if i > 1 then
      rs[i] := o_rs[i - 1];
      if rs[i].valid & !rdy then rs[i].stalled := true; endif;
    endif;
  endfor;
  clear_beat(rs[1]);

  --------------------------------------------------------- sequencer read
  issued := false;
  if occ + inflight < RSTAGES then
    for i: slot_t do
      if !issued & !slots[i].free then
        if slots[i].cid = exp_cid & slots[i].written then
          issued := true; s := i;
        endif;
      endif;
    endfor;
  endif;
  if issued then
    b := slots[s].rd;
    -- ownership: no read before the last write was captured, no write in
    -- flight or captured at this edge into this slot
    for i: wst_t do
      if o_ws[i].valid then
        if o_ws[i].slot = s then
          error "ownership: read of a slot with a write still in flight";
        endif;
      endif;
    endfor;
    if isundefined(mem[s][b]) then
      error "data: read of a word that the owner never wrote";
    endif;
    if mem[s][b] != slots[s].cid then
      error "data: read returns another cluster's data";
    endif;
    rs[1].valid := true;
    rs[1].cid := mem[s][b];
    rs[1].beat := b;
    rs[1].last := (b = slots[s].nb - 1);
    rs[1].stalled := false;
    if b = slots[s].nb - 1 then
      -- last read captured by the bank at this edge: free flop set
      free_slot(s);
      exp_cid := (exp_cid + 1) % NCID;
    else
      slots[s].rd := b + 1;
    endif;
  endif;

  ------------------------------------------------- bank captures a write
  w := o_ws[WSTAGES];
  if w.valid then
    if slots[w.slot].free then
      error "ownership: write into a free slot";
    endif;
    if slots[w.slot].cid != w.cid then
      error "ownership: write into a slot that another cluster owns";
    endif;
    if slots[w.slot].rd > 0 then
      error "ownership: write into a slot after its reads began";
    endif;
    mem[w.slot][w.word] := w.cid;
    if w.last then slots[w.slot].written := true; endif;
  endif;
  for i: wst_t do
    if i > 1 then ws[i] := o_ws[i - 1]; endif;
  endfor;
  clear_wr(ws[1]);

  -------------------------------------------------------------- extractor
  if ext & extq_n > 0 then
    ea := extq[0];
    ws[1].valid := true;
    ws[1].slot := ea.slot;
    ws[1].word := ext_w;
    ws[1].cid := ea.cid;
    ws[1].last := (ext_w = ea.nb - 1);
    if ext_w = ea.nb - 1 then
      for i: qidx_t do
        if i + 1 < extq_n then extq[i] := extq[i + 1]; endif;
      endfor;
      undefine extq[extq_n - 1];
      extq_n := extq_n - 1;
      ext_w := 0;
    else
      ext_w := ext_w + 1;
    endif;
  endif;

  ----------------------------------------------------------- header stage
  new_alloc_v := false;
  if hdr > 0 then
    for i: slot_t do
      view[i] := free_q[i];
      if FIX_ALLOC_MASK & alloc_v then
        if alloc_s = i then view[i] := false; endif;
      endif;
    endfor;
    found := false;
    for i: slot_t do
      if !found & view[i] then found := true; s := i; endif;
    endfor;
    if !found then
      error "protocol error: header finds no free slot";
    endif;
    if !o_free[s] then
      error "ownership: header allocates a slot that is busy";
    endif;
    slots[s].free := false;
    slots[s].cid := next_cid;
    slots[s].nb := hdr;
    slots[s].written := false;
    slots[s].rd := 0;
    extq[extq_n].slot := s;
    extq[extq_n].cid := next_cid;
    extq[extq_n].nb := hdr;
    extq_n := extq_n + 1;
    next_cid := (next_cid + 1) % NCID;
    credits := credits - 1;
    new_alloc_v := true;
  endif;
  alloc_v := new_alloc_v;
  if new_alloc_v then alloc_s := s; else undefine alloc_s; endif;

  ------------------------------------------------ registered free vector
  for i: slot_t do free_q[i] := o_free[i]; endfor;

  -------------------------------------------------------------- progress
  if rdy & work & !pub then
    if prog = PROG_BOUND then
      error "progress: cluster_ready high and work ready, but no beat out";
    endif;
    prog := prog + 1;
  else
    prog := 0;
  endif;
end;
endruleset;

------------------------------------------------------------------ invariants

function clusters_in_rob(): 0..NSLOTS * 2 + RSTAGES + FIFO_DEPTH + 1;
var k: 0..NSLOTS * 2 + RSTAGES + FIFO_DEPTH + 1;
begin
  k := 0;
  for i: slot_t do if !slots[i].free then k := k + 1; endif; endfor;
  -- clusters whose slot is freed and whose last beat is not yet out
  for i: rst_t do
    if rs[i].valid then if rs[i].last then k := k + 1; endif; endif;
  endfor;
  for i: fidx_t do
    if i < fifo_n then if fifo[i].last then k := k + 1; endif; endif;
  endfor;
  if outf.valid then if outf.last then k := k + 1; endif; endif;
  return k;
end;

invariant "credits count the clusters between header and port"
  credits + clusters_in_rob() = NSLOTS;

invariant "each slot has one owner: no two busy slots hold the same cluster"
  forall a: slot_t do forall b: slot_t do
    (a != b & !slots[a].free & !slots[b].free) -> slots[a].cid != slots[b].cid
  endforall endforall;

invariant "a written slot has no write in flight"
  forall a: slot_t do
    (!slots[a].free & slots[a].written) ->
      forall i: wst_t do ws[i].valid -> ws[i].slot != a endforall
  endforall;

-- every state can drain: all slots free and nothing in flight
liveness "the reorder buffer can drain"
  credits = NSLOTS & extq_n = 0
  & forall i: wst_t do !ws[i].valid endforall;
