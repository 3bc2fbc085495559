Repair stage on the routed database
===================================

The repair stage (``flow/common/eco.tcl``) runs after the flow's finish
step and writes ``6_1_fill.odb`` and ``6_1_fill.sdc``, from which
``do-6_report do-gds`` write the final views. It reads ``6_final.odb`` and
extracts it in an OpenROAD session of its own (``flow/common/eco_extract.tcl``)
with the platform's rules (via resistance from the technology LEF,
capacitance scaled by 1.12 and 0.88 for the slow and fast corners, as
sign-off reads them). Every net is first estimated from its global route,
and the extraction is read over that, so a net which repair creates or
changes carries an estimated wire. A round then repairs slew, load and
fanout, splits clock nets over the Liberty fanout limit of 8 with a twin of
their buffer on the same input, upsizes drivers that the extraction puts over their load limit,
and repairs setup and hold. Cells that repair left alone are locked while
the new and resized cells are legalized. The stage then clears the wires of
the nets that repair touched and routes only those, globally in an
incremental route and in detail with every other wire in place. Antenna
rounds, fill and ``global_connect`` follow, and the written database is
extracted and measured again. Every step prints one ``ECO`` line with WNS,
TNS, hold and the slew, load and fanout counts. You set the rounds and
limits with ``ECO_ROUNDS``, ``ECO_REPAIR_DESIGN``, ``ECO_MAX_FANOUT`` and
``ECO_SETUP_MARGIN`` in each level's ``eco.mk``, which ``config.mk``
includes. Since the eighth pass, a level whose ``ECO_SIZING_MARGIN`` is
not 0 gets a second run of the stage on its written database, which only
resizes cells for setup with that margin (the eighth-pass run record).
Since the ninth pass, a level whose ``eco.mk`` sets ``ECO_ELECTRICAL_STAGE``
to 1 (the top) gets a third run, the electrical stage, on the sized
database: a hold margin at the slices' clock pins, delay cells on port
registers clocked early, buffers on register clock pins hung on branch nets
of the tree and on every register pin of a leaf net with a pin beyond
``ECO_CLOCK_LEAF_REACH`` (650 um on the top since the tenth pass), and load
and slew repair by upsizing or by a buffer beside the driver, each judged
on the extraction, then hold repair and sizing, in two
rounds (the ninth-pass run record). The stage runs again when ``eco.tcl``, ``eco_extract.tcl`` or
the level's ``eco.mk`` change, and changing them places no level again.

Cause of the second pass's loss
-------------------------------

The previous stage read the extraction and repaired, but it set no
estimate for the nets that repair made or changed, so its +0.051 ns was
measured with no wire on any new buffer's net. It
then ran a new global route of the whole slice and a new detailed route.
Sign-off on the result read -1.446 ns. The same path started the stage at
-1.69 ns, so the repair had hardly moved it.

Routing only the changed nets
-----------------------------

Two ways of keeping the old wires were tried on the second pass's slice, on
3 threads, and both failed:

- Detailed routing with the old wires in place. The router first stopped on
  wires to pins off the track grid (SRAM and boundary pins), which it reads
  back as diagonals::

      [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1104.56, 122.43)
          end=(1107.84, 123.06), layer Metal2 on net net5325

  With those 992 nets cleared too, its first pass (20 minutes) ended with
  579,867 markers, almost all shorts and minimum-area markers on Metal2 to
  Metal5 between nets that repair had not touched.
- The old wires held as special nets, with their wires and guides set
  aside. The router then saw only the 1,280 changed nets and took 4 minutes
  a pass, but stayed at 740 markers after 12 passes (575 shorts and 165
  spacing markers, 727 of them on Metal2), and crashed while writing its
  access points (``odb::dbITerm::setAccessPoint`` from
  ``io::Writer::updateDbAccessPoints``). A ``pin_access`` run before it,
  with ``detailed_route -no_pin_access``, gave 1,378 markers for 91 nets
  whose wires alone had been cleared.

