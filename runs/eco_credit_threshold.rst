ECO 1 at the top: credit threshold
==================================

The ECO adds ``CONTROL.credit_reserve`` at ``0x0007`` and lets the tracker
issue a descriptor, with the bit set, only when its peer's count is at least
its flit count plus two (Interface of the activation resharder, Credits). It
was laid with ``make top-eco`` onto the top's routed database of run 15,
rebuilt from commit 319c491, with the base slice's views.

The patch
---------

The patched RTL synthesized to 17,035 cells, 119 more than the base. The
comparison of the two netlists on 16,384 patterns found 335 next states that
differ: the new register's, and 334 of the base that follow the issue
decision or the register read-back. Two base nets mend all of them:

::

   point _04693_ <- _08637_: 333 sinks, 19 cells
   point _11674_ <- _12042_: 1 sinks, 20 cells
   patch build/resharder_eco/patch/patch.txt: 42 cells added (1 registers), 27 removed, 72 base nets reused, 47 s

The first is the tracker's issue net, the second the read-back of bit 0 into
the top node's read word. The new register joined clock leaf
``clknet_leaf_78_core_clk`` and scan chain 2, whose length went from 10,432
to 10,433.

Timing
------

The first layout missed setup by 78.1 ps on the router's extraction, from the
new register through the compare into the descriptor queues. The register
stood 50 um from the compare, and its SDFHx1 drove an INVx1 and two full
adders at 94 to 119 ps of slew. A setup repair on the changed paths now
follows the placement of the new cells, on the base's parasitics with
estimates of the changed nets. It resized 18 cells by its own count (the
frozen check counts 15) and added none, and the
legalizer moved one of them (``_17901_``, upsized from INVx2 to INVx4).
Hold is repaired only where it fails, and did not fail.

Slack of the tracker's compare path, on the router's extraction of the base's
final layout and of the ECO's (ps):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Path
     - Base
     - ECO 1
   * - head_credits to a descriptor queue, setup at SS
     - +99.1
     - +47.0
   * - tracker entries to a descriptor queue, setup at SS
     - +103.3
     - +52.0
   * - credit_reserve to head_credits, setup at SS
     - 
     - +17.8
   * - through the issue net, hold at FF
     - +54.1
     - +56.2
   * - whole top, setup at SS
     - +9.4
     - +5.4
   * - whole top, hold at FF
     - +11.7
     - +11.7

Sign-off
--------

``signoff run signoff/resharder_eco.toml --only
slack,electrical,frozen,equiv,goals`` passed slack, electrical, frozen and
equiv. The first run, without the frozen exceptions, failed frozen on the 27
removed cells, the moved inverter and the new register in the clock tree,
which are now listed with their reason.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - ECO 1
   * - cells_added + cells_moved (at most 300)
     - 42 + 1 = 43
   * - cells_resized
     - 15
   * - cells_removed
     - 27
   * - nets_rerouted
     - 230
   * - setup slack, func SS
     - +3.6 ps (flit3_ready into u_slice3)
   * - hold slack, func FF
     - +9.9 ps (flit0_ready into u_slice0)

The goals of the bench and of the die area were not measured by that run and
stand as errors in it. The bench, coverage and mutants wait for the ECO's
testbench patch. The rest of the sign-off (DRC, LVS, antenna, IR drop, power,
the rtl, structure and crossings checks) was not run on the ECO revision.

Own checks
----------

``make checks-top-eco`` passed every check on the ECO's top with four copies
of the base slice: all five chains shift as listed (chain 2 at 10,433), 10 of
10 control outputs are known after reset, flat timing meets setup at +9.5 ps
(func SS) and hold at +9.2 ps (FF), skew and the SLVT share (11.4% top, 3.2%
all levels) pass. ``make checks-top-eco-bad-inputs`` runs the scan check with
the base's chain lengths, which fails chain 2 on its length as it must.

On the base of run 16
---------------------

The patch applies unchanged to the present base. ``make top-eco`` was started
on the top of run 16, rebuilt in the same build folder, with four slices of
ECO 2 (ECO 2 in the slice: flit merge), at commit 7e0a4ed. Its patch grew far
beyond that of run 15:

::

   16384 patterns: 12352 random, 4032 that set 192 of 193 nets the random ones left constant, 1 of them not set within the search's budget
   274 points, 0 sinks connected to copied cones, 527 new cells, 325123 trials
   patch build/resharder_eco/patch/patch.txt: 527 cells added (1 registers), 607 removed, 382 base nets reused, 1314 s

