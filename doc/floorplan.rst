Floorplan
=========

The shell is placed once on its own, in seven fixed regions next to its pins, and its placement is then locked and applied by both images. The shell netlist is linked with a stub core whose port registers sit at the landing sites of the variant's site plan, placed with the heap placer, which keeps every cell in its region, and timed about 15 % above the image's clocks. The regions come from ``constraints/regions.csv``. They keep clear of the EBR and multiplier rows except where the shell needs block RAM, and each half of the device keeps at least eight whole channel groups outside them, so the pulse image finds its multipliers, block RAM and the slices beside them.

Device grid
-----------

nextpnr-ecp5 addresses the LFE5U-85F as a grid of 127 by 96 tiles, with x counted from the left edge and y from the top edge. The logic tiles span x 2 to 124 and y 2 to 93, and each holds four slices, that is 8 LUT4, 8 flip-flops and one distributed RAM write port. Seven rows hold no logic:

.. table:: Rows without logic tiles

   ============== ============= ============================
   Rows (y)       Sites per row Site
   ============== ============= ============================
   10, 34, 58     52            MULT18X18D (156 in all)
   22, 46, 70, 82 52            DP16KD (208 in all)
   ============== ============= ============================

The pins of the pin plan lie on the tile ring (see Pin and bank plan). The ADC lanes of each side enter at x 0 or x 126 between y 11 and y 47. The SDRAM pins lie on both lower sides: bank 6 at x 0 holds A 9:0 and DQM 1:0 at y 50 to 56 and DQ 15:0 at y 83 to 92, and bank 3 at x 126 holds the rest of the address, bank, command, clock and mask pins at y 50 to 56 and DQ 31:16 at y 83 to 92. The RGMII pins lie at y 0 between x 71 and x 85, the trigger output at x 18 and y 0, and the flash at the bottom edge near x 10.

Regions
-------

.. table:: Units in each region

   ============== ===============================================================================
   Region         Units
   ============== ===============================================================================
   capture_left   lane capture of ADC A (``capture_left``) and its reset
   capture_right  lane capture of ADC B (``capture_right``) and its reset
   network        MAC, UDP and register bridge (``network``), the Ethernet resets
   sdram_left     the SDRAM output stage and read register of bank 6 (``sdram.left_stage``,
                  ``sdram.left_read``)
   sdram_right    the same for bank 3 (``sdram.right_stage``, ``sdram.right_read``)
   event_path     SDRAM controller, event DMA, epoch marker writer and the producer boundary
                  of the variant core (``variant_producer``)
   shell_centre   decoder, pages 0 to 6, supervisor, clock monitors, timestamps, trigger output,
                  the domain resets and every cell of the top level itself
   wave_left      waveform channels 0 to 7 and the left status select
   wave_right     waveform channels 8 to 15 and the right status select
   wave_centre    coincidence, event builder, waveform page and the rest of the variant core
   ============== ===============================================================================

Every row of the table gives a region, its part (``shell``, ``waveform`` or ``pulse``), one rectangle of tiles and regular expressions on the cell names. Further rows of the same region add rectangles or expressions. A cell takes the region of the first row, in file order, whose expression matches its name from the start. The expressions name the instance paths of the flattened netlist (``capture_left.``, ``core.waveform.core.channel[3].``). A netlist linked from separate shell and variant netlists can carry a common prefix, which the tools strip first (``--prefix``).

A name is not always the instance of the logic. Yosys names a cell after a net at one of its pins, so logic at a unit's output can carry the name of the top level or of a neighbour. The largest case is about 2,800 cells that combine every channel's record for the builder and are named after a net of channel 0 (``channel[0].unit.meta_time_valid_LUT4_…``). The table sends those to ``wave_centre`` ahead of the channel rule. Cells of the top level itself go to ``shell_centre``. The group stages of the register bus (``centre_group``, ``network_group``, ``buffer_group``, ``left_group``, ``right_group``) and the reset copies of the units match no expression and are placed freely between their ends.

Regions hold logic, flip-flop, distributed RAM, block RAM and multiplier cells. I/O cells, I/O registers, PLLs, clock dividers and global buffers stay at the sites that the LPF and the clock network give them. nextpnr adds one carry feed cell to every carry chain during packing and numbers it in packing order (``$nextpnr_CCU2C_12``). A feed cell takes the region of the chain that it feeds.

