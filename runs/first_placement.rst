First placement
===============

The first placement of the full RTL (``make place``, 4 threads, SS with 5%
derates, 3% setup uncertainty, estimated parasitics after global placement
and repair_design, ideal clocks) missed core_clk by 130 ps and meta_clk by
147 ps::

    clock          wns_ps       tns_ps    failing    hold_ps
    core_clk       -130.5     -38481.0       1197       19.3
    mc_clk          170.8          0.0          0       19.5
    meta_clk       -147.4      -1744.1         25       31.7
    ring_clk       4208.7          0.0          0       40.4
    cells 79175, cell area 10831.1 um2, macro area 13246.8 um2, utilization 54.5%

Sorting the failing endpoints by start and end unit gave three groups and no
other:

======================================  =========  =====  ======================
group                                   endpoints  worst  cause
======================================  =========  =====  ======================
u_dict_install -> u_tracker             25         -147   cur_version compare
                                                          and 32-bit count update
                                                          in one core period
dec_unpack header -> line_poison        21         -130   head select, size sums
                                                          and the 512-bit compare
dec_lane bank -> u_host_if.queue_data   1,176      -89    SRAM, entry select and
                                                          delta add into the host
                                                          queue demux
======================================  =========  =====  ======================

Fixes, each in the RTL:

- The tracker takes cur_version into a meta_clk register first, so the
  compare and the update get a meta_clk period. The version only moves at the
  end of an install, before any line of the new version exists.
- The unpacker keeps the header of the next queue head in its own register,
  so the sums start at a register.
- The decode lanes register the selected entry and the delta before the add.
  Decode latency went from 7 to 8 cycles, against 10.

The next placement (``make place BUILD_DIR=build/flow_rfix``) met every clock:
core_clk +13.6 ps, mc_clk +64.4 ps, meta_clk +351.3 ps, 79,329 cells, 54.3%.
A later one on the same RTL with a change in the unpacker's capture showed a
new group of 10 endpoints at -38.4 ps, from the mc_clk reset synchronizer
through the cut logic into the queue load enables. The unpacker now takes
that reset into a core register first.
