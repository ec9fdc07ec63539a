-- ============================================================================
-- bank_pipeline.m  Bank pipeline and ownership, cycle by cycle
-- ============================================================================

-- One rule is one clock cycle. The steps read the registers of the previous
-- cycle from o and write the next values into n. A frame's slot on this bank
-- takes every other line of the frame, and its other slot is on a bank
-- outside the model, so a line is written here during one line and read back
-- during the next.
--
-- VARIANT 0 is the pipeline as specified. The others are the faults and
-- mutants that model.mk runs and expects to fail.
--   1  grant when the stripe owns every half bank of the claim
--   2  the partition replaces a granted request one cycle late
--   3  a read is issued once its write is requested, before its grant
--   4  read data follows the half bank's owner instead of the grant
--   5  release when the last access is requested, before its grant
--
-- LINES is the number of lines per frame that this bank holds. WITH_LIVENESS
-- false leaves out the liveness proof, which takes most of the run time.

const
  LINES         : 1;
  WITH_LIVENESS : true;
  VARIANT       : 0;

type
  stripe_t    : 0..1;
  half_t      : 0..1;
  word_t      : 0..1;
  data_t      : 0..1;
  index_t     : 0..2;
  line_t      : 0..LINES - 1;
  channel_t   : 0..1;
  requester_t : 0..3;
  owner_t     : 0..2;
  count_t     : 0..3;
  depth_t     : 0..2;

  -- 0 and 1 are half slots, 2 is the whole bank with the line in half 0
  map_t : 0..2;

  -- per stripe: 0 idle, 1 to 3 frame start with map 0 to 2, 4 and 5 write data
  input_t : 0..5;

  request_t : record
    valid   : boolean;
    half    : half_t;
    word    : word_t;
    data    : data_t;
    granted : boolean;
    seen    : boolean;
  end;

  access_t : record
    valid  : boolean;
    stripe : stripe_t;
    write  : boolean;
    half   : half_t;
    word   : word_t;
    data   : data_t;
  end;

  read_data_t : record
    valid  : boolean;
    stripe : stripe_t;
    half   : half_t;
    word   : word_t;
    data   : data_t;
  end;

  frame_t : record
    valid    : boolean;
    map      : map_t;
    granted  : boolean;
    line     : line_t;
    issued   : index_t;
    written  : index_t;
    read     : index_t;
    returned : index_t;
    released : boolean;
    data     : array [word_t] of data_t;
  end;

  next_frame_t : record
    valid   : boolean;
    map     : map_t;
    granted : boolean;
  end;

  message_t : record
    valid : boolean;
    map   : map_t;
  end;

  half_bank_t : record
    owner : owner_t;
    count : count_t;
    depth : depth_t;
    queue : array [0..1] of stripe_t;
  end;

  state_t : record
    -- partitions
    frame   : array [stripe_t] of frame_t;
    later   : array [stripe_t] of next_frame_t;
    request : array [requester_t] of request_t;
    claim   : array [stripe_t] of message_t;
    release : array [stripe_t] of message_t;

    -- allocator
    half      : array [half_t] of half_bank_t;
    pending   : array [stripe_t] of boolean;
    claimed   : array [stripe_t] of map_t;
    granted   : array [stripe_t] of boolean;
    claim_rr  : stripe_t;
    bank_rr   : requester_t;
    grant     : access_t;

    -- bank and read path
    bank_in : access_t;
    memory  : array [half_t] of array [word_t] of data_t;
    sram    : read_data_t;
    capture : read_data_t;
    xbar    : array [stripe_t] of read_data_t;
  end;

  used_t : array [stripe_t] of boolean;

const
  NOBODY : 2;

var
  st : state_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function claims(m : map_t; h : half_t) : boolean;
begin
  return m = 2 | m = h;
end;

function line_half(m : map_t) : half_t;
begin
  if m = 1 then return 1; end;
  return 0;
end;

-- writes of both stripes first, so a read can come up ahead of its write
function requester(s : stripe_t; c : channel_t) : requester_t;
begin
  return 2 * c + s;
end;

function names(g : access_t; r : requester_t) : boolean;
begin
  return g.valid & requester(g.stripe, (g.write ? 0 : 1)) = r;
end;

function stays_busy(r : requester_t) : boolean;
begin
  if VARIANT = 2 then
    return st.request[r].valid & !st.request[r].seen;
  end;
  return st.request[r].valid & !names(st.grant, r);
end;

