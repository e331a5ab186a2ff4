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
   ======================================= ==========================================================================

The tests in ``tests/flow`` run the regions, the lock and the compare on a small design with the heap placer, run the lock rules above with the static placer on a second small design with pairs across the boundary (``tests/cases/flow/lock_pairs.sv``), and check that the table of region sites in this document is current.
