Slice reply stage
=================

Cause
-----

The routed top of the sixth pass had its worst setup paths on the slices'
register replies. Each slice's ``cfg_rdata``, ``cfg_done`` and ``cfg_err``
pins ran the length of the east column to the register port at its north
end, where ``htr_reg_core`` chose the slice's word in state
``PORT_SLICE_WAIT`` and loaded it into ``core_rdata``. The slice's own output
cell drove that wire, and the first multiplexer gate drove the next stretch,
as the stage's own extraction showed before repair::

     2    0.44    2.25    5.18    6.43 v u_slice0/cfg_rdata[16] (htr_slice)
     1    0.21    2.84    3.40    9.84 ^ u_reg_core/_1220_/Y (sg13g2_a22oi_1)

The slice output alone took 5.2 ns of the 7.35 ns period at the slow
corner. The path missed by 2.19 ns before repair and by 0.81 ns after the
repair stage (Sixth pass: clock-gate buffers and repair settings, section
The top's run). Repair can only size and
buffer the top's part of the net, because the driver is inside the slice.

Change
------

``htr_reg_core`` now registers each slice's reply before it uses it. Per
slice there are a done and an error bit, both reset, and a 32-bit data
register without reset that loads only with that slice's ``cfg_done``, so it
toggles once per slice access and not in idle. The port completes an access
on the registered done, so a slice register access takes one core cycle
more. The slice RTL is unchanged.

Every pin of the new registers that faces the slice sits on a net of that
slice alone, so the floorplan script's existing rule puts them in the
column item beside the slice (Ongara-HTR specification, section East
column). The script finds these cells by their nets, not by instance name,
so only its comment changed. The long wire to the north end is now driven
by a top register, which repair can size and buffer.

Register-port latency
---------------------

The specification's bound is 64 core cycles from the synchronized request
to the acknowledge. The port takes three cycles before the slice's reply
and now two after it, so with the slice's 48 cycles a slice access ends
within 53. The bench's own figure for the longest access, counted in core
cycles from ``host_req`` to ``host_ack``, was:

====================== ============================= =============================
Run                    Longest access (core cycles)  Address
====================== ============================= =============================
``tracking``           39                            ``0x343B`` (slice 2)
``bist``               39                            ``0x3505`` (slice 2)
``regs`` and five more 60                            ``0x0012`` (``JOB_COUNT``)
====================== ============================= =============================

The 60 cycles belong to a ``JOB_COUNT`` write, which stays in the top and
is not changed here. The bench allows 88 core cycles at 7.35 ns (the 64 of
the core, two of the request synchronizer and four host cycles). The
bench was not changed, since its bound follows the interface's 64 cycles,
which still hold.

Results
-------

The commands, from the worktree at ``4dd178b`` with the documents of
``8fb93e9``:

- ``make lint``
- ``signoff run signoff/htr_top.toml --only lock,design,bench,coverage -j 4
  --out build/signoff-top-bench``, and the same for ``htr_slice`` into
  ``build/signoff-slice-bench``
- ``signoff run signoff/htr_top.toml --only
  lock,design,bench,coverage,mutants -j 4 --out build/signoff-top-mut``
- ``make THREADS=4 synth-top``, ``make THREADS=4 flow-top gate-top`` and the
  top's ``3_place.odb`` target (placement repair and detailed placement)

Lint is clean. Both bench runs pass (top 16 of 16 items, slice 15 of 15,
coverage 3 of 3 at both levels), with 15.93 checks per cycle and a detect
latency of 7 cycles as before. The placement gate passes its six checks.

=============================== ========================== =========================
Figure                          Before                     With the reply stage
=============================== ========================== =========================
Top mutants, all                23 of 30 (``5e0afdc``)     23 of 30
Top mutants, control            15 of 20 (``5e0afdc``)     14 of 20
Top cells, synthesized          11,887 (``bf87b7f``)       12,009
Top cell area, synthesized      272,249 um2 (``bf87b7f``)  278,046 um2
Load on a slice reply pin       0.44 pF (sixth pass,       7 to 72 fF mean per
                                routed)                    slice, 89 fF largest
Top placed setup WNS, TNS       see below                  -0.22 ns, -0.83 ns
=============================== ========================== =========================

The synthesized count is the top's own cells, the four slices taken out.
The reply stage holds 136 flops and four clock gates, and the count grew by
122, so synthesis saved 18 cells elsewhere, which were not traced.
Synthesis gates each slice's data register with an ``sg13g2_slgcp_1`` whose
enable is the slice's ``cfg_done`` net itself.

At placement every reply flop and clock gate of slice s landed in the item
beside slice s (``bank4``, ``event``, ``bank11`` and ``north`` from south
to north)::

    u_slice0: 35 loads on its 34 reply pins, mean 57.2 um, longest 131.6 um from the pin
    u_slice1: 35 loads on its 34 reply pins, mean 400.0 um, longest 500.5 um from the pin
    u_slice2: 35 loads on its 34 reply pins, mean 56.7 um, longest 138.6 um from the pin
    u_slice3: 35 loads on its 34 reply pins, mean 25.4 um, longest 72.4 um from the pin

Slice 1's item is the event group, about 975 um high, and placement pulled
its reply flops towards its north end, nearer the port. Its pins then drive
72 fF on average against 7 to 12 fF for the other slices.

The placed top, after placement repair at the slow corner with placement
parasitics and ideal clocks, reads WNS -0.22 ns and TNS -0.83 ns. The
worst endpoints are ``u_slice0/scan_in[0]`` (-0.22 ns), ``u_slice1/scan_in[0]``
(-0.17 ns) and ``u_event_fmt/sent_count[30]`` (-0.12 ns). None is on the
read path, and the reply stage to ``core_rdata`` has +1.27 ns. The run
table's nearest top placement rows are ``Clean checkout f4d4b9b`` (-0.28 ns,
-0.57 ns) and trial E of ``Top 61%, store by bit`` (-0.06 ns, -0.10 ns), both
on older floorplans and slice views, so no figure of main's own flow and
views is at hand to compare with. The global placement report before
repair (WNS -112.79 ns, TNS -463,611 ns) is set by the unbuffered
``scan_en`` net of 4,269 loads and says nothing of the read path.

