Specification
=============

Geirrod-DDU is the string-interning deduplicator of the RPC offload chip, which holds two instances of it, one for each 400 Gb/s port. The RPC parser hands it up to one string field a cycle. The block hashes the key of each field, looks it up in one of four hash banks and answers the field with a 21-bit handle that names the key's bytes in an arena in memory. A key that is not found is given arena space, its bytes are written there over AXI4, and it is inserted, so later fields with the same key receive the same handle. The handles leave as pointer patches to the DMA engine, in the order in which the fields arrived.

What is seen at the ports and in the registers is specified in Interface. This specification gives the design behind it, its floorplan and clocking, and the budgets between its levels. The design is built in the ASAP7 kit for the packet clock of Targets and has two levels. The bank partition is hardened once and placed four times, and the top holds everything else.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Cells after synthesis
     - Macros
     - Top routing layer
   * - bank partition
     - ``ddu_bank``
     - ``u_bank0`` to ``u_bank3``
     - 24,000
     - 19,102, with ``WAYS`` = 4
     - five ``fakeram_256x128``
     - M6
   * - top
     - ``ddu_top``
     - one
     - 18,000, banks excluded
     - 28,461 (12,403 flip-flops), banks excluded
     - ``fakeram7_64x256``, ``fakeregfile_128x64``
     - M7

The planned cell counts were the plan's estimates. The size limits in the sign-off configuration are twice these, 48,000 cells for the bank and 36,000 for the top, and both levels lie within them after synthesis, although the top came out well above its plan. The number of ways is ``WAYS`` in the package ``ddu_pkg``. Two to four are accepted, and the value was fixed from the first synthesis as the one whose cell count lies nearest the planned size, which is four. ``ddu_bank`` is instantiated without parameter overrides.

RTL freeze
----------

