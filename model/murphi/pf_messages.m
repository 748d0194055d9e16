-- LEFT OUT
-- Parity, the tag banks' timing and lookup priority (the pipeline model has
-- them), more than one set or slice, resets and registers.  A victim is two
-- beats.  A lookup sees the tags and entries as they stand at one step, its
-- B, and its response comes with that step.  A slice serves one miss of a
-- line at a time and ends it only once every back-probe of it is answered.
-- The make target runs two sizes: two cores with one entry and one credit
-- each (below), and one core with three of each, two crossbar credits and
-- three slots.

-- SWITCHES
-- The make target also builds copies with one switch turned off and expects
-- each of them to fail.
const
  HOLD_NOTICES_FOR_VICTIM : true;       -- R1
  MATCH_PENDING_INSTALLS : true;        -- R2
  STRICT_UPDATE_ORDER : true;
  INFLIGHT_ENDS_AT_DONE : true;
  FIFO_DRAINS_WITH_BEATS : true;
  NEVER_PROBE_REQUESTER : true;         -- lk_own
  OWN_INFLIGHT_COUNTS : true;           -- lk_own
  MATCH_VICTIMS_UNTIL_RESPONSE : true;  -- slice rule
  NOT_HELD_AFTER_ACCEPT : true;         -- core rule
  REPEAT_EMPTY_LOOKUP : true;           -- slice rule
  CREDITS_WITHIN_SLOTS : true;          -- crossbar rule

-- SIZES
const
  NCORE : 2;
  NLINE : 2;
  NWAY : 2;
  NENTRY : 1;
  NCREDIT : 1;
  NXBAR : 1;                            -- crossbar credits a partition
  NSLOT : 2;                            -- crossbar slots a partition
  NPROBE : 1;
  NUPDATE : 2;                          -- NENTRY + NCREDIT

type
  Core : scalarset(NCORE);
  Line : scalarset(NLINE);
  Way : scalarset(NWAY);
  Entry : scalarset(NENTRY);
  Age : 0..NENTRY - 1;
  UpdateIndex : 0..NUPDATE - 1;
  UpdateCount : 0..NUPDATE;
  CreditCount : 0..NCREDIT;
  XbarCount : 0..NXBAR;
  SlotCount : 0..NSLOT;
  ProbeCount : 0..NPROBE;

  WayState : enum { W_EMPTY, W_PENDING, W_VALID };
  PortState : enum { P_IDLE, P_PRESENT, P_MID };
  EntryState : enum { E_FREE, E_OPEN, E_FULL, E_SENT, E_ACKED, E_DONE };
  UpdateKind : enum { U_REMOVE, U_INSTALL, U_INVALIDATE };
  MissState : enum { M_NONE, M_NEW, M_LOOKUP, M_ANSWER };
  Round : 1..2;

  CoreWay : record
    state : WayState;
    line : Line;
  end;

  CoreSide : record
    way : array [Way] of CoreWay;
    port : PortState;
    port_line : Line;
    credits : CreditCount;
    probe : array [0..NPROBE - 1] of Line;
    probes : ProbeCount;
  end;

  ShadowWay : record
    valid : boolean;
    tag : Line;
  end;

  Update : record
    kind : UpdateKind;
    line : Line;
    way : Way;
    entry : Entry;
    released : boolean;
  end;

  InflightEntry : record
    state : EntryState;
    line : Line;
    removed : boolean;
    age : Age;
  end;

  Partition : record
    shadow : array [Way] of ShadowWay;
    update : array [UpdateIndex] of Update;
    updates : UpdateCount;
    entry : array [Entry] of InflightEntry;
    xbar_credits : XbarCount;
  end;

  Miss : record
    state : MissState;
    requester : Core;
    round : Round;
    arrived : boolean;                  -- a victim of the line reached the slice
    waiting : array [Core] of boolean;  -- back-probe answers still due
    probed : boolean;
    inflight : boolean;
    given : boolean;                    -- a probed core sent its victim
  end;

var
  core : array [Core] of CoreSide;
  part : array [Core] of Partition;
  l3_has : array [Line] of boolean;
  miss : array [Line] of Miss;

-- QUERIES
function core_holds(c : Core; l : Line) : boolean;
begin
  for w : Way do
    if core[c].way[w].state = W_VALID then
      if core[c].way[w].line = l then
        return true;
      end;
    end;
  end;
  return false;
