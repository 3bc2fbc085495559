Top floorplan at 61%
====================

The top's floorplan was drawn again for the specification's 61% after the
port registers leave the top. The four slices stand on the west edge with
26.46 um channels. West of them an 11.52 um strip (three rows' worth) holds
only the lane and tuning port buffers, each lane and tuning pin level with
its slice pin. East of them a 162.72 um column holds the rest of the top in
placement regions that ``flow/htr_top/regions.tcl`` draws from cell area.
Every trial below was judged at placement and at global routing only; no
detailed routing was started.

How the trials were run
-----------------------

The trials ran ORFS directly with 3 threads, on a scratch copy of the RTL in
which the four ``htr_west_io`` instances are removed and the lane and tuning
pins are wired straight to the slices' ports, and on the slice views of the
previous pass (``htr_slice.lef``, the three Liberty views and the GDS, slice
outline 2,106.72 x 812.7 um). The top's power grid script of this branch
could not be built on the new outline (PDN-0179, Metal1 rails in the strip
left without a connection, since its strip trunk pair is 25 um wide), so the
trials used a scratch copy without the strip trunk and with the Metal1 rails
run out to the core ring. Timing is at the slow corner with placement
parasitics, after placement repair, ideal clocks unless stated.

Outline
-------

The top's cells at global placement, scan flops in and the port registers
out, come to 354,962 um2 (the floorplan check). At 61% they need
581,900 um2 beside the slices, and over the 3,330.18 um height of the core
that is 174.7 um of strip and column, taken as 174.24 um (363 sites).

========================== ==================================
Figure                     Value
========================== ==================================
Die (old slice LEF)        2,321.28 x 3,375.54 um, 7.835 mm2
Die (new slice, 2,140.8)   2,355.36 x 3,375.54 um, 7.951 mm2
Strip / column             11.52 um / 162.72 um
Aspect (height / width)    1.45 (old slice), 1.43 (new slice)
Utilization, floorplan     61.2% at global placement (354,962 / 580,251 um2)
Utilization, own check     65.03% after placement repair (377,328 um2, trial E)
========================== ==================================

The die is derived in ``flow/htr_top/config.mk`` from the slice LEF's width,
so the committed floorplan follows the wider slice without an edit.

Trials
------

=== ============================================= ============ ========== =========== ===================================
Run Column layout                                 Placed WNS   Cut, peak  After tree  Global route
=== ============================================= ============ ========== =========== ===================================
A1  FIFO, gate and staging beside each slice      -1.72 ns     not taken  not run     not run
A2  merge and store as one band at the middle     -0.25 ns     1,162      -1.63 ns    34,639 overflow at round 15, stopped
B   one region per register bank (50 banks)       DPL-0016     n/a        n/a         n/a
B2  the same in blocks of four banks              -3.77 ns     not taken  not run     not run
C   store entries in blocks, merge at the middle  -2.45 ns     1,624      not run     not run
D   store by data bit, merge left free            -1.40 ns     711        not run     not run
E   store by data bit, merge whole at the middle  -0.06 ns     662        -1.16 ns    27,747 overflow at round 10, stopped
F   merge, store and output stage by data bit     -0.19 ns     1,085      not run     not run
G   E on a 200.16 um column (50.4%), diagnostic   -0.02 ns     not taken  not kept    15,663 overflow at round 10, stopped
=== ============================================= ============ ========== =========== ===================================

"Cut, peak" is the largest number of nets whose pins lie on both sides of a
horizontal line across the column, over lines every 100 um, read from the
placed database. It is a lower bound on the vertical tracks that the route
needs there. The column has about 660 after the layer reserves (Metal2 and
Metal4 at 0.48 um pitch, TopMetal1 at 2.28 um, less the power trunks).

A1 put each slice's merge FIFO beside its slice, as the plan draws it. The
merge's round-robin grant reads and updates all four FIFOs in one cycle, and
that loop then spanned 2.5 mm::

    u_result_merge/pick_entry[0]$_DFFE_PN0P_/D  6.72  8.44  -1.72 (VIOLATED)
     1    0.155    2.137    1.842    5.401 v u_result_merge/_2420_/Y (sg13g2_nand3_1)

From A2 on, the merge stays whole in the event group. A2 placed well but
did not route. The global router spilled across the slices (capacity 0
there), with 18,950 of the overflow vertical, and the congestion sat along
the whole event band. About 1,000 to 1,160 nets crossed each line between
y = 500 and 1,900 um against about 660 tracks.

B, B2 and C laid the store out by entry, each entry behind its own clock
gate, so that each gated clock tree stays in its own row. Rows 50 um high
were filled to 103% by the buffers of placement repair (DPL-0016), and in
blocks of four the read trees ran the length of the store, because
synthesis joins the 30 entries of each bit in a different order (the walk
back from ``skid_data[0]``, ``[1]``, ``[17]`` and ``[40]`` met them in four
unrelated orders)::

    u_event_fmt/evt_data[51]$_DFFE_PN0P_/D   6.77   9.22   -2.45 (VIOLATED)
     0.06    1.08    1.10    6.04 v u_event_fmt/_3427_/Y (sg13g2_nand4_1)

D and E lay the store out by data bit instead: a bit's 30 flops share their
D net, so each row holds one bit's flops and read tree, and only the
selects and the 30 gated clocks run along the column. That halved the
crossings (1,624 to 662) and met placement timing. In D the vote that
places free cells pulled merge cells into the slices' groups, so E keeps
the merge whole by hierarchy. F also put the merge FIFO entries and the
output stage in the bit rows, with each event data pin beside its row. The
merge's own nets then ran the length of the datapath (497 merge nets across
y = 1,500 um), so F was dropped.

