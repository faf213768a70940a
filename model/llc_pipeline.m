-- sizes
const
  REQUEST_LIMIT: 3;
  RESET_LIMIT: 1;
  RXDAT_CREDITS: 2;
  RXRSP_CREDITS: 1;
  MEMORY_DEPTH: 3;
  COMMAND_DEPTH: 2;

-- design rules, set false only by the fault runs
  ENQUEUE_AFTER_UPDATE: true;
  COPY_AT_LOAD: true;
  MERGE_UNTIL_FILL: true;
  WRITEBACK_COMPARE_LIVE: true;
  RETIRE_VICTIM_AT_LINE_WRITE: true;
  RESET_GENERATION: true;
  CREDIT_STALE: true;
  LOOKUP_SEES_RETIRE: true;
  MISS_RESERVATION: true;

type
  Core: scalarset(2);
  Slot: scalarset(2);
  Requester: 0..1;
  Line: 0..2;
  Set: 0..1;
  Version: 0..2;
  Generation: 0..3;
  Beat: 0..1;
  MemoryIndex: 0..MEMORY_DEPTH-1;
  MemoryCount: 0..MEMORY_DEPTH;
  CommandIndex: 0..COMMAND_DEPTH-1;
  CommandCount: 0..COMMAND_DEPTH;

  Op: enum { READ, DIRTY, CLEAN };
  Arrival: enum { NOTHING, ARRIVE_READ, ARRIVE_DIRTY, ARRIVE_CLEAN };
  MemoryAction: enum { MEMORY_IDLE, FILL_BEAT0, FILL_BEAT1, WRITE_GRANT, WRITE_DONE, WRITE_DROP };

  CoreState: record
    state: enum { IDLE, WAITING, GRANTED };
    op: Op;
    line: Line;
    value: Version;
    beats: 0..2;
    generation: Generation;
  end;

  QueueEntry: record
    valid: boolean;
    core: Core;
    op: Op;
    line: Line;
    issued: boolean;
    retry: boolean;
    turned_away: boolean;
    older: array [Slot] of boolean;
    same_set: array [Slot] of boolean;
    same_line: array [Slot] of boolean;
    miss_set: boolean;
    miss_line: boolean;
    buffer_line: boolean;
    arrived_before: array [Slot] of boolean;
  end;

  MissEntry: record
    state: enum { UNUSED, READ_MISS, VICTIM };
    line: Line;
    hit: boolean;
    allocate: boolean;
    dirty: boolean;
    victim_line: Line;
    beats: array [Beat] of boolean;
    filled: boolean;
    value: Version;
    requester: array [Requester] of record
      valid: boolean;
      core: Core;
      served: boolean;
    end;
    wants_buffer: boolean;
    has_buffer: boolean;
    evict_sent: boolean;
    written: boolean;
  end;

  WritebackBuffer: record
    state: enum { FREE, ALLOCATED, FULL, REQUESTED, GRANT_RECEIVED, SENT };
    line: Line;
    value: Version;
  end;

  Way: record
    valid: boolean;
    line: Line;
    dirty: boolean;
    value: Version;
  end;

  Command: record
    op: enum { NO_COMMAND, LOOKUP, EVICT_READ, LINE_WRITE };
    slot: Slot;
    line: Line;
    dirty: boolean;
    value: Version;
  end;

  Status: record
    op: enum { NO_STATUS, LOOKUP_STATUS, EVICT_STATUS };
    slot: Slot;
    hit: boolean;
    victim_valid: boolean;
    victim_dirty: boolean;
    victim_line: Line;
    line: Line;
    value: Version;
  end;

  Queue: array [Slot] of QueueEntry;

  MemoryRequest: record
    write: boolean;
    generation: Generation;
    line: Line;
    value: Version;
    sent: array [Beat] of boolean;
    granted: boolean;
    data: boolean;
    performed: boolean;
  end;

