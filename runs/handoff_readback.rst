Hand-off views read back
========================

The hand-off LEF and timing models had never been read by anything. This record
covers the first read-back, on the routed layout of commit b59980d and its
sign-off run (``decoupage``, SIGNOFF PASS, GDS SHA-256 beginning
``27ade40f797c``), and what it changed in ``flow/handoff.tcl``.

What was run
------------

``make handoff THREADS=3 HANDOFF_SIGNOFF=<the sign-off run of b59980d>`` on a
copy of that layout, which wrote the views in 26 seconds and ran ``make
handoff-check``: the LEF check, a fresh OpenROAD session at each corner that reads
the tech and cell LEFs, the die's LEF, the cell library and the die's model, links
a board top with an ``sg13g2_buf_4`` on every input and times it with the
functional constraints (10 pF on every output), and the comparison of every
port's setup and hold slack with the sign-off run's timing tables, after
checking that the run read the same GDS. The comparison also lists each output's
clock-to-pad delay in the model, for example IRQ at the slow corner 6.295 ns
latest and 5.435 ns earliest from CLK_CORE at its board pin. The views that
the earlier ``flow/handoff.tcl`` wrote from the same layout were read back the
same way, for the first column below.

Cause and fix
-------------

The models written until now were out by up to 2.2 ns::

    Worst difference at slow_1p08V_125C: -2.221 ns, setup of BIST_DONE, 112 figures
    Worst difference at fast_1p32V_m40C: -0.908 ns, setup of BIST_DONE, 112 figures

The read-back path showed the cause. Every pin of the model carried 1.62 pF, so
the board's buffer took 2.2 ns to drive the clock pins, and every output drove
11.62 pF::

    1.866    2.919    2.246    2.246 ^ driver_1/X (sg13g2_buf_4)
   11.622    3.406    6.194    8.441 ^ chip/IRQ (decoupage)

The layout tool's extraction counts the pad cell's own pin metal (1.12 pF) and
the bond pad (0.49 pF) on each port net, which it reads from the terminal shapes
alone. Sign-off's extraction gives these nets no parasitics, and the pad cell's
view already holds its pin. The hand-off parasitics now leave the port nets out.
Three smaller faults were fixed with it:

* The wires were extracted at nominal values at every corner. Their capacitance
  is now scaled 12% up at the slow corner and 12% down at the fast one, as in
  sign-off's parasitics.
* RESET_N's bound counts from the pad without clock latency, which a setup arc
  of the model can't hold, so its arc credited the bound with the clock tree
  (1.3 ns too optimistic at the slow corner). The model now gives RESET_N no arc.
* The LEF gave VDD and VSS as pins along the core ring and straps, on TopMetal1
  and TopMetal2, and the IO supplies on TopMetal2. The LEF check failed it with
  299 faults. Every supply now has one Metal5 pin on each of its bond pads.

The remaining difference on the panel outputs is the credit for the clock path
that VOUT_CLK and its data share on the die (0.17 ns at the slow corner in the
sign-off path of VOUT_D[6]), which a Liberty model can't give. The check allows
the model to be lower by up to the derate spread over the pixel clock's insertion
delay in the model (0.137 ns at the slow corner, 0.057 ns at the fast one) besides
the 0.1 ns limit.

Results
-------

Difference of the model's slack from sign-off's, in ns, for some ports and the
worst of every corner:

====================================  ========  ==========  ==========================
Port and check                        Corner    Old views   New views
====================================  ========  ==========  ==========================
VIN_D[0] setup                        Slow      -1.392      -0.027
VIN_D[0] hold                         Slow      -0.157      +0.030
IRQ setup                             Slow      -2.219      -0.073
IRQ hold                              Slow      +1.993      +0.067
VOUT_D[21] setup                      Slow      -0.046      -0.154
VOUT_D[21] hold                       Slow      -0.172      -0.111
IRQ setup                             Fast      -0.906      +0.007
VOUT_D[21] setup                      Fast      -0.123      -0.055
Worst, ports without forwarded clock  Slow      -2.221      -0.076 (BIST_DONE setup)
Worst, ports without forwarded clock  Fast      -0.908      +0.044 (VIN_D[15] hold)
Worst, panel outputs                  Slow      -0.208      -0.154 (VOUT_D[21] setup)
Worst, panel outputs                  Fast      -0.123      -0.056 (VOUT_LS setup)
Worst, all ports                      Typical   -1.420      -0.091 (VOUT_LS setup)
====================================  ========  ==========  ==========================

