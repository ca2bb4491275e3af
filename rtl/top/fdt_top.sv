// Top of the face detection and tracking engine with its four cascade lanes.
module fdt_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_ctl_n,
  output logic         clk_ctl_o,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // AXI4 read master
  output logic [31:0]  noc_araddr,
  output logic [7:0]   noc_arlen,
  output logic         noc_arvalid,
  input  logic         noc_arready,
  input  logic [127:0] noc_rdata,
  input  logic [1:0]   noc_rresp,
  input  logic         noc_rlast,
  input  logic         noc_rvalid,
  output logic         noc_rready,

  // AXI4-Lite slave
  input  logic [11:0]  ctl_awaddr,
  input  logic         ctl_awvalid,
  output logic         ctl_awready,
  input  logic [31:0]  ctl_wdata,
  input  logic [3:0]   ctl_wstrb,
  input  logic         ctl_wvalid,
  output logic         ctl_wready,
  output logic [1:0]   ctl_bresp,
  output logic         ctl_bvalid,
  input  logic         ctl_bready,
  input  logic [11:0]  ctl_araddr,
  input  logic         ctl_arvalid,
  output logic         ctl_arready,
  output logic [31:0]  ctl_rdata,
  output logic [1:0]   ctl_rresp,
  output logic         ctl_rvalid,
  input  logic         ctl_rready,
  output logic         ctl_irq,

  // face boxes
  output logic [63:0]  box_data,
  output logic         box_valid,
  input  logic         box_ready
);

  // CLOCKS AND RESETS
  logic clk_ctl;
  logic core_rst;
  logic ctl_rst;
  logic ctl_seen;
  logic sys_rst;
  logic core_reset_status;

  fdt_clock_reset u_clock_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .rst_ctl_n         (rst_ctl_n),
    .test_mode         (test_mode),
    .clk_ctl           (clk_ctl),
    .core_rst          (core_rst),
    .ctl_rst           (ctl_rst),
    .ctl_seen          (ctl_seen),
    .sys_rst           (sys_rst),
    .core_reset_status (core_reset_status)
  );

  assign clk_ctl_o = clk_ctl;

  // CONTROL REGISTERS
  logic         start_pending;
  logic         start_ack;
  logic         commit_req;
  logic         commit_done;
  logic [8:0]   csc_addr;
  logic [127:0] csc_word;
  logic         raster_enable;
  logic [4:0]   pyramid;
  logic [31:0]  raster_quota;
  logic [19:0]  track_cfg;
  logic [31:0]  kf_q_pos;
  logic [31:0]  kf_q_vel;
  logic [31:0]  kf_r;
  logic [31:0]  kf_p_pos;
  logic [31:0]  kf_p_vel;
  logic [16:0]  norm_floor;
  logic [4:0]   level_select;
  logic [27:0]  level_base;
  logic [11:0]  level_width;
  logic [11:0]  level_height;
  logic [11:0]  level_stride;
  logic         core_busy;
  logic [7:0]   last_tag;
  logic [6:0]   live_count;
  logic [31:0]  frame_stats;
  logic [31:0]  perf_cycles;
  logic [31:0]  perf_slots;
  logic         event_frame_done;
  logic         event_bus_error;
  logic         event_group_overflow;
  logic         event_track_overflow;

  fdt_ctl_regs u_ctl_regs (
    .clk_ctl              (clk_ctl),
    .rst                  (ctl_rst),
    .scan_en              (scan_en),
    .ctl_awaddr           (ctl_awaddr),
    .ctl_awvalid          (ctl_awvalid),
    .ctl_awready          (ctl_awready),
    .ctl_wdata            (ctl_wdata),
    .ctl_wstrb            (ctl_wstrb),
    .ctl_wvalid           (ctl_wvalid),
    .ctl_wready           (ctl_wready),
    .ctl_bresp            (ctl_bresp),
    .ctl_bvalid           (ctl_bvalid),
    .ctl_bready           (ctl_bready),
    .ctl_araddr           (ctl_araddr),
    .ctl_arvalid          (ctl_arvalid),
    .ctl_arready          (ctl_arready),
    .ctl_rdata            (ctl_rdata),
    .ctl_rresp            (ctl_rresp),
    .ctl_rvalid           (ctl_rvalid),
    .ctl_rready           (ctl_rready),
    .ctl_irq              (ctl_irq),
    .core_in_reset        (core_reset_status),
    .core_busy            (core_busy),
    .start_ack            (start_ack),
    .commit_done          (commit_done),
    .last_tag             (last_tag),
    .live_count           (live_count),
    .frame_stats          (frame_stats),
    .perf_cycles          (perf_cycles),
    .perf_slots           (perf_slots),
    .event_frame_done     (event_frame_done),
    .event_bus_error      (event_bus_error),
    .event_group_overflow (event_group_overflow),
    .event_track_overflow (event_track_overflow),
    .start_pending        (start_pending),
    .commit_req           (commit_req),
    .csc_addr             (csc_addr),
    .csc_word             (csc_word),
    .raster_enable        (raster_enable),
    .pyramid              (pyramid),
    .raster_quota         (raster_quota),
    .track_cfg            (track_cfg),
    .kf_q_pos             (kf_q_pos),
    .kf_q_vel             (kf_q_vel),
    .kf_r                 (kf_r),
    .kf_p_pos             (kf_p_pos),
    .kf_p_vel             (kf_p_vel),
    .norm_floor           (norm_floor),
    .level_select         (level_select),
    .level_base           (level_base),
    .level_width          (level_width),
    .level_height         (level_height),
    .level_stride         (level_stride)
  );

  // FRAME CONTROLLER
  logic [7:0]   frame_tag;
  logic [4:0]   frame_pyramid;
  logic         frame_raster;
  logic [15:0]  frame_quota;
  logic [3:0]   frame_confirm_hits;
  logic [3:0]   frame_max_misses;
  logic [3:0]   frame_min_group_hits;
  logic [7:0]   frame_margin;
  logic [31:0]  frame_q_pos;
  logic [31:0]  frame_q_vel;
  logic [31:0]  frame_r;
  logic [31:0]  frame_p_pos;
  logic [31:0]  frame_p_vel;
  logic         lane_write_valid;
  logic [9:0]   lane_write_addr;
  logic [127:0] lane_write_data;
  logic         start_predict;
  logic         start_close;
  logic         tracker_idle;
  logic         end_moved;
  logic         track_lost;
  logic [6:0]   detections;
  logic         start_bands;
  logic         bands_generated;
  logic         band_phase;
  logic         band_valid;
  logic         band_ready;
  logic [3:0]   lane_room;
  logic [3:0]   fetch_idle;
  logic [3:0]   lane_assign;
  logic         band_done;
  logic [15:0]  frame_hits;
  logic [7:0]   frame_bands;
  logic [31:0]  frame_slots;
  logic         clear_frame;
  logic         bus_error;
  logic         group_overflow;
  logic         track_overflow;

  fdt_frame_ctl u_frame_ctl (
    .clk                  (clk),
    .rst                  (core_rst),
    .sys_rst              (sys_rst),
    .ctl_in_reset         (ctl_seen),
    .start_pending        (start_pending),
    .start_ack            (start_ack),
    .commit_req           (commit_req),
    .commit_done          (commit_done),
    .csc_addr             (csc_addr),
    .csc_word             (csc_word),
    .raster_enable        (raster_enable),
    .pyramid              (pyramid),
    .raster_quota         (raster_quota),
    .track_cfg            (track_cfg),
    .kf_q_pos             (kf_q_pos),
    .kf_q_vel             (kf_q_vel),
    .kf_r                 (kf_r),
    .kf_p_pos             (kf_p_pos),
    .kf_p_vel             (kf_p_vel),
    .norm_floor           (norm_floor),
    .frame_tag            (frame_tag),
    .frame_pyramid        (frame_pyramid),
    .frame_raster         (frame_raster),
    .frame_quota          (frame_quota),
    .frame_confirm_hits   (frame_confirm_hits),
    .frame_max_misses     (frame_max_misses),
    .frame_min_group_hits (frame_min_group_hits),
    .frame_margin         (frame_margin),
    .frame_q_pos          (frame_q_pos),
    .frame_q_vel          (frame_q_vel),
    .frame_r              (frame_r),
    .frame_p_pos          (frame_p_pos),
    .frame_p_vel          (frame_p_vel),
    .lane_write_valid     (lane_write_valid),
    .lane_write_addr      (lane_write_addr),
    .lane_write_data      (lane_write_data),
    .start_predict        (start_predict),
    .start_close          (start_close),
    .tracker_idle         (tracker_idle),
    .end_moved            (end_moved),
    .live_count           (live_count),
    .track_lost           (track_lost),
    .detections           (detections),
    .start_bands          (start_bands),
    .bands_generated      (bands_generated),
    .band_phase           (band_phase),
    .band_valid           (band_valid),
    .band_ready           (band_ready),
    .lane_room            (lane_room),
    .fetch_idle           (fetch_idle),
    .lane_assign          (lane_assign),
    .band_done            (band_done),
    .frame_hits           (frame_hits),
    .frame_bands          (frame_bands),
    .frame_slots          (frame_slots),
    .clear_frame          (clear_frame),
    .core_busy            (core_busy),
    .last_tag             (last_tag),
    .frame_stats          (frame_stats),
    .perf_cycles          (perf_cycles),
    .perf_slots           (perf_slots),
    .bus_error            (bus_error),
    .group_overflow       (group_overflow),
    .track_overflow       (track_overflow),
    .event_frame_done     (event_frame_done),
    .event_bus_error      (event_bus_error),
    .event_group_overflow (event_group_overflow),
    .event_track_overflow (event_track_overflow)
  );

  // SHARED DATAPATH
  // The band generator owns it during the band phase, the tracker otherwise.
  logic        mac_valid;
  logic [31:0] mac_a;
  logic [31:0] mac_b;
  logic [31:0] mac_c;
  logic [5:0]  mac_shift;
  logic        mac_negate;
  logic        mac_done;
  logic [31:0] mac_result;
  logic        tracker_mac_valid;
  logic [31:0] tracker_mac_a;
  logic [31:0] tracker_mac_b;
  logic [31:0] tracker_mac_c;
  logic [5:0]  tracker_mac_shift;
  logic        tracker_mac_negate;
  logic        bands_mac_valid;
  logic [31:0] bands_mac_a;
  logic [31:0] bands_mac_b;
  logic [5:0]  bands_mac_shift;

  assign mac_valid = band_phase ? bands_mac_valid : tracker_mac_valid;
  assign mac_a = band_phase ? bands_mac_a : tracker_mac_a;
  assign mac_b = band_phase ? bands_mac_b : tracker_mac_b;
  assign mac_c = band_phase ? 32'd0 : tracker_mac_c;
  assign mac_shift = band_phase ? bands_mac_shift : tracker_mac_shift;
  assign mac_negate = band_phase ? 1'b0 : tracker_mac_negate;

  fdt_mac u_mac (
    .clk        (clk),
    .rst        (core_rst),
    .in_valid   (mac_valid),
    .in_a       (mac_a),
    .in_b       (mac_b),
    .in_c       (mac_c),
    .in_shift   (mac_shift),
    .in_negate  (mac_negate),
    .out_valid  (mac_done),
    .out_result (mac_result)
  );

  // TRACKER
  logic [63:0] live;
  logic        peek_request;
  logic [5:0]  peek_track;
  logic        peek_valid;
  logic [31:0] peek_px;
  logic [31:0] peek_py;
  logic [31:0] peek_ps;
  logic [5:0]  group_index;
  logic        group_used;
  logic [22:0] group_key;
  logic [11:0] group_x_min;
  logic [11:0] group_x_max;
  logic [11:0] group_y_min;
  logic [11:0] group_y_max;
  logic [3:0]  group_count;
  logic        record_valid;
  logic [63:0] record_data;
  logic        record_taken;
  logic        box_idle;

  fdt_tracker u_tracker (
    .clk            (clk),
    .rst            (core_rst),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .kf_q_pos       (frame_q_pos),
    .kf_q_vel       (frame_q_vel),
    .kf_r           (frame_r),
    .kf_p_pos       (frame_p_pos),
    .kf_p_vel       (frame_p_vel),
    .confirm_hits   (frame_confirm_hits),
    .max_misses     (frame_max_misses),
    .min_group_hits (frame_min_group_hits),
    .frame_tag      (frame_tag),
    .start_predict  (start_predict),
    .start_close    (start_close),
    .idle           (tracker_idle),
    .live           (live),
    .live_count     (live_count),
    .track_lost     (track_lost),
    .detections     (detections),
    .track_overflow (track_overflow),
    .peek_request   (peek_request),
    .peek_track     (peek_track),
    .peek_valid     (peek_valid),
    .peek_px        (peek_px),
    .peek_py        (peek_py),
    .peek_ps        (peek_ps),
    .mac_valid      (tracker_mac_valid),
    .mac_a          (tracker_mac_a),
    .mac_b          (tracker_mac_b),
    .mac_c          (tracker_mac_c),
    .mac_shift      (tracker_mac_shift),
    .mac_negate     (tracker_mac_negate),
    .mac_done       (mac_done),
    .mac_result     (mac_result),
    .group_index    (group_index),
    .group_used     (group_used),
    .group_key      (group_key),
    .group_x_min    (group_x_min),
    .group_x_max    (group_x_max),
    .group_y_min    (group_y_min),
    .group_y_max    (group_y_max),
    .group_count    (group_count),
    .box_valid      (record_valid),
    .box_data       (record_data),
    .box_taken      (record_taken),
    .box_idle       (box_idle)
  );

  fdt_box_send u_box_send (
    .clk          (clk),
    .rst          (core_rst),
    .record_valid (record_valid),
    .record_data  (record_data),
    .record_taken (record_taken),
    .idle         (box_idle),
    .end_moved    (end_moved),
    .box_data     (box_data),
    .box_valid    (box_valid),
    .box_ready    (box_ready)
  );

  // BAND GENERATOR
  logic [4:0]  band_level;
  logic [11:0] band_x0;
  logic [11:0] band_y0;
  logic [11:0] band_rows;
  logic [2:0]  band_mask;
  logic [31:0] band_addr;
  logic [11:0] band_stride;

  fdt_band_gen u_band_gen (
    .clk           (clk),
    .rst           (core_rst),
    .start         (start_bands),
    .done          (bands_generated),
    .pyramid       (frame_pyramid),
    .raster_enable (frame_raster),
    .raster_quota  (frame_quota),
    .margin        (frame_margin),
    .live          (live),
    .peek_request  (peek_request),
    .peek_track    (peek_track),
    .peek_valid    (peek_valid),
    .peek_px       (peek_px),
    .peek_py       (peek_py),
    .peek_ps       (peek_ps),
    .mac_valid     (bands_mac_valid),
    .mac_a         (bands_mac_a),
    .mac_b         (bands_mac_b),
    .mac_shift     (bands_mac_shift),
    .mac_done      (mac_done),
    .mac_result    (mac_result),
    .level_select  (level_select),
    .level_base    (level_base),
    .level_width   (level_width),
    .level_height  (level_height),
    .level_stride  (level_stride),
    .band_valid    (band_valid),
    .band_ready    (band_ready),
    .band_level    (band_level),
    .band_x0       (band_x0),
    .band_y0       (band_y0),
    .band_rows     (band_rows),
    .band_mask     (band_mask),
    .band_addr     (band_addr),
    .band_stride   (band_stride)
  );

  // GROUPING
  logic        hit_valid;
  logic [4:0]  hit_level;
  logic [11:0] hit_x;
  logic [11:0] hit_y;
  logic        hit_ready;
  logic [3:0]  lane_record_valid;
  logic [31:0] lane_record_data [4];
  logic [3:0]  lane_record_pop;

  fdt_hit_merge u_hit_merge (
    .clk          (clk),
    .rst          (core_rst),
    .clear        (clear_frame),
    .record_valid (lane_record_valid),
    .record_data  (lane_record_data),
    .record_pop   (lane_record_pop),
    .hit_valid    (hit_valid),
    .hit_level    (hit_level),
    .hit_x        (hit_x),
    .hit_y        (hit_y),
    .hit_ready    (hit_ready),
    .band_done    (band_done),
    .hits         (frame_hits),
    .bands        (frame_bands),
    .slots        (frame_slots)
  );

  fdt_group u_group (
    .clk        (clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .clear      (clear_frame),
    .hit_valid  (hit_valid),
    .hit_level  (hit_level),
    .hit_x      (hit_x),
    .hit_y      (hit_y),
    .hit_ready  (hit_ready),
    .overflow   (group_overflow),
    .read_index (group_index),
    .read_used  (group_used),
    .read_key   (group_key),
    .read_x_min (group_x_min),
    .read_x_max (group_x_max),
    .read_y_min (group_y_min),
    .read_y_max (group_y_max),
    .read_count (group_count)
  );

  // NOC READS AND STAGING
  logic         reserve_valid;
  logic [1:0]   reserve_lane;
  logic [3:0]   staging_room;
  logic         fill_valid;
  logic         fill_second;
  logic [1:0]   fill_lane;
  logic [127:0] fill_data;
  logic [3:0]   want_first;
  logic [3:0]   want_second;
  logic [3:0]   grant_first;
  logic [3:0]   grant_second;
  logic [127:0] bank0_rdata;
  logic [127:0] bank1_rdata;
  logic [1:0]   assign_lane;

  always_comb begin
    assign_lane = 2'd0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_assign[lane]) begin
        assign_lane = 2'(lane);
      end
    end
  end

  fdt_noc_read u_noc_read (
    .clk           (clk),
    .rst           (core_rst),
    .sys_rst       (sys_rst),
    .noc_araddr    (noc_araddr),
    .noc_arlen     (noc_arlen),
    .noc_arvalid   (noc_arvalid),
    .noc_arready   (noc_arready),
    .noc_rdata     (noc_rdata),
    .noc_rresp     (noc_rresp),
    .noc_rlast     (noc_rlast),
    .noc_rvalid    (noc_rvalid),
    .noc_rready    (noc_rready),
    .assign_valid  (lane_assign != 4'd0),
    .assign_lane   (assign_lane),
    .assign_addr   (band_addr),
    .assign_rows   (band_rows),
    .assign_stride (band_stride),
    .fetch_idle    (fetch_idle),
    .room          (staging_room),
    .reserve_valid (reserve_valid),
    .reserve_lane  (reserve_lane),
    .fill_valid    (fill_valid),
    .fill_second   (fill_second),
    .fill_lane     (fill_lane),
    .fill_data     (fill_data),
    .bus_error     (bus_error)
  );

  fdt_staging u_staging (
    .clk           (clk),
    .rst           (core_rst),
    .test_mode     (test_mode),
    .reserve_valid (reserve_valid),
    .reserve_lane  (reserve_lane),
    .room          (staging_room),
    .fill_valid    (fill_valid),
    .fill_second   (fill_second),
    .fill_lane     (fill_lane),
    .fill_data     (fill_data),
    .want_first    (want_first),
    .want_second   (want_second),
    .grant_first   (grant_first),
    .grant_second  (grant_second),
    .bank0_rdata   (bank0_rdata),
    .bank1_rdata   (bank1_rdata)
  );

  // LANE PORTS AND LANES
  logic [3:0]   lane_rst_n;
  logic [127:0] lane_band_data [4];
  logic [3:0]   lane_band_valid;
  logic [3:0]   lane_band_ready;
  logic [31:0]  lane_hit_data [4];
  logic [3:0]   lane_hit_valid;
  logic [3:0]   lane_hit_ready;
  logic [3:0]   lane_csc_valid;
  logic [9:0]   lane_csc_addr [4];
  logic [127:0] lane_csc_data [4];
  logic [3:0]   chain_0_to_1;
  logic [3:0]   chain_1_to_2;
  logic [3:0]   chain_2_to_3;

  for (genvar lane = 0; lane < 4; lane++) begin : g_port
    fdt_lane_port u_port (
      .clk           (clk),
      .rst           (core_rst),
      .scan_en       (scan_en),
      .lane_rst_n    (lane_rst_n[lane]),
      .band_data     (lane_band_data[lane]),
      .band_valid    (lane_band_valid[lane]),
      .band_ready    (lane_band_ready[lane]),
      .hit_data      (lane_hit_data[lane]),
      .hit_valid     (lane_hit_valid[lane]),
      .hit_ready     (lane_hit_ready[lane]),
      .csc_valid     (lane_csc_valid[lane]),
      .csc_addr      (lane_csc_addr[lane]),
      .csc_data      (lane_csc_data[lane]),
      .assign_valid  (lane_assign[lane]),
      .assign_tag    (frame_tag),
      .assign_level  (band_level),
      .assign_x0     (band_x0),
      .assign_y0     (band_y0),
      .assign_rows   (band_rows),
      .assign_mask   (band_mask),
      .assign_room   (lane_room[lane]),
      .want_first    (want_first[lane]),
      .want_second   (want_second[lane]),
      .grant_first   (grant_first[lane]),
      .grant_second  (grant_second[lane]),
      .bank0_rdata   (bank0_rdata),
      .bank1_rdata   (bank1_rdata),
      .write_valid   (lane_write_valid),
      .write_addr    (lane_write_addr),
      .write_data    (lane_write_data),
      .record_valid  (lane_record_valid[lane]),
      .record_data   (lane_record_data[lane]),
      .record_pop    (lane_record_pop[lane])
    );
  end

  // Scan chains run from the top's own registers (stitched in layout)
  // through chain j of lanes 0 to 3.
  fdt_lane u_lane0 (
    .clk        (clk),
    .rst_n      (lane_rst_n[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (chain_0_to_1),
    .band_data  (lane_band_data[0]),
    .band_valid (lane_band_valid[0]),
    .band_ready (lane_band_ready[0]),
    .hit_data   (lane_hit_data[0]),
    .hit_valid  (lane_hit_valid[0]),
    .hit_ready  (lane_hit_ready[0]),
    .csc_valid  (lane_csc_valid[0]),
    .csc_addr   (lane_csc_addr[0]),
    .csc_data   (lane_csc_data[0])
  );

  fdt_lane u_lane1 (
    .clk        (clk),
    .rst_n      (lane_rst_n[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (chain_0_to_1),
    .scan_out   (chain_1_to_2),
    .band_data  (lane_band_data[1]),
    .band_valid (lane_band_valid[1]),
    .band_ready (lane_band_ready[1]),
    .hit_data   (lane_hit_data[1]),
    .hit_valid  (lane_hit_valid[1]),
    .hit_ready  (lane_hit_ready[1]),
    .csc_valid  (lane_csc_valid[1]),
    .csc_addr   (lane_csc_addr[1]),
    .csc_data   (lane_csc_data[1])
  );

  fdt_lane u_lane2 (
    .clk        (clk),
    .rst_n      (lane_rst_n[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (chain_1_to_2),
    .scan_out   (chain_2_to_3),
    .band_data  (lane_band_data[2]),
    .band_valid (lane_band_valid[2]),
    .band_ready (lane_band_ready[2]),
    .hit_data   (lane_hit_data[2]),
    .hit_valid  (lane_hit_valid[2]),
    .hit_ready  (lane_hit_ready[2]),
    .csc_valid  (lane_csc_valid[2]),
    .csc_addr   (lane_csc_addr[2]),
    .csc_data   (lane_csc_data[2])
  );

  fdt_lane u_lane3 (
    .clk        (clk),
    .rst_n      (lane_rst_n[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (chain_2_to_3),
    .scan_out   (scan_out),
    .band_data  (lane_band_data[3]),
    .band_valid (lane_band_valid[3]),
    .band_ready (lane_band_ready[3]),
    .hit_data   (lane_hit_data[3]),
    .hit_valid  (lane_hit_valid[3]),
    .hit_ready  (lane_hit_ready[3]),
    .csc_valid  (lane_csc_valid[3]),
    .csc_addr   (lane_csc_addr[3]),
    .csc_data   (lane_csc_data[3])
  );

endmodule
