// Release-to-return count, sum and maximum of one bank.
module rob_release_monitor (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        sample_valid,
  input  logic [7:0]  sample_latency,
  input  logic        clear,

  output logic [31:0] count,
  output logic [31:0] sum,
  output logic [7:0]  maximum
);

  // A clear in the cycle of a sample wins, and the sample is not counted.
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      count <= '0;
      sum <= '0;
      maximum <= '0;
    end else if (sample_valid) begin
      count <= count + 32'd1;
      sum <= sum + 32'(sample_latency);
      if (sample_latency > maximum) begin
        maximum <= sample_latency;
      end
    end
  end

endmodule
