Third pass to GDS
=================

The slice of the second pass was kept as it was (RTL of commit ``c6a3546``,
flow files of commit ``492256f``), and the top was built again on its views
with two changes to the top's flow (commit ``9991cae``). The top then had
its first whole sign-off run, and the own checks ran on the final databases
of both levels. The top's flow used 10 threads and sign-off 4 to 8.

Top flow
--------

In the second pass the detailed router's last markers sat on the tree's
root nets, which the tree builder gives a wider spacing rule. There were 253
of them at the top, most of them the event store's gated clocks at the east
edge of the column. The 5th-iteration report of that pass put every one of
its 57 markers in a 100 um square at x = 2400 um, y = 1400 um, as shorts and
spacing between two such nets on Metal2. The tree is now built with
``-apply_ndr none``; the trunk to the west strip keeps its own rule. A
repair with a 30% ratio margin was added after global routing, because the
antenna violations that came back after detailed routing had sent the router
round a second run that did not end.

====================== ======================== ========================
Top stage              Second pass              Third pass
====================== ======================== ========================
Hold buffers           1,600 (821 endpoints)    1,600 (821 endpoints)
Global route           no overflow              no overflow, 1.9 min
First router run       39,421 to 0, 80 min      30,743 to 0, 16.4 min
Antenna rounds         140 diodes, then stuck   132, 7, 1, 1, 1 diodes
Router stage in all    more than 2.6 h, no end  27 min
Whole flow             no GDS                   41 min to GDS
====================== ======================== ========================

The margin found nothing to repair after the stock repair (139 violations
mended with 192 jumpers and 5 diodes), so the 58 violations after detailed
routing came from the router's own detours. Each later round rerouted in
under a minute. One net kept its violation through the last three rounds:
the west strip's clock net ``clknet_1_0_2_clock_west`` on Metal2, at a ratio
of 418 against 200.

Top sign-off
------------

The whole run (``signoff run signoff/htr_top.toml``, 8 threads, 28
minutes) on the RTL and bench of commit ``9991cae``::

    SIGNOFF FAIL htr_top (not signed off): 18 passed; failed: macros, routing,
      ir, drc, lvs, levels; open: mutants, gatesim, antenna, slack, clocks, electrical

``macros``, ``routing``, ``ir``, ``drc`` and ``lvs`` failed only on their
pending rows from the first pass, under which nothing failed any more, and
``levels`` on the slice's report of the second pass, which still showed its
stale rows. Those rows are removed. The run was repeated on commit
``3a53f83``, with the bench changes below (6 threads, 36 minutes)::

    SIGNOFF OPEN htr_top (not signed off): 23 passed; open: mutants, gatesim,
      antenna, slack, clocks, electrical, levels

``levels`` is open because the slice's own run is. The figures are the same
in both runs:

=========================== ============================ =================================
Top figure                  First pass                   Third pass
=========================== ============================ =================================
Setup, slow                 -3.811 ns (837)              -2.034 ns (433)
Hold, slow / fast           -1.445 ns (49) / n/a         -0.343 ns (73) / -0.198 ns (141)
Router markers              39                           0
DRC markers                 21                           0
LVS                         fails                        passes
Antenna nets                77                           1
Slew / load pins, slow      298 / 142                    307 / 129
Port skew, slow             1.72 ns                      1.227 ns
IR drop, sign-off power     1.433%                       1.314%
Power, sign-off workload    76.89 mW                     72.59 mW
=========================== ============================ =================================

Setup misses on the slices' ``cfg_rdata`` outputs, which drive 450 to
500 fF of wire to the register port in the east column with nothing
between (5.4 ns at the slice pin)::

    u_slice0/cfg_rdata[26] (htr_slice)     5.3687    6.7255 v
    u_reg_core/_1169_/Y (sg13g2_a22oi_1)   3.0554    9.7809 ^
    ...
    -2.0339   slack (VIOLATED)

Hold misses from the west strip's lane registers into the slices. The slew
and load misses are in the result merge and on the register port's write
data, since the top skips slew repair after global routing and the repair
stage was left out (``TOP_ECO=0``). Port skew comes from the event
formatter's ``sent`` register, clocked at 1.80 ns against a mean of 3.02 ns.

Gate-level simulation failed every test from random starts. The synthesized
netlist stops on a matcher assertion and the final one on the hit RAM's
BIST-edge assertion, both in a slice just after reset; these are the
random-start faults that the held-back clock-gate change is expected to
mend. In the first run ``evt_stall`` also failed from every start on the
bench's hit-log race below; in the second run it fails only where the
assertions stop every test.

