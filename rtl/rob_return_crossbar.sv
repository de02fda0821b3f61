// Return path from the bank heads to the two register file ports.
module rob_return_crossbar #(
  parameter int RET_CREDITS = 8
) (
  input  logic              clk,
  input  logic              reset_n,

  input  logic [1:0][7:0]   grant_select,     // arbiter grant register
  input  logic [7:0][4:0]   head_wave,
  input  logic [7:0][7:0]   head_dest,
  input  logic [7:0][31:0]  head_lanes,
  input  logic [7:0][255:0] head_data,
  input  logic [7:0][7:0]   head_age,

  output logic [1:0]        ret_valid,
  output logic [1:0][4:0]   ret_wave,
  output logic [1:0][7:0]   ret_dest,
  output logic [1:0][31:0]  ret_lanes,
  output logic [1:0][255:0] ret_data,
  input  logic [1:0]        ret_credit,

  output logic [1:0]        credit_return,    // accepted credits, to the arbiter

  output logic [1:0]        sample_valid,     // to the release monitors
  output logic [1:0][2:0]   sample_bank,
  output logic [1:0][7:0]   sample_age
);

  function automatic int count_bits(int value);
    int bits = 1;
    while ((1 << bits) <= value) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int CREDIT_BITS = count_bits(RET_CREDITS);
  localparam int SECTOR = 301;              // wave, destination, lanes, data

  logic [7:0][SECTOR+7:0]       head;
  logic [1:0][4:0][SECTOR+7:0]  trunk;
  logic [1:0][2:0]              select_bank;
  logic [1:0][SECTOR-1:0]       west_sector;
  logic [1:0]                   return_valid;
  logic [1:0][SECTOR-1:0]       return_sector;
  logic [1:0][SECTOR-1:0]       port_sector;
  logic [1:0]                   credit_in;
  logic [1:0]                   valid_delayed;
  logic [1:0]                   accept;
  logic [1:0][CREDIT_BITS-1:0]  port_credits;

  // DISTRIBUTED SELECT
  // Written as a chain from the east column (banks 3 and 7) to the west
  // column (banks 0 and 4), so that each column joins the trunk where it
  // passes.
  for (genvar b = 0; b < 8; b++) begin : g_head
    assign head[b] = {head_wave[b], head_dest[b], head_lanes[b], head_data[b], head_age[b]};
  end

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [7:0] port_select;

    assign port_select = grant_select[p];
    assign trunk[p][4] = '0;

    for (genvar c = 3; c >= 0; c--) begin : g_column
      assign trunk[p][c] = trunk[p][c + 1] | ({(SECTOR + 8){port_select[c]}} & head[c]) | ({(SECTOR + 8){port_select[c + 4]}} & head[c + 4]);
    end

    always_comb begin
      select_bank[p] = '0;
      for (int b = 0; b < 8; b++) begin
        if (port_select[b]) begin
          select_bank[p] = 3'(b);
        end
      end
    end

    // west end register
    always_ff @(posedge clk) begin
      sample_bank[p] <= select_bank[p];
      {west_sector[p], sample_age[p]} <= trunk[p][0];
    end

    assign {ret_wave[p], ret_dest[p], ret_lanes[p], ret_data[p]} = port_sector[p];
  end

  // RETURN AND PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_valid <= '0;
      return_valid <= '0;
      ret_valid <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        sample_valid[p] <= |grant_select[p];
      end
      return_valid <= sample_valid;
      ret_valid <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_sector <= west_sector;
    port_sector <= return_sector;
  end

  // CREDITS
  // The count seen at the port. A credit is checked against the count at
  // the start of its own cycle, so both inputs are taken one cycle late.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_in <= '0;
      valid_delayed <= '0;
      port_credits <= {2{CREDIT_BITS'(RET_CREDITS)}};
      credit_return <= '0;
    end else begin
      credit_in <= ret_credit;
      valid_delayed <= ret_valid;
      for (int p = 0; p < 2; p++) begin
        port_credits[p] <= port_credits[p] - CREDIT_BITS'(valid_delayed[p]) + CREDIT_BITS'(accept[p]);
      end
      credit_return <= accept;
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      accept[p] = credit_in[p] && port_credits[p] != CREDIT_BITS'(RET_CREDITS);
    end
  end

endmodule
