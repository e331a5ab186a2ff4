Placement of the waveform image
===============================

``waveform_placement.png`` beside this record shows the routed placement of commit a8e3b5e, seed 1, placed with the shell lock of abb19ff (Routed paths of the waveform image). It was drawn by ``tools/placement_png.py`` from the routed netlist. Each tile of the 127 x 96 grid takes the colour of the unit with most cells in it. The top edge of the picture is the top of the die (banks 0 and 1, RGMII), the left and right edges hold the two ADC sides, and the SDRAM pins sit at the lower left and lower right.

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

No placement region is applied, but the shell sits where the lock's run of abb19ff placed it. The network unit fills the upper right and the event DMA the lower right, next to their pins. The left capture lies inside the die, 20 to 40 columns from its pins, and the right capture in the middle of the right half. Channels 0 to 7 now fill most of the left half and channels 8 to 15 most of the right half, with the coincidence and builder between them and in the lower middle. In the unlocked runs of earlier trees the channels of both ADCs were mixed over the whole die. The plan's regions would also bring the captures to their pins, but no placer of the flow legalised the full image with them (Placement regions and the shell lock).
