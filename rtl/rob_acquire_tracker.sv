// Per-wave count of unreleased acquires and the broadcast release vector.
module rob_acquire_tracker (
  input  logic            clk,
  input  logic            reset_n,

  input  logic [7:0]      release_valid,     // bank reports, cycle 1
  input  logic [7:0][4:0] release_wave,

  input  logic            allocate_acquire,  // acquire allocated in this cycle
  input  logic [4:0]      allocate_wave,
  output logic [2:0]      wait_count,        // snapshot for a load of allocate_wave

  output logic [31:0]     release_vector
);

  logic [31:0]      release_next;
  logic [31:0][2:0] unreleased;

  // RELEASE VECTOR
  // Acquires of one wave are released at least four cycles apart, so an
  // OR over the banks never loses a release.
  always_comb begin
    release_next = '0;
    for (int b = 0; b < 8; b++) begin
      if (release_valid[b]) begin
        release_next[release_wave[b]] = 1'b1;
      end
    end
  end

  // SNAPSHOT
  // The count after this edge's decrement, so that a release that reaches
  // the bank together with the entry is already left out.
  assign wait_count = unreleased[allocate_wave] - 3'(release_next[allocate_wave]);

  // COUNTS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_vector <= '0;
      unreleased <= '0;
    end else begin
      release_vector <= release_next;
      for (int w = 0; w < 32; w++) begin
        unreleased[w] <= unreleased[w] - 3'(release_next[w]) + 3'(allocate_acquire && allocate_wave == 5'(w));
      end
    end
  end

endmodule
