-- cycle model: lookup contexts ahead of one slot's move contexts, three pages in two sets of two ways, one staging pool

const
  LOOKUPS: 2;
  CONTEXTS: 2;
  PAGES: 3;
  SETS: 2;
  WAYS: 2;
  QUEUE: 2;
  REQUESTS: 3;
  POOL: 3;
  HZ_DRAIN: 2;
  READ_ERRORS: 1;

  -- the lookup compare includes the entry taken in its cycle
  MERGE_TAKE: true;
  -- a busy clear at completion waits for the set lock like a lookup
  CLEAR_TAKES_LOCK: true;
  -- false: the entry is released at the vector write's W handshake (frozen design)
  RELEASE_AT_B: false;
  -- a read error ends a move or fill only after the last beat of every burst it issued
  WAIT_RLAST: true;
  -- a move that ends without writes frees its extent only once it is the oldest
  FREE_AT_TAIL: true;
  -- a read-out extent returns only once every older extent has returned
  RETURN_IN_ORDER: true;

type
  Lookup: 0..LOOKUPS-1;
  LookupOption: 0..LOOKUPS;
  Context: 0..CONTEXTS-1;
  ContextOption: 0..CONTEXTS;
  Page: scalarset(PAGES);
  CacheSet: scalarset(SETS);
  Way: 0..WAYS-1;
  Slot: 0..QUEUE-1;
  Request: 0..REQUESTS-1;
  Beat: 0..POOL-1;
  BeatCount: 0..POOL;
  Place: 0..CONTEXTS-1;
  Burst: 0..2;
  -- one order entry a context
  Entry: 0..CONTEXTS-1;
  EntryCount: 0..CONTEXTS;

  -- span read of a move: no beats, one beat, two beats in one burst, two beats in two bursts (across H)
  Shape: enum { Empty, One, TwoInOne, TwoInTwo };

  -- a context at an edge: the lookup contexts, then the move contexts, then none
  -- (the R channel's source ID, or the context whose page a hazard lookup names)
  Source: 0..LOOKUPS + CONTEXTS;

  LookupState: enum { Vacant, WaitLookup, TagRead, Compare, Fill, Checks, Offsets, Ready, BusyWait, Reject };
  MoveState: enum { Idle, Drain, Reading, WriteWait, Writing, VectorWrite, WaitB, ErrorWait, ClearBusy };
  Decision: enum { Hit, Miss, BothBusy };

  LookupEntry: record
    state: LookupState;
    page: Page;
    request: Request;
    decision: Decision;
    way: Way;
    failed: boolean;
    verdict: boolean;
  end;

  MoveEntry: record
    state: MoveState;
    page: Page;
    request: Request;
    way: Way;
    entry: boolean;
    count: 0..HZ_DRAIN;
    shape: Shape;
    bursts: Burst;
    lasts: Burst;
    beats: Burst;
    failed: boolean;
    written: Burst;
    place: Place;
  end;

  -- one extent in reservation order; its context stays bound until the extent returns
  OrderEntry: record
    context: Context;
    beats: Burst;
    reserved: boolean;
    base: Beat;
    read_out: boolean;
  end;

  QueueEntry: record
    valid: boolean;
    page: Page;
    request: Request;
  end;

  TagEntry: record
    valid: boolean;
    tag: Page;
    busy: boolean;
  end;

  -- beats and bursts that the memory still owes on one ID, and the request that issued them
  Due: record
    beats: Burst;
    bursts: Burst;
    owner: Request;
  end;

var
  lookups: array [Lookup] of LookupEntry;
  moves: array [Context] of MoveEntry;
  set_of: array [Page] of CacheSet;
  tags: array [CacheSet] of array [Way] of TagEntry;
  replace: array [CacheSet] of Way;
  lock: array [CacheSet] of LookupOption;
  queue: array [Slot] of QueueEntry;
  sent: 0..REQUESTS;
  lookup_valid: boolean;
  lookup_page: Page;
  pass_age: array [Page] of 0..HZ_DRAIN + 1;

  head: Beat;
  free: BeatCount;
  owner: array [Beat] of ContextOption;
  order: array [Entry] of OrderEntry;
  order_count: EntryCount;
  released: Burst;
  channel_busy: boolean;

  fill_due: array [Lookup] of Due;
  move_due: array [Context] of Due;
  errors_left: 0..READ_ERRORS;

  -- same-page order
  page_of: array [Request] of Page;
  done: array [Request] of boolean;

-- shapes

function span(s: Shape): Burst;
begin
  switch s
  case Empty: return 0;
  case One: return 1;
  else return 2;
  endswitch;
end;

function burst_count(s: Shape): Burst;
begin
  switch s
  case Empty: return 0;
  case TwoInTwo: return 2;
  else return 1;
  endswitch;
end;

function burst_length(s: Shape): Burst;
begin
  if s = TwoInOne then return 2; endif;
  return 1;
end;

-- pool

function nobody(): ContextOption;
begin
  return CONTEXTS;
end;

function entry_of(c: Context): EntryCount;
begin
  for i: Entry do
    if i < order_count & order[i].context = c then return i; endif;
  endfor;
  return CONTEXTS;
end;

-- the oldest extent has returned its first released beats, the others none
function unreturned(i: Entry; b: Beat): boolean;
begin
  if i >= order_count then return false; endif;
  if !order[i].reserved then return false; endif;
  for k: Burst do
    if k < order[i].beats & (i != 0 | k >= released) & (order[i].base + k) % POOL = b then return true; endif;
  endfor;
  return false;
end;

-- a pass is taken or refused by a free choice between edges, not by the model's own W state: while
-- a pass is possible both contexts are in use, so only the other slots, which are left out, can have
-- a job queued or a span being written
function passing(): boolean;
var reading: boolean;
begin
  reading := false;
  for i: Entry do
    if i < order_count & order[i].reserved then
      switch moves[order[i].context].state
      case WriteWait: return reading;
      case Drain, Reading: reading := true;
      else
      endswitch;
    endif;
  endfor;
  return false;
end;

-- the oldest reserved move whose span is all in staging
function write_candidate(): ContextOption;
begin
  for i: Entry do
    if i < order_count & order[i].reserved then
      if moves[order[i].context].state = WriteWait then return order[i].context; endif;
    endif;
  endfor;
  return CONTEXTS;
end;

procedure free_beat(h: Context; b: Beat);
begin
  if owner[b] != h then error "a beat is freed twice or by an extent that does not hold it"; endif;
  owner[b] := nobody();
end;

procedure return_beats(i: Entry; first: Burst; last: Burst);
begin
  for k: Burst do
    if k >= first & k < last then free_beat(order[i].context, (order[i].base + k) % POOL); endif;
  endfor;
  free := free + last - first;
end;

procedure remove_entry(i: Entry);
begin
  for k: Entry do
    if k >= i & k < order_count - 1 then order[k] := order[k + 1]; endif;
  endfor;
  undefine order[order_count - 1];
  order_count := order_count - 1;
end;

-- ownership

function holds_way(s: LookupState): boolean;
begin
  return s = Fill | s = Checks | s = Offsets | s = Ready | s = Reject;
end;

function drained(): boolean;
begin
  if sent != REQUESTS then return false; endif;
  for s: Slot do
    if queue[s].valid then return false; endif;
  endfor;
  for l: Lookup do
    if lookups[l].state != Vacant then return false; endif;
  endfor;
  for c: Context do
    if moves[c].state != Idle then return false; endif;
  endfor;
  return order_count = 0;
end;

-- arbitration

function taker(): LookupOption;
begin
  for l: Lookup do
    if lookups[l].state = Ready then return l; endif;
  endfor;
  return LOOKUPS;
end;

-- A context that has completed its move is not free while its extent is still in the order queue,
-- because the queue holds one entry a context.
function free_context(): ContextOption;
begin
  for c: Context do
    if moves[c].state = Idle & entry_of(c) = CONTEXTS then return c; endif;
  endfor;
  return CONTEXTS;
end;

-- every choice made between edges has been made
function settled(): boolean;
begin
  for l: Lookup do
    if lookups[l].state = Checks & isundefined(lookups[l].verdict) then return false; endif;
  endfor;
  for c: Context do
    if moves[c].state = Drain & isundefined(moves[c].shape) then return false; endif;
  endfor;
  return true;
end;

-- Lookups are offered only for pages from the cycle before a possible take to the first span AR.
-- A lookup of any other page is blocked or passes with no effect on a check.
function watched(s: Source): boolean;
begin
  if s < LOOKUPS then return lookups[s].state = Offsets | lookups[s].state = Ready; endif;
  if s < LOOKUPS + CONTEXTS then return moves[s - LOOKUPS].state = Drain; endif;
  return true;
end;

function page_at(s: Source): Page;
begin
  if s < LOOKUPS then return lookups[s].page; endif;
  return moves[s - LOOKUPS].page;
end;

function source_due(s: Source): boolean;
begin
  if s < LOOKUPS then return fill_due[s].beats > 0; endif;
  if s < LOOKUPS + CONTEXTS then return move_due[s - LOOKUPS].beats > 0; endif;
  return true;
end;

procedure complete(r: Request; p: Page);
begin
  for o: Request do
    if o < r & page_of[o] = p & !done[o] then
      error "a request completes ahead of an older request of its page";
    endif;
  endfor;
  done[r] := true;
end;

procedure vacate(l: Lookup);
begin
  undefine lookups[l];
  lookups[l].state := Vacant;
end;

procedure go_idle(c: Context);
begin
  undefine moves[c];
  moves[c].state := Idle;
  moves[c].entry := false;
end;

ruleset first: Page; second: Page; third: Page; first_set: CacheSet; other_set: CacheSet do
startstate
var k: 0..PAGES;
begin
  page_of[0] := first;
  page_of[1] := second;
  page_of[2] := third;
  -- the first page's set may differ from the other two
  k := 0;
  for p: Page do
    if k = 0 then set_of[p] := first_set; else set_of[p] := other_set; endif;
    k := k + 1;
  endfor;
  for l: Lookup do
    vacate(l);
    fill_due[l].beats := 0;
    fill_due[l].bursts := 0;
    undefine fill_due[l].owner;
  endfor;
  for c: Context do
    go_idle(c);
    move_due[c].beats := 0;
    move_due[c].bursts := 0;
    undefine move_due[c].owner;
  endfor;
  for x: CacheSet do
    for w: Way do
      tags[x][w].valid := false;
      tags[x][w].busy := false;
      undefine tags[x][w].tag;
    endfor;
    replace[x] := 0;
    lock[x] := LOOKUPS;
  endfor;
  for s: Slot do
    queue[s].valid := false;
    undefine queue[s].page;
    undefine queue[s].request;
  endfor;
  sent := 0;
  lookup_valid := false;
  undefine lookup_page;
  for p: Page do pass_age[p] := HZ_DRAIN + 1; endfor;
  head := 0;
  free := POOL;
  for b: Beat do owner[b] := nobody(); endfor;
  for i: Entry do undefine order[i]; endfor;
  order_count := 0;
  released := 0;
  channel_busy := false;
  errors_left := READ_ERRORS;
  for r: Request do done[r] := false; endfor;
end;
endruleset;

-- choices made between edges: a request's arrival, its check, its span and the write channel

rule "request taken"
  sent < REQUESTS & !queue[QUEUE - 1].valid
==>
var appended: boolean;
begin
  appended := false;
  for s: Slot do
    if !appended & !queue[s].valid then
      queue[s].valid := true;
      queue[s].page := page_of[sent];
      queue[s].request := sent;
      appended := true;
    endif;
  endfor;
  sent := sent + 1;
end;

ruleset l: Lookup; pass: boolean do
  rule "request checked"
    lookups[l].state = Checks & isundefined(lookups[l].verdict)
  ==>
  begin
    lookups[l].verdict := pass;
  end;
endruleset;

rule "write channel held by another slot"
  !channel_busy & passing()
==>
begin
  channel_busy := true;
end;

ruleset c: Context; shape: Shape do
  rule "span known"
    moves[c].state = Drain & isundefined(moves[c].shape)
  ==>
  begin
    moves[c].shape := shape;
    if shape != Empty then
      order[order_count].context := c;
      order[order_count].beats := span(shape);
      order[order_count].reserved := false;
      order[order_count].read_out := false;
      order_count := order_count + 1;
    endif;
  end;
endruleset;

-- one rising edge; the parameters are the hazard lookup, the R beat and its response, and the last B at this edge

ruleset asked: Source; beat: Source; bad: boolean; response: ContextOption do
  rule "edge"
    settled()
    & watched(asked)
    & source_due(beat)
    & (!bad | (beat != LOOKUPS + CONTEXTS & errors_left > 0))
    & (response = CONTEXTS | moves[response].state = WaitB)
  ==>
  var lookups_before: array [Lookup] of LookupEntry;
  var before: array [Context] of MoveEntry;
  var tags_before: array [CacheSet] of array [Way] of TagEntry;
  var lock_before: array [CacheSet] of LookupOption;
  var woken: array [CacheSet] of boolean;
  var x: CacheSet;
  var queue_before: array [Slot] of QueueEntry;
  var order_before: array [Entry] of OrderEntry;
  var count_before: EntryCount;
  var index: array [Context] of EntryCount;
  var take: LookupOption;
  var bound: ContextOption;
  var lookup_clear: LookupOption;
  var move_clear: ContextOption;
  var start: LookupOption;
  var vector_writer: ContextOption;
  var data_writer: ContextOption;
  var reserver: ContextOption;
  var granted: ContextOption;
  var finished: ContextOption;
  var oldest_read: Burst;
  var pop: boolean;
  var drop: EntryCount;
  var position: Entry;
  var dispatch: 0..QUEUE;
  var vacant: LookupOption;
  var ar_busy: boolean;
  var blocked: boolean;
  var tag_write: boolean;
  var hit: boolean;
  var last: boolean;
  var w: Way;
  var b: Beat;
  begin
    lookups_before := lookups;
    before := moves;
    tags_before := tags;
    lock_before := lock;
    queue_before := queue;
    order_before := order;
    count_before := order_count;
    for c: Context do index[c] := entry_of(c); endfor;

    -- entry take: the oldest ready lookup context binds the lowest free move context
    take := taker();
    bound := free_context();
    if bound = CONTEXTS then take := LOOKUPS; endif;

    -- write request
    granted := write_candidate();
    if channel_busy then granted := CONTEXTS; endif;
    channel_busy := false;

    -- lookup answer for the lookup registered at the previous edge
    for p: Page do
      if pass_age[p] <= HZ_DRAIN then pass_age[p] := pass_age[p] + 1; endif;
    endfor;
    if lookup_valid then
      blocked := false;
      for c: Context do
        if before[c].entry & before[c].page = lookup_page then blocked := true; endif;
      endfor;
      if MERGE_TAKE & take != LOOKUPS then
        if lookups_before[take].page = lookup_page then blocked := true; endif;
      endif;
      if !blocked then
        if take != LOOKUPS then
          if lookups_before[take].page = lookup_page then
            error "a lookup passes in the cycle its page's entry is taken";
          endif;
        endif;
        pass_age[lookup_page] := 1;
      endif;
    endif;
    if asked != LOOKUPS + CONTEXTS then
      lookup_valid := true;
      lookup_page := page_at(asked);
    else
      lookup_valid := false;
      undefine lookup_page;
    endif;

    -- busy clears: one a cycle, failed checks ahead of completions
    lookup_clear := LOOKUPS;
    move_clear := CONTEXTS;
    for l: Lookup do
      if lookup_clear = LOOKUPS & lookups_before[l].state = Reject
         & (!CLEAR_TAKES_LOCK | lock_before[set_of[lookups_before[l].page]] = LOOKUPS) then
        lookup_clear := l;
      endif;
    endfor;
    if lookup_clear = LOOKUPS then
      for c: Context do
        if move_clear = CONTEXTS & before[c].state = ClearBusy
           & (!CLEAR_TAKES_LOCK | lock_before[set_of[before[c].page]] = LOOKUPS) then
          move_clear := c;
        endif;
      endfor;
    endif;

    -- a fill ends at its last beat, or at a failing beat without the RLAST wait
    for y: CacheSet do woken[y] := false; endfor;
    if lookup_clear != LOOKUPS then woken[set_of[lookups_before[lookup_clear].page]] := true; endif;
    if move_clear != CONTEXTS then woken[set_of[before[move_clear].page]] := true; endif;
    tag_write := lookup_clear != LOOKUPS | move_clear != CONTEXTS;
    for l: Lookup do
      if lookups_before[l].state = Compare & lookups_before[l].decision != BothBusy then tag_write := true; endif;
      if lookups_before[l].state = Fill & beat = l then
        if fill_due[l].beats <= fill_due[l].bursts | (!WAIT_RLAST & (bad | lookups_before[l].failed)) then
          tag_write := true;
          if bad | lookups_before[l].failed then woken[set_of[lookups_before[l].page]] := true; endif;
        endif;
      endif;
    endfor;

    -- lookup start: its set free and the tag port not written this edge
    start := LOOKUPS;
    if !tag_write then
      for l: Lookup do
        if start = LOOKUPS & lookups_before[l].state = WaitLookup
           & lock_before[set_of[lookups_before[l].page]] = LOOKUPS then
          start := l;
        endif;
      endfor;
    endif;

    -- AR channel: a fill AR goes ahead of span ARs
    ar_busy := false;

    -- lookup contexts
    for l: Lookup do
      switch lookups_before[l].state
      case WaitLookup:
        if start = l then
          x := set_of[lookups_before[l].page];
          hit := false;
          for v: Way do
            if tags_before[x][v].valid & tags_before[x][v].tag = lookups_before[l].page then
              hit := true;
              lookups[l].way := v;
            endif;
          endfor;
          if hit then
            lookups[l].decision := Hit;
          elsif !tags_before[x][replace[x]].busy then
            lookups[l].decision := Miss;
            lookups[l].way := replace[x];
          elsif !tags_before[x][1 - replace[x]].busy then
            lookups[l].decision := Miss;
            lookups[l].way := 1 - replace[x];
          else
            lookups[l].decision := BothBusy;
          endif;
          lookups[l].state := TagRead;
          lock[x] := l;
        endif;

      case TagRead:
        lookups[l].state := Compare;

      case Compare:
        x := set_of[lookups_before[l].page];
        switch lookups_before[l].decision
        case Hit:
          w := lookups_before[l].way;
          if tags_before[x][w].busy then error "a hit takes a way that another move holds"; endif;
          tags[x][w].busy := true;
          replace[x] := 1 - w;
          lock[x] := LOOKUPS;
          undefine lookups[l].decision;
          lookups[l].state := Checks;
        case Miss:
          w := lookups_before[l].way;
          if tags_before[x][w].busy then error "a miss fills a way that another move holds"; endif;
          tags[x][w].valid := false;
          tags[x][w].tag := lookups_before[l].page;
          tags[x][w].busy := true;
          replace[x] := 1 - w;
          if fill_due[l].beats != 0 then error "a fill AR on an ID with beats still due"; endif;
          fill_due[l].beats := 2;
          fill_due[l].bursts := 1;
          fill_due[l].owner := lookups_before[l].request;
          ar_busy := true;
          undefine lookups[l].decision;
          lookups[l].failed := false;
          lookups[l].state := Fill;
        case BothBusy:
          lock[x] := LOOKUPS;
          undefine lookups[l].way;
          undefine lookups[l].decision;
          lookups[l].state := BusyWait;
        endswitch;

      case Fill:
        if beat = l then
          if fill_due[l].owner != lookups_before[l].request then
            error "an R beat is taken by a fill that did not issue it";
          endif;
          last := fill_due[l].beats <= fill_due[l].bursts;
          fill_due[l].beats := fill_due[l].beats - 1;
          if last then fill_due[l].bursts := fill_due[l].bursts - 1; endif;
          if fill_due[l].beats = 0 then undefine fill_due[l].owner; endif;
          if bad then errors_left := errors_left - 1; endif;
          lookups[l].failed := lookups_before[l].failed | bad;
          if last | (!WAIT_RLAST & lookups[l].failed) then
            w := lookups_before[l].way;
            x := set_of[lookups_before[l].page];
            lock[x] := LOOKUPS;
            if lookups[l].failed then
              tags[x][w].busy := false;
              complete(lookups_before[l].request, lookups_before[l].page);
              vacate(l);
            else
              tags[x][w].valid := true;
              undefine lookups[l].failed;
              lookups[l].state := Checks;
            endif;
          endif;
        endif;

      case Checks:
        if lookups_before[l].verdict then
          lookups[l].state := Offsets;
        else
          lookups[l].state := Reject;
        endif;
        undefine lookups[l].verdict;

      case Offsets:
        lookups[l].state := Ready;

      case Ready:
        if take = l then
          vacate(l);
        endif;

      case Reject:
        if lookup_clear = l then
          tags[set_of[lookups_before[l].page]][lookups_before[l].way].busy := false;
          complete(lookups_before[l].request, lookups_before[l].page);
          vacate(l);
        endif;

      case BusyWait:
        if woken[set_of[lookups_before[l].page]] then
          lookups[l].state := WaitLookup;
        endif;

      else
      endswitch;
    endfor;

    if beat < LOOKUPS then
      if lookups_before[beat].state != Fill then error "an R beat arrives for no waiting fill"; endif;
    elsif beat < LOOKUPS + CONTEXTS then
      if before[beat - LOOKUPS].state != Reading then error "an R beat arrives for no reading move"; endif;
    endif;

    -- the W channel: a vector write ahead of span data, span data of the first job queued
    vector_writer := CONTEXTS;
    data_writer := CONTEXTS;
    for c: Context do
      if vector_writer = CONTEXTS & before[c].state = VectorWrite then vector_writer := c; endif;
    endfor;
    if vector_writer = CONTEXTS then
      for c: Context do
        if before[c].state = Writing & before[c].place = 0 then data_writer := c; endif;
      endfor;
    endif;

    -- one reservation a cycle, in bind order
    reserver := CONTEXTS;
    for i: Entry do
      if i < count_before & !order_before[i].reserved & (i = 0 | order_before[i - 1].reserved) then
        if order_before[i].beats <= free then reserver := order_before[i].context; endif;
      endif;
    endfor;
    finished := CONTEXTS;
    drop := CONTEXTS;

    -- move contexts
    for c: Context do
      switch before[c].state
      case Drain:
        if reserver = c then
          for i: Burst do
            if i < span(before[c].shape) then
              b := (head + i) % POOL;
              if owner[b] != nobody() then error "a reservation overlaps beats not yet returned"; endif;
              owner[b] := c;
            endif;
          endfor;
          order[index[c]].base := head;
          order[index[c]].reserved := true;
          moves[c].written := 0;
          head := (head + span(before[c].shape)) % POOL;
          free := free - span(before[c].shape);
        endif;
        if before[c].count < HZ_DRAIN then
          moves[c].count := before[c].count + 1;
        elsif before[c].shape = Empty then
          undefine moves[c].count;
          moves[c].state := VectorWrite;
        elsif index[c] != CONTEXTS & order_before[index[c]].reserved & !ar_busy then
          if pass_age[before[c].page] <= HZ_DRAIN then
            error "first span AR within HZ_DRAIN of a lookup that passed";
          endif;
          if move_due[c].beats != 0 then error "a span AR on an ID with beats still due"; endif;
          move_due[c].beats := burst_length(before[c].shape);
          move_due[c].bursts := 1;
          move_due[c].owner := before[c].request;
          ar_busy := true;
          undefine moves[c].count;
          moves[c].bursts := 1;
          moves[c].lasts := 0;
          moves[c].beats := 0;
          moves[c].failed := false;
          moves[c].state := Reading;
        endif;

      case Reading:
        if beat = LOOKUPS + c then
          if move_due[c].owner != before[c].request then
            error "an R beat is taken by a move that did not issue it";
          endif;
          last := move_due[c].beats <= move_due[c].bursts;
          move_due[c].beats := move_due[c].beats - 1;
          if last then move_due[c].bursts := move_due[c].bursts - 1; endif;
          if move_due[c].beats = 0 then undefine move_due[c].owner; endif;
          if owner[(order_before[index[c]].base + before[c].beats) % POOL] != c then
            error "an R beat is written outside its move's extent";
          endif;
          if bad then errors_left := errors_left - 1; endif;
          moves[c].beats := before[c].beats + 1;
          if last then moves[c].lasts := before[c].lasts + 1; endif;
          moves[c].failed := before[c].failed | bad;
        endif;
        if before[c].bursts < burst_count(before[c].shape) & !ar_busy then
          move_due[c].beats := move_due[c].beats + burst_length(before[c].shape);
          move_due[c].bursts := move_due[c].bursts + 1;
          move_due[c].owner := before[c].request;
          ar_busy := true;
          moves[c].bursts := before[c].bursts + 1;
        endif;
        if moves[c].failed then
          if !WAIT_RLAST | moves[c].lasts = moves[c].bursts then
            undefine moves[c].bursts;
            undefine moves[c].lasts;
            undefine moves[c].beats;
            moves[c].state := ErrorWait;
          endif;
        elsif moves[c].beats = span(before[c].shape) then
          undefine moves[c].bursts;
          undefine moves[c].lasts;
          undefine moves[c].beats;
          moves[c].state := WriteWait;
        endif;

      case WriteWait:
        if granted = c then
          moves[c].place := 0;
          for o: Context do
            if before[o].state = Writing then moves[c].place := moves[c].place + 1; endif;
          endfor;
          moves[c].state := Writing;
        endif;

      case Writing:
        if data_writer = c then
          position := index[c];
          if owner[(order_before[position].base + before[c].written) % POOL] != c then
            error "a staging read is out of order within its move";
          endif;
          moves[c].written := before[c].written + 1;
          if moves[c].written = span(before[c].shape) then
            finished := c;
            undefine moves[c].written;
            undefine moves[c].place;
            moves[c].state := VectorWrite;

            -- a read-out extent behind an older one waits in the queue, and its context with it
            if position != 0 then
              if RETURN_IN_ORDER then
                order[position].read_out := true;
              else
                return_beats(position, 0, order[position].beats);
                drop := position;
              endif;
            endif;
          endif;
        endif;

      case VectorWrite:
        if vector_writer = c then
          if !RELEASE_AT_B then moves[c].entry := false; endif;
          moves[c].state := WaitB;
        endif;

      case WaitB:
        if response = c then
          moves[c].entry := false;
          moves[c].state := ClearBusy;
        endif;

      case ErrorWait:
        if index[c] = 0 then
          moves[c].state := ClearBusy;
        elsif !FREE_AT_TAIL then
          return_beats(index[c], 0, order[index[c]].beats);
          drop := index[c];
          moves[c].state := ClearBusy;
        endif;

      case ClearBusy:
        if move_clear = c then
          tags[set_of[before[c].page]][before[c].way].busy := false;
          complete(before[c].request, before[c].page);
          go_idle(c);
        endif;

      else
      endswitch;
    endfor;

    -- pool return: the oldest extent returns the beats its write phase has read, or all of them once
    -- read out or failed, and one extent leaves the queue a cycle
    pop := false;
    if count_before > 0 & order_before[0].reserved then
      if order_before[0].read_out then
        oldest_read := order_before[0].beats;
      elsif before[order_before[0].context].state = ErrorWait then
        oldest_read := order_before[0].beats;
      elsif finished = order_before[0].context then
        oldest_read := order_before[0].beats;
      else
        oldest_read := moves[order_before[0].context].written;
      endif;
      return_beats(0, released, oldest_read);
      if oldest_read = order_before[0].beats then
        pop := true;
        released := 0;
      else
        released := oldest_read;
      endif;
    endif;
    if drop != CONTEXTS then remove_entry(drop); endif;
    if pop then remove_entry(0); endif;

    -- the write queue moves up behind a finished span
    if finished != CONTEXTS then
      for c: Context do
        if moves[c].state = Writing then moves[c].place := moves[c].place - 1; endif;
      endfor;
    endif;

    -- bind the taking lookup context to its move context
    if take != LOOKUPS then
      moves[bound].state := Drain;
      moves[bound].page := lookups_before[take].page;
      moves[bound].request := lookups_before[take].request;
      moves[bound].way := lookups_before[take].way;
      moves[bound].entry := true;
      moves[bound].count := 1;
      undefine moves[bound].shape;
      moves[bound].failed := false;
    endif;

    -- intake: the oldest request whose page is not in flight and has no older request
    dispatch := QUEUE;
    for s: Slot do
      if dispatch = QUEUE & queue_before[s].valid then
        if !(exists l: Lookup do lookups_before[l].state != Vacant & lookups_before[l].page = queue_before[s].page endexists)
           & !(exists c: Context do before[c].state != Idle & before[c].page = queue_before[s].page endexists)
           & !(exists t: Slot do t < s & queue_before[t].valid & queue_before[t].page = queue_before[s].page endexists) then
          dispatch := s;
        endif;
      endif;
    endfor;
    vacant := LOOKUPS;
    for l: Lookup do
      if vacant = LOOKUPS & lookups_before[l].state = Vacant then vacant := l; endif;
    endfor;
    if dispatch != QUEUE & vacant != LOOKUPS then
      lookups[vacant].state := WaitLookup;
      lookups[vacant].page := queue_before[dispatch].page;
      lookups[vacant].request := queue_before[dispatch].request;
      for s: Slot do
        if s >= dispatch then
          if s < QUEUE - 1 then
            queue[s] := queue[s + 1];
          else
            queue[s].valid := false;
            undefine queue[s].page;
            undefine queue[s].request;
          endif;
        endif;
      endfor;
    endif;
  end;
endruleset;

-- ownership

invariant "a page is never in two contexts"
  forall l1: Lookup do forall l2: Lookup do
    l1 = l2 | lookups[l1].state = Vacant | lookups[l2].state = Vacant | lookups[l1].page != lookups[l2].page
  endforall endforall
  & forall c1: Context do forall c2: Context do
    c1 = c2 | moves[c1].state = Idle | moves[c2].state = Idle | moves[c1].page != moves[c2].page
  endforall endforall
  & forall l: Lookup do forall c: Context do
    lookups[l].state = Vacant | moves[c].state = Idle | lookups[l].page != moves[c].page
  endforall endforall;

invariant "two moves never hold one way"
  forall l1: Lookup do forall l2: Lookup do
    l1 = l2 | !holds_way(lookups[l1].state) | !holds_way(lookups[l2].state)
    | set_of[lookups[l1].page] != set_of[lookups[l2].page] | lookups[l1].way != lookups[l2].way
  endforall endforall
  & forall c1: Context do forall c2: Context do
    c1 = c2 | moves[c1].state = Idle | moves[c2].state = Idle
    | set_of[moves[c1].page] != set_of[moves[c2].page] | moves[c1].way != moves[c2].way
  endforall endforall
  & forall l: Lookup do forall c: Context do
    !holds_way(lookups[l].state) | moves[c].state = Idle
    | set_of[lookups[l].page] != set_of[moves[c].page] | lookups[l].way != moves[c].way
  endforall endforall;

invariant "a held way is busy and tagged with its page"
  forall l: Lookup do
    holds_way(lookups[l].state)
    -> (tags[set_of[lookups[l].page]][lookups[l].way].busy & tags[set_of[lookups[l].page]][lookups[l].way].tag = lookups[l].page)
  endforall
  & forall c: Context do
    moves[c].state != Idle
    -> (tags[set_of[moves[c].page]][moves[c].way].busy & tags[set_of[moves[c].page]][moves[c].way].tag = moves[c].page)
  endforall;

invariant "a move holds its entry from the take to its release"
  forall c: Context do
    (moves[c].state = Drain | moves[c].state = Reading | moves[c].state = WriteWait
     | moves[c].state = Writing | moves[c].state = VectorWrite | moves[c].state = ErrorWait
     | (moves[c].state = WaitB & RELEASE_AT_B))
    -> moves[c].entry
  endforall;

-- pool

invariant "extents return to the ring in reservation order"
  forall i: Entry do
    (i > 0 & i < order_count & order[i].reserved)
    -> (order[i - 1].reserved & order[i].base = (order[i - 1].base + order[i - 1].beats) % POOL)
  endforall
  & forall i: Entry do forall b: Beat do
    unreturned(i, b) -> owner[b] = order[i].context
  endforall endforall;

invariant "no two live extents overlap"
  forall i: Entry do forall j: Entry do forall b: Beat do
    i = j | !unreturned(i, b) | !unreturned(j, b)
  endforall endforall endforall;

invariant "every held beat belongs to an extent in the order queue"
  forall b: Beat do
    owner[b] != nobody() -> exists i: Entry do unreturned(i, b) endexists
  endforall;

invariant "a context has at most one extent in the order queue"
  forall i: Entry do forall j: Entry do
    i = j | i >= order_count | j >= order_count | order[i].context != order[j].context
  endforall endforall;

invariant "a move ends ahead of its extent only once read out"
  forall i: Entry do
    (i < order_count & moves[order[i].context].state = Idle) -> order[i].read_out
  endforall;

-- ID

invariant "no R beat is due on an ID without the move or fill that issued it"
  forall c: Context do
    move_due[c].beats > 0 -> (moves[c].state = Reading & moves[c].request = move_due[c].owner)
  endforall
  & forall l: Lookup do
    fill_due[l].beats > 0 -> (lookups[l].state = Fill & lookups[l].request = fill_due[l].owner)
  endforall;

-- deadlock

liveness "every request completes"
  drained();
