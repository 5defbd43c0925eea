Release run with the new bench
==============================

Commit a88261d carries the stronger bench of the mutant draws and the flex switching
study, and changes no RTL, constraint, flow script or sign-off configuration of
either release. A fresh clone of it, with an empty HOME and an empty build folder,
ran::

    make signoff SIGNOFF_FLAGS=--release THREADS=8

which rebuilt release 1.0 from RTL to GDS, signed it off with the project's own
checks, applied the ECO patch to a copy of the tree, ran the ECO on the routed
release 1.0 database and signed off release 1.1 the same way. It took 2,832 s
(47 minutes) and at most 10 GB. ``make handoff`` and ``make eco-handoff`` then
wrote both releases' views in the same clone, read them back and wrote their
manifests.

Verdicts
--------

::

    SIGNOFF PASS decoupage: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    flow-ci: passed
    scan: PASS
    port clocks: PASS
    reset_x: PASS
    SIGNOFF PASS decoupage_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    scan: PASS
    port clocks: PASS
    reset_x: PASS

The ECO layout's constraint, floorplan and scan checks (``eco-flow-checks``) passed
as in release 1.1's own run. Both sign-off runs applied the release bars. The record
check compared each run with its rows of ``runs/signoff.csv`` and passed, so no row
was written again.

Function checks with the new bench
----------------------------------

::

    PASS  bench        16 of 16 items passed, 16 s
    PASS  coverage     3 of 3 items passed, 103 s
    PASS  gatesim      24 of 24 items passed, 165 s
    PASS  mutants      2 of 2 items passed, 209 s

=============================  ==============  ==============  ==============  ==============
Figure                         1.0 before      1.0 now         1.1 before      1.1 now
=============================  ==============  ==============  ==============  ==============
Mutants caught, all modules    26 of 30        26 of 30        26 of 30        26 of 30
Mutants caught, control        16 of 20        17 of 20        16 of 20        17 of 20
Lines covered                  98.81%          98.81%          98.83%          98.83%
Branches covered               97.03%          97.03%          97.06%          97.06%
Bench, sign-off's runs         5.4 s           6.9 s           4.8 s           4.7 s
Latency                        212.5 ns        212.5 ns        212.5 ns        212.5 ns
Row rate                       75.75 kHz       75.75 kHz       75.75 kHz       75.75 kHz
MBIST cycles                   5,133           5,133           5,133           5,133
=============================  ==============  ==============  ==============  ==============

The "before" figures are those of the release 1.1 run (runs/release_1_1.rst). The
bench time is sign-off's ``rtl_simulation_s``, measured on a machine shared with
other runs. The workload run is unchanged, so latency, row rate and power did not
move: power is 81.62 mW for release 1.0 and 81.67 mW for release 1.1.

Layouts
-------

The layouts are the released ones. The routed DEF and netlist of both releases
have the same SHA-256 as a clean clone of commit 48a8904 rebuilt at 8 threads.

=======  =========  ================================================================
Release  View       SHA-256, in both builds
=======  =========  ================================================================
1.0      final.def  d4c936f6193886450647f9a73a144ab502821dced81f8a64e01da3ca4948f315
1.0      final.v    69818de490ce186a5227675f4c970430bebb546df5f324bbaece8f2572c84f33
1.1      final.def  d0ddb514859c4389d104f3878efa0fe6e4e4c20351ac5ac4edb259dc1dd76a3f
1.1      final.v    9937a3f65e99790dd09cff7bc4b0b6677aeb368f6235e175d8aff885a5feffb3
=======  =========  ================================================================

Setup slack is +0.268 ns for release 1.0 and +0.264 ns for release 1.1, and hold
+0.051 ns for both, as in the release 1.1 run.

Hand-off manifests
------------------

Each hand-off now ends with ``manifest.sha256``, written by
``scripts/handoff_manifest.py``: the SHA-256 of every view and of the routed DEF and
netlist. A GDS carries the time at which it was written, so its line hashes the
stream with the times of its library and structures cleared. The manifests of this
run are committed as ``runs/manifest_1_0.sha256`` and ``runs/manifest_1_1.sha256``.
The GDS content of both releases equals that of the release 1.1 run of commit
7acdd5c (``2e5f7899dead`` for release 1.0 and ``90a9371e9d62`` for release 1.1,
times cleared). In the same clone both hand-offs passed the pad table (81 of 81),
the LEF check (67 of 67) and the read-back against sign-off (336 of 336).

CI
--

``.ci/run`` passed from a clean clone of commit a88261d with an empty HOME in 309 s,
with the same bench in both releases' function checks, and again from a clean clone
of commit 3c9e67f, after the documents were written, in 257 s.

Rebuild on a replaced machine
-----------------------------

The build machine was replaced after commit 1b94d43, and its build folder was lost.
A fresh clone of 1b94d43, with an empty HOME and an empty build folder, ran the same
``make signoff SIGNOFF_FLAGS=--release THREADS=8``, then ``make handoff`` and ``make
eco-handoff``. Commit 1b94d43 changes no RTL, bench, constraint, flow script or
sign-off configuration of either release since a88261d; it adds proofs, their
assumption checks and documents.

::

    SIGNOFF PASS decoupage: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS decoupage_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    real    43m22.736s

Every own check passed on both layouts (flow-ci, scan, port clocks, reset_x, and
eco-flow-checks for release 1.1). The routed DEF and netlist of both releases have
the sums in the table above, and both hand-off manifests equal the committed
``runs/manifest_1_0.sha256`` and ``runs/manifest_1_1.sha256`` line for line, the
GDS content, Liberty and SPEF of every corner included. Both hand-offs passed the
pad table (81 of 81), the LEF check (67 of 67) and the read-back (336 of 336).
Setup slack is +0.268 ns and +0.264 ns, hold +0.051 ns, power 81.62 mW and
81.67 mW, and the bench's latency and MBIST cycles are 212.5 ns and 5,133, as
before. ``.ci/run`` passed from a clean clone of 1b94d43 with an empty HOME in 278 s.

Not run
-------

The kit's extra DRC rule decks stay out, as in every release run. They were run
apart on the GDS of the 1b94d43 rebuild (runs/drc_extra_rules.rst). The sixteen
mutant draws are not part of ``make signoff``; they ran on commit d1aa1e7
(runs/mutant_draws.rst).
