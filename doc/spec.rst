Quassia-RSE specification
=========================

Quassia-RSE is the capability revocation sweep engine of the server processor.
After software frees heap memory, it marks the freed 16-byte granules in a
shadow bitmap in DRAM, programs a range of physical pages and starts a sweep.
The engine reads every 64-byte line of those pages, finds each tagged
capability whose base lies in a freed granule, clears its tag and writes the
line back. Lines in which no tag changed are never written.

The engine is one top level (``rse_top``) with a central spine and four
identical lane partitions (``rse_lane``) at its corners. The spine streams
lines in over two AXI4 512-bit master ports, one line per port per cycle, and
hands each line to a lane. A lane decodes the line's four capabilities, looks
up each base in its own bitmap cache and returns the line. The spine writes a
changed line back through the port it came in on. A 32-entry reservation table
in the spine watches the store addresses that the coherence directory sends,
so that a write-back never lands on top of a store made while the engine held
the line.

The engine runs at 1.067 GHz (``clk``, 937 ps) in ASAP7, and sweeps two lines
per cycle, which matches the two 64-bit LPDDR5X-8533 channels behind the
ports. It holds 36 SRAM macros and, as placed, 209,887 standard cells (runs
rse_lane-15 and rse_top-19).

The ports and registers are specified in :doc:`interface`, what the chip
around the engine must guarantee in :doc:`integration`, and the review
findings in :doc:`design_review`.


A sweep
-------

Software writes the page range, the heap window and the bitmap base, then
writes START. The page streamer issues one 64-beat AR burst per 4 KiB page,
even pages on port 0 and odd pages on port 1 (the page index is address
bit 12). Each burst holds a read tracker from its AR until its last beat.

Every R beat is taken in the cycle it arrives, because ``RREADY`` is high at
all times outside reset. In the next cycle the spine allocates a reservation
table entry for the line and picks a lane. Port 0's lines alternate between
lanes 0 and 1, port 1's between lanes 2 and 3, each going to a lane that has a
free line slot. The entry number travels with the line through the lane and
back.

The lane decodes each tagged capability, and for every base inside the heap
window reads one bit of the bitmap from its cache. A capability is revoked
when that bit is 1. The lane clears the revoked tags and reports the line as
changed (with its data and new tags) or unchanged (with no data). The spine
releases the entry of an unchanged line at once. A changed line waits in its
port's write-back queue until the table grants it the AW and W output
register, which is the commit of that write-back. The line then moves from the
table to the port's pending-write list, where it stays until its B response
returns.

When the lane misses in its bitmap cache, it parks the line, sends a fill
request for the 64-byte bitmap line, and answers the parked capabilities from
the fill data when it returns. Lines that hit pass parked lines, so lines of
one lane can leave in any order. When every fill slot is busy, a miss that
cannot join one is bounced back to its line, which stays in its slot and is
decoded again later. The banks and decoders therefore never wait for a fill.

The sweep is done when every page has been read and every line has been
released or its write-back has completed. STATUS.DONE is then set and
``irq`` is raised if enabled.


Units
-----

.. list-table:: Units of the top
   :header-rows: 1
   :widths: 20 80

   * - unit
     - job
   * - port input registers
     - Capture every fabric and snoop input in a flop before any logic.
   * - page streamer
     - Turns the programmed range into 64-beat AR bursts, even pages to port 0
       and odd pages to port 1.
   * - read trackers
     - Eight per port, numbered by ARID. Trackers 0 to 3 can follow a page
       burst, 0 to 6 carry the table's single-line re-reads while they follow
       no page, and 7 only the locked read. A page tracker holds its page
       address, a beat counter, the lines still to come, the lines marked by
       snoops and the lines it discarded, and reads the unmarked ones again
       itself once its burst is in. A re-read tracker holds the table entries
       of up to four single-line reads in AR order, and the entries cover
       their lines.
   * - fill arbiter
     - One per port. Merges the fill requests of the port's two lanes into
       its AR channel. AR priority is fill, then the table's re-read, then a
       page tracker's re-read, then page burst.
   * - read steering
     - Sends each sweep beat to a lane of the port's pair by lane credit and
       each fill beat to the lane named in its RID.
   * - reservation table
     - 32 entries, one per line between its allocation and its release or
       commit. Compares each snoop address with all entries, all 16 trackers
       and all 32 pending writes in one cycle.
   * - write-back queues
     - One per port, holding changed lines from the port's two lanes in
       arrival order, with the locked line ahead of them. The head requests
       the AW and W output register one cycle ahead of its grant.
   * - pending-write lists
     - One per port, 16 slots indexed by AWID. A slot holds a committed
       write-back's line address until its B response and ``snp_done``
       message.
   * - snoop unit
     - The snoop input, response and output registers, the stations between
       the west edge and the table, and the ``snp_done`` messages.
   * - registers
     - The AXI4-Lite slave on ``lite_clk`` and the status, counters and
       interrupt on ``clk``.

.. list-table:: Units of a lane
   :header-rows: 1
   :widths: 20 80

   * - unit
     - job
   * - line slots
     - Three slots per decoder (``lane_slots``), six at two decoders, hold a
       line from arrival until its result leaves or its data has moved to the
       park macro.
   * - decoders
     - ``DECODERS`` decoders (2 planned, 2 to 4 allowed) rebuild the base of
       each tagged capability and test it against the heap window. A lane
       takes one line every 4/``DECODERS`` cycles when each bank reads at
       most once in that time for a line, as when a line's pointers lie in
       one 4 KiB region or in regions of different banks. Pointers drawn
       from scattered regions need about ``DECODERS``/4 reads a cycle of
       every bank. That is half of a bank's read cycles at two decoders and
       three quarters at three, where the rate holds (0.498 and 0.739 lines
       a cycle), but all of them at four, where a lane takes 0.826 lines a
       cycle (lane bench ``rate_scatter``, a listed miss).
   * - bitmap banks
     - Four banks, each a 64x256 data macro and a 64x28 tag macro, with a
       queue of lookups in front. The decoders move on while every queue
       has room for ``DECODERS`` more. From three decoders on the queue holds
       ``DECODERS`` + 4, so a bank can hold a whole line's lookups without
       stopping them. At two decoders it holds four, which already keeps
       the rate because a line comes two lookups a cycle. A bank serves
       every lookup to its current row from one read and reads again only
       for another set or after a write.
       A bank holds its next read while its result register holds a miss that
       the fill buffer has not yet taken or bounced, which never waits for a
       fill.
   * - miss queue
     - 16 parked lines. Each owns two rows of a fifth 64x256 macro for its
       512 data bits and keeps tags and per-capability state in flops. A line
       parks once each of its misses waits on a fill slot. Each missed 256-bit
       bank line gets one fill request, so the two halves of one 64-byte
       bitmap line can have a request each outstanding. Later misses to a bank
       line wait on its fill.
   * - fill path
     - Four fill buffer slots (``FILL_ID_BITS`` = 2), one reserved at each
       fill request. Each cycle one miss from the bank result registers, the
       locked line's first and otherwise with the banks in turn, joins the
       open slot of its bitmap line or opens a free slot. A miss that can do
       neither is bounced, and so is any other miss for which no slot is free
       and no open slot has its bank and set. A bounced word is decoded again,
       with the other bounced words of its line, once a fill slot is free for
       that line. While the locked line has lookups to resolve, free slots and
       re-decodes are kept for it and other lines' misses are bounced rather
       than wait to join an open slot. Its own misses are not bounced while
       some slot holds its beat, and take that slot when it frees. A fill beat
       writes its bank and answers every waiting capability from the fill
       data itself, one a cycle. The locked line's capabilities are answered
       first, and a fill that it waits on is served ahead of the others.
       Among the other fills, while it has lookups to resolve, the slot with
       the fewest waiting lines is served next, so that slots free for it
       early.
   * - result
     - Clears the revoked tags and reports the line as changed, unchanged or
       in error. A changed line uses one of (3 x ``DECODERS`` + 1) / 2
       write-back credits (``wb_slots``), three at two decoders and six at
       four, in the order given under "Credits and the R and B channels".


