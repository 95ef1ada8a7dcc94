Protocol models
===============

Two Murphi models check the rules by which a bank forwards inserts in flight and by which the top releases patches, at the smallest sizes at which requests collide. ``formal/bank_pipeline.m`` follows one bank cycle by cycle, with its tables and the stalls of the specification. ``formal/patch_order.m`` follows the messages between two banks, the reassembler, the patch queue and the AXI write port, and treats a message that its receiver does not expect as an error. Both are checked with rumur by ``make model``, which runs outside CI. What the models found, and how they settle points that the specification leaves open, is given at the end, with each counterexample as a testbench case.

Bank pipeline model
-------------------

The model holds one bank with these tables and registers:

* the key SRAM, one key per way and set, with a key standing for its bytes and length
* the meta SRAM, one word per set holding a valid bit and a handle for each way
* the in-flight table, with set, key, way, state (waiting for its grant, written or refused), handle and base meta word of each entry
* the per-bank round-robin pointer
* the input register, the stages from read issue to compare, and the result queue with its result credits

Each lookup in a stage carries its read data (the key and meta words of its set at read issue) and its snapshot, the entries of its set that were waiting for a grant when it read, together with every entry that an older lookup allocates before it compares. A hit on a waiting entry returns its handle when the grant arrives, and a hit on a refused entry returns the null handle.

One rule is one clock cycle. Its parameters are the environment's choices for that cycle: a lookup of any key or none, the grant of the oldest request (granted, refused or none), and a result credit returned or not. Within a cycle the grant and its SRAM write come first, then the compare, the advance of the stages and the read issue, the result port, and the release of table entries. The grant writes the key way and the meta word in one port cycle, which blocks the read issue of that cycle. A miss takes a victim among the ways with no insert pending, which is the first invalid way of its base meta word, or else the round-robin way moved on past the pending ways. Each insert's base is the newest committed meta word of its set (its read data, or the word of the youngest entry of its set written after its read), and it takes every later meta write to its set by an older entry. A refused entry writes nothing. An entry is released once it is written or refused, no lookup between read issue and compare holds it in its snapshot, and no younger entry of its set waits for a grant.

The stalls are those of the specification: the compare stage waits while the result queue is full, and a miss waits while every way of its set has an insert pending. While the compare stage waits, every stage behind it and the read issue wait too. A read is issued only while the table has a free entry for it and for every lookup between read issue and compare (see Findings).

Handles are taken from a pool of 6 and renumbered by first use after every cycle, and the keys of the three-key set are renumbered the same way. Each handle has an owner (the key whose insert received it), which is a checking variable and not part of the bank.

.. list-table:: Sizes
   :header-rows: 1

   * - Parameter
     - Main run
     - Drain run
     - RTL
   * - sets, and keys in them
     - 2 (3 keys and 1 key)
     - 1 (3 keys)
     - 256 sets, any keys
   * - ways
     - 2
     - 2
     - 4
   * - in-flight entries
     - 3
     - 3
     - 8
   * - read-to-compare distance
     - 2
     - 3
     - 3
   * - result queue, result credits
     - 3, 1
     - 3, 1
     - set by the RTL, 8
   * - grant latency
     - any, 1 cycle or more
     - any, 1 cycle or more
     - fixed

A grant latency that may take any value of at least one cycle, with grants in request order, includes every fixed latency, so no bound is needed.

.. list-table:: Properties
   :header-rows: 1

   * - Name
     - Checks
   * - ``no second copy of a key``
     - a key is never valid in more than one way, or valid and waiting for an insert at the same time (ownership)
   * - ``meta handle belongs to the key of its way``
     - every valid way holds a non-null handle whose owner is the key in that way (data)
   * - ``inserted keys stay while the set has room``
     - while no more than WAYS different keys of a set have started an insert, every stored key is still valid
   * - ``outcome carries another key's handle`` (assertion at the result port)
     - an outcome holds the handle of its own key or the null handle
   * - ``outcome out of lookup order`` (assertion at the result port)
     - outcomes leave in lookup order, none lost or repeated
   * - deadlock (every run)
     - no state in which every choice of the environment leaves the state unchanged
   * - ``bank can drain`` (liveness, drain run only)
     - from every state the bank can reach the empty state with no entries left

