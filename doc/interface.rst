Interface of the activation resharder
=====================================

The resharder takes 3-D blocks of activations from the NoC, cuts each block
along the destination's shard boundaries and sends every peer its sub-blocks as
64-byte flits. This document gives everything that is seen at the ports of the
top level ``resharder`` and of the partition ``resharder_slice``, and the
configuration registers. Sizes are in chunks of 8 bytes unless stated.

Terms
-----

Chunk
   8 bytes of activation data, the smallest unit that is addressed.
Beat
   One transfer on a 256-bit port, four chunks. Chunk ``k`` of a beat is
   ``tdata[64*k +: 64]``.
Block
   The 3-D box of one command. Axis x is the innermost (in chunks), y counts
   rows and z counts planes. A block holds at most 256 chunks.
Line
   8 chunks of a block (chunks ``8j`` to ``8j+7``), which arrive as two
   beats. A slice's buffer is a ring of 64 lines, 512 chunks, and a block of
   ``N`` chunks takes ``ceil(N/8)`` consecutive lines of it. A block of 256
   chunks takes half the buffer.
Resident block
   A block that holds lines of its slice's buffer, from the slice's grant of
   the block to its release after its last sub-block. A slice keeps an entry
   for each resident block in a table of 4 entries.
Sub-block
   The intersection of a block with one shard. It is sent to one peer.
Flit
   64 bytes, sent as two beats.

Normal operation
----------------

1. Software writes the cut positions, the peer base and the strides over the
   configuration ring.
2. The source writes a command of three beats on the command stream. The
   command names the box, the target slice and the read order.
3. The resharder sends the block's geometry to the target slice and walks the
   shards that the box intersects, one sub-block per cycle. Each sub-block's
   descriptor waits until its peer has enough credits, and then goes to the
   slice.
4. The source sends the block to the target slice's activation port, in stream
   order (x fastest, then y, then z), packed four chunks to a beat. Blocks for
   one slice arrive in the order of their commands.
5. The slice reorders each sub-block as its read order asks and sends it as
   flits on its flit port, in descriptor order.
6. The NIC returns credits as its receive buffer drains.

Top-level ports
---------------

Every input is sampled by a register at the boundary, and every output is
driven by a register, or for the flit beat outputs by a 2:1 select of two
registers under a registered select, except the clocks, the resets and the
scan outputs. The activation
and flit ports pass through the top with port buffers only; their registers
are the slice's input and output buffers. The suffix ``N`` stands for the slice
number 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Data path clock, 1.05 GHz
   * - ``ring_clk``
     - in
     - 1
     - Configuration ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - Reset of the ``core_clk`` domain, active low, asynchronous assertion
   * - ``ring_rst_n``
     - in
     - 1
     - Reset of the ``ring_clk`` domain, active low, asynchronous assertion
   * - ``cmd_tvalid``, ``cmd_tready``, ``cmd_tlast``
     - in, out, in
     - 1
     - Command stream handshake (AXI4-Stream)
   * - ``cmd_tdata``
     - in
     - 64
     - Command beat
   * - ``act_inN_tvalid``, ``act_inN_tready``, ``act_inN_tlast``
     - in, out, in
     - 1
     - Activation stream of slice N (AXI4-Stream); ``tlast`` on a block's last beat
   * - ``act_inN_tdata``
     - in
     - 256
     - Four chunks
   * - ``flitN_valid``, ``flitN_ready``
     - out, in
     - 1
     - Flit handshake of slice N; a beat moves when both are 1
   * - ``flitN_data``
     - out
     - 256
     - Four chunks of the flit
   * - ``flitN_peer``
     - out
     - 7
     - Destination peer, on both beats of a flit
   * - ``flitN_bytes``
     - out
     - 7
     - Valid bytes of the flit (8 to 64) on its second beat, 0 on its first
   * - ``flitN_last``
     - out
     - 1
     - 1 on the second beat of a flit
   * - ``flitN_credits``
     - out
     - 2
     - Credits released by the flit, on its second beat; 0 on its first
   * - ``credit_valid``
     - in
     - 1
     - Credit return, accepted in every cycle (no ready)
   * - ``credit_peer``
     - in
     - 7
     - Peer whose credits are returned
   * - ``credit_count``
     - in
     - 4
     - Number of credits returned, 0 to 15
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - Configuration ring input, one byte per ``ring_clk`` cycle
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - Configuration ring output
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5
     - Scan chains; bits 3 to 0 are ``core_clk`` chains, bit 4 is the ``ring_clk`` chain

