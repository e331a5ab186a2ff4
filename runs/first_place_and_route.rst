First full-size place and route
===============================

These runs placed and routed the whole waveform image for the first time, with every pin of the pin plan. They decided the router and gave the first critical paths. Later runs are recorded in the closure record.

I/O structure
-------------

A throwaway top with one ADC side (18 LVDS inputs, DELAYF and IDDRX2F on 17 lanes, two lanes in the spill bank) was placed and routed before the capture RTL was written. nextpnr 0.11.1 accepts the edge clock only as pin, ECLKBRIDGECS (``CLK1`` left open), one ECLKSYNCB and CLKDIVF. It then drives the edge clock of both banks of the side from the bridge (left ECLK1 of banks 7 and 6, right ECLK0 of banks 2 and 3). Two ECLKSYNCB after one bridge stop the static placer at an assertion, and a constant on ``CLK1`` cannot be routed. The capture RTL uses the working form.

Router
------

The netlist of the shared tree at about 08:15 (53,923 LUT4, 139 EBR, 16 multipliers) was placed with ``--placer static`` and routed once with each router.

.. code-block:: text

   router1  Routing 259093 arcs.
            43000 |  6482  36517 |  286  714 |  234945 |  60.52  397.24|
   router2  iter=44 wires=1165281 overused=0 overuse=0 archfail=0
            Router2 time 403.00s

router1 had 235,000 of 259,000 arcs left after 400 s and was slowing, so it was stopped. A second router1 run of almost the same netlist still had 240,000 arcs left after 1,350 s. router2 finished in 403 s. The flow uses router2 since.

.. table:: Routed figures of the router2 run (MHz)

   ============== ====== ========
   Clock          Target Achieved
   ============== ====== ========
   ``cap_l_clk``  140    139.8
   ``cap_r_clk``  140    148.6
   ``proc_clk``   80     71.1
   ``eth_rx_clk`` 125    171.3
   ``eth_tx_clk`` 125    154.9
   ``sys_clk``    100    64.1
   ============== ====== ========

The worst paths were the register bridge's replay decision in ``sys_clk`` (15.6 ns), the channel settings of the waveform core fanned out from one register to all 16 channels (9.3 ns of routing on one net in ``proc_clk``) and the capture reset of the left side (4.1 ns of routing).

Committed tree at b9965d8
-------------------------

``make pnr VARIANT=waveform`` in an exported copy of commit b9965d8 took 31 minutes on the shared machine.

.. code-block:: text

   LUT4      55996  83640   67%   44,500    126%
   EBR       139    208     67%   154       90%
   ERROR: Max frequency for clock '$glbnet$cap_l_clk': 128.49 MHz (FAIL at 140.02 MHz)
   ERROR: Max frequency for clock  '$glbnet$proc_clk':  68.33 MHz (FAIL at 80.00 MHz)
   ERROR: Max frequency for clock   '$glbnet$sys_clk':  73.88 MHz (FAIL at 100.00 MHz)
   hold violations              0

``cap_r_clk`` reached 162.2 MHz, ``eth_rx_clk`` 144.3 and ``eth_tx_clk`` 171.1. Every crossing stayed inside its bound. The worst ``sys_clk`` path ran from the register decoder's page address through the page decoders of several units, which synthesis had merged across the die. The worst ``proc_clk`` path was the processing reset with 8.6 ns of routing to channel 0, and the worst ``cap_l_clk`` path the capture reset with 4.7 ns. Each page now decodes its own registered copy of the access, and the channels and the trainer take local copies of their resets.
