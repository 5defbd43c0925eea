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
