One-lane bench runs
===================

The chip builds ``correction_lanes`` with two lanes, and the plan accepts one lane
if the cell count must shrink. The sign-off command's bench, coverage and mutant
draw read only the two-lane build, in which the parameter switches the one-lane
recursion off, so none of them can show a fault in that code. One such fault is
the load condition of the first pixel of a pair inverted (``correction_lanes.sv``
line 589, ``else if (!(slot_valid[8] && !slot_odd[8]))``): the pair then carries
the previous pair's odd pixel in place of its even one.

``make one-lane`` and ``make one-lane-bad`` (``one_lane.mk``, described in the
verification document, section One-lane runs) run every bench run on a copy of
the RTL whose core sets the lane count to 1, and on the same copy with that fault.
``make ci`` runs both. The RTL is that of commit e830ed0, where it last changed.

Runs
----

The figures come from ``make ci`` in a fresh clone of commit d0915c2 (section CI).

=====================================  ==========================================
Run                                    Result
=====================================  ==========================================
``make one-lane``, Verilator           12 of 12 runs pass
``make one-lane``, simulator           12 of 12 runs pass
``make one-lane-bad``,                 12 of 12 runs end in BENCH FAIL; workload
``one_lane_first_half``                first at VOUT row 0 (frame 1, row 0)
=====================================  ==========================================

``scripts/one_lane_copy.py`` was seen to stop on a copy of the tree whose core sets
``.LANES (3)``, and on a copy whose line 589 no longer matches the patch, so that
neither a moved lane count nor a moved line can pass unseen.

Probe of other one-lane lines
-----------------------------

Eleven other one-line changes of the one-lane code were each applied by hand to a
one-lane copy of the RTL of commit e830ed0 and run through the twelve bench runs in
Verilator once. This probe is not part of any target.

===  ====  ==============================================================  ==========
Tag  Line  Change                                                          Runs that
                                                                           fail
===  ====  ==============================================================  ==========
A    235   ``row_end`` ends the row on ``!pixel_odd`` instead of           none
           ``pixel_odd``
B    249   the word counter steps on ``!pixel_odd``                        12
C    561   ``pixel_odd`` stuck at 0                                        12
D    562   ``slot_odd`` shifts in 0                                        12
E    566   the two estimate bytes swapped                                  10
F    574   the rail recursion starts from 0 instead of the left feed       10
G    582   the two pixels of a word swapped                                12
H    593   ``pair_valid`` without ``slot_odd[8]``                          12
I    594   the two pixels of a pair swapped                                12
J    577   the row's feed term left out of the drop step                   10
K    566   the estimate byte chosen by ``slot_odd[4]``                     10
===  ====  ==============================================================  ==========

Where ten runs fail, the two mbist runs with SRAM faults pass: they end after
their pass, and the two rows that they check before it come out the same under
these four changes. The other ten runs catch each of them.

Change A survives, and no output shows it, by reading the RTL (not proved). It
clears ``row_busy`` one cycle early, in the cycle of the even slot of the row's
last word, so ``row_busy`` differs only in the following cycle, that of the odd
slot, and both copies agree from the cycle after. ``row_busy`` is read in four
places. ``word_issue`` is 0 in that cycle either way, because ``pixel_odd`` is 1;
``issue_bank`` reaches only ``window_conflict``, which acts only through
``word_issue``; ``issue_first_row`` counts only where ``word`` is 0, and ``word``
is still 511; and ``row_idle`` stays low because ``slot_valid[1]`` holds the even
slot. The word counter and ``pixel_odd`` do not read ``row_busy``.

CI
--

``.ci/run`` in a fresh clone of commit d0915c2 with an empty HOME and only PATH,
PDK_ROOT and FLOW_HOME set passed in 135 s (``ci: 6 passed, 0 failed``). Its
excerpt for the new part::

    one-lane: all 12 runs pass with one lane in each simulator
    one-lane-bad: one_lane_first_half fails 12 of 12 runs; workload: [61.141 us] ERROR VOUT row 0 differs from required expected row 0 (frame 1, row 0 of the frame)
    one-lane-bad: every bad copy was caught in every run

The sign-off command's checks in the same run (lock, design, bench, coverage and
mutants) gave what they gave before: the mutant draw stays open at 25 of 30.
