Flash assembly and boot-address check
=====================================

These runs found the layout that ``ecpmulti`` writes for a golden image, built the project's flash script to the same layout with the project's boot addresses, and checked it on small and full-size images. The full-size images did not fit their slots uncompressed, so the script packs them with ``ecppack --compress``. Tools: Project Trellis 1.4-12-ge821bcb (``ecppack``, ``ecpunpack``, ``ecpmulti``), nextpnr-ecp5 and yosys as installed.

What ecpmulti writes
--------------------

``ecpmulti`` was run on three images of a small design routed for the LFE5U-85F, with the golden image at 0x200000 and the second image at 0x400000, for a 128 Mbit flash. The output was read byte by byte and each slot was compared with ``ecppack --bootaddr`` output of the same design.

.. code-block:: text

   ecpmulti --input a.bit --input p.bit --address 0x400000 --golden g.bit --goldenaddr 0x200000 --flashsize 128
   non-0xFF runs: 0x000101-0x1D6B28  0x200101-0x3D6B28  0x400101-0x5D6B28  0xFFFF12-0xFFFF27
   file length 0xFFFF3A
   0xFFFF00: ffffffffffffffffffffffffffffffff ffffbdb3 ffffffff 2200000000000000 7e00000003 200000 ffff...ff (18)

.. table:: Structure of the ecpmulti output

   ============================ ====================================================================
   Offset                       Content
   ============================ ====================================================================
   slot + 0x000                 256 bytes of 0xFF
   slot + 0x100                 the image as ``ecppack --bootaddr`` writes it, with its text header
   0xFFFF00 (last 256 bytes)    16 bytes 0xFF, preamble, 4 bytes 0xFF, control register 0 cleared,
                                jump with read command 0x03 to the golden address, 18 bytes 0xFF
   end of file                  0xFFFF3A, the rest of the device stays erased
   ============================ ====================================================================

Every slot of the ``ecpmulti`` output was byte for byte the ``ecppack --bootaddr`` image of its input, with the boot address of the chain (waveform to 0x200000, golden to 0x400000, pulse to 0). ``ecpunpack`` shows the boot address as the word ``BOOTADDR`` of the tile ``MIB_R95C5:EFB1_PICB1`` (bits 23 to 16, most significant bit first, omitted when zero), and multiboot only in its log, as bit 20 of control register 0 (0x40100000 against 0x40000000 without ``--bootaddr``).

The specification's layout placed the jump table at 0xFFF000. It is at 0xFFFF00, inside the protected sector 0xFFF000, and every image starts 256 bytes into its slot. The table in Specification, Image select and flash was corrected.

Small design
------------

tests/tools/test_flash_image.py routes a small design (``tests/cases/flash/flash_ident.sv``) three times with ``nextpnr-ecp5 --85k``: waveform (``VARIANT=0``), golden (``GOLDEN=1``) and pulse (``VARIANT=1``). The assembled flash is 16,777,018 bytes, as long as the ``ecpmulti`` output. From 0x200000 to the end the two are identical, and below it they differ in 6 bytes (the boot address and the check bytes of its frame).

.. table:: Check results on the small design

   ======================================== ====== ====================================================================
   Flash                                    Result Failure reported
   ======================================== ====== ====================================================================
   assembled by tools/flash_image.py        pass
   assembled by ``ecpmulti``                FAIL   waveform slot 0x000000: boot address 0x200000, expected 0x400000
   golden slot holding the waveform image   FAIL   golden slot 0x200000: the image is not the golden build, and the
                                                   golden and waveform slots unpack to the same configuration
   golden reference without the flag        FAIL   the golden and waveform references are the same file content
   jump table to 0x000000, or none          FAIL   jump table at 0xFFFF00 goes to 0x000000
   stray bytes, a short file                FAIL   bytes other than 0xFF, flash file is 16,776,960 bytes
   ``ecpunpack`` missing                    FAIL   ecpunpack is not installed or not on PATH
   ``ecpunpack`` output with an odd line    FAIL   unparsed line 3 of the unpacked configuration
   ======================================== ====== ====================================================================

