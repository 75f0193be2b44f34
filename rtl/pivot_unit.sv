// Reciprocal square root of a Cholesky pivot, g = floor(2**24 / sqrt(p)) for a
// pivot already clamped to the floor 2**19, so the largest g with
// g * g * p <= 2**48. The root is built from bit 14 down. For the bit b under
// trial we keep the budget R = 2**48 - g*g*p, Q = 2**(b+1) * g * p and
// P = 2**(2b) * p, so that the bit stays when Q + P <= R, every update is a
// fixed shift, and both updates of Q are formed before the decision. Three
// bits are decided a cycle, in five cycles, and g is registered at every lane
// one cycle after it leaves here.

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

  logic [48:0] budget;
  logic [55:0] scaled_root;
  logic [57:0] scaled_pivot;
  logic [14:0] root;
  logic [2:0]  step;
  logic        running;

  // three trial bits
  logic [48:0] budget_next [4];
  logic [55:0] scaled_root_next [4];
  logic [57:0] scaled_pivot_next [4];
  logic [14:0] root_next [4];

  always_comb begin
    budget_next[0] = budget;
    scaled_root_next[0] = scaled_root;
    scaled_pivot_next[0] = scaled_pivot;
    root_next[0] = root;
    for (int t = 0; t < 3; t++) begin
      logic        oversize;
      logic [50:0] remainder;
      logic        keep;
      logic [55:0] root_kept;
      oversize = (|scaled_root_next[t][55:49]) || (|scaled_pivot_next[t][57:49]);
      remainder = 51'(budget_next[t]) - 51'(scaled_root_next[t][48:0]) - 51'(scaled_pivot_next[t][48:0]);
      keep = !oversize && !remainder[50];
      root_kept = (scaled_root_next[t] >> 1) + 56'(scaled_pivot_next[t]);
      budget_next[t + 1] = keep ? remainder[48:0] : budget_next[t];
      scaled_root_next[t + 1] = keep ? root_kept : (scaled_root_next[t] >> 1);
      scaled_pivot_next[t + 1] = scaled_pivot_next[t] >> 2;
      root_next[t + 1] = {root_next[t][13:0], keep};
    end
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
      budget <= 49'h1000000000000;
      scaled_root <= '0;
      scaled_pivot <= {1'b0, pivot_value, 28'd0};
      root <= '0;
    end else if (running) begin
      budget <= budget_next[3];
      scaled_root <= scaled_root_next[3];
      scaled_pivot <= scaled_pivot_next[3];
      root <= root_next[3];
    end
  end

  assign reciprocal = {1'b0, root};

  // The Cholesky column loop counts on this latency.
  latency : assert property (@(posedge clk) disable iff (!rst_n)
    $past(pivot_valid, STEPS + 1) |-> reciprocal_valid);

endmodule
