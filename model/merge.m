-- SIZES

const
  SECTORS: 2;
  BINS: 3;
  LATENCY: 3;                  -- deadline in bunches after the bin's own; it opens after one
  DEPTH: 3;                    -- sector output FIFO
  TRIPLETS: 1;                 -- triplets one sector can accept in one bin
  PAYLOADS: 2;                 -- derandomizer triplet entries
  MARKERS: 1;                  -- derandomizer bunch markers

-- RULE SELECTION

  -- A search starts, and a bin cut before its start sends its end marker,
  -- only when the output FIFO has a free entry. False gives the rule as
  -- first planned, where the end marker is assumed to fit.
  MARKER_ROOM: true;

  -- Wrong merge for the self-test: the bin closes at the first end marker.
  CLOSE_ON_FIRST_MARKER: false;

-- TYPES

type
  sector_t: 0..SECTORS-1;
  bin_t: 0..BINS-1;
  bin_or_done_t: 0..BINS;
  index_t: 0..TRIPLETS-1;
  made_t: 0..TRIPLETS;
  time_t: 0..BINS-1+LATENCY;
  used_t: 0..DEPTH;
  total_t: 0..SECTORS*BINS*TRIPLETS;
  bunch_count_t: 0..SECTORS*TRIPLETS;

  kind_t: enum {TRIPLET, END_MARKER};
  entry_t: record
    kind: kind_t;
    bin: bin_t;
    index: index_t;            -- triplet only
  end;
  fifo_t: record
    entry: array [0..DEPTH-1] of entry_t;
    used: used_t;
  end;

  search_t: enum {WAITING, SEARCHING};
  sector_state_t: record
    bin: bin_or_done_t;
    search: search_t;
    made: made_t;              -- searching only
  end;

  fate_t: enum {UNBORN, IN_SECTOR, SECTOR_DROP, IN_DERAND, DERAND_DROP, DELIVERED};

  payload_t: record
    sector: sector_t;
    bin: bin_t;
    index: index_t;
  end;
  bunch_marker_t: record
    bin: bin_t;
    count: bunch_count_t;
    closed: boolean;
    sent: bunch_count_t;
  end;
  open_bunch_t: enum {NO_MARKER, HAS_MARKER, BUNCH_DROPPED};

-- STATE

var
  now: time_t;
  sector: array [sector_t] of sector_state_t;
  stream: array [sector_t] of fifo_t;
  fate: array [sector_t] of array [bin_t] of array [index_t] of fate_t;
  trip_drops: array [sector_t] of total_t;

  current: bin_or_done_t;
  given: array [sector_t] of boolean;
  next_sector: sector_t;       -- round robin
  open_bunch: open_bunch_t;

  payload: array [0..PAYLOADS-1] of payload_t;
  payload_used: 0..PAYLOADS;
  bunch: array [0..MARKERS-1] of bunch_marker_t;
  bunch_used: 0..MARKERS;
  derand_drops: total_t;
  last_sent: bin_t;

-- HELPERS

function free_entries(s: sector_t): used_t;
begin
  return DEPTH - stream[s].used;
end;

procedure push(s: sector_t; kind: kind_t; bin: bin_t; index: index_t);
begin
  assert stream[s].used < DEPTH "write into a full sector output FIFO";
  stream[s].entry[stream[s].used].kind := kind;
  stream[s].entry[stream[s].used].bin := bin;
  if kind = TRIPLET then
    stream[s].entry[stream[s].used].index := index;
  end;
  stream[s].used := stream[s].used + 1;
end;

procedure pop(s: sector_t);
begin
  assert stream[s].used > 0 "read from an empty sector output FIFO";
  for i: 0..DEPTH-2 do
    stream[s].entry[i] := stream[s].entry[i+1];
  end;
  undefine stream[s].entry[DEPTH-1];
  stream[s].used := stream[s].used - 1;
end;

procedure send_end_marker(s: sector_t);
begin
  assert free_entries(s) >= 1 "end marker finds its output FIFO full";
  push(s, END_MARKER, sector[s].bin, 0);
  sector[s].bin := sector[s].bin + 1;
  sector[s].search := WAITING;
  undefine sector[s].made;
end;

function head_is(s: sector_t; kind: kind_t): boolean;
begin
  return stream[s].used > 0
       & stream[s].entry[0].kind = kind
       & stream[s].entry[0].bin = current;
end;

