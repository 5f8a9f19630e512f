Ephraim-TLD
===========

Ephraim-TLD is the traffic-light state detector of the driver-assist camera
chip. It takes the pixel streams of the main and tele front cameras, one
pixel per clock at 1.45 GHz, finds lamps with parallel threshold chains and
a housing verifier, and sends the state of every tracked lamp at the end of
each frame. It is one flat block on ASAP7 with 30 SRAM macros at four threshold chains.

The specification and the interface description define what the block does.
The other pages give its physical design and the review of its
architecture.

.. toctree::
   :maxdepth: 1

   specification
   interface
   labelling
   floorplan
   clocking
   power
   estimates
   design_review
   integration
   timing
   ir
   rules
