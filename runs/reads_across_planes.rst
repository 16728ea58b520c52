Reads across planes
===================

The throughput goals of both levels now read the slices' output rate and the
port payload (Interface of the activation resharder, section Measured rates).
The input rate is still printed, and no goal reads it. This record starts
from the figures of the RTL of release 1.0, on which any change to the reads
across planes is to be judged.

Bench figures on release 1.0
----------------------------

The bench of commit f6a3c07 ran on the RTL of release 1.0, unchanged, at both
levels:

::

   signoff run signoff/resharder.toml --only design,bench --out OUT
   signoff run signoff/resharder_slice.toml --only design,bench --out OUT

Each ran into an empty folder of its own outside the work tree, and both
passed design and bench (16 of 16 items). The slice level runs the same bench
through the top, and every ``FIGURE`` and ``MEASURE`` line of its twelve runs
equals the top's. The input rate before the bench change comes from the
same two commands on the release's own bench, whose testbench, RTL and
design descriptions are those of commit 5957948.

.. list-table::
   :header-rows: 1
   :widths: 16 17 17 17 17 16

   * - Run
     - Input rate, release bench (B/cycle)
     - Input rate (B/cycle)
     - Output rate (B/cycle)
     - Port payload (B/cycle)
     - Latency (cycles)
   * - ``workload``
     - 32.00
     - 32.00
     - 32.00
     - not printed
     - 2
   * - ``narrow``
     - 16.09
     - 8.09
     - 8.00
     - not printed
     - 9
   * - ``column``
     - 32.00
     - 32.00
     - 32.00
     - not printed
     - 2
   * - ``random``
     - 26.22
     - 26.22
     - 28.74
     - 107.98
     - not printed
   * - ``random``, seed 2
     - 26.15
     - 26.15
     - 29.43
     - 108.18
     - not printed

The other seven runs (``backpressure``, ``credits``, ``malformed``,
``ring``, ``reset`` and both ``reset_min``) print no figure, and all twelve
end with ``BENCH PASS``. The top's sign-off printed:

::

   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 50 s
   figures: bench_slice_bytes_per_cycle=32 bench_slice_output_bytes_per_cycle=32 bench_slice_latency_cycles=2 bench_port_payload_bytes_per_cycle=107.98

Its report gives the lowest output rate over the runs as 8.0, the lowest port
payload as 107.98, the highest latency as 9.0 and the lowest input rate as
8.09.

The narrow run's input rate fell from 16.09 to 8.09 because its bench now
streams single-chunk planes at its end. Its sections before that print the
same input rates, at the same simulated times, as the release's bench.

Goals against these figures:

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - Goal
     - Limit
     - Figure
     - Result
   * - ``bench_slice_output_bytes_per_cycle``
     - at least 32
     - 32.00
     - met
   * - ``bench_min_slice_output_bytes_per_cycle``
     - at least 32
     - 8.00
     - missed by 24.00, in the narrow run
   * - ``bench_min_port_payload_bytes_per_cycle``
     - at least 95.24
     - 107.98
     - met, 12.74 to spare
   * - ``bench_slice_latency_cycles``
     - at most 8
     - 2
     - met
   * - ``bench_max_slice_latency_cycles``
     - at most 8
     - 9
     - missed by 1, in the narrow run, as before

The output rate misses in three runs. In the narrow run the lowest section
is single-chunk planes of 1 x 1 x 16 chunks in column order, at 8.00: each
plane of such a sub-block is read on its own, one chunk a read, so the two
flits of a sub-block take 16 reads. The next lowest is the narrow sub-blocks
of 2 x 2 x 4 in row order, at 16.00, which would be the run's figure without
the single-chunk section. Both are the middle-axis cuts of Specification of
the activation resharder, section Target not met: narrow sub-blocks on
planes under 8 rows. The random runs miss by 3.26 and 2.57 in their
resharding mix, whose 16 B shards are cut on all three axes. The port
payload of that mix, four slices together, meets its goal in both seeds.

The narrow run's known limits, from the top:

::

   MEASURE known limit narrow sub-blocks 2x2x4 row bytes_per_cycle 16.09 output_bytes_per_cycle 16.00
   MEASURE known limit narrow sub-blocks 3x3x3 row bytes_per_cycle 24.25 output_bytes_per_cycle 28.44
   MEASURE known limit single-chunk planes 1x1x3 row bytes_per_cycle 6.00 output_bytes_per_cycle 16.00
   MEASURE known limit single-chunk planes 1x1x16 column bytes_per_cycle 8.09 output_bytes_per_cycle 8.00

The sub-blocks of 1 x 1 x 3 average 0.75 beats, so that section is paced by
the walker and does not count towards the run's figures. Each section's own
line also gives the port payload, which the goal does not read outside the
mix: 64.00 for 2 x 2 x 4, 95.91 for 3 x 3 x 3, 24.00 for 1 x 1 x 3 and 32.00
for 1 x 1 x 16.

Not checked here: the ECO revisions' sign-off benches were not run. Their
testbench patches still apply to this bench without fuzz, and the twelve runs
of the top's ECO bench, built outside the sign-off from the patched sources,
end with ``BENCH PASS`` and print the base's figures in every run that the
two benches share.

Attempt 1: groups across planes
-------------------------------

