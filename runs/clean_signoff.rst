Sign-off from a clean checkout
==============================

``make signoff THREADS=8`` was run in a fresh clone, with an empty HOME and only
PATH, PDK_ROOT and FLOW_HOME set, and an empty build folder inside the clone.

The first run, on commit 36e0b71, rebuilt the chip from the RTL to the sealed and
filled GDS with its bond pads in 22 minutes, and the sign-off command passed on
it. Its DEF was the same, line for line, as the one of the runs on the working
build, so the flow repeats exactly. The own scan check then stopped, because the
routed netlist holds a bond pad on every pad, for which the simulator had no
model::

    error: no module, interface, program or primitive is named bondpad_70x70
    scan: FAIL (the simulation did not run to its end)

The scan check now writes an empty model of the bond pad. The clone was brought
to commit 4c46173 and ``make signoff`` was run again. The layout was up to date,
so it ran the sign-off command and the own checks on the same layout, in
17.5 minutes::

    SIGNOFF PASS decoupage: 30 passed; not applicable: frozen, rebuilt, levels, faults
    check: 0 failures
    flow-ci: passed
    scan: chain 0  VIN_D[0] to VOUT_D[0]  1781 flops  23 lockup latches
    scan: chain 1  VIN_D[1] to VOUT_D[1]  1781 flops   7 lockup latches
    scan: chain 2  VIN_D[2] to VOUT_D[2]  1780 flops   1 lockup latches
    scan: chain 3  VIN_D[3] to VOUT_D[3]  1781 flops   1 lockup latches
    scan: crossings  32 flops behind lockup latches and 27 synchronizer first stages, 0 captured or shifted out wrong  ok
    scan: PASS
    port clocks: status         3 registers, worst -0.830 ns from the mean
    port clocks: PASS
    reset_x: PASS

The record check compared the run's main figures with ``runs/signoff.csv`` and
passed (18 of 18). The figures equal those of the ``bond_pads`` run that the
README quotes: setup slack +0.124 ns, hold slack +0.021 ns, power 80.6 mW, cell
area 789,747 um², die 7.0865 mm².
