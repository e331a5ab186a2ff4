Data formats
============

Every format on the wire is a sequence of 32-bit words sent big-endian, most significant byte first. Bit 31 is the most significant bit of a word. Reserved bits are sent as zero and ignored on receipt.

Samples
-------

Each ADC is programmed for two's complement output. A sample is a signed 14-bit code ``x`` in the range -8,192 to 8,191. Each channel arrives on two lanes of 7 bits per sample period, most significant bit first. Lane 0 of a channel carries bits 13 to 7 and lane 1 carries bits 6 to 0.

The frame clock of each ADC is a lane of its own. Sampled like a data lane, it shows the word ``1111000`` once every sample period, and the first of its set bits marks the first bit of every data word.

Inside the device a sample is 14 bits in ``proc_clk`` with one valid flag per side. The waveform ring stores 18 bits per sample.

.. table:: Ring entry

   ======= ==================================================
   Bits    Content
   ======= ==================================================
   13:0    sample code ``x``
   14      discriminator output ``above`` for that sample
   17:15   zero
   ======= ==================================================

A sample on the wire is 16 bits: bits 13 to 0 hold ``x`` and bit 14 holds ``above``. Two samples fill one word, the earlier in bits 31 to 16.

Record types
------------

The event buffer and the stream carry a sequence of records. The first word of every record holds its type in bits 31 to 24. A host that meets an unknown type has lost synchronization and resynchronizes at the next packet whose header gives a record offset.

.. table:: Record types

   ====== ================== ========================================
   Type   Record             Length in words
   ====== ================== ========================================
   0x01   skip               bits 23 to 0 of the first word, at least 1
   0x02   epoch marker       4
   0x10   waveform event     bits 23 to 0 of the first word
   0x20   list-mode event    4
   0x21   histogram          bits 23 to 0 of the first word (2,050)
   ====== ================== ========================================

Skip record
~~~~~~~~~~~

A skip record replaces an event whose producer was aborted after its space was granted. It has the granted length. Only the first word is defined, and the host discards the rest.

Epoch marker
~~~~~~~~~~~~

An epoch marker is written when acquisition is armed and whenever acquisition resumes after a clock loss. Timestamps restart at zero in every epoch.

.. table:: Epoch marker

   ====== ======= ============================================================
   Word   Bits    Content
   ====== ======= ============================================================
   0      31:24   type 0x02
   0      23:0    length, 4
   1      31:0    epoch number, counting from 0 after power-up or a unit reset
   2      31:16   cause, see below
   2      15:0    zero
   3      31:0    events refused by the event buffer since power-up or a unit reset, saturating
   ====== ======= ============================================================

The cause bits are: 0 arm, 1 sample PLL unlock, 2 ``proc_clk`` out of range, 3 ``cap_l_clk`` out of range, 4 ``cap_r_clk`` out of range, 5 left frame word error, 6 right frame word error, 7 left capture FIFO error, 8 right capture FIFO error, 9 processing soft reset, 10 capture soft reset. Several bits can be set in one marker. A marker with no cause bit set follows a realignment that the host requested through page 3 while the unit was running.

Waveform event
~~~~~~~~~~~~~~

An event starts with a four-word header, followed by one channel record for every channel of its readout set, in ascending channel order.

.. table:: Waveform event header

   ====== ======= ============================================================
   Word   Bits    Content
   ====== ======= ============================================================
   0      31:24   type 0x10
   0      23:0    length of the whole event in words, header included
   1      31:0    event number, counting admitted events from 0 after arm
   2      31:16   readout set, one bit per channel
   2      15:0    timestamp bits 47 to 32
   3      31:0    timestamp bits 31 to 0
   ====== ======= ============================================================

The timestamp is that of the trigger sample, the sample at which the coincidence fired.

.. table:: Channel record

   ====== ======= ============================================================
   Word   Bits    Content
   ====== ======= ============================================================
   0      31:28   channel
   0      27      suppressed, no samples follow
   0      26      CFD time valid
   0      25:13   pretrigger length in samples
   0      12:0    number of samples that follow (0 when suppressed)
   1      31:24   CFD offset, signed, in samples from the trigger sample
   1      23:14   CFD fraction, in 1/1,024 of a sample
   1      13:0    zero
   2      31:16   minimum sample of the record, sign-extended
   2      15:0    maximum sample of the record, sign-extended
   3...           samples, two per word
   ====== ======= ============================================================

The first sample is that of the trigger sample less the pretrigger length. A record of ``L`` samples that is not suppressed has ``3 + L/2`` words. Record lengths are even.

List-mode event
~~~~~~~~~~~~~~~

.. table:: List-mode event

   ====== ======= ============================================================
   Word   Bits    Content
   ====== ======= ============================================================
   0      31:24   type 0x20
   0      23:20   channel
   0      19      pile-up
   0      18      energy saturated
   0      17      CFD time valid
   0      16      zero
   0      15:0    timestamp bits 47 to 32
   1      31:0    timestamp bits 31 to 0
   2      31:16   energy, unsigned
   2      15:6    CFD fraction, in 1/1,024 of a sample
   2      5:0     zero
   3      31:16   pulse-shape discrimination, zero until it is built
   3      15:0    zero
   ====== ======= ============================================================

