snowpack-dpp
============

Two firmware images, a waveform recorder and a pulse processor, for one 16-channel, 80 Msps digitizer on an LFE5U-85F. The documents below describe both.

.. table:: Documents

   ============================= ===================================================================
   Document                      Contents
   ============================= ===================================================================
   User guide                    bring-up, identification, the register protocol with a worked
                                 session, build, flash and recovery, and the limits a host observes
   Release notes                 release 1.0, its images, measured figures and known issues
   Specification                 units, clocks, data path, sizes and margins, resets, recovery,
                                 image select and flash layout
   Interface                     register map, register protocol, stream, ARP and ICMP, image
                                 select, and where requests meet
   Data formats                  samples, records, stream packets, register requests and sessions
   Channel processing            bit-exact arithmetic of the discriminator and both channel types
   Units and internal interfaces top-level ports, common modules, register bus, producer port,
                                 variant core
   Clock and reset plan          clocks, PLL settings, reset order, clock crossings
   Pin and bank plan             banks, sides and every pin
   Floorplan                     placement regions, their sites, the resource arithmetic for the
                                 pulse image, the shell placement lock
   Timing budgets                one budget per external interface
   Protocol models               Murphi models of the register bridge and the event DMA
   Design review                 findings of the plan's reviews, their fixes and tests
   ============================= ===================================================================
