cmp_lane specification
======================

cmp_lane is one of the four inline compression lanes of a CXL memory expander.
Write lines of 64 bytes arrive from the host side, are compressed against a
512-entry dictionary and leave toward the memory controller as one or two
256-bit beats. Read lines come back from the memory controller, are expanded
and go out to the host. A background sampler builds the next dictionary
version, and a tracker holds each install until no stored line still needs the
dictionary slot that the install would overwrite. Each direction sustains one
line every 4 core_clk cycles, which is 16 GB/s per lane at 1.0 GHz.

The block is built flat as one level, ``cmp_lane``, in ASAP7 at 1.0 GHz
(SS, 0.63 V, 100 C). The ports and the ring registers are specified in the
interface document. This document gives the function, the units, the clocks
and resets, the floorplan and the budgets behind them.

Line format
-----------

Every 32-bit word of a line gets a 2-bit code.

======  ============  ==========  ===========================================
code    name          field bits  field contents
======  ============  ==========  ===========================================
0       zero          0           none, the word is zero
1       index         9           dictionary index
2       delta         17          index in bits 8..0, signed delta in 16..9
3       raw           32          the word itself
======  ============  ==========  ===========================================

A dictionary index is the bucket in bits 8..3 and the way in bits 2..0. The
bucket of a word ``w`` is one fixed function of its bits 31 to 8::

    bucket(w) = w[31:26] ^ w[25:20] ^ w[19:14] ^ w[13:8]

The encoder, the sampler and the reference model all use it.

A compressed line is a bit string. Bits 31..0 hold the sixteen codes, word k
in bits 2k+1..2k, and bits 39..32 hold the dictionary version. The payload
fields follow at bit 40 in word order, each with its least significant bit
first, so the field of word k starts at 40 plus the sizes of words 0 to k-1.
Bits past the last field are zero. The size of a line is 40 plus the sum of
its field sizes, at most 552 bits.

- A line of at most 256 bits leaves as one beat, line bits 255..0.
- A line of 257 to 512 bits leaves as two beats, bits 255..0 then 511..256.
- A longer line is stored raw: two beats of plain data, words 0 to 7 in the
  first beat and words 8 to 15 in the second, word k in bits 32k+31..32k of
  its beat. Its metadata record has the raw flag set, and the memory
  controller returns that flag as ``mc_rd_raw``.

Encoding a word
---------------

A word is compared only with the entries of its own bucket. The encoder reads
the bucket's row, which holds ways 0 to 7, and searches ways 0 to
CANDIDATES-1. CANDIDATES is 6, the end of the accepted range (6 to 8) nearest
the first size estimate. The section Size gives the count by unit.

1. A zero word gets the zero code.
2. With no valid dictionary version (after power-on, before the first
   install) every other word is raw.
3. Otherwise the encoder forms ``d = w - entry`` modulo 2^32 for each searched
   way and keeps the ways where d, read as a signed number, lies in -128..127.
   The way with the smallest ``|d|`` wins, the lowest way on a tie. ``d = 0``
   gives the index code, any other winner the delta code with the low 8 bits
   of d. With no way in range the word is raw.

A word within delta range of an entry of another bucket therefore goes out
raw. Decoding adds the delta to the entry modulo 2^32. An entry that holds
zero is searched like any other, although only a word of bucket 0 can reach
it. "No valid dictionary version" means that the slot of ``cur`` is not valid
with version ``cur``, which is true only before the first install.

Some sizes never occur. The largest two-beat line is 507 bits (13 raw words
and 3 deltas) and the smallest compressed size above 512 is 514 bits, so
sizes 508 to 513 are impossible.

Units
-----

========================  =========  ==========================================
module                    clock      function
========================  =========  ==========================================
``cmp_lane``              all        top, wiring only
``clk_rst``               core_clk   scan clock muxes, divide counter, dividing
                                     clock gates, phase flags, reset
                                     synchronizers
``host_if``               core_clk   host port registers, line sampling for the
                                     sampler, write credit, read beat output
``enc_lane`` (x4)         core_clk   bucket hash, encode copy, subtractors,
                                     compare tree, code and field
``enc_pack``              core_clk   sizes, offsets, raw decision, bit placement,
                                     metadata record, line queue
``mc_if``                 mc_clk     memory port registers, line staging,
                                     record hold, read framing
``dec_unpack``            core_clk   header decode, field offsets, extraction
                                     of four fields a cycle, poison
``dec_lane`` (x4)         core_clk   decode bank, entry select, delta add
``dict_install``          core_clk   install sequence, dictionary state,
                                     decode bank and encode copy writes
``sampler``               meta_clk   sampled write values, count tables,
                                     table initialization
``tracker``               meta_clk   live lines per slot, free event checks
``meta_if``               meta_clk   metadata port, record queue, free events
``reg_ring``              ring_clk   daisy-chained register ring, control and
                                     status registers
========================  =========  ==========================================

Wrappers keep every macro and special cell behind one module:
``sram_64x256``, ``sram_256x128``, ``sram_256x64``, ``clk_gate`` (ICG with
test enable), ``clk_mux``, ``sync_2ff`` and ``rst_sync``. The sizing
parameter is ``CANDIDATES`` on the top, 6 to 8.

Memories
--------

=====================  ===============  =========  ==================================
instance               macro            clock      contents
=====================  ===============  =========  ==================================
``u_enc_lane[0..3]``   fakeram7_64x256  core_clk   row b: bucket b of the current
                                                   version, way i in bits 32i+31..32i
``u_dec_lane[0..3]``   fakeram_256x128  core_clk   row {slot, bucket, way[2]}: ways
                                                   4*way[2] to 4*way[2]+3, way[1:0]
                                                   selects bits 32*way[1:0]+31..
``u_sampler`` value    fakeram_256x64   meta_clk   row {bucket, way[2:1]}, two values,
                                                   way[0] selects the half
``u_sampler`` count    fakeram_256x64   meta_clk   the count of each value, same layout
=====================  ===============  =========  ==================================

Each decode bank is a full copy of both version slots, so each decode lane
reads its own word's entry without contention. The encode copies hold only
the current version. fakeram7_64x256 ships no model, so the wrapper directory
holds our own model of each macro with the Liberty pin names. All three
macros have a typical Liberty only, so their paths carry a 10% derate and
every figure that rests on them is an estimate.

Size
----

We plan the block at about 65,000 standard cells after synthesis, with
CANDIDATES at 6, beside the ten SRAM macros. The first estimate was about
50,000 cells. The first synthesis of the complete RTL came to 67,796 cells
with CANDIDATES at 8, and an encode lane synthesized alone has 2,443 cells at
6, 2,808 at 7 and 3,154 at 8. CANDIDATES changes nothing but the encode lanes,
so no value in the accepted range brings the block near 50,000. The landing
RTL, with the read path pipelined after the first placement, has 65,587
cells at 6 (run R3).

