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
   ``holdoff``     12      samples after a ``cross`` before the baseline moves again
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

   f[n]      = (S[n] >>> l) - b[n-1]                   16-bit signed
   R         = T >>> 1
   settle[n] = n < 1024
   above[n]  = !settle[n] && (f[n] >= T || (above[n-1] && f[n] >= R))
   cross[n]  = above[n] && !above[n-1]
   h[0]      = 0
   h[n+1]    = cross[n] ? holdoff : (h[n] > 0 ? h[n] - 1 : 0)
   upd[n]    = settle[n] || (!cross[n] && h[n] == 0)

The fast filter subtracts the baseline of the sample before, so its compares with ``T`` and ``R`` are registered a cycle ahead of the baseline update. The one-sample loop of the baseline then holds only its own add, and its enable is a gate of registers. The first sample of a run is compared with ``b[-1] = 0``, inside the settling time.

Once set, ``above`` stays set until the fast filter falls below the re-arm level ``R``, half the threshold rounded down, so a pulse tail that decays through the threshold with noise on it gives one ``cross``. For ``T <= 0`` the level ``R`` is not below ``T`` and ``above`` is the plain comparison ``f[n] >= T``. The rule uses a level rather than a dead time because the time that a tail needs to fall through the threshold grows with the pulse height, while the level scales with ``T`` and needs no setting.

The baseline is held at the ``cross`` sample and for ``holdoff`` samples after it, and then follows the signal again while ``above`` is still set. On a long preamplifier tail the fast filter therefore decays back below ``R`` with the baseline time constant, and a later pulse on the tail gives a ``cross`` of its own. After a pulse of height ``A`` the fast filter needs at most about ``holdoff + 2**k ln(2A/T)`` samples to fall below ``R``, and a pulse within that time gives no ``cross`` of its own. On a tail of decay time ``tau`` the baseline trails the signal by about ``2**k / tau`` of its height, which makes the fast filter undershoot after a large pulse, so ``2**k`` should stay well below the decay time.

``chan_discriminator`` is a pipeline of six ``proc_clk`` stages. The ``cross`` of a sample leaves it six cycles after the sample enters its input register, in both images.

A new ``fast_length`` takes effect at the next start of a run, because a change in mid-run would leave the moving sum wrong. A run starts on normal samples only after lane training has ended (Specification, Data path), so test patterns and misaligned words never reach the trigger-out pin or the coincidence. The first 1,024 samples of a run settle the baseline, and the discriminator reports nothing during that time.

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

Each channel owns two buffers of 4,096 samples. One buffer is live and receives every sample while the channel is armed. The first buffer goes live at the sample with timestamp 0. A trigger at sample ``n`` selects the record ``x[n-P]`` to ``x[n-P+R-1]``, so the live buffer goes on to receive the ``R-P`` post-trigger samples ``x[n]`` onward. A record takes the record length and pretrigger in force at its trigger. After the last of them (at once when ``R = P``) the buffer is full and is offered to the event builder. A record cut short by the end of the run is offered as cut, and its event is written as a skip record. The other buffer becomes live at sample ``n - P + R``, the first sample after the record, if it is free. If it is still being read, no buffer is live and samples are dropped until it is released.

A channel can accept a trigger at sample ``n`` only when a buffer is live, it is not receiving post-trigger samples, and it has received at least ``P`` samples before ``n`` since it went live. A record therefore never contains a sample of an earlier record.

The sample at which a released buffer becomes live depends on the readout in ``sys_clk`` and is not part of the bit-exact definition. The model takes the release times as an input. A buffer released at sample ``r`` is free from ``r`` on, and it becomes live at ``r`` when the other buffer is neither live nor receiving post-trigger samples.

The record's minimum and maximum are taken over its ``R`` samples. The record is suppressed when ``zs_enable`` is set and ``max - min < zs_threshold``.

Constant-fraction timing
~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   c[n] = ((F * f[n]) >>> 8) - f[n-D]                  17-bit signed

After every ``cross`` of its own at sample ``s``, the channel searches ``z`` from ``s+1`` to ``s+16`` for the first sample with ``c[z-1] > 0`` and ``c[z] <= 0``. The fraction is ``min(1023, floor((c[z-1] << 10) / (c[z-1] - c[z])))`` and the zero crossing lies at ``z - 1 + fraction/1024``. A search that finds no such sample has no result.

A record triggered at sample ``n`` takes the result of the channel's latest ``cross`` at a sample ``s`` with ``n - W < s <= n``, where ``W`` is the coincidence window. Its CFD offset is ``z - 1 - n`` and its fraction is as above. The CFD time of the record is invalid when there is no such ``cross`` or its search has no result, and its offset and fraction are then zero.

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

The pulse channel measures the energy of every pulse with a trapezoidal filter whose pole-zero correction removes the preamplifier's exponential tail. It detects pulses with a slope filter of its own, times them with the constant-fraction method, flags pulses whose neighbours lie within the inspection interval, and writes one list-mode event per pulse. It uses ``v[n]``, ``S[n]``, ``L``, ``l`` and ``settle[n]`` of the discriminator. The discriminator's ``cross`` still drives the trigger-out pin, as in the waveform image.

