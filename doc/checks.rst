Own checks of the activation resharder
======================================

The sign-off command judges each level on its own, and at the top it takes the
slice as its timing view. It does not trace the scan chains, does not time the
top and its four slices as one netlist, and does not measure every target of
Specification of the activation resharder. The checks below cover those gaps.
Each one runs from make, writes its figures to ``build/checks/CHECK.txt`` and
exits non-zero on a miss. A check that cannot run (a missing file or tool, a
line it cannot read, a crash or a time-out) fails in the same way.

.. list-table::
   :header-rows: 1
   :widths: 22 30 26 22

   * - Target
     - Reads
     - Limit
     - Report
   * - ``check-scan``
     - Each level's routed netlist (the placed one until that exists), the
       slice's netlist four times at the top, ``scan_chains.txt``
     - Every chain returns its pattern after exactly its listed length,
       inverted when the length is odd
     - ``scan.txt``
   * - ``check-reset``
     - The same netlists
     - Every valid and ready output is 0 in reset and neither X nor Z after it
     - ``reset.txt``
   * - ``check-timing``
     - ``final.v`` and ``final.spef`` of both levels, the top's constraints of
       both modes
     - No negative setup or hold slack in any mode at SS or FF
     - ``timing.txt``
   * - ``check-skew``
     - The same sessions as ``check-timing``
     - Port registers within 5% of the period or 30 ps of their mean arrival,
       whichever is larger
     - ``skew.txt``
   * - ``check-slvt-utilization``
     - ``final.def`` of both levels, the kit's LEF and the slice's LEF view
     - SLVT at most 35% of the cells of each level and of all levels,
       utilization at most 46% (slice) and 50% (top)
     - ``slvt_utilization.txt``
   * - ``check-bench``
     - A workload run of the testbench in Verilator
     - At least 32 bytes per cycle per slice, slice latency at most 8 cycles
     - ``bench.txt``

``make checks`` runs them all, and ``make checks-bad-inputs`` runs the bad
inputs below. In the landing checks, ``tests/own_checks.py`` runs each target
and passes when every miss is listed: a flat timing miss of a mode and corner
stands open when signoff/pending has the row ``check-timing:MODE/CORNER`` with
its figure. A session that did not run, a line it cannot read, a failing check
without a row, and a row whose miss is gone fail the step. ``LEVEL`` limits the simulations to one level, and
``CHECK_STAGE=place`` points the timing and DEF checks at the placed
databases, which is meant for work on the checks themselves. ``CHECKS_DIR``
moves the reports and work folders away from ``BUILD/checks``, so that the
checks can read another build without writing into it. The layout's products
are no make prerequisites of the checks, so a check never starts a layout
stage, and the timing sessions run again at each call. The commands of the
simulator and of the timer are make variables of the tool layer in
``tools/``.

Scan shift
----------

The simulator runs the netlist in four states with the kit's cell models and
no cell timing. Both clocks run at the shift rate of 100 MHz, a quarter period
apart, with both resets inactive and ``scan_en`` at 1. Every ``scan_in`` bit
gets its own pseudo-random sequence for 128 cycles more than the longest
listed chain. The check then looks for the one delay and polarity at which
``scan_out`` repeats ``scan_in`` up to the end, and reports it against the
length in ``scan_chains.txt``. Every scan flop has only a ``QN`` output, so a
chain of odd length must return the pattern inverted.

The kit has Verilog models of its RVT cells only. The check makes LVT and SLVT
copies of them at run time, under ``build/checks/models``, by their name
suffix.

Not covered: capture (``scan_en`` at 0 between shifts), shift timing, which
``check-timing`` covers in mode ``shift``, and chain order or balance.

Reset state
-----------

Both resets are held low for three ``ring_clk`` cycles (30 ns, above the
specified minimum of 20 ns) with ``scan_en`` at 0 and every other input at 0.
They are then released together and the design runs 40 ``ring_clk`` cycles
(about 420 ``core_clk`` cycles) with its inputs idle. Every output whose name
ends in ``valid`` or ``ready`` is sampled at each falling edge of either clock
from the second ring edge in reset to the end.

Not covered: each reset alone, a reset in mid-traffic and the first access
after a reset, which the testbench runs on the RTL and the sign-off on the
netlists, and any data output.

Flat timing
-----------

One session per mode and corner (``func`` and ``shift`` at SS and FF) links
the top's ``final.v`` with the slice's ``final.v`` as a hierarchy, reads the
slice's SPEF for each of ``u_slice0`` to ``u_slice3`` by path and the top's
own SPEF, reads the top's constraints and propagates the clocks. The four
sessions run side by side. The shared constraints name the synchronizer and
held-word cells by pattern, which in a linked hierarchy matches only the top's
own cells, so those patterns are matched at every level while the constraints
are read. The slice's macros get the 10% derate of their typical-only view
from the slice's constraints, which are not read.

