Antennas across macro edges
===========================

The routed layout of commit df276c9 (``final.gds`` of that build, with seal ring and fill) was checked
with the kit's antenna deck in an edited copy. In the kit's deck a net counts as protected when any
diffusion is on the finished net. A gate inside an SRAM whose driver is joined only on Metal4 therefore
passes, although Metal2 and Metal3 were etched while it had no discharge path. The copy that
``scripts/macro_antennas.sh`` writes into the build folder counts a diode only on the metal levels that
already join it, and judges every ratio against the rule without diode (Ant.b, 200 on the cumulative
metal area). You run it with::

   make macro-antennas NUM_CORES=4

The script fails when a ratio is more than 1.1 times its rule's limit, which is 220 for the metal rules
and 22 for the via rules, or when an item has no ratio (Ant.a, Ant.c, Ant.g to Ant.i). A ratio between
200 and 220 may stand. The script also fails when the kit's deck no longer takes the edit, or when the
layout, the report or one of its 31 rules is missing. With ``CHECK_DB`` set it names the instance, the
pin and the net at each flagged gate from ``final.odb``.

Results
-------

The edited deck ran in 29 min 52 s at ``threads=4``, although it used about one core (101% CPU) and 4.7 GB.
Through ``make macro-antennas NUM_CORES=2`` it took 1,850 s and gave the same 30 items. It read 80,609,332
polygons. The report holds 30 items, which are 2 gates on each of 3 nets repeated under the five cumulative
rules from Metal3 to TopMetal2::

   Rule                Limit   Items   Over     Worst  Location (um)
   Ant.b_Metal3          200       6      0     205.9  2146.850 513.642
   Ant.b_Metal4          200       6      0     205.9  2146.850 513.642
   Ant.b_Metal5          200       6      0     205.9  2146.850 513.642
   Ant.b_TopMetal1       200       6      0     205.9  2146.850 513.642
   Ant.b_TopMetal2       200       6      0     205.9  2146.850 513.642
   Nets over the limit that may stand: 3
   Nets over the limit times 1.1: 0
   MACRO ANTENNAS PASS

.. list-table:: Nets over 200
   :header-rows: 1
   :widths: 12 30 30 28

   * - Ratio
     - Gate
     - Net and driver
     - Diodes on the net
   * - 205.9
     - ``u_core/u_surv_mem/u_mem/A_BIST_ADDR[3]``, 44 um inside the Viterbi survivor macro
     - ``u_core/net10674``, driven by ``u_core/wire10675``, also on ``A_BIST_ADDR[3]`` of ``u_ctx_mem``
     - 2 (``antenna_macro_4213``, 17 um from the pin)
   * - 200.6
     - ``u_core/u_detector/r2_index[22]$_DFF_PN0_/SCD``
     - ``u_core/u_detector/ofdm_wait_start[7]``, a scan path
     - none
   * - 200.6
     - ``u_core/g_hist[6].u_hist/hold18995/A``
     - ``u_core/hist_a_addr[60]`` from the capture unit, ahead of a history macro's address
     - none

Only the first net crosses a macro edge. Its gate area is 0.2 um², the same as the view's
``ANTENNAGATEAREA`` (0.20085 um²), and the deck counts 86.0 on Metal2 and 119.0 on Metal3 with no diode
joined below Metal4. The SRAM views state a gate area on every input and a diffusion area on every output,
so the flow's ``check_antennas`` sees this pin. It passed the net, as the kit's deck does, because a diode
is on it. No gate that a macro drives was flagged. The other two nets are ordinary cell inputs
that reach their drivers only above Metal3. No ratio is over 220, so no repair is needed.

.. list-table:: Deck before and after the edit, same GDS
   :header-rows: 1

   * - Check
     - Items
     - Nets over 200
     - Nets over 220
   * - ``check_antennas`` in ``flow/eco_route.tcl``, second ECO round
     - 0
     - 0
     - 0
   * - Kit's ``antenna.drc`` as installed (35 min at ``threads=2``)
     - 0
     - 0
     - 0
   * - Edited copy (``make macro-antennas``)
     - 30
     - 3
     - 0

Diodes in the flow
------------------

