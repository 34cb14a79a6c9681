Runs
====

Each row is one run of the flow or of the sign-off command, made from the
commit it names with ``make`` and the settings committed there. Slack is in
nanoseconds at the slow corner unless the record says otherwise. Placed runs
use ideal clocks and placement parasitics, so hold before the clock trees is
shown only to find the paths that will need repair.

=========== ============== ========= ======== ======= ======= ========== ======= ============ ========================
Run         Stage          Commit    Setup    TNS     Hold    Overflow   DRC     Area (um2)   Record
=========== ============== ========= ======== ======= ======= ========== ======= ============ ========================
syn-1       synthesis      39bec2d*  -        -       -       -          -       2,371,585    syn-1
syn-2       synthesis      39bec2d   -        -       -       -          -       2,243,569    syn-1
place-1     placed timing  a678741   +0.415   0.000   -0.541  -          -       906,948      place-1
route-1     routed (flow)  e6879e9   +0.614   0.000   +0.232  1          6       959,498      route-1
signoff-1   sign-off       e6879e9   +0.656   0.000   +0.088  1          31,054  959,498      signoff-1
mut-1       mutants        5df2268   -        -       -       -          -       -            closure-tests
units-1     unit count     ba2a7d4   -        -       -       -          -       733,210      closure-tests
mut-2       mutants        ba2a7d4   -        -       -       -          -       -            closure-tests
route-2     routed (flow)  4c6067a   +0.643   0.000   +0.236  1          0       958,368      route-2
signoff-2   slack only     4c6067a   +0.702   0.000   +0.082  -          -       -            signoff-3
signoff-3   sign-off       45002d7   +0.702   0.000   +0.082  1          573     958,368      signoff-3
signoff-4   sign-off       722c6eb   +0.702   0.000   +0.082  1          0       958,368      release-1.0
release     release bars   722c6eb   +0.702   0.000   +0.082  1          0       958,368      release-1.0
antenna-1   antenna decks  722c6eb   -        -       -       -          0       -            closure-antenna
timing-1    slack only     tree*     +0.348   0.000   +0.084  -          -       -            closure-ports
timing-2    slack only     tree*     +0.489   0.000   +0.068  -          -       -            closure-ports
timing-3    slack only     tree*     +0.489   0.000   +0.073  -          -       -            closure-ports
timing-4    slack only     tree*     +0.489   0.000   +0.100  -          -       -            closure-ports
mut-3       mutants        3449ae2   -        -       -       -          -       -            closure-mutant17
route-3     routed (flow)  7f9b587   +0.419   0.000   +0.220  1          0       987,495      closure-ports
timing-5    slack only     7f9b587   +0.489   0.000   +0.085  -          -       -            closure-ports
antenna-2   antenna decks  7f9b587   -        -       -       -          0       -            closure-antenna
signoff-5   sign-off       1fa7f91   +0.489   0.000   +0.085  1          0       987,494      release-1.1
release     release bars   1fa7f91   +0.489   0.000   +0.085  1          0       987,494      release-1.1
eco-1       ECO (routed)   0a2e414   +0.489   0.000   +0.091  -          0       -            eco-1
signoff-6   sign-off       45c9d3f   +0.489   0.000   +0.091  -          0       991,690      signoff-6
eco-2       ECO (routed)   7897053   +0.489   0.000   +0.091  -          0       -            eco-2
signoff-7   sign-off       46691c7   +0.489   0.000   +0.091  -          0       991,693      release-1.2
release     release bars   46691c7   +0.489   0.000   +0.091  -          0       991,693      release-1.2
e64-syn-1   synthesis      32d49cb   -        -       -       -          -       2,375,141    e64-syn-1
e64-route-1 routed (flow)  32d49cb*  +0.119   0.000   +0.230  1          0       1,154,348    e64-route-2
e64-route-2 routed (flow)  32d49cb   +0.290   0.000   +0.203  1          0       1,170,976    e64-route-2
e64-mut-1   mutants        32d49cb   -        -       -       -          -       -            e64-function
signoff-8   sign-off       7e47847   +0.353   0.000   +0.103  -          0       1,170,976    release-1.3
signoff-9   sign-off       7e47847   +0.353   0.000   +0.103  -          0       1,170,976    release-1.3
release     release bars   7e47847   +0.353   0.000   +0.103  -          0       1,170,976    release-1.3
ir125-1     drop, 1.25 x   a978d41*  -        -       -       -          -       -            handoff-1
e64-goal    goals          a978d41*  -        -       -       -          -       1,170,976    handoff-1
mut17-e64   mutants        aa35c5f   -        -       -       -          -       -            e64-mutant17
signoff-10  sign-off       a978d41   +0.489   0.000   +0.091  -          0       991,693      handoff-1
signoff-11  sign-off       a978d41   -        -       -       -          -       1,170,976    handoff-1
signoff-12  sign-off       a978d41   +0.353   0.000   +0.103  -          0       1,170,976    handoff-1
release     release bars   a978d41   +0.353   0.000   +0.103  -          0       1,170,976    handoff-1
power-1     power record   02f9141   +0.353   0.000   +0.103  -          -       1,170,976    power-1
power-2     routed (flow)  54f78e4*  +0.335   0.000   +0.266  -          0       1,174,291    power-2
power-3     routed (flow)  54f78e4*  +0.294   0.000   +0.278  -          0       1,168,069    power-3
power-4     routed (flow)  54f78e4   +0.369   0.000   +0.199  -          0       1,163,717    power-4
power-fn    function       54f78e4   -        -       -       -          -       -            release-1.4
power-dev   sign-off part  54f78e4   +0.438   0.000   +0.095  -          -       1,163,716    release-1.4
signoff-13  sign-off       aed9ef9   +0.438   0.000   +0.095  -          0       1,163,716    release-1.4
signoff-14  sign-off       815d9b4   +0.438   0.000   +0.095  -          0       1,163,716    release-1.4
release     release bars   815d9b4   +0.438   0.000   +0.095  -          0       1,163,716    release-1.4
power-proof proofs         639f7d2   -        -       -       -          -       -            power-proof
crossings-1 crossings      aee0a1c   -        -       -       -          -       -            crossings-1
spi-1       function       3028cc9   -        -       -       -          -       -            spi-1
padring-1   pad ring DRC   5ffc6b5   -        -       -       -          5,953   -            padring-1
signoff-15  sign-off       5ffc6b5*  +0.438   0.000   +0.095  -          0       1,163,716    release-1.6
signoff-16  sign-off       e43f6fd   +0.489   0.000   +0.091  -          0       991,693      release-1.5
release     release bars   5ffc6b5*  +0.438   0.000   +0.095  -          0       1,163,716    release-1.6
release     release bars   e43f6fd*  +0.489   0.000   +0.091  -          0       991,693      release-1.5
padring-2   pad ring DRC   88d17da   -        -       -       -          0       -            padring-2
signoff-17  sign-off       88d17da   +0.438   0.000   +0.095  -          0       1,163,716    release-1.6
signoff-18  sign-off       88d17da   +0.489   0.000   +0.091  -          0       991,693      release-1.5
signoff-19  sign-off       da23118   +0.438   0.000   +0.095  -          0       1,163,716    release-1.6
=========== ============== ========= ======== ======= ======= ========== ======= ============ ========================