The four sessions together take about a minute and a half. OpenSTA was run
once on the same inputs as one of them (``func`` at SS, the routed slice with
the top's routed netlist of 04:26 on 23 December and no top SPEF). It gave the
same worst setup slack, -15.21 ps, and a worst hold slack 0.2 ps apart, in six
minutes against 20 seconds.

The report gives the worst setup and hold slack, the total and count of
failing endpoints per mode and corner, and the worst paths. Full reports of
the three worst paths of each side stay beside the sessions in
``build/checks/timing/final``.

Not covered: the slice's own port budgets, which are timed at the slice's
sign-off, and signal integrity.

Clock skew and insertion delay
------------------------------

Port registers are the registers whose data input is reached from an input
or whose output reaches an output, counted once for the top's ports and once
for the pins of each slice copy. Activations and flits cross the top through
port buffers only, so the top's port registers on those ports are the slices'
input and output registers. Clocks, resets and ``scan_en`` are left out, and
the scan ports count in mode ``shift`` only. Macros and clock gates are left
out too. The arrival of a register is taken midway between its early and late
arrival of the rising edge, and the spread is the largest distance of one
register from the mean of its group, for each clock.

The specification gives no limit of its own for this skew. The check applies
the one of the sign-off's clocks check for ASAP7, 5% of the period or 30 ps,
and takes the larger, so 47.6 ps for ``core_clk`` in mode ``func`` and 500 ps
for the 10 ns clocks.

The insertion delay is given as the least, mean and largest arrival over the
top's own registers and over each slice copy's, for each clock. It has no
limit.

SLVT share and utilization
--------------------------

Cells are the standard cells of each level's DEF, without taps, fill (the
kit's spacer cells, decaps included) and blocks. A cell is SLVT when its
master ends in ``_SL``. The share over all levels counts the slice four times.
Utilization follows the specification: the area of the standard cells and taps
over the core area (the rows' bounding box) less the macros and, at the top,
the slices. The utilization limits are those of the floorplan check in the
flow's settings.

Bench figures
-------------

The testbench is built in Verilator from the files of the top's design
description and runs ``+test=workload``. The check reads its ``FIGURE`` lines
and holds them to the top's goals on the workload run's own figures
(``bench_slice_output_bytes_per_cycle`` and ``bench_slice_latency_cycles``). The
lowest and highest figures over every run are the sign-off's, from its own
bench runs. A figure that is missing or
unreadable fails, and so does a run that does not end with ``BENCH PASS``. The
kit's clock gate model is a table primitive, which Verilator does not take, so
the bench is built with a behavioural clock gate. Note that the sign-off's
goals check reads the same figures from its own bench run.

Bad inputs
----------

Each check has been seen to fail on a bad input from ``tests/cases``. The
runner ``tests/CHECK_case.sh`` builds the bad input from the real one and
passes only when the check exits non-zero with the line that names the fault.

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - Check
     - Bad input
     - Expected failure
   * - Scan shift
     - Chain 2 of the slice listed one flop long
     - Chain 2 found at its real length
   * - Scan shift
     - The middle scan flop of the slice netlist with ``SI`` tied low
     - One ``scan_out`` never repeats its ``scan_in``
   * - Reset state
     - The slice's flit output register fed from its own output
     - ``flit_valid`` is X after reset
   * - Flat timing
     - 1 ns of setup and hold uncertainty on ``core_clk``
     - Negative setup and hold slack in ``func`` at SS
   * - Clock skew
     - The slice's flit output register clocked through eight more buffers
     - ``u_slice0`` over the limit at that register
   * - SLVT share
     - The slice's inverters, buffers and AND-OR and OR-AND gates swapped for
       SLVT
     - The slice's SLVT share over 35%
   * - Bench figures
     - The workload output without its latency figure
     - ``slice_latency_cycles`` missing
   * - Bench figures
     - The workload output with its output rate at 31.5 bytes per cycle
     - ``slice_output_bytes_per_cycle`` under 32
   * - Landing step
     - A timing report whose ``func`` FF session did not run
     - The session named as not run
   * - Landing step
     - A timing report with a hold miss at FF that no row lists
     - ``func/FF`` named as not listed
   * - Hand-off SDC
     - The slice's ``func`` SDC with the flit outputs' budget 10 ps short
     - ``output_setup/func/SS`` off the sign-off's slack, and the constraints
       unlike the slice's own
   * - Hand-off SDC
     - The same SDC sourcing the sign-off helper again
     - The line named as sourcing a file
   * - Hand-off SDC
     - The same SDC ending in a command that no timer knows
     - The SS session named as exited
   * - Hand-off SDC
     - The sign-off report missing
     - The report named as missing

The hand-off SDC check runs in ``make handoff`` and its bad inputs in ``make
handoff-bad-inputs`` (``tests/handoff_sdc_case.sh``), both described in
Integration of the activation resharder, section Timing the block.
