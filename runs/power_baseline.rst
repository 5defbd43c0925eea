Power baseline of release 1.2
=============================

Release 1.2 draws 40.81 mW in its core (81.67 mW in all, less 40.86 mW in the
pads) in the sustained workload at the typical corner. Release 2.0 is to bring
the core to 34.7 mW or less (85%, a saving of 6.1 mW) by clock gating, as the
plan's section "Release 2.0: power recovery, built from RTL" and finding H2 of
the design review ask. This record gives the baseline, by kind, by unit and by
register group, with each group's activity in the workload and the saving that
each planned gate can be expected to bring. The planned gates add up to about
13.6 mW, so they reach the goal with room.

The run
-------

Every figure comes from release 1.2's sign-off run in the build cache,
``build/eco/work/signoff/decoupage_1_2`` (configuration
``signoff/decoupage_1_2.toml``, the run of the release record's ``make signoff``
in this workspace). Its report reads::

    SIGNOFF PARTIAL decoupage_1_2: 28 passed; not applicable: lock, rebuilt, levels, faults, record; not run: drc
    power: 81.67 mW on the run test=workload, mode func, corner typ_1p20V_25C

The power check passed, with 100% of 151,933 pins annotated from the
workload's own gate-level run (no cell delays, so glitch power is left out).
Its inputs are still in the build cache with the sums that the report holds:

======================================  ===========  ===============================
Input                                   SHA-256      Now, or the manifest it equals
======================================  ===========  ===============================
``build/flow_1_2/final.odb``            034fce85...  unchanged
``build/flow/final.odb``                83373bbd...  unchanged
``build/flow_1_2/final.gds``            5d69ca6b...  unchanged
``build/synth/decoupage.v``             30f6f105...  unchanged
Routed DEF beside the database          5b366f7a...  ``runs/manifest_1_2.sha256``
Routed netlist beside the database      9937a3f6...  ``runs/manifest_1_2.sha256``
                                                     and ``runs/manifest_1_1.sha256``
The run's own DEF of the database       5b366f7a...  ``runs/manifest_1_2.sha256``
======================================  ===========  ===============================

The ``build/`` paths are those of the patched tree, whose build folder is
``build/eco/work``. The routed DEF equals release 1.2's manifest and not release
1.1's (d0ddb514...), as a metal-only change must. The routed netlist equals both
manifests, which carry the same netlist. The netlist that the run wrote from the
database for its own use (e3f02b7d...) differs from the flow's in the order of
its wire declarations and in the names of a few nets that it read back from the
DEF, not in its cells. ``build/synth/decoupage.v`` is the synthesized reference
of the equivalence check, which no manifest holds.

The RTL of the release, which the run read, is the RTL of commit 038542b: each
of its files has the sum that the report gives. The register groups' load
enables below come from that RTL.

Core power by kind
------------------

=========================  ==========  =============
Kind                       Power (mW)  Share of core
=========================  ==========  =============
Clock network              13.292      0.326
Sequential                 22.087      0.541
Combinational              2.787       0.068
SRAMs                      2.644       0.065
Core                       40.810      1.000
Pads                       40.863
Leakage, within the above  0.012       0.000
=========================  ==========  =============

These are the run's own figures. The script adds up the instance table by kind
and fails where a sum differs from a figure by more than 0.001 mW. The clock
network holds the tree builder's buffers, the configuration unit's 69 clock
gates and the pixel clock mux. Flops and clock buffers are 87% of the core.

Core power by unit
------------------