With 527 cells added before any repair the revision cannot meet the limit of
300 cells added or moved on this base. The layout finished, and its reports/eco_figures.txt
reads 9,007 cells added (8,480 of them by the repair), 607 removed, setup at
-219.0 ps (TNS -44,204.4 ps) and hold at -121.4 ps on the router's extraction,
so it was not taken to sign-off.

Why the patch grew
------------------

The differing sinks were read again on the run-16 top with the patch finder's
own simulation, at commit 78cbdb9. They are no longer the descriptor queues'
data registers of run 15, because the two-entry port buffers of run 16 sample
their data on every edge and take the issue decision at their handshake
registers alone. They are the tracker's own state:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Registers whose next state differs
     - Count
   * - ``u_tracker.entry``
     - 264
   * - ``u_tracker.g_peer[].count``
     - 39
   * - ``g_slice_queue[].u_desc_queue.write_pointer``
     - 9
   * - ``u_tracker.head_credits``
     - 8
   * - ``g_slice_queue[].u_desc_queue.stored``
     - 6
   * - ``u_tracker.filled``
     - 4
   * - ``u_tracker.g_peer[].u_gate``, enables
     - 3

Each entry bit takes the issue decision through its own select
(``entry[0]`` through an AO21 whose select is an AND2 of the issue terms),
and in the routed base these selects sit behind the repair's buffer trees
(``load_slew`` and ``rebuffer`` buffers), while the credit compare reaches
them through its inverted copy and through terms merged with other state.
No base net carries the issue decision to all of them. The best trials of
the first step were:

::

   mends 149, spoils 129   the compare's inverted copy
   mends  48, spoils 158   the compare itself
   mends  42, spoils   0   the issue net (taken as the first point)
   mends  33, spoils   0   its buffered copy

A point is taken only if it spoils no other sink, so the finder takes one
point for each select and each buffered copy, which is the 274 points.
Pairing base and revision nets that agree wherever the new register is 0
(the threshold off) was tried as a candidate source and found the same
points, so it was not kept. The finder was not changed for this cause, and
ECO 1 stays far above the limit on this base.

``make THREADS=4 top-eco`` was started again at commit 7c55550, with the proof
rounds and the slices of ECO 2. The finder took the same 274 points (527
cells, 325,123 trials) in about 16 minutes, and its first proof round had not
ended 26 minutes later, when the run was stopped. Nothing was laid, and the
top's layout, [frozen] list and sign-off on this base were not made.

The bench of the ECO top (``--only lock,design,bench``) passed 16 of 16 items
with the twelve runs that include ``credit_reserve`` and ``flit_merge``, and
its figures equal the base's (9 cycles, 16.09 B per cycle).

On the base of run 17
---------------------

The copy of run 17's routed top (commit d167194's flow) was taken with the
base slice, ``make THREADS=4 top-eco TOP_ECO_SLICE_DIR=build/resharder_slice``.
The base's stage stamps in that copy do not match the present inputs, so each
call also had ``-o build/resharder/final.stamp`` to keep make from rebuilding
the base. The revision synthesized to 18,013 cells.

The finder now tries a point together with every base net that carries the
same function or its inverse, and moves the loads of the first net of each
chain. On this top the issue decision stands on a NAND2 (``_05224_``) and an
AND2 (``_05225_``) of the same two terms, each behind its own buffer tree, and
the one point mends 331 of the 338 base sinks that differ. The proof now
searches for equal nets only in the cones of sinks behind the patch, and the
whole patch takes under two minutes, where a round on the run-16 top had not
ended in 26. From build/resharder_eco/patch/report.txt at commit 4de5acd:

::

   339 next states and outputs differ, 1 of them of new registers: u_registers.credit_reserve$_SDFFE_PP0P_
   point _05224_ ~_05225_: takes revision net _04705_, mends 331 of 338, 25 new cells
   point _04723_: takes revision net _04707_, mends 5 of 7, 1 new cells
   point _05201_: takes revision net _05090_, mends 1 of 2, 2 new cells
   point _12634_: takes revision net _12439_, mends 1 of 1, 8 new cells
   proof 1: 6242 of 7319 sinks proved (1499 behind the patch), 1077 taken as the base's, 184 cones evaluated in full, 49 SAT miters, 0 undecided; 39 new cells, 28 removed
   patch build/resharder_eco/patch/patch.txt: 39 cells added (1 registers), 28 removed, 56 base nets reused, 97 s

