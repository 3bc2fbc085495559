Thirteenth pass: the slice's repair stage on the repaired RTL
=============================================================

The repaired RTL of the twelfth pass was taken through layout again. The
slice now routes cleanly, but its repair stage has not converged, and
neither level is signed off on the repaired RTL. One RTL change and three
changes to the repair stage came out of the run, and the top's bench now
catches enough mutants in both draws.

Allocator window enables
------------------------

On ``8360acf`` the routed slice missed setup by 1.40 ns on the clock-gating
check of a synthesized gate in the allocator (``lane_chan[2]``). Its enable
was ``track_en && window_start``, built from the ``track_en`` register
through seven logic levels and a one-drive buffer with a 1.84 ns edge, and
that gate's clock arrives about 0.9 ns before the registers' clocks.

``ab86be9`` registers both window signals in the slice from the pins that
load ``tick_ahead``, ``now`` and ``track_en``, so they equal the old
functions in every cycle:

- ``window_start`` is ``tick_ahead & (time_clkn[3:0] == 0)``, registered.
- ``window_load`` is the same term and ``cfg_track_en``, registered.

The allocator takes its window enables from ``window_load``. Two
assertions in the allocator tie both signals to ``tick``, ``clkn`` and
``track_en``. With assertions on, the twelve bench runs pass, and both
assertions were seen to fail once on a broken copy (``window_start`` on
CLKN ending in 1, and ``window_load`` tied to 0). The gate-enable check
passes (221 slice gates, none fed from a pin through logic alone).

========================== ================ =================
Figure                     ``8360acf``      ``ab86be9``
========================== ================ =================
Synthesized area           893,286 um2      892,884 um2
Regions, placed            56.7% / 58.2%    57.1% / 58.5%
Setup at global route      -1.28 ns         -0.87 ns
TNS at global route        -8.24 ns         -6.12 ns
Global route overflow      0                0
Setup after routing        -1.40 ns         -1.73 ns
========================== ================ =================

At global route the gating path is gone. The worst path is now the
threshold compare of lane 0 (``u_ctrl/threshold[1]`` to ``rec_margin[1]``),
twelve one-drive levels whose capture clock is 0.42 ns early behind the
lane gate. Detailed routing on 12 threads ended with no violation.

Repair stage
------------

The stage's second round, run in the OpenROAD session of the first,
stopped with a segmentation fault in the router's pin access
(``FlexPA::genPatternsGC``) on ``8360acf`` and again on ``ab86be9``, each
time right after the round's repair. ``ec6ac3d`` runs each full round in
a session of its own, on the database that the round before wrote. The
second round's session then stopped in ``repair_design`` (``RSZ-0074``,
a saved incremental route short of a pin that the first round added), so
``b48ed66`` makes such a session estimate its first repair from
placement, as later rounds in one session already did.

``ec6ac3d`` also leaves a macro pin alone once it is buffered for its load
(``21d3659`` gives a macro output over its load limit a four-drive buffer
beside the pin). The later passes of a round still read the pin's
extracted load, and the hit SRAM's ``A_DOUT[12]`` got three buffers in
series on ``ab86be9``.

The stage's own figures on ``ab86be9`` (slow corner, its extraction,
``6_eco.log`` and ``6_eco_2.log``)::

    ECO round 1 extracted      setup -2.395 ns, TNS -856.316 ns (1221 endpoints), hold -0.098 ns
    ECO round 1 hold repaired  setup  0.053 ns, TNS    0.000 ns (0 endpoints),    hold  0.031 ns
    Round 1 routed after 48 minutes
    ECO round 1 extracted      setup -2.233 ns, TNS -377.507 ns (735 endpoints),  hold  0.028 ns
    ECO round 1 hold repaired  setup  0.060 ns, TNS    0.000 ns (0 endpoints),    hold  0.031 ns