============  =====  ==========  ==========  =================  ==========  ==========  =====
Unit          Flops  Flops (mW)  Logic (mW)  Clock leaves (mW)  SRAMs (mW)  Total (mW)  Share
============  =====  ==========  ==========  =================  ==========  ==========  =====
u_lanes       2074   9.773       1.717       3.853              1.283       16.626      0.407
u_estimator   515    2.728       0.287       0.966              1.295       5.275       0.129
u_trunk       649    2.988       0.006       1.234              0.066       4.295       0.105
u_tx_fifo     842    3.336       0.160       1.510              0.000       5.006       0.123
u_rx_fifo     258    0.816       0.081       0.360              0.000       1.257       0.031
u_config      2556   1.295       0.160       0.429              0.000       1.884       0.046
u_mbist       47     0.242       0.000       0.093              0.000       0.335       0.008
u_classifier  65     0.342       0.074       0.138              0.000       0.554       0.014
u_video_rx    56     0.247       0.061       0.085              0.000       0.394       0.010
u_panel_tx    56     0.221       0.112       0.117              0.000       0.450       0.011
clock tree    0      0.000       0.000       4.354              0.000       4.354       0.107
the rest      8      0.100       0.128       0.153              0.000       0.380       0.009
Core          7126   22.088      2.786       13.292             2.644       40.810      1.000
============  =====  ==========  ==========  =================  ==========  ==========  =====

A flop belongs to the unit that its name gives. The routed netlist is flat, so
each logic cell is followed forward through other logic to the pins that it
reaches (a flop's D or scan input, an SRAM input, a clock gate's enable, a pad)
and its power is split evenly over the register groups and units found there.
Each clock buffer's power is split over its sinks, so a leaf's power goes to the
groups of the flops that it clocks. What drives only other clock buffers (the
upper levels and the mux) stays in the clock tree row, and the configuration
unit's clock gates are counted in its own clock column. The rest holds the reset
synchronizers, the scan lockup latches, the reset and scan enable trees and the
logic in front of the pads.

The lanes' largest blocks, with the logic and clock leaves that each carries:

===========================================  =====  ==========  ==========  =================  ==========
Lanes block                                  Flops  Flops (mW)  Logic (mW)  Clock leaves (mW)  Total (mW)
===========================================  =====  ==========  ==========  =================  ==========
Pair buffer (``buffer``)                     400    1.604       0.055       0.724              2.383
Stage a (pixel, level, base, slope)          220    1.058       0.180       0.404              1.642
Stage b (pixel, level, rail products, gain)  280    1.402       0.441       0.519              2.361
Stage c (drop, gain, code)                   164    0.797       0.069       0.295              1.161
Stage d (correction, code)                   132    0.654       0.608       0.235              1.497
Stage e (code)                               48     0.229       0.031       0.085              0.344
Window words (``window_word_q``)             128    0.591       0.000       0.237              0.828
MBIST capture of three SRAM ports            192    0.984       0.000       0.354              1.338
Window write data (``window_data_q``)        64     0.322       0.001       0.120              0.443
Recursion (drop, current, drop_a_q)          74     0.348       0.129       0.140              0.615
SRAMs (1.283 mW) and their inputs                   0.000       0.130       0.045              1.457
===========================================  =====  ==========  ==========  =================  ==========

In the other units the largest are the send FIFO's storage (800 flops, 4.76 mW
with its leaves), the receive FIFO's storage (224 flops, 1.03 mW), the trunk
engine's bank words ``total_word_0`` and ``total_word_1`` (128 flops, 0.79 mW)
and its two MBIST captures (0.89 mW), and the estimator's stage c (85 flops,
0.64 mW) and window data (64 flops, 0.48 mW). The full table by stage and group,
for every unit, is in ``build/power_baseline/tables.rst`` after ``make power-baseline``.

Flop power behind a stopped clock
---------------------------------

The configuration unit's gain tables and active registers sit behind its clock
gates, which open only for a write. Their flops measure the power of a flop
whose clock is stopped:

=====================================================  =====  ===============
Flops                                                  Count  Power each (uW)
=====================================================  =====  ===============
Configuration unit, gate open less than 1% of cycles   2395   0.192
Configuration unit, free clock                         161    5.188
Core clock, free, D and Q never toggle                 998    5.127
Clock gate cell, each of the configuration unit's      69     1.772
=====================================================  =====  ===============