Until the fourth pass the stage therefore routed every net again in detail,
inside the saved guides. The cause of both failures was found later (see
Incremental routing on the fourth pass's slice).

The lane's clear to its history
-------------------------------

``clear_now`` (``clear_pending`` or the allocator's ``assign_clear``)
selects between shifting and clearing the 252 history bits, and the 64 tap
comparators read the cleared value, so one flop drives about 316 data
inputs. Placement built that fanout as a chain of one- and two-drive
buffers, each driving the next and a few registers. The second pass's
sign-off path of lane 2 (``setup/func/slow_1p08V_125C``, fanout, load in fF,
slew, delay, arrival)::

     2    7.08  0.065  0.337  3.707 v g_lane[2].u_lane/clear_pending$_DFFE_PN1P_/Q (sg13g2_sdfrbpq_1)
     2   80.01  0.237  0.302  4.008 v g_lane[2].u_lane/_1701_/Y (sg13g2_nor2b_2)
     1   92.36  0.220  0.239  4.247 ^ g_lane[2].u_lane/_1702_/Y (sg13g2_inv_4)
     6  185.02  1.169  0.997  5.244 ^ fanout19909/X (sg13g2_buf_1)
     8  135.68  0.857  1.019  6.263 ^ fanout19908/X (sg13g2_buf_1)
     4  276.76  0.879  0.959  7.222 ^ g_lane[2].u_lane/place16349/X (sg13g2_buf_2)
     8  345.71  1.097  1.054  8.276 ^ g_lane[2].u_lane/place16348/X (sg13g2_buf_2)
     7  365.02  1.159  1.146  9.422 ^ g_lane[2].u_lane/place16347/X (sg13g2_buf_2)
     1   24.35  0.124  0.469  9.891 ^ g_lane[2].u_lane/place16346/X (sg13g2_buf_2)
     7  311.83  0.997  0.754 10.645 ^ g_lane[2].u_lane/wire19895/X (sg13g2_buf_2)
     1    9.14  0.217  0.443 11.088 v g_lane[2].u_lane/_3391_/Y (sg13g2_nor2b_1)
                                        11.088   data arrival time
                                        -1.4462  slack (VIOLATED)

Seven buffers in series take 6.6 ns, each near a nanosecond because it
drives 135 to 365 fF at a slew of about 1 ns, and ``clear_pending`` is
clocked 0.46 ns after the history registers (3.369 ns against 2.913 ns),
since it sits on the ungated register tree behind its delay line. The cause
is the shape of the fanout, not the wire or the placement of the registers.

On its own estimate, round 1 of the stage resized the buffers of these
paths and put them at +0.051 ns with the rest of the slice. Whether that
survives routing is read from the extraction after it (below). If it does
not, the fix is structural: build the clear as a balanced tree of four- and
eight-drive buffers in place of the chain, or keep four copies of
``clear_pending`` in the RTL, one per quarter of the history and its taps,
so that no flop drives more than about 80 inputs.

Results
-------

The stage ran through the slice's own recipe (``make -o .../5_route.odb
.../6_final.gds THREADS=3``, commit ``df32e40``) on the second pass's
routed slice, copied from the previous build. Its lines for the round::

    ECO round 1 extracted            setup -1.694 ns, TNS -314.119 ns (723 endpoints), hold -0.064 ns (34 endpoints), slew 7, load 116, fanout 13
    Split 8 sinks of clock net clknet_0_u_arb\/_385_ to clkbuf_0_u_arb\/_385__split1
    Upsized 109 drivers over their load limit (pass 1)
    ECO round 1 design repaired      setup -1.730 ns, TNS -284.813 ns (651 endpoints), hold -0.203 ns (35 endpoints), slew 0, load 0, fanout 0
    ECO round 1 setup repaired       setup 0.051 ns, TNS 0.000 ns (0 endpoints), hold -0.191 ns (35 endpoints), slew 0, load 0, fanout 0
    ECO round 1 hold repaired        setup 0.051 ns, TNS 0.000 ns (0 endpoints), hold 0.030 ns (0 endpoints), slew 0, load 0, fanout 0
    Locked 48629 unchanged cells

``repair_design`` inserted 20 buffers and resized 2 cells, the load step
upsized 109 drivers, setup repair resized 71 cells, inserted 13 buffers and
removed one, and hold repair inserted 57 delay buffers. Legalization placed
806 cells and moved none further than 21.3 um. The
detailed router went from 23,294 markers to none in 12 passes (the flow's
own routing of this slice went from 23,145 to none in 8), and the first
antenna check after it found 27 nets, which took 52 diodes.

The same repair lines came out of three runs on 3 threads (two in a
scratch folder and the recipe's), down to the 48,629 locked cells. Routing
was run once with this version, so its repeatability rests on the router
being deterministic at a fixed thread count.

=============================== ============================= ==============================
Figure                          Before (second pass sign-off) After (this stage)
=============================== ============================= ==============================
Setup, slow corner              -1.446 ns, 165 endpoints      not measured by sign-off yet
Hold, fast corner               -0.017 ns, 2 endpoints        not measured by sign-off yet
Pins over the slew limit        1 (``A_BIST_EN``, 1.046 ns)   0 in the stage before routing
Pins over 300 fF                15                            0 in the stage before routing
Fanout over 8                   1 (arbiter clock buffer, 16)  0 in the stage before routing
Stage's own setup before repair -1.690 ns (old stage)         -1.694 ns
Stage's own setup after repair  +0.051 ns, new nets unloaded  +0.051 ns, new nets estimated
=============================== ============================= ==============================

The sign-off run on the repaired database is
``signoff run build/eco-signoff/htr_slice.toml -D stage=6_1_fill --only
slack,electrical,clocks -j 2 --out build/signoff-eco-slice``, where the
scratch configuration is ``signoff/htr_slice.toml`` with ``[files]``
pointing at the slice's build folder. It had not ended when this record was
written, so the routed figures are open.

Incremental routing on the fourth pass's slice
----------------------------------------------

Both failed attempts above extracted the layout in the same session that
then routed it, and ``extract_parasitics`` rewrites the wires of the
database that it works on. A scan of every signal wire of the fourth pass's
routed slice (its ``6_final.odb`` before repair) before and after one
extraction, with a scratch script that flags every turn into an extended
point and every diagonal::

    WIRES before: paths 820327 ext points 1194 rects 77621 flagged nets 0
    WIRES after_extraction: paths 110555 ext points 1193 rects 0 flagged nets 633

Extraction joins the router's segments into long paths and drops every
min-area patch. In 633 nets a joined path then turns into an extended
point, which this router's reader takes for a diagonal (DRT-1010). That
matches the DRT-1010 stops and the minimum-area markers of the first
attempt. The database as the router wrote it has no such path.

The stage now extracts in a child session on a written copy of the
database, so the wires that the router reads back are the ones it wrote.
Before repair it records every cell's place, orientation and master and
every net's pins. After legalization it clears the wires of new nets, of
nets whose pins changed and of nets on a resized or moved cell. The
incremental global route ends with ``-allow_congestion``, so that it gives
no new guides to neighbours whose wires are kept, and ``detailed_route``
runs with every other wire in place. The router holds routed nets fixed in
its first three iterations and then repairs markers as usual. If it stops
on DRT-1231 (a pin without an access point), the stage clears the nets of
the pins named in the log and runs it again, up to four times. No run below
met DRT-1231, so that path is not exercised.

Run 1 (commit ``31eee02``) kept the stage's global-route estimate. It
cleared 970 changed nets and routed them with 206 new ones. Pin access took
3 minutes and detailed routing 25 minutes on 4 threads, with 13,662 markers
after the first iteration (shorts and spacing against the kept wires), then
3,338, 3,134, 120, 12, 6, 6 and none after the eighth. Two antenna rounds
(13 nets and 28 diodes, then 2 nets and 4 diodes) each ran the router
again, from 1,095 and 121 markers to none. Sign-off passes ``routing`` and
``antenna``, but setup ended where the full reroute had left it::

    ECO round 1 hold repaired        setup -0.212 ns, TNS -1.258 ns (9 endpoints), hold 0.030 ns (0 endpoints), slew 3, load 1, fanout 0
    ECO final extracted              setup -1.883 ns, TNS -149.665 ns (333 endpoints), hold 0.025 ns (0 endpoints), slew 22, load 11, fanout 7

The stage's fanout count includes the antenna diodes, which sign-off leaves
out. Routing every net again had therefore not lost the repair. The repair was
judged on a wrong estimate of the nets that it changed. A debug session
that repeats the stage up to setup repair shows two faults on the worst
path, where ``repair_design`` splits the 18 loads of ``wire19625`` between
two new one-drive buffers (``fanout20743`` and ``fanout20741``):

- A net that ``repair_timing`` touched read no wire until the incremental
  global route ended. ``fanout20741`` drives 8 loads over 631 um of routed
  wire. After setup repair its net read 0.0000 pF of wire and the path
  +0.323 ns. After ``global_route -end_incremental`` it read 0.1114 pF and
  the path -0.072 ns, and the routed layout gives 0.127 pF and -1.883 ns.
- The global-route estimate reads about half the extraction. The net of
  ``place16867`` (1,551 um) was estimated at 0.168 pF and extracted at
  0.342 pF at the slow corner.

Runs 2 and 3 therefore estimated every net from its placement before the
extraction was read over it, at the extraction's own average capacitance per
micron of routed wire (0.1917 fF/um, scaled by 1.12 and 0.88 for the
corners), so that the resizer estimated each net that it touched from its
Steiner tree at that value (a scratch copy of the stage, not committed). Its repair inserted
183 buffers for slew, load and fanout (49 in run 1), and it cleared 939
changed nets and routed them with 347 new ones::

    ECO round 1 design repaired      setup -2.603 ns, TNS -504.874 ns (818 endpoints), hold -0.104 ns (44 endpoints), slew 2, load 1, fanout 0
    ECO round 1 hold repaired        setup -0.197 ns, TNS -1.177 ns (8 endpoints), hold 0.030 ns (0 endpoints), slew 2, load 0, fanout 0

Its incremental global route ended with congestion, and detailed routing
went from 14,987 markers to none in eight iterations (29 minutes for the
round). The first antenna round (25 nets, 34 diodes) then stopped the
stage, and no database was written::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    [INFO GRT-0015] Inserted 34 diodes.
    [ERROR DRT-0352] Input route guides are congested.

``repair_antennas`` runs its own incremental global route, which without
``-allow_congestion`` marks the guides congested, and the router then
refuses them. Giving it that option too is the likely fix, which was not
run. Run 3 repeated run 2 without the antenna rounds, as a diagnostic of
the estimate alone. Its repair and routing matched run 2's, and its own
extraction read::

    ECO final extracted              setup -4.807 ns, TNS -125.679 ns (225 endpoints), hold 0.027 ns (0 endpoints), slew 31, load 25, fanout 0

TNS and the count of failing endpoints fell, but the worst path got far
worse. On it ``g_lane[3].u_lane/_2675_`` (``sg13g2_o21ai_1``) drives a
single load through 0.342 pF at a slew of 5.07 ns, about 1.8 mm of wire at
0.19 fF/um. The 134 buffers that this repair inserted beyond run 1's left
the incremental global route congested (GRT-0115), which points to a
detour that no estimate foresees. That net's wire was not traced. The
placement estimate is therefore not kept, and the stage stays as in commit
``31eee02``.

========================== ================ ================ ================ ================
Figure                     Full reroute     Run 1            Run 2            Run 3, no
                           (``dbd0111``)    (``31eee02``)    (stopped)        antenna rounds
========================== ================ ================ ================ ================
Estimate of changed nets   global route     global route     placement        placement
Threads, stage time        6, about 1 h     4, 58 min        4, stopped at    4, 31 min
                                                             34 min
Nets routed again          49,481 (all)     1,176            1,286            1,286
Markers, first and last    29,782 to 0      13,662 to 0      14,987 to 0      14,987 to 0
Antenna diodes             69               32               34, then DRT-352 none
Stage's setup after repair -0.212 ns        -0.212 ns        -0.197 ns        -0.197 ns
Stage's final extraction   -1.852 ns (309)  -1.883 ns (333)  not reached      -4.807 ns (225)
Sign-off setup, slow       -1.897 ns (322)  -1.942 ns (357)  not reached      -4.807 ns (198)
Sign-off recovery, slow    -0.097 ns (13)   -0.048 ns (1)    not reached      -0.945 ns (50)
Sign-off hold              +0.011 ns        +0.013 ns        not reached      +0.013 ns
Slew and load pins, slow   18, 7            22, 2            not reached      31, 8
``routing``, ``antenna``   pass, pass       pass, pass       not reached      not run
========================== ================ ================ ================ ================

The full reroute's figures are those of the fourth-pass run record. The
sign-off figures come from ``signoff run --only
routing,antenna,slack,electrical -j 4`` (run 3: ``--only slack,electrical``)
on a copy of the slice's configuration pointed at each run's
``6_final.odb`` and ``6_final.gds`` (written by ``do-6_report do-gds``). Every run started from the same
database, the fourth pass's routed slice before repair, built from the RTL
of commit ``3847643``, and sign-off read the current constraints. Not
checked on these databases: ``drc``, ``lvs``, ``clocks``, ``power``, ``ir``
and the function checks. The configuration copy names a synthesized
netlist that does not exist there, which none of the four checks reads.

The fifth pass's slice
----------------------

Both stages ran on the fifth pass's routed slice (RTL of commit
``ecee217``, the four copies of ``clear_pending``), from the same finished
database: the full reroute of commit ``dbd0111`` in the slice's recipe
(``make THREADS=8 final-slice``), and the stage of commit ``31eee02`` on a
copy of that database, started by hand with ``NUM_CORES=4`` and the
project's flow folder with only ``eco.tcl`` and ``eco_extract.tcl``
replaced, which is the flow of commit ``359fb2c``. Their repair lines were
the same, since both extract and repair alike::

    ECO round 1 extracted            setup -0.407 ns, TNS -3.638 ns (36 endpoints), hold -0.128 ns (63 endpoints), slew 8, load 4, fanout 12
    ECO round 1 hold repaired        setup 0.051 ns, TNS 0.000 ns (0 endpoints), hold 0.030 ns (0 endpoints), slew 3, load 0, fanout 0

The incremental stage locked 50,468 unchanged cells, cleared the wires of
2,057 changed nets and routed them with 233 new ones. Detailed routing went
from 7,954 markers to none in eight iterations, and two antenna rounds (14
nets and 28 diodes, then 2 nets and 2 diodes) each ran the router again to
none. The stage took 48 minutes on 4 threads, and the full reroute 40
minutes on 8.

========================== ======================== ========================
Figure                     Full reroute (8 threads) Changed nets (4 threads)
========================== ======================== ========================
Nets routed again          all (49,188)             2,290
Stage's final extraction   -0.075 ns (11), hold     -0.048 ns (3), hold
                           +0.014 ns, slew 9,       +0.019 ns, slew 9,
                           load 1                   load 1
Sign-off setup, slow, func -0.132 ns (29 endpoints, -0.105 ns (16 endpoints,
                           -1.445 ns in all)        -0.516 ns in all)
Sign-off electrical        9 SRAM input pins over   the same 9 pins
                           0.595 ns
``routing``, ``antenna``,  pass, pass, pass         pass, pass, pass
``clocks``
========================== ======================== ========================

The full reroute's sign-off figures are those of the fifth pass's slice
sign-off run (the fifth-pass run record). The changed-nets column comes from
``signoff run --only slack,electrical,clocks,routing,antenna -j 3`` on a
copy of the slice's configuration pointed at the copy's ``6_final.odb`` and
``6_final.gds``. The changed-nets stage is kept: the fifth pass's slice is
its result, copied into the slice's build folder, and the top was built on
views written from it. The Makefile runs the stage on ``ECO_THREADS``
(default 4), so that ``make THREADS=8 final-slice`` repeats it.

The worst path moved from the allocator's slot phase to a lane's
``det_pending`` into the matcher's record (``rec_body[24]``). The nine
slew pins are the pico table's BIST and data inputs (``A_BIST_REN`` at
0.726 ns, ``A_BIST_DIN[28]`` at 0.659 ns, against the macro's 0.595 ns),
which repair brings under the limit on its estimate and routing takes over
it again. A slew margin in the stage's ``repair_design`` is the next thing
to try; it was not run.

Slice abstract
--------------

OpenROAD's abstract of the slice carries no antenna values, so a top net
into a slice pin saw no gate and escaped the antenna check.
``flow/htr_slice/abstract_antenna.tcl`` runs after the corridor script in
the views recipe. It reads the database that the views come from, sums the
``ANTENNAGATEAREA`` of every cell input on each input pin's net and takes
the driver's ``ANTENNADIFFAREA`` for each output pin, from the kit's LEFs,
and writes them on the pin's layer. On the second pass's final slice and
abstract it wrote 256 inputs and 139 outputs (``clk`` 2.9016 um2 of gate,
``det_valid`` 0.7086 um2 of diffusion), read back with ``read_lef``, and
left the file unchanged on a second run. It fails when the LEFs give no
areas. The top's flow has not yet been run on such an abstract.

Open
----

- Setup after the stage. Its estimate of the nets that repair changes is
  still wrong (run 1), and the placement estimate of runs 2 and 3 made the
  worst path worse. The worst path of run 1 is the lanes' clear fanout, for
  which four copies of ``clear_pending`` in the RTL remain the proposed fix.
- An antenna round after a congested incremental route stops on DRT-0352
  (run 2). ``repair_antennas -allow_congestion`` is the likely fix and has
  not been run.
- Each detailed routing of the stage, and each antenna round, runs pin
  access (3 to 4 minutes) and iterations over the whole die, so the stage
  takes about an hour on 4 threads however few nets change. The slice runs
  one round.
- The DRT-1231 retry has not been exercised.
- The top's stage (``TOP_ECO=1``, one round, now with ``repair_design``)
  is covered in the fifth-pass run record.
- The partial metal areas of the slice's own wires on each pin
  (``ANTENNAPARTIALMETALAREA``) are not written, so the top's check still
  leaves out the slice side of a net's metal.