Trial E is the committed floorplan. Its global route still overflows:

====================== =================== ===================
Global route           A2                  E
====================== =================== ===================
Overflow, round 5      not kept            39,468 or more
Overflow, round 10     not kept            27,747
Overflow, round 15     34,639 or more      stopped at round 12
Overflow in the column 4,959 (round 15)    7,347 (round 10)
====================== =================== ===================

The router's congestion reports list at most 20,000 markers, and the sums
marked "or more" come from reports that reached that limit.

Trial G asked how wide the column must be for E's layout to route. At
200.16 um (50.4%, below the target and run only to measure) the route still
overflowed, 15,663 at round 10, nearly all of it vertical and between
y = 1,800 and 2,400 um, where the store's north half meets the broadcast
from the north and the slices' records on their way to the merge. Clock
tree nets made 22% of the nets named in the congested cells there (15% in
E), since each of the store's 30 gated clocks reaches all 64 bit rows.

At y = 2,000 um in E, 626 nets cross. About 420 of them join slice pins to
the top: 123 to the merge (``det_data`` of slices 2 and 3), 79 to the
register port (``cfg_*``, most of them ``cfg_rdata`` on its way north), 64
to the scheduler (``srch_*``), 26 to the timebase and 124 through repair
buffers on such nets. Another 153 are the store's selects and gated clocks,
and 34 are scan and reset nets from the north pins. The slices' share is
set by their pins and their height, not by where the top's cells stand, so
no layout of the column alone brings the crossings under about 80% of its
tracks.

West ports and evt_ready at the first placed trial
--------------------------------------------------

These were read on A2 after placement repair, with ideal clocks, and again
on E after the clock tree (propagated clocks, 562 hold buffers). Slacks are
in ns.

============================ ======== ======== ============ ============
Path                         A2 slow  A2 fast  E tree slow  E tree fast
============================ ======== ======== ============ ============
Lane inputs, hold            +1.323   +2.216   +0.047       +0.113
Lane inputs, setup           +0.629   +1.164   +0.859       +2.411
Tuning outputs, setup        +1.829   +4.894   +0.832       +2.963
Tuning outputs, hold         +1.459   -0.784   +2.015       +0.635
``evt_ready``, setup         +1.937   +2.785   +1.240       +2.407
``evt_ready``, hold          +0.693   +0.285   +1.263       +0.545
============================ ======== ======== ============ ============

A lane input passes one ``sg13g2_buf_1`` in the strip, and repair adds an
``sg13g2_buf_8`` where the slice pin's view load is 0.315 pF. After the tree
the lane inputs' hold is the tight side, as planned, and hold repair met it
at both corners with 4 delay cells in the strip. The strip then holds 456
cells (400 port buffers, 52 repair buffers and the 4 delay cells) and no
clock pin. The fast-corner tuning hold at A2
(-0.784 ns) comes from the slice view's clock-to-output of -0.839 ns with an
ideal clock at the slice pin, and it is met once the tree is in.

``evt_ready`` reaches four endpoints through its port buffer: ``sent``,
``skid_valid``, ``evt_valid`` and the clock gate (``_5428_``) that synthesis
made of the output registers' load enable. At A2 the path from the pin to
``sent`` takes 1.13 ns of the 3.43 ns after the 3.7 ns input delay and
0.22 ns of uncertainty. After the tree the gate's enable still has
+1.45 ns at the slow corner.

Checks on the committed flow
----------------------------

On the committed RTL, which still has the west port registers, the
committed flow places the top with the scratch power grid: the placement
gate passes, and the floorplan check passes every item at 66.0% (383,227
um2 of cells, the registers included). On trial G's databases the floorplan
check and the own utilization check both fail, as they must, at 50.4% and
53.63% against at least 60%.