Slice sign-off
--------------

The slice's whole run was repeated with the pending rows of commit
``6792170`` (4 threads, 66 minutes)::

    SIGNOFF OPEN htr_slice (not signed off): 23 passed; open: mutants, gatesim,
      rtl, slack, electrical

The figures are those of the second pass (setup -1.446 ns, hold -0.017 ns,
one slew pin, 15 load pins, one fanout of 16, power 15.97 mW).

Traced misses
-------------

``rtl`` pairs registers by name. Synthesis widens three small register
arrays into rows (the lanes' ``group_count`` and ``half_count``, the
matcher's ``chan_line``), and a row takes the name of the RTL's first words,
so the check compares the wrong words. A proof of lane 0 with each row
mapped back to its words finds the counters equal. The next synthesis keeps
the arrays apart (``memory -nowiden``); the frozen layout keeps the row.

``evt_stall`` and ``hitlog`` failed on the RTL from the same random starts
as on the netlists, so the cause lies in the bench:

- The bench judged a hit against its own log when the hit was sampled, and
  freed the log when the done event reached the pins. The design judges the
  hit when it reaches the log, about 10 cycles later, and frees the log when
  it makes the done event. Hits in that window are now settled from the
  slice's hit count at the next read. This leaves two to four hits a run
  whose fate the bench takes from the design; the window's 24-cycle
  allowance and 2-cycle done path are the bench's own figures, not the
  specification's.
- ``hitlog`` stopped filling at 176 entries, and 64 to 88 hits still
  arrived. The fill now stops at a bound derived from the lanes (253 of 256
  entries).

With the held-back clock-gate change, both tests pass on the RTL from 32
starts each; on the frozen RTL, seven of 32 starts still fail on the
separate reset faults. The slice's netlist simulation with the corrected
bench (``signoff run --only lock,design,bench,coverage,gatesim,mutants`` on
commit ``3a53f83``) passes 24 of 24 runs on both netlists, and its mutants
check catches 25 of 30 over all modules and 14 of 20 in control logic (the
mutation run record).

Own checks
----------

On the final databases of both levels (commit ``9991cae``, parasitics
extracted):

================== ================================ ==========================
Check              Result                           Limit
================== ================================ ==========================
clock_gating       slice 97.18%, top 97.02%         at least 90%
utilization        slice 55.96%, top 32.67%         56% and 33%, within 3
channels           26.46 um                         at most 30 um
tm2_spacing        0 violations                     none
scan_shift         0 faults                         none
four_state_reset   0 unknown outputs                none
insertion_delay    4.681 ns                         at most 5.1 ns
flat_timing        setup -2.217 ns, hold -0.884 ns  met (fails)
sram_idle          0 enable cycles                  none
power              idle 3.07%, tracking 12.36%      15% and 35% of full load
ir_sum             6.155% on VDD                    at most 2% (fails)
================== ================================ ==========================

The power and summed IR checks ran on commit ``3a53f83``, after a fix to
the power check: make took the RTL windows for intermediate files and
removed them before the ratios read them. The power figures come from
netlist simulation of the unchanged bench on the final netlists, at the
typical corner:

========== ============ ============ ============
Workload   Cells (mW)   SRAMs (mW)   Total (mW)
========== ============ ============ ============
idle       4.561        0.002        4.563
tracking   20.265       0.002        20.267
full load  148.634      15.296       163.930
========== ============ ============ ============

At 1.25 times full load the top's grid carries the four slices' 205 mW and
drops 68.8 mV (5.74%) on VDD in the east column, at x = 2219 um; the slice
adds 0.42%. The top has two full-height TopMetal1 trunks inside the core
and TopMetal2 straps 10 um wide at a 120 um pitch, which is far too little
for the 2% limit. At sign-off's own workload (72.6 mW) the top's drop is
1.314%.

Every own check failed on its bad case as it must, in the same session.

What the next pass needs
------------------------

- A slice rebuild with the clock-gate change and unwidened arrays.
- Buffers on the slices' long outputs at the top, and the top's repair
  stage, once it routes only the nets it changed.
- A diode or jumper for the west strip's clock net, and the event
  formatter's ``sent`` register on the column's tree.
- A much denser top grid: more TopMetal1 trunks and wider or closer
  TopMetal2 straps over the slices and the column.

CI
--

The test command passed on a clean checkout of commit ``3a53f83`` with an
empty HOME: 14 of 14 steps in 46 minutes, on 3 threads beside the sign-off
runs.
