Bond pads
=========

The signed-off GDS has no bond pads. The kit's I/O cells end in a pad pin on
Metal2 to TopMetal2 and carry no passivation opening, so a die cut from this
GDS can't be bonded or bumped to the flex as it stands. This run tried the flow
platform's 70 x 70 um bond pad outside every pad cell, with
``make final BOND_PADS=1``, which builds into ``build/flow-bond-pads``.

What changed
------------

The pad rows move 70 um inwards, so the die grows by 140 um both ways, from
5,423.0 x 1,137.8 um to 5,563.0 x 1,273.9 um. The core keeps its size. Each
bond pad abuts its pad's outer pin and takes the pad's net, and the port
terminals move onto the bond pads. Placement, trees and routing were clean,
and global routing came out as before.

Timing
------

The routed timing report of the flow (slow corner, extracted routes) then
missed setup on the status outputs by 1.8 ns::

    clock network delay (propagated)                         2.99
    u_core.u_mbist.bist_fail$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)      3.40
    status_driver_bist_fail_buffer/X (sg13g2_buf_16)               3.56
    u_pad_bist_fail/pad (sg13g2_IOPadOut16mA)   cap 11.62 pF       8.33
    output external delay                                    -1.70
    slack (VIOLATED)                                         -1.82

The extraction puts 1.62 pF on every port net, which is the metal of the bond
pad stacked on six layers, each counted to the substrate. Two effects follow.
The output pads drive 11.62 pF in place of 10 pF, which costs about 0.3 ns.
The CLK_CORE pad is driven by the specification's board driver, a
``sg13g2_buf_4``, which now charges 1.62 pF more, so the clock reaches the
status registers 1.9 ns later (2.99 ns in place of 1.10 ns). Both the clock
and the data of the video ports pass the same kind of pad, so those ports
move together and stay inside their windows (VOUT_D[6] reads 3.53 ns of clock
latency against the same pads).

The status outputs are timed against CLK_CORE at its pin with a fifth of the
period outside. Clocking their registers straight from the CLK_CORE pad
would still leave the output pad's 4.8 ns on top of the slower clock, so no
placement of those registers closes the path. The stronger output pad
(``sg13g2_IOPadOut30mA``) is slower into this load by the kit's tables.

Figures
-------

=======================  ==================  ==================
                         No bond pads        Bond pads
=======================  ==================  ==================
Die (um)                 5,423.0 x 1,137.8   5,563.0 x 1,273.9
Cells                    41,861              41,737
Routed setup WNS (ns)    +0.299              -1.817
Routed hold WNS (ns)     +0.082              +0.040
Port net capacitance     pad pin only        +1.62 pF
=======================  ==================  ==================

Both rows come from the flow's own routed timing (``route_setup.rpt``), not
from the sign-off command, which was not run on the bond-pad layout.

Next
----

The signed-off layout stays without bond pads, and the bond pads are an open
item in the README. Closing them needs a decision on the status outputs'
timing: the three flags are static for many cycles (BIST_DONE and BIST_FAIL
change once per MBIST run, IRQ once per event), so a multicycle output
constraint with a testbench assertion on their change rate is one way, and a
board clock for these outputs is another. The extraction of the bond pad's
capacitance should also be checked against the kit's figure for its pad
before it drives the decision.
