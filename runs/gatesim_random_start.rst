Slice netlist from random starts
================================

Sign-off's ``gatesim`` check of the slice, on the RTL and bench of commit
``ecee217``, failed 7 of the 12 bench tests from random start 1 or 2 (12 of
those 24 runs), at the synthesized and at the final netlist. Start 3 and the run from all ones
passed, and so did the RTL bench. Every failure was the same kind:

.. code-block:: text

    BENCH FAIL [cycle 261006] tracking: lane 15 (listening) gave no tune_load with channel 22 within 16 cycles of CLKN 0 (timebase applied at sample 1, 1 such errors)
    BENCH FAIL [cycle 261000] tracking: lane 4 (listening) gave no tune_load with channel 40 within 16 cycles of CLKN 0 (timebase applied at sample 1, 4 such errors)

Start 1 always named channel 22 and start 2 channel 40, in every test and
at both netlists, and the lane named was one that no test sets to listen
(slice 3 is never tracked in ``tracking``).

Cause
-----

The fault was in the bench, not in the slice. The same failures came from
an RTL build of the bench run with ``+verilator+rand+reset+2`` and the same
seeds, where the slice is RTL. The window that failed starts at CLKN 0,
cycle 149 of the run, before ``track_en`` is ever set, and the bench never
opens that window. A count of the entries in the bench's table of window
assignments during the tuning check showed it growing as the check ran
(slice 3, start 1):

.. code-block:: text

    lane 12 slice 3 before: 3 entries, first 000001 last 000003
    lane 12 slice 3 after skip loop: 4 entries, first 000000 last 000003
    lane 13 slice 3 after skip loop: 7 entries, first 000000 last ffffff

The check reads the window before and after each window behind an
``exists`` test, in a ``?:`` and in an ``&&``. Verilator 5.046 evaluates the
read of a wide element (an ``assign_t`` is 540 bits) even when the test is
false, and the read adds an entry that holds the array's default value. A
small test case shows the same: one read behind a false ``?:`` adds one
entry, and a read behind a false ``&&`` adds one too. A narrow element
behind the same tests adds nothing, and neither does a read behind an
``if``. From a zero start the default is an idle assignment and the added
windows were never checked. From a random start the default is random, so
the added windows (CLKN 0, the window before it and the window after the
last) held random roles and listen channels, and the check expected loads
that no rule asks for.

No register of the slice was involved in these failures. The allocator's
lane registers without a reset (``lane_listen``, ``lane_pico``,
``lane_chan``, ``lane_odd``, ``lane_mark``) are loaded at the first window
start after ``track_en`` is set, in the same cycle as ``lane_active``, which
resets to 0 and gates every load. ``write_lane`` and ``step_back`` are read
only after a phase write or a step has loaded them.

One register was found by reading that can still reach the pins with its
power-up value. ``last_half`` (CLKN bits 1 and 0 of a lane's last detect)
has no reset and is kept across a change of piconet, so the first detect
after a reset is tested for a decrement against a random value. A lane
whose table phase puts its access code within 24 samples before the tick,
and whose first detect after reset lands just after the tick in the other
half slot, then steps its offset from one power-up value in four. No bench
run reaches that case, and the specification does not say what the
decrement's test uses before the first detect. It is left open.

Fix
---

The check now reads a window's assignment through a function that reads the
element only inside an ``if``, so the table holds exactly the windows that
the bench opened.

==================================== ==================== ==============
Runs                                 Bench of ``ecee217`` Fixed bench
==================================== ==================== ==============
synthesized netlist, starts 1 and 2  12 of 24 fail        24 of 24 pass
synthesized netlist, start 3, ones   24 of 24 pass        24 of 24 pass
final netlist, starts 1 and 2        12 of 24 fail        24 of 24 pass
final netlist, start 3, ones         24 of 24 pass        24 of 24 pass
RTL, ``tracking``, starts 1 and 2    2 of 2 fail          2 of 2 pass
RTL, starts 1 to 3 and ones          not run              48 of 48 pass
==================================== ==================== ==============

The netlist runs used the flattened netlists of sign-off's ``gatesim`` run
on ``ecee217`` (the synthesized netlist of that RTL, and the final netlist of
the slice's fourth-pass layout on commit ``3847643``), built with that run's command line and run with
its plusargs. The figures before the fix are that run's own logs. The tuning
check of ``tracking`` now counts 72 loads from every start, where starts 1
and 2 had counted 73 and 76.

On the fixed bench, ``make bench-slice MUTANTS=0`` and ``make bench-top
MUTANTS=0`` pass ``lock``, ``design``, ``bench`` and ``coverage`` at both
levels (lines 97.98% and branches 97.07% at the slice, 98.27% and 97.54% at
the top), with ``bench_detect_latency_cycles`` 7 and
``bench_hypothesis_checks_per_cycle`` 15.93.

Not run here: sign-off's ``gatesim`` itself, which synthesizes and builds
its own netlist benches, and ``mutants``.
