-- SIZES
const
  BANKS: 2;
  ENTRIES: 2;
  WAVES: 2;
  LINES: 2;
  PORTS: 2;
  RET_CREDITS: 1;
  QUEUE_DEPTH: 3;
  LOADS: 3;                 -- loads the L1 keeps outstanding
  ACQUIRE_LIMIT: 2;         -- acquires of one wave between allocation and grant
  COUNT_MAX: 7;             -- 3-bit wait and ahead counts

-- CHOICES UNDER TEST
-- Order at the ports by 2-bit epochs instead of ahead counts. The epoch
-- scheme needs ACQUIRE_LIMIT at most 1 at this width.
  EPOCH_ORDER: false;
  EPOCH_BITS: 2;

-- The set term leaves out the entry picked in its cycle, and allocation of
-- entry j clears column j.
  DR1_FIX: true;

-- Release and grant vectors decrement only counts that are not zero.
  DR2_FIX: true;

-- Cycles of acquire grants that the arbiter counts against a head's ahead
-- count. The report lags the grant by three cycles.
  CORRECTION_CYCLES: 3;

-- The shallow configuration (QUEUE_DEPTH 1) is the one in which three loads
-- can fill the queue while a picked entry and its dependent wait.
  ROOM_COVERS: false;

  EPOCH_MODULUS: 1 << EPOCH_BITS;

type
  bank_t: 0..BANKS-1;
  entry_t: 0..ENTRIES-1;
  wave_t: scalarset(WAVES);
  line_t: 0..LINES-1;
  port_t: 0..PORTS-1;
  credit_t: 0..RET_CREDITS;
  queue_count_t: 0..QUEUE_DEPTH;
  load_count_t: 0..LOADS;
  limit_t: 0..ACQUIRE_LIMIT;
  field_t: 0..COUNT_MAX;
  epoch_t: 0..EPOCH_MODULUS-1;

-- Every load also carries two exact counts that the design does not have:
-- older acquires of its wave not yet released, and not yet popped.
  allocation_t: record
    valid: boolean;
    bank: bank_t;
    entry: entry_t;
    wave: wave_t;
    line: line_t;
    acquire: boolean;
    wait: field_t;
    ahead: field_t;
    epoch: epoch_t;
    unreleased_older: load_count_t;
    unpopped_older: load_count_t;
  end;

  bank_entry_t: record
    valid: boolean;
    filled: boolean;
    wave: wave_t;
    line: line_t;
    acquire: boolean;
    wait: field_t;
    ahead: field_t;
    epoch: epoch_t;
    depends: array[entry_t] of boolean;
    older: array[entry_t] of boolean;   -- older[j]: entry j was written first
    unreleased_older: load_count_t;
    unpopped_older: load_count_t;
  end;

  read_stage_t: record
    valid: boolean;
    entry: entry_t;
    wave: wave_t;
    acquire: boolean;
    ahead: field_t;
    epoch: epoch_t;
    unpopped_older: load_count_t;
  end;

  queue_entry_t: record
    wave: wave_t;
    acquire: boolean;
    ahead: field_t;
    epoch: epoch_t;
    data_ok: boolean;                   -- data is the sector filled for this load
    unpopped_older: load_count_t;
  end;

  bank_state_t: record
    entry: array[entry_t] of bank_entry_t;
    sram_ok: array[entry_t] of boolean; -- SRAM row holds the fill of a load not yet read
    read: read_stage_t;
    queue_count: queue_count_t;
    queue: array[0..QUEUE_DEPTH-1] of queue_entry_t;
    release_valid: boolean;
    release_wave: wave_t;
    free_valid: boolean;
    free_entry: entry_t;
  end;

  grant_t: record
    valid: boolean;
    port: port_t;
  end;

var
  bank: array[bank_t] of bank_state_t;

-- ALLOCATION AND TRACKER
  allocation_out: allocation_t;         -- top register toward the banks
  allocation_in: allocation_t;          -- bank input register
  free: array[bank_t] of array[entry_t] of boolean;
  unreleased: array[wave_t] of limit_t;
  ungranted: array[wave_t] of limit_t;
  allocated_epoch: array[wave_t] of epoch_t;
  release_top: array[wave_t] of boolean;
  release_bank: array[wave_t] of boolean;

