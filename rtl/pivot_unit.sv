// Reciprocal square root of a Cholesky pivot, g = floor(2**24 / sqrt(p)) for a
// pivot already clamped to the floor 2**19. The result is built bit by bit from
// bit 14 down, keeping A = g*g*p and B = g*p, so that trying bit b costs one
// three-input sum: bit b is kept when A + 2**(b+1)*B + 2**(2b)*p <= 2**48. Three
// bits are decided per cycle, five cycles in all, and g is registered at every
// lane one cycle after it leaves here.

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
  localparam logic [59:0] LIMIT = 60'h1000000000000;

  logic [28:0] pivot;
  logic [48:0] square;
  logic [39:0] product;
  logic [14:0] root;
  logic [2:0]  step;
  logic        running;

  // three trial bits, b = 14 - 3 * step down to 12 - 3 * step
  logic [48:0] square_next [4];
  logic [39:0] product_next [4];
  logic [14:0] root_next [4];

  always_comb begin
    square_next[0] = square;
    product_next[0] = product;
    root_next[0] = root;
    for (int t = 0; t < 3; t++) begin
      int bit_index;
      logic [59:0] trial;
      bit_index = 14 - 3 * int'(step) - t;
      trial = 60'(square_next[t]) + (60'(product_next[t]) << (bit_index + 1)) + (60'(pivot) << (2 * bit_index));
      square_next[t + 1] = square_next[t];
      product_next[t + 1] = product_next[t];
      root_next[t + 1] = root_next[t];
      if (trial <= LIMIT) begin
        square_next[t + 1] = trial[48:0];
        product_next[t + 1] = product_next[t] + (40'(pivot) << bit_index);
        root_next[t + 1] = root_next[t] | (15'd1 << bit_index);
      end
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
      pivot <= pivot_value;
      square <= '0;
      product <= '0;
      root <= '0;
    end else if (running) begin
      square <= square_next[3];
      product <= product_next[3];
      root <= root_next[3];
    end
  end

  assign reciprocal = {1'b0, root};

  // The Cholesky column loop counts on this latency.
  latency : assert property (@(posedge clk) disable iff (!rst_n)
    $past(pivot_valid, STEPS + 1) |-> reciprocal_valid);

endmodule
