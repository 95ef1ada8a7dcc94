Interface
=========

Geirrod-DDU takes string fields from the RPC parser, returns a 21-bit handle for each key and sends the handles to the DMA engine as pointer patches, in the order in which the fields arrived. A key that is new is given space in an arena in memory, its bytes are written there over AXI4, and it is inserted into one of four hash banks. This chapter gives everything that can be seen at the ports of ``ddu_top`` and in its registers. The bank partition ``ddu_bank`` is described in the specification (chapter Bank partition), since only ``ddu_top`` instantiates it.

Four revisions of the block exist. Revision 1 is built by releases 1.0 and 1.1. Revision 2 is built by release 1.2, as a change to the routed layout of release 1.1, and differs from revision 1 only in two registers: ``ALLOC_PTR`` can be written while the block is idle (Loading the allocation pointer), and ``ID`` reads 0x4444_5502. Revision 3 differs from revision 2 only in the first cycles of a table clear, from its start until the banks report it, in which ``STATUS`` shows the clear and neither a write of ``ALLOC_PTR`` nor a BIST start is taken (First cycles of a clear), and in ``ID``, which reads 0x4444_5503. Revision 4 is built by release 1.4, laid out anew from its RTL, and differs from revision 3 only in ``m_axi_awvalid`` and ``m_axi_wvalid``, which go to 0 as soon as ``rst_n`` falls (Clocks and resets), and in ``ID``, which reads 0x4444_5504. Ports, reset values, the other registers, the table clear, the memory BIST and the allocation rules are the same in all four. Where this chapter gives no revision, it describes all of them.

Ports
-----

All ports but those of the APB slave are synchronous to the rising edge of ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - packet clock, 1.0625 GHz (period 0.941 ns)
   * - ``rst_n``
     - in
     - 1
     - reset of the ``clk`` domain, active low, asynchronous assertion
   * - ``fld_valid``, ``fld_ready``
     - in, out
     - 1, 1
     - field stream handshake
   * - ``fld_data``
     - in
     - 176
     - key, length and pointer slot of one field
   * - ``pat_valid``, ``pat_ready``
     - out, in
     - 1, 1
     - patch stream handshake
   * - ``pat_data``
     - out
     - 64
     - pointer slot and handle
   * - ``pay_in``
     - in
     - 528
     - payload bus from the parser
   * - ``pay_out``
     - out
     - 528
     - payload bus to the DMA engine
   * - ``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*``
     - mixed
     - see below
     - AXI4 write master to the memory fabric
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - reset of the ``pclk`` domain, active low, asynchronous assertion
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32, 32
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - APB completion and error
   * - ``test_mode``
     - in
     - 1
     - 0 in functional use and memory BIST; 1 in scan test
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - scan chains (see Scan)

Field stream
------------

A field is accepted at a rising edge of ``clk`` at which ``fld_valid`` and ``fld_ready`` are both 1. ``fld_valid`` must not depend on ``fld_ready``. A field that is not yet accepted may be withdrawn or replaced. ``fld_data`` is laid out as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 127:0
     - key
     - key bytes, byte 0 in bits 7:0
   * - 132:128
     - length
     - number of key bytes, 1 to 16
   * - 175:133
     - slot
     - byte address of the pointer slot divided by 8

Key bytes at and above the length are ignored: two fields whose first *length* bytes and lengths are equal carry the same key. A length of 0 or above 16 is a protocol error. Such a field is counted in ``BAD_LENGTH`` and answered in its place in the patch stream by a null patch (handle 0). It is looked up nowhere and changes no table.

``fld_ready`` is 0 in reset (Clocks and resets), during the table clear that follows every reset, every ``CTRL.CLEAR`` and every BIST run, while ``CTRL.ENABLE`` is 0, and while a fatal write error is recorded. It is also 0 for back-pressure, when 256 fields are in flight (accepted and not yet sent as patches) or when the input register cannot move on. The count of fields in flight takes a field in every cycle in which ``fld_ready`` is 1, whether one is offered or not, and learns a cycle later whether it was. While 255 fields are in flight and none is offered, ``fld_ready`` is therefore 1 and 0 in turn. A source that offers a field in every cycle fills the 256th place. One that offers a field only every other cycle, in the cycles in which ``fld_ready`` is 0, stops at 255 until a patch is sent. Each patch sent lets one more field in (run in-flight-window-1). If ``CTRL.ENABLE`` is left at 1 across a ``CTRL.CLEAR``, one field can still be accepted in the cycle after the clear starts. The banks take it after their clear, so its handle is right, but the driver clears ``ENABLE`` before a clear, as the register table asks.

