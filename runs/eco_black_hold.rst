Black level hold as an ECO on release 1.0
=========================================

Release 1.1 adds BLACK_LEVEL (index 0x06, bit 0 BLACK_HOLD) to release 1.0 by an
ECO on the routed release 1.0 database. Release 1.0's RTL, constraints, scripts,
bench and sign-off configuration are unchanged, and ``make signoff`` still builds
and signs release 1.0 off from them first. This record covers the patch, the
layout edit and its figures. The figures come from the release run of release 1.1
(runs/release_1_1.rst), unless a line names another run.

The patch
---------

``eco/black_hold.patch`` changes four RTL files, the model, the case generator and
three case files. ``make eco-tree`` lays a copy of the tree in ``build/eco/tree``
and applies it there.

==============================  ===================================================
File                            Change
==============================  ===================================================
``rtl/config_unit.sv``          0x06 alone passes the register range check. A
                                shadow copy loads on an enable (one bit does not
                                pay for a clock gate), the active copy sits in the
                                active registers' block on their gated clock
``rtl/correction_lanes.sv``     A row copy loads with the other row constants
``rtl/correction_lane.sv``      In stage c a subpixel of code 0 under the hold
                                loads zero gain and zero code
``rtl/decoupage_core.sv``       The active copy's wire to the lanes
``model/``, ``tests/cases/``    The model's register and hold, and the new parts
                                of packets, reset_core and reset_pin (see the
                                verification guide, Release 1.1 parts)
==============================  ===================================================

The row copy holds BLACK_HOLD alone. With CORRECT_EN at 0 the offset and drop are
zero, so a code of 0 leaves as 0 with or without the hold, and a term of
CORRECT_EN in front of the hold would be a gate that no output can see.

The patched RTL, synthesized with release 1.0's script, has 32,944 cells, 206
more than release 1.0's netlist of the same script, and 7,126 registers, three
more. It is the reference for sign-off's equivalence check (``files.synth``).

The edit
--------

``flow/eco.tcl`` reads the routed release 1.0 database, times the registers that
it is about to change on sign-off's release 1.0 parasitics, and then edits the
netlist by hand-written rules that find every object by its register name. No
release 1.0 cell is removed, moved or resized. New gates stand between the
existing logic and the D pins of 157 existing registers.

================================  =====  ==========================================
Part                              Cells  What
================================  =====  ==========================================
BLACK_LEVEL packet decode         15     decide_packet, the CRC match, address
                                         word 0x000006 and last index 0x06, from
                                         43 register bits
Copies of the decode              4      Buffers of at most seven loads each
Payload write start               24     write_active, write_target, write_table,
                                         write_slot, write_index and
                                         write_remaining take an accepted register
                                         packet's values
ADDRESS_ERROR kept                6      The flag's register keeps its own value,
                                         less a STATUS_CLEAR in the same cycle
Shadow and active copies          5      Index 0x06 write decode, enable mux, two
                                         registers
Row copy                          6      Load mux on the row start, the register,
                                         four buffers
Stage c hold, six subpixels       162    Per subpixel two NOR4 on the stage b
                                         code, three AND3 copies of the hold and
                                         22 gates in front of gain_c and code_c
Scan links                        6      A delay cell in front of and behind each
                                         new register
Total                             228
================================  =====  ==========================================

The row start is found through row_correct's D logic, an AND-OR of CORRECT_EN
with the select, which the script checks before it uses it. The row start in
release 1.0 already drives six loads, so it takes the new mux without a buffer.

Each gate in front of a D pin is placed at its register, and every other new
cell at the mean of the pins that it connects. The fill within two rows and 10 um
of each new cell is taken out (2,361 fill cells), the cells are legalized with
every release 1.0 cell locked at its status, and the rows are filled again at the
end. A first version placed the D-pin gates at the mean of their pins too, which
split each long wire from the adder into two, with the weaker gate driving the
second half: the worst path through a new cell then had 0.458 ns of setup, and
placing the gates at their registers brought it to 2.154 ns.

Each new register takes a leaf of the tree that clocks its RTL neighbour, with
fewer than eight sinks and with every sink clocked within 0.15 ns of that
neighbour: the one nearest to the neighbour. The tree builder fills most leaves
with eight sinks, so the nearest leaf with room can lie far from the neighbour,
and the register is then placed at the leaf's buffer, where the clock wire stays
short and a data wire makes the distance. Each register takes the nearest reset
and scan enable nets of its neighbour's source with room for one more load, and
goes into the scan chains behind the nearest core-tree flop whose successor is a
core-tree flop, one new register a link.

============================  ========================  ======  ======================
Register                      Clock leaf                Sinks   Scan chain, behind
                                                        before
============================  ========================  ======  ======================
``shadow_black_hold``         core clock (free),        6       1, gen_buffer[9]
                              clknet_leaf_129                   slot_word[10]
``black_hold`` (active)       active registers' gated   2       2, drop_state[13]
                              clock, clknet_leaf_122,
                              CORRECT_EN's own
``row_hold_black``            core clock (free),        7       1, gen_buffer[10]
                              clknet_leaf_129                   slot_word[10]
============================  ========================  ======  ======================

Each register stands 5 um from its leaf's buffer. The row copy's leaf is the
shadow copy's, in the configuration unit, and its four buffered copies carry the
hold to the lanes. Chains 1 and 2 grow to 1,783 and 1,781 flops, and the chains
stay within 0.2% of each other.

Four faults of earlier versions were found in the routed report or by sign-off
and mended:

