CI from a clean clone
=====================

``.ci/run`` was run in a fresh clone of commit 66be366, with an empty
HOME and only PATH, PDK_ROOT and FLOW_HOME set, as CI runs it. It installed pytest
and docutils, then ran ``make ci``.

=====================================  ======================  ========
Step                                   Result                  Time
=====================================  ======================  ========
Model unit tests and case check        45 passed, cases equal
lock, design, bench, coverage,         PASS (5 checks)         about
mutants                                                        4 min
Flow through global placement and      passed
its checks
Equivalence of the placed netlist      EQUIVALENT
Early sign-off on the placed DEF       PARTIAL, 4 passed
Whole run                              exit 0                  5 min 27 s
=====================================  ======================  ========

Clean clone with bond pads
--------------------------

The same was repeated on commit e09f754, with the bond pads in the layout.
The first attempt, on 4c46173, failed at the equivalence step, because the placed
netlist held the 81 bond pads, which have no counterpart in the RTL::

    Verdict: REJECTED (exit 3): candidate-undefined-module in/net.v:38710: instance
    IO_BOND_gen_vin_d[0].u_pad (bondpad_70x70) in module decoupage: bondpad_70x70 is defined nowhere

The netlist for the check is now written without them.

=====================================  ======================  ========
Step                                   Result                  Time
=====================================  ======================  ========
Model unit tests and case check        45 passed, cases equal
lock, design, bench, coverage,         PASS (5 checks)         about
mutants                                                        2.5 min
Flow through global placement and      passed, 81 of 81 bond
its checks                             pads, die 5,563.0 um
Equivalence of the placed netlist      EQUIVALENT
Early sign-off on the placed DEF       PARTIAL, 4 passed
Whole run                              exit 0                  3 min 9 s
=====================================  ======================  ========
