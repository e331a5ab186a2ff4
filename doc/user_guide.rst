User guide
==========

The unit is a 16-channel, 80 Msps digitizer whose configuration flash holds two images of release 1.0 on one shell, a waveform recorder and a pulse processor, and a golden copy of the waveform image. A host controls it only through 32-bit registers carried in UDP on the gigabit port and receives events from it as a stream of UDP packets on the same port. The rules of the protocol and the formats are stated in Interface and Data formats, to which this guide refers.

Bring-up
--------

Power-up always loads the waveform image from the start of the flash. The PHY is held in reset for 10 ms after power-up. The supervisor then waits until the sample PLL is locked and every monitored clock has been in range for 1 ms, sets up both ADCs and trains the lanes of both sides. The specification estimates about 1.8 ms from stable clocks to aligned lanes, a figure that has not been measured. The SDRAM initializes within 200 us of the release of ``sys_clk``.

The unit answers at its reset address (Interface, Network settings at reset): MAC 02:00:53:50:44:01, IPv4 192.168.1.50, register port 21328 (0x5350). It answers ARP requests for that address and ICMP echo requests, so a host can reach it with an ordinary UDP socket. It sends no ARP request of its own, so the stream destination is written as a MAC address, an IPv4 address and a port before the first arm.

A host brings the unit up in this order:

#. Open a session (Request 1 below).
#. Read the identifier and check the byte order with ``scratch`` (Request 2).
#. Read ``state`` in page 6 until ``capture_ready`` is set. ``align_status`` in page 3 shows the alignment sequence, and ``failed`` is set when three attempts did not align both sides. The supervisor requests the sequence again every 168 ms until both sides align.

Identification
~~~~~~~~~~~~~~

Page 0 identifies the running image. ``magic`` reads 0x534E5044 in every image. ``variant`` holds the variant code in bits 7:0, the golden flag in bit 8 and the firmware version in bits 31:16, with the major number in bits 31:24 and the minor number in bits 23:16. Release 1.0 therefore reads 0x0100 in bits 31:16.

.. table:: Identification of release 1.0

   ======================== ============== ================== ==================================
   Image                    ``variant``    ``image_select``   Flash slot
   ======================== ============== ================== ==================================
   waveform                 0x01000000     0x00000000         0x000000
   pulse                    0x01000001     0x00000001         0x400000
   golden waveform          0x01000100     0x00000000         0x200000
   ======================== ============== ================== ==================================

``build`` holds the first 32 bits of the commit that the image was built from, the first 8 hex digits of ``git rev-parse HEAD`` (0x1C7AB123 for a build of commit 1c7ab12). The flow takes it from git when the tree is a git checkout. A build outside a git checkout must be given ``BUILD_ID=<8 hex digits>`` on the command line, and it fails with the message ``no BUILD_ID`` otherwise. The identifier names the commit only, so an image built from a tree with uncommitted changes carries the commit that those changes were made on. The shell netlist does not depend on ``build``, because the identifier is a constant output of the variant core (``make shell-check`` builds the shell with another build identifier and compares it).

The version and the build identifier are checked by ``test_identifier_and_scratch`` (tests/top), ``test_image_select_between_both_images`` (tests/top_pulse) and the identifier reads of every top-level session, which run the testbench with the build identifier 0x600DB11D, and by the build identifier tests of tests/flow/test_flow.py.

Byte order
~~~~~~~~~~

Every word on the wire is sent most significant byte first. ``scratch`` resets to 0x12345678, which arrives as the bytes 0x12, 0x34, 0x56 and 0x78 in that order. A host that decodes 0x78563412 has swapped the byte order of its words. ``scratch`` can be written with any pattern and read back in the same request.

Host protocol
-------------

A host sends each register request in one UDP datagram to the register port. The unit executes requests one at a time in arrival order and answers each with one datagram to the request's source address and port. The word formats are given in Data formats (section Register protocol), and the rules of execution, sessions and replay in Interface (section Register protocol).

A request carries a three-word header and a list of operations. A read operation is the word address alone, a write sets bit 30 and is followed by its data word, and a burst read of ``n`` words sets bit 31 and holds ``n`` in bits 29:16. The results of a request must not exceed 364 words (two for a read, one for a write, ``n + 1`` for a burst), and the unit takes a request only in an IPv4 packet of at most 1,500 bytes. A request therefore holds at most 182 writes, 182 reads or one burst of 363 words. A longer list of results is refused with request status 2, and a longer packet is dropped without a response.

