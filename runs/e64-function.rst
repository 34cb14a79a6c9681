e64-function: the derivative's function checks at 32 lanes
==========================================================

The derivative's RTL and testbench are the copy in ``build/e64/src`` that
``make e64-src`` builds from the tree, release 1.2's patches and
``e64/lanes32.patch``. Its design file, ``e64/design.json``, names that copy
and gives each of the twelve bench runs ``+case_set=lanes32``, so the
testbench reads the 32-lane cases in ``tests/cases/lanes32`` and not the
48-lag set in ``tests/cases``. Every run below was made on the working tree
before commit ``32d49cb``, whose derivative files, bench and cases it held
with the same content, on a copy made before the runs. Each sign-off run used 4 threads.

.. code-block:: sh

   python3 model/gen_cases.py --lanes 32 --out tests/cases/lanes32 --check             # e64-cases-1
   signoff run signoff/evaporite64.toml --only lock,design,bench,mutants,coverage -j 4 # e64-mut-1
   signoff run SCRATCH.toml --only design,bench -j 4                                   # e64-bench48
   signoff run signoff/evaporite64.toml --only faults -j 4                             # e64-faults-1

``SCRATCH.toml`` is a copy of the derivative's configuration whose
``design`` names a copy of ``e64/design.json`` with
``tests/faults/e64_cases_48lag.patch`` applied. Neither copy is committed.

Cases
-----

e64-cases-1 regenerated the nine cases at ``LANES`` = 32 into a scratch
folder and found all 48 files equal to ``tests/cases/lanes32`` (``0 files
differ``, 8 s). We saw the check fail twice. On a copy of the set with one
byte of ``workload/frames.hex`` changed, it printed ``differs:
.../workload/frames.hex`` and ``1 files differ`` and exited 1. Run with
``--lanes 24`` against the 32-lane set, it found 48 files that differ.

The check compares only the files that the generator writes. A stray extra
file in the set would not be flagged.

Bench at 32 lanes
-----------------

The bench of e64-mut-1 passed every run, with the ``lock`` and ``design``
checks before it:

========================== ======== ============
Run                        Result   Time (s)
========================== ======== ============
``workload``               pass     0.94
``regs``                   pass     2.45
``tracker``                pass     10.10
``model_sweep``            pass     1.46
``delay``                  pass     1.31
``ppm``, +100 ppm          pass     1.75
``ppm``, -100 ppm          pass     1.18
``fullscale``              pass     1.78
``avg_busy``               pass     1.60
``bist``                   pass     1.21
``resets``                 pass     1.94
``spi_reset``              pass     1.30
========================== ======== ============

Times are the simulator's own wall time for each run. The workload run
reports::

   [0.018 us] case workload: 48000 pairs, 6 frames of 2056 bytes from frame 0, L 500, G 32, 14 writes, 6 dumps
   [1043.362 us] pairs 52130 taken, 0 dropped, 6 frames, 6 compared
   FIGURE cycles_per_sample_pair 2.0000
   FIGURE subsums_per_map 16.000
   FIGURE map_lags 64

=================================== =============== ==================
Figure                              e64-mut-1       Goal
=================================== =============== ==================
``bench_cycles_per_sample_pair``    2.0             at most 2.0
``bench_subsums_per_map``           16.0            exactly 16
``bench_map_lags``                  64              at least 64
``rtl_simulation_s``                27.0            -
=================================== =============== ==================

``rtl_simulation_s`` is the bench time, all twelve runs together, within the
40 s that the sign-off command asks of a bench. The goals check itself was
not part of these runs, so the figures were compared with the goals by
reading only.

The bench counts the lags of a frame from its length, and a frame counts
only if it has exactly ``8 + 64 * LANES`` bytes, with ``LANES`` read from
the ``ID`` register. So ``map_lags`` will only ever show twice the lanes
that ``ID`` reports. What it adds is that every frame of the workload was
complete at that length.

The 48-lag set at 32 lanes (design review, finding D2)
------------------------------------------------------

``tests/faults/e64_cases_48lag.patch`` is a deliberate test bug. It removes
``+case_set=lanes32`` from every run of the design file, so each run reads
``tests/cases``. e64-bench48 ran the twelve runs once with it. Ten runs
failed and two passed:

================ ============ ====== ==============================================
Run              Case read    Result First failing line
================ ============ ====== ==============================================
``workload``     workload     fail   case workload assumes 24 lanes, the chip has
                                     32 (during: workload: set-up)
``regs``         none         pass   -
``tracker``      tracker      fail   case tracker assumes 24 lanes, ... (case
                                     tracker: set-up)