var
  core: array [Core] of CoreState;
  requests: 0..REQUEST_LIMIT;

  queue: Queue;
  miss: MissEntry;
  writeback: WritebackBuffer;
  reserve: record
    valid: boolean;
    slot: Slot;
  end;
  masks: array [Core] of boolean;
  generation: Generation;
  resets: 0..RESET_LIMIT;

  tags: array [Set] of Way;
  commands: array [CommandIndex] of Command;
  command_count: CommandCount;
  command_credits: CommandCount;
  command_return: boolean;
  status: Status;
  result: Status;
  load: record
    valid: boolean;
    slot: Slot;
  end;

  rxdat_credits: 0..RXDAT_CREDITS;
  rxdat_return: boolean;
  rxrsp_credits: 0..RXRSP_CREDITS;
  rxrsp_return: boolean;

  memory: array [Line] of Version;
  memory_queue: array [MemoryIndex] of MemoryRequest;
  memory_count: MemoryCount;

-- address map
function set_of(l: Line): Set;
begin
  if l = 2 then
    return 1;
  end;
  return 0;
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
    if core[c].state != IDLE then
      if core[c].line = l then
        core[c].value := older(core[c].value);
      end;
    end;
  end;
  if tags[set_of(l)].valid then
    if tags[set_of(l)].line = l then
      tags[set_of(l)].value := older(tags[set_of(l)].value);
    end;
  end;
  for i: CommandIndex do
    if i < command_count then
      if commands[i].op = LINE_WRITE & commands[i].line = l then
        commands[i].value := older(commands[i].value);
      end;
    end;
  end;
  if status.op = LOOKUP_STATUS then
    if status.hit & status.line = l then
      status.value := older(status.value);
    end;
  end;
  if status.op = EVICT_STATUS then
    if status.line = l then
      status.value := older(status.value);
    end;
  end;
  if result.op = LOOKUP_STATUS then
    if result.hit & result.line = l then
      result.value := older(result.value);
    end;
  end;
  if miss.state != UNUSED then
    if miss.line = l & (miss.beats[0] | miss.beats[1]) then
      miss.value := older(miss.value);
    end;
  end;
  if writeback.state != FREE & writeback.state != ALLOCATED then
    if writeback.line = l then
      writeback.value := older(writeback.value);
    end;
  end;
  memory[l] := older(memory[l]);
  for i: MemoryIndex do
    if i < memory_count then
      if memory_queue[i].write & memory_queue[i].data & !memory_queue[i].performed then
        if memory_queue[i].line = l then
          memory_queue[i].value := older(memory_queue[i].value);
        end;
      end;
    end;
  end;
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

procedure send_completion(c: Core);
begin
  assert core[c].state = WAITING & core[c].op = CLEAN "unexpected completion";
  core_done(c);
end;

procedure send_grant(c: Core);
begin
  assert core[c].state = WAITING & core[c].op != READ "unexpected grant";
  core[c].state := GRANTED;
  core[c].beats := 0;
  core[c].generation := generation;
end;

-- queue slots
procedure free_slot(q: Slot);
begin
  undefine queue[q];
  queue[q].valid := false;
  for i: Slot do
    if queue[i].valid then
      queue[i].older[q] := false;
      queue[i].same_set[q] := false;
      queue[i].same_line[q] := false;
      queue[i].arrived_before[q] := false;
    end;
  end;
end;

procedure memory_put(r: MemoryRequest);
begin
  assert memory_count < MEMORY_DEPTH "memory queue overflow";
  memory_queue[memory_count] := r;
  memory_count := memory_count + 1;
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

function retiring(m: MissEntry): boolean;
begin
  switch m.state
  case READ_MISS:
    return m.filled & (m.written | !m.allocate)
         & forall r: Requester do !m.requester[r].valid | m.requester[r].served endforall;
  case VICTIM:
    return m.written;
  else
    return false;
  end;
end;

function quiet(): boolean;
begin
  return (forall c: Core do core[c].state = IDLE endforall)
       & (forall q: Slot do !queue[q].valid endforall)
       & miss.state = UNUSED
       & writeback.state = FREE
       & command_count = 0 & !command_return
       & status.op = NO_STATUS & result.op = NO_STATUS & !load.valid
       & memory_count = 0
       & !rxdat_return & !rxrsp_return;
end;