function queued(b : half_bank_t; s : stripe_t) : boolean;
begin
  return exists i : 0..1 do i < b.depth & b.queue[i] = s end;
end;

procedure clear_request(var q : request_t);
begin
  q.valid := false;
  undefine q.half;
  undefine q.word;
  undefine q.data;
  q.granted := false;
  q.seen := false;
end;

procedure clear_frame(var f : frame_t);
begin
  undefine f;
  f.valid := false;
end;

procedure clear_access(var a : access_t);
begin
  undefine a;
  a.valid := false;
end;

procedure clear_read(var d : read_data_t);
begin
  undefine d;
  d.valid := false;
end;

procedure clear_message(var m : message_t);
begin
  undefine m;
  m.valid := false;
end;

-- ============================================================================
-- Allocator tables
-- ============================================================================

procedure apply_claim(var n : state_t; s : stripe_t; m : map_t);
begin
  for h : half_t do
    if claims(m, h) then
      alias b : n.half[h] do
        if b.owner = NOBODY then
          b.owner := s;
          b.count := 1;
        elsif b.owner = s & b.depth = 0 then
          if b.count >= 2 then
            error "owner count exceeds two frames";
          end;
          b.count := b.count + 1;
        else
          if b.depth = 2 then
            error "wait queue overflow";
          end;
          b.queue[b.depth] := s;
          b.depth := b.depth + 1;
        end;
      end;
    end;
  end;
  n.pending[s] := true;
  n.claimed[s] := m;
end;

procedure apply_release(var n : state_t; s : stripe_t; m : map_t);
begin
  for h : half_t do
    if claims(m, h) then
      alias b : n.half[h] do
        if b.owner != s | b.count = 0 then
          error "release of a half bank that the stripe does not hold";
        end;
        b.count := b.count - 1;
        if b.count = 0 then
          if b.depth = 0 then
            b.owner := NOBODY;
          else
            b.owner := b.queue[0];
            b.count := 1;
            if b.depth = 2 then
              b.queue[0] := b.queue[1];
            else
              undefine b.queue[0];
            end;
            undefine b.queue[1];
            b.depth := b.depth - 1;
          end;
        end;
      end;
    end;
  end;
end;

function grantable(o : state_t; s : stripe_t) : boolean;
begin
  if VARIANT = 1 then
    return forall h : half_t do
      claims(o.claimed[s], h) -> o.half[h].owner = s
    end;
  end;
  return forall h : half_t do
    claims(o.claimed[s], h) -> (o.half[h].owner = s & !queued(o.half[h], s))
  end;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

procedure cycle(var n : state_t; o : state_t; input : array [stripe_t] of input_t;
                var used : used_t);
var r    : requester_t;
    pick : 0..4;
    s    : stripe_t;
    c    : channel_t;
    h    : half_t;
    free : boolean;
    take : 0..2;