Partition ports
---------------

``resharder_slice`` has the same clock, reset, ring and scan ports as the top,
and the activation and flit ports without the slice number (``act_in_tvalid``,
``flit_valid`` and so on). It has two more ports, driven by the top.

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Width
     - Function
   * - ``desc_valid``, ``desc_ready``
     - in, out
     - 1
     - Descriptor handshake
   * - ``desc_data``
     - in
     - 64
     - Sub-block descriptor
   * - ``tile_valid``, ``tile_ready``
     - in, out
     - 1
     - Tile geometry handshake
   * - ``tile_data``
     - in
     - 24
     - Geometry of the next block

The slice's ring passes through it. Its scan ports are those of its own chains.

Valid and ready handshakes
--------------------------

A beat moves on the rising clock edge at which both valid and ready are 1. A
valid output, once 1, holds its data until the beat moves. Ready outputs may
fall without a beat moving. Every ready and valid output is 0 while the logic
behind it is in reset. It falls as the reset asserts, not at the next edge, so
no transfer is accepted or offered during reset.

Command stream
--------------

A command is three beats. The command queue holds 64 commands; when it is
full, ``cmd_tready`` is 0. ``cmd_tlast`` is 1 on the third beat only. Fields
not listed are reserved and must be 0. Box coordinates are unsigned; the high
bound is exclusive.

While the queue has room, the stream takes one beat per cycle. A source that
sends commands back to back into an empty queue has its first 64 commands
taken without a lost cycle, however long the walker waits.

Commands may run ahead of the blocks they name. With a slice's buffer empty,
the top and the slice together hold the geometries of 13 commands for that
slice whose blocks have not started, and the walker goes on with the commands
of the other slices. A 14th such command stalls the walker, and the commands
behind it wait in the queue until the slice's stream moves. The figure of 13
was measured by the testbench of release 1.1 and is not derived from the
depths of the queues. The ring of lines leaves it as it was, because the
slice's writer still holds at most two granted blocks. The testbench's credits
run (``test=credits``) checks that 13 such commands do not hold back the
commands of another slice.

A resident block keeps its geometry in the slice until the slice has taken its
last descriptor, so with blocks resident the figure falls, to 7 at the least.
Four resident blocks can hold all four entries of the slice's geometry queue,
and the slice's tile port (two entries) and decode register and the top's tile
FIFO (four entries) then hold the geometries of 7 more commands. An 8th waits
in the walker's prefetch register, because the walker pushes a geometry only
as it loads the command from there, and stalls the walker. Both figures hold while the slice's descriptor
queue has room: once it holds 128 descriptors of sub-blocks whose flits cannot
leave, the next descriptor for that slice waits in the tracker and the walker
stalls for every slice.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Beat
     - Bits
     - Field
   * - 0
     - 15:0, 31:16, 47:32
     - ``x_lo``, ``y_lo``, ``z_lo``: low corner of the box
   * - 1
     - 15:0, 31:16, 47:32
     - ``x_hi``, ``y_hi``, ``z_hi``: high corner of the box, exclusive
   * - 1
     - 49:48
     - ``slice``: target slice
   * - 1
     - 50
     - ``order``: 0 row order, 1 column order
   * - 2
     - 63:0
     - ``base``: base address of the block in the source's memory, kept for
       software in ``LAST_BASE`` for every correctly framed command, a box
       error included

The block's extents are ``wx = x_hi - x_lo``, ``wy = y_hi - y_lo`` and
``wz = z_hi - z_lo``. A command is well formed when every extent is at least 1
and ``wx * wy * wz`` is at most 256.

Activation stream
-----------------

