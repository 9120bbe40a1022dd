Functional setup margin without the scan paths
==============================================

The top's setup slack at sign-off, +0.221 ns in the func and mbist modes at
the slow corner, is set by ``scan_in[1]`` to ``u_slice0/scan_in[1]``. The
scan ports are timed as ordinary core_clk ports in these modes with half a
period each way, so that the chain ends stay checked, but they only toggle
in shift. ``make functional-margin`` reports the worst setup path with and
without the paths that start or end at a scan port (``scan_in[*]``,
``scan_out[*]``) or pass a slice scan pin (``u_slice*/scan_in[*]``,
``u_slice*/scan_out[*]``).

.. list-table:: Worst setup slack, slow corner (ns)
   :header-rows: 1

   * - view
     - mode
     - all paths
     - without scan paths
     - scan paths below that
   * - top alone
     - func
     - +0.221
     - +0.523
     - 11
   * - top alone
     - mbist
     - +0.221
     - +0.523
     - 11
   * - flat
     - func
     - +0.040
     - +0.040
     - 0
   * - flat
     - mbist
     - +0.040
     - +0.040
     - 0

No timing exception is added, and the paths are only sorted in the report.
The figures are from the run of record, slice run 10 and top run 6 as
``make signoff`` built them from a clean checkout of commit 93dec7a, with
the scripts of commit 01991e6::

    make risks BUILD=build/record_risks CHECK_TOP_SIGNOFF=build/signoff/mce_top \
      CHECK_SLICE_SIGNOFF=build/signoff/mce_slice TOP_SLICE_VIEWS=build/mce_slice/views \
      RISKS_THREADS=3

The three sign-off folders are the ``build/`` of that checkout. Two views
are timed at the slow corner in each mode:

* the top alone as the sign-off command times it, in OpenROAD from the top's
  final database and its sign-off extraction with the slice's abstract view
  ``mce_slice_slow.lib``, the flow's slow standard-cell Liberty, on-chip
  variation and the SDC sourced after the tree is built,
* the flat design, both levels linked and extracted, loaded and constrained
  by the project's flat timing check itself.

The top alone is read from ``final.odb`` rather than ``final.v``, as the
sign-off command reads it. On top run 5 the same worst path read from
``final.v`` in OpenSTA gave +0.217 ns against +0.208 ns from the database,
because without the database the SDC's mean clock arrival also counts the
slices' clock pins and picks another reference register, while every delay
on the path was the same. That comparison was not repeated on top run 6,
where the database session takes ``u_collector.out_data[167]`` as the
reference register.

Results
-------

In the top alone the 11 paths below the first functional one are eight scan
inputs into the slices and three slice scan outputs to their pins. Seven of
the inputs (``scan_in[1]``, ``[5]``, ``[9]``, ``[0]``, ``[13]``, ``[3]``
and ``[2]``) lie between +0.221 ns and +0.360 ns, the outputs between
+0.453 ns and +0.514 ns, and ``scan_in[4]`` has +0.517 ns. The worst
functional path is inside the MBIST controller, from
``u_mbist.element_q[0]`` to ``u_mbist.bist_addr[3]``, at +0.523 ns. The top
alone reproduces the sign-off figure to the picosecond (+0.220905 ns in
``report.json`` and in the session).

In the flat design no scan path comes before the first functional one. The
worst path is the rotator's reference register inside a slice::

    Startpoint: u_slice0/u_rotator.real_low_q[7]$_DFF_P_
    Endpoint: u_slice0/u_rotator.reference[7]$_SDFF_PN1_
      3.8264 ^ u_slice0/u_rotator.real_low_q[7]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     11.1984 v u_slice0/u_rotator.reference[7]$_SDFF_PN1_/D (sg13g2_sdfrbpq_1)
               -0.4531   11.2382   library setup time
                          0.0398   slack (MET)

The other three slices give the same figure, and ``reference[12]`` follows
at +0.045 ns in all four. The first scan path, ``scan_in[1]`` into the scan
input of ``u_slice0/u_kernel_buffer.g_entry[26].word_q[7]`` behind a
kernel-buffer clock gate, has +0.055 ns. On top run 5 the same kind of path
(``scan_in[13]`` into u_slice3) was the flat worst at +0.034 ns, and on top
run 6 it has +0.116 ns. The slice's own sign-off gives the rotator endpoint
+0.360 ns. The gap was not analysed here. The flat check differs from the
slice's sign-off in its standard-cell Liberty and in the slice's clock,
which comes through the top's tree. The scan paths thus hide 0.302 ns of
the top's own margin and none of the flat margin, which the slice's rotator
sets.

How the paths are sorted
------------------------

Each session first lists the worst 200 paths of every group (10 an
endpoint) and takes the first one that touches no scan port or slice scan
pin. It then lists every path with no more slack than that one, up to
20,000, and the script fails if the list is full, if it holds no
functional path, if its worst slack is not the session's worst slack, or if
a full report does not parse or gives another slack. The lists held 12
paths in the top alone and 1 in the flat design.

In the flat design the slice scan pins are hierarchical and are no points of
a path, so there the sorting rests on the scan ports. The top-alone session
checks that every slice scan input is fed from scan inputs only and every
slice scan output reaches exactly one scan output and nothing else, which
holds for all 32 slice scan pins.

Unchecked
---------

Only setup at the slow corner was looked at. The flat view uses the
project's flat timing check as it stands, which reads the kit's
standard-cell Liberty and leaves the analysis type at the timer's default,
while the top alone follows the sign-off command. Paths between scan flops
inside either level (Q to the next SCD) are not scan-port paths and stay in
the functional figures. The reading of the top alone from ``final.v`` was
done on top run 5 only. The session logs hold warnings ``object 'NULL' not
found`` (16 in each top session, 192 in each flat one), as on top run 5,
and their source was not traced.

Running it
----------

``make functional-margin`` runs the four sessions on 2 threads in about
5 minutes (about two and a quarter minutes on 3 threads for the run of
record) and writes the path lists, both full reports of each session and
``results.tsv`` to ``build/risks/functional_margin``.

The failure runs below were made on the inputs of slice run 9 and top
run 5 and not repeated on the run of record. With the listing limit cut to
5 paths, below the 14 that the top alone needed on top run 5, both top
sessions stopped with ``functional_margin: top_func has no functional
path`` and the script with FAIL. A first version of the report reader did
not know the ``input external delay`` line with its edge mark and stopped
with ``top_func_all.rpt:56: unparsed line '4.3400 7.5233 ^ input external
delay'``. The reader now takes that line.
