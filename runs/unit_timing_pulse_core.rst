Unit timing of the pulse core
=============================

Each unit of the pulse core outside the channel was placed and routed alone with ``make ooc`` (``tools/ooc.sh``) on the LFE5U-85F-8BG381 with the static placer and the default seed of nextpnr. The targets carry a third of margin: 107 MHz for ``proc_clk`` (80 MHz) and 133 MHz for ``sys_clk`` (100 MHz). The commands were::

   make ooc TOP=pulse_histogram FREQ=107
   make ooc TOP=pulse_listmode FREQ=133 CLOCKS="proc_clk=107"
   make ooc TOP=pulse_registers FREQ=133

``pulse_histogram`` was run on the tree of 32eefdb, the other two on fa12699.

.. table:: Results

   =================== ========== ====== ======== ====== ===== ===== ===== =========
   Unit                Clock      Target Achieved Margin LUT4  FF    EBR   Hold
   =================== ========== ====== ======== ====== ===== ===== ===== =========
   ``pulse_histogram`` proc_clk   107    158.9    +48 %  529   348   4     0 failing
   ``pulse_listmode``  proc_clk   107    136.1    +27 %  2,571 804   8     0 failing
   ``pulse_listmode``  sys_clk    133    157.9    +19 %
   ``pulse_registers`` sys_clk    133    146.3    +10 %  1,912 3,385 0     0 failing
   =================== ========== ====== ======== ====== ===== ===== ===== =========

The worst ``proc_clk`` path of the list mode is the round-robin grant, from the last grant through the carry chain that finds the next requesting channel. The worst path of the histogram runs from the update queue's fill count to the block RAM address.

Dump words and the producer state
---------------------------------

On the first list-mode tree (32eefdb) ``sys_clk`` reached 136.9 MHz. The worst path ran from the read pointer of the dump crossing through its empty flag, ``prod_valid`` and the word transfer into the producer state, 7.30 ns of which 4.78 ns were routes. The producer now takes the dump words from one held word, and only the fill of that word depends on the empty flag.

Refusal count
-------------

On the same tree ``pulse_registers`` failed at 126.8 MHz. The count of refused ``shaping`` writes is kept in distributed RAM, and its read, increment, saturation and write back ran in one cycle from the write-stage channel number (7.89 ns, 5.65 ns of it routes). The count is now read in the cycle of the access and written back in the next. Register accesses are at least two cycles apart, because each page answers one cycle after the access and the decoder then drops the request, so the read always sees the last write.

.. table:: Before and after

   ============================== ======== ======
   Unit and clock                 32eefdb  fa12699
   ============================== ======== ======
   ``pulse_listmode`` sys_clk     136.9    157.9
   ``pulse_listmode`` proc_clk    130.8    136.1
   ``pulse_registers`` sys_clk    126.8    146.3
   ============================== ======== ======

List-mode rate
--------------

The rate of list mode was simulated with Verilator in a scratch testbench that is not kept in the repository: ``pulse_listmode`` fed by 16 sources of Poisson events, the boundary registers of ``variant_core`` and ``producer_boundary``, ``event_dma``, ``sdram_ctrl`` and the SDRAM model, with the stream taken in 29.6 % of the cycles (the link's 118.3 MB/s). Four histogram dumps, from a stand-in for the histograms, were written in the middle of each run. Every event was checked in order per channel and every dump word by value.

.. table:: Events written and lost

   ======================= ================= ======= ========== ======= ========
   Rate per channel        Processing cycles Offered Written    Lost    Result
   ======================= ================= ======= ========== ======= ========
   250,000 events/s        800,000 (10 ms)   39,968  39,968     0       pass
   400,000 events/s        100,000           8,066   8,066      0       pass
   450,000 events/s        100,000           9,070   9,062      8       loss
   500,000 events/s        100,000           10,029  9,098      931     loss
   ======================= ================= ======= ========== ======= ========

Losses appear in ``merge_lost`` when the crossing fills behind a dump. The limit lies between 6.4 and 7.2 million events/s, from 1.6 to 1.8 times the specified 4 million. It is set by the request and grant that every 4-word event needs through the registered producer port, about 14 ``sys_clk`` cycles per event. Without those registers the same testbench carried 8 million events/s. The SDRAM ring was far from full in every run, so ``refused`` stayed zero.

Not checked
-----------

``pulse_core`` with its 16 channels was not closed alone, only its units. Its synthesis for ``make ooc TOP=pulse_core FREQ=133 CLOCKS="proc_clk=107"`` on fa12699 gave 42,017 LUT4, 9,996 carry cells, 58,239 FF, 104 DP16KD (32 delay lines, 64 histogram blocks, 8 for the merge crossing) and 96 MULT18X18D. Its place and route was stopped before it ended, for lack of time. The histogram's and the list mode's own checks were scratch testbenches: the histogram against a reference of every issued item and of every update since the last clear, with five planted faults (no forwarding from the newest or the oldest write, no update queue, no epoch check, no saturation) each caught, and the list-mode rate run above. The pulse core tests of the project (``tests/pulse/test_pulse_core.py``) passed 9 of 9 on eac500b. At fa12699 their test of clears that meet failed, because two clears written back to back toggled the request twice and cleared nothing. The units were not timed again after that change, which widens the clear request from one bit to four per channel.
