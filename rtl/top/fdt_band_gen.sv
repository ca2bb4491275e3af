// Band generator that cuts the live tracks' search regions into bands, then takes raster bands from a cursor.
module fdt_band_gen (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  output logic        done,
  input  logic [4:0]  pyramid,
  input  logic        raster_enable,
  input  logic [15:0] raster_quota,
  input  logic [7:0]  margin,
  input  logic [63:0] live,

  // predicted state of one track
  output logic        peek_request,
  output logic [5:0]  peek_track,
  input  logic        peek_valid,
  input  logic [31:0] peek_px,
  input  logic [31:0] peek_py,
  input  logic [31:0] peek_ps,

  // shared datapath
  output logic        mac_valid,
  output logic [31:0] mac_a,
  output logic [31:0] mac_b,
  output logic [5:0]  mac_shift,
  input  logic        mac_done,
  input  logic [31:0] mac_result,

  // level table
  output logic [4:0]  level_select,
  input  logic [27:0] level_base,
  input  logic [11:0] level_width,
  input  logic [11:0] level_height,
  input  logic [11:0] level_stride,

  // bands
  output logic        band_valid,
  input  logic        band_ready,
  output logic [4:0]  band_level,
  output logic [11:0] band_x0,
  output logic [11:0] band_y0,
  output logic [11:0] band_rows,
  output logic [2:0]  band_mask,
  output logic [31:0] band_addr,
  output logic [11:0] band_stride
);

  import fdt_pkg::*;

  typedef enum logic [4:0] {
    IDLE,
    TRACK_SCAN,
    PEEK_WAIT,
    CENTRE_LEVEL,
    LEVEL_SELECT,
    LEVEL_WAIT,
    CX_RUN,
    CY_RUN,
    BOUNDS,
    CLAMP,
    CHECK,
    PRODUCT_RUN,
    TRACK_EMIT,
    LEVEL_NEXT,
    RASTER_CHECK,
    RASTER_WAIT,
    RASTER_EMIT,
    FINISHED
  } state_t;

  state_t state;

  // LEVEL ENTRY
  logic [31:0] base_bytes;
  logic [11:0] width;
  logic [11:0] height;
  logic [11:0] stride;

  always_ff @(posedge clk) begin
    base_bytes <= {level_base, 4'd0};
    width <= level_width;
    height <= level_height;
    stride <= level_stride;
  end

  // SCALE TABLE
  logic [4:0]  table_level;
  logic [31:0] table_scale16;
  logic [31:0] table_inv16;
  logic [31:0] table_size12;
  logic [31:0] table_split12;

  fdt_scale_table u_scale_table (
    .level   (table_level),
    .scale16 (table_scale16),
    .inv16   (table_inv16),
    .size12  (table_size12),
    .split12 (table_split12)
  );

  // REGION STATE
  logic [4:0]         levels;                // PYRAMID, at most 24
  logic [5:0]         track;
  logic [31:0]        px;
  logic [31:0]        py;
  logic [31:0]        ps;
  logic [4:0]         centre_index;
  logic [4:0]         centre;
  logic [1:0]         level_step;
  logic signed [5:0]  region_level;
  logic signed [19:0] cx;
  logic signed [19:0] cy;
  logic signed [21:0] x_lo;
  logic signed [21:0] x_hi;
  logic signed [21:0] y_lo;
  logic signed [21:0] y_hi;
  logic [31:0]        row_addr;
  logic [12:0]        column;
  logic [4:0]         raster_level;
  logic [11:0]        raster_x;
  logic [15:0]        raster_count;
  logic               mac_busy;

  assign levels = (pyramid > 5'd24) ? 5'd24 : pyramid;
  assign region_level = 6'(centre) - 6'sd1 + 6'(level_step);
  assign table_level = (state == CENTRE_LEVEL) ? centre_index : level_select;

  // BOUNDS
  logic signed [21:0] margin_signed;
  logic signed [21:0] limit_x;
  logic signed [21:0] limit_y;
  logic signed [21:0] low_x;
  logic signed [21:0] high_x;
  logic signed [21:0] low_y;
  logic signed [21:0] high_y;

  assign margin_signed = 22'(margin);
  assign limit_x = 22'(width) - 22'sd24;
  assign limit_y = 22'(height) - 22'sd24;
  assign low_x = 22'(cx) - 22'sd12 - margin_signed;
  assign high_x = 22'(cx) - 22'sd12 + margin_signed;
  assign low_y = 22'(cy) - 22'sd12 - margin_signed;
  assign high_y = 22'(cy) - 22'sd12 + margin_signed;

  // WINDOW MASK
  function automatic logic [2:0] window_mask(input logic [12:0] x0, input logic [11:0] row_width);
    for (int i = 0; i < N_WIN; i++) begin
      window_mask[i] = (14'(x0) + 14'(i) + 14'd24) <= 14'(row_width);
    end
  endfunction

  // DATAPATH REQUESTS
  logic mac_issue;

  always_comb begin
    mac_a = peek_px;
    mac_b = table_inv16;
    mac_shift = 6'd16;
    case (state)
      CX_RUN: mac_a = px;
      CY_RUN: mac_a = py;
      default: begin
        mac_a = 32'(y_lo);
        mac_b = {16'd0, stride, 4'd0};
        mac_shift = 6'd0;
      end
    endcase
  end

  assign mac_issue = (state == CX_RUN || state == CY_RUN || state == PRODUCT_RUN) && !mac_busy;
  assign mac_valid = mac_issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      mac_busy <= 1'b0;
    end else if (mac_issue) begin
      mac_busy <= 1'b1;
    end else if (mac_done) begin
      mac_busy <= 1'b0;
    end
  end

  // SEQUENCER
  logic result_ready;

  assign result_ready = mac_busy && mac_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      done <= 1'b0;
      track <= '0;
      peek_request <= 1'b0;
      level_select <= '0;
      band_valid <= 1'b0;
      raster_level <= '0;
      raster_x <= '0;
      raster_count <= '0;
      level_step <= '0;
      centre <= '0;
      centre_index <= '0;
    end else begin
      peek_request <= 1'b0;
      if (band_valid && band_ready) begin
        band_valid <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (start) begin
            done <= 1'b0;
            track <= '0;
            raster_count <= '0;
            state <= TRACK_SCAN;
          end
        end

        // SEARCH REGIONS
        TRACK_SCAN: begin
          if (live[track]) begin
            peek_request <= 1'b1;
            state <= PEEK_WAIT;
          end else if (track == 6'd63) begin
            state <= RASTER_CHECK;
          end else begin
            track <= track + 6'd1;
          end
        end
        PEEK_WAIT: begin
          if (peek_valid) begin
            px <= peek_px;
            py <= peek_py;
            ps <= peek_ps;
            centre <= '0;
            centre_index <= 5'd1;
            state <= CENTRE_LEVEL;
          end
        end
        CENTRE_LEVEL: begin
          if (centre_index < levels) begin
            if (signed'(ps) >= signed'(table_split12)) begin
              centre <= centre + 5'd1;
            end
            centre_index <= centre_index + 5'd1;
          end else begin
            level_step <= '0;
            state <= LEVEL_SELECT;
          end
        end
        LEVEL_SELECT: begin
          if (region_level < 0 || region_level >= 6'(levels)) begin
            state <= LEVEL_NEXT;
          end else begin
            level_select <= region_level[4:0];
            state <= LEVEL_WAIT;
          end
        end
        LEVEL_WAIT: state <= CX_RUN;
        CX_RUN: begin
          if (result_ready) begin
            cx <= 20'(signed'(mac_result) >>> 12);
            state <= CY_RUN;
          end
        end
        CY_RUN: begin
          if (result_ready) begin
            cy <= 20'(signed'(mac_result) >>> 12);
            state <= BOUNDS;
          end
        end
        BOUNDS: begin
          x_lo <= low_x;
          x_hi <= high_x;
          y_lo <= low_y;
          y_hi <= high_y;
          state <= CLAMP;
        end
        CLAMP: begin
          x_lo <= (x_lo < 0) ? 22'sd0 : x_lo;
          x_hi <= (x_hi > limit_x) ? limit_x : x_hi;
          y_lo <= (y_lo < 0) ? 22'sd0 : y_lo;
          y_hi <= (y_hi > limit_y) ? limit_y : y_hi;
          state <= CHECK;
        end
        CHECK: begin
          if (x_lo > x_hi || y_lo > y_hi) begin
            state <= LEVEL_NEXT;
          end else begin
            column <= 13'(x_lo);
            state <= PRODUCT_RUN;
          end
        end
        PRODUCT_RUN: begin
          if (result_ready) begin
            row_addr <= base_bytes + mac_result;
            state <= TRACK_EMIT;
          end
        end
        TRACK_EMIT: begin
          if (!band_valid || band_ready) begin
            band_valid <= 1'b1;
            band_level <= level_select;
            band_x0 <= column[11:0];
            band_y0 <= y_lo[11:0];
            band_rows <= 12'(y_hi - y_lo + 22'sd24);
            band_mask <= window_mask(column, width);
            band_addr <= row_addr + 32'(column);
            band_stride <= stride;
            column <= column + 13'(N_WIN);
            if (22'(column) + 22'(N_WIN) > x_hi) begin
              state <= LEVEL_NEXT;
            end
          end
        end
        LEVEL_NEXT: begin
          if (level_step == 2'd2) begin
            if (track == 6'd63) begin
              state <= RASTER_CHECK;
            end else begin
              track <= track + 6'd1;
              state <= TRACK_SCAN;
            end
          end else begin
            level_step <= level_step + 2'd1;
            state <= LEVEL_SELECT;
          end
        end

        // RASTER
        RASTER_CHECK: begin
          if (!raster_enable || levels == 5'd0 || raster_count == raster_quota) begin
            state <= FINISHED;
          end else if (raster_level >= levels) begin
            raster_level <= '0;
            raster_x <= '0;
          end else begin
            level_select <= raster_level;
            state <= RASTER_WAIT;
          end
        end
        RASTER_WAIT: state <= RASTER_EMIT;
        RASTER_EMIT: begin
          if (13'(raster_x) + 13'd24 > 13'(width)) begin
            raster_level <= raster_level + 5'd1;
            raster_x <= '0;
            state <= RASTER_CHECK;
          end else if (!band_valid || band_ready) begin
            band_valid <= 1'b1;
            band_level <= raster_level;
            band_x0 <= raster_x;
            band_y0 <= '0;
            band_rows <= height;
            band_mask <= window_mask(13'(raster_x), width);
            band_addr <= base_bytes + 32'(raster_x);
            band_stride <= stride;
            raster_x <= raster_x + 12'(N_WIN);
            raster_count <= raster_count + 16'd1;
            state <= RASTER_CHECK;
          end
        end
        FINISHED: begin
          if (!band_valid) begin
            done <= 1'b1;
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign peek_track = track;

endmodule