-- RETURN ARBITER
  grant: array[bank_t] of grant_t;
  grant_vector: array[wave_t] of boolean;
  grant_bank: array[wave_t] of boolean;
  granted_epoch: array[wave_t] of epoch_t;
  credits: array[port_t] of credit_t;
  pointer: bank_t;

-- REGISTER FILE AND CHECKS
  register_file_used: array[port_t] of credit_t;
  unreleased_acquires: array[wave_t] of load_count_t;
  unpopped_acquires: array[wave_t] of load_count_t;
  in_flight: load_count_t;
  draining: boolean;                    -- the L1 has stopped offering loads

-- HELPERS
function bank_of(line: line_t): bank_t;
begin
  return line % BANKS;
end;

function lowest_free(b: bank_t): 0..ENTRIES;
begin
  for e: entry_t do
    if free[b][e] then return e; endif;
  end;
  return ENTRIES;
end;

function count_down(value: field_t; strobe: boolean): field_t;
begin
  if !strobe then return value; endif;
  if value != 0 then return value - 1; endif;
  if DR2_FIX then return 0; endif;
  return COUNT_MAX;
end;

function exact_down(value: load_count_t; strobe: boolean): load_count_t;
begin
  if strobe & value != 0 then return value - 1; endif;
  return value;
end;

procedure clear_allocation(var allocation: allocation_t);
begin
  undefine allocation;
  allocation.valid := false;
end;

procedure clear_entry(var entry: bank_entry_t);
begin
  undefine entry;
  entry.valid := false;
  for j: entry_t do
    entry.depends[j] := false;
    entry.older[j] := false;
  end;
end;

procedure clear_read(var read: read_stage_t);
begin
  undefine read;
  read.valid := false;
end;

function entry_ready(b: bank_t; e: entry_t): boolean;
begin
  if !bank[b].entry[e].valid then return false; endif;
  if !bank[b].entry[e].filled then return false; endif;
  if bank[b].entry[e].wait != 0 then return false; endif;
  for j: entry_t do
    if bank[b].entry[e].depends[j] then return false; endif;
  end;
  return true;
end;

-- Oldest ready entry, whether or not the output queue has room for it.
function pick_of(b: bank_t): 0..ENTRIES;
var oldest: boolean;
begin
  for e: entry_t do
    if entry_ready(b, e) then
      oldest := true;
      for j: entry_t do
        if j != e & entry_ready(b, j) & bank[b].entry[e].older[j] then
          oldest := false;
        endif;
      end;
      if oldest then return e; endif;
    endif;
  end;
  return ENTRIES;
end;

-- The queue, the read stage and a pop in this cycle leave room for one more.
function room_of(b: bank_t): boolean;
begin
  if grant[b].valid then return true; endif;
  if bank[b].queue_count = QUEUE_DEPTH then return false; endif;
  return !(bank[b].queue_count = QUEUE_DEPTH - 1 & bank[b].read.valid);
end;

-- Releases on their way to the wait counts: at the bank output in cycle 1,
-- the tracker in cycle 2 and the bank input in cycle 3 of the release. Once
-- every older acquire of a load has been released, its wait count must be
-- covered by these, so the load is ready by cycle 4.
function releases_in_flight(w: wave_t): 0..BANKS+2;
var count: 0..BANKS+2;
begin
  count := 0;
  for b0: bank_t do
    if bank[b0].release_valid then
      if bank[b0].release_wave = w then
        count := count + 1;
      endif;
    endif;
  end;
  if release_top[w] then count := count + 1; endif;
  if release_bank[w] then count := count + 1; endif;
  return count;
end;

-- Ahead count less the acquire grants of the last three cycles, which the
-- bank's report does not show yet. The grant of the last cycle is the head
-- that its bank pops in this one.
function order_allows(head: queue_entry_t; granted_last: boolean): boolean;
var unreflected: 0..3;
    distance: epoch_t;
begin
  if EPOCH_ORDER then
    distance := (head.epoch + EPOCH_MODULUS - granted_epoch[head.wave]) % EPOCH_MODULUS;
    return distance = 0 | distance >= EPOCH_MODULUS / 2;
  endif;
  unreflected := 0;
  if granted_last then unreflected := unreflected + 1; endif;
  if grant_vector[head.wave] then unreflected := unreflected + 1; endif;
  if CORRECTION_CYCLES >= 3 & grant_bank[head.wave] then unreflected := unreflected + 1; endif;
  return head.ahead <= unreflected;
