Tenth pass: the top's clock pins, and sign-off from a clean checkout
====================================================================

This pass took the ninth pass's sixth trial into the flow (every register
pin of a leaf net with a pin beyond 650 um gets a clock buffer of its own)
and rebuilt both levels with ``make signoff`` from a clean checkout.

Commits
-------

- ``bd46ebd``: the top's ``ECO_CLOCK_LEAF_REACH`` from 0 to 650 um
  (``flow/htr_top/eco.mk``), and ``SLICE_THREADS`` and ``TOP_THREADS`` in the
  Makefile (both default to ``THREADS``), so that each level's flow runs on
  the thread count it was routed on: the signed-off slice was routed on 8
  threads in the release build, and the top on 6 in the eighth pass.
  Detailed routing repeats exactly only at a fixed count.
- ``c9cd58e``: the top's ``clocks`` row leaves the pending list, after the
  run below failed ``clocks`` only on the row itself.

The committed flow on the eighth pass's routed top
--------------------------------------------------

``make final-top`` of ``bd46ebd`` (6 threads, repair stages on 4) on a copy
of the eighth pass's routed top ran the full round, the sizing stage and the
electrical stage, and wrote the sixth trial's final database bit for bit
(SHA-1 of ``6_final.odb`` ``9d656cb4...``). Its electrical stage read::

    ECO round 1 macro hold margin    setup 0.144 ns, hold -0.122 ns (108 endpoints), slew 18, load 10, fanout 5
    ECO round 1 electrical repaired  setup -0.321 ns, hold -0.475 ns (115 endpoints), slew 0, load 0, fanout 6
    ECO round 1 resized              setup 0.144 ns, hold 0.031 ns (0 endpoints), slew 0, load 0, fanout 7
    ECO round 2 extracted            setup 0.008 ns, hold 0.014 ns (0 endpoints), slew 0, load 2, fanout 7
    ECO round 2 resized              setup 0.127 ns, hold 0.031 ns (0 endpoints), slew 0, load 0, fanout 7

The top's whole sign-off run on it (``signoff run signoff/htr_top.toml -j
6``, checkout of ``bd46ebd``, beside the slice's passing run of the eighth
pass) passed every check it finished except two: ``clocks`` failed only on
the pending row (``nothing fails under the pending row htr_top:clocks:
remove the row``; 16 of 17 items), and ``lvs`` stopped with an error on the
slice (``nothing shows that this macro is clean``), since the copied build
folder's slice GDS had been written again by the ninth pass's slice rerun
and differs in its bytes from the one that the slice's sign-off run judged
(the final databases are equal). The clean-checkout run below judges its
own slice GDS. ``mutants``, ``gatesim``, ``rtl``, ``power``, ``ir``,
``electrical``, ``slack`` and the rest passed. The run was stopped after 2 h 32 min,
slowed by the clean-checkout run beside it, while its ``drc`` check was
still running; ``drc``, ``levels``, ``goals`` and ``record`` did not finish
there, since the clean-checkout run below judges the same final database.

Sign-off from a clean checkout
------------------------------

A fresh clone of ``bd46ebd`` in a new folder, with an empty build folder and
an empty HOME, ran::

    make signoff THREADS=8 TOP_THREADS=6

During the top's build (after its detailed routing, before its sign-off
run) the clone was moved forward to ``c9cd58e``, which changes only the
pending list, so that the top's sign-off run reads the list without the
``clocks`` row. Nothing the build reads changed.

It started at 17:25 and its steps ended (times of day):

=========================== ========== ======================================================
Step                        Ended      Result
=========================== ========== ======================================================
``final-slice``             19:07      passed (synthesis, placement, tree, routing, repair,
                                       sizing, GDS; 8 threads, repair stages on 4)
``signoff-slice``           19:54      SIGNOFF PASS: 29 passed; not applicable: lock, frozen,
                                       rebuilt, levels, faults (6 threads, beside the top)
``final-top``               20:53      passed, on views written from the final slice, on the
                                       routable outline (6 threads, repair stages on 4)
``signoff-top``             21:22      SIGNOFF OPEN: 29 passed; open: goals; not applicable:
                                       lock, frozen, rebuilt, faults
own checks, other lane      21:12      every check passed but ``utilization`` (listed); every
                                       bad case failed as it must; ``views`` and
                                       ``views-bad`` passed
