-- SIZES

const
  BINS: 8;                     -- reduced from 16, same clear and deadline rules
  LATE_WINDOW: 1;
  LATENCY: 4;                  -- LATE_WINDOW + 3 .. BINS - 4
  QUEUE: 2;                    -- write FIFO entries per plane
  CACHE: 3;                    -- a search holds the pairs of three bins
  LIVE_HITS: 2;                -- hits in transit, queued or stored at once
  READ_CYCLES: 3;              -- latest landing of a pair read, in cycles

-- RULE SELECTION

  -- Search start, work on c + 1 and deadline compare (n - c) mod BINS
  -- against a window. False gives the plan's "closed when (n - b) mod 16
  -- >= W + 1" for bins c and c + 1.
  WINDOW_COMPARE: true;

  -- A cut also counts the late x hit of c - 1 and the early x hit of c + 1
  -- whose test in this search was not done. False counts x hits of c only.
  COUNT_SIDE_TESTS: true;

  -- The "a <= E" test applies only in the LATE_WINDOW + 1 bunches after a
  -- bx_bcr rise. False applies it always, as first planned.
  YOUNG_NUMBERING_ONLY: true;

  -- Wrong rule for the self-test: the cache is never invalidated.
  INVALIDATE_CACHE: true;

  -- Gates of the search, false only in the self-test
  START_WAITS_FOR_X_HITS: true;    -- no x hit of c queued
  ABOVE_WAITS_FOR_CLOSE: true;     -- work on c + 1 once c + 1 is closed
  ABOVE_WAITS_FOR_X_HITS: true;    -- and no x hit of c + 1 is queued
  SEARCH_WAITS_FOR_ABOVE: true;    -- no end of the search before c + 1
  QUEUED_COUNTS_AS_FILLED: true;   -- u bucket with hits queued, or of open c + 1
  TEST_WAITS_FOR_U_HITS: true;     -- no u hit of a pair's bin queued
  TEST_WAITS_FOR_COPY: true;       -- nor one that the array takes in this cycle
  TEST_WAITS_FOR_CLOSE: true;      -- pair of c + 1 once c + 1 is closed

  -- Cache entries, false only in the self-test
  COPY_WRITES_INTO_ENTRIES: true;
  LAND_BELOW_FILL: true;           -- a read lands only the hit it saw
  CLEAR_ON_ALLOCATE: true;
  SKIP_BY_FILL: true;              -- an empty bucket is told by its fill, not its queue

  -- A bucket that holds no hit at its lookup may go unread: its entry lands empty at once and
  -- takes the later writes as copies. The RTL skips only buckets of the planner's bin and the
  -- bins beside it, so an empty bucket may also be read (choice read_empty).
  SKIP_EMPTY_READS: true;

-- TYPES

type
  bin_t: 0..BINS-1;
  bunch_t: 0..2*BINS-1;        -- internal bunch index modulo 2 * BINS
  phase_t: 0..3;               -- core cycle in the bunch
  age_t: 0..LATE_WINDOW+1;     -- LATE_WINDOW + 1 stands for any older age
  offset_t: 0..2;              -- pair bins c - 1, c, c + 1
  entry_index_t: 0..CACHE-1;

  x_hit_t: record
    bin: bin_t;
    bunch: bunch_t;
    late: boolean;
  end;
  u_hit_t: record
    bin: bin_t;
    bunch: bunch_t;
    two: boolean;              -- also written to the neighbouring position
    first_done: boolean;
  end;
  x_transit_t: record
    hit: x_hit_t;
    edges: 0..3;
  end;
  u_transit_t: record
    hit: u_hit_t;
    edges: 0..3;
  end;

  test_t: enum {PENDING, DONE, COUNTED};
  x_bucket_t: record
    full: boolean;
    late: boolean;
    main: test_t;              -- tests in the search of its own bin
    side: test_t;              -- quadrant tested in the search of b - 1 or b + 1
  end;

  read_t: enum {QUEUED, FLYING, LANDED};
  cache_entry_t: record
    bin: bin_t;                -- undefined while the entry is free
    bunch: bunch_t;            -- bunch the data belongs to
    full: boolean;             -- entry holds the hit
    read: read_t;
    seen: boolean;             -- fill seen by the read in flight
    landing: 1..READ_CYCLES;   -- cycles until that read lands
  end;

  run_t: enum {IDLE, WAITING, READING, TESTING};
  item_t: enum {LATE_PREVIOUS, OWN, EARLY_NEXT, NO_ITEM};

