// Bias removal and demapper against the reference model: beta and x from its
// dump, the LLR packet from the case, and a third slot of chosen G values
// against the formula of beta. Run with +case=tests/cases/NAME +dump=FOLDER;
// +stall=N holds llr_ready low N percent of the cycles.

module bias_demapper_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        slot_header_valid = 1'b0;
  logic [7:0]  header_slot = '0;
  logic [15:0] header_code_mask = '0;
  logic [3:0]  header_modulation = '0;
  logic [15:0] header_noise_load = '0;
  logic        header_pivot_floor = 1'b0;
  logic        gram_valid = 1'b0;
  logic [4:0]  gram_channel = '0;
  logic [39:0] gram_value = '0;
  logic        estimate_valid = 1'b0;
  logic        estimate_ready;
  logic [31:0] estimate_data = '0;
  logic [4:0]  estimate_channel = '0;
  logic        estimate_last = 1'b0;
  logic        packet_valid;
  logic        packet_ready;
  logic [7:0]  packet_slot;
  logic [15:0] packet_code_mask;
  logic [3:0]  packet_modulation;
  logic        packet_pivot_floor;
  logic        symbol_valid;
  logic        symbol_ready;
  logic [31:0] symbol_data;
  logic [4:0]  symbol_channel;
  logic        symbol_last;
  logic [63:0] llr_data;
  logic        llr_valid;
  logic        llr_last;
  logic        llr_ready = 1'b0;

  bias_removal u_bias (.*);
  llr_demapper u_demapper (.*);

  always #3.90625 clk = ~clk;

  int errors = 0;
  int checks = 0;
  int stall_percent = 0;
  int slots = 3;

  task automatic fail(input string message);
    if (errors < 10) begin
      $display("FAIL %s", message);
    end
    errors++;
  endtask

  // case data
  string       case_folder;
  string       dump_folder;
  logic [63:0] descriptor [34];
  logic [63:0] expected_packet [706];
  int          expected_beats;
  longint      gram [32];
  int          beta [32];
  int          estimate_re [2][22][32];
  int          estimate_im [2][22][32];
  int          scaled_re [2][22][32];
  int          scaled_im [2][22][32];
  int          noise_load;
  int          pivot_floor;

  task automatic read_pairs(input string path, output int re [22][32], output int im [22][32]);
    int file;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    for (int m = 0; m < 22; m++) begin
      for (int k = 0; k < 32; k++) begin
        void'($fscanf(file, "%d %d", re[m][k], im[m][k]));
      end
    end
    $fclose(file);
  endtask

  task automatic read_case();
    int    file;
    string line;
    int    value;
    longint wide;
    $readmemh({case_folder, "/descriptor.hex"}, descriptor);
    $readmemh({case_folder, "/llr.hex"}, expected_packet);
    expected_beats = 1 + int'(expected_packet[0][47:32]);
    file = $fopen({dump_folder, "/gram.txt"}, "r");
    for (int k = 0; k < 32; k++) begin
      void'($fscanf(file, "%d", wide));
      gram[k] = wide;
    end
    $fclose(file);
    file = $fopen({dump_folder, "/beta.txt"}, "r");
    for (int k = 0; k < 32; k++) begin
      void'($fscanf(file, "%d", beta[k]));
    end
    $fclose(file);
    file = $fopen({dump_folder, "/scalars.txt"}, "r");
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "nl=%d", value) == 1) begin
        noise_load = value;
      end
      if ($sscanf(line, "pivot_floor=%d", value) == 1) begin
        pivot_floor = value;
      end
    end
    $fclose(file);
    for (int f = 0; f < 2; f++) begin
      read_pairs($sformatf("%s/d_f%0d.txt", dump_folder, f), estimate_re[f], estimate_im[f]);
      read_pairs($sformatf("%s/x_f%0d.txt", dump_folder, f), scaled_re[f], scaled_im[f]);
    end
  endtask

  // Edge slot: G at and beyond 2^32, around the floor of den and at random,
  // one QPSK code, and d of zero, so that x and every LLR are zero.
  localparam int EDGE_NOISE_LOAD = 1000;
  localparam longint FLOOR_PRODUCT = 64'd14336 * 64'd262144 - 64'd131072;
  longint      edge_gram [32];
  int          edge_beta [32];
  logic [63:0] edge_packet [23];

  task automatic make_edge_slot();
    longint q;
    longint den;
    edge_gram[0] = 0;
    edge_gram[1] = 64'hFF_FFFF_FFFF;
    edge_gram[2] = 64'h1_0000_0000;
    edge_gram[3] = 64'hFFFF_FFFF;
    edge_gram[4] = 64'h1_0000_0001;
    edge_gram[5] = FLOOR_PRODUCT / EDGE_NOISE_LOAD;
    edge_gram[6] = FLOOR_PRODUCT / EDGE_NOISE_LOAD + 1;
    edge_gram[7] = FLOOR_PRODUCT / EDGE_NOISE_LOAD - 1;
    edge_gram[8] = 64'd65536 * 64'd65536 / EDGE_NOISE_LOAD;
    edge_gram[9] = 64'd131072 / EDGE_NOISE_LOAD;
    for (int k = 10; k < 32; k++) begin
      edge_gram[k] = {$urandom, $urandom} >> $urandom_range(63, 24);
    end
    for (int k = 0; k < 32; k++) begin
      q = (EDGE_NOISE_LOAD * edge_gram[k] + 131072) >>> 18;
      den = 16384 - q < 2048 ? 2048 : 16384 - q;
      edge_beta[k] = 67108864 / den > 32767 ? 32767 : int'(67108864 / den);
    end
    edge_packet[0] = {16'd0, 16'd22, 3'd0, 1'b0, 4'd0, 16'h0001, 8'd77};
    for (int b = 1; b < 23; b++) begin
      edge_packet[b] = '0;
    end
  endtask

  // detector side: header, G in scrambled order, then d
  task automatic send_slot(input bit edge_slot);
    @(negedge clk);
    slot_header_valid = 1'b1;
    header_slot = edge_slot ? 8'd77 : descriptor[0][39:32];
    header_code_mask = edge_slot ? 16'h0001 : descriptor[0][15:0];
    header_modulation = edge_slot ? 4'd0 : descriptor[0][43:40];
    header_noise_load = 16'(edge_slot ? EDGE_NOISE_LOAD : noise_load);
    header_pivot_floor = edge_slot ? 1'b0 : 1'(pivot_floor);
    @(negedge clk);
    slot_header_valid = 1'b0;
    repeat (5) @(negedge clk);
    for (int i = 0; i < 32; i++) begin
      gram_valid = 1'b1;
      gram_channel = 5'((i * 13 + 7) % 32);
      gram_value = 40'(edge_slot ? edge_gram[(i * 13 + 7) % 32] : gram[(i * 13 + 7) % 32]);
      @(negedge clk);
      if (i % 5 == 0) begin
        gram_valid = 1'b0;
        @(negedge clk);
      end
    end
    gram_valid = 1'b0;
    for (int f = 0; f < 2; f++) begin
      for (int m = 0; m < 22; m++) begin
        for (int k = 0; k < 32; k++) begin
          logic taken;
          estimate_valid = 1'b1;
          estimate_data = edge_slot ? 32'd0 : {16'(estimate_im[f][m][k]), 16'(estimate_re[f][m][k])};
          estimate_channel = 5'(k);
          estimate_last = f == 1 && m == 21 && k == 31;
          do begin
            taken = estimate_ready;
            @(negedge clk);
          end while (!taken);
          estimate_valid = 1'b0;
          if ((f * 22 + m + k) % 7 == 0) begin
            @(negedge clk);
          end
        end
      end
    end
    estimate_last = 1'b0;
  endtask

  // x at the demapper's input
  int symbols_seen = 0;

  always @(posedge clk) begin
    if (symbol_valid && symbol_ready) begin
      int f;
      int m;
      int k;
      logic [31:0] expected;
      f = (symbols_seen % 1408) / 704;
      m = ((symbols_seen % 1408) % 704) / 32;
      k = symbols_seen % 32;
      expected = symbols_seen >= 2816 ? 32'd0 : {16'(scaled_im[f][m][k]), 16'(scaled_re[f][m][k])};
      checks++;
      if (symbol_channel != 5'(k) || symbol_data !== expected || symbol_last != (f == 1 && m == 21 && k == 31)) begin
        fail($sformatf("x field %0d symbol %0d channel %0d: %h, expected %h", f, m, k, symbol_data, expected));
      end
      symbols_seen++;
    end
  end

  // drain time of the first slot, from its first d to its last LLR beat
  int cycle = 0;
  int first_estimate_cycle = -1;
  int drain_cycles = 0;

  always @(posedge clk) begin
    cycle++;
    if (estimate_valid && estimate_ready && first_estimate_cycle < 0) begin
      first_estimate_cycle = cycle;
    end
    if (llr_valid && llr_ready && llr_last && drain_cycles == 0) begin
      drain_cycles = cycle - first_estimate_cycle;
    end
  end

  // LLR port
  int beats_seen = 0;
  int packets_seen = 0;
  logic [63:0] held_data;
  logic        held = 1'b0;

  always @(posedge clk) begin
    if (llr_valid && !llr_ready) begin
      if (held && llr_data !== held_data) begin
        fail("llr_data changed while stalled");
      end
      held = 1'b1;
      held_data = llr_data;
    end else begin
      held = 1'b0;
    end
    if (llr_valid && llr_ready) begin
      logic [63:0] expected;
      int          beats;
      expected = packets_seen == 2 ? edge_packet[beats_seen] : expected_packet[beats_seen];
      beats = packets_seen == 2 ? 23 : expected_beats;
      checks++;
      if (llr_data !== expected || llr_last != (beats_seen == beats - 1)) begin
        fail($sformatf("LLR beat %0d: %h last %b, expected %h", beats_seen, llr_data, llr_last, expected));
      end
      beats_seen++;
      if (llr_last) begin
        packets_seen++;
        beats_seen = 0;
      end
    end
  end

  always @(negedge clk) begin
    llr_ready = $urandom_range(99) >= stall_percent;
  end

  initial begin
    if (!$value$plusargs("case=%s", case_folder) || !$value$plusargs("dump=%s", dump_folder)) begin
      $fatal(1, "+case and +dump are required");
    end
    void'($value$plusargs("stall=%d", stall_percent));
    read_case();
    make_edge_slot();

    repeat (3) @(negedge clk);
    checks++;
    if (llr_valid || estimate_ready) begin
      fail("llr_valid or estimate_ready in reset");
    end
    rst_n = 1'b1;

    for (int slot = 0; slot < slots; slot++) begin
      send_slot(slot == 2);
      if (slot != 1) begin
        for (int k = 0; k < 32; k++) begin
          int expected;
          expected = slot == 2 ? edge_beta[k] : beta[k];
          checks++;
          if (u_bias.scale[k] != 15'(expected)) begin
            fail($sformatf("slot %0d beta %0d: %0d, expected %0d", slot, k, u_bias.scale[k], expected));
          end
        end
      end
    end
    wait (packets_seen == slots);
    repeat (10) @(negedge clk);
    checks++;
    if (llr_valid) begin
      fail("extra LLR beats");
    end

    $display("bias_demapper %s: %0d checks, %0d LLR beats a packet, first slot drained in %0d cycles",
             case_folder, checks, expected_beats - 1, drain_cycles);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL time-out, %0d packets, %0d symbols", packets_seen, symbols_seen);
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
