First full pass
===============

Runs 11 and 12 took both levels from the scan netlist to a routed, merged GDS
and through the whole sign-off. The flow adds five stages to the placement of
runs 1 to 10: scan stitching after global placement, the clock trees with both
corners loaded, global and detailed routing with fill, a repair on the routed
database with its extracted parasitics, and the GDS merge. The slice's timing
views and abstract are written from its final database, one corner a session.

.. image:: resharder_slice_route.png
   :width: 600px
   :alt: routed slice, with the bank macros along the north edge

.. image:: resharder_route.png
   :width: 300px
   :alt: routed top, with four slices and the middle band

Scan chains
-----------

Each clock has its own chains, four on ``core_clk`` and one on ``ring_clk``,
so no chain changes clock and no lockup latch is needed. A clock's flops are
cut by x into equal shares and each share is walked up and down in an even
number of columns, so each chain starts and ends on the slice's south edge
beside its scan pins. The first stage of each synchronizer stays out of the
chains. At the top each chain enters from its ``scan_in`` port, passes the
top's own flops of its clock and enters ``u_slice0``, and the slices pass it
on in order to ``scan_out``. The stitch stage writes each level's chain
lengths to ``scan_chains.txt``: 2,364 flops on each ``core_clk`` chain of the
slice and 108 on its ``ring_clk`` chain in run 11, and 2,374 or 2,375 and 108
in run 12, whose RTL has the early reads and 43 flops more.

Slice
-----

The first routed slice (run 11) routed with no violations and met setup, and
the sign-off failed on two items only:

::

   ir     drop/VDD  1.677 % (at most 1), 11.7 mV at u_tile_buffer.g_bank[2].u_bank.u_macro
   ir     drop/VSS  1.6149 % (at most 1), 11.3 mV at u_tile_buffer.g_bank[7].u_bank.u_macro
   slack  hold/shift/FF  -0.019337 ns, scan_in[1] to u_packer.g_row[7].g_slot[2].value_q[10]$_DFF_P_/SI

The banks take their current through their M4 bars, which the core's M5 straps
at 5.4 um cross only once or twice a bank. Each bank now has M5 straps of its
own at 1.08 um, joined to the M6 straps above. The hold miss was on the path
from a scan input port into its chain's first flop. The layout reads the
functional constraints, whose false hold path on ``scan_in`` left that path
unrepaired, so the layout now times the scan ports' hold at the shift mode's
minimum delays.

Run 12 also carries the early reads of the slice (the specification's
transpose buffer), which the throughput goal called for. The slice passed the
whole sign-off:

::

   SIGNOFF PASS resharder_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Slice, sign-off
     - Limit
     - Run 11
     - Run 12
   * - Setup slack, func SS (ps)
     - 0
     - +47.5
     - +41.2
   * - Hold slack, worst mode and corner (ps)
     - 0
     - -24.3 (shift)
     - +8.6 (func FF)
   * - Static IR drop
     - 1%
     - 1.68%
     - 0.72%
   * - Router violations, DRC, LVS
     - none
     - none
     - none
   * - Power in the workload (mW)
     -
     - 66.7
     - 67.0
   * - Die (um)
     -
     - 188.028 x 94.500
     - 189.000 x 94.500

The worst setup path of run 12 runs in the sequencer, from
``u_sequencer.outer_remaining_q[6]`` to ``u_sequencer.class_id_q[13]``
(+41.2 ps), and the worst hold path in the packer at FF (+8.6 ps). The sign-off
counts 51.2% utilization with the macros; by the specification's definition
(without the macros) the own check reads 45.5%.

Top
---

The top's first detailed route left 926 violations, and five changes took it
to none:

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Change
     - Violations
     - Where they stood
   * - none
     - 926
     - the slices' south pins, and the queue macros' pin edges
   * - obstructions of the slice's abstract clipped to its outline
     - 754
     - the queue macros' pin edges, 135% full in global routing
   * - soft blockages of 2.16 um round the queue macros
     - 961
     - the same, worse on M6
   * - middle band 45 to 60 um, port strips 3.5 to 5 um, 20% of each layer
       kept from global routing
     - 379
     - pin edges of the two middle queue macros
   * - 50% of M2 to M5 kept along each macro's pin edge
     - 343
     - 261 of them at the pin edge of ``g_slice_queue[2]``
   * - every queue macro unmirrored, at one offset from the M3 and M5 tracks
     - 0
     -