-- STATE

var
  bunch: bunch_t;              -- internal bunch I
  phase: phase_t;
  first_lap: boolean;          -- bunch has not wrapped since reset

  e_small: age_t;              -- external number E, LATE_WINDOW + 1 meaning larger
  since_rise: age_t;           -- bunches since the last rise, saturating
  first_rise: boolean;         -- only the aligning rise so far

  x_transit: x_transit_t;
  u_transit: u_transit_t;
  x_queue: array [0..QUEUE-1] of x_hit_t;
  x_used: 0..QUEUE;
  u_queue: array [0..QUEUE-1] of u_hit_t;
  u_used: 0..QUEUE;
  u_request: bin_t;            -- u write that the array takes in this cycle

  x_bucket: array [bin_t] of x_bucket_t;
  u_full: array [bin_t] of boolean;
  x_read_started: array [bin_t] of boolean;
  u_tested: array [bin_t] of boolean;   -- pair tested, or skipped as empty

  cache: array [entry_index_t] of cache_entry_t;

  search_bin: bin_t;           -- c
  run: run_t;
  item: item_t;
  x_read: boolean;
  need: array [offset_t] of boolean;   -- pairs that the item tests

-- HELPERS

function n(): bin_t;
begin
  return (bunch + 2 * BINS - 2) % BINS;
end;

function distance(older: bin_t; newer: bin_t): bin_t;
begin
  return (newer + BINS - older) % BINS;
end;

function at(c: bin_t; offset: offset_t): bin_t;
begin
  return (c + BINS - 1 + offset) % BINS;
end;

-- Bunch whose hits bin b holds. Bin I is cleared in the first cycle of I,
-- after the search's reads and before the writes of that cycle.
function holds(b: bin_t; cleared: boolean): bunch_t;
var back: 0..BINS;
begin
  back := distance(b, bunch % BINS);
  if back = 0 & phase = 0 & !cleared then back := BINS; end;
  return (bunch + 2 * BINS - back) % (2 * BINS);
end;

function live_hits(): 0..LIVE_HITS + 2*QUEUE + 2*BINS + 2;
var count: 0..LIVE_HITS + 2*QUEUE + 2*BINS + 2;
begin
  count := x_used + u_used;
  if !isundefined(x_transit.edges) then count := count + 1; end;
  if !isundefined(u_transit.edges) then count := count + 1; end;
  for b: bin_t do
    if x_bucket[b].full then count := count + 1; end;
    if u_full[b] then count := count + 1; end;
  end;
  return count;
end;

function x_queued(b: bin_t): boolean;
begin
  return exists i: 0..QUEUE-1 do i < x_used & x_queue[i].bin = b end;
end;

function u_queued(b: bin_t): boolean;
begin
  return exists i: 0..QUEUE-1 do i < u_used & u_queue[i].bin = b end;
end;

-- a queued u hit of a bin past its deadline goes ahead of the reads
function u_urgent(): boolean;
begin
  return exists i: 0..QUEUE-1 do
           i < u_used & distance(u_queue[i].bin, n()) >= LATENCY
           & distance(u_queue[i].bin, n()) < BINS - 2
         end;
end;

function u_requested(b: bin_t): boolean;
begin
  if isundefined(u_request) then return false; end;
  return u_request = b;
end;