.. table:: Pulse channel settings

   =================== ======= ==========================================================
   Setting             Width   Meaning
   =================== ======= ==========================================================
   ``rise``            11      rise ``R`` of the trapezoid, at least 1
   ``flat``            11      flat top ``G``, with ``R + G`` at most 1,024
   ``pole_zero``       24      pole-zero coefficient ``M``, in 1/256 sample
   ``energy_shift``    5       shift ``q`` ahead of the gain
   ``gain``            17      gain ``g``, in 1/65,536
   ``peak``            11      delay ``K`` from the pulse's ``pcross`` to its energy sample
   ``pileup``          11      inspection interval ``I``, 0 turns the pile-up flag off
   ``pulse_threshold`` 16      signed threshold ``U`` on the slope filter
   ``bl_holdoff``      12      samples after the last ``pabove`` before the restorer moves
   ``bl_weight``       16      restorer weight ``w``, in 1/65,536
   ``cfd_delay``       4       CFD delay ``D``, 1 to 15 samples
   ``cfd_fraction``    8       CFD fraction ``F``, in 1/256
   ``hist_pileup``     1       pile-up events enter the histogram too
   =================== ======= ==========================================================

``rise`` and ``flat`` are written together in one register. A write with ``R = 0`` or ``R + G > 1024`` is refused: both keep their previous values and a sticky refusal flag of the channel is set. ``R = 944`` with ``G = 80`` is accepted, and ``R = 945`` with ``G = 80`` is refused. The limit keeps each delay line inside one block RAM (1,024 x 18 bits). Like ``fast_length``, an accepted ``R`` and ``G`` take effect at the next start of a run, because the delay lines and both accumulators hold sums formed with the old lengths, and a change in mid-run would leave ``p`` with a lasting offset.

Trapezoid and pole-zero correction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   e[n] = v[n] - v[n-R]                                15-bit signed, delay line 1 holds v
   d[n] = e[n] - e[n-R-G]                              16-bit signed, delay line 2 holds e
   p[n] = p[n-1] + d[n]                                25-bit signed
   r[n] = (p[n] << 8) + M * d[n]                       41-bit signed
   s[n] = s[n-1] + r[n]                                50-bit signed

``p`` and ``s`` stay inside their widths for every input, because ``p[n]`` is the sum of ``v`` over the last ``R`` samples less the same sum ``R + G`` samples earlier. The accumulators can therefore wrap at their widths without changing a result. For a step of height ``A`` that decays by the factor ``M / (M + 256)`` per sample, the flat top of ``s`` is ``A * R * (M + 256)``. A constant input ``b`` gives ``s = 256 * R * (R + G) * b``, which the baseline restorer removes. ``M * d`` takes two multipliers, with ``M`` split into bits 23 to 17 and 16 to 0.

Gain
~~~~

.. code-block:: text

   t[n] = clamp(s[n] >>> q, -2**33, 2**33 - 1)          34-bit signed
   y[n] = (t[n] * g) >>> 16                            35-bit signed

``t * g`` takes two multipliers, with ``t`` split into its signed bits 33 to 17 and its unsigned bits 16 to 0. ``tclip[n]`` is set when the clamp changed ``t[n]``. An energy of ``E`` units per ADC unit of step height is reached with the largest ``q`` for which ``R * (M + 256) >> q`` is at least ``E``, and ``g = round(E * 2**(q+16) / (R * (M + 256)))``.

Slope filter
~~~~~~~~~~~~

The slope filter is the difference of two adjacent moving sums, so a pulse on the tail of an earlier one is still detected.

.. code-block:: text

   slope[n]  = (S[n] - S[n-L]) >>> l                   16-bit signed
   pabove[n] = !settle[n] && slope[n] >= U
   pcross[n] = pabove[n] && !pabove[n-1]

Every ``pcross`` is a pulse.

Baseline restorer
~~~~~~~~~~~~~~~~~

The restorer follows the output ``y`` while no pulse is near, and sees ``y`` 16 samples late so that it stops before the rising edge of a pulse reaches it. Its state ``Q`` carries 16 fractional bits (51-bit signed).

.. code-block:: text

   j[0]   = 0
   j[n+1] = pabove[n] ? bl_holdoff : (j[n] > 0 ? j[n] - 1 : 0)
   bupd[n] = !pabove[n] && j[n] == 0
   Q[0]   = 0
   Q[n+1] = !bupd[n]  ? Q[n]
          : n < 4096  ? y[n-16] << 16
          :             Q[n] + clamp(y[n-16] - (Q[n-1] >>> 16), -2**17, 2**17 - 1) * w

The first 4,096 samples of a run load ``Q`` directly, so the restorer starts at the filter's constant output at once. ``clamp(...) * w`` takes one multiplier. The restorer's time constant is ``65536 / w`` samples, and the clamp limits how far a pulse that the slope filter misses can move it.

