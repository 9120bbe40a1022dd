120 MHz grade: timing views against flat timing
===============================================

The flat check of release 1.0 read ``scan_in[1]`` into a slice 0.117 ns
worse than the slice's slow view gave the same setup arc
(``grade_120_trace.rst``), and on the grade's run of record (672f32e) the
top's sign-off read +0.174 ns at func, slow where flat timing read
+0.010 ns. This record traces the views' error, gives the fix and what
remains, and derives the parent check's tolerance from it. The paths
through a slice, before and after, are in ``grade_120_view_paths.rst``.

What was run
------------

* View sessions on the slice of 672f32e (``build/mce_slice_120mhz`` of
  that run), slow corner, with ``flow/mce_slice/views.tcl`` changed one
  input at a time: the derates removed, the SPEF's capacitance unit set to
  1.12, and each input's setup and hold arcs timed in the same session.
* The grade's slice run 4 and top run 4 (``build/mce_slice_120mhz``,
  ``build/mce_top_120mhz``), their sign-off runs, the flat check on them
  (func at slow, typ and fast) and the parent check on their top views.
* The parent check on the top views of releases 1.0 and 1.1, written again
  from the run of record of 672f32e.

Cause
-----

``write_timing_model`` leaves the derates out. With the session's
``set_timing_derate`` lines removed, the slow view came out equal to the
one written with them, byte for byte. A parent derates a view's delay arcs
as cell delays (``u_slice0/vout_data[0]``: 3.1712 ns without derates and
3.3297 ns with them in the top's sign-off session), but not its setup and
hold arcs, which hold the block's data path and capture clock. Timed in the
view session, every arc of the model came out equal to the model's value
within 0.01 ps without derates. With the derates the ``scan_in[1]`` setup
arc moved from -0.62789 to -0.55103 ns (+0.0769 ns).

The view session read the flow's SPEF without sign-off's 1.12. With the
scale as well the arc moved to -0.53048 ns (+0.0974 ns in all).

What the two leave is the pins' transition. The model's check arcs are
scalar and were timed with no transition at the pins. In the top, the
slice's ``clk`` pin sees 0.164 ns at slow (0.118 ns at fast) and its data
pins up to 0.696 ns (``u_slice0/vin_data[26]``). On ``scan_in[0]`` at slow
the first slice clock buffer takes 0.0797 ns with no transition and
0.1578 ns in flat timing, and the input buffer 0.6364 against 0.6706 ns
(``grade_120_view_paths.rst``, section After the correction).

The top's views had the same fault at the ``clk`` port, whose 0.247 ns
under sign-off's driving cell (sg13g2_buf_4) the view session left out. The
top's clock latency was short by the mux's extra delay, so a parent was
kinder than sign-off by up to 0.18 ns on the inputs' hold and the outputs'
setup, and more pessimistic by as much on the other two.

Fix
---

* ``flow/view_ocv.tcl`` times every input's setup and hold arcs with and
  without the derates in the view session and adds the difference to the
  model's values. It stops if the values without derates differ from the
  model's by more than 0.02 ps, if a constraint value of the view is not
  matched, or if a difference is negative. Every top view takes it, and the
  grade's slice views (``MCE_VIEW_OCV``). The slice views of releases 1.0
  and 1.1 stay as written, because their tops were built on them.
* The grade's slice views read the SPEF with sign-off's 1.12 at slow and
  0.88 at fast (``MCE_RC_SPREAD``).
* The top view session first measures each input's transition under
  sign-off's driving cell in a session of its own and then sets them as the
  ports' input transitions, without the driver's delay.

The slice views of run 4 moved their check arcs by up to 0.42 ns at slow
(``scan_en`` in shift and ``rst_n`` the largest) and 0.17 ns at fast::

    view_apply_derates: 258 setup and hold values moved by up to 0.41947 ns, model and timing within 0.000007 ns

What remains
------------

The slice views still take no transition at the pins. Through a slice view
the top's sign-off is up to 0.195 ns kinder than flat timing at slow, on
``vin_data`` setup (0.696 ns at the pin), 0.10 ns on the slice outputs'
setup (the clock pin) and 0.043 ns at fast on ``scan_in`` hold. Setting the
transitions in the view session needs the top's figures at each pin, which
change when the top is built on the new views. That was not done for this
release.

``write_timing_model`` gives each output arc one delay for the early and the
late path. The AXI4-Lite handshake outputs have two paths that differ by up
to 0.17 ns at slow, and the view takes the late one, which is kind on hold
in a parent.

The parent check
----------------

The check now judges the sign of each difference. It fails where the parent
is kinder than sign-off or flat timing by more than the tolerance, or than a
class's allowance, and reports the other direction. With the fixes above the
parent equals sign-off within 4.5 ps on every stream and scan port at every
corner, and equals flat timing within the same on the stream ports, so the
tolerance is 5 ps. The two remaining errors have allowances of their own,
set in the make files with their reasons.

Largest kinder amount in the parent, grade top run 4, ns (sign-off / flat):

.. list-table::
   :header-rows: 1

   * - class
     - check
     - slow
     - typ
     - fast
   * - ``in_*``
     - setup
     - +0.0019 / +0.0019
     - +0.0017 / +0.0017
     - +0.0014 / +0.0014
   * - ``in_*``
     - hold
     - -0.0018 / -0.0018
     - -0.0016 / -0.0016
     - -0.0014 / -0.0014
   * - ``out_*``
     - setup
     - -0.0002 / -0.0002
     - +0.0000 / +0.0000
     - +0.0004 / +0.0004
   * - ``out_*``
     - hold
     - +0.0030 / +0.0030
     - +0.0041 / +0.0041
     - +0.0024 / +0.0024
   * - scan
     - setup
     - +0.0018 / +0.1031
     - +0.0017 / +0.0722
     - +0.0014 / +0.0496
   * - scan
     - hold
     - +0.0031 / +0.0789
     - +0.0042 / +0.0589
     - +0.0026 / +0.0421
   * - ``s_axi_*``
     - setup
     - -0.1822 / -0.1822
     - -0.1164 / -0.1164
     - -0.0771 / -0.0771
   * - ``s_axi_*``
     - hold
     - +0.1711 / +0.1711
     - +0.0917 / +0.0917
     - +0.0343 / +0.0343

The grade's allowances are 0.11 ns (scan setup against flat), 0.09 ns (scan
hold against flat) and 0.18 ns (``s_axi_*`` hold against both). Releases
1.0 and 1.1 keep their slice views, so their scan ports carry the derates'
error as well: against flat timing 0.1756 ns setup and 0.2016 ns hold at
slow (1.0 and 1.1 alike), and ``s_axi_*`` hold 0.1660 ns (1.0) and
0.1443 ns (1.1). Their allowances are 0.18, 0.21 and 0.17 ns. Every other
class of theirs is within 5 ps as well, with the top views written again.

Before the fixes, at the old tolerance of 0.35 ns taken both ways, all
three releases passed the old check and fail the new one: the grade by up
to 0.478 ns (``scan_in[3]`` hold at slow, parent against flat), 1.0 and 1.1
by 0.444 ns. With a tolerance of 0.005 ns and no allowances, release 1.1's
views of 672f32e fail 3,248 comparisons and the grade's run 4 views fail
2,180 before the input transitions were added.
