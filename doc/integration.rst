==================
Integration notes
==================

Hercynite-DNR sits between the stripe-fetch DMA, which abuts its west edge,
and the tone mapper across a channel to the east. The register ring enters
and leaves on the north edge, and the scan and test ports are on the south
edge. The port list and budgets are in the block specification, section
Ports, and the behaviour at the ports in the interface specification.

Clocks and resets
=================

- ``pix_clk`` runs at 1.188 GHz and ``ring_clk`` at 100 MHz, with no phase
  relation. In scan shift both run at 100 MHz.
- ``pix_rst_n`` must stay low for at least 40 ``pix_clk`` cycles and
  ``ring_rst_n`` for at least 4 ``ring_clk`` cycles. Either may be asserted
  alone at any time. A pixel reset aborts the stripe in progress, so the DMA
  must restart with a stripe that begins with ``in_sof``.
- ``in_sof`` and ``in_eof`` mark every stripe, not only the first and last
  stripe of a frame. The same holds for ``out_sof`` and ``out_eof``.

Power
=====

The block's supply pins are its M9 straps (VDD and VSS, 1.6 um wide at a
10.8 um pitch). The drop figures assume the bump map below, which the SoC's
bump plan must keep to.

=====================================  ===================================
Item                                   Assumption
=====================================  ===================================
Bump grid per rail                     50 um square
Offset between VDD and VSS grids       25 um in x and y
Bump pad                               16 um, contacting the M9 straps
                                       under it
Sensor                                 one VDD and one VSS bump within
                                       10 um of its supply pins
=====================================  ===================================

Status
======

The block is not signed off. The hand-off views (GDS, LEF, Liberty model,
netlist and SPEF) are not built yet. The constraints of both modes are in
``constraints/``, and the sensor's views in ``views/``.
