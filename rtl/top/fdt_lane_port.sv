// Link registers of one lane for bands, hits, cascade writes and the lane reset.
module fdt_lane_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // lane pins
  output logic         lane_rst_n,
  output logic [127:0] band_data,
  output logic         band_valid,
  input  logic         band_ready,
  input  logic [31:0]  hit_data,
  input  logic         hit_valid,
  output logic         hit_ready,
  output logic         csc_valid,
  output logic [9:0]   csc_addr,
  output logic [127:0] csc_data,

  // band assignment
  input  logic         assign_valid,
  input  logic [7:0]   assign_tag,
  input  logic [4:0]   assign_level,
  input  logic [11:0]  assign_x0,
  input  logic [11:0]  assign_y0,
  input  logic [11:0]  assign_rows,
  input  logic [2:0]   assign_mask,
  output logic         assign_room,

  // staging reads, first beat of a row from bank 0 and second from bank 1
  output logic         want_first,
  output logic         want_second,
  input  logic         grant_first,
  input  logic         grant_second,
  input  logic [127:0] bank0_rdata,
  input  logic [127:0] bank1_rdata,

  // cascade and configuration writes
  input  logic         write_valid,
  input  logic [9:0]   write_addr,
  input  logic [127:0] write_data,

  // received hit records
  output logic         record_valid,
  output logic [31:0]  record_data,
  input  logic         record_pop
);

  localparam int HIT_DEPTH = 4;

  // LANE RESET
  always_ff @(posedge clk) begin
    lane_rst_n <= !rst;
  end

  // CASCADE WRITES
  always_ff @(posedge clk) begin
    if (rst) begin
      csc_valid <= 1'b0;
    end else begin
      csc_valid <= write_valid;
    end
  end

  // address and data count only with csc_valid
  always_ff @(posedge clk) begin
    csc_addr <= write_addr;
    csc_data <= write_data;
  end

  // BAND DESCRIPTORS
  logic [51:0] descriptor [2];
  logic        descriptor_head;
  logic [1:0]  descriptor_count;
  logic        descriptor_pop;
  logic [51:0] head;

  assign assign_room = (descriptor_count != 2'd2);
  assign head = descriptor[descriptor_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      descriptor_head <= 1'b0;
      descriptor_count <= '0;
    end else begin
      descriptor_count <= descriptor_count + 2'(assign_valid) - 2'(descriptor_pop);
      if (descriptor_pop) begin
        descriptor_head <= !descriptor_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (assign_valid) begin
      descriptor[descriptor_head ^ descriptor_count[0]] <= {assign_mask, assign_rows, assign_y0, assign_x0,
                                                           assign_level, assign_tag};
    end
  end

  // ROW BUFFER
  logic         first_full;
  logic         second_full;
  logic         first_inflight;
  logic         second_inflight;
  logic [127:0] first_beat;
  logic [127:0] second_beat;
  logic         send_first;
  logic         send_second;

  assign want_first = !first_full && !first_inflight;
  assign want_second = !second_full && !second_inflight;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_inflight <= 1'b0;
      second_inflight <= 1'b0;
      first_full <= 1'b0;
      second_full <= 1'b0;
    end else begin
      first_inflight <= grant_first;
      second_inflight <= grant_second;
      if (first_inflight) begin
        first_full <= 1'b1;
      end else if (send_first) begin
        first_full <= 1'b0;
      end
      if (second_inflight) begin
        second_full <= 1'b1;
      end else if (send_second) begin
        second_full <= 1'b0;
      end
    end
  end

  // Memory outputs land here before any logic. A clock gate on each beat
  // register stands in for 128 load multiplexers.
  logic first_clock;
  logic second_clock;

  fdt_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_inflight),
    .test_enable (scan_en),
    .gated_clk   (first_clock)
  );

  fdt_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_inflight),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge first_clock) begin
    first_beat <= bank0_rdata;
  end

  always_ff @(posedge second_clock) begin
    second_beat <= bank1_rdata;
  end

  // BAND SENDER
  logic        ready_seen;
  logic        in_rows;
  logic        next_second;
  logic [12:0] beats_left;
  logic        send_header;

  assign send_header = ready_seen && !in_rows && (descriptor_count != 2'd0);
  assign send_first = ready_seen && in_rows && !next_second && first_full;
  assign send_second = ready_seen && in_rows && next_second && second_full;
  assign descriptor_pop = send_second && (beats_left == 13'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen <= 1'b0;
      band_valid <= 1'b0;
      in_rows <= 1'b0;
      next_second <= 1'b0;
      beats_left <= '0;
    end else begin
      ready_seen <= band_ready;
      band_valid <= send_header || send_first || send_second;
      if (send_header) begin
        in_rows <= 1'b1;
        next_second <= 1'b0;
        beats_left <= {head[48:37], 1'b0};
      end
      if (send_first) begin
        next_second <= 1'b1;
        beats_left <= beats_left - 13'd1;
      end
      if (send_second) begin
        next_second <= 1'b0;
        beats_left <= beats_left - 13'd1;
        if (beats_left == 13'd1) begin
          in_rows <= 1'b0;
        end
      end
    end
  end

  // header, then row beats, with data that counts only under band_valid
  always_ff @(posedge clk) begin
    if (send_header) begin
      band_data <= {61'd0, head[51:49], 4'd0, head[48:37], 4'd0, head[36:25], 4'd0, head[24:13], 3'd0,
                    head[12:8], head[7:0]};
    end else if (!next_second) begin
      band_data <= first_beat;
    end else begin
      band_data <= second_beat;
    end
  end

  // HIT RECEIVER
  logic        hit_landed;
  logic [31:0] hit_landed_data;
  logic [31:0] hit_queue [HIT_DEPTH];
  logic [1:0]  hit_head;
  logic [1:0]  hit_tail;
  logic [2:0]  hit_count;
  logic [2:0]  hit_count_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_landed <= 1'b0;
    end else begin
      hit_landed <= hit_valid;
    end
  end

  always_ff @(posedge clk) begin
    hit_landed_data <= hit_data;
  end

  assign hit_count_next = hit_count + 3'(hit_landed) - 3'(record_pop);
  assign record_valid = (hit_count != 3'd0);
  assign record_data = hit_queue[hit_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_head <= '0;
      hit_tail <= '0;
      hit_count <= '0;
      hit_ready <= 1'b0;
    end else begin
      hit_count <= hit_count_next;
      hit_ready <= (hit_count_next <= 3'(HIT_DEPTH - 4));
      if (hit_landed) begin
        hit_tail <= hit_tail + 2'd1;
      end
      if (record_pop) begin
        hit_head <= hit_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hit_landed) begin
      hit_queue[hit_tail] <= hit_landed_data;
    end
  end

endmodule