-- bin c for offset 1, c + 1 for offset 2
function closed(offset: offset_t): boolean;
var age: bin_t;
begin
  age := distance(search_bin, n());
  if WINDOW_COMPARE then
    return age >= LATE_WINDOW + offset & age < LATENCY;
  else
    return distance(at(search_bin, offset), n()) >= LATE_WINDOW + 1;
  end;
end;

function may_start(): boolean;
begin
  if x_queued(at(search_bin, 0)) | (START_WAITS_FOR_X_HITS & x_queued(search_bin)) then
    return false;
  end;
  return closed(1);
end;

-- work on c + 1
function above_ready(): boolean;
begin
  return closed(ABOVE_WAITS_FOR_CLOSE ? 2 : 1)
       & (!ABOVE_WAITS_FOR_X_HITS | !x_queued(at(search_bin, 2)));
end;

-- planning sees a u bucket as filled while hits of its bin are queued
function filled(k: offset_t): boolean;
var b: bin_t;
begin
  b := at(search_bin, k);
  return u_full[b]
       | (QUEUED_COUNTS_AS_FILLED & (u_queued(b) | (k = 2 & !closed(2))));
end;

function applies(i: item_t): boolean;
var b: bin_t;
begin
  switch i
  case LATE_PREVIOUS:
    b := at(search_bin, 0);
    return x_bucket[b].full & x_bucket[b].late;
  case OWN:
    return x_bucket[search_bin].full;
  case EARLY_NEXT:
    -- counts as present until the work on c + 1 may start
    if SEARCH_WAITS_FOR_ABOVE & !above_ready() then return true; end;
    b := at(search_bin, 2);
    return x_bucket[b].full & !x_bucket[b].late;
  else
    return false;
  end;
end;

function next_item(i: item_t): item_t;
var k: item_t;
begin
  k := i;
  while k != NO_ITEM & !applies(k) do
    switch k
    case LATE_PREVIOUS: k := OWN;
    case OWN: k := EARLY_NEXT;
    else k := NO_ITEM;
    end;
  end;
  return k;
end;

function after(i: item_t): item_t;
begin
  switch i
  case LATE_PREVIOUS: return next_item(OWN);
  case OWN: return next_item(EARLY_NEXT);
  else return NO_ITEM;
  end;
end;

procedure load_item(i: item_t);
var k: offset_t;
begin
  item := i;
  if i = NO_ITEM then
    undefine item;
    undefine x_read;
    undefine need;
    search_bin := (search_bin + 1) % BINS;
    run := IDLE;
  elsif i = EARLY_NEXT & !above_ready() then
    undefine item;
    undefine x_read;
    undefine need;
    run := WAITING;
  else
    run := READING;
    x_read := false;
    for j: offset_t do need[j] := false; end;
    need[1] := filled(1);
    if !need[1] then u_tested[search_bin] := true; end;

    -- side pair of the x hits of c, below for early and above for late
    if i = OWN then
      k := x_bucket[search_bin].late ? 2 : 0;
      need[k] := filled(k);

      -- a skipped pair must stay empty
      if !need[k] then u_tested[at(search_bin, k)] := true; end;
    end;
  end;
end;

function cached(b: bin_t): 0..CACHE;
begin
  for e: entry_index_t do
    if !isundefined(cache[e].bin) then
      if cache[e].bin = b then return e; end;
    end;
  end;
  return CACHE;
end;

function in_use(e: entry_index_t): boolean;
begin
  if isundefined(cache[e].bin) | run != READING then return false; end;
  return exists k: offset_t do need[k] & at(search_bin, k) = cache[e].bin end;
end;

function replaceable(e: entry_index_t): boolean;
begin
  return cache[e].read = LANDED & !in_use(e);
end;

function first_free_entry(): 0..CACHE;
begin
  for e: entry_index_t do
    if isundefined(cache[e].bin) & cache[e].read = LANDED then return e; end;
  end;
  return CACHE;
end;

