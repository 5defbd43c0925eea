Core clock structure
====================

The core clock enters at the CLK_CORE pad in the middle of the north edge,
passes the 40 um channel between ``u_win1`` and ``u_tot0`` and feeds 7,173 sinks
in a logic band 4.6 mm long and 0.45 mm high. 4,357 registers and the eight SRAMs
hang on the pad's net directly, 76 clock gates feed 2,816 more (995 behind the
active-row gate alone), and the pixel clock multiplexer feeds 396 registers and
the VOUT_CLK pad.

Sign-off's ``clock_skew_ns`` of 1.518 ns on the bond-pad layout (commit b59980d)
is not the spread of the registers. It runs from the three status registers,
clocked 0.9 ns early on purpose, to the lockup latches, clocked 0.6 ns late.
Among the 6,742 other registers of CLK_CORE, sign-off's arrivals spread by
0.197 ns at the slow corner and 0.085 ns at the fast one. Without delay cells,
the endpoints within 0.1 ns of a hold miss at the fast corner were 543 SRAM
inputs, 124 scan inputs in shift mode, 35 register pairs and 27 panel
outputs, so the tree's skew paid for few of the hold cells.

Structures tried
----------------

Each structure was built on the same stitched placement by ``flow/cts.tcl`` and
measured at the clock tree stage, after setup and hold repair, with placement
parasitics at the slow corner. The spine variants are built by
``flow/clock_spine.tcl`` at commit 581b94e (``CLOCK_SPINE=1`` or ``2``, and
``CLOCK_SPINE_LEVELS=0`` for the trunk alone).

==============================================  =======  =======  ======  ======
Structure                                       Spread   Mean     Delay   Hold
                                                (ns)     (ns)     cells   cells
==============================================  =======  =======  ======  ======
Tree builder from the pad (b59980d)             0.171    2.075    853     1,024
Trunk to the band, spine of 16 taps, a tree     2.011    2.308    2,142   2,336
per tap and per gated net
Same spine, tree builder below it               0.306    2.632    955     1,315
Trunk to the band alone, tree builder below     0.218    2.078    880     1,038
Tree builder from the pad, SRAMs and status     0.189    2.106    650     1,030
registers clocked early (kept)
==============================================  =======  =======  ======  ======

Spread and mean are over the registers of CLK_CORE without the status
registers, the SRAMs and the lockup latches.

The spine was a binary tree of ``sg13g2_buf_16`` along the band, with every
branch of a level of the same cell and wire length, so that its 16 taps arrived
within a few picoseconds. Its sinks were hung on the tap of their column, and
the tree builder built one tree for each tap, each clock gate and the pixel
multiplexer. It balances no tree against another, so the gated branches came
0.35 to 0.9 ns after the ungated taps, and the pixel registers, behind the
multiplexer and the VOUT_CLK pad's load, 1.5 ns after them. The taps
themselves differed by 0.4 ns, because the columns hold from 40 to 590 sinks.
Balancing would have needed a delay of its own for each of 93 trees.

With the spine kept and the tree builder run from the pad, the builder balanced
the gated branches again but built its own levels below each tap, 0.56 ns of
latency more than its tree from the pad. A trunk alone, one buffer at the
channel's mouth and one in the middle of the band, gave the builder's own tree
back within 0.05 ns of spread and with as many hold cells.

Early clocks for the SRAMs
--------------------------

The SRAM inputs need 0.30 ns of hold at the fast corner (the kit's -55 C view),
while a register beside them delivers new data about 0.15 ns after its clock.
The paths into the SRAMs had 3.97 ns of setup to spare and the SRAM read paths
only 0.69 ns. The kept tree is the builder's own from the pad, with a latency of
-0.5 ns set on both clock pins of every SRAM and -1.0 ns on the status
registers before the build. The builder builds those as skew on purpose and
drops the latencies, so the pins are timed on the tree afterwards. The status
registers' early clock was earlier taken from a tree buffer found after the
build, which no longer reached them early enough once the SRAMs moved the tree.

Searching the built tree for an early tap near each SRAM, as for the status
registers, put long wires on the upper levels and delayed every register by
0.3 ns. Asking for 0.7 ns at the SRAMs cut the delay cells as far, but the
registers' mean rose to 2.29 ns and sign-off's setup slack fell to +0.039 ns.

Results
-------

Sign-off's slack and clock checks (``signoff run --only slack,clocks``) on each
routed layout:

=========================  ==========  ==========  =========  ==========  ======
Layout                     Setup (ns)  Hold (ns)   Latency    Registers'  Delay
                                                   (ns)       spread      cells
=========================  ==========  ==========  =========  ==========  ======
b59980d, stock tree        +0.124      +0.021      1.934      0.197       943
SRAMs 0.7 ns, status 0.9   +0.039      +0.078      2.149      0.237       591
SRAMs 0.5 ns, status 1.0   +0.393      +0.074      1.961      0.167       679
Release, 10.1 pF outputs   +0.268      +0.051      1.941      0.231       670
=========================  ==========  ==========  =========  ==========  ======

The spread is that of the 6,742 ordinary registers' arrivals in sign-off's
timing at the slow corner (``sink`` rows of its ``sta.tsv``); at the fast corner
it is 0.087 ns, as before. Delay cells are counted in the routed netlist. The
registers' skew target of 0.3 ns was met by the tree builder's own tree before
and after. The latency stayed within 0.03 ns, and the setup slack grew by
0.27 ns, most of it on the SRAM read paths and the panel outputs. The release
layout (run release_1_0), built with the 10.1 pF outputs, has 1,122 hold cells
(1,153 before) and a clock power of 13.3 mW in the sustained workload at the
typical corner, against 12.5 mW before. Its setup slack stayed 0.14 ns above
that of commit b59980d, and its worst setup path is now a panel output.

Not done
--------

No structure of our own beat the tree builder's on spread or latency, so the
core tree below the pad stays the builder's. Its levels were not shaped by hand,
and ``report_clock_skew`` and sign-off's ``clock_skew_ns`` keep counting the status
registers and the lockup latches.