Histogram record
~~~~~~~~~~~~~~~~

A histogram dump writes word 0 (type 0x21, length 2,050), word 1 (channel in bits 31 to 28, the rest zero) and the 2,048 bins of that channel in bin order, each a saturating 32-bit count.

Stream packets
--------------

Records leave the unit in UDP datagrams sent to the stream destination. The payload starts with a four-word header and carries up to 364 data words, so a payload never exceeds 1,472 bytes.

.. table:: Stream packet header

   ====== ======= ============================================================
   Word   Bits    Content
   ====== ======= ============================================================
   0      31:16   magic 0x5344
   0      15:8    version 1
   0      7:0     zero
   1      31:0    packet sequence number, from 0 after arm, wrapping
   2      31:16   offset in words of the first record that starts in this packet, 0xFFFF when none starts
   2      15:0    number of data words that follow
   3      31:0    stream position of the first data word, in words since arm, wrapping
   ====== ======= ============================================================

A record can span packets. A packet is sent when it holds 364 words, or when the event buffer has no committed word left and the packet holds at least one word and has waited 64 us.

Register protocol
-----------------

Register requests go to the unit's register port. The unit answers each request with one datagram to the source address and port of the request.

.. table:: Request

   ====== ======= ============================================================
   Word   Bits    Content
   ====== ======= ============================================================
   0      31:16   magic 0x5352
   0      15:8    version 1
   0      7:0     flags, bit 0 session open
   1      31:0    session token, zero in an open request
   2      31:0    sequence number
   3...           operations
   ====== ======= ============================================================

.. table:: Operation word

   ======= ============================================================
   Bits    Content
   ======= ============================================================
   31:30   opcode: 0 read, 1 write, 2 burst read, 3 invalid
   29:16   burst length in words for a burst read (at least 1), zero otherwise
   15:0    byte address, a multiple of 4
   ======= ============================================================

A write operation is followed by its data word. A burst read reads consecutive addresses.

.. table:: Response

   ====== ======= ============================================================
   Word   Bits    Content
   ====== ======= ============================================================
   0      31:16   magic 0x5352
   0      15:8    version 1
   0      7:0     flags of the request, with bit 7 set
   1      31:0    session token (the new token in the answer to an open)
   2      31:0    sequence number of the request
   3      31:16   request status
   3      15:0    number of operations executed
   4...           one result per operation
   ====== ======= ============================================================

A read gives a status word and a data word, a write gives a status word, and a burst read gives a status word and its data words. A request whose results would exceed 364 words is rejected whole with request status 2.

.. table:: Request status

   ====== =============================================================
   Code   Meaning
   ====== =============================================================
   0      executed
   1      malformed (bad magic or version, invalid opcode, truncated
          operation, misaligned address, operations in an open request)
   2      response too long
   3      no session for this source
   4      wrong token
   5      stale sequence number, or repeated number with other content
   ====== =============================================================

.. table:: Operation status

   ====== =============================================================
   Code   Meaning
   ====== =============================================================
   0      done
   1      bus timeout, no page answered within 4,096 ``sys_clk`` cycles
   2      peer in reset, a status read of a domain held in reset
   ====== =============================================================

A request that is rejected (status 1 to 5) executes no operation and carries no results.

Sessions and replay
~~~~~~~~~~~~~~~~~~~

The unit keeps one replay entry per source, a source being the IPv4 address and UDP port of a request. An entry holds the session token, the sequence number of the open that created it, the number and the CRC-32 of the UDP payload of the last executed request, and that request's whole response.

An open request carries no operations and is answered with the entry's token. An open whose sequence number equals the entry's open number returns the same token again and changes nothing in the entry, even after later requests of that session have executed. Any other open creates the entry afresh with a new token, and both its open number and its last number become the open's number. When the table is full, an open from a source without an entry evicts the entry of another source, and that source's next request is refused with status 3.

A request that is not an open is checked in this order. A source without an entry gets status 3, and a token that differs from the entry's token gets status 4. Only then is the distance ``d = (seq - last) mod 2**32`` to the entry's last number computed:

* ``d = 0`` with the CRC-32 of the last executed request resends its cached response and executes nothing;
* ``d = 0`` with another CRC-32 is refused with status 5;
* ``0 < d < 2**31`` executes;
* ``d >= 2**31`` is refused with status 5, exactly half the sequence space included.

An executed request stores its number, its CRC-32 and its response in the entry. A refused request changes no state. Tokens are never zero, and a new token differs from every token that a host, an entry or a datagram can still hold. The replay table and the token generator are outside every soft reset and the unit reset, and restart only at power-up.

A write of the unit reset, of the image select or of the receive soft reset (``eth_rx`` in page 1) executes and is answered, and the reset, the reboot or the stop of the receive path starts only after that response has left the unit. From the execution of such a write until the reset is released, the unit takes no request, and requests that arrive in that time are dropped without a response.

A host matches a response on its open flag, token and sequence number and drops every other response as a late copy. After status 3, 4 or 5, or when its retries run out, the host treats the outcome of the request as unknown and opens a new session. The rules assume that a datagram never outlives 2\ :sup:`31` requests of its source.
