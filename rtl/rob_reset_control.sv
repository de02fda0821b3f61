// Reset synchronizers of both clock domains and the bank reset registers.
module rob_reset_control (
  input  logic       core_clk,
  input  logic       apb_clk,
  input  logic       core_rst_n,
  input  logic       apb_rst_n,

  output logic       core_reset_n,       // core logic and west port gating
  output logic       east_reset_n,       // east port gating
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

  // The east ports are gated by a copy of their own, placed at the east
  // edge, because the west copy is a full band length away. It has a third
  // stage, so that it never releases before the west copy has released the
  // buffers behind those ports, whichever edge each copy first sees the
  // release at.
  rob_sync #(
    .STAGES (3)
  ) u_east_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (east_reset_n)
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
  // does not share the synchronizer's long net. It is cleared with the
  // synchronizer output, so even a pulse shorter than a cycle reaches every
  // bank. The bank's logic enters reset at the first edge at which its pin
  // is low and leaves it two cycles after the top's logic.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      bank_reset_n <= '0;
    end else begin
      bank_reset_n <= '1;
    end
  end

endmodule
