Clock layers and the host test clock
====================================

The fourth whole sign-off run (build of commit df276c9) left two clock misses. The core clock reached its
registers after up to 3.262 ns against the 3.0 ns limit, and in shift and capture the host port registers
arrived up to 1.730 ns from the mean against 1.2 ns::

  fail port_skew/shift/slow_1p08V_125C/clk_core: 1.7304 ns (at most 1.2),
       u_core/u_host/host_tag[2]$_DFF_NN0_/CLK at 4.544, mean 2.814; 6 of 70 port registers over

Cause
-----

In test mode the host registers take ``clk_core`` through the inverter ahead of ``u_host_mux``. The tree
builder hung that inverter on a leaf net beside the divider register, so the mux and the host tree came on
top of the whole register tree. The inverter (``sg13g2_inv_1``) also sat 520 um from the mux, and once
routed it took 0.296 ns over that wire. The routed clock path to ``host_tag[2]`` in shift mode::

  clkbuf_leaf_850_clk_core_in_regs/X   0.140   3.054
  u_core/u_clocks/_09__15359/Y         0.296   3.350
  u_core/u_clocks/u_host_mux/u_cell/X  0.648   3.998
  u_core/u_host/host_tag[2]/CLK                4.592

The clock nets were routed at the default rule on Metal2 to Metal5, while the tree was built and timed
with the platform's clock wire RC. The clock pad drove 1.5 mm of wire to the tree root by itself, and its
routed slew of 0.684 ns cost the root buffer 0.401 ns. The figure of 2.00 ns that the tree stage gave for
the same tree came from ``scripts/clock_figures.tcl``, which estimated parasitics before it propagated the
clocks, and the estimate then leaves out the wires of ideal clock nets.

Fix
---

* Clock nets are routed on Metal4 and Metal5 (``CLOCK_MIN_ROUTING_LAYER``, ``CLOCK_MAX_ROUTING_LAYER``),
  and ``flow/cts.tcl`` estimates clock wires with the RC of those layers.
* A ``sg13g2_buf_16`` beside the clock pad drives the wire to the tree root.
* The host test inverter is placed on the mux, and its input is moved to the register tree tap whose
  arrival, plus the inverter, the mux and the host tree, comes nearest the register mean. The stage log
  gives ``Host registers in test mode: 1.233 ns below the tap, 3.695 ns before, 1.172 ns wanted at the
  tap, from clkbuf_0_clk_core_in_regs``.
* ``scripts/clock_figures.tcl`` propagates the clocks before it estimates, with the clock layers' RC.

Results
-------

Before is ``cts.odb`` of the build of commit df276c9, and after is the same detailed placement through the
new ``flow/cts.tcl`` (commit 629fe95). For the global-route figures each database was
routed with the settings of ``flow/global_route.tcl`` but without its diodes and repairs, and parasitics
came from ``estimate_parasitics -global_routing``. Figures are at the slow corner with one corner loaded.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Before
     - After
   * - Core insertion, func, tree-stage estimate, min / mean / max (ns)
     - 3.142 / 3.635 / 4.259
     - 2.215 / 2.708 / 3.170
   * - Core insertion, func, global-route estimate, min / mean / max (ns)
     - 2.580 / 3.162 / 3.767
     - 2.249 / 2.761 / 3.218
   * - Core insertion after detailed routing, max (ns)
     - 3.262
     - not routed
   * - Port registers in shift, global-route estimate, range (ns)
     - 2.867 to 5.136
     - 2.411 to 2.910
   * - ``host_*`` registers in shift, global-route estimate, range (ns)
     - 2.871 to 5.136
     - 2.411 to 2.821
   * - ``clk_host`` registers in func, global-route estimate, range (ns)
     - 5.537 to 5.568
     - 4.975 to 5.008
   * - Host output setup / hold slack, func, global-route estimate (ns)
     - 1.464 / 17.077
     - 1.441 / 17.109
   * - Setup WNS, func, global-route estimate (ns)
     - -2.994
     - -2.844
   * - Hold WNS / TNS in shift and capture, slow, before the ECO (ns)
     - -2.803 / -47.55
     - -2.244 / -34.32
   * - Hold WNS / TNS in shift and capture, fast, before the ECO (ns)
     - -1.637 / -50.28
     - -1.188 / -25.72
   * - Hold WNS / TNS in func, fast, before the ECO (ns)
     - -0.175 / -9.66
     - -0.193 / -1.08
   * - Metal4 / Metal5 usage at global route
     - 14.01% / 3.99%
     - 14.29% / 4.58%

The tree-stage estimate before the change uses the platform's clock wire RC, as that flow did. The
global-route estimate read 0.505 ns above the routed maximum on the old tree, so the new tree should route
to about 2.7 ns, but that is an extrapolation. Clock layers alone on the old tree gave 3.316 ns at global
route. A buffer every 450 um in place of 300 um lowered the mean to 2.531 ns but raised the maximum to
3.295 ns, so ``CTS_BUF_DISTANCE`` stays at 300 um. The remaining hold misses are at the scan and pad
inputs, which the ECO rounds repair, and global routing had no overflow in either run.

What was not checked
--------------------

The new tree was not taken through the flow's own global route stage, detailed routing, extraction or the
ECO rounds, so the routed insertion, the routed port skew and hold after the ECO are not known. The
sign-off ``clocks`` check was tried on the tree database and stopped because extraction found no routed
net. ``flow/eco_route.tcl`` still sets only the signal layers, which matters only if an ECO touches a
clock net.
