Control register copies in the FFT and the Viterbi decoder
==========================================================

In the build of commit f9a8c01 (``runs/signoff_eighth.rst``) each of the ten worst setup paths ran
through four to seven buffers in a row. Six started at ``u_fft/in_load`` or ``u_fft/data_bank`` and two at
the decoder's hold copy ``hold_viterbi``. The other two were the add-compare-select recursion, whose logic
stays as it is. This record covers the RTL change for the first three registers, its equivalence proof,
the function checks and a placement trial. No clock tree, routing or sign-off timing was run on it.

Cause
-----

``report_checks`` on ``final.odb`` of that build with the whole run's slow SPEF (func, propagated
clocks) shows where the buffers sit:

* ``in_load`` drove 35 multiplexer inputs of the twiddle index, the coefficients and both data operands.
  Its path to ``u_cmul/operand_c[3]`` (+0.083 ns) had two fanout buffers on ``in_load``, two on the
  decoded select behind it, five repeaters on the 1 mm wire from the index multiplexer to the twiddle
  table, then the table, the coefficient multiplexer and the operand register::

     1    0.008    0.070    0.345    2.757 v u_core/u_fft/in_load$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     5    0.244    0.327    0.338    3.096 v u_core/u_fft/fanout11130/X (sg13g2_buf_4)
     6    0.149    0.393    0.519    3.700 v u_core/u_fft/fanout11129/X (sg13g2_buf_2)
     1    0.020    0.317    0.393    4.120 ^ u_core/u_fft/_06875_/Y (sg13g2_nor2_1)
     8    0.243    0.392    0.492    4.614 ^ u_core/u_fft/fanout9294/X (sg13g2_buf_4)
     8    0.160    0.268    0.481    5.186 ^ u_core/u_fft/fanout9288/X (sg13g2_buf_4)

* ``data_bank`` selected both buffers' outputs for the tone reads, 128 multiplexers. Its path to
  ``estimate_v_im[15]`` (+0.169 ns) had five fanout buffers (1.6 ns) and three repeaters ahead of the
  17-bit estimate adder.
* ``hold_viterbi`` drove every hold term of the decoder. Its path to ``byte_value[5]`` (+0.346 ns) had three
  buffers on the hold itself, four on the traceback's clear select (``rx_hold || state != S_TRACE``, about
  30 registers), and six on the byte registers' enable.

Change
------

Commit f00c039 gives each group of loads its own registered copy, each in a kept process, as commit
5dc8998 did for the capture unit's hold.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Was
     - Now
     - Loads of each copy
   * - ``u_fft/in_load``, ``in_stage``
     - ``in_load[3:0]``, ``in_stage[3:0]``
     - twiddle index, coefficients, real data operand, imaginary data operand
   * - ``u_fft/data_bank``
     - ``y_bank[1:0]``, ``h_bank[3:0]``
     - y real, y imaginary, each 16-bit estimate lane
   * - ``u_core/hold_viterbi``
     - ``hold_viterbi[4:0]``
     - job sequence, step pipeline, traceback, byte registers, memory enables

``rx_viterbi`` takes the four new copies on ports ``step_hold``, ``trace_hold``, ``byte_hold`` and
``port_hold``, and its byte registers (``assembly``, ``byte_value``, ``byte_addr``) move to a process of
their own, so that the traceback's clear select no longer stands ahead of them. Every copy is loaded in
the same cycle as the register it replaces, so no port changes in any cycle, and the FFT schedule is not
touched. Splitting the twiddle or estimate cones over two cycles was not needed. The specification's
schedule would have room for it (a symbol step of about 1,500 cycles against 1,770 on average), but
without further changes a split would move ``fft_done`` and the output items by a cycle.

The copies cost 15 flip-flops (12,629 to 12,644 scan flops). No constraint names any of these registers.

Equivalence
-----------

``make equiv-rtl`` (``scripts/equiv_rtl.sh``, commit a4f714b) flattens each changed module as it is now
and as it was at commit 5f67089, matches points by name and proves them with Yosys ``equiv_simple -seq 2``
and ``equiv_induct -seq 4``. ``equiv_status -assert`` must find no unproven point, and every port of the
old module must be matched.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Module
     - Set-up
     - Result
   * - ``rx_fft``
     - with ``rx_fft_cmul``, ``rx_fft_twiddle`` and ``rx_fft_angle``
     - 2,304 points proved, 24 of 24 ports
   * - ``rx_viterbi``
     - the four new hold inputs tied to ``rx_hold``
     - 4,836 points proved, 41 of 41 ports
   * - ``rx_core``
     - ``rx_fft`` and ``rx_viterbi`` flattened, the 13 unchanged units as black boxes (their files equal
       to those of 5f67089)
     - 10,007 points proved, 24 of 24 ports

