Specification of the activation resharder
=========================================

The resharder sits between the NoC and the NIC of one 800G scale-out port. It
takes 3-D blocks of activations, cuts each block at the destination's shard
boundaries and sends each peer its sub-blocks as 64-byte flits. It is built in
ASAP7 for a 1.05 GHz ``core_clk`` as one top level, ``resharder``, which holds
the shared control, and four instances of one hardened partition,
``resharder_slice``. The ports, registers and the outcome of every request are
given in Interface of the activation resharder.

.. list-table::
   :header-rows: 1
   :widths: 10 16 16 12 12 22 12

   * - Level
     - Module
     - Instances
     - Cells after synthesis
     - Cells routed
     - Macros
     - Signal layers
   * - Top
     - ``resharder``
     - 1
     - 16,907 of its own
     - 32,996
     - 5 x ``fakeregfile_128x64``
     - M2 to M7
   * - Partition
     - ``resharder_slice``
     - ``u_slice0`` to ``u_slice3``
     - 32,256
     - 44,998
     - 8 x ``fakeregfile_64x64``
     - M2 to M6

The counts are from run 15 of Runs, whose slice is that of run 12. Routed
counts take in the clock trees and repair buffers and leave out tap and filler
cells. All cells together come to 212,988 routed (4 x 44,998 + 32,996),
against 117,000 planned from
estimates of 25,000 cells a slice and 17,000 at the top. Section Sizing gives
the reason.
M1 holds the supply rails and the pins inside the cells.

Both macros are 1R1W register files with a synchronous read. Their pins are on
the west edge of the macro. The ``fakeregfile_64x64`` is 8.36 x 28 um and the
``fakeregfile_128x64`` is 8.36 x 33.6 um.

Terms
-----

Sizes are in chunks of 8 bytes. A block has extents ``wx``, ``wy`` and ``wz``
and holds ``N = wx*wy*wz`` chunks, at most 256. Chunk ``n`` of a block is
counted in stream order (x fastest, then y, then z). ``L = wx`` is the row
length, and chunk ``n`` lies in the flattened row ``r = floor(n / L)``, which
is ``z*wy + y``. A line is an aligned group of 8 chunks (``8j`` to ``8j+7``),
and a beat is half a line. A sub-block has extents ``w``, ``h`` and ``d`` in x,
y and z, so ``h`` is its height inside one plane.

Top level
---------

The command stream is registered at the port and its beats are written into
the command queue, one ``fakeregfile_128x64``. As the intake writes a
command's second word into the queue, it also loads the block's geometry into
its geometry register, and from the next cycle on pushes it into a four-entry
tile FIFO of the target slice, which drives that slice's tile port. The
geometry is formed from the registered box check and extents, so no path runs
from the command beat to the tile FIFOs. Each axis gives its extent less one
in 8 bits, and a box that fails the box check gives ``0xffffff``. A block's geometry
therefore waits only for a free entry of its own slice's FIFO, not for the
walker or the credit tracker, and the slice can take the block while the
descriptors of earlier boxes are still held.

The intake's ready starts from the queue count and the geometry register.
The first beat of a command is refused while the queue is full. The third
beat is refused while the geometry register still holds the previous
command's geometry and its slice's FIFO has no free entry, because that beat
would load the next geometry. Geometries therefore enter each FIFO in command
order, and none is dropped.

The shard walker loads one command at a time from the queue and walks the
sub-blocks of the box at one per cycle. It takes the next command as the
current walk ends, whatever the state of the tile FIFOs. For each axis the
walker compares the current coordinate with the used cut positions and takes
the least cut above it, bounded by the box. This compare-and-select loop
closes in one cycle. What does not depend on the walk is computed when the
registers are written, for example the pairwise order of the cut positions,
which is registered with them.

The credit tracker holds one 8-bit count per peer, ``NUM_PEERS`` entries. A
descriptor waits in the tracker's hold register until its peer's count is at
least its flit count. It then issues, the count is reduced by the flit count,
and the descriptor is written into the descriptor queue of its slice, one
``fakeregfile_128x64`` per slice, which drives the slice's descriptor port.
Credit returns are registered at the port and accepted in every cycle.

The top's ring node (node 0) holds the top's registers. Activations and flits
pass through the top without a register. Their port buffers sit in the port
strips at the die edge, and the slice's input and output registers serve as
the port registers.

Slice
-----

Write side
~~~~~~~~~~

The activation port feeds a two-entry buffer, in which ``act_in_tvalid``
reaches only the handshake registers. The writer grants a block once the
resident-block table has a free entry (section Resident blocks). The slice
takes the block's beats only after its grant, and the first beat of each line
only once that line is free (section Banks).
The write rotator sends chunk ``k`` of beat ``b`` to bank
``(4*(b mod 2) + k + rot) mod 8`` at address ``(base + floor(b/2)) mod 64``,
where ``base`` is the block's base line, following the bank rule below. Each
bank's write data is therefore a 4:1 chunk select. ``rot`` is constant on a
line, so the write side keeps it with a line counter and steps it by one,
modulo ``g``, every ``L/g`` lines. With aligned planes a second counter
restarts that step at each plane, every ``P/8`` lines, and adds 2 modulo 8 for
each plane. These counters serve only the block being written, and the
geometry that drives them is held with the writer's two grants.

The bank write address is the write line register, which steps by one after
every second written beat of a block. At the end of a block it is loaded with
the block's base plus its line count, which is the base of the next block that
is written, whether or not that block has its grant yet. The write address is
therefore a register output. Beats that are not written leave it unchanged,
both the beats past a block's geometry and the beats of a block dropped for
its geometry, which has no base. A core reset clears it to 0, the head of the
empty ring.

A block whose geometry holds more than 256 chunks takes a grant but no lines
and no table entry. Its beats are accepted up to ``tlast`` and not written,
and the descriptor intake skips its geometry, so neither the writer nor the
sequencer counts it among the blocks. A ``tlast`` that comes early or late is
handled as Interface of the activation resharder, section Activation stream,
gives, and sets ``STATUS.length_error``. A block cut short by an early
``tlast`` keeps every line of its geometry. It is complete at that beat, its
unwritten lines read as whatever they held before, and they are released with
the rest of the block. Beats past the end of a block's geometry are accepted
and dropped up to ``tlast``, so they never reach the next block's lines.

Banks
~~~~~

The buffer is eight ``fakeregfile_64x64`` banks. Their 64 word addresses form
a ring of lines, each line holding 8 chunks, one in each bank. A block of
``N`` chunks takes ``ceil(N/8)`` consecutive lines of the ring, modulo 64,
from its base line, and line ``j`` of the block (chunks ``8j`` to ``8j+7``)
lies at address ``(base + j) mod 64``. The base of a block is the ring's head
at its grant, and the head then moves on by the block's lines. A line is free
from the release of the block that held it until the next block that takes it
writes its first beat there, or passes it at an early ``tlast``. A block can therefore be granted, and its
first lines written, while its last lines still belong to the oldest resident
block. The writer then stops at the first line that is not free, and the
activation port's buffer fills and holds the source until the release.

Blocks are released in block order, each when its releasing read issues. That
is the read, or the release without reads, of the block's last descriptor
(section Read side). It waits until the block is complete, that is with all
its beats written and ``tlast`` seen, while the block's other reads may start
before (section Early reads). The release reaches the writer one cycle after
the releasing read issues, so a line is never written at the edge that reads
it.

The ring holds 512 chunks, as many as the two tiles of 64 beats of release
1.1, kept as one pool (Interface of the activation resharder, Terms). A
block of 256 chunks takes 32 lines, half the ring, as it took a tile, and two
such blocks fill it. A smaller block takes only its own lines, so several
small blocks can be resident beside a large one. The tile geometry port and
the top's tile FIFOs keep their names.

Resident blocks
~~~~~~~~~~~~~~~

A block is resident from its grant to its release, and the resident-block
table holds an entry for each resident block. It has ``R`` entries, set by the
slice parameter ``RESIDENT_BLOCKS``, a power of two, which is 4. The writer and
the sequencer each count the blocks that take lines, in block order and from 0
after a core reset, in counters of ``log2(R) + 1`` bits. Block ``k`` uses entry
``k mod R``, and bit ``log2(R)`` of ``k`` is its pass bit.

.. list-table::
   :header-rows: 1
   :widths: 14 8 34 44

   * - Field
     - Bits
     - Written
     - Read
   * - ``base``
     - 6
     - At the grant, from the head
     - When a read enters the lane register, for its addresses
   * - ``pass``
     - 1
     - Inverted at the grant
     - When a read enters the lane register, which it may do only while the
       entry's bit differs from its block's pass bit, that is while its block
       is resident
   * - ``complete``
     - 1
     - Set at the block's last write, cleared at its release
     - At issue, for the reads that are not early and for the releasing read
   * - ``lines``
     - 6
     - At the grant, from the block's geometry
     - At the release, for the room

A read reaches the op register only behind every read of the blocks before
it, and each of those entered the lane register with its own block resident,
so the read's block is at most the next one to be granted. Its entry then
holds either that block or the block that used the entry before it, ``R``
blocks earlier, and the pass bit tells the two apart.

An entry holds its block's line count, which the release adds to the room. It
holds no count of written lines, because
one block is written at a time and the writer passes that count with the entry
it belongs to (section Early reads). It holds no rotation state, because only
the block being written needs one and the writer keeps it with the grant.

The writer grants the block at the head of the geometry queue when it holds
fewer than two grants and either the block is dropped for its geometry or the
table has a free entry. The room does not enter the grant. The room register
counts the free lines ahead of the write line, 64 after a core reset. It falls
by one at the first written beat of each line. At the end of a block cut short
by an early ``tlast`` it falls by the lines that the block did not write,
because the write line then moves on to the next block's base. A release adds
the released block's line count, which its entry holds. The room is signed,
since the lines skipped at an early ``tlast`` can exceed it, and the first
beat of a line is written only while the room is above zero. That condition
is a flag register, loaded at every edge from the room's next value, after
that edge's first beat, skipped lines and release, so it always equals the
room's sign. The beat's ready therefore starts from registers, and a release
reaches it one edge after the release register. A grant into the released
entry is written at the same edge at the earliest, so the room reads the
released count before it is replaced. Blocks are granted and
written in order, so a block whose next line is not free holds back those
behind it, and the activation port stays closed after the last granted
block's ``tlast``.

A full table holds the next grant back even where the ring has room, so the
ring then holds fewer than 64 lines. The block waits at the head of the
geometry queue until the oldest block is released. A block dropped for its geometry needs no entry and is granted.

``R`` sets how many blocks can be resident at once, whatever their size. At the
line rate, blocks of one line (two beats) keep three entries in use even when
each is read at the earliest edge (section Pipeline and latency). They are the
block just written, whose releasing read issues two edges after its last beat
and reaches the writer one edge later, the block being written, and the next
one, which holds the writer's second grant. Three entries therefore only keep
pace. Entries beyond them let the writer run ahead of the read side only as
far as the slice's geometry queue allows. An entry of that queue of 4 is
freed once the writer has granted its block and the descriptor intake has
taken the block's last descriptor, so the writer grants at most 4 blocks past
the last block whose last descriptor the intake has taken. While the read
side waits for descriptors or credits, the table therefore holds those 4
blocks and the earlier blocks whose releasing reads have not yet issued, which
are many only when the reads themselves wait, for flit rows under
backpressure. An entry beyond that needs a deeper geometry queue, 33 flops for
each entry of it. A cycle model of the resharding mix gives the same bound
with 4 entries as with 8 (Bound of the resharding mix, in runs/), so 4 are
built. With 4 entries the table limits the ring before its room does only
while the resident blocks average fewer than 16 lines. The blocks of the
resharding mix take 3 to 32 lines, about 20 on average, and 2 entries would
hold no more blocks than the two tiles of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 22 20 9 9 40

   * - Register
     - Module
     - Flops
     - Added
     - Content
   * - Table
     - Writer
     - 56
     - 56
     - 4 entries of 14 bits: base (6), line count (6), pass and complete
   * - Grant count
     - Writer
     - 3
     - 3
     - Number of the next block to be granted
   * - Release count
     - Writer
     - 3
     - 3
     - Number of the oldest resident block
   * - Write entry
     - Writer
     - 2
     - 2
     - Entry of the block being written
   * - Head
     - Writer
     - 6
     - 6
     - Next line to be granted
   * - Room
     - Writer
     - 9
     - 9
     - Signed free lines ahead of the write line (8), and the registered
       flag that they are above zero
   * - Write line
     - Writer
     - 6
     - 6
     - Bank write address
   * - Grant geometry
     - Writer
     - 48
     - 0
     - Drop bit, beats, rotation and plane geometry of each of the two
       grants, which release 1.1 held for each tile
   * - Tile state
     - Writer
     - 0
     - -9
     - Bound, pass and complete bits of two tiles, tile of each grant, next
       tile
   * - Block count
     - Sequencer, walk
     - 3
     - 0
     - Number of the walk's block modulo 8, in place of a tile and two pass
       bits
   * - Block of each operation
     - Sequencer, plan, group, op and lane
     - 11
     - 3
     - 3 bits in the plan, group and op registers and the entry alone (2) in
       the lane register, in place of a tile and a pass bit in each
   * - Residency
     - Sequencer, op
     - 1
     - 1
     - Whether the op register's read may enter the lane register
   * - Lane lines
     - Sequencer, lane
     - 48
     - 8
     - 6 bits for each of 8 lanes, for 5
   * - Release tile
     - Sequencer
     - 0
     - -1
     - The writer's release count names the block
   * - Slice
     -
     -
     - 87
     -

Synthesis of the ring's RTL (commit 8d1774c) gives the slice 10,196
registers, 87 more than run 20's synthesized slice, as the table counts. It
gives 35,595 cells besides the 8 macros and 7,739.3 um2 with them, against
35,030 cells and 7,664.5 um2 in run 20, so the ring costs 565 cells and
74.8 um2 at synthesis, of which 25.1 um2 are flops. The lane register's adders, the
table's selects and the room's arithmetic are not on the latest paths of the
synthesis estimate, which are those of run 20 (from the output buffer's slot
pointer to ``flit_data``, then the plan register). With the 18.7% that the
clock tree, scan stitching and repairs added over synthesis in run 12, the
ring would take about 89 um2 routed and raise the slice's utilization from
45.0% in run 20 (7,196 um2 with taps) to about 45.6%, against the 46% that
the floorplan check holds. That is an estimate, because the ring has not
been placed in the frozen outline.

Read side
~~~~~~~~~

The sequencer takes the descriptors in order and issues at most one read per
cycle. A read fetches up to 8 chunks from 8 different banks, one address per
bank, and every chunk of a read belongs to one block. The walk, plan, group
and op stages carry each read's lines relative to its block's base, with the
block's number modulo ``2R``. A read moves from the op register into the lane
register only while its block is resident, and on that move the block's base,
taken from its entry through an ``R``:1 select, is added to the line of each
lane, modulo 64. The lane register therefore holds a 6-bit address for each
lane, and the bank port register selects each bank's address from it through
the same select as with the tiles of release 1.1, one bit wider. The path into
the macros keeps its depth.

The add takes eight 6-bit adders on a move between registers that carries no
other logic. A stage earlier it would either lengthen the group stage's lane
selection or hold the group until its block is resident, which costs an edge
of latency for a block granted late. At the bank port it would put an adder
between the lane register and the macros.

The lane register's load is the head of the back-pressure chain that runs from
issue through the op, group and plan registers to the walk's descriptor take.
The wait for residency therefore reads a residency bit that the op register
keeps, loaded with the read from its block's pass bit through an ``R``:1
select and loaded again at every edge at which the read waits, so the chain
gains no select. A read then enters the lane register two edges after its
block's grant at the earliest. That costs no edge, because the block's first
beat is written two edges after the grant at the earliest and no read of the
block can issue before the next edge. Issue itself reads the complete bit
through an ``R``:1 select where the tiles used a 2:1 select.

The read rotator register captures the macro outputs directly and puts the
chunks in run order. No other register lies between the banks and the read
rotator register. For narrow sub-blocks a reorder register of 8 rows x 3
chunks restores run order. A descriptor with ``drop`` set reads and sends
nothing. The walk skips it unless it is the block's last, which passes the
stages as a release without reads and releases the block's lines once the
block is complete, as a releasing read does.

Early reads
~~~~~~~~~~~

The writer counts the whole lines it has written of the block it is writing,
from the block's base. From the write after which at most six of the block's
beats remain (its last three lines), it passes this count and the block's
entry to the sequencer. A read may then issue when its block's entry is the
one being written and the last line of the read is below the count. Both are
lines of the block counted from its base, so the check never meets the wrap of
the ring, and since the read's block is resident the entry can hold no other
block. For a narrow read the last line of its group is taken. The
walk registers the offsets of that chunk from the first chunk ``c`` of the
read, or of the group for a narrow read, and the next stage adds them:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Read
     - Last chunk
   * - Row segment of ``k`` chunks
     - ``c + k - 1``
   * - Column segment of ``k`` rows
     - ``c + (k-1)*L``
   * - Group of ``m`` units of ``u`` chunks, last unit in plane ``p`` as unit ``i``
     - ``c + p*P + i*L + (u-1)`` in row order, ``c + p*P + (u-1)*L + i`` in
       column order

The line of that chunk is ``floor(chunk / 8)``. Every other read waits until
the block is complete, and so does the block's releasing read, because a
narrow group's last read need not hold the block's last line. The sequencer
registers the check, so a read issues two edges after the write of its last
line at the earliest, and no line is read at the edge that writes it. The
registered result still holds when it is used, because the written lines of
a resident block only grow.

Reads start no earlier than the block's last three lines so that a block that
streams without gaps loads its first flit after the edge that accepts its last
beat, from which the latency is counted. When the stream pauses in those
lines, the first flit can leave before the last beat, and when the writer
waits there for a line, as early as the edge that accepts it.

Packer and output
~~~~~~~~~~~~~~~~~

The packer fills flits of 8 chunks from the sub-block's run. Every sub-block
starts a new flit, and its last flit is padded with zero chunks, unless the
flit merge of the slice's revision with it is enabled (section Flit merge). The packer's
data path can start data at any chunk offset of a flit. A group's runs reach
it in the order of the group's chunks, and its shifter turns them by the flit
offset of the group's first chunk, so the reorder register passes each run
unturned. It sets ``peer`` on
both beats of a flit and ``last``, ``bytes`` and ``credits`` (1) on the second
beat, with ``bytes`` and ``credits`` 0 on the first. The output stage is a
two-entry buffer on the flit port. An entry loads the packer's beat while it
is the free write slot, and ``flit_ready`` reaches only the buffer's valid
bits, slot pointers and registered ``flit_valid``, never a data enable.
``flit_data`` is the head entry through a 2:1 select driven by a register. The
NIC may stall between the two beats of a
flit.

The slice's ring node holds ``ID``, ``STATUS`` and ``FLITS``.

Bank rule
---------

With ``g = gcd(L, 8)``, ``q = 8/g`` and ``P = wx*wy`` chunks in a plane,
chunk ``n`` lies in the flattened row ``r = floor(n/L)``, in plane
``z = floor(r/wy)`` and in the plane's row ``y = r - z*wy``. It is stored at

::

   rot(n)     = floor(r/q) mod g                    when P mod 8 != 0
   rot(n)     = (floor(y/q) mod g) + 2*(z mod 4)     when P mod 8 == 0
   bank(n)    = (n + rot(n)) mod 8
   address(n) = (base + floor(n/8)) mod 64

A block whose planes hold a multiple of 8 chunks has aligned planes. Its
rotation restarts at each plane and adds 2 for each plane, which places the
same ``(x, y)`` of consecutive planes 2 banks apart (section Plane property).
Every other block keeps one rotation over its flattened rows, whose planes
may end inside a line.

Line property
~~~~~~~~~~~~~

Without aligned planes, ``rot`` changes only at rows that are multiples of
``q``. The first chunk of
row ``k*q`` is

::

   n = k*q*L = k*q*g*(L/g) = 8*k*(L/g)

which is a multiple of 8, so ``rot`` is constant on each line. With aligned
planes, plane ``z`` starts at chunk ``z*P``, a multiple of 8, so no line
crosses a plane, and inside the plane ``rot`` changes only at ``y = k*q``,
whose first chunk ``z*P + 8*k*(L/g)`` is again a multiple of 8. The 8 chunks of
line ``j`` go to banks ``(8j + i + c) mod 8`` for ``i = 0`` to 7 with one
constant ``c``, which is all 8 banks, all at address ``(base + j) mod 64``.
Each bank therefore holds exactly one chunk of each of the block's lines, and
the rule does not depend on ``base``, because ``rot`` follows the row of a
chunk within its own block. The 4 chunks of a beat go to 4 different banks at
one address. Along one row ``rot`` is constant, so any run of up to 8
consecutive chunks of one row lies in different banks, at one or two
addresses.

Column property
~~~~~~~~~~~~~~~

Any 8 consecutive flattened rows at a fixed ``x`` lie in 8 different banks.
Write ``L = g*m``. When ``g < 8``, ``m`` is odd, because an even ``m`` would
make ``2g`` a common divisor of ``L`` and 8. Multiplication by ``m`` is then a
permutation modulo ``q``. Row ``r`` holds column ``x`` in bank
``(x + r*L + rot(r)) mod 8``, and

::

   r*L mod 8 = g*((m*r) mod q)
   r*L + rot(r) mod 8 = g*a(r) + b(r),  a(r) = (m*r) mod q in 0..q-1,
                                         b(r) = rot(r) in 0..g-1

Because ``b(r) < g``, the pair ``(a, b)`` fixes the bank, and two rows share a
bank at ``x`` only when both ``a`` and ``b`` are equal. Inside one block of
``q`` rows (``k*q`` to ``k*q+q-1``) ``b`` is constant and ``a`` takes ``q``
different values.

* A start at ``r0 = k*q`` covers ``g`` whole blocks, whose ``b`` values
  ``k`` to ``k+g-1`` modulo ``g`` all differ.
* A start at ``r0 = k*q + s`` with ``0 < s < q`` covers the last ``q-s`` rows
  of block ``k``, the whole blocks ``k+1`` to ``k+g-1`` and the first ``s``
  rows of block ``k+g``. Blocks ``k`` and ``k+g`` have the same ``b``, but
  their rows have ``a`` equal to ``m`` times the residues ``s`` to ``q-1`` and
  ``0`` to ``s-1``, which do not overlap. The whole blocks between them hold
  the other ``g-1`` values of ``b``.
* With ``g = 8`` (``q = 1``), ``a`` is always 0 and ``b = r mod 8``.

For example, with ``L = 12`` (``g = 4``, ``q = 2``, ``m = 3``) rows 1 to 8 at
``x = 0`` lie in banks 4, 1, 5, 2, 6, 3, 7 and 0.

The rows of one column of one plane are consecutive flattened rows, so the
column property holds for up to 8 rows of any plane. With aligned planes the
proof is the same with ``y`` in place of ``r``, because the plane's share of
the bank, ``(z*P + 2*z) mod 8``, is constant inside the plane. Across a plane
boundary the column property holds only without aligned planes.

Plane property
~~~~~~~~~~~~~~

With aligned planes, chunk ``(x, y)`` of plane ``z+1`` lies 2 banks above
chunk ``(x, y)`` of plane ``z``, because ``P`` is a multiple of 8 and the
rotation steps by 2. A sub-block whose plane holds banks ``B`` (a set of bank
numbers modulo 8) holds ``B + 2p`` in its plane ``p``, so:

* a single chunk of up to 4 consecutive planes lies in 4 different banks;
* rows of 2 chunks in planes of 2 rows (``w = h = 2``) cover banks ``s`` to
  ``s+2`` in each plane when ``g = 8`` (rows one bank apart), and 4 planes
  then hold each bank exactly twice;
* in general the number of reads of a group of whole planes is at least the
  largest number of its chunks in one bank, and the read side reaches it
  where the groups below allow.

Without aligned planes no such step holds. Lines that hold the end of one
plane and the start of the next keep one rotation, and the read side finds
each read from the banks of its chunks.

Reads
-----

Read orders
~~~~~~~~~~~

Row order reads each plane row by row with ``x`` ascending. Column order reads
each plane column by column with ``y`` ascending, so x and y are transposed
inside each plane and the planes stay in order. Column order is defined per
plane because the chunks of one column of one plane are consecutive flattened
rows. A flattened column order would continue a column into the next plane,
whose rows are not consecutive with it, and the column property would no
longer keep its chunks in different banks.

Read shapes
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 12 48 28

   * - Order
     - Shape
     - Read
     - Chunks per read
   * - Row
     - ``w >= 4``
     - One row segment of up to 8 consecutive chunks (line property)
     - 4 or more on average
   * - Column
     - ``h >= 4``
     - One column segment of up to 8 consecutive rows of one plane (column
       property)
     - 4 or more on average
   * - Row
     - ``w = 1``, ``h >= 8``
     - A column segment of up to 8 rows of one plane, which is the output
       sequence
     - Up to 8
   * - Column
     - ``h = 1``, ``w >= 8``
     - A row segment of up to 8 columns, which is the output sequence
     - Up to 8
   * - Row
     - ``w <= 3``, other
     - A group of up to 8 rows, of one plane or of whole planes, in reads
       chosen by bank
     - Up to 8, 8 or 6 for ``w`` = 1, 2, 3
   * - Column
     - ``h <= 3``, other
     - A group of up to 8 columns, of one plane or of whole planes, in reads
       chosen by bank
     - Up to 8, 8 or 6 for ``h`` = 1, 2, 3

Groups
~~~~~~

A group is read for a narrow sub-block, whose unit is a row segment of
``u = w`` chunks in row order or a column segment of ``u = h`` chunks in
column order, with ``u`` at most 3. A plane of the sub-block holds ``n`` units
(``h`` in row order, ``w`` in column order). When ``n >= 8`` a group holds 8
units of one plane, or the plane's last units. When ``n < 8`` a group holds
``floor(8/n)`` whole planes, or the sub-block's last planes, so a group starts
at a plane's first unit. Unit ``k`` of a group lies in the group's plane
``p = floor(k/n)`` as the group's unit ``i = k mod n`` of that plane (counted
from the group's first unit when ``n >= 8``), and its first chunk is
the group's first chunk plus ``p*P`` and ``i*L`` (row order) or ``i``
(column order).

Each unit covers a set of banks, its mask, which follows from the bank rule:
``u`` consecutive banks from ``bank`` of its first chunk in row order, and the
banks of its ``u`` rows in column order. A read carries units whose masks do
not overlap, at most ``8/u`` of them (8, 4 or 2). Each read takes the group's
first unit not yet read, and then, in order, every further unread unit whose
mask overlaps none already taken, up to that number. In a full group of 8
units of one plane with ``u`` in {2, 3} the further units must also be of the
first unit's class:

* row order: ``s mod 2`` for ``u = 2`` and ``s mod 4`` for ``u = 3``, with
  ``s`` the unit's first bank;
* column order: the column class below, by the unit's column in the group.

Every other group, a partial one or one of several planes, is read by the
overlap test alone. There the classes would split reads that do not overlap
(a 3x3x12 sub-block of a 3x7x12 block takes 24 operations by the overlap test
and 36 with the row classes), while in a full group of one plane they give the
counts proved below, which the overlap test alone can miss.

Because each read takes the first unit not yet read, a group always ends. The
overlap test, not the class, keeps two chunks of one read out of one bank, so
a group is read correctly under any bank rule and only the number of its
reads depends on the rule.

Row order with ``w`` in {2, 3}, one plane
   Let ``s_k`` be the bank of the group's row ``k`` at ``x0``. The ``s_k`` all
   differ by the column property, and row ``k`` holds its chunks in banks
   ``s_k`` to ``s_k + w - 1``. For ``w = 2`` the rows with equal ``s_k mod 2``
   form one read. Two such rows differ by an even, nonzero amount, so
   ``{s_a, s_a+1}`` and ``{s_b, s_b+1}`` do not overlap, and a read carries up
   to 4 rows. For ``w = 3`` the classes are ``s_k mod 4``. Two rows of one
   class differ by 4, so ``{s, s+1, s+2}`` and ``{s+4, s+5, s+6}`` do not
   overlap, and a read carries up to 2 rows. The overlap test then removes
   nothing, and a group of 8 rows takes 2 or 4 reads.

Column order with ``h`` in {2, 3}, one plane
   Chunk (row ``i``, column ``j``) of the group lies in bank ``s_i + j``. A
   set of columns can be read together when no difference of two of its
   columns lies in ``D = {s_a - s_b mod 8, a != b}``. ``D`` is symmetric and
   does not contain 0. For ``h = 2``, ``D = {d, -d}``. With ``d`` odd the
   columns split into even and odd ones, with ``d = 2`` or 6 into columns 0,
   1, 4, 5 and columns 2, 3, 6, 7 (modulo 8, counted from the group's start),
   and with ``d = 4`` into columns 0 to 3 and 4 to 7. None of these sets has
   a difference in ``D``, so 2 reads of 4 columns always exist. For ``h = 3``,
   ``D`` holds at most 6 of the 7 nonzero residues and is symmetric, so some
   ``e`` with ``e`` and ``-e`` outside ``D`` exists. The map ``j -> j + e``
   splits the 8 columns into cycles of even length, and alternate steps of
   those cycles pair the columns into 4 reads of 2 columns. The class uses
   the least such ``e``, and pairs ``(c, c+e)``, ``(c+2e, c+3e)`` and so on
   along each cycle from its lowest column ``c``. The classes hold for any
   bank rule, aligned planes or not, because they rest only on the banks
   ``s_i`` of the plane's rows.

Whole planes
   With aligned planes the plane property gives the reads of a group of whole
   planes. For ``w = h = 2`` and ``g = 8``, 4 planes hold 16 chunks with 2 in
   each bank, the 8 rows start in 8 different banks, and the class reads take
   2 reads. Single-chunk planes (``u = 1``, ``n = 1``) take one read for
   every 4 planes. Without aligned planes a group of whole planes is read as
   the overlap test finds, for example in one read when a line holds the
   whole of several small planes. The worst case is a plane of 4 chunks with
   an odd ``L`` (1x4 or 1x12 planes), whose ``rot`` is 0 and whose planes lie
   4 banks apart, so that a single chunk of 8 planes uses only 2 banks.

A sub-block as high as its block (``h = wy``) without aligned planes holds
consecutive flattened rows from plane to plane, and the column property holds
across them. The descriptor intake then gives it one plane of ``h*d`` rows
when it is read in row order, or in column order with ``w = 1``, because the
output order is the same. With aligned planes the column property stops at
each plane, so such a sub-block is read plane by plane, in groups of whole
planes where its units are narrow. In column order with ``w > 1`` a sub-block
is never merged into one plane, and it still forms groups of whole planes when
``h <= 3`` and ``w < 8``.

Emission
~~~~~~~~

The reorder register holds a group's units in run order as the reads fill
them, 8 units of up to 3 chunks. In each cycle that carries an operation of
the group (a read, or a flush when no read is left) it passes to the packer
the longest run of chunks present from the first chunk not yet passed, up to
8 chunks, wherever the run starts and ends in the flit rows. A group whose
chunks are all passed by its last read needs no flush. Otherwise the
sequencer adds flush operations, each passing up to 8 more chunks, until the
group is passed. A group takes at most one flush. After read ``j`` of a group
its units 0 to ``j-1`` are present, because each read takes the first unit not
yet read, so at least ``u*j`` chunks have been passed. With ``R`` reads the
last one leaves at most ``8u - u*(R-1) - 8`` chunks, which is at most 7 for
``u = 3`` (8 units need at least 4 reads), 6 for ``u = 2`` and none for
``u = 1``, and one flush passes them. The sequencer follows the same count of
passed chunks, so it knows from the reads it issued whether the flush is
needed.

Pipeline and latency
--------------------

The slice latency of a block is counted in ``core_clk`` edges from the edge
that accepts the block's last beat on ``act_in`` to the edge that loads the
block's first flit beat into the flit output buffer. The limit is 8 without
flit backpressure.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Edge
     - Stage
     - Action
   * - 0
     - Input buffer
     - Accepts the block's last beat (``tvalid`` and ``tready`` 1)
   * - 1
     - Bank write
     - Writes the beat's 4 chunks, marks the block complete in its entry
   * - 2
     - Sequencer issue
     - Registers the first read's addresses and enables
   * - 3
     - Bank read
     - The macros read
   * - 4
     - Read rotator register
     - Captures the macro outputs in run order
   * - 5, 6
     - Packer
     - Fills the first flit
   * - 7
     - Output buffer
     - Writes the first flit beat into an entry, ``flit_valid`` rises

A block whose first output beat comes from one read reaches the output
register at edge 7. When it needs two reads (the narrow shapes above) the
second read reaches the read rotator register at edge 5. The first packer
stage takes the earlier read from the reorder register and the newest read
straight from the read rotator register at edge 6, so the beat is loaded at
edge 8. Passing the second read through the reorder register would give 9.
These figures assume that the block's first descriptor is already in the
slice and that the packer and the output stage hold no earlier flits. A
block in which the writer waits for a line (section Banks) has no latency in
this sense, like a block whose stream pauses, because up to two of its beats
are accepted before their line is free. The testbench leaves such a block
untimed.

When the block's first read is an early read (section Early reads), it issues
as early as edge -3, and the first flit beat is loaded at edge 2. Every block
of the testbench's workload run (``test=workload``) starts in this way, and
that run measures a latency of 2 cycles at both levels. Because the check is
made for each read, this holds also for the whole blocks of the column run
(``test=column``), which measures 2 cycles. A block whose first read holds
its last line keeps the figures above.

The ring adds no edge to this table (section Read side). The latencies
measured here were first measured with the two tiles of release 1.1. The
bench of release 1.2, with the ring, measures the same figures: 2 cycles in
the workload and column runs and 7 in the narrow run, at both levels.

Single-chunk planes
~~~~~~~~~~~~~~~~~~~

A sub-block with ``w = h = 1`` is read in groups of whole planes, one unit a
plane. With aligned planes 4 consecutive planes lie in 4 banks (section Plane
property), and without them the overlap test finds the reads, for example one
read for all the planes that share a line. The first beat then needs at most
two reads, so the latency stays within the 8 cycles of the table above. The
testbench's narrow run (``test=narrow``) measures 7 cycles for a block of 1 x 1
x 3 chunks read in row order (planes of 2 x 2 chunks, all three planes in one
read) and 2 for 1 x 1 x 16 in column order, whose first planes lie in earlier
lines and are read early. The least favourable planes hold 4 chunks with an
odd ``L`` (1 x 4 or 1 x 12), whose planes lie 4 banks apart, so a read carries
2 of their planes.

Throughput
----------

A slice takes one beat of 32 bytes per cycle and sends one flit beat of 32
bytes per cycle. The walker issues one descriptor per cycle for all four
slices, so a slice gets one every four cycles on average, and its output stays
busy when the sub-blocks average four beats or more. Four slices at 1.05 GHz
carry

::

   4 x 32 B x 1.05 GHz = 134.4 GB/s = 1.344 x 100 GB/s (one 800G port)

Partial flits are padded, and the padding costs output beats. The input then
slows by the padded share of the output. The line rate is kept while the
padding is at most ``1 - 1/1.344 = 25.6%`` of the output beats. Sub-blocks of
12 chunks (two flits, 25% padding) keep it and sub-blocks of 10 chunks
(37.5%) do not.

Two figures judge the throughput. A slice's output rate counts 32 bytes for
every flit beat that leaves the slice, padded beats included, over a sustained
section whose sub-blocks average four beats or more. It is the use of the flit
port, and its target is one beat per cycle, 32 bytes per cycle. The port
payload counts the valid bytes (``bytes`` on each flit's second beat) that
the four slices send together per cycle. The resharder feeds one 800G port,
which carries 100 GB/s, so at 1.05 GHz the four slices must deliver at least

::

   100e9 B/s / 1.05e9 cycles/s = 95.24 B per cycle

of payload, against 4 x 32 = 128 B per cycle of flit beats. Padding may
therefore take up to 25.6% of the output beats, the margin derived above.
Interface of the activation resharder, section Measured rates, gives the
sections and spans over which the testbench measures both figures.

The writer writes each line once it is free. Let block ``N`` be the oldest
resident block, with its last beat accepted at edge ``P``, and let the lines
that follow it in the ring, up to its own base, hold ``B`` beats of the blocks
after it. They are accepted at edges ``P+1`` to ``P+B``, and the next beat,
accepted at ``P+B+1``, needs one of ``N``'s lines when it is written at
``P+B+2``. The release register loads at the edge at which the releasing
read issues, the room flag one edge later and the bank write one edge after
that, so ``N``'s releasing read must issue by edge ``P+B``. When the table is
full first, the next block needs ``N``'s entry instead. The entry counts as
free in the cycle in which the release reaches the writer, so the block is
granted one edge after the releasing read, and its first beat is accepted one
edge after the grant. The read must then issue by ``P+B-1``, with ``B`` the
beats of the ``R-1`` blocks after ``N``. The testbench's ``ring_buffer`` run
checks this path in its ``table_bound`` case, in which ``N`` holds 32 lines
and three blocks of one line follow it (``B = 6``). Its releasing read issues
at ``P+60``, so the next block's first beat is accepted at ``P+62`` against
``P+7``, and exactly 55 input cycles are lost.
The lines after ``N`` number 64 less ``N``'s own, so ``B`` is at least 64
beats when ``N`` holds 32 lines or fewer and the blocks after it fill those
lines, two beats a line, before the table is full. Blocks of 64 beats fill the
ring two at a time, which gives ``B = 64`` and edge ``P+64``. Such a block read
only at the output rate of 4 chunks per read, such as a column-order block of
sub-blocks 4 rows tall, needs 64 reads. Started at edge 2 of section Pipeline
and latency (``P+2``), they end at ``P+65``, and the input loses one cycle at
that block.

Two mechanisms give the reader its lead. Early reads start such a block at
``P-3``, so its last read issues at ``P+60``, four edges before it must. A
column-order block of 4 rows of 64 chunks read as one sub-block starts in this
way too, because each read waits only for its own last line: its columns lie
in lines 24 to 31, and those of line 31 are read from ``P+52`` on. The
read side also runs ahead of the output at up to 8 chunks (64 bytes) per cycle
into the packer's registers. Each read of ``k > 4`` chunks moves the reader
``k - 4`` chunks ahead, so two 8-chunk reads give a lead of 8 chunks, two
output beats. The packer's registers hold at least these 8 chunks beyond its
pipeline.

The testbench's workload run (``test=workload``) measures 32.00 bytes per
cycle on every slice at both levels with the tiles of release 1.1, where it
measured 31.6 before early reads. That run mixes row-order and column-order
blocks of 256 chunks of sub-blocks 8 chunks wide and 4 rows tall, which fill
the ring two at a time as they filled the tiles. Without early reads a
column-order block cost two cycles where the writer waited for its tile, 22
cycles at 11 such waits over the 32 blocks measured on slice 0.

Narrow sub-blocks are read in groups of up to 8 units of one plane or of
whole planes (section Groups), and a group passes its chunks to the packer in
runs of up to 8 with at most one flush. The testbench's narrow run measures an
output rate of 32.00 bytes per cycle for sub-blocks of 2 x 2 x 4 chunks in
row order (2 reads and one flush for 4 output beats), 3 x 3 x 3 (6 reads for 8
beats) and 1 x 1 x 16 in column order, where reading plane by plane gave
16.00, 28.44 and 8.00.

Target not met: the resharding mix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The resharding mix at the end of the random runs (``test=random``, seeds 1
to 3) sends 24 boxes to each slice, cut by the mix's grid into sub-blocks
that average 6.4 input beats and 6.8 to 8.0 output beats with padding. The
specification's 32 bytes per cycle applies to it, and the ring still misses
it:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Buffer
     - Random runs, seeds 1 to 3 (lowest output)
     - Recorded mixes, seeds 1 to 3
   * - Two tiles (release 1.1)
     - 29.06, 28.43, 28.93
     - 29.06, 28.43, 28.93
   * - Ring of section Banks
     - 31.53, 31.93, 26.96
     - 30.54, 31.50, 30.43

The random runs draw their boxes as the design's cycles go, so the two
designs meet other boxes there, and seed 3 of the ring meets a mix that the
tiles give 28.18 on. The recorded mixes replay release 1.1's boxes
(``test=mix_replay``) and are the like-for-like comparison. The port payload
of the ring is 109.42 to 116.29 bytes per cycle, against 95.24.

With the tiles, 88 to 100% of the lowest slice's idle output cycles were
reads waiting for lines still being written, of blocks whose geometry had
waited for a free tile. The descriptor supply took at most 10 idle cycles of
any slice and none of a lowest slice. Credits taken at the descriptor queue's
port register (an earlier attempt) gave the same figures on the same boxes.
With the ring no idle cycle waits for a free line or a table entry. What is
left waits on lines still being written (the last three lines' window of
section Early reads, and the writer's line rate), and in seed 3's random run
on the descriptor supply as well. The counts, by cause, are in Idle cycles of
the resharding mix, in runs/.

A cycle model of the mix bounds each candidate's output rate on the recorded
mixes from above (Bound of the resharding mix, in runs/). The tiles are
bounded at 29.26 to 29.48, and the ring with the grant waiting for room for
the whole block at 30.86 to 31.46. The ring as built, whose lines are written
as they free, is bounded at 32.00 on every seed, but the same model's span
that starts where the bench's does gives 30.39 to 30.70, and the bench
measures 30.43 to 31.50. Reads from any written line, in place of the last
three lines' window, together with lines released as their last reads issue,
are bounded at 32.00 and estimated at 30.67 to 31.43 on that span. They would
change how the latency is counted, and are not built.

Calibrated on the ring's replays, the model stays within 0.03 to 0.23 bytes
per cycle above the bench on the lowest slice, at the bench's own span start.
With it, reads from any written line reach 32.00 on seeds 1 and 2 and 31.10
and 31.14 on the two records of seed 3. What still idles the output there is
a block whose geometry waits behind the tracker: a descriptor that waits for
its peer's credits stops the walker for all four slices, and the late
block's descriptors and geometry follow the backlog. Reads from any written
line together with the geometry read ahead of the walk, or together with
credits taken at each slice's queue head, are bounded at 32.00 on every
record, with margins of one and seven credits a peer at the least delays.
The geometry read ahead is built as the intake's push (section Top level),
beside the reads from any written line in the slice. The testbench's random
runs (``test=random``, seeds 1 to 3) of that design measure 30.68, 31.96 and
31.72 on the lowest slice, against 28.39, 30.50 and 30.91 with the reads from
any written line alone.

Configuration ring
------------------

A packet is 8 bytes. Every node forwards each byte through one register, so a
byte takes six ``ring_clk`` cycles from ``ring_in`` to ``ring_out`` (node 0,
the four slice nodes and the top's output register). A node knows at byte 1
whether the packet is addressed to it, and it loads the packet at its eighth
byte.

A loaded packet is passed to the core side by a four-phase handshake, with a
two-flop synchronizer on the request into ``core_clk`` and one on the
acknowledge into ``ring_clk``. Counted from the ring edge ``P`` that loads the
packet:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Ring edge
     - Event
   * - ``P``
     - Request set, address and data held in ring registers
   * - ``P`` + 2 to 4 ns
     - Core side sees the request after two ``core_clk`` edges, makes the
       access and sets the acknowledge
   * - ``P+1``, ``P+2``
     - Acknowledge passes the two ring-side synchronizer flops
   * - ``P+3``
     - Request cleared, read value loaded into the read-return register
   * - ``P+3`` + 2 to 4 ns
     - Core side clears the acknowledge
   * - ``P+4`` to ``P+6``
     - Cleared acknowledge passes the synchronizer, handshake idle

The handshake takes about six ring cycles. Packets to one node start at least
eight cycles apart, so the next packet's eighth byte comes at ``P+8`` at the
earliest and finds the handshake idle, with one cycle to spare. A read value
therefore waits in the read-return register and leaves in bytes 4 to 7 of the
next read packet addressed to the node.

The core side copies the held address and data into its own registers at the
edge at which it sees the request, and drives ``reg_write`` and
``reg_read`` from those copies. A ring reset can clear the held words at any
ring edge, and the copies keep a write that has started whole.

Resets
------

Each level has a ``reset_sync`` per clock and per reset, four in all
(``core_rst_n`` and ``ring_rst_n`` into ``core_clk`` and into ``ring_clk``).
The synchronizers assert asynchronously and release after two flops. Every
other flop has a synchronous reset from the synchronized reset of its domain.
Every ready and valid output is the AND of its register and the synchronized
reset, so it falls as the reset asserts.

Minimum length
~~~~~~~~~~~~~~

Each reset must be held low for at least two ``ring_clk`` periods, 20 ns,
which is 21 ``core_clk`` periods (20 / 0.952 = 21.0). A synchronous-reset
flop is cleared at the first edge of its clock that comes a full setup time
after its synchronized reset falls. That reset falls at once with the input,
so the first edge after the fall may be too close and the second is the first
safe one. Two edges of the slower clock therefore clear all flops that the
reset reaches.

.. list-table::
   :header-rows: 1
   :widths: 16 30 27 27

   * - Reset
     - Logic cleared
     - Through
     - Edges in 20 ns
   * - ``core_rst_n``
     - ``core_clk`` logic, core side of the ring handshakes
     - ``core_rst_n`` into ``core_clk``
     - 21 (2 needed)
   * - ``core_rst_n``
     - Ring side of the handshakes
     - ``core_rst_n`` into ``ring_clk``
     - 2 (2 needed)
   * - ``ring_rst_n``
     - ``ring_clk`` logic, ring side of the handshakes
     - ``ring_rst_n`` into ``ring_clk``
     - 2 (2 needed)
   * - ``ring_rst_n``
     - Core side of the handshakes
     - ``ring_rst_n`` into ``core_clk``
     - 21 (2 needed)

The pipelines need no more than this, because each register in them has its
own synchronous reset and is cleared at the same edge. The macros are not
cleared. The ring's head, room and write line, the writer's write entry, the
block counts of the writer and the sequencer and the table's pass and complete
bits, which say what they hold, are cleared to an empty ring: the head, the
write line and the write entry to 0, the room to 64 and its flag to 1. The
bases and line counts of the entries are written at each grant before they
are read and have no reset.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

After a reset input rises, its synchronizer releases after the second edge of
its clock, or after the third when its first flop resolves late. The logic
behind it is cleared up to that edge and runs from the next one, so a ready
output can rise at the third edge at the earliest. The five ring nodes have
their own synchronizers and release up to one cycle apart, after the third
ring edge at the latest. A first byte driven by the ring master at the third
ring edge is sampled by node 0 at the fourth and by slice node ``k`` one edge
later per node, when all nodes are out of reset. A credit return driven by the
NIC at the third ``core_clk`` edge after a core reset is sampled at the fourth
in the same way.

A core reset alone clears all credit counts to 0. The NIC discards its own
credit state and grants its free space again from the third ``core_clk`` edge
after the reset. Returns before that are lost.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 48

   * - Clock
     - Frequency
     - Period
     - Use
   * - ``core_clk``
     - 1.05 GHz
     - 952 ps
     - Data path and control
   * - ``ring_clk``
     - 100 MHz, asynchronous
     - 10 ns
     - Ring transport

There is no divider, clock multiplexer or generated clock. In mode ``func``
``scan_en`` is 0. In mode ``shift`` both clocks run at 100 MHz, ``scan_en`` is
1 and every clock gate is transparent, because each ``clock_gate`` ties its
``test_enable`` to ``scan_en``.

Both clocks enter the top at the west edge of the middle band. The top's tree
balances the clock pins of the four slices, with the insertion delay that the
slice's timing view gives for them, against the top's own flops and macros.
The tree builder takes the view's largest delay, to the slice's latest
register, while the port budgets of both levels count from the mean arrival of
their registers. Each slice's ``core_clk`` pin therefore gets delay buffers of
its own: the slice's views give the mean insertion of its registers for a
range of slews at its clock pin, since a slow edge there delays the slice's
first clock buffer (297.3 ps at SS from an ideal edge, 311.8 ps from a 40 ps
one). The tree stage picks none, one or two buffers that bring the pin's
arrival plus that mean, at the pin's slew, nearest the mean arrival of the
top's own registers on the estimates, and the repair on the routed database
resizes or removes them on the extracted parasitics, since the estimates of
the top's tree were about 40 ps slow. The slices' registers then stand 14.1 ps
before to 1.2 ps after the top's mean in flat timing (run 15, First full pass
in Runs), where run 14, balanced from an ideal edge, had them 2 to 27 ps
after it. The skew at the port registers
is measured flat across both levels.

Both trees are built with RVT buffers, a skew limit of 25 ps and a slew aim
of 50 ps at the registers at SS. The slice's ``core_clk`` tree has a latency
of 318 ps at SS and 173 ps at FF to the mean register, with 26 ps of skew
(run 12).

Apart from the reset synchronizers, every crossing between the clocks is a
ring node handshake. The request and
acknowledge pass two-flop synchronizers, and the held words are sampled only
after the request has passed its synchronizer. The paths of the held words
are bounded by ``set_max_delay`` of one ``core_clk`` period with
``-ignore_clock_latency``, because the synchronizer delays the request by at
least that much after the words settle.

Scan
~~~~

Each level has five chains, one per ``scan_in`` bit. Bits 3 to 0 are
``core_clk`` chains and bit 4 is the ``ring_clk`` chain, so no chain crosses
a clock. A slice splits its ``core_clk`` flops evenly over its four chains.
Each top chain contains the top's flops of its clock and passes through the
same chain of ``u_slice0`` to ``u_slice3`` in order. The reset synchronizers
use flops with an asynchronous reset, which ASAP7 has in no scan flop, and
stay out of the chains, and so does the first stage of each two-flop
synchronizer, so that it feeds its second stage alone. The chains are
stitched by location after global placement. A clock's flops are cut by x
into equal shares, one a chain, and each share is walked up and down in an
even number of columns, so that every chain starts and ends on the south
edge, where the slice's scan pins lie. A slice's ``core_clk`` chains hold
2,374 or 2,375 flops each and its ``ring_clk`` chain 108 (run 12).

A link between flops on two clock leaves shares only part of their clock
path, so at the fast corner its skew after the CRPR credit leaves it short of
hold, while a link under one leaf meets hold with about 25 ps to spare. The
slice's chains are therefore stitched again once its clock tree is built,
ahead of the hold repair. The shares by x stay as they are, with a leaf's
flops kept together, and each share is walked leaf by leaf in columns about
one leaf wide, so that a chain still starts and ends on the south edge. The
flops fed from the ``scan_in`` ports get the input ports' 20 ps hold margin
(Runs, Scan chains by clock leaf).

Timing budgets
--------------

Stage budget
~~~~~~~~~~~~

At the slow corner (SS, 0.63 V, 100 C) with 5% OCV a stage between two scan
flops has

::

   period                                   952 ps
   setup uncertainty                        -30
   flop clock to output, derated           -110
   flop setup                               -40
   leaf clock variation                     -10
   derated delay left                       762 ps, about 760
   logic at the 5% derate         762 / 1.05 = 725 ps

The macros have a typical view only and are derated by 10%, so the 218 ps
clock to output counts as 240 ps and the 50 ps setup as 55 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Launch (ps)
     - Capture (ps)
     - Logic (ps)
   * - Flop to flop
     - 110
     - 40
     - 725
   * - Bank read to read rotator register
     - 240
     - 40
     - 602
   * - Flop to bank write, hold buffers included
     - 110
     - 55
     - 711

The walker's compare-and-select loop, the credit tracker's read, compare and
write-back, and the packer's chunk shifter are expected to come nearest these
figures.

Port budgets
~~~~~~~~~~~~

A budget is the outside world's share of a path at 1.05 GHz. It applies in
both directions of its interface, so a ready output has the budget of its
data. What is left of the 922 ps belongs to the level. The activation and flit
paths cross the top through a port buffer and 3.51 um of wire, which is given
25 ps, and the slice's budget is the top's budget plus those 25 ps.

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 16 14 14

   * - Interface
     - Outside the top (ps)
     - Top's share (ps)
     - Outside the slice (ps)
     - Inside the slice (ps)
     - Source
   * - Activations
     - 380
     - 25
     - 380 + 25 = 405
     - 517
     - Port
   * - Flits
     - 480
     - 25
     - 480 + 25 = 505
     - 417
     - Port
   * - Command
     - 430
     - 492
     - none
     - none
     - Port
   * - Credit return (input)
     - 500
     - 422
     - none
     - none
     - Port
   * - Descriptors
     - none
     - 500
     - 500
     - 422
     - Top
   * - Tile geometry
     - none
     - 500
     - 500
     - 422
     - Top
   * - Ring
     - 4,000
     - 5,970
     - 4,000
     - 5,970
     - Port

In mode ``shift`` all ports have 4 ns outside each level. Inputs are driven by
``BUFx2_ASAP7_75t_R``. Outputs see 4 fF, and flit outputs 8 fF because the NIC
lies across a channel.

Placed timing
~~~~~~~~~~~~~

Both levels were placed at the slow corner with ideal clocks and timed on the
placement estimate, which takes every wire at the mean resistance and
capacitance of all layers, and on global routes, whose layers are known.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Setup at SS
     - Slice (run 4)
     - Top (run 10)
   * - Worst slack, placement estimate (ps)
     - +43.1
     - +21.9
   * - Worst slack, global routes (ps)
     - +45.6
     - +5.0
   * - Total negative slack (ps)
     - 0
     - 0

At the top the worst path on global routes is the walker's compare-and-select
loop, and on the placement estimate the descriptor ready of ``u_slice0`` into
the fill count of its descriptor queue. The macros have a typical view only,
and the top is timed with the slice's timing view from placement, so the top's
figures are estimates. The routed figures of both levels are in First full
pass, in Runs.

Floorplan
---------

Utilization is the standard-cell area, with taps, tree and repair buffers and
without fill, over the core area less the macros.

Slice outline
~~~~~~~~~~~~~

The slice is sized for 46% utilization at an aspect of about 2:1, long west to
east. With the cell area ``A`` (every flop counted as a scan flop), the growth
``G`` for scan stitching, the clock tree and repair, and the macro area ``M``:

::

   core area  C = (1 + G) * A / 0.46 + M
   width      W = sqrt(2 * C),  height  H = C / W

``G`` is 20%. The flops are swapped for scan flops after the floorplan, so
``A`` is taken from the synthesized netlist as ``A = S + F * (s - a)``, where
``S`` is its cell area, ``F`` the number of its flops that have a scan twin,
``a`` their mean area and ``s`` the area of the scan flop (``SDFHx1``,
0.3645 um2). ``W`` is rounded up to the site grid and ``H`` up to an even
number of rows. The floorplan script derives the outline in this way from
every synthesis.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Plan (estimate)
     - Measured
   * - Cells after synthesis
     - 25,000
     - 32,256
   * - Flops
     - 2,600
     - 9,617
   * - Clock gates
     - not counted
     - 74
   * - Cell area after synthesis ``S`` (um2)
     - not counted
     - 5,428
   * - Cell area with scan flops ``A`` (um2)
     - 3,176
     - 6,127
   * - Macro area ``M`` (um2)
     - 1,873
     - 1,873
   * - Core area ``C`` (um2)
     - 10,158
     - 17,857
   * - Outline ``W`` x ``H`` (um)
     - 142 x 71
     - 189.000 x 94.500
   * - Cells routed, without taps and fill
     - not counted
     - 44,998 and 2,744 taps
   * - Routed cell area, taps included (um2)
     - 3,811
     - 7,275
   * - Utilization
     - 46.4%
     - 45.5%

The measured figures are those of run 12 of Runs, the first synthesis with the
early reads. The first synthesis (run 1) gave 32,280 cells and an outline of
188.4 x 94.5 um, as Slice outline from the first synthesis records, and runs 3
to 10 gave 188.838 x 94.500 um. Of the 9,617 flops, the 8 of the reset
synchronizers have no scan twin and are left out of ``F``:

::

   A = S + F x (s - a)                      =  6,127 um2  (F = 9,609)
   C = 1.2 x 6,127 / 0.46 + 1,873           = 17,857 um2
   W = sqrt(2 x 17,857) = 188.98 um         -> 189.000 um (3,500 sites)
   H = 17,857 / 188.98  =  94.49 um         ->  94.500 um (350 rows)
   core area  189.000 x 94.500              = 17,861 um2

The clock tree, scan stitching and the repairs raised the cell area by 18.7%
over ``A``, taps included, within the 20% growth, and the routed slice stands
at 45.5%. This is the outline with which RTL freeze was declared.

The slice is larger than planned because of its flops. The plan estimated
2,600, and two fixes of the design review added registers that the estimate
did not hold: the packer's buffer of 8 flits, which lets the read side run
ahead of the output (DR-12), and the reorder register of 8 rows x 3 chunks for
the narrow reads (DR-01). Flops are 30% of the cells and, as scan flops, 57% of
the cell area. The counts by module below are those of run 4; the early reads
of run 12 added 43 flops in the sequencer and the descriptor intake.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Module
     - Flops
     - Largest register
   * - Packer
     - 4,290
     - 8 flits of 8 chunks, 4,096 flops
   * - Reorder
     - 2,210
     - 8 rows x 3 chunks, 1,536 flops
   * - Read rotator
     - 571
     - 8 chunks, 512 flops
   * - Output stage
     - 550
     - Skid register, two entries of 273 bits
   * - Sequencer
     - 539
     -
   * - Input stage
     - 517
     - Skid register, two entries of 257 bits
   * - Others
     - 897
     - Descriptor and tile intake, ring node, writer, registers, reset
       synchronizers
   * - Slice
     - 9,574
     -

Slice placement
~~~~~~~~~~~~~~~

The eight macros sit flush with the north edge in four facing pairs. In each
pair the west macro is mirrored about its vertical axis (MY), so both pin
edges face a 12 um channel between them, and the pairs abut back to back. The
macro row is ``4 x (8.36 + 12 + 8.36) = 114.9 um`` long and centred, which
leaves 37.0 um on either side. A channel
holds only its pair's write multiplexers, the hold buffers at the macro inputs
(about 50 ps each at every corner) and the write-mask ties.

The write stage and the write rotator take the west third, and the read
rotator register, the packer and the output stage the east third. The
sequencer and the ring node sit in the south centre below the macros. The
macros block M1 to M4, and M5 is vertical, so only M6 runs west to east over
them. The 256-bit write bus crosses the macros on M6 and drops into the
channels. Read data and addresses leave the channels southwards on M3 and M5
and run east below the macros on M2, M4 and M6.

The global routes of the placed slice (run 4) have no overflow. The tightest
spot, at 120% of what detailed routing can fill, lies over the macro row where
the second and third bank pairs abut, and 3.9% of the slice is above 100%.

Top outline
~~~~~~~~~~~

The four slices are stacked north to south between port strips on the west and
east edges, which hold the port buffers. ``u_slice2`` and ``u_slice3`` are
flipped (MX), so all four slices have their south edges towards the middle
band. The channels between ``u_slice0`` and ``u_slice1`` and between
``u_slice2`` and ``u_slice3`` have no rows and hold no cells. Wires to
``u_slice0`` and ``u_slice3``, and from the north edge to the middle band,
cross the nearer slice on M7, which is vertical.

The port strips, north strip, channels and middle band are planned at 5, 5, 8
and 60 um. The port strips were widened from 3.5 um and the band from 45 um
for routing (First full pass, in Runs). The floorplan rounds them up to the
site grid (0.054 um) across the die and to the row grid (0.27 um) along it,
which gives the sizes below (runs 12 and 13 of Runs).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Region, north to south
     - Height (um)
     - Contents
   * - North strip
     - 5.13
     - Ring output register
   * - ``u_slice0``
     - 94.50
     - Slice, south edge down
   * - Channel
     - 8.10
     - Wires only
   * - ``u_slice1``
     - 94.50
     - Slice, south edge down
   * - Middle band
     - 60.21
     - Five ``fakeregfile_128x64`` in a row on the centre line, all
       unmirrored with their pins on the west edge, command buffer,
       intake, walker, credit tracker, tile FIFOs, top ring node
   * - ``u_slice2``
     - 94.50
     - Slice flipped (MX), south edge up
   * - Channel
     - 8.10
     - Wires only
   * - ``u_slice3``
     - 94.50
     - Slice flipped (MX), south edge up

The die is ``5.022 + 189.000 + 5.022 = 199.044 um`` wide and
``5.13 + 4 x 94.50 + 2 x 8.10 + 60.21 = 459.54 um`` tall. The slices are
placed on the placement grid, which moves each by up to 0.05 um from these
lines, so the channels measure 8.08 and 8.12 um in the layout.

The command pins take the east end of the north edge. Their port buffers stand
at the north end of the east port strip, the only row space on their way down,
and the command buffer sits at the east end of the middle band beside the
intake. The buffer is not placed in the north strip, because the intake's
extent check reads its head entry through the buffer's select in the same
cycle. In the north strip that path would cross two slices (Command port and the top's long
wires). The ring output register is held in the north strip beside its pins,
because the placer would otherwise pull it towards the ring node of
``u_slice3``. The ring and scan port buffers stand at the north end of the west
port strip.

The routed top (run 15) has 32,996 cells and 8,163 taps, 4,441 um2 with the
taps, and its utilization as defined above is 23.8%, because the core less
the blocks takes in the channels and port strips as well. The floorplan check
holds the slice to 46% and the top to 50%.

Pins
~~~~

Each group of pins is spread evenly over its stretch of edge, bus bits in
order. West and east pins are on M4 and north and south pins on M5. Stretches
are measured along the edge from its south or west end, on the outlines of
runs 4 and 10 of Runs. The slice's west and east edges are 94.5 um long and
its south edge 188.838 um.

.. list-table::
   :header-rows: 1
   :widths: 10 42 10 22 16

   * - Edge
     - Slice ports
     - Pins
     - Stretch (um)
     - Pitch (um)
   * - West
     - ``act_in_*`` (256 + 3)
     - 259
     - 1.0 to 93.5
     - 0.357
   * - East
     - ``flit_*`` (256 + 7 + 7 + 1 + 2 + 2)
     - 275
     - 1.0 to 93.5
     - 0.336
   * - South
     - Descriptors
     - 66
     - 37.8 to 90.4
     - 0.80
   * - South
     - Clocks and resets
     - 4
     - 91.4 to 97.4
     - 1.5
   * - South
     - Tile geometry 26, ring 18, scan 11
     - 55
     - 98.4 to 151.1
     - 0.96
   * - North
     - None
     - 0
     -
     -

The top's north edge is 195.858 um long. Its activation and flit pins lie level
with their slice pins across the port strip, so they repeat the slice's
stretches beside each slice, and the credit return, clock and reset pins are
spread over the middle band less 2 um at either end.

.. list-table::
   :header-rows: 1
   :widths: 10 42 10 22 16

   * - Edge
     - Top ports
     - Pins
     - Stretch (um)
     - Pitch (um)
   * - North
     - Ring
     - 18
     - 9.8 to 49.0
     - 2.18
   * - North
     - Scan
     - 11
     - 58.8 to 88.1
     - 2.67
   * - North
     - Command
     - 67
     - 107.7 to 190.0
     - 1.23
   * - East
     - ``flitN_*`` beside each slice, 4 x 275
     - 1,100
     - 4 x 92.5
     - 0.336
   * - East
     - Credit return, at the middle band
     - 12
     - 41.1
     - 3.42
   * - West
     - ``act_inN_*`` beside each slice, 4 x 259
     - 1,036
     - 4 x 92.5
     - 0.357
   * - West
     - Clocks and resets, at the middle band
     - 4
     - 41.1
     - 10.3
   * - South
     - None
     - 0
     -
     -

The slice has 659 pins and the top 2,248. The densest edge is the flit edge,
with one pin every 0.336 um, which is seven M4 tracks (48 nm pitch). The
activation pins fall on every seventh or eighth M4 track.

Power grid
~~~~~~~~~~

The slice grid has rails on M1 and M2 and straps on M5 and M6. The M5 straps
also reach the macros' M4 supply pins, and the slice's supply pins are its M6
straps. The top uses the same grid in its own regions and adds M7 straps over
the whole die, which reach the slices' M6 pins. The top's supply pins are its
M7 straps.

The M5 straps of the slice stand at 2.7 um, half the top's pitch. The banks'
halos cut every strap that touches them, so at the core's pitch a channel
between two banks kept one VDD strap, and its rows drew their current up to
5 um along the M1 and M2 rails. Leaf clock buffers at the far end of such a
row gave 1.35% of drop in run 16 against the slice's 1%.

Static IR drop is limited to 3% of the supply per rail in total. The drops of
the two levels add, so 1% is given to the slice and 2% to the top, which
carries the current of all four slices. The macros are taken as 1.5 mW per
``fakeregfile_64x64`` and 2 mW per ``fakeregfile_128x64``, which is 12 mW per
slice and 10 mW at the top.

Sizing
------

``NUM_PEERS`` sets the depth of the credit table, with 9 flops per peer (the
8-bit count and the decoded select of a credit return). Any value from 32 to
128 is accepted, and port widths do not depend on it. It was set from the
top's first synthesis. It stays at 64 when the top's cells fit the middle band
and the north strip at the planned growth, and is lowered otherwise, not below
32.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``NUM_PEERS``
     - Top cells after synthesis
     - Top flops
   * - 64
     - 17,035
     - 3,879
   * - 32
     - 15,886
     - 3,591

The count at 64 is that of run 10 of Runs. The count at 32 comes from a
synthesis of the same RTL with only ``NUM_PEERS`` changed, which was not placed
and is not listed in Runs. At 64 the top's count is nearest the planned 17,000,
and its placed cells filled 34% of its rows in run 10, so
``NUM_PEERS`` stays at 64.

After synthesis the top has its planned size, and the total is off the planned
117,000 cells through the slices alone (``4 x 32,269 + 17,035 = 146,111``).
Placement adds buffers, inverters and tie cells, 4,761 in each slice and 8,966
at the top, which gives the 174,000 placed cells of the first table.

At most 35% of the cells of each level are SLVT. Flops and clock buffers are
RVT, and LVT and SLVT cells are used on critical logic. The placed slice has
2.9% SLVT cells (run 4) and the placed top 9.3% (run 10); routed, the slice
has 1.7% and the top 11.3% (run 15).

Provisions for the ECOs
-----------------------

Two changes are made later on the routed databases, with outline, pins,
macros, grid and clock tree frozen and at most 300 cells added or moved per
level. Each adds one configuration bit, reset to 0, that enables it.

* The credit threshold at the top issues a descriptor only when its peer's
  count is at least its flit count plus 2. The base design keeps slack and
  free sites around the tracker's compare.
* The flit merge in the slice lets a sub-block that ends on a partial flit
  continue into the next one when the next descriptor is already in the slice
  for the same peer and its block is complete. Otherwise the flit is padded as
  before. Only the packer's flush control changes, because its data path
  already starts data at any chunk offset. A merged flit releases the credits
  of the flits it saves, and it is closed and padded once it carries 3
  credits, the most that ``credits`` holds. Section Flit merge describes it.

Flit merge
~~~~~~~~~~

The slice's ECO revision adds ``CONTROL.flit_merge`` at address ``0x0003`` of
the slice node. The rule seen at the flit port is given in Interface of the
activation resharder, section Flit merge. With the bit at 0 no merge is
decided and every saved credit count stays 0, so the slice's ports behave as
those of the base revision cycle for cycle.

Where a sub-block's data starts is decided by the sequencer's flit position,
the chunk of the packer's eight rows that the next group fills. When the
sub-block's last group is done, the base revision rounds the position up to
the next row. A merge keeps the position after the sub-block's last chunk, so
the next sub-block's first group fills the same row from that chunk on, and
its row reservation (``need``) already counts only the rows it opens. The same
decision clears the end mark of every operation of the last group, reads and
flush alike, and the reorder passes that mark to the packer with the group's
last chunk, so the packer does not close the row. A row is then closed by its
eighth chunk or by the end mark of a later sub-block. The packer's data path
and row state are unchanged, and ``bytes`` follows from the row's last written
chunk as before.

Every sub-block ends with a group, since a segment read is planned as a group
that one read takes. The rows of the last group are reserved at its first
read, so the decision is taken there and held in a register for the group's
later reads and its flush. The next sub-block is the first one planned after
the last group: the group in the plan register, or else the descriptor in the
walk, or else the descriptor at the output of the descriptor intake. It must
be a read (not the release of a dropped last descriptor), have the peer of the
last group, ``drop`` at 0, and its block resident and complete in its entry.
The walk skips a dropped descriptor that is not the last of its block without
planning anything, so it keeps one bit from that skip to the next group it
plans, and the plan register carries the bit. A set bit forbids the merge,
because the dropped descriptor lies between the two sub-blocks.

For the credits the sequencer keeps the chunk at which the current sub-block
started (``s``, 0 unless it was merged) and one bit that says whether the
open row already carries a second credit. A read that opens a row clears the
bit. A sub-block saves a flit when ``s > 0`` and its last chunk lies at
``e >= s`` of its last row. A sub-block that finds the bit set has opened no
row since it began inside that row, so it saves a flit and brings the row to
3 credits, and the bit alone therefore forbids the merge. The first read of
the last group carries the row's saved credits (0 to 2) through the op and
lane registers. At its issue the sequencer forms the row of the last chunk
from the read's position and ``need``, and writes a count other than 0 into a
table of two bits for each packer row. A second pointer follows the packer's
output row by ``row_free``, clears each row's entry as the row is freed, and
registers the entry of the row being sent, which the packer adds to the 1 of
``credits`` on the second beat. A row's entry is written at least four edges
before the row can close, since the data takes that long from issue to the
packer, and the register follows the table one edge later.
