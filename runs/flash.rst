Flash assembly and boot-address check
=====================================

These runs found the layout that ``ecpmulti`` writes for a golden image, built the project's flash script to the same layout with the project's boot addresses, and checked it on small and full-size images. Tools: Project Trellis 1.4-12-ge821bcb (``ecppack``, ``ecpunpack``, ``ecpmulti``), nextpnr-ecp5 and yosys as installed.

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

``ecpunpack`` takes about 13 s for any LFE5U-85F image, whatever the design's size, and ``ecppack`` about 3 s. The test reads four distinct images back (three slots and the ``ecpmulti`` waveform slot), so its first run took 83 s of CPU (111 s on the loaded machine), above the 60 s aimed for. Tool results are kept by content under build/, and a later run takes about 10 s.
