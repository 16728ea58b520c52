Design review of the activation resharder
=========================================

The plan was checked against the requirements by working concrete cases
through it, and every fault below was shown with its failing case. The fixes
are part of Specification of the activation resharder. A second check of the
fixed plan found R2-1 to R2-6, a review of the signed-off base found
R3-1 to R3-3, and a review of the reads across planes, before their RTL,
found R4-1 to R4-9. A review of the ring buffer that replaces the slice's
two tiles (Specification of the activation resharder, sections Banks and
Resident blocks), also before its RTL, found R5-1 to R5-6. A second review of the
ring, once each line came to be written as it frees with ``R = 4``, found
R5-7 to R5-12 and withdrew R5-4, and R5-5's late grant is now one that a full
table holds back. A review of credits taken at the descriptor queues' port
registers, a candidate after release 1.2, found R6-1 to R6-6. The candidate
was not adopted (Specification of the activation resharder, Target not met:
the resharding mix), so R6-2 to R6-6 were fixed on it (commits 7a159c0 and
7913db4) and are left with it. R6-1 holds for the design as it is. Where a run of Runs
covers a case, the last column names it. Every testbench run named there for
DR-01 to R4-9 passes on the RTL in the bench check of both levels. The
``ring_buffer`` run expects ``R = 4`` with each line written as it frees,
and it passes on the ring's RTL in the bench check of both levels. The cases
``queue_lead``, ``late_grant``, ``admission`` and ``one_beat_lines`` that
R5-2, R5-5, R5-6 and R5-8 name are not written, the bench holds neither of
the assertions that R5-8 and R5-12 name, and ``release_and_grant`` checks
the lines a release returns through the ring's room. DR-12 was traced after the first RTL missed its
figure, and section DR-12 traced gives the cause and the fix. The routed
layouts of both levels are signed off from run 15 on. The runs of the flit
merge revision are named in its rows where they exist.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 31 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A 64 B wide block of 32 rows, cut into 16 B column shards and read in
       row order, puts rows ``r`` and ``r+1`` of a 2-chunk sub-block into one
       bank. One row is read per cycle (16 B per cycle) and the first flit
       comes at cycle 10.
     - Serious
     - Narrow sub-blocks are read several rows (or columns) at a time in bank
       classes, with a reorder register ahead of the packer.
     - ``narrow``: 8, 16 and 24 B wide shards in row order and 1 to 3 row
       shards in column order, on aligned and offset cut grids, bytes per
       cycle and latency
   * - DR-02
     - Rotating by a fixed 64 B tile row puts column 0 of a block of 8 rows
       of 256 B into banks 0 and 4 only (16 B per cycle), and a 512 B pitch
       puts a whole column into one bank.
     - Serious
     - The rotation follows the block's own rows. The top sends each block's
       geometry on the tile port ahead of its first beat.
     - ``column``: whole blocks in column order at four row pitches
   * - DR-03
     - A reset asserted shortly before an edge at which a beat is accepted
       lets the sender retire the beat while the receiving register clears.
       On the command stream the next two beats then form a short command.
     - Serious
     - Every ready and valid output is ANDed with the asynchronously asserted
       synchronized reset, so it falls as the reset asserts.
     - ``reset``: core reset asserted just ahead of an edge that moves a beat
       on each activation and flit port of the four slices, ring reset in
       mid-traffic; the scoreboard checks for lost or extra beats
   * - DR-04
     - With the core side in reset, two writes to one ring node arrive. The
       first request is never acknowledged, the second overwrites the held
       words, and after the reset one packet's address is written with the
       other's data. The handshake also outlasts a 5-byte packet.
     - Serious
     - Packets are 8 bytes. A node loads a packet only with its handshake
       idle and its core side out of reset, and otherwise drops it and sets
       its overrun flag.
     - ``ring``: packets to one node at the minimum spacing, and packets
       during a long core reset, checking the flag and the registers
   * - DR-05
     - A command byte sent at the first edge after the ring reset is lost in
       node 0, whose synchronizer still holds it in reset, and a later node
       takes the node byte as the command.
     - Serious
     - The ring master sends nothing before the third ring edge after the
       reset. Specification of the activation resharder, section Resets, derives
       it.
     - ``ring``: an access at exactly the third ring edge after a ring
       reset, alone and with a core reset; ``reset_min``
   * - DR-06
     - In the flit merge revision, four 16 B sub-blocks to one peer merge
       into one flit that must release 4 credits, but ``credits`` holds 3.
       One credit is lost each time until the peer's count drains and the
       walker stalls.
     - Serious
     - A merged flit is closed and padded once it carries 3 credits.
     - Testbench of the flit merge revision, credits returned against credits
       taken per peer (planned)
   * - DR-07
     - The first slice outline (142 x 71 um) gives 36.5% utilization at
       0.1 um2 a cell and 20% growth, and its 2,600 scan flops would leave the
       other cells 0.069 um2 each.
     - Serious
     - The outline is derived from the cell area at 46% utilization, with
       the average cell at 0.127 um2 and 20 to 40% growth, and derived again
       from the first synthesis's cell area and flop count.
     - Run 1 (Slice outline from the first synthesis), and the floorplan
       check of the placed slice (``tests/check_floorplan.tcl``), 40.8%
       against 46% in run 4
   * - DR-08
     - Channels of 6 um with read registers, write multiplexers, hold buffers
       and mask ties are 76% full, and registers in the channel add a ninth
       latency stage.
     - Serious
     - Channels are 12 um and hold only write multiplexers, hold buffers and
       ties. The read rotator register in the east third captures the macro
       outputs directly.
     - Congestion of the placed slice in run 4: global routes without
       overflow, the tightest spot at 120% over the macro row. Latency of 7
       cycles in ``workload`` and at most 8 in ``narrow``
   * - DR-09
     - Buses were routed over the macros on M5 and M6, but M5 is vertical and
       M6 has about 375 free tracks over a 28 um macro, too few for the
       512-bit read bus.
     - Serious
     - Only the write bus crosses the macros, on M6. Read data and addresses
       leave the channels southwards and run east below the macros.
     - Global routes of the placed slice in run 4, no overflow, the tightest
       spot at 120% over the macro row. Detailed routing without violations
       and the sign-off's routing, DRC and LVS checks at both levels in run 15
   * - DR-10
     - The stage budget took 800 ps of logic, but a scan flop's clock to
       output is about 110 ps at SS, and the typical-only macros need a
       derate.
     - Minor
     - 725 ps of logic per stage, macro clock to output counted as 240 ps.
     - Placed timing at SS with ideal clocks, +45.6 ps on the slice's global
       routes (run 4) and +5.0 ps on the top's (run 10). Routed and extracted
       timing at sign-off in run 15: setup +41.2 ps in the slice and +5.1 ps
       at the top
   * - DR-11
     - Peers accept merged flits only from their next stepping, and a merge
       that waits for a tile that has not arrived can hold a partial flit
       without bound.
     - Minor
     - Each ECO revision has an enable bit, reset to 0. A merge happens only
       when the next descriptor for the same peer is in the slice and its
       tile is complete.
     - Base side: ``narrow`` sends partial sub-blocks for one peer back to
       back and checks that each is padded. The flit merge revision's runs
       with merging off and on and with a late tile (planned)
   * - DR-12
     - Reads at the output rate release a tile one to two cycles after the
       writer needs it, so the input loses a cycle or two every 64 beats
       (about 31.5 B per cycle).
     - Minor
     - The read side runs ahead of the output at up to 64 B per cycle and a
       tile is released when its last chunk has been read. A sub-block's
       reads start in the block's last three lines once its own lines are
       written (early reads).
     - ``workload``: 32.00 B per cycle on every slice, latency 2 cycles.
       ``column``: whole blocks read at 4 chunks per read stay at 31.51
   * - R2-1
     - The rule ``bank = (r + c) mod 8`` writes chunks 9 and 10 of one beat
       into bank 1 when rows are packed 10 chunks long, and 21 rows of 12
       chunks put 33 chunks into banks 3 and 4 of a 32-word tile.
     - Serious
     - ``bank(n) = (n + rot(r)) mod 8`` with ``rot(r) = floor(r*g/8) mod g``
       and ``g = gcd(L, 8)``, at address ``32*tile + floor(n/8)``.
     - ``column``: rows of 10 and 12 chunks that straddle beats, and blocks
       of 21 rows of 12 chunks in both orders; the data check of every run
   * - R2-2
     - A core reset alone clears the top's credit counts while the NIC keeps
       its own, so the two disagree for good.
     - Serious
     - Counts reset to 0. The NIC discards its credit state on a core reset
       and grants all free space again from the third ``core_clk`` edge
       after it. Returns before that are lost.
     - ``reset``: core reset with credits outstanding, the NIC model
       granting its space again from the third edge; ``credits``
   * - R2-3
     - A cut on the middle axis of a 3-D box read in a flattened column order
       puts one column's rows of different planes into one read, which then
       carries 8 B per cycle.
     - Serious
     - Column order is defined per plane.
     - ``column``: a box of 8 planes of 8 rows of 4 chunks, cut after every
       row, in column order
   * - R2-4
     - A narrow sub-block whose first beat needs two reads passes the reorder
       register and reaches the output register at edge 9.
     - Serious
     - The first packer stage takes the newest read straight from the read
       rotator register, which gives edge 8.
     - ``narrow``: 2- and 3-chunk rows in both orders, latency of each tile
   * - R2-5
     - Bytes and credits were not tied to one beat of a flit, so a NIC could
       count them twice.
     - Minor
     - ``last`` marks the second beat, and ``bytes`` and ``credits`` are
       carried on it only, 0 on the first.
     - Every run: the NIC model takes ``bytes`` and ``credits`` from the
       second beat and checks 0 on the first; ``backpressure`` stalls between
       the two beats
   * - R2-6
     - A ring read cannot return data in its own packet, because the value
       comes back through the handshake after the packet has passed.
     - Serious
     - The node keeps the value and returns it in the next read packet to
       it. The value is 0 after either reset.
     - ``ring``: first reads return 0, each read returns the previous one's
       value, a read to another node in between; ``reset_min``;
       ``backpressure``: a ``FLITS`` read returns the count at its access
       while flits leave before the read-return register loads
   * - R3-1
     - In the output stage ``flit_ready`` enabled all 546 data flops of the
       skid buffer, and each valid input the data flops of its buffer, against
       the plan's rule that a ready input drives only a few flops. It bound
       the top in run 15 (setup +5.1 ps on ``flit3_ready``, hold +9.8 ps on
       ``flit0_ready``, three hold buffers on the slice's path).
     - Serious
     - Every port buffer has two entries. A free write slot loads its input
       on every edge, and the output is the head entry through a registered
       select, so ready and valid reach only the handshake state (6 flops
       from ``flit_ready``, 9 from ``act_in_tvalid``, 5 from ``cmd_tvalid``).
     - A miter of the old and the new buffer, proved by induction outside the
       project; every bench run. Run 16: ``flit3_ready`` setup +19.9 ps, hold
       of every port path at least +10 ps
   * - R3-2
     - The specification's known limits were misses of its own targets, and
       the latency and throughput goals read only the workload run, whose
       sub-blocks are all 8 chunks by 4 rows.
     - Serious
     - Every run that measures a tile or a sustained section prints its
       figure. Reads wait for their own last line, and sub-blocks as high as
       their block are read across planes. What still misses stands under
       each target in the specification and in signoff/pending.
     - ``narrow``: single-chunk planes 9 cycles, 2 x 2 x 4 sub-blocks 16.09 B
       per cycle; ``column``: 32.00 B per cycle where it measured 31.51;
       ``random``: the resharding mix at 26.15 B per cycle
   * - R3-3
     - Four mutants survived, two of them changing only timing, because no
       run checked a rate that the interface states.
     - Minor
     - Interface of the activation resharder states the command acceptance
       rate, how far a slice's commands may lead its blocks and the flit pace
       of segment-read sub-blocks, and the bench checks each.
     - ``credits``: 64 commands into an empty queue and a 13-block lead;
       ``workload``: no input cycle lost. Top survivor 29 remains (README)
   * - R4-1
     - Reads across planes with the class hint in every group: a 3x3x12
       sub-block of a 3x7x12 block takes 36 operations in row order where the
       overlap test alone takes 24, because units of other classes that do not
       overlap wait for reads of their own.
     - Serious
     - The class applies only in a full group of 8 units of one plane with
       ``u`` in {2, 3}, where its proofs hold. Every other group is read by the
       overlap test alone.
     - ``narrow``: 3 x 3 x 3 sub-blocks at 32.00 B per cycle output, and
       sections of 2-chunk rows in 8x11x2 blocks and 9-column sub-blocks of 3
       rows, whose pace check fails on one extra read of a group. A class bit
       stuck at 1 (mutant survivor 28 of the slice) adds at most one read a
       group and shows at no port there. The narrow run's full groups ahead
       of a full table show it at the input (README)
   * - R4-2
     - Read literally, one class for unaligned planes also took the column
       classes from one-plane groups: an 8x2 sub-block of a 10x9 block in
       column order then takes 3 reads where 2 suffice.
     - Moderate
     - The column classes hold for every full one-plane group, aligned or not,
       because they rest only on the banks of the plane's rows.
     - ``narrow`` and ``column``: 1 to 3 row shards in column order at 32.00 B
       per cycle output
   * - R4-3
     - Counting a unit of plane ``p`` as column ``i + 2p`` repeats columns for
       ``w`` of 1, 3 and 4: a 1x3x8 sub-block of a 1x8x8 block takes 8 reads
       where 4 exist.
     - Moderate
     - Groups of several planes use the overlap test alone (with R4-1).
     - Reasoned from the rule; no run holds this shape
   * - R4-4
     - The ``h = 3`` column class did not say which ``e`` or pairing it takes,
       so the read count of a partial group was not defined.
     - Minor
     - The least ``e``, and pairs from the lowest column of each cycle. The
       RTL already did this.
     - ``narrow``: 3-row shards in column order
   * - R4-5
     - The number of flushes a group needs was left open.
     - Minor
     - At most one, with its proof in section Emission. The sequencer keeps one
       bit.
     - Every narrow group of every run; the data check of each flit
   * - R4-6
     - Early-read offsets were counted from the read's first chunk, which for
       the later reads of a group points past the group.
     - Minor
     - The offsets count from the group's first chunk.
     - ``narrow``: 1 x 1 x 16 in column order read early, latency 2 cycles;
       ``column``: blocks paused in their last lines
   * - R4-7
     - The flit merge gave a reason for its decision point that the new
       emission makes untrue.
     - Minor
     - The decision is taken at the first read of the last group because that
       group's rows are reserved there.
     - ``flit_merge`` of the ECO revision
   * - R4-8
     - The interface's pace shapes cited a table that no longer lists ``w = 1``
       with ``h`` of 4 to 7 as segment reads.
     - Minor
     - The interface names those shapes and why they still pass 4 chunks a
       read.
     - Every run: the bench's pace check of those sub-blocks
   * - R4-9
     - Unaligned planes of 4 chunks with an odd ``L`` (1x4, 1x12) lie 4 banks
       apart, so a read carries only 2 of their single-chunk planes.
     - Minor
     - Stated under section Single-chunk planes as the least favourable case.
       The first beat still needs at most 2 reads.
     - Reasoned from the rule; no run holds this shape
   * - R5-1
     - The write line is the only source of the bank write address, and the
       ring's text named neither its reset nor its behaviour on beats that
       are not written. A core reset while block 3 (20 lines at base 40) has
       10 lines written leaves it at 50, and block 0 after the reset is then
       written at lines 50 to 63 and 0 to 5 while its reads add base 0. A
       block of 3 beats at base 10 sent with 5 beats moves it from 12 to 13
       if the two extra beats step it, and the next block is written one line
       off its base.
     - Serious
     - The write line steps only with written beats, is left by the beats of
       a block dropped for its geometry and is cleared to 0 with the head. The
       write entry is cleared with the block counts (sections Write side and
       Resets).
     - ``+test=ring_buffer`` case ``reset_mid_ring``: core reset with four
       blocks resident, one across the wrap and one half written, then 12
       blocks from base 0, every flit checked. ``malformed``: dropped blocks
       and late ``tlast`` between good blocks on the ring
   * - R5-2
     - Blocks of one line stream into slice 0 while block 10's descriptors
       wait at the tracker for credits. The geometry queue of 4 entries frees
       an entry only when the descriptor intake takes the block's last
       descriptor, so it holds blocks 10 to 13, and block 14 is not granted
       with 4 table entries and 60 lines free. The text took each entry
       beyond three as one more block of lead for such a read side, and
       ``R = 8`` rests on that.
     - Moderate
     - The specification states the bound: 4 blocks past the last block whose
       last descriptor the intake has taken, and entries beyond serve only
       earlier blocks whose reads wait. ``R = 8`` stays only if a measurement
       shows more than 4 blocks resident with a gain in rate, otherwise
       ``R = 4`` (69 flops). A queue of 8 entries costs about 135 flops.
     - ``+test=ring_buffer`` case ``queue_lead``: one-line blocks with one
       peer's credits held, blocks accepted on ``act_in`` before the
       descriptors move (4 with this queue). ``random``: the mix's rate with
       ``R`` of 4 and 8
   * - R5-3
     - The area took the 108 flops at the slice's 0.71 um2 of routed area a
       flop, 77 um2 and 45.5%. The ring's logic is about twice the slice's for
       each flop: at the library's cell areas the lane adders take about
       10 um2, three 6-bit 8:1 base selects 13, the table's enables and
       decoders 11, the room's arithmetic 10, the sixth bank address bit 5
       and the remaining selects and counters 6. With run 12's growth of
       18.7% this is about 110 um2 and 45.7%, which leaves about 45 um2 below
       46% where the text left 81.
     - Moderate
     - The specification gives the estimate with the logic. The ring's RTL is
       synthesized and placed in the frozen outline (189.000 x 94.500 um)
       before it replaces the tiles, and ``R = 4`` (about 80 um2) is the
       fallback if the floorplan check fails.
     - Synthesis of the slice and the floorplan check of the placed slice
       (``tests/check_floorplan.tcl``, at most 46%) on the ring's RTL,
       against 45.0% for the tiles in run 20
   * - R5-4
     - The text registered the room after the oldest block's release but said
       only that the room follows from the head and the oldest base. Blocks
       ``k`` (8 lines at base 0) and ``k+1`` (8 lines at base 8) are resident,
       the head is 16 and the registers hold 48 and 56. At one edge ``k`` is
       released and ``k+2`` (8 lines) is granted at base 16. The second
       register must become 56, from the new head 24 to base 16, but
       ``k+2``'s entry is written only at that edge and still holds the base
       of block ``k-6``, say 20, which gives 60. After ``k+1``'s release the
       writer can grant lines 16 to 19, which ``k+2`` still holds.
     - Moderate
     - The specification gives both registers' next values: a grant takes
       its lines from both, the second staying at 64 for a lone block; a
       release moves the second, less any lines granted at that edge, into
       the first, and the second becomes the distance from the new head to
       the base of the block after the new oldest, taken from the old head
       when that block is granted at the same edge, or 64.
     - ``+test=ring_buffer`` case ``release_and_grant``: 8-line blocks paced
       so that releases and grants meet at one edge after the table has
       wrapped, every flit checked, and a bench assertion that the room is
       the lines from the head to the oldest base
   * - R5-5
     - The lane register now loads only while the pass bit of the op's entry,
       through an 8:1 select, differs from the read's. That load heads the
       back-pressure chain from issue through the op, group and plan
       registers to the walk's descriptor take, which enables several hundred
       flops in the same cycle, and issue reads the complete bit through an
       8:1 select where the tiles used 2:1. The text budgeted the adders on
       the move but not this wait.
     - Minor
     - The op register keeps a residency bit, loaded with the read and again
       at every edge at which it waits, so the load waits on a register. A
       read then enters two edges after its block's grant, which costs no
       edge, because the block's first write is at the second edge after the
       grant and its first read issues one edge later at the earliest. One
       flop more, 109 in all.
     - Placed timing of the slice at SS on the ring's RTL, against +45.0 ps
       in run 20. ``+test=ring_buffer`` case ``late_grant``: a one-beat block
       granted as the ring's oldest block is released, latency at most 8
   * - R5-6
     - Interface of the activation resharder still speaks of tiles: the slice
       takes a block's first beat only with a free tile (Tile geometry), the
       tile is released after the last descriptor (Descriptor), a block is
       one tile (Terms), the 13-command lead holds with both tiles free
       (Command stream) and a core reset clears both tiles (Resets). With the
       ring a third one-line block's first beat is taken while two blocks are
       resident, which that text forbids.
     - Minor
     - The interface states the admission on ring room and a free table
       entry, the release of the block's lines, and the lead with the ring
       empty, in the same change as the ring's RTL. The lead stays 13,
       because the writer still holds at most two grants.
     - ``+test=ring_buffer`` case ``admission``: three one-line blocks whose
       reads wait for credits, the third block's first beat taken.
       ``credits``: the 13-block lead with the ring empty
   * - R5-7
     - Latency is counted from the edge that accepts a block's last beat, and
       now up to two beats can be accepted before their line is free. Block
       ``k`` holds lines 0 to 31, block ``k+1`` line 32 (one read) and block
       ``k+2`` (64 beats) lines 33 to 63 and 0. Beats 63 and 64 of ``k+2``
       are accepted at edges ``T`` and ``T+1`` and wait in the input buffer.
       ``k``'s releasing read issues at ``T+20``, line 0 is written at
       ``T+23`` and ``T+24``, ``k+1``'s read issues at ``T+21`` and
       ``k+2``'s first early read at ``T+22``, so its first flit beat loads
       at ``T+27``. The source never paused, so the testbench times the block
       at 26 against the limit of 8. Behind the tiles the same block would
       have been taken after the release and timed at 2. Stopped at the first of its
       last three lines instead, with ``k+1`` released without reads, the
       first flit beat loads at the edge that accepts the last beat
       (figure 0). It cannot load earlier, because the stopped block is at
       least two blocks after the one it waits for.
     - Moderate
     - A block in which the writer waits for a line has no latency in the
       sense of section Pipeline and latency, like a block whose source
       pauses. The testbench marks it paused when ``act_in_tready`` is 0
       while one of its beats, or one of the two beats after its last, is
       offered, and it fails a timed block whose first flit beat loads
       before its last beat is accepted. ``late_grant`` (R5-5) is held by a
       full table, since a block no longer waits for lines at its grant.
     - ``+test=ring_buffer`` case ``paused_latency``: the case above, left
       untimed, and the same block with line 0 free, timed within 8
   * - R5-8
     - The room flag was given only as the registered condition that the
       room is above zero. Loaded from the room register, it lags one edge.
       With the room at 1, block ``b`` ends with a one-beat line at line 20
       and block ``b+1`` starts at line 21, which the oldest block still
       holds. ``b``'s last beat is written at edge ``W`` and the room falls
       to 0, but the flag loaded at ``W`` still says 1, so ``b+1``'s first
       beat is written on line 21 at ``W+1``, before that line's releasing
       read. An early ``tlast`` whose skipped lines reach the room a cycle
       late does the same. Section Banks also calls a skipped line free until
       a first beat is written on it, which never happens.
     - Moderate
     - The flag is loaded at every edge from the room's next value, after
       that edge's first beat, skipped lines and release, so it always
       equals the room's sign. A line passed at an early ``tlast`` is taken
       by its block until the block's release.
     - ``+test=ring_buffer`` case ``one_beat_lines``: blocks of 1 and 3
       beats written up to a line still held, every flit checked, and a
       bench assertion that no first beat is written on a line before its
       releasing read has issued. ``early_tlast``: 16 lines skipped with
       the room at 8, which goes to -16 and back to 16 at the oldest
       block's release
   * - R5-9
     - The register table and the area still describe ``R = 8`` without
       line counts: a table of 8 entries of 8 bits (64 flops), 4-bit block
       numbers, two room registers (14 flops), 109 flops and about 110 um2.
       The room now runs from -31 (31 lines skipped after the last free line
       was written) to 64, which a 7-bit register carried over cannot hold,
       and read as 7 bits the reset value 64 is -64, so no line is ever
       written. Resets names neither the flag nor the line counts.
     - Moderate
     - With ``R = 4``: 4 entries of 14 bits (56 flops), 3-bit block numbers
       and 2-bit write entry, an 8-bit signed room with its flag (9), 88
       flops added. From the same cell areas, with 4:1 selects, about
       77 um2 at synthesis and 90 um2 routed, 45.6% against 46%. A core
       reset sets the flag, and the line counts are written at each grant
       like the bases.
     - Synthesis of the slice and the floorplan check of the placed slice
       (``tests/check_floorplan.tcl``) on the ring's RTL, as for R5-3.
       ``reset_mid_ring`` with the writer stopped at a line that is not
       free and both buffer entries full
   * - R5-10
     - A release adds the line count of the released block's entry, but the
       text no longer says when the entry is free for the next grant. The
       table holds blocks 4 to 7, block 4 has 20 lines and block 8 (3 lines)
       waits for entry 0. If block 8's grant writes entry 0 at the edge at
       which the release register loads, as the earlier text let a release
       count for a grant in its own cycle, the room adds 3 one edge later in
       place of 20. The 17 lines are lost for good, and after two such
       losses a 32-line block alone in the ring stops at its 31st line.
     - Minor
     - A grant into the released entry is written at the edge at which the
       room adds its line count at the earliest, one edge after the release
       register, so the room reads the count before it is replaced.
     - ``+test=ring_buffer`` case ``release_and_grant`` with a full table,
       the freed entry granted at the first edge allowed, and the room
       assertion of R5-12
   * - R5-11
     - Section Throughput takes ``B`` as the beats of the lines after the
       oldest block ``N`` and states it is at least 64 when ``N`` holds 32
       lines or fewer. With ``R = 4`` only three blocks after ``N`` are
       resident, and the fourth waits for ``N``'s entry. ``N`` of 32 lines
       followed by three one-line blocks gives ``B = 6``. A column-order
       ``N`` read at 4 chunks a read issues its releasing read at ``P+60``,
       ``N+4`` is granted at ``P+61`` and its first beat taken at ``P+62``
       against ``P+7``, so 55 input cycles are lost (the tiles lost 59 at
       ``N+2``). The entry path is one edge longer than the line path.
     - Minor
     - The text gives both deadlines: ``P+B`` for a line, from the room flag
       and the bank write after the release register, which loads with the
       read, and ``P+B-1`` for a full table, from the grant in the release's
       own cycle and the first accepted beat, with ``B`` then the beats of
       the ``R-1`` blocks after ``N``. ``B`` is at least 64 only where those
       blocks fill the lines after ``N`` before the table is full.
     - ``+test=ring_buffer`` case ``table_bound``: the case above, exactly
       the 55 lost input cycles of the derived deadline. ``workload``: no
       input cycle lost with blocks of 32 lines
   * - R5-12
     - R5-4's fix describes two room registers that are gone, and its bench
       assertion, that the room is the lines from the head to the oldest
       base, fails on a correct ring. Blocks ``k`` (lines 0 to 31) and
       ``k+1`` (32 to 63) are written and ``k+2`` (32 lines) is granted at
       base 0, so the head is 32 and the assertion asks for 32 where the
       room is 0. R5-4's own case no longer arises, because a grant leaves
       the room alone and a release reads only the released block's entry.
     - Minor
     - R5-4 is withdrawn. The bench asserts at every edge that the room is
       64 plus the lines of the released blocks less the lines that the
       write line has passed, written or skipped, and that the flag is set
       exactly when the room is above zero.
     - ``+test=ring_buffer`` case ``release_and_grant`` with that
       assertion, and every ``ring_buffer`` case
   * - R6-1
     - With ``CONTROL.credit_reserve`` set, a sub-block of 256 chunks (32
       flits) to a peer that the NIC grants 32 credits waits for ever, since
       its count never reaches 34, and once its queue fills the walker
       stops for every slice. Neither document gave the credits the NIC
       must grant.
     - Major (ECO 1)
     - Interface of the activation resharder, section Credits, now asks the
       NIC for two credits more than the largest sub-block's flit count
       with the reserve on. The tracker is not changed. With release 1.2's
       tracker the same sub-block holds the walker at once.
     - Not covered. The ECO bench's reserve cases use sub-blocks of 1, 2, 5
       and 8 flits
   * - R6-2
     - Slice 0 waits for 8 credits of a peer while one-flit sub-blocks of
       slices 1 to 3 for the same peer take every credit that the NIC
       returns one at a time. Slice 0 is served only once the others run
       out, so its wait has no bound while the walker feeds them.
     - Major
     - On the candidate, a reserve register keeps the peer's credits from
       the other slices for the first waiting slice in turn that lacks them,
       until it takes its own. Release 1.2's tracker takes credits in the
       walker's order and has no such case.
     - ``+test=credits`` of the candidate, case of one-flit sub-blocks
       against a large one (commit 7913db4)
   * - R6-3
     - A slice alone with one-flit sub-blocks and ``desc_ready`` at 1 takes
       a descriptor every two cycles, because the credits are taken in the
       cycle after the descriptor reaches the port register.
     - Minor
     - None needed for the base revision, where a sub-block leaves as at
       least two flit beats. The candidate's interface gave the rate, and
       that flit-merged sub-blocks are held to it.
     - Not covered. No bench run measures the rate of merged one-flit
       sub-blocks
   * - R6-4
     - The specification said that a waiting descriptor holds back its own
       slice alone, but 134 waiting sub-blocks of one slice fill its queue
       and the tracker, and the walker then stops for every slice.
     - Minor
     - The candidate's text says that the slice's queue of 128 fills
       first.
     - ``+test=credits`` of the candidate, the 70-command case
   * - R6-5
     - Specification, section Target not met: the resharding mix, still
       called credits taken at the port register an earlier attempt that
       was not built.
     - Minor
     - The section is rewritten with the built candidates.
     - None (document)
   * - R6-6
     - The tracker report timed only the paths from the port counts and
       the credit reserve, not those from the queues' port registers or
       into the reserve register.
     - Minor
     - The tracker report of the candidate added both groups.
     - The tracker report of the candidate's trial layout

DR-12 traced
------------

The first RTL measured 31.6 B per cycle in the workload run against the 32
asked. The run was traced on slice 0 of the testbench, built as the bench
check builds it. In the measured window (blocks 4 to 36) the input stalls at
11 tile changes, two cycles each, 22 cycles in all. Every stall follows a tile
read in column order with sub-blocks 4 rows tall, so each read carries 4
chunks, exactly the output rate, and the reader gains no lead in the packer.
The tile change after block 4 shows the pattern, with cycles counted from the
start of the run:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Event
   * - 3456
     - Last beat of block 4 accepted, tile 0
   * - 3457
     - Tile 0 complete
   * - 3458 to 3521
     - 64 reads of tile 0, one per cycle, none held back
   * - 3520
     - Last beat of block 5 accepted, tile 1
   * - 3521, 3522
     - ``act_in_tvalid`` 1 and ``act_in_tready`` 0, block 6 waits for tile 0
   * - 3522
     - Tile 0 released and bound to block 6
   * - 3523
     - First beat of block 6 accepted

The reads of a tile could not start before the tile was complete, and the
writer takes a block's first beat two edges after the tile's last read, so 64
reads of 4 chunks end two cycles after the writer needs the tile. This is
the cause that was suspected before the trace. Nothing else stalled the input
in the window: the sequencer always held a read, and every block's geometry was in
the slice before its first beat was due.

The fix lets the reads of a tile start before it is complete (Specification
of the activation resharder, section Early reads). Once the writer is in a
block's last three lines, a read may issue when the last line of its
sub-block has been written. The read that releases the tile still waits for
the whole block, because the block's last sub-block holds its last line.
Reads start no earlier than those last lines because a first flit that left
before its block's last beat would have no latency in the sense of the
specification. In the same run the first read of a column-order tile now
issues three edges before the block's last beat is accepted, the tile is
released three cycles before the writer needs it, and no cycle is lost in the
window.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Figure
     - Before
     - After
     - Source
   * - ``workload``, lowest slice (B per cycle)
     - 31.60
     - 32.00
     - Bench check, both levels
   * - ``workload``, latency (cycles)
     - 7
     - 2
     - Bench check, both levels
   * - ``column``, box 4x8x8 cut every row (B per cycle)
     - 31.51
     - 32.00
     - Bench check, column run
   * - ``column``, whole blocks at 512 B pitch (B per cycle)
     - 31.51
     - 31.51
     - Bench check, column run
   * - Slice cells after synthesis
     - 31,900
     - 32,264
     - Synthesis of the slice
   * - Slice flops after synthesis
     - 9,574
     - 9,617
     - Synthesis of the slice
   * - Setup slack, placement estimate (ps)
     - +43.1 (run 4)
     - +35.7
     - Placement of the slice
   * - Setup slack, global routes (ps)
     - +45.6 (run 4)
     - +39.5
     - Placement of the slice

The synthesis and placement with the change used the present flow and are
not listed in Runs. The synthesis before the change, with the same flow, gave
the 31,900 cells above, where run 4 recorded 32,269, and was not placed. The
worst placed path is now the new product of the sub-block's rows in the
descriptor intake, fed from the geometry queue's read pointer, with 742 ps of
derated logic (707 ps before the 5% derate, inside the 725 ps stage budget).
The slice outline derived from this synthesis is 189.000 x 94.500 um. Whole
blocks read as one sub-block at 4 chunks per read still lost two cycles at
each tile change, because their first sub-block needed the whole tile. Reads
that wait only for their own last line removed that loss in run 16
(Specification of the activation resharder, section Throughput).