A session is opened from one source address and port. The response to the open carries the token that every later request of the session repeats. Each later request takes the next sequence number. A retry repeats the request word for word, and the unit then resends its cached response without executing it again. After request status 3, 4 or 5, or when its retries run out, the host treats the outcome as unknown and opens a new session. The unit keeps four sessions, so a host keeps at most four sources active.

Worked session
~~~~~~~~~~~~~~

The session below identifies the waveform image, sets it up and streams, then switches to the pulse image and sets up a pulse channel. The host has the MAC address 02:00:00:00:00:10 and the IPv4 address 192.168.1.10 and sends from UDP port 16385 (0x4001), the values of the top-level testbench host. ``T`` stands for the token of the open's response and ``B`` for the build identifier. Addresses are byte addresses. Every result word of a write is its operation status, and a read gives its status followed by its datum.

``test_basic_acquisition`` (tests/top/test_top_acquisition.py) runs the waveform part of this session with records of 32 samples and a pretrigger of 8 and writes every channel setting, and ``test_identifier_and_scratch`` (tests/top/test_top_shell.py) runs Requests 1 and 2. The image select is run by ``test_image_select_reboots_after_response`` and ``test_image_select_falls_back_to_golden`` (tests/top) and by ``test_image_select_between_both_images`` (tests/top_pulse), and the pulse settings, histogram window and dump by the shared run of tests/top_pulse/test_top_pulse_list.py.

The first two requests are given word for word.

.. table:: Request 1, open

   ==== ============ ============================================
   Word Value        Content
   ==== ============ ============================================
   0    0x53520101   magic, version 1, session open
   1    0x00000000   token, zero in an open
   2    0x00000001   sequence number
   ==== ============ ============================================

.. table:: Response 1

   ==== ============ ============================================
   Word Value        Content
   ==== ============ ============================================
   0    0x53520181   magic, version 1, flags of the request with bit 7
   1    T            token of the new session
   2    0x00000001   sequence number of the request
   3    0x00000000   request status 0, no operation executed
   ==== ============ ============================================

.. table:: Request 2, identification and byte order

   ==== ============ ============================================
   Word Value        Content
   ==== ============ ============================================
   0    0x53520100   magic, version 1, no flags
   1    T            token
   2    0x00000002   sequence number
   3    0x00000000   read ``magic``
   4    0x00000004   read ``variant``
   5    0x00000008   read ``build``
   6    0x0000000C   read ``scratch``
   ==== ============ ============================================

.. table:: Response 2

   ==== ============ ============================================
   Word Value        Content
   ==== ============ ============================================
   0    0x53520180   magic, version 1, bit 7 set
   1    T            token
   2    0x00000002   sequence number of the request
   3    0x00000004   request status 0, 4 operations executed
   4    0x00000000   operation status of the read of ``magic``
   5    0x534E5044   ``magic``
   6    0x00000000   operation status
   7    0x01000000   ``variant``, waveform image, version 1.0
   8    0x00000000   operation status
   9    B            ``build``
   10   0x00000000   operation status
   11   0x12345678   ``scratch``, byte order correct
   ==== ============ ============================================

The later requests are given as their operations. Each has the header of Request 2 with the next sequence number, and each response has the header of Response 2 with the count of executed operations.

.. table:: Request 3, stream destination and waveform global settings (waveform image)

   ========= ========== =============================== ============ =========
   Operation Address    Register                        Value        Result
   ========= ========== =============================== ============ =========
   write     0x2010     ``stream_mac_high``             0x00000200   0
   write     0x2014     ``stream_mac_low``              0x00000010   0
   write     0x2018     ``stream_ip``                   0xC0A8010A   0
   write     0x4000     ``coinc_mask``                  0x0000FFFF   0
   write     0x4004     ``multiplicity``                0x00000001   0
   write     0x4008     ``window``                      0x00000008   0
   write     0x400C     ``readout``                     0x00010000   0
   write     0x3010     ``trigger_mask``                0x0000FFFF   0
   write     0x3014     ``trigger_width``               0x00000008   0
   ========= ========== =============================== ============ =========

The stream goes to port 21316 (0x5344) of the host, from port 21316 of the unit, as ``stream_ports`` holds at reset. With a multiplicity of 1 and ``readout.self`` set, every channel triggers alone and each event holds one channel record. Every channel crossing drives the trigger-out pin for 8 sample periods.

