Protocol models
===============

The replay rules of the register bridge and the pointer rules of the event DMA are checked as Murphi models before their RTL is written. Both models are explicit-state models at the smallest size at which requests collide. They are checked with Rumur, and ``make model`` runs them outside CI. A message or signal that a state does not expect is an error in both models. The rules that the RTL must follow are collected at the end of each section.

Register bridge
---------------

Contents
~~~~~~~~

The model ``model/murphi/bridge.m`` contains two sources (two UDP ports of one host), the network between them and the unit, the unit's replay table and one register.

Source 0 opens a session, writes the register and reads it back. Source 1 opens a session and writes the unit reset register. Each source sends one request at a time and can retry it, give up on it or open a new session at any point. A source numbers every request, open requests included, with the next sequence number. After a refusal (status 3, 4 or 5) or a time-out, the outcome of the operation is unknown, so the source drops that operation and opens a new session.

The network holds up to two requests and two responses and delivers them in any order. It loses one message and lets the hosts send two extra copies (retries). An early time-out, while a copy is still delayed in the network, happens once. Otherwise a host times out only when nothing of its pending request is left in the network.

The unit handles a request in one step and answers it. Every rule of the request status table (Data formats, Register protocol) that concerns sessions is modeled (status 0, 3, 4 and 5). The reset write sets a pending reset. The reset takes effect in a later step, after its response has left, and it restores the register but not the replay table.

.. table:: Bridge model size

   ========================== ===== ===========================================================
   Parameter                  Value Reason
   ========================== ===== ===========================================================
   sources                    2     two sources collide in the table and on the register
   replay table entries       1, 2  fewer entries than sources (eviction) and as many
   sequence numbers           4     smallest space with a stale half that still wraps
   network slots              2 + 2 a request and its retry, a response and a late copy
   losses                     1
   retries                    2     an open and a write must both be repeated for the
                                    duplicated-open case
   early time-outs            1
   operations                 3     write and read on source 0, reset write on source 1
   ========================== ===== ===========================================================

Source 0 starts two numbers before the wrap, so its first session crosses it. A token is modeled as the lowest value that no host, entry or message holds. This stands for a token that was never handed out before.

Checks
~~~~~~

.. table:: Bridge properties

   ================================= ========================================================================
   Property                          Check in the model
   ================================= ========================================================================
   at most once                      assertion ``request executed twice``
   exactly once when acknowledged    assertion ``good response without exactly one execution``
   own response                      assertion ``response belongs to another request``
   read of its own register          assertion ``read returns a value older than the host's own write``. A
                                     read's data are the register's last executed write at execution
   execution order                   invariant ``register holds the last executed write``, outside a
                                     pending reset
   final value                       invariant ``register holds the believed write or a later one``
   no deadlock                       deadlock search (stuck). The only end state is the end of both scripts
   ================================= ========================================================================

The model contains the two cases that the design review named. A copy of an open request arrives after later writes of the same session, and an open is retried after its response was lost. Eviction followed by a retry of the evicted source's write is reached with one table entry.

Results
~~~~~~~

.. table:: Bridge runs (``make model``, 4 threads)

   ================ ============= ============ ========== ======= ==========================================
   Run              Table entries States       Rules      Time    Result
   ================ ============= ============ ========== ======= ==========================================
   ``bridge``       1             23,972,271   79,555,954 168 s   no error
   ``bridge_equal`` 2             13,363,888   47,773,021 111 s   no error
   ``bridge_old``   1             5,002        10,222     < 1 s   ``request executed twice``, as expected
   ================ ============= ============ ========== ======= ==========================================

A state takes 164 bits with one table entry and 188 bits with two. The verifier searches with several threads, so the number of states that a failing run visits before its first error changes from run to run.

``bridge_old`` applies the earlier rule, in which an open flag resets the source's sequence state and requests carry no token. Its counterexample is the duplicated open. Source 0 opens, retries the open, writes and retries the write. The first open and the first write execute and are answered. The late copy of the open resets the entry, and the late copy of the write is then newer than the entry's number and executes a second time. The case is kept as a directed test (``tests/cases/protocol/bridge_duplicated_open.yaml``).

Other variants of the bridge were run by hand. With two table entries, a variant that takes requests while a reset is pending failed at once (10,250 states, invariant ``register holds the last executed write``). With one entry that window cannot be reached, because the source that resets holds the only entry. Four more variants ran to the end without an error: a distance of exactly half the space taken as newer, a new token for a repeated open, no content check on a repeated number, and a replay table cleared by the reset. The first and third rules are not reached at this size (see below). A new token for a repeated open and a cleared table only make a source lose an operation to status 4 or 3, which is safe. The rules are kept because they avoid that loss and because the token check alone would not protect a host that reuses a number within a session.

Left out
~~~~~~~~

