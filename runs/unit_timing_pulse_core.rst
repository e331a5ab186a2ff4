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

Area of the logic outside the channels
--------------------------------------

The pulse image synthesized to 90 % of the LUT4 and 82 % of the flip-flops of the device, too full to place and route well. Outside the 16 channels ``pulse_core`` held about 13,200 LUT4 (carry cells counted twice) and 16,700 FF against the specification's 3,500 LUTs for histograms and list mode. The largest parts were the 16 histograms (521 LUT4 and 354 FF each) and the channel settings, which were held three times: in ``sys_clk`` registers, in the held copy of each channel's ``settings_copy`` and in its destination register (8,736 FF).

The changes, in two steps (359da7d, 8d97b61):

* Every setting is held once per domain. In ``sys_clk`` the settings live only in the distributed RAM that already served the read back, written with reset values after reset, and ``pulse_settings`` copies one channel at a time with the global settings beside it into the channel registers in ``proc_clk``.
* The histogram keeps one waiting update instead of a queue of eight and writes its count back at the end of the third cycle, so two writes are in flight instead of three. The older one replaces the block RAM word in its register, which leaves one 32-bit select in front of the adder.
* Window reads and dump words share one AND-OR per side, since no dump read is allowed in a cycle with a window read, and the channel counts are read through one AND-OR with a one-hot select.
* Only the fields of a list-mode event that vary pass the merge and its crossing, which is 97 bits wide and takes 6 DP16KD instead of 8.
* The five producer counts of page 8 share one adder in distributed RAM.

The figures come from yosys ``synth_ecp5 -nowidelut`` of ``pulse_core`` with ``pulse_channel`` replaced by an opaque box whose list-mode event bits that the format fixes at zero are constant, as ``pulse_events`` drives them. The totals are from the flattened design. The split by unit is from a run with ``read_slang --keep-hierarchy``, whose sum is larger because the hierarchy keeps logic that flattening removes, such as the constant event bits in the merge before 8d97b61. The script was written for these runs in the build folder and is not kept.

.. table:: Outside the channels, before (6454ca2) and after (8d97b61), LUT4 with CCU2C counted twice

   ================================= =========== ========== ========= ======== ========== =========
   Unit                              LUT4 before LUT4 after FF before FF after EBR before EBR after
   ================================= =========== ========== ========= ======== ========== =========
   ``pulse_core``, flattened         13,155      8,155      16,687    7,938    72         70
   ``pulse_histogram`` x 16          8,336       4,400      5,664     3,120    64         64
   ``pulse_listmode`` with crossings 2,408       1,919      816       641      8          6
   ``pulse_registers``               1,633       926        3,433     291      0          0
   settings to ``proc_clk``          153         55         6,309     3,291    0          0
   ``pulse_core`` own logic          1,376       1,213      383       304      0          0
   ================================= =========== ========== ========= ======== ========== =========

The flattened design holds 6,879 LUT4 and 638 CCU2C after, and 82 TRELLIS_DPR16X4 (74 before): 50 for the settings, 8 each for the refusal counts and the producer counts, and 16 for the dump crossing. The target of 6,000 LUT4 is not met. The flip-flop target of 8,000 is met. The remaining logic is mostly the 16 histograms (275 LUT4 with carry counted twice each, of which the 33-bit adder, the two forwarding selects and the 4-way issue select take about half) and the merge of 93 bits from 16 channels (about 1,000 LUT4).

The units were run again on 8d97b61 with the commands above, and ``pulse_settings`` with ``make ooc TOP=pulse_settings FREQ=133 CLOCKS="proc_clk=107"``.

.. table:: Out-of-context runs on 8d97b61

   =================== ========== ====== ======== ====== ===== ===== ===== =========
   Unit                Clock      Target Achieved Margin LUT4  FF    EBR   Hold
   =================== ========== ====== ======== ====== ===== ===== ===== =========
   ``pulse_histogram`` proc_clk   107    140.6    +31 %  282   195   4     0 failing
   ``pulse_listmode``  proc_clk   107    132.8    +24 %  2,112 629   6     0 failing
   ``pulse_listmode``  sys_clk    133    157.7    +19 %
   ``pulse_registers`` sys_clk    133    138.7    +4 %   1,321 291   0     0 failing
   ``pulse_settings``  proc_clk   107    231.5    +116 % 49    3,291 0     0 failing
   ``pulse_settings``  sys_clk    133    270.5    +103 %
   =================== ========== ====== ======== ====== ===== ===== ===== =========

The placed LUT4 count includes the logic cells of the distributed RAM. The worst path of ``pulse_histogram`` runs from the block RAM output (4.26 ns clock to output) through the epoch check to the reset of the count register, that of ``pulse_registers`` from the pending copies through ``local_access`` to the read data register. ``pulse_registers`` first reached 105.4 MHz, with the channel to copy decoded from the pending bits in the cycle of the read. It is now found a cycle ahead, and the copy takes the RAM only in cycles without a read on the page.

The whole image was synthesized with ``make synth VARIANT=pulse`` on a clean copy of dcd6ec1, which also holds the channel changes committed before it::

   resource  synthesized  device  load  estimate  of estimate
   LUT4      59931        83640   72%   48,800    123%
   FF        42092        83640   50%
   EBR       113          208     54%   122       93%
   MULT      96           156     62%   96        100%

   part          LUT4   FF     EBR  MULT  PLL
   shell         13979  10703  11   0     2
   variant_core  45952  31389  102  96    0

Before, the image took 75,576 LUT4 (90 %) and 68,834 FF (82 %).

The histogram was also checked in a scratch testbench that is not kept: a reference of every issued item against every window and dump read over 200,000 cycles, six runs with one and three busy bins preloaded near saturation, unknown block RAM contents at power-up and clears every 1,500 cycles on average. Eight planted faults were each caught in all six runs: no forwarding from the newer or the older write, no epoch check on either, no saturation, no epoch check on the block RAM word, no zero during the first sweep and a dump read issued over a waiting update. The project tests ``python3 -m pytest -n 2 tests/pulse`` passed 25 of 25 on each step with the channel files of HEAD, and again on the clean copy of dcd6ec1, where ``make lint`` also passed, and so did its Verilator command with ``-GVARIANT=1``. A sum of 2 planted into the producer count failed all 9 pulse core tests.

Not checked
-----------

``pulse_core`` with its 16 channels was not placed and routed. The run of ``pulse_settings`` alone times each clock on its own, so the held copy that crosses to ``proc_clk`` like the data of ``toggle_xfer`` was not bounded in a routed design. The crossing table still names ``settings_copy`` for the channel settings of the pulse image, and the specification still gives 8 DP16KD for the list-mode crossing. Before 359da7d the synthesis of ``make ooc TOP=pulse_core FREQ=133 CLOCKS="proc_clk=107"`` on fa12699 gave 42,017 LUT4, 9,996 carry cells, 58,239 FF, 104 DP16KD (32 delay lines, 64 histogram blocks, 8 for the merge crossing) and 96 MULT18X18D, and its place and route was stopped before it ended. The list-mode rate above was not simulated again after the merge was narrowed.
