Idle cycles of the resharding mix
=================================

The resharding mix ends the random runs (``test=random``). It sends 24 boxes
to each slice with the cut grid and strides of the mix, the NIC holding
``flitN_ready`` at 1 and returning every credit. In release 1.1 its lowest
slice sends 29.06 B per cycle in seed 1 and 28.43 in seed 2, against 32
(Specification of the activation resharder, section Target not met: the
resharding mix). That section puts the descriptor supply first among the
causes. This record charges every idle output cycle of the mix to exactly one
cause, on release 1.1 and on attempt 3 (credits taken at the descriptor
queue's port register, commit 1837a6f), and adds seed 3. Every figure here
comes from the testbench built in Verilator as the bench figures check builds
it, with the same behavioural clock gate (Own checks of the activation
resharder, section Bench figures).

The probe
---------

The probe is compiled into the testbench only with ``MIX_PROBE`` defined and
is switched on with ``+probe=idle``. The sign-off's bench and the own checks
do not define it, so their runs are unchanged. For each slice it counts the
edges of the span of ``slice_output_bytes_per_cycle`` (Interface of the
activation resharder, section Measured rates) at which ``flitN_valid`` and
``flitN_ready`` are not both 1, and charges each to one cause.

A read that issues at edge ``E`` is sent as a flit beat at edge ``E + 6``: the
bank read, the read rotator register, the reorder's control register, the
merge register, the packer's row and the output buffer each take one edge.
With no backpressure, an idle edge therefore means that nothing issued six
edges earlier completed a beat. The probe reads the slice's read side and the
top at that earlier edge, and checks the causes in this order:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Name
     - Cause
   * - ``press``
     - ``flitN_valid`` is 1 at the idle edge itself (output backpressure)
   * - ``hold``
     - The slice holds no descriptor (issue register, sequencer and
       descriptor intake empty), its descriptor queue is empty, and the
       tracker's head waits for its peer's credits
   * - ``qspace``, ``own``, ``other``, ``tfifo``, ``nocmd``
     - The same empty slice and queue, and the tracker's head waits for room
       in another queue, or this slice's descriptors are still in the walker
       or the tracker, or the walker walks another slice's box, or the next
       command waits for room in its tile FIFO, or the walker has no command
   * - ``lntile``
     - The read in the issue register waits for lines still being written
       (tile bound, not complete, ``lines_ready_q`` 0), and the block's
       geometry had waited at the writer for a free tile
   * - ``lines``
     - The same, for a block whose geometry had no wait for a tile
   * - ``tile``, ``bind``
     - The read's tile is not yet bound to its block, with or without the
       writer's geometry waiting for a free tile
   * - ``flush``, ``narrow``
     - A flush, or a read of a narrow group (units of 2 or 3 chunks), issued
       and completed no beat (the packer's flush or the reorder)
   * - ``rows``, ``drop``, ``short``, ``full``
     - The read waits for free flit rows (``free_rows``), or a dropped block's
       release, a segment read of fewer than 4 chunks or one of 4 or more
       issued and completed no beat
   * - ``seqfill``, ``geom``, ``intake``, ``qread``
     - A descriptor is in the sequencer above the issue register, or in the
       descriptor intake waiting for its block's geometry or moving, or on
       its way out of the descriptor queue
   * - ``unexpl``
     - None of the above, which the sum check does not accept

The report checks, for each slice, that the beats sent in the span equal the
beats that the bench counts for the output rate, that beats and idle edges
fill the span, and that the named causes add up to the idle edges. A failed
check fails the run. ``+probe_omit=NAME`` leaves one cause out of the table,
as a bad input, and the check then fails, here with ``lntile`` left out in
seed 1:

::

   PROBE     0    991    900    91       0       0       0       0       0       0       0       0      26       0       0       0       2       0       0       0       0       0       0       0       0      63
   %Error: resharder_tb.sv:255: Assertion failed in resharder_tb.fail: cycle 37031: probe: slice 0 has 91 idle edges and 28 charged to a named cause

The lag of six edges was checked against five and seven in seeds 1 and 2 of
release 1.1. At five, 1 to 8 idle edges of a slice fall on a read of 4 chunks
or more (``full``), which cannot leave the port idle, and at seven up to 1
does. At six no edge of any run in this record does. The sum of ``lntile``
and ``lines`` of a slice moves by at most 8 edges between the three lags.

``make mix-probe`` builds the bench with the probe and the mix recorder as
the bench figures check builds it, with the check's clock gate model, and
replays the four mix records of ``tests/cases`` with ``+probe=idle``. It fails on an
error of the bench, on a probe that fails its own check and on a replay
without the probe's table or the mix's ``MEASURE`` line. Given a record whose
fifth line was cut to ``box 0 0 1 2``, it stopped with "mix replay: line 5
of .../mix_seed1.txt is no box". The random runs are
run on the same build with ``+test=random +seed=N +probe=idle``. The
simulator's command lines are in ``tools/``.

The probe's build gives the same figures as the bench without it: 29.06,
28.43 and 28.93 B per cycle of output, 106.69, 107.25 and 106.40 of port
payload in seeds 1 to 3.

Mix records
-----------

``+mix_record=FILE`` writes the boxes of the mix in the order drawn, one
``box`` line each after a first line that names the seed and the command.
The sign-off's bench writes no file, so the writer is compiled in only with
``MIX_RECORD`` defined, and the plusarg fails the run without it.
``+mix_replay=FILE`` takes the boxes from such a file and skips the draws of
their sizes and positions, and ``test=mix_replay`` runs the mix alone on
them. Without ``+mix_replay`` the mix draws as before, and seeds 1 and 2 give
their figures of release 1.1. The records of seeds 1 to 3 in tests/cases were
written by the random runs of release 1.1's bench. A replay of each, itself
recorded, wrote the same box lines, and gave the same figures of the lowest
slice and port payload as the random run. The ring's random run of seed 3
wrote ``tests/cases/mix_seed3_ring.txt`` (commit a227885, on the RTL and
bench of commit ab5096f), and its replay, itself recorded, wrote the same
box lines.

Release 1.1
-----------

Idle edges of each slice in the mix, random runs. Causes not listed are 0 in
every run. The last column counts the idle edges at which the slice's
descriptor queue was empty at the idle edge itself, which is no cause.

.. list-table::
   :header-rows: 1
   :widths: 7 7 9 8 7 9 10 8 8 16 11

   * - Seed
     - Slice
     - Cycles
     - Beats
     - Idle
     - Output (B/cycle)
     - ``lntile``
     - ``lines``
     - ``narrow``
     - Other causes
     - Queue empty
   * - 1
     - 0
     - 991
     - 900
     - 91
     - 29.06
     - 63
     - 26
     - 2
     -
     - 0
   * - 1
     - 1
     - 1135
     - 1034
     - 101
     - 29.15
     - 101
     - 0
     - 0
     -
     - 0
   * - 1
     - 2
     - 1078
     - 994
     - 84
     - 29.51
     - 83
     - 0
     - 1
     -
     - 9
   * - 1
     - 3
     - 1020
     - 960
     - 60
     - 30.12
     - 60
     - 0
     - 0
     -
     - 4
   * - 2
     - 0
     - 1139
     - 1102
     - 37
     - 30.96
     - 34
     - 0
     - 3
     -
     - 0
   * - 2
     - 1
     - 1085
     - 1004
     - 81
     - 29.61
     - 58
     - 0
     - 2
     - ``hold`` 7, ``own`` 3, ``seqfill`` 4, ``intake`` 4, ``qread`` 3
     - 9
   * - 2
     - 2
     - 1121
     - 996
     - 125
     - 28.43
     - 124
     - 0
     - 1
     -
     - 0
   * - 2
     - 3
     - 1032
     - 944
     - 88
     - 29.27
     - 88
     - 0
     - 0
     -
     - 23
   * - 3
     - 0
     - 1018
     - 936
     - 82
     - 29.42
     - 82
     - 0
     - 0
     -
     - 0
   * - 3
     - 1
     - 1184
     - 1102
     - 82
     - 29.78
     - 78
     - 0
     - 4
     -
     - 0
   * - 3
     - 2
     - 1057
     - 980
     - 77
     - 29.67
     - 75
     - 0
     - 2
     -
     - 2
   * - 3
     - 3
     - 1075
     - 972
     - 103
     - 28.93
     - 87
     - 4
     - 4
     - ``seqfill`` 4, ``intake`` 4
     - 41

Replaying the three records (``test=mix_replay``) gives the same rows, but
for slice 1 of seed 2 (``lntile`` 79, ``narrow`` 2, queue empty at 0 edges)
and slice 3 of seed 2 (queue empty at 10). The replay runs the mix from reset
rather than after the random run's phases, so the design's state at the
mix's start differs, the peers' credit counts among it. The figures of the
lowest slice and the port payload are the same.

Attempt 3
---------

The probe was added to a checkout of commit 1837a6f only to measure, with the
replay of the records. Its tracker never holds a head for credits, and a
descriptor instead waits in its queue's port register until its credits are
taken, so ``hold`` there reads: the slice holds no descriptor, and its queue's
port register waits for its peer's credits (``queue_waiting``). The other
causes read the same signals as in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 7 7 9 8 7 9 10 8 8 16 11

   * - Seed
     - Slice
     - Cycles
     - Beats
     - Idle
     - Output (B/cycle)
     - ``lntile``
     - ``lines``
     - ``narrow``
     - Other causes
     - Queue empty
   * - 1
     - 0
     - 983
     - 900
     - 83
     - 29.30
     - 81
     - 0
     - 2
     -
     - 0
   * - 1
     - 1
     - 1135
     - 1034
     - 101
     - 29.15
     - 101
     - 0
     - 0
     -
     - 0
   * - 1
     - 2
     - 1078
     - 994
     - 84
     - 29.51
     - 83
     - 0
     - 1
     -
     - 9
   * - 1
     - 3
     - 1020
     - 960
     - 60
     - 30.12
     - 60
     - 0
     - 0
     -
     - 0
   * - 2
     - 0
     - 1035
     - 936
     - 99
     - 28.94
     - 96
     - 0
     - 3
     -
     - 8
   * - 2
     - 1
     - 1141
     - 1078
     - 63
     - 30.23
     - 63
     - 0
     - 0
     -
     - 0
   * - 2
     - 2
     - 1023
     - 936
     - 87
     - 29.28
     - 85
     - 0
     - 2
     -
     - 27
   * - 2
     - 3
     - 1157
     - 1130
     - 27
     - 31.25
     - 27
     - 0
     - 0
     -
     - 0
   * - 3
     - 0
     - 1113
     - 1026
     - 87
     - 29.50
     - 74
     - 12
     - 1
     -
     - 0
   * - 3
     - 1
     - 1060
     - 990
     - 70
     - 29.89
     - 68
     - 0
     - 2
     -
     - 0
   * - 3
     - 2
     - 1062
     - 972
     - 90
     - 29.29
     - 88
     - 0
     - 2
     -
     - 7
   * - 3
     - 3
     - 1091
     - 1016
     - 75
     - 29.80
     - 74
     - 0
     - 1
     -
     - 0

The random draws of the mix follow the design's cycles, so attempt 3's random
runs of seeds 2 and 3 draw other boxes than release 1.1's. On the same boxes,
replayed from the records of release 1.1, the two designs give:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Mix
     - Release 1.1, random run
     - Attempt 3, random run
     - Release 1.1, replay
     - Attempt 3, replay
   * - Seed 1
     - 29.06, 106.69
     - 29.15, 107.10
     - 29.06, 106.69
     - 29.15, 107.10
   * - Seed 2
     - 28.43, 107.25
     - 28.94, 106.90
     - 28.43, 107.25
     - 28.43, 107.25
   * - Seed 3
     - 28.93, 106.40
     - 29.29, 107.60
     - 28.93, 106.40
     - 28.93, 106.40

Each cell gives the lowest slice's output rate and the port payload, in B per
cycle. The replays of attempt 3 give the per-slice rows of release 1.1's
replays but for slice 0 of seed 1 (983 cycles, ``lntile`` 81, ``lines`` 0),
slice 3 of seed 3 (``lntile`` 95, no ``seqfill`` or ``intake``, the same 103
idle edges) and the queue-empty counts, because attempt 3's queue also holds
descriptors that wait for credits. The 28.94 of attempt 3's seed 2 therefore
came from other boxes, not from the change, and on the boxes of seed 2
attempt 3 gains nothing.

Cause
-----

In every run 88 to 100% of the idle edges of the lowest slice are reads that
wait for the lines of a block still being written, and so are 72 to 100% of
the idle edges of any slice. All but 26, 4 and 12 of these edges (``lines``)
are waits on a block whose geometry had waited at the writer for a free
tile. A slice holds two tiles, so block ``N+1`` is
written only once block ``N-1``'s last read has issued. Where block ``N``
sends fewer beats than block ``N+1`` takes in, the reader finishes ``N`` and
then catches up with the writer of ``N+1`` (the mix's lowest input rate is
25.94 to 26.21 B per cycle). The descriptor supply at the top accounts for
at most 10 idle edges of one slice (slice 1 of seed 2: ``hold`` 7, ``own``
3) and for none on any lowest slice, and descriptors on their way through
the slice for at most 11 more. The queue was empty at 0 to 41 of a slice's
idle edges, at the edge itself. A change to the credit tracker, such as
attempts 2 and 3, therefore cannot close the mix's shortfall, which lies in
the two tiles of a slice.

Seed 3
------

Seed 3 of the random run gives 28.93 B per cycle of output on its lowest
slice (slice 3), 26.05 of input and 106.40 of port payload, in both the base
and the ECO revision's bench (ECO bits off in that run). In the sign-off's
bench of the slice level (``signoff run signoff/resharder_slice.toml --only
design,bench``) with ``+test=random +seed=3`` added to the run list, the bench
passed its 13 runs (17 of 17 items, 51 s) and gave the same figures. The
lowest port payload over the runs falls from 106.69 to 106.40 and the lowest
output rate stays 28.43. The design check failed with ``bench/runs: 13 runs
(at most 12)``, so the run lists of the design descriptions were left at
twelve and seed 3 is measured outside the sign-off. The ECO revisions' lists
are at twelve as well.

Not checked
-----------

* The probe charges each idle edge to one state six edges earlier. It does
  not follow a wait back through more than one block, so ``lntile`` names the
  block whose writer waited and not how long that wait was.
* The probe was not run on the ECO revision, at gate level, or in the other
  simulator.
* The ``lntile`` and ``lines`` split assumes that the read in the issue
  register waits for the writer's oldest granted block, which follows from
  the in-order reads of a slice but was not checked in the probe.
* The sign-off's coverage and mutant steps were not run on the changed
  testbench. Without ``+mix_replay`` the mix draws the same values in the
  same order as before, and seeds 1 and 2 give the same figures.
* The ECO configurations were not run through the sign-off. Their testbench
  patches, rebased onto the new test list, apply without fuzz, and the ECO
  bench built from the patched sources passes its twelve runs and seed 3.
* The specification's section Target not met: the resharding mix and the
  open goal's cause in the sign-off's pending list still describe the
  descriptor supply first; they were not changed here.

The ring of shared lines
------------------------

The slice's buffer became one ring of 64 lines with 4 resident blocks, whose
lines are written as they free (Specification of the activation resharder,
sections Banks and Resident blocks). The probe's causes follow it:
``lnfree`` and ``lnentry`` take the place of ``lntile`` for a block whose
lines were not free or whose geometry waited for a table entry, and
``entry`` and ``grant`` that of ``tile`` and ``bind`` for a read held until
its block is granted. The lowest output rate of each mix, in B per cycle,
with the port payload:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - Seed 1
     - Seed 2
     - Seed 3
   * - Random run, ring
     - 31.53, 116.29
     - 31.93, 114.94
     - 26.96, 109.42
   * - Records of release 1.1 replayed, ring
     - 30.54, 113.81
     - 31.50, 114.77
     - 30.43, 113.38
   * - Records of release 1.1 replayed, tiles
     - 29.06, 106.69
     - 28.43, 107.25
     - 28.93, 106.40
   * - The ring's random-run boxes replayed, ring
     - 31.53, 116.29
     - 31.93, 114.94
     - 28.52, 111.62
   * - The ring's random-run boxes replayed, tiles
     - 27.54, 106.53
     - 28.88, 103.97
     - 28.18, 106.35

On every set of boxes the ring is higher than the tiles. Seed 3's random run
gives 26.96 where its own boxes replayed alone give 28.52, so the traffic of
the random run ahead of the mix (its last core reset sets the peers'
credits) holds that seed's lowest slice too.

Idle edges of the ring, random runs, slices 0 to 3. Causes not listed are 0,
and ``lnfree``, ``lnentry``, ``entry`` and ``grant`` are 0 in every run:

* Seed 1: 14, 0, 1, 0, all ``lines``.
* Seed 2: 0, 0, 2, 0, all ``lines``.
* Seed 3: slice 1 182 (``lines`` 109, ``hold`` 15, ``other`` 15,
  ``seqfill`` 12, ``intake`` 12, ``qread`` 9, ``own`` 8, ``flush`` 2; 69 of
  them found its descriptor queue empty), slice 3 13, all ``lines``; slices 0
  and 2 none.

On the replayed records of release 1.1: seed 1 43, 0, 0, 0 and seed 2 0, 16,
4, 11, all ``lines``; seed 3 slice 1 15 (``lines`` 14, ``flush`` 1) and
slice 3 50 (``lines`` 29, ``hold`` 8, ``own`` 2, ``seqfill`` 4, ``intake``
4, ``qread`` 3).

On the replay of the ring's own seed-3 record only slice 1 idles, for 119
edges (``lines`` 88, ``other`` 15, ``own`` 4, ``seqfill`` 4, ``intake`` 4,
``qread`` 3, ``flush`` 1), in a span of 1093 cycles (28.52 B per cycle).
The replays of the four records and the random run of seed 3 were run again
on the RTL and bench of commit ab5096f with ``make mix-probe``'s build, and
gave the figures above.

What the ring leaves is reads that wait for lines still being written, of
blocks that waited neither for lines nor for an entry: the window of the last
three lines and the writer's one beat a cycle. The descriptor supply holds
seed 3's random run as well. ``lines`` is not split further. The same probe
was seen to fail with ``+probe_omit=lines`` on seed 3's replay (slice 1 has
15 idle edges and 1 charged to a named cause). These figures were measured on
the ring's RTL before its bench cases were brought to it, with the same RTL.

Candidates after release 1.2
----------------------------

The cycle model bounded two candidates at 32.00 on every record: reads from
any written line (C1) together with credits taken at each slice's queue head
(B), or together with each box's geometry pushed from the command intake
(C3) (Bound of the resharding mix, in runs/). Both were built on the ring,
and so were B and C1 alone. The lowest output rate of each run, in B per
cycle, from the bench of each candidate built in Verilator by the sign-off's
bench check (random runs and workload) and by ``make mix-probe`` (replays):

.. list-table::
   :header-rows: 1
   :widths: 22 26 40 12

   * - Candidate
     - Random runs, seeds 1, 2, 3
     - Replays of seeds 1, 2, 3 and the ring's seed 3
     - Workload
   * - Ring (release 1.2)
     - 31.53, 31.93, 26.96
     - 30.54, 31.50, 30.43, 28.52
     - 32.00
   * - B
     - 31.53, 31.20, 31.54
     - 32.00, 31.87, 31.57, 31.64
     - 32.00
   * - C1
     - 28.39, 30.50, 30.91
     - 31.43, 31.77, 30.55, 30.50
     - 31.63
   * - B and C1
     - 31.34, 31.88, 31.97
     - 31.43, 31.80, 31.71, 31.80
     - 31.63
   * - C1 and C3
     - 30.68, 31.96, 31.72
     - 31.43, 31.86, 31.04, 31.26
     - 31.63

No candidate reaches 32 on every run. B with the reserve of a peer's credits
for a waiting slice (Specification of the activation resharder, section Top
level) gives the figures of B on every random run and the workload.

Idle edges on the replays, lowest slice of each record, by cause:

* B: seed 1 none; seed 2 slice 2, 4 ``lines``; seed 3 slice 1, 15 (14
  ``lines``, 1 ``narrow``) and slice 3, 4 ``lines``; the ring's seed 3
  slice 1, 11 (10 ``lines``, 1 ``narrow``). No edge waits for credits or
  for the descriptor supply.
* B and C1: seed 1 slice 2, 18 (17 ``lines``, 1 ``narrow``); seed 2 slice
  0, 7 ``lines``; seed 3 slice 1, 10 (8 ``lines``, 1 ``narrow``, 1
  ``short``); the ring's seed 3 slice 2, 7 ``lines``.
* C1 and C3: seed 1 slice 2, 18 (17 ``lines``, 1 ``narrow``); seed 2 slice
  0, 5 ``lines``; seed 3 slice 3, 30 (``hold`` 17, ``own`` 2, ``seqfill``
  4, ``intake`` 4, ``qread`` 3); the ring's seed 3 slice 1, 23 (``own`` 4,
  ``other`` 3, ``lines`` 5, ``seqfill`` 4, ``intake`` 4, ``qread`` 3).