Patch stream
------------

Each accepted field gives exactly one patch, and patches leave in the order in which their fields were accepted. A patch is sent at a rising edge at which ``pat_valid`` and ``pat_ready`` are both 1. Once ``pat_valid`` is 1 it stays 1, and ``pat_data`` stays unchanged, until the patch is taken.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 42:0
     - slot
     - the slot of the field, as received
   * - 63:43
     - handle
     - the key's handle; 0 (null) when the key could not be stored or the length was bad

The handle ``h`` of a key names the arena bytes at ``ARENA_BASE + 8 * h``. All fields that carry the same key receive the same handle while the key stays in its bank. A patch with a non-null handle is sent only after the AXI write response of that key's bytes has returned OKAY, so a patch never points at bytes that are not yet in memory.

Outcome of each field:

.. list-table::
   :header-rows: 1

   * - Case
     - Handle in the patch
     - Tables and memory
   * - length 0 or above 16
     - 0
     - unchanged; ``BAD_LENGTH`` counts it
   * - key found in its bank (stored, or being inserted by an earlier field)
     - the stored handle
     - unchanged; ``HITS`` counts it
   * - key not found, arena has room
     - a new handle
     - one arena write; the key is inserted; ``INSERTS`` counts it
   * - key not found, arena full
     - 0
     - nothing is written or inserted; ``NULLS`` counts it
   * - key found, but an earlier field's insert of it was refused for lack of room
     - 0
     - unchanged; ``NULLS`` counts it
   * - key not found, all ways of its set already hold other keys
     - a new handle
     - the key replaces the set's round-robin victim. Without contention a field with the victim's key that follows the new key's field by up to nine cycles reads the set before the new key is written, so it still receives the victim's old handle and ``HITS`` counts it. That handle's bytes stay in the arena, so the patch is correct. From ten cycles on such a field is inserted again with a new handle

The same key twice, in any two fields at any distance, gives one insert and one handle. Two different keys of one set in consecutive fields are inserted into two different ways. Fields to different banks are processed side by side, but their patches still leave in arrival order. Each bank takes one lookup a cycle, so a run of fields that all hit in one bank is still accepted at one field a cycle, apart from the occasional cycle that a write to that bank's SRAMs takes. An insert costs its bank more than a lookup. A run of fields that all fall in one bank is accepted at 0.72 to 0.73 fields a cycle when a quarter of them carry new keys, and at 0.43 to 0.45 in banks 0 to 2 and 0.375 in bank 3 when every key is new, while fields that the hash spreads evenly over the banks are still accepted at one a cycle with a quarter of them new (run interface-figures-2).

Bank and set of a key
^^^^^^^^^^^^^^^^^^^^^

The bank and set of a key follow from its bytes, which decides which keys compete for the four ways of a set. The key is masked to its length (bytes at and above the length read as 0) and XOR-folded to 32 bits, ``fold = k[31:0] ^ k[63:32] ^ k[95:64] ^ k[127:96]``, and the length is XORed into bits 7:0 of the fold. The hash is the low 32 bits of ``fold * 0x9E3779B1``. Hash bits 31:30 give the bank and bits 29:22 the set. Each bank holds 256 sets of four ways. A new key takes the first free way of its set. In a full set it replaces the way that the round-robin pointer of its bank names. That pointer is 0 after every reset and table clear and advances by one, modulo four, when an insert into any set of the bank is granted space, which without contention happens at the end of the 14th cycle after that insert's field is accepted. A new key chooses its victim in the 9th cycle after its own field, so an earlier insert has moved the pointer for it when its field follows that insert's field by six cycles or more, and has not when it follows by one to five. Where a way has an insert pending, the new key takes the next way after the pointer that has none. An insert is pending from its lookup until its key has been written into the bank or refused, up to 15 cycles after its field is accepted without contention. A set that has been offered no more than four different new keys since the last clear, counting keys whose insert was refused for lack of arena space, displaces none of them, and without contention the victim in a full set is exactly the way that the pointer names. Ways are filled from way 0 upwards.

