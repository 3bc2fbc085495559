Power grid of both levels
=========================

The slice leaves six TopMetal1 corridors free of its own straps, spread
evenly over its width, and widens its straps from 4 to 12 um in the spans
between them. The top runs a VDD and a VSS trunk of 22.5 um through every
corridor over the whole die height, channels included, with a narrow pair in
the west strip and one in the east column. A ring fills the die margin on
TopMetal1 and TopMetal2, and TopMetal2 straps of 20 um at an 80 um pitch
cross the whole die and join the slices' TopMetal1 pins. Each rail is fed at
six taps on its ring segments, above the trunks nearest a sixth, a half and
five sixths of the core width (``scripts/power_taps.tcl``).

Every drop below is static, solved by ``analyze_power_grid`` with the kit's
resistances, at the full-load window of the third pass's workload run (the
instance tables of the own power check on the final netlists). The slice
level carries u_slice2, the heaviest slice (42.09 mW at full load), and the
top carries its own cells and each slice as one instance (163.93 mW in all).

The own summed check read the wrong resistances
-----------------------------------------------

The third pass's summed check (``ir_sum``) solved each level with the layer
resistances left in the database by the flow's ``set_layer_rc``: Metal1 at
1.367 ohm per square against the kit's 0.135, and Via1 to Via4 at 2 ohm
against 20. Sign-off's ``ir`` uses the kit's values. On the same final
databases and powers the kit's values give these drops at 1.25 times full
load:

================ ================== ==================
Level, rail      Database values    Kit values
================ ================== ==================
Top, VDD         68.84 mV           39.54 mV
Top, VSS         62.61 mV           36.50 mV
Slice, VDD       5.02 mV            0.94 mV
Slice, VSS       3.39 mV            0.78 mV
================ ================== ==================

The slice's kit figures were solved at full load (0.75 and 0.62 mV) and are
scaled here, which is exact for a resistive network. Its 5 mV came from
single rail sections, the worst at the east edge beyond the last strap,
which the database's Metal1 value made ten times too resistive.
``scripts/own/ir_sum.tcl`` now sets every layer from the kit's technology
LEF. It also feeds the top at the sources of ``signoff/htr_top.toml`` and
fails when a tap is not on its rail's ring above one of its trunks, which the
third pass's sources are not on the new grid.

Split of the third pass's drop
------------------------------

The third pass's top was solved again with one group of layers made ideal
at a time (1e-6 ohm), on VDD at 1.25 times full load. The drop that a group
removes is its part. The parts add to more than the total because the
groups interact. The top's share at 1.25 times full load is 1.75% (21 mV).

=========================== ========== ========== =================================================== ==========
Part                        Before     Share      New size                                            After (T3)
=========================== ========== ========== =================================================== ==========
TopMetal1 trunks            30.5 mV    10 mV      146.7 um per rail: six 22.5 um corridor trunks,     4.85 mV
                                                  3.1 um in the strip, 8.6 um in the column, all
                                                  full height; slice straps 12 um
TopMetal2 ring and straps   11.4 mV    4 mV       ring 7 um (the margin's limit); straps 20 um at     1.87 mV
                                                  80 um, 25% of the height per rail against 8%
TopVia1 and TopVia2         6.6 mV     4 mV       trunk and strap crossings of 22.5 x 20 um against   2.35 mV
                                                  10 x 10 um, eight trunk pairs against three
Metal1 to Metal5 and vias   2.0 mV     3 mV       unchanged: rails fed by the column pair             2.24 mV
Total                       39.5 mV    21 mV                                                          9.24 mV
=========================== ========== ========== =================================================== ==========

The trunk share follows from the plan's estimate: a load spread over
H = 3,330 um and fed from both ends drops I x R / 8 at the middle, with
I = 171 mA and R = 0.021 ohm/sq x H / W, which is 10 mV at W = 150 um. The
third pass's map shows that shape on both sides of the slices, from 8 mV at
the north taps and 17.6 mV at the south ones to 39.5 mV at mid-height in
the column. The corridor trunks of the third pass stopped at each channel,
so only the strip and column trunks crossed them.

Slice
-----

The slice's grid was run with ``flow/htr_slice/pdn.tcl`` on the third
pass's final slice (its grid and supply pins removed first), and once as the
flow's own step (``do-2_4_floorplan_pdn`` on a copy of its
``2_3_floorplan_tapcell.odb``, which passed). An abstract written from that
database was then cut by ``abstract_corridor.tcl``, which opened all six
corridors. On the third pass's abstract, which has one, it stops with an
error. The slice was widened to 2,140.8 um after this check, so the flow's
floorplan steps were run once more from the third pass's synthesized slice
on that outline, and its abstract was cut the same way. The corridors as
the slice's LEF shows them:

