// Gating and test enable of the clock-gate wrapper

module clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  int   edges = 0;
  int   errors = 0;

  clock_gate dut (.*);

  always #5 clk = ~clk;

  always @(posedge gated_clk) begin
    edges++;
  end

  task automatic expect_edges(input int cycles, input int expected);
    int start;
    start = edges;
    repeat (cycles) @(negedge clk);
    if (edges - start != expected) begin
      $display("FAIL %0d gated edges, expected %0d", edges - start, expected);
      errors++;
    end
  endtask

  initial begin
    repeat (2) @(negedge clk);
    expect_edges(4, 0);
    enable = 1'b1;
    expect_edges(4, 4);
    enable = 1'b0;
    test_enable = 1'b1;
    expect_edges(4, 4);
    test_enable = 1'b0;
    expect_edges(4, 0);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

endmodule