* The row copy's output went straight to its successor's scan input, and hold
  failed there by 0.161 ns, since the two hang on different leaves. A delay cell
  now stands in each new link, in front of each new register and behind it.
* The zero detectors were NOR4 gates of the smallest size, and one drove its
  three copies of the hold over 550 um with a 2.8 ns slew. They are now of the
  next size, the copies AND3 of the next size, and each copy drives the eight
  registers nearest each other along the lane.
* The nearest leaf with room for the row copy was the status registers', which
  the tree clocks 1 ns early on purpose, so the row copy came 0.88 ns early. A
  leaf now qualifies only if its sinks are clocked as the neighbour is.
* The row copy then took the nearest on-time leaf with room, 1,980 um from its
  buffer, since it stood beside its neighbour in the lanes, and sign-off's clock
  check failed the slew at its clock pin (300 ps against 150 ps) in the first
  release run of release 1.1. The register now goes to its leaf's buffer.

The changed nets are routed by an incremental global route and the router's
detailed route, which took 2.6 s. Three antenna violations on rerouted nets were
bridged by the router itself, and check_antennas then found none.

Timing through the new cells
----------------------------

Before the edit, ``flow/eco.tcl`` times the 157 registers that it gates on
sign-off's parasitics of release 1.0. After routing, ``make eco-paths`` times
every path through an output pin of a new cell on the ECO's own extraction, in
the layout of commit 7acdd5c in the workspace (the release run builds the same
layout).

=====  ================  ============================  ============================
Mode   Corner            Gated registers before,       Through new cells after,
                         setup and hold (ns)           setup and hold (ns)
=====  ================  ============================  ============================
func   slow_1p08V_125C   +2.393 and +0.455             +2.146 and +0.568
func   fast_1p32V_m40C   +6.009 and +0.154             +5.918 and +0.200
shift  slow_1p08V_125C   +32.974 and +0.455            +32.727 and +0.568
shift  fast_1p32V_m40C   +36.590 and +0.154            +36.499 and +0.200
mbist  as func           as func                       as func
=====  ================  ============================  ============================

The worst setup path through a new cell runs from row_correct through the offset
mux and the code adder to a gate in front of ``gen_lane[1]`` color 0
``code_c[8]``, at +2.15 ns. The worst hold path runs from ``gain_b[3]`` through
its new gate to ``gain_c[3]`` of the same subpixel, at +0.20 ns, where it was
+0.154 ns before on the direct wire.

.. image:: ../doc/eco_black_hold.png

The picture (``make eco-picture``) marks the new cells 12 um larger than they are:
the configuration unit's in blue, the lanes' in red and the three registers in
black, over the SRAMs (green) and the pads (blue bars).

Sign-off
--------

The ECO's sign-off configuration passed every check under the release bars in
the release run: equivalence with the resynthesized patched RTL and the RTL
check, the frozen table (ports, pins, pin order, outline, placement and clock
tree unchanged but for the three new registers), the goals, timing in every mode
at every corner, DRC and LVS. Setup slack is +0.264 ns (+0.268 in release 1.0)
and hold slack +0.051 ns (the same). The per-mode table is in
runs/release_1_1.rst. The frozen check counts 228 cells added, none removed,
moved or resized, and 592 nets rerouted.

Estimate and goals
------------------

The estimate of cells is the count of the gates that the change needs, in the
table above: 228. The estimate of nets is the count of nets whose pins the edits
change, which the script prints: 500 (228 new nets, and the old nets that gain or
lose a pin). The router may also move neighbours out of the way, which the
estimate leaves out. The ECO configuration's goals allow twice each, 456 cells and
1,000 nets, and nothing moved or removed.

Spare cells
-----------

Release 1.0 holds no spare cells, so the ECO changes base layers. A metal-only
version would have needed spare cells of at least these types and counts, placed
beforehand within reach of the configuration unit and of both lanes: 149
``nor2b_1``, 18 ``and3_2``, 12 ``nor4_2``, 11 ``nor4_1``, 8 ``mux2_1``, 7
``and4_1``, 4 ``buf_2``, 4 ``buf_4``, 3 ``or2_1``, 2 ``inv_1``, 1 ``and2_1``, 6
``dlygate4sd3_1`` and 3 scan flops ``sdfrbpq_1``. The 149 gates in front of the
stage c registers would have to lie along 1 mm of each lane.

Release 1.0's bench on the patched RTL
--------------------------------------

``make eco-bench-1-0`` builds release 1.0's bench with its own cases against the
patched RTL and runs all twelve runs: all pass. To see the target fail, the
patched RTL was changed in a scratch copy to the plan that the review turned down
(the hold as CONTROL[1]): overrun, packets, reset_core and reset_pin then fail,
since they write CONTROL with random unused bits and expect codes of 0 to leave
corrected.

Mutants
-------

Sign-off's own draw of mutants on the patched RTL is release 1.0's draw at the
lines that the patch moved: 86.7% of 30 and 80.0% of 20 caught, the same
survivors, and no mutant in the new logic. Two other draws were run as a probe,
``signoff run signoff/decoupage_eco.toml --only mutants --seed N`` in the patched
copy of the release run. Neither put a mutant into the new logic either, and both
miss the bar over all modules: seed 2 caught 19 of 30 (63.3%) and 15 of 20 in
control logic, seed 3 caught 24 of 30 (80.0%) and 16 of 20. Their survivors lie in
release 1.0's MBIST ports and controller, FIFOs, panel transmitter, trunk engine
and resets that no run takes, and stay listed in the README without a better test.
