`timescale 1ps/1ps

module rob_bank #(
  parameter int ENTRIES = 29
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         alloc_valid,
  input  logic [4:0]   alloc_entry,
  input  logic [4:0]   alloc_wave,
  input  logic [45:0]  alloc_line,
  input  logic [7:0]   alloc_dest,
  input  logic [31:0]  alloc_lanes,
  input  logic         alloc_acquire,
  input  logic [2:0]   alloc_wait,
  input  logic [2:0]   alloc_ahead,

  input  logic         fill_valid,
  input  logic [4:0]   fill_entry,
  input  logic [255:0] fill_data,

  input  logic [31:0]  release_vector,
  input  logic [31:0]  grant_vector,
  input  logic         parity_inject,
  input  logic         queue_pop,

  output logic         release_valid,
  output logic [4:0]   release_wave,
  output logic         free_valid,
  output logic [4:0]   free_entry,

  output logic [1:0]   queue_count,
  output logic [4:0]   queue_wave0,
  output logic         queue_acquire0,
  output logic [2:0]   queue_ahead0,
  output logic [4:0]   queue_wave1,
  output logic         queue_acquire1,
  output logic [2:0]   queue_ahead1,
  output logic [7:0]   head_dest,
  output logic [31:0]  head_lanes,
  output logic [255:0] head_data,
  output logic [7:0]   head_age,

  output logic         parity_error_valid,
  output logic [4:0]   parity_error_entry,
  output logic         fill_error_valid,
  output logic [4:0]   fill_error_entry
);

  // RESET PATH DELAY
  // A transport delay, so that every edge of rst_n arrives, however close
  // together. The run gives it with +bank_reset_delay_ps=N.
  int   delay_ps = 0;
  logic rst_n_late;

  initial begin
    void'($value$plusargs("bank_reset_delay_ps=%d", delay_ps));
  end

  always @(rst_n) begin
    if (delay_ps == 0) begin
      rst_n_late = rst_n;
    end else begin
      rst_n_late <= #(delay_ps) rst_n;
    end
  end

  // BANK
  rob_bank_logic #(
    .ENTRIES (ENTRIES)
  ) u_logic (
    .clk                (clk),
    .rst_n              (rst_n_late),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .alloc_valid        (alloc_valid),
    .alloc_entry        (alloc_entry),
    .alloc_wave         (alloc_wave),
    .alloc_line         (alloc_line),
    .alloc_dest         (alloc_dest),
    .alloc_lanes        (alloc_lanes),
    .alloc_acquire      (alloc_acquire),
    .alloc_wait         (alloc_wait),
    .alloc_ahead        (alloc_ahead),
    .fill_valid         (fill_valid),
    .fill_entry         (fill_entry),
    .fill_data          (fill_data),
    .release_vector     (release_vector),
    .grant_vector       (grant_vector),
    .parity_inject      (parity_inject),
    .queue_pop          (queue_pop),
    .release_valid      (release_valid),
    .release_wave       (release_wave),
    .free_valid         (free_valid),
    .free_entry         (free_entry),
    .queue_count        (queue_count),
    .queue_wave0        (queue_wave0),
    .queue_acquire0     (queue_acquire0),
    .queue_ahead0       (queue_ahead0),
    .queue_wave1        (queue_wave1),
    .queue_acquire1     (queue_acquire1),
    .queue_ahead1       (queue_ahead1),
    .head_dest          (head_dest),
    .head_lanes         (head_lanes),
    .head_data          (head_data),
    .head_age           (head_age),
    .parity_error_valid (parity_error_valid),
    .parity_error_entry (parity_error_entry),
    .fill_error_valid   (fill_error_valid),
    .fill_error_entry   (fill_error_entry)
  );

  // CONTRACT AT THE BANK PINS
  rob_bank_reset_check u_pins (
    .clk                (clk),
    .rst_n              (rst_n_late),
    .release_valid      (release_valid),
    .free_valid         (free_valid),
    .queue_count        (queue_count),
    .parity_error_valid (parity_error_valid),
    .fill_error_valid   (fill_error_valid)
  );

endmodule