end;

function core_waits_for(c : Core; l : Line) : boolean;
begin
  for w : Way do
    if core[c].way[w].state = W_PENDING then
      if core[c].way[w].line = l then
        return true;
      end;
    end;
  end;
  return false;
end;

function core_has_way_for(c : Core; l : Line) : boolean;
begin
  for w : Way do
    if core[c].way[w].state != W_EMPTY then
      if core[c].way[w].line = l then
        return true;
      end;
    end;
  end;
  return false;
end;

function at_port(c : Core; l : Line) : boolean;
begin
  return core[c].port != P_IDLE & core[c].port_line = l;
end;

function entries_used(p : Core) : 0..NENTRY;
var n : 0..NENTRY;
begin
  n := 0;
  for e : Entry do
    if part[p].entry[e].state != E_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

-- An entry whose done has come but whose removal is not yet written hides
-- the stale tag of its line.
function tag_masked(p : Core; l : Line) : boolean;
begin
  if !INFLIGHT_ENDS_AT_DONE then
    return false;
  end;
  for e : Entry do
    if part[p].entry[e].state = E_DONE & !part[p].entry[e].removed then
      if part[p].entry[e].line = l then
        return true;
      end;
    end;
  end;
  return false;
end;

function tag_hit(p : Core; l : Line) : boolean;
begin
  if tag_masked(p, l) then
    return false;
  end;
  for w : Way do
    if part[p].shadow[w].valid then
      if part[p].shadow[w].tag = l then
        return true;
      end;
    end;
  end;
  return false;
end;

-- An install followed by a removal of the same line no longer matches.
function install_pending(p : Core; l : Line) : boolean;
var found : boolean;
begin
  found := false;
  for i : UpdateIndex do
    if i < part[p].updates then
      if part[p].update[i].line = l then
        if part[p].update[i].kind = U_INSTALL then
          found := true;
        elsif part[p].update[i].kind = U_REMOVE & INFLIGHT_ENDS_AT_DONE then
          found := false;
        end;
      end;
    end;
  end;
  return found;
end;

function lookup_hit(p : Core; l : Line) : boolean;
begin
  return tag_hit(p, l) | (MATCH_PENDING_INSTALLS & install_pending(p, l));
end;

function on_way_to_l3(p : Core; l : Line) : boolean;
begin
  for e : Entry do
    if part[p].entry[e].state = E_OPEN | part[p].entry[e].state = E_FULL | part[p].entry[e].state = E_SENT
       | part[p].entry[e].state = E_ACKED then
      if part[p].entry[e].line = l then
        return true;
      end;
    end;
  end;
  return false;
end;

function lookup_inflight(p : Core; l : Line) : boolean;
begin
  if INFLIGHT_ENDS_AT_DONE then
    return on_way_to_l3(p, l);
  end;
  for e : Entry do
    if part[p].entry[e].state != E_FREE then
      if part[p].entry[e].line = l then
        return true;
      end;
    end;
  end;
  return false;
end;

function notices_queued(p : Core) : UpdateCount;
var n : UpdateCount;
begin
  n := 0;
  for i : UpdateIndex do
    if i < part[p].updates then
      if part[p].update[i].kind != U_REMOVE then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function copies(l : Line) : 0..10;
var n : 0..10;
begin
  n := 0;
  if l3_has[l] then
    n := n + 1;
  end;
  for c : Core do
    if core_holds(c, l) then
      n := n + 1;
    end;
    if at_port(c, l) & core[c].port = P_PRESENT then
      n := n + 1;
    end;
    if on_way_to_l3(c, l) then
      n := n + 1;
    end;
  end;
  return n;
end;

function slots_held(p : Core) : SlotCount;
var n : SlotCount;
begin
  n := 0;
  for e : Entry do
    if part[p].entry[e].state = E_SENT then
      n := n + 1;
    end;
  end;
  return n;
end;

-- CROSSBAR
-- The crossbar returns a credit, at the step that lands or frees a line,
-- while the partition holds fewer than all and its credits and the lines in
-- the slots are fewer than the slots.  The pulse's way to the partition is
-- left out, since the crossbar counts it as held.
procedure return_credit(p : Core);
begin
  if part[p].xbar_credits < NXBAR
     & (!CREDITS_WITHIN_SLOTS | part[p].xbar_credits + slots_held(p) < NSLOT) then
    part[p].xbar_credits := part[p].xbar_credits + 1;
  end;
