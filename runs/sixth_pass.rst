Sixth pass: clock-gate buffers and repair settings
==================================================

This pass tried to close the top's timing and electrical misses of the
fifth pass with changes to the flow alone, on the fifth pass's slice and
the same RTL. It did not reach a routed top: the repair stage's antenna
routing stopped converging, and the run was ended. The fifth pass's
layouts stay the design's best, and the flow at the end of the pass builds
them again (the top's clock-gate hook and the trial settings were taken
out).

Cause read from the fifth pass's top
------------------------------------

The worst setup path at sign-off (-0.681 ns) starts at the memory BIST's
status register. Its clock arrives 2.8 ns after the other registers'
because the BIST clock gate drives the gated tree's root buffer, 1,397 um
away, alone::

     1  340.1374    2.1352    1.5791    3.7141 ^ u_mbist/_297_/GCLK (sg13g2_slgcp_1)
     2  109.9111    0.1315    0.7209    4.4350 ^ clkbuf_0_u_mbist/_145_/X (sg13g2_buf_16)

The tree builder puts each gated tree's root among its sinks and leaves the
gate where placement put it. A scan of the routed top found 40 gates whose
output net spans more than 300 um: the BIST gate, the register port's gate
(1,270 um, which clocks ``track_en``, one of the two clock pins over the
slew limit), 34 gates of the event store (346 to 1,375 um, which hold the
event port's data registers 1.4 ns behind ``evt_valid``) and four of the
search scheduler. The slice has none over 187 um.

Trials
------

- Gate buffers in the repair stage, on the routed top: the estimator
  stopped ``repair_design`` (``EST-0104``) when the clock nets changed
  before it, and the incremental global route stopped ``repair_timing``
  (``GRT-0228``, an edge usage of 65535) once the edit followed it.
  Dropped.
- Gate buffers right after the tree (a ``sg13g2_buf_16`` beside each gate
  whose net spans more than 300 um, 36 gates: the BIST and register-port
  gates and 34 of the event store): at global route the top read
  WNS -0.01 ns and TNS -0.02 ns, against -0.14 ns and -0.60 ns on the fifth
  pass. Used for the top's run below.
- Buffer chains removed before repair (20 buffers on the slice's failing
  paths): ``remove_buffers`` crashed in ``GlobalRouter::removeNet``, inside
  the incremental route and before it. Dropped.
- Slice repair with margins of 20% on slew and load and 0.1 ns on setup:
  -0.084 ns on the stage's extraction after routing (slew 0, load 2),
  against -0.048 ns with the fifth pass's settings. Dropped.
- A second repair round: ``repair_design`` stopped on a net whose global
  route missed a pin (``RSZ-0074``) at both levels. With the later round
  estimated from placement it repaired, and then the top's detailed route
  crashed in pin access (``FlexGCWorker``). Both levels keep one round.

The top's run
-------------

``make SLICE_VIEW_SOURCE=6_final TOP_OUTLINE=routable THREADS=8
ECO_THREADS=4 final-top`` on the fifth pass's slice, with the gate buffers
after the tree, one repair round and repair-design margins of 20%. A trial
of the same flow with its detailed route on 6 threads gave the same figures
at every step of the repair stage. The stage's own lines:

============================== ============ ============ ============ ===== ====
Step                           Setup (ns)   TNS (ns)     Hold (ns)    Slew  Load
============================== ============ ============ ============ ===== ====
Fifth pass, routed             -1.885       -81.03       -0.149       389   106
Sixth pass, routed             -2.188       -51.22       -0.167       415   108
Sixth, design repaired         -0.793       -29.71       -0.431       7     0
Sixth, setup and hold repaired -0.150       -1.10        +0.030       2     0
Sixth, changed nets routed     -0.810       -5.58        -0.050       6     2
Fifth pass, end of the stage   -0.681       -14.94       -0.067       59    2
============================== ============ ============ ============ ===== ====

The routed sixth-pass top's worst paths, read before repair from its own
extraction, are the slices' register read data on their way to the
register port at the north end of the column. A slice output drives
0.44 pF there with its own output cell, and the first multiplexer gate
another 0.21 pF::

     2    0.44    2.25    5.18    6.43 v u_slice0/cfg_rdata[16] (htr_slice)
     1    0.21    2.84    3.40    9.84 ^ u_reg_core/_1220_/Y (sg13g2_a22oi_1)

With the BIST clock on time, these paths are the top's worst, and repair
gains less on them than the estimate promises (-0.150 ns estimated,
-0.810 ns once the changed nets were routed). The antenna round then found
44 antenna violations, and its detailed route fell from 3,548 markers to 46
in seven passes, the last two in the router's guide-tile mode at 9 and 23
minutes each on one thread. With no sign of ending, the run was stopped.

Next
----

- The register port's read data needs a register stage per slice, or its
  multiplexer placed beside the slices, so that no slice output drives the
  column's length. That is an RTL change to the register port, close to
  the read-data chain that the design review's findings on the proposed
  column change already read (Ongara-HTR design review), which is not
  built.
- The gate buffers are worth taking up again with that change; on their
  own they traded the BIST path for the read-data paths.
- The repair stage keeps one round at both levels. Its later-round estimate
  now starts from placement, which avoids ``RSZ-0074``, but a second
  detailed route in one session crashed.

What was run and what was not
-----------------------------

No sign-off run was made on a sixth-pass layout, since none was completed.
The own checks and the top's ``drc`` of this session ran on the fifth
pass's final databases (the fifth-pass run record). The bench's memory
BIST stuck-cell case (the mutation run record) was added in this pass and
run at both levels; sign-off's ``macros`` and ``gatesim`` passed with its
SRAM models on the fifth pass's slice and top.