==================  ======  ==============  ==============  ======  ========
unit                copies  cells at 8,     cells at 6,     flops   area um2
                            first           run R3          at 6    at 6
                            synthesis
==================  ======  ==============  ==============  ======  ========
``enc_pack``        1       15,313          15,281          3,009   2,146.4
``dec_unpack``      1       13,726          14,106          2,365   1,882.3
``host_if``         1       11,937          11,988          2,715   1,622.5
``enc_lane``        4       12,511          9,854           2,136   1,382.6
``mc_if``           1       6,160           6,163           1,579   864.6
``dict_install``    1       2,123           2,123           531     276.9
``dec_lane``        4       1,752           1,876           300     239.1
``sampler``         1       1,833           1,743           264     215.9
``reg_ring``        1       1,062           1,062           297     157.8
``meta_if``         1       657             657             170     94.7
``tracker``         1       664             676             88      87.6
``clk_rst``         1       48              48              17      7.7
``cmp_lane``        1       10              10              0       0.7
total                       67,796          65,587          13,471  8,978.8
==================  ======  ==============  ==============  ======  ========

These counts come from the synthesis statistics of the hierarchical netlist,
before it is flattened, summed over the instances of each unit. They count
standard cells only, so the macros stand apart. The sign-off size check reads
the flat netlist that synthesis writes, and its figure synth_cells counts
every standard cell in that netlist: 65,052 for the same RTL, or 65,001
without the 45 buffers and 6 tie cells (its figure logic_cells). Flattening
and the clean-up after it leave out 535 cells: 120 registers whose outputs no
other unit reads, most of them in ``mc_if``, 386 gates, and 28 buffers and one
tie cell that the units needed only while they stood apart. The flat netlist
holds 13,351 registers, and every one of them is on a scan chain.

The estimate was low in two places.

- The packer and the unpacker are full shifters, since a field offset takes
  up to 371 values (design review, R4). The review put the two shifters at
  17,000 to 22,000 cells. With the line queue, the record, the offsets and
  the header decode, ``enc_pack`` and ``dec_unpack`` came to 29,387 cells,
  45% of the block.
- Registers are a fifth of the cells, and 9,718 of the 13,351 load only when
  enabled. ASAP7 has no enable flop, so each of those has a multiplexer in
  front of it. The largest stores are the host read queue (16 beats of 146
  bits) in ``host_if`` and the line queue (four lines of 577 bits) in
  ``enc_pack``.

No floorplan figure rests on the cell estimate. The outline comes from the
routed cell area of run R2 (Floorplan).

Encode pipeline
---------------

Cycle 0 is the core_clk edge that accepts the first host beat of a line. Beat
b carries words 4b to 4b+3, and word 4b+j goes to encode lane j.

======  ======================================================================
stage   work
======  ======================================================================
E0      host input register
E1      bucket hash, encode copy address and read enable
E2      encode copy read into the row register
E3      CANDIDATES 32-bit subtracts, range and zero checks
E4      compare tree on delta magnitude, way and code
E5      field and size of four words into the packer
P1      running offset and placement of the four fields of each beat
P2      line size, raw decision (size or CTRL.raw_only), record, line into
        the line queue
X       line into mc_if's write staging (two line entries) at an mc_clk
        edge
======  ======================================================================

The last beat of a line enters E0 at edge 3, so its words reach P2 at edge 10
and the write staging at the mc_clk edge at 11 or 12. The first memory write
beat is then taken at edge 13 or 14, the next mc_clk edge, against a limit
of 14 cycles. The encode latency figure counts core_clk edges from the edge
that accepts the first host beat to the mc_clk edge at which the first memory
write beat is taken, with ``mc_wr_valid`` and ``mc_wr_ready`` high.

The pipeline never stalls. Host intake is throttled by a credit count instead:
``host_wr_ready`` admits the first beat of a line only while the line queue
has room for it and for every line already inside E0 to P2. Once the first
beat is taken the other three are always accepted, so intake stops only at a
line boundary.

Decode pipeline
---------------

Cycle 0 is the mc_clk edge that accepts the first memory read beat of a line.
The beat goes through the mc_if read register, a core register with the
header, offset decode, field extraction, the decode bank address, the bank
read with entry select into the base register, and the delta add into the
host output register. The first host beat is valid at edge 8, against a limit
of 10. The base register was added after the first placement, where the bank
read, select and add missed the host queue by 89 ps. The decode latency
figure counts core_clk edges from the edge that accepts the first memory beat
to the first edge at which ``host_rd_valid`` is high.

A two-beat line needs its second beat for host beat 1 and later, so the
unpacker holds those groups until it has arrived. Memory read intake uses a
credit count over the host output queue, so the decode path never stalls
either, and ``mc_rd_ready`` drops only between lines.

A read line goes out to the host with ``host_rd_poison`` set on all four beats
when

- an index or delta code names a version whose slot is not valid, or a version
  that is neither slot's version,
- its header is malformed: the codes give more than 512 bits, or a beat count
  other than the one received, or
- it was cut by an mc_clk domain reset between its two beats, or
- mc_rd_raw is set and the line has one beat.

Bits above the last field are not checked.

The data of a poisoned line is not specified. Lines leave in the order in
which the memory read port accepted them.

Dictionary versions
-------------------

Versions are 8 bits wide and count up, wrapping at 255. The slot of version v
is bit 0 of v. The decode banks hold both slots, and the encode copies hold
the current version only. The dictionary state is

- the current version ``cur`` (reset to 0),
- a valid flag and an 8-bit version for each slot (reset to invalid),
- the install request flag and the fill flag (reset to clear),
- the live count of each slot in the tracker (reset to 0), and
- the record hold in mc_if and the record queue in meta_if (reset to empty).

Only por_rst_n resets it. A domain reset leaves it as it is.

After por_rst_n both slots are invalid and the encoder emits only zero and raw
codes, with version 0 in the header. Such a line decodes without the
dictionary.

Records and live counts
~~~~~~~~~~~~~~~~~~~~~~~

A line's metadata record travels with the line into mc_if's write staging.
When the memory write port accepts the line's last beat, the record moves
into the record hold, and from there into the meta_if record queue at a
meta_clk edge. The tracker adds one to ``live[version[0]]`` for each record
without the raw flag in the cycle it enters the queue. The hold and the queue
are reset by por_rst_n only, so a record whose line is in memory is never
lost. A domain reset only pauses its delivery. An mc_clk domain reset drops
the line on the memory write port, whose last beat has not been accepted, with
its record (Resets).

A free event carries the version and the raw flag of the freed line. The
tracker ignores a free event with the raw flag. Otherwise it takes one off
``live[version[0]]`` when the version equals ``cur`` or ``cur - 1`` and that
count is above zero. Any other free event is counted in FREE_ERRORS and
otherwise ignored. An increment and a decrement of one count in the same
cycle leave it unchanged, and the free event is then accepted even from a
count of zero. A raw free event is ignored whatever its version, and is not an
error.

