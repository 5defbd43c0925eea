Clock trees and the status outputs
==================================

``flow/cts.tcl`` builds the core tree from the CLK_CORE pad, down the 40 um
channel between ``u_win1`` and ``u_tot0``, and the pixel tree from the test
clock mux beside the VIN_CLK pad. The pixel tree's leaves drive the VOUT_CLK
pad together with the transmitter's output registers. The constraints of
every mode are then read again with the trees built, and setup and hold are
repaired in all three modes at both corners together.

Tree settings
-------------

The status outputs BIST_DONE, BIST_FAIL and IRQ are timed from the CLK_CORE
pin to their pads, so the tree's latency counts against their 6.52 ns. The
first tree missed them by 0.92 ns::

    clock network delay (propagated)   2.10
    u_core.u_config.irq/Q              0.44   2.54
    rebuffer1891/Y, rebuffer1892/Y     0.21   2.75
    u_pad_irq/pad                      4.69   7.43
    slack                                     -0.92

The tree had 11 levels, most of them two-way branches of about 0.16 ns each.
Five settings were tried on the same stitched placement; the last one is
kept.

==========================================  ============  ========  ======
Settings (all with 8 sinks a leaf)          Latency (ns)  Skew      Levels
==========================================  ============  ========  ======
No skew bound, buffers of 4, 8, 16          1.72 to 2.58  0.86      11
Skew 0.25, buffers of 16                    2.00 to 2.72  0.72      12
Skew 0.25, 500 um between buffers           2.14 to 2.92  0.78      15
Skew 0.3, clusters of 100 um                1.86 to 2.55  0.69      11
Skew 0.3, slew aim 0.25 ns                  1.75 to 2.53  0.78      10
==========================================  ============  ========  ======

Latency and skew are the tree builder's own figures at the slow corner and
include the clock gates, which sit early. The registers' mean arrival with the
kept settings is 1.80 ns at the slow corner.

Status registers
----------------

The budget of a status output is 8.474 ns less 0.255 ns of uncertainty and
1.7 ns of external delay. Its pad takes 4.5 to 4.6 ns into 10 pF with a sharp
edge, the register 0.40 ns and a strong buffer 0.16 ns, which leaves about
1.36 ns for the clock. Sign-off holds the registers on port paths within
0.5 ns of the tree's mean arrival, because the design has macros, so the
registers can't take the clock straight from the pad.

The flow now moves the three registers to the top of the north channel, under
their pads, drives each pad from a ``sg13g2_buf_16`` beside its register, and
after the tree takes their clock from the tree buffer that reaches them
closest to 0.47 ns before the mean, never earlier.

=====================  ==========  =========  ==============
Layout                 IRQ slack   Clock      From the mean
=====================  ==========  =========  ==============
First tree             -0.92 ns    2.10 ns    about 0
Moved and buffered     -0.23 ns    1.58 ns    -0.36 ns
Early tap, sign-off    +0.018 ns   1.52 ns    -0.42 ns
=====================  ==========  =========  ==============

The early tap is set by ``STATUS_CLOCK_EARLY`` (0.47 ns), measured against the
mean at the clock tree stage. On the first routed layouts sign-off found the
three registers 0.42 ns before the mean, inside the bar. On the layout rebuilt
from the latest RTL the routed tree's mean rose to 1.902 ns while the tap
stayed, and the clocks check failed by 58 ps while setup passed::

    port_skew/func/slow_1p08V_125C/CLK_CORE: 0.55773 ns (at most 0.5), u_core.u_mbist.bist_fail/CLK at 1.345, mean 1.902
    output_setup/func/slow_1p08V_125C: 0.06249 ns, u_core.u_config.irq/Q to IRQ

Within the 0.5 ns bar the status outputs have about 0.05 ns to share between
setup and skew, which no tap setting holds from layout to layout. Two fixes
would give room: listing the three registers as clocked apart for pin timing,
after which a tap 1 ns early gives about 0.5 ns of setup slack, or the
30 mA output pad for these three ports, which is about 0.16 ns faster into
10 pF than the 16 mA pad.

Modes and corners
-----------------

The first routed layout was repaired in the functional mode alone, with both
corners in one session. Sign-off then found the forwarded VOUT data late at
the slow corner and the shift mode's input paths short of hold::

    output_setup/func/slow: -0.057 ns, u_panel_tx.u_show_sync.stage2/Q to VOUT_D[22]
    hold/shift/slow: -1.4307 ns, VIN_D[3] to u_config.gen_buffer[6].slot_word[2]/SCD; 111 of 22604 endpoints miss

The flow now reads all three modes and times each at each corner in a scene
of its own, so that the forwarded clock's latency comes from one corner, as
in sign-off, and the shift mode gets its hold repair.

Not checked
-----------

Sign-off's clocks check passed on the routed layout of the previous RTL
(21 of 21 items) and fails on the current one as shown above.