Arena allocation
^^^^^^^^^^^^^^^^

The arena is a run of 8-byte granules starting at ``ARENA_BASE``. A key of 1 to 8 bytes takes one granule and a key of 9 to 16 bytes takes two. The allocation pointer ``ALLOC_PTR`` starts at 1 after every reset and every table clear, so handle 0 is never given out. A two-granule key always starts on an even granule: where the pointer is odd, one granule is skipped. An allocation is refused when it would pass ``ARENA_LIMIT``: a key is given handle ``h`` only if ``h + granules <= ARENA_LIMIT``. A refused allocation leaves the pointer where it was, so a later one-granule key can still fit. In revisions 2 to 4 software can also load the pointer while the block is idle (Loading the allocation pointer).

When several banks ask in one cycle, the requests are served in bank order, bank 0 first, so the handles that they receive rise with the bank number. Which of two fields in different banks is served first therefore follows from their bank numbers and the banks' pipelines, not from their order in the field stream; the handles of new keys are not in arrival order.

Payload bus
-----------

``pay_out`` is ``pay_in`` delayed by exactly two ``clk`` cycles. The two register stages have no reset and no enable: the bus runs on through either reset, and a value in flight during a reset arrives unchanged.

AXI4 write master
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Value
   * - ``m_axi_awvalid``, ``m_axi_awready``
     - out, in
     - 1, 1
     - address handshake
   * - ``m_axi_awid``
     - out
     - 4
     - always 0
   * - ``m_axi_awaddr``
     - out
     - 48
     - ``ARENA_BASE + 8 * h``
   * - ``m_axi_awlen``
     - out
     - 8
     - always 0 (one beat)
   * - ``m_axi_awsize``
     - out
     - 3
     - always 4 (16 bytes)
   * - ``m_axi_awburst``
     - out
     - 2
     - always 1 (INCR)
   * - ``m_axi_awlock``, ``m_axi_awcache``, ``m_axi_awprot``, ``m_axi_awqos``
     - out
     - 1, 4, 3, 4
     - always 0, 3 (bufferable, modifiable), 0, 0
   * - ``m_axi_wvalid``, ``m_axi_wready``
     - out, in
     - 1, 1
     - data handshake
   * - ``m_axi_wdata``
     - out
     - 128
     - the key bytes on their byte lanes
   * - ``m_axi_wstrb``
     - out
     - 16
     - one bit for each key byte
   * - ``m_axi_wlast``
     - out
     - 1
     - always 1
   * - ``m_axi_bvalid``, ``m_axi_bready``
     - in, out
     - 1, 1
     - response handshake
   * - ``m_axi_bid``
     - in
     - 4
     - ignored
   * - ``m_axi_bresp``
     - in
     - 2
     - OKAY (0) or EXOKAY (1) is a success; SLVERR (2) and DECERR (3) are fatal

Each new key gives one write of one 16-byte beat. Because ``ARENA_BASE`` is 4 KB aligned and a two-granule key starts on an even granule, the key always lies within one 16-byte line, and no write crosses a 4 KB boundary. Key byte ``i`` of handle ``h`` goes to byte address ``ARENA_BASE + 8h + i``, on lane ``(8h + i) mod 16``, with its strobe set. All other strobes are 0, and the data of lanes without a strobe is 0. ``AWADDR`` is therefore 16-byte aligned for two-granule keys and may be only 8-byte aligned for one-granule keys.

The address and data of a write are offered together, and each stays valid until it is taken, so either may be accepted first. At most 16 writes are outstanding (accepted address and no response yet). ``m_axi_bready`` is 1 whenever the block is out of reset. Writes of one bank leave in the order in which its keys were granted space. Writes of different banks may leave in any order, and neither follows field order.

