// Integral row builder: line sums of each pixel row added to the row above.
module fdt_lane_builder
  import fdt_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              test_mode,
  input  logic                              beat_valid,
  input  logic [BAND_W-1:0]                 beat_data,
  output logic                              beat_pop,
  input  logic [ROW_COUNT_BITS-1:0]         window_top,
  input  logic [ROW_COUNT_BITS-1:0]         next_top,      // next window row to start
  output logic [ROW_COUNT_BITS-1:0]         front_row,
  input  logic [1:0]                        band_free,
  output logic                              band_write,
  output logic                              band_index,
  output logic [BAND_W-1:0]                 band_header,
  output logic                              write_request,
  output logic                              write_soon,    // the next window rows need the pending row
  output logic [ROW_COUNT_BITS-1:0]         write_row,
  output logic [II_ROW_BITS-1:0]            write_data,
  input  logic                              write_grant,
  input  logic                              sq_pop,
  output logic                              sq_valid,
  output logic [ROW_COUNT_BITS-1:0]         sq_row,
  output logic [N_WIN-1:0][SQ_BITS-1:0]     sq_sum
);

  localparam int BEAT_PIXELS = BAND_W / 8;
  localparam int SECOND_PIXELS = BAND_PIXELS - BEAT_PIXELS;
  localparam int GROUPS = BEAT_PIXELS / 4;
  localparam int EXTRAS = (N_WIN > 1) ? N_WIN - 1 : 1;

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_FIRST = 2'd1;
  localparam logic [1:0] KIND_SECOND = 2'd2;

  logic advance;
  logic pending;

  // FRONT
  logic [11:0]               rows_left;
  logic                      second_next;
  logic [11:0]               row_count;
  logic [ROW_COUNT_BITS-1:0] next_row;
  logic                      band_parity;
  logic [1:0]                head_kind;
  logic [ROW_COUNT_BITS-1:0] ahead;
  logic                      admit;
  logic                      take;

  always_comb begin
    if (second_next) begin
      head_kind = KIND_SECOND;
    end else if (rows_left == '0) begin
      head_kind = KIND_HEADER;
    end else begin
      head_kind = KIND_FIRST;
    end
  end

  assign ahead = next_row - window_top;

  // SQUARE SUM ROOM
  // A row that completes a window row's square sums is taken only while the
  // queue, with the pushes still in the pipeline, has room for it. Rows
  // without a push are bounded by the memory alone, so the next band's first
  // rows can be written while the current band is walked. That bound stops a
  // few rows short of the buffer, because the last word of a window row can
  // still issue after the walker has moved on to the next row.
  localparam int FILL_W = $clog2(SQ_QUEUE_DEPTH) + 1;

  logic              row_pushes;
  logic [FILL_W-1:0] sq_fill;
  logic [FILL_W-1:0] pushes_in_flight;
  logic              sq_room;
  logic              push_taken;
  logic              push_done;

  assign row_pushes = row_count >= 12'(WIN - 1);
  assign sq_room = sq_fill + pushes_in_flight < FILL_W'(SQ_QUEUE_DEPTH);

  always_comb begin
    case (head_kind)
      KIND_HEADER: admit = band_free[band_parity] && ahead < ROW_COUNT_BITS'(ROWS_AHEAD);
      KIND_FIRST:  admit = ahead < ROW_COUNT_BITS'(ROWS_AHEAD) && (!row_pushes || sq_room);
      default:     admit = 1'b1;
    endcase
  end

  assign take = advance & beat_valid & admit;
  assign front_row = next_row;
  assign beat_pop = take;
  assign push_taken = take && head_kind == KIND_FIRST && row_pushes;

  always_ff @(posedge clk) begin
    if (reset) begin
      pushes_in_flight <= '0;
    end else begin
      pushes_in_flight <= pushes_in_flight + FILL_W'(push_taken) - FILL_W'(push_done);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rows_left <= '0;
      second_next <= 1'b0;
      row_count <= '0;
      next_row <= '0;
      band_parity <= 1'b0;
    end else if (take) begin
      case (head_kind)
        KIND_HEADER: begin
          rows_left <= beat_data[59:48];
          row_count <= '0;
          next_row <= next_row + 1'b1;
          band_parity <= ~band_parity;
        end
        KIND_FIRST: begin
          second_next <= 1'b1;
        end
        default: begin
          second_next <= 1'b0;
          rows_left <= rows_left - 1'b1;
          row_count <= row_count + 1'b1;
          next_row <= next_row + 1'b1;
        end
      endcase
    end
  end

  assign band_write = take && head_kind == KIND_HEADER;
  assign band_index = band_parity;
  assign band_header = beat_data;

  // STAGE 0: BEAT
  logic                        b0_valid;
  logic [1:0]                  b0_kind;
  logic [BEAT_PIXELS-1:0][7:0] b0_pixel;
  logic [11:0]                 b0_row;
  logic [ROW_COUNT_BITS-1:0]   b0_target;

  always_ff @(posedge clk) begin
    if (reset) begin
      b0_valid <= 1'b0;
    end else if (advance) begin
      b0_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      b0_kind <= head_kind;
      b0_row <= row_count;
      b0_target <= next_row;
      for (int j = 0; j < BEAT_PIXELS; j++) begin
        if (head_kind == KIND_SECOND && j >= SECOND_PIXELS) begin
          b0_pixel[j] <= '0;
        end else begin
          b0_pixel[j] <= beat_data[8*j +: 8];
        end
      end
    end
  end

  // STAGE 1: GROUP PREFIX AND SQUARES
  logic                        b1_valid;
  logic [1:0]                  b1_kind;
  logic [11:0]                 b1_row;
  logic [ROW_COUNT_BITS-1:0]   b1_target;
  logic [BEAT_PIXELS-1:0][9:0] b1_local;
  logic [BEAT_PIXELS-1:0][15:0] b1_square;

  always_ff @(posedge clk) begin
    if (reset) begin
      b1_valid <= 1'b0;
    end else if (advance) begin
      b1_valid <= b0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      b1_kind <= b0_kind;
      b1_row <= b0_row;
      b1_target <= b0_target;
      for (int g = 0; g < GROUPS; g++) begin
        b1_local[4*g] <= 10'(b0_pixel[4*g]);
        b1_local[4*g+1] <= 10'(b0_pixel[4*g]) + 10'(b0_pixel[4*g+1]);
        b1_local[4*g+2] <= 10'(b0_pixel[4*g]) + 10'(b0_pixel[4*g+1]) + 10'(b0_pixel[4*g+2]);
        b1_local[4*g+3] <= (10'(b0_pixel[4*g]) + 10'(b0_pixel[4*g+1]))
                         + (10'(b0_pixel[4*g+2]) + 10'(b0_pixel[4*g+3]));
      end
      for (int j = 0; j < BEAT_PIXELS; j++) begin
        b1_square[j] <= 16'(b0_pixel[j]) * 16'(b0_pixel[j]);
      end
    end
  end

  // STAGE 2: GROUP OFFSETS AND GROUP SQUARE SUMS
  function automatic logic [11:0] group_offset(input logic [BEAT_PIXELS-1:0][9:0] local_sum,
                                               input int group);
    logic [11:0] total;
    total = '0;
    for (int h = 0; h < GROUPS; h++) begin
      if (h < group) begin
        total = total + 12'(local_sum[4*h+3]);
      end
    end
    return total;
  endfunction

  logic                        b2_valid;
  logic [1:0]                  b2_kind;
  logic [11:0]                 b2_row;
  logic [ROW_COUNT_BITS-1:0]   b2_target;
  logic [BEAT_PIXELS-1:0][9:0] b2_local;
  logic [GROUPS-1:0][11:0]     b2_offset;
  logic [GROUPS-1:0][17:0]     b2_group;
  logic [EXTRAS-1:0][15:0]     b2_extra;

  always_ff @(posedge clk) begin
    if (reset) begin
      b2_valid <= 1'b0;
    end else if (advance) begin
      b2_valid <= b1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      b2_kind <= b1_kind;
      b2_row <= b1_row;
      b2_target <= b1_target;
      b2_local <= b1_local;
      for (int g = 0; g < GROUPS; g++) begin
        b2_offset[g] <= group_offset(b1_local, g);
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (b1_kind == KIND_SECOND && 4 * g >= WIN - BEAT_PIXELS) begin
          b2_group[g] <= '0;
        end else begin
          b2_group[g] <= (18'(b1_square[4*g]) + 18'(b1_square[4*g+1]))
                       + (18'(b1_square[4*g+2]) + 18'(b1_square[4*g+3]));
        end
      end
      for (int k = 0; k < EXTRAS; k++) begin
        if (b1_kind == KIND_SECOND) begin
          b2_extra[k] <= b1_square[WIN - BEAT_PIXELS + k];
        end else begin
          b2_extra[k] <= b1_square[k];
        end
      end
    end
  end

  // STAGE 3: BEAT PREFIX AND ROW SUM SHARES
  logic                              b3_valid;
  logic [1:0]                        b3_kind;
  logic [11:0]                       b3_row;
  logic [ROW_COUNT_BITS-1:0]         b3_target;
  logic [BEAT_PIXELS-1:0][11:0]      b3_prefix;
  logic [N_WIN-1:0][ROW_SQ_BITS-1:0] b3_part;
  logic [N_WIN-1:0][ROW_SQ_BITS-1:0] part_next;

  // Each window's share of the row square sum. The first beat drops the columns
  // left of the window, and the second adds those past column 23.
  always_comb begin
    logic [ROW_SQ_BITS-1:0] total;
    logic [ROW_SQ_BITS-1:0] edge_sum;
    total = '0;
    for (int g = 0; g < GROUPS; g++) begin
      total = total + ROW_SQ_BITS'(b2_group[g]);
    end
    edge_sum = '0;
    part_next[0] = total;
    for (int i = 1; i < N_WIN; i++) begin
      edge_sum = edge_sum + ROW_SQ_BITS'(b2_extra[i-1]);
      if (b2_kind == KIND_SECOND) begin
        part_next[i] = total + edge_sum;
      end else begin
        part_next[i] = total - edge_sum;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      b3_valid <= 1'b0;
    end else if (advance) begin
      b3_valid <= b2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      b3_kind <= b2_kind;
      b3_row <= b2_row;
      b3_target <= b2_target;
      for (int j = 0; j < BEAT_PIXELS; j++) begin
        b3_prefix[j] <= b2_offset[j/4] + 12'(b2_local[j]);
      end
      b3_part <= part_next;
    end
  end

  // STAGE 4: LINE SUMS AND ROW SUMS
  // The second beat adds the first beat's totals, taken from stage 4 itself
  // when the two beats follow each other, else from stage 5.
  logic                              b4_valid;
  logic [1:0]                        b4_kind;
  logic [11:0]                       b4_row;
  logic [ROW_COUNT_BITS-1:0]         b4_target;
  logic [BEAT_PIXELS-1:0][12:0]      b4_line;
  logic [N_WIN-1:0][ROW_SQ_BITS-1:0] b4_part;
  logic [12:0]                       half_total;
  logic [N_WIN-1:0][ROW_SQ_BITS-1:0] first_part;
  logic                              first_in_stage4;

  assign first_in_stage4 = b4_valid && b4_kind == KIND_FIRST;

  always_ff @(posedge clk) begin
    if (reset) begin
      b4_valid <= 1'b0;
    end else if (advance) begin
      b4_valid <= b3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      b4_kind <= b3_kind;
      b4_row <= b3_row;
      b4_target <= b3_target;
      for (int j = 0; j < BEAT_PIXELS; j++) begin
        if (b3_kind != KIND_SECOND) begin
          b4_line[j] <= 13'(b3_prefix[j]);
        end else if (first_in_stage4) begin
          b4_line[j] <= 13'(b3_prefix[j]) + b4_line[BEAT_PIXELS-1];
        end else begin
          b4_line[j] <= 13'(b3_prefix[j]) + half_total;
        end
      end
      for (int i = 0; i < N_WIN; i++) begin
        if (b3_kind != KIND_SECOND) begin
          b4_part[i] <= b3_part[i];
        end else if (first_in_stage4) begin
          b4_part[i] <= b3_part[i] + b4_part[i];
        end else begin
          b4_part[i] <= b3_part[i] + first_part[i];
        end
      end
    end
  end

  // STAGE 5: INTEGRAL ROW
  logic [II_COLS-1:0][II_BITS-1:0] integral;
  logic                            finish_header;
  logic                            finish_first;
  logic                            finish_second;
  logic                            pending_sq;
  logic [ROW_COUNT_BITS-1:0]       pending_sq_row;

  assign finish_header = advance && b4_valid && b4_kind == KIND_HEADER;
  assign finish_first = advance && b4_valid && b4_kind == KIND_FIRST;
  assign finish_second = advance && b4_valid && b4_kind == KIND_SECOND;

  always_ff @(posedge clk) begin
    if (finish_header) begin
      integral <= '0;
    end else if (finish_first) begin
      for (int j = 0; j < BEAT_PIXELS; j++) begin
        integral[j+1] <= integral[j+1] + II_BITS'(b4_line[j]);
      end
    end else if (finish_second) begin
      for (int j = 0; j < SECOND_PIXELS; j++) begin
        integral[BEAT_PIXELS+1+j] <= integral[BEAT_PIXELS+1+j] + II_BITS'(b4_line[j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish_first) begin
      half_total <= b4_line[BEAT_PIXELS-1];
      first_part <= b4_part;
    end
  end

  // ROW WRITE
  assign advance = !pending || write_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      pending_sq <= 1'b0;
    end else begin
      if (write_grant) begin
        pending <= 1'b0;
        pending_sq <= 1'b0;
      end
      if (finish_header || finish_second) begin
        pending <= 1'b1;
        pending_sq <= finish_second && b4_row >= 12'(WIN - 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish_header || finish_second) begin
      write_row <= b4_target;
      pending_sq_row <= b4_target - ROW_COUNT_BITS'(WIN);
    end
  end

  assign write_request = pending;
  assign write_data = integral;
  assign push_done = write_grant && pending_sq;

  // WRITE URGENCY
  // A row that completes no square sum, or that the next window rows' square
  // sums wait for, is wanted at once. Any other row waits for a cycle between
  // window rows. The flag is registered from the next pending row and may lag
  // the window row by a cycle, which only moves a grant.
  logic [ROW_COUNT_BITS-1:0] soon_row;
  logic                      soon_pushes;

  always_comb begin
    if (finish_header || finish_second) begin
      soon_row = b4_target;
      soon_pushes = finish_second && b4_row >= 12'(WIN - 1);
    end else begin
      soon_row = write_row;
      soon_pushes = pending_sq;
    end
  end

  // Urgency counts from the next row to start, so that at a band boundary the
  // next band's rows are written while the current band's last row runs.
  always_ff @(posedge clk) begin
    write_soon <= !soon_pushes || ROW_COUNT_BITS'(soon_row - next_top) < ROW_COUNT_BITS'(WIN + 2);
  end

  // SQUARE SUMS
  fdt_lane_square_sum u_square_sum (
    .clk         (clk),
    .reset       (reset),
    .test_mode   (test_mode),
    .band_start  (finish_header),
    .second_half (finish_second),
    .row_sum     (b4_part),
    .row_index   (b4_row),
    .push        (push_done),
    .push_row    (pending_sq_row),
    .pop         (sq_pop),
    .head_valid  (sq_valid),
    .head_row    (sq_row),
    .head_sum    (sq_sum),
    .fill        (sq_fill)
  );

endmodule