function count_fate(f: fate_t): total_t;
var n: total_t;
begin
  n := 0;
  for s: sector_t do
    for b: bin_t do
      for i: index_t do
        if fate[s][b][i] = f then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

function stored_in_bin(b: bin_t): bunch_count_t;
var n: bunch_count_t;
begin
  n := 0;
  for s: sector_t do
    for i: index_t do
      if fate[s][b][i] = IN_DERAND | fate[s][b][i] = DELIVERED then n := n + 1; end;
    end;
  end;
  return n;
end;

function total_trip_drops(): total_t;
var n: total_t;
begin
  n := 0;
  for s: sector_t do
    n := n + trip_drops[s];
  end;
  return n;
end;

function queued_triplets(): total_t;
var n: total_t;
begin
  n := 0;
  for s: sector_t do
    for i: 0..DEPTH-1 do
      if i < stream[s].used & stream[s].entry[i].kind = TRIPLET then n := n + 1; end;
    end;
  end;
  return n;
end;

function past_deadline(s: sector_t): boolean;
begin
  return sector[s].bin < BINS & now >= sector[s].bin + LATENCY;
end;

-- RESET

startstate "reset"
begin
  now := 0;
  for s: sector_t do
    sector[s].bin := 0;
    sector[s].search := WAITING;
    undefine sector[s].made;
    undefine stream[s].entry;
    stream[s].used := 0;
    trip_drops[s] := 0;
    given[s] := false;
    for b: bin_t do
      for i: index_t do
        fate[s][b][i] := UNBORN;
      end;
    end;
  end;
  current := 0;
  next_sector := 0;
  open_bunch := NO_MARKER;
  undefine payload;
  payload_used := 0;
  undefine bunch;
  bunch_used := 0;
  derand_drops := 0;
  undefine last_sent;
end;

-- TIME

-- A running search past its deadline is cut before the next bunch edge.
rule "bunch edge"
  now < BINS - 1 + LATENCY
  & forall s: sector_t do
      !(sector[s].search = SEARCHING & past_deadline(s))
      & (MARKER_ROOM | !past_deadline(s))
    end
==>
begin
  now := now + 1;
end;

-- SECTORS

ruleset s: sector_t do

  rule "search starts"
    sector[s].bin < BINS
    & sector[s].search = WAITING
    & now >= sector[s].bin + 1
    & !past_deadline(s)
    & (!MARKER_ROOM | free_entries(s) >= 1)
  ==>
  begin
    sector[s].search := SEARCHING;
    sector[s].made := 0;
  end;

  rule "triplet accepted"
    sector[s].search = SEARCHING
    & sector[s].made < TRIPLETS
    & !past_deadline(s)
  ==>
  begin
    if free_entries(s) >= 2 then
      push(s, TRIPLET, sector[s].bin, sector[s].made);
      fate[s][sector[s].bin][sector[s].made] := IN_SECTOR;
    else
      fate[s][sector[s].bin][sector[s].made] := SECTOR_DROP;
      trip_drops[s] := trip_drops[s] + 1;
    end;
    sector[s].made := sector[s].made + 1;
  end;

  -- ends normally, or is cut at the deadline
  rule "search ends"
    sector[s].search = SEARCHING
  ==>
  begin
    send_end_marker(s);
  end;

  rule "bin cut before its search"
    sector[s].search = WAITING
    & past_deadline(s)
    & (!MARKER_ROOM | free_entries(s) >= 1)
  ==>
  begin
    send_end_marker(s);
  end;

end;

-- MERGE

ruleset s: sector_t do
  rule "merge takes a triplet"
    current < BINS
    & !given[s]
    & head_is(s, TRIPLET)
    & forall k: sector_t do
        (k != s & !given[k] & head_is(k, TRIPLET))
        -> (s + SECTORS - next_sector) % SECTORS < (k + SECTORS - next_sector) % SECTORS
      end
  ==>
  var
    taken: payload_t;
  begin
    taken.sector := s;
    taken.bin := current;
    taken.index := stream[s].entry[0].index;
    assert fate[s][current][taken.index] = IN_SECTOR "triplet taken twice from a sector";
    pop(s);
    next_sector := (s + 1) % SECTORS;

    -- derandomizer write, never waits
    if open_bunch = NO_MARKER & bunch_used = MARKERS then
      open_bunch := BUNCH_DROPPED;
    end;
    if open_bunch = BUNCH_DROPPED | payload_used = PAYLOADS then
      fate[s][current][taken.index] := DERAND_DROP;
      derand_drops := derand_drops + 1;
    else
      if open_bunch = NO_MARKER then
        bunch[bunch_used].bin := current;
        bunch[bunch_used].count := 0;
        bunch[bunch_used].closed := false;
        bunch[bunch_used].sent := 0;
        bunch_used := bunch_used + 1;
        open_bunch := HAS_MARKER;
      end;
      payload[payload_used] := taken;
      payload_used := payload_used + 1;
      bunch[bunch_used-1].count := bunch[bunch_used-1].count + 1;
      fate[s][current][taken.index] := IN_DERAND;
    end;
  end;
