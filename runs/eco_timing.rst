ECO rounds against sign-off on their own inputs
================================================

The three ECO rounds of the build of commit 097b552 (release 1.1) started from setup misses that their
slow flow sessions printed after the slew repair and then repaired::

   eco2_slow_flow_edit.log: Slew, capacitance and fanout repaired slow: setup WNS -0.945 TNS -1.891
   eco3_slow_flow_edit.log: Slew, capacitance and fanout repaired slow: setup WNS -1.578 TNS -3.156

The seventh whole run read +0.018 ns on the final chip, so these figures were taken for a misreading of
the nets that the round before had routed again. They are not. Each round reads its input right, and the
misses are in its input.

What the rounds read
--------------------

A round's first session at each corner reads the SPEF that ``flow/extract.tcl`` wrote from the round's input
database over a placement or global-route estimate. The second round's slow and fast SPEFs of ``eco.odb``
name the same 100,854 nets as the SPEFs that sign-off extracts from the same database, and no net's total
capacitance differs by 1% (a net-by-net comparison, not kept). Every loaded net is annotated, so no estimate
is left in the view. The worst path of the second round's view is the same path, at the same slack, as
sign-off's::

   round 2, eco.odb with eco2_slow_input.spef, flow constraints, host outputs aside
     spi_cs_n (in) > u_pad_spi_cs_n/p2c > hold17227 > wire17151 > hold17228 > wire13223 > _43_
       > wire4746 > wire4745 > u_pad_spi_miso/pad     9.419 arrival   8.474 max_delay   -0.945 slack
   signoff run --only slack on eco.odb
     fail setup/func/slow_1p08V_125C: -0.94527 ns (at least 0), spi_cs_n to IO_BOND_u_pad_spi_miso/pad

On ``eco2.odb`` sign-off reads -1.578 ns on the same path with three delay cells in series (``hold17224``,
``hold17227``, ``hold17228``).

Cause
-----

The delay cells come from the test sessions. The tester times ``spi_cs_n`` against the core clock in
test mode, and the hold repair there puts ``sg13g2_dlygate4sd3_1`` cells on the trunk from the pad to
``wire13223``, ahead of the branch to ``_43_`` and ``spi_miso``. The one-period bound on ``spi_cs_n`` to
``spi_miso`` is in the mission constraints only, and test mode blocks that path, so no session after the
slow flow session sees the setup that the cells take. The change files show the cycle:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Session
     - Delay cells on the ``spi_cs_n`` trunk
   * - first round, slow test
     - adds ``hold17227`` and ``hold17228``
   * - second round, slow flow
     - removes ``hold17228`` (setup repair)
   * - second round, slow and fast test
     - add ``hold17224`` and ``hold17228`` again
   * - third round, slow flow
     - removes all three
   * - third round, slow test
     - adds ``hold17225``; the final chip meets the bound by +0.189 ns with it

The first round's input (``detail_route.odb``) was read just as right: setup -0.456 ns and hold -2.107 ns
in the round and in sign-off. On ``eco.odb`` sign-off also finds a hold miss in shift and capture at the fast
corner (-0.153 ns, ``spi_mosi`` to ``u_core/u_spi/u_pad_sync/meta[0]``), which the round's view in the
check below reads at the same figure and which the second round's fast test session repairs (+0.050 ns on
``eco2.odb``).

Changes to the sessions
-----------------------

Commit b6d6546 changes what a session after the first reads, and what it prints:

- The SPEF filter (``eco_spef_without``) kept the nets and instances that an earlier session had deleted, and
  the coupling capacitors of other nets to them, and the STA warned on each name it could not find
  (``STA-1648``, ``STA-1650``, 71 warnings in each later session of the first round). The filter now drops
  both, and the sessions read the kept SPEF without a warning. The first round's later sessions print the
  same views as before (hold -2.107 ns slow test, -0.852 ns fast flow).