The packer joins a flip-flop and the LUT at its data input into one cluster, and a flip-flop fed by a carry or RAM LUT into the cluster of the chain or RAM. No placer legalises a cluster whose cells lie in two regions, and the heap placer then retries it without end, so the region script settles every such pair before placement. A plain LUT whose flip-flop loads all lie in one other region takes that region, and a flip-flop fed by a carry chain or RAM takes the region of the chain or RAM. On the shell with the stub core of commit 8a006e8, 12 LUTs move so and no flip-flop. The script writes the region of every cell to its summary, and ``tools/floorplan.py verify --homes`` checks the placed netlist against it.

.. include:: gen/floorplan.rst

The shell regions are split at the rows without logic tiles, so that they contain no EBR or multiplier site except the ten EBR of row 22 that the network unit needs for its eight frame buffers, and the three of row 82 for the three EBR of the event DMA. The waveform regions overlap the shell regions and each other, because a region only limits where its own cells go, and they are applied only with ``REGIONS=on``.

The regions are laid out around the channel groups. Each side's capture stays beside its ADC banks and takes the outer group of its half in rows 10 and 34. The network region spans the top centre from x 30 to 95, above and below the DSP row at y 10, and leaves the right half's group at x 96 to 106 whole. The decoder and the pages take the centre strip x 55 to 68 from y 23 to 63, which holds only the four spare multipliers of each DSP row that belong to no group. The event path takes the lower centre below row 70, where there is no DSP row, and the two SDRAM stage regions take the two outer columns of each side, outside every group.

Placer support
--------------

nextpnr 0.11.1 keeps a cell in its region in the strict legaliser of the static and heap placers and in the moves of the SA placer. The heap placer also bounds each region's cells by the bounding box of the region's sites while it solves, and it places and routes the shell with the stub core in its regions in 5 to 13 minutes on the shared machine. The static placer of the images solves without the regions and only its legaliser moves each cell into its region, which on the full image did not finish in 75 minutes. The images therefore take the shell's placement from the lock and apply the regions only on request (``REGIONS=on``). The SA refinement at the end of every placer can swap a cell out of its region at a region edge, so a placement is accepted only after ``tools/floorplan.py verify`` has found every constrained cell inside its region.

A region whose flip-flop sites are filled to about two thirds by registers of many control sets does not legalise with the heap placer. Each such register that finds no compatible site rips up another weak one, and on an earlier centre region of 406 tiles (64 % of its flip-flop sites) five registers of the centre pages were ripped up and placed again more than 3,000 times each in two minutes without end. The centre region was made larger until the run finished.

Fill
----

Every region must hold its packed cells at a fill of at most 70 % of its LUT4 and of its flip-flop sites, which leaves the placer room to legalize carry chains and control sets. The fill is counted from the packed netlist, carry cells included, after the region script has settled the pairs. The shell with the stub core fills its regions as follows (``make shell-place`` on commit 8a006e8, run 7 of the record Shell placed alone):

.. table:: Packed cells of the shell in each region, shell-alone run 27

   ============= ========== ========= ======= ===
   Region        LUT4 cells LUT4 fill FF fill EBR
   ============= ========== ========= ======= ===
   capture_left  2,326      59 %      44 %    0
   capture_right 2,304      58 %      44 %    0
   network       6,446      64 %      35 %    8
   sdram_left    0          0 %       13 %    0
   sdram_right   0          0 %       12 %    0
   event_path    2,811      61 %      39 %    3
   shell_centre  2,265      40 %      37 %    0
   ============= ========== ========= ======= ===

Each capture region is three columns wider in its middle rectangle (y 23 to 33) than above and below it. With the narrower rectangles the heap placer's legaliser stalled on flip-flops of the capture regions that each have a clock, enable or reset of their own, such as the reset copies (Shell placed alone, runs 16 to 26). The centre region is wider in its upper two rectangles (x 52 to 71) than in its lower two (x 55 to 72), which keeps eight pulse groups in the left half.

The two SDRAM stage regions hold registers only, and they are nearly empty because they only have to lie beside their pins. Every shell cell is in a region, the packer's constant drivers included, which take the region of the flip-flop that they feed.