.. table:: Request 4, thresholds and record lengths (waveform image)

   ========= ========== =============================== ============ =========
   Operation Address    Register                        Value        Result
   ========= ========== =============================== ============ =========
   write     0x8010     ``threshold``, channel 0        0x00000078   0
   write     0x8014     ``record_length``, channel 0    0x00000800   0
   write     0x8018     ``pretrigger``, channel 0       0x00000200   0
   write     0x8810     ``threshold``, channel 1        0x00000078   0
   write     0x8814     ``record_length``, channel 1    0x00000800   0
   write     0x8818     ``pretrigger``, channel 1       0x00000200   0
   write     0xF810     ``threshold``, channel 15       0x00000078   0
   write     0xF814     ``record_length``, channel 15   0x00000800   0
   write     0xF818     ``pretrigger``, channel 15      0x00000200   0
   read      0xA810     ``threshold``, channel 5                     0, 0x00000078
   ========= ========== =============================== ============ =========

The request writes the same three registers of channels 2 to 14 between those of channel 1 and channel 15, each channel 0x800 above the one before, so it holds 48 writes and one read. Each channel then has a threshold of 120 on the fast filter and records 2,048 samples (0x800), 512 of them before the trigger. A channel record then takes 3 + 1,024 words and an event of one channel 1,031 words. The other channel settings keep their reset values.

.. table:: Request 5, wait for aligned lanes

   ========= ========== =============================== ============ =============
   Operation Address    Register                        Value        Result
   ========= ========== =============================== ============ =============
   read      0x3004     ``state``                                    0, 0x00000006
   ========= ========== =============================== ============ =============

The host repeats Request 5 until ``capture_ready`` (bit 2) is set. ``run`` (bit 1) is set with it as soon as the channels process samples, armed or not.

.. table:: Request 6, arm

   ========= ========== =============================== ============ =========
   Operation Address    Register                        Value        Result
   ========= ========== =============================== ============ =========
   write     0x3000     ``control``                     0x00000001   0
   ========= ========== =============================== ============ =========

.. table:: Request 7, arming in effect

   ========= ========== =============================== ============ =============
   Operation Address    Register                        Value        Result
   ========= ========== =============================== ============ =============
   read      0x3004     ``state``                                    0, 0x00000007
   ========= ========== =============================== ============ =============

``armed`` is set once the epoch marker is written. The stream then starts with a packet of sequence number 0 and stream position 0 whose first record, at offset 0, is the epoch marker with type 0x02, epoch number 0 after power-up and cause 0x0001 (the arm). If no event follows within 64 us, that packet carries the marker alone and gives 4 data words. Waveform events follow as records of type 0x10, here each of 1,031 words (0x10000407 in its first word), and they span packets. The host parses them as Interface, Stream describes.

.. table:: Request 8, disarm and counts (waveform image)

   ========= ========== =============================== ============ =============
   Operation Address    Register                        Value        Result
   ========= ========== =============================== ============ =============
   write     0x3000     ``control``                     0x00000000   0
   read      0x4014     ``admitted``                                 0, admitted
   read      0x4018     ``lost``                                     0, lost
   read      0x4020     ``written``                                  0, written
   read      0x2810     ``refusals``                                 0, refused
   read      0x2804     ``unread``                                   0, words
   ========= ========== =============================== ============ =============

Events admitted before the disarm are still written and sent. The stream has drained when ``unread`` reads 0 and a packet has left after the 64 us wait. ``admitted`` and ``lost`` are status reads of the processing domain and return operation status 2 while it is held in reset.

.. table:: Request 9, image select

   ========= ========== =============================== ============ =========
   Operation Address    Register                        Value        Result
   ========= ========== =============================== ============ =========
   write     0x0018     ``image_select``                0x5EB00001   0
   ========= ========== =============================== ============ =========

The image select goes alone in its request. After its response has left, the unit pulls PROGRAMN low for 1.27 us and loads the pulse image. It answers nothing until the new image runs, and every session and the event buffer are lost. The configuration time has not been measured on a device, so the host repeats its open until it is answered. It opens the new session from another source port (16386, 0x4002 here), because the token counter restarts with the image.

.. table:: Request 10, open from port 16386 (pulse image)

   ==== ============ ============================================
   Word Value        Content
   ==== ============ ============================================
   0    0x53520101   magic, version 1, session open
   1    0x00000000   token, zero in an open
   2    0x00000001   sequence number
   ==== ============ ============================================

.. table:: Request 11, identification after the image select (pulse image)

   ========= ========== =============================== ============ =============
   Operation Address    Register                        Value        Result
   ========= ========== =============================== ============ =============
   read      0x0004     ``variant``                                  0, 0x01000001
   read      0x0018     ``image_select``                             0, 0x00000001
   ========= ========== =============================== ============ =============

