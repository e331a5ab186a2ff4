Placement of the waveform image
===============================

``waveform_placement.png`` beside this record shows the routed placement of commit 7307ae5, seed 1, the best routed run of the closure record. It was drawn by ``tools/placement_png.py`` from the routed netlist. Each tile of the 127 x 96 grid takes the colour of the unit with most cells in it. The top edge of the picture is the top of the die (banks 0 and 1, RGMII), the left and right edges hold the two ADC sides, and the SDRAM pins sit at the lower left and lower right.

.. table:: Colours

   ============= ================================================
   Colour        Unit
   ============= ================================================
   dark blue     left capture (``capture_left``)
   light blue    right capture (``capture_right``)
   green         network unit
   orange        event DMA
   brown         SDRAM controller
   red           waveform channels 0 to 7
   magenta       waveform channels 8 to 15
   purple        coincidence, event builder and waveform registers
   grey          the rest of the shell (decoder, pages, supervisor)
   ============= ================================================

No placement region is applied. The left capture sits near its pins, but the right capture was pulled towards the middle of the right half, the network unit fills the upper right, and the channels of the right ADC spread over the whole die, with channels 0 to 7 mixed into the left and lower areas. The coincidence and builder, which every channel reaches in one cycle, lie in the middle. The plan's regions (shell next to its pins, left channels on the left half, right channels on the right half) would shorten the routes that limit ``sys_clk`` and ``proc_clk`` in the closure record.
