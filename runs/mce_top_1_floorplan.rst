mce_top run 1: floorplan, grid and register groups
===================================================

This run settled how the top's floorplan stages place the register groups and
the TopMetal1 straps. It used a stand-in abstract of the slice (2,109.6 x
827.4 um, pins on the sides given in the interface document, TopMetal1 supply
straps) and the top RTL as it stood, because the slice views did not exist
yet. None of its figures is a result for the design.

Register groups
---------------

The first placement script put each register group into an OpenROAD region
(``odb::dbRegion_create`` with a group) and called ``global_placement``. Both
region types stopped the placer::

    [INFO GPL-0015] Region area:                100000.000 um^2
    [INFO GPL-0017] Fixed instances area:       7344110.592 um^2
    [INFO GPL-0019] Utilization:                    -0.117 %
    [WARNING GPL-0302] Target density 0.9000 is too low for the available free area.
    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The placer charges every fixed instance of the die, the four slices included,
to the region, so the free area of any region in the spine is negative.
Regions also cannot carry the groups' logic, because synthesis flattens the
hierarchy and only the flops keep their module's name.

The fix is a placement guide written in the script. Each group's flops are
found by instance name, laid out at half density in a box at their place in
the spine, held fixed through global placement and then released for
legalization and repair. The logic between them is placed around them.

TopMetal1 straps
----------------

TopMetal1 carries the clock inputs up the middle of the channel, so the top's
straps on it must stay in the spine, at the sides of the channel and in the
west margin. Temporary TopMetal1 obstructions over the slice columns confine
``pdngen``. With separate strap definitions for the channel and the margin,
``pdngen`` shifted the channel straps off the obstruction edge into the middle
of the channel, and then stopped::

    [WARNING PDN-0178] Remaining channel (2172.0000, 33.8000) - (2207.0400, 869.6200) on Metal1 for nets: VSS, VDD
    [ERROR PDN-0179] Unable to repair all channels.

One strap pattern now serves all three places: a VDD and VSS pair 4 um inside
either side of the channel, repeated every 72 um, which also puts a pair in the
west margin and straps every 72 um along the spine. The middle 23.8 um of the
channel keeps no TopMetal1.

TopMetal2 spacing check
-----------------------

``scripts/check_tm2_spacing.py`` first compared all TopMetal2 with its wide part
as two regions. That form skips shapes that overlap, and it passed a grid built
with 4 um between the 10 um straps. Comparing edges instead found them:

.. list-table::
   :header-rows: 1

   * - grid
     - polygons
     - wider than 5 um
     - places under 5 um
     - verdict
   * - straps 4 um apart (bad input)
     - 3,049
     - 66
     - 33
     - FAIL
   * - straps 20 um apart (as built)
     - 3,075
     - 66
     - 0
     - PASS

Two hand-drawn GDS probes (10 um lines 4 um and 5 um apart over 100 um) gave
FAIL and PASS, and a missing file fails.

Not checked here
----------------

The stand-in abstract has no real pin timing, so no timing of this run is
quoted.
