Floorplan
---------

The chip is one flat level inside a ring of 76 pads. The core is a rectangle 1.2 times as tall as it is
wide, so the west and east edges, which carry the sample and host buses, are the long ones. The history
SRAMs stand in a column along the west edge, the FFT buffers and the Viterbi memories sit on the east
edge, and the logic fills the space between them in data-flow order from west to east. The scripts
``flow/floorplan.tcl``, ``flow/macros.tcl`` and ``flow/pdn.tcl`` build all of it from the synthesized
netlist and find every pad and macro by its instance name.

Pad ring
~~~~~~~~

Each pad is 80 um wide and 180 um deep, the corner cells are 180 um square, and the pad rows stand 140 um
inside the die edge, which leaves room for the 70 um bond pads and the seal ring. Every supply pad gets a
10 um I/O filler on each side, because some of the kit's supply pads break its rules where they abut
another pad. The west and east rows are packed and centred on their sides. The south and north rows are
spread evenly.

.. list-table:: Pad order, west and east from south to north, south and north from west to east
   :header-rows: 1
   :widths: 10 90

   * - Side
     - Pads
   * - West
     - ``smp_data[2:0]``, IOVSS, ``smp_data[7:3]``, VDD, ``smp_data[11:8]``, ``smp_valid``, ``smp_clk``,
       ``smp_frame``, ``smp_data[15:12]``, VSS, ``smp_data[20:16]``, IOVDD, ``smp_data[23:21]``
   * - East
     - IOVSS, ``host_data[3:0]``, VDD, ``host_data[7:4]``, ``host_valid``, ``host_clk``,
       ``host_tag[4:0]``, VSS, IOVDD
   * - South
     - IOVSS, ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``, ``jtag_trst_n``, VDD, VSS,
       ``rst_n``, ``clk_core``, ``test_mode``, ``scan_en``, VSS, VDD, ``spi_sclk``, ``spi_cs_n``,
       ``spi_mosi``, ``spi_miso``, ``irq``, IOVDD
   * - North
     - IOVSS, VDD, VSS, VSS, VDD, IOVDD

``smp_clk`` sits in the middle of the sample bus and ``host_clk`` in the middle of the host bus, so the
spread between a clock and its data pads stays under half a bus. ``clk_core`` is in the middle of the
south side, below the centre of the clock tree. The host pads are packed in the middle of the east side,
next to the host interface, because the host outputs have the tightest port budget on the chip.

The signal ports are placed on the Metal5 layer of their bond pads, since no signal may use a layer above
Metal5. The supply ports stay on TopMetal2.

Core size
~~~~~~~~~

The core was sized for 52% utilization at RTL freeze, counting the standard cells and the macros over
the core area, and is fixed since then at those figures (``CORE_WIDTH`` and ``CORE_HEIGHT`` in
``flow/config.mk``), so that later netlist changes do not move the pads, the macros or the grid. The
sizing summed the cell area of the synthesized netlist without the buffers that ABC inserted, added the
twelve macros and computed

.. math::

   A_\mathrm{core} = \frac{A_\mathrm{cells} + A_\mathrm{macros}}{0.52}, \qquad
   w = \sqrt{A_\mathrm{core} / 1.2}, \qquad h = 1.2\,w

with the width rounded up to the 0.48 um site and the height to the 3.78 um row. The first synthesis at
``LANE_COUNT`` = 12 and the frozen synthesis at 8 (build of commit df276c9, ``logs/floorplan.log``) gave
the figures below; the second is the fixed outline. ``flow/floorplan.tcl`` now only reports the starting
utilization of the netlist it reads.

.. list-table:: Core and die from synthesis
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - 12 lanes, first
     - 8 lanes, df276c9 (fixed)
   * - Standard cells, buffers removed
     - 1,142,451 um²
     - 1,205,948 um²
   * - Macros (8 × 2P 512x32, 3 × 1P 256x64, 1 × 1P 256x32)
     - 1,534,231 um²
     - 1,534,231 um²
   * - Core
     - 2,071.2 × 2,487.2 um
     - 2,095.7 × 2,517.5 um
   * - Die
     - 2,952 × 3,368 um
     - 2,976 × 3,398 um

The die is the larger of two heights. The west pad row needs 31 × 80 um of pads and 8 × 10 um of fillers,
2,560 um in all, which with the corners and the pad offset makes 3,200 um. The core needs its own height
plus 440 um on each side (140 um offset, 180 um pads and a 120 um gap for the core ring and the pad
connections), which is 3,398 um for the built chip, so the core sets the height. The width is the core
width plus the same 440 um on each side.

The starting utilization counts the synthesized cells only. Scan replacement, the tie cells and the spare
cells (0.6 points) raise it to about 56.5% at global placement, and the electrical repair to about 58.9% at
detailed placement (build of commit 9478f5d on the release 1.1 netlist).
``scripts/check_floorplan.tcl`` reports the starting and the current figure.

Macros
~~~~~~

Every macro has all its signal pins on one long edge and blocks Metal1 to Metal4 over its whole area, so
the macros are arranged in facing pairs. The lower macro of a pair is mirrored (MX) so that its pins face
up, the upper one is unturned (R0) with its pins facing down, and the channel between them holds the
output registers, the BIST comparators, the hold delay cells and the tie cells of both macros.