Pipeline and latency
--------------------

With every lookup hitting and no contention, a line goes from its R handshake
at the pins to ``AWVALID`` at the pins in the cycles below. The south lanes
have one extra register station each way on the spine.

.. list-table:: Write-back latency, in ``clk`` cycles
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - north lanes
     - south lanes
   * - port input register
     - 1
     - 1
   * - lane choice and table allocation
     - 1
     - 1
   * - spine down to the lane input register
     - 1
     - 2
   * - decode of words 0 and 1, then 2 and 3
     - 2
     - 2
   * - macro read of the last pair
     - 1
     - 1
   * - tag compare and bit select
     - 1
     - 1
   * - tag clear and result register
     - 1
     - 1
   * - spine up to the write-back queue
     - 1
     - 2
   * - commit grant
     - 1
     - 1
   * - AW and W output register
     - 1
     - 1
   * - total
     - 11
     - 13

A line with no lookup in words 2 and 3 takes one cycle less. Lookups that ask
one bank for several rows add cycles, two banks of two rows each one and four
rows of one bank two, so 13 and 15 at most.

The bound is 15 cycles for every lane. When no bank is asked for two rows, the
south lanes keep two cycles for stations that placed timing may still ask for.

A snoop takes three cycles from its handshake to its response at the pins.
The input register at the west edge feeds the table compare, whose result goes
into the response register and then the output register at the west edge. The
bound is six. A station between the west edge and the table adds one cycle
and is added only if placed timing needs it, and the bus plan records every
station.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - memory
     - macro
     - per lane
     - total
   * - bitmap data, banks 0 to 3
     - ``fakeram7_64x256``
     - 4
     - 16
   * - bitmap tags, banks 0 to 3
     - ``fakeram7_64x28``
     - 4
     - 16
   * - park rows of the miss queue
     - ``fakeram7_64x256``
     - 1
     - 4
   * - total
     -
     - 9
     - 36

Each macro sits behind a wrapper (``rse_sram_64x256``, ``rse_sram_64x28``).
The macros are single-ported and read in one cycle, and their contents are
undefined after power-up. A tag word holds a valid bit and a 27-bit tag. The
lanes write every tag word invalid after ``rst_n`` and after FLUSH, which takes
64 cycles, and hold their lookups until that walk ends.

The kit has a typical timing view only for these macros, so timing through
them carries a 10% derate, and figures that rest on them are estimates.


Capability format
-----------------

A capability is a 128-bit word plus the tag bit that travels in ``ruser`` and
``wuser``. We decode it as the 128-bit CHERI Concentrate encoding of the
*CHERI Instruction-Set Architecture (Version 9)*, in its section on CHERI
Concentrate compression. Bit ``128i`` to ``128i+127`` of a line is word ``i``,
and its tag is bit ``i`` of ``ruser``.

The words are read as a processor stores them. The section "In-Memory
Representation" of the same document requires NULL to be all zeroes in
memory, so the metadata half ``w[127:64]`` is stored XORed with the encoding
of the NULL capability, ``00001FFFFC018004``, and the address half as it is.
The lane undoes the XOR before it decodes the fields. Of the fields that the
base needs, that inverts IE, bits 2 and 1 of ``T`` and bit 2 of ``B``.

.. list-table:: Fields of word ``w`` as stored in memory
   :header-rows: 1
   :widths: 22 16 22 40

   * - field
     - bits of ``w``
     - stored as
     - use here
   * - address ``a``
     - 63:0
     - ``a``
     - upper bits of the base
   * - ``B``
     - 77:64
     - ``B`` XOR ``0004``
     - base mantissa, and the low half of the exponent when IE = 1
   * - ``T``
     - 89:78
     - ``T`` XOR ``006``
     - only the high half of the exponent when IE = 1
   * - IE
     - 90
     - inverted
     - internal exponent flag
   * - otype
     - 108:91
     - ``otype`` XOR ``3FFFF``
     - not used
   * - flag
     - 109
     - as is
     - not used
   * - reserved
     - 111:110
     - as is
     - not used
   * - permissions
     - 127:112
     - as is
     - not used

The base is rebuilt from the fields after the XOR in four steps.

1. With IE = 0 the exponent ``E`` is 0 and the mantissa ``Bm`` is ``B``. With
   IE = 1, ``E`` is ``{T[2:0], B[2:0]}`` and ``Bm`` is ``{B[13:3], 000}``. An
   exponent above 52 is taken as 52.
2. Take ``a3 = a[E+13:E+11]`` (bits above 63 read as 0), ``B3 = Bm[13:11]`` and
   ``R3 = B3 - 1`` modulo 8.
3. The correction ``cb`` is ``(B3 < R3) - (a3 < R3)``, so it is -1, 0 or +1.
4. ``base = (((a >> (E+14)) + cb) << (E+14)) | (Bm << E)``, kept to 64 bits.

The correction is -1 when the address has moved past an aligned block
boundary above the base, which happens with a pointer into the upper part of
a large object. It is +1 only when ``B3`` is 0 and ``a3`` is 7, that is, when
the pointer has moved below the base across a block boundary.

The examples below use the heap window of the next section. Values are
hexadecimal with leading zeros dropped. Each capability has all permissions
set and the unsealed otype, which is stored as zeroes.