A block arrives on its slice's activation port as ``ceil(wx*wy*wz / 4)``
beats. Chunk ``n`` of the block, counted with x fastest, then y, then z, is
chunk ``n mod 4`` of beat ``n / 4``. Chunks past the block's end in its last
beat are ignored. ``tlast`` marks the block's last beat.

When ``tlast`` comes early, the block ends there, the missing chunks read as
undefined data and ``STATUS.length_error`` of the slice is set. When a block
is longer than its geometry, the extra beats are accepted and dropped up to
``tlast``, and the same bit is set. Either way the next beat starts the next
block.

The slice takes a block's beats once it has granted the block. Blocks are
granted in the order of their commands, each once the slice holds its geometry
and has a free entry in its table of resident blocks. A block dropped for its
geometry needs no entry. A granted block's lines follow those of the block
before it in the buffer, and the first beat of each line is written only once
the block that held the line before has been released. Blocks are released in
order, each once its last sub-block has been read from the buffer, so flits
that wait for credits or for ``flit_ready`` can hold the source back.

While the slice waits for a line, its input buffer of two beats fills and
``act_in_tready`` falls. A block that waits for a table entry has no beat
taken. This can happen within a block as well as between blocks, which the
handshake allows (section Valid and ready handshakes). A block cut short by an
early ``tlast`` keeps all the lines of its geometry until its release.

Read orders
-----------

Each sub-block is sent as one run of chunks, packed into flits.

* Row order: for each plane, for each row, the row's chunks from low x to
  high x.
* Column order: for each plane, for each x, the chunks of that column from low
  y to high y. Column order transposes x and y inside each plane; planes stay
  in order.

The read order is a property of the command and holds for all of its
sub-blocks.

Flits
-----

A sub-block of ``c`` chunks is sent as ``ceil(c / 8)`` flits. Chunk ``k`` of
the run goes into flit ``k / 8``, at chunk ``k mod 8`` of that flit. Chunk
``j`` of a flit is chunk ``j mod 4`` of beat ``j / 4``. A flit is always two
beats. The last flit of a sub-block is padded with zero chunks; its
``bytes`` is ``8 * (c - 8 * (ceil(c/8) - 1))``, and every other flit has 64.

``peer`` is the sub-block's peer on both beats. ``last``, ``bytes`` and
``credits`` belong to the second beat, and the NIC takes ``bytes`` and
``credits`` from that beat only. On the first beat they are 0. Every flit
releases one credit unless it is a merged flit (see Flit merge).

Sub-blocks of one slice leave in the order of their descriptors, which is the
walk order of their commands, and the commands' order for that slice. Flits of
one sub-block are never interleaved with another's.

A sub-block whose reads carry 4 chunks or more, and whose first beat leaves 8
or more cycles after its block's last beat was accepted, leaves at one beat
per cycle while ``flitN_ready`` stays 1, from its first beat to its last
without a gap. A sub-block that starts earlier reads each line as it is
written, and can leave with gaps while it waits for the writer.
These are the sub-blocks with ``w >= 4``, or ``w = 1`` and ``h >= 4``, in row
order, and with ``h >= 4``, or ``h = 1`` and ``w >= 4``, in column order
(Specification of the activation resharder, sections Read shapes and Groups).
Where ``w = 1`` and ``h`` is 4 to 7 (or ``h = 1`` and ``w`` is 4 to 7), the
sub-block is read in groups of whole planes, whose first read carries the
whole first plane, so it still passes at least 4 chunks a read.

The same pace holds for a narrow sub-block whose planes hold 8 units or more,
that is ``w`` of 2 or 3 with ``h >= 8`` in row order and ``h`` of 2 or 3 with
``w >= 8`` in column order. A full group of 8 units of one plane then takes 2
reads for its 4 beats when ``u = 2`` and 4 reads for its 6 beats when
``u = 3``, and at most one flush (Specification of the activation resharder,
sections Groups and Emission), so the reads stay ahead of the flit port.

Flit merge
~~~~~~~~~~

