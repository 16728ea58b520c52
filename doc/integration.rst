Integration of the activation resharder
=======================================

The resharder is delivered as the top level ``resharder``, a hard block of
199.044 x 459.540 um in ASAP7 with four copies of the hardened partition
``resharder_slice`` (189.000 x 94.500 um) inside it. The chip places and times
the top. The slice's views are delivered as well, because the top's views rest
on them and a flat analysis of the top needs them.

Both levels are those of run 22, release 1.2, built by ``make THREADS=8
signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit ab5096f into
an empty build folder, and neither is signed off. Run 22 replaces run 20
(release 1.1). The slice's buffer is now one ring of 64 lines, shared by up to
4 resident blocks whose lines are written as they free, in place of two tiles
of 32 lines (commit 8d1774c, Specification of the activation resharder,
sections Banks and Resident blocks). The ring's layouts were first made in run
21, and run 22 laid the same slice and top, with final DEF files equal byte
for byte (Closure of the base, Run 22). The sign-off ends in SIGNOFF OPEN at
both levels, with 27 checks passed at each. The only failing item is the
bench's goal for the output rate of the resharding mix, 26.96 B per cycle on
the lowest slice against 32, which signoff/pending lists, and at the top the
levels item, which stays open while the slice's verdict is OPEN (Open items).
Both levels of the ECO revision end in SIGNOFF OPEN on the same items, with 28
checks passed at each (ECO revisions). Figures in this document come from run
22 unless another source is named. They were read from the sign-off's report
and timing sessions of each level, the own checks, the level folders and the
slice's views of run 22.

The hand-off of run 22 is made in the same build folder after the sign-off of
all four levels, by ``make THREADS=8 handoff``, then ``make THREADS=8
handoff-bad-inputs``, and then ``make THREADS=8 handoff
HANDOFF_REVISIONS="base eco"``, which builds both revisions. ``make handoff``
builds the base revision unless ``HANDOFF_REVISIONS="base eco"`` is given. The
hand-off of run 22 ended with exit code 0 for the base, for the bad inputs
and for both revisions. Its figures were read from ``build/handoff/base/``
and ``build/handoff/eco/``, from the check's reports under
``build/handoff/work/`` and from the make logs.

Hand-off views
--------------

``make handoff`` builds one folder per revision and level,
``build/handoff/REVISION/LEVEL/``, from the level's final databases. Each
file is named after its level.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - File
     - Contents
     - Made by
   * - ``LEVEL.gds``
     - Merged layout, the level's cells and, at the top, the slices'
     - The GDS merge of the layout flow, copied
   * - ``LEVEL.lef``
     - Abstract with outline, signal and supply pins and obstructions
     - The router's abstract writer, on the final database
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - Timing model of each corner, without port drivers
     - The router's timing model writer, one corner per session
   * - ``LEVEL.v``
     - Netlist without tap and filler cells
     - The open timer, from the final DEF
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - Parasitics of the level's own nets, the same for every corner
     - The open extractor, as the sign-off extracts
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints of each mode, standing alone
     - ``flow/handoff_sdc.py``, from the level's constraints and the final
       layout
   * - ``SHA256SUMS``
     - Checksums of both levels' files, in the revision's folder
     - ``make handoff``

Times are in ps and capacitances in fF, the units of the kit's Liberty. The
slice's LEF and Liberty are the views that the top was built and signed off
with, and in the hand-off of run 22 they are the same files byte for byte in
both revisions, as they were in run 20's base and in both revisions of run
18's. The top's are written the same way
from the top's final database, with the slice's views of the same revision for
the four copies.

Each corner's SPEF is the one extraction that the sign-off makes. The kit has
one rules file, so the extraction runs once, with each via layer's resistance
set from the kit's figures (17.2 ohm for V1 to V3, 11.8 ohm for V4 and V5, 8.2
ohm for V6 and V7, 6.3 ohm for V8 and above), and the same file serves SS, TT
and FF. The three delivered SPEF files of a level are therefore identical, min
and max RC are the same, and the corners differ only in their cells. The
sign-off of run 22 extracted both levels of both revisions with these figures,
and its SPEF files of the three corners are identical at each level.

