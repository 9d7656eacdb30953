Interface
=========

The engine has two AXI4 master ports towards the memory fabric, a snoop port
towards the coherence directory, an AXI4-Lite slave for its registers, and
clock, reset, scan and interrupt pins. Every signal is on ``clk`` unless the
tables say otherwise. Every output is driven straight from a flop, and every
fabric, snoop and ``lite_clken`` input goes into a flop before any logic.
AXI4-Lite inputs may pass through logic before their first flop.


Clock, reset, test and interrupt
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 62

   * - signal
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - main clock, 937 ps
   * - ``rst_n``
     - in
     - 1
     - main-domain reset, active low, synchronous to ``clk``, and also the reset
       of both fabric ports and the snoop link
   * - ``lite_clken``
     - in
     - 1
     - high in every second ``clk`` cycle, and ``lite_clk`` rises on the
       ``clk`` edge that ends each such cycle
   * - ``lite_rst_n``
     - in
     - 1
     - AXI4-Lite domain reset, active low, synchronous to ``lite_clk``
   * - ``scan_en``
     - in
     - 1
     - 0 in ``func``, 1 in ``shift``
   * - ``test_mode``
     - in
     - 1
     - 0 in ``func``, 1 in ``shift``, where it opens every clock gate
   * - ``scan_in``
     - in
     - 88
     - chain inputs, lane ``k`` on bits ``16k`` to ``16k+15``, the spine on
       bits 64 to 87
   * - ``scan_out``
     - out
     - 88
     - chain outputs, same order
   * - ``irq``
     - out
     - 1
     - CTRL.IRQ_EN and (DONE or READ_ERR or FILL_ERR or WRITE_ERR)


Fabric ports
------------

The two ports are identical, with prefix ``f0_`` and ``f1_``. Port 0 reads
even pages and port 1 odd pages, and each line is written back through the
port that read it.

.. list-table:: Fabric port ``fN_``
   :header-rows: 1
   :widths: 16 8 10 66

   * - signal
     - dir
     - width
     - meaning
   * - ``arvalid``
     - out
     - 1
     -
   * - ``arready``
     - in
     - 1
     -
   * - ``arid``
     - out
     - 4
     - see the ID plan
   * - ``araddr``
     - out
     - 48
     - byte address, 4 KiB aligned for a page burst, 64-byte aligned for a
       single line or a fill
   * - ``arlen``
     - out
     - 8
     - 63 for a page burst, 0 for a single-line re-read or a fill
   * - ``rvalid``
     - in
     - 1
     -
   * - ``rready``
     - out
     - 1
     - high at all times outside reset
   * - ``rid``
     - in
     - 4
     - ARID of the read
   * - ``rdata``
     - in
     - 512
     - one 64-byte line, word ``i`` in bits ``128i+127`` to ``128i``
   * - ``ruser``
     - in
     - 4
     - tag bit ``i`` belongs to word ``i``
   * - ``rresp``
     - in
     - 2
     -
   * - ``rlast``
     - in
     - 1
     - on beat 63 of a page burst and on the only beat of a single read
   * - ``awvalid``
     - out
     - 1
     -
   * - ``awready``
     - in
     - 1
     -
   * - ``awid``
     - out
     - 4
     - pending-write slot, 0 to 15
   * - ``awaddr``
     - out
     - 48
     - byte address of the line, 64-byte aligned
   * - ``wvalid``
     - out
     - 1
     -
   * - ``wready``
     - in
     - 1
     -
   * - ``wdata``
     - out
     - 512
     - the line with its data unchanged
   * - ``wuser``
     - out
     - 4
     - the new tags
   * - ``bvalid``
     - in
     - 1
     -
   * - ``bready``
     - out
     - 1
     - high at all times outside reset
   * - ``bid``
     - in
     - 4
     - AWID of the write
   * - ``bresp``
     - in
     - 2
     -

A write-back is one full-line beat. Its AW and W are presented together from
one output register and may be accepted in different cycles. The next write
of the port is presented only after both have been accepted. The AXI4 signals
that would be constant are left out, and the fabric must take the values
below.