``flow/global_route.tcl`` puts an ``sg13g2_antennanp`` beside every macro input and every gate that a
macro drives before global routing (4,232 cells named ``antenna_macro_*``), then runs ``global_connect``
and ``detailed_placement``. A query of the databases found a diode on the net of each of the 3,496 macro
input pins in ``global_route.odb``, and at least as many diodes as gate loads on each of the 736 macro
output nets. In ``final.odb`` the outputs are unchanged, but 34 inputs of the history macros (``A_DIN``
and ``A_BIST_DIN`` bits, for example ``g_hist[0].u_hist/u_mem/A_DIN[11]`` on ``net19013``) are on nets
without a diode. The ECO sessions made these nets when they put a delay cell or a buffer in front of the
pin (``hold19014`` in the first round's slow session, ``load_slew18817`` in the second round's), and the
diode stayed on the net ahead of the new cell, 25 to 190 um from the pin. None of the 34 reaches 200 in the
deck. If a later ECO leaves such a net over 220, its diode belongs in ``flow/eco_edit.tcl`` after the
repairs and before the legalization of the new cells, so that the change files replay it and the routing
session routes it.

Bad input
---------

``tests/cases/antenna_bad.py`` writes three gates of 0.104 um² on 150 um Metal1 wires. The first has no
diode, the second a diode that only Metal2 joins, and the third a diode on Metal1. The check fails on the
first two, and the kit's deck as installed flags only the first::

   Ant.b_Metal1          200       2      2     433.8  0.500 0.400
   Nets over the limit times 1.1: 2
     Ant.b_Metal1     ratio     433.8  gates   1  at 0.500 0.400
     Ant.b_Metal1     ratio     433.8  gates   1  at 0.500 20.400
   MACRO ANTENNAS FAIL: 2 nets over 1.1 times their limit

A missing GDS, a wrong top cell (klayout status 1) and a truncated report each failed the script as well.

The whole ``make own-checks-bad`` stopped before these lines, at the four-state case. ``cut_pin.awk``
finds no ``RESET_B`` on an ``sg13g2_sdfrbpq_1`` matching ``divider[1]$_DFF`` in ``final.v``, because the
ECO resized that flop to ``sg13g2_sdfrbpq_2``. The antenna lines of the target were run on their own from
``make -n own-checks-bad`` and passed as shown.

Not checked
-----------

The pin and net names come from the nearest instance pin to each flagged gate, not from an extraction of
the layout. The deck reads the SRAMs' drawn layout from the kit, so gates inside a macro count with the
macro's own wiring. The pad cells are in the GDS and were checked as well, without an item. The ECO
change suggested above was not written or tested, since no net needed it. The deck's Ant.e and Ant.f rules
(ratios with a diode) cannot fire in the edited copy, because every ratio is judged without one.

Build of commit 4ea3408
-----------------------

``make macro-antennas`` on the final GDS of the build of commit 4ea3408 found 8 items, all of one net over
200: ratio 200.3 on Metal4 at ``u_core/u_viterbi/u_acs/fanout5624/A``, a buffer that no macro drives, with no
diode on its net. No net is over 220 and no macro pin is flagged, so the check passes.

Build of commit d511e0c
-----------------------

``make macro-antennas``, run by ``make signoff`` after the sixth whole run, on the final GDS of the build of
commit d511e0c (deck 1,504 s) found 28 items on two nets over 200: 200.6 from Metal3 upwards at
``u_core/fanout14998/A`` (``sg13g2_buf_1``, net ``u_core/net14998``) and 200.4 on Metal2 at
``channel_buffer_18/A`` (``sg13g2_buf_4``, net ``net10699``), neither with a diode or a macro pin. No net is
over 220, so the check passes.

Build of commit 097b552
-----------------------

``make own-checks`` beside the seventh whole run, on the final GDS of the build of commit 097b552 (deck
1,427 s), found 24 items on three nets over 200, each from Metal4 upwards:

- 201.0 at ``u_core/u_viterbi/hold17233/A`` (``sg13g2_dlygate4sd3_1``), net ``u_core/u_viterbi/decisions[4]``,
  no diode;
- 200.7 at ``u_core/g_hist[6].u_hist/u_mem/A_ADDR[5]``, a history macro's address pin, net ``net17222``
  driven by ``wire17223``, one diode on the net;
- 200.4 at ``u_core/u_correlator/_10441_/A1`` (``sg13g2_a22oi_1``), no diode.

No net is over 220, so the check passes. The macro pin's net has one diode; which metal levels join it was
not looked at.
