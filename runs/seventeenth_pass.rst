Seventeenth pass
================

This pass rebuilds both levels of the repaired RTL from an empty build
folder with one ``make signoff``, on the repair-stage scripts of the
sixteenth pass, to sign off the top. No script, constraint or RTL changed.

The run
-------

``make signoff THREADS=8 TOP_THREADS=9 SLICE_ECO_THREADS=8
TOP_ECO_THREADS=8 SIGNOFF_SIDE_THREADS=5 SIGNOFF_ARGS=--record`` on a
checkout of ``1e4e88b``, started at 06:46 with the build folder empty. The
top's thread counts are higher than the sixteenth pass's (6 for its flow,
4 for its repair stage), to shorten the chain.

============================================ ============ ================
Step                                         Ended        Took
============================================ ============ ================
Slice synthesis to global route (8 threads)  07:10        24 min
Slice detailed route, with antenna repair    08:05        55 min
Slice finish, report and GDS                 08:10        5 min
Slice repair stage (two rounds, sizing)      09:27        1 h 17 min
Slice sign-off run (5 threads, beside top)   11:42        2 h 15 min
Top views, synthesis to global route         09:44        17 min
Top detailed route (9 threads)               10:58        1 h 14 min
Top finish, report and GDS                   11:02        4 min
Top repair stage to the stop (8 threads)     12:28        1 h 25 min
============================================ ============ ================

The slice
---------

The slice came out equal to the fifteenth and sixteenth passes':
``6_final.odb`` has SHA-1 ``46845b7f13f1...``, as on the sixteenth pass,
so its repair stage on the scripts of ``d733395`` (the slew step's new
lookups) changed nothing. The stage's logs read as before: first
extraction -0.114 ns setup and -0.039 ns hold on 15 endpoints, last
extraction +0.224 ns setup and +0.001 ns hold, the sizing stage changing
nothing.

