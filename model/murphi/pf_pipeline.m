-- LEFT OUT
-- Other banks and sets, so the bypass set compare is always true here, the
-- crossbar and slices (a done may come at any edge after the last beat),
-- back-probe queues, diagnostic reads, resets and the tag sweep.  A victim
-- is two beats.  The hold threshold is 3 cycles instead of 20, and the
-- empty cycles reach the bank 2 edges after lk_hold instead of 6, so the
-- threshold still exceeds the gap's latency.  The make target runs two
-- sizes: two entries and one credit (below), and one entry and two credits.

-- SWITCHES
-- The make target builds copies with one switch turned off and expects each
-- of them to fail.
const
  MERGE_CYCLE3 : true;                  -- R3
  INFLIGHT_ENDS_AT_DONE : true;
  BYPASS_WAITING_WORD : true;
  REMOVAL_SKIPS_BAD_WAY : true;         -- R6
  HOLD_NOTICES_FOR_VICTIM : true;       -- R1
  DEFER_FOR_WAITING_VICTIM : true;      -- reference, waiting victim
  HIT_FREE_WHILE_INFLIGHT : true;       -- reference, hit term
  BAD_WAY_FREE_UNTIL_CREDIT : true;     -- reference, bad way rewritten by an install
  PERR_FREE_UNTIL_WRITE : true;         -- reference, injected install

-- SIZES
const
  NLINE : 2;
  NWAY : 2;
  NENTRY : 2;
  NCREDIT : 1;
  NUPDATE : 3;                          -- NENTRY + NCREDIT
  HOLD_AFTER : 3;                       -- 20 in the design
  GAP_DELAY : 1;                        -- lk_hold register to first empty lookup register

type
  Line : 0..NLINE - 1;
  Way : 0..NWAY - 1;
  Entry : 0..NENTRY - 1;
  LineInput : 0..NLINE;                 -- NLINE: no lookup
  WayInput : 0..NWAY;                   -- NWAY: no beat
  FillInput : 0..NWAY * NLINE + NWAY;   -- 0: none, then installs, then invalidates
  DoneInput : 0..NENTRY;                -- NENTRY: no done
  UpdateIndex : 0..NUPDATE - 1;
  UpdateCount : 0..NUPDATE;
  CreditCount : 0..NCREDIT;
  HoldCount : 0..HOLD_AFTER;
  GapCount : 0..GAP_DELAY + 1;

  Slot : record
    valid : boolean;
    tag : Line;
    bad : boolean;
  end;
  Word : array [Way] of Slot;

  UpdateKind : enum { U_REMOVE, U_INSTALL, U_INVALIDATE };
  Update : record
    kind : UpdateKind;
    line : Line;
    way : Way;
    entry : Entry;
    released : boolean;
    inject : boolean;
    deferred : boolean;                 -- reference: accepted while a victim waited
    matching : boolean;                 -- install still matched by lookups
  end;

  RmwState : enum { R_IDLE, R_READ, R_WAIT };
  EntryState : enum { E_FREE, E_OPEN, E_FULL };
  InflightEntry : record
    state : EntryState;
    line : Line;
    done : boolean;
    removed : boolean;
  end;

  PortState : enum { P_IDLE, P_WAIT, P_MID };
  BeatKind : enum { B_NONE, B_FIRST, B_LAST };

  CoreWay : record
    full : boolean;
    line : Line;
  end;

  -- what a way held before its pending notices, which a lookup may still see
  Ghost : record
    line : array [Line] of boolean;
    bad : boolean;
  end;

var
  -- core side
  core_way : array [Way] of CoreWay;
  port : PortState;
  port_line : Line;
  credits : CreditCount;

  -- input registers
  lk_in_valid : boolean;
  lk_in_line : Line;
  vic_in : BeatKind;
  vic_in_line : Line;
  fill_in_valid : boolean;
  fill_in : Update;
  done_in_valid : boolean;
  done_in_entry : Entry;

  -- partition
  vic_ready : boolean;
  entry : array [Entry] of InflightEntry;
  update : array [UpdateIndex] of Update;
  updates : UpdateCount;
  rmw : RmwState;
  rmw_update : Update;
  sram : Word;
  credit_pulse : boolean;
  hold_wait : HoldCount;
  holds_for_oldest : 0..1;
  gap : GapCount;

  -- quiet environment from here on, to check that everything drains
  draining : boolean;

  -- reference
  ref : Word;
  ref_inject_armed : boolean;
  ghost : array [Way] of Ghost;

