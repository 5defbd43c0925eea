Decoupage-IRC integration notes
===============================

Decoupage-IRC is one die, ``decoupage``, with a ring of 81 pads around one flat
core. This guide gives what you need to place it on the flex: the outline and the
pads, the supplies, the timing at the board pins, the test access and the views
that ``make handoff`` writes. The ports and their behaviour are specified in the
interface specification, and the pad order and floorplan in the design plan.

Every figure below comes from the sign-off run named in the README, on the
committed layout, unless it is marked otherwise.

Outline and pads
----------------

=====================  ==========================================================
Item                   Value
=====================  ==========================================================
Die                    5,563.0 x 1,273.86 um, 7.09 mm², seal ring included
Flex edge              South, 62 pads in the previous part's order
Pad pitch              80 um, with a 1 um filler east of each IOVDD pad
Pad cells              IHP SG13G2 I/O cells, 80 x 180 um, 3.3 V
Bond pads              70 x 70 um with a passivation opening, outside each pad
                       cell and abutting its outer pin
Top signal layer       Metal5. TopMetal1 and TopMetal2 carry only supplies
=====================  ==========================================================

The pad table, edge by edge in the inherited order, is in the design plan under
Pads. ``make handoff`` also writes ``pads.csv``, with each pad's instance, net
and the centre of its bond pad in die coordinates.

Supplies
--------

=======  =======  ===============================  ===========================
Net      Volts    Pads                             Feeds
=======  =======  ===============================  ===========================
VDD      1.2      5, three north and one on each   Core logic, SRAMs, pad
                  short edge                       logic
VSS      0        5, beside each VDD pad           Core ground
IOVDD    3.3      4, three on the flex edge and    Pad drivers and receivers
                  one north
IOVSS    0        4, beside each IOVDD pad         Pad ground
=======  =======  ===============================  ===========================

The sign-off power run takes the sustained workload of the testbench at 118 MHz
and 80 MHz, with the board's 10 pF on every output, at the typical corner.

=============================  =============
Part                           Power (mW)
=============================  =============
Core cells and clock trees     37.4
SRAMs                          2.6
Pads, into the board's load    40.5
Total                          80.6
=============================  =============

The static drop on VDD and VSS is 3.6 mV at most (0.30%), against the limit of
36 mV (3%). It is computed with the core grid fed where it meets the pad ring:
at the three north supply pads and where the TopMetal2 straps reach the pad
ring's supply rails on the short edges. The rails inside the pad ring are not
part of that analysis, so the drop along them, from the supply pads to those
points, comes on top.

Board-level I/O timing
----------------------

The interfaces were signed off with the budgets below, at the slow, typical and
fast corners, in every mode, with 5% on-chip variation and the specification's
clock uncertainty. Each input is driven by the equivalent of an
``sg13g2_buf_4`` and each output drives 10 pF. The slack is the margin left
over the budget, the least over all pins of the group and all corners.

===================  ===========  ===============================  ===========  ===========
Group                Reference    Budget at the pins               Setup slack  Hold slack
===================  ===========  ===============================  ===========  ===========
VIN_D, VIN_DE,       VIN_CLK      Data valid 5.6 ns after the       3.86 ns      1.77 ns
VIN_HS, VIN_VS       rising edge  edge at most, held 1.5 ns after
                     at its pin   it at least
VOUT_D, VOUT_DE,     VOUT_CLK     Panel setup 5.0 ns, panel hold    0.12 ns      0.61 ns
VOUT_LS, VOUT_FS     rising edge  1.0 ns
                     at its pin
BIST_DONE,           CLK_CORE     A fifth of the period outside     0.29 ns      2.01 ns
BIST_FAIL, IRQ       at its pin   the chip (1.69 ns)
RESET_N, TEST_MODE,  CLK_CORE     Static, or synchronized on chip   2.9 ns       0.22 ns
SCAN_EN
===================  ===========  ===============================  ===========  ===========

For the video input this means that the source may launch data up to 3.86 ns
later than the 5.6 ns budget allows, and may change it up to 1.77 ns earlier than
the 1.5 ns hold budget allows, before the chip samples it wrongly. For the panel
output, the panel's 5.0 ns setup and 1.0 ns hold are met with 0.12 ns and 0.61 ns
to spare. Both include the specification's clock uncertainty.

The slacks above do not count the bond pads, which add about 0.1 pF to every port
(0.085 to 0.12 pF over the process spread). Timed with 10.1 pF at the outputs and
0.1 pF on every input, the signed-off layout keeps 0.16 ns of setup slack on the
status outputs and 0.11 ns on the panel output, and hold does not move. Most of
the status outputs' loss, 0.12 ns, comes from the CLK_CORE input, whose
``sg13g2_buf_4`` drives its pad later. The panel output loses under 2 ps, because
VOUT_CLK and its data carry the same load. You should therefore keep the board's
own load at 10 pF and the CLK_CORE driver no weaker than that buffer, with these
margins left for the bond pads. The figures come from the flow's routed report,
which agrees with sign-off within 25 ps on that layout (run port_load_margin).

RESET_N is asynchronous. It is synchronized on chip in functional mode, and its
release reaches the reset synchronizers within 8.0 ns. TEST_MODE and SCAN_EN are
tied low on the board. BIST_DONE and BIST_FAIL change once per MBIST pass, and
IRQ is a level that you can sample with any clock.

Test access
-----------

============  =========  =======  ====================================================
Mode          TEST_MODE  SCAN_EN  Tester action
============  =========  =======  ====================================================
Scan shift    1          1        CLK_CORE at up to 25 MHz, scan data in on
                                  VIN_D[3:0], out on VOUT_D[3:0], four chains of
                                  1,780 or 1,781 flops
Scan capture  1          0        One CLK_CORE pulse
MBIST         0          1        CLK_CORE at 118 MHz. BIST_DONE rises after 5,133
                                  cycles, BIST_FAIL shows a fault, VOUT_D[7:0] shows
                                  each SRAM's fail flag
============  =========  =======  ====================================================

In shift mode the scan inputs on VIN_D[3:0] are timed against CLK_CORE at its pin
with 8.0 ns of the 40 ns period outside the chip, and keep 0.12 ns of hold at the
fast corner. The scan chains, their lockup latches and their checks are described
in the DFT guide.

Hand-off views
--------------

``make handoff`` writes these into ``build/handoff`` from the routed layout.

===============================  ==================================================
File                             Content
===============================  ==================================================
``decoupage.gds``                Layout with seal ring and fill, the one signed off
``decoupage.v``                  Final netlist with the scan chains, clock trees
                                 and repair buffers
``decoupage.lef``                Abstract of the die, with the pad pins
``decoupage_CORNER.lib``         Timing model at each of the three corners, from
                                 the functional constraints
``decoupage_CORNER.spef``        Parasitics of the routed wires
``decoupage_*.sdc``              The constraints of the three modes
``pads.csv``                     Pad centres and nets
===============================  ==================================================

Each corner's timing model is written in a session of its own, because with
several corners loaded a model can take one corner's delays for another's. The
models and parasitics come from the flow's own extraction at nominal wire values,
not from sign-off's, which uses the maximum at the slow corner and the minimum at
the fast one. The models leave out the board's driver on the inputs, so that a
driver is not counted twice. The sign-off command reads the GDS, netlist and
constraints, but none of the LEF, Liberty or SPEF views, so they are not
signed off.
