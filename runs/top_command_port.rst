Command port and the top's long wires
=====================================

The top's first placement (run 1) missed by 127 ps. Two kinds of path failed.

::

   Startpoint: u_slice3 (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: g_slice_queue[3].u_desc_queue.stored[7]$_SDFF_PP0_
        1   18.2   95.1  272.1  272.1 v u_slice3/desc_ready (resharder_slice)
        1    1.2   24.4  141.7  533.2 v rebuffer6471/Y (BUFx3_ASAP7_75t_SL)
        1    1.9   76.7   40.1  708.9 ^ _31117_/CON (FAx1_ASAP7_75t_L)
        ...
                             -127.2   slack (VIOLATED)

   Startpoint: cmd_tdata[53] (input port clocked by core_clk)
   Endpoint: u_cmd_skid.out_data[53]$_DFFE_PP_
        1    0.5   22.7  135.6  684.0 v rebuffer6305/Y (BUFx2_ASAP7_75t_SL)
        ...

The first is the descriptor ready of ``u_slice3``. It leaves the slice 272 ps
after the clock, crosses ``u_slice2`` to the middle band and then feeds the
seven-bit fill count of the descriptor queue, a ripple of full adders. The
second is the command port. Its skid register was placed in the middle band
beside the command queue, so the port's 430 ps of input delay was followed by
a wire across ``u_slice0`` and ``u_slice1``.

Fixes, one per run:

* Run 2 fenced the command skid register and the ring output register into
  the 5 um north strip. The scan swap made those flops anew and dropped
  them from the fence, so it had no effect.
* Run 3 timed synthesis 5% longer than layout, because placed paths came out
  about a tenth slower than the synthesis estimate, and grouped the command
  pins in the middle 30% of the north edge, so the skid register and its
  enable tree stay compact. The global-route figure was -42.9 ps.
* Run 4 repaired timing on global routes. The placement estimate takes the
  mean resistance of all layers, and its repair had sent the wire of the
  descriptor data of ``u_slice3`` round ``u_slice2`` through the west port
  strip, with buffers at x = 2.6 um, where an M7 wire straight across is
  shorter and faster. The scan swap now keeps each flop in its group, so the
  fence took effect, and it made things worse (-175.5 ps on routes). The
  skid's ready input comes from the intake in the middle band and selects all
  130 of its flops, and the intake's extent check reads the skid's output
  register in the same cycle, so with the skid in the north strip both paths
  cross two slices.
* Run 5 left the command skid free again and kept the ring output register
  in the strip.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top, setup at SS
     - Run 1
     - Run 3
     - Run 5
   * - WNS, placement estimate (ps)
     - -127.2
     - -180.9
     - -33.5
   * - TNS, placement estimate (ps)
     - -977.5
     - -937.1
     - -126.6
   * - WNS, global routes (ps)
     - not taken
     - -42.9
     - +17.2

In run 5 the worst paths on global routes are the walker's compare and
select (``u_walker.walk_high[18]`` to ``u_walker.position[28]``, +17.2 ps).
On the placement estimate the descriptor ready of ``u_slice3`` and
``u_slice0`` into the queue's fill count is still 33.5 ps short. Both are
RTL matters: the fill count can be kept as a one-hot or precomputed count so
that ``desc_ready`` selects rather than adds, and a register stage in the
middle band behind the command skid would let its register sit at the pins.

The global router leaves 102 gcell edges over capacity, all on the middle
queue macro and along its east edge (x 96.9 to 102.6 um), over the full height
of the band. East-west wires of the band can cross a macro only on M6, which
the grid's straps share. Not checked: the clock tree
and the slice's clock latency in its view, hold at the fast corner, detailed
routing, and the top's IR drop.

Run 6 took the revised top RTL (shorter box check, credit snapshot and return
paths, more clock gates) with no change of the flow. The worst path on global
routes is now the command port into the skid register, at +3.7 ps, and on
the placement estimate the same path is 30.9 ps short. The overflow over the
middle queue macro is gone.

The command port's buffers all stood in the east port strip, the only row
space between the north edge and the middle band, and the skid register sat
at the east end of the band (x 171 to 185 um). With the pins in the middle of
the north edge each wire first ran some 60 um east along the edge. Run 10
moved the command pins to the east end of the north edge (55% to 97% of its
width), with the ring and scan pins west of them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Top, setup at SS
     - Run 9
     - Run 10
   * - WNS, placement estimate (ps)
     - -30.9
     - +21.9
   * - TNS, placement estimate (ps)
     - -135.8
     - 0
   * - WNS, global routes (ps)
     - +3.7
     - +5.0
   * - Worst command port path, placement estimate (ps)
     - -30.9
     - +40.2

The worst path on global routes is now the walker's compare and select
(``u_walker.walk_high[3]`` to ``u_walker.position[14]``, +5.0 ps), and on
the placement estimate the descriptor ready of ``u_slice0`` into its queue's
fill count (+21.9 ps).
