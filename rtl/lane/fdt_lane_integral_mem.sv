// Integral memory: two copies of a 64-row circular buffer, 512 bits a row.
module fdt_lane_integral_mem
  import fdt_pkg::*;
(
  input  logic                      clk,
  input  logic                      test_mode,
  input  logic                      ce,
  input  logic                      we,
  input  logic [5:0]                addr_top,      // copy A
  input  logic [5:0]                addr_bottom,   // copy B
  input  logic [II_ROW_BITS-1:0]    wdata,
  output logic [II_ROW_BITS-1:0]    row_top,
  output logic [II_ROW_BITS-1:0]    row_bottom
);

  logic [511:0] wide_data;
  logic [511:0] read_top;
  logic [511:0] read_bottom;

  assign wide_data = 512'(wdata);

  // COPY A
  fdt_sram_64x256 u_top_low (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (ce),
    .we        (we),
    .addr      (addr_top),
    .wdata     (wide_data[255:0]),
    .rdata     (read_top[255:0])
  );

  fdt_sram_64x256 u_top_high (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (ce),
    .we        (we),
    .addr      (addr_top),
    .wdata     (wide_data[511:256]),
    .rdata     (read_top[511:256])
  );

  // COPY B
  fdt_sram_64x256 u_bottom_low (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (ce),
    .we        (we),
    .addr      (addr_bottom),
    .wdata     (wide_data[255:0]),
    .rdata     (read_bottom[255:0])
  );

  fdt_sram_64x256 u_bottom_high (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (ce),
    .we        (we),
    .addr      (addr_bottom),
    .wdata     (wide_data[511:256]),
    .rdata     (read_bottom[511:256])
  );

  // ROW REGISTERS
  always_ff @(posedge clk) begin
    row_top <= read_top[II_ROW_BITS-1:0];
    row_bottom <= read_bottom[II_ROW_BITS-1:0];
  end

endmodule
