// Sample intake: framing, drops, regions, the slot queue and phase-3 writes,
// and a case's sample packet against the model's chip-buffer image. Run with
// +case=tests/cases/NAME +dump=FOLDER.

module sample_intake_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        enable = 1'b1;
  logic        config_valid = 1'b0;
  logic [63:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic        smp_last = 1'b0;
  logic        smp_ready;
  logic [1:0]  chip_phase;
  logic        chip_write;
  logic [10:0] chip_write_address;
  logic [63:0] chip_write_data;
  logic        slot_valid;
  logic        slot_region;
  logic [7:0]  slot_number;
  logic        slot_pop = 1'b0;
  logic [1:0]  region_release = '0;
  logic        frame_error;

  sample_intake dut (.*);

  always #3.90625 clk = ~clk;

  int errors = 0;
  int checks = 0;
  int frame_errors = 0;
  int beats_taken = 0;
  int taken_before;
  logic [63:0] chip_buffer [1536];

  task automatic check(input string what, input logic condition);
    checks++;
    if (!condition) begin
      $display("FAIL %s", what);
      errors++;
    end
  endtask

  always @(posedge clk) begin
    if (chip_write) begin
      if (chip_phase != 2'd3) begin
        $display("FAIL chip write in phase %0d", chip_phase);
        errors++;
      end
      chip_buffer[chip_write_address] <= chip_write_data;
    end
    if (frame_error) begin
      frame_errors++;
    end
    if (smp_valid && smp_ready) begin
      beats_taken++;
    end
  end

  // Beats are driven at the falling edge; ready seen there holds through the next rising edge.
  task automatic send_beat(input logic [63:0] data, input logic last);
    logic taken;
    smp_data = data;
    smp_last = last;
    smp_valid = 1'b1;
    do begin
      taken = smp_ready;
      @(negedge clk);
    end while (!taken);
    smp_valid = 1'b0;
  endtask

  function automatic logic [63:0] chip_value(input int slot, input int beat);
    return {8'(slot), 24'(beat * 977), 8'(slot ^ 8'h5A), 24'(beat)};
  endfunction

  // a packet of the given length; last marks the beat with smp_last (-1 for none)
  task automatic send_packet(input int slot, input int beats, input int last_beat);
    for (int beat = 0; beat < beats; beat++) begin
      send_beat(beat == 0 ? 64'(slot) | 64'hABCD_0000_0000_0000 : chip_value(slot, beat), beat == last_beat);
    end
  endtask

  task automatic check_region(input int region, input int slot);
    int mismatches;
    mismatches = 0;
    for (int beat = 1; beat <= 734; beat++) begin
      if (chip_buffer[region * 768 + beat - 1] !== chip_value(slot, beat)) begin
        mismatches++;
      end
    end
    check($sformatf("region %0d holds slot %0d (%0d words differ)", region, slot, mismatches), mismatches == 0);
  endtask

  task automatic pop_and_release(input int region);
    @(negedge clk);
    slot_pop = 1'b1;
    @(negedge clk);
    slot_pop = 1'b0;
    region_release[region] = 1'b1;
    @(negedge clk);
    region_release = '0;
  endtask

  int start_cycle;
  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
  end

  string       case_folder;
  string       dump_folder;
  logic [63:0] packet [735];
  logic [63:0] image [734];

  initial begin
    if (!$value$plusargs("case=%s", case_folder) || !$value$plusargs("dump=%s", dump_folder)) begin
      $fatal(1, "+case and +dump are required");
    end
    repeat (3) @(negedge clk);
    check("smp_ready low in reset", !smp_ready);
    rst_n = 1'b1;

    // ready waits for CONTROL, then the intake starts in frame
    repeat (10) @(negedge clk);
    check("smp_ready low until CONTROL arrives", !smp_ready);
    config_valid = 1'b1;

    // a good packet at full rate: one beat in four
    start_cycle = cycle;
    send_packet(10, 735, 734);
    $display("735 beats in %0d cycles", cycle - start_cycle);
    repeat (30) @(negedge clk);
    check("slot 10 queued", slot_valid && slot_number == 8'd10 && slot_region == 1'b0);
    check_region(0, 10);

    // short packet: dropped and counted
    send_packet(11, 100, 99);
    repeat (30) @(negedge clk);
    check("short packet counted", frame_errors == 1);

    // a packet without smp_last on beat 734: dropped up to the next smp_last
    send_packet(12, 740, 739);
    repeat (30) @(negedge clk);
    check("long packet counted", frame_errors == 2);
    check("still one slot", slot_valid && slot_number == 8'd10);

    // header beat with smp_last
    send_packet(13, 1, 0);
    repeat (30) @(negedge clk);
    check("one-beat packet counted", frame_errors == 3);

    // ENABLE low: dropped without error
    enable = 1'b0;
    send_packet(14, 735, 734);
    enable = 1'b1;
    repeat (30) @(negedge clk);
    check("disabled packet dropped quietly", frame_errors == 3 && slot_number == 8'd10);

    // Second region, then both in use: the next packet follows at once, and
    // not even its header beat is taken until a release.
    fork
      send_packet(15, 735, 734);
    join
    taken_before = beats_taken;
    fork
      send_packet(16, 735, 734);
    join_none
    repeat (200) @(negedge clk);
    check("no beat taken with both regions in use", !smp_ready && beats_taken == taken_before);
    check_region(1, 15);
    check("oldest slot is 10", slot_valid && slot_number == 8'd10 && slot_region == 1'b0);
    pop_and_release(0);
    check("slot 15 next", slot_valid && slot_number == 8'd15 && slot_region == 1'b1);
    wait fork;
    repeat (30) @(negedge clk);
    check_region(0, 16);
    pop_and_release(1);
    check("slot 16 last", slot_valid && slot_number == 8'd16 && slot_region == 1'b0);
    pop_and_release(0);
    check("queue empty", !slot_valid);

    // Reset in mid-packet: ready falls at once. The rest of the cut packet then
    // arrives as a packet of its own and fails the framing check.
    fork
      send_packet(17, 735, 734);
    join_none
    repeat (300) @(negedge clk);
    rst_n = 1'b0;
    config_valid = 1'b0;
    #1;
    check("smp_ready low at reset", !smp_ready);
    disable fork;
    smp_valid = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
    config_valid = 1'b1;
    frame_errors = 0;
    for (int beat = 100; beat < 735; beat++) begin
      send_beat(chip_value(17, beat), beat == 734);
    end
    repeat (30) @(negedge clk);
    check("rest of the cut packet dropped and counted", !slot_valid && frame_errors == 1);
    send_packet(19, 735, 734);
    repeat (30) @(negedge clk);
    check("next packet taken", slot_valid && slot_number == 8'd19);

    // the case's packet lands in region 0 exactly as the model lays it out
    pop_and_release(0);
    $readmemh({case_folder, "/samples.hex"}, packet);
    $readmemh({dump_folder, "/chip_samples.hex"}, image);
    for (int beat = 0; beat < 735; beat++) begin
      send_beat(packet[beat], beat == 734);
    end
    repeat (30) @(negedge clk);
    check("case slot queued", slot_valid && slot_number == packet[0][7:0] && slot_region == 1'b0);
    begin
      int mismatches;
      mismatches = 0;
      for (int word = 0; word < 734; word++) begin
        if (chip_buffer[word] !== image[word]) begin
          mismatches++;
        end
      end
      check($sformatf("case region image (%0d words differ)", mismatches), mismatches == 0);
    end

    $display("sample_intake: %0d checks", checks);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