end;

function answers_due(l : Line) : boolean;
begin
  for c : Core do
    if miss[l].waiting[c] then
      return true;
    end;
  end;
  return false;
end;

function quiet(p : Core) : boolean;
begin
  return part[p].updates = 0 & entries_used(p) = 0 & core[p].port = P_IDLE;
end;

-- UPDATE LIST
procedure push_update(p : Core; u : Update);
begin
  assert part[p].updates < NUPDATE "update list overflow";
  part[p].update[part[p].updates] := u;
  part[p].updates := part[p].updates + 1;
end;

procedure drop_update(p : Core; i : UpdateIndex);
begin
  for j : UpdateIndex do
    if j >= i & j + 1 < part[p].updates then
      part[p].update[j] := part[p].update[j + 1];
    end;
  end;
  undefine part[p].update[part[p].updates - 1];
  part[p].updates := part[p].updates - 1;
end;

procedure release_oldest_notice(p : Core);
var done : boolean;
begin
  done := false;
  for i : UpdateIndex do
    if !done & i < part[p].updates then
      if part[p].update[i].kind != U_REMOVE & !part[p].update[i].released then
        part[p].update[i].released := true;
        done := true;
      end;
    end;
  end;
end;

function notice_held(p : Core) : boolean;
begin
  for i : UpdateIndex do
    if i < part[p].updates then
      if part[p].update[i].kind != U_REMOVE & !part[p].update[i].released then
        return true;
      end;
    end;
  end;
  return false;
end;

function may_release(p : Core) : boolean;
begin
  return !HOLD_NOTICES_FOR_VICTIM | core[p].port != P_PRESENT;
end;

-- Strict order applies the head only.  Otherwise a removal may pass
-- notices that are still held in the FIFO.
function may_apply(p : Core; i : UpdateIndex) : boolean;
begin
  if i >= part[p].updates then
    return false;
  end;
  if i = 0 then
    return part[p].update[0].kind = U_REMOVE | part[p].update[0].released;
  end;
  if STRICT_UPDATE_ORDER | part[p].update[i].kind != U_REMOVE then
    return false;
  end;
  for j : UpdateIndex do
    if j < i then
      if part[p].update[j].kind = U_REMOVE | part[p].update[j].released then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure notice(c : Core; k : UpdateKind; l : Line; w : Way);
var u : Update;
begin
  assert core[c].credits > 0 "notice without a credit";
  core[c].credits := core[c].credits - 1;
  undefine u;
  u.kind := k;
  u.line := l;
  u.way := w;
  u.released := FIFO_DRAINS_WITH_BEATS & may_release(c) & !notice_held(c);
  push_update(c, u);
end;

procedure accept_first_beat(p : Core; e : Entry);
var u : Update;
begin
  part[p].entry[e].state := E_OPEN;
  part[p].entry[e].line := core[p].port_line;
  part[p].entry[e].removed := false;
  part[p].entry[e].age := entries_used(p) - 1;
  undefine u;
  u.kind := U_REMOVE;
  u.line := core[p].port_line;
  u.entry := e;
  u.released := true;
  push_update(p, u);
  core[p].port := P_MID;
  if FIFO_DRAINS_WITH_BEATS then
    release_oldest_notice(p);
  end;
end;

-- The ready is 1 whenever an entry is free, so a victim waits at the port
-- only while the table is full.
procedure present_victim(c : Core; w : Way);
var placed : boolean;
begin
  assert core[c].port = P_IDLE "victim while the port is busy";
  core[c].port := P_PRESENT;
  core[c].port_line := core[c].way[w].line;
  core[c].way[w].state := W_EMPTY;
  undefine core[c].way[w].line;
  placed := false;
  for e : Entry do
    if !placed & part[c].entry[e].state = E_FREE then
      accept_first_beat(c, e);
      placed := true;
    end;
  end;
end;

procedure probe(c : Core; l : Line);
begin
  assert core[c].probes < NPROBE "back-probe queue overflow";
  core[c].probe[core[c].probes] := l;
  core[c].probes := core[c].probes + 1;
end;

