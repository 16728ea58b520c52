Slew repair after the timing repair
===================================

After run 6 the slice showed five slew misses on the placement estimate (up to
390 ps against the 320 ps limit, on ``rebuffer4423/A`` and its neighbours),
and the top showed ten on global routes, on buffers and walker registers in
the middle band. Both runs ended with the timing repair on global routes, and
no slew repair followed it. Two runs added one.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top, setup at SS
     - Run 6
     - Run 7
     - Run 8
   * - Slew repair after the timing repair
     - none
     - on the placement estimate
     - on global routes
   * - WNS, placement estimate (ps)
     - -30.9
     - -283.9
     - -1,458.8
   * - WNS, global routes (ps)
     - +3.7
     - -243.8
     - -1,441.8
   * - TNS, global routes (ps)
     - 0
     - -11,596
     - -52,098

Both repairs buffered the top's long wires that cross the slices. Buffers
cannot stand over a slice, so each was legalized into a port strip, and the
command port's path in run 8 became a chain of 30 buffers down the east
strip:

::

   Startpoint: cmd_tdata[33] (input port clocked by core_clk)
   Endpoint: u_cmd_skid.skid_data_q[33]$_DFFE_PP_
        1   39.6   18.8   33.6  900.5 v load_slew11962/Y (BUFx24_ASAP7_75t_SL)
        1    1.4   26.5  208.9 1109.4 v load_slew11963/Y (BUFx3_ASAP7_75t_R)
        ...

The slew repair after the timing repair was taken out again (run 9, which
gave the figures of run 6 exactly). The electrical report is now read on
global routes. There the slice has no slew miss, and the top keeps its ten,
the worst 418 ps on ``rebuffer4759/A``. They are left for the repair after
the clock tree, where the wires of the tree are known too.
