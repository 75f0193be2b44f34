// The builder takes one descriptor into the correlation store and forms the
// combined responses b, then R0 and R1, on four complex multiply-accumulate
// units. For b the units only add rotated taps, while their multipliers
// square each b to find the largest diagonal of R0raw, which sets the
// normalization shift before any R0 entry is written. R0 and R1 keep one row
// of b in two circular operand buffers and stream the other row from C0 and
// C1, with each antenna's word split over two units by its halves.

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
  localparam int DRAIN_CYCLES = 24;

  typedef enum logic [3:0] {
    IDLE,
    B_TAPS,
    B_SWEEP,
    B_DRAIN,
    B_SHIFT,
    B_HOLD,
    R0_RUN,
    R0_DRAIN,
    R1_RUN,
    R1_DRAIN,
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
  logic [31:0] noise_variance;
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
      noise_variance <= '0;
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
      if (port_valid && in_frame && beat_index == 6'd1) begin
        noise_variance <= port_data[31:0];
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

  logic       stream;
  logic [2:0] code_pair;
  logic [4:0] chip;
  logic [3:0] tap;
  logic [3:0] tap_low;
  logic [3:0] tap_high;
  logic [4:0] row;
  logic [4:0] column;
  logic [4:0] step;
  logic       loading;
  logic [4:0] drain_count;
  logic       b_copied_seen;
  logic       sweep_end;
  logic       taps_end;
  logic       r0_end;
  logic       r1_end;
  logic       shift_done;

  // Chips 0 and 30 get a zero term, so that no two outputs finish one cycle apart.
  assign tap_low = chip == 5'd30 ? 4'd14 : chip > 5'd15 ? 4'(chip - 5'd15) : 4'd0;
  assign tap_high = chip == 5'd0 ? 4'd1 : chip > 5'd15 ? 4'd15 : chip[3:0];
  assign taps_end = step == 5'd19;
  assign sweep_end = code_pair == 3'd7 && chip == 5'd30 && tap == tap_high;
  assign r0_end = row == 5'd31 && column == 5'd31 && step == 5'd15;
  assign r1_end = row == 5'd31 && !loading && column == 5'd31 && step == 5'd7;

  always_comb begin
    phase_next = phase;
    case (phase)
      IDLE: begin
        if (accept_descriptor) begin
          phase_next = B_TAPS;
        end
      end
      B_TAPS: begin
        if (taps_end) begin
          phase_next = B_SWEEP;
        end
      end
      B_SWEEP: begin
        if (sweep_end) begin
          phase_next = B_DRAIN;
        end
      end
      B_DRAIN: begin
        if (drain_count == 5'd0) begin
          phase_next = stream ? B_SHIFT : B_TAPS;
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
        if (r0_end) begin
          phase_next = R0_DRAIN;
        end
      end
      R0_DRAIN: begin
        if (drain_count == 5'd0) begin
          phase_next = R1_RUN;
        end
      end
      R1_RUN: begin
        if (r1_end) begin
          phase_next = R1_DRAIN;
        end
      end
      R1_DRAIN: begin
        if (drain_count == 5'd0) begin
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
      stream <= 1'b0;
      code_pair <= '0;
      chip <= '0;
      tap <= '0;
      row <= '0;
      column <= '0;
      step <= '0;
      loading <= 1'b0;
      drain_count <= '0;
      b_copied_seen <= 1'b0;
    end else begin
      phase <= phase_next;

      if (phase == B_SWEEP || phase == R0_RUN || phase == R1_RUN) begin
        drain_count <= 5'(DRAIN_CYCLES);
      end else if (drain_count != 5'd0) begin
        drain_count <= drain_count - 5'd1;
      end

      if (b_copied) begin
        b_copied_seen <= 1'b1;
      end

      case (phase)
        IDLE: begin
          stream <= 1'b0;
          step <= '0;
          b_copied_seen <= 1'b0;
        end
        B_TAPS: begin
          step <= step + 5'd1;
          code_pair <= '0;
          chip <= '0;
          tap <= '0;
        end
        B_SWEEP: begin
          if (tap != tap_high) begin
            tap <= tap + 4'd1;
          end else if (chip != 5'd30) begin
            chip <= chip + 5'd1;
            tap <= chip == 5'd29 ? 4'd14 : chip >= 5'd15 ? 4'(chip - 5'd14) : 4'd0;
          end else begin
            chip <= '0;
            tap <= '0;
            code_pair <= code_pair + 3'd1;
          end
        end
        B_DRAIN: begin
          step <= '0;
          if (drain_count == 5'd0) begin
            stream <= 1'b1;
          end
        end
        B_HOLD: begin
          row <= '0;
          column <= '0;
          step <= '0;
        end
        R0_RUN: begin
          step <= step == 5'd15 ? 5'd0 : step + 5'd1;
          if (step == 5'd15) begin
            if (column != 5'd31) begin
              column <= column + 5'd1;
            end else begin
              row <= row + 5'd1;
              column <= row + 5'd1;
            end
          end
        end
        R0_DRAIN: begin
          row <= '0;
          column <= '0;
          step <= '0;
          loading <= 1'b1;
        end
        R1_RUN: begin
          if (step != 5'd7) begin
            step <= step + 5'd1;
          end else begin
            step <= '0;
            if (loading) begin
              loading <= 1'b0;
              column <= '0;
            end else if (column != 5'd31) begin
              column <= column + 5'd1;
            end else begin
              loading <= 1'b1;
              row <= row + 5'd1;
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

  // ---------------------------------------------------------------- correlation reads

  // Read tags follow each request through the macro and its capture register.
  typedef enum logic [2:0] {
    ACTION_HOLD,
    ACTION_TOP,
    ACTION_MIDDLE,
    ACTION_ROTATE,
    ACTION_WRAP
  } buffer_action_t;

  typedef enum logic [1:0] {
    OPERAND_NONE,
    OPERAND_SQUARE,
    OPERAND_WINDOW
  } operand_mode_t;

  typedef struct packed {
    logic           valid;
    buffer_action_t action_0;
    buffer_action_t action_1;
    logic           tap_load;
    logic           tap_source;
    operand_mode_t  mode;
    logic [1:0]     offset;
    logic           mask_low;
    logic           mask_high;
    logic           first;
    logic           last;
    logic           matrix;
    logic [4:0]     row;
    logic [4:0]     column;
  } read_tag_t;

  read_tag_t issue_tag;
  read_tag_t read_tag [3];
  logic [8:0] read_address;
  logic       row_odd;
  logic       column_odd;
  logic [8:0] row_word;
  logic [9:0] column_base;

  assign row_odd = row[0];
  assign column_odd = column[0];
  assign row_word = 9'(({row, 5'd0} - {5'd0, row}) >> 1);
  assign column_base = 10'({column, 5'd0} - {5'd0, column});

  always_comb begin
    issue_tag = '0;
    read_address = '0;
    issue_tag.row = row;
    issue_tag.column = column;
    issue_tag.offset = 2'(signed'({1'b0, row_odd}) - signed'({1'b0, column_odd}));
    case (phase)
      B_TAPS: begin
        issue_tag.valid = !step[4];
        issue_tag.tap_load = 1'b1;
        issue_tag.tap_source = stream;
        issue_tag.action_0 = step[3] ? ACTION_HOLD : ACTION_TOP;
        issue_tag.action_1 = step[3] ? ACTION_TOP : ACTION_HOLD;
        read_address = 9'(TAP_WORD) + 9'(step[3:0]);
      end
      R0_RUN: begin
        issue_tag.valid = 1'b1;
        issue_tag.first = step == 5'd0;
        issue_tag.last = step == 5'd15;
        issue_tag.mask_low = step == 5'd0 && column_odd;
        issue_tag.mask_high = step == 5'd15 && !column_odd;
        if (row == column) begin
          issue_tag.action_0 = ACTION_TOP;
          issue_tag.action_1 = ACTION_TOP;
          issue_tag.mode = OPERAND_SQUARE;
        end else begin
          issue_tag.action_0 = ACTION_ROTATE;
          issue_tag.action_1 = ACTION_ROTATE;
          issue_tag.mode = OPERAND_WINDOW;
        end
        read_address = 9'(column_base[9:1] + 9'(step));
      end
      R1_RUN: begin
        issue_tag.valid = 1'b1;
        issue_tag.matrix = 1'b1;
        if (loading) begin
          issue_tag.action_0 = ACTION_MIDDLE;
          issue_tag.action_1 = ACTION_MIDDLE;
          read_address = row_word + 9'(step);
        end else begin
          issue_tag.first = step == 5'd0;
          issue_tag.last = step == 5'd7;
          issue_tag.mask_low = step == 5'd0 && column_odd;
          issue_tag.mask_high = step == 5'd7 && !column_odd;
          issue_tag.action_0 = step == 5'd7 ? ACTION_WRAP : ACTION_ROTATE;
          issue_tag.action_1 = step == 5'd7 ? ACTION_WRAP : ACTION_ROTATE;
          issue_tag.mode = OPERAND_WINDOW;
          read_address = 9'((column_base + 10'd16) >> 1) + 9'(step);
        end
      end
      default: begin
      end
    endcase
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

  // ---------------------------------------------------------------- operand buffers

  // Each buffer holds 32 entries of one antenna's row of b (or 16 taps in
  // slots 16 to 31). It rotates by two entries a step so that the window
  // below always sits at slots 31, 0, 1 and 2.
  logic [31:0] buffer [2][32];
  logic [63:0] buffer_word [2];
  read_tag_t   tag;

  assign tag = read_tag[2];

  // Each buffer has a clock gate of its own, which stands in for the hold
  // multiplexer of its 1,024 flip-flops.
  for (genvar a = 0; a < 2; a++) begin : g_buffer
    buffer_action_t action;
    logic           buffer_on;
    logic           buffer_clk;

    assign action = a == 0 ? tag.action_0 : tag.action_1;
    assign buffer_word[a] = correlation_read_data[tag.tap_load ? tag.tap_source : 1'(a)];
    assign buffer_on = tag.valid && action != ACTION_HOLD;

    clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (buffer_on),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    for (genvar slot = 0; slot < 32; slot++) begin : g_slot
      logic [31:0] next_entry;

      if (slot >= 30) begin : g_top
        assign next_entry = action == ACTION_TOP ? buffer_word[a][32 * (slot - 30) +: 32]
                          : action == ACTION_WRAP ? buffer[a][(slot + 18) % 32] : buffer[a][(slot + 2) % 32];
      end else if (slot == 14 || slot == 15) begin : g_middle
        assign next_entry = action == ACTION_MIDDLE ? buffer_word[a][32 * (slot - 14) +: 32]
                          : action == ACTION_WRAP ? buffer[a][(slot + 18) % 32] : buffer[a][slot + 2];
      end else begin : g_rotate
        assign next_entry = action == ACTION_WRAP ? buffer[a][(slot + 18) % 32] : buffer[a][(slot + 2) % 32];
      end

      always_ff @(posedge buffer_clk) begin
        buffer[a][slot] <= next_entry;
      end
    end
  end

  // ---------------------------------------------------------------- combined responses

  // b stage 1: tap times code chip, a swap and negation, unit m = 2a + j
  logic               b_valid_1;
  logic               b_first_1;
  logic               b_last_1;
  logic [4:0]         b_chip_1;
  logic [2:0]         b_pair_1;
  logic signed [16:0] b_term_re [4];
  logic signed [16:0] b_term_im [4];
  logic [4:0]         code_index;
  logic [31:0]        b_tap [2];
  logic [1:0]         b_rotation [2];

  assign code_index = chip - 5'(tap);

  for (genvar a = 0; a < 2; a++) begin : g_b_tap
    assign b_tap[a] = buffer[a][16 + 32'(tap)];
  end

  for (genvar j = 0; j < 2; j++) begin : g_b_rotation
    assign b_rotation[j] = code_index[1:0] + {^({code_pair, 1'(j)} & code_index[3:0]) ^ scrambling[code_index[3:0]], 1'b0};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid_1 <= 1'b0;
    end else begin
      b_valid_1 <= phase == B_SWEEP && !correlation_release;
    end
  end

  always_ff @(posedge datapath_clk) begin
    b_first_1 <= tap == tap_low;
    b_last_1 <= tap == tap_high;
    b_chip_1 <= chip;
    b_pair_1 <= code_pair;
  end

  for (genvar m = 0; m < 4; m++) begin : g_b_term
    logic signed [16:0] tap_re;
    logic signed [16:0] tap_im;

    assign tap_re = 17'($signed(b_tap[m / 2][15:0]));
    assign tap_im = 17'($signed(b_tap[m / 2][31:16]));

    always_ff @(posedge datapath_clk) begin
      if (code_index[4]) begin
        b_term_re[m] <= '0;
        b_term_im[m] <= '0;
      end else begin
        case (b_rotation[m % 2])
          2'd0: begin
            b_term_re[m] <= tap_re;
            b_term_im[m] <= tap_im;
          end
          2'd1: begin
            b_term_re[m] <= -tap_im;
            b_term_im[m] <= tap_re;
          end
          2'd2: begin
            b_term_re[m] <= -tap_re;
            b_term_im[m] <= -tap_im;
          end
          default: begin
            b_term_re[m] <= tap_im;
            b_term_im[m] <= -tap_re;
          end
        endcase
      end
    end
  end

  // b stage 2: accumulate
  logic signed [19:0] b_sum_re [4];
  logic signed [19:0] b_sum_im [4];
  logic               b_valid_2;
  logic [4:0]         b_chip_2;
  logic [2:0]         b_pair_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid_2 <= 1'b0;
    end else begin
      b_valid_2 <= b_valid_1 && b_last_1 && !correlation_release;
    end
  end

  logic b_sum_clk;

  clock_gate u_b_sum_gate (
    .clk         (clk),
    .enable      (b_valid_1),
    .test_enable (scan_en),
    .gated_clk   (b_sum_clk)
  );

  always_ff @(posedge b_sum_clk) begin
    for (int m = 0; m < 4; m++) begin
      b_sum_re[m] <= (b_first_1 ? 20'sd0 : b_sum_re[m]) + 20'(b_term_re[m]);
      b_sum_im[m] <= (b_first_1 ? 20'sd0 : b_sum_im[m]) + 20'(b_term_im[m]);
    end
  end

  always_ff @(posedge datapath_clk) begin
    b_chip_2 <= b_chip_1;
    b_pair_2 <= b_pair_1;
  end

  // b stage 3: saturate, zero inactive codes
  logic        b_valid_3;
  logic [31:0] b_value_3 [4];
  logic [4:0]  b_chip_3;
  logic [2:0]  b_pair_3;

  function automatic logic [15:0] saturate_20(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7FFF;
    end else if (value < -20'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid_3 <= 1'b0;
    end else begin
      b_valid_3 <= b_valid_2 && !correlation_release;
    end
  end

  logic b_value_clk;

  clock_gate u_b_value_gate (
    .clk         (clk),
    .enable      (b_valid_2),
    .test_enable (scan_en),
    .gated_clk   (b_value_clk)
  );

  always_ff @(posedge b_value_clk) begin
    b_chip_3 <= b_chip_2;
    b_pair_3 <= b_pair_2;
    for (int m = 0; m < 4; m++) begin
      if (code_mask[{b_pair_2, 1'(m % 2)}]) begin
        b_value_3[m] <= {saturate_20(b_sum_im[m]), saturate_20(b_sum_re[m])};
      end else begin
        b_value_3[m] <= '0;
      end
    end
  end

  // b writes: the entries of code 2p go out with the result, those of code
  // 2p + 1 in the next cycle, before the next result two cycles later
  logic       b_second_write;
  logic [9:0] b_entry [2];

  for (genvar j = 0; j < 2; j++) begin : g_b_entry
    logic [4:0] channel;

    assign channel = {b_pair_3, 1'(j), stream};
    assign b_entry[j] = 10'({channel, 5'd0} - {5'd0, channel}) + 10'(b_chip_3);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_second_write <= 1'b0;
    end else begin
      b_second_write <= b_valid_3 && !correlation_release;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(b_valid_3 && b_second_write));

  // ---------------------------------------------------------------- multiply-accumulate units

  // operand stage: conj(x) * y takes three products,
  //   re = yr (xr - xi) + xi (yr + yi), im = yr (xr - xi) + xr (yi - yr)
  logic               unit_valid_0;
  logic               unit_first_0;
  logic               unit_last_0;
  logic               unit_matrix_0;
  logic [4:0]         unit_row_0;
  logic [4:0]         unit_column_0;
  logic signed [15:0] factor_yr [4];
  logic signed [15:0] factor_xr [4];
  logic signed [15:0] factor_xi [4];
  logic signed [16:0] factor_x_difference [4];
  logic signed [16:0] factor_y_difference [4];
  logic signed [16:0] factor_y_sum [4];
  logic [31:0]        operand_x [4];
  logic [31:0]        operand_y [4];

  logic [31:0] window [2][4];

  for (genvar a = 0; a < 2; a++) begin : g_window
    assign window[a][0] = buffer[a][31];
    assign window[a][1] = buffer[a][0];
    assign window[a][2] = buffer[a][1];
    assign window[a][3] = buffer[a][2];
  end

  logic [1:0] window_start;

  assign window_start = tag.offset + 2'd1;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic [31:0] word_half;
      logic        masked;

      masked = m % 2 == 0 ? tag.mask_low : tag.mask_high;
      word_half = masked ? 32'd0 : (m / 2 == 0 ? correlation_read_data[0][32 * (m % 2) +: 32]
                                               : correlation_read_data[1][32 * (m % 2) +: 32]);
      if (b_valid_3) begin
        operand_x[m] = b_value_3[m];
        operand_y[m] = b_value_3[m];
      end else begin
        operand_y[m] = word_half;
        operand_x[m] = tag.mode == OPERAND_SQUARE ? word_half : window[m / 2][window_start + 2'(m % 2)];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_valid_0 <= 1'b0;
    end else if (correlation_release) begin
      unit_valid_0 <= 1'b0;
    end else begin
      unit_valid_0 <= (tag.valid && tag.mode != OPERAND_NONE) || b_valid_3;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (b_valid_3) begin
      unit_first_0 <= b_chip_3 == 5'd0;
      unit_last_0 <= b_chip_3 == 5'd30;
      unit_matrix_0 <= 1'b0;
      unit_row_0 <= '0;
      unit_column_0 <= '0;
    end else begin
      unit_first_0 <= tag.first;
      unit_last_0 <= tag.last;
      unit_matrix_0 <= tag.matrix;
      unit_row_0 <= tag.row;
      unit_column_0 <= tag.column;
    end
    for (int m = 0; m < 4; m++) begin
      factor_yr[m] <= operand_y[m][15:0];
      factor_xr[m] <= operand_x[m][15:0];
      factor_xi[m] <= operand_x[m][31:16];
      factor_x_difference[m] <= 17'($signed(operand_x[m][15:0])) - 17'($signed(operand_x[m][31:16]));
      factor_y_difference[m] <= 17'($signed(operand_y[m][31:16])) - 17'($signed(operand_y[m][15:0]));
      factor_y_sum[m] <= 17'($signed(operand_y[m][15:0])) + 17'($signed(operand_y[m][31:16]));
    end
  end

  // product stage
  logic               unit_valid_1;
  logic               unit_first_1;
  logic               unit_last_1;
  logic               unit_matrix_1;
  logic [4:0]         unit_row_1;
  logic [4:0]         unit_column_1;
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
    unit_matrix_1 <= unit_matrix_0;
    unit_row_1 <= unit_row_0;
    unit_column_1 <= unit_column_0;
    for (int m = 0; m < 4; m++) begin
      product_common[m] <= factor_yr[m] * factor_x_difference[m];
      product_real[m] <= factor_xi[m] * factor_y_sum[m];
      product_imag[m] <= factor_xr[m] * factor_y_difference[m];
    end
  end

  // accumulate stage
  logic               unit_done_3;
  logic               unit_matrix_3;
  logic [4:0]         unit_row_3;
  logic [4:0]         unit_column_3;
  logic signed [39:0] accumulator_re [4];
  logic signed [39:0] accumulator_im [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_done_3 <= 1'b0;
    end else if (correlation_release) begin
      unit_done_3 <= 1'b0;
    end else begin
      unit_done_3 <= unit_valid_1 && unit_last_1;
    end
  end

  logic accumulate_clk;

  clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (unit_valid_1),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    unit_matrix_3 <= unit_matrix_1;
    unit_row_3 <= unit_row_1;
    unit_column_3 <= unit_column_1;
    for (int m = 0; m < 4; m++) begin
      accumulator_re[m] <= (unit_first_1 ? 40'sd0 : accumulator_re[m]) + 40'(product_common[m]) + 40'(product_real[m]);
      accumulator_im[m] <= (unit_first_1 ? 40'sd0 : accumulator_im[m]) + 40'(product_common[m]) + 40'(product_imag[m]);
    end
  end

  // ---------------------------------------------------------------- entries

  // pair sums: antennas of one half (R0, R1) or of one code (diagonal in b)
  logic               entry_valid_1;
  logic               entry_b_1;
  logic               entry_matrix_1;
  logic [4:0]         entry_row_1;
  logic [4:0]         entry_column_1;
  logic signed [40:0] pair_re [2];
  logic signed [40:0] pair_im [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_1 <= 1'b0;
    end else if (correlation_release) begin
      entry_valid_1 <= 1'b0;
    end else begin
      entry_valid_1 <= unit_done_3;
    end
  end

  always_ff @(posedge datapath_clk) begin
    entry_b_1 <= phase == B_SWEEP || phase == B_DRAIN;
    entry_matrix_1 <= unit_matrix_3;
    entry_row_1 <= unit_row_3;
    entry_column_1 <= unit_column_3;
    for (int j = 0; j < 2; j++) begin
      pair_re[j] <= 41'(accumulator_re[j]) + 41'(accumulator_re[2 + j]);
      pair_im[j] <= 41'(accumulator_im[j]) + 41'(accumulator_im[2 + j]);
    end
  end

  // largest diagonal: only its bit length matters, so an OR of all diagonals serves
  logic [39:0] diagonal_bits;

  always_ff @(posedge datapath_clk) begin
    if (phase == B_TAPS && !stream) begin
      diagonal_bits <= '0;
    end else if (entry_valid_1 && entry_b_1) begin
      diagonal_bits <= diagonal_bits | pair_re[0][39:0] | pair_re[1][39:0];
    end
  end

  // shift and noise loading
  logic [5:0]  diagonal_length;
  logic [32:0] noise_rounded;
  logic [39:0] round_constant;
  logic [1:0]  shift_step;

  always_comb begin
    diagonal_length = '0;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      if (diagonal_bits[bit_index]) begin
        diagonal_length = 6'(bit_index + 1);
      end
    end
  end

  assign shift_done = shift_step == 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_step <= '0;
      norm_shift <= '0;
      noise_load <= '0;
      round_constant <= '0;
      noise_rounded <= '0;
    end else if (phase == B_SHIFT) begin
      shift_step <= shift_step + 2'd1;
      case (shift_step)
        2'd0: begin
          norm_shift <= diagonal_length > 6'd14 ? 5'(diagonal_length - 6'd14) : 5'd0;
        end
        2'd1: begin
          round_constant <= norm_shift == 5'd0 ? 40'd0 : 40'd1 << (norm_shift - 5'd1);
          noise_rounded <= (33'(noise_variance) + (norm_shift == 5'd0 ? 33'd0 : 33'd1 << (norm_shift - 5'd1))) >> norm_shift;
        end
        default: begin
          if (noise_rounded < 33'(NOISE_FLOOR)) begin
            noise_load <= 16'(NOISE_FLOOR);
          end else if (noise_rounded > 33'd65535) begin
            noise_load <= 16'hFFFF;
          end else begin
            noise_load <= noise_rounded[15:0];
          end
        end
      endcase
    end else begin
      shift_step <= '0;
    end
  end

  // total, rounding and shift, saturation and noise loading
  logic               entry_valid_2;
  logic               entry_matrix_2;
  logic [4:0]         entry_row_2;
  logic [4:0]         entry_column_2;
  logic signed [41:0] total_re;
  logic signed [41:0] total_im;
  logic signed [41:0] total_mirror_im;
  logic               entry_valid_3;
  logic               entry_matrix_3;
  logic [4:0]         entry_row_3;
  logic [4:0]         entry_column_3;
  logic signed [41:0] shifted_re;
  logic signed [41:0] shifted_im;
  logic signed [41:0] shifted_mirror_im;
  logic               entry_valid_4;
  logic               entry_matrix_4;
  logic [4:0]         entry_row_4;
  logic [4:0]         entry_column_4;
  logic signed [15:0] scaled_re;
  logic signed [15:0] scaled_im;
  logic signed [15:0] scaled_mirror_im;
  logic               entry_valid_5;
  logic               entry_matrix_5;
  logic [4:0]         entry_row_5;
  logic [4:0]         entry_column_5;
  logic [31:0]        entry_value_5;
  logic [15:0]        entry_mirror_im_5;

  function automatic logic signed [15:0] saturate_42(input logic signed [41:0] value);
    if (value > 42'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -42'sd32768) begin
      return -16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_2 <= 1'b0;
      entry_valid_3 <= 1'b0;
      entry_valid_4 <= 1'b0;
      entry_valid_5 <= 1'b0;
    end else if (correlation_release) begin
      entry_valid_2 <= 1'b0;
      entry_valid_3 <= 1'b0;
      entry_valid_4 <= 1'b0;
      entry_valid_5 <= 1'b0;
    end else begin
      entry_valid_2 <= entry_valid_1 && !entry_b_1;
      entry_valid_3 <= entry_valid_2;
      entry_valid_4 <= entry_valid_3;
      entry_valid_5 <= entry_valid_4;
    end
  end

  always_ff @(posedge datapath_clk) begin
    entry_matrix_2 <= entry_matrix_1;
    entry_row_2 <= entry_row_1;
    entry_column_2 <= entry_column_1;
    total_re <= 42'(pair_re[0]) + 42'(pair_re[1]) + 42'(round_constant);
    total_im <= 42'(pair_im[0]) + 42'(pair_im[1]) + 42'(round_constant);
    total_mirror_im <= 42'(round_constant) - 42'(pair_im[0]) - 42'(pair_im[1]);

    entry_matrix_3 <= entry_matrix_2;
    entry_row_3 <= entry_row_2;
    entry_column_3 <= entry_column_2;
    shifted_re <= total_re >>> norm_shift;
    shifted_im <= total_im >>> norm_shift;
    shifted_mirror_im <= total_mirror_im >>> norm_shift;

    entry_matrix_4 <= entry_matrix_3;
    entry_row_4 <= entry_row_3;
    entry_column_4 <= entry_column_3;
    scaled_re <= saturate_42(shifted_re);
    scaled_im <= saturate_42(shifted_im);
    scaled_mirror_im <= saturate_42(shifted_mirror_im);

    entry_matrix_5 <= entry_matrix_4;
    entry_row_5 <= entry_row_4;
    entry_column_5 <= entry_column_4;
    entry_mirror_im_5 <= scaled_mirror_im;
    if (!entry_matrix_4 && entry_row_4 == entry_column_4) begin
      entry_value_5 <= {scaled_im, saturate_42(42'(scaled_re) + 42'(noise_load))};
    end else begin
      entry_value_5 <= {scaled_im, scaled_re};
    end
  end

  // mirror write of R0 below the diagonal
  logic        mirror_pending;
  logic [4:0]  mirror_row;
  logic [4:0]  mirror_column;
  logic [31:0] mirror_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mirror_pending <= 1'b0;
    end else begin
      mirror_pending <= entry_valid_5 && !entry_matrix_5 && entry_row_5 != entry_column_5 && !correlation_release;
    end
  end

  always_ff @(posedge datapath_clk) begin
    mirror_row <= entry_column_5;
    mirror_column <= entry_row_5;
    mirror_value <= {entry_mirror_im_5, entry_value_5[15:0]};
  end

  // ---------------------------------------------------------------- correlation macro drive

  logic [1:0] tap_macro;

  assign tap_macro = {1'b0, beat_index >= 6'd18};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correlation_enable <= '0;
      correlation_write <= '0;
      correlation_half_enable <= '0;
      correlation_address <= '0;
    end else begin
      correlation_enable <= '0;
      correlation_write <= '0;
      correlation_half_enable <= '0;
      if (!correlation_release) begin
        case (phase)
          IDLE: begin
            if (tap_beat) begin
              correlation_enable[tap_macro] <= 1'b1;
              correlation_write[tap_macro] <= 1'b1;
              correlation_half_enable[tap_macro] <= 2'b11;
              correlation_address[tap_macro] <= 9'(TAP_WORD) + 9'(4'(beat_index - 6'd2));
            end
          end
          B_TAPS: begin
            correlation_enable[2'(stream)] <= 1'b1;
            correlation_address[2'(stream)] <= read_address;
          end
          R0_RUN, R1_RUN: begin
            for (int a = 0; a < 2; a++) begin
              correlation_enable[a] <= 1'b1;
              correlation_address[a] <= read_address;
            end
          end
          default: begin
          end
        endcase

        if (b_valid_3 || b_second_write) begin
          for (int a = 0; a < 2; a++) begin
            correlation_enable[a] <= 1'b1;
            correlation_write[a] <= 1'b1;
            correlation_half_enable[a] <= b_entry[b_second_write][0] ? 2'b10 : 2'b01;
            correlation_address[a] <= b_entry[b_second_write][9:1];
          end
        end

        if (entry_valid_5) begin
          correlation_enable[{1'b1, entry_matrix_5}] <= 1'b1;
          correlation_write[{1'b1, entry_matrix_5}] <= 1'b1;
          correlation_half_enable[{1'b1, entry_matrix_5}] <= entry_column_5[0] ? 2'b10 : 2'b01;
          correlation_address[{1'b1, entry_matrix_5}] <= {entry_row_5, entry_column_5[4:1]};
        end else if (mirror_pending) begin
          correlation_enable[2] <= 1'b1;
          correlation_write[2] <= 1'b1;
          correlation_half_enable[2] <= mirror_column[0] ? 2'b10 : 2'b01;
          correlation_address[2] <= {mirror_row, mirror_column[4:1]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == IDLE) begin
      correlation_write_data[0] <= port_data;
      correlation_write_data[1] <= port_data;
    end else begin
      for (int a = 0; a < 2; a++) begin
        correlation_write_data[a] <= {2{b_value_3[2 * a + 32'(b_second_write)]}};
      end
    end
    correlation_write_data[2] <= entry_valid_5 ? {2{entry_value_5}} : {2{mirror_value}};
    correlation_write_data[3] <= {2{entry_value_5}};
  end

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
      if (phase == R0_DRAIN && drain_count == 5'd0) begin
        r0_ready <= 1'b1;
        core_owns[2] <= 1'b1;
      end
      if (phase == R1_DRAIN && drain_count == 5'd0) begin
        r1_ready <= 1'b1;
        core_owns[1:0] <= 2'b11;
        core_owns[3] <= 1'b1;
      end
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) b_copied |-> b_ready && phase == B_HOLD);
  assert property (@(posedge clk) disable iff (!rst_n) (correlation_enable & core_owns) == 4'b0000);
  assert property (@(posedge clk) disable iff (!rst_n) !(entry_valid_5 && mirror_pending));

endmodule
