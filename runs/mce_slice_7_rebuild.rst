mce_slice run 7: rebuild from the committed files
=================================================

The slice was rebuilt from synthesis to GDS in a separate folder
(``make BUILD=build/fresh THREADS=4 slice-gds``), from the files as committed
after run 6, to see that the flow reproduces the routed slice from its own
checkout. Unlike run 6, this synthesis read the RTL with the SRAM wrapper's
``keep_hierarchy``, so the macros are named ``u_ref/u_macro`` and the
wrappers' registers stay apart.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - placement
     - 109
   * - clock tree
     - 88
   * - global route
     - 141
   * - detailed route (8 threads)
     - 814
   * - routed slew and hold repair
     - 249
   * - final
     - 27

The flow's own final report (OpenRCX parasitics, slow corner for setup, fast
for hold) read::

    worst slack max 0.69
    worst slack min 0.07
    tns max 0.00
    tns min 0.00

Detailed routing ended with 0 violations, antenna checking with 0 net and 0
pin violations, and the design area was 917,732 um2 at 49% utilization.
The sign-off command was not run on this rebuild, because the slice's
configuration names the canonical build folder, and the top was built from
the views of run 6.
