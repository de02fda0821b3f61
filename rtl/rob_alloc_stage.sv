// Allocation stage at the centre of the band: bank hash, entry choice and snapshots.
module rob_alloc_stage #(
  parameter int ENTRIES = 32,
  parameter int MISS_DEPTH = 4      // at most 7
) (
  input  logic               clk,
  input  logic               reset_n,

  // from the port buffer
  input  logic               in_valid,
  output logic               in_ready,
  input  logic [4:0]         in_wave,
  input  logic [45:0]        in_line,
  input  logic [1:0]         in_sector,
  input  logic [7:0]         in_dest,
  input  logic [31:0]        in_lanes,
  input  logic               in_acquire,

  // bank free reports
  input  logic [7:0]         free_valid,
  input  logic [7:0][4:0]    free_entry,

  // acquire tracker
  output logic               allocate_acquire,
  output logic [4:0]         allocate_wave,
  input  logic [2:0]         wait_count,

  // return arbiter, D input of its grant vector register
  input  logic [31:0]        grant_next,

  // miss buffer
  input  logic               miss_credit,
  output logic               miss_valid,
  output logic [7:0]         miss_tag,
  output logic [45:0]        miss_line,
  output logic [1:0]         miss_sector,

  // banks
  output logic [7:0]         bank_alloc_valid,
  output logic [4:0]         alloc_entry,
  output logic [4:0]         alloc_wave,
  output logic [45:0]        alloc_line,
  output logic [7:0]         alloc_dest,
  output logic [31:0]        alloc_lanes,
  output logic               alloc_acquire,
  output logic [2:0]         alloc_wait,
  output logic [2:0]         alloc_ahead
);

  localparam int PAYLOAD = 97;

  logic [2:0]               in_bank;
  logic                     head_valid;
  logic                     head_ready;
  logic [PAYLOAD-1:0]       head_data;
  logic [2:0]               head_bank;
  logic [4:0]               head_wave;
  logic [45:0]              head_line;
  logic [1:0]               head_sector;
  logic [7:0]               head_dest;
  logic [31:0]              head_lanes;
  logic                     head_acquire;

  logic [7:0][ENTRIES-1:0]  free;
  logic [ENTRIES-1:0]       bank_free;
  logic                     free_any;
  logic [4:0]               entry;
  logic [31:0][2:0]         ungranted;
  logic [2:0]               ahead_count;
  logic                     acquire_full;
  logic [2:0]               miss_credits;
  logic                     fire;

  // BANK HASH
  // Bit k of the bank is the XOR of every line bit j with j mod 3 = k.
  always_comb begin
    in_bank = '0;
    for (int j = 0; j < 46; j++) begin
      in_bank[j % 3] = in_bank[j % 3] ^ in_line[j];
    end
  end

  // CENTRE REGISTER
  rob_skid_buffer #(
    .WIDTH (PAYLOAD)
  ) u_centre_buffer (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   ({in_bank, in_wave, in_line, in_sector, in_dest, in_lanes, in_acquire}),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (head_data)
  );

  assign {head_bank, head_wave, head_line, head_sector, head_dest, head_lanes, head_acquire} = head_data;

  // ENTRY CHOICE
  assign bank_free = free[head_bank];
  assign free_any = |bank_free;

  always_comb begin
    entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (bank_free[e]) begin
        entry = 5'(e);
      end
    end
  end

  // STALL
  assign acquire_full = ungranted[head_wave] == 3'd7;
  assign head_ready = free_any && miss_credits != 3'd0 && !(head_acquire && acquire_full);
  assign fire = head_valid && head_ready;

  assign allocate_acquire = fire && head_acquire;
  assign allocate_wave = head_wave;

  // SNAPSHOT
  // Taken from the count after this edge's decrement, as the wait count is.
  assign ahead_count = ungranted[head_wave] - 3'(grant_next[head_wave]);

  // FREE VECTORS AND COUNTS
  for (genvar b = 0; b < 8; b++) begin : g_free
    logic [ENTRIES-1:0] release_mask;
    logic [ENTRIES-1:0] allocate_mask;

    assign release_mask = free_valid[b] ? ENTRIES'(1) << free_entry[b] : '0;
    assign allocate_mask = fire && head_bank == 3'(b) ? ENTRIES'(1) << entry : '0;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        free[b] <= '1;
      end else begin
        free[b] <= (free[b] & ~allocate_mask) | release_mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ungranted <= '0;
      miss_credits <= 3'(MISS_DEPTH);
    end else begin
      for (int w = 0; w < 32; w++) begin
        ungranted[w] <= ungranted[w] - 3'(grant_next[w]) + 3'(allocate_acquire && head_wave == 5'(w));
      end
      miss_credits <= miss_credits - 3'(fire) + 3'(miss_credit);
    end
  end

  // BANK AND MISS REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_alloc_valid <= '0;
      miss_valid <= 1'b0;
    end else begin
      bank_alloc_valid <= fire ? 8'(1) << head_bank : 8'd0;
      miss_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    alloc_entry <= entry;
    alloc_wave <= head_wave;
    alloc_line <= head_line;
    alloc_dest <= head_dest;
    alloc_lanes <= head_lanes;
    alloc_acquire <= head_acquire;
    alloc_wait <= wait_count;
    alloc_ahead <= ahead_count;
    miss_tag <= {head_bank, entry};
    miss_line <= head_line;
    miss_sector <= head_sector;
  end

endmodule
