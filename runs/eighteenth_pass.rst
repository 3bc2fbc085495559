Eighteenth pass
===============

This pass answers the layout faults and sign-off misses that two clean
checkouts of ``94b0ba3`` showed with ``make signoff``:

- On the slice's GDS, with the metal inside the memories counted and a
  driver or diode taken only from the metal that joins it, the input
  ``A_BIST_ADDR[7]`` of ``u_pico_ram``'s memory read a cumulative ratio of
  244 on Metal4 against the limit of 200. The router's antenna check and
  the kit's antenna deck do not show it.
- The top's sign-off failed, beyond its listed items: the port register
  ``u_reg_core/capture_wdata[25]`` clocked 0.546 ns before the mean at the
  slow corner (limit 0.5 ns), the clock pin of
  ``u_event_fmt/store[17][27]`` at 150.68 ps at typical in both modes
  (limit 150 ps), and the recorded power (183.25 mW against 156.88) and
  excepted endpoints (1721 against 1737).

What changed
------------

- ``flow/htr_slice/sram_antennas.tcl``, run before global routing: a
  diode beside each memory input and each gate that a memory drives (798
  diodes: 654 at inputs, 144 at gates). Each takes the free site nearest
  its pin, a memory input's in the rows facing the pin beyond the
  keep-out, and is held there (FIRM), so that legalization moves the logic
  aside. A first trial that placed the diodes at the pins and legalized
  them among the placed logic left 160 of them more than 50 um from their
  pins, where the address pins crowd together; held on the nearest free
  site, the farthest input diode was 21.3 um from its pin and the
  farthest gate diode 32.0 um from its gate.
- The repair stage (``flow/common/eco.tcl``, ``ECO_MACRO_DIODES``): the
  global-routing repair buffered some memory nets after the diodes were
  placed and left 33 memory pins on new nets with a far driver and their
  diode on the old net (36 inputs more than 25 um from a diode, 3 with
  none, on ``5_1_grt.odb``). Each round gives such a pin a diode on the
  free site nearest it. Setup repair on the routed slice removes no
  buffers (``ECO_SKIP_BUFFER_REMOVAL``): the first attempt at this stage
  stopped on GRT-0013 when repair_timing removed a buffer between two nets
  that the global-routing repair had split around the diodes.
- The top's electrical stage (``flow/htr_top/eco.mk``): the port-register
  step counts the scan ports' registers, which sign-off holds to the
  limit too; it gives each early group as many delay cells as bring it
  nearest the mean (estimated 0.636 and 0.3 ns at the slow corner) in
  place of the whole chain; leaf-net clock pins over the slew limit have
  their driver upsized, or get a buffer of their own when the driver is
  the strongest of its family; the limit is 0.17 ns at the slow corner;
  and the clock steps run in every round, a round with nothing to mend
  there or elsewhere ending the stage. None of this has run on a top yet.
- The own check ``antenna_gds`` (``scripts/own/antenna_gds.py``) runs a
  copy of the kit's antenna deck with a driver or diode counted only on
  the layers whose metal joins it, on both levels' GDS. A gate over 220
  fails; gates from 200 to 220 are listed. Its bad case (two bare gates,
  ratios 769.2 on Metal1 and 216.6 on Metal2) fails on the first and lists
  the second.
- ``signoff/pending`` lists the top's two record items, whose recorded
  figures are the tenth pass's.

The run
-------

The build folder was empty. The slice ran with ``make final-slice
SLICE_THREADS=14 SLICE_ECO_THREADS=14`` from 00:38. Runs were stopped
and resumed by hand on the same databases three times, and the stamps
were brought up to date by hand each time:

- The first placement (synthesis to the tree, 00:38 to 01:05) ran before
  the diode script existed. The diode script is read only at global
  routing, so that placement and tree are what the committed inputs give.
  The detailed route on the first diode placement (plain legalization)
  was stopped, and the next global route stopped on a variable of the
  script that the flow's procedure did not see; the third ran through.
- The repair stage's first attempt (02:18 to 02:45) stopped on GRT-0013
  in its first round, before ``ECO_SKIP_BUFFER_REMOVAL``; the second
  attempt's round 2 stopped on a diode name that round 1 had used
  (mended in ``c0d48fd``). Round 1's database was kept, and the
  Makefile's commands for round 2 and the sizing stage were run by hand
  on it; the mend changes nothing in a first round. The electrical stage
  was added after the sizing stage's sign-off failure and run by hand
  with the Makefile's commands on the sized database.

=========================================== ======== ==================
Step                                        Ended    Took
=========================================== ======== ==================
Global route (diodes placed first)          01:43    7 min
Detailed route (14 threads)                 02:18    35 min
Finish, repair round 1 (second attempt)     03:08    21 min
Repair round 2, sizing stage, GDS           03:59    24 min
Electrical stage, GDS                       04:27    16 min
Slice sign-off run (10 threads)             05:57    1 h 29 min
=========================================== ======== ==================

The slice
---------

Global route: no overflow, 3,937,838 um. Detailed route: no violation
after 35 minutes, no antenna violation left. The repair stage read, on its
own extraction:

=================================== ======== ======== ======== ===== ======== ==============
Step (stage's extraction)           Setup    TNS      Hold     Slew  Diodes   Log
                                    (ns)     (ns)     (ns)     pins  added
=================================== ======== ======== ======== ===== ======== ==============
First extraction                    -0.072   -0.072   -0.113   0              6_eco_1
Round 1, last extraction            -0.042   -0.219   +0.009   0     34+16+11 6_eco_1
Round 2, last extraction            -0.264   -2.966   +0.009   0     6        6_eco_2
Sizing stage, last extraction       +0.165   0        +0.009   5              6_eco_sizing
Electrical stage, last extraction   +0.165   0        +0.009   0     1        6_eco_electrical
=================================== ======== ======== ======== ===== ======== ==============

In round 2, repair_design took setup from -0.042 to -1.308 ns on its
estimate, splitting nets over the fanout limit of 8 that the stage counts
with their diodes (sign-off leaves diodes out); setup repair took it back
to +0.080 ns, and the routing lost 0.34 ns of it. The five slew pins at
the end of the sizing stage were ``u_pico_ram``'s ``A_BIST_DIN[36]`` to
``[40]`` at 0.5964 ns against the memory's 0.5952 ns, and a first
sign-off run on that database failed ``electrical`` on them (the other 15
checks it finished passed; it was stopped). The slice's new electrical
stage (``df7415d``) upsized their driver and left the rest as it was.
After the sizing stage the database held 798 diodes from before global
routing, 67 from the repair stage and 58 from the router's antenna
repair; of its 654 memory inputs, 652 had a diode on their net (34 of them
farther than 25 um, the farthest 61.1 um) and 2 a driver within 25 um.
The final ``6_final.odb`` has SHA-1 ``75b3d6b7fe00...``.

The sign-off run on the final database (``signoff run
signoff/htr_slice.toml --record -j 10``, from 04:28 to 05:57, beside
``make ci`` and the GDS antenna check) ended SIGNOFF PASS with 29 checks
passed and ``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record``
not applicable. It renewed the slice's rows of ``runs/signoff.csv``.

- Setup +0.149 ns (slow, func: ``now[32]`` to the enable of the clock
  gate ``u_alloc/_13122_``); hold +0.0086 ns (fast:
  ``u_matcher/ctx_pico[0]`` to the scan input of
  ``u_det_queue/entry[1][27]``) and +0.095 ns (slow).
- Port registers 0.495 ns from the mean clock arrival at the slow corner
  (``u_ctrl/cfg_rdata[15]``, 0 of 900 over the limit of 0.5 ns);
  clock-pin slew 106.12 ps at typical (``u_matcher/rec_body[55]``).
- IR drop 0.0648% (0.778 mV, VSS), power 43.626 mW on the full-load
  window, 3,077,161 um of wire, cell area 1,059,230 um2 (1,053,320 before
  the diodes), 38,322 cells synthesized.
- Mutants 28 of 30 and 17 of 20 (control); gate-level simulation 24 of
  24, DRC (no violation; the check took 5,185 s), LVS, antenna and
  equivalence pass.

GDS antenna check
-----------------

``python3 scripts/own/antenna_gds.py --level htr_slice --gds
build/htr_slice/results/ihp-sg13g2/htr_slice/base/6_final.gds --top
htr_slice --threads 2`` (the ``antenna_gds`` check's slice half, run by
hand, since the top's GDS does not exist) read the whole GDS with the
memories' layout (2,446,060 Activ and 4,381,611 Metal1 polygons) in 16
minutes and found no gate at or over the ratio of 200 on any layer, and
no item of the deck's other rules: PASS. The make target
``own-antenna-gds``, which runs both levels, was not run.

The top
-------

No top was built in this pass: the slice's chain ended at 04:27, and the
top's chain (views, flow, repair stage and sign-off) took over four hours
in the seventeenth pass, more than was left. The top's misses above stay
open; the repair-stage changes for them have not run. The own checks on
the final databases (but the slice half of ``antenna_gds``), memory BIST
on the final netlists, the hand-off views and ``make signoff`` as a whole
did not run, since each needs the top.

The electrical stage's code for the top was run once on the routed slice
in a scratch OpenROAD run (``5_route.odb``, placement parasitics, a 0.12 ns
alignment limit and a 0.07 ns clock-pin limit to make it act): it ran to
its end, delaying 80 port registers by 32 cells and buffering 119 clock
pins (its leaf drivers were all of the strongest buffer). That run
shows that the code runs, not what it does on a top, and it was run
before the dry count was limited to early registers.

``make ci`` through ``.ci/run`` on a clean clone of ``df7415d``, with an
empty HOME and ``CI_THREADS=4``, passed 16 of 16 steps in 48.5 minutes
(mutants: slice 28 of 30 and 17 of 20, top 27 of 30 and 18 of 20).
``signoff lock`` passed.

Left as it is
-------------

- The top's diodes at the slice boundary (``flow/htr_top/slice_antennas.tcl``)
  are legalized among the placed logic, as the slice's first trial was; how
  far they land from their pins was not measured.
- The repair stage counts antenna diodes in the fanout that repair_design
  repairs, which sign-off leaves out; on this slice that split nets and
  cost setup that the sizing stage won back.
