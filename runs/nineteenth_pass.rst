Nineteenth pass
===============

This pass builds the top on the eighteenth pass's slice, with the
electrical stage of ``e42ef68`` (scan ports' registers counted, delay
chains sized to how early a register is, leaf-net clock pins mended,
clock steps in every round), and signs off both levels in one ``make
signoff`` of ``7baae9e``.

The run
-------

The build folder kept the eighteenth pass's slice (``6_final.odb`` SHA-1
``75b3d6b7fe00...``), and its content stamps matched the committed flow,
so ``make signoff THREADS=8 SLICE_THREADS=14 SLICE_ECO_THREADS=14
TOP_THREADS=10 TOP_ECO_THREADS=10 SIGNOFF_SIDE_THREADS=5
SIGNOFF_ARGS=--record`` started at 06:58 from the slice's views and built
the top through its repair stage with no step run by hand.

================================================ ======== ==============
Step                                             Ended    Took
================================================ ======== ==============
Slice views, top synthesis to global route       07:14    16 min
Top detailed route                               08:18    1 h 4 min
Top finish and repair round 1                    09:06    47 min
Top sizing stage                                 09:19    13 min
Top electrical stage (two rounds), GDS           10:28    69 min
Slice sign-off run (5 threads, beside the top)   09:30    2 h 19 min
Top sign-off run (5 threads, beside own checks)  11:54    1 h 25 min
================================================ ======== ==============

The slice
---------

The slice's sign-off run in this ``make signoff`` (``signoff run
signoff/htr_slice.toml --record -j 5``) ended SIGNOFF PASS with 29 checks
passed, on the same ``6_final.odb``, and wrote the same 18 figures to
``runs/signoff.csv`` as the eighteenth pass: setup +0.149 ns, hold
+0.0086 ns (fast) and +0.095 ns (slow), port registers 0.495 ns, clock-pin
slew 106.12 ps, IR drop 0.0648%, 43.63 mW, mutants 28 of 30 and 17 of 20,
DRC with no violation.

The top's repair stage
----------------------

