-- cycle model: three contexts, three pages in one cache set of two ways, one lookup port

const
  CONTEXTS: 3;
  PAGES: 3;
  WAYS: 2;
  QUEUE: 2;
  REQUESTS: 3;
  HZ_DRAIN: 2;

  -- the lookup compare includes the window taken in its cycle
  MERGE_TAKE: true;
  -- a busy clear at completion waits for the set lock like a lookup
  CLEAR_TAKES_LOCK: true;

type
  Context: 0..CONTEXTS-1;
  ContextOption: 0..CONTEXTS;
  Page: scalarset(PAGES);
  Way: 0..WAYS-1;
  Slot: 0..QUEUE-1;

  State: enum { Idle, WaitLookup, TagRead, Compare, Fill, Offsets, TakeReady, Drain, Moving,
                VectorWrite, WaitB, ClearBusy, BusyWait };
  Decision: enum { Hit, Miss, BothBusy };

  ContextEntry: record
    state: State;
    page: Page;
    decision: Decision;
    way: Way;
    window: boolean;
    count: 0..HZ_DRAIN;
  end;

  QueueEntry: record
    valid: boolean;
    page: Page;
  end;

  TagEntry: record
    valid: boolean;
    tag: Page;
    busy: boolean;
  end;

var
  contexts: array [Context] of ContextEntry;
  tags: array [Way] of TagEntry;
  replace: Way;
  lock: ContextOption;
  queue: array [Slot] of QueueEntry;
  sent: 0..REQUESTS;
  lookup_valid: boolean;
  lookup_page: Page;
  pass_age: array [Page] of 0..HZ_DRAIN + 1;

-- functions

function holds_way(s: State): boolean;
begin
  return s = Fill | s = Offsets | s = TakeReady | s = Drain | s = Moving
       | s = VectorWrite | s = WaitB | s = ClearBusy;
end;

function page_in_flight(p: Page): boolean;
begin
  for c: Context do
    if contexts[c].state != Idle & contexts[c].page = p then return true; endif;
  endfor;
  return false;
end;

function drained(): boolean;
begin
  if sent != REQUESTS then return false; endif;
  for s: Slot do
    if queue[s].valid then return false; endif;
  endfor;
  for c: Context do
    if contexts[c].state != Idle then return false; endif;
  endfor;
  return true;
end;

procedure go_idle(c: Context);
begin
  undefine contexts[c];
  contexts[c].state := Idle;
  contexts[c].window := false;
end;

startstate
begin
  for c: Context do go_idle(c); endfor;
  for w: Way do
    tags[w].valid := false;
    tags[w].busy := false;
    undefine tags[w].tag;
  endfor;
  replace := 0;
  lock := CONTEXTS;
  for s: Slot do
    queue[s].valid := false;
    undefine queue[s].page;
  endfor;
  sent := 0;
  lookup_valid := false;
  undefine lookup_page;
  for p: Page do pass_age[p] := HZ_DRAIN + 1; endfor;
end;

-- one rising edge; the parameters are the inputs and the memory's responses at this edge

