Closure of the base
===================

Run 16 rebuilt both levels from the changed RTL with ``make signoff`` from a
clean checkout with an empty build folder, and recorded its figures in
runs/signoff.csv. The RTL changed after freeze for two reasons, each named in
its commit: the port buffers, whose ready and valid inputs enabled every data
flop behind them, and the read side, where the column run measured 31.51
bytes per cycle and single-chunk planes 10 cycles. The bench now prints its
figures on every run that measures them, so the locked goals over all runs
see the shapes that miss.

Port buffers
------------

In run 15 ``flit_ready`` enabled all 546 data flops of the slice's output
buffer, and each valid input the data flops of its buffer. It bound the top
at +5.1 ps of setup on ``flit3_ready`` against +9.8 ps of hold on
``flit0_ready``, with three hold buffers on the slice's own path. Every port
buffer now has two entries. A free write slot loads its input on every edge,
and the output is the head entry through a registered select, so the ready
and valid inputs reach only the handshake state. The old and the new buffer
were compared at their ports by a miter proved by induction at widths 4 and
273 outside the project; three wrong variants failed it. The flops reached
from each input, counted in the synthesized netlists:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Input
     - Before
     - After
     - Level
   * - ``flit_ready``
     - 550
     - 6
     - slice
   * - ``act_in_tvalid``
     - 521
     - 9
     - slice
   * - ``desc_valid``
     - 119
     - 5
     - slice
   * - ``tile_valid``
     - 51
     - 5
     - slice
   * - ``cmd_tvalid``
     - 133
     - 5
     - top

``credit_valid`` reaches the registered per-peer return decode, whose other
inputs are the peer bits, so it was left. ``ring_in_valid`` still enables the
ring node's packet registers, because a boundary register would add a ring
cycle at every node, and its path has about 4 ns to spare.

Read side
---------

Each read now waits for its own last line rather than its sub-block's, still
from the block's last three lines on. A column-order block of 4 rows of 64
chunks read as one sub-block then starts early, and the column run goes from
31.51 to 32.00 bytes per cycle and from 7 to 2 cycles of latency. A sub-block
as high as its block is read as one plane of ``h*d`` rows, since its rows
are consecutive flattened rows. The third attempt, the plane index in the
bank rotation for reads across planes, was reasoned out and not built: the
rotation must stay constant on each line, and plane boundaries fall inside
lines wherever ``wx*wy`` is not a multiple of 8. The two targets that still
miss stand in signoff/pending and under each target in the specification.

A sub-block that starts early reads each line as the writer fills it, and
can leave with gaps. The bench's check that segment-read sub-blocks leave at
one beat per cycle failed on such sub-blocks in 7 of 12 runs, and the
interface now states that pace only for sub-blocks that start 8 or more
cycles after their block's last beat (3,114 sub-blocks in the narrow run).
Sub-blocks that start earlier are not checked for pace.

Outline
-------

The slice's floorplan derived its outline from the synthesized area, so the
changed RTL grew the die to 189.324 x 95.040 um (17,993 um2) in a first whole
run, whose slice sign-off failed the locked die area of 17,861 um2. The
settings now hold the outline of RTL freeze, 189.000 x 94.500 um.

Whole run
---------

``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout
of commit 24a3c6c with an empty build folder. The slice's sign-off failed on
static IR drop, so make stopped before the top. The top's sign-off and the
own checks were then run in the same build, the top after the slice, as make
would have run them.

::

   FAIL  ir           1 of 2 items passed, 1253 s
           fail drop/VDD: 1.3469 % (at most 1), 9.43 mV at clkbuf_leaf_118_core_clk (113.238, 92.07)
   OPEN  goals        3 of 5 items passed, 0 s
   SIGNOFF FAIL resharder_slice (not signed off): 26 passed; failed: ir; open: goals

The top's sign-off then failed on two items besides its open goals:

::

   FAIL  clocks       14 of 16 items passed, 1699 s
           fail slew/func/TT: 64.814 ps (at most 60), ring_out_data_q[3]$_DFF_P_/CLK; 5 of 3882 pins over
   FAIL  levels       0 of 1 items passed, 0 s
           fail resharder_slice: build/signoff/resharder_slice/report.json says FAIL
   SIGNOFF FAIL resharder (not signed off): 26 passed; failed: clocks, levels; open: goals

The ring clock's slew at the north strip's ring output register was not
traced; run 15 held it within 60 ps. Both items are listed in
signoff/pending. The own checks all passed on these layouts.

