Equivalence of the placed netlist
=================================

CI proves the netlist of the last stage that it runs, global placement, equal to
the RTL (``make equiv-ci``). The placed netlist differs from the synthesized one by
the scan flops that the flow swaps in (not yet stitched) and by the buffers and
sizes of placement repair.

The first proof, with SCAN_EN held at 0, found every one of the 7,123 scan flops
different::

  Found difference for PO: u_core.u_lanes.u_ofs.u_macro.A_BM[23] (index 0)
  diagnosis: points that differ, with registers paired by name or behaviour (7123)
  Verdict: NOT-EQUIVALENT (exit 1)

A two-flop case showed the cause. The checker reads a pad cell from its Liberty as a
box compared at its pins, so the constant on the SCAN_EN port stops at the pad, and
the scan enable of every flop is free. The synthesized netlist had passed because
the scan enable reached only the clock gates there.

The pads are now read as plain functions (``scripts/equivalence_pads.v``), and the
proof passes::

  Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...,
  assuming inputs held at constants: SCAN_EN=0

It takes about two minutes at four threads. A copy of the placed netlist with one
NAND changed into a NOR was refused (exit 2, no proof), which fails the CI step as
it should.