A response other than OKAY or EXOKAY is fatal. The block then sets ``STATUS.WRITE_ERROR`` and records the handle of the failed write in ``ERROR_HANDLE``. The patch of the field that inserted that key, and every patch after it, is held back, so no patch carries that handle. ``fld_ready`` is 0 from the fourth ``clk`` cycle after the edge that takes the failing response, so up to three more fields can be accepted. Writes that were already granted still go out, and fields already accepted may still be looked up, granted and written. Their patches are held. Only ``rst_n`` clears the state.

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous. The configuration, status and counters live in the ``clk`` domain. The APB slave lives in the ``pclk`` domain and reaches them through a four-phase request and acknowledge handshake.

``rst_n`` resets the ``clk`` domain, including the four banks. It is also the reset of the peers on ``clk``: the parser's field stream, the DMA engine's patch stream and the AXI port (its ARESETn), so those peers are reset together with the block. A field or patch that is caught by the edge at which the reset takes effect is lost on both sides, and writes in flight in the fabric are abandoned with the fabric's own reset. The handshake outputs below are 0 from the moment given until the ``clk`` domain has left reset, so no port accepts a transfer.

.. list-table::
   :header-rows: 1

   * - Output
     - 0 from
   * - ``m_axi_awvalid``, ``m_axi_wvalid``
     - revision 4: the fall of ``rst_n``, without a clock edge, as AXI4 requires of a master in reset; revisions 1 to 3: the third ``clk`` edge after ``rst_n`` falls
   * - ``fld_ready``, ``pat_valid``, ``m_axi_bready``
     - the third ``clk`` edge after ``rst_n`` falls

While the ``clk`` domain is in reset, every APB access to a register completes with ``PSLVERR`` (reads return 0, writes are dropped). The registers return to their reset values. When the reset ends, the banks clear their tables (First cycles of a clear). ``fld_ready`` stays 0 during that time and while ``CTRL.ENABLE`` is 0, which is its reset value. The APB slave answers normally during the clear.

``presetn`` resets the APB slave and the ``pclk`` half of the handshake. The ``clk`` domain runs on and traffic continues, with the configuration unchanged. While ``presetn`` is low ``apb_pready`` and ``apb_pslverr`` are 0 and no access is taken. An access that was in progress when the reset came is abandoned: a write has either been applied whole or not at all.

Both resets are asserted asynchronously and released synchronously, and their assertion reaches the registers synchronously too, through two further flip-flops after each synchronizer. Each reset must be held low for at least 50 ns, which covers 5 cycles of ``pclk`` and 53 cycles of ``clk``. The resets may be applied alone or together, in any order, and at any point of a transfer between the clocks.

An APB access in the first ``pclk`` cycle after ``presetn`` rises is served normally, unless the ``clk`` domain is in reset. The end of ``rst_n`` reaches the APB slave through synchronizers, so an access that starts within 4 ``pclk`` cycles after ``rst_n`` rises can still complete with ``PSLVERR``. A field offered in the first ``clk`` cycle after ``rst_n`` rises is not accepted (``fld_ready`` is 0 until the table clear has ended and ``CTRL.ENABLE`` has been set).

APB slave
---------