In the hand-off of run 22 the delivered SPEF of each level and corner is the
sign-off's, byte for byte apart from the SPEF's date line, in both revisions.
The delivered netlist of each level is the one that the sign-off wrote from
the final layout, and the GDS the one it read, byte for byte. Every file of
each revision's folder matches its line in ``SHA256SUMS``. The same held for
run 20's base and for both revisions of run 18's hand-off. The Liberty views are written on the layout flow's own extraction.
In run 13 that extraction read a clock path to a slice's pin up to 11.8 ps
earlier than the sign-off's (Runs). In run 20 it read the clock at
``u_slice0``'s pin 6.8 ps earlier (Flat timing against the slice's view), and
in run 22 10.1 ps earlier (1,143.4 ps against 1,153.4 ps at SS, in the open
timer with the slice's view).

Outline and pins
----------------

Every signal pin is on the outline, on M4 on the west and east edges and on
M5 on the north and south edges. The abstract obstructs every layer up to the
level's top routing layer over the whole outline, M7 at the top and M6 in the
slice, so the chip routes over the top on M8 and M9 only. A stretch runs
from the centre of an edge's first pin to that of its last, measured from the
south end of the west and east edges and from the west end of the north and
south edges. Pins, layers and stretches were read from the slice's LEF view
and from the top's final DEF of run 20, from which the top's LEF is written.
Run 22's slice LEF view is run 20's byte for byte, and its top DEF has the
same outline and the same PINS section, so the figures hold for run 22.

.. list-table::
   :header-rows: 1
   :widths: 12 10 38 10 30

   * - Level
     - Edge
     - Ports
     - Pins
     - Stretch (um), layer
   * - Top
     - West
     - ``act_inN_*`` beside each slice (4 x 259), clocks and resets at the
       middle band (4)
     - 1,040
     - 1.21 to 453.28, M4
   * - Top
     - East
     - ``flitN_*`` beside each slice (4 x 275), credit return at the middle
       band (12)
     - 1,112
     - 1.21 to 453.28, M4
   * - Top
     - North
     - Ring (18), scan (11), command (67)
     - 96
     - 11.05 to 192.44, M5
   * - Top
     - South
     - None
     - 0
     -
   * - Slice
     - West
     - ``act_in_*``
     - 259
     - 1.16 to 93.32, M4
   * - Slice
     - East
     - ``flit_*``
     - 275
     - 1.16 to 93.32, M4
   * - Slice
     - South
     - Descriptors (66), clocks and resets (4), tile geometry, ring and scan
       (55)
     - 125
     - 38.22 to 150.73, M5

The top has 2,248 signal pins and the slice 659. The order of the groups along
each edge and their pitches are given in Specification of the activation
resharder, section Pins. The densest edge is the flit edge, with one pin
every 0.336 um.

Power pins
----------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Level
     - Pins
     - Shapes
   * - Top
     - ``VDD``, ``VSS``
     - 19 straps each on M7, vertical and over the full height, 0.544 um wide
       at a pitch of 10.8 um. The abstract also lists the ends of the M1 and
       M2 rails and of the M6 straps at the west and east edges, which the
       chip does not reach.
   * - Slice
     - ``VDD``, ``VSS``
     - 18 straps each on M6, horizontal and over the full width, 0.288 um wide
       at a pitch of 5.4 um. The top's M7 straps reach them. The abstract also
       lists the ends of the M1 and M2 rails at the west and east edges.

The slice's M5 straps stand at 2.7 um for each supply from run 17 on, where
they stood at 5.4 um before, and closer over the bank macros. They lie under
the abstract's obstruction and are not pins. The pins in the table above were
read from the slice's LEF view and from the top's final DEF of run 20. The
sign-off's IR analysis of run 22 fed each level over the same shapes, 54 of
each supply on M6 in the slice, which are its 18 straps and their ends, and
19 on M7 at the top.

Static IR drop is limited to 3% of the supply per rail for both levels
together. The specification gives 1% to the slice and 2% to the top, which
carries the current of all four slices, so the chip's own grid must hold its
drop to the top's M7 straps within its own budget.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - Share of the drop
     - Measured, run 22, worst rail
     - Power in the workload, run 22 (TT)
   * - Slice
     - 1%
     - 0.62% (4.3 mV, ``VDD``)
     - 70.0 mW each
   * - Top, with its slices
     - 2%
     - 1.74% (12.2 mV, ``VSS``)
     - 324.2 mW all levels

The other rail reads 0.38% (2.7 mV, ``VSS``) in the slice and 1.64% (11.5 mV,
``VDD``) at the top. Run 20 gave the same drops to the last digit shown, and
69.8 mW and 323.4 mW.

The drop is static, with the power of the bench's workload run and the
register files at the power that the sign-off configuration assigns them
(1.5 mW per ``fakeregfile_64x64``, 2 mW per ``fakeregfile_128x64``).

Clocks and insertion delay
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 54

   * - Clock
     - Frequency
     - Period
     - Mode
   * - ``core_clk``
     - 1.05 GHz
     - 952 ps
     - ``func``; 10 ns in ``shift``
   * - ``ring_clk``
     - 100 MHz
     - 10 ns
     - Both modes, asynchronous to ``core_clk``

Both clocks enter the top on its west edge at the middle band. Insertion delay
is the mean arrival of a level's registers from its clock port, midway
between early and late, with the port driven by ``BUFx2_ASAP7_75t_R`` as the
constraints drive every input. The port budgets count from this mean, so the
chip's clock must reach the registers on the other side of each interface at
the block's clock port plus this insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Level, clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Skew (ps)
     - Slew, TT (ps)
   * - Top, ``core_clk``
     - 505.1
     - 351.7
     - 265.5
     - 50.5
     - 46.1
   * - Top, ``ring_clk``
     - 398.6
     - 285.8
     - 221.2
     -
     -
   * - Slice, ``core_clk``
     - 310.4
     - 218.2
     - 166.6
     - 29.7
     - 35.1
   * - Slice, ``ring_clk``
     - 92.3
     - 63.6
     - 47.7
     -
     -

The figures are those of the sign-off's report of run 22, the same in both
modes. Skew and clock-pin slew are the sign-off's figures of each level's own
registers and are given once, in the ``core_clk`` row. Skew is the widest
spread of one clock's arrivals over both modes and every corner, and slew is
the worst at TT over both clocks. The top's skew is that of its ``ring_clk``
registers at SS (381.3 to 431.8 ps), and its ``core_clk`` registers spread
22.1 ps. The slice's skew is that of its ``core_clk`` registers at SS. The
top's worst slew, 46.1 ps, is at ``ring_out_data_q[6]``, a ``ring_clk``
register, and the slice's at ``u_read_rotator.read_data[177]``. The top's
figures count its own registers only.

The clock trees of run 21, which run 22 repeats, differ from run 20's. The
mean ``core_clk`` insertion at SS is 29.8 ps later at the top and 28.8 ps
later in the slice, the top's ``ring_clk`` insertion is 70.6 ps earlier, and
the top's skew rose from 18.5 ps. Every clock check of the sign-off passed
at both levels.

In flat timing the mean arrival of each slice's ``core_clk`` registers stands
5.3 ps before to 1.5 ps after the mean of the top's own registers at SS, and
9.6 to 12.4 ps after it at FF (own skew check of run 22). A design that
places the slice on its own must balance the slice's clock pin at the pin's
slew. Its mean insertion at SS is 281.0 ps from an ideal edge and 295.3 ps
from a 40 ps edge (the slice's views of run 22).

Resets and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Input
     - Rule
   * - ``core_rst_n``
     - Active low, asserted asynchronously and released inside each level by
       its own two-flop synchronizers. Held low for at least 20 ns (two
       ``ring_clk`` periods, 21 ``core_clk`` periods).
   * - ``ring_rst_n``
     - As ``core_rst_n``, with the same minimum of 20 ns.
   * - ``scan_en``
     - 0 in mode ``func`` and 1 in mode ``shift``, held constant in each.

Both resets are timed only by a bound of 952 ps from the port, with no hold or
removal check on the raw input, because the synchronizers release them. After
``core_rst_n`` rises, ``cmd_tready``, ``act_inN_tready`` and ``flitN_valid``
stay 0 up to the third ``core_clk`` edge at least, and the NIC may return
credits from the third ``core_clk`` edge on. After ``ring_rst_n`` rises, the
ring master may drive the first byte of a packet from the third ``ring_clk``
edge on. Interface of the activation resharder, section Resets, gives these
rules and the effect of each reset.

The own reset check of run 22 found every control output at 0 in reset and
known after it, 5 of 5 in the slice and 10 of 10 at the top. The check does
not count edges, so the edge counts above are the Interface's and were not
measured in run 22.

Port budgets
------------

A budget is the outside world's share of a path, counted from the mean clock
arrival of the level's registers (Clocks and insertion delay). Each applies to
the inputs and outputs of its interface, with a minimum of 0 ps for hold.
Every input is driven by ``BUFx2_ASAP7_75t_R``, clocks included. Outputs see
4 fF, flit outputs 8 fF. Setup uncertainty is 30 ps and hold uncertainty
10 ps. Cells and nets take derates of 5%, early and late, and the register
files 10%, because they have a typical view only.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Top ports
     - ``func`` (ps)
     - ``shift`` (ps)
     - Notes
   * - ``act_inN_*``
     - 380
     - 4,000
     - Inputs and ``act_inN_tready``
   * - ``cmd_*``
     - 430
     - 4,000
     - Inputs and ``cmd_tready``
   * - ``credit_*``
     - 500
     - 4,000
     - Inputs only
   * - ``flitN_*``
     - 480
     - 4,000
     - Outputs and ``flitN_ready``
   * - ``ring_in_*``, ``ring_out_*``
     - 4,000
     - 4,000
     - Against ``ring_clk``
   * - ``scan_in``, ``scan_out``
     - none
     - 4,000
     - In ``func`` only a bound of 4,000 ps and no hold check; in ``shift``
       bits 3 to 0 against ``core_clk`` and bit 4 against ``ring_clk``
   * - ``core_rst_n``, ``ring_rst_n``
     - 952 bound
     - 952 bound
     - See Resets and modes

The slice's own budgets, for an analysis of the slice alone, are the top's
plus 25 ps across the top for activations (405 ps) and flits (505 ps), and
500 ps for the descriptor and tile ports. Its scan ports have a bound of
952 ps in ``func``. Specification of the activation resharder, section Port
budgets, derives them. The budgets are set by the constraints and do not
follow from the layout. Every figure of this section was read again from the
constraints that the sign-off of run 22 timed at SS at each level, in both
modes, and the constraints are those of run 20.

Timing the block
----------------

Each level is timed with its netlist, its SPEF at every corner, the kit's
Liberty and, at the top, the slice's Liberty for ``u_slice0`` to
``u_slice3``, and the SDC of each mode. The sign-off times every corner on
its own, with on-chip variation and with recovery, removal and clock gating
checks, as does the hand-off check. The SDC sets the clocks propagated and
the analysis to on-chip variation itself.

The SDC stands alone. It sources nothing and names no installed path. The
level's own constraints count their port budgets from the register nearest the
mean clock arrival, which a helper of the sign-off picks on the layout at the
time it is read. The hand-off SDC names that register as the reference pin of
each clock, picked with all three corners loaded, so that it is the register
nearest the mean at every corner at once. The sign-off reads the constraints
at one corner per session and so picks a register per corner, and in the
hand-off of run 22 its pins' clock arrivals differ from the file's by up to
2.1 ps in the base and 2.8 ps in the ECO revision (Hand-off check). A port's paths therefore time up to that much apart from the
sign-off's with this file, while paths between registers time the same.

Timing the block in the open timer with the kit's own sequential Liberty
loses every register behind a clock gate in mode ``shift``. The clock gates'
clock arcs are conditional on ``ENA`` and ``SE``, and the timer drops such an
arc once ``scan_en`` is held at 1, so the slice's gated registers have no
clock there. The sign-off and the hand-off check time with copies of those
files in which the arcs are unconditional (``flow/handoff_liberty.py``). The
enable keeps its own clock gating check. The layout tool is not affected.
The own flat timing check runs in it, and in run 22 it clocks as many
registers in ``shift`` as in ``func`` (3,743 at the top and 10,091 in each
slice) and finds no register clock pin without a clock.

Hand-off check
~~~~~~~~~~~~~~

Each SDC is checked by ``make handoff`` (``checks/handoff_sdc.sh``). It is
read alone on the final layout, once with all corners loaded and twice at
each corner with its SPEF, and must pass three tests:

* It sources nothing, asks nothing of the helper and names no installed path.
* The timer holds exactly the same constraints from it as from the level's own
  files read with the helper on the same layout (``write_sdc`` of both, line
  for line).
* At each corner, with the sign-off's reference pins of that corner put in
  for the file's own, the worst slack of each kind of check (setup, hold,
  recovery, removal and their output forms) matches the sign-off's report to
  its last printed digit.

The same sessions with the file's own reference pins give the figures that
the chip will see, and the check lists how far each lies from the sign-off's.

``make handoff-bad-inputs`` runs it on four bad inputs, each of which must
fail it. They are the flit outputs' budget changed by 10 ps, the helper
sourced again, a command that no timer knows, and a missing sign-off report.
In run 22 they ran on the base's hand-off, after ``make handoff`` in the
same build, and the check failed on each of the four with exit code 1, as it
must. The changed budget moved the slice's output setup slack at SS by
+10.0040 ps against the 0.0060 ps allowed, the helper was found sourced at
line 4, the timing session with the unknown command exited with 1, and the
missing report was named.

Every SDC of the base passed all three tests in the hand-off of run 22, made
on the build of the sign-off, with every kind of check that the sign-off timed
matched at each corner. The timer held the same constraints from either file,
2,125 lines in the slice's ``func`` file, 2,123 in its ``shift`` file, and
6,937 and 6,934 in the top's. Every file of the base's folder matches its line
in ``SHA256SUMS``, the slice's LEF and SS Liberty are the views that the top
was signed off with, and the top's netlist and SS SPEF are the sign-off's (the
SPEF apart from its date line). These four files were compared, not the
others. The ECO revision's four SDCs passed the same tests in run 22, with
the same line counts, and every file of its folder matches its line in
``SHA256SUMS``. The figures with the file's own reference pins are these.

.. list-table::
   :header-rows: 1
   :widths: 10 24 12 27 27

   * - Revision
     - SDC
     - Kinds matched
     - Reference pins' arrivals, largest gap to the sign-off's
     - Largest slack change with the file's own pins
   * - Base, run 22
     - ``resharder_slice.func.sdc``
     - 15 of 15
     - 1.971 ps (``core_clk``, FF)
     - -1.958 ps (setup, FF)
   * - Base, run 22
     - ``resharder_slice.shift.sdc``
     - 15 of 15
     - 1.971 ps (``core_clk``, FF)
     - +1.971 ps (output hold, FF)
   * - Base, run 22
     - ``resharder.func.sdc``
     - 15 of 15
     - 2.118 ps (``ring_clk``, FF)
     - -2.104 ps (setup, SS)
   * - Base, run 22
     - ``resharder.shift.sdc``
     - 15 of 15
     - 2.118 ps (``ring_clk``, FF)
     - +1.855 ps (output hold, SS)
   * - ECO, run 22
     - ``resharder_slice.func.sdc``
     - 15 of 15
     - 2.831 ps (``core_clk``, TT)
     - -2.835 ps (setup, TT)
   * - ECO, run 22
     - ``resharder_slice.shift.sdc``
     - 15 of 15
     - 2.831 ps (``core_clk``, TT)
     - +2.833 ps (output setup, TT)
   * - ECO, run 22
     - ``resharder.func.sdc``
     - 15 of 15
     - 2.093 ps (``ring_clk``, FF)
     - +1.359 ps (output setup, SS)
   * - ECO, run 22
     - ``resharder.shift.sdc``
     - 15 of 15
     - 2.093 ps (``ring_clk``, FF)
     - +1.032 ps (output hold, SS)

A kind is one of setup, hold, recovery, output setup and output hold at one
corner. The sign-off of run 22 timed no removal check at either level, nor
did run 20's.

Flat timing against the slice's view
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off times the top in the open timer, through the slice's view and
on its own extraction. The own flat timing check times it in the layout tool,
with the netlists of the four slices and the layout flow's extraction of
both levels. In run 22 the flat check's worst setup path is ``u_slice1`` to
``flit1_data[28]`` at +15.0 ps (``func``, SS), which the sign-off times at
+83.2 ps, and the sign-off's worst path, ``credit_peer[5]`` into the
tracker, has +40.5 ps in flat timing. These paths, ``flit0_data[2]`` and run
20's worst, ``flit0_ready`` into ``u_slice0``, were timed again on run 22's
databases in mode ``func`` with SS alone loaded, with each timer, view or
netlists and extraction.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 12 12 13 13

   * - Session, run 22
     - Timer
     - Extraction
     - ``flit0_ready`` (ps)
     - ``credit_peer[5]`` (ps)
     - ``flit1_data[28]`` (ps)
     - ``flit0_data[2]`` (ps)
   * - View, as the sign-off
     - Open timer
     - Sign-off's
     - +49.07
     - +42.06
     - +83.21
     - +80.24
   * - View
     - Open timer
     - Layout flow's
     - +35.90
     - +43.06
     - +85.24
     - +93.99
   * - View
     - Layout tool
     - Sign-off's
     - +45.85
     - +38.78
     - +25.36
     - +14.70
   * - View
     - Layout tool
     - Layout flow's
     - +33.20
     - +40.35
     - +27.87
     - +29.17
   * - Flat, as the own check
     - Layout tool
     - Layout flow's
     - +33.15
     - +40.48
     - +15.02
     - +23.48
   * - Flat
     - Layout tool
     - Sign-off's
     - +39.10
     - +35.36
     - +18.60
     - +15.54

The first session gives the sign-off's slacks to the last digit, and the
fifth the own check's. The flat sessions read each slice copy's SPEF with
``-path``, as the own check does. On the sign-off's extraction the flat worst
setup path is ``u_slice0`` to ``flit0_data[2]`` at +15.5 ps.

Most of the gap on the flit outputs lies between the timers, not between the
view and the netlists. With the same view and extraction the two timers
differ by 57.4 to 65.5 ps on the output paths and by 2.7 to 3.3 ps on the
inputs. For an output budget the open timer takes the reference register's
late clock arrival as the capture edge, with no pessimism removed, and the
layout tool takes its early arrival and removes the pessimism of the common
clock path, as a setup check usually takes its capture clock. On
``flit0_data[2]``, with the view and the sign-off's extraction, both timers
see the data at 904.5 ps. The required time is 984.75 ps in the open timer,
from a late arrival of 542.75 ps, and 919.37 ps in the layout tool, from an
early arrival of 464.11 ps and 13.27 ps of pessimism removed. The timers also
pick different reference registers on the same layout
(``g_slice_queue[1].u_tile_fifo.entry[4]`` in the open timer and
``u_tracker.g_peer[32].count[3]`` in the layout tool), whose late arrivals
differ by 3.4 ps, and that is the gap on the inputs. The view against the
netlists, in the layout tool on the same extraction, accounts for 0.1 to
12.9 ps, and the extraction for up to 14.5 ps.

The flat check's +15.0 ps meets its own bar of 0 ps in every mode and
corner, and stays below the 20 ps aimed at for port paths. The hand-off SDC
names the reference pins, and how the chip's timer takes their arrival sets
the margin that the flit outputs see (Open items).

Run 20's gap on ``flit0_ready``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The top's worst setup path of run 20 was ``flit0_ready`` into ``u_slice0``.
The sign-off timed it through the slice's view at +20.5 ps (``func``, SS),
and the own flat timing check, with the slices' netlists and parasitics, at
+5.6 ps. Both were timed again in the open timer on run 20's databases, with
SS alone loaded. The top with the slice's SS view, on the sign-off's final
database and SPEF, gives +20.54 ps. The flat design, read as the own check
reads it, gives +5.64 ps against the check's +5.63 ps. Inside the slice the
flat path runs from the ``flit_ready`` pin through the port buffer
``input4539``, four gates and a buffer to
``u_output_stage.u_skid.in_ready_q``.

The gap is split below at the slice's pins. Times are late arrivals in ps,
and each effect is that on the flat slack against the view's. In flat a pin
is read at the first cell behind it (``input4539/A`` and
``clkbuf_0_core_clk/A``), since the net's parasitics run on through the pin.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part of the path
     - Top with the view
     - Flat
     - Effect (ps)
   * - Launch, the input delay's reference register
     - 512.96
     - 518.93
     - -5.97
   * - ``flit0_ready`` to the ``flit_ready`` pin (slew at the pin)
     - 76.95 (14.16)
     - 77.28 (14.24)
     - -0.33
   * - Capture clock at the ``core_clk`` pin (slew at the pin)
     - 1140.03 (45.12)
     - 1133.31 (37.83)
     - -6.72
   * - Setup at the ``flit_ready`` pin
     - 19.58
     - 21.45
     - -1.87
   * - Load of the pins, ``flit_ready`` and ``core_clk`` (fF)
     - 0.5697, 2.3247
     - 0.5697, 2.3247
     - 0.00
   * - Slack
     - +20.54
     - +5.64
     - -14.90

Under the view the setup at the pin is the view's arc, read at the pin's two
slews. In flat it is the path from the pin to the register's ``D``
(231.63 ps, of which 22.15 ps in the port buffer and its wire) and the
register's setup at its 75.7 ps slew on ``D`` (42.14 ps), less the capture
clock's early latency from the pin to the register (252.32 ps). The view's
pin capacitances are the slice's real input loads, 0.5199 fF of the port
buffer and 0.0498 fF of wire on ``flit_ready`` and 2.1762 fF of the first
clock buffer and 0.1485 fF of wire on ``core_clk``.

The view is not the cause. The slice timed alone as its view is written,
from its final stage on the layout flow's extraction and with no port
drivers, gives 21.38 ps of setup at the flat path's pin slews, and the view's
table gives 21.81 ps, so the view is 0.4 ps pessimistic. The capture
register's early latency from the first clock buffer's input is 252.35 ps
there and 252.32 ps in flat. The gap comes from two differences between the
analyses.

* Extraction. The own check reads each level's ``final.spef``, the layout
  flow's own extraction, and the sign-off reads its own. The clock net from
  ``clock_delay6812`` to the pin has 1.1 kohm of wire. The layout's
  extraction spreads its capacitance along the wire and reads 7.4 ps of wire
  delay and a 37.6 ps slew at the pin. The sign-off's holds the wire as one
  resistor with its capacitance at the ends and reads 10.1 ps and 45.1 ps.
  Under the view the top reads +11.11 ps on the layout's extraction, so the
  extraction accounts for 9.4 ps of the gap. It moves the capture clock by
  6.8 ps, the view's arc by 2.2 ps through the clock's slew, and the data
  path and the launch by 0.4 ps.
* Reference register. The input delay counts from the register nearest the
  mean clock arrival, midway between early and late, and a setup check
  launches from that register's late arrival. Under the view the register is
  picked among the top's own 3,738 (mean 476.56 ps on the layout's
  extraction), and in flat among all 43,759 (mean 477.47 ps). Each picked
  register lies within 0.01 ps of its mean, but the flat one, in
  ``u_slice3``, spreads 82.9 ps from early to late against 73.0 ps for the
  top's ``u_intake.last_base[46]``. Its late arrival is therefore 5.9 ps
  later, 0.9 ps from the mean and 5.0 ps from the spread. Two analyses that
  pick different registers differ in this way on every port path.

