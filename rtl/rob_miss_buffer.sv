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
  logic [DEPTH-1:0]       valid_hold;
  logic [DEPTH-1:0]       valid_pop;
  logic [DEPTH-1:0]       write_hold;
  logic [DEPTH-1:0]       write_pop;
  logic [DEPTH-1:0]       load;
  logic [DEPTH-1:0]       shift;
  logic                   pop;

  // miss_ready arrives late in the cycle, so the next state is formed for a
  // pop and for none, and the pop selects between them last.
  assign pop = valid[0] && miss_ready;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      valid_pop[i] = i < DEPTH - 1 ? valid[(i + 1) % DEPTH] : 1'b0;
      write_hold[i] = push && !valid[i] && (i == 0 || valid[(i + DEPTH - 1) % DEPTH]);
      write_pop[i] = push && !valid_pop[i] && (i == 0 || valid_pop[(i + DEPTH - 1) % DEPTH]);
      valid_hold[i] = valid[i] || write_hold[i];
    end
  end

  // An entry below the last takes the entry above it on a pop, unless the
  // push lands there. The last entry takes every push that finds it empty,
  // even one that lands lower down, so that its enable does not wait for
  // miss_ready. Its data are used only once it is valid, and the allocation
  // stage never pushes into a full buffer.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      shift[i] = pop && i < DEPTH - 1 && !write_pop[i];
      if (i == DEPTH - 1) begin
        load[i] = push && !valid[i];
      end else begin
        load[i] = pop || write_hold[i];
      end
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
      credit <= 1'b0;
    end else begin
      valid <= pop ? valid_pop | write_pop : valid_hold;
      credit <= pop;
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (load[i]) begin
        data[i] <= shift[i] ? data[(i + 1) % DEPTH] : push_data;
      end
    end
  end

  assign miss_valid = valid[0];
  assign miss_data = data[0];

endmodule
