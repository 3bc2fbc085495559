Seventh pass: a reply stage per slice and clock-gate buffers
============================================================

This pass tried the fix that the sixth pass named for the top's setup
miss: a register stage per slice on the register bus's reply
(``cfg_done``, ``cfg_err``, ``cfg_rdata``), built together with the sixth
pass's clock-gate buffers (a ``sg13g2_buf_16`` beside each gate whose net
spans more than 300 um, placed right after the tree). It ran on the
fifth pass's routed slice, whose views were written from its final
database, with the top on the routable outline, 6 threads, and the repair
stage on 4. The top routed, but the repair stage stopped on the global
router, and the slice replies were no longer the worst paths. The change is
not part of the design, and the fifth pass's layouts stay its best.

Change
------

Each slice's reply is registered in the top, and the stage's cells join
the slice's group of the column, so they are placed beside the slice. The
stage's data register first loaded on ``cfg_done``. A review of the change
(design review, Findings on the reply stage, RS1) showed that synthesis
then gives each slice's 32 data flops a clock gate whose enable is a slice
pin, which the plan forbids, and the synthesized netlist had exactly that
(``sg13g2_slgcp_1`` with ``GATE(cfg_done[0])``). The data register now
loads in every cycle of an access to its slice, from a wait bit that is
set with ``cfg_valid`` and cleared by ``cfg_done``, and the four gates take
``reply_wait`` as enable. A slice access ends within 53 core cycles
(bound 64). The top's bench passed (16 of 16 items); its mutants were not
run on this RTL. The top synthesized to 12,094 cells (11,887 without the
stage).

Results
-------

========================== ================== ==================== =====================
Figure                     Fifth pass's top   Sixth pass (stopped) Seventh pass (stopped)
========================== ================== ==================== =====================
Setup at global route      -0.14 ns           -0.01 ns             -0.77 ns
Routed, before repair      -1.885 ns, hold    -2.188 ns, hold      -1.443 ns, hold
                           -0.149 ns          -0.167 ns            -0.604 ns (283)
After the repair stage     -0.681 ns          -0.810 ns            stopped at -1.058 ns
                           (sign-off)                              (GRT-0228)
Detailed route markers     0                  0                    0
========================== ================== ==================== =====================

The routed figures are the repair stage's own extraction, the last column's
global-route figure the flow's report. The flow's report on the routed
seventh top read -1.15 ns (TNS -76.09 ns) and hold -0.29 ns. None of the
seventh pass's figures comes from the sign-off command. The worst path at
global route, and again on the routed top, starts at a slice's search
status and ends in the search scheduler's dispatch (global route)::

     1    0.17    0.09    0.21    1.43 ^ clock_u_slice0_buffer/X (sg13g2_buf_16)
     4    0.07    0.36    4.04    5.48 v u_slice0/srch_busy (htr_slice)
     1    0.19    1.23    1.09    6.59 ^ u_search_sched/_0965_/Y (sg13g2_nor2_2)
                                 -0.77   slack (VIOLATED)

The slice's clock pin is reached at about 1.3 to 1.4 ns through its top
clock gate, and the slice's own tree adds 2.45 to 3.11 ns (the
``min_clock_tree_path`` and ``max_clock_tree_path`` of the slice's slow
view), so its boundary registers launch about 4 ns after the top's clock
pin. The scheduler's registers that capture these paths are clocked at
about 2.2 ns. The path therefore loses about 2 ns to skew before it
crosses the column. The hold miss before repair has the same cause seen
from the other side: a lane input's port buffer reaches slice 1's pin
before the slice's internal hold requirement ends.

The repair stage's ``repair_timing`` held the worst path at -1.058 ns for
170 iterations, then the incremental global route stopped with the error
that the sixth pass met when clock nets were edited inside the stage::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (330, 374) usage=65535 limit=3400

A delay trial at global route
-----------------------------

After the release run, the top of 1.0 was placed and routed globally once
more with four delay stages ahead of the top's registers instead of one
(``CLOCK_DELAY_STAGES``, a ``sg13g2_buf_16`` each), on the release's slice
and 8 threads. The path's capture clock moved from 2.22 to 2.44 ns, since
an unloaded stage adds only about 0.1 ns, while the placement changed
enough to lose more than that on the scheduler's side::

     2    0.06    0.34    4.02    5.32 v u_slice0/srch_busy (htr_slice)
     1    0.19    1.25    1.08    6.42 ^ u_search_sched/_0953_/Y (sg13g2_nor2_2)
                                 -0.49   slack (VIOLATED)

Setup at global route was -0.49 ns (TNS -3.03 ns) against -0.14 ns (TNS
-0.60 ns) for 1.0, so the setting was dropped. The same path, a slice's
``srch_busy`` into ``srch_start`` of the search scheduler, is the worst at
global route in 1.0, in this pass and in this trial. Its top side starts
with a two-drive gate that drives about 0.19 pF across the column.

What follows
------------

The reply stage removed the read-data paths from the top of the list, as
intended, but three different fixes (the fifth pass's repair stage, the
sixth pass's gate buffers, and this stage with the buffers) each left a
setup miss of 0.7 to 1.2 ns on a path that starts inside a slice and ends
in a top unit along the column. The common cause is the skew between the
slices' boundary registers and the top's registers, which the top's tree
does not balance, because each slice hangs behind its own clock gate. The
next candidates are a top tree that delays the top's registers toward the
slices' internal latency by delay cells that hold across corners, within
the 5.1 ns insertion-delay target (5.020 ns flat in the fifth pass), and a
register on each slice's ``srch_busy`` beside the scheduler's dispatch,
which the mutation run record shows never decides a dispatch on its own. Not run in this pass:
the sign-off command on the seventh top, its mutants, its netlist
simulations, and the slice (unchanged).
