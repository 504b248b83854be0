Metal2 to Metal4 density after fill
===================================

The whole sign-off run's DRC of ``final.gds`` failed on the kit's density rules alone. The global Metal2
density was 27.06% against the 35% minimum (M2.j), and 20 Metal2, 10 Metal3 and 8 Metal4 windows of
800 x 800 um stayed under the 25% minimum (M2Fil.h, M3Fil.h, M4Fil.h). The kit's density deck reported::

   Metal2     Density % = 27.06%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 43.10%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 44.48%  [Min = 35.00%,  Max = 60.00%]

Cause
-----

The failing windows lie over the standard-cell logic east of the history column, not over the macros.
All but one of them start at x = 1,200 um or further east. Macros cover none of the three worst windows, at most 19.9% of the other failing ones,
and 38.8% of one window at (800, 800). Their own metal inside the outline covers 37 to 43% on Metal2, 40 to
46% on Metal3 and 45 to 47% on Metal4, which is above the window limit, so they raise the windows
that contain them. The SRAMs use Metal1 to Metal4, so their outline takes no fill on those layers.

In the logic, the routed Metal2 covers 13.6 to 14.4% of the worst windows, and fill added only 0.3 to
0.9%. The fill was a single grid of 5 x 2 um boxes at 6 x 3 um pitch, 0.6 um from drawn metal, so a box
needed a clear hole of 6.2 x 3.2 um. Between routed wires such holes are rare. Metal3 behaved the same
way (fill 1.6 to 2.9% in its worst windows), and Metal4 only a little better.

.. list-table:: Worst windows before the change (lower left corner, 800 x 800 um)
   :header-rows: 1

   * - Window (um)
     - Layer
     - Macro share of window
     - Drawn metal outside macros
     - Fill
     - Total
   * - (1600, 1600)
     - Metal2
     - 0%
     - 13.6%
     - 0.5%
     - 14.13%
   * - (1200, 800)
     - Metal2
     - 3.2%
     - 13.7%
     - 0.7%
     - 15.30%
   * - (1600, 1600)
     - Metal3
     - 0%
     - 14.7%
     - 2.3%
     - 16.96%
   * - (1200, 1200)
     - Metal4
     - 3.2%
     - 10.1%
     - 5.7%
     - 16.85%

Fix
---

``flow/fill.py`` keeps the main grid and adds a second pass on Metal2, Metal3 and Metal4 that fills the
gaps between wires. It places boxes from 5 x 2 um down to 1 x 1 um, with the long side along the
layer's routing direction, each size on twelve shifted grids, and subtracts every placed box with its
0.42 um space before the next grid is tried. On these three layers the fill keeps the kit's own minima
(MFil.c 0.42 um to drawn metal, MFil.a1 1.0 um width and MFil.b 0.42 um space) in place of the former
0.6 um margin. The gap boxes stay 0.21 um inside their 250 um tile, so boxes of adjacent tiles are at
least 0.42 um apart.

With the gap pass the logic windows reach only 27 to 30% on Metal2, which by estimate leaves the die
short of 35%. Metal2 therefore takes the main grid at 5.6 x 2.6 um pitch (69% of an open area, against
56% before). Metal1, Metal5 and the top metals are unchanged, and their fill box counts are the same as
before.

Results
-------

``fill.py`` ran on a copy of ``gds/sealed.gds`` from the main build with ``--threads 4``. The kit's
density deck (``density.drc``, two threads) then found no density violation::

   Metal2     Density % = 36.06%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 49.32%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 53.63%  [Min = 35.00%,  Max = 60.00%]
   KLayout DRC run for density table completed in 657.99 seconds

.. list-table:: Density before and after
   :header-rows: 1

   * - Layer
     - Global before
     - Global after
     - Worst window before
     - Worst window after
     - Windows under 25% before
     - Windows under 25% after
   * - Metal1
     - 37.37%
     - 37.37%
     - above 25%
     - unchanged
     - 0
     - 0
   * - Metal2
     - 27.06%
     - 36.06%
     - 14.13%
     - 27.32%
     - 20
     - 0
   * - Metal3
     - 43.10%
     - 49.32%
     - 16.96%
     - 30.40%
     - 10
     - 0
   * - Metal4
     - 44.48%
     - 53.63%
     - 16.85%
     - 41.35%
     - 8
     - 0
   * - Metal5
     - 51.95%
     - 51.95%
     - above 25%
     - unchanged
     - 0
     - 0

The deck also reported no window above the 75% maximum (MxFil.k) and no global density above 60%
(Mn.k). The worst window figures come from a separate area count over the 56 windows of the deck's grid
(400 um step, with the top row and right column placed against the die edge), which gave the deck's own
figures for the failing windows before the change. The global Metal2 density has only 1.06
points of margin, so a routing change that removes Metal2 from the open areas can bring M2.j back.

The fill rules were run on the new GDS and found nothing:

.. list-table:: Fill rules on the new GDS
   :header-rows: 1

   * - Rules
     - Run
     - Result
   * - M1Fil.c to M5Fil.c, M1Fil.a2 to M5Fil.a2
     - kit main deck, table ``metalnfiller`` only (265 s)
     - 0
   * - M1Fil.a1, M1Fil.b, M1Fil.d to M5Fil.a1, M5Fil.b, M5Fil.d
     - short KLayout script outside the repository with the values of the kit's maximal deck (31 s),
       which flagged all three rules on a planted bad layout
     - 0
   * - Offgrid on every filler layer (5 nm grid)
     - kit main deck, table ``offgrid`` only (796 s)
     - 0

The offgrid table also marked 3,584 shapes on the Metal1 pin layer (8/2). ``fill.py`` writes only the
filler datatype (22), so these come from the streamed layout and were left alone. No two filler boxes
overlap, since every layer has as many merged polygons as boxes.

``fill.py`` took 8 min 25 s at four threads (504 s by its own log). The main process peaked at 0.77 GB
and each worker at about 0.45 GB. The GDS grew from 242 MB to 276 MB, because Metal2 to Metal4 now
carry 879,118 filler boxes against 350,067.

Not run
-------

The project's sign-off DRC was not run on this GDS, nor the rest of the kit's main deck. The timing of the
extra fill, which now comes within 0.42 um of signal wires on Metal2 to Metal4, was not extracted. The
sign-off parasitics come from the routed database and do not include fill. The effect of the closer
Metal2 grid alone was not measured separately. It is estimated at about 2.3 points of global Metal2
density, from the former open-area fill.
