-- protocol model with the ECO release and no HZ_DRAIN wait before the span read, which must fail

const
  LINES: 4;
  SECTORS: 8;
  BLOCK_SECTORS: 2;
  BLOCKS: 4;
  CONTEXTS: 2;
  REQUESTS: 2;
  ACCESSES: 2;
  MAX_CODE: 3;
  MAX_SPAN: 4;

  -- false: windows drop at the vector write's W handshake (frozen design)
  -- true: windows drop at the vector write's B response (ECO)
  RELEASE_AT_B: true;
  -- blocks added past the end of every window (the ECO adds one line)
  WINDOW_EXTEND: 0;

type
  Line: 0..LINES-1;
  Sector: 0..SECTORS-1;
  Offset: 0..SECTORS;
  BlockEdge: 0..BLOCKS;
  Code: 0..MAX_CODE;
  Count: 0..MAX_SPAN;
  Context: scalarset(CONTEXTS);
  Request: 0..REQUESTS-1;
  Vector: array [Line] of Code;

  -- sector content: 0 free, 1 to 4 a line's first data, then processor and compressor writes
  Value: 0..(LINES + ACCESSES + REQUESTS);

  RequestState: enum { Unsent, Queued, Dispatched, Completed, Acknowledged };
  ContextState: enum { Idle, Lookup, Fill, Offsets, Read, Write };
  AccessState: enum { NoAccess, ReadPassed, WritePassed };

  RequestEntry: record
    state: RequestState;
    line: Line;
    old: Code;
    new: Code;
    line_start: Offset;
  end;

  ContextEntry: record
    state: ContextState;
    request: Request;
    vector: Vector;
    start: Offset;
    finish: Offset;
    growth: Code;
    reads_issued: Count;
    reads_received: Count;
    writes_issued: Count;
    writes_landed: Count;
    vector_issued: boolean;
    vector_landed: boolean;
    responses: 0..MAX_SPAN + 1;
    staging: array [Count] of Value;
    window: boolean;
    window_low: BlockEdge;
    window_high: BlockEdge;
    drain: boolean;
  end;

  ReadChannel: record
    full: boolean;
    is_record: boolean;
    data: Value;
    vector: Vector;
  end;

var
  memory: array [Sector] of Value;
  record_vector: Vector;

  requests: array [Request] of RequestEntry;
  sent: 0..REQUESTS;
  compressor_vector: Vector;
  line_write: boolean;
  line_write_request: Request;

  contexts: array [Context] of ContextEntry;
  cache_valid: boolean;
  cache_vector: Vector;
  read_channel: array [Context] of ReadChannel;
  write_responses: array [Context] of 0..MAX_SPAN + 1;

  access: AccessState;
  access_line: Line;
  access_start: Offset;
  access_length: Code;
  access_value: Value;
  accesses_left: 0..ACCESSES;

  expected: array [Line] of Value;

-- layout

function offset(v: Vector; l: 0..LINES): Offset;
var sum: 0..LINES * MAX_CODE;
begin
  sum := 0;
  for i: Line do
    if i < l then sum := sum + v[i]; endif;
  endfor;
  assert sum <= SECTORS "stream longer than the page";
  return sum;
end;

function grown(v: Vector; l: Line; c: Code): Vector;
var w: Vector;
begin
  w := v;
  w[l] := c;
  return w;
end;

function window_blocked(first: Sector; last: Sector): boolean;
begin
  for c: Context do
    if contexts[c].window
       & first / BLOCK_SECTORS < contexts[c].window_high
       & last / BLOCK_SECTORS >= contexts[c].window_low then
      return true;
    endif;
  endfor;
  return false;
end;

function line_held(l: Line): boolean;
begin
  for r: Request do
    if requests[r].state != Unsent & requests[r].state != Acknowledged & requests[r].line = l then
      return true;
    endif;
  endfor;
  return false;
end;

function all_done(): boolean;
begin
  if sent != REQUESTS | accesses_left != 0 | access != NoAccess | line_write then
    return false;
  endif;
  for r: Request do
    if requests[r].state != Acknowledged then return false; endif;
  endfor;
  return true;
