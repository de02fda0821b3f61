-- SIZES
const
  BANKS: 2;
  ENTRIES: 2;
  WAVES: 2;
  LINES: 2;
  SECTORS: 2;
  LOADS: 3;                 -- loads the L1 keeps outstanding
  ACQUIRE_LIMIT: 1;         -- acquires of one wave between allocation and grant
  PORTS: 2;
  RET_CREDITS: 1;
  QUEUE_DEPTH: 3;
  DOWN_DEPTH: 2;
  MISS_DEPTH: 1;

-- CHOICES UNDER TEST
-- The miss must not leave before its bank has written the entry. Set false
-- to let L2 take a miss as soon as it is buffered.
  MISS_AFTER_WRITE: true;

-- Allocations and the release and grant broadcasts reach a bank in one order.
-- Set false to give the broadcasts their own channel to each bank.
  ALIGNED_BROADCAST: true;

type
  bank_t: 0..BANKS-1;
  entry_t: 0..ENTRIES-1;
  wave_t: scalarset(WAVES);
  line_t: 0..LINES-1;
  sector_t: 0..SECTORS-1;
  load_t: scalarset(LOADS);
  count_t: 0..ACQUIRE_LIMIT;
  port_t: 0..PORTS-1;
  credit_t: 0..RET_CREDITS;
  queue_count_t: 0..QUEUE_DEPTH;
  down_count_t: 0..DOWN_DEPTH;
  miss_count_t: 0..MISS_DEPTH;

  data_t: record
    line: line_t;
    sector: sector_t;
  end;

-- TOP TO BANK MESSAGES
  down_kind_t: enum { DOWN_ALLOC, DOWN_RELEASE, DOWN_GRANT };

  down_t: record
    kind: down_kind_t;
    wave: wave_t;
    entry: entry_t;         -- allocation only
    line: line_t;
    acquire: boolean;
    wait: count_t;
    ahead: count_t;
    dest: load_t;
  end;

  down_channel_t: record
    count: down_count_t;
    message: array[0..DOWN_DEPTH-1] of down_t;
  end;

-- BANK STATE
  entry_state_t: enum { FREE, WAITING, FILLED };

  bank_entry_t: record
    state: entry_state_t;
    wave: wave_t;
    line: line_t;
    acquire: boolean;
    wait: count_t;
    ahead: count_t;
    dest: load_t;
    data: data_t;
    depends: array[entry_t] of boolean;
    older: array[entry_t] of boolean;   -- older[j]: entry j was written first
  end;

  queue_entry_t: record
    wave: wave_t;
    acquire: boolean;
    ahead: count_t;
    dest: load_t;
    data: data_t;
  end;

  bank_state_t: record
    entry: array[entry_t] of bank_entry_t;
    queue_count: queue_count_t;
    queue: array[0..QUEUE_DEPTH-1] of queue_entry_t;
  end;

-- MISS AND FILL
  miss_t: record
    bank: bank_t;
    entry: entry_t;
    data: data_t;
  end;

  l2_miss_t: record
    valid: boolean;
    data: data_t;
  end;


-- PROGRAM ORDER AT THE L1
  load_record_t: record
    valid: boolean;
    wave: wave_t;
    line: line_t;
    sector: sector_t;
    acquire: boolean;
    older: array[load_t] of boolean;    -- older[j]: load j was allocated first
  end;

var
  bank: array[bank_t] of bank_state_t;
  down: array[bank_t] of down_channel_t;
  broadcast: array[bank_t] of down_channel_t;   -- used only without ALIGNED_BROADCAST

  free: array[bank_t] of array[entry_t] of boolean;
  unreleased: array[wave_t] of count_t;
  ungranted: array[wave_t] of count_t;
  miss_count: miss_count_t;
  miss_buffer: array[0..MISS_DEPTH-1] of miss_t;
  credits: array[port_t] of credit_t;

  l2_miss: array[bank_t] of array[entry_t] of l2_miss_t;

  register_file_used: array[port_t] of credit_t;

  load: array[load_t] of load_record_t;
  draining: boolean;                    -- the L1 has stopped offering loads