end;

-- CLOCK
-- One call is one core_clk cycle. Everything is read from the state at the
-- start of the cycle and written at its closing edge.
procedure clock(offer: boolean; offer_wave: wave_t; offer_line: line_t; offer_acquire: boolean;
                fill_entry: array[bank_t] of 0..ENTRIES;
                credit_in: array[port_t] of boolean);
var pick: array[bank_t] of 0..ENTRIES;
    release: array[bank_t] of 0..ENTRIES;     -- the pick, when the queue has room
    candidate: array[bank_t] of queue_entry_t;
    eligible: array[bank_t] of boolean;
    granted: array[bank_t] of grant_t;
    port_taken: array[port_t] of boolean;
    acquire_released: array[wave_t] of boolean;
    acquire_popped: array[wave_t] of boolean;
    release_now: array[wave_t] of boolean;
    grant_now: array[wave_t] of boolean;
    unreleased_next: array[wave_t] of limit_t;
    ungranted_next: array[wave_t] of limit_t;
    accept: boolean;
    allocation: allocation_t;
    head: queue_entry_t;
    entry: bank_entry_t;
    read: read_stage_t;
    b: bank_t;
    e: entry_t;
    w: wave_t;
    p: port_t;
    last: 0..BANKS;
    available: queue_count_t;
    slot: queue_count_t;
