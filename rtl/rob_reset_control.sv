// Reset synchronizers of both clock domains and the bank reset registers.
module rob_reset_control (
  input  logic       core_clk,
  input  logic       apb_clk,
  input  logic       core_rst_n,
  input  logic       apb_rst_n,

  output logic       core_reset_n,       // core logic and port gating
  output logic       register_reset_n,   // core-domain registers, either reset
  output logic       apb_reset_n,        // APB logic
  output logic [7:0] bank_reset_n
);

  logic register_apb_reset_n;

  // SYNCHRONIZERS
  rob_sync u_core_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (core_reset_n)
  );

  rob_sync u_register_sync (
    .clk   (core_clk),
    .rst_n (apb_rst_n),
    .d     (1'b1),
    .q     (register_apb_reset_n)
  );

  rob_sync u_apb_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (1'b1),
    .q     (apb_reset_n)
  );

  assign register_reset_n = core_reset_n && register_apb_reset_n;

  // BANK RESETS
  // One register per bank, placed by its column, so that the bank reset
  // does not share the synchronizer's long net. Banks leave reset one
  // cycle after the top's own logic.
  always_ff @(posedge core_clk) begin
    bank_reset_n <= {8{core_reset_n}};
  end

endmodule