The slave follows AMBA APB with ``PREADY`` and ``PSLVERR``. An access to a register holds ``apb_pready`` at 0 for several ``pclk`` cycles, because it crosses into the ``clk`` domain and back. A read returns the register's value in one ``clk`` cycle during the access. Accesses to unused addresses, and accesses while the ``clk`` domain is in reset, complete with ``PSLVERR``; such a write changes nothing and such a read returns 0. Writes to read-only registers are ignored without an error.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4444_5501 (revision 1), 0x4444_5502 (revision 2), 0x4444_5503 (revision 3), 0x4444_5504 (revision 4)
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``: fields are accepted. Bit 1 ``CLEAR``: write 1 to clear the tables and reset ``ALLOC_PTR`` (reads 0). Bit 2 ``BIST_START``: write 1 to start the memory BIST (reads 0)
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - bit 0 ``IDLE``: no field in flight and no write outstanding. Bit 1 ``CLEARING``: a clear waits or runs; in revisions 3 and 4 ``IDLE`` is also 0 and ``CLEARING`` 1 in the first cycles of a clear (First cycles of a clear). Bit 2 ``BIST_BUSY``. Bit 3 ``BIST_DONE`` (sticky until the next start). Bit 4 ``BIST_REFUSED`` (sticky, write 1 to clear). Bit 5 ``WRITE_ERROR`` (sticky until ``rst_n``). Bit 6 ``PARITY_ERROR`` (sticky, write 1 to clear)
   * - 0x00C
     - ``BIST_FAIL``
     - RO
     - 0
     - one fail bit for each macro, bits 21:0 (table below)
   * - 0x010
     - ``ARENA_BASE_LO``
     - RW
     - 0
     - bits 31:12 of ``ARENA_BASE``; bits 11:0 read 0
   * - 0x014
     - ``ARENA_BASE_HI``
     - RW
     - 0
     - bits 47:32 of ``ARENA_BASE`` in bits 15:0
   * - 0x018
     - ``ARENA_LIMIT``
     - RW
     - 0x1F_FFFF
     - arena size in granules, bits 20:0
   * - 0x01C
     - ``ALLOC_PTR``
     - RO (revision 1), RW (revisions 2 to 4)
     - 1
     - next free granule, bits 20:0; written only while idle (Loading the allocation pointer)
   * - 0x020
     - ``ERROR_HANDLE``
     - RO
     - 0
     - handle of the first write whose response failed
   * - 0x024
     - ``FIELDS``
     - RO
     - 0
     - fields accepted
   * - 0x028
     - ``HITS``
     - RO
     - 0
     - fields whose key was found
   * - 0x02C
     - ``INSERTS``
     - RO
     - 0
     - keys inserted
   * - 0x030
     - ``NULLS``
     - RO
     - 0
     - fields with a good length answered with handle 0
   * - 0x034
     - ``BAD_LENGTH``
     - RO
     - 0
     - fields with a length of 0 or above 16
   * - 0x038
     - ``PARITY_ERRORS``
     - RO
     - 0
     - meta ways whose parity failed on a read
   * - 0x03C
     - ``BIST_CYCLES``
     - RO
     - 0
     - ``clk`` cycles from the start of the last BIST run to its end

Bits that the table does not name read 0, and writes to them are ignored.

Counters are 32 bits wide, wrap, and are cleared by ``rst_n`` alone. ``FIELDS`` counts a field one cycle after it is accepted, and ``HITS``, ``INSERTS``, ``NULLS`` and ``BAD_LENGTH`` count it when its outcome is taken, before its patch leaves. ``FIELDS`` equals ``HITS + INSERTS + NULLS + BAD_LENGTH`` once the block is idle.

Writes to ``ARENA_BASE_LO``, ``ARENA_BASE_HI`` and ``ARENA_LIMIT`` take effect for allocations and writes granted after the access completes; software changes them only while the block is idle.

Loading the allocation pointer
------------------------------

This section applies to revisions 2 to 4. In revision 1 ``ALLOC_PTR`` is read-only, and a write to it is ignored without an error.

The driver keeps handles unique across a table clear: it reads ``ALLOC_PTR`` before the clear and writes it back once the clear has ended, so that consumers of earlier patches never see a handle that now names another key's bytes. It waits until ``STATUS`` shows ``CLEARING`` at 0, in two successive reads in revision 2 and in one read in revisions 3 and 4 (First cycles of a clear), writes ``ALLOC_PTR`` and reads it back, and writes it again if the read-back differs. A write to ``ALLOC_PTR`` is taken only while the block is idle, which is the condition under which a BIST start is taken: ``CTRL.ENABLE`` is 0, ``STATUS.IDLE`` is 1, ``STATUS.CLEARING`` and ``STATUS.BIST_BUSY`` are 0, and no clear or BIST start is waiting. A write that is taken sets the next free granule to bits 20:0 of the written value, and bits 31:21 are ignored. A write of 0 sets it to 1, so handle 0 is never given out. ``ALLOC_PTR`` reads the new value in every later access, and the next key that needs space is given space from there, by the rules of Arena allocation. A write that is not taken changes nothing and completes without ``PSLVERR``, and no status bit records it, so the driver reads ``ALLOC_PTR`` back. A clear, whether written to ``CTRL.CLEAR`` or started after a reset, still sets the pointer to 1, and so does a BIST start, so the pointer reads 1 after every BIST run.

