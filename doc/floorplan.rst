Floorplan
=========

The shell is placed in five fixed regions next to its pins, and the channel logic of each converter is placed in its own half of the device. Both images take the shell regions from the same table, ``constraints/regions.csv``, and apply them in nextpnr before placement. The shell regions keep clear of the EBR and multiplier rows except where the shell needs block RAM, so the pulse image finds its multipliers and block RAM outside them.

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

The pins of the pin plan lie on the tile ring (see Pin and bank plan). The ADC lanes of each side enter at x 0 or x 126 between y 11 and y 47, the SDRAM pins between y 50 and y 56 and between y 83 and y 92 on both sides, the RGMII pins at y 0 between x 71 and x 85, and the flash at the bottom edge near x 10.

Regions
-------

.. table:: Units in each region

   ============== ===============================================================================
   Region         Units
   ============== ===============================================================================
   capture_left   lane capture of ADC A (``capture_left``) and its reset
   capture_right  lane capture of ADC B (``capture_right``) and its reset
   network        MAC, UDP and register bridge (``network``), the Ethernet resets
   event_path     SDRAM controller, event DMA and epoch marker writer
   shell_centre   decoder, pages 0 to 6, supervisor, clock monitors, timestamps, trigger output,
                  the domain resets and every cell of the top level itself
   wave_left      waveform channels 0 to 7 and the left status select
   wave_right     waveform channels 8 to 15 and the right status select
   wave_centre    coincidence, event builder, waveform page and the rest of the variant core
   ============== ===============================================================================

Every row of the table gives a region, its part (``shell``, ``waveform`` or ``pulse``), one rectangle of tiles and regular expressions on the cell names. Further rows of the same region add rectangles or expressions. A cell takes the region of the first row, in file order, whose expression matches its name from the start. The expressions name the instance paths of the flattened netlist (``capture_left.``, ``core.waveform.core.channel[3].``). A netlist linked from separate shell and variant netlists can carry a common prefix, which the tools strip first (``--prefix``).

A name is not always the instance of the logic. Yosys names a cell after a net at one of its pins, so logic at a unit's output can carry the name of the top level or of a neighbour. The largest case is about 2,800 cells that combine every channel's record for the builder and are named after a net of channel 0 (``channel[0].unit.meta_time_valid_LUT4_…``). The table sends those to ``wave_centre`` ahead of the channel rule. Cells of the top level itself go to ``shell_centre``. The group stages of the register bus (``centre_group``, ``network_group``, ``buffer_group``, ``left_group``, ``right_group``) and the reset copies of the units match no expression and are placed freely between their ends.

Regions hold logic, flip-flop, distributed RAM, block RAM and multiplier cells. I/O cells, I/O registers, PLLs, clock dividers and global buffers stay at the sites that the LPF and the clock network give them. nextpnr adds one carry feed cell to every carry chain during packing and numbers it in packing order (``$nextpnr_CCU2C_12``). A feed cell takes the region of the chain that it feeds.

.. include:: gen/floorplan.rst

The shell regions are split at the rows without logic tiles, so that they contain no EBR or multiplier site except the ten EBR of row 22 that the network unit needs for its eight frame buffers, and the six of row 82 for the three EBR of the event DMA. The waveform regions overlap the shell regions and each other, because a region only limits where its own cells go.

Placer support
--------------

nextpnr 0.11.1 keeps a cell in its region in the strict legaliser of the static and heap placers and in the moves of the SA placer. The static placer of the flow solves without the regions and only its legaliser moves each cell into its region, which on the full image did not finish in 75 minutes. The regions are therefore applied in place and route only on request (``REGIONS=on``). The SA refinement at the end of every placer can swap a cell out of its region at a region edge, so a placement is accepted only after ``tools/floorplan.py verify`` has found every constrained cell inside its region.

Fill
----

Every region must hold its packed cells at a fill of at most 70 % of its LUT4 and of its flip-flop sites, which leaves the placer room to legalize carry chains and control sets. The fill is counted from the packed netlist, carry cells included. The waveform image of commit ae3c0cc fills its regions as follows:

.. table:: Packed cells of the waveform image in each region

   ============= ========== ========= ======= === ====
   Region        LUT4 cells LUT4 fill FF fill EBR MULT
   ============= ========== ========= ======= === ====
   capture_left  2,191      59 %      44 %    0   0
   capture_right 2,262      61 %      44 %    0   0
   network       6,390      65 %      36 %    8   0
   event_path    2,601      59 %      34 %    3   0
   shell_centre  2,305      49 %      38 %    0   0
   wave_centre   9,888      60 %      29 %    0   0
   wave_left     15,314     37 %      33 %    64  8
   wave_right    15,309     37 %      33 %    64  8
   ============= ========== ========= ======= === ====

Two cells, the packer's constant drivers ``$PACKER_GND`` and ``$PACKER_VCC``, are in no region.

