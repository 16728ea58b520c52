ECO 2 in the slice: flit merge
==============================

The ECO adds ``CONTROL.flit_merge`` at ``0x0003`` of the slice node and lets a
sub-block that ends on a partial flit continue into the next one for the same
peer (Specification of the activation resharder, Flit merge). It was laid with
``make slice-eco`` onto the slice's routed database of run 16, rebuilt in the
same build folder with ``make THREADS=6 slice top``, from commit 7e0a4ed.

Bench
-----

The patch of run 15 applied to the present base with offsets only. It was
regenerated so that every hunk applies at its own line, and its logic is
unchanged. The testbench patch needed one change beyond its context: the merge
cases put twelve full flits ahead of the case (a first sub-block of 96 chunks
in the tile change case), where ten were enough on the old base. The two-entry
port buffers hold two more flits, so with ten the case's first sub-block was
stepped before the next tile was complete and did not merge (``16 B runs: flit
10 has 16 bytes and 1 credits, the model gives 48 and 3``).

``signoff run signoff/resharder_slice_eco.toml --only
lock,design,bench,mutants`` passed the bench with 16 of 16 items and caught 29
of 30 mutants and 20 of 20 control mutants. The bench figures equal the
base's: 9 cycles of latency and 16.09 B per cycle in the narrow run. The
coverage check was not run on the ECO revision.

The patch
---------

::

   45 next states and outputs differ, 39 of them of new registers
   6 points, 0 sinks connected to copied cones, 212 new cells, 2299 trials
   patch build/resharder_slice_eco/patch/patch.txt: 212 cells added (39 registers), 7 removed, 104 base nets reused, 99 s

74 of the 127 nets that the random patterns left constant were not set within
the search's budget. The equiv check is the proof.

Hold on the scan paths
----------------------

The first layout stitched each new register ahead of the nearest register of
its chain. Both ``saved_credits`` registers, on an ungated leaf, went ahead of
packer row registers behind their clock gate, and their scan paths failed
hold by 71.8 ps at FF before repair. The insertion now takes the nearest
register under the same clock root, and the worst hold before repair is
-4.2 ps, on ``u_output_stage.u_skid.entry_data_q[0][73]`` behind
``saved_credits[0]``.

The hold repair is started only when hold fails, but once started it pads
every endpoint that it takes as narrow, and it inserted 505 buffers and resized
570 cells for that one endpoint (521 and 552 in the first layout).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (reports/eco_figures.txt)
     - Base, run 16
     - ECO 2
   * - setup slack at SS, router's extraction (ps)
     - +26.2
     - +0.3
   * - hold slack at FF, router's extraction (ps)
     - +11.7
     - +8.8
   * - cells added (of them by the repair)
     -
     - 717 (505)
   * - cells resized
     -
     - 599
   * - cells removed
     -
     - 7
   * - nets routed again
     -
     - 1,579

Sign-off
--------

``signoff run signoff/resharder_slice_eco.toml --only
slack,electrical,frozen,equiv,goals -j 3`` at commit 7e0a4ed ended in SIGNOFF
FAIL:

::

   PASS  frozen       7 of 7 items passed, 95 s
   FAIL  equiv        5 of 6 items passed, 195 s
           fail registers: 18 of 9655 registers' next states differ from the synthesised netlist: u_sequencer.extra_q, u_sequencer.join_q, u_sequencer.op_end_q, u_sequencer.op_saved_credits_q[0], u_sequencer.op_saved_credits_q[1] and 13 more
   PASS  electrical   13 of 13 items passed, 339 s
   PASS  slack        42 of 42 items passed, 340 s
   FAIL  goals        0 of 6 items passed, 0 s
           fail eco_cells_added_moved: 724 (at most 300)

Slack meets setup at +36.3 ps (func SS, into ``u_sequencer.op_saved_row_q[2]``)
and hold at +3.7 ps (the worst over modes and corners, from
``saved_credits[0]`` into the output buffer's entry 0). The except list of [frozen] names the 7 removed and 7 moved base
cells of reports/eco_changes.txt and the 39 new registers, and frozen passes.

The equiv check fails on the merge's own state: ``extra_q``, ``join_q``,
``op_end_q``, the op register's saved credits, flag and row, ``start_q`` and
all six bits of ``position_q``. Every one of them follows the merge decision,
which needs the next descriptor, its tile complete and the walk's last read at
once. The patch's simulation found no difference there, so the patch leaves
the base's cones of these registers in place. The 74 nets that the justified
patterns did not set are the likely gap, and the revision is not equal to its
RTL until the patch is found again. The goal of 300 cells is missed by the hold
repair's buffers. The bench and die area goals were not measured by this run
and stand as errors in it, the first two of them listed as open.

Open points
-----------

* The patch misses the merge decision's cones (equiv fails on 18 registers).
* The hold repair must be held to the failing endpoint, or the new scan
  register placed so that its path meets hold without repair, before the
  revision can meet the cell limit.
* The whole sign-off of the ECO slice, coverage, the own checks
  (``make checks-slice-eco``) and a routed picture of the changed area were not
  run.
* The top's ECO revision around four of these slices was not finished in this
  build.
