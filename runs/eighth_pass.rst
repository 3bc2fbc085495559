Eighth pass: the slice's last misses and the top's clock skew
=============================================================

This pass closed the slice's setup and slew misses in the repair stage, and
rebuilt the top with the seventh pass's reply stage and gate buffers, a
delay cell ahead of the top's registers, a register on each slice's
``srch_busy`` at the scheduler, and each slice's clock gates beside its
registers. Every run used 4 threads for the repair stage and 6 for the top's
flow, and the top stands on its routable outline.

Slice repair stage
------------------

The fifth pass's slice ended its one repair round at -0.048 ns on the
stage's own extraction and at -0.105 ns at sign-off, with nine SRAM inputs
over their 0.595 ns slew limit. Its drivers were a ``sg13g2_nor3_1`` and a
``sg13g2_buf_1`` driving 90 and 175 um to the macro's pins, and a hold gate
placed 250 um from its pin. ``repair_design`` had judged them on its own
estimate and left them. Three changes were made and each was run from the
fifth pass's routed slice (its ``5_route.odb``):

- A slew step after the load step. The driver of each pin over its slew
  limit takes the next drive strength of its family, and a driver that is
  the strongest of its family gets a four-drive buffer at the centre of the
  pins. The step first found none of them, because the pin names carry bus
  brackets that the lookup did not escape. The load step had the same fault
  and is fixed with it.
- Two full rounds. The second round estimates the nets it changes from
  placement, which avoids the missing-pin stop (RSZ-0074) of the sixth pass.
- A sizing stage. The stage runs once more on its own written database with
  no full round and only resizes cells for setup, with a margin of 0.12 ns,
  so the wires it routes again stay where the extraction saw them.

================================== ============ ============ ============ ==============
Run                                Stage's own  Sign-off     Slew pins    Endpoints
                                   extraction   setup        (sign-off)   (sign-off)
================================== ============ ============ ============ ==============
Fifth pass, one round (release)    -0.048 ns    -0.105 ns    9            16, -0.516 ns
One round with the slew step       -0.004 ns    -0.048 ns    8            14, -0.318 ns
Two rounds                         -0.003 ns    -0.060 ns    0            10, -0.194 ns
Two rounds, then the sizing stage  +0.131 ns    +0.074 ns    0            0
================================== ============ ============ ============ ==============

With one round, routing the changed nets put the seven ``A_BIST_DIN`` pins
back over the limit (0.706 ns), since legalization moved a buffer on their
net and the net was routed again by another path, and a hold gate that the
round added landed 245 um from ``A_DIN[47]``. The second round's extraction
saw both and fixed them. After two rounds, the worst paths ran through
one-drive placement buffers that drive about 200 fF of routed wire::

     5  204.84  1.294  1.079  7.360 ^ u_det_queue/place16991/X (sg13g2_buf_1)
     4  185.48  0.954  0.873  9.114 v u_det_queue/place16454/X (sg13g2_buf_1)
                                       -0.0600   slack (VIOLATED)

The sizing stage upsized them on the extraction and held its figure through
routing (+0.129 ns before routing, +0.131 ns after). Between the stage's
extraction and sign-off's the slice lost 44 to 57 ps in every run.

The first attempt at the slew step ran the stage again on a build whose
stage had run before, and it started from that stage's output instead of
the routed database, so its first extraction read the release's figures and
its first repair stopped on RSZ-0074. The Makefile now removes the stage's
output before the finish step.

Top clock skew
--------------

A slice's boundary registers are clocked about 4 ns after ``clk`` at the
slow corner (1.3 ns to the slice's pin through its gate, 2.5 to 3.1 ns in
its own tree), and the top's registers about 2.2 ns. Every path from a slice
output into the top loses that difference. The top's registers were moved
later by a delay cell ahead of their root buffer. Its size came from a
what-if on the release's routed top: the buffer's arc was set by an SDF file
(``scripts/trials/clock_delay_whatif.tcl``) on the repair stage's
extraction, in sign-off's func mode at the slow corner:

============== ============ ============ ===================================
Arc            Setup        TNS          Worst paths from slices and ports
============== ============ ============ ===================================
0.33 ns (1.0)  -0.681 ns    -13.28 ns    ``srch_busy`` at -0.475 ns
0.6 ns         -0.681 ns    -6.97 ns     none among the twelve worst
0.8 ns         -0.681 ns    -7.11 ns     none among the twelve worst
1.0 ns         -0.681 ns    -8.48 ns     lane strobes at -0.314 ns
1.2 ns         -0.681 ns    -10.92 ns    lane strobes at -0.524 ns
============== ============ ============ ===================================