procedure pop_probe(c : Core);
begin
  for i : 0..NPROBE - 1 do
    if i + 1 < core[c].probes then
      core[c].probe[i] := core[c].probe[i + 1];
    end;
  end;
  undefine core[c].probe[core[c].probes - 1];
  core[c].probes := core[c].probes - 1;
end;

procedure give_line(c : Core; l : Line);
var found : boolean;
begin
  found := false;
  for w : Way do
    if !found & core[c].way[w].state = W_PENDING then
      if core[c].way[w].line = l then
        core[c].way[w].state := W_VALID;
        found := true;
      end;
    end;
  end;
  assert found "fill for a line that the core did not request";
  undefine miss[l];
  miss[l].state := M_NONE;
end;

procedure send_lookup(l : Line; r : Round);
begin
  miss[l].state := M_LOOKUP;
  miss[l].round := r;
  if r = 1 then
    miss[l].arrived := false;
  end;
  undefine miss[l].waiting;
  undefine miss[l].probed;
  undefine miss[l].inflight;
  undefine miss[l].given;
end;

startstate "reset"
begin
  for c : Core do
    for w : Way do
      core[c].way[w].state := W_EMPTY;
      undefine core[c].way[w].line;
      part[c].shadow[w].valid := false;
      undefine part[c].shadow[w].tag;
    end;
    core[c].port := P_IDLE;
    undefine core[c].port_line;
    core[c].credits := NCREDIT;
    undefine core[c].probe;
    core[c].probes := 0;
    undefine part[c].update;
    part[c].updates := 0;
    for e : Entry do
      part[c].entry[e].state := E_FREE;
      undefine part[c].entry[e].line;
      undefine part[c].entry[e].removed;
      undefine part[c].entry[e].age;
    end;
    part[c].xbar_credits := NXBAR;
  end;
  for l : Line do
    l3_has[l] := true;
    undefine miss[l];
    miss[l].state := M_NONE;
  end;
end;

-- CORE
ruleset c : Core; w : Way; l : Line do

  rule "core miss"
    core[c].way[w].state = W_EMPTY & core[c].credits > 0 & miss[l].state = M_NONE
    & !core_has_way_for(c, l) & !at_port(c, l)
  ==>
  begin
    core[c].way[w].state := W_PENDING;
    core[c].way[w].line := l;
    notice(c, U_INSTALL, l, w);
    miss[l].state := M_NEW;
    miss[l].requester := c;
  end;

end;

ruleset c : Core; w : Way do

  rule "core evicts"
    core[c].way[w].state = W_VALID & core[c].port = P_IDLE
  ==>
  begin
    present_victim(c, w);
  end;

  rule "core drops clean line"
    core[c].way[w].state = W_VALID & core[c].credits > 0
  ==>
  var l : Line;
  begin
    l := core[c].way[w].line;
    core[c].way[w].state := W_EMPTY;
    undefine core[c].way[w].line;
    notice(c, U_INVALIDATE, l, w);
  end;

end;

ruleset c : Core do

  -- A probed core gives the line up as an ordinary victim, or else answers
  -- "not held".  It keeps a probe of a line that it is still waiting for
  -- until the fill comes.
  rule "core takes back-probe"
    core[c].probes > 0
    & !(core_holds(c, core[c].probe[0]) & core[c].port != P_IDLE)
    & !core_waits_for(c, core[c].probe[0])
    & !(NOT_HELD_AFTER_ACCEPT & at_port(c, core[c].probe[0]) & core[c].port = P_PRESENT)
  ==>
  var l : Line;
  var gave : boolean;
  begin
    l := core[c].probe[0];
    gave := false;
    for w : Way do
      if core[c].way[w].state = W_VALID & core[c].port = P_IDLE then
        if core[c].way[w].line = l then
          present_victim(c, w);
          gave := true;
        end;
      end;
    end;
    pop_probe(c);

    assert miss[l].state = M_ANSWER "back-probe answer that the slice does not expect";
    assert miss[l].waiting[c] "back-probe answer that the slice does not expect";
    miss[l].waiting[c] := false;
    if gave then
      miss[l].given := true;
    end;
  end;

end;

