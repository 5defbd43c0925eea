Simultaneous switching on the flex edge
=======================================

The 27 panel data outputs (VOUT_D, VOUT_DE, VOUT_LS and VOUT_FS) can all change
on one VOUT_CLK edge, and their current reaches the board only through the three
IOVDD and IOVSS pairs of the flex edge. Run flex_switching_1 simulated that case
with ngspice 45 by ``make -f flex_switching.mk flex-switching`` on commit 3a5b432,
with the target's files not yet committed. Its 34 runs took 7 min 37 s on four
single-threaded ngspice processes. Run flex_switching_2 repeated it on commit
7431c63, with every file of the target committed, and wrote the same results and
summary, its header line aside.

What was simulated
------------------

Each deck holds the whole south pad row of the hand-off pad table, 62 pad cells
from x = 300 to 5,263 um and the three 1 um fillers, as the kit's transistor
netlists: 28 ``sg13g2_IOPadIn``, 28 ``sg13g2_IOPadOut16mA``, and three
``sg13g2_IOPadIOVdd`` (with their RC clamps) and ``sg13g2_IOPadIOVss``. The IO
rails are a resistive ladder with one node for each cell and filler. The rail
widths are the pin shapes of the kit's IO LEF that run the whole cell width,
which match the cells' GDS. The sheet resistances come from the kit's technology
LEF.

=====  =============================================  ===============  ==============
Rail   Layers and widths (um)                         Ohm per square   mOhm per 80 um
=====  =============================================  ===============  ==============
IOVDD  Metal3 to TopMetal1: 25.5 + 25.5,              0.103, 0.021,    11.40
       TopMetal2: 22.5 + 22.5                         0.0145
IOVSS  Metal3 to TopMetal1: 25.5 + 25.5 + 8,          same             10.03
       TopMetal2: 22.5 + 22.5 + 5
=====  =============================================  ===============  ==============

The pad metal of the IOVDD cell cuts the wide TopMetal2 bands of IOVSS, so IOVSS
is 16.4 mOhm across that cell. Every supply lead of the flex and every signal lead
is an inductance in series with a resistance. Each output drives 10 pF on the
board through its lead, with its bond pad on the pad. The quiet inputs are held
by board drivers through their leads, alternately low and high from VIN_VS (low)
and VIN_HS (high) westwards. The data outputs all change at once, at the latest
time after VOUT_CLK at the slow corner (6.86 ns) and at the earliest at the fast
one (1.59 ns). VOUT_CLK runs at 80 MHz at its own time, so at the slow corner its
falling edge comes 0.61 ns before the data edge. Each case was run again with
only VOUT_D[13] changing, the output farthest from a supply pad, and the delay
change is taken against that run. The other outputs are held at their level in
that run.

The files read, all where they lie in the kit, are ``cornerMOSlv.lib`` and
``cornerMOShv.lib`` (sections ``mos_ss`` and ``mos_ff``), ``cornerRES.lib``
(``res_wcs`` and ``res_bcs``) and ``diodes.lib`` in ``libs.tech/ngspice/models``,
the PSP and R3 models that the kit's ``.spiceinit`` loads, ``sg13g2_io.spi``,
``sg13g2_io.lef``, ``sg13g2_tech.lef`` and the IO Liberty files of both corners.

The first decks stopped at the first output edge with ``Timestep too small``,
and a deck of one output pad showed where::

    doAnalyses: TRAN:  Timestep too small; time = 4.07438e-09, timestep = 6.25e-24:
    trouble with node "d.xo.xnclamp.xdgate.d1#internal"

A single ``dantenna`` diode reproduces it. The ``darea`` model combines a 0.7 us
transit time with a soft breakdown (``nbv`` = 48.9), and ngspice fails near zero
bias. The decks therefore read a copy of ``diodes.lib`` in the build folder
whose ``darea`` model has no ``bv``. Its 11.6 V breakdown is never reached on a
3.6 V ring. The kit's netlists also leave the substrate node ``sub!`` of their
poly resistors floating, so the decks tie it to ground.