end;

function oldest_open(): Request;
begin
  for r: Request do
    if requests[r].state = Queued | requests[r].state = Dispatched then return r; endif;
  endfor;
  error "no open request";
end;

procedure clear_context(c: Context);
begin
  undefine contexts[c];
  contexts[c].state := Idle;
  contexts[c].window := false;
  contexts[c].drain := false;
end;

procedure complete(c: Context);
var r: Request;
begin
  r := contexts[c].request;
  if requests[r].state != Dispatched | oldest_open() != r then
    error "completion out of arrival order";
  endif;
  requests[r].state := Completed;
  line_write := true;
  line_write_request := r;
  clear_context(c);
end;

startstate
begin
  for k: Sector do
    if k < LINES then memory[k] := k + 1; else memory[k] := 0; endif;
  endfor;
  for i: Line do
    record_vector[i] := 1;
    compressor_vector[i] := 1;
    expected[i] := i + 1;
  endfor;
  for r: Request do
    undefine requests[r];
    requests[r].state := Unsent;
  endfor;
  sent := 0;
  line_write := false;
  undefine line_write_request;
  for c: Context do
    clear_context(c);
    read_channel[c].full := false;
    undefine read_channel[c].is_record;
    undefine read_channel[c].data;
    undefine read_channel[c].vector;
    write_responses[c] := 0;
  endfor;
  cache_valid := false;
  undefine cache_vector;
  access := NoAccess;
  undefine access_line;
  undefine access_start;
  undefine access_length;
  undefine access_value;
  accesses_left := ACCESSES;
end;

-- compressor

ruleset l: Line do
  rule "compressor sends a grow request"
    sent < REQUESTS & compressor_vector[l] < MAX_CODE
    & !(access != NoAccess & access_line = l)
  ==>
  begin
    requests[sent].state := Queued;
    requests[sent].line := l;
    requests[sent].old := compressor_vector[l];
    requests[sent].new := compressor_vector[l] + 1;
    requests[sent].line_start := offset(compressor_vector, l);
    compressor_vector[l] := compressor_vector[l] + 1;
    sent := sent + 1;
  end;
endruleset;

-- the grown line is ordered in memory before its written acknowledge
rule "compressor writes the grown line and acknowledges"
  line_write
==>
var r: Request;
begin
  r := line_write_request;
  for k: Sector do
    if k >= requests[r].line_start & k < requests[r].line_start + requests[r].new then
      memory[k] := LINES + ACCESSES + 1 + r;
    endif;
  endfor;
  expected[requests[r].line] := LINES + ACCESSES + 1 + r;
  line_write := false;
  undefine line_write_request;
  if requests[r].state != Completed then
    error "written acknowledge for no awaiting move";
  endif;
  requests[r].state := Acknowledged;
  undefine requests[r].line;
  undefine requests[r].old;
  undefine requests[r].new;
  undefine requests[r].line_start;
end;

-- intake

ruleset c: Context do
  rule "intake dispatches"
    contexts[c].state = Idle
    & exists r: Request do requests[r].state = Queued endexists
    & !(exists r: Request do requests[r].state = Dispatched | requests[r].state = Completed endexists)
  ==>
  begin
    contexts[c].request := oldest_open();
    requests[contexts[c].request].state := Dispatched;
    contexts[c].state := Lookup;
  end;
endruleset;

-- size-vector cache

ruleset c: Context do
  rule "cache hit"
    contexts[c].state = Lookup & cache_valid
  ==>
  begin
    contexts[c].vector := cache_vector;
    contexts[c].state := Offsets;
  end;

  rule "cache miss, fill read issued"
    contexts[c].state = Lookup & !cache_valid
  ==>
  begin
    contexts[c].state := Fill;
  end;
endruleset;

-- offsets and window take