Sites for the pulse image
-------------------------

The pulse image places its variant part outside the shell regions. By the specification's estimates that part is the pulse total less the shell, 48,800 less 16,500 LUT4 and 96 multipliers, so 32,300 LUT4 and 96 MULT18X18D. Its EBR are taken as synthesized, 150, because each channel's event queue takes three block RAMs (Unit timing of the pulse channel, Event queue in block RAM), where the estimates give 122 less 18, or 104. The waveform image synthesizes to 114 % of its LUT4 estimate (50,729 of 44,500), and the pulse part is taken at the same ratio, 36,822 LUT4. The second table above sets it against the sites outside the shell regions. The LUT4 must fit at no more than 70 % of those sites, and the EBR and multipliers must fit in them outright.

A channel group is six multipliers of one DSP row in one half, taken in runs of six from the outer edge, together with five block RAM sites of the next EBR row below over the same columns and the slice tiles within three rows of the DSP row over those columns. Six multipliers and five block RAMs are what one pulse channel uses (Unit timing of the pulse channel). A group is whole when none of these sites lies in a shell region, and each EBR row serves only the DSP row above it, so no site counts for two groups. The left half spans x 2 to 62 and the right half x 64 to 124. Each holds twelve groups, and ``tools/floorplan.py budget --groups 8`` fails when a half keeps fewer than eight whole. The third table above lists the groups that the shell regions take. With the earlier network region over x 46 to 110 on both sides of row 10 the right half kept six.

The waveform variant core alone synthesizes to 131 % of its own estimate (36,607 LUT4 with carry cells counted twice, against 28,000 at commit ae3c0cc), while the shell stays at 86 % of its own (14,122 of 16,500). At the variant core's ratio the pulse part would be 42,200 LUT4, 74 % of the sites outside the shell regions. It would then also take free sites inside the shell regions, which stay open to the variant.

Shell placed alone
------------------

``make shell-place`` synthesizes the shell as ``make shell`` does, writes a stub core with the port list of ``variant_core`` (``tools/stub_core.py core``) and links the two. The stub has one register per port bit and nothing else. An input ends in a register named ``<port>_landing[<bit>].register``, and an output comes from a register named ``<port>_launch[<bit>].register`` that feeds itself. The registers are ``FD1S3AX`` primitives with ``keep``, because yosys removes an inferred register whose output is unused or whose input is its own output. Each port takes the clock input that is listed last above it in the port list of ``variant_core``.

The stub's registers are bound before placement at the landing sites of the site plan, the table ``constraints/landing.csv`` with the columns ``port``, ``bits``, ``x`` and ``y`` (section Site plan). The bits are a range in either order (``13:0``) or one bit. Every bit of a listed port must land exactly once, and each row's registers take the free flip-flop sites nearest its tile. The site plan lands no register for the image identity (``ident_variant``, ``ident_golden``, ``ident_build``), which is constant in every image, so the stub's identity registers land at the register port's tile (63, 50). With ``LANDING=build/flow/shell/landing.csv`` the flow writes and uses a provisional table instead, by the site plan's rule: the ports of the processing clock whose width is a multiple of 16 split into one slice per channel, channels 0 to 7 on the left half and 8 to 15 on the right, each at a group of its half, a port named for one side (``timestamp_l``, ``timestamp_r``) at the middle of that side's groups, and every other port at x 62, y 66 in the centre. Runs 1 to 6 of Shell placed alone used it.

.. table:: Provisional landing points

   ================= ================================================================================
   Ports             Tiles (x, y)
   ================= ================================================================================
   channels 0 to 7   (22, 10), (22, 34), (36, 34), (49, 34), (9, 58), (22, 58), (36, 58), (49, 58)
   channels 8 to 15  (101, 10), (74, 34), (87, 34), (101, 34), (74, 58), (87, 58), (101, 58),
                     (114, 58)
   timestamps        left (31, 43), right (92, 43)
   every other port  (62, 66)
   ================= ================================================================================

The run uses the heap placer on the committed seed with six threads, the shell regions and the LPF, whose frequencies ``constraints/shell_alone.lpf`` replaces by those about 15 % above the image's. Every clock is judged against ``constraints/shell_clocks.csv`` by ``tools/flow_report.py full``, which also lists the region fill and the run time, and ``tools/floorplan.py verify`` then checks that every cell lies in its region. A missed target or a cell outside its region fails the command.

