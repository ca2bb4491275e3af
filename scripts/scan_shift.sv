`timescale 1ps/1ps
module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA = 200;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  band_ready, hit_valid;
  wire  [31:0] hit_data;

  fdt_lane dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .band_valid (1'b0),
    .band_data  ('0),
    .band_ready (band_ready),
    .hit_valid  (hit_valid),
    .hit_data   (hit_data),
    .hit_ready  (1'b0),
    .csc_valid  (1'b0),
    .csc_addr   ('0),
    .csc_data   ('0)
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
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      cycles = (2 * length[chain] + EXTRA > cycles) ? 2 * length[chain] + EXTRA : cycles;
      for (int bit_index = 0; bit_index < MAX_LENGTH * 2 + EXTRA; bit_index++) begin
        pattern[chain][bit_index] = $urandom_range(1, 0);
      end
    end

    // Bit k enters at rising edge k and leaves the chain's last register after
    // edge k + length - 1. Every SDFH stores its scan input and drives QN, so
    // the bit arrives inverted once per register.
    errors = 0;
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][edge_index];
      end
      #400 clk = 1'b1;
      #400 clk = 1'b0;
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
