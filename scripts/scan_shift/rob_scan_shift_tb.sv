// Shift of a random pattern through every scan chain of a final netlist, checked at each scan output.
`timescale 1ns/1ps

module rob_scan_shift_tb;

  // chains.svh gives CHAINS, PORTS and, per chain, its ports, length, polarity and clock.
  `include "chains.svh"

  localparam int CHECKED_BITS = 256;
  localparam int MAX_LENGTH = 8192;

  logic             core_clk = 1'b0;
  logic             apb_clk = 1'b0;
  logic             scan_en = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;

  // DESIGN UNDER TEST
  // Functional inputs are held at zero and resets released.
`ifdef SCAN_TOP
  logic         core_rst_n = 1'b1;
  logic         apb_rst_n = 1'b1;
  logic         alloc_valid = 1'b0;
  logic         alloc_ready;
  logic [4:0]   alloc_wave = '0;
  logic [45:0]  alloc_line = '0;
  logic [1:0]   alloc_sector = '0;
  logic [7:0]   alloc_dest = '0;
  logic [31:0]  alloc_lanes = '0;
  logic         alloc_acquire = 1'b0;
  logic         miss_valid;
  logic         miss_ready = 1'b0;
  logic [7:0]   miss_tag;
  logic [45:0]  miss_line;
  logic [1:0]   miss_sector;
  logic         fill0_valid = 1'b0;
  logic         fill0_ready;
  logic [7:0]   fill0_tag = '0;
  logic [255:0] fill0_data = '0;
  logic         fill1_valid = 1'b0;
  logic         fill1_ready;
  logic [7:0]   fill1_tag = '0;
  logic [255:0] fill1_data = '0;
  logic         ret0_valid;
  logic [4:0]   ret0_wave;
  logic [7:0]   ret0_dest;
  logic [31:0]  ret0_lanes;
  logic [255:0] ret0_data;
  logic         ret0_credit = 1'b0;
  logic         ret1_valid;
  logic [4:0]   ret1_wave;
  logic [7:0]   ret1_dest;
  logic [31:0]  ret1_lanes;
  logic [255:0] ret1_data;
  logic         ret1_credit = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  rob_top dut (.*);
`else
  logic         clk;
  logic         rst_n = 1'b1;
  logic         alloc_valid = 1'b0;
  logic [4:0]   alloc_entry = '0;
  logic [4:0]   alloc_wave = '0;
  logic [45:0]  alloc_line = '0;
  logic [7:0]   alloc_dest = '0;
  logic [31:0]  alloc_lanes = '0;
  logic         alloc_acquire = 1'b0;
  logic [2:0]   alloc_wait = '0;
  logic [2:0]   alloc_ahead = '0;
  logic         fill_valid = 1'b0;
  logic [4:0]   fill_entry = '0;
  logic [255:0] fill_data = '0;
  logic [31:0]  release_vector = '0;
  logic [31:0]  grant_vector = '0;
  logic         parity_inject = 1'b0;
  logic         queue_pop = 1'b0;
  logic         release_valid;
  logic [4:0]   release_wave;
  logic         free_valid;
  logic [4:0]   free_entry;
  logic [1:0]   queue_count;
  logic [4:0]   queue_wave0;
  logic         queue_acquire0;
  logic [2:0]   queue_ahead0;
  logic [4:0]   queue_wave1;
  logic         queue_acquire1;
  logic [2:0]   queue_ahead1;
  logic [7:0]   head_dest;
  logic [31:0]  head_lanes;
  logic [255:0] head_data;
  logic [7:0]   head_age;
  logic         parity_error_valid;
  logic [4:0]   parity_error_entry;
  logic         fill_error_valid;
  logic [4:0]   fill_error_entry;

  assign clk = core_clk;

  rob_bank dut (.*);
`endif

  // PATTERNS
  // One 32-bit LFSR per chain, each from its own seed.
  bit pattern [CHAINS][MAX_LENGTH + CHECKED_BITS];
  int cycles;

  initial begin
    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      bit [31:0] state;
      state = 32'h1234_5678 + 32'(c) * 32'h0101_0101;
      if (CHAIN_LENGTH[c] + CHECKED_BITS > cycles) begin
        cycles = CHAIN_LENGTH[c] + CHECKED_BITS;
      end
      for (int t = 0; t < MAX_LENGTH + CHECKED_BITS; t++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[c][t] = state[0];
      end
    end
  end

  // SHIFT
  // Both clocks run at 10 ns in phase. Inputs change and outputs are read at
  // the falling edge, so the bit driven before edge t leaves a chain of
  // length L after edge t + L - 1.
  int mismatches [CHAINS];
  int checked [CHAINS];
  int first_bad [CHAINS];
  int failures = 0;

  initial begin
    if (cycles > MAX_LENGTH + CHECKED_BITS) begin
      $display("FAIL a chain is longer than the bench's %0d flops", MAX_LENGTH);
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      mismatches[c] = 0;
      checked[c] = 0;
      first_bad[c] = -1;
      scan_in[CHAIN_IN[c]] = pattern[c][0];
    end

    for (int t = 0; t < cycles; t++) begin
      #5;
      core_clk = 1'b1;
      apb_clk = 1'b1;
      #5;
      core_clk = 1'b0;
      apb_clk = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        int source;
        source = t - CHAIN_LENGTH[c] + 1;
        if (source >= 0 && source < CHECKED_BITS) begin
          checked[c]++;
          if (scan_out[CHAIN_OUT[c]] !== (pattern[c][source] ^ CHAIN_INVERTING[c])) begin
            mismatches[c]++;
            if (first_bad[c] < 0) begin
              first_bad[c] = t;
            end
          end
        end
        scan_in[CHAIN_IN[c]] = pattern[c][t + 1];
      end
    end

    // VERDICT
    for (int c = 0; c < CHAINS; c++) begin
      bit    ok;
      string verdict;
      string clock_name;
      string polarity;
      string miss;
      ok = mismatches[c] == 0 && checked[c] == CHECKED_BITS;
      verdict = ok ? "PASS" : "FAIL";
      clock_name = CHAIN_CLOCK[c] ? "apb_clk" : "core_clk";
      polarity = CHAIN_INVERTING[c] ? "inverting" : "non-inverting";
      miss = first_bad[c] < 0 ? "" : $sformatf(", first miss after edge %0d", first_bad[c]);
      $display("%s chain %0d scan_in[%0d] to scan_out[%0d] on %s, length %0d, %s: %0d of %0d bits out as shifted in%s",
               verdict, CHAIN_NUMBER[c], CHAIN_IN[c], CHAIN_OUT[c], clock_name, CHAIN_LENGTH[c], polarity,
               checked[c] - mismatches[c], checked[c], miss);
      if (!ok) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
