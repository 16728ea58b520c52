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

The first layout, at commit 7e0a4ed, failed the sign-off's equiv check on 18 registers of the merge
decision and the goal of 300 cells (724). The patch finder's patterns had never reached the merge
condition, so it left the base's cones of these registers in place, and the hold repair padded every
narrow endpoint of the slice for one failing scan path. The patch was found again with the proof rounds of the patch finder (Functional ECOs, The proof) and
laid with ``make THREADS=4 slice-eco`` at commit 9217d13, onto the same routed slice of run 16.
The points found by simulation are those of the first attempt. The first proof round then
found the 19 registers that the sign-off's equiv check had failed on, and the second round copied their
cones from the new netlist onto nets proved equal and proved every sink:

::

   6 points, 0 sinks connected to copied cones, 212 new cells, 2299 trials
   proof 1: 10012 of 10031 sinks proved, 1879 cones evaluated in full, 550 SAT miters, 0 undecided; 212 new cells, 8 removed
     not proved: u_sequencer.extra_q, join_q, op_end_q, op_saved_credits_q[0], ... and 7 more
   proof 2: 10031 of 10031 sinks proved, 1872 cones evaluated in full, 477 SAT miters, 0 undecided; 245 new cells, 25 removed
   patch build/resharder_slice_eco/patch/patch.txt: 245 cells added (39 registers), 25 removed, 149 base nets reused, 147 s

The mending took 33 cells more than the first attempt, and 17 more base cells were left without loads.

Scan insertion and hold
-----------------------

Each new register now goes ahead of a register on its own clock leaf. That was possible for 38 of the 39.
``saved_credits[0]`` went ahead of ``u_output_stage.u_skid.in_ready_q``, the nearest register under the
same clock gate, on another leaf. The hold repair now touches only pins below the repair's hold margin
(5 ps). It put three delay buffers, one after another, at ``in_ready_q``'s scan input, where the general
repair had inserted 505 buffers and resized 570 cells for that one endpoint.

Setup
-----

Placed, the patch read -154.9 ps of setup at SS on the estimates, into ``u_sequencer.position_q[4]``.
Sizing alone, a few cells at a time and with no cell moves, left -17.4 ps after the route, from
``read_slot_q`` of the descriptor intake's hold buffer (nine loads, 149 ps of slew) into
``class_id_q[13]``. The repair now adds buffers where sizing leaves setup short, which took 2 buffers in
place of the 142 of the general setup repair.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure (reports/eco_figures.txt)
     - Base, run 16
     - ECO 2 at 7e0a4ed
     - ECO 2 at 9217d13
   * - setup slack at SS, router's extraction (ps)
     - +26.2
     - +0.3
     - +6.4
   * - hold slack at FF, router's extraction (ps)
     - +11.7
     - +8.8
     - +6.3
   * - cells added (of them by the repairs)
     -
     - 717 (505)
     - 250 (5)
   * - cells resized
     -
     - 599
     - 63
   * - cells removed
     -
     - 7
     - 25
   * - nets routed again
     -
     - 1,579
     - 545

Sign-off
--------

``signoff run signoff/resharder_slice_eco.toml --only slack,electrical,frozen,equiv,goals -j 4`` on the
layout of commit 9217d13, with the [frozen] list of commit 78cbdb9:

::

   PASS  frozen       7 of 7 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 148 s
   PASS  electrical   13 of 13 items passed, 277 s
   PASS  slack        42 of 42 items passed, 278 s
   ERROR goals        1 of 6 items passed, 0 s
   figures: period_ns=0.952 setup_slack_ns=0.01998 hold_slack_ns=0.00402 eco_cells_added_moved=257 eco_cells_resized=47 eco_cells_removed=25

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - ECO 2 at 9217d13
   * - setup slack, func SS
     - +20.0 ps (``outer_remaining_q[7]`` to ``class_id_q[12]``)
   * - hold slack, func FF
     - +4.0 ps (``saved_credits[0]`` to ``u_output_stage.u_skid.entry_data_q[1][271]``)
   * - equiv
     - 6 of 6 items, scan_en at 0, scan outputs not compared
   * - cells_added + cells_moved (at most 300)
     - 250 + 7 = 257
   * - cells_resized, cells_removed
     - 47, 25