- Request contents are identified by the operation they carry, so the model has no CRC-32 collisions.
- The network does not copy a response. A copy of a request is modeled as a retry, because the unit cannot tell them apart.
- A datagram lives at most until its source has sent two newer requests. This keeps a copy from looking newer after the wrap of the 4-number space. The RTL compares 32-bit numbers, and a datagram is assumed never to outlive 2^31 requests of its source.
- Malformed and oversized requests (status 1 and 2), burst reads, bus time-outs and the peer-in-reset status are not modeled. They execute nothing and change no replay state.
- The unit waits for room in the response channel before it takes a request. A response dropped by a full transmit queue would only be one more loss.
- Power cycles are not modeled, and the token counter is assumed never to wrap.
- With two operations per session, a distance of exactly half the sequence space is never reached within one session, and a repeated number with other content needs a host that reuses numbers. Both rules are therefore modeled but no run depends on them. The token check already refuses every request of an older session.
- ``make model`` uses the deadlock search, which finds states without a successor but not cycles without progress. Rumur's liveness property (both scripts can finish from every state) was proved once on the final model, with one table entry, in 582 s. It is left out of ``make model`` because it exceeds the five-minute limit.

Decisions
~~~~~~~~~

The RTL must follow these rules. They complete the Register protocol section of Data formats.

#. A request from a source without an entry is refused with status 3. A request whose token differs from its entry's token is refused with status 4. Only then is the sequence number looked at.
#. The distance ``d = (seq - last) mod 2^32`` is computed against the entry's last executed number. ``d = 0`` with an equal CRC-32 of the payload resends the cached response without executing. ``d = 0`` with another CRC is refused with status 5. ``0 < d < 2^31`` executes. ``d >= 2^31``, exactly half included, is refused with status 5.
#. An executed request stores its number, its CRC and its whole response in the entry. A refused request changes no state.
#. An open request whose number equals the entry's open number returns the entry's token again and changes nothing in the entry, not even after later writes. Any other open creates the entry afresh with a new token and sets both its open number and its last number to the open's number. The open's response is the entry's cached response.
#. A new token must differ from every token that can still be held by a host, an entry or a datagram. A nonzero 32-bit counter outside every soft reset meets this.
#. When the table is full, an open from a source without an entry evicts another source's entry. The model checks every choice of victim, so the policy is free (least recently used is suggested). The evicted source is answered with status 3 and opens again.
#. A write of the reset register executes, its response is sent and has left the MAC before the reset starts. From the execution of that write until the reset is released, the bridge takes no request. Requests that arrive in that window are dropped. With two table entries, a variant that executes requests in that window breaks the invariant ``register holds the last executed write``, because the late reset overwrites a write that executed after the reset write.
#. The replay table and the token counter are outside every soft reset, including the reset requested by a register write.
#. A host matches a response on its open flag, token and sequence number and drops every other response as a late copy. After status 3, 4 or 5, or after its retries run out, it treats the outcome as unknown and opens a new session.

Event DMA
---------

Contents
~~~~~~~~

The model ``model/murphi/dma.m`` contains two producers, the DMA's arbiter and pointers, an in-order write queue to the SDRAM, a ring of 4 words and the reader (the stream packetizer).

A producer requests space for 1 to 3 words. The DMA serves one grant at a time. It grants when the ring has room and refuses otherwise, and a refusal changes no pointer. A granted producer sends its words one at a time into the write queue (2 entries). A reset or a lost clock can hit a producer at any time. A producer that is told to abort while its request is pending keeps the request until it is answered and then abandons the grant at once. An abort of an idle producer has no effect. An abandoned grant becomes a skip record of the granted length, whose header goes through the write queue behind the words already there. The queue writes its head into the ring at any later step. When the last word of a record or a skip header is in the ring, the commit pointer moves to the record's end. The reader reads one word at a time up to the commit pointer and frees it.

Pointers count modulo twice the ring size. Every ring word holds the grant number of its record, its index and the record's length. The reader frees a word by undefining it.

.. table:: DMA model size

   ==================== ===== ===============================================================
   Parameter            Value Reason
   ==================== ===== ===============================================================
   producers            2     two requests meet at the arbiter
   ring                 4     smaller than two largest records, so grants wrap and refuse
   record length        1..3  a header-only record and records with a body
   write queue          2     a record's words are still queued behind a later grant
   grant numbers        8     more than the records that fit in the ring
   ==================== ===== ===============================================================

Checks
~~~~~~

.. table:: DMA properties

   ================================= ========================================================================
   Property                          Check in the model
   ================================= ========================================================================
   no partial event is read          errors ``reader met a word never written``, ``reader met the middle of
                                     a record`` and ``partial event read``. A skip record's body is not
                                     checked
   no unread word is overwritten     error ``unread word overwritten`` when a queued word reaches the ring.
                                     A skip header may replace the header of its own record
   grant order                       error ``record out of grant order``
   refusals leave no trace           a refusal takes no grant number, so a trace would show as a record out
                                     of grant order or a word never written
   only the owner of a grant acts    errors ``word from a producer without a grant`` and ``abort from a
                                     producer without a grant``
   space accounting                  invariant: read, commit and reserve pointers in order and at most one
                                     ring apart
   no deadlock                       deadlock search (stuttering)
   ================================= ========================================================================

