Fourteenth pass
===============

Table phase and map re-predictions after a step
-----------------------------------------------

Two defects of the lane allocator were found at the block's pins on
``9f4523b``. Both are mended in the RTL, each with a bench case that fails
on ``9f4523b`` and passes after the mend. Neither level was laid out again.

**First window after a length change.** A ``TB_SAMPLES`` written just
before ``CTRL.track_en`` reaches the slice's T (``samples_last``) only at
the slice's second tick, but the first scan starts at once and reduced the
table's phase plus 272 by the old T when it read the context. A lane kept
that mark while it kept its piconet, so with phase 239 at T 354 every slot
was loaded at sample 266 instead of 215, after its access code, and the
piconet was never followed. The allocator now keeps phase plus 272 for each
lane's next context and reduces it in every cycle by the T of the next cycle
(``samples_next``, the slice's ``now.sample`` in the cycle before a tick), so
the mark follows the T of each half slot. A lane on the table's phase
follows that conversion until a detect sets its phase or a scan started on
the settled T reads its next context, and the scan after the first one
waits for the second tick after ``CTRL.track_en``. That also covers
``CTRL.track_en`` set in the last half slot before a window with the new
length in force from the window's start, where T changes inside the lane's
first window.

**Map re-prediction after an offset step.** A re-prediction for a
``MAP_COMMIT`` took the context's first-slot clock, stored before the step,
and placed the slots by the lane's parity after it. After an increment from
even or a decrement from odd the lane's channel index is shifted by one, so
every slot was judged against the instant one slot off, and the slot next to
the instant got the wrong map. The same held for the next window after a
step that its context had not seen. The re-prediction now takes the parity
and index shift that the lane has (running window) or takes at the window
start (next window), and shifts the instant mask and the slots-ahead test by
one place when the index is shifted.

======================================================= ============================================= ==========================
Case (run)                                              ``9f4523b``                                   After the mend
======================================================= ============================================= ==========================
``TB_SAMPLES`` 354 just before ``CTRL.track_en``,       32 and 30 faults in 16 slots (lanes 0 and 1)  0 faults
phases 239 and 50 (``pins_track``)
T 303 from the first window's start, ``CTRL.track_en``  30 and 30 faults in 15 slots                  0 faults
in the half slot before (``pins_track``)
Decrement from odd, commit for the running window       slot 68 with the old map's channel            0 faults
(``pins_map_step``)
Increment from even, commit for the running window      slot 69 with the new map's channel            0 faults
Decrement from odd, commit for the next window          slot 82 with the old map's channel            0 faults
Increment from even, commit for the next window         slot 83 with the new map's channel            0 faults
======================================================= ============================================= ==========================

Lines from the bench on ``9f4523b`` (``+verilator+error+limit`` raised):

- ``lane 0 slot CLK 14f3138 of half slot 225: no tune_load within 16 cycles
  after sample 215 of half slot 224 (phase 239, T 354); tune_load seen at
  CLKN 224 sample 266``
- ``lane 1 slot CLK b94975c of half slot 274: no tune_load within 16 cycles
  after sample 26 of half slot 273 (phase 50, T 303); tune_load seen at CLKN
  274 sample 26``
- ``decrement from odd, then MAP_COMMIT for the running window: lane 0 slot
  of half slot 68 (CLK 7e506b8) loaded at CLKN 67 sample 13 cycle 2 (channel
  60), expected channel 74 of the new map (instant 68)``
- ``increment from even, then MAP_COMMIT for the next window: lane 12 slot of
  half slot 83 (CLK e0f2750) loaded at CLKN 82 sample 293 cycle 2 (channel
  7), expected channel 78 of the old map (instant 84)``

The twelve bench runs pass with and without ``--assert`` at ``HOP_KERNELS``
4, and at 12 in a scratch copy (Verilator, the project's own runs). The new
cases add about 6 s to ``idle,pins_track`` and 10 s to
``bist_mid_search,pins_map_step``. Sign-off's ``design`` and ``bench``
checks pass at both levels, the runs taking 66 s (slice) and 76 s (top) in
all.

The allocator alone, synthesized with Yosys and ABC at the slow corner,
grows from 174,069 to 181,330 um² (about 55 flops and four 12-bit
subtractors), about 0.8% of the slice. After OpenROAD's buffering and
sizing with no wire load its worst path has +0.56 ns against +0.24 ns
before, so the new logic is not the allocator's longest path there. No
placement or routing was run, so routed timing and the slice's global route
at the larger area are unchecked.

**Map prediction before a step.** A slot predicted against a queued
instant was not judged again when a later offset step moved it across the
instant, so it kept the map of its old half slot. A ``MAP_COMMIT``
re-prediction only writes the slots at or after the instant with the queued
map, so it cannot restore the table's map to a slot that a step moves before
the instant. A lane that steps while its piconet has a queued update is now
marked for a full re-prediction of its running window and, when it keeps
the piconet, of its next window. The allocator reads the piconet's context
again for the table's map (the lock has held commits since the mark),
predicts the remaining slots with it from the stored first-slot clock, then
with each queued update, at the parity and index shift after the step. A
step while the scan reads the lane's piconet makes the scan read it again.
``pins_map_step`` now runs a second round with each ``MAP_COMMIT``
acknowledged in the half slot before its step.

================================================== =================================== ==============
Case (``bist_mid_search,pins_map_step``)           ``29628c2``                         After the mend
================================================== =================================== ==============
Decrement from odd, commit before, running window  slot 116 with the old map's channel 0 faults
Increment from even, commit before, running window slot 117 with the new map's channel 0 faults
Decrement from odd, commit before, next window     slot 130 with the old map's channel 0 faults
Increment from even, commit before, next window    slot 131 with the new map's channel 0 faults
================================================== =================================== ==============

Lines from the bench on ``29628c2`` (``+verilator+error+limit`` raised):

- ``decrement from odd, MAP_COMMIT before the step, for the running window:
  lane 0 slot of half slot 116 (CLK 989ca08) loaded at CLKN 115 sample 12
  cycle 2 (channel 46), expected channel 64 of the new map (instant 116)``
- ``increment from even, MAP_COMMIT before the step, for the next window:
  lane 12 slot of half slot 131 (CLK b18ed6a) loaded at CLKN 130 sample 293
  cycle 2 (channel 47), expected channel 53 of the old map (instant 132)``

In the bench a full re-prediction ended 75 to 315 cycles after the step for
the running window and about 310 cycles later for the next window, with one
queued update and no search. The twelve runs pass with and without
``--assert`` at ``HOP_KERNELS`` 4, and at 12 in a scratch copy. The second
round makes ``bist_mid_search,pins_map_step`` about 230,000 cycles longer
(about 12 to 17 s before, 23 s after, on a loaded machine). Sign-off's
``design`` and ``bench`` checks pass at both levels (runs 87 s for the slice
and 108 s for the top in all, on the same machine).

The allocator alone, synthesized with Yosys and ABC at the slow corner and
sized by OpenROAD with no wire load, grows from 196,803 to 199,700 um²
(nine flops and a state that reads the context). Its new registers have at
least +0.83 ns of slack (``ctx_pico``, whose select now has a second source)
and the mark bits over +3.1 ns. The worst path of the
two runs is in older logic (``context_addr`` before, ``tune_chan`` after,
-0.26 and +0.23 ns), which repair sized differently. No placement or
routing was run.

The mend has a limit. A step re-predicts up to two windows, each a context
read and up to nine passes, about 3,300 cycles while a search runs. At the
shortest legal lengths (T 300, ``TB_CYCLES`` 16) the next load can come
4,864 cycles after the step, so two such steps in one slice, or one late in
a window, are not covered while a search runs. The specification and the
interface state this limit, and the latter adds 6,600 cycles to a commit's
lead for each such step. No bench case runs a step with a queued map during
a search.

Table arbiter and the core reset
--------------------------------

The piconet table's arbiter keeps its sequencer (``owner``, ``step``,
``ram_req``) out of the asynchronous core reset, so that a sequence that has
started runs to its end and the table keeps whole entries. Before ``aa40784``
it granted straight from the requests, which ``rst_n`` clears
asynchronously (``commit_req`` and ``table_req`` in slice control,
``ctx_req`` in the allocator and the matcher, ``phase_req`` in the
allocator), and loaded ``pico``, ``offset_step``, ``ram_we``, ``ram_addr``
and ``ram_wdata`` from the same requests in other registers. The slice's
``rst_n`` falls asynchronously, since the top's synchronizers clear their
stages from the pin. A fall inside the setup window of a grant edge could
therefore reach some of these registers and not others: the sequencer could
take a commit while the field registers kept their old values or took a
lower request's, or the reverse. The sequence then ran to its end on the
wrong entry with mixed fields. The same kind of race reached a running
commit: the commit select (``commit_index``), which has no reset, loads
when ``due && !commit_req``, and both terms were cleared by ``rst_n``, so
the select could flip under a commit and its second map word come from the
other queue entry. A push of the map queue in the reset's edge could also
overwrite the entry under commit, because ``staged_valid`` was cleared
asynchronously.

``aa40784`` makes the grant read only registers that the asynchronous reset
does not reach:

- Each request passes one register of its own (``commit_waiting`` and so
  on), which takes the request, masked by ``func_hold`` and by its own
  sequence. The grant, the sequencer and every field register load from
  these registers alone.
- The fields that a requester may change while it waits are copied at the
  same edge: the allocator's and the matcher's piconet, and the phase
  write's piconet, phase, step and direction. The commit's piconet, map and
  count come from its queue entry, and the host's address, data and write
  bit from slice control's held access, which do not change while their
  request is up and have no asynchronous reset.
- ``reset_seen``, the slice's ``reset_age[0]`` (``rst_n`` sampled on the
  slice clock), stops every grant once it is set.
