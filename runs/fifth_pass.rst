Fifth pass to GDS
=================

The slice was rebuilt to GDS once on the final RTL, with two RTL fixes for
the fourth pass's sign-off misses, and the top was routed for the first
time since the third pass, on views written from that slice. The top is
built on the routable outline (``TOP_OUTLINE=routable``, a 292.8 um column),
because no column at the specification's 61% has routed (the top's
floorplan run record). Both levels ran ORFS through the Makefile with 8
threads, beside sign-off runs and other work.

RTL fixes
---------

======================================== ================================================ ====================
Miss on the fourth pass's slice          Fix                                              Commit
======================================== ================================================ ====================
Setup -1.897 ns, ``clear_pending`` to    The flag is kept in four copies, one for each    ``6da28d0``
the history and taps (316 inputs behind  quarter of the history, with the keep attribute
a chain of weak buffers)                 so that synthesis does not merge them
``rtl``: ``u_det_queue.entry[*][61]``    The matcher's record drives the three type bits  ``ecee217``
without a partner, since synthesis tied  that survivor and done records share as
``rec_data[61]`` to a constant           constants, beside its register
======================================== ================================================ ====================

Both benches passed on each change (slice 15 of 15, top 16 of 16).

The slice
---------

The slice's flow first ran from synthesis to GDS on commit ``ecee217`` (the
flow files of that commit, the repair stage of commit ``dbd0111``). Its
build folder was then lost with the machine, and the flow ran again from an
empty folder on commit ``a4352b3``, whose slice inputs are the same
(``make THREADS=8 final-slice``). Every figure up to the repair stage came
out the same, as a run at a fixed thread count should.

===================== ===================================================
Stage                 Result
===================== ===================================================
Floorplan check       56.6% (852,329 um2 of cells over 1,505,487 um2); both regions 56.6%
Clock tree            setup -0.705 ns before repair, -0.304 ns after
Global route          no overflow after 3 extra rounds, setup -0.197 ns after repair
Detailed route        0 markers; 39 minutes on 8 threads in the first run, 32 in the second
Repair stage          extracted -0.407 ns (36 endpoints), hold -0.128 ns; on its own
                      estimate +0.051 ns and hold +0.030 ns
===================== ===================================================

Two repair stages then ran on the same finished database, side by side:
the full reroute of commit ``dbd0111`` in the recipe, and the stage that
routes only the nets that repair changed (commit ``31eee02``) on a copy, on
4 threads. The second read -0.048 ns on its last extraction against
-0.075 ns, and sign-off read -0.105 ns (16 endpoints) against -0.132 ns
(29 endpoints). It was kept (commit ``359fb2c``), and its database is the
fifth pass's slice; the repair stage run record gives both runs.

The four copies took the lane's clear path out of the worst paths: the
worst path after the tree was a clock-gate enable in the allocator
(``u_alloc/_11767_/GATE``). After the full reroute, sign-off's worst setup
path was the allocator's slot-phase logic from ``now[17]`` to
``tune_chan[4]``, 25 levels of logic::

     3   48.7471    0.3193    0.5377    3.9419 ^ now[17]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     ...
                    0.0746    0.0002    9.9048 ^ u_alloc/tune_chan[4]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)