A flop on the free core clock therefore draws about 5 uW whatever its data does,
and almost nothing once its clock stops. The configuration unit has about 35
flops behind each gate.

Register group activity
-----------------------

The load enables come from an RTL run of the workload
(``+test=workload +period_ns=8.474``, 65,040 core cycles) of the locked bench
with the RTL of commit 038542b, built in Verilator with a counting module bound
into ``decoupage_core``. The module samples each group at every edge of its
clock and counts the cycles in which the RTL's own load condition is high, the
cycles in which the planned gate would be open, the cycles in which any bit
changes and the changes that follow a closed gate. The bench passed (30 rows
checked, 0 errors) with the same latency and line rate as the sign-off run.

The D change per bit is the Q pin's toggle rate in the sign-off activity divided
by the clock rate, which the activity gives as 2.36015e8 toggles a second on
CLK_CORE (118.0 MHz) and 1.60001e8 on VIN_CLK (80.0 MHz, the receive FIFO's
write clock). The RTL run's own rate per bit agrees with it in every group, but
for ``rail_low_b`` (0.077 against 0.069), of whose 72 RTL bits synthesis kept
56 flops.

=========================================  =====  ================  ===============  ========  =========  ==================
Register group                             Flops  D change per bit  Any bit changes  RTL load  Gate open  Changes suppressed
=========================================  =====  ================  ===============  ========  =========  ==================
Lanes stage a, ``gen_color.base_a``        72     0.092             0.232            1.000     0.236      0.001
Lanes stage a, ``level_a``                 52     0.015             0.181            0.237     0.237      0.000
Lanes stage a, ``pixel_a``                 48     0.100             0.237            1.000     0.236      0.000
Lanes stage a, ``gen_color.slope_a``       48     0.089             0.232            1.000     0.236      0.001
Lanes stage b, ``rail_high_b``             72     0.063             0.460            1.000     0.236      0.224
Lanes stage b, ``gen_color.gain_b``        72     0.107             0.237            1.000     0.236      0.001
Lanes stage b, ``rail_low_b``              56     0.069             0.460            1.000     0.236      0.224
Lanes stage b, ``pixel_b``                 48     0.100             0.237            1.000     0.236      0.000
Lanes stage b, ``level_b``                 32     0.000             0.002            1.000     0.236      0.000
Lanes stage c, ``gen_color.gain_c``        72     0.107             0.237            1.000     0.236      0.001
Lanes stage c, ``gen_color.code_c``        60     0.087             0.237            1.000     0.236      0.001
Lanes stage c, ``drop_c``                  32     0.036             0.431            1.000     0.236      0.209
Lanes stage d, ``gen_color.correction_d``  72     0.043             0.307            1.000     0.236      0.076
Lanes stage d, ``gen_color.code_d``        60     0.087             0.237            1.000     0.236      0.001
Lanes stage e, ``gen_color.code_e``        48     0.091             0.299            1.000     0.236      0.063
Lanes ``drop_state``                       28     0.079             0.237            0.237     0.237      0.000
Lanes ``gen_pair_recursion.drop_a_q``      28     0.079             0.237            1.000     0.236      0.224
Lanes ``current_state``                    18     0.067             0.237            0.237     0.237      0.000
Lanes ``buffer`` (8 entries)               400    0.010             0.226            0.028
Lanes ``window_word_q`` (2 banks)          128    0.049             0.236            1.000
Lanes ``window_data_q``                    64     0.101             0.490            1.000
Lanes row constants (4 groups)             81     0.000             0.000            0.000
Lanes ``pending_*`` (3 groups)             50     0.000             0.000            0.000
Lanes MBIST captures (3 ports)             192    0.000             0.000            0.000
Estimator stage b, ``b_pixel``             24     0.211             0.502            1.000     0.490      0.012
Estimator stage c, ``c_pixel``             24     0.211             0.502            1.000     0.490      0.012
Estimator stage c, ``c_current_r``         16     0.199             0.478            1.000     0.490      0.000
Estimator stage c, ``c_current_g``         16     0.199             0.472            1.000     0.490      0.000
Estimator stage c, ``c_current_b``         16     0.178             0.470            1.000     0.490      0.000
Estimator stage d, ``d_pixel``             24     0.211             0.502            1.000     0.490      0.012
Estimator ``window_data`` (2 halves)       64     0.101             0.490            0.245     0.245      0.000
Estimator ``prefix_total``                 27     0.163             0.489            0.490     0.490      0.000
Estimator ``running_sum``                  18     0.123             0.486            0.490     0.490      0.000
Estimator ``feed_left``, ``feed_right``    32     0.000             0.000            0.000
Estimator ``lut_write_data_q``             16     0.004             0.012            0.012
Trunk ``total_word_0``, ``total_word_1``   128    0.000             0.000            1.000     0.075      0.000
Trunk ``distance_left``, ``_right``        72     0.000             0.000            0.001     0.075      0.000
Trunk ``frame_total_left``, ``_right``     52     0.000             0.001            0.001     0.075      0.000
Trunk ``remaining_left``, ``_right``       52     0.000             0.000            0.001     0.075      0.000
Trunk ``product``                          36     0.004             0.019            0.069     0.075      0.000
Trunk ``total_write_data``                 32     0.000             0.000            0.000     0.075      0.000
Trunk ``gain_shift``                       16     0.003             0.023            0.067     0.075      0.000
Trunk ``trunk_left``, ``trunk_right``      32     0.000             0.000            0.002     0.075      0.000
Send FIFO ``storage`` (16 entries)         800    0.005             0.235            0.015     0.015      0.000
Receive FIFO ``storage`` (8 entries)       224    0.033             0.723            0.090     0.090      0.000
MBIST ``state``, ``wait_count``, bus       20     0.000             0.000            1.000     0.000      0.000
MBIST ``address``, ``element``, ``phase``  13     0.000             0.000            0.000     0.000      0.000
=========================================  =====  ================  ===============  ========  =========  ==================

