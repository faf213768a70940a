-- sizes
const
  QUEUE_DEPTH: 2;
  REQUEST_LIMIT: 3;
  RESET_LIMIT: 1;
  RXDAT_SLOTS: 4;
  RXRSP_SLOTS: 2;
  MEMORY_DEPTH: 6;
  MEMORY_WRITE_BUFFERS: 1;
  CHANNEL_DEPTH: 4;

-- design rules, set false only by the fault runs
  RESET_GENERATION: true;
  RETIRE_VICTIM_AT_LINE_WRITE: true;
  WRITEBACK_COMPARE: true;
  WRITE_GRANT: true;
  DROP_CUT_WRITE: true;
  CUT_WRITE_TIMEOUT: true;

type
  Core: scalarset(2);
  Entry: scalarset(2);
  Requester: 0..1;
  Buffer: 0..0;
  Line: 0..2;
  Set: 0..1;
  Version: 0..2;
  Generation: 0..3;
  Beat: 0..1;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  MemoryIndex: 0..MEMORY_DEPTH-1;
  MemoryCount: 0..MEMORY_DEPTH;
  ChannelIndex: 0..CHANNEL_DEPTH-1;
  ChannelCount: 0..CHANNEL_DEPTH;
  DataSlot: scalarset(RXDAT_SLOTS);
  ResponseSlot: scalarset(RXRSP_SLOTS);
  Masks: array [Core] of boolean;

  Op: enum { READ, DIRTY, CLEAN, CONFIG_WRITE, CONFIG_READ };

  Request: record
    state: enum { IDLE, WAITING, GRANTED, WAIT_COMPLETION };
    op: Op;
    line: Line;
    value: Version;
    masks: Masks;
    lost: boolean;
    grant_generation: Generation;
    grant_entry: Entry;
  end;

  QueueEntry: record
    core: Core;
    op: Op;
    line: Line;
    retry: boolean;
    granted: boolean;
  end;

  MissEntry: record
    state: enum { UNUSED, FILL, VICTIM };
    line: Line;
    hit: boolean;
    allocate: boolean;
    dirty: boolean;
    beats: array [Beat] of boolean;
    value: Version;
    requester: array [Requester] of record
      valid: boolean;
      core: Core;
      served: boolean;
    end;
    wants_buffer: boolean;
    has_buffer: boolean;
    buffer: Buffer;
    written: boolean;
  end;

  WritebackBuffer: record
    state: enum { FREE, EMPTY, FULL, REQUESTED, ONE_BEAT, TWO_BEATS };
    granted: boolean;
    line: Line;
    value: Version;
  end;

  CacheLine: record
    valid: boolean;
    line: Line;
    dirty: boolean;
    value: Version;
  end;

  DataMessage: record
    kind: enum { FILL_BEAT, VICTIM_BEAT, CONFIG_BEAT };
    generation: Generation;
    entry: Entry;
    line: Line;
    beat: Beat;
    value: Version;
    masks: Masks;
  end;

  ResponseMessage: record
    grant: boolean;
    generation: Generation;
    buffer: Buffer;
  end;

  MemoryRequest: record
    write: boolean;
    generation: Generation;
    entry: Entry;
    buffer: Buffer;
    line: Line;
    granted: boolean;
    performed: boolean;
  end;

  WriteBeat: record
    other: boolean;
    generation: Generation;
    buffer: Buffer;
    line: Line;
    value: Version;
  end;

  MemoryBeats: record
    count: 0..2;
    line: Line;
    value: Version;
  end;

var
  core: array [Core] of Request;
  requests: 0..REQUEST_LIMIT;

  queue: array [QueueIndex] of QueueEntry;
  queue_count: QueueCount;
  miss: array [Entry] of MissEntry;
  writeback: array [Buffer] of WritebackBuffer;
  cache: array [Set] of CacheLine;
  masks: Masks;
  generation: Generation;
  resets: 0..RESET_LIMIT;

  rxdat: array [DataSlot] of DataMessage;
  rxrsp: array [ResponseSlot] of ResponseMessage;

  memory: array [Line] of Version;
  memory_queue: array [MemoryIndex] of MemoryRequest;
  memory_count: MemoryCount;
  memory_beats: array [Generation] of array [Buffer] of MemoryBeats;
  channel: array [ChannelIndex] of WriteBeat;
  channel_count: ChannelCount;
  other: enum { OTHER_IDLE, OTHER_GRANTED, OTHER_SENT, OTHER_DONE };
  other_beats: 0..1;

  latest_masks: Masks;