``equiv_simple`` proved every point, so the induction had none left. ``make equiv-rtl-bad`` fails both bad
designs: an FFT whose ``y_im`` reads the other buffer (16 points unproven, all of ``y_im``) and a core whose
byte registers take the chip's ``rx_hold`` a cycle early (23 points: ``assembly``, ``byte_value``,
``byte_addr``).

Function checks
---------------

The function side of ``make test`` was run at commit 6b50efa, sign-off with its own output folder and 3
jobs (``signoff run signoff/cashew_rx.toml --only lock,design,bench,coverage,mutants -j 3``, 20 minutes):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - Eighth whole run (f9a8c01)
     - This change
   * - Bench, eleven runs
     - 16 of 16 items
     - 16 of 16 items, 30.2 s of simulation, 10.667 MS/s
   * - Coverage, lines and branches
     - 98.0%, 97.0%
     - 98.03%, 96.99%
   * - Mutants, all and control logic
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Model vectors (``model/check_cases.py``)
     - 24 files match
     - 24 files match
   * - Size split on its bad input
     - fails as it must
     - fails as it must

The four survivors are the ones that ``runs/mutants.rst`` traces (``rx_demapper.sv`` lines 90 and 189,
``rx_capture.sv`` line 183, ``rx_demod.sv`` line 436). ``lock`` was not applicable, since the checkout of
this run had no locked limits beside it, so they were not compared in this run. Of the flow
steps of ``make test``, the CI checks and the early sign-off run were run on this trial's placement
(below), and the bad floorplan check was not.

Placement trial
---------------

``make place NUM_CORES=3`` at commit f00c039 from an empty build folder (synthesis to the timing reports
in 25 minutes). The later commits of this record change no input of these stages. Timing is at the slow
corner with placement parasitics and ideal core clocks. From ``reports/place_timing_func.rpt`` and
``place_timing_bist.rpt`` of the build of commit f9a8c01, then of this trial::

   Mode func slow: setup WNS -0.971 TNS -14.575, hold WNS -0.537 TNS -109.052
   Mode bist slow: setup WNS -0.971 TNS -14.575, hold WNS -0.537 TNS -109.052

   Mode func slow: setup WNS 0.000 TNS 0.000, hold WNS -0.558 TNS -104.138
   Mode bist slow: setup WNS 0.000 TNS 0.000, hold WNS -0.558 TNS -104.138
   worst slack max 0.380

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - f9a8c01
     - This trial
   * - Setup WNS, func, bist and jtag (ns)
     - -0.971 (capture ``pop`` enable)
     - +0.380 (detector ``r3_count`` to ``mark_q``)
   * - Setup TNS, func (ns)
     - -14.575
     - 0
   * - Setup WNS, shift and capture (ns)
     - 0 (no violation)
     - 0 (no violation)
   * - Hold WNS, every mode, before the tree (ns)
     - -0.537
     - -0.558
   * - Logic cells, synthesized cells (``synth_stat.txt``)
     - 79,735, 85,852
     - 79,686, 85,782
   * - Flip-flops, of them in ``rx_fft``
     - 12,629, 1,258
     - 12,644, 1,269
   * - Standard cells placed, area
     - 97,210, 1.561 mm²
     - 97,043, 1.561 mm²
   * - Scan chains (``scan_chains.rpt``)
     - 1,578 to 1,579 flops, 6 lockup latches
     - 1,580 to 1,581 flops, 6 lockup latches
   * - Worst path from each register (``in_load``, ``data_bank``, ``hold_viterbi``, and their copies)
     - -0.191, +1.189, +0.325 ns
     - +2.910, +1.860, +2.126 ns