A raw line's record carries ``cur`` at encode time as its version, although
the line has no header. A compressed line counts in ``live`` whether or not
it used the dictionary, so the lines written before the first install, all
of version 0, hold the second install until they are freed.

Raw-only lines
~~~~~~~~~~~~~~

CTRL.raw_only (interface, Register ring) stores every line raw while it is
set. Its RTL (eco/rtl) was written for a metal-only ECO on spare cells (see
Spare cells), so it is placed where it needs the fewest gates and no path
with little slack, and every grade now synthesizes it as ordinary logic.
The core domain's copy is a register on the ring's core
handshake, reset by por_rst_n alone. The packer takes it into a register of
its own with the line's first beat in P1. It is ORed with the registered
size decision where the line is committed to its queue entry, and it is the
last term of the write enable (data_enable) that would overwrite the raw
words with the compressed line: one AND gate right before each data_enable
register, so the size compare in front of it is left as it was. Gating
data_enable where it drives its entry's 512 write enables instead put a
spare gate before a buffer tree and missed setup by 50 ps in a trial (record
"Metal-only ECO: CTRL.raw_only").

Sampling
~~~~~~~~

host_if counts the lines it accepts (n, from 0 after a core_clk domain reset).
Line n is sampled when n is a multiple of 4, and its sampled word is word
``n[5:2]``. A zero word is not sampled. The sample goes to the sampler when
CTRL.sample_enable is set. The sampler drops it while its tables are being
initialized, while it is frozen by an install, or while meta_clk is in reset.
Between core_clk domain resets samples arrive at most once every 16 core
cycles, and the sampler finishes each update within 12. A core_clk domain
reset restarts the line count, so the first sample after it can follow the
last one before it by less than 16 core cycles, and it may then be dropped.
A sample of a line that a core reset cuts may or may not reach the sampler.

The core domain's copy of sample_enable is reset to 1 by a core_clk domain
reset and takes CTRL's value again with the first handshake round after
the reset ends. A short core reset can end just after the ring saw an
acknowledge, and that round then starts only when the ring's acknowledge
synchronizer has cleared, up to about 30 core cycles after the release, so
the first lines after such a reset can be sampled while CTRL.sample_enable
is 0.

For a sampled word w the sampler reads entry ``e = {bucket(w), w[10:8]}`` of
both tables, with value V and count C, and writes back

- V = w and C = 1 when C is 0,
- C = C + 1, saturating at 2^32 - 1, when ``w[31:8] == V[31:8]``,
- C = C - 1 otherwise.

After por_rst_n the sampler writes zeros into every row of both tables, which
takes 256 meta_clk cycles. STATUS.sampler_ready is set when it ends, and an
install waits for it.

Install sequence
~~~~~~~~~~~~~~~~

An install of version v+1 into slot s = (v+1)[0], where v = ``cur``, is
requested by writing INSTALL over the ring. A request while one is pending is
merged with it. The request flag is kept through domain resets.

1. Wait until the sampler is ready and ``live[s]`` is zero.
2. Hold memory read intake at a line boundary and wait until the decode path
   is empty. Clear slot s's valid flag and release the reads. From here on no
   read line can need slot s: every line of its version has been freed, and
   the memory controller frees a line only after all its reads were accepted.
3. Freeze the sampler. Write the 128 rows of slot s in all four decode banks,
   in the order bucket 0 to 63, half 0 then 1. Each row is two value table
   rows. Each bank write takes one cycle in which the decode lanes read
   nothing, so the unpacker delays the start of one line by a cycle. The
   sampler serves one table row a meta_clk cycle, so this phase takes about
   1,030 core cycles with 128 read bubbles spread over it.
4. Hold host intake at a line boundary and wait until the write path is empty:
   no line in E0 to P2, the line queue, mc_if staging or the record hold.
   Every record of the old version has then entered the record queue and been
   counted. Set the fill flag.
5. Hold memory read intake at a line boundary and wait until the decode path
   is empty. Fill the four encode copies from decode bank 0: two bank reads
   and one encode write per bucket, about 130 cycles.
6. Set ``cur`` to v+1 and slot s valid with version v+1, clear the fill flag
   and the request, release the sampler, host intake and memory reads.

After each install every encode copy equals the new decode slot. The
sampler's counts are kept, so the next version follows the traffic.

While the fill flag is set, host intake stays held, also through a core_clk
domain reset. An install cut by a core_clk or meta_clk domain reset restarts
from step 1. The version switches only at step 6.

Stall lengths: during step 3 the decode path loses one cycle in 8. Steps 4 and
5 hold host intake for the write path drain plus about 140 cycles, and memory
reads for the decode path drain plus about 130 cycles. Throughput figures are
measured outside installs.

Clocks
------

============  ===================================  =======  =================
clock         source                               period   sinks
============  ===================================  =======  =================
core_clk      pin, through the scan clock mux      1.0 ns   host_if, encode,
                                                            packer, decode,
                                                            install, ENC and
                                                            DEC SRAMs
mc_clk        core_clk through a dividing ICG      2.0 ns   mc_if
meta_clk      core_clk through a dividing ICG      4.0 ns   sampler, tracker,
                                                            meta_if, SMP SRAMs
ring_clk      pin, through the scan clock mux      10 ns    reg_ring
scan_clk      pin, shift mode only                 10 ns    every flop
============  ===================================  =======  =================

Each divided clock is core_clk through an ICG near the clock root, enabled by
a register on core_clk. The gate passes one core_clk pulse in two (mc_clk) or
in four (meta_clk), so the generated clocks have the master's rising edges
and a high time of 500 ps. In shift mode test_mode opens both gates through
their test enable.

The divide counter and both enables are reset by por_rst_n alone. por_rst_n
is a synchronous input on core_clk. Call E the core_clk edge at which
por_rst_n is first sampled high. The first mc_clk edge is the core_clk edge
E+2, and mc_clk rises at every second edge after it. The first meta_clk edge is
E+4, and meta_clk rises at every fourth edge after it, so every meta_clk
rising edge is also an mc_clk rising edge. por_rst_n passes one register
before it holds the divider, so the counter and both enables are held from
the second core_clk edge at which por_rst_n is low. From then on, while
por_rst_n is low, both divided clocks are stopped and both phase flags are
low, so no divided period is ever cut short.

The enable registers are the phase flags. ``phase_mc`` is high in exactly the
core_clk cycles that end with an mc_clk edge, and ``phase_meta`` in those that
end with a meta_clk edge. Both go out as ports beside the memory and metadata
ports, so that a neighbour can check its own divider against this lane's.

Paths between core_clk, mc_clk and meta_clk are timed as one core period, so
no multicycle path is needed. A transfer between two of these domains takes
place at an edge of the slower clock. The faster side knows that edge from the
phase flag and holds its data over it.