-- WORDS
function slot_hit(s : Slot; l : Line) : boolean;
begin
  if s.valid then
    return s.tag = l;
  end;
  return false;
end;

function word_hit(w : Word; l : Line) : boolean;
begin
  return exists x : Way do slot_hit(w[x], l) end;
end;

function word_perr(w : Word) : boolean;
begin
  return exists x : Way do w[x].bad end;
end;

procedure clear_slot(var s : Slot);
begin
  s.valid := false;
  undefine s.tag;
  s.bad := false;
end;

function apply_update(w : Word; u : Update; skip_bad : boolean) : Word;
var r : Word;
begin
  r := w;
  switch u.kind
  case U_REMOVE:
    for x : Way do
      if slot_hit(r[x], u.line) & !(skip_bad & r[x].bad) then
        clear_slot(r[x]);
      end;
    end;
  case U_INSTALL:
    r[u.way].valid := true;
    r[u.way].tag := u.line;
    r[u.way].bad := u.inject;
  case U_INVALIDATE:
    clear_slot(r[u.way]);
  end;
  return r;
end;

-- QUERIES
function install_pending(l : Line) : boolean;
begin
  if rmw != R_IDLE then
    if rmw_update.kind = U_INSTALL & rmw_update.line = l & rmw_update.matching then
      return true;
    end;
  end;
  return exists i : UpdateIndex do
    i < updates & update[i].kind = U_INSTALL & update[i].line = l & update[i].matching
  end;
end;

-- A victim's removal comes after every install of its line still queued,
-- so those installs stop matching when its entry is allocated.  An
-- injected install keeps matching, because the removal will not clear a
-- way with a parity error.
procedure supersede_installs(l : Line);
begin
  for i : UpdateIndex do
    if i < updates then
      if update[i].kind = U_INSTALL & update[i].line = l then
        update[i].matching := !INFLIGHT_ENDS_AT_DONE | update[i].inject;
      end;
    end;
  end;
  if rmw != R_IDLE then
    if rmw_update.kind = U_INSTALL & rmw_update.line = l then
      rmw_update.matching := !INFLIGHT_ENDS_AT_DONE | rmw_update.inject;
    end;
  end;
end;

function entry_match(l : Line) : boolean;
begin
  return exists e : Entry do entry[e].state != E_FREE & entry[e].line = l end;
end;

function notice_pending_for(x : Way) : boolean;
begin
  if rmw != R_IDLE then
    if rmw_update.kind != U_REMOVE & rmw_update.way = x then
      return true;
    end;
  end;
  return exists i : UpdateIndex do
    i < updates & update[i].kind != U_REMOVE & update[i].way = x
  end
  | (fill_in_valid & fill_in.way = x);
end;

function head_ready() : boolean;
begin
  if updates = 0 then
    return false;
  end;
  return update[0].kind = U_REMOVE | update[0].released;
end;

function entries_free() : 0..NENTRY;
var n : 0..NENTRY;
begin
  n := 0;
  for e : Entry do
    if entry[e].state = E_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function notices_in_flight() : 0..NCREDIT + 2;
var n : 0..NCREDIT + 2;
begin
  n := 0;
  for i : UpdateIndex do
    if i < updates then
      if update[i].kind != U_REMOVE then
        n := n + 1;
      end;
    end;
  end;
  if rmw != R_IDLE then
    if rmw_update.kind != U_REMOVE then
      n := n + 1;
    end;
  end;
  if fill_in_valid then
    n := n + 1;
  end;
  if credit_pulse then
    n := n + 1;
  end;
  return n;
end;

function injected_install_pending() : boolean;
begin
  if rmw != R_IDLE then
    if rmw_update.kind = U_INSTALL & rmw_update.inject then
      return true;
    end;
  end;
  return (exists i : UpdateIndex do i < updates & update[i].kind = U_INSTALL & update[i].inject end)
         | (fill_in_valid & fill_in.kind = U_INSTALL & fill_in.inject);
