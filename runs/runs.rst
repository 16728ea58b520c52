Runs
====

Every run was taken to placement at the slow corner (SS, 0.63 V, 100 C) with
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