ring_clk is asynchronous. Control and status cross between ring_clk and the
other domains with a request and acknowledge through two-flop synchronizers,
bounded by set_max_delay with the hold check cut.

Resets
------

Each domain has its own active-low reset: core_rst_n, mc_rst_n, meta_rst_n and
ring_rst_n. Each passes a two-flop synchronizer in its domain and acts as a
synchronous reset, assertion and release alike. The mc_clk, meta_clk and
ring_clk domains act from the third edge of their clock after the pin
changes. The core_clk synchronizer's output is taken once more by an mc_clk
register at the next mc_clk edge (M, the first mc_clk edge at or after the
third core_clk edge), and the core_clk domain acts from the core_clk edge
after M, the fourth or fifth core_clk edge after the pin changes. mc_if
gates mc_rd_ready with that register, so the memory read port is closed at
every mc_clk edge at which the core_clk domain is in reset. Synchronous
assertion keeps a reset edge from landing inside the setup window of
registers that feed retained state or an SRAM. test_mode bypasses the
synchronizers and the mc_clk register.

core_rst_n stays asserted for at least four core_clk cycles, so that the
core_clk domain acts, at the fourth or fifth edge, before the pin's release
can be seen. Each other domain reset stays asserted for at least three cycles
of its own clock. por_rst_n is asserted only while all four domain resets are asserted, and
they are released at least 16 core cycles after it. That leaves four meta_clk
edges to reset the meta_clk domain.

=============  =============================================================
reset          what it does alone
=============  =============================================================
core_rst_n     host_wr_ready, host_rd_valid and mc_rd_ready fall. Lines in
               host_if, the encode lanes and enc_pack are dropped before
               reaching mc_if, so none has a record yet. Lines in the decode
               path are dropped, and mc_if discards the rest of a read line
               that was cut, including a beat taken at M. The install
               restarts from step 1, and host intake stays held while the
               fill flag is set. FRAME_ERRORS is cleared. After release the
               host starts a new line with its first beat.
mc_rst_n       mc_wr_valid and mc_rd_ready fall. At the reset's first edge
               the line on the memory write port, one for which mc_wr_valid
               has been high, is dropped with its record. A line in mc_if's
               write staging that has not reached the port is kept and
               leaves after the reset, in order. The memory controller moves
               no beat during the reset (interface, Memory write). A read line
               whose first beat was taken and whose second beat was not goes
               to the host with host_rd_poison set. The record hold is kept.
meta_rst_n     meta_out_valid and meta_in_ready fall. The sampler abandons an
               update without writing it, and keeps its tables. The record
               queue and the live counts are kept. FREE_ERRORS is cleared. An
               install in steps 1 to 3 restarts from step 1.
ring_rst_n     ring_out goes idle, the frame parser and the handshakes stop,
               CTRL returns to its reset value and the ring's status copies
               are cleared. A write not yet delivered to its domain is lost.
por_rst_n      all of the above, the dictionary state, the divide counter and
               the sampler's table initialization.
=============  =============================================================

host_wr_ready and host_rd_valid are gated at the port with the core_clk
domain's reset, mc_wr_valid with the mc_clk domain's, mc_rd_ready with the
mc_clk domain's and with the core reset's mc_clk register, and
meta_out_valid and meta_in_ready with the meta_clk domain's. Each is
therefore low from the edge where its reset acts, mc_rd_ready from one core
cycle earlier, and no port accepts a transfer while the logic behind it is in
reset. The mc_clk register changes only at mc_clk edges, so the gate on
mc_rd_ready has a whole mc_clk period against the memory port's output
budget of half of it.

A domain learns of another domain's reset from that domain's synchronized
reset, which it reads as a status bit.

Clock tree and insertion budget
-------------------------------

The insertion delay is counted from the arrival at the core_clk pin, through
the scan clock mux, to the register and SRAM clock pins. The chip's driver of
the pin (a BUFx4_ASAP7_75t_R in the SDC, 43 to 45 ps) lies outside the block
and is not counted. The divided clocks add their clock gate.

The tree's cells are SLVT: the scan clock mux (AO22x2), the dividing gates
(ICGx4), the root buffers (BUFx24) and the tree buffers (BUFx12). At SS they
are 17 to 20% faster than the LVT cells of the same size, and they are the
only SLVT cells in the block, about 1% of its cells. The first full tree in
LVT (run R2) reached 388 ps at a decode bank's clock pin and 354 ps at the
registers beside it on global-route parasitics, against 350. In the base grade every other cell is LVT or
RVT, and every stage but the clock tree keeps SLVT cells out of use (the
fast grade opens SLVT to repair, see Speed grades).

The stages below are measured in run R3 on global-route parasitics, along the
path to the latest clock pin of each domain, in ps.

=============================================  ========  ========  ========
stage                                          core_clk  mc_clk    meta_clk
=============================================  ========  ========  ========
scan clock mux (AO22x2)                        38        38        38
root buffers (BUFx24)                          56        34        34
buffer to the dividing gate (BUFx12)                     49        54
dividing clock gate (ICGx4)                              25        39
buffers behind the gate (BUFx24)                         29        90
tree buffers (BUFx12), wire included           156       73
leaf buffer to the clock pin (BUFx12)          40        39        42
total                                          290       287       297
limit                                          350       420       420
=============================================  ========  ========  ========

The longest core_clk stage (54 ps) is the wire from a buffer at the foot of a
decode bank pair to the leaf buffers 60 um up the channel between them, where
the dictionary write registers sit beside the banks' data pins. The gate
stands near the root, so the three trees share the mux and can be balanced
against each other within the 80 ps skew limit, which also binds every path
between core_clk, mc_clk and meta_clk.

The SRAM clock pins are taken off the tree while it is built and hung on
their domain's register tree after, so that a macro is not clocked ahead of
the registers that feed it. Each SRAM gets a buffer of its own beside the
driver of the tree net nearest to it, and the buffer moves up the tree while
the SRAM is clocked more than 20 ps after the register tree's mean. A decode
bank's clock pin lies at the far end of the 84 um tall macro, so the decode
banks hang two levels up.

Floorplan
---------

The outline is fixed from the first full pass. Run R2 (the landing RTL,
through clock trees, repair and global route) held 11,185 um2 of standard
cells and the ten macros take 13,247 um2. At 53% utilization that is
46,098 um2, and a core 1.5 times as wide as it is high, with the height a
multiple of eight rows (2.16 um, also a multiple of the M4 pitch, so the
macros flush on the north edge keep their M4 pins on track) and the width a
multiple of the 0.054 um site, is 263.466 x 174.960 um (46,096 um2). The
flow takes it as CORE_WIDTH and CORE_HEIGHT; the die adds a 2.16 um margin on
each side (267.786 x 179.280 um). The synthesized cells after the scan flop
swap (9,882 um2) fill 50.2% of it. Run R3, the first full pass in this
outline, ended with 11,110 um2 of standard cells (80,380 cells, taps, clock
tree and repair buffers included, fill left out) beside the macros'
13,247 um2: 52.8% of the core.