.. list-table:: Macro arrangement (core coordinates)
   :header-rows: 1
   :widths: 28 14 58

   * - Macros
     - Orientation
     - Place
   * - ``g_hist[0]`` to ``g_hist[7]``
     - MX, R0 in turn
     - One column from x = 110 um, four pairs of channels 0 and 1, 2 and 3, 4 and 5, 6 and 7 from the
       south, with a 130 um channel inside each pair and 20 um between pairs, centred on the core height
   * - ``u_fft_buf0``, ``u_fft_buf1``
     - MX, R0
     - North-east corner, ``u_fft_buf1`` against the north and east edges, a 130 um channel below it
   * - ``u_surv_mem``
     - MX
     - South-east corner, pins up
   * - ``u_ctx_mem``
     - R0
     - Against the east edge, facing ``u_surv_mem`` across a 110 um channel

The history column follows the data. The 110 um strip west of it holds the sample-domain registers, the
FIFO and the capture logic, next to the sample pads. The capture writes enter each channel from its west
mouth, and the correlator reads leave from its east mouth towards the lanes in the middle of the core. A
column of four pairs is 2,155 um tall once each macro is on the row grid. If the core is ever shorter than
that, ``flow/macros.tcl`` first closes the gaps between the pairs and then splits the column in two, so
the core outline never changes for the macros. The FFT buffers and the demapper, decoder and host logic
sit on the east side, where the results leave the chip.

A 10 um hard placement blockage surrounds every macro, except where the macro meets the core edge. The 20
um gaps between history pairs are blocked, because they hold no pins. A 30 um soft blockage at both mouths
of each history channel, and at the west mouth of the FFT channel, keeps global placement from filling the
entrances through which every channel's nets pass. Detailed placement and repair buffers may still use
them.

Global placement sees the four history channels as hard blockages, so no capture, correlator or other
shared logic can settle in them. Left open, they filled with about 4,700 such cells, whose nets then
joined one channel to the next straight across the macros, where no vertical layer is free (710 nets on
the placement of runs/route_first.rst). After global placement ``flow/global_place.tcl`` lifts the
blockages and moves each cell of the memory wrappers (``g_hist[*].u_hist``, 714 cells a channel) into
the channel that its two macros face, at the mean of the macro pins and wrapper cells that it shares nets
with. Nets of more than ``WRAPPER_NET_PINS`` (16) pins, such as the scan enable, the reset and the BIST
expected data, are left out of that mean: counted, they drew the whole wrapper to the middle of its channel,
where the routes from the output pins then overflowed (runs/route_wrapper.rst). The output registers stand
at their DOUT pins. The placer's own fences cannot serve here, because it counts every macro of the die
against each fence and stops (GPL-0304).

A net that still reaches several channels, such as a capture write bit, a BIST broadcast bit or a scan
link, gets a buffer of its own for each channel at the channel mouth nearer its driver
(``flow/channels.tcl``). Detailed placement does this before its electrical repair, and global routing
again after the clock tree and hold repair, so that no net is routed across a macro.

Routing layers
~~~~~~~~~~~~~~

Signals use Metal2 to Metal5, with Metal1 for cell pins, and ``MAX_ROUTING_LAYER`` is Metal5. TopMetal1 and
TopMetal2 carry only the power grid. Over the history column the macros block Metal1 to Metal4, so the
nets between the capture strip and the rest of the core cross it on Metal5, which runs horizontally. The
routing tracks are put on the cell grid, at 0.48 um in x and 0.42 um in y on Metal1 to Metal5. Global
routing estimates use capacity reductions of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5.

Power grid
~~~~~~~~~~

The grid is built for the specification's static IR limit. The requirement allows 2% of the 1.2 V supply
at 1.25 times the worse of the eight-channel workload and the all-macro BIST workload, which is 1.6%
(19.2 mV) at the workload itself, for each of VDD and VSS.

.. list-table:: Grid
   :header-rows: 1
   :widths: 30 70

   * - Layer
     - Use
   * - Metal1
     - 0.44 um rails on every row
   * - TopMetal1
     - Vertical straps, 4 um wide, VDD and VSS every 75.6 um, stacked vias down to the rails
   * - TopMetal2
     - Horizontal straps, 16 um wide, VDD and VSS every 75.6 um
   * - TopMetal1 and TopMetal2
     - Core ring, 25 um per net, joined to the six VDD and six VSS pads
   * - Metal5
     - Over each macro only, 2 um straps every 20 um, joined to the macro's Metal4 pins VDD!, VDDARRAY!
       and VSS! below and to TopMetal1 above

The first estimate uses the BIST load of about 110 mA at the typical corner, and 150 mA as a margin for
the functional load, which is not measured yet. TopMetal1 has 0.021 Ω per square and TopMetal2 0.0145 Ω
per square. Straps of width :math:`w` at pitch :math:`p` act as a sheet of :math:`R_\square p / w` in their
own direction, and the drop from a pad that feeds a share :math:`I/6` of the current into such a mesh is
about

.. math::

   \Delta V \approx \frac{I}{6} \cdot \frac{\sqrt{R_1 R_2}}{\pi} \ln\frac{r}{r_0}

for a mesh of sheet resistances :math:`R_1` and :math:`R_2`, with :math:`r` near half the distance between
pads (about 600 um) and :math:`r_0` near half the width of the pad's connection (about 40 um). The platform's
2.2 um straps on both layers give :math:`\sqrt{0.72 \cdot 0.50} = 0.60` Ω per square and about 9.5 mV at
110 mA from the mesh alone. With the pad cells, the via stacks and the macro straps this approaches the
budget. The chosen straps give :math:`\sqrt{0.40 \cdot 0.069} = 0.17` Ω per square and about 2.6 mV at
110 mA (3.5 mV at 150 mA). A resistor model of the strap mesh and the ring fed at the six VDD pad positions
gives 2.3 mV and 3.1 mV for the same cases. The rest of the budget covers the pad cells, the via stacks,
the Metal5 straps over the macros (under 1 mV for about 8 mA a macro) and the Metal1 rails (under 0.1 mV
between straps).