- The commit request, the map queue's valid bits and the half-slot length
  (``samples_last``, from which the allocator builds the phase value) leave
  the asynchronous reset and clear with the sequencer at the sixth edge in
  reset (``reset_held``).

The registers now fall into three groups. Those that ``rst_n`` clears
asynchronously (the requests of the allocator, the matcher and the host, the
done pulses) are never read by more than one register of the grant: each
request feeds only its own waiting register, which takes either its old
value or 0. The waiting registers, the field copies, ``reset_age`` and the
fields held by the requesters have no reset, or a synchronous clear from
``reset_held``, so they change only at clock edges, and at the grant edge
they are settled. The sequencer and the field registers load from these
alone. At a reset that falls near edge n, the waiting registers and
``reset_age[0]`` take whatever they take at n, and at edge n+1 every
register of the grant reads the same settled values: either a request with
its own fields, or nothing. The fields that edge n copied were loaded at
edge n-1 at the latest, since a requester's own registers change after edge
n, and ``samples_last`` now changes only at edges. The commit select holds
while ``commit_req`` is 1, and ``commit_req`` no longer falls with
``rst_n``, so a running commit reads one entry throughout. Metastability of
a waiting register or of ``reset_age[0]`` is left a whole 7.35 ns period to
resolve, which is the same exposure as the grant registers had before.