The step is taken from ``Q[n-1]``, the state one sample older than the one it is added to, with ``Q[-1] = 0``. The step can then be registered ahead of the multiplier, so the one-sample loop holds only the multiplier and the 51-bit add. A step from ``Q[n]`` would put a subtraction, a clamp, the multiplier and the add in one sample, which reaches 70 MHz in the device against the 107 MHz that the processing clock needs with its margin. With the older state the loop follows ``z**2 - z + w/65536``, which is stable for every weight. The step response is monotone up to ``w = 16384`` and overshoots above it (by 25 % at ``w = 32768``). The change moves the energy resolution of the reference model figures by at most 0.03 energy units.

Energy
~~~~~~

A pulse with ``pcross`` at sample ``u`` takes its energy at sample ``m = u + K``:

.. code-block:: text

   H = y[m] - (Q[m] >>> 16)
   energy = clamp(H, 0, 65535)

The energy is saturated when ``H > 65535``, when ``tclip[m]`` is set, or when a sample ``x`` of ``m - 2R - G + 1`` to ``m`` is -8,192 or 8,191, the ends of the ADC's range.

Timing and pile-up
~~~~~~~~~~~~~~~~~~

The pulse is timed like a waveform record, with the slope filter in place of the fast filter:

.. code-block:: text

   cp[n] = ((F * slope[n]) >>> 8) - slope[n-D]          17-bit signed

The search runs from ``u + 1`` to ``u + 16`` exactly as in constant-fraction timing above and takes one multiplier. When it finds ``z``, the event carries the timestamp of sample ``z - 1`` and the fraction, with the CFD time valid. Otherwise it carries the timestamp of ``u``, fraction zero and the CFD time invalid.

The pulse is piled up when another ``pcross`` of the channel lies at a sample ``u'`` with ``|u' - u| < I``. A piled-up pulse still produces its event with the pile-up flag set.

Events and histogram
~~~~~~~~~~~~~~~~~~~~

A ``pcross`` at ``u`` produces an event when the unit is armed at ``u`` and ``u >= 4096``, so the trapezoid and the restorer have settled. The event is complete at sample ``u + max(K, I - 1, 16)``. Every pulse enters the pile-up test of its neighbours, including those that produce no event. The model orders events by completion sample and then by channel, and the merge of the channels may write events of different channels in another order. The pulse-shape field is zero.

Every event with the pile-up flag clear, and every event when ``hist_pileup`` is set, increments bin ``energy >> 5`` of the channel's histogram. A bin holds at 2\ :sup:`32` - 1. Histograms are cleared by command and at configuration only, so a lost sample clock does not clear a spectrum. A pulse whose event is cut by a reset of the processing domain may be missing from the histogram.

Each channel keeps its pulses in a queue of 32 places from the pulse's ``pcross`` until its event moves to the output register. A pulse's energy enters its place within 32 cycles of its energy sample, in whatever order the pulses fall due. A complete event at the head of the queue has its CFD fraction divided in six cycles and then moves to the output register once its energy is in place, so at most one event leaves every seven cycles. The side merge takes at most one event every eight cycles, so a queue empties at that rate at most. The histogram update and the channel's event counts are made when the event moves to the output register. A pulse that finds the 32 places taken produces neither an event nor a histogram update and is counted as lost, but it still enters the pile-up test of its neighbours. When ``run`` falls, pulses whose events are not complete are dropped, and complete events still leave the channel.

Settings changed in a run
~~~~~~~~~~~~~~~~~~~~~~~~~

A setting other than ``fast_length``, ``rise`` and ``flat`` that is written while the channel runs takes effect at one sample ``n0`` of the channel, which Interface bounds by two round trips of the settings copy after the write and one sample more for the polarity, ``T``, both hold-offs, ``k`` and the restorer weight, which are registered once more in the channel. Samples before ``n0`` are processed with the old value and samples from ``n0`` on with the new one. The slope threshold ``U`` therefore decides ``pabove[n]``, and with it the restorer's hold, with its new value from ``n0`` on. A pulse takes the peak delay ``K`` in force at its ``pcross`` ``u``, so its energy sample is ``u + K(u)`` and it is complete at ``u + max(K(u), I - 1, 16)``. A pulse already in flight keeps its delay, also when a later pulse's energy sample then comes first. The reference model applies changes of ``K`` and ``U`` at a given sample and the other settings per run.

.. table:: Resources of one pulse channel

   ===================== ======= =========================================================
   Resource              Count   Use
   ===================== ======= =========================================================
   MULT18X18D            2       pole-zero ``M * d``
   MULT18X18D            2       gain ``t * g``
   MULT18X18D            1       CFD ``F * slope``
   MULT18X18D            1       restorer ``clamp(...) * w``
   DP16KD                1       delay line 1, ``v`` for ``R`` samples (up to 1,024)
   DP16KD                1       delay line 2, ``e`` for ``R + G`` samples (up to 1,024)
   DP16KD                3       queue of 32 pulses, timestamps, CFD values and energies
   ===================== ======= =========================================================

A delay of 1,024 samples in a memory of 1,024 words reads each word in the cycle that overwrites it, so both delay lines read before they write.
