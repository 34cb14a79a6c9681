closure-antenna: the antenna rule at the pads, on the GDS
=========================================================

The sign-off antenna check judges the routed database against the LEF gate
areas. The output pads' and the bond pad's LEF carry none (the router's own
check says so: ``49 input pins on signal nets have no ANTENNAGATEAREA or
ANTENNADIFFAREA in the LEF (bondpad_70x70/pad)``), so the 15 nets into the
output pads' ``c2p`` inputs were never judged. ``make antenna-gds`` runs
decks that read the gates from the GDS itself.

Decks
-----

- kit: the kit's ``antenna.drc`` as installed, read from the PDK. It joins
  all source and drain diffusion of a net into one diode flag, evaluated with
  every metal connected, so a driver that only a higher metal joins still
  protects the gate at the lower layers, and a protected net is held to the
  deck's higher ratio.
- strict: the same deck with three edits made at run time into ``build/``:
  each layer's cumulative ratio is set to zero only where diffusion of more
  than 0.16 um2 is joined by the metal patterned so far, and the whole-net
  diode flag is dropped. This is the check layer by layer that the kit's
  deck leaves out.
- diode only (trial, not in the target): only diffusion under the diode
  marker layer protects a gate, so no driver counts.

Runs
----

========== ========================= ======== ========= ========== ===========
Run        GDS                       kit      strict    diode only run time
========== ========================= ======== ========= ========== ===========
antenna-1  release 1.0 (route-2)     0        0 (1)     1,777      27 to 32 min
antenna-2  route-3                   0        0         2,075      25 to 27 min
fault      route-3 with the antenna  36       0         -          24 min
========== ========================= ======== ========= ========== ===========

(1) On release 1.0 the check layer by layer ran as a scratch deck of its own
with the same effect (0 markers, 1,921 s, 7.3 GB); the target's derivation
ran on route-3.

Each deck uses about one core whatever its thread setting and about 5 GB;
the two run side by side beside the sign-off command, whose DRC takes about
31 GB. On route-3 all 15 pad input nets carry a diode (``pad_diode_*``) and
show no marker in either deck. The diode-only markers are on core gates with
cumulative ratios from 200 to about 1,500, mostly first failing at Metal5
over the sub-sum SRAMs; the check layer by layer finds their drivers joined
at or below the failing layer, so they are not antennas by the kit's rules
and no diodes were added for them.

Fault
-----

``make antenna-gds-fault`` draws a 2 um Metal2 wire from ``host_irq``'s
``c2p`` pin along the gap under the north pad row into the empty north-east
corner, and a plate that fills the corner: 115,276 um2 on net ``net3022``.
The pad's input reaches diffusion inside the pad on Metal2, so a wire of a
few thousand um2 stays under the limit that the kit's deck gives a protected
net, and the plate takes it over. The target failed, as it should, with the
kit's deck at 36 markers on the pad's six input gates and the strict copy at
none, because the pad joins its own diffusion on Metal2 before the plate's
layer is counted::

   Ant.e_Metal2           6 markers, limit 20000.0
   gate at (1707.48, 2209.01) on the c2p input of u_pad_host_irq, net net3022: Ant.e_Metal2 31531.9 ...
   antenna-gds: FAIL, 36 markers (kit 36, strict 0)
   antenna-gds failed the long antenna on u_pad_host_irq, as it should

No fault was drawn that the strict copy alone would catch, such as a Metal1
antenna on a gate before its diffusion is joined.