The flit merge revision of the slice adds the register ``CONTROL`` with the
bit ``flit_merge``. While the bit is 0 the slice sends exactly the flits
described above, in the same cycles as the base revision. While it is 1, a
sub-block whose last flit is partial can continue into the next sub-block
instead of being padded. Only peers that accept merged flits may be sent
merged flits, so the bit is set only where every peer of the slice does.

A sub-block ``S`` merges with the next sub-block ``N`` when all of these hold
at the moment the slice decides:

* ``flit_merge`` is 1.
* ``N``'s descriptor is already in the slice, having been accepted on the
  descriptor port and passed the slice's intake registers.
* ``N`` has the peer of ``S`` and its ``drop`` is 0.
* ``N``'s block is resident and complete, that is its table entry has its
  complete bit set, which happens once all the block's beats are written and
  ``tlast`` is seen. ``N`` may belong to the same block as ``S`` or to the
  next one.
* The flit that holds the last chunk of ``S`` carries fewer than 3 credits,
  counting the credit that ``S`` itself adds to it (below).

The slice decides once for each sub-block, when it prepares the sub-block's
last read, or for the narrow read shapes the first read of its last group,
and keeps that decision. A descriptor that arrives later, or a block that
completes later, does not change it, so a partial flit never waits for data
that is not in the slice. When ``S`` ends on the last chunk of a flit
nothing is merged, and ``N`` starts a new flit as before. Otherwise the
flit is padded as in the base revision.

A merged run of sub-blocks is packed as one run. The first chunk of ``N`` takes
the chunk of the flit that follows the last chunk of ``S``, and the chunks of
each sub-block keep their read order. A flit can therefore hold the end of one
sub-block, whole sub-blocks and the start of another, all for one peer. The
valid chunks of a flit are always its chunks 0 to ``bytes/8 - 1``. ``bytes``
counts the valid chunks of all sub-blocks in the flit, and only the last flit
of a merged run can be padded. A flit is closed, and padded if partial, when
a sub-block ends in it while it carries 3 credits.

A merged flit releases the credits reserved for the flits it saves. Let a
sub-block of ``c`` chunks start at chunk ``s`` of its first flit and end at
chunk ``e = (s + c - 1) mod 8`` of its last flit. It needs ``ceil(c/8)``
credits and occupies ``ceil((s + c)/8)`` flits, so it saves a flit exactly when
``s > 0`` and ``e >= s``. The ``credits`` of a flit are 1 plus the number of
sub-blocks ending in it that save a flit, 3 at most. The credits of all flits
to a peer therefore add up to the credits the top took for its sub-blocks.
For example, four sub-blocks of 2 chunks to one peer give a flit of 6 chunks
and 3 credits, which is closed, and a flit of 2 chunks and 1 credit. A
sub-block of 7 chunks merged at chunk 7 behind one of 7 chunks saves nothing.
Both flits then carry 1 credit.

While the bit is 1, the pace of section Flits counts as a sub-block's beats
those that hold its chunks and a padded beat after them. A beat that also
holds the first chunk of the next sub-block waits for that sub-block's data,
so the pace holds up to the beat before it.

The NIC sees no other change to the fields. ``peer`` is on both beats,
``last`` marks the second beat, ``bytes`` and ``credits`` are 0 on the first
beat, and sub-blocks leave in descriptor order. ``FLITS`` counts a merged flit
once.

Shard walk
----------

Each axis ``a`` has ``NCUT[a]`` cut positions (0 to 16) in ``CUT[a][0..15]``.
Only the first ``NCUT[a]`` are used, in any order, and equal values are
allowed. The shard index of coordinate ``v`` on axis ``a`` is the number of
used cuts ``c`` with ``c <= v``.

The walker visits the box's sub-blocks with x fastest, then y, then z. On each
axis the walk starts at the low bound. A sub-block's range on an axis starts at
the current coordinate ``v`` and ends (exclusive) at the smaller of the box's
high bound and the least used cut above ``v``. The next range starts where the
last one ended, and the walk of that axis ends at the high bound. With no cut
on an axis the whole extent is one range. The walker issues at most one
sub-block per cycle.

