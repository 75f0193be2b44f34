// Read latency, half-word writes and hold of the memory wrapper

module sram_512x64_tb;

  logic        clk = 1'b0;
  logic        enable = 1'b0;
  logic        write = 1'b0;
  logic [1:0]  half_enable = 2'b00;
  logic [8:0]  address = '0;
  logic [63:0] write_data = '0;
  logic [63:0] read_data;
  int          errors = 0;

  sram_512x64 dut (.*);

  always #5 clk = ~clk;

  task automatic access(input logic is_write, input logic [1:0] halves, input logic [8:0] where, input logic [63:0] data);
    @(negedge clk);
    enable = 1'b1;
    write = is_write;
    half_enable = halves;
    address = where;
    write_data = data;
    @(negedge clk);
    enable = 1'b0;
    write = 1'b0;
  endtask

  task automatic expect_data(input logic [63:0] expected);
    if (read_data !== expected) begin
      $display("FAIL read %h expected %h", read_data, expected);
      errors++;
    end
  endtask

  initial begin
    access(1'b1, 2'b11, 9'd5, 64'h0123_4567_89ab_cdef);
    access(1'b1, 2'b10, 9'd5, 64'hffff_0000_ffff_0000);
    access(1'b1, 2'b11, 9'd6, 64'h1111_2222_3333_4444);

    // request in one cycle, data two cycles later
    @(negedge clk);
    enable = 1'b1;
    address = 9'd5;
    @(negedge clk);
    enable = 1'b0;
    @(negedge clk);
    expect_data(64'hffff_0000_89ab_cdef);

    // a write between reads leaves the data
    access(1'b1, 2'b01, 9'd6, 64'h0);
    repeat (3) @(negedge clk);
    expect_data(64'hffff_0000_89ab_cdef);

    access(1'b0, 2'b00, 9'd6, 64'h0);
    @(negedge clk);
    expect_data(64'h1111_2222_0000_0000);

    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

endmodule
