// Pivot latency at one lane: cycles from the launch of a pivot out of the
// accumulator that holds the updated diagonal to the cycle in which this lane
// holds its reciprocal. Bound into every mac_lane.
module pivot_probe #(
  parameter int INDEX = 0
) (
  input logic clk,
  input logic rst_n,
  input logic pivot_here,
  input logic reciprocal_valid
);

  longint cycle = 0;
  longint worst = 0;
  longint count = 0;
  int     limit = 8;

  initial begin
    void'($value$plusargs("pivot_limit=%d", limit));
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && pivot_here) begin
      pivot_probe_pkg::launch_cycle = cycle;
    end
    if (rst_n && reciprocal_valid && pivot_probe_pkg::launch_cycle >= 0) begin
      // the lane's register holds g from the next cycle on
      if (cycle + 1 - pivot_probe_pkg::launch_cycle > worst) begin
        worst = cycle + 1 - pivot_probe_pkg::launch_cycle;
      end
      count = count + 1;
    end
  end

  final begin
    if (count == 0 || worst > limit) begin
      $display("PIVOT lane %0d: %0d pivots, worst %0d cycles, limit %0d: FAIL", INDEX, count, worst, limit);
    end else begin
      $display("PIVOT lane %0d: %0d pivots, worst %0d cycles, limit %0d: pass", INDEX, count, worst, limit);
    end
  end

endmodule
