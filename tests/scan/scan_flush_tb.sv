`timescale 1ns/1ps

// Scan flush of the stitched netlist. Every chain shifts a pattern that must
// come out bit for bit after exactly the chain's recorded length. The clk
// chains shift with ring_clk held low and the ring chain the other way round,
// so a register on the wrong clock breaks its chain.
module scan_flush_tb;

  localparam int CHAINS = 17;
  localparam int RING_CHAIN = 16;
  localparam real HALF_PERIOD = 20.0;

  // After a lead of 0s that clears every chain of the clock: a marker with the
  // chain number, 1s, 0s and alternating bits
  localparam int PATTERN_BITS = 32;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  // Both resets stay released. test_mode bypasses their synchronizers, so a
  // reset would clear the chains at once.
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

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
  logic llr_ready = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_frame;

  lazarette_jd dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .smp_last       (smp_last),
    .smp_ready      (smp_ready),
    .dsc_data       (dsc_data),
    .dsc_valid      (dsc_valid),
    .dsc_last       (dsc_last),
    .dsc_ready      (dsc_ready),
    .llr_data       (llr_data),
    .llr_valid      (llr_valid),
    .llr_last       (llr_last),
    .llr_ready      (llr_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int length [CHAINS];
  int lead [CHAINS];
  int measured [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int failures = 0;

  function automatic logic pattern_bit(int chain, int index);
    if (index < lead[chain])
      return 1'b0;
    index -= lead[chain];
    if (index == 0)
      return 1'b1;
    if (index == 1)
      return 1'b0;
    if (index < 7)
      return chain[6 - index];
    if (index == 7)
      return 1'b0;
    if (index < 16)
      return 1'b1;
    if (index < 24)
      return 1'b0;
    if (index < PATTERN_BITS)
      return index[0];
    return 1'b0;
  endfunction

  // One edge of clk or ring_clk, with the outputs read and the next inputs
  // applied at the falling edge
  task automatic shift(input bit core, input int edge_count);
    #(HALF_PERIOD);
    if (core)
      clk = 1'b1;
    else
      ring_clk = 1'b1;
    #(HALF_PERIOD);
    clk = 1'b0;
    ring_clk = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ((chain == RING_CHAIN) == core)
        continue;
      observe(chain, edge_count);
      scan_in[chain] = pattern_bit(chain, edge_count);
    end
  endtask

  task automatic observe(input int chain, input int edge_count);
    logic expected;
    logic seen;
    int position;
    seen = scan_out[chain];
    // the first 1 once the start state has left is the marker
    if (seen === 1'b1 && measured[chain] < 0 && edge_count >= lead[chain])
      measured[chain] = edge_count - lead[chain];
    position = edge_count - length[chain];
    if (position < 0 || position >= lead[chain] + PATTERN_BITS)
      return;
    expected = pattern_bit(chain, position);
    compared[chain]++;
    if (seen !== 1'b0 && seen !== 1'b1) begin
      if (unknowns[chain] == 0)
        $display("chain %0d: unknown bit %b at shift %0d, pattern bit %0d", chain, seen, edge_count, position);
      unknowns[chain]++;
    end else if (seen !== expected) begin
      if (mismatches[chain] < 4)
        $display("chain %0d: got %b at shift %0d, pattern bit %0d is %b", chain, seen, edge_count, position, expected);
      mismatches[chain]++;
    end
  endtask

  initial begin
    int longest;
    int edges;
    string name;
    int found;

    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("scan_length_%0d=%%d", chain);
      found = $value$plusargs(name, length[chain]);
      if (!found || length[chain] <= 0) begin
        $display("SCAN FLUSH FAIL: no recorded length for chain %0d", chain);
        $fatal(1, "scan flush stopped");
      end
      measured[chain] = -1;
    end

    // The lead is as long as the longest chain of the clock, so every chain
    // holds only 0s when its marker enters, whatever its start state.
    longest = 0;
    for (int chain = 0; chain < RING_CHAIN; chain++)
      longest = (length[chain] > longest) ? length[chain] : longest;
    for (int chain = 0; chain < CHAINS; chain++)
      lead[chain] = (chain == RING_CHAIN ? length[chain] : longest) + 4;
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern_bit(chain, 0);

    // core chains on clk
    edges = longest + lead[0] + PATTERN_BITS;
    for (int edge_count = 1; edge_count <= edges; edge_count++)
      shift(1'b1, edge_count);

    // ring chain on ring_clk
    edges = length[RING_CHAIN] + lead[RING_CHAIN] + PATTERN_BITS;
    for (int edge_count = 1; edge_count <= edges; edge_count++)
      shift(1'b0, edge_count);

    for (int chain = 0; chain < CHAINS; chain++) begin
      bit ok;
      ok = compared[chain] == lead[chain] + PATTERN_BITS && mismatches[chain] == 0 && unknowns[chain] == 0 && measured[chain] == length[chain];
      if (!ok)
        failures++;
      $display("%s chain %2d on %s length %5d recorded, %5s measured, %4d bits compared, %0d wrong, %0d unknown",
               ok ? "PASS" : "FAIL", chain, chain == RING_CHAIN ? "ring_clk" : "clk     ", length[chain],
               measured[chain] < 0 ? "none" : $sformatf("%0d", measured[chain]), compared[chain],
               mismatches[chain], unknowns[chain]);
    end

    if (failures == 0)
      $display("SCAN FLUSH PASS");
    else
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failures, CHAINS);
    if (failures != 0)
      $fatal(1, "scan flush failed");
    $finish;
  end

endmodule
