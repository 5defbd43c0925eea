RTL freeze and outline
======================

The RTL is frozen at commit 710a535, the last commit that changed ``rtl/`` or
``design.json``. Later RTL changes need a reason from a report, a review or a
failing test.

The outline below comes from the floorplan stage on the frozen netlist
(``build/flow/floorplan.log``), and the areas after placement and routing from the
placement stage and from the sign-off run that the README names.

Areas
-----

==========================================  ==============
Item                                        Area (um²)
==========================================  ==============
Standard cells of the synthesized netlist   589,560
Scan flops over plain flops                 103,392
Macros, 3 x 256x16 and 5 x 512x64           834,893
Standard cells after placement              731,585
Standard cells after routing (sign-off)     789,747
==========================================  ==============

The synthesized netlist has 32,712 standard cells (the sign-off command counts
32,775 with its own rules), 81 pads with their bond pads and 8 macros. After
routing the chip has 41,739 placed cells.

Outline at 52% core utilization
-------------------------------

The core is sized for the synthesized cells, with every flop at the size of its
scan twin, and the macros, at 52%.

=================  ==============  ==============  ==============
Item               Width (um)      Height (um)     Area (mm²)
=================  ==============  ==============  ==============
Core               4,892.64        601.02          2.941
Die                5,563.0         1,273.86        7.086
=================  ==============  ==============  ==============

The die length is set by the 62 flex pads (4,960 um), the 1 um filler beside each
of the three IOVDD pads, the two 180 um corners, a 70 um bond pad outside the pad
row and 50 um from each die edge to the bond pads. The core starts 35 um inside the
pad row, on the site grid, and its
height is 159 rows of 3.78 um. The die's width follows from the core height and
the same margins.

Utilization
-----------

=====================  ==============
Stage                  Utilization
=====================  ==============
Floorplan              52.0%
Placement              53.6%
Routed (sign-off)      55.2%
=====================  ==============

The growth is the placement's repair buffers, the clock trees and the hold
buffers on the SRAM inputs.

Release 2.0
-----------

Release 2.0's RTL is frozen at commit f992d75, the last commit that changed
``rtl/`` after its first full pass of the sign-off command's checks on a routed
layout (every check but the mutant draw). Later RTL changes name their reason.
The outline is release 1.2's and no longer follows the netlist: the core box is
fixed at 4,892.64 x 601.02 um, and the die at 5,563.0 x 1,273.86 um.

=====================  ==============
Stage                  Utilization
=====================  ==============
Floorplan              50.9%
Placement and scan     52.3%
Routed (sign-off)      54.2%
=====================  ==============

The synthesized netlist has 28,761 cells (the sign-off command's count) against
release 1.0's 32,713, because the gated registers no longer need an enable
multiplexer in front of each flop.