Assumptions
-----------

=======================  ==================  ================================================
Item                     Value               Reason
=======================  ==================  ================================================
Flex lead inductance     0.5, 1, 2 and 3 nH  No figure for the flex exists. From a short lead
                                             over a ground plane to a capacitor beside the die,
                                             to a lead of a few mm with no close return
Flex lead resistance     0.2 ohm             40 x 12 um of copper over 5 mm, and the bond
Board supplies           Ideal               Decoupled where the flex ends
Bond pad                 0.101 pF            Metal2 area and edge capacitance of the
                                             technology LEF over 70 x 70 um. The kit's
                                             ``bondpad`` model is an empty placeholder
Quiet input driver       50 ohm              Weaker than a usual 3.3 V output, so diode
                                             current moves the pad more
Core supplies            Ideal               Fed by their own pads, off the flex edge
Output pad c2p edge      0.1 ns              A core buffer on the pad's input pin
=======================  ==================  ================================================

The trip point of ``sg13g2_IOPadIn``, from a DC sweep of the kit's netlist, is
0.561 V at the slow corner and 0.614 V at the fast one. The kit's Liberty gives
only the pad levels (``vil`` 0, ``vih`` 3.3 V), and its input note says only that
the threshold is not centred at half of IOVDD. The receiver runs from the core
supply.

Results
-------

Bounce in V, at VIN_VS (the quiet input next to the outputs), at the middle of the
edge (between the middle IOVDD and IOVSS pads) and at the worst cell, which lies
under VOUT_D[16] to VOUT_D[19]. Rising outputs pull IOVDD down and falling
outputs lift IOVSS.

==========  ========  =============  =============  =============  ==========  ============
Corner      L (nH)    VIN_VS         Middle         Worst          Overshoot   Lead current
and edge              droop or rise  droop or rise  droop or rise  or dip (V)  peak (A)
==========  ========  =============  =============  =============  ==========  ============
Slow rise   0.5       0.050          0.051          0.060          0.006       0.100
            1         0.090          0.091          0.099          0.020       0.093
            2         0.161          0.162          0.170          0.049       0.087
            3         0.223          0.224          0.232          0.077       0.083
Slow fall   0.5       0.080          0.081          0.088          0.008       0.102
            1         0.161          0.162          0.168          0.024       0.095
            2         0.326          0.327          0.334          0.056       0.090
            3         0.464          0.465          0.472          0.088       0.088
Fast rise   0.5       0.211          0.213          0.235          0.057       0.241
            1         0.360          0.363          0.385          0.136       0.223
            2         0.589          0.591          0.604          0.284       0.207
            3         0.812          0.813          0.826          0.415       0.198
Fast fall   0.5       0.535          0.536          0.552          0.073       0.235
            1         0.894          0.895          0.912          0.164       0.226
            2         1.297          1.299          1.314          0.333       0.220
            3         1.522          1.524          1.537          0.486       0.213
==========  ========  =============  =============  =============  ==========  ============

The overshoot column gives IOVDD above its level for rising outputs and IOVSS
below ground for falling ones. The rails settle within a tenth of their peak
2.5 to 7.5 ns after the data edge.

Timing in ns. The delay change is that of the latest output at the slow corner
and of the earliest at the fast one. Setup is checked at the slow corner against
0.26 ns and hold at the fast corner against 0.54 ns. A VOUT_CLK edge that moves
the helpful way is not credited. The VOUT_CLK noise is its largest difference at
the board from the run with one output changing.

==========  ========  ======  ============  ==============  ===========  ===========
Corner      L (nH)    Alone   Delay change  VOUT_CLK edge   Margin left  VOUT_CLK
and edge                                                                 noise (V)
==========  ========  ======  ============  ==============  ===========  ===========
Slow rise   0.5       3.964   +0.053        -0.005          0.201        0.028
            1         3.963   +0.075        -0.006          0.179        0.042
            2         3.963   +0.116        -0.005          0.140        0.070
            3         3.964   +0.155        -0.004          0.101        0.097