=========== ========================== ==========================
Corridor    2,106.72 um outline        2,140.8 um outline
            centre (width), um         centre (width), um
=========== ========================== ==========================
0           177.94 (60.03)             180.79 (60.02)
1           528.09 (60.06)             536.61 (60.07)
2           878.25 (60.06)             892.44 (60.07)
3           1228.41 (60.06)            1248.28 (60.07)
4           1578.57 (60.06)            1604.12 (60.07)
5           1928.73 (60.06)            1959.97 (60.07)
=========== ========================== ==========================

Each corridor has a VDD strap of the slice on its west side and a VSS strap
on its east side, and the top's trunks keep 5 um to both. The via stacks
from the rails to the 12 um straps are held to ten columns (4 um), as the
third pass's were, so the Metal2 and Metal4 tracks under the rest of a strap
stay free. The drop with every TopMetal1 pin as a source, at u_slice2's
full-load power:

=================== ============ ============ ========================
Slice grid          VDD          VSS          Worst place
=================== ============ ============ ========================
Third pass          0.75 mV      0.62 mV      east rail stubs
Six corridors       0.92 mV      1.03 mV      corridor 4, y = 320 um
=================== ============ ============ ========================

The corridors add the rail length across them, which the 0.2% share
(2.4 mV) easily covers.

Top trials
----------

The first trials ran on an outline of 2,335.68 x 3,375.54 um made from the third pass's placed top: a
west strip of 15.36 um, the slices with the new abstract, an east column of
173.28 um and the same margins (20.16 um and 22.68 um). The column's cells
were squeezed to the new width and the strip's into the strip, without
legalization, and the rows were drawn again in both. The grid script found
the strip, column and corridors by query.

======= =========================================== ========= ========= =====================================
Trial   Grid and powers                             VDD       VSS       Map
======= =========================================== ========= ========= =====================================
T0      third pass, final top                       39.54 mV  36.50 mV  8 to 17.6 mV at the edges, up to
                                                                        39.5 mV at mid-height in strip and
                                                                        column alike
T1      new grid, placed top without clock tree     7.71 mV   7.36 mV   3 to 4.6 mV at the edges, 7.7 mV at
        (198.1 mW at 1.25 times), column pair 0.2                       the column's west edge, mid-height
T2      new grid, final top's instances, column     9.10 mV   9.60 mV   a clock buffer 70 um from the column
        pair a fifth of the column                                      trunks at (2148, 2181) um
T3      as T2, column pair a tenth of the column    9.24 mV   9.60 mV   same buffer; slices 4.3 to 6.8 mV,
                                                                        the middle two highest
T4      as T1 on a strip of 11.52 um and a column   7.53 mV   7.29 mV   as T1; the strip's worst cell
        of 177.12 um; no strip pair fits, so the                        7.3 mV
        strip's rails reach the ring's west sides
======= =========================================== ========= ========= =====================================

All are at 1.25 times full load. T5 then took the outline that the top's
``config.mk`` sets (a strip of 11.52 um, the
2,140.8 um slice with its corridors from the floorplan steps above, a column
of 162.72 um, so a die of 2,355.36 x 3,375.54 um), made from the final top
in the same way. Its taps are the sources now in ``signoff/htr_top.toml``.

