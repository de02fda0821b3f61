// Read stage and three-entry output queue of one bank.
module rob_bank_queue #(
  parameter int ENTRIES = 32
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

  input  logic                     queue_pop,
  output logic                     room,

  output logic                     release_valid,
  output logic [4:0]               release_wave,
  output logic                     free_valid,
  output logic [4:0]               free_entry,
  output logic                     parity_error_valid,
  output logic [4:0]               parity_error_entry,

  output logic [1:0]               queue_count,
  output logic [4:0]               queue_wave0,
  output logic                     queue_acquire0,
  output logic [2:0]               queue_ahead0,
  output logic [4:0]               queue_wave1,
  output logic                     queue_acquire1,
  output logic [2:0]               queue_ahead1,
  output logic [7:0]               head_dest,
  output logic [31:0]              head_lanes,
  output logic [255:0]             head_data,
  output logic [7:0]               head_age
);

  localparam int DEPTH = 3;

  // RELEASE MUX
  logic [4:0] pick_wave;
  logic       pick_acquire;

  always_comb begin
    pick_wave = '0;
    pick_acquire = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      pick_wave = pick_wave | ({5{pick[i]}} & entry_wave[i]);
      pick_acquire = pick_acquire | (pick[i] & entry_acquire[i]);
    end
  end

  // READ STAGE
  logic               read_valid;
  logic [4:0]         read_entry;
  logic [ENTRIES-1:0] read_select;
  logic [4:0]         read_wave;
  logic               read_acquire;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      read_valid <= release_any;
      release_valid <= release_any & pick_acquire;
    end
  end

  always_ff @(posedge clk) begin
    read_entry <= release_address;
    read_select <= pick;
    read_wave <= pick_wave;
    read_acquire <= pick_acquire;
  end

  assign release_wave = read_wave;

  // The entry is not reused before its free report, so its destination and
  // ahead count can still be read from the entry flops in this cycle.
  logic [7:0] read_dest;
  logic [2:0] read_ahead;

  always_comb begin
    read_dest = '0;
    read_ahead = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      read_dest = read_dest | ({8{read_select[i]}} & entry_dest[i]);
      read_ahead = read_ahead | ({3{read_select[i]}} & entry_ahead_next[i]);
    end
  end

  // FREE AND PARITY REPORTS
  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid <= 1'b0;
      parity_error_valid <= 1'b0;
    end else begin
      free_valid <= read_valid;
      parity_error_valid <= read_valid & parity_error;
    end
  end

  always_ff @(posedge clk) begin
    free_entry <= read_entry;
    parity_error_entry <= read_entry;
  end

  // OUTPUT QUEUE
  // Slot 0 is the head. A pop moves every slot down by one, and the read stage
  // writes the first slot that is free after the pop. Each slot's next state is
  // formed for both outcomes of the pop, which arrives late and selects last.
  localparam int PAYLOAD = 5 + 8 + 32 + 256;

  logic [1:0]                     count;
  logic                           nonempty;
  logic                           pop;
  logic [PAYLOAD-1:0]             incoming;
  logic [DEPTH-1:0]               load_hold;
  logic [DEPTH-1:0]               load_pop;

  logic [DEPTH-1:0][PAYLOAD-1:0]  slot_payload;   // wave, destination, lane mask, data
  logic [DEPTH-1:0]               slot_acquire;
  logic [DEPTH-1:0][2:0]          slot_ahead;
  logic [DEPTH-1:0][7:0]          slot_age;
  logic [DEPTH-1:0][4:0]          slot_wave;

  logic [DEPTH-1:0][PAYLOAD-1:0]  above_payload;  // the slot above, moved down by a pop
  logic [DEPTH-1:0]               above_acquire;
  logic [DEPTH-1:0][2:0]          above_ahead;
  logic [DEPTH-1:0][7:0]          above_age;
  logic [DEPTH-1:0][2:0]          ahead_next;
  logic [DEPTH-1:0][7:0]          age_next;

  // The queue is full after this edge when three entries remain, counting the
  // one in the read stage.
  assign room = ~((count == 2'd3) | ((count == 2'd2) & read_valid)) | queue_pop;

  assign nonempty = count != 2'd0;
  assign pop = queue_pop & nonempty;
  assign incoming = {read_wave, read_dest, read_lanes, read_data};

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      load_hold[k] = read_valid & (count == 2'(k));
      load_pop[k] = read_valid & (count == 2'(k + 1));
      ahead_next[k] = slot_ahead[k];
      if (slot_ahead[k] != 3'd0 && grant_vector[slot_wave[k]]) begin
        ahead_next[k] = slot_ahead[k] - 3'd1;
      end
      age_next[k] = slot_age[k];
      if (slot_age[k] != 8'd255) begin
        age_next[k] = slot_age[k] + 8'd1;
      end
    end
  end

  // The last slot has nothing above it and keeps its own state on a pop.
  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    localparam int SOURCE = (k < DEPTH - 1) ? k + 1 : k;

    assign slot_wave[k] = slot_payload[k][PAYLOAD-1 -: 5];

    assign above_payload[k] = slot_payload[SOURCE];
    assign above_acquire[k] = slot_acquire[SOURCE];
    assign above_ahead[k] = ahead_next[SOURCE];
    assign above_age[k] = age_next[SOURCE];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else if (pop) begin
      count <= count + {1'b0, read_valid} - 2'd1;
    end else begin
      count <= count + {1'b0, read_valid};
    end
  end

  // SLOT SELECTS
  // Each slot takes the incoming entry, the slot above or its own state. The
  // select set for a pop already allows for an empty queue, so the pop input
  // itself picks between two precomputed sets just ahead of the select fanout.
  logic [DEPTH-1:0] incoming_on_pop;
  logic [DEPTH-1:0] above_on_pop;
  logic [DEPTH-1:0] own_on_pop;
  logic [DEPTH-1:0] take_incoming;
  logic [DEPTH-1:0] take_above;
  logic [DEPTH-1:0] take_own;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      incoming_on_pop[k] = nonempty ? load_pop[k] : load_hold[k];
      above_on_pop[k] = nonempty & ~load_pop[k];
      own_on_pop[k] = ~nonempty & ~load_hold[k];
      take_incoming[k] = queue_pop ? incoming_on_pop[k] : load_hold[k];
      take_above[k] = queue_pop & above_on_pop[k];
      take_own[k] = queue_pop ? own_on_pop[k] : ~load_hold[k];
    end
  end

  // Ahead counts and acquire flags are reset so that the arbiter never sees
  // an unknown value on an empty queue. The age written is 2, the age of a
  // release in its first cycle in the queue.
  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (reset) begin
        slot_acquire[k] <= 1'b0;
        slot_ahead[k] <= '0;
      end else begin
        slot_acquire[k] <= (take_incoming[k] & read_acquire) | (take_above[k] & above_acquire[k]) | (take_own[k] & slot_acquire[k]);
        slot_ahead[k] <= ({3{take_incoming[k]}} & read_ahead) | ({3{take_above[k]}} & above_ahead[k]) | ({3{take_own[k]}} & ahead_next[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      slot_payload[k] <= ({PAYLOAD{take_incoming[k]}} & incoming) | ({PAYLOAD{take_above[k]}} & above_payload[k]) | ({PAYLOAD{take_own[k]}} & slot_payload[k]);
      slot_age[k] <= ({8{take_incoming[k]}} & 8'd2) | ({8{take_above[k]}} & above_age[k]) | ({8{take_own[k]}} & age_next[k]);
    end
  end

  // OUTPUTS
  assign queue_count = count;
  assign queue_wave0 = slot_wave[0];
  assign {head_dest, head_lanes, head_data} = slot_payload[0][PAYLOAD-6:0];
  assign queue_acquire0 = slot_acquire[0];
  assign queue_ahead0 = slot_ahead[0];
  assign queue_wave1 = slot_wave[1];
  assign queue_acquire1 = slot_acquire[1];
  assign queue_ahead1 = slot_ahead[1];
  assign head_age = slot_age[0];

endmodule
