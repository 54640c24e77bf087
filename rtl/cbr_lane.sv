// ============================================================================
// cbr_lane.sv : one patch column, shift and gain scaling
// ============================================================================

module cbr_lane (
  input  logic               clk_stage4,
  input  logic               clk_stage5,
  input  logic               clk_stage6,
  input  logic               clk_stage7,
  input  logic               clk_stage8,
  input  logic               clk_stage9,

  input  logic signed [7:0]  pixel,
  input  logic signed [7:0]  pixel_left,
  input  logic        [4:0]  shift_x,
  input  logic        [4:0]  shift_y,
  input  logic        [7:0]  gain,
  input  logic               convex,
  input  logic               top_row,
  input  logic signed [11:0] horizontal_above,

  output logic signed [11:0] horizontal,
  output logic signed [11:0] horizontal_held,
  output logic signed [8:0]  delta
);

  // ---------------------------------------------------------------- horizontal shift
  // h = 16 p(c) + sx (p(c-1) - p(c)), exact in 12 bits
  logic signed [8:0]  horizontal_step;
  logic signed [11:0] horizontal_product;
  logic signed [7:0]  pixel_base;

  assign horizontal_step = pixel_left - pixel;

  cbr_mul #(
    .A_WIDTH (9),
    .B_WIDTH (5),
    .P_WIDTH (12)
  ) u_horizontal (
    .clk          (clk_stage4),
    .multiplicand (horizontal_step),
    .multiplier   (shift_x),
    .product      (horizontal_product)
  );

  always_ff @(posedge clk_stage4) begin
    pixel_base <= pixel;
  end

  always_ff @(posedge clk_stage5) begin
    horizontal <= horizontal_product + {pixel_base, 4'b0000};
  end

  // ---------------------------------------------------------------- vertical shift
  // v = 16 h(r) + sy (h(r-1) - h(r)), exact in 16 bits
  logic signed [11:0] above;
  logic signed [12:0] vertical_step;
  logic signed [15:0] vertical_product;
  logic signed [15:0] vertical;

  assign above         = top_row ? 12'sd0 : horizontal_above;
  assign vertical_step = above - horizontal;

  cbr_mul #(
    .A_WIDTH (13),
    .B_WIDTH (5),
    .P_WIDTH (16)
  ) u_vertical (
    .clk          (clk_stage6),
    .multiplicand (vertical_step),
    .multiplier   (shift_y),
    .product      (vertical_product)
  );

  always_ff @(posedge clk_stage6) begin
    horizontal_held <= horizontal;
  end

  always_ff @(posedge clk_stage7) begin
    vertical <= vertical_product + {horizontal_held, 4'b0000};
  end

  // ---------------------------------------------------------------- gain scaling
  logic signed [23:0] scaled;

  cbr_mul #(
    .A_WIDTH (16),
    .B_WIDTH (8),
    .P_WIDTH (24)
  ) u_gain (
    .clk          (clk_stage8),
    .multiplicand (vertical),
    .multiplier   (gain),
    .product      (scaled)
  );

  // ---------------------------------------------------------------- rounding and sign
  // floor((s + 2^14) / 2^15) is s[23:15] plus s[14]. A convex vertex takes
  // the negation, which is the complement of both terms, so one increment
  // serves both signs.
  logic [8:0] quotient;
  logic       round_bit;

  assign quotient  = scaled[23:15] ^ {9{convex}};
  assign round_bit = scaled[14] ^ convex;

  always_ff @(posedge clk_stage9) begin
    delta <= quotient + 9'(round_bit);
  end

endmodule
