Global route with blocked history channels
==========================================

The first global routes overflowed inside the history macros (runs/route_first.rst). A count on that
placement (``cts.odb`` at density 0.50, 130 um channels) found the cause. About 4,700 cells that do not
belong to the memory wrappers stood in the four pin channels: 2,393 of the capture unit, 1,045 of the
correlator bank, 672 repair buffers and the rest from BIST and demodulation. Global placement had put the
read multiplexers and the capture write buffers next to the macro pins they serve, so 710 nets had pins
in more than one channel, and the router took them straight across the macros between, where no vertical
layer is free. All 8,028 congested edges of that run lay in macros 2 to 5, around the two middle channels.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Nets with pins in several channels, by driver
     - Nets
     - Fix
   * - Capture write and select buffers (``u_capture/wire*``, ``fanout*``)
     - 209
     - channel buffer
   * - Output registers into multiplexers placed in a channel (``hist_a_dout``, ``hist_b_dout``)
     - 179
     - blocked channels
   * - Correlator read address and buffers
     - 123
     - channel buffer
   * - Core-level repair buffers
     - 119
     - channel buffer
   * - Other capture logic, wrapper buffers, clock leaf nets and BIST broadcast bits
     - 80
     - both

The fix has three parts. Global placement sees the channels as hard blockages, so no shared logic settles
in them. Once it has finished, ``flow/global_place.tcl`` lifts the blockages and moves the 714 wrapper
cells of each channel in, each at the mean of the macro pins and wrapper cells it shares nets with. A net
that still reaches several channels then gets one buffer for each channel at the mouth nearer its driver
(``flow/channels.tcl``): 91 nets after scan stitching, in ``flow/detail_place.tcl``, and 129 after the
clock tree and hold repair, in ``flow/global_route.tcl``, which then counts no net across the channels.
The placer's own fences were tried first and stopped at once, because it counts every macro of the die
against each fence (``GPL-0304 RePlAce diverged at initial iteration``).

The router's own lines, on the flow of commit d0f6019::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          847752        297789           35.13%             0 /  0 /  0
   Metal3         1334315        380119           28.49%             0 /  0 /  0
   Metal4         1288618        194924           15.13%             0 /  0 /  0
   Metal5         1685113        102016            6.05%             0 /  0 /  0
   Total          5155798        974848           18.91%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 9151149 um

The stage then repairs slew, capacitance and fanout with global-route parasitics (679 slew, 122 fanout and
42 capacitance violations, 974 buffers) and setup for five passes, routing the changed nets again after
each repair. Antenna repair ends with no violation after four rounds.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Open channels (route_first.rst)
     - Blocked channels
   * - Cells in the channels that are not the wrappers'
     - about 4,700
     - 0 after global placement
   * - Nets with pins in several channels
     - 710
     - 0 at global route
   * - Total overflow
     - 10,579
     - 0
   * - func, slow corner alone, after the tree, placement parasitics
     - -0.433 ns
     - -0.201 ns setup, -0.300 ns hold
   * - Flow constraints, both corners, global-route parasitics, after repair
     - not reached
     - -0.665 ns setup at the slow corner

After the tree, func at the slow corner alone misses setup by 0.201 ns on the capture unit's
``sample_q`` registers and hold by 0.300 ns on history ``A_DIN`` pins. The hold repair of the tree stage
runs with both corners loaded and reports no hold miss at the slow corner, so one of the two sessions
mixes the corners. The timing ECO on the routed database (``flow/eco.tcl``) therefore loads one corner
per session. The -0.665 ns after global routing is reported by the flow's two-corner session, on
``u_fft/sum_re[13]``, and has not been read in one-corner sessions.

The placement picture (runs/placement.png, this placement) shows the wrapper cells of each channel packed
in a wedge at the middle of the channel, where the mean of the macro pins puts the BIST comparator trees
and the cells that share nets with pins along the whole edge. Detailed placement legalized them and the
design routed, but the wedge lengthens the comparator nets, and spreading those cells along the edge was
not tried.
