closure-ports: bond pads, port timing and the output pads
==========================================================

The route stage's report of route-2 put ``spi_miso`` at -2.572 ns (``func``,
slow) and -1.311 ns (``shift``, slow), while sign-off passed it at +0.862 ns.
We read what each extraction puts on a port net, count the bond pad once from
the technology's figures, and time every port path with it.

What each extraction counts
---------------------------

A bond pad (``bondpad_70x70``) is a stack of 70 x 70 um plates on Metal2 to
TopMetal2 (no Metal1) outside its pad, joined to the pad's pin by abutment,
so the port nets have no routed wire. The router's extraction of route-2,
repeated in a scratch session with the bond pad's abstract cut down, gives:

==================================================== ================
Bond pad as extracted                                spi_miso (pF)
==================================================== ================
as built, six plates                                 1.6386
no bond pad (pad pin strips and port pin)            0.0207
Metal2 plate alone                                   0.4157
TopMetal2 plate alone                                0.0442
==================================================== ================

So the router's extraction takes every plate for a wire of its own over the
substrate, and its rules give the wide Metal2 plate about four times the
technology LEF's area figure. The same 1.64 pF sat on ``spi_sck``'s port
net, where the board's ``sg13g2_buf_4`` then gave a 2.37 ns edge into the
input pad, and that, not the output pad, was most of the -2.572 ns. The
sign-off extraction's SPEF of signoff-4 holds no ``D_NET`` for any of the 38
port nets, so sign-off counted only pin capacitance there (232.8 fF on
``core_clk``'s port, of which 220.9 fF is the input pad's pin).

The technology LEF's area and fringe figures give 0.101 pF for the Metal2
plate and 0.346 pF for all six plates, each alone over the substrate
(Evaporite-GRC specification, section Port loads). The constraints now add
0.346 pF to every port as wire load for setup and 0.101 pF for hold, and the
router's extraction drops the bond pads first. ``make check-bond-pad``
recomputes both figures, and fails on a copy of the constraints with 0.300 pF
(``BOND PAD FAIL: bond_pad_max 0.3 is not 0.3455 rounded up to the fF``).

Trials with the sign-off timing checks
--------------------------------------

Each trial ran ``signoff run ... --only slack,electrical,clocks`` on the
routed DEF of an uncommitted tree, with the bond pads in the constraints.

========= ================================================ ========== ========== ============
Trial     Change                                           setup (ns) hold (ns)  electrical
========= ================================================ ========== ========== ============
timing-1  bond pads counted, MISO clock from the mux       +0.348     +0.084     4 pads over
timing-2  every output pad 16 mA                           +0.489     +0.068     pass
timing-3  hold margin 0.12 ns                              +0.489     +0.073     pass
timing-4  hold margin 0.15 ns (utilization 53.3%, over)    +0.489     +0.100     pass
route-3   hold margin 0.13 ns, committed                   +0.489     +0.085     pass
========= ================================================ ========== ========== ============

With the bond pad counted, the 4 mA pads of ``host_irq`` and ``scan_out``
drive 10.35 pF, past their delay tables' end at 10 pF, and the electrical
check failed them in every mode (``u_pad_host_irq/pad 1.035e+04 fF (at most
1e+04)``). Every output pad is now ``sg13g2_IOPadOut16mA``, whose tables reach
15 pF. The synthesis that followed moved the worst hold path at the fast
corner (an average register into ``u_map_ram1``'s data pins) from +0.082 to
+0.068 ns, because the last global route and detailed routing leave hold
about 40 to 50 ps under the repair margin; 0.13 ns holds +0.085 ns at 52.8%
utilization.

``spi_miso``
------------

In the 8.3 ns that the host leaves, the board's driver and the input pad take
about 1.7 ns of ``spi_sck``, the output pad 4.55 ns into 10.35 pF, and the
tree and the register the rest. The MISO register is the SPI block's only
falling-edge register, and its inverter hung below a leaf of the balanced
tree: signoff-4 put it 0.53 ns after the mean of the 49 SPI port registers.
The clock tree stage now moves that inverter onto the SPI clock mux's output
as a ``sg13g2_inv_8`` beside the mux, and removes the leaf that fed it alone.
A scratch session on the placed tree gave +0.031 ns before and +0.283 to
+0.299 ns for an ``inv_4`` or ``inv_8`` near the mux, halfway or near the
register. The SPI port registers now lie within 0.12 ns of their mean. A
30 mA pad would gain about 0.18 ns more at 10 pF and was not needed.

Port timing of route-3
----------------------

``make port-timing`` times every port in every mode and corner on the
router's extraction (9 sessions, 10 s in all) and fails on a negative slack;
a copy of the reports with ``spi_miso`` at -0.010 ns fails it. On route-3
the tightest ports at the slow corner are ``spi_miso`` +0.419 ns and
``scan_in[0]`` +0.667 ns (``func``), and every hold slack is above +0.9 ns.
Sign-off's timing of the same layout puts ``spi_miso`` at +0.489 ns and
``scan_in[0]`` at +0.674 ns. The table by port and corner is in the
integration notes, section Port timing.

Not done
--------

- The sign-off extraction still holds no parasitics for the port nets; the
  constraints stand in for the bond pads at sign-off too.
- The figures for the bond pad treat each plate alone over the substrate and
  ignore coupling to the neighbouring bond pads (about 0.4 fF across the
  20 um gap).