"Any bit changes" is the share of cycles in which at least one bit of the group
takes a new value. For the FIFO storage and the pair buffer the load and the
gate are per entry (a write of that entry), so their share is the mean over the
entries. "Changes suppressed" is the share of cycles in which the group changed
although its planned gate was closed. Those are loads of values that no valid
pixel uses in the RTL's design (the rail products and drop of cycles without a
pixel, for example), which the gate removes. That release 2.0's gated RTL still
gives the same outputs is for its own equivalence check and bench to show, not
for this count.

The lanes' pipeline carries a pixel pair in 23.6% of core cycles, the
estimator's stages a word in 49.0%, and the trunk engine works on a row job
(feed stored, walk, or multiply) in 7.5%. The MBIST controller is idle all
through the workload, and the send FIFO writes each of its 16 entries in 1.5%
of cycles.

Expected saving of each planned gate
------------------------------------

For each gate the flops save (1 - open) x (group power - flops x 0.192 uW), and
the leaf buffers behind the gate save (1 - open) x their power. Each gate costs
one clock gate cell of 1.772 uW for each 35 flops (scaled to the pixel clock for
the receive FIFO).

==========================================  =====  ==========  =====  ===============  ===========  ================  =====  ===========
Gate, open on                               Flops  Flops (mW)  Open   Flops save (mW)  Leaves (mW)  Leaves save (mW)  Cells  Saving (mW)
==========================================  =====  ==========  =====  ===============  ===========  ================  =====  ===========
Lane stage a, slot_valid[3]                 220    1.058       0.236  0.776            0.404        0.309             7      1.072
Lane stage b, slot_valid[4]                 280    1.402       0.236  1.030            0.519        0.396             8      1.412
Lane stage c, slot_valid[5]                 164    0.797       0.236  0.585            0.295        0.225             5      0.801
Lane stage d, slot_valid[6]                 132    0.654       0.236  0.480            0.235        0.179             4      0.653
Lane stage e, slot_valid[7]                 48     0.229       0.236  0.168            0.085        0.065             2      0.229
Lane recursion, slot_valid[3] or row start  74     0.348       0.236  0.255            0.140        0.107             3      0.356
Estimator stage a, word_valid               34     0.204       0.490  0.101            0.060        0.031             1      0.130
Estimator stage b, a_valid                  34     0.181       0.490  0.089            0.060        0.030             1      0.118
Estimator stage c, b_valid                  82     0.466       0.490  0.230            0.146        0.074             3      0.299
Estimator stage d, c_valid                  42     0.251       0.490  0.124            0.074        0.038             2      0.158
Estimator sums and window, d_valid          109    0.555       0.346  0.349            0.200        0.131             4      0.473
Trunk engine, row job                       449    1.976       0.075  1.749            0.820        0.759             13     2.484
Send FIFO, entry write                      800    3.169       0.015  2.971            1.446        1.425             23     4.355
Receive FIFO, entry write                   224    0.663       0.090  0.564            0.290        0.264             7      0.819
MBIST controller, request or busy           33     0.170       0.000  0.164            0.064        0.064             1      0.225
All planned gates                           2725   12.123             9.635            4.838        4.097             84     13.584
==========================================  =====  ==========  =====  ===============  ===========  ================  =====  ===========

