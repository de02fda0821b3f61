// Return port arbiter at the centre: two grants a cycle, ordered behind older acquires.
module rob_return_arbiter #(
  parameter int RET_CREDITS = 8
) (
  input  logic            clk,
  input  logic            reset_n,

  // registered bank reports
  input  logic [7:0][1:0] queue_count,
  input  logic [7:0][4:0] queue_wave0,
  input  logic [7:0]      queue_acquire0,
  input  logic [7:0][2:0] queue_ahead0,
  input  logic [7:0][4:0] queue_wave1,
  input  logic [7:0]      queue_acquire1,
  input  logic [7:0][2:0] queue_ahead1,

  input  logic [1:0]      credit_return,    // accepted retN_credit

  output logic [1:0][7:0] grant_select,     // one-hot bank of each port
  output logic [7:0]      queue_pop,
  output logic [31:0]     grant_vector,     // broadcast to the banks
  output logic [31:0]     grant_next        // D input of grant_vector
);

  function automatic int count_bits(int value);
    int bits = 1;
    while ((1 << bits) <= value) begin
      bits++;
    end
    return bits;
  endfunction

  function automatic logic at_least_two(logic [7:0] bits);
    logic [3:0] pair_any;
    logic [3:0] pair_both;
    logic [1:0] half_any;
    logic [1:0] half_two;
    for (int i = 0; i < 4; i++) begin
      pair_any[i] = bits[2 * i] || bits[2 * i + 1];
      pair_both[i] = bits[2 * i] && bits[2 * i + 1];
    end
    for (int h = 0; h < 2; h++) begin
      half_any[h] = pair_any[2 * h] || pair_any[2 * h + 1];
      half_two[h] = pair_both[2 * h] || pair_both[2 * h + 1] || (pair_any[2 * h] && pair_any[2 * h + 1]);
    end
    return half_two[0] || half_two[1] || (half_any[0] && half_any[1]);
  endfunction

  localparam int CREDIT_BITS = count_bits(RET_CREDITS);

  logic [31:0]                  grant_previous;
  logic [1:0]                   grant_acquire;    // acquire granted in the last cycle
  logic [1:0][4:0]              grant_wave;
  logic [1:0][4:0]              grant_wave_next;
  logic [31:0][1:0]             unreflected;
  logic [7:0][4:0]              candidate_wave;
  logic [7:0]                   candidate_acquire;
  logic [7:0]                   head_clear;
  logic [7:0]                   behind_clear;
  logic [7:0]                   request;
  logic [2:0]                   pointer;
  logic [7:0][7:0]              earlier;          // [b][j]: j requests and comes before b
  logic [7:0]                   one_before;
  logic [7:0]                   two_before;
  logic [7:0]                   first;
  logic [7:0]                   second;
  logic [1:0][CREDIT_BITS-1:0]  credits;
  logic [1:0]                   available;
  logic [1:0][7:0]              select_next;
  logic [7:0]                   granted;
  logic [7:0]                   last;
  logic [2:0]                   pointer_next;

  // GRANT VECTOR
  // The vector is formed in the cycle after the grant, from the grant
  // registers, which keeps the decode out of the arbitration cycle. It is
  // loaded at the edge after that, the edge at which the allocation stage
  // decrements its ungranted counts.
  always_comb begin
    grant_next = '0;
    for (int p = 0; p < 2; p++) begin
      if (grant_acquire[p]) begin
        grant_next[grant_wave[p]] = 1'b1;
      end
    end
  end

  // CANDIDATES
  // A bank granted in the last cycle pops at the edge that starts this
  // one, which its report does not show yet, so the entry behind its
  // head is the candidate. Acquire grants of the last three cycles are
  // not yet in the reported ahead counts. Acquires of a wave are granted
  // in order, so a head is clear once these cover its count.
  always_comb begin
    for (int w = 0; w < 32; w++) begin
      unreflected[w] = 2'(grant_next[w]) + 2'(grant_vector[w]) + 2'(grant_previous[w]);
    end
    for (int b = 0; b < 8; b++) begin
      head_clear[b] = queue_count[b] != 2'd0 && queue_ahead0[b] <= 3'(unreflected[queue_wave0[b]]);
      behind_clear[b] = queue_count[b] > 2'd1 && queue_ahead1[b] <= 3'(unreflected[queue_wave1[b]]);
      request[b] = queue_pop[b] ? behind_clear[b] : head_clear[b];
      candidate_wave[b] = queue_pop[b] ? queue_wave1[b] : queue_wave0[b];
      candidate_acquire[b] = queue_pop[b] ? queue_acquire1[b] : queue_acquire0[b];
    end
  end

  // ROUND ROBIN
  // The two requests nearest the pointer win. The order relation comes
  // from the pointer register, so only a short count follows the requests.
  for (genvar b = 0; b < 8; b++) begin : g_order
    for (genvar j = 0; j < 8; j++) begin : g_other
      assign earlier[b][j] = request[j] && 3'(j) - pointer < 3'(b) - pointer;
    end

    assign one_before[b] = |earlier[b];
    assign two_before[b] = at_least_two(earlier[b]);
  end

  assign first = request & ~one_before;
  assign second = request & one_before & ~two_before;

  // PORTS
  // Port 0 takes the first winner while it holds a credit, port 1 the
  // next one.
  assign available[0] = credits[0] != '0;
  assign available[1] = credits[1] != '0;
  assign select_next[0] = available[0] ? first : 8'd0;
  assign select_next[1] = !available[1] ? 8'd0 : available[0] ? second : first;
  assign granted = select_next[0] | select_next[1];

  // The pointer moves past the last bank granted.
  assign last = select_next[1] != 8'd0 ? select_next[1] : select_next[0];

  always_comb begin
    pointer_next = last == 8'd0 ? pointer : 3'd0;
    for (int b = 0; b < 8; b++) begin
      pointer_next = pointer_next | ({3{last[b]}} & 3'(b + 1));
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [7:0] port_select;

    assign port_select = select_next[p];

    always_comb begin
      grant_wave_next[p] = '0;
      for (int b = 0; b < 8; b++) begin
        grant_wave_next[p] = grant_wave_next[p] | ({5{port_select[b]}} & candidate_wave[b]);
      end
    end
  end

  // GRANT REGISTERS
  always_ff @(posedge clk) begin
    grant_wave <= grant_wave_next;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_select <= '0;
      queue_pop <= '0;
      grant_acquire <= '0;
      grant_vector <= '0;
      grant_previous <= '0;
      pointer <= '0;
      credits <= {2{CREDIT_BITS'(RET_CREDITS)}};
    end else begin
      grant_select <= select_next;
      queue_pop <= granted;
      for (int p = 0; p < 2; p++) begin
        grant_acquire[p] <= |(select_next[p] & candidate_acquire);
      end
      grant_vector <= grant_next;
      grant_previous <= grant_vector;
      pointer <= pointer_next;
      for (int p = 0; p < 2; p++) begin
        credits[p] <= credits[p] - CREDIT_BITS'(select_next[p] != 8'd0) + CREDIT_BITS'(credit_return[p]);
      end
    end
  end

endmodule
