Planted fault f001
==================

Row f001 of the fault table changes ``sums_done <= 1'b0`` in the ``IDLE`` state of ``net_control`` to ``1'b1``. The argument below shows that the network unit (``net_top``) behaves the same at its ports with and without the fault, except that the answer to a frame leaves one ``sys_clk`` cycle earlier. The specification fixes no latency of the network unit in cycles. Its only bound is the 12.3 us of a response behind a stream frame (Specification, section Timestamps and latencies), so the fault is equivalent.

Where the fault acts
--------------------

``sums_done`` is written in two places only, to zero in ``IDLE`` and to one in ``SUMS``, and it is read only in ``SUMS``. ``SUMS`` is entered only from ``PARSE``, and ``PARSE`` only from ``IDLE``, which lasts at least one cycle after every reset and every frame. Every frame therefore enters ``SUMS`` with ``sums_done`` low without the fault and high with it. The fault removes exactly one cycle of ``SUMS`` per frame and changes no other register.

Let edge T be the edge at which ``PARSE`` takes the trailer word (``data_valid`` and ``data_last``) and moves to ``SUMS``. The last word before the trailer is taken at edge T-k with k of at least 1.

.. table:: States after edge T

   ============ ===================== =====================
   Edge         Without the fault     With the fault
   ============ ===================== =====================
   T+1          ``SUMS``, sets flag   ``SUMS``, flag set
   T+2          ``SUMS``              ``CLASSIFY``
   T+3          ``CLASSIFY``          ``DECIDE``
   T+4          ``DECIDE``            next state
   ============ ===================== =====================

The table lists the state that each edge evaluates. With the fault, ``CLASSIFY`` is evaluated at T+2 and ``DECIDE`` at T+3.

Values that the early states read
---------------------------------

.. table:: Edge after which each input of the decision is final

   ================================================= ================== =================
   Value                                             Final after        Read in
   ================================================= ================== =================
   parse fields, ``index``, ``complete``, ``arp_ok`` T                  ``CLASSIFY``, T+2
   ``header_good``                                   T+1                ``CLASSIFY``, T+2
   ``payload_high``, ``payload_low``                 T-k+1, at most T
   ``payload_sum``                                   T-k+2, at most T+1
   ``payload_good``                                  T-k+3, at most T+2 ``DECIDE``, T+3
   ``icmp_echo``, ``udp_request``, ``arp_ask``       T+2                ``DECIDE``, T+3
   ``malformed``, ``operations``, ``request_flags``  T                  bridge, T+4
   ``too_long``                                      T+1                bridge, T+4
   ``crc``                                           T                  bridge, T+4
   ================================================= ================== =================

The payload sum is the longest chain. It ends in ``payload_good`` after edge T+2 when the last payload word is followed directly by the trailer (k = 1), and ``DECIDE`` reads it at T+3. Every value is therefore final when the early state reads it, and ``DECIDE`` makes the same choice (ARP reply, ICMP reply, register request or drop) with the same fields. The request fields that the bridge reads after ``request_start`` are final one edge before the bridge first samples them. From ``DECIDE`` on, both versions run the same states with the same register contents, one cycle apart, and every later step waits on a handshake (``response_valid``, ``tx_consumed``) rather than on a cycle count.

Inputs read in the shifted states
---------------------------------

``SUMS``, ``CLASSIFY`` and ``DECIDE`` read two ports of ``net_control``: ``rx_active``, which sends the control back to ``IDLE`` when the receive frame FIFO is held, and ``register_port``, which ``CLASSIFY`` compares with the destination port. ``rx_active`` falls in two cases only:

* a ``sys_clk`` reset, which resets ``net_control`` in the same cycle, so both versions return to ``IDLE`` together;
* the receive soft reset bit of page 1, which only a register write sets. Once it is set, ``rx_available`` stays low and no frame enters ``PARSE`` again.

``register_port`` also changes only by a register write or a ``sys_clk`` reset. The bridge is the only bus master, and it executes a request while ``net_control`` waits in ``BRIDGE``, so neither input changes while a frame is in ``SUMS``, ``CLASSIFY`` or ``DECIDE``. Both versions read the same values there.

At the ports of ``net_control`` alone, a change of either input that arrived exactly in the removed cycle would meet a different state with the fault than without it. The network unit cannot produce that input, so the difference stays inside it.

Result
------

For every input at the ports of the network unit, the fault gives the same frames, the same register accesses, the same counts and the same replay state, and each answer to a received frame leaves one ``sys_clk`` cycle (10 ns) earlier. No test can catch the fault without fixing a latency that the specification leaves free, so the row is equivalent.

The argument was made by reading ``net_control`` and was not checked by a formal tool or by comparing simulation traces.