Sites for the pulse image
-------------------------

The pulse image places its variant part outside the shell regions. By the specification's estimates that part is the pulse total less the shell, 48,800 less 16,500 LUT4 and 96 multipliers, so 32,300 LUT4 and 96 MULT18X18D. Its EBR are taken as synthesized, 150, because each channel's event queue takes three block RAMs (Unit timing of the pulse channel, Event queue in block RAM), where the estimates give 122 less 18, or 104. The waveform image synthesizes to 114 % of its LUT4 estimate (50,729 of 44,500), and the pulse part is taken at the same ratio, 36,822 LUT4. The second table above sets it against the sites outside the shell regions. The LUT4 must fit at no more than 70 % of those sites, and the EBR and multipliers must fit in them outright.

The waveform variant core alone synthesizes to 131 % of its own estimate (36,607 LUT4 with carry cells counted twice, against 28,000 at commit ae3c0cc), while the shell stays at 86 % of its own (14,122 of 16,500). At the variant core's ratio the pulse part would be 42,200 LUT4, 74 % of the sites outside the shell regions. It would then also take free sites inside the shell regions, which stay open to the variant.

Placement lock
--------------

Once the shell is placed, ``tools/shell_lock.py write`` reads the routed netlist and writes every shell cell with its BEL to a lock file, I/O cells included. Shell cells are all cells outside the ``core`` instance of ``variant_core``, except the two constant drivers that the packer adds (``$PACKER_GND``, ``$PACKER_VCC``), which belong to neither netlist. A carry feed cell is written under the name of the chain cell that it feeds (``$feed_in$<cell>$COMB0``), or for the end of a chain the cell that feeds it (``$feed_out$…``), because its own number changes with the rest of the netlist.

``tools/shell_lock.py fragment`` turns the lock file into a pre-place script that binds every listed cell to its BEL. I/O cells, I/O registers, PLLs and edge clock cells keep the sites that the packer derives from the LPF and must agree with the lock. The packer places the global buffers in the order of the load counts of their clocks, which differ between the images, so the script moves the global buffers among themselves to their locked sites. The script stops nextpnr when a locked cell is missing from the netlist, when a shell cell has no entry, when a cell already sits at another site, when two cells are locked to one BEL, or when a locked site is not valid for the cells bound around it. It writes its summary and its errors to a report of the same name ending in ``.txt`` (``build/floorplan/<image>/shell_lock.txt`` in the flow), because the flow keeps no output of nextpnr but its log.

Three further rules keep the static placer of nextpnr 0.11.1 from losing or moving locked cells:

* The packer joins a flip-flop and the LUT at its data input into one cluster. Where one of the two is locked and the other is free, the free one is bound next to it. Otherwise the placer either places the whole cluster elsewhere and leaves the locked site bound to a cell that has moved, or never places the free member. A carry chain or distributed RAM cluster that is locked only in part stops nextpnr.
* Which flip-flop the packer joins to the LUT at its data input depends on the order of the cells, which differs between the images, and each constant driver joins the first flip-flop with a constant data input that the packer finds. A locked flip-flop that is joined to a LUT it is not next to takes its data on the M input instead, and the LUT site beside it is kept empty if it is free. A constant driver joined to a locked flip-flop whose LUT site is taken is bound at the nearest free LUT site.
* Every free cell is confined to a region of the sites that the lock leaves free, because the placer's strict legaliser rips up a bound cell outside any cluster whatever its strength and binds it again weakly. The lock therefore cannot be combined with ``REGIONS=on``.

``tools/placement_compare.py`` reads two routed netlists and fails when any shell cell sits on another BEL or exists in one of them only, or when a netlist has not been routed (``--placed`` accepts placed netlists).

The lock of the shell is ``constraints/shell_lock.csv``, written from the routed waveform image of commit abb19ff on seed 1, the last change of the shell (Shell placement lock on the full images, section Lock of the frozen shell). Every ``make pnr`` and ``make seeds`` of either image applies it, and ``SHELL_LOCK=`` places without it. A change of the shell netlist makes the lock stale, and nextpnr then stops with the stale and the unlocked cells listed. A new lock is written from a routed run of the waveform image made with ``SHELL_LOCK=``.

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
                                           multiplier sites, a short budget for the pulse image, or a stale table
                                           in this document
   ``make floorplan-doc``                  rewrites the table of region sites in this document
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

The tests in ``tests/flow`` run the regions, the lock and the compare on a small design with the heap placer, run the lock rules above with the static placer on a second small design with pairs across the boundary (``tests/cases/flow/lock_pairs.sv``), and check that the table of region sites in this document is current. ``tests/flow/test_site_plan.py`` runs the site plan check on the bad inputs of ``tests/cases/flow`` and on the regions of commit 3973940 (``site_regions_r16.csv``), and applies a plan in nextpnr to a small design with one block of each type (``site_blocks.sv``).
