cmp_lane interface
==================

This document gives what is seen at the ports of cmp_lane and at its ring
registers. Together with the line format, the dictionary rules and the reset
table of the specification it is enough to build a testbench from.

All data ports use valid/ready handshakes. A transfer takes place at a rising
edge of the port's clock when valid and ready are both high. A sender keeps
valid and its data stable until the transfer. Ready may rise and fall at any
edge, within the rules below.

Ports
-----

Host write port, west edge, core_clk:

=================  =====  =====  ==============================================
port               dir    bits   function
=================  =====  =====  ==============================================
host_wr_valid      in     1      beat valid
host_wr_ready      out    1      beat accepted at this edge when valid
host_wr_data       in     128    words 4b+3..4b of beat b, word 4b+j in 32j+31..32j
host_wr_tag        in     16     line tag, taken from the first beat
host_wr_last       in     1      set on the fourth beat of a line
=================  =====  =====  ==============================================

Host read port, west edge, core_clk:

=================  =====  =====  ==============================================
port               dir    bits   function
=================  =====  =====  ==============================================
host_rd_valid      out    1      beat valid
host_rd_ready      in     1      beat taken at this edge when valid
host_rd_data       out    128    words 4b+3..4b of beat b
host_rd_tag        out    16     tag of the memory read line
host_rd_last       out    1      set on the fourth beat
host_rd_poison     out    1      set on every beat of a poisoned line
=================  =====  =====  ==============================================

Memory write port, east edge, mc_clk:

=================  =====  =====  ==============================================
port               dir    bits   function
=================  =====  =====  ==============================================
mc_wr_valid        out    1      beat valid
mc_wr_ready        in     1      beat taken at this mc_clk edge when valid
mc_wr_data         out    256    line bits of this beat
mc_wr_tag          out    16     line tag
mc_wr_last         out    1      last beat of the line
=================  =====  =====  ==============================================

Memory read port, east edge, mc_clk:

=================  =====  =====  ==============================================
port               dir    bits   function
=================  =====  =====  ==============================================
mc_rd_valid        in     1      beat valid
mc_rd_ready        out    1      beat accepted at this mc_clk edge when valid
mc_rd_data         in     256    the beat as it was written
mc_rd_tag          in     16     line tag, taken from the first beat
mc_rd_last         in     1      last beat of the line
mc_rd_raw          in     1      the raw flag of the line's metadata record
=================  =====  =====  ==============================================

Metadata ports, north edge, meta_clk:

=================  =====  =====  ==============================================
port               dir    bits   function
=================  =====  =====  ==============================================
meta_out_valid     out    1      record valid
meta_out_ready     in     1      record taken at this meta_clk edge when valid
meta_out_data      out    64     metadata record
meta_in_valid      in     1      free event valid
meta_in_ready      out    1      free event accepted at this edge when valid
meta_in_data       in     64     free event
=================  =====  =====  ==============================================

Ring, north edge, ring_clk:

=================  =====  =====  ==============================================
port               dir    bits   function
=================  =====  =====  ==============================================
ring_clk           in     1      ring clock, 100 MHz, asynchronous
ring_in            in     8      ring bytes from the previous lane
ring_out           out    8      ring bytes to the next lane
=================  =====  =====  ==============================================

Clocks, resets and test, south edge; phase flags beside their ports:

=================  =====  =====  ==============================================
port               dir    bits   function
=================  =====  =====  ==============================================
core_clk           in     1      core clock, 1.0 GHz
scan_clk           in     1      scan shift clock, 100 MHz
por_rst_n          in     1      power-on reset, synchronous to core_clk
core_rst_n         in     1      core_clk domain reset, asynchronous
mc_rst_n           in     1      mc_clk domain reset, asynchronous
meta_rst_n         in     1      meta_clk domain reset, asynchronous
ring_rst_n         in     1      ring_clk domain reset, asynchronous
scan_en            in     1      scan shift enable
test_mode          in     1      test mode: scan clocks, gates open, resets
                                 bypassed
scan_in            in     8      scan chain inputs
scan_out           out    8      scan chain outputs
phase_mc           out    1      high in the core_clk cycle that ends with an
                                 mc_clk edge (east edge)
phase_meta         out    1      high in the core_clk cycle that ends with a
                                 meta_clk edge (north edge)
=================  =====  =====  ==============================================