The peer of a sub-block is

   ``peer = (PEER_BASE + ix*STRIDE_X + iy*STRIDE_Y + iz*STRIDE_Z) mod 128``

with ``ix``, ``iy`` and ``iz`` the shard indices of the sub-block's low
corner. A sub-block whose peer is ``NUM_PEERS`` or more is not sent and uses
no credits, and ``STATUS.peer_error`` of the top is set.

The walker reads the cut, base and stride registers in every cycle. A ring
write to one of them during a walk is used from the sub-block being walked or
the next one on. The
sub-blocks already issued are not changed, so the block's sub-blocks can then
overlap or leave parts out. Each of them still lies inside the box, and the
walk ends.

Credits
-------

The top keeps one 8-bit credit count for each of ``NUM_PEERS`` peers. Every
count is 0 after a core reset. A sub-block of ``c`` chunks needs
``f = ceil(c / 8)`` credits. The walker holds the sub-block until its peer's
count is at least ``f``, and then issues it and subtracts ``f``. While it
waits, the walker stalls for every peer. Merged flits release the same
credits in total in fewer flits (see Flit merge).

A credit return adds ``credit_count`` to the count of ``credit_peer``. It is
taken in every cycle and applied one cycle after it is sampled. When an issue
and a return meet on one peer in one cycle, both are applied. The issue's
comparison uses the count before that cycle's return. A count saturates at
255. When an issue and a return meet, the new count is the old count less
the flits plus the return, saturated once; a result above 255 sets the count
to 255 and sets ``STATUS.credit_overflow``. A return for a peer of ``NUM_PEERS`` or more is
dropped and sets ``STATUS.credit_peer_error``.

With ``CONTROL.credit_reserve`` set, the walker holds the sub-block until its
peer's count is at least ``f + 2``, which keeps two flits of credit back for
retransmits by the NIC. The NIC must then grant each peer at least two
credits more than the largest sub-block's flit count (34 for a sub-block of
256 chunks), or that sub-block waits for ever, and the walker with it. The issue still subtracts ``f``, and returns are added
as before, so the NIC sees the same credits granted and used. It sees only
that a sub-block waits until ``f + 2`` credits are granted. The bit exists in
the revision with the credit reserve (ECO 1), is 0 after a core reset and may
be changed at any time. A change applies from the cycle after the write. In
the base revision address ``0x0007`` is unmapped.

On a core reset the NIC must discard its own record of credits granted and
grant its whole free receive space again, by returns that start no earlier
than the third ``core_clk`` edge after ``core_rst_n`` rises. Returns before
that are lost.

Malformed commands
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - An extent of 0 (empty box) or a high bound below the low bound
     - The command is dropped and ``STATUS.box_error`` is set. The target
       slice is told to drop the block, which the source still sends.
   * - More than 256 chunks in the box
     - As above.
   * - A peer of ``NUM_PEERS`` or more
     - That sub-block alone is not sent (see Shard walk).
   * - No cuts on an axis
     - Legal: the axis is one shard, index 0.
   * - ``cmd_tlast`` on the first or second beat
     - The beats up to ``tlast`` are dropped, ``STATUS.cmd_error`` is set
       and the next beat starts a new command. No geometry is sent, so the
       source must not send a block for it.
   * - No ``cmd_tlast`` on the third beat
     - The beats up to and including the next ``tlast`` are dropped, as above.
   * - Reserved bits set
     - Ignored.

Resets
------

Each clock has its own reset. Both assert asynchronously and are released
inside the design by two-flop synchronizers. Each level (top and each slice)
has its own synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Every ``core_clk`` register is cleared: command queue, walker, credit
       counts (0), descriptor queues, tile FIFOs, the line pointers and the
       table of resident blocks of every slice, which leave its buffer empty,
       the packers, and every configuration register. Data in flight is
       lost. The ring keeps forwarding bytes. A packet addressed to a node
       while its core side is in reset is dropped and sets the node's
       overrun flag. An open handshake returns to idle on both sides.
   * - ``ring_rst_n`` alone
     - Every ``ring_clk`` register is cleared: packet framing, held packets,
       overrun flags and read-return registers (0). ``ring_out_valid`` is 0.
       The ``core_clk`` domain keeps running with its registers unchanged,
       except that an open handshake returns to idle. A write whose handshake
       was open is either applied whole or not at all.
   * - Both
     - Both of the above.

