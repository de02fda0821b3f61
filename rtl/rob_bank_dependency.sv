// Same-line dependency matrix of one bank.
module rob_bank_dependency #(
  parameter int ENTRIES = 32
) (
  input  logic               clk,
  input  logic [ENTRIES-1:0] allocate,
  input  logic [ENTRIES-1:0] line_hit,
  input  logic [ENTRIES-1:0] pick,            // oldest ready entry, whether or not it is released
  output logic [ENTRIES-1:0] blocked_next    // waits for an older same-line entry not yet picked
);

  wire  [ENTRIES-1:0][ENTRIES-1:0] waits_on_next;  // bit (i, j): entry i waits for the older same-line entry j
  logic [ENTRIES-1:0]              clear;
  logic [ENTRIES-1:0]              pending_row;
  logic [ENTRIES-1:0]              pending_hit;

  // ROW WRITE
  // The CAM result is registered and the row is written one edge after the
  // entry, to keep the CAM out of the release loop. The entry cannot be filled
  // before that edge, so the delay is never seen. A pick in the compare cycle
  // is masked here, and later ones clear the column as usual.
  always_ff @(posedge clk) begin
    pending_row <= allocate;
    pending_hit <= line_hit & ~pick;
  end

  // A pick clears its column even when the output queue has no room, so the
  // late room check stays out of the matrix and its OR trees. This is safe
  // because a picked entry stays ready until it is released, and every entry
  // that waits for it is younger, so none can be picked before it.
  // The clear wins over a set on the same edge, so a load allocated as its
  // predecessor leaves never waits for the entry's next occupant. Allocation
  // of an entry also clears its column.
  assign clear = pick | allocate;

  // The row is loaded whole, so no reset is needed.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_row
    for (genvar j = 0; j < ENTRIES; j++) begin : g_column
      if (i == j) begin : g_self
        assign waits_on_next[i][j] = 1'b0;
      end else begin : g_bit
        logic waiting;

        assign waits_on_next[i][j] = (pending_row[i] ? pending_hit[j] : waiting) & ~clear[j];

        always_ff @(posedge clk) begin
          waiting <= waits_on_next[i][j];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      blocked_next[i] = |waits_on_next[i];
    end
  end

endmodule