-- HELPERS
function bank_of(line: line_t): bank_t;
begin
  return line % BANKS;
end;

procedure push_down(var channel: down_channel_t; message: down_t);
begin
  assert channel.count < DOWN_DEPTH "top to bank channel overflow";
  channel.message[channel.count] := message;
  channel.count := channel.count + 1;
end;

procedure pop_down(var channel: down_channel_t);
begin
  for i := 0 to DOWN_DEPTH-2 do
    channel.message[i] := channel.message[i+1];
  end;
  undefine channel.message[DOWN_DEPTH-1];
  channel.count := channel.count - 1;
end;

function broadcast_room(): boolean;
begin
  for b: bank_t do
    if ALIGNED_BROADCAST then
      if down[b].count = DOWN_DEPTH then return false; endif;
    else
      if broadcast[b].count = DOWN_DEPTH then return false; endif;
    endif;
  end;
  return true;
end;

procedure send_broadcast(kind: down_kind_t; wave: wave_t);
var message: down_t;
begin
  undefine message;
  message.kind := kind;
  message.wave := wave;
  for b: bank_t do
    if ALIGNED_BROADCAST then
      push_down(down[b], message);
    else
      push_down(broadcast[b], message);
    endif;
  end;
end;

-- Grants sent to a bank that its state does not show yet. The arbiter keeps
-- this count itself, from its own grants.
function grants_in_flight(b: bank_t; wave: wave_t): 0..2*DOWN_DEPTH;
var count: 0..2*DOWN_DEPTH;
begin
  count := 0;
  for i := 0 to DOWN_DEPTH-1 do
    if i < down[b].count then
      if down[b].message[i].kind = DOWN_GRANT & down[b].message[i].wave = wave then
        count := count + 1;
      endif;
    endif;
    if i < broadcast[b].count then
      if broadcast[b].message[i].kind = DOWN_GRANT & broadcast[b].message[i].wave = wave then
        count := count + 1;
      endif;
    endif;
  end;
  return count;
end;

function free_sector(line: line_t): sector_t;
var used: boolean;
begin
  for s: sector_t do
    used := false;
    for k: load_t do
      if load[k].valid then
        if load[k].line = line & load[k].sector = s then
          used := true;
        endif;
      endif;
    end;
    if !used then return s; endif;
  end;
  return 0;
end;

function free_entry(b: bank_t): 0..ENTRIES;
begin
  for e: entry_t do
    if free[b][e] then return e; endif;
  end;
  return ENTRIES;
end;

function ready(b: bank_t; e: entry_t): boolean;
begin
  if bank[b].entry[e].state != FILLED then return false; endif;
  if bank[b].entry[e].wait != 0 then return false; endif;
  for j: entry_t do
    if bank[b].entry[e].depends[j] then return false; endif;
  end;
  return true;
end;

-- BANK MESSAGE HANDLING
procedure bank_allocate(b: bank_t; message: down_t);
var e: entry_t;
begin
  e := message.entry;
  if bank[b].entry[e].state != FREE then
    error "allocation to an entry that is owned";
  endif;

  bank[b].entry[e].state := WAITING;
  bank[b].entry[e].wave := message.wave;
  bank[b].entry[e].line := message.line;
  bank[b].entry[e].acquire := message.acquire;
  bank[b].entry[e].wait := message.wait;
  bank[b].entry[e].ahead := message.ahead;
  bank[b].entry[e].dest := message.dest;
  undefine bank[b].entry[e].data;

  for j: entry_t do
    bank[b].entry[j].depends[e] := false;
    bank[b].entry[j].older[e] := false;
    bank[b].entry[e].depends[j] := false;
    bank[b].entry[e].older[j] := false;
    if j != e & bank[b].entry[j].state != FREE then
      bank[b].entry[e].older[j] := true;
      if bank[b].entry[j].wave = message.wave & bank[b].entry[j].line = message.line then
        bank[b].entry[e].depends[j] := true;
      endif;
    endif;
  end;
end;

