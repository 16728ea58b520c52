Functional ECOs
===============

A functional ECO changes the logic of a level after its layout is signed off, without rebuilding that
layout. The base's RTL, constraints and flow scripts stay as they are, so that ``make`` still rebuilds the
base database. An ECO revision is built from a patched copy of the sources and laid onto the base's routed
database as a small change of cells and wires.

Sources
-------

``make eco-src`` copies rtl/, tb/ and model/ into build/eco/src and applies these patches in order, each only
if present:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Patch
     - Contents
   * - eco/credit_threshold.patch
     - ECO 1, top RTL: CONTROL register and the tracker's issue threshold
   * - eco/flit_merge.patch
     - ECO 2, slice RTL: the packer's flit merge
   * - eco/credit_threshold_tb.patch
     - ECO 1, testbench
   * - eco/flit_merge_tb.patch
     - ECO 2, testbench

A patch is made with ``git diff`` against the base (paths rtl/..., tb/...). It is applied with ``patch -p1``
and no fuzz, and any rejected hunk stops the build.

How a patch is found
--------------------

The patched sources are synthesized with the base's synthesis script and settings. Both netlists, the
routed database and the new netlist, are written out by the layout tool in the same naming (eco/dump_netlist.tcl),
and eco/patch.py compares them:

#. Both netlists are simulated on 16,384 patterns from their ports, register states and black-box outputs,
   with the cell functions read from the kit's Liberty. Registers are matched by name. Nets that the
   random patterns leave constant are set by patterns of their own, found by backtrace as in PODEM, so
   that rare conditions such as a full address decode are exercised.
#. A register's next state, a clock gate's enable, a black-box input or an output port whose value differs
   between the netlists is to be mended.
#. Mending starts at points: a base net whose function, taken from a net of the new netlist, mends the most
   of those at once without spoiling any other. A point is tried together with every base net that carries
   the same function or its inverse by their values (the repair's buffer trees, inverted copies and terms that
   synthesis repeated), and of each chain of them only the first net is taken, since its buffers and inverters
   follow it. The new net's cone is copied into the base, and each of its nets that equals an existing base
   net reuses that net. The loads of each taken net move to the copied cone, or to a copy of the new
   netlist's inverse of it where the base net is inverted.
#. Whatever no point mends gets the new netlist's cone up to its pin. New registers are copied with their
   cones.
#. The patched netlist, the base with these cells and connections, is proved against the new netlist sink
   by sink, as described below. Each sink that is not proved gets the new netlist's cone up to its pin again,
   now built only on nets of the patched netlist that are proved equal to the new netlist's, and the proof
   runs again, up to six rounds. Of several equal nets, the one whose driver stands nearest the sink is
   reused, because the first is often the root of a buffer tree, far away and sized for its own loads. A sink still unproved after that stops the patch.
#. Before each proof round, the inputs of new cells on a base net that the patch loads with four pins or more
   are moved, each to the net of that net's buffer tree, of the same polarity, whose driver stands nearest
   the new cell's place. The first equal net found is often the root of a reset or select tree, sized for its
   own loads and far from the patch. In run 18 the patch hung 16 new loads on the output of
   ``logic_reset_n`` itself, and the placed slice read -281.4 ps of setup through that tree. A net with fewer
   new loads keeps them, because every buffer of a tree adds its delay: moving the top's credit compare
   inputs onto deeper buffers cost 65 ps of placed setup on run 18's top. The tree is walked through the
   base's buffers and inverters in the patched netlist, so a net whose loads the patch moved ends it, and the
   proof round that follows covers the change.
#. Cells left without loads are removed: base cells whose nets lost loads to the patch, and cells of an
   earlier round that a later one replaced.

The result is build/LEVEL_eco/patch/patch.txt, a list of new nets and cells with their connections and
places, moved loads, clocks of new registers and removed cells, patch/report.txt with the figures of
each round, and patch/unchanged.txt with the sinks of the last round taken as the base's (see below).

The proof
---------

The proof is register-matched and combinational. Registers and black boxes are paired by name, so the
shared inputs are the ports, the register states and the black-box outputs, and the sinks are every
register's next state, clear and preset, every clock gate's enable, every black-box input and every output
port (scan_en held at 0, the scan ports left out). Both netlists are taken to literals over one graph:

#. Each cell's function over the literals at its pins is reduced (constants, inversions, unused inputs)
   and hashed. Buffers, inverters, resized and threshold-swapped cells and repeated logic of the base fall
   onto the same literal, so most of a level is proved by the hash alone.