procedure clear_slice();
begin
  for q: Slot do
    undefine queue[q];
    queue[q].valid := false;
  end;
  undefine miss;
  miss.state := UNUSED;
  undefine writeback;
  writeback.state := FREE;
  undefine reserve;
  reserve.valid := false;
  for s: Set do
    undefine tags[s];
    tags[s].valid := false;
  end;
  undefine commands;
  command_count := 0;
  command_credits := COMMAND_DEPTH;
  command_return := false;
  undefine status;
  status.op := NO_STATUS;
  undefine result;
  result.op := NO_STATUS;
  undefine load;
  load.valid := false;
  rxdat_credits := RXDAT_CREDITS;
  rxdat_return := false;
  rxrsp_credits := RXRSP_CREDITS;
  rxrsp_return := false;
end;

procedure power_on(zero_mask: boolean);
var first: boolean;
begin
  for c: Core do
    core_done(c);
  end;
  requests := 0;
  clear_slice();
  first := true;
  for c: Core do
    masks[c] := !(zero_mask & first);
    first := false;
  end;
  generation := 0;
  resets := 0;
  for l: Line do
    memory[l] := 0;
  end;
  undefine memory_queue;
  memory_count := 0;
end;

-- issue decision
function merge_ready(e: QueueEntry; m: MissEntry): boolean;
begin
  return e.op = READ & e.miss_line & m.state = READ_MISS
       & (!m.filled | !MERGE_UNTIL_FILL)
       & exists r: Requester do !m.requester[r].valid endexists;
end;

function ready(i: Slot; q: Queue; m: MissEntry; w: WritebackBuffer; port_busy: boolean): boolean;
begin
  if !q[i].valid then
    return false;
  end;
  if q[i].issued | q[i].retry then
    return false;
  end;
  for j: Slot do
    if j != i & q[j].valid then
      if q[j].issued & q[i].same_set[j] then
        return false;
      end;
      if q[i].older[j] & q[i].same_line[j] then
        return false;
      end;
    end;
  end;
  if m.state != UNUSED & q[i].miss_set & !merge_ready(q[i], m)
     & (RETIRE_VICTIM_AT_LINE_WRITE | !(m.state = VICTIM & m.hit)) then
    return false;
  end;
  if WRITEBACK_COMPARE_LIVE then
    if w.state != FREE then
      if w.line = q[i].line then
        return false;
      end;
    end;
  elsif q[i].buffer_line then
    return false;
  end;
  return merge_ready(q[i], m) | !port_busy;
end;

-- memory serves its requests in any order
function fill_possible(k: MemoryIndex; b: Beat): boolean;
begin
  if k >= memory_count | rxdat_credits = 0 then
    return false;
  end;
  return !memory_queue[k].write & !memory_queue[k].sent[b];
end;

function grant_possible(k: MemoryIndex): boolean;
begin
  if k >= memory_count | rxrsp_credits = 0 then
    return false;
  end;
  if !memory_queue[k].write then
    return false;
  end;
  return !memory_queue[k].granted;
end;

function write_possible(k: MemoryIndex): boolean;
begin
  if k >= memory_count | rxrsp_credits = 0 then
    return false;
  end;
  if !memory_queue[k].write then
    return false;
  end;
  return memory_queue[k].granted & (memory_queue[k].data | memory_queue[k].performed);
end;

-- memory drops a write that a reset cut short when it sees a newer transfer or times out
function drop_possible(k: MemoryIndex): boolean;
begin
  if k >= memory_count then
    return false;
  end;
  if !memory_queue[k].write then
    return false;
  end;
  return !memory_queue[k].performed & memory_queue[k].generation != generation;
end;

-- oldest request waiting for an entry, from the wait flags at the start of the cycle
function oldest_waiting(j: Slot; q: Queue): boolean;
begin
  if !q[j].valid then
    return false;
  end;
  if !q[j].retry then
    return false;
  end;
  for i: Slot do
    if i != j & q[i].valid then
      if q[i].retry & q[j].older[i] then
        return false;
      end;
    end;
  end;
  return true;
end;

ruleset zero_mask: boolean do
  startstate
    power_on(zero_mask);
  end;
end;