The liveness search costs about five times the safety search, so it runs only on the one-set model, at the distance of the RTL. Covers confirm that both runs reach a miss held while every way is pending, a lookup held between read and compare, a hit on a waiting, a written and a refused insert, a refused insert with a younger insert to its set, a base meta word taken from an insert written after the read, base snooping and the replacement of a valid way.

The model leaves out key lengths and parity (a key is only its identity), the arena write queue and its credits, the input FIFO and dispatch credits (one input register), the table clear, BIST and reset. It has two sets of two ways and three entries, against 256 sets of four ways and eight entries in the RTL. The model holds the stages behind a waiting compare stage. A pipeline that instead sends those lookups round again to read anew is not covered by it, and relies on the testbench cases below.

Patch order model
-----------------

The model holds two banks and the top. Fields are accepted in order into the slot FIFO and the named bank's input FIFO, against a dispatch credit. A field of bad length takes no bank. Each bank is reduced to its outcomes and write numbers, one lookup at a time in its own order. A lookup inserts (a new handle, one arena write, the write number after that write), is refused (the null handle), or hits on the bank's last inserted key. The hit carries that insert's write number as a hit in flight, or the bank's write count at that point as a hit in the SRAM. The outcome goes to the top's result FIFO of the bank against a result credit, and the write goes to the top's write buffer against a write credit. Writes of both banks are issued in any order, at most two outstanding, and their responses return in issue order, each OKAY or failed. The AXI engine counts each OKAY against the bank of the write. The reassembler pops the slot FIFO, takes the head of the named bank's result FIFO and places the patch with its release tag (bank and write number) in the patch queue. The head patch leaves when it has the null handle or its bank's OKAY count has reached its write number, and the sink takes a patch whenever that rule fires. After a failed response no field is accepted, and that bank's OKAY counter stops, so the patch of the field that inserted the key and every patch behind it are held.

Write numbers are kept relative to the bank's OKAY count, so the 10-bit wrap of the RTL is not modelled. The RTL's signed 10-bit compare is safe, because a tag can never be further from the count than the fields in flight, at most 256 in the slot FIFO and 128 in the patch queue, which is 384 and less than 512.

.. list-table:: Sizes
   :header-rows: 1

   * - Parameter
     - Model
     - RTL
   * - banks
     - 2
     - 4
   * - slot FIFO
     - 4
     - 256
   * - bank input FIFO, dispatch credits
     - 1
     - 8
   * - result FIFO per bank, result credits
     - 2
     - 8
   * - write buffer per bank, write credits
     - 1
     - 4
   * - AXI writes outstanding
     - 2
     - 16
   * - patch queue
     - 2
     - 128

.. list-table:: Properties
   :header-rows: 1

   * - Name
     - Checks
   * - ``patch out of arrival order``
     - patches leave in field order, none lost or repeated
   * - ``patch carries a handle whose write has not returned OKAY``
     - a patch with a handle leaves only after that handle's write has returned OKAY
   * - ``patch carries the handle of a failed write``
     - after a failed write no patch with its handle leaves
   * - ``outcome paired with another field``
     - the reassembler joins each slot with the outcome of the same field
   * - ``lookup into a full bank FIFO``, ``outcome arrives at a full result FIFO``, ``write arrives at a full write buffer``, and a credit returned with nothing taken
     - no message reaches a receiver that cannot take it, so no outcome is lost under stalls
   * - ``patch stream drains unless a write failed`` (liveness)
     - from every state, either a write has failed or every queue can be emptied

The deadlock detection of rumur is turned off for this model, because after a failed write the block stops by design. The liveness property covers deadlock while no write has failed. Covers confirm a patch waiting for its write response, a hit waiting on a write of an earlier field, an outcome waiting for a result credit, the last result FIFO entry filled while the slot FIFO is full, a failed write while patches wait, and a patch ahead of the failed write leaving after the error.

The model leaves out the bank pipeline (covered by the other model), addresses, strobes and the split of AW and W, reset, the 10-bit wrap, and cycle timing. Whether a patch can leave in the cycle of its write response is therefore a testbench check.

