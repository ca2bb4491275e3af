// Cascade lane: integral image, normalizer and Haar cascade over N_WIN windows.
module fdt_lane
  import fdt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,
  input  logic [BAND_W-1:0]     band_data,
  input  logic                  band_valid,
  output logic                  band_ready,
  output logic [HIT_W-1:0]      hit_data,
  output logic                  hit_valid,
  input  logic                  hit_ready,
  input  logic                  csc_valid,
  input  logic [CSC_ADDR_W-1:0] csc_addr,
  input  logic [CSC_W-1:0]      csc_data
);

  // RESET
  logic rst_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = ~rst_n_q;

  // SCAN
  // The chains are stitched in layout. Until then the outputs are tied low.
  assign scan_out = '0;

  // CASCADE PORT
  logic                  csc_valid_q;
  logic [CSC_ADDR_W-1:0] csc_addr_q;
  logic [CSC_W-1:0]      csc_data_q;
  logic                  cascade_write;
  logic [NORM_W-1:0]     norm_floor;

  always_ff @(posedge clk) begin
    csc_addr_q <= csc_addr;
    csc_data_q <= csc_data;
    if (reset) begin
      csc_valid_q <= 1'b0;
    end else begin
      csc_valid_q <= csc_valid;
    end
  end

  assign cascade_write = csc_valid_q && !reset && !csc_addr_q[9];

  always_ff @(posedge clk) begin
    if (reset) begin
      norm_floor <= '0;
    end else if (csc_valid_q && csc_addr_q[9]) begin
      norm_floor <= csc_data_q[NORM_W-1:0];
    end
  end

  // BAND RECEIVER
  logic              beat_valid;
  logic [BAND_W-1:0] beat_data;
  logic              beat_pop;

  fdt_lane_band_rx u_band_rx (
    .clk        (clk),
    .reset      (reset),
    .band_data  (band_data),
    .band_valid (band_valid),
    .band_ready (band_ready),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_pop   (beat_pop)
  );

  // BUILDER
  logic [ROW_COUNT_BITS-1:0]     window_top;
  logic [ROW_COUNT_BITS-1:0]     next_top;
  logic [ROW_COUNT_BITS-1:0]     front_row;
  logic                          band_passed;
  logic                          band_passed_index;
  logic [1:0]                    band_free;
  logic                          band_write;
  logic                          band_index;
  logic [BAND_W-1:0]             band_header;
  logic                          write_request;
  logic                          write_soon;
  logic [ROW_COUNT_BITS-1:0]     write_row;
  logic [II_ROW_BITS-1:0]        write_data;
  logic                          write_grant;
  logic                          sq_pop;
  logic                          sq_valid;
  logic [ROW_COUNT_BITS-1:0]     sq_row;
  logic [N_WIN-1:0][SQ_BITS-1:0] sq_sum;

  fdt_lane_builder u_builder (
    .clk           (clk),
    .reset         (reset),
    .test_mode     (test_mode),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_pop      (beat_pop),
    .window_top    (window_top),
    .next_top      (next_top),
    .front_row     (front_row),
    .band_free     (band_free),
    .band_write    (band_write),
    .band_index    (band_index),
    .band_header   (band_header),
    .write_request (write_request),
    .write_soon    (write_soon),
    .write_row     (write_row),
    .write_data    (write_data),
    .write_grant   (write_grant),
    .sq_pop        (sq_pop),
    .sq_valid      (sq_valid),
    .sq_row        (sq_row),
    .sq_sum        (sq_sum)
  );

  // INTEGRAL MEMORY
  logic                   mem_ce;
  logic                   mem_we;
  logic [5:0]             mem_addr_top;
  logic [5:0]             mem_addr_bottom;
  logic [II_ROW_BITS-1:0] row_top;
  logic [II_ROW_BITS-1:0] row_bottom;

  fdt_lane_integral_mem u_integral_mem (
    .clk         (clk),
    .test_mode   (test_mode),
    .ce          (mem_ce),
    .we          (mem_we),
    .addr_top    (mem_addr_top),
    .addr_bottom (mem_addr_bottom),
    .wdata       (write_data),
    .row_top     (row_top),
    .row_bottom  (row_bottom)
  );

  // VARIANCE
  logic                         norm_request;
  logic                         norm_grant;
  logic [5:0]                   norm_addr_top;
  logic [5:0]                   norm_addr_bottom;
  logic                         norm_take;
  logic                         norm_valid;
  logic [ROW_COUNT_BITS-1:0]    norm_row;
  logic [N_WIN-1:0][NORM_W-1:0] norm;

  fdt_lane_variance u_variance (
    .clk         (clk),
    .reset       (reset),
    .floor_value (norm_floor),
    .sq_valid    (sq_valid),
    .sq_row      (sq_row),
    .sq_sum      (sq_sum),
    .sq_pop      (sq_pop),
    .request     (norm_request),
    .grant       (norm_grant),
    .addr_top    (norm_addr_top),
    .addr_bottom (norm_addr_bottom),
    .row_top     (row_top),
    .row_bottom  (row_bottom),
    .take        (norm_take),
    .norm_valid  (norm_valid),
    .norm_row    (norm_row),
    .norm        (norm)
  );

  // CASCADE MEMORY
  logic             fetch;
  logic [8:0]       fetch_addr;
  logic [CSC_W-1:0] word;
  logic [CSC_W-1:0] word_low;
  logic [CSC_W-1:0] word_high;
  logic             word_bank;

  fdt_lane_cascade_mem u_cascade_mem (
    .clk        (clk),
    .reset      (reset),
    .test_mode  (test_mode),
    .write      (cascade_write),
    .write_addr (csc_addr_q[8:0]),
    .write_data (csc_data_q),
    .read       (fetch),
    .read_addr  (fetch_addr),
    .word       (word),
    .word_low   (word_low),
    .word_high  (word_high),
    .word_bank  (word_bank)
  );

  // WALKER
  logic [1:0]                   band_valid_table;
  logic [1:0][11:0]             band_rows;
  logic [1:0]                   slot_free;
  logic [1:0][N_WIN-1:0]        slot_live;
  logic                         row_start;
  logic [1:0]                   row_start_tag;
  logic                         row_start_band;
  logic [11:0]                  row_start_index;
  logic                         row_start_last;
  logic                         row_end;
  logic [1:0]                   row_end_tag;
  logic                         issue;
  logic [1:0]                   issue_tag;
  logic signed [15:0]           s0_threshold;
  logic [N_WIN-1:0][NORM_W-1:0] s0_norm;
  logic [WIN:0]                 s1_select_near;
  logic [WIN:0]                 s1_select_far;
  logic                         s3_rect;
  logic [1:0]                   s3_weight;
  logic                         s3_first_rect;
  logic signed [11:0]           s4_leaf_left;
  logic signed [11:0]           s4_leaf_right;
  logic                         s5_feature;
  logic                         s5_first_feature;
  logic signed [15:0]           s5_stage_threshold;
  logic                         s6_verdict;
  logic                         s6_last;
  logic [1:0]                   s6_tag;
  logic [3:0]                   s6_age;

  fdt_lane_walker u_walker (
    .clk                (clk),
    .reset              (reset),
    .cascade_write      (cascade_write),
    .word               (word),
    .word_low           (word_low),
    .word_high          (word_high),
    .word_bank          (word_bank),
    .fetch              (fetch),
    .fetch_addr         (fetch_addr),
    .front_row          (front_row),
    .band_valid         (band_valid_table),
    .band_rows          (band_rows),
    .norm_valid         (norm_valid),
    .norm_row           (norm_row),
    .norm               (norm),
    .norm_take          (norm_take),
    .slot_free          (slot_free),
    .slot_live          (slot_live),
    .write_request      (write_request),
    .write_soon         (write_soon),
    .write_row          (write_row),
    .write_grant        (write_grant),
    .norm_request       (norm_request),
    .norm_addr_top      (norm_addr_top),
    .norm_addr_bottom   (norm_addr_bottom),
    .norm_grant         (norm_grant),
    .mem_ce             (mem_ce),
    .mem_we             (mem_we),
    .mem_addr_top       (mem_addr_top),
    .mem_addr_bottom    (mem_addr_bottom),
    .window_top         (window_top),
    .next_top           (next_top),
    .band_passed        (band_passed),
    .band_passed_index  (band_passed_index),
    .row_start          (row_start),
    .row_start_tag      (row_start_tag),
    .row_start_band     (row_start_band),
    .row_start_index    (row_start_index),
    .row_start_last     (row_start_last),
    .row_end            (row_end),
    .row_end_tag        (row_end_tag),
    .issue              (issue),
    .issue_tag          (issue_tag),
    .s0_threshold       (s0_threshold),
    .s0_norm            (s0_norm),
    .s1_select_near     (s1_select_near),
    .s1_select_far      (s1_select_far),
    .s3_rect            (s3_rect),
    .s3_weight          (s3_weight),
    .s3_first_rect      (s3_first_rect),
    .s4_leaf_left       (s4_leaf_left),
    .s4_leaf_right      (s4_leaf_right),
    .s5_feature         (s5_feature),
    .s5_first_feature   (s5_first_feature),
    .s5_stage_threshold (s5_stage_threshold),
    .s6_verdict         (s6_verdict),
    .s6_last            (s6_last),
    .s6_tag             (s6_tag),
    .s6_age             (s6_age)
  );

  // COLUMN EXTRACTOR
  logic [N_WIN-1:0][II_BITS-1:0] top_near;
  logic [N_WIN-1:0][II_BITS-1:0] top_far;
  logic [N_WIN-1:0][II_BITS-1:0] bottom_near;
  logic [N_WIN-1:0][II_BITS-1:0] bottom_far;

  fdt_lane_extract u_extract (
    .clk         (clk),
    .row_top     (row_top),
    .row_bottom  (row_bottom),
    .select_near (s1_select_near),
    .select_far  (s1_select_far),
    .top_near    (top_near),
    .top_far     (top_far),
    .bottom_near (bottom_near),
    .bottom_far  (bottom_far)
  );

  // EVALUATORS
  logic [N_WIN-1:0] s6_pass;

  for (genvar i = 0; i < N_WIN; i++) begin : g_evaluator
    fdt_lane_evaluator u_evaluator (
      .clk                (clk),
      .s0_threshold       (s0_threshold),
      .s0_norm            (s0_norm[i]),
      .top_near           (top_near[i]),
      .top_far            (top_far[i]),
      .bottom_near        (bottom_near[i]),
      .bottom_far         (bottom_far[i]),
      .s3_rect            (s3_rect),
      .s3_weight          (s3_weight),
      .s3_first_rect      (s3_first_rect),
      .s4_leaf_left       (s4_leaf_left),
      .s4_leaf_right      (s4_leaf_right),
      .s5_feature         (s5_feature),
      .s5_first_feature   (s5_first_feature),
      .s5_stage_threshold (s5_stage_threshold),
      .s6_pass            (s6_pass[i])
    );
  end

  // SEQUENCER
  fdt_lane_sequencer u_sequencer (
    .clk             (clk),
    .reset           (reset),
    .band_write      (band_write),
    .band_index      (band_index),
    .band_header     (band_header),
    .band_free       (band_free),
    .band_valid      (band_valid_table),
    .band_rows       (band_rows),
    .band_passed       (band_passed),
    .band_passed_index (band_passed_index),
    .row_start       (row_start),
    .row_start_tag   (row_start_tag),
    .row_start_band  (row_start_band),
    .row_start_index (row_start_index),
    .row_start_last  (row_start_last),
    .row_end         (row_end),
    .row_end_tag     (row_end_tag),
    .issue           (issue),
    .issue_tag       (issue_tag),
    .slot_free       (slot_free),
    .slot_live       (slot_live),
    .s6_verdict      (s6_verdict),
    .s6_last         (s6_last),
    .s6_tag          (s6_tag),
    .s6_age          (s6_age),
    .s6_pass         (s6_pass),
    .hit_ready       (hit_ready),
    .hit_valid       (hit_valid),
    .hit_data        (hit_data)
  );

endmodule
