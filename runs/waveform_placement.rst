Placement of the waveform image
===============================

``waveform_placement.png`` beside this record shows the routed placement of commit 0f03902, seed 1 (Timing closure of the waveform image, section Reset fan-out, read FIFO and lane slip). It was drawn by ``tools/placement_png.py`` from the routed netlist. Each tile of the 127 x 96 grid takes the colour of the unit with most cells in it. The top edge of the picture is the top of the die (banks 0 and 1, RGMII), the left and right edges hold the two ADC sides, and the SDRAM pins sit at the lower left and lower right.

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

No placement region is applied. The network unit fills the upper right and the event DMA the lower right, next to their pins, but the left capture lies inside the die, 20 to 40 columns from its pins, and the right capture was pulled towards the middle of the right half. The channels of both ADCs spread over the whole die, channels 0 to 7 mixed with channels 8 to 15, and the coincidence and builder lie in the middle. The plan's regions (shell next to its pins, left channels on the left half, right channels on the right half) would shorten the routes that limit ``sys_clk``, ``proc_clk`` and ``cap_l_clk`` in the closure record, but no placer of the flow legalised the full image with them (Placement regions and the shell lock).