Slow fall   0.5       3.723   +0.039        +0.001          0.221        0.040
            1         3.725   +0.047        +0.009          0.213        0.056
            2         3.730   +0.066        +0.025          0.194        0.094
            3         3.735   +0.089        +0.045          0.171        0.133
Fast rise   0.5       1.723   +0.057        +0.001          0.596        0.124
            1         1.723   +0.093        +0.001          0.632        0.204
            2         1.725   +0.166        +0.002          0.704        0.345
            3         1.725   +0.238        +0.002          0.776        0.463
Fast fall   0.5       1.381   +0.027        +0.000          0.567        0.029
            1         1.384   +0.049        +0.000          0.588        0.048
            2         1.390   +0.101        +0.001          0.640        0.076
            3         1.398   +0.159        +0.001          0.698        0.094
==========  ========  ======  ============  ==============  ===========  ===========

Every margin stays positive up to 3 nH. VOUT_CLK crosses half of IOVDD as often
as in the run with one output changing, in every case. No quiet input glitched.
The largest pad excursion was 0.113 V (VIN_VS, held low, fast fall at 3 nH) and
the largest p2c excursion 1 mV. If the core ground followed IOVSS, its deepest
dip of 0.486 V would still stay under the 0.614 V trip point. The quiet delay of
3.96 ns at the slow corner is about 8% under the kit's Liberty table at 10 pF.
The netlists carry no layout parasitics, which may explain it, and only the
changes are used.
With VOUT_D[0] or VOUT_FS as the lone output (slow rise, 3 nH), the lone delay
moved by under 0.2 ps.

Failure checks
--------------

The script was made to fail on bad input, each time with a nonzero exit:

* A misnamed model folder (``FLEX_SWITCHING_MODELS=.../libs.tech/ngspice/model``)
  stops before any deck: ``FAIL missing kit file .../ngspice/model/cornerMOSlv.lib, ...``.
* A folder of links to the kit's models, with an empty ``cornerMOShv.lib``,
  makes every run fail: ``FAIL 34 of 34 runs failed, logs in /tmp/fs_bad: ... ngspice exited with 1``.
* A copy of the run's folder read with ``--no-run`` after one edit each:
  a measure value changed to ``3.9x4e-09`` gives ``unparsed number '3.9x4e-09'``,
  a waveform row cut short gives ``fast_fall_2p0nH_all.dat:200: 8 columns,
  expected 9``, and a deleted measure line gives ``no value for measure ssmax47``.

Not simulated
-------------

The pessimistic omissions are these. The capacitance of the IO rails to the
substrate and of the driver wells is not in the kit's netlists, so the ring has
almost no decoupling of its own. The ring beyond the south corners and the north
IOVDD and IOVSS pair are left out. The data outputs change with no skew.

The other omissions are these. The substrate between IOVSS and the core ground
is not modelled, and the core supplies are ideal. The bound on the core ground
above covers that. The mutual inductance between leads, the leads' capacitance
and their delay are left out. So are the typical corner, VIN_CLK's own edges
(it is held like the other quiet inputs) and a data output that does not change.
Its glitch follows the rails, which settle within a tenth of their peak about
2 ns before the next sampling edge at the slow corner and 3 nH. The overshoot was
not compared with a device voltage rating.

Commands
--------

::

    make -f flex_switching.mk flex-switching
    make -f flex_switching.mk flex-switching FLEX_SWITCHING_MODELS=/opt/pdk/ihp-sg13g2/libs.tech/ngspice/model
    python3 scripts/flex_switching.py --config flex/flex_switching.toml --pads build/handoff/pads.csv \
      --out /tmp/fs_bad --models /tmp/badmodels --jobs 4
    cp -r build/flex_switching /tmp/fs_corrupt   # then one edit before each run below
    python3 scripts/flex_switching.py --config flex/flex_switching.toml --pads build/handoff/pads.csv \
      --out /tmp/fs_corrupt --no-run

Release 2.0
-----------

