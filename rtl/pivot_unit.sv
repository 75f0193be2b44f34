// Reciprocal square root of a Cholesky pivot, g = floor(2**24 / sqrt(p)), the
// largest g with g * g * p <= 2**48, for a pivot already clamped to the floor
// 2**19. The top seven bits of g come straight from compares of p against the
// fixed thresholds 2**32 / k**2, in the cycle that loads the pivot. The next
// cycle turns them into the budget R = 2**48 - g*g*p, and four cycles of two
// bits each finish g from bit 7 down, with Q = 2**(b+1) * g * p and
// P = 2**(2b) * p for the bit b under trial, which stays when Q + P <= R.

module pivot_unit (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pivot_valid,
  input  logic [28:0] pivot_value,
  input  logic        pivot_floor,

  output logic        reciprocal_valid,
  output logic [15:0] reciprocal,
  output logic        floor_seen
);

  localparam int STEPS = 5;

  // top bits: k passes while k * k * p <= 2**32
  function automatic logic [28:0] threshold(input int k);
    longint limit;
    limit = (longint'(1) << 32) / (longint'(k) * longint'(k));
    return (limit > longint'(29'h1FFFFFFF)) ? 29'h1FFFFFFF : 29'(limit);
  endfunction

  logic [127:0] top_pass;
  logic [6:0]   top_next;
  logic [13:0]  top_square_next;

  always_comb begin
    top_pass = '0;
    for (int k = 1; k < 128; k++) begin
      top_pass[k] = pivot_value <= threshold(k);
    end
    top_next = '0;
    top_square_next = '0;
    for (int k = 1; k < 128; k++) begin
      if (top_pass[k] && (k == 127 || !top_pass[k + 1])) begin
        top_next = top_next | 7'(k);
        top_square_next = top_square_next | 14'(k * k);
      end
    end
  end

  // state of the recurrence
  logic [2:0]  step;
  logic        running;
  logic [28:0] pivot;
  logic [6:0]  top;
  logic [13:0] top_square;
  logic [48:0] budget;
  logic [52:0] root_term;
  logic [42:0] pivot_term;
  logic [14:0] root;

  // two bits a cycle: bit b, then bit b-1 after a 0 or a 1 at b
  logic signed [55:0] trial_first;
  logic signed [55:0] trial_low;
  logic signed [55:0] trial_high;
  logic               keep_first;
  logic               keep_second;
  logic [48:0]        budget_next;
  logic [52:0]        root_options [4];

  assign trial_first = 56'(budget) - 56'(root_term) - 56'(pivot_term);
  assign trial_low = 56'(budget) - 56'(root_term >> 1) - 56'(pivot_term >> 2);
  assign trial_high = 56'(budget) - 56'(root_term) - 56'(root_term >> 1) - 56'({pivot_term, 1'b0}) - 56'(pivot_term >> 2);

  assign keep_first = !trial_first[55];
  assign keep_second = keep_first ? !trial_high[55] : !trial_low[55];

  always_comb begin
    case ({keep_first, keep_second})
      2'b11:   budget_next = trial_high[48:0];
      2'b10:   budget_next = trial_first[48:0];
      2'b01:   budget_next = trial_low[48:0];
      default: budget_next = budget;
    endcase
  end

  // Q / 4 + c * P / 4 for the two decided bits c
  for (genvar c = 0; c < 4; c++) begin : g_root_option
    assign root_options[c] = (root_term >> 2) + 53'(c) * 53'(pivot_term >> 2);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
      reciprocal_valid <= 1'b0;
      floor_seen <= 1'b0;
    end else begin
      reciprocal_valid <= 1'b0;
      floor_seen <= 1'b0;
      if (pivot_valid) begin
        running <= 1'b1;
        step <= '0;
        floor_seen <= pivot_floor;
      end else if (running) begin
        step <= step + 3'd1;
        if (step == 3'(STEPS - 1)) begin
          running <= 1'b0;
          reciprocal_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pivot_valid) begin
      pivot <= pivot_value;
      top <= top_next;
      top_square <= top_square_next;
    end else if (running && step == 3'd0) begin
      budget <= 49'h1000000000000 - (49'(43'(top_square) * 43'(pivot)) << 16);
      root_term <= 53'(36'(top) * 36'(pivot)) << 16;
      pivot_term <= 43'(pivot) << 14;
      root <= {top, 8'd0};
    end else if (running) begin
      budget <= budget_next;
      root_term <= root_options[{keep_first, keep_second}];
      pivot_term <= pivot_term >> 4;
      root <= root | (15'({keep_first, keep_second}) << (2 * (4 - int'(step))));
    end
  end

  assign reciprocal = {1'b0, root};

  // The Cholesky column loop counts on this latency.
  latency : assert property (@(posedge clk) disable iff (!rst_n)
    $past(pivot_valid, STEPS + 1) |-> reciprocal_valid);

endmodule
