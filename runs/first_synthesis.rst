First synthesis and the choice of CANDIDATES
============================================

The first full synthesis (``make synth``, Yosys with ABC at a 600 ps delay
target, LVT and RVT at SS) was made on the complete RTL with CANDIDATES at
8. It came to 67,796 cells, far above the plan's 50,000, with flops a fifth
of them. The report is ``build/flow/reports/1_synth_units.rpt``.

=============  ======  ======  ======  ========
unit           copies  cells   flops   area um2
=============  ======  ======  ======  ========
enc_pack       1       15,313  3,009   2,146.9
dec_unpack     1       13,726  2,302   1,837.1
enc_lane       4       12,511  2,524   1,730.8
host_if        1       11,937  2,715   1,620.8
mc_if          1       6,160   1,579   864.2
dict_install   1       2,123   531     276.9
sampler        1       1,833   264     220.2
dec_lane       4       1,752   136     206.6
reg_ring       1       1,062   297     157.8
meta_if        1       657     170     94.7
tracker        1       664     80      85.2
clk_rst        1       48      17      7.7
total                  67,796  13,624  9,249.7
=============  ======  ======  ======  ========

The shifters of the packer and the unpacker (design review R4) and the two
queues are most of it. The host read queue holds 16 beats of 146 bits and
the line queue four lines of 577 bits, and ASAP7 has no enable flop, so each
of those bits also costs a mux.

CANDIDATES changes only the encode lanes. One lane synthesized alone with
the same script:

==========  ============
CANDIDATES  cells a lane
==========  ============
6           2,443
7           2,808
8           3,154
==========  ============

So the block is about 64,900 cells with 6 and 66,400 with 7. Six comes
nearest the planned 50,000 and is the default from here on. The reference
cases were generated again for it, and 382 of the 503 filled dictionary
entries are then hit from every lane.

Not done: the queues could be clock gated per entry to drop the muxes, at
the price of many more gated branches in a tree that has only 80 ps of skew
to spend. We kept the muxes.