.. list-table:: Left-out AXI4 signals
   :header-rows: 1
   :widths: 40 60

   * - signal
     - value
   * - ``ARSIZE``, ``AWSIZE``
     - 6 (64 bytes)
   * - ``ARBURST``, ``AWBURST``
     - INCR
   * - ``AWLEN``
     - 0
   * - ``WSTRB``
     - all ones
   * - ``WLAST``
     - 1
   * - ``ARLOCK``, ``AWLOCK``
     - 0, normal access
   * - ``ARCACHE``, ``AWCACHE``
     - 0
   * - ``ARPROT``, ``AWPROT``
     - 0
   * - ``ARQOS``, ``AWQOS``
     - 0
   * - ``ARUSER``, ``AWUSER``
     - absent

.. list-table:: ID plan, four bits on AR and AW
   :header-rows: 1
   :widths: 20 80

   * - ID
     - meaning
   * - ARID ``0ttt``
     - sweep read of read tracker ``ttt`` of this port, a page burst (0 to 3),
       up to four single-line re-reads (0 to 6) or the locked read (7)
   * - ARID ``1Lff``
     - bitmap fill of lane ``L`` of the port's pair (0 is lane 0 or 2, 1 is
       lane 1 or 3), fill buffer slot ``ff``
   * - AWID ``ssss``
     - pending-write slot ``ssss`` (0 to 15) of this port

A page burst's ID, the locked read's ID, a fill's ID and an AWID are reused
only after the last beat or the B response has arrived. A re-read ID carries
up to four single-line reads at once, and never while a page burst holds it.
After the last beat of a page burst, its ID may carry up to four single-line
reads of that page's lines before the next burst, which waits until their
beats are in.
R beats of different IDs may interleave at beat granularity, and beats of one
ID arrive in AR order. B responses may arrive in any order. A beat or response
whose ID has nothing outstanding must never arrive.


Snoop port
----------

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 62

   * - signal
     - dir
     - width
     - meaning
   * - ``snp_valid``
     - in
     - 1
     - a store's line address is presented
   * - ``snp_ready``
     - out
     - 1
     - the snoop is accepted when both are high, low in reset and during a
       locked read
   * - ``snp_addr``
     - in
     - 42
     - line address, byte address bits 47 to 6
   * - ``snp_rsp_valid``
     - out
     - 1
     - one response per accepted snoop, in order, with no ready
   * - ``snp_rsp_hit``
     - out
     - 1
     - the engine held the line
   * - ``snp_rsp_wb``
     - out
     - 1
     - a write-back of the line is committed, and its ``snp_done`` follows
   * - ``snp_done_valid``
     - out
     - 1
     - a committed write-back has completed (its B has arrived)
   * - ``snp_done_addr``
     - out
     - 42
     - line address of that write-back

A response with hit = 1 and wb = 0 means that the engine will never write its
current copy of the line. A response with wb = 1 means that a write of the line
is committed and that exactly one ``snp_done`` for it follows, in the same
cycle as the response or later. A response with hit = 0 means that the engine
holds nothing of the line.


Response codes
--------------

The engine never issues an exclusive access. The fabric's EXOKAY is taken as
OKAY, and the engine itself returns only OKAY and SLVERR.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - channel
     - OKAY or EXOKAY
     - SLVERR
     - DECERR
   * - R, sweep beat
     - line swept
     - line released without write-back, counted in READ_ERRORS, READ_ERR
       set, first line kept in READ_ERR_ADDR
     - as SLVERR
   * - R, fill beat
     - bitmap line filled, waiting lookups answered
     - nothing filled, every line waiting on it released without write-back,
       counted in FILL_ERRORS, FILL_ERR set, first bitmap line kept in
       FILL_ERR_ADDR
     - as SLVERR
   * - B
     - slot freed, ``snp_done`` sent
     - slot freed, ``snp_done`` sent, counted in WRITE_ERRORS, WRITE_ERR
       set, first line kept in WRITE_ERR_ADDR, not retried
     - as SLVERR
   * - AXI4-Lite R
     - any mapped offset
     - any unmapped offset, read data 0
     - never returned
   * - AXI4-Lite B
     - any mapped offset, read-only ones included
     - any unmapped offset
     - never returned

