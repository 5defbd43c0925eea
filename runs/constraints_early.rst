Constraints at the first placements
===================================

The three modes were read on placed layouts in two ways. The flow's own check
runs ``check_setup`` in each mode and fails on any endpoint without timing or
any constraint that matches nothing. The sign-off command's early run judges
the constraints against the specification's limits.

First early run
---------------

The first early sign-off run of this flow failed in two places.

* It could not read the DEF, because the flow had taken the kit's technology
  LEF, whose via rules (``viaTop1Array``) the sign-off views lack. The flow
  now reads the flow platform's LEF and Liberty files, and the kit's only for
  the 256x16 SRAM, which the platform doesn't have.
* Every mode failed ``derate``, because the 5% derates were set in the
  layout script. They now stand in the SDC of each mode.

Scan mode on the RTL
--------------------

The first placement of the RTL passed the functional and MBIST modes and
missed badly in the scan mode::

    VOUT_CLK (output)        30.80   43.39  -12.59 (VIOLATED)
    ...remaining_left[25]/RESET_B  7.67   13.58   -5.91 (VIOLATED)

VOUT_CLK carries CLK_CORE in test mode and had been given an output delay,
so its clock edge was timed as data through the unbuffered clock net of 4,619
pins. The scan SDC now creates VOUT_CLK as a generated clock on its port, as
the functional SDC does. RESET_N had an input delay of 8 ns, which counted
against its 8 ns bound. Its bound counts from the pad, so RESET_N now has no
external delay in any mode.

==========================  ==========  ==========
Scan mode, placed           Before      After
==========================  ==========  ==========
Setup WNS (ns)              -12.588     +0.864
Setup TNS (ns)              -31270.458  0.000
Hold WNS (ns)               -0.636      -0.612
==========================  ==========  ==========

After the fixes the early sign-off run on the placed RTL passed
``sdc`` (33 items), ``constrained`` (26 items) and ``exceptions`` (3 items).
Its one note is that RESET_N is bounded by ``set_max_delay`` alone.

Not checked
-----------

The scan chains are not stitched yet, so the early run does not judge the
scan inputs and outputs, and hold is read on ideal clocks.
