Release 1.1
===========

Release 1.1 is the layout that commit 7acdd5c builds: release 1.0 with the black
level hold, made as an ECO on the routed release 1.0 layout
(runs/eco_black_hold.rst). Both releases were built and signed off in a fresh
clone of that commit, with an empty HOME and an empty build folder, by::

    make signoff SIGNOFF_FLAGS=--release THREADS=8

which built release 1.0 from RTL to GDS, ran ``signoff run
signoff/decoupage.toml --release`` and the project's own checks on it, then laid
the patched copy, synthesized its reference netlist, ran ``flow/eco.tcl`` on the
routed release 1.0 database, wrote the ECO's report, final views and GDS, and ran
``signoff run signoff/decoupage_eco.toml --release`` in the patched copy and the
own checks on the ECO layout. It took 2,898 s (48.3 minutes) on 8 threads.

A first release run, at commit b7cc6aa, signed off release 1.0 and passed every
own check on both layouts, but release 1.1 failed sign-off's clock check: the
lanes' copy of the hold sat 1,980 um from its clock leaf's buffer, and its clock
pin saw a 300 ps slew against 150 ps. Commit 7acdd5c places each new register at
its leaf's buffer, and this run is the release.

Verdicts
--------

::

    SIGNOFF PASS decoupage: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    flow-ci: passed
    scan: PASS
    port clocks: PASS
    reset_x: PASS
    SIGNOFF PASS decoupage_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    eco-flow-checks: the constraint checks of all three modes and every floorplan and scan target passed
    scan: PASS
    port clocks: PASS
    reset_x: PASS

The own checks on the ECO layout are the constraint checks of each mode and the
floorplan and scan checks on the ECO's routed database, the scan shift and
capture simulation of the ECO's final netlist with its chain listing, and the
clocks at the port registers of its final DEF. The four-state reset simulation
runs on the RTL and the synthesized netlist, for release 1.0 as for release 1.1:
the patched RTL and its reference netlist. It does not read a routed netlist,
whose bond pads have no simulation model. The constraint check reports slack from
placement estimates, which on a routed database says nothing, and checks only
that every endpoint is timed and every constraint matches.

Both runs applied the release bars (``"release": true`` in each report) and left
no check unrun. The lock check is not applicable in a clone outside the
project's workspace; the copy in the project equals the lock, which the
workspace's runs and CI checked. The record check compared each run with its own
rows of ``runs/signoff.csv`` and passed; release 1.1's rows were written with
``--record`` on the ECO layout of commit 358a93b, three delay cells and two
leaves ago, and its figures lie within the 2% band. Release 1.0's frozen check is
not applicable, since it has no start; release 1.1's compares with release 1.0's
routed database.

Release 1.1 figures
-------------------

================================  =====================  =====================
Figure                            Release 1.0            Release 1.1
================================  =====================  =====================
Setup slack, slow corner          +0.268 ns (VOUT_D[0])  +0.264 ns (VOUT_D[0])
Hold slack, fast corner           +0.051 ns              +0.051 ns
Register-to-register setup, slow  +0.502 ns              +0.505 ns
Latency, row rate, MBIST          212.5 ns, 75.75 kHz,   the same
                                  5,133 cycles
Static drop                       3.61 mV VSS,           3.62 mV VSS,
                                  2.43 mV VDD            2.43 mV VDD
Power, sustained workload         81.62 mW               81.67 mW
Clock latency, registers' mean    1.941 ns               1.944 ns
Sign-off clock_skew_ns            1.558 ns               1.561 ns
Cells, synthesized                32,713                 32,939
Cells, placed                     41,440                 41,668
Cell area                         787,290 um²            789,928 um²
Wire length                       2,473,710 um           2,506,337 um
Scan chains                       1,781, 1,781, 1,780,   1,781, 1,783, 1,781,
                                  1,781                  1,781
Coverage, lines and branches      98.8%, 97.0%           98.8%, 97.1%
Mutants, all and control          86.7%, 80.0%           86.7%, 80.0%
DRC, LVS                          0 markers, clean       0 markers, clean
================================  =====================  =====================

The panel outputs' setup slack fell by 4 ps. Their paths hold no new cell, and
the cause, the added load on two clock leaves or the router's moves of
neighbouring wires, was not traced. Every other slack is within 4 ps of release
1.0's. None of the drawn mutants fell in the new logic, and the four survivors of
each draw are release 1.0's, at lines that the patch moved.

ECO figures from the frozen check: 228 cells added (goal at most 456), none
removed, moved or resized (goals 0), and 592 nets rerouted (goal at most 1,000):
the 500 nets whose pins the ECO changed and 92 neighbours that the router moved.
Ports, pins, pin order, outline, placement and the clock tree are unchanged but
for the three new registers, which the frozen table lists.

Timing of release 1.0 and release 1.1 by mode and corner, from the two sign-off
reports (``scripts/eco_figures.py``)::

    check         mode  corner              1.0 ns    1.1 ns
    setup         func  fast_1p32V_m40C      3.624     3.620
    setup         func  slow_1p08V_125C      0.502     0.505
    setup         mbist fast_1p32V_m40C      3.624     3.620
    setup         mbist slow_1p08V_125C      0.502     0.505
    setup         shift fast_1p32V_m40C      7.879     7.879
    setup         shift slow_1p08V_125C      7.703     7.703
    hold          func  fast_1p32V_m40C      0.051     0.051
    hold          func  slow_1p08V_125C      0.143     0.143
    hold          mbist fast_1p32V_m40C      0.051     0.051
    hold          mbist slow_1p08V_125C      0.143     0.143
    hold          shift fast_1p32V_m40C      0.051     0.051
    hold          shift slow_1p08V_125C      0.142     0.142
    output_setup  func  fast_1p32V_m40C      3.910     3.909
    output_setup  func  slow_1p08V_125C      0.268     0.264
    output_setup  mbist fast_1p32V_m40C      3.910     3.909
    output_setup  mbist slow_1p08V_125C      0.268     0.264
    output_setup  shift fast_1p32V_m40C     25.411    25.411
    output_setup  shift slow_1p08V_125C     18.010    18.006
    output_hold   func  fast_1p32V_m40C      0.540     0.541
    output_hold   func  slow_1p08V_125C      3.427     3.430
    output_hold   mbist fast_1p32V_m40C      0.540     0.541
    output_hold   mbist slow_1p08V_125C      3.427     3.430
    output_hold   shift fast_1p32V_m40C      1.966     1.966
    output_hold   shift slow_1p08V_125C      5.227     5.228

Hand-off
--------

``make eco-handoff`` in the same clone, right after the release run, wrote release
1.1's GDS, LEF, netlist, constraints, pad table, and Liberty and parasitics for
each corner into ``build/handoff_1_1``, and passed its checks: the pad table 81
of 81 in the plan's order, the LEF 67 of 67 pins on the bond pads with the die's
outline, and the read-back 336 of 336 figures against the release 1.1 sign-off
run. As for release 1.0, the panel outputs' setup reads up to 0.117 ns lower from
the models at the slow corner, because a model can't credit the clock path that
VOUT_CLK shares with its data, and the read-back allows for it. Without a
forwarded clock the models agree with sign-off within 0.011 ns.