The last two lines are the second round's session. Each round meets
timing on its estimate and misses it by about 2.2 ns once its changes are
routed. On the first round's routed database the worst paths run from
lane 2's ``g_clear[0].pending`` through the history-clear broadcast to
``tap_match`` and ``history`` (-2.23 ns). The broadcast is a chain of
one-drive buffers from placement repair and a one-drive fanout buffer
from the round's own repair, each driving 0.19 to 0.33 pF of routed wire
with edges of 1.2 to 2.0 ns. The estimate from placement puts far less
wire on those nets than the router lays. Of the 735 failing endpoints, 71
are recovery checks of the lanes' reset (-0.49 ns at worst).

The second round's session (``b48ed66``, started by hand on the first
round's database with the settings that the Makefile gives a later round)
routed its changes in 22 minutes. Its antenna round then stopped the
router with ``DRT-0352`` (input route guides are congested), after
``repair_antennas`` had placed diodes on 7 nets, so the round wrote no
database and the sizing stage did not run. The eleventh pass met the same
stop in an antenna round of the top. A scratch copy of the stage (6
threads, the committed script with a measurement and an exit after the
round's routing, not committed) routed the same round and read::

    ECO scratch routed         setup -2.253 ns, TNS -222.660 ns (297 endpoints), hold  0.030 ns

Its worst path starts at the allocator's ``slot_base[3]``, where a
one-drive buffer from placement repair (``u_alloc/place17263``) drives
0.50 pF of routed wire with a 3.15 ns edge. Each round therefore mends the
nets it saw and leaves others of the same kind, and two rounds do not
converge.

Top
---

The top was placed and routed globally on ``ab86be9`` with slice views
written from the placed slice, on the routable outline, only to see its own
paths: the worst path inside the top was -0.11 ns at global route
(``u_core_reset_sync/release_stage2`` to ``u_event_fmt/evt_data[40]``).
Paths into the slices read up to -4.36 ns there, because the placed slice's
views carry no reset tree or repair. The top was not built on final slice
views, so it has no new layout.

Mutants
-------

Three bench cases catch mutants 1, 15 and 30 of the top's "all" draw (the
mutation record has the cases). ``signoff run signoff/htr_top.toml --only
mutants`` on ``b8309cb`` gave 27 of 30 and 14 of 20, and the pending row
was removed. ``make ci`` on a clean clone of ``ec6ac3d``, on 3 threads
beside the slice's repair stage on 12, passed 15 of 16 steps and failed the
top's ``mutants`` on the control draw at 13 of 20 (bar 14). Mutant 106 of
that draw (``u_slice0.u_arb.read_pending[1]`` stuck at 1) was judged
equivalent in three earlier runs, set aside in one and survived in this
one, so the control bar is met only when the command proves it.

A fourth case (``84fce55``) holds one strobe of lane 4 back by a cycle in
``tracking``, so two samples are 17 cycles apart, which the interface
allows. It catches control mutant 93, an inverted clear flag that shows
only on an odd sample spacing, with and without random register starts,
so the control draw no longer depends on mutant 106. The full mutant check
was not run on it. All twelve runs pass on ``84fce55`` with assertions on
(Verilator, the project's own runs outside sign-off). ``make ci``
(``.ci/run``, empty HOME) then passed on a clean clone of ``bfe1f0f`` on
8 threads: 16 of 16 steps in 31.6 minutes, the top's ``mutants`` passing
both draws.

Not done
--------

- Neither level has a final database on the repaired RTL, and no sign-off
  run was made on it.
- The antenna round of the repair stage's second round stopped on
  ``DRT-0352``. It was not run again.
- The repair stage's round-on-round loss of about 2.2 ns was not cured.
  Its cause, long routed wire behind one-drive buffers that the estimate
  does not see, is described above. Keeping one-drive buffers out of
  repair, or judging repair on the global routes, was not tried.
- The slice's new window registers load from ``time_clkn`` and
  ``cfg_track_en`` through one gate level. Their input paths were timed
  only in the flow.