The 1,077 sinks taken as the base's are listed in patch/unchanged.txt. They
lie in the register banks (444), the descriptor queues (405), the walker
(102), the intake, the ring node, the tracker's return decode and the command
buffer, where the two syntheses differ in structure. They are proved
against the revision only by the sign-off's equiv check.

Three layouts came before this one, and the sign-off found two faults of the
patch's own proof:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 4aee616
     - 84b9197
     - b0fe146
     - 4de5acd
   * - cells added by the patch
     - 37
     - 75
     - 75
     - 39
   * - cells added by the repair
     - 0
     - 344
     - 0
     - 0
   * - cells moved
     - 5
     - 
     - 8
     - 5
   * - cells resized
     - 31
     - 1,393
     - 42
     - 30
   * - cells removed
     - 19
     - 60
     - 60
     - 28
   * - setup, placed (ps)
     - 
     - -718.9
     - -247.8
     - -145.0
   * - setup, routed (ps)
     - +6.1
     - +0.1
     - +1.9
     - +4.9
   * - hold, routed (ps)
     - +11.6
     - +11.6
     - +11.6
     - +11.6
   * - sign-off equiv
     - 15 registers and 1 macro input differ
     - not run
     - 1 macro input differs
     - passed

At 4aee616 the registers of descriptor queue 2 were taken as the base's,
because no new cell reached them in the patched netlist and no pattern showed
them differ. Sinks that a new register or a copied cell reaches in the
revision are now behind the patch too, and the proof found and mended the 15
in a second round. That mend reused the reset's inverter at the root of its
buffer tree, 15 loads far from the queue, and the repair added 344 cells, so
a mend now reuses the equal net driven nearest the sink. The macro input that
still differed, queue 2's ``wen_in``, was never a sink, because the Liberty
reader skipped bus groups and took the register-file macros for physical
cells. With them read, the finder saw the four queues' write enables, and
one point on queue 2's enable mends it and its registers.

Sign-off
~~~~~~~~

``signoff run signoff/resharder_eco.toml --only slack,electrical,frozen,equiv
-j 4 -D slice_dir=build/resharder_slice`` on the layout of 4de5acd passed
slack (42 of 42, setup +11.5 ps and hold +11.5 ps), electrical (13 of 13) and
equiv (6 of 6), and failed frozen:

::

   FAIL  frozen       5 of 7 items passed, 86 s
           fail placement: 33 changes: _19011_ (removed), _19016_ (removed), _19021_ (removed), _19022_ (removed), _19023_ (removed) and 28 more
           fail listed: 28 frozen.except names that match no change: _17883_, _17888_, _17891_, _17892_, _17896_ and 23 more

The [frozen] exceptions still name the cells of the run-15 base. The 33
changes of this layout (28 removed, 5 moved) are in
reports/eco_changes.txt, and the new register joined clock leaf
``clknet_leaf_71_core_clk`` and scan chain 1. Added and moved cells come to
39 + 5 = 44 of the 300 allowed. The rest of the sign-off, the own checks and
the bench were not run on this layout.

On the base of run 18
---------------------

Run 18 laid the revision onto the top of run 18, whose repair on the routed
database aims at 25 ps, with four slices of the flit merge revision of run
18. It was built by ``make THREADS=8 signoff`` from a clean checkout of
commit 4ab87ad. The patch is the one made on run 17, since the top's netlist
did not change:

::

   proof 1: 6242 of 7319 sinks proved (1499 behind the patch), 1077 taken as the base's, 184 cones evaluated in full, 49 SAT miters, 0 undecided; 39 new cells, 28 removed
   patch build/resharder_eco/patch/patch.txt: 39 cells added (1 registers), 28 removed, 56 base nets reused, 103 s

The first layout around the ECO slices read -238.7 ps of setup and -174.6 ps
of hold, on ``flit_ready`` into each slice. The ECO slice's timing views had
been written with ideal clocks, because the view stage did not take the stage
named ``eco`` as one behind the clock tree. Its ``flit_ready`` then had a
setup time of 230 ps against -38 ps in the base slice's view, since the
insertion delay of about 280 ps was left out. The views are now written with
propagated clocks at every stage after placement, and the ECO slice's mean
clock arrival at SS (278.8 ps) is that of the base slice (278.6 ps).

