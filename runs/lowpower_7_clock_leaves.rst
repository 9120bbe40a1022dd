mce_slice_low_power run 6 and mce_top_low_power run 4: the clock tree's leaves
================================================================================

Slice run 5 met its own goal by 5.5 uW and left the block at 213.44 mW
against 212.0 mW (top run 3). This record gives the cause that the power
report showed, the change made for it, its measured gain and what else the
runs changed on the way.

Cause: the tree's leaf buffers
------------------------------

Sign-off's power table of slice run 5 (``build/signoff/mce_slice_low_power``
of that run, ``power/instances.tsv``), summed by cell and by name:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - power (mW)
   * - ``sg13g2_sdfrbpq_1`` (registers)
     - 2,718
     - 12.270
   * - ``sg13g2_buf_16`` leaves of the register tree (``clkbuf_leaf_*``)
     - 216
     - 4.939
   * - ``sg13g2_buf_16`` upper levels of the register tree
     - 78
     - 2.633
   * - ``sg13g2_buf_1`` placement and repair buffers (``place*``)
     - 3,670
     - 2.871

The tree builder was given ``-buf_list {sg13g2_buf_4 sg13g2_buf_8
sg13g2_buf_16}`` and drove every leaf cluster of up to eight registers with
a buf_16, 22.9 uW each, whose own internal power on each clock edge far
exceeds that of the eight clock pins it drives.

Trial on run 5's routed slice
-----------------------------

The leaves were swapped in a session on run 5's final database with
sign-off's typical SPEF and workload activity (trial only, no new routing),
and the power summed as sign-off's power check does:

.. list-table::
   :header-rows: 1

   * - leaves
     - slice power (mW)
   * - buf_16 (run 5)
     - 49.9945
   * - buf_8
     - 47.806
   * - buf_4
     - 46.629
   * - buf_4, and buf_8 for the 78 upper buffers
     - 45.856

At the slow corner, with run 5's slow SPEF and sign-off's effective SDC, the
largest clock slew at a register pin went from 111 ps to 115 ps with buf_4
leaves, and the latest register clock arrival from 2.592 to 2.610 ns. The
buf_8 upper levels added another 0.19 ns of insertion delay, so they were
left to the builder. The slice flow now passes ``-sink_clustering_buffer``
where ``SLICE_CTS_SINK_BUFFER`` is set; the derivative sets sg13g2_buf_4
(``flow/lowpower.mk``), and the other releases leave it unset.

Slice run 6
-----------

Run 6 is run 5 with buf_4 leaves, from synthesis to GDS and views (``make
slice-lowpower``). Its global-route stage stopped twice before it finished,
both times in the removal of the rebuffer chains (flow/mce_slice/global_route.tcl):

* First, ``remove_buffers`` updated the merged nets' parasitics from their
  old global routes and stopped with GRT-0267 (disconnected segments). Run 5
  had got through the same code because no merged net kept a segment.
* With the removal inside an incremental route, the route ended with
  overflow (GRT-0116) and the slack read -3.75 ns before repair.

The stage now switches to placement estimates before the removal and routes
every net anew after it: 0 overflow, and -0.375 ns before the repair that
follows, -0.34 ns at the end of the stage (run 5: -0.27 ns).

Top run 4
---------

Top run 3's layout fails the project's channel check (``make
checks-lowpower``, run on top run 3 and slice run 5 for the first time): hold
repair had legalised nine ``sg13g2_dlygate4sd3_1`` delay cells for the
pickup registers into the channel rows beside the slices, where the
specification allows only repeaters and clock buffers::

  hold3711 (sg13g2_dlygate4sd3_1) at (2172.00, 1149.12) um
  check_channel: 9 logic cells in the channel beside the slices
  check_channel: FAIL

Where ``TOP_CHANNEL_PLAIN`` is set (the derivative), the top's hold stage
locks the cells already in the channel rows beside the slices and blocks
those rows while it repairs, so that new cells go to the spine. Rows between
a slice and the die edge stay open: a delay cell on ``scan_in[16]`` must
stand by its pin there, 880 um from the spine. Repeated from top run 3's
tree, the stage inserted the same 390 and 47 cells, with hold at +0.101 and
+0.100 ns and setup after hold repair at -0.740 ns as before, and the
channel check passed on its result.
