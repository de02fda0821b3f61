`timescale 1ps/1ps

module rob_reset_delay_tb;

  localparam int CORE_HALF = 588;
  localparam int CORE_PERIOD = 2 * CORE_HALF;
  localparam int APB_HALF = 5000;
  localparam int DRIVE = 20;             // ps after a rising edge at which inputs change
  localparam int PULSE_WIDTH = 50;
  localparam int FILL_OFFSETS = 16;      // k, cycles from the fill to the pulse
  localparam int PHASES = 7;
  localparam int LATER_LOAD_CYCLES = 20;
  localparam int HANDSHAKE_LIMIT = 50;
  localparam int RETURN_LIMIT = 60;
  localparam int TAIL_CYCLES = 3;


  logic         core_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         core_rst_n;
  logic         apb_rst_n;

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

  rob_top dut (.*);

  // CLOCKS
  always #CORE_HALF core_clk = !core_clk;

  initial begin
    #1300;
    forever #APB_HALF apb_clk = !apb_clk;
  end

  // LOADS
  // A load is known by its serial number, which is also its destination
  // register, so a run holds at most 256 loads.
  bit           load_used [256];
  int           load_epoch [256];       // core resets before its allocation
  int           load_returns [256];
  logic [4:0]   load_wave [256];

  int           epoch = 0;
  int           trial = 0;
  int           trial_k;
  int           trial_lead;
  int           trial_failures;
  int           failed_trials = 0;
  int           lost = 0;
  int           stale = 0;
  int           wrong = 0;
  int           stalled = 0;
  bit           checking = 1'b0;
  int           delay_ps = 0;
  int           pin_violations;

  // Start of each pulse before the edge F1, in ps. The last pulse ends
  // 10 ps before F1.
  function automatic int lead_of(input int phase);
    return phase < PHASES - 1 ? 1100 - 200 * phase : 60;
  endfunction

  function automatic logic [45:0] line_of(input int serial, input int bank);
    logic [45:0] line;
    logic [2:0]  hash;
    line = {14'(serial), 32'(serial) * 32'h9e37_79b1};
    line[2:0] = 3'd0;
    hash = 3'd0;
    for (int j = 0; j < 46; j++) begin
      hash[j % 3] = hash[j % 3] ^ line[j];
    end
    line[2:0] = hash ^ 3'(bank);
    return line;
  endfunction

  function automatic logic [31:0] lanes_of(input int serial);
    return 32'(serial) * 32'h0101_0101 ^ 32'hffff_0001;
  endfunction

  function automatic logic [255:0] data_of(input int serial);
    logic [255:0] data;
    for (int word = 0; word < 8; word++) begin
      data[32 * word +: 32] = (32'(serial) << 8 | 32'(word)) * 32'h85eb_ca6b;
    end
    return data;
  endfunction

  task automatic report(input string text);
    trial_failures++;
    $display("FAIL trial %0d (k %0d, pulse %0d ps before F1): %s", trial, trial_k, trial_lead, text);
  endtask

  // RETURN MONITOR
  // A sector counts as returned after a reset when its valid is seen at an
  // edge after the pulse, and the load is known from before the pulse by
  // its epoch.
  task automatic take_return(input int port, input logic valid, input logic [4:0] wave, input logic [7:0] dest,
                             input logic [31:0] lanes, input logic [255:0] data);
    if (valid !== 1'b1) begin
      wrong++;
      report($sformatf("ret%0d_valid is %b", port, valid));
    end else if (!load_used[dest]) begin
      wrong++;
      report($sformatf("ret%0d returned destination %h, which no load has", port, dest));
    end else if (load_epoch[dest] != epoch) begin
      stale++;
      load_returns[dest]++;
      report($sformatf("ret%0d returned load %0d of wave %0d, allocated before the reset", port, dest, wave));
    end else if (load_returns[dest] != 0) begin
      wrong++;
      load_returns[dest]++;
      report($sformatf("ret%0d returned load %0d a second time", port, dest));
    end else begin
      load_returns[dest]++;
      if (wave !== load_wave[dest] || lanes !== lanes_of(dest) || data !== data_of(dest)) begin
        wrong++;
        report($sformatf("ret%0d returned load %0d with wave %0d, lanes %h, data %h", port, dest, wave, lanes, data));
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (checking) begin
      if (ret0_valid !== 1'b0) begin
        take_return(0, ret0_valid, ret0_wave, ret0_dest, ret0_lanes, ret0_data);
      end
      if (ret1_valid !== 1'b0) begin
        take_return(1, ret1_valid, ret1_wave, ret1_dest, ret1_lanes, ret1_data);
      end
    end
  end

  // TRANSFERS
  // Each task starts and ends DRIVE ps after a rising edge.
  task automatic offer(input int serial, input logic [4:0] wave, input int bank, input bit acquire, output bit done);
    load_used[serial] = 1'b1;
    load_epoch[serial] = epoch;
    load_returns[serial] = 0;
    load_wave[serial] = wave;
    alloc_valid = 1'b1;
    alloc_wave = wave;
    alloc_line = line_of(serial, bank);
    alloc_sector = 2'(serial);
    alloc_dest = 8'(serial);
    alloc_lanes = lanes_of(serial);
    alloc_acquire = acquire;
    done = 1'b0;
    for (int cycles = 0; cycles < HANDSHAKE_LIMIT && !done; cycles++) begin
      @(posedge core_clk);
      done = alloc_ready === 1'b1;
      #DRIVE;
    end
    alloc_valid = 1'b0;
    alloc_acquire = 1'b0;
  endtask

  task automatic take_miss(input int serial, input int bank, output logic [7:0] tag, output bit done);
    miss_ready = 1'b1;
    done = 1'b0;
    for (int cycles = 0; cycles < HANDSHAKE_LIMIT && !done; cycles++) begin
      @(posedge core_clk);
      if (miss_valid === 1'b1) begin
        done = 1'b1;
        tag = miss_tag;
        if (miss_line !== line_of(serial, bank) || miss_sector !== 2'(serial)) begin
          wrong++;
          report($sformatf("miss for line %h sector %0d, load %0d has line %h", miss_line, miss_sector, serial,
                           line_of(serial, bank)));
        end
      end
      #DRIVE;
    end
    miss_ready = 1'b0;
  endtask

  task automatic fill(input int serial, input logic [7:0] tag, output longint fill_time, output bit done);
    fill0_valid = 1'b1;
    fill0_tag = tag;
    fill0_data = data_of(serial);
    done = 1'b0;
    for (int cycles = 0; cycles < HANDSHAKE_LIMIT && !done; cycles++) begin
      @(posedge core_clk);
      if (fill0_ready === 1'b1) begin
        done = 1'b1;
        fill_time = $time;
      end
      #DRIVE;
    end
    fill0_valid = 1'b0;
  endtask

  task automatic load_through_fill(input int serial, input logic [4:0] wave, input int bank, input bit acquire,
                                   output longint fill_time, output bit done);
    logic [7:0] tag;
    string      what;
    what = acquire ? "acquire" : "later load";
    offer(serial, wave, bank, acquire, done);
    if (!done) begin
      stalled++;
      report($sformatf("the %s of wave %0d was not allocated in %0d cycles", what, wave, HANDSHAKE_LIMIT));
    end else begin
      take_miss(serial, bank, tag, done);
      if (!done) begin
        stalled++;
        report($sformatf("no miss for the %s of wave %0d in %0d cycles", what, wave, HANDSHAKE_LIMIT));
      end else begin
        fill(serial, tag, fill_time, done);
        if (!done) begin
          stalled++;
          report($sformatf("the fill of the %s of wave %0d was not taken in %0d cycles", what, wave,
                           HANDSHAKE_LIMIT));
        end
      end
    end
  endtask

  // The L2 interface and the register file are reset with the core, so
  // their valids drop with it.
  task automatic reset_pulse(input longint start);
    #(start - $time);
    core_rst_n = 1'b0;
    alloc_valid = 1'b0;
    fill0_valid = 1'b0;
    miss_ready = 1'b0;
    epoch++;
    #PULSE_WIDTH;
    core_rst_n = 1'b1;
  endtask

  // TRIAL
  // Returned sectors are never credited back. Each trial's reset restores
  // the credits, and a trial needs at most two.
  task automatic run_trial(input int k, input int phase);
    int         acquire;
    int         later;
    int         bank;
    logic [4:0] wave;
    longint     fill_time;
    longint     edge_f1;
    bit         done;

    trial_k = k;
    trial_lead = lead_of(phase);
    trial_failures = 0;
    acquire = 2 * trial;
    later = 2 * trial + 1;
    wave = 5'(trial);
    bank = trial % 8;

    // acquire through its fill
    load_through_fill(acquire, wave, bank, 1'b1, fill_time, done);

    // pulse in the k-th cycle after the fill
    if (done) begin
      edge_f1 = fill_time + (k + 1) * CORE_PERIOD;
      reset_pulse(edge_f1 - lead_of(phase));
    end else begin
      reset_pulse($time + CORE_HALF);
    end

    // later plain load of the wave
    repeat (LATER_LOAD_CYCLES) @(posedge core_clk);
    #DRIVE;
    load_through_fill(later, wave, bank, 1'b0, fill_time, done);
    if (done) begin
      for (int cycles = 0; cycles < RETURN_LIMIT && load_returns[later] == 0; cycles++) begin
        @(posedge core_clk);
        #DRIVE;
      end
      if (load_returns[later] == 0) begin
        lost++;
        report($sformatf("the later load of wave %0d in bank %0d did not return in %0d cycles", wave, bank,
                         RETURN_LIMIT));
      end
    end
    repeat (TAIL_CYCLES) @(posedge core_clk);
    #DRIVE;

    if (trial_failures > 0) begin
      failed_trials++;
    end
    trial++;
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("bank_reset_delay_ps=%d", delay_ps));
    $display("bank rst_n %0d ps late", delay_ps);

    // idle inputs, both resets asserted
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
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

    repeat (4) @(posedge apb_clk);
    #300;
    apb_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    #200;
    core_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);
    #DRIVE;
    checking = 1'b1;

    for (int phase = 0; phase < PHASES; phase++) begin
      for (int k = 0; k < FILL_OFFSETS; k++) begin
        run_trial(k, phase);
      end
    end

    // VERDICT
    pin_violations = dut.u_bank0.u_pins.violations + dut.u_bank1.u_pins.violations +
                     dut.u_bank2.u_pins.violations + dut.u_bank3.u_pins.violations +
                     dut.u_bank4.u_pins.violations + dut.u_bank5.u_pins.violations +
                     dut.u_bank6.u_pins.violations + dut.u_bank7.u_pins.violations;
    if (failed_trials == 0 && pin_violations == 0) begin
      $display("RESET DELAY PASS: %0d trials", trial);
    end else begin
      $display("RESET DELAY FAIL: %0d of %0d trials failed, %0d later loads lost, %0d sectors from before the reset, %0d wrong transfers, %0d handshake time-outs, %0d bank edges left a report set",
               failed_trials, trial, lost, stale, wrong, stalled, pin_violations);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #100_000_000;
    $display("FAIL watchdog at %0t ps in trial %0d", $time, trial);
    $display("RESET DELAY FAIL: watchdog");
    $finish;
  end

endmodule
