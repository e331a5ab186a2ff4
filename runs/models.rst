Protocol model runs
===================

The runs below checked the Murphi models of the register bridge and the event DMA (see the protocol models document). Rumur is the Debian package, version v2025.02.02. Every verifier was compiled with ``cc -O2 -mcx16`` and ran with 4 threads on the shared 15-core machine, unless a line says otherwise.

Bridge
------

The first bridge model had three operations on source 0 and two on source 1, one duplicated message in each direction, and the token as a symmetric type (``scalarset``). It ran past the five-minute limit with 15 threads::

   thread 2: 1240000 states explored in 246s, with 422350 rules fired ...

Symmetry reduction over 8 token values cost most of the time. Tokens became a plain range, and a new session takes the lowest token that nothing holds. The verifier then explored about 150,000 states per second, but the state count grew without settling (18 million after 120 s). The cause was a free loss. When the response channel was full the unit dropped its answer, so a host could abandon its open and open again without end. The unit now waits for room in the response channel, and losses, retries and early time-outs each have a budget.

.. table:: Bridge model cuts

   ================================================ ============ ======= ==================================
   Configuration                                    States       Time    Result
   ================================================ ============ ======= ==================================
   3 + 1 operations, 1 retry, 1 duplicate, 1 loss   29,287,725   237 s   no error, too close to the limit
   as above, no duplicated response                 7,626,915    48 s    no error
   same, old rule                                   5,011,963    34 s    no error, so the old rule passed
   2 retries                                        over 280 s           stopped
   2 + 1 operations, 2 retries (final)              26,458,811   157 s   no error
   ================================================ ============ ======= ==================================

The old rule passed with one retry, because the duplicated open needs two copies: one of the open and one of the later write. Retries were raised to 2, and the scripts were cut to a write and a read on source 0 and a reset write on source 1. The old rule then failed at once::

   Assertion failed: build/model/bridge_old.m:420.3-59: request executed twice
   3487 states, 6314 rules fired in 0s.

Two more checks were added to the final model: the invariant that the register holds the last executed write, and a first session that crosses the wrap of the sequence space. A variant with two table entries that takes requests during a pending reset then failed with that invariant::

   invariant "register holds the last executed write" failed
   10250 states, 27179 rules fired in 0s.

The same variant with one table entry passed, because the source that writes the reset holds the only entry.

The rumur liveness property (both scripts can finish from every state) was first tried and replaced by the deadlock search, because its proof phase more than doubles the run time. It was run once on the final model, outside ``make model`` (see the end of this record).

DMA
---

The first DMA run stopped on the model's own arithmetic::

   model/murphi/dma.m:62.11-15: integer overflow in subtraction in expression (a - b)

The verifier's value type is as narrow as the model's ranges, so a pointer distance now adds the ring size before it subtracts. The model then held (2,844,352 states in 10 s), and the variant without the skip record failed with ``reader met a word never written`` after 904 states. A run of that variant with ``--max-errors 40`` gave 33 traces of that error and 7 of ``partial event read``. Two write-path variants failed at once: the skip header written around the write queue (``unread word overwritten``, 468 states) and the commit taken when the last word enters the queue (``reader met a word never written``, 100 states).

make model
----------

.. table:: ``make model`` (5 min 40 s in all)

   ================ ============ ========== ====== ====================================================
   Run              States       Rules      Time   Result
   ================ ============ ========== ====== ====================================================
   ``bridge``       23,972,271   79,555,954 168 s  passed
   ``bridge_equal`` 13,363,888   47,773,021 111 s  passed
   ``dma``          2,844,352    13,423,424 12 s   passed
   ``bridge_old``   5,002        10,222     0 s    failed as expected (``request executed twice``)
   ``dma_old``      673          1,331      0 s    failed as expected (``reader met a word never
                                                   written``)
   ================ ============ ========== ====== ====================================================

The target was seen to fail in each of its failure modes: a negative variant that passes (``dma`` run with the negative expectation, "did not fail"), a positive run that fails (``dma_old`` run as positive), a time limit of 3 s (exit 124, "over the limit"), and a ``PATH`` without rumur ("rumur is not installed").

Liveness
--------

The bridge model with a liveness property in place of the end-state rule was run once with the deadlock search off. Rumur explored the same 23,972,271 states and then proved the liveness constraints (20,527,850 at the start of that phase)::

   Status:
           No error found.
   State Space Explored:
           23972271 states, 78849505 rules fired in 582s.

The last progress line before the status still showed 8,664,473 constraints, because progress is printed once a second. A small model with a state that cannot reach its goal was checked the same way and was reported as ``liveness property "reach one" violated``, so the verifier does report an unproved constraint. The run exceeds the five-minute limit and is not part of ``make model``.

Variants
--------

.. table:: Bridge variants run by hand on the final model

   ===================================================== ============ ====== ==========================================
   Variant                                               States       Time   Result
   ===================================================== ============ ====== ==========================================
   requests taken during a pending reset, 2 entries      10,250       0 s    ``register holds the last executed write``
   distance of exactly half taken as newer               23,972,271   181 s  no error, rule not reached
   new token for a repeated open                         29,252,504   204 s  no error
   no content check on a repeated number                 23,972,271   157 s  no error, rule not reached
   replay table cleared by the reset                     25,289,085   208 s  no error
   ===================================================== ============ ====== ==========================================

Two of these rules are not reached at the model's size, since two operations per session never make a distance of half the space, and a repeated number with other content needs a host that reuses numbers. The other two are safe in the model and cost a source an operation.

Not run
-------

Response duplication by the network, CRC collisions, malformed requests, burst reads, power cycles and the SDRAM's bursts and refresh are not in the models. The directed tests in ``tests/cases/protocol`` were replayed through the RTL later, by the network and event buffer tests (``test_protocol_case`` in tests/net and tests/sdram).

Order of work
-------------

The requirements ask for these models before the RTL of the two units. The first RTL of the register bridge's replay table and of the event DMA's pointers was written while the models were still running, and both units were reconciled with the models' decisions when they were complete. The DMA needed one change: it freed ring space when a read command was accepted and now frees it only when the word has been read out of the SDRAM. The bridge took its tokens from a counter instead of a pseudo-random generator.