.. code-block:: text

   slot      offset         image    margin BOOTADDR  control 0  build
   waveform  0x000000   1,927,725   169,171 0x400000  0x40100000 yes
   golden    0x200000   1,927,725   169,171 0x400000  0x40100000 yes
   pulse     0x400000   1,927,725   169,171 0x000000  0x40100000 yes
   jump      0xFFFF00 to 0x200000
   flash check: pass

``ecpunpack`` takes about 13 s for any LFE5U-85F image, whatever the design's size, and ``ecppack`` about 3 s. The test reads four distinct images back (three slots and the ``ecpmulti`` waveform slot) and packs nine, so its first run took 91 s of CPU on one core (96 s on the loaded machine), above the 60 s aimed for. Tool results are kept by content under build/, and a later run takes about 10 s.

Full-size images
----------------

The waveform and golden images were synthesized, placed and routed from an export of commit fbb0269 with the flow's commands (``read_slang -G VARIANT=0``, ``synth_ecp5 -nowidelut``, ``nextpnr-ecp5 --placer static --router router2 --seed 1``), with ``-G GOLDEN=1`` for the golden image and ``--textcfg`` added to nextpnr. The flow does not have either option yet. Neither run met timing, which does not matter for the flash. The pulse image is not built, so the pulse slot holds the waveform image packed with boot address 0.

.. table:: Full-size runs

   ========== ========= =============== =========== ============ =================
   Image      Synthesis Place and route ``sys_clk`` ``proc_clk`` Other four clocks
   ========== ========= =============== =========== ============ =================
   waveform   550 s     1,617 s         76.8 MHz    77.0 MHz     pass
   golden     557 s     1,628 s         68.0 MHz    71.4 MHz     pass
   ========== ========= =============== =========== ============ =================

The first ``make flash`` packed without compression and stopped:

.. code-block:: text

   error: waveform image is 2,249,927 bytes and does not fit its 2,097,152-byte slot (try --compress)

The 322,202 bytes above the 1,927,725 of an image without EBR contents are the contents of the 139 EBR. ``ecpmulti`` fails the same way (``Addresses must be ordered and smaller than flash size`` after writing the first image), because it rewrites every image uncompressed. With ``--compress``, ``make flash`` (with ``FLASH_WAVEFORM`` and ``FLASH_GOLDEN`` set to the two textual configurations) assembled and checked the flash in 87 s:

.. code-block:: text

   slot      offset         image    margin BOOTADDR  control 0  build
   waveform  0x000000   1,562,729   534,167 0x400000  0x40100000 yes
   golden    0x200000   1,570,590   526,306 0x400000  0x40100000 yes
   pulse     0x400000   1,562,728   534,168 0x000000  0x40100000 yes
   jump      0xFFFF00 to 0x200000
   builds packed with --compress
   golden and waveform slots differ in 1,555,913 configuration lines
   flash check: pass

The same check on a copy with the waveform image in the golden slot failed on ``the image is not the golden build`` and ``the golden and waveform slots unpack to the same configuration``. On the partial ``ecpmulti`` output it failed on the file length, on the waveform image that runs to the end of its slot (``ecpunpack`` reports a CRC failure at 0x1FFF23), and on the missing images and jump table.

Golden image
------------

The golden image is its own build of the same source with the top-level parameter ``GOLDEN`` set to 1. The synthesized netlists of the two builds differ in 69,730 of 88,197 cells, and 18,370 cells of the waveform netlist have no cell of the same name in the golden one, because the constant flag changes the logic optimization of the register read path and every generated name after it. Placement and routing then differ everywhere (1,555,913 lines of the unpacked configurations), so the golden image has timing results of its own and must be closed like the waveform image.