A grant made at edge n+1 starts at most one edge into the reset, when
``reset_age[0]`` took the old level at edge n. Its sequence then ends within
5 edges, by the sixth edge of the reset, where ``reset_held`` clears the
sequencer after the last write has been taken. When ``reset_age[0]`` took
the reset at edge n, the count of 5 starts there, and no grant is made at
n+1, so no sequence can be cut. The cost is one cycle from a new request to
its grant: a host access waits at most 22 cycles (was 21) and a phase write
lags its detect by at most 26 (was 25). Requests that wait behind a running
sequence are granted in the cycle after it, as before.

A zero-delay simulation cannot show the race, because every register of an
edge sees the same values there. Six assertions in the arbiter hold the
design to the new rule instead. In the first cycle of each sequence, the
piconet, address, data and step bits must equal those that the granted
requester offered at the edge before the grant, with its request up at that
edge, also when ``rst_n`` falls between the two edges. After
``reset_seen`` is set, the sequencer must stay idle. They were seen to fail
on deliberately broken copies, which are not committed:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Copy
     - Runs that fail, with ``--assert``
     - Assertion
   * - Mended RTL (``aa40784``)
     - none of 12
     -
   * - Field registers select by the raw requests, the grant by the waiting
       registers
     - ``map_change``
     - phase write's fields (slice 3)
   * - Grant not stopped by ``reset_seen``
     - ``reset_host,pins_table``
     - no grant after the reset is seen (slice 0, a commit held across a
       reset)
   * - Phase value taken from the allocator at the grant, not the copy
     - none of 12
     - not caught

