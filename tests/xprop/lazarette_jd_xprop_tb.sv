`timescale 1ns/1ps

// Four-state check that no control output of the detector is unknown once
// both resets have been applied at their minimum length.
module lazarette_jd_xprop_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [63:0] smp_data = '0;
  logic smp_valid = 1'b0;
  logic smp_last = 1'b0;
  logic smp_ready;
  logic [63:0] dsc_data = '0;
  logic dsc_valid = 1'b0;
  logic dsc_last = 1'b0;
  logic dsc_ready;
  logic [63:0] llr_data;
  logic llr_valid;
  logic llr_last;
  logic llr_ready = 1'b1;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic [16:0] scan_out;
  bit checking = 1'b0;
  int failures = 0;

  always #3.90625 clk = ~clk;

  initial begin
    #17.3;
    forever #25.0 ring_clk = ~ring_clk;
  end

  // The broken variant leaves the core reset unconnected, so the check must
  // fail on it.
`ifdef XPROP_BROKEN_RESET
  wire core_reset_port = 1'bz;
`else
  wire core_reset_port = rst_n;
`endif

  lazarette_jd dut (
    .clk(clk),
    .rst_n(core_reset_port),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .smp_last(smp_last),
    .smp_ready(smp_ready),
    .dsc_data(dsc_data),
    .dsc_valid(dsc_valid),
    .dsc_last(dsc_last),
    .dsc_ready(dsc_ready),
    .llr_data(llr_data),
    .llr_valid(llr_valid),
    .llr_last(llr_last),
    .llr_ready(llr_ready),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(17'h0),
    .scan_out(scan_out)
  );

  task automatic judge(input string name, input logic [63:0] value, input int width);
    for (int i = 0; i < width; i++)
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        failures++;
        if (failures <= 10)
          $display("unknown %s at %0t ps: %h", name, $time, value & ((64'd1 << width) - 64'd1));
        break;
      end
  endtask

  always @(posedge clk)
    if (checking) begin
      judge("smp_ready", 64'(smp_ready), 1);
      judge("dsc_ready", 64'(dsc_ready), 1);
      judge("llr_valid", 64'(llr_valid), 1);
      judge("llr_last", 64'(llr_last), 1);
      judge("scan_out", 64'(scan_out), 17);
    end

  always @(posedge ring_clk)
    if (checking) begin
      judge("ring_out_frame", 64'(ring_out_frame), 1);
      judge("ring_out_data", 64'(ring_out_data), 8);
    end

  // ring frame, one byte a ring_clk cycle
  task automatic ring_byte(input logic frame, input logic [7:0] data);
    @(negedge ring_clk);
    ring_in_frame = frame;
    ring_in_data = data;
  endtask

  initial begin
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #200.0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;

    // idle, then CONTROL written with ENABLE, then a beat on each stream
    repeat (20) @(posedge ring_clk);
    ring_byte(1'b1, 8'h55);
    ring_byte(1'b0, 8'h01);
    ring_byte(1'b0, 8'h01);
    ring_byte(1'b0, 8'h00);
    ring_byte(1'b0, 8'h00);
    repeat (30) @(posedge ring_clk);
    @(negedge clk);
    smp_valid = 1'b1;
    smp_last = 1'b1;
    dsc_valid = 1'b1;
    dsc_last = 1'b1;
    repeat (200) @(posedge clk);
    smp_valid = 1'b0;
    dsc_valid = 1'b0;
    repeat (20) @(posedge ring_clk);
    if (failures == 0)
      $display("XPROP PASS");
    else
      $error("XPROP FAIL: %0d unknown control outputs after reset", failures);
    $finish;
  end

endmodule
