Design for test
===============

This page describes the four scan chains of Decoupage-IRC, how its clock gates
take part in scan, the lockup latches between its two clock trees, and the two
checks that you run on the stitched and the routed layout. The test modes
themselves are defined in "Decoupage-IRC interface", section Scan, and the
clocking in "Decoupage-IRC design plan", section Modes.

Scan chains
-----------

The layout flow swaps every flop for its scan twin after the floorplan and
stitches the chains by location after the first global placement. Each chain
starts at a video receiver register beside its input pad, runs the length of the
core in a serpentine and ends on a core register. In test mode the output mux of
VOUT_D[i] selects the chain end. The flow writes the order to
``build/flow/scan_chains.txt``, one line for each flop and latch.

=====  ========  =========
Chain  Scan in   Scan out
=====  ========  =========
0      VIN_D[0]  VOUT_D[0]
1      VIN_D[1]  VOUT_D[1]
2      VIN_D[2]  VOUT_D[2]
3      VIN_D[3]  VOUT_D[3]
=====  ========  =========

The chains hold every flop of the design, those behind clock gates included.
Each chain takes a stripe of equal flop count, and the pixel tree's flops join in
runs of at most 32, so the chains come out within 2% of each other. The
floorplan check of the stitched layout fails when the longest chain is more than
5% longer than the shortest, or when a scan flop is on no chain. The length and
lockup latches of each chain depend on the layout. The chain file gives each
chain's first and last register, and the scan check prints the lengths for the
netlist that it reads::

    scan: chain 0  VIN_D[0] to VOUT_D[0]  NNNN flops  NN lockup latches
    scan: longest NNNN, shortest NNNN, spread N.NN% of the shortest

A full load or unload takes as many shifts as the longest chain has flops, at
40 ns a shift at 25 MHz. Release 1.0's chains held 1,780 or 1,781 of its 7,123
flops. Release 2.2's figures come from the scan check of its sign-off run and are
given in the README's table.

Clock gates in scan
~~~~~~~~~~~~~~~~~~~

Release 2.2 has 133 clock gates, each the kit's integrated gate
``sg13g2_slgcp_1`` inside ``clock_gate``. The test enable of every gate is the
internal scan enable, which is high when SCAN_EN and TEST_MODE both are, so the
gates behave as below.

=======  ===========  ====================================================
Mode     Test enable  Clock gates
=======  ===========  ====================================================
func     0            Open only on their functional enables
mbist    0            Open only on their functional enables
shift    1            Every gate open, so every register shifts
capture  0            Open only on their functional enables
=======  ===========  ====================================================

In shift every register sees every CLK_CORE edge, and the chains shift through
gated and free registers alike. In the capture cycle each gate takes the enable
that the logic computes from the state just shifted in, as it would in
functional mode, so a register behind a closed gate keeps its scan bit and the
others capture their D input. The gate's latch takes the test enable while the
clock is low, so SCAN_EN must settle before the capture edge, as for any scan
flop. The shift mode's constraints leave SCAN_EN free, so sign-off times that
path too.

For stitching, a gated flop belongs to the tree that drives its gate's clock
input, so the gated and free registers of each clock tree count as one tree, and
no lockup latch is put between them. The tree builder balances the branches
below the gates with the free registers within its skew bound of 0.15 ns, and
hold between chain neighbours on different branches is timed in shift mode and
repaired with the rest.

Lockup latches
~~~~~~~~~~~~~~

In test mode both trees run from CLK_CORE, but the pixel tree passes the test
clock mux and reaches its registers at another time. Wherever a chain passes from
one tree to the other, the flow puts an ``sg13g2_dllrq_1`` named
``scan_lockup_<chain>_<n>`` between the two flops. The latch is open while the
launching flop's clock is low, so it holds each bit for the half cycle after the
launching edge. Its reset is tied high. A lockup latch takes no shift, and the
chain file lists it with position ``-``.

The latch takes its clock from the launching flop's clock net. Behind a clock
gate that is the gate's output, which runs in shift because the gate is open.
The gating report therefore accepts lockup latches on a gated clock.

Synchronizers
~~~~~~~~~~~~~

Each two-flop synchronizer stays whole in its chain, its first stage shifting
straight into its second stage. No chain ends on a first stage. If one did, the
first stage would drive the scan output as well as its second stage, and the
crossing check of sign-off would fail.

Running the checks
------------------

Both checks are make targets in ``scan.mk``, which the top Makefile includes. They
copy or read their inputs once, so you can run them while the flow rewrites
``build/flow/``. ``make signoff`` runs both as own checks on the routed layout,
the scan check with ``SCAN_NETLIST=build/flow/final.v``.

==================  ==============================================================
Command             Checks
==================  ==============================================================
make scan-check     The stitched netlist ``build/flow/stitch.v`` against
                    ``build/flow/scan_chains.txt``: stitching, shift, capture