-- address map
function set_of(l: Line): Set;
begin
  if l = 2 then
    return 1;
  end;
  return 0;
end;

function is_config(op: Op): boolean;
begin
  return op = CONFIG_WRITE | op = CONFIG_READ;
end;

-- data are versions counted back from the latest write of the line, up to 2
function older(v: Version): Version;
begin
  if v = 2 then
    return 2;
  end;
  return v + 1;
end;

procedure age_line(l: Line);
begin
  for c: Core do
    if core[c].state != IDLE & !is_config(core[c].op) then
      if core[c].line = l & !isundefined(core[c].value) then
        core[c].value := older(core[c].value);
      end;
    end;
  end;
  if cache[set_of(l)].valid then
    if cache[set_of(l)].line = l then
      cache[set_of(l)].value := older(cache[set_of(l)].value);
    end;
  end;
  memory[l] := older(memory[l]);
  for e: Entry do
    if miss[e].state != UNUSED then
      if miss[e].line = l & (miss[e].beats[0] | miss[e].beats[1]) then
        miss[e].value := older(miss[e].value);
      end;
    end;
  end;
  for b: Buffer do
    if writeback[b].state != FREE & writeback[b].state != EMPTY then
      if writeback[b].line = l then
        writeback[b].value := older(writeback[b].value);
      end;
    end;
  end;
  for s: DataSlot do
    if !isundefined(rxdat[s].kind) then
      if rxdat[s].kind != CONFIG_BEAT then
        if rxdat[s].line = l then
          rxdat[s].value := older(rxdat[s].value);
        end;
      end;
    end;
  end;
  for g: Generation do
    for b: Buffer do
      if memory_beats[g][b].count > 0 then
        if memory_beats[g][b].line = l then
          memory_beats[g][b].value := older(memory_beats[g][b].value);
        end;
      end;
    end;
  end;
  for i: ChannelIndex do
    if i < channel_count then
      if !channel[i].other & channel[i].line = l then
        channel[i].value := older(channel[i].value);
      end;
    end;
  end;
end;

-- channels
function rxdat_free(n: 1..2): boolean;
var count: 0..RXDAT_SLOTS;
begin
  count := 0;
  for s: DataSlot do
    if isundefined(rxdat[s].kind) then
      count := count + 1;
    end;
  end;
  return count >= n;
end;

procedure rxdat_put(m: DataMessage);
begin
  for s: DataSlot do
    if isundefined(rxdat[s].kind) then
      rxdat[s] := m;
      return;
    end;
  end;
  error "rxdat overflow";
end;

procedure rxrsp_put(m: ResponseMessage);
begin
  for s: ResponseSlot do
    if isundefined(rxrsp[s].generation) then
      rxrsp[s] := m;
      return;
    end;
  end;
  error "rxrsp overflow";
end;

procedure memory_remove(k: MemoryIndex);
begin
  for i: MemoryIndex do
    if i >= k & i < memory_count - 1 then
      memory_queue[i] := memory_queue[i + 1];
    end;
  end;
  memory_count := memory_count - 1;
  undefine memory_queue[memory_count];
end;

function write_buffers_used(): MemoryCount;
var n: MemoryCount;
begin
  n := 0;
  if other = OTHER_GRANTED | other = OTHER_SENT then
    n := n + 1;
  end;
  for k: MemoryIndex do
    if k < memory_count then
      if memory_queue[k].write then
        if memory_queue[k].granted & n < MEMORY_DEPTH then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function slice_write_waits(): boolean;
begin
  for k: MemoryIndex do
    if k < memory_count then
      if memory_queue[k].write then
        if !memory_queue[k].granted then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- memory takes the beat at the head of its data channel only into the write buffer reserved for its write
function beat_has_buffer(m: WriteBeat): boolean;
begin
  if m.other then
    return other = OTHER_SENT;
  end;
  for k: MemoryIndex do
    if k < memory_count then
      if memory_queue[k].write then
        if memory_queue[k].generation = m.generation & memory_queue[k].buffer = m.buffer & memory_queue[k].granted then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- a beat of a write that memory has dropped is discarded
function beat_dropped(m: WriteBeat): boolean;
begin
  if m.other then
    return false;
  end;
  for k: MemoryIndex do
    if k < memory_count then
      if memory_queue[k].write then
        if memory_queue[k].generation = m.generation & memory_queue[k].buffer = m.buffer then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

procedure memory_takes_beats();
var m: WriteBeat;
    go: boolean;
    dropped: boolean;
