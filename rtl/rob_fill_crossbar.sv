// Fill conflict stage at the east edge and the per-bank fill selects.
module rob_fill_crossbar (
  input  logic              clk,
  input  logic              reset_n,

  // heads of the two channel buffers
  input  logic [1:0]        channel_valid,
  output logic [1:0]        channel_pop,
  input  logic [1:0][7:0]   channel_tag,
  input  logic [1:0][255:0] channel_data,

  // banks
  output logic [7:0]        fill_valid,
  output logic [7:0][4:0]   fill_entry,
  output logic [7:0][255:0] fill_data
);

  logic                     meet;
  logic                     priority_channel;    // channel that goes first at a meeting
  logic [1:0][7:0]          issue_bank;          // one-hot, zero when idle
  logic [1:0][4:0]          issue_entry;
  logic [1:0][255:0]        issue_data;

  // CONFLICT STAGE
  assign meet = channel_valid[0] && channel_valid[1] && channel_tag[0][7:5] == channel_tag[1][7:5];
  assign channel_pop[0] = channel_valid[0] && !(meet && priority_channel);
  assign channel_pop[1] = channel_valid[1] && !(meet && !priority_channel);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      priority_channel <= 1'b0;
    end else if (meet) begin
      priority_channel <= !priority_channel;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_issue
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        issue_bank[c] <= '0;
      end else begin
        issue_bank[c] <= channel_pop[c] ? 8'(1) << channel_tag[c][7:5] : 8'd0;
      end
    end

    always_ff @(posedge clk) begin
      issue_entry[c] <= channel_tag[c][4:0];
      issue_data[c] <= channel_data[c];
    end
  end

  // BANK SELECTS
  // Both channels run west along the band. The conflict stage leaves at
  // most one of them for each bank.
  for (genvar b = 0; b < 8; b++) begin : g_bank
    assign fill_valid[b] = issue_bank[0][b] || issue_bank[1][b];
    assign fill_entry[b] = issue_bank[1][b] ? issue_entry[1] : issue_entry[0];
    assign fill_data[b] = issue_bank[1][b] ? issue_data[1] : issue_data[0];
  end

endmodule