Minimum length and first access: each reset must be held low for at least two
``ring_clk`` periods (20 ns, 21 ``core_clk`` periods), whichever domain it
belongs to. An edge counts from the reset's rising edge, and a signal driven
"from edge k" may change just after edge k, so it is first sampled at edge
k + 1.

* After ``core_rst_n`` rises, ``cmd_tready``, ``act_inN_tready`` and
  ``flitN_valid`` stay 0 up to the third ``core_clk`` edge at least. A beat
  offered from the first cycle after the rise is held by the source and is
  accepted once ready rises.
* Credit returns may be driven from the third ``core_clk`` edge after
  ``core_rst_n`` rises; returns sampled earlier may be lost.
* After ``ring_rst_n`` rises, the ring master drives the first byte of a
  packet from the third ``ring_clk`` edge on.
* After ``core_rst_n`` rises, a packet whose eighth byte is sampled by a node
  at the fourth ``ring_clk`` edge or later is loaded as usual. One that
  arrives earlier may be dropped as arriving during reset.

Configuration ring
------------------

The ring is a byte-wide daisy chain clocked by ``ring_clk``. It runs from
``ring_in`` through the top's node (node 0), then the nodes of slices 0 to 3
(nodes 1 to 4), and leaves at ``ring_out``. Every node forwards each byte one
cycle after it arrives; the top adds one output register, so a byte takes six
``ring_clk`` cycles from ``ring_in`` to ``ring_out``.

A packet is eight bytes with ``ring_in_valid`` high. Framing counts valid
bytes from reset in every node; gaps between bytes are allowed, but each
packet must be eight valid bytes. Packets addressed to one node must start at
least eight ``ring_clk`` cycles apart.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Byte
     - Content
   * - 0
     - Command: ``0x01`` write, ``0x02`` read; other values are forwarded
       without effect
   * - 1
     - Node number, relative. A node takes the packet when this byte is 0,
       and every node forwards this byte decremented by one (modulo 256).
   * - 2, 3
     - Register address, high byte first. Addresses are 15 bits; bit 7 of
       byte 2 must be 0 on the way in and carries the node's overrun flag on
       the way out of a read (see below)
   * - 4 to 7
     - Data, most significant byte first

A node loads a packet addressed to it at its eighth byte when its handshake
to the core side is idle and its core side is out of reset. Otherwise it drops
the packet and sets its overrun flag. A packet with another command never
loads and never sets the flag. A loaded write updates the register
through the handshake. A loaded read fetches the register's value into the
node's read-return register, which the next read packet addressed to the node
carries back. The value is the register's at the core side's access, within
4 ns of the ring edge at which the node takes the eighth byte (Specification
of the activation resharder, section Configuration ring). A change after the
access is not in it, though the read-return register loads three
``ring_clk`` edges after that ring edge.

Every read packet addressed to a node leaves it with bytes 4 to 7 replaced by
the read-return register and bit 7 of byte 2 set to the overrun flag; the flag
is then cleared. Byte 0 cannot carry it, since a node has forwarded byte 0
before the node number tells it that the packet is its own. This happens whether or not the read is loaded. A dropped
read sets the flag again. After either reset, the read-return register is 0,
so the first read packet returns 0. A read therefore needs a second read to
the same node to fetch its value. A write packet leaves the node unchanged
apart from byte 1.

Registers are 32 bits. Unmapped addresses read 0 and ignore writes. Fields
not listed read 0.