- The SPEF is read by ``eco_read_parasitics``, which the sessions and the check share. It counts the loaded
  nets that the SPEF leaves on the estimate, and a session stops when such a net is one that no earlier
  session changed, since the SPEF is then not an extraction of its database.
- The flow sessions print the routed view with the host outputs aside, which is the view that the repairs
  act on and the one to compare with sign-off's mission modes.

The delay cells on the ``spi_cs_n`` trunk are not changed here: the hold repair of a test session cannot see
the mission bound, and is listed as a weakness in the README.

Check
-----

``make eco-round-check`` times each round's input database with the round's SPEF through
``eco_read_parasitics``, in every sign-off mode at the slow and fast corners, and compares the worst setup
and hold with a ``signoff run --only slack`` on a folder whose ``final.odb`` is that input. It fails on a
difference over 2% of the period (0.169 ns), on a net left without parasitics, and on a missing figure or
step. The table below gives the worst figure over the mission modes (func, bist, jtag) and over the test
modes (shift, capture), which are equal in the round and in sign-off, and the largest difference in any of
their modes.

Before, on the build of commit 097b552 (the release 1.1 build folder, ``scripts/eco_round_check.tcl`` of
this record run on its databases and SPEFs):

.. list-table::
   :header-rows: 1
   :widths: 18 16 20 14 14 18

   * - Round (input)
     - Corner
     - Modes
     - Setup (ns)
     - Hold (ns)
     - Largest difference (ps)
   * - 1 (detail_route)
     - slow
     - func, bist, jtag
     - -0.456
     - -0.313
     - 0.002
   * - 1 (detail_route)
     - slow
     - shift, capture
     - 12.902
     - -2.107
     - 0.002
   * - 1 (detail_route)
     - fast
     - func, bist, jtag
     - 2.441
     - -0.183
     - 0.000
   * - 1 (detail_route)
     - fast
     - shift, capture
     - 17.971
     - -0.990
     - 0.004
   * - 2 (eco)
     - slow
     - func, bist, jtag
     - -0.945
     - 0.119
     - 0.003
   * - 2 (eco)
     - slow
     - shift, capture
     - 12.900
     - 0.119
     - 0.004
   * - 2 (eco)
     - fast
     - func, bist, jtag
     - 2.441
     - 0.043
     - 0.000
   * - 2 (eco)
     - fast
     - shift, capture
     - 17.971
     - -0.153
     - 0.001
   * - 3 (eco2)
     - slow
     - func, bist, jtag
     - -1.578
     - 0.126
     - 0.002
   * - 3 (eco2)
     - slow
     - shift, capture
     - 13.057
     - 0.126
     - 0.003
   * - 3 (eco2)
     - fast
     - func, bist, jtag
     - 2.440
     - 0.050
     - 0.001
   * - 3 (eco2)
     - fast
     - shift, capture
     - 18.018
     - 0.050
     - 0.004

After, on a copy of that build folder with the ECO rounds run again by commit b6d6546 at 4 threads from the
same ``detail_route.odb`` (``make eco-round-check`` at commit 9c2a65d, run once for the first two rounds and
once for the third):

.. list-table::
   :header-rows: 1
   :widths: 18 16 20 14 14 18

   * - Round (input)
     - Corner
     - Modes
     - Setup (ns)
     - Hold (ns)
     - Largest difference (ps)
   * - 1 (detail_route)
     - slow
     - func, bist, jtag
     - -0.456
     - -0.313
     - 0.002
   * - 1 (detail_route)
     - slow
     - shift, capture
     - 12.902
     - -2.107
     - 0.002
   * - 1 (detail_route)
     - fast
     - func, bist, jtag
     - 2.441
     - -0.183
     - 0.000
   * - 1 (detail_route)
     - fast
     - shift, capture
     - 17.971
     - -0.990
     - 0.004
   * - 2 (eco)
     - slow
     - func, bist, jtag
     - -0.945
     - 0.119
     - 0.003
   * - 2 (eco)
     - slow
     - shift, capture
     - 12.900
     - 0.119
     - 0.004
   * - 2 (eco)
     - fast
     - func, bist, jtag
     - 2.441
     - 0.043
     - 0.000
   * - 2 (eco)
     - fast
     - shift, capture
     - 17.971
     - -0.153
     - 0.000
   * - 3 (eco2)
     - slow
     - func, bist, jtag
     - -1.578
     - 0.126
     - 0.002
   * - 3 (eco2)
     - slow
     - shift, capture
     - 13.057
     - 0.126
     - 0.003
   * - 3 (eco2)
     - fast
     - func, bist, jtag
     - 2.440
     - 0.050
     - 0.001
   * - 3 (eco2)
     - fast
     - shift, capture
     - 18.018
     - 0.050
     - 0.004