Running
-------

``make model`` in ``formal/`` (or from the top through its ``model`` target) builds each run with rumur, compiles it with ``cc -O2 -mcx16`` and ``-lpthread``, and runs it with 4 threads, 300 s and 8 GB of virtual memory. A run that fails to build, runs out of time or memory, or ends otherwise than expected is a FAIL, and the target exits non-zero. Each faulty rule of the table below is a constant of the model that the target sets with ``sed``, and its run must end with the named error. The logs and traces are written to ``build/formal/``.

A third, smaller proof stands beside the models. ``formal/replay.sv`` holds the bank's replay control with every input from the rest of the bank free, twice, and ``make replay-proof`` (``make -C formal replay``, outside CI) proves by k-induction with SBY that the copy whose ``replay_q`` is tied to 1 agrees with the other on every signal that the bank reads. The same target first compares the copy with ``rtl/ddu_bank.sv`` and sees two wrong ties (``replay_q`` or ``stale_q`` at 0) fail. It settles one surviving mutant of sign-off's mutant check as equivalent (runs rtl-mutants-4 and replay-proof-1).

.. list-table:: Results of ``make model`` (4 threads)
   :header-rows: 1

   * - Run
     - Constants
     - Result
     - States
     - Time (s)
   * - ``bank_pipeline``
     - as in the file
     - no error
     - 3,510,657
     - 137
   * - ``bank_pipeline_drain``
     - ``SETS=1 KEYS=3 DISTANCE=3 CHECK_DRAIN=true``
     - no error, liveness proved
     - 1,083,289
     - 178
   * - ``bank_pipeline_free_by_count``
     - ``FREE_BY_COUNT=true``
     - ``no second copy of a key`` failed
     - 83,737
     - 1
   * - ``bank_pipeline_meta_from_pending``
     - ``META_FROM_PENDING=true``
     - ``meta handle belongs to the key of its way`` failed
     - 4,832
     - 0
   * - ``bank_pipeline_wait_on_full_table``
     - ``RESERVE_AT_READ=false ENTRIES=2``
     - deadlock
     - 591,863
     - 13
   * - ``patch_order``
     - as in the file
     - no error, liveness proved
     - 7,725,662
     - 97
   * - ``patch_order_count_after_error``
     - ``COUNT_AFTER_ERROR=true``
     - ``patch carries the handle of a failed write``
     - 30,002
     - 0
   * - ``patch_order_shared_count``
     - ``SHARED_COUNT=true``
     - ``patch carries a handle whose write has not returned OKAY``
     - 3,241
     - 0
   * - ``patch_order_send_without_credit``
     - ``SEND_WITHOUT_CREDIT=true``
     - ``outcome arrives at a full result FIFO``
     - 3,291
     - 0

The whole target took 7 min 48 s. A faulty run stops at its first error, and with four threads its state count and trace can differ from one run to the next. The target was also seen to fail with a limit of 5 s (four runs timed out), with a misspelled constant, and with a faulty rule switched off in its run. The table-full variant runs with two entries, because at three entries its deadlock is first reached after 5.3 million states (208 s).

Findings
--------

The rule that a miss waits at compare while the table is full deadlocks. The waiting miss holds in its snapshot every entry that was pending at its read, and the lookups behind it hold theirs. None of those entries can be released, and no other entry exists. In the trace, three new keys of one set arrive in consecutive fields, the first two take both entries, and the third waits at compare for an entry that only its own compare could free. The bank therefore stalls the read issue instead, while the table count plus the lookups between read issue and compare reaches the number of entries. A miss at compare then always finds a free entry, and the liveness property holds. With eight entries and a distance of three, a read waits once six entries are in use and two lookups are between read issue and compare.

A key whose insert is refused still takes part in the victim choice while its insert is pending. With the ways of a set taken by one stored key and one pending insert, a third new key displaces the stored key, and the pending insert may then be refused. The set has then stored only two keys, yet one of them was displaced. The statement that no key is displaced while a set has held no more than four different keys since the last clear therefore counts every key whose insert was started, refused ones included. The model checks it in that form.

