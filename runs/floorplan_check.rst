Floorplan check on a bad layout
===============================

``scripts/check_floorplan.tcl`` holds the placed design to the floorplan and
scan targets. To show that it fails, a copy of the placed database was
changed by a short script. It flipped ``u_win1`` to ``MX`` and swapped the
flex pads of VIN_DE and VIN_HS. The check then exited with an error::

    check: FAIL pad order south: 62 pads, 62 expected in the inherited order
    check: FAIL macro u_win1 orientation: MX, R0 turns the pins toward the logic below
    check: FAIL macro u_win1 inside core: x 1890.18 to 2674.66, top 689.40 against core top 880.74
    check: FAIL keep-outs: 3741 cells within 10 um of a macro _27128_ _27340_ _27362_ _27363_ _27364_
    check: 4 failures

On the layout of the flow every item passes. Scan chains are reported as not
stitched yet, and their length check starts once they are.
