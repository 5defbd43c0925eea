First bench on the full RTL
===========================

The ten runs of the top-level testbench were run on the complete RTL for the first
time at commit e886637, in Verilator and in the simulator. Eight passed. The
workload and packets runs failed in both simulators on the last row of a frame,
from about pixel 150 on.

Cause
-----

A packet that arrives after a frame's last row and after VS was loaded into the
active register copy at the first word of the next burst. The lanes read the gains
from the active copy while they correct a row, and the previous frame's last row is
still in correction for about 350 pixel clocks after it ends. The specification
says that a row keeps the copy of its frame.

Fix
---

The active copy now loads when a frame's first row has been accepted, at its last
word, before its correction starts. The trunk engine multiplies at each burst's
first word, before that row ends, so it takes the shadow trunk gain until the
frame's first row is accepted. No packet can arrive inside a row, so that value is
the one that the row then loads. The interface text was made exact in the same
change (commit 56f06a5).

======================  =========  =========
Figure                  Before     After
======================  =========  =========
Runs passing            8 of 10    10 of 10
latency_ns              212.5      212.5
line_rate_khz           75.75      75.75
mbist_cycles            5,133      5,133
======================  =========  =========

The latency limit of the specification is 269.4 ns and the line rate 69.12 kHz.
The bench measures latency in whole VIN_CLK periods (212.5 ns is 17 periods).