TopMetal1 stays narrow because each of its crossings with a rail carries a via stack as wide as the strap,
and the stacks block Metal2 to Metal5 under it. At 4 um they take about 12% of the vertical tracks on
Metal2 and Metal4. TopMetal2 connects only to TopMetal1, so its width costs no routing.

The Metal5 straps over the macros take about a quarter of the Metal5 tracks there. About 3,700 horizontal
Metal5 tracks remain across the history column for the nets that cross it.

These widths are a first estimate. The static drop map at sign-off decides the final strap widths.

Spare cells
~~~~~~~~~~~

Groups of spare cells stand over the whole standard-cell area, so that a late functional change of a few
gates and up to two registers can be made in the metal layers alone. ``flow/spares.tcl`` is the stage
between the power grid and global placement. It reads ``pdn.odb``, places the groups as fixed instances
and writes ``spares.odb``, which global placement reads. Placement, scan stitching, the clock tree,
routing and fill therefore all see the spares and work round them.

.. list-table:: One spare group
   :header-rows: 1
   :widths: 40 12 48

   * - Cell
     - Count
     - Use
   * - sg13g2_sdfrbpq_1
     - 1
     - Register, with an asynchronous reset
   * - sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_inv_1
     - 2 each
     - Gates of a small change
   * - sg13g2_a21oi_1, sg13g2_xor2_1, sg13g2_mux2_1, sg13g2_buf_1
     - 1 each
     - Gates of a small change, a buffer for a longer wire
   * - sg13g2_tielo
     - 3
     - Hold the 24 inputs of the group low

Every kind is in the kit's Liberty and none is in ``DONT_USE_CELLS``, and the stage stops if that ever
changes. A group spans two rows and is 24.96 um wide, with 174.2 um² of cells. The flip-flop and the
a21oi share one row and the other gates the other. A group holds one flip-flop, because the reach below
needs about 140 groups on this floorplan, and with two flip-flops each they would take 2.0% of the placed
cell area. A change that needs two registers takes the second from the next group, at most 260 um away
on the lattice. The Liberty fanout limit of 8 also holds
on the tie nets, so each row has a tie cell for every eight inputs in it. No output is connected. A spare
flip-flop has ``CLK``, ``D``, ``SCD``, ``SCE`` and ``RESET_B`` low, so it stays in reset with ``Q`` at 0,
and it is on no scan chain and no clock tree (see the DFT section). Instances are named
``spare_GROUP_KIND_N`` (``spare_12_nand2_0``, ``spare_12_tie_lo_3``) and tie nets ``spare_GROUP_low_N``.
The stage writes the centre of every group to ``reports/spares.rpt``.

Every placeable site must lie within 150 um of the centre of a group, in a straight line, which is at most
212 um of Manhattan wire, and the spares may take at most 1% of the standard-cell area (the rows outside
the macros and their hard keep-outs). Among lattices with alternate rows shifted by half a column, the one that covers
the plane within a radius R with the fewest points has its columns √3 R apart and its rows 1.5 R apart.
For R = 150 um that is 260 um and 225 um (``SPARE_PITCH_X``, ``SPARE_PITCH_Y`` and ``SPARE_REACH`` in
``flow/config.mk``), one group for every 58,500 um². The first row and column lie R/2 inside the core, so
the core edge between two lattice points is also within reach.

Each lattice point gets the legal place nearest to it, on two rows and clear of the macros, the pads, the
cells placed so far (the tie cells at the macros), the placement blockages with the halos and channel
mouths, and 1 um either side of every TopMetal1 strap, whose via stacks block Metal2 to Metal5 over the
pins below. The history channels stay open to spares, because the memory wrappers' logic stands there. A
point gets no group if its place lies more than half a lattice row away or within reach of a group already
placed. Along the macros and the core edge the lattice leaves gaps. The stage then samples every row
outside the macros and keep-outs at 10 um steps and adds groups until every sample lies within 145 um (the
reach less half a step), each one in the middle of the uncovered samples near the worst covered one.

.. list-table:: Spare groups on the frozen floorplan (build of commit be607a2)
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Groups on the lattice, added for the gaps
     - 80, 59
   * - Groups
     - 139
   * - Cell area
     - 24,211 um²
   * - Standard-cell area
     - 3,524,704 um²
   * - Share of the standard-cell area
     - 0.69%
   * - Farthest sampled site from a group
     - 144.3 um
   * - Farthest logic cell from a group at global placement
     - 144.8 um

``scripts/check_floorplan.tcl`` holds every database that it reads to these figures. The group count must
be within 10% of the one above, each group must hold exactly the cells of the first table, every spare must
be fixed with every input on a tie cell and no output connected, the spares must stay within their share of
the standard-cell area, and every logic cell must lie within reach of the centre of a group. At global
placement the check leaves out the cells that the placer left over a macro or a keep-out, because they have
no legal place until detailed placement.

Scan flops
~~~~~~~~~~

