// Band link receiver with its beat queue.
module fdt_lane_band_rx
  import fdt_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic [BAND_W-1:0] band_data,
  input  logic              band_valid,
  output logic              band_ready,
  output logic              beat_valid,
  output logic [BAND_W-1:0] beat_data,
  input  logic              beat_pop
);

  localparam int DEPTH = BAND_QUEUE_DEPTH;
  localparam int PTR_W = $clog2(DEPTH);

  logic [BAND_W-1:0] data_q;
  logic              valid_q;
  logic [BAND_W-1:0] queue [DEPTH];
  logic [PTR_W-1:0]  write_ptr;
  logic [PTR_W-1:0]  read_ptr;
  logic [PTR_W:0]    count;
  logic [PTR_W:0]    count_next;
  logic              pop;
  logic              ready_q;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    data_q <= band_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= band_valid;
    end
  end

  // QUEUE
  assign pop = beat_pop & (count != '0);

  always_comb begin
    count_next = count;
    if (valid_q) begin
      count_next = count_next + 1'b1;
    end
    if (pop) begin
      count_next = count_next - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q) begin
      queue[write_ptr] <= data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      ready_q <= 1'b0;
    end else begin
      if (valid_q) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count_next;
      ready_q <= count_next <= (PTR_W + 1)'(DEPTH - 4);
    end
  end

  assign band_ready = ready_q;
  assign beat_valid = count != '0;
  assign beat_data = queue[read_ptr];

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(valid_q && count == (PTR_W + 1)'(DEPTH) && !pop));
    end
  end

endmodule
