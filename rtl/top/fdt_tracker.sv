// Track store and Kalman engine for prediction, association, update, bookkeeping and box records.
module fdt_tracker (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        scan_en,

  // frame settings
  input  logic [31:0] kf_q_pos,
  input  logic [31:0] kf_q_vel,
  input  logic [31:0] kf_r,
  input  logic [31:0] kf_p_pos,
  input  logic [31:0] kf_p_vel,
  input  logic [3:0]  confirm_hits,
  input  logic [3:0]  max_misses,
  input  logic [3:0]  min_group_hits,
  input  logic [7:0]  frame_tag,

  // commands
  input  logic        start_predict,
  input  logic        start_close,
  output logic        idle,
  output logic [63:0] live,
  output logic [6:0]  live_count,
  output logic        track_lost,
  output logic [6:0]  detections,
  output logic        track_overflow,

  // predicted state of one track for the band generator
  input  logic        peek_request,
  input  logic [5:0]  peek_track,
  output logic        peek_valid,
  output logic [31:0] peek_px,
  output logic [31:0] peek_py,
  output logic [31:0] peek_ps,

  // shared datapath
  output logic        mac_valid,
  output logic [31:0] mac_a,
  output logic [31:0] mac_b,
  output logic [31:0] mac_c,
  output logic [5:0]  mac_shift,
  output logic        mac_negate,
  input  logic        mac_done,
  input  logic [31:0] mac_result,

  // grouping table
  output logic [5:0]  group_index,
  input  logic        group_used,
  input  logic [22:0] group_key,
  input  logic [11:0] group_x_min,
  input  logic [11:0] group_x_max,
  input  logic [11:0] group_y_min,
  input  logic [11:0] group_y_max,
  input  logic [3:0]  group_count,

  // box records
  output logic        box_valid,
  output logic [63:0] box_data,
  input  logic        box_taken,
  input  logic        box_idle
);

  // OPERAND CODES
  // Codes 0 to 4 and 13 name the field of the current axis.
  localparam logic [4:0] SRC_P = 5'd0;
  localparam logic [4:0] SRC_V = 5'd1;
  localparam logic [4:0] SRC_P00 = 5'd2;
  localparam logic [4:0] SRC_P01 = 5'd3;
  localparam logic [4:0] SRC_P11 = 5'd4;
  localparam logic [4:0] SRC_T = 5'd5;
  localparam logic [4:0] SRC_S = 5'd6;
  localparam logic [4:0] SRC_M = 5'd7;
  localparam logic [4:0] SRC_Y = 5'd8;
  localparam logic [4:0] SRC_U = 5'd9;
  localparam logic [4:0] SRC_K0 = 5'd10;
  localparam logic [4:0] SRC_K1 = 5'd11;
  localparam logic [4:0] SRC_R = 5'd12;
  localparam logic [4:0] SRC_Z = 5'd13;
  localparam logic [4:0] SRC_Q_POS = 5'd14;
  localparam logic [4:0] SRC_Q_VEL = 5'd15;
  localparam logic [4:0] SRC_KF_R = 5'd16;
  localparam logic [4:0] SRC_4096 = 5'd17;
  localparam logic [4:0] SRC_8192 = 5'd18;
  localparam logic [4:0] SRC_MINUS_4096 = 5'd19;
  localparam logic [4:0] SRC_ONE_Q30 = 5'd20;
  localparam logic [4:0] SRC_ZERO = 5'd21;
  localparam logic [4:0] SRC_GROUP_CX = 5'd22;
  localparam logic [4:0] SRC_GROUP_CY = 5'd23;
  localparam logic [4:0] SRC_SCALE = 5'd24;
  localparam logic [4:0] DST_Z0 = 5'd25;
  localparam logic [4:0] DST_Z1 = 5'd26;

  localparam logic [1:0] OP_MAC = 2'd0;
  localparam logic [1:0] OP_CLAMP = 2'd1;
  localparam logic [1:0] OP_NORMALIZE = 2'd2;
  localparam logic [1:0] OP_SEED = 2'd3;

  localparam logic [1:0] PROG_PREDICT = 2'd0;
  localparam logic [1:0] PROG_UPDATE = 2'd1;
  localparam logic [1:0] PROG_DETECTION = 2'd2;

  // MICROPROGRAM
  typedef struct packed {
    logic [1:0] kind;
    logic [4:0] a;
    logic [4:0] b;
    logic [4:0] c;
    logic [5:0] shift;
    logic       shift_by_lead;
    logic       negate;
    logic [4:0] dest;
    logic       last;
  } micro_op_t;

  function automatic micro_op_t op(input logic [1:0] kind, input logic [4:0] a, input logic [4:0] b,
                                   input logic [4:0] c, input logic [5:0] shift, input logic shift_by_lead,
                                   input logic negate, input logic [4:0] dest, input logic last);
    op = '{kind, a, b, c, shift, shift_by_lead, negate, dest, last};
  endfunction

  logic [1:0] program_id;
  logic [4:0] upc;
  micro_op_t  current_op;

  always_comb begin
    current_op = op(OP_MAC, SRC_ZERO, SRC_ZERO, SRC_ZERO, 6'd0, 1'b0, 1'b0, SRC_T, 1'b1);
    case (program_id)
      PROG_PREDICT: begin
        case (upc)
          5'd0: current_op = op(OP_MAC, SRC_V, SRC_4096, SRC_P, 6'd12, 1'b0, 1'b0, SRC_P, 1'b0);
          5'd1: current_op = op(OP_MAC, SRC_P01, SRC_8192, SRC_P00, 6'd12, 1'b0, 1'b0, SRC_T, 1'b0);
          5'd2: current_op = op(OP_MAC, SRC_P11, SRC_4096, SRC_T, 6'd12, 1'b0, 1'b0, SRC_T, 1'b0);
          5'd3: current_op = op(OP_MAC, SRC_Q_POS, SRC_4096, SRC_T, 6'd12, 1'b0, 1'b0, SRC_P00, 1'b0);
          5'd4: current_op = op(OP_MAC, SRC_P11, SRC_4096, SRC_P01, 6'd12, 1'b0, 1'b0, SRC_P01, 1'b0);
          default: current_op = op(OP_MAC, SRC_Q_VEL, SRC_4096, SRC_P11, 6'd12, 1'b0, 1'b0, SRC_P11, 1'b1);
        endcase
      end
      PROG_UPDATE: begin
        case (upc)
          5'd0: current_op = op(OP_MAC, SRC_P00, SRC_4096, SRC_KF_R, 6'd12, 1'b0, 1'b0, SRC_S, 1'b0);
          5'd1: current_op = op(OP_CLAMP, SRC_ZERO, SRC_ZERO, SRC_ZERO, 6'd0, 1'b0, 1'b0, SRC_S, 1'b0);
          5'd2: current_op = op(OP_NORMALIZE, SRC_ZERO, SRC_ZERO, SRC_ZERO, 6'd0, 1'b0, 1'b0, SRC_M, 1'b0);
          5'd3: current_op = op(OP_SEED, SRC_ZERO, SRC_ZERO, SRC_ZERO, 6'd0, 1'b0, 1'b0, SRC_Y, 1'b0);
          5'd4: current_op = op(OP_MAC, SRC_M, SRC_Y, SRC_ZERO, 6'd29, 1'b0, 1'b0, SRC_T, 1'b0);
          5'd5: current_op = op(OP_MAC, SRC_T, SRC_MINUS_4096, SRC_ONE_Q30, 6'd12, 1'b0, 1'b0, SRC_U, 1'b0);
          5'd6: current_op = op(OP_MAC, SRC_Y, SRC_U, SRC_ZERO, 6'd29, 1'b0, 1'b0, SRC_Y, 1'b0);
          5'd7: current_op = op(OP_MAC, SRC_M, SRC_Y, SRC_ZERO, 6'd29, 1'b0, 1'b0, SRC_T, 1'b0);
          5'd8: current_op = op(OP_MAC, SRC_T, SRC_MINUS_4096, SRC_ONE_Q30, 6'd12, 1'b0, 1'b0, SRC_U, 1'b0);
          5'd9: current_op = op(OP_MAC, SRC_Y, SRC_U, SRC_ZERO, 6'd29, 1'b0, 1'b0, SRC_Y, 1'b0);
          5'd10: current_op = op(OP_MAC, SRC_P00, SRC_Y, SRC_ZERO, 6'd17, 1'b1, 1'b0, SRC_K0, 1'b0);
          5'd11: current_op = op(OP_MAC, SRC_P01, SRC_Y, SRC_ZERO, 6'd17, 1'b1, 1'b0, SRC_K1, 1'b0);
          5'd12: current_op = op(OP_MAC, SRC_P, SRC_MINUS_4096, SRC_Z, 6'd12, 1'b0, 1'b0, SRC_R, 1'b0);
          5'd13: current_op = op(OP_MAC, SRC_K0, SRC_R, SRC_P, 6'd12, 1'b0, 1'b0, SRC_P, 1'b0);
          5'd14: current_op = op(OP_MAC, SRC_K1, SRC_R, SRC_V, 6'd12, 1'b0, 1'b0, SRC_V, 1'b0);
          5'd15: current_op = op(OP_MAC, SRC_K1, SRC_P01, SRC_P11, 6'd12, 1'b0, 1'b1, SRC_P11, 1'b0);
          5'd16: current_op = op(OP_MAC, SRC_K0, SRC_P01, SRC_P01, 6'd12, 1'b0, 1'b1, SRC_P01, 1'b0);
          default: current_op = op(OP_MAC, SRC_K0, SRC_P00, SRC_P00, 6'd12, 1'b0, 1'b1, SRC_P00, 1'b1);
        endcase
      end
      default: begin
        case (upc)
          5'd0: current_op = op(OP_MAC, SRC_GROUP_CX, SRC_SCALE, SRC_ZERO, 6'd16, 1'b0, 1'b0, DST_Z0, 1'b0);
          default: current_op = op(OP_MAC, SRC_GROUP_CY, SRC_SCALE, SRC_ZERO, 6'd16, 1'b0, 1'b0, DST_Z1, 1'b1);
        endcase
      end
    endcase
  end

  // WORKING REGISTERS
  logic [31:0] value [15];                   // p, v, P00, P01, P11 for x, y, s
  logic [3:0]  hits;
  logic [3:0]  misses;
  logic [31:0] temp_t;
  logic [31:0] temp_s;
  logic [31:0] temp_m;
  logic [31:0] temp_y;
  logic [31:0] temp_u;
  logic [31:0] gain0;
  logic [31:0] gain1;
  logic [31:0] residual;
  logic [4:0]  lead;
  logic [31:0] measure [3];
  logic [1:0]  axis;
  logic [3:0]  axis_base;

  assign axis_base = (axis == 2'd0) ? 4'd0 : (axis == 2'd1) ? 4'd5 : 4'd10;

  // the five fields of the current axis, shared by the three operands
  logic [31:0] axis_field [5];

  always_comb begin
    for (int f = 0; f < 5; f++) begin
      case (axis)
        2'd0: axis_field[f] = value[f];
        2'd1: axis_field[f] = value[5 + f];
        default: axis_field[f] = value[10 + f];
      endcase
    end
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

  // OPERAND SELECT
  logic [31:0] group_cx;
  logic [31:0] group_cy;

  assign group_cx = 32'(({1'b0, group_x_min} + {1'b0, group_x_max})) * 32'd2048 + 32'd49152;
  assign group_cy = 32'(({1'b0, group_y_min} + {1'b0, group_y_max})) * 32'd2048 + 32'd49152;

  function automatic logic [31:0] operand(input logic [4:0] code);
    case (code)
      SRC_P, SRC_V, SRC_P00, SRC_P01, SRC_P11: operand = axis_field[code[2:0]];
      SRC_T: operand = temp_t;
      SRC_S: operand = temp_s;
      SRC_M: operand = temp_m;
      SRC_Y: operand = temp_y;
      SRC_U: operand = temp_u;
      SRC_K0: operand = gain0;
      SRC_K1: operand = gain1;
      SRC_R: operand = residual;
      SRC_Z: operand = measure[axis];
      SRC_Q_POS: operand = kf_q_pos;
      SRC_Q_VEL: operand = kf_q_vel;
      SRC_KF_R: operand = kf_r;
      SRC_4096: operand = 32'd4096;
      SRC_8192: operand = 32'd8192;
      SRC_MINUS_4096: operand = 32'hffff_f000;
      SRC_ONE_Q30: operand = 32'h4000_0000;
      SRC_GROUP_CX: operand = group_cx;
      SRC_GROUP_CY: operand = group_cy;
      SRC_SCALE: operand = table_scale16;
      default: operand = 32'd0;
    endcase
  endfunction

  // NEWTON-RAPHSON SEED
  // Y0[j] = floor(2^33 / (17 + 2j) + 1/2)
  function automatic logic [31:0] seed(input logic [2:0] index);
    case (index)
      3'd0: seed = 32'd505290270;
      3'd1: seed = 32'd452101821;
      3'd2: seed = 32'd409044504;
      3'd3: seed = 32'd373475417;
      3'd4: seed = 32'd343597384;
      3'd5: seed = 32'd318145726;
      3'd6: seed = 32'd296204641;
      default: seed = 32'd277094664;
    endcase
  endfunction

  logic [4:0]  s_lead;
  logic [31:0] s_normalized;

  always_comb begin
    s_lead = 5'd0;
    for (int i = 0; i < 31; i++) begin
      if (temp_s[i]) begin
        s_lead = 5'(i);
      end
    end
  end

  assign s_normalized = (s_lead <= 5'd29) ? (temp_s << (5'd29 - s_lead)) : (temp_s >> 1);

  // STATES
  typedef enum logic [5:0] {
    IDLE,
    PEEK_WAIT,
    PEEK_DONE,
    PREDICT_SCAN,
    PREDICT_WAIT,
    PREDICT_LOAD,
    PREDICT_RUN,
    PREDICT_WRITE,
    COUNT_SCAN,
    ASSOC_SCAN,
    ASSOC_WAIT,
    ASSOC_LOAD,
    DETECT_SELECT,
    DETECT_CHECK,
    DETECT_RUN,
    DETECT_DISTANCE,
    DETECT_SUM,
    DETECT_COMPARE,
    UPDATE_START,
    UPDATE_RUN,
    UPDATE_WRITE,
    NEW_SCAN,
    NEW_PICK,
    NEW_WAIT,
    NEW_RUN,
    TEST_READ,
    TEST_WAIT,
    TEST_CAPTURE,
    TEST_DISTANCE,
    TEST_SUM,
    TEST_COMPARE,
    NEW_OPEN,
    NEW_WRITE,
    BOX_SCAN,
    BOX_WAIT,
    BOX_CAPTURE,
    BOX_SEND,
    END_SEND,
    END_WAIT
  } state_t;

  state_t state;

  // MEMORY PORT
  logic         memory_enable;
  logic         memory_write;
  logic [5:0]   memory_addr;
  logic [511:0] memory_wdata;
  logic [511:0] memory_rdata;
  logic         read_pending;
  logic [511:0] capture;

  always_comb begin
    memory_wdata = '0;
    for (int n = 0; n < 15; n++) begin
      memory_wdata[32 * n +: 32] = value[n];
    end
    memory_wdata[480 +: 4] = hits;
    memory_wdata[484 +: 4] = misses;
  end

  fdt_sram_64x256 u_state_low (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (memory_enable),
    .we        (memory_write),
    .addr      (memory_addr),
    .wdata     (memory_wdata[255:0]),
    .rdata     (memory_rdata[255:0])
  );

  fdt_sram_64x256 u_state_high (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (memory_enable),
    .we        (memory_write),
    .addr      (memory_addr),
    .wdata     (memory_wdata[511:256]),
    .rdata     (memory_rdata[511:256])
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= memory_enable && !memory_write;
    end
  end

  // Memory outputs land here before any logic. One clock gate serves all 512 bits.
  logic capture_clock;

  fdt_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture <= memory_rdata;
  end

  // captured fields
  logic [31:0] capture_px;
  logic [31:0] capture_py;
  logic [31:0] capture_ps;
  logic [3:0]  capture_hits;
  logic [3:0]  capture_misses;

  assign capture_px = capture[0 +: 32];
  assign capture_py = capture[160 +: 32];
  assign capture_ps = capture[320 +: 32];
  assign capture_hits = capture[480 +: 4];
  assign capture_misses = capture[484 +: 4];

  assign peek_px = capture_px;
  assign peek_py = capture_py;
  assign peek_ps = capture_ps;

  // LOOP STATE
  logic [5:0]  track;                        // track under work
  logic [5:0]  scan_index;                   // group index presented
  logic [5:0]  scan_seen;                    // group index of the read data
  logic        scan_last;
  logic [63:0] taken;
  logic        best_found;
  logic [5:0]  best_index;
  logic [33:0] best_distance;
  logic [22:0] best_key;
  logic [31:0] best_cx;
  logic [31:0] best_cy;
  logic        order_started;
  logic [22:0] order_key;
  logic [32:0] distance_x;
  logic [32:0] distance_y;
  logic        gate_hit;
  logic [6:0]  box_total;
  logic        mac_busy;
  logic        qualifies;
  logic [6:0]  detection_count;

  assign qualifies = group_used && (group_count >= min_group_hits);
  assign group_index = scan_index;
  assign table_level = (state == UPDATE_START || state == NEW_OPEN) ? best_key[22:18] : group_key[22:18];

  // DISTANCE
  // The distance is exact: 33-bit differences and a 34-bit sum.
  logic [31:0] reference_x;
  logic [31:0] reference_y;
  logic [31:0] reference_s;
  logic signed [32:0] delta_x;
  logic signed [32:0] delta_y;
  logic [33:0] distance;
  logic [33:0] distance_sum;
  logic signed [33:0] gate;
  logic        closer;

  logic compare_stored;                      // compare with a stored track, not the prediction

  assign reference_x = compare_stored ? capture_px : value[0];
  assign reference_y = compare_stored ? capture_py : value[5];
  assign reference_s = compare_stored ? capture_ps : value[10];
  logic signed [32:0] back_x;
  logic signed [32:0] back_y;

  // both differences are formed at once, and the sign of one picks the magnitude
  assign delta_x = 33'(signed'(measure[0])) - 33'(signed'(reference_x));
  assign delta_y = 33'(signed'(measure[1])) - 33'(signed'(reference_y));
  assign back_x = 33'(signed'(reference_x)) - 33'(signed'(measure[0]));
  assign back_y = 33'(signed'(reference_y)) - 33'(signed'(measure[1]));
  assign distance_sum = {1'b0, distance_x} + {1'b0, distance_y};
  assign gate = 34'(signed'(reference_s)) >>> 1;
  assign gate_hit = signed'({1'b0, distance}) <= 35'(gate);
  assign closer = !best_found || (distance < best_distance)
                  || ((distance == best_distance) && (group_key < best_key));

  // box fields, (q + 2048) >> 12 clipped to 0 to 4095
  function automatic logic [11:0] box_field(input logic [31:0] q);
    logic signed [32:0] rounded;
    logic signed [20:0] pixels;
    rounded = 33'(signed'(q)) + 33'sd2048;
    pixels = 21'(rounded >>> 12);
    if (pixels < 0) begin
      box_field = 12'd0;
    end else if (pixels > 21'sd4095) begin
      box_field = 12'd4095;
    end else begin
      box_field = pixels[11:0];
    end
  endfunction

  // CONTROL
  logic        op_issue;
  logic        op_write;
  logic [31:0] op_result;
  logic        run_active;
  logic [5:0]  lowest_free;
  logic        any_free;

  assign run_active = (state == PREDICT_RUN) || (state == DETECT_RUN) || (state == UPDATE_RUN) || (state == NEW_RUN);
  assign op_issue = run_active && current_op.kind == OP_MAC && !mac_busy;
  assign op_write = run_active && ((current_op.kind == OP_MAC) ? (mac_busy && mac_done) : 1'b1);

  always_comb begin
    case (current_op.kind)
      OP_CLAMP: op_result = (signed'(temp_s) < 32'sd1) ? 32'd1 : temp_s;
      OP_NORMALIZE: op_result = s_normalized;
      OP_SEED: op_result = seed(temp_m[28:26]);
      default: op_result = mac_result;
    endcase
  end

  always_comb begin
    any_free = 1'b0;
    lowest_free = 6'd0;
    for (int i = 63; i >= 0; i--) begin
      if (!live[i]) begin
        any_free = 1'b1;
        lowest_free = 6'(i);
      end
    end
  end

  assign mac_valid = op_issue;
  assign mac_a = operand(current_op.a);
  assign mac_b = operand(current_op.b);
  assign mac_c = operand(current_op.c);
  assign mac_shift = current_op.shift_by_lead ? (current_op.shift + 6'(lead)) : current_op.shift;
  assign mac_negate = current_op.negate;

  always_ff @(posedge clk) begin
    if (rst) begin
      mac_busy <= 1'b0;
    end else if (op_issue) begin
      mac_busy <= 1'b1;
    end else if (mac_done) begin
      mac_busy <= 1'b0;
    end
  end

  // register writes from the microprogram
  always_ff @(posedge clk) begin
    if (op_write) begin
      case (current_op.dest)
        SRC_P, SRC_V, SRC_P00, SRC_P01, SRC_P11: value[axis_base + 4'(current_op.dest)] <= op_result;
        SRC_T: temp_t <= op_result;
        SRC_S: temp_s <= op_result;
        SRC_M: begin
          temp_m <= op_result;
          lead <= s_lead;
        end
        SRC_Y: temp_y <= op_result;
        SRC_U: temp_u <= op_result;
        SRC_K0: gain0 <= op_result;
        SRC_K1: gain1 <= op_result;
        SRC_R: residual <= op_result;
        DST_Z0: measure[0] <= op_result;
        DST_Z1: measure[1] <= op_result;
        default: ;
      endcase
    end else if (state == PREDICT_LOAD || state == ASSOC_LOAD) begin
      for (int n = 0; n < 15; n++) begin
        value[n] <= capture[32 * n +: 32];
      end
      hits <= capture[480 +: 4];
      misses <= capture[484 +: 4];
    end else if (state == UPDATE_START) begin
      measure[0] <= best_cx;
      measure[1] <= best_cy;
      measure[2] <= table_size12;
      if (best_found) begin
        hits <= (hits == 4'd15) ? 4'd15 : hits + 4'd1;
        misses <= 4'd0;
      end else begin
        misses <= (misses == 4'd15) ? 4'd15 : misses + 4'd1;
      end
    end else if (state == NEW_OPEN) begin
      for (int a = 0; a < 2; a++) begin
        value[5 * a] <= measure[a];
      end
      value[10] <= table_size12;
      for (int a = 0; a < 3; a++) begin
        value[5 * a + 1] <= 32'd0;
        value[5 * a + 2] <= kf_p_pos;
        value[5 * a + 3] <= 32'd0;
        value[5 * a + 4] <= kf_p_vel;
      end
      hits <= 4'd1;
      misses <= 4'd0;
    end
  end

  // SEQUENCER
  logic miss_drop;

  assign miss_drop = misses > max_misses;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      program_id <= PROG_PREDICT;
      upc <= '0;
      axis <= '0;
      track <= '0;
      scan_index <= '0;
      scan_seen <= '0;
      scan_last <= 1'b0;
      live <= '0;
      taken <= '0;
      track_lost <= 1'b0;
      track_overflow <= 1'b0;
      best_found <= 1'b0;
      order_started <= 1'b0;
      box_total <= '0;
      box_valid <= 1'b0;
      peek_valid <= 1'b0;
      detection_count <= '0;
      detections <= '0;
    end else begin
      peek_valid <= 1'b0;
      track_overflow <= 1'b0;
      scan_seen <= scan_index;
      if (box_taken) begin
        box_valid <= 1'b0;
      end
      if (op_write) begin
        upc <= upc + 5'd1;
      end

      case (state)
        IDLE: begin
          if (start_predict) begin
            track <= '0;
            track_lost <= 1'b0;
            state <= PREDICT_SCAN;
          end else if (start_close) begin
            scan_index <= '0;
            scan_last <= 1'b0;
            detection_count <= '0;
            taken <= '0;
            state <= COUNT_SCAN;
          end else if (peek_request) begin
            track <= peek_track;
            state <= PEEK_WAIT;
          end
        end

        // PEEK
        PEEK_WAIT: state <= PEEK_DONE;
        PEEK_DONE: begin
          if (!read_pending) begin
            peek_valid <= 1'b1;
            state <= IDLE;
          end
        end

        // PREDICTION
        PREDICT_SCAN: begin
          if (live[track]) begin
            state <= PREDICT_WAIT;
          end else if (track == 6'd63) begin
            state <= IDLE;
          end else begin
            track <= track + 6'd1;
          end
        end
        PREDICT_WAIT: state <= PREDICT_LOAD;
        PREDICT_LOAD: begin
          if (!read_pending) begin
            program_id <= PROG_PREDICT;
            upc <= '0;
            axis <= '0;
            state <= PREDICT_RUN;
          end
        end
        PREDICT_RUN: begin
          if (op_write && current_op.last) begin
            upc <= '0;
            if (axis == 2'd2) begin
              state <= PREDICT_WRITE;
            end else begin
              axis <= axis + 2'd1;
            end
          end
        end
        PREDICT_WRITE: begin
          if (track == 6'd63) begin
            state <= IDLE;
          end else begin
            track <= track + 6'd1;
            state <= PREDICT_SCAN;
          end
        end

        // DETECTION COUNT
        COUNT_SCAN: begin
          scan_index <= scan_index + 6'd1;
          scan_last <= (scan_index == 6'd63);
          if (scan_index != 6'd0 || scan_last) begin
            if (qualifies) begin
              detection_count <= detection_count + 7'd1;
            end
          end
          if (scan_last) begin
            track <= '0;
            state <= ASSOC_SCAN;
          end
        end

        // ASSOCIATION AND UPDATE, ONE LIVE TRACK AT A TIME
        ASSOC_SCAN: begin
          detections <= detection_count;
          if (live[track]) begin
            state <= ASSOC_WAIT;
          end else if (track == 6'd63) begin
            order_started <= 1'b0;
            scan_index <= '0;
            scan_last <= 1'b0;
            best_found <= 1'b0;
            state <= NEW_SCAN;
          end else begin
            track <= track + 6'd1;
          end
        end
        ASSOC_WAIT: state <= ASSOC_LOAD;
        ASSOC_LOAD: begin
          if (!read_pending) begin
            best_found <= 1'b0;
            scan_index <= '0;
            state <= DETECT_SELECT;
          end
        end
        DETECT_SELECT: state <= DETECT_CHECK;
        DETECT_CHECK: begin
          if (qualifies && !taken[scan_index]) begin
            program_id <= PROG_DETECTION;
            upc <= '0;
            state <= DETECT_RUN;
          end else if (scan_index == 6'd63) begin
            state <= UPDATE_START;
          end else begin
            scan_index <= scan_index + 6'd1;
            state <= DETECT_SELECT;
          end
        end
        DETECT_RUN: begin
          if (op_write && current_op.last) begin
            state <= DETECT_DISTANCE;
          end
        end
        DETECT_DISTANCE: state <= DETECT_SUM;
        DETECT_SUM: state <= DETECT_COMPARE;
        DETECT_COMPARE: begin
          if (gate_hit && closer) begin
            best_found <= 1'b1;
            best_index <= scan_index;
            best_distance <= distance;
            best_key <= group_key;
            best_cx <= measure[0];
            best_cy <= measure[1];
          end
          if (scan_index == 6'd63) begin
            state <= UPDATE_START;
          end else begin
            scan_index <= scan_index + 6'd1;
            state <= DETECT_SELECT;
          end
        end
        UPDATE_START: begin
          program_id <= PROG_UPDATE;
          upc <= '0;
          axis <= '0;
          if (best_found) begin
            taken[best_index] <= 1'b1;
            state <= UPDATE_RUN;
          end else begin
            state <= UPDATE_WRITE;
          end
        end
        UPDATE_RUN: begin
          if (op_write && current_op.last) begin
            upc <= '0;
            if (axis == 2'd2) begin
              state <= UPDATE_WRITE;
            end else begin
              axis <= axis + 2'd1;
            end
          end
        end
        UPDATE_WRITE: begin
          if (!best_found && miss_drop) begin
            live[track] <= 1'b0;
            track_lost <= 1'b1;
          end
          if (track == 6'd63) begin
            order_started <= 1'b0;
            scan_index <= '0;
            scan_last <= 1'b0;
            best_found <= 1'b0;
            state <= NEW_SCAN;
          end else begin
            track <= track + 6'd1;
            state <= ASSOC_SCAN;
          end
        end

        // FREE DETECTIONS IN KEY ORDER
        NEW_SCAN: begin
          scan_index <= scan_index + 6'd1;
          scan_last <= (scan_index == 6'd63);
          if (scan_index != 6'd0 || scan_last) begin
            if (qualifies && !taken[scan_seen] && (!order_started || group_key > order_key)
                && (!best_found || group_key < best_key)) begin
              best_found <= 1'b1;
              best_index <= scan_seen;
              best_key <= group_key;
            end
          end
          if (scan_last) begin
            state <= NEW_PICK;
          end
        end
        NEW_PICK: begin
          if (best_found) begin
            order_started <= 1'b1;
            order_key <= best_key;
            scan_index <= best_index;
            state <= NEW_WAIT;
          end else begin
            track <= '0;
            box_total <= '0;
            state <= BOX_SCAN;
          end
        end
        NEW_WAIT: begin
          program_id <= PROG_DETECTION;
          upc <= '0;
          state <= NEW_RUN;
        end
        NEW_RUN: begin
          if (op_write && current_op.last) begin
            track <= '0;
            state <= TEST_READ;
          end
        end
        TEST_READ: begin
          if (live[track]) begin
            state <= TEST_WAIT;
          end else if (track == 6'd63) begin
            state <= NEW_OPEN;
          end else begin
            track <= track + 6'd1;
          end
        end
        TEST_WAIT: state <= TEST_CAPTURE;
        TEST_CAPTURE: begin
          if (!read_pending) begin
            state <= TEST_DISTANCE;
          end
        end
        TEST_DISTANCE: state <= TEST_SUM;
        TEST_SUM: state <= TEST_COMPARE;
        TEST_COMPARE: begin
          if (gate_hit) begin
            scan_index <= '0;
            scan_last <= 1'b0;
            best_found <= 1'b0;
            state <= NEW_SCAN;
          end else if (track == 6'd63) begin
            state <= NEW_OPEN;
          end else begin
            track <= track + 6'd1;
            state <= TEST_READ;
          end
        end
        NEW_OPEN: begin
          if (any_free) begin
            track <= lowest_free;
            state <= NEW_WRITE;
          end else begin
            track_overflow <= 1'b1;
            scan_index <= '0;
            scan_last <= 1'b0;
            best_found <= 1'b0;
            state <= NEW_SCAN;
          end
        end
        NEW_WRITE: begin
          live[track] <= 1'b1;
          scan_index <= '0;
          scan_last <= 1'b0;
          best_found <= 1'b0;
          state <= NEW_SCAN;
        end

        // BOX RECORDS
        BOX_SCAN: begin
          if (live[track]) begin
            state <= BOX_WAIT;
          end else if (track == 6'd63) begin
            state <= END_SEND;
          end else begin
            track <= track + 6'd1;
          end
        end
        BOX_WAIT: state <= BOX_CAPTURE;
        BOX_CAPTURE: begin
          if (!read_pending) begin
            if (capture_hits >= confirm_hits) begin
              state <= BOX_SEND;
            end else if (track == 6'd63) begin
              state <= END_SEND;
            end else begin
              track <= track + 6'd1;
              state <= BOX_SCAN;
            end
          end
        end
        BOX_SEND: begin
          if (!box_valid || box_taken) begin
            box_valid <= 1'b1;
            box_data <= {2'b01, track, capture_hits, box_field(capture_px), box_field(capture_py),
                         box_field(capture_ps), 4'd0, capture_misses, frame_tag};
            box_total <= box_total + 7'd1;
            if (track == 6'd63) begin
              state <= END_SEND;
            end else begin
              track <= track + 6'd1;
              state <= BOX_SCAN;
            end
          end
        end
        END_SEND: begin
          if (!box_valid || box_taken) begin
            box_valid <= 1'b1;
            box_data <= {2'b10, 47'd0, box_total, frame_tag};
            state <= END_WAIT;
          end
        end
        END_WAIT: begin
          if (box_idle && !box_valid) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // distance registers
  always_ff @(posedge clk) begin
    distance_x <= delta_x[32] ? 33'(back_x) : 33'(delta_x);
    distance_y <= delta_y[32] ? 33'(back_y) : 33'(delta_y);
    compare_stored <= (state == TEST_CAPTURE) || (state == TEST_DISTANCE) || (state == TEST_SUM)
                      || (state == TEST_COMPARE);
    distance <= distance_sum;
  end

  // memory requests
  always_comb begin
    memory_enable = 1'b0;
    memory_write = 1'b0;
    memory_addr = track;
    case (state)
      IDLE: begin
        memory_enable = peek_request && !start_predict && !start_close;
        memory_addr = peek_track;
      end
      PREDICT_SCAN, ASSOC_SCAN, TEST_READ, BOX_SCAN: memory_enable = live[track];
      PREDICT_WRITE, UPDATE_WRITE, NEW_WRITE: begin
        memory_enable = 1'b1;
        memory_write = 1'b1;
      end
      default: ;
    endcase
  end

  assign idle = (state == IDLE);

  // live tracks change only one at a time
  always_ff @(posedge clk) begin
    if (rst) begin
      live_count <= '0;
    end else if (state == NEW_WRITE) begin
      live_count <= live_count + 7'd1;
    end else if (state == UPDATE_WRITE && !best_found && miss_drop) begin
      live_count <= live_count - 7'd1;
    end
  end

endmodule