Top node registers
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 58

   * - Address
     - Name
     - Access
     - Fields
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x5253`` in 31:16, ``NUM_PEERS`` in 7:0
   * - ``0x0001``
     - ``STATUS``
     - RW1C
     - 0 ``box_error``, 1 ``peer_error``, 2 ``credit_overflow``,
       3 ``credit_peer_error``, 4 ``cmd_error``; 8 ``busy`` (RO, a command is
       being walked or waits in the walker's prefetch register; commands in
       the queue and walked sub-blocks that wait for credits do not count).
       An event in the cycle of a clearing write sets its bit.
   * - ``0x0002``
     - ``PEER_BASE``
     - RW
     - 6:0
   * - ``0x0003``
     - ``STRIDE``
     - RW
     - ``STRIDE_X`` 6:0, ``STRIDE_Y`` 14:8, ``STRIDE_Z`` 22:16
   * - ``0x0004``
     - ``NCUT``
     - RW
     - x 4:0, y 12:8, z 20:16; values above 16 act as 16 and read back as
       written
   * - ``0x0005``, ``0x0006``
     - ``LAST_BASE``
     - RO
     - Low and high 32 bits of the last accepted command's ``base``
   * - ``0x0007``
     - ``CONTROL``
     - RW
     - 0 ``credit_reserve``: a sub-block issues only with two credits to
       spare (Credits). ECO 1 revision only
   * - ``0x0010`` + i
     - ``CUT_X[i]``
     - RW
     - 15:0, i = 0 to 15
   * - ``0x0020`` + i
     - ``CUT_Y[i]``
     - RW
     - 15:0
   * - ``0x0030`` + i
     - ``CUT_Z[i]``
     - RW
     - 15:0
   * - ``0x0100`` + p
     - ``CREDIT[p]``
     - RO
     - 7:0, the credit count of peer p; 0 for p of ``NUM_PEERS`` or more

Slice node registers
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 58

   * - Address
     - Name
     - Access
     - Fields
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x5253`` in 31:16, ``0x01`` in 7:0
   * - ``0x0001``
     - ``STATUS``
     - RW1C
     - 0 ``length_error``. An event in the cycle of a clearing write sets
       the bit. A block dropped for its geometry does not set it.
   * - ``0x0002``
     - ``FLITS``
     - RO
     - Flits whose second beat has left since core reset, wrapping at 2^32
   * - ``0x0003``
     - ``CONTROL``
     - RW
     - 0 ``flit_merge``, reset to 0 by the core reset (see Flit merge). The
       base revision has no such register, reads 0 and ignores writes.

Writes to read-only registers are ignored.

Partition interfaces
--------------------

These carry the top's decisions to a slice. Their format is fixed here so that
the two levels can be built apart.

Tile geometry
~~~~~~~~~~~~~

The top sends one geometry for each command that names the slice, in command
order, before or while the block arrives. The slice takes a block's first beat
only once it holds the block's geometry and has granted the block, which
needs a free entry of its table of resident blocks (section Activation
stream).

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 7:0
     - ``wx - 1``
   * - 15:8
     - ``wy - 1``
   * - 23:16
     - ``wz - 1``

A geometry with ``wx * wy * wz`` above 256 tells the slice to drop the block.
The slice accepts the block's beats up to ``tlast``, writes nothing and gives
the block no lines and no table entry. The top sends all ones for a malformed
box.

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 7:0, 15:8, 23:16
     - ``x0``, ``y0``, ``z0``: low corner relative to the block
   * - 31:24, 39:32, 47:40
     - ``w - 1``, ``h - 1``, ``d - 1``: extents in x, y and z
   * - 54:48
     - ``peer``
   * - 55
     - ``order``: 0 row, 1 column
   * - 56
     - ``last``: the last sub-block of its block. The block's lines and its
       table entry are released once this sub-block has been read from the
       buffer, or with ``drop`` set, once the block is complete
   * - 57
     - ``drop``: read nothing and send nothing (peer out of range)
   * - 63:58
     - ``flits - 1``, ``ceil(w*h*d / 8) - 1``; bit 63 is always 0. The
       slice does not use this field, since it counts its own flits

Every block with a valid geometry gets at least one descriptor, and exactly one
with ``last`` set. Descriptors refer to the oldest block that has not been
released.

Timing at the ports
-------------------

At 1.05 GHz the outside world's share of each path is: activation ports 380 ps,
command 430 ps, credit return 500 ps (input only), flits 480 ps, ring 4 ns.
Each applies in both directions of an interface. The slice's own budgets are
derived in the specification.

