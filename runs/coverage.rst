Line coverage of the top-level testbench
========================================

``make coverage`` builds the top-level testbenches of both images (``tb_top`` and ``tb_top_pulse``) with Verilator ``--coverage-line``, runs every test of ``tests/top`` and ``tests/top_pulse`` with ``TOP_COVERAGE`` set, and merges the data of each image with ``verilator_coverage --write-info``. ``tools/coverage_report.py`` counts the lines of every RTL file of the image that carry a coverage point, one count per source line over all instances, and fails when an image is under 90 % or when a file of the image has no data. The runs of ``tests/top_pulse`` that use the waveform testbench (image select, trigger-out latency) count for the waveform image.

Four files carry no point in an image and are left out of its table: ``top/clock_gen.sv`` (instances only), ``sdram/sdram_io_reg.sv`` (its process is the fabric stand-in, which is not built with the I/O cells), ``common/async_fifo_ebr.sv`` in the waveform image (used by the pulse list mode only) and ``common/settings_tree.sv`` in the pulse image (used by the waveform core only).

The figures come from ``make coverage`` on a clean clone of 7a52586. Inside ``make full`` the tests gave 95 passed, the known miss and 1 failure, because the build of one pulse testbench with coverage passed its 900 s limit with about 25 jobs on the machine; ``make coverage`` alone on the same clone then built it, reused the other runs and gave 96 passed and the known miss. The figures of ddffc44 were 95.0 % and 92.1 %, those of 7449ab4 94.9 % and 91.5 %. The earlier figures, 93.1 % and 90.7 % on e8f0b12, had fewer top-level tests.

Results
-------

.. table:: Lines per image

   ======== ===== ===== =======
   Image    Lines Hit   Percent
   ======== ===== ===== =======
   waveform 4,448 4,226 95.0
   pulse    4,660 4,307 92.4
   ======== ===== ===== =======

Both images meet the 90 % target. The pulse image is 2.4 points above it, so a test removed or a unit grown can take it under.

