// Four-state run of rob_top from an unknown start: no control output may be X or Z after reset.
`timescale 1ps/1ps

module rob_four_state_tb;

  localparam int CORE_HALF = 588;
  localparam int APB_HALF = 5000;
  localparam int IDLE_CYCLES = 400;
  localparam int TAIL_CYCLES = 100;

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
  // apb_clk starts out of phase with core_clk, as the two are asynchronous.
  always #CORE_HALF core_clk = !core_clk;

  initial begin
    #1300;
    forever #APB_HALF apb_clk = !apb_clk;
  end

  // CONTROL OUTPUT MONITORS
  // Each output is sampled mid-cycle of its own clock once checking starts.
  localparam int CORE_OUTPUTS = 6;
  localparam int APB_OUTPUTS = 2;
  string core_names [CORE_OUTPUTS] = '{"alloc_ready", "miss_valid", "fill0_ready", "fill1_ready",
                                       "ret0_valid", "ret1_valid"};
  string apb_names [APB_OUTPUTS] = '{"apb_pready", "apb_pslverr"};
  int core_unknown [CORE_OUTPUTS];
  int apb_unknown [APB_OUTPUTS];
  int core_checked = 0;
  int apb_checked = 0;
  bit checking = 1'b0;
  int failures = 0;

  function automatic bit unknown(input logic value);
    return value !== 1'b0 && value !== 1'b1;
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      logic [CORE_OUTPUTS-1:0] sample;
      sample = {ret1_valid, ret0_valid, fill1_ready, fill0_ready, miss_valid, alloc_ready};
      core_checked++;
      for (int i = 0; i < CORE_OUTPUTS; i++) begin
        if (unknown(sample[i])) begin
          if (core_unknown[i] == 0) begin
            $display("FAIL %s is %b at %0t ps, core cycle %0d of the check", core_names[i], sample[i], $time, core_checked);
          end
          core_unknown[i]++;
        end
      end
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      logic [APB_OUTPUTS-1:0] sample;
      sample = {apb_pslverr, apb_pready};
      apb_checked++;
      for (int i = 0; i < APB_OUTPUTS; i++) begin
        if (unknown(sample[i])) begin
          if (apb_unknown[i] == 0) begin
            $display("FAIL %s is %b at %0t ps, APB cycle %0d of the check", apb_names[i], sample[i], $time, apb_checked);
          end
          apb_unknown[i]++;
        end
      end
    end
  end

  // TRANSFERS
  task automatic judge(input bit ok, input string text);
    $display("%s %s", ok ? "PASS" : "FAIL", text);
    if (!ok) begin
      failures++;
    end
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output bit done);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    done = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 20 && !done; wait_cycles++) begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) begin
        done = 1'b1;
        read_data = apb_prdata;
        error = apb_pslverr;
      end
    end
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  task automatic allocate(input logic [4:0] wave, input logic [45:0] line, input logic [7:0] dest,
                          input bit acquire, output bit done);
    @(negedge core_clk);
    alloc_valid = 1'b1;
    alloc_wave = wave;
    alloc_line = line;
    alloc_sector = 2'd1;
    alloc_dest = dest;
    alloc_lanes = 32'hFFFF_0001;
    alloc_acquire = acquire;
    done = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 50 && !done; wait_cycles++) begin
      @(posedge core_clk);
      done = alloc_ready === 1'b1;
      @(negedge core_clk);
    end
    alloc_valid = 1'b0;
    alloc_acquire = 1'b0;
  endtask

  task automatic take_miss(output logic [7:0] tag, output bit done);
    done = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 50 && !done; wait_cycles++) begin
      @(negedge core_clk);
      if (miss_valid === 1'b1) begin
        miss_ready = 1'b1;
        tag = miss_tag;
        @(posedge core_clk);
        done = 1'b1;
        @(negedge core_clk);
        miss_ready = 1'b0;
      end
    end
  endtask

  task automatic fill(input logic [7:0] tag, input logic [255:0] data, output bit done);
    @(negedge core_clk);
    fill0_valid = 1'b1;
    fill0_tag = tag;
    fill0_data = data;
    done = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 50 && !done; wait_cycles++) begin
      @(posedge core_clk);
      done = fill0_ready === 1'b1;
      @(negedge core_clk);
    end
    fill0_valid = 1'b0;
  endtask

  task automatic wait_return(input logic [7:0] dest, output bit done);
    done = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 100 && !done; wait_cycles++) begin
      @(posedge core_clk);
      if (ret0_valid === 1'b1 && ret0_dest === dest) begin
        done = 1'b1;
      end
      if (ret1_valid === 1'b1 && ret1_dest === dest) begin
        done = 1'b1;
      end
    end
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] read_data;
    logic        error;
    bit          done;
    logic [7:0]  tag;
    logic [7:0]  second_tag;

    // Idle and defined inputs, both resets asserted from the start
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

    // Reset release, away from either clock edge
    repeat (4) @(posedge apb_clk);
    #300;
    apb_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    #200;
    core_rst_n = 1'b1;
    checking = 1'b1;

    // Idle
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // APB: identification, then a core-domain write and read
    apb_access(1'b0, 12'h000, '0, read_data, error, done);
    judge(done && error === 1'b0 && read_data === 32'h524F4201,
          $sformatf("APB read of ID: done %0d, pslverr %b, prdata %h", done, error, read_data));
    apb_access(1'b1, 12'h00C, 32'h0000_0000, read_data, error, done);
    judge(done && error === 1'b0, $sformatf("APB write of PARITY_INJECT: done %0d, pslverr %b", done, error));
    apb_access(1'b0, 12'h008, '0, read_data, error, done);
    judge(done && error === 1'b0 && read_data === 32'h0,
          $sformatf("APB read of STATUS: done %0d, pslverr %b, prdata %h", done, error, read_data));

    // A plain load, then an acquire of another wave, each through miss, fill and return
    allocate(5'd3, 46'h0000_1234_5678, 8'h21, 1'b0, done);
    judge(done, "allocation of a plain load");
    take_miss(tag, done);
    judge(done, $sformatf("miss request taken, tag %h", tag));
    fill(tag, {8{32'hA5C3_0F01}}, done);
    judge(done, "fill of the plain load");
    wait_return(8'h21, done);
    judge(done, "return of the plain load");

    allocate(5'd7, 46'h0000_0000_0ABC, 8'h42, 1'b1, done);
    judge(done, "allocation of an acquire");
    take_miss(second_tag, done);
    judge(done, $sformatf("miss request taken, tag %h", second_tag));
    fill(second_tag, {8{32'h5A3C_F00E}}, done);
    judge(done, "fill of the acquire");
    wait_return(8'h42, done);
    judge(done, "return of the acquire");

    repeat (TAIL_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    // VERDICT
    for (int i = 0; i < CORE_OUTPUTS; i++) begin
      judge(core_unknown[i] == 0, $sformatf("%s known in %0d of %0d core cycles", core_names[i],
                                            core_checked - core_unknown[i], core_checked));
    end
    for (int i = 0; i < APB_OUTPUTS; i++) begin
      judge(apb_unknown[i] == 0, $sformatf("%s known in %0d of %0d APB cycles", apb_names[i],
                                           apb_checked - apb_unknown[i], apb_checked));
    end
    judge(core_checked >= IDLE_CYCLES && apb_checked > 0,
          $sformatf("cycles checked: %0d core, %0d APB", core_checked, apb_checked));
    if (failures == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL: %0d item(s)", failures);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #20_000_000;
    $display("FAIL watchdog at %0t ps", $time);
    $display("FOUR STATE FAIL: watchdog");
    $finish;
  end

endmodule
