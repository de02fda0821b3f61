package rob_reference_model_pkg;

  localparam int BANKS = 8;
  localparam int WAVES = 32;

  typedef struct {
    int unsigned serial;
    logic [4:0]  wave;
    logic [45:0] line;
    logic [1:0]  sector;
    logic [7:0]  dest;
    logic [31:0] lanes;
    bit          acquire;
    longint      alloc_cycle;
    bit          missed;
    logic [7:0]  tag;
    bit          filled;
    longint      fill_cycle;
    logic [255:0] data;
    bit          returned;
    longint      return_cycle;
    int          port;
  } load_t;

  // HASH AND SECTOR DATA

  // Bit k of the bank is the XOR of every line bit j with j mod 3 equal to k.
  localparam logic [45:0] HASH_MASK0 = 46'h2492_4924_9249;
  localparam logic [45:0] HASH_MASK1 = HASH_MASK0 << 1;
  localparam logic [45:0] HASH_MASK2 = HASH_MASK0 << 2;

  function automatic logic [2:0] bank_of_line(logic [45:0] line);
    return {^(line & HASH_MASK2), ^(line & HASH_MASK1), ^(line & HASH_MASK0)};
  endfunction

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x ^= x >> 16;
    x *= 32'h7feb352d;
    x ^= x >> 15;
    x *= 32'h846ca68b;
    x ^= x >> 16;
    return x;
  endfunction

  // Word 0 carries the serial number, so a returned sector names its load. A
  // nonzero variant marks data that must never be returned (a dropped fill).
  function automatic logic [255:0] sector_data(int unsigned serial, logic [7:0] tag, int unsigned variant);
    logic [255:0] data;
    data[31:0] = (variant == 0) ? serial : (serial | 32'h8000_0000);
    for (int k = 1; k < 8; k++)
      data[32*k +: 32] = mix32(serial * 32'h9e3779b9 ^ {tag, 24'h0} ^ (k << 20) ^ (variant * 32'h85ebca6b));
    return data;
  endfunction

  // SCOREBOARD

  class rob_reference_model;
    load_t        loads[int unsigned];
    int unsigned  wave_order[WAVES][$];
    int unsigned  awaiting_miss[$];
    int unsigned  allocated_count;
    int unsigned  returned_count;
    int unsigned  bank_returned[BANKS];
    longint       last_return_cycle;

    function new();
      allocated_count = 0;
      returned_count = 0;
      last_return_cycle = -1;
      foreach (bank_returned[b])
        bank_returned[b] = 0;
    endfunction

    function void allocate(int unsigned serial, logic [4:0] wave, logic [45:0] line, logic [1:0] sector,
                           logic [7:0] dest, logic [31:0] lanes, bit acquire, longint cycle);
      load_t entry;
      entry.serial = serial;
      entry.wave = wave;
      entry.line = line;
      entry.sector = sector;
      entry.dest = dest;
      entry.lanes = lanes;
      entry.acquire = acquire;
      entry.alloc_cycle = cycle;
      entry.missed = 0;
      entry.tag = 8'h00;
      entry.filled = 0;
      entry.fill_cycle = -1;
      entry.data = '0;
      entry.returned = 0;
      entry.return_cycle = -1;
      entry.port = -1;
      loads[serial] = entry;
      wave_order[wave].push_back(serial);
      awaiting_miss.push_back(serial);
      allocated_count++;
    endfunction

    // Misses leave in allocation order, so each one belongs to the oldest
    // allocation still without a miss.
    function string miss(logic [7:0] tag, logic [45:0] line, logic [1:0] sector, output int unsigned serial);
      serial = 0;
      if (awaiting_miss.size() == 0)
        return $sformatf("miss tag %02h line %h with no allocation waiting for one", tag, line);
      serial = awaiting_miss.pop_front();
      if (loads[serial].line !== line || loads[serial].sector !== sector)
        return $sformatf("miss tag %02h carries line %h sector %0d, expected load %0d line %h sector %0d",
                         tag, line, sector, serial, loads[serial].line, loads[serial].sector);
      if (tag[7:5] !== bank_of_line(line))
        return $sformatf("miss tag %02h of load %0d names bank %0d, line %h hashes to bank %0d",
                         tag, serial, tag[7:5], line, bank_of_line(line));
      loads[serial].missed = 1;
      loads[serial].tag = tag;
      return "";
    endfunction

    function void fill(int unsigned serial, logic [255:0] data, longint cycle);
      loads[serial].filled = 1;
      loads[serial].fill_cycle = cycle;
      loads[serial].data = data;
    endfunction

    // A return is legal when it matches a filled, unreturned load exactly and
    // no older same-line load or older acquire of its wave is still to return
    // or returns in the same cycle.
    function string check_return(int port, logic [4:0] wave, logic [7:0] dest, logic [31:0] lanes,
                                 logic [255:0] data, longint cycle, output int unsigned serial);
      load_t entry;
      serial = data[31:0];
      if (!loads.exists(serial))
        return $sformatf("port %0d returned data %h that belongs to no allocated load", port, data[63:0]);
      entry = loads[serial];
      if (entry.returned)
        return $sformatf("port %0d returned load %0d a second time (first in cycle %0d)", port, serial,
                         entry.return_cycle);
      if (!entry.filled)
        return $sformatf("port %0d returned load %0d before its fill", port, serial);
      if (wave !== entry.wave || dest !== entry.dest || lanes !== entry.lanes)
        return $sformatf("port %0d returned load %0d as wave %0d dest %0d lanes %h, expected wave %0d dest %0d lanes %h",
                         port, serial, wave, dest, lanes, entry.wave, entry.dest, entry.lanes);
      if (data !== entry.data)
        return $sformatf("port %0d returned load %0d with data %h, expected %h", port, serial, data, entry.data);
      for (int k = 0; k < wave_order[wave].size(); k++) begin
        load_t older;
        if (wave_order[wave][k] >= serial)
          break;
        older = loads[wave_order[wave][k]];
        if (older.returned && older.return_cycle < cycle)
          continue;
        if (older.line == entry.line)
          return $sformatf("load %0d returned in cycle %0d while older same-line load %0d is %s", serial, cycle,
                           older.serial, older.returned ? "returned in the same cycle" : "still to return");
        if (older.acquire)
          return $sformatf("load %0d returned in cycle %0d while older acquire %0d is %s", serial, cycle,
                           older.serial, older.returned ? "returned in the same cycle" : "still to return");
      end
      loads[serial].returned = 1;
      loads[serial].return_cycle = cycle;
      loads[serial].port = port;
      bank_returned[entry.tag[7:5]]++;
      returned_count++;
      last_return_cycle = cycle;
      return "";
    endfunction

    // Drop loads from the front of each wave list once their return cycle is
    // over, so the order checks stay short.
    function void retire(longint cycle);
      foreach (wave_order[w])
        while (wave_order[w].size() > 0) begin
          if (!loads[wave_order[w][0]].returned || loads[wave_order[w][0]].return_cycle >= cycle)
            break;
          void'(wave_order[w].pop_front());
        end
    endfunction

    // A core reset empties the unit, so every load still held is forgotten.
    function void flush();
      int unsigned lost[$];
      foreach (loads[serial])
        if (!loads[serial].returned)
          lost.push_back(serial);
      foreach (lost[k])
        loads.delete(lost[k]);
      foreach (wave_order[w])
        wave_order[w].delete();
      awaiting_miss.delete();
      allocated_count = allocated_count - lost.size();
    endfunction

    function void clear_bank_counts();
      foreach (bank_returned[b])
        bank_returned[b] = 0;
    endfunction

    function int unsigned pending();
      return allocated_count - returned_count;
    endfunction

    // Lookups test for the key first, because reading a missing key of an
    // associative array may create it.
    function bit is_allocated(int unsigned serial);
      return loads.exists(serial);
    endfunction

    function bit is_missed(int unsigned serial);
      if (!loads.exists(serial))
        return 0;
      return loads[serial].missed;
    endfunction

    function bit is_filled(int unsigned serial);
      if (!loads.exists(serial))
        return 0;
      return loads[serial].filled;
    endfunction

    function bit is_returned(int unsigned serial);
      if (!loads.exists(serial))
        return 0;
      return loads[serial].returned;
    endfunction

    function longint return_cycle(int unsigned serial);
      if (!loads.exists(serial))
        return -1;
      return loads[serial].return_cycle;
    endfunction

    function longint fill_cycle_of(int unsigned serial);
      if (!loads.exists(serial))
        return -1;
      return loads[serial].fill_cycle;
    endfunction

    function logic [7:0] tag_of(int unsigned serial);
      if (!loads.exists(serial))
        return 8'hxx;
      return loads[serial].tag;
    endfunction

    function string first_unreturned();
      foreach (loads[serial])
        if (!loads[serial].returned)
          return $sformatf("load %0d (wave %0d line %h tag %02h, %s)", serial, loads[serial].wave,
                           loads[serial].line, loads[serial].tag,
                           !loads[serial].missed ? "no miss yet" : !loads[serial].filled ? "not filled" : "filled");
      return "none";
    endfunction
  endclass

endpackage