``*`` syn-1 was made from that commit's tree with ``LANES`` = 32 in
``evaporite_core``. timing-1 to timing-4 ran on uncommitted trees between
``d34f269`` and ``7f9b587``, each with the change its record names. Synthesis area counts pads and SRAMs; placed area counts
standard cells only, and units-1's area is that of its report-only synthesis.
Overflow is the global route's, in tracks. DRC is the router's markers for
the routed runs and the kit's rule-deck markers for the sign-off runs. Hold of
the sign-off runs is at the fast corner, and of the flow's runs at the slow
corner after repair. signoff-2 ran only the slack and electrical checks.
signoff-4 is release 1.0's whole run from a clean checkout, and the first
``release`` row the ``--release`` run on the same build; signoff-5 and the
second ``release`` row are release 1.1's. eco-1 is release 1.2's ECO on
release 1.1's rebuilt layout, with the slack of the sign-off command's
timing checks on its routed DEF and the router's violations after its last
round; signoff-6 is the whole sign-off run of a clean checkout on the ECO
before its antenna repair, which failed (record signoff-6). eco-2 is the
same ECO from the patches in ``eco/`` with the decap refill, the antenna
diode beside the failing gate and the timing read with wires, and signoff-7
and the third ``release`` row are release 1.2's whole run and release run,
on one clean-checkout build (record release-1.2); eco-2's slack is
signoff-7's. For antenna-1 and antenna-2 the DRC
column gives the markers of the two antenna decks on the GDS. From timing-1
on, setup and hold count the bond pads on the ports.
The rows from e64-syn-1 on are release 1.3's, the 64-lag derivative
``evaporite64`` in ``build/e64``. e64-route-1 was made with the first
estimate of the routed cell area (1,130,000 um2) in ``e64/flow.mk`` in place
of its own result, which e64-route-2 uses; the e64 runs were made on the
working tree just before the named commit, which holds the same files, and
e64-route-2's routed DEF is the one that the commit rebuilds. signoff-8 is
the whole sign-off run of that layout in the working checkout without
``--record``, and signoff-9 and the fourth ``release`` row are release
1.3's whole run from a clean checkout and its release run on the same build
(record release-1.3).
The rows from ir125-1 on are the hand-off work on releases 1.2 and 1.3
(record handoff-1), which changed no layout. ir125-1 is the drop at 1.25 x
power on the final layouts of releases 1.1, 1.2 and 1.3 in the working
builds and e64-goal the derivative's die-area goal there, both made on the
working tree just before the named commit. mut17-e64 is ``make
e64-mutant17``. signoff-10 is release 1.2's whole run from a clean clone;
signoff-11, release 1.3's beside it, was stopped by the kernel for want of
memory, and signoff-12 and the last ``release`` row are its rerun and the
release run on the same build.
The rows from power-1 on are release 1.4, the power recovery of
``evaporite64`` in ``build/e64/power``. power-1 is the power record of
signoff-12's layout (``make e64-power-record``), with that run's slack.
power-2 to power-4 are the three layouts built on the way, each measured by
the sign-off command's power check alone on its routed DEF; power-2 and
power-3 were made on the working tree with the parts of ``e64/power.patch``
that their records name, and power-4 with the whole patch, on the working
tree just before the named commit, which holds the same patch. power-fn ran the
``lock``, ``design``, ``bench``, ``mutants`` and ``coverage`` checks on the
patched copy, and power-dev every check but those, the layout decks and
``rebuilt`` on power-4's routed DEF in the working build. signoff-13 is
release 1.4's first whole run from a clean clone, which failed only the
fault of finding D2, whose patch still named release 1.3's design file.
signoff-14 and the last ``release`` row are release 1.4's whole run from a
clean clone of the commit with the fault mended, and its release run on the
same build.
power-proof is ``make power-proof``, the proofs that release 1.4's clock
gates keep release 1.3's function, made on the two source copies of the
working tree at the named commit.
spi-1 is ``make spi-frames`` and its fault at the commit that adds the
second bench. padring-1 is the pad ring check of the layouts before and
after the supply feeds were drawn anew; its DRC figure is the markers that
it counted on release 1.2's GDS at the VDD pads (the new layouts: 0).
signoff-15 is release 1.6's whole run in a copy of the tree at the named
commit with ``build/`` empty, whose routed DEF is the one that the commit
pins, and signoff-16 release 1.5's from a clean clone (records release-1.6
and release-1.5); the two ``release`` rows after them are their release
runs on the same builds, whose trees held the pad ring check's script and
make file of later commits, which the sign-off command does not read.
padring-2 is the pad ring check with each side cut as one box and the
markers placed in the top cell, on the final GDS of releases 1.5 and 1.6 and
with its faults; its DRC figure is the markers counted over the whole ring of
both. signoff-17 and signoff-18 are the whole runs of releases 1.6 and 1.5
(``make signoff-power`` and ``make signoff``) from clean clones of the named
commit with ``build/`` empty: in signoff-18 every own check passed too, and
signoff-17 failed its pad ring check on a crash of a deck. signoff-19 is
``make signoff-power`` again in signoff-17's clone, brought to the named
commit, on the same build.
crossings-1 is the crossing and ``rebuilt`` checks of all four
configurations after their crossing reasons were restated, on the four
layouts rebuilt from the named commit, each equal to its release's.
Records of the closure of each class that signoff-1 failed are
closure-outline, closure-slits, closure-feeds, closure-fill, closure-floorplan
and closure-tests.