Every input is driven by BUFx4_ASAP7_75t_R, and every output sees 10 fF.
core_rst_n stays asserted for at least four core_clk cycles, and each other
domain reset for at least three cycles of its own clock.

Port rules
----------

Host write
~~~~~~~~~~

A line is four beats. host_if counts beats itself, so the beat after three
accepted beats is always the first of a new line. host_wr_tag is taken from
the first beat. A beat whose host_wr_last differs from "this is the fourth
beat" is counted in FRAME_ERRORS and otherwise accepted as usual.
host_wr_ready falls only before a first beat: once a line's first beat is
taken, its other three are accepted as soon as they are valid, unless a
core_clk domain reset intervenes. After such a reset the host starts again
with the first beat of a line.

Memory write
~~~~~~~~~~~~

Lines leave in the order in which their first host beats were accepted. A line
is one beat (mc_wr_last set) or two. mc_wr_valid stays low while the record
hold is full. A line's metadata record leaves on meta_out after the line's
last beat was taken.

An mc_clk domain reset drops the line on the port with its record at the
reset's first edge. A line is on the port once mc_wr_valid has been high for
it. A line that has not reached the port, whether at the head of mc_if's
write staging or behind it, is kept and leaves after the reset, in order.
The memory controller must discard a partly received line when mc_rst_n is
asserted, since cmp_lane never sends its rest. From the assertion
of mc_rst_n until its release the memory controller takes no write beat and
sends no read beat, and it never sends the rest of a read line that the reset
cut.

Memory read
~~~~~~~~~~~

The memory controller returns a line exactly as it was written, with the raw
flag of its record on mc_rd_raw and the same number of beats. A line has one
or two beats, and mc_if ends a line after its second beat whatever
mc_rd_last says. Each read line gives four host beats, in the order of the
memory reads. mc_rd_ready falls only between lines, except around a reset.

mc_rd_ready is low at every mc_clk edge at which the mc_clk domain or the
core_clk domain is in reset. A core_clk domain reset closes mc_rd_ready
after the mc_clk edge one core cycle before the core_clk domain acts on it
(specification, Resets), so a beat taken at that edge belongs to a line that
the reset cuts. After either reset mc_rd_ready stays low for up to 12 core
cycles, while the reset passes its synchronizers. After a core_clk domain
reset cuts a read line, mc_if accepts and discards the rest of that line.

Metadata records and free events
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Metadata record on meta_out_data:

=========  ===============================================================
bits       field
=========  ===============================================================
15..0      line tag
23..16     dictionary version in the line's header
24         raw flag: the line is stored as plain data
25         set for a line of two beats
35..26     line size in bits: 40 plus the fields, or 512 for a raw line
63..36     zero
=========  ===============================================================

Free event on meta_in_data:

=========  ===============================================================
bits       field
=========  ===============================================================
7..0       version from the freed line's record
8          raw flag from the freed line's record
63..9      ignored
=========  ===============================================================

Records leave in the order in which their lines' last beats were taken. The
memory controller sends a line's free event only after every read of that
line has been accepted on the memory read port. The tracker relies on this
rule, and an install may overwrite the dictionary of a line that is freed
early.

Register ring
-------------

The lanes of the expander are chained ring_out to ring_in. Each lane passes
every byte on with one ring_clk cycle of delay. The idle byte is 0x00. A
frame is six bytes:

====  ===================================================================
byte  contents
====  ===================================================================
0     bit 7 set (frame start), bit 6 set for a write, bits 5..0 hop count
1     register number
2..5  data, least significant byte first
====  ===================================================================

A lane that receives a frame with hop count 0 is its target. Every lane passes
the frame on with the hop count decremented (modulo 64). The target of a write
loads the register after byte 5. The target of a read replaces bytes 2 to 5
with the register value as they pass. A start byte is looked for only where a
frame may begin, so data bytes are never taken for a start. Frames may follow
each other without idle bytes.

Registers:

======  ============  ======  =========================================
number  name          access  contents
======  ============  ======  =========================================
0       ID            RO      0x434D0002 (0x434D0001 before release 1.1)
1       CTRL          RW      bit 0 sample_enable, reset value 1;
                              bit 1 raw_only, reset value 0
2       INSTALL       RW      write bit 0 = 1 to request an install,
                              a write with bit 0 clear has no effect;
                              reads bit 0 = request pending, which
                              reads 1 from the last byte of an INSTALL
                              write with bit 0 set, also while the
                              core_clk domain is held in reset
