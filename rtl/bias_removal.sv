// Bias removal turns each channel's G into its scale beta while the detector
// is still substituting: the multipliers of the scaling form the denominator
// as G arrives, and a serial divider then replaces every denominator by beta.
// The stream of d is scaled into x and passed on with the slot header to the
// demapper.
// Ready towards the detector is registered and counts the entries in flight.

module bias_removal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        slot_header_valid,
  input  logic [7:0]  header_slot,
  input  logic [15:0] header_code_mask,
  input  logic [3:0]  header_modulation,
  input  logic [15:0] header_noise_load,
  input  logic        header_pivot_floor,

  input  logic        gram_valid,
  input  logic [4:0]  gram_channel,
  input  logic [39:0] gram_value,

  input  logic        estimate_valid,
  output logic        estimate_ready,
  input  logic [31:0] estimate_data,
  input  logic [4:0]  estimate_channel,
  input  logic        estimate_last,

  output logic        packet_valid,
  input  logic        packet_ready,
  output logic [7:0]  packet_slot,
  output logic [15:0] packet_code_mask,
  output logic [3:0]  packet_modulation,
  output logic        packet_pivot_floor,

  output logic        symbol_valid,
  input  logic        symbol_ready,
  output logic [31:0] symbol_data,
  output logic [4:0]  symbol_channel,
  output logic        symbol_last
);

  localparam int CHANNELS = 32;
  localparam int QUEUE_DEPTH = 8;

  // ---------------------------------------------------------------- datapath clock

  logic datapath_on;
  logic datapath_clk;
  logic gram_busy;
  logic divider_busy;
  logic scale_busy;

  assign datapath_on = slot_header_valid || gram_valid || gram_busy || divider_busy || scale_busy
                       || (estimate_valid && estimate_ready);

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_on),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // ---------------------------------------------------------------- slot header

  logic [15:0] noise_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
    end else if (slot_header_valid) begin
      packet_valid <= 1'b1;
    end else if (packet_ready) begin
      packet_valid <= 1'b0;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (slot_header_valid) begin
      packet_slot <= header_slot;
      packet_code_mask <= header_code_mask;
      packet_modulation <= header_modulation;
      packet_pivot_floor <= header_pivot_floor;
      noise_load <= header_noise_load;
    end
  end

  // ---------------------------------------------------------------- denominators

  // den = max(2^14 - rnd(nl * G, 18), 2^11). nl * G runs on the products of
  // the scaling below, four bytes of G at a time, with G clamped to 32 bits:
  // any G of 2^32 or more gives the floor for nl >= 1, and nl = 0 gives q = 0.
  // Bits 15:0 of nl * G[15:0] never carry into the rounded result, so the
  // sums stage keeps bits 31:16 of it beside nl * G[31:16].
  logic        gram_valid_1;
  logic        gram_valid_2;
  logic        gram_valid_3;
  logic        gram_valid_4;
  logic [4:0]  gram_channel_1;
  logic [4:0]  gram_channel_2;
  logic [4:0]  gram_channel_3;
  logic [4:0]  gram_channel_4;
  logic [31:0] gram_clamped;
  logic [31:0] scaled;
  logic        gram_overflow;
  logic [17:0] gram_sum;
  logic [13:0] rounded;
  logic        floor_reached;
  logic [14:0] denominator;

  assign gram_busy = gram_valid_1 || gram_valid_2 || gram_valid_3 || gram_valid_4;
  assign gram_clamped = gram_value[39:32] != 8'd0 ? 32'hFFFF_FFFF : gram_value[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gram_valid_1 <= 1'b0;
      gram_valid_2 <= 1'b0;
      gram_valid_3 <= 1'b0;
      gram_valid_4 <= 1'b0;
    end else begin
      gram_valid_1 <= gram_valid;
      gram_valid_2 <= gram_valid_1;
      gram_valid_3 <= gram_valid_2;
      gram_valid_4 <= gram_valid_3;
    end
  end

  always_ff @(posedge datapath_clk) begin
    gram_channel_1 <= gram_channel;
    gram_channel_2 <= gram_channel_1;
    gram_channel_3 <= gram_channel_2;
    gram_channel_4 <= gram_channel_3;
  end

  // q from the sums stage, then den once q is registered
  assign gram_sum = 18'(scaled[15:0]) + 18'(scaled[31:16]) + 18'd2;

  always_ff @(posedge datapath_clk) begin
    floor_reached <= gram_overflow || gram_sum[17:2] >= 16'd14336;
    rounded <= gram_sum[15:2];
  end

  assign denominator = floor_reached ? 15'd2048 : 15'(15'd16384 - 15'(rounded));

  // ---------------------------------------------------------------- serial divider

  // beta = min(32767, floor(2^26 / den)). The first eleven quotient bits are
  // zero because den is at least 2^11, so the remainder starts at 2^10.
  logic [14:0] scale [CHANNELS];
  logic [5:0]  grams_seen;
  logic        scale_ready;
  logic [4:0]  divide_channel;
  logic [4:0]  divide_step;
  logic [14:0] remainder;
  logic [15:0] quotient;
  logic [14:0] divisor;
  logic [15:0] doubled;
  logic [16:0] difference;

  assign divider_busy = grams_seen == 6'd32;
  assign doubled = {remainder, 1'b0};
  assign difference = {1'b0, doubled} - {2'b0, divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grams_seen <= '0;
      scale_ready <= 1'b0;
      divide_channel <= '0;
      divide_step <= '0;
    end else if (slot_header_valid) begin
      grams_seen <= '0;
      scale_ready <= 1'b0;
      divide_channel <= '0;
      divide_step <= '0;
    end else begin
      if (gram_valid_4) begin
        grams_seen <= grams_seen + 6'd1;
      end
      if (divider_busy) begin
        divide_step <= divide_step + 5'd1;
        if (divide_step == 5'd17) begin
          divide_step <= '0;
          divide_channel <= divide_channel + 5'd1;
          if (divide_channel == 5'd31) begin
            grams_seen <= '0;
            scale_ready <= 1'b1;
          end
        end
      end
    end
  end

  // Each channel's entry takes the denominator as G arrives and beta from
  // the divider, through a clock gate of its own. The entries are registers
  // of their own, so that no reader takes the table for a memory with a
  // clock per write.
  logic        scale_write;
  logic [4:0]  scale_index;
  logic [14:0] scale_input;

  assign scale_write = gram_valid_4 || (divider_busy && divide_step == 5'd17);
  assign scale_index = gram_valid_4 ? gram_channel_4 : divide_channel;
  assign scale_input = gram_valid_4 ? denominator : quotient[15] ? 15'h7FFF : quotient[14:0];

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_scale
    logic        entry_clk;
    logic [14:0] entry_scale;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (scale_write && scale_index == 5'(channel)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_scale <= scale_input;
    end

    assign scale[channel] = entry_scale;
  end

  always_ff @(posedge datapath_clk) begin
    if (divider_busy) begin
      case (divide_step)
        5'd0: begin
          divisor <= scale[divide_channel];
          remainder <= 15'd1024;
          quotient <= '0;
        end
        default: begin
          if (!difference[16]) begin
            remainder <= difference[14:0];
            quotient <= {quotient[14:0], 1'b1};
          end else begin
            remainder <= doubled[14:0];
            quotient <= {quotient[14:0], 1'b0};
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- scaling

  // x = sat16(rnd(d * beta, 12)) for each part. Each part of d meets beta on
  // two 17 x 8 multipliers, one for each byte of beta, and the bytes are
  // summed with the rounding in the next stage. G takes the same stages.
  logic               stage_valid [3];
  logic [4:0]         stage_channel [3];
  logic               stage_last [3];
  logic [14:0]        beta;
  logic signed [16:0] operand_re;
  logic signed [16:0] operand_im;
  logic [31:0]        operand_bytes;
  logic signed [24:0] partial [4];
  logic signed [33:0] sum_re;
  logic signed [33:0] sum_im;

  function automatic logic [15:0] saturate(input logic signed [33:0] value);
    if (value[33:27] != {7{value[33]}}) begin
      return value[33] ? 16'h8000 : 16'h7FFF;
    end else begin
      return value[27:12];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '{default: 1'b0};
    end else begin
      stage_valid[0] <= estimate_valid && estimate_ready;
      stage_valid[1] <= stage_valid[0];
      stage_valid[2] <= stage_valid[1];
    end
  end

  assign beta = scale[estimate_channel];

  // operands
  always_ff @(posedge datapath_clk) begin
    if (gram_valid) begin
      operand_re <= {1'b0, noise_load};
      operand_im <= {1'b0, noise_load};
      operand_bytes <= gram_clamped;
    end else begin
      operand_re <= 17'(signed'(estimate_data[15:0]));
      operand_im <= 17'(signed'(estimate_data[31:16]));
      operand_bytes <= {1'b0, beta[14:8], beta[7:0], 1'b0, beta[14:8], beta[7:0]};
    end
    stage_channel[0] <= estimate_channel;
    stage_last[0] <= estimate_last;
  end

  // byte products
  always_ff @(posedge datapath_clk) begin
    partial[0] <= operand_re * signed'({1'b0, operand_bytes[7:0]});
    partial[1] <= operand_re * signed'({1'b0, operand_bytes[15:8]});
    partial[2] <= operand_im * signed'({1'b0, operand_bytes[23:16]});
    partial[3] <= operand_im * signed'({1'b0, operand_bytes[31:24]});
    stage_channel[1] <= stage_channel[0];
    stage_last[1] <= stage_last[0];
  end

  // sums, rounded and saturated for d
  assign sum_re = 34'(partial[0]) + (34'(partial[1]) <<< 8) + {22'd0, !gram_valid_2, 11'd0};
  assign sum_im = 34'(partial[2]) + (34'(partial[3]) <<< 8) + {22'd0, !gram_valid_2, 11'd0};

  always_ff @(posedge datapath_clk) begin
    if (gram_valid_2) begin
      scaled <= {sum_im[15:0], sum_re[31:16]};
    end else begin
      scaled <= {saturate(sum_im), saturate(sum_re)};
    end
    gram_overflow <= sum_im[31:16] != 16'd0;
    stage_channel[2] <= stage_channel[1];
    stage_last[2] <= stage_last[1];
  end

  // ---------------------------------------------------------------- output queue

  logic [31:0] queue_data [QUEUE_DEPTH];
  logic [4:0]  queue_channel [QUEUE_DEPTH];
  logic        queue_last [QUEUE_DEPTH];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [3:0]  queue_count;
  logic [3:0]  queue_count_next;
  logic        pop;
  logic [3:0]  in_flight_next;

  assign symbol_valid = queue_count != 4'd0;
  assign symbol_data = queue_data[queue_head];
  assign symbol_channel = queue_channel[queue_head];
  assign symbol_last = queue_last[queue_head];
  assign pop = symbol_valid && symbol_ready;
  assign queue_count_next = queue_count + 4'(stage_valid[2]) - 4'(pop);
  assign scale_busy = stage_valid[0] || stage_valid[1] || stage_valid[2];

  // entries with their own clock gates and registers, as in the scale table
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [31:0] entry_data;
    logic [4:0]  entry_channel;
    logic        entry_last;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (stage_valid[2] && queue_tail == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= scaled;
      entry_channel <= stage_channel[2];
      entry_last <= stage_last[2];
    end

    assign queue_data[entry] = entry_data;
    assign queue_channel[entry] = entry_channel;
    assign queue_last[entry] = entry_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (stage_valid[2]) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count_next;
    end
  end

  // Ready leaves room for every entry in the scaling stages and in the queue.
  assign in_flight_next = queue_count_next + 4'(estimate_valid && estimate_ready) + 4'(stage_valid[0]) + 4'(stage_valid[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_ready <= 1'b0;
    end else begin
      estimate_ready <= scale_ready && !slot_header_valid && in_flight_next < 4'(QUEUE_DEPTH);
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) slot_header_valid |-> !packet_valid);
  assert property (@(posedge clk) disable iff (!rst_n) !(stage_valid[2] && queue_count == 4'(QUEUE_DEPTH) && !pop));
  assert property (@(posedge clk) disable iff (!rst_n) gram_valid |-> !scale_ready && grams_seen != 6'd32);

endmodule
