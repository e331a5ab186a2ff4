Planted faults f015 and f019
============================

Rows f015 and f019 of the fault table change the reset value of ``x3`` and ``x4``, the sample at stages 3 and 4 of ``chan_discriminator``, from ``'0`` to ``'1``. Both survived their check (``tests/wave/test_discriminator.py``, 5 passed with the fault). Both rows are equivalent, because neither reset value reaches a register that is read.

Argument
--------

``x3`` is cleared in the same branch as ``live3``, under ``rst || !live2``, and is otherwise loaded from ``x2``. The next stage loads ``x4`` from ``x3`` only while ``live3`` is set and clears it otherwise. Whenever ``x3`` holds its reset value, ``live3`` is therefore low, and ``x4`` takes zero in that cycle in both versions. ``x3`` has no other reader. ``x4`` and ``live4`` are cleared together in the same way, and the output register ``sample_out`` takes ``x4`` only while ``live4`` is set.

Proof
-----

The module was compared with each mutated copy by yosys 0.69 with the mutated register kept out of the matched signals, so that every register and output fed by it had to be proven from the two different values::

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

``gold.sv`` and ``gate.sv`` are ``chan_discriminator.sv`` under the two module names, without and with the fault, of 3f31f8a for f015 and of 2d5cd8e for f019, and the blacklist names ``x3`` or ``x4`` alone. The result was the same for both rows::

   Found 827 $equiv cells in equiv:
     Of those cells 827 are proven and 0 are unproven.
     Equivalence successfully proven!

The same script was run on bad copies. With ``x3 <= ~x2`` in place of ``x3 <= x2`` 14 cells stayed unproven, the bits of ``x4``, and with ``x4 <= ~x3`` the 14 bits of ``sample_out``, which are the intended failures. Without the blacklist, the fault of f015 left the 14 bits of ``x3`` itself unproven, which is why the mutated register is kept out of the matching.

Not checked
-----------

``equiv_induct`` assumes that the matched registers of both copies start equal, which the shared reset gives in the device. The proof covers ``chan_discriminator`` alone. The script and the two copies were written for this record and are not kept in the tree.
