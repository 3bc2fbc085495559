Twelfth pass: defects at the pins, repaired, layout unfinished
==============================================================

Nine defects were found by driving the block at its pins against Ongara-HTR
interface, the specification and the requirements. Each cause was mended
in the RTL up to ``8360acf``, each case became a test of the project's bench
that fails on the RTL of ``4424f2c`` and passes on ``8360acf``, and the
slice was rebuilt from a clean checkout as far as its repair stage (see
below). The documents give the rules as they now stand.

Defects and repairs
-------------------

=== ============================================ =============================================== ==============================
No. Defect (rule broken)                         Repair                                          Test at the pins
=== ============================================ =============================================== ==============================
1   The first window after ``CTRL.track_en``     The timebase marks the last cycle of each half  ``pins_track``, cases 1(a) and
    used a stale half-slot length, because the   slot on ``time_tick``, the slice registers it   1(b)
    slice took it from its registered time bus   twice, and the top opens each slice clock for
    on its gated clock.                          three cycles at every tick.
2   After an increment from an even offset one   A window with an even-offset context predicts   ``map_change +step_even
    slot took the next slot's channel, and a     nine slot clocks, and the window-start shift    +track_steps`` (``+step_even``,
    step back in the next window shifted the     follows the steps that the next window's        lanes 8 and 10)
    whole window.                                context has not seen.
3   A decrement after an odd number of empty     The decrement compares the whole CLKN of the    ``+track_steps``, lane 11
    slots was never made (CLKN bits 1 and 0      lane's last detect (difference 1 never steps),
    only), and ``last_half`` had no reset.       which has a reset and is cleared when the lane
                                                 takes a piconet or tracking starts.
4   A crossing detect taken in a window's first  Such a detect is held: it leaves the lane's     ``+track_steps``, lane 9
    cycle stepped nothing but moved the phase,   phase, and the next crossing detect makes the
    so the step was lost for good.               step.
5   A younger staged map update due first        Both queue entries are tested, the older first  ``pins_table``, case 5
    waited behind the older one.                 when both are due.
6   A core reset inside a table sequence tore    The arbiter's owner and step registers have no  ``pins_table``, cases 6(a) and
    a piconet's entries.                         asynchronous reset, so a started sequence runs  6(b)
                                                 to its end while the reset is held.
7   ``JOB_COUNT`` rounded up to 2^28 wrapped to  The matcher fills the last pass itself, the     ``pins_table``, case 7
    0 and the sweep checked nothing.             top sends the count as written, and the done
                                                 word shows the count modulo 2^28.
