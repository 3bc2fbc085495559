Fifteenth pass
==============

The allocator outside the lane region
-------------------------------------

The fourteenth pass found that fencing the whole lane allocator with the
lanes put every net between it and the kernels, the matcher and the map
queue across the lane region's boundary, where the global router overflowed
and the detailed router spent most of its 2.5 hours. The change that frees
it was read from the requirements, the plan and the change alone (the design
review, findings on the allocator's placement), and this pass builds it with
the review's fixes (``085b42c``):

- The lane region holds the four lanes, the piconet table's wrapper, the
  allocator's 32 tuning-word and load launch registers (``tune_chan`` and
  ``tune_load``), and the 72 cells on the nets of the west pins, among them
  the load strobe's mask (``tune_load`` and ``track_en``). The floorplan
  script stops if it does not find one launch register per tuning and load
  pin (CR-A1).
- The rest of the allocator is placed by the global placer. After global
  placement its cells lie between x = 655 and 1,411 um (tenth and ninetieth
  percentile, median 949 um), between the region's boundary at x = 557.28
  um and the matcher (median 1,690 um), so it is bounded by its own
  connections rather than by a fence (CR-A2). The clock gates of the launch
  registers stay with the allocator, so no gate enable crosses the boundary;
  the gated clock does, as a net of the clock tree.
- The boundary is drawn from the netlist's cell area of the region's members
  (CR-A5), with the east side counted 3% larger (``REGION_EAST_GROWTH``
  1.03, from 1.06), since with only the lanes in the region 1.06 had left
  it at 59.6% in the fourteenth pass's scratch placement (CR-A4). The
  floorplan check measures both sides at global placement.
- The global router keeps 0.2 of Metal3 and 0.1 of Metal4 and Metal5 in
  reserve again (0.1 and 0.05 on the fourteenth pass), which the scratch
  placement had routed with no overflow.

The Makefile's content stamps now leave comment and blank lines of Tcl,
make and SDC files out of their hashes, so that a comment alone no longer
places a level again. The working build's stamps were rewritten once in
the new form with their old dates kept, after checking that the rule then
left them unchanged.

The plan's unit table now gives the netlist's counts at four kernels
(specification, Slice units): the allocator has 10,124 cells (203,984 um²),
as many as the four lanes (10,492 cells, 206,575 um²), against 1,000
planned.

All figures below come from ``make check-floorplan-slice``,
``grt-slice``, ``route-slice`` and ``final-slice`` at ``THREADS=8``
(``ECO_THREADS=8``) on ``085b42c`` and the repair-stage commits after it,
in the working build.

================================ ================ ================ =====================
Figure                           Fourteenth pass  Fifteenth pass   Source
================================ ================ ================ =====================
Lane region ends at              x = 1,010.40 um  x = 557.28 um    floorplan script
Regions after global placement   58.4% / 58.6%    58.3% / 58.4%    floorplan check
Whole slice at global placement  58.5%            58.4%            floorplan check
Setup after the tree (estimate)  -0.046 ns        -0.357 ns        4_1_cts.log
Setup after the tree's repair    n/a              +0.030 ns        4_1_cts.log
Global-route wire                n/a              3,909,636 um     5_1_grt.log
Overflow                         0 after 14 extra 0 after 4 extra  5_1_grt.log
Setup at global route            -0.09 ns         -0.05 ns         5_global_route.rpt
TNS at global route              -0.66 ns         -0.11 ns         5_global_route.rpt
Detailed route to no violation   73 min, 28 its.  16 min, 5 its.   5_2_route.log
Detailed-route stage in all      2.5 h            29 min           5_2_route.log
Antenna violations after it      3                0                5_2_route.log
Routed wire                      n/a              3,042,998 um     5_2_route.log
Setup on the repair extraction   -1.186 ns        -0.114 ns        6_eco_1.log
TNS there                        -99.34 ns        -0.114 ns        6_eco_1.log
Hold there                       -0.065 ns        -0.039 ns        6_eco_1.log
================================ ================ ================ =====================