.. list-table:: Decode examples
   :header-rows: 1
   :widths: 22 26 26 26

   * -
     - small heap object
     - large heap object
     - stack object
   * - ``w[127:64]`` in memory
     - ``FFFF00000595B5D4``
     - ``FFFF00000081BE00``
     - ``FFFF00000203800E``
   * - after the XOR
     - ``FFFF1FFFF99435D0``
     - ``FFFF1FFFFC803E04``
     - ``FFFF1FFFFE02000A``
   * - address ``a``
     - ``8A3C7600``
     - ``80180100``
     - ``7FF0FFE0``
   * - IE, ``E``
     - 0, 0
     - 1, 4
     - 1, 2
   * - ``B``, ``T``
     - ``35D0``, ``650``
     - ``3E04``, ``200``
     - ``000A``, ``808``
   * - ``Bm``
     - ``35D0``
     - ``3E00``
     - ``0008``
   * - ``a3``, ``B3``, ``R3``
     - 6, 6, 5
     - 0, 7, 6
     - 7, 0, 7
   * - ``cb``
     - 0
     - -1
     - +1
   * - base
     - ``8A3C75D0``
     - ``8017E000``
     - ``7FF10020``
   * - looked up
     - yes
     - yes
     - no, below the heap base

The first is a 128-byte object with the pointer 48 bytes in. The second is a
16 KiB object that straddles the 256 KiB boundary at ``80180000``, with the
pointer just past it, so the upper bits of the address are one block too high.
The third points 64 bytes below an 8 KiB stack object whose base sits just
above the 64 KiB boundary at ``7FF10000``, so the upper bits of the address
are one block too low.


Heap window and bitmap
----------------------

A word is looked up when its tag is set and its base lies in the heap window,
``heap_base <= base < heap_limit``. Both limits are 48-bit byte addresses
aligned to 16 bytes, so a base with any of bits 63 to 48 set is never looked
up. The offset ``base - heap_base`` (47 bits) selects one bit of the bitmap.
Bit 1 means that the granule of the base is freed, and the capability is
revoked.

.. list-table:: Offset fields
   :header-rows: 1
   :widths: 25 25 50

   * - field
     - offset bits
     - meaning
   * - granule
     - 3:0
     - byte within the 16-byte granule, not used
   * - bit
     - 11:4
     - bit in the 256-bit bitmap line, one per granule of a 4 KiB region
   * - bank
     - 13:12
     - bank of the lane's cache
   * - set
     - 19:14
     - row of the bank's macros
   * - tag
     - 46:20
     - compared with the tag word

A bank line covers 4 KiB of heap, a bank 256 KiB and a lane's cache 1 MiB.
Neighbouring 4 KiB regions fall in different banks, so the pointers of one
object spread over the banks.

A fill reads the 64-byte bitmap line at line address ``bitmap_base +
offset[46:13]``. It holds the bitmap of 8 KiB of heap, and offset bit 12
selects the half that is used (0 selects bits 255 to 0). Only that half is
written into the bank.

For example, take a heap window from ``0000_8000_0000`` to ``0001_0000_0000``
with the bitmap at byte address ``0000_0400_0000`` (line address
``10_0000``). The small heap object above has its base at ``8A3C75D0``, so its
offset is ``0A3C75D0``. That gives bit 93, bank 3, set 49 and tag ``A3``. On
a miss, the lane fetches bitmap line ``10_51E3`` (byte address
``0000_0414_78C0``) and uses its upper half.


Reservation table and read trackers
-----------------------------------

Each line is in the engine at most once. A re-read of a line is queued only
after its earlier copy has been discarded or its lane has reported it, so two
copies of one line are never in flight together.

A read tracker covers a line from the cycle after its AR is loaded into the
AR output register until its beat is accepted. A table entry covers it from
allocation, in the cycle after the port input register, until one of these:

* the lane reports the line unchanged or in error (released),
* the table grants its write-back the output register (committed, moves to the
  pending-write list),
* a snoop drops its write-back, or its beat is discarded, and the line waits
  for a single-line re-read.

A line that already has an entry keeps it while it waits and while its
re-read is in flight, and the entry then covers the re-read.

An entry holds the line address, the lane, the port, its state, the line's
drop count and a snooped flag. Only the snoop compare searches the table.
Everything else finds an entry by its number, which travels with the line.

A snoop of a line that waits for its re-read answers hit = 0, even while the
line keeps its entry, because the engine holds no data of it. The re-read
reaches the home after that snoop was accepted and is therefore served after
the store (directory property 3 in :doc:`integration`).


Credits and the R and B channels
--------------------------------

Flow control across the spine uses credits, so the stations have no ready
signal. The top holds one credit for each line slot of a lane, and a lane
holds one credit for each of its write-back queue slots. Both pools are sized
from ``DECODERS`` by the functions ``lane_slots`` and ``wb_slots`` of
``rse_pkg``. ``DECODERS`` is a constant of ``rse_pkg`` (2, or the value of the
define ``RSE_DECODERS`` where a testbench sets one), the lanes take it as
their parameter's default, and the top instantiates them without an
override. Each
pool holds the lines that arrive in its credit round trip of about 12 cycles
at the lane's rate of ``DECODERS``/4 lines per cycle, so credits do not limit
the rate while every lookup hits.

.. list-table:: Credit pools by decoders per lane
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``DECODERS``
     - line credits per lane
     - write-back credits per lane
     - write-back queue slots per port
   * - 2
     - 6
     - 3
     - 6
   * - 3
     - 9
     - 5
     - 10
   * - 4
     - 12
     - 6
     - 12

A write-back credit is spent when the lane's result register loads a changed
line and can be spent again five cycles later in a north lane and six in a
south lane. The queue returns it from its own register in the line's grant
cycle, and the wire to a south lane has no station, which keeps that lane's
round trip at six cycles. At one line every two cycles a lane thus needs
three credits, and at one line per cycle (four decoders) six.

When credits are short, a lane hands them out in rotation so that no changed
line waits behind younger ones for long. The line slots take them in turn from
the slot after the last one served, and the miss queue likewise from the entry
after the last one chosen. Slots and parked lines alternate whenever both have
a changed line waiting. Unchanged lines need no credit and leave first. While
the lane holds the locked line, in a slot or parked, no other line takes a
credit, so the locked line finds one free when it finishes. Once resolved,
the locked line leaves ahead of every other line.

``RREADY`` and ``BREADY`` are high at all times outside reset. A fill or a B
response must never wait behind a sweep beat that only it can free, and
this holds only if the engine never stalls either channel. A sweep beat that
finds no free table entry, or no lane of its pair with a credit, is accepted
and discarded, and its line is marked in its tracker for a single-line
re-read. A fill beat needs neither, because its lane reserved a fill buffer
slot when it sent the request. A lane accepts a beat in every cycle.

