Repair stage on the routed database
===================================

The repair stage (``flow/common/eco.tcl``) runs after the flow's finish
step and writes ``6_1_fill.odb``, from which ``do-6_report do-gds`` write the
final views. It reads ``6_final.odb``, extracts it with the platform's rules
(via resistance from the technology LEF, capacitance scaled by 1.12 and 0.88
for the slow and fast corners, as sign-off reads them), and reads both
corners over a global-route estimate, so that a net which repair creates or
changes carries estimated wire. A round then repairs slew, load and fanout,
splits clock nets over the Liberty fanout limit of 8 with a twin of their
buffer on the same input, upsizes drivers that the extraction puts over
their load limit, and repairs setup and hold. Cells that repair left alone
are locked while the new and resized cells are legalized. Global routing is
incremental and routes only the changed nets. Antenna rounds, fill and
``global_connect`` follow, and the last extraction is measured again. Every
step prints one ``ECO`` line with WNS, TNS, hold and the slew, load and
fanout counts. You set the rounds and limits with ``ECO_ROUNDS``,
``ECO_REPAIR_DESIGN``, ``ECO_MAX_FANOUT`` and ``ECO_SETUP_MARGIN`` in each
level's ``config.mk``.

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

The stage therefore routes every net again in detail, but inside the saved
guides, and global routing changes only the guides of the changed nets. The
detailed routing takes about as long as the flow's own.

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

- Routing only the changed nets, for the reasons above. Each round costs a
  full detailed routing (66 minutes on 3 threads for the slice), so the
  slice runs one round.
- The top's stage (``TOP_ECO=1``, one round, no ``repair_design``) was not
  run here.
- The partial metal areas of the slice's own wires on each pin
  (``ANTENNAPARTIALMETALAREA``) are not written, so the top's check still
  leaves out the slice side of a net's metal.
