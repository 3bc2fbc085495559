Ninth pass: the top's electrical stage
======================================

The eighth pass left the top with 18 pins over the slow-corner slew limit
and 10 over their load limit, the event formatter's port registers 1.095 ns
before the mean clock arrival, three clock pins over 150 ps at typical, and
flat hold 0.056 ns short at the fast corner. This pass adds a third stage
of the repair stage on the top's routed database, the electrical stage
(``ECO_ELECTRICAL=1`` in ``flow/common/eco.tcl``, settings in
``flow/htr_top/eco.mk``), and runs it on the eighth pass's sized top. The
slice and its stages are unchanged.

Every trial started from a copy of the eighth pass's sized top (the final
database of the top of commit ``94dc6fc``, its sizing stage's output) and
ran the stage alone, on 4 threads, from the committed Makefile's recipe
(``ELECTRICAL_STAGE``). The committed flow runs the stage after the sizing
stage. ``make final-top`` of ``e3f2139`` (6 threads, repair stages on 4),
run on a copy of the eighth pass's routed top, repeated the full round and
the sizing stage figure for figure, wrote the eighth pass's sized database
bit for bit (SHA-1 ``017efd07...``), and then wrote the fourth trial's
final database bit for bit (SHA-1 ``e0bbb756...``).

Causes
------

- **Loads and slews.** The reply stage's registers beside their slices
  drive the column's length to the register port (``reply_rdata[46]``:
  1,330 um to its logic, 351 fF against 300), and a slice's output pin drove
  1,550 um of wire to the merge registers (``det_data`` of slice 3: 0.41 pF,
  2.64 ns of slew against 2.51). A slice's output is weak; its view gives
  0.79 ns of transition at 0.3 pF at the typical corner. The full round had
  cleared every pin on its own estimate, and the routes of the changed nets
  put them back; the sizing stage only resizes for setup.
- **Port registers.** The port budgets count from the mean clock arrival
  at the top's registers (3.823 ns at the slow corner), which the registers
  behind the reply stage's and the units' clock gates raise (about 4 ns).
  ``sent``, ``skid_valid`` and ``evt_valid`` of the event formatter sit on
  an ungated leaf of the tree at 2.728 ns.
- **Clock pins.** The tree builder hung ``u_search_sched/srch_start[1]`` and
  ``u_timebase/time_tick`` on a level-3 net of the tree, 625 and 267 um from
  its buffer (242 ps of slew at the slow corner, 192 ps at typical).
- **Flat hold.** The slice's timing views leave out the on-chip variation
  of the slice's own clock tree and reset buffers. The reset release into
  slice 0 read +0.06 ns of hold on the views at the fast corner and
  -0.056 ns flat, a gap of 0.116 ns; the configuration bus's pins had gaps
  of about 0.04 ns.

The stage
---------

In its first round, on the extraction of the sized database:

1. A hold clock uncertainty of 0.20 ns at the slices' clock pins (0.05 ns
   in the constraints), for the views' missing variation (0.116 ns) and a
   margin.
2. Each register on a port path that is clocked more than 0.35 ns before
   the mean at the slow corner gets a chain of an
   ``sg13g2_dlygate4sd3_1`` and an ``sg13g2_dlygate4sd1_1`` on its clock
   pin. Clock gates are left out: a gate's enable ends port paths too.
3. Each register clock pin on a branch net of the tree (a net that also
   drives clock buffers) more than 200 um from the net's driver, or over
   0.19 ns of slew at the slow corner, gets an ``sg13g2_buf_8`` beside it.
4. Each net with a pin over its load limit, then each with a pin over its
   slew limit, has its driver upsized within its family; a driver that is
   the strongest of its family, or a slice's pin, gets an ``sg13g2_buf_4``
   beside it that takes every load of the net.
5. Hold repair, then sizing for setup with the sizing stage's 0.12 ns
   margin.

