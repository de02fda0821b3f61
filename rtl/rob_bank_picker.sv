// Age matrix and oldest-ready picker of one bank.
module rob_bank_picker #(
  parameter int ENTRIES = 32
) (
  input  logic               clk,
  input  logic               reset,
  input  logic [ENTRIES-1:0] allocate,
  input  logic [ENTRIES-1:0] eligible_next,
  input  logic [ENTRIES-1:0] entry_valid,
  input  logic [ENTRIES-1:0] blocked_next,
  input  logic               room,            // the output queue can take a release
  output logic [ENTRIES-1:0] pick,            // oldest ready entry, before the room check
  output logic [ENTRIES-1:0] release_select,
  output logic               pick_any,        // some entry is ready, whether or not there is room
  output logic               release_any,
  output logic [4:0]         release_address
);

  // AGE MATRIX
  // Bit (i, j) with i < j is set when entry i was allocated before entry j.
  // Only this triangle is stored. Every pair is rewritten when either entry is
  // allocated, so no reset is needed.
  wire  [ENTRIES-2:0][ENTRIES-1:0] first;

  for (genvar i = 0; i < ENTRIES - 1; i++) begin : g_age_row
    for (genvar j = 0; j < ENTRIES; j++) begin : g_age_column
      if (i < j) begin : g_bit
        logic earlier;

        always_ff @(posedge clk) begin
          earlier <= allocate[j] | (earlier & ~allocate[i]);
        end

        assign first[i][j] = earlier;
      end else begin : g_none
        assign first[i][j] = 1'b0;
      end
    end
  end

  // PICKER
  // Ready flags are formed from the next state and registered, so that the
  // release loop starts from a flop. Entry i is picked when it is ready and no
  // older entry is. Each row is one wide AND, which keeps the loop shallow.
  // The late room check is kept out of the registered flags. The dependency
  // matrix clears on the pick alone, and the release of the entry itself is
  // applied through its valid flop after the edge.
  logic [ENTRIES-1:0]              ready_state;  // ready unless released at the last edge
  logic [ENTRIES-1:0]              ready;
  wire  [ENTRIES-1:0][ENTRIES-1:0] older_idle;   // bit (i, j): j is not a ready entry older than i

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_state <= '0;
    end else begin
      ready_state <= eligible_next & ~blocked_next;
    end
  end

  assign ready = ready_state & entry_valid;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_pick_row
    for (genvar j = 0; j < ENTRIES; j++) begin : g_pick_column
      if (j < i) begin : g_lower
        assign older_idle[i][j] = ~(ready[j] & first[j][i]);
      end else if (j > i) begin : g_upper
        assign older_idle[i][j] = ~(ready[j] & ~first[i][j]);
      end else begin : g_self
        assign older_idle[i][j] = 1'b1;
      end
    end

    assign pick[i] = ready[i] & (&older_idle[i]);
  end

  assign pick_any = |ready;
  assign release_any = room & pick_any;
  assign release_select = pick & {ENTRIES{room}};

  // ONE-HOT TO BINARY
  for (genvar b = 0; b < 5; b++) begin : g_address
    logic [ENTRIES-1:0] members;

    always_comb begin
      for (int i = 0; i < ENTRIES; i++) begin
        members[i] = pick[i] & (((i >> b) & 1) == 1);
      end
    end

    assign release_address[b] = |members;
  end

endmodule
