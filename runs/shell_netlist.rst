Shell netlist across images
===========================

The shell netlist differed between the images, because ``snowpack_top`` passed ``VARIANT``, ``GOLDEN`` and ``BUILD_ID`` to the identification page. The fix moves the identity into constant outputs of ``variant_core``, registers every other port of ``variant_core`` on both sides, and splits synthesis into a shell stage with ``variant_core`` as a black box, a stage for the core of each image and a link of the two netlists (Units and internal interfaces, Variant core). ``make shell-check`` builds the shell as for the waveform image, the pulse image and a golden build with build identifier 0x5EB0C4EC, and compares a hash of the cells, their types, parameters, attributes other than ``src`` and connections.

The runs below were made on a copy of commit ae3c0cc exported with ``git archive``, with the boundary of commit 8ff785a and the flow of commit 12166fa, using yosys 0.69 and nextpnr-ecp5 on the LFE5U-85F-8BG381. The machine was shared with other jobs, so wall times are longer than the processor times.

Shell check
-----------

``make shell-check`` passed. The three shell netlists are byte for byte the same files.

.. table:: Shell netlists

   ================================== ================================================================ ======
   Build                              Hash                                                             Cells
   ================================== ================================================================ ======
   waveform                           f6e4368521c83f19dea36e6c75b7b138c3eed330c76541cb723ebfc08ab3079a 22,816
   pulse                              f6e4368521c83f19dea36e6c75b7b138c3eed330c76541cb723ebfc08ab3079a 22,816
   waveform, golden, other build      f6e4368521c83f19dea36e6c75b7b138c3eed330c76541cb723ebfc08ab3079a 22,816
   ================================== ================================================================ ======

``make shell-check`` passed again on commit fdc3f11, which holds the reworked register decoder and event buffer and the pulse core, with hash db912f676d7a1e4ba4d3f6315174518a3ee9a95290246b6cd51f50f165c5df09 and 23,045 cells for all three shells, in 306 s.

To see the check fail, a second copy of the tree gave the tolerance of the ``proc_clk`` monitor as ``25 + VARIANT``. ``make shell-check`` in that copy failed with make status 2:

.. code-block:: text

   f6e4368521c83f19dea36e6c75b7b138c3eed330c76541cb723ebfc08ab3079a  22816 cells  .../waveform/shell.json
   61854ca5a156080baf65cd4146440e804741f50fdd56cb13e11d0e140af0ca00  22809 cells  .../pulse/shell.json
   f6e4368521c83f19dea36e6c75b7b138c3eed330c76541cb723ebfc08ab3079a  22816 cells  .../waveform-golden/shell.json
   FAIL: .../pulse/shell.json differs from .../waveform/shell.json

The waveform and golden shells of that copy have the hash of the unchanged tree although the copy lies in another folder, so the source locations do not enter the hash. The changed tolerance also renamed 5,155 of the 22,816 cells, most of them in the network unit and the lane capture, because the LUT mapping names its cells from one sequence over the whole shell. A placement lock of the shell will therefore have to be written again after any change of the shell.

Synthesis
---------

.. table:: Synthesis of the waveform image (LUT4 counts each CCU2C as two)

   ============================== ======= ======= ===== ===== ================= ===============
   Netlist                        LUT4    FF      EBR   MULT  Wall time         Processor time
   ============================== ======= ======= ===== ===== ================= ===============
   one flat netlist, ae3c0cc      50,729  42,662  139   16    424 s             374 s
   shell                          14,054  10,337  11    0     235 s             82 s
   ``variant_core``, waveform     37,630  33,153  128   16    332 s             255 s
   link                           51,684  43,490  139   16    12 s              11 s
   ============================== ======= ======= ===== ===== ================= ===============

``make synth VARIANT=waveform`` took 583 s in all with the stages one after the other, and 348 s of processor time against 374 s for the flat netlist. The shell and core stages do not depend on each other, so ``make -j2 synth`` runs them at the same time. The split costs 955 LUT4 and 828 FF (1.9 %). Most of the registers are the boundary registers of 224 sample bits, 96 timestamp bits and the register and producer ports, and the rest is logic that synthesis can no longer share or remove across the boundary.

``make synth pack VARIANT=pulse`` then reused the pulse shell of the check without synthesizing it again, and linked it with the empty pulse core in 20 s.

.. table:: Packing of the linked netlists (``nextpnr-ecp5 --pack-only``)

   ========= ============ ========== ====== ========== ======= ==========
   Image     TRELLIS_COMB TRELLIS_FF DP16KD MULT18X18D EHXPLLL TRELLIS_IO
   ========= ============ ========== ====== ========== ======= ==========
   waveform  57,401       43,371     139    16         2       124
   pulse     15,740       10,223     11     0          2       124
   ========= ============ ========== ====== ========== ======= ==========

Trigger-out latency
-------------------

The boundary adds two registers to the trigger-out path, the input register of ``variant_core`` and the register in the shell before the trigger-out mask. ``test_trigger_out_latency_over_realignments`` (tests/top, three alignments) passed before and after, and the latencies below were printed from its measurement.

.. table:: Trigger-out latency, converter sampling edge to pin, nine pulses

   ====== ===================== ====================
   Tree   Measured              Budget
   ====== ===================== ====================
   before 432.0 to 448.45 ns    454 to 466.5 ns
   after  457.0 to 473.95 ns    479 to 491.5 ns
   ====== ===================== ====================

Other runs
----------

On the same copy, tests/wave passed (14 tests), and tests/top with tests/top_units passed (28 tests and the strict known miss of the single data-lane slip). tests/wave and tests/top_units also passed on the working tree of the time, with the register decoder and page rework then in progress. A short rate run (``tests/rate/run_rate.py --runs coincident --samples 1000000``) passed with 10 events offered and written, 800 events/s and 106.19 MB/s of UDP payload. ``make lint`` passed on the RTL without the pulse folder, whose files did not parse at the time.

Not run: place and route of the linked netlists, ``make test-top-full``, the full-length rate runs and ``make planted``. The pulse core is still the empty branch of ``variant_core``, so the pulse half of the shell check compares a shell linked with no channel logic. The boundary registers of the shell side of ``vpg_ready``, ``vpg_error`` and ``vpg_rdata`` are those of the register decoder, which in commit ae3c0cc still passes them through its answer selection before its registers. The decoder of commit 8060e70 registers every page's answer on its own.
