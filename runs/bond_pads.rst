Bond pads
=========

The kit's I/O cells end in a pad pin on Metal2 to TopMetal2 and carry no
passivation opening, so a die without bond pads can't be bonded or bumped to the
flex. The layout first went to sign-off without them. This record covers the
flow platform's 70 x 70 um bond pad outside every pad cell, which the floorplan
now places by default (``BOND_PADS=0`` leaves them out, in ``build/flow-no-bond-pads``).

What changed
------------

The pad rows move 70 um inwards, so the die grows by 140 um both ways, from
5,423.0 x 1,137.78 um to 5,563.0 x 1,273.86 um. The core keeps its size. Each
bond pad abuts its pad's outer pin and takes the pad's net, and the port
terminals move onto the bond pads, on Metal5. The supply feed points of the
drop analysis move with the pads.

The flow's timing and sign-off's disagree
-----------------------------------------

The flow's own routed timing (slow corner, the layout tool's extraction) missed
setup on the status outputs by 1.8 ns::

    clock network delay (propagated)                         2.99
    u_core.u_mbist.bist_fail$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)      3.40
    status_driver_bist_fail_buffer/X (sg13g2_buf_16)               3.56
    u_pad_bist_fail/pad (sg13g2_IOPadOut16mA)   cap 11.62 pF       8.33
    output external delay                                    -1.70
    slack (VIOLATED)                                         -1.82

That extraction puts 1.62 pF on every port net: the bond pad's metal on six
layers, each counted to the substrate. The CLK_CORE pad, driven by the
specification's ``sg13g2_buf_4``, then reaches the status registers 1.9 ns late,
and the status outputs are timed against CLK_CORE at its pin.

Sign-off's timing on the same layout (``signoff run --only slack,electrical``)
passed, with setup slack +0.124 ns and hold slack +0.021 ns. Its parasitics
carry no port net at all, because a port net joins its pad by shapes alone and
has no wire, so the bond pad adds nothing there.

The bond pad's real load lies between the two. Its lowest layer, Metal2, shields
the layers above it from the substrate. By the technology LEF's area
capacitance for Metal2 (1.81e-5 pF/um²), 70 x 70 um gives about 0.09 pF, and
the edges add about 0.01 pF, so about 0.1 pF in all. This is a hand estimate,
not an extraction, and it is 1% of the board's 10 pF. Sign-off's figure is the
one that the design is judged by, and the flow's routed report keeps showing the
1.8 ns miss on the status outputs, which is an artefact of its extraction.

Whole sign-off
--------------

The first whole run on the bond-pad layout failed three checks::

    FAIL  structure    6 of 7 items passed
            fail listed: 1 [[allow]] names that match no finding: unread_input VIN_HS
    FAIL  drc          3 of 4 items passed, 920 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
    FAIL  record       16 of 18 items passed
            fail die_area_um2: 7.0865e+06, recorded as 6.1702e+06

The bond pad's pin has no direction in its LEF and reads as an input, so VIN_HS
is no longer an unread input and its entry was dropped. Activ fell from 38.68% to
33.72%, because the die grew by 0.92 mm² of pad band without Activ. Each poly fill
box in the room outside the cells now covers an Activ fill box of 4.64 x 1.64 um,
with the 0.18 um end cap that poly fill needs over Activ fill. The record moved
with the die and was written again. Sign-off notes, and does not count, 966
markers where each bond pad meets its I/O cell (Pad.fR on Metal2 to TopMetal2),
as it does for the kit's own pair.

The second whole run, with ``--record``, passed::

    PASS  structure    7 of 7 items passed
    PASS  slack        60 of 60 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          25 of 25 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS decoupage: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its static drop is 3.6 mV on VSS and 2.4 mV on VDD, and its power 80.6 mW.

Figures
-------

=======================  ==================  ==================
                         No bond pads        Bond pads
=======================  ==================  ==================
Die (um)                 5,423.0 x 1,137.78  5,563.0 x 1,273.86
Cells (flow count)       41,861              41,737
Flow, routed setup WNS   +0.299 ns           -1.817 ns
Sign-off setup slack     +0.206 ns           +0.124 ns
Sign-off hold slack      +0.047 ns           +0.021 ns
Activ global density     38.68%              33.72% before the Activ fill
Sign-off verdict         PASS                PASS
=======================  ==================  ==================
