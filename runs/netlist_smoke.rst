Smoke test on the synthesized netlist
=====================================

``make netlist-smoke VARIANT=waveform`` (or ``pulse``) writes ``build/flow/<variant>/snowpack.json`` of ``make synth`` as Verilog with yosys ``write_verilog -noattr`` and runs ``tests/top/test_top_smoke.py`` on it in the top-level testbench, built with Verilator and ``NETLIST`` defined. The netlist has the default parameters of ``snowpack_top`` (build identifier 0, ``STABLE_CYCLES`` 100,000), so the tests expect build 0 and the arm comes about 1 ms later than in the RTL runs.

Cell models
-----------

The cell models installed with yosys are read in place as Verilator libraries (``-v``): ``$(yosys-config --datdir)/ecp5/cells_sim.v`` with the files it includes (``LUT4``, ``CCU2C``, ``TRELLIS_FF``, ``TRELLIS_DPR16X4``, ``TRELLIS_IO``) and ``simcells.v`` for the three ``$_TBUF_`` cells of the open-drain and bidirectional pins. A module of ``sim/ecp5`` with the same name takes the place of a library module, because Verilator uses the library only for modules that no other file defines.

.. table:: Cells not modelled by cells_sim.v

   =================== ========================================================================================
   Cell                Model
   =================== ========================================================================================
   ``DP16KD``          ``sim/ecp5/DP16KD.v``, written for the netlist; ``cells_sim.v`` declares the cell as an
                       empty black box, so without it no block RAM holds data and the unit never answers
   ``MULT18X18D``      ``sim/ecp5/MULT18X18D.v``, unregistered only, as ``synth_ecp5`` maps multiplications
   ``IDDRX2F``,        the behavioral models of ``sim/ecp5`` that the RTL testbench uses
   ``IDDRX1F``,
   ``ODDRX1F``,
   ``DELAYF``,
   ``CLKDIVF``,
   ``ECLKSYNCB``,
   ``ECLKBRIDGECS``,
   ``EHXPLLL``,
   ``USRMCLK``
   =================== ========================================================================================

The 32 bidirectional ``TRELLIS_IO`` cells of the SDRAM data are written as tristate assignments before export (``tools/netlist_pads.v``), because Verilator rejects the ``T === 1'bz`` test of the ``cells_sim.v`` model on a top-level port. The flash clock is not connected in the netlist testbench, since ``USRMCLK`` has no port and its net is reached by a hierarchical name only in the RTL.

Tests
-----

``test_smoke`` reads the identifier page, writes and reads the scratch register, reads an empty page and the clock status. ``test_smoke_event`` runs a session with the settings of all 16 channels and their read-back, arms the unit, injects one pulse on each side and compares the events of the stream with the model, as ``test_basic_acquisition`` does. It speaks the waveform registers, so the pulse image runs ``test_smoke`` alone. Both tests run on the RTL in ``make test`` as well.

Results
-------

The netlists are those of ``make synth`` for the RTL of 3973940 (waveform) and f94e6b3 (pulse), run with the testbench of e8f0b12.

.. table:: Netlist runs

   ======== ==================== ========= ================ ============ ==================================================
   Image    Test                 Result    Simulated        Wall time    Notes
   ======== ==================== ========= ================ ============ ==================================================
   waveform ``test_smoke``       pass      23 us            2.9 s        build 9.5 minutes
   waveform ``test_smoke_event`` pass      1,871 us         247 s        ready at 1,764 us, 2 events equal to the model
   pulse    ``test_smoke``       pass      23 us            2.9 s        build within the 840 s of the target
   ======== ==================== ========= ================ ============ ==================================================

The same two tests pass on the RTL in ``make test``, where ``test_smoke_event`` simulates 891 us in 19 s.

``make netlist-smoke-break`` runs ``test_smoke`` on a copy of the netlist in which the truth table of the first LUT in front of the identification page's read data is inverted (``16'hc0ff`` to ``16'h3f00`` in the waveform netlist). It failed as intended: the identifier read returned 0x534E5244 for the magic word 0x534E5044, bit 9 inverted (637 s with the build).

Before the block RAM model existed, the waveform netlist answered no request (617 us simulated, three requests without a response), which is how the empty ``DP16KD`` of ``cells_sim.v`` was found.

The netlist build takes about 10 minutes of Verilator and 4.4 GB, and the netlist runs at about 8 us of simulated time per second, so the target stays outside CI (``make full`` runs it for both images).

Netlists of 7449ab4
-------------------

``make netlist-smoke VARIANT=waveform BUILD_ID=7449ab44`` on the synthesized waveform netlist of 7449ab4 gave 2 passed in 2,261 s (the identifier test and the session with the arm and 2 events equal to the model), with place and route runs beside it. ``make netlist-smoke VARIANT=pulse BUILD_ID=7449ab44`` then gave 1 passed (the identifier test) in 1,714 s, most of it the Verilator build of the netlist. The break target was not run again.

Release run of ddffc44
----------------------

``make netlist-smoke-images`` ran inside ``make full`` on a clean clone of ddffc44, both images side by side, each build in a folder of its own, with about 25 jobs on the machine: the waveform netlist passed the identifier test and the session with 2 events equal to the model (2 passed, 4,154 s), the pulse netlist the identifier test (1 passed, 3,582 s).