Neither lies in how the view is written or how the port budgets are set, so
run 20 gives no reason to change the view script, the clock balance or the
constraints. The flat margin depends on the extraction that the check reads.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Session, run 20, ``func`` at SS
     - Extraction of both levels
     - ``flit0_ready`` into ``u_slice0`` (ps)
   * - Top with the view, as the sign-off
     - Sign-off's
     - +20.54
   * - Top with the view
     - Layout flow's
     - +11.11
   * - Flat, as the own check
     - Layout flow's
     - +5.64
   * - Flat
     - Sign-off's
     - +11.70

On the sign-off's extraction, flat timing meets the 10 ps asked of it on
this path. There the registers of ``u_slice0`` have a mean arrival 10.3 ps
after the top's own (485.63 ps against 475.33 ps at SS), and those of the
other slices 2.1 to 2.3 ps after, where the layout's extraction has 0.15 to
1.78 ps. The top balances each slice's clock pin on the layout's
extraction, so the sign-off's slower wire into ``u_slice0`` is not balanced.
The later clock helps this path and takes setup margin from the paths out of
``u_slice0``, which were not timed for this split.

The open timer does not join the top's parasitic network of a net on a
slice pin with the slice's network of the same net when the slice's SPEF is
read with ``-path``. The top's driver then sees neither the slice's wire nor
its loads, and the flat path reads +7.1 ps. The sessions above read a top
SPEF into which each slice copy's port nets were stitched, and that reading
reproduces the own check to 0.01 ps. The open layout tool's hierarchical
reading of the same files gives -0.6 ps. The open layout tool's timing model
writer was tried on a copy of the slice's final stage. It writes scalar arcs
at the session's slews, 6.62 ps of setup for ``flit_ready`` where the slice
alone gives 30.04 ps and the router's table 30.45 ps at zero slews, and it
stops at the clock means of ``flow/abstract.tcl``, which name a clock's
source pins where it takes ports. A view from it would not serve the top.
Only this path was split, for setup at SS in ``func``. Hold, the other
corners and the other slices' pins were not.

