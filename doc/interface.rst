Gauze-MCE interface
===================

This document specifies what is seen at the ports of ``mce_top`` and
``mce_slice`` and in the AXI4-Lite registers. The function behind them is in
the specification (Gauze-MCE specification). All times are in core_clk
cycles unless stated otherwise.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - timing
   * - clk
     - in
     - 1
     - south, middle
     - core_clk
   * - core_rst_n
     - in
     - 1
     - south, middle
     - asynchronous, active low
   * - in_valid, in_first, in_last
     - in
     - 1 each
     - west
     - 3.5 ns input, core_clk
   * - in_data
     - in
     - 128
     - west
     - 3.5 ns input, core_clk
   * - out_valid, out_first
     - out
     - 1 each
     - east
     - 4.3 ns output, core_clk
   * - out_data
     - out
     - 192
     - east
     - 4.3 ns output, core_clk
   * - s_axi_* (AXI4-Lite slave)
     - both
     - see below
     - south, west part
     - 7.8 ns each way, axi_clk_out
   * - axi_aresetn
     - in
     - 1
     - south, west part
     - asynchronous, active low
   * - axi_clk_out
     - out
     - 1
     - south, west part
     - forwarded clock, 57.6 MHz (60 MHz in release 1.2)
   * - scan_clk, scan_en, test_mode
     - in
     - 1 each
     - south, middle
     - scan_en 20 ns, scan_clk; test_mode static
   * - scan_in, scan_out
     - in, out
     - 18 each
     - south, middle
     - 20 ns, scan_clk

Input stream
~~~~~~~~~~~~

``in_valid`` marks a beat. ``in_data`` holds four voxels, lane ``n`` in bits
``[32n+31:32n]`` with I in bits ``[32n+15:32n]`` and Q in bits
``[32n+31:32n+16]``, both two's complement. ``in_first`` is high on every
beat of a tile's first emission and ``in_last`` on every beat of its last
emission. There is no back-pressure. Gaps (cycles with ``in_valid`` low) are
allowed anywhere. ``in_first`` and ``in_last`` are ignored when ``in_valid``
is low.

Output stream
~~~~~~~~~~~~~

``out_valid`` marks a beat of compounded voxels. ``out_data`` holds four
voxels, lane ``n`` in bits ``[48n+47:48n]`` with I in bits ``[48n+23:48n]``
and Q in bits ``[48n+47:48n+24]``, both 24-bit two's complement.
``out_first`` is high with the beat of position 0, the first output beat of
a tile. While ``out_valid`` is low, ``out_first`` is low and ``out_data`` has
no meaning. Output beats leave in input order. A beat of a gap-free last
emission leaves at most 60 cycles after it entered. A gap of ``g`` cycles in
the input delays the kernel that it falls in by ``g`` cycles. A tile that is
cut short (framing error, disable, reset or MBIST) may end with fewer than 512
output beats, and the next complete tile starts with ``out_first``.

AXI4-Lite slave
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
   * - s_axi_awvalid, s_axi_awready
     - in, out
     - 1
   * - s_axi_awaddr
     - in
     - 8
   * - s_axi_wvalid, s_axi_wready
     - in, out
     - 1
   * - s_axi_wdata
     - in
     - 32
   * - s_axi_wstrb
     - in
     - 4
   * - s_axi_bvalid, s_axi_bready
     - out, in
     - 1
   * - s_axi_bresp
     - out
     - 2
   * - s_axi_arvalid, s_axi_arready
     - in, out
     - 1
   * - s_axi_araddr
     - in
     - 8
   * - s_axi_rvalid, s_axi_rready
     - out, in
     - 1
   * - s_axi_rdata
     - out
     - 32
   * - s_axi_rresp
     - out
     - 2

The interface follows AXI4-Lite on the rising edge of ``axi_clk_out``.
Address bits 1 and 0 are ignored. A write needs both its address and its
data; they may arrive in either order or together, and the write takes effect
in the cycle in which the second of them is accepted. The slave accepts at
most one write and one read at a time, raises BVALID or RVALID in the cycle
after acceptance, and holds it until the master takes it. Byte lanes with
WSTRB low are not written. A response is OKAY (0) for the addresses in the
map and SLVERR (2) elsewhere; a read of an address outside the map returns
0 and a write there changes nothing.

