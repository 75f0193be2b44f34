// Reciprocal square root of a Cholesky pivot, g = floor(2**24 / sqrt(p)) for a
// pivot already clamped to the floor 2**19, so the largest g with
// g * g * p <= 2**48. The root is built from bit 14 down. For the bit b under
// trial we keep the budget R = 2**48 - g*g*p, Q = 2**(b+1) * g * p and
// P = 2**(2b) * p, so that the bit stays when Q + P <= R. Three bits are
// decided a cycle, in five cycles, and g is registered at every lane one cycle
// after it leaves here. The seven trials of a cycle are formed side by side,
// each as R less a fixed sum of shifted Q and P, and the three decisions only
// select among them, so a cycle holds one carry chain.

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

  // Q and P scaled by 2**s / 16, s from 0 to 5; every shift is exact, because
  // Q is a multiple of 2**(2b+2) and P of 2**(2b), with b >= 2.
  function automatic logic [63:0] term(input logic [57:0] value, input int scale);
    return (64'(value) << scale) >> 4;
  endfunction

  // A trial passes when R minus the sum of its terms is not negative. A term of
  // 2**49 or more fails it at once, so the sum is formed on 49-bit terms.
  function automatic logic trial(input logic [48:0] remaining, input logic [63:0] terms [7],
                                 output logic [48:0] difference);
    logic        oversize;
    logic [53:0] total;
    oversize = 1'b0;
    total = 54'(remaining);
    for (int i = 0; i < 7; i++) begin
      oversize = oversize || (|terms[i][63:49]);
      total = total - 54'(terms[i][48:0]);
    end
    difference = total[48:0];
    return !oversize && !total[53];
  endfunction

  // terms of the seven trials: bit b, bit b-1 after k1, bit b-2 after k1 k2
  logic [63:0] terms [7][7];
  logic [48:0] difference [7];
  logic        pass [7];

  always_comb begin
    for (int t = 0; t < 7; t++) begin
      for (int i = 0; i < 7; i++) begin
        terms[t][i] = '0;
      end
    end
    // bit b
    terms[0][0] = term(scaled_root, 4);
    terms[0][1] = term(scaled_pivot, 4);
    // bit b-1, k1 = 0
    terms[1][0] = term(scaled_root, 3);
    terms[1][1] = term(scaled_pivot, 2);
    // bit b-1, k1 = 1
    terms[2][0] = term(scaled_root, 4);
    terms[2][1] = term(scaled_root, 3);
    terms[2][2] = term(scaled_pivot, 5);
    terms[2][3] = term(scaled_pivot, 2);
    // bit b-2, k1 k2 = 00
    terms[3][0] = term(scaled_root, 2);
    terms[3][1] = term(scaled_pivot, 0);
    // bit b-2, k1 k2 = 01
    terms[4][0] = term(scaled_root, 3);
    terms[4][1] = term(scaled_root, 2);
    terms[4][2] = term(scaled_pivot, 3);
    terms[4][3] = term(scaled_pivot, 0);
    // bit b-2, k1 k2 = 10
    terms[5][0] = term(scaled_root, 4);
    terms[5][1] = term(scaled_root, 2);
    terms[5][2] = term(scaled_pivot, 4);
    terms[5][3] = term(scaled_pivot, 3);
    terms[5][4] = term(scaled_pivot, 0);
    // bit b-2, k1 k2 = 11
    terms[6][0] = term(scaled_root, 4);
    terms[6][1] = term(scaled_root, 3);
    terms[6][2] = term(scaled_root, 2);
    terms[6][3] = term(scaled_pivot, 5);
    terms[6][4] = term(scaled_pivot, 4);
    terms[6][5] = term(scaled_pivot, 0);
    for (int t = 0; t < 7; t++) begin
      pass[t] = trial(budget, terms[t], difference[t]);
    end
  end

  // decisions and the next state
  logic        keep_first;
  logic        keep_second;
  logic        keep_third;
  logic [48:0] budget_next;
  logic [55:0] root_options [8];
  logic [55:0] scaled_root_next;

  assign keep_first = pass[0];
  assign keep_second = keep_first ? pass[2] : pass[1];
  assign keep_third = pass[3 + {keep_first, keep_second}];

  always_comb begin
    if (keep_third) begin
      budget_next = difference[3 + {keep_first, keep_second}];
    end else if (keep_second) begin
      budget_next = difference[1 + keep_first];
    end else if (keep_first) begin
      budget_next = difference[0];
    end else begin
      budget_next = budget;
    end
  end

  // Q / 8 + c * P / 16 for the three decided bits c
  for (genvar c = 0; c < 8; c++) begin : g_root_option
    assign root_options[c] = (scaled_root >> 3) + 56'(c) * 56'(scaled_pivot >> 4);
  end

  assign scaled_root_next = root_options[{keep_first, keep_second, keep_third}];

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
      budget <= budget_next;
      scaled_root <= scaled_root_next;
      scaled_pivot <= scaled_pivot >> 6;
      root <= {root[11:0], keep_first, keep_second, keep_third};
    end
  end

  assign reciprocal = {1'b0, root};

  // The Cholesky column loop counts on this latency.
  latency : assert property (@(posedge clk) disable iff (!rst_n)
    $past(pivot_valid, STEPS + 1) |-> reciprocal_valid);

endmodule