A sweep beat with an error that is discarded (snoop mark, no free entry or
credit) is re-read, and only a beat that is taken is counted. An error never
stops the sweep. An AXI4-Lite offset that is not a multiple of 4 is unmapped.


AXI4-Lite slave
---------------

The slave runs on ``lite_clk`` with a 12-bit address and 32-bit data. It has
no PROT signals. One write and one read can be in progress at a time, and AW
and W may arrive in either order or together. Each write answers on B and
each read on R.

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 62

   * - signal
     - dir
     - width
     - meaning
   * - ``lite_awvalid``, ``lite_awready``
     - in, out
     - 1
     -
   * - ``lite_awaddr``
     - in
     - 12
     - byte offset of the register
   * - ``lite_wvalid``, ``lite_wready``
     - in, out
     - 1
     -
   * - ``lite_wdata``
     - in
     - 32
     -
   * - ``lite_wstrb``
     - in
     - 4
     - byte strobes, and CMD and STATUS act only when bit 0 is set
   * - ``lite_bvalid``, ``lite_bready``
     - out, in
     - 1
     -
   * - ``lite_bresp``
     - out
     - 2
     - OKAY or SLVERR
   * - ``lite_arvalid``, ``lite_arready``
     - in, out
     - 1
     -
   * - ``lite_araddr``
     - in
     - 12
     -
   * - ``lite_rvalid``, ``lite_rready``
     - out, in
     - 1
     -
   * - ``lite_rdata``
     - out
     - 32
     -
   * - ``lite_rresp``
     - out
     - 2
     - OKAY or SLVERR


Registers
---------

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 22 12 56

   * - offset
     - name
     - access
     - content
   * - 0x000
     - ID
     - RO
     - 0x52534501
   * - 0x004
     - CTRL
     - RW
     - bit 0 IRQ_EN
   * - 0x008
     - CMD
     - WO, reads 0
     - bit 0 START, bit 1 FLUSH
   * - 0x00C
     - STATUS
     - RO, W1C
     - bit 0 BUSY (RO), bit 1 DONE, bit 2 READ_ERR, bit 3 FILL_ERR, bit 4
       WRITE_ERR
   * - 0x010
     - PAGE_BASE_LO
     - RW
     - address bits 31:12 in bits 31:12, bits 11:0 read 0
   * - 0x014
     - PAGE_BASE_HI
     - RW
     - address bits 47:32 in bits 15:0
   * - 0x018
     - PAGE_COUNT
     - RW
     - number of 4 KiB pages
   * - 0x020
     - HEAP_BASE_LO
     - RW
     - address bits 31:4 in bits 31:4, bits 3:0 read 0
   * - 0x024
     - HEAP_BASE_HI
     - RW
     - address bits 47:32 in bits 15:0
   * - 0x028
     - HEAP_LIMIT_LO
     - RW
     - exclusive limit, address bits 31:4 in bits 31:4
   * - 0x02C
     - HEAP_LIMIT_HI
     - RW
     - address bits 47:32 in bits 15:0
   * - 0x030
     - BITMAP_BASE_LO
     - RW
     - address bits 31:6 in bits 31:6, bits 5:0 read 0
   * - 0x034
     - BITMAP_BASE_HI
     - RW
     - address bits 47:32 in bits 15:0
   * - 0x040
     - LINES_READ
     - RO
     - sweep beats passed to a lane, so a line swept again counts again
   * - 0x044
     - LINES_WRITTEN
     - RO
     - write-backs committed
   * - 0x048
     - CAPS_REVOKED
     - RO
     - tags cleared in lane results, counted again when a dropped line is
       swept again
   * - 0x04C
     - LOOKUP_MISSES
     - RO
     - bitmap lookups that waited on a fill, each capability counted once
   * - 0x050
     - FILLS
     - RO
     - fill requests issued
   * - 0x054
     - REREADS
     - RO
     - single-line re-reads issued
   * - 0x058
     - READ_ERRORS
     - RO
     - sweep beats with an error response
   * - 0x05C
     - FILL_ERRORS
     - RO
     - fill beats with an error response
   * - 0x060
     - WRITE_ERRORS
     - RO
     - B responses with an error
   * - 0x064
     - TABLE_PEAK
     - RO
     - highest table occupancy since START, 0 to 32
   * - 0x068
     - SWEEP_CYCLES
     - RO
     - ``clk`` cycles from START to DONE
   * - 0x070, 0x074
     - READ_ERR_ADDR_LO, _HI
     - RO
     - byte address of the first failing sweep line, bits 31:6 and 47:32
   * - 0x078, 0x07C
     - FILL_ERR_ADDR_LO, _HI
     - RO
     - byte address of the first failing bitmap line
   * - 0x080, 0x084
     - WRITE_ERR_ADDR_LO, _HI
     - RO
     - byte address of the first failing write-back

