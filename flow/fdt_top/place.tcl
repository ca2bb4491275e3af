# PORT BUFFERS
# Repair buffers a port only where a limit asks for it, and left three
# control inputs driving logic straight from the pin. Every data port gets a
# buffer of its own.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# clk_ctl_o is the forwarded clock, which the clock tree drives from a buffer
# of its own, so the port buffer on it goes again.
set forward_driver [[[[ord::get_db_block] findBTerm clk_ctl_o] getNet] getFirstOutput]
if {$forward_driver ne "NULL" && [string match BUF* [[[$forward_driver getInst] getMaster] getName]]} {
  set forward_buffer [get_cells [[$forward_driver getInst] getName]]
  if {[llength $forward_buffer] != 1} {
    error "place: no single port buffer on clk_ctl_o"
  }
  remove_buffers $forward_buffer
}

# SPARE CELLS
# Placed once the logic has its places, and legalized with it
source flow/lib/top_spares.tcl
insert_spare_clusters