Scan chains
-----------

Each level has five chains, one for each ``scan_in`` bit. Bits 3 to 0 are
``core_clk`` chains and bit 4 is the ``ring_clk`` chain, so no chain crosses
a clock. Each top chain runs from its ``scan_in`` bit through the top's own
flops of that chain, then through the same chain of ``u_slice0``,
``u_slice1``, ``u_slice2`` and ``u_slice3`` in that order, to its ``scan_out``
bit. The reset synchronizers and the first stage of each two-flop synchronizer
are not in any chain. The chains shift at 100 MHz with ``scan_en`` at 1, and
every clock gate is then open.

.. list-table::
   :header-rows: 1
   :widths: 12 16 24 24 24

   * - Chain
     - Clock
     - Top's own flops
     - Each slice
     - Top, scan_in to scan_out
   * - 0
     - ``core_clk``
     - 933
     - 2,519
     - 11,009
   * - 1
     - ``core_clk``
     - 933
     - 2,520
     - 11,013
   * - 2
     - ``core_clk``
     - 933
     - 2,519
     - 11,009
   * - 3
     - ``core_clk``
     - 934
     - 2,520
     - 11,014
   * - 4
     - ``ring_clk``
     - 139
     - 108
     - 571

The lengths are those of the layout of run 22 (``scan_chains.txt`` of each
level, and the top's own flops in its scan order), and the own scan check of
run 22 shifted every chain at both levels with these lengths. From run 20 on
the slice's chains are stitched again by clock leaf after the clock tree, so
that a link joins two flops of one leaf. The ring's slice has 87 more
registers than run 20's, which had 2,497 to 2,498 flops in a slice's
``core_clk`` chain, while the ``ring_clk`` chain keeps its 108 flops. The
order of the slices in each top chain was read from the final netlist of the
top of run 20, through its buffers, and was not traced again in run 22. The
own scan check of run 22 found each chain with the length of four slices and
the top's own flops. A chain of odd length returns its pattern inverted, as
the check found.

Configuration ring
------------------

The ring enters at ``ring_in``, passes the top's node (node 0) and then the
nodes of ``u_slice0`` to ``u_slice3`` (nodes 1 to 4), and leaves at
``ring_out`` through the top's output register. By the design a byte takes
six ``ring_clk`` cycles from ``ring_in`` to ``ring_out``. No file of run 22
measures this figure. Packets, node numbers and registers are given in
Interface of the activation resharder, section Configuration ring.

ECO revisions
-------------

Two functional changes are made on the routed databases of both levels, with
outline, pins, macros, grid and clock tree unchanged and at most 300 cells
added or moved per level (Specification of the activation resharder,
Provisions for the ECOs). Each is enabled by a bit of its own, and both reset
to 0, so a revised block behaves as the base block until software sets the
bit.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 6 16 40

   * - Level
     - Register
     - Address
     - Bit
     - Name
     - Function when 1
   * - Top (node 0)
     - ``CONTROL``
     - ``0x0007``
     - 0
     - ``credit_reserve``
     - Credit threshold. A descriptor issues only when its peer's count is at
       least its flit count plus 2
   * - Slice (nodes 1 to 4)
     - ``CONTROL``
     - ``0x0003``
     - 0
     - ``flit_merge``
     - Flit merge. A sub-block that ends on a partial flit continues into
       the next one when the next descriptor for the same peer is in the
       slice and its block is complete in its entry; a merged flit is closed once it
       carries 3 credits

Setting a bit depends on the other side of the port. ``credit_reserve``
keeps two credits of every peer unused and may be set only once the NIC team
has approved it, which is pending. ``flit_merge`` sends
flits that carry the data of two sub-blocks, which peers accept only from
their next stepping, so it may be set only where every peer is of that
stepping.

The hand-off views of the ECO revision come from the same make rules, from
``build/resharder_slice_eco`` and ``build/resharder_eco`` into
``build/handoff/eco/``. Run 22 laid both ECOs onto its routed bases within
``make signoff``, the slice's first, and the top's with four copies of the ECO
slice's views, and then signed off both ECO levels and ran the revision's own
checks. Its hand-off of both revisions followed in the same build
(Hand-off check).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Top (ECO 1)
     - Slice (ECO 2)
   * - Cells added by the patch (registers), run 22
     - 39 (1)
     - 270 (33)
   * - Cells added, of them by the repair after the patch, run 22
     - 47, 8
     - 270, 0
   * - Cells moved, run 22
     - 0
     - 0
   * - Cells added or moved (at most 300), run 22
     - 47
     - 270
   * - Cells resized, layout and sign-off
     - 5 and 5, run 22
     - 8 and 8, run 22
   * - Cells removed, run 22
     - 31
     - 18
   * - Setup and hold slack, router's extraction, run 22
     - +13.1 ps, +11.6 ps
     - +50.3 ps, +9.7 ps
   * - Sign-off
     - SIGNOFF OPEN, 28 passed, levels and goals open, run 22
     - SIGNOFF OPEN, 28 passed, goals open, run 22
   * - Setup and hold slack, sign-off
     - +32.0 ps (``func``, SS), +11.4 ps (FF), run 22
     - +62.2 ps (``func``, SS), +12.4 ps (FF), run 22
   * - Static IR drop, worst rail
     - 1.74% (12.2 mV, ``VSS``), run 22
     - 0.62% (4.3 mV, ``VDD``), run 22
   * - Power in the workload (TT)
     - 324.5 mW all levels, run 22
     - 70.1 mW each, run 22
   * - Mutants caught
     - 30 of 30, 19 of 20 in control, run 22
     - 29 of 30, 20 of 20 in control, run 22
   * - Scan chains 0 to 4
     - 11,133, 11,014, 11,009, 11,022, 571, run 22
     - 2,550, 2,520, 2,519, 2,522, 108, run 22
   * - Own scan and reset checks
     - 5 of 5 chains, 10 of 10 outputs, run 22
     - 5 of 5 chains, 5 of 5 outputs, run 22
   * - Hand-off check, ``func`` and ``shift`` SDC
     - Run 20: both passed
     - Run 20: both passed

The cell counts are the layout's own (the patch report, the change list and
the figures of each ECO level), and the sign-off's goals of the ECO slice give
the same counts of cells added or moved, resized and removed. The ECO repairs
slew and load on its changed nets before its timing repair, with the base's
nets held (Closure of the base, Run 20). At the top that repair inserted the 8
buffers of the table, and in the slice it added no cell. The counts of resized
cells leave out the new cells that the repairs resized, 4 at the top and 11 in
the slice. In the ECO slice the frozen check passed 7 of 7 items, and every
name of its exception list matched a change. The slack check passed 42 of 42
items, and the sign-off slacks above are the worst of its timing sessions, the
base slice's paths to the last digit. The slice's 33 new registers lengthen
its chains 0 and 3. At the top the sign-off's goals give the same counts, the
frozen check passed 7 of 7 items and the slack check 42 of 42. The ECO top's
worst setup path lies inside the top's ring node, from
``u_node.core_address_q[3]`` to ``u_node.core_read_word_q[0]``, and its worst
hold path is the base top's. Its new register ``credit_reserve`` is in chain
1.