The worst paths after the tree ended at ``tune_chan`` and at the enables of
the allocator's clock gates; the tree's repair met them (+0.030 ns).

The repair stage
----------------

``make final-slice THREADS=8 ECO_THREADS=8`` ran the stage's rounds, each
in a session of its own, on the routed database. It stopped twice on
faults of the stage itself, each mended and run again:

- The first run's antenna round (4 violations, 7 diodes) stopped the
  detailed router on ``DRT-0352`` (input route guides congested), the
  fault the README listed as open since the eleventh pass.
  ``repair_antennas`` routes the nets that it gives a diode again without
  the stage's allowance for congestion, and marks their guides congested
  where the stage's incremental routes left overflow. The stage now makes
  each marked guide again unmarked before every detailed route
  (``eco_clear_congested_guides``); in the second run it cleared 90 guides
  and the router ended with no violation and no antenna.
- The second run then stopped in its last extraction on ``EST-0005``: after
  that antenna round the global router reports no routes, and the last
  extraction estimated from them before reading every net from the
  extraction. It now estimates from placement (``2227551``). The first
  round's database had been written before the stop, and the remaining
  steps of the recipe (the report step, the second round, the sizing stage
  and the GDS) were run by hand on it with the same commands and thread
  count; the changed line does not touch the database. The stage's stamp
  was then brought up to date by hand, since its script had changed after
  the stage started.

A later round's session now also leaves buffer removal out of its setup
repair and makes no global-route checks. On the fourteenth pass's
first-round database these had stopped it on ``GRT-0703`` and ``RSZ-0074``
(routes taken from the saved guides that do not reach every pin); without
buffer removal, setup repair went from -0.771 to -0.693 ns there.

=================================== ======== ======== ======== ====== ============
Step (stage's extraction; setup     Setup    TNS      Hold     Fanout Log
slow corner, hold both corners)     (ns)     (ns)     (ns)
=================================== ======== ======== ======== ====== ============
Round 1, first extraction           -0.114   -0.114   -0.039   10     6_eco_1
Round 1, after repair_design        -0.621   -1.209   -0.039   0      6_eco_1
Round 1, setup and hold repaired    +0.221   0        +0.005   0      6_eco_1
Round 1, global-route checks 1, 2   +0.227   0        -0.037   0      6_eco_1
Round 2, first extraction           +0.225   0        +0.001   2      6_eco_2
Round 2, repaired (estimate)        +0.139   0        +0.031   0      6_eco_2
Round 2, last extraction            +0.224   0        +0.001   0      6_eco_2
Sizing stage, last extraction       +0.224   0        +0.001   0      6_eco_sizing
=================================== ======== ======== ======== ====== ============

Round 1 routed its changes in 13 minutes and round 2 in 6, against 54
minutes for the fourteenth pass's first round. The hold checks on the
global routes found 2 endpoints at -0.037 ns that hold repair mended on
each estimate; after routing no endpoint missed. The sizing stage, with
its 0.12 ns margin, had nothing to resize.

.. figure:: htr_slice_routed.png

   The fifteenth pass's final slice (``6_final.odb``). The lane region
   (green) ends at x = 557.28 um, with the allocator's launch registers in
   the yellow strip against its boundary; the rest of the allocator
   (yellow) lies between the lanes and the matcher and kernels.

Sign-off of the slice
---------------------

``signoff run signoff/htr_slice.toml -j 6 --out build/signoff/htr_slice``
on the final slice passed 29 checks and failed ``record`` alone, on five
figures that the recorded tenth-pass slice no longer matches (cell area
1.0533e6 against 1.0089e6 um², power 43.572 against 38.13 mW, 38,322
against 37,302 synthesized cells, 35,140 against 34,340 timed endpoints,
3.048 against 3.133 m of wire). The same run with ``--record`` (``-j 8``)
renews ``runs/signoff.csv`` for the slice and ended SIGNOFF PASS (29
passed; ``record`` not applicable in a recording run). Its figures equal
the first run's but for the control mutants, 16 of 20 against 17.