The abstract blocked every layer over the slice's full extent, and the rails
of its outer rows reach 23 nm past its outline, so the top's wires could not
reach the slice's south pins without a short. The last change decided the
rest. The two macros that failed had a vertical track crossing their
0.024 um pins, and the router's vias onto those pins broke the spacing to the
macros' own M4 supply bars, which start 0.048 um inside the edge. The macro
whose track missed its pins routed clean, so every macro now takes that
offset.

Setup at the top first missed on the flit and activation ports, which run
from the top's pins straight to the slices' pins:

::

   Startpoint: flit0_ready (input port clocked by core_clk)
   Endpoint: u_slice0 (rising edge-triggered flip-flop clocked by core_clk)
                         480.0 1040.7 ^ input external delay
        1    0.6    7.8   15.8 1060.7 ^ hold15587/Y (BUFx3_ASAP7_75t_SL)
        1    1.6   17.9   27.3 1088.1 ^ input5140/Y (BUFx2_ASAP7_75t_R)
                   58.5   15.8 1129.7 ^ u_slice0/core_clk (resharder_slice)
                               -13.1   slack (VIOLATED)

The tree builder brings each slice's clock pin in time for the slice's latest
register, by the view's largest clock tree delay, while the port budgets of
both levels count from the mean arrival of their registers. The slices'
registers then stood about 40 ps ahead of the top's own, which the 25 ps left
to the top on these ports cannot absorb. Flat timing (the own check) showed
the same miss as -44.1 ps with two delay buffers on each slice's clock pin,
where the slices stood 40 ps late instead. One buffer ahead of each slice's
clock pin brings the two means together:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top, the flow's extracted timing at SS
     - No delay
     - Two buffers
     - One buffer
   * - Setup after routing (ps)
     - -13.1
     - -4.7
     - +13.8
   * - Setup after the routed repair (ps)
     - not run
     - -0.2
     - +23.5
   * - Hold after the routed repair, FF (ps)
     - not run
     - +11.7
     - +7.1
   * - Flat timing, func SS (ps)
     - not run
     - -44.1
     - -3.1

Balanced slice clock pins (run 13)
----------------------------------

The top's sign-off of run 12 passed setup at +30.5 ps and hold at +1.7 ps,
and flat timing still missed by 3.1 ps on two ``flit0_ready`` ends. The
inputs' budgets count from the register nearest the mean clock arrival. At
the top alone that mean is the top's own registers', about 507 ps at SS; flat,
the slices' 38,048 registers weigh in, and they stood 18 to 45 ps after the
top's, so the mean and every input's start moved about 26 ps later. That is
the gap between the top's +23.5 ps in the flow and -3.1 ps flat on the same
path, and with it the top's inputs into the slices held hold by only a few
ps at FF.

A fixed buffer could not serve: the tree estimates the top's own registers
about 42 ps later than extraction finds them and the slices' pins about 24 ps
later, and the slices' pins differ among themselves by up to 25 ps. Each
slice's views now give the mean insertion of its registers from an ideal clock
at its pin (297.3 ps at SS, 163.8 at FF). The tree stage gives each slice's
clock pin one or two strong buffers (BUFx8, BUFx12f, BUFx16f) that bring the
pin's arrival plus that mean nearest the top's own mean on the estimates, and
the repair on the routed database resizes the buffer next to the pin, or
takes it out, on the extracted parasitics before it repairs setup and hold.
The strong buffers keep the pin's slew low, near the ideal clock of the
views, whose mean would otherwise read too short.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - At SS, flat timing of the top with four slices
     - Run 12
     - Fixed choice on the estimates
     - Run 13
   * - Slices' registers after the top's mean (ps)
     - 18 to 45
     - 18 to 41
     - 5 to 27
   * - Worst setup, flat (ps)
     - -3.1 (2 ends)
     - -10.1 (53 ends)
     - +14.6
   * - Worst hold, flat, FF (ps)
     - +9.2
     - +9.2
     - +9.2
   * - Setup and hold after the routed repair, flow (ps)
     - +23.5, +7.1
     - +22.0, +5.5
     - +28.8, +8.7

The middle column is the tree stage's choice alone, without the second
balance on the routed database; it was built once and not kept. The worst hold
lies inside the slices in every column.