begin

  -- PICK AND RELEASE
  for w0: wave_t do
    acquire_released[w0] := false;
    acquire_popped[w0] := false;
    release_now[w0] := false;
    grant_now[w0] := false;
  end;

  for b0: bank_t do
    pick[b0] := pick_of(b0);
    release[b0] := ENTRIES;
    if pick[b0] != ENTRIES & room_of(b0) then
      release[b0] := pick[b0];
    endif;

    if release[b0] != ENTRIES then
      entry := bank[b0].entry[release[b0]];
      if entry.unreleased_older != 0 then
        error "load released before an older acquire of its wave";
      endif;
      for j: entry_t do
        if bank[b0].entry[j].valid & entry.older[j] then
          if bank[b0].entry[j].wave = entry.wave & bank[b0].entry[j].line = entry.line then
            error "same-line load released before an older one";
          endif;
        endif;
      end;
      if entry.acquire then
        if acquire_released[entry.wave] then
          error "two acquires of one wave released in one cycle";
        endif;
        acquire_released[entry.wave] := true;
      endif;
    endif;
  end;

  -- POP AND RETURN
  -- The path from the pop to the port has one length for every bank, so the
  -- order and data of the returns are checked at the pop.
  for b0: bank_t do
    if grant[b0].valid then
      if bank[b0].queue_count = 0 then
        error "pop of an empty output queue";
      endif;
      head := bank[b0].queue[0];
      if head.unpopped_older != 0 then
        error "load returned in or before the cycle of an older acquire";
      endif;
      if !head.data_ok then
        error "return carries another load's sector";
      endif;
      if register_file_used[grant[b0].port] = RET_CREDITS then
        error "return without a register file buffer";
      endif;
      register_file_used[grant[b0].port] := register_file_used[grant[b0].port] + 1;
      in_flight := in_flight - 1;
      if head.acquire then
        if acquire_popped[head.wave] then
          error "two acquires of one wave returned in one cycle";
        endif;
        acquire_popped[head.wave] := true;
      endif;
    endif;
  end;

  -- TRACKER
  for b0: bank_t do
    if bank[b0].release_valid then
      if release_now[bank[b0].release_wave] then
        error "two releases of one wave in one cycle";
      endif;
      release_now[bank[b0].release_wave] := true;
    endif;
  end;

  -- ARBITER
  for b0: bank_t do
    eligible[b0] := false;
    undefine candidate[b0];
    available := bank[b0].queue_count;
    if grant[b0].valid then available := available - 1; endif;
    if available > 0 then
      if grant[b0].valid then
        candidate[b0] := bank[b0].queue[1];
      else
        candidate[b0] := bank[b0].queue[0];
      endif;
      eligible[b0] := order_allows(candidate[b0], acquire_popped[candidate[b0].wave]);

      -- Once every older acquire of its wave has returned, the check must
      -- not hold the load back.
      if candidate[b0].unpopped_older = 0 & !eligible[b0] then
        error "return held back after every older acquire returned";
      endif;
    endif;
  end;

  for p0: port_t do
    port_taken[p0] := false;
  end;
  last := BANKS;
  for i := 0 to BANKS-1 do
    b := (pointer + i) % BANKS;
    granted[b].valid := false;
    undefine granted[b].port;
    if eligible[b] then
      for p0: port_t do
        if !granted[b].valid & !port_taken[p0] & credits[p0] > 0 then
          granted[b].valid := true;
          granted[b].port := p0;
          port_taken[p0] := true;
        endif;
      end;
      if granted[b].valid then
        last := b;
        if candidate[b].acquire then
          if grant_now[candidate[b].wave] then
            error "two acquires of one wave granted in one cycle";
          endif;
          grant_now[candidate[b].wave] := true;
        endif;
      endif;
    endif;
  end;

  -- COUNTS
  -- The allocation stage takes its snapshots from the counts' next value. The
  -- ungranted count drops with the pop, at the edge that loads the grant
  -- vector.
  for w0: wave_t do
    if release_now[w0] then
      if unreleased[w0] = 0 then
        error "release of an acquire that is not counted";
      endif;
      unreleased_next[w0] := unreleased[w0] - 1;
    else
      unreleased_next[w0] := unreleased[w0];
    endif;
    if acquire_popped[w0] then
      if ungranted[w0] = 0 then
        error "grant of an acquire that is not counted";
      endif;
      ungranted_next[w0] := ungranted[w0] - 1;
    else
      ungranted_next[w0] := ungranted[w0];
    endif;
  end;

  -- ALLOCATION STAGE
  accept := offer & in_flight < LOADS & lowest_free(bank_of(offer_line)) != ENTRIES;
  if offer & offer_acquire & ungranted[offer_wave] >= ACQUIRE_LIMIT then
    accept := false;
  endif;

  clear_allocation(allocation);
  if accept then
    b := bank_of(offer_line);
    allocation.valid := true;
    allocation.bank := b;
    allocation.entry := lowest_free(b);
    allocation.wave := offer_wave;
    allocation.line := offer_line;
    allocation.acquire := offer_acquire;
    allocation.wait := unreleased_next[offer_wave];
    allocation.ahead := ungranted_next[offer_wave];
    if EPOCH_ORDER then
      allocation.epoch := allocated_epoch[offer_wave];
    endif;
    allocation.unreleased_older := exact_down(unreleased_acquires[offer_wave], acquire_released[offer_wave]);
    allocation.unpopped_older := exact_down(unpopped_acquires[offer_wave], acquire_popped[offer_wave]);
  endif;

  -- BANK EDGE
  for b0: bank_t do

    -- queue pop, read stage into the queue
    if grant[b0].valid then
      for i := 0 to QUEUE_DEPTH-1 do
        if i != 0 then
          bank[b0].queue[i-1] := bank[b0].queue[i];
        endif;
      end;
      undefine bank[b0].queue[QUEUE_DEPTH-1];
      bank[b0].queue_count := bank[b0].queue_count - 1;
    endif;

    for i := 0 to QUEUE_DEPTH-1 do
      if i < bank[b0].queue_count then
        w := bank[b0].queue[i].wave;
        bank[b0].queue[i].ahead := count_down(bank[b0].queue[i].ahead, grant_bank[w]);
        bank[b0].queue[i].unpopped_older := exact_down(bank[b0].queue[i].unpopped_older, acquire_popped[w]);
      endif;
    end;

    read := bank[b0].read;
    if read.valid then
      if bank[b0].entry[read.entry].valid then
        error "entry allocated again before its SRAM read";
      endif;
      if bank[b0].queue_count = QUEUE_DEPTH then
        error "output queue overflow";
      endif;
      slot := bank[b0].queue_count;
      w := read.wave;
      bank[b0].queue[slot].wave := w;
      bank[b0].queue[slot].acquire := read.acquire;
      bank[b0].queue[slot].ahead := count_down(read.ahead, grant_bank[w]);
      if EPOCH_ORDER then
        bank[b0].queue[slot].epoch := read.epoch;
      endif;
      bank[b0].queue[slot].data_ok := bank[b0].sram_ok[read.entry];
      bank[b0].sram_ok[read.entry] := false;
      bank[b0].queue[slot].unpopped_older := exact_down(read.unpopped_older, acquire_popped[w]);
      bank[b0].queue_count := slot + 1;
      bank[b0].free_valid := true;
      bank[b0].free_entry := read.entry;
    else
      bank[b0].free_valid := false;
      undefine bank[b0].free_entry;
    endif;

    -- released entry into the read stage
    clear_read(bank[b0].read);
    bank[b0].release_valid := false;
    undefine bank[b0].release_wave;
    if release[b0] != ENTRIES then
      entry := bank[b0].entry[release[b0]];
      w := entry.wave;
      bank[b0].read.valid := true;
      bank[b0].read.entry := release[b0];
      bank[b0].read.wave := w;
      bank[b0].read.acquire := entry.acquire;
      bank[b0].read.ahead := count_down(entry.ahead, grant_bank[w]);
      if EPOCH_ORDER then
        bank[b0].read.epoch := entry.epoch;
      endif;
      bank[b0].read.unpopped_older := exact_down(entry.unpopped_older, acquire_popped[w]);
      if entry.acquire then
        bank[b0].release_valid := true;
        bank[b0].release_wave := w;
      endif;
    endif;

    -- counts and eligibility of the entries that stay
    for e0: entry_t do
      if bank[b0].entry[e0].valid & e0 != release[b0] then
        w := bank[b0].entry[e0].wave;
        bank[b0].entry[e0].wait := count_down(bank[b0].entry[e0].wait, release_bank[w]);
        bank[b0].entry[e0].ahead := count_down(bank[b0].entry[e0].ahead, grant_bank[w]);
        bank[b0].entry[e0].unreleased_older := exact_down(bank[b0].entry[e0].unreleased_older, acquire_released[w]);
        bank[b0].entry[e0].unpopped_older := exact_down(bank[b0].entry[e0].unpopped_older, acquire_popped[w]);
      endif;
    end;

    -- allocation write, with the pick's column clear
    if allocation_in.valid & allocation_in.bank = b0 then
      e := allocation_in.entry;
      if bank[b0].entry[e].valid then
        error "allocation to an entry that is owned";
      endif;
      w := allocation_in.wave;
      clear_entry(entry);
      entry.valid := true;
      entry.filled := false;
      entry.wave := w;
      entry.line := allocation_in.line;
      entry.acquire := allocation_in.acquire;
      entry.wait := allocation_in.wait;
      entry.ahead := allocation_in.ahead;
      if EPOCH_ORDER then
        entry.epoch := allocation_in.epoch;
      endif;
      entry.unreleased_older := exact_down(allocation_in.unreleased_older, acquire_released[w]);
      entry.unpopped_older := exact_down(allocation_in.unpopped_older, acquire_popped[w]);
      for j: entry_t do
        if j != e & bank[b0].entry[j].valid then
          entry.older[j] := j != release[b0];
          if bank[b0].entry[j].wave = w & bank[b0].entry[j].line = allocation_in.line then
            entry.depends[j] := j != pick[b0] | !DR1_FIX;
          endif;
        endif;
      end;
    endif;

    -- The column is cleared on every pick, also one that the queue has no room
    -- for. The picked entry stays ready and is older than every entry that
    -- waits for it, so none of them can be picked first.
    if pick[b0] != ENTRIES then
      for j: entry_t do
        bank[b0].entry[j].depends[pick[b0]] := false;
      end;
    endif;

    if release[b0] != ENTRIES then
      clear_entry(bank[b0].entry[release[b0]]);
      for j: entry_t do
        bank[b0].entry[j].older[release[b0]] := false;
      end;
    endif;

    if allocation_in.valid & allocation_in.bank = b0 then
      e := allocation_in.entry;
      bank[b0].entry[e] := entry;
      bank[b0].sram_ok[e] := false;
      for j: entry_t do
        bank[b0].entry[j].older[e] := false;
        if DR1_FIX then
          bank[b0].entry[j].depends[e] := false;
        endif;
      end;
    endif;

    -- fill
    if fill_entry[b0] != ENTRIES then
      e := fill_entry[b0];
      bank[b0].entry[e].filled := true;
      bank[b0].sram_ok[e] := true;
    endif;
  end;

  -- TOP EDGE
  for b0: bank_t do
    if bank[b0].free_valid then
      if free[b0][bank[b0].free_entry] then
        error "free report for an entry that is free";
      endif;
    endif;
  end;

  allocation_in := allocation_out;
  if allocation_in.valid then
    w := allocation_in.wave;
    allocation_in.unreleased_older := exact_down(allocation_in.unreleased_older, acquire_released[w]);
    allocation_in.unpopped_older := exact_down(allocation_in.unpopped_older, acquire_popped[w]);
  endif;
  allocation_out := allocation;
  if accept then
    free[allocation.bank][allocation.entry] := false;
  endif;

  for w0: wave_t do
    release_bank[w0] := release_top[w0];
    release_top[w0] := release_now[w0];
    grant_bank[w0] := grant_vector[w0];
    grant_vector[w0] := acquire_popped[w0];
    unreleased[w0] := unreleased_next[w0];
    ungranted[w0] := ungranted_next[w0];
    unreleased_acquires[w0] := exact_down(unreleased_acquires[w0], acquire_released[w0]);
    unpopped_acquires[w0] := exact_down(unpopped_acquires[w0], acquire_popped[w0]);
    if EPOCH_ORDER & grant_now[w0] then
      granted_epoch[w0] := (granted_epoch[w0] + 1) % EPOCH_MODULUS;
    endif;
  end;

  if accept & offer_acquire then
    unreleased[offer_wave] := unreleased[offer_wave] + 1;
    ungranted[offer_wave] := ungranted[offer_wave] + 1;
    unreleased_acquires[offer_wave] := unreleased_acquires[offer_wave] + 1;
    unpopped_acquires[offer_wave] := unpopped_acquires[offer_wave] + 1;
    if EPOCH_ORDER then
      allocated_epoch[offer_wave] := (allocated_epoch[offer_wave] + 1) % EPOCH_MODULUS;
    endif;
  endif;
  if accept then
    in_flight := in_flight + 1;
  endif;

  -- The free bit is set after the edge that samples free_valid, so the
  -- allocation stage sees it a cycle later.
  for b0: bank_t do
    if bank[b0].free_valid then
      free[b0][bank[b0].free_entry] := true;
    endif;
  end;

  for b0: bank_t do
    grant[b0] := granted[b0];
    if granted[b0].valid then
      credits[granted[b0].port] := credits[granted[b0].port] - 1;
    endif;
  end;
  if last != BANKS then
    pointer := (last + 1) % BANKS;
  endif;

  for p0: port_t do
    if credit_in[p0] then
      register_file_used[p0] := register_file_used[p0] - 1;
      if credits[p0] = RET_CREDITS then
        error "credit above the limit";
      endif;
      credits[p0] := credits[p0] + 1;
    endif;
  end;