Every flop is replaced by its scan twin (``sg13g2_sdfrbpq_1``) after the macros are placed and before the
grid is built, because ``scan_replace`` fails once the grid exists. The scan enable pins are connected to
the ``scan_en`` pad at once, so placement sees that net's real fanout. The scan data pins stay open until
the eight chains are stitched in placement order.

Scan chains
~~~~~~~~~~~

``flow/scan_stitch.tcl`` is the stage between global and detailed placement. It reads
``global_place.odb``, stitches the eight chains by location and writes ``scan_stitch.odb``, the netlist
``scan_stitch.v`` and the chain report ``reports/scan_chains.rpt``. Detailed placement then legalizes the
lockup latches with everything else. Each chain starts at ``smp_data[n]`` and ends at ``host_data[n]``
through the test-mode output mux. A lockup latch (``sg13g2_dllrq_1`` with ``RESET_B`` on a tie-high cell)
is put wherever a chain passes from one clock or edge to another, and a synchronizer's first stage is
always followed by its own second stage, so no chain ends on it. You can hold any later database to
these rules with::

    make check-scan SCAN_DB=build/cashew_rx/detail_place.odb

.. list-table:: Chains on the current placement
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Chains
     - 8, heads ``smp_data[7:0]``, tails ``host_data[7:0]``
   * - Scan flops
     - 11,624, 1,453 on every chain
   * - Lockup latches
     - 9 (none on chain 4, three on chain 1)
   * - Clock gates with ``scan_en`` alone on their test enable
     - 103

Clock tree
~~~~~~~~~~

``flow/cts.tcl`` builds the tree on ``detail_place.odb`` with the flow constraints, in which ``test_mode``
and ``scan_en`` are free. Every clock of every mode therefore reaches its registers in one tree:
``clk_core`` directly and through the test-mode muxes, ``clk_sample`` and ``clk_tck`` from their pads, and
``clk_host`` behind the divide-by-4 register and its mux. The Liberty fanout limit of 8 also holds on clock
nets, so leaf clusters take at most 8 sinks (``CTS_CLUSTER_SIZE``) within 100 um (``CTS_CLUSTER_DIAMETER``),
and the trunk gets a buffer every 300 um (``CTS_BUF_DISTANCE``). The H-tree splits in two at every level,
so at 300 um there are at most three splits, and eight loads, between buffers on its lower levels. At
200 um the path from the pad to most registers had 17 cells. The tree uses ``sg13g2_buf_4``,
``sg13g2_buf_8`` and ``sg13g2_buf_16``.

After the builder, the stage splits every clock net over 8 loads in two behind two buffers, moves each
register that hangs on a trunk net onto a nearby leaf net or gives it a buffer of its own, because on a
trunk net it takes the slew at the end of a long wire, and gives the five SPI registers one branch of their
own so that their skew does not depend on where the tree split them (runs/cts_tree.rst), when they lie
within 1,000 um of each other; in the placements of the builds of commits dc0852c and 0c68f98 they lie
1,021 um apart, and the stage leaves them in the tree's own clusters with a warning. It then moves
each register clock pin that lies more than 400 um from its leaf buffer, as described for the clock sink
stage below.