- Setup +0.150 ns (slow, func: a lane's clear flag to its tap match);
  hold +0.0008 ns (fast: ``u_alloc/lane_sync[156]`` to the scan input of
  ``u_arb/ctx_sync[58]``), +0.098 ns at the slow corner.
- Output budgets: ``track_en`` to ``tune_load[1]`` +0.999 ns at the slow
  corner; the launch registers' output hold +0.133 ns at the fast corner.
- Port registers 0.494 ns from the mean clock arrival (limit 0.5),
  clock-pin slew 116.12 ps (limit 150), clock skew 0.905 ns.
- IR drop 0.0654% (0.785 mV), power 43.57 mW on the full-load window.
- DRC, LVS, antenna, equivalence, gate-level simulation (24 of 24),
  coverage (98.9% lines, 98.2% branches) and mutants (28 of 30, 16 of 20)
  pass.

The top on the new slice
------------------------

``make final-top SLICE_VIEW_SOURCE=6_final TOP_OUTLINE=routable THREADS=8
TOP_THREADS=6`` (repair stages at the default ``ECO_THREADS`` of 4) wrote
the slice's views from its final database, one corner a session, and built
the top on them in 2 h 31 min, unchanged in its flow. Global route gave
+0.09 ns of worst slack with no overflow, and detailed routing ended with
no violation. A scratch top on views written from the slice's routed
database, built earlier beside the slice's repair stage in a worktree of
its own, had routed the same way; it was not kept.

=================================== ======== ======== ======== ===== ===== ==============
Step (stage's extraction)           Setup    TNS      Hold     Slew  Load  Log
                                    (ns)     (ns)     (ns)     pins  pins
=================================== ======== ======== ======== ===== ===== ==============
Repair round, first extraction      -0.844   -15.275  -0.177   310   117   6_eco_1
Repair round, last extraction       -0.377   -1.553   -0.017   42    5     6_eco_1
Sizing stage, last extraction       -0.197   -0.500   -0.017   48    4     6_eco_sizing
Electrical round 1, repaired (est.) -0.052   -0.089   +0.030   0     0     6_eco_electrical
Electrical round 2, first extr.     -0.387   -1.294   +0.007   24    11    6_eco_electrical
Electrical stage, last extraction   +0.104   0        +0.026   0     2     6_eco_electrical
=================================== ======== ======== ======== ===== ===== ==============

.. figure:: htr_top_routed.png

   The fifteenth pass's final top (``6_final.odb``) on the routable
   outline, with the four slices of ``085b42c`` on the west.

The top's sign-off run (``signoff run signoff/htr_top.toml --record -j
8``) ended SIGNOFF FAIL, with 25 checks passed (DRC, LVS, gate-level
simulation, mutants, IR and power among them), ``goals`` open on the
listed die area, ``levels`` failed because it read the slice's report in
``build/signoff/htr_slice`` (the slice's first run, failed on ``record``
alone; the passing run with ``--record`` was written to another folder),
and four items failed in ``slack``, ``electrical`` and ``clocks``: hold on one endpoint (``scan_in[13]`` to the scan input of
``u_event_fmt/store[8][44]``, -0.107 ns slow and -0.075 ns fast, both
modes), two pins over the load limit (303.3 and 302.1 fF against 300), one
port register 0.543 ns from the mean clock arrival (against 0.5) and one
clock pin at 150.01 ps at the typical corner (against 150). Each is of a
kind that the electrical stage repairs, and each missed at the edge of
that stage's margins after its second round. No further round was run,
and the top's recorded figures were not kept in ``runs/signoff.csv``.

