Eleventh pass: the column's crossings, the tie cells and the slices' input edges
================================================================================

This pass measured what a change could remove from the nets along the top's
east column at 61% (the top floorplan run record, "What a change inside the
top could remove"), and on the way found 96 tie nets that ran the length of
the column. A fix for them was built and rebuilt through the top's
sign-off, failed the own flat timing check, and was taken out again with a
second change that did not finish. The committed flow is the tenth pass's
(commit ``72734e8`` equals ``c9cd58e`` in every file that the build reads),
so the tenth pass's layouts and figures stand.

Commits
-------

- ``6aafdec``: ``scripts/trials/column_cuts.tcl``, the trial script that
  counts a placed top's nets across lines of the east column by class.
- ``2a0ae01``: the top's regions script puts each tie cell in its loads'
  group.
- ``c2e637b`` and ``612df9d``: a step that gives the slices' tight input
  pins sharp edges, first before global routing, then after the clock tree.
- ``72734e8``: the three flow changes taken out again, for the reasons
  below.

Tie cells along the column
--------------------------

The flow gives each flop without a reset a tie cell on its reset pin, in
the flop's module. The regions script keeps the register port's cells at
the north end of the column, and the register port's reply registers join
their slices' groups beside each slice, but their 96 tie cells did not.
In the tenth pass's routed top each of these 96 tie nets runs about
2,450 um down the column (no other tie net in the top is over 200 um, and
the slice has 3 of 7,700 over 200 um, the longest 245 um), and they are 96
of the 718 nets across the busiest line of the 61% column.

With ``2a0ae01`` (128 tie cells move to their loads' group) the top was
rebuilt from placement by ``make signoff THREADS=8 TOP_THREADS=6`` in a
clone of ``6aafdec`` whose build folder was a copy of the tenth pass's
clean-checkout build: the slice's stages matched their stamps and were not
run again, and the slice's sign-off run gave SIGNOFF PASS with 29 checks
passed, as in the tenth pass.

========================================= =============== ===============
Routable outline                          Tenth pass      Ties moved
========================================= =============== ===============
Tie nets over 200 um                      96              0
Tie nets' length at global placement      150,647 um      3,693 um
Wire length at global routing             3,248,654 um    3,086,373 um
Wire length after detailed routing        2,858,466 um    2,690,910 um
Vias after detailed routing               184,022         179,457
Setup at global routing (flow's estimate) -0.097 ns       -0.158 ns
Electrical stage, last round (its extr.)  +0.127 / +0.031 +0.124 / +0.031
========================================= =============== ===============

The top's sign-off run on it passed every check but two: ``goals`` (the
die area, listed) and ``record``, whose wire length figure (2.7573e+06 um)
lies 5.3% under the recorded 2.9103e+06, outside the 2% band, as a change
that shortens the wire must. Setup +0.094 ns, hold +0.034 ns (fast),
clock-pin slew at most 94.04 ps at typical, IR 0.698%, power 157.13 mW,
mutants 26 of 30 (control 15 of 20). The own checks of the other lane
passed (channels, clock gating, four-state reset, insertion delay
4.662 ns, scan shift and capture, TopMetal2 spacing, memory BIST on the
netlists, views, and every bad case failed as it must), ``utilization``
failed as listed (36.73%), and ``flat_timing`` failed::

    session         setup_ns   hold_ns  problems
    func_slow         -0.096     0.066  none
    func_fast          2.047     0.011  none
    shift_slow         4.969     0.066  none
    shift_fast         6.433     0.028  none
    -0.096  clk   lane_stb[9] -> u_slice2/_87_/GATE
    -0.056  clk   scan_in[2] -> u_slice0/u_matcher/chan_line[9][4]$_DFF_P_/SCD
    -0.053  clk   lane_stb[13] -> u_slice3/_87_/GATE
    -0.032  clk   lane_stb[1] -> u_slice0/_87_/GATE

The power lane (``power``, ``ir_sum``, ``sram_idle``) was stopped before it
finished, once the flat timing had failed.

Why flat timing failed
----------------------

The worst path enters at ``lane_stb[9]``, passes its port buffer in the
west strip and reaches the strobe's clock-gate enable inside slice 2::

     3    0.186    1.175    0.890    8.422 ^ input4019/X (sg13g2_buf_1)
     1    0.134    0.164    0.556    8.978 ^ u_slice2/wire16124/X (sg13g2_buf_8)
     ...
                                    -0.096   slack (VIOLATED)

The slice pin carries 0.164 pF, most of it the slice's own wire to its
first buffer, and the one-drive port buffer gives it a 1.175 ns edge at the
slow corner. The slice's Liberty views hold one setup and one hold figure
for each input pin (``lane_stb[1]``: setup -0.366 ns rise, a scalar),
written with an ideal edge at the pin, so the top's timing on the views
cannot see the slow edge lengthen the path inside the slice; the top's
electrical stage read +0.124 ns where flat timing reads -0.096 ns. In the
tenth pass the same buffers came out as ``sg13g2_buf_2`` and the path
passed; which size placement repair chooses is left to chance. The edges at
the slices' inputs are slow in both layouts: on the routed databases'
nominal extraction, 540 of the 1,036 slice input pins of the tenth pass
(537 with the ties moved) have edges over 0.5 ns, most of them broadcast
nets whose registers at the pin have half a period to spare.

A step for the slices' input edges
----------------------------------

``c2e637b`` gave the driver of each slice input pin with under 1 ns of
setup slack and an edge over 0.3 ns the next drive strength of its family,
a pass at a time (four at most), and a four-drive buffer beside the pin
where no stronger cell exists. Before global routing, its placement
estimate left the router's own repair stopping on ``EST-0104``
(inconsistent parasitics state). ``612df9d`` moved it to after the clock
tree, before that stage's repair. There it upsized 16 drivers and buffered
3 nets in its first pass, the worst lane strobe going from a 1.240 ns edge
and +0.110 ns to 0.624 ns and +0.541 ns. The fourth pass still found five
``scan_in`` pins of slices 0 to 2 with edges of 0.31 to 0.87 ns (2 drivers
upsized, 3 nets buffered), and its changes were not measured again. After
global routing the flow's estimate read -0.170 ns at ``u_slice2/rst_n``.
The repair stage's first round repaired setup and hold on its extraction
(+0.050 ns, +0.030 ns) and routed, and the detailed routing after its
antenna repair (27 diodes) then stopped::

    [WARNING GRT-0115] Global routing finished with congestion.
    [ERROR DRT-0352] Input route guides are congested.

No time was left in this pass to find that cause and rebuild the
top and its sign-off, so ``72734e8`` takes the three flow changes out, and
the tenth pass's layouts stand.

Open
----

- The tie fix is sound on its own and shortens the routed top's wire by
  5.9%, but it cannot land before the slices' input edges are handled:
  either the views carry setup and hold against the input edge, or the
  top holds the edge at the slices' tight pins to what the views assume
  and the repair stage's antenna round routes the result.
- The repair stage's antenna round does not handle ``DRT-0352``; its
  detailed routing recovers only from ``DRT-1231``.
- The tenth pass's routed top keeps its 96 long tie nets; they carry no
  signal and pass every sign-off check.
