Metal density of both levels
============================

The DRC of the sign-off runs left density unchecked at both levels. The block
is not a whole chip, so the PDK's density rules are no limit for it. They
were run once on filled copies of the final GDS of each level (slice run 9
and top run 5, the top with the slices merged) to record how close the block
comes to them. The layouts of record (slice run 10 and top run 6) were not
filled, and their routing differs from these in detail only. The layouts
of record carry filler cells but no metal fill, and they are not changed.

Fill
----

``make density`` runs ``scripts/density_fill.py`` on each level and writes
the filled copy to ``build/density``. The fill uses the shapes, spacings and
keep-outs of the PDK's Metal and TopMetal filler macros, with the block
outline in place of the inner edge of a seal ring.

.. list-table::
   :header-rows: 1

   * - layers
     - large square (um)
     - small square (um)
     - fill spacing (um)
     - spacing to drawn metal (um)
   * - Metal1, Metal2
     - 3.5
     - 1.0
     - 1.5
     - 0.42
   * - Metal3 to Metal5
     - 4.0
     - 1.0
     - 2.0
     - 0.42
   * - TopMetal1, TopMetal2
     - 5 x 10
     - none
     - 3.05
     - 3.0

Large squares are placed first and small ones in what is left. The SRAM
outlines are kept clear on Metal1 to Metal4, the layers that the macro's
abstract blocks. Metal5 and the top metals are filled over the macros. The
slice fill lies in the slice cell, where the top takes it along. The top
fills its own Metal1 to Metal5 only outside the slice outlines. TopMetal1
and TopMetal2 are filled flat in the top cell across the whole die, because
the top's TopMetal1 lands on the slice straps. TopMetal2 is not filled on the
slice alone, because the slice does not use it. Activ and GatPoly are not
filled.

.. list-table:: Shares of the cell outline, from ``density_fill``
   :header-rows: 1

   * - cell, layer
     - drawn (%)
     - free for fill (%)
     - fill (%)
     - large / small squares
   * - mce_slice Metal1
     - 25.24
     - 32.19
     - 5.67
     - 1,150 / 87,590
   * - mce_slice Metal2
     - 14.75
     - 52.15
     - 18.31
     - 22,910 / 47,885
   * - mce_slice Metal3
     - 17.19
     - 50.35
     - 16.26
     - 15,677 / 40,937
   * - mce_slice Metal4
     - 13.77
     - 65.39
     - 24.34
     - 25,902 / 22,298
   * - mce_slice Metal5
     - 6.94
     - 84.14
     - 32.47
     - 34,669 / 27,904
   * - mce_slice TopMetal1 (slice alone)
     - 5.77
     - 77.41
     - 39.59
     - 14,208
   * - mce_top Metal1 to Metal5, outside the slices
     - 0.22 to 2.11
     - 12.51 to 17.30
     - 3.32 to 6.98
     - 
   * - mce_top TopMetal1
     - 6.46
     - 77.41
     - 30.44
     - 53,947
   * - mce_top TopMetal2
     - 33.44
     - 46.19
     - 20.42
     - 36,180

The PDK's filler tables (MFil.c, MFil.a2, TM1Fil.c, TM1Fil.a1, TM2Fil.c and
TM2Fil.a1) found no violation on either filled copy.

Results
-------

The density deck of the PDK ran on each filled copy with 4 threads. The
whole-block rules take the layout extent as the chip area (1.794 mm2 for the
slice, 8.860 mm2 for the top), and the local rules step an 800 um window by
400 um.

