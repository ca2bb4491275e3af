// Watch on one reset input that fails any change away from a rising edge of the bench's clock.
module fdt_reset_edges (
  input logic reset
);

  realtime last_rise = 0.0;
  bit rose = 0;
  int unsigned changes = 0;
  int unsigned off_edge = 0;

  // Every clock of the design comes from the bench's clk.
  always @(posedge fdt_tb.clk) begin
    last_rise = $realtime;
    rose = 1;
  end

  // A change in the time step of the edge comes from a register, or from
  // gates behind registers, and passes. Time 0 is the start of the run.
  always @(reset)
    if ($realtime > 0.0) begin
      changes++;
      if (!rose) begin
        off_edge++;
        $error("%m: reset input changed to %b at %.3f ns, before the first rising edge of clk", reset, $realtime);
      end
      else if ($realtime != last_rise) begin
        off_edge++;
        $error("%m: reset input changed to %b at %.3f ns, %.3f ns after the last rising edge of clk",
               reset, $realtime, $realtime - last_rise);
      end
    end

  final
    $display("RESET EDGES %m %0d %0d", changes, off_edge);

endmodule

// The units that take a reset into registers which that reset does not
// clear, or take another domain's reset. Only check-reset-edges reads
// this file.
bind fdt_frame_ctl fdt_reset_edges u_edges_rst (.reset(rst));
bind fdt_frame_ctl fdt_reset_edges u_edges_sys_rst (.reset(sys_rst));
bind fdt_frame_ctl fdt_reset_edges u_edges_ctl_in_reset (.reset(ctl_in_reset));
bind fdt_noc_read fdt_reset_edges u_edges_rst (.reset(rst));
bind fdt_noc_read fdt_reset_edges u_edges_sys_rst (.reset(sys_rst));
bind fdt_ctl_regs fdt_reset_edges u_edges_rst (.reset(rst));
bind fdt_ctl_regs fdt_reset_edges u_edges_core_in_reset (.reset(core_in_reset));
bind fdt_clock_div fdt_reset_edges u_edges_sys_rst_n (.reset(sys_rst_n));
bind fdt_band_gen fdt_reset_edges u_edges_rst (.reset(rst));
bind fdt_box_send fdt_reset_edges u_edges_rst (.reset(rst));
bind fdt_group fdt_reset_edges u_edges_rst (.reset(rst));
bind fdt_hit_merge fdt_reset_edges u_edges_rst (.reset(rst));
bind fdt_lane_port fdt_reset_edges u_edges_rst (.reset(rst));
bind fdt_mac fdt_reset_edges u_edges_rst (.reset(rst));
bind fdt_staging fdt_reset_edges u_edges_rst (.reset(rst));
bind fdt_tracker fdt_reset_edges u_edges_rst (.reset(rst));
bind fdt_lane fdt_reset_edges u_edges_rst_n (.reset(rst_n));
