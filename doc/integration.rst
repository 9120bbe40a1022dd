Integration notes
=================

Gauze-MCE is delivered as one hardened block, ``mce_top``, that contains four
hardened ``mce_slice`` partitions. Chip integration places ``mce_top`` between
the beamformer, on its west side, and the scan converter, on its east side.
The AXI4-Lite and test pins are on the south edge.

Neighbours
----------

Beamformer
   Drives ``in_valid``, ``in_first``, ``in_last`` and ``in_data`` from
   core_clk with at most 3.5 ns of output delay. It must deliver each lane as
   its own scan line with depth advancing by one per beat, in segments whose
   lengths are multiples of the kernel length (specification, Function and
   rates). Every beat of the first emission of a tile carries ``in_first``
   and every beat of the last carries ``in_last``.

Scan converter
   Receives ``out_valid``, ``out_first`` and ``out_data`` on core_clk and must
   capture them within 4.3 ns of output delay. It must find tile boundaries
   from ``out_first``, because a tile can be cut short by a framing error, a
   disable, a reset or an MBIST run, and gaps in the output are legal.

AXI4-Lite master
   Runs on ``axi_clk_out``, which the block forwards at 57.6 MHz, with 7.8 ns
   budgets each way at the pin. ``axi_clk_out`` keeps running through both
   resets. ``axi_aresetn`` must be held for at least 4 ``axi_clk_out``
   cycles.

Clocks and resets
-----------------

``clk`` is the 115.2 MHz core clock, three times the beamformer's sample
clock. ``core_rst_n`` must be held for at least 4 core_clk cycles. Both
resets may be asserted and released at any time; the block synchronizes both
edges. A core reset alone leaves the register file and ``axi_clk_out``
running.

Test
----

``test_mode`` selects ``scan_clk`` at the clock root and takes every reset
from its pin. ``scan_en`` shifts the 18 chains, ``scan_in[17:0]`` to
``scan_out[17:0]``: chains 0 to 15 belong to the slices (four each, slice
``s`` on bits ``4s`` to ``4s+3``) and chains 16 and 17 to the top. MBIST is
started over AXI4-Lite with the stream disabled (interface, Register map).

Hand-off views
--------------

``make views`` collects the hand-off views of the built layouts into
``build/views/``: the GDS, netlist, SPEF, LEF and slow, typical and fast
Liberty of both levels, the SDC of each level by mode, and the pin order and
port budgets of each level as tables. The Gauze-MCE hand-off views document
lists every file with the make target that writes it.
