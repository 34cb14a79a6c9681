closure-mutant17: the map read strobe during BIST
=================================================

Mutant 17 of the sign-off mutation check holds ``~bist_en`` at 1 in the read
strobe ``men & ren & ~bist_en`` of ``u_map_ram2``'s read register
(``sram_512x32``), so the register also loads on a functional read while
``bist_en`` is high. The bench never ran with ``test_mode`` high, and ``make
bist-proof`` fails with ``test_mode`` free, so the mutant is reachable. We
tried to kill it and could not: it is equal to the design at every port.

What was tried
--------------

- Simulation in the sign-off command's simulator with its models, from
  all-zero and all-one start states: memory BIST started over SPI with
  ``test_mode`` high (a 40-bit write clocked by ``core_clk``), at four points
  of traffic, twice in mid-frame while the frame port read map half 1 and
  twice while map 1's transform wrote half 1. A probe beside the register saw
  176 to 326 extra loads a run and no cycle in which the two registers
  differed, and the port traces (``wf_*``, ``spi_miso``, ``host_irq``,
  ``scan_out``) of the design and of a scratch copy with the mutant's edit
  were identical over 45,000 to 54,000 cycles.
- ``make map-read-proof``: a proof with the kit's behavioural SRAM model at a
  reduced size (4 bits, 4 words) that a read register whose strobe also takes
  functional reads while ``bist_en`` is high holds the same word as the
  design's once the design's register has loaded after reset, for any inputs
  and any memory contents (abc pdr, under a second). The same claim from
  reset itself, and a register that misses BIST reads, both fail at step 6,
  as they should.

Why it survives
---------------

The macro's output register changes only on a read, and the design's strobe
marks exactly those cycles (the functional read with ``bist_en`` low, the BIST
read with it high), so an extra load takes the word that the read register
already holds. Only ``rst_n``, which clears the read register and not the
macro's output, separates them until the bank's first read, which comes at
the latest in the second element of the first BIST after the reset. Nothing
uses map bank 2's data in that window: the frame port and an adding pass read
it only after a transform pass has overwritten half 1, and that pass reads the
bank over 6,144 cycles. The sign-off check's own equivalence step cuts the
macro out, so it cannot use this property.

The run was not added to the bench. The sign-off command allows twelve
bench runs, and the bench already has twelve (a thirteenth gave
``fail bench/runs: 13 runs (at most 12)``); a new case has to go inside an
existing run.

Finding on the way
------------------

With ``test_mode`` high the soft reset acts on no flop, the sample FIFO keeps
writing and the delay line keeps accessing ``u_dly_ram``, so the wrapper's
assertion fired at the ``bist_en`` edge (``access next to a change of
bist_en``). Memory BIST must run with ``test_mode`` low; the integration notes
say so (design review, finding H5).

Figures
-------

========== ========================================== ============================
Run        Command                                    Result
========== ========================================== ============================
mut-3      ``signoff run ... --only ...,mutants,...`` 29 of 30 (2 proved
           in CI on a clean checkout of ``3449ae2``   equivalent), control 20 of 20,
                                                      391 s
========== ========================================== ============================
