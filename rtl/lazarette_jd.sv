// Lazarette-JD joint detector, top level

module lazarette_jd
  import lazarette_jd_pkg::*;
  import detector_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [63:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_last,
  output logic        smp_ready,

  input  logic [63:0] dsc_data,
  input  logic        dsc_valid,
  input  logic        dsc_last,
  output logic        dsc_ready,

  output logic [63:0] llr_data,
  output logic        llr_valid,
  output logic        llr_last,
  input  logic        llr_ready,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic ring_domain_rst_n;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_domain_rst_n)
  );

  // register ring
  logic       enable;
  logic       config_valid;
  logic       busy;
  logic       slot_done;
  logic [7:0] slot_done_number;
  logic       status_busy;
  logic       slot_sent;
  logic [7:0] slot_sent_number;
  logic       frame_error;
  logic       descriptor_error;
  logic       pair_drop;
  logic       pivot_floor;

  register_ring u_register_ring (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_domain_rst_n),
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame),
    .enable           (enable),
    .config_valid     (config_valid),
    .busy             (status_busy),
    .slot_done        (slot_sent),
    .slot_done_number (slot_sent_number),
    .frame_error      (frame_error),
    .descriptor_error (descriptor_error),
    .pair_drop        (pair_drop),
    .pivot_floor      (pivot_floor)
  );

  // sample intake
  logic [1:0]  chip_phase;
  logic        intake_write;
  logic [10:0] intake_write_address;
  logic [63:0] intake_write_data;
  logic        slot_valid;
  logic        slot_region;
  logic [7:0]  slot_number;
  logic        slot_pop;
  logic [1:0]  region_release;

  sample_intake u_sample_intake (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .enable             (enable),
    .config_valid       (config_valid),
    .smp_data           (smp_data),
    .smp_valid          (smp_valid),
    .smp_last           (smp_last),
    .smp_ready          (smp_ready),
    .chip_phase         (chip_phase),
    .chip_write         (intake_write),
    .chip_write_address (intake_write_address),
    .chip_write_data    (intake_write_data),
    .slot_valid         (slot_valid),
    .slot_region        (slot_region),
    .slot_number        (slot_number),
    .slot_pop           (slot_pop),
    .region_release     (region_release),
    .frame_error        (frame_error)
  );

  // chip buffer: the intake in chip phase 3, the detector in the others
  logic        detector_chip_request;
  logic        detector_chip_write;
  logic [10:0] detector_chip_address;
  logic [63:0] detector_chip_write_data;
  logic [63:0] detector_chip_read_data;

  logic        chip_intake_turn;
  logic        chip_access;
  logic        chip_write;
  logic [10:0] chip_address;
  logic [63:0] chip_write_data;
  logic [63:0] chip_read_data [3];
  logic [1:0]  chip_read_macro [2];

  assign chip_intake_turn = (chip_phase == 2'd3);
  assign chip_access = chip_intake_turn ? intake_write : detector_chip_request;
  assign chip_write = chip_intake_turn ? 1'b1 : detector_chip_write;
  assign chip_address = chip_intake_turn ? intake_write_address : detector_chip_address;
  assign chip_write_data = chip_intake_turn ? intake_write_data : detector_chip_write_data;

  sram_512x64 u_chip_mem_0 (
    .clk         (clk),
    .enable      (chip_access && chip_address[10:9] == 2'd0),
    .write       (chip_write),
    .half_enable (2'b11),
    .address     (chip_address[8:0]),
    .write_data  (chip_write_data),
    .read_data   (chip_read_data[0])
  );

  sram_512x64 u_chip_mem_1 (
    .clk         (clk),
    .enable      (chip_access && chip_address[10:9] == 2'd1),
    .write       (chip_write),
    .half_enable (2'b11),
    .address     (chip_address[8:0]),
    .write_data  (chip_write_data),
    .read_data   (chip_read_data[1])
  );

  sram_512x64 u_chip_mem_2 (
    .clk         (clk),
    .enable      (chip_access && chip_address[10:9] == 2'd2),
    .write       (chip_write),
    .half_enable (2'b11),
    .address     (chip_address[8:0]),
    .write_data  (chip_write_data),
    .read_data   (chip_read_data[2])
  );

  always_ff @(posedge clk) begin
    chip_read_macro[0] <= chip_address[10:9];
    chip_read_macro[1] <= chip_read_macro[0];
  end

  assign detector_chip_read_data = chip_read_data[chip_read_macro[1]];

  // correlation builder
  logic        descriptor_valid;
  logic [7:0]  descriptor_slot;
  logic [15:0] code_mask;
  logic [3:0]  modulation;
  logic [4:0]  norm_shift;
  logic [15:0] noise_load;
  logic        b_ready;
  logic        r0_ready;
  logic        r1_ready;
  logic        b_copied;
  logic        correlation_release;
  logic [3:0]  core_owns;

  logic [3:0]       builder_enable;
  logic [3:0]       builder_write;
  logic [3:0][1:0]  builder_half_enable;
  logic [3:0][8:0]  builder_address;
  logic [3:0][63:0] builder_write_data;
  logic [1:0][63:0] builder_read_data;

  correlation_builder u_correlation_builder (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .enable                  (enable),
    .config_valid            (config_valid),
    .dsc_data                (dsc_data),
    .dsc_valid               (dsc_valid),
    .dsc_last                (dsc_last),
    .dsc_ready               (dsc_ready),
    .descriptor_valid        (descriptor_valid),
    .descriptor_slot         (descriptor_slot),
    .code_mask               (code_mask),
    .modulation              (modulation),
    .norm_shift              (norm_shift),
    .noise_load              (noise_load),
    .b_ready                 (b_ready),
    .r0_ready                (r0_ready),
    .r1_ready                (r1_ready),
    .b_copied                (b_copied),
    .correlation_release     (correlation_release),
    .descriptor_error        (descriptor_error),
    .core_owns               (core_owns),
    .correlation_enable      (builder_enable),
    .correlation_write       (builder_write),
    .correlation_half_enable (builder_half_enable),
    .correlation_address     (builder_address),
    .correlation_write_data  (builder_write_data),
    .correlation_read_data   (builder_read_data)
  );

  // correlation store: macro i belongs to the detector while core_owns[i]
  logic [3:0]  detector_corr_enable;
  logic        detector_corr_write;
  logic [1:0]  detector_corr_half_enable;
  logic [8:0]  detector_corr_address;
  logic [63:0] detector_corr_write_data;
  logic [63:0] corr_read_data [4];

  logic [3:0]  corr_enable;
  logic [3:0]  corr_write;
  logic [1:0]  corr_half_enable [4];
  logic [8:0]  corr_address [4];
  logic [63:0] corr_write_data [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (core_owns[i]) begin
        corr_enable[i] = detector_corr_enable[i];
        corr_write[i] = detector_corr_write;
        corr_half_enable[i] = detector_corr_half_enable;
        corr_address[i] = detector_corr_address;
        corr_write_data[i] = detector_corr_write_data;
      end else begin
        corr_enable[i] = builder_enable[i];
        corr_write[i] = builder_write[i];
        corr_half_enable[i] = builder_half_enable[i];
        corr_address[i] = builder_address[i];
        corr_write_data[i] = builder_write_data[i];
      end
    end
  end

  assign builder_read_data[0] = corr_read_data[0];
  assign builder_read_data[1] = corr_read_data[1];

  sram_512x64 u_corr_mem_0 (
    .clk         (clk),
    .enable      (corr_enable[0]),
    .write       (corr_write[0]),
    .half_enable (corr_half_enable[0]),
    .address     (corr_address[0]),
    .write_data  (corr_write_data[0]),
    .read_data   (corr_read_data[0])
  );

  sram_512x64 u_corr_mem_1 (
    .clk         (clk),
    .enable      (corr_enable[1]),
    .write       (corr_write[1]),
    .half_enable (corr_half_enable[1]),
    .address     (corr_address[1]),
    .write_data  (corr_write_data[1]),
    .read_data   (corr_read_data[1])
  );

  sram_512x64 u_corr_mem_2 (
    .clk         (clk),
    .enable      (corr_enable[2]),
    .write       (corr_write[2]),
    .half_enable (corr_half_enable[2]),
    .address     (corr_address[2]),
    .write_data  (corr_write_data[2]),
    .read_data   (corr_read_data[2])
  );

  sram_512x64 u_corr_mem_3 (
    .clk         (clk),
    .enable      (corr_enable[3]),
    .write       (corr_write[3]),
    .half_enable (corr_half_enable[3]),
    .address     (corr_address[3]),
    .write_data  (corr_write_data[3]),
    .read_data   (corr_read_data[3])
  );

  // detector core
  factor_access_t     access_command;
  lane_command_t      compute_command;
  logic [31:0]        broadcast;
  lane_distribution_t distribution;
  logic               lane_active;
  logic [63:0]        collect_data;
  logic signed [39:0] sum_real;
  logic signed [39:0] sum_imag;
  logic               pivot_valid;
  logic [28:0]        pivot_value;
  logic               pivot_below;
  logic               reciprocal_valid;
  logic [15:0]        reciprocal;
  logic               floor_seen;

  logic        slot_header_valid;
  logic [7:0]  header_slot;
  logic [15:0] header_code_mask;
  logic [3:0]  header_modulation;
  logic [15:0] header_noise_load;
  logic        header_pivot_floor;
  logic        gram_valid;
  logic [4:0]  gram_channel;
  logic [39:0] gram_value;
  logic        estimate_valid;
  logic        estimate_ready;
  logic [31:0] estimate_data;
  logic [4:0]  estimate_channel;
  logic        estimate_last;

  detect_sequencer u_detect_sequencer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .enable              (enable),
    .config_valid        (config_valid),
    .busy                (busy),
    .slot_done           (slot_done),
    .slot_done_number    (slot_done_number),
    .pair_drop           (pair_drop),
    .pivot_floor         (pivot_floor),
    .slot_valid          (slot_valid),
    .slot_region         (slot_region),
    .slot_number         (slot_number),
    .slot_pop            (slot_pop),
    .region_release      (region_release),
    .chip_phase          (chip_phase),
    .chip_request        (detector_chip_request),
    .chip_write_enable   (detector_chip_write),
    .chip_address        (detector_chip_address),
    .chip_write_data     (detector_chip_write_data),
    .chip_read_data      (detector_chip_read_data),
    .descriptor_valid    (descriptor_valid),
    .descriptor_slot     (descriptor_slot),
    .code_mask           (code_mask),
    .modulation          (modulation),
    .norm_shift          (norm_shift),
    .noise_load          (noise_load),
    .b_ready             (b_ready),
    .r0_ready            (r0_ready),
    .r1_ready            (r1_ready),
    .core_owns           (core_owns),
    .b_copied            (b_copied),
    .correlation_release (correlation_release),
    .corr_enable         (detector_corr_enable),
    .corr_write          (detector_corr_write),
    .corr_half_enable    (detector_corr_half_enable),
    .corr_address        (detector_corr_address),
    .corr_write_data     (detector_corr_write_data),
    .corr_read_data      (corr_read_data),
    .lane_active         (lane_active),
    .access_command      (access_command),
    .compute_command     (compute_command),
    .broadcast           (broadcast),
    .distribution        (distribution),
    .collect_data        (collect_data),
    .sum_real            (sum_real),
    .sum_imag            (sum_imag),
    .reciprocal_valid    (reciprocal_valid),
    .reciprocal          (reciprocal),
    .floor_seen          (floor_seen),
    .slot_header_valid   (slot_header_valid),
    .header_slot         (header_slot),
    .header_code_mask    (header_code_mask),
    .header_modulation   (header_modulation),
    .header_noise_load   (header_noise_load),
    .header_pivot_floor  (header_pivot_floor),
    .gram_valid          (gram_valid),
    .gram_channel        (gram_channel),
    .gram_value          (gram_value),
    .estimate_valid      (estimate_valid),
    .estimate_ready      (estimate_ready),
    .estimate_data       (estimate_data),
    .estimate_channel    (estimate_channel),
    .estimate_last       (estimate_last)
  );

  // factor store beside the lanes
  logic [5:0]  factor_enable;
  logic [5:0]  factor_write;
  logic [1:0]  factor_half_enable [6];
  logic [8:0]  factor_address [6];
  logic [63:0] factor_write_data [6];
  logic [63:0] factor_read_data [6];

  lane_array u_lane_array (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .active             (lane_active),
    .access_command     (access_command),
    .compute_command    (compute_command),
    .broadcast          (broadcast),
    .distribution       (distribution),
    .factor_enable      (factor_enable),
    .factor_write       (factor_write),
    .factor_half_enable (factor_half_enable),
    .factor_address     (factor_address),
    .factor_write_data  (factor_write_data),
    .factor_read_data   (factor_read_data),
    .collect_data       (collect_data),
    .sum_real           (sum_real),
    .sum_imag           (sum_imag),
    .pivot_valid        (pivot_valid),
    .pivot_value        (pivot_value),
    .pivot_floor        (pivot_below),
    .reciprocal_valid   (reciprocal_valid),
    .reciprocal         (reciprocal)
  );

  sram_512x64 u_factor_mem_0 (
    .clk         (clk),
    .enable      (factor_enable[0]),
    .write       (factor_write[0]),
    .half_enable (factor_half_enable[0]),
    .address     (factor_address[0]),
    .write_data  (factor_write_data[0]),
    .read_data   (factor_read_data[0])
  );

  sram_512x64 u_factor_mem_1 (
    .clk         (clk),
    .enable      (factor_enable[1]),
    .write       (factor_write[1]),
    .half_enable (factor_half_enable[1]),
    .address     (factor_address[1]),
    .write_data  (factor_write_data[1]),
    .read_data   (factor_read_data[1])
  );

  sram_512x64 u_factor_mem_2 (
    .clk         (clk),
    .enable      (factor_enable[2]),
    .write       (factor_write[2]),
    .half_enable (factor_half_enable[2]),
    .address     (factor_address[2]),
    .write_data  (factor_write_data[2]),
    .read_data   (factor_read_data[2])
  );

  sram_512x64 u_factor_mem_3 (
    .clk         (clk),
    .enable      (factor_enable[3]),
    .write       (factor_write[3]),
    .half_enable (factor_half_enable[3]),
    .address     (factor_address[3]),
    .write_data  (factor_write_data[3]),
    .read_data   (factor_read_data[3])
  );

  sram_512x64 u_factor_mem_4 (
    .clk         (clk),
    .enable      (factor_enable[4]),
    .write       (factor_write[4]),
    .half_enable (factor_half_enable[4]),
    .address     (factor_address[4]),
    .write_data  (factor_write_data[4]),
    .read_data   (factor_read_data[4])
  );

  sram_512x64 u_factor_mem_5 (
    .clk         (clk),
    .enable      (factor_enable[5]),
    .write       (factor_write[5]),
    .half_enable (factor_half_enable[5]),
    .address     (factor_address[5]),
    .write_data  (factor_write_data[5]),
    .read_data   (factor_read_data[5])
  );

  pivot_unit u_pivot_unit (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .pivot_valid      (pivot_valid),
    .pivot_value      (pivot_value),
    .pivot_floor      (pivot_below),
    .reciprocal_valid (reciprocal_valid),
    .reciprocal       (reciprocal),
    .floor_seen       (floor_seen)
  );

  // bias removal and demapper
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

  bias_removal u_bias_removal (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .slot_header_valid  (slot_header_valid),
    .header_slot        (header_slot),
    .header_code_mask   (header_code_mask),
    .header_modulation  (header_modulation),
    .header_noise_load  (header_noise_load),
    .header_pivot_floor (header_pivot_floor),
    .gram_valid         (gram_valid),
    .gram_channel       (gram_channel),
    .gram_value         (gram_value),
    .estimate_valid     (estimate_valid),
    .estimate_ready     (estimate_ready),
    .estimate_data      (estimate_data),
    .estimate_channel   (estimate_channel),
    .estimate_last      (estimate_last),
    .packet_valid       (packet_valid),
    .packet_ready       (packet_ready),
    .packet_slot        (packet_slot),
    .packet_code_mask   (packet_code_mask),
    .packet_modulation  (packet_modulation),
    .packet_pivot_floor (packet_pivot_floor),
    .symbol_valid       (symbol_valid),
    .symbol_ready       (symbol_ready),
    .symbol_data        (symbol_data),
    .symbol_channel     (symbol_channel),
    .symbol_last        (symbol_last)
  );

  llr_demapper u_llr_demapper (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .packet_valid       (packet_valid),
    .packet_ready       (packet_ready),
    .packet_slot        (packet_slot),
    .packet_code_mask   (packet_code_mask),
    .packet_modulation  (packet_modulation),
    .packet_pivot_floor (packet_pivot_floor),
    .symbol_valid       (symbol_valid),
    .symbol_ready       (symbol_ready),
    .symbol_data        (symbol_data),
    .symbol_channel     (symbol_channel),
    .symbol_last        (symbol_last),
    .llr_data           (llr_data),
    .llr_valid          (llr_valid),
    .llr_last           (llr_last),
    .llr_ready          (llr_ready)
  );

  // Slot status at the LLR port
  // BUSY holds from the start of a slot's detection until the last beat of its
  // LLR packet has left the port, and the slot is counted only then. The
  // sequencer is done with a slot while its beats may still wait at the port,
  // and it may already start the next slot.
  logic       busy_seen;
  logic [2:0] slots_open;
  logic       llr_header_next;
  logic [7:0] llr_packet_slot;
  logic       llr_beat;

  assign llr_beat = llr_valid && llr_ready;
  assign slot_sent = llr_beat && llr_last;
  assign slot_sent_number = llr_header_next ? llr_data[7:0] : llr_packet_slot;
  assign status_busy = slots_open != 3'd0;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy_seen <= 1'b0;
      slots_open <= '0;
      llr_header_next <= 1'b1;
      llr_packet_slot <= '0;
    end else begin
      busy_seen <= busy;
      slots_open <= slots_open + 3'(busy && !busy_seen) - 3'(slot_sent);
      if (llr_beat) begin
        llr_header_next <= llr_last;
        if (llr_header_next) begin
          llr_packet_slot <= llr_data[7:0];
        end
      end
    end
  end

endmodule