The slice's views come from its placed database, which has no clock tree.
In them a slice output arrives 21 ns before the clock edge, so the slack
from a slice pin to its reply register cannot be read at placement. Only
the load on the pin is shown above.

Two placement trials cut a band 30 um high for each slice's own cells out
of the item beside the slice, in the floorplan script:

============================= ========== ========== ====================== ======================
Floorplan                     WNS (ns)   TNS (ns)   Reply flops from pins  Reply pin load
============================= ========== ========== ====================== ======================
items, as committed           -0.22      -0.83      25 to 400 um mean      7 to 72 fF mean,
                                                                           89 fF largest
band at all own pins' mean    -0.24      -0.78      106 to 173 um mean     20 to 32 fF mean,
                                                                           61 fF largest
band at the read data pins    -0.80      -2.15      73 to 78 um mean       15 to 16 fF mean,
                                                                           36 fF largest
============================= ========== ========== ====================== ======================

The first band was centred on the pins of all the slice's own nets, and
for three slices it was clipped to the edge of its item, below the read
data pins. The second, centred on the ``cfg_rdata`` pins, gave every slice
a short reply wire, but the top's worst slack fell to -0.80 ns at
``u_slice0/scan_in[0]`` (-0.22 ns without the bands), and the flow's
placement report, which reads only the first box of a region, showed the
split event item at 174.7%. Both bands were dropped, and the script keeps
its groups as they were. The read data pins of a slice lie within 127 um
of each other (y 1,308 to 1,435 um on slice 1), so a band at those pins,
together with a fix of that report, is worth taking up in the next layout
pass.

What was run and what was not
-----------------------------

Nothing was routed, and no clock tree was built, so the change is not yet
shown on the path that failed. The sixth pass's -2.19 ns and -0.81 ns are
routed figures, and the figures above are placement estimates. The next
layout pass must read the slack from each slice's ``cfg_rdata`` pins to
its reply registers on the routed top, after slice 1's reply flops are held
nearer its pins.

The slice's mutation run was not repeated. Its draw stays in the slice,
whose RTL is unchanged, but its bench runs see the longer slice access.
Control mutant 98 survives in the top's run (see Mutation runs). Sign-off's
``gatesim``, ``rtl``, ``crossings`` and timing checks, and the project's
own checks (the four-state reset simulation among them), were not run on
this change. The change to the register port's pipeline has not been
through a design review.

The bench and coverage runs and the first minutes of the mutation run
overlapped with the slice's placement and the top's synthesis, all of
them held to the same four CPUs. The mutation run's note that the bench
took 51 s against 40 s probably comes from that overlap.