The third copy is not caught because no bench run changes a lane's phase in
the cycle between a phase request being taken and its grant. In the reset
runs, a commit was granted in the first edge of a reset once, and a waiting
commit was held off by ``reset_seen`` 14 times (counted with a display in a
scratch copy, over ``reset_core``, ``reset_host,pins_table`` and
``reset_both``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Before (``9f4523b``)
     - After
   * - Bench runs, assertions on
     - 12 of 12
     - 12 of 12
   * - ``make lint``
     - clean
     - clean
   * - ``signoff run ... --only design,bench``, slice
     -
     - ``design`` 14 of 14, ``bench`` 15 of 15 (PARTIAL)
   * - ``signoff run ... --only design,bench``, top
     -
     - ``design`` 14 of 14, ``bench`` 16 of 16 (PARTIAL)
   * - Search throughput, detect latency (sign-off ``bench``)
     -
     - 15.94 checks per cycle, 7 cycles

Sign-off's ``crossings`` check does not change. At the top, the raw
``rst_n`` still reaches only its synchronizer (scheme ``reset``), and the
slice's ``rst_n`` is a timed input of the slice (input delay 30% of the
period), so ``reset_age`` and the new synchronous clears are paths inside
the ``clk`` domain. Reset-domain crossings, which this race is, are not
judged by the check. ``slack`` loses the recovery and removal checks of the
14 registers that left the asynchronous reset and gains their
``reset_held`` clears as setup paths. The grant now starts from local
registers instead of the requesters' registers across the slice, so its
paths are shorter than before.

Not run: synthesis, layout and timing of the changed slice, the four-state
reset simulation (the new registers without reset stay unknown until their
first load, and ``commit_req``, the queue's valid bits and ``samples_last``
until the sixth edge in reset, all before release), gate-level simulation
and mutants. Sign-off's ``bench`` builds the bench without assertions, so
the six assertions ran only in the twelve runs built with ``--assert``.

Bench and the mutant check
--------------------------

On ``750c1da`` the top's ``mutants`` check failed only on its all-modules
draw, with 25 of 30 caught against a bar of 26. Two of its five survivors
lie in the allocator's re-prediction after an offset step. Mutant 29 sticks
place 7 of the instant mask at 1 when the channel index is shifted down
(``slot_down``, after a decrement from odd), so slot 6 takes the queued map
even when the instant lies after its half slot. Mutant 30 compares the
state with ``ALLOC_CONTEXT`` where the resume flag is cleared for a
re-prediction that preempts ``ALLOC_PASS``, so such a preemption keeps the
flag that an earlier re-prediction from a finished scan left set, and the
scan is given up after the re-prediction.

``pins_map_step`` now ends with a third round (``map_step_late``), with two
decrements from odd:

- Slice 1 queues a map for the first half slot of the next window and steps
  at half slot 2 of the running window. Every slot of the running window,
  the one at half slot 14 included, must keep the old map. This catches
  mutant 29.
