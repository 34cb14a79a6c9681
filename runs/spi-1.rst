spi-1: SPI frames cut short, and the spi_miso register's reset
==============================================================

A mutant of ``rtl/spi_slave.sv`` that takes the reset out of the ``spi_miso``
register (the assignment of 0 when ``frame_rst_n`` is low) passed every test
of CI and the sign-off command's function checks. At the chip's ports it shows
after a read frame that ``spi_cs_n`` ends inside its data bits while a 1 is on
``spi_miso``, or that ``rst_n`` breaks: the register keeps the 1, and the next
frame drives ``spi_miso`` high from ``spi_cs_n`` falling to its first falling
``spi_sck`` edge, so the host reads a 1 in the first command bit. The
Evaporite-GRC interface, section SPI, says that ``spi_miso`` is low at every
time but a read's 32 data bits. The locked bench checks ``spi_miso`` in every
command and turnaround bit, but cuts no read inside its data bits. From X, a
four-state simulation shows the mutant as X in the first frame; the sign-off
command's Verilator runs start from known values, where only such a frame can
show it (design review finding F2).

The test
--------

``tests/spi/spi_frames_tb.sv`` is a second bench of the chip, written from
the interface: three runs, each from power-up and ``rst_n``.

- ``first_frame``: a read of ``ID`` as the first frame, then ``rst_n`` again
  and a read of a register's reset value.
- ``cut_read``: writes all ones to ``TRK_CARR_BASE``, then reads cut after 1,
  7 and 31 data bits, each followed by a whole read, another cut read, a write
  and a read back; last a read cut after 16 data bits and a read of ``ID``.
- ``reset_read``: ``rst_n`` falls in the fifth data bit of a read of all
  ones, with ``spi_sck`` stopped and ``spi_miso`` high, and rises after
  ``spi_cs_n``; then whole frames.

Every frame checks ``spi_miso`` 1 ns after ``spi_cs_n`` falls, before each
rising ``spi_sck`` edge of the command and turnaround bits (every bit of a
write) and 1 ns after ``spi_cs_n`` rises, and a check on every core clock
edge holds it low while ``spi_cs_n`` is high. Read data are compared.

It is listed under ``[[extra_bench]]`` in all four sign-off configurations,
so the sign-off command's mutation and coverage checks run it in Verilator;
at a release those checks count the design's own bench alone. ``make
spi-frames`` runs it in the simulator four-state from X and with the SPI
slave two-state from all zeros (``tools/rtl_sim.sh``). ``make
spi-frames-fault`` applies the mutant as ``tests/faults/spi_miso_reset.patch``
to a copy of ``rtl/`` and must see every run fail on ``spi_miso``, but
``first_frame`` from zeros, which has no frame for the stale bit to come from.

Runs
----

On the working tree at the commit that adds the bench (``make spi-frames``
and ``make spi-frames-fault``, a few seconds each):

============= ========= =========================================================================
Run           Start     Design / mutant
============= ========= =========================================================================
first_frame   X         pass, 130 checks / fail: ``spi_miso`` x 1 ns after ``spi_cs_n`` fell
first_frame   zeros     pass, 130 checks / pass
cut_read      X         pass, 733 checks / fail: ``spi_miso`` x in the first frame
cut_read      zeros     pass, 733 checks / fail: ``spi_miso`` 1 after ``spi_cs_n`` fell for the
                        read after the first cut read (10,616 ns)
reset_read    X         pass, 249 checks / fail: ``spi_miso`` x in the first frame
reset_read    zeros     pass, 249 checks / fail: ``spi_miso`` 1 after ``spi_cs_n`` fell for the
                        read after ``rst_n`` (5,061 ns)
============= ========= =========================================================================

By hand, with the SPI slave two-state from all ones and from a random start
(seed 3), the design passed all three runs, and the mutant failed all three
in the first frame.

The sign-off command's ``bench``, ``coverage`` and ``mutants`` checks on
``signoff/evaporite.toml`` with the bench listed are the test command of the
README and run in CI.