begin
  for t : stripe_t do
    used[t] := false;
  end;

  -- row buffers
  for t : stripe_t do
    if o.xbar[t].valid then
      alias f : o.frame[t] do
        if !f.valid | f.returned >= f.read then
          error "read data with no read outstanding";
        end;
        if o.xbar[t].word != f.returned then
          error "read data out of order";
        end;
        if o.xbar[t].data != f.data[f.returned] then
          error "read returns a value that the frame did not write";
        end;
        n.frame[t].returned := f.returned + 1;
      end;
    end;
  end;

  -- crossbar register, select from the grant or, in variant 4, the owner
  for t : stripe_t do
    if o.capture.valid
       & ((VARIANT != 4 & o.capture.stripe = t)
          | (VARIANT = 4 & o.half[o.capture.half].owner = t)) then
      n.xbar[t] := o.capture;
    else
      clear_read(n.xbar[t]);
    end;
  end;

  -- capture register
  n.capture := o.sram;

  -- SRAM, a word is live from its write to its one read
  clear_read(n.sram);
  if o.bank_in.valid then
    alias word : o.memory[o.bank_in.half][o.bank_in.word] do
      if o.bank_in.write then
        if !isundefined(word) then
          error "write over a word that has not been read";
        end;
        n.memory[o.bank_in.half][o.bank_in.word] := o.bank_in.data;
      else
        if isundefined(word) then
          error "read of a word that has not been written";
        end;
        n.sram.valid := true;
        n.sram.stripe := o.bank_in.stripe;
        n.sram.half := o.bank_in.half;
        n.sram.word := o.bank_in.word;
        n.sram.data := word;
        undefine n.memory[o.bank_in.half][o.bank_in.word];
      end;
    end;
  end;

  -- bank input register
  n.bank_in := o.grant;

  -- bank arbiter, round robin, the requester in the grant register masked
  pick := 4;
  for k := 0 to 3 do
    r := (o.bank_rr + k) % 4;
    if pick = 4 & o.request[r].valid & !names(o.grant, r) then
      pick := r;
    end;
  end;
  clear_access(n.grant);
  if pick != 4 then
    r := pick;
    s := r % 2;
    c := r / 2;
    alias q : o.request[r] do
      if q.granted then
        error "request granted twice";
      end;
      if !o.frame[s].valid | !o.frame[s].granted then
        error "access before the frame's grant";
      end;
      if !claims(o.frame[s].map, q.half) then
        error "access outside the frame's map";
      end;
      if o.half[q.half].owner != s then
        error "access to a half bank that the stripe does not own";
      end;
      n.grant.valid := true;
      n.grant.stripe := s;
      n.grant.write := c = 0;
      n.grant.half := q.half;
      n.grant.word := q.word;
      if c = 0 then
        n.grant.data := q.data;
      end;
      n.request[r].granted := true;
    end;
    n.bank_rr := (r + 1) % 4;
  end;

  -- claim grants, from the table as it stood at the start of the cycle
  for t : stripe_t do
    n.granted[t] := false;
    if o.pending[t] & grantable(o, t) then
      n.granted[t] := true;
      n.pending[t] := false;
      undefine n.claimed[t];
    end;
  end;

  -- releases first, then one claim in round robin
  for t : stripe_t do
    clear_message(n.release[t]);
    if o.release[t].valid then
      apply_release(n, t, o.release[t].map);
    end;
  end;
  take := 2;
  if o.claim[o.claim_rr].valid then
    take := o.claim_rr;
  elsif o.claim[1 - o.claim_rr].valid then
    take := 1 - o.claim_rr;
  end;
  if take != 2 then
    apply_claim(n, take, o.claim[take].map);
    clear_message(n.claim[take]);
    n.claim_rr := 1 - take;
  end;

  -- partitions
  for t : stripe_t do
    alias f : n.frame[t] do

      -- claim grant, to the older frame that waits for one
      if o.granted[t] then
        if o.frame[t].valid & !o.frame[t].granted then
          f.granted := true;
        elsif o.later[t].valid & !o.later[t].granted then
          n.later[t].granted := true;
        else
          error "claim grant with no frame waiting";
        end;
      end;

      -- grants seen in the grant register
      for k : channel_t do
        r := requester(t, k);
        if VARIANT = 2 then
          free := !o.request[r].valid | o.request[r].seen;
          if names(o.grant, r) then
            n.request[r].seen := true;
          end;
        else
          free := !o.request[r].valid | names(o.grant, r);
        end;
        if names(o.grant, r) then
          if k = 0 then
            f.written := o.frame[t].written + 1;
          elsif o.frame[t].line = LINES - 1 & o.request[r].word = 1 & VARIANT != 5 then
            n.release[t].valid := true;
            n.release[t].map := o.frame[t].map;
            f.released := true;
          end;
        end;
        if free then
          clear_request(n.request[r]);
        end;
      end;

      -- next line once the previous one has been read back
      if f.valid & f.returned = 2 & f.line < LINES - 1 then
        f.line := f.line + 1;
        f.issued := 0;
        f.written := 0;
        f.read := 0;
        f.returned := 0;
        undefine f.data;
      end;

      -- frame done, the next frame takes over
      if f.valid & f.released & f.returned = 2 then
        clear_frame(f);
        if o.later[t].valid then
          f.valid := true;
          f.map := o.later[t].map;
          f.granted := n.later[t].granted;
          f.line := 0;
          f.issued := 0;
          f.written := 0;
          f.read := 0;
          f.returned := 0;
          f.released := false;
        end;
        undefine n.later[t];
        n.later[t].valid := false;
      end;

      -- write request
      r := requester(t, 0);
      if !n.request[r].valid & f.valid & f.granted & f.issued < 2
         & input[t] >= 4 then
        n.request[r].valid := true;
        n.request[r].half := line_half(f.map);
        n.request[r].word := f.issued;
        n.request[r].data := input[t] - 4;
        n.request[r].granted := false;
        n.request[r].seen := false;
        f.data[f.issued] := input[t] - 4;
        f.issued := f.issued + 1;
        used[t] := true;
      end;

      -- read request, after its write has been granted
      r := requester(t, 1);
      if !n.request[r].valid & f.valid & f.read < 2
         & ((VARIANT != 3 & f.read < f.written)
            | (VARIANT = 3 & f.read < f.issued)) then
        n.request[r].valid := true;
        n.request[r].half := line_half(f.map);
        n.request[r].word := f.read;
        n.request[r].granted := false;
        n.request[r].seen := false;
        if VARIANT = 5 & f.line = LINES - 1 & f.read = 1 then
          n.release[t].valid := true;
          n.release[t].map := f.map;
          f.released := true;
        end;
        f.read := f.read + 1;
      end;

      -- frame start, once the frame in flight has issued its last write
      if input[t] >= 1 & input[t] <= 3
         & !n.claim[t].valid & !o.later[t].valid & !n.later[t].valid then
        if !f.valid then
          f.valid := true;
          f.map := input[t] - 1;
          f.granted := false;
          f.line := 0;
          f.issued := 0;
          f.written := 0;
          f.read := 0;
          f.returned := 0;
          f.released := false;
          n.claim[t].valid := true;
          n.claim[t].map := input[t] - 1;
          used[t] := true;
        elsif f.line = LINES - 1 & f.issued = 2 then
          n.later[t].valid := true;
          n.later[t].map := input[t] - 1;
          n.later[t].granted := false;
          n.claim[t].valid := true;
          n.claim[t].map := input[t] - 1;
          used[t] := true;
        end;
      end;
    end;
  end;