The pointer and the room that the allocator derives from it and from ``ARENA_LIMIT`` are settled three ``clk`` cycles after the write. Because accesses are carried one at a time through the handshake between the clocks, the next access, such as the one that sets ``CTRL.ENABLE``, reaches the ``clk`` domain more than 20 ``clk`` cycles later.

The block does not compare the written value with the handles already given. A pointer written below a handle that is still in use, with no clear since that handle was given, makes later keys take that handle again, and their arena writes overwrite the earlier key's bytes. Software lowers the pointer only after a clear.

.. list-table:: Outcome of a write to ``ALLOC_PTR`` (revisions 2 to 4)
   :header-rows: 1

   * - Case
     - Outcome
   * - write of a value ``p`` from 1 to 0x1F_FFFF while idle
     - the pointer is ``p``; a new key of one granule is given handle ``p``, and one of two granules handle ``p`` if ``p`` is even and ``p + 1`` if it is odd
   * - write of 0 while idle
     - the pointer is 1
   * - write with any of bits 31:21 set
     - those bits are ignored
   * - write while ``CTRL.ENABLE`` is 1, while fields are in flight or writes outstanding (``STATUS.IDLE`` 0), while a clear waits or runs (``STATUS.CLEARING`` 1) or while BIST runs (``STATUS.BIST_BUSY`` 1)
     - ignored; the pointer keeps its value. In revision 2 the second and third cycles of a clear that waited are an exception (First cycles of a clear)
   * - write and ``CTRL.CLEAR``
     - the two are separate accesses and never meet in one cycle. A write after the clear has been requested and before it has ended is ignored, except in revision 2 in the second and third cycles of a clear that waited for idle, where it is taken and keeps its value (First cycles of a clear). A clear requested after the write sets the pointer to 1
   * - write and ``CTRL.BIST_START``
     - separate accesses. A write while BIST runs is ignored. The start sets the pointer to 1, and it stays there until the run and the clear at its end are over
   * - write and ``CTRL.ENABLE``
     - separate accesses. A write while ``ENABLE`` is 1 is ignored. ``ENABLE`` set by a later access finds the pointer and the room settled, so the first allocation after it starts at the written pointer
   * - a pointer at or above ``ARENA_LIMIT``
     - taken. No key fits, so every field with a new key gets handle 0 and is counted in ``NULLS``; keys already stored are still found. Raising ``ARENA_LIMIT``, or a clear, makes room again
   * - an odd pointer ``p`` and a key of two granules
     - granule ``p`` is skipped; the key gets handle ``p + 1`` and the pointer becomes ``p + 3``
   * - a pointer near the top of the 21-bit range
     - handles with bits 19 and 20 set are given as any other. The pointer never wraps, because no allocation passes ``ARENA_LIMIT``, which is 0x1F_FFFF at most. With ``ARENA_LIMIT`` at 0x1F_FFFF, a pointer of 0x1F_FFFE gives one key of one granule, and 0x1F_FFFF gives none
   * - ``rst_n`` during the access
     - the access completes with ``PSLVERR``, or without it where its cycle in the ``clk`` domain came before the reset reached that domain. The pointer is 1 after the reset, whether or not the write reached it before
   * - ``presetn`` during the access
     - the access is abandoned. The write has been applied whole or not at all, so ``ALLOC_PTR`` holds its old value or the written one
   * - a write in the first access after ``rst_n`` ends
     - the table clear that follows the reset is running, so the write is ignored (or completes with ``PSLVERR`` while the end of the reset has not yet reached the APB slave)
   * - a write in the first access after ``presetn`` ends
     - served as any other write: taken if the block is idle

First cycles of a clear
-----------------------