The slice's drop sits at two BUFx12f leaf clock buffers that the tree stage placed in
the top row of a macro channel, under the north edge, at 104.0 and 112.8 um.
Run 15 read 0.72% on the same grid, and the first whole run of run 16, on the
outline that the changed RTL derived (0.3% larger), passed at under 1%. The
fix, keeping the tree's buffers out of the channel rows, was not tried before
this record. The miss is listed in signoff/pending.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 15
     - Run 16
     - Source
   * - Slice setup, func SS (ps)
     - +41.2
     - +32.2
     - sign-off
   * - Slice hold, func FF (ps)
     - +8.6
     - +9.0
     - sign-off
   * - Top setup, func SS (ps)
     - +5.1 (flit3_ready)
     - +3.0 (cmd_tdata)
     - sign-off
   * - Top hold, func FF (ps)
     - +9.8 (flit0_ready)
     - +11.5 (credit tracker)
     - sign-off
   * - ``flit_ready`` into the slices, setup SS / hold FF (ps)
     - +5.1 / +9.8
     - +19.9 / +9.4, in two trials (note)
     - sign-off, slack only
   * - Credit tracker compare into the descriptor queues, setup SS (ps)
     - +106.3
     - +68.4, in a trial (note)
     - timing session on the sign-off's layout
   * - Slice IR drop, VDD
     - 0.72%
     - 1.35%
     - sign-off
   * - Slice power, workload (mW)
     - 67.0
     - 68.5
     - sign-off
   * - Slice cells after synthesis
     - 32,256
     - 32,665
     - sign-off
   * - Column run (B per cycle, cycles)
     - 31.51, 7
     - 32.00, 2
     - bench
   * - Lowest rate over every run (B per cycle)
     - not printed
     - 16.09 (narrow run)
     - bench
   * - Worst latency over every run (cycles)
     - not printed
     - 9 (narrow run)
     - bench

The two trials were layouts judged with ``--only slack,electrical``: setup of
``flit_ready`` on the changed RTL with the 0.3% larger slice, and its hold and
the tracker's compare on the port buffers alone. Neither figure was read in
run 16 itself.

The command input's setup of +3.0 ps is the top's worst path in run 16. It
runs from the north edge through the east port strip to the command buffer
in the middle band, which the trial on the larger slice read with more
margin; it was not traced further. The aim of 20 ps of setup and 10 ps of
hold on every port path is therefore not met.

Run 17
------

Run 17 took the two misses of run 16 to their causes and rebuilt both levels
with ``make THREADS=8 signoff-base SIGNOFF_FLAGS=--record`` from a clean
checkout of commit 31af8f7 with an empty build folder. The RTL is that of run
16. Both levels end in SIGNOFF OPEN, with the two bench goals as the only open
items, and the own checks all pass.

The slice's drop came from its grid, not from the clock tree alone. The banks'
halos cut every M5 strap that touches them, and at the core's pitch of 5.4 um
the VDD strap at each channel's east edge fell inside the halo. The channel of
banks 4 and 5 kept one VDD strap, at 108.5 um, so its rows drew their current
up to 5 um along the M1 and M2 rails, and the two leaf buffers at 113.2 um sat
at the far end. A trial that moved every clock buffer out of the channels read
1.14%, because the next clock buffer then stood at the channel's foot, where
the same strap is cut. A trial with the slice's M5 straps at 2.7 um read
0.62%, and that grid is now the slice's.

The ring clock's leaf at the north strip was placed by the tree builder at
198.0 um, 108 um from the middle of its six registers, and was fed from a
buffer at 2.9 um. After the tree is built, the clock stage now moves a leaf
buffer that stands more than 20 um from the middle of its registers to that
middle, and leaves the leaves that drive a slice's clock pin alone. It moved
two leaves at the top and one in the slice. The worst clock slew at TT fell
to 47.1 ps, at ``ring_out_valid_q``.

::

   PASS  ir           2 of 2 items passed, 1128 s
   OPEN  goals        3 of 5 items passed, 0 s
   SIGNOFF OPEN resharder_slice (not signed off): 27 passed; open: goals
   PASS  ir           2 of 2 items passed, 612 s
   PASS  clocks       16 of 16 items passed, 1637 s
   SIGNOFF OPEN resharder (not signed off): 27 passed; open: levels, goals

The top's levels item is open because the slice's verdict is OPEN, not PASS.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 16
     - Run 17
     - Source
   * - Slice IR drop, VDD
     - 1.35%
     - 0.62%
     - sign-off
   * - Top IR drop, VSS (worst rail)
     - 1.74%
     - 1.74%
     - sign-off
   * - Top clock slew at TT (ps)
     - 64.8
     - 47.1
     - sign-off
   * - Slice setup, func SS (ps)
     - +32.2
     - +43.5
     - sign-off
   * - Slice hold, FF (ps)
     - +9.0
     - +9.8
     - sign-off
   * - Top setup, func SS (ps)
     - +3.0 (cmd_tdata)
     - +12.9 (credit_peer[6])
     - sign-off
   * - Top hold, FF (ps)
     - +11.5
     - +11.5
     - sign-off
   * - Credit tracker compare into the descriptor queues, setup SS (ps)
     - +68.4, in a trial
     - +96.4
     - timing session on the routed top
   * - Flat timing, setup SS / hold FF (ps)
     - +3.0 / +8.8
     - +7.6 / +11.3
     - own check
   * - Power, workload at TT (mW)
     - 68.5 slice, 319.5 all levels
     - 68.5 slice, 319.0 all levels
     - sign-off
   * - SLVT share of cells
     - 2.7% slice, 13.5% top
     - 3.8% slice, 7.3% top
     - own check

