Hand-off views and their read-back
==================================

``make handoff`` wrote the hand-off views of the build of commit df276c9 (final database of the second ECO
round), and ``make handoff-check`` read them back and timed the netlist with each SPEF and SDC in OpenSTA.
The reference was a sign-off timing run on the same build (``signoff run signoff/cashew_rx.toml --only
timing -D build=$PWD/build/cashew_rx``), whose slacks equal those of the fourth whole run.

The first read-back used ``final.v``, the simulation netlist, which leaves out the antenna diodes. Setup
agreed with sign-off, but hold did not, and the fast corner read a violation that sign-off does not show:

.. code-block:: text

   func     fast_1p32V_m40C  hold       0.0503    -0.0040   -0.0543    0.1695
   shift    fast_1p32V_m40C  hold       0.0436    -0.0230   -0.0665    0.8000

OpenSTA reported 237 partially unannotated drivers. The extracted RC trees run through the pins of the
diodes that antenna repair placed beside the macro inputs, for example ``*584:14 *206503:A`` and
``*206503:A *169479:A_DIN[56]`` on the net into ``u_fft_buf1/u_mem/A_DIN[56]``. Without the diode the
macro pin lost its wire, its data arrived early, and the worst hold path moved to that pin at -0.004 ns.

The hand-off netlist is therefore written by ``flow/handoff.tcl`` and leaves out only the cells without
signal pins (fill and taps). The diodes and bond pads stay and are read as black boxes. No driver with
loads is then left without parasitics, and every figure agrees with sign-off.

.. list-table:: Worst slack in ns, hand-off views against sign-off
   :header-rows: 1
   :widths: 22 26 16 18 18

   * - Modes
     - Corner and check
     - Sign-off
     - ``final.v``
     - Hand-off netlist
   * - func, bist, jtag
     - slow setup
     - -0.3960
     - -0.3960
     - -0.3960
   * - func, bist, jtag
     - slow hold
     - 0.0506
     - 0.0470
     - 0.0506
   * - func, bist, jtag
     - fast hold
     - 0.0503
     - -0.0040
     - 0.0503
   * - shift
     - slow setup
     - 11.4603
     - 11.4645
     - 11.4603
   * - shift
     - fast hold
     - 0.0436
     - -0.0230
     - 0.0436

All 30 figures (five modes, three corners, setup and hold) agree within 0.1 ps, against a limit of 2% of
the core clock period of each mode.

The Liberty models have no arcs for ``host_data``, ``host_tag`` and ``host_valid``. These outputs are
launched by ``clk_host``, a clock generated inside the chip, and ``write_timing_model`` only relates arcs to
clocks defined on input ports. The forwarded clock ``clk_host_out`` on ``host_clk`` becomes an arc from that
output to itself, which OpenSTA reads with warning 1212. The host bus must be timed with the netlist, SPEF
and SDC, or against ``host_clk`` at the pins as the integration notes give it.

``make handoff-check-bad`` ran the same read-back on a copy in which the typical Liberty relates the
``jtag_tdo`` arc to ``clk_core`` and the slow SPEF is cut at half its size. It failed on both.

Build of commit 4ea3408
-----------------------

``make handoff`` and ``make handoff-check`` with the fifth whole run's report as the reference: every view
read back, and the worst setup and hold of each of the five modes at each of the three corners, timed from
the hand-off netlist, SPEF and SDC, equal sign-off's within 0.1 ps (for example setup -0.1627 ns at the slow
corner and hold 0.0447 ns at the fast corner in func). The committed LEF, Liberty and SDC views are those of this
build, and sign-off's ``rebuilt`` check passed on them (11 of 11).

Build of commit d511e0c
-----------------------

``make handoff`` (4 threads) and, inside ``make signoff``, ``make handoff-check`` with the sixth whole run's
report as the reference: every view read back, and the worst setup and hold of each of the five modes at each
of the three corners, timed from the hand-off netlist, SPEF and SDC, equal sign-off's within 0.1 ps (setup
0.0021 ns at the slow corner and hold 0.0503 ns at the fast corner in func). The committed LEF, Liberty and
SDC views are those of this build (commit 9b8725d), and sign-off's ``rebuilt`` check passed on them (11 of
11). The views were written in sessions of one corner each, as before.

Build of commit 097b552
-----------------------

``make handoff`` and ``make handoff-commit`` on the build, then, after the seventh whole run, ``make
handoff-check`` with that run's report as the reference: every view read back, and the worst setup and hold
of each of the five modes at each of the three corners, timed from the hand-off netlist, SPEF and SDC, equal
sign-off's within 0.1 ps (setup 0.0178 ns at the slow corner and hold 0.0504 ns at the fast corner in func).
Of the committed views only the three Liberty models changed (commit 56f3624); the LEF, the SDC and the pin
map tables came out the same as those of the build of commit d511e0c. Sign-off's ``rebuilt`` check passed on
them (11 of 11).

Host bus arcs and a fixed arc order
-----------------------------------

A clean rebuild of release 1.1 wrote a fast Liberty view that sign-off's ``rebuilt`` check failed against the
committed one, while the slow and typical views came out byte for byte the same:

