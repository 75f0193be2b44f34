// The builder takes one descriptor into the correlation store and forms the
// combined responses b, then R0 and R1, on four complex multiply-accumulate
// units. b is formed one channel estimate at a time from its 16 taps, four
// taps a cycle, and a pass over the diagonal of R0 then sets the shift. R0 and
// R1 are formed in tiles of rows {p, p + 16} against rows {q, q + 16}, whose
// four words a step are read in turn from C0 and C1, so that every word feeds
// two entries and no row of b is held in registers.

module correlation_builder
  import lazarette_jd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  enable,
  input  logic                  config_valid,

  input  logic [63:0]           dsc_data,
  input  logic                  dsc_valid,
  input  logic                  dsc_last,
  output logic                  dsc_ready,

  output logic                  descriptor_valid,
  output logic [7:0]            descriptor_slot,
  output logic [15:0]           code_mask,
  output logic [3:0]            modulation,
  output logic [4:0]            norm_shift,
  output logic [15:0]           noise_load,
  output logic                  b_ready,
  output logic                  r0_ready,
  output logic                  r1_ready,
  input  logic                  b_copied,
  input  logic                  correlation_release,
  output logic                  descriptor_error,
  output logic [3:0]            core_owns,

  output logic [3:0]            correlation_enable,
  output logic [3:0]            correlation_write,
  output logic [3:0][1:0]       correlation_half_enable,
  output logic [3:0][8:0]       correlation_address,
  output logic [3:0][63:0]      correlation_write_data,
  input  logic [1:0][63:0]      correlation_read_data
);

  localparam int TAP_WORD = 496;
  localparam int DRAIN_CYCLES = 12;

  typedef enum logic [3:0] {
    IDLE,
    B_LOAD,
    B_SWEEP,
    B_DRAIN,
    D_RUN,
    D_DRAIN,
    B_SHIFT,
    B_HOLD,
    R0_RUN,
    R1_RUN,
    R_FLUSH,
    R_DRAIN,
    DONE
  } phase_t;

  phase_t phase;
  phase_t phase_next;

  // ---------------------------------------------------------------- descriptor port

  logic [63:0] port_data;
  logic        port_last;
  logic        port_valid;

  always_ff @(posedge clk) begin
    port_data <= dsc_data;
    port_last <= dsc_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= dsc_valid & dsc_ready;
    end
  end

  // framing
  logic        in_frame;
  logic        in_frame_next;
  logic [5:0]  beat_index;
  logic [5:0]  beat_index_next;
  logic        header_bad;
  logic [15:0] scrambling;
  logic        accept_descriptor;
  logic        descriptor_error_next;
  logic        tap_beat;

  assign tap_beat = port_valid && in_frame && beat_index >= 6'd2;

  always_comb begin
    in_frame_next = in_frame;
    beat_index_next = beat_index;
    accept_descriptor = 1'b0;
    descriptor_error_next = 1'b0;
    if (port_valid) begin
      if (!in_frame) begin
        if (port_last) begin
          in_frame_next = 1'b1;
          beat_index_next = 6'd0;
        end
      end else if (beat_index == 6'd0 && !enable) begin
        in_frame_next = port_last;
      end else if (port_last) begin
        beat_index_next = 6'd0;
        if (beat_index != 6'(DESCRIPTOR_BEATS - 1)) begin
          descriptor_error_next = 1'b1;
        end else if (header_bad) begin
          descriptor_error_next = 1'b1;
        end else begin
          accept_descriptor = 1'b1;
        end
      end else if (beat_index == 6'(DESCRIPTOR_BEATS - 1)) begin
        descriptor_error_next = 1'b1;
        in_frame_next = 1'b0;
        beat_index_next = 6'd0;
      end else begin
        beat_index_next = beat_index + 6'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b1;
      beat_index <= '0;
      descriptor_error <= 1'b0;
      header_bad <= 1'b0;
      code_mask <= '0;
      scrambling <= '0;
      descriptor_slot <= '0;
      modulation <= '0;
    end else begin
      in_frame <= in_frame_next;
      beat_index <= beat_index_next;
      descriptor_error <= descriptor_error_next;
      if (port_valid && in_frame && beat_index == 6'd0) begin
        code_mask <= port_data[15:0];
        scrambling <= port_data[31:16];
        descriptor_slot <= port_data[39:32];
        modulation <= port_data[43:40];
        header_bad <= port_data[41] | port_data[43];
      end
    end
  end

  // Ready is registered. While the next beat may complete a descriptor, it
  // drops after each cycle in which a beat could have been taken.
  logic ready_next;

  assign ready_next = config_valid && phase_next == IDLE
                      && !(dsc_ready && in_frame_next && beat_index_next == 6'(DESCRIPTOR_BEATS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dsc_ready <= 1'b0;
    end else begin
      dsc_ready <= ready_next;
    end
  end

  // ---------------------------------------------------------------- sequencing

  logic [1:0] estimate;
  logic [2:0] code_pair;
  logic [4:0] chip;
  logic [1:0] group;
  logic [1:0] group_first;
  logic [1:0] group_last;
  logic [4:0] step;
  logic [4:0] row;
  logic [3:0] tile_p;
  logic [3:0] tile_q;
  logic [1:0] slot;
  logic [4:0] drain_count;
  logic       b_copied_seen;
  logic       shift_done;
  logic       tiles_done;
  logic       sweep_end;
  logic       diagonal_end;
  logic       tile_diagonal;
  logic       slot_end;
  logic       step_end;
  logic       tile_end;

  // Chips with one group of taps get a second group whose taps all fall
  // outside the code, so that two b writes of one chip never meet the next.
  assign group_first = chip <= 5'd15 ? 2'd0 : chip >= 5'd27 ? 2'd2 : 2'(5'(chip - 5'd15) >> 2);
  assign group_last = chip > 5'd15 ? 2'd3 : chip < 5'd4 ? 2'd1 : chip[3:2];
  assign sweep_end = code_pair == 3'd7 && chip == 5'd30 && group == group_last;
  assign diagonal_end = row == 5'd31 && step == 5'd15;

  assign tile_diagonal = phase == R0_RUN && tile_p == tile_q;
  assign slot_end = tile_diagonal ? slot == 2'd2 : slot == 2'd3;
  assign step_end = phase == R1_RUN ? step == 5'd7 : step == 5'd15;
  assign tile_end = slot_end && step_end;

  always_comb begin
    phase_next = phase;
    case (phase)
      IDLE: begin
        if (accept_descriptor) begin
          phase_next = B_LOAD;
        end
      end
      B_LOAD: begin
        if (step == 5'd15) begin
          phase_next = B_SWEEP;
        end
      end
      B_SWEEP: begin
        if (sweep_end) begin
          phase_next = estimate == 2'd3 ? B_DRAIN : B_LOAD;
        end
      end
      B_DRAIN: begin
        if (drain_count == 5'd0) begin
          phase_next = D_RUN;
        end
      end
      D_RUN: begin
        if (diagonal_end) begin
          phase_next = D_DRAIN;
        end
      end
      D_DRAIN: begin
        if (drain_count == 5'd0) begin
          phase_next = B_SHIFT;
        end
      end
      B_SHIFT: begin
        if (shift_done) begin
          phase_next = B_HOLD;
        end
      end
      B_HOLD: begin
        if (b_copied_seen) begin
          phase_next = R0_RUN;
        end
      end
      R0_RUN: begin
        if (tile_end && tile_p == 4'd15) begin
          phase_next = R1_RUN;
        end
      end
      R1_RUN: begin
        if (tile_end && tile_p == 4'd15 && tile_q == 4'd15) begin
          phase_next = R_FLUSH;
        end
      end
      R_FLUSH: begin
        phase_next = R_DRAIN;
      end
      R_DRAIN: begin
        if (tiles_done) begin
          phase_next = DONE;
        end
      end
      default: begin
      end
    endcase
    if (correlation_release) begin
      phase_next = IDLE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      estimate <= '0;
      code_pair <= '0;
      chip <= '0;
      group <= '0;
      step <= '0;
      row <= '0;
      tile_p <= '0;
      tile_q <= '0;
      slot <= '0;
      drain_count <= '0;
      b_copied_seen <= 1'b0;
    end else begin
      phase <= phase_next;

      if (phase == B_SWEEP || phase == D_RUN) begin
        drain_count <= 5'(DRAIN_CYCLES);
      end else if (drain_count != 5'd0) begin
        drain_count <= drain_count - 5'd1;
      end

      if (b_copied) begin
        b_copied_seen <= 1'b1;
      end

      case (phase)
        IDLE: begin
          estimate <= '0;
          step <= '0;
          b_copied_seen <= 1'b0;
        end
        B_LOAD: begin
          step <= step + 5'd1;
          code_pair <= '0;
          chip <= '0;
          group <= '0;
        end
        B_SWEEP: begin
          step <= '0;
          if (group != group_last) begin
            group <= group + 2'd1;
          end else begin
            chip <= chip == 5'd30 ? 5'd0 : chip + 5'd1;
            group <= chip == 5'd30 ? 2'd0 : chip >= 5'd15 ? 2'(chip >= 5'd26 ? 5'd2 : 5'(chip - 5'd14) >> 2) : 2'd0;
            if (chip == 5'd30) begin
              code_pair <= code_pair + 3'd1;
              if (code_pair == 3'd7) begin
                estimate <= estimate + 2'd1;
              end
            end
          end
        end
        B_DRAIN: begin
          row <= '0;
          step <= '0;
        end
        D_RUN: begin
          step <= step == 5'd15 ? 5'd0 : step + 5'd1;
          if (step == 5'd15) begin
            row <= row + 5'd1;
          end
        end
        B_HOLD: begin
          tile_p <= '0;
          tile_q <= '0;
          step <= '0;
          slot <= '0;
        end
        R0_RUN, R1_RUN: begin
          slot <= slot_end ? 2'd0 : slot + 2'd1;
          if (slot_end) begin
            step <= step_end ? 5'd0 : step + 5'd1;
          end
          if (tile_end) begin
            if (phase == R0_RUN) begin
              if (tile_p == 4'd15) begin
                tile_p <= '0;
                tile_q <= '0;
              end else if (tile_q == 4'd15) begin
                tile_p <= tile_p + 4'd1;
                tile_q <= tile_p + 4'd1;
              end else begin
                tile_q <= tile_q + 4'd1;
              end
            end else begin
              tile_q <= tile_q + 4'd1;
              if (tile_q == 4'd15) begin
                tile_p <= tile_p + 4'd1;
              end
            end
          end
        end
        default: begin
        end
      endcase

      if (correlation_release) begin
        b_copied_seen <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- datapath clock

  logic datapath_on;
  logic datapath_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      datapath_on <= 1'b0;
    end else begin
      datapath_on <= phase_next != IDLE && phase_next != B_HOLD && phase_next != DONE;
    end
  end

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_on),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // ---------------------------------------------------------------- tap registers

  // The taps of one estimate are shifted in a word at a time. A register
  // chain of their own costs fewer cells than a load path into the entry
  // accumulators and result registers, which would need a multiplexer on
  // every bit.
  logic signed [39:0] accumulator_re [4];
  logic signed [39:0] accumulator_im [4];
  logic [47:0]        result [4];
  logic [511:0]       tap_store;
  logic [31:0]        tap [16];

  for (genvar t = 0; t < 16; t++) begin : g_tap
    assign tap[t] = tap_store[32 * t +: 32];
  end

  // ---------------------------------------------------------------- combined responses

  // Four taps of the group against the code chips of code 2p. A code chip
  // swaps and inverts a tap, and the ones that each inversion leaves out are
  // added once to the sum. The chips of code 2p + 1 differ from those of
  // code 2p only in the sign of every odd chip, so the taps of even and odd
  // index are summed apart, and the two codes take their sum and difference.
  logic signed [18:0] term_sum_re [2];
  logic signed [18:0] term_sum_im [2];

  always_comb begin
    logic [2:0] ones_re [2];
    logic [2:0] ones_im [2];
    for (int h = 0; h < 2; h++) begin
      term_sum_re[h] = '0;
      term_sum_im[h] = '0;
      ones_re[h] = '0;
      ones_im[h] = '0;
    end
    for (int i = 0; i < 4; i++) begin
      logic [3:0]         tap_index;
      logic [4:0]         code_index;
      logic [1:0]         rotation;
      logic               invert_re;
      logic               invert_im;
      logic signed [16:0] tap_re;
      logic signed [16:0] tap_im;
      logic signed [16:0] term_re;
      logic signed [16:0] term_im;

      tap_index = {group, 2'(i)};
      code_index = chip - {1'b0, tap_index};
      rotation = code_index[1:0] + {^({code_pair, 1'b0} & code_index[3:0]) ^ scrambling[code_index[3:0]], 1'b0};
      tap_re = 17'($signed(tap[tap_index][15:0]));
      tap_im = 17'($signed(tap[tap_index][31:16]));
      invert_re = !code_index[4] && (rotation[1] ^ rotation[0]);
      invert_im = !code_index[4] && rotation[1];
      term_re = rotation[0] ? tap_im : tap_re;
      term_im = rotation[0] ? tap_re : tap_im;
      if (code_index[4]) begin
        term_re = '0;
        term_im = '0;
      end
      term_sum_re[i % 2] = term_sum_re[i % 2] + 19'($signed(term_re ^ {17{invert_re}}));
      term_sum_im[i % 2] = term_sum_im[i % 2] + 19'($signed(term_im ^ {17{invert_im}}));
      ones_re[i % 2] = ones_re[i % 2] + 3'(invert_re);
      ones_im[i % 2] = ones_im[i % 2] + 3'(invert_im);
    end
    for (int h = 0; h < 2; h++) begin
      term_sum_re[h] = term_sum_re[h] + 19'(ones_re[h]);
      term_sum_im[h] = term_sum_im[h] + 19'(ones_im[h]);
    end
  end

  logic signed [19:0] b_sum_re [2];
  logic signed [19:0] b_sum_im [2];
  logic               b_sum_clk;

  clock_gate u_b_sum_gate (
    .clk         (clk),
    .enable      (phase == B_SWEEP),
    .test_enable (scan_en),
    .gated_clk   (b_sum_clk)
  );

  always_ff @(posedge b_sum_clk) begin
    for (int h = 0; h < 2; h++) begin
      b_sum_re[h] <= (group == group_first ? 20'sd0 : b_sum_re[h]) + 20'(term_sum_re[h]);
      b_sum_im[h] <= (group == group_first ? 20'sd0 : b_sum_im[h]) + 20'(term_sum_im[h]);
    end
  end

  function automatic logic [15:0] saturate_21(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'h7FFF;
    end else if (value < -21'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // b writes: code 2p in the cycle after its last group, code 2p + 1 in the next
  logic        b_done;
  logic        b_second;
  logic [4:0]  b_done_chip;
  logic [2:0]  b_done_pair;
  logic [1:0]  b_done_estimate;
  logic [31:0] b_value [2];
  logic [31:0] b_held;
  logic [9:0]  b_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_done <= 1'b0;
      b_second <= 1'b0;
    end else begin
      b_done <= phase == B_SWEEP && group == group_last && !correlation_release;
      b_second <= b_done && !correlation_release;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (phase == B_SWEEP && group == group_last) begin
      b_done_chip <= chip;
      b_done_pair <= code_pair;
      b_done_estimate <= estimate;
    end
    if (b_done) begin
      b_held <= b_value[1];
    end
  end

  // the sum with the even taps first for an even chip, the odd taps for an odd one
  logic signed [20:0] b_total_re;
  logic signed [20:0] b_total_im;
  logic signed [20:0] b_difference_re;
  logic signed [20:0] b_difference_im;

  assign b_total_re = 21'(b_sum_re[0]) + 21'(b_sum_re[1]);
  assign b_total_im = 21'(b_sum_im[0]) + 21'(b_sum_im[1]);
  assign b_difference_re = b_done_chip[0] ? 21'(b_sum_re[1]) - 21'(b_sum_re[0]) : 21'(b_sum_re[0]) - 21'(b_sum_re[1]);
  assign b_difference_im = b_done_chip[0] ? 21'(b_sum_im[1]) - 21'(b_sum_im[0]) : 21'(b_sum_im[0]) - 21'(b_sum_im[1]);
  assign b_value[0] = code_mask[{b_done_pair, 1'b0}] ? {saturate_21(b_total_im), saturate_21(b_total_re)} : 32'd0;
  assign b_value[1] = code_mask[{b_done_pair, 1'b1}] ? {saturate_21(b_difference_im), saturate_21(b_difference_re)} : 32'd0;

  always_comb begin
    logic [4:0] channel;
    channel = {b_done_pair, b_second, b_done_estimate[1]};
    b_entry = 10'({channel, 5'd0} - {5'd0, channel}) + 10'(b_done_chip);
  end

  // ---------------------------------------------------------------- correlation reads

  // A read tag follows each request through the macro and its capture
  // register. It also names the product formed in the cycle the data arrive.
  typedef enum logic [1:0] {
    SOURCE_DATA,
    SOURCE_FIRST,
    SOURCE_REUSE
  } source_t;

  typedef struct packed {
    logic       diagonal;
    logic       first;
    logic       last;
    logic       mask_low;
    logic       mask_high;
    logic       first_even;
    logic       second_even;
  } step_info_t;

  typedef struct packed {
    logic       read;
    logic       tap_load;
    logic       load_first;
    logic       align;
    logic       align_second;
    logic       product;
    logic [1:0] accumulator;
    logic       first;
    logic       last;
    logic       mask_low;
    logic       mask_high;
    source_t    x_source;
    source_t    y_source;
  } read_tag_t;

  read_tag_t  issue_tag;
  read_tag_t  read_tag [3];
  read_tag_t  tag;
  logic [1:0] issue_read;
  logic [8:0] read_address;
  step_info_t step_info;
  step_info_t held_info;
  logic       held_valid;
  logic [4:0] read_row;
  logic       read_offset;

  function automatic logic [8:0] row_word(input logic [4:0] index);
    logic [9:0] entry;
    entry = 10'({index, 5'd0} - {5'd0, index});
    return entry[9:1];
  endfunction

  // Rows {p, p + 16} and {q, q + 16} share their parity. Where the two pairs
  // differ, a step covers entries 2i - 1 and 2i, and the even pair takes the
  // upper entry of its previous word as its lower one.
  always_comb begin
    logic first_odd;
    logic second_odd;
    first_odd = tile_p[0];
    second_odd = tile_q[0];
    step_info.diagonal = tile_diagonal;
    step_info.first = step == 5'd0;
    step_info.last = step_end;
    step_info.first_even = !tile_diagonal && !first_odd && second_odd;
    step_info.second_even = !tile_diagonal && first_odd && !second_odd;
    step_info.mask_low = step == 5'd0 && (first_odd || second_odd);
    step_info.mask_high = step_end && !first_odd && !second_odd;
  end

  always_comb begin
    issue_tag = '0;
    issue_read = '0;
    read_row = '0;
    read_offset = 1'b0;
    read_address = '0;
    case (phase)
      B_LOAD: begin
        if (step >= 5'd4 && step < 5'd12) begin
          issue_read[estimate[1]] = 1'b1;
          issue_tag.tap_load = 1'b1;
        end
        read_address = 9'(TAP_WORD) + {5'd0, estimate[0], 3'(step - 5'd4)};
      end
      D_RUN: begin
        issue_read = 2'b11;
        issue_tag.read = 1'b1;
        issue_tag.product = 1'b1;
        issue_tag.first = step == 5'd0;
        issue_tag.last = step == 5'd15;
        issue_tag.mask_low = step == 5'd0 && row[0];
        issue_tag.mask_high = step == 5'd15 && !row[0];
        read_row = row;
      end
      R0_RUN, R1_RUN, R_FLUSH: begin
        issue_tag.read = phase != R_FLUSH && !(tile_diagonal && slot == 2'd2);
        issue_read = {2{issue_tag.read}};
        issue_tag.accumulator = slot - 2'd1;
        case (slot)
          2'd0: begin
            read_row = {1'b0, tile_p};
            issue_tag.load_first = 1'b1;
            issue_tag.align = step_info.first_even;
            issue_tag.align_second = 1'b0;
            issue_tag.product = held_valid;
            issue_tag.first = held_info.first;
            issue_tag.last = held_info.last;
            issue_tag.mask_low = held_info.mask_low;
            issue_tag.mask_high = held_info.mask_high;
            issue_tag.x_source = SOURCE_FIRST;
            issue_tag.y_source = held_info.diagonal ? SOURCE_FIRST : SOURCE_REUSE;
          end
          2'd1: begin
            read_row = tile_diagonal ? {1'b1, tile_p} : {1'b0, tile_q};
            read_offset = phase == R1_RUN;
            issue_tag.align = step_info.second_even;
            issue_tag.align_second = 1'b0;
            issue_tag.x_source = SOURCE_FIRST;
            issue_tag.y_source = SOURCE_DATA;
          end
          2'd2: begin
            read_row = {1'b1, tile_p};
            issue_tag.align = step_info.first_even;
            issue_tag.align_second = 1'b1;
            issue_tag.x_source = tile_diagonal ? SOURCE_REUSE : SOURCE_DATA;
            issue_tag.y_source = SOURCE_REUSE;
          end
          default: begin
            read_row = {1'b1, tile_q};
            read_offset = phase == R1_RUN;
            issue_tag.align = step_info.second_even;
            issue_tag.align_second = 1'b1;
            issue_tag.x_source = SOURCE_REUSE;
            issue_tag.y_source = SOURCE_DATA;
          end
        endcase
        if (slot != 2'd0) begin
          issue_tag.product = 1'b1;
          issue_tag.first = step_info.first;
          issue_tag.last = step_info.last;
          issue_tag.mask_low = step_info.mask_low;
          issue_tag.mask_high = step_info.mask_high;
        end
      end
      default: begin
      end
    endcase
    if (phase == D_RUN || phase == R0_RUN || phase == R1_RUN) begin
      read_address = row_word(read_row) + {4'd0, read_offset, 3'd0} + 9'(step);
    end
  end

  // the step whose last entry the next step's first slot forms
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_info <= '0;
    end else if (phase == R0_RUN || phase == R1_RUN) begin
      if (slot == 2'd1) begin
        held_valid <= 1'b1;
        held_info <= step_info;
      end
    end else begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_tag <= '{default: '0};
    end else if (correlation_release) begin
      read_tag <= '{default: '0};
    end else begin
      read_tag[0] <= issue_tag;
      read_tag[1] <= read_tag[0];
      read_tag[2] <= read_tag[1];
    end
  end

  assign tag = read_tag[2];

  // tap chain
  logic tap_clk;

  clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (tag.tap_load),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    tap_store <= {correlation_read_data[estimate[1]], tap_store[511:64]};
  end

  // ---------------------------------------------------------------- operand words

  // Words are {antenna 1, antenna 0}, each {upper entry, lower entry}. A word
  // of the even pair in a mixed tile is aligned as it arrives, with the upper
  // entries of the previous word of its row as its lower entries.
  logic [127:0] data_word;
  logic [127:0] first_word;
  logic [127:0] reuse_word;
  logic [63:0]  first_upper;
  logic [63:0]  second_upper;
  logic [63:0]  previous_upper;

  assign previous_upper = tag.align_second ? second_upper : first_upper;

  always_comb begin
    data_word = {correlation_read_data[1], correlation_read_data[0]};
    if (tag.align) begin
      data_word = {correlation_read_data[1][31:0], previous_upper[63:32],
                   correlation_read_data[0][31:0], previous_upper[31:0]};
    end
  end

  logic first_clk;
  logic reuse_clk;
  logic first_upper_clk;
  logic second_upper_clk;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (tag.load_first),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  clock_gate u_reuse_gate (
    .clk         (clk),
    .enable      (tag.read),
    .test_enable (scan_en),
    .gated_clk   (reuse_clk)
  );

  clock_gate u_first_upper_gate (
    .clk         (clk),
    .enable      (tag.align && !tag.align_second),
    .test_enable (scan_en),
    .gated_clk   (first_upper_clk)
  );

  clock_gate u_second_upper_gate (
    .clk         (clk),
    .enable      (tag.align && tag.align_second),
    .test_enable (scan_en),
    .gated_clk   (second_upper_clk)
  );

  always_ff @(posedge first_clk) begin
    first_word <= data_word;
  end

  always_ff @(posedge reuse_clk) begin
    reuse_word <= data_word;
  end

  always_ff @(posedge first_upper_clk) begin
    first_upper <= {correlation_read_data[1][63:32], correlation_read_data[0][63:32]};
  end

  always_ff @(posedge second_upper_clk) begin
    second_upper <= {correlation_read_data[1][63:32], correlation_read_data[0][63:32]};
  end

  function automatic logic [127:0] operand(input source_t source, input logic [127:0] data,
                                           input logic [127:0] first, input logic [127:0] reuse,
                                           input logic mask_low, input logic mask_high);
    logic [127:0] word;
    word = source == SOURCE_DATA ? data : source == SOURCE_FIRST ? first : reuse;
    for (int a = 0; a < 2; a++) begin
      if (mask_low) begin
        word[64 * a +: 32] = '0;
      end
      if (mask_high) begin
        word[64 * a + 32 +: 32] = '0;
      end
    end
    return word;
  endfunction

  // ---------------------------------------------------------------- multiply-accumulate units

  // operand stage: conj(x) * y takes three products,
  //   re = yr (xr - xi) + xi (yr + yi), im = yr (xr - xi) + xr (yi - yr)
  logic               unit_valid_0;
  logic               unit_first_0;
  logic               unit_last_0;
  logic [1:0]         unit_accumulator_0;
  logic signed [15:0] factor_yr [4];
  logic signed [15:0] factor_xr [4];
  logic signed [15:0] factor_xi [4];
  logic signed [16:0] factor_x_difference [4];
  logic signed [16:0] factor_y_difference [4];
  logic signed [16:0] factor_y_sum [4];
  logic [127:0]       operand_x;
  logic [127:0]       operand_y;

  assign operand_x = operand(tag.x_source, data_word, first_word, reuse_word, tag.mask_low, tag.mask_high);
  assign operand_y = operand(tag.y_source, data_word, first_word, reuse_word, tag.mask_low, tag.mask_high);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_valid_0 <= 1'b0;
    end else if (correlation_release) begin
      unit_valid_0 <= 1'b0;
    end else begin
      unit_valid_0 <= tag.product;
    end
  end

  always_ff @(posedge datapath_clk) begin
    unit_first_0 <= tag.first;
    unit_last_0 <= tag.last;
    unit_accumulator_0 <= tag.accumulator;
    for (int m = 0; m < 4; m++) begin
      logic [31:0] x;
      logic [31:0] y;
      x = operand_x[32 * m +: 32];
      y = operand_y[32 * m +: 32];
      factor_yr[m] <= y[15:0];
      factor_xr[m] <= x[15:0];
      factor_xi[m] <= x[31:16];
      factor_x_difference[m] <= 17'($signed(x[15:0])) - 17'($signed(x[31:16]));
      factor_y_difference[m] <= 17'($signed(y[31:16])) - 17'($signed(y[15:0]));
      factor_y_sum[m] <= 17'($signed(y[15:0])) + 17'($signed(y[31:16]));
    end
  end

  // product stage
  logic               unit_valid_1;
  logic               unit_first_1;
  logic               unit_last_1;
  logic [1:0]         unit_accumulator_1;
  logic signed [32:0] product_common [4];
  logic signed [32:0] product_real [4];
  logic signed [32:0] product_imag [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_valid_1 <= 1'b0;
    end else if (correlation_release) begin
      unit_valid_1 <= 1'b0;
    end else begin
      unit_valid_1 <= unit_valid_0;
    end
  end

  always_ff @(posedge datapath_clk) begin
    unit_first_1 <= unit_first_0;
    unit_last_1 <= unit_last_0;
    unit_accumulator_1 <= unit_accumulator_0;
    for (int m = 0; m < 4; m++) begin
      product_common[m] <= factor_yr[m] * factor_x_difference[m];
      product_real[m] <= factor_xi[m] * factor_y_sum[m];
      product_imag[m] <= factor_xr[m] * factor_y_difference[m];
    end
  end

  // sum of the four units
  logic               unit_valid_2;
  logic               unit_first_2;
  logic               unit_last_2;
  logic [1:0]         unit_accumulator_2;
  logic signed [35:0] unit_sum_re;
  logic signed [35:0] unit_sum_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_valid_2 <= 1'b0;
    end else if (correlation_release) begin
      unit_valid_2 <= 1'b0;
    end else begin
      unit_valid_2 <= unit_valid_1;
    end
  end

  always_ff @(posedge datapath_clk) begin
    logic signed [35:0] sum_re;
    logic signed [35:0] sum_im;
    sum_re = '0;
    sum_im = '0;
    for (int m = 0; m < 4; m++) begin
      sum_re = sum_re + 36'(product_common[m]) + 36'(product_real[m]);
      sum_im = sum_im + 36'(product_common[m]) + 36'(product_imag[m]);
    end
    unit_first_2 <= unit_first_1;
    unit_last_2 <= unit_last_1;
    unit_accumulator_2 <= unit_accumulator_1;
    unit_sum_re <= sum_re;
    unit_sum_im <= sum_im;
  end

  // four entry accumulators on one adder
  logic signed [39:0] accumulate_re;
  logic signed [39:0] accumulate_im;
  logic               complete;
  logic [1:0]         complete_accumulator;

  assign accumulate_re = (unit_first_2 ? 40'sd0 : accumulator_re[unit_accumulator_2]) + 40'(unit_sum_re);
  assign accumulate_im = (unit_first_2 ? 40'sd0 : accumulator_im[unit_accumulator_2]) + 40'(unit_sum_im);

  for (genvar j = 0; j < 4; j++) begin : g_accumulator
    logic        accumulate_clk;
    logic [79:0] value;

    clock_gate u_accumulate_gate (
      .clk         (clk),
      .enable      (unit_valid_2 && unit_accumulator_2 == 2'(j)),
      .test_enable (scan_en),
      .gated_clk   (accumulate_clk)
    );

    always_ff @(posedge accumulate_clk) begin
      value <= {accumulate_im, accumulate_re};
    end

    assign accumulator_re[j] = value[39:0];
    assign accumulator_im[j] = value[79:40];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= 1'b0;
    end else if (correlation_release) begin
      complete <= 1'b0;
    end else begin
      complete <= unit_valid_2 && unit_last_2;
    end
  end

  always_ff @(posedge datapath_clk) begin
    complete_accumulator <= unit_accumulator_2;
  end

  // ---------------------------------------------------------------- shift and noise loading

  logic signed [39:0] complete_re;
  logic signed [39:0] complete_im;

  assign complete_re = accumulator_re[complete_accumulator];
  assign complete_im = accumulator_im[complete_accumulator];

  // largest diagonal: only its bit length matters
  logic [5:0]  entry_length;
  logic [5:0]  diagonal_length;
  logic [31:0] noise_variance;
  logic        noise_round_bit;
  logic [4:0]  shift_count;
  logic [1:0]  shift_step;
  logic [32:0] noise_rounded;

  always_comb begin
    entry_length = '0;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      if (complete_re[bit_index]) begin
        entry_length = 6'(bit_index + 1);
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (phase == B_LOAD && estimate == 2'd0) begin
      diagonal_length <= '0;
    end else if (complete && (phase == D_RUN || phase == D_DRAIN) && entry_length > diagonal_length) begin
      diagonal_length <= entry_length;
    end
  end

  assign shift_done = shift_step == 2'd2;
  assign noise_rounded = 33'(noise_variance) + 33'(noise_round_bit);

  // The noise variance is shifted one place a cycle, and the last bit out rounds it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_step <= '0;
      shift_count <= '0;
      norm_shift <= '0;
      noise_load <= '0;
      noise_variance <= '0;
      noise_round_bit <= 1'b0;
    end else if (phase == B_SHIFT) begin
      case (shift_step)
        2'd0: begin
          norm_shift <= diagonal_length > 6'd14 ? 5'(diagonal_length - 6'd14) : 5'd0;
          shift_count <= '0;
          noise_round_bit <= 1'b0;
          shift_step <= 2'd1;
        end
        2'd1: begin
          if (shift_count == norm_shift) begin
            shift_step <= 2'd2;
            if (noise_rounded < 33'(NOISE_FLOOR)) begin
              noise_load <= 16'(NOISE_FLOOR);
            end else if (noise_rounded > 33'd65535) begin
              noise_load <= 16'hFFFF;
            end else begin
              noise_load <= noise_rounded[15:0];
            end
          end else begin
            shift_count <= shift_count + 5'd1;
            noise_variance <= noise_variance >> 1;
            noise_round_bit <= noise_variance[0];
          end
        end
        default: begin
        end
      endcase
    end else begin
      shift_step <= '0;
      if (port_valid && in_frame && beat_index == 6'd1) begin
        noise_variance <= port_data[31:0];
      end
    end
  end

  // ---------------------------------------------------------------- entries

  function automatic logic signed [15:0] saturate_19(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -19'sd32768) begin
      return -16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // Rounding: rnd(x, s) = (x >>> s) + x[s - 1], and the conjugate mirror
  // rounds -x, which is -rnd(x, s) plus one where x lies exactly halfway.
  // No entry of R0 or R1 exceeds the largest diagonal entry D in size, by
  // the Cauchy-Schwarz inequality, and D < 2**(s + 14). The shifted value
  // thus lies in [-2**14, 2**14 - 1], and only its low 16 bits are kept.
  logic               round_valid;
  logic [1:0]         round_accumulator;
  logic signed [15:0] round_re;
  logic signed [15:0] round_im;
  logic               round_re_bit;
  logic               round_im_bit;
  logic               round_im_half;
  logic signed [40:0] shifted_re;
  logic signed [40:0] shifted_im;
  logic               entry_complete;

  assign shifted_re = $signed({complete_re, 1'b0}) >>> norm_shift;
  assign shifted_im = $signed({complete_im, 1'b0}) >>> norm_shift;
  assign entry_complete = complete && (phase == R0_RUN || phase == R1_RUN || phase == R_FLUSH || phase == R_DRAIN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else if (correlation_release) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= entry_complete;
    end
  end

  always_ff @(posedge datapath_clk) begin
    logic [39:0] below;
    below = (40'd1 << norm_shift) - 40'd1;
    round_accumulator <= complete_accumulator;
    round_re <= shifted_re[16:1];
    round_im <= shifted_im[16:1];
    round_re_bit <= shifted_re[0];
    round_im_bit <= shifted_im[0];
    round_im_half <= shifted_im[0] && (complete_im & (below >> 1)) == 40'd0;
  end

  // tile whose entries are in the result registers
  logic [3:0] finish_p;
  logic [3:0] finish_q;
  logic       finish_diagonal;
  logic       finish_matrix;

  always_ff @(posedge clk) begin
    if ((phase == R0_RUN || phase == R1_RUN) && slot == 2'd1 && step_end) begin
      finish_p <= tile_p;
      finish_q <= tile_q;
      finish_diagonal <= tile_diagonal;
      finish_matrix <= phase == R1_RUN;
    end
  end

  logic        result_diagonal;
  logic        results_full;

  assign result_diagonal = !finish_matrix && finish_diagonal && round_accumulator[0];

  // saturation and noise loading
  logic [47:0] rounded_entry;

  always_comb begin
    logic signed [15:0] value_re;
    logic signed [15:0] value_im;
    logic signed [15:0] scaled_re;
    value_re = round_re + 16'(round_re_bit);
    value_im = round_im + 16'(round_im_bit);
    scaled_re = value_re;
    if (result_diagonal) begin
      scaled_re = saturate_19(19'(value_re) + 19'(noise_load));
    end
    rounded_entry = {16'(round_im_half) - value_im, value_im, scaled_re};
  end

  for (genvar j = 0; j < 4; j++) begin : g_result
    logic        result_clk;
    logic [47:0] value;

    clock_gate u_result_gate (
      .clk         (clk),
      .enable      (round_valid && round_accumulator == 2'(j)),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    assign result[j] = value;

    always_ff @(posedge result_clk) begin
      value <= rounded_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      results_full <= 1'b0;
    end else begin
      results_full <= round_valid && round_accumulator == 2'd3 && !correlation_release;
    end
  end

  // writes of a tile: each entry, then its conjugate mirror in R0
  logic       writing;
  logic [2:0] write_index;
  logic [3:0] write_p;
  logic [3:0] write_q;
  logic       write_diagonal;
  logic       write_matrix;
  logic       write_valid;
  logic [4:0] write_row;
  logic [4:0] write_column;
  logic       write_last;
  logic [1:0] ready_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      write_index <= '0;
    end else if (correlation_release) begin
      writing <= 1'b0;
      write_index <= '0;
    end else if (results_full) begin
      writing <= 1'b1;
      write_index <= '0;
    end else if (writing) begin
      write_index <= write_index + 3'd1;
      if (write_index == 3'd7) begin
        writing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (results_full) begin
      write_p <= finish_p;
      write_q <= finish_q;
      write_diagonal <= finish_diagonal;
      write_matrix <= finish_matrix;
    end
  end

  always_comb begin
    logic [4:0]  entry_row;
    logic [4:0]  entry_column;
      logic        present;
    present = 1'b1;
    case (write_index[2:1])
      2'd0: begin
        entry_row = {1'b0, write_p};
        entry_column = write_diagonal ? {1'b1, write_p} : {1'b0, write_q};
      end
      2'd1: begin
        entry_row = {1'b1, write_p};
        entry_column = write_diagonal ? {1'b1, write_p} : {1'b0, write_q};
      end
      2'd2: begin
        entry_row = {1'b1, write_p};
        entry_column = {1'b1, write_q};
        present = !write_diagonal;
      end
      default: begin
        entry_row = {1'b0, write_p};
        entry_column = write_diagonal ? {1'b0, write_p} : {1'b1, write_q};
      end
    endcase
    if (write_index[0]) begin
      write_row = entry_column;
      write_column = entry_row;
      write_valid = writing && present && !write_matrix && entry_row != entry_column;
    end else begin
      write_row = entry_row;
      write_column = entry_column;
      write_valid = writing && present;
    end
    write_last = writing && write_index == 3'd7 && write_p == 4'd15 && (write_matrix ? write_q == 4'd15 : write_diagonal);
  end

  // R0 and R1 are complete one cycle after their last write leaves
  logic tiles_done_r0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_pending <= '0;
      tiles_done_r0 <= 1'b0;
      tiles_done <= 1'b0;
    end else if (correlation_release || phase == IDLE) begin
      ready_pending <= '0;
      tiles_done_r0 <= 1'b0;
      tiles_done <= 1'b0;
    end else begin
      ready_pending <= {write_last && write_matrix, write_last && !write_matrix};
      if (ready_pending[0]) begin
        tiles_done_r0 <= 1'b1;
      end
      if (ready_pending[1]) begin
        tiles_done <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- correlation macro drive

  logic [1:0]  tap_macro;
  logic [8:0]  front_address;
  logic [1:0]  front_half;
  logic [63:0] front_data;
  logic [8:0]  back_address;
  logic [1:0]  back_half;
  logic [31:0] back_data;
  logic [2:0]  back_index;
  logic [47:0] back_entry;

  assign tap_macro = {1'b0, beat_index >= 6'd18};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correlation_enable <= '0;
      correlation_write <= '0;
      front_half <= '0;
      front_address <= '0;
      back_half <= '0;
      back_address <= '0;
    end else begin
      correlation_enable <= '0;
      correlation_write <= '0;
      if (!correlation_release) begin
        if (phase == IDLE && tap_beat) begin
          correlation_enable[tap_macro] <= 1'b1;
          correlation_write[tap_macro] <= 1'b1;
          front_half <= 2'b11;
          front_address <= 9'(TAP_WORD) + 9'(4'(beat_index - 6'd2));
        end
        if (issue_read != 2'b00) begin
          correlation_enable[1:0] <= issue_read;
          front_address <= read_address;
        end
        if (b_done || b_second) begin
          correlation_enable[b_done_estimate[0]] <= 1'b1;
          correlation_write[b_done_estimate[0]] <= 1'b1;
          front_half <= b_entry[0] ? 2'b10 : 2'b01;
          front_address <= b_entry[9:1];
        end
        if (write_valid) begin
          correlation_enable[{1'b1, write_matrix}] <= 1'b1;
          correlation_write[{1'b1, write_matrix}] <= 1'b1;
          back_half <= write_column[0] ? 2'b10 : 2'b01;
          back_address <= {write_row, write_column[4:1]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == IDLE) begin
      front_data <= port_data;
    end else begin
      front_data <= {2{b_second ? b_held : b_value[0]}};
    end
  end

  // The result registers hold still while their tile's writes go out, so
  // the write data is selected from them by the index of the write.
  always_ff @(posedge clk) begin
    if (write_valid) begin
      back_index <= write_index;
    end
  end

  assign back_entry = result[back_index[2:1]];
  assign back_data = back_index[0] ? {back_entry[47:32], back_entry[15:0]} : back_entry[31:0];

  assign correlation_half_enable[0] = front_half;
  assign correlation_half_enable[1] = front_half;
  assign correlation_half_enable[2] = back_half;
  assign correlation_half_enable[3] = back_half;
  assign correlation_address[0] = front_address;
  assign correlation_address[1] = front_address;
  assign correlation_address[2] = back_address;
  assign correlation_address[3] = back_address;
  assign correlation_write_data[0] = front_data;
  assign correlation_write_data[1] = front_data;
  assign correlation_write_data[2] = {2{back_data}};
  assign correlation_write_data[3] = {2{back_data}};

  // ---------------------------------------------------------------- handshakes to the detector

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_valid <= 1'b0;
      b_ready <= 1'b0;
      r0_ready <= 1'b0;
      r1_ready <= 1'b0;
      core_owns <= '0;
    end else if (correlation_release) begin
      descriptor_valid <= 1'b0;
      b_ready <= 1'b0;
      r0_ready <= 1'b0;
      r1_ready <= 1'b0;
      core_owns <= '0;
    end else begin
      if (accept_descriptor && phase == IDLE) begin
        descriptor_valid <= 1'b1;
      end
      if (phase == B_SHIFT && shift_done) begin
        b_ready <= 1'b1;
        core_owns[1:0] <= 2'b11;
      end
      if (phase == B_HOLD && b_copied_seen) begin
        core_owns[1:0] <= 2'b00;
      end
      if (tiles_done_r0 && !r0_ready) begin
        r0_ready <= 1'b1;
        core_owns[2] <= 1'b1;
      end
      if (phase == R_DRAIN && tiles_done) begin
        r1_ready <= 1'b1;
        core_owns[1:0] <= 2'b11;
        core_owns[3] <= 1'b1;
      end
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n)
                   entry_complete |-> $signed(shifted_re[40:1]) >= -40'sd16384 && $signed(shifted_re[40:1]) < 40'sd16384
                                      && $signed(shifted_im[40:1]) >= -40'sd16384 && $signed(shifted_im[40:1]) < 40'sd16384);
  assert property (@(posedge clk) disable iff (!rst_n) b_copied |-> b_ready && phase == B_HOLD);
  assert property (@(posedge clk) disable iff (!rst_n) (correlation_enable & core_owns) == 4'b0000);
  assert property (@(posedge clk) disable iff (!rst_n) !(b_done && b_second));
  assert property (@(posedge clk) disable iff (!rst_n) !(write_valid && results_full));
  assert property (@(posedge clk) disable iff (!rst_n) !((b_done || b_second) && issue_read != 2'b00));

endmodule