end;

-- START
startstate "core reset"
begin
  for b0: bank_t do
    undefine bank[b0];
    for e0: entry_t do
      clear_entry(bank[b0].entry[e0]);
      bank[b0].sram_ok[e0] := false;
      free[b0][e0] := true;
    end;
    clear_read(bank[b0].read);
    bank[b0].queue_count := 0;
    bank[b0].release_valid := false;
    bank[b0].free_valid := false;
    grant[b0].valid := false;
    undefine grant[b0].port;
  end;

  clear_allocation(allocation_out);
  clear_allocation(allocation_in);

  for w0: wave_t do
    unreleased[w0] := 0;
    ungranted[w0] := 0;
    release_top[w0] := false;
    release_bank[w0] := false;
    grant_vector[w0] := false;
    grant_bank[w0] := false;
    unreleased_acquires[w0] := 0;
    unpopped_acquires[w0] := 0;
    if EPOCH_ORDER then
      allocated_epoch[w0] := 0;
      granted_epoch[w0] := 0;
    else
      undefine allocated_epoch[w0];
      undefine granted_epoch[w0];
    endif;
  end;

  for p0: port_t do
    credits[p0] := RET_CREDITS;
    register_file_used[p0] := 0;
  end;
  pointer := 0;
  in_flight := 0;
  draining := false;