Open
----

- No trial has a clean global route at 61%, so the floorplan is not proven.
  The overflow is set by the slices' interfaces along the column, and the
  fix lies in the RTL (see below).
- After the tree, E has -1.16 ns of setup at ``u_search_sched/srch_start[0]``,
  which stands beside slice 0 and is fed from the scheduler at the north.
- The slice is now 2,140.8 um wide. The die follows from its LEF, but no
  trial ran on the new slice views, and its LEF has more TopMetal1
  corridors.
- The top's power grid script of this branch does not build on this
  outline (PDN-0179), so ``make ci`` fails at ``flow-top`` until the grid
  that is sized for this outline lands.
- No trial measured the global route with the planned grid, whose trunks
  take TopMetal1 tracks from the column and whose via stacks down to the
  Metal1 rails block part of Metal2 to Metal5 under them.

Proposals for the RTL
---------------------

Each of these cuts the nets that run along the column, which sets the
overflow above. None is in the RTL.

- Read the slices' ``cfg_rdata`` through a chain or a registered OR at each
  slice's stage, so that 32 bits run north and not 128. This saves up to 96
  crossings where they are most crowded.
- Load each slice's search command (``srch_base``, ``srch_count``,
  ``srch_pico``, ``srch_thresh``, ``srch_mode``, 72 bits) over the register
  bus into the slice's control before the start, which saves about 70
  broadcast nets.
- Give each slice a copy of the timebase, started from ``time_tick`` and a
  load, which saves about 45 broadcast nets.
- Bank the event store by four entries with a registered read per bank, so
  that a read tree stays within its bank. The extra cycle in the event path
  is covered by the ``space`` flag's two words of margin only if the flag
  counts it, which needs the specification's event path to be restated.

Six-row strip and the routable outline
--------------------------------------

These trials ran ORFS directly on the RTL of commit ``ecee217`` with 3 to 6
threads, on slice views written from a placed slice of the 2,140.8 um
outline (its TopMetal1 corridors and antenna areas in the LEF, ideal clocks
inside its Liberty views). Overflow is the global router's final figure.

======= ====== ======== ========= ========= ========================================
Strip   Column Die      Die area  Util.     Result
======= ====== ======== ========= ========= ========================================
11.52   162.72 2,355.36 7.951 mm2 61.2%     clock tree stops, DPL-0036 (163 cells)
23.04   151.2  2,355.36 7.951 mm2 61.3%     clock tree stops, DPL-0036 (97 cells)
23.04   240.0  2,444.16 8.250 mm2 40.6%     11,109 overflows after 30 rounds
23.04   292.8  2,496.96 8.429 mm2 33.8%     no overflow after 2 extra rounds
======= ====== ======== ========= ========= ========================================

Die widths are in um, and the utilization is the floorplan check's figure
(``scripts/check_floorplan.tcl``) at global placement, which passes on the
61% outline and fails, as it must, on the other two. With
the three-row strip, the clock tree's hold repair put 929 delay cells
beside about 400 port buffers in 11.52 x 3,252 um, and 163 port and wire
buffers found no site. With six rows the strip holds them, but the 61%
column narrows to 151.2 um, and its legalization after the tree then fails
on 97 cells of the merge and the event store (``write_ptr``, ``entry``,
``out_data`` and their clock buffers)::

    [INFO RSZ-0032] Inserted 152 hold buffers.
    [INFO DPL-0034] Detailed placement failed on the following 97 instances:
    [ERROR DPL-0036] Detailed placement failed.

The 292.8 um column routes with room to spare (Metal2 41.6%, Metal4 33.4%,
TopMetal1 24.9% of capacity). At 240 um the overflow sits on Metal2 (7,352),
Metal3 (1,949) and Metal4 (1,634). The routable outline is therefore
292.8 um (``TOP_OUTLINE=routable``), and misses the 61% utilization, the
8.05 mm2 die area and a height-to-width ratio near 1.5 (1.35).

Most of the hold endpoints in these runs (1,970 before repair on the
292.8 um column, worst -2.675 ns at ``u_mbist/fail[6]``) are slice outputs:
views written from a placed slice have no clock tree inside, so every
output looks about 2.7 ns early. The same views put the slices' ``rst_n``
pins 3.8 ns short of setup. The hold count and these paths are read again on
views from the routed slice.

The cause of the 61% miss is unchanged: the slices' own nets along the
column. Passing records, read data and search commands from slice to slice
across the channels would take them out of the column, but it needs logic
and pins in the slice, which has about 170 um2 left under its 1.74 mm2
limit (design review RV3). A merge chained along the column beside each
slice, so that one record bus crosses each cut, is the next candidate inside
the top. Neither is built.

