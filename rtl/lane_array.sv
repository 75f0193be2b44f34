// The lanes and the register stages that connect them to the hub. Lanes i and
// i + 6 face each other across the hub strip and form a column, so every
// path to or from the hub is registered once at the column and once at the
// hub: the factor-store controls, the broadcast, the distribution, the
// collection, the partial sums and the pivot.

module lane_array
  import lazarette_jd_pkg::*;
  import detector_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               active,

  // from the sequencer: access part in cycle 0, compute part in cycle 2
  input  factor_access_t     access_command,
  input  lane_command_t      compute_command,
  input  logic [31:0]        broadcast,
  input  lane_distribution_t distribution,

  // factor store, macro m serving lanes 2m and 2m + 1
  output logic [5:0]         factor_enable,
  output logic [5:0]         factor_write,
  output logic [1:0]         factor_half_enable [6],
  output logic [8:0]         factor_address [6],
  output logic [63:0]        factor_write_data [6],
  input  logic [63:0]        factor_read_data [6],

  // to the hub
  output logic [63:0]        collect_data,
  output logic signed [39:0] sum_real,
  output logic signed [39:0] sum_imag,

  // pivot path
  output logic               pivot_valid,
  output logic [28:0]        pivot_value,
  output logic               pivot_floor,
  input  logic               reciprocal_valid,
  input  logic [15:0]        reciprocal
);

  localparam int COLUMNS = (LANES + 1) / 2;
  localparam int SLOTS = 12;
  localparam int HALF = (COLUMNS + 1) / 2;

  // Partial-sum widths. A lane sends one part of one complex product, which
  // is at most 2**31 in size, so a sum over k lanes needs 32 + clog2(k + 1)
  // bits and the hub gets the total sign-extended.
  function automatic int sum_bits(input int lanes);
    return 32 + $clog2(lanes + 1);
  endfunction

  localparam int COLUMN_BITS = sum_bits(2);
  localparam int HALF_BITS = sum_bits(2 * HALF);
  localparam int TOTAL_BITS = sum_bits(LANES);

  // factor-store controls, registered beside each macro
  logic [5:0] other_macro;

  always_comb begin
    for (int m = 0; m < 6; m++) begin
      other_macro[m] = access_command.write_other && (access_command.slot_other[3:1] == 3'(m));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_enable <= '0;
      factor_write <= '0;
    end else begin
      for (int m = 0; m < 6; m++) begin
        factor_enable[m] <= access_command.read || other_macro[m]
                            || (access_command.write && (access_command.slots[2 * m +: 2] != 2'b00));
        factor_write[m] <= access_command.write || other_macro[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 6; m++) begin
      if (other_macro[m]) begin
        factor_half_enable[m] <= access_command.slot_other[0] ? 2'b10 : 2'b01;
        factor_address[m] <= access_command.address_other;
      end else begin
        factor_half_enable[m] <= access_command.slots[2 * m +: 2];
        factor_address[m] <= access_command.address;
      end
    end
  end

  // broadcast, distribution and commands, one stage in the hub strip and one at each column
  localparam int CONTROLS = 6;

  logic [31:0]        broadcast_middle;
  lane_distribution_t distribution_middle;
  logic [1:0]         distribution_middle_valid;
  logic [31:0]        broadcast_column [COLUMNS];
  lane_distribution_t distribution_column [COLUMNS];
  logic [1:0]         distribution_column_valid [COLUMNS];
  lane_command_t      command_column [COLUMNS];
  logic [CONTROLS-1:0] control_column [COLUMNS];
  lane_command_t      lane_command [COLUMNS];
  lane_distribution_t lane_distribution [COLUMNS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distribution_middle_valid <= '0;
      for (int c = 0; c < COLUMNS; c++) begin
        distribution_column_valid[c] <= '0;
        control_column[c] <= '0;
      end
    end else begin
      distribution_middle_valid <= distribution.valid;
      for (int c = 0; c < COLUMNS; c++) begin
        distribution_column_valid[c] <= distribution_middle_valid;
        control_column[c] <= {compute_command.mac, compute_command.transfer, compute_command.latch,
                              compute_command.pivot, compute_command.collect, compute_command.collect_read};
      end
    end
  end

  always_ff @(posedge clk) begin
    broadcast_middle <= broadcast;
    distribution_middle <= distribution;
    for (int c = 0; c < COLUMNS; c++) begin
      broadcast_column[c] <= broadcast_middle;
      distribution_column[c] <= distribution_middle;
      command_column[c] <= compute_command;
    end
  end

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      lane_command[c] = command_column[c];
      {lane_command[c].mac, lane_command[c].transfer, lane_command[c].latch,
       lane_command[c].pivot, lane_command[c].collect, lane_command[c].collect_read} = control_column[c];
      lane_distribution[c] = distribution_column[c];
      lane_distribution[c].valid = distribution_column_valid[c];
    end
  end

  // lanes
  logic [31:0] lane_write_data [LANES];
  logic [31:0] lane_collect [LANES];
  logic [35:0] lane_sum_first [LANES];
  logic [35:0] lane_sum_second [LANES];
  logic [35:0] lane_sum_third [LANES];
  logic        lane_carry_real [LANES];
  logic        lane_carry_imag [LANES];
  logic [28:0] lane_pivot_value [LANES];
  logic        lane_pivot_floor [LANES];

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    localparam int COLUMN = i % COLUMNS;
    localparam int SLOT = i % SLOTS;

    logic        lane_clk;
    logic [31:0] lane_read_data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (active),
      .test_enable (test_mode),
      .gated_clk   (lane_clk)
    );

    assign lane_read_data = factor_read_data[SLOT / 2][32 * (SLOT % 2) +: 32];

    mac_lane #(
      .INDEX (SLOT)
    ) u_lane (
      .clk              (lane_clk),
      .rst_n            (rst_n),
      .test_mode        (test_mode),
      .command          (lane_command[COLUMN]),
      .read_data        (lane_read_data),
      .broadcast        (broadcast_column[COLUMN]),
      .distribution     (lane_distribution[COLUMN]),
      .reciprocal_valid (reciprocal_valid),
      .reciprocal       (reciprocal),
      .write_data       (lane_write_data[i]),
      .collect_data     (lane_collect[i]),
      .sum_first        (lane_sum_first[i]),
      .sum_second       (lane_sum_second[i]),
      .sum_third        (lane_sum_third[i]),
      .sum_carry_real   (lane_carry_real[i]),
      .sum_carry_imag   (lane_carry_imag[i]),
      .pivot_value      (lane_pivot_value[i]),
      .pivot_floor      (lane_pivot_floor[i])
    );
  end

  // write data of the factor macros
  always_comb begin
    for (int m = 0; m < 6; m++) begin
      factor_write_data[m] = {lane_write_data[(2 * m + 1) % LANES], lane_write_data[(2 * m) % LANES]};
    end
  end

  // column stage of the collection, the partial sums and the pivot
  logic [31:0]        collect_column [COLUMNS];
  logic signed [COLUMN_BITS-1:0] sum_column_real [COLUMNS];
  logic signed [COLUMN_BITS-1:0] sum_column_imag [COLUMNS];
  logic [28:0]        pivot_column [COLUMNS];
  logic               floor_column [COLUMNS];
  logic               pivot_launch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pivot_launch <= 1'b0;
      for (int c = 0; c < COLUMNS; c++) begin
        collect_column[c] <= '0;
        sum_column_real[c] <= '0;
        sum_column_imag[c] <= '0;
        pivot_column[c] <= '0;
        floor_column[c] <= 1'b0;
      end
    end else begin
      pivot_launch <= control_column[0][2];
      for (int c = 0; c < COLUMNS; c++) begin
        collect_column[c] <= lane_collect[c];
        sum_column_real[c] <= COLUMN_BITS'(lane_sum_first[c] + lane_sum_third[c] + 36'(lane_carry_real[c]));
        sum_column_imag[c] <= COLUMN_BITS'(lane_sum_first[c] + lane_sum_second[c] + {34'd0, lane_carry_imag[c], 1'b0});
        pivot_column[c] <= lane_pivot_value[c];
        floor_column[c] <= lane_pivot_floor[c];
        if (c + COLUMNS < LANES) begin
          collect_column[c] <= lane_collect[c] | lane_collect[c + COLUMNS];
          sum_column_real[c] <= COLUMN_BITS'(lane_sum_first[c] + lane_sum_third[c] + lane_sum_first[c + COLUMNS]
                                             + lane_sum_third[c + COLUMNS]
                                             + 36'(lane_carry_real[c]) + 36'(lane_carry_real[c + COLUMNS]));
          sum_column_imag[c] <= COLUMN_BITS'(lane_sum_first[c] + lane_sum_second[c] + lane_sum_first[c + COLUMNS]
                                             + lane_sum_second[c + COLUMNS]
                                             + {34'd0, lane_carry_imag[c], 1'b0} + {34'd0, lane_carry_imag[c + COLUMNS], 1'b0});
          pivot_column[c] <= lane_pivot_value[c] | lane_pivot_value[c + COLUMNS];
          floor_column[c] <= lane_pivot_floor[c] | lane_pivot_floor[c + COLUMNS];
        end
      end
    end
  end

  always_comb begin
    collect_data = '0;
    pivot_value = '0;
    pivot_floor = 1'b0;
    for (int c = 0; c < COLUMNS; c++) begin
      collect_data[32 * (c % 2) +: 32] = collect_data[32 * (c % 2) +: 32] | collect_column[c];
      pivot_value = pivot_value | pivot_column[c];
      pivot_floor = pivot_floor | floor_column[c];
    end
  end

  assign pivot_valid = pivot_launch;

  // partial sums: west and east halves of the strip, then the total
  logic signed [HALF_BITS-1:0]  west_real;
  logic signed [HALF_BITS-1:0]  west_imag;
  logic signed [HALF_BITS-1:0]  east_real;
  logic signed [HALF_BITS-1:0]  east_imag;
  logic signed [HALF_BITS-1:0]  sum_west_real;
  logic signed [HALF_BITS-1:0]  sum_west_imag;
  logic signed [HALF_BITS-1:0]  sum_east_real;
  logic signed [HALF_BITS-1:0]  sum_east_imag;
  logic signed [TOTAL_BITS-1:0] total_real;
  logic signed [TOTAL_BITS-1:0] total_imag;

  always_comb begin
    west_real = '0;
    west_imag = '0;
    east_real = '0;
    east_imag = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      if (c < HALF) begin
        west_real = west_real + HALF_BITS'(sum_column_real[c]);
        west_imag = west_imag + HALF_BITS'(sum_column_imag[c]);
      end else begin
        east_real = east_real + HALF_BITS'(sum_column_real[c]);
        east_imag = east_imag + HALF_BITS'(sum_column_imag[c]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_west_real <= '0;
      sum_west_imag <= '0;
      sum_east_real <= '0;
      sum_east_imag <= '0;
      total_real <= '0;
      total_imag <= '0;
    end else begin
      sum_west_real <= west_real;
      sum_west_imag <= west_imag;
      sum_east_real <= east_real;
      sum_east_imag <= east_imag;
      total_real <= TOTAL_BITS'(sum_west_real) + TOTAL_BITS'(sum_east_real);
      total_imag <= TOTAL_BITS'(sum_west_imag) + TOTAL_BITS'(sum_east_imag);
    end
  end

  assign sum_real = 40'(total_real);
  assign sum_imag = 40'(total_imag);

endmodule