Run flex_switching_3 repeated the simulation on release 2.0 with ``make
flex-switching FLEX_SWITCHING_JOBS=3``, on the layout of commit f429aa4's content
(the run started at fc311fb, and the commit between them changes no input of the
layout or of this target), with the changes of this section not yet committed.
``make handoff THREADS=3`` first wrote release 2.0's pad table from
``build/flow/route.odb``, with ``-o`` on the final GDS and DEF so that make left
the layout folder alone. All 16 sums of its manifest, the pad table's included,
equal ``runs/manifest_2_0.sha256``, and its read-back passed::

    pad table: 81 passed, 0 failed
    lef check: 67 passed, 0 failed
    handoff compare: 336 passed, 0 failed

The 34 runs took 10 min 13 s on three single-threaded ngspice processes.
After the run, an error message of the script and a field that it no longer
used changed. The final script read the run's logs again with ``--no-run`` and
wrote the same summary, its header line aside. Commit dc63544, which followed,
changes no input of the layout or of this target either.

What release 2.0 changes in the decks
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

==========================  ==========================  ==========================
Input                       Run flex_switching_1        Run flex_switching_3
==========================  ==========================  ==========================
Pad table columns           x_um, y_um, net, pad, cell  number, edge, x_um, y_um,
                                                        cell, net, instance,
                                                        bond_x_um, bond_y_um
South pad cells             62, x = 300 to 5,263 um     the same cells, order and
                                                        centres
Bond pad                    70 x 70 um, 0.1012 pF       70 x 60 um, 0.0876 pF
Bond pad centre, south      y = 85.00 um                y = 90.00 um
Latest data change, slow    6.86 ns, setup margin 0.26  6.85 ns, setup margin 0.27
Earliest data change, fast  1.59 ns, hold margin 0.54   1.51 ns, hold margin 0.46
==========================  ==========================  ==========================

The script as committed could not read release 2.0's pad table, whose columns
changed after run flex_switching_2, when the hand-off began to number the pads
as the plan does::

    flex switching: FAIL build/handoff/pads.csv: unparsed row 2

It now takes each pad's instance name and its bond pad's centre, and fails
unless every bond pad of the flex edge lies straight outside its pad, because
the deck puts the bond pad's capacitance on the pad's node. The bond pad's
capacitance now comes from its abstract (``FLEX_SWITCHING_BOND_PAD``, by default
``build/flow/bond_pad/bondpad_70x60.lef``): the lowest plate of its pin, Metal2,
with the technology LEF's area and edge capacitance over 70 x 60 um. Since the
bond pad changed, the configuration had held a 64.81 um square of the same area
(0.08761 pF), which no run had used. The decks that both versions write for the
same pad table and window differ in that capacitance alone (0.08761 against
0.08764 pF).

The decks have no bond wire of their own. The 0.2 ohm and the 0.5 to 3 nH of
each lead count the bond with the flex, and they are not derived from the
geometry. On the south edge the opening's centre moved 3 um toward the pad cell
(from y = 85 to 88 um), which lies far inside that range, so the decks take
nothing from the bond pad's centre but the check above.

The panel window is release 2.0's, from the integration notes under Board-level
I/O timing (sign-off run ``decoupage`` on release 2.0). The delay changes are
judged against its margins of 0.27 ns for setup and 0.46 ns for hold.

Results
^^^^^^^

In the tables below the columns headed 1.0 give run flex_switching_1 and those
headed 2.0 run flex_switching_3. Bounce in V at VIN_VS, with the peak current of
one supply lead. In run flex_switching_3 the middle of the edge lies within 3 mV
of VIN_VS, and the worst cell, still under VOUT_D[16] to VOUT_D[19], within
25 mV.

==========  ======  ============  ============  ============  ============
Corner      L (nH)  Droop or      Droop or      Lead current  Lead current
and edge            rise, 1.0     rise, 2.0     peak (A),     peak (A),
                                                1.0           2.0