The new register joined clock leaf ``clknet_leaf_71_core_clk`` beside the
write pointer of descriptor queue 3, and scan chain 1 ahead of it. The
timing repair resized 27 cells and added none, and no hold buffer was
needed. The [frozen] exceptions are printed by eco/frozen_except.py from the
layout's change list and the patch.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Base, run 18
     - ECO 1 on run 18
   * - cells added + moved (at most 300)
     -
     - 39 + 5 = 44
   * - cells resized, removed
     -
     - 27, 28
   * - setup, the layout's own report after routing (ps)
     - +18.2
     - +1.8 (head_credits[1] into descriptor queue 3)
   * - hold, the layout's own report after routing (ps)
     - +11.6
     - +11.6
   * - head_credits to any endpoint, setup SS (ps), make tracker-slack
     - +96.4 (descriptor queue 1)
     - +29.4 (the clock gate of peer 15)
   * - credit_reserve to any endpoint, setup SS (ps), make tracker-slack
     -
     - +21.2 (peer 46's count)
   * - worst setup of the level, make tracker-slack (ps)
     - +18.2
     - +17.8

The layout's own report and ``make tracker-slack`` disagree on the ECO's
worst setup path. Both read the router's extraction at SS, but the first is
taken in the session that routed the change and the second reads the written
SPEF in a new session. The first read the base's SPEF with estimates on the
changed nets, as Closure of the base, Correlation with the sign-off traces.
The sign-off's figures follow.

.. image:: eco_credit_threshold_area.png
   :width: 600px
   :alt: the credit threshold's new cells at the top, beside the tracker and the descriptor queues

The picture shows the changed area (x 84.0 to 159.3 um, y 205.1 to 254.8
um): base cells grey, the 38 new cells that lie there red, moved cells blue.
It is drawn by eco/picture.py from the ECO's DEF.

Sign-off of run 18
~~~~~~~~~~~~~~~~~~

``signoff run signoff/resharder_eco.toml -j 8 --record`` in the same build,
after the ECO slice:

::

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  levels       0 of 1 items passed, 0 s
           fail resharder_slice: build/signoff/resharder_slice_eco/report.json says OPEN [open: listed at the block's level]
   OPEN  goals        4 of 6 items passed, 0 s
   figures: ... setup_slack_ns=0.03252 hold_slack_ns=0.011485 eco_cells_added_moved=44 eco_cells_resized=20 eco_cells_removed=28
   SIGNOFF OPEN resharder_eco (not signed off): 28 passed; open: levels, goals

The goals that stay open are the bench's latency and throughput over every
run, listed as at the base. The frozen check counts 20 resized cells where
the layout's repair reports 27.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Base, run 18
     - ECO 1 on run 18
   * - setup slack, func SS (ps)
     - +32.9
     - +32.5
   * - hold slack, FF (ps)
     - +11.5
     - +11.5
   * - IR drop, VSS (worst rail)
     - 1.74%
     - 1.74%
   * - power, workload at TT (mW)
     - 319.0
     - 319.3
   * - mutants caught, control
     - 29 of 30 (survivor 29), 20 of 20
     - 29 of 30 (survivor 29), 20 of 20
   * - line and branch coverage
     - 100% (1,240), 100% (492)
     - 100% (1,279), 100% (517)
   * - cells added + moved (at most 300)
     -
     - 39 + 5 = 44
   * - cells resized, removed
     -
     - 20, 28
   * - flat timing with four ECO slices, setup SS / hold FF (ps), own check
     - +21.9 / +11.3
     - +12.5 / +2.4
   * - scan chains, own check
     - 10,429 to 10,434 a core_clk chain, 5 of 5 shift
     - 10,577, 10,434, 10,429 and 10,442; 571 on ring_clk; 5 of 5 shift
   * - control outputs after reset, own check
     - 10 of 10
     - 10 of 10

The flat check's worst setup and hold with the ECO slices lie inside the
slices (the read rotator into the reorder, and the merge's new
``saved_credits[1]`` into the output buffer's entry 1), and are those of the
ECO slice.

Clock leaf and resized counts
-----------------------------

The ECO layout now reports each new register's clock arrival against its
leaf and its clock group (Functional ECOs, Laying it onto the database), and
keeps every base cell in its place through the setup repair. It was laid
again on run 18's base with ``make THREADS=8 top-eco``, around the slice
revision of the same build (ECO 2 in the slice: flit merge, Cell count and
clock leaf). The patch is that of run 18 byte for byte, since no base net of
the top takes four new loads or more. reports/eco_clock_leaves.txt:

::

   corner register                                 leaf                     arrival_ps leaf_registers leaf_mean_ps group    group_registers group_min_ps group_mean_ps group_max_ps from_group_mean_ps
   SS     u_registers.credit_reserve$_SDFFE_PP0P_  clknet_leaf_71_core_clk  489.5      10             489.9        core_clk 1163            482.6        489.1         493.4        +0.4
   FF     u_registers.credit_reserve$_SDFFE_PP0P_  clknet_leaf_71_core_clk  262.0      10             262.4        core_clk 1163            255.8        259.2         264.3        +2.7

The group is the top's own registers on the ungated core_clk. The early
start at 365 ps that run 18's insertion delay table showed for each slice's
core_clk registers was the slice's ``saved_credits[1]`` on a clock gate's
leaf, which the slice revision no longer has.

The repair's count of resized cells in run 18 (27) included the patch's own
new cells that it resized (7). The frozen check counts only base cells whose
master changed (20), since a new cell counts as added whatever its size.
reports/eco_figures.txt now gives the two apart.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 18
     - Run 18's base, new layout script
   * - cells added + moved (at most 300)
     - 39 + 5 = 44
     - 39 + 0 = 39
   * - cells resized, base (new cells)
     - 20 (7)
     - 51 (9)
   * - resizes given back, not fitting their place
     -
     - 6
   * - cells removed
     - 28
     - 28
   * - setup, the layout's own report after routing (ps)
     - +1.8
     - +0.8
   * - hold, the layout's own report after routing (ps)
     - +11.6
     - +11.6
   * - setup slack, func SS, sign-off (ps)
     - +32.5
     - +32.7
   * - hold slack, FF, sign-off (ps)
     - +11.5
     - +11.5

The sign-off's figures come from ``signoff run signoff/resharder_eco.toml
--only frozen,slack,electrical``, which passed all three with the [frozen]
list refreshed by eco/frozen_except.py (28 removed cells and the new
register). The repair widens more base cells than before (51 against 20),
because the cells that it would have moved are held and other cells are
sized in their place. The own checks and the rest of the sign-off were not
run on this layout.

Open points
-----------

* The top's revision signs off OPEN in run 18, with the bench goals listed
  and its levels item open while the ECO slice is OPEN. Frozen, equiv,
  slack and the own checks pass.
* The layout's own report after routing read +1.8 ps of setup, where a new
  session on the written SPEF reads +17.8 ps and the sign-off +32.5 ps. The
  steps are traced in Closure of the base, Correlation with the sign-off, and
  the report now reads +17.8 ps.
* 1,077 sinks are taken as the base's by the finder's proof and rest on the
  sign-off's equiv, which passes.
* A search for equal nets over the whole top still does not end in useful
  time. Miters between the two syntheses' arithmetic end at the 20 s limit,
  which is why the proof keeps to the sinks behind the patch and takes the
  others as the base's.

On the base of run 19
---------------------

The patch applies to run 19's top unchanged and was laid onto it with four
ECO slices of run 19. The layout adds 39 cells and moves none, resizes 51 and
removes 29. The final timing report, which reads as the sign-off does, gives
+12.4 ps of setup at SS (in the top's ring node) and +11.7 ps of hold at FF.
reports/eco_clock_leaves.txt puts the new register ``credit_reserve`` at
499.3 ps at SS against its group's mean of 500.9 ps (1,163 registers on the
ungated ``core_clk``), and 254.7 against 255.6 at FF. The ECO top was judged
with ``--only frozen,equiv,slack,electrical`` only: its base top's
``credit_peer[6]`` port has no buffer (Closure of the base, Run 19), which the
electrical check fails at both revisions.

On the base of run 20
---------------------

Run 20 (release 1.1) laid the patch, unchanged, onto run 20's top with four
ECO slices of the same run. The layout adds 50 cells, 11 of them buffers of
the new electrical repair on the changed nets, and moves none; it resizes 7
base cells and removes 28. Sign-off of run 20:

::

   SIGNOFF OPEN resharder_eco (not signed off): 28 passed; open: levels, goals; not applicable: antenna, rebuilt, faults, record
   figures: ... setup_slack_ns=0.02059 hold_slack_ns=0.011676 eco_cells_added_moved=50 eco_cells_resized=7 eco_cells_removed=28

Setup is +20.6 ps at SS and hold +11.7 ps at FF. The levels item follows the
ECO slice's OPEN and the goals item the resharding mix. The port buffer of
``credit_peer[6]`` is in place again (Closure of the base, Run 20), and the
electrical check passes. reports/eco_clock_leaves.txt puts ``credit_reserve``
at 476.9 ps at SS against its group's mean of 476.3 ps (1,163 registers on
the ungated ``core_clk``), and 256.8 against 252.7 at FF.
