// NoC read master that fetches band rows in one or two bursts and realigns them for staging.
module fdt_noc_read (
  input  logic         clk,
  input  logic         rst,                  // core reset
  input  logic         sys_rst,              // both domains in reset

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

  // bands to fetch
  input  logic         assign_valid,
  input  logic [1:0]   assign_lane,
  input  logic [31:0]  assign_addr,
  input  logic [11:0]  assign_rows,
  input  logic [11:0]  assign_stride,
  output logic [3:0]   fetch_idle,

  // staging
  input  logic [3:0]   room,
  output logic         reserve_valid,
  output logic [1:0]   reserve_lane,
  output logic         fill_valid,
  output logic         fill_second,
  output logic [1:0]   fill_lane,
  output logic [127:0] fill_data,

  output logic         bus_error
);

  import fdt_pkg::*;

  localparam int MAX_BURSTS = 8;

  // FETCH STATE PER LANE
  logic [3:0]  active;
  logic [31:0] row_addr [4];
  logic [11:0] rows_left [4];
  logic [11:0] row_stride [4];

  assign fetch_idle = ~active;

  // ROW SELECTION
  logic       plan_valid;
  logic       plan_second;
  logic [1:0] plan_lane;
  logic [31:0] plan_addr;
  logic [3:0] plan_offset;
  logic [1:0] plan_beats;
  logic [1:0] plan_first_beats;
  logic [1:0] turn;
  logic [3:0] candidates;
  logic       select;
  logic [1:0] chosen;
  logic       plan_take;

  assign candidates = active & room;

  always_comb begin
    select = 1'b0;
    chosen = turn;
    for (int step = 3; step >= 0; step--) begin
      if (candidates[2'(turn + 2'(step))]) begin
        select = 1'b1;
        chosen = 2'(turn + 2'(step));
      end
    end
  end

  assign reserve_valid = select && !plan_valid;
  assign reserve_lane = chosen;

  // first beat, beats of the row, and beats left before the 4 KB boundary
  logic [31:0] next_addr;
  logic [3:0]  next_offset;
  logic [1:0]  next_beats;
  logic [8:0]  to_boundary;

  assign next_addr = row_addr[chosen];
  assign next_offset = next_addr[3:0];
  assign next_beats = (6'(next_offset) + 6'(BAND_PIXELS - 1) >= 6'd32) ? 2'd3 : 2'd2;
  assign to_boundary = 9'd256 - 9'(next_addr[11:4]);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= '0;
      turn <= '0;
      plan_valid <= 1'b0;
      plan_second <= 1'b0;
    end else begin
      if (reserve_valid) begin
        turn <= chosen + 2'd1;
        plan_valid <= 1'b1;
        plan_second <= 1'b0;
        if (rows_left[chosen] == 12'd1) begin
          active[chosen] <= 1'b0;
        end
      end else if (plan_take) begin
        if (!plan_second && plan_first_beats != plan_beats) begin
          plan_second <= 1'b1;
        end else begin
          plan_valid <= 1'b0;
        end
      end
      if (assign_valid) begin
        active[assign_lane] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reserve_valid) begin
      row_addr[chosen] <= next_addr + {16'd0, row_stride[chosen], 4'd0};
      rows_left[chosen] <= rows_left[chosen] - 12'd1;
      plan_lane <= chosen;
      plan_addr <= {next_addr[31:4], 4'd0};
      plan_offset <= next_offset;
      plan_beats <= next_beats;
      plan_first_beats <= (to_boundary < 9'(next_beats)) ? to_boundary[1:0] : next_beats;
    end
    if (assign_valid) begin
      row_addr[assign_lane] <= assign_addr;
      rows_left[assign_lane] <= assign_rows;
      row_stride[assign_lane] <= assign_stride;
    end
  end

  // ADDRESS CHANNEL
  // The address register and the burst count see only the system reset, so
  // a request on the port survives a core reset and completes its handshake.
  logic [3:0] inflight;
  logic [3:0] inflight_next;
  logic       burst_done;

  assign plan_take = plan_valid && !rst && (!noc_arvalid || noc_arready) && (inflight < 4'(MAX_BURSTS));

  always_ff @(posedge clk) begin
    if (sys_rst) begin
      noc_arvalid <= 1'b0;
    end else if (plan_take) begin
      noc_arvalid <= 1'b1;
    end else if (noc_arready) begin
      noc_arvalid <= 1'b0;
    end
  end

  logic [1:0] first_length;
  logic [1:0] second_length;

  assign first_length = plan_first_beats - 2'd1;
  assign second_length = plan_beats - plan_first_beats - 2'd1;

  always_ff @(posedge clk) begin
    if (plan_take) begin
      if (plan_second) begin
        noc_araddr <= {plan_addr[31:12] + 20'd1, 12'd0};
        noc_arlen <= {6'd0, second_length};
      end else begin
        noc_araddr <= plan_addr;
        noc_arlen <= {6'd0, first_length};
      end
    end
  end

  assign inflight_next = inflight + 4'(plan_take) - 4'(burst_done);

  always_ff @(posedge clk) begin
    if (sys_rst) begin
      inflight <= '0;
    end else begin
      inflight <= inflight_next;
    end
  end

  // DATA CHANNEL
  logic         beat_valid;
  logic         beat_last;
  logic         beat_error;
  logic [127:0] beat_data;
  logic [3:0]   drain;
  logic         discard;

  always_ff @(posedge clk) begin
    if (sys_rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= noc_rvalid && noc_rready;
    end
  end

  always_ff @(posedge clk) begin
    beat_last <= noc_rlast;
    // No read is exclusive, so EXOKAY is as much an error as SLVERR or DECERR
    beat_error <= noc_rresp != 2'b00;
    beat_data <= noc_rdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      noc_rready <= 1'b0;
    end else begin
      noc_rready <= 1'b1;
    end
  end

  assign burst_done = beat_valid && beat_last;

  // Bursts issued before a core reset are counted here during the reset,
  // and their beats are dropped after it.
  always_ff @(posedge clk) begin
    if (rst) begin
      drain <= inflight_next;
    end else if (burst_done && drain != 4'd0) begin
      drain <= drain - 4'd1;
    end
  end

  assign discard = (drain != 4'd0);

  // ROW RECORDS
  logic [7:0] row_fifo [MAX_BURSTS];
  logic [2:0] row_head;
  logic [2:0] row_tail;
  logic [7:0] row_info;
  logic       row_push;
  logic       row_pop;

  assign row_push = plan_take && !plan_second;
  assign row_info = row_fifo[row_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      row_head <= '0;
      row_tail <= '0;
    end else begin
      if (row_push) begin
        row_tail <= row_tail + 3'd1;
      end
      if (row_pop) begin
        row_head <= row_head + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_push) begin
      row_fifo[row_tail] <= {plan_lane, plan_offset, plan_beats};
    end
  end

  // REALIGNMENT
  // Word 0 is bytes offset to offset + 15 of the row's beats, and word 1 the
  // next 16. A two-beat row writes word 1 in the cycle after its last beat.
  logic         use_beat;
  logic [1:0]   beat_index;
  logic [127:0] held;
  logic         second_pending;
  logic [1:0]   pending_lane;
  logic [3:0]   pending_offset;
  logic [1:0]   row_lane;
  logic [3:0]   row_offset;
  logic [1:0]   row_beats;
  logic [3:0]   shift_offset;
  logic [255:0] shift_window;
  logic [127:0] aligned;

  assign use_beat = beat_valid && !discard && !rst;
  assign row_lane = row_info[7:6];
  assign row_offset = row_info[5:2];
  assign row_beats = row_info[1:0];
  assign row_pop = use_beat && (beat_index == row_beats - 2'd1);
  assign shift_offset = second_pending ? pending_offset : row_offset;
  assign shift_window = {beat_data, held};
  assign aligned = 128'(shift_window >> {shift_offset, 3'd0});

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_index <= '0;
      second_pending <= 1'b0;
      fill_valid <= 1'b0;
      fill_second <= 1'b0;
      fill_lane <= '0;
    end else begin
      fill_valid <= 1'b0;
      second_pending <= 1'b0;
      if (second_pending) begin
        fill_valid <= 1'b1;
        fill_second <= 1'b1;
        fill_lane <= pending_lane;
      end
      if (use_beat) begin
        beat_index <= row_pop ? 2'd0 : beat_index + 2'd1;
        if (beat_index == 2'd1) begin
          fill_valid <= 1'b1;
          fill_second <= 1'b0;
          fill_lane <= row_lane;
          if (row_beats == 2'd2) begin
            second_pending <= 1'b1;
            pending_lane <= row_lane;
            pending_offset <= row_offset;
          end
        end else if (beat_index == 2'd2) begin
          fill_valid <= 1'b1;
          fill_second <= 1'b1;
          fill_lane <= row_lane;
        end
      end
    end
  end

  // fill_data counts only with fill_valid
  always_ff @(posedge clk) begin
    fill_data <= aligned;
    if (use_beat) begin
      held <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_error <= 1'b0;
    end else begin
      bus_error <= use_beat && beat_error;
    end
  end

endmodule