.. table:: Lines per unit

   ======== ============================ ===== ===== =======
   Image    Unit                         Lines   Hit Percent
   ======== ============================ ===== ===== =======
   waveform capture/adc_spi.sv              58    57    98.3
   waveform capture/capture_fifo.sv         42    42   100.0
   waveform capture/capture_regs.sv        142   108    76.1
   waveform capture/lane_control.sv        152   140    92.1
   waveform capture/lane_side.sv           111   110    99.1
   waveform capture/lane_trainer.sv        261   248    95.0
   waveform capture/lane_word.sv            19    16    84.2
   waveform chan/chan_discriminator.sv     109   108    99.1
   waveform common/async_fifo.sv            39    39   100.0
   waveform common/link_credit.sv           55    55   100.0
   waveform common/reg_page_port.sv         18    18   100.0
   waveform common/reset_copy.sv             3     3   100.0
   waveform common/reset_sync.sv             3     3   100.0
   waveform common/settings_copy.sv          5     5   100.0
   waveform common/settings_tree.sv         38    38   100.0
   waveform common/status_bridge.sv         44    44   100.0
   waveform common/sync_bit.sv               2     2   100.0
   waveform common/toggle_xfer.sv           25    25   100.0
   waveform net/net_bridge.sv              228   223    97.8
   waveform net/net_control.sv             317   280    88.3
   waveform net/net_frame_fifo.sv          110   110   100.0
   waveform net/net_mac_rx.sv               88    81    92.0
   waveform net/net_mac_tx.sv               94    88    93.6
   waveform net/net_mdio.sv                 32    32   100.0
   waveform net/net_regs.sv                 63    54    85.7
   waveform net/net_rgmii_rx.sv              4     4   100.0
   waveform net/net_rgmii_tx.sv              3     3   100.0
   waveform net/net_stream.sv              128   125    97.7
   waveform net/net_top.sv                  28    28   100.0
   waveform sdram/dma_fifo.sv               56    56   100.0
   waveform sdram/dma_registers.sv          26    26   100.0
   waveform sdram/event_dma.sv             265   261    98.5
   waveform sdram/sdram_ctrl.sv            148   146    98.6
   waveform top/acquisition_page.sv         41    37    90.2
   waveform top/clock_monitor.sv            31    31   100.0
   waveform top/clocks_page.sv              39    34    87.2
   waveform top/epoch_writer.sv             36    32    88.9
   waveform top/flash_page.sv              104    81    77.9
   waveform top/ident_page.sv               41    41   100.0
   waveform top/producer_boundary.sv        48    48   100.0
   waveform top/reg_decoder.sv              87    87   100.0
   waveform top/reg_group.sv                29    29   100.0
   waveform top/snowpack_top.sv             33    33   100.0
   waveform top/supervisor.sv              117   115    98.3
   waveform top/timestamp_pair.sv           18    18   100.0
   waveform top/trigger_out.sv              18    18   100.0
   waveform variant/variant_core.sv         67    67   100.0
   waveform waveform/wave_builder.sv       205   188    91.7
   waveform waveform/wave_channel.sv       325   322    99.1
   waveform waveform/wave_coincidence.sv   259   236    91.1
   waveform waveform/wave_core.sv           34    34   100.0
   waveform waveform/wave_registers.sv     200   197    98.5
   waveform total                         4448  4226    95.0
   pulse    capture/adc_spi.sv              58    57    98.3
   pulse    capture/capture_fifo.sv         42    42   100.0
   pulse    capture/capture_regs.sv        142   101    71.1
   pulse    capture/lane_control.sv        152   139    91.4
   pulse    capture/lane_side.sv           111   108    97.3
   pulse    capture/lane_trainer.sv        261   249    95.4
   pulse    capture/lane_word.sv            19    16    84.2
   pulse    chan/chan_discriminator.sv     109   108    99.1
   pulse    common/async_fifo.sv            39    39   100.0
   pulse    common/async_fifo_ebr.sv        46    46   100.0
   pulse    common/link_credit.sv           55    55   100.0
   pulse    common/reg_page_port.sv         18    18   100.0
   pulse    common/reset_copy.sv             3     3   100.0
   pulse    common/reset_sync.sv             3     3   100.0
   pulse    common/settings_copy.sv          5     5   100.0
   pulse    common/status_bridge.sv         44    43    97.7
   pulse    common/sync_bit.sv               2     2   100.0
   pulse    common/toggle_xfer.sv           25    25   100.0
   pulse    net/net_bridge.sv              228   212    93.0
   pulse    net/net_control.sv             317   277    87.4
   pulse    net/net_frame_fifo.sv          110   108    98.2
   pulse    net/net_mac_rx.sv               88    78    88.6
   pulse    net/net_mac_tx.sv               94    88    93.6
   pulse    net/net_mdio.sv                 32    12    37.5
   pulse    net/net_regs.sv                 63    53    84.1
   pulse    net/net_rgmii_rx.sv              4     4   100.0
   pulse    net/net_rgmii_tx.sv              3     3   100.0
   pulse    net/net_stream.sv              128   125    97.7
   pulse    net/net_top.sv                  28    28   100.0
   pulse    pulse/pulse_channel.sv          18    18   100.0
   pulse    pulse/pulse_core.sv             67    67   100.0
   pulse    pulse/pulse_counts.sv           38    38   100.0
   pulse    pulse/pulse_delay.sv            15    15   100.0
   pulse    pulse/pulse_events.sv          138   138   100.0
   pulse    pulse/pulse_histogram.sv       102    92    90.2
   pulse    pulse/pulse_listmode.sv        240   216    90.0
   pulse    pulse/pulse_registers.sv       207   167    80.7
   pulse    pulse/pulse_restorer.sv         47    47   100.0
   pulse    pulse/pulse_settings.sv         47    47   100.0
   pulse    pulse/pulse_shaper.sv          220   219    99.5
   pulse    pulse/pulse_side_merge.sv       51    51   100.0
   pulse    pulse/pulse_timing.sv           37    37   100.0
   pulse    sdram/dma_fifo.sv               56    56   100.0
   pulse    sdram/dma_registers.sv          26    26   100.0
   pulse    sdram/event_dma.sv             265   261    98.5
   pulse    sdram/sdram_ctrl.sv            148   146    98.6
   pulse    top/acquisition_page.sv         41    35    85.4
   pulse    top/clock_monitor.sv            31    31   100.0
   pulse    top/clocks_page.sv              39    34    87.2
   pulse    top/epoch_writer.sv             36    32    88.9
   pulse    top/flash_page.sv              104    33    31.7
   pulse    top/ident_page.sv               41    40    97.6
   pulse    top/producer_boundary.sv        48    48   100.0
   pulse    top/reg_decoder.sv              87    86    98.9
   pulse    top/reg_group.sv                29    29   100.0
   pulse    top/snowpack_top.sv             33    33   100.0
   pulse    top/supervisor.sv              117   115    98.3
   pulse    top/timestamp_pair.sv           18    18   100.0
   pulse    top/trigger_out.sv              18    18   100.0
   pulse    variant/variant_core.sv         67    67   100.0
   pulse    total                         4660  4307    92.4
   ======== ============================ ===== ===== =======

Uncovered lines
---------------

``build/coverage/uncovered.txt`` lists every line that no test reached (222 in the waveform image, 353 in the pulse image on 7a52586). The three groups below were read on e8f0b12 and have a reason:

- ``pulse/pulse_registers.sv`` (54 lines) and ``capture/capture_regs.sv`` (47 lines in each image) return reset values and the ADC setup sequence from functions with a case statement. The case items counted as never reached belong to those functions, which are probably evaluated only while the model is built (not checked further).
- ``net/net_mdio.sv`` is the MDIO command. ``test_mdio_frames`` in ``tests/top`` now covers all 32 lines in the waveform image; the pulse suite has no such test, so 20 lines stay uncovered there.
- ``top/flash_page.sv`` in the pulse image (71 lines) is the flash window, which only the waveform suite uses.

The other groups were not read line by line. The largest are ``top/flash_page.sv`` in the waveform image (23), ``net/net_control.sv`` (35 and 38), ``capture/lane_control.sv`` (29 in each image), ``waveform/wave_coincidence.sv`` (28), ``waveform/wave_builder.sv`` (23) and ``pulse/pulse_listmode.sv`` (23). Apart from the MDIO frames, no test was added for a reachable line, and the unit tests of the other suites are not counted in this figure.