After each step that changes cells, every net is estimated from placement
and the extraction is read again over that estimate, except for the nets
that the step changed. Without this the estimator refused to repair
(EST-0104), and a net that gave its loads to a new buffer kept the
extracted wire of all of them, so the load step buffered the same nets in
every pass. The second round repeats steps 4 and 5 on the extraction of
the first round's routing. Pin names are looked up with the database's
escaped brackets, which the timer's reports print bare.

Trials
------

Sign-off figures are from ``signoff run signoff/htr_top.toml --only
clocks,electrical,slack`` on each trial's database; the stage's figures
are from its final extraction, in the flow's mode with the 0.20 ns margin
at the slices' pins.

====================================== ========== ========== ================ ================ ==============================
Trial                                  Stage      Sign-off   Sign-off slew /  Port registers,  Clock pins over 150 ps,
                                       setup/hold hold       load pins        slow             typical
====================================== ========== ========== ================ ================ ==============================
Eighth pass, sizing stage (start)      +0.144 /   +0.026     18 / 10          1.095 ns         3 (192 ps)
                                       +0.028
Buffers at the loads' centre, one      +0.067 /   not run    31 / 6 (stage)   not run          not run
round                                  -0.024
Buffers at the driver, one round       +0.067 /   -0.025     3 / 1            0.851 ns, 64 of  3 (301 ps)
                                       -0.025                                 69 over
Branch pins one by one, two rounds,    +0.147 /   +0.030     0 / 0            0.414 ns         2 (172 ps, ``track_en``)
two-cell chain (the pass's result)     +0.025
Same, leaf pins beyond 550 um          +0.132 /   +0.030     0 / 0            0.413 ns         3 (181 ps, ``u_mbist/fail``)
                                       +0.028
Same, every pin of a leaf net with a    +0.136 /   +0.030     0 / 0            0.424 ns         none
pin beyond 650 um (after the pass)     +0.025
====================================== ========== ========== ================ ================ ==============================

- In the first complete trial the buffers went to the centre of the loads
  whose names the lookup found. The names with bus brackets were not found,
  so the buffers took only some loads and stood beside the far ones; the
  drivers kept the long wires.
- In the second, the port-register step also delayed the event formatter's
  output clock gate (its enable ends a path from ``evt_ready``), which moved
  the 64 output registers behind it 0.85 ns past the mean and gave 17 hold
  misses into ``evt_data`` (-0.025 ns). Only registers are aligned now.
  Moving ``time_tick`` off the level-3 net took ``srch_start[1]`` to 301 ps.
- A third trial (not in the table, stopped in its second round) buffered
  groups of leaf-net pins over 0.15 ns at the slow corner: on the next
  extraction those pins read 0.2 to 0.43 ns, and the port-register step
  added a second delay cell, since one ``sg13g2_dlygate4sd3_1`` had moved
  the registers only 0.636 ns (to 0.443 ns before the mean). The clock
  steps now run in the first round only, and the chain has two cells.
- The pass's result, the fourth trial, took 3 port registers, 4 clock pins
  on branch nets (``srch_start[1]``, ``time_tick``, the slice 1 reset
  synchronizer's first stage and ``read_select[0]``), 7 upsized and 3
  buffered load nets, 2 buffered slew nets and 179 hold buffers in its
  first round, and 2 upsized load nets and 1 buffered slew net in its
  second. It stays with two ``track_en`` clock pins over the limit: the
  reply stage's ``track_en`` registers stand beside their slices and share
  one leaf net of 1,660 um from a buffer at y = 1,109 um (172.48 ps at
  typical on ``track_en[2]``).
- The fifth trial buffered every register clock pin more than 550 um from
  its leaf net's driver (the four ``track_en`` and six memory BIST
  registers); ``u_mbist/fail[7]``, left on its net, then read 181.49 ps, on
  3 pins. Leaf nets are left alone (``ECO_CLOCK_LEAF_REACH = 0``).
- A sixth trial, made after the pass's sign-off runs, buffers every
  register pin of a leaf net that has a pin beyond 650 um (only the
  ``track_en`` net: ``track_en[1]`` at 679 um and ``track_en[2]`` at
  1,086 um, with ``track_en[0]`` beside them), so that no pin stays on a
  net whose route changes. Sign-off's ``clocks``, ``electrical`` and
  ``slack`` checks passed on it (setup +0.136 ns, hold +0.030 ns fast, port
  registers 0.424 ns, no clock pin over 150 ps; ``clocks`` failed only on
  the pending row that no longer had a miss). Its whole sign-off run, the
  own checks and the committed flow's rerun were not made, so it is not the
  pass's layout; the code is committed and the top's setting stays 0.

Sign-off and own checks of the result
-------------------------------------

The top's whole sign-off run (``signoff run signoff/htr_top.toml -j 6``,
from a checkout whose design, constraints, bench and sign-off files equal
``e3f2139``'s, with the slice's passing run of the eighth pass beside it)
on the fourth trial's database ended::

    OPEN  clocks       14 of 16 items passed, 238 s
            fail slew/func/typ_1p20V_25C: 172.48 ps (at most 150), u_reg_core/track_en[2]$_DFFE_PN0P_/CLK; 2 of 4273 pins over
    PASS  mutants      2 of 2 items passed, 2130 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 8.4286e+06 (at most 8.05e+06)
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF OPEN htr_top (not signed off): 29 passed; open: clocks, goals; not applicable: frozen, rebuilt, faults