make port-clocks    The clock arrival at the port registers of the routed DEF
                    ``build/flow/final.def``, or before routing of a DEF that it
                    writes from ``build/flow/cts.odb``
==================  ==============================================================

You can point either at other files. To check the routed netlist, whose chain order
matches the chain file of the same flow run, give ``SCAN_NETLIST=build/flow/final.v``.
Where no chain file matches the netlist, ``SCAN_OPTIONS=--trace`` takes the order
from the netlist itself, from each output pad back to its input pad.

=====================  =====================================  ==========================
Variable               Meaning                                Default
=====================  =====================================  ==========================
SCAN_NETLIST           Netlist to simulate                    ``build/flow/stitch.v``
SCAN_CHAINS            Chain order file                       ``build/flow/scan_chains.txt``
SCAN_SEED              Seed of the random patterns            1
SCAN_WORK              Work folder                            ``build/dft/scan``
SCAN_OPTIONS           ``--trace``, ``--no-sram-fill``,       empty
                       ``--clock-to-q NS``
PORT_CLOCKS_DEF        Layout to time                         ``build/flow/final.def``,
                                                              else ``build/dft/cts.def``
PORT_CLOCKS_WORK       Work folder and log                    ``build/dft/port_clocks``
PORT_CLOCKS_BOUND_NS   A bound of your own, in ns             sign-off's bound
PORT_CLOCKS_DOCTOR     A port and a factor, such as           empty
                       ``"VIN_D[5] 10"``
STATUS_CLOCK_EARLY     Aim of the status registers, in ns     1.0
=====================  =====================================  ==========================

Scan shift and capture check
----------------------------

``scripts/check_scan.py`` first reads the netlist and the chain file and checks the
stitching without simulating.

* Every scan flop of the netlist is on a chain.
* Each flop's scan input comes from the entry before it in the chain file, or from
  the VIN_D pad for the first, through buffers only. An odd number of inverters on
  a link is reported as an inverted link.
* Each flop is on the clock tree that the chain file gives, traced back to the
  CLK_CORE pad or to the test clock mux.
* Two neighbouring flops on different trees have a lockup latch between them, and
  each latch is gated by its launching flop's tree and has its reset tied high.
* The output mux of VOUT_D[i] is selected by TEST_MODE and takes the last flop.
* No chain ends on a synchronizer first stage, and no first stage shifts into
  anything but its second stage. A first stage is any flop whose D input comes
  straight from a flop of the other tree.

It then writes a bench that drives the chip's ports and simulates the netlist with
the kit's cell models, the pad models with the direction of each signal pad, and the
kit's SRAM models in their functional form, with timing checks and paths off. The
bench holds TEST_MODE and RESET_N high and clocks CLK_CORE at 25 MHz.

1. It shifts as many bits as the longest chain has flops, plus 128, into all four
   chains at once with SCAN_EN high. Each chain gets 16 zeros, a walking one, 16
   zeros and a random word. VOUT_D[3:0] is sampled before each rising edge.
2. It drops SCAN_EN for one cycle. Just before and just after that capture edge it
   records the D input, the output and the clock pin of every scan flop.
3. It raises SCAN_EN again and shifts out as many bits again, with a second random
   word coming in.

The script then judges the run.

===========  ==================================================================
Step         Passes when
===========  ==================================================================
shift        The walking one comes out after exactly the chain's length in
             shifts, and every bit after it matches the bit shifted in that
             many shifts earlier
load         Before the capture, each flop holds the bit that its position in
             the chain file gives
capture      Each flop whose clock pulsed took its D input, each flop whose
             clock gate stayed closed on its functional enable kept its value,
             and no flop is unknown
unload       The bits shifted out after the capture are the captured values,
             flop by flop in chain order, followed by the second word
crossings    The same holds for the flops behind lockup latches and for the
             synchronizer first stages, which it reports on their own line
===========  ==================================================================

It prints how many flops were clocked in the capture and how many their clock
gates held. The last line is ``scan: PASS`` or ``scan: FAIL``, and the exit code
follows it.

Three settings of the bench are unusual.

* The cell models switch in zero time. The check gives flops and latches a
  clock-to-output delay of 0.1 ns in a copy of the models under its work folder,
  so that a flop behind a longer clock tree cannot see its neighbour's new value
  in the same time step. On release 1.0's netlist a run with ``--clock-to-q 0``
  passed too.
