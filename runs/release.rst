Release 1.0: sign-off from a clean checkout
===========================================

Release 1.0 is the design and flow of commit ``3f6376c``. The command
below ran on a fresh clone of that commit, with an empty build folder and an
empty HOME, on 8 threads:

::

    make signoff THREADS=8

It rebuilt both levels to GDS, ran the sign-off command at each level,
every own check and its bad case, memory BIST on the final netlists and the
hand-off views, and took 4 h 18 min (257.8 min). The slice's final database
is bit for bit the fifth pass's (SHA-1 of ``6_final.odb`` 89c2fbdc…), and
so is the top's (73c2a118…), so every figure of the fifth-pass run record
stands for the release.

The design is not signed off. No level gives SIGNOFF PASS, and every miss
below is in the pending list with its figure and cause. ``signoff run
--release`` was therefore not run at either level.

Steps
-----

=========================== ========== ======================================================
Step                        Time       Result
=========================== ========== ======================================================
``final-slice``             00:38 to   passed (synthesis, placement, tree, routing, repair
                            02:28      stage, GDS)
``signoff-slice``           02:28 to   SIGNOFF OPEN: 28 checks passed; ``slack`` and
                            03:21      ``electrical`` open (listed); 6 threads beside the top
``final-top``               02:28 to   passed, on views written from the final slice, on the
                            04:07      routable outline
``signoff-top``             04:07 to   SIGNOFF FAIL: 24 checks passed; ``record`` failed;
                            04:46      ``mutants``, ``slack``, ``clocks``, ``electrical``,
                                       ``levels`` and ``goals`` open (listed)
own checks, other lane      04:07 to   ``flat_timing`` and ``utilization`` failed (listed);
                            04:36      the rest passed; every bad case failed as it must;
                                       ``views`` and ``views-bad`` passed
own checks, power lane      04:07 to   ``power``, ``ir_sum`` and ``sram_idle`` passed; their
                            04:57      bad cases failed as they must
=========================== ========== ======================================================

The run ended with ``27 passed, 3 failed``: ``signoff-top``,
``own-flat-timing`` and ``own-utilization``.

The top's ``record`` check compares the run's figures with
``runs/signoff.csv``, whose top rows were still those of an earlier top
(setup -2.034 ns, 12,348 synthesized cells)::

    fail setup_slack_ns: -0.6811, recorded as -2.0339 (within 0.147)
    fail synth_cells: 11887, recorded as 12348 (within 247)

The file was renewed from the release build with ``signoff run
signoff/htr_top.toml --only
lock,design,size,bench,placement,routing,parasitics,slack,constrained,exceptions,power,record
--record``, and the same command without ``--record`` then passed
``record`` (20 of 20 items) on the release build. The whole top run was
not repeated, so the release's top verdict with the renewed file is read
from that partial run: every failure left is a listed one.

Figures
-------

================================== ============================================ ===========
Check                              Release run                                  Limit
================================== ============================================ ===========
Slice setup, slow, func            -0.105 ns (16 endpoints)                     met
Slice hold                         +0.015 ns                                    met
Slice electrical                   9 SRAM input pins over 0.595 ns              none over
Top setup, slow, func              -0.681 ns (113 endpoints)                    met
Top hold                           -0.057 ns slow, -0.067 ns fast               met
Top electrical                     59 slew pins, 2 load pins                    none over
Top port skew                      1.386 ns slow (``evt_valid``)                0.5 ns
Top mutants                        23 of 30, control 15 of 20                   26 / 14
Top die area                       8.4286 mm2 (routable outline)                8.05 mm2
Flat timing, func slow             setup -0.737 ns, hold -0.165 ns              met
Utilization, own check             slice 56.66%, top 35.69%                     56% / 61%
Idle standard-cell power           3.05% of full load                           15%
Tracking power                     30.55% of the total                          35%
IR drop at 1.25 x full load        0.866%                                       2%
SRAM enables in idle               0 cycles                                     0
Insertion delay, flat              5.020 ns                                     5.1 ns
Scan shift and capture             15 chains, no fault                          all
Four-state reset                   no unknown control output                    none
Memory BIST on final netlists      12 of 12 pass; the stuck cell is named       all
Channels, TopMetal2 spacing        26.46 um; no violation                       30 um; 5 um
================================== ============================================ ===========

Not run in this record: ``signoff run --release`` (the design is not signed
off) and a second whole top run with the renewed figures.

After the release
-----------------

The bench changed after 1.0 (the mutation run record), so the checks that
read it were run again on the same layouts:

============================================ ============ ===============================================
Run                                          Commit       Result
============================================ ============ ===============================================
``make own-power THREADS=2`` on the release  unlanded     idle 3.05%, tracking 30.59% of the total
layouts (copied build)                                    (standard cells 33.85%), full load 159.14 mW,
                                                          99.29% of pins annotated; passes
``make ci`` on a clean clone, empty HOME     unlanded     14 of 14 in 17.6 min on 8 threads; top mutants
                                                          26 of 30, control 15 of 20; slice 29 and 15
``make ci`` on a clean clone, empty HOME     ``6e0510e``  14 of 14 in 22.9 min on 6 threads
============================================ ============ ===============================================

The two runs marked unlanded were made on a commit that is not in this
history, so no hash is given for them.

The tracking run now commits a map inside its power window, which moved
the tracking figure from 30.55% to 30.59%. ``gatesim``, ``ir_sum`` and
``sram_idle`` were not run again on the new bench.
