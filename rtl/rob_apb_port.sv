// APB3 slave in the apb_clk domain with a request/acknowledge handshake to the core registers.
module rob_apb_port #(
  parameter int ENTRIES = 32,
  parameter int RET_CREDITS = 8
) (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // core registers, core_clk domain
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [7:0]  request_wdata,
  output logic        apb_clear,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        core_ready
);

  localparam logic [31:0] ID = 32'h524F4201;
  localparam logic [31:0] PARAMS = {16'd0, 8'(RET_CREDITS), 8'(ENTRIES)};

  logic       ready_sync;
  logic       acknowledge_sync;
  logic       engaged;
  logic       start;
  logic [9:0] word;
  logic       is_id;
  logic       is_params;
  logic       is_core;
  logic       read_only;
  logic       local_ok;
  logic       core_ok;
  logic       pending;
  logic       answer_local;
  logic       answer_core;
  logic       abort;
  logic       unused_bits;

  // SYNCHRONIZERS
  rob_sync u_ready_sync (
    .clk   (clk),
    .rst_n (reset_n),
    .d     (core_ready),
    .q     (ready_sync)
  );

  rob_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (reset_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // DECODE
  // Byte lanes and the upper data bits are not used: every register is a
  // word, and no writable field lies above bit 7.
  assign unused_bits = ^{paddr[1:0], pwdata[31:8]};

  // An access is classified in its setup cycle, so that local registers and
  // errors answer in the first access cycle. One whose setup cycle fell in
  // the reset is classified in its access phase.
  assign start = psel && !engaged;
  assign word = paddr[11:2];
  assign is_id = word == 10'h000;
  assign is_params = word == 10'h001;
  assign is_core = word == 10'h002 || word == 10'h003 || (word[9:5] == 5'b00010 && word[1:0] != 2'b11);
  assign read_only = word[9:5] == 5'b00010 && word[1:0] != 2'b00;
  assign local_ok = (is_id || is_params) && !pwrite;
  assign core_ok = is_core && !(pwrite && read_only) && ready_sync;

  // ANSWERS
  assign answer_local = start && !core_ok;
  assign answer_core = pending && request && acknowledge_sync && ready_sync;
  assign abort = pending && !ready_sync;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= answer_local || answer_core || abort;
      pslverr <= (answer_local && !local_ok) || abort;
      if (answer_local) begin
        prdata <= !local_ok ? 32'd0 : is_id ? ID : PARAMS;
      end else if (answer_core) begin
        prdata <= response_data;
      end else if (abort) begin
        prdata <= '0;
      end
    end
  end

  // HANDSHAKE
  // An answered access completes at the edge that ends its pready cycle.
  // A new request waits until the acknowledge of the last one has fallen.
  // A core reset seen while a request is open withdraws it, and the access
  // ends with an error.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      engaged <= 1'b0;
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      if (start) begin
        engaged <= 1'b1;
      end else if (pready && penable) begin
        engaged <= 1'b0;
      end
      if (start && core_ok) begin
        pending <= 1'b1;
      end else if (answer_core || abort) begin
        pending <= 1'b0;
      end
      if (pending && !request && !acknowledge_sync && ready_sync) begin
        request <= 1'b1;
      end else if (answer_core || abort) begin
        request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && core_ok) begin
      request_write <= pwrite;
      request_address <= word;
      request_wdata <= pwdata[7:0];
    end
  end

  // apb_clear rises at least one cycle after request falls, so the core
  // side has seen the request low before it leaves reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      apb_clear <= 1'b0;
    end else begin
      apb_clear <= !ready_sync && !request && !acknowledge_sync;
    end
  end

endmodule
