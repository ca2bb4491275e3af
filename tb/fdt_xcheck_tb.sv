// Four-state power-up check: no control output of the top is unknown after reset.
`timescale 1ns/1ps
module fdt_xcheck_tb;

  // CLOCK AND RESETS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_ctl_n = 1'b0;
  always #0.420875 clk = ~clk;

  // DUT PORTS
  logic         clk_ctl_o;
  logic [3:0]   scan_out;
  logic [31:0]  noc_araddr;
  logic [7:0]   noc_arlen;
  logic         noc_arvalid;
  logic         noc_rready;
  logic         ctl_awready;
  logic         ctl_wready;
  logic [1:0]   ctl_bresp;
  logic         ctl_bvalid;
  logic         ctl_arready;
  logic [31:0]  ctl_rdata;
  logic [1:0]   ctl_rresp;
  logic         ctl_rvalid;
  logic         ctl_irq;
  logic [63:0]  box_data;
  logic         box_valid;

  // Data inputs stay unknown so that any leak into control shows.
  fdt_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_ctl_n   (rst_ctl_n),
    .clk_ctl_o   (clk_ctl_o),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (4'bxxxx),
    .scan_out    (scan_out),
    .noc_araddr  (noc_araddr),
    .noc_arlen   (noc_arlen),
    .noc_arvalid (noc_arvalid),
    .noc_arready (1'b1),
    .noc_rdata   ({128{1'bx}}),
    .noc_rresp   (2'bxx),
    .noc_rlast   (1'bx),
    .noc_rvalid  (1'b0),
    .noc_rready  (noc_rready),
    .ctl_awaddr  (12'hxxx),
    .ctl_awvalid (1'b0),
    .ctl_awready (ctl_awready),
    .ctl_wdata   (32'hxxxx_xxxx),
    .ctl_wstrb   (4'hx),
    .ctl_wvalid  (1'b0),
    .ctl_wready  (ctl_wready),
    .ctl_bresp   (ctl_bresp),
    .ctl_bvalid  (ctl_bvalid),
    .ctl_bready  (1'b1),
    .ctl_araddr  (12'hxxx),
    .ctl_arvalid (1'b0),
    .ctl_arready (ctl_arready),
    .ctl_rdata   (ctl_rdata),
    .ctl_rresp   (ctl_rresp),
    .ctl_rvalid  (ctl_rvalid),
    .ctl_rready  (1'b1),
    .ctl_irq     (ctl_irq),
    .box_data    (box_data),
    .box_valid   (box_valid),
    .box_ready   (1'b1)
  );

  // CONTROL OUTPUTS
  logic [9:0] control;
  assign control = {clk_ctl_o, noc_arvalid, noc_rready, ctl_awready, ctl_wready,
                    ctl_bvalid, ctl_arready, ctl_rvalid, ctl_irq, box_valid};

  int errors = 0;
  int checked = 0;


  // POWER-UP ORDER
  // rst_n is released first and rst_ctl_n 20 core cycles later, as a
  // system reset requires. Each pin changes a quarter period after an edge,
  // so the synchronizers' first registers never sample it as it changes.
  initial begin
    repeat (40) @(posedge clk);
    #0.21;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    #0.21;
    rst_ctl_n = 1'b1;
    repeat (400) begin
      @(negedge clk);
      checked = checked + 1;
      if ($isunknown(control)) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $error("unknown control output %b at %t", control, $time);
        end
      end
    end
    if (errors == 0 && checked > 0) begin
      $display("XCHECK PASS: %0d cycles, no unknown control output", checked);
    end else begin
      $display("XCHECK FAIL: %0d of %0d cycles with an unknown control output", errors, checked);
    end
    $finish;
  end

endmodule
