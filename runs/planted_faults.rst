Planted faults
==============

``make planted`` plants every active row of the fault table ``tests/mutants/faults.yaml`` in its own copy of the tree (``build/mutants/<id>``), runs the row's check in that copy and requires that the check fails. The same check also runs once in an unchanged copy. A fault counts as caught only when a test that passes without the fault fails with it, so tests that already fail on the tree neither catch nor hide a fault. The step fails when a fault survives, when a row cannot be applied, when a mutated RTL file no longer elaborates, when a check cannot run without the fault (missing file, collection error, no test passing, time-out), and when fewer than three faults are caught or none of them in the constraints or flow settings. It ends with one line of counts::

   planted: 11 rows, 10 run, 10 caught, 0 survived, 0 cannot apply, 0 do not build, 0 check cannot run, 1 equivalent, 0 removed

Drawing
-------

``tools/plant.py draw`` lists every line of the design files (``rtl/**/*.sv`` without ``rtl/gen``, ``constraints/*`` and ``mk/flow.mk``) that at least one operator changes. With the given seed it picks a line, then an operator among those that apply, then one of the operator's forms on that line. A line already in the table is never drawn again. Each RTL draw is elaborated with Verilator before it is kept, and a fault that does not elaborate is skipped and printed. A line that is not in the committed file is skipped too, so a row never names text that a clean checkout lacks. The rows are appended to the table and never rewritten by a draw.

.. table:: Operators

   ======================= ============================== ==========================================================
   Operator                Files                          Change
   ======================= ============================== ==========================================================
   ``relational_equality`` RTL                            ``==`` and ``!=`` swapped
   ``relational_order``    RTL                            ``<`` and ``<=``, ``>`` and ``>=`` swapped
   ``arithmetic``          RTL                            binary ``+`` and ``-`` swapped
   ``logical``             RTL                            ``&&`` and ``||`` swapped
   ``constant``            RTL                            a literal one higher, one lower at the top of its width
   ``bit_select``          RTL                            a constant index or part select moved by one bit
   ``condition_inverted``  RTL                            an ``if`` condition negated
   ``stuck_at``            RTL                            a right-hand side replaced by ``'0`` or ``'1``
   ``reset_value``         RTL                            a constant under reset changed between zero and non-zero
   ``enable_dropped``      RTL                            an ``if`` in ``always_ff`` other than a reset made true
   ``lpf_io_type``         LPF                            LVDS to LVCMOS25, LVCMOS25 to LVCMOS33
   ``lpf_locate``          LPF                            a LOCATE moved to the next ball of its row
   ``lpf_frequency``       LPF                            a FREQUENCY lowered by a quarter
   ``lpf_diffresistor``    LPF                            DIFFRESISTOR removed
   ``pin_standard``        pin plan                       the I/O standard changed, LPF regenerated
   ``pin_ball``            pin plan                       the ball moved to the next of its row, LPF regenerated
   ``pin_frequency``       pin plan                       the frequency lowered by a quarter, LPF regenerated
   ``pin_options``         pin plan                       the I/O options removed, LPF regenerated
   ``bank_vccio``          bank table                     2.5 V and 3.3 V swapped, LPF regenerated
   ``clock_dropped``       clock table                    a clock row removed
   ``clock_target``        clock table                    a clock target lowered by a quarter
   ``crossing_dropped``    crossing table                 a crossing row removed
   ``yosys_option``        flow settings                  a ``synth_ecp5`` option removed
   ``nextpnr_option``      flow settings                  ``--85k``, ``--speed 8``, ``--package CABGA381`` or ``--placer static`` changed
   ======================= ============================== ==========================================================

Comments and strings are blanked before an RTL operator looks at a line, and declarations are left alone except for the constants of parameters. A nonblocking assignment is never taken for a relation.

A row holds the line's text, two non-blank lines on either side, the operator, the index of its form (the site), the mutated text and the check. The run finds the line by its text alone, and by the context where the text occurs more than once, so a moved line keeps its fault. When the text is gone the run fails with ``the row must be followed by hand``. ``tools/plant.py follow <id> <line>`` then moves the row to the rewritten line and applies the same operator there. A row is marked ``removed`` only when its logic is deleted or it no longer builds, and ``equivalent`` only when the fault is shown to change nothing. Both need a written reason, stay in the table and are not run, and another row is drawn for each.

The check of a row starts as the test folder of the file's area (``make pins-check`` for the LPF). It may be narrowed to the smallest test that catches the fault, or widened when that test fails on the tree. ``tools/plant.py run <id> --check "<check>"`` tries a row against another check without changing the table.

Draws
-----

.. table:: Draws

   ==== ========================================================================================= ============
   Seed Command                                                                                   Rows
   ==== ========================================================================================= ============
   1    ``draw --seed 1 --count 3 --scope rtl``                                                   f001 to f003
   2    ``draw --seed 2 --count 2 --scope settings``                                              f004, f005
   3    ``draw --seed 3 --count 3 --scope rtl --files rtl/waveform rtl/chan rtl/variant``         f006 to f008
        ``rtl/sdram rtl/capture rtl/common``
   4    ``draw --seed 4 --count 2 --scope settings --files mk/flow.mk constraints/clocks.csv``    f009, f010
        ``constraints/crossings.csv``
   7    ``draw --seed 7 --count 3 --scope rtl --files rtl/chan/chan_discriminator.sv``            f015 to f017
   8    ``draw --seed 8 --count 1 --scope rtl --files rtl/chan/chan_discriminator.sv``            f018
   9    ``draw --seed 9 --count 3 --scope rtl --files rtl/chan/chan_discriminator.sv``            f019 to f021
   10   ``draw --seed 10 --count 1 --scope rtl --files rtl/chan/chan_discriminator.sv``           f022
   11   ``draw --seed 11 --count 1 --scope rtl --files rtl/chan/chan_discriminator.sv``           f023
   12   ``draw --seed 12 --count 1 --scope rtl --files rtl/chan/chan_discriminator.sv``           f024
   13   ``draw --seed 13 --count 2 --scope rtl --files rtl/waveform/wave_channel.sv``             f025, f026
   ==== ========================================================================================= ============

The first RTL draw fell in the network unit and the top level, which had no tests at the time, so the third draw was limited to the areas that had them. The fourth was limited to the flow settings and the timing tables, because the second had drawn only from the pin plan and its LPF. Each draw was committed before its rows were run.

Seed 13 drew from the waveform channel after tests were added for two cases of its record queue and trigger offset. The draw picks lines by seed, so its rows fell elsewhere in the file: f025 holds ``crossing4`` at ``'1`` and f026 the pretrigger of a record at ``'0``. ``tools/plant.py run f025 f026`` caught both with ``tests/wave/test_wave_core.py`` (2 and 10 of 11 tests failed, 26 s and 23 s). The two cases themselves were planted by hand in scratch copies and are not rows, since a row must be drawn. ``make planted MUTANTS_PARALLEL=4 MUTANTS_JOBS=2`` on 5333e41 then ran the whole table in 463 s and passed::

   planted: 26 rows, 21 run, 21 caught, 0 survived, 0 cannot apply, 0 do not build, 0 check cannot run, 5 equivalent, 0 removed


Seeds 7 and 9 drew from the discriminator after its baseline loop was restructured, to place a fault in the new loop. f020 (the reset of ``level`` inverted) and f021 (its update enable dropped) lie in it, and both were caught. f015, f019, f022 and f023 change reset values that never reach a register that is read, and they are marked equivalent with a proof by yosys (run record Planted faults on pipeline resets). Seeds 8, 10, 11 and 12 each drew one row in place of an equivalent one.

Result
------

.. table:: Rows and the tenth run

   ==== ================================================================= ======================= ======================================= ==========
   Row  Line                                                              Operator                Check                                   Result
   ==== ================================================================= ======================= ======================================= ==========
   f001 ``net_control.sv``, ``sums_done <= 1'b0`` in ``IDLE`` to ``1'b1`` ``constant``            ``tests/net``                           equivalent
   f002 ``reg_decoder.sv``, ``vpg_valid`` reset to ``1'b1``               ``constant``            ``tests/top_units/test_reg_decoder.py`` caught       
   f003 ``net_bridge.sv``, ``same_number <= distance == '0`` to ``!=``    ``relational_equality`` ``test_replay_rules_with_two_sources``  caught
   f004 LPF, ``sdram_dq[14]`` LVCMOS25 to LVCMOS33                        ``lpf_io_type``         ``make pins-check``                     caught
   f005 pin plan, ``SLEWRATE=FAST`` of ``trig_out`` removed               ``pin_options``         ``tests/flow/test_pinplan.py``          caught
   f006 ``dma_registers.sv``, ``DMA_REFRESHES`` read as ``'1``            ``stuck_at``            ``tests/sdram/test_dma_page.py``        caught
   f007 ``chan_discriminator.sv``, ``fast`` reset to ``'1``               ``reset_value``         ``tests/wave/test_discriminator.py``    caught
   f008 ``sync_bit.sv``, ``chain <= '1``                                  ``stuck_at``            ``tests/capture/test_capture.py``       caught
   f009 crossing table, ``cap_l_clk`` to ``sys_clk`` status row removed   ``crossing_dropped``    ``tests/flow/test_timing_tables.py``    caught
   f010 clock table, ``sys_clk`` target 100 to 75 MHz                     ``clock_target``        ``tests/flow/test_timing_tables.py``    caught
   f011 ``acquisition_page.sv``, ``pg_ready`` stuck at ``'0``             ``stuck_at``            ``test_basic_acquisition``              caught       
   ==== ================================================================= ======================= ======================================= ==========

The eighth run (15 min 6 s on a machine at a load of 27) caught eight faults::

   baseline  pytest tests/top: cannot run without a fault (timed out after 900 s, 900 s)
   f011  check cannot run rtl/top/acquisition_page.sv:126 stuck_at [pytest tests/top] without the fault: timed out after 900 s (901 s)
   planted: 11 rows, 11 run, 8 caught, 2 survived, 0 cannot apply, 0 do not build, 1 check cannot run, 0 equivalent, 0 removed

f011, drawn with seed 5 from the network unit and the top level in place of f001, named every top-level test, and these did not finish within the 900 s limit. f001 and f002 survived that run. f001 has since been marked equivalent, because the network unit answers every frame as before, one cycle earlier, and the specification fixes no latency of the unit in cycles (run record Planted fault f001). f002 now names the unit test of the register decoder, and f011 the basic acquisition test of the top level. Each was then run alone and caught (21 s and 284 s). The tenth run, with the whole table, caught all ten active faults in 5 min 20 s, four of them in the constraints, and ``make planted`` passed. The ninth run was stopped from outside after 8 min 50 s and gave no result.

In the first runs six faults survived, and five of them were closed by new tests, each a gap in the checks:

.. table:: Gaps found and closed

   ==== ====================================================== =================================================================
   Row  Gap                                                    Test that now catches the fault
   ==== ====================================================== =================================================================
   f002 no check of the page requests after a reset            register decoder unit test, requests after a reset
   f005 no rule for the slew rate of outputs                   plan checker, fast slew for SDRAM, RGMII transmit and trigger outputs
   f006 refresh count only required to be non-zero             DMA page counters against the SDRAM model and the traffic
   f009 crossing table read only after full-size routing       crossing table against the clock and reset plan
   f010 clock targets read only after full-size routing        clock targets against the six specified clocks
   ==== ====================================================== =================================================================

f002 leaves the variant-region request of the register decoder asserted from the release of reset until the first access ends, so the variant core sees a read of address 0 that no host sent. The shell, smoke and reset tests of the top level passed with it. The unit test of the register decoder now catches it (``test_reset_requests_timeout_and_count``).

A new failure that ends in a file, import or name error is not taken for a catch. The seventh run counted f002 as caught by six errors of the top-level shell tests, all of them ``FileNotFoundError`` on the Verilator ``build.log`` of the testbench. The run now reads pytest's JUnit report and reports such a row as a check that cannot run. Run again, f002 survived.

Runs
----

The first run had the five rows of seeds 1 and 2. It caught the LPF fault and no other::

   baseline  pytest tests/net: cannot run without a fault (pytest exit 2: 1 failed, 3 passed in 18.76s, 20 s)
   baseline  pytest tests/top: cannot run without a fault (pytest exit 4: ERROR: file or directory not found: tests/top, 2 s)
   f005  survived         constraints/pins.csv:116 pin_options [pytest tests/flow/test_pinplan.py] 23 passed in 0.98s (2 s)

Pytest ran with ``-x``, and under xdist a stop after the first failure ends with exit 2, which the run took for a check that cannot run. The network tests also had one test failing on the tree. The run now leaves out ``-x`` and judges a fault by the tests that pass without it and fail with it. The network rows then ran, and f003 was caught.

The second run, with all ten rows, took 10 min 57 s on the shared machine, most of it in the whole flow test folder (326 s without a fault) that f009 and f010 named. Neither of those tests reads the committed clock or crossing table. Both rows now name the flow report tests, the slowest checks start first by the times of the last run, and four rows run at once.

In the third run the capture alignment test failed without any fault (a lane-to-lane spread of 99 ns against 12.5 ns), so f008, which named that test alone, could not be judged. f008 now names the whole capture test file, and its fault failed every test in it.

The fourth run stopped after 15 min with a Python error, because a top-level test file was deleted from the working tree between the listing of the files and their copy::

   FileNotFoundError: [Errno 2] No such file or directory: '/work/main/tests/top/test_top_recovery.py'

Every copy now comes from one snapshot of the tree, taken when the run starts, so the copies with and without a fault also see the same sources. An error while copying or running a check is reported against its row. The same run spent most of its time in f002, which named every top-level test, and it now names the shell and smoke tests.

.. table:: Run time of ``make planted``

   ======= ==== ================================================ ===========
   Run     Rows Change                                           Time
   ======= ==== ================================================ ===========
   first   5    pytest with ``-x``                               24 s
   second  10   per-test judgement, whole flow folder for f009   10 min 57 s
   third   10   flow report tests for f009 and f010, 4 at a time 3 min 19 s
   fourth  10   stopped by a file deleted during the copy        15 min 2 s
   fifth   10   whole capture file for f008, top shell and smoke 3 min 53 s
   sixth   10   unchanged rows, progress lines, table checks     3 min 10 s
   seventh 10   new tests for f005, f006, f009 and f010          7 min 33 s
   eighth  11   f011 with every top-level test, JUnit report     15 min 6 s
   ninth   11   stopped from outside                             8 min 50 s
   tenth   11   f001 equivalent, new checks for f002 and f011    5 min 20 s
   ======= ==== ================================================ ===========

The times depend on the load of the machine, which other test runs shared during every run. The slowest checks are the top-level tests and the capture tests (2 to 6 min each, by the load), and each runs twice, with and without the fault, at the same time.

Not checked
-----------

``tools/plant.py`` has its own tests (``tests/mutants``), which run each operator on sample lines, follow moved and repeated lines, draw twice with the same seed, and run small trees in which a fault is caught, survives, has lost its line, does not build, or meets a check that cannot collect. The operators were not run on every line of the design, only listed (4,055 lines take at least one). No row has been followed yet, so ``follow`` has run only in those tests. f001 is the only row marked equivalent. ``make planted`` is a step of the CI script, which was not run as a whole here.
