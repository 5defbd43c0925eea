Four-state reset simulation of the routed netlist
=================================================

The reset X check holds RESET_N low for 200 CLK_CORE cycles with both clocks
running, releases it, runs 400 more cycles, and counts the unknown samples of
VOUT_DE, VOUT_LS, VOUT_FS, VOUT_CLK, BIST_DONE, BIST_FAIL and IRQ from 16 cycles
into the reset and from 16 cycles after the release. Until this run it read the
RTL and the synthesized netlist only. ``make reset-x`` now simulates the routed
netlist ``build/flow/final.v`` as a third run, in the same bench and with one
simulator run per netlist. Its files now go to ``build/reset_x``
(``RESET_X_DIR``), and ``RESET_X_NETLIST`` and ``RESET_X_ROUTED`` name the two
netlists.

Run reset_x_routed was first made on commit fc311fb's content and repeated,
after the script's last change, on commit dc63544's, which changes no input of
the layout or of this check. The routed DEF and netlist have the SHA-256 sums of
release 2.0's manifest (b5714678... and 866adf9d...), and the content stamps of
every stage in ``build/flow`` match the files of both commits.

What the routed run reads
-------------------------

The routed netlist has about 141,800 instances. Besides the synthesized logic,
it holds 7,129 scan flops, 25 lockup latches, 133 clock gates, 462 delay cells,
the clock tree and hold buffers, 104,996 fill cells, one antenna diode, the pad
ring's fillers and corners, and the 81 bond pads. The layout has no tap cells.
The run takes the kit's cell models from ``$PDK_ROOT/ihp-sg13g2/libs.ref`` with
``FUNCTIONAL``, the kit's SRAM models, the pad models with the bench's direction
fix, and the bond pad model ``flow/bondpad_70x60.v``. The simulator runs in four
states without the models' specify blocks, so every cell switches in zero time.

The scan enable and the test mode muxes that the layout inserts are reached
through SCAN_EN and TEST_MODE, which the bench now holds at the levels of the
``[[inserted]]`` entry of the sign-off configuration (both 0), read from
``signoff/decoupage.toml`` and its includes. The script fails if that entry is
missing or if a netlist lacks a held input. It also fails if the routed netlist
is missing, if its run stops before the bench reports all seven outputs, or if
the run takes more than an hour.

Results
-------

::

    reset_x: holding SCAN_EN=0, TEST_MODE=0 as signoff/decoupage.toml says
    reset_x: routed before RESET_N the control outputs read xxxxxxx
    reset_x: routed      VOUT_DE   0  unknown samples   0 in reset,   0 after release  ok
    reset_x: routed      BIST_DONE 0  unknown samples   0 in reset,   0 after release  ok
    reset_x: PASS

=================  ===========================  ====================================
Netlist            Before RESET_N               From 16 cycles into RESET_N on
=================  ===========================  ====================================
RTL                all seven outputs unknown    all known, VOUT_CLK 1, the others 0
Synthesized        all seven outputs unknown    all known, VOUT_CLK 1, the others 0
Routed             all seven outputs unknown    all known, VOUT_CLK 1, the others 0
=================  ===========================  ====================================

The three runs took 2.5 s together.

Bad input
---------

``make reset-x-bad`` copies the routed netlist with the RESET_B pin of the
``u_core.u_mbist.bist_done`` flop tied to ``1'b1`` and simulates the copy. It
passes only if that run completes and BIST_DONE, and no other output, is unknown
in both windows::

    reset_x: bad         BIST_DONE x  unknown samples 184 in reset, 384 after release  UNKNOWN
    reset_x: the routed copy with u_core.u_mbist.bist_done's reset tied off failed on BIST_DONE alone, as it must

``make reset-x`` with ``RESET_X_ROUTED`` set to that copy ended in ``reset_x:
FAIL`` with exit status 1, with the RTL and synthesized runs passing as before.
With ``RESET_X_ROUTED`` naming a missing file it stopped before any run with
``the routed netlist ... is missing``, and a copy of the netlist cut off after
100,000 lines failed with ``did not complete (exit 2, 0 of 7 outputs reported)``.

Not checked
-----------

* The cells switch in zero time, so the run shows nothing about races between
  the clock tree's branches or about the hold cells. It judges unknown values
  only.
* VIN_DE stays low and MBIST is not started, so an unknown value that appears
  only on a path that these leave idle is not seen. This holds for all three
  runs, as before.
* The one bad copy proves that a flop with a held state and no reset is caught.
  A flop whose input is known once the others are reset (the IRQ flop, for
  example) recovers at the first clock and would not be caught.
* The sign-off target's list of own checks runs ``reset-x`` but not
  ``reset-x-bad``.
