// Correlation builder against the reference model's correlation store images
// Run with +case=tests/cases/NAME +dump=FOLDER (the model's dump of the case).

module correlation_builder_tb;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             scan_en = 1'b0;
  logic             enable = 1'b1;
  logic             config_valid = 1'b0;
  logic [63:0]      dsc_data = '0;
  logic             dsc_valid = 1'b0;
  logic             dsc_last = 1'b0;
  logic             dsc_ready;
  logic             descriptor_valid;
  logic [7:0]       descriptor_slot;
  logic [15:0]      code_mask;
  logic [3:0]       modulation;
  logic [4:0]       norm_shift;
  logic [15:0]      noise_load;
  logic             b_ready;
  logic             r0_ready;
  logic             r1_ready;
  logic             b_copied = 1'b0;
  logic             correlation_release = 1'b0;
  logic             descriptor_error;
  logic [3:0]       core_owns;
  logic [3:0]       correlation_enable;
  logic [3:0]       correlation_write;
  logic [3:0][1:0]  correlation_half_enable;
  logic [3:0][8:0]  correlation_address;
  logic [3:0][63:0] correlation_write_data;
  logic [1:0][63:0] correlation_read_data;
  logic [63:0]      macro_read_data [4];

  int errors = 0;
  int checks = 0;
  int start_cycle;
  int cycle = 0;
  int error_pulses = 0;

  always @(posedge clk) begin
    cycle++;
    if (descriptor_error) begin
      error_pulses++;
    end
  end

  correlation_builder dut (.*);

  for (genvar i = 0; i < 4; i++) begin : g_memory
    sram_512x64 u_memory (
      .clk         (clk),
      .enable      (correlation_enable[i]),
      .write       (correlation_write[i]),
      .half_enable (correlation_half_enable[i]),
      .address     (correlation_address[i]),
      .write_data  (correlation_write_data[i]),
      .read_data   (macro_read_data[i])
    );
  end

  assign correlation_read_data[0] = macro_read_data[0];
  assign correlation_read_data[1] = macro_read_data[1];

  always #3.90625 clk = ~clk;

  logic [63:0] descriptor [34];
  logic [63:0] rejected [34];
  logic [63:0] other [34];
  logic [63:0] expected [4][512];
  logic [63:0] image [512];
  string       case_folder;
  string       dump_folder;
  int          expected_shift;
  int          expected_load;
  int          abort_cycles [2] = '{1000, 3000};

  function automatic logic [63:0] stored_word(input int macro, input int word);
    case (macro)
      0: return g_memory[0].u_memory.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
      1: return g_memory[1].u_memory.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
      2: return g_memory[2].u_memory.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
      default: return g_memory[3].u_memory.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
    endcase
  endfunction

  // another case folder beside this one
  function automatic string sibling(input string name);
    int slash;
    slash = -1;
    for (int i = 0; i < case_folder.len(); i++) begin
      if (case_folder[i] == "/") begin
        slash = i;
      end
    end
    return {case_folder.substr(0, slash), name};
  endfunction

  task automatic compare_macro(input int macro, input int first_word, input int last_word);
    int mismatches;
    mismatches = 0;
    for (int word = first_word; word <= last_word; word++) begin
      checks++;
      if (stored_word(macro, word) !== expected[macro][word]) begin
        if (mismatches < 5) begin
          $display("FAIL C%0d word %0d: %h, expected %h", macro, word, stored_word(macro, word), expected[macro][word]);
        end
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      $display("FAIL C%0d: %0d words differ", macro, mismatches);
      errors++;
    end
  endtask

  task automatic read_scalars(input string path);
    int    file;
    string line;
    int    value;
    file = $fopen(path, "r");
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "sh=%d", value) == 1) begin
        expected_shift = value;
      end
      if ($sscanf(line, "nl=%d", value) == 1) begin
        expected_load = value;
      end
    end
    $fclose(file);
  endtask

  // Beats are driven at the falling edge; ready seen there holds through the next rising edge.
  task automatic send_beat(input logic [63:0] data, input logic last);
    logic taken;
    dsc_data = data;
    dsc_last = last;
    dsc_valid = 1'b1;
    do begin
      taken = dsc_ready;
      @(negedge clk);
    end while (!taken);
    dsc_valid = 1'b0;
  endtask

  task automatic send_descriptor(input int gap);
    for (int beat = 0; beat < 34; beat++) begin
      send_beat(descriptor[beat], beat == 33);
      repeat (gap) @(negedge clk);
    end
  endtask


  initial begin
    if (!$value$plusargs("case=%s", case_folder) || !$value$plusargs("dump=%s", dump_folder)) begin
      $fatal(1, "+case and +dump are required");
    end
    $readmemh({case_folder, "/descriptor.hex"}, descriptor);
    for (int macro = 0; macro < 4; macro++) begin
      $readmemh($sformatf("%s/corr_c%0d.hex", dump_folder, macro), image);
      expected[macro] = image;
    end
    read_scalars({dump_folder, "/scalars.txt"});

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    if (dsc_ready) begin
      $display("FAIL dsc_ready before config_valid");
      errors++;
    end
    config_valid = 1'b1;

    // in frame after reset: a descriptor cut short is dropped and counted
    for (int beat = 0; beat < 5; beat++) begin
      send_beat(descriptor[beat], beat == 4);
    end
    repeat (3) @(negedge clk);
    checks += 2;
    if (descriptor_valid || error_pulses != 1) begin
      $display("FAIL short descriptors: valid %b, %0d errors", descriptor_valid, error_pulses);
      errors++;
    end

    send_descriptor(0);
    start_cycle = cycle;
    wait (descriptor_valid);
    checks++;
    if (descriptor_slot !== descriptor[0][39:32] || code_mask !== descriptor[0][15:0]) begin
      $display("FAIL descriptor header");
      errors++;
    end

    wait (b_ready);
    $display("b ready after %0d cycles", cycle - start_cycle);
    checks += 2;
    if (norm_shift != 5'(expected_shift) || noise_load != 16'(expected_load)) begin
      $display("FAIL sh %0d nl %0d, expected %0d %0d", norm_shift, noise_load, expected_shift, expected_load);
      errors++;
    end
    compare_macro(0, 0, 511);
    compare_macro(1, 0, 511);
    repeat (20) @(negedge clk);
    b_copied = 1'b1;
    @(negedge clk);
    b_copied = 1'b0;
    start_cycle = cycle;

    wait (r0_ready);
    $display("R0 ready after %0d cycles", cycle - start_cycle);
    start_cycle = cycle;
    compare_macro(2, 0, 511);
    wait (r1_ready);
    $display("R1 ready after %0d cycles", cycle - start_cycle);
    compare_macro(3, 0, 511);
    checks++;
    if (core_owns !== 4'b1111) begin
      $display("FAIL core_owns %b", core_owns);
      errors++;
    end

    @(negedge clk);
    correlation_release = 1'b1;
    @(negedge clk);
    correlation_release = 1'b0;
    repeat (3) @(negedge clk);
    checks++;
    if (!dsc_ready || descriptor_valid || core_owns != 4'b0000) begin
      $display("FAIL store not free after release");
      errors++;
    end

    // a 64QAM descriptor is dropped and counted
    $readmemh({sibling("qam64"), "/descriptor.hex"}, rejected);
    for (int beat = 0; beat < 34; beat++) begin
      send_beat(rejected[beat], beat == 33);
    end
    repeat (5) @(negedge clk);
    checks++;
    if (descriptor_valid || error_pulses != 2 || !dsc_ready) begin
      $display("FAIL 64QAM descriptor: valid %b, %0d errors", descriptor_valid, error_pulses);
      errors++;
    end

    // with ENABLE low a descriptor is dropped without an error
    enable = 1'b0;
    send_descriptor(0);
    enable = 1'b1;
    repeat (5) @(negedge clk);
    checks++;
    if (descriptor_valid || error_pulses != 2) begin
      $display("FAIL descriptor taken with ENABLE low");
      errors++;
    end

    // Releases while b is formed, during the pass over the diagonal and in
    // the middle of R0 abort the slot of another case's descriptor; this
    // case's descriptor is then built afresh over it.
    $readmemh({sibling(sibling("tail") == case_folder ? "code1" : "tail"), "/descriptor.hex"}, other);
    foreach (abort_cycles[i]) begin
      for (int beat = 0; beat < 34; beat++) begin
        send_beat(other[beat], beat == 33);
      end
      repeat (abort_cycles[i]) @(negedge clk);
      correlation_release = 1'b1;
      @(negedge clk);
      correlation_release = 1'b0;
      repeat (3) @(negedge clk);
      checks++;
      if (b_ready || core_owns != 4'b0000 || !dsc_ready) begin
        $display("FAIL abort %0d cycles after the descriptor", abort_cycles[i]);
        errors++;
      end
    end
    for (int beat = 0; beat < 34; beat++) begin
      send_beat(other[beat], beat == 33);
      @(negedge clk);
    end
    wait (b_ready);
    @(negedge clk);
    b_copied = 1'b1;
    @(negedge clk);
    b_copied = 1'b0;
    repeat (3000) @(negedge clk);
    correlation_release = 1'b1;
    @(negedge clk);
    correlation_release = 1'b0;
    repeat (3) @(negedge clk);
    checks++;
    if (b_ready || r0_ready || core_owns != 4'b0000 || !dsc_ready) begin
      $display("FAIL abort in R0");
      errors++;
    end
    send_descriptor(0);
    wait (b_ready);
    compare_macro(0, 0, 511);
    compare_macro(1, 0, 511);
    @(negedge clk);
    b_copied = 1'b1;
    @(negedge clk);
    b_copied = 1'b0;
    wait (r1_ready);
    compare_macro(2, 0, 511);
    compare_macro(3, 0, 511);

    $display("correlation_builder %s: %0d checks", case_folder, checks);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