procedure bank_release(b: bank_t; wave: wave_t);
begin
  for e: entry_t do
    if bank[b].entry[e].state != FREE & bank[b].entry[e].wave = wave then
      if bank[b].entry[e].wait != 0 then
        bank[b].entry[e].wait := bank[b].entry[e].wait - 1;
      endif;
    endif;
  end;
end;

procedure bank_grant(b: bank_t; wave: wave_t);
begin
  for e: entry_t do
    if bank[b].entry[e].state != FREE & bank[b].entry[e].wave = wave then
      if bank[b].entry[e].ahead != 0 then
        bank[b].entry[e].ahead := bank[b].entry[e].ahead - 1;
      endif;
    endif;
  end;
  for i := 0 to QUEUE_DEPTH-1 do
    if i < bank[b].queue_count then
      if bank[b].queue[i].wave = wave & bank[b].queue[i].ahead != 0 then
        bank[b].queue[i].ahead := bank[b].queue[i].ahead - 1;
      endif;
    endif;
  end;
end;

procedure bank_take(b: bank_t; message: down_t);
begin
  switch message.kind
  case DOWN_ALLOC:
    bank_allocate(b, message);
  case DOWN_RELEASE:
    bank_release(b, message.wave);
  case DOWN_GRANT:
    bank_grant(b, message.wave);
  endswitch;
end;

-- START
startstate "reset"
begin
  for b: bank_t do
    undefine bank[b];
    for e: entry_t do
      bank[b].entry[e].state := FREE;
      for j: entry_t do
        bank[b].entry[e].depends[j] := false;
        bank[b].entry[e].older[j] := false;
      end;
      free[b][e] := true;
      l2_miss[b][e].valid := false;
      undefine l2_miss[b][e].data;
    end;
    bank[b].queue_count := 0;
    undefine down[b];
    down[b].count := 0;
    undefine broadcast[b];
    broadcast[b].count := 0;
  end;

  for w: wave_t do
    unreleased[w] := 0;
    ungranted[w] := 0;
  end;

  miss_count := 0;
  undefine miss_buffer;

  for p: port_t do
    credits[p] := RET_CREDITS;
    register_file_used[p] := 0;
  end;

  for k: load_t do
    undefine load[k];
    load[k].valid := false;
  end;
  draining := false;
end;

-- L1 ALLOCATION
ruleset k: load_t; w: wave_t; l: line_t; a: boolean do
  rule "allocate"
    !draining
    & !load[k].valid
    & free_entry(bank_of(l)) < ENTRIES
    & miss_count < MISS_DEPTH
    & down[bank_of(l)].count < DOWN_DEPTH
    & (!a | ungranted[w] < ACQUIRE_LIMIT)
  ==>
  var b: bank_t;
      e: entry_t;
      s: sector_t;
      message: down_t;
  begin
    b := bank_of(l);
    e := free_entry(b);

    -- Loads of one line that are outstanding together read different sectors
    -- where the sector count allows, so a swap shows in the data.
    s := free_sector(l);

    load[k].valid := true;
    load[k].wave := w;
    load[k].line := l;
    load[k].sector := s;
    load[k].acquire := a;
    for j: load_t do
      load[k].older[j] := load[j].valid & j != k;
    end;

    free[b][e] := false;
    message.kind := DOWN_ALLOC;
    message.wave := w;
    message.entry := e;
    message.line := l;
    message.acquire := a;
    message.wait := unreleased[w];
    message.ahead := ungranted[w];
    message.dest := k;
    push_down(down[b], message);

    miss_buffer[miss_count].bank := b;
    miss_buffer[miss_count].entry := e;
    miss_buffer[miss_count].data.line := l;
    miss_buffer[miss_count].data.sector := s;
    miss_count := miss_count + 1;

    if a then
      unreleased[w] := unreleased[w] + 1;
      ungranted[w] := ungranted[w] + 1;
    endif;
  end;
endruleset;