Decisions
---------

The specification leaves these points open, and the models fix them as follows.

* While the compare stage waits, every lookup between read issue and compare waits with it and keeps its read data, and no read is issued.
* A compare in the cycle of an SRAM write sees that entry as written, and an entry allocated in that cycle starts from the meta word just written.
* A snapshot holds only the entries of the lookup's own set that wait for a grant. A lookup that sees two entries of its key (a refused one and a later retry) takes the youngest.
* A lookup whose read data shows a key that an insert written after the read has displaced still hits on it, with the displaced key's handle. The bytes at that handle are still that key's, and every field read after the displacing write misses it.
* The model's round-robin pointer moves to the way after the victim when a valid way is replaced, and stays when an invalid way is taken. The design instead advances its pointer by one at every granted insert of the bank, as Interface (Bank and set of a key) states. Both choose only among ways with no insert pending, which is all that the invariants depend on, so the model's results hold for the design's rule too.
* A patch with the null handle waits for no write response.
* After a failed response, the bank's OKAY counter stops until ``rst_n``. This holds the patch of the field that inserted the key and every later patch, while earlier patches still leave.

Counterexamples as testbench cases
----------------------------------

Keys and handles in the traces are renumbered after each step (the first key or handle in use becomes 1), so a key can change its number between steps. Lines that only report undefined fields are left out of the excerpts.

Entry freed by a cycle count
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

One key in three consecutive fields of one bank, while the outcomes of earlier fields fill the result queue. The first of the three inserts the key, and its grant arrives in the cycle after its compare. The third read before that SRAM write and is then held at compare for one cycle by the full result queue. The entry was freed two cycles after its write, while the third field still needed it, so the third field misses and inserts the key a second time.

.. code-block:: text

   invariant "no second copy of a key" failed
   Rule "cycle", credit_return: true, grant: GRANT, lookup: 0 fired.
   keys[0][0]:1
   meta[0][0].valid:true
   meta[0][0].handle:1
   table[1].state:WRITTEN
   Rule "cycle", credit_return: false, grant: NO_GRANT, lookup: 0 fired.
   table_count:0
   result_count:2
   Rule "cycle", credit_return: false, grant: NO_GRANT, lookup: 0 fired.
   table[1].state:WAITING
   table[1].key:1
   table_count:1

Testbench case: send a new key in 2, 3 and 4 consecutive fields to one bank while ``pat_ready`` is held low long enough that the bank has no result credit when the later fields compare. Release ``pat_ready`` after 0 to 12 cycles, with write responses 32 cycles after each write. Every run must give one insert (``INSERTS`` up by 1, one AXI write) and the same handle in every patch of the key.

Meta word built from a pending insert
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Two new keys of one set in consecutive fields. The first takes way 0 and is refused, and the second takes way 1 and is granted. With the second insert's meta word built from the first insert's pending entry, it writes way 0 as valid with handle 0, while the key SRAM of way 0 holds no such key. With base snooping, the refused entry changes nothing and way 0 stays invalid.

.. code-block:: text

   invariant "meta handle belongs to the key of its way" failed
   Rule "cycle", credit_return: false, grant: REFUSE, lookup: 0 fired.
   table[1].state:REFUSED
   Rule "cycle", credit_return: false, grant: GRANT, lookup: 0 fired.
   keys[0][1]:1
   meta[0][0].valid:true
   meta[0][0].null_handle:true
   meta[0][1].valid:true
   meta[0][1].handle:1

Testbench case: set ``ARENA_LIMIT`` to 2 after a clear, so that a key of 9 to 16 bytes is refused and a key of 1 to 8 bytes gets handle 1. Send such a long key A and a short key B of one bank and set in consecutive fields, after a key X of A's length was stored in A's victim way before the clear. A's patch must be null and B's must carry handle 1. The meta word of the set (read from the meta SRAM model) must show only B's way valid. Later fields with A and with X must be counted as ``NULLS``, never as ``HITS``.

Miss waiting for a full table
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With ``RESERVE_AT_READ`` false and two entries, three new keys of one set arrive in consecutive fields. The first two take both entries and are granted, and the third waits at compare for an entry that it holds itself. The trace ends in a state from which no choice of the environment changes anything.

