Slice outline from the first synthesis
======================================

The first synthesis of the slice's RTL (run 1) gave far more flops than the
estimate behind the planned 142 x 71 um outline. The floorplan script derives
the outline from the netlist itself, as the specification's section Slice
outline asks, with ``A = S + F * (0.36 - a)``, the growth ``G`` of 20% and
46% utilization.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Planned
     - Run 1
   * - Cells after synthesis
     - 25,000
     - 32,280
   * - Flops
     - 2,600
     - 9,566 (and 8 reset synchronizer flops)
   * - Cell area ``S`` (um2)
     - 
     - 5,386
   * - Cell area with scan flops ``A`` (um2)
     - 3,176
     - 6,082
   * - Outline (um)
     - 142 x 71
     - 188.4 x 94.5

From run 3 on, with synthesis timed 5% longer, the slice has 32,269 cells,
``A`` is 6,115 um2 and the outline is 188.838 x 94.500 um. The top grows with
it to 195.858 x 444.420 um.

The flops dominate. The reorder register alone is 1,536 flops, and the read
rotator, packer and sequencer registers come on top, so 30% of the cells are
flops and 57% of the cell area is flop area once they are scan flops.

Placement met timing with margin at the slow corner, and no change of the
floorplan followed.

::

   Startpoint: u_read_rotator.bank_member[1]$_DFF_P_
   Endpoint: u_reorder.control_triple_q[14]$_DFF_P_
        4    4.8  172.2  112.9  227.2 ^ _48000_/CON (FAx1_ASAP7_75t_R)
        ...
                                 45.4   slack (MET)

The worst slice path in run 4 is the same reorder control path, at +43.1 ps
on the placement estimate and +45.6 ps on global routes. The global router
finds no overflow. Its tightest spot, at 120% of what detailed routing can
fill, lies over the macro row where the second and third bank pairs abut
(x 94.6, y 84.4 um), and 3.9% of the die is above 100%.

Not checked: the clock tree, hold at the fast corner, detailed routing and
IR drop. Scan chains are not stitched yet, so ``SI`` of each scan flop is
tied to its own output for now.