The gate cells cost 0.145 mW in all, which the saving column includes. The
planned gates save about 13.6 mW against the 6.1 mW that the goal needs, which
would bring the core to about 27.2 mW. The send FIFO's storage and the trunk
engine's registers alone, both of which load in a few percent of cycles, give
6.8 mW. The lanes' five stages and recursion give 4.5 mW.

Gates that the plan does not name would add to it: the lanes' pair buffer (400
flops, written in 2.8% of entry cycles), the window words (128 flops, needed in
23.6% of cycles), the capture registers of the eight SRAMs' MBIST ports (368
flops, never loaded in the workload), and the row constants and held row request of the
lanes (131 flops, loaded 30 times in the run or never). Together these hold
about 4.7 mW of flops and 1.9 mW of leaves.

The script
----------

``scripts/power_baseline.py`` writes the counting module and its bind from its
own table of register groups (``counters``), and reads the run's report,
instance table, activity table and routed netlist, the counts of the RTL run and
the two manifests (``tables``). It writes the tables of this record to
``build/power_baseline/tables.rst``. It fails with a message on a missing file, column,
figure or group count, on a line of the instance or activity table that it
cannot read, on a netlist statement that it cannot read, on an instance with
power that the netlist lacks, and on sums that do not reproduce the run's
figures. ``make power-baseline`` runs everything from the RTL of commit 038542b
(``git show`` into ``build/power_baseline``) to the tables. It took about 20 s to build
the bench, 1.2 s to run the workload and 3 s for the tables.

``make power-baseline-bad`` gives the script a copy of the instance table
without its leakage column. It failed, as it must::

    power baseline: build/power_baseline/bad/power/instances.tsv: the columns are ['instance', 'cell', 'internal_w', 'switching_w', 'total_w'], not ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']

A run with a missing report failed as well (``report.json is missing``).

Not checked
-----------

The saving is an estimate from the release 1.2 netlist, not a power run of a
gated design. It keeps each flop's data power in proportion to the open share,
so it overstates the saving of groups whose data toggles often (the lanes' and
estimator's stages, by up to a tenth). It leaves out the enable muxes that
synthesis can drop once a gate replaces them, the logic that no longer sees the
suppressed changes, and the upper levels of the clock tree (4.35 mW), which keep
running up to the gates. Leaf buffers are counted by their share of sinks, as if
the tree builder gave each gate leaves of its own. The number of gate cells
follows the configuration unit's 35 flops a gate. The activity is that of one
workload, and the MBIST controller, idle in it, runs only in test. Glitch power
is not in the run's figures. The RTL run was made in Verilator only.
