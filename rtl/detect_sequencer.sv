// Detection schedule and hub of the detector core. The sequencer pairs the
// oldest complete sample slot with the oldest descriptor, then walks the slot
// through its phases (b copy, matched filter, the three Cholesky block rows with
// their inverses and the blocks below them, the bias products, forward and back
// substitution and the drain of d) and sends one lane command a cycle. Every
// lane path has a fixed latency, so each result is met at the hub by a tag that
// travels down a delay line of the same length. The hub holds two vector banks
// of 32 entries with valid bits, the end of the partial-sum path and the ports
// to the chip buffer and the correlation store.

module detect_sequencer
  import lazarette_jd_pkg::*;
  import detector_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // configuration and status
  input  logic               enable,
  input  logic               config_valid,
  output logic               busy,
  output logic               slot_done,
  output logic [7:0]         slot_done_number,
  output logic               pair_drop,
  output logic               pivot_floor,

  // sample intake
  input  logic               slot_valid,
  input  logic               slot_region,
  input  logic [7:0]         slot_number,
  output logic               slot_pop,
  output logic [1:0]         region_release,
  input  logic [1:0]         chip_phase,

  // chip buffer port, used in chip phases 0 to 2
  output logic               chip_request,
  output logic               chip_write_enable,
  output logic [10:0]        chip_address,
  output logic [63:0]        chip_write_data,
  input  logic [63:0]        chip_read_data,

  // correlation builder
  input  logic               descriptor_valid,
  input  logic [7:0]         descriptor_slot,
  input  logic [15:0]        code_mask,
  input  logic [3:0]         modulation,
  input  logic [4:0]         norm_shift,
  input  logic [15:0]        noise_load,
  input  logic               b_ready,
  input  logic               r0_ready,
  input  logic               r1_ready,
  input  logic [3:0]         core_owns,
  output logic               b_copied,
  output logic               correlation_release,

  // correlation store port, macro i while core_owns[i]
  output logic [3:0]         corr_enable,
  output logic               corr_write,
  output logic [1:0]         corr_half_enable,
  output logic [8:0]         corr_address,
  output logic [63:0]        corr_write_data,
  input  logic [63:0]        corr_read_data [4],

  // lane array
  output logic               lane_active,
  output factor_access_t     access_command,
  output lane_command_t      compute_command,
  output logic [31:0]        broadcast,
  output lane_distribution_t distribution,
  input  logic [63:0]        collect_data,
  input  logic signed [39:0] sum_real,
  input  logic signed [39:0] sum_imag,

  // pivot unit
  input  logic               reciprocal_valid,
  input  logic [15:0]        reciprocal,
  input  logic               floor_seen,

  // bias removal
  output logic               slot_header_valid,
  output logic [7:0]         header_slot,
  output logic [15:0]        header_code_mask,
  output logic [3:0]         header_modulation,
  output logic [15:0]        header_noise_load,
  output logic               header_pivot_floor,
  output logic               gram_valid,
  output logic [4:0]         gram_channel,
  output logic [39:0]        gram_value,
  output logic               estimate_valid,
  input  logic               estimate_ready,
  output logic [31:0]        estimate_data,
  output logic [4:0]         estimate_channel,
  output logic               estimate_last
);

  // factor-store bases
  localparam logic [8:0] BASE_LAMBDA0 = 9'd0;
  localparam logic [8:0] BASE_L10 = 9'd96;
  localparam logic [8:0] BASE_LAMBDA1 = 9'd192;
  localparam logic [8:0] BASE_L21 = 9'd288;
  localparam logic [8:0] BASE_LAMBDA2 = 9'd384;
  localparam logic [8:0] BASE_R1 = 9'd384;

  // correlation macros
  localparam logic [1:0] MACRO_C0 = 2'd0;
  localparam logic [1:0] MACRO_C1 = 2'd1;
  localparam logic [1:0] MACRO_C2 = 2'd2;
  localparam logic [1:0] MACRO_C3 = 2'd3;

  // phases of a slot
  typedef enum logic [4:0] {
    PHASE_IDLE,
    PHASE_PAIR,
    PHASE_WAIT_B,
    PHASE_COPY_B,
    PHASE_MATCH,
    PHASE_WAIT_R0,
    PHASE_CHOLESKY,
    PHASE_WAIT_R1,
    PHASE_COPY_R1,
    PHASE_OFF,
    PHASE_BIAS,
    PHASE_FORWARD,
    PHASE_BACK,
    PHASE_DRAIN,
    PHASE_EMPTY
  } phase_t;

  // steps inside a phase
  typedef enum logic [3:0] {
    STEP_FETCH,
    STEP_LOAD,
    STEP_LOOP,
    STEP_POST,
    STEP_SUM,
    STEP_SUM_WAIT,
    STEP_WRITE,
    STEP_SECOND,
    STEP_SECOND_POST,
    STEP_WAIT
  } step_t;

  // product loops
  typedef enum logic [3:0] {
    LOOP_MATCH,
    LOOP_CHOLESKY,
    LOOP_LAMBDA,
    LOOP_FETCH_ROW,
    LOOP_FETCH_COLUMN,
    LOOP_OFF,
    LOOP_N,
    LOOP_M1,
    LOOP_FORWARD_SUB,
    LOOP_FORWARD_INVERSE,
    LOOP_BACK_SUB,
    LOOP_BACK_INVERSE
  } loop_t;

  // partial-sum outputs
  typedef enum logic [1:0] {
    OUT_LAMBDA,
    OUT_W,
    OUT_D,
    OUT_GRAM
  } output_t;

  // destinations of collected words and chip reads
  typedef enum logic [3:0] {
    ROUTE_X_ENTRY,
    ROUTE_X_PAIR,
    ROUTE_CHIP,
    ROUTE_X_CHIP,
    ROUTE_X_C0,
    ROUTE_INIT,
    ROUTE_ESTIMATE,
    ROUTE_BROADCAST,
    ROUTE_X_SPLIT
  } route_t;

  // ------------------------------------------------------------ slot state

  phase_t      phase;
  step_t       step;
  logic        region;
  logic [7:0]  slot;
  logic [15:0] slot_code_mask;
  logic [3:0]  slot_modulation;
  logic [4:0]  shift;
  logic [15:0] slot_noise_load;
  logic        slot_floor;
  logic [1:0]  block;
  logic        field;
  logic [5:0]  index;
  logic [4:0]  symbol;
  logic [9:0]  post;
  logic [9:0]  count;
  logic [1:0]  pair_wait;

  logic [10:0] region_base;
  logic [10:0] field_base;

  assign region_base = region ? 11'(REGION_BASE_1) : 11'd0;
  assign field_base = region_base + (field ? 11'(FIELD_CHIPS) : 11'd0);

  // slot numbers: a is older than b when (b - a) mod 256 is 1 to 127
  logic [7:0] slot_distance;
  logic       descriptor_older;

  assign slot_distance = slot_number - descriptor_slot;
  assign descriptor_older = (slot_distance >= 8'd1) && (slot_distance <= 8'd127);

  // ------------------------------------------------------------ vector banks

  logic [31:0] vector_bank [2][32];
  logic [31:0] vector_valid [2];

  // ------------------------------------------------------------ loop state

  loop_t       loop_kind;
  logic        loop_busy;
  logic [5:0]  loop_x;
  logic [1:0]  loop_g;
  logic [5:0]  loop_first;
  logic [5:0]  loop_last;
  logic        loop_down;
  logic [5:0]  lag_x;
  logic [1:0]  lag_g;
  logic        lag_busy;
  logic [3:0]  lag_count;
  logic        loop_bank;
  logic        loop_done;

  // column of the Cholesky, row of the inverse, and their block row
  logic [4:0]  column;
  logic [1:0]  column_group;
  logic [3:0]  column_slot;
  logic [5:0]  above_count;
  logic [8:0]  base_lower;
  logic [8:0]  base_above;
  logic [15:0] column_reciprocal;

  assign column = index[4:0];
  assign column_group = column >= 5'd24 ? 2'd2 : column >= 5'd12 ? 2'd1 : 2'd0;
  assign column_slot = 4'(column - 5'(12) * 5'(column_group));
  assign above_count = (block == 2'd0) ? 6'd0 : 6'd32;
  assign base_lower = (block == 2'd0) ? BASE_LAMBDA0 : (block == 2'd1) ? BASE_LAMBDA1 : BASE_LAMBDA2;
  assign base_above = (block == 2'd1) ? BASE_L10 : BASE_L21;

  function automatic logic [1:0] group_of(input logic [5:0] row);
    return row >= 6'd24 ? 2'd2 : row >= 6'd12 ? 2'd1 : 2'd0;
  endfunction

  function automatic logic [3:0] slot_of(input logic [5:0] row);
    return 4'(row - 6'(12) * 6'(group_of(row)));
  endfunction

  // group range of one step of a loop
  logic [1:0] group_low;
  logic [1:0] group_high;

  function automatic logic [1:0] loop_group_low(input loop_t kind, input logic [5:0] x, input logic [1:0] pivot_group);
    case (kind)
      LOOP_CHOLESKY: return pivot_group;
      LOOP_LAMBDA,
      LOOP_M1,
      LOOP_FORWARD_INVERSE,
      LOOP_BACK_INVERSE: return group_of(x);
      default: return 2'd0;
    endcase
  endfunction

  function automatic logic [1:0] loop_group_high(input loop_t kind, input logic [5:0] last_row);
    case (kind)
      LOOP_LAMBDA: return group_of(last_row);
      LOOP_FETCH_ROW,
      LOOP_FETCH_COLUMN: return 2'd0;
      default: return 2'd2;
    endcase
  endfunction

  assign group_low = loop_group_low(loop_kind, loop_x, column_group);
  assign group_high = loop_group_high(loop_kind, index - 6'd1);

  // ------------------------------------------------------------ issue

  factor_access_t issue_access;
  lane_command_t  issue;
  logic          issue_stall;
  logic          issue_broadcast;
  logic          issue_broadcast_bank;
  logic [4:0]    issue_broadcast_index;
  logic          issue_consume;
  logic          issue_collect;
  route_t        issue_collect_route;
  logic          issue_collect_bank;
  logic [4:0]    issue_collect_index;
  logic [10:0]   issue_collect_address;
  logic          issue_sum;
  logic          issue_sum_first;
  logic          issue_sum_last;
  output_t       issue_sum_kind;
  logic [4:0]    issue_sum_index;

  // factor-store writes fed through the distribution, issued three cycles after it
  logic          pending_write [2];
  logic [8:0]    pending_address [2];
  logic [3:0]    pending_slot [2];
  logic          pending_other [2];
  logic [8:0]    pending_other_address [2];
  logic [3:0]    pending_other_slot [2];

  // substitution: product order, post engine, y loader and vector mover
  logic [1:0]  part;
  logic        load_busy;
  logic        load_ready;
  logic        load_field;
  logic [4:0]  load_symbol;
  logic        load_end;
  logic [3:0]  load_wait;
  logic [2:0]  q_hold;

  typedef enum logic [2:0] {
    MOVER_IDLE,
    MOVER_WAIT,
    MOVER_DISTRIBUTE,
    MOVER_LOAD,
    MOVER_LOADED
  } mover_t;

  typedef enum logic [1:0] {
    JOB_Z,
    JOB_W,
    JOB_D
  } job_t;

  mover_t      mover_state;
  job_t        mover_job;
  logic        mover_bank;
  logic [4:0]  mover_symbol;
  logic [4:0]  mover_count;
  logic        mover_distribute;
  logic        job_valid [2];
  job_t        job_kind [2];
  logic        job_bank [2];
  logic [4:0]  job_symbol [2];
  logic        job_push;
  job_t        job_push_kind;
  logic        job_push_bank;
  logic [4:0]  job_push_symbol;
  logic [1:0]  w_ready;
  logic [1:0]  p1_ready;
  logic        n_post_busy;
  logic [9:0]  n_post;
  logic        off_post_busy;
  logic [9:0]  off_post;
  logic [4:0]  off_post_column;
  logic        chol_post_busy;
  logic [9:0]  chol_post;
  logic        init_done;
  logic [1:0]  init_count;
  logic        lambda_write_ready;
  logic        sub_post_busy;
  logic [9:0]  sub_post;
  logic        sub_post_second;
  logic        sub_post_bank;
  logic [10:0] sub_post_base;

  // matched-filter broadcast: chip x of the symbol sits in bank 0 at x mod 32
  logic [4:0] match_entry;

  assign match_entry = loop_x[4:0];

  // loop step of the access side, and of the lagging compute side
  logic [5:0] x_for_access;
  logic [1:0] g_for_access;
  logic [5:0] x_for_compute;
  logic [1:0] g_for_compute;
  logic       access_valid;
  logic       compute_valid;

  always_comb begin
    issue = '0;
    issue_access = '0;
    issue_stall = 1'b0;
    issue_broadcast = 1'b0;
    issue_broadcast_bank = 1'b0;
    issue_broadcast_index = '0;
    issue_consume = 1'b0;
    issue_collect = 1'b0;
    issue_collect_route = ROUTE_X_ENTRY;
    issue_collect_bank = 1'b0;
    issue_collect_index = '0;
    issue_collect_address = '0;
    issue_sum = 1'b0;
    issue_sum_first = 1'b0;
    issue_sum_last = 1'b0;
    issue_sum_kind = OUT_LAMBDA;
    issue_sum_index = '0;

    x_for_access = loop_x;
    g_for_access = loop_g;
    x_for_compute = loop_x;
    g_for_compute = loop_g;
    access_valid = loop_busy;
    compute_valid = loop_busy;
    if (loop_kind == LOOP_CHOLESKY) begin
      x_for_compute = lag_x;
      g_for_compute = lag_g;
      compute_valid = lag_busy;
    end

    issue.row_low = 6'd0;
    issue.row_high = 6'd32;

    // access side of the product loops
    if (access_valid) begin
      issue_access.read = 1'b1;
      case (loop_kind)
        LOOP_MATCH: begin
          issue_access.address = 9'(6'd62 * 6'(g_for_access)) + 9'(x_for_access);
          issue_stall = !vector_valid[0][match_entry];
        end
        LOOP_CHOLESKY: begin
          if (x_for_access < above_count) begin
            issue_access.address = base_above + 9'(32 * g_for_access) + 9'(x_for_access);
          end else begin
            issue_access.address = base_lower + 9'(32 * g_for_access) + 9'(x_for_access - above_count);
          end
          if (g_for_access == column_group) begin
            issue.collect_read = 1'b1;
            issue.collect_slot = column_slot;
            issue_collect = 1'b1;
            issue_collect_route = ROUTE_BROADCAST;
          end
        end
        LOOP_LAMBDA: begin
          issue_access.address = base_lower + 9'(32 * g_for_access) + 9'(x_for_access);
          issue_stall = chol_post_busy && ((chol_post >= 10'd11 && chol_post <= 10'd13)
                                           || (chol_post >= 10'd17 && chol_post <= 10'd19));
        end
        LOOP_FETCH_ROW: begin
          issue_access.address = base_lower + 9'(32 * column_group) + 9'(x_for_access);
          issue.collect_read = 1'b1;
          issue.collect_next = 1'b1;
          issue.collect_slot = column_slot;
          issue_collect = 1'b1;
          issue_collect_route = ROUTE_X_SPLIT;
          issue_collect_index = 5'(x_for_access);
          issue_stall = off_post_busy && off_post >= 10'd6 && off_post <= 10'd8;
        end
        LOOP_FETCH_COLUMN: begin
          issue_access.address = BASE_LAMBDA2 + 9'(32 * group_of(x_for_access)) + 9'(column);
          issue.collect_read = 1'b1;
          issue.collect_slot = slot_of(x_for_access);
          issue_collect = 1'b1;
          issue_collect_index = 5'(x_for_access);
        end
        LOOP_OFF: begin
          issue_access.address = BASE_R1 + 9'(32 * g_for_access) + 9'(x_for_access);
          issue_stall = !vector_valid[loop_bank][x_for_access[4:0]]
                        || (off_post_busy && off_post >= 10'd6 && off_post <= 10'd8);
        end
        LOOP_N: begin
          issue_access.address = BASE_L21 + 9'(32 * g_for_access) + 9'(x_for_access);
          issue_stall = !vector_valid[0][x_for_access[4:0]];
        end
        LOOP_M1: begin
          issue_access.address = BASE_LAMBDA2 + 9'(32 * g_for_access) + 9'(x_for_access);
          issue_stall = !vector_valid[1][x_for_access[4:0]];
        end
        LOOP_FORWARD_SUB: begin
          issue_access.address = (symbol == 5'd1 ? BASE_L10 : BASE_L21) + 9'(32 * g_for_access) + 9'(x_for_access);
          issue_stall = !vector_valid[loop_bank][x_for_access[4:0]];
        end
        LOOP_BACK_SUB: begin
          issue_access.address = (symbol == 5'd0 ? BASE_L10 : BASE_L21) + 9'(32 * g_for_access) + 9'(x_for_access);
        end
        default: begin
          issue_access.address = (symbol == 5'd0 ? BASE_LAMBDA0 : symbol == 5'd1 ? BASE_LAMBDA1 : BASE_LAMBDA2)
                          + 9'(32 * g_for_access) + 9'(x_for_access);
          if (loop_kind == LOOP_FORWARD_INVERSE) begin
            issue_stall = !vector_valid[loop_bank][x_for_access[4:0]];
          end
        end
      endcase
    end

    // compute side of the product loops
    if (compute_valid && loop_kind != LOOP_FETCH_ROW && loop_kind != LOOP_FETCH_COLUMN) begin
      issue.mac = 1'b1;
      issue.group = g_for_compute;
      issue.acc = g_for_compute;
      case (loop_kind)
        LOOP_MATCH: begin
          issue.own = OWN_FACTOR;
          issue.conj_own = 1'b1;
          issue.other = OTHER_BROADCAST;
          issue.start = (x_for_compute == 6'd0);
          issue_broadcast = 1'b1;
          issue_broadcast_bank = 1'b0;
          issue_broadcast_index = match_entry;
          issue_consume = (g_for_compute == 2'd2);
        end
        LOOP_CHOLESKY: begin
          issue.own = OWN_DELAYED;
          issue.other = OTHER_BROADCAST;
          issue.conj_other = 1'b1;
          issue.subtract = 1'b1;
          issue.row_low = 6'(column);
          if (x_for_compute >= above_count && g_for_compute == column_group) begin
            issue.latch = 1'b1;
            issue.latch_row = 5'(x_for_compute - above_count);
            issue.bank = 1'b1;
          end
        end
        LOOP_LAMBDA: begin
          issue.own = OWN_FACTOR;
          issue.other = OTHER_VECTOR;
          issue.bank = 1'b1;
          issue.to_sum = 1'b1;
          issue.row_low = x_for_compute;
          issue.row_high = 6'(column);
          issue_sum = 1'b1;
          issue_sum_first = (g_for_compute == group_low);
          issue_sum_last = (g_for_compute == group_high);
          issue_sum_kind = OUT_LAMBDA;
          issue_sum_index = 5'(x_for_compute);
        end
        LOOP_OFF: begin
          issue.own = OWN_FACTOR;
          issue.other = OTHER_BROADCAST;
          issue.conj_other = 1'b1;
          issue.start = (x_for_compute == 6'd0);
          issue_broadcast = 1'b1;
          issue_broadcast_bank = loop_bank;
          issue_broadcast_index = 5'(x_for_compute);
        end
        LOOP_N: begin
          issue.own = OWN_FACTOR;
          issue.other = OTHER_BROADCAST;
          issue.start = (x_for_compute == 6'(column));
          issue_broadcast = 1'b1;
          issue_broadcast_index = 5'(x_for_compute);
        end
        LOOP_M1: begin
          issue.own = OWN_FACTOR;
          issue.other = OTHER_BROADCAST;
          issue.start = (x_for_compute == 6'd0);
          issue_broadcast = 1'b1;
          issue_broadcast_bank = 1'b1;
          issue_broadcast_index = 5'(x_for_compute);
        end
        LOOP_FORWARD_SUB: begin
          issue.own = OWN_FACTOR;
          issue.other = OTHER_BROADCAST;
          issue.subtract = 1'b1;
          issue.start = (x_for_compute == 6'd0);
          issue.init = 1'b1;
          issue_broadcast = 1'b1;
          issue_broadcast_bank = loop_bank;
          issue_broadcast_index = 5'(x_for_compute);
        end
        LOOP_FORWARD_INVERSE: begin
          issue.own = OWN_FACTOR;
          issue.other = OTHER_BROADCAST;
          issue.start = (x_for_compute == 6'd0);
          issue_broadcast = 1'b1;
          issue_broadcast_bank = loop_bank;
          issue_broadcast_index = 5'(x_for_compute);
        end
        LOOP_BACK_SUB: begin
          issue.own = OWN_FACTOR;
          issue.conj_own = 1'b1;
          issue.other = OTHER_VECTOR;
          issue.bank = loop_bank;
          issue.subtract = 1'b1;
          issue.to_sum = 1'b1;
          issue_sum = 1'b1;
          issue_sum_first = (g_for_compute == 2'd0);
          issue_sum_last = (g_for_compute == 2'd2);
          issue_sum_kind = OUT_W;
          issue_sum_index = 5'(x_for_compute);
        end
        default: begin
          issue.own = OWN_FACTOR;
          issue.conj_own = 1'b1;
          issue.other = OTHER_VECTOR;
          issue.bank = loop_bank;
          issue.to_sum = 1'b1;
          issue.row_low = x_for_compute;
          issue_sum = 1'b1;
          issue_sum_first = (g_for_compute == group_of(x_for_compute));
          issue_sum_last = (g_for_compute == 2'd2);
          issue_sum_kind = OUT_D;
          issue_sum_index = 5'(x_for_compute);
        end
      endcase
    end

    if (issue_stall) begin
      issue = '0;
      issue_access = '0;
      issue.row_high = 6'd32;
      issue_broadcast = 1'b0;
      issue_consume = 1'b0;
      issue_collect = 1'b0;
      issue_sum = 1'b0;
    end

    // Cholesky: initial accumulators, R0 times 2**14
    if (phase == PHASE_CHOLESKY && step == STEP_LOAD && q_done && !init_done && count < 10'd3) begin
      issue.mac = 1'b1;
      issue.plain = 1'b1;
      issue.start = 1'b1;
      issue.init = 1'b1;
      issue.group = 2'(count);
      issue.acc = 2'(count);
    end
    if (phase == PHASE_CHOLESKY && (step == STEP_WRITE || step == STEP_WAIT) && init_count != 2'd3 && column != 5'd31) begin
      issue.mac = 1'b1;
      issue.plain = 1'b1;
      issue.start = 1'b1;
      issue.init = 1'b1;
      issue.group = init_count;
      issue.acc = init_count;
    end

    // forward substitution of symbol 0: v is y alone
    if (phase == PHASE_FORWARD && step == STEP_LOOP && symbol == 5'd0 && !part[1] && count < 10'd3) begin
      issue.mac = 1'b1;
      issue.plain = 1'b1;
      issue.start = 1'b1;
      issue.init = 1'b1;
      issue.group = 2'(count);
      issue.acc = 2'(count);
    end

    // matched filter: y of the previous symbol goes to the chip buffer
    if (match_post_busy) begin
      if (match_post >= 10'd3 && match_post <= 10'd5) begin
        issue.transfer = 1'b1;
        issue.transfer_acc = 2'(match_post - 10'd3);
        issue.transfer_group = 2'(match_post - 10'd3);
        issue.transfer_shift = shift + 5'd2;
        issue.transfer_target = TARGET_VECTOR;
        issue.transfer_bank = 1'b0;
      end
      if (match_post >= 10'd7 && match_post <= 10'd37 && match_post[0]) begin
        issue.collect = 1'b1;
        issue.collect_pair = 4'(10'(match_post - 10'd7) >> 1);
        issue.collect_bank = 1'b0;
        issue_collect = 1'b1;
        issue_collect_route = ROUTE_CHIP;
        issue_collect_address = match_post_base + 11'(10'(match_post - 10'd7) >> 1);
      end
    end

    // timed work after a loop
    if (step == STEP_POST) begin
      case (phase)
        default: begin
        end
      endcase
    end

    if (step == STEP_SECOND_POST) begin
      case (phase)
        PHASE_BIAS: begin
          if (post >= 10'd3 && post <= 10'd5) begin
            issue.transfer = 1'b1;
            issue.transfer_acc = 2'(post - 10'd3);
            issue.transfer_group = 2'(post - 10'd3);
            issue.transfer_shift = 5'd9;
            issue.transfer_target = TARGET_VECTOR;
            issue.transfer_bank = 1'b1;
          end
          if (post >= 10'd7 && post <= 10'd12) begin
            issue.mac = 1'b1;
            issue.to_sum = 1'b1;
            issue.other = OTHER_SELF;
            issue.conj_other = 1'b1;
            issue_sum = 1'b1;
            issue_sum_first = (post == 10'd7);
            issue_sum_last = (post == 10'd12);
            issue_sum_kind = OUT_GRAM;
            issue_sum_index = 5'(column);
            if (post <= 10'd9) begin
              issue.own = OWN_VECTOR;
              issue.bank = 1'b1;
              issue.group = 2'(post - 10'd7);
            end else begin
              issue.own = OWN_FACTOR;
              issue.group = 2'(post - 10'd10);
              issue_access.read = 1'b1;
              issue_access.address = BASE_LAMBDA2 + 9'(6'(post - 10'd10) << 5) + 9'(column);
            end
          end
        end
        default: begin
        end
      endcase
    end

    // Cholesky: pivot, g times the rounded accumulators, column writes
    if (chol_post_busy) begin
          if (chol_post == 10'd3) begin
            issue.pivot = 1'b1;
            issue.pivot_row = column;
          end
          if (chol_post >= 10'd3 && chol_post <= 10'd5) begin
            issue.transfer = 1'b1;
            issue.transfer_acc = 2'(chol_post - 10'd3);
            issue.transfer_group = 2'(chol_post - 10'd3);
            issue.transfer_shift = 5'd14;
            issue.transfer_target = TARGET_VECTOR;
            issue.transfer_bank = 1'b0;
          end
          if (chol_post >= 10'd11 && chol_post <= 10'd13) begin
            issue.mac = 1'b1;
            issue.own = OWN_VECTOR;
            issue.bank = 1'b0;
            issue.other = OTHER_PIVOT;
            issue.group = 2'(chol_post - 10'd11);
            issue.acc = 2'(chol_post - 10'd11);
            issue.start = 1'b1;
          end
          if (chol_post >= 10'd14 && chol_post <= 10'd16) begin
            issue.transfer = 1'b1;
            issue.transfer_acc = 2'(chol_post - 10'd14);
            issue.transfer_group = 2'(chol_post - 10'd14);
            issue.transfer_shift = 5'd10;
            issue.transfer_target = TARGET_WRITE;
            issue.transfer_row_low = 6'(column);
          end
          if (chol_post >= 10'd17 && chol_post <= 10'd19) begin
            issue_access.write = 1'b1;
            issue_access.address = base_lower + 9'(6'(chol_post - 10'd17) << 5) + 9'(column);
            issue_access.slots = '1;
          end
    end

    // blocks below the diagonal: one column of L10 or L21 into the factor store
    if (off_post_busy) begin
      if (off_post >= 10'd3 && off_post <= 10'd5) begin
        issue.transfer = 1'b1;
        issue.transfer_acc = 2'(off_post - 10'd3);
        issue.transfer_group = 2'(off_post - 10'd3);
        issue.transfer_shift = 5'd9;
        issue.transfer_target = TARGET_WRITE;
      end
      if (off_post >= 10'd6 && off_post <= 10'd8) begin
        issue_access.write = 1'b1;
        issue_access.address = (block == 2'd0 ? BASE_L10 : BASE_L21) + 9'(6'(off_post - 10'd6) << 5) + 9'(off_post_column);
        issue_access.slots = '1;
      end
    end

    // bias: the column of N goes to C0 and to bank 1 under the M1 product
    if (n_post_busy) begin
      if (n_post >= 10'd3 && n_post <= 10'd5) begin
        issue.transfer = 1'b1;
        issue.transfer_acc = 2'(n_post - 10'd3);
        issue.transfer_group = 2'(n_post - 10'd3);
        issue.transfer_shift = 5'd14;
        issue.transfer_target = TARGET_VECTOR;
        issue.transfer_bank = 1'b0;
      end
      if (n_post >= 10'd8 && n_post <= 10'd38 && n_post[0] == 1'b0) begin
        issue.collect = 1'b1;
        issue.collect_pair = 4'(10'(n_post - 10'd8) >> 1);
        issue.collect_bank = 1'b0;
        issue_collect = 1'b1;
        issue_collect_route = ROUTE_X_C0;
        issue_collect_bank = 1'b1;
        issue_collect_index = 5'(n_post - 10'd8);
      end
    end

    // substitution: y, w and z of the previous product
    if (sub_post_busy) begin
      if (sub_post >= 10'd3 && sub_post <= 10'd5) begin
        issue.transfer = 1'b1;
        issue.transfer_acc = 2'(sub_post - 10'd3);
        issue.transfer_group = 2'(sub_post - 10'd3);
        issue.transfer_shift = sub_post_second ? 5'd9 : 5'd14;
        issue.transfer_target = TARGET_VECTOR;
        issue.transfer_bank = sub_post_bank;
      end
      if (!sub_post_second && sub_post >= 10'd7 && sub_post <= 10'd22) begin
        issue.collect = 1'b1;
        issue.collect_pair = 4'(sub_post - 10'd7);
        issue.collect_bank = sub_post_bank;
        issue_collect = 1'b1;
        issue_collect_route = ROUTE_X_PAIR;
        issue_collect_bank = sub_post_bank;
        issue_collect_index = {4'(sub_post - 10'd7), 1'b0};
      end
      if (sub_post_second && sub_post >= 10'd7 && sub_post <= 10'd37 && sub_post[0]) begin
        issue.collect = 1'b1;
        issue.collect_pair = 4'(10'(sub_post - 10'd7) >> 1);
        issue.collect_bank = sub_post_bank;
        issue_collect = 1'b1;
        issue_collect_route = ROUTE_X_CHIP;
        issue_collect_bank = sub_post_bank;
        issue_collect_index = {4'(10'(sub_post - 10'd7) >> 1), 1'b0};
        issue_collect_address = sub_post_base + 11'(10'(sub_post - 10'd7) >> 1);
      end
    end

    // factor writes whose data goes through the distribution
    if (pending_write[1]) begin
      issue_access.write = 1'b1;
      issue_access.address = pending_address[1];
      issue_access.slots = 12'(1) << pending_slot[1];
    end
    if (pending_other[1]) begin
      issue_access.write_other = 1'b1;
      issue_access.address_other = pending_other_address[1];
      issue_access.slot_other = pending_other_slot[1];
    end
  end

  // ------------------------------------------------------------ loop engine

  function automatic logic [5:0] loop_step(input logic [5:0] x, input logic down);
    return down ? x - 6'd1 : x + 6'd1;
  endfunction

  logic loop_advance;
  logic loop_end;
  logic lag_end;

  assign loop_advance = loop_busy && !issue_stall;
  assign loop_end = loop_advance && (loop_g >= group_high) && (loop_x == loop_last);
  assign lag_end = lag_busy && (lag_g >= group_high) && (lag_x == loop_last);

  // the last compute step of the loop is issued in this cycle
  assign loop_done = (loop_kind == LOOP_CHOLESKY) ? lag_end : loop_end;

  // ------------------------------------------------------------ chip buffer port

  // Reads go out only when the next cycle is not phase 3, writes first. Two
  // queue entries are enough, because words are pushed at most every other
  // cycle and only one cycle in four holds a pop back (chip_queue_room).
  logic        chip_slot_free;
  logic [63:0] chip_queue_data [2];
  logic [10:0] chip_queue_address [2];
  logic        chip_queue_head;
  logic [1:0]  chip_queue_count;
  logic        chip_queue_push;
  logic [63:0] chip_queue_push_data;
  logic [10:0] chip_queue_push_address;
  logic        chip_queue_pop;

  logic        reader_want;
  logic [10:0] reader_address;
  route_t      reader_route;
  logic [4:0]  reader_index;
  logic        reader_grant;

  assign chip_slot_free = (chip_phase != 2'd2);
  assign chip_queue_pop = chip_slot_free && (chip_queue_count != 2'd0);
  assign reader_grant = chip_slot_free && (chip_queue_count == 2'd0) && reader_want;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_request <= 1'b0;
      chip_write_enable <= 1'b0;
      chip_queue_head <= '0;
      chip_queue_count <= '0;
    end else begin
      chip_request <= chip_queue_pop || reader_grant;
      chip_write_enable <= chip_queue_pop;
      if (chip_queue_pop) begin
        chip_queue_head <= !chip_queue_head;
      end
      chip_queue_count <= chip_queue_count + 2'(chip_queue_push) - 2'(chip_queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (chip_queue_pop) begin
      chip_address <= chip_queue_address[chip_queue_head];
      chip_write_data <= chip_queue_data[chip_queue_head];
    end else begin
      chip_address <= reader_address;
    end
    if (chip_queue_push) begin
      chip_queue_data[chip_queue_head ^ chip_queue_count[0]] <= chip_queue_push_data;
      chip_queue_address[chip_queue_head ^ chip_queue_count[0]] <= chip_queue_push_address;
    end
  end

  // chip reads in flight
  logic       chip_tag_valid [4];
  route_t     chip_tag_route [4];
  logic [4:0] chip_tag_index [4];
  logic [63:0] chip_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        chip_tag_valid[i] <= 1'b0;
      end
    end else begin
      chip_tag_valid[0] <= reader_grant;
      for (int i = 1; i < 4; i++) begin
        chip_tag_valid[i] <= chip_tag_valid[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    chip_tag_route[0] <= reader_route;
    chip_tag_index[0] <= reader_index;
    for (int i = 1; i < 4; i++) begin
      chip_tag_route[i] <= chip_tag_route[i - 1];
      chip_tag_index[i] <= chip_tag_index[i - 1];
    end
    chip_data <= chip_read_data;
  end

  // reader position within its sequence
  logic [9:0] reader_count;
  logic       reader_active;

  // ------------------------------------------------------------ correlation port

  logic        corr_tag_valid [4];
  logic [9:0]  corr_tag_word [4];
  logic [1:0]  corr_tag_macro [4];
  logic [63:0] corr_data;
  logic        corr_want;
  logic [1:0]  corr_macro;
  logic [8:0]  corr_word;
  logic [10:0] corr_count;
  logic [10:0] corr_total;
  logic        corr_active;

  // C0 writes of N, two entries a collected pair
  logic        n_write_pending;
  logic [31:0] n_write_value;
  logic [8:0]  n_write_address;

  logic        corr_write_now;
  logic [8:0]  corr_write_address_now;
  logic [31:0] corr_write_value_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_enable <= '0;
      corr_write <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        corr_tag_valid[i] <= 1'b0;
      end
    end else begin
      corr_enable <= '0;
      corr_write <= 1'b0;
      if (corr_write_now) begin
        corr_enable[MACRO_C0] <= 1'b1;
        corr_write <= 1'b1;
      end else if (corr_want) begin
        corr_enable[corr_macro] <= 1'b1;
      end
      corr_tag_valid[0] <= corr_want && !corr_write_now;
      for (int i = 1; i < 4; i++) begin
        corr_tag_valid[i] <= corr_tag_valid[i - 1];
      end
    end
  end

  // one entry goes to both halves of the word, the half enables pick one
  logic [31:0] corr_write_word;

  assign corr_write_data = {corr_write_word, corr_write_word};

  always_ff @(posedge clk) begin
    if (corr_write_now) begin
      corr_address <= corr_write_address_now;
      corr_half_enable <= column[0] ? 2'b10 : 2'b01;
      corr_write_word <= corr_write_value_now;
    end else begin
      corr_address <= corr_word;
      corr_half_enable <= 2'b11;
    end
    corr_tag_word[0] <= corr_tag_source;
    corr_tag_macro[0] <= corr_macro;
    for (int i = 1; i < 4; i++) begin
      corr_tag_word[i] <= corr_tag_word[i - 1];
      corr_tag_macro[i] <= corr_tag_macro[i - 1];
    end
    corr_data <= corr_read_data[corr_tag_macro[2]];
  end

  // ------------------------------------------------------------ vector banks and broadcast

  localparam int COLLECT_DELAY = 6;

  logic        collect_tag_valid [COLLECT_DELAY];
  route_t      collect_tag_route [COLLECT_DELAY];
  logic        collect_tag_bank [COLLECT_DELAY];
  logic [4:0]  collect_tag_index [COLLECT_DELAY];
  logic [10:0] collect_tag_address [COLLECT_DELAY];
  logic [63:0] collect_word;

  factor_access_t issued_access;
  lane_command_t issued;
  lane_command_t compute_middle;
  logic          issued_broadcast;
  logic          issued_broadcast_bank;
  logic [4:0]    issued_broadcast_index;
  logic          issued_consume;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= '0;
      issued_access <= '0;
      compute_middle <= '0;
      compute_command <= '0;
      issued_broadcast <= 1'b0;
      issued_consume <= 1'b0;
    end else begin
      issued <= issue;
      issued_access <= issue_access;
      compute_middle <= issued;
      compute_command <= compute_middle;
      issued_broadcast <= issue_broadcast;
      issued_consume <= issue_consume;
    end
  end

  always_ff @(posedge clk) begin
    issued_broadcast_bank <= issue_broadcast_bank;
    issued_broadcast_index <= issue_broadcast_index;
    // A row element of the Cholesky goes from the collection straight to the
    // broadcast, four cycles after its read, which is the lanes' own delay.
    if (collect_tag_valid[COLLECT_DELAY - 2] && collect_tag_route[COLLECT_DELAY - 2] == ROUTE_BROADCAST) begin
      broadcast <= column_slot[0] ? collect_data[63:32] : collect_data[31:0];
    end else if (issued_broadcast) begin
      broadcast <= entry_read;
    end
  end

  assign access_command = issued_access;

  localparam int SUM_DELAY = 9;

  // Reads of the vector banks: one entry for the broadcast or the back
  // substitution's z, one pair for the moves into the lanes. Each bank has a
  // single pair port, so the two reads share it. This works because an entry
  // is never needed from the bank whose pair is being moved in that cycle
  // (assertion bank_read_apart).
  logic        entry_bank;
  logic [4:0]  entry_index;
  logic [31:0] entry_read;
  logic        pair_bank;
  logic [3:0]  pair_index;
  logic [63:0] pair_read;

  always_comb begin
    if (phase == PHASE_BACK) begin
      entry_bank = sum_tag_bank[SUM_DELAY - 2];
      entry_index = sum_tag_index[SUM_DELAY - 2];
    end else begin
      entry_bank = issued_broadcast_bank;
      entry_index = issued_broadcast_index;
    end
    if (phase == PHASE_CHOLESKY) begin
      pair_bank = 1'b1;
      pair_index = count[4:1];
    end else begin
      pair_bank = mover_bank;
      pair_index = mover_count[3:0];
    end
  end

  logic        pair_wanted;
  logic        entry_wanted;
  logic [63:0] bank_pair [2];

  assign pair_wanted = mover_distribute
                       || (phase == PHASE_CHOLESKY && step == STEP_WRITE && lambda_write_ready
                           && count[5:0] != 6'(column));
  assign entry_wanted = issued_broadcast
                        || (sum_tag_first[SUM_DELAY - 2] && sum_tag_kind[SUM_DELAY - 2] == OUT_W);

  for (genvar b = 0; b < 2; b++) begin : g_read
    logic [3:0] read_pair;

    assign read_pair = (pair_wanted && pair_bank == 1'(b)) ? pair_index : entry_index[4:1];
    assign bank_pair[b] = {vector_bank[b][{read_pair, 1'b1}], vector_bank[b][{read_pair, 1'b0}]};
  end

  assign pair_read = bank_pair[pair_bank];
  assign entry_read = entry_index[0] ? bank_pair[entry_bank][63:32] : bank_pair[entry_bank][31:0];

  bank_read_apart : assert property (@(posedge clk) disable iff (!rst_n)
    !(pair_wanted && entry_wanted && pair_bank == entry_bank));

  // collected words, six cycles after the command

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < COLLECT_DELAY; i++) begin
        collect_tag_valid[i] <= 1'b0;
      end
    end else begin
      collect_tag_valid[0] <= issue_collect;
      for (int i = 1; i < COLLECT_DELAY; i++) begin
        collect_tag_valid[i] <= collect_tag_valid[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    collect_tag_route[0] <= issue_collect_route;
    collect_tag_bank[0] <= issue_collect_bank;
    collect_tag_index[0] <= issue_collect_index;
    collect_tag_address[0] <= issue_collect_address;
    for (int i = 1; i < COLLECT_DELAY; i++) begin
      collect_tag_route[i] <= collect_tag_route[i - 1];
      collect_tag_bank[i] <= collect_tag_bank[i - 1];
      collect_tag_index[i] <= collect_tag_index[i - 1];
      collect_tag_address[i] <= collect_tag_address[i - 1];
    end
    collect_word <= collect_data;
  end

  logic        collect_arrive;
  route_t      collect_route;
  logic        collect_bank;
  logic [4:0]  collect_index;
  logic [10:0] collect_address;

  assign collect_arrive = collect_tag_valid[COLLECT_DELAY - 1];
  assign collect_route = collect_tag_route[COLLECT_DELAY - 1];
  assign collect_bank = collect_tag_bank[COLLECT_DELAY - 1];
  assign collect_index = collect_tag_index[COLLECT_DELAY - 1];
  assign collect_address = collect_tag_address[COLLECT_DELAY - 1];

  // partial sums, nine cycles after the command

  logic       sum_tag_valid [SUM_DELAY];
  logic       sum_tag_bank [SUM_DELAY];
  logic [4:0] sum_tag_symbol [SUM_DELAY];
  logic       sum_tag_first [SUM_DELAY];
  logic       sum_tag_last [SUM_DELAY];
  output_t    sum_tag_kind [SUM_DELAY];
  logic [4:0] sum_tag_index [SUM_DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < SUM_DELAY; i++) begin
        sum_tag_valid[i] <= 1'b0;
      end
    end else begin
      sum_tag_valid[0] <= issue_sum;
      for (int i = 1; i < SUM_DELAY; i++) begin
        sum_tag_valid[i] <= sum_tag_valid[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    sum_tag_bank[0] <= loop_bank;
    sum_tag_symbol[0] <= symbol;
    sum_tag_first[0] <= issue_sum_first;
    sum_tag_last[0] <= issue_sum_last;
    sum_tag_kind[0] <= issue_sum_kind;
    sum_tag_index[0] <= issue_sum_index;
    for (int i = 1; i < SUM_DELAY; i++) begin
      sum_tag_bank[i] <= sum_tag_bank[i - 1];
      sum_tag_symbol[i] <= sum_tag_symbol[i - 1];
      sum_tag_first[i] <= sum_tag_first[i - 1];
      sum_tag_last[i] <= sum_tag_last[i - 1];
      sum_tag_kind[i] <= sum_tag_kind[i - 1];
      sum_tag_index[i] <= sum_tag_index[i - 1];
    end
  end

  logic       sum_arrive;
  logic       sum_bank;
  logic [4:0] sum_symbol;
  logic       sum_first;
  logic       sum_last;
  output_t    sum_kind;
  logic [4:0] sum_index;

  assign sum_arrive = sum_tag_valid[SUM_DELAY - 1];
  assign sum_bank = sum_tag_bank[SUM_DELAY - 1];
  assign sum_symbol = sum_tag_symbol[SUM_DELAY - 1];
  assign sum_first = sum_tag_first[SUM_DELAY - 1];
  assign sum_last = sum_tag_last[SUM_DELAY - 1];
  assign sum_kind = sum_tag_kind[SUM_DELAY - 1];
  assign sum_index = sum_tag_index[SUM_DELAY - 1];

  // hub accumulator
  logic signed [39:0] hub_real;
  logic signed [39:0] hub_imag;
  logic signed [39:0] hub_base_real;
  logic signed [39:0] hub_base_imag;
  logic signed [39:0] hub_next_real;
  logic signed [39:0] hub_next_imag;
  logic [31:0]        hub_init;

  // z of the back substitution, read from the bank one cycle ahead of its sum
  always_ff @(posedge clk) begin
    hub_init <= entry_read;
  end

  always_comb begin
    if (!sum_first) begin
      hub_base_real = hub_real;
      hub_base_imag = hub_imag;
    end else if (sum_kind == OUT_W) begin
      hub_base_real = 40'(signed'(hub_init[15:0])) <<< 14;
      hub_base_imag = 40'(signed'(hub_init[31:16])) <<< 14;
    end else begin
      hub_base_real = '0;
      hub_base_imag = '0;
    end
    hub_next_real = hub_base_real + sum_real;
    hub_next_imag = hub_base_imag + sum_imag;
  end

  always_ff @(posedge clk) begin
    if (sum_arrive) begin
      hub_real <= hub_next_real;
      hub_imag <= hub_next_imag;
    end
  end

  // Output pipeline: round, scale by -g for the inverse, round again. Each
  // rounding shifts first and adds the last bit shifted out, an increment in
  // place of a full adder.
  function automatic logic [15:0] hub_round16(input logic signed [39:0] value, input logic [4:0] amount);
    logic signed [40:0] extended;
    logic signed [40:0] shifted;
    logic signed [40:0] rounded;
    extended = {value, 1'b0};
    extended = extended >>> amount;
    shifted = extended >>> 1;
    rounded = shifted + 41'(extended[0]);
    if (rounded > 41'sd32767) begin
      return 16'h7fff;
    end else if (rounded < -41'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  // Saturate a value already rounded by its multiplier, shifted by 10
  function automatic logic [15:0] hub_saturate16(input logic signed [39:0] value);
    logic signed [29:0] shifted;
    shifted = 30'(value >>> 10);
    if (shifted > 30'sd32767) begin
      return 16'h7fff;
    end else if (shifted < -30'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  logic               out1_valid;
  logic               out1_bank;
  logic               out2_bank;
  logic               out3_bank;
  logic [4:0]         out1_symbol;
  logic [4:0]         out2_symbol;
  logic [4:0]         out3_symbol;
  output_t            out1_kind;
  logic [4:0]         out1_index;
  logic signed [39:0] out1_real;
  logic signed [39:0] out1_imag;
  logic               out2_valid;
  output_t            out2_kind;
  logic [4:0]         out2_index;
  logic [31:0]        out2_value;
  logic               out3_valid;
  output_t            out3_kind;
  logic [4:0]         out3_index;
  logic [31:0]        out3_value;
  logic signed [39:0] out3_product_real;
  logic signed [39:0] out3_product_imag;
  logic [31:0]        out_value;
  logic signed [16:0] reciprocal_operand;

  logic signed [15:0] inverse_real;
  logic signed [15:0] inverse_imag;

  assign reciprocal_operand = signed'({1'b0, column_reciprocal});
  assign inverse_real = ~out2_value[15:0];
  assign inverse_imag = ~out2_value[31:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out1_valid <= 1'b0;
      out2_valid <= 1'b0;
      out3_valid <= 1'b0;
      gram_valid <= 1'b0;
    end else begin
      out1_valid <= sum_arrive && sum_last && sum_kind != OUT_GRAM;
      out2_valid <= out1_valid;
      out3_valid <= out2_valid;
      gram_valid <= (sum_arrive && sum_last && sum_kind == OUT_GRAM)
                    || (phase == PHASE_EMPTY && count >= 10'd2 && count <= 10'd33);
    end
  end

  always_ff @(posedge clk) begin
    out1_kind <= sum_kind;
    out1_bank <= (sum_kind == OUT_LAMBDA) ? 1'b1 : sum_bank;
    out1_symbol <= sum_symbol;
    out2_bank <= out1_bank;
    out2_symbol <= out1_symbol;
    out3_bank <= out2_bank;
    out3_symbol <= out2_symbol;
    out1_index <= sum_index;
    out1_real <= hub_next_real;
    out1_imag <= hub_next_imag;
    gram_channel <= (phase == PHASE_EMPTY) ? 5'(count - 10'd2) : sum_index;
    gram_value <= (phase == PHASE_EMPTY) ? 40'd0 : hub_next_real;
    out2_kind <= out1_kind;
    out2_index <= out1_index;
    out2_value <= {hub_round16(out1_imag, out1_kind == OUT_D ? 5'd9 : 5'd14),
                   hub_round16(out1_real, out1_kind == OUT_D ? 5'd9 : 5'd14)};
    out3_kind <= out2_kind;
    out3_index <= out2_index;
    out3_value <= out2_value;
    // x * -g + 2**9 as ~x * g + g + 2**9, so that the negation and the
    // rounding constant are two more rows of the multiplier
    out3_product_real <= 40'(inverse_real * reciprocal_operand) + 40'(reciprocal_operand) + 40'sd512;
    out3_product_imag <= 40'(inverse_imag * reciprocal_operand) + 40'(reciprocal_operand) + 40'sd512;
  end

  assign out_value = (out3_kind == OUT_LAMBDA)
                     ? {hub_saturate16(out3_product_imag), hub_saturate16(out3_product_real)}
                     : out3_value;

  // ------------------------------------------------------------ hub writes

  logic [1:0]  clear_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_valid[0] <= '0;
      vector_valid[1] <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (clear_bank[b]) begin
          vector_valid[b] <= '0;
        end
      end
      if (issued_consume) begin
        vector_valid[0][issued_broadcast_index] <= 1'b0;
      end
      if (collect_arrive && collect_route != ROUTE_CHIP && collect_route != ROUTE_BROADCAST) begin
        vector_valid[collect_bank][collect_index] <= 1'b1;
        if (collect_route == ROUTE_X_SPLIT) begin
          vector_valid[1][collect_index] <= 1'b1;
        end else if (collect_route != ROUTE_X_ENTRY) begin
          vector_valid[collect_bank][collect_index + 5'd1] <= 1'b1;
        end
      end
      if (chip_tag_valid[3] && chip_tag_route[3] == ROUTE_X_ENTRY) begin
        vector_valid[0][chip_tag_index[3]] <= 1'b1;
      end
      if (chip_tag_valid[3] && chip_tag_route[3] == ROUTE_X_PAIR) begin
        vector_valid[chip_tag_bank[3]][chip_tag_index[3]] <= 1'b1;
        vector_valid[chip_tag_bank[3]][chip_tag_index[3] + 5'd1] <= 1'b1;
      end
      if (out3_valid) begin
        vector_valid[out3_bank][out3_index] <= 1'b1;
      end
    end
  end

  // chip words of the matched filter carry both antennas: bit 5 of the tag index picks one
  logic chip_tag_half [4];
  logic chip_tag_bank [4];

  always_ff @(posedge clk) begin
    chip_tag_half[0] <= reader_half;
    chip_tag_bank[0] <= reader_bank;
    for (int i = 1; i < 4; i++) begin
      chip_tag_bank[i] <= chip_tag_bank[i - 1];
    end
    for (int i = 1; i < 4; i++) begin
      chip_tag_half[i] <= chip_tag_half[i - 1];
    end
  end

  // two write ports: a collected word or a chip word (one or two entries),
  // and one result of the partial-sum path
  logic        write_one;
  logic        write_two;
  logic        write_split;
  logic        write_bank;
  logic [4:0]  write_index;
  logic [63:0] write_word;

  always_comb begin
    write_one = 1'b0;
    write_two = 1'b0;
    write_split = 1'b0;
    write_bank = collect_bank;
    write_index = collect_index;
    write_word = collect_word;
    if (collect_arrive && collect_route != ROUTE_CHIP && collect_route != ROUTE_BROADCAST) begin
      write_one = 1'b1;
      write_two = (collect_route != ROUTE_X_ENTRY);
      write_split = (collect_route == ROUTE_X_SPLIT);
      // a single entry of row k comes on the half of k's parity
      if (collect_route == ROUTE_X_ENTRY && collect_index[0]) begin
        write_word = {32'd0, collect_word[63:32]};
      end
    end
    if (chip_tag_valid[3] && chip_tag_route[3] == ROUTE_X_ENTRY) begin
      write_one = 1'b1;
      write_bank = 1'b0;
      write_index = chip_tag_index[3];
      write_word = {32'd0, chip_tag_half[3] ? chip_data[63:32] : chip_data[31:0]};
    end
    if (chip_tag_valid[3] && chip_tag_route[3] == ROUTE_X_PAIR) begin
      write_one = 1'b1;
      write_two = 1'b1;
      write_bank = chip_tag_bank[3];
      write_index = chip_tag_index[3];
      write_word = chip_data;
    end
  end

  // Write data of each bank and entry parity. The upper word goes to the
  // entry after the index of a pair, or to bank 1 for a split. A result of
  // the partial-sum path never meets a collected or chip word in the same bank
  // and parity (assertion bank_write_apart), so the data is chosen once per
  // bank and parity and the entries need no multiplexer of their own.
  logic [31:0] bank_word [2][2];
  logic        sum_write [2][2];
  logic        port_write [2][2];

  for (genvar b = 0; b < 2; b++) begin : g_port
    for (genvar p = 0; p < 2; p++) begin : g_parity
      logic take_high;

      assign take_high = (write_split && b == 1)
                         || (write_two && !write_split && write_bank == 1'(b) && write_index[0] != 1'(p));
      assign sum_write[b][p] = out3_valid && out3_bank == 1'(b) && out3_index[0] == 1'(p);
      assign port_write[b][p] = (write_one && write_bank == 1'(b) && write_index[0] == 1'(p))
                                || (write_two && !write_split && write_bank == 1'(b) && write_index[0] != 1'(p))
                                || (write_split && b == 1 && write_index[0] == 1'(p));
      assign bank_word[b][p] = sum_write[b][p] ? out_value
                               : take_high ? write_word[63:32] : write_word[31:0];
    end
  end

  // a sum and a port write to the same entry may meet, and the sum wins
  bank_write_apart : assert property (@(posedge clk) disable iff (!rst_n)
    !(out3_valid && port_write[out3_bank][out3_index[0]]
      && !(write_one && write_bank == out3_bank && write_index == out3_index)
      && !(write_two && !write_split && write_bank == out3_bank && write_index + 5'd1 == out3_index)
      && !(write_split && out3_bank && write_index == out3_index)));

  // each entry behind a clock gate of its own, without a hold multiplexer
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar e = 0; e < 32; e++) begin : g_entry
      logic from_low;
      logic from_high;
      logic from_sum;
      logic gated_clk;

      assign from_low = write_one && write_bank == 1'(b) && write_index == 5'(e);
      assign from_high = (write_two && !write_split && write_bank == 1'(b) && write_index + 5'd1 == 5'(e))
                         || (write_split && b == 1 && write_index == 5'(e));
      assign from_sum = out3_valid && out3_bank == 1'(b) && out3_index == 5'(e);

      clock_gate u_gate (
        .clk         (clk),
        .enable      (from_low || from_high || from_sum),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
      );

      logic [31:0] value;

      always_ff @(posedge gated_clk) begin
        value <= bank_word[b][e % 2];
      end

      assign vector_bank[b][e] = value;
    end
  end

  // the collection and the chip reads never fill the banks in the same cycle
  one_writer : assert property (@(posedge clk) disable iff (!rst_n)
    !(collect_arrive && collect_route != ROUTE_CHIP && collect_route != ROUTE_BROADCAST && chip_tag_valid[3]
      && (chip_tag_route[3] == ROUTE_X_ENTRY || chip_tag_route[3] == ROUTE_X_PAIR)));

  // chip writes: collected y and z pairs, and d pairs once the odd entry is in
  always_comb begin
    chip_queue_push = 1'b0;
    chip_queue_push_data = collect_word;
    chip_queue_push_address = collect_address;
    if (collect_arrive && (collect_route == ROUTE_CHIP || collect_route == ROUTE_X_CHIP)) begin
      chip_queue_push = 1'b1;
    end
    if (out3_valid && out3_kind == OUT_D && out3_index[0] == 1'b0) begin
      chip_queue_push = 1'b1;
      chip_queue_push_data = {odd_value, out_value};
      chip_queue_push_address = region_base + (out3_bank ? 11'(FIELD_CHIPS) : 11'd0) + 11'(16 * out3_symbol) + 11'(out3_index[4:1]);
    end
  end

  // d of the odd channel comes just before the even one
  logic [31:0] odd_value;

  always_ff @(posedge clk) begin
    if (out3_valid && out3_index[0]) begin
      odd_value <= out_value;
    end
  end

  // C0 writes of N: entry 32r + c, the pair's rows one cycle apart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      n_write_pending <= 1'b0;
    end else begin
      n_write_pending <= collect_arrive && collect_route == ROUTE_X_C0;
    end
  end

  always_ff @(posedge clk) begin
    n_write_value <= collect_word[63:32];
    n_write_address <= {collect_index + 5'd1, 4'd0} + 9'(column[4:1]);
  end

  always_comb begin
    corr_write_now = 1'b0;
    corr_write_address_now = n_write_address;
    corr_write_value_now = n_write_value;
    if (collect_arrive && collect_route == ROUTE_X_C0) begin
      corr_write_now = 1'b1;
      corr_write_address_now = 9'(16 * collect_index) + 9'(column[4:1]);
      corr_write_value_now = collect_word[31:0];
    end else if (n_write_pending) begin
      corr_write_now = 1'b1;
    end
  end

  // ------------------------------------------------------------ distribution to the lanes

  logic [31:0] copy_high;
  logic        copy_high_pending;
  logic [9:0]  copy_high_word;
  logic [1:0]  copy_high_macro;
  logic [4:0]  next_column;

  lane_distribution_t distribution_next;
  lane_distribution_t distribution_fields;
  logic [1:0]         distribution_valid;

  always_comb begin
    distribution = distribution_fields;
    distribution.valid = distribution_valid;
  end
  logic               pending_push;
  logic [8:0]         pending_push_address;
  logic [3:0]         pending_push_slot;
  logic               pending_push_other;
  logic [8:0]         pending_push_other_address;
  logic [3:0]         pending_push_other_slot;

  // factor row and slot of entry e of a correlation word during the copies
  function automatic logic [12:0] copy_target(input logic [1:0] macro, input logic [9:0] word, input logic half);
    logic [10:0] entry;
    logic [5:0]  k;
    logic [4:0]  n;
    logic [8:0]  address;
    logic [3:0]  target_slot;
    entry = {word, half};
    if (macro == MACRO_C3) begin
      k = 6'(entry >> 5);
      address = BASE_R1 + 9'(32 * group_of(k)) + 9'(entry[4:0]);
      target_slot = slot_of(k);
    end else begin
      k = 6'(entry / 11'd31);
      n = 5'(entry - 11'(k) * 11'd31);
      address = 9'(62 * group_of(k)) + (macro == MACRO_C1 ? 9'd31 : 9'd0) + 9'(n);
      target_slot = slot_of(k);
    end
    return {target_slot, address};
  endfunction

  logic [12:0] copy_low_target;
  logic [12:0] copy_high_target;

  assign copy_low_target = copy_target(corr_tag_macro[3], corr_tag_word[3], 1'b0);
  assign copy_high_target = copy_target(copy_high_macro, copy_high_word, 1'b1);

  always_comb begin
    distribution_next = '0;
    pending_push = 1'b0;
    pending_push_address = '0;
    pending_push_slot = '0;
    pending_push_other = 1'b0;
    pending_push_other_address = '0;
    pending_push_other_slot = '0;

    // copies of b and R1: the low entry of this word and the high entry of
    // the previous one, which lies in another macro
    if (phase == PHASE_COPY_B || phase == PHASE_COPY_R1) begin
      distribution_next.target = TARGET_WRITE;
      distribution_next.row_low = 5'(copy_low_target[12:9]);
      distribution_next.row_high = 5'(copy_high_target[12:9]);
      distribution_next.data = {copy_high, corr_data[31:0]};
      if (corr_tag_valid[3]) begin
        distribution_next.valid[0] = 1'b1;
        pending_push = 1'b1;
        pending_push_address = copy_low_target[8:0];
        pending_push_slot = copy_low_target[12:9];
      end
      if (copy_high_pending) begin
        distribution_next.valid[1] = 1'b1;
        pending_push_other = 1'b1;
        pending_push_other_address = copy_high_target[8:0];
        pending_push_other_slot = copy_high_target[12:9];
      end
    end

    // R0 column of the next Cholesky column into the initial-value registers
    if (phase == PHASE_CHOLESKY && corr_tag_valid[3]) begin
      distribution_next.valid = corr_tag_word[3][0] ? 2'b10 : 2'b01;
      distribution_next.target = TARGET_INIT;
      distribution_next.row_low = 5'(corr_tag_word[3]);
      distribution_next.row_high = 5'(corr_tag_word[3]);
      distribution_next.data = {2{next_column[0] ? corr_data[63:32] : corr_data[31:0]}};
    end

    // inverse row into the lane slot of its row
    if (phase == PHASE_CHOLESKY && step == STEP_WRITE && lambda_write_ready) begin
      distribution_next.valid = 2'b01;
      distribution_next.target = TARGET_WRITE;
      distribution_next.row_low = 5'(column_slot);
      distribution_next.data = {32'd0, (count[5:0] == 6'(column)) ? {16'd0, 16'((column_reciprocal + 16'd1) >> 1)}
                                                                  : (count[0] ? pair_read[63:32] : pair_read[31:0])};
      pending_push = 1'b1;
      pending_push_address = base_lower + 9'(32 * column_group) + 9'(count);
      pending_push_slot = column_slot;
    end

    // y of a symbol into the initial-value registers
    if (chip_tag_valid[3] && chip_tag_route[3] == ROUTE_INIT) begin
      distribution_next.valid = 2'b11;
      distribution_next.target = TARGET_INIT;
      distribution_next.row_low = {chip_tag_index[3][3:0], 1'b0};
      distribution_next.row_high = {chip_tag_index[3][3:0], 1'b1};
      distribution_next.data = chip_data;
    end

    // vector of a field into the lanes, two entries a cycle
    if (mover_distribute) begin
      distribution_next.valid = 2'b11;
      distribution_next.target = TARGET_VECTOR;
      distribution_next.bank = mover_bank;
      distribution_next.row_low = {mover_count[3:0], 1'b0};
      distribution_next.row_high = {mover_count[3:0], 1'b1};
      distribution_next.data = pair_read;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distribution_valid <= '0;
      pending_write[0] <= 1'b0;
      pending_write[1] <= 1'b0;
      pending_other[0] <= 1'b0;
      pending_other[1] <= 1'b0;
      copy_high_pending <= 1'b0;
    end else begin
      distribution_valid <= distribution_next.valid;
      pending_write[0] <= pending_push;
      pending_write[1] <= pending_write[0];
      pending_other[0] <= pending_push_other;
      pending_other[1] <= pending_other[0];
      copy_high_pending <= corr_tag_valid[3] && (phase == PHASE_COPY_B || phase == PHASE_COPY_R1);
    end
  end

  always_ff @(posedge clk) begin
    distribution_fields <= distribution_next;
    pending_address[0] <= pending_push_address;
    pending_slot[0] <= pending_push_slot;
    pending_address[1] <= pending_address[0];
    pending_slot[1] <= pending_slot[0];
    pending_other_address[0] <= pending_push_other_address;
    pending_other_slot[0] <= pending_push_other_slot;
    pending_other_address[1] <= pending_other_address[0];
    pending_other_slot[1] <= pending_other_slot[0];
    copy_high <= corr_data[63:32];
    copy_high_word <= corr_tag_word[3];
    copy_high_macro <= corr_tag_macro[3];
  end

  // ------------------------------------------------------------ readers

  logic       reader_half;
  logic       reader_bank;
  logic [2:0] estimate_count;
  logic [2:0] estimate_inflight;
  logic [9:0] drain_offset;
  logic       drain_field;

  assign drain_field = (reader_count >= 10'd352);
  assign drain_offset = drain_field ? reader_count - 10'd352 : reader_count;

  always_comb begin
    reader_want = 1'b0;
    reader_address = '0;
    reader_route = ROUTE_X_ENTRY;
    reader_index = '0;
    reader_half = 1'b0;
    reader_bank = 1'b0;
    if (reader_active) begin
      case (phase)
        PHASE_MATCH: begin
          reader_want = (reader_count < 10'd62) && (reader_count < 10'(loop_x) + 10'd31) && loop_busy;
          reader_half = (reader_count >= 10'd31);
          reader_address = field_base + 11'(16 * symbol) + 11'(reader_half ? reader_count - 10'd31 : reader_count);
          reader_route = ROUTE_X_ENTRY;
          reader_index = reader_count[4:0];
        end
        PHASE_FORWARD: begin
          reader_want = load_busy && (reader_count < 10'd16);
          reader_address = region_base + (load_field ? 11'(FIELD_CHIPS) : 11'd0) + 11'(16 * load_symbol) + 11'(reader_count);
          reader_route = ROUTE_INIT;
          reader_index = 5'(reader_count);
        end
        PHASE_BACK: begin
          reader_want = (mover_state == MOVER_LOAD) && (reader_count < 10'd16);
          reader_address = region_base + (mover_bank ? 11'(FIELD_CHIPS) : 11'd0) + 11'(16 * mover_symbol) + 11'(reader_count);
          reader_route = ROUTE_X_PAIR;
          reader_index = {reader_count[3:0], 1'b0};
          reader_bank = mover_bank;
        end
        PHASE_DRAIN: begin
          reader_want = (reader_count < 10'd704) && (3'(estimate_count) + estimate_inflight < 3'd4);
          reader_address = region_base + (drain_field ? 11'(FIELD_CHIPS) : 11'd0) + 11'(drain_offset);
          reader_route = ROUTE_ESTIMATE;
        end
        default: begin
        end
      endcase
    end
  end

  // Copy order: successive words of b alternate between the channel pairs
  // 2P and 2P + 1 (macros P mod 6 and P + 1 mod 6), and successive words of R1
  // between rows r and r + 2, so that each cycle writes two macros.
  logic [8:0] copy_index;
  logic [2:0] copy_pairs;
  logic [5:0] copy_step;
  logic [3:0] copy_channel_pair;
  logic [8:0] copy_b_word;
  logic [3:0] copy_rows;
  logic [4:0] copy_row;
  logic [8:0] copy_r1_word;

  assign copy_index = 9'(corr_count >= 11'd496 ? corr_count - 11'd496 : corr_count);
  assign copy_pairs = 3'(copy_index / 9'd62);
  assign copy_step = 6'(copy_index - 9'(copy_pairs) * 9'd62);
  assign copy_channel_pair = {copy_pairs, copy_step[0]};
  assign copy_b_word = 9'(31 * copy_channel_pair) + 9'(copy_step[5:1]);
  assign copy_rows = corr_count[8:5];
  assign copy_row = {copy_rows[3:1], 2'b00} + {4'd0, copy_rows[0]} + {3'd0, corr_count[0], 1'b0};
  assign copy_r1_word = {copy_row, corr_count[4:1]};

  // correlation reads: the copies and R0 columns every cycle
  always_comb begin
    corr_want = 1'b0;
    corr_macro = MACRO_C0;
    corr_word = '0;
    if (corr_active && !corr_write_now) begin
      case (phase)
        PHASE_COPY_B: begin
          corr_want = (corr_count < corr_total);
          corr_macro = (corr_count >= 11'd496) ? MACRO_C1 : MACRO_C0;
          corr_word = copy_b_word;
        end
        PHASE_COPY_R1: begin
          corr_want = (corr_count < corr_total);
          corr_macro = MACRO_C3;
          corr_word = copy_r1_word;
        end
        default: begin
          corr_want = (corr_count < corr_total);
          corr_macro = MACRO_C2;
          corr_word = 9'(16 * corr_count) + 9'(next_column[4:1]);
        end
      endcase
    end
  end

  // the tag carries the word for the copies and the row for R0 columns
  logic [9:0] corr_tag_source;

  assign corr_tag_source = (phase == PHASE_CHOLESKY) ? 10'(corr_count) : 10'(corr_word);

  // ------------------------------------------------------------ estimates to bias removal

  logic [63:0] estimate_words [4];
  logic [1:0]  estimate_head;
  logic        estimate_half;
  logic [10:0] estimate_position;
  logic        estimate_take;

  // A slot without an active code still sends its stream of d, as zeros,
  // after the slot has ended; the next header comes long after it.
  logic [10:0] empty_left;

  assign estimate_valid = (estimate_count != 3'd0) || (empty_left != 11'd0);
  assign estimate_data = (empty_left != 11'd0) ? 32'd0
                         : estimate_half ? estimate_words[estimate_head][63:32] : estimate_words[estimate_head][31:0];
  assign estimate_channel = estimate_position[4:0];
  assign estimate_last = (estimate_position == 11'd1407);
  assign estimate_take = estimate_valid && estimate_ready;

  logic estimate_push;

  assign estimate_push = chip_tag_valid[3] && chip_tag_route[3] == ROUTE_ESTIMATE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_head <= '0;
      estimate_half <= 1'b0;
      estimate_count <= '0;
      estimate_inflight <= '0;
      estimate_position <= '0;
      empty_left <= '0;
    end else begin
      estimate_inflight <= estimate_inflight + 3'(reader_grant && reader_route == ROUTE_ESTIMATE) - 3'(estimate_push);
      if (empty_left != 11'd0) begin
        if (estimate_take) begin
          empty_left <= empty_left - 11'd1;
          estimate_position <= estimate_last ? 11'd0 : estimate_position + 11'd1;
        end
      end else begin
        estimate_count <= estimate_count + 3'(estimate_push) - 3'(estimate_take && estimate_half);
        if (estimate_take) begin
          estimate_half <= !estimate_half;
          estimate_position <= estimate_last ? 11'd0 : estimate_position + 11'd1;
          if (estimate_half) begin
            estimate_head <= estimate_head + 2'd1;
          end
        end
      end
      if (phase == PHASE_EMPTY && count == 10'd34) begin
        empty_left <= 11'd1408;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (estimate_push) begin
      estimate_words[2'(estimate_head + 2'(estimate_count))] <= chip_data;
    end
  end

  // an inverse entry goes out once the hub has it, and not where its write
  // would meet the column's own writes
  assign lambda_write_ready = ((count[5:0] == 6'(column)) || vector_valid[1][count[4:0]])
                              && !(chol_post_busy && chol_post >= 10'd15 && chol_post <= 10'd17);

  // ------------------------------------------------------------ mover jobs

  logic [1:0] job_count;
  logic       job_pop;

  assign job_pop = (mover_state == MOVER_IDLE) && (job_count != 2'd0);
  assign mover_distribute = (mover_state == MOVER_DISTRIBUTE);
  assign load_end = (load_symbol == 5'(SYMBOLS));

  always_comb begin
    job_push = 1'b0;
    job_push_kind = JOB_Z;
    job_push_bank = part[0];
    job_push_symbol = symbol;
    if (phase == PHASE_BACK && step == STEP_LOOP && loop_end) begin
      job_push = 1'b1;
      job_push_kind = part[1] ? JOB_D : JOB_W;
    end
    if (phase == PHASE_BACK && step == STEP_LOAD && !part[1] && symbol == 5'(SYMBOLS - 1)) begin
      job_push = 1'b1;
      job_push_kind = JOB_Z;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_count <= '0;
      job_valid[0] <= 1'b0;
      job_valid[1] <= 1'b0;
    end else begin
      job_count <= job_count + 2'(job_push) - 2'(job_pop);
      job_valid[0] <= (job_count + 2'(job_push) - 2'(job_pop)) != 2'd0;
      job_valid[1] <= (job_count + 2'(job_push) - 2'(job_pop)) == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (job_pop) begin
      job_kind[0] <= job_kind[1];
      job_bank[0] <= job_bank[1];
      job_symbol[0] <= job_symbol[1];
    end
    if (job_push) begin
      job_kind[1'(job_count - 2'(job_pop))] <= job_push_kind;
      job_bank[1'(job_count - 2'(job_pop))] <= job_push_bank;
      job_symbol[1'(job_count - 2'(job_pop))] <= job_push_symbol;
    end
  end

  job_room : assert property (@(posedge clk) disable iff (!rst_n)
    job_push |-> job_count != 2'd2 || job_pop);

  post_free : assert property (@(posedge clk) disable iff (!rst_n)
    (phase == PHASE_FORWARD && step == STEP_LOOP && loop_end) |-> !sub_post_busy);

  // ------------------------------------------------------------ slot sequence

  logic       q_done;
  logic       corr_last_arrived;
  logic [4:0] chip_arrivals;
  logic       match_post_busy;
  logic [9:0] match_post;
  logic [10:0] match_post_base;

  assign corr_last_arrived = corr_tag_valid[3] && (corr_tag_word[3] == 10'(corr_total - 11'd1)) && phase == PHASE_CHOLESKY;

  function automatic logic [5:0] cholesky_steps(input logic [1:0] block_row, input logic [4:0] j);
    return (block_row == 2'd0 ? 6'd0 : 6'd32) + 6'(j);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      step <= STEP_FETCH;
      busy <= 1'b0;
      slot_pop <= 1'b0;
      region_release <= '0;
      pair_drop <= 1'b0;
      b_copied <= 1'b0;
      correlation_release <= 1'b0;
      slot_done <= 1'b0;
      slot_header_valid <= 1'b0;
      pivot_floor <= 1'b0;
      region <= 1'b0;
      slot <= '0;
      slot_floor <= 1'b0;
      block <= '0;
      field <= 1'b0;
      index <= '0;
      symbol <= '0;
      post <= '0;
      count <= '0;
      pair_wait <= '0;
      clear_bank <= '0;
      reader_active <= 1'b0;
      reader_count <= '0;
      corr_active <= 1'b0;
      corr_count <= '0;
      corr_total <= '0;
      q_done <= 1'b0;
      chip_arrivals <= '0;
      match_post_busy <= 1'b0;
      match_post <= '0;
      loop_busy <= 1'b0;
      lag_busy <= 1'b0;
      lag_count <= '0;
      loop_kind <= LOOP_MATCH;
      loop_x <= '0;
      loop_g <= '0;
      loop_first <= '0;
      loop_last <= '0;
      loop_down <= 1'b0;
      lag_x <= '0;
      lag_g <= '0;
      column_reciprocal <= '0;
      next_column <= '0;
      part <= '0;
      loop_bank <= 1'b0;
      n_post_busy <= 1'b0;
      n_post <= '0;
      off_post_busy <= 1'b0;
      off_post <= '0;
      off_post_column <= '0;
      chol_post_busy <= 1'b0;
      chol_post <= '0;
      init_done <= 1'b0;
      init_count <= '0;
      sub_post_busy <= 1'b0;
      sub_post <= '0;
      sub_post_second <= 1'b0;
      sub_post_bank <= 1'b0;
      sub_post_base <= '0;
      load_busy <= 1'b0;
      load_ready <= 1'b0;
      load_field <= 1'b0;
      load_symbol <= '0;
      load_wait <= '0;
      q_hold <= '0;
      mover_state <= MOVER_IDLE;
      mover_job <= JOB_Z;
      mover_bank <= 1'b0;
      mover_symbol <= '0;
      mover_count <= '0;
      w_ready <= '0;
      p1_ready <= '0;
    end else begin
      slot_pop <= 1'b0;
      region_release <= '0;
      pair_drop <= 1'b0;
      b_copied <= 1'b0;
      correlation_release <= 1'b0;
      slot_done <= 1'b0;
      slot_header_valid <= 1'b0;
      pivot_floor <= floor_seen;
      clear_bank <= '0;

      if (floor_seen) begin
        slot_floor <= 1'b1;
      end
      if (reciprocal_valid) begin
        column_reciprocal <= reciprocal;
      end

      // readers
      if (reader_grant) begin
        reader_count <= reader_count + 10'd1;
      end
      if (corr_want) begin
        corr_count <= corr_count + 11'd1;
      end
      if (chip_tag_valid[3]) begin
        chip_arrivals <= chip_arrivals + 5'd1;
      end
      if (corr_last_arrived) begin
        q_done <= 1'b1;
      end

      // loop engine
      if (loop_advance) begin
        if (loop_g < group_high) begin
          loop_g <= loop_g + 2'd1;
        end else if (loop_x == loop_last) begin
          loop_busy <= 1'b0;
        end else begin
          loop_x <= loop_step(loop_x, loop_down);
          loop_g <= loop_group_low(loop_kind, loop_step(loop_x, loop_down), column_group);
        end
      end
      if (loop_kind == LOOP_CHOLESKY) begin
        if (lag_count != 4'(OWN_DELAY)) begin
          lag_count <= lag_count + 4'd1;
          if (lag_count == 4'(OWN_DELAY - 1)) begin
            lag_busy <= 1'b1;
            lag_x <= loop_first;
            lag_g <= column_group;
          end
        end else if (lag_busy) begin
          if (lag_g < group_high) begin
            lag_g <= lag_g + 2'd1;
          end else if (lag_x == loop_last) begin
            lag_busy <= 1'b0;
          end else begin
            lag_x <= lag_x + 6'd1;
            lag_g <= column_group;
          end
        end
      end

      // the next column's initial accumulators go out during the row writes
      if (phase == PHASE_CHOLESKY && (step == STEP_WRITE || step == STEP_WAIT) && init_count != 2'd3) begin
        init_count <= init_count + 2'd1;
      end

      // Cholesky: pivot, scaling and column writes after the column's products
      if (chol_post_busy) begin
        chol_post <= chol_post + 10'd1;
        if (chol_post == 10'd20) begin
          chol_post_busy <= 1'b0;
        end
      end

      // blocks below the diagonal: the previous column
      if (off_post_busy) begin
        off_post <= off_post + 10'd1;
        if (off_post == 10'd8) begin
          off_post_busy <= 1'b0;
        end
      end

      // bias: N of the previous column
      if (n_post_busy) begin
        n_post <= n_post + 10'd1;
        if (n_post == 10'd38) begin
          n_post_busy <= 1'b0;
        end
      end

      // substitution: post work of the previous product
      if (sub_post_busy) begin
        sub_post <= sub_post + 10'd1;
        if (sub_post == (sub_post_second ? 10'd37 : 10'd22)) begin
          sub_post_busy <= 1'b0;
        end
        if (sub_post == 10'd1) begin
          clear_bank[sub_post_bank] <= 1'b1;
        end
      end

      // y of the next forward product into the initial-value registers, once
      // the running product has taken its own
      if (q_hold != 3'd0) begin
        q_hold <= q_hold - 3'd1;
      end
      if (phase == PHASE_FORWARD) begin
        if (!load_busy && !load_ready && q_hold == 3'd0 && !load_end) begin
          load_busy <= 1'b1;
          reader_count <= '0;
          chip_arrivals <= '0;
          load_wait <= '0;
        end
        if (load_busy && chip_arrivals == 5'd16) begin
          load_wait <= load_wait + 4'd1;
          if (load_wait == 4'd3) begin
            load_busy <= 1'b0;
            load_ready <= 1'b1;
          end
        end
        if (step == STEP_LOAD && load_ready && load_field == part[0] && load_symbol == symbol
            && (!sub_post_busy || symbol != 5'd0)) begin
          load_field <= !load_field;
          if (load_field) begin
            load_symbol <= load_symbol + 5'd1;
          end
        end
      end

      // back substitution: vectors between the hub and the lanes, and z loads
      case (mover_state)
        MOVER_IDLE: begin
          if (job_pop) begin
            mover_job <= job_kind[0];
            mover_bank <= job_bank[0];
            mover_symbol <= (job_kind[0] == JOB_D) ? job_symbol[0] - 5'd1 : job_symbol[0];
            mover_count <= '0;
            mover_state <= (job_kind[0] == JOB_Z) ? MOVER_LOAD : MOVER_WAIT;
            if (job_kind[0] == JOB_Z) begin
              clear_bank[job_bank[0]] <= 1'b1;
              reader_count <= '0;
              chip_arrivals <= '0;
            end
          end
        end
        MOVER_WAIT: begin
          mover_count <= mover_count + 5'd1;
          if (mover_count == 5'd16) begin
            mover_count <= '0;
            mover_state <= MOVER_DISTRIBUTE;
          end
        end
        MOVER_DISTRIBUTE: begin
          mover_count <= mover_count + 5'd1;
          if (mover_count == 5'd15) begin
            mover_count <= '0;
            if (mover_job == JOB_D && mover_symbol != 5'd31) begin
              mover_state <= MOVER_LOAD;
              clear_bank[mover_bank] <= 1'b1;
              reader_count <= '0;
              chip_arrivals <= '0;
            end else begin
              mover_state <= MOVER_LOADED;
            end
          end
        end
        MOVER_LOAD: begin
          if (chip_arrivals == 5'd16 && vector_valid[mover_bank] == '1) begin
            if (mover_job == JOB_Z) begin
              mover_job <= JOB_W;
              mover_state <= MOVER_DISTRIBUTE;
            end else begin
              mover_state <= MOVER_LOADED;
            end
          end
        end
        default: begin
          mover_count <= mover_count + 5'd1;
          if (mover_count == 5'd3) begin
            mover_state <= MOVER_IDLE;
            if (mover_job == JOB_W) begin
              w_ready[mover_bank] <= 1'b1;
            end else begin
              p1_ready[mover_bank] <= 1'b1;
            end
          end
        end
      endcase

      // matched-filter results of the previous symbol
      if (match_post_busy) begin
        match_post <= match_post + 10'd1;
        if (match_post == 10'd37) begin
          match_post_busy <= 1'b0;
        end
      end

      case (phase)
        PHASE_IDLE: begin
          if (pair_wait != 2'd0) begin
            pair_wait <= pair_wait - 2'd1;
          end else if (enable && config_valid && slot_valid && descriptor_valid) begin
            if (slot_number == descriptor_slot) begin
              busy <= 1'b1;
              slot_pop <= 1'b1;
              region <= slot_region;
              slot <= slot_number;
              slot_code_mask <= code_mask;
              slot_modulation <= modulation;
              slot_floor <= 1'b0;
              phase <= PHASE_WAIT_B;
            end else begin
              pair_drop <= 1'b1;
              pair_wait <= 2'd3;
              if (descriptor_older) begin
                correlation_release <= 1'b1;
              end else begin
                slot_pop <= 1'b1;
                region_release[slot_region] <= 1'b1;
              end
            end
          end
        end

        PHASE_WAIT_B: begin
          if (b_ready && core_owns[0] && core_owns[1] && slot_code_mask == 16'd0) begin
            slot_noise_load <= noise_load;
            phase <= PHASE_EMPTY;
            count <= '0;
          end else if (b_ready && core_owns[0] && core_owns[1]) begin
            shift <= norm_shift;
            slot_noise_load <= noise_load;
            corr_active <= 1'b1;
            corr_count <= '0;
            corr_total <= 11'd992;
            // the matched filter's chip entries must not look valid when it starts
            clear_bank <= 2'b11;
            phase <= PHASE_COPY_B;
            post <= '0;
          end
        end

        PHASE_COPY_B: begin
          if (corr_count >= corr_total) begin
            corr_active <= 1'b0;
            post <= post + 10'd1;
            if (post == 10'd12) begin
              b_copied <= 1'b1;
              phase <= PHASE_MATCH;
              field <= 1'b0;
              symbol <= '0;
              clear_bank <= 2'b01;
              reader_active <= 1'b1;
              reader_count <= '0;
              loop_busy <= 1'b1;
              loop_kind <= LOOP_MATCH;
              loop_first <= '0;
              loop_last <= 6'd61;
              loop_down <= 1'b0;
              loop_x <= '0;
              loop_g <= '0;
            end
          end
        end

        PHASE_MATCH: begin
          if (loop_end) begin
            match_post_busy <= 1'b1;
            match_post <= 10'd1;
            match_post_base <= field_base + 11'(16 * symbol);
            reader_count <= '0;
            if (symbol != 5'(SYMBOLS - 1) || !field) begin
              if (symbol == 5'(SYMBOLS - 1)) begin
                symbol <= '0;
                field <= 1'b1;
              end else begin
                symbol <= symbol + 5'd1;
              end
              loop_busy <= 1'b1;
              loop_x <= '0;
              loop_g <= '0;
            end else begin
              reader_active <= 1'b0;
              phase <= PHASE_WAIT_R0;
              post <= '0;
            end
          end
        end

        PHASE_WAIT_R0: begin
          post <= post + 10'd1;
          if (r0_ready && core_owns[2] && post > 10'd48 && !match_post_busy && chip_queue_count == 2'd0) begin
            phase <= PHASE_CHOLESKY;
            step <= STEP_LOAD;
            block <= 2'd0;
            index <= '0;
            count <= '0;
            next_column <= '0;
            corr_active <= 1'b1;
            corr_count <= '0;
            corr_total <= 11'd32;
            q_done <= 1'b0;
          end
        end

        PHASE_CHOLESKY: begin
          case (step)
            STEP_LOAD: begin
              if (q_done || init_done) begin
                count <= count + 10'd1;
                if (count == 10'd2 || init_done) begin
                  count <= '0;
                  init_done <= 1'b0;
                  if (cholesky_steps(block, column) == 6'd0) begin
                    step <= STEP_POST;
                    chol_post_busy <= 1'b1;
                    chol_post <= 10'd1;
                    clear_bank <= 2'b10;
                    if (column != 5'd31) begin
                      next_column <= column + 5'd1;
                      corr_active <= 1'b1;
                      corr_count <= 11'(column + 5'd1);
                      corr_total <= 11'd32;
                      q_done <= 1'b0;
                    end
                  end else begin
                    // R0 of the next column goes in while this column runs,
                    // its initial accumulators being taken already
                    if (column != 5'd31) begin
                      next_column <= column + 5'd1;
                      corr_active <= 1'b1;
                      corr_count <= 11'(column + 5'd1);
                      corr_total <= 11'd32;
                      q_done <= 1'b0;
                    end
                    step <= STEP_LOOP;
                    loop_busy <= 1'b1;
                    loop_kind <= LOOP_CHOLESKY;
                    loop_first <= '0;
                    loop_last <= cholesky_steps(block, column) - 6'd1;
                    loop_down <= 1'b0;
                    loop_x <= '0;
                    loop_g <= column_group;
                    lag_count <= '0;
                    lag_busy <= 1'b0;
                  end
                end
              end
            end
            STEP_LOOP: begin
              if (loop_done) begin
                step <= STEP_POST;
                chol_post_busy <= 1'b1;
                chol_post <= 10'd1;
                clear_bank <= 2'b10;
              end
            end
            // the inverse row starts once g has reached the hub's output stage
            STEP_POST: begin
              if (chol_post == 10'd3) begin
                if (column != 5'd0) begin
                  step <= STEP_SUM;
                  loop_busy <= 1'b1;
                  loop_kind <= LOOP_LAMBDA;
                  loop_first <= '0;
                  loop_last <= 6'(column) - 6'd1;
                  loop_down <= 1'b0;
                  loop_x <= '0;
                  loop_g <= '0;
                end else begin
                  step <= STEP_SUM_WAIT;
                end
              end
            end
            STEP_SUM: begin
              if (loop_end) begin
                step <= STEP_SUM_WAIT;
              end
            end
            STEP_SUM_WAIT: begin
              if ((!chol_post_busy || chol_post >= 10'd14) && (q_done || column == 5'd31)) begin
                step <= STEP_WRITE;
                count <= '0;
                init_count <= '0;
              end
            end
            // the row of the inverse, each entry once the hub has it, and the
            // next column's initial accumulators meanwhile
            STEP_WRITE: begin
              if (lambda_write_ready) begin
                count <= count + 10'd1;
                if (count == 10'(column)) begin
                  step <= STEP_WAIT;
                  post <= 10'd1;
                end
              end
            end
            default: begin
              post <= post + 10'd1;
              if (post >= 10'd4 && init_count == 2'd3) begin
                count <= '0;
                if (column != 5'd31) begin
                  index <= index + 6'd1;
                  step <= STEP_LOAD;
                  init_done <= 1'b1;
                end else if (block == 2'd0) begin
                  phase <= PHASE_WAIT_R1;
                end else if (block == 2'd1) begin
                  phase <= PHASE_OFF;
                  step <= STEP_FETCH;
                  index <= '0;
                  clear_bank <= 2'b11;
                  loop_busy <= 1'b1;
                  loop_kind <= LOOP_FETCH_ROW;
                  loop_first <= '0;
                  loop_last <= 6'd1;
                  loop_down <= 1'b0;
                  loop_x <= '0;
                  loop_g <= '0;
                end else begin
                  phase <= PHASE_BIAS;
                  step <= STEP_FETCH;
                  index <= '0;
                  slot_header_valid <= 1'b1;
                  clear_bank <= 2'b01;
                  loop_busy <= 1'b1;
                  loop_kind <= LOOP_FETCH_COLUMN;
                  loop_first <= '0;
                  loop_last <= 6'd31;
                  loop_down <= 1'b0;
                  loop_x <= '0;
                  loop_g <= '0;
                end
              end
            end
          endcase
        end

        PHASE_WAIT_R1: begin
          if (r1_ready && core_owns[3]) begin
            phase <= PHASE_COPY_R1;
            corr_active <= 1'b1;
            corr_count <= '0;
            corr_total <= 11'd512;
            post <= '0;
          end
        end

        PHASE_COPY_R1: begin
          if (corr_count >= corr_total) begin
            corr_active <= 1'b0;
            post <= post + 10'd1;
            if (post == 10'd12) begin
              phase <= PHASE_OFF;
              step <= STEP_FETCH;
              block <= 2'd0;
              index <= '0;
              clear_bank <= 2'b11;
              loop_busy <= 1'b1;
              loop_kind <= LOOP_FETCH_ROW;
              loop_first <= '0;
              loop_last <= 6'd1;
              loop_down <= 1'b0;
              loop_x <= '0;
              loop_g <= '0;
            end
          end
        end

        // Columns go in pairs: one read gives both rows of the inverse, and
        // the second column's products run under the first one's writes.
        PHASE_OFF: begin
          case (step)
            STEP_FETCH: begin
              if (loop_end) begin
                step <= STEP_LOOP;
                loop_busy <= 1'b1;
                loop_kind <= LOOP_OFF;
                loop_bank <= 1'b0;
                loop_down <= 1'b0;
                loop_first <= '0;
                loop_last <= 6'(column);
                loop_x <= '0;
                loop_g <= '0;
              end
            end
            STEP_LOOP: begin
              if (loop_end) begin
                off_post_busy <= 1'b1;
                off_post <= 10'd1;
                off_post_column <= column;
                if (!column[0]) begin
                  index <= index + 6'd1;
                  loop_busy <= 1'b1;
                  loop_kind <= LOOP_OFF;
                  loop_bank <= 1'b1;
                  loop_down <= 1'b0;
                  loop_first <= '0;
                  loop_last <= 6'(column) + 6'd1;
                  loop_x <= '0;
                  loop_g <= '0;
                end else if (column != 5'd31) begin
                  index <= index + 6'd1;
                  step <= STEP_FETCH;
                  clear_bank <= 2'b11;
                  loop_busy <= 1'b1;
                  loop_kind <= LOOP_FETCH_ROW;
                  loop_down <= 1'b0;
                  loop_first <= '0;
                  loop_last <= 6'(column) + 6'd2;
                  loop_x <= '0;
                  loop_g <= '0;
                end else begin
                  step <= STEP_WAIT;
                end
              end
            end
            default: begin
              if (!off_post_busy) begin
                phase <= PHASE_CHOLESKY;
                step <= STEP_LOAD;
                block <= block + 2'd1;
                index <= '0;
                count <= '0;
                next_column <= '0;
                corr_active <= 1'b1;
                corr_count <= '0;
                corr_total <= 11'd32;
                q_done <= 1'b0;
              end
            end
          endcase
        end

        PHASE_BIAS: begin
          case (step)
            STEP_FETCH: begin
              if (loop_end) begin
                step <= STEP_LOOP;
                loop_busy <= 1'b1;
                loop_kind <= LOOP_N;
                loop_down <= 1'b0;
                loop_first <= 6'(column);
                loop_last <= 6'd31;
                loop_x <= 6'(column);
                loop_g <= '0;
              end
            end
            STEP_LOOP: begin
              if (loop_end) begin
                step <= STEP_POST;
                post <= 10'd1;
                n_post_busy <= 1'b1;
                n_post <= 10'd1;
              end
            end
            STEP_POST: begin
              post <= post + 10'd1;
              if (post == 10'd1) begin
                clear_bank <= 2'b10;
              end
              // M1 waits on the bank-1 valid bits while the collection fills them
              if (post == 10'd7) begin
                step <= STEP_SECOND;
                loop_busy <= 1'b1;
                loop_kind <= LOOP_M1;
                loop_down <= 1'b0;
                loop_first <= '0;
                loop_last <= 6'd31;
                loop_x <= '0;
                loop_g <= '0;
              end
            end
            STEP_SECOND: begin
              if (loop_end) begin
                step <= STEP_SECOND_POST;
                post <= 10'd1;
              end
            end
            STEP_SECOND_POST: begin
              post <= post + 10'd1;
              if (post == 10'd13) begin
                if (column != 5'd31) begin
                  index <= index + 6'd1;
                  step <= STEP_FETCH;
                  clear_bank <= 2'b01;
                  loop_busy <= 1'b1;
                  loop_kind <= LOOP_FETCH_COLUMN;
                  loop_down <= 1'b0;
                  loop_first <= 6'(column) + 6'd1;
                  loop_last <= 6'd31;
                  loop_x <= 6'(column) + 6'd1;
                  loop_g <= '0;
                end else begin
                  step <= STEP_WAIT;
                  post <= 10'd1;
                end
              end
            end
            default: begin
              post <= post + 10'd1;
              if (post == 10'd32) begin
                correlation_release <= 1'b1;
                phase <= PHASE_FORWARD;
                step <= STEP_LOAD;
                part <= 2'd0;
                symbol <= '0;
                reader_active <= 1'b1;
                load_field <= 1'b0;
                load_symbol <= '0;
                load_ready <= 1'b0;
                load_busy <= 1'b0;
                q_hold <= '0;
              end
            end
          endcase
        end

        // both fields interleaved: part 0 and 1 are the first product of
        // field 0 and 1, part 2 and 3 the second
        PHASE_FORWARD: begin
          case (step)
            STEP_LOAD: begin
              if (load_ready && load_field == part[0] && load_symbol == symbol && (!sub_post_busy || symbol != 5'd0)) begin
                load_ready <= 1'b0;
                q_hold <= 3'd6;
                loop_bank <= part[0];
                count <= '0;
                step <= STEP_LOOP;
                if (symbol != 5'd0) begin
                  loop_busy <= 1'b1;
                  loop_kind <= LOOP_FORWARD_SUB;
                  loop_down <= 1'b0;
                  loop_first <= '0;
                  loop_last <= 6'd31;
                  loop_x <= '0;
                  loop_g <= '0;
                end
              end
            end
            STEP_LOOP: begin
              count <= count + 10'd1;
              if ((symbol == 5'd0 && !part[1] && count == 10'd2) || ((symbol != 5'd0 || part[1]) && loop_end)) begin
                sub_post_busy <= 1'b1;
                sub_post <= 10'd1;
                sub_post_second <= part[1];
                sub_post_bank <= part[0];
                sub_post_base <= region_base + (part[0] ? 11'(FIELD_CHIPS) : 11'd0) + 11'(16 * symbol);
                part <= part + 2'd1;
                if (part == 2'd0) begin
                  step <= STEP_LOAD;
                end else if (part != 2'd3) begin
                  step <= STEP_SECOND;
                end else if (symbol != 5'(SYMBOLS - 1)) begin
                  symbol <= symbol + 5'd1;
                  step <= STEP_LOAD;
                end else begin
                  step <= STEP_WAIT;
                  post <= '0;
                end
              end
            end
            STEP_SECOND: begin
              loop_bank <= part[0];
              count <= '0;
              step <= STEP_LOOP;
              loop_busy <= 1'b1;
              loop_kind <= LOOP_FORWARD_INVERSE;
              loop_down <= 1'b0;
              loop_first <= '0;
              loop_last <= 6'd31;
              loop_x <= '0;
              loop_g <= '0;
            end
            default: begin
              // the last z words reach the chip buffer before the back substitution reads them
              if (!sub_post_busy && chip_queue_count == 2'd0) begin
                post <= post + 10'd1;
              end
              if (post == 10'd4) begin
                phase <= PHASE_BACK;
                step <= STEP_LOAD;
                part <= 2'd0;
                w_ready <= '0;
                p1_ready <= '0;
              end
            end
          endcase
        end

        PHASE_BACK: begin
          case (step)
            STEP_LOAD: begin
              if (!part[1] && symbol == 5'(SYMBOLS - 1)) begin
                part <= part + 2'd1;
              end else if (!part[1] && p1_ready[part[0]]) begin
                p1_ready[part[0]] <= 1'b0;
                loop_bank <= part[0];
                step <= STEP_LOOP;
                loop_busy <= 1'b1;
                loop_kind <= LOOP_BACK_SUB;
                loop_first <= 6'd31;
                loop_last <= '0;
                loop_down <= 1'b1;
                loop_x <= 6'd31;
                loop_g <= '0;
              end else if (part[1] && w_ready[part[0]]) begin
                w_ready[part[0]] <= 1'b0;
                loop_bank <= part[0];
                step <= STEP_LOOP;
                loop_busy <= 1'b1;
                loop_kind <= LOOP_BACK_INVERSE;
                loop_first <= 6'd31;
                loop_last <= '0;
                loop_down <= 1'b1;
                loop_x <= 6'd31;
                loop_g <= 2'd2;
              end
            end
            STEP_LOOP: begin
              if (loop_end) begin
                part <= part + 2'd1;
                step <= STEP_LOAD;
                if (part == 2'd3) begin
                  if (symbol != 5'd0) begin
                    symbol <= symbol - 5'd1;
                  end else begin
                    step <= STEP_WAIT;
                    post <= '0;
                  end
                end
              end
            end
            default: begin
              if (mover_state == MOVER_IDLE && !job_valid[0] && chip_queue_count == 2'd0 && !out3_valid) begin
                post <= post + 10'd1;
              end
              if (post == 10'd20) begin
                phase <= PHASE_DRAIN;
                reader_active <= 1'b1;
                reader_count <= '0;
              end
            end
          endcase
        end

        PHASE_DRAIN: begin
          if (estimate_take && estimate_last) begin
            reader_active <= 1'b0;
            region_release[region] <= 1'b1;
            slot_done <= 1'b1;
            busy <= 1'b0;
            phase <= PHASE_IDLE;
          end
        end

        // A slot without an active code gives its header alone. Every
        // diagonal of R0 is then nl and every pivot nl * 2**14, so the floor
        // flag is nl <= 32, and G goes out as zero.
        PHASE_EMPTY: begin
          count <= count + 10'd1;
          if (count == 10'd0) begin
            b_copied <= 1'b1;
            slot_floor <= (slot_noise_load <= 16'd32);
            pivot_floor <= (slot_noise_load <= 16'd32);
          end
          if (count == 10'd1) begin
            correlation_release <= 1'b1;
            slot_header_valid <= 1'b1;
          end
          if (count == 10'd34) begin
            region_release[region] <= 1'b1;
            slot_done <= 1'b1;
            busy <= 1'b0;
            phase <= PHASE_IDLE;
          end
        end

        default: begin
          phase <= PHASE_IDLE;
        end
      endcase

    end
  end

  assign slot_done_number = slot;
  assign lane_active = busy;

  // header for bias removal
  assign header_slot = slot;
  assign header_code_mask = slot_code_mask;
  assign header_modulation = slot_modulation;
  assign header_noise_load = slot_noise_load;
  assign header_pivot_floor = slot_floor;

  // ------------------------------------------------------------ assertions

  // The factor store belongs to one slot from its Cholesky to the end of its
  // back substitution, and the next slot's b copy only writes outside that.
  logic factor_owned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor_owned <= 1'b0;
    end else if (phase == PHASE_CHOLESKY) begin
      factor_owned <= 1'b1;
    end else if (phase == PHASE_DRAIN || phase == PHASE_IDLE) begin
      factor_owned <= 1'b0;
    end
  end

  factor_ownership : assert property (@(posedge clk) disable iff (!rst_n)
    (phase == PHASE_COPY_B && (issue_access.write || issue_access.write_other)) |-> !factor_owned);

  // A chip word of the current field gets its y only once the matched filter
  // has read it for the last time, which is before the symbol under way.
  chip_word_order : assert property (@(posedge clk) disable iff (!rst_n)
    (chip_queue_push && collect_arrive && collect_route == ROUTE_CHIP && phase == PHASE_MATCH)
      |-> collect_address < field_base + 11'(16 * symbol));

  // the chip write queue never overflows
  chip_queue_room : assert property (@(posedge clk) disable iff (!rst_n)
    chip_queue_push |-> chip_queue_count != 2'd2 || chip_queue_pop);

  // the two factor writes of a copy land in different macros
  copy_macros : assert property (@(posedge clk) disable iff (!rst_n)
    (issue_access.write && issue_access.write_other) |->
      (issue_access.slots & (12'b11 << {issue_access.slot_other[3:1], 1'b0})) == 12'd0);

  // the detector leaves the chip buffer to the intake in chip phase 3
  chip_phase_three : assert property (@(posedge clk) disable iff (!rst_n)
    chip_request |-> chip_phase != 2'd3);

  // the detector drives a correlation macro only while it owns it
  correlation_owned : assert property (@(posedge clk) disable iff (!rst_n)
    (corr_enable & ~core_owns) == 4'd0);

endmodule
