signoff-6: whole sign-off run of the ECO, before its antenna repair
===================================================================

A clean clone of commit ``f7e8b50`` ran ``make signoff FLOW_THREADS=8
SIGNOFF_FLAGS=--record``: release 1.1 rebuilt from ``1fa7f91`` and held to
its digest, the ECO, the GDS and the views. Its sign-off command failed
``rebuilt``, because the committed views were those of an earlier routing,
and was stopped. The clone was fast-forwarded to ``45c9d3f``, which changes
only the committed views, and ``make signoff`` ran again on the same build.

An earlier whole run on the ECO (clone of ``bf3ffa5``, commit ``b483cf3``)
had failed ``grid`` and ``ir`` on open supply pins of the ECO's refill cells
(1,182 pins), and ``routing`` (20 Metal3 shorts, 99 spacing violations) and
``lvs`` (17 shorts) on wires routed across the held nets' patches; both are
fixed in the ECO script (record eco-1), and it is not in the runs table.

The sign-off command failed one check:

::

   FAIL  antenna      0 of 1 items passed, 182 s
           fail nets: 1 nets break an antenna rule: eco_write_odd_tree on Metal3 at
           eco_write_memory_1/A (ratio 217.18, at most 200.00)

Every other check that had finished when this record was written passed:
``lock``, ``rebuilt`` (10 of 10 views), ``design``, ``size``, ``structure``,
``crossings``, ``frozen`` (3 of 3), ``bench`` (17 of 17), ``equiv``, ``rtl``,
``coverage``, ``parasitics``, ``electrical``, ``corners``, ``slack``,
``power``, ``grid``, ``placement``, ``exceptions``, ``constrained``,
``clocks``, ``sdc``, ``routing``, ``macros``, ``ir``, ``gatesim``, ``lvs``
(22 of 22) and ``mutants`` (29 of 30, control 20 of 20; mutant 17 survives
as before). ``drc`` passed too (3 of 3 items, 50 minutes). The command also failed
``faults``: the project's ``damaged_floorplan`` fault runs the floorplan
check on the main flow's ``build/flow/floorplan/geometry.tcl``, which the
ECO's build does not make (its floorplan is release 1.1's, under
``build/base``). Verdict::

   SIGNOFF FAIL evaporite (not signed off): 30 passed; failed: antenna, faults;
   not applicable: levels, record

Of the project's own checks in ``make signoff``: the antenna decks on the
GDS failed (kit deck 0 markers, the stricter layer-by-layer copy 30
markers, not yet read), and ``check-final`` failed ``final/decap_gaps`` (23
stretches of row holding only filler where a 1.92 um decap fits, left where
the ECO's refill put filler beside old filler), with its other 74 items
passing and its fault failing as it should. ``spares-used-fault`` and
``scan-pair-fault`` failed their damaged inputs as they should. The run's
``runs/signoff.csv`` was not committed, since the run failed.

========================== =================== ===================
Figure                     signoff-5 (1.1)     signoff-6 (1.2 ECO)
========================== =================== ===================
setup slack, slow          +0.489 ns           +0.489 ns
hold slack, fast           +0.085 ns           +0.091 ns
clock skew figure          0.993 ns            0.993 ns
cells_added, cells_moved   -                   307, 0
nets_rerouted              -                   686
========================== =================== ===================

The net is the ECO's 4,528 um net from the write data's root buffer to the
seven per-memory buffers, which the router's own antenna check in the ECO's
routing session had passed. The fix is the repair step now at the end of
``make eco`` (commit ``0a2e414``, record eco-1): one diode on that net,
routed alone. On the repaired layout, the sign-off command's ``antenna``,
``frozen``, ``grid``, ``routing``, ``slack`` and ``electrical`` checks pass
(setup +0.489 ns, hold +0.091 ns, ``nets_rerouted`` = 688) (a run of those checks only, on
the working build). No whole run of the repaired layout and no
``--release`` run have been made, so release 1.2 is not signed off.