function read_queued(): boolean;
begin
  return exists e: entry_index_t do cache[e].read = QUEUED end;
end;

-- a lookup misses in this cycle, one read queued at most
function allocating(): boolean;
begin
  return run = READING & !read_queued()
       & (exists k: offset_t do need[k] & cached(at(search_bin, k)) = CACHE end)
       & (exists e: entry_index_t do replaceable(e) end);
end;

-- pair k may be tested
function settled(k: offset_t): boolean;
var
  b: bin_t;
  e: 0..CACHE;
begin
  if !need[k] then return true; end;
  b := at(search_bin, k);
  e := cached(b);
  if e = CACHE then return false; end;
  return cache[e].read = LANDED
       & !(TEST_WAITS_FOR_U_HITS & u_queued(b))
       & !(TEST_WAITS_FOR_COPY & u_requested(b))
       & !(TEST_WAITS_FOR_CLOSE & k = 2 & !closed(2));
end;

-- A free entry keeps its hit only if allocation does not clear it.
procedure release(e: entry_index_t);
begin
  undefine cache[e].bin;
  undefine cache[e].bunch;
  if CLEAR_ON_ALLOCATE & cache[e].read = LANDED then undefine cache[e].full; end;
end;

procedure mark_test(i: item_t; result: test_t);
var b: bin_t;
begin
  switch i
  case LATE_PREVIOUS:
    b := at(search_bin, 0);
    if x_bucket[b].side = PENDING then x_bucket[b].side := result; end;
  case OWN:
    if x_bucket[search_bin].main = PENDING then x_bucket[search_bin].main := result; end;
  case EARLY_NEXT:
    b := at(search_bin, 2);
    if x_bucket[b].side = PENDING then x_bucket[b].side := result; end;
  else
  end;
end;

-- RESET

startstate "reset"
begin
  bunch := 0;
  phase := 0;
  first_lap := true;
  e_small := 0;
  since_rise := 0;
  first_rise := true;
  undefine x_transit;
  undefine u_transit;
  undefine x_queue;
  x_used := 0;
  undefine u_queue;
  u_used := 0;
  undefine u_request;
  for b: bin_t do
    x_bucket[b].full := false;
    undefine x_bucket[b].late;
    undefine x_bucket[b].main;
    undefine x_bucket[b].side;
    u_full[b] := false;
    x_read_started[b] := false;
    u_tested[b] := false;
  end;
  undefine cache;
  for e: entry_index_t do
    cache[e].read := LANDED;
    if !CLEAR_ON_ALLOCATE then cache[e].full := false; end;
  end;
  search_bin := 0;
  run := IDLE;
  undefine item;
  undefine x_read;
  undefine need;
end;

-- BUNCH NUMBERING AT THE TOP

-- The hit is filed in the cycle that it is offered and reaches the write
-- FIFO within three bunch edges. The last hits of a bin then arrive in the
-- bunch in which the bin closes, as they reach the port registers in the RTL.
ruleset age: age_t; late: boolean do
  rule "x hit offered"
    isundefined(x_transit.edges) & live_hits() < LIVE_HITS
    & (age <= since_rise | !first_rise)
  ==>
  var
    new_numbering: boolean;
    filed: boolean;
  begin
    new_numbering := age <= since_rise;

    -- filing rule, a hit of the old numbering is older than E
    if new_numbering then
      filed := age <= LATE_WINDOW
             & (age <= e_small | (YOUNG_NUMBERING_ONLY & since_rise > LATE_WINDOW));
    else
      filed := !first_rise & since_rise <= LATE_WINDOW
             & age <= LATE_WINDOW & age > e_small;
    end;

    if age <= LATE_WINDOW then
      assert filed "hit inside the late-hit window dropped";
      x_transit.hit.bin := (bunch + 2 * BINS - age) % BINS;
      x_transit.hit.bunch := (bunch + 2 * BINS - age) % (2 * BINS);
      x_transit.hit.late := late;
      x_transit.edges := 0;
    else
      assert !filed "hit older than the late-hit window filed";
    end;
  end;
