`timescale 1ns / 1ps

module fdt_port_checks (
  input  logic         clk,
  input  logic         clk_ctl,
  input  logic         rst_n,
  input  logic         rst_ctl_n,

  input  logic [31:0]  noc_araddr,
  input  logic [7:0]   noc_arlen,
  input  logic         noc_arvalid,
  input  logic         noc_arready,
  input  logic [127:0] noc_rdata,
  input  logic [1:0]   noc_rresp,
  input  logic         noc_rlast,
  input  logic         noc_rvalid,
  input  logic         noc_rready,

  input  logic [11:0]  ctl_awaddr,
  input  logic         ctl_awvalid,
  input  logic         ctl_awready,
  input  logic [31:0]  ctl_wdata,
  input  logic         ctl_wvalid,
  input  logic         ctl_wready,
  input  logic [1:0]   ctl_bresp,
  input  logic         ctl_bvalid,
  input  logic         ctl_bready,
  input  logic [11:0]  ctl_araddr,
  input  logic         ctl_arvalid,
  input  logic         ctl_arready,
  input  logic [31:0]  ctl_rdata,
  input  logic [1:0]   ctl_rresp,
  input  logic         ctl_rvalid,
  input  logic         ctl_rready,
  input  logic         ctl_irq,

  input  logic [63:0]  box_data,
  input  logic         box_valid,
  input  logic         box_ready
);

  localparam int MAX_OUTSTANDING = 8;

  int unsigned failures = 0;

  function automatic void fail(input string message);
    $error("%s", message);
    failures++;
  endfunction

  // CORE SIDE
  // A reset input is judged from the third edge that sees it low. From a
  // random start the synchronizer clears at the first edge and the registers
  // behind it at the second.
  bit core_reset_held = 0;
  bit system_reset_held = 0;
  bit core_seen_low = 0;
  bit core_seen_low_twice = 0;
  bit core_powered = 0;
  bit system_seen_low = 0;
  int unsigned core_edges = 0;

  bit ar_waiting = 0;
  logic [31:0] ar_address = '0;
  logic [7:0] ar_length = '0;
  bit ar_valid_before = 0;
  int unsigned outstanding = 0;

  bit r_waiting = 0;
  logic [127:0] r_data = '0;
  logic [1:0] r_response = '0;
  logic r_last = 0;

  bit box_waiting = 0;
  logic [63:0] box_record = '0;

  // Each reset is released through two synchronizer registers and the port
  // registers load on the next edge, so no ready output is 1 at the first
  // three edges after the reset input rises.
  int unsigned core_release_edges = 0;

  always @(posedge clk) begin
    core_edges++;
    core_release_edges = !rst_n ? 0 : core_release_edges + (core_release_edges < 8);
    if (core_release_edges >= 1 && core_release_edges <= 3 && noc_rready === 1'b1)
      fail($sformatf("noc_rready is 1 at core edge %0d after rst_n rose", core_release_edges));

    core_reset_held = core_seen_low_twice && !rst_n;
    system_reset_held = system_seen_low && !rst_n && !rst_ctl_n;
    core_seen_low_twice = core_seen_low && !rst_n;
    core_seen_low = !rst_n;
    system_seen_low = !rst_n && !rst_ctl_n;

    // Nothing is judged before the reset has acted once: from a random start
    // the outputs mean nothing until the registers behind the synchronizers
    // have cleared.
    if (core_reset_held)
      core_powered = 1;
    if (!core_powered) begin
      ar_waiting = 0;
      outstanding = 0;
      r_waiting = 0;
      box_waiting = 0;
    end
    else begin
      if (core_edges > 2) begin
        if ($isunknown({noc_arvalid, noc_rready, box_valid}))
          fail("unknown value on noc_arvalid, noc_rready or box_valid");
        if (noc_arvalid === 1'b1 && $isunknown({noc_araddr, noc_arlen}))
          fail("unknown read address while noc_arvalid is 1");
        if (box_valid === 1'b1 && $isunknown(box_data))
          fail("unknown box_data while box_valid is 1");
      end

      // read address channel
      if (system_reset_held) begin
        ar_waiting = 0;
        outstanding = 0;
      end
      else begin
        if (ar_waiting) begin
          if (noc_arvalid !== 1'b1)
            fail("noc_arvalid fell before noc_arready");
          else if (noc_araddr !== ar_address || noc_arlen !== ar_length)
            fail($sformatf("read address changed from 0x%08h/%0d to 0x%08h/%0d before noc_arready",
                           ar_address, ar_length, noc_araddr, noc_arlen));
        end
        if (core_reset_held && noc_arvalid === 1'b1 && !ar_valid_before)
          fail("new read address issued in core reset");
        if (noc_arvalid === 1'b1 && noc_arready === 1'b1) begin
          if (noc_araddr[3:0] != 4'h0)
            fail($sformatf("read address 0x%08h is not 16-byte aligned", noc_araddr));
          if (noc_arlen > 8'd2)
            fail($sformatf("burst length %0d beats, more than 3", noc_arlen + 1));
          if (32'(noc_araddr[11:0]) + 16 * (32'(noc_arlen) + 1) > 4096)
            fail($sformatf("burst at 0x%08h of %0d beats crosses a 4 KB boundary", noc_araddr, noc_arlen + 1));
          outstanding++;
          if (outstanding > MAX_OUTSTANDING)
            fail($sformatf("%0d bursts outstanding, more than %0d", outstanding, MAX_OUTSTANDING));
        end
        if (noc_rvalid === 1'b1 && noc_rready === 1'b1 && noc_rlast === 1'b1) begin
          if (outstanding == 0)
            fail("last read beat without an outstanding burst");
          else
            outstanding--;
        end
      end
      ar_waiting = noc_arvalid === 1'b1 && noc_arready !== 1'b1;
      ar_address = noc_araddr;
      ar_length = noc_arlen;
      ar_valid_before = noc_arvalid === 1'b1;

      // read data channel, driven by the bench
      if (r_waiting && !system_reset_held) begin
        if (noc_rvalid !== 1'b1 || noc_rdata !== r_data || noc_rresp !== r_response || noc_rlast !== r_last)
          fail("read beat changed before noc_rready");
      end
      r_waiting = noc_rvalid === 1'b1 && noc_rready !== 1'b1;
      r_data = noc_rdata;
      r_response = noc_rresp;
      r_last = noc_rlast;

      if (core_reset_held && noc_rready !== 1'b0)
        fail("noc_rready is 1 in core reset");

      // face-box link
      if (core_reset_held) begin
        if (box_valid !== 1'b0)
          fail("box_valid is 1 in core reset");
        box_waiting = 0;
      end
      else begin
        if (box_waiting && (box_valid !== 1'b1 || box_data !== box_record))
          fail($sformatf("box record %016h withdrawn or changed before box_ready", box_record));
        box_waiting = box_valid === 1'b1 && box_ready !== 1'b1;
        box_record = box_data;
      end
    end
  end

  // CONTROL SIDE
  bit control_reset_held = 0;
  bit control_seen_low = 0;
  bit control_seen_low_twice = 0;
  bit control_powered = 0;
  int unsigned control_edges = 0;
  int unsigned writes_open = 0;
  int unsigned write_addresses = 0;
  int unsigned write_data = 0;
  int unsigned reads_open = 0;

  bit b_waiting = 0;
  logic [1:0] b_response = '0;
  bit rd_waiting = 0;
  logic [31:0] rd_data = '0;
  logic [1:0] rd_response = '0;

  int unsigned control_release_edges = 0;

  // The ready outputs are judged only after a reset that the checker saw
  // held. An edge of the forwarded clock at time zero, from a random start
  // with rst_ctl_n still high, says nothing about a release.
  always @(posedge clk_ctl) begin
    control_edges++;
    control_release_edges = !rst_ctl_n ? 0 : control_release_edges + (control_release_edges < 8);
    if (control_powered && control_release_edges >= 1 && control_release_edges <= 3
        && (ctl_awready === 1'b1 || ctl_wready === 1'b1 || ctl_arready === 1'b1))
      fail($sformatf("ctl_ ready output is 1 at control edge %0d after rst_ctl_n rose", control_release_edges));

    control_reset_held = control_seen_low_twice && !rst_ctl_n;
    control_seen_low_twice = control_seen_low && !rst_ctl_n;
    control_seen_low = !rst_ctl_n;

    if (control_reset_held)
      control_powered = 1;
    if (!control_powered) begin
      writes_open = 0;
      write_addresses = 0;
      write_data = 0;
      reads_open = 0;
      b_waiting = 0;
      rd_waiting = 0;
    end
    else begin
      if (control_edges > 2 && rst_ctl_n === 1'b1) begin
        if ($isunknown({ctl_awready, ctl_wready, ctl_bvalid, ctl_arready, ctl_rvalid, ctl_irq}))
          fail("unknown value on a ctl_ ready, valid or irq output");
      end

      if (control_reset_held) begin
        if (ctl_awready !== 1'b0 || ctl_wready !== 1'b0 || ctl_arready !== 1'b0)
          fail("ctl_ ready output is 1 in control reset");
        if (ctl_bvalid !== 1'b0 || ctl_rvalid !== 1'b0)
          fail("ctl_ response valid in control reset");
        if (ctl_irq !== 1'b0)
          fail("ctl_irq is 1 in control reset");
        writes_open = 0;
        write_addresses = 0;
        write_data = 0;
        reads_open = 0;
        b_waiting = 0;
        rd_waiting = 0;
      end
      else begin
        // write channels
        if (ctl_awvalid && ctl_awready)
          write_addresses++;
        if (ctl_wvalid && ctl_wready)
          write_data++;
        if (b_waiting && (ctl_bvalid !== 1'b1 || ctl_bresp !== b_response))
          fail("ctl_bvalid or ctl_bresp changed before ctl_bready");
        if (ctl_bvalid === 1'b1) begin
          if (write_addresses == 0 || write_data == 0)
            fail("write response before its address and data");
          if (ctl_bresp != 2'b00 && ctl_bresp != 2'b10)
            fail($sformatf("write response %0d is neither OKAY nor SLVERR", ctl_bresp));
        end
        if (ctl_bvalid === 1'b1 && ctl_bready) begin
          if (write_addresses > 0)
            write_addresses--;
          if (write_data > 0)
            write_data--;
        end
        if (write_addresses > 1 || write_data > 1)
          fail("control port took a second write before answering the first");
        b_waiting = ctl_bvalid === 1'b1 && !ctl_bready;
        b_response = ctl_bresp;

        // read channels
        if (ctl_arvalid && ctl_arready)
          reads_open++;
        if (rd_waiting && (ctl_rvalid !== 1'b1 || ctl_rdata !== rd_data || ctl_rresp !== rd_response))
          fail("ctl_rvalid, ctl_rdata or ctl_rresp changed before ctl_rready");
        if (ctl_rvalid === 1'b1) begin
          if (reads_open == 0)
            fail("read data without a read address");
          if (ctl_rresp != 2'b00 && ctl_rresp != 2'b10)
            fail($sformatf("read response %0d is neither OKAY nor SLVERR", ctl_rresp));
        end
        if (ctl_rvalid === 1'b1 && ctl_rready && reads_open > 0)
          reads_open--;
        if (reads_open > 1)
          fail("control port took a second read before answering the first");
        rd_waiting = ctl_rvalid === 1'b1 && !ctl_rready;
        rd_data = ctl_rdata;
        rd_response = ctl_rresp;
      end
    end
  end

endmodule