The tracker's compare figure comes from a timing session on the top's routed
database with the router's extraction (report_checks from
``u_tracker.head_credits`` into the descriptor queues), not from the
sign-off's own timing. The top's worst path is now the credit return input
``credit_peer`` into the tracker's return select, a port path of +12.9 ps,
and the command input reads above it. The aim of 20 ps of setup on every
port path is still not met. At the top, hold is above 10 ps on every path.
The slice's worst hold, +9.8 ps, is on an internal scan path, and its port
paths were not read on their own.

Run 18
------

Run 18 took the port aim of run 17 to its cause. The top's repair on the
routed database aimed at 5 ps of setup, so it left ``credit_peer`` into the
tracker's return select at +12.9 ps. That input crosses 110 um from the east
edge to the tracker through five buffers that the slew repair placed before
timing was known. The repair now aims at 25 ps, above the 20 ps given to
every port path, and rebuffers that input. A trial layout judged with
``--only slack,electrical`` read +32.9 ps of setup and +11.5 ps of hold, and
the setting became the top's. The slice did not change, and its layout of
run 18 is that of run 17 byte for byte.

Both levels were rebuilt with the ECO revisions by ``make THREADS=8 signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of commit 4ab87ad with an
empty build folder. The base levels end in SIGNOFF OPEN, with the two bench
goals as the only open items, and the own checks all pass.

::

   SIGNOFF OPEN resharder_slice (not signed off): 27 passed; open: goals
   PASS  slack        42 of 42 items passed, 133 s
   PASS  ir           2 of 2 items passed, 632 s
   SIGNOFF OPEN resharder (not signed off): 27 passed; open: levels, goals
   own checks: 6 passed, 0 failed

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 17
     - Run 18
     - Source
   * - Top setup, func SS (ps)
     - +12.9 (credit_peer[6])
     - +32.9 (credit_peer[6])
     - sign-off
   * - Top hold, FF (ps)
     - +11.5
     - +11.5
     - sign-off
   * - Slice setup, func SS / hold FF (ps)
     - +43.5 / +9.8
     - +43.5 / +9.8
     - sign-off
   * - Worst port path hold, slice (ps)
     - not read
     - at least +10.4 (core_clk), +13.3 (ring_in_data[3])
     - sign-off
   * - Flat timing, setup SS / hold FF (ps)
     - +7.6 / +11.3
     - +21.9 / +11.3
     - own check
   * - Credit tracker compare from head_credits, setup SS (ps)
     - +96.4
     - +96.4
     - make tracker-slack
   * - Top IR drop, VSS (worst rail)
     - 1.74%
     - 1.74%
     - sign-off
   * - Power, workload at TT (mW)
     - 68.5 slice, 319.0 all levels
     - 68.5 slice, 319.0 all levels
     - sign-off
   * - Top cells routed, SLVT share
     - 33,966, 7.3%
     - 33,967, 7.5%
     - own check

The aim of 20 ps of setup and 10 ps of hold on every port path is met at both
levels in run 18. At the top the worst setup of any path is +32.9 ps and the
worst hold +11.5 ps. In the slice the worst setup of any path is +43.5 ps,
and the sign-off's hold report of mode ``func`` at FF lists five internal
scan paths of ``core_clk`` from +9.8 to +10.4 ps as that group's worst, so
every port path of ``core_clk`` holds at least +10.4 ps; ``ring_in_data[3]``
is the worst of ``ring_clk`` at +13.3 ps. The flat check's worst setup is
now a slice's output buffer into ``flit_peer`` and ``flit_data`` at +21.9 ps.

Correlation with the sign-off
-----------------------------

The flow's reports after routing read setup up to 31 ps below the sign-off's
and hold up to 6 ps above it. They were compared with the sign-off on run 18's
routed layouts of all four levels. Each step below changes one thing in a
timing session on the level's final database, from the flow's own session to
the sign-off's, so that every gap is measured alone. Setup is read at SS and
hold at FF, in mode ``func``, in ps, as the worst of the level.

.. list-table:: Steps from the flow's report to the sign-off
   :header-rows: 1
   :widths: 24 76

   * - Step
     - Session
   * - Flow report
     - The figures that the last stage wrote (reports/repair_figures.txt,
       reports/eco_figures.txt) in the session that routed the level.
   * - Own session
     - A new session of the router on final.odb with final.spef read at SS
       and FF, as ``make tracker-slack`` reads it.
   * - One corner
     - SS alone for setup, FF alone for hold.
   * - Parasitics first
     - The SPEF read before the constraints, as the sign-off reads it.
   * - Sign-off's extraction
     - The sign-off's SPEF (parasitics/SS.spef) in place of final.spef.
   * - Sign-off's constraints
     - The sign-off's sequential Liberty copies, and the constraints without
       the flow's changes for layout (``scan_en`` free, hold uncertainty at
       the slices' clock pins).
   * - Sign-off's timer
     - OpenROAD on the sign-off's database, with all of the above.
   * - Sign-off
     - report.json of run 18.