end;

ruleset age: age_t; two: boolean do
  rule "u hit offered"
    isundefined(u_transit.edges) & live_hits() < LIVE_HITS
    & (age <= since_rise | !first_rise)
  ==>
  var
    new_numbering: boolean;
    filed: boolean;
  begin
    new_numbering := age <= since_rise;
    if new_numbering then
      filed := age <= LATE_WINDOW
             & (age <= e_small | (YOUNG_NUMBERING_ONLY & since_rise > LATE_WINDOW));
    else
      filed := !first_rise & since_rise <= LATE_WINDOW
             & age <= LATE_WINDOW & age > e_small;
    end;

    if age <= LATE_WINDOW then
      assert filed "hit inside the late-hit window dropped";
      u_transit.hit.bin := (bunch + 2 * BINS - age) % BINS;
      u_transit.hit.bunch := (bunch + 2 * BINS - age) % (2 * BINS);
      u_transit.hit.two := two;
      u_transit.hit.first_done := false;
      u_transit.edges := 0;
    else
      assert !filed "hit older than the late-hit window filed";
    end;
  end;
end;

-- WRITE FIFOS

rule "x hit reaches the sector"
  !isundefined(x_transit.edges)
==>
begin
  if x_used < QUEUE then
    x_queue[x_used] := x_transit.hit;
    x_used := x_used + 1;
  end;
  undefine x_transit;
end;

rule "u hit reaches the sector"
  !isundefined(u_transit.edges)
==>
begin
  if u_used < QUEUE then
    u_queue[u_used] := u_transit.hit;
    u_used := u_used + 1;
  end;
  undefine u_transit;
end;

-- CORE CYCLE