The flag cannot be found in an unpacked configuration, because it is folded into a LUT of the register read path. The check therefore ties each slot to the build that made it: every slot must be exactly its build packed at its boot address, and the golden and waveform builds must differ. A golden image that differs from the waveform image only in one LUT would need the flag in a cell that synthesis keeps, such as a LUT4 instance with a ``keep`` attribute in the identification page. Both builds would then share one netlist and one placement, and the check could read the flag from that LUT's ``INIT`` word in both slots. That change to the identification page has not been made.

With the shell synthesized once and the identity taken from constants of the variant core (Shell netlist across images), the golden build no longer changes the rest of the netlist. ``make synth pnr VARIANT=waveform GOLDEN=1`` on an export of 0f03902 gave a netlist of the same 92,085 cells as the waveform image, and its textual configuration differed from that of the waveform seed 1 in one line, the LUT initialization ``SLICEB.K0.INIT`` of tile ``R28C80:PLC2`` (bits 0000000000000000 against 0000000010100000). Its routed clock figures were those of the waveform seed 1, to the last digit. The flash check still ties each slot to its build, as above. No flash was assembled from these images, because the pulse slot now takes the routed pulse image, and no pulse image has routed (Place and route of the pulse image).

Flash window
------------

The window refuses a locked program or erase when its first byte lies below 0x400000 or its last byte at or above 0xFFF000, which covers both waveform images and the jump-table sector. ``test_flash_window`` (tests/top) checks one case, a 4 KiB erase at 0x001000. A throwaway testbench of the flash page with the flash model (not committed) sent 19 commands while locked and unlocked. Locked erases and page programs in the first and last sector of both waveform images, in the jump-table sector, a 64 KiB and a 32 KiB erase that reach the jump-table sector and a chip erase were refused, and nothing reached the flash. Commands in the pulse slot and just below the jump-table sector reached it, and so did everything once unlocked. With the protected limit moved to 0x200000 in a copy of the RTL, the three golden-image cases failed. These cases are not yet in a committed test.

Not checked
-----------

* No image was loaded into a device, so neither compressed loading with multiboot nor the jump to the golden image has been seen on hardware.
* The flash model in the testbench follows the boot addresses from its parameters and does not read the images or the jump table.
* The unpack results of the small design are kept by content, so a second test run reads them from build/ rather than from ``ecpunpack``.

Flash of f2d1c6f
----------------

``make flash`` took the routed waveform, golden and pulse images of f2d1c6f, seed 1, each placed with the lock of the shell placed alone (the golden image with ``make synth pnr VARIANT=waveform GOLDEN=1``, which failed its timing summary as the waveform image does but wrote its configuration). The pulse slot holds a pulse image for the first time::

   slot      offset         image    margin BOOTADDR  control 0  build
   waveform  0x000000   1,586,524   510,372 0x400000  0x40100000 yes
   golden    0x200000   1,586,525   510,371 0x400000  0x40100000 yes
   pulse     0x400000   1,725,668   371,228 0x000000  0x40100000 yes
   jump      0xFFFF00 to 0x200000
   golden and waveform slots differ in 40 configuration lines
   ecppack and ecpunpack runs: 6
   flash check: pass

The golden image was synthesized at a later commit than the waveform image, so its ``build`` register differs as well as its golden flag, and the two were placed separately; the 40 lines are those differences after placement.

Images of 7449ab4
-----------------

``make flash`` assembled the routed waveform, golden and pulse images of 7449ab4 (seed 1, the lock of the mended shell) and passed: waveform 1,582,729 bytes at 0x000000 and golden at 0x200000 with boot address 0x400000, pulse 1,796,176 bytes at 0x400000 with boot address 0x000000, jump table at 0xFFFF00 to 0x200000, 6 ``ecppack`` and ``ecpunpack`` runs, smallest slot margin 300,720 bytes. The golden image was built at the same commit as the waveform image, and the two slots differ in 2 configuration lines, those of the golden flag.
