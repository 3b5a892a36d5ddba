# One corner and one mode a session, as sign-off times them.
set ::env(CELL_LIBS) $::env(HOLD_CELL_LIBS)
set ::env(FLOW_SDC) $::env(HOLD_SDC)
source flow/libs.tcl
read_db $::env(BUILD_DIR)/$::env(HOLD_INPUT).odb
set ::clock_tree_built 1
source flow/timing_setup.tcl
estimate_parasitics -placement

# PORT NETS
# This session cannot see setup at the slow corner. Hold buffers between an input port and its
# buffer delay every path from that port, and cost 88 ps of setup on host_rd_ready and 216 ps on
# core_rst_n, so those nets are kept and the buffers go on the branches behind them. With both
# corners in one session, the divided clocks' latency was mixed across corners and 6,000 false
# hold misses on mc_clk were left unrepaired.
set port_nets {}
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getIoType] eq "INPUT" && [$port getSigType] ne "CLOCK"} {
    lappend port_nets [$port getNet]
    [$port getNet] setDoNotTouch 1
  }
}

# HOLD
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
foreach net $port_nets {
  $net setDoNotTouch 0
}

detailed_placement
check_placement -verbose

# New buffers join the supply nets.
global_connect
write_db $::env(BUILD_DIR)/$::env(HOLD_STAGE).odb

estimate_parasitics -placement
set report_stage $::env(HOLD_STAGE)
source flow/report_timing.tcl