Every figure equals the one before. The first round's four change files equal those of the release 1.1
build but for the numbers in the names of new cells and nets, and the later rounds' slow flow sessions print
their inputs as sign-off reads them::

   eco2_slow_flow_edit.log: Routed, host outputs aside slow: setup WNS -0.945 TNS -1.891, hold WNS 0.000 TNS 0.000
   eco3_slow_flow_edit.log: Routed, host outputs aside slow: setup WNS -1.578 TNS -3.156, hold WNS 0.000 TNS 0.000

The rerun's third routing session was stopped before it wrote ``eco3.odb``, so the rerun has no output of
the third round.

``make eco-round-check-bad`` gives the second round the first round's slow SPEF, extracted from
``detail_route.odb`` before the first round routed its changes, and the check fails as it must::

   FAIL: eco2 func slow_1p08V_125C: 719 loaded nets without parasitics from the SPEF
   FAIL: eco2 func slow_1p08V_125C: setup slack -0.3618136901195612 ns in the round against sign-off's -0.945269 ns
   eco2  setup func     slow_1p08V_125C    -0.3618   -0.9453   0.5835  0.1695
   eco2  hold  func     slow_1p08V_125C     0.1153    0.1193  -0.0040  0.1695
   ECO ROUND CHECK FAIL (2)

A round given a stale SPEF would thus read the ``spi_miso`` miss 0.58 ns too good. A slow flow session given
the same SPEF on ``eco.odb`` now stops before it repairs::

   eco_edit: 719 routed nets have no parasitics in .../eco_slow_input.spef, such as channel_buffer_76_net
   clknet_leaf_24_u_core/clk_sample jtag_tdi_in jtag_tdo_core jtag_tms_in

Not checked
-----------

- Only the view of a round's input is compared. The later sessions of a round time the input with the
  changes of the sessions before it, and their changed nets on estimates, which no database holds, so no
  sign-off run can judge them.
- The check times sign-off's modes with the round's parasitics. The rounds' own flow and test constraints
  differ from those modes (the flow constraints leave test mode and scan enable free), so their own figures
  are compared by reading only: the slow flow session's setup with the host outputs aside equals func and
  bist at the slow corner in every round.
- The typical corner is not compared, since the rounds do not time it.
- On the rerun build the target ran twice, over the first two rounds and over the third, and not once over
  all three.
- The delay cells that the test sessions put on the ``spi_cs_n`` trunk are not changed, and stay a listed
  weakness.

Build of commit f9a8c01
-----------------------

The build of commit f9a8c01 ran the three rounds with these scripts. ``make eco-round-check`` on it passed:
all 60 figures (five modes, two corners, setup and hold, three rounds) equal sign-off's on the same
database to the printed 0.1 ps. In func mode, round and sign-off alike:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Round (input)
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Setup, fast (ns)
     - Hold, fast (ns)
   * - 1 (``detail_route.odb``)
     - -0.128
     - -0.193
     - +2.431
     - -0.147
   * - 2 (``eco.odb``)
     - +0.088
     - +0.111
     - +2.434
     - +0.049
   * - 3 (``eco2.odb``)
     - +0.083
     - +0.111
     - +2.434
     - +0.051

No test session of that build put delay cells on the ``spi_cs_n`` trunk, so the second and third rounds
started from no setup miss. The sessions still do not guard against it.