* C1 alone: seed 3 slice 3, 46 (25 ``lines``, 8 ``hold`` and the rest on
  the descriptor supply).

With B no idle edge waits for the descriptor supply, and what is left is
``lines``: reads that wait for the early reads' window of their block's last
three lines. C1 removes the window, but a read then waits for the writer's
one beat a cycle instead, so ``lines`` stays. It also starts each block's
first flit earlier, before the block's last beat, and the span of
``slice_output_bytes_per_cycle`` starts with the second block's first flit
(Interface of the activation resharder, section Measured rates). The output
then starts the span as soon as the input allows and follows the input
within the block, so the span gains the idle edges that the window had
moved ahead of it. The workload, whose input runs at exactly 32 B per cycle
with full flits, shows it alone: 31.63 on slice 0 with C1 against 32.00
without it. The model had pinned the C1 rows to the span start of the design
without C1, and at their own span it gave 31.40 for B and C1 (section Supply
candidates of Bound of the resharding mix), close to what the bench gives.

Widening the window instead, on B, does not reach 32 either. With reads
opened when at most 11, 15, 23 or 31 of a block's beats remain (5, 7, 11 and
15 lines, against 7 beats in the design), the lowest random run gave 31.25,
31.25, 31.17 and 31.50, and the workload 32.00, 32.00, 31.88 and 31.75. These
were bench checks of copies of commit 79dc08e with the testbench's latency
counted as for C1, and the narrow and ``ring_buffer`` runs' cases that time
the window failed in each, as they must.

