// Core-domain configuration registers and the core side of the APB handshake.
module rob_core_registers (
  input  logic             clk,
  input  logic             reset_n,            // core reset
  input  logic             register_reset_n,   // core or APB reset

  // APB side, apb_clk domain
  input  logic             request,
  input  logic             request_write,      // held while request is high
  input  logic [9:0]       request_address,
  input  logic [7:0]       request_wdata,
  input  logic             apb_clear,
  output logic             acknowledge,
  output logic [31:0]      response_data,      // held while acknowledge is high
  output logic             core_ready,

  // banks
  input  logic [7:0]       parity_error_valid,
  input  logic [7:0][4:0]  parity_error_entry,
  input  logic [7:0]       fill_error_valid,
  input  logic [7:0][4:0]  fill_error_entry,
  output logic [7:0]       parity_inject,

  // sectors leaving the return crossbar
  input  logic [1:0]       sample_valid,
  input  logic [1:0][2:0]  sample_bank,
  input  logic [1:0][7:0]  sample_age
);

  // Cycles from the pop, where head_age is sampled, to retN_valid.
  localparam int POP_TO_PORT = 3;

  logic             request_sync;
  logic             clear_sync;
  logic             access_enable;
  logic             perform;
  logic             write;
  logic             is_status;
  logic             is_inject;
  logic             is_monitor;
  logic [2:0]       monitor_bank;
  logic [1:0]       monitor_field;
  logic [31:0]      read_value;

  logic [7:0]       parity_seen;
  logic [7:0][4:0]  parity_entry;
  logic [7:0]       fill_seen;
  logic [7:0][4:0]  fill_entry;
  logic             error_found;
  logic [2:0]       error_bank;
  logic [4:0]       error_entry;
  logic             error_kind;
  logic [1:0]       error_bits;
  logic [1:0]       status_clear;
  logic [1:0]       remaining;
  logic [2:0]       first_bank;
  logic [4:0]       first_entry;
  logic             first_kind;

  logic [1:0][8:0]  latency_sum;
  logic [1:0]       sample_seen;
  logic [1:0][2:0]  sample_source;
  logic [1:0][7:0]  latency;
  logic [7:0]       monitor_valid;
  logic [7:0][7:0]  monitor_latency;
  logic [7:0]       monitor_clear;
  logic [7:0][31:0] monitor_count;
  logic [7:0][31:0] monitor_sum;
  logic [7:0][7:0]  monitor_maximum;

  // HANDSHAKE
  rob_sync u_request_sync (
    .clk   (clk),
    .rst_n (reset_n),
    .d     (request),
    .q     (request_sync)
  );

  rob_sync u_clear_sync (
    .clk   (clk),
    .rst_n (reset_n),
    .d     (apb_clear),
    .q     (clear_sync)
  );

  // The access logic stays in reset after either reset until the APB side
  // reports that it has seen core_ready low and dropped its request. A
  // request still high from before the reset is therefore never served.
  always_ff @(posedge clk) begin
    if (!register_reset_n) begin
      access_enable <= 1'b0;
    end else if (clear_sync) begin
      access_enable <= 1'b1;
    end
  end

  assign core_ready = access_enable;

  always_ff @(posedge clk) begin
    if (!register_reset_n || !access_enable) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  assign perform = access_enable && request_sync && !acknowledge;
  assign write = perform && request_write;

  // DECODE
  assign is_status = request_address == 10'h002;
  assign is_inject = request_address == 10'h003;
  assign is_monitor = request_address[9:5] == 5'b00010;
  assign monitor_bank = request_address[4:2];
  assign monitor_field = request_address[1:0];

  always_comb begin
    read_value = '0;
    if (is_status) begin
      read_value = {15'd0, first_kind, 3'd0, first_entry, 1'b0, first_bank, 2'd0, error_bits};
    end
    if (is_inject) begin
      read_value = {24'd0, parity_inject};
    end
    if (is_monitor && monitor_field == 2'd0) begin
      read_value = monitor_count[monitor_bank];
    end
    if (is_monitor && monitor_field == 2'd1) begin
      read_value = monitor_sum[monitor_bank];
    end
    if (is_monitor && monitor_field == 2'd2) begin
      read_value = {24'd0, monitor_maximum[monitor_bank]};
    end
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      response_data <= read_value;
    end
  end

  // PARITY INJECTION
  always_ff @(posedge clk) begin
    if (!register_reset_n) begin
      parity_inject <= '0;
    end else if (write && is_inject) begin
      parity_inject <= request_wdata;
    end
  end

  // ERROR STATUS
  // Bank reports are registered once here because they cross the band.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      parity_seen <= '0;
      fill_seen <= '0;
    end else begin
      parity_seen <= parity_error_valid;
      fill_seen <= fill_error_valid;
    end
  end

  always_ff @(posedge clk) begin
    parity_entry <= parity_error_entry;
    fill_entry <= fill_error_entry;
  end

  // Errors in one cycle: the lowest bank is recorded, and in one bank a
  // parity error before a fill error.
  always_comb begin
    error_found = 1'b0;
    error_bank = '0;
    error_entry = '0;
    error_kind = 1'b0;
    for (int b = 7; b >= 0; b--) begin
      if (fill_seen[b]) begin
        error_found = 1'b1;
        error_bank = 3'(b);
        error_entry = fill_entry[b];
        error_kind = 1'b1;
      end
      if (parity_seen[b]) begin
        error_found = 1'b1;
        error_bank = 3'(b);
        error_entry = parity_entry[b];
        error_kind = 1'b0;
      end
    end
  end

  // A write that clears the flags in the cycle of a new error leaves the
  // new flag set and records the new error as the first.
  assign status_clear = write && is_status ? request_wdata[1:0] : 2'b00;
  assign remaining = error_bits & ~status_clear;

  always_ff @(posedge clk) begin
    if (!register_reset_n) begin
      error_bits <= '0;
      first_bank <= '0;
      first_entry <= '0;
      first_kind <= 1'b0;
    end else begin
      error_bits <= remaining | {|fill_seen, |parity_seen};
      if (error_found && remaining == 2'b00) begin
        first_bank <= error_bank;
        first_entry <= error_entry;
        first_kind <= error_kind;
      end
    end
  end

  // RELEASE MONITORS
  // The latency is registered before the adders, since the samples arrive
  // from the west end of the return trunk.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_seen <= '0;
    end else begin
      sample_seen <= sample_valid;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_latency
    assign latency_sum[p] = 9'(sample_age[p]) + 9'(POP_TO_PORT);

    always_ff @(posedge clk) begin
      sample_source[p] <= sample_bank[p];
      latency[p] <= latency_sum[p][8] ? 8'd255 : latency_sum[p][7:0];
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      monitor_valid[b] = (sample_seen[0] && sample_source[0] == 3'(b)) || (sample_seen[1] && sample_source[1] == 3'(b));
      monitor_latency[b] = sample_seen[1] && sample_source[1] == 3'(b) ? latency[1] : latency[0];
      monitor_clear[b] = write && is_monitor && monitor_field == 2'd0 && monitor_bank == 3'(b);
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_monitor
    rob_release_monitor u_monitor (
      .clk            (clk),
      .reset_n        (register_reset_n),
      .sample_valid   (monitor_valid[b]),
      .sample_latency (monitor_latency[b]),
      .clear          (monitor_clear[b]),
      .count          (monitor_count[b]),
      .sum            (monitor_sum[b]),
      .maximum        (monitor_maximum[b])
    );
  end

endmodule
