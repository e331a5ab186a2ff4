Four-state run of the top-level testbench
=========================================

The top-level testbench runs in Icarus Verilog 13 as well as in Verilator, with the converter, SDRAM, RGMII host and flash models of the Verilator tests. ``tb_top_xcheck`` instantiates ``tb_top`` for either image and samples 114 control signals every nanosecond from 1 us after the system reset ends until the script is done. They are every output and bidirectional pin but the SDRAM data (47 bits) and 67 handshakes between the units of ``snowpack_top``: the register bus and page strobes, the capture side registers and alignment, the sample valid flags, the stream port, the SDRAM command and data strobes, both producer ports and the variant core's port, the marker, response, reset and reboot requests, and the arm, run and refresh flags. An unknown level that lasts less than 1 ns is not reported, because the logic between registers of one edge can show one for zero time while the updates of that edge settle.

The scenario of each image is a session (identifier, scratch, the settings of all 16 channels and their read-back), the arm and one pulse on each side. The waveform run also compares its events with the model as ``test_basic_acquisition`` does, and the pulse run requires one list-mode event from each pulsed channel. The system becomes ready for the arm about 784 us after power-up, in Verilator too, so each run simulates 0.9 to 1 ms.

Changes for Icarus
------------------

The testbench used constructs that Icarus Verilog 13 does not take. They were rewritten without a change of behaviour, and the Verilator suites of ``tests/top`` and ``tests/top_pulse`` passed on the new text (45 passed, 2 known misses, in the coverage run of ad8eae8).

.. table:: Rewritten constructs

   ============================ ============================================================ ============================================
   File                         Construct                                                    Replacement
   ============================ ============================================================ ============================================
   ``tb/top/rgmii_host.sv``     queues as arguments, a structure holding a queue, a          module queues, fixed tables of 64 responses
                                semaphore, associative arrays of sessions                    and 16 sessions, a busy flag
   ``tb/top/tb_top.sv``         a case statement on a string, an unpacked array copy         an if chain, a loop
   ``sim/models/flash_model``   an associative array as the 16 MiB memory                    a plain array kept inverted, so it starts
                                                                                             erased
   ``rtl/pulse/pulse_counts``   a loop variable as the row index of a packed array           a flat copy of the increments
   ``rtl/pulse/pulse_listmode`` the same, in the merge of the channel events                 a copy of each row before its fields are
                                                                                             taken
   ============================ ============================================================ ============================================

The two RTL edits were proved equal to the old text with yosys (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct`` and ``equiv_status -assert`` on each module, with ``async2sync`` for the list-mode FIFO resets): 324 of 324 and 1,707 of 1,707 equivalence cells proved. The pulse variant core then synthesizes to 26,212 LUT4 and 7,074 carry cells against 26,209 and 7,070, because abc maps the same logic a little differently (``make synth VARIANT=pulse``, f94e6b3, 54,396 LUT4 for the image against 54,385).

Results
-------

.. table:: Four-state runs

   ======== ====================== ========= =========================================================
   Image    Unknown control values Wall time Command, commit
   ======== ====================== ========= =========================================================
   waveform 0                      373 s     the pytest command of ``make four-state``, 7452d6c
   pulse    0                      520 s     the same command, with the pulse scenario of e8f0b12
   ======== ====================== ========= =========================================================

With ``TOP_BREAK=unknown`` the runs take a copy of ``rtl/`` in which the chip select of the flash page has no reset. The waveform check then failed with ``flash_cs_n`` unknown from 3,671 ns (``make four-state-break``, 675 s). The pulse check failed in the same way, on ``flash_cs_n`` from 3,671 ns (598 s).

The first version of the monitor reacted to every change and reported ``prod_valid[0]`` and ``prod_abort[0]`` of the variant producer port unknown once, at 796,620 ns, just after the first event. ``producer_boundary`` alone in Icarus showed no unknown level at a clock edge, so the monitor was changed to sample each nanosecond, and the report did not recur. The cause of that zero-length value was not traced further.

The run stays outside CI because one image takes 6 to 11 minutes.

Run on the tree with the register tree
--------------------------------------

The register bus with tags renamed the page strobes of ``snowpack_top``: the centre group keeps ``pg_valid`` and ``pg_ready`` for six pages, the network and event buffer pages have ``net_valid`` and ``buffer_valid`` with their ready signals, and the variant core's port is ``req_valid[5]`` and ``ans_ready[5]``. The monitor first failed on the merged tree, with the old names reading as unknown from 3,671 ns (a bit select beyond ``pg_valid[5:0]``). With the names updated, ``make four-state`` on 458ffa9 passed both images (4 passed in 729 s), the same 114 controls sampled.

Run on the mended tree (7449ab4)
--------------------------------

``make four-state`` on the RTL of 7449ab4 gave 4 passed in 1,620 s with four place and route runs on the machine. The Icarus limit of each run was raised from 1,500 to 3,600 s, because the pulse run had taken about 27 minutes under such a load and was cut at 849 us of its 939 us. The break target was not run again.

Release run of ddffc44
----------------------

``make four-state`` ran inside ``make full`` on a clean clone of ddffc44: 4 passed in 3,116 s, with about 25 jobs on the machine.
