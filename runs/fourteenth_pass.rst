Fourteenth pass
===============

Table phase and map re-predictions after a step
-----------------------------------------------

Two defects of the lane allocator were found at the block's pins on
``9f4523b``. Both are mended in the RTL, each with a bench case that fails
on ``9f4523b`` and passes after the mend. Neither level was laid out again.

**First window after a length change.** A ``TB_SAMPLES`` written just
before ``CTRL.track_en`` reaches the slice's T (``samples_last``) only at
the slice's second tick, but the first scan starts at once and reduced the
table's phase plus 272 by the old T when it read the context. A lane kept
that mark while it kept its piconet, so with phase 239 at T 354 every slot
was loaded at sample 266 instead of 215, after its access code, and the
piconet was never followed. The allocator now keeps phase plus 272 for each
lane's next context and reduces it in every cycle by the T of the next cycle
(``samples_next``, the slice's ``now.sample`` in the cycle before a tick), so
the mark follows the T of each half slot. A lane on the table's phase
follows that conversion until a detect sets its phase or a scan started on
the settled T reads its next context, and the scan after the first one
waits for the second tick after ``CTRL.track_en``. That also covers
``CTRL.track_en`` set in the last half slot before a window with the new
length in force from the window's start, where T changes inside the lane's
first window.

**Map re-prediction after an offset step.** A re-prediction for a
``MAP_COMMIT`` took the context's first-slot clock, stored before the step,
and placed the slots by the lane's parity after it. After an increment from
even or a decrement from odd the lane's channel index is shifted by one, so
every slot was judged against the instant one slot off, and the slot next to
the instant got the wrong map. The same held for the next window after a
step that its context had not seen. The re-prediction now takes the parity
and index shift that the lane has (running window) or takes at the window
start (next window), and shifts the instant mask and the slots-ahead test by
one place when the index is shifted.

======================================================= ============================================= ==========================
Case (run)                                              ``9f4523b``                                   After the mend
======================================================= ============================================= ==========================
``TB_SAMPLES`` 354 just before ``CTRL.track_en``,       32 and 30 faults in 16 slots (lanes 0 and 1)  0 faults
phases 239 and 50 (``pins_track``)
T 303 from the first window's start, ``CTRL.track_en``  30 and 30 faults in 15 slots                  0 faults
in the half slot before (``pins_track``)
Decrement from odd, commit for the running window       slot 68 with the old map's channel            0 faults
(``pins_map_step``)
Increment from even, commit for the running window      slot 69 with the new map's channel            0 faults
Decrement from odd, commit for the next window          slot 82 with the old map's channel            0 faults
Increment from even, commit for the next window         slot 83 with the new map's channel            0 faults
======================================================= ============================================= ==========================

Lines from the bench on ``9f4523b`` (``+verilator+error+limit`` raised):

- ``lane 0 slot CLK 14f3138 of half slot 225: no tune_load within 16 cycles
  after sample 215 of half slot 224 (phase 239, T 354); tune_load seen at
  CLKN 224 sample 266``
- ``lane 1 slot CLK b94975c of half slot 274: no tune_load within 16 cycles
  after sample 26 of half slot 273 (phase 50, T 303); tune_load seen at CLKN
  274 sample 26``
- ``decrement from odd, then MAP_COMMIT for the running window: lane 0 slot
  of half slot 68 (CLK 7e506b8) loaded at CLKN 67 sample 13 cycle 2 (channel
  60), expected channel 74 of the new map (instant 68)``
- ``increment from even, then MAP_COMMIT for the next window: lane 12 slot of
  half slot 83 (CLK e0f2750) loaded at CLKN 82 sample 293 cycle 2 (channel
  7), expected channel 78 of the old map (instant 84)``

The twelve bench runs pass with and without ``--assert`` at ``HOP_KERNELS``
4, and at 12 in a scratch copy (Verilator, the project's own runs). The new
cases add about 6 s to ``idle,pins_track`` and 10 s to
``bist_mid_search,pins_map_step``. Sign-off's ``design`` and ``bench``
checks pass at both levels, the runs taking 66 s (slice) and 76 s (top) in
all.

The allocator alone, synthesized with Yosys and ABC at the slow corner,
grows from 174,069 to 181,330 um² (about 55 flops and four 12-bit
subtractors), about 0.8% of the slice. After OpenROAD's buffering and
sizing with no wire load its worst path has +0.56 ns against +0.24 ns
before, so the new logic is not the allocator's longest path there. No
placement or routing was run, so routed timing and the slice's global route
at the larger area are unchecked.

Not mended: a slot predicted against a map instant is not judged again when
a step made after the prediction moves it across the instant. With each
``MAP_COMMIT`` of ``pins_map_step`` moved before its step, the slot at the
instant after a decrement still gets the old map and the slot before it
after an increment the new map. Mending it needs a re-prediction with the
table's map after such a step.
