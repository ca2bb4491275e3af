// Window normalizer from the corner sums and queued square sums, one row ahead.
module fdt_lane_variance
  import fdt_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic [NORM_W-1:0]                 floor_value,
  input  logic                              sq_valid,
  input  logic [ROW_COUNT_BITS-1:0]         sq_row,
  input  logic [N_WIN-1:0][SQ_BITS-1:0]     sq_sum,
  output logic                              sq_pop,
  output logic                              request,
  input  logic                              grant,
  output logic [5:0]                        addr_top,
  output logic [5:0]                        addr_bottom,
  input  logic [II_ROW_BITS-1:0]            row_top,
  input  logic [II_ROW_BITS-1:0]            row_bottom,
  input  logic                              take,
  output logic                              norm_valid,
  output logic [ROW_COUNT_BITS-1:0]         norm_row,
  output logic [N_WIN-1:0][NORM_W-1:0]      norm
);

  logic                          busy;
  logic                          stage1;
  logic                          stage2;
  logic                          stage3;
  logic                          stage4;
  logic                          stage5;
  logic [N_WIN-1:0][SQ_BITS-1:0] square_sum;
  logic [ROW_COUNT_BITS-1:0]     row;

  // CORNER READ
  // Two results are held, so the read for a window row two ahead can go in
  // the cycle that the walker takes the current one, which is a cycle
  // without a rectangle.
  logic                         spare_valid;
  logic [ROW_COUNT_BITS-1:0]    spare_row;
  logic [N_WIN-1:0][NORM_W-1:0] spare_norm;

  assign request = sq_valid & ~busy & (~spare_valid | take);
  assign sq_pop = grant;
  assign addr_top = sq_row[5:0];
  assign addr_bottom = sq_row[5:0] + 6'(WIN);

  always_ff @(posedge clk) begin
    if (grant) begin
      square_sum <= sq_sum;
      row <= sq_row;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      stage3 <= 1'b0;
      stage4 <= 1'b0;
      stage5 <= 1'b0;
    end else begin
      stage1 <= grant;
      stage2 <= stage1;
      stage3 <= stage2;
      stage4 <= stage3;
      stage5 <= stage4;
    end
  end

  // WINDOW SUM
  logic [N_WIN-1:0][II_BITS-1:0] window_sum;

  always_ff @(posedge clk) begin
    if (stage2) begin
      for (int i = 0; i < N_WIN; i++) begin
        window_sum[i] <= row_bottom[(i+WIN)*II_BITS +: II_BITS] - row_top[(i+WIN)*II_BITS +: II_BITS]
                       - row_bottom[i*II_BITS +: II_BITS] + row_top[i*II_BITS +: II_BITS];
      end
    end
  end

  // SQUARES
  // The window sum is squared from its three 6-bit pieces a, b and c,
  // as a^2, b^2, c^2, ab, ac and bc, added in the next cycle.
  logic [N_WIN-1:0][5:0][11:0] piece_product;
  logic [N_WIN-1:0][35:0]      scaled_sum;
  logic [N_WIN-1:0][35:0]      sum_squared;
  logic [N_WIN-1:0][35:0]      scaled_late;

  always_ff @(posedge clk) begin
    if (stage3) begin
      for (int i = 0; i < N_WIN; i++) begin
        piece_product[i][0] <= 12'(window_sum[i][17:12]) * 12'(window_sum[i][17:12]);
        piece_product[i][1] <= 12'(window_sum[i][11:6]) * 12'(window_sum[i][11:6]);
        piece_product[i][2] <= 12'(window_sum[i][5:0]) * 12'(window_sum[i][5:0]);
        piece_product[i][3] <= 12'(window_sum[i][17:12]) * 12'(window_sum[i][11:6]);
        piece_product[i][4] <= 12'(window_sum[i][17:12]) * 12'(window_sum[i][5:0]);
        piece_product[i][5] <= 12'(window_sum[i][11:6]) * 12'(window_sum[i][5:0]);
        scaled_sum[i] <= (36'(square_sum[i]) << 9) + (36'(square_sum[i]) << 6);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage4) begin
      for (int i = 0; i < N_WIN; i++) begin
        sum_squared[i] <= (36'(piece_product[i][0]) << 24) + (36'(piece_product[i][1]) << 12)
                        + 36'(piece_product[i][2]) + (36'(piece_product[i][3]) << 19)
                        + (36'(piece_product[i][4]) << 13) + (36'(piece_product[i][5]) << 7);
        scaled_late[i] <= scaled_sum[i];
      end
    end
  end

  // ROOTS
  logic [N_WIN-1:0]       root_done;
  logic [N_WIN-1:0][17:0] root;

  for (genvar i = 0; i < N_WIN; i++) begin : g_root
    fdt_lane_sqrt u_sqrt (
      .clk      (clk),
      .reset    (reset),
      .start    (stage5),
      .radicand (scaled_late[i] - sum_squared[i]),
      .done     (root_done[i]),
      .root     (root[i])
    );
  end

  // NORMALIZER
  // The head result goes to the walker and the spare one waits behind it.
  logic [N_WIN-1:0][NORM_W-1:0] result;
  logic                         fill_head;
  logic                         fill_spare;
  logic                         move_spare;

  always_comb begin
    for (int i = 0; i < N_WIN; i++) begin
      if (root[i][NORM_W-1:0] > floor_value) begin
        result[i] = root[i][NORM_W-1:0];
      end else begin
        result[i] = floor_value;
      end
    end
  end

  assign move_spare = take && spare_valid;
  assign fill_head = root_done[0] && (!norm_valid || (take && !spare_valid));
  assign fill_spare = root_done[0] && !fill_head;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      norm_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (grant) begin
        busy <= 1'b1;
      end
      if (root_done[0]) begin
        busy <= 1'b0;
      end
      norm_valid <= (norm_valid && !take) || move_spare || fill_head;
      spare_valid <= (spare_valid && !take) || fill_spare;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_head) begin
      norm_row <= row;
      norm <= result;
    end else if (move_spare) begin
      norm_row <= spare_row;
      norm <= spare_norm;
    end
    if (fill_spare) begin
      spare_row <= row;
      spare_norm <= result;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(fill_spare && spare_valid && !take));
    end
  end

endmodule
