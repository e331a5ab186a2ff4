Placement of the waveform image
===============================

``waveform_placement.png`` beside this record shows the routed placement of commit 7a52586, seed 3, placed with the shell lock and the site plan by ``make full`` (Closure, Both images after the size and route mends), the run of that commit that meets every clock. ``pulse_placement.png`` shows the pulse image of the same run, seed 1, the only pulse seed of that run that routed. It was drawn by ``tools/placement_png.py`` from the routed netlist. Each tile of the 127 x 96 grid takes the colour of the unit with most cells in it. The top edge of the picture is the top of the die (banks 0 and 1, RGMII), the left and right edges hold the two ADC sides, and the SDRAM pins sit at the lower left and lower right.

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

The shell sits where the shell-alone run of the lock placed it, inside its regions: the network unit across the top middle, the left and right captures at the two edges next to their pins, the decoder, pages and supervisor in the centre column, and the event DMA in the lower middle above the SDRAM pins. Channels 0 to 7 fill the left half and channels 8 to 15 the right half around the site plan's block RAM and multiplier rows (the white bands), and the coincidence, builder and waveform registers lie between the two halves. The numbers mark the planned channel groups.
