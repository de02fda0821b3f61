// Return arbiter and its mutated copy side by side, the original driving the top.

// Named as the arbiter, so that rob_top instantiates the pair in its place
// and both copies see one and the same top.
module rob_return_arbiter #(
  parameter int RET_CREDITS = 8
) (
  input  logic            clk,
  input  logic            reset_n,
  input  logic [7:0][1:0] queue_count,
  input  logic [7:0][4:0] queue_wave0,
  input  logic [7:0]      queue_acquire0,
  input  logic [7:0][2:0] queue_ahead0,
  input  logic [7:0][4:0] queue_wave1,
  input  logic [7:0]      queue_acquire1,
  input  logic [7:0][2:0] queue_ahead1,
  input  logic [1:0]      credit_return,
  output logic [1:0][7:0] grant_select,
  output logic [7:0]      queue_pop,
  output logic [31:0]     grant_vector,
  output logic [31:0]     grant_next
);

  // ARBITER RESET
  // The bad-input run holds both copies in reset for RESET_DELAY more edges
  // than the banks, which moves their first cycle to where entries can wait.
`ifdef ARBITER_RESET_DELAY
  localparam int RESET_DELAY = `ARBITER_RESET_DELAY;
`else
  localparam int RESET_DELAY = 0;
`endif

  logic arbiter_reset_n;

  if (RESET_DELAY == 0) begin : g_direct
    assign arbiter_reset_n = reset_n;
  end else begin : g_delayed
    logic [RESET_DELAY-1:0] released;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        released <= '0;
      end else begin
        released <= {released, 1'b1};
      end
    end

    assign arbiter_reset_n = reset_n && released[RESET_DELAY-1];
  end

  // ORIGINAL
  logic [1:0][7:0] original_grant_select;
  logic [7:0]      original_queue_pop;
  logic [31:0]     original_grant_vector;
  logic [31:0]     original_grant_next;

  rob_return_arbiter_original #(
    .RET_CREDITS (RET_CREDITS)
  ) u_original (
    .clk            (clk),
    .reset_n        (arbiter_reset_n),
    .queue_count    (queue_count),
    .queue_wave0    (queue_wave0),
    .queue_acquire0 (queue_acquire0),
    .queue_ahead0   (queue_ahead0),
    .queue_wave1    (queue_wave1),
    .queue_acquire1 (queue_acquire1),
    .queue_ahead1   (queue_ahead1),
    .credit_return  (credit_return),
    .grant_select   (original_grant_select),
    .queue_pop      (original_queue_pop),
    .grant_vector   (original_grant_vector),
    .grant_next     (original_grant_next)
  );

  assign grant_select = original_grant_select;
  assign queue_pop = original_queue_pop;
  assign grant_vector = original_grant_vector;
  assign grant_next = original_grant_next;

  // MUTATED
  logic [1:0][7:0] mutated_grant_select;
  logic [7:0]      mutated_queue_pop;
  logic [31:0]     mutated_grant_vector;
  logic [31:0]     mutated_grant_next;

  rob_return_arbiter_mutated #(
    .RET_CREDITS (RET_CREDITS)
  ) u_mutated (
    .clk            (clk),
    .reset_n        (arbiter_reset_n),
    .queue_count    (queue_count),
    .queue_wave0    (queue_wave0),
    .queue_acquire0 (queue_acquire0),
    .queue_ahead0   (queue_ahead0),
    .queue_wave1    (queue_wave1),
    .queue_acquire1 (queue_acquire1),
    .queue_ahead1   (queue_ahead1),
    .credit_return  (credit_return),
    .grant_select   (mutated_grant_select),
    .queue_pop      (mutated_queue_pop),
    .grant_vector   (mutated_grant_vector),
    .grant_next     (mutated_grant_next)
  );

  // STATE OF BOTH COPIES
  // Every register of the arbiter, read through the hierarchy. The credit
  // flags are compared on their own, because they are where the copies
  // differ.
  logic state_equal;
  logic flags_equal;

  assign state_equal = {u_original.grant_select, u_original.queue_pop, u_original.older_acquire,
                        u_original.grant_vector, u_original.last_granted, u_original.credits,
                        u_original.last_wave, u_original.last_acquire, u_original.older_wave}
                    == {u_mutated.grant_select, u_mutated.queue_pop, u_mutated.older_acquire,
                        u_mutated.grant_vector, u_mutated.last_granted, u_mutated.credits,
                        u_mutated.last_wave, u_mutated.last_acquire, u_mutated.older_wave};
  assign flags_equal = u_original.available == u_mutated.available;

  // RESET PATH
  // The core synchronizer and each bank's reset register, read through the
  // hierarchy for the invariants that carry the induction. A bank's logic
  // is reset at the edge after its register is set, so every bank is still
  // held while the synchronizer reads 01.
  logic [1:0] core_sync_stage;
  logic [7:0] bank_reset;

  assign core_sync_stage = rob_top.u_reset_control.u_core_sync.stage;
  assign bank_reset = {rob_top.u_bank7.reset, rob_top.u_bank6.reset, rob_top.u_bank5.reset, rob_top.u_bank4.reset,
                       rob_top.u_bank3.reset, rob_top.u_bank2.reset, rob_top.u_bank1.reset, rob_top.u_bank0.reset};

  // RESET HISTORY
  // Both copies power up in one and the same, otherwise free, state. It is
  // assumed until the first clock edge, before which no register changes.
  logic power_up;
  logic reset_last_edge;
  logic first_cycle;

  initial begin
    power_up = 1'b1;
    reset_last_edge = 1'b0;
  end

  always_ff @(posedge clk) begin
    power_up <= 1'b0;
    reset_last_edge <= !arbiter_reset_n;
  end

  // The reset synchronizer asserts asynchronously, so a reset that begins
  // within the cycle ends this window early.
  assign first_cycle = reset_last_edge && arbiter_reset_n;

  // PROPERTIES
  always_comb begin
    if (power_up) begin
      same_start: assume (state_equal && flags_equal);
    end

    // invariants
    sync_order: assert (core_sync_stage != 2'b10);
    banks_in_reset: assert (core_sync_stage != 2'b01 || bank_reset == 8'hff);
    pop_cleared: assert (!reset_last_edge || original_queue_pop == '0);
`ifndef LEAVE_OUT_IDLE
    if (first_cycle) begin
      first_cycle_idle: assert (queue_count == '0);
    end
`endif

    // equivalence
    state_match: assert (state_equal && (flags_equal || reset_last_edge));
    outputs_match: assert ({original_grant_select, original_queue_pop, original_grant_vector, original_grant_next}
                           == {mutated_grant_select, mutated_queue_pop, mutated_grant_vector, mutated_grant_next});
  end

endmodule