.. code-block:: text

   deadlock
   Rule "cycle", credit_return: false, grant: GRANT, lookup: 0 fired.
   keys[0][1]:2
   meta[0][1].valid:true
   table[2].state:WRITTEN
   result_count:0
   Rule "cycle", credit_return: true, grant: NO_GRANT, lookup: 1 fired.
   input.full:true
   credits:1

Testbench case: send new keys to one bank back to back until the table is full, four to each of two sets in turn, then one more new key to each of the two sets, with ``pat_ready`` low for 0 to 20 cycles at the start. Every field must get its patch within 2,000 cycles, and ``INSERTS`` must rise by 10.

OKAY counter running on after a failed write
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Two new keys of one bank, each with its write outstanding. The first write fails and the second returns OKAY. A counter that counts on reaches the first patch's write number, and that patch leaves with the failed handle.

.. code-block:: text

   patch carries the handle of a failed write
   Rule "write issued", b: 1 fired.
   Rule "write response", okay: false fired.
   write_error:true
   Rule "write response", okay: true fired.
   patches[1].ahead:0
   Rule "patch sent" fired.

Testbench case: two new keys to one bank in consecutive fields, a hit before them in another bank, and the AXI slave answering the first write with SLVERR and the second with OKAY. The hit's patch must leave. No patch may carry ``ERROR_HANDLE``, the first key's patch and every later one must be held, ``STATUS.WRITE_ERROR`` must be set and ``ERROR_HANDLE`` must hold the first key's handle.

One OKAY counter for all banks
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A new key in bank 1, then a new key in bank 0. Bank 0's write is issued and returns OKAY while bank 1's write is still in its bank. A shared counter releases bank 1's patch before its write has returned.

.. code-block:: text

   patch carries a handle whose write has not returned OKAY
   Rule "lookup", kind: INSERT, b: 0 fired.
   written[0]:1
   Rule "write sent", b: 0 fired.
   Rule "write issued", b: 0 fired.
   Rule "write response", okay: true fired.
   written[0]:0
   written[1]:0
   patches[1].ahead:0
   Rule "patch sent" fired.

Testbench case: a new key to bank 1 and a new key to bank 0 in consecutive fields, with the first write's response OKAY at once and the second's 100 cycles late. The second field's patch must leave only after the second response, from the next cycle on.

Outcome sent without a result credit
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A field to bank 1 heads the slot FIFO, and three fields to bank 0 follow. The reassembler waits for bank 1's outcome while bank 0 sends its three, and the third reaches a result FIFO of two entries that is already full, and is lost.

.. code-block:: text

   outcome arrives at a full result FIFO
   Rule "outcome sent", b: 0 fired.
   result_count[0]:2
   Rule "outcome sent", b: 1 fired.
   Rule "patch queued" fired.
   Rule "field accepted", bad_length: false, b: 0 fired.
   Rule "lookup", kind: REFUSED, b: 0 fired.
   Rule "outcome sent", b: 0 fired.

Testbench case: hold ``pat_ready`` low until the patch queue and the result FIFOs are full, then send 20 more fields of hits to one bank, and release ``pat_ready``. In a second run, send five new keys of one set of bank 0, so that the fifth waits while every way is pending, followed by 20 hits to bank 1. Every field must give exactly one patch, in arrival order, and ``FIELDS`` must equal the patches received.

Refused key in the victim choice
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

This case is the first counterexample of the bank model, found with the displacement property counting only stored keys. It is allowed behaviour, which the testbench's reference model must predict. Three new keys A, B and C of one set in consecutive fields, with two ways. A is stored in way 0 and B is pending in way 1 when C misses, so C displaces A. B is then refused.

Testbench case: set ``ARENA_LIMIT`` to 5 after a clear and send five new keys of one set in consecutive fields, the fourth of 9 to 16 bytes and the others of 1 to 8 bytes. The fourth is refused and the fifth gets handle 4. The reference model must allow the fifth key to displace one of the first three, and a later field with the displaced key to be inserted again with a new handle.
