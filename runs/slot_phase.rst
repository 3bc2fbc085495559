Slot-phase case
===============

The ``tracking`` run holds a directed case for the slot-phase change
(specification, Tracking, Slot phase). Slice 0 tracks four piconets whose
slots do not begin at the analyzer's half-slot boundary. The bench keeps each
piconet's own clock in core cycles, sends a slot's access code only when the
lane is on that slot's channel at the slot start, and treats a retune during
the code as a cut. At CLKN 50 it checks every slot that begins from CLKN 33
(the second window boundary after ``track_en`` is set) against these rules:

- exactly one ``tune_load`` with the slot's channel, within 16 cycles of the
  tick of the sample that lies 24 samples before the piconet's stored phase;
- the stored phase is the one written with entry 4p+3, or after a detect the
  detect stamp's sample less 272;
- no other ``tune_load`` on the lane in the checked span;
- the access code was received uncut, and every detect is seen as an event;
- after the last slot, the phase field of entry 4p+3 (bits 33 to 23) holds
  the last detect's phase, with the rest of the entry as written.

The advance (24 samples), the position of the phase field and the half slot
that holds a late phase's slot follow the change's specification: a slot
whose phase is 28 (the half slot less 272 samples) or more begins in the
half slot before the one where CLKN + offset equals its CLK.

The run uses 16 cycles a sample and 300 samples a half slot.

========== ========= ================================================================
Lane       Piconet   Slots
========== ========= ================================================================
0          5         begin 600 us into the analyzer's 625 us slot (sample 276 of the
                     odd half slot), no drift
1          9         301 samples a half slot, so the slot start crosses the half-slot
                     boundary at about CLKN 44
2          13        299 samples a half slot, so the sync word's end crosses the
                     half-slot boundary at CLKN 40
3          17        300.5 samples a half slot, so the tune point 24 samples ahead
                     of the slot start crosses the boundary at about CLKN 42
========== ========= ================================================================

One sample of drift a half slot is 3,333 ppm at this length. At 20 ppm a
1,250-sample half slot moves 0.025 samples, so each half slot of the run
stands for 40 in the field (20 for lane 3), and the phase held from the last
detect is one or two samples stale at each retune instead of 0.05.

Results
-------

Each row was run with the bench built directly in Verilator (the command
lines of the sign-off bench) and ``+test=tracking``.

.. list-table::
   :header-rows: 1

   * - RTL
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - this branch (RTL of ``f5ace7d``)
     - 8 of 8 slots wrong
     - 7 of 7 slots wrong
     - 8 of 8 slots wrong
     - 8 of 8 slots wrong
   * - slot-phase change, first draft (not committed)
     - passes
     - passes
     - fails from CLKN 40
     - not run
   * - slot-phase change at ``0f37bca``
     - passes
     - passes
     - fails from CLKN 40
     - passes
   * - offset step at the tick (``b6b7113``)
     - passes
     - passes
     - passes
     - passes

The first failure on this branch's RTL, with the bench of ``1196ae3``, at
cycle 255366 (1876.94 us), is:

.. code-block:: text

   BENCH FAIL [cycle 255366] tracking: slot phase: lane 0 piconet 5 slot CLK b0cb126
   starting at CLKN 33 sample 274 cycle 14: no tune_load within 16 cycles of CLKN 33
   sample 252 cycle 0 (phase 276 less 24 samples); nearest tune_load at CLKN 34
   sample 0 cycle 4, channel 48

That RTL retunes at the half-slot boundary after the slot began, so none of
lane 0's access codes is received.

On the change at ``0f37bca``, with the bench of ``02262b7``, lane 2 is
retuned one half slot late once the sync word of its slots ends before the
boundary rather than after it (later benches draw other random clocks, and
fail at the same CLKN):

.. code-block:: text

   BENCH FAIL [cycle 255366] tracking: slot phase: lane 2 piconet 13 slot CLK a729a8a
   starting at CLKN 40 sample 28 cycle 14: no tune_load within 16 cycles of CLKN 40
   sample 3 cycle 0 (phase 27 less 24 samples); nearest tune_load at CLKN 41
   sample 3 cycle 3, channel 4

The change places a slot in the half slot where its sync word ends. A phase
below 28 (the half slot less 272 samples) then moves the slot into the next
half slot, while the offset stays, so a drifting piconet is lost when its
sync word's end crosses the boundary. The change's own text says that the
searched offset would change by one there, but nothing changes it, so the
lane keeps loading a half slot late and hears no further detect. Lane 2
covers this, and it stays in as a check of the requirement that every slot
is loaded before it begins.

The slice converts a table phase with the half-slot length that it saw
last. An earlier version of this case wrote its piconets while CLKN 0 still
ran at 1,250 samples, and lanes 0 and 1 then loaded a half slot late on
``0f37bca``. The case now writes them at CLKN 3, after slice 0 has run
through a 300-sample half slot.

Since commit ``02262b7`` the bench checks every lane's tuning by the same
rule, so on this branch's RTL the seven runs with tracking fail
(``signoff run signoff/htr_top.toml --only lock,design,bench`` on
``70be4cd``: 5 of 12 runs pass). On the change at ``0f37bca`` eleven runs of
``70be4cd`` pass, and the ``tracking`` run fails only on lane 2.

The offset step (commits ``0d2a7fe`` and ``b6b7113``) changes a tracked
piconet's clock offset by one when a detect shows that its access code has
drifted across the tick, so lane 2 keeps its slots. With it every run passes
at both levels (``signoff run --only lock,design,bench``). The committed case
covers only the step up from an odd offset. The other directions were run
once in a scratch copy of the case, with no fault, and were not in the bench.

Since ``658c838`` the ``map_change`` run steps offsets down from odd and from
even on slice 3 and gives slice 0 a wrong detect across the tick, and both
tuning checks follow the step rule (the mutation run record, section Offset
steps and wrong detects). A step up from an even offset, run with
``+step_even``, fails at the one slot that the specification leaves without
its prediction, and stays in as a listed miss.