.. code-block:: text

   fail handoff/cashew_rx_fast_1p32V_m40C.lib: 6 entries differ from build/cashew_rx/handoff/cashew_rx_fast_1p32V_m40C.lib:
     cashew_rx/host_clk/timing/timing_type (falling_edge against rising_edge),
     cashew_rx/host_clk/timing/cell_rise/values (-16.84141 against 2.59627) ...

Two faults met in the ``host_clk`` pin. ``write_timing_model`` keeps the arcs of each output in a map keyed by
the address of the clock edge, and writes them in that order (``ClockEdgeDelays`` in OpenSTA's
``MakeTimingModel``, as its public source reads). The forwarded clock ``clk_host_out`` gave ``host_clk`` two
arcs to itself, one for each of its edges, and their order followed where the two edges happened to lie in
memory, which differed between the two builds. The setup and hold arcs of the inputs are kept in the same way,
so ``rst_n``, which has arcs to ``smp_clk`` and ``clk_core``, could have swapped too. Second, the arcs were
wrong in themselves. The falling edge of ``clk_host_out`` gives ``host_clk`` no rising transition, so the
writer had no arrival for that entry, and the rise it wrote, -16.84 ns at 1 pF, lies about the edge time
(16.948 ns) below zero. The bus itself (``host_data``, ``host_tag``, ``host_valid``) had no arcs, since it leaves
on ``clk_host``, which is generated inside the chip, and the writer gives arcs only from clocks on ports.

``flow/handoff.tcl`` now sorts the timing groups of every pin by their text after writing, and takes the
host pins from a second model written with ``flow/handoff_host.sdc``. That file removes the two divided
clocks, so that ``host_clk`` is timed as data from ``clk_core`` through the divider register and the host
clock mux, and clocks the 14 registers that launch the bus from ``clk_core``, each with the latency of its
``clk_host`` edge as ideal latency on its clock pin. The writer drops source latency, so the latency cannot
be given as such. The script measures it first with the func constraints and without derates, as the writer
leaves them out: 3.755 to 3.783 ns at the slow corner, 2.403 to 2.419 ns typical and 1.638 to 1.647 ns
fast. The clock tree arcs of ``clk_core`` and every other pin stay those of the func constraints.

.. list-table:: ``host_clk`` and ``host_valid`` arcs of the fast view at 1 pF, build of commit 097b552
   :header-rows: 1
   :widths: 34 33 33

   * - Arc, rise and fall
     - Release 1.1 view
     - Commit 87021eb
   * - ``host_clk`` from falling ``host_clk``
     - -16.841 ns, 2.364 ns
     - none
   * - ``host_clk`` from rising ``host_clk``
     - 2.596 ns, 1.530 ns
     - none
   * - ``host_clk`` from rising ``clk_core``
     - none
     - 2.596 ns, 2.364 ns
   * - ``host_valid`` from rising ``clk_core``
     - none
     - 2.989 ns, 2.755 ns

``make handoff`` at commit 87021eb (2 threads) wrote the views from the final database of the build of commit
097b552. The three Liberty views, written again in sessions of one thread into another folder, came out byte
for byte the same, and so did a fast view written once more by hand. The sort was also tried on the
release 1.1 fast view and on the new one, each with the timing groups of every pin reversed: both came back
to the same text as without the reversal. The LEF, SDC and pin map tables equal the committed ones, and
sign-off's ``rebuilt`` check passed on the new Liberty views (11 of 11, ``signoff run --only rebuilt``).

``make handoff-check`` now also times the host bus from each Liberty view on a board that generates
``host_clk`` from ``clk_core`` through the view's arc, with the budget, loads, margins and derates of the func
SDC view, and compares each output's setup and hold slack with the whole run's, within 2% of the host period
(0.678 ns). With the seventh whole run as the reference every figure agreed, the views reading lower by the
credit that sign-off gives for the clock path that launch and capture share inside the chip:

.. list-table:: Host bus output slack, Liberty views against the seventh whole run
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - Worst setup, sign-off
     - Worst setup, views
     - Setup difference
     - Hold difference
   * - slow
     - 1.443 ns
     - 1.165 ns
     - -0.274 to -0.294 ns
     - -0.319 to -0.349 ns
   * - typical
     - 2.096 ns
     - 1.914 ns
     - -0.180 to -0.190 ns
     - -0.204 to -0.219 ns
   * - fast
     - 2.440 ns
     - 2.310 ns
     - -0.127 to -0.131 ns
     - -0.137 to -0.145 ns

The whole read-back passed, with the worst slack of every mode and corner from the netlist, SPEF and SDC
equal to sign-off's as before. ``make handoff-check-bad`` failed on a fast view whose rising ``host_clk``
arc carries the release 1.1 delays (setup -16.14 ns from the view against 2.46 ns), besides the wrong
``jtag_tdo`` arc and the cut SPEF.

Not covered: the views carry late delays alone, so the hold figures of the board timing rest on late arcs
with the early derate. The board read-back does not see from which ``clk_core`` edge the ``host_clk`` arc
starts, because OpenSTA takes a generated clock's latency through a falling-edge arc as well: a copy of the
fast view with that arc on the falling edge read the same slacks. The launching registers are found by reading
the ``Startpoint`` lines of a ``report_checks`` report, because reading the path objects of
``find_timing_paths`` with ``get_property`` stopped the installed OpenROAD (26Q2) with a segmentation fault.
``write_timing_model`` numbers its table templates in the order of first use, which the sort does not touch.
The views have one template, so it cannot move.