.. list-table:: ECO top (``resharder_eco``)
   :header-rows: 1
   :widths: 24 12 12 52

   * - Step
     - Setup
     - Hold
     - Cause of the gap to the step above
   * - Flow report
     - +1.8
     - +11.6
     -
   * - Own session
     - +17.8
     - +11.6
     - parasitics of the report (below), +16.0
   * - One corner
     - +21.2
     - +11.6
     - the port budgets' reference register, +3.4
   * - Parasitics first
     - +21.2
     - +11.6
     -
   * - Sign-off's extraction
     - +18.4
     - +11.5
     - extraction, -2.8 on the worst path, +8 to +18 inside the top
   * - Sign-off's constraints
     - +18.4
     - +11.5
     -
   * - Sign-off's timer
     - +32.5
     - +11.5
     - reference register's clock at the output ports, +14.1
   * - Sign-off
     - +32.5
     - +11.5
     -

.. list-table:: Base top (``resharder``)
   :header-rows: 1
   :widths: 24 12 12 52

   * - Step
     - Setup
     - Hold
     - Cause of the gap to the step above
   * - Flow report
     - +18.2
     - +11.6
     -
   * - Own session
     - +18.2
     - +11.6
     -
   * - One corner
     - +23.2
     - +11.6
     - the port budgets' reference register, +5.0
   * - Parasitics first
     - +22.8
     - +11.6
     - the port budgets' reference register, -0.4
   * - Sign-off's extraction
     - +19.5
     - +11.5
     - extraction, -3.3
   * - Sign-off's constraints
     - +19.5
     - +11.5
     -
   * - Sign-off's timer
     - +32.9
     - +11.5
     - reference register's clock at the output ports, +13.4
   * - Sign-off
     - +32.9
     - +11.5
     -

.. list-table:: ECO slice (``resharder_slice_eco``)
   :header-rows: 1
   :widths: 24 12 12 52

   * - Step
     - Setup
     - Hold
     - Cause of the gap to the step above
   * - Flow report
     - +0.3
     - +8.2
     -
   * - Own session
     - +12.7
     - +2.4
     - parasitics of the report, +12.4 and -5.8
   * - One corner, parasitics first
     - +12.7
     - +2.4
     -
   * - Sign-off's extraction
     - +18.5
     - +2.1
     - extraction, +5.8 and -0.3
   * - Sign-off's constraints
     - +18.5
     - +2.1
     -
   * - Sign-off's timer
     - +18.7
     - +2.1
     - cell delays, +0.2
   * - Sign-off
     - +18.7
     - +2.1
     -

.. list-table:: Base slice (``resharder_slice``)
   :header-rows: 1
   :widths: 24 12 12 52

   * - Step
     - Setup
     - Hold
     - Cause of the gap to the step above
   * - Flow report
     - +32.1
     - +11.4
     -
   * - Own session
     - +32.1
     - +11.3
     - parasitics of the report, -0.1
   * - One corner, parasitics first
     - +32.1
     - +11.3
     -
   * - Sign-off's extraction
     - +39.4
     - +9.8
     - extraction, +7.3 and -1.5
   * - Sign-off's constraints
     - +39.4
     - +9.8
     -
   * - Sign-off's timer
     - +43.5
     - +9.8
     - cell delays, +4.1
   * - Sign-off
     - +43.5
     - +9.8
     -

The causes, largest first:

* Parasitics of the report. The router's session keeps the parasitics it
  has until a written SPEF is read back. The reports after routing, repair
  and ECO therefore read the global routes' estimates, or the base's SPEF with
  the ECO's estimates on the changed nets, and not the extraction written
  just before. On the ECO top the report's worst path,
  ``u_tracker.head_credits[1]`` into descriptor queue 3, read +1.8 ps, and
  +30.3 ps or more on the written SPEF. On the ECO slice the report read
  hold 5.8 ps better than the SPEF does, at +8.2 where the sign-off reads
  +2.1. The stages now read their written SPEF back at each corner before
  they report.
* Reference register of the port budgets. ``at_mean_arrival`` takes the
  register nearest the mean clock arrival at every corner loaded, so a
  session with SS and FF can pick another register than SS alone. The
  slices' flit outputs at the top read 3 to 11 ps worse with both corners
  (``flit0_data[174]`` of the ECO top +24.1 against +35.0).
* Timer. With the same database, SPEF, Liberty and constraints, the router
  times an output whose budget counts from a reference register against that
  register's early clock arrival, derated by 0.95, with a reconvergence
  credit. OpenROAD takes its late arrival without derate. ``flit0_data[174]``
  of the ECO top reads +18.4 in the router and +83.4 in OpenROAD. The slices'
  flit outputs are the worst paths of both tops in the router, so the tops'
  worst setup reads 13 to 14 ps lower there. In the router's own session on
  the base top, 49 endpoints lie under the 25 ps that the top's repair aims
  at, 48 of them flit outputs, and the sign-off reads none under +32.9 ps.
  Inside the slice one cell on the worst path differs (``_55286_``, an
  SLVT OA332x1): 42.2 ps in the router and 38.2 in OpenROAD.
