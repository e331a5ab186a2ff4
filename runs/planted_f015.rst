Planted fault f015
==================

Row f015 of the fault table changes the reset value of ``x3``, the sample at stage 3 of ``chan_discriminator``, from ``'0`` to ``'1``. It survived its check (``tests/wave/test_discriminator.py``, 5 passed with the fault). The row is equivalent, because the reset value of ``x3`` never reaches a register that is read.

Argument
--------

``x3`` is cleared in the same branch as ``live3``, under ``rst || !live2``, and is otherwise loaded from ``x2``. The next stage loads ``x4`` from ``x3`` only while ``live3`` is set and clears it otherwise. Whenever ``x3`` holds its reset value, ``live3`` is therefore low, and ``x4`` takes zero in that cycle in both versions. ``x3`` has no other reader.

Proof
-----

The module was compared with its mutated copy by yosys 0.69 with ``x3`` kept out of the matched signals, so that every register and output fed by ``x3`` had to be proven from the two different values::

   read_slang gold.sv gate.sv --top gold --top gate
   proc; memory; opt_clean
   async2sync
   equiv_make -blacklist blacklist.txt gold gate equiv
   hierarchy -top equiv
   flatten
   opt_clean
   equiv_simple -seq 3
   equiv_induct -seq 3
   equiv_status

``gold.sv`` and ``gate.sv`` are ``chan_discriminator.sv`` of 3f31f8a under the two module names, without and with the fault, and the blacklist names ``x3`` alone. The result::

   Found 827 $equiv cells in equiv:
     Of those cells 827 are proven and 0 are unproven.
     Equivalence successfully proven!

The same script was run on two bad copies. With ``x3 <= ~x2`` in place of ``x3 <= x2``, 14 cells stayed unproven, the bits of ``x4``, which is the intended failure. Without the blacklist, the fault of the row left the 14 bits of ``x3`` itself unproven, which is why ``x3`` is kept out of the matching.

Not checked
-----------

``equiv_induct`` assumes that the matched registers of both copies start equal, which the shared reset gives in the device. The proof covers ``chan_discriminator`` alone. The script and the two copies were written for this record and are not kept in the tree.
