Scan stitching
==============

The chains are stitched by ``flow/scan_stitch.tcl`` on the placed database.
Each chain takes a horizontal stripe of the logic band with a quarter of the
scan flops, from the flex edge up. Inside its stripe a chain runs as a
serpentine, in an odd number of rows west of its VOUT_D pad and an even number
east of it, so that it both starts at the west end and ends beside its output
pad. A synchronizer's first stage is always followed by its own second stage,
so that no chain ends on a first stage and a first stage feeds one flop only.

Lockup latches
--------------

The first stitch ordered every flop by place alone. Chain 0 runs along the
flex edge through the receiver and transmitter registers, which are on the
pixel tree, and changed tree at every crossing of those groups::

    0 - scan_lockup_0_1 sg13g2_dllrq_1 pixel
    ...
    0 - scan_lockup_0_51 sg13g2_dllrq_1 core

The pixel flops are now gathered into runs of at most 32 neighbouring flops,
and each run enters its stripe as one unit. A chain then changes tree twice
for each run, and a run can shift the chain lengths by 32 flops at most.

===========================  ==============  ==============
Item                         By place alone  Pixel runs
===========================  ==============  ==============
Lockup latches, chain 0      51              19
Lockup latches, all chains   not finished    23
Placed half-perimeter wire   not measured    +4.5%
===========================  ==============  ==============

The first stitch stopped at the output mux of chain 0, before the other chains
were counted. The wire figure compares the legalized half-perimeter length
before and after stitching (2,098,697 and 2,194,180 um).

Each latch is an ``sg13g2_dllrq_1`` with its reset tied high, clocked by the
clock of the flop before it, so that it holds the bit for the low half of that
clock.

Chain heads
-----------

The first sign-off timing of the routed layout found hold misses of up to
1.43 ns at the slow corner in the shift mode, on the paths from VIN_D[3:0] to
the first flop of each chain. The tester's inputs have no minimum delay
against CLK_CORE, so every path from a VIN pad needs about 1.5 ns of delay
at the slow corner. Three chains started at core flops, where the functional
mode bounds the same path as a crossing to 8.0 ns, and the hold repair could
not add the delay without breaking that bound::

    VIN_D[3] (input port clocked by VIN_CLK) to u_core.u_config.gen_buffer[6].slot_word[2]/SCD  -0.33 (VIOLATED)

Each chain now starts at the receiver capture register nearest its input pad,
which is on the pixel tree and has no such bound. After that change and the
repair of all modes together (see the clock tree record), no hold path misses
in any mode.

Result
------

=========  ======  ===================  ===============================
Chain      Flops   Input, output        Lockup latches
=========  ======  ===================  ===============================
0          1,781   VIN_D[0], VOUT_D[0]  26 latches in all four chains
1          1,781   VIN_D[1], VOUT_D[1]
2          1,780   VIN_D[2], VOUT_D[2]
3          1,781   VIN_D[3], VOUT_D[3]
=========  ======  ===================  ===============================

The lengths differ by 0.06%. The chain order is written to
``build/flow/scan_chains.txt``, one line per element with chain, position,
instance, cell and clock tree, and the stitched netlist to
``build/flow/stitch.v``. ``scripts/check_floorplan.tcl`` traces every chain
from its VIN_D pad through buffers, delay cells and lockup latches to the test
mode mux at its VOUT_D pad, and fails if the lengths differ by more than 5%.

Shift simulation
----------------

``make -f scan.mk scan-check`` shifts a walking one and random words through
every chain of the stitched netlist (``build/flow/stitch.v``) and of the
routed one (``build/flow/final.v``), captures once and shifts the result out.
Both passed on the latest RTL::

    scan: stitching clean, 0 problems
    scan: shift chain 0  walking one out after 1781 shifts, expected 1781  0 of 128 bits differ  ok
    scan: crossings  26 flops behind lockup latches and 27 synchronizer first stages, 0 captured or shifted out wrong  ok
    scan: PASS

Not checked
-----------

The simulation runs without timing, so the lockup latches' half cycle is
judged only by the timing of the shift mode, which passes at every corner.