A table clear that waits for the block to become idle (``CTRL.CLEAR`` written while fields are in flight or writes outstanding, or during the clear after a reset) starts in the ``clk`` cycle C after the block has become idle, which no access can foresee. The banks report it as busy from C+3. In revisions 1 and 2 the idle condition of a BIST start and of a pointer write sees the clear in C, by its start, and from C+3, by the banks' report, but not in C+1 and C+2, and ``STATUS`` sees it only from C+3. Revisions 3 and 4 count C to C+2 as part of the clear.

A clear written while the block is idle starts in the fifth ``clk`` cycle after its access, and the banks report it three cycles later. Accesses reach the ``clk`` domain more than 20 cycles apart, so no access meets the first cycles of such a clear, and the next one is refused or ignored as in any running clear.

A clear that starts in cycle C, whether it waited or not, runs while the banks walk their 256 sets, one a cycle, and ``STATUS.CLEARING`` reads 0 again from cycle C+260 on. The clear after a reset starts when the ``clk`` domain leaves reset, and ``CLEARING`` reads 0 from the 258th cycle after the first one out of reset (run interface-figures-1).

The driver therefore needs one read of ``STATUS`` with ``CLEARING`` at 0 in revisions 3 and 4 to know that a clear has ended. In revisions 1 and 2 it needs two successive reads: the clear lasts until C+260, so of two reads that come more than 20 cycles apart at most one falls in C to C+2.

.. list-table:: Outcome of an access in the first cycles of a clear that waited
   :header-rows: 1

   * - Case
     - Revisions 1 and 2
     - Revisions 3 and 4
   * - ``STATUS`` read in C, C+1 or C+2
     - ``IDLE`` 1, ``CLEARING`` 0
     - ``IDLE`` 0, ``CLEARING`` 1
   * - ``STATUS`` read from C+3 until the clear ends
     - ``CLEARING`` 1, and ``IDLE`` 1 as nothing is in flight
     - the same
   * - ``CTRL.BIST_START`` in C, or from C+3 until the clear ends
     - refused, ``STATUS.BIST_REFUSED`` is set
     - the same
   * - ``CTRL.BIST_START`` in C+1 or C+2
     - taken. The BIST runs in full over the banks' clear, ``BIST_FAIL`` reads 0, the tables are cleared at its end, and ``STATUS`` then reads ``IDLE`` and ``BIST_DONE``
     - refused, ``STATUS.BIST_REFUSED`` is set, and the clear runs on
   * - write of ``ALLOC_PTR`` in C, or from C+3 until the clear ends
     - ignored; the pointer reads 1 after the clear
     - the same
   * - write of ``ALLOC_PTR`` in C+1 or C+2
     - revision 2 takes it, and the pointer keeps the written value after the clear, since the clear set it to 1 in C. Revision 1 ignores it, as every write to ``ALLOC_PTR``
     - ignored; the pointer reads 1 after the clear
   * - ``rst_n`` reaching the ``clk`` domain in any of these cycles
     - the ``clk`` domain is reset, and the waiting clear and whatever a start or write in the window began are undone. The access in progress completes with ``PSLVERR``, or without it where its cycle in the ``clk`` domain came first. The table clear after the reset runs, and the registers read their reset values
     - the same
   * - ``presetn`` during an access whose cycle in the ``clk`` domain is C+1 or C+2
     - the access is abandoned. Its write reaches the ``clk`` domain whole or not at all, and where it does, it is taken as in the rows above
     - the access is abandoned, and a write that reached the ``clk`` domain is refused or ignored

After each of these cases the clear ends as usual, and the fields that follow ``CTRL.ENABLE`` are inserted from handle 1, or in revision 2 from a pointer written in C+1 or C+2.

Memory BIST
-----------

