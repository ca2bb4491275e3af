// Cascade memory: 512 feature words in two macros, with the csc write port.
module fdt_lane_cascade_mem
  import fdt_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             test_mode,
  input  logic             write,
  input  logic [8:0]       write_addr,
  input  logic [CSC_W-1:0] write_data,
  input  logic             read,
  input  logic [8:0]       read_addr,
  output logic [CSC_W-1:0] word,
  output logic [CSC_W-1:0] word_low,
  output logic [CSC_W-1:0] word_high,
  output logic             word_bank
);

  logic [8:0]       addr;
  logic [1:0]       bank_ce;
  logic [CSC_W-1:0] read_low;
  logic [CSC_W-1:0] read_high;
  logic             read_q;
  logic             bank_q;
  logic             word_select;     // copy of word_bank for the wide word mux
  logic             word_clk;

  // PORT SHARING
  // A csc write wins the port. The top writes only while the lane holds no band,
  // so a write never meets a fetch.
  assign addr = write ? write_addr : read_addr;
  assign bank_ce[0] = (write | read) & ~addr[8];
  assign bank_ce[1] = (write | read) & addr[8];

  fdt_sram_256x128 u_low (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (bank_ce[0]),
    .we        (write),
    .addr      (addr[7:0]),
    .wdata     (write_data),
    .rdata     (read_low)
  );

  fdt_sram_256x128 u_high (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (bank_ce[1]),
    .we        (write),
    .addr      (addr[7:0]),
    .wdata     (write_data),
    .rdata     (read_high)
  );

  // WORD REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read & ~write;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_q <= 1'b0;
      word_bank <= 1'b0;
      word_select <= 1'b0;
    end else begin
      if (read) begin
        bank_q <= read_addr[8];
      end
      if (read_q) begin
        word_bank <= bank_q;
        word_select <= bank_q;
      end
    end
  end

  fdt_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (test_mode),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_low <= read_low;
    word_high <= read_high;
  end

  assign word = word_select ? word_high : word_low;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(write && read));
    end
  end

endmodule