ruleset c: Context do
  rule "offsets known, windows taken"
    contexts[c].state = Offsets
  ==>
  var r: Request;
  var high: 0..BLOCKS + WINDOW_EXTEND;
  begin
    r := contexts[c].request;
    if contexts[c].vector[requests[r].line] != requests[r].old then
      error "stale old size on a sequential request";
    endif;
    contexts[c].start := offset(contexts[c].vector, requests[r].line + 1);
    contexts[c].finish := offset(contexts[c].vector, LINES);
    contexts[c].growth := requests[r].new - requests[r].old;
    contexts[c].reads_issued := 0;
    contexts[c].reads_received := 0;
    contexts[c].writes_issued := 0;
    contexts[c].writes_landed := 0;
    contexts[c].vector_issued := false;
    contexts[c].vector_landed := false;
    contexts[c].responses := 0;
    if contexts[c].start < contexts[c].finish then
      high := (contexts[c].finish + contexts[c].growth + BLOCK_SECTORS - 1) / BLOCK_SECTORS + WINDOW_EXTEND;
      if high > BLOCKS then high := BLOCKS; endif;
      contexts[c].window := true;
      contexts[c].window_low := contexts[c].start / BLOCK_SECTORS;
      contexts[c].window_high := high;
      contexts[c].drain := access != NoAccess;
      contexts[c].state := Read;
    else
      contexts[c].state := Write;
    endif;
  end;
endruleset;

-- span read

ruleset c: Context do
  rule "span AR issued"
    contexts[c].state = Read
    & contexts[c].reads_issued < contexts[c].finish - contexts[c].start
  ==>
  begin
    contexts[c].reads_issued := contexts[c].reads_issued + 1;
  end;
endruleset;

-- memory, in order within one ID

ruleset c: Context do
  rule "memory returns the record"
    contexts[c].state = Fill & !read_channel[c].full
  ==>
  begin
    read_channel[c].full := true;
    read_channel[c].is_record := true;
    read_channel[c].vector := record_vector;
  end;

  rule "memory returns a span beat"
    contexts[c].state = Read & !read_channel[c].full
    & contexts[c].reads_received < contexts[c].reads_issued
  ==>
  begin
    read_channel[c].full := true;
    read_channel[c].is_record := false;
    read_channel[c].data := memory[contexts[c].start + contexts[c].reads_received];
  end;

  rule "memory lands a span write"
    contexts[c].state = Write
    & contexts[c].writes_landed < contexts[c].writes_issued
  ==>
  var k: Count;
  begin
    k := contexts[c].writes_landed;
    memory[contexts[c].start + contexts[c].growth + k] := contexts[c].staging[k];
    undefine contexts[c].staging[k];
    contexts[c].writes_landed := k + 1;
    write_responses[c] := write_responses[c] + 1;
  end;

  rule "memory lands the vector write"
    contexts[c].state = Write & contexts[c].vector_issued & !contexts[c].vector_landed
    & contexts[c].writes_landed = contexts[c].finish - contexts[c].start
  ==>
  var r: Request;
  begin
    r := contexts[c].request;
    record_vector := grown(contexts[c].vector, requests[r].line, requests[r].new);
    contexts[c].vector_landed := true;
    write_responses[c] := write_responses[c] + 1;
  end;
endruleset;

-- engine receives R and B

ruleset c: Context do
  rule "engine receives R"
    read_channel[c].full
  ==>
  begin
    if read_channel[c].is_record then
      if contexts[c].state != Fill then error "record beat in an unexpected state"; endif;
      cache_valid := true;
      cache_vector := read_channel[c].vector;
      contexts[c].vector := read_channel[c].vector;
      contexts[c].state := Offsets;
    else
      if contexts[c].state != Read | contexts[c].reads_received >= contexts[c].reads_issued then
        error "span beat in an unexpected state";
      endif;
      contexts[c].staging[contexts[c].reads_received] := read_channel[c].data;
      contexts[c].reads_received := contexts[c].reads_received + 1;
      if contexts[c].reads_received = contexts[c].finish - contexts[c].start then
        contexts[c].state := Write;
      endif;
    endif;
    read_channel[c].full := false;
    undefine read_channel[c].is_record;
    undefine read_channel[c].data;
    undefine read_channel[c].vector;
  end;

  rule "engine receives B"
    write_responses[c] > 0
  ==>
  var total: 0..MAX_SPAN + 1;
  begin
    if contexts[c].state != Write then error "B in an unexpected state"; endif;
    write_responses[c] := write_responses[c] - 1;
    contexts[c].responses := contexts[c].responses + 1;
    total := contexts[c].finish - contexts[c].start + 1;
    if contexts[c].responses > contexts[c].writes_issued + (contexts[c].vector_issued ? 1 : 0) then
      error "B before its write";
    endif;
    if contexts[c].responses = total then
      complete(c);
    endif;
  end;