The narrow run's figures above name the cause: a read group never crossed a
plane, the bank rule put the rows of consecutive planes into the same banks
(rows 0, 8, 16 and 24 of an 8 x 8 plane all had rotation 0), and every group
of more than 8 chunks cost a flush cycle. Attempt 1 builds the changed
specification (sections Bank rule, Plane property, Groups and Emission): a
plane term of 2 banks a plane for aligned planes, groups of whole planes read
by bank mask, single-chunk units as a group kind of their own, and runs of up
to 8 chunks passed to the packer without a cut at the flit windows. The
design review of the changed specification came before the RTL (Design
review of the activation resharder, R4-1 to R4-9).

Bench of both levels (``signoff run ... --only design,bench``), release 1.0
against attempt 1:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Run
     - Output rate (B/cycle)
     - Latency (cycles)
     - Port payload (B/cycle)
   * - ``narrow``
     - 8.00 -> 32.00
     - 9 -> 7
     - not printed
   * - ``workload``
     - 32.00 -> 32.00
     - 2 -> 2
     - not printed
   * - ``column``
     - 32.00 -> 32.00
     - 2 -> 2
     - not printed
   * - ``random``
     - 28.74 -> 29.06
     - not printed
     - 107.98 -> 106.69
   * - ``random``, seed 2
     - 29.43 -> 28.43
     - not printed
     - 108.18 -> 107.25

Narrow sections, output rate: 2 x 2 x 4 from 16.00 to 32.00, 3 x 3 x 3 from
28.44 to 32.00, 1 x 1 x 16 in column order from 8.00 to 32.00. A tile whose
first sub-block is 1 x 1 x 3 reaches its first flit in 7 cycles (9 before),
and 1 x 1 x 16 in column order in 2 (5 before). The random runs' mixes are
not the same workload at both points, because the random draws follow the
cycles, so their rows are no strict before-and-after.

The resharding mix still misses. Probes of the bench that are not kept
classified every idle output cycle of the mix's measured span. On release
1.0 the idle cycles of the lowest slice (112 of 1,100) were almost all reads
waiting for lines that the writer was still writing, after it had waited for
a tile. On attempt 1, 60 to 95% of the idle cycles found the slice's
descriptor queue empty, while the walker was held for 420 to 436 of about
1,340 cycles by a descriptor waiting in the tracker for its peer's credits.
The tracker takes credits as a descriptor enters the slice's queue, and its
one hold register stops the walk for all four slices. Both causes lie outside
the slice's read side.

Attempts 2 and 3: the descriptor supply
---------------------------------------

Both attempts change the top's credit tracker and were measured with
``signoff run signoff/resharder.toml --only design,bench`` and the same on
the slice's configuration, which runs the same testbench through the top and
gave the same figures. Every bench run passed with each, ``credits``
included.

Attempt 2 (commit 4048701) gives the tracker a hold queue of four for each
slice and issues one head per cycle, the slices in turn, so that a descriptor
waiting for credits holds back its own slice alone. Credits are still taken as
a descriptor enters its slice's queue. Attempt 3 (commit 1837a6f), built on the
design rather than on attempt 2, takes a descriptor's credits at its queue's
port register instead: the tracker's hold register waits only for room in the
queue, and the port register offers the descriptor to the slice once its
credits are taken, one slice per cycle in turn. With grants that ignored the
counts, the credits and reset runs failed on flits beyond the credits
granted, so the bench sees a broken credit rule there.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Design (attempt 1)
     - Attempt 2
     - Attempt 3
   * - Output, random seed 1
     - 29.06
     - 29.15
     - 29.15
   * - Output, random seed 2
     - 28.43
     - 24.84
     - 28.94
   * - Port payload, seeds 1 and 2
     - 106.69, 107.25
     - 107.10, 101.13
     - 107.10, 106.90
   * - Workload, column, narrow: output and latency
     - 32.00: 2, 2, 7
     - the same
     - the same
   * - Top in synthesis: cells, registers, area
     - 18,080, 3,882, 3,961.0 um2
     - 22,090, 4,680, 4,570.5 um2
     - 18,479, 3,912, 4,078.5 um2

Attempt 2 lost on seed 2: the other slices' descriptors went on into their
queues and took their credits there, so more credits were held by queued
descriptors (a reading of the figures, not probed). Attempt 3 gained 0.51
bytes per cycle on seed 2 and left the mix about 3 bytes per cycle short; the
credit threshold's ECO patch had to be made again for it, its coverage stayed
at 100% and 28 of 30 mutants were caught (survivors 15 and 30, outside the
changed code). Neither attempt reaches the target, and both are taken back
(commits d0c0991 and 8c2e6a7), so that the top's RTL, its layout and its
ECO stay those of run 19. Seed 1 gives 29.15 with either change, so its
lowest section waits for something else, most likely the tiles of the slice;
the idle cycles were not traced again.

Area
~~~~

The sequencer doubled in synthesis (449 to 939 um2, registers 556 to 1,154),
and the routed slice grew from 7,216 to 7,816 um2 of cells, 48.9% of the
frozen outline against the 46% asked. Storing each unit's chunk offset once
per descriptor, folding the classes into the pair conflicts and carrying line
addresses in the op register took it to 7,628 um2 (47.7%) with the same bench
figures, and freeing the kit's delay cells for the hold repair, which puts one
delay cell where the scan chains took a buffer, to 7,525 um2 (47.1%). About
6,600 hold cells remain, most of them on scan inputs.