- The four encode copies sit flush on the south edge in two pairs, one on each
  side of a 16 um channel in the middle that carries the clock root, the
  dividers and the clock, reset and test pins. Each pair faces its pins into a
  24 um channel that holds its two encode lanes, with the row register and the
  subtractors next to the read pins.
- The four decode banks and the two sampler tables sit flush on the north
  edge, starting 30 um from the west edge so the host queue has a strip of its
  own. Each pair faces its pins into a 16 um channel, and neighbouring pairs
  stand back to back.
- Macros keep R0 or MY, because their pins are on M4 along one edge. A channel
  is either 0 or at least 14 um, since a row narrower than that next to a
  macro gets no tap.
- Pins: host ports on the west edge, memory ports and phase_mc on the east
  edge, metadata ports, ring and phase_meta on the north edge east of the
  macros, clocks, resets and scan in the middle of the south edge. The east
  edge holds 552 pins on 175.0 um, one every 0.32 um, which is more than six M4 tracks.

Spare cells
-----------

The base carries spare cells so that a late functional change can be made in
metal alone. They are placed after global placement (flow stage
3_3_spares) and legalized with the rest.

- Gate islands stand on a 28 um square grid over the core. A grid point on a
  macro (with 2 um of clearance) is dropped, and islands are then added at the
  free core points farthest from any island until every point of free core
  lies within 20 um of one. This gives 66 islands.
- Each island holds NAND2x1, NOR2x1, AND2x2, OR2x2, two INVx1, AOI21x1,
  OAI21x1, AOI22x1, AO22x1 (a multiplexer, with an inverter for the select),
  BUFx2 and TIEHIx1, all LVT: 792 gates, 1.2% of the 65,000 logic cells. Every
  input is tied low by the island's own TIELOx1, which also serves an ECO as
  a constant 0, and every output is left open.
- Gates, tie cells and tie nets are dont_touch, so that no repair sizes,
  buffers or removes them.
- Spare registers (SDFHx1) stand in every clock domain: 16 on core_clk, 4 on
  mc_clk, 8 on meta_clk and 6 on ring_clk. Each domain's spares are spread
  over that domain's own registers by farthest-point selection, so they lie
  among the logic they would serve. They hang on the domain's clock root and
  get their tree like any register, and the scan stitching puts them on the
  chains of their domain. On core_clk and ring_clk their data input is tied
  low by a TIELOx1 of their own. They are not dont_touch, since the tree
  builder stops on a dont_touch register.
- On mc_clk and meta_clk a spare's data input follows that of the nearest
  register whose data net is driven by a cell and which is no synchronizer
  stage, so the spare is a clone of it. Through an input buffer such a net
  can still come from a port (spare_mc_clk_reg2 clones a register of
  mc_rd_data), which adds one load to that buffer. Sign-off's equivalence checks take the dividing
  clock gate as an enable, and a spare there with a tied input holds its value
  while disabled and matches no register. On a trial base its 12 such spares
  were undecided and the RTL comparison lost its register pairing, while with
  clones both checks passed (runs, Base with spare cells). An ECO that takes
  such a spare reconnects its data input like any other.

The instances are named spare_islandN_M (gate M of island N, with
spare_islandN_tie) and spare_DOMAIN_regN (with spare_DOMAIN_regN_tie on
core_clk and ring_clk).

Power grid
----------

The rails are on M1 and M2, with straps on M5 and M6. M5 crosses the macros'
M4 supply pins. Coarse M7 straps (0.544 um wide, every 21.6 um) join them to
M8 and M9 straps (1.6 um wide, every 21.6 um), which are the block's supply
pins. The vias between M6 and M7 use a cut pitch of 0.078 um and those
between M8 and M9 0.114 um, as the kit's sign-off rules need. The M7 straps
take one vertical track in 450.

The static IR drop limit is 2% of the supply on each rail, with 4 mW in each
encode copy and decode bank and 1 mW in each sampler table, 34 mW of macros in
all. The chip grid above the M8 and M9 pins adds its own drop, so the chip
budgets its share separately.

Budgets and margins
-------------------

- Setup uncertainty is 3% of each period (30, 60, 120 and 300 ps) and hold
  uncertainty 8 ps, with 5% derates on cells and nets and 10% on the three
  macros, whose Liberty is typical only.
- Port budgets leave the block 600 ps of the core period for host paths,
  1,000 ps of the mc_clk period for memory paths and 2,200 ps of the meta_clk
  period for metadata paths, counted from the mean clock arrival at the port
  registers. Every port is registered next to its pins.
- Paths between the related clocks get one core period. The widest such
  crossing is the 512-bit line from the packer's queue into the mc_if staging
  register.
- The SRAM read (240 ps with derate) and its setup (55 ps) leave about 650 ps
  for the logic on each side, so the encode copy address comes straight from
  the E0 register through the bucket hash, and the decode bank output is
  registered after the entry select.

Speed grades
------------

The block has two speed grades with the same function, outline, pins, macros,
power grid, spare cells and scan chains, so that either drops into the same
place on the chip. Both are built from rtl/ with the three files of
eco/rtl. The fast grade's SRAM wrappers gate the macros' clocks (Power of
the fast grade).

===============================  ============  ============
figure                           base          fast
===============================  ============  ============
core_clk period                  1,000 ps      900 ps
mc_clk and meta_clk periods      2.0, 4.0 ns   1.8, 3.6 ns
setup uncertainty, core to meta  30 to 120 ps  27 to 108 ps
host port budget                 400 ps        360 ps
memory port budget               1,000 ps      900 ps
metadata port budget             1,800 ps      1,620 ps
64x256 and 256x128 macro power   4.0 mW        4.45 mW
256x64 macro power               1.0 mW        1.12 mW
===============================  ============  ============

ring_clk and scan_clk stay at 10 ns, hold uncertainty at 8 ps, and the
latency and throughput goals are counted in core cycles in both grades.
Both grades read one constraint source. A grade's SDC sets its core_clk
period, and every period, uncertainty, port budget and crossing bound follows
from it at the same share as in the base grade, so the two cannot drift apart.

Closing 100 ps more out of the same logic is an implementation job. The plan
by path class, from the base's routed database timed with the fast grade's
constraints (runs, Fast speed grade):

- Register to register in core_clk: the decode delta adders into the host read
  data and the packer's size and offset logic lead. SLVT is open to every
  repair stage in the fast grade (in the base only the clock tree uses it),
  and repair_timing swaps Vt ahead of sizing and buffering. The budget is 25%
  of all cells, and no unit may pass 25% of its own cells, so that leakage
  stays spread. Setup is also repaired on the placement with ideal clocks, to
  +20 ps, so that the tree starts near closure.
