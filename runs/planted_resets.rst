Planted faults on pipeline resets
=================================

Rows f015, f019, f022 and f023 of the fault table change the reset value of a pipeline register of ``chan_discriminator`` from ``'0`` to ``'1``: ``x3`` and ``x4``, the sample at stages 3 and 4, ``delta2``, the difference that enters the moving sum, and ``mean4``, the scaled sum at stage 4. Each survived its check (``tests/wave/test_discriminator.py``, 5 passed with the fault). The rows are equivalent, because none of these reset values reaches a register that is read.

Argument
--------

``x3`` is cleared in the same branch as ``live3``, under ``rst || !live2``, and is otherwise loaded from ``x2``. The next stage loads ``x4`` from ``x3`` only while ``live3`` is set and clears it otherwise. Whenever ``x3`` holds its reset value, ``live3`` is therefore low, and ``x4`` takes zero in that cycle in both versions. ``x3`` has no other reader. ``x4`` and ``live4`` are cleared together in the same way, and the output register ``sample_out`` takes ``x4`` only while ``live4`` is set. ``delta2`` is cleared together with ``live2``, and ``sum3`` adds it only while ``live2`` is set. ``mean4`` is cleared together with ``live4``, and the output ``mean`` takes it only while ``live4`` is set.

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

``gold.sv`` and ``gate.sv`` are ``chan_discriminator.sv`` under the two module names, without and with the fault, of 3f31f8a for f015, of 2d5cd8e for f019, of a1f73d5 for f022 and of 915522e for f023, and the blacklist names the mutated register alone. Every cell was proven for each row, 827 for f015 and f019, 824 for f022 and 825 for f023::

   Found 827 $equiv cells in equiv:
     Of those cells 827 are proven and 0 are unproven.
     Equivalence successfully proven!

The same script was run on bad copies. With ``x3 <= ~x2`` in place of ``x3 <= x2`` 14 cells stayed unproven, the bits of ``x4``, with ``x4 <= ~x3`` the 14 bits of ``sample_out``, with ``delta2`` formed by an addition in place of the subtraction 18 cells, among them ``sum3``, and with ``mean4 <= ~scaled`` the 16 bits of ``mean``. These are the intended failures. Without the blacklist, the fault of f015 left the 14 bits of ``x3`` itself unproven, which is why the mutated register is kept out of the matching.

Not checked
-----------

``equiv_induct`` assumes that the matched registers of both copies start equal, which the shared reset gives in the device. The proof covers ``chan_discriminator`` alone. The script and the copies were written for this record and are not kept in the tree. Other pipeline registers of the module that are cleared together with their live flag have the same kind of dead reset value, and a draw can land on them again.
