// Sample packets pass a port register into a short beat FIFO. A framing state
// machine takes beats from its head: it gives each accepted packet a free slot
// region, writes the chips into the chip buffer in chip phase 3 only, and
// queues the slot once its 734th chip has arrived with smp_last. Packets with
// bad framing, and packets that start while ENABLE is low, are dropped. After
// a reset the intake waits for CONTROL and then starts in frame.

module sample_intake
  import lazarette_jd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        config_valid,

  input  logic [63:0] smp_data,
  input  logic        smp_valid,
  input  logic        smp_last,
  output logic        smp_ready,

  output logic [1:0]  chip_phase,
  output logic        chip_write,
  output logic [10:0] chip_write_address,
  output logic [63:0] chip_write_data,

  output logic        slot_valid,
  output logic        slot_region,
  output logic [7:0]  slot_number,
  input  logic        slot_pop,
  input  logic [1:0]  region_release,

  output logic        frame_error
);

  localparam int DEPTH = 4;
  localparam int LAST_CHIP = SLOT_BEATS - 1;

  // port register
  logic [63:0] port_data;
  logic        port_last;
  logic        port_valid;

  always_ff @(posedge clk) begin
    port_data <= smp_data;
    port_last <= smp_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= smp_valid & smp_ready;
    end
  end

  // beat FIFO
  logic [63:0] fifo_data [DEPTH];
  logic        fifo_last [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic        pop;
  logic [2:0]  count_next;
  logic [63:0] head_data;
  logic        head_last;
  logic        head_valid;

  assign head_data = fifo_data[read_pointer];
  assign head_last = fifo_last[read_pointer];
  assign head_valid = count != 3'd0;
  assign count_next = count + 3'(port_valid) - 3'(pop);

  // One clock gate an entry in place of the entries' load multiplexers. The
  // entries are registers of their own, so that the array is only the read
  // multiplexer and no reader takes it for a memory with a clock per write.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry_data;
    logic        entry_last;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (port_valid && write_pointer == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= port_data;
      entry_last <= port_last;
    end

    assign fifo_data[entry] = entry_data;
    assign fifo_last[entry] = entry_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (port_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count_next;
    end
  end

  // chip phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_phase <= '0;
    end else begin
      chip_phase <= chip_phase + 2'd1;
    end
  end

  // framing
  typedef enum logic [1:0] {
    DISCARD,
    HEADER,
    CHIPS
  } frame_state_t;

  frame_state_t state;
  frame_state_t state_next;
  logic [1:0]   region_busy;
  logic [1:0]   region_busy_next;
  logic         current_region;
  logic [7:0]   current_slot;
  logic [9:0]   chip_index;
  logic         region_free;
  logic         free_region;
  logic         take_header;
  logic         write_chip;
  logic         drop_packet;
  logic         complete_slot;
  logic         frame_error_next;

  assign region_free = region_busy != 2'b11;
  assign free_region = region_busy[0];

  always_comb begin
    state_next = state;
    pop = 1'b0;
    take_header = 1'b0;
    write_chip = 1'b0;
    drop_packet = 1'b0;
    complete_slot = 1'b0;
    frame_error_next = 1'b0;
    if (head_valid) begin
      case (state)
        HEADER: begin
          if (!enable) begin
            pop = 1'b1;
            if (!head_last) begin
              state_next = DISCARD;
            end
          end else if (head_last) begin
            pop = 1'b1;
            frame_error_next = 1'b1;
          end else if (region_free) begin
            pop = 1'b1;
            take_header = 1'b1;
            state_next = CHIPS;
          end
        end
        CHIPS: begin
          if (head_last && chip_index != 10'(LAST_CHIP)) begin
            pop = 1'b1;
            drop_packet = 1'b1;
            frame_error_next = 1'b1;
            state_next = HEADER;
          end else if (chip_phase == 2'd2) begin
            pop = 1'b1;
            if (chip_index == 10'(LAST_CHIP) && !head_last) begin
              drop_packet = 1'b1;
              frame_error_next = 1'b1;
              state_next = DISCARD;
            end else begin
              write_chip = 1'b1;
              if (head_last) begin
                complete_slot = 1'b1;
                state_next = HEADER;
              end
            end
          end
        end
        default: begin
          pop = 1'b1;
          if (head_last) begin
            state_next = HEADER;
          end
        end
      endcase
    end
  end

  always_comb begin
    region_busy_next = region_busy & ~region_release;
    if (take_header) begin
      region_busy_next[free_region] = 1'b1;
    end
    if (drop_packet) begin
      region_busy_next[current_region] = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HEADER;
      region_busy <= '0;
      current_region <= 1'b0;
      current_slot <= '0;
      chip_index <= '0;
      frame_error <= 1'b0;
    end else begin
      state <= state_next;
      region_busy <= region_busy_next;
      frame_error <= frame_error_next;
      if (take_header) begin
        current_region <= free_region;
        current_slot <= head_data[7:0];
        chip_index <= 10'd1;
      end else if (write_chip) begin
        chip_index <= chip_index + 10'd1;
      end
    end
  end

  // chip buffer write, registered for phase 3
  logic [10:0] write_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      chip_write <= 1'b0;
      chip_write_address <= '0;
    end else begin
      chip_write <= write_chip;
      if (take_header) begin
        write_address <= free_region ? 11'(REGION_BASE_1) : 11'd0;
      end else if (write_chip) begin
        write_address <= write_address + 11'd1;
        chip_write_address <= write_address;
      end
    end
  end

  logic write_data_clk;

  clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_chip),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    chip_write_data <= head_data;
  end

  // queue of complete slots
  logic [1:0] queue_count;
  logic       queue_region [2];
  logic [7:0] queue_number [2];

  assign slot_valid = queue_count != 2'd0;
  assign slot_region = queue_region[0];
  assign slot_number = queue_number[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_region <= '{default: 1'b0};
      queue_number <= '{default: 8'd0};
    end else begin
      if (slot_pop) begin
        queue_region[0] <= queue_region[1];
        queue_number[0] <= queue_number[1];
      end
      if (complete_slot) begin
        if (queue_count == 2'd0 || (queue_count == 2'd1 && slot_pop)) begin
          queue_region[0] <= current_region;
          queue_number[0] <= current_slot;
        end else begin
          queue_region[1] <= current_region;
          queue_number[1] <= current_slot;
        end
      end
      queue_count <= queue_count + 2'(complete_slot) - 2'(slot_pop);
    end
  end

  // Ready is registered. It waits for CONTROL after a reset and leaves room
  // for the beat that may be accepted in this cycle. The beats of a packet are
  // counted at the port, so that ready also stays low while the next beat may
  // start a packet and no region is free.
  logic [9:0] port_count;
  logic [9:0] port_count_next;
  logic       header_possible;
  logic       ready_next;

  assign port_count_next = !port_valid ? port_count : port_last ? 10'd0 : port_count + 10'd1;
  assign header_possible = port_count_next == 10'd0 || (smp_ready && port_count_next == 10'(LAST_CHIP));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_count <= '0;
    end else begin
      port_count <= port_count_next;
    end
  end

  assign ready_next = config_valid
                      && 4'(count_next) + 4'(smp_ready) + 4'd1 <= 4'(DEPTH)
                      && !(region_busy_next == 2'b11 && header_possible);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_ready <= 1'b0;
    end else begin
      smp_ready <= ready_next;
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) slot_pop |-> slot_valid);
  assert property (@(posedge clk) disable iff (!rst_n) !(complete_slot && queue_count == 2'd2 && !slot_pop));
  assert property (@(posedge clk) disable iff (!rst_n) (region_release & ~region_busy) == 2'b00);
  assert property (@(posedge clk) disable iff (!rst_n) chip_write |-> chip_phase == 2'd3);
  assert property (@(posedge clk) disable iff (!rst_n) !(port_valid && count == 3'(DEPTH) && !pop));

endmodule
