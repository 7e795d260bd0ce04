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

Hand-off views
==============

``make gds`` streams the layout to ``build/dnr/final.gds``. ``make views``
writes the other views from the final database (``build/dnr/final.odb``)
into ``build/dnr/views/``. ``DNR_VIEWS_DB`` and ``DNR_VIEWS_DIR`` point it at
another database and folder.

=================  ==========================================================
File               Contents
=================  ==========================================================
dnr.lef            Abstract (``write_abstract_lef``): every signal pin, VDD
                   and VSS on M9, and an obstruction over the whole block on
                   every layer that carries a shape
dnr.v              Netlist without fill and tap cells, with the SRAMs and
                   the sensor
dnr.spef           Parasitics extracted with the kit's rules
                   (``rcx_patterns.rules``)
dnr_slow.lib       Timing model of functional mode at SS
dnr_typical.lib    Timing model of functional mode at TT
dnr_fast.lib       Timing model of functional mode at FF
dnr_func.sdc       Constraints of functional mode
dnr_shift.sdc      Constraints of scan shift
=================  ==========================================================

The obstructions cover M1 to M9, so no wire of the chip crosses the block.
The one on M9 overlaps the supply pins, which are reached from above.

The timing models are written by OpenSTA (``write_timing_model``) from the
netlist with the extracted parasitics and the functional constraints, with
the clock tree built. Their arcs count from the clock ports, so they include
the block's own clock tree. ``scan_en`` and ``test_mode`` are held low in
functional mode and have no arcs, and VDD and VSS appear as input pins
without arcs. Each corner is written in a session of its own with only that
corner's Liberty loaded. With several corners loaded, the fast model gets
the clock-to-output arcs of the slow corner, which would hide hold misses at
the top. The kit gives the SRAMs only a typical view, which all three models
use, so their SRAM paths at SS and FF are estimates.

The constraints drive every input with ``BUFx4_ASAP7_75t_L``.
``write_timing_model`` would count that driver into every arc from the clock
ports, so the models are written from a copy of the functional constraints
without it. Chip integration puts its own drivers on the ports.

The project's constraints source a file of the sign-off tool, which sets
the port budgets against the registers' mean clock arrival. The hand-off
constraints are written back by OpenSTA after reading them with the tree
built, so they are plain SDC. Port delays refer to the clock pin of the
register nearest that mean (``-reference_pin``). Times are in ps and
capacitances in fF, as in the kit's Liberty, since the file has no
``set_units``.

Status
======

The block is not signed off. The hand-off views have not yet been written
from a routed database. The constraints of both modes are in
``constraints/``, and the sensor's views in ``views/``.