A ``variant`` of 0x01000001 confirms the switch. A ``variant`` of 0x01000100 (waveform code with the golden flag) means that the pulse image failed to load and the unit fell back to the golden image. The golden image boots the pulse slot on an image select as the waveform image does, and Build, flash and recovery below gives the recovery. The pulse image returns to the waveform image with 0x5EB00000 in ``image_select``.

Every setting of the new image is at its reset value, so the stream destination is written again. The pulse channel pages keep the discriminator at the offsets of the waveform channel page and hold the shaping from offset 0x080 on.

.. table:: Request 12, stream destination and shaping of channel 5 (pulse image)

   ========= ========== =============================== ============ =============
   Operation Address    Register                        Value        Result
   ========= ========== =============================== ============ =============
   write     0x2010     ``stream_mac_high``             0x00000200   0
   write     0x2014     ``stream_mac_low``              0x00000010   0
   write     0x2018     ``stream_ip``                   0xC0A8010A   0
   write     0xA810     ``threshold``, channel 5        0x00000078   0
   write     0xA880     ``shaping``, channel 5          0x002800C8   0
   write     0xA890     ``peak``, channel 5             0x000000E4   0
   write     0xA894     ``pileup``, channel 5           0x000000F0   0
   write     0xA898     ``pulse_threshold``, channel 5  0x00000064   0
   read      0xA880     ``shaping``, channel 5                       0, 0x002800C8
   read      0xA8A8     ``refusal``, channel 5                       0, 0x00000000
   ========= ========== =============================== ============ =============

The shaping write sets a rise of 200 samples (0xC8) and a flat top of 40 (0x28) together. A write with a rise of 0 or with rise and flat top above 1,024 is refused, leaves both values as they were and sets ``refusal.refused``, so the host reads ``shaping`` back. The peak delay of 228 samples and the inspection interval of 240 are the values that the top-level tests derive from this shaping, and the pole-zero coefficient and gain are derived from the detector's decay time as Channel processing (sections Trapezoid and pole-zero correction, Gain) gives. List mode is enabled on every channel at reset (``list_mode`` reads 0x0000FFFF). The host then arms with Requests 5 to 7, and the stream carries list-mode events of type 0x20, four words each.

.. table:: Request 13, histogram of channel 5 (pulse image)

   ========= ========== =============================== ============ =================
   Operation Address    Register                        Value        Result
   ========= ========== =============================== ============ =================
   write     0x400C     ``histogram_dump``              0x00000020   0
   write     0x4004     ``window``                      0x00000005   0
   burst 361 0x4800     ``window_bins``                              0, bins 0 to 360
   ========= ========== =============================== ============ =================

The dump writes a histogram record of channel 5 (type 0x21, 2,050 words) into the stream between two list-mode events, and ``histogram_status.dumping`` stays set until it is written. The burst reads bins 0 to 360 through the window, one word per bin, and with the two writes its results fill the 364 words of one response. Five more requests, each a burst of up to 363 words from the address after the last one read, read bins 361 to 2,047.

Register reference
------------------

The register map is given in Interface, section Register map, whose tables are generated from the page descriptions in ``regs/`` by ``tools/regmap.py`` (``make regmap`` writes them with the SystemVerilog package, and ``make regmap-check`` fails when either differs from the descriptions). Page ``p`` starts at byte address ``0x800 * p``, and channel ``c`` is page ``16 + c`` at ``0x8000 + 0x800 * c``. Pages 0 to 7 hold the same registers in both images. Page 8, the histogram window in pages 9 to 12 and the channel pages differ between the images, and each page's table names its image.

Event and list-mode formats
---------------------------

The stream carries records in the order in which they were committed to the event buffer, in packets of up to 364 data words. The packet header, the record types and every record (skip record, epoch marker, waveform event and channel record, list-mode event, histogram record) are given in Data formats. How a host follows the packet numbering, finds record starts and resynchronizes after a lost packet is given in Interface, section Stream.

Build, flash and recovery
-------------------------

Both images and the golden image are built from one checkout with the installed tools (yosys with ``read_slang``, nextpnr-ecp5 and Project Trellis).

.. table:: Build targets

   ============================================= ======================================================================
   Command                                       Result
   ============================================= ======================================================================
   ``make synth VARIANT=waveform``               netlist of the waveform image and its utilization report
   ``make synth VARIANT=pulse``                  netlist of the pulse image
   ``make synth pnr VARIANT=waveform GOLDEN=1``  golden waveform image, placed and routed on the committed seed
   ``make pnr VARIANT=<image>``                  place and route on the committed seed with the shell lock and the site
                                                 plan, and the summary of every clock, hold and crossing
   ``make seeds VARIANT=<image>``                the same on the committed seed and three others
   ``make flash``                                flash file ``build/flash/snowpack_flash.bin`` and its check
   ``make full``                                 every full-size result
   ============================================= ======================================================================

