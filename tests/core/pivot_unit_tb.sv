// Pivot unit against the definition of g, on the floor, below it, the range ends, every step of g and random pivots

`timescale 1ns/1ps

module pivot_unit_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pivot_valid = 1'b0;
  logic [28:0] pivot_value = '0;
  logic        reciprocal_valid;
  logic [15:0] reciprocal;
  logic        floor_seen;
  int          failures = 0;
  int          checks = 0;

  always #5 clk = ~clk;

  pivot_unit dut (
    .clk (clk), .rst_n (rst_n), .pivot_valid (pivot_valid), .pivot_value (pivot_value),
    .pivot_floor (1'b0), .reciprocal_valid (reciprocal_valid), .reciprocal (reciprocal),
    .floor_seen (floor_seen)
  );

  // largest g with g * g * p <= 2**48
  function automatic int expected(input longint p);
    int g = 0;
    for (int b = 14; b >= 0; b--) begin
      longint trial = longint'(g | (1 << b));
      if (trial * trial * p <= (longint'(1) << 48)) g = g | (1 << b);
    end
    return g;
  endfunction

  task automatic check(input longint p);
    @(negedge clk);
    pivot_valid = 1'b1;
    pivot_value = 29'(p);
    @(negedge clk);
    pivot_valid = 1'b0;
    repeat (5) @(negedge clk);
    checks++;
    if (!reciprocal_valid || reciprocal != 16'(expected(p))) begin
      failures++;
      if (failures < 10) $display("p %0d: got %0d valid %b, want %0d", p, reciprocal, reciprocal_valid, expected(p));
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    check(524288);
    check(524289);
    check(536870911);
    check(268435456);
    // below the floor, where g saturates at 32767 or stays exact
    check(0);
    check(1);
    check(262143);
    check(262144);
    check(524287);
    // Declarations in a loop of an initial block are static, so each value is
    // assigned rather than initialized.
    for (int i = 0; i < 100000; i++) begin
      longint p;
      p = 524288 + longint'($urandom_range(0, 536870911 - 524288));
      check(p);
    end
    // every step of g in the range: the last pivot that still gives g, and its neighbours
    for (int step = 724; step <= 23170; step++) begin
      longint g;
      longint p;
      g = longint'(step);
      p = (longint'(1) << 48) / (g * g);
      if (p >= 524288 && p < 536870912) begin
        check(p);
        check(p + 1);
        if (p > 524288) check(p - 1);
      end
    end
    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule
