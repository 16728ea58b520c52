Bound of the resharding mix
===========================

The resharding mix at the end of the random runs misses the output rate of
32 bytes per cycle (Specification of the activation resharder, section Target
not met: the resharding mix). A cycle model of the mix, ``model/mix_bound.sv``,
gives an upper bound on each slice's output rate for the design and for
candidate changes, so that a change which cannot reach 32 is known before it
is built. The design is the ring of 64 lines shared by four resident blocks,
whose lines are written as they free (A+C4 below). Run at the bench's own span
start with the delays of the ring's trace, the model bounds the design's
lowest slice 0.03 to 0.23 bytes per cycle above the bench on the four records
of the mix, and no slice falls under the bench. Reads from any written line
(C1) on top of the ring raise the bound to 32.00 on seeds 1 and 2, but only
to 31.10 and 31.14 on the two records of seed 3, and lines released as they
are read (C2) add nothing with or without C1. The sections from Records and
credits to Lines written as they free give the figures of the model before
the ring was built, each with the commit of its run.

Model
-----

The model reads a record of the mix, one box a line in command order
(``box <slice> <order> <x> <wx> <y> <wy> <z> <wz>``, order 0 for rows and 1
for columns, after a first comment line). It cuts each box into sub-blocks
with the walk of the reference model, with the cut grid and strides of the
mix, and takes each flit's chunks from the reference model's read order. It
then places every event at the earliest edge that the rules below allow, one
cycle at a time:

* The walker and tracker issue at most one descriptor a cycle, in box order
  for all four slices. Where credits are taken at queue entry, a descriptor
  issues only when its peer holds at least its flit count, and the walker
  waits for it.
* Each slice accepts one beat a cycle, the beats of a block back to back, and
  takes a block's first beat once its geometry can have arrived and the
  buffer has room for it.
* A read waits for its descriptor, for the lines it needs, for the early
  reads' window and, for the block's last read, for the whole block. Reads
  stay in order, and a read that opens flit ``k`` waits until flit ``k-8`` has
  left the packer's eight rows through the two-entry output buffer.
* Each slice sends one flit beat a cycle. A flit's credit comes back to its
  peer the cycle after its second beat.

The candidates differ in the buffer and in where credits are taken:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Candidate
     - Rule in the model
   * - Tiles (release 1.1)
     - Two tiles. A block binds a tile of 32 lines however small, and block
       ``N+2`` is written two edges after block ``N``'s last read. Credits are
       taken as the descriptor enters the queue.
   * - A, ring of lines
     - 64 lines a bank. A block takes ``ceil(chunks/8)`` lines, and is written
       once the lines of the resident blocks and its own fit in 64 and fewer
       than ``R`` blocks are resident. A block leaves two edges after its
       last read, in block order.
   * - B, credits at the head
     - The walker fills the descriptor queues without credits, up to their
       depth. Each slice's head takes its credits in order when its peer has
       them, with at most 12 granted descriptors between the head and the
       sequencer. The row "B, one grant" lets one slice a cycle take credits,
       in turn, as attempt 3 did (commit 1837a6f).
   * - A+B
     - Both.
   * - C1, reads from any written line
     - A read waits two edges after the beat that completes its last line,
       from the block's first line on, with no window of the last three
       lines. The releasing read still waits for the whole block
       (``+any_line``).
   * - C2, lines released in order
     - The lines of the oldest resident block are released in line order,
       each once every read of it and of the lines before it has issued,
       and the rest at the releasing read. The room then grows during the
       block's reads. With the two tiles block ``N+2`` is written once the
       lines that it needs in block ``N``'s tile are free
       (``+progressive``).
   * - C3, geometry read ahead
     - A block's geometry waits only for a free entry of the slice's tile
       FIFO of four, not for the walker's descriptors (``+early_geometry``).
   * - C4, lines written as they free
     - The writer admits a block once its geometry is in and fewer than
       ``R`` blocks are resident, without room for the whole block. It
       takes the block's lines in ring order, and the first beat of each
       line waits until the line 64 before it in the ring is released, so
       the activation port pauses within a block (``+line_write``, with the
       ring only).
   * - Larger ring (what-if)
     - The ring of A with 80, 96 or 128 lines (``+ring_lines=N``), which the
       eight 64-word macros cannot hold.

Every delay of the model is at most the design's. The table gives each one
in ``core_clk`` edges, the stages it is counted from, and the least value
that a trace of the bench found over the mix of seeds 1 to 3 (a probe of the
bench that is not kept).

.. list-table::
   :header-rows: 1
   :widths: 40 12 30 18

   * - Delay
     - Model
     - Counted from
     - Least in the trace
   * - Tracker issue to the descriptor's first flit beat (design)
     - 17
     - Queue macro, port register, slice intake, sequencer stages, read
       pipeline
     - 25
   * - Port register grant to the read (B)
     - 10
     - Slice intake and sequencer stages
     - not traced
   * - Accepted beat to the first flit beat that needs its line
     - 7
     - Bank write, issue, read, rotator, packer, output buffer, less one for
       a flit's first beat
     - 9
   * - Second beat of flit ``k-9`` to the last read of block ``N``, plus two
       to the first beat of block ``N+2``
     - 5
     - Output buffer, row release, free row count, release and admission
       registers
     - 5
   * - Tracker issue of the descriptor five before a box's first to the box's
       first beat
     - 1
     - The walker's four descriptors in flight and the geometry's path
     - 6
   * - Credit return after a flit's second beat
     - 2
     - NIC's return register, credit port register, the head's count
     - 3
   * - Walker load of a box to the load of the next
     - 2
     - Command register, refilled at the edge after a load
     - 2
   * - Walker advance to tracker issue, at most four descriptors in flight
     - 3
     - Walker stages 1 and 2, tracker entry
     - 3

With ``+traced`` the model takes the least delays of the trace instead: 20
edges from tracker issue to the read (25 to the first flit beat), 4 from the
beat that completes a line to the read (9 to the first flit beat) and 6 from
the geometry lead's issue to the first beat. The ring's trace later gave 13
edges from tracker issue to the read (18 to the first flit beat) and a credit
return of 3 (section The ring against the bench). The trace gives only the sum
from a written line to the flit beat, and the two extra edges are placed
ahead of the read, so they also hold back each release. The table runs every
candidate at both sets of delays.

The read window follows Early reads: a block's reads wait until at most six
of its beats remain to be written, each read waits two edges after the beat
that completes its last line, and the read that releases the buffer waits for
the whole block. The descriptor queues hold 130 descriptors (the macro, its
output word and the port register), and the slice's intake and sequencer 12
more, counted until a descriptor's first read.

The model leaves out, in the design's favour: pauses of the command stream,
the tile FIFOs and the slice's geometry queue of four, the NIC's one credit
return a cycle, the sequencer's one read a cycle, narrow groups and flushes,
and the credits' limit of 255. The walker's bubble after a box of one
sub-block was left out as well until the ring's calibration. The mix drops no sub-block, and a dropped one stops the model.

Each slice's rate is taken over the bench's span (Interface of the
activation resharder, section Measured rates): from the first flit beat of
its second block to that of its last, 24 blocks a slice. A difference of two
earliest edges is no bound by itself, because the design can start the span
later than the model and still end it at the same edge. Where the bench's
own span start is given (``+span=``, each slice's edge after the mix's first
tracker issue), each slice is run with its second block's first flit beat
held back to that edge, and this is how ``make mix-bound`` runs. Without it
the model runs each slice with that beat held back by 1 to 256 edges, and
the bound is the highest rate over all these runs. On release 1.1 the bench
started the span 3 to 8 edges after the model's own earliest edge on every
slice and seed.

For the design and A every descriptor issues in a fixed order, so an earlier
event in the model never delays another, and the figure is an upper bound
under the delays above. For B the heads of the four slices compete for a
peer's credits, and a head that takes them earlier can make another slice
wait, so for B the figure rests on the check against attempt 3 below.

Records and credits
-------------------

The records were written by a copy of the testbench with a record and trace
probe, not kept, built in Verilator as the bench figures check builds it,
from the RTL and bench of commit b8b6d3c, with ``+test=random`` and seeds 1,
2 and 3. Its ``MEASURE`` lines for the mix give the bench's known lowest
rates, 29.06 and 28.43 on seeds 1 and 2, and 28.93 on seed 3. The figures
below come from ``make mix-bound`` at commit 3302ea2 on these records. The draws of the mix
follow the design's cycles, so attempt 3's copy, built from commit 1837a6f in
the same way, drew the same mix on seed 1 and other mixes on seeds 2 and 3.
The testbench's own mix recorder (``+mix_record``, with the records of seeds
1 to 3 kept in ``tests/cases`` by commit fd1671a, which is not yet on this
branch) writes the same 96 box lines on each seed as the probe, compared line
by line. Only the first comment line differs. The C4 rows were run on the
recorder's records, and every row run before them gave the probe's figures
again.

The mix starts with each peer's count at what the random run's last core
reset granted: 40 on seeds 1 and 3 and 33 on seed 2 for the design, and 40
on all three seeds for attempt 3. The mix's own NIC setting (120 a peer)
grants nothing, because the counts are granted only at a core reset, and the
NIC's credit returns in the mix take no pause.

Calibration on release 1.1
--------------------------

The bench prints only the lowest slice, so each slice's rate was read from
the probe, which prints the bench's own output rate for each slice. The
bound is at or above the bench on every slice, 0.30 to 1.33 bytes per cycle
above it. The runs with a later span raise a slice's figure by up to 0.75
here (seed 1, slice 1, from 29.41), and by 1.84 on attempt 3's seed 2 mix
(the design's slice 0, from 27.76), so the earliest pass alone would not be
a safe bound.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Seed
     - Slice 0, bench / bound
     - Slice 1
     - Slice 2
     - Slice 3
   * - 1
     - 29.06 / 29.78
     - 29.15 / 30.16
     - 29.51 / 29.98
     - 30.12 / 30.57
   * - 2
     - 30.96 / 31.26
     - 29.61 / 30.03
     - 28.43 / 29.76
     - 29.27 / 29.64
   * - 3
     - 29.42 / 29.80
     - 29.78 / 30.30
     - 29.67 / 30.24
     - 28.93 / 29.54

Lowest slice, bench against bound: 29.06 / 29.78, 28.43 / 29.64 and
28.93 / 29.54. B is checked in the same way against attempt 3, whose RTL
takes credits at the port registers one slice a cycle, on that attempt's own
records with 40 credits a peer:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Seed
     - Slice 0, bench / bound
     - Slice 1
     - Slice 2
     - Slice 3
   * - 1
     - 29.30 / 29.78
     - 29.15 / 30.16
     - 29.51 / 29.98
     - 30.12 / 30.57
   * - 2
     - 28.94 / 29.60
     - 30.23 / 30.58
     - 29.28 / 30.16
     - 31.25 / 31.44
   * - 3
     - 29.50 / 30.43
     - 29.89 / 30.37
     - 29.29 / 29.99
     - 29.80 / 30.08

Bounds
------

Lowest slice's bound, in bytes per cycle:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Candidate
     - Seed 1
     - Seed 2
     - Seed 3
   * - Design
     - 29.78
     - 29.64
     - 29.54
   * - A, R = 2
     - 29.78
     - 29.64
     - 29.54
   * - A, R = 3
     - 31.59
     - 31.13
     - 31.04
   * - A, R = 4
     - 31.59
     - 31.31
     - 31.04
   * - A, R = 8
     - 31.59
     - 31.31
     - 31.04
   * - B
     - 29.78
     - 29.64
     - 29.54
   * - B, one grant
     - 29.78
     - 29.64
     - 29.54
   * - A+B, R = 3
     - 31.59
     - 31.13
     - 31.04
   * - A+B, R = 4
     - 31.59
     - 31.31
     - 31.04
   * - A+B, R = 8
     - 31.59
     - 31.31
     - 31.04

Each slice's bound (slices 0 to 3):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Candidate
     - Seed 1
     - Seed 2
     - Seed 3
   * - Design, A R = 2, B
     - 29.78 30.16 29.98 30.57
     - 31.26 30.03 29.76 29.64
     - 29.80 30.30 30.24 29.54
   * - A, R = 3
     - 31.68 32.00 31.59 31.93
     - 31.80 31.13 31.34 31.24
     - 31.10 31.74 31.61 31.04
   * - A, R = 4 or 8
     - 32.00 32.00 31.59 31.93
     - 31.80 31.31 31.34 31.53
     - 31.10 31.74 31.77 31.04
   * - A+B, R = 3
     - 31.68 32.00 31.59 31.93
     - 31.80 31.13 31.34 31.24
     - 31.10 31.74 31.61 31.04
   * - A+B, R = 4 or 8
     - 32.00 32.00 31.59 31.93
     - 31.80 31.31 31.34 31.53
     - 31.10 31.74 31.77 31.04

B, with one grant a cycle or a grant for each slice, gives the design's
figures on every slice. A with ``R = 2`` is the design, since two blocks of
at most 32 lines always fit in 64.

No candidate reaches 32 on every seed, so none does with margin. The best is
A, with or without B, at 31.59, 31.31 and 31.04. Its bound stops rising at
``R = 4`` on all three seeds, while ``R = 3`` leaves seed 2 at 31.13. The
mix's blocks take 20 to 21 lines on average (3 to 32), so 64 lines hold two
or three of them in most places of the mix and four in about one place in
ten, and a fifth fits almost never (2 of 288 places). An entry beyond four
therefore stays unused.

What holds the bound was read from the model's causes (``+causes``) on its
earliest pass, at commit 3302ea2. The model now prints them on the pass that
sets each slice's bound. In the design nearly every idle output edge of the model
waits for the early reads' window of a block whose writer waited for a tile,
26 to 98 edges a slice. The walker waited for credits on 390 to 448 cycles,
yet no output edge waited for a descriptor, because the slice still had
queued descriptors. With A the writers still wait for room in the 512 chunks
(15 to 125 edges a slice), and the window idles the output for up to 56
edges. The walker, held for credits, also delays the geometry of some blocks
(19 to 94 edges on five slices), and two slices wait 8 and 13 edges for a
descriptor. Where the model also lets a read take any written
line, without the window (``+any_line``, a rule that no candidate has), A
with ``R = 4`` bounds at 32.00, 32.00 and 31.17, and the design at 30.97,
31.40 and 30.38.

Attempt 3 measured 28.94 against the design's 28.43 on seed 2 (section
Target not met: the resharding mix), but its mix on that seed is another mix
with 40 credits a peer against 33. On seed 1, with the same mix, the bench
gave 29.15 for both, and the model gives B no gain on any slice.

Bounds with C1 to C3
--------------------

Each bound below comes from ``make mix-bound`` at commit 837f0ff on the
probe's records, at the model's least delays and at the traced ones
(``+traced``), except the C4 rows (section Lines written as they free). A
candidate reaches 32 with margin only where the lowest slice of every seed
is at 32.00 at the traced delays too. Of the rows without C4 none does, and
every row with C4 does.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Candidate
     - Seed 1, least
     - Seed 2, least
     - Seed 3, least
     - Seed 1, traced
     - Seed 2, traced
     - Seed 3, traced
   * - Design
     - 29.78
     - 29.64
     - 29.54
     - 29.48
     - 29.36
     - 29.26
   * - B, with one grant or four
     - 29.78
     - 29.64
     - 29.54
     - 29.48
     - 29.36
     - 29.26
   * - A, R = 4 or 8
     - 31.59
     - 31.31
     - 31.04
     - 31.46
     - 31.10
     - 30.86
   * - A+B, R = 4 or 8
     - 31.59
     - 31.31
     - 31.04
     - 31.46
     - 31.10
     - 30.86
   * - C1
     - 30.97
     - 31.40
     - 30.38
     - 30.84
     - 31.27
     - 30.26
   * - C2
     - 30.00
     - 29.64
     - 29.59
     - 29.75
     - 29.36
     - 29.32
   * - C3
     - 29.78
     - 29.64
     - 29.54
     - 29.48
     - 29.36
     - 29.26
   * - C1+C2
     - 31.03
     - 31.40
     - 30.38
     - 30.97
     - 31.27
     - 30.26
   * - A+C1, R = 4 or 8
     - 32.00
     - 32.00
     - 31.17
     - 32.00
     - 32.00
     - 31.04
   * - A+C2, R = 4 or 8
     - 32.00
     - 31.75
     - 31.42
     - 31.97
     - 31.68
     - 31.29
   * - A+C3, R = 4 or 8
     - 31.59
     - 31.31
     - 31.04
     - 31.46
     - 31.10
     - 30.86
   * - A+C1+C2, R = 4 or 8
     - 32.00
     - 32.00
     - 31.48
     - 32.00
     - 32.00
     - 31.35
   * - A+C1+C2+C3, R = 4 or 8
     - 32.00
     - 32.00
     - 31.48
     - 32.00
     - 32.00
     - 31.35
   * - A+B+C1+C2, R = 4 or 8
     - 32.00
     - 32.00
     - 31.48
     - 32.00
     - 32.00
     - 31.35
   * - A, 80 lines, R = 4 or 8
     - 32.00
     - 31.80
     - 32.00
     - 32.00
     - 31.74
     - 32.00
   * - A+C1+C2, 80 lines, R = 4
     - 32.00
     - 32.00
     - 32.00
     - 32.00
     - 32.00
     - 32.00
   * - A, 96 or 128 lines, R = 4 or 8
     - 32.00
     - 32.00
     - 32.00
     - 32.00
     - 32.00
     - 32.00
   * - A+C4, R = 4 or 8
     - 32.00
     - 32.00
     - 32.00
     - 32.00
     - 32.00
     - 32.00
   * - A+C1+C4, R = 4 or 8
     - 32.00
     - 32.00
     - 32.00
     - 32.00
     - 32.00
     - 32.00
   * - A+C2+C4, R = 4 or 8
     - 32.00
     - 32.00
     - 32.00
     - 32.00
     - 32.00
     - 32.00
   * - A+C1+C2+C4, R = 4 or 8
     - 32.00
     - 32.00
     - 32.00
     - 32.00
     - 32.00
     - 32.00

C3 combined with C1 or C2 gives the same figures as without it, on every
row. ``R = 8`` gives the figures of ``R = 4`` on every row with the ring. The
traced delays take 0.03 to 0.30 off a bound below 32.

Without C4 the best combination within the macros is A+C1+C2, with or
without B or C3,
at 31.48 on seed 3 (31.35 at the traced delays). Its lowest slice there is
slice 3, and every other slice of every seed is at 32.00 at both delays. The
ring of A needs 96 lines for 32.00 on every seed at both delays, and 80 lines
suffice together with C1 and C2.

Idle edges of A+C1+C2
~~~~~~~~~~~~~~~~~~~~~

With ``+causes`` the model gives each idle output edge inside the span a
reason, on the pass that sets the slice's bound. An edge whose read waited
for its descriptor, or for the lines of a block whose writer waited for its
geometry, counts as credit when the walker was held for credits on at least
half of the edges before the late issue, and as descriptor otherwise. A
writer that waited for the buffer counts as room, and a wait for the early
reads' window as window. A block that followed its predecessor at once takes
the reason of the last block before it that waited, and input is left where
none did.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Seed
     - A+C1+C2, least
     - A+C1+C2, traced
     - A+B+C1+C2, least and traced
   * - 1
     - none
     - none
     - none
   * - 2
     - none
     - none
     - none
   * - 3
     - slice 3: descriptor 16
     - slice 3: descriptor 19, room 1
     - slice 3: room 16 and 20

On seed 3 slice 3 the output waits for the lines of one block whose writer
waited for its geometry (19 edges at the least delays), while the walker
issued other slices' descriptors. Credits at the head (B) or the geometry
read ahead (C3) let that writer start earlier, and the same edges then wait
for room in the 64 lines, so the bound does not move. The walker was held for
credits on 346 cycles of its earliest pass, yet no idle edge counts as credit. The
window is gone with C1, and no slice waits for it.

Lines written as they free (C4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The C4 rows come from ``make mix-bound`` at commit f367b8a, with
``MIX_RECORDS`` set to the records of the testbench's own mix recorder
(section Records and credits). Every other row
of the table was the same in that run as at commit 837f0ff. With C4, A reaches
32.00 on every slice of every seed at both delays, alone and with C1, C2 or
both, and ``R = 8`` gives the figures of ``R = 4``. A+C4 therefore reaches 32
with margin within the 64 lines of the macros.

The figures are the highest over the span's later starts, and the pass that
sets each bound has no idle output edge inside the span on any slice, seed or
delay (``+causes``, R = 4, for A+C4 and A+C1+C2+C4). The earliest span alone
gives less, and the sweep needed a later start than the bench's 3 to 8 edges:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Candidate, traced delays
     - Seed 1
     - Seed 2
     - Seed 3
     - Latest start used
   * - A+C4, R = 4
     - 30.70
     - 30.39
     - 30.52
     - 66 edges (seed 1, slice 0)
   * - A+C1+C2+C4, R = 4
     - 31.40
     - 31.43
     - 30.67
     - 42 edges (seed 3, slice 3)

The figure in each seed's column is the lowest slice on the earliest span.
At the least delays A+C4 gives 31.34, 30.61 and 30.74 there, and A+C1+C2+C4
31.40, 31.66 and 30.83. The idle edges of these earliest passes were not
given reasons.

C4 keeps the macros as they are, since a line is still written as two beats
at one address of the eight banks. In the ring of A the writer grants a
block when the room holds its line count, and subtracts that count at the
grant. With C4 the grant waits only for a free entry of the resident-block
table, the room is counted down by one at each line's first beat, and the
writer takes a line's first beat only while the room is not zero. The
base and head registers of the ring keep their meaning, because the lines
are still taken in ring order. The slice gains no register over A. The
register of the room after the oldest block's release is no longer needed
at the grant and can go (7 flops), and a registered flag that the room is
not zero replaces the comparison of the block's beats with the room. With
C2 the room rises by each line released instead of by the block's lines.

At the activation port only the admission changes. The port opens for a
block's first beat once the block holds a grant, as before, and that grant
no longer waits for room, so it comes earlier. Within the block the writer
stops taking beats at a line without room. The input stage's two-entry
buffer then fills and ``act_in_tready`` falls, as the valid and ready
handshake of Interface of the activation resharder allows, and the two
beats that it holds are written at once when the line frees. The testbench
marks a block as paused only when its own stream stops, not when the slice
holds ready low. A block paused by the slice inside its last three lines can
therefore send its first flit before its last beat and be timed against an
edge that is not yet set, so C4 needs the testbench to mark such blocks as
paused as well. Under C1 the latency must be counted as the next section
gives.

C1 and the latency figure
~~~~~~~~~~~~~~~~~~~~~~~~~

C1 can be built with the macros as they are. The writer passes its count of
whole lines from the block's first line on rather than from its last three,
and the check at issue stays as Early reads gives it, since the count of a
block's lines only grows. The window exists only so that a block that
streams loads its first flit after the edge that accepts its last beat.

The latency of Interface of the activation resharder, section Measured
rates, is counted as Specification of the activation resharder, section
Pipeline and latency, counts it: from the edge that accepts the block's last
beat to the edge that loads its first flit beat. Under C1 a block of ``B``
beats whose first flit needs only its first line loads that beat 7 edges
after beat 1 (9 in the trace), which is ``9 - B`` edges from its last beat,
so the figure goes negative for every block of more than 9 beats and the
limit of 8 no longer tests the pipeline. The testbench times only blocks
that streamed without a pause, from the block's last beat, and a first flit
that leaves before that beat is timed against an edge that is not yet set.
C1 therefore needs the latency counted from the beat that completes the last
line that the first flit needs, with a limit of 7 edges on that count, in
both documents and in the testbench.

C2 needs a release count of lines in the writer, raised as the reads of the
oldest block pass each line, so the sequencer must mark, for each read, the
lines of the block that no later read touches. It keeps the macros, and its
logic was not estimated. C3 needs the walker to read a box's geometry from
the command queue ahead of its walk, through the queue's one read port in
cycles that the walk leaves free. It keeps the slice's macros too, and the
model gives it no gain, so it was not taken further.

The ring against the bench
--------------------------

The ring with lines written as they free is now the design's RTL, so the
model was checked against it on the same boxes. The bench with the idle-cycle
probe (``make mix-probe``, Idle cycles of the resharding mix, section The
probe) replayed the three records of release 1.1 and the ring's own
seed-3 record (``tests/cases/mix_seed3_ring.txt``, written by the recorder
in the ring's random run of seed 3) with ``+test=mix_replay``, on the RTL and
bench of commit ab5096f. A replay starts from a core reset that grants 40
credits a peer, so ``make mix-bound`` now starts every record at 40. Each
slice's rate is the probe's beats over its span:

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 14 14 24

   * - Record
     - Slice 0
     - Slice 1
     - Slice 2
     - Slice 3
     - ``MEASURE``, lowest slice
   * - Seed 1
     - 30.54
     - 32.00
     - 32.00
     - 32.00
     - 30.54
   * - Seed 2
     - 32.00
     - 31.50
     - 31.87
     - 31.63
     - 31.50
   * - Seed 3
     - 32.00
     - 31.57
     - 32.00
     - 30.43
     - 30.43
   * - Seed 3, the ring's
     - 32.00
     - 28.52
     - 32.00
     - 32.00
     - 28.52

A copy of the same bench with an event trace, not kept, gave the same
``MEASURE`` lines and probe tables. It logs at each edge of the mix the
tracker's issues, the beats that the port accepts and the writer writes, the
writer's grants, the sequencer's reads and releases and the flit beats, and
each block's first flit beat. Its time starts at the tracker's first issue,
which is the model's edge 0. The span of each slice starts at the first flit
beat of its second block, at these edges:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Record
     - Slice 0
     - Slice 1
     - Slice 2
     - Slice 3
   * - Seed 1
     - 72
     - 136
     - 107
     - 92
   * - Seed 2
     - 134
     - 97
     - 130
     - 122
   * - Seed 3
     - 113
     - 87
     - 133
     - 98
   * - Seed 3, the ring's
     - 125
     - 74
     - 129
     - 137

The model's 32.00 for A+C4 came from spans that start up to 180 edges after
its own earliest (the ring's record, slice 1), while the bench starts them
at most 6 edges after it. At the bench's own start the model gives 0.12 to 0.37
above the bench's lowest slice (commit c108053, which runs the model before
the changes below at the bench's span).

Put side by side with the trace, the model's events followed the bench's by
a fixed offset on each slice until a descriptor issued later in the bench,
and the bench's descriptors issued up to 17 edges after the model's. Three
delays of the design were missing or too long, and a fourth was found in
the RTL:

* The walker was not modelled. A box is loaded into the walker at least two
  edges after the box before it, because the command register refills only
  at the edge after a load, and the walker runs at most four descriptors
  ahead of the tracker's head, each reaching the head three edges after the
  walker advances. After a box of one sub-block the next box's first
  descriptor therefore issues two edges after it, unless the walker was
  already held. The trace shows that bubble after 3 of the 4 such boxes
  that the model issued back to back (seeds 1 and 3). The fourth (the
  ring's record) has none, and the model with the walker gives it none
  either.
* The credit return was 1 edge, so a flit's credits served an issue two
  edges after the flit's second beat. The design needs three, through the
  NIC's return register, the credit port register and the head's count, so
  the least delays now take a return of 2. The traced delays take 3, the
  most at which no descriptor of the four replays issues later in the model
  than in the bench. With 4, 48 descriptors of seed 1 and 88 of the ring's
  record issue one edge later than in the bench.
* The traced path from tracker issue to the first flit beat was 25 edges,
  the least of release 1.1's trace. On the ring a descriptor of seed 3 (the
  first of slice 3's block 12) sent its first flit beat 18 edges after its
  issue, two edges before the model's flit, so the traced path is now 18
  edges (13 to the read).
* The writer flags a block complete with its last beat, an edge ahead of
  the count of whole lines that early reads check, so the read that
  releases the block can issue an edge sooner after that beat than a read
  after a line. The model now takes one edge less there. No figure of the
  four records moved.

The model with these delays is at commit e8268da. Event by event, no
descriptor issue, written beat, release or flit of the model falls after the
bench's on any slice of the four replays, and the model pins each span at
the edge of the bench's first flit beat. Per slice, in bytes per cycle, the
old bound being the highest over later starts at commit ab5096f with 40
credits a peer, and both bounds at the bench's span start at the traced
delays:

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 18 18 18

   * - Record
     - Slice
     - Bench
     - Old bound, any start
     - Old bound, bench's start
     - New bound, bench's start
   * - Seed 1
     - 0
     - 30.54
     - 32.00
     - 30.77
     - 30.61
   * - Seed 1
     - 1 to 3
     - 32.00
     - 32.00
     - 32.00
     - 32.00
   * - Seed 2
     - 0
     - 32.00
     - 32.00
     - 32.00
     - 32.00
   * - Seed 2
     - 1
     - 31.50
     - 32.00
     - 31.72
     - 31.62
   * - Seed 2
     - 2
     - 31.87
     - 32.00
     - 31.90
     - 31.87
   * - Seed 2
     - 3
     - 31.63
     - 32.00
     - 31.97
     - 31.86
   * - Seed 3
     - 0, 2
     - 32.00
     - 32.00
     - 32.00
     - 32.00
   * - Seed 3
     - 1
     - 31.57
     - 32.00
     - 31.63
     - 31.60
   * - Seed 3
     - 3
     - 30.43
     - 32.00
     - 30.55
     - 30.46
   * - Seed 3, the ring's
     - 0, 2, 3
     - 32.00
     - 32.00
     - 32.00
     - 32.00
   * - Seed 3, the ring's
     - 1
     - 28.52
     - 32.00
     - 28.89
     - 28.75

The lowest slice's bound is now 0.07, 0.12, 0.03 and 0.23 above the bench,
and the largest gap of any slice is 0.23 (seed 2, slice 3, and the ring's
record, slice 1). At the least delays the design bounds at 31.37, 31.94,
30.92 and 29.38. ``make
mix-bound`` checks the design's row at both sets of delays against the
bench's rates of the table above, and the tiles of release 1.1 are no longer
checked, since their span starts differ.

What remains between the model and the bench lies in the descriptor supply.
The bench's descriptors still issue 0 to 13 edges after the model's, where
they wait for credits that come back later in the bench, because its other
slices' flits leave later than the model's and the NIC returns one peer's
credits a cycle. Two more delays were compared. The bench writes a beat
that waited for its line two edges after the releasing read on all 66 such
pauses, as the model does. A block whose geometry came late is granted five
edges after its geometry lead's issue, and its first beat is accepted at the
sixth and written at the seventh, where the traced delay writes it at the
sixth, an edge early. The first block of each slice starts 1 to 6 edges
later in the bench than in the model, because its geometry passes the tile
FIFO and the grant, and it lies ahead of every span.

Candidates on the ring
----------------------

Each figure below comes from ``make mix-bound`` at commit e8268da, at the
bench's span start of the design. Lowest slice, in bytes per cycle:

.. list-table::
   :header-rows: 1
   :widths: 28 9 9 9 9 9 9 9 9

   * - Candidate, R = 4 or 8
     - Seed 1, least
     - Seed 2, least
     - Seed 3, least
     - Ring's seed 3, least
     - Seed 1, traced
     - Seed 2, traced
     - Seed 3, traced
     - Ring's seed 3, traced
   * - A+C4 (the design)
     - 31.37
     - 31.94
     - 30.92
     - 29.38
     - 30.61
     - 31.62
     - 30.46
     - 28.75
   * - A+C1+C4
     - 32.00
     - 32.00
     - 31.51
     - 31.74
     - 32.00
     - 32.00
     - 31.10
     - 31.14
   * - A+C2+C4
     - 31.37
     - 31.94
     - 30.92
     - 29.38
     - 30.61
     - 31.62
     - 30.46
     - 28.75
   * - A+C1+C2+C4
     - 32.00
     - 32.00
     - 31.51
     - 31.74
     - 32.00
     - 32.00
     - 31.10
     - 31.14

At the traced delays every slice of A+C1+C4 is at 32.00 but slice 3 of seed
3 (31.10) and slice 1 of the ring's record (31.14). No candidate reaches
32.00 on the lowest slice of every record, at either set of delays. C2
changes no figure, with or without C1. ``R = 8`` gives the figures of ``R =
4`` on every row.

C1 lets a block's reads start before its last three lines are written, so
its own earliest span starts 1 to 44 edges before the design's in the bench.
The C1 rows are pinned at the design's start and are therefore the higher
figure, since a later start with the same end gives a higher rate. At their
own earliest span A+C1+C4 gives 31.40, 31.77, 30.61 and 30.65 on the lowest
slice at the traced delays.

What holds the best candidate, A+C1+C4 (A+C1+C2+C4 gives the same), was read
from the model's causes (``+causes``, traced delays, the pass that sets each
bound):

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Record
     - Idle output edges in the span
     - Writer of the slice
   * - Seed 3, slice 3
     - 28: 26 for the lines of a block being written, 2 for a descriptor.
       By reason, descriptor 26 and credit 2
     - Waits 69 edges for its geometry and 8 for lines
   * - Ring's seed 3, slice 1
     - 27, all for the lines of a block being written. By reason, credit 22
       and descriptor 5
     - Waits 110 edges for its geometry and 12 for lines

No other slice of any record has an idle output edge inside its span. On
both records the output waits for a block whose geometry came late, because
the walker issued other slices' descriptors or waited for credits ahead of
the geometry lead of that block (348 and 386 cycles held for credits in the
whole pass). A read from any written line no longer waits for the early
reads' window, so it then waits for the lines themselves, which the port
brings at one beat a cycle after the geometry is in. The design itself
idles mostly for the early reads' window, behind writers that waited for
their geometry: 41 idle edges on seed 1 slice 0 (its writer waited 122 edges
for its geometry), 12 on seed 2 slice 1 (36), 49 on seed 3 slice 3 (33 for
the window and 16 for a descriptor held for credits, 85) and 110 on the
ring's record slice 1 (162).

Command
-------

::

   make mix-bound MIX_RECORDS=DIR

runs the model once a record on ``DIR/mix_seedN.txt`` for seeds 1, 2, 3 and
``3_ring`` (``tests/cases`` by default) with the credits, the span starts
and the bench's rates of each record, and writes
``build/mix_bound/seedN.txt``. The simulator's command line is in
``tools/``. A single candidate is run with ``+candidate=tiles``, ``ring``,
``head`` or ``ring_head``, with ``+resident=R``, ``+one_grant``,
``+any_line``, ``+progressive``, ``+early_geometry``, ``+line_write``,
``+ring_lines=N``, ``+span=`` and ``+traced``. ``+line_write`` with a
candidate that has no ring stops the run, as it did for
``+candidate=tiles`` ("tiles line_write: lines written as they free need the
ring"), and so does a ``+span=`` without four edges ("+span takes one edge
for each slice: 72,136"). With
``+measured=`` one rate or one for each slice, a figure of the design (the
ring with ``R = 4`` and ``+line_write``) under the bench stops the run with
an error. The design is checked at both sets of delays. Given 30.70 for
slice 0 of seed 1, above only its traced bound, the target failed at commit
e8268da with "ring R=4 line_write traced: slice 0's bound 30.61 is under the
measured 30.70", and 29.00 for slice 1 of the ring's record failed with
"slice 1's bound 28.75 is under the measured 29.00". Before the ring was
built the check held the tiles of release 1.1 to that release's rates, and
failed in the same way on 30.50 for slice 0 of seed 1 ("design: slice 0's
bound 29.78 is under the measured 30.50"). A record that is missing or holds
a line that is not a box fails the run as well. With the span starts given,
the four records take about three seconds, one thread each. Without them
every slice is swept over 256 later starts, which takes about three and a
half minutes a record (seed 1, where the design's traced row gives 32.00 on
every slice again).

Not checked
-----------

* Each slice's bench rate comes from the probe, not from a ``MEASURE`` line,
  which gives only the lowest slice.
* The span starts of ``make mix-bound`` and the event-by-event comparison
  come from a copy of the bench with an event trace, which is not kept. The
  bench itself does not print a span's start edge.
* The model is held to the replays of the records, which start from a core
  reset with 40 credits a peer. The ring's random run of seed 3 (26.96 on
  slice 1), whose mix starts with the credits left by the run before it, is
  not bounded.
* The traced credit return of 3 edges and the descriptor path of 18 edges
  rest on the four replays. A fifth record could need less.
* The delays of B were counted in the RTL and not traced. The upper bound
  for B rests on the check against attempt 3.
* Without ``+span=`` the span's start is swept up to 256 edges later than
  the model's own, and the figures of the sections before The ring against
  the bench were made that way.
* A and A+B would also need a geometry queue of ``R`` entries in the slice,
  which the model leaves out.
* How the two extra edges after a written line split between the read and
  the flit was not traced. The ring's trace shows that no release of the
  model falls after the bench's, but not where the edges lie.
* The NIC's one credit return a cycle and the first block's geometry path
  are not modelled.
* The least delays were not compared with the trace event by event.
* The candidates' rows at the bench's span start assume that a built
  candidate starts its span no later than the design does. The C1 rows
  start 1 to 44 edges after their own earliest.
* The rows of the tiles of release 1.1 at the ring's span starts are not
  held to any bench figure.
* C4 is the design's RTL and measured. C1, C2 and C3 were not written in the
  RTL and not measured in the bench.