The except list of [frozen] names the 25 removed and 7 moved base cells of reports/eco_changes.txt and the
39 new registers. The goal of the cells passes. The other five goals are the bench's four and the die
area, which this run does not measure, so they stand as errors. The two bench minimum and maximum goals
are listed as open, as for the base slice.

Run 17
------

The flit merge was laid again onto the slice of run 17 (M5 straps at 2.7 um, leaf buffers moved to their
registers) with ``make THREADS=8 slice-eco`` at commit a836f50, in a build that holds the databases of run
17 as ``make signoff-base`` left them. The patch finder found the patch again and proved it in two rounds:

::

   10 points, 0 sinks connected to copied cones, 230 new cells, 10662 trials
   proof 1: 10013 of 10031 sinks proved, 1883 cones evaluated in full, 429 SAT miters, 0 undecided; 230 new cells, 21 removed
   proof 2: 10031 of 10031 sinks proved, 1875 cones evaluated in full, 348 SAT miters, 0 undecided; 257 new cells, 25 removed

Placed, the patch read -267.1 ps of setup at SS, from ``logic_reset_n`` through the merge decision into
``u_sequencer.start_q[0]``, against -154.9 ps on run 16's slice. The setup repair of commit 9217d13 sized
to 2.2 ps short of its 5 ps margin and then added 137 buffers for the last four endpoints (403 cells
added). Three orders were laid:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Repair order
     - Added
     - Moved
     - Setup (ps)
   * - sizes, then buffers, to a 5 ps margin
     - 403
     - 31
     - +12.0
   * - sizes and pin swaps, then buffers where setup fails, at zero
     - 269
     - 48
     - +1.1
   * - threshold swaps, then sizes, then buffers, at zero
     - 271
     - 50
     - +0.0

Setup is the router's extraction. With every base cell held in place the repair could not resize them, and
setup stayed at -98.2 ps. The second order is kept: the repair adds 7 setup and 5 hold buffers, and the 48
moved cells are base cells that it resized (42) or that moved beside them with their own master (6). The goal of 300 cells added or moved is missed by 17 and is listed in
signoff/pending.

The whole sign-off of the revision ran at commit a836f50 (``signoff run
signoff/resharder_slice_eco.toml -j 8``):

