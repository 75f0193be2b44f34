// Core bench: one case through the top level, with the factor store and the
// chip buffer compared against the reference model's dump after each phase

`timescale 1ns/1ps

module core_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [63:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic        smp_last = 1'b0;
  logic        smp_ready;
  logic [63:0] dsc_data = '0;
  logic        dsc_valid = 1'b0;
  logic        dsc_last = 1'b0;
  logic        dsc_ready;
  logic [63:0] llr_data;
  logic        llr_valid;
  logic        llr_last;
  logic        llr_ready = 1'b1;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [16:0] scan_out;

  always #3.90625 clk = ~clk;
  always #25 ring_clk = ~ring_clk;

  lazarette_jd dut (
    .clk (clk), .rst_n (rst_n), .ring_clk (ring_clk), .ring_rst_n (ring_rst_n),
    .smp_data (smp_data), .smp_valid (smp_valid), .smp_last (smp_last), .smp_ready (smp_ready),
    .dsc_data (dsc_data), .dsc_valid (dsc_valid), .dsc_last (dsc_last), .dsc_ready (dsc_ready),
    .llr_data (llr_data), .llr_valid (llr_valid), .llr_last (llr_last), .llr_ready (llr_ready),
    .ring_in_data (8'd0), .ring_in_frame (1'b0), .ring_out_data (ring_out_data), .ring_out_frame (ring_out_frame),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in ('0), .scan_out (scan_out)
  );

  string dump;
  string case_dir;
  logic [63:0]  samples [735];
  logic [63:0]  descriptor [34];
  logic [63:0]  expected [706];
  logic [383:0] factor_image [480];
  logic [383:0] factor_b_image [186];
  logic [63:0]  chip_image [734];
  int errors = 0;
  longint cycle = 0;
  longint last_sample_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic logic [383:0] factor_row(input int address);
    logic [383:0] row;
    row[63:0]    = dut.u_factor_mem_0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    row[127:64]  = dut.u_factor_mem_1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    row[191:128] = dut.u_factor_mem_2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    row[255:192] = dut.u_factor_mem_3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    row[319:256] = dut.u_factor_mem_4.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    row[383:320] = dut.u_factor_mem_5.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    return row;
  endfunction

  function automatic logic [63:0] chip_word(input int address);
    case (address / 512)
      0: return dut.u_chip_mem_0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address % 512];
      1: return dut.u_chip_mem_1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address % 512];
      default: return dut.u_chip_mem_2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address % 512];
    endcase
  endfunction

  // rows of the factor store, unused slots of group 2 masked
  task automatic check_factor(input string name, input int base, input int rows, input int image_base);
    int bad = 0;
    $readmemh({dump, "/factor_", name, ".hex"}, factor_image, 0, rows - 1);
    for (int r = 0; r < rows; r++) begin
      logic [383:0] got;
      logic [383:0] want;
      got = factor_row(base + r);
      want = factor_image[r];
      for (int s = 0; s < 12; s++) begin
        if (got[32 * s +: 32] !== want[32 * s +: 32] && !((r + image_base) % 96 >= 64 && s >= 8)) begin
          if (bad < 5) $display("  %s row %0d slot %0d: got %h want %h", name, r, s, got[32 * s +: 32], want[32 * s +: 32]);
          bad++;
        end
      end
    end
    $display("%0d check factor %s: %0d mismatches", cycle, name, bad);
    errors += bad;
  endtask

  task automatic check_factor_b();
    int bad = 0;
    $readmemh({dump, "/factor_b.hex"}, factor_b_image);
    for (int r = 0; r < 186; r++) begin
      logic [383:0] got;
      got = factor_row(r);
      for (int s = 0; s < 12; s++) begin
        if (got[32 * s +: 32] !== factor_b_image[r][32 * s +: 32] && !(r >= 124 && s >= 8)) begin
          if (bad < 5) $display("  b row %0d slot %0d: got %h want %h", r, s, got[32 * s +: 32], factor_b_image[r][32 * s +: 32]);
          bad++;
        end
      end
    end
    $display("%0d check factor b: %0d mismatches", cycle, bad);
    errors += bad;
  endtask

  logic [63:0] corr_image [512];

  function automatic logic [63:0] corr_word(input int macro, input int address);
    case (macro)
      0: return dut.u_corr_mem_0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      1: return dut.u_corr_mem_1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      2: return dut.u_corr_mem_2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      default: return dut.u_corr_mem_3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    endcase
  endfunction

  task automatic check_corr(input int macro, input string name, input int words);
    int bad = 0;
    $readmemh({dump, "/", name, ".hex"}, corr_image);
    for (int w = 0; w < words; w++) begin
      if (corr_word(macro, w) !== corr_image[w]) begin
        if (bad < 3) $display("  %s word %0d: got %h want %h", name, w, corr_word(macro, w), corr_image[w]);
        bad++;
      end
    end
    $display("%0d check %s: %0d mismatches", cycle, name, bad);
    errors += bad;
  endtask

  task automatic check_chip(input string name, input int field);
    int bad = 0;
    $readmemh({dump, "/chip_", name, ".hex"}, chip_image);
    for (int w = 367 * field; w < 367 * field + 352; w++) begin
      if (chip_word(w + chip_base) !== chip_image[w]) begin
        if (bad < 5) $display("  chip %s word %0d: got %h want %h", name, w, chip_word(w + chip_base), chip_image[w]);
        bad++;
      end
    end
    $display("%0d check chip %s field %0d: %0d mismatches", cycle, name, field, bad);
    errors += bad;
  endtask

  // phase milestones
  logic [4:0] last_phase = '0;
  logic [1:0] last_block = '0;

  always @(posedge clk) begin
    automatic logic [4:0] phase_now = dut.u_detect_sequencer.phase;
    if (phase_now != last_phase || dut.u_detect_sequencer.block != last_block) begin
      $display("%0d phase %0d block %0d region %0d (%0d cycles after the last sample)", cycle, phase_now, dut.u_detect_sequencer.region,
               dut.u_detect_sequencer.block, cycle - last_sample_cycle);
      if (!second_active) begin
        if (phase_now == 5'd3) begin
          check_corr(0, "corr_c0", 496);
          check_corr(1, "corr_c1", 496);
        end
        if (last_phase == 5'd3 && phase_now == 5'd4) check_factor_b();
        if (phase_now == 5'd6 && dut.u_detect_sequencer.block == 2'd0) begin
          check_corr(2, "corr_c2", 512);
          check_chip("y", 0);
          check_chip("y", 1);
        end
        if (phase_now == 5'd8) check_corr(3, "corr_c3", 512);
        if (last_phase == 5'd6 && last_block == 2'd0) check_factor("lambda0", 0, 96, 0);
        if (last_phase == 5'd6 && last_block == 2'd1) begin
          check_factor("l10", 96, 96, 0);
          check_factor("lambda1", 192, 96, 0);
        end
        if (last_phase == 5'd6 && last_block == 2'd2) begin
          check_factor("l21", 288, 96, 0);
          check_factor("lambda2", 384, 96, 0);
        end
        if (phase_now == 5'd12) begin
          check_chip("z", 0);
          check_chip("z", 1);
        end
        if (phase_now == 5'd13) begin
          check_chip("d", 0);
          check_chip("d", 1);
        end
      end
    end
    last_phase <= phase_now;
    last_block <= dut.u_detect_sequencer.block;
  end

  always @(posedge clk) if (dut.frame_error || dut.pair_drop || dut.descriptor_error) $display("%0d frame_error %b pair_drop %b descriptor_error %b state %0d index %0d", cycle, dut.frame_error, dut.pair_drop, dut.descriptor_error, dut.u_sample_intake.state, dut.u_sample_intake.chip_index);

  // G against the model
  longint gram_expected [32];
  int gram_errors = 0;

  always @(posedge clk) begin
    if (dut.gram_valid && !second_active && dut.u_detect_sequencer.slot_code_mask != 0 && longint'(dut.gram_value) != gram_expected[dut.gram_channel]) begin
      $display("%0d G[%0d]: got %0d want %0d", cycle, dut.gram_channel, dut.gram_value, gram_expected[dut.gram_channel]);
      gram_errors++;
    end
  end

  int llr_count = 0;
  bit second_pending = 1'b0;
  bit second_active = 1'b0;
  int chip_base = 0;
  string second_case;
  event second_start;
  int llr_errors = 0;
  int llr_expected = 0;

  always @(posedge clk) begin
    if (llr_valid && llr_ready) begin
      if (llr_data !== expected[llr_count]) begin
        if (llr_errors < 10) $display("%0d llr beat %0d: got %h want %h", cycle, llr_count, llr_data, expected[llr_count]);
        llr_errors++;
      end
      llr_count++;
      if (llr_last) begin
        $display("%0d last LLR beat, %0d beats, latency %0d cycles", cycle, llr_count, cycle - last_sample_cycle);
        $display("%0d LLR beat mismatches, %0d memory mismatches, %0d G mismatches", llr_errors, errors, gram_errors);
        if (second_pending) begin
          second_pending = 1'b0;
          llr_count = 0;
          -> second_start;
        end else begin
          if (llr_errors == 0 && errors == 0 && gram_errors == 0) $display("1 passed, 0 failed");
          else $display("0 passed, 1 failed");
          $finish;
        end
      end
    end
  end

  initial begin
    #20ms;
    $display("watchdog: %0d LLR beats, %0d errors; slot_valid %b descriptor_valid %b phase %0d smp_ready %b dsc_ready %b second %b", llr_count, errors, dut.slot_valid, dut.descriptor_valid, dut.u_detect_sequencer.phase, smp_ready, dsc_ready, second_active);
    $finish;
  end

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "tests/cases/wl0";
    if (!$value$plusargs("dump=%s", dump)) dump = "build/core/dump_wl0";
    $readmemh({case_dir, "/samples.hex"}, samples);
    $readmemh({case_dir, "/descriptor.hex"}, descriptor);
    $readmemh({case_dir, "/llr.hex"}, expected);
    begin
      int file;
      file = $fopen({dump, "/gram.txt"}, "r");
      for (int k = 0; k < 32; k++) void'($fscanf(file, "%d", gram_expected[k]));
      $fclose(file);
    end
    force dut.enable = 1'b1;
    force dut.config_valid = 1'b1;
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    for (int i = 0; i < 735; i++) begin
      @(negedge clk);
      smp_data = samples[i];
      smp_valid = 1'b1;
      smp_last = (i == 734);
      while (!smp_ready) @(negedge clk);
    end
    @(negedge clk);
    smp_valid = 1'b0;
    smp_last = 1'b0;
    last_sample_cycle = cycle;
    for (int i = 0; i < 34; i++) begin
      @(negedge clk);
      dsc_data = descriptor[i];
      dsc_valid = 1'b1;
      dsc_last = (i == 33);
      while (!dsc_ready) @(negedge clk);
    end
    @(negedge clk);
    dsc_valid = 1'b0;
    dsc_last = 1'b0;
    // a second slot in the other chip region, LLRs only
    if ($value$plusargs("second=%s", second_case)) begin
      second_pending = 1'b1;
      @(second_start);
      if ($value$plusargs("dump2=%s", dump)) begin
        chip_base = 0;
        second_active = 1'b0;
      end else begin
        second_active = 1'b1;
      end
      $readmemh({second_case, "/samples.hex"}, samples);
      $readmemh({second_case, "/descriptor.hex"}, descriptor);
      $readmemh({second_case, "/llr.hex"}, expected);
      begin
        int file;
        file = $fopen({dump, "/gram.txt"}, "r");
        for (int k = 0; k < 32; k++) void'($fscanf(file, "%d", gram_expected[k]));
        $fclose(file);
      end
      for (int i = 0; i < 735; i++) begin
        @(negedge clk);
        smp_data = samples[i];
        smp_valid = 1'b1;
        smp_last = (i == 734);
        while (!smp_ready) @(negedge clk);
      end
      @(negedge clk);
      smp_valid = 1'b0;
      smp_last = 1'b0;
      last_sample_cycle = cycle;
      for (int i = 0; i < 34; i++) begin
        @(negedge clk);
        dsc_data = descriptor[i];
        dsc_valid = 1'b1;
        dsc_last = (i == 33);
        while (!dsc_ready) @(negedge clk);
      end
      @(negedge clk);
      dsc_valid = 1'b0;
      dsc_last = 1'b0;
    end
    repeat (200000) @(posedge clk);
    $display("time-out, %0d LLR beats, %0d errors", llr_count, errors);
    $finish;
  end

endmodule
