// Shared multiply-accumulate datapath with five register stages.
module fdt_mac (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [31:0] in_c,
  input  logic [5:0]  in_shift,
  input  logic        in_negate,
  output logic        out_valid,
  output logic [31:0] out_result
);

  // OPERAND STAGE
  logic               s0_valid;
  logic signed [31:0] s0_a;
  logic [31:0]        s0_b;
  logic signed [31:0] s0_c;
  logic [5:0]         s0_shift;
  logic               s0_negate;

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s0_a <= in_a;
    s0_b <= in_b;
    s0_c <= in_c;
    s0_shift <= in_shift;
    s0_negate <= in_negate;
  end

  // PARTIAL PRODUCTS
  // b is cut into seven unsigned nibbles and a signed top nibble, so each
  // product is a 32 x 5 multiply that fits one cycle with its carry chain.
  logic signed [4:0]  b_digit [8];
  logic signed [65:0] c_shifted;
  logic [65:0]        round_term;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      b_digit[i] = {1'b0, s0_b[4 * i +: 4]};
    end
    b_digit[7] = {s0_b[31], s0_b[31:28]};
  end

  assign c_shifted = 66'(s0_c) <<< s0_shift;

  // round is 2^(sh-1). The two product halves are negated apart, so their
  // two +1 terms ride with it.
  always_comb begin
    round_term = {64'd0, s0_negate, 1'b0};
    if (s0_shift != 6'd0) begin
      round_term = round_term + (66'd1 << (s0_shift - 6'd1));
    end
  end

  logic               s1_valid;
  logic signed [36:0] s1_part [8];
  logic signed [65:0] s1_c_shifted;
  logic [65:0]        s1_round;
  logic [5:0]         s1_shift;
  logic               s1_negate;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      s1_part[i] <= s0_a * b_digit[i];
    end
    s1_c_shifted <= c_shifted;
    s1_round <= round_term;
    s1_shift <= s0_shift;
    s1_negate <= s0_negate;
  end

  // PRODUCT SUM
  // The eight digits are added in two halves here, and the halves meet in the
  // accumulate stage.
  logic               s2_valid;
  logic signed [65:0] s2_product_low;
  logic signed [65:0] s2_product_high;
  logic signed [65:0] s2_c_shifted;
  logic [65:0]        s2_round;
  logic [5:0]         s2_shift;
  logic               s2_negate;
  logic signed [65:0] sum_low;
  logic signed [65:0] sum_high;

  always_comb begin
    sum_low = '0;
    sum_high = '0;
    for (int i = 0; i < 4; i++) begin
      sum_low = sum_low + (66'(s1_part[i]) <<< (4 * i));
      sum_high = sum_high + (66'(s1_part[i + 4]) <<< (4 * i + 16));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_product_low <= sum_low;
    s2_product_high <= sum_high;
    s2_c_shifted <= s1_c_shifted;
    s2_round <= s1_round;
    s2_shift <= s1_shift;
    s2_negate <= s1_negate;
  end

  // ACCUMULATE
  logic               s3_valid;
  logic signed [65:0] s3_sum;
  logic [5:0]         s3_shift;
  logic [65:0]        low_signed;
  logic [65:0]        high_signed;

  assign low_signed = s2_product_low ^ {66{s2_negate}};
  assign high_signed = s2_product_high ^ {66{s2_negate}};

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_sum <= low_signed + high_signed + s2_c_shifted + s2_round;
    s3_shift <= s2_shift;
  end

  // SHIFT AND SATURATE
  logic signed [65:0] shifted;
  logic               fits;
  logic [31:0]        saturated;

  assign shifted = s3_sum >>> s3_shift;
  assign fits = (shifted[65:31] == {35{1'b0}}) || (shifted[65:31] == {35{1'b1}});

  always_comb begin
    if (fits) begin
      saturated = shifted[31:0];
    end else if (shifted[65]) begin
      saturated = 32'h8000_0000;
    end else begin
      saturated = 32'h7fff_ffff;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_result <= saturated;
  end

endmodule
