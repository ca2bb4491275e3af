// Clock and reset unit with the control clock divider, its test bypass and the reset synchronizers.
module fdt_clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_ctl_n,
  input  logic test_mode,
  output logic clk_ctl,
  output logic core_rst,
  output logic ctl_rst,
  output logic ctl_seen,
  output logic sys_rst,
  output logic core_reset_status
);

  logic core_sync_n;
  logic core_rst_n;
  logic ctl_rst_n;
  logic ctl_seen_n;
  logic sys_rst_n;
  logic clk_div;

  // CORE SIDE
  // Every reset changes only at an edge of the clock of the registers that
  // take it. The core sees the control reset through a synchronizer of its
  // own on clk, which asserts before the control registers start to clear
  // and runs while the divider is stopped.
  fdt_reset_sync u_core_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_sync_n)
  );

  // The lanes take the core reset two edges after the top's units, so the
  // top holds it two edges longer. Hits that a lane sends before its own
  // reset then land while the top is still in reset, however short the pulse.
  logic core_hold1;
  logic core_hold2;

  always_ff @(posedge clk) begin
    core_hold1 <= !core_sync_n;
    core_hold2 <= core_hold1;
  end

  assign core_rst_n = core_sync_n && !core_hold1 && !core_hold2;

  fdt_reset_sync u_ctl_core_sync (
    .clk       (clk),
    .rst_in_n  (rst_ctl_n),
    .rst_out_n (ctl_seen_n)
  );

  // SYSTEM RESET
  // Both resets seen at one edge form a system reset, and only it stops the
  // divider. It takes the core reset before the lengthening, so two pins that
  // were never 0 at one edge make none.
  assign sys_rst_n = core_sync_n | ctl_seen_n;

  // CONTROL CLOCK
  fdt_clock_div u_clock_div (
    .clk       (clk),
    .sys_rst_n (sys_rst_n),
    .clk_div   (clk_div)
  );

  fdt_clock_mux u_clock_mux (
    .clk       (clk),
    .clk_div   (clk_div),
    .test_mode (test_mode),
    .clk_out   (clk_ctl)
  );

  // CONTROL SIDE
  fdt_reset_sync u_ctl_sync (
    .clk       (clk_ctl),
    .rst_in_n  (rst_ctl_n),
    .rst_out_n (ctl_rst_n)
  );

  assign core_rst = !core_rst_n;
  assign ctl_rst = !ctl_rst_n;

  // The core's view holds until the control registers' own reset has ended
  // as well, so a pulse that the control side sees late still covers the
  // edge at which those registers clear.
  assign ctl_seen = !ctl_seen_n || !ctl_rst_n;
  assign sys_rst = !sys_rst_n;

  // CORE RESET STATUS
  // The control domain reads this flag on clk_ctl edges, so it stays set for
  // two core cycles after the reset to be seen after the core's registers cleared.
  logic reset_delay1;
  logic reset_delay2;

  always_ff @(posedge clk) begin
    reset_delay1 <= core_rst;
    reset_delay2 <= reset_delay1;
    core_reset_status <= core_rst || reset_delay1 || reset_delay2;
  end

endmodule