#. A net of the new netlist that the hash does not place is compared with the patched netlist's nets of
   the same simulation signature (up to three). Each pair is proved on cones cut at the points that both
   cones pass through and that are already proved, by evaluating all values of the cut when there are 14
   or fewer, and by a SAT miter otherwise. Where that finds a difference, the pair is proved again on whole
   cones down to the shared inputs, since a cut can lose a relation between its points.
#. A sink is proved when both netlists take it to the same literal, or when a miter of the two proves it.

The search for equal nets is made only in the new netlist's cones of the sinks behind the patch. These are
the sinks that a new cell or a changed connection of the patched netlist reaches, the sinks that a new
register or a cell copied by the patch reaches in the new netlist, and every sink whose simulated value
differs between the two netlists. Each of them must be proved. Every other sink is proved by the hash where
it can be, and is otherwise taken as the base's, because its cone in the patched netlist is the base's cell by
cell, its cone in the new netlist holds nothing that the patch copies, and its value agrees with the new
netlist's on every pattern. Those sinks are counted in the report and listed in patch/unchanged.txt. They
are not proved against the new netlist by the patch, only by the sign-off's equiv check.

The new netlist's side counts because the patterns can miss a difference. On the run-17 top, the write
pointer and stored flags of descriptor queue 2 took the issue decision through base logic that no point
reached, and no pattern showed them differ. Without that side they were taken as the base's, and only the
sign-off's equiv check found them.

A macro's data and address pins stand in bus groups of its Liberty, which are read as pins, so that every
macro input is a sink.

A SAT miter that ends without an answer within 20 s counts as not proved, and so does a cone of more than
12,000 cells. The solver is z3, run on a DIMACS file. The sign-off's equiv check of the final netlist
against the resynthesized netlist (files.synth) remains the sign-off.

``make eco-proof-bad-inputs``, a step of ``make test``, runs the proof on small hand-made netlists in
tests/cases and needs no build. The patch that the finder writes for them must prove, and the same patch
with an OR for an AND, with an input on the inverted net, with a load moved onto the wrong new net, or with
a solver that times out on every miter must leave the issue register's next state unproved.

Laying it onto the database
---------------------------

eco/apply.tcl reads the base's final.odb and final.spef and:

#. removes the fillers and opens an incremental global route,
#. adds the nets and cells, moves loads, reconnects pins and removes the swept cells,
#. places the new cells on free sites near the given places, with every other cell locked,
#. joins each new register to the clock leaf net of the nearest base register under the same clock gate, or
   on the ungated clock for an ungated register (no new clock buffer). Clock gates are no candidates,
   because a gate's clock pin takes the clock ahead of its branch (about 120 ps at SS in the slice),
#. swaps each new register for its scan twin and puts it into a scan chain of its clock, ahead of the
   nearest register on the same clock leaf, or, where the chain has none there, the nearest under the same
   clock gate, so that the new scan path has no clock skew to meet in hold, then writes scan_order.txt and
   scan_chains.txt with the new lengths,
#. repairs setup on the base's parasitics with estimates on the changed nets, first by sizes, threshold and
   pin swaps, then with buffers only if setup is still short, with no gate copies. The repair places a
   widened cell itself and shifts its neighbours, so after each round every base cell is put back in its
   own place, and a resized base cell that no longer fits there gets its own master back and is marked
   dont_touch for the next round (up to six rounds),
#. inserts one delay buffer at a time ahead of each pin whose hold slack is under the repair's hold margin
   (repair_hold_margin), and no other hold repair, because a general hold repair pads every endpoint that
   meets hold narrowly as well,
#. legalizes the new cells and what the repairs added with every base cell locked, so that no base cell moves,
#. destroys the wires of every net whose pins changed, ends the global route, fills, routes in detail and
   repairs antennas once if needed,
#. writes eco.odb, eco.def, eco.v and eco.spef, with reports/eco_figures.txt, reports/eco_changes.txt,
   reports/eco_clock_leaves.txt and the timing reports.

The figures of reports/eco_figures.txt are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Meaning
   * - cells_added
     - new cells of the patch and of the repairs
   * - cells_added_by_repair
     - setup buffers and hold delay buffers
   * - cells_resized
     - base cells with another master, as the sign-off's frozen check counts them
   * - new_cells_resized
     - new cells of the patch that the repair gave another master; they count as added, not as resized
   * - resizes_given_back
     - resized base cells that did not fit their own place and got their own master back
   * - cells_removed, registers_added, nets_rerouted
     - as named
   * - setup_wns_ps, hold_wns_ps and their TNS
     - the router's extraction, at SS and FF