The capture unit's ``pop`` path did not change in the RTL, yet it moved from -0.971 ns to +0.472 ns with
the placement alone (``hold_capture[0]`` to ``sample_i[10]``, 10 buffers over 2 mm), so the WNS above says
nothing about this change. Its logic is also not in the same place twice. The synthesized cells of units
whose RTL did not change moved by up to 142 (the correlator bank), larger than the change in ``rx_fft``
(+34) or ``rx_viterbi`` (+20). ``make check-scan`` passes on ``detail_place.odb``. On ``global_place.odb``
``make ci`` passes (every constraint name matched and every endpoint constrained in all six constraint
sets, macros, supplies and floorplan), and so does an early sign-off run (``signoff run --early -j 3``:
exceptions, constrained, sdc), so no constraint needed a change for the new register names.

The paths of the three registers, timed as ``scripts/path_table.tcl`` does with ``PARASITICS=placement`` on
each build's ``detail_place.odb``, from the named registers alone (func). The other copies start no worse
path: ``h_bank`` +3.667 ns, ``hold_viterbi[0]`` +3.909 ns, ``hold_viterbi[4]`` +4.473 ns and
``hold_viterbi[2]`` +5.581 ns, none with more than four buffers in a row.

.. list-table::
   :header-rows: 1
   :widths: 28 34 10 10 8 10

   * - Start
     - End
     - Slack (ns)
     - Logic cells
     - Buffers
     - Longest buffer run
   * - ``u_fft/in_load`` (f9a8c01)
     - ``u_cmul/operand_c[3]``
     - -0.191
     - 13
     - 12
     - 7
   * - ``u_fft/in_stage[0]``
     - ``u_cmul/operand_c[6]``
     - +2.910
     - 10
     - 5
     - 2
   * - ``u_fft/in_load[0]``
     - ``u_cmul/operand_c[6]``
     - +2.934
     - 12
     - 4
     - 2
   * - ``u_fft/data_bank`` (f9a8c01)
     - ``estimate_v_im[15]``
     - +1.189
     - 25
     - 7
     - 5
   * - ``u_fft/y_bank[1]``
     - ``estimate_v_re[16]``
     - +1.860
     - 21
     - 5
     - 4
   * - ``u_fft/y_bank[0]``
     - ``estimate_v_im[15]``
     - +2.294
     - 25
     - 4
     - 2
   * - ``hold_viterbi`` (f9a8c01)
     - ``u_viterbi/byte_value[5]``
     - +0.325
     - 6
     - 16
     - 6
   * - ``hold_viterbi[3]`` (byte registers)
     - ``u_viterbi/byte_value[7]``
     - +4.759
     - 5
     - 4
     - 3
   * - ``hold_viterbi[1]`` (step pipeline)
     - ``u_viterbi/tail_slot[1]``
     - +2.126
     - 5
     - 11
     - 8

At placement the ten worst setup paths of func and bist (``make path-table-place``) all run from the
detector's ``r3_count[11]`` to ``mark_q`` and ``r3_mark``, +0.380 to +0.424 ns, with 28 logic cells and
no more than two buffers in a row. In the build of commit f9a8c01 the ten worst at placement were the
capture ``pop`` paths above, with runs of six and seven.

What was not run and what is left
---------------------------------

No clock tree, routing, ECO or sign-off timing was run, so the ten worst setup paths of a signed-off
build of this change are not known, and neither is setup in every mode at every corner. The placement
figures rest on estimated wires and ideal clocks. In the build of commit f9a8c01 the placement slack of
``in_load`` rose by 0.27 ns to sign-off and that of ``data_bank`` fell by 1.0 ns, so the margins above
are no more than a guide.

Left on buffer trees:

* ``hold_viterbi[1]`` has one load, but the step pipeline's clear select that it joins
  (``step_hold || state == S_IDLE``, about 80 registers) keeps a tree of eight buffers and inverters in a
  row. A copy cannot shorten it, because the tree carries the select and not the hold. Splitting the
  pipeline registers into groups, each with its own hold copy, would.
* ``y_bank[1]`` still reaches its 16 multiplexers through two buffers, which the placer spreads over about
  300 um of the buffer channel. Copies for each byte would halve the load.
* From the twiddle index multiplexer to the table the wire still crosses about 1 mm of the FFT. Its
  repeaters are off the worst paths at placement (``in_load`` paths with at most two buffers in a row),
  but placement decides that wire.
* The capture unit's ``pop`` path, listed in the README, is the nearest buffer tree to the worst paths at
  this placement (+0.472 ns, a run of six).

The equivalence proof reads the kit's clock gate as a black box, so the gated registers are modelled as
clocked in every cycle, with their gate enables proved equal. Its equality holds from any state in which
the matched points agree, which reset gives.