begin
  go := true;
  for t: ChannelIndex do
    if go & channel_count > 0 then
      m := channel[0];
      dropped := beat_dropped(m);
      go := dropped | beat_has_buffer(m);
      if go then
        for i: ChannelIndex do
          if i < channel_count - 1 then
            channel[i] := channel[i + 1];
          end;
        end;
        channel_count := channel_count - 1;
        undefine channel[channel_count];
        if dropped then
        elsif m.other then
          if other_beats = 1 then
            other := OTHER_DONE;
            other_beats := 0;
          else
            other_beats := 1;
          end;
        else
          assert memory_beats[m.generation][m.buffer].count < 2 "third beat of a memory write";
          memory_beats[m.generation][m.buffer].count := memory_beats[m.generation][m.buffer].count + 1;
          memory_beats[m.generation][m.buffer].line := m.line;
          memory_beats[m.generation][m.buffer].value := m.value;
        end;
      end;
    end;
  end;
end;

-- once memory sees a newer transfer it drops every write that a reset cut short
procedure memory_drop_cut();
var found: boolean;
    k: MemoryIndex;
begin
  for t: MemoryIndex do
    found := false;
    for i: MemoryIndex do
      if !found & i < memory_count then
        if memory_queue[i].write & !memory_queue[i].performed & memory_queue[i].generation != generation then
          found := true;
          k := i;
        end;
      end;
    end;
    if found then
      undefine memory_beats[memory_queue[k].generation][memory_queue[k].buffer];
      memory_beats[memory_queue[k].generation][memory_queue[k].buffer].count := 0;
      memory_remove(k);
    end;
  end;
end;

-- a request from the slice, which shows memory the current generation
procedure memory_put(r: MemoryRequest);
begin
  if DROP_CUT_WRITE then
    memory_drop_cut();
    memory_takes_beats();
  end;
  assert memory_count < MEMORY_DEPTH "memory queue overflow";
  memory_queue[memory_count] := r;
  memory_count := memory_count + 1;
end;

procedure channel_put(m: WriteBeat);
begin
  assert channel_count < CHANNEL_DEPTH "memory data channel overflow";
  channel[channel_count] := m;
  channel_count := channel_count + 1;
end;

-- responses reach the cores at once
procedure core_done(c: Core);
begin
  undefine core[c];
  core[c].state := IDLE;
end;

procedure send_read_data(c: Core; v: Version);
begin
  assert core[c].state = WAITING & core[c].op = READ "read data without a read";
  assert v = core[c].value "read returns stale data";
  core_done(c);
end;

procedure send_grant(c: Core; e: Entry);
begin
  assert core[c].state = WAITING & (core[c].op = DIRTY | core[c].op = CLEAN | core[c].op = CONFIG_WRITE) "unexpected grant";
  core[c].state := GRANTED;
  core[c].grant_generation := generation;
  if core[c].op != CONFIG_WRITE then
    core[c].grant_entry := e;
  end;
end;

procedure send_completion(c: Core);
begin
  assert core[c].state = WAITING & core[c].op = CLEAN | core[c].state = WAIT_COMPLETION "unexpected completion";
  core_done(c);
end;

