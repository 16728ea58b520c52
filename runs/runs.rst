Runs
====

Runs 1 to 10 were taken to placement, and runs 11 to 13 to a routed, merged
GDS and the whole sign-off; the routed runs have a table of their own below.

Every placed run was taken to placement at the slow corner (SS, 0.63 V, 100 C) with
the constraints' 5% derates and 30 ps of setup uncertainty and with ideal
clocks, since no clock tree is built yet. Two figures of setup slack are
given. The first comes from the placement estimate, which takes every wire at
the mean resistance and capacitance of all layers. The second comes from the
global routes, whose layers are known, and is the better guide for the top,
whose long wires cross the slices on M7. The slice figures at the top rest on
the slice's timing view from placement, and the queue and bank macros have a
typical view only, so all top figures are estimates. Overflow is the global
router's count of gcell edges short of tracks. No run has been routed in
detail, so there is no DRC count yet. Area is the standard-cell area with
taps and port buffers and without fill, and utilization follows the
specification's definition.

.. list-table::
   :header-rows: 1
   :widths: 6 10 10 10 10 10 8 9 8 10 9

   * - Run
     - Level
     - Stage
     - WNS estimate (ps)
     - TNS estimate (ps)
     - WNS routes (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Util.
   * - 1
     - slice
     - placed
     - +45.4
     - 0
     - not taken
     - +45.6
     - 0
     - none
     - 6,510
     - 40.9%
   * - 1
     - top
     - placed
     - -127.2
     - -977.5
     - not taken
     - +44.7
     - not kept
     - none
     - 3,721
     - 26.1%
   * - 2
     - top
     - placed
     - -161.1
     - -10,986
     - -170.7
     - +44.8
     - not kept
     - none
     - 3,760
     - 26.4%
   * - 3
     - slice
     - placed
     - +43.1
     - 0
     - +25.3
     - +46.3
     - not kept
     - none
     - 6,514
     - 40.8%
   * - 3
     - top
     - placed
     - -180.9
     - -937.1
     - -42.9
     - +45.7
     - not kept
     - none
     - 3,689
     - 25.9%
   * - 4
     - slice
     - placed
     - +43.1
     - 0
     - +45.6
     - +46.9
     - 0
     - none
     - 6,513
     - 40.8%
   * - 4
     - top
     - placed
     - -118.7
     - -1,597
     - -175.5
     - +47.4
     - not kept
     - none
     - not kept
     - not kept
   * - 5
     - top
     - placed
     - -33.5
     - -126.6
     - +17.2
     - +45.5
     - 102
     - none
     - 3,819
     - 26.8%
   * - 6
     - top
     - placed
     - -30.9
     - -135.8
     - +3.7
     - +47.6
     - 0
     - none
     - 3,749
     - 26.3%

   * - 7
     - top
     - placed
     - -283.9
     - -14,171
     - -243.8
     - +47.6
     - not kept
     - none
     - not kept
     - not kept
   * - 8
     - top
     - placed
     - -1,458.8
     - -46,846
     - -1,441.8
     - +52.0
     - not kept
     - none
     - not kept
     - not kept
   * - 9
     - top
     - placed
     - -30.9
     - -135.8
     - +3.7
     - +47.6
     - 0
     - none
     - 3,749
     - 26.3%

   * - 10
     - top
     - placed
     - +21.9
     - 0
     - +5.0
     - +43.4
     - 0
     - none
     - 3,808
     - 26.7%

Hold is read with ideal clocks and is given for completeness only.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Run
     - Change and record
   * - 1
     - First synthesis of both levels and first placement. The slice outline
       follows from the measured area (Slice outline from the first
       synthesis).
   * - 2
     - Top only. Command registers fenced into the north strip, but the fence
       was lost at the scan swap (Command port and the top's long wires).
   * - 3
     - Both levels. Synthesis times paths 5% longer than layout, and the
       command pins are grouped in the middle of the north edge.
   * - 4
     - Both levels. Timing repair on global routes, and the scan swap keeps
       each flop in its placement group, so the command fence took effect.
   * - 5
     - Top only. Command fence removed again.
   * - 6
     - Top only, on the top's RTL with a shorter box check and return path
       and more clock gates, with the slice of run 4. The slice's timing
       views are now written for SS, TT and FF, each in a session of its own.
   * - 7, 8
     - Both levels. A slew repair after the timing repair, on the placement
       estimate and then on global routes (Slew repair after the timing
       repair). The slice did not move. Both were taken out again.
   * - 9
     - Both levels, as run 6.
   * - 10
     - Top only. The command pins moved to the east end of the north edge,
       above the east port strip through which their wires run down. This
       is the current state.

Equivalence with the RTL was proved for the synthesized and the placed
netlists of both levels of runs 9 and 10 (exit 0, mode replace, ``scan_en`` held at
0, scan outputs removed), about a minute each.

Routed runs
-----------

From run 11 on, both levels run through scan stitching, the clock trees,
routing with fill and extraction, the repair on the routed database and the
GDS merge, and then through ``signoff run`` in full (First full pass). Setup
is at SS in mode ``func``, hold is the worst of every mode at FF, both from
the sign-off on the extracted layout. Flat is the own flat timing check of
the top with its four slices, worst setup over both modes at SS. Violations
are the router's after detailed routing. IR is the larger of VDD and VSS.

.. list-table::
   :header-rows: 1
   :widths: 6 8 10 10 10 10 8 8 30

   * - Run
     - Level
     - Commit
     - Setup (ps)
     - Hold (ps)
     - Flat (ps)
     - Violations
     - IR
     - Sign-off
   * - 11
     - slice
     - 2c665e3
     - +47.5
     - -24.3
     - not run
     - 0
     - 1.68%
     - FAIL: ir, slack (hold in shift at scan_in[1])
   * - 11
     - top
     - 2c665e3
     - -13.1 (flow)
     - not taken
     - not run
     - 926 to 0
     - not taken
     - not run; the DRC changes of First full pass
   * - 12
     - slice
     - 3e2bd5f
     - +41.2
     - +8.6
     -
     - 0
     - 0.72%
     - PASS, 27 checks
   * - 12
     - top
     - efb4a88
     - +30.5
     - +1.7
     - -3.1
     - 0
     - 1.74%
     - FAIL: equiv, rtl (each slice's scan inputs), levels (no slice run in that build)
   * - 13
     - slice
     - e189de8
     - +41.2
     - +8.6
     -
     - 0
     - 0.72%
     - PASS, 27 checks
   * - 13
     - top
     - e189de8
     - +27.1
     - -4.0
     - +14.6
     - 0
     - 1.74%
     - FAIL: slack (hold at FF, flit0_ready into u_slice0)
   * - 14
     - top
     - 3cefb9b
     - +9.6
     - +8.0
     - -11.5
     - 0
     - 1.74%
     - PASS, 29 checks
   * - 15
     - slice
     - a2265c2
     - +41.2
     - +8.6
     -
     - 0
     - 0.72%
     - PASS, 28 checks
   * - 15
     - top
     - a2265c2
     - +5.1
     - +9.8
     - +9.4
     - 0
     - 1.74%
     - PASS, 29 checks
   * - 16
     - slice
     - 24a3c6c
     - +32.2
     - +9.0
     -
     - 0
     - 1.35%
     - FAIL: ir (1.35% of VDD against 1%); goals open
   * - 16
     - top
     - 24a3c6c
     - +3.0
     - +11.5
     - +3.0
     - 0
     - 1.74%
     - FAIL: clocks (ring_clk slew 64.8 ps at TT), levels; goals open
   * - 16, ECO 2
     - slice
     - 7e0a4ed
     - +36.3
     - +3.7
     -
     - 0
     - not run
     - FAIL, equiv and goals, of slack, electrical, frozen, equiv and goals
   * - 17
     - slice
     - 31af8f7
     - +43.5
     - +9.8
     -
     - 0
     - 0.62%
     - OPEN: goals (listed), 27 checks passed
   * - 17
     - top
     - 31af8f7
     - +12.9
     - +11.5
     - +7.6
     - 0
     - 1.74%
     - OPEN: levels (the slice's OPEN), goals (listed), 27 checks passed
   * - 17, ECO 2
     - slice
     - a836f50
     - +24.2
     - +2.2
     -
     - 0
     - 0.62%
     - OPEN: goals (listed, 317 cells added or moved against 300), 28 checks passed
   * - 18
     - slice
     - 4ab87ad
     - +43.5
     - +9.8
     -
     - 0
     - 0.62%
     - OPEN: goals (listed), 27 checks passed
   * - 18
     - top
     - 4ab87ad
     - +32.9
     - +11.5
     - +21.9
     - 0
     - 1.74%
     - OPEN: levels (the slice's OPEN), goals (listed), 27 checks passed
   * - 18, ECO 2
     - slice
     - 4ab87ad
     - +18.7
     - +2.1
     -
     - 0
     - 0.62%
     - OPEN: goals (listed, 313 cells added or moved against 300), 28 checks passed
   * - 18, ECO 1
     - top
     - 4ab87ad
     - +32.5
     - +11.5
     - +12.5
     - 0
     - 1.74%
     - OPEN: levels (the ECO slice's OPEN), goals (listed), 28 checks passed
   * - 20
     - slice
     - e2522dd
     - +45.0
     - +13.7
     -
     - 0
     - 0.62%
     - OPEN: goals (listed), 27 checks passed
   * - 20
     - top
     - e2522dd
     - +20.5
     - +11.7
     - +5.6
     - 0
     - 1.74%
     - OPEN: levels (the slice's OPEN), goals (listed), 27 checks passed
   * - 20, ECO 2
     - slice
     - e2522dd
     - +43.3
     - +13.6
     -
     - 0
     - 0.62%
     - OPEN: goals (listed), 28 checks passed
   * - 20, ECO 1
     - top
     - e2522dd
     - +20.6
     - +11.7
     - +9.8
     - 0
     - 1.74%
     - OPEN: levels (the ECO slice's OPEN), goals (listed), 28 checks passed
   * - 21
     - slice
     - 7a9675d
     - +62.2
     - +12.4
     -
     - not run
     - not run
     - PARTIAL: slack and electrical only, both pass
   * - 21
     - top
     - 7a9675d
     - +42.1
     - +11.4
     - not run
     - not run
     - not run
     - PARTIAL: slack and electrical only, both pass
   * - 22
     - slice
     - ab5096f
     - +62.2
     - +12.4
     -
     - 0
     - 0.62%
     - OPEN: goals (listed), 27 checks passed
   * - 22
     - top
     - ab5096f
     - +42.1
     - +11.4
     - +15.0
     - 0
     - 1.74%
     - OPEN: levels (the slice's OPEN), goals (listed), 27 checks passed
   * - 22, ECO 2
     - slice
     - ab5096f
     - +62.2
     - +12.4
     -
     - 0
     - 0.62%
     - OPEN: goals (listed), 28 checks passed
   * - 22, ECO 1
     - top
     - ab5096f
     - +32.0
     - +11.4
     - +13.1
     - 0
     - 1.74%
     - OPEN: levels (the ECO slice's OPEN), goals (listed), 28 checks passed

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Run
     - Change and record
   * - 11
     - Both levels, first routed (First full pass). The slice's bank macros
       dropped 1.7% and the scan inputs' hold was left unrepaired in layout;
       the top took five floorplan and routing changes from 926 router
       violations to none.
   * - 12
     - Both levels. The slice's early reads (RTL freeze), M5 straps over its
       banks and the scan ports' hold repaired in layout; one buffer ahead of
       each slice's clock pin at the top. The slice passed. The top failed
       its two netlist comparisons on each slice's scan inputs, which the
       layout drives from the top's own part of the chain, and levels,
       since the slice's passing run was in another build folder.
   * - 13
     - Top only; the slice's layout is that of run 12, byte for byte. Each
       slice's clock pin balanced against the top's own registers, at the
       tree and again on the extracted routed database, and each slice's scan
       inputs held at 0 in the top's netlist comparisons, with the reason in
       the top's sign-off configuration. The slice was signed off again in the
       same build ahead of the top. The top failed only hold at FF, by 4.0 ps
       on flit0_ready into u_slice0, where the routed repair had left +9.9 ps
       and flat timing reads +20.8 ps: the sign-off's extraction brings the
       clock to that slice pin 11.8 ps later than the flow's.
   * - 14
     - Top only, slice as in run 13. Hold into the slices' clock pins is
       repaired with 6 ps more uncertainty than elsewhere. Two trials decided
       the figure, each judged with ``--only slack,electrical``: 10 ps more
       gave +10.1 ps of hold and +2.1 ps of setup at sign-off and -8.3 ps
       flat, 6 ps more gave +8.0 and +9.6 and -11.5 ps flat. The hold
       buffers on the flit_ready inputs cost flat setup, which is listed
       open.
   * - 15
     - Both levels; the slice's layout is that of run 12, byte for byte, and
       only its views are new. They give the slice's mean clock insertion for
       slews of 0 to 80 ps at its clock pin, and the top balances each slice's
       pin at the slew that the pin has (Balance at the pin's slew, in First
       full pass). The slices' registers stand 14.1 ps before to 1.2 ps after
       the top's mean, flat timing meets setup at +9.4 ps where run 14 missed
       by 11.5, and the top's sign-off setup falls from +9.6 to +5.1 ps on
       flit3_ready into u_slice3. Both levels passed, the slice ahead of the
       top in the same build.
   * - 16
     - Both levels, from ``make signoff`` in a clean checkout (Closure of the
       base). Two-entry port buffers, reads that wait for their own last line,
       whole-height sub-blocks read across planes, and the slice held to its
       outline of RTL freeze. The column run meets 32 B per cycle; the bench's
       figures over every run miss both targets (9 cycles, 16.09 B per cycle)
       and are listed. The slice failed on IR drop at two leaf clock buffers in
       a macro channel, and make stopped there; the top and the own checks were
       run after it in the same build.
   * - 16, ECO 2
     - The flit merge laid onto the routed slice of run 16 (ECO 2 in the
       slice: flit merge). The hold repair added 505 buffers for one
       endpoint, so the revision has 724 cells added or moved against 300,
       and equiv fails on 18 registers of the merge decision that the patch
       left with the base's cones. ECO 1 laid onto the top of run 16 around
       these slices added 9,007 cells and missed setup by 219 ps, and was
       not judged (ECO 1 at the top: credit threshold).
   * - 17
     - Both levels, from ``make signoff-base`` in a clean checkout (Closure of
       the base, Run 17). The slice's M5 straps at 2.7 um, since the banks'
       halos left a channel's rows on one VDD strap, and leaf clock buffers
       far from their registers moved to them after the tree. Both levels
       end OPEN with only the listed bench goals; the own checks pass.
   * - 17, ECO 2
     - The flit merge laid onto the slice of run 17 (ECO 2 in the slice: flit
       merge, Run 17): the patch proved in two rounds, equiv, frozen and
       slack pass, and 317 cells added or moved miss the goal of 300, which
       is listed. ECO 1 at the top is not laid on run 17.
   * - 18
     - Both levels and both ECO revisions, from ``make signoff`` in a clean
       checkout (Closure of the base, Run 18). The top's repair on the routed
       database aims at 25 ps, which meets the aim of 20 ps of setup on every
       port path. The base is OPEN at both levels with only the listed bench
       goals; the own checks pass.
   * - 18, ECO 1 and 2
     - Both ECOs laid on run 18 (ECO 1 at the top: credit threshold and ECO 2
       in the slice: flit merge, On the base of run 18): the ECO slice's
       views now carry its clock tree, and the patch finder runs with a fixed
       hash seed, so that its patch repeats. Both revisions end OPEN: the ECO
       slice with 313 cells added or moved against 300 and the bench goals
       listed, the ECO top with 44 and the bench goals listed; frozen, equiv
       and slack pass at both, and the own checks pass.
   * - 19
     - Both levels and both ECO revisions from the RTL with reads across
       planes, in a working build (Reads across planes, and Closure of the
       base, Run 19). The slice's hold repair takes the kit's delay cells,
       and its input port and ring registers get 20 ps of extra hold margin.
       The slice ends with only the mix's goal open (and record, made
       without ``--record``), the ECO slice OPEN with 258 cells added; the
       top's ``credit_peer[6]`` port lost its buffer in the repair after the
       tree and is listed. Not a release.
   * - 20
     - Release 1.1: both levels and both ECO revisions from ``make signoff``
       in a clean checkout (Closure of the base, Run 20). Port nets are held
       once buffered, the slice's chains are stitched again by clock leaf
       (45.0% utilization), and an ECO repairs slew on its changed nets. All
       four levels end OPEN on the resharding mix alone; the own checks pass.
   * - 21
     - Slice and top of the ring of shared lines, laid in a working build and
       judged with ``--only slack,electrical`` (Closure of the base, Run 21).
       The scan chains' restitching follows inverter pairs. Slice utilization
       45.8%. The ECO revisions were not laid.
   * - 22
     - Release 1.2: both levels and both ECO revisions from ``make signoff``
       in a clean checkout of the ring's RTL (Closure of the base, Run 22).
       The base levels are run 21's byte for byte. All four levels end OPEN
       on the resharding mix alone; the own checks pass.
   * - 23
     - Trials of credits taken at the descriptor queues' port registers (B),
       after release 1.2: the top and the ECO top laid on run 22's slices in
       a working build (Idle cycles of the resharding mix, section B in
       layout). The base top met timing at sign-off (+24.8 / +11.4 ps, only
       slack and electrical run); the ECO top missed setup by 40.8 to 137.5
       ps in the router's timing on every trial. Not kept, not recorded.

The top's figures of run 12 come from its sign-off of 23 December at
efb4a88. Excerpts of each sign-off report from run 12 on and of the own
checks of runs 15 to 18, 20 and 22 are in runs/excerpts. runs/signoff.csv
holds the figures of the last recorded sign-off of each level and is written
by ``signoff run --record``: every level of both revisions in run 22.