* Extraction. The router's extractor gives the ECO top 7.4% more
  capacitance than the sign-off's, which extracts with the kit's via figures
  (45,679 against 42,525 fF over 36,834 nets, and 1.6% less resistance).
  Setup inside the levels reads 6 to 18 ps worse, and hold reads better by
  1.5 ps in the slice and 0.3 ps in the ECO slice, so the flow's hold figure
  is the optimistic one.
* The sign-off's Liberty copies, its constraints without the flow's changes
  and the order of SPEF and constraints moved no worst figure by more than
  0.4 ps.

Each level now also gets a final timing report, made by ``make slice``,
``make top`` and the ECO targets: the open tool extracts the final DEF as the
hand-off does, with the kit's via figures, and times it one corner a session
with the SPEF read before the constraints. Its figures in
reports/final_SS.txt and reports/final_FF.txt equal the sign-off's on all four
levels of run 18:

.. list-table:: Final timing report against the sign-off, run 18
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Setup, report
     - Setup, sign-off
     - Hold, report
     - Hold, sign-off
   * - Base slice
     - +43.5
     - +43.5
     - +9.8
     - +9.8
   * - Base top
     - +32.9
     - +32.9
     - +11.5
     - +11.5
   * - ECO slice
     - +18.7
     - +18.7
     - +2.1
     - +2.1
   * - ECO top
     - +32.5
     - +32.5
     - +11.5
     - +11.5

With the SPEF read back, the stages' own reports of run 18 now read +32.1
and +11.3 ps (base slice) and +17.8 and +11.6 ps (ECO top), and the
layouts made again with the changed scripts are those of run 18, DEF for DEF.
The ECO slice's stage was not run again.

What stays open: the repair on the routed database, the ECO's repair and
their reports still time with the router's extraction and timer and with SS
and FF in one session. At the tops the repair aims its 25 ps at a reading
that is 13 to 14 ps below the sign-off's on the worst path and up to 65 ps
below on the flit outputs, and that margin was not set again on the final
timing report. The flow's hold figure in the slices is 0.3 to 1.5 ps above
the sign-off's, and only the final timing report reads it as the sign-off
does.

Run 19
------

Run 19 lays both levels and both ECO revisions from the RTL with reads across
planes (Reads across planes, in runs/), in a working build rather than a
clean checkout, and judges each level with the sign-off as it is laid. It is
not a release.

The slice's cell area grew with the new sequencer (Reads across planes,
Area), so the slice's hold repair now takes the kit's delay cells, which put
one cell where the scan chains took a buffer. The delay cells stay out of the
top's hold repair, where on the credit return inputs they cost 15 ps of setup
(``credit_peer[6]`` at +16.3 ps). The slice's first layouts of the new RTL
read hold at the input ports below the flow's repair (+5.0 ps on
``desc_data[38]``, then -0.2 ps on ``desc_data[31]`` and +9.5 ps on
``ring_in_data[3]``). With both corners loaded the flow takes the ports'
reference arrival from either corner, while sign-off takes it at the fast
corner alone. The input port registers and the ring node's now get 20 ps of
extra hold margin in the flow. A top repaired at 40 ps instead of 25 moved a
gate onto the ``credit_peer[6]`` port net, which the sign-off's electrical
check failed, so the aim stays at 25 ps.

::

   SIGNOFF FAIL resharder_slice (not signed off): 27 passed; failed: record; open: goals
   SIGNOFF OPEN resharder_slice_eco (not signed off): 28 passed; open: goals
   FAIL  record       12 of 17 items passed
   fail listed: 2 figures are not in runs/signoff.csv (--record writes them)

The slice's run was made without ``--record``, so its record check compared
the new layout with run 18's figures in runs/signoff.csv and failed on them;
every other check passed and the goals are open only on the resharding mix.
The ECO slice's run with ``--record`` wrote runs/signoff.csv in the build's
checkout, which was not kept, so runs/signoff.csv still holds run 18.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 18
     - Run 19
     - Source
   * - Slice setup, func SS (ps)
     - +43.5
     - +51.5
     - sign-off
   * - Slice hold, FF (ps)
     - +9.8
     - +10.5
     - sign-off
   * - Slice cell area (um2), utilization
     - 7,216, 45.1%
     - 7,553, 47.2% (46% asked)
     - own check
   * - Slice power, workload (mW)
     - 68.5
     - 69.75
     - sign-off
   * - ECO slice setup / hold (ps)
     - +18.7 / +2.1
     - +44.7 / +9.2
     - sign-off
   * - ECO slice cells added + moved
     - 313
     - 258 (0 moved), 5 resized, 16 removed
     - sign-off
   * - Flat timing, four slices (ps)
     - +21.9 / +11.3
     - +12.3 / +11.5 (top of the 40 ps repair)
     - own check

Run 20
------

