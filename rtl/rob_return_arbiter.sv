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

  function automatic logic covered(logic [2:0] ahead, logic [2:0] seen);
    return ahead == 3'd0
        || (ahead == 3'd1 && (seen[0] || seen[1] || seen[2]))
        || (ahead == 3'd2 && ((seen[0] && seen[1]) || (seen[0] && seen[2]) || (seen[1] && seen[2])))
        || (ahead == 3'd3 && seen[0] && seen[1] && seen[2]);
  endfunction

  localparam int CREDIT_BITS = count_bits(RET_CREDITS);

  logic [7:0][4:0]              candidate_wave;
  logic [7:0]                   candidate_acquire;
  logic [7:0][4:0]              last_wave;        // candidates at the last edge
  logic [7:0]                   last_acquire;
  logic [1:0]                   grant_acquire;    // acquire granted in the last cycle
  logic [1:0][4:0]              grant_wave;
  logic [1:0][1:0]              older_acquire;    // the same, one and two cycles earlier
  logic [1:0][1:0][4:0]         older_wave;
  logic [2:0][1:0]              recent_acquire;
  logic [2:0][1:0][4:0]         recent_wave;
  logic [7:0]                   request;
  logic [7:0]                   last_granted;     // one-hot, the order starts after it
  logic [7:0][7:0]              preceding;        // [b][j]: j comes before b
  logic [7:0]                   one_before;
  logic [7:0]                   two_before;
  logic [7:0]                   first;
  logic [7:0]                   second;
  logic                         any_request;
  logic                         two_requests;
  logic [1:0]                   available;        // credits[p] != 0
  logic [1:0]                   port_grant;
  logic [1:0][7:0]              select_next;
  logic [7:0]                   last_granted_next;
  logic [7:0]                   select_row;
  logic [1:0][CREDIT_BITS-1:0]  credits;
  logic [1:0][CREDIT_BITS-1:0]  credits_granted;
  logic [1:0][CREDIT_BITS-1:0]  credits_idle;
  logic [1:0][CREDIT_BITS-1:0]  credits_next;
  logic [1:0]                   available_next;

  // CANDIDATES
  // A bank granted in the last cycle pops its head at the end of this one,
  // which its report does not show yet, so the entry behind the head is its
  // candidate.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      candidate_wave[b] = queue_pop[b] ? queue_wave1[b] : queue_wave0[b];
      candidate_acquire[b] = queue_pop[b] ? queue_acquire1[b] : queue_acquire0[b];
    end
  end

  // GRANTED ENTRIES
  // The wave and acquire flag of a grant are selected in the cycle after it,
  // from the grant register and the candidates registered at the same edge,
  // which keeps that select out of the arbitration cycle.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      select_row = grant_select[p];
      grant_acquire[p] = |(select_row & last_acquire);
      grant_wave[p] = '0;
      for (int b = 0; b < 8; b++) begin
        if (select_row[b]) begin
          grant_wave[p] = grant_wave[p] | last_wave[b];
        end
      end
    end
  end

  // GRANT VECTOR
  // It is loaded at the edge after the grant cycle, the edge at which the
  // allocation stage decrements its ungranted counts.
  always_comb begin
    grant_next = '0;
    for (int p = 0; p < 2; p++) begin
      if (grant_acquire[p]) begin
        grant_next[grant_wave[p]] = 1'b1;
      end
    end
  end

  // RECENT ACQUIRE GRANTS
  // Grants of the last three cycles are not yet in the reported ahead
  // counts. They are kept as wave numbers, so that each entry compares
  // against six registers instead of indexing a vector by its wave.
  assign recent_acquire[0] = grant_acquire;
  assign recent_acquire[1] = older_acquire[0];
  assign recent_acquire[2] = older_acquire[1];
  assign recent_wave[0] = grant_wave;
  assign recent_wave[1] = older_wave[0];
  assign recent_wave[2] = older_wave[1];

  // ORDER BEHIND ACQUIRES
  // Acquires of one wave are granted in order, so an entry is clear when its
  // ahead count is no more than the recent cycles with an acquire grant of
  // its wave. Head and behind are checked in parallel, and the pop register
  // selects the result.
  for (genvar b = 0; b < 8; b++) begin : g_candidate
    logic [2:0] head_seen;
    logic [2:0] behind_seen;
    logic       head_request;
    logic       behind_request;

    for (genvar t = 0; t < 3; t++) begin : g_cycle
      assign head_seen[t] = (recent_acquire[t][0] && recent_wave[t][0] == queue_wave0[b])
                         || (recent_acquire[t][1] && recent_wave[t][1] == queue_wave0[b]);
      assign behind_seen[t] = (recent_acquire[t][0] && recent_wave[t][0] == queue_wave1[b])
                           || (recent_acquire[t][1] && recent_wave[t][1] == queue_wave1[b]);
    end

    assign head_request = queue_count[b] != 2'd0 && covered(queue_ahead0[b], head_seen);
    assign behind_request = queue_count[b] > 2'd1 && covered(queue_ahead1[b], behind_seen);
    assign request[b] = queue_pop[b] ? behind_request : head_request;
  end

  // ROUND ROBIN
  // The two requests nearest the bank after the last one granted win. The
  // order masks come from the one-hot register, so only a masked count
  // follows the requests.
  for (genvar b = 0; b < 8; b++) begin : g_order
    for (genvar j = 0; j < 8; j++) begin : g_other
      always_comb begin
        preceding[b][j] = 1'b0;
        for (int k = 0; k < 8; k++) begin
          if (((j - k - 1) & 7) < ((b - k - 1) & 7)) begin
            preceding[b][j] = preceding[b][j] | last_granted[k];
          end
        end
      end
    end

    assign one_before[b] = |(request & preceding[b]);
    assign two_before[b] = at_least_two(request & preceding[b]);
  end

  assign first = request & ~one_before;
  assign second = request & one_before & ~two_before;
  assign any_request = |request;
  assign two_requests = at_least_two(request);

  // PORTS
  // Port 0 takes the first winner while it holds a credit, port 1 the next
  // one. The credit flags are registers, so the port choice waits only for
  // the winners.
  assign select_next[0] = {8{available[0]}} & first;
  assign select_next[1] = {8{available[1]}} & (available[0] ? second : first);
  assign port_grant[0] = available[0] && any_request;
  assign port_grant[1] = available[1] && (available[0] ? two_requests : any_request);

  // The last bank granted is formed per bank: with both ports free it is
  // the second winner, or the first when it is the only request.
  for (genvar b = 0; b < 8; b++) begin : g_last
    logic others;
    logic moved;

    assign others = |(request & ~(8'd1 << b));
    assign moved = available[0] && available[1] ? second[b] || (request[b] && !others) : first[b];
    assign last_granted_next[b] = (available[0] || available[1]) && any_request ? moved : last_granted[b];
  end

  // CREDITS
  // The count after a grant and after none are both formed from the count
  // register, and the grant selects between them at the end.
  for (genvar p = 0; p < 2; p++) begin : g_credit
    assign credits_granted[p] = credit_return[p] ? credits[p] : credits[p] - CREDIT_BITS'(1);
    assign credits_idle[p] = credit_return[p] ? credits[p] + CREDIT_BITS'(1) : credits[p];
    assign credits_next[p] = port_grant[p] ? credits_granted[p] : credits_idle[p];
    assign available_next[p] = port_grant[p] ? credits_granted[p] != '0 : credits_idle[p] != '0;
  end

  // GRANT REGISTERS
  always_ff @(posedge clk) begin
    last_wave <= candidate_wave;
    last_acquire <= candidate_acquire;
    older_wave <= {older_wave[0], grant_wave};
  end

  // The order starts at bank 0 after a reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_select <= '0;
      queue_pop <= '0;
      older_acquire <= '0;
      grant_vector <= '0;
      last_granted <= 8'h80;
      credits <= {2{CREDIT_BITS'(RET_CREDITS)}};
      available <= {2{RET_CREDITS != 0}};
    end else begin
      grant_select <= select_next;
      queue_pop <= select_next[0] | select_next[1];
      older_acquire <= {older_acquire[0], grant_acquire};
      grant_vector <= grant_next;
      last_granted <= last_granted_next;
      credits <= credits_next;
      available <= available_next;
    end
  end

endmodule