The ECO slice's own clock skew in the sign-off of run 22 is 29.1 ps, against
29.7 ps in the base slice, and its worst clock-pin slew at TT is 37.4 ps
(``u_writer.entry_lines_q[19]``), against 35.1 ps. The clocks check passed.
Every new register of the ECO slice lies within 7.6 ps of its group's mean
arrival at SS and 4.6 ps at FF, and the top's ``credit_reserve`` within 0.2 ps
at SS and 0.3 ps at FF (``reports/eco_clock_leaves.txt`` of each level, run
22). The own flat timing check of the ECO top reads +13.1 ps of setup at SS
(``func``) on the ring node's path above and +11.6 ps of hold at FF, against
+15.0 ps and +11.6 ps with the base slices. It clocks as many registers in
``shift`` as in ``func`` (3,744 at the top and 10,124 in each slice).

The ECO slice's views are written with its clock tree. Its mean ``core_clk``
insertion at SS is 281.2 ps from an ideal edge and 295.5 ps from a 40 ps
edge, against 281.0 ps and 295.3 ps for the base slice, and its ``ring_clk``
figures are 64.9 ps and 79.3 ps, against 65.0 ps and 79.4 ps (the slices'
views of run 22).

Figures of earlier layouts of the revision are given in its two run records,
ECO 1 at the top: credit threshold and ECO 2 in the slice: flit merge.