ruleset offered: boolean; request: Page; asked: boolean; lookup: Page;
        fill: ContextOption; moved: ContextOption; response: ContextOption do
  rule "edge"
    (!offered | sent < REQUESTS)
    & (offered | request = lookup) & (asked | lookup = request)
    & (fill = CONTEXTS | contexts[fill].state = Fill)
    & (moved = CONTEXTS | contexts[moved].state = Moving)
    & (response = CONTEXTS | contexts[response].state = WaitB)
  ==>
  var before: array [Context] of ContextEntry;
  var tags_before: array [Way] of TagEntry;
  var lock_before: ContextOption;
  var queue_before: array [Slot] of QueueEntry;
  var take: ContextOption;
  var drop: ContextOption;
  var clearing: ContextOption;
  var start: ContextOption;
  var dispatch: 0..QUEUE;
  var free: ContextOption;
  var blocked: boolean;
  var tag_write: boolean;
  var woken: boolean;
  var hit: boolean;
  var w: Way;
  var n: 0..QUEUE;
  var appended: boolean;
  begin
    before := contexts;
    tags_before := tags;
    lock_before := lock;
    queue_before := queue;

    -- window take and drop, one each a cycle
    take := CONTEXTS;
    drop := CONTEXTS;
    for c: Context do
      if take = CONTEXTS & before[c].state = TakeReady then take := c; endif;
      if drop = CONTEXTS & before[c].state = VectorWrite then drop := c; endif;
    endfor;

    -- lookup answer for the lookup registered at the previous edge
    for p: Page do
      if pass_age[p] <= HZ_DRAIN then pass_age[p] := pass_age[p] + 1; endif;
    endfor;
    if lookup_valid then
      blocked := false;
      for c: Context do
        if before[c].window & before[c].page = lookup_page then blocked := true; endif;
      endfor;
      if MERGE_TAKE & take != CONTEXTS then
        if before[take].page = lookup_page then blocked := true; endif;
      endif;
      if !blocked then
        if take != CONTEXTS then
          if before[take].page = lookup_page then
            error "lookup passes in the cycle its window is taken";
          endif;
        endif;
        pass_age[lookup_page] := 1;
      endif;
    endif;
    if asked then
      lookup_valid := true;
      lookup_page := lookup;
    else
      lookup_valid := false;
      undefine lookup_page;
    endif;

    -- busy clear at completion
    clearing := CONTEXTS;
    for c: Context do
      if clearing = CONTEXTS & before[c].state = ClearBusy
         & (!CLEAR_TAKES_LOCK | lock_before = CONTEXTS) then
        clearing := c;
      endif;
    endfor;

    tag_write := clearing != CONTEXTS;
    for c: Context do
      if before[c].state = Compare & before[c].decision != BothBusy then tag_write := true; endif;
      if before[c].state = Fill & fill = c then tag_write := true; endif;
    endfor;

    -- lookup start: set free and the tag port not written this edge
    start := CONTEXTS;
    if lock_before = CONTEXTS & !tag_write then
      for c: Context do
        if start = CONTEXTS & before[c].state = WaitLookup then start := c; endif;
      endfor;
    endif;

    -- context sequencing
    woken := clearing != CONTEXTS;
    for c: Context do
      switch before[c].state
      case WaitLookup:
        if start = c then
          hit := false;
          for v: Way do
            if tags_before[v].valid & tags_before[v].tag = before[c].page then
              hit := true;
              contexts[c].way := v;
            endif;
          endfor;
          if hit then
            contexts[c].decision := Hit;
          elsif !tags_before[replace].busy then
            contexts[c].decision := Miss;
            contexts[c].way := replace;
          elsif !tags_before[1 - replace].busy then
            contexts[c].decision := Miss;
            contexts[c].way := 1 - replace;
          else
            contexts[c].decision := BothBusy;
          endif;
          contexts[c].state := TagRead;
          lock := c;
        endif;

      case TagRead:
        contexts[c].state := Compare;

      case Compare:
        switch before[c].decision
        case Hit:
          w := before[c].way;
          if tags_before[w].busy then error "a hit takes a way that another move holds"; endif;
          tags[w].busy := true;
          replace := 1 - w;
          lock := CONTEXTS;
          contexts[c].state := Offsets;
        case Miss:
          w := before[c].way;
          if tags_before[w].busy then error "a miss fills a way that another move holds"; endif;
          tags[w].valid := false;
          tags[w].tag := before[c].page;
          tags[w].busy := true;
          replace := 1 - w;
          contexts[c].state := Fill;
        case BothBusy:
          lock := CONTEXTS;
          undefine contexts[c].way;
          undefine contexts[c].decision;
          contexts[c].state := BusyWait;
        endswitch;

      case Fill:
        if fill = c then
          tags[before[c].way].valid := true;
          lock := CONTEXTS;
          contexts[c].state := Offsets;
        endif;

      case Offsets:
        contexts[c].state := TakeReady;

      case TakeReady:
        if take = c then
          contexts[c].window := true;
          contexts[c].count := 1;
          contexts[c].state := Drain;
        endif;

      case Drain:
        if before[c].count = HZ_DRAIN then
          if pass_age[before[c].page] <= HZ_DRAIN then
            error "first span AR within HZ_DRAIN of a lookup that passed";
          endif;
          undefine contexts[c].count;
          contexts[c].state := Moving;
        else
          contexts[c].count := before[c].count + 1;
        endif;

      case Moving:
        if moved = c then contexts[c].state := VectorWrite; endif;

      case VectorWrite:
        if drop = c then
          contexts[c].window := false;
          contexts[c].state := WaitB;
        endif;

      case WaitB:
        if response = c then contexts[c].state := ClearBusy; endif;

      case ClearBusy:
        if clearing = c then
          tags[before[c].way].busy := false;
          go_idle(c);
        endif;

      case BusyWait:
        if woken then
          contexts[c].state := WaitLookup;
        endif;

      else
      endswitch;
    endfor;

    -- intake: the oldest request whose page is not in flight and has no older request
    dispatch := QUEUE;
    for s: Slot do
      if dispatch = QUEUE & queue_before[s].valid then
        if !page_in_flight(queue_before[s].page)
           & !(exists t: Slot do t < s & queue_before[t].valid & queue_before[t].page = queue_before[s].page endexists) then
          dispatch := s;
        endif;
      endif;
    endfor;
    free := CONTEXTS;
    for c: Context do
      if free = CONTEXTS & before[c].state = Idle then free := c; endif;
    endfor;
    if dispatch != QUEUE & free != CONTEXTS then
      contexts[free].state := WaitLookup;
      contexts[free].page := queue_before[dispatch].page;
      contexts[free].window := false;
      for s: Slot do
        if s >= dispatch then
          if s < QUEUE - 1 then
            queue[s] := queue[s + 1];
          else
            queue[s].valid := false;
            undefine queue[s].page;
          endif;
        endif;
      endfor;
    endif;

    -- a request offered and taken
    n := 0;
    for s: Slot do
      if queue_before[s].valid then n := n + 1; endif;
    endfor;
    if offered & sent < REQUESTS & n < QUEUE then
      appended := false;
      for s: Slot do
        if !appended & !queue[s].valid then
          queue[s].valid := true;
          queue[s].page := request;
          appended := true;
        endif;
      endfor;
      sent := sent + 1;
    endif;
  end;
