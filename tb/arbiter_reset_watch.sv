// Return arbiter watcher: no request and no queue entry in the first cycle after an arbiter reset.
`timescale 1ns/1ps

module arbiter_reset_watch (
  input logic            clk,
  input logic            reset_n,
  input logic [7:0]      request,
  input logic [7:0][1:0] queue_count
);

  // The cycle after each release that is checked, 1 being the first. Only
  // the check's own failure demonstration moves it.
  int watched_cycle;
  int since_release;
  int cycles_seen;
  int busy_cycles;

  initial begin
    watched_cycle = 1;
    void'($value$plusargs("reset_watch_cycle=%d", watched_cycle));
    since_release = 0;
    cycles_seen = 0;
    busy_cycles = 0;
  end

  // RELEASE COUNT
  // Each edge that samples reset_n low loads the arbiter's reset values, so
  // the cycle that follows the last such edge is the first one out of reset.
  always @(posedge clk) begin
    if (!reset_n) begin
      since_release <= 1;
    end else if (since_release != 0 && since_release <= watched_cycle) begin
      since_release <= since_release + 1;
    end
  end

  // CHECK
  // Sampled mid-cycle, where the registered bank reports are settled.
  always @(negedge clk) begin
    if (reset_n && since_release == watched_cycle) begin
      cycles_seen++;
      if (request != '0 || queue_count != '0) begin
        busy_cycles++;
        $display("FAIL reset watch: cycle %0d after an arbiter reset release, at %0.3f ns, has requests %b and queue counts %h",
                 watched_cycle, $realtime, request, queue_count);
      end
    end
  end

  final begin
    $display("RESET WATCH cycle %0d after release: seen %0d, with a request or a queue entry %0d",
             watched_cycle, cycles_seen, busy_cycles);
  end

endmodule

bind rob_return_arbiter arbiter_reset_watch u_reset_watch (
  .clk         (clk),
  .reset_n     (reset_n),
  .request     (request),
  .queue_count (queue_count)
);
