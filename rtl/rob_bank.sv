// Bank partition of the load return reorder buffer.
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

  // SCAN
  // Chains are stitched into the netlist after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in;
  assign scan_out = '0;

  // INPUT REGISTERS
  logic         reset;
  logic         reset_q;
  logic         alloc_valid_q;
  logic [4:0]   alloc_entry_q;
  logic [4:0]   alloc_wave_q;
  logic [45:0]  alloc_line_q;
  logic [7:0]   alloc_dest_q;
  logic [31:0]  alloc_lanes_q;
  logic         alloc_acquire_q;
  logic [2:0]   alloc_wait_q;
  logic [2:0]   alloc_ahead_q;
  logic         fill_valid_q;
  logic [4:0]   fill_entry_q;
  logic [255:0] fill_data_q;
  logic [31:0]  release_vector_q;
  logic [31:0]  grant_vector_q;
  logic         parity_inject_q;

  // RESET
  // The logic is reset at the first edge after rst_n falls, through the
  // pin itself, so that a reset that reaches the bank late in a cycle
  // still clears every report before the top leaves reset. The register
  // holds the reset for one edge after rst_n rises, which keeps the bank in
  // reset two cycles after the top.
  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
  end

  assign reset = reset_q || !rst_n;

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_valid_q <= 1'b0;
      fill_valid_q <= 1'b0;
      release_vector_q <= '0;
      grant_vector_q <= '0;
      parity_inject_q <= 1'b0;
    end else begin
      alloc_valid_q <= alloc_valid;
      fill_valid_q <= fill_valid;
      release_vector_q <= release_vector;
      grant_vector_q <= grant_vector;
      parity_inject_q <= parity_inject;
    end
  end

  always_ff @(posedge clk) begin
    alloc_entry_q <= alloc_entry;
    alloc_wave_q <= alloc_wave;
    alloc_line_q <= alloc_line;
    alloc_dest_q <= alloc_dest;
    alloc_lanes_q <= alloc_lanes;
    alloc_acquire_q <= alloc_acquire;
    alloc_wait_q <= alloc_wait;
    alloc_ahead_q <= alloc_ahead;
    fill_entry_q <= fill_entry;
    fill_data_q <= fill_data;
  end

  // ENTRIES
  logic [ENTRIES-1:0]      allocate;
  logic [ENTRIES-1:0]      line_hit;
  logic [ENTRIES-1:0]      eligible_next;
  wire  [ENTRIES-1:0]      entry_valid;
  logic [ENTRIES-1:0]      blocked_next;
  logic [ENTRIES-1:0]      pick;
  logic [ENTRIES-1:0]      release_select;
  logic                    pick_any;
  logic                    release_any;
  logic [4:0]              release_address;
  logic                    room;
  wire  [ENTRIES-1:0][4:0] entry_wave;
  wire  [ENTRIES-1:0][7:0] entry_dest;
  wire  [ENTRIES-1:0]      entry_acquire;
  logic [ENTRIES-1:0][2:0] entry_ahead_next;
  logic                    fill_write;
  logic                    fill_error;
  logic [31:0]             fill_lanes;

  rob_bank_entries #(
    .ENTRIES (ENTRIES)
  ) u_entries (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .alloc_valid      (alloc_valid_q),
    .alloc_entry      (alloc_entry_q),
    .alloc_wave       (alloc_wave_q),
    .alloc_line       (alloc_line_q),
    .alloc_dest       (alloc_dest_q),
    .alloc_lanes      (alloc_lanes_q),
    .alloc_acquire    (alloc_acquire_q),
    .alloc_wait       (alloc_wait_q),
    .alloc_ahead      (alloc_ahead_q),
    .fill_valid       (fill_valid_q),
    .fill_entry       (fill_entry_q),
    .fill_write       (fill_write),
    .fill_error       (fill_error),
    .fill_lanes       (fill_lanes),
    .release_select   (release_select),
    .release_vector   (release_vector_q),
    .grant_vector     (grant_vector_q),
    .allocate         (allocate),
    .line_hit         (line_hit),
    .eligible_next    (eligible_next),
    .entry_valid      (entry_valid),
    .entry_wave       (entry_wave),
    .entry_dest       (entry_dest),
    .entry_acquire    (entry_acquire),
    .entry_ahead_next (entry_ahead_next)
  );

  // ORDERING AND PICK
  rob_bank_dependency #(
    .ENTRIES (ENTRIES)
  ) u_dependency (
    .clk            (clk),
    .allocate       (allocate),
    .line_hit       (line_hit),
    .pick           (pick),
    .blocked_next   (blocked_next)
  );

  rob_bank_picker #(
    .ENTRIES (ENTRIES)
  ) u_picker (
    .clk             (clk),
    .reset           (reset),
    .allocate        (allocate),
    .eligible_next   (eligible_next),
    .entry_valid     (entry_valid),
    .blocked_next    (blocked_next),
    .room            (room),
    .pick            (pick),
    .release_select  (release_select),
    .pick_any        (pick_any),
    .release_any     (release_any),
    .release_address (release_address)
  );

  // SECTOR STORAGE
  // The read is not held back by the room check, which arrives late. A read
  // without a release leaves data in the macros' outputs that nothing uses.
  logic [255:0] read_data;
  logic [31:0]  read_lanes;
  logic         parity_error;

  rob_bank_storage u_storage (
    .clk           (clk),
    .write_enable  (fill_write),
    .write_address (fill_entry_q),
    .write_data    (fill_data_q),
    .write_lanes   (fill_lanes),
    .parity_inject (parity_inject_q),
    .read_enable   (pick_any),
    .read_address  (release_address),
    .read_data     (read_data),
    .read_lanes    (read_lanes),
    .parity_error  (parity_error)
  );

  // READ STAGE AND OUTPUT QUEUE
  rob_bank_queue #(
    .ENTRIES (ENTRIES)
  ) u_queue (
    .clk                (clk),
    .reset              (reset),
    .pick               (pick),
    .release_any        (release_any),
    .release_address    (release_address),
    .entry_wave         (entry_wave),
    .entry_dest         (entry_dest),
    .entry_acquire      (entry_acquire),
    .entry_ahead_next   (entry_ahead_next),
    .grant_vector       (grant_vector_q),
    .read_data          (read_data),
    .read_lanes         (read_lanes),
    .parity_error       (parity_error),
    .queue_pop          (queue_pop),
    .room               (room),
    .release_valid      (release_valid),
    .release_wave       (release_wave),
    .free_valid         (free_valid),
    .free_entry         (free_entry),
    .parity_error_valid (parity_error_valid),
    .parity_error_entry (parity_error_entry),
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
    .head_age           (head_age)
  );

  // FILL ERROR REPORT
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_error_valid <= 1'b0;
    end else begin
      fill_error_valid <= fill_error;
    end
  end

  always_ff @(posedge clk) begin
    fill_error_entry <= fill_entry_q;
  end

endmodule