==========  ======  ============  ============  ============  ============
Slow rise   0.5     0.050         0.050         0.100         0.100
            1       0.090         0.091         0.093         0.093
            2       0.161         0.161         0.087         0.086
            3       0.223         0.223         0.083         0.083
Slow fall   0.5     0.080         0.080         0.102         0.102
            1       0.161         0.158         0.095         0.095
            2       0.326         0.321         0.090         0.090
            3       0.464         0.459         0.088         0.088
Fast rise   0.5     0.211         0.212         0.241         0.242
            1       0.360         0.361         0.223         0.224
            2       0.589         0.591         0.207         0.208
            3       0.812         0.812         0.198         0.198
Fast fall   0.5     0.535         0.529         0.235         0.236
            1       0.894         0.885         0.226         0.226
            2       1.297         1.290         0.220         0.220
            3       1.522         1.515         0.213         0.213
==========  ======  ============  ============  ============  ============

Timing in ns. The delay change is that of the latest output at the slow corner
and of the earliest at the fast one, and the margin left counts each release's
own margin.

==========  ======  ============  ============  ============  ============
Corner      L (nH)  Delay change  Delay change  Margin left   Margin left
and edge            1.0           2.0           1.0           2.0
==========  ======  ============  ============  ============  ============
Slow rise   0.5     +0.053        +0.054        0.201         0.211
            1       +0.075        +0.075        0.179         0.190
            2       +0.116        +0.116        0.140         0.150
            3       +0.155        +0.155        0.101         0.112
Slow fall   0.5     +0.039        +0.039        0.221         0.231
            1       +0.047        +0.047        0.213         0.223
            2       +0.066        +0.066        0.194         0.204
            3       +0.089        +0.089        0.171         0.181
Fast rise   0.5     +0.057        +0.057        0.596         0.516
            1       +0.093        +0.093        0.632         0.552
            2       +0.166        +0.167        0.704         0.624
            3       +0.238        +0.236        0.776         0.692
Fast fall   0.5     +0.027        +0.027        0.567         0.486
            1       +0.049        +0.047        0.588         0.506
            2       +0.101        +0.100        0.640         0.559
            3       +0.159        +0.158        0.698         0.616
==========  ======  ============  ============  ============  ============

Every margin stays positive up to 3 nH, and the summary ends::

    slow rise: setup margin positive over the whole range
    slow fall: setup margin positive over the whole range
    fast rise: hold margin positive over the whole range
    fast fall: hold margin positive over the whole range

The delay changes moved by 2 ps at most. The margins left moved by about the change
of the margins themselves, up by 0.01 ns for setup and down by 0.08 ns for hold, and
the least hold margin left is now 0.486 ns (fast fall, 0.5 nH). The VOUT_CLK edge
of the check moved by 6 ps at most the costly way, as before. VOUT_CLK crossed
half of IOVDD no extra time and no quiet input glitched. The largest pad
excursion was 0.104 V (VIN_VS, held low, fast fall at 3 nH) against 0.113 V, the
largest p2c excursion under 1 mV, the deepest IOVSS dip 0.486 V as before, and
the largest VOUT_CLK noise 0.459 V against 0.463 V. The rails settle within a
tenth of their peak 2.5 to 7.5 ns after the data edge.

Run flex_switching_4 tells the two changes apart. It repeated run
flex_switching_3 in 9 min 60 s with release 1.0's window and margins (6.86 and
1.59 ns, 0.26 and 0.54 ns) in a copy of the configuration in the build folder,
so that it differs from run flex_switching_1 in the pad table and the bond pad
alone. Its delay changes lie within 1 ps of run flex_switching_3's and within
2 ps of run flex_switching_1's, and its margins left within 3 ps of run
flex_switching_1's. Its bounce lies within 1.5 mV of run flex_switching_3's but
at the fast fall at 2 and 3 nH (1.296 and 1.520 V
against 1.290 and 1.515 V), and its largest pad excursion is 0.104 V. The
smaller bond pad therefore lowers the bounce by up to 9 mV (fast fall at 1 nH)
and the quiet pad excursion by 9 mV, and the earlier data change at the fast
corner lowers the IOVSS rise by about 6 mV more at 2 and 3 nH.