The tree builder puts every clock sink that is not a register, such as the clock gates, on a small tree
of its own. At the slow corner the registers behind the clock gates were then clocked about 1 ns ahead of
the registers on the main tree (2.7 against 3.7 ns). The stage corrects
this after the tree is built. It measures the mean arrival at the registers of the register tree, and for
every clock gate the delay from the gate's clock pin to its own registers, which gives the arrival wanted
at the gate's clock pin. The input of the host clock mux's test inverter gets a wanted arrival the same
way, from the inverter, the mux and the host tree below it. These pins are grouped, eight at most, by
place (within 100 um of the group's first pin) and by wanted arrival (within 0.1 ns), and each group gets
a feed: a ``sg13g2_buf_16`` beside a register-tree buffer with a free load, driving the wire to the group,
with a further buffer every 1.2 mm of the way. The tap is the one whose arrival, plus a delay for each
feed buffer and for each mm of wire, comes nearest the wanted arrival. The stage fits those two delays to
the estimated arrivals of the first feeds and builds again every feed that misses by more than 50 ps. A
feed keeps the long wires to the gates off the trunk buffers: with the gates wired straight onto trunk
nets, up to 1.3 mm away, the register tree's mean arrival rose from 2.391 to 2.828 ns at the slow corner
with placement parasitics, and its latest from 2.750 to 3.104 ns (runs/cts_feeds.rst). The buffers that
no longer drive anything are removed.

The SRAM clock pins are taken off the clock nets before the tree is built and hung back on the register
tree afterwards, each macro on a buffer of its own. That buffer is fed from the input net of the buffer
one level above the leaf buffer of a register that captures the macro's output, so the macro clock runs
about one buffer delay (0.1 to 0.15 ns) ahead of its capture registers. This adds to the 2P read path,
which leaves under 1 ns at the slow corner, and to the hold margin of the macro inputs. It takes the same
amount from the setup of the macro inputs, which have negative setup times on the address and data pins.

After the tree the stage reads the constraints again with propagated clocks, repairs setup for a bounded
number of passes (``SETUP_REPAIR_PASSES``), repairs hold at the slow and fast corners together with a
margin of 0.05 ns (``HOLD_SLACK_MARGIN``), legalizes and writes ``cts.odb``. Every clock net is
``dont_touch`` through these repairs, and the stage stops if a repair has put a cell on a clock net: with
both corners loaded the host bus outputs read about -11 ns of setup here, and on the build of commit
dc0852c the setup repair had put four buffers on tree nets for them, which took the core clock insertion to
3.104 ns (runs/signoff_eleventh.rst). The log reports the slack at
each step, the latency and skew of every clock at each corner and the tree's buffer count.

Routing
~~~~~~~

``flow/global_route.tcl`` reads ``cts.odb``, gives a channel buffer to every net that the tree and the
repairs left reaching several history channels, and stops if any net still does.

The stage next puts an antenna diode (``sg13g2_antennanp``) beside every macro input pin and beside every
gate input that a macro output drives (4,232 diodes). The router's antenna check sees only what the macro
views state, so these nets are protected whether or not it flags them. Detailed placement then moves the diodes to legal sites next to the pins.

Signals are routed on Metal2 to Metal5, with Metal1 for cell pins only. Global routing reduces the
capacity of each layer by ``GLOBAL_ROUTE_ADJUSTMENTS`` (0.45 on Metal2, 0.3 on Metal3 and 0.15 on Metal4
and Metal5). These are separate from the placer's ``ROUTING_LAYER_ADJUSTMENTS``, so that you can change the
router's settings without placing the design again. The clock nets are routed at the default width and
spacing, because the tree's non-default rules on 238 trunk nets made the router give them back one net at
a time, each time restarting its overflow iterations. The stage stops with an error on any overflow that
remains, writes the congestion report ``reports/congestion.rpt`` and otherwise repairs antennas by the
technology rules, reports timing with global-route parasitics and writes ``global_route.odb``.

After global routing the stage repairs slew, capacitance and fanout with global-route parasitics, then
setup for a bounded number of passes. After each repair it routes the whole chip again and estimates the
parasitics from the new routes. An incremental route can only detour the changed nets, while a full one
moves any net; with the wrappers piled in the middle of their channels both stopped on the same gcell
(GRT-0232), and with the wrappers at their pins the full routes have no overflow (runs/route_wrapper.rst). The host
outputs are left out of that setup repair, because with both corners loaded OpenSTA mixes the forwarded
clock's latency across them and reports a false miss of about 11 ns.

``flow/detail_route.tcl`` fills the rows with ``sg13g2_fill_1`` to ``sg13g2_fill_8`` (no decap cells),
connects their supplies and routes with the detailed router at a pinned thread count (``ROUTE_CORES``,
12). It writes the router's violations to ``reports/route_drc.rpt``, runs ``check_antennas`` and saves
``detail_route.odb``.

The timing ECO then repairs the routed database in four sessions, each with one corner and one set of
constraints loaded, because a session with both corners mixes the clock latencies across them and a
session cannot swap its constraints. ``flow/extract.tcl`` first extracts the routed database for each
corner with the kit's OpenRCX rules (``ECO_RCX_RULES``) and the technology LEF's cut resistances, scales
the capacitance to the corner's RC (x1.12 at the slow corner, x0.88 at the fast one: maximum and minimum
RC, about 12% from nominal) and writes a SPEF. ``flow/eco_edit.tcl`` then runs, in this order:

- slow corner, flow constraints: slew, capacitance and fanout, setup, then hold;
- slow corner, test constraints (``constraints/test.sdc`` with test mode on and scan enable free): hold
  only. The flow constraints drop the pad paths of the scan modes (``constraints/flow.sdc``), so the hold
  from the tester's inputs, at 0 ns minimum input delay against some 3 ns of clock insertion, is repaired
  here;
- fast corner, flow constraints: hold;
- fast corner, test constraints: hold.

Slew, capacitance and fanout are repaired at the slow corner only, where the slews are largest. At the fast
corner, with the slow corner's changes replayed, the resizer's slew repair stopped on a net that no session
had changed, because its global route reached 1 of its 8 pins (``RSZ-0074``).

Each session replays the changes of those before it (``ECO_PRIOR``), removes the old wires of the nets they
changed, runs a global route for the resizer's estimate of changed nets, and reads over it the SPEF without
the nets that the earlier sessions changed. Hold is repaired with a margin of 0.05 ns (``ECO_HOLD_MARGIN``),
and one ``sg13g2_dlygate4sd3_1`` goes in front of each hold miss that the repair leaves, where the pin has at
least 1 ns of setup slack. Only the new and resized cells are legalized. Each session writes its changes of
netlist and placement as replay commands (``flow/eco_netlist.tcl``). ``flow/eco_route.tcl`` replays all four
on a fresh copy of the routed database and routes only the touched nets again (``ECO_FULL_ROUTE`` 0). It
repairs the antennas left after detailed routing with up to three more detailed routes, fills the rows
again and writes ``eco.odb``. After the incremental route the diode repair allows the congestion that its
global route allowed, because the detailed router otherwise stops on congested guides (``DRT-0352``).

A second round repairs ``eco.odb`` with the same four sessions and the same incremental route, into
``eco2.odb``, and a third repairs that into ``eco3.odb`` (``ECO_LAST``). The first round's
sessions time the nets they change on estimates, and its diode rounds add load after them: on the build of
commit 14c377c a buffer that the slew repair put across the history column reached 2.1 ns of slew and 336 fF,
and sign-off found setup -0.756 ns (runs/eco_rounds.rst). In the later rounds the sessions estimate the nets
they change from placement (``ECO_ESTIMATE_eco2``, ``ECO_ESTIMATE_eco3``), because the global route over the
first round's wires reached 3 of the 4 pins of a net that the first round had buffered and the slew repair
stopped (``RSZ-0074``). Those estimates still read low on rerouted nets: on the build of commit 629fe95 the
second round's own view left -0.063 ns of setup, where sign-off read -0.429 ns and 9 pins over the slew limit
on one of the round's buffer nets, and the third round, timing those nets from their extraction, brought
sign-off to -0.163 ns and no internal slew miss (runs/signoff_fifth.rst). On the build of commit d511e0c,
whose global route met setup (+0.008 ns), the second round's view read -1.265 ns on nets that the first
round had routed again and repaired it, and sign-off read +0.002 ns (runs/signoff_sixth.rst). On the build of
commit 097b552 (global route +0.018 ns) the second and third rounds' views read -0.945 and -1.578 ns after
their slew repairs and repaired them, and sign-off read +0.018 ns (runs/signoff_seventh.rst).

