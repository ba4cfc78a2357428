Capture registers beside the SRAM read data pins
================================================

The placed design met setup under ideal clocks, but the SRAM read data did
not reach its capture registers directly. In the first placements, repair
buffers were the first cells on read data nets, up to 73 um from the pins.
A read data pin allows 27.6 fF, so repair buffers every longer net, and the
read then has buffers and wire inside its half period.

Two softer fixes failed. Keeping the read data nets from buffering let the
placer put capture registers up to 705 um away. Holding the registers in a
strip of rows 40 um deep along each read port kept them in the strip, but
the strip spans the whole face, and a measurement through the buffers of
each read data net gave::

   u_history.u_sram1.u_macro: 24 capture loads, 27 repeaters, farthest 292.655 um
   u_spectrum.u_sram0.u_macro: 32 capture loads, 21 repeaters, farthest 360.305 um
   u_transform.u_work0.u_macro: 32 capture loads, 13 repeaters, farthest 129.955 um

The flow now places each capture register in one of the three rows beside
its pin before the first global placement and fixes it there. The
floorplan check holds every read data pin to a flop within 100 um with
nothing between them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Strip of rows
     - Fixed beside the pin
   * - Farthest capture register from its pin
     - 360.3 um
     - 17.2 um
   * - Buffers on read data nets
     - 79
     - 0
   * - Worst setup slack (ideal clocks)
     - -1.32 ns
     - +0.51 ns

The RTL of the working tree changed between these runs in units other than
the SRAM wrappers, and the strip run's worst path was a carry chain in the
pilot intake, so the slack figures are no comparison of the two placements. The half-period read
path itself is timed only after the clock tree, which was not run.