Open items
----------

signoff/pending lists the open sign-off items, each with its figures and
cause. One is left, the bench's goal for the output rate of the lowest slice,
listed for both levels and both ECO configurations. The sign-off of run 22
found it at both levels of the base and of the ECO revision:

* The lowest slice's output rate is 26.96 B per cycle against at least 32, in
  the resharding mix (random run, seed 3, with 31.53 in seed 1 and 31.93 in
  seed 2). The narrow, workload and column runs give 32.00. Run 20 read 28.43
  (seed 2) on the two tiles. The random runs draw their boxes as the design's
  cycles go, so seed 3 meets other boxes on the ring than on the tiles
  (Activation resharder, Changes in release 1.2). The ECO revision's bench
  runs the mix with seeds 1 and 3 and gives the same 26.96 at both levels.

The levels item of both tops is open only because the verdict of the slice
they hold is OPEN.

The aim for integration is 20 ps of setup and 10 ps of hold on every port
path, and in the sign-off of run 22 both levels of the base meet it, and so do
both levels of the ECO revision. The top's worst port path is the credit
return into the tracker, ``credit_peer[5]`` to
``u_tracker.return_select[29]``, with +42.1 ps. ``flit0_ready`` into
``u_slice0``, run 20's worst with +20.5 ps, now has +49.1 ps. The worst paths
were read from the timing sessions of the sign-off of run 22, setup at SS in
mode ``func`` and hold at FF in both modes, from each session's slack of every
endpoint.