- Slice 2 tracks piconets 0 and 1 and holds two maps for piconet 0 far
  ahead. The second ``MAP_COMMIT`` comes after the scan in the window before,
  so the allocator predicts piconet 0 again from a finished scan. The step's
  access code is detected at sample 7 of the next window's first half slot,
  while the scan for the window after it handles piconet 0's queued maps.
  Lane 9 must still follow piconet 1 in that window. This catches mutant
  30.

The step of slice 2 was placed with a scratch trace (a ``$display`` in a
copy of the allocator, not committed). Its re-prediction request arrives in
the fourth of the eleven cycles in which the scan would take it in
``ALLOC_PASS``, so a change that moves the scan more than three cycles later
or seven earlier can let mutant 30 survive again. The case still checks
what the interface states. The first failing lines, from the round run alone against
the draw's mutated netlist with random register starts:

- ``29: decrement from odd before an instant at the next window: lane 4
  slot of half slot 174 (CLK 8d9a108) loaded at CLKN 173 sample 12 cycle 2
  (channel 14), expected channel 44 of the old map (instant 176)``
- ``30: piconet scanned after a step in the scan: lane 9 gave 7 tune_load
  pulses in half slots 160 to 190, expected 15``

================================== ================= =================
Figure                             ``750c1da``       ``5fb9990``
================================== ================= =================
Top, all modules                   25 of 30 (83.3%)  27 of 30 (90.0%)
Top, control                       18 of 20          18 of 20
``bist_mid_search,pins_map_step``  741,446 cycles    971,552 cycles
Cycles of the twelve runs          5,520,947         5,751,053
Line and branch coverage, top      not run           99.05% and 98.47%
================================== ================= =================

Both columns come from ``signoff run signoff/htr_top.toml`` with ``-j 4``
into a build folder outside the checkout, with ``--only
design,bench,mutants`` on ``750c1da`` and ``--only
lock,design,bench,coverage,mutants`` on ``5fb9990``, which gave ``mutants``
PASS (2 of 2 items) and ``SIGNOFF PARTIAL``. The round adds 230,106 cycles,
about 4 s at the 54,000 cycles a second of the first run. Sign-off's figure for the twelve runs rose from 72 s to 93 s, but the second
run shared the machine with a detailed-route job (load average near 11), and
the runs that did not change took longer too. The twelve runs pass with and
without ``--assert`` at ``HOP_KERNELS`` 4, and ``make lint`` is clean. The
slice's ``signoff run signoff/htr_slice.toml --only
design,bench,coverage,mutants -j 4`` on ``5fb9990`` passes every check it
ran (``SIGNOFF PARTIAL``), with 27 of 30 and 16 of 20 mutants caught and
97.75% of lines and 97.10% of branches covered.

Three survivors are left. Each changes nothing at the pins that was found,
as the mutation run record says for the same mutants of earlier draws.
Mutant 18 reloads a slice's linger count in every cycle of tracking, so the
slice clock stops one edge sooner after ``track_en`` falls. Work cut short
there finishes at the next half-slot opening or when a host access opens
the gate, before any read can see it. Mutant 25 keeps slice 1's allocator
clock running, which only changes power. With ``track_en`` low the
allocator's registers hold or are loaded again before they are next read,
and the scan that ``CTRL.track_en`` starts one cycle sooner is made again
at the slice's second tick. Mutant 27 drops the
state term from slice 0's allocator busy flag, which only opens the
allocator's clock gate. While ``track_en`` is 1 the gate is open anyway, and
in the one cycle after it falls in which the state alone is set, the state
returns to ``ALLOC_IDLE`` at an edge that the gate still passes.

Not run: ``gatesim``, ``HOP_KERNELS`` 12 and the layout flow.

Layout of the repaired RTL
--------------------------