-- BANK INPUTS
ruleset b: bank_t do
  rule "bank takes message"
    down[b].count > 0
  ==>
  var message: down_t;
  begin
    message := down[b].message[0];
    pop_down(down[b]);
    bank_take(b, message);
  end;

  rule "bank takes broadcast"
    broadcast[b].count > 0
  ==>
  var message: down_t;
  begin
    message := broadcast[b].message[0];
    pop_down(broadcast[b]);
    bank_take(b, message);
  end;
endruleset;

-- L2
rule "L2 takes miss"
  miss_count > 0
  & (!MISS_AFTER_WRITE | bank[miss_buffer[0].bank].entry[miss_buffer[0].entry].state = WAITING)
==>
var miss: miss_t;
    i: 0..MISS_DEPTH;
begin
  miss := miss_buffer[0];
  i := 1;
  while i < MISS_DEPTH do
    miss_buffer[i-1] := miss_buffer[i];
    i := i + 1;
  end;
  undefine miss_buffer[MISS_DEPTH-1];
  miss_count := miss_count - 1;

  if l2_miss[miss.bank][miss.entry].valid then
    error "second miss for one tag";
  endif;
  l2_miss[miss.bank][miss.entry].valid := true;
  l2_miss[miss.bank][miss.entry].data := miss.data;
end;

-- FILL
-- The two channels are independent and the conflict stage only delays a fill,
-- so L2 may deliver any outstanding fill on either channel at any time.
ruleset b: bank_t; e: entry_t do
  rule "fill"
    l2_miss[b][e].valid
  ==>
  begin
    if bank[b].entry[e].state != WAITING then
      error "fill to an entry that is not waiting";
    endif;
    bank[b].entry[e].state := FILLED;
    bank[b].entry[e].data := l2_miss[b][e].data;
    l2_miss[b][e].valid := false;
    undefine l2_miss[b][e].data;
  end;
endruleset;

-- PICK
ruleset b: bank_t do
  rule "bank releases"
    bank[b].queue_count < QUEUE_DEPTH
    & broadcast_room()
    & exists e: entry_t do ready(b, e) endexists
  ==>
  var pick: entry_t;
      found: boolean;
      oldest: boolean;
      wave: wave_t;
      slot: queue_count_t;
  begin
    found := false;
    for e: entry_t do
      if ready(b, e) then
        oldest := true;
        for j: entry_t do
          if j != e & ready(b, j) & bank[b].entry[e].older[j] then
            oldest := false;
          endif;
        end;
        if oldest then
          pick := e;
          found := true;
        endif;
      endif;
    end;
    assert found "no oldest ready entry";

    slot := bank[b].queue_count;
    bank[b].queue[slot].wave := bank[b].entry[pick].wave;
    bank[b].queue[slot].acquire := bank[b].entry[pick].acquire;
    bank[b].queue[slot].ahead := bank[b].entry[pick].ahead;
    bank[b].queue[slot].dest := bank[b].entry[pick].dest;
    bank[b].queue[slot].data := bank[b].entry[pick].data;
    bank[b].queue_count := slot + 1;

    -- The release report reaches the tracker a cycle after the pick, before
    -- the acquire can be granted, so it is taken here with the pick.
    if bank[b].entry[pick].acquire then
      wave := bank[b].entry[pick].wave;
      if unreleased[wave] = 0 then
        error "release of an acquire that is not counted";
      endif;
      unreleased[wave] := unreleased[wave] - 1;
      send_broadcast(DOWN_RELEASE, wave);
    endif;
    -- The free report only delays reuse, so the model takes the earliest.
    if free[b][pick] then
      error "free report for an entry that is free";
    endif;
    free[b][pick] := true;

    undefine bank[b].entry[pick];
    bank[b].entry[pick].state := FREE;
    for j: entry_t do
      bank[b].entry[j].depends[pick] := false;
      bank[b].entry[pick].depends[j] := false;
      bank[b].entry[j].older[pick] := false;
      bank[b].entry[pick].older[j] := false;
    end;
  end;
endruleset;

