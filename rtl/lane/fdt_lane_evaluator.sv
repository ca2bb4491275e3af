// Feature evaluator of one window: rectangle, feature and stage sums.
module fdt_lane_evaluator
  import fdt_pkg::*;
(
  input  logic                    clk,
  input  logic signed [15:0]      s0_threshold,
  input  logic [NORM_W-1:0]       s0_norm,
  input  logic [II_BITS-1:0]      top_near,
  input  logic [II_BITS-1:0]      top_far,
  input  logic [II_BITS-1:0]      bottom_near,
  input  logic [II_BITS-1:0]      bottom_far,
  input  logic                    s3_rect,
  input  logic [1:0]              s3_weight,
  input  logic                    s3_first_rect,
  input  logic signed [11:0]      s4_leaf_left,
  input  logic signed [11:0]      s4_leaf_right,
  input  logic                    s5_feature,
  input  logic                    s5_first_feature,
  input  logic signed [15:0]      s5_stage_threshold,
  output logic                    s6_pass
);

  localparam int PRODUCT_BITS = 34;

  // THRESHOLD TIMES NORMALIZER
  // Local operand copies keep the shared issue registers off the multiplier's fan-out.
  logic signed [15:0]             threshold_s1;
  logic [NORM_W-1:0]              norm_s1;
  logic signed [20:0]             partial [4];
  logic signed [PRODUCT_BITS-1:0] product_s3;
  logic signed [PRODUCT_BITS-1:0] product_s4;

  always_ff @(posedge clk) begin
    threshold_s1 <= s0_threshold;
    norm_s1 <= s0_norm;
    partial[0] <= threshold_s1 * $signed({1'b0, norm_s1[3:0]});
    partial[1] <= threshold_s1 * $signed({1'b0, norm_s1[7:4]});
    partial[2] <= threshold_s1 * $signed({1'b0, norm_s1[11:8]});
    partial[3] <= threshold_s1 * $signed({1'b0, norm_s1[16:12]});
    product_s3 <= PRODUCT_BITS'(partial[0]) + (PRODUCT_BITS'(partial[1]) <<< 4)
                + (PRODUCT_BITS'(partial[2]) <<< 8) + (PRODUCT_BITS'(partial[3]) <<< 12);
    product_s4 <= product_s3;
  end

  // RECTANGLE SUM
  logic [II_BITS-1:0] rect_sum;

  always_ff @(posedge clk) begin
    rect_sum <= bottom_far - top_far - bottom_near + top_near;
  end

  // FEATURE SUM
  // The weight is applied as two addends and a carry. Weight -1 adds ~R + 1,
  // and 2R serves both +2 and +3.
  logic signed [FEATURE_BITS-1:0] feature;
  logic [FEATURE_BITS-1:0]        rect_wide;
  logic [FEATURE_BITS-1:0]        addend_single;
  logic [FEATURE_BITS-1:0]        addend_double;
  logic [FEATURE_BITS-1:0]        feature_base;

  always_comb begin
    rect_wide = FEATURE_BITS'(rect_sum);
    case (s3_weight)
      2'd0:    addend_single = ~rect_wide;
      2'd2:    addend_single = '0;
      default: addend_single = rect_wide;
    endcase
    if (s3_weight[1]) begin
      addend_double = rect_wide << 1;
    end else begin
      addend_double = '0;
    end
    if (s3_first_rect) begin
      feature_base = '0;
    end else begin
      feature_base = feature;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_rect) begin
      feature <= feature_base + addend_single + addend_double + FEATURE_BITS'(s3_weight == 2'd0);
    end
  end

  // LEAF
  logic signed [PRODUCT_BITS-1:0] feature_scaled;
  logic signed [11:0]             leaf;

  assign feature_scaled = PRODUCT_BITS'(feature) <<< 12;

  always_ff @(posedge clk) begin
    if (feature_scaled < product_s4) begin
      leaf <= s4_leaf_left;
    end else begin
      leaf <= s4_leaf_right;
    end
  end

  // STAGE SUM AND VERDICT
  logic signed [FEATURE_BITS-1:0] stage_sum;
  logic signed [FEATURE_BITS-1:0] stage_base;
  logic signed [FEATURE_BITS:0]   margin;

  always_comb begin
    if (s5_first_feature) begin
      stage_base = '0;
    end else begin
      stage_base = stage_sum;
    end
    margin = (FEATURE_BITS + 1)'(stage_base) + (FEATURE_BITS + 1)'(leaf)
           - (FEATURE_BITS + 1)'(s5_stage_threshold);
  end

  always_ff @(posedge clk) begin
    if (s5_feature) begin
      stage_sum <= stage_base + FEATURE_BITS'(leaf);
      s6_pass <= !margin[FEATURE_BITS];
    end
  end

endmodule
