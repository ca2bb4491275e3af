// Frame controller that starts frames, copies their settings, runs their phases and hands bands to the lanes.
module fdt_frame_ctl (
  input  logic         clk,
  input  logic         rst,                  // core reset
  input  logic         sys_rst,              // both domains in reset

  // control domain, read through timed paths
  input  logic         ctl_in_reset,
  input  logic         start_pending,
  output logic         start_ack,
  input  logic         commit_req,
  output logic         commit_done,
  input  logic [8:0]   csc_addr,
  input  logic [127:0] csc_word,
  input  logic         raster_enable,
  input  logic [4:0]   pyramid,
  input  logic [31:0]  raster_quota,
  input  logic [19:0]  track_cfg,
  input  logic [31:0]  kf_q_pos,
  input  logic [31:0]  kf_q_vel,
  input  logic [31:0]  kf_r,
  input  logic [31:0]  kf_p_pos,
  input  logic [31:0]  kf_p_vel,
  input  logic [16:0]  norm_floor,

  // frame copies
  output logic [7:0]   frame_tag,
  output logic [4:0]   frame_pyramid,
  output logic         frame_raster,
  output logic [15:0]  frame_quota,
  output logic [3:0]   frame_confirm_hits,
  output logic [3:0]   frame_max_misses,
  output logic [3:0]   frame_min_group_hits,
  output logic [7:0]   frame_margin,
  output logic [31:0]  frame_q_pos,
  output logic [31:0]  frame_q_vel,
  output logic [31:0]  frame_r,
  output logic [31:0]  frame_p_pos,
  output logic [31:0]  frame_p_vel,

  // lane writes
  output logic         lane_write_valid,
  output logic [9:0]   lane_write_addr,
  output logic [127:0] lane_write_data,

  // tracker and band generator
  output logic         start_predict,
  output logic         start_close,
  input  logic         tracker_idle,
  input  logic         end_moved,
  input  logic [6:0]   live_count,
  input  logic         track_lost,
  input  logic [6:0]   detections,
  output logic         start_bands,
  input  logic         bands_generated,
  output logic         band_phase,

  // band hand-out
  input  logic         band_valid,
  output logic         band_ready,
  input  logic [3:0]   lane_room,
  input  logic [3:0]   fetch_idle,
  output logic [3:0]   lane_assign,
  input  logic         band_done,

  // statistics
  input  logic [15:0]  frame_hits,
  input  logic [7:0]   frame_bands,
  input  logic [31:0]  frame_slots,
  output logic         clear_frame,
  output logic         core_busy,
  output logic [7:0]   last_tag,
  output logic [31:0]  frame_stats,
  output logic [31:0]  perf_cycles,
  output logic [31:0]  perf_slots,

  // events towards the control domain, held two core cycles
  input  logic         bus_error,
  input  logic         group_overflow,
  input  logic         track_overflow,
  output logic         event_frame_done,
  output logic         event_bus_error,
  output logic         event_group_overflow,
  output logic         event_track_overflow
);

  import fdt_pkg::*;

  typedef enum logic [3:0] {
    IDLE,
    CONFIGURE,
    PREDICT,
    PREDICT_WAIT,
    BANDS,
    BANDS_RUN,
    CLOSE,
    CLOSE_WAIT,
    FINISH
  } state_t;

  state_t state;
  logic   frame_finished;

  // LANE CHOICE
  logic [1:0]  turn;
  logic [3:0]  free;
  logic        select;
  logic [1:0]  chosen;
  logic [17:0] bands_out;
  logic        counting;
  logic [31:0] cycle_count;

  assign free = lane_room & fetch_idle;

  always_comb begin
    select = 1'b0;
    chosen = turn;
    for (int step = 3; step >= 0; step--) begin
      if (free[2'(turn + 2'(step))]) begin
        select = 1'b1;
        chosen = 2'(turn + 2'(step));
      end
    end
  end

  assign band_phase = (state == BANDS) || (state == BANDS_RUN);
  assign band_ready = (state == BANDS_RUN) && select;
  assign lane_assign = (band_valid && band_ready) ? (4'd1 << chosen) : 4'd0;
  assign core_busy = (state != IDLE);

  // SEQUENCE
  // A word taken at the edge before a core reset acts is dropped by the lane
  // ports, which clear at the next edge, so the control side sees no
  // acknowledge while the reset holds and asks again after it.
  logic commit_held;
  logic commit_now;
  logic start_now;

  assign commit_done = commit_held && !rst;
  assign commit_now = (state == IDLE) && !ctl_in_reset && commit_req && !commit_held;
  assign start_now = (state == IDLE) && !ctl_in_reset && !commit_now && start_pending && !start_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      start_ack <= 1'b0;
      commit_held <= 1'b0;
      frame_tag <= '0;
      last_tag <= '0;
      lane_write_valid <= 1'b0;
      start_predict <= 1'b0;
      start_close <= 1'b0;
      start_bands <= 1'b0;
      clear_frame <= 1'b0;
      frame_finished <= 1'b0;
      turn <= '0;
      bands_out <= '0;
      counting <= 1'b0;
      cycle_count <= '0;
      frame_stats <= '0;
      perf_cycles <= '0;
      perf_slots <= '0;
    end else begin
      lane_write_valid <= 1'b0;
      start_predict <= 1'b0;
      start_close <= 1'b0;
      start_bands <= 1'b0;
      clear_frame <= 1'b0;
      frame_finished <= 1'b0;
      if (!start_pending || ctl_in_reset) begin
        start_ack <= 1'b0;
      end
      if (!commit_req || ctl_in_reset) begin
        commit_held <= 1'b0;
      end
      bands_out <= bands_out + 18'(lane_assign != 4'd0) - 18'(band_done);
      if (lane_assign != 4'd0) begin
        turn <= chosen + 2'd1;
        counting <= 1'b1;
      end
      if (counting) begin
        cycle_count <= cycle_count + 32'd1;
      end

      case (state)
        IDLE: begin
          if (commit_now) begin
            lane_write_valid <= 1'b1;
            lane_write_addr <= {1'b0, csc_addr};
            lane_write_data <= csc_word;
            commit_held <= 1'b1;
          end else if (start_now) begin
            start_ack <= 1'b1;
            frame_tag <= frame_tag + 8'd1;
            frame_pyramid <= pyramid;
            frame_raster <= raster_enable;
            frame_quota <= (live_count == 7'd0 || track_lost) ? raster_quota[31:16] : raster_quota[15:0];
            frame_confirm_hits <= track_cfg[3:0];
            frame_max_misses <= track_cfg[7:4];
            frame_min_group_hits <= track_cfg[11:8];
            frame_margin <= track_cfg[19:12];
            frame_q_pos <= kf_q_pos;
            frame_q_vel <= kf_q_vel;
            frame_r <= kf_r;
            frame_p_pos <= kf_p_pos;
            frame_p_vel <= kf_p_vel;
            lane_write_addr <= CSC_CFG_ADDR;
            lane_write_data <= {111'd0, norm_floor};
            state <= CONFIGURE;
          end
        end
        CONFIGURE: begin
          lane_write_valid <= 1'b1;
          counting <= 1'b0;
          cycle_count <= '0;
          start_predict <= 1'b1;
          state <= PREDICT;
        end
        PREDICT: state <= PREDICT_WAIT;
        PREDICT_WAIT: begin
          if (tracker_idle) begin
            start_bands <= 1'b1;
            state <= BANDS;
          end
        end
        BANDS: state <= BANDS_RUN;
        BANDS_RUN: begin
          if (bands_generated && !band_valid && bands_out == 18'd0) begin
            counting <= 1'b0;
            start_close <= 1'b1;
            state <= CLOSE;
          end
        end
        CLOSE: state <= CLOSE_WAIT;
        CLOSE_WAIT: begin
          if (tracker_idle) begin
            state <= FINISH;
          end
        end
        default: begin
          last_tag <= frame_tag;
          frame_stats <= {frame_bands, 1'b0, detections, frame_hits};
          perf_cycles <= cycle_count;
          perf_slots <= frame_slots;
          frame_finished <= 1'b1;
          clear_frame <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  // FRAME END
  // An end record that moved is owed a FRAME_DONE until the frame's figures
  // are written. A core reset that comes first clears those figures, and the
  // event is then raised by the reset itself. A record that moves at the
  // reset's first edge counts too, since the port took it.
  logic done_owed;
  logic done_in_reset;

  assign done_in_reset = rst && (done_owed || end_moved);

  always_ff @(posedge clk) begin
    if (rst) begin
      done_owed <= 1'b0;
    end else if (end_moved) begin
      done_owed <= 1'b1;
    end else if (state == FINISH) begin
      done_owed <= 1'b0;
    end
  end

  // EVENTS
  // A pulse is held for two core cycles so that one clk_ctl edge sees it.
  // Only a system reset, which clears IRQ_STATUS too, clears these registers,
  // so an event raised before or at a core reset still reaches IRQ_STATUS.
  logic [3:0] event_now;
  logic [3:0] event_last;

  assign event_now = {track_overflow, group_overflow, bus_error, frame_finished || done_in_reset};

  always_ff @(posedge clk) begin
    if (sys_rst) begin
      event_last <= '0;
      event_frame_done <= 1'b0;
      event_bus_error <= 1'b0;
      event_group_overflow <= 1'b0;
      event_track_overflow <= 1'b0;
    end else begin
      event_last <= event_now;
      event_frame_done <= event_now[0] || event_last[0];
      event_bus_error <= event_now[1] || event_last[1];
      event_group_overflow <= event_now[2] || event_last[2];
      event_track_overflow <= event_now[3] || event_last[3];
    end
  end

endmodule