After the changed-nets stage it is a lane's ``det_pending`` into the
matcher's record, where a one-drive flop drives 115 fF and the record's
load enable reaches its 64 bits through a chain of one-drive buffers, each
driving eight inputs (sign-off's ``setup.rpt``, func, slow)::

     6  114.8112    0.7285    0.8269    4.2453 ^ g_lane[2].u_lane/det_pending$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     ...
     8   29.6263    0.1962    0.2987    8.2442 ^ u_matcher/place16216/X (sg13g2_buf_1)
     7   30.2733    0.2006    0.2985    8.5427 ^ u_matcher/place16215/X (sg13g2_buf_1)
     8   35.0463    0.2301    0.3236    8.8663 ^ u_matcher/place16214/X (sg13g2_buf_1)
     8   38.7776    0.2531    0.3507    9.2170 ^ u_matcher/place16213/X (sg13g2_buf_1)
     ...
                                        9.5750   data arrival time

It is the shape that the lane's clear had before its four copies: a chain
that placement built for a wide fanout. A balanced tree or copies of the
enable are the candidates; neither is built.

Slice sign-off runs
-------------------

The first run was ``signoff run signoff/htr_slice.toml -j 5 --out
build/signoff/htr_slice`` on the layout of commit ``ecee217`` (full
reroute), 72 minutes, with the verdict ``SIGNOFF FAIL`` (22 checks passed).
The second was the same command with ``-j 4`` on the layout of commit
``359fb2c`` (changed nets), beside the top's build, 57 minutes, with the
verdict ``SIGNOFF FAIL``: 26 checks passed, ``slack`` and ``electrical``
open, and ``gatesim`` and ``record`` failed.

============== ======================== ============================ ==============================
Check          Fourth pass              Fifth pass, full reroute     Fifth pass, changed nets
               (``3847643``)            (``ecee217``)                (``359fb2c``)
============== ======================== ============================ ==============================
slack          setup -1.897 ns (322),   setup -0.132 ns (29          setup -0.105 ns (16
               recovery -0.097 ns       endpoints); hold +0.002 ns;  endpoints, -0.516 ns in all);
                                        recovery met                 hold +0.015 ns; recovery met
electrical     18 slew, 7 load pins     9 SRAM input pins over the   the same 9 pins (worst
                                        macro's 0.595 ns slew limit  ``A_BIST_REN`` 0.726 ns)
                                        (worst ``A_BIST_REN`` 0.723
                                        ns)
rtl            4 registers without a    passes                       passes
               partner
routing        9,817 Min_Area, 6 Metal2 passes                       passes
               spacing
drc            44,397 markers           passes                       passes
mutants        25 of 30 (row open)      passes (27 of 30, control    passes (27 of 30, control
                                        15 of 20)                    15 of 20)
gatesim        not run                  fails 7 of 12 runs from      passes all runs (fails only
                                        seeds 1 and 2 (a bench       on its pending row, now
                                        fault, below)                removed)
power, ir      39.03 mW, 0.056%         pass, 38.13 mW               pass, 38.13 mW and 0.0615%
                                                                     (0.738 mV) on the full-load
                                                                     window
coverage       passes                   passes                       lines 98.1%, branches 97.5%
============== ======================== ============================ ==============================

In the first run ``routing``, ``rtl``, ``drc`` and ``mutants`` failed only
because their pending rows no longer covered a miss, so the rows were
removed, and in the second ``gatesim`` did the same. ``record`` failed in
both on the figures of the run before (the second on the wire length,
3.132 against 3.817 mm, since the full reroute had lengthened the wires
inside its guides), and ``signoff run signoff/htr_slice.toml --only
lock,design,size,bench,placement,power,slack,routing --record -j 4``
renewed them in ``runs/signoff.csv``.

The first run's netlist simulations failed from random starts at the
first tracking loads (for example ``lane 15 (listening) gave no tune_load
with channel 22 within 16 cycles of CLKN 0``), at both the synthesized and
the final netlist, while seed 3, the all-ones start and the RTL bench
passed. The cause was the bench's check, not the slice (the netlist runs
from random starts record, "Slice netlist from random starts"); with the fixed bench every run passes.

The top
-------

The top was built on the routable outline, on views written from the fifth
pass's slice (the changed-nets stage), with
``make SLICE_VIEW_SOURCE=6_final TOP_OUTLINE=routable THREADS=8 final-top``
on commit ``359fb2c``: the repair stage ran with ``repair_design`` (commit
``8bf8750``) and routed only the nets that it changed, on 4 threads. An
earlier top of this pass, built on commit ``af277e4`` with ``TOP_ECO=0`` on
views of the full-reroute slice, is the baseline below; its sign-off
reports were lost with the machine, and its figures are those that the run
printed.

===================== ======================================================
Stage                 Result
===================== ======================================================
Placement repair      setup -0.212 ns (1 endpoint)
Clock tree            setup -1.053 ns after repair (310 endpoints, worst
                      ``u_search_sched/srch_start[0]``); 712 hold buffers
Global route          no overflow; setup -0.097 ns after repair (3
                      endpoints); 152 hold buffers
Detailed route        33,810 markers to none in ten iterations; two antenna
                      rounds (52 nets, 194 diodes; then 5 diodes)
Repair stage          extracted -1.885 ns (321 endpoints), hold -0.149 ns,
                      389 slew, 106 load and 19 fanout pins; after
                      ``repair_design`` 5, 2 and 4; after setup and hold
                      repair -0.695 ns (87 endpoints) and hold -0.070 ns (1);
                      764 changed and 555 new nets routed (17,498 markers to
                      none in eleven iterations, two antenna rounds); last
                      extraction -0.681 ns (113 endpoints), hold -0.067 ns
                      (9), slew 59, load 2, fanout 7
===================== ======================================================

Two pins stay over their load limit because no stronger cell of their kind
exists: ``u_reg_core/cfg_addr[3]`` (``sg13g2_sdfrbpq_2``) and the MBIST
clock gate ``u_mbist/_297_`` (``sg13g2_slgcp_1``). Both need a change in
the RTL or the synthesis script (a copy of the address bit, a gate per
load group), which is not made.

The routed top was lost once in this pass: ``make pictures`` named the
top's placed database as a prerequisite, and with the default
``SLICE_VIEW_SOURCE`` it wrote the slice views from the placed slice and
placed the top again, which cleared the routed database. The picture rule
now starts no flow run (commit ``5fb8683``), and the top was built again
by the same command.

Top sign-off run
----------------

``signoff run signoff/htr_top.toml --only
lock,size,structure,placement,macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,power,ir,goals
-j 8 --out build/signoff/htr_top`` on the layout of commit ``5fb8683``,
5 minutes. The function and netlist checks ran in a second run (below).

============== =================================== ==========================================
Check          First top of this pass, no repair   Fifth pass's top, repair stage with
               stage (``af277e4``, reports lost)   ``repair_design`` (``5fb8683``)
============== =================================== ==========================================
slack          setup -1.541 ns (363 endpoints,     setup -0.681 ns (113 endpoints, -14.93 ns
               ``u_slice0/cfg_rdata`` to           in all), ``u_mbist/fail[2]`` to
               ``u_reg_core``); hold -0.147 ns     ``u_reg_core/core_rdata[2]``; hold
               slow, -0.168 ns fast                -0.057 ns slow (5), -0.067 ns fast (9)
electrical     412 slew, 115 load, 4 fanout pins   59 slew pins (worst 3.011 ns against
                                                   2.507), 2 load pins
clocks         port registers 1.389 ns from the    1.386 ns (``u_event_fmt/evt_valid`` at
               mean; clock slew 176 ps typical     2.022 ns, mean 3.408 ns); clock slew
                                                   189 ps on 2 pins
antenna        1 net (``job_base[18]``, ratio 245  passes (its pending row is removed)
               against 200)
routing, grid, pass                                pass
macros, sdc,
constrained,
exceptions,
corners,
parasitics
power, ir      pass                                pass: 156.83 mW with the four slices
                                                   (152.52 mW of it in the slices), drop
                                                   0.616% on VSS and 0.583% on VDD (limit
                                                   1.4%)
goals          die area over                       die area 8.4286 mm2 against 8.05 mm2
============== =================================== ==========================================

The worst setup path is the register port's read multiplexer. Its gates
are one- and two-drive cells that drive wire along the column, and the
repair stage did not replace them (sign-off's ``setup.rpt``, func, slow)::

     1   20.1594    0.0941    0.4512    5.4164 v u_mbist/fail[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
     ...
     1  181.9898    0.4889    0.5735    6.8175 v u_reg_core/_1382_/X (sg13g2_a21o_2)
     1  113.8708    2.2624    1.7267    8.5442 ^ u_reg_core/_1383_/Y (sg13g2_a221oi_1)
     1  109.0890    0.1729    0.6235    9.1677 ^ u_reg_core/wire4329/X (sg13g2_buf_8)
     ...
                                       -0.6811   slack (VIOLATED)

The register port's read data could be registered once more before
``core_rdata``, within the host port's latency budget, or the multiplexer
placed beside each source; neither is made. The port-register miss is the
event formatter's ``evt_valid``, clocked 1.4 ns before the mean port
register at the slow corner, as in the third pass. The hold misses are
short paths from the register port into the search scheduler and from the
scheduler into slice 3, left after the stage's hold repair.

Own checks on the final databases
---------------------------------

Each ran by its make target on the final databases of both levels, with
``TOP_OUTLINE=routable`` and 1 thread, beside the top's sign-off runs.

=================== ===================================================== =========
Check               Result                                                Limit
=================== ===================================================== =========
flat_timing         fails: func slow setup -0.737 ns, hold -0.165 ns;     met
                    func fast hold -0.150 ns; shift slow hold -0.191 ns
insertion_delay     passes: 5.020 ns                                      5.1 ns
clock_gating        passes: slice 97.23%, top 96.68%                      90%
channels            passes: 26.46 um                                      30 um
tm2_spacing         passes: no violation                                  5 um
utilization         fails: top 35.69% of core less macros and channels    60%
                    at placement, on the routable outline; slice 56.66%
bist-netlist        passes: 12 of 12 SRAMs, 23.5 us of simulated time     all pass
four_state_reset    passes: no control output unknown after reset         none
scan_shift          passes: 15 chains, 36,133 flops (longest 2,667), no      15 chains
                    mismatch in shift or in the capture on clk and hclk
                    against the synthesized netlists
=================== ===================================================== =========

The bad cases of the checks above were run in the same session, and each
check failed on its own, as it must: clock gating, channels, TopMetal2
spacing, utilization, insertion delay (three cases) and flat timing (three
cases), and memory BIST on the final netlists with a stuck cell in slice 2's
hit log (``BIST_FAIL 080``) reported exactly that SRAM as failing.

In the session after the one above, on the same final databases (the
slice of commit ``359fb2c``, the top of ``5fb8683``), the checks that had
not run were run one after another, each alone in its folder:

=================== ===================================================== =========
Check               Result                                                Limit
=================== ===================================================== =========
power               passes: idle standard cells 3.05% of full load,       15% / 35%
                    tracking 30.55% of full load (standard cells 33.80%);
                    full load 159.14 mW (143.84 mW cells, 15.30 mW SRAMs,
                    an estimate); 99.29% of pins annotated from the dump
ir_sum              passes: 0.866% on VSS (10.39 mV: top 9.39 mV, slice   2%
                    1.00 mV) and 0.822% on VDD, at 1.25 times full load
sram_idle           passes: no enable of any of the 12 SRAMs in the idle  0 cycles
                    window, on the RTL and on the final netlists
=================== ===================================================== =========

``make own-power THREADS=6`` took up the netlist simulation where the
stopped rerun had left it (the ``idle`` and ``tracking`` dumps, 92 MB and
926 MB, were complete), ran the ``workload`` run in about 6 minutes and the
power sessions of both levels in another 6; ``own-ir-sum`` and
``own-sram-idle`` then took a few minutes each on its tables and dumps. A
netlist simulation of all three runs from nothing takes about half an hour
(build 11 minutes, then 2, 9 and 6 minutes for the three runs). The bad
cases failed as they must: ``own-power-bad`` on idle at 40%
of full load and on 80% annotated pins, ``own-ir-sum-bad`` on 2.4% summed
from two levels that pass alone, ``own-sram-idle-bad`` on an enable pulse
and on a dump with no SRAM.

The same session ran the top's ``drc`` alone (``signoff run
signoff/htr_top.toml --only lock,drc -j 4``): it passes, 862 KLayout rules
with no marker in 19 minutes, the slices black boxes (their own run
passes). ``make views`` wrote both levels' hand-off views with their
manifests, and ``make views-bad`` failed on a slow view that holds the
fast Liberty, as it must.

Top function and netlist checks
-------------------------------

``signoff run signoff/htr_top.toml --only
lock,design,bench,equiv,rtl,crossings,lvs,drc,gatesim,goals -j 6 --out
build/signoff-top-rest`` on the same layout: ``bench`` (16 of 16),
``equiv``, ``crossings``, ``lvs`` and ``rtl`` passed, and ``gatesim``
passed every run from random starts at the synthesized and final netlists,
failing only on its pending row, which is removed. ``drc`` and ``goals``
did not finish there; ``drc`` passed in its own run (above).
