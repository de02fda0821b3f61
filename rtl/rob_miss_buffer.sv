// Miss request queue at the east edge, popped by miss_ready in its own cycle.
module rob_miss_buffer #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        push,
  input  logic [55:0] push_data,

  output logic        miss_valid,      // head entry valid
  input  logic        miss_ready,
  output logic [55:0] miss_data,       // head entry

  output logic        credit           // one entry freed, to the allocation stage
);

  logic [DEPTH-1:0]       valid;
  logic [DEPTH-1:0][55:0] data;
  logic [DEPTH-1:0]       shifted_valid;
  logic [DEPTH-1:0]       write;
  logic                   pop;

  // miss_ready arrives late in the cycle, so it only selects between the
  // shifted and the held contents.
  assign pop = valid[0] && miss_ready;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == DEPTH - 1) begin
        shifted_valid[i] = pop ? 1'b0 : valid[i];
      end else begin
        shifted_valid[i] = pop ? valid[i + 1] : valid[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        write[i] = push && !shifted_valid[i];
      end else begin
        write[i] = push && !shifted_valid[i] && shifted_valid[i - 1];
      end
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
      credit <= 1'b0;
    end else begin
      valid <= shifted_valid | write;
      credit <= pop;
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write[i]) begin
        data[i] <= push_data;
      end else if (pop && i < DEPTH - 1) begin
        data[i] <= data[i + 1];
      end
    end
  end

  assign miss_valid = valid[0];
  assign miss_data = data[0];

endmodule