-- RETURN ARBITER
ruleset b: bank_t; p: port_t do
  rule "grant"
    bank[b].queue_count > 0
    & credits[p] > 0
    & bank[b].queue[0].ahead <= grants_in_flight(b, bank[b].queue[0].wave)
    & (!bank[b].queue[0].acquire | broadcast_room())
  ==>
  var head: queue_entry_t;
      k: load_t;
  begin
    head := bank[b].queue[0];
    for i := 0 to QUEUE_DEPTH-2 do
      bank[b].queue[i] := bank[b].queue[i+1];
    end;
    undefine bank[b].queue[QUEUE_DEPTH-1];
    bank[b].queue_count := bank[b].queue_count - 1;
    credits[p] := credits[p] - 1;

    if head.acquire then
      if ungranted[head.wave] = 0 then
        error "grant of an acquire that is not counted";
      endif;
      ungranted[head.wave] := ungranted[head.wave] - 1;
      send_broadcast(DOWN_GRANT, head.wave);
    endif;

    -- The return path has one length for every bank, so grant order is
    -- return order and the checks are made here.
    if register_file_used[p] = RET_CREDITS then
      error "return without a register file buffer";
    endif;
    register_file_used[p] := register_file_used[p] + 1;

    k := head.dest;
    if !load[k].valid then
      error "return of a load that is not outstanding";
    endif;
    if load[k].wave != head.wave then
      error "return carries another wave";
    endif;
    if head.data.line != load[k].line | head.data.sector != load[k].sector then
      error "return carries another sector";
    endif;
    for j: load_t do
      if load[j].valid & load[k].older[j] & load[j].wave = load[k].wave then
        if load[j].line = load[k].line then
          error "same-line load returned before an older one";
        endif;
        if load[j].acquire then
          error "load returned before an older acquire";
        endif;
      endif;
    end;

    undefine load[k];
    load[k].valid := false;
    for j: load_t do
      if load[j].valid then
        load[j].older[k] := false;
      endif;
    end;
  end;
endruleset;

-- REGISTER FILE
ruleset p: port_t do
  rule "register file frees buffer"
    register_file_used[p] > 0
  ==>
  begin
    register_file_used[p] := register_file_used[p] - 1;
    if credits[p] = RET_CREDITS then
      error "credit above the limit";
    endif;
    credits[p] := credits[p] + 1;
  end;
endruleset;

-- OWNERSHIP
function holders(k: load_t): 0..LOADS*4;
var count: 0..LOADS*4;
begin
  count := 0;
  for b: bank_t do
    for e: entry_t do
      if bank[b].entry[e].state != FREE & bank[b].entry[e].dest = k then
        count := count + 1;
      endif;
    end;
    for i := 0 to QUEUE_DEPTH-1 do
      if i < bank[b].queue_count & bank[b].queue[i].dest = k then
        count := count + 1;
      endif;
    end;
    for i := 0 to DOWN_DEPTH-1 do
      if i < down[b].count then
        if down[b].message[i].kind = DOWN_ALLOC & down[b].message[i].dest = k then
          count := count + 1;
        endif;
      endif;
    end;
  end;
  return count;
end;

invariant "every outstanding load is held exactly once"
  forall k: load_t do
    load[k].valid -> holders(k) = 1
  endforall;

invariant "no returned load is still held"
  forall k: load_t do
    !load[k].valid -> holders(k) = 0
  endforall;

invariant "an entry that allocation may take is not owned"
  forall b: bank_t do forall e: entry_t do
    free[b][e] -> (bank[b].entry[e].state = FREE & !l2_miss[b][e].valid)
  endforall endforall;

invariant "credits are conserved"
  forall p: port_t do
    credits[p] + register_file_used[p] = RET_CREDITS
  endforall;

-- DEADLOCK
-- The L1 may stop offering loads at any time. Every outstanding load must
-- then return, or no rule is enabled and the run reports a deadlock.
rule "L1 stops"
  !draining & exists k: load_t do load[k].valid endexists
==>
begin
  draining := true;
end;

rule "L1 resumes"
  draining & forall k: load_t do !load[k].valid endforall
==>
begin
  draining := false;
end;