Every register other than ID resets to 0, and bits not listed read 0. The
page range and the bitmap must lie below 2^48, and HEAP_LIMIT - HEAP_BASE
must not exceed 2^47.

The counters are 32 bits wide and wrap. Counters, first-failing addresses,
TABLE_PEAK, SWEEP_CYCLES and the DONE and error bits clear at START and at
``rst_n``. A first-failing address is captured when its error occurs while
its status bit is clear. A status bit set by an event in the cycle of its
W1C clear stays set. Writes to the configuration registers honour the byte
strobes. Writes to read-only registers return OKAY and change nothing.

START copies the configuration into the main domain and starts a sweep.
FLUSH makes every lane invalidate its bitmap cache.
BUSY is set while a sweep or a flush runs. A CMD write while BUSY is set has no
effect, and a CMD write with both bits set runs the flush and ignores START.

The lanes keep their bitmap lines from one sweep to the next, and stores to
the bitmap are not snooped. Software must therefore not change the bitmap,
the heap window or the bitmap base during a sweep, and must write FLUSH after
changing any of them and before the next START.


Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource. The pin offsets hold for the three-cycle snoop path, whose compare
is one cycle after the snoop's handshake, and count the allocation one cycle
after the R handshake. A station on the snoop path moves every snoop offset
one cycle earlier.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - A snoop and an R beat for one line in one cycle
     - The compare finds the beat in the port input register, which allocates
       the line's entry, so the new entry starts with its snooped flag set.
       The response is hit = 1, wb = 0. A changed line is dropped and read
       again with its drop counted, and an unchanged line is released, as for
       a snoop one cycle later, which meets the allocation, or later still,
       which finds the line in its lane. A snoop accepted earlier, while the
       beat is on its way, still marks it, and the beat is discarded and the
       line re-read. The same holds for a single-line re-read, which its
       tracker or its table entry covers. If a page tracker's beat (a page
       beat or one of the tracker's own re-reads) finds no entry or lane
       credit there, it is discarded and the line is read again with its drop
       counted, even when the line is unchanged, so three such meetings lock
       the line. In every case no write of that copy reaches the fabric.
   * - A snoop in the commit-grant cycle
     - The grant goes ahead and the response is hit = 1, wb = 1. At the pins
       this is a snoop accepted two cycles before the line's ``AWVALID``
       rises. A snoop accepted one cycle earlier than that drops the
       write-back, which never appears at the pins, and every later one
       answers wb = 1 until the line's ``snp_done`` has left.
   * - A snoop and a B response for one line in one cycle
     - Order free. The response is either hit = 1, wb = 1 with ``snp_done``
       in the same cycle or later, or hit = 0 with ``snp_done`` no later than
       the response.
   * - Two snoops to one line
     - Answered in order, the second from the state that the first left. After
       a drop the line answers hit = 0 until the cycle after its re-read's AR
       has been loaded, so a second snoop in between gets hit = 0.
   * - A snoop during a locked read
     - Not accepted until ``snp_ready`` rises, the cycle after the locked line
       is granted or released. A snoop of that line then answers wb = 1 if it
       was granted.
   * - B responses of both ports in one cycle
     - Two ``snp_done`` messages in consecutive cycles, in either order.
   * - A fill and a lookup to one set of a bank
     - The fill writes first and the lookup is answered from the filled line.
   * - Two lookups to one bank
     - Order free. One read serves both if they fall in one set, else they
       are served one after the other.
   * - A re-read of a line still in a lane
     - Never issued. The re-read waits until the lane has reported the earlier
       copy.
   * - A sweep beat with an error on a snoop-marked line
     - The mark wins. The beat is discarded and re-read, and no error is
       counted for it.
   * - A register write during a sweep
     - Configuration registers take the value for the next sweep, since the
       running one uses its copy. CTRL and STATUS clears act at once. CMD has
       no effect.
   * - An AXI4-Lite read and write of one register accepted together
     - Order free. The read returns the old or the new value.


