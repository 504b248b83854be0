Core clock tree depth and trunk sinks
====================================

On the routed chip the core clock reached its registers after up to 3.937 ns against the 3.0 ns limit,
16 register clock pins saw up to 756 ps of slew at the typical corner, and the five ``spi_*`` registers
arrived 0.175 ns apart against 0.127 ns. The tree of ``cts.odb`` explains all three.

Cause
-----

The register tree had 17 cells between the pad and most registers. The H-tree of ``clk_core_in_regs`` has
eight levels, and each splits in two, so the path from its root to a leaf is about 2 mm of wire whatever
the fanout. With ``CTS_BUF_DISTANCE`` at 200 um the builder put a buffer every 200 to 250 um along that
path, 12 buffers in all, and each cost about 0.1 ns at placement and 0.15 to 0.2 ns routed. Wire delay
between them was under 10 ps. The chain to ``u_capture/previous_angle[58]``, routed::

  clkbuf_1_1_0_clk_core_in_regs   (1654,1719) arr 1.184
  clkbuf_1_1_1_clk_core_in_regs   (1652,1942) arr 1.304
  clkbuf_1_1_2_clk_core_in_regs   (1652,2207) arr 1.460
  ...
  clkbuf_8_134__f_clk_core_in_regs ( 974,1946) arr 3.187
  clkbuf_leaf_129_clk_core_in_regs ( 458,1871) arr 3.934

Only the cluster size was given, so the builder bounded leaf clusters by an estimate of their
capacitance. That left 151 of 1,788 clusters with a single register, and a cluster of one gets no leaf
buffer: the register hangs on the last H-tree net beside the leaf buffers. ``angle_last[5]`` is one of
them, 470 um from ``clkbuf_8_134__f`` across the history macros, with 783 ps of routed slew at the slow
corner. The five SPI registers are 764 um apart and sat in different clusters under different branches,
so their skew was whatever the routed branches gave.

Fix
---

The settings and ``flow/cts.tcl`` now do the following.

* ``CTS_BUF_DISTANCE`` is 300 um. The lower H-tree levels add up to about 400 um, so a buffer every 300 um
  leaves at most three splits, and eight loads, between buffers.
* ``CTS_CLUSTER_DIAMETER`` (100 um) is passed with the cluster size, so clusters are bounded by 8 sinks and
  100 um only. Leaf clusters fell from 1,788 to 1,187, with 23 of one register.
* Small gated trees (the detector's ``sample_clk``, 64 sinks) have segments shorter than 300 um, and their
  root then drove 16 buffers. Each clock net over 8 loads is split in two behind two buffers (16 added).
* Every register left on a net that also drives buffers or gates is moved onto the nearest leaf net below
  the same net with a free load within 60 um (14), or else gets a buffer of its own beside it (23).
* The SPI registers get a branch of their own. One buffer at their centre is fed from a tap at the arrival
  of their old leaf buffers' parents, and drives a buffer beside each register.

Results
-------

Both databases were measured at the CTS stage with ``scripts/clock_figures.tcl`` at the slow corner,
with placement-estimated parasitics (no SPEF). Levels count cells from the pad output to the register
clock pin, for every tree under ``clk_core_in``. Setup and hold are the ``Clock tree`` lines of
``cts.log``, in flow mode.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Before
     - After
   * - Cells from pad to register, most registers
     - 17 (8,384 registers)
     - 13 (8,529 registers)
   * - Cells from pad to register, range
     - 11 to 23
     - 10 to 19
   * - Register tree path depth (``CTS-0102``)
     - 13 to 14
     - 9 to 10
   * - Register clock pins on nets that drive buffers
     - 184
     - 0
   * - Clock buffer nets over 8 loads
     - 0
     - 0
   * - Core clock insertion, func, min / mean / max (ns)
     - 1.879 / 2.228 / 2.325
     - 1.636 / 1.900 / 2.164
   * - Core clock skew, func (ns)
     - 0.447
     - 0.528
   * - ``spi_*`` register skew (ns)
     - 0.024
     - 0.000
   * - ``host_*`` register skew, shift and capture (ns)
     - 1.086
     - 0.928
   * - Setup WNS / TNS, slow (ns)
     - -11.087 / -108.280
     - -10.756 / -105.482
   * - Hold WNS / TNS, fast (ns)
     - -1.634 / -31.849
     - -1.353 / -25.643
   * - Hold buffers inserted
     - 2,198
     - 2,306

The setup figure is the host output path in flow mode (``host_data[7]``), which sign-off times one
corner at a time, and hold at the slow corner is 0 in both.

What was not checked
--------------------

The placement estimate is far kinder than the routed parasitics. On the old tree it gives 2.325 ns
against 3.937 ns routed and at most 60 ps of clock slew against 783 ps, so the routed insertion and
slew of the new tree are not known. The chip was not routed, and no sign-off run was made.

The ``host_*`` registers still fail in shift and capture (0.928 ns against 0.6 ns at placement). In
test mode the host registers take the core clock through the inverter ahead of ``u_host_mux``, which
hangs on a leaf net, so they arrive about 0.9 ns after the chain tails. The six tails on the register
tree are 2,159 um apart and were left in their clusters. The inverter needs a tap about four levels
higher. Reading its arrival under ``set_case_analysis`` on ``test_mode`` gave the arrival of
``clk_host`` (14.5 ns), so that step was dropped.

The leaf net that crosses the history macros to the capture strip remains. Its routed delay (0.75 ns)
is the largest single term of the old maximum, and it is not visible at placement.
