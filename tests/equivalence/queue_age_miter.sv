// Output queue against its mutated copy, head_age compared only while the queue holds an entry.
module queue_age_miter #(
  parameter int ENTRIES = 29
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic [ENTRIES-1:0]       pick,
  input  logic                     release_any,
  input  logic [4:0]               release_address,
  input  logic [ENTRIES-1:0][4:0]  entry_wave,
  input  logic [ENTRIES-1:0][7:0]  entry_dest,
  input  logic [ENTRIES-1:0]       entry_acquire,
  input  logic [ENTRIES-1:0][2:0]  entry_ahead_next,
  input  logic [31:0]              grant_vector,
  input  logic [255:0]             read_data,
  input  logic [31:0]              read_lanes,
  input  logic                     parity_error,
  input  logic                     queue_pop
);

  // ORIGINAL
  logic         gold_room;
  logic         gold_release_valid;
  logic [4:0]   gold_release_wave;
  logic         gold_free_valid;
  logic [4:0]   gold_free_entry;
  logic         gold_parity_error_valid;
  logic [4:0]   gold_parity_error_entry;
  logic [1:0]   gold_queue_count;
  logic [4:0]   gold_queue_wave0;
  logic         gold_queue_acquire0;
  logic [2:0]   gold_queue_ahead0;
  logic [4:0]   gold_queue_wave1;
  logic         gold_queue_acquire1;
  logic [2:0]   gold_queue_ahead1;
  logic [7:0]   gold_head_dest;
  logic [31:0]  gold_head_lanes;
  logic [255:0] gold_head_data;
  logic [7:0]   gold_head_age;

  rob_bank_queue #(
    .ENTRIES (ENTRIES)
  ) u_gold (
    .clk                (clk),
    .reset              (reset),
    .pick               (pick),
    .release_any        (release_any),
    .release_address    (release_address),
    .entry_wave         (entry_wave),
    .entry_dest         (entry_dest),
    .entry_acquire      (entry_acquire),
    .entry_ahead_next   (entry_ahead_next),
    .grant_vector       (grant_vector),
    .read_data          (read_data),
    .read_lanes         (read_lanes),
    .parity_error       (parity_error),
    .queue_pop          (queue_pop),
    .room               (gold_room),
    .release_valid      (gold_release_valid),
    .release_wave       (gold_release_wave),
    .free_valid         (gold_free_valid),
    .free_entry         (gold_free_entry),
    .parity_error_valid (gold_parity_error_valid),
    .parity_error_entry (gold_parity_error_entry),
    .queue_count        (gold_queue_count),
    .queue_wave0        (gold_queue_wave0),
    .queue_acquire0     (gold_queue_acquire0),
    .queue_ahead0       (gold_queue_ahead0),
    .queue_wave1        (gold_queue_wave1),
    .queue_acquire1     (gold_queue_acquire1),
    .queue_ahead1       (gold_queue_ahead1),
    .head_dest          (gold_head_dest),
    .head_lanes         (gold_head_lanes),
    .head_data          (gold_head_data),
    .head_age           (gold_head_age)
  );

  // MUTATED
  logic         mutated_room;
  logic         mutated_release_valid;
  logic [4:0]   mutated_release_wave;
  logic         mutated_free_valid;
  logic [4:0]   mutated_free_entry;
  logic         mutated_parity_error_valid;
  logic [4:0]   mutated_parity_error_entry;
  logic [1:0]   mutated_queue_count;
  logic [4:0]   mutated_queue_wave0;
  logic         mutated_queue_acquire0;
  logic [2:0]   mutated_queue_ahead0;
  logic [4:0]   mutated_queue_wave1;
  logic         mutated_queue_acquire1;
  logic [2:0]   mutated_queue_ahead1;
  logic [7:0]   mutated_head_dest;
  logic [31:0]  mutated_head_lanes;
  logic [255:0] mutated_head_data;
  logic [7:0]   mutated_head_age;

  rob_bank_queue_mutated #(
    .ENTRIES (ENTRIES)
  ) u_mutated (
    .clk                (clk),
    .reset              (reset),
    .pick               (pick),
    .release_any        (release_any),
    .release_address    (release_address),
    .entry_wave         (entry_wave),
    .entry_dest         (entry_dest),
    .entry_acquire      (entry_acquire),
    .entry_ahead_next   (entry_ahead_next),
    .grant_vector       (grant_vector),
    .read_data          (read_data),
    .read_lanes         (read_lanes),
    .parity_error       (parity_error),
    .queue_pop          (queue_pop),
    .room               (mutated_room),
    .release_valid      (mutated_release_valid),
    .release_wave       (mutated_release_wave),
    .free_valid         (mutated_free_valid),
    .free_entry         (mutated_free_entry),
    .parity_error_valid (mutated_parity_error_valid),
    .parity_error_entry (mutated_parity_error_entry),
    .queue_count        (mutated_queue_count),
    .queue_wave0        (mutated_queue_wave0),
    .queue_acquire0     (mutated_queue_acquire0),
    .queue_ahead0       (mutated_queue_ahead0),
    .queue_wave1        (mutated_queue_wave1),
    .queue_acquire1     (mutated_queue_acquire1),
    .queue_ahead1       (mutated_queue_ahead1),
    .head_dest          (mutated_head_dest),
    .head_lanes         (mutated_head_lanes),
    .head_data          (mutated_head_data),
    .head_age           (mutated_head_age)
  );

  // PROPERTY
  // The top samples head_age only from a granted bank, whose queue is never
  // empty, so the age of an empty queue is left out.
  logic [334:0] gold_compared;
  logic [334:0] mutated_compared;

  assign gold_compared = {
    gold_room, gold_release_valid, gold_release_wave, gold_free_valid,
    gold_free_entry, gold_parity_error_valid, gold_parity_error_entry,
    gold_queue_count, gold_queue_wave0, gold_queue_acquire0, gold_queue_ahead0,
    gold_queue_wave1, gold_queue_acquire1, gold_queue_ahead1, gold_head_dest,
    gold_head_lanes, gold_head_data
  };

  assign mutated_compared = {
    mutated_room, mutated_release_valid, mutated_release_wave, mutated_free_valid,
    mutated_free_entry, mutated_parity_error_valid, mutated_parity_error_entry,
    mutated_queue_count, mutated_queue_wave0, mutated_queue_acquire0,
    mutated_queue_ahead0, mutated_queue_wave1, mutated_queue_acquire1,
    mutated_queue_ahead1, mutated_head_dest, mutated_head_lanes, mutated_head_data
  };

  always_comb begin
    outputs_match: assert (gold_compared == mutated_compared);
    head_age_match: assert (gold_queue_count == 2'd0 || gold_head_age == mutated_head_age);
  end

endmodule
