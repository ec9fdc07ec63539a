-- ============================================================================
-- ownership.m  Half-bank ownership protocol as messages
-- ============================================================================

-- VARIANT 0 is the protocol as specified. The others reproduce the faults
-- that the model found in the first statement of the rules, and mutants
-- that show each check can fail. model.mk builds them from this file.
--   1  grant when the stripe owns every half bank of the claim
--   2  a stripe claims before its previous frame is granted
--   3  a later claim can be applied before an earlier release
--   4  the owner's claim carries over while another stripe waits
--   5  a claim is applied one half bank at a time
--   6  a half bank passes to the last waiter
--   7  the owner's claim carries over without counting the frame

const
  STRIPES : 3;
  HALVES  : 2;
  DEPTH   : 2 * STRIPES;
  VARIANT : 0;

type
  stripe_t : 0..STRIPES - 1;
  half_t   : 0..HALVES - 1;
  slot_t   : 0..1;
  owner_t  : 0..STRIPES;
  count_t  : 0..3;
  depth_t  : 0..DEPTH;
  ahead_t  : 0..DEPTH;
  choice_t : 1..(1 << HALVES) - 1;
  map_t    : array [half_t] of boolean;

  entry_t : record
    stripe : stripe_t;
    slot   : slot_t;
  end;

  half_bank_t : record
    owner : owner_t;
    count : count_t;
    depth : depth_t;
    queue : array [0..DEPTH - 1] of entry_t;
  end;

  phase_t : enum { FREE, CLAIMED, GRANTED };

  frame_t : record
    phase : phase_t;
    map   : map_t;
  end;

  message_t : record
    valid : boolean;
    slot  : slot_t;
    map   : map_t;
  end;

  release_t : record
    valid : boolean;
    map   : map_t;
  end;

const
  NOBODY : STRIPES;

var
  -- allocator tables
  half    : array [half_t] of half_bank_t;
  pending : array [stripe_t] of array [slot_t] of boolean;
  claimed : array [stripe_t] of array [slot_t] of map_t;

  -- stripes
  frame : array [stripe_t] of array [slot_t] of frame_t;
  next  : array [stripe_t] of slot_t;

  -- messages in flight, claims held until taken, grants in order
  claim   : array [stripe_t] of message_t;
  release : array [stripe_t] of array [slot_t] of release_t;
  grants  : array [stripe_t] of 0..2;

  -- checker state, not hardware
  holds : array [stripe_t] of array [slot_t] of array [half_t] of boolean;
  waits : array [stripe_t] of array [slot_t] of array [half_t] of boolean;
  ahead : array [stripe_t] of array [slot_t] of array [half_t] of ahead_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function map_of(choice : choice_t) : map_t;
var m : map_t;
begin
  for h : half_t do
    m[h] := ((choice >> h) & 1) = 1;
  end;
  return m;
end;

function size_of(m : map_t) : 0..HALVES;
var n : 0..HALVES;
begin
  n := 0;
  for h : half_t do
    if m[h] then n := n + 1; end;
  end;
  return n;
end;

function empty(m : map_t) : boolean;
begin
  return size_of(m) = 0;
end;

function oldest(s : stripe_t) : slot_t;
begin
  if frame[s][next[s]].phase != FREE then
    return next[s];
  end;
  return 1 - next[s];
end;

function in_flight(s : stripe_t) : 0..2;
var n : 0..2;
begin
  n := 0;
  for f : slot_t do
    if frame[s][f].phase != FREE then n := n + 1; end;
  end;
  return n;
end;

function has_claimed(s : stripe_t) : boolean;
begin
  return exists f : slot_t do frame[s][f].phase = CLAIMED end;
end;

function releasing(s : stripe_t) : boolean;
begin
  return exists f : slot_t do release[s][f].valid end;
end;

function held(s : stripe_t; f : slot_t) : boolean;
begin
  return pending[s][f] | exists h : half_t do holds[s][f][h] | waits[s][f][h] end;
end;

function frames_held(s : stripe_t) : 0..2;
var n : 0..2;
begin
  n := 0;
  for f : slot_t do
    if held(s, f) then n := n + 1; end;
  end;
  return n;
end;

function waiters(h : half_t) : depth_t;
var n : depth_t;
begin
  n := 0;
  for s : stripe_t do
    for f : slot_t do
      if waits[s][f][h] then n := n + 1; end;
    end;
  end;
  return n;
end;

function holders(h : half_t) : 0..2 * STRIPES;
var n : 0..2 * STRIPES;
begin
  n := 0;
  for s : stripe_t do
    for f : slot_t do
      if holds[s][f][h] then n := n + 1; end;
    end;
  end;
  return n;