-- one clock cycle
-- a core parameter that the cycle leaves unused copies the other, so the same cycle is not fired twice
ruleset arrival: Arrival; arrival_core: Core; arrival_line: Line;
        memory_action: MemoryAction; k: MemoryIndex; victim_beat: boolean; beat_core: Core;
        bank_wait: boolean do
  rule "cycle"
    (!bank_wait | command_count > 0)
    & (!victim_beat | core[beat_core].state = GRANTED & rxdat_credits > 0)
    & (victim_beat | beat_core = arrival_core)
    & (arrival != NOTHING | !victim_beat | arrival_core = beat_core)
    & (memory_action = MEMORY_IDLE & k = 0
       | memory_action = FILL_BEAT0 & !victim_beat & fill_possible(k, 0)
       | memory_action = FILL_BEAT1 & !victim_beat & fill_possible(k, 1)
       | memory_action = WRITE_GRANT & grant_possible(k)
       | memory_action = WRITE_DONE & write_possible(k)
       | memory_action = WRITE_DROP & drop_possible(k))
    & (arrival = NOTHING & arrival_line = 0
       | arrival != NOTHING & requests < REQUEST_LIMIT & core[arrival_core].state = IDLE
         & exists q: Slot do !queue[q].valid endexists)
  ==>
  var old_queue: Queue;
      old_miss: MissEntry;
      old_writeback: WritebackBuffer;
      old_status: Status;
      old_result: Status;
      old_reserve: boolean;
      holder: Slot;
      turned: array [Slot] of boolean;
      release: boolean;
      table_full: boolean;
      entry_full: boolean;
      keep: boolean;
      command: Command;
      retire: boolean;
      port_busy: boolean;
      found: boolean;
      merged: boolean;
      allocated: boolean;
      loading: boolean;
      way: Way;
      request: MemoryRequest;
      q: Slot;
      c: Core;
      l: Line;
      b: Beat;
      g: Generation;
      v: Version;
      n: Slot;
  begin
    old_queue := queue;
    old_miss := miss;
    old_writeback := writeback;
    old_status := status;
    old_result := result;
    old_reserve := reserve.valid;
    if old_reserve then
      holder := reserve.slot;
    end;
    for i: Slot do
      turned[i] := false;
    end;
    retire := retiring(old_miss);
    merged := false;
    allocated := false;
    loading := load.valid;

    -- credits returned for last cycle's transfers
    if rxdat_return then
      rxdat_credits := rxdat_credits + 1;
      rxdat_return := false;
    end;
    if rxrsp_return then
      rxrsp_credits := rxrsp_credits + 1;
      rxrsp_return := false;
    end;
    if command_return then
      command_credits := command_credits + 1;
      command_return := false;
    end;

    -- bank executes the oldest command of its FIFO unless it waits
    undefine status;
    status.op := NO_STATUS;
    undefine command;
    command.op := NO_COMMAND;
    if !bank_wait & command_count > 0 then
      command := commands[0];
      for i: CommandIndex do
        if i < command_count - 1 then
          commands[i] := commands[i + 1];
        end;
      end;
      command_count := command_count - 1;
      undefine commands[command_count];
      command_return := true;
    end;
    switch command.op
    case LOOKUP:
      way := tags[set_of(command.line)];
      status.op := LOOKUP_STATUS;
      status.slot := command.slot;
      status.line := command.line;
      status.hit := way.valid & way.line = command.line;
      status.victim_valid := way.valid;
      if way.valid then
        status.victim_dirty := way.dirty;
        status.victim_line := way.line;
      end;
      if status.hit then
        status.value := way.value;
      end;
    case EVICT_READ:
      way := tags[set_of(command.line)];
      assert way.valid & way.dirty "evict read of a way with no dirty line";
      status.op := EVICT_STATUS;
      status.line := way.line;
      status.value := way.value;
    case LINE_WRITE:
      tags[set_of(command.line)].valid := true;
      tags[set_of(command.line)].line := command.line;
      tags[set_of(command.line)].dirty := command.dirty;
      tags[set_of(command.line)].value := command.value;
    else
    end;
    undefine command;
    command.op := NO_COMMAND;

    -- miss-status entry
    port_busy := command_credits = 0;
    if old_miss.state != UNUSED & !retire then
      cover "entry waits for a writeback buffer" old_miss.wants_buffer & !old_miss.has_buffer & old_writeback.state != FREE;
      if old_miss.wants_buffer & !old_miss.has_buffer & old_writeback.state = FREE then
        miss.has_buffer := true;
        writeback.state := ALLOCATED;
        writeback.line := (old_miss.allocate ? old_miss.victim_line : old_miss.line);
      end;
      if port_busy then
      elsif old_miss.allocate & old_miss.wants_buffer & old_miss.has_buffer & !old_miss.evict_sent then
        cover "evict read" true;
        command.op := EVICT_READ;
        command.line := old_miss.line;
        miss.evict_sent := true;
        port_busy := true;
      elsif old_miss.allocate & !old_miss.written & old_miss.beats[0] & old_miss.beats[1]
            & (!old_miss.wants_buffer | old_miss.evict_sent) then
        command.op := LINE_WRITE;
        command.line := old_miss.line;
        command.dirty := old_miss.dirty;
        command.value := old_miss.value;
        miss.written := true;
        port_busy := true;
      end;
      if old_miss.state = VICTIM & !old_miss.allocate & old_miss.has_buffer & !old_miss.written
         & old_miss.beats[0] & old_miss.beats[1] then
        assert old_writeback.state = ALLOCATED "victim data with no writeback buffer";
        writeback.state := FULL;
        writeback.value := old_miss.value;
        miss.written := true;
      end;
      if old_miss.state = READ_MISS & old_miss.filled then
        found := false;
        for r: Requester do
          if !found & old_miss.requester[r].valid & !old_miss.requester[r].served then
            send_read_data(old_miss.requester[r].core, old_miss.value);
            miss.requester[r].served := true;
            found := true;
          end;
        end;
      end;
    end;

    -- issue of the oldest ready request
    for i: Slot do
      if ready(i, old_queue, old_miss, old_writeback, port_busy)
         & !exists j: Slot do j != i & old_queue[i].older[j] & ready(j, old_queue, old_miss, old_writeback, port_busy) endexists then
        assert !exists j: Slot do j != i & old_queue[j].valid & old_queue[i].arrived_before[j]
                                  & old_queue[j].line = old_queue[i].line endexists
               "same-line requests out of order";
        if merge_ready(old_queue[i], old_miss) then
          merged := true;
          found := false;
          for r: Requester do
            if !found & !old_miss.requester[r].valid then
              miss.requester[r].valid := true;
              miss.requester[r].core := old_queue[i].core;
              miss.requester[r].served := false;
              found := true;
            end;
          end;
          free_slot(i);
        else
          command.op := LOOKUP;
          command.slot := i;
          command.line := old_queue[i].line;
          queue[i].issued := true;
        end;
      end;
    end;

    if command.op != NO_COMMAND then
      assert command_credits > 0 & command_count < COMMAND_DEPTH "command without a credit";
      commands[command_count] := command;
      command_count := command_count + 1;
      command_credits := command_credits - 1;
    end;

    -- retire frees the entry
    if retire then
      undefine miss;
      miss.state := UNUSED;
      for i: Slot do
        if queue[i].valid then
          queue[i].miss_set := false;
          queue[i].miss_line := false;
        end;
      end;
    end;

    -- the entry allocated in the last cycle loads, and its queue slot, which held the set
    -- until now, copies its bits into the entry's column and frees
    if load.valid then
      if COPY_AT_LOAD then
        for i: Slot do
          if i != load.slot & queue[i].valid then
            queue[i].miss_set := queue[i].same_set[load.slot];
            queue[i].miss_line := queue[i].same_line[load.slot];
          end;
        end;
      end;
      free_slot(load.slot);
      undefine load;
      load.valid := false;
    end;

    -- lookup results, from the top's status register a cycle after the bank's
    if old_status.op = EVICT_STATUS then
      assert writeback.state = ALLOCATED & writeback.line = old_status.line "evict data with no writeback buffer";
      writeback.state := FULL;
      writeback.value := old_status.value;
    end;
    if old_result.op = LOOKUP_STATUS then
      q := old_result.slot;
      assert queue[q].valid & queue[q].issued & queue[q].line = old_result.line "lookup result with no issued request";
      c := queue[q].core;
      if queue[q].op = READ & old_result.hit then
        cover "read hit" true;
        send_read_data(c, old_result.value);
        free_slot(q);
      elsif queue[q].op = CLEAN & (old_result.hit | !masks[c]) then
        send_completion(c);
        free_slot(q);
      elsif old_miss.state != UNUSED | old_reserve & holder != q then
        -- the last free entry is kept for the holder of the reservation
        cover "lookup finds no free entry" old_miss.state != UNUSED & !retire;
        cover "lookup finds the entry retiring" retire;
        cover "free entry kept for the holder" old_miss.state = UNUSED;
        queue[q].issued := false;
        queue[q].turned_away := true;
        turned[q] := true;
      else
        assert !exists j: Slot do j != q & queue[j].valid & queue[j].turned_away & queue[q].arrived_before[j] endexists
               "a younger request takes the entry ahead of one turned away";
        cover "holder of the reservation allocates" old_reserve & holder = q;
        cover "victim write hits" queue[q].op != READ & old_result.hit;
        cover "clean victim is allocated" queue[q].op = CLEAN;
        cover "read miss with a zero mask" queue[q].op = READ & !masks[c];
        cover "dirty victim with a zero mask" queue[q].op = DIRTY & !old_result.hit & !masks[c];
        allocated := true;
        undefine miss;
        miss.state := (queue[q].op = READ ? READ_MISS : VICTIM);
        miss.line := queue[q].line;
        miss.hit := old_result.hit;
        miss.allocate := old_result.hit | masks[c];
        miss.dirty := queue[q].op = DIRTY;
        if old_result.victim_valid & !old_result.hit then
          miss.victim_line := old_result.victim_line;
        end;
        miss.beats[0] := false;
        miss.beats[1] := false;
        miss.filled := false;
        miss.requester[0].valid := true;
        miss.requester[0].core := c;
        miss.requester[0].served := false;
        miss.requester[1].valid := false;
        if old_result.hit then
          miss.wants_buffer := false;
        elsif miss.allocate then
          miss.wants_buffer := old_result.victim_valid & old_result.victim_dirty;
        else
          miss.wants_buffer := queue[q].op = DIRTY;
        end;
        miss.has_buffer := false;
        miss.evict_sent := false;
        miss.written := false;
        if !COPY_AT_LOAD then
          for i: Slot do
            if i != q & queue[i].valid then
              queue[i].miss_set := queue[i].same_set[q];
              queue[i].miss_line := queue[i].same_line[q];
            end;
          end;
        end;
        if queue[q].op = READ then
          undefine request;
          request.write := false;
          request.generation := generation;
          request.line := queue[q].line;
          request.sent[0] := false;
          request.sent[1] := false;
          memory_put(request);
        else
          send_grant(c);
        end;
        load.valid := true;
        load.slot := q;
      end;
    end;
    undefine result;
    result.op := NO_STATUS;
    if old_status.op = LOOKUP_STATUS then
      result := old_status;
    end;

    -- wait flags: a retire, or a free entry at the start of the cycle, lets the holder of the reservation
    -- (without one, the oldest waiting request) try again, and with no reservation a free entry releases all
    entry_full := allocated | old_miss.state != UNUSED;
    table_full := entry_full | old_reserve;
    for j: Slot do
      if old_queue[j].valid & queue[j].valid then
        if old_reserve then
          release := holder = j;
        else
          release := oldest_waiting(j, old_queue);
        end;
        release := (retire | LOOKUP_SEES_RETIRE & !entry_full) & release | LOOKUP_SEES_RETIRE & !table_full;
        if turned[j] then
          queue[j].retry := true;
        elsif release then
          queue[j].retry := false;
        end;
      end;
    end;

    -- the reservation follows the oldest waiting request from the cycle after it is turned away,
    -- and stays with its holder through the retry until the holder resolves
    keep := false;
    if old_reserve then
      keep := queue[holder].valid & !(load.valid & load.slot = holder)
            & !exists i: Slot do i != holder & old_queue[i].valid & old_queue[i].retry & old_queue[holder].older[i] endexists;
    end;
    if !keep then
      undefine reserve;
      reserve.valid := false;
      for j: Slot do
        if MISS_RESERVATION & oldest_waiting(j, old_queue) then
          reserve.valid := true;
          reserve.slot := j;
        end;
      end;
    end;
    cover "reservation passes to another request" old_reserve & reserve.valid & reserve.slot != holder;

    -- rxdat beat
    if memory_action = FILL_BEAT0 | memory_action = FILL_BEAT1 | victim_beat then
      if victim_beat then
        b := core[beat_core].beats;
        g := core[beat_core].generation;
        v := core[beat_core].value;
        core[beat_core].beats := core[beat_core].beats + 1;
        if core[beat_core].beats = 2 then
          core_done(beat_core);
        end;
      else
        b := (memory_action = FILL_BEAT0 ? 0 : 1);
        g := memory_queue[k].generation;
        v := memory[memory_queue[k].line];
        memory_queue[k].sent[b] := true;
        if memory_queue[k].sent[0] & memory_queue[k].sent[1] then
          memory_remove(k);
        end;
      end;
      rxdat_credits := rxdat_credits - 1;
      if g != generation & RESET_GENERATION then
        cover "stale beat dropped" true;
        rxdat_return := CREDIT_STALE;
      else
        rxdat_return := true;
        assert old_miss.state = (victim_beat ? VICTIM : READ_MISS) & !retire "beat for no entry";
        assert !old_miss.beats[b] "duplicate beat";
        if old_miss.beats[1 - b] then
          assert old_miss.value = v "beats of one line disagree";
        end;
        miss.beats[b] := true;
        miss.value := v;
        miss.filled := miss.state = READ_MISS & miss.beats[0] & miss.beats[1];
        cover "merge in the cycle of the last fill beat" merged & miss.filled;
      end;
    end;

    -- rxrsp grant or completion, or a write that memory drops
    if memory_action = WRITE_GRANT | memory_action = WRITE_DONE then
      g := memory_queue[k].generation;
      if memory_action = WRITE_GRANT then
        memory_queue[k].granted := true;

        -- after a stale grant nothing that memory does with the write reaches the slice
        if g != generation then
          memory_remove(k);
        end;
      else
        if !memory_queue[k].performed then
          memory[memory_queue[k].line] := memory_queue[k].value;
        end;
        memory_remove(k);
      end;
      rxrsp_credits := rxrsp_credits - 1;
      if g != generation & RESET_GENERATION then
        cover "stale grant dropped" memory_action = WRITE_GRANT;
        cover "stale completion dropped" memory_action = WRITE_DONE;
        rxrsp_return := CREDIT_STALE;
      else
        rxrsp_return := true;
        if memory_action = WRITE_GRANT then
          assert old_writeback.state = REQUESTED "grant with no write";
          writeback.state := GRANT_RECEIVED;
        else
          assert old_writeback.state = SENT "write completion with no write";
          undefine writeback;
          writeback.state := FREE;
          for i: Slot do
            if queue[i].valid then
              queue[i].buffer_line := false;
            end;
          end;
        end;
      end;
    end;
    if memory_action = WRITE_DROP then
      memory_remove(k);
    end;

    -- writeback buffer sends its write request, and its beats once memory has granted it
    if old_writeback.state = FULL then
      undefine request;
      request.write := true;
      request.generation := generation;
      request.line := writeback.line;
      request.granted := false;
      request.data := false;
      request.performed := false;
      memory_put(request);
      writeback.state := REQUESTED;
    end;
    if old_writeback.state = GRANT_RECEIVED then
      found := false;
      for i: MemoryIndex do
        if !found & i < memory_count then
          if memory_queue[i].write & memory_queue[i].generation = generation then
            assert memory_queue[i].granted & !memory_queue[i].data "beats with no granted write";
            memory_queue[i].data := true;
            memory_queue[i].value := writeback.value;
            found := true;
          end;
        end;
      end;
      assert found "beats with no write request";
      writeback.state := SENT;
    end;

    -- a request reaches the queue, compared with the tables as they leave this cycle
    if arrival != NOTHING then
      found := false;
      for i: Slot do
        if !found & !old_queue[i].valid then
          n := i;
          found := true;
        end;
      end;
      l := arrival_line;
      c := arrival_core;
      requests := requests + 1;
      if arrival = ARRIVE_DIRTY then
        age_line(l);
      end;

      undefine queue[n];
      queue[n].valid := true;
      queue[n].core := c;
      queue[n].line := l;
      queue[n].op := (arrival = ARRIVE_READ ? READ : (arrival = ARRIVE_DIRTY ? DIRTY : CLEAN));
      queue[n].issued := false;
      queue[n].retry := false;
      queue[n].turned_away := false;
      for j: Slot do
        queue[n].older[j] := false;
        queue[n].same_set[j] := false;
        queue[n].same_line[j] := false;
        queue[n].arrived_before[j] := false;
        if j != n & queue[j].valid then
          queue[n].arrived_before[j] := true;
          queue[j].older[n] := false;
          queue[j].arrived_before[n] := false;
          queue[j].same_set[n] := set_of(queue[j].line) = set_of(l);
          queue[j].same_line[n] := queue[j].line = l;
        end;
        if j != n & (ENQUEUE_AFTER_UPDATE ? queue[j].valid : old_queue[j].valid) then
          queue[n].older[j] := true;
          queue[n].same_set[j] := set_of(ENQUEUE_AFTER_UPDATE ? queue[j].line : old_queue[j].line) = set_of(l);
          queue[n].same_line[j] := (ENQUEUE_AFTER_UPDATE ? queue[j].line : old_queue[j].line) = l;
        end;
      end;
      queue[n].miss_set := false;
      queue[n].miss_line := false;
      -- an entry allocated in this cycle is compared with its old address, taken here as no
      -- match, and the copy in its load cycle sets the bits; one that loads in this cycle is
      -- compared through the fields that it loads
      if !allocated & (ENQUEUE_AFTER_UPDATE | !loading)
         & (ENQUEUE_AFTER_UPDATE ? miss.state : old_miss.state) != UNUSED then
        queue[n].miss_set := set_of(ENQUEUE_AFTER_UPDATE ? miss.line : old_miss.line) = set_of(l);
        queue[n].miss_line := (ENQUEUE_AFTER_UPDATE ? miss.line : old_miss.line) = l;
      end;
      queue[n].buffer_line := writeback.state != FREE;
      if writeback.state != FREE then
        queue[n].buffer_line := writeback.line = l;
      end;

      cover "request enqueued as its set's entry is allocated" allocated & set_of(miss.line) = set_of(l);
      cover "request enqueued as another request's slot frees"
        exists j: Slot do j != n & old_queue[j].valid & !queue[j].valid endexists;
      cover "request enqueued behind a writeback buffer of its line"
        writeback.state != FREE & writeback.line = l & (miss.state = UNUSED | set_of(miss.line) != set_of(l));

      core[c].state := WAITING;
      core[c].op := queue[n].op;
      core[c].line := l;
      core[c].value := 0;
    end;
  end;