Its sign-off run (``signoff run signoff/htr_slice.toml --record -j 5``,
inside the ``make signoff``, beside the top's build) ended SIGNOFF PASS with
29 checks passed and ``frozen``, ``rebuilt``, ``levels``, ``faults`` and
``record`` not applicable. The recorded figures equal the sixteenth
pass's, so ``runs/signoff.csv`` did not change.

- Setup +0.150 ns (slow, func: ``g_lane[1]``'s clear flag to its tap
  match); hold +0.000832 ns (fast) and +0.0975 ns (slow).
- Port registers 0.494 ns from the mean clock arrival at the slow corner
  (``u_ctrl/cfg_rdata[15]``, limit 0.5 ns); clock-pin slew 116.12 ps at
  typical (limit 150 ps).
- IR drop 0.0654% (0.785 mV, VSS), power 43.572 mW on the full-load
  window, 3.048 m of wire, 38,322 cells synthesized.
- Mutants 28 of 30 and 17 of 20 (control); gate-level simulation, DRC
  (862 rules), LVS, antenna and equivalence pass.
- The longest checks were ``mutants`` (8,106 s), ``gatesim`` (7,174 s),
  ``ir`` (7,142 s) and ``drc`` (6,817 s), run side by side.

The top
-------

The top, built on the slice's final views, came out equal to the sixteenth
pass's top, although its flow ran on 9 threads against 6 and its repair
stage on 8 against 4: the detailed route ended with no violation and
2,845,562 um of wire after four antenna repairs (86, 12, 3 and 1
violations), and the repair stage's first round read the same figures on
its extraction and estimate:

=================================== ======== ======== ======== ===== ===== ==============
Step (stage's extraction)           Setup    TNS      Hold     Slew  Load  Log
                                    (ns)     (ns)     (ns)     pins  pins
=================================== ======== ======== ======== ===== ===== ==============
First extraction                    -0.844   -15.275  -0.241   310   117   6_eco_1
After repair_design (estimate)      -2.170   -44.957  -0.241   0     1     6_eco_1
Setup repaired (estimate)           +0.066   0        -0.241   0     1     6_eco_1
Hold repaired (estimate)            +0.066   0        +0.030   0     1     6_eco_1
=================================== ======== ======== ======== ===== ===== ==============

The constraints, read again on the extraction, count ``clk``'s port
budgets from ``u_reg_core/track_en[0]`` and ``hclk``'s from
``u_reg_host/host_rdata[18]``, as on the sixteenth pass.

So on this version of the tools the routed top and its first repair round
did not depend on the thread count. A scratch slice, in a worktree of its
own at ``1e4e88b``, was run to global route on 7 threads (``make
grt-slice THREADS=7``, beside the top's repair stage): its placement and
tree databases (``3_3_place_gp`` to ``4_cts``) were equal byte for byte to
the 8-thread build's, and its global-route log equal line for line but for
paths, thread count and run times (3,909,636 um; antenna violations 91,
17 and 0). Its detailed route and repair stage were not run, so the
slice's thread count is kept at 8. The scratch was then removed.

Where the pass stopped
----------------------

The rest of the top's repair stage ran as follows (8 threads; the
constraints read again on each extraction, ``clk``'s port budgets then
counting from ``u_reg_core/track_en[1]``):

=================================== ======== ======== ======== ===== ===== ==================
Step (stage's extraction)           Setup    TNS      Hold     Slew  Load  Log
                                    (ns)     (ns)     (ns)     pins  pins
=================================== ======== ======== ======== ===== ===== ==================
Round 1 routed, last extraction     -0.354   -1.444   -0.015   48    6     6_eco_1
Sizing stage, resized (estimate)    -0.033   -0.057   -0.015   48    5     6_eco_sizing
Sizing stage routed, extraction     -0.200   -0.573   -0.015   56    5     6_eco_sizing
Electrical round 1, repaired (est.) -0.046   -0.071   -0.042   0     0     6_eco_electrical
Electrical round 2, extraction      -0.482   -1.794   -0.036   22    8     6_eco_electrical
Electrical round 2, resized (est.)  +0.129   0        -0.036   0     0     6_eco_electrical
=================================== ======== ======== ======== ===== ===== ==================

Round 1's routing took 42 minutes with three antenna repairs (37, 3 and 2
violations), the sizing stage 15 minutes. In electrical round 1 the
port-register step delayed the clocks of 3 of 150 ``clk`` port registers
(``u_event_fmt/skid_valid``, ``evt_valid`` and ``sent``, clocked at 2.70
ns against a mean of 3.86 ns at the slow corner) by 4 cells, with none
late beyond the limit, and 15 register clock pins were buffered. The hold
figures after repair (-0.042 and -0.036 ns, on ``u_slice0/scan_in[0]``)
count the stage's 0.20 ns margin at the slices' pins, which the repair
could not reach there (RSZ-0064).

The pass ended about six hours in, with electrical round 2's changes
being routed: the kept build's ``make signoff`` was stopped there, so the
stage's last extraction, the top's sign-off run, the own checks, memory
BIST on the final netlists and the hand-off views did not run. The
fifteenth pass's electrical stage, before the sixteenth pass's changes,
ended at +0.104 ns setup on its last extraction. Why each routing of
this top's changes loses 0.17 to 0.44 ns of setup against the estimate
before it was not looked into.

The chain from an empty build folder is longer than a pass can hold:
2 h 41 min for the slice to its final database, 1 h 35 min for the top
to its routed database, then on the top a repair stage of one round, a
sizing stage and two electrical rounds, each with its own detailed route
and antenna repairs (1 h 25 min up to the stop, the last routing
unfinished), and then the top's sign-off run beside the own checks; 5 h
42 min had passed at the stop. The slice's sign-off run (2 h 15 min) goes beside the top's build
and is not on the longest path.

Left as it is
-------------

- The fifteenth pass's four top misses (hold on ``scan_in[13]``, two
  loads, a port register and a clock pin) are still not shown closed at
  sign-off on any top of the repaired RTL.
- The slice's hold of +0.0008 ns at the fast corner is unchanged.