* The SRAM models start with unknown contents and read registers, and the first
  shifts clock them with unknown controls and data. The bench fills them with a
  random pattern at time zero and again once the chains hold known bits, as a
  tester would write them before a capture that reads them. With
  ``--no-sram-fill`` the MBIST port registers that take the SRAM read data
  capture X and the check fails (368 of them on release 1.0's netlist), and no
  other flop does.
* The simulation has no cell delays, so it checks the logic of the capture and
  the chains around it. Hold between the two trees in the capture cycle is timed
  by sign-off's slack check in shift mode, whose constraints leave SCAN_EN free.

Seen failing
~~~~~~~~~~~~

These bad inputs were run on release 1.0's layout, and each is kept in
``build/dft/bad/``.

=====================================  ================================================
Bad input                              What the check reported
=====================================  ================================================
Netlist with the scan inputs of        Two stitching errors. Chain 1 shifted out its
chain 1 positions 100 and 105          walking one after 1,776 shifts, 56 of 128
swapped                                bits differed, five flops cut off in a loop
                                       stayed unknown, and 848 flops held the wrong
                                       bit before the capture
Chain file with chain 2 positions      Three stitching errors. The shift passed, and
200 and 201 exchanged                  load and unload each showed the two flops
                                       holding each other's bit
Netlist with ``scan_lockup_1_19``      One stitching error, the flop taking its scan
bypassed                               input past the latch. The simulation passed,
                                       since without cell delays a missing latch
                                       changes nothing
Routed netlist of an earlier run       309 stitching errors, and 220 to 466 flops a
against a later run's chain file       chain in the wrong place, while the shift
                                       itself passed
=====================================  ================================================

Port register clock check
-------------------------

``scripts/check_port_clocks.tcl`` runs in OpenROAD. It reads the platform's LEF
views, the slow-corner Liberty (cells, pads and SRAMs), the DEF and the functional
constraints, and propagates the clocks. On a routed DEF it extracts the wires with
the flow's rules. Before that it renames any instance that shares its name with a
net, because the timer otherwise drops that net's parasitics when it reads them
back. On an unrouted DEF it takes the platform's placement estimates. These read
the trees of the clock tree DEF about 0.45 ns later than extraction reads the
routed ones, so judge the port registers on the routed DEF.

It finds the registers on port paths through the timer, so that the functional case
analysis leaves out the chain ends behind the test mode muxes. These are the
capture registers of VIN_D, VIN_DE and VIN_VS, the output registers of VOUT_D,
VOUT_DE, VOUT_LS and VOUT_FS, and the BIST_DONE, BIST_FAIL and IRQ registers. A path
into a chain head's scan input is not a port path. Each arrival is taken midway
between the early and the late one. Each register is compared with the mean
arrival over all registers of its clock, macros left out, and fails if it lies
further from it than the larger of 3% of the period and 0.5 ns. This is the rule
of sign-off for a design with macros. Without macros it would be 2% and 0.3 ns.
The check writes every register to ``port_clocks.rpt`` in its work folder and ends
on ``port clocks: PASS`` or ``port clocks: FAIL``.

The three status registers (BIST_DONE, BIST_FAIL and IRQ) are clocked early on
purpose, so that their pads meet the output budget, and sign-off lists them as
registers clocked apart for pin timing. The check judges them against the
clock tree script's aim rather than the mean, within the same bound. It takes
the aim from ``STATUS_CLOCK_EARLY``, which is 1.0 ns unless you set it. Since
release 2.0 the tree script aims 1.5 ns early, because the gated tree is longer,
so run the check on release 2.2's layout with ``STATUS_CLOCK_EARLY=1.5``.

Results on an early layout
--------------------------

The figures below were recorded when the check was added, before release 1.0,
on a layout whose status registers were still judged against the mean like the
other port registers. They show what the check reports. Release 2.2's result is
that of the own check of its sign-off run.

=================  =========  ==========  ============  ======
Group              Registers  Clock       Worst from    Result
                                          mean (ns)
=================  =========  ==========  ============  ======
Video input        26         VIN_CLK     -0.029        pass
Panel output       36         VIN_CLK     +0.080        pass
Status             3          CLK_CORE    -0.455        pass
=================  =========  ==========  ============  ======

The CLK_CORE tree reaches its 6,745 registers at 1.816 ns on average, from 1.361 to
1.910 ns. The pixel tree reaches its 378 registers at 1.439 ns. The three status
registers are clocked early on purpose, so that their pads meet the output budget.
They sit 45 ps inside the 0.5 ns bound. Against 3% of the CLK_CORE period alone
(0.254 ns) they would fail.

==========================================  =========================================
Bad input                                   What the check reported
==========================================  =========================================
``PORT_CLOCKS_BOUND_NS=0.254``              The three status registers at -0.455 ns,
                                            FAIL
``PORT_CLOCKS_DOCTOR="VIN_D[5] 10"``,       The seven capture registers behind that
its clock leaf buffer ten times slower      leaf buffer at +1.25 ns, FAIL. Four times
                                            slower gave +0.416 ns, which passed
Routed DEF of an earlier run                The three status registers at -0.569 ns,
                                            FAIL
DEF of that layout's clock tree stage       The three status registers at -0.646 ns
                                            on placement estimates, FAIL
==========================================  =========================================

Run times
---------

On two threads and the early layout above, ``make scan-check`` took 7 s on the
stitched netlist and 11 s on the routed one, of which the simulation took 4 s and
7 s. ``make port-clocks`` took about a minute on a routed DEF, most of it in
extraction, and 17 s on the clock tree DEF.