3       STATUS        RO      bits 7..0 cur;
                              9..8 slot valid, bit 8 + s for slot s;
                              10 request pending, as INSTALL bit 0;
                              11 sampler_ready; 12 fill flag
4       LIVE0         RO      live count of slot 0, 32 bits
5       LIVE1         RO      live count of slot 1, 32 bits
6       FREE_ERRORS   RW      free events in error, 16 bits, saturating;
                              a write clears it
7       FRAME_ERRORS  RW      host write framing errors, 16 bits,
                              saturating; a write clears it
======  ============  ======  =========================================

Other numbers read zero and ignore writes. Status values are copies in the
ring_clk domain, refreshed by a request and acknowledge loop, and a read
returns a value at most 1 us old. Writes reach their domain within 1 us.
Both hold while the domain is out of reset. A domain held in reset answers
no request, so its copies keep the values taken before the reset, and a write
to it waits, until the first round after the reset ends. The core_clk
domain's copies are STATUS bits 12 and 9..0 and FRAME_ERRORS, and the
meta_clk domain's are STATUS bit 11, LIVE0, LIVE1 and FREE_ERRORS.

ring_rst_n clears the copies, and a write not yet delivered to its domain
when ring_rst_n is asserted is lost. After ring_rst_n is released a frame may
begin from the third ring_clk cycle. A frame that begins within 8 ring_clk
cycles of the release can read zero in INSTALL, LIVE0, LIVE1, FREE_ERRORS
and FRAME_ERRORS, and in the core_clk bits or the meta_clk bit of STATUS,
each on its own.

CTRL reads back both bits as written. Its other bits read zero and ignore
writes.

While CTRL.raw_only is 1, every write line is stored raw: two beats of plain
data, a record with the raw flag set, a size of 512 bits and the two-beat
flag, as for a line that does not fit. The setting applies per line. The core
domain takes it from the ring with the handshake that carries sample_enable,
and a line is stored raw when the setting held in the core domain is 1 at
the edge that takes the line's first beat from E5 into P1, edge 6 of the
encode pipeline (see the specification, Encode pipeline). A line is never
split. Setting and clearing the bit both apply from the first line whose
first beat enters P1 after the new value arrives, which is within 1 us of the
frame's last byte. The core domain's copy is reset by por_rst_n alone: a
core_clk domain reset keeps the value delivered before it, and so does a
ring_clk domain reset, until the first handshake round after that reset
ends brings CTRL's reset value. Forced raw lines are
raw lines in every other respect: the tracker does not count them, their free
events are ignored, and the sampler samples them as any other line. Throughput
and latency are those of any raw line.

Where requests meet
-------------------

+--------------------------------------+---------------------------------------+
| case                                 | outcome                               |
+======================================+=======================================+
| install write and encode read of one | cannot meet: the write path is empty  |
| copy                                 | while the copies are filled           |
+--------------------------------------+---------------------------------------+
| install write and decode read of one | cannot meet: a bank write takes a     |
| bank                                 | cycle in which the unpacker starts no |
|                                      | line                                  |
+--------------------------------------+---------------------------------------+
| sampler update and install read of a | cannot meet: the sampler is frozen,   |
| table                                | and drops samples, for the whole      |
|                                      | install                               |
+--------------------------------------+---------------------------------------+
| tracker increment and decrement of   | both apply, the count is unchanged    |
| one count in one cycle               |                                       |
+--------------------------------------+---------------------------------------+
| FREE_ERRORS or FRAME_ERRORS cleared  | the clear applies first, the count is |
| in the cycle its event counts        | 1                                     |
+--------------------------------------+---------------------------------------+
| ring write of INSTALL while a        | merged into the pending request       |
| request is pending                   |                                       |
+--------------------------------------+---------------------------------------+
| ring write of INSTALL as a pending   | merged, or a new request; either may  |
| install completes                    | occur                                 |
+--------------------------------------+---------------------------------------+
| free event and record of one line in | both apply                            |
| one cycle                            |                                       |
+--------------------------------------+---------------------------------------+
| two writes to one register back to   | applied in order; a read right after  |
| back                                 | a write can return the value from     |
|                                      | before it                             |
+--------------------------------------+---------------------------------------+