The build of commit 1f01806 removed every signal wire in its first round's routing session and routed the chip
again, because an incremental route of the 1,418 nets that the slew repair touched had not converged on the
placement of that time (runs/eco_first.rst). That reroute lengthened some nets at the history macros several
times (a macro output from 79 to 508 fF), which no repair session had seen (runs/eco_sessions.rst).

Extraction and routing are sessions of their own because extraction rewrites the wires in memory (it drops the
router's patches), and the detailed router stops on the non-orthogonal segments it leaves (DRT-1010); the
global-route estimate is needed because the resizer did not work from a SPEF alone (a crash in setup repair)
nor with the incremental global route as its estimate (RSZ-0074). Extraction within the repair session gave
the timer no wire parasitics at all, which the first ECO did not notice (runs/eco_first.rst). The antenna
repair also covers the nets that detailed routing left over the rule, so it runs even when timing needs no
change.

A port bypass stage (``flow/port_bypass.tcl``) follows the last round. The rounds' test sessions can put hold
delay cells on an input pad's net ahead of its branch to logic that reaches an output port, which the
mission constraints bound by one core period (``spi_cs_n`` to ``spi_miso``). The stage extracts the last
round's database at the slow corner, times func mode, and for each failing input-to-output path through
delay cells moves the path's first logic pin after them onto the net ahead of the first delay cell through
a ``sg13g2_buf_8`` (``BYPASS_BUFFER``), when that pin's cell reaches output ports alone; it then routes,
repairs antennas and fills the rows.

An input trim stage (``flow/input_trim.tcl``) follows it. The mission constraints bound each SPI input to
its synchronizer by a 3.0 ns set-up with the clock insertion counted, a bound that the test sessions do not
see, and each round's test sessions add hold delay cells to what the rounds before left: on the build of
commit 5b5f72b the three rounds left five ``sg13g2_dlygate4sd3_1`` (3.85 ns at the slow corner) on the
``spi_cs_n`` trunk, and the path missed its bound by 0.460 ns while the test-mode hold they serve was met
by 0.490 ns at the fast corner. The tester's inputs keep a minimum input delay of 0 in test mode, as
sign-off's port budgets require, so the cells cannot simply be left out. The stage extracts the port bypass
database at the slow and fast corners, and ``flow/input_trim_report.tcl`` writes, for each mode and corner,
the worst hold slack through every delay cell and the cell's largest delay. The stage then times func mode
at the slow corner and takes delay cells off each failing input-to-register path, the slowest first, until
the path meets its bound with ``TRIM_SETUP_MARGIN`` (0.05 ns) to spare. A cell goes only if every path
through it keeps ``TRIM_HOLD_MARGIN`` (0.10 ns) of hold slack in every mode at every corner, counting the
cells already taken off the same path against it. A cell that cannot go is swapped for the shortest of
``sg13g2_dlygate4sd1_1`` and ``sg13g2_dlygate4sd2_1`` that keeps the same margin. The hold check of a swap
takes the fraction of the delay that the shorter cell keeps at the slow corner as its fraction at every
corner, and what a swapped cell gives up counts against the other cells of the path in the same way. The
loads of a cell that goes move to its input net; the stage then routes the touched nets again, repairs
antennas and fills the rows.

A clock sink stage (``flow/clock_sinks.tcl``) follows the input trim stage. The tree builder can cluster a
register that lies far from the rest of its cluster onto that cluster's leaf buffer: on the build of commit
1a06942, ``u_capture/u_fifo/entry[175]`` hung 1,213 um from its ``clk_sample`` leaf buffer, and its
clock-pin slew at the typical corner was 298 ps against the 150 ps limit. ``flow/clock_sink_moves.tcl``
moves each register clock pin more than ``CLOCK_SINK_MAX_DISTANCE`` (400 um) from its leaf buffer to the
nearest leaf of the same clock with a free fanout place, or, where no such leaf lies within that distance,
puts a ``sg13g2_buf_8`` (``CLOCK_SINK_BUFFER``) halfway along the wire to drive that pin alone. The tree
stage makes these moves once the tree is built, before timing repair. The clock sink stage looks again on
the routed database after the last round, makes any moves that the repairs call for, routes the touched
nets again, repairs antennas, fills the rows and writes ``clock_sinks.odb``.

An antenna buffer stage (``flow/antenna_buffers.tcl``) follows it. The diode repair cannot mend a macro input
whose LEF gives its gate area from Metal2 up when a long Metal3 run reaches the pin before any diffusion:
on the build of commit 12f5da9 one history macro's ``A_DIN[12]`` kept a ratio of 260 against 200 through
every round with 13 diodes on its net. The stage reads ``check_antennas``'s report, stops on a violating pin
that is not a macro input, puts a ``sg13g2_buf_2`` (``ANTENNA_BUFFER``) beside each violating macro input and
moves the pin onto its output, then routes, repairs antennas and fills as the clock sink stage does, and
writes ``antenna_buffers.odb``.

A macro load stage (``flow/macro_loads.tcl``) follows it. The survivor memory's read data registers lie
some 250 um from its pins, and on the build of commit 5eaeb79 five of its ``A_DOUT`` nets carried 66 to
74.5 fF at the slow corner against the macro's 64 fF limit, which the ECO rounds' repair sessions did not
mend (twelfth whole run, sign-off ``electrical``). The stage extracts the antenna buffer database at the
slow corner, times func mode, puts a ``sg13g2_buf_4`` (``MACRO_LOAD_BUFFER``) just outside the macro beside
each macro output pin over its capacitance limit, moves the pin's loads onto the buffer's output, then
routes, repairs antennas and fills as the stages before it do, and writes ``macro_loads.odb``
(``FINAL_INPUT``).

``flow/final.tcl`` reads ``macro_loads.odb``, stops on any unrouted net, writes ``final.odb``, the netlist
``final.v`` without physical cells and ``final_pg.v`` with every cell and its supply pins, then extracts
parasitics, writes ``final.spef`` and reports timing with the flow constraints.

Stages
~~~~~~

Each stage is one OpenROAD script that reads the database of the stage before it and writes its own
under ``build/cashew_rx/``. A stage reruns when the content of its inputs changes: the previous database,
its scripts, the constraints and the settings it reads from ``flow/config.mk``.

.. list-table:: Make targets after placement
   :header-rows: 1
   :widths: 20 30 50

   * - Target
     - Script
     - Result
   * - ``make cts``
     - ``flow/cts.tcl``
     - ``cts.odb``, log ``logs/cts.log``
   * - ``make route``
     - ``flow/global_route.tcl``, ``flow/detail_route.tcl``
     - ``global_route.odb``, ``detail_route.odb``, timing in func and bist at the slow corner with
       global-route parasitics in ``reports/global_route_timing.rpt``
   * - ``make final``
     - ``flow/final.tcl``
     - ``final.odb``, ``final.v``, ``final_pg.v``, ``final.spef``
   * - ``make final-timing``
     - ``flow/report_timing.tcl``
     - Timing of ``final.odb`` in every mode at the slow and fast corners, one session each

Checks
~~~~~~

``make ci`` runs the flow through global placement and then three checks. ``flow/check_constraints.tcl``
fails on a constraint that matches nothing or an unconstrained endpoint in any mode.
``flow/check_layout.tcl`` fails on a macro that is not fixed, off the manufacturing grid, outside the core
or overlapping another macro or a pad, on an unconnected supply pin and on a grid that is not in one piece.
``scripts/check_floorplan.tcl`` holds the database and ``flow/config.mk`` to the targets of this section:
the starting utilization, the aspect ratio, the pad sides and supply pads of each side, the macro
orientations and channels, the keep-outs, the routing layers, the spare groups, and the scan flops and
chains. ``make check-floorplan-bad`` applies ``tests/cases/floorplan_bad.tcl`` (a turned macro, two swapped
pads, no keep-outs, the spare groups of the east half removed and one group without its xor2) and passes
only if the floorplan check fails and names the spare count, the group's mix and the spread among its
failures.

GDS, seal ring and fill
~~~~~~~~~~~~~~~~~~~~~~~

The GDS is streamed from the final database and then receives the seal ring and the fill, in that order.
The ring and the fill are drawn flat in the top cell ``cashew_rx``, so the database and the GDS hold the
same cells in the same places. You build it with ``make gds``, which runs the four steps below.

.. list-table:: GDS steps
   :header-rows: 1
   :widths: 22 28 50

   * - Script
     - Output (under ``build/cashew_rx``)
     - Content
   * - ``flow/gds.tcl``
     - ``gds/final.def``
     - The final database written as DEF
   * - ``flow/gds.py``
     - ``gds/streamed.gds``
     - The DEF with the standard-cell, I/O, bond pad and SRAM layouts merged
   * - ``flow/seal_ring.py``
     - ``gds/sealed.gds``
     - The kit's seal ring added around the die
   * - ``flow/fill.py``
     - ``final.gds``
     - Metal, Activ and GatPoly fill added

I/O fillers
^^^^^^^^^^^

``flow/io_fill.tcl`` runs on the floorplan database once the pads and corners are placed, so every later
stage keeps its fillers. It walks each side from corner to corner and closes every gap with the kit's
``sg13g2_Filler10000``, ``4000``, ``2000``, ``1000``, ``400`` and ``200`` cells (50, 20, 10, 5, 2 and
1 um wide), widest first, in the orientation of that side's pads. Some of the kit's supply pads break its
rules where they abut another pad, so the floorplan leaves a 10 um gap on each side of every supply pad.
The script stops with an error if a supply pad touches another pad, if two ring cells overlap, or if a
gap is not a whole number of microns. Signal pads may abut each other.

.. list-table:: I/O fillers in the current floorplan
   :header-rows: 1
   :widths: 25 25 25 25

   * - West
     - East
     - South
     - North
   * - 19
     - 34
     - 63
     - 49

``tests/cases/io_fill_bad.tcl`` removes every filler from a database and, in a second copy, slides
``u_pad_vdd_w0`` onto ``u_pad_smp_data_7``. On the first copy the script puts back all 165 fillers, and
on the second it fails.

Streaming
^^^^^^^^^

``flow/gds.py`` reads the DEF with KLayout. It gives the reader the technology LEF, the cell LEFs and the
platform's layer map by absolute path, because the platform's technology file lists them relative to the
DEF's folder, and a DEF read from anywhere else loses its vias with nothing but a warning. The script
fails if a placed cell has no layout or if a via that the DEF's wiring uses is missing from the GDS.
``tests/cases/gds_via.def`` holds one wire through ``Via1_XX``. Streamed without the technology LEF, it
makes the script fail.

Seal ring
^^^^^^^^^

The ring is the kit's ``sealring`` cell, made by the kit's ``sealring.py`` at the die size, so that its
boundary (EdgeSeal boundary, 39/4) is the die outline. Its shapes run from 25 um to 36.4 um inside the die
edge. The bond pads start 70 um inside, so the ring clears the pad ring by 33.6 um. The kit's generator
takes the x extent as its height argument, so ``flow/seal_ring.py`` passes the die size swapped and then
checks the ring's box against the die.

Fill
^^^^

Fill is drawn on the filler datatype (22) of each layer, inside a frame 6 um within the seal ring. Metal
fill keeps the listed space to every drawn shape of its layer, stays out of the pad ring, and on
Metal1 to Metal4 stays out of the SRAMs, which block those layers. Activ and GatPoly fill go only where
no cell is placed, 1.5 um away from every cell outline, and keep the kit's spaces to the device layers.
The two fill layers overlap, as in the kit's own fill. They must share one pitch with GatPoly offset by
half of it, because a GatPoly square must extend 0.18 um past every Activ edge that it crosses (GFil.j).

.. list-table:: Fill shapes
   :header-rows: 1
   :widths: 28 24 24 24

   * - Layer
     - Shape (um)
     - Pitch (um)
     - Space to drawn shapes (um)
   * - Metal1 to Metal5
     - 5.0 × 2.0
     - 6.0 × 3.0
     - 0.6
   * - TopMetal1, TopMetal2
     - 5.0 × 10.0
     - 8.1 × 13.1
     - 3.1
   * - Activ
     - 4.6 × 4.6
     - 6.2 × 6.2
     - 0.42 to Activ, 1.1 to GatPoly and Cont, 1.0 to NWell
   * - GatPoly
     - 4.6 × 4.6, offset 3.1 in x and y
     - 6.2 × 6.2
     - 1.1 to Activ, GatPoly, Cont, pSD and NWell

The script works in tiles of 250 um and reads the shapes within 25 um of each tile, which covers the
largest fill shape and its space. Set ``--threads`` to spread the tiles over several processes.

Density
^^^^^^^

The kit's density rules take the die as the chip area, since the seal ring's boundary is the die. A
global density must lie within the limits below, and every 800 um window must hold 25% to 65% Activ and
25% to 75% of each metal. The figures below were taken on the placed database with its core rows closed by filler cells,
as in the routed design. It has no signal routing yet, so Metal2 to Metal5 will rise.

.. list-table:: Global density on the test database (placed, rows closed with filler cells)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Layer
     - Without fill
     - With fill
     - Limits
   * - Activ
     - 25.6%
     - 40.9% (estimate)
     - 35% to 55%
   * - GatPoly
     - 5.5%
     - 22.7% (estimate)
     - 15% or more
   * - Metal1
     - 27.3%
     - 36.7%
     - 35% to 60%
   * - Metal2
     - 12.7%
     - 39.8%
     - 35% to 60%
   * - Metal3
     - 27.2%
     - 54.4%
     - 35% to 60%
   * - Metal4
     - 27.6%
     - 54.6%
     - 35% to 60%
   * - Metal5
     - 23.6%
     - 55.2%
     - 35% to 60%
   * - TopMetal1
     - 28.6%
     - 50.9%
     - 25% to 70%
   * - TopMetal2
     - 41.2%
     - 53.1%
     - 25% to 70%

The figures without fill were taken before the rows were closed. The Activ and GatPoly estimates take
the measured figures of a denser fill grid and subtract the difference in fill area. No 800 um window broke its limits. Metal1 has the least margin, because its fill fits only outside the
core. Metal3 to Metal5 stand 5 points under their upper limit before routing. If the routed design
breaks the Metal upper limit, lower the fill on that layer by widening its pitch in ``flow/fill.py``.

Checks
^^^^^^

Sign-off's drc check, with the kit's density rules switched on, was run on the test database (the
placed database with its I/O fillers, streamed, sealed and filled). The GDS matched the database in
cells and wires. No marker came from the pad ring, the seal ring or the fill. The kit's bond pad against
its I/O cell gives Pad.fR markers, which the check notes and does not count.

.. list-table:: drc on the test database
   :header-rows: 1
   :widths: 40 30 30

   * - Rule
     - Rows open
     - Rows closed, denser GatPoly grid
   * - NW.b (NWell space 0.62 um)
     - 6,572
     - 0
   * - pSD.b (pSD space 0.31 um)
     - 167
     - 0
   * - GFil.j (GatPoly fill end cap over Activ fill 0.18 um)
     - 0
     - 10,797
   * - All other rules, density included
     - 0
     - 0

The NW.b and pSD.b markers lie in the core, in the 0.48 um gaps between placed cells, and go away when
the rows are closed with filler cells before routing. The GFil.j markers came from a GatPoly grid of
5.8 um pitch over the 6.0 um Activ grid. The fill now uses one pitch for both, as in the rows-open run.
The drc check has not yet been run on the closed rows with the final grid.
