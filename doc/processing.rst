Channel processing
==================

This chapter defines the arithmetic of the channel logic exactly. The reference model in ``model/`` implements it with integers, and the RTL must produce the same values bit for bit. Samples are indexed by ``n`` from the first sample of a run, and every quantity at an index ``m < 0`` is zero. Right shifts of signed values are arithmetic (``>>>``), so they round toward minus infinity.

A run of a channel starts at the first sample with ``run`` asserted. ``run`` is driven by the shell. It is asserted only while both sides are aligned, the ADCs send normal samples and the capture FIFOs are running. While ``run`` is low every state of the channel is cleared and its outputs are inactive.

Discriminator
-------------

The discriminator is one module, ``chan_discriminator``, built into every channel of both variants with the same pipeline.

.. table:: Discriminator settings

   =============== ======= ==========================================================
   Setting         Width   Meaning
   =============== ======= ==========================================================
   ``polarity``    1       1 for negative pulses
   ``fast_length`` 2       code ``l`` of the moving sum, ``L = 2**l`` samples
   ``bl_shift``    4       baseline time constant ``k``, 4 to 15
   ``holdoff``     12      samples after the last ``above`` before the baseline moves
   ``threshold``   16      signed threshold ``T`` on the fast filter
   =============== ======= ==========================================================

The signal and its moving sum:

.. code-block:: text

   v[n] = polarity ? -x[n] : x[n]                       16-bit signed
   S[n] = v[n] + v[n-1] + ... + v[n-L+1]                19-bit signed

The baseline is an accumulator with 16 fractional bits. It starts at the first sample of the run and moves only while ``upd`` is set:

.. code-block:: text

   B[0]   = v[0] << 16
   B[n+1] = upd[n] ? B[n] + (((v[n] << 16) - B[n]) >>> k) : B[n]
   b[n]   = B[n] >>> 16

The fast filter and its outputs:

.. code-block:: text

   f[n]     = (S[n] >>> l) - b[n]                      16-bit signed
   settle[n] = n < 1024
   above[n] = !settle[n] && f[n] >= T
   cross[n] = above[n] && !above[n-1]
   h[0]     = 0
   h[n+1]   = above[n] ? holdoff : (h[n] > 0 ? h[n] - 1 : 0)
   upd[n]   = settle[n] || (!above[n] && h[n] == 0)

The first 1,024 samples of a run settle the baseline. The discriminator reports nothing during that time, so test patterns and misaligned words seen during lane training never reach the trigger-out pin or the coincidence.

Trigger-out
-----------

The shell forms ``trig[n] = OR over channels i of (cross_i[n] && mask_i)`` and drives the trigger-out pin high for ``width`` sample periods after the last ``trig``. The pin is low while ``run`` is low. The pipeline from a sample at the device pins to the trigger-out pin has the same number of ``proc_clk`` cycles in both variants.

Timestamps
----------

The timestamp of a sample is the number of samples since its epoch started, modulo 2\ :sup:`48`. An epoch starts when acquisition is armed and when a run restarts after a clock loss. The sample presented to the channels in the cycle of the clear has timestamp 0.

Waveform channel
----------------

.. table:: Waveform channel settings

   ================= ======= ==========================================================
   Setting           Width   Meaning
   ================= ======= ==========================================================
   ``record_length`` 13      record length ``R``, even, 2 to 4,096 samples
   ``pretrigger``    13      pretrigger length ``P``, 0 to ``R``
   ``cfd_delay``     4       CFD delay ``D``, 1 to 15 samples
   ``cfd_fraction``  8       CFD fraction ``F``, in 1/256
   ``zs_enable``     1       zero suppression on
   ``zs_threshold``  15      minimum peak-to-peak of a kept record
   ================= ======= ==========================================================

Each channel owns two buffers of 4,096 samples. One buffer is live and receives every sample while the channel is armed. A trigger at sample ``n`` selects the record ``x[n-P]`` to ``x[n-P+R-1]``, so the live buffer goes on to receive the ``R-P`` post-trigger samples ``x[n]`` onward. After the last of them (at once when ``R = P``) the buffer is full and is offered to the event builder. The other buffer becomes live at the next sample if it is free. If it is still being read, no buffer is live and samples are dropped until it is released.

A channel can accept a trigger at sample ``n`` only when a buffer is live, it is not receiving post-trigger samples, and it has received at least ``P`` samples before ``n`` since it went live. A record therefore never contains a sample of an earlier record.

The sample at which a released buffer becomes live depends on the readout in ``sys_clk`` and is not part of the bit-exact definition. The model takes the release times as an input.

The record's minimum and maximum are taken over its ``R`` samples. The record is suppressed when ``zs_enable`` is set and ``max - min < zs_threshold``.

Constant-fraction timing
~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   c[n] = ((F * f[n]) >>> 8) - f[n-D]                  17-bit signed

After every ``cross`` of its own at sample ``s``, the channel searches ``z`` from ``s+1`` to ``s+16`` for the first sample with ``c[z-1] > 0`` and ``c[z] <= 0``. The fraction is ``min(1023, floor((c[z-1] << 10) / (c[z-1] - c[z])))`` and the zero crossing lies at ``z - 1 + fraction/1024``. A search that finds no such sample has no result.

A record triggered at sample ``n`` takes the result of the channel's latest ``cross`` at a sample ``s`` with ``n - W < s <= n``, where ``W`` is the coincidence window. Its CFD offset is ``z - 1 - n`` and its fraction is as above. The CFD time of the record is invalid when there is no such ``cross`` or its search has no result.

Coincidence and admission
~~~~~~~~~~~~~~~~~~~~~~~~~

.. table:: Coincidence settings

   ================== ======= ==========================================================
   Setting            Width   Meaning
   ================== ======= ==========================================================
   ``coinc_mask``     16      channels that take part in the coincidence
   ``multiplicity``   5       ``M``, 1 to 16
   ``window``         8       ``W``, 1 to 128 samples
   ``readout_mask``   16      readout set when ``readout_self`` is clear
   ``readout_self``   1       the readout set is the set of participants
   ================== ======= ==========================================================

Each channel of the coincidence mask has a countdown ``w_i``. A ``cross`` of the channel loads it with ``W``, and otherwise it counts down to zero. A channel participates while its countdown is above zero.

.. code-block:: text

   w_i[n]  = (cross_i[n] && coinc_mask_i) ? W : (w_i[n-1] > 0 ? w_i[n-1] - 1 : 0)
   part[n] = { i : w_i[n] > 0 }
   fire[n] = (some i in coinc_mask has cross_i[n]) && |part[n]| >= M

When the coincidence fires at ``n``, the readout set is ``part[n]`` if ``readout_self`` is set and ``readout_mask`` otherwise, and every countdown is cleared after sample ``n``. With ``M = 1`` and ``readout_self`` set, every channel therefore triggers alone.

The event is admitted only when every channel of its readout set can accept a trigger at ``n``. Every channel of the set then records with its trigger at ``n``. Otherwise no channel records and the event is counted as lost. The coincidence fires only while the unit is armed.

Pulse channel
-------------

The pulse chain is defined with its reference model and is not part of the waveform image.