Register map
------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - 0x00
     - ID
     - RO
     - 31:0 identifier 0x4D434502 (0x4D434501 in release 1.0)
     - the identifier
   * - 0x04
     - CONTROL
     - RW
     - 0 stream_enable
     - 0
   * - 0x08
     - STATUS
     - RO
     - 0 stream_enable as the core sees it, 1 tile_active (from a tile's
       first beat until its last beat or the event that ends it),
       2 slices_idle, 3 core_in_reset
     - see text
   * - 0x0C
     - ERROR
     - RW1C
     - 0 framing, 1 mbist_drop, 2 mbist_refused
     - 0
   * - 0x10
     - TILE_COUNT
     - RO
     - 31:0 tiles completed since core reset, wrapping
     - 0
   * - 0x14
     - MBIST_CONTROL
     - WO
     - 0 start (write 1)
     - reads 0
   * - 0x18
     - MBIST_STATUS
     - RO
     - 0 running (requested or running), 1 done, 2 pass (done and no fail
       bit set)
     - 0
   * - 0x1C
     - MBIST_FAIL
     - RO
     - 11:0 fail bit ``3s+m`` of slice ``s``, macro ``m``
     - 0
   * - 0x20
     - KERNEL
     - RO
     - 7:0 KERNEL_LENGTH
     - 16

Bits that the map does not name read 0, and writes to them are ignored.
The core acts on a CONTROL write from the next core_clk edge, and a read
shows the effect of a beat or a core event at most 4 core cycles after it.

ID is the only register that differs between releases 1.0 and 1.1, so that
software can tell them apart. Release 1.2, the 120 MHz grade of release 1.1,
reads the same ID as 1.1, because its function is the same. Every other
register and port of this document holds for all three, and the timing for
all three except the clock periods (Gauze-MCE integration notes).

CONTROL and ERROR are cleared by an AXI reset. STATUS, TILE_COUNT and the
MBIST registers show core-domain state: during a core reset they read
``core_in_reset`` = 1 and zero elsewhere, and TILE_COUNT and the MBIST
registers are cleared by it. The framing and mbist_drop error bits are set by
the core, and a core reset does not clear bits that are already set.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AXI write of 1 to an ERROR bit in the cycle in which the core sets it
     - the bit stays set (set wins)
   * - a read and a write accepted in the same cycle, one address
     - the read returns the value from before the write
   * - a read and a write accepted in the same cycle, other addresses
     - both are served, each as if alone
   * - MBIST start while CONTROL.stream_enable is 1
     - refused: no run, ``mbist_refused`` is set, and MBIST_STATUS and
       MBIST_FAIL keep their values
   * - stream enabled while a run is requested or running
     - the run goes on; beats are dropped and ``mbist_drop`` is set until
       two cycles after ``bist_en`` falls
   * - MBIST start while a run is requested or running
     - ignored; ``mbist_refused`` is set if the stream is enabled, and the
       run goes on
   * - MBIST start written during a core reset
     - lost
   * - stream disabled in the middle of a tile
     - the tile ends; complete kernels finish, the partial one is flushed
   * - a port A read and a port B write of one address of one macro in one
       cycle
     - never occurs in function or in BIST; the testbench asserts it
   * - a core reset during an AXI access
     - the access completes normally; a read of a core register returns
       its reset view
   * - an AXI reset during a tile
     - the stream is disabled and the tile ends as on a disable
   * - an AXI reset while BVALID or RVALID is high
     - both fall with the pin, within 0.88 ns (0.533 ns at 120 MHz); the
       delivered releases 1.0 to 1.3 differ (Gauze-MCE integration notes,
       section Resets)
   * - a core reset during an MBIST run
     - the run ends and MBIST_STATUS reads 0; BIST_EN falls at the macros
       after two cycles with every enable low; the delivered releases 1.0
       to 1.3 differ (Gauze-MCE integration notes, section Resets)

Slice ports
-----------

