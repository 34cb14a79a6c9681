crossings-1: written reasons of two crossings
=============================================

The crossing check takes an entry of scheme ``other`` on its written reason
alone and prints it as not verified, so the reason is what the check rests
on. Two reasons in every configuration (``evaporite``, ``evaporite_eco``,
``evaporite64`` and ``evaporite64_power``) said something that is not true.

- ``rst_n`` into the SPI domain (entry ``other/rst_n#2``, modes ``func`` and
  ``mbist``) was said to rise only while ``spi_sck`` is stopped. The
  Evaporite-GRC specification, section Resets, lets ``rst_n`` rise in the
  middle of a transfer, the interface's SPI section says what then happens to
  the frame, and design review finding R4 is that case. The common
  constraints' reset comment said the same.
- The FIFO words (entry ``qualified/u_core.u_fifo.g_entry*``) were said to be
  read two sample clocks after they are written. The write pointer reaches the
  read side through two ``core_clk`` flops, so a word has been stable for at
  least two core clocks when it is first read.

Neither crossing is unsafe, so only the reasons and the comment changed
(commit ``aee0a1c``). At a release of ``rst_n`` against a running
``spi_sck``, the SPI flops whose D differs from Q at that edge can go
metastable. These are the first flop of the bit counter and of the shift
register, because the command, the held request words, the request toggles
and ``miso_bit`` load nothing in a frame's first bit. The frame does no harm
because the core is not armed until it has seen ``spi_cs_n`` high after the
release. Requests of that frame reach the core and are dropped, and once the
core is armed ``spi_cs_n`` high clears the framing flops. Arming takes at most
three core clocks (two synchronizer flops and ``armed``), inside the 50 ns
that ``spi_cs_n`` must stay high, so the next frame starts from cleared
framing flops. A later change that weakened the arming would now contradict
the written reason.

No exception, cell or wire changed. The hand-off SDC copies of all four view
folders differ from the earlier ones in the comment lines alone.

Runs
----

The working tree at ``aee0a1c``, with ``build/`` empty, rebuilt each layout
with ``make base``, ``make eco``, ``make e64`` and ``make power`` and
their GDS. Each routed DEF equals its release's (``check-base``,
``check-eco``, ``check-e64``, ``check-power``), so the constraint comment
changed no layout. ``signoff run CONFIG --only crossings`` then ran on each
configuration with an output folder of its own, and ``--only rebuilt`` after
``make views`` (``eco-views``, ``e64-views``, ``power-views``). The commits
after ``aee0a1c`` change documents and records only. The four flows and the
crossing and ``rebuilt`` checks took 80 minutes side by side, most of it the
GDS merges.

================= ========== ========= ============================= ======================
Configuration     Crossings  Items     ``other/rst_n#2`` (SPI reset)  ``rebuilt``
================= ========== ========= ============================= ======================
evaporite         PASS       15 of 15  95 crossings                  PASS, 10 of 10
evaporite_eco     PASS       15 of 15  95 crossings                  PASS, 10 of 10
evaporite64       PASS       15 of 15  95 crossings                  PASS, 10 of 10
evaporite64_power PASS       15 of 15  95 crossings                  PASS, 10 of 10
================= ========== ========= ============================= ======================

The 95 crossings of the SPI reset entry in each mode are the bit counter (6
flops), command (8), shift register (32), ``miso_bit``, the held write
address (7) and data (32), the held read address (7) and the two request
toggles. Lines of the ``evaporite64_power`` run::

   PASS  crossings    15 of 15 items passed
        note: listed with a reason, and not verified: other/rst_n, other/rst_n#2, other/u_core.u_spi.read_hold, other/u_core.u_spi.armed
   SIGNOFF PARTIAL evaporite64-power (not signed off): 1 passed; not run: lock, design, bench, ...

The check passed before the change as well, in the whole sign-off runs of
every release (signoff-5, signoff-10, signoff-12 and signoff-14), because it
takes an ``other`` entry on its reason without judging the reason.
What changed is that the reason of ``other/rst_n#2`` is now the argument that
holds. Only the crossing and ``rebuilt`` checks ran; no whole sign-off run
was made, because no input of any other check changed.