``make pnr`` writes the routed configuration of each image to ``build/flow/<image>/seed-<seed>/snowpack.config`` (``waveform-golden`` for the golden image), and ``make flash`` takes the three of the committed seed. It packs each image compressed with its boot address, assembles the slots and the jump table and checks every slot with ``ecpunpack``. Other configurations can be named with ``FLASH_WAVEFORM``, ``FLASH_GOLDEN`` and ``FLASH_PULSE``. ``make flash`` does not judge timing, so the summary of ``make pnr`` must be read for each image. The flash layout is given in Specification, section Image select and flash. The project has no target that writes the flash file into the device.

The flash window of page 2 lets a running image reprogram the flash one byte at a time. A data write waits while a byte is being shifted, but a read of ``data`` returns the last byte received without waiting, so a byte is read in a later request than the write that shifts it, as ``test_flash_window`` (tests/top) does. The window starts locked. While locked it refuses every program and erase that overlaps the waveform slot, the golden slot or the jump-table sector, every status register write and every other program, erase or 4-byte address command, and the refused command never reaches the flash. ``status.refused`` is set and ``refusals`` counts it. The pulse slot can be rewritten while locked. Writing 0x554E4C4B to ``unlock`` turns the protection off, and any other value turns it on again.

The unit recovers from a failed image or a lost clock as follows.

* A pulse image that fails to load leaves the unit in the golden image (``variant`` 0x01000100). The pulse slot is rewritten through the window without unlocking, and the image select is repeated.
* The waveform slot and the golden slot are rewritten only while unlocked, and the window is locked again afterwards. Power-up always loads the waveform slot, and what the device does at power-up with a damaged waveform slot has not been seen on hardware, so the slot is read back through the window before the unit is powered down.
* After a clock loss or a capture error the unit recovers by itself. The supervisor realigns the lanes, and the next epoch marker carries the loss in its cause.
* A unit that answers nothing after a soft reset of ``eth_rx`` recovers only by a power-up or a reboot through PROGRAMN.

Limits
------

The limits below concern a host. The README's list of known issues gives every open item of release 1.0 with its cause, and the Release notes group them.

.. table:: Limits a host must observe

   ============================================================= ===================================================================
   Limit                                                         What the host does
   ============================================================= ===================================================================
   No image has met every clock after place and route, and no    It treats release 1.0 as tested in simulation only (Release
   image has been loaded into a device (known issues 1, 2, 10)    notes).
   A soft reset of ``eth_rx`` cannot be cleared over the network It sets ``eth_rx`` only when a power-up or reboot can follow.
   (Interface, Resets seen by the host)
   A unit reset and an image select in one request shorten the   It sends the image select alone.
   PROGRAMN pulse (Interface, Where requests meet)
   Tokens restart with a new image                               It opens the session of a new image from a new source port.
   The replay table has four entries                             It keeps at most four sources active.
   Two settings of one request can take effect at different      It disarms first when settings must change together.
   samples (Interface, Where requests meet)
   ``fast_length`` and ``shaping`` take effect at the next start It writes ``realign`` in page 3 after a change.
   of a run
   A stream destination written while streaming can give one     It changes the destination while disarmed and after the stream has
   packet a wrong IPv4 checksum                                  drained.
   A packet still taking words at a transmit reset is lost       It checks the record offsets of every packet (Interface, Stream)
   without a number (Interface, Resets seen by the host)         and the event numbers.
   The two sides can differ by one sample after a realignment    It repeats a cross-side time calibration after every epoch marker
                                                                 with a loss cause.
   A slip of one data lane alone is not detected (known issue 7) A realign command in page 3 ends an undetected slip.
   The first two samples of a run are dropped, and two stale     No action. The channels start with the third sample of a run.
   samples follow a stopped capture FIFO (known issue 11)
   A histogram dump starts only when no list-mode event waits,   It reads the histogram through the window when
   so above the producer's capacity a dump can wait without end  ``histogram_status.dumping`` stays set.
   (known issue 11)
   A flash clock divider of 0 breaks the flash timing budget     It keeps ``control.divider`` at 1 or more (1 at reset, 25 MHz).
   Random triggers at 800/s lose whole events (8.1 % in the      It reads ``lost`` in page 8.
   waveform rate run, known issue 14)
   ============================================================= ===================================================================
