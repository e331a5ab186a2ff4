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

A name is not always the instance of the logic. Yosys names a cell after a net at one of its pins, so logic at a unit's output can carry the name of the top level or of a neighbour. The largest case is about 2,800 cells that combine every channel's record for the builder and are named after a net of channel 0 (``channel[0].unit.meta_time_valid_LUT4_…``). The table sends those to ``wave_centre`` ahead of the channel rule. Cells of the top level itself go to ``shell_centre``.

Regions hold logic, flip-flop, distributed RAM, block RAM and multiplier cells. I/O cells, I/O registers, PLLs, clock dividers and global buffers stay at the sites that the LPF and the clock network give them. nextpnr adds one carry feed cell to every carry chain during packing and numbers it in packing order (``$nextpnr_CCU2C_12``). A feed cell takes the region of the chain that it feeds.

The packer joins a flip-flop and the LUT at its data input into one cluster, and a flip-flop fed by a carry or RAM LUT into the cluster of the chain or RAM. No placer legalises a cluster whose cells lie in two regions, and the heap placer then retries it without end, so the region script settles every such pair before placement. A plain LUT whose flip-flop loads all lie in one other region takes that region, and a flip-flop fed by a carry chain or RAM takes the region of the chain or RAM. On the shell with the stub core of commit 1b44241, 12 LUTs move so and no flip-flop. The script writes the region of every cell to its summary, and ``tools/floorplan.py verify --homes`` checks the placed netlist against it.

.. include:: gen/floorplan.rst

The shell regions are split at the rows without logic tiles, so that they contain no EBR or multiplier site except the ten EBR of row 22 that the network unit needs for its eight frame buffers, and the three of row 82 for the three EBR of the event DMA. The waveform regions overlap the shell regions and each other, because a region only limits where its own cells go, and they are applied only with ``REGIONS=on``.

The regions are laid out around the channel groups. Each side's capture stays beside its ADC banks and takes the outer group of its half in rows 10 and 34. The network region spans the top centre from x 30 to 95, above and below the DSP row at y 10, and leaves the right half's group at x 96 to 106 whole. The decoder and the pages take the centre strip x 55 to 68 from y 23 to 63, which holds only the four spare multipliers of each DSP row that belong to no group. The event path takes the lower centre below row 70, where there is no DSP row, and the two SDRAM stage regions take the two outer columns of each side, outside every group.

Placer support
--------------

nextpnr 0.11.1 keeps a cell in its region in the strict legaliser of the static and heap placers and in the moves of the SA placer. The heap placer also bounds each region's cells by the bounding box of the region's sites while it solves, and it places and routes the shell with the stub core in its regions in 5 to 13 minutes on the shared machine. The static placer of the images solves without the regions and only its legaliser moves each cell into its region, which on the full image did not finish in 75 minutes. The images therefore take the shell's placement from the lock and apply the regions only on request (``REGIONS=on``). The SA refinement at the end of every placer can swap a cell out of its region at a region edge, so a placement is accepted only after ``tools/floorplan.py verify`` has found every constrained cell inside its region.

A region whose flip-flop sites are filled to about two thirds by registers of many control sets does not legalise with the heap placer. Each such register that finds no compatible site rips up another weak one, and on an earlier centre region of 406 tiles (64 % of its flip-flop sites) five registers of the centre pages were ripped up and placed again more than 3,000 times each in two minutes without end. The centre region was made larger until the run finished.

Fill
----

Every region must hold its packed cells at a fill of at most 70 % of its LUT4 and of its flip-flop sites, which leaves the placer room to legalize carry chains and control sets. The fill is counted from the packed netlist, carry cells included, after the region script has settled the pairs. The shell with the stub core fills its regions as follows (``make shell-place`` on commit 1b44241, run 5 of the record Shell placed alone):

.. table:: Packed cells of the shell in each region

   ============= ========== ========= ======= ===
   Region        LUT4 cells LUT4 fill FF fill EBR
   ============= ========== ========= ======= ===
   capture_left  2,212      60 %      46 %    0
   capture_right 2,234      60 %      46 %    0
   network       6,409      64 %      35 %    8
   sdram_left    0          0 %       13 %    0
   sdram_right   0          0 %       12 %    0
   event_path    2,674      58 %      38 %    3
   shell_centre  2,219      52 %      49 %    0
   ============= ========== ========= ======= ===