Failure checks of the new inputs
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each stopped before any deck with a nonzero exit, read with ``--no-run``:

* A missing bond pad abstract: ``FAIL missing bond pad abstract .../missing.lef``.
* A pad table with the bond pad of VOUT_D[5] moved 40 um along the edge:
  ``FAIL ...: the bond pad of gen_vout_d[5].u_pad at (3342.00, 90.00) um is not
  outside its pad at (3302.00, 210.00) um``.
* The pad table in run flex_switching_1's columns: ``FAIL ...: unparsed row 2``.
* A bond pad abstract without its pin shapes: ``FAIL ...: bondpad_70x60 has no
  shape on its pin pad``.

Not rerun
^^^^^^^^^

The failure checks of the model files and of the run's logs were not repeated,
since the code that reads them did not change. The single-output runs with
VOUT_D[0] or VOUT_FS alone were not repeated. The coupling between neighbouring
bond pads, 10 um apart on six metal levels, is not in the decks, as in release
1.0. Every omission listed under Not simulated still holds.

Commands::

    make -o build/flow/final.gds -o build/flow/final.def handoff THREADS=3
    make flex-switching FLEX_SWITCHING_JOBS=3

Release 2.1
-----------

Run flex_switching_4 repeated the simulation on release 2.1 with ``make
flex-switching``, on the workspace layout of commit 16ef4a0's content, after
``make handoff`` had written release 2.1's pad table and passed its read-back
(81 pads, 67 LEF pins and 336 port comparisons). The pads, bond pads and pad ring
are release 2.0's, so only the data change times and the margins in
``flex/flex_switching.toml`` changed, to release 2.1's board-level figures: the
latest change 6.67 ns after VOUT_CLK at the slow corner (margin 0.46 ns) and the
earliest 1.63 ns at the fast one (margin 0.58 ns). A first run on the same layout
with release 2.0's figures still in the file gave output delay changes within 1 ps
and bounce within 6 mV of this run's. The shift of the VOUT_CLK edge moved by up
to 4 ps and its noise by up to 9 mV, because the data now change at another point
of the clock's cycle.

=======  ==================  ==================  =================  =================
L (nH)   Setup left, 2.0     Setup left, 2.1     Hold left, 2.0     Hold left, 2.1
=======  ==================  ==================  =================  =================
0.5      0.21                0.40                0.49               0.61
1        0.19                0.38                0.51               0.63
2        0.15                0.35                0.56               0.68
3        0.11                0.31                0.62               0.74
=======  ==================  ==================  =================  =================

Every margin stays positive up to 3 nH. The failure checks were not repeated.

Release 2.2
-----------

Run flex_switching_5 repeated the simulation on release 2.2 with ``make
flex-switching``, on the workspace layout of commit ad32ee0's content, after
``make handoff`` had written release 2.2's pad table and passed its read-back (81
pads, 67 LEF pins and 336 port comparisons). The pads, bond pads and pad ring are
unchanged, so only the data change times and the margins in
``flex/flex_switching.toml`` changed, to release 2.2's board-level figures: the
latest change 6.87 ns after VOUT_CLK at the slow corner (margin 0.26 ns) and the
earliest 1.55 ns at the fast one (margin 0.50 ns). In the integration notes'
rounded tables the output delay changes moved by 0.01 ns at most and the bounce by
0.01 V at most, so the margins left follow the board-level margins.

=======  ==================  ==================  =================  =================
L (nH)   Setup left, 2.1     Setup left, 2.2     Hold left, 2.1     Hold left, 2.2
=======  ==================  ==================  =================  =================
0.5      0.40                0.20                0.61               0.53
1        0.38                0.18                0.63               0.55
2        0.35                0.14                0.68               0.60
3        0.31                0.10                0.74               0.66
=======  ==================  ==================  =================  =================

Every margin stays positive up to 3 nH, with 0.10 ns of setup left at 3 nH. The
failure checks were not repeated.