Results
~~~~~~~

.. table:: DMA runs (``make model``, 4 threads)

   ============ ========== ========== ====== ===================================================
   Run          States     Rules      Time   Result
   ============ ========== ========== ====== ===================================================
   ``dma``      2,844,352  13,423,424 12 s   no error
   ``dma_old``  673        1,331      < 1 s  ``reader met a word never written``, as expected
   ============ ========== ========== ====== ===================================================

A state takes 138 bits.

``dma_old`` applies the earlier rule, in which an abort only ends the grant and the next commit moves the commit pointer past the abandoned span. Its shortest counterexample is a 3-word grant that is aborted before its first word, followed by a 1-word record from the other producer. The commit of that record publishes the empty span, and the reader meets a word that was never written. The same rule publishes a partial event when the abort comes after some words. A run of the same variant with ``--max-errors 40`` gave that trace as well: a 3-word grant is aborted after its header and one body word, the next 1-word record is committed, and the reader meets the missing third word. Both are kept as directed tests (``tests/cases/protocol/dma_abort_then_commit.yaml`` and ``tests/cases/protocol/dma_partial_event.yaml``).

Two further variants were run once by hand to settle the write path, and each failed at once. Writing the skip header straight into the ring while the record's own header was still queued gave ``unread word overwritten`` (468 states). Moving the commit pointer when the last word entered the write queue gave ``reader met a word never written`` (100 states).

Left out
~~~~~~~~

- The SDRAM's bursts, refresh and read latency are left out. The write queue stands for the DMA's write FIFO and the controller, and it keeps their order.
- The reader reads the ring directly. The read FIFO and the stream packetizer's frames are left out.
- A reset of ``sys_clk`` clears the whole DMA and is not modeled.
- Record contents are ghost values (grant number and word index), so a header with a wrong length is not modeled.

Decisions
~~~~~~~~~

The RTL must follow these rules.

#. One grant at a time. The next request is considered after the last word or the abort of the current grant. Arbitration between producers is free.
#. A request is granted when the words between the read pointer and the reserve pointer, plus the request, fit in the ring. A refusal changes no pointer and no count other than the producer's own loss count.
#. An aborted grant is written as a skip record at the start of its span, with the granted length. Its header goes through the write FIFO behind every word of that record already in it. Words of the record in the FIFO are written out, as a short burst if needed, before the skip header.
#. The commit pointer moves to a record's end only when the record's last word, or its skip header, has been written to the SDRAM, never when it enters the write FIFO.
#. An abort that arrives while a request is pending does not withdraw it. The request is answered, and a grant is then abandoned at once as a skip record of the granted length. An abort with nothing granted or requested is ignored.
#. The reader never passes the commit pointer, and the read pointer that frees space moves only when a word has been read out of the SDRAM.

Directed tests
--------------

Every counterexample, and every case that the design review named, is kept in ``tests/cases/protocol`` as a YAML file for the top-level testbench. A file names the model run that produced it (``model``), the error that the run reported (``error``) and the rule that the case covers (``rule``).

A bridge case lists its steps in the order in which the requests must reach the unit. ``send`` builds a request from its source, flags, token, sequence number and operations, and gives it an ``id``. ``resend`` sends an earlier request again byte for byte, as a retry or a late copy would. ``drop_response`` makes the testbench discard the answer, as a lost datagram. A token name such as ``token_a`` is bound by the first response that carries it and compared at every later use. ``same_as`` asks for a response equal to an earlier one, and ``none`` for no response within the testbench's time-out. ``wait: reset_released`` waits until the unit answers again after a reset.

A DMA case drives the producer ports of ``event_dma``. ``request`` gives the record size in words and the expected answer, ``data`` the words sent after the grant, and ``abort`` a one-cycle ``prod_abort``. ``sdram`` stalls or releases the controller's writes. ``stream`` lists the records expected on the stream port in order, where ``"*"`` is a word that is not compared.

.. table:: Directed tests

   ============================== ======================================================================
   Case                           Source
   ============================== ======================================================================
   ``bridge_duplicated_open``     counterexample of ``bridge_old``
   ``bridge_open_retry``          design review case, open retried after its response was lost
   ``bridge_eviction_retry``      design review case, eviction followed by a retry
   ``bridge_reset_window``        counterexample of the variant that takes requests during a reset
   ``bridge_reset_retry``         retried reset write, answered from the replay state
   ``dma_abort_then_commit``      counterexample of ``dma_old``
   ``dma_partial_event``          counterexample of ``dma_old``, abort after some words
   ``dma_skip_header_order``      counterexample of the variant that writes the skip header directly
   ``dma_commit_on_write``        counterexample of the variant that commits at the write FIFO
   ============================== ======================================================================
