Placement regions and the shell lock
====================================

The regions of the floorplan (see Floorplan) were first tried on a small design and then on the waveform image of commit ae3c0cc, synthesized once (``make synth VARIANT=waveform`` on an export of that commit) and placed with nextpnr-ecp5 0.11.1, router2 and seed 1. The pre-place scripts were written by ``tools/floorplan.py`` and ``tools/shell_lock.py`` and passed to nextpnr by hand, because the flow did not pass them yet.

Region support of the placers
-----------------------------

The small design is ``tests/cases/flow/regions.sv``, two 64-bit LFSR units with 16-bit accumulators, placed with the regions of ``tests/cases/flow/regions.csv``. One unit goes to a region of 9 by 11 tiles at the left, the other to a region of two rectangles at the right, and the top-level cells to a third region at the top. nextpnr creates a region with ``ctx.createRectangularRegion`` and adds the sites of further rectangles with ``ctx.addBelToRegion``. ``ctx.constrainCellToRegion`` then binds a cell to it. Each placer ran once with and once without the regions (``--no-route``), and ``tools/floorplan.py verify`` checked the BEL of every constrained cell in the placed netlist.

.. table:: Small design, 315 constrained cells

   ======= ================== =============== ====================== ==================
   Placer  Outside, regions   Wall time       Wall time, no regions  Final wirelength
   ======= ================== =============== ====================== ==================
   static  0                  140 s           27 s                   12,415 (688)
   heap    0                  6.4 s           3.5 s                  12,600 (488)
   sa      0                  12.5 s          9.5 s                  12,593 (1,221)
   ======= ================== =============== ====================== ==================

Every placer keeps every constrained cell inside its region. The wirelength grows because the regions were put far from the pins on purpose. In one further run of the SA placer, with a region of two rectangles built the same way, one flip-flop of 128 was placed one tile outside the second rectangle, so the SA placer's result is not guaranteed and ``verify`` has to be run on its output.

The heap placer first stopped with ``Unable to find legal placement for cell '$nextpnr_CCU2C_2$CCU2_COMB0'``. The packer adds one carry feed cell to every chain and names it by a counter, so no name pattern takes it, and the chain then had members inside and outside the region. The region script now gives every feed cell the region of the chain it feeds, and heap places the design.

The static placer takes five times as long with regions on the small design, because its analytic stage does not know the regions. Only its strict legaliser tests a cell's region, and that legaliser searches random sites in a radius that grows around the cell's analytic position, so a cell far from its region needs many rounds of search and rips up cells that are already placed (nextpnr source, ``placer_static.cc``, ``legalise_placement_strict``). The heap placer bounds its spreading by the bounding box of each region's sites (``placer_heap.cc``, ``constraint_region_bounds``).

Regions on the full image
-------------------------

The run without regions is the routed run of the same netlist (ae3c0cc, static placer, seed 1), which took 36 minutes on the shared machine. With the regions of ``constraints/regions.csv`` every pattern took cells and every region stayed at or below 65 % fill (see Floorplan, section Fill). Only the two constant drivers of the packer stayed outside every region.

.. table:: Static placer on the full image, seed 1

   =============================== ============================== =====================================================
   Run                             Regions                        Outcome
   =============================== ============================== =====================================================
   ae3c0cc, no regions             none                           routed in 36 min
   run 1                           all eight                      analytic stage 11 min, then the strict legaliser of
                                                                  all 60,483 cells ran for 75 min without finishing and
                                                                  the run was stopped at 87 min
   run 2                           the five shell regions         the strict legaliser had run 19 min without finishing
                                                                  when the run was stopped to free the machine
   run 4                           all eight, 10 % of the logic   analytic stage 12 min, then the strict legaliser of
                                   cells bound weakly inside      56,748 cells ran for 40 min without finishing and the
                                   their regions                  run was stopped at 52 min
   =============================== ============================== =====================================================

A run of the heap placer with all eight regions was stopped after 40 minutes, still in the first iteration of its analytic placer, which never printed a result.