-- PARTITION
ruleset p : Core; e : Entry do

  rule "first beat accepted"
    core[p].port = P_PRESENT & part[p].entry[e].state = E_FREE
  ==>
  begin
    accept_first_beat(p, e);
  end;

  -- The FIFO moves one notice a cycle while nothing waits at the port, so
  -- each beat accepted lets one held notice go.
  rule "last beat accepted"
    core[p].port = P_MID & part[p].entry[e].state = E_OPEN
  ==>
  begin
    part[p].entry[e].state := E_FULL;
    core[p].port := P_IDLE;
    undefine core[p].port_line;
    if FIFO_DRAINS_WITH_BEATS then
      release_oldest_notice(p);
    end;
  end;

  rule "line sent to crossbar"
    part[p].entry[e].state = E_FULL & part[p].xbar_credits > 0
    & forall f : Entry do
        part[p].entry[f].state != E_FULL | part[p].entry[f].age >= part[p].entry[e].age
      end
  ==>
  begin
    assert slots_held(p) < NSLOT "line lands with no free slot";
    part[p].entry[e].state := E_SENT;
    part[p].xbar_credits := part[p].xbar_credits - 1;
    return_credit(p);
  end;

  -- A line lands in a crossbar slot as it is sent. One slice stands for
  -- all, so the slice takes the oldest line in the slots.
  rule "slice accepts line"
    part[p].entry[e].state = E_SENT
    & forall f : Entry do
        part[p].entry[f].state != E_SENT | part[p].entry[f].age >= part[p].entry[e].age
      end
  ==>
  var l : Line;
  begin
    l := part[p].entry[e].line;
    for f : Entry do
      if part[p].entry[f].state = E_OPEN | part[p].entry[f].state = E_FULL | part[p].entry[f].state = E_SENT then
        assert part[p].entry[f].age >= part[p].entry[e].age "lines of one core reach the slice out of order";
      end;
    end;
    part[p].entry[e].state := E_ACKED;
    return_credit(p);
  end;

  -- The slice hands the line on only after the done has reached the
  -- partition.  Before the response only the victim compare sees the line
  -- arrive, and after it the slice is waiting for the line anyway.
  rule "crossbar done"
    part[p].entry[e].state = E_ACKED
  ==>
  var l : Line;
  begin
    l := part[p].entry[e].line;
    assert !l3_has[l] "slice receives a line it already holds";
    l3_has[l] := true;
    part[p].entry[e].state := E_DONE;
    if miss[l].state = M_ANSWER | (miss[l].state = M_LOOKUP & MATCH_VICTIMS_UNTIL_RESPONSE) then
      miss[l].arrived := true;
    end;
  end;

  rule "entry freed"
    part[p].entry[e].state = E_DONE & part[p].entry[e].removed
  ==>
  begin
    for f : Entry do
      if part[p].entry[f].state != E_FREE then
        if part[p].entry[f].age > part[p].entry[e].age then
          part[p].entry[f].age := part[p].entry[f].age - 1;
        end;
      end;
    end;
    part[p].entry[e].state := E_FREE;
    undefine part[p].entry[e].line;
    undefine part[p].entry[e].removed;
    undefine part[p].entry[e].age;
  end;

end;

ruleset p : Core do

  rule "notice leaves FIFO"
    may_release(p)
    & exists i : UpdateIndex do
        i < part[p].updates & part[p].update[i].kind != U_REMOVE & !part[p].update[i].released
      end
  ==>
  begin
    release_oldest_notice(p);
  end;

end;

ruleset p : Core; i : UpdateIndex do

  rule "tag update written"
    may_apply(p, i)
  ==>
  var u : Update;
  begin
    u := part[p].update[i];
    switch u.kind
    case U_REMOVE:
      for w : Way do
        if part[p].shadow[w].valid then
          if part[p].shadow[w].tag = u.line then
            part[p].shadow[w].valid := false;
            undefine part[p].shadow[w].tag;
          end;
        end;
      end;
      assert part[p].entry[u.entry].state != E_FREE "removal for a free entry";
      part[p].entry[u.entry].removed := true;
    case U_INSTALL:
      part[p].shadow[u.way].valid := true;
      part[p].shadow[u.way].tag := u.line;
      assert core[p].credits < NCREDIT "credit returned to a core that holds all";
      core[p].credits := core[p].credits + 1;
    case U_INVALIDATE:
      part[p].shadow[u.way].valid := false;
      undefine part[p].shadow[u.way].tag;
      assert core[p].credits < NCREDIT "credit returned to a core that holds all";
      core[p].credits := core[p].credits + 1;
    end;
    drop_update(p, i);
  end;

end;