.. table:: Shell-alone clock targets

   ============== ========== =========================================================
   Clock          Target MHz Frequency that sets it
   ============== ========== =========================================================
   ``sys_clk``    115        ``clk25`` at 28.75 MHz through the system PLL
   ``eth_tx_clk`` 144        the same PLL, 143.75 MHz
   ``eth_rx_clk`` 144        ``eth_rxc``
   ``proc_clk``   92         ``clk_sample`` through the sample PLL
   ``cap_l_clk``  161        ``adc_a_dco`` at 322 MHz, divided by two
   ``cap_r_clk``  161        ``adc_b_dco`` at 322 MHz, divided by two
   ============== ========== =========================================================

Placement lock
--------------

Once the shell is placed, ``tools/shell_lock.py write`` reads the routed netlist and writes every shell cell with its BEL to a lock file, I/O cells included. Shell cells are all cells outside the ``core`` instance of ``variant_core``, except the two constant drivers that the packer adds (``$PACKER_GND``, ``$PACKER_VCC``), which belong to neither netlist. A carry feed cell is written under the name of the chain cell that it feeds (``$feed_in$<cell>$COMB0``), or for the end of a chain the cell that feeds it (``$feed_out$…``), because its own number changes with the rest of the netlist.

``tools/shell_lock.py fragment`` turns the lock file into a pre-place script that binds every listed cell to its BEL. I/O cells, I/O registers, PLLs and edge clock cells keep the sites that the packer derives from the LPF and must agree with the lock. The packer places the global buffers in the order of the load counts of their clocks, which differ between the images, so the script moves the global buffers among themselves to their locked sites. The script stops nextpnr when a locked cell is missing from the netlist, when a shell cell has no entry, when a cell already sits at another site, when two cells are locked to one BEL, or when a locked site is not valid for the cells bound around it. It writes its summary and its errors to a report of the same name ending in ``.txt`` (``build/floorplan/<image>/shell_lock.txt`` in the flow), because the flow keeps no output of nextpnr but its log.

Three further rules keep the static placer of nextpnr 0.11.1 from losing or moving locked cells:

* The packer joins a flip-flop and the LUT at its data input into one cluster. Where one of the two is locked and the other is free, the free one is bound next to it. Otherwise the placer either places the whole cluster elsewhere and leaves the locked site bound to a cell that has moved, or never places the free member. A carry chain or distributed RAM cluster that is locked only in part stops nextpnr.
* Which flip-flop the packer joins to the LUT at its data input depends on the order of the cells, which differs between the images, and each constant driver joins the first flip-flop with a constant data input that the packer finds. A locked flip-flop that is joined to a LUT it is not next to takes its data on the M input instead, and the LUT site beside it is kept empty if it is free. A constant driver joined to a locked flip-flop whose LUT site is taken is bound at the nearest free LUT site.
* Every free cell is confined to a region of the sites that the lock leaves free, because the placer's strict legaliser rips up a bound cell outside any cluster whatever its strength and binds it again weakly. The lock therefore cannot be combined with ``REGIONS=on``.

``tools/placement_compare.py`` reads two routed netlists and fails when any shell cell sits on another BEL or exists in one of them only, or when a netlist has not been routed (``--placed`` accepts placed netlists).

The lock of the shell is ``constraints/shell_lock.csv``. ``make shell-lock`` writes it from the routed shell-alone run, with the hash of the shell netlist (``tools/netlist_hash.py``) and the run's clock results in its header. The command fails after writing the lock when a clock missed its target, and it writes none when a cell lies outside its region. Every ``make pnr`` and ``make seeds`` of either image applies the lock, and ``SHELL_LOCK=`` places without it. Before nextpnr starts, ``tools/shell_lock.py fragment --shell`` compares the lock's hash with that of the image's shell netlist and refuses a lock of another netlist, or one without a hash, with a message that names both hashes. The stub's cells are variant cells and take no place in the lock. The lock source and its figures are recorded in Shell placed alone.