-- When the search and the x writer want the array, either may have it.
-- While a search runs, the u writer may skip any cycle, leaving the array to
-- a read or idle, which stands for the reads of later jobs and the hits ahead
-- of it in the FIFO. It never skips while it holds a hit of a bin past its
-- deadline. A read lands one to READ_CYCLES cycles after it.
ruleset stall: boolean; victim: entry_index_t; event: 0..2;
        x_read_first: boolean; u_write_waits: boolean; land: boolean; read_empty: boolean do
  rule "core cycle"
    (phase = 0 -> isundefined(x_transit.edges) | x_transit.edges <= 2)
    & (phase = 0 -> isundefined(u_transit.edges) | u_transit.edges <= 2)
    & (stall -> run = TESTING)
    & (allocating() -> replaceable(victim))
    & (allocating() & first_free_entry() < CACHE -> victim = first_free_entry())
    & (!allocating() -> victim = 0)
    & (x_read_first -> x_used > 0 & run = READING & !x_read)
    & (u_write_waits -> u_used > 0 & !u_urgent() & run != IDLE)
    & (land -> exists j: entry_index_t do cache[j].read = FLYING & cache[j].landing > 1 end)
    & (read_empty -> allocating())
    & (event != 0 -> phase = 3 & since_rise > LATE_WINDOW)
    & (event = 2 -> e_small > LATE_WINDOW)
  ==>
  var
    b: bin_t;
    e: 0..CACHE;
    allocate: boolean;
    x_reads: boolean;
    u_reads: boolean;
    read_entry: 0..CACHE;
  begin
    allocate := allocating();
    x_reads := run = READING & !x_read & (x_used = 0 | x_read_first);
    read_entry := CACHE;

    -- SEARCH
    -- c + 1 is read from the cycle in which it becomes final for the search
    if run != IDLE | may_start() then
      if above_ready() then x_read_started[at(search_bin, 2)] := true; end;
    end;

    if run = IDLE then
      if may_start() then
        if INVALIDATE_CACHE then
          for j: entry_index_t do
            if !isundefined(cache[j].bin) then
              if cache[j].bin != at(search_bin, 0) & cache[j].bin != search_bin then
                release(j);
              end;
            end;
          end;
        end;
        for k: 0..1 do
          x_read_started[at(search_bin, k)] := true;
        end;
        load_item(next_item(LATE_PREVIOUS));
      end;

    elsif run = WAITING then
      if above_ready() then
        load_item(next_item(EARLY_NEXT));
      end;

    elsif run = READING then
      -- lookups, one miss a cycle
      for k: offset_t do
        if need[k] then
          b := at(search_bin, k);
          e := cached(b);
          if e < CACHE then
            assert cache[e].bunch = holds(b, false) "cache hit returns data of another bunch";
          elsif allocate then
            cache[victim].bin := b;
            cache[victim].bunch := holds(b, false);
            if CLEAR_ON_ALLOCATE | isundefined(cache[victim].full) then
              cache[victim].full := false;
            end;
            if SKIP_EMPTY_READS & !read_empty & (SKIP_BY_FILL ? !u_full[b] : !u_queued(b)) then
              cache[victim].read := LANDED;
            else
              cache[victim].read := QUEUED;
            end;
            allocate := false;
          end;
        end;
      end;

      if x_reads then x_read := true; end;

      -- test once every pair has arrived and its bucket is final
      if x_read & forall k: offset_t do settled(k) end then
        for k: offset_t do
          if need[k] then
            b := at(search_bin, k);
            e := cached(b);
            assert cache[e].full | !u_full[b] "cache hit misses a later write";
            assert !cache[e].full | u_full[b] "cache entry holds a hit that its bucket lacks";
            u_tested[b] := true;
          end;
        end;
        run := TESTING;
      end;

    else
      if !stall then
        mark_test(item, DONE);
        load_item(after(item));
      end;
    end;

    -- PAIR READ
    -- a read left over from a cut search still goes out
    u_reads := read_queued() & (u_used = 0 | u_write_waits);
    if u_reads then
      for j: entry_index_t do
        if cache[j].read = QUEUED then read_entry := j; end;
      end;
      cache[read_entry].read := FLYING;
      cache[read_entry].landing := READ_CYCLES;
      if isundefined(cache[read_entry].bin) then
        cache[read_entry].seen := false;
      else
        cache[read_entry].seen := u_full[cache[read_entry].bin];
      end;
    end;

    -- BIN CLEAR
    if phase = 0 then
      b := bunch % BINS;
      if distance(search_bin, n()) <= LATENCY then
        assert b != at(search_bin, 0) & b != search_bin & b != at(search_bin, 2)
          "bin reused before the searches that read it";
      end;
      if x_bucket[b].full then
        assert x_bucket[b].main != PENDING & x_bucket[b].side != PENDING
          "x hit neither searched nor counted as dropped";
      end;
      x_bucket[b].full := false;
      undefine x_bucket[b].late;
      undefine x_bucket[b].main;
      undefine x_bucket[b].side;
      u_full[b] := false;
      x_read_started[b] := false;
      u_tested[b] := false;
    end;

    -- WRITERS
    if x_used > 0 & !x_reads then
      b := x_queue[0].bin;
      assert !x_read_started[b] "bucket written after a search that reads it started";
      assert x_queue[0].bunch = holds(b, true) "late write of an old bunch into a reused bin";
      if !x_bucket[b].full then
        x_bucket[b].full := true;
        x_bucket[b].late := x_queue[0].late;
        x_bucket[b].main := PENDING;
        x_bucket[b].side := PENDING;

        -- internal bunch 0 has no bunch before it to pair with
        if first_lap & x_queue[0].bunch = 0 & !x_queue[0].late then
          x_bucket[b].side := DONE;
        end;
      end;
      for i: 0..QUEUE-2 do x_queue[i] := x_queue[i+1]; end;
      undefine x_queue[QUEUE-1];
      x_used := x_used - 1;
    end;

    -- The u array takes a write in the cycle after the writer wins it, and
    -- every entry that holds the bucket copies the hit at the end of that
    -- cycle. The fill count and the queue count change a cycle earlier.
    if !isundefined(u_request) then
      if COPY_WRITES_INTO_ENTRIES then
        for j: entry_index_t do
          if !isundefined(cache[j].bin) then
            if cache[j].bin = u_request then cache[j].full := true; end;
          end;
        end;
      end;
      undefine u_request;
    end;

    if u_used > 0 & !u_write_waits then
      b := u_queue[0].bin;
      assert !u_tested[b] "u bucket written after its pair was tested or skipped";
      assert u_queue[0].bunch = holds(b, true) "late write of an old bunch into a reused bin";
      if u_queue[0].two & !u_queue[0].first_done then
        u_full[b] := true;
        u_request := b;
        u_queue[0].first_done := true;
      else
        if !u_queue[0].two then
          u_full[b] := true;
          u_request := b;
        end;
        for i: 0..QUEUE-2 do u_queue[i] := u_queue[i+1]; end;
        undefine u_queue[QUEUE-1];
        u_used := u_used - 1;
      end;
    end;

    -- READS LANDING
    -- Only the hit that the read saw lands, so a copy made meanwhile stays.
    for j: entry_index_t do
      if cache[j].read = FLYING & j != read_entry then
        if cache[j].landing = 1 | land then
          if LAND_BELOW_FILL then
            cache[j].full := cache[j].full | cache[j].seen;
          else
            cache[j].full := cache[j].seen;
          end;
          cache[j].read := LANDED;
          undefine cache[j].seen;
          undefine cache[j].landing;
          if isundefined(cache[j].bin) then release(j); end;
        else
          cache[j].landing := cache[j].landing - 1;
        end;
      end;
    end;

    -- TIME
    if phase < 3 then
      phase := phase + 1;
    else
      phase := 0;
      bunch := (bunch + 1) % (2 * BINS);
      if bunch = 0 then first_lap := false; end;
      if !isundefined(x_transit.edges) then x_transit.edges := x_transit.edges + 1; end;
      if !isundefined(u_transit.edges) then u_transit.edges := u_transit.edges + 1; end;

      if event = 1 then
        e_small := 0;
        since_rise := 0;
        first_rise := false;
      elsif event = 2 then
        e_small := 0;
      else
        if e_small <= LATE_WINDOW then e_small := e_small + 1; end;
        if since_rise <= LATE_WINDOW then since_rise := since_rise + 1; end;
      end;

      -- deadline cut
      if distance(search_bin, n()) = LATENCY then
        if x_bucket[search_bin].full & x_bucket[search_bin].main = PENDING then
          x_bucket[search_bin].main := COUNTED;
        end;
        if COUNT_SIDE_TESTS then
          b := at(search_bin, 0);
          if x_bucket[b].full then
            if x_bucket[b].late & x_bucket[b].side = PENDING then
              x_bucket[b].side := COUNTED;
            end;
          end;
          b := at(search_bin, 2);
          if x_bucket[b].full then
            if !x_bucket[b].late & x_bucket[b].side = PENDING then
              x_bucket[b].side := COUNTED;
            end;
          end;
        end;
        undefine item;
        undefine x_read;
        undefine need;
        run := IDLE;
        search_bin := (search_bin + 1) % BINS;
      end;
    end;
  end;
end;

-- PROPERTIES

invariant "running search is before its deadline"
  run != IDLE -> distance(search_bin, n()) < LATENCY;

invariant "free entries hold nothing"
  (forall i: 0..QUEUE-1 do i >= x_used -> isundefined(x_queue[i].bin) end)
  & (forall i: 0..QUEUE-1 do i >= u_used -> isundefined(u_queue[i].bin) end);

liveness "search catches up with the closed bins"
  run = IDLE & distance(search_bin, n()) = LATE_WINDOW + 1;