-- L3 SLICE
ruleset l : Line do

  rule "slice hands line from L3"
    miss[l].state = M_NEW & l3_has[l]
  ==>
  begin
    l3_has[l] := false;
    give_line(miss[l].requester, l);
  end;

  rule "slice tag miss"
    miss[l].state = M_NEW & !l3_has[l]
  ==>
  begin
    send_lookup(l, 1);
  end;

  -- The arbiter stops while a probe queue is full.
  rule "lookup reaches partitions"
    miss[l].state = M_LOOKUP
    & forall c : Core do core[c].probes = 0 end
  ==>
  var hit : boolean;
  var inflight : boolean;
  var own : boolean;
  begin
    miss[l].state := M_ANSWER;
    miss[l].probed := false;
    miss[l].inflight := false;
    miss[l].given := false;
    for c : Core do
      own := NEVER_PROBE_REQUESTER & c = miss[l].requester;
      hit := lookup_hit(c, l);
      inflight := lookup_inflight(c, l) & (OWN_INFLIGHT_COUNTS | !own);
      if core_holds(c, l) | (at_port(c, l) & core[c].port = P_PRESENT) then
        assert hit & !inflight & !own "lookup does not probe a core that holds the line";
      end;
      if on_way_to_l3(c, l) then
        assert inflight "lookup misses a victim on its way to the L3";
      end;
      miss[l].waiting[c] := hit & !inflight & !own;
      if miss[l].waiting[c] then
        probe(c, l);
        miss[l].probed := true;
      end;
      if inflight then
        miss[l].inflight := true;
      end;
    end;

    -- Without a probe to answer, and after a repeat, the response alone
    -- decides on memory, so the line must be gone from the chip here.
    if !miss[l].inflight & !miss[l].arrived & (!miss[l].probed | miss[l].round = 2) then
      assert copies(l) = 0 "slice reads memory while the line is on the chip";
    end;
  end;

  rule "slice takes arrived victim"
    miss[l].state = M_ANSWER & miss[l].arrived & !answers_due(l)
  ==>
  begin
    assert l3_has[l] "arrived victim is not in the L3";
    l3_has[l] := false;
    give_line(miss[l].requester, l);
  end;

  -- Cores that answered "not held" may have lost the line to a victim that
  -- the lookup could not see, so the lookup goes once more.
  rule "slice repeats lookup"
    miss[l].state = M_ANSWER & !miss[l].arrived & !answers_due(l)
    & !miss[l].inflight & !miss[l].given & miss[l].probed & miss[l].round = 1
    & REPEAT_EMPTY_LOOKUP
  ==>
  begin
    send_lookup(l, 2);
  end;

  rule "slice reads memory"
    miss[l].state = M_ANSWER & !miss[l].arrived & !answers_due(l)
    & !miss[l].inflight & !miss[l].given
    & (!miss[l].probed | miss[l].round = 2 | !REPEAT_EMPTY_LOOKUP)
  ==>
  begin
    assert copies(l) = 0 "slice reads memory while the line is on the chip";
    give_line(miss[l].requester, l);
  end;

  rule "slice evicts to memory"
    l3_has[l] & miss[l].state = M_NONE
  ==>
  begin
    l3_has[l] := false;
  end;

end;

-- PROPERTIES
invariant "credits conserved"
  forall c : Core do core[c].credits + notices_queued(c) = NCREDIT end;

invariant "credits within the crossbar slots"
  forall p : Core do
    part[p].xbar_credits + slots_held(p) <= NSLOT
  end;

invariant "a held line is visible to a lookup"
  forall c : Core do
    forall l : Line do
      (core_holds(c, l) | at_port(c, l)) -> (lookup_hit(c, l) | lookup_inflight(c, l))
    end
  end;

-- Once a partition is quiet its shadow tags equal the core's tags way for
-- way.  This is what catches a stale tag left behind.
invariant "quiet shadow equals the core's tags"
  forall c : Core do
    quiet(c) ->
      forall w : Way do
        part[c].shadow[w].valid = (core[c].way[w].state != W_EMPTY)
        & (part[c].shadow[w].valid -> part[c].shadow[w].tag = core[c].way[w].line)
      end
  end;

liveness "everything drains"
  forall c : Core do quiet(c) & core[c].credits = NCREDIT end
  & forall l : Line do miss[l].state = M_NONE end;
