The BIST bus across the spine
=============================

The MBIST controller ``u_mbist`` sits in the middle of the spine and drives
one bus to the collars of all 12 macros. ``make risk-spine-bist`` times that
bus in the flat design, both levels linked and extracted, in the mbist mode,
setup at the slow corner and hold at the fast corner. The sessions load,
annotate and constrain the design by sourcing the project's flat timing
check unchanged, so the controller's enable register is held at 1 and the
collars select the macros' BIST ports.

This record is taken from the run of record, slice run 10 and top run 6 as
``make signoff`` built them from a clean checkout of commit 93dec7a, with
the scripts of commit 01991e6::

    make risks BUILD=build/record_risks CHECK_TOP_SIGNOFF=build/signoff/mce_top \
      CHECK_SLICE_SIGNOFF=build/signoff/mce_slice TOP_SLICE_VIEWS=build/mce_slice/views \
      RISKS_THREADS=3

The three sign-off folders are the ``build/`` of that checkout. Slice run 10
is slice run 9 byte for byte, while top run 6 is a new top layout, so the
hops that run through top wiring moved against the earlier run on top run 5.

Register stages
---------------

The stages are found from the netlist, by widening the fanin from the
macros' BIST inputs until a register of ``u_mbist`` is met, and from
``u_mbist.fail`` back until the slice's macros are met. Every slice has the
same chain, and the stages found at the two corners are identical:

.. list-table::
   :header-rows: 1

   * - direction
     - registers between the end points
     - stages
   * - out
     - 2
     - ``u_mbist.bist_{addr,data,read,write}``, the slice's spine-edge
       ``bist_*_q``, the collars' ``collar_*_q``, then the macro's BIST pins
   * - back
     - 4
     - macro ``A_DOUT``, the collars' ``read_data`` capture flops, the
       collars' sticky ``bist_fail``, the slice's spine-edge ``bist_fail``,
       ``u_mbist.slice_fail_q``, then ``u_mbist.fail``

This is the registering that the Gauze-MCE specification (section MBIST)
describes, once at the slice's spine edge and once at each collar, with the
read compare and the sampling in the controller on the way back.

Slack
-----

.. list-table:: Worst setup at the slow corner / hold at the fast corner, mbist mode, flat (ns)
   :header-rows: 1

   * - hop
     - u_slice0
     - u_slice1
     - u_slice2
     - u_slice3
   * - u_mbist to spine edge (crosses the spine)
     - +5.090 / +0.326
     - +5.083 / +0.333
     - +5.101 / +0.359
     - +5.095 / +0.365
   * - spine edge to collars
     - +5.787 / +0.166
     - +5.787 / +0.166
     - +5.787 / +0.166
     - +5.787 / +0.166
   * - collars to macro BIST pins
     - +5.450 / +0.270
     - +5.452 / +0.272
     - +5.450 / +0.270
     - +5.451 / +0.271
   * - macro read data to capture flops
     - +2.159 / +1.556
     - +2.160 / +1.557
     - +2.158 / +1.555
     - +2.159 / +1.557
   * - capture flops to collar fail
     - +4.531 / +0.447
     - +4.531 / +0.447
     - +4.531 / +0.447
     - +4.531 / +0.447
   * - collar fail to spine-edge fail
     - +7.075 / +0.134
     - +7.075 / +0.134
     - +7.075 / +0.134
     - +7.075 / +0.134
   * - spine-edge fail to ``u_mbist.slice_fail_q`` (crosses the spine)
     - +4.914 / +0.407
     - +4.323 / +0.483
     - +4.730 / +0.522
     - +5.314 / +0.491
   * - ``u_mbist.slice_fail_q`` to ``u_mbist.fail``
     - +6.810 / +0.210
     - +6.661 / +0.326
     - +6.595 / +0.178
     - +6.744 / +0.180
   * - stream ``vin_data``, 32 bits
     - +6.035 / +0.244
     - +6.267 / +0.234
     - +6.254 / +0.245
     - +6.330 / +0.206
   * - stream ``vout_data``, 48 bits
     - +5.577 / +0.306
     - +5.518 / +0.306
     - +5.039 / +0.274
     - +4.963 / +0.307