reports/eco_clock_leaves.txt gives, at each corner, every new register's clock arrival (midway between early
and late) with the count and mean arrival of the base registers on its leaf, and the count, range and mean of
its clock group, the base registers behind the same clock gate or on the ungated clock. Its last column is the
new register's offset from the group's mean.

The final stage copies eco.* to final.*, and the GDS is merged as for the base. With
``ECO_STOP_AT_GLOBAL_ROUTE=1`` in its environment the script stops after the global route and saves
eco_global.odb and eco_global.def, which takes seconds where the detailed route takes minutes.

Make targets
------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - Result
   * - eco-src
     - build/eco/src, the patched sources
   * - top-eco
     - build/resharder_eco, from build/resharder/final.* to a merged GDS
   * - top-eco-synth, top-eco-patch, top-eco-route
     - one stage of it
   * - slice-eco
     - build/resharder_slice_eco, from build/resharder_slice/final.* to a merged GDS and the slice's views
   * - slice-eco-synth, slice-eco-patch, slice-eco-route
     - one stage of it
   * - checks-top-eco
     - the own checks on build/resharder_eco with the slice it holds, in build/checks_top_eco
   * - checks-slice-eco
     - scan shift and reset state of build/resharder_slice_eco, in build/checks_slice_eco

The top's ECO holds the slice named by ``TOP_ECO_SLICE_DIR``, by default the slice's ECO revision
(build/resharder_slice_eco), so ``make slice-eco`` comes first. The top's sign-off configuration takes the same
folder (``slice_dir``). ``TOP_ECO_SLICE_DIR=build/resharder_slice`` lays the top's ECO around the base slice.

A level is added by one call of the ``eco_level`` template in eco/eco.mk:

::

   $(eval $(call eco_level,NAME,MODULE,BASE_DIR,ECO_DIR,SDC,BLACKBOXES,SOURCES,LEVEL_ENV,LEVEL_VIEWS))

which gives the stages ECO_DIR/synth, patch, eco and final and the targets NAME-synth, NAME-patch and
NAME-route. SOURCES are shell patterns under build/eco/src, LEVEL_ENV the level's layout environment
without BUILD_DIR, and LEVEL_VIEWS the views its layout reads. For the slice this is

::

   slice_eco_env = CORNER=SS FLOW_LEVEL=slice THREADS=$(THREADS) SDC=$(SLICE_SDC)
   $(eval $(call eco_level,slice-eco,resharder_slice,$(SLICE_DIR),$(SLICE_ECO_DIR),$(SLICE_SDC),,\
     rtl/common/*.sv rtl/slice/*.sv,$(slice_eco_env),))

with its GDS and its views made from the eco stage as the Makefile makes the base's (``VIEW_STAGE=eco``).
The views take scan_chains.txt from the ECO folder, so the top reads the new chain lengths.

Limits
------

* A register of the base that the revision drops stops the patch, as does a new register on a new clock
  gate.
* A new register is placed by its output loads alone.
* The setup repair sizes base cells only within their own free sites. Where that leaves setup short, buffers
  make up the rest, and they count as added cells. Laid with run 18's patch, which still hung the reset's
  loads on its root, this gave 276 cells added or moved (19 of them buffers, none moved) where the repair that
  moved cells gave 313.
* The load threshold of four pins, below which a new cell keeps the base net that the finder chose, rests on
  two levels of one design (run 18's slice and top).
* Nets that neither the random nor the justified patterns set both ways are reported in patch/report.txt.
  A difference behind them is not found by the points, but by the proof, which then copies the whole cone
  of each sink behind it, so the patch is larger than it needs to be.
* The proof pairs registers by name, so a register that synthesis renamed reads as removed and stops the
  patch.
* Every SAT miter is a solver run of its own. Searching the whole top for equal nets takes too long,
  because the two syntheses of the top differ in structure well away from the change and some of those
  miters end only at the 20 s limit. On the run-16 top a round of the whole search had not ended after
  26 minutes. With the search kept to the sinks behind the patch, a round on the run-17 top takes about
  a minute.
* A sink taken as the base's is proved against the new netlist only by the sign-off's equiv check. A
  revision that changes logic without a new register, where no pattern shows the difference and the patch
  copies nothing into that sink's cone, is not seen by the patch.