``model_sweep``  model_sweep  fail   case model_sweep assumes 24 lanes, ...
``delay``        delay        fail   case delay assumes 24 lanes, ...
``ppm``, +100    ppm_slow     fail   case ppm_slow assumes 24 lanes, ...
``ppm``, -100    ppm_slow     fail   case ppm_slow assumes 24 lanes, ...
``fullscale``    fullscale    fail   case fullscale assumes 24 lanes, ...
``avg_busy``     avg_busy     fail   case avg_busy assumes 24 lanes, ...
``bist``         workload     fail   case workload assumes 24 lanes, ... (bist:
                                     case traffic)
``resets``       workload     fail   case workload assumes 24 lanes, ...
                                     (resets: rst_n in mid-frame)
``spi_reset``    none         pass   -
================ ============ ====== ==============================================

Each line begins ``BENCH FAIL:``. ``regs`` and ``spi_reset`` read no case,
so they cannot fail this way. ``bist`` and ``resets`` do read one, because
they load the workload case for their traffic. Every failing run stops at
3.39 us, in set-up, where the testbench compares the case's lane count
(``info.hex``) with the one that ``ID`` gives. That is before any frame
arrives. This fault shows that check at work. It does not show that the
frame comparison would catch 64-lag frames against 48-lag data, since no
frame got that far.

The same patch is the derivative's ``[[fault]]`` with ``fails = "bench"``.
In e64-faults-1 the ``faults`` check passed 2 of 2 in 288 s:

- ``e64_cases_48lag`` was ``caught by bench:run/test=workload`` with the
  line above. The clean bench in the check's own copy passed 17 of 17 items,
  with ``bench_map_lags=64``.
- ``damaged_floorplan`` printed ``FLOORPLAN FAIL`` and exited 1 (``50
  passed, 7 failed``, with ``scan/all_flops: 6586 of 9879 scan flops on a
  chain``), after the clean copy's ``FLOORPLAN PASS`` (57 passed, 49.4%
  utilization when placed). It read the scan DEF of the derivative's layout
  in ``build/e64`` as it stood during the run.

The check noted that the project is over 3 GB, so its copies lacked 220
built files of over 1 MB. The scan DEF is one of them, and the floorplan
fault names it in its ``needs``.

Mutants and coverage
--------------------

==================================== ======================= =======================
Figure                               signoff-7 (48 lags)     e64-mut-1 (64 lags)
==================================== ======================= =======================
mutants caught, all modules          29 of 30                29 of 30 (3 more proved
                                                             equivalent)
mutants caught, control logic        20 of 20                20 of 20
survivor                             17                      17
lines                                99.5%                   99.5% (1,587 of 1,595)
branches                             99.0%                   99.0% (618 of 624)
==================================== ======================= =======================

The draw reaches the lanes that only the derivative has: mutant 1 falls in
lanes 24 and 25, and the -100 ppm run catches it. The one survivor is::

   survivor 17 (all): build/e64/src/rtl/sram_512x32.sv:49: '~bist_en' stuck at 1 in 'men & ren & ~bist_en',
   in the logic of u_core.u_map_banks.u_map_ram2.read_q

This is the 48-lag chip's mutant 17 (record closure-mutant17), and the
derivative has no new survivor. The map banks, their wrappers and the BIST
engine take no ``LANES``, although at 32 lanes the transform and the frame
port use all 512 words of each map bank. We did not repeat that record's
simulations or proofs at 32 lanes. Mutant 17 stays a listed miss.

Six branches (eight lines) were not reached. Three are the saturation of
drop counters (``dop_avg.sv:94``, ``regs.sv:454``, ``slot_ctrl.sv:165``),
one the clip of the FIFO's drop step above 7 (``smp_fifo.sv:161``), one the
lock counter held at 255 (``trk_lock.sv:56``) and one the ``default`` item
of the BIST engine's state case (``mbist.sv:127``).

The whole run took 12 min 5 s, with the checks sharing the 4 threads
(``bench`` 383 s, ``coverage`` 394 s, ``mutants`` 725 s).

What failed or was not run
--------------------------

- e64-bench48 failed ten of twelve runs, as intended. ``regs`` and
  ``spi_reset`` cannot catch a wrong case set.
- The D2 fault is caught by the lane-count check at set-up, never by a frame
  comparison (see above).
- The goals check was not run. Gate simulation of the derivative's netlists
  was not run either, so the finding's claim that gate simulation fails on
  the 48-lag set is untested.
- Mutant 17 survives, as on the 48-lag chip.
- The three CI steps added for the derivative (``cases-e64``,
  ``e64-patches``, ``e64-function``) have not run in CI yet.