A page tracker reads the lines that it discarded for want of an entry or a
credit again itself, as single-line reads on its own ID, once the last beat
of its burst is in. It sends them in ascending line order with at
most four in flight, so the home returns them lowest line first and the
lowest bit of the tracker's flight mask names each beat's line. A line
discarded again below the last one sent waits until none is in flight. Such
a beat is taken like a page beat: it allocates a table entry and takes a lane
credit, or it is discarded and its line read once more. The tracker covers
each line from the cycle after its AR is loaded until its beat, so a snoop in
between marks the line and its beat is then a drop. The tracker takes no new
page until all of its lines are in. Its re-reads wait while the port's
write-back queue backs up and while a lock waits for its read.

For example, a tracker that discarded lines 5, 9 and 12 of its page sends
three reads on its ID in that order once its 64th beat is in. If line 9 is
discarded again, it is sent after line 12's beat has arrived.

A line discarded because a snoop marked it is a drop and goes through the
table. It waits in its tracker's retry mask until the port's allocator
converts it into a table entry, in a cycle without a page beat and at most
one line every other cycle, and the entry covers its single-line re-read
until the line has been through a lane. The table offers one re-read AR every
other cycle to the two ports in turn, and picks the next one while the offer
waits. Each takes the highest-numbered tracker of 0 to 6 that follows no page
and has room in its queue of four, so a port can have up to 12 of them
outstanding on trackers 4 to 6 and more on idle page trackers.

A port sends no new page burst while one of its table entries waits for its
re-read AR, while its write-back queue backs up, or while a lock drains.


Snoops and the commit rule
--------------------------

The directory sends the line address of every store before the home performs
it. The table compares each snoop address with all entries, trackers and
pending writes in one cycle and answers from the state in that cycle,
including an allocation or a grant made in the same cycle.

.. list-table:: Snoop outcome by the state of the line in the compare cycle
   :header-rows: 1
   :widths: 40 12 12 36

   * - state of the line
     - hit
     - wb
     - action
   * - in a tracker, beat up to its R handshake
     - 1
     - 0
     - mark the line, discard its beat, re-read it, count one drop
   * - beat in the port input register or the allocation stage
     - 1
     - 0
     - the new entry starts with the snooped flag set. A changed line is
       dropped and re-read with its drop counted, an unchanged line is
       released.
   * - entry in the lane
     - 1
     - 0
     - set the snooped flag. If the lane reports the line changed, drop the
       write-back, re-read and count one drop. If unchanged, release it. A
       result arriving in the compare cycle sees the flag.
   * - entry queued and not granted in this cycle
     - 1
     - 0
     - drop the write-back, re-read, count one drop
   * - grant in this cycle
     - 1
     - 1
     - commit goes ahead
   * - pending write, including one whose B is in the B input register
     - 1
     - 1
     - that B's ``snp_done`` leaves with this response
   * - waiting for its re-read, or not in the engine
     - 0
     - 0
     - none

A snoop accepted before the R handshake, while the beat is on its way, still
marks the line, and the beat is discarded when it arrives. The same holds for
a single-line re-read, whose entry the compare finds.

A write-back commits in the cycle that the table grants it the AW and W
output register. The queue head requests the register one cycle ahead, and
the grant needs the register to be free or freeing in that cycle, the entry
not dropped, and a slot of the port's pending-write list that is free at the
start of the cycle. An entry or slot freed in a cycle is not reused in the
same cycle. AXI never lets a raised ``AWVALID`` fall, so nothing after the
grant can recall the write. That is why the commit is the grant and not the
AW handshake. A snoop compared
in the request cycle drops the line, and the grant does not happen.

On a response with ``snp_rsp_wb`` the directory holds the store until the
``snp_done`` message for that line, so the engine's write is ordered ahead of
the store.

An unchanged line that was snooped in the lane is not re-read. The engine
wrote nothing, so the store stands. This is safe because a store made during a
sweep never writes a capability into freed heap, which the integration notes
require of the processor.


Pending writes and snp_done
---------------------------

A committed write-back holds a slot of its port's pending-write list from the
grant until its B response arrives and its ``snp_done`` message has left. The
slot number is the write's AWID. ``snp_done`` carries the line address and
leaves through the same number of registers as a snoop response, so it never
precedes the response with ``snp_rsp_wb`` for the same write. The two can
leave in the same cycle.

Every committed write-back gets exactly one ``snp_done``, whether or not a
snoop hit it. At most one message leaves per cycle. A message that cannot
leave in the cycle of its B waits, and its slot keeps answering
``snp_rsp_wb`` until the message has left. Each port sends its messages in the
order of its B handshakes, and when both ports have a message they take turns.
A message can therefore wait behind at most the 15 other slots of its port,
with a message of the other port between each two of them, and
``snp_done_valid`` is asserted at the pins at most 34 cycles after the B
handshake at the pins. For example, a B whose port has no message waiting
and whose other port is idle gives ``snp_done_valid`` 3 cycles after the
handshake.


Drops and the locked read
-------------------------

A drop is a discarded beat of a snoop-marked line or a dropped write-back.
Each re-read carries the line's drop count. A beat discarded for want of an
entry or a credit is re-read too, but that is not a drop.

A line whose drop count reaches three is read locked. From the cycle after
the lock is chosen, no other sweep beat of the locked line's port may take the
last line credit of its lane pair. Such a beat is discarded and re-read
instead. ``snp_ready`` falls two cycles after the port is first seen holding a
line credit, which is then kept for the locked beat, so the locked beat is
always accepted and the wait for a credit comes before the stall. The single-line AR is loaded in the first
cycle after one in which ``snp_ready`` was low, so the snoop input register is
empty and every snoop accepted before has been compared. It takes tracker 7
of its port, which no other read uses, so it never waits for another read's
beat, and the tracker starts with that AR. While the lock drains, page bursts and other re-reads wait, and
fills still go ahead. A page tracker's own re-reads wait from the cycle after
the lock is chosen until the locked AR has been loaded, because the locked
read is the first single-line read after ``snp_ready`` falls. ``snp_ready`` stays low until the locked line is
granted or released and rises in the next cycle, so no snoop can take the
line away again. A snoop presented in the grant cycle is accepted one cycle
later and answers wb = 1. Only one locked read is outstanding at a time, and
other lines that reach three drops wait for it.

The locked beat reaches its lane with ``in_locked`` set, and the lane keeps which slot, and
later which miss queue entry, holds the line. While it has lookups to resolve,
free fill buffer slots go only to its misses and its re-decode goes ahead of
those of other lines. Its misses wait for a slot that holds its beat rather
than bounce, and among the fills that it does not wait on, one that many
lines have joined is answered after the slots that free sooner. A returning fill answers its capabilities before those
of other lines, and once resolved it takes the result port ahead of them. It takes
the next write-back credit ahead of every other changed line. In the write-back
queue it does not join the arrival order but waits in a register of its own,
which goes ahead of every queued line, so only the line already in the request
register is granted before it. Counted from the cycle the locked line finishes
in its lane, the lines granted ahead of it are the other lane's lines queued
before its own lane's oldest one (at most that lane's write-back credits), that
oldest line, the lines granted while the returned credit travels, and the line
in the request register. These stay below the 16 slots of the pending-write
list at every allowed ``DECODERS``, so a full list costs the locked line at
most one B response. The bound on the stall
that the lock causes is given in :doc:`integration`.


