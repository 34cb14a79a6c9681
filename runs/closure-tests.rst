closure-tests: cells by unit, surviving mutants, quiet cycles on the netlist
============================================================================

Cells by unit (run units-1)
---------------------------

The flat synthesis gives 40,266 cells at 24 lanes (run syn-2, pads and SRAMs
included), about 9,000 over the plan's 31,000, and its flat netlist does not
say where. ``make unit-count`` runs a second, report-only synthesis that
keeps every unit as a module, on the frozen RTL (``286d7b4``) at 4 threads:
39,903 standard cells against the flat 40,203, so each unit's figure is
within 1% of the flat netlist. The table by unit is in the specification,
section Units. The excess is in the plan's estimates, not in dead logic:

============================== ========= ========
Unit                           Estimate  Measured
============================== ========= ========
lanes, broadcast, drain        19,000    20,708 (785 cells a lane, 600 planned)
transform and averaging        3,000     5,577
tracker                        4,000     5,876
SPI and register file          1,500     2,401
SRAM read registers            none      1,126
all units                      31,500    39,903
============================== ========= ========

A second run in the same target, free to drop registers, finds 38 register
bits that no output needs; 6 are already dropped by the flow's synthesis, and
the other 32 (under 0.1% of the cells) are listed in the specification. No
RTL change follows from the count.

Surviving mutants (runs mut-1, mut-2)
-------------------------------------

mut-1 (``signoff run ... --only mutants`` on the bench of commit ``5df2268``)
caught 28 of 30 mutants, 20 of 20 in control logic. mut-2, on the bench of
commit ``ba2a7d4``, catches 29 of 30 and 20 of 20, and every bench run passes:

- Mutant 18 (every SPI write frame also issues a read) is killed by a new step
  of the ``regs`` run that reads back with the core clock stopped.
- Mutant 17 (``~bist_en`` stuck at 1 in the read strobe of ``u_map_ram2``'s
  read register) survives. ``make bist-proof`` proves with ``test_mode`` low
  that the soft reset is on whenever ``bist_en`` is high, so no functional
  access reaches a map bank during BIST and the strobe cannot differ; the same
  job with ``test_mode`` free fails, as it should. The proof is of that
  condition, not an equivalence of the mutant with the design at the ports,
  and the case with ``test_mode`` high is not tested. It stays a listed miss.

Quiet cycles around the BIST enable on the netlist (finding R6)
---------------------------------------------------------------

The netlist BIST run (``make gate``) now runs 3,000 cycles of datapath traffic
before it starts BIST, and a monitor bound into the kit's SRAM models checks,
at each macro's pins, that no access falls in the cycle before a change of
``A_BIST_EN`` or in the cycle that first samples it. On route-1's netlist and
on the placed netlist: 7 macros, 14 edges, 258 functional accesses before
BIST, no violation, BIST passes. With the monitor asking two quiet cycles,
every macro fails, so the engine leaves exactly the one cycle that the rule
asks. A netlist copy with map bank 1's BIST enable moved onto the edge still
passes BIST and fails the monitor at both edges (``make gate-faults``). The
whole sign-off run's ``make signoff`` repeats this on the routed netlist of
the run that it signs off.