Writing 1 to ``CTRL.BIST_START`` while the block is idle (``CTRL.ENABLE`` is 0, ``STATUS.IDLE`` is 1 and no clear is running) starts the memory BIST of all 22 macros at once: one controller in each bank for its five macros and one at the top for its two. Otherwise the request is refused and ``STATUS.BIST_REFUSED`` is set, while the write's ``ENABLE`` and ``CLEAR`` bits act as in any write. A write that sets ``BIST_START`` is refused when ``ENABLE`` is 1 before the write or in the written value. A write of ``CLEAR`` and ``BIST_START`` together on an idle block starts the BIST, and the clear follows the run. Revisions 1 and 2 take a start in the second and third cycles of a clear that waited (First cycles of a clear). Each controller runs March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) twice, first with a solid background (all zeros and all ones), then with a checkerboard (0x55 and 0xAA bytes, inverted on odd addresses). ``STATUS.BIST_BUSY`` is 1 while any controller runs. When all have ended, ``BIST_FAIL`` holds one bit for each macro that returned a wrong value, ``STATUS.BIST_DONE`` is set, ``BIST_CYCLES`` holds the duration, and the tables are cleared again, since BIST overwrites them. A run takes about 5,200 cycles, and at most 15,000.

.. list-table:: ``BIST_FAIL`` bits
   :header-rows: 1

   * - Bits
     - Macro
   * - 5k to 5k+3 (k = 0 to 3)
     - key ways 0 to 3 of bank k (instances ``u_bank<k>.u_key<w>``)
   * - 5k+4
     - meta memory of bank k (``u_bank<k>.u_meta``)
   * - 20
     - slot FIFO (``u_slot_ram``)
   * - 21
     - patch queue (``u_patch_ram``)

Simultaneous requests
---------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - the same key in two fields at any distance, including back to back and while the first is being inserted
     - one insert; both patches carry its handle; the second patch also waits for the first's write response
   * - two new keys of one set in consecutive fields
     - inserted into different ways; neither is lost
   * - a new key for a set whose four ways all have inserts pending
     - the field waits in its bank until a way is free
   * - allocation requests from several banks in one cycle
     - served in bank order; a refusal of one does not change the others' grants
   * - a write response and the patch that waits for it, in one cycle
     - the patch can leave from the next cycle on, never in the cycle of the response or before it
   * - a patch whose write failed, and a later patch whose write succeeded
     - both are held; patches leave in order only
   * - an APB access that starts while ``rst_n`` is low
     - completes with ``PSLVERR``, also when it ends after ``rst_n`` rises, unless its cycle in the ``clk`` domain comes before the reset reaches that domain
   * - an APB access during BIST
     - served normally; ``ENABLE`` takes effect at once, ``CLEAR`` is carried out after the run, a second ``BIST_START`` is refused
   * - ``CTRL.CLEAR`` while fields are in flight
     - software must disable and wait for ``STATUS.IDLE`` first; a clear that is written while not idle is carried out once idle is reached, and fields are not accepted meanwhile
   * - ``rst_n`` during a transfer between the clocks
     - the APB access completes with ``PSLVERR``, or without it where its cycle in the ``clk`` domain came before the reset reached that domain; a write may or may not have reached its register before the reset, which clears it anyway
   * - ``presetn`` during a transfer between the clocks
     - the access is abandoned; a write has been applied whole or not at all
   * - a write to ``ALLOC_PTR`` (revisions 2 to 4) and a clear, a BIST start, ``CTRL.ENABLE`` or a reset
     - given in Loading the allocation pointer
   * - an access or a reset in the first cycles of a clear that waited
     - given in First cycles of a clear

Scan
----

In scan test ``test_mode`` is 1. The ``pclk`` registers are then clocked from ``clk``, so the APB slave works on ``clk`` edges, and the synchronized resets are held inactive, so ``rst_n`` and ``presetn`` change no register, and all flip-flops but the reset synchronizers' shift on ``clk`` while ``scan_en`` is 1, at up to 100 MHz. Chains 0 to 3 are the top's own, including the payload registers; chains 4k+4 to 4k+7 run through bank k. ``scan_in[i]`` enters chain ``i`` and ``scan_out[i]`` leaves it. The chains are stitched after placement, and their lengths and unscanned flip-flops are given in the integration notes. In the RTL ``scan_out[3:0]`` is 0, before the top's chains are stitched, and ``scan_out[19:4]`` come from the banks' scan outputs. With ``test_mode`` and ``scan_en`` at 0 the scan inputs have no effect.