Its figures: setup +0.147 ns (func, slow), hold +0.054 ns slow and
+0.030 ns fast, no pin over a slew, load or fanout limit, port registers
within 0.414 ns of the mean at the slow corner (func), power 156.88 mW and
IR drop 0.623% (7.48 mV) on the full-load window, mutants 26 of 30 (control
15 of 20), 23,580 placed cells. Its ``record`` check passed against the
figures of the eighth pass in ``runs/signoff.csv``. Those rows were then
renewed from the same layouts (``signoff run signoff/htr_top.toml --only
lock,design,size,bench,placement,routing,parasitics,slack,constrained,exceptions,power,record
--record``): cell area 506,063 to 509,391 um2, setup 0.1437 to 0.1472 ns,
hold 0.0260 to 0.0297 ns, power 156.835 to 156.882 mW, wire length 2.873 to
2.910 m; no run has compared against the renewed rows yet.

The own checks on the same layouts (the slice of the eighth pass, 4
threads): ``flat_timing`` passes (func slow setup +0.116 ns; hold +0.057 ns
slow and +0.011 ns fast in func, +0.028 ns fast in shift; the eighth pass
read -0.056 ns), ``insertion_delay`` 4.688 ns (limit 5.1), ``scan_shift``
15 of 15 chains (36,277 flops), ``four_state_reset``, ``clock_gating``
(96.42% at the top), ``channels`` (26.46 um), ``tm2_spacing`` and memory
BIST on the final netlists pass; ``utilization`` fails on the top's
routable outline (36.71%) as listed. The power checks ran one after
another: idle standard-cell power 3.08% of full load (4.43 mW against
143.88 mW), tracking 30.62% of the total (standard cells 33.87%), summed
static drop at 1.25 times full load 0.871% (VDD: top 9.47 mV, slice
0.98 mV), and no SRAM enable in the idle run. Every bad case failed as it
must, and ``make views`` wrote both levels' views. ``make ir-pictures``
drew the IR maps in ``runs/`` from these power tables.

The slice's stages run the same code as before the electrical stage was
added: the committed flow was run on a copy of the release's routed slice
with the stage's first version of ``eco.tcl`` (the steps above were
changed after that, within the electrical stage only) and wrote the
signed-off slice's final database bit for bit (SHA-1 ``27b9cf83...``).