own checks, power lane      21:33      ``power``, ``ir_sum`` and ``sram_idle`` passed; their
                                       bad cases failed as they must
=========================== ========== ======================================================

The run took 4 h 8 min (248.2 min) and ended with ``29 passed, 1 failed``:
``own-utilization``, the listed miss of the routable outline.

The top's sign-off run::

    PASS  clocks       16 of 16 items passed, 342 s
    PASS  mutants      2 of 2 items passed, 1754 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 8.4286e+06 (at most 8.05e+06) [open: ...]
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF OPEN htr_top (not signed off): 29 passed; open: goals; not applicable: lock, frozen, rebuilt, faults

Its figures: setup +0.136 ns (func, slow; ``read_select[0]`` to
``evt_data[63]``), hold +0.055 ns slow and +0.030 ns fast, no pin over a
slew, load or fanout limit, clock-pin slew at most 118.04 ps at typical
(``u_mbist/fail[2]``, 0 of 4,273 pins over 150 ps), port registers within
0.424 ns of the mean at the slow corner (func), power 156.88 mW and IR drop
0.623% (7.48 mV) on the full-load window, mutants 26 of 30 (control 15 of
20), coverage 98.5% of lines and 98.0% of branches. Its ``record`` check
passed against the rows renewed in the ninth pass.

The slice's sign-off run read setup +0.074 ns, hold +0.011 ns, clock-pin
slew 83.15 ps, port registers 0.360 ns, power 38.13 mW, IR drop 0.0615%,
mutants 29 of 30 (control 15 of 20), coverage 98.3% and 97.6%; ``record``
passed 20 of 20.

The own checks on the same layouts: ``flat_timing`` passes (func slow
setup +0.116 ns; hold +0.058 ns slow and +0.011 ns fast in func, +0.028 ns
fast in shift), ``insertion_delay`` 4.688 ns (limit 5.1), ``scan_shift``
15 of 15 chains (36,277 flops), ``four_state_reset``, ``clock_gating``
(slice 97.23%, top 96.42%), ``channels`` (26.46 um), ``tm2_spacing`` and
memory BIST on the final netlists pass; ``utilization`` passes the slice
(56.66%) and fails the top's routable outline (36.71%) as listed.
The power checks: idle standard-cell power 3.08% of full load (4.43 mW
against 143.88 mW), tracking 30.62% of the total (standard cells 33.87%),
summed static drop at 1.25 times full load 0.871% (VDD: top 9.47 mV, slice
0.98 mV), and no SRAM enable in the idle run. ``make ir-pictures`` on the
same build drew ``runs/htr_top_ir.png`` again (the slice's map came out
byte for byte the committed one), and the routed top's picture
``runs/htr_top_routed.png`` was drawn from the run's final database.

The top's layout differs from the ninth pass's only by the buffers of the
``track_en`` leaf net and what the stage did after them, and the figures of
the two runs are close: setup +0.147 to +0.136 ns, hold +0.054 to
+0.055 ns slow and +0.030 ns fast in both, port registers 0.414 to
0.424 ns, flat hold +0.011 ns in both; the own power and IR figures came
out equal to the ninth pass's to the printed digit.

- The slice's routed database is bit for bit the release build's, from
  which the eighth pass finished the signed-off slice (SHA-1 of
  ``5_route.odb`` ``a9832dab...``), and its final database bit for bit the
  signed-off slice's (``27b9cf83...``). Its sign-off run ended ``SIGNOFF
  PASS htr_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels,
  faults``: the clone stood outside the working folder, where sign-off finds
  no locked limits to compare, so ``lock`` was not applicable there. ``signoff
  run --only lock`` from the working checkout passed at both levels (2 of 2
  items each).
- The top's global route wrote a database that differs in its bytes from the
  eighth pass's (its log differs only in times and folder names), and
  its detailed routing then wrote the eighth pass's routed database bit for
  bit (SHA-1 of ``5_route.odb`` ``87163820...``). The repair stage wrote
  the eighth pass's sized database (``017efd07...``), and the electrical
  stage the sixth trial's final database (``9d656cb4...``).

The test command
----------------

``make ci`` through ``.ci/run`` on a clean clone of ``c9cd58e`` with an
empty HOME (``CI_THREADS=4``, beside the runs above): 14 of 14 steps in
30.4 minutes.