The cause is the one seen on the small design. The static placer solves the whole netlist without the regions, and most cells (the channel halves and much of the shell) end up far from their regions. Its strict legaliser then walks each of them in from its analytic position. Run 4 bound 10 % of the plain logic cells of every region (3,735 cells) weakly at random sites inside the region before placement (``tools/floorplan.py script --anchors 0.1``), so that the analytic stage would pull the rest of each unit towards its region. It did not shorten the legalisation enough to finish. No run with regions reached routing, so there is no routed figure with regions to set against the 73.7 MHz ``sys_clk`` and 75.5 MHz ``proc_clk`` of the run without them (867769d gave 74.0 and 74.7).

The SA refinement that ends the static and heap placers tests a cell's region for the site it moves to, but not for the cell it swaps out of that site (nextpnr source, ``placer1.cc``, ``try_swap_position``). A cell can therefore leave its region by one or a few tiles at a region edge, as in the SA run above and in a static run of the small design with bound cells, where one LUT of 315 constrained cells ended one tile outside. ``tools/floorplan.py verify`` finds such cells in the routed netlist.

Shell lock
----------

Locks were written and applied with ``tools/shell_lock.py`` and compared with ``tools/placement_compare.py``.

.. list-table:: Lock and compare runs
   :header-rows: 1

   * - Case
     - Result
     - Expected
   * - small design, lock of seed 1 applied to seed 2 (heap, and static)
     - 189 cells bound, 7 already at their sites (I/O and global buffer), 196 of 196 shell cells on the same BEL
     - pass
   * - small design, seed 2 without the lock
     - 144 of 196 shell cells moved
     - fail
   * - small design, lock with one flip-flop moved to X8/Y28/SLICEA.FF0
     - ``moved left.state_TRELLIS_FF_Q_10: X10/Y20/SLICEC.FF1 -> X8/Y28/SLICEA.FF0``, 1 moved
     - fail
   * - small design, lock naming a cell that does not exist
     - nextpnr stops before placement, the stale entry and every unlocked shell cell listed
     - fail
   * - full image, lock of 867769d applied to ae3c0cc
     - nextpnr stops before placement with 12,617 errors (6,342 locked cells missing, 6,275 shell cells unlocked)
     - fail
   * - full image, compare of ae3c0cc and 867769d
     - 19,611 moved, 6,342 and 6,275 cells in one netlist only
     - fail

A lock of the full image was then applied to a second run of the same netlist (run 3: the lock of the routed run without regions, static placer, seed 2, no regions). The pre-place script bound 25,958 shell cells, found the other 245 (I/O cells, I/O registers, global buffers and clock cells) already at their locked sites and reported no error, and the static placer legalised the remaining 45,257 cells. Its SA refinement then stopped nextpnr at its first iteration with ``Assertion failure: slot == nullptr (ecp5/arch.h:585)``, a bind on an occupied site, after 23.6 minutes. The same lock flow passes on the small design with both placers, so the failure depends on the size or the cell mix of the full image and was not isolated. The proof that a lock taken from one routed run gives the same shell placement in a second full run is therefore open. Binding through the ``BEL`` attribute (``cell.setAttr``), which the placers read themselves, worked on the small design and was not tried on the full image.

The lock of the full image holds 26,203 shell cells, 1,024 of them carry feed cells named by their chain. Between two synthesis runs of different RTL, yosys renames a quarter of the shell's cells (its names follow the nets that the logic drives), so a lock can only be carried from one image to the other once the shell is synthesized out of context and the same shell netlist is linked into both images.

Not done
--------

* No full run with regions finished, so the routed cost in time, wire and Fmax of the regions is not known. The region table is kept as it is, and ``make pnr`` applies it only with ``REGIONS=on``.
* The heap placer with regions was stopped at 40 minutes in its first iteration. A heap run of the full image without regions was not made, so it is not known how much of that time the regions cost.
* The full-image lock run aborted in nextpnr (see above), so the two-run lock proof on the full image was not made. No lock file is committed, because the image does not close timing.
* ``make floorplan-check`` was run step by step on the synthesized netlist of ae3c0cc (regions, fill, budget and the document table all pass). Its first step, ``make synth``, was not run through the target.
* The pulse image does not exist yet, so the shell placement of the two images was never compared.