The two SDRAM stage regions hold registers only, and they are nearly empty because they only have to lie beside their pins. Every shell cell is in a region, the packer's constant drivers included, which take the region of the flip-flop that they feed.

Sites for the pulse image
-------------------------

The pulse image places its variant part outside the shell regions. By the specification's estimates that part is the pulse total less the shell, 48,800 less 16,500 LUT4 and 96 multipliers, so 32,300 LUT4 and 96 MULT18X18D. Its EBR are taken as synthesized, 150, because each channel's event queue takes three block RAMs (Unit timing of the pulse channel, Event queue in block RAM), where the estimates give 122 less 18, or 104. The waveform image synthesizes to 114 % of its LUT4 estimate (50,729 of 44,500), and the pulse part is taken at the same ratio, 36,822 LUT4. The second table above sets it against the sites outside the shell regions. The LUT4 must fit at no more than 70 % of those sites, and the EBR and multipliers must fit in them outright.

A channel group is six multipliers of one DSP row in one half, taken in runs of six from the outer edge, together with five block RAM sites of the next EBR row below over the same columns and the slice tiles within three rows of the DSP row over those columns. Six multipliers and five block RAMs are what one pulse channel uses (Unit timing of the pulse channel). A group is whole when none of these sites lies in a shell region, and each EBR row serves only the DSP row above it, so no site counts for two groups. The left half spans x 2 to 62 and the right half x 64 to 124. Each holds twelve groups, and ``tools/floorplan.py budget --groups 8`` fails when a half keeps fewer than eight whole. The third table above lists the groups that the shell regions take. With the earlier network region over x 46 to 110 on both sides of row 10 the right half kept six.

The waveform variant core alone synthesizes to 131 % of its own estimate (36,607 LUT4 with carry cells counted twice, against 28,000 at commit ae3c0cc), while the shell stays at 86 % of its own (14,122 of 16,500). At the variant core's ratio the pulse part would be 42,200 LUT4, 74 % of the sites outside the shell regions. It would then also take free sites inside the shell regions, which stay open to the variant.

Shell placed alone
------------------

``make shell-place`` synthesizes the shell as ``make shell`` does, writes a stub core with the port list of ``variant_core`` (``tools/stub_core.py core``) and links the two. The stub has one register per port bit and nothing else. An input ends in a register named ``<port>_landing[<bit>].register``, and an output comes from a register named ``<port>_launch[<bit>].register`` that feeds itself. The registers are ``FD1S3AX`` primitives with ``keep``, because yosys removes an inferred register whose output is unused or whose input is its own output. Each port takes the clock input that is listed last above it in the port list of ``variant_core``.

The stub's registers are bound before placement at the landing sites of the site plan, a table ``constraints/landing.csv`` with the columns ``port``, ``bits``, ``x`` and ``y``. Every bit of every port but the clocks must land exactly once, and each row's registers take the free flip-flop sites nearest its tile. Until the site plan provides the table, the flow writes a provisional one into the build folder by the same rule: the ports of the processing clock whose width is a multiple of 16 split into one slice per channel, channels 0 to 7 on the left half and 8 to 15 on the right, each at a group of its half, a port named for one side (``timestamp_l``, ``timestamp_r``) at the middle of that side's groups, and every other port at x 62, y 66 in the centre.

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
   ======================================= ==========================================================================

The tests in ``tests/flow`` run the regions, the lock and the compare on a small design with the heap placer, run the lock rules above with the static placer on a second small design with pairs across the boundary (``tests/cases/flow/lock_pairs.sv``), and check that the table of region sites in this document is current. ``tests/flow/test_shell_place.py`` runs ``make shell-lock`` on the small design ``tests/cases/flow/blink_shell.sv``, applies its lock and sees it refused after a one-line change of that shell, and checks the stub, the landing table and the channel group count.