end;

-- An input that the cycle cannot take gives the same successor as idle. These
-- tests only prune such rules and must hold wherever the cycle takes one.
function may_write(t : stripe_t) : boolean;
var r : requester_t;
begin
  r := requester(t, 0);
  if stays_busy(r) then
    return false;
  end;
  if st.frame[t].valid & st.frame[t].issued < 2
     & (st.frame[t].granted | st.granted[t]) then
    return true;
  end;
  if st.frame[t].valid & st.frame[t].line < LINES - 1 then
    return true;
  end;
  return st.later[t].valid & st.frame[t].valid & st.frame[t].released
         & (st.later[t].granted | st.granted[t]);
end;

function may_start(t : stripe_t) : boolean;
begin
  if st.later[t].valid then
    return false;
  end;
  if st.claim[t].valid & !(st.claim_rr = t | !st.claim[1 - t].valid) then
    return false;
  end;
  return !st.frame[t].valid | st.frame[t].released
         | (st.frame[t].line = LINES - 1 & st.frame[t].issued = 2);
end;

function meaningful(a : input_t; b : input_t) : boolean;
begin
  return (a = 0 | (a <= 3 & may_start(0)) | (a >= 4 & may_write(0)))
         & (b = 0 | (b <= 3 & may_start(1)) | (b >= 4 & may_write(1)));
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  undefine st;
  for t : stripe_t do
    clear_frame(st.frame[t]);
    undefine st.later[t];
    st.later[t].valid := false;
    clear_message(st.claim[t]);
    clear_message(st.release[t]);
    st.pending[t] := false;
    st.granted[t] := false;
    clear_read(st.xbar[t]);
  end;
  for r : requester_t do
    clear_request(st.request[r]);
  end;
  for h : half_t do
    st.half[h].owner := NOBODY;
    st.half[h].count := 0;
    st.half[h].depth := 0;
    undefine st.memory[h];
  end;
  st.claim_rr := 0;
  st.bank_rr := 0;
  clear_access(st.grant);
  clear_access(st.bank_in);
  clear_read(st.sram);
  clear_read(st.capture);
end;

-- ============================================================================
-- Clock
-- ============================================================================

ruleset a : input_t; b : input_t do
  rule "cycle"
    meaningful(a, b)
  ==>
  var old   : state_t;
      input : array [stripe_t] of input_t;
      used  : used_t;
  begin
    old := st;
    input[0] := a;
    input[1] := b;
    cycle(st, old, input, used);
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "owner table consistent"
  forall h : half_t do
    st.half[h].count <= 2
    & ((st.half[h].owner = NOBODY) = (st.half[h].count = 0))
    & (st.half[h].depth > 0 -> st.half[h].owner != NOBODY)
  end;

invariant "one frame waiting for its grant per stripe"
  forall t : stripe_t do
    !(st.frame[t].valid & !st.frame[t].granted & st.later[t].valid)
  end;

ruleset t : stripe_t do
  liveness "every frame completes"
    !WITH_LIVENESS | (!st.frame[t].valid & !st.later[t].valid);
end;
