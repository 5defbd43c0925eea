Whole sign-off to a pass
========================

Four whole runs of ``signoff run signoff/decoupage.toml`` took the chip from one
failing check to SIGNOFF PASS. The layout is the same in all four, but for the
power grid's north pad connections and the Metal2 fill. The last run is the one
that the README quotes.

First run: Metal2 density
-------------------------

With the status registers clocked 0.8 ns early and listed as registers clocked
apart for pin timing, every check passed but ``drc``::

    FAIL  drc          3 of 4 items passed, 776 s
            fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
    Metal2     Density % = 34.33%  [Min = 35.00%,  Max = 60.00%]

The room fill outside the cells used 3.5 um squares 0.7 um apart. It now uses
4.58 um squares 0.42 um apart, the fill's minimum space, and reaches 1 um from the
cell outlines rather than 2 um, since Metal2 fill needs only 1 um from a
transistor. The fill grew from 252,142 to 326,686 um².

The same run fed the static drop analysis over every TopMetal2 strap (``VDD over
its 32 pin shapes on TopMetal2``) and read 0.4 mV. That figure showed nothing, so
the sign-off configuration now feeds the grid only where it meets the pad ring.
Reading the grid for those points showed that the ring met the pad ring's supply
rails on the short edges alone, so the three north supply pairs fed the core
through the pad ring. ``flow/pdn.tcl`` now joins each north supply pad to the ring.

Second run: a wrong via
-----------------------

The first version of the north VSS connections took the last TopMetal1 to
TopMetal2 via that was at least 8 um wide, which was 20 um tall, and placed one
strap over a VSS core strap::

    FAIL  routing      5 of 6 items passed
            fail shorts: 1 shorts: VDD to VSS on TopMetal2 at 933.240 887.400 um
    FAIL  lvs          23 of 24 items passed
    FAIL  drc          3 of 5 items passed
            fail rule/TV2.a: 8 of '5.24. TV2.a : Min. and max. TopVia2 width: 0.9 µm'
            fail rule/TV2.b: 8 of '5.24. TV2.b : Min. TopVia2 space: 1.06 µm'

The script now takes the ring's own 8 x 8 um via, avoids the straps of both nets
and keeps the new strap on a 10 nm grid.

Third run: a source point
-------------------------

Routing, LVS and DRC passed, and ``ir`` stopped on one feed point left at the old
strap position::

    ERROR ir           1 of 2 items passed
            error drop/VSS: power.sources: ['TopMetal1', 945.84, 918.0] lies on no wire of VSS

The three north VSS points were moved onto the straps that the layout has.

Fourth run: pass
----------------

::

    PASS  slack        60 of 60 items passed
    PASS  clocks       15 of 15 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          24 of 24 items passed
    PASS  drc          3 of 3 items passed, 813 s
    SIGNOFF PASS decoupage: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  ============  ============
Figure                          First run     Fourth run
==============================  ============  ============
Metal2 global density           34.33%        pass
Setup slack, worst (ns)         +0.206        +0.206
Hold slack, worst (ns)          +0.047        +0.047
Static drop, worst (mV)         0.4, ideal    3.4 (VSS)
DRC rules failing               1             0
==============================  ============  ============

The run was made with ``--record``, which wrote ``runs/signoff.csv``. The own
checks (``flow-ci``, ``scan-check``, ``port-clocks``, ``reset-x``) ran after the
third run, which had the same layout as the fourth, and passed: four chains of 1,780 and
1,781 flops with 26 lockup latches shifted and captured without a wrong bit, the
three status registers 0.847 ns before the core tree's mean against the aim of
0.8 ns, and no control output unknown after reset.

What was not run or not judged
------------------------------

* The kit's extra DRC rule decks (``decks.extra_rules = false``), as at a release
  of this size. One of them ran for over 90 minutes on this die without an end in
  an earlier run.
* The rails inside the pad ring are not part of the drop analysis, and IOVDD and
  IOVSS are not analysed, since they feed no logic cell.
* The kit's pads and SRAMs are black boxes to DRC and LVS.
* 205 of 23,087 compare points of the RTL check rest on 20,000 random cycles,
  not on a proof. The equivalence of the final and the synthesized netlist is
  proved in full.
* RESET_N's test-mode crossing is listed with a reason and not verified by the
  command.