``mce_slice`` has no parameter; its kernel length comes from the package
``mce_pkg``. The edges are those of a slice placed south of the spine.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - clk
     - in
     - 1
     - north (spine)
     - core_clk, or scan_clk in shift mode
   * - rst_n
     - in
     - 1
     - north
     - synchronous reset from the top's register stage
   * - vin_valid, vin_first, vin_last, vin_flush
     - in
     - 1 each
     - west, near the spine corner
     - voxel valid, first and last emission, flush the partial kernel
   * - vin_addr
     - in
     - 9
     - west
     - voxel position
   * - vin_data
     - in
     - 32
     - west
     - voxel, ``{Q, I}``
   * - vout_valid, vout_first
     - out
     - 1 each
     - east, near the spine corner
     - compounded voxel valid, position 0
   * - vout_data
     - out
     - 48
     - east
     - ``{Q, I}``, 24 bits each
   * - idle
     - out
     - 1
     - north
     - kernel buffer and pipeline empty
   * - bist_en, bist_read, bist_write, bist_data
     - in
     - 1 each
     - north
     - MBIST mode, port A read, port B write, data background
   * - bist_addr
     - in
     - 9
     - north
     - MBIST address
   * - bist_fail
     - out
     - 3
     - north
     - sticky fail of u_ref, u_acc_i, u_acc_q
   * - scan_en, test_mode
     - in
     - 1 each
     - north
     - scan shift enable, test mode
   * - scan_in, scan_out
     - in, out
     - 4 each
     - north
     - the slice's four chains

``vin_flush`` is a one-cycle pulse, in order with ``vin_*``, and may come
with or without ``vin_valid`` low. A voxel with ``vin_valid`` in the same
cycle as ``vin_flush`` is not part of the flushed kernel; it is the start of
a new one. ``idle`` is high when no voxel is in the slice and no write or
output is pending, and it follows a flush within the slice's latency.

The BIST bus is registered at the slice's edge and again at each collar.
``bist_read`` and ``bist_write`` address one macro word each cycle with
``bist_addr``, all three macros at once. A write stores ``bist_data``
replicated to 32 bits. A read carries ``bist_data`` along as the expected
value, and the collar compares the word read with it when the word reaches
the capture flops. ``bist_fail`` is registered and sticky, and cleared when
``bist_en`` rises. The top's controller relies on two figures of the slice:
``idle`` falls within 6 cycles of a ``vin_valid`` at the port, and
``bist_fail`` shows the result of a read within 9 cycles of the read at the
port.

Release 1.4 derivative
----------------------

The low-power derivative keeps every top port, its timing and the
behaviour of release 1.1 except for the registers and slice ports below.
Its 24 macros are single-port 256-word banks, two for each array of a
slice (Gauze-MCE specification, section Release 1.4 derivative).

.. list-table:: registers that differ from release 1.1
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - 0x00
     - ID
     - RO
     - 31:0 identifier 0x4D434C01
     - the identifier
   * - 0x18
     - MBIST_STATUS
     - RO
     - 0 running (requested or running), 1 done, 2 pass (done and none of
       the 24 fail bits set)
     - 0
   * - 0x1C
     - MBIST_FAIL
     - RO
     - 23:0 fail bit ``6s+2m+b`` of slice ``s``, array ``m`` (0 reference,
       1 I accumulator, 2 Q accumulator) and bank ``b`` (0 even positions,
       1 odd positions); 31:24 read 0
     - 0

An MBIST run takes about 2,580 cycles from the start request to ``done``.
Every other rule of the MBIST registers holds as in release 1.1: the fail
bits read 0 while a run is requested, and a core reset clears them.

.. list-table:: slice ports that differ from release 1.1
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - bist_addr
     - in
     - 9
     - north
     - MBIST bank address in bits 7:0; bit 8 is kept for the pin position
       and is not read, and the top drives it low
   * - bist_fail
     - out
     - 6
     - north
     - sticky fail of bank ``b`` of array ``m`` in bit ``2m+b``; bits 5:3
       are the derivative's new pins

``bist_read`` and ``bist_write`` address one word of every bank at once.
``idle`` is high only when the kernel buffer, the pipeline and the three
write buffers are empty.

A read and a buffered write never meet on one position. A write waits in
its array's buffer only in the cycle in which the read of that array is in
the same bank, and it is written in the next cycle, so a buffered word is
always the write of the previous cycle. A position is read again only after
at least 496 further voxels of the slice, and a tile that starts after a
flush reads nothing in its first emission, so no read ever addresses the
position of a buffered word, and the derivative needs no read bypass.

.. list-table:: requests that meet in the derivative
   :header-rows: 1

   * - case
     - outcome
   * - a read and a write of one array in one bank in one cycle
     - the read goes, the write waits one cycle in the write buffer
   * - a read and a write of one array in different banks in one cycle
     - both go
   * - a buffered write and a new write in different banks, no read in
       that bank
     - both go in the same cycle
   * - a read of the position of a buffered write
     - never occurs; the testbench asserts it