::

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   OPEN  goals        3 of 6 items passed
           fail eco_cells_added_moved: 317 (at most 300) [open: ...]
   figures: ... setup_slack_ns=0.024153 hold_slack_ns=0.002232 eco_cells_added_moved=317 eco_cells_resized=354 eco_cells_removed=25

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Base, run 17
     - ECO 2 on run 17
   * - setup slack, func SS (ps)
     - +43.5
     - +24.2 (``u_read_rotator.bank_valid`` to ``u_reorder.emitted_q[1]``)
   * - hold slack, FF (ps)
     - +9.8
     - +2.2 (``saved_credits[1]`` to the output buffer's entry 1)
   * - IR drop, VDD
     - 0.62%
     - 0.62%
   * - power, workload at TT (mW)
     - 68.5
     - 68.6
   * - mutants caught, control
     - 30 of 30, 20 of 20
     - 29 of 30 (survivor 26), 20 of 20
   * - line and branch coverage
     - 100%, 100%
     - 100% (918 lines), 100% (379 branches)
   * - cells added + moved (at most 300)
     -
     - 269 + 48 = 317
   * - cells resized, removed
     -
     - 354, 25
   * - scan chains (own check)
     - 2,374 to 2,375 core_clk flops a chain
     - 2,411, 2,375, 2,374 and 2,377; 108 on ring_clk; 5 of 5 shift
   * - control outputs after reset (own check)
     - 5 of 5
     - 5 of 5

The changed area of run 17 lay at x 38.6 to 171.2 um and y 7.7 to 48.2 um,
with 223 new cells. Its picture is replaced by that of run 18 below.

On the base of run 18
---------------------

The slice of run 18 is that of run 17 byte for byte. The revision was laid
again with the patch finder that takes every copy of a point's function at
once and reuses the equal net driven nearest the sink (ECO 1 at the top:
credit threshold). Two layouts made from the same inputs then differed in 70
of their changed cells, and the frozen check failed on the second, because
the finder walks sets of names in an order that Python's string hash decides,
and that hash is seeded anew in every run. The patch stage now runs with a
fixed seed, and two runs gave the same patch byte for byte. Run 18 was built
by ``make THREADS=8 signoff`` from a clean checkout of commit 4ab87ad:

::

   proof 1: 9263 of 11183 sinks proved (64 behind the patch), 1902 taken as the base's, 58 cones evaluated in full, 106 SAT miters, 0 undecided; 230 new cells, 21 removed
   proof 2: 9410 of 11183 sinks proved (221 behind the patch), 1773 taken as the base's, 310 cones evaluated in full, 234 SAT miters, 0 undecided; 257 new cells, 25 removed
   patch build/resharder_slice_eco/patch/patch.txt: 257 cells added (39 registers), 25 removed, 154 base nets reused, 152 s

Placed, the revision read -281.4 ps of setup and -69.1 ps of hold. The hold
repair put five delay buffers, one at a time, on the scan input of
``saved_credits[0]``, and the timing repair added 11 cells and resized 404.
After routing, the layout's own report reads +0.3 ps of setup and +8.2 ps of
hold. The layout adds 268 cells and moves 45, so 313 cells are added or
moved against the goal of 300. The miss is listed in signoff/pending.

The slice's timing views of the revision are now written with the clock tree
(ECO 1 at the top: credit threshold, On the base of run 18). Its mean clock
arrival at SS is 278.8 ps, against 278.6 ps in the base slice.

.. image:: eco_flit_merge_area.png
   :width: 600px
   :alt: the flit merge's new cells in the slice, most of them beside the sequencer

The picture shows the changed area of run 18 (x 38.6 to 171.2 um, y 6.6 to
47.7 um): base cells grey, the 223 new cells that lie there red, moved cells
blue. It is drawn by eco/picture.py from the ECO's DEF.

Sign-off of run 18
~~~~~~~~~~~~~~~~~~

``signoff run signoff/resharder_slice_eco.toml -j 8 --record`` in the same
build, after the base:

::

   PASS  frozen       7 of 7 items passed, 145 s
   PASS  slack        42 of 42 items passed, 182 s
   PASS  mutants      2 of 2 items passed, 1157 s
           note: survivor 26 (all): build/eco/src/rtl/slice/slice_reorder.sv:78: 'emit_stop > emit_start' stuck at 1, in the logic of u_reorder.emit
   OPEN  goals        3 of 6 items passed, 0 s
           fail eco_cells_added_moved: 313 (at most 300) [open: ...]
   figures: ... setup_slack_ns=0.018697 hold_slack_ns=0.002117 eco_cells_added_moved=313 eco_cells_resized=350 eco_cells_removed=25
   SIGNOFF OPEN resharder_slice_eco (not signed off): 28 passed; open: goals

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Base, run 18
     - ECO 2 on run 18
   * - setup slack, func SS (ps)
     - +43.5
     - +18.7
   * - hold slack, FF (ps)
     - +9.8
     - +2.1
   * - IR drop, VDD
     - 0.62%
     - 0.62%
   * - power, workload at TT (mW)
     - 68.5
     - 68.57
   * - mutants caught, control
     - 30 of 30, 20 of 20
     - 29 of 30 (survivor 26), 20 of 20
   * - line and branch coverage
     - 100%, 100%
     - 100% (918 lines), 100% (379 branches)
   * - cells added + moved (at most 300)
     -
     - 268 + 45 = 313
   * - cells resized, removed
     -
     - 350, 25
   * - scan chains (own check)
     - 2,374 to 2,375 core_clk flops a chain
     - 2,411, 2,375, 2,374 and 2,377; 108 on ring_clk; 5 of 5 shift
   * - control outputs after reset (own check)
     - 5 of 5
     - 5 of 5

The frozen check counts 350 resized cells where the layout's repair reports
404. In the top with four of these slices, the flat check reads +12.5 ps of
setup and +2.4 ps of hold, on ``saved_credits[1]`` into the output buffer's
entry 1 (ECO 1 at the top: credit threshold, Sign-off of run 18).

Cell count and clock leaf
-------------------------

Run 18's slice revision added or moved 313 cells against the limit of 300,
and its new register ``saved_credits[1]`` took its clock about 120 ps early.
Both were traced on run 18's base with the layouts below. Each was laid with
``make THREADS=8 slice-eco`` or with eco/apply.tcl alone on a copy of run 18's
build, and the last one was judged with ``signoff run
signoff/resharder_slice_eco.toml --only frozen,slack,electrical``.

The placed revision of run 18 read -281.4 ps of setup at SS, from
``logic_reset_n`` through its buffer tree and the merge decision into
``u_sequencer.start_q[0]``. The patch finder reused the first base net of each
function, and for the logic reset that is the register's own output. It hung
16 new loads on that net, up to 26 um from the register, and 12 on an inverter
of the tree (``_36155_``, INVx5). Four lines of the path in run 18's
reports/eco_placed_setup.rpt:

::

   Fanout    Cap   Slew  Delay   Time   Description
       18   65.3  503.6  324.4  637.8 ^ logic_reset_n$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
       11   17.4  265.6  155.8 1065.2 ^ _53568_/Y (AO21x1_ASAP7_75t_R)
       11   19.8  257.1  207.9 1273.2 v _53569_/Y (INVx1_ASAP7_75t_R)
        4    3.5   35.8   91.5 1364.7 v eco_cell_176/Y (OR2x2_ASAP7_75t_R)

The setup repair then resized 404 cells and placed the widened ones itself,
shifting their neighbours, so 45 base cells moved (41 of them resized). The
finder now moves the inputs on a base net that the patch loads four times or
more to the nearest net of that net's buffer tree with the same polarity
(Functional ECOs, How a patch is found). On this base 64 inputs moved, the
patch stays at 257 cells, and the placed revision reads -123.6 ps. The layout
also puts every base cell back in its place after each setup repair round,
and a resized cell that no longer fits there gets its own master back
(Functional ECOs, Laying it onto the database).

``saved_credits[1]`` joined ``clknet_leaf_8_core_clk`` because the layout took
the nearest sequential cell on the ungated clock as its neighbour, and that was
the clock gate of the packer's row 0, slot 5. The gate's pin takes the clock
ahead of its gated branch. Clock gates are now no candidates. The new
reports/eco_clock_leaves.txt gives each new register's arrival against its
leaf and its clock group. The register now joins the output buffer's leaf:

::

   corner register                       leaf                     arrival_ps leaf_registers leaf_mean_ps group    group_registers group_min_ps group_mean_ps group_max_ps from_group_mean_ps
   SS     u_sequencer.saved_credits[1]   clknet_leaf_90_core_clk  281.3      30             281.1        core_clk 2847            280.8        290.6         300.1        -9.4
   FF     u_sequencer.saved_credits[1]   clknet_leaf_90_core_clk  157.1      30             156.9        core_clk 2847            151.5        157.9         165.2        -0.8

On run 18's layout the same register took its clock at 170.2 ps at SS and
94.5 ps at FF, against group means of 290.9 and 158.0 ps.

The repair's count of resized cells (404) includes the new cells of the patch
that it resized (54). The frozen check counts only base cells whose master
changed (350), since a new cell counts as added whatever its size. At the top
the figures were 27 = 20 + 7. reports/eco_figures.txt now gives both,
cells_resized for base cells and new_cells_resized for the patch's.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 18
     - Run 18's patch, new layout script
     - Both fixes
   * - cells added (of them by the repair)
     - 268 (11)
     - 276 (19)
     - 257 (0)
   * - cells moved
     - 45
     - 0
     - 0
   * - cells added + moved (at most 300)
     - 313
     - 276
     - 257
   * - cells resized, base (new cells)
     - 350 (54)
     - 333 (44)
     - 10 (12)
   * - cells removed
     - 25
     - 25
     - 25
   * - placed setup at SS (ps)
     - -281.4
     - -281.4
     - -123.6
   * - setup, layout's report after routing (ps)
     - +0.3
     - +0.4
     - +1.0
   * - hold, layout's report after routing (ps)
     - +8.2
     - +10.1
     - +11.3
   * - delay buffers for hold
     - 5
     - 0
     - 0
   * - ``saved_credits[1]`` clock at SS against its group's mean (ps)
     - -120.7
     - -10.2
     - -9.4

The middle column is run 18's patch laid by the new eco/apply.tcl on a copy
of the build, and was not judged by the sign-off. The sign-off's figures of
the last column follow (``signoff run signoff/resharder_slice_eco.toml --only
frozen,slack,electrical``, [frozen] list refreshed by eco/frozen_except.py):

::

   PASS  frozen       7 of 7 items passed, 80 s
           note: clock_tree: frozen.except allows 39 changes
           note: placement: frozen.except allows 25 changes
   PASS  electrical   13 of 13 items passed, 145 s
   PASS  slack        42 of 42 items passed, 145 s
   figures: period_ns=0.952 setup_slack_ns=0.01734 hold_slack_ns=0.009831

The cell figures are those of the run's report.json.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (sign-off)
     - Run 18
     - Both fixes, run 18's base
   * - cells added, moved
     - 268, 45
     - 257, 0
   * - cells resized, removed
     - 350, 25
     - 10, 25
   * - setup slack, func SS (ps)
     - +18.7
     - +17.3
   * - hold slack, FF (ps)
     - +2.1
     - +9.8 (``u_packer.g_row[7].g_slot[0].value_q[25]`` into row 6, a base path)

The base slice reads +9.8 ps of hold at FF, so the revision is back at the
base's margin. The goal of 300 cells added or moved is met, and its row in
signoff/pending is removed. The sign-off's clocks check, whose report gave the 134.0 ps of
skew in run 18, was not run on this layout. The clock arrivals above place
every new register within 10 ps of its group's mean at SS.

Open points
-----------

* The load threshold of four new pins, below which a new cell keeps the base
  net that the finder chose, was set on run 18's slice and top only.
* The new register's clock is reported, not checked: the layout stops only
  when a new register's leaf drives no base register.
* The whole sign-off and the bench were not run on the layout of this
  section. ``make THREADS=8 checks-slice-eco checks-top-eco`` passed (all
  chains shift as listed, control outputs known after reset, skew and the
  SLVT share within limits), and ``make checks-top-eco-bad-inputs`` failed
  the base's chain lengths as it must. The flat timing of the top with four
  such slices reads +11.3 ps of hold at FF, where run 18 read +2.4 ps, and
  +4.6 ps of setup at SS, where run 18 read +12.5 ps. The worst setup path
  lies in each slice's sequencer (``covered_q[5]`` into ``class_id_q[9]``),
  since the setup repair aims at zero slack and now widens fewer cells.
* Survivor 26 of the mutant draw changes no port by the lockstep simulation
  that the README describes; it is not proved.

On the base of run 19
---------------------

The flit merge was made again on the read side of the reads across planes
(the decision at the first read of a sub-block's last group, held for that
group) and laid onto run 19's routed slice. The patch is 250 cells with 33
registers. Sign-off (``signoff run signoff/resharder_slice_eco.toml
--record`` in the build of run 19):

::

   SIGNOFF OPEN resharder_slice_eco (not signed off): 28 passed; open: goals
   figures: ... setup_slack_ns=0.044748 hold_slack_ns=0.009249 eco_cells_added_moved=258 eco_cells_resized=5 eco_cells_removed=16

258 cells added and none moved count against the 300, with 5 resized and 16
removed. Setup is +44.7 ps and hold +9.2 ps, on a scan path of the base's
sequencer. The goal left open is the resharding mix's output rate, as at the
base. reports/eco_clock_leaves.txt of the layout gives each of the 33 new
registers' clock arrival against its leaf and its group (3,485 registers on
the ungated ``core_clk``): the largest distance from the group's mean is 5.6
ps at SS and 4.9 ps at FF, where run 18's ``saved_credits[1]`` stood 120.7 ps
early.

On the base of run 20
---------------------

Run 20 (release 1.1) laid the same patch onto the slice whose chains are
stitched by clock leaf. Two new registers, ``saved_credits[0]`` and
``saved_credits[1]``, joined a leaf of their own gating about 112 um from the
NOR2 that drives their ``D`` inputs, and a first layout read 0.379 ns of slew
there against 0.32. The ECO now repairs slew and load on its changed nets
before its timing repair, with the base's nets held, which resized the two
drivers. Sign-off of run 20:

::

   SIGNOFF OPEN resharder_slice_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.043342 hold_slack_ns=0.013628 eco_cells_added_moved=258 eco_cells_resized=1 eco_cells_removed=16

258 cells added and none moved count against the 300, with 1 base cell
resized and 16 removed. Setup is +43.3 ps and hold +13.6 ps. The goal left
open is the resharding mix's output rate, 29.06 B per cycle in this
revision's bench. reports/eco_clock_leaves.txt of the layout puts every one
of the 33 new registers within 4.7 ps of its group's mean at SS and 4.3 ps at
FF (3,340 registers on the ungated ``core_clk``).