The committed lock comes from a shell-alone run that ``make shell-lock`` refuses, because 6 of its 27,236 constrained cells lie one tile outside their region. It was written from that run with ``tools/shell_lock.py write`` directly (Shell placed alone, run 27).

Site plan
---------

Every block RAM and multiplier of the variant core is bound to a site before placement, and the static placer places the slice logic around those blocks and the locked shell. The plan of each image, ``constraints/site_plan_waveform.csv`` and ``constraints/site_plan_pulse.csv``, is written by ``tools/site_plan.py plan`` from the synthesized netlist and the table of units in ``constraints/site_groups.csv``. Cells are found by their instance paths, so the plan survives edits that renumber the cells that yosys names.

.. table:: Units with block RAM or multipliers

   =========== ======== ====== ========== ======================================================
   Unit        Image    DP16KD MULT18X18D Placed
   =========== ======== ====== ========== ======================================================
   channel     waveform 8      1          one group per channel on its own half (two record rings)
   coincidence waveform 0      0          tile 60 64
   builder     waveform 0      0          tile 60 64 (the record queue is distributed RAM)
   page        waveform 0      0          tile 63 50
   channel     pulse    5      6          one group per channel on its own half (event queue,
                                          shaper delay lines, shaper, restorer and timing products)
   histogram   pulse    4      0          in its channel's group
   merge       pulse    6      0          tile 60 64 (list-mode FIFO)
   page        pulse    0      0          tile 63 50 (registers and settings)
   =========== ======== ====== ========== ======================================================

A unit with no block is listed so that a block added to it later stops the plan instead of going unplaced. The central tile lies three columns left of the middle, because the left half keeps more free block RAM than the right one.

Halves and shell sites
~~~~~~~~~~~~~~~~~~~~~~

Channels 0 to 7 enter on the left edge and 8 to 15 on the right (see Pin and bank plan), and each channel's group lies in its own half, x below 63 or above 63. Column 63 holds three multiplier sites and belongs to neither half. A block site counts as a site of a shell region when it lies in one of the region's rectangles, or when the logic tiles above and below it both lie in shell regions, since a group there would have no slice area of its own beside it.

.. table:: Block sites of each half

   ===== ====== ========== ===========
   Half  DP16KD MULT18X18D Columns
   ===== ====== ========== ===========
   left  108    81         x 4 to 62
   right 100    72         x 64 to 120
   ===== ====== ========== ===========

A pulse channel takes 6 multipliers and 9 block RAMs, so each half must hold eight groups, 48 multipliers and 72 block RAMs outside the shell regions. Six multipliers span 11 columns and must lie in one run of free sites along one row, while the block RAMs of a half are counted as a whole. ``tools/site_plan.py check`` refuses regions that leave a half fewer than eight whole groups of either image. On the regions of commit 3973940 the network region encloses row 10 from x 46 to 110, and ``shell_centre`` and ``capture_right`` enclose row 34 from x 52 to 78 and from x 111 to 124. The right half then keeps 43 multipliers outside the shell regions in runs of 4, 15 and 24, which hold six groups, and the check fails. The present regions place the network at x 30 to 95. The right half then keeps 56 multipliers and 78 block RAMs, eight whole pulse groups, and the left half 54 and 88, nine groups.

The present shell lock was written before these regions, and four of its block RAMs lie outside them (x 105 to 109 on row 22 and x 87 on row 82). The plans leave those sites free, so the right half of the pulse image keeps one block RAM to spare once the merge has taken its sites.

Groups and landing tiles
~~~~~~~~~~~~~~~~~~~~~~~~

