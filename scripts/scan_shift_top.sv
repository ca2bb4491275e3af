`timescale 1ps/1ps
module scan_shift_top_tb;

  localparam int CHAINS = 4;
  localparam int MAX_LENGTH = 16384;
  localparam int EXTRA = 200;
  localparam int HALF_PERIOD = 2500;  // shift clock 200 MHz

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // OUTPUTS
  wire         clk_ctl_o;
  wire  [31:0] noc_araddr;
  wire  [7:0]  noc_arlen;
  wire         noc_arvalid;
  wire         noc_rready;
  wire         ctl_awready;
  wire         ctl_wready;
  wire  [1:0]  ctl_bresp;
  wire         ctl_bvalid;
  wire         ctl_arready;
  wire  [31:0] ctl_rdata;
  wire  [1:0]  ctl_rresp;
  wire         ctl_rvalid;
  wire         ctl_irq;
  wire  [63:0] box_data;
  wire         box_valid;

  fdt_top dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .rst_ctl_n   (1'b1),
    .clk_ctl_o   (clk_ctl_o),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .noc_araddr  (noc_araddr),
    .noc_arlen   (noc_arlen),
    .noc_arvalid (noc_arvalid),
    .noc_arready (1'b0),
    .noc_rdata   ('0),
    .noc_rresp   ('0),
    .noc_rlast   (1'b0),
    .noc_rvalid  (1'b0),
    .noc_rready  (noc_rready),
    .ctl_awaddr  ('0),
    .ctl_awvalid (1'b0),
    .ctl_awready (ctl_awready),
    .ctl_wdata   ('0),
    .ctl_wstrb   ('0),
    .ctl_wvalid  (1'b0),
    .ctl_wready  (ctl_wready),
    .ctl_bresp   (ctl_bresp),
    .ctl_bvalid  (ctl_bvalid),
    .ctl_bready  (1'b0),
    .ctl_araddr  ('0),
    .ctl_arvalid (1'b0),
    .ctl_arready (ctl_arready),
    .ctl_rdata   (ctl_rdata),
    .ctl_rresp   (ctl_rresp),
    .ctl_rvalid  (ctl_rvalid),
    .ctl_rready  (1'b0),
    .ctl_irq     (ctl_irq),
    .box_data    (box_data),
    .box_valid   (box_valid),
    .box_ready   (1'b0)
  );

  int length [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH * 2 + EXTRA];
  int cycles;
  int errors;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "scan shift: no usable +length%0d", chain);
      end
    end

    // PATTERN
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      cycles = (2 * length[chain] + EXTRA > cycles) ? 2 * length[chain] + EXTRA : cycles;
      for (int bit_index = 0; bit_index < MAX_LENGTH * 2 + EXTRA; bit_index++) begin
        pattern[chain][bit_index] = $urandom_range(1, 0);
      end
    end

    // SHIFT AND COMPARE
    // Bit k enters at rising edge k and leaves the top's last register after
    // edge k + length - 1, where the length counts the lanes' registers and
    // the top's own. Every SDFH drives QN only, so the bit arrives inverted
    // once per register.
    errors = 0;
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][edge_index];
      end
      #HALF_PERIOD clk = 1'b1;
      #HALF_PERIOD clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first_out;
        logic expected;
        first_out = edge_index - length[chain] + 1;
        if (first_out < 0) begin
          continue;
        end
        expected = pattern[chain][first_out] ^ length[chain][0];
        if (scan_out[chain] !== expected) begin
          if (errors < 10) begin
            $display("scan shift: chain %0d edge %0d out %b, expected %b", chain, edge_index,
                     scan_out[chain], expected);
          end
          errors++;
        end
      end
    end

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d length %0d, %0d bits checked", chain, length[chain],
               cycles - length[chain] + 1);
    end
    if (errors != 0) begin
      $error("SCAN SHIFT FAIL: %0d mismatches", errors);
      $finish;
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