end;

function drained() : boolean;
begin
  return updates = 0 & rmw = R_IDLE & port = P_IDLE & vic_in = B_NONE & !fill_in_valid
         & !credit_pulse & forall e : Entry do entry[e].state = E_FREE end;
end;

-- REFERENCE
function ref_deferred_install(l : Line) : boolean;
begin
  if rmw != R_IDLE then
    if rmw_update.kind = U_INSTALL & rmw_update.deferred & rmw_update.line = l then
      return true;
    end;
  end;
  return exists i : UpdateIndex do
    i < updates & update[i].kind = U_INSTALL & update[i].deferred & update[i].line = l
  end
  | (fill_in_valid & fill_in.kind = U_INSTALL & fill_in.deferred & fill_in.line = l);
end;

procedure ref_apply_notice(u : Update);
begin
  if u.kind = U_INVALIDATE | (BAD_WAY_FREE_UNTIL_CREDIT & ref[u.way].bad) then
    if ref[u.way].valid then
      ghost[u.way].line[ref[u.way].tag] := true;
    end;
    if ref[u.way].bad then
      ghost[u.way].bad := true;
    end;
  end;
  ref := apply_update(ref, u, true);
end;

-- Notices that were accepted while the victim waited take effect, in their
-- order, at the edge that accepts its first beat and ahead of its removal.
procedure ref_release_deferred();
var u : Update;
begin
  for i : UpdateIndex do
    if i < updates then
      if update[i].deferred then
        update[i].deferred := false;
        ref_apply_notice(update[i]);
      end;
    end;
  end;
  if rmw != R_IDLE then
    if rmw_update.deferred then
      rmw_update.deferred := false;
      ref_apply_notice(rmw_update);
    end;
  end;
  if fill_in_valid then
    if fill_in.deferred then
      fill_in.deferred := false;
      ref_apply_notice(fill_in);
    end;
  end;
end;

-- UPDATE LIST
procedure push_update(u : Update);
begin
  assert updates < NUPDATE "update queue overflow";
  update[updates] := u;
  updates := updates + 1;
end;

procedure pop_update();
begin
  for i : UpdateIndex do
    if i + 1 < updates then
      update[i] := update[i + 1];
    end;
  end;
  undefine update[updates - 1];
  updates := updates - 1;
end;

procedure release_one();
var done : boolean;
begin
  done := false;
  for i : UpdateIndex do
    if !done & i < updates then
      if update[i].kind != U_REMOVE & !update[i].released then
        update[i].released := true;
        done := true;
      end;
    end;
  end;
end;

procedure complete(u : Update);
begin
  if u.kind = U_REMOVE then
    assert entry[u.entry].state != E_FREE "removal written for a free entry";
    entry[u.entry].removed := true;
  else
    credit_pulse := true;
    if !notice_pending_for(u.way) then
      for l : Line do
        ghost[u.way].line[l] := false;
      end;
      ghost[u.way].bad := false;
    end;
  end;
end;

startstate "inject armed"
begin
  for x : Way do
    core_way[x].full := false;
    undefine core_way[x].line;
    clear_slot(sram[x]);
    clear_slot(ref[x]);
    for l : Line do
      ghost[x].line[l] := false;
    end;
    ghost[x].bad := false;
  end;
  port := P_IDLE;
  undefine port_line;
  credits := NCREDIT;
  lk_in_valid := false;
  undefine lk_in_line;
  vic_in := B_NONE;
  undefine vic_in_line;
  fill_in_valid := false;
  undefine fill_in;
  done_in_valid := false;
  undefine done_in_entry;
  vic_ready := true;
  for e : Entry do
    entry[e].state := E_FREE;
    undefine entry[e].line;
    undefine entry[e].done;
    undefine entry[e].removed;
  end;
  undefine update;
  updates := 0;
  rmw := R_IDLE;
  undefine rmw_update;
  credit_pulse := false;
  ref_inject_armed := true;
  hold_wait := 0;
  holds_for_oldest := 0;
  gap := 0;
  draining := false;
end;