-- request queue, oldest first
procedure queue_remove(i: QueueIndex);
begin
  for j: QueueIndex do
    if j >= i & j < queue_count - 1 then
      queue[j] := queue[j + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

function older_same_line(i: QueueIndex): boolean;
begin
  for j: QueueIndex do
    if j < i then
      if is_config(queue[i].op) | is_config(queue[j].op) then
        if is_config(queue[i].op) & is_config(queue[j].op) then
          return true;
        end;
      elsif queue[j].line = queue[i].line then
        return true;
      end;
    end;
  end;
  return false;
end;

function merge_target(i: QueueIndex; e: Entry): boolean;
begin
  return queue[i].op = READ
       & miss[e].state = FILL
       & miss[e].line = queue[i].line
       & !(miss[e].beats[0] & miss[e].beats[1])
       & exists r: Requester do !miss[e].requester[r].valid endexists;
end;

function set_blocked(i: QueueIndex): boolean;
begin
  for e: Entry do
    if miss[e].state != UNUSED then
      if set_of(miss[e].line) = set_of(queue[i].line) & !merge_target(i, e)
         & (RETIRE_VICTIM_AT_LINE_WRITE | !(miss[e].state = VICTIM & miss[e].hit)) then
        return true;
      end;
    end;
  end;
  return false;
end;

function buffer_blocked(i: QueueIndex): boolean;
begin
  for b: Buffer do
    if writeback[b].state != FREE then
      if writeback[b].line = queue[i].line & WRITEBACK_COMPARE then
        return true;
      end;
    end;
  end;
  return false;
end;

function eligible(i: QueueIndex): boolean;
begin
  if i >= queue_count then
    return false;
  end;
  if queue[i].retry | queue[i].granted | older_same_line(i) then
    return false;
  end;
  if is_config(queue[i].op) then
    return true;
  end;
  return !set_blocked(i) & !buffer_blocked(i);
end;

-- miss-status table
procedure take_buffer(e: Entry);
var s: Set;
begin
  s := set_of(miss[e].line);
  for b: Buffer do
    if !miss[e].has_buffer & writeback[b].state = FREE then
      miss[e].has_buffer := true;
      miss[e].buffer := b;
      if miss[e].allocate then
        -- evict read of the displaced dirty line
        assert cache[s].valid & cache[s].dirty & cache[s].line != miss[e].line "evict of a line that is not displaced";
        writeback[b].state := FULL;
        writeback[b].line := cache[s].line;
        writeback[b].value := cache[s].value;
      else
        writeback[b].state := EMPTY;
        writeback[b].line := miss[e].line;
      end;
    end;
  end;
end;

procedure allocate_entry(e: Entry; i: QueueIndex);
var l: Line;
    way: CacheLine;
    request: MemoryRequest;
begin
  l := queue[i].line;
  way := cache[set_of(l)];
  undefine miss[e];
  if queue[i].op = READ then
    miss[e].state := FILL;
  else
    miss[e].state := VICTIM;
  end;
  miss[e].line := l;
  miss[e].hit := way.valid & way.line = l;
  miss[e].allocate := miss[e].hit | masks[queue[i].core];
  miss[e].dirty := queue[i].op = DIRTY;
  miss[e].beats[0] := false;
  miss[e].beats[1] := false;
  miss[e].requester[0].valid := true;
  miss[e].requester[0].core := queue[i].core;
  miss[e].requester[0].served := false;
  miss[e].requester[1].valid := false;
  miss[e].has_buffer := false;
  miss[e].written := false;
  if miss[e].hit then
    miss[e].wants_buffer := false;
  elsif miss[e].allocate then
    miss[e].wants_buffer := way.valid & way.dirty;
  else
    miss[e].wants_buffer := queue[i].op = DIRTY;
  end;
  if miss[e].wants_buffer then
    take_buffer(e);
  end;

  if queue[i].op = READ then
    undefine request;
    request.write := false;
    request.generation := generation;
    request.entry := e;
    request.line := l;
    memory_put(request);
  else
    send_grant(queue[i].core, e);
  end;
end;

procedure retire(e: Entry);
begin
  undefine miss[e];
  miss[e].state := UNUSED;
  for i: QueueIndex do
    if i < queue_count then
      queue[i].retry := false;
    end;
  end;
end;

function drained(): boolean;
begin
  return (forall c: Core do core[c].state = IDLE endforall)
       & queue_count = 0
       & (forall e: Entry do miss[e].state = UNUSED endforall)
       & (forall b: Buffer do writeback[b].state = FREE endforall)
       & (forall s: DataSlot do isundefined(rxdat[s].kind) endforall)
       & (forall s: ResponseSlot do isundefined(rxrsp[s].generation) endforall)
       & memory_count = 0
       & channel_count = 0
       & other != OTHER_GRANTED & other != OTHER_SENT;
end;

startstate
  for c: Core do
    core_done(c);
    masks[c] := true;
    latest_masks[c] := true;
  end;
  requests := 0;
  undefine queue;
  queue_count := 0;
  for e: Entry do
    undefine miss[e];
    miss[e].state := UNUSED;
  end;
  for b: Buffer do
    undefine writeback[b];
    writeback[b].state := FREE;
  end;
  for s: Set do
    undefine cache[s];
    cache[s].valid := false;
  end;
  generation := 0;
  resets := 0;
  undefine rxdat;
  undefine rxrsp;
  for l: Line do
    memory[l] := 0;
  end;
  undefine memory_queue;
  memory_count := 0;
  for g: Generation do
    for b: Buffer do
      undefine memory_beats[g][b];
      memory_beats[g][b].count := 0;
    end;
  end;
  undefine channel;
  channel_count := 0;
  other := OTHER_IDLE;
  other_beats := 0;
end;

-- a request reaches the port while the queue has a credit
procedure accept(c: Core; op: Op);
begin
  requests := requests + 1;
  core[c].state := WAITING;
  core[c].op := op;
  core[c].lost := false;
  queue[queue_count].core := c;
  queue[queue_count].op := op;
  queue[queue_count].retry := false;
  queue[queue_count].granted := false;
  queue_count := queue_count + 1;
end;

ruleset c: Core; l: Line do
  rule "core reads a line"
    core[c].state = IDLE & requests < REQUEST_LIMIT & queue_count < QUEUE_DEPTH
  ==>
  begin
    accept(c, READ);
    core[c].line := l;
    core[c].value := 0;
    queue[queue_count - 1].line := l;
  end;

  rule "core writes a dirty victim"
    core[c].state = IDLE & requests < REQUEST_LIMIT & queue_count < QUEUE_DEPTH
  ==>
  begin
    age_line(l);
    accept(c, DIRTY);
    core[c].line := l;
    core[c].value := 0;
    queue[queue_count - 1].line := l;
  end;

  rule "core writes a clean victim"
    core[c].state = IDLE & requests < REQUEST_LIMIT & queue_count < QUEUE_DEPTH
  ==>
  begin
    accept(c, CLEAN);
    core[c].line := l;
    core[c].value := 0;
    queue[queue_count - 1].line := l;
  end;
end;

ruleset c: Core; own: boolean do
  rule "core writes the configuration"
    core[c].state = IDLE & requests < REQUEST_LIMIT & queue_count < QUEUE_DEPTH
  ==>
  begin
    accept(c, CONFIG_WRITE);
    for k: Core do
      core[c].masks[k] := k != c | own;
    end;
    latest_masks := core[c].masks;
  end;
end;

ruleset c: Core do
  rule "core reads the configuration"
    core[c].state = IDLE & requests < REQUEST_LIMIT & queue_count < QUEUE_DEPTH
  ==>
  begin
    accept(c, CONFIG_READ);
    core[c].masks := latest_masks;
  end;
end;

-- lookup of a queued request, resolved at once
ruleset i: QueueIndex do
  rule "slice issues a request"
    eligible(i)
  ==>
  var c: Core;
      l: Line;
      hit: boolean;
      done: boolean;
  begin
    c := queue[i].core;
    assert !older_same_line(i) "same-line requests out of order";

    switch queue[i].op
    case CONFIG_WRITE:
      send_grant(c, c);
      queue[i].granted := true;

    case CONFIG_READ:
      assert core[c].state = WAITING & core[c].op = CONFIG_READ "configuration data without a read";
      assert masks = core[c].masks "configuration read returns stale masks";
      cover "configuration read after a write" exists k: Core do !masks[k] endexists;
      core_done(c);
      queue_remove(i);

    else
      l := queue[i].line;
      hit := cache[set_of(l)].valid & cache[set_of(l)].line = l;
      done := false;

      if queue[i].op = READ then
        for e: Entry do
          if !done & merge_target(i, e) then
            for r: Requester do
              if !done & !miss[e].requester[r].valid then
                miss[e].requester[r].valid := true;
                miss[e].requester[r].core := c;
                miss[e].requester[r].served := false;
                done := true;
              end;
            end;
          end;
        end;
      end;

      if done then
        cover "read merges into a read miss" true;
        queue_remove(i);
      elsif queue[i].op = READ & hit then
        send_read_data(c, cache[set_of(l)].value);
        queue_remove(i);
      elsif queue[i].op = CLEAN & (hit | !masks[c]) then
        cover "clean victim with a zero mask is completed" !hit;
        send_completion(c);
        queue_remove(i);
      else
        for e: Entry do
          if !done & miss[e].state = UNUSED then
            allocate_entry(e, i);
            cover "victim write hits" queue[i].op != READ & miss[e].hit;
            cover "read miss with a zero mask" queue[i].op = READ & !miss[e].allocate;
            cover "dirty victim with a zero mask" queue[i].op = DIRTY & !miss[e].allocate;
            cover "entry waits for a writeback buffer" miss[e].wants_buffer & !miss[e].has_buffer;
            done := true;
          end;
        end;
        if done then
          queue_remove(i);
        else
          queue[i].retry := true;
        end;
      end;
    end;
  end;
end;

-- cores answer grants
ruleset c: Core do
  rule "core sends its victim beats"
    core[c].state = GRANTED & core[c].op != CONFIG_WRITE & rxdat_free(2)
  ==>
  var m: DataMessage;
  begin
    undefine m;
    m.kind := VICTIM_BEAT;
    m.generation := core[c].grant_generation;
    m.entry := core[c].grant_entry;
    m.line := core[c].line;
    m.value := core[c].value;
    m.beat := 0;
    rxdat_put(m);
    m.beat := 1;
    rxdat_put(m);
    core_done(c);
  end;

  rule "core sends its configuration beat"
    core[c].state = GRANTED & core[c].op = CONFIG_WRITE & rxdat_free(1)
  ==>
  var m: DataMessage;
  begin
    undefine m;
    m.kind := CONFIG_BEAT;
    m.generation := core[c].grant_generation;
    m.beat := 0;
    m.masks := core[c].masks;
    rxdat_put(m);
    if core[c].lost then
      core_done(c);
    else
      core[c].state := WAIT_COMPLETION;
    end;
  end;
end;

-- rxdat at the slice
ruleset s: DataSlot do
  rule "slice takes an rxdat beat"
    !isundefined(rxdat[s].kind)
  ==>
  var m: DataMessage;
      e: Entry;
      found: boolean;
  begin
    m := rxdat[s];
    undefine rxdat[s];

    -- a transfer of another generation is credited and dropped
    if RESET_GENERATION & m.generation != generation then
      cover "stale fill beat dropped" m.kind = FILL_BEAT;
      cover "stale victim beat dropped" m.kind = VICTIM_BEAT;
      cover "stale configuration beat dropped" m.kind = CONFIG_BEAT;
      return;
    end;

    switch m.kind
    case FILL_BEAT:
      e := m.entry;
      assert miss[e].state = FILL "fill beat for an entry with no read miss";
      assert !miss[e].beats[m.beat] "duplicate fill beat";
      if miss[e].beats[1 - m.beat] then
        assert miss[e].value = m.value "fill beats disagree";
      end;
      miss[e].beats[m.beat] := true;
      miss[e].value := m.value;

    case VICTIM_BEAT:
      e := m.entry;
      assert miss[e].state = VICTIM "victim beat for an entry with no victim write";
      assert !miss[e].beats[m.beat] "duplicate victim beat";
      if miss[e].beats[1 - m.beat] then
        assert miss[e].value = m.value "victim beats disagree";
      end;
      miss[e].beats[m.beat] := true;
      miss[e].value := m.value;

    case CONFIG_BEAT:
      found := false;
      for i: QueueIndex do
        if !found & i < queue_count then
          if queue[i].op = CONFIG_WRITE & queue[i].granted then
            found := true;
            cover "partition mask cleared" exists k: Core do !m.masks[k] endexists;
            masks := m.masks;
            send_completion(queue[i].core);
            queue_remove(i);
          end;
        end;
      end;
      assert found "configuration beat with no granted write";
    end;
  end;
end;

-- miss-status entries
ruleset e: Entry do
  rule "entry takes a writeback buffer"
    miss[e].state != UNUSED & miss[e].wants_buffer & !miss[e].has_buffer
    & exists b: Buffer do writeback[b].state = FREE endexists
  ==>
  begin
    take_buffer(e);
  end;

  rule "entry writes its line"
    miss[e].state != UNUSED & miss[e].allocate & !miss[e].written
    & miss[e].beats[0] & miss[e].beats[1]
    & (!miss[e].wants_buffer | miss[e].has_buffer)
  ==>
  var s: Set;
  begin
    s := set_of(miss[e].line);
    cache[s].valid := true;
    cache[s].line := miss[e].line;
    cache[s].value := miss[e].value;
    cache[s].dirty := miss[e].dirty;
    miss[e].written := true;
  end;

  rule "victim data goes to a writeback buffer"
    miss[e].state = VICTIM & !miss[e].allocate & miss[e].has_buffer
    & miss[e].beats[0] & miss[e].beats[1]
  ==>
  begin
    writeback[miss[e].buffer].value := miss[e].value;
    writeback[miss[e].buffer].state := FULL;
    retire(e);
  end;

  rule "clean victim with no way is dropped"
    miss[e].state = VICTIM & !miss[e].allocate & !miss[e].wants_buffer
    & miss[e].beats[0] & miss[e].beats[1]
  ==>
  begin
    retire(e);
  end;

  rule "victim write retires"
    miss[e].state = VICTIM & miss[e].written
  ==>
  begin
    retire(e);
  end;

  rule "read miss retires"
    miss[e].state = FILL & miss[e].beats[0] & miss[e].beats[1]
    & (miss[e].written | !miss[e].allocate)
    & forall r: Requester do !miss[e].requester[r].valid | miss[e].requester[r].served endforall
  ==>
  begin
    retire(e);
  end;
end;

ruleset e: Entry; r: Requester do
  rule "entry sends read data"
    miss[e].state = FILL & miss[e].beats[0] & miss[e].beats[1]
    & miss[e].requester[r].valid & !miss[e].requester[r].served
  ==>
  begin
    send_read_data(miss[e].requester[r].core, miss[e].value);
    miss[e].requester[r].served := true;
  end;
end;

-- writeback buffers send the write request, then the beats once memory has granted it
ruleset b: Buffer do
  rule "writeback buffer sends its write request"
    writeback[b].state = FULL
  ==>
  var request: MemoryRequest;
  begin
    undefine request;
    request.write := true;
    request.generation := generation;
    request.buffer := b;
    request.line := writeback[b].line;
    request.granted := false;
    request.performed := false;
    memory_put(request);
    writeback[b].state := REQUESTED;
    writeback[b].granted := false;
  end;

  rule "writeback buffer sends beat 0"
    writeback[b].state = REQUESTED & (writeback[b].granted | !WRITE_GRANT) & channel_count < CHANNEL_DEPTH
  ==>
  var m: WriteBeat;
  begin
    undefine m;
    m.other := false;
    m.generation := generation;
    m.buffer := b;
    m.line := writeback[b].line;
    m.value := writeback[b].value;
    channel_put(m);
    memory_takes_beats();
    writeback[b].state := ONE_BEAT;
  end;

  rule "writeback buffer sends beat 1"
    writeback[b].state = ONE_BEAT & channel_count < CHANNEL_DEPTH
  ==>
  var m: WriteBeat;
  begin
    undefine m;
    m.other := false;
    m.generation := generation;
    m.buffer := b;
    m.line := writeback[b].line;
    m.value := writeback[b].value;
    channel_put(m);
    memory_takes_beats();
    writeback[b].state := TWO_BEATS;
  end;
end;

-- the other writer competes for memory's write buffer only while a write of the slice waits for one
rule "memory grants the other writer"
  other = OTHER_IDLE & write_buffers_used() < MEMORY_WRITE_BUFFERS & slice_write_waits()
==>
begin
  cover "slice write waits behind the other writer" true;
  other := OTHER_GRANTED;
end;

rule "other writer sends its beats"
  other = OTHER_GRANTED & channel_count + 2 <= CHANNEL_DEPTH
==>
var m: WriteBeat;
begin
  undefine m;
  m.other := true;
  channel_put(m);
  channel_put(m);
  other := OTHER_SENT;
  memory_takes_beats();
end;

-- memory serves its requests in any order
ruleset k: MemoryIndex do
  rule "memory answers a read"
    k < memory_count & rxdat_free(2)
    & (k < memory_count ? !memory_queue[k].write : false)
  ==>
  var m: DataMessage;
  begin
    cover "read overtakes an older write" exists j: MemoryIndex do j < k & memory_queue[j].write endexists;
    undefine m;
    m.kind := FILL_BEAT;
    m.generation := memory_queue[k].generation;
    m.entry := memory_queue[k].entry;
    m.line := memory_queue[k].line;
    m.value := memory[memory_queue[k].line];
    m.beat := 0;
    rxdat_put(m);
    m.beat := 1;
    rxdat_put(m);
    memory_remove(k);
  end;

  rule "memory grants a write"
    k < memory_count
    & (k < memory_count ? memory_queue[k].write & !memory_queue[k].granted : false)
    & write_buffers_used() < MEMORY_WRITE_BUFFERS
    & (!WRITE_GRANT | exists s: ResponseSlot do isundefined(rxrsp[s].generation) endexists)
  ==>
  var response: ResponseMessage;
  begin
    -- without the grant, memory still reserves a write buffer before it takes the beats
    memory_queue[k].granted := true;
    if WRITE_GRANT then
      response.grant := true;
      response.generation := memory_queue[k].generation;
      response.buffer := memory_queue[k].buffer;
      rxrsp_put(response);
    end;
    memory_takes_beats();
  end;

  -- a write that a reset cut short is also dropped by a time-out, since the slice may send nothing newer
  rule "memory drops a write cut by a reset"
    DROP_CUT_WRITE & CUT_WRITE_TIMEOUT
    & k < memory_count
    & (k < memory_count ? memory_queue[k].write & !memory_queue[k].performed
                          & memory_queue[k].generation != generation : false)
  ==>
  begin
    cover "granted write dropped after the reset" memory_queue[k].granted;
    undefine memory_beats[memory_queue[k].generation][memory_queue[k].buffer];
    memory_beats[memory_queue[k].generation][memory_queue[k].buffer].count := 0;
    memory_remove(k);
    memory_takes_beats();
  end;

  rule "memory completes a write"
    k < memory_count
    & (k < memory_count ? memory_queue[k].write & memory_queue[k].granted : false)
    & (k < memory_count ? memory_queue[k].performed
                          | memory_beats[memory_queue[k].generation][memory_queue[k].buffer].count = 2 : false)
    & exists s: ResponseSlot do isundefined(rxrsp[s].generation) endexists
  ==>
  var g: Generation;
      b: Buffer;
      response: ResponseMessage;
  begin
    g := memory_queue[k].generation;
    b := memory_queue[k].buffer;
    if !memory_queue[k].performed then
      memory[memory_queue[k].line] := memory_beats[g][b].value;
      undefine memory_beats[g][b];
      memory_beats[g][b].count := 0;
    end;
    response.grant := false;
    response.generation := g;
    response.buffer := b;
    rxrsp_put(response);
    memory_remove(k);
  end;
end;

ruleset s: ResponseSlot do
  rule "slice takes a grant or write completion"
    !isundefined(rxrsp[s].generation)
  ==>
  var m: ResponseMessage;
  begin
    m := rxrsp[s];
    undefine rxrsp[s];
    if RESET_GENERATION & m.generation != generation then
      cover "stale grant dropped" m.grant;
      cover "stale write completion dropped" !m.grant;
      return;
    end;
    if m.grant then
      assert (writeback[m.buffer].state = REQUESTED | writeback[m.buffer].state = ONE_BEAT
              | writeback[m.buffer].state = TWO_BEATS) & !writeback[m.buffer].granted "grant with no write";
      writeback[m.buffer].granted := true;
    else
      assert writeback[m.buffer].state = TWO_BEATS & (writeback[m.buffer].granted | !WRITE_GRANT) "write completion with no write";
      undefine writeback[m.buffer];
      writeback[m.buffer].state := FREE;
    end;
  end;
end;

-- warm reset
rule "warm reset"
  resets < RESET_LIMIT
==>
begin
  resets := resets + 1;
  generation := (generation + 1) % 4;

  undefine queue;
  queue_count := 0;
  for e: Entry do
    undefine miss[e];
    miss[e].state := UNUSED;
  end;
  for b: Buffer do
    undefine writeback[b];
    writeback[b].state := FREE;
  end;
  for s: Set do
    undefine cache[s];
    cache[s].valid := false;
  end;
  for c: Core do
    masks[c] := true;
    latest_masks[c] := true;
  end;

  -- the slice's requests are lost, but a grant already sent is still answered
  for c: Core do
    if core[c].state = GRANTED then
      core[c].lost := true;
    elsif core[c].state != IDLE then
      core_done(c);
    end;
  end;

  -- writes sent whole before the reset reach memory first, and what memory then holds is the latest data
  memory_takes_beats();
  for i: MemoryIndex do
    if i < memory_count then
      if memory_queue[i].write & !memory_queue[i].performed then
        cover "write cut by the reset before its grant" !memory_queue[i].granted;
        cover "write cut by the reset between its beats"
          memory_beats[memory_queue[i].generation][memory_queue[i].buffer].count = 1;
        if memory_beats[memory_queue[i].generation][memory_queue[i].buffer].count = 2 then
          memory[memory_queue[i].line] := memory_beats[memory_queue[i].generation][memory_queue[i].buffer].value;
          undefine memory_beats[memory_queue[i].generation][memory_queue[i].buffer];
          memory_beats[memory_queue[i].generation][memory_queue[i].buffer].count := 0;
          memory_queue[i].performed := true;
        end;
      end;
    end;
  end;
  for l: Line do
    memory[l] := 0;
  end;
  for g: Generation do
    for b: Buffer do
      if memory_beats[g][b].count > 0 then
        memory_beats[g][b].value := 0;
      end;
    end;
  end;
  for i: ChannelIndex do
    if i < channel_count then
      if !channel[i].other then
        channel[i].value := 0;
      end;
    end;
  end;
end;

rule "slice is drained"
  drained()
==>
begin
end;

invariant "one miss per set"
  forall e: Entry do forall f: Entry do
    e = f | miss[e].state = UNUSED | miss[f].state = UNUSED | set_of(miss[e].line) != set_of(miss[f].line)
  endforall endforall;