- Host port paths: every port is already registered next to its pins, and the
  budget loses 40 ps in each direction. These paths are sized and swapped like
  the rest.
- SRAM reads and writes: the macros' typical-only Liberty with its 10% derate
  keeps them close. They take Vt swaps on the logic beside them, with the
  macros where they are, since the outline and pins are fixed.
- Memory and metadata ports and the core to mc_clk and meta_clk crossings:
  a period of 1.8 or 3.6 ns leaves them margin, so they need no fix of their
  own.
- Synthesis maps for 540 ps in ABC, the same share of the period as the
  base's 600 ps.
- Useful skew is not used. The base tree already reaches about 340 ps on
  core_clk at the tree stage, against 350, so the clock tree is built as in
  the base grade and must reach the same limits: insertion delay at most
  350 ps on core_clk and 420 ps on mc_clk and meta_clk, and skew at most 80 ps
  within each domain and on every path among the related clocks.

An RTL change for timing is allowed only for a path that no placement,
sizing, Vt swap or skew can close, and none was needed. The fast grade's
only RTL change is the SRAM clock gating for power (Power of the fast
grade).

Power of the fast grade
-----------------------

The expander's power plan holds each lane at the base grade's power, so the
fast grade must draw at most 90.4 mW at TT on the workload at 900 ps (release
1.1's figure at 1,000 ps), with leakage at most 1.41 mW. Release 1.2 drew
100.1 mW (run R14). The figures below are from that run's sign-off power
report and the workload's activity (runs, Fast grade power).

==============================================  =========
class, release 1.2 (run R14), dynamic           mW
==============================================  =========
SRAMs, the specification's fixed power          37.8
SRAMs, Liberty (clock pin)                      25.5
registers                                       16.4
clock network                                   11.8
combinational and repair buffers                7.1
leakage, every cell and SRAM                    1.4
total                                           100.1
==============================================  =========

The fixed SRAM power is the specification's and cannot be recovered. The
SRAM models draw 1.345 pJ at each clock edge whatever the chip enable, and
that is all of their Liberty power. The macros are clocked every cycle, while
the workload holds ce high far less often:

=========================  ========  ============  ========  ============
SRAM                       clock     ce high       Liberty   saving
=========================  ========  ============  ========  ============
decode banks (4)           core_clk  7.8 to 8.3%   2.99 mW   2.75 mW each
encode copies (4)          core_clk  65.9%         2.99 mW   1.02 mW each
sampler values             meta_clk  39.9%         0.75 mW   0.45 mW
sampler counts             meta_clk  33.2%         0.75 mW   0.50 mW
=========================  ========  ============  ========  ============

Each SRAM wrapper therefore gates the macro's clock by its chip enable. An
ICG passes the edge of a cycle in which ce is high, so the macro sees exactly
the edges at which it acts today, and ce_in stays connected, so no read or
write changes. The saving is about 16 mW, and the ten gates cost about
0.1 mW (their clock pins alone take 0.03 mW), so the estimate for the fast
grade is 84 mW.

Leakage is 1.29 mW in the macros, which gating does not change, and about
0.12 mW in the cells, nearly all of it in LVT logic. The ten SLVT gates add
about 0.5 uW, and a new placement moves the cells' share by about as much,
so the fast grade recovers leakage where slack allows. In the ECO stage's
last session (func mode at SS, on the routed database) every combinational
cell off the clock network with more than 60 ps of setup slack takes its
higher-Vt twin (LVT to RVT, SLVT repair cells to LVT), which leaks about a
tenth as much and has the same footprint and pins, so no wire changes. A
path that the swaps take under 20 ps gets its cells back, and so does a
driver that then misses a slew or capacitance limit. Slower data cells
only add hold margin. On run R14's database this swapped 47,136 cells, took
the cells' leakage at SS from 418 to 130 uW and left the worst setup slack
at +15.0 ps (+14.6 before). The gates are RTL in
the fast grade's own copies of the three wrappers (fast/rtl, with a patch
against rtl/), behind the clk_gate wrapper that the other gates use, rather
than inserted by synthesis. The change then shows in the RTL that the bench,
the equivalence check and the four-state check read, and synthesis stays the
same for both grades.

- Test enable: tied low. No scan register lies behind an SRAM gate, and in
  shift mode the macro is clocked by ce as in capture, as it is without the
  gate. The gate takes no scan path.
- Enable timing: ce comes from registers through one to four gates. The gate
  is clocked earlier than the macro by its own delay and the wire to the
  macro's clock pin, about 50 ps behind an ICGx4, and its enable must arrive
  before its setup there. The enables had 342 to 528 ps of slack to the
  macros in release 1.2, so the gate costs no closure. The clock-gate enables
  are their own path class in the slack tables.
- Gate size: the gate drives the macro's 25 fF clock pin. An ICGx4 takes 51
  to 60 ps there at SS, with 71 to 73 ps of slew, and an ICGx8DC 30 to 36 ps.
  The SRAM gates are ICGx8DC (SLVT, like the other clock cells), so that the
  macro's clock stays near its registers' and the hold margin at its inputs,
  which the gate's delay takes at FF, stays near release 1.2's.
- Clock tree: the gate's clock pin takes the place of the macro's. It is
  taken off the tree while the tree is built and hung on the nearest leaf net
  of its domain through the SRAM's own buffer, which moves up the tree while
  the macro is clocked more than 20 ps after the register tree's mean. The
  insertion delay is measured at the macro's clock pin, behind the gate.
- Sampler tables: they are clocked by meta_clk, so their gate is the second
  one below the meta_clk dividing gate. It passes a subset of meta_clk's
  edges, each delayed by the gate alone, so the divided clocks keep their
  alignment.
- Reset and first access: the gate's latch follows ce whenever the clock is
  low and holds no state across a cycle, so no reset reaches it. Most ce are
  low in reset, but the sampler holds its tables' ce high through their
  initialization after por_rst_n, and the macros then get every edge as
  without the gate. The first access after a reset gets its edge like any
  other.
- IR drop: the macros draw their clock current in fewer cycles. Static drop
  is judged at the average power, which falls.
- The behavioural model drives rd_out unknown after a cycle without ce. With
  the gate that cycle has no edge and rd_out holds. The encode row register
  and the decode base register do load rd_out after an idle cycle, but only
  into a stage whose valid is low, and every other reader takes rd_out only
  after an access. No port can see the difference. The bench is two-state,
  so neither grade's bench shows such a use.

