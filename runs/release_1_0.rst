Release 1.0
===========

Release 1.0 is the layout that commit 43e6107 builds. It was rebuilt from RTL in a
fresh clone of that commit, with an empty HOME and an empty build folder, by::

    make signoff SIGNOFF_FLAGS=--release THREADS=8

which ran synthesis, every layout stage, the GDS with seal ring and fill,
``signoff run signoff/decoupage.toml --release`` and then the project's own
checks. It took 1,526 s (25.4 minutes) on 8 threads. ``make handoff`` and ``make
picture`` followed in the same clone.

Verdict
-------

::

    SIGNOFF PASS decoupage: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    flow-ci: passed
    scan: PASS
    port clocks: PASS
    reset_x: PASS

The release bars were applied (``"release": true`` in the report) and no check
was left unrun. The lock check is not applicable in a clone outside the project's
workspace, since the specification's lock is not there to compare. The copy in
the project equals the lock, which the runs in the workspace and CI checked. The
record check compared the run with ``runs/signoff.csv`` of commit 43e6107 and
passed. Checks that the configuration does not use (frozen, rebuilt, levels,
faults) are not applicable.

Figures
-------

================================  =====================================
Figure                            Release 1.0
================================  =====================================
Setup slack, slow corner          +0.268 ns (panel output VOUT_D[0])
Hold slack, fast corner           +0.051 ns (SRAM input A_DIN[32])
Shift mode setup, slow corner     +1.871 ns
Status outputs, setup             +0.39 ns (IRQ +0.388)
Video in, setup and hold          +3.67 ns and +1.93 ns (least of corners)
Panel out, setup and hold         +0.27 ns and +0.54 ns (least of corners)
Latency                           212.5 ns
Row rate                          75.75 kHz
MBIST                             5,133 cycles
Static drop                       3.61 mV on VSS, 2.43 mV on VDD
Power, sustained workload         81.6 mW, 40.9 mW of it in the pads
Clock power                       13.3 mW
Clock latency, registers          1.941 ns mean at the slow corner
Registers' clock spread           0.231 ns at the slow corner (6,742)
Die                               5,563.0 x 1,273.86 um, 7,086,483 um²
Cells                             32,713 synthesized, 41,440 placed
Cell area, utilization            787,290 um², 55.2% routed
Delay cells, hold cells           670 and 1,122
Scan                              1,781, 1,781, 1,780, 1,781 flops, 22
                                  lockup latches
Coverage                          98.8% lines, 97.0% branches
Mutants                           86.7% of 30, 80.0% of 20 in control
DRC, LVS                          0 markers (extra rules not run), clean
================================  =====================================

The video and panel figures are the board-level margins that ``make
board-timing`` wrote into the integration notes from this run.

The flow's own routed report agreed with sign-off within 28 ps in every mode at
the slow and fast corners (``build/flow/reports/route_timing.tsv``, see
runs/port_load.rst).

Hand-off
--------

``make handoff`` wrote every view. The pad order matched the plan's table (81 of
81 pads) and the LEF check passed (67 pins on their bond pads, outline equal to
the die). The read-back of the timing models first failed on three of 336
figures, the status outputs' setup at the slow corner, by 0.004 to 0.007 ns over
the 0.1 ns limit. The cause lay in the read-back's board top, which counted the
board driver's own delay that sign-off does not (runs/handoff_readback.rst). At
commit d6d8713, which changes only the read-back, ``make handoff`` passed all 336
figures on the same layout in the same clone, with no layout stage rebuilt.

Not run or open
---------------

The kit's extra DRC rule decks were not run (the sign-off command leaves them out
of a release over 10,000 cells). 205 of 23,087 compare points of the RTL check
rest on random simulation. Six mutant survivors are argued and not proven, and
sign-off does not read the two proofs of ``make mutant-proofs``, so it still
counts those two as survivors. The bond pads of the inputs are in no constraint.
The timing models give the panel outputs up to 0.117 ns less setup slack than
sign-off, which the read-back allows for the shared clock path.
