// Entry state, line CAM and fill check of one bank.
module rob_bank_entries #(
  parameter int ENTRIES = 32
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  input  logic                      alloc_valid,
  input  logic [4:0]                alloc_entry,
  input  logic [4:0]                alloc_wave,
  input  logic [45:0]               alloc_line,
  input  logic [7:0]                alloc_dest,
  input  logic [31:0]               alloc_lanes,
  input  logic                      alloc_acquire,
  input  logic [2:0]                alloc_wait,
  input  logic [2:0]                alloc_ahead,

  input  logic                      fill_valid,
  input  logic [4:0]                fill_entry,
  output logic                      fill_write,     // fill accepted, write the SRAMs
  output logic                      fill_error,     // fill dropped
  output logic [31:0]               fill_lanes,

  input  logic [ENTRIES-1:0]        release_select,
  input  logic [31:0]               release_vector,
  input  logic [31:0]               grant_vector,

  output logic [ENTRIES-1:0]        allocate,
  output logic [ENTRIES-1:0]        line_hit,       // valid entry of the allocated load's wave and line
  output logic [ENTRIES-1:0]        eligible_next,  // valid, filled, no older acquire unreleased after this edge, ignoring a release
  output wire  [ENTRIES-1:0]        entry_valid,
  output wire  [ENTRIES-1:0][4:0]   entry_wave,
  output wire  [ENTRIES-1:0][7:0]   entry_dest,
  output wire  [ENTRIES-1:0]        entry_acquire,
  output logic [ENTRIES-1:0][2:0]   entry_ahead_next
);

  logic [ENTRIES-1:0]       valid;
  logic [ENTRIES-1:0]       filled;
  logic [ENTRIES-1:0][2:0]  wait_count;
  logic [ENTRIES-1:0][2:0]  ahead_count;
  logic [ENTRIES-1:0]       fill_select;
  logic [ENTRIES-1:0]       fill_set;
  wire  [ENTRIES-1:0][31:0] entry_lanes;

  // ALLOCATION AND FILL DECODE
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      allocate[i] = alloc_valid & (alloc_entry == 5'(i));
      fill_select[i] = fill_entry == 5'(i);
    end
  end

  // An entry number of ENTRIES or more selects nothing, so it is dropped as an error.
  assign fill_set = {ENTRIES{fill_valid}} & fill_select & valid & ~filled;
  assign fill_write = |fill_set;
  assign fill_error = fill_valid & ~fill_write;

  // STATE WRITTEN AT ALLOCATION
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        gated_clk;
    logic [4:0]  wave;
    logic [45:0] line;
    logic [7:0]  dest;
    logic [31:0] lanes;
    logic        acquire;

    rob_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      wave <= alloc_wave;
      line <= alloc_line;
      dest <= alloc_dest;
      lanes <= alloc_lanes;
      acquire <= alloc_acquire;
    end

    // CAM compare
    assign line_hit[i] = valid[i] & (wave == alloc_wave) & (line == alloc_line);

    assign entry_wave[i] = wave;
    assign entry_dest[i] = dest;
    assign entry_lanes[i] = lanes;
    assign entry_acquire[i] = acquire;
  end

  // VALID AND FILLED
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      filled <= '0;
    end else begin
      valid <= (valid & ~release_select) | allocate;
      filled <= (filled | fill_set) & ~allocate;
    end
  end

  // WAIT AND AHEAD COUNTS
  // A vector bit applies only to counts that are not zero, because a younger
  // acquire of the wave can be released ahead of an older plain load.
  // Ahead counts keep counting after the release, since the read stage takes
  // its count from here one cycle later.
  logic [ENTRIES-1:0][2:0] wait_next;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      wait_next[i] = wait_count[i];
      if (wait_count[i] != 3'd0 && release_vector[entry_wave[i]]) begin
        wait_next[i] = wait_count[i] - 3'd1;
      end
      entry_ahead_next[i] = ahead_count[i];
      if (ahead_count[i] != 3'd0 && grant_vector[entry_wave[i]]) begin
        entry_ahead_next[i] = ahead_count[i] - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (reset) begin
        wait_count[i] <= '0;
        ahead_count[i] <= '0;
      end else if (allocate[i]) begin
        wait_count[i] <= alloc_wait;
        ahead_count[i] <= alloc_ahead;
      end else begin
        wait_count[i] <= wait_next[i];
        ahead_count[i] <= entry_ahead_next[i];
      end
    end
  end

  assign entry_valid = valid;

  // ELIGIBLE FLAGS
  // An allocated entry is unfilled, so it is never eligible in its first cycle.
  // The release is left out here and applied through valid after the edge.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      eligible_next[i] = valid[i] & ~allocate[i] & (filled[i] | fill_set[i]) & (wait_next[i] == 3'd0);
    end
  end

  // LANE MASK FOR THE SRAM WRITE
  always_comb begin
    fill_lanes = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      fill_lanes = fill_lanes | ({32{fill_select[i]}} & entry_lanes[i]);
    end
  end

endmodule