The register banks of host_if, dec_unpack, enc_pack and mc_if are enable
flops whose clock pins toggle every cycle. Synthesis would put one gate on
each of 74 enables of eight flops or more, 9,377 flops in all. Under the
workload most of them are enabled in 2 to 8% of cycles (the host queue
entries, the decode queue and line registers, the packer's entries), and
the estimate of the saving is 16.5 mW: 11.7 mW of clock pins and 7.1 mW of
leaf buffers, times the share of idle cycles. That would add 74 gated trees
below the dividing gates, each to be balanced within the 80 ps skew limit,
and a test enable on scan_en for every gate, which the shift-mode timing
must then see. The SRAM gates alone reach the target with margin, so the
register banks stay ungated in this grade, and their gating is the next
step if the lane's power budget falls further. Run R17, release 1.3,
measured 83.5 mW with 1.377 mW of leakage (runs, Fast grade power).

The enable duties were measured on a generic netlist of the fast grade's
RTL with one gate per enable, simulated on the workload. The RTL's own
twelve gates measured that way match sign-off's activity to three decimals.

Compact derivative
------------------

The compact derivative is release 1.1's function at the base grade's clocks
and targets on a die of at most 40,800 um2 (85% of 48,009 um2). Its RTL is
the fast grade's with the gated SRAM wrappers, and every signal pin keeps
release 1.1's edge, layer and order. Figures named R15 are release 1.1's
base (run R15, equal to R11), figures named R17 are release 1.3 at 900 ps
(run R17), and the compact's figures are estimates until its first run.

Outline
~~~~~~~

A core of 74 groups of eight rows (159.84 um) under a 1.5:1 die, rounded to
the site, gives a die of 246.024 x 164.160 um (core 241.704 x 159.840 um),
40,387 um2 or 84.1% of release 1.1's. One more group would need about
41,500 um2. R15's final database holds 11,270 um2 of standard cells without
fill and R17's 11,257 um2, so with the macros' 13,247 um2 the core
(38,634 um2) is about 63% full, against 53.2%. The table places R15's cells
in the regions of the floorplan, with the density if each region kept them.
The band between the macro rows includes the space under the sampler tables.

=========================  ========  =========  =======  ========  =======
region                     R15 free  R15 cells  R15      compact   compact
                           um2       um2        density  free um2  density
=========================  ========  =========  =======  ========  =======
west of the decode banks   5,253     877        16.7%    3,757     23.4%
encode row channels        3,144     1,411      44.9%    2,995     47.1%
between the macro rows     8,626     2,902      33.6%    6,384     45.5%
north row channels         3,360     896        26.7%    3,360     26.7%
east of the north row      12,466    5,184      41.6%    8,892     58.3%
total                      32,849    11,270     34.3%    25,387    44.4%
=========================  ========  =========  =======  ========  =======

The east region holds the packer, the unpacker and mc_if, 46% of the cells,
and loses 29% of its area. We expect the placer to move part of the packer
and the unpacker into the band and the north row channels, which brings the
three busy regions to 45 to 50%. The rest of the arrangement, with the pair
channels and the centre channel, is release 1.1's.

=====================  ===================  ===================  ==============================
item                   release 1.1 (R15)    compact              reason
=====================  ===================  ===================  ==============================
host strip             30 um                24 um                lightest region, 6 um go east
band between the rows  44.16 um high        29.04 um high        the macros keep their height
east region            85.1 x 128.2 um      69.4 x 113.0 um      width cut less 6 um
straps per net         13 M7, 12 or 13 M9   12 M7, 11 or 12 M9   same 21.6 um pitches
centre channel M7      a central pair       one added pair       over the core_clk root
tree clusters          60 um                40 um                denser encode channels
spare gate islands     66 (792 gates)       51 (612 gates)       same 28 um grid, 20 um reach
pins                   placed in regions    release 1.1's order  same neighbour at the chip
scan chain ends        follow placement     chosen by name       fixed crossing entry
setup repair, ECO      after the tree,      also on placement,   as in the fast grade
                       no Vt swap           Vt swap above 60 ps
=====================  ===================  ===================  ==============================

Pins
~~~~

Each pin keeps its edge, layer, order and spacing in release 1.1's hand-off
LEF, 0.096 um or two tracks of the pin layer (M4 and M5 have a 0.048 um
pitch in the kit's technology LEF), with wider gaps between some groups.
The west and east groups are centred, the north group starts 2 um east of
the north row and the south group at the west side of the centre channel.
Positions are in um from the die's south-west corner.

=====  ====  =====  ======  ======  ==============  ==============  =====  =======  =====
edge   pins  layer  pitch   span    R15             compact         share  share    order
                                                                    R15    compact
=====  ====  =====  ======  ======  ==============  ==============  =====  =======  =====
west   295   M4     0.096   31.392  70.3 to 101.7   66.4 to 97.8    17.5%  19.1%    kept
east   552   M4     0.096   52.896  73.5 to 126.4   55.6 to 108.5   29.5%  32.2%    kept
north  150   M5     0.096   17.280  182.6 to 199.8  176.5 to 193.7  6.5%   7.0%     kept
south  25    M5     0.096   8.736   125.9 to 134.7  115.0 to 123.8  3.3%   3.6%     kept
=====  ====  =====  ======  ======  ==============  ==============  =====  =======  =====

Spread over the 159.84 um core edge, the memory port's 552 pins would have
0.29 um each (six M4 tracks, 0.32 um in release 1.1), and packed they take
32% of the edge. On the west edge 19.8 um of the host group lies beside the
first decode bank (8.6 um in R15), so the host port registers stand in the
24 um strip and in the band below the bank.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid keeps release 1.1's layers, widths and pitches (Power grid).
Sign-off feeds each net at every M9 pin shape, so the static drop is local
to the grid below the M9 straps. The macros draw the specification's 4, 4
and 1 mW each, 34 mW in all, as in release 1.1.

===================================  ============  ============  ============
figure                               R15           R17           compact
===================================  ============  ============  ============
power at TT on the workload          90.4 mW       83.5 mW       75.3 mW
power per um2 of core                1.96 uW       1.81 uW       1.95 uW
M9 straps, VDD and VSS               12, 13        12, 13        11, 12
current per M9 strap, VDD and VSS    10.8, 9.9 mA  9.9, 9.2 mA   9.8, 9.0 mA
worst static drop, VDD               1.27%         1.42%         1.3 to 1.5%
worst static drop, VSS               1.14%         1.82%         1.4 to 1.7%
99th percentile of the cells         0.84%         0.72%         about 1.0%
worst drop in a macro                1.05%         1.01%         about 1.0%
===================================  ============  ============  ============

The worst drops sit at single clock cells, in R17 the buffer of g_enc[0]'s
gated pipeline clock in the centre channel, with the core_clk root buffer
next at 1.71%. That buffer stands 0.35 to 1.2 um from an M5 strap and
5.9 um from the nearest M7 strap, so such a drop comes mostly from the
cell's own current in the lower layers of the grid.
It follows the clock frequency and the tree's placement more than the
outline. At 1.0 GHz the clock network draws 10% less than in R17, while the
denser core raises the 99th percentile. The estimate leaves 0.3 to 0.6% of
the 2% to the chip grid.

In release 1.1 an M7 pair runs within 0.6 um of the middle of the centre
channel, where the clock root and the encode lanes' pipeline clock buffers
stand. With the same offsets the compact's M7 straps fall 2 to 3 um outside
the channel, about 10 um from its middle and from the core_clk root, which
adds the M6 straps' resistance over that distance. The compact therefore
keeps release 1.1's twelve M7 straps per net and adds one more pair up the
middle of the channel (PDN_M7_CENTRE). Moving every M7 strap by 10.5 um
would also have put a pair there, but with eleven straps per net and
13 um between the east edge's memory port cells and the last strap.

Timing
~~~~~~

Worst setup slack at SS in func mode by path class, from each run's final
database with extracted parasitics and its grade's constraints (the host
port from the sign-off runs), with the endpoints under 30 ps in parentheses:

==========================================  ============  ============
class                                       R15, 1.0 GHz  R17, 900 ps
==========================================  ============  ============
host input port into host_if                +12.6 ps      +9.7 ps
decode delta add into the host read data    +17.8 (83)    +10.0 (252)
unpacker header into line_poison            +17.3         +22.3
core_clk reset into the unpacker            +28.4         +22.9
encode lanes, inside and into the packer    +93.3         +21.3
crossings between core_clk and mc_clk       +46.3         +28.7
SRAM reads and writes                       over +100     over +100
==========================================  ============  ============

The compact runs the fast grade's logic with 100 ps more than R17 had. The
decode banks stand 6 um nearer the west edge and 15 um lower, which shortens
the decode-to-host and reset paths, while the packer's inputs cross the
band, where detours are the new risk. The host input port does not depend
on the outline, so we expect the worst setup to stay there near +12 ps.

Hold at FF is +7.0 ps in R15 and +8.6 ps in R17, on scan paths whose hops
are short in any placement (median 1.6 um in R15). A denser placement
mainly shortens the functional short paths in the packer (+9.9 ps in R15)
and the encode lanes (+14.2 ps), which take more delay cells. R15 has 3,944
hold buffers (400 um2), and we plan on up to 10% more for +5 ps at SS, TT
and FF in both modes.

The clock trees are built as in release 1.3. R15 reaches 276.1, 266.4 and
278.6 ps on core_clk, mc_clk and meta_clk with 55.3 ps of skew, and R17
293.9, 271.9 and 275.1 ps with 64.1 ps. The die is 21.8 um narrower and
15.1 um lower and the decode banks' feet 15 um nearer the encode copies,
while the longest stage, the climb up a decode pair's channel, stays. We
expect 270 to 295 ps on core_clk and 55 to 65 ps of skew, against 350 and
80 ps. The denser encode channels hold more of each encode lane's 530
gated registers, so the compact builds clusters of at most 40 um instead
of 60 um (CTS_CLUSTER_DIAMETER): on run R18's placement the 60 um clusters
left the two middle lanes' gated trees at 64 to 70 ps of slew and core_clk
skew at 76.6 ps after global route, and 40 um clusters gave 28 to 39 ps and
53.3 ps.

Congestion
~~~~~~~~~~

R15's global route has 690,003 um of wire and no overflow, using 16.6% of
the capacity left after the 25% layer adjustment over the whole block (M2
28.5%, M3 26.1%, M4 21.2%) and 33% of the horizontal capacity outside the
macros. Nets over 20 um carry 63% of the length and could shrink with the
die by 8.5%, so we plan on about R15's length in 16% less area. R15's
hottest 10 um windows are the encode pair channels (78% vertical, the row
data fanning out to the subtractors, unchanged in the compact), the decode
banks' feet (76% horizontal), the memory port's rows and the unpacker (66%)
and the packer (60%).

The band carries the host data east to the packer, the decode path from the
banks' feet to host_if and the dictionary writes, and it is 34% lower. We
expect its windows along the decode banks' feet and the encode copies' top
to reach 85 to 95% of horizontal capacity. If the first global route
overflows there, the band gets a partial placement blockage at 50%, so that
host_if and packer cells move to the west strip and the north row channels.
Run R18's global route had 704,319 um of wire and no overflow, with its
hottest windows at 82 to 89% over the middle encode copies, and its
detailed route ended with no violations, so no blockage was added.

Power
~~~~~

Dynamic power scales with the frequency, and the specification's fixed SRAM
power returns to its 1.0 GHz figure.

==============================================  ==========  ==========  ==========
class at TT on the workload, mW                 R15         R17         compact
==============================================  ==========  ==========  ==========
SRAMs, the specification's fixed power          34.000      37.840      34.0
SRAMs, Liberty                                  22.965      9.462       8.5
registers                                       14.866      16.402      14.8
clock network                                   10.598      11.799      10.6
combinational and buffers                       6.545       6.644       6.0
leakage                                         1.406       1.377       1.38
total                                           90.380      83.524      75.3
==============================================  ==========  ==========  ==========

The estimate leaves 15 mW to the limit of 90.4 mW. Leakage is 1.289 mW in
the macros and 86 uW in R17's cells after the Vt swap, so its margin to
1.41 mW is only about 30 uW. SLVT is open to every repair as in the fast
grade, and the ECO stage's swap above 60 ps of slack takes back what the
timing does not need.

RTL and scan chains
~~~~~~~~~~~~~~~~~~~

The compact reads the fast grade's file list, rtl/ with the three files of
eco/rtl and the gated SRAM wrappers of fast/rtl (Power of the fast grade).
Without the gates the same function draws 90.4 mW at 1.0 GHz (R15), the
limit itself. The bench, equivalence and four-state checks read the same
RTL as in the fast grade, and the compact's sign-off runs the bench's twelve
runs on it.

The eight chains end on registers chosen by name. A domain's chains end on
its registers that come last in name order, leaving out names from
synthesis and synchronizer first stages. The sign-off configuration names
the register behind scan_out[7] in a crossing entry. Chosen by name, it is
u_reg_ring.write_raw_only for every placement, and the base and fast grades
end their chains the same way.

Test
----

The modes are func and shift. Every flop is a scan flop, on eight chains
(``scan_in[7:0]``, ``scan_out[7:0]``), shifted on scan_clk with scan_en and
test_mode set. A chain that crosses clock domains has a lock-up latch there,
and no chain ends on a synchronizer's first stage. The scan ports stand in the
RTL with the outputs tied low until the flow stitches the chains.

RTL freeze
----------

The RTL is frozen at the first full pass: the files that design.json lists,
as they stand at the commit that first ran the whole flow to GDS and the full
sign-off run (run R3 in the run table). A later change to them needs a reason
from a report, a review row or a failing test, named in its commit message
and in the run table, and the bench, coverage and mutant checks run again on
it before any layout run.