end;

function accesses(s : stripe_t; h : half_t) : boolean;
begin
  return exists f : slot_t do
    frame[s][f].phase = GRANTED & frame[s][f].map[h]
  end;
end;

-- frame takes the half bank, checked first come first served
procedure take(h : half_t; s : stripe_t; f : slot_t; by_claim : boolean);
begin
  for t : stripe_t do
    for g : slot_t do
      if waits[t][g][h] & !(t = s & g = f) then
        if by_claim then
          error "a claim takes a half bank on which an earlier claim waits";
        end;
        if ahead[t][g][h] = 0 then
          error "a half bank passes a waiter that claimed it earlier";
        end;
        ahead[t][g][h] := ahead[t][g][h] - 1;
      end;
    end;
  end;
  holds[s][f][h] := true;
  waits[s][f][h] := false;
  ahead[s][f][h] := 0;
end;

procedure enqueue(h : half_t; s : stripe_t; f : slot_t);
begin
  alias b : half[h] do
    if b.depth = DEPTH then
      error "wait queue overflow";
    end;
    ahead[s][f][h] := waiters(h);
    waits[s][f][h] := true;
    b.queue[b.depth].stripe := s;
    b.queue[b.depth].slot := f;
    b.depth := b.depth + 1;
  end;
end;

-- the half bank's entry for one claim
procedure apply_half(h : half_t; s : stripe_t; f : slot_t);
begin
  alias b : half[h] do
    if b.owner = NOBODY then
      b.owner := s;
      b.count := 1;
      take(h, s, f, true);
    elsif b.owner = s & (b.depth = 0 | VARIANT = 4) then
      if b.count >= 2 then
        error "owner count exceeds two frames";
      end;
      if VARIANT != 7 then
        b.count := b.count + 1;
      end;
      take(h, s, f, true);
    else
      enqueue(h, s, f);
    end;
  end;
end;

procedure pass_on(h : half_t);
var e : entry_t;
begin
  alias b : half[h] do
    if b.depth = 0 then
      b.owner := NOBODY;
      b.count := 0;
    else
      if VARIANT = 6 then
        e := b.queue[b.depth - 1];
      else
        e := b.queue[0];
        for i := 1 to DEPTH - 1 do
          if i < b.depth then
            b.queue[i - 1] := b.queue[i];
          end;
        end;
      end;
      undefine b.queue[b.depth - 1];
      b.depth := b.depth - 1;
      b.owner := e.stripe;
      b.count := 1;
      take(h, e.stripe, e.slot, false);
    end;
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  for h : half_t do
    half[h].owner := NOBODY;
    half[h].count := 0;
    half[h].depth := 0;
    undefine half[h].queue;
  end;
  for s : stripe_t do
    next[s] := 0;
    claim[s].valid := false;
    undefine claim[s].slot;
    undefine claim[s].map;
    grants[s] := 0;
    for f : slot_t do
      frame[s][f].phase := FREE;
      undefine frame[s][f].map;
      release[s][f].valid := false;
      undefine release[s][f].map;
      pending[s][f] := false;
      undefine claimed[s][f];
      for h : half_t do
        holds[s][f][h] := false;
        waits[s][f][h] := false;
        ahead[s][f][h] := 0;
      end;
    end;
  end;
end;

-- ============================================================================
-- Stripe
-- ============================================================================

ruleset s : stripe_t; choice : choice_t do
  rule "frame start sends claim"
    frame[s][next[s]].phase = FREE
    & !claim[s].valid
    & (VARIANT = 2 | !has_claimed(s))
    & (VARIANT = 3 | !releasing(s))
    & size_of(map_of(choice)) <= 2
  ==>
  var f : slot_t;
  begin
    f := next[s];
    frame[s][f].phase := CLAIMED;
    frame[s][f].map := map_of(choice);
    claim[s].valid := true;
    claim[s].slot := f;
    claim[s].map := map_of(choice);
    next[s] := 1 - f;
  end;
end;

-- grants are not tagged, so the stripe gives each to its oldest waiting frame
ruleset s : stripe_t do
  rule "grant received"
    grants[s] > 0
  ==>
  var f : slot_t;
  begin
    f := oldest(s);
    if frame[s][f].phase != CLAIMED then
      f := 1 - f;
    end;
    if frame[s][f].phase != CLAIMED then
      error "grant arrives with no frame waiting";
    end;
    frame[s][f].phase := GRANTED;
    grants[s] := grants[s] - 1;
  end;
end;