The slice was laid out again on the RTL of ``750c1da`` (the bench changes
after it leave the RTL as it is), in the working checkout on 8 threads
(``make route-slice THREADS=8``, then ``make final-slice THREADS=8
ECO_THREADS=8``). The slice was placed with the flow of ``d110090``;
``b1d4ff4`` changes the wire model only for sessions of one corner, and a
later commit only a comment in the global-route settings, so the build's
placement stamp was brought up to date by hand instead of placing again.
Four changes to the flow came first.

**Floorplan check.** ``make ci`` on a clean clone of ``750c1da`` failed
``check-floorplan-slice``: after global placement the cells outside the
lane region stood at 59.3% against a band of 56 +/- 3, with the lane region
at 57.4%. The boundary was drawn for equal utilization after placement
repair, counting the kernel side's synthesized cells 3% larger, but by
global placement that side already held about 5% more than synthesized
and the lanes about 1% less. Counting the kernel side 6% larger
(``REGION_EAST_GROWTH``) moves the boundary from x = 1,023.84 to
1,010.40 um, and the check then passes with 58.4% and 58.6% (58.5% in
all).

**Global route.** Every net between the lanes and the kernels crosses the
boundary on the horizontal layers. On the repaired RTL the global router
left 204 overflows after 30 rounds (Metal5 138, Metal3 50), 61 of the 93
congested gcells in the column just west of the boundary (a scratch run on
the clock-tree database of ``29628c2``, with the tree's spacing rules taken
off). The same database with the Metal3 reserve at 0.1 and Metal4 and
Metal5 at 0.05 (was 0.2 and 0.1) routed with no overflow after extra
rounds; with Metal3 at 0.15 it was still in its extra rounds after nine and
was stopped. The new boundary and reserves gave no overflow on the slice
itself, after 14 extra rounds.

**Spacing rules of the tree.** The clock-tree builder gives its 658 nets
double-spacing rules. With overflow left, the new global router takes the
rule off one net each 30 extra rounds (GRT-0273), and one run went on for
over an hour. The post-tree hook now takes the rules off; sign-off does not
judge crosstalk.

**Wire model before routing.** On the thirteenth pass the slice read
-0.87 ns at global route and -2.40 ns on the repair stage's extraction,
whose slow corner has 12% more capacitance than the platform's nominal
figures and whose vias have the technology LEF's resistance (20 ohms below
TopMetal1, against the platform's 2). ``flow/common/wire_rc.tcl`` gives
every estimate before routing those figures, corner by corner, and repair
before routing now aims at 60% of the slew limit and 80% of the load
limits (``SLEW_MARGIN`` 60, ``CAP_MARGIN`` 20).

================================ ============= ============= =============
Figure                           Thirteenth    Fourteenth    Source
================================ ============= ============= =============
Regions after global placement   57.1 / 58.5%  58.4 / 58.6%  floorplan check
Setup after the tree (estimate)  n/a           -0.046 ns     4_1_cts.log
Overflow after 30 rounds         0             0             5_1_grt.log
Setup at global route            -0.87 ns      -0.09 ns      5_global_route.rpt
TNS at global route              -6.12 ns      -0.66 ns      5_global_route.rpt
Detailed route, violations       0             0             5_2_route.log
Setup on the repair extraction   -2.40 ns      -1.186 ns     6_eco_1.log
Slew and load pins there         n/a           0 and 1       6_eco_1.log
================================ ============= ============= =============

Detailed routing was slow. Its first run took 73 minutes to reach no
violation, 28 rounds in all and the last 20 on one short, and the three
antenna repairs after it took another hour, leaving 3 antenna violations
for the repair stage's own antenna rounds. The violations of the later
rounds lay at x = 950 to 1,000 um and y = 250 to 350 um, just west of the
boundary, where the allocator's cells have about 200 pins in each 25 um
square against 100 to 150 elsewhere in the lane region. The lower reserves
on Metal3 to Metal5 let the global router pass that spot, and the detailed
router then had to find the room there.