Hold into the slices' pins (run 14)
-----------------------------------

Run 13's sign-off failed hold at FF alone, by 4.0 ps on ``flit0_ready`` into
``u_slice0``:

::

   slack  hold/func/FF  -0.004002 ns (at least 0), flit0_ready to u_slice0/flit_ready; 1 of 9683 endpoints miss

The routed repair had left +9.9 ps on that path and flat timing reads
+20.8 ps. Two causes add up. The sign-off's own extraction brings the clock
to the pin of ``u_slice0`` 11.8 ps later than the flow's: 4 ps of it on the
last wire, which runs 95 um along the channel from the delay buffer in the
port strip, since the channel has no rows, and the rest in the tree ahead of
it. The other 10.9 ps, between the flow's +9.9 ps and
flat timing's +20.8 ps on the same extraction, lie between the slice's timing
view and its netlist; their cause was not traced. The flow now repairs hold into the slices' clock pins with 6 ps
more uncertainty than elsewhere. The flit_ready inputs lie in a narrow window
between setup at SS and hold at FF, and every ps of hold there costs about two
of setup:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top, sign-off and flat timing
     - Run 13, no margin
     - 10 ps more
     - Run 14, 6 ps more
   * - Sign-off setup, func SS (ps)
     - +27.1
     - +2.1
     - +9.6
   * - Sign-off hold, FF (ps)
     - -4.0
     - +10.1
     - +8.0
   * - Flat setup, func SS (ps)
     - +14.6
     - -8.3
     - -11.5

The middle column was built once, judged with ``--only slack,electrical``,
and not kept. The flat miss stood open in signoff/pending until run 15.

Balance at the pin's slew (run 15)
----------------------------------

The flat miss of run 14 was read path by path at SS. Each input's budget
counts from the register nearest the mean clock arrival, and flat timing
takes that mean over all 41,788 registers of both levels. In run 14 the
slices' registers stood after the top's own (top 506.4 ps; ``u_slice0`` to
``u_slice3`` 527.0, 508.8, 511.6 and 533.4 ps), so every input's start moved
12.6 ps later than at the top alone. ``u_slice0``, 20.6 ps late, also made
its ``flit_ready`` input need a hold buffer at the top (32.1 ps at SS), which
``flit1_ready`` did without, and the two together gave -11.5 ps where
``flit1_ready`` read +14.7 ps on the same slice path.

The routed repair had judged ``u_slice0`` 4.7 ps late, not 20.6. The
difference is the slew at the slice's clock pin: the views gave the slice's
mean insertion from an ideal edge at its pin, while the wire to ``u_slice0``'s
pin runs 95 um along the channel, which has no rows for a buffer, and brings
a 46 ps edge that slows the slice's first clock buffer. The slice's views at
the slew of its pin, measured on the routed slice at SS:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Slew at the slice's ``core_clk`` pin (ps)
     - 0
     - 20
     - 40
     - 60
   * - Mean insertion of the slice's registers, SS (ps)
     - 297.3
     - 304.7
     - 311.8
     - 317.7
   * - Mean insertion, FF (ps)
     - 163.8
     - 169.7
     - 173.8
     - 176.6

The views now give that mean for slews of 0 to 80 ps, each corner in a
session of its own, and both balances at the top read it at the slew that the
pin has. The delay cells may be weaker buffers too (BUFx6f to BUFx24), for
finer steps. The slice's layout is unchanged; the top is built again from its
tree.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - At SS, flat timing of the top with four slices
     - Run 14
     - Run 15
   * - Slices' registers from the top's mean (ps)
     - +2.4 to +27.0
     - -14.1 to +1.2
   * - Mean of all registers, flat (ps)
     - 519.0
     - 504.0
   * - Worst setup, flat (ps)
     - -11.5 (59 ends)
     - +9.4
   * - Worst hold, flat, FF (ps)
     - +9.2
     - +9.2

``u_slice0`` now has no delay cell and stands 14.1 ps early: the tree stage
judged it 1.9 ps early on the estimates, and the routed repair can only
resize or take out a cell, not add one. Its ``flit0_ready`` input now passes
the port buffer alone (a BUFx6f in SLVT, 17.2 ps at SS) with no hold buffer
at the top. After the routed repair the flow read +9.4 ps of setup and
+11.7 ps of hold.

The top's sign-off is in the runs table, with its open items in
signoff/pending.