======= =========================================== ========= ========= =====================================
Trial   Grid and powers                             VDD       VSS       Map
======= =========================================== ========= ========= =====================================
T5      committed grid, final top's instances,      9.04 mV   9.27 mV   2.7 to 5.3 mV at the edges; the same
        floorplan outline, rails to the ring in                         clock buffer at (2178, 2181) um
        the strip, 143.1 um of trunk per rail
T6      the flow's own floorplan steps on that      6.80 mV   6.67 mV   lane registers in the column near
        outline, then global placement without                          mid-height (no fences yet)
        pins and a legalization, on the third
        pass's netlist (197.7 mW of matched names)
======= =========================================== ========= ========= =====================================

T6's grid step printed the same trunks and ring as T5, and
``scripts/power_taps.tcl`` printed the same sources on it. Its placement
stopped at pin placement, which expects the netlist without the top's port
registers, so the cells were legalized in a separate session.

The TopMetal2 map of T5 at full load (``runs/htr_top_ir.png``) is flat
along each strap and falls from the middle toward the north and south rings,
so what is left is the vertical path and the taps. At full load T5 drops
7.23 mV on VDD and 7.41 mV on VSS (0.62%, share 1.4%). The summed check on
T5 and the slice gives::

    | htr_top | 204.91 | 9.04 | 0.753 | 9.27 | 0.773 |
    | htr_slice | 52.61 | 1.19 | 0.099 | 1.28 | 0.107 |
    | sum | | 10.23 | 0.852 | 10.55 | 0.879 |
    Worst rail VSS: 10.55 mV, 0.879% of 1.2 V.

The own TopMetal2 spacing check passed on GDS files of the T3 and T5 grids
written from their DEF (smallest space beside a wide line 5.000 um, no
violation), with TopMetal2 at 49% of the die. The kit's DRC deck, run on
both with its TopVia1, TopMetal1, TopVia2 and TopMetal2 tables, found no
violation. Every line stays under the 35 um plate above which the kit asks
for slits.

The picture was made by ``scripts/own/ir_sum.tcl`` in a GUI session on T5::

    QT_QPA_PLATFORM=offscreen IR_PICTURE=runs/htr_top_ir.png IR_LEVEL=htr_top \
      IR_SCALE=1.0 IR_SUPPLY=1.2 IR_ODB=... IR_OUT=... IR_SLICE_POWERS=... \
      IR_TOP_POWERS=... openroad -no_init -gui -exit scripts/own/ir_sum.tcl

Open and unchecked
------------------

- The sources in ``signoff/htr_top.toml`` are those of T5. If the strip,
  the column, the margins or the slice's width change, run
  ``scripts/power_taps.tcl`` on the top's floorplan and copy its two lines
  there. ``ir_sum`` fails until they match.
- T5's slice level is the 2,106.72 um slice, since no placed slice exists
  yet on the 2,140.8 um outline.
- Nothing was routed on the new grids. In the slice the stacks under the
  straps are as wide as the third pass's, but the Metal5 landing of each
  TopVia1 array grows from 3.4 to 8.2 um along its rail. Ten columns against
  five give 0.92 against 1.53 mV on VDD, so five would free 2 um of Metal2
  and Metal4 under every strap if the slice's routing needs it. The column
  loses about 21 um of its TopMetal1 to its trunk pair. Congestion at both levels
  is unmeasured.
- With the 11.52 um strip the rails run on to the ring, so each rail has a
  4 um via stack from Metal1 to TopMetal1 in the west margin, on the tracks
  that the west pins' wires cross. Pin access there is unmeasured.
- pdngen dropped a strip trunk that stood 2 or 3 um from the ring or a slice
  and then failed to repair the strip (PDN-0179), so the strip pair keeps
  4 um to both. The cause was not found.
- Sign-off ``ir``, ``grid`` and ``drc`` were not run on these grids, since
  they read routed final databases. Sign-off's power for each slice comes
  from its own run and may differ from the own check's tables.
- The column's worst spot is a clock buffer of the squeezed placement, so
  the real column's figure depends on its placement.
