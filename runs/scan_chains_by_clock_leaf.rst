Scan chains by clock leaf
=========================

Run 19's routed slice held 7,553 um2 of cells, taps included, which is 47.2%
of the frozen outline against the 46% limit. Of its 7,051 hold cells (6,787
``HB1xp67`` and 443 ``HB2xp67`` to ``HB4xp67``, with a few buffers), 6,563
sat on scan links, between the ``QN`` of one scan flop and the ``SI`` of the
next. The repair after the clock tree put in 4,659 of them, the repair on
global routes 1,429 more and the repair on the routed database 963, all as
padding of ends that met hold narrowly.

Cause
-----

``make slice-scan-hold`` takes the hold cells out of the clock tree stage's
database and times every ``SI`` at the fast corner, one corner loaded, on the
placement estimate. A scan link has no logic, so its slack is the clock to
output of about 41 ps and a wire of under 1 ps, less the ``SI`` hold time of
about 6 ps, the 10 ps uncertainty and the skew between the two flops after the
CRPR credit. With the 10 ps repair margin a link needs a hold cell once that
skew exceeds about 15 ps.

Two flops under one clock leaf share their whole clock path except the leaf's
wire, so the CRPR credit (25.2 ps) takes back the 5% early and late derates
and the link meets hold by 25.3 ps. Two flops on different leaves share only
the tree down to some branch, often the root of a gated clock's subtree, and
keep 12.5 ps of credit on average. The stitch after global placement orders
flops by location in columns 4.32 um wide, and the clock tree builder clusters
them differently, so 6,170 of the 10,094 links joined two leaves. Those links
took 6,451 of the 6,563 cells on scan links.

::

   skew (ps)  links   leaf  launch capture   crpr  clk-q  wire  hold   unc  slack    <10    cts routed     um2
     below 0    481    481   142.0   167.0  -25.2   42.7   0.2   6.0  11.8   25.4      0      0      0     0.0
      0 to 5   3901   3443   141.8   167.3  -24.6   43.0   0.2   6.0  11.6   24.7    176    176    198    11.6
     5 to 10    364      0   144.8   169.2  -16.5   42.2   0.1   6.1  10.6   17.6     25     25     96     5.6
    10 to 15   2538      0   142.5   169.4  -14.3   38.7   0.1   6.2  10.4    9.6   1631   1644   2300   134.4
    15 to 20   1825      0   142.4   169.7  -10.1   39.5   0.1   6.1  10.0    6.3   1692   1701   2249   131.3
    20 to 25    935      0   141.3   170.6   -7.5   40.3   0.2   5.8  10.0    2.8    832    844   1640    97.5
 25 and more     50      0   140.0   173.8   -7.4   44.1   0.2   4.9  10.0    3.0     38     41     80     5.0
   same leaf   3924   3924   142.7   168.2  -25.2   43.1   0.2   6.0  11.5   25.3     90     90    112     6.5
  other leaf   6170      0   141.8   168.9  -12.5   39.7   0.1   6.1  10.4    8.8   4304   4341   6451   378.8

The skew column is the capture clock's arrival less the launch clock's, after
the CRPR credit. Launch and capture are the mean clock arrivals in ps, and
the last three columns count the hold cells on those links after the clock
tree stage and in the routed slice, with their area. The links into the
input ports' first registers and the ring node's registers carry those
registers' 20 ps hold uncertainty, which is why some links under one leaf
still needed cells.

A hold margin of its own for the shift mode was not taken up, and whether
the margin's reason holds for scan links was not measured. After the new
stitch the routed slice has 523 cells on scan links (30.6 um2), so such a
margin could save no more than that.

Fix
---

The slice's chains are stitched again in the clock tree stage, after the tree
is built and ahead of its hold repair. Each clock's flops are cut into the
same number of chains of equal length as before, by x, with a leaf's flops
kept together except where a share ends. Each chain walks its share leaf by
leaf, in an even number of columns about one leaf wide (10.8 um), and the
flops of a leaf in the walking direction. The chains keep their ports, clocks
and lengths, and start and end near the south edge (first flops at y 1.1 to
30.6 um, against 1.4 to 46.7 um before). They now cross leaves 629 times.

The new first flop of chain 2 read +6.8 ps of hold from ``scan_in[2]`` in
sign-off's shift mode at the fast corner, where the flow with both corners
loaded read +20.7 ps, which is the difference in the ports' reference arrival
that the input ports' 20 ps hold margin already covers. The flops behind the
``scan_in`` ports now get that margin too.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Slice
     - Run 19
     - By clock leaf
   * - Links between leaves
     - 6,170
     - 629
   * - Hold cells after the clock tree stage
     - 4,659
     - 428
   * - Hold cells, routed
     - 7,051
     - 1,271
   * - ``HB1xp67``, routed
     - 6,787
     - 1,196
   * - ``HB2xp67`` to ``HB4xp67``, routed
     - 443
     - 288
   * - Cell area with taps (um2)
     - 7,553
     - 7,208
   * - Utilization
     - 47.2%
     - 45.1%
   * - Setup, sign-off (ps)
     - +51.5 inside, +82.9 ports
     - +43.0 inside, +66.6 ports
   * - Hold, sign-off (ps)
     - +10.5 inside, +13.3 ports
     - +13.7 inside, +16.2 ports
   * - Scan shift, own check
     - 5 of 5 chains
     - 5 of 5 chains

Sign-off ran with ``--only slack,electrical``, and both checks passed. The
worst setup path inside is ``u_tile_intake.u_port.read_slot_q`` to
``decode_area_q[14]`` (+43.0 ps). The worst port paths are ``tile_valid``
(+75.1 ps) on the input side and ``flit_data[28]`` (+66.6 ps) on the output
side.
The worst hold path is the core reset synchronizer's (+13.7 ps), and the worst
port path into a scan chain ``scan_in[2]`` (+16.2 ps).

On the routed slice the hold cells on ``D`` pins rose from 69 to 205 and
those on other pins (macro inputs and outputs) from 415 to 538. That is
about 23 um2, and the figures above include it.

Not checked: IR drop, DRC, LVS and the rest of sign-off, the top built on the
new slice views and the flat timing across both levels. The ECO revisions
were not laid again on this slice.

Run 20 (release 1.1) laid this stitch with the rest of the flow from a clean
checkout and ran the whole sign-off, the own checks and both ECO revisions on
it (Closure of the base, Run 20). There the routed slice holds 1,132
``HB1xp67`` and 295 ``HB2xp67`` to ``HB4xp67`` cells, 7,196 um2 of cells and
45.0% utilization, and every check but the listed goal passes.