The RTL is frozen at commit 4de799a (the patch queue's per-slot release decision), the last change that the first full pass of both levels called for. Every layout and sign-off figure of the routed levels comes from that RTL. After the freeze a change to ``rtl/`` needs a reason from a sign-off or flow report, a review, or a failing test, and the reason is recorded in the runs record or in the review table before the change lands.

Function
--------

A field is taken into the input register. Its key is masked to its length, XOR-folded to 32 bits with the length XORed into bits 7:0, and multiplied by 0x9E3779B1, of which the low 32 bits are kept (Interface, Bank and set of a key). The constant has 19 set bits, so the product is the sum of 19 shifted copies of the fold. They are reduced by a tree of 3:2 compressors over two register stages and closed by a final add, in the manner of the Wallace tree in section 2.2.5 of T. Gonçalves, *Multiplicação de inteiros em hardware digital: implementação em VHDL*, Universidade NOVA de Lisboa, 2024. Bits 31:30 of the hash choose the bank and bits 29:22 the set. A field with a bad length bypasses the banks.

The slot, the bank and the bad-length flag of every field are written in arrival order to the slot FIFO. The dispatcher sends the masked key, the length and the set to the chosen bank. The bank reads the set, compares the key with its four ways and with the inserts that it has in flight, and returns an outcome. For a miss it asks the allocator for arena space, writes the key and the set's meta word into its SRAMs and passes the key to the AXI write engine. The reassembler takes the fields back in arrival order from the slot FIFO, joins each with the next outcome of its bank and queues the patch. A patch with a handle leaves only once the write of that handle's bytes has been answered with OKAY.

Pipeline
--------

Stages are counted in cycles from the acceptance of a field. The table gives the hit path without contention.

.. list-table::
   :header-rows: 1

   * - Stage
     - Level
     - Registers and work
   * - 0
     - top
     - input register, with a skid register so that ``fld_ready`` comes from a flip-flop
   * - 1
     - top
     - mask, fold, first compressor levels
   * - 2
     - top
     - last compressor levels, final add
   * - 3
     - top
     - sequence count, slot FIFO staging, credit check, dispatch register over the bank
   * - 4
     - bank
     - port register, input FIFO (passed through when empty)
   * - 5
     - bank
     - read issue into the SRAM input registers, with the BIST mux in front of them, which reserves an in-flight entry and a result slot
   * - 6
     - bank
     - SRAM read
   * - 7
     - bank
     - capture flip-flops fed straight from the SRAM read data pins
   * - 8
     - bank
     - key, length and parity compares, in-flight check, way select, entry loaded, outcome register
   * - 9
     - bank
     - victim choice, entry live and allocation request for a miss, result queue and ``res_`` port register
   * - 10
     - top
     - band register over the bank
   * - 11
     - top
     - result FIFO of the bank
   * - 12
     - top
     - reassembler, patch queue write (passed through when the queue is empty)
   * - 13
     - top
     - patch queue read, prefetch slot
   * - 14
     - top
     - release decision of the slot
   * - 15
     - top
     - output register, ``pat_valid``

A hit therefore reaches ``pat_valid`` about 16 cycles after it is accepted. The latency target (Targets) leaves room for register stages that the band's wires may call for.

The dispatcher holds a credit counter for each bank, which starts at the depth of the bank's input FIFO. A credit is spent with each lookup sent, and it returns with each pop of the FIFO as a ``dsp_credit`` pulse through the band register. The loop from the dispatch register through the bank and back to the counter takes at most seven cycles, so the eight entries of the FIFO let one bank take a lookup every cycle. When the field's bank holds no credit, or 256 fields are in flight, stages 0 to 3 hold and ``fld_ready`` falls, and the skid register keeps the field that was offered meanwhile.

Bank partition
--------------

``ddu_bank`` holds four ways of 256 sets. Each key way is one ``fakeram_256x128`` (``u_key0`` to ``u_key3``) and the meta words of the sets are one more (``u_meta``). Every port is on the north edge, and every port but ``rst_n`` and the scan controls is registered inside the bank, so no path runs through the bank combinationally.

Ports
^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - packet clock
   * - ``rst_n``
     - in
     - 1
     - synchronized reset, used synchronously, active low
   * - ``dsp_valid``
     - in
     - 1
     - one lookup, sent only while the top holds a credit
   * - ``dsp_key``
     - in
     - 128
     - key, masked to its length (bytes at and above the length are 0)
   * - ``dsp_len``
     - in
     - 5
     - length, 1 to 16
   * - ``dsp_set``
     - in
     - 8
     - set, hash bits 29:22
   * - ``dsp_credit``
     - out
     - 1
     - one-cycle pulse for each pop of the input FIFO
   * - ``res_valid``
     - out
     - 1
     - one outcome, in the bank's lookup order, sent only while the bank holds a result credit
   * - ``res_handle``
     - out
     - 21
     - handle, 0 (null) for an arena refusal or a hit on a refused insert
   * - ``res_inserted``
     - out
     - 1
     - 1 when this lookup inserted its key, 0 for a hit or a null outcome
   * - ``res_wnum``
     - out
     - 10
     - write number that the patch waits for (Write numbers and patch release)
   * - ``res_credit``
     - in
     - 1
     - one-cycle pulse for each pop of the top's result FIFO of this bank
   * - ``alc_req``
     - out
     - 1
     - one-cycle pulse, one allocation request
   * - ``alc_two``
     - out
     - 1
     - with ``alc_req``, 1 for two granules (lengths 9 to 16)
   * - ``alc_gnt``
     - in
     - 1
     - one-cycle pulse, the grant of the oldest outstanding request
   * - ``alc_handle``
     - in
     - 21
     - with ``alc_gnt``, the handle, 0 for a refusal
   * - ``wrq_valid``
     - out
     - 1
     - one arena write, sent only while the bank holds a write credit
   * - ``wrq_key``, ``wrq_len``, ``wrq_handle``
     - out
     - 128, 5, 21
     - key, length and handle of the write
   * - ``wrq_credit``
     - in
     - 1
     - one-cycle pulse for each pop of the top's write buffer of this bank
   * - ``ctl_clear``
     - in
     - 1
     - one-cycle pulse, clear the tables, given only while the bank is idle
   * - ``ctl_bist_start``
     - in
     - 1
     - one-cycle pulse, run the memory BIST and then clear, given only while the bank is idle
   * - ``ctl_busy``
     - out
     - 1
     - 1 while clearing or running BIST, and from reset until the first clear has ended
   * - ``ctl_idle``
     - out
     - 1
     - 1 when no lookup, outcome, insert or write is held in the bank
   * - ``ctl_bist_done``
     - out
     - 1
     - the last BIST run has ended (0 from a start to its end, and after reset)
   * - ``ctl_bist_fail``
     - out
     - 5
     - valid with ``ctl_bist_done``, key ways 0 to 3 in bits 3:0 and meta in bit 4
   * - ``ctl_parity_errors``
     - out
     - 3
     - number of meta ways whose parity failed in the lookup compared in this cycle (0 to 4)
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - scan test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - the bank's four scan chains (``scan_out`` is 0 in the RTL, before stitching)

With ``WAYS`` below four only the macros ``u_key0`` up to the last way exist, and the fail bits of the missing ways read 0.

The three credit loops across the boundary start at the values below after reset. The names are constants of ``ddu_pkg``.

.. list-table::
   :header-rows: 1

   * - Credit
     - Initial count
     - Counted in
     - Returned by
   * - dispatch
     - 8 (``BANK_FIFO_DEPTH``)
     - top
     - ``dsp_credit``
   * - result
     - 8 (``RESULT_CREDITS``)
     - bank
     - ``res_credit``
   * - write
     - 4 (``WRITE_CREDITS``)
     - bank
     - ``wrq_credit``

Lookup
^^^^^^

A lookup reads its set from all five SRAMs in one cycle of the SRAM port. In the compare stage a way hits when it is valid, its parity is good, its length equals the lookup's and its key equals the lookup's masked key. Each way's compare sits beside its macro and sends one hit bit to the way select. Keys are unique within a set by construction, so at most one way hits. A hit returns the stored handle.

The SRAM port of a bank does one read or one write a cycle. An insert writes the victim way's key SRAM and the meta SRAM in the same cycle, and the read issue waits in that cycle. Every cycle of the port is therefore either a read or a write, and every write is ordered against every read.

The meta word of a set holds a 32-bit field for each way, way *w* in bits 32w+31 to 32w.

.. list-table::
   :header-rows: 1

   * - Bits of a way's field
     - Content
   * - 31:27
     - unused, written 0
   * - 26
     - valid
   * - 25:22
     - length less one
   * - 21:1
     - handle
   * - 0
     - parity, chosen so that the XOR of bits 26:0 is 0

A way whose parity fails counts as invalid and is reported on ``ctl_parity_errors``. Its key is then inserted again by the next field that carries it.

In-flight table
^^^^^^^^^^^^^^^

The in-flight table has eight entries and the result queue eight slots. Every lookup reserves an entry and a result slot when its SRAM read is issued, and a read is issued only while one of each is free. A full table or a full result queue therefore makes lookups wait in the input FIFO, never at compare. The plan let a miss wait at compare while the table was full, which deadlocks (Protocol models, Findings).

At its compare the lookup's key, length, set and base meta word are loaded into its reserved entry. A miss makes the entry live one stage later, with its victim way, and a hit gives the entry back in that stage. The result slot is given back when the outcome leaves the result queue for the ``res_`` port register. A live entry holds the set, key, length and way of its insert, its base meta word and its state (waiting for its grant, granted and not yet written, written, or refused), and once granted its handle and write number.

When a lookup issues its SRAM read, it records which entries are not yet written. Those entries, and every entry made live after the read, are visible to the lookup, because its read cannot show their writes. A lookup whose key and length match a visible entry of its set hits on that entry. Its handle is the entry's handle once the grant arrives, or null if the grant is refused, and its write number is the entry's. The entry of a miss is not yet live when the lookup directly behind it compares, so that lookup is also compared with the miss one stage ahead and hits on it in the same way.

The record is taken at the read and travels with the lookup, so visibility follows the pipeline's advances and not a count of cycles. An entry is freed once it is written or refused, its arena write has been sent and no lookup between read issue and compare still holds it in its record. A lookup whose read is issued again takes a new record.

Full set and replay
^^^^^^^^^^^^^^^^^^^

A miss that finds every way of its set pending, counting a miss of the same set one stage ahead, waits one stage after compare until one of those inserts is written or refused. No other lookup waits between its read and the result queue. The lookups behind it are sent round a replay ring, from the compare stage back to the read issue, and read the SRAM again in their order, each with a fresh record. A lookup that reaches the compare stage while the miss still waits, or in a cycle of an SRAM write, goes round once more without a read. While the ring runs no lookup compares and no new read is issued. The ring is back in order every third cycle, and normal issue resumes at such a cycle once the miss has gone on and every lookup in the ring has been read again. No lookup is dropped or answered twice.

The bank pipeline model holds the lookups behind a waiting miss in their stages instead, so the ring is covered by the testbench alone (Protocol models, Bank pipeline model).

Victim choice
^^^^^^^^^^^^^

A miss chooses its victim one stage after compare, among the ways of its set that have no insert pending, that is no entry of the set waiting for its grant or for its write. It takes the first way that is invalid in its base meta word, a way with failed parity counting as invalid. When every such way is valid it takes the bank's round-robin way, moved on past the pending ways. The round-robin pointer moves on by one way only at an insert that is granted space, in any set, and a refused insert leaves it.

Meta forwarding
^^^^^^^^^^^^^^^

An insert must write a meta word that keeps the other ways of its set as they stand at its write, not as its own read saw them. Each entry therefore keeps a base meta word. It starts as the newest committed meta word of the set, which is the lookup's own read, or the meta word written most recently to the set by a visible entry. Every later meta write to the set by an older entry replaces it. At its write the entry writes its base with its own way's field set. A refused entry writes nothing and changes no base, so a younger insert never carries the fields of an insert that did not happen.

Inserts
^^^^^^^

A miss sends one allocation request as its entry becomes live, for two granules when its length is 9 to 16. On a grant with a handle, the bank writes the key way and the meta word in one cycle of the SRAM port and puts the index of the entry into its write queue. The queue holds at most eight indices, one for each entry, so it takes every grant as it arrives. It sends the key, length and handle of its head entry on ``wrq_`` while the bank holds a write credit, and the entry keeps them until then. On a refusal nothing is written and the outcome is null.

Outcomes leave in the bank's lookup order. A miss, and a hit on an in-flight entry, wait in the result queue for the grant of their entry.

Table clear
^^^^^^^^^^^

After every reset, every ``ctl_clear`` and every BIST run, the bank walks its 256 sets and writes meta 0 into each, which takes about 260 cycles. The round-robin pointer returns to its reset value, and the in-flight table is empty, since a clear is given only while the bank is idle. The top sends no lookup while ``ctl_busy`` is 1. The bank's write count is reset by ``rst_n`` only, not by a clear, and so is the top's response count of the bank. A clear, which is given only while both are equal, therefore keeps them in step.

Allocator
---------

The allocator stands at the centre of the band and keeps ``ALLOC_PTR`` (Interface, Arena allocation). Each bank's request is registered in the band over the bank and again at the allocator. In one cycle the allocator serves up to four requests in bank order as a chain. Each request is aligned, so a two-granule request starts on an even granule, and it is granted if it ends within ``ARENA_LIMIT``. A granted request moves the pointer for the next one, and a refused one leaves it. Grants return through the same band registers at a fixed latency, one ``alc_gnt`` pulse for each request, with handle 0 for a refusal. The bank matches grants to its requests in order and does not depend on the latency. If the chain does not meet the period it is split by a register, and the latency stays fixed. A clear sets the pointer to 1.

AXI write engine
----------------

The arena writes of each bank enter a write buffer of four entries in the band over the bank, which returns ``wrq_credit`` on each pop. The buffers feed one registered chain along the band, with a stage over each bank, instead of four buses. A stage passes on the word that it holds or takes the head of its bank's buffer, and when both are ready the two take turns, so no bank waits behind the others indefinitely. Writes of one bank therefore leave in that bank's order, and the order between banks is free.

The engine forms the address ``ARENA_BASE + 8h`` and puts the key on its byte lanes with their strobes (Interface, AXI4 write master). It offers the address and the data together from output registers at the north edge. It records the bank and handle of every write in a FIFO of 16 entries, which bounds the writes outstanding, and counts the OKAY and EXOKAY responses of each bank in a 10-bit counter. A response of SLVERR or DECERR sets the sticky error and records the handle. That bank's counter then stops, so the patch that waits for the failed write and every patch after it are held, and the field input closes.

With the workload's responses 32 cycles after their writes, 16 outstanding writes carry 0.5 writes a cycle. At the throughput target a quarter of the fields miss, which calls for 0.225 writes a cycle.

Slot FIFO
---------

The slot FIFO keeps the slot, the bank and the bad-length flag of every field in arrival order, in the ``fakeram7_64x256`` (``u_slot_ram``) with four 64-bit entries to a word. An entry holds the slot in bits 42:0, the bank in bits 44:43 and the bad-length flag in bit 45, and its other bits are 0.

Entries gather in a staging register of one word, which is written into the macro when it is full, so a word is written every four fields. The read side holds two words ahead of the reassembler and issues a read when one of them is used up, so a word is read every four patches and the reassembler can take an entry every cycle despite the macro's read latency. At full rate the single port is busy in one cycle out of two, and a write goes first when both are due. When the macro holds no word, entries pass from the staging register to the read side directly, so a lone field does not wait for three more.

A count of the fields in flight (accepted and not yet sent as patches) closes the input at 256, which is the capacity of the macro.

Reassembler
-----------

The reassembler pops the slot FIFO in order. An entry with a bad length gives a null patch at once. Any other entry takes the head of its bank's result FIFO at the top, and waits while that FIFO is empty. Each pop of a result FIFO returns a result credit to its bank. The reassembler pulses the counters of hits, inserts, nulls and bad lengths as it takes each outcome.

The patch (handle and slot) is written into the patch queue (``u_patch_ram``, the ``fakeregfile_128x64``, with one write and one read a cycle). A 64-bit patch fills the queue's word, so its release tag stands in a flip-flop FIFO of the same depth beside it. The tag holds whether the patch waits (its handle is not 0), its bank and its write number. When the queue is empty a patch passes it directly to the output stage.

The head of the queue moves to the output register when its tag does not wait or its bank's response count has reached the tag's write number, in order and one a cycle at most. Eight prefetch slots ahead of the output register each decide this for their own patch a cycle ahead, so the release itself needs only the head's decision and ``pat_ready``. A patch that reaches an empty queue therefore leaves a cycle after it enters its slot. ``pat_valid`` and ``pat_data`` come from the output register and hold while ``pat_ready`` is 0.

Under the workload a new key's patch waits about 50 cycles after its field, until the response to its write, and every later patch waits behind it. The queue then holds about 45 patches, within its 128 entries.

Write numbers and patch release
-------------------------------

Each bank counts its arena writes modulo 1024, one for each write that it pushes into its write queue, and the AXI engine counts each bank's OKAY responses in the same way. A patch may leave once the response count of its bank has reached the write number that the bank sent with its outcome.

.. list-table::
   :header-rows: 1

   * - Outcome
     - ``res_wnum``
   * - insert
     - the count after its own write
   * - hit on a key in the SRAM
     - the count at its compare
   * - hit on an in-flight entry
     - that entry's write number
   * - null
     - the count when the outcome is formed

Responses of one bank return in the order of its writes, because every write uses one ID, so a count of *n* means that the bank's first *n* writes are in memory. The count is compared with the write number as ``count - res_wnum``, read as a signed 10-bit number, which is not negative once the write has been answered. The comparison is exact while the two lie less than 512 apart. A write number can run ahead of the count by the writes not yet answered, which are at most the eight in the bank's write queue, the four in its buffer, those in the chain and the 16 outstanding. It can fall behind by the writes of the fields in flight after it (at most 255) and of the older inserts still pending (at most eight).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Instances
     - Kit macro
     - Count
     - Port use
     - Power (estimate)
   * - keys, one way a macro
     - ``u_bank<k>.u_key0`` to ``u_key3``
     - ``fakeram_256x128``
     - 16
     - one read or one write a cycle
     - 3.0 mW each
   * - meta, one word a set
     - ``u_bank<k>.u_meta``
     - ``fakeram_256x128``
     - 4
     - one read or one write a cycle
     - 3.0 mW each
   * - slot FIFO
     - ``u_slot_ram``
     - ``fakeram7_64x256``
     - 1
     - a word written every four fields and read every four patches
     - 2.5 mW
   * - patch queue
     - ``u_patch_ram``
     - ``fakeregfile_128x64``
     - 1
     - one write and one read a cycle
     - 1.2 mW

The 22 macros come to 63.7 mW. The kit's models are stubs, have the wrong ports or OR the written data, so the project has its own behavioural model of each. The kit gives a typical timing view only, so timing through a macro carries a derate of 10% and is an estimate.

Every macro stands behind a wrapper (``ddu_sram_256x128``, ``ddu_sram_64x256``, ``ddu_rf_128x64``). The wrapper holds the input registers, with the BIST mux in front of them, and the capture register, fed straight from the read data pins. A command at a wrapper's inputs in cycle *t* gives its read data in cycle *t* + 3. No BIST or scan logic stands between read data and capture flip-flop, because the scan mux of an SDFH cell is inside the cell.

Memory BIST
-----------

Each bank has a March C- controller (``ddu_mbist``, instance ``u_mbist``) for its five macros, and the top has two (``ddu_top_mbist``, instance ``u_mbist``), one for each of its macros. All six start together on one APB write, and only while the block is idle (Interface, Memory BIST). A controller drives the BIST side of its wrappers' muxes, all its macros in parallel, and compares each macro's capture register three cycles after each read with the expected word. A fail bit is sticky for a run. The select of the muxes is a register of the controller, which timing analysis sets by case analysis (Modes and case analysis). The top joins the 22 fail bits, done and busy into ``BIST_FAIL`` and ``STATUS``.

March C- makes ten accesses to each word, so one background on a 256-word macro takes 2,560 cycles and the two backgrounds about 5,120, with the read latency added at each change of direction. The top's macros have fewer words and finish earlier. Each bank clears its tables after the run (Table clear). ``BIST_CYCLES`` counts from the start command to the end of the last controller, and the testbench prints it as ``FIGURE mbist_cycles``.

Clocks
------

``clk`` is the packet clock and clocks everything but the APB slave. Its port is at the centre of the north edge. ``pclk`` clocks the APB slave and its half of the bridge, and is asynchronous to ``clk``.

Clock gates are ICG cells of the kit behind the wrapper ``ddu_clock_gate``. The wrapper forces the gate open while the synchronized reset is active, so every gated register sees its reset, and it ties the cell's test enable to ``scan_en``. In scan test a clock mux behind the wrapper ``ddu_clock_mux`` clocks the ``pclk`` registers from ``clk``. The mux is an inverter and an AND-OR cell of the kit, instantiated in the RTL. Written as a plain mux, it was synthesized with a consensus term that passes both clocks whatever ``test_mode`` holds, and the sign-off's crossing analysis then saw the APB registers on both clocks. With the cells, case analysis on ``test_mode`` cuts the clock that the mux does not select.

Every transfer between the clocks goes through the bridge's four-phase request and acknowledge handshake. The request, the acknowledge and the reset state of the ``clk`` domain each cross through a two-flop synchronizer (``ddu_sync_bit``). Address, write data and read data are held by their sender while the handshake is up and are taken only under the synchronized handshake, so they cross without synchronizers. Paths between the clocks are bounded by a maximum delay of one ``clk`` period that ignores clock latency, with no hold check, because the handshake keeps the data stable for at least two cycles of the receiving clock before it is taken.

Resets
------

Both resets are asserted asynchronously and released synchronously by a ``ddu_reset_sync`` in their own domain. It has two flip-flops with an asynchronous clear, the only ones in the design, and two plain flip-flops after them, so that assertion too reaches the logic at a clock edge, and at the same edge for all of it. ``test_mode`` holds its output inactive. Every other register with a reset is reset synchronously, because the kit has no scan flip-flop with an asynchronous reset. The ``clk`` domain's reset is registered in the band over each bank before it enters the bank, because the bank's input budget leaves no room for its fan-out across the die. Inside the bank it fans out from the port within the cycle. The two payload stages have no reset.

What each reset does alone is specified in Interface (Clocks and resets). Inside the block, ``rst_n`` returns every ``clk`` register, the banks included, to its reset value and sets ``ALLOC_PTR`` to 1. The ports reach their reset values at the third ``clk`` edge after ``rst_n`` falls, the two plain stages taking two edges and the port registers acting at the third. The SRAMs keep their contents, and the table clear after the release writes every meta word to 0, so the key SRAMs need no clear. ``ctl_busy`` is 1 from reset, so the top holds lookups until each bank's first clear has ended, although the banks leave reset a cycle after the top. The ``pclk`` side of the bridge learns of the reset through its synchronizer of the ``clk`` domain's reset state, completes the access in progress with ``PSLVERR`` and drops its request. After the reset the ``clk`` side takes no request until it has seen the request low once.

``presetn`` resets the APB slave and the ``pclk`` side of the bridge. The ``clk`` side sees the request fall, drops its acknowledge and ends the access, so a write reaches its register whole or not at all.

The minimum length of a reset must let its assertion reach every register of its domain and let the other domain see it through its synchronizer.

.. list-table::
   :header-rows: 1

   * - Step
     - ``rst_n``
     - ``presetn``
   * - assertion reaches the farthest register
     - four ``clk`` edges (two plain stages, the band register, the register's own edge), 3.8 ns
     - three ``pclk`` edges (two plain stages, the register's own edge), up to 30 ns
   * - the other domain sees it
     - the ``clk`` reset state, low from the second ``clk`` edge, is sampled at two ``pclk`` edges, up to 22 ns from assertion
     - the request falls at the third ``pclk`` edge and the acknowledge three ``clk`` edges later, 33 ns from assertion
   * - needed
     - about 22 ns
     - about 33 ns

The minimum of 50 ns covers the longer one, ``presetn``, with more than one ``pclk`` cycle to spare, which allows for an edge lost to metastability at a first synchronizer stage. Each release takes four more edges of its clock through the synchronizer, during which the domain is still in reset.

Modes and case analysis
-----------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk`` period
     - ``test_mode``
     - ``scan_en``
     - BIST select
     - What is timed
   * - ``func``
     - 0.941 ns
     - 0
     - 0
     - 0 (functional)
     - traffic at speed through the functional inputs of the SRAMs
   * - ``mbist``
     - 0.941 ns
     - 0
     - 0
     - 1 (BIST)
     - the march test at speed through the BIST inputs of the SRAMs
   * - ``shift``
     - 10 ns
     - 1
     - 1
     - free
     - scan shift on ``clk``

``pclk`` has a period of 10 ns in every mode. In ``shift`` the test clock mux selects ``clk``, so the ``pclk`` registers are timed on ``clk``, and every port is held to 40% of the period. The BIST select is set on the output of the select register of each of the six controllers. Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with derates of 5% on cells and nets and 10% on the SRAM macros. Each level has one constraint file for all modes, which takes the mode from ``SIGNOFF_MODE``.

Scan
----

Flip-flops are mapped to DFFHQN cells in synthesis and swapped for SDFH cells (QN only) by a script after the floorplan. The chains are stitched by location after a first global placement, four in each bank and four at the top, and every chain at a level is held within 10% of the longest at that level (Targets). All scanned flip-flops shift on ``clk`` while ``scan_en`` is 1, the gated ones included.

No chain crosses from one level to the other, so no lockup latch is needed between the banks' clock trees and the top's. The top's scan ports stand on the south edge, and their wires climb the channels to the band and drop to each bank's north edge.

.. list-table::
   :header-rows: 1

   * - Top ports
     - Chains
     - Partition pins
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - top chains 0 to 3, with the payload stages
     - none
   * - ``scan_in[7:4]``, ``scan_out[7:4]``
     - chains 0 to 3 of bank 0
     - ``u_bank0.scan_in[3:0]``, ``u_bank0.scan_out[3:0]``
   * - ``scan_in[11:8]``, ``scan_out[11:8]``
     - chains 0 to 3 of bank 1
     - ``u_bank1.scan_in[3:0]``, ``u_bank1.scan_out[3:0]``
   * - ``scan_in[15:12]``, ``scan_out[15:12]``
     - chains 0 to 3 of bank 2
     - ``u_bank2.scan_in[3:0]``, ``u_bank2.scan_out[3:0]``
   * - ``scan_in[19:16]``, ``scan_out[19:16]``
     - chains 0 to 3 of bank 3
     - ``u_bank3.scan_in[3:0]``, ``u_bank3.scan_out[3:0]``

Four flip-flops stay off the chains, the two asynchronous-clear stages of the ``clk`` reset synchronizer and the two of the ``pclk`` reset synchronizer. The kit's only flip-flop with an asynchronous clear (DFFASRHQNx1) has no scan form. The plain stages after them are scanned, and ``test_mode`` holds the synchronizers' outputs inactive while they shift. No chain ends on the first stage of a synchronizer, so no scan output comes straight from a flip-flop that samples an asynchronous signal.

Floorplan
---------

The die has its long edges north and south. The banks stand in one row of four along the south edge, all R0, with a channel between each two. The top's two macros stand in a column at the east end of the bank row, and the top's logic in a band along the north edge. The floorplan script computes every position from the LEF sizes of the bank and the macros and from the synthesized netlist. The die's width is four banks, three channels and the column, and its height is the bank's plus the band's, so the die follows from the bank's size.

The top has so far been placed only on stand-in bank views of 74.0 x 195.2 µm (run top-place-stub), which gave a die of 376.7 x 249.2 µm (1.51:1) and the positions below. The bank as built is wider and taller (Bank), so the die grows with it and every region east of bank 0 moves east. The positions are to be taken again from the placement on the bank's own views.

.. list-table::
   :header-rows: 1

   * - Region
     - Position in run top-place-stub (µm from the south-west corner)
     - Contents
   * - banks 0 to 3, all R0
     - x from 0, 86.0, 171.9 and 257.9, y 0 to 195.2
     - one bank each, every port on its north edge
   * - channels
     - 11.9 wide between the banks, y 0 to 195.2
     - APB and test wires from the south edge, power, repeaters only
   * - east column
     - x 332.5 to 376.7, logic in y 38.1 to 195.2
     - slot FIFO and patch queue macros and their logic, result FIFOs, reassembler, patch output registers, top BIST
   * - north band
     - full width, y 195.2 to 249.2
     - the regions below, the rest a routing channel
   * - band over each bank
     - the width of the bank, y 196.3 to 209.0
     - the band registers at the bank's edge, the bank's stage of the write chain and its write buffer
   * - ingest
     - x 0 to 9.8, y 209.5 to 248.7
     - field input registers
   * - payload stage 1
     - x 120.1 to 130.8, y 209.5 to 248.7
     - first payload stage, at about 0.32 of the width
   * - centre
     - x 141.7 to 235.0, y 209.5 to 248.7
     - hash, dispatch, allocator, AXI engine, APB slave, bridge and registers
   * - payload stage 2
     - x 313.5 to 326.8, y 209.5 to 248.7
     - second payload stage

The top's BIST controller stands in the east column beside its two macros, so that its 256-bit data and compare buses stay off the band. The result FIFOs stand with the reassembler, whose pop and head would otherwise cross the band and back within one cycle.

Bank
^^^^

The five macros are 16.72 x 84 µm with their pins on the west edge, and each has a halo of 2 µm. They stand in two rows. Key ways 0 to 2 fill the upper row, on the north side, and key way 3 and the meta macro stand in the lower row. Each macro has a logic column on its west side, where its pins are, and its wrapper's registers stand there. The placer is given no regions inside the bank and spreads the rest of its logic over the columns and the centre strip between the rows.

The floorplan script fixes the bank's width and derives its height. The placement area, which is the core less the macros and their halos, must hold the cell area after scan substitution, taps included, at a starting utilization of 54%. From the synthesized netlist (table of levels) the script derives the figures below (run bank-place-80). The columns are measured from macro to macro, halos included.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - flip-flops, all swapped for scan flip-flops
     - 6,572
   * - cell area after synthesis
     - 3,239.2 µm²
   * - growth by scan substitution
     - 479.1 µm²
   * - taps
     - 103.6 µm²
   * - area to place
     - 3,821.9 µm²
   * - macros with their halos
     - 8,690.3 µm²
   * - die
     - 79.97 x 204.93 µm
   * - start utilization
     - 53.9%
   * - logic column beside each macro of the upper row
     - 9.2 µm
   * - logic column beside each macro of the lower row
     - 22.2 µm
   * - centre strip between the macro rows
     - 28.3 µm

The plan's bank was 74 µm wide. With this netlist it would be 222 µm tall, and its upper logic columns would keep only 3.2 µm between the halos of neighbouring macros, so the bank was widened to 80 µm.

North band
^^^^^^^^^^

The band's height is set by the wires that run along it, not by its cells. The floorplan script places each cell of the netlist at the anchor of its region, counts the nets that cross each channel between the banks and sizes the band for the worst of them. The nets run on M4 and M6, which give 35.35 tracks per µm of height once the M6 straps are taken off, and they are held to 55% of those tracks. The plan allowed 70%, but the first global routes of the top overflowed in the band at 70% and at 60%, and 55% left 183 tracks of overflow within the real tracks (run top-grt-1). The plan's count of about 1,000 nets was too low.

.. list-table::
   :header-rows: 1

   * - Channel (run top-place-stub)
     - Long nets across it
   * - between bank 0 and bank 1
     - 1,265
   * - between bank 1 and bank 2
     - 1,307
   * - between bank 2 and bank 3
     - 1,227

At 70% the worst channel needed 52.8 µm and the band was 54.0 µm. At 55% the worst channel, with 1,299 nets, needs 66.8 µm, and with a margin of 1.08 µm the band is 68.0 µm, which makes the die 400.8 x 273.0 µm (1.47:1, run top-grt-1). The west edge within the band carries the 706 pins of ``fld_`` and ``pay_in`` on M4 and M6, since no horizontal layer of the top runs over bank 0.

The payload stages divide the bus's path into a stretch within the input budget from the west edge to stage 1, a full cycle from stage 1 to stage 2, and a stretch within the output budget from stage 2 to the east edge.

The top's logic regions are sized from the synthesized netlist at 46%. The band's area is set by its wires and is several times what the top's cells need, so the rest of the band is a routing channel that holds only repeaters, and the top's utilization over the whole band stays far below 46% (Design review).

East column
^^^^^^^^^^^

The column holds the two macros, 33.25 µm wide, and a logic strip of 8.0 µm on their west side. Both macros stand R0 with their west edges, where their pins are, on the strip, the slot FIFO's (33.25 x 46.8 µm) at the top of the column below the band and the patch queue's (8.36 x 33.6 µm) below it. Their wrapper registers stand in the strip, about 6 µm wide after the halos, and in the column below. The reassembler, the result FIFOs, the patch output registers and the top's BIST fill the rest of the column.

Channels and pins
^^^^^^^^^^^^^^^^^

The south edge carries 125 signal pins (83 for APB and 42 for test). A channel holds about 250 tracks on M5 and 187 on M7, so even if all of them climbed one channel they would take under a third of its tracks.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Placement
   * - west
     - ``fld_valid``, ``fld_ready``, ``fld_data``, ``pay_in``
     - within the band, on M4 and M6
   * - east
     - ``pay_out``
     - within the band, on M4 and M6
   * - east
     - ``pat_valid``, ``pat_ready``, ``pat_data``
     - beside the reassembler in the east column
   * - north
     - ``m_axi_*``, ``clk``, ``rst_n``
     - at the centre
   * - south
     - ``pclk``, ``presetn``, ``apb_*``, ``test_mode``, ``scan_en``
     - at the foot of the channel between banks 1 and 2
   * - south
     - ``scan_in`` and ``scan_out`` of top chains 0 and 1 and of banks 0 and 1
     - at the foot of the channel between banks 0 and 1
   * - south
     - ``scan_in`` and ``scan_out`` of top chains 2 and 3 and of banks 2 and 3
     - at the foot of the channel between banks 2 and 3

The bank's 382 signal pins stand on its north edge on M5, one in every four tracks. They are grouped by prefix, from west to east ``dsp_``, ``res_``, ``alc_``, the clock, reset and ``ctl_`` pins, the test and scan pins, and ``wrq_``.

Routing layers
^^^^^^^^^^^^^^

The banks route on M1 to M6 and the top on M1 to M7, with M8 and M9 for the top's power only. Over a bank the top has only M7, which is vertical, so every horizontal wire of the top runs in the band or in the east column, and the band reaches the banks' pins on M5 and M7.

Power grid and IR drop
^^^^^^^^^^^^^^^^^^^^^^

The bank's grid has M1 and M2 rails under the cell rows and M5 and M6 straps, with its pins on M6. The macros' supply pins are on M4 and are joined to the M5 straps. The top has the same rails and straps in its logic regions and adds M7, M8 and M9 straps over the whole die, with its pins on M9. The top's M7 straps join each bank's M6 pins. Over the top's two SRAMs the M5 and M6 straps stand at a pitch of 2.7 µm, a quarter of the logic regions' 10.8 µm, since the narrow register file had only one strap at the wider pitch and its supply pins dropped 2.3% to 2.7%; those straps join the M7 straps directly.

The static IR-drop limit of 3% per rail is shared as 1% in the bank and 2% at the top, because a cell in a bank sees the top's drop at the bank's pins added to the bank's own. The top's drop analysis adds each bank's power from the bank's own sign-off run (36.9 mW a bank). SRAM power is given in Memories, and the logic's power comes from the activity of the workload run: sign-off measured 185.8 mW for the block with its banks, 160.3 mW of it in the macros (run top-signoff-1).

Clock latency budget
--------------------

The clock enters at the centre of the north edge. Its tree has an early branch for the port registers, a main branch for the banks and the registers at their edges, and a free part for the rest of the top.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Branch
     - Latency from the ``clk`` pin at SS
     - Balance
   * - every port register of the top (``fld_``, both payload stages, ``pat_``, ``m_axi_``)
     - early
     - at most about 200 ps
     - within 30 ps of their mean
   * - ``clk`` pins of the four banks
     - main
     - 167 to 172 ps as built (run top-route-3)
     - none of its own
   * - registers inside a bank
     - bank tree
     - the bank's pin latency plus its insertion delay, which is stated in its abstract
     - set by the bank's tree
   * - band registers at the bank edges (dispatch, result, allocation, write buffer, reset)
     - main
     - the same as the port registers inside their bank
     - within 30 ps of that
   * - other ``clk`` registers of the top
     - free
     - between the two
     - set for timing by the tree builder

The port budgets count from the mean arrival of the clock at the port registers, and the peers time the same interfaces against the chip's clock at the block's pins. A port with a budget of 0.4 to 0.5 ns leaves little room for latency, so every port register is kept on the early branch, close to the pin in time and alike for every port. The registers of ``fld_`` at the west edge and of ``pat_`` in the east column lie about 200 µm and 300 µm of wire from the clock pin, and these two set the branch's length.

The signed-off bank's tree (run bank-signoff-4) gives a mean insertion delay of 291.5 ps at SS and 164.5 ps at FF from its ``clk`` pin, with a skew of 26.9 ps at SS, and sign-off's mean at the bank's port registers is 305.7 ps at SS. These are the current figures of the bank, and the band registers at the bank edges are to be balanced to them. Once they match the arrival inside their bank, the paths across the boundary see no skew and the bank's port budgets hold as derived. No path runs between a register of the early branch and one of the main branch without a register of the free part in between (hash stages, result FIFO and patch queue, write chain and AXI engine), and those stages take up the difference between the two branches. ``pclk`` has its own small tree from its pin on the south edge.

As built (run top-route-3, the final layout of the top, with extracted parasitics at SS), the tree does not have the early branch. Its 12,294 ``clk`` registers arrive at a mean of 483.5 ps with a skew of 111.4 ps, and the port registers at a mean of 470.6 ps, all within 32 ps of that mean. The banks' ``clk`` pins are reached at 167 to 172 ps, so that with the bank's insertion delay of 291.5 ps their registers are clocked at about 460 ps, within some 25 ps of the top's registers at the band, as the main branch intends. The port registers therefore miss the early branch's 200 ps by about 270 ps (Design review, row 24), and the port budgets of Integration notes count from their mean of 470.6 ps. The tree is built of BUFx12f and BUFx16f buffers in leaves of at most 16 registers, and every leaf buffer stands at the centre of its registers, which holds each register's clock edge at the typical corner under the 60 ps that sign-off allows.

Timing budgets between the levels
---------------------------------

Every path across the boundary runs in one cycle between a band register over the bank and a register at the bank's port, and the two are clocked alike (Clock latency budget). The band register over each bank is at most about 60 µm of wire from the bank's pins, and at SS a register and that wire take well under 300 ps. Each side of the boundary is therefore given 0.30 ns. That leaves the bank's own port paths 613 ps of the period after the setup uncertainty, which is ample because a register stands at every port. The minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - Modes
     - Bank ports
     - Input and output delay outside the bank
     - Input driver
     - Output load
   * - ``func``, ``mbist``
     - every port but ``clk``
     - 0 to 0.30 ns
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - ``shift``
     - every port but ``clk``
     - 0 to 4.0 ns
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF

These budgets are recorded in the bank's sign-off configuration. The top is timed with the bank's Liberty view, and the project's flat timing check over both levels with extracted parasitics confirms them in the assembled design. The top's own port budgets are given in Integration notes (Port budgets).

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
     - Checked by
     - Result
   * - packet clock
     - 1.0625 GHz, setup at SS, hold at SS and FF
     - sign-off timing in every mode, flat timing check across both levels
     - met: bank setup +96.6 ps at SS, hold +8.1 ps at FF (bank-signoff-4); top +20.9 ps and +8.5 ps (top-signoff-1); flat +8.8 ps and +8.2 ps (top-route-3)
   * - clock uncertainty
     - 28 ps for setup, 8 ps for hold
     - sign-off timing
     - applied in every mode (sdc check of both sign-off runs)
   * - throughput
     - 900 fields per 1,000 cycles with 25% of fields missing
     - ``workload`` run, ``FIGURE fields_per_kcycle``
     - 1000 (RTL, both sign-off runs)
   * - hit latency
     - at most 20 cycles from field accepted to ``pat_valid``, without contention
     - ``latency`` run, ``FIGURE hit_latency_cycles``
     - 16 (RTL, both sign-off runs)
   * - memory BIST
     - March C- of all 22 macros over APB within 15,000 cycles, pass status for each macro
     - ``mbist`` and ``mbist_fault`` runs, ``FIGURE mbist_cycles``
     - 5131, every macro's status checked (RTL)
   * - SRAM paths
     - no BIST or scan logic between read data and capture flip-flop, 40 ps of setup slack on functional SRAM paths
     - the project's SRAM slack script
     - setup slack bank +488.9 ps, top +410.8 ps; read data reaches its capture flip-flops through buffers only in the bank (``make targets`` on top-route-3); that structural check does not read the top's netlist, whose two SRAMs are not checked for it
   * - threshold voltage
     - at most 25% of cells SLVT
     - sign-off cell figures
     - bank 1.9%, top 4.8% at its final stage, 2.5% overall at placement (``make targets``)
   * - static IR drop
     - 3% per rail, shared as in Power grid and IR drop
     - sign-off of each level
     - bank 0.635%, top 1.700% with the banks' power, 2.335% in all
   * - scan
     - four chains in each bank and four at the top, each within 10% of the longest at its level, payload flip-flops included
     - chain stitching report, scan shift simulation
     - 4 x 1,643 in the bank, 3,102 to 3,103 at the top, all 20 shifted through on the routed netlists
   * - floorplan
     - utilization, channels, pin sides, macro orientation and routing layers as in Floorplan
     - the project's floorplan check
     - bank start utilization 53.9%; three of the top's nine logic regions outside 46% +- 5 points (``signoff/pending``)
   * - port budgets
     - the top's in Integration notes, the bank's in Timing budgets between the levels
     - sign-off timing of each level, flat timing check
     - met at both levels and flat
   * - size
     - as in the table of levels
     - synthesis
     - within the limits after synthesis (table of levels)