Measured rates
--------------

The testbench measures the rates of each slice, and of the four slices
together, over sustained sections of its runs. In such a section the sources
send without pauses, the NIC holds ``flitN_ready`` at 1 and returns the
credits of every flit as it arrives, and each slice takes a series of blocks. The first block and
the last (the stop block) of a section are not counted. The workload run
(``test=workload``) is one section of 40 blocks on each slice, of which blocks
4 to 35 are counted and block 36 is the stop block. A beat leaves a slice at
an edge where ``flitN_valid`` and ``flitN_ready`` are both 1, and padded beats
count as any other.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Figure
     - Counted
     - Span in ``core_clk`` edges
   * - ``slice_bytes_per_cycle``
     - 32 bytes for each beat that the slice accepts on ``act_in`` for the
       counted blocks
     - From the edge that accepts the first beat of the first counted block to
       the edge that accepts the first beat of the stop block
   * - ``slice_output_bytes_per_cycle``
     - 32 bytes for each flit beat that leaves the slice for the counted
       blocks
     - From the edge at which the first flit beat of the first counted block
       leaves to the edge at which the first flit beat of the stop block leaves
   * - ``port_payload_bytes_per_cycle``
     - ``bytes`` of every flit whose second beat leaves any of the four slices
       inside the span
     - From the latest of the four edges at which the first counted block's
       first flit beat leaves its slice to the earliest of the four at which
       the stop block's first flit beat leaves

Both slice spans end where the stop block starts, so a gap between two
counted blocks is counted and the drain of the last counted block is not. The
port payload is taken over one window that is common to the four slices,
rather than as the sum of four slice rates over their own spans, because the
port carries the four slices at once. Inside the window every slice is
between its first counted block and its stop block, so no slice is credited
for cycles in which another has not started or has already finished.

Every section prints its lowest slice's input rate, its lowest slice's
output rate and the port payload on one ``MEASURE`` line under its name. A
section whose sub-blocks average fewer than four beats is paced by the
walker's one descriptor per cycle for all four slices, and its rates are
printed but not counted. A run prints the lowest input and output rate of the
sections that count as ``FIGURE slice_bytes_per_cycle`` and ``FIGURE
slice_output_bytes_per_cycle``. The resharding mix at the end of the random
runs (``test=random``) prints its port payload as ``FIGURE
port_payload_bytes_per_cycle``. The latency of a run, ``FIGURE
slice_latency_cycles``, is counted as in Specification of the activation
resharder, section Pipeline and latency. A block whose stream pauses is not
timed, and neither is a block in which the writer waits for a line, because
up to two of its beats are accepted before their line is free.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - Run
     - Sections
     - Figures printed
   * - ``workload``
     - Blocks of sub-blocks 8 chunks wide and 4 rows tall in both orders
     - Both slice rates, latency
   * - ``narrow``
     - Rows of 8 to 24 B and columns of 1 to 3 rows, rows of 16 B in planes of
       11 and 12 rows, and the known limits by name: narrow sub-blocks 2 x 2 x
       4 and 3 x 3 x 3 in row order, and single-chunk planes 1 x 1 x 3 in row
       order and 1 x 1 x 16 in column order, streamed at the end of the run.
       Columns of 3 rows in sub-blocks 9 columns wide are paced and printed,
       and their rates are not counted, because their blocks do not stream
       at the line rate
     - Both slice rates, latency
   * - ``column``
     - Whole blocks in column order at four row pitches, and a box of 4 x 8 x
       8 chunks cut after every row
     - Both slice rates, latency
   * - ``random``
     - The resharding mix of row, column and sequence shards
     - Both slice rates, port payload

The sign-off holds ``slice_output_bytes_per_cycle`` to at least 32 in the
workload run and in every run, and ``port_payload_bytes_per_cycle`` to at
least 95.24, one 800G port at 1.05 GHz, in every run that prints it
(Specification of the activation resharder, section Throughput). No goal
reads ``slice_bytes_per_cycle``, which is kept beside the output rate.
