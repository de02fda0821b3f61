module rob_bank_reset_check (
  input logic       clk,
  input logic       rst_n,
  input logic       release_valid,
  input logic       free_valid,
  input logic [1:0] queue_count,
  input logic       parity_error_valid,
  input logic       fill_error_valid
);

  localparam int REPORTED = 4;

  logic low_at_edge = 1'b0;    // rst_n low at the last edge
  logic low_before = 1'b0;     // rst_n low at the edge before that
  int   violations = 0;

  always @(posedge clk) begin
    low_before <= low_at_edge;
    low_at_edge <= rst_n === 1'b0;
  end

  // Checked mid-cycle, once every report has settled from its register.
  // An edge with rst_n low must clear the reports, and so must the first
  // edge after rst_n rises.
  always @(negedge clk) begin
    if ((low_at_edge || low_before) &&
        {release_valid, free_valid, queue_count, parity_error_valid, fill_error_valid} !== 6'b0) begin
      violations++;
      if (violations <= REPORTED && low_at_edge) begin
        $error("reports set after an edge with rst_n low: release_valid %b free_valid %b queue_count %b parity_error_valid %b fill_error_valid %b",
               release_valid, free_valid, queue_count, parity_error_valid, fill_error_valid);
      end else if (violations <= REPORTED) begin
        $error("reports set after the first edge with rst_n high: release_valid %b free_valid %b queue_count %b parity_error_valid %b fill_error_valid %b",
               release_valid, free_valid, queue_count, parity_error_valid, fill_error_valid);
      end
    end
  end

endmodule
