Pad ring fillers
================

The die length is set by the flex edge, so every micron of filler in that row
counts. To find which pads need a filler, a row of 16 pads of every supply and
signal kind was abutted in KLayout and checked with the kit's DRC deck
(``run_drc.py --disable_extra_rules --no_density``).

Result
------

Every marker lay on the east edge of an ``sg13g2_IOPadIOVdd`` pad, where it
abutted an IOVSS pad, a core VDD pad or an input pad::

    'Cnt.b'  165 markers at x = 80.1, 400.1, 1200.1 (IOVDD east edges)
    'TV2.b'   22 markers at x = 1200.5 (IOVDD next to a core VDD pad)

A second row put a 1 um ``sg13g2_Filler200`` or a 2 um ``sg13g2_Filler400``
east of each IOVDD pad. Both were clean. The only marker left was at an IOVDD
pad that abutted an input pad with no filler (41 ``Cnt.b``), which confirms
the rule. An IOVDD pad next to an output pad showed no marker, but the flow
does not rely on that.

Decision
--------

The floorplan leaves 1 um east of each IOVDD pad for a filler. The north pads
are mirrored about the x axis, so the same side faces east there too.

=====================  ===========
Flex edge item         Length (um)
=====================  ===========
Seal ring space, x 2   100
Corner cells, x 2      360
62 pads of 80 um       4,960
3 fillers of 1 um      3
Die length             5,423
=====================  ===========

The seal ring space of 50 um per side holds the kit's seal ring, whose
straight metal ends 36.4 um from the die edge.

Not checked
-----------

The row was checked without the seal ring and without bond pads. The seal
ring's corner steps have not been checked against the corner cells. The plan
has no room for 70 um bond pads outside the pad row. If the assembly needs
them, the die grows by 140 um in both directions.