What a change inside the top could remove
-----------------------------------------

``scripts/trials/column_cuts.tcl`` counts, on a placed top, the signal nets
with a pin in the east column and pins on both sides of horizontal lines
across it every 100 um, and puts each net in one class: the slice port it
reaches (``det``, ``cfg_read``, ``cfg_write``, ``srch``, ``time``, ``bist``,
with ``/broadcast`` for one net to several slices), else the top unit of its
driver. The register port's reply registers beside each slice
(``u_reg_core/reply_*``) count as ``cfg_read``. It then counts what the
two candidates inside the top would leave: a merge chained along the column
(one 65-net record bus across a line that any slice's ``det`` bus crosses)
and the slices' reads through an OR chain at each slice's stage (one
34-net read bus). A last count also drops every broadcast net into the
slices, as if each slice made or loaded those inputs itself; that is a floor
for the planned column whatever the slice held, not a design. The script
stops with an error on a database without four placed slices (it did on the
placed slice).

Reading the first count found 96 nets of the register port that served
nothing along the column: the tie cells on the reset pins of the reply
registers. The flow gives each flop without a reset a tie cell in the flop's
module, the regions script kept the register port's cells at the north, and
the reply registers joined their slices' groups without their ties, so each
tie net ran about 2,450 um (96 such nets in the tenth pass's routed top,
none over 200 um in the slice). Commit ``2a0ae01`` put each tie cell in its
loads' group (128 tie cells move), and the tie nets' length at global
placement on the routable outline fell from 150,647 um to 3,693 um. That
change was taken out again (commit ``72734e8``), since the top rebuilt with
it failed the own flat timing check on the slices' input edges (the
eleventh-pass run record); the counts with it are kept below.

The counts ran at global placement on four databases: the top of
``make ci`` on a clean clone of ``c9cd58e`` and the same top placed again
with ``2a0ae01`` (the 61% outline, 151.2 um column), and the tenth pass's
top (the clean checkout of ``bd46ebd``, which routed with no overflow) and
the same top placed again with ``2a0ae01`` (routable outline, 292.8 um
column). Each figure is the largest over the lines, with nets per um of
column width.

============================ =========== =========== =========== ===========
Peak over the lines          61%         61%, ties   Routable    Routable,
                             ``c9cd58e`` ``2a0ae01`` ``bd46ebd`` ties
============================ =========== =========== =========== ===========
Nets crossing                718 (4.75)  622 (4.11)  724 (2.47)  626 (2.14)
After both top changes       583 (3.86)  549 (3.63)  582 (1.99)  538 (1.84)
Also without broadcasts      404 (2.67)  370 (2.45)  403 (1.38)  359 (1.23)
============================ =========== =========== =========== ===========

The busiest line is at y = 2,222.7 um on every database. With the ties
beside their registers, its 622 nets at the 61% outline are ``det`` 123
(slices 2 and 3 on their way to the merge), ``cfg_read`` 118, ``srch``
broadcast 72, event formatter 62, ``time`` broadcast 46, ``cfg_write``
broadcast 45, clock tree 37, top glue 32, register port 17, merge 17,
``bist`` broadcast 14, port nets 12 and 27 others. The two top changes take
it to 480, and the busiest line after them lies at y = 1,522.7 um, by the
merge and event store: 591 nets there (merge 86, the ``srch``, ``time`` and
``cfg_write`` broadcasts 163, ``det`` 72, ``cfg_read`` 69, event formatter
61, clock tree 54), 549 after the two changes.

The routable column carries 2.47 nets a um with room to spare (Metal2
41.6%, Metal4 33.4%, TopMetal1 24.9% of capacity at global routing). The
240 um column, which overflowed by 11,109 after 30 rounds, carried the same
slice nets over less width, about 3.0 a um (an estimate: its database was
not kept, and its RTL was ``ecee217``). With the ties fixed and both top
changes, the 61% column would still carry 3.63 a um, more than the column
that overflowed, in a column whose cells fill 61% of it rather than 34%.
Even with every broadcast into the slices gone, which no proposal so far
achieves (search commands written over the register bus and a timebase
copy in each slice, the proposals above, take 118 of the 177 broadcast nets
at the busiest line and need logic in each slice), it would carry 2.45 a um: about the
routable column's 2.47, at nearly twice its cell density. Neither top
change was built. On this measure no RTL change that keeps one column
beside four stacked slices is shown to route at 61%; a different floorplan
would be an architecture change and needs its own review before any of it
is built.
