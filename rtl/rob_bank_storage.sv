// Sector storage of one bank: seven SRAMs with byte parity.
module rob_bank_storage (
  input  logic         clk,

  input  logic         write_enable,
  input  logic [4:0]   write_address,
  input  logic [255:0] write_data,
  input  logic [31:0]  write_lanes,
  input  logic         parity_inject,   // store byte 0's parity inverted

  input  logic         read_enable,
  input  logic [4:0]   read_address,
  output logic [255:0] read_data,
  output logic [31:0]  read_lanes,
  output logic         parity_error     // read data of the last read fail their parity
);

  localparam int MACROS = 7;
  localparam int WIDTH = 46;

  logic [31:0]             write_parity;
  logic [31:0]             read_parity;
  logic [MACROS*WIDTH-1:0] write_word;
  logic [MACROS*WIDTH-1:0] read_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]              read_spare;
  /* verilator lint_on UNUSEDSIGNAL */

  // PARITY GENERATION
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      write_parity[k] = ^write_data[8*k +: 8];
    end
  end

  // Word layout: data, parity, lane mask, two unused columns.
  assign write_word = {2'b00, write_lanes, write_parity[31:1], write_parity[0] ^ parity_inject, write_data};


  // MACROS
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    rob_sram_32x46 u_sram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_word[WIDTH*m +: WIDTH]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_word[WIDTH*m +: WIDTH])
    );
  end

  assign {read_spare, read_lanes, read_parity, read_data} = read_word;

  // PARITY CHECK
  logic [31:0] byte_error;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      byte_error[k] = (^read_data[8*k +: 8]) ^ read_parity[k];
    end
  end

  assign parity_error = |byte_error;

endmodule
