// Two-entry buffer with a registered ready for a valid/ready input.
module rob_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             in_valid,
  output logic             in_ready,     // spare entry empty
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             pop;

  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;

  // CONTROL
  // in_ready resets high because it marks the spare entry empty. The port
  // that it drives is gated by the reset synchronizer instead.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      in_ready <= 1'b1;
    end else begin
      out_valid <= !in_ready || push || (out_valid && !pop);
      in_ready <= pop || (in_ready && !(push && out_valid));
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (pop || !out_valid) begin
      out_data <= in_ready ? in_data : spare_data;
    end
  end

  // The spare entry is loaded in every cycle in which it is empty, so that
  // its enable is a register and does not wait for out_ready. Its contents
  // are used only after in_ready has fallen.
  always_ff @(posedge clk) begin
    if (in_ready) begin
      spare_data <= in_data;
    end
  end

endmodule