The repair stage now judges each round's changed nets on their global
routes before it routes them in detail (``ECO_GLOBAL_CHECKS``, two checks on
the slice, none on the top). A check reads the extraction for the nets that
the round left alone and the global routes for the rest, and repairs again
if timing, slew or load fails. In round 1 the first check read +0.052 ns
setup and -0.027 ns hold on 2 endpoints, and hold repair mended them on
each check's estimate.

The slice's own bench list ran ``bist_mid_search`` without
``pins_map_step``, so the slice's ``mutants`` check never ran the map-step
cases, and its survivor 25 (``refresh_full`` stuck at 0 in the allocator)
lived only for that reason. With ``pins_map_step`` added to that run, as
in the top's list, ``signoff run signoff/htr_slice.toml --only
lock,design,bench,coverage,mutants -j 4`` caught 28 of 30 and 16 of 20
(was 27 and 16), with the twelve runs taking 85 s in all (``SIGNOFF
PARTIAL``, every check that ran passing, ``lock`` included).

The repair stage's first round met setup on its estimate (+0.051 ns) and at
both global-route checks (+0.052 ns), routed its changes in 54 minutes to no
violation, and read -0.771 ns setup (TNS -26.75 ns on 105 endpoints), 9 slew
and 1 load pins on its own extraction after routing. So the loss between
the estimate and the routed wire that the thirteenth pass saw (2.2 ns) is
smaller but not gone. The second round, in a session of its own on the
first round's database, read the same figures, repaired the slew and load
pins, and stopped in its setup repair at -0.721 ns on ``GRT-0703`` (no
segment in the routing connects to the pin position), raised by the
incremental global route that the resizer keeps up to date. The make target
then removed its GDS, so no final slice was written and no sign-off run was
made. The first round's database (``6_final.odb``, -0.771 ns) is the last
state of this layout. The thirteenth pass met the same kind of fault in a
later round's session (``RSZ-0074``), which the placement estimate at the
start of such a session was meant to avoid. The incremental routes saved
with the first round's database were not examined. A scratch copy of the
repair stage that calls ``global_route`` on every net at the start of such
a session, run once on the first round's database, stopped on the same
``GRT-0703`` after the same 37 repair moves. That call printed no global
router message, so whether it routed anything was not established, and the
change was not kept.

**Where the allocator sits.** The allocator is fenced in the lane region
with the lanes, so every net between it and the kernels, the matcher and
the map queue crosses the boundary. Two scratch placements of the same
netlist (``b5d0cf2``, 4 threads, each through global route with the
earlier reserves of 0.2 on Metal3 and 0.1 above) measured that choice:

================================ ================= =================
Figure                           Allocator fenced  Allocator free
================================ ================= =================
Lane region ends at              x = 1,010.4 um    x = 529.9 um
Regions at global placement      58.4% / 58.6%     59.6% / 58.0%
Global-route wire                5,428,036 um      4,084,257 um
Global-route vias                417,407           381,938
Overflow after the extra rounds  81 after 30       0 after 3
Setup at global route            stopped           -0.15 ns (TNS -0.21)
================================ ================= =================

With the allocator free, the wire falls by a quarter and the horizontal
layers are no longer the limit. The plan places the lanes and the
allocator together at the west end, so this is a change of the plan. It
was reviewed from the requirements, the plan and the change alone (the
design review, findings on the allocator's placement), and it is not
built yet. Before it is, the allocator's tuning-word and load registers
must stay beside the west pins, and the growth that draws the boundary
must bring the lane region back inside its band (59.6% against at most
59.0%).

.. figure:: htr_slice_routed_fourteenth.png

   The routed slice of ``b1d4ff4`` (``5_route.odb``, before the repair
   stage). The allocator (yellow) fills the east half of the lane region
   against the boundary at x = 1,010.4 um, where the detailed router spent
   its time.

.. figure:: htr_slice_allocator_free.png

   The scratch placement with the allocator outside the lane region, after
   global placement. The region ends at x = 529.9 um, and the allocator
   lies between the lanes and the kernels.
