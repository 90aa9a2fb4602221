-- Honeyeater-GPD: request ordering, credits and reorder slots (message level).
--
-- Actors
--   requester  issues page requests (tags in increasing order modulo NTAGS),
--              spends a page's cluster count from its credit, gets one credit
--              back at each published cluster's last beat.  rst_core_n domain.
--   L2 slice   holds the requests it has received, returns whole pages in any
--              order, a page's clusters in order.  NOT in the rst_core_n domain.
--   decoder    header parser (allocates a reorder slot per cluster header) and
--              reorder buffer (publishes the expected tag's clusters in
--              sequence order).  rst_core_n domain.
--   consumer   the culling unit's input; a ghost scoreboard of the requests in
--              issue order checks every published cluster.  rst_core_n domain.
--
-- The hardware names are: request = page request, header = cluster header
-- record reaching gpd_header, publish = the cluster_last beat of a cluster.
--
-- Decisions this model takes where the plan is open are listed in
-- model/README.rst ("Decisions").

const
  NTAGS:     4;   -- tag space (hardware: 16); must be >= CREDIT (see README)
  CREDIT:    4;   -- cluster credit (hardware: 8) = number of reorder slots
  NSLOTS:    4;   -- reorder slots (hardware: 8)
  MAXPAGE:   2;   -- clusters in a page, 1..MAXPAGE (hardware: 4) = CREDIT / 2
  MAXRESETS: 2;   -- core resets in one run (bounded so that liveness means
                  -- "drains without another reset", see README)
  -- L2 behaviour at a core reset:
  --   0  (b) the L2 discards every request and response from before the reset
  --          at the reset, and confirms it to the requester, which issues
  --          nothing until the confirmation arrives.            must pass
  --   1  (a) the L2 only restarts its stream at a page boundary (the page in
  --          progress is dropped or restarted from its first cluster) and may
  --          still deliver pages requested before the reset. must fail
  --   2  (b') as (b) but the L2 learns of the reset some time after the
  --          decoder has left it, and may deliver old clusters meanwhile.
  --                                                           must fail
  L2_MODE:   0;

type
  tag_t:   0..NTAGS-1;
  seq_t:   0..MAXPAGE-1;
  size_t:  1..MAXPAGE;
  crd_t:   0..CREDIT;
  ep_t:    0..MAXRESETS;             -- ghost: which reset epoch issued a page
  qidx_t:  0..CREDIT-1;
  slot_t:  scalarset(NSLOTS);        -- any free slot: symmetric
  sstate_t: enum { SFree, SAlloc, SDone };

  slot_r: record
    st:   sstate_t;
    tag:  tag_t;      -- hardware fields
    seq:  seq_t;
    last: boolean;
    gep:  ep_t;       -- ghost: data identifier = (gep, tag, gseq)
    gseq: seq_t;
  end;

  l2page_r: record
    pend: boolean;    -- received by the L2, not yet started
    n:    size_t;
  end;

var
  -- requester
  credits:     crd_t;
  next_tag:    tag_t;
  wait_conf:   boolean;        -- (b): waiting for the L2's confirmation
  -- ghost scoreboard of outstanding requests, oldest first (consumer side)
  sb_cnt:      0..CREDIT;
  sb_head_tag: tag_t;
  sb_n:        array [qidx_t] of size_t;
  sb_pub:      seq_t;          -- clusters of the oldest page already published
  -- L2
  l2:          array [ep_t] of array [tag_t] of l2page_r;
  l2_cur:      boolean;        -- a page is being streamed
  l2_cur_ep:   ep_t;
  l2_cur_tag:  tag_t;
  l2_cur_n:    size_t;
  l2_cur_sent: seq_t;
  l2_notice:   boolean;        -- mode 2: reset not yet seen by the L2
  conf_msg:    boolean;        -- confirmation in flight to the requester
  -- channel L2 -> decoder: one cluster header (the input skid buffer)
  ch_valid:    boolean;
  ch_tag:      tag_t;
  ch_last:     boolean;
  ch_gep:      ep_t;
  ch_gseq:     seq_t;
  -- decoder: header parser
  p_mid:       boolean;        -- inside a page (seen a non-last cluster)
  p_tag:       tag_t;
  p_seq:       seq_t;          -- sequence number the next cluster gets
  -- decoder: reorder buffer
  slots:       array [slot_t] of slot_r;
  rob_tag:     tag_t;
  rob_seq:     seq_t;
  -- environment
  resets_left: 0..MAXRESETS;

function epoch(): ep_t;
begin
  return MAXRESETS - resets_left;
end;

function sb_outstanding(): 0..CREDIT*MAXPAGE;
var c: 0..CREDIT*MAXPAGE;
begin
  c := 0;
  for i: qidx_t do
    if i < sb_cnt then c := c + sb_n[i]; endif;
  endfor;
  return c - sb_pub;
end;

procedure clear_slot(s: slot_t);
begin
  slots[s].st := SFree;
  undefine slots[s].tag;
  undefine slots[s].seq;
  undefine slots[s].last;
  undefine slots[s].gep;
  undefine slots[s].gseq;
end;

procedure clear_channel();
begin
  ch_valid := false;
  undefine ch_tag; undefine ch_last; undefine ch_gep; undefine ch_gseq;
end;

procedure clear_l2_cur();
begin
  l2_cur := false;
  undefine l2_cur_ep; undefine l2_cur_tag; undefine l2_cur_n; undefine l2_cur_sent;
end;

procedure clear_l2_page(e: ep_t; t: tag_t);
begin
  l2[e][t].pend := false;
  undefine l2[e][t].n;
end;

-- everything that rst_core_n resets
procedure core_domain_reset();
begin
  credits := CREDIT;
  next_tag := 0;
  sb_cnt := 0;
  undefine sb_head_tag;
  undefine sb_n;
  sb_pub := 0;
  clear_channel();             -- the decoder's input skid buffer empties
  p_mid := false;
  undefine p_tag;
  p_seq := 0;
  for s: slot_t do clear_slot(s); endfor;
  rob_tag := 0;
  rob_seq := 0;
end;

procedure l2_discard_all();
begin
  for e: ep_t do for t: tag_t do clear_l2_page(e, t); endfor; endfor;
  clear_l2_cur();
end;

startstate "idle"
begin
  core_domain_reset();
  wait_conf := false;
  l2_discard_all();
  l2_notice := false;
  conf_msg := false;
  resets_left := MAXRESETS;
end;

------------------------------------------------------------------------------
-- requester

ruleset n: size_t do
  rule "requester issues a page of n clusters"
    !wait_conf & credits >= n & sb_cnt < CREDIT
  ==>
  begin
    if exists i: qidx_t do i < sb_cnt & (sb_head_tag + i) % NTAGS = next_tag endexists then
      error "tag reuse: a tag is issued again while its page is still outstanding";
    endif;
    assert !l2[epoch()][next_tag].pend "model: L2 already holds this (epoch, tag)";
    l2[epoch()][next_tag].pend := true;
    l2[epoch()][next_tag].n := n;
    credits := credits - n;
    if sb_cnt = 0 then sb_head_tag := next_tag; endif;
    sb_n[sb_cnt] := n;
    sb_cnt := sb_cnt + 1;
    next_tag := (next_tag + 1) % NTAGS;
  end;
endruleset;

rule "requester receives the L2's reset confirmation"
  conf_msg
==>
begin
  if !wait_conf then
    error "unexpected message: reset confirmation while not waiting";
  endif;
  conf_msg := false;
  wait_conf := false;
end;

------------------------------------------------------------------------------
-- L2 slice

ruleset e: ep_t; t: tag_t do
  rule "L2 starts a page"
    !l2_cur & l2[e][t].pend
  ==>
  begin
    l2_cur := true;
    l2_cur_ep := e;
    l2_cur_tag := t;
    l2_cur_n := l2[e][t].n;
    l2_cur_sent := 0;
    clear_l2_page(e, t);
  end;
endruleset;

rule "L2 sends the next cluster header of its page"
  l2_cur & !ch_valid
==>
begin
  ch_valid := true;
  ch_tag := l2_cur_tag;
  ch_gep := l2_cur_ep;
  ch_gseq := l2_cur_sent;
  ch_last := (l2_cur_sent = l2_cur_n - 1);
  if l2_cur_sent = l2_cur_n - 1 then
    clear_l2_cur();
  else
    l2_cur_sent := l2_cur_sent + 1;
  endif;
end;

rule "L2 learns of the core reset late, discards and confirms (mode 2)"
  l2_notice
==>
begin
  l2_discard_all();
  l2_notice := false;
  conf_msg := true;
end;

------------------------------------------------------------------------------
-- decoder: header parser allocates a slot

ruleset s: slot_t do
  rule "header parser allocates slot s"
    ch_valid & slots[s].st = SFree
  ==>
  var seq: seq_t;
  begin
    if p_mid then
      if ch_tag != p_tag then
        error "unexpected message: header of another tag inside a page";
      endif;
      seq := p_seq;
    else
      seq := 0;
      if exists s2: slot_t do slots[s2].st != SFree & slots[s2].tag = ch_tag endexists then
        error "protocol error: first cluster of a page whose tag a slot holds";
      endif;
    endif;
    -- the hardware cannot see this; it is the data check of the model
    if ch_gseq != seq then
      error "data: parser's sequence number differs from the L2's";
    endif;
    slots[s].st := SAlloc;
    slots[s].tag := ch_tag;
    slots[s].seq := seq;
    slots[s].last := ch_last;
    slots[s].gep := ch_gep;
    slots[s].gseq := ch_gseq;
    if ch_last then
      p_mid := false; undefine p_tag; p_seq := 0;
    else
      p_mid := true; p_tag := ch_tag; p_seq := seq + 1;
    endif;
    clear_channel();
  end;

  rule "slot s becomes complete (last write captured)"
    slots[s].st = SAlloc
  ==>
  begin
    slots[s].st := SDone;
  end;
endruleset;

rule "header parser finds no free slot"
  ch_valid & forall s: slot_t do slots[s].st != SFree endforall
==>
begin
  error "protocol error: cluster header with no free slot";
end;

------------------------------------------------------------------------------
-- decoder: reorder buffer publishes; consumer checks; credit returns

ruleset s: slot_t do
  rule "reorder buffer publishes slot s"
    slots[s].st = SDone & slots[s].tag = rob_tag & slots[s].seq = rob_seq
  ==>
  begin
    -- consumer (ghost scoreboard): request order, exactly once, right data
    if sb_cnt = 0 then
      error "order: cluster published with no request outstanding";
    endif;
    if slots[s].tag != sb_head_tag | slots[s].seq != sb_pub then
      error "order: cluster published out of request order";
    endif;
    if slots[s].gep != epoch() | slots[s].gseq != sb_pub then
      error "data: published cluster is not the one requested (stale data)";
    endif;
    if slots[s].last != (sb_pub = sb_n[0] - 1) then
      error "order: page end published at the wrong cluster";
    endif;
    if sb_pub = sb_n[0] - 1 then
      for i: qidx_t do
        if i + 1 < sb_cnt then sb_n[i] := sb_n[i + 1]; endif;
      endfor;
      undefine sb_n[sb_cnt - 1];
      sb_cnt := sb_cnt - 1;
      sb_pub := 0;
      if sb_cnt = 0 then undefine sb_head_tag;
      else sb_head_tag := (sb_head_tag + 1) % NTAGS; endif;
    else
      sb_pub := sb_pub + 1;
    endif;
    -- credit returns at the cluster's last beat
    if credits = CREDIT then
      error "credit: returned credit exceeds the total";
    endif;
    credits := credits + 1;
    -- reorder buffer moves on
    if slots[s].last then
      rob_tag := (rob_tag + 1) % NTAGS;
      rob_seq := 0;
    else
      rob_seq := rob_seq + 1;
    endif;
    clear_slot(s);
  end;
endruleset;

------------------------------------------------------------------------------
-- core reset (rst_core_n alone; the L2 is not reset)

rule "core reset (L2 page in progress dropped)"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  core_domain_reset();
  switch L2_MODE
  case 0:
    l2_discard_all();          -- at the reset, everything from before it
    conf_msg := true;
    wait_conf := true;
  case 1:
    clear_l2_cur();            -- restart at a page boundary, keep the rest
    wait_conf := false;
  case 2:
    l2_notice := true;         -- the L2 discards later
    wait_conf := true;
  endswitch;
end;

rule "core reset (L2 restarts the page in progress from its first cluster)"
  resets_left > 0 & L2_MODE = 1 & l2_cur
==>
begin
  resets_left := resets_left - 1;
  core_domain_reset();
  l2[l2_cur_ep][l2_cur_tag].pend := true;
  l2[l2_cur_ep][l2_cur_tag].n := l2_cur_n;
  clear_l2_cur();
  wait_conf := false;
end;

------------------------------------------------------------------------------
-- properties

invariant "credits are conserved"
  credits + sb_outstanding() = CREDIT;

invariant "a requester that waits for the L2 has nothing outstanding"
  wait_conf -> (sb_cnt = 0 & credits = CREDIT);

-- each slot has one owner: no two slots hold the same cluster
invariant "each slot has at most one owner"
  forall a: slot_t do forall b: slot_t do
    (a != b & slots[a].st != SFree & slots[b].st != SFree) ->
      !(slots[a].tag = slots[b].tag & slots[a].seq = slots[b].seq)
  endforall endforall;

-- every unpublished cluster of an outstanding request is in exactly one place
-- (not yet sent by the L2, on the channel, or in a slot); nothing of the
-- current epoch exists that was not requested
function places(t: tag_t; c: seq_t): 0..NSLOTS+3;
var k: 0..NSLOTS+3;
begin
  k := 0;
  if l2[epoch()][t].pend then
    if c < l2[epoch()][t].n then k := k + 1; endif;
  endif;
  if l2_cur then
    if l2_cur_ep = epoch() & l2_cur_tag = t & c >= l2_cur_sent & c < l2_cur_n then
      k := k + 1;
    endif;
  endif;
  if ch_valid then
    if ch_gep = epoch() & ch_tag = t & ch_gseq = c then k := k + 1; endif;
  endif;
  for s: slot_t do
    if slots[s].st != SFree then
      if slots[s].gep = epoch() & slots[s].tag = t & slots[s].gseq = c then
        k := k + 1;
      endif;
    endif;
  endfor;
  return k;
end;

function requested_unpublished(t: tag_t; c: seq_t): boolean;
begin
  for i: qidx_t do
    if i < sb_cnt then
      if (sb_head_tag + i) % NTAGS = t then
        return c < sb_n[i] & (i > 0 | c >= sb_pub);
      endif;
    endif;
  endfor;
  return false;
end;

invariant "each requested cluster is in exactly one place until published"
  forall t: tag_t do forall c: seq_t do
    places(t, c) = (requested_unpublished(t, c) ? 1 : 0)
  endforall endforall;

-- deadlock: while anything is outstanding, some rule other than issuing a
-- request and the core reset is enabled
function anything_outstanding(): boolean;
begin
  return sb_cnt > 0 | l2_cur | ch_valid | conf_msg | l2_notice
       | (exists e: ep_t do exists t: tag_t do l2[e][t].pend endexists endexists)
       | (exists s: slot_t do slots[s].st != SFree endexists);
end;

function progress_enabled(): boolean;
begin
  return conf_msg | l2_notice | l2_cur | ch_valid
       | (exists e: ep_t do exists t: tag_t do l2[e][t].pend endexists endexists)
       | (exists s: slot_t do slots[s].st = SAlloc endexists)
       | (exists s: slot_t do slots[s].st = SDone & slots[s].tag = rob_tag
                              & slots[s].seq = rob_seq endexists);
end;

invariant "some rule other than issue and reset is enabled while anything is outstanding"
  anything_outstanding() -> progress_enabled();

-- liveness: from every reachable state the block can drain completely.
-- Resets are bounded, so from a state with no resets left this holds only if
-- it drains without any reset (see README).
liveness "everything outstanding can drain"
  !anything_outstanding() & resets_left = 0;
