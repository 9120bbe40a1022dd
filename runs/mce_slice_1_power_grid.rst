mce_slice run 1: power grid and the south edge
===============================================

These runs settled the slice grid and the core's place in the die. They used a
port-accurate stand-in of the slice with the three macros, because the RTL was
not written yet, so no timing or area figure of them stands for the design.

Metal5 in the logic band
------------------------

The first grid had Metal1 rails, Metal5 straps over the whole core (2 um wide,
40.32 um pitch) and TopMetal1 straps, with the rails joined to TopMetal1.
``pdngen`` stopped on every band between two Metal5 straps::

    [WARNING PDN-0178] Remaining channel (4.8000, 264.3800) - (2104.8000, 279.9400) on Metal1 for nets: VSS
    [WARNING PDN-0178] Remaining channel (4.8000, 283.2800) - (2104.8000, 298.8400) on Metal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

Metal5 runs parallel to the Metal1 rails, so the rails between two Metal5
straps never meet the layer above them in the grid, and ``pdngen`` takes that
as a channel that it can't repair. In the logic band the Metal5 straps would
join nothing but TopMetal1 anyway. They now stand only over the macros, in a
macro grid (2 um wide, 20.16 um pitch) that crosses the macros' Metal4
``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins and climbs to the TopMetal1 straps.
The rails reach TopMetal1 through stacked vias, as in the kit's own grid.
``check_power_grid`` then passed on VDD and VSS.

Straps outside the die
----------------------

With the core's south edge on the die's south edge, the abstract of the placed
slice had its TopMetal1 supply pins 0.22 um below the die::

    PIN VDD
      PORT
        LAYER TopMetal1 ;
          RECT  2096.3 -0.22 2098.5 854.5 ;

``pdngen`` extends each strap over the half width of the rail that lies on the
core edge. ``initialize_floorplan`` snaps the core to whole rows from the die
origin, so the core now starts one row (3.78 um) above the die edge, and the
macros are placed flush with the die edge by the database, because
``place_macro`` refuses a macro outside the core::

    [ERROR MPL-0034] Cannot place u_ref.u_macro at (12, 0) (697.49, 219.77), outside of the core (4.8, 3.78) (2104.8, 869.4).

.. list-table::
   :header-rows: 1

   * - grid
     - pdngen
     - supply shapes outside the die
   * - Metal5 over the core
     - PDN-0179
     - not built
   * - Metal5 over the macros, core from y = 0
     - passed
     - TopMetal1 pins to y = -0.22
   * - Metal5 over the macros, core one row up
     - passed
     - 0

Not checked here
----------------

Static IR drop was not computed. The grid was not routed against signal wires,
so its effect on Metal2 to Metal4 tracks is known only from global routing
(run 3).