The outbound crossing has 5.08 ns or more of setup slack in every slice,
about as much as the 320 stream bits across the same spine (4.96 ns at the
least, ``vout_data`` of u_slice3). The worst outbound crossing, into
u_slice1, goes through four top buffers, the hold buffer at the slice's pin
and its input buffer::

    Startpoint: u_mbist.bist_addr[6]$_SDFFE_PP0P_
    Endpoint: u_slice1/bist_addr_q[6]$_DFF_P_
      3.7361 ^ u_mbist.bist_addr[6]$_SDFFE_PP0P_/Q (sg13g2_sdfrbpq_2)
      4.7386 ^ wire1816/X (sg13g2_buf_8)
      5.3793 ^ u_slice1/hold13560/X (sg13g2_dlygate4sd3_1)
      5.9122 ^ u_slice1/bist_addr_q[6]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                        5.0827   slack (MET)

The lowest crossing figure is on the way back. The worst return path, from
u_slice1's spine-edge ``bist_fail[2]`` to ``u_mbist.slice_fail_q[5]``, has
+4.323 ns, 0.64 ns below the worst stream hop. In front of the register it
passes a top sg13g2_nor2b_1 (``_1264_``) that drives 96 fF with a 1.28 ns
slew::

    Startpoint: u_slice1/bist_fail[2]$_DFF_PN0_
    Endpoint: u_mbist.slice_fail_q[5]$_SDFF_PN0_
      4.0691 ^ u_slice1/bist_fail[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
      4.9943 ^ wire1695/X (sg13g2_buf_4)
      6.0666 ^ _1264_/Y (sg13g2_nor2b_1)
      6.6696 ^ wire1413/X (sg13g2_buf_4)
      6.6781 ^ u_mbist.slice_fail_q[5]$_SDFF_PN0_/D (sg13g2_sdfrbpq_1)
                                        4.3229   slack (MET)

On top run 5 the same path had +4.898 ns, with 52 fF on ``_1264_/Y`` and
0.65 ns through the gate against 1.06 ns now, and the return crossings then
had 4.7 ns or more in every slice.

The tightest figure of the bus is the macro's read data at +2.16 ns, the
same path as in the func mode, set by the macro's clock-to-output. The
tightest hold, +0.134 ns, is the short hop inside the slice from a collar's
sticky fail flop to the spine-edge fail register, with no cell between::

    Startpoint: u_slice0/u_ref/bist_fail$_DFFE_PN0P_
    Endpoint: u_slice0/bist_fail[0]$_DFF_PN0_
      1.4905 v u_slice0/u_ref/bist_fail$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
      1.4978 v u_slice0/bist_fail[0]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
               -0.1115    1.3637   library hold time
                          0.1341   slack (MET)

No hop of the bus fails, and none is near the flat check's worst setup of
+0.040 ns or its worst hold of +0.021 ns.

Unchecked
---------

Only the mbist mode was timed, setup at the slow corner and hold at the fast
one. The typical corner was not run. ``u_mbist.bist_en`` is held at 1 by the
mode's case analysis, so its own path to the slices is not timed here.
``A_BIST_EN`` and ``B_BIST_EN`` have no timing check in the macro's Liberty,
so the collar's enable register does not appear among the stages and its
path into the macro is not timed. Each hop gives the worst path between the
register sets of its two stages, which can include paths between them that
carry no March data. Why the net behind ``_1264_/Y`` carries more load in
top run 6 was not examined. Each session log holds 192 warnings ``object
'NULL' not found``, as on top run 5, and their source was not traced.

Running it
----------

``make risk-spine-bist`` runs the two sessions in about two and a half
minutes on 2 threads (under three minutes on 3 threads for the run of
record) and writes every hop's full report, the stages (``facts_slow.tsv``,
``facts_fast.tsv``) and ``results.tsv`` to ``build/risks/spine_bist``. It
fails on a missing netlist or extraction, on the flat check's own parasitic
check, on stages that differ between the two corners, an empty hop, an
unparsed report or a negative slack. The failure run below was made on the
inputs of slice run 9 and top run 5 and not repeated on the run of record.
With a slice extraction that lacks the nets of ``u_acc_i/read_address_q[0]``
to ``[4]`` the slow session stopped in the flat check's own loading::

    Error: risk_spine_bist.tcl, 2 flat_timing: 20 loaded drivers have no parasitics, ...
    FAIL risk_spine_bist: slow session stopped with status 1, see .../sta_slow.log
