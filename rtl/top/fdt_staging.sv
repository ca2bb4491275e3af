// Staging buffer of two 128-bit banks with one 64-row queue per lane.
module fdt_staging (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  // row space taken when a row is requested from the NoC
  input  logic         reserve_valid,
  input  logic [1:0]   reserve_lane,
  output logic [3:0]   room,

  // aligned row words, first word to bank 0, second to bank 1
  input  logic         fill_valid,
  input  logic         fill_second,
  input  logic [1:0]   fill_lane,
  input  logic [127:0] fill_data,

  // reads towards the lanes
  input  logic [3:0]   want_first,
  input  logic [3:0]   want_second,
  output logic [3:0]   grant_first,
  output logic [3:0]   grant_second,
  output logic [127:0] bank0_rdata,
  output logic [127:0] bank1_rdata
);

  localparam int ROWS = 64;

  // QUEUE POINTERS
  logic [6:0] reserve_ptr [4];
  logic [6:0] fill_ptr [4];
  logic [6:0] first_ptr [4];
  logic [6:0] second_ptr [4];
  logic [3:0] first_ready;
  logic [3:0] second_ready;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      first_ready[lane] = want_first[lane] && (first_ptr[lane] != fill_ptr[lane]);
      second_ready[lane] = want_second[lane] && (second_ptr[lane] != fill_ptr[lane]);
    end
  end

  // Room is registered. It is one cycle late, which is safe because the NoC
  // master reserves at most one row every two cycles.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (rst) begin
        room[lane] <= 1'b0;
      end else begin
        room[lane] <= (7'(reserve_ptr[lane] - first_ptr[lane]) < 7'(ROWS - 1))
                      && (7'(reserve_ptr[lane] - second_ptr[lane]) < 7'(ROWS - 1));
      end
    end
  end

  // BANK ARBITRATION
  // A fill write takes the bank port first, and reads go round robin.
  logic [1:0] first_turn;
  logic [1:0] second_turn;
  logic       fill_first_bank;
  logic       fill_second_bank;

  assign fill_first_bank = fill_valid && !fill_second;
  assign fill_second_bank = fill_valid && fill_second;

  function automatic logic [3:0] pick(input logic [3:0] requests, input logic [1:0] turn);
    logic [1:0] lane;
    pick = 4'd0;
    for (int step = 3; step >= 0; step--) begin
      lane = turn + 2'(step);
      if (requests[lane]) begin
        pick = 4'd1 << lane;
      end
    end
  endfunction

  assign grant_first = fill_first_bank ? 4'd0 : pick(first_ready, first_turn);
  assign grant_second = fill_second_bank ? 4'd0 : pick(second_ready, second_turn);

  logic [1:0] first_lane;
  logic [1:0] second_lane;

  always_comb begin
    first_lane = 2'd0;
    second_lane = 2'd0;
    for (int lane = 0; lane < 4; lane++) begin
      if (grant_first[lane]) begin
        first_lane = 2'(lane);
      end
      if (grant_second[lane]) begin
        second_lane = 2'(lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_turn <= '0;
      second_turn <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        reserve_ptr[lane] <= '0;
        fill_ptr[lane] <= '0;
        first_ptr[lane] <= '0;
        second_ptr[lane] <= '0;
      end
    end else begin
      if (grant_first != 4'd0) begin
        first_turn <= first_lane + 2'd1;
        first_ptr[first_lane] <= first_ptr[first_lane] + 7'd1;
      end
      if (grant_second != 4'd0) begin
        second_turn <= second_lane + 2'd1;
        second_ptr[second_lane] <= second_ptr[second_lane] + 7'd1;
      end
      if (reserve_valid) begin
        reserve_ptr[reserve_lane] <= reserve_ptr[reserve_lane] + 7'd1;
      end
      if (fill_second_bank) begin
        fill_ptr[fill_lane] <= fill_ptr[fill_lane] + 7'd1;
      end
    end
  end

  // BANK PORTS
  logic       bank0_enable;
  logic       bank1_enable;
  logic [7:0] bank0_addr;
  logic [7:0] bank1_addr;

  assign bank0_enable = fill_first_bank || (grant_first != 4'd0);
  assign bank1_enable = fill_second_bank || (grant_second != 4'd0);
  assign bank0_addr = fill_first_bank ? {fill_lane, fill_ptr[fill_lane][5:0]}
                                      : {first_lane, first_ptr[first_lane][5:0]};
  assign bank1_addr = fill_second_bank ? {fill_lane, fill_ptr[fill_lane][5:0]}
                                       : {second_lane, second_ptr[second_lane][5:0]};

  fdt_sram_256x64 u_bank0_low (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (bank0_enable),
    .we        (fill_first_bank),
    .addr      (bank0_addr),
    .wdata     (fill_data[63:0]),
    .rdata     (bank0_rdata[63:0])
  );

  fdt_sram_256x64 u_bank0_high (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (bank0_enable),
    .we        (fill_first_bank),
    .addr      (bank0_addr),
    .wdata     (fill_data[127:64]),
    .rdata     (bank0_rdata[127:64])
  );

  fdt_sram_256x64 u_bank1_low (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (bank1_enable),
    .we        (fill_second_bank),
    .addr      (bank1_addr),
    .wdata     (fill_data[63:0]),
    .rdata     (bank1_rdata[63:0])
  );

  fdt_sram_256x64 u_bank1_high (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (bank1_enable),
    .we        (fill_second_bank),
    .addr      (bank1_addr),
    .wdata     (fill_data[127:64]),
    .rdata     (bank1_rdata[127:64])
  );

endmodule