.. list-table::
   :header-rows: 1
   :widths: 12 10 18 60

   * - Level
     - Check
     - Slack (ps)
     - Worst port path
   * - Top
     - Setup
     - +42.1
     - ``credit_peer[5]`` to ``u_tracker.return_select[29]``
   * - Top
     - Hold
     - +21.4
     - ``credit_count[2]`` to ``u_tracker.return_count[2]``
   * - Slice
     - Setup
     - +75.8
     - ``desc_valid`` to ``u_descriptor_intake.u_port.in_ready_q``
   * - Slice
     - Hold
     - +20.5
     - ``ring_in_data[1]`` to ``u_ring_node.packet_read_q``

The top's worst output paths have +80.2 ps of setup (``flit0_data[2]``) and
+99.6 ps of hold (``flit3_data[164]``). In the slice the worst output path
for setup has +112.6 ps (``flit_data[192]``), the ``flit_ready`` input
+98.0 ps, and the worst ``core_clk`` input for hold +27.2 ps
(``flit_ready``). The slice's figures are those of the slice alone against
its own budgets.

Flat timing gives less on the flit outputs. The own flat timing check reads
+15.0 ps of setup at SS from ``u_slice1`` to ``flit1_data[28]``, which the
sign-off times through the slice's view at +83.2 ps. The gap lies mostly in
how the two timers take the output budget's reference register, not in the
view (Flat timing against the slice's view), and it leaves the flit outputs
below the aim in flat timing.

The worst port paths of the ECO levels, read the same way from their sign-off,
are the base's paths within 2 ps: at the top +40.3 ps of setup
(``credit_peer[5]``) and +21.7 ps of hold (``credit_count[2]``), and in the
ECO slice +76.2 ps and +20.5 ps. The ECO top's worst output path for setup is
``cmd_tready`` at +72.6 ps.

These items are open for integration:

* The register files (``fakeregfile_64x64`` and ``fakeregfile_128x64``) have
  no layout in the kit. The GDS holds them as empty cells of their LEF size,
  and the sign-off took them as black boxes in DRC and LVS. The chip must
  supply their layout, and their timing views are typical only.
* The Liberty views leave out path exceptions given with ``-through`` or
  ``-to``, among them the one-period bounds into the ring node's synchronizer
  stages, so paths through a view can be timed tighter than in the level
  itself.
* The hand-off SDC names one reference pin per clock for all corners, where
  the sign-off picks one per corner, so port paths differ from the sign-off's
  by up to the figures of the hand-off check.
* In the open timer, the kit's sequential Liberty must be used with the clock
  gates' arcs unconditional, or mode ``shift`` loses every gated register
  (Timing the block).
* The sign-off's timer counts an output budget from the reference
  register's late clock arrival, and the layout tool from its early arrival
  with the common pessimism removed. On the flit outputs of run 22 that
  makes up to 65.5 ps of setup between the two (Flat timing against the
  slice's view), so the chip's timer may find the flit outputs tighter than
  the sign-off does.

The tests have the known weaknesses that the README lists (Activation
resharder, Known weaknesses of the tests). The sign-off's mutant runs of run
22 pass their bars. The slice's run caught 29 of 30, with survivor 28, and 20
of 20 in control. The top's caught 30 of 30, and 19 of 20 in control, with
survivor 102. The ECO slice's caught 29 of 30, with survivor 29, the same
mutation as the slice's survivor 28, and 20 of 20 in control. The ECO top's
caught 30 of 30, and 19 of 20 in control, with survivor 101, the same mutation
as the base top's survivor 102.

* Survivor 28 of the slice, run 22, is the mutation that run 20's draw
  numbered 27: ``unit_bank[27]`` stuck at 1 where the sequencer forms a
  unit's class (``unit_class``) for narrow groups in row order. A full group
  of 8 rows whose row 3 starts in an even bank then takes one read more, and
  the data is unchanged. On the ring the narrow run's three streamed 2x8x1
  blocks no longer wait for a release, so their case passes with the mutant.
  A case added to the narrow run after release 1.2, in which a block waits
  for a full table's release behind three full groups, catches it, and run
  22's figures still count the survivor.
* Control survivor 102 of the top, run 22: the reset value of the
  sequencer's ``op_resident_q`` stuck at 1 (in ``u_slice3``). The bit is
  loaded at every edge out of reset and read only together with
  ``op_valid_q``, which the same reset clears, so no port can show it. This
  is reasoning only, not proved.
* Survivor 29 of the top of run 18, in the base and in its ECO
  configuration. ``!covered_q[item]`` stuck at 1 in the slice sequencer's
  ``first_open``, in ``u_slice2``, changes ``first_open`` only in the flush
  cycle of a group of 8 rows or columns. A lockstep simulation of the narrow
  and random runs of run 18 with and without the mutant found no port of the
  top different in any cycle, and the sign-off's proof did not decide it.
  The draws changed with the slice's RTL, and nothing shows that a test now
  catches it.
* Survivor 26 of the ECO slice of run 18. ``emit_stop > emit_start`` stuck at
  1 in the reorder's ``emit`` changes only a flush read that repeats the end
  mark of a row already closed. A lockstep simulation of the twelve runs of
  the ECO slice's bench found no port of the top different. The reasoning is
  not proved, and the sign-off's proof did not decide it.

The README lists two more weaknesses. The flit pace is checked only for
sub-blocks that start 8 or more cycles after their block's last beat, and the
command stream's lead of 13 blocks per slice with the slice's buffer empty is
a measured figure of the present buffers, not a derived one. With blocks
resident it falls, to 7 at the least, a figure that no bench run checks.