Errors
------

A sweep beat with an error response goes to its lane with ``in_error``. The
lane looks up nothing in it and releases it with ``out_error``, so the line is
never written back and its tags stay as they were. A fill with an error
response writes nothing into the bank, and every capability waiting on it
stays unresolved, so its line is released with ``out_error`` too. A later
lookup of that bitmap line misses and fills again. A B error is counted, and
the write is not retried.

Each kind of error is counted, sets its status bit and keeps its first failing
address, and ``irq`` reports it when enabled. The outcome of each response
code on each channel is listed in :doc:`interface`. An error never stops the
sweep, which completes with its error bits set.


Completion
----------

A sweep is complete when every page has been read, no tracker is busy, no
re-read is waiting, the table, queues and pending-write lists are empty and
every lane reports ``idle``. STATUS.DONE is then set and BUSY clears.
A sweep with PAGE_COUNT = 0 completes at once.

The tag walk after ``rst_n`` is not a FLUSH and does not set BUSY, so a START
right after reset is taken, and the lanes hold its lookups until their walk
ends.


Occupancy budget
----------------

The 32 table entries bound the lines in flight. By Little's law the entries in
use are the rate times the lifetime, summed over the kinds of line. The rate
figure of the engine comes from the sustained workload below, and the
testbench's workload run uses exactly these figures.

.. list-table:: Sustained workload
   :name: sustained-workload
   :header-rows: 1
   :widths: 60 40

   * - parameter
     - value
   * - caches
     - warm, every lane's cache loaded before the measurement
   * - pointers
     - half the pages clustered (every base of a line in one 4 KiB region),
       half scattered over the regions that the lanes hold
   * - lookups per line
     - 2 on average, each word a tagged heap capability with probability 1/2
   * - lookups that miss
     - 0.5%
   * - lines changed
     - 25%
   * - read latency, AR handshake to first R beat
     - 40 cycles
   * - B latency, later of AW and W handshake to B
     - 30 cycles
   * - fill latency, AR handshake to R beat
     - 60 cycles
   * - snoops
     - none
   * - AR, AW and W ready
     - always

Fill beats share the R channels with the sweep, so each fill costs one line of
rate. At 0.5% of two lookups, about 1% of lines park, which caps the rate at
1.98 lines per cycle. At 3% of lookups the fills alone would cap it at 1.89,
below the target of 1.95.

An entry lives about 11 cycles for an unchanged line that hits everywhere.
From a south lane the result is back at the spine 9 cycles after allocation,
and the release and a short wait for a decoder make up the rest. A changed
line waits one more cycle for its grant and then leaves the table. A parked
line adds the 60-cycle fill latency and about 6 cycles for the request and the
fill to cross the spine. A pending-write slot lives about 32 cycles, from the
grant through the 30-cycle B latency to the B input register.

.. list-table:: Table occupancy at 2 lines per cycle
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - line
     - share
     - lines per cycle
     - lifetime (cycles)
     - entries
     - entries if held until B
   * - unchanged, all hits
     - 74%
     - 1.49
     - 11
     - 16.3
     - 16.3
   * - changed, all hits
     - 25%
     - 0.50
     - 12
     - 5.9
     - 21.8
   * - parked
     - 1%
     - 0.02
     - 77
     - 1.5
     - 1.5
   * - total
     - 100%
     - 2.00
     -
     - 23.8
     - 39.7

On average 24 of the 32 entries are in use, which leaves eight for bursts of
misses. Had a changed line held its entry until its B response, the table
would need 40 entries.

A burst of misses costs more than its entries when a lane has more distinct
missed bitmap lines than its four fill buffer slots. The lane then stops
taking lines until its first fill returns, and for about one fill latency the
beats of its port find no credit and are discarded, while the parked lines
hold about 12 entries and the table runs short for both ports. Each page
tracker reads its discarded lines again as soon as its burst is in, but the
home returns those reads behind the bursts already queued, so the tracker
stays busy for up to two more bursts. The fourth page tracker lets the port
start its next page meanwhile, and the R channel stays full of page beats.
For example, 12 consecutive lines of port 0 with one lookup each into a
region that no lane holds cause about 20 re-reads, and the testbench's burst
case measures 1.99 lines per cycle after the dip.

At a quarter of a line per port and cycle, a port uses 8 of its 16
pending-write slots. A page burst holds its tracker
for about 105 cycles and a port starts one every 64 cycles, so a port uses
about two of the four trackers that can follow a page. The other two keep
pages going while trackers wait for their re-reads after a burst of misses.

With every line changed the pending-write lists set the rate. Two ports with
16 slots each commit at most one line per cycle in all, and the
table then fills up behind the queues. The all-changed run reports this rate
and the table's peak and has no rate bound.


Clocks
------

