Extra rule decks
================

The sign-off command leaves the kit's extra DRC rule decks out of a release run
of over 10,000 cells, and both release configurations say so. An earlier run of
them on this die went on for over 90 minutes without an end. After the rebuild of
commit 1b94d43 (runs/release_evidence.rst) they were run to the end on both
released GDS files.

Runs
----

Each run was the sign-off command's drc check alone, with a copy of the release's
configuration in which ``extra_rules`` is true, on the GDS of the clean clone of
1b94d43::

    signoff run COPY.toml --only drc -j 4 --out OUT

``make drc-extra`` and ``make eco-drc-extra`` (commit 8defef4) write the same copy
and run the same command. The first three runs were started by hand before those
targets existed. ``make drc-extra`` then ran on commit 6995527 on the same release
1.0 GDS (run drc_extra_3) and failed as the target must, with the same two rules
at the same places, in 5,844 s. ``make eco-drc-extra`` was not run itself; its
command is the one of run drc_extra_2.

=============  =======================================  ==========  =========
Run            GDS                                      Wall time   Memory
=============  =======================================  ==========  =========
drc_extra_1    release 1.0                              5,691 s     4.2 GB
drc_extra_2    release 1.1 (ECO layout)                 6,618 s     not taken
drc_extra_fix  release 1.0 with split VDD joins, below  5,965 s     not taken
drc_extra_3    release 1.0, by ``make drc-extra``       5,844 s     not taken
=============  =======================================  ==========  =========

The extra rules run in six parts, each on one core. Five ended within 26 minutes,
and the part that holds the pad rules took 92 minutes.

Result
------

Both releases fail the check on two rules::

    FAIL  drc          3 of 5 items passed, 5691 s
        fail rule/Pad.dR: 81 of 'Min. recommended Pad to EdgeSeal space (...) = 25.00'
          at (4902.00, 44.27) ... and 78 more
        fail rule/Slt.c.TM2: 3 of 'Max. TopMetal2 width without requiring a slit = 30.00'
          at (887.00, 983.22), (3325.00, 983.22), (4596.00, 983.22)

Run drc_extra_2 gave the same two rules at the same places on release 1.1, in
6,618 s, with four runs sharing the machine.

The main rules, density, wells and the rest of the extra rules gave no marker.
The 966 markers where a bond pad meets its I/O cell (Pad.fR) are noted and not
counted, as in every release run.

Slit rule
---------

The three Slt.c.TM2 markers are the TopMetal2 joins from the core ring's outer
VDD ring up to the TopMetal2 plate of each north VDD pad, which ``flow/pdn.tcl``
draws as one box as wide as the pad's plate: 65.0 x 56.56 um. The kit wants a
slit in TopMetal2 that is wider than 30 um both ways, and the pads' own plates
are exempt. The same joins stand in release 1.1, which the ECO did not touch.

A probe in a scratch clone split each join into three strips of 18.33 um, 5 um
apart (the wide-metal spacing), and rebuilt release 1.0 from the power grid on.
The change to ``flow/pdn.tcl`` was::

    set gap [expr {5 * $dbu}]
    set count [expr {int(ceil(double($x1 - $x0 + $gap) / (25 * $dbu + $gap)))}]
    set strip [expr {($x1 - $x0 - ($count - 1) * $gap) / $count / 10 * 10}]
    for {set index 0} {$index < $count} {incr index} {
      set left [expr {$x0 + $index * ($strip + $gap)}]
      odb::dbSBox_create $swire [$tech findLayer TopMetal2] $left [lindex $vdd_ring 1] [expr {$left + $strip}] $y1 STRIPE
    }

The routed netlist kept its SHA-256, and the routed DEF differs from release
1.0's only in those three shapes, each now three. Timing at the routed report was
unchanged (setup +0.267 ns, hold +0.052 ns). The sign-off command's grid,
routing, ir and lvs checks passed on it, and the worst VDD drop rose from 2.43 mV
to 2.55 mV (VSS stays at 3.61 mV). Run drc_extra_fix then found no Slt.c.TM2
marker, and Pad.dR alone failed::

    FAIL  drc          3 of 4 items passed, 5965 s
        fail rule/Pad.dR: 81 of 'Min. recommended Pad to EdgeSeal space (...) = 25.00'

The change is not applied. Both layouts stay as released, and the fix needs a
new release of each.

Pad to seal ring
----------------

Pad.dR is a recommended rule. Each bond pad's opening is 15.7 um from the seal
ring (edge pair at y = 52.135 and 36.4 um on the south edge), which meets the
rule of 7.5 um (Pad.d) but not the 25 um that the kit recommends for wedge-wedge
wire bonding. The integration notes now give it as an assembly requirement.

Not run
-------

The extra rules were not run on the hand-off GDS copies, which are the same
streams. No stricter variant of the kit's antenna deck was run. Both sign-off
configurations still give the earlier run's reason for leaving the decks out, and
stay unchanged, since they are part of both releases.
