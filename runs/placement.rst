Placement runs
==============

Both levels were taken through synthesis, floorplan, power grid and
placement with ``flow/htr_slice/config.mk`` and ``flow/htr_top/config.mk``.
Timing is read at the slow corner (1.08 V, 125 C) after placement repair,
with placement parasitics, ideal clocks, scan flops and clock gates in, 5%
derates and 0.22 ns setup uncertainty. The limit for this stage is a worst
setup slack of -0.37 ns (5% of the 7.35 ns period).

Slice at eight and four kernels
-------------------------------

The first placement used eight kernels. It met timing after repair
(+0.18 ns, -1.0 ns before repair) with 39,274 logic cells. After the kernel
count trial (see the kernel count trial record) the slice was placed again
with four kernels on a 2,024.64 x 812.70 um outline.

=============================== =========== ===========
Figure                          8 kernels   4 kernels
=============================== =========== ===========
Logic cells (no buffers, ties)  39,274      31,103
Scan flops                      8,450       7,368
Clock gates (inferred)          (not kept)  175 (168)
Utilization, core less SRAMs    (not kept)  54.7%
Lane region / kernel region     (not kept)  53.8% / 55.4%
WNS / TNS, func                 +0.18 / 0   +0.31 / 0 ns
WNS, shift                      (not kept)  +17.08 ns
=============================== =========== ===========

A trial global route of the four-kernel slice had no overflow (Metal3 at
50%), so no cell padding was added. The closest paths run from
``u_alloc/lane_clear`` to the lanes' history registers (256 loads) and from
``u_alloc/map_source`` through the matcher's map select into the reduction
unit and kernels.

Top: the merge path
-------------------

The first top placement missed the limit by 0.22 ns::

    Startpoint: u_event_fmt/skid_valid$_DFF_PN0_
    Endpoint: u_result_merge/out_data[39]$_DFFE_PP_
                             -0.73    6.40   library setup time
                                     -6.99   data arrival time
                                     -0.59   slack (VIOLATED)

About 33 cells lay between the formatter's buffer count, the ``space``
flag, the merge's round-robin grant and the 64-bit select of the granted
FIFO entry, and the merge's FIFOs are spread along the 3.3 mm east column.
Two RTL changes followed. The formatter's ``space`` flag became a register
that allows for the words still on their way, which left -0.32 ns on the
path from ``u_result_merge/fill`` to ``out_data`` (a long wire of 1.78 ns
at its end). The merge then reads the granted entry one cycle after the
grant, from registered slice and entry numbers.

================================ ======== =========== ==========
Top run                          WNS (ns) TNS (ns)    Worst path
================================ ======== =========== ==========
first placement                  -0.59    -1.23       formatter ``skid_valid`` to merge ``out_data``
``space`` registered             -0.32    -0.32       merge ``fill`` to ``out_data``
merge reads one cycle later      -0.03    -0.03       formatter ``read_select`` to ``evt_data``
================================ ======== =========== ==========

The top's die is 2,251.68 x 3,375.54 um in these runs, with channels of
26.46 um (seven rows) between the slices and 61.1% utilization at global
placement (64.6% after repair).

Slice after the map re-prediction change
----------------------------------------

Storing each lane's context for two windows, so that a map commit can
re-predict slots already predicted, added about 500 flops to the allocator
(83,643 to 123,357 um2 at synthesis) and raised the slice's placed
utilization to 58.6% on the 2,024.64 um outline, with WNS +0.08 ns. The
slice was widened to 2,106.72 um and the top to 2,333.76 x 3,375.54 um to
keep 56%.

Clean checkout
--------------

A clean checkout of commit ``f4d4b9b`` was built with an empty HOME by
``.ci/run`` (14 of 14 CI steps passed, 7 min 22 s on 6 threads) and then
``make placed``. The figures are the flow's own reports after repair and
legalization.

=================================== ============ ============
Figure                              Slice        Top
=================================== ============ ============
Placed cells                        44,871       18,476
Logic cells (no buffers or ties)    33,099       11,649
Flops (all scan)                    7,875        4,525
Clock gates                         219          88
Cell area                           827,943 um2  406,848 um2
Utilization, core less macros       56.0%        61.5% (global placement)
Lane region                         54.6%        (none)
Channels between slices             (none)       26.46 um
WNS / TNS, slow corner, func        +0.07 / 0 ns -0.28 / -0.57 ns
=================================== ============ ============

The top's two worst paths are the release of the core reset synchronizer
into ``u_slice3`` (-0.28 ns, against the slice's 30% reset budget) and the
merge's read of the granted entry into ``out_data`` (-0.24 ns). Both are
inside this stage's limit and must be closed before routing.

The layout pictures ``htr_slice_placed.png``, ``htr_slice_routed.png`` and
``htr_top_placed.png`` are drawn by ``scripts/unit_picture.tcl`` (``make
pictures``) from the placed databases (``3_place.odb``) and the slice's final
database (``6_final.odb``). Every standard cell is filled in the colour of its
unit, found from the hierarchy in its instance name, and a legend below the die
gives each colour with its cell count. The macros are drawn as outlines and the
power grid is hidden. Signal wiring is hidden on the placed pictures and drawn
in faint grey on the routed one. The routed top picture ``htr_top_routed.png``
is not made by this target and is the earlier picture of the third-pass top.

Not checked at this stage: hold, the clock tree, routing, IR drop and
power.