Global route ended with no overflow (3,235,456 um), and the detailed
route with no violation. The repair stage read, on its own extraction
(the hold figures from the electrical stage on count the 0.20 ns margin at
the slices' clock pins):

=================================== ======== ======== ======== ===== ===== ========
Step (stage's extraction)           Setup    TNS      Hold     Slew  Load  Diodes
                                    (ns)     (ns)     (ns)     pins  pins  added
=================================== ======== ======== ======== ===== ===== ========
First extraction                    -0.846   -19.160  -0.247   385   125
Round 1, last extraction            -0.009   -0.009   +0.014   40    12    108
Sizing stage, last extraction       +0.112   0        +0.014   40    12    1
Electrical round 1, estimate        +0.131   0        -0.012   0     0     76
Electrical round 2, extraction      -0.709   -3.147   +0.001   16    5
Electrical round 2, estimate        -0.081   -0.152   +0.001   0     0     17
Electrical stage, last extraction   -0.083   -0.148   -0.034   0     1
=================================== ======== ======== ======== ===== ===== ========

Electrical round 1 found the port registers that ``e42ef68`` aimed at and
mended them:

::

  Port register u_reg_core/capture_wdata[25]$_DFFE_PP_/CLK (scan_in[12]) clocked at 3.234 ns against a mean of 3.761 ns (slow)
  Delaying 1 port registers on clknet_3_6__leaf_u_reg_core\/_0715_, 0.526 ns early at the slow corner, by sg13g2_dlygate4sd3_1
  Delayed the clocks of 4 of 154 clk port registers by 5 cells; 0 clocked late beyond the limit
  Buffered 8 register clock pins and upsized 0 leaf clock drivers

Round 1's hold repair inserted 416 buffers (the slices' pins with their
0.20 ns margin), and its routing took setup from +0.131 ns on the
estimate to -0.709 ns. Round 2's sizing, the last step of the stage,
stopped at -0.081 ns (RSZ-0062) on a path that sizing cannot mend:
``u_reg_core/_0834_`` (``sg13g2_nor4_2``, the strongest of its family)
drives 162.5 fF of routed wire at 2.17 ns of slew (limit 2.51 ns) and
takes 1.95 ns. Round 2 also gave 17 slice pins a diode after its load
repair, some of them 50 um from the pin, and the last extraction read one
pin over its load limit.

The top's sign-off run
----------------------

``signoff run signoff/htr_top.toml --record -j 5`` ended SIGNOFF FAIL
with 27 checks passed, ``goals`` open on the listed die area and three
checks failed:

::

  fail setup/func/slow_1p08V_125C: -0.083052 ns (at least 0), u_reg_core/track_en[0]$_DFFE_PN0P_/Q to u_mbist/state[0]$_DFFE_PN0P_/D; 2 of 9689 endpoints miss, by 0.1481 ns in all
  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst linger[3]$_DFFE_PN0P_/Q 303.2 fF (at most 300)
  fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst linger[3]$_DFFE_PN0P_/Q 303.2 fF (at most 300)
  fail pending/power_mw: nothing fails under the pending row htr_top:record:power_mw: remove the row
  fail pending/excepted_endpoints: nothing fails under the pending row htr_top:record:excepted_endpoints: remove the row

``clocks`` passed all 16 items: port registers 0.488 ns from the mean
clock arrival at the slow corner (limit 0.5 ns) and clock-pin slew 89.37
ps at typical (limit 150 ps), so both items that ``e42ef68`` aimed at are
met. ``record`` wrote 21 figures to ``runs/signoff.csv``, among them
183.31 mW and 1721 excepted endpoints, and its two pending rows were
removed. Hold passed at +0.030 ns (fast) and +0.061 ns (slow); IR drop
0.714% (8.567 mV); DRC (3,532 s), LVS, antenna, equivalence, ``levels``
(on this run's slice report), gate-level simulation (24 of 24) and
mutants (27 of 30, 17 of 20) passed. The setup and load misses are the
electrical stage's, as above, and are listed in ``signoff/pending``.

Own checks
----------

In the same ``make signoff``, on the final databases:

============================ ====== ==========================================
Check                        Result Figure
============================ ====== ==========================================
``antenna_gds`` (both GDS)   PASS   slice none at 200 or over; top 4 gates
                                    from 200.6 to 202.9 on Metal2, none over
                                    220
``bist_netlist``             PASS   12 of 12 SRAMs; its bad case fails slice
                                    2's hit log
``scan_shift``               PASS   no fault
``four_state_reset``         PASS   no unknown output
``clock_gating``             PASS   slice 97.02%, top 96.32%
``channels``                 PASS   26.46 um
``tm2_spacing``              PASS   no violation
``utilization``              FAIL   top 36.75% (listed, ``top_route``);
                                    slice 58.63%
``power``                    FAIL   tracking 35.57% of full load (limit
                                    35%); idle cells 2.65%
``ir_sum``                   PASS   1.017%
``sram_idle``                PASS   no enable in idle, 12 SRAMs
``flat_timing``              FAIL   setup -0.539 ns (func, slow); hold
                                    -0.011 ns (shift, fast)
``insertion_delay``          FAIL   5.319 ns against 5.1 ns
============================ ====== ==========================================

``flat_timing``'s worst path runs from ``scan_in[7]`` through the hold
buffer ``hold8293`` (``sg13g2_dlygate4sd3_1``, 153 fF, 1.49 ns) to the
scan input of ``u_slice2/u_arb/ram_wdata[15]``. The top's hold repair at
the slices' pins placed a weak delay cell on a long wire, which the
slice's views, timed at the pin, do not show. Its hold figures of -0.006
and -0.011 ns at the fast corner are also misses. ``insertion_delay``'s
latest sinks are the port registers ``u_slice2/u_ctrl/cfg_rdata[*]``
(the tenth pass read 4.688 ns), and its cause was not analysed. The ``make signoff`` ended with 26 steps passed and 6 failed:
``signoff-top``, ``own-flat-timing``, ``own-insertion-delay``,
``own-power``, ``own-utilization`` and ``own-antenna-gds``. The last
failed although both levels passed: the make target copied each level's
log, which ends on its summary line, into the summary, and then counted
four PASS lines where it expects two. The target now indents the logs;
the corrected steps were run by hand on this run's logs (two PASS lines)
and on a copy with the slice's summary removed (FAIL), and the target
itself was not run again. Every bad case failed as it must, and the hand-off views
(``make views``) were written and passed their check.
``power`` reads 68.03 mW in the tracking window against 191.29 mW at full
load (typical corner); three tracking slices take about 20 mW each, half
their full-load power, and the cause was not analysed.

A trial of a third round
------------------------

A scratch OpenROAD session (2 threads, a copy of the top's
``6_final.odb``) ran one more electrical round up to its sizing step and
stopped before legalizing, with two changes to the stage: the slice
pins' diodes placed before the load repair, so that it counts their
capacitance, and the slew repair taking pins within 15% of their limit.
It upsized 1 driver for load, upsized 2 and buffered 18 nets for slew, and
its estimate read +0.159 ns setup, hold met with the margin, and no slew
or load pin over. Nothing of it was routed or committed, so what routing
takes from it is not known.

Left as it is
-------------

- The flow was not changed in this pass. A change to ``eco.tcl`` reruns
  the slice's repair stage too, since both levels' stamps read it, so the
  mend of the top's last misses is better a stage of its own on the top's
  routed database.
- The repair stage's two hold repairs inserted 417 and 416 buffers, most
  of them for the 0.20 ns margin at the slices' clock pins, and each
  routing of such a round lost setup against its estimate (0.84 ns in
  electrical round 1).