8   Clock-gate enables of the lane samples, the  The groups load under registered enables        ``make own-gate-enables`` (and
    register bus, the search fields and the      (``track_en``, ``cfg_valid_q``, ``srch_open``,  its bad case)
    merge entries came from slice pins.          the merge's ``slice_enable_last``).
9   A core reset at the end of a read could      A one-cycle stage without reset feeds           none (zero-delay simulation
    acknowledge a torn word.                     ``core_rdata`` and ``core_ack``, and            cannot show it)
                                                 ``core_ack`` takes ``rst_n`` synchronously.
=== ============================================ =============================================== ==============================

Every new case runs inside one of the twelve sign-off runs, since the
sign-off command accepts at most twelve: ``+test=idle,pins_track``,
``+test=reset_host,pins_table`` and ``+test=map_change +step_even
+track_steps``. Each existing test runs first in its run and keeps its
checks. The bench's model of the offset steps follows the new rules: a
crossing detect that the rule leaves open (a stamp a few cycles before a
window while other lanes of the slice detect) is accepted either way.

On the RTL of ``4424f2c`` with the new bench, each case fails (Verilator,
``+verilator+error+limit`` raised to see every miss):

- 1(a): ``lane 4 slot CLK c88b67c of half slot 64: no tune_load within 16
  cycles after sample 322 of half slot 63 (phase 346, T 550); tune_load
  seen at CLKN 64 sample 322``, 18 faults in 9 slots.
- 1(b): the first load of lane 8 came 38 samples late in two of six
  trials, where the read before ``track_en`` reached the slice in a tick's
  cycle.
- 2: lane 3 (``+step_even``) ``gives channel 6, expected 64``; lanes 8 and
  10 load the slots of the next window with the following slot's channel.
- 3: lane 11 loses its decrement (``entry 48 reads 0217172b7...,
  expected 0217172b6...``), 27 faults.
- 4: lane 9's crossing detect is stamped (47, 299, 15) and its step is
  lost: every slot from CLKN 49 is loaded a half slot late, 21 faults.
- 5: ``SL_STATUS map updates queued 2, expected 1``, and a third
  ``MAP_COMMIT`` is refused.
- 6(a): a reset 7 cycles after the commit's tick leaves entries 22 and 23
  holding neither map. 6(b): a reset 13 cycles after a stepping detect
  leaves offset ``c5de353`` with the new phase 17.
- 7: ``done word 3010000000000000 within 4000 cycles, 0 stored and 0
  checked``.
- 8: ``FAIL slice gate_enables cfg_valid lane_stb srch_start time_tick``
  and ``FAIL top gate_enables det_valid``.

On ``8360acf`` all twelve runs pass at ``HOP_KERNELS`` 4 and, in a
scratch copy, at 12. The detect latency stays at 7 cycles.

Item 9 and why no simulation shows it
-------------------------------------

The end of each access is held for one cycle in ``access_done`` and
``access_rdata``, registers without reset. ``core_rdata`` and ``core_ack``
load only from those registers and from ``rst_n``, so nothing they load
from changes between clock edges. A core reset that falls near the edge
at which the stage loads may tear the stage, but ``rst_n`` is then still
low at the next edge, so ``core_ack`` stays 0 and the access runs again
after the reset. A reset that falls near that next edge finds the stage
settled, so whichever value ``core_ack`` takes, ``core_rdata`` holds a
whole word.

Gate-enable check
-----------------

``make own-gate-enables`` synthesizes both levels up to clock gating as the
flow does (flops split into bits, gates from 4 flops), flattens them and
traces each gate's enable back through logic to registers. It fails where
the trace reaches a slice input pin, or at the top a slice output pin. The
core reset is left out, since it is timed as a reset. Its bad case applies
``tests/cases/gate_enables_bad.patch`` (the four groups loaded from their
pins again) to a copy of the RTL and must fail naming ``lane_stb``,
``cfg_valid``, ``srch_start`` and ``det_valid``. Both run in CI, about 25
seconds each.

Weaknesses found and left open
------------------------------

- A core reset whose fall lands in the setup window of a table grant edge
  can start a sequence with mixed grant fields, since the arbiter's owner
  register no longer has a reset. This is a timing window that no
  zero-delay simulation shows.
- A map re-prediction for the running window after an offset step still
  places slots by the lane's parity, so a slot right at a map instant
  after a step can get the wrong map.
- After an unseen decrement, a slot that spans the window boundary is not
  loaded if a wrong detect moved the phase by more than 272 samples.
- A lane's detect in the first samples of a window in which it takes a new
  piconet was seen once in a bench trial not to set the phase of the next
  slot's load. It was not confirmed, and no test covers it.

Found on the way to layout
--------------------------

The first clean-checkout run on ``bfae21f`` stopped in the slice's global
route (``GRT-0116``, 4 overflows on Metal3 after 30 rounds), and CI's
floorplan check failed ``region_outside`` at 59.8% against the band of 56%
plus 3 points. The repair had grown the slice's synthesized cells from
883,035 um2 (``4424f2c``) to 903,285 um2, 16,142 um2 of it in the allocator,
mostly the 28-bit CLKN of each lane's last detect (112 flops with their
incrementers and comparators). ``0736605`` keeps CLKN bits 1 and 0 and a
count of ticks up to 3 instead: a record is taken less than a half slot
after its stamp, so with fewer than 3 ticks since the last take two stamps
are at most 3 half slots apart and their low bits tell a difference of 1.
The slice then synthesized to 893,286 um2, and its global route ended with
no overflow (setup -0.008 ns at global route), but the outside region still
stood at 59.1%: placement repair grew the kernel side from 433,800 to
455,000 um2 and left the lanes at 413,100 to 410,400 um2. ``8360acf`` draws
the lane region's boundary with the kernel side's synthesized cells counted
3% larger.

The own four-state reset simulation on the synthesized slice found
``det_busy`` unknown after reset: the table sequencer, which the repair of
item 6 took out of the asynchronous reset, stays unknown in a four-state
simulation, and the commit select with it. ``0736605`` clears both at the
sixth edge in reset (a write sequence ends by the fifth, and nothing is
granted in reset), which the slice always gets, since the top's two
synchronizer stages lengthen the 4-cycle minimum at the pin. The slice's
reset bench now holds reset for those 6 edges. Both levels' four-state
simulations then passed on synthesized netlists (0 unknown outputs).

Layout and sign-off
-------------------

``make signoff THREADS=10 TOP_THREADS=10`` on a clean clone of ``8360acf``
placed the slice with regions of 56.7% and 58.2% and routed it globally
with no overflow. Detailed routing took 75 minutes. The routed database
read setup -1.40 ns (``6_finish.rpt``, before the repair stage) on the
clock-gating check of a synthesized gate in the allocator, whose enable
comes from ``track_en`` through a one-drive buffer with a 1.84 ns edge.
The repair stage's OpenROAD session then stopped with a segmentation fault
(exit 139, ``6_eco.log``), so the slice has no final database, and neither
level was signed off on the repaired RTL. This is open: the cause of the
crash was not looked for, and whether the repair stage closes the gating
path is not known.

``make ci`` passed on a clean clone of ``948c167`` (16 of 16 steps, 30.6
minutes on 8 threads), with the top's mutants open on the pending row
(24 of 30).