end;

-- ENVIRONMENT
-- Each cycle the L1 may offer one load, L2 may fill one waiting entry, and
-- the register file may free one buffer entry.
function fill_allowed(fill: 0..BANKS*ENTRIES): boolean;
begin
  if fill = BANKS*ENTRIES then return true; endif;
  return bank[fill / ENTRIES].entry[fill % ENTRIES].valid
         & !bank[fill / ENTRIES].entry[fill % ENTRIES].filled;
end;

-- A refused offer is withdrawn, which is the same cycle as no offer, so only
-- offers that the allocation stage takes are tried. A load popped in the
-- cycle makes room at the L1 in the same cycle.
function offer_taken(w: wave_t; line: line_t; acquire: boolean): boolean;
var outstanding: load_count_t;
begin
  outstanding := in_flight;
  for b0: bank_t do
    if grant[b0].valid & outstanding > 0 then outstanding := outstanding - 1; endif;
  end;
  if outstanding = LOADS then return false; endif;
  if lowest_free(bank_of(line)) = ENTRIES then return false; endif;
  return !(acquire & ungranted[w] >= ACQUIRE_LIMIT);
end;

procedure environment(offer: boolean; w: wave_t; line: line_t; acquire: boolean;
                      fill: 0..BANKS*ENTRIES; credit: 0..PORTS);