-- the oldest frame's last access has been granted
ruleset s : stripe_t do
  rule "last access sends release"
    frame[s][oldest(s)].phase = GRANTED
  ==>
  var f : slot_t;
  begin
    f := oldest(s);
    if release[s][f].valid then
      error "release of a frame whose previous release is in flight";
    end;
    release[s][f].valid := true;
    release[s][f].map := frame[s][f].map;
    frame[s][f].phase := FREE;
    undefine frame[s][f].map;
  end;
end;

-- ============================================================================
-- Allocator
-- ============================================================================

-- any order of claims, which includes round robin
ruleset s : stripe_t do
  rule "claim applied"
    claim[s].valid
  ==>
  var f : slot_t;
      h : half_t;
  begin
    f := claim[s].slot;
    if VARIANT != 5 & frames_held(s) = 2 then
      error "third claim while the allocator holds two frames of the stripe";
    end;
    if VARIANT != 5 & held(s, f) then
      error "claim for a frame that the allocator still holds";
    end;

    if VARIANT = 5 then
      -- even stripes from the lowest half bank, odd from the highest
      if s % 2 = 0 then
        h := 0;
        while !claim[s].map[h] do h := h + 1; end;
      else
        h := HALVES - 1;
        while !claim[s].map[h] do h := h - 1; end;
      end;
      apply_half(h, s, f);
      claim[s].map[h] := false;
      if empty(claim[s].map) then
        claimed[s][f] := frame[s][f].map;
        pending[s][f] := true;
        claim[s].valid := false;
        undefine claim[s].slot;
        undefine claim[s].map;
      end;
    else
      for g : half_t do
        if claim[s].map[g] then
          apply_half(g, s, f);
        end;
      end;
      claimed[s][f] := claim[s].map;
      pending[s][f] := true;
      claim[s].valid := false;
      undefine claim[s].slot;
      undefine claim[s].map;
    end;
  end;
end;

ruleset s : stripe_t; f : slot_t do
  rule "grant sent"
    pending[s][f]
    & (VARIANT = 1
       -> forall h : half_t do claimed[s][f][h] -> half[h].owner = s end)
    & (VARIANT != 1
       -> forall h : half_t do claimed[s][f][h] -> holds[s][f][h] end)
  ==>
  begin
    if grants[s] = 2 then
      error "more than two grants in flight";
    end;
    grants[s] := grants[s] + 1;
    pending[s][f] := false;
    undefine claimed[s][f];
  end;
end;

ruleset s : stripe_t; f : slot_t do
  rule "release applied"
    release[s][f].valid
  ==>
  begin
    for h : half_t do
      if release[s][f].map[h] then
        alias b : half[h] do
          if b.owner != s | b.count = 0 | !holds[s][f][h] then
            error "release of a half bank that the frame does not hold";
          end;
          holds[s][f][h] := false;
          b.count := b.count - 1;
          if b.count = 0 then
            pass_on(h);
          end;
        end;
      end;
    end;
    release[s][f].valid := false;
    undefine release[s][f].map;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one stripe at a time in each half bank"
  forall h : half_t do
    forall s : stripe_t do
      forall t : stripe_t do
        s != t -> !(accesses(s, h) & accesses(t, h))
      end
    end
  end;

invariant "a stripe accesses only half banks that it owns"
  forall h : half_t do
    forall s : stripe_t do
      accesses(s, h) -> half[h].owner = s
    end
  end;

invariant "count equals the owner's frames holding the half bank"
  forall h : half_t do
    half[h].count = holders(h)
    & half[h].count <= 2
    & ((half[h].owner = NOBODY) = (half[h].count = 0))
    & forall s : stripe_t do
        forall f : slot_t do
          holds[s][f][h] -> half[h].owner = s
        end
      end
  end;

invariant "queue holds exactly the waiting frames"
  forall h : half_t do
    half[h].depth = waiters(h)
    & (half[h].depth > 0 -> half[h].owner != NOBODY)
    & forall i : 0..DEPTH - 1 do
        i < half[h].depth -> waits[half[h].queue[i].stripe][half[h].queue[i].slot][h]
      end
  end;

invariant "queue depth within the stripe count"
  VARIANT != 0 | forall h : half_t do half[h].depth <= STRIPES end;

invariant "a stripe has at most one frame waiting for its grant"
  VARIANT != 0 | forall s : stripe_t do
    !(frame[s][0].phase = CLAIMED & frame[s][1].phase = CLAIMED)
  end;

ruleset s : stripe_t do
  liveness "every claim is granted"
    !has_claimed(s);
end;
