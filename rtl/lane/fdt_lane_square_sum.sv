// Sliding window square sums, queued with their window rows.
module fdt_lane_square_sum
  import fdt_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 test_mode,
  input  logic                                 band_start,
  input  logic                                 second_half,
  input  logic [N_WIN-1:0][ROW_SQ_BITS-1:0]    row_sum,
  input  logic [11:0]                          row_index,   // pixel row of the second half
  input  logic                                 push,
  input  logic [ROW_COUNT_BITS-1:0]            push_row,    // window row top
  input  logic                                 pop,
  output logic                                 head_valid,
  output logic [ROW_COUNT_BITS-1:0]            head_row,
  output logic [N_WIN-1:0][SQ_BITS-1:0]        head_sum,
  output logic [$clog2(SQ_QUEUE_DEPTH):0]      fill
);

  localparam int DEPTH = SQ_QUEUE_DEPTH;
  localparam int PTR_W = $clog2(DEPTH);

  logic [N_WIN-1:0][ROW_SQ_BITS-1:0] line [WIN];
  logic [N_WIN-1:0][SQ_BITS-1:0]     window_sum;
  logic                              line_clk;
  logic                              queue_clk;

  // ROW LINE
  fdt_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (second_half),
    .test_enable (test_mode),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line[0] <= row_sum;
    for (int k = 1; k < WIN; k++) begin
      line[k] <= line[k-1];
    end
  end

  // SLIDING SUMS
  always_ff @(posedge clk) begin
    if (band_start) begin
      window_sum <= '0;
    end else if (second_half) begin
      for (int i = 0; i < N_WIN; i++) begin
        if (row_index >= 12'(WIN)) begin
          window_sum[i] <= window_sum[i] + SQ_BITS'(row_sum[i]) - SQ_BITS'(line[WIN-1][i]);
        end else begin
          window_sum[i] <= window_sum[i] + SQ_BITS'(row_sum[i]);
        end
      end
    end
  end

  // WINDOW ROW QUEUE
  logic [ROW_COUNT_BITS-1:0]     queue_row [DEPTH];
  logic [N_WIN-1:0][SQ_BITS-1:0] queue_sum [DEPTH];
  logic [PTR_W-1:0]              write_ptr;
  logic [PTR_W-1:0]              read_ptr;
  logic [PTR_W:0]                count;
  logic                          pop_now;

  fdt_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (test_mode),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (push) begin
      queue_row[write_ptr] <= push_row;
      queue_sum[write_ptr] <= window_sum;
    end
  end

  assign pop_now = pop & head_valid;

  logic [PTR_W:0] count_next;

  always_comb begin
    case ({push, pop_now})
      2'b10:   count_next = count + 1'b1;
      2'b01:   count_next = count - 1'b1;
      default: count_next = count;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop_now) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count_next;
      head_valid <= count_next != '0;
    end
  end

  assign fill = count;
  assign head_row = queue_row[read_ptr];
  assign head_sum = queue_sum[read_ptr];

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && count == (PTR_W + 1)'(DEPTH) && !pop_now));
    end
  end

endmodule
