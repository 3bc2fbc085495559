Fourth pass: the slice on the changed RTL
=========================================

The slice was built again from a clean build folder with the RTL changes
after freeze (the top's port registers moved into the slice, the unit gates
open in reset, the unused modulus-N corrections removed, arrays synthesized
unwidened, and the slot-phase retune of review case R2), the new power grid
with six TopMetal1 corridors, and the new repair stage. The flow ran on 6 to
8 threads. The top was placed on the new floorplan at 61% and stopped in its
clock-tree stage (see below), so this pass has no routed top.

Slice outline and global routing
--------------------------------

Synthesis gave 36,096 cells (871,351 um²). On the third pass's outline of
2,106.72 um the placed cells took 57.2% of the core less the SRAMs, and
global routing kept overflows after its 30 extra rounds::

    Metal3          318584        226681           71.15%             1 /  0 /  2
    Metal5          390672        211594           54.16%             1 /  0 /  6
    Total          1233559        650420           52.73%             2 /  0 /  8
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion reports put every overflow on the horizontal layers at the
boundary between the lane region and the kernels (x = 900 to 1,100 um) and
along the east edge. The nets there were mostly the allocator's, which the
retune had grown from 5,629 to 7,136 cells, and the placed half-perimeter
wire length was 16% above the third pass's (3.60 against 3.10 million um).

The slice was widened to 2,140.8 um, as wide as the outline limit of
1.74 mm² allows (56.1% of the core less the SRAMs). The east edge cleared,
but the boundary did not: 16 overflows after 30 rounds, all at
x = 900 to 1,100 um. The horizontal layers' reserves for global routing were
then lowered (Metal3 from 0.3 to 0.2, Metal4 and Metal5 from 0.15 to 0.1)
and global routing was run again on the same tree:

========================== ============= ============= =============
Slice global route         2,106.72 um   2,140.8 um    reserves lower
========================== ============= ============= =============
Placed utilization         57.2%         56.1%         56.1%
Overflow after 30 rounds   8             16            0 (87 s)
Metal3 / Metal5 usage      71% / 54%     69% / 48%     62% / 42%
========================== ============= ============= =============

Detailed routing
----------------

The detailed router went from 28,336 markers to 27 in seven iterations and
stayed there for three. The last markers were shorts and spacing on Metal2
at seven places, most of them between signal nets and clock nets that carry
the tree's wider rule. The eighth iteration (stubborn tiles) cleared them.
The whole step took 39 minutes on 8 threads, and two antenna rounds (43 and
then 2 violations) each routed again to 0 markers.

Repair stage
------------

The repair stage on the routed database read the slice on its own
extraction, repaired it and legalized only new and resized cells::

    ECO round 1 extracted      setup -2.527 ns, TNS -291.436 ns (669 endpoints), hold -0.104 ns (44 endpoints), slew 193, load 155, fanout 21
    ECO round 1 setup repaired setup -0.212 ns, TNS -1.258 ns (9 endpoints), hold -0.104 ns (44 endpoints), slew 3, load 1, fanout 0
    ECO round 1 hold repaired  setup -0.212 ns, TNS -1.258 ns (9 endpoints), hold 0.030 ns (0 endpoints), slew 3, load 1, fanout 0

It then routes every net again inside the saved guides.

The top
-------

The top was placed on commit ``e2cb70a``, on views written from the placed
slice, with the new floorplan (an 11.52 um strip and a 162.72 um column) and the new grid. The
placement gate and the floorplan check pass (61.3% at global placement).
Its clock-tree stage then stopped::

    [INFO RSZ-0032] Inserted 929 hold buffers.
    [INFO DPL-0034] Detailed placement failed on the following 163 instances:
    [ERROR DPL-0036] Detailed placement failed.

The 163 cells are 54 input port buffers (``input*``) and 109 buffers that
placement repair had put on long wires (``wire*``). Where the hold buffers
went, and why these cells found no site within the legalizer's reach, was
not traced. The global route of this floorplan also overflows (the top
floorplan run record), so the top was not carried further in this pass.

The stage's last extraction came after its detailed routing and before it
wrote its database, and an extraction drops the router's min-area patches
from the wires. The database therefore lost every patch (see the sign-off
run below). The stage now writes its database first (commit ``dbd0111``).

The flow's own final report, on the repaired and routed slice, read::

    finish report_wns
    wns max -1.26
    Startpoint: g_lane[2].u_lane/clear_pending$_DFFE_PN1P_
    Endpoint: g_lane[2].u_lane/tap_match[56]$_DFFE_PP_

On that path ``clear_now`` fans out to about 316 inputs through a chain of
seven 1- and 2-drive buffers with slews up to 0.97 ns, and
``clear_pending`` is launched from the ungated register tree 0.46 ns after
the history's lane gate. The stage's repair had put the path at -0.212 ns on
its own estimate of the wires, which routing every net again inside the
guides did not keep.

Slice sign-off run
------------------

``signoff run signoff/htr_slice.toml --only lock,design,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 6``
on commit ``3847643`` (the RTL and flow files of this layout), 56
minutes::

    SIGNOFF FAIL htr_slice (not signed off): 19 passed; failed: routing, drc;
      open: rtl, slack, electrical; not run: bench, coverage, mutants,
      gatesim, frozen, rebuilt, levels, goals, faults, record

The run's power is 39.03 mW on the full-load window and its static drop
0.056% (0.669 mV), against the slice's 0.2%. The function
checks were left out, because that commit's bench fails its slot-phase case
on lane 2 (the slot-phase run record), which the offset step mends in the
RTL that followed. Results:

================== =========================================================
Check              Result
================== =========================================================
slack              setup -1.897 ns at the slow corner (322 endpoints,
                   ``clear_pending`` to ``tap_match``); recovery -0.097 ns
                   (``rst_n`` to 13 lane registers); hold met at both
                   corners
electrical         18 slew pins at the slow corner (worst 2.715 ns in the
                   detect queue), 7 load pins (worst 338.6 fF)
routing            9,817 Min_Area markers (8,911 on Metal2), 6 Metal2
                   spacing markers
rtl                4 of 8,031 registers differ: bit 61 of the detect
                   queue's entries, a constant that synthesis removes
drc                44,397 markers of M2.d, M3.d and M4.d (the missing
                   patches) and 3 of M2.b
lvs, equiv,        pass
antenna, power,
ir, clocks,
placement, grid,
macros, structure,
crossings, sdc,
constrained,
exceptions,
corners,
parasitics, size
================== =========================================================

Repair stage again, patches kept
--------------------------------

The repair stage of commit ``dbd0111`` (database written before the last
extraction) was run again on a copy of the same routed slice before repair,
as its own flow variant, on 6 threads. It repeated the first run's repair
lines exactly, and its last extraction read::

    ECO final extracted  setup -1.852 ns, TNS -136.185 ns (309 endpoints), hold 0.011 ns (0 endpoints), slew 18, load 19, fanout 11

``signoff run --only routing,slack,electrical,antenna`` on that database
(a copy of the slice's configuration pointed at the variant's files)::

    PASS  antenna      1 of 1 items passed
    FAIL  electrical   11 of 19 items passed
    FAIL  slack        40 of 42 items passed
    PASS  routing      6 of 6 items passed

``routing`` now passes, and setup, recovery, slew and load are exactly those
of the first run, so routing every net again inside the guides is what
loses the repair. ``drc`` and ``lvs`` were not run on this variant.
