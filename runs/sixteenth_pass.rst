Sixteenth pass
==============

This pass mends the cause of the fifteenth pass's four top sign-off misses
in the top's repair stage, and rebuilds both levels from an empty build
folder with ``make signoff``.

The cause of the scan-input hold miss
-------------------------------------

The top's port budgets count from the register nearest the mean clock
arrival (``at_mean_arrival`` in the top's constraints), which the
constraints pick when they are read. The repair stage read them once, at
the start of each session, right after loading the routed database and
before any parasitics: the register was then picked on the unloaded tree.

On a scratch top built in a worktree of its own, on views written from
this pass's placed slice (``SLICE_VIEW_SOURCE=3_3_place_gp``), its tree
stage's database gave, for the path from ``scan_in[13]`` to the scan input
of ``u_event_fmt/store[8][44]`` (the same endpoint as the fifteenth pass's
miss), at the slow corner:

=========================================== ================ ========== ========
Constraints read                            Launch (early    Mean       Hold
                                            arrival of the   arrival    slack
                                            register)
=========================================== ================ ========== ========
Before parasitics, timed before parasitics  2.49 ns          2.64 ns    -0.22 ns
Before parasitics, timed on the estimate    4.09 ns          3.73 ns    +0.74 ns
Again on the estimate                       3.54 ns          3.73 ns    +0.18 ns
=========================================== ================ ========== ========

So a session that reads the constraints before its parasitics times every
input port 0.55 ns late there, and hold from the inputs reads that much
better than it is; sign-off, which reads the constraints on its own
extraction, picks the register that the last row picks. Reading the
constraints again on the estimate moved the reference pin and the input's
launch (OpenSTA's ``set_input_delay`` replaces the reference pin of an
existing delay).

Changes to the repair stage
---------------------------

All in ``flow/common/eco.tcl``, and set for the top in
``flow/htr_top/eco.mk`` (``c4de159``, ``d733395``):

- ``ECO_REREAD_CONSTRAINTS = 1``: the stage reads the constraints again
  after each extraction and after the electrical stage's clock steps, and
  then reads the extraction again, since a load set after the parasitics
  is timed wrongly until they are read again. The log names the register
  that each clock's port budgets count from. The slice's stage does not
  set it (see "Left as it is").
- ``ECO_LOAD_MARGIN = 3``: the electrical stage takes a pin within 3% of
  its load limit as over it (the fifteenth pass's two pins read 303.3 and
  302.1 fF at sign-off after the stage left them under 300 fF). The report
  it reads is written in femtofarads, since it gives two decimals of its
  unit.
- The port-register step checks each register at both corners that the
  stage loads, and reports registers clocked more than the limit after
  the mean, which a delay cell cannot mend. It takes a list of clocks;
  the top names ``clk`` alone, as before.
- ``ECO_CLOCK_PIN_SLEW`` 0.19 to 0.18 ns at the slow corner (about 143 ps
  at typical at the eighth pass's ratio of 192 to 242 ps), since one pin
  read 150.01 ps at typical at sign-off.
- The slew step takes the database's net and pins from the timer's
  objects. The timer escapes the hierarchy divider inside flat names
  (``clknet_0_u_search_sched\/_0935_``), and the database's lookup by that
  name gave no net, which stopped the scratch top's first round on
  ``ODB-0440``.

The Makefile gives each level's repair stage a thread count of its own
(``SLICE_ECO_THREADS``, ``TOP_ECO_THREADS``) and passes ``SIGNOFF_ARGS`` to
both sign-off runs (``8c7c9ed``).

The rebuild
-----------

The build folder was empty at the start of the pass. ``make final-slice
THREADS=8 ECO_THREADS=8`` built the slice on ``08eae3f`` (its repair stage
read the scripts of ``c4de159``, whose changes the slice leaves unset), and
``make signoff THREADS=8 TOP_THREADS=6 SLICE_ECO_THREADS=8
TOP_ECO_THREADS=4 SIGNOFF_SIDE_THREADS=5 SIGNOFF_ARGS=--record`` at
``8c7c9ed`` then found the slice up to date and went on (the top's repair
stage reads ``d733395``'s scripts).

The slice came out as on the fifteenth pass: global route 3,909,636 um of
wire with no overflow, the repair stage's first extraction -0.114 ns, and
its last extraction +0.224 ns setup and +0.001 ns hold after two rounds,
the sizing stage changing nothing (``6_final.odb`` SHA-1 ``46845b7f...``).
This time the first round's last extraction ran to its end. The slice's
repair stage ran before ``d733395`` changed the slew step's lookups, so the
stage's content stamp no longer matches its script, and the next ``make``
of the slice in this build folder runs the stage again (on the slice the
change alters nothing that a lookup found before; no slice lookup failed).

The slice's sign-off run inside ``make signoff`` (``signoff run
signoff/htr_slice.toml --record -j 5``, beside the top's build) ended
SIGNOFF PASS with 29 checks passed. Its recorded figures equal the
fifteenth pass's, so ``runs/signoff.csv`` did not change.

- Setup +0.150 ns (slow, func: ``g_lane[1]``'s clear flag to its tap
  match); hold +0.0008 ns at the fast corner (``u_alloc/lane_sync[156]``
  to the scan input of ``u_arb/ctx_sync[58]``), +0.098 ns at the slow
  corner.
- Port registers 0.494 ns from the mean arrival at the slow corner
  (``u_ctrl/cfg_rdata[15]``, limit 0.5 ns), clock-pin slew 116.12 ps
  (limit 150), clock skew 0.905 ns.
- IR drop 0.0654% (0.785 mV), power 43.57 mW on the full-load window,
  3.048 m of wire, 36,208 logic cells (38,322 synthesized).
- Coverage 98.9% of lines and 98.2% of branches; mutants 28 of 30 and 17
  of 20 (the fifteenth pass's recording run 16 of 20); DRC, LVS,
  antenna, equivalence and gate-level simulation (24 of 24) pass.
- Its last check, ``mutants``, ended 8,499 s after the run started (5
  threads, beside the top's build and, for its first 75 minutes, the scratch top).

The top, in the same ``make signoff``, wrote the slice's views from its
final database (one corner a session) and was built on them: views,
synthesis, placement, tree and global route took 16 minutes, and the
detailed route 1 h 43 min (four antenna repairs inside it, of 86, 12, 3
and 1 violations) to no violation and 2,845,562 um of wire. The repair
stage's first round read, on its extraction:

=================================== ======== ======== ======== ===== ===== ==============
Step (stage's extraction)           Setup    TNS      Hold     Slew  Load  Log
                                    (ns)     (ns)     (ns)     pins  pins
=================================== ======== ======== ======== ===== ===== ==============
First extraction                    -0.844   -15.275  -0.241   310   117   6_eco_1
After repair_design (estimate)      -2.170   -44.957  -0.241   0     1     6_eco_1
Setup repaired (estimate)           +0.066   0        -0.241   0     1     6_eco_1
Hold repaired (estimate)            +0.066   0        +0.030   0     1     6_eco_1
=================================== ======== ======== ======== ===== ===== ==============

Setup and the pin counts at the first extraction equal the fifteenth
pass's (-0.844 ns, -15.275 ns, 310 and 117), so the routed top is the
same; hold reads -0.241 ns on 321 endpoints against -0.177 ns there,
since the constraints were read again on the extraction (the log names
``u_reg_core/track_en[0]`` for ``clk`` and ``u_reg_host/host_rdata[18]``
for ``hclk``). The round routed its changes in 30 minutes and was in its
antenna rounds when this pass ended: the sizing
and electrical stages, the top's sign-off run and the own checks did not
run in this pass, and none of the fifteenth pass's four misses is yet
shown closed at sign-off.

The scratch top
---------------

The scratch top (its own worktree and build folder) placed and routed on
the placed slice's views to measure the reference register and to run the
changed repair stage ahead of the real top. Its finish step stopped
because the scratch had no slice GDS to merge, and its repair stage was
then run by hand on its final database. It read -3.391 ns and 313 slew
pins on its first extraction, far from the real top, where the slice's
placed views give no slice clock tree. It showed the reference registers
that the stage now logs (``u_mbist/fail[0]`` for ``clk``,
``u_reg_host/host_rdata[27]`` for ``hclk``), met ``ODB-0440`` in the slew
step (mended, above), and was stopped during its first round's routing,
over an hour in, to free its cores. It was not kept.

Left as it is
-------------

- The slice's repair stage still reads its constraints once, before
  parasitics, so its port paths are repaired against a register picked on
  the unloaded tree. The slice's sign-off passes on its own extraction;
  setting ``ECO_REREAD_CONSTRAINTS`` for the slice would change the
  signed-off slice, and was not tried.
