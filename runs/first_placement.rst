First placement of the RTL
==========================

This run took the RTL through synthesis, the floorplan, the scan flop swap and
timing-driven global placement, with the functional SDC, both corners and 5%
derates. The core is sized for 52% utilization from the synthesized area, and
the scan flops are counted at their own size.

Size
----

==================================  ==================
Item                                Value
==================================  ==================
Synthesis, standard cells           32,831
Without buffers and ties            31,026
Registers                           7,179
Standard cell area, synthesis       593,599 um2
Scan flops add                      104,205 um2
Macros                              834,893 um2
Core                                4,891.68 x 604.80 um
Die                                 5,423.0 x 1,141.6 um
Placed standard cells               38,493
Placed standard cell area           739,151 um2
Utilization after placement         53.2%
==================================  ==================

The core height follows from (593,599 + 104,205 + 834,893) um2 / 0.52 over a
core width of 4,891.68 um, which gives 604.80 um after rounding up to whole
rows. The plan expected about 29,000 cells from synthesis and a die about
0.95 mm wide. This RTL gives 13% more cells, and its larger area widens the
die to 1.14 mm. The logic band under the 191 um strip is about 400 um deep.

Placement adds about 5,700 cells, mostly buffers that repair puts on the
reset, the scan enable and long nets, and 585 tie cells.

Timing
------

==========  ============  ============  ==========
Mode        Setup WNS     Setup TNS     Hold WNS
==========  ============  ============  ==========
func        -0.390 ns     -0.478 ns     -0.622 ns
shift       +1.021 ns     0.000 ns      -0.622 ns
mbist       -0.390 ns     -0.478 ns     -0.622 ns
==========  ============  ============  ==========

Clocks are ideal at this stage. The two setup misses are the status outputs::

    u_core.u_mbist.bist_fail/Q   1.16   1.16 ^ (3 loads, 0.22 pF, slew 1.40)
    u_pad_bist_fail/pad          5.74   6.91 ^ (10 pF)
    output external delay       -1.70   6.52
    slack                               -0.39

A status output has 8.47 ns less uncertainty and the 1.7 ns budget, so 6.5 ns
are left for clock latency, clock to output and the pad. The pad takes 4.2 to
5.7 ns into 10 pF at the slow corner, depending on the slew at its input. A
buffer at the pad input recovers part of this, but the clock tree's latency
from the CLK_CORE pad comes on top. These three registers must sit near
their pads and may need an early clock.

The hold misses are the SRAM data and mask inputs at the fast corner, which
need the 1.05 ns of hold that the plan provides for with hold buffers after
the clock tree.

The worst 512x64 read path, into the MBIST compare register of ``u_win0``,
meets setup with 0.72 ns to spare on ideal clocks. Its macro takes 6.76 ns
from clock to A_DOUT under the 5% derate.

Repeatability
-------------

Placement with eight threads was run twice on the same scan netlist and gave
the same DEF byte for byte.

Not checked
-----------

Clock trees, hold repair, routing and scan stitching come later. The RTL was
still changing during these runs, so each synthesis counted a few hundred
cells more or less.