The worst path stays the BIST status into the register port's read data,
which the gate buffers address. The lane strobes fail with more delay,
since their input delay counts from the mean clock arrival at the top's
registers while the slices capture them at a fixed time. An
``sg13g2_dlygate4sd3_1`` gave 0.78 to 0.81 ns at the slow corner.

Registered busy flags
---------------------

With the delay cell, the routed top before repair still had a slice's
``srch_busy`` into the scheduler among its worst paths (-0.653 ns): the
flag leaves the slice at 5.33 ns and its first top gate, a
``sg13g2_o21ai_1``, drove 136 fF at a slew of 2.04 ns. The scheduler now
reads the four flags through a register. The change was reviewed from the
requirements, the plan and the change alone (design review, SB1 to SB5).
The top's bench passed 16 of 16 items with it, and the throughput stayed at
15.93 checks per cycle over 16 kernels. The top's mutants reached 26 of 30,
control 15 of 20 (``make bench-top`` on the change). The register of each
slice was placed within that slice's height (slice 0's at y = 514 um,
slice 3's at 3,156 um).

Clock gates beside their registers
----------------------------------

The first global route of the rebuilt top read setup -0.039 ns and hold
-0.416 ns. The reply stage's data gates stayed at the north with the
register port, while their registers joined their slices' groups, so a
gated clock ran up to 2,493 um down the column to the tree's root (slew
1.61 ns at the root buffer's input). The floorplan script now puts a clock
gate whose registers all belong to one slice's group into that group. Four
gates moved, and the global route then read setup -0.047 ns (TNS -0.062 ns)
and hold +0.030 ns.

Routed top
----------

The top was routed on the sizing stage's slice views with 6 threads, and
its repair stage ran on 4. Detailed routing went from 32,623 markers to
none. The full round read, in the flow's mode (both test modes timed at
the core period)::

    ECO round 1 extracted            setup -0.905 ns, TNS -17.915 ns (84 endpoints), hold -0.192 ns (16 endpoints), slew 274, load 138, fanout 11
    ECO round 1 hold repaired        setup 0.057 ns, TNS 0.000 ns (0 endpoints), hold 0.030 ns (0 endpoints), slew 0, load 0, fanout 3
    ECO final extracted              setup -0.484 ns, TNS -1.699 ns (8 endpoints), hold 0.028 ns (0 endpoints), slew 20, load 10, fanout 5

Sign-off on that database read the same -0.484 ns (8 endpoints), on the
event formatter's read select into ``evt_data`` through fanout chains of
one-drive buffers that the round had added (``fanout7299`` to
``fanout7294``, about 0.4 to 0.9 ns each). Hold was met at every corner.
The sizing stage then took the stage's extraction to +0.144 ns, and
sign-off agreed:

=============================== =================== =========== ===================
Figure                          Release 1.0         Full round  Sizing stage
=============================== =================== =========== ===================
Setup, func, slow               -0.681 ns           -0.484 ns   +0.144 ns
Hold, slow / fast               -0.057 / -0.067 ns  met         +0.043 / +0.026 ns
Pins over the slew limit        59                  20          18
Pins over the load limit        2                   10          10
Port register skew, slow        1.386 ns            1.095 ns    1.095 ns
Clock pins over 150 ps, typ.    2                   3           3
=============================== =================== =========== ===================

The sign-off run on the full round's database was stopped after its timing
checks, once the sizing stage was chosen. The load pins are the reply
stage's registers beside their slices (``reply_rdata[46]`` at 351 fF and
``reply_wait[1]`` at 335.8 fF against 300), which drive the column's
length to the register port. The own flat check on these layouts meets
setup in every session (func slow +0.116 ns) and misses hold at the fast
corner by 0.056 ns, on the release of the top's slice reset synchronizers
into slice registers' reset pins. The own insertion delay is 4.687 ns
(limit 5.1 ns).

Sign-off runs
-------------

The slice's whole sign-off run on the sizing stage's database, with the
slice's figures in ``runs/signoff.csv`` renewed from that database
(``signoff run signoff/htr_slice.toml --only
lock,design,size,bench,placement,routing,parasitics,slack,constrained,exceptions,power,record
--record``), ended::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS htr_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its mutants reached 29 of 30 (control 15 of 20), coverage 98.3% of lines
and 97.6% of branches, IR drop 0.0615% on the full-load window and
power 38.13 mW. The stage was then run again by the committed flow
(``make final-slice`` with the two-stage recipe, 4 threads) on a copy of
the release's routed slice, and wrote a final database bit-identical to
the one signed off (SHA-1 ``27b9cf83...``). The two GDS files written from
it differ in their bytes, which was not looked into.
