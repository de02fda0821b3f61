`timescale 1ns/1ps
module rob_top_tb;
  import rob_reference_model_pkg::*;

  localparam int ENTRIES     = 29;
  localparam int RET_CREDITS = 8;
  localparam int MAX_ERRORS  = 4;

  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_PARAMS        = 12'h004;
  localparam logic [11:0] ADDR_STATUS        = 12'h008;
  localparam logic [11:0] ADDR_PARITY_INJECT = 12'h00c;
  localparam logic [11:0] ADDR_MON_BASE      = 12'h100;
  localparam logic [31:0] ID_VALUE           = 32'h524f_4201;
  localparam logic [31:0] PARAMS_VALUE       = {16'h0, 8'(RET_CREDITS), 8'(ENTRIES)};

  localparam int MISS_READY_HIGH   = 0;
  localparam int MISS_READY_RANDOM = 1;
  localparam int MISS_READY_BURSTY = 2;

  // CLOCKS AND RESETS
  real    period_ns;
  logic   core_clk;
  logic   apb_clk;
  logic   core_rst_n;
  logic   apb_rst_n;
  longint cycle;
  longint apb_cycle;
  bit     clocks_running;
  event   drive_tick;
  event   sample_tick;
  event   apb_drive_tick;
  event   apb_sample_tick;

  // DUT PORTS
  logic         alloc_valid;
  logic         alloc_ready;
  logic [4:0]   alloc_wave;
  logic [45:0]  alloc_line;
  logic [1:0]   alloc_sector;
  logic [7:0]   alloc_dest;
  logic [31:0]  alloc_lanes;
  logic         alloc_acquire;
  logic         miss_valid;
  logic         miss_ready;
  logic [7:0]   miss_tag;
  logic [45:0]  miss_line;
  logic [1:0]   miss_sector;
  logic         fill0_valid;
  logic         fill0_ready;
  logic [7:0]   fill0_tag;
  logic [255:0] fill0_data;
  logic         fill1_valid;
  logic         fill1_ready;
  logic [7:0]   fill1_tag;
  logic [255:0] fill1_data;
  logic         ret0_valid;
  logic [4:0]   ret0_wave;
  logic [7:0]   ret0_dest;
  logic [31:0]  ret0_lanes;
  logic [255:0] ret0_data;
  logic         ret0_credit;
  logic         ret1_valid;
  logic [4:0]   ret1_wave;
  logic [7:0]   ret1_dest;
  logic [31:0]  ret1_lanes;
  logic [255:0] ret1_data;
  logic         ret1_credit;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic [9:0]   scan_in;
  logic [9:0]   scan_out;

  rob_top dut (
    .core_clk      (core_clk),
    .apb_clk       (apb_clk),
    .core_rst_n    (core_rst_n),
    .apb_rst_n     (apb_rst_n),
    .alloc_valid   (alloc_valid),
    .alloc_ready   (alloc_ready),
    .alloc_wave    (alloc_wave),
    .alloc_line    (alloc_line),
    .alloc_sector  (alloc_sector),
    .alloc_dest    (alloc_dest),
    .alloc_lanes   (alloc_lanes),
    .alloc_acquire (alloc_acquire),
    .miss_valid    (miss_valid),
    .miss_ready    (miss_ready),
    .miss_tag      (miss_tag),
    .miss_line     (miss_line),
    .miss_sector   (miss_sector),
    .fill0_valid   (fill0_valid),
    .fill0_ready   (fill0_ready),
    .fill0_tag     (fill0_tag),
    .fill0_data    (fill0_data),
    .fill1_valid   (fill1_valid),
    .fill1_ready   (fill1_ready),
    .fill1_tag     (fill1_tag),
    .fill1_data    (fill1_data),
    .ret0_valid    (ret0_valid),
    .ret0_wave     (ret0_wave),
    .ret0_dest     (ret0_dest),
    .ret0_lanes    (ret0_lanes),
    .ret0_data     (ret0_data),
    .ret0_credit   (ret0_credit),
    .ret1_valid    (ret1_valid),
    .ret1_wave     (ret1_wave),
    .ret1_dest     (ret1_dest),
    .ret1_lanes    (ret1_lanes),
    .ret1_data     (ret1_data),
    .ret1_credit   (ret1_credit),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // BENCH STATE
  typedef struct {
    int unsigned serial;
    logic [4:0]  wave;
    logic [45:0] line;
    logic [1:0]  sector;
    logic [7:0]  dest;
    logic [31:0] lanes;
    bit          acquire;
    int          fill_latency;  // cycles from miss to fill, negative holds it
    longint      fill_at;       // absolute fill cycle, negative when unused
    int          fill_channel;  // 0, 1, or -1 for either
    longint      not_before;
  } request_t;

  typedef struct {
    int unsigned serial;
    logic [7:0]  tag;
    logic [255:0] data;
    longint      due;
    int          channel;
    bit          hold;
    bit          junk;
  } fill_t;

  string       test_name;
  int unsigned seed;
  int unsigned rng_state;
  int          error_count;
  bit          finished;

  rob_reference_model model;
  request_t    requests[int unsigned];
  request_t    alloc_queue[$];
  request_t    offer;
  bit          offer_active;
  int unsigned next_serial;
  int          alloc_gap_percent;
  longint      alloc_transfers;
  longint      alloc_stall_cycles;
  longint      alloc_idle_cycles;

  int unsigned tag_owner[int];
  fill_t       fill_pending[$];
  fill_t       fill_offer[2];
  bit          fill_offer_active[2];
  int          junk_fills_taken;
  longint      last_junk_fill_cycle;
  int          bank_count;
  int          entry_count;
  int          full_rounds;
  logic [4:0]  full_wave[8][32];
  logic [45:0] full_line[8][32];
  logic [7:0]  full_dest[8][32];
  logic [31:0] full_lanes[8][32];
  bit          random_fill_channel;

  int          miss_ready_mode;
  int          miss_ready_percent;
  int          miss_burst_low;
  int          miss_burst_high;
  longint      misses_taken;
  bit          last_miss_pending;
  logic [7:0]  last_miss_tag;
  logic [45:0] last_miss_line;
  logic [1:0]  last_miss_sector;

  int          credit_outstanding[2];
  longint      credit_due[2][$];
  int          credit_delay_min;
  int          credit_delay_max;
  bit          credits_withheld;
  bit          credit_owed[2];        // the credit driven now frees a returned sector
  bit          surplus_credits;       // also drive credits that the register file does not owe
  bit          port_withheld[2];
  longint      credit_plan[2][$];     // cycles that each give back one withheld credit
  longint      returns_total;
  longint      returns_port[2];

  bit          core_checks_enabled;
  bit          core_in_reset;
  longint      core_release_cycle;
  int          core_resets_seen;
  bit          apb_checks_enabled;

  // RANDOM NUMBERS
  // A private generator keeps each run repeatable from its seed.
  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rand_below(int unsigned limit);
    return (limit == 0) ? 0 : int'(rand32() % limit);
  endfunction

  function automatic int rand_range(int low, int high);
    return low + rand_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return rand_below(100) < percent;
  endfunction

  function automatic logic [45:0] line_in_bank(int bank);
    logic [45:0] line;
    logic [2:0]  hash;
    line = {rand32(), rand32()};
    line[2:0] = 3'd0;
    hash = bank_of_line(line);
    line[2:0] = hash ^ 3'(bank);
    return line;
  endfunction

  // ERRORS AND END OF RUN
  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (error_count >= MAX_ERRORS)
      finish_run();
  endfunction

  // CORE CLOCK
  // Inputs change a quarter period after the rising edge and outputs are
  // sampled 20 ps before it, so no input moves near an edge.
  initial begin
    core_clk = 1'b0;
    cycle = 0;
    wait (clocks_running);
    #(period_ns / 2.0);
    forever begin
      core_clk = 1'b1;
      cycle++;
      #(period_ns / 4.0);
      drive();
      ->drive_tick;
      #(period_ns / 4.0);
      core_clk = 1'b0;
      #(period_ns / 2.0 - 0.02);
      sample();
      ->sample_tick;
      #0.02;
    end
  end

  // APB CLOCK
  initial begin
    apb_clk = 1'b0;
    apb_cycle = 0;
    wait (clocks_running);
    #3.3;
    forever begin
      apb_clk = 1'b1;
      apb_cycle++;
      #2.5;
      ->apb_drive_tick;
      #2.5;
      apb_clk = 1'b0;
      #4.98;
      if (apb_checks_enabled && !apb_rst_n && (apb_pready || apb_pslverr))
        fail("apb_pready or apb_pslverr high during the APB reset");
      ->apb_sample_tick;
      #0.02;
    end
  end

  // DRIVERS
  function automatic void drive();
    drive_allocation();
    drive_miss_ready();
    drive_fills();
    drive_credits();
  endfunction

  function automatic void drive_allocation();
    if (!offer_active && alloc_queue.size() > 0 && alloc_queue[0].not_before <= cycle && !chance(alloc_gap_percent)) begin
      offer = alloc_queue.pop_front();
      offer_active = 1;
    end
    alloc_valid = offer_active;
    if (offer_active) begin
      alloc_wave    = offer.wave;
      alloc_line    = offer.line;
      alloc_sector  = offer.sector;
      alloc_dest    = offer.dest;
      alloc_lanes   = offer.lanes;
      alloc_acquire = offer.acquire;
    end else begin
      alloc_wave    = 5'(rand32());
      alloc_line    = {rand32(), rand32()};
      alloc_sector  = 2'(rand32());
      alloc_dest    = 8'(rand32());
      alloc_lanes   = rand32();
      alloc_acquire = rand32() & 1;
    end
  endfunction

  function automatic void drive_miss_ready();
    case (miss_ready_mode)
      MISS_READY_HIGH:   miss_ready = 1'b1;
      MISS_READY_RANDOM: miss_ready = chance(miss_ready_percent);
      default:           miss_ready = (cycle % (miss_burst_low + miss_burst_high)) >= miss_burst_low;
    endcase
  endfunction

  function automatic void drive_fills();
    for (int channel = 0; channel < 2; channel++) begin
      if (!fill_offer_active[channel]) begin
        int     best;
        longint best_due;
        best = -1;
        best_due = 0;
        foreach (fill_pending[k])
          if (!fill_pending[k].hold && fill_pending[k].due <= cycle &&
              (fill_pending[k].channel == channel || fill_pending[k].channel < 0) &&
              (best < 0 || fill_pending[k].due < best_due)) begin
            best = k;
            best_due = fill_pending[k].due;
          end
        if (best >= 0) begin
          fill_offer[channel] = fill_pending[best];
          fill_offer_active[channel] = 1;
          fill_pending.delete(best);
        end
      end
    end
    fill0_valid = fill_offer_active[0];
    fill0_tag   = fill_offer_active[0] ? fill_offer[0].tag : 8'(rand32());
    fill0_data  = fill_offer_active[0] ? fill_offer[0].data : {8{rand32()}};
    fill1_valid = fill_offer_active[1];
    fill1_tag   = fill_offer_active[1] ? fill_offer[1].tag : 8'(rand32());
    fill1_data  = fill_offer_active[1] ? fill_offer[1].data : {8{rand32()}};
  endfunction

  function automatic void drive_credits();
    for (int port = 0; port < 2; port++) begin
      bit planned;
      while (credit_plan[port].size() > 0 && credit_plan[port][0] < cycle)
        void'(credit_plan[port].pop_front());
      planned = credit_plan[port].size() > 0 && credit_plan[port][0] == cycle;
      credit_owed[port] = core_rst_n && credit_due[port].size() > 0 &&
                          (planned || (!credits_withheld && !port_withheld[port] && credit_due[port][0] <= cycle));
    end
    ret0_credit = credit_owed[0] || (surplus_credits && chance(50));
    ret1_credit = credit_owed[1] || (surplus_credits && chance(50));
  endfunction

  // MONITORS AND CHECKS

  // The L2 interface and the register file are reset with the core, so a
  // core reset drops every fill, credit and load in flight.
  function automatic void core_reset_flush();
    model.flush();
    tag_owner.delete();
    fill_pending.delete();
    fill_offer_active[0] = 0;
    fill_offer_active[1] = 0;
    last_miss_pending = 0;
    for (int port = 0; port < 2; port++) begin
      credit_outstanding[port] = 0;
      credit_due[port].delete();
      credit_plan[port].delete();
    end
  endfunction

  function automatic void sample();
    bit reset_window;

    if (!core_checks_enabled)
      return;

    if (!core_rst_n && !core_in_reset) begin
      core_in_reset = 1;
      core_resets_seen++;
      core_reset_flush();
    end else if (core_rst_n && core_in_reset) begin
      core_in_reset = 0;
      core_release_cycle = cycle;
    end
    // Outputs stay low through the two edges that follow the rise, the
    // cycles that the reset synchronizer takes.
    reset_window = !core_rst_n || (core_release_cycle >= 0 && cycle <= core_release_cycle + 1);

    if (reset_window) begin
      if (alloc_ready || fill0_ready || fill1_ready || miss_valid || ret0_valid || ret1_valid) begin
        string state;
        state = core_rst_n ? "ended less than two cycles ago" : "asserted";
        fail($sformatf("core reset %s: alloc_ready %b fill0_ready %b fill1_ready %b miss_valid %b ret0_valid %b ret1_valid %b",
                       state, alloc_ready, fill0_ready, fill1_ready, miss_valid, ret0_valid, ret1_valid));
      end
      last_miss_pending = 0;
      return;
    end

    sample_allocation();
    sample_miss();
    sample_fills();
    sample_returns();
    model.retire(cycle);
  endfunction

  function automatic void sample_allocation();
    if (alloc_valid && !alloc_ready)
      alloc_stall_cycles++;
    if (!alloc_valid)
      alloc_idle_cycles++;
    if (alloc_valid && alloc_ready) begin
      model.allocate(offer.serial, offer.wave, offer.line, offer.sector, offer.dest, offer.lanes, offer.acquire, cycle);
      offer_active = 0;
      alloc_transfers++;
    end
  endfunction

  function automatic void sample_miss();
    if (last_miss_pending && (!miss_valid || miss_tag !== last_miss_tag || miss_line !== last_miss_line ||
                              miss_sector !== last_miss_sector))
      fail($sformatf("miss tag %02h withdrawn or changed before L2 took it", last_miss_tag));

    if (miss_valid && miss_ready) begin
      int unsigned serial;
      string       message;
      message = model.miss(miss_tag, miss_line, miss_sector, serial);
      if (message != "") begin
        fail(message);
      end else begin
        fill_t    entry;
        request_t request;
        if (tag_owner.exists(int'(miss_tag)))
          fail($sformatf("tag %02h issued for load %0d while load %0d still waits for its fill", miss_tag, serial,
                         tag_owner[int'(miss_tag)]));
        tag_owner[int'(miss_tag)] = serial;
        request = requests[serial];
        entry.serial = serial;
        entry.tag = miss_tag;
        entry.data = sector_data(serial, miss_tag, 0);
        entry.junk = 0;
        entry.channel = request.fill_channel;
        if (entry.channel < 0 && random_fill_channel)
          entry.channel = rand_below(2);
        if (request.fill_at >= 0) begin
          entry.hold = 0;
          entry.due = request.fill_at;
        end else begin
          entry.hold = request.fill_latency < 0;
          entry.due = cycle + request.fill_latency;
        end
        fill_pending.push_back(entry);
        misses_taken++;
      end
    end

    last_miss_pending = miss_valid && !miss_ready;
    last_miss_tag = miss_tag;
    last_miss_line = miss_line;
    last_miss_sector = miss_sector;
  endfunction

  function automatic void sample_fills();
    logic fill_valid[2];
    logic fill_ready[2];
    fill_valid[0] = fill0_valid;
    fill_valid[1] = fill1_valid;
    fill_ready[0] = fill0_ready;
    fill_ready[1] = fill1_ready;
    for (int channel = 0; channel < 2; channel++)
      if (fill_valid[channel] && fill_ready[channel]) begin
        fill_t entry;
        entry = fill_offer[channel];
        fill_offer_active[channel] = 0;
        if (entry.junk) begin
          junk_fills_taken++;
          last_junk_fill_cycle = cycle;
        end else begin
          model.fill(entry.serial, entry.data, cycle);
          tag_owner.delete(int'(entry.tag));
        end
      end
  endfunction

  function automatic void sample_returns();
    logic         valid[2];
    logic [4:0]   wave[2];
    logic [7:0]   dest[2];
    logic [31:0]  lanes[2];
    logic [255:0] data[2];
    logic         credit[2];
    int unsigned  serial[2];

    valid[0] = ret0_valid;
    wave[0]  = ret0_wave;
    dest[0]  = ret0_dest;
    lanes[0] = ret0_lanes;
    data[0]  = ret0_data;
    credit[0] = ret0_credit;
    valid[1] = ret1_valid;
    wave[1]  = ret1_wave;
    dest[1]  = ret1_dest;
    lanes[1] = ret1_lanes;
    data[1]  = ret1_data;
    credit[1] = ret1_credit;

    for (int port = 0; port < 2; port++)
      if (valid[port]) begin
        string message;
        message = model.check_return(port, wave[port], dest[port], lanes[port], data[port], cycle, serial[port]);
        if (message != "")
          fail(message);
        returns_total++;
        returns_port[port]++;
        credit_outstanding[port]++;
        if (credit_outstanding[port] > RET_CREDITS)
          fail($sformatf("port %0d returned with no credit left (%0d sectors not yet credited)", port,
                         credit_outstanding[port]));
        credit_due[port].push_back(cycle + rand_range(credit_delay_min, credit_delay_max));
      end
    if (valid[0] && valid[1] && model.is_returned(serial[0]) && model.is_returned(serial[1]) &&
        model.tag_of(serial[0]) >> 5 == model.tag_of(serial[1]) >> 5)
      fail($sformatf("both ports carry bank %0d in one cycle", model.tag_of(serial[0]) >> 5));

    for (int port = 0; port < 2; port++)
      if (credit[port] && credit_owed[port]) begin
        void'(credit_due[port].pop_front());
        credit_outstanding[port]--;
      end
  endfunction

  // STIMULUS HELPERS
  function automatic int unsigned offer_load(logic [4:0] wave, logic [45:0] line, logic [1:0] sector, bit acquire,
                                             int fill_latency, int fill_channel = -1, longint not_before = 0,
                                             logic [7:0] dest = 8'(rand32()), logic [31:0] lanes = rand32());
    request_t request;
    request.serial = next_serial++;
    request.wave = wave;
    request.line = line;
    request.sector = sector;
    request.dest = dest;
    request.lanes = lanes;
    request.acquire = acquire;
    request.fill_latency = fill_latency;
    request.fill_at = -1;
    request.fill_channel = fill_channel;
    request.not_before = not_before;
    requests[request.serial] = request;
    alloc_queue.push_back(request);
    return request.serial;
  endfunction

  // Move a held or pending fill to the given cycle. A load that has no miss
  // yet gets the cycle when its miss arrives.
  function automatic void fill_at(int unsigned serial, longint when, int channel = -1);
    bit found;
    found = 0;
    foreach (fill_pending[k])
      if (!fill_pending[k].junk && fill_pending[k].serial == serial) begin
        fill_pending[k].hold = 0;
        fill_pending[k].due = when;
        if (channel >= 0)
          fill_pending[k].channel = channel;
        found = 1;
      end
    if (!found && requests.exists(serial)) begin
      requests[serial].fill_at = when;
      if (channel >= 0)
        requests[serial].fill_channel = channel;
    end
  endfunction

  function automatic void fill_now(int unsigned serial, int channel = -1);
    fill_at(serial, cycle + 1, channel);
  endfunction

  function automatic void inject_fill(logic [7:0] tag, int channel, longint due = -1,
                                     int unsigned serial = 32'h7fff_fff0);
    fill_t entry;
    entry.serial = serial;
    entry.tag = tag;
    entry.data = sector_data(serial, tag, 1);
    entry.due = (due < 0) ? cycle + 1 : due;
    entry.channel = channel;
    entry.hold = 0;
    entry.junk = 1;
    fill_pending.push_back(entry);
  endfunction

  function automatic void default_traffic_settings();
    alloc_gap_percent = 0;
    miss_ready_mode = MISS_READY_RANDOM;
    miss_ready_percent = 70;
    credit_delay_min = 1;
    credit_delay_max = 4;
    credits_withheld = 0;
    port_withheld[0] = 0;
    port_withheld[1] = 0;
    surplus_credits = 0;
    random_fill_channel = 1;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(sample_tick);
  endtask

  task automatic wait_until_cycle(longint when);
    while (cycle < when)
      @(sample_tick);
  endtask

  task automatic wait_missed(int unsigned serial, int timeout = 200);
    int waited;
    waited = 0;
    while (!model.is_missed(serial)) begin
      @(sample_tick);
      if (++waited > timeout) begin
        fail($sformatf("load %0d: no miss within %0d cycles", serial, timeout));
        return;
      end
    end
  endtask

  task automatic wait_filled(int unsigned serial, int timeout = 200);
    int waited;
    waited = 0;
    while (!model.is_filled(serial)) begin
      @(sample_tick);
      if (++waited > timeout) begin
        fail($sformatf("load %0d: fill not taken within %0d cycles", serial, timeout));
        return;
      end
    end
  endtask

  task automatic wait_returned(int unsigned serial, int timeout = 200);
    int waited;
    waited = 0;
    while (!model.is_returned(serial)) begin
      @(sample_tick);
      if (++waited > timeout) begin
        fail($sformatf("load %0d: not returned within %0d cycles", serial, timeout));
        return;
      end
    end
  endtask

  // Cycles from the fill of an isolated load in the bank to its return.
  task automatic measure_fill_to_return(input int bank, output int latency);
    int unsigned load;
    load = offer_load(5'(bank), line_in_bank(bank), 2'd0, 0, 0);
    wait_returned(load, 100);
    latency = int'(model.return_cycle(load) - model.fill_cycle_of(load));
    wait_cycles(3);
  endtask

  // Wait for every credit to come home, then spend them all on loads of two
  // banks with the credits withheld.
  task automatic exhaust_credits(int bank_a, int bank_b);
    longint returned_before;
    int     waited;
    waited = 0;
    while (credit_outstanding[0] + credit_outstanding[1] > 0) begin
      @(sample_tick);
      if (++waited > 100) begin
        fail("credits not given back within 100 cycles");
        return;
      end
    end
    credits_withheld = 1;
    returned_before = returns_total;
    for (int k = 0; k < 2 * RET_CREDITS; k++)
      void'(offer_load(5'(1 + rand_below(6)), line_in_bank(k % 2 == 0 ? bank_a : bank_b), 2'd0, 0, 0));
    waited = 0;
    while (returns_total - returned_before < 2 * RET_CREDITS) begin
      @(sample_tick);
      if (++waited > 300) begin
        fail($sformatf("%0d sectors returned on the initial credits, expected %0d", returns_total - returned_before,
                       2 * RET_CREDITS));
        return;
      end
    end
  endtask

  // Withhold the credits and spend every one that the unit still holds on
  // plain loads of two banks. Nothing else may be on its way to the ports.
  task automatic spend_credits(int bank_a, int bank_b);
    int unsigned loads[$];
    credits_withheld = 1;
    for (int k = 0; k < 2 * RET_CREDITS - credit_outstanding[0] - credit_outstanding[1]; k++)
      loads.push_back(offer_load(5'(1 + rand_below(6)), line_in_bank(k % 2 == 0 ? bank_a : bank_b), 2'd0, 0, 0));
    foreach (loads[k])
      wait_returned(loads[k], 300);
    wait_cycles(2);
    if (credit_outstanding[0] + credit_outstanding[1] != 2 * RET_CREDITS)
      fail($sformatf("%0d credits still held after spending them", 2 * RET_CREDITS - credit_outstanding[0] -
                     credit_outstanding[1]));
  endtask

  function automatic bit traffic_idle();
    return alloc_queue.size() == 0 && !offer_active && model.pending() == 0 && !fill_offer_active[0] &&
           !fill_offer_active[1];
  endfunction

  task automatic wait_drained(int timeout);
    int waited;
    waited = 0;
    while (!traffic_idle()) begin
      @(sample_tick);
      if (++waited > timeout) begin
        fail($sformatf("traffic not drained within %0d cycles: %0d loads held, first %s", timeout, model.pending(),
                       model.first_unreturned()));
        return;
      end
    end
  endtask

  task automatic wait_until_drained_except(int held, int timeout);
    int waited;
    waited = 0;
    while (alloc_queue.size() > 0 || offer_active || model.pending() > held) begin
      @(sample_tick);
      if (++waited > timeout) begin
        fail($sformatf("traffic not drained within %0d cycles: %0d loads held, %0d expected", timeout,
                       model.pending(), held));
        return;
      end
    end
  endtask

  // APB MASTER
  // One process drives every access, so that the access sequence is built
  // once rather than at each call.
  bit          apb_request;
  bit          apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  bit          apb_request_immediate;
  logic [31:0] apb_result_data;
  bit          apb_result_error;
  bit          apb_result_aborted;
  int          apb_result_waits;
  event        apb_done;

  initial begin
    apb_request = 0;
    forever begin
      wait (apb_request);
      if (!apb_request_immediate)
        @(apb_drive_tick);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_data;
      @(apb_drive_tick);
      apb_penable = 1'b1;
      apb_result_waits = 0;
      apb_result_aborted = 0;
      forever begin
        @(apb_sample_tick);
        if (!apb_rst_n) begin
          apb_result_aborted = 1;
          break;
        end
        if (apb_pready)
          break;
        apb_result_waits++;
        if (apb_result_waits >= 12) begin
          fail($sformatf("APB %s of %03h not answered within 12 cycles", apb_request_write ? "write" : "read",
                         apb_request_address));
          apb_result_aborted = 1;
          break;
        end
      end
      apb_result_data = apb_prdata;
      apb_result_error = apb_pslverr;
      if (!apb_result_aborted && apb_result_error && !apb_request_write && apb_result_data !== 32'h0)
        fail($sformatf("APB read of %03h ended in error with prdata %h, expected zero", apb_request_address,
                       apb_result_data));
      @(apb_drive_tick);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = 12'(rand32());
      apb_pwdata = rand32();
      apb_request = 0;
      ->apb_done;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error, output bit aborted,
                            input bit immediate = 0, output int waits);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = write_data;
    apb_request_immediate = immediate;
    apb_request = 1;
    @(apb_done);
    read_data = apb_result_data;
    error = apb_result_error;
    aborted = apb_result_aborted;
    waits = apb_result_waits;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    bit error;
    bit aborted;
    int waits;
    apb_access(0, address, 32'h0, data, error, aborted, 0, waits);
    if (!aborted && error != expect_error)
      fail($sformatf("APB read of %03h: pslverr %b, expected %b", address, error, expect_error));
    if ((address == ADDR_ID || address == ADDR_PARAMS) && waits != 0)
      fail($sformatf("APB read of %03h took %0d wait cycles, expected none", address, waits));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0);
    bit          error;
    bit          aborted;
    int          waits;
    logic [31:0] unused;
    apb_access(1, address, data, unused, error, aborted, 0, waits);
    if (!aborted && error != expect_error)
      fail($sformatf("APB write of %03h: pslverr %b, expected %b", address, error, expect_error));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %03h reads %h, expected %h", what, address, data, expected));
  endtask

  function automatic logic [11:0] monitor_address(int bank, int word);
    return ADDR_MON_BASE + 12'(16 * bank + 4 * word);
  endfunction

  task automatic read_monitor(input int bank, output logic [31:0] count, output logic [31:0] sum,
                              output logic [31:0] maximum);
    reg_read(monitor_address(bank, 0), count);
    reg_read(monitor_address(bank, 1), sum);
    reg_read(monitor_address(bank, 2), maximum);
    if (maximum[31:8] !== 24'h0)
      fail($sformatf("MON_MAX[%0d] reads %h, bits 31:8 must be zero", bank, maximum));
  endtask

  // Every monitor must agree with the returns the model counted per bank.
  task automatic check_monitor(input int bank, output logic [31:0] count, output logic [31:0] sum,
                               output logic [31:0] maximum);
    read_monitor(bank, count, sum, maximum);
    if (count != model.bank_returned[bank])
      fail($sformatf("MON_COUNT[%0d] reads %0d, %0d sectors were returned from the bank", bank, count,
                     model.bank_returned[bank]));
    if (count != 0 && (maximum < 6 || sum < 6 * count || sum > maximum * count))
      fail($sformatf("monitor of bank %0d is inconsistent: count %0d sum %0d max %0d", bank, count, sum, maximum));
    if (count == 0 && (sum != 0 || maximum != 0))
      fail($sformatf("monitor of bank %0d: count 0 with sum %0d max %0d", bank, sum, maximum));
  endtask

  // RESETS
  task automatic initial_reset();
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    #0.1;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    clocks_running = 1;
    @(sample_tick);
    core_checks_enabled = 1;
    @(apb_sample_tick);
    apb_checks_enabled = 1;
    repeat (2) @(apb_drive_tick);
    apb_rst_n = 1'b1;
    wait_cycles(4);
    @(drive_tick);
    core_rst_n = 1'b1;
    repeat (10) @(apb_drive_tick);
  endtask

  // Assert the core reset at a random point of a cycle, away from the edge
  // and the sampling point, and release it at an input change.
  task automatic core_reset_pulse(int hold_cycles);
    @(drive_tick);
    #(period_ns * (0.05 + 0.6 * real'(rand_below(1000)) / 1000.0));
    core_rst_n = 1'b0;
    repeat (hold_cycles) @(drive_tick);
    core_rst_n = 1'b1;
  endtask

  // Pulse the core reset from start_ns to start_ns + width_ns after the
  // rising edge that opens pulse_cycle, with no edge inside the pulse. The
  // sampling point may miss such a pulse, so the reset is noted here. The L2
  // interface and the register file are reset with the core, so their valids
  // and credits drop with it.
  task automatic core_reset_short_pulse(longint pulse_cycle, real start_ns, real width_ns);
    wait_until_cycle(pulse_cycle - 1);
    if (cycle != pulse_cycle - 1)
      fail($sformatf("reset pulse planned for cycle %0d, already in cycle %0d", pulse_cycle, cycle));
    #(0.02 + start_ns);
    core_rst_n = 1'b0;
    fill0_valid = 1'b0;
    fill1_valid = 1'b0;
    ret0_credit = 1'b0;
    ret1_credit = 1'b0;
    credit_owed[0] = 0;
    credit_owed[1] = 0;
    if (!core_in_reset) begin
      core_in_reset = 1;
      core_resets_seen++;
      core_reset_flush();
    end
    #(width_ns);
    if (cycle != pulse_cycle)
      fail($sformatf("reset pulse of cycle %0d ends in cycle %0d", pulse_cycle, cycle));
    core_rst_n = 1'b1;
    core_in_reset = 0;
    core_release_cycle = cycle;
  endtask

  // ORDER TRIALS
  // The loads of a trial are queued with every credit out. One credit on
  // one port is then given back for each planned single grant, and credits
  // on both ports from the opening offset on. The single grants must go to
  // the planned loads in the planned cycles, and the next return must come
  // at the opening, or the trial has not reached the state it was written
  // for. A load marked settle is offered once the loads before it are
  // filled and released, so that it has no wait on them.
  typedef struct {
    int         bank;
    logic [4:0] wave;
    bit         acquire;
    bit         settle;
    int         fill_delay;
  } trial_load_t;

  task automatic order_trial(input trial_load_t loads[$], input int single_port, input int single_load[$],
                             input int single_offset[$], input int open_offset, input string what);
    int unsigned serial[$];
    int unsigned by_return[$];
    longint      start;
    longint      first;
    int          singles;

    foreach (loads[k]) begin
      if (loads[k].settle) begin
        foreach (serial[j])
          wait_filled(serial[j], 200);
        wait_cycles(8);
      end
      serial.push_back(offer_load(loads[k].wave, line_in_bank(loads[k].bank), 2'(k), loads[k].acquire,
                                  loads[k].fill_delay));
    end
    foreach (serial[k])
      wait_filled(serial[k], 200);
    wait_cycles(16);
    singles = single_offset.size();
    if (!credits_withheld || credit_outstanding[single_port] < singles + 2 ||
        credit_outstanding[1 - single_port] < 2) begin
      fail($sformatf("%s: credits not all out before the trial (%0d and %0d to give)", what, credit_outstanding[0],
                     credit_outstanding[1]));
      return;
    end

    start = cycle + 2;
    foreach (single_offset[k])
      credit_plan[single_port].push_back(start + single_offset[k]);
    for (int k = 0; k < 2; k++)
      for (int port = 0; port < 2; port++)
        credit_plan[port].push_back(start + open_offset + k);
    foreach (serial[k])
      wait_returned(serial[k], 100);
    wait_until_cycle(start + open_offset + 2);

    by_return = serial;
    by_return.sort() with (model.return_cycle(item));
    first = model.return_cycle(by_return[0]);
    for (int k = 0; k < singles; k++)
      if (by_return[k] != serial[single_load[k]] ||
          model.return_cycle(by_return[k]) != first + single_offset[k] - single_offset[0])
        fail($sformatf("%s: single grant %0d returned load %0d in cycle %0d, planned load %0d in cycle %0d", what, k,
                       by_return[k], model.return_cycle(by_return[k]), serial[single_load[k]],
                       first + single_offset[k] - single_offset[0]));
    if (model.return_cycle(by_return[singles]) != first + open_offset - single_offset[0])
      fail($sformatf("%s: first return after the single grants in cycle %0d, the opening is in cycle %0d", what,
                     model.return_cycle(by_return[singles]), first + open_offset - single_offset[0]));
  endtask

  // Partner of every entry in one round of a round-robin schedule, -1 for
  // the entry left unpaired. Over entry_count rounds every two entries meet
  // once.
  function automatic void pair_entries(int round, output int partner[32]);
    int player[32];
    int players;
    players = entry_count + entry_count % 2;
    for (int k = 0; k < players; k++)
      player[k] = k == 0 ? 0 : 1 + (k - 1 + round) % (players - 1);
    for (int k = 0; k < players / 2; k++) begin
      int first;
      int second;
      first = player[k];
      second = player[players - 1 - k];
      if (first < entry_count && second < entry_count) begin
        partner[first] = second;
        partner[second] = first;
      end else begin
        if (first < entry_count)
          partner[first] = -1;
        if (second < entry_count)
          partner[second] = -1;
      end
    end
  endfunction

  // TRAFFIC GENERATORS
  function automatic void queue_spread_traffic(int count, int acquire_percent, int same_line_percent,
                                               int latency_min, int latency_max, int bank_mask = 8'hff);
    logic [45:0] recent_line[32];
    bit          recent_valid[32];
    foreach (recent_valid[w])
      recent_valid[w] = 0;
    for (int k = 0; k < count; k++) begin
      int          wave;
      int          bank;
      logic [45:0] line;
      wave = rand_below(32);
      do
        bank = rand_below(8);
      while (!bank_mask[bank]);
      if (recent_valid[wave] && bank_mask[bank_of_line(recent_line[wave])] && chance(same_line_percent))
        line = recent_line[wave];
      else
        line = line_in_bank(bank);
      recent_line[wave] = line;
      recent_valid[wave] = 1;
      void'(offer_load(5'(wave), line, 2'(rand32()), chance(acquire_percent), rand_range(latency_min, latency_max)));
    end
  endfunction

  // TESTS

  // Sustained traffic. The pattern repeats every 64 loads (each bank eight
  // times, fill latency from a 64-entry table) and the window spans whole
  // periods, so loads in flight at its two ends cancel.
  task automatic test_workload();
    localparam int PERIOD = 64;
    localparam int LOADS  = 3200;
    localparam int WARMUP = 640;
    localparam int WINDOW = 2048;
    int          latency_table[PERIOD];
    logic [45:0] lines[LOADS];
    longint      window_start;
    longint      window_end;
    longint      returns_at_start;
    longint      stalls_at_start;
    longint      idle_at_start;
    longint      window_returns;
    real         rate;
    real         mean;
    logic [31:0] count;
    logic [31:0] sum;
    logic [31:0] maximum;

    miss_ready_mode = MISS_READY_HIGH;
    credit_delay_min = 1;
    credit_delay_max = 1;
    random_fill_channel = 0;
    foreach (latency_table[k])
      latency_table[k] = rand_range(12, 40);
    for (int k = 0; k < LOADS; k++) begin
      int  slot;
      int  bank;
      bit  acquire;
      slot = k % PERIOD;
      bank = (k + k / 8) % 8;
      acquire = slot == 7 || slot == 40;
      if (k >= 32 && (slot == 13 || slot == 45 || slot == 54))
        lines[k] = lines[k - 32];
      else
        lines[k] = line_in_bank(bank);
      void'(offer_load(5'(k % 32), lines[k], 2'(k), acquire, latency_table[slot]));
    end

    while (alloc_transfers == 0)
      @(sample_tick);
    window_start = cycle + WARMUP;
    window_end = window_start + WINDOW;
    wait_until_cycle(window_start - 1);
    returns_at_start = returns_total;
    stalls_at_start = alloc_stall_cycles;
    idle_at_start = alloc_idle_cycles;
    $display("FIGURE steady_start_ns %0.1f", $realtime);
    wait_until_cycle(window_end - 1);
    $display("FIGURE steady_end_ns %0.1f", $realtime);
    window_returns = returns_total - returns_at_start;
    if (alloc_idle_cycles != idle_at_start)
      fail($sformatf("the bench left allocation idle for %0d cycles of the window", alloc_idle_cycles - idle_at_start));
    rate = 1000.0 * real'(window_returns) / real'(WINDOW);
    $display("FIGURE sectors_per_kcycle %0.1f", rate);
    $display("FIGURE alloc_stall_cycles %0d", alloc_stall_cycles - stalls_at_start);

    wait_drained(1500);
    for (int bank = 0; bank < bank_count; bank++) begin
      check_monitor(bank, count, sum, maximum);
      mean = (count == 0) ? 0.0 : real'(sum) / real'(count);
      $display("FIGURE release_to_return_bank%0d_mean %0.2f", bank, mean);
      $display("FIGURE release_to_return_bank%0d_max %0d", bank, maximum);
      $display("FIGURE release_to_return_bank%0d_count %0d", bank, count);
    end
  endtask

  // Isolated loads and directed pairs with the ports free.
  task automatic test_uncontended();
    int          acquire_gap_max;
    int          same_line_gap_max;
    int          latency_max;
    int          latency_min;
    logic [31:0] count;
    logic [31:0] sum;
    logic [31:0] maximum;

    for (int round = 0; round < 2; round++)
      for (int bank = 0; bank < bank_count; bank++) begin
        int unsigned load;
        load = offer_load(5'(bank + 8 * round), line_in_bank(bank), 2'(bank), round == 1, 0);
        wait_returned(load, 100);
        wait_cycles(4);
      end

    acquire_gap_max = 0;
    for (int trial = 0; trial < bank_count; trial++) begin
      int unsigned acquire;
      int unsigned younger;
      int          gap;
      acquire = offer_load(5'(16 + trial), line_in_bank(trial), 2'd0, 1, -1);
      younger = offer_load(5'(16 + trial), line_in_bank((trial * 3 + trial / 4) % 8), 2'd1, 0, 0);
      wait_filled(younger, 100);
      wait_cycles(10);
      fill_now(acquire);
      wait_returned(acquire, 100);
      wait_returned(younger, 100);
      gap = int'(model.return_cycle(younger) - model.return_cycle(acquire));
      if (gap > acquire_gap_max)
        acquire_gap_max = gap;
      if (gap > 5)
        fail($sformatf("acquire %0d to younger load %0d: return gap %0d cycles, limit 5", acquire, younger, gap));
      wait_cycles(4);
    end

    same_line_gap_max = 0;
    for (int bank = 0; bank < bank_count; bank++) begin
      int unsigned first;
      int unsigned second;
      logic [45:0] line;
      int          gap;
      line = line_in_bank(bank);
      first = offer_load(5'(24 + bank), line, 2'd2, 0, -1);
      second = offer_load(5'(24 + bank), line, 2'd3, 0, 0);
      wait_filled(second, 100);
      wait_cycles(10);
      fill_now(first);
      wait_returned(first, 100);
      wait_returned(second, 100);
      gap = int'(model.return_cycle(second) - model.return_cycle(first));
      if (gap > same_line_gap_max)
        same_line_gap_max = gap;
      if (gap > 1)
        fail($sformatf("same-line loads %0d and %0d: return gap %0d cycles, limit 1", first, second, gap));
      wait_cycles(4);
    end

    wait_drained(200);
    latency_max = 0;
    latency_min = 255;
    for (int bank = 0; bank < bank_count; bank++) begin
      check_monitor(bank, count, sum, maximum);
      if (count == 0)
        fail($sformatf("bank %0d returned nothing in the uncontended run", bank));
      else if (maximum != 6 || sum != 6 * count)
        fail($sformatf("bank %0d: release to return max %0d, mean %0.2f, expected exactly 6", bank, maximum,
                       real'(sum) / real'(count)));
      if (int'(maximum) > latency_max)
        latency_max = maximum;
      if (int'(maximum) < latency_min)
        latency_min = maximum;
    end
    $display("FIGURE release_to_return_max %0d", latency_max);
    $display("FIGURE release_to_return_spread %0d", latency_max - latency_min);
    $display("FIGURE acquire_return_gap_max %0d", acquire_gap_max);
    $display("FIGURE same_line_return_gap_max %0d", same_line_gap_max);
  endtask

  // A same-line load allocated around its predecessor's release, then the
  // freed entry reused by a third same-line load while the second waits.
  task automatic test_same_line();
    for (int offset = -6; offset <= 10; offset++) begin
      int unsigned first;
      int unsigned second;
      int unsigned third;
      logic [45:0] line;
      int          bank;
      longint      fill_cycle;
      logic [7:0]  first_tag;
      logic [7:0]  second_tag;
      logic [7:0]  third_tag;
      bank = (offset + 8) % 8;
      line = line_in_bank(bank);
      first = offer_load(5'd3, line, 2'd0, 0, -1);
      wait_missed(first, 100);
      wait_cycles(3);
      fill_cycle = cycle + 2;
      fill_at(first, fill_cycle, 0);
      second = offer_load(5'd3, line, 2'd1, 0, -1, -1, fill_cycle + offset);
      wait_returned(first, 100);
      wait_missed(second, 100);
      wait_cycles(4);
      third = offer_load(5'd3, line, 2'd2, 0, 0);
      wait_filled(third, 100);
      first_tag = model.tag_of(first);
      second_tag = model.tag_of(second);
      third_tag = model.tag_of(third);
      if (first_tag[4:0] != 5'd0)
        fail($sformatf("load %0d took entry %0d of an idle bank, expected 0", first, first_tag[4:0]));
      if (second_tag != first_tag && third_tag != first_tag)
        fail($sformatf("load %0d took entry %0d, expected the lowest free entry %0d", third, third_tag[4:0],
                       first_tag[4:0]));
      wait_cycles(6);
      if (model.is_returned(third))
        fail($sformatf("load %0d returned before older same-line load %0d", third, second));
      fill_now(second);
      wait_filled(second, 100);
      wait_returned(second, 30);
      wait_returned(third, 30);
      wait_cycles(2);
    end

    // The same meeting with the second load filled at once and nothing
    // else offered, so it must return on its own. Its column bit on the
    // released entry, set as the pick clears that column, would hold it for
    // good. The idle bank's lowest entry is then reused by a third load of
    // the line.
    for (int offset = -6; offset <= 10; offset++) begin
      int unsigned first;
      int unsigned second;
      int unsigned third;
      logic [45:0] line;
      longint      fill_cycle;
      logic [7:0]  third_tag;
      line = line_in_bank((offset + 13) % 8);
      first = offer_load(5'd4, line, 2'd0, 0, -1);
      wait_missed(first, 100);
      wait_cycles(3);
      fill_cycle = cycle + 2;
      fill_at(first, fill_cycle, 1);
      second = offer_load(5'd4, line, 2'd1, 0, 0, -1, fill_cycle + offset);
      wait_returned(first, 100);
      wait_returned(second, 40);
      wait_cycles(6);
      third = offer_load(5'd4, line, 2'd2, 0, 0);
      wait_returned(third, 40);
      third_tag = model.tag_of(third);
      if (third_tag[4:0] != 5'd0)
        fail($sformatf("load %0d took entry %0d of an idle bank, expected 0", third, third_tag[4:0]));
      wait_cycles(2);
    end

    // same-line chain filled youngest first
    for (int bank = 0; bank < bank_count; bank += 3) begin
      int unsigned chain[6];
      logic [45:0] line;
      line = line_in_bank(bank);
      for (int k = 0; k < $size(chain); k++)
        chain[k] = offer_load(5'd7, line, 2'(k), 0, -1);
      wait_missed(chain[5], 100);
      for (int k = 5; k >= 1; k--) begin
        fill_now(chain[k]);
        wait_cycles(1);
      end
      wait_filled(chain[1], 100);
      wait_cycles(8);
      fill_now(chain[0]);
      for (int k = 0; k < $size(chain); k++)
        wait_returned(chain[k], 100);
      for (int k = 1; k < 6; k++)
        if (model.return_cycle(chain[k]) - model.return_cycle(chain[k - 1]) > 1)
          fail($sformatf("same-line chain: load %0d returned %0d cycles after load %0d, limit 1", chain[k],
                         model.return_cycle(chain[k]) - model.return_cycle(chain[k - 1]), chain[k - 1]));
    end

    // Every pair of entries of every bank as a same-line pair, the older
    // one in the lower entry, in the rounds of a round-robin schedule. The
    // younger load of each pair is filled first and must wait.
    wait_drained(300);
    wait_cycles(6);
    miss_ready_mode = MISS_READY_HIGH;
    for (int round = 0; round < entry_count; round++) begin
      int          partner[32];
      int unsigned loads[8][32];
      int unsigned last_younger;
      pair_entries(round, partner);
      for (int bank = 0; bank < bank_count; bank++) begin
        logic [45:0] pair_line[32];
        logic [4:0]  pair_wave[32];
        for (int entry = 0; entry < entry_count; entry++) begin
          pair_line[entry] = line_in_bank(bank);
          pair_wave[entry] = 5'(rand32());
        end
        for (int entry = 0; entry < entry_count; entry++) begin
          int owner;
          owner = (partner[entry] >= 0 && partner[entry] < entry) ? partner[entry] : entry;
          loads[bank][entry] = offer_load(pair_wave[owner], pair_line[owner], 2'(entry), 0, -1);
        end
      end
      wait_missed(loads[bank_count - 1][entry_count - 1], 600);
      for (int bank = 0; bank < bank_count; bank++)
        for (int entry = 0; entry < entry_count; entry++) begin
          logic [7:0] tag;
          tag = model.tag_of(loads[bank][entry]);
          if (tag[4:0] != 5'(entry))
            fail($sformatf("load %0d took entry %0d of bank %0d, expected %0d", loads[bank][entry], tag[4:0], bank, entry));
          if (partner[entry] < entry) begin
            fill_now(loads[bank][entry]);
            last_younger = loads[bank][entry];
          end
        end
      wait_filled(last_younger, 300);
      wait_cycles(12);
      for (int bank = 0; bank < bank_count; bank++)
        for (int entry = 0; entry < entry_count; entry++)
          if (partner[entry] > entry)
            fill_now(loads[bank][entry]);
      wait_drained(400);
      wait_cycles(4);
    end

    // The same schedule with the older load of each pair in the higher
    // entry. Each bank is allocated in entry order, with placeholders in the
    // lower entries of the pairs and in the unpaired one. The lower
    // placeholders are then filled, and the younger loads take the entries
    // that they free.
    for (int round = 0; round < entry_count; round++) begin
      int          partner[32];
      int unsigned loads[8][32];
      logic [45:0] pair_line[8][32];
      logic [4:0]  pair_wave[8][32];
      pair_entries(round, partner);
      for (int entry = 0; entry < entry_count; entry++)
        for (int bank = 0; bank < bank_count; bank++) begin
          if (partner[entry] > entry) begin
            loads[bank][entry] = offer_load(5'(rand32()), line_in_bank(bank), 2'd0, 0, -1);
          end else if (partner[entry] >= 0) begin
            pair_line[bank][entry] = line_in_bank(bank);
            pair_wave[bank][entry] = 5'(rand32());
            loads[bank][entry] = offer_load(pair_wave[bank][entry], pair_line[bank][entry], 2'(entry), 0, -1);
          end else begin
            loads[bank][entry] = offer_load(5'(rand32()), line_in_bank(bank), 2'd0, 0, -1);
          end
        end
      wait_missed(loads[bank_count - 1][entry_count - 1], 600);
      for (int entry = 0; entry < entry_count; entry++)
        for (int bank = 0; bank < bank_count; bank++)
          if (partner[entry] > entry)
            fill_now(loads[bank][entry]);
      for (int entry = 0; entry < entry_count; entry++)
        for (int bank = 0; bank < bank_count; bank++)
          if (partner[entry] > entry)
            wait_returned(loads[bank][entry], 300);
      wait_cycles(4);
      for (int bank = 0; bank < bank_count; bank++)
        for (int entry = 0; entry < entry_count; entry++)
          if (partner[entry] > entry)
            loads[bank][entry] = offer_load(pair_wave[bank][partner[entry]], pair_line[bank][partner[entry]],
                                            2'(entry), 0, -1);
      for (int bank = 0; bank < bank_count; bank++)
        for (int entry = 0; entry < entry_count; entry++) begin
          logic [7:0] tag;
          wait_missed(loads[bank][entry], 300);
          tag = model.tag_of(loads[bank][entry]);
          if (tag[4:0] != 5'(entry))
            fail($sformatf("load %0d took entry %0d of bank %0d, expected %0d", loads[bank][entry], tag[4:0], bank,
                           entry));
          if (partner[entry] > entry)
            fill_now(loads[bank][entry]);
        end
      wait_cycles(12);
      for (int bank = 0; bank < bank_count; bank++)
        for (int entry = 0; entry < entry_count; entry++)
          if (partner[entry] < entry)
            fill_now(loads[bank][entry]);
      wait_drained(400);
      wait_cycles(4);
    end

    // Same-line pairs in neighbouring entries with the older load in the
    // higher entry. Placeholders take every entry and are freed from the
    // top one at a time, so that each new load takes the entry just freed.
    // The second round shifts the pairs by one entry.
    for (int round = 0; round < 2; round++) begin
      int unsigned holders[8][32];
      int unsigned loads[8][32];
      logic [45:0] pair_line[8];
      logic [4:0]  pair_wave[8];
      for (int entry = 0; entry < entry_count; entry++)
        for (int bank = 0; bank < bank_count; bank++)
          holders[bank][entry] = offer_load(5'(rand32()), line_in_bank(bank), 2'd0, 0, -1);
      wait_missed(holders[bank_count - 1][entry_count - 1], 600);
      for (int rank = 0; rank < entry_count; rank++) begin
        for (int bank = 0; bank < bank_count; bank++)
          fill_now(holders[bank][entry_count - 1 - rank]);
        for (int bank = 0; bank < bank_count; bank++)
          wait_returned(holders[bank][entry_count - 1 - rank], 100);
        wait_cycles(3);
        for (int bank = 0; bank < bank_count; bank++) begin
          if ((rank + round) % 2 == 0 || rank == 0) begin
            pair_line[bank] = line_in_bank(bank);
            pair_wave[bank] = 5'(rand32());
          end
          loads[bank][rank] = offer_load(pair_wave[bank], pair_line[bank], 2'(rank), 0, -1);
        end
        wait_missed(loads[bank_count - 1][rank], 100);
        for (int bank = 0; bank < bank_count; bank++) begin
          logic [7:0] tag;
          tag = model.tag_of(loads[bank][rank]);
          if (tag[4:0] != 5'(entry_count - 1 - rank))
            fail($sformatf("load %0d took entry %0d of bank %0d, expected the only free entry %0d", loads[bank][rank],
                           tag[4:0], bank, entry_count - 1 - rank));
        end
      end
      for (int rank = 1; rank < entry_count; rank++)
        if ((rank + round) % 2 == 1)
          for (int bank = 0; bank < bank_count; bank++)
            fill_now(loads[bank][rank]);
      wait_cycles(entry_count * bank_count / 4 + 15);
      for (int rank = 0; rank < entry_count; rank++)
        if ((rank + round) % 2 == 0 || rank == 0)
          for (int bank = 0; bank < bank_count; bank++)
            fill_now(loads[bank][rank]);
      wait_drained(400);
      wait_cycles(4);
    end
    default_traffic_settings();

    // random same-line traffic on a few lines
    queue_spread_traffic(200, 5, 70, 1, 30);
  endtask

  task automatic test_acquire_order();
    int isolated[8];

    for (int bank = 0; bank < bank_count; bank++)
      measure_fill_to_return(bank, isolated[bank]);

    // Older plain load filled around a younger acquire's release, in
    // another bank. A release vector that decrements a zero wait count
    // would hold it for good.
    for (int offset = -4; offset <= 10; offset++) begin
      int unsigned older;
      int unsigned acquire;
      longint      fill_cycle;
      int          bank;
      bank = (offset + 12) % 8;
      older = offer_load(5'd5, line_in_bank(bank), 2'd0, 0, -1);
      acquire = offer_load(5'd5, line_in_bank((offset + 15) % 8), 2'd1, 1, -1);
      wait_missed(acquire, 100);
      fill_cycle = cycle + 2;
      fill_at(acquire, fill_cycle);
      fill_at(older, fill_cycle + offset);
      wait_returned(acquire, 100);
      wait_returned(older, 100);
      if (model.return_cycle(older) - model.fill_cycle_of(older) > isolated[bank])
        fail($sformatf("older load %0d returned %0d cycles after its fill, an isolated load of bank %0d takes %0d",
                       older, model.return_cycle(older) - model.fill_cycle_of(older), bank, isolated[bank]));
    end

    // Acquire and a younger plain load of its wave to the same line, the
    // younger one allocated at every offset around the acquire's release.
    begin
      int low_offset;
      int high_offset;
      low_offset = 1000;
      high_offset = -1000;
      for (int offset = -6; offset <= 10; offset++) begin
        int unsigned acquire;
        int unsigned younger;
        longint      fill_cycle;
        logic [45:0] line;
        int          meeting;
        line = line_in_bank((offset + 16) % 8);
        acquire = offer_load(5'd11, line, 2'd0, 1, -1);
        wait_missed(acquire, 100);
        fill_cycle = cycle + 8;
        fill_at(acquire, fill_cycle);
        younger = offer_load(5'd11, line, 2'd1, 0, 0, -1, fill_cycle + offset);
        wait_returned(acquire, 100);
        wait_returned(younger, 100);
        if (model.return_cycle(younger) <= model.return_cycle(acquire))
          fail($sformatf("same-line load %0d returned in cycle %0d, not after its older acquire %0d (cycle %0d)",
                         younger, model.return_cycle(younger), acquire, model.return_cycle(acquire)));
        meeting = int'(model.loads[younger].alloc_cycle - (model.return_cycle(acquire) - 6));
        if (meeting < low_offset)
          low_offset = meeting;
        if (meeting > high_offset)
          high_offset = meeting;
      end
      $display("same-line load allocated from %0d to %0d cycles after its acquire's release", low_offset, high_offset);
      if (low_offset > -8 || high_offset < 4)
        fail($sformatf("the allocation sweep covered %0d to %0d cycles around the release, expected -8 to 4",
                       low_offset, high_offset));
    end

    // older plain loads in every bank, filled after the acquire has returned
    for (int variant = 0; variant < 2; variant++) begin
      int unsigned older[8];
      int unsigned acquire;
      logic [4:0]  wave;
      wave = 5'(13 + 5 * variant);
      for (int bank = 0; bank < bank_count; bank++)
        older[bank] = offer_load(wave, line_in_bank(bank), 2'd0, 0, -1);
      acquire = offer_load(wave, line_in_bank(3 * variant), 2'd1, 1, 0);
      wait_returned(acquire, 100);
      wait_cycles(10);
      for (int bank = 0; bank < bank_count; bank++)
        fill_now(older[bank]);
      for (int bank = 0; bank < bank_count; bank++)
        wait_returned(older[bank], 60);
    end

    // younger load allocated around an acquire's release
    for (int offset = -4; offset <= 10; offset++) begin
      int unsigned acquire;
      int unsigned younger;
      longint      fill_cycle;
      acquire = offer_load(5'd6, line_in_bank((offset + 8) % 8), 2'd0, 1, -1);
      wait_missed(acquire, 100);
      fill_cycle = cycle + 2;
      fill_at(acquire, fill_cycle);
      younger = offer_load(5'd6, line_in_bank((offset + 11) % 8), 2'd1, 0, 0, -1, fill_cycle + offset);
      wait_returned(acquire, 100);
      wait_returned(younger, 100);
    end

    // Old plain load held while nine, then seventeen, younger acquires of
    // its wave are allocated, filled and returned, at most seven of them
    // ungranted at any time. Nine and seventeen are one and two wraps of a
    // 4-bit acquire count behind seven in flight.
    for (int round = 0; round < 2; round++) begin
      int unsigned old_load;
      int unsigned batch[$];
      int unsigned younger;
      int          passed;
      int          latency;
      passed = 0;
      old_load = offer_load(5'd9, line_in_bank(0), 2'd0, 0, -1);
      while (passed < (round == 0 ? 9 : 17)) begin
        batch.delete();
        for (int k = 0; k < 7 && passed < (round == 0 ? 9 : 17); k++) begin
          batch.push_back(offer_load(5'd9, line_in_bank(rand_below(8)), 2'(k), 1, rand_range(1, 12)));
          passed++;
        end
        foreach (batch[k])
          wait_returned(batch[k], 200);
      end
      younger = offer_load(5'd9, line_in_bank(3), 2'd1, 0, 0);
      wait_returned(younger, 100);
      wait_cycles(4);
      fill_now(old_load);
      wait_filled(old_load, 100);
      wait_returned(old_load, 30);
      latency = int'(model.return_cycle(old_load) - model.fill_cycle_of(old_load));
      if (latency > isolated[0])
        fail($sformatf("old load %0d returned %0d cycles after its fill behind %0d acquires, an isolated load takes %0d",
                       old_load, latency, passed, isolated[0]));
    end

    // An eighth ungranted acquire of a wave waits at allocation.
    begin
      int unsigned acquires[8];
      for (int k = 0; k < bank_count; k++)
        acquires[k] = offer_load(5'd12, line_in_bank(k), 2'd0, 1, -1);
      wait_missed(acquires[6], 100);
      wait_cycles(40);
      if (model.is_missed(acquires[7]))
        fail("an eighth ungranted acquire of one wave was allocated");
      fill_now(acquires[0]);
      wait_returned(acquires[0], 100);
      wait_missed(acquires[7], 100);
      for (int k = 0; k < bank_count; k++)
        fill_now(acquires[k]);
    end

    // Grants that a younger load must not count. Its older acquires and a
    // decoy are queued with every credit out, each held back until the
    // one before it is granted, so that one credit on one port grants
    // exactly the planned entry. The decoy is an acquire of another wave,
    // or one or two of the load's own acquires. When both ports open, the
    // load is at its bank's head or behind an entry granted in the last
    // cycle, and the recent grants leave it exactly one acquire short.
    // Every trial runs with the load's wave 0, where the idle port's empty
    // grant also reads wave 0, and again with a random wave. The decoy's
    // wave differs from it in one bit.
    wait_drained(300);
    spend_credits(1, 6);
    for (int younger_bank = 0; younger_bank < bank_count; younger_bank++)
      for (int port = 0; port < 2; port++)
        for (int trial = 0; trial < 28; trial++) begin
          int          pattern;
          trial_load_t loads[$];
          int          single_load[$];
          int          single_offset[$];
          int          opening;
          int          pool[$];
          int          banks[3];
          logic [4:0]  own;
          logic [4:0]  foreign;
          for (int bank = 0; bank < bank_count; bank++)
            if (bank != younger_bank)
              pool.push_back(bank);
          for (int k = 0; k < 3; k++) begin
            int pick;
            pick = rand_below(pool.size());
            banks[k] = pool[pick];
            pool.delete(pick);
          end
          pattern = trial / 2;
          own = trial % 2 == 0 ? 5'd0 : 5'(7 + rand_below(25));
          foreign = own ^ (5'd1 << rand_below(5));
          single_load = '{0};
          single_offset = '{0};
          // bank, wave, acquire, settle, fill delay
          case (pattern)
            0, 1, 2: begin
              loads = '{'{banks[0], foreign, 1, 0, 0}, '{banks[1], foreign, 0, 1, 0}, '{banks[1], own, 1, 0, 3},
                        '{younger_bank, own, 0, 0, 0}};
              opening = pattern + 1;
            end
            3: begin
              loads = '{'{younger_bank, foreign, 1, 0, 0}, '{banks[1], foreign, 0, 1, 0}, '{banks[1], own, 1, 0, 3},
                        '{younger_bank, own, 0, 0, 0}};
              opening = 1;
            end
            4, 5: begin
              loads = '{'{banks[0], foreign, 1, 0, 0}, '{banks[1], foreign, 0, 1, 0},
                        '{younger_bank, foreign, 0, 0, 0}, '{banks[1], own, 1, 0, 3}, '{younger_bank, own, 0, 0, 0}};
              opening = pattern - 3;
            end
            6: begin
              loads = '{'{younger_bank, own, 1, 0, 0}, '{banks[1], own, 1, 0, 0}, '{younger_bank, own, 0, 0, 0}};
              opening = 1;
            end
            7, 8, 9: begin
              loads = '{'{banks[0], own, 1, 0, 0}, '{banks[1], own, 1, 0, 0}, '{younger_bank, own, 0, 0, 0}};
              opening = pattern - 6;
            end
            10: begin
              loads = '{'{banks[0], own, 1, 0, 0}, '{younger_bank, own, 1, 0, 0}, '{banks[1], own, 1, 0, 0},
                        '{younger_bank, own, 0, 0, 0}};
              single_load = '{0, 1};
              single_offset = '{0, 1};
              opening = 2;
            end
            default: begin
              loads = '{'{banks[0], own, 1, 0, 0}, '{banks[2], own, 1, 0, 0}, '{banks[1], own, 1, 0, 0},
                        '{younger_bank, own, 0, 0, 0}};
              single_load = '{0, 1};
              single_offset = pattern == 13 ? '{0, 2} : '{0, 1};
              opening = pattern == 11 ? 2 : 3;
            end
          endcase
          order_trial(loads, port, single_load, single_offset, opening,
                      $sformatf("order trial %0d, younger load of wave %0d in bank %0d, single grants on port %0d",
                                pattern, own, younger_bank, port));
          spend_credits((younger_bank + 3) % 8, (younger_bank + 5) % 8);
        end
    credits_withheld = 0;
    wait_drained(200);

    // Younger loads behind four to seven ungranted acquires of their wave,
    // so that every bit of the ahead count is set in some round. The
    // acquires use one half of the banks and the younger loads the other,
    // then the halves swap. Held placeholders move the younger loads up one
    // entry a round.
    for (int half = 0; half < 2; half++) begin
      int unsigned holders[$];
      for (int round = 0; round < entry_count; round++) begin
        int unsigned younger[$];
        int          acquires;
        logic [4:0]  wave;
        acquires = 4 + round % 4;
        wave = 5'(8 + (round + 7 * half) % 24);
        spend_credits(4 * (1 - half), 4 * (1 - half) + 1);
        for (int k = 0; k < acquires; k++)
          void'(offer_load(wave, line_in_bank(4 * (1 - half) + k % 4), 2'(k), 1, 0));
        for (int bank = 4 * half; bank < 4 * half + 4; bank++)
          younger.push_back(offer_load(wave, line_in_bank(bank), 2'd3, 0, 0));
        foreach (younger[k]) begin
          logic [7:0] tag;
          wait_filled(younger[k], 200);
          tag = model.tag_of(younger[k]);
          if (tag[4:0] != 5'(round))
            fail($sformatf("load %0d took entry %0d of bank %0d, expected %0d", younger[k], tag[4:0], tag[7:5], round));
        end
        wait_cycles(16);
        credits_withheld = 0;
        wait_until_drained_except(holders.size(), 300);
        for (int bank = 0; bank < bank_count; bank++)
          holders.push_back(offer_load(5'(rand32()), line_in_bank(bank), 2'd0, 0, -1));
        wait_missed(holders[holders.size() - 1], 200);
      end
      foreach (holders[k])
        fill_now(holders[k]);
      wait_drained(600);
    end

    queue_spread_traffic(300, 25, 30, 1, 40);
  endtask

  // Five banks fill their queues against withheld credits, then an acquire
  // is released in an idle bank and two younger loads of its wave wait in
  // two other idle banks. Each of those three banks returns one sector, so
  // its monitor sum is that sector's release-to-return latency and gives its
  // release cycle.
  task automatic test_contention();
    int worst;
    worst = 0;
    for (int trial = 0; trial < 2; trial++) begin
      int          acquire_bank;
      int          younger_bank[2];
      int unsigned acquire;
      int unsigned younger[2];
      int          credit_free_returns;
      logic [31:0] count;
      logic [31:0] sum;
      logic [31:0] maximum;
      longint      acquire_release;

      acquire_bank = trial == 0 ? 0 : 5;
      younger_bank[0] = trial == 0 ? 3 : 2;
      younger_bank[1] = trial == 0 ? 6 : 7;
      reg_write(monitor_address(acquire_bank, 0), 32'h0);
      reg_write(monitor_address(younger_bank[0], 0), 32'h0);
      reg_write(monitor_address(younger_bank[1], 0), 32'h0);

      wait_cycles(5);
      credits_withheld = 1;
      credit_free_returns = int'(returns_total);
      for (int bank = 0; bank < bank_count; bank++)
        if (bank != acquire_bank && bank != younger_bank[0] && bank != younger_bank[1])
          for (int k = 0; k < bank_count; k++)
            void'(offer_load(5'(1 + rand_below(6)), line_in_bank(bank), 2'(k), 0, 0));
      wait_cycles(80);
      if (int'(returns_total) - credit_free_returns != 2 * RET_CREDITS)
        fail($sformatf("%0d sectors returned on the initial credits, expected %0d",
                       int'(returns_total) - credit_free_returns, 2 * RET_CREDITS));

      acquire = offer_load(5'd0, line_in_bank(acquire_bank), 2'd0, 1, -1);
      younger[0] = offer_load(5'd0, line_in_bank(younger_bank[0]), 2'd1, 0, 0);
      younger[1] = offer_load(5'd0, line_in_bank(younger_bank[1]), 2'd2, 0, 0);
      wait_filled(younger[1], 100);
      wait_cycles(10);
      fill_now(acquire);
      wait_filled(acquire, 100);
      wait_cycles(30);
      credits_withheld = 0;
      wait_drained(400);

      read_monitor(acquire_bank, count, sum, maximum);
      if (count != 1)
        fail($sformatf("bank %0d returned %0d sectors, expected only the acquire", acquire_bank, count));
      acquire_release = model.return_cycle(acquire) - longint'(sum);
      for (int k = 0; k < 2; k++) begin
        longint younger_release;
        longint distance;
        read_monitor(younger_bank[k], count, sum, maximum);
        if (count != 1)
          fail($sformatf("bank %0d returned %0d sectors, expected one", younger_bank[k], count));
        younger_release = model.return_cycle(younger[k]) - longint'(sum);
        distance = younger_release - acquire_release;
        $display("acquire %0d released in cycle %0d, younger load %0d in bank %0d released in cycle %0d",
                 acquire, acquire_release, younger[k], younger_bank[k], younger_release);
        if (distance < 1 || distance > 5)
          fail($sformatf("younger load %0d released %0d cycles after its acquire %0d, expected 1 to 5",
                         younger[k], distance, acquire));
        if (distance > worst)
          worst = int'(distance);
      end
    end

    // Now the younger load shares its bank with older released sectors of
    // other waves, held there with every credit spent. Three of them fill the
    // output queue, so the load can only go in the cycle of the bank's first
    // pop, which the planned credits move from cycle 3 to cycle 8 of the
    // acquire's release. A pop from cycle 4 on must take the load with it in
    // that very cycle. With fewer held sectors the queue has room and the
    // load must go within five cycles. Each monitor is read with one sector
    // in it, and a pop is three cycles before its return.
    begin
      int  held_count[7] = '{3, 3, 3, 3, 2, 1, 0};
      int  credit_lead[7] = '{3, 4, 5, 8, 6, 6, 6};
      bit  pop_seen[9];
      for (int trial = 0; trial < 7; trial++) begin
        int          acquire_bank;
        int          younger_bank;
        int          spend_bank[$];
        int unsigned held[$];
        int unsigned acquire;
        int unsigned younger;
        logic [4:0]  wave;
        longint      acquire_fill;
        longint      acquire_release;
        longint      younger_release;
        longint      first_pop;
        longint      distance;
        longint      pop_distance;
        logic [31:0] count;
        logic [31:0] sum;
        logic [31:0] maximum;

        acquire_bank = (2 * trial + 1) % 8;
        younger_bank = (acquire_bank + 1 + trial) % 8;
        for (int bank = 0; bank < bank_count; bank++)
          if (bank != acquire_bank && bank != younger_bank)
            spend_bank.push_back(bank);
        wave = 5'(24 + trial);

        // credits out, queue loaded
        exhaust_credits(spend_bank[0], spend_bank[1]);
        reg_write(monitor_address(acquire_bank, 0), 32'h0);
        for (int k = 0; k < held_count[trial]; k++)
          held.push_back(offer_load(5'(1 + k), line_in_bank(younger_bank), 2'(k), 0, 0));
        acquire = offer_load(wave, line_in_bank(acquire_bank), 2'd0, 1, -1);
        younger = offer_load(wave, line_in_bank(younger_bank), 2'd1, 0, 0);
        foreach (held[k])
          wait_filled(held[k], 100);
        wait_filled(younger, 100);
        wait_cycles(10);

        // Give back exactly one credit for the acquire and each held sector,
        // so that the younger load stays in its bank until its monitor has
        // been cleared.
        fill_now(acquire);
        wait_filled(acquire, 100);
        acquire_fill = model.fill_cycle_of(acquire);
        for (int k = 0; k <= held_count[trial]; k++)
          credit_plan[k % 2].push_back(acquire_fill + credit_lead[trial] + k / 2);
        wait_returned(acquire, 100);
        foreach (held[k])
          wait_returned(held[k], 100);
        wait_cycles(10);
        if (model.is_returned(younger))
          fail($sformatf("load %0d returned on a credit given back for an older sector", younger));

        // younger load out
        reg_write(monitor_address(younger_bank, 0), 32'h0);
        credits_withheld = 0;
        wait_returned(younger, 300);
        wait_drained(300);

        // release cycles from the monitors
        read_monitor(acquire_bank, count, sum, maximum);
        if (count != 1)
          fail($sformatf("bank %0d returned %0d sectors, expected only the acquire", acquire_bank, count));
        acquire_release = model.return_cycle(acquire) - longint'(sum);
        read_monitor(younger_bank, count, sum, maximum);
        if (count != 1 || sum >= 255)
          fail($sformatf("bank %0d monitor after the younger load: count %0d sum %0d, expected one unsaturated sector",
                         younger_bank, count, sum));
        younger_release = model.return_cycle(younger) - longint'(sum);
        distance = younger_release - acquire_release;
        first_pop = -1;
        foreach (held[k])
          if (first_pop < 0 || model.return_cycle(held[k]) - 3 < first_pop)
            first_pop = model.return_cycle(held[k]) - 3;
        pop_distance = first_pop - acquire_release;
        if (held.size() > 0)
          $display("acquire %0d released in cycle %0d, younger load %0d in bank %0d (%0d held) released in cycle %0d, first pop of the bank in cycle %0d",
                   acquire, acquire_release, younger, younger_bank, held.size(), younger_release, first_pop);
        else
          $display("acquire %0d released in cycle %0d, younger load %0d in bank %0d (none held) released in cycle %0d",
                   acquire, acquire_release, younger, younger_bank, younger_release);

        // checks
        if (held_count[trial] == 3 && pop_distance >= 4) begin
          if (distance != pop_distance)
            fail($sformatf("younger load %0d released in cycle %0d of its acquire %0d's release, the first pop of its full bank in cycle %0d",
                           younger, distance, acquire, pop_distance));
          if (pop_distance < 9)
            pop_seen[pop_distance] = 1;
        end else begin
          if (distance < 1 || distance > 5)
            fail($sformatf("younger load %0d released %0d cycles after its acquire %0d behind %0d held sectors, expected 1 to 5",
                           younger, distance, acquire, held_count[trial]));
          if (held_count[trial] < 3 && distance > worst)
            worst = int'(distance);
        end
      end
      if (!pop_seen[4] || !pop_seen[5])
        fail("no first pop of a full bank fell in cycle 4 and in cycle 5 of an acquire's release");
    end
    $display("FIGURE contended_acquire_release_gap_max %0d", worst);

    // With the credits used up, seven acquires of a wave are released in
    // seven banks, the last behind two sectors of another wave, and three
    // younger loads per bank become ready behind them, so that every stage
    // holds loads with nonzero ahead counts. When credits come back the
    // acquires must still go first and in order. Held placeholders, three
    // more per bank each trial, move the younger loads up through the entries.
    begin
      int unsigned holders[$];
      for (int trial = 0; 3 * trial + 6 <= entry_count; trial++) begin
        int unsigned acquires[$];
        int unsigned blockers[$];
        int unsigned younger[$];
        longint      returned_before;
        logic [4:0]  wave;
        wave = 5'(20 + trial % 4);
        if (trial > 0)
          for (int k = 0; k < 3; k++)
            for (int bank = 0; bank < bank_count; bank++)
              holders.push_back(offer_load(5'(rand32()), line_in_bank(bank), 2'd3, 0, -1));
        wait_cycles(5);
        credits_withheld = 1;
        returned_before = returns_total;
        for (int k = 0; k < 2 * RET_CREDITS; k++)
          void'(offer_load(5'(1 + rand_below(6)), line_in_bank(k % 8), 2'd0, 0, 0));
        while (returns_total - returned_before < 2 * RET_CREDITS && alloc_queue.size() + model.pending() > 0)
          @(sample_tick);
        wait_cycles(10);
        if (returns_total - returned_before != 2 * RET_CREDITS)
          fail($sformatf("%0d sectors returned on the initial credits, expected %0d", returns_total - returned_before,
                         2 * RET_CREDITS));
        for (int k = 0; k < 2; k++)
          blockers.push_back(offer_load(5'(1 + rand_below(6)), line_in_bank((trial + 6) % 8), 2'(k), 0, -1));
        for (int k = 0; k < 7; k++)
          acquires.push_back(offer_load(wave, line_in_bank((trial + k) % 8), 2'd2, 1, -1));
        for (int k = 0; k < 3; k++)
          for (int bank = 0; bank < bank_count; bank++)
            younger.push_back(offer_load(wave, line_in_bank(bank), 2'd1, 0, 0));
        wait_filled(younger[younger.size() - 1], 300);
        for (int k = 0; k < blockers.size(); k++)
          fill_now(blockers[k]);
        wait_cycles(8);
        for (int k = 0; k < acquires.size(); k++)
          fill_now(acquires[k]);
        wait_cycles(50);
        credits_withheld = 0;
        wait_until_drained_except(holders.size(), 400);
      end
      for (int k = 0; k < holders.size(); k++)
        fill_now(holders[k]);
      wait_drained(600);
    end

    // A younger load reaches its queue head, or the entry behind the head,
    // while its acquire waits behind two sectors of another bank. Plain
    // loads of its wave and an acquire of another wave are granted around
    // it. Credits come back on one port or both, so that those grants land
    // on either port. The younger load must not be granted before its
    // acquire, and with two acquires it waits for both.
    for (int trial = 0; trial < 24; trial++) begin
      int          younger_bank;
      int          acquire_bank;
      int          other_bank;
      int          credit_port;
      bit          behind;
      bit          two_acquires;
      int unsigned acquires[2];
      int unsigned younger;
      int unsigned last;
      logic [4:0]  wave;
      younger_bank = trial % 8;
      acquire_bank = (younger_bank + 1 + trial / 8) % 8;
      other_bank = (acquire_bank + 1 + rand_below(6)) % 8;
      if (other_bank == younger_bank)
        other_bank = (other_bank + 1) % 8;
      if (other_bank == acquire_bank)
        other_bank = (other_bank + 1) % 8;
      credit_port = trial % 3;
      behind = (trial / 3) % 2;
      two_acquires = trial % 4 == 3;
      wave = 5'(24 + trial % 8);

      exhaust_credits(3, 7);
      void'(offer_load(wave, line_in_bank(other_bank), 2'd0, 0, 0));
      void'(offer_load(wave, line_in_bank(other_bank), 2'd1, 0, 0));
      void'(offer_load(5'(16 + trial % 4), line_in_bank(other_bank), 2'd2, 1, 0));
      void'(offer_load(5'(2), line_in_bank(acquire_bank), 2'd0, 0, 0));
      void'(offer_load(5'(3), line_in_bank(acquire_bank), 2'd1, 0, 0));
      acquires[0] = offer_load(wave, line_in_bank(acquire_bank), 2'd2, 1, 0);
      acquires[1] = two_acquires ? offer_load(wave, line_in_bank(acquire_bank), 2'd3, 1, 0) : 0;
      if (behind)
        void'(offer_load(5'(4), line_in_bank(younger_bank), 2'd0, 0, 0));
      younger = offer_load(wave, line_in_bank(younger_bank), 2'd1, 0, 0);
      wait_filled(younger, 200);
      wait_cycles(20);

      port_withheld[0] = credit_port == 1;
      port_withheld[1] = credit_port == 0;
      credits_withheld = 0;
      last = two_acquires ? acquires[1] : acquires[0];
      wait_returned(younger, 300);
      if (model.is_returned(younger) && model.return_cycle(younger) <= model.return_cycle(last))
        fail($sformatf("load %0d returned in cycle %0d, not after its older acquire %0d (cycle %0d)", younger,
                       model.return_cycle(younger), last, model.return_cycle(last)));
      port_withheld[0] = 0;
      port_withheld[1] = 0;
      wait_drained(400);
    end

    // The same wait with a younger load in every bank other than the
    // acquire's, moved up one entry each round by a held placeholder per
    // bank, so that the ahead count is read from every entry.
    begin
      int unsigned holders[$];
      for (int round = 0; round + 4 <= entry_count; round++) begin
        int          acquire_bank;
        int          other_bank;
        int unsigned acquire;
        int unsigned younger[8];
        logic [4:0]  wave;
        acquire_bank = (round * 3) % 8;
        other_bank = (acquire_bank + 1 + round % 7) % 8;
        wave = 5'(24 + round % 8);
        exhaust_credits(acquire_bank, other_bank);
        void'(offer_load(wave, line_in_bank(other_bank), 2'd0, 0, 0));
        void'(offer_load(5'(16 + round % 4), line_in_bank(other_bank), 2'd1, 1, 0));
        void'(offer_load(5'(2), line_in_bank(acquire_bank), 2'd0, 0, 0));
        void'(offer_load(5'(3), line_in_bank(acquire_bank), 2'd1, 0, 0));
        acquire = offer_load(wave, line_in_bank(acquire_bank), 2'd2, 1, 0);
        for (int bank = 0; bank < bank_count; bank++)
          if (bank != acquire_bank)
            younger[bank] = offer_load(wave, line_in_bank(bank), 2'd3, 0, 0);
        wait_cycles(30);
        port_withheld[0] = round % 3 == 1;
        port_withheld[1] = round % 3 == 2;
        credits_withheld = 0;
        for (int bank = 0; bank < bank_count; bank++)
          if (bank != acquire_bank) begin
            wait_returned(younger[bank], 300);
            if (model.is_returned(younger[bank]) && model.return_cycle(younger[bank]) <= model.return_cycle(acquire))
              fail($sformatf("load %0d in bank %0d returned in cycle %0d, not after its older acquire %0d (cycle %0d)",
                             younger[bank], bank, model.return_cycle(younger[bank]), acquire,
                             model.return_cycle(acquire)));
          end
        port_withheld[0] = 0;
        port_withheld[1] = 0;
        wait_until_drained_except(holders.size(), 400);
        for (int bank = 0; bank < bank_count; bank++)
          holders.push_back(offer_load(5'(rand32()), line_in_bank(bank), 2'd3, 0, -1));
        wait_missed(holders[holders.size() - 1], 200);
      end
      foreach (holders[k])
        fill_now(holders[k]);
      wait_drained(600);
    end

    // Monitors with sectors waiting in the queues. A ready load with queue
    // room is released a fixed number of cycles after its fill, measured
    // here on isolated loads, so every latency is known from the port. The
    // second pass shifts every wait by one cycle, so that sectors move down
    // the queue at both odd and even ages.
    for (int variant = 0; variant < 2; variant++) begin
      int          release_delay[8];
      int unsigned queued[8][3];
      logic [31:0] count;
      logic [31:0] sum;
      logic [31:0] maximum;
      for (int bank = 0; bank < bank_count; bank++) begin
        int unsigned load;
        load = offer_load(5'(bank), line_in_bank(bank), 2'd0, 0, 0);
        wait_returned(load, 100);
        release_delay[bank] = int'(model.return_cycle(load) - 6 - model.fill_cycle_of(load));
        wait_cycles(3);
      end
      wait_cycles(5);
      credits_withheld = 1;
      for (int k = 0; k < 2 * RET_CREDITS; k++)
        void'(offer_load(5'(8 + rand_below(8)), line_in_bank(k % 8), 2'd0, 0, 0));
      wait_cycles(60);
      for (int bank = 0; bank < bank_count; bank++)
        reg_write(monitor_address(bank, 0), 32'h0);
      for (int slot = 0; slot < 3; slot++)
        for (int bank = 0; bank < bank_count; bank++)
          queued[bank][slot] = offer_load(5'(16 + slot), line_in_bank(bank), 2'(slot), 0, -1, 0);
      wait_missed(queued[7][2], 200);
      for (int slot = 0; slot < 3; slot++) begin
        for (int bank = 0; bank < bank_count; bank++)
          fill_now(queued[bank][slot], 0);
        wait_cycles(7);
      end
      wait_cycles(10 + variant + 2 * rand_below(5));
      credits_withheld = 0;
      wait_drained(200);
      for (int bank = 0; bank < bank_count; bank++) begin
        longint expected_sum;
        longint expected_max;
        expected_sum = 0;
        expected_max = 0;
        for (int slot = 0; slot < 3; slot++) begin
          longint latency;
          latency = model.return_cycle(queued[bank][slot]) - model.fill_cycle_of(queued[bank][slot]) -
                    release_delay[bank];
          expected_sum += latency;
          if (latency > expected_max)
            expected_max = latency;
        end
        read_monitor(bank, count, sum, maximum);
        if (count != 3 || longint'(sum) != expected_sum || longint'(maximum) != expected_max)
          fail($sformatf("bank %0d monitor with queued sectors: count %0d sum %0d max %0d, expected 3, %0d, %0d",
                         bank, count, sum, maximum, expected_sum, expected_max));
      end
    end

    // latency saturation at 255
    begin
      int unsigned held;
      logic [31:0] count;
      logic [31:0] sum;
      logic [31:0] maximum;
      exhaust_credits(1, 6);
      reg_write(monitor_address(3, 0), 32'h0);
      held = offer_load(5'd9, line_in_bank(3), 2'd1, 0, 0);
      wait_filled(held, 100);
      wait_cycles(270);
      if (model.is_returned(held))
        fail($sformatf("load %0d returned with no credit left", held));
      credits_withheld = 0;
      wait_drained(200);
      read_monitor(3, count, sum, maximum);
      if (count != 1 || sum != 255 || maximum != 255)
        fail($sformatf("bank 3 monitor after a sector waited %0d cycles: count %0d sum %0d max %0d, expected 1, 255, 255",
                       model.return_cycle(held) - model.fill_cycle_of(held), count, sum, maximum));
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    int unsigned first_load;
    longint      returned_before;

    // idle reset, with APB reads during it
    reg_write(ADDR_PARITY_INJECT, 32'h0000_0081);
    first_load = offer_load(5'd1, line_in_bank(4), 2'd0, 0, 0, -1, cycle + 2);
    fork
      core_reset_pulse(100);
      begin
        wait_cycles(2);
        reg_expect(ADDR_ID, ID_VALUE, "ID during a core reset");
        reg_read(ADDR_STATUS, data, 1);
      end
    join
    wait_returned(first_load, 100);
    repeat (10) @(apb_drive_tick);
    reg_expect(ADDR_PARITY_INJECT, 32'h0, "PARITY_INJECT after an idle core reset");
    wait_drained(100);

    for (int round = 0; round < 3; round++) begin
      // mid-traffic reset
      credit_delay_min = 1;
      credit_delay_max = 6;
      random_fill_channel = 1;
      miss_ready_mode = MISS_READY_RANDOM;
      miss_ready_percent = 80;
      reg_write(ADDR_PARITY_INJECT, 32'h0000_0001 << round);
      queue_spread_traffic(400, 10, 20, 2, 30);
      wait_cycles(150 + rand_below(100));
      if (model.pending() < 10)
        fail($sformatf("only %0d loads in flight at the core reset", model.pending()));
      // credits held back so that every bank has sectors queued at the reset
      credits_withheld = 1;
      wait_cycles(40);
      alloc_queue.delete();
      first_load = offer_load(5'd2, line_in_bank(round), 2'd1, 0, 0);
      core_reset_pulse(round == 1 ? 1 : 2 + rand_below(6));
      credits_withheld = 0;
      wait_returned(first_load, 100);
      repeat (10) @(apb_drive_tick);
      reg_expect(ADDR_PARITY_INJECT, 32'h0, "PARITY_INJECT after a core reset");
      reg_expect(ADDR_STATUS, 32'h0, "STATUS after a core reset");

      // With no credit given back, exactly 2 x RET_CREDITS sectors must go out.
      wait_drained(200);
      default_traffic_settings();
      wait_cycles(5);
      credits_withheld = 1;
      returned_before = returns_total;
      for (int k = 0; k < 2 * RET_CREDITS + 6; k++)
        void'(offer_load(5'(k), line_in_bank(k % 8), 2'd0, 0, 0));
      wait_cycles(80);
      if (returns_total - returned_before != 2 * RET_CREDITS)
        fail($sformatf("after a core reset %0d sectors returned with no credit given back, expected %0d",
                       returns_total - returned_before, 2 * RET_CREDITS));
      credits_withheld = 0;
      wait_drained(300);
    end
    reg_expect(ADDR_ID, ID_VALUE, "ID after core resets");
  endtask

  // Core reset pulses shorter than a cycle, while sectors wait for the ports
  // and an acquire is being released. Across the rounds the release moves
  // from two cycles before the pulse's cycle to two cycles after it, the
  // credits come back up to three cycles before the pulse, and the pulse
  // moves across the cycle.
  task automatic test_reset_pulse();
    localparam int ROUNDS = 12;
    int latency;
    int release_delay;

    // fill to release in an idle bank
    measure_fill_to_return(0, latency);
    release_delay = latency - 6;
    $display("fill to release %0d cycles in an idle bank", release_delay);
    if (release_delay < 3)
      fail($sformatf("fill to return %0d cycles leaves no room to place the pulse", latency));

    for (int round = 0; round < ROUNDS; round++) begin
      logic [4:0]  wave;
      int          acquire_bank;
      int          slip;
      int          lead;
      int          held;
      int          waited;
      real         start_ns;
      real         width_ns;
      longint      fill_cycle;
      longint      pulse_cycle;
      int unsigned acquire;
      int unsigned queued[$];
      int unsigned younger[$];
      int unsigned first_load;
      int unsigned fresh_acquire;
      int unsigned fresh_younger;

      wave = 5'(7 * round + 3);
      acquire_bank = (3 * round + 1) % 8;
      slip = round % 5 - 2;
      lead = (round + round / 5) % 4;
      start_ns = period_ns * (0.03 + 0.8 * (real'((5 * round) % ROUNDS) + real'(rand_below(1000)) / 1000.0) /
                              real'(ROUNDS));
      width_ns = 0.05 + (period_ns - 0.09 - start_ns) * real'(rand_below(1000)) / 1000.0;

      default_traffic_settings();
      miss_ready_mode = MISS_READY_HIGH;
      wait_drained(300);
      waited = 0;
      while (credit_outstanding[0] + credit_outstanding[1] > 0) begin
        @(sample_tick);
        if (++waited > 100) begin
          fail("credits not given back within 100 cycles");
          break;
        end
      end
      credits_withheld = 1;

      // sectors queued in the other banks, older loads of the wave among them
      for (int k = 0; k < 2 * RET_CREDITS + 28; k++) begin
        int bank;
        bank = (acquire_bank + 1 + k % 7) % 8;
        queued.push_back(offer_load(chance(25) ? wave : 5'(rand_below(32)), line_in_bank(bank), 2'(rand32()), 0,
                                    rand_range(1, 12)));
      end

      // the acquire, held, and younger loads of its wave behind it
      acquire = offer_load(wave, line_in_bank(acquire_bank), 2'(rand32()), 1, -1);
      for (int k = 0; k < 4; k++)
        younger.push_back(offer_load(wave, line_in_bank((acquire_bank + 2 * k) % 8), 2'(rand32()), 0,
                                     rand_range(1, 6)));
      foreach (queued[k])
        wait_filled(queued[k], 300);
      foreach (younger[k])
        wait_filled(younger[k], 300);
      wait_missed(acquire, 300);
      wait_cycles(10);

      held = 0;
      foreach (queued[k])
        if (!model.is_returned(queued[k]))
          held++;
      if (held < 16)
        fail($sformatf("round %0d: only %0d sectors wait for the ports", round, held));

      // acquire fill and pulse placement
      fill_cycle = cycle + 8;
      fill_at(acquire, fill_cycle);
      pulse_cycle = fill_cycle + release_delay - slip;
      wait_until_cycle(pulse_cycle - 1 - lead);
      credits_withheld = 0;

      // loads offered from the first cycle after the pulse
      first_load = offer_load(wave, line_in_bank(round % 8), 2'(rand32()), 0, 0, -1, pulse_cycle + 1);
      fresh_acquire = offer_load(wave, line_in_bank(acquire_bank), 2'(rand32()), 1, -1);
      fresh_younger = offer_load(wave, line_in_bank((acquire_bank + 4) % 8), 2'(rand32()), 0, 0);

      wait_until_cycle(pulse_cycle - 1);
      if (model.fill_cycle_of(acquire) != fill_cycle)
        fail($sformatf("round %0d: acquire %0d filled in cycle %0d, planned for %0d", round, acquire,
                       model.fill_cycle_of(acquire), fill_cycle));
      $display("reset pulse %0d: %0.3f to %0.3f ns into cycle %0d, acquire of wave %0d in bank %0d release %0d cycles from the pulse, credits back %0d cycles ahead, %0d sectors held",
               round, start_ns, start_ns + width_ns, pulse_cycle, wave, acquire_bank, slip, lead, held);
      core_reset_short_pulse(pulse_cycle, start_ns, width_ns);

      // the wave again, youngest filled first
      wait_filled(fresh_younger, 100);
      wait_cycles(8);
      fill_now(fresh_acquire);
      wait_returned(first_load, 100);
      wait_returned(fresh_acquire, 100);
      wait_returned(fresh_younger, 100);

      // every wave, an acquire between an older and a younger load
      for (int w = 0; w < 32; w++) begin
        void'(offer_load(5'(w), line_in_bank((w + 5) % 8), 2'd0, 0, rand_range(20, 40)));
        void'(offer_load(5'(w), line_in_bank(w % 8), 2'd1, 1, rand_range(10, 30)));
        void'(offer_load(5'(w), line_in_bank((w + 3) % 8), 2'd2, 0, rand_range(1, 5)));
      end
      wait_drained(600);
    end
  endtask

  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] count;
    logic [31:0] sum;
    logic [31:0] maximum;
    logic [11:0] unmapped[6];
    int unsigned held;
    int unsigned free_tag;

    // reset values
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_PARAMS, PARAMS_VALUE, "PARAMS");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS reset value");
    reg_expect(ADDR_PARITY_INJECT, 32'h0, "PARITY_INJECT reset value");
    for (int bank = 0; bank < bank_count; bank++)
      for (int word = 0; word < 3; word++)
        reg_expect(monitor_address(bank, word), 32'h0, "monitor reset value");

    // unmapped addresses and read-only registers
    unmapped = '{12'h010, 12'h0fc, 12'h10c, 12'h180, 12'h800, 12'hffc};
    foreach (unmapped[k]) begin
      reg_read(unmapped[k], data, 1);
      reg_write(unmapped[k], 32'hffff_ffff, 1);
    end
    reg_write(ADDR_ID, 32'h0, 1);
    reg_write(ADDR_PARAMS, 32'h0, 1);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_expect(ADDR_PARAMS, PARAMS_VALUE, "PARAMS after a write");
    reg_expect(12'h003, ID_VALUE, "ID at byte address 3");

    // PARITY_INJECT read and write, byte offset ignored
    reg_write(ADDR_PARITY_INJECT, 32'h0000_00a5);
    reg_expect(ADDR_PARITY_INJECT, 32'h0000_00a5, "PARITY_INJECT");
    reg_write(ADDR_PARITY_INJECT | 12'h2, 32'h0000_005a);
    reg_expect(ADDR_PARITY_INJECT, 32'h0000_005a, "PARITY_INJECT written at byte offset 2");
    reg_write(ADDR_PARITY_INJECT, 32'h0);

    // monitors after traffic in every bank, then cleared bank by bank
    queue_spread_traffic(120, 10, 10, 2, 20);
    wait_drained(1000);
    for (int bank = 0; bank < bank_count; bank++)
      check_monitor(bank, count, sum, maximum);
    read_monitor(2, count, sum, maximum);
    reg_write(monitor_address(2, 1), 32'h0, 1);
    reg_write(monitor_address(2, 2), 32'h0, 1);
    reg_expect(monitor_address(2, 1), sum, "MON_SUM[2] after a write");
    reg_expect(monitor_address(2, 2), maximum, "MON_MAX[2] after a write");
    for (int bank = 1; bank < bank_count; bank += 3) begin
      reg_write(monitor_address(bank, 0), rand32());
      model.bank_returned[bank] = 0;
    end
    for (int bank = 0; bank < bank_count; bank++)
      check_monitor(bank, count, sum, maximum);

    // STATUS fill error, write one to clear, first-error fields held
    free_tag = {3'd6, 5'd19};
    inject_fill(8'(free_tag), 0);
    wait_cycles(20);
    reg_expect(ADDR_STATUS, 32'h0001_1362, "STATUS after a fill to a free entry");
    reg_write(ADDR_STATUS, 32'h0000_0001);
    reg_expect(ADDR_STATUS, 32'h0001_1362, "STATUS after writing 1 to a clear bit");
    reg_write(ADDR_STATUS, 32'hffff_fffc);
    reg_expect(ADDR_STATUS, 32'h0001_1362, "STATUS after writing its read-only fields");
    reg_write(ADDR_STATUS, 32'h0000_0002);
    reg_expect(ADDR_STATUS, 32'h0001_1360, "STATUS after clearing the fill error");
    inject_fill({3'd1, 5'd4}, 1);
    wait_cycles(20);
    reg_expect(ADDR_STATUS, 32'h0001_0412, "STATUS after a second fill error");
    reg_write(ADDR_STATUS, 32'h0000_0003);

    // APB reset alone in mid-traffic
    queue_spread_traffic(60, 10, 10, 2, 20, 8'h80);
    wait_drained(800);
    read_monitor(7, count, sum, maximum);
    if (count == 0)
      fail("bank 7 returned nothing before the APB reset");
    inject_fill({3'd7, 5'd2}, 0);
    wait_cycles(20);
    reg_write(ADDR_PARITY_INJECT, 32'h0000_0080);
    reg_expect(ADDR_STATUS, 32'h0001_0272, "STATUS before the APB reset");
    credit_delay_max = 5;
    random_fill_channel = 1;
    queue_spread_traffic(500, 10, 20, 2, 30, 8'h7f);
    wait_cycles(200);
    if (model.pending() < 10)
      fail($sformatf("only %0d loads in flight at the APB reset", model.pending()));
    begin
      bit   error;
      bit   aborted;
      int   waits;
      logic [31:0] read_data;
      fork
        begin
          @(apb_drive_tick);
          #(1.0 + 7.0 * real'(rand_below(1000)) / 1000.0);
          apb_rst_n = 1'b0;
        end
        apb_access(1, ADDR_PARITY_INJECT, 32'h0000_00ff, read_data, error, aborted, 0, waits);
      join
      repeat (3) @(apb_drive_tick);
      apb_rst_n = 1'b1;
      apb_access(0, ADDR_ID, 32'h0, read_data, error, aborted, 1, waits);
      if (aborted || error || read_data !== ID_VALUE)
        fail($sformatf("ID read in the first cycle after an APB reset: data %h error %b", read_data, error));
    end
    reg_expect(ADDR_PARITY_INJECT, 32'h0, "PARITY_INJECT after an APB reset");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after an APB reset");
    read_monitor(7, count, sum, maximum);
    if (count != 0 || sum != 0 || maximum != 0)
      fail($sformatf("bank 7 monitor after an APB reset: count %0d sum %0d max %0d", count, sum, maximum));
    wait_drained(2000);
    default_traffic_settings();

    // Accesses met by a short core reset, its start swept across the APB
    // setup and access phases. Whatever the outcome, nothing may stay in
    // flight, so PARITY_INJECT must read its reset value once the core side
    // is ready again, and the next write must take effect.
    for (int trial = 0; trial < 12; trial++) begin
      bit          error;
      bit          aborted;
      int          waits;
      logic [31:0] read_data;
      bit          write;
      write = trial % 2 == 0;
      reg_write(ADDR_PARITY_INJECT, 32'h0000_003c);
      fork
        begin
          // Never at the APB drive point itself. A reset that falls after a
          // zero delay can miss the asynchronous clear of a synchronizer in
          // the netlist simulation.
          @(apb_drive_tick);
          #(0.3 + 1.7 * real'(trial));
          core_rst_n = 1'b0;
          #(trial % 3 == 0 ? 10.0 : period_ns * 1.5);
          @(drive_tick);
          core_rst_n = 1'b1;
        end
        apb_access(write, ADDR_PARITY_INJECT, 32'h0000_005a, read_data, error, aborted, 0, waits);
      join
      if (!write && !error && read_data !== 32'h0000_003c)
        fail($sformatf("read met by a core reset: prdata %h without error, expected 0000003c", read_data));
      repeat (10) @(apb_drive_tick);
      reg_expect(ADDR_PARITY_INJECT, 32'h0, "PARITY_INJECT after an access met by a core reset");
      reg_write(ADDR_PARITY_INJECT, 32'h0000_0011);
      reg_expect(ADDR_PARITY_INJECT, 32'h0000_0011, "PARITY_INJECT written after a core reset");
    end

    // accesses in the first APB cycle after a core reset ends
    for (int trial = 0; trial < 2; trial++) begin
      bit          error;
      bit          aborted;
      int          waits;
      logic [31:0] read_data;
      reg_write(ADDR_PARITY_INJECT, 32'h0000_0022);
      core_reset_pulse(20);
      apb_access(trial, trial ? ADDR_PARITY_INJECT : ADDR_ID, 32'h0000_0044, read_data, error, aborted, 0, waits);
      if (trial == 0 && (error || read_data !== ID_VALUE))
        fail($sformatf("ID read in the first APB cycle after a core reset: data %h error %b", read_data, error));
      repeat (10) @(apb_drive_tick);
      reg_expect(ADDR_PARITY_INJECT, (trial && !error) ? 32'h0000_0044 : 32'h0,
                 "PARITY_INJECT after an access in the first cycle after a core reset");
    end
    reg_write(ADDR_PARITY_INJECT, 32'h0);
    held = offer_load(5'd4, line_in_bank(5), 2'd0, 0, 0);
    wait_returned(held, 100);
  endtask

  task automatic test_errors();
    logic [31:0] expected;
    int unsigned waiting;
    int unsigned blocked;

    // parity injection bank by bank
    expected = 32'h0;
    for (int bank = 0; bank < bank_count; bank++) begin
      int unsigned victim;
      int unsigned clean;
      logic [7:0]  tag;
      reg_write(ADDR_PARITY_INJECT, 32'h1 << bank);
      clean = offer_load(5'(bank), line_in_bank((bank + 4) % 8), 2'd0, 0, 0);
      wait_returned(clean, 100);
      wait_cycles(10);
      reg_expect(ADDR_STATUS, expected & ~32'h1, "STATUS after a load in a bank without injection");
      victim = offer_load(5'(bank), line_in_bank(bank), 2'd1, 0, 0);
      wait_returned(victim, 100);
      tag = model.tag_of(victim);
      wait_cycles(10);
      expected = {15'h0, 1'b0, 3'h0, tag[4:0], 1'b0, tag[7:5], 4'b0001};
      reg_expect(ADDR_STATUS, expected, $sformatf("STATUS after a parity error in bank %0d", bank));
      reg_write(ADDR_PARITY_INJECT, 32'h0);
      reg_write(ADDR_STATUS, 32'h0000_0001);
      reg_expect(ADDR_STATUS, expected & ~32'h1, "STATUS after clearing the parity error");
    end

    // Fill to a free entry. The load next allocated there must still wait
    // for its own fill.
    inject_fill({3'd3, 5'd0}, 1);
    wait_cycles(20);
    reg_expect(ADDR_STATUS, 32'h0001_0032, "STATUS after a fill to a free entry");
    reg_write(ADDR_STATUS, 32'h0000_0002);
    waiting = offer_load(5'd8, line_in_bank(3), 2'd0, 0, 40);
    wait_returned(waiting, 200);

    // fill to an entry number beyond the bank's entries
    if (ENTRIES < 32) begin
      inject_fill({3'd5, 5'(ENTRIES)}, 0);
      wait_cycles(20);
      reg_expect(ADDR_STATUS, {15'h0, 1'b1, 3'h0, 5'(ENTRIES), 8'h52}, "STATUS after a fill to an entry beyond ENTRIES");
      reg_write(ADDR_STATUS, 32'h0000_0002);
    end

    // fill to an entry already filled and waiting on an older same-line load
    begin
      logic [45:0] line;
      logic [7:0]  tag;
      line = line_in_bank(2);
      waiting = offer_load(5'd8, line, 2'd0, 0, -1);
      blocked = offer_load(5'd8, line, 2'd1, 0, 0);
      wait_filled(blocked, 100);
      tag = model.tag_of(blocked);
      inject_fill(tag, 0);
      wait_cycles(20);
      expected = {15'h0, 1'b1, 3'h0, tag[4:0], 1'b0, tag[7:5], 4'b0010};
      reg_expect(ADDR_STATUS, expected, "STATUS after a second fill for one entry");
      fill_now(waiting);
      wait_returned(blocked, 100);
      reg_write(ADDR_STATUS, 32'h0000_0002);
    end

    // both kinds, the first one named
    reg_write(ADDR_PARITY_INJECT, 32'h0000_0010);
    begin
      int unsigned victim;
      logic [7:0]  tag;
      victim = offer_load(5'd9, line_in_bank(4), 2'd3, 0, 0);
      wait_returned(victim, 100);
      tag = model.tag_of(victim);
      wait_cycles(10);
      inject_fill({3'd0, 5'd7}, 0);
      wait_cycles(20);
      expected = {15'h0, 1'b0, 3'h0, tag[4:0], 1'b0, tag[7:5], 4'b0011};
      reg_expect(ADDR_STATUS, expected, "STATUS after a parity error then a fill error");
    end
    reg_write(ADDR_PARITY_INJECT, 32'h0);
    reg_write(ADDR_STATUS, 32'h0000_0003);
    reg_expect(ADDR_STATUS, expected & ~32'h3, "STATUS after clearing both errors");

    // Two fills for one tag meet on one bank. After a core reset channel 0
    // is written first, then the channel that waited, so the kept data
    // alternates between the channels.
    core_reset_pulse(3);
    repeat (10) @(apb_drive_tick);
    for (int meeting = 0; meeting < 3; meeting++) begin
      int unsigned load;
      int          winner;
      logic [7:0]  tag;
      longint      fill_cycle;
      winner = meeting % 2;
      load = offer_load(5'd10, line_in_bank(6), 2'(meeting), 0, -1);
      wait_missed(load, 100);
      tag = model.tag_of(load);
      wait_cycles(3);
      fill_cycle = cycle + 2;
      fill_at(load, fill_cycle, winner);
      inject_fill(tag, 1 - winner, fill_cycle);
      wait_returned(load, 100);
      if (model.fill_cycle_of(load) != last_junk_fill_cycle)
        fail($sformatf("the two fills for tag %02h were taken in cycles %0d and %0d, not together", tag,
                       model.fill_cycle_of(load), last_junk_fill_cycle));
      if (meeting == 0)
        expected = {15'h0, 1'b1, 3'h0, tag[4:0], 1'b0, tag[7:5], 4'b0010};
      wait_cycles(4);
    end
    reg_expect(ADDR_STATUS, expected, "STATUS after two fills for one tag");
  endtask

  // Every entry of every bank in use at once. The loads of a bank take its
  // entries in age order, or, with permute set, in a random order made by
  // freeing the entries of placeholder loads one at a time. Line modes: 0
  // distinct lines, 1 one line per bank, 2 lines shared in pairs. With
  // check_age set the ports are blocked while every load is filled, so that
  // each bank, once its queue has drained, releases strictly oldest first.
  task automatic full_bank_round(bit permute, int line_mode, bit invert, bit check_age);
    int unsigned loads[8][32];
    int          entry_of_rank[8][32];
    int          fill_order[$];
    bit          plugged[8][32];
    int          early_returns[8];

    for (int bank = 0; bank < bank_count; bank++) begin
      for (int rank = 0; rank < entry_count; rank++)
        entry_of_rank[bank][rank] = rank;
      if (permute)
        for (int rank = entry_count - 1; rank > 0; rank--) begin
          int other;
          int swap;
          other = rand_below(rank + 1);
          swap = entry_of_rank[bank][rank];
          entry_of_rank[bank][rank] = entry_of_rank[bank][other];
          entry_of_rank[bank][other] = swap;
        end
    end

    // load contents, kept so that a second round can store their complement
    for (int bank = 0; bank < bank_count; bank++) begin
      logic [4:0]  group_wave[16];
      logic [45:0] group_line[16];
      int          pair_of[32];
      for (int group = 0; group < (entry_count + 1) / 2; group++) begin
        group_wave[group] = 5'(rand32());
        group_line[group] = line_in_bank(bank);
      end
      for (int k = 0; k < entry_count; k++)
        pair_of[k] = k / 2;
      for (int k = entry_count - 1; k > 0; k--) begin
        int other;
        int swap;
        other = rand_below(k + 1);
        swap = pair_of[k];
        pair_of[k] = pair_of[other];
        pair_of[other] = swap;
      end
      for (int rank = 0; rank < entry_count; rank++) begin
        if (!invert) begin
          full_wave[bank][rank] = 5'(rand32());
          full_line[bank][rank] = line_in_bank(bank);
          full_dest[bank][rank] = 8'(rand32());
          full_lanes[bank][rank] = rand32();
          if (line_mode == 1) begin
            full_wave[bank][rank] = group_wave[0];
            full_line[bank][rank] = group_line[0];
          end else if (line_mode == 2) begin
            full_wave[bank][rank] = group_wave[pair_of[rank]];
            full_line[bank][rank] = group_line[pair_of[rank]];
          end
        end else begin
          logic [2:0] hash;
          full_wave[bank][rank] = ~full_wave[bank][rank];
          full_dest[bank][rank] = ~full_dest[bank][rank];
          full_lanes[bank][rank] = ~full_lanes[bank][rank];
          full_line[bank][rank] = ~full_line[bank][rank];
          full_line[bank][rank][2:0] = 3'd0;
          hash = bank_of_line(full_line[bank][rank]);
          full_line[bank][rank][2:0] = hash ^ 3'(bank);
        end
      end
    end

    if (permute) begin
      int unsigned holders[8][32];
      for (int entry = 0; entry < entry_count; entry++)
        for (int bank = 0; bank < bank_count; bank++)
          holders[bank][entry] = offer_load(5'(rand32()), line_in_bank(bank), 2'd0, 0, -1);
      for (int rank = 0; rank < entry_count; rank++)
        for (int bank = 0; bank < bank_count; bank++)
          loads[bank][rank] = offer_load(full_wave[bank][rank], full_line[bank][rank], 2'(rank), 0, -1, -1, 0,
                                         full_dest[bank][rank], full_lanes[bank][rank]);
      wait_missed(holders[7][entry_count - 1], 800);
      for (int rank = 0; rank < entry_count; rank++) begin
        for (int bank = 0; bank < bank_count; bank++)
          fill_now(holders[bank][entry_of_rank[bank][rank]]);
        wait_missed(loads[7][rank], 200);
      end
    end else begin
      for (int rank = 0; rank < entry_count; rank++)
        for (int bank = 0; bank < bank_count; bank++)
          loads[bank][rank] = offer_load(full_wave[bank][rank], full_line[bank][rank], 2'(rank), 0, -1, -1, 0,
                                         full_dest[bank][rank], full_lanes[bank][rank]);
    end
    wait_missed(loads[7][entry_count - 1], 800);

    for (int bank = 0; bank < bank_count; bank++)
      for (int rank = 0; rank < entry_count; rank++) begin
        logic [7:0] tag;
        tag = model.tag_of(loads[bank][rank]);
        if (tag[4:0] != 5'(entry_of_rank[bank][rank]))
          fail($sformatf("load %0d took entry %0d of bank %0d, expected %0d (the only or lowest free one)",
                         loads[bank][rank], tag[4:0], bank, entry_of_rank[bank][rank]));
      end

    // Without the age check the fills come in a random order, two a cycle.
    // With it, eight loads of each bank, chosen at random, are filled first
    // in age order while the ports are blocked, so that they fill the output
    // queue. The rest are filled in a random order, and each bank must then
    // release them oldest first.
    wait_cycles(5);
    credits_withheld = check_age;
    if (check_age) begin
      int plug_rank[8][$];
      for (int bank = 0; bank < bank_count; bank++) begin
        int ranks[$];
        for (int rank = 0; rank < entry_count; rank++)
          ranks.push_back(rank);
        ranks.shuffle();
        for (int k = 0; k < 8; k++)
          plug_rank[bank].push_back(ranks[k]);
        plug_rank[bank].sort();
        for (int k = 0; k < 8; k++)
          plugged[bank][plug_rank[bank][k]] = 1;
      end
      for (int k = 0; k < 8; k++)
        for (int bank = 0; bank < bank_count; bank++)
          fill_at(loads[bank][plug_rank[bank][k]], cycle + 2 + 4 * k + bank / 2);
      wait_cycles(60);
      for (int bank = 0; bank < bank_count; bank++) begin
        early_returns[bank] = 0;
        for (int rank = 0; rank < entry_count; rank++)
          early_returns[bank] += model.is_returned(loads[bank][rank]);
        if (8 - early_returns[bank] < 3)
          fail($sformatf("bank %0d returned %0d of its 8 first loads on the initial credits, so its queue is not full",
                         bank, early_returns[bank]));
      end
      for (int bank = 0; bank < bank_count; bank++)
        for (int rank = 0; rank < entry_count; rank++)
          if (!plugged[bank][rank])
            fill_order.push_back(8 * rank + bank);
    end else begin
      for (int k = 0; k < bank_count * entry_count; k++)
        fill_order.push_back(k);
    end
    fill_order.shuffle();
    foreach (fill_order[k])
      fill_at(loads[fill_order[k] % 8][fill_order[k] / 8], cycle + 2 + k / 2);
    wait_cycles(140);
    for (int bank = 0; bank < bank_count; bank++)
      for (int rank = 0; rank < entry_count; rank++)
        wait_filled(loads[bank][rank], 100);
    if (check_age) begin
      wait_cycles(20);
      credits_withheld = 0;
    end
    wait_drained(1000);

    // The early returns and the three sectors in the queue left the bank in
    // fill order. Every later release must be the oldest one left.
    if (check_age)
      for (int bank = 0; bank < bank_count; bank++) begin
        int unsigned by_return[$];
        for (int rank = 0; rank < entry_count; rank++)
          by_return.push_back(loads[bank][rank]);
        by_return.sort() with (model.return_cycle(item));
        for (int k = early_returns[bank] + 4; k < by_return.size(); k++)
          if (by_return[k] < by_return[k - 1])
            fail($sformatf("bank %0d released load %0d before the older ready load %0d", bank, by_return[k - 1],
                           by_return[k]));
      end
  endtask

  task automatic test_backpressure();
    int unsigned full_bank[$];
    int unsigned behind[$];
    int          missed;

    // L2 takes every miss at once and offers its fill in the next cycle,
    // from the first load after a core reset, so that each fill reaches
    // its bank as early as the miss allows. No fill may find its entry
    // unwritten.
    miss_ready_mode = MISS_READY_HIGH;
    core_reset_pulse(3);
    for (int k = 0; k < 64; k++) begin
      int bank;
      bank = k < 16 ? 6 : (k < 24 ? k % 2 : k % 8);
      void'(offer_load(5'(k % 32), line_in_bank(bank), 2'(k), k % 13 == 7, 0));
    end
    wait_drained(400);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after fills in the cycle after each miss");
    default_traffic_settings();

    // a full bank stalls allocation
    for (int k = 0; k < ENTRIES + 8; k++)
      full_bank.push_back(offer_load(5'(k % 32), line_in_bank(2), 2'(k), 0, -1));
    for (int k = 0; k < 4; k++)
      behind.push_back(offer_load(5'(k), line_in_bank(5), 2'd0, 0, 0));
    wait_cycles(100);
    missed = 0;
    foreach (full_bank[k])
      missed += model.is_missed(full_bank[k]);
    if (missed != ENTRIES)
      fail($sformatf("%0d loads allocated in one bank, expected %0d", missed, ENTRIES));
    if (model.is_missed(behind[0]))
      fail("a load behind a stalled allocation was allocated");
    if (alloc_ready)
      fail("alloc_ready high while the head load's bank is full");
    for (int k = 0; k < bank_count; k++)
      fill_now(full_bank[k]);
    wait_returned(full_bank[7], 100);
    wait_missed(full_bank[ENTRIES + 7], 100);
    wait_missed(behind[3], 100);
    foreach (full_bank[k])
      fill_now(full_bank[k]);
    wait_drained(300);

    // both fill channels on one bank in the same cycles
    full_bank.delete();
    for (int k = 0; k < 24; k++)
      full_bank.push_back(offer_load(5'(k), line_in_bank(4), 2'd0, 0, -1));
    wait_missed(full_bank[23], 100);
    foreach (full_bank[k])
      fill_at(full_bank[k], cycle + 2, k % 2);
    wait_drained(300);

    // credits withheld, then returned slowly
    wait_cycles(5);
    credits_withheld = 1;
    begin
      longint returned_before;
      returned_before = returns_total;
      queue_spread_traffic(40, 0, 0, 1, 10);
      wait_cycles(120);
      if (returns_total - returned_before != 2 * RET_CREDITS)
        fail($sformatf("%0d sectors returned with credits withheld, expected %0d", returns_total - returned_before,
                       2 * RET_CREDITS));
    end
    credit_delay_min = 4;
    credit_delay_max = 15;
    credits_withheld = 0;
    wait_drained(1200);
    default_traffic_settings();

    // Credits that the register file does not owe, given while every credit
    // is home, are ignored. Then only the reset count may go out.
    wait_cycles(20);
    surplus_credits = 1;
    wait_cycles(12);
    surplus_credits = 0;
    credits_withheld = 1;
    begin
      longint returned_before;
      returned_before = returns_total;
      for (int k = 0; k < 2 * RET_CREDITS + 6; k++)
        void'(offer_load(5'(k), line_in_bank(k % 8), 2'd0, 0, 0));
      wait_cycles(80);
      if (returns_total - returned_before != 2 * RET_CREDITS)
        fail($sformatf("%0d sectors returned after surplus credits, expected %0d", returns_total - returned_before,
                       2 * RET_CREDITS));
    end
    credits_withheld = 0;
    wait_drained(300);

    // Entry 3 and a younger entry become ready together while the output
    // queue is full, with the entries between them unfilled, so that the
    // younger one is the next oldest ready entry. Only entry 3 may be
    // released when the queue moves. Every younger entry takes that place
    // in turn, in every bank.
    miss_ready_mode = MISS_READY_HIGH;
    for (int younger = 4; younger < entry_count; younger++) begin
      int unsigned loads[8][32];
      exhaust_credits(0, 4);
      for (int entry = 0; entry <= younger; entry++)
        for (int bank = 0; bank < bank_count; bank++)
          loads[bank][entry] = offer_load(5'(rand32()), line_in_bank(bank), 2'(entry), 0, -1);
      wait_missed(loads[bank_count - 1][younger], 600);
      for (int entry = 0; entry < 3; entry++)
        for (int bank = 0; bank < bank_count; bank++)
          fill_now(loads[bank][entry]);
      wait_cycles(20);
      for (int bank = 0; bank < bank_count; bank++) begin
        fill_now(loads[bank][3]);
        fill_now(loads[bank][younger]);
      end
      wait_cycles(20);
      credits_withheld = 0;
      for (int bank = 0; bank < bank_count; bank++)
        wait_returned(loads[bank][3], 100);
      for (int bank = 0; bank < bank_count; bank++)
        for (int entry = 4; entry < younger; entry++)
          fill_now(loads[bank][entry]);
      wait_drained(300);
    end
    default_traffic_settings();

    // every entry of every bank
    for (int round = 0; round < full_rounds; round++)
      full_bank_round(round >= 2, round < 4 ? 0 : round - 3, round == 1, round < 4);

    // miss_ready low for long stretches
    miss_ready_mode = MISS_READY_BURSTY;
    miss_burst_low = 60;
    miss_burst_high = 6;
    random_fill_channel = 1;
    queue_spread_traffic(150, 10, 20, 1, 20);
    wait_drained(3000);
    default_traffic_settings();
  endtask

  task automatic test_random();
    int loads;
    alloc_gap_percent = 30;
    miss_ready_mode = MISS_READY_RANDOM;
    miss_ready_percent = 75;
    credit_delay_min = 1;
    credit_delay_max = 12;
    random_fill_channel = 1;
    loads = 0;
    while (loads < 1600) begin
      int          wave;
      int          burst;
      logic [45:0] line;
      burst = rand_range(20, 120);
      for (int k = 0; k < burst; k++) begin
        wave = chance(60) ? rand_below(4) : rand_below(32);
        if (chance(35))
          line = {40'h5a5a_0000_00, 3'(rand_below(4)), 3'd0} ^ 46'(wave << 12);
        else
          line = line_in_bank(rand_below(8));
        void'(offer_load(5'(wave), line, 2'(rand32()), chance(8), chance(10) ? rand_range(60, 120) : rand_range(1, 40)));
      end
      loads += burst;
      while (alloc_queue.size() > 40)
        @(sample_tick);
      if (chance(20)) begin
        credits_withheld = 1;
        wait_cycles(rand_range(10, 40));
        credits_withheld = 0;
      end
      if (chance(15))
        wait_drained(2000);
    end

    // long fills, so that most entries of every bank are in use
    alloc_gap_percent = 0;
    for (int k = 0; k < 320; k++) begin
      int wave;
      wave = rand_below(8);
      void'(offer_load(5'(wave), chance(30) ? 46'(wave << 20) ^ {43'h0, 3'(rand_below(8))} : line_in_bank(rand_below(8)),
                       2'(rand32()), chance(10), rand_range(150, 300)));
    end
  endtask

  // TEST PROCESSES
  // Each test runs in its own process, which keeps every generated
  // coroutine small enough to compile in reasonable time.
  bit    test_started = 0;
  bit    test_finished;
  bit    test_known;
  string known_tests[11] = '{"workload", "uncontended", "same_line", "acquire_order", "contention", "core_reset",
                             "reset_pulse", "apb", "errors", "backpressure", "random"};

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "uncontended") begin
      test_uncontended();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "same_line") begin
      test_same_line();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "acquire_order") begin
      test_acquire_order();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "contention") begin
      test_contention();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_pulse") begin
      test_reset_pulse();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "apb") begin
      test_apb();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "errors") begin
      test_errors();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "random") begin
      test_random();
      test_finished = 1;
    end
  end

  // MAIN
  initial begin
    real watchdog_ns;

    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    for (int k = 0; k < test_name.len(); k++)
      rng_state = rng_state * 33 + test_name[k];
    if (rng_state == 0)
      rng_state = 1;

    error_count = 0;
    finished = 0;
    test_finished = 0;
    test_known = 0;
    foreach (known_tests[k])
      if (known_tests[k] == test_name)
        test_known = 1;
    clocks_running = 0;
    model = new();
    offer_active = 0;
    next_serial = 1;
    alloc_transfers = 0;
    alloc_stall_cycles = 0;
    alloc_idle_cycles = 0;
    fill_offer_active[0] = 0;
    fill_offer_active[1] = 0;
    junk_fills_taken = 0;
    bank_count = 8;
    entry_count = ENTRIES;
    full_rounds = 6;
    last_junk_fill_cycle = -1;
    misses_taken = 0;
    last_miss_pending = 0;
    credit_outstanding[0] = 0;
    credit_outstanding[1] = 0;
    returns_total = 0;
    returns_port[0] = 0;
    returns_port[1] = 0;
    core_checks_enabled = 0;
    core_in_reset = 0;
    core_release_cycle = -1;
    core_resets_seen = 0;
    apb_checks_enabled = 0;
    miss_burst_low = 1;
    miss_burst_high = 1;
    default_traffic_settings();

    alloc_valid = 1'b0;
    alloc_wave = '0;
    alloc_line = '0;
    alloc_sector = '0;
    alloc_dest = '0;
    alloc_lanes = '0;
    alloc_acquire = 1'b0;
    miss_ready = 1'b0;
    fill0_valid = 1'b0;
    fill0_tag = '0;
    fill0_data = '0;
    fill1_valid = 1'b0;
    fill1_tag = '0;
    fill1_data = '0;
    ret0_credit = 1'b0;
    ret1_credit = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    case (test_name)
      "workload":      watchdog_ns = 12000.0;
      "apb":           watchdog_ns = 25000.0;
      "random":        watchdog_ns = 12000.0;
      "backpressure":  watchdog_ns = 30000.0;
      "contention":    watchdog_ns = 30000.0;
      "same_line":     watchdog_ns = 50000.0;
      "acquire_order": watchdog_ns = 60000.0;
      default:         watchdog_ns = 10000.0;
    endcase
    watchdog_ns = watchdog_ns * period_ns;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none

    initial_reset();

    test_started = 1;
    if (!test_known)
      fail($sformatf("unknown test %s", test_name));
    else
      wait (test_finished);

    wait_drained(3000);
    if (model.pending() != 0)
      fail($sformatf("%0d allocated loads never returned", model.pending()));
    if (fill_pending.size() != 0)
      fail($sformatf("%0d fills never taken", fill_pending.size()));
    $display("loads allocated %0d, returned %0d (port 0 %0d, port 1 %0d), misses %0d, dropped fills %0d, core resets %0d",
             model.allocated_count, model.returned_count, returns_port[0], returns_port[1], misses_taken,
             junk_fills_taken, core_resets_seen);
    finish_run();
  end

endmodule
