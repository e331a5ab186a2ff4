Line coverage of the top-level testbench
========================================

``make coverage`` builds the top-level testbenches of both images (``tb_top`` and ``tb_top_pulse``) with Verilator ``--coverage-line``, runs every test of ``tests/top`` and ``tests/top_pulse`` with ``TOP_COVERAGE`` set, and merges the data of each image with ``verilator_coverage --write-info``. ``tools/coverage_report.py`` counts the lines of every RTL file of the image that carry a coverage point, one count per source line over all instances, and fails when an image is under 90 % or when a file of the image has no data. The runs of ``tests/top_pulse`` that use the waveform testbench (image select, trigger-out latency) count for the waveform image.

Three files carry no point and are left out of the table: ``top/clock_gen.sv`` (instances only), ``sdram/sdram_io_reg.sv`` (its process is the fabric stand-in, which is not built with the I/O cells) and, in the waveform image, ``common/async_fifo_ebr.sv`` (used by the pulse list mode only).

The figures come from ``make coverage`` on the tree of commit e8f0b12 (the RTL of f94e6b3). The tests took 418 s with 8 workers and gave 47 passed and the 2 known misses. The first run, on ad8eae8 without the MDIO test, gave 92.6 % and 90.7 %.

Results
-------

.. table:: Lines per image

   ======== ===== ===== =======
   Image    Lines Hit   Percent
   ======== ===== ===== =======
   waveform 4,047 3,769 93.1
   pulse    4,188 3,797 90.7
   ======== ===== ===== =======

Both images meet the 90 % target. The pulse image is 0.7 points above it, so a test removed or a unit grown can take it under.