The channels of a half are spread over its block RAM rows, on the sites that the shell regions and the units placed at a tile leave. Each of the eight channels in turn goes to the row with the most free sites per channel already placed there, among the rows that can still take a whole group of nine block RAMs (the pulse channel's), and among all rows once none can. The channels of one row split its free sites into equal shares from the edge of the die inwards. A channel's anchor is the logic tile above the middle of its share, and the channels take the anchors from the top of the die down in the order in which their lanes enter the side (6, 5, 4, 3, 2, 1, 0, 7 on the left and 14 to 8, then 15, on the right). The anchors depend on the device, the regions and the table only, so both images share them.

The units placed at a tile take the free sites nearest to it first. A channel then takes its block RAMs from the row beside its anchor and its multipliers from the nearest row that still holds them whole, the channels of one row again in shares, each share's sites nearest the anchor first. Sites that a channel still lacks are taken one at a time, each channel of the half in turn taking the free site nearest its anchor. Sites held by the shell regions or by the shell lock are never taken.

``constraints/landing.csv`` gives for each port group of ``variant_core`` the tile at which the variant's boundary registers for those bits land, and the shell's registers at the other end are placed for that distance. A channel's sample bits, crossing and above flags land at its anchor. The register port lands at the page's tile, and the processing inputs (reset, run, armed, both timestamps) and the producer port at the central tile of the builder and the merge. The clocks and the identity constants have no landing tile.

Placement
~~~~~~~~~

``tools/site_plan.py fragment`` turns a plan into a pre-place script that runs after the shell lock. It binds every planned cell to its site and confines it to a region of that one site, because the static placer's legaliser may rip up a bound cell and bind it again weakly. The script stops nextpnr when a planned cell is missing from the netlist, when a block of the variant core has no planned site, when a site does not take the cell's type, or when a site is taken already, for example by a locked shell cell. It writes its summary and errors to ``build/floorplan/<image>/site_plan.txt``. After routing, ``make pnr`` and ``make seeds`` fail when a planned block lies on any other site (``tools/site_plan.py verify``), and the placement picture outlines each group with its channel number. ``SITE_PLAN=`` places without the plan.

Checks and targets
------------------

.. table:: Floorplan targets and tools

   ======================================= ==========================================================================
   Command                                 What it does
   ======================================= ==========================================================================
   ``make floorplan``                      writes the pre-place script of the image (and of the lock, with
                                           ``SHELL_LOCK=<file>``), which ``make pnr REGIONS=on`` passes to
                                           nextpnr (the lock also without ``REGIONS=on``)
   ``make floorplan-check``                packs the synthesized image in nextpnr, applies the regions and fails on an
                                           expression without a cell, a region above 70 % fill or short of EBR or
                                           multiplier sites, a short budget for the pulse image, a half with fewer
                                           than eight whole channel groups, or a stale table in this document
   ``make floorplan-doc``                  rewrites the table of region sites in this document
   ``make shell-place``                    places and routes the shell with the stub core alone in its regions and
                                           fails on a missed shell-alone target or a cell outside its region
   ``make shell-lock``                     runs ``make shell-place`` and writes ``constraints/shell_lock.csv``
                                           (or ``SHELL_LOCK=<file>``) from it
   ``make placement-check``                places and routes both images on the committed seed with
                                           ``SHELL_LOCK=<file>`` and fails without it, or when a shell cell of the
                                           pulse image sits on another BEL than in the waveform image
   ``tools/floorplan.py verify``           fails when a cell of a placed netlist lies outside its region
   ``tools/placement_png.py --regions``    draws the region outlines and names over the placement picture
   ``make site-plan``                      synthesizes the image and writes its site plan and the landing tiles
   ``make site-plan-check``                fails on a planned site taken twice or by the lock, a site of a shell
                                           region, a site of the wrong type, a channel's block outside its half,
                                           a group short of its blocks, a half with fewer than eight whole groups,
                                           and a landing table that misses a port bit or differs from the present
                                           regions (needs no netlist)
   ``make site-plan-current``              regenerates both plans from the synthesized netlists and fails when
                                           they differ from the committed ones
   ``tools/site_plan.py spread``           distance in tiles of every placed cell of a channel from the nearest
                                           block of its group
   ======================================= ==========================================================================

The tests in ``tests/flow`` run the regions, the lock and the compare on a small design with the heap placer, run the lock rules above with the static placer on a second small design with pairs across the boundary (``tests/cases/flow/lock_pairs.sv``), and check that the table of region sites in this document is current. ``tests/flow/test_shell_place.py`` runs ``make shell-lock`` on the small design ``tests/cases/flow/blink_shell.sv``, applies its lock and sees it refused after a one-line change of that shell, and checks the stub, the landing table and the channel group count. ``tests/flow/test_site_plan.py`` runs the site plan check on the bad inputs of ``tests/cases/flow`` and on the regions of commit 3973940 (``site_regions_r16.csv``), and applies a plan in nextpnr to a small design with one block of each type (``site_blocks.sv``).