::

    lef check: 67 passed, 0 failed
    pad table: 81 passed, 0 failed
    handoff compare: 336 passed, 0 failed

The panel outputs were closer before only because the extra 1.62 pF loaded the
data and the forwarded clock alike. With the port nets left out, the first fix
alone (nominal wires) gave -0.138 ns on VOUT_DE hold at the slow corner. The
scaled wires then made the model's setup slack of the panel outputs about
0.13 ns smaller there and their hold slack about 0.04 ns larger. With the
models, an integrator sees the panel setup margin at the slow corner at 0.005 ns
(VOUT_D[6]), where sign-off gives 0.124 ns.

Release layout
--------------

On the release layout (run release_1_0, commit 43e6107) the LEF check and the
pad order passed, and the read-back first failed on three of 336 figures:

=================  ==========  =========  ========  =====  ==========
Corner             Port        Check      Sign-off  Model  Difference
=================  ==========  =========  ========  =====  ==========
slow_1p08V_125C    BIST_FAIL   setup      0.404     0.297  -0.107
slow_1p08V_125C    BIST_DONE   setup      0.395     0.289  -0.106
slow_1p08V_125C    IRQ         setup      0.388     0.284  -0.104
=================  ==========  =========  ========  =====  ==========

The difference grew with the corner's delays (0.107, 0.066 and 0.046 ns at slow,
typical and fast), and a model written without the constraints' output load
changed nothing. The read-back path showed the cause in the top, not in the
model. The top drove CLK_CORE through an instance of ``sg13g2_buf_4``, which took
0.398 ns into the die's 0.244 pF, where sign-off's driving cell on the same pin
gives 0.297 ns::

    0.2440    0.3980    0.3980    0.3980 ^ driver_1/X (sg13g2_buf_4)
              0.3980    0.0000    0.3980 ^ chip/CLK_CORE (decoupage)
   10.1000    2.8366    5.8239    6.2219 ^ chip/BIST_FAIL (decoupage)

The read-back top now connects every pin of the die to a board port and keeps the
constraints' driving cell, as sign-off times it. At commit d6d8713 ``make
handoff`` passed all 336 figures on the release layout, with no layout stage
rebuilt. Without a forwarded clock the worst difference is 0.010 ns at the slow
corner (VIN_VS setup) and 0.004 ns at the fast one. The panel outputs keep their
allowance, with -0.117 ns at the slow corner (VOUT_D[11] setup). The figures
earlier in this record were made with the instance of the driver.

Checks seen to fail
-------------------

* A LEF with IRQ's pin moved 100 um east: ``pin IRQ: shape (3310.0, 1153.0,
  3380.0, 1223.0) lies on none of its bond pads``, exit 1.
* A LEF with its height cut by 70 um: ``SIZE 5563.0 BY 1203.86 differs from the
  die area 5563.0 x 1273.86 um``, exit 1.
* The snapshot's own LEF: 299 faults on the supply pins, exit 1.
* A slow model with IRQ's rising clock-to-output arcs 0.3 ns later: ``IRQ setup:
  sign-off 0.297 ns, model -0.091 ns``, exit 1.
* The snapshot's own models: 125 figures over the limit, exit 1.
* The plan's table with pads 3 and 4 swapped: ``make handoff`` stopped with
  ``pad 3: plan South VIN_D[1] ..., layout South VIN_D[0] ...``.
* A sign-off folder without ``report.json``: ``missing .../report.json``, exit 1.
* A GDS one byte longer than the one the sign-off run read: ``the sign-off run
  read a GDS 27ade40f797c, not ... (14ddd1d18043)``, exit 1.

Not checked
-----------

The models are written and compared in the functional mode only. The scan and
MBIST modes have no model. The SPEF is not read back, and the LEF's obstructions
and antenna figures are not checked. The output bond
pads are counted in the constraints' 10.1 pF and the input bond pads in neither
sign-off nor the models (see the integration notes, Bond pad load).