C3 holds the command port's ready low while a box's slice has four
geometries waiting. In the credits run, whose sub-blocks wait for credits,
the command queue then takes 43 commands instead of at least 64, and that
run fails. C3 keeps the descriptor supply short on seed 3 (``hold`` 17
edges) where B takes it out.

These figures were measured on the branches of each candidate, built from
commit b1e3efd (B and C1), 42ef420 (C1), 1e19029 (C1 and C3) and 8f363cb
(B), with ``+define+MIX_PROBE_HEAD_CREDITS`` for the replays of B. Only the
replays were probed, not the random runs.

B in layout
~~~~~~~~~~~

B was laid out as the top of a working build, on run 22's slices, with a
reserve register that keeps a peer's credits for the first waiting slice in
turn that lacks them (Design review of the activation resharder, R6-2). The
base top met timing at sign-off, and the credit threshold (ECO 1) did not:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Trial, top of commit
     - Base top, setup / hold (ps)
     - ECO top: patch, setup (ps)
   * - B alone, 8f363cb
     - +29.8 / +11.7, sign-off
     - not laid
   * - B with the reserve, 7a159c0
     - +34.6 / +11.6, sign-off
     - 34 points and 822 cells before the proof, not laid
   * - The reserve read from the grant, threshold compare added beside the
       base compare, ddb66f9 and 12d4683
     - +24.8 / +11.4, sign-off
     - 166 cells added, 42 removed; -40.8, router
   * - The same, threshold folded into one compare
     - as above
     - 151 added, 40 removed; -84.6, router
   * - Each slice's take formed beside its compare, f6c9bf4
     - +25.8, router
     - 141 added, 36 removed; -137.5, router

The threshold adds a compare of ``f + 2`` to each of the four slices'
compares, and those compares meet in the grant, which selects the take
ahead of the count updates. The patch finder copies the revision's cone of
each compare onto the base's nets, and on every trial the copied cone
(full adders of the revision's compare, and its and-or) lay in series with
the base's grant and count logic. In release 1.2 the one compare at the
tracker's head took 39 cells and the ECO top kept +32.0 ps. The first
patches were refused point by point, because a compare of one slice mends
the sinks only where that slice alone differs. The finder then took such
points with an option that was not kept (7 points, 168 cells, on the same
netlists). B is therefore not kept, and the top's RTL is release 1.2's.
Its trial layouts are in the working build only, and no excerpt of them is
kept beyond the figures above.