var fill_entry: array[bank_t] of 0..ENTRIES;
    credit_in: array[port_t] of boolean;
begin
  for b0: bank_t do
    fill_entry[b0] := ENTRIES;
  end;
  if fill != BANKS*ENTRIES then
    fill_entry[fill / ENTRIES] := fill % ENTRIES;
  endif;
  for p0: port_t do
    credit_in[p0] := p0 = credit;
  end;
  clock(offer, w, line, acquire, fill_entry, credit_in);
end;

ruleset fill: 0..BANKS*ENTRIES; credit: 0..PORTS do
  rule "cycle"
    fill_allowed(fill)
    & (credit = PORTS | register_file_used[credit] > 0)
  ==>
  var w: wave_t;
  begin
    undefine w;
    environment(false, w, 0, false, fill, credit);
  end;

  ruleset w: wave_t; line: line_t; acquire: boolean do
    rule "cycle with load"
      !draining
      & offer_taken(w, line, acquire)
      & fill_allowed(fill)
      & (credit = PORTS | register_file_used[credit] > 0)
    ==>
    begin
      environment(true, w, line, acquire, fill, credit);
    end;
  endruleset;
endruleset;

-- LATENCY
-- Checked once per state rather than in every cycle rule.
invariant "wait count not covered by the releases in flight"
  forall b0: bank_t do
    forall e0: entry_t do
      bank[b0].entry[e0].valid & bank[b0].entry[e0].unreleased_older = 0
      -> bank[b0].entry[e0].wait <= releases_in_flight(bank[b0].entry[e0].wave)
    end
  end;

-- REACH
-- Each of these must be reached, or the run fails.
cover "head cleared by the third grant cycle"
  exists b0: bank_t do
    bank[b0].queue_count > 0 & !grant[b0].valid
    & bank[b0].queue[0].ahead = 1
    & grant_bank[bank[b0].queue[0].wave] & !grant_vector[bank[b0].queue[0].wave]
  end;

cover "ahead count of two at a queue head"
  exists b0: bank_t do bank[b0].queue_count > 0 & bank[b0].queue[0].ahead = 2 end;

cover "pick without room"
  !ROOM_COVERS | exists b0: bank_t do pick_of(b0) != ENTRIES & !room_of(b0) end;

cover "dependent cleared while its entry waits for room"
  !ROOM_COVERS
  | exists b0: bank_t do
      exists e0: entry_t do
        exists e1: entry_t do
          e0 != e1 & pick_of(b0) = e0 & !room_of(b0)
          & bank[b0].entry[e1].valid & bank[b0].entry[e1].older[e0]
          & bank[b0].entry[e1].wave = bank[b0].entry[e0].wave
          & bank[b0].entry[e1].line = bank[b0].entry[e0].line
          & !bank[b0].entry[e1].depends[e0]
        end
      end
    end;

-- DEADLOCK
-- The L1 may stop offering loads at any time. Every allocated load must then
-- return, or the cycles stop changing the state and the run reports a
-- deadlock.
rule "L1 stops"
  !draining & in_flight > 0
==>
begin
  draining := true;
end;

rule "L1 resumes"
  draining & in_flight = 0
==>
begin
  draining := false;
end;