Lane ports
----------

The lane partition ``rse_lane`` has every pin on its east edge, facing the
spine. Every output is driven straight from a flop and every input goes into
a flop before any logic. ``DECODERS`` is a parameter with default 2 and a
range of 2 to 4.

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 62

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - the lane registers ``rst_n`` once more
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - the lane's chains
   * - ``in_valid``
     - in
     - 1
     - a beat for this lane, a sweep line with a credit or a fill
   * - ``in_fill``
     - in
     - 1
     - 1 for a bitmap fill beat, 0 for a sweep line
   * - ``in_error``
     - in
     - 1
     - the beat's RRESP was SLVERR or DECERR
   * - ``in_locked``
     - in
     - 1
     - 1 on the sweep beat of the locked read's line, 0 on every other beat and on fills
   * - ``in_data``
     - in
     - 512
     -
   * - ``in_tags``
     - in
     - 4
     -
   * - ``in_entry``
     - in
     - 5
     - table entry of a sweep line
   * - ``in_fill_id``
     - in
     - 2
     - fill buffer slot of a fill beat
   * - ``in_credit``
     - out
     - 1
     - one pulse per line slot freed
   * - ``out_valid``
     - out
     - 1
     - a result this cycle
   * - ``out_changed``
     - out
     - 1
     - 1 for a write-back, which uses one write-back credit, 0 for a release
   * - ``out_error``
     - out
     - 1
     - a release because of a line error or an unresolved capability
   * - ``out_data``
     - out
     - 512
     - the line, data bits unchanged
   * - ``out_tags``
     - out
     - 4
     - the new tags
   * - ``out_entry``
     - out
     - 5
     -
   * - ``out_credit``
     - in
     - 1
     - one pulse per write-back queue slot of this lane freed
   * - ``fill_valid``, ``fill_ready``
     - out, in
     - 1
     - fill request handshake, with ``fill_valid`` held until ``fill_ready``
   * - ``fill_addr``
     - out
     - 42
     - line address of the 64-byte bitmap beat
   * - ``fill_id``
     - out
     - 2
     - fill buffer slot reserved for the request
   * - ``cfg_heap_base``
     - in
     - 48
     - static during a sweep
   * - ``cfg_heap_limit``
     - in
     - 48
     - exclusive, static during a sweep
   * - ``cfg_bitmap_base``
     - in
     - 42
     - line address of the bitmap
   * - ``cfg_flush``
     - in
     - 1
     - one-cycle pulse, only while the engine is idle
   * - ``evt_revoked``
     - out
     - 3
     - tags cleared in the line that leaves this cycle, 0 to 4
   * - ``evt_miss``
     - out
     - 3
     - a lookup joined a fill slot this cycle, 0 or 1
   * - ``evt_fill``
     - out
     - 1
     - a fill request was accepted this cycle
   * - ``evt_fill_error``
     - out
     - 1
     - a fill beat with an error arrived this cycle
   * - ``idle``
     - out
     - 1
     - no line in a slot, the miss queue or the pipeline, no fill
       outstanding, and no tag walk running (64 cycles after ``rst_n`` and
       after ``cfg_flush``)

The top may send a beat in every cycle. Line slots are reserved by credit and
fill buffer slots by the fill request, so the lane never refuses one.