.. table:: Lines per unit

   ======== ============================ ===== ===== =======
   Image    Unit                         Lines   Hit Percent
   ======== ============================ ===== ===== =======
   waveform capture/adc_spi.sv              58    57    98.3
   waveform capture/capture_fifo.sv         42    42   100.0
   waveform capture/capture_regs.sv        131    84    64.1
   waveform capture/lane_control.sv        141   112    79.4
   waveform capture/lane_side.sv            95    93    97.9
   waveform capture/lane_trainer.sv        217   204    94.0
   waveform capture/lane_word.sv            19    16    84.2
   waveform chan/chan_discriminator.sv     102   100    98.0
   waveform common/async_fifo.sv            39    39   100.0
   waveform common/reset_sync.sv             3     3   100.0
   waveform common/settings_copy.sv          5     5   100.0
   waveform common/status_bridge.sv         42    41    97.6
   waveform common/sync_bit.sv               2     2   100.0
   waveform common/toggle_xfer.sv           25    25   100.0
   waveform net/net_bridge.sv              228   225    98.7
   waveform net/net_control.sv             317   282    89.0
   waveform net/net_frame_fifo.sv          110   109    99.1
   waveform net/net_mac_rx.sv               88    81    92.0
   waveform net/net_mac_tx.sv               94    88    93.6
   waveform net/net_mdio.sv                 32    32   100.0
   waveform net/net_regs.sv                 63    54    85.7
   waveform net/net_rgmii_rx.sv              4     4   100.0
   waveform net/net_rgmii_tx.sv              3     3   100.0
   waveform net/net_stream.sv              124   120    96.8
   waveform net/net_top.sv                  16    16   100.0
   waveform sdram/dma_fifo.sv               56    56   100.0
   waveform sdram/dma_registers.sv          26    26   100.0
   waveform sdram/event_dma.sv             251   247    98.4
   waveform sdram/sdram_ctrl.sv            141   139    98.6
   waveform top/acquisition_page.sv         38    34    89.5
   waveform top/clock_monitor.sv            31    31   100.0
   waveform top/clocks_page.sv              39    32    82.1
   waveform top/epoch_writer.sv             36    32    88.9
   waveform top/flash_page.sv              104    81    77.9
   waveform top/ident_page.sv               40    40   100.0
   waveform top/producer_boundary.sv        48    48   100.0
   waveform top/reg_decoder.sv              69    68    98.6
   waveform top/snowpack_top.sv             26    26   100.0
   waveform top/supervisor.sv              106    99    93.4
   waveform top/timestamp_pair.sv           18    18   100.0
   waveform top/trigger_out.sv              10    10   100.0
   waveform variant/variant_core.sv         56    56   100.0
   waveform waveform/wave_builder.sv       197   174    88.3
   waveform waveform/wave_channel.sv       321   317    98.8
   waveform waveform/wave_coincidence.sv   242   214    88.4
   waveform waveform/wave_core.sv           23    23   100.0
   waveform waveform/wave_registers.sv     169   161    95.3
   waveform total                         4047  3769    93.1
   pulse    capture/adc_spi.sv              58    57    98.3
   pulse    capture/capture_fifo.sv         42    42   100.0
   pulse    capture/capture_regs.sv        131    84    64.1
   pulse    capture/lane_control.sv        141   112    79.4
   pulse    capture/lane_side.sv            95    92    96.8
   pulse    capture/lane_trainer.sv        217   201    92.6
   pulse    capture/lane_word.sv            19    16    84.2
   pulse    chan/chan_discriminator.sv     102   100    98.0
   pulse    common/async_fifo.sv            39    39   100.0
   pulse    common/async_fifo_ebr.sv        46    46   100.0
   pulse    common/reset_sync.sv             3     3   100.0
   pulse    common/settings_copy.sv          5     5   100.0
   pulse    common/status_bridge.sv         42    41    97.6
   pulse    common/sync_bit.sv               2     2   100.0
   pulse    common/toggle_xfer.sv           25    25   100.0
   pulse    net/net_bridge.sv              228   214    93.9
   pulse    net/net_control.sv             317   279    88.0
   pulse    net/net_frame_fifo.sv          110   108    98.2
   pulse    net/net_mac_rx.sv               88    78    88.6
   pulse    net/net_mac_tx.sv               94    88    93.6
   pulse    net/net_mdio.sv                 32    12    37.5
   pulse    net/net_regs.sv                 63    53    84.1
   pulse    net/net_rgmii_rx.sv              4     4   100.0
   pulse    net/net_rgmii_tx.sv              3     3   100.0
   pulse    net/net_stream.sv              124   122    98.4
   pulse    net/net_top.sv                  16    16   100.0
   pulse    pulse/pulse_channel.sv           8     8   100.0
   pulse    pulse/pulse_core.sv             41    41   100.0
   pulse    pulse/pulse_counts.sv           38    38   100.0
   pulse    pulse/pulse_delay.sv            15    15   100.0
   pulse    pulse/pulse_events.sv          115   115   100.0
   pulse    pulse/pulse_histogram.sv       100    94    94.0
   pulse    pulse/pulse_listmode.sv        197   174    88.3
   pulse    pulse/pulse_registers.sv       204   150    73.5
   pulse    pulse/pulse_restorer.sv         44    44   100.0
   pulse    pulse/pulse_settings.sv         38    38   100.0
   pulse    pulse/pulse_shaper.sv          210   208    99.0
   pulse    pulse/pulse_timing.sv           37    37   100.0
   pulse    sdram/dma_fifo.sv               56    56   100.0
   pulse    sdram/dma_registers.sv          26    26   100.0
   pulse    sdram/event_dma.sv             251   247    98.4
   pulse    sdram/sdram_ctrl.sv            141   139    98.6
   pulse    top/acquisition_page.sv         38    32    84.2
   pulse    top/clock_monitor.sv            31    31   100.0
   pulse    top/clocks_page.sv              39    33    84.6
   pulse    top/epoch_writer.sv             36    32    88.9
   pulse    top/flash_page.sv              104    33    31.7
   pulse    top/ident_page.sv               40    39    97.5
   pulse    top/producer_boundary.sv        48    48   100.0
   pulse    top/reg_decoder.sv              69    68    98.6
   pulse    top/snowpack_top.sv             26    26   100.0
   pulse    top/supervisor.sv              106    99    93.4
   pulse    top/timestamp_pair.sv           18    18   100.0
   pulse    top/trigger_out.sv              10    10   100.0
   pulse    variant/variant_core.sv         56    56   100.0
   pulse    total                         4188  3797    90.7
   ======== ============================ ===== ===== =======

Uncovered lines
---------------

``build/coverage/uncovered.txt`` lists every line that no test reached (278 in the waveform image, 391 in the pulse image). Three groups were read and have a reason:

- ``pulse/pulse_registers.sv`` (54 lines) and ``capture/capture_regs.sv`` (47 lines in each image) return reset values and the ADC setup sequence from functions with a case statement. The case items counted as never reached belong to those functions, which are probably evaluated only while the model is built (not checked further).
- ``net/net_mdio.sv`` is the MDIO command. ``test_mdio_frames`` in ``tests/top`` now covers all 32 lines in the waveform image; the pulse suite has no such test, so 20 lines stay uncovered there.
- ``top/flash_page.sv`` in the pulse image (71 lines) is the flash window, which only the waveform suite uses.

The other groups were not read line by line. The largest are ``top/flash_page.sv`` in the waveform image (23), ``net/net_control.sv`` (35 and 38), ``capture/lane_control.sv`` (29 in each image), ``waveform/wave_coincidence.sv`` (28), ``waveform/wave_builder.sv`` (23) and ``pulse/pulse_listmode.sv`` (23). Apart from the MDIO frames, no test was added for a reachable line, and the unit tests of the other suites are not counted in this figure.