``clk`` is the main clock at 937 ps. The AXI4-Lite clock ``lite_clk`` is
made inside the top by a clock gate (``u_lite_gate``, a wrapper around the
kit's ``ICGx1_ASAP7_75t_R``) on ``clk``, enabled by the input ``lite_clken``.
The chip's clock controller drives ``lite_clken`` high in every second cycle,
and ``lite_clk`` rises on the ``clk`` edge that ends each such cycle. The
AXI4-Lite port's phase thus enters at the boundary and its flops sit in
``clk``'s tree.

The constraints define ``lite_clk`` on the gate's output as a generated clock
of ``clk`` with edges 1, 2 and 5, a period of 1,874 ps and a high phase of one
``clk`` high phase. Every path between the two clocks is synchronous, so the
design has no synchronizer. A command written on ``lite_clk`` is taken on
``clk`` only in the first ``clk`` cycle after the ``lite_clk`` edge, so it
acts exactly once.

In shift mode ``test_mode`` opens every clock gate, ``lite_clk`` included, so
every flop sees the shift clock.


Resets
------

``rst_n`` resets the main domain and ``lite_rst_n`` the AXI4-Lite domain. Both
are active low and synchronous to their clocks. Every flop has a synchronous
reset or none, because the kit's scan flops have no asynchronous reset. The top
registers ``rst_n`` once and each lane registers it again. ``lite_rst_n`` is
registered once on ``lite_clk``. No port accepts a transfer while the logic
behind it is in reset.

``rst_n`` is also the reset of both fabric ports and the snoop link, as AXI
requires of a master and its slave. The configuration of a sweep is copied
into the main domain at START, and status, counters and completion live
there, so either reset can be applied alone.

.. list-table:: A reset applied alone in mid-traffic
   :header-rows: 1
   :widths: 16 28 28 28

   * - reset
     - clears
     - keeps working
     - first access after it
   * - ``rst_n``
     - The running sweep, trackers, table, queues, pending writes, lanes and
       their caches, status, counters, first-failing addresses and ``irq``.
       Every fabric VALID, ``RREADY``, ``BREADY``, ``snp_ready``,
       ``snp_rsp_valid`` and ``snp_done_valid`` is low during the reset.
     - The AXI4-Lite port and the configuration registers. Main-domain
       registers read their reset values, and START, FLUSH and STATUS clears
       have no effect.
     - A snoop presented in the first cycle after is held by ``snp_ready``,
       which rises within two cycles, and is then answered with hit = 0. A
       START written in the first ``lite_clk`` cycle after is taken, and the
       sweep's lookups wait for the lanes' tag walk.
   * - ``lite_rst_n``
     - The AXI4-Lite interface, including any transfer in progress, and the
       configuration registers with CTRL.IRQ_EN, so ``irq`` falls.
     - The running sweep with its own copy of the configuration, status,
       counters and completion.
     - The AXI4-Lite READY outputs stay low in the first ``lite_clk`` cycle
       after and rise in the second. A STATUS read presented then is held
       until accepted and returns BUSY = 1 while the sweep runs. The sweep
       finishes with correct counts, and DONE can be polled.


Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` at 937 ps, ``lite_clk`` at 1,874 ps
   * - ``shift``
     - 1
     - 1
     - every clock at 10 ns, every clock gate open

Every flop is on a scan chain. Each lane has 16 chains (``LANE_CHAINS``),
stitched by location inside the lane, and the spine has 24 of its own
(``TOP_CHAINS``), 88 in all. No chain is longer than 1,000 flops, so a full
shift takes at most 10 us. The order of the chains on the scan ports is given
in :doc:`interface`.


Size
----

The locked limits plan 58,000 cells for a lane and 96,000 for the top, as
placed, which makes 328,000 for the whole block. The first estimate was 20,000
and 18,000. The first synthesis at ``DECODERS`` = 2, the floor of its range,
came out well above it, and the plan was corrected to the measured sizes.
The line slots and write-back credits grow with the decoders, so a lane
synthesizes to about 39,300 cells at three decoders and 44,300 at four,
against 28,900 at two, and ``DECODERS`` stays at 2.

.. list-table:: Size by level, in standard cells without macros, fill, decap and tap cells
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - level
     - planned
     - synthesized
     - placed
     - placed share of plan
   * - lane (rse_lane-15)
     - 58,000
     - 28,895
     - 36,105
     - 62%
   * - top (rse_top-19)
     - 96,000
     - 48,083
     - 65,467
     - 68%
   * - whole block, top and four lanes
     - 328,000
     - 163,663
     - 209,887
     - 64%

The layout adds buffers to the synthesized logic. The split below counts the
cells of the final DEF of each run by the name prefixes that the flow gives
the cells it inserts (``rebuffer``, ``load_slew`` and ``max_length`` for
repair, ``input`` and ``output``, ``hold``, ``clkbuf`` and ``clkload``).
Fill, decap and tap cells and the macros are left out. For the release
layouts we counted the final DEFs again by this rule with a one-off command,
which is not kept in the repository, and its totals equal the placed counts
that sign-off reports.

.. list-table:: Placed cells by kind
   :header-rows: 1
   :widths: 50 25 25

   * - kind
     - lane (rse_lane-15)
     - top (rse_top-19)
   * - logic from synthesis, some of it remapped in the flow
     - 28,759
     - 48,135
   * - repair buffers
     - 4,670
     - 10,665
   * - port buffers
     - 1,281
     - 1,865
   * - hold buffers
     - 894
     - 3,527
   * - clock tree
     - 501
     - 1,275
   * - total
     - 36,105
     - 65,467

The production synthesis is flat, and only registers keep the names of their
units. To see where the cells go, ``make unit-sizes`` synthesizes each level
again with every unit kept as a level of hierarchy, with the same libraries,
dont-use list and constraints, and counts cells and registers by instance. It
does so in two ways. In the joint build, logic is optimised across the units
as in the flat synthesis and then grouped back into them, and logic that the
optimiser merged across a border is counted in the level itself (rest). In the
build apart, each unit is synthesized on its own, so its count is what the
unit costs alone. The figures below come from ``make unit-sizes`` on the RTL
as frozen at b93b4f9, with the lane's slow timing view of rse_lane-12 in the
top's synthesis. Registers are those of the joint build, which has exactly
the registers of the flat synthesis. Macros are not counted, and a lane's
nine sit in its banks (two each) and its result unit (the park macro).

.. list-table:: Lane units
   :header-rows: 1
   :widths: 22 26 16 18 18

   * - unit
     - instances
     - registers
     - cells, joint
     - cells, apart
   * - line slots
     - ``u_line_table``
     - 3,450
     - 4,439
     - 8,611
   * - decode feed
     - ``u_feed``
     - 50
     - 164
     - 1,212
   * - decoders
     - ``g_decoder[0..1]``
     - 364
     - 4,073
     - 3,414
   * - bank logic
     - ``g_bank[0..3]``
     - 1,572
     - 6,809
     - 8,212
   * - fill buffer
     - ``u_fill_buffer``
     - 360
     - 2,268
     - 4,409
   * - miss queue
     - ``u_miss_queue``
     - 1,008
     - 2,207
     - 2,813
   * - result
     - ``u_result``
     - 567
     - 3,558
     - 4,197
   * - rest: input register, configuration, tag walk, lookup routing to the
       banks, event counts
     - ``rse_lane``
     - 694
     - 5,356
     - 1,519
   * - sum
     -
     - 8,065
     - 28,874
     - 34,387

.. list-table:: Spine units
   :header-rows: 1
   :widths: 22 26 16 18 18

   * - unit
     - instances
     - registers
     - cells, joint
     - cells, apart
   * - registers
     - ``u_regs``
     - 980
     - 3,636
     - 4,051
   * - page streamer
     - ``u_streamer``
     - 275
     - 1,097
     - 1,263
   * - port input registers
     - ``g_port[*].u_port_in``
     - 1,056
     - 1,074
     - 2,130
   * - read trackers
     - ``g_port[*].u_trackers``
     - 1,260
     - 4,887
     - 7,524
   * - read steering
     - ``g_port[*].u_steering``
     - 1,072
     - 1,143
     - 2,413
   * - fill arbiters and their holding registers
     - ``g_port[*].u_fill_arbiter``, ``g_port[*].g_fill[*]``
     - 980
     - 1,479
     - 1,892
   * - write-back queues
     - ``g_port[*].u_wb_queue``
     - 7,480
     - 12,087
     - 11,195
   * - pending-write lists
     - ``g_port[*].u_pending``
     - 1,534
     - 2,119
     - 5,430
   * - south stations, down, up and fill
     - ``g_port[*].u_down_station``, ``u_up_station``, ``u_fill_station``
     - 2,192
     - 2,211
     - 4,406
   * - reservation table
     - ``u_table``
     - 1,635
     - 6,043
     - 11,083
   * - snoop unit
     - ``u_snoop``
     - 138
     - 2,489
     - 254
   * - completion and counters
     - ``u_completion``
     - 165
     - 762
     - 524
   * - rest: registered resets, ``RREADY`` and ``BREADY``, south lane
       events, error lookup, scan gating, AXI4-Lite clock gate
     - ``rse_top``
     - 25
     - 9,210
     - 230
   * - sum
     -
     - 18,792
     - 48,237
     - 52,395

The joint build of the top gives 48,237 cells, the count of the flat synthesis
of rse_top-17, with the same area. For the lane it gives 28,874, 21 fewer than
the flat synthesis of rse_lane-12 (28,895), because the size run cannot find
the macros' clock pins behind the kept SRAM wrappers and times the macro paths
without their early clock. Built apart, the units add up to 34,387 cells in a
lane, 19% more than flat, and 52,395 in the top, 9% more. The difference is
what optimisation across unit borders saves. Built alone, a unit cannot share
logic with its neighbours or absorb the inverter that each of its registered
outputs needs, since the kit's flops have an inverted output only. The south
stations show this best: they are 2,192 flops and 19 other cells in the joint
build, and need 4,406 cells apart.

Which unit receives logic that the optimiser merged across a border is its own
choice, so single units can differ a lot between the two builds. The snoop
unit gets 2,489 cells jointly but needs only 254 alone, and the top's rest
holds 9,210 cells jointly against 230 of its own logic. The column apart is
therefore the better guide to what a unit costs, and the joint column to how
the flat netlist divides.

Registers make up 28% of a lane's synthesized cells and 39% of the top's. The
largest items are the storage that the plan asks for: six 512-bit line slots
in each lane (3,450 registers with their tags and state) and the two
write-back queues (7,480).


Floorplan and clocking
----------------------

The die is a rectangle about 1.2 times as tall as wide, with a lane at each
corner and the spine between the west and east pairs.

.. list-table:: Lane placement
   :header-rows: 1
   :widths: 20 30 20 30

   * - instance
     - corner
     - orientation
     - pins facing
   * - ``u_lane0``
     - north-west
     - R0
     - east, the spine
   * - ``u_lane1``
     - south-west
     - R0
     - east, the spine
   * - ``u_lane2``
     - north-east
     - MY
     - west, the spine
   * - ``u_lane3``
     - south-east
     - MY
     - west, the spine

All lane pins sit on the east edge of the lane's abstract, and the east pair
uses the same abstract mirrored about the vertical axis, so one set of
budgets holds in both orientations. Each lane is within 2 um of the die edges,
and the channel between the north and south lane of a side is at most 10 um.
The channels are kept for wires. A soft placement blockage keeps the global
placer's logic out of them, and only buffers that the repairs legalize there
remain, because registers placed there pulled the clock tree out along the
channels and made every arrival about 90 ps later (rse_top-42 against
rse_top-43). The macros keep R0 or MY, since turning them would put their M4 pins across
the track direction.

Inside a lane the data macros stand in columns with their pin edges facing a
bank-logic channel, each tag macro next to its data macro's pins. The park
macro sits beside the miss queue, and the decoders, line slots and result
logic sit along the spine-facing edge. In the spine, the port registers and
write-back queues sit at the north end, and the table and snoop unit at the
middle with the channels.

The outline follows from the placed size at 52% utilization, which
:doc:`budgets` derives from the frozen netlist. The layouts up to rse_lane-12
and rse_top-17 were made on a slightly larger outline (lane 110.430 x
181.980 um, die 312.876 x 375.570 um). The release layouts rse_lane-15 and
rse_top-19 are built on the outline below, which the flow puts on whole sites
and rows as a die of 308.232 x 370.170 um.

.. list-table:: Outline derivation
   :header-rows: 1
   :widths: 60 40

   * - item
     - value
   * - macros per lane (5 of 33.25 x 46.80 um, 4 of 14.63 x 6.00 um)
     - 8,132 um2
   * - placed cells and taps per lane (rse_lane-11)
     - 5,677 um2
   * - lane core, 5,677 / 0.52 + 8,132 um2
     - about 19,050 um2
   * - lane at a height of 1.2 times its width plus 49.38 um, on the site
       and row grids
     - 108.108 x 179.280 um
   * - die height, 1.0 + 179.280 + 9.64 + 179.280 + 1.0 um
     - 370.200 um
   * - die width, 1.0 + 108.108 + 90 + 108.108 + 1.0 um
     - 308.216 um (1.201)

The spine's width is set by its vertical buses. About 3,900 wires reach its
north end (two 525-bit read distributions, about 2,100 bits of write-back from
four lanes, fills and control), against about 5,300 vertical tracks in 90 um
(2,500 on M3, 1,875 on M5 and 937 free M7 tracks). The bus plan counts the
tracks and may run buses on M7 over the lanes' inner edges.

.. list-table:: Pins per edge
   :header-rows: 1
   :widths: 15 45 40

   * - edge
     - signals
     - pins
   * - north
     - ``f0_`` (west half) and ``f1_`` (east half), 1,167 each. ``lite_``,
       ``lite_clken`` and ``lite_rst_n`` at the centre, 108.
     - 2,442
   * - west
     - ``snp_``, at the channel between lanes 0 and 1
     - 90
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out`` and ``irq``, at the centre
     - 181

The lanes route M1 to M5, so over a lane the top can only reach the north
edge on M7, with one pin to each pair of free M7 tracks (every 0.192 um),
about 560 pins a lane. The edge is not what limits them. Every wire from a pin
over a north lane turns onto M6 and crosses the lane's inner edge to reach the
port registers, and M6 gives about 14 tracks a micron there. When a port's
R, AR, AW and B pins (649) were planned over its lane, 568 of them fitted
there, their crossings filled the north 40 um of the edge, and global routing
overflowed (rse_top-36). Each port therefore puts only 299 pins over its
lane (``rdata[511:341]``, ``rid``, ``rresp``, ``ruser``, AR, AW and B) and 868
over its half of the spine (the handshakes, ``rdata[340:0]`` and the W
channel), on M3, M5 and M7 in the ratio 2:2:1. The floorplan check script
reports the count per layer and edge.

The top routes M1 to M7. Every third M7 track across the whole outline is
reserved for the chip's own routes, so the top places no shape on one, power
included, and a check script reads the routed DEF to prove it. M8 and M9 carry
the top's power mesh, which reaches each lane's M5 straps through stacked
vias. The supply enters at VDD and VSS bumps, each rail on a 50 um grid. The
static IR drop limit of 2.5% per rail is shared out as 0.8% inside a lane and
1.7% in the top, with the macros drawing 3.5 mW (64x256) and 0.6 mW (64x28).

The mesh is built for the lanes, which draw about 82 mA each of the block's 354 mA (rse_lane-15 and rse_top-19 sign-off). M9 wires
may be at most 2 um wide, so M9 carries 1.8 um straps with the two rails alternating every
3.125 um. The bumps of a rail stand 50 um apart both ways, the ground grid offset half a pitch
from the supply grid, and each bump's 16 um pad covers two or three straps of its rail. Horizontal M8 bars, 1 um wide and 5.4 um apart for each rail, run from die edge to die
edge, so they cross every M5 strap of the spine and of the lanes, and each crossing gets a via
stack down to M5. Sign-off's analysis puts a lane's whole current on one node near its centre,
where this mesh reads 2.86% on VDD (rse_top-19), so the top's share is also checked with each lane's
current spread along its straps (``make top-drop``). That gives 1.60% on VDD, worst on lane 2's
outer strap near the north-east corner, and with the lane's own 0.56% the two levels add to
2.16% (runs rse_lane-15, rse_top-19 and flat-05).
Near the north edge the fabric ports' wires cross the north lanes' inner straps on M6, which
the stacks' jogs also use. There, in the north 40 um and within 16.2 um of the spine, a lane
strap gets one stack at each bar's middle in place of one on every second M6 row. Leaving
those straps without stacks (rse_top-22 to rse_top-26) cut the M6 overflow but raised the
check to 3.02% on VDD, because the straps then carried their current up to 40 um. With one
stack per bar the check read 1.42% on VDD (rse_top-28). The innermost strap of each rail,
within 5.4 um of the spine, takes no stacks in the north 15 um, where every crossing wire
passes it, and is fed from the bars below. The check then reads 1.50% on VDD and 0.96% on
VSS, and with the lane's own 0.52% and 0.51% the levels add to 2.02% and 1.47% (runs
rse_lane-20 and rse_top-43). On the current layouts the check reads 1.54% on VDD and 0.98% on
VSS, and with the lane's own 0.66% the levels add to 2.20% and 1.64% (runs rse_lane-23 and
rse_top-48).

The clock enters at the south edge on the spine's centre line. The top's tree
runs up the spine and balances the lanes' clock pins against the lanes' own
insertion delay, taken from their timing views.

Inside a lane, the macros' clock pins are fed from a branch planned about
60 ps earlier than the flops' leaves. Every macro input needs 50 ps of hold
at every corner. With the capture clock early, the hold requirement at a macro
input falls to about 50 + 8 - 60 = -2 ps, so the flop's own clock-to-output
covers it, and the 1,464 macro inputs of a lane need no hold buffers. The
early branch costs 60 ps of setup on paths into the macros and gives 60 ps to
paths out of them, whose clock-to-output (about 240 ps with derate) is the
longer side. Hold on paths out of the macros loses the same 60 ps, which that
clock-to-output covers. Cell counts are taken as placed, hold buffers
included.


Protocol models
---------------

The table, the trackers, the write-back queue, the commit grant and the
directory contract form a replay protocol, so two Murphi models check them at
the smallest size at which requests collide. :doc:`protocol_models` gives
their contents, sizes, run times and what they leave out.

The message model has one port, two lines of one page, one tracker, two table
entries, two pending-write slots and one fill slot, with AW and W accepted
separately under back-pressure, R in order per ID and B in any order. The
directory presents up to two stores, one per line, and the responses and
``snp_done`` return to it on one ordered path. The cycle model has one rule
per clock cycle of the port logic and every register on the path, with a lane
that takes any number of cycles and a B latency of 0 to 3 cycles. Both check
that no store is overwritten by stale engine data, that no message arrives in
a state that does not expect it, that every line ends clean or reported, that
a line has one live copy, that a locked read is never dropped, and that the
sweep can always complete with every store performed. Both pass with the
rules of this specification.

Each rule was then removed in turn, and each removal gives a counterexample.
The bench run in the last column repeats it on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - rule removed
     - failure found
     - bench run
   * - directory property 1
     - a write-back lands over a store performed before the response
     - ``commit_race``
   * - ``snp_done``, the store released at the next engine write
     - the store waits for a write already performed
     - ``hot_line``
   * - ``snp_done``, the store performed at once if no write is held
     - a committed write lands over the store
     - ``hot_line``
   * - ``snp_done`` at the response's pipeline depth
     - the message overtakes its wb = 1 response, and the store waits forever
     - ``hot_line``
   * - directory property 3
     - a re-read after a missed snoop sweeps the old data (S1)
     - ``snoop_tracker``
   * - directory property 4
     - the locked read and a held store wait for each other (S3)
     - ``hot_line``
   * - the lock drains the snoops before its AR
     - a snoop marks the locked read and its beat is discarded (S4)
     - ``snoop_tracker``, ``hot_line``
   * - tracker discards count as drops
     - the line is re-read without end (S4)
     - ``snoop_tracker``
   * - the compare sees a beat in the port input register
     - a write-back lands over the store
     - ``snoop_tracker``
   * - the compare sees an allocation in its cycle
     - a write-back lands over the store
     - ``snoop_tracker``
   * - a lane result in the compare cycle sees the snooped flag
     - a write-back lands over the store
     - ``commit_race``
   * - a compare in the grant cycle answers wb = 1
     - a line is both pending and waiting for its re-read
     - ``commit_race``

The models settled these rules, which the sections above state: when a
tracker becomes visible, that a waiting line answers hit = 0, when a drop is
counted, the lock's drain and its end, the snoop in a locked line's grant
cycle, the grant's use of slots freed in the same cycle, and the ``snp_done``
sent after a B error.


Changes after the first review
------------------------------

The design departs from the reviewed plan in five places.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - change
     - reason
   * - ``fill_id`` is 2 bits
     - A fill's ARID already carries the fill flag and the lane within the
       pair, which leaves two bits for the fill buffer slot.
   * - ``out_error`` added to the lane
     - The top must tell an error release from a clean one to count it and
       report it, and the plan's lane port had no pin for it.
   * - ``snp_done`` added to the snoop port
     - After ``snp_rsp_wb`` for a write whose B had already returned, the
       directory had no event to release the store on (second review, S2).
   * - pending-write lists
     - A changed line leaves the table at commit instead of at its B
       response, which takes the B latency out of the occupancy budget.
   * - macro clock branch early
     - The plan set it about 60 ps late, which raises the hold requirement
       at the macro inputs to about 118 ps instead of removing it (second
       review, S5).

The review findings and how each is covered are in :doc:`design_review`.