end;

rule "warm reset"
  resets < RESET_LIMIT
==>
var found: boolean;
    k: MemoryIndex;
begin
  resets := resets + 1;
  generation := (generation + 1) % 4;
  clear_slice();
  for c: Core do
    masks[c] := true;
  end;

  -- requests in the slice are lost, but a grant already sent is still answered
  for c: Core do
    if core[c].state = WAITING then
      core_done(c);
    end;
  end;

  -- writes sent before the reset reach memory first, and what memory then holds is the latest data
  for i: MemoryIndex do
    if i < memory_count then
      if memory_queue[i].write & memory_queue[i].data & !memory_queue[i].performed then
        memory[memory_queue[i].line] := memory_queue[i].value;
        memory_queue[i].performed := true;
        undefine memory_queue[i].value;
      end;
    end;
  end;
  -- nothing that memory does with a granted write cut short reaches the slice again
  for t: MemoryIndex do
    found := false;
    for i: MemoryIndex do
      if !found & i < memory_count then
        if memory_queue[i].write & !memory_queue[i].performed & memory_queue[i].granted then
          found := true;
          k := i;
        end;
      end;
    end;
    if found then
      cover "reset cuts a granted write" true;
      memory_remove(k);
    end;
  end;
  for l: Line do
    memory[l] := 0;
  end;
end;

rule "start again when drained"
  quiet() & requests = REQUEST_LIMIT
==>
begin
  power_on(!forall c: Core do masks[c] endforall);
end;

invariant "command credits"
  command_credits + command_count + (command_return ? 1 : 0) = COMMAND_DEPTH;

invariant "one lookup or miss per set"
  forall s: Set do
    (miss.state = UNUSED | set_of(miss.line) != s)
    | forall q: Slot do
        !queue[q].valid | !queue[q].issued | load.valid & load.slot = q | set_of(queue[q].line) != s
      endforall
  endforall
  & forall s: Set do forall p: Slot do forall q: Slot do
    p = q | !queue[p].valid | !queue[q].valid | !queue[p].issued | !queue[q].issued
    | set_of(queue[p].line) != s | set_of(queue[q].line) != s
  endforall endforall endforall;
