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
  // Bit k of a history is 1 when its pin was 0 at the clk edge k edges
  // before the present one. The registers behind rst_n are in reset at the
  // edges two, three and four after one with the pin at 0, and the outputs
  // show the cleared registers one edge later. Both pins at 0 stop the
  // control clock two edges later, without the two extra edges.
  logic [5:0] core_low = '0;
  logic [4:0] system_low = '0;
  bit core_in_reset = 0;
  bit core_outputs_cleared = 0;
  bit core_cleared_before = 0;
  bit system_reset_held = 0;
  bit core_powered = 0;

  bit ar_waiting = 0;
  logic [31:0] ar_address = '0;
  logic [7:0] ar_length = '0;
  int unsigned outstanding = 0;

  bit r_waiting = 0;
  logic [127:0] r_data = '0;
  logic [1:0] r_response = '0;
  logic r_last = 0;

  bit box_waiting = 0;
  logic [63:0] box_record = '0;

  // set by the control side while a write to CSC_DATA3 waits for its response
  bit commit_open = 0;
  logic bvalid_before = 1'b0;

  always @(posedge clk) begin
    core_low = {core_low[4:0], rst_n !== 1'b1};
    system_low = {system_low[3:0], rst_n !== 1'b1 && rst_ctl_n !== 1'b1};
    core_cleared_before = core_outputs_cleared;
    core_in_reset = |core_low[4:2];
    core_outputs_cleared = |core_low[5:3];
    system_reset_held = system_low[0];

    // Nothing is judged before the reset has acted once: from a random start
    // the outputs mean nothing until the registers behind the synchronizers
    // have cleared.
    if (core_outputs_cleared)
      core_powered = 1;
    if (!core_powered) begin
      ar_waiting = 0;
      outstanding = 0;
      r_waiting = 0;
      box_waiting = 0;
    end
    else begin
      if ($isunknown({noc_arvalid, noc_rready, box_valid}))
        fail("unknown value on noc_arvalid, noc_rready or box_valid");
      if (noc_arvalid === 1'b1 && $isunknown({noc_araddr, noc_arlen}))
        fail("unknown read address while noc_arvalid is 1");
      if (box_valid === 1'b1 && $isunknown(box_data))
        fail("unknown box_data while box_valid is 1");

      // forwarded clock
      // clk_ctl_o shows here what the edge before left, so the divider that
      // a system reset holds at the last edge is seen low now.
      if (system_low[3] && clk_ctl !== 1'b0)
        fail("clk_ctl_o is 1 while a system reset holds the divider");
      if (system_low[4] && !system_low[3] && clk_ctl !== 1'b1)
        fail("clk_ctl_o did not rise at the first edge after a system reset");

      // read address channel
      // The bench's NoC is reset by the pins at once, so the channel is not
      // judged while both are 0.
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
        if (core_outputs_cleared && noc_arvalid === 1'b1 && !ar_waiting)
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

      // read data channel, driven by the bench
      if (r_waiting && !system_reset_held) begin
        if (noc_rvalid !== 1'b1 || noc_rdata !== r_data || noc_rresp !== r_response || noc_rlast !== r_last)
          fail("read beat changed before noc_rready");
      end
      r_waiting = noc_rvalid === 1'b1 && noc_rready !== 1'b1;
      r_data = noc_rdata;
      r_response = noc_rresp;
      r_last = noc_rlast;

      // The port takes a beat in the first cycle after the reset, so the
      // edge after the last cleared one finds noc_rready at 1.
      if (core_outputs_cleared && noc_rready !== 1'b0)
        fail("noc_rready is 1 three to five edges after rst_n was 0");
      if (core_cleared_before && !core_outputs_cleared && noc_rready !== 1'b1)
        fail("noc_rready is 0 at the first edge after the core reset");

      // face-box link
      // A record still waiting at an edge in reset is withdrawn at the next.
      if (core_outputs_cleared && box_valid !== 1'b0)
        fail("box_valid is 1 three to five edges after rst_n was 0");
      if (box_waiting && (box_valid !== 1'b1 || box_data !== box_record))
        fail($sformatf("box record %016h withdrawn or changed before box_ready", box_record));
      box_waiting = !core_in_reset && box_valid === 1'b1 && box_ready !== 1'b1;
      box_record = box_data;

      // cascade commit
      // A response that rose at the last edge needs the core out of reset at
      // this edge or the last one. Both are allowed because clk_ctl, made by
      // a register on clk, reaches the control registers a delta after the
      // core's registers in a simulation without delays, so they see the
      // core's acknowledge after the edge that sets it, where the layout has
      // them see it before.
      if (commit_open && ctl_bvalid === 1'b1 && bvalid_before !== 1'b1 && core_in_reset && |core_low[5:3])
        fail("cascade commit answered while the core is in reset");
    end
    bvalid_before = ctl_bvalid;
  end

  // CONTROL SIDE
  // The same history on clk_ctl edges. While a system reset stops clk_ctl,
  // the history waits with the control registers.
  logic [3:0] control_low = '0;
  bit control_reset_acts = 0;
  bit control_outputs_cleared = 0;
  bit control_cleared_before = 0;
  bit control_powered = 0;
  int unsigned write_addresses = 0;
  int unsigned write_data = 0;
  int unsigned reads_open = 0;

  bit b_waiting = 0;
  logic [1:0] b_response = '0;
  bit rd_waiting = 0;
  logic [31:0] rd_data = '0;
  logic [1:0] rd_response = '0;

  always @(posedge clk_ctl) begin
    control_low = {control_low[2:0], rst_ctl_n !== 1'b1};
    control_cleared_before = control_outputs_cleared;
    control_reset_acts = control_low[2];
    control_outputs_cleared = control_low[3];

    if (control_outputs_cleared)
      control_powered = 1;
    if (!control_powered) begin
      write_addresses = 0;
      write_data = 0;
      reads_open = 0;
      b_waiting = 0;
      rd_waiting = 0;
      commit_open = 0;
    end
    else begin
      if ($isunknown({ctl_awready, ctl_wready, ctl_bvalid, ctl_arready, ctl_rvalid, ctl_irq}))
        fail("unknown value on a ctl_ ready, valid or irq output");

      if (control_cleared_before && !control_outputs_cleared
          && (ctl_awready !== 1'b1 || ctl_wready !== 1'b1 || ctl_arready !== 1'b1))
        fail("ctl_ ready output is 0 at the first edge after the control reset");
      if (control_outputs_cleared) begin
        if (ctl_awready !== 1'b0 || ctl_wready !== 1'b0 || ctl_arready !== 1'b0)
          fail("ctl_ ready output is 1 three edges after rst_ctl_n was 0");
        if (ctl_bvalid !== 1'b0 || ctl_rvalid !== 1'b0)
          fail("ctl_ response valid three edges after rst_ctl_n was 0");
        if (ctl_irq !== 1'b0)
          fail("ctl_irq is 1 three edges after rst_ctl_n was 0");
      end
      else begin
        // write channels
        if (ctl_awvalid && ctl_awready) begin
          write_addresses++;
          commit_open = ctl_awaddr == 12'h050;
        end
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
          commit_open = 0;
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

      // Transfers at the edge where the reset acts are dropped with it.
      if (control_reset_acts) begin
        write_addresses = 0;
        write_data = 0;
        reads_open = 0;
        b_waiting = 0;
        rd_waiting = 0;
        commit_open = 0;
      end
    end
  end

endmodule