Run 20 is release 1.1. It was made by ``make THREADS=8 signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of commit e2522dd into an
empty build folder, followed by ``make handoff`` and ``make
handoff-bad-inputs`` in the same folder. The same commit had been laid first
in a working build, from which both ECO revisions' frozen except lists were
printed; the clean build gave the same slice DEF files after the clock tree
and after routing, byte for byte. The RTL is that of run 19.

Three changes of the flow came after run 19:

* Port nets. In run 19 the setup repair after the clock tree rebuilt a cone
  of the credit tracker and connected one of its gates to the
  ``credit_peer[6]`` port net beside the port's buffer, which the
  electrical check's port buffer item failed at both tops. Each port net is
  now marked dont_touch once its buffer is placed, so no later repair can
  load it. ``credit_peer[6]`` drives its buffer alone again.
* Scan chains by clock leaf (Scan chains by clock leaf, in runs/). The
  slice's chains are stitched again after the clock tree, so that a link
  joins two flops of one leaf. The routed slice's ``HB1xp67`` delay cells
  fell from 6,787 to 1,132 and its utilization from 47.2% to 45.0%, within
  the 46% asked.
* Slew of an ECO's changed nets. On the relaid slice the ECO's new
  ``saved_credits`` registers joined a clock leaf of their own gating about
  112 um east of the NOR2 that drives their ``D`` inputs, and sign-off read
  0.379 and 0.374 ns of slew there against 0.32. The ECO now repairs slew
  and load on its changed nets before its timing repair, with the base's
  nets held for that call (left free, the repair buffered 16 of the base
  top's nets on its estimates). The slice's two drivers were resized.

::

   SIGNOFF OPEN resharder_slice (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN resharder (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  goals        5 of 6 items passed, 0 s
           fail bench_min_slice_output_bytes_per_cycle: 28.43 (at least 32)
   own checks: 6 passed, 0 failed

Both levels end OPEN on the resharding mix alone, which is listed, and the
top's levels item follows the slice's OPEN. Every other check passes at both
levels. The whole reports are in runs/excerpts.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 18 (release 1.0)
     - Run 20 (release 1.1)
     - Source
   * - Slice setup, func SS (ps)
     - +43.5
     - +45.0
     - sign-off
   * - Slice hold, FF (ps)
     - +9.8
     - +13.7
     - sign-off
   * - Top setup, func SS (ps)
     - +32.9
     - +20.5 (``flit0_ready`` into ``u_slice0``)
     - sign-off
   * - Top hold, FF (ps)
     - +11.5
     - +11.7
     - sign-off
   * - Flat timing, four slices, setup / hold (ps)
     - +21.9 / +11.3
     - +5.6 (``flit0_ready`` into ``u_slice0``) / +11.9
     - own check
   * - Slice cell area (um2), utilization
     - 7,216, 45.1%
     - 7,196, 45.0%
     - own check
   * - Static IR drop, slice / top
     - 0.62% / 1.74%
     - 0.62% / 1.74%
     - sign-off
   * - Power in the workload, slice / all levels (mW, TT)
     - 68.5 / 319.0
     - 69.8 / 323.4
     - sign-off
   * - SLVT share, slice / top / all levels
     - 3.8% / 7.5% / 4.4%
     - 0.9% / 18.1% / 3.7%
     - own check

The top's setup margin is now narrower. Its worst path is ``flit0_ready``
into ``u_slice0`` at +20.5 ps, which meets the 20 ps aimed at for port paths
by 0.5 ps, and the same path reads +5.6 ps in the flat timing of the own
checks, where each slice's clock tree is timed inside the top instead of
through its view. The flat figure passes, but it is the smallest margin of
the release.

Both ECO revisions were laid onto these databases in the same run (ECO 1 at
the top: credit threshold and ECO 2 in the slice: flit merge, On the base of
run 20). The ECO slice ends OPEN with 28 checks passed and the ECO top OPEN
with 28, each on the resharding mix alone (and the top's levels item). The
ECO slice adds 258 cells and moves none, the ECO top 50 and none. Their own
checks pass: 5 of 5 chains shift at each level, every control output is
known after reset, and flat timing reads +9.8 ps of setup at SS and +11.9 ps
of hold at FF.

The ECO revisions' bench gives 29.06 B per cycle as its lowest output rate,
where the rows of signoff/pending that this run read gave the base's 28.43
for them as well. The rows were corrected after the run. No stage of the
layout reads them, and the sign-off reads only their names to judge a miss.

Run 21
------

Run 21 is a trial of the slice's ring of shared lines (Specification of the
activation resharder, sections Banks and Resident blocks), which replaced the
two tiles after release 1.1. It laid the slice and the top with ``make
THREADS=8 slice top`` in a working build, from the ring's RTL as it stands in
this record's commit, and ran the sign-off's ``slack`` and ``electrical``
checks alone on both levels. The ECO revisions were not laid, and no whole
sign-off was run, so nothing of run 21 is signed off.

The first attempt stopped at the slice's clock tree: the restitching of the
scan chains by clock leaf found chain 0 broken after 1,320 flops. Placement's
repair had driven the link from ``group_items_q[3]`` to
``group_conflict_q[8]`` through two inverters, the first of them shared with
the logic that the flop drives, and the restitching followed buffers only. It
now follows inverter pairs as well, and removes an inverter that served a
link alone, as it removes such a buffer.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Slice, run 20
     - Slice, run 21
     - Top, run 20
     - Top, run 21
   * - Setup, func SS (ps)
     - +45.0
     - +62.2
     - +20.5
     - +42.1
   * - Hold, func FF (ps)
     - +13.7
     - +12.4
     - +11.7
     - +11.4
   * - Cells (without taps and fill)
     - 41,426
     - 42,510
     - 32,048
     - 31,836
   * - Utilization (limit)
     - 45.0% (46%)
     - 45.8% (46%)
     - 23.3% (50%)
     - 23.1% (50%)

The slice's worst setup path runs from the sequencer's ``member_q[0]`` to the
lane register's lines (``op_lane_line_q[29]``), where the ring adds the
block's base, and the top's from ``credit_peer[5]`` into the tracker's return
select, 42 ps above the port aim of 20. The slice's utilization rose by 0.8
points, as the design review's estimate gave, and leaves 0.2 points below
the limit. The figures are from the sign-off's slack check and the own
utilization check on run 21's layouts:

::

   PASS  electrical   13 of 13 items passed, 341 s
   PASS  slack        42 of 42 items passed, 342 s
   SIGNOFF PARTIAL resharder_slice (not signed off): 2 passed
   setup/func/SS 0.062179 ns (at least 0), u_sequencer.member_q[0]$_DFFE_PP_/QN to u_sequencer.op_lane_line_q[29]$_DFFE_PP_/D
   PASS  slack        42 of 42 items passed, 231 s
   PASS  electrical   13 of 13 items passed, 231 s
   SIGNOFF PARTIAL resharder (not signed off): 2 passed
   setup/func/SS 0.042056 ns (at least 0), credit_peer[5] to u_tracker.return_select[29]$_SDFF_PP0_/D
   resharder_slice    42510   1214   2.9%   2744 291522      7316     17860     1873  45.8%    46%  pass

The pictures of run 21's routed levels are runs/ring_trial_slice_route.png
and runs/ring_trial_route.png.

The same commit's landing checks, run on a clean clone with an empty build,
laid both levels again and gave the same slice (42,510 cells, 45.8%). Their
own checks passed: flat timing reads +15.0 ps of setup at SS and +11.6 ps of
hold at FF, where run 20 read +5.6 and +11.9.

Both ECO revisions were then laid onto run 21's routed levels with ``make
THREADS=6 slice-eco top-eco``, the flit merge from its patch as rebased onto
the ring. The layout flow's figures, before any sign-off check:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ECO slice (flit merge)
     - ECO top (credit threshold)
   * - Cells added (registers), removed
     - 270 (33), 18
     - 47 (1, 8 by repair), 31
   * - Base cells resized
     - 8
     - 5
   * - Setup, hold at the flow's last timing (ps)
     - +50.3, +9.7
     - +13.1, +11.6
   * - New registers from their group's mean insertion, SS and FF (ps)
     - within 7.6 and 4.6
     - +0.2 and +0.3

The sign-off's ``slack`` and ``electrical`` checks passed on both ECO
levels. The ECO slice's worst paths are the base slice's (setup +62.2 ps,
hold +12.4 ps), and the ECO top reads +32.0 ps of setup, inside the top's
ring node, and +11.4 ps of hold:

::

   resharder_slice_eco  PASS  slack  42 of 42 items passed, 202 s;  PASS  electrical  13 of 13
   resharder_eco        PASS  slack  42 of 42 items passed, 139 s;  PASS  electrical  13 of 13
   setup/func/SS 0.031986 ns (at least 0), u_node.core_address_q[3]$_SDFFE_PP0P_/QN to u_node.core_read_word_q[0]$_DFFE_PP_/D

Run 20's ECO slice added 258 cells. The ECO revisions' lists of removed and
added cells in their sign-off configurations are still those of run 20, so
their frozen checks were not run.

Run 22
------

Run 22 is release 1.2. It was made by ``make THREADS=8 signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of commit ab5096f into an
empty build folder, followed by the hand-off of both revisions in the same
folder. The RTL and the flow are those of run 21, and the ECO revisions'
frozen except lists were printed from run 21's ECO layouts
(``eco/frozen_except.py``). Run 22 laid the same slice and top as run 21:
the final DEF files of both levels are the same byte for byte.

::

   SIGNOFF OPEN resharder_slice (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN resharder (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  goals        5 of 6 items passed, 0 s
           fail bench_min_slice_output_bytes_per_cycle: 26.96 (at least 32)
   setup/func/SS 0.062179 ns (at least 0), u_sequencer.member_q[0]$_DFFE_PP_/QN to u_sequencer.op_lane_line_q[29]$_DFFE_PP_/D
   hold/func/FF 0.012425 ns (at least 0), u_read_rotator.read_data[316]$_DFF_P_/QN to u_read_rotator.read_data[53]$_DFF_P_/SI
   setup/func/SS 0.042056 ns (at least 0), credit_peer[5] to u_tracker.return_select[29]$_SDFF_PP0_/D
   hold/func/FF 0.011421 ns (at least 0), u_tracker.g_peer[52].count[5]$_SDFF_PP0_/QN to u_tracker.g_peer[11].count[4]$_SDFF_PP0_/SI
   own checks: 6 passed, 0 failed

Both levels end OPEN on the resharding mix alone, which is listed, and the
top's levels item follows the slice's OPEN. Every other check passes at both
levels. The whole reports are in runs/excerpts.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 20 (release 1.1)
     - Run 22 (release 1.2)
     - Source
   * - Slice setup, func SS (ps)
     - +45.0
     - +62.2
     - sign-off
   * - Slice hold, FF (ps)
     - +13.7
     - +12.4
     - sign-off
   * - Top setup, func SS (ps)
     - +20.5 (``flit0_ready`` into ``u_slice0``)
     - +42.1 (``credit_peer[5]``)
     - sign-off
   * - Top hold, FF (ps)
     - +11.7
     - +11.4
     - sign-off
   * - Flat timing, four slices, setup / hold (ps)
     - +5.6 / +11.9
     - +15.0 (``u_slice1`` to ``flit1_data[28]``) / +11.6
     - own check
   * - Slice cells routed, cell area (um2), utilization
     - 41,426, 7,196, 45.0%
     - 42,510, 7,316, 45.8%
     - own check
   * - Static IR drop, slice / top
     - 0.62% / 1.74%
     - 0.62% / 1.74%
     - sign-off
   * - Power in the workload, slice / all levels (mW, TT)
     - 69.8 / 323.4
     - 70.0 / 324.2
     - sign-off
   * - SLVT share, slice / top / all levels
     - 0.9% / 18.1% / 3.7%
     - 2.9% / 10.3% / 4.0%
     - own check
   * - Mutants, slice / top (all, control)
     - 29 of 30, 20 of 20 / 30 of 30, 20 of 20
     - 29 of 30, 20 of 20 / 30 of 30, 19 of 20
     - sign-off

The flat timing's worst setup path is now the slices' flit outputs at
+15.0 ps, and ``flit0_ready`` into ``u_slice0``, run 20's worst, no longer
leads. The port register skew of the own check reads 14.9 ps at the top's
``core_clk`` and 13.3 ps in each slice at SS, against 47.6 ps.

Both ECO revisions were laid onto these databases in the same run, and their
layouts are run 21's trial byte for byte (ECO 1 at the top: credit threshold
and ECO 2 in the slice: flit merge). The ECO slice ends OPEN with 28 checks
passed and the ECO top OPEN with 28, each on the resharding mix alone (and
the top's levels item). The frozen check passed at both with the except
lists printed from run 21.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ECO slice (flit merge)
     - ECO top (credit threshold)
   * - Cells added (registers), moved, resized, removed
     - 270 (33), 0, 8, 18
     - 47 (1), 0, 5, 31
   * - Setup, func SS / hold, FF (ps)
     - +62.2 / +12.4
     - +32.0 / +11.4
   * - New registers from their group's mean insertion, SS and FF (ps)
     - within 7.6 and 4.6
     - +0.2 and +0.3
   * - Own checks
     - 5 of 5 chains, reset, 46.0% utilization (limit 46%)
     - 5 of 5 chains, reset, flat +13.1 / +11.6 ps, skew 14.7 ps

::

   SIGNOFF OPEN resharder_slice_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN resharder_eco (not signed off): 28 passed; open: levels, goals; not applicable: antenna, rebuilt, faults, record
   setup/func/SS 0.031986 ns (at least 0), u_node.core_address_q[3]$_SDFFE_PP0P_/QN to u_node.core_read_word_q[0]$_DFFE_PP_/D

The ECO slice stands at the 46% utilization limit, where run 20's stood at
45.2%: the ring adds 0.8 points to the base, and the flit merge 0.2 more.
The hand-off was made after the sign-off in the same build, with ``make
handoff``, ``make handoff-bad-inputs`` and ``make handoff
HANDOFF_REVISIONS="base eco"``. All eight SDCs of both revisions passed the
hand-off check, each with 15 of 15 kinds of check matched, and each of the
four bad inputs failed it with exit code 1, as it must (Integration of the
activation resharder, Hand-off check).

The flat timing's worst setup path, +15.0 ps from ``u_slice1`` to
``flit1_data[28]``, is timed at +83.2 ps by the sign-off. Most of the gap lies
between the two timers, not in the slice's view: for an output budget the
sign-off's timer counts from the reference register's late clock arrival,
and the router's from its early arrival with the common path's pessimism
removed (Integration of the activation resharder, Flat timing against the
slice's view). A chip timer can therefore read the flit outputs up to about
65 ps tighter than the sign-off does. The flat figure still passes, and this
was not chased further.