end;

ruleset s: sector_t do
  rule "merge takes an end marker"
    current < BINS & !given[s] & head_is(s, END_MARKER)
  ==>
  begin
    pop(s);
    given[s] := true;
  end;
end;

rule "merge closes the bunch"
  current < BINS
  & (CLOSE_ON_FIRST_MARKER
     -> exists s: sector_t do given[s] end)
  & (!CLOSE_ON_FIRST_MARKER
     -> forall s: sector_t do given[s] end)
==>
begin
  if open_bunch = HAS_MARKER then
    assert bunch[bunch_used-1].bin = current "open bunch marker of another bin";
    assert bunch[bunch_used-1].count = stored_in_bin(current) "bunch count differs from the triplets stored";
    bunch[bunch_used-1].closed := true;
  end;
  open_bunch := NO_MARKER;
  current := current + 1;
  for k: sector_t do
    given[k] := false;
  end;
end;

-- OUTPUT

-- The triplet word carries its bunch's count, so a bunch leaves only once
-- the merge has closed it.
rule "track fit takes a triplet"
  payload_used > 0 & bunch_used > 0 & bunch[0].closed
==>
var
  head: payload_t;
begin
  head := payload[0];
  assert head.bin = bunch[0].bin "triplet leaves under another bunch marker";
  assert fate[head.sector][head.bin][head.index] = IN_DERAND "triplet leaves twice";
  assert isundefined(last_sent) | head.bin >= last_sent "triplet leaves after a later bunch";
  fate[head.sector][head.bin][head.index] := DELIVERED;
  last_sent := head.bin;

  for i: 0..PAYLOADS-2 do
    payload[i] := payload[i+1];
  end;
  undefine payload[PAYLOADS-1];
  payload_used := payload_used - 1;

  bunch[0].sent := bunch[0].sent + 1;
  if bunch[0].sent = bunch[0].count then
    for i: 0..MARKERS-1 do
      if i + 1 < MARKERS then bunch[i] := bunch[i+1]; end;
    end;
    undefine bunch[MARKERS-1];
    bunch_used := bunch_used - 1;
  end;
end;

-- ORDER AND OWNERSHIP

invariant "merge sees only expected stream heads"
  forall s: sector_t do
    stream[s].used > 0 ->
      current < BINS
      & (given[s] -> stream[s].entry[0].bin > current)
      & (!given[s] -> stream[s].entry[0].bin = current)
  end;

invariant "sector stream is in bin order"
  forall s: sector_t do
    forall i: 0..DEPTH-2 do
      i + 1 < stream[s].used ->
        (stream[s].entry[i].kind = END_MARKER
           -> stream[s].entry[i+1].bin > stream[s].entry[i].bin)
        & (stream[s].entry[i].kind = TRIPLET
           -> stream[s].entry[i+1].bin = stream[s].entry[i].bin)
    end
  end;

invariant "free sector FIFO entries hold nothing"
  forall s: sector_t do
    forall i: 0..DEPTH-1 do
      i >= stream[s].used -> isundefined(stream[s].entry[i].kind)
    end
  end;

invariant "derandomizer holds bunches in order"
  forall i: 0..PAYLOADS-2 do
    i + 1 < payload_used -> payload[i].bin <= payload[i+1].bin
  end;

-- DATA

invariant "every sector drop is counted once"
  count_fate(SECTOR_DROP) = total_trip_drops();

invariant "every derandomizer drop is counted once"
  derand_drops = count_fate(DERAND_DROP);

invariant "derandomizer holds exactly the stored triplets"
  payload_used = count_fate(IN_DERAND);

invariant "sector FIFOs hold exactly the queued triplets"
  count_fate(IN_SECTOR) = queued_triplets();

-- PROGRESS

liveness "every bin is closed and every triplet leaves or is dropped"
  current = BINS
  & payload_used = 0
  & bunch_used = 0
  & forall s: sector_t do sector[s].bin = BINS & stream[s].used = 0 end;