-- CLOCK EDGE
ruleset lk : LineInput; vic : WayInput; fill : FillInput; dn : DoneInput do
  -- Each rule is one clock edge and its parameters are the inputs sampled
  -- at that edge.  The reference applies every removal and notice at the
  -- edge that samples it, as the specification defines the shadow tags for
  -- a lookup, and each result is compared with it at the end of cycle 4.
  rule "edge"
    -- legal inputs
    (dn = NENTRY
     | (entry[dn].state = E_FULL & !entry[dn].done & !(done_in_valid & done_in_entry = dn)))
    & (fill = 0 | credits > 0)
    & (fill = 0 | fill > NWAY * NLINE | !core_way[(fill - 1) / NLINE].full
       | (port = P_IDLE & vic = (fill - 1) / NLINE))
    & (fill = 0 | fill > NWAY * NLINE
       | !((exists x : Way do core_way[x].full & core_way[x].line = (fill - 1) % NLINE end)
           | (port != P_IDLE & port_line = (fill - 1) % NLINE)
           | (port = P_IDLE & vic != NWAY & core_way[vic].full
              & core_way[vic].line = (fill - 1) % NLINE)))
    & (fill <= NWAY * NLINE | core_way[fill - NWAY * NLINE - 1].full)
    & (fill <= NWAY * NLINE | port != P_IDLE | vic != fill - NWAY * NLINE - 1)
    & (port != P_IDLE | vic = NWAY | core_way[vic].full)
    & (port = P_IDLE | vic = NWAY | vic = 0)
    & (port != P_WAIT | vic = 0)
    & (lk = NLINE | (gap != 1 & gap != 2))
    -- quiet environment: no new work, the oldest done first
    & (!draining
       | (lk = NLINE & fill = 0 & (port = P_IDLE) = (vic = NWAY)
          & (dn = NENTRY) = !exists e : Entry do
                               entry[e].state = E_FULL & !entry[e].done & !(done_in_valid & done_in_entry = e)
                             end
          & forall e : Entry do
              e >= dn | entry[e].state != E_FULL | entry[e].done | (done_in_valid & done_in_entry = e)
            end))
  ==>
  var old_sram : Word;
  var old_vic_in : BeatKind;
  var old_vic_in_line : Line;
  var old_fill_valid : boolean;
  var old_fill : Update;
  var old_port : PortState;
  var looked : boolean;
  var port_busy : boolean;
  var completed : boolean;
  var accessed : boolean;
  var placed : boolean;
  var u : Update;
  var victim_accepted : boolean;
  var word : Word;
  var l : Line;
  var match_hit : boolean;
  var match_inflight : boolean;
  var match_masked : boolean;
  var ref_hit : boolean;
  var ref_perr : boolean;
  var ref_inflight : boolean;
  var may_hit : boolean;
  var may_perr : boolean;
  var may_miss_perr : boolean;
  var may_inflight : boolean;
  var hw_hit : boolean;
  var hw_perr : boolean;
  var hw_inflight : boolean;
  begin
    old_sram := sram;
    old_vic_in := vic_in;
    if vic_in = B_FIRST then
      old_vic_in_line := vic_in_line;
    end;
    old_fill_valid := fill_in_valid;
    if fill_in_valid then
      old_fill := fill_in;
    end;
    old_port := port;
    looked := lk_in_valid;

    -- CYCLE 3: MATCH AND REFERENCE
    if lk_in_valid then
      l := lk_in_line;
      match_hit := install_pending(l);
      -- With INFLIGHT_ENDS_AT_DONE an entry whose done is sampled stops
      -- matching, and until its removal is written it masks the stale tag
      -- in every way that the removal will clear.
      if INFLIGHT_ENDS_AT_DONE then
        match_inflight := exists e : Entry do
                            entry[e].state != E_FREE & entry[e].line = l & !entry[e].done
                            & !(done_in_valid & done_in_entry = e)
                          end;
        match_masked := exists e : Entry do
                          entry[e].state != E_FREE & entry[e].line = l & !entry[e].removed
                          & (entry[e].done | (done_in_valid & done_in_entry = e))
                        end;
      else
        match_inflight := entry_match(l);
        match_masked := false;
      end;
      ref_hit := word_hit(ref, l) | ref_deferred_install(l);
      ref_perr := word_perr(ref);
      ref_inflight := (old_vic_in = B_FIRST & old_vic_in_line = l)
                      | exists e : Entry do
                          entry[e].state != E_FREE & entry[e].line = l & !entry[e].done
                          & !(done_in_valid & done_in_entry = e)
                        end;
      may_inflight := exists e : Entry do
                        entry[e].state != E_FREE & entry[e].line = l
                        & (entry[e].done | (done_in_valid & done_in_entry = e))
                      end;
      may_hit := exists x : Way do ghost[x].line[l] end;
      may_perr := exists x : Way do ghost[x].bad end;
      may_miss_perr := PERR_FREE_UNTIL_WRITE & injected_install_pending();
      if HIT_FREE_WHILE_INFLIGHT & ref_inflight then
        may_hit := true;
      end;
    end;

    -- FREE ENTRIES
    -- An entry frees one edge after both its done is sampled and its
    -- removal is written.
    for e : Entry do
      if entry[e].state != E_FREE then
        if (entry[e].done | (done_in_valid & done_in_entry = e)) & entry[e].removed then
          entry[e].state := E_FREE;
          undefine entry[e].line;
          undefine entry[e].done;
          undefine entry[e].removed;
        end;
      end;
    end;

    -- BANK PORT: LOOKUP READ FIRST, THEN THE UPDATE
    port_busy := lk_in_valid;
    completed := false;
    accessed := false;
    if credit_pulse then
      credits := credits + 1;
      credit_pulse := false;
    end;
    if rmw = R_READ | rmw = R_WAIT then
      if port_busy then
        rmw := R_WAIT;
      else
        accessed := true;
        sram := apply_update(sram, rmw_update, REMOVAL_SKIPS_BAD_WAY);
        u := rmw_update;
        rmw := R_IDLE;
        undefine rmw_update;
        complete(u);
        completed := true;
      end;
    elsif !port_busy & head_ready() then
      accessed := true;
      rmw := R_READ;
      rmw_update := update[0];
      pop_update();
    end;

    -- ENTRIES
    if done_in_valid then
      if entry[done_in_entry].state != E_FREE then
        entry[done_in_entry].done := true;
      end;
    end;

    -- INTAKE AND NOTICE FIFO
    -- The FIFO moves one notice a cycle, and none while a victim beat was
    -- presented and not accepted at the last edge.
    if !HOLD_NOTICES_FOR_VICTIM | old_port != P_WAIT then
      release_one();
    end;
    if old_vic_in = B_FIRST then
      placed := false;
      for e : Entry do
        if !placed & entry[e].state = E_FREE then
          entry[e].state := E_OPEN;
          entry[e].line := old_vic_in_line;
          entry[e].done := false;
          entry[e].removed := false;
          undefine u;
          u.kind := U_REMOVE;
          u.line := old_vic_in_line;
          u.entry := e;
          u.released := true;
          u.inject := false;
          u.deferred := false;
          u.matching := false;
          supersede_installs(old_vic_in_line);
          push_update(u);
          placed := true;
        end;
      end;
      assert placed "first beat accepted with no free entry";
    elsif old_vic_in = B_LAST then
      for e : Entry do
        if entry[e].state = E_OPEN then
          entry[e].state := E_FULL;
        end;
      end;
    end;
    if old_fill_valid then
      push_update(old_fill);
      fill_in_valid := false;
      undefine fill_in;
    end;

    -- SAMPLE INPUTS
    lk_in_valid := lk != NLINE;
    if lk != NLINE then
      lk_in_line := lk;
    else
      undefine lk_in_line;
    end;

    vic_in := B_NONE;
    undefine vic_in_line;
    victim_accepted := false;
    if port = P_IDLE & vic != NWAY then
      port_line := core_way[vic].line;
      core_way[vic].full := false;
      undefine core_way[vic].line;
      port := P_WAIT;
    end;
    if port = P_WAIT & vic != NWAY then
      if vic_ready then
        vic_in := B_FIRST;
        vic_in_line := port_line;
        port := P_MID;
        victim_accepted := true;
      end;
    elsif port = P_MID & vic != NWAY & old_port = P_MID then
      vic_in := B_LAST;
      port := P_IDLE;
      undefine port_line;
    end;

    if victim_accepted then
      if DEFER_FOR_WAITING_VICTIM then
        ref_release_deferred();
      end;
      undefine u;
      u.kind := U_REMOVE;
      u.line := vic_in_line;
      u.inject := false;
      ref := apply_update(ref, u, true);
    end;

    fill_in_valid := fill != 0;
    undefine fill_in;
    if fill != 0 then
      credits := credits - 1;
      fill_in.released := false;
      fill_in.matching := true;
      fill_in.inject := fill <= NWAY * NLINE & ref_inject_armed;
      if fill_in.inject then
        ref_inject_armed := false;
      end;
      fill_in.deferred := DEFER_FOR_WAITING_VICTIM & port = P_WAIT;
      if fill <= NWAY * NLINE then
        fill_in.kind := U_INSTALL;
        fill_in.way := (fill - 1) / NLINE;
        fill_in.line := (fill - 1) % NLINE;
        core_way[fill_in.way].full := true;
        core_way[fill_in.way].line := fill_in.line;
      else
        fill_in.kind := U_INVALIDATE;
        fill_in.way := fill - NWAY * NLINE - 1;
        core_way[fill_in.way].full := false;
        undefine core_way[fill_in.way].line;
      end;
      if !fill_in.deferred then
        ref_apply_notice(fill_in);
      end;
    end;

    done_in_valid := dn != NENTRY;
    if dn != NENTRY then
      done_in_entry := dn;
    else
      undefine done_in_entry;
    end;

    vic_ready := port = P_MID | entries_free() > (vic_in = B_FIRST ? 1 : 0);

    -- HOLD
    -- The count runs while an update is ready and a lookup takes the
    -- bank's port; any other cycle restarts it. One gap must always be
    -- enough to write the oldest update.
    if gap > 0 then
      gap := gap - 1;
    end;
    if completed then
      holds_for_oldest := 0;
    end;
    if accessed | !port_busy then
      hold_wait := 0;
    elsif rmw != R_IDLE | head_ready() then
      if hold_wait + 1 = HOLD_AFTER then
        assert holds_for_oldest = 0 "oldest update still unwritten after a hold gap";
        holds_for_oldest := 1;
        hold_wait := 0;
        gap := GAP_DELAY + 1;
      else
        hold_wait := hold_wait + 1;
      end;
    end;

    -- CYCLE 4: RESULT
    if looked then
      if rmw = R_WAIT & BYPASS_WAITING_WORD then
        word := apply_update(old_sram, rmw_update, REMOVAL_SKIPS_BAD_WAY);
      else
        word := old_sram;
      end;
      hw_hit := match_hit
                | exists x : Way do slot_hit(word[x], l) & !(match_masked & !word[x].bad) end;
      hw_perr := word_perr(word);
      hw_inflight := match_inflight;
      if MERGE_CYCLE3 then
        hw_hit := hw_hit | (old_fill_valid & old_fill.kind = U_INSTALL & old_fill.line = l);
        hw_inflight := hw_inflight | (old_vic_in = B_FIRST & old_vic_in_line = l);
      end;

      assert !ref_inflight | hw_inflight "lookup misses a victim in flight";
      assert !hw_inflight | ref_inflight | may_inflight "lookup reports a victim that is not in flight";
      assert !ref_hit | hw_hit | (HIT_FREE_WHILE_INFLIGHT & ref_inflight) "lookup misses a tag";
      assert !hw_hit | ref_hit | may_hit "lookup reports a tag that is gone";
      assert !ref_perr | hw_perr | may_miss_perr "lookup misses a parity error";
      assert !hw_perr | ref_perr | may_perr "lookup reports a parity error that is gone";
      assert !(ref_hit & !ref_inflight) | ((hw_hit | hw_perr) & !hw_inflight) "a hit is reported in flight instead of probed";
    end;
  end;
end;

-- In the quiet environment exactly one edge is enabled, so a partition
-- that stops short of empty repeats its state, which the checker reports
-- as a deadlock.
rule "traffic stops"
  !draining
==>
begin
  draining := true;
end;

rule "traffic resumes"
  draining & drained()
==>
begin
  draining := false;
end;

-- PROPERTIES
invariant "credits conserved"
  credits + notices_in_flight() = NCREDIT;