.. list-table::
   :header-rows: 1

   * - layer
     - rule, limits (%)
     - mce_slice (%)
     - mce_top (%)
   * - Activ
     - AFil.g/g1, 35 to 55
     - 34.33 FAIL
     - 32.07 FAIL
   * - Activ, 800 um window
     - AFil.g2/g3, 25 to 65
     - PASS
     - PASS
   * - GatPoly
     - GFil.g, at least 15
     - 24.91 PASS
     - 24.81 PASS
   * - Metal1
     - M1.j/k, 35 to 60
     - 30.93 FAIL
     - 30.48 FAIL
   * - Metal2
     - M2.j/k, 35 to 60
     - 33.07 FAIL
     - 34.16 FAIL
   * - Metal3
     - M3.j/k, 35 to 60
     - 33.45 FAIL
     - 33.11 FAIL
   * - Metal4
     - M4.j/k, 35 to 60
     - 38.11 PASS
     - 38.07 PASS
   * - Metal5
     - M5.j/k, 35 to 60
     - 39.41 PASS
     - 39.07 PASS
   * - Metal1, 800 um window
     - M1Fil.h/k, 25 to 75
     - PASS
     - 6 windows at 23.99 to 24.77, FAIL
   * - Metal2 to Metal5, 800 um window
     - MnFil.h/k, 25 to 75
     - PASS
     - PASS
   * - TopMetal1
     - TM1.c/d, 25 to 70
     - 45.36 PASS
     - 36.90 PASS
   * - TopMetal2
     - TM2.c/d, 25 to 70
     - 0.00 FAIL
     - 53.85 PASS
   * - LBE
     - LBE.i, at most 20
     - 0.00 PASS
     - 0.00 PASS
   * - Metal1 to TopMetal2 plates over 35 um
     - Slt.i, slits at least 6
     - PASS
     - PASS

Every failing rule is a lower bound. None of the upper bounds is reached.
The top's deck log, and its report database for the lowest Metal1 window,
give::

    Metal1     Density % = 30.48%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 34.16%  [Min = 35.00%,  Max = 60.00%]
    TopMetal2  Density % = 53.85%  [Min = 25.00%,  Max = 70.00%]
    window_bbox_um    : (1600.000,800.000) - (2400.000,1600.000)
    ratio_percent     : 23.994

``scripts/density_report.py`` writes one row per rule to
``build/density/mce_slice.csv`` and ``build/density/mce_top.csv``.

Where fill falls short
----------------------

Metal1 is the cells' own metal. In the logic it covers 21.2% and the SRAM
macros hold 37.2% of their outlines. Between the rails of a 3.78 um row only
a 2.5 um band stays clear of them at 0.42 um, and cell pins break it up
further. The fill is therefore almost all small squares, at most one per
row. The slice reaches 30.93% against 35%, about 73,000 um2 short. The six
top windows below 25% lie between 400 um and 1,600 um in y. That band holds
the channel and the logic of all four slices, and no SRAM.

Metal2 and Metal3 carry most of the signal routing. Each wire keeps fill
0.42 um away on both sides, so the free area in the logic is cut into strips
narrower than a large square plus its spacing. In the slice logic, fill
adds 24.5% on Metal2 and 21.7% on Metal3, against 49% and 44% for the same
squares on an open area. The SRAM outlines are not the cause, because the
macros' own Metal2 and Metal3 cover 40.5% and 45.7% of them. On the top,
the channel lifts Metal2 to 34.16%.

Activ is not filled. Filler cells close the rows and carry Activ of their
own, and the slice reaches 34.33%, about 12,100 um2 short. The top's area
outside the slices averages 22.4% Activ, which lowers the top to 32.07%.

TopMetal2 belongs to the top. The slice alone has none, and the top's
TopMetal2 with fill reaches 53.85% across the die, slices included.

Run time
--------

.. list-table::
   :header-rows: 1

   * - step
     - mce_slice
     - mce_top
   * - fill, one thread
     - 111 s, 0.92 GB
     - 227 s, 1.17 GB
   * - density deck, 4 threads
     - 186 s, 1.36 GB
     - 484 s, 1.62 GB

``make density`` took 1,009 s for both levels.

Not checked
-----------

The filled copies are not the layouts of record and were checked against the
filler tables only, not against the full deck, LVS or extraction. The
density deck sees the block alone. Windows at its edges do not include the
metal of a neighbouring block or of a chip's own fill. No fill pattern
denser than the PDK's was tried.