endruleset;

-- span and vector writes

ruleset c: Context do
  rule "span W issued"
    contexts[c].state = Write
    & contexts[c].writes_issued < contexts[c].finish - contexts[c].start
  ==>
  begin
    contexts[c].writes_issued := contexts[c].writes_issued + 1;
  end;

  rule "vector W handshake"
    contexts[c].state = Write & !contexts[c].vector_issued
    & contexts[c].writes_issued = contexts[c].finish - contexts[c].start
  ==>
  var r: Request;
  begin
    r := contexts[c].request;
    contexts[c].vector_issued := true;
    cache_vector := grown(contexts[c].vector, requests[r].line, requests[r].new);
    if !RELEASE_AT_B then
      contexts[c].window := false;
      undefine contexts[c].window_low;
      undefine contexts[c].window_high;
    endif;
  end;
endruleset;

-- processor accesses through the hazard lookup

ruleset l: Line; write: boolean do
  rule "processor lookup passes"
    access = NoAccess & accesses_left > 0 & !line_held(l)
    & !window_blocked(offset(record_vector, l), offset(record_vector, l) + record_vector[l] - 1)
  ==>
  begin
    access_line := l;
    access_start := offset(record_vector, l);
    access_length := record_vector[l];
    if write then
      access := WritePassed;
      access_value := LINES + 1 + (ACCESSES - accesses_left);
    else
      access := ReadPassed;
    endif;
    accesses_left := accesses_left - 1;
  end;
endruleset;

rule "processor access reaches memory"
  access != NoAccess
==>
begin
  for k: Sector do
    if k >= access_start & k < access_start + access_length then
      if access = WritePassed then
        memory[k] := access_value;
      elsif memory[k] != expected[access_line] then
        error "processor read returned data other than the line's last write";
      endif;
    endif;
  endfor;
  if access = WritePassed then
    expected[access_line] := access_value;
  endif;
  for c: Context do
    contexts[c].drain := false;
  endfor;
  access := NoAccess;
  undefine access_line;
  undefine access_start;
  undefine access_length;
  undefine access_value;
end;

rule "finished"
  all_done()
==>
begin
end;

-- ownership

invariant "one move of the page at a time"
  forall c1: Context do forall c2: Context do
    c1 = c2 | contexts[c1].state = Idle | contexts[c2].state = Idle
  endforall endforall
  & (exists c: Context do contexts[c].state != Idle endexists
     -> !(exists r: Request do requests[r].state = Completed endexists));

invariant "windows cover the span while data moves"
  forall c: Context do
    ((contexts[c].state = Read & contexts[c].reads_issued > 0)
     | (contexts[c].state = Write & contexts[c].writes_landed < contexts[c].finish - contexts[c].start))
    ->
    (contexts[c].window
     & contexts[c].window_low <= contexts[c].start / BLOCK_SECTORS
     & contexts[c].window_high >= (contexts[c].finish + contexts[c].growth + BLOCK_SECTORS - 1) / BLOCK_SECTORS)
  endforall;

-- data

invariant "final memory equals the sequential result"
  all_done() ->
  (record_vector = compressor_vector
   & (cache_valid -> cache_vector = record_vector)
   & forall k: Sector do
       forall i: Line do
         (k >= offset(record_vector, i) & k < offset(record_vector, i) + record_vector[i])
         -> memory[k] = expected[i]
       endforall
     endforall);

-- deadlock

liveness "every request completes"
  all_done();