endruleset;

-- ownership

invariant "a page is never in two contexts"
  forall c1: Context do forall c2: Context do
    c1 = c2 | contexts[c1].state = Idle | contexts[c2].state = Idle | contexts[c1].page != contexts[c2].page
  endforall endforall;

invariant "two moves never hold one way"
  forall c1: Context do forall c2: Context do
    c1 = c2 | !holds_way(contexts[c1].state) | !holds_way(contexts[c2].state)
    | contexts[c1].way != contexts[c2].way
  endforall endforall;

invariant "a held way is busy and tagged with its page"
  forall c: Context do
    holds_way(contexts[c].state) -> (tags[contexts[c].way].busy & tags[contexts[c].way].tag = contexts[c].page)
  endforall;

invariant "a waiting lookup holds no window"
  forall c: Context do
    (contexts[c].state = WaitLookup | contexts[c].state = TagRead | contexts[c].state = Compare
     | contexts[c].state = Fill | contexts[c].state = BusyWait | contexts[c].state = Offsets
     | contexts[c].state = TakeReady) -> !contexts[c].window
  endforall;

invariant "windows are held from take to the vector write"
  forall c: Context do
    (contexts[c].state = Drain | contexts[c].state = Moving | contexts[c].state = VectorWrite)
    -> contexts[c].window
  endforall;

-- deadlock

liveness "every request completes"
  drained();
