Mutation runs
=============

``signoff run --only mutants`` draws 30 mutants over all modules and 20 in
control logic, and needs 26 and 14 of them caught by the twelve bench runs.
The draw follows the RTL's text, so bench changes leave it in place. The
slice's draw mutates the slice module, which stands in all four slices of
the bench, while the top's draw names one slice instance for each mutant
inside a slice.

========= ========================================= ============ ================ ========
Level     Bench and RTL                             All, caught  Control, caught  Time
========= ========================================= ============ ================ ========
top       ``ad31b00``                               21 of 30     14 of 20         10 min
top       strengthened bench                        24 of 30     16 of 20         12 min
slice     strengthened bench (``9991cae``)          23 of 30     12 of 20         13 min
slice     boundary sweeps (``3e61ab2``)             25 of 30     14 of 20         14 min
top       boundary sweeps (``3e61ab2``)             24 of 30     16 of 20         22 min
slice     hit-log rule, host bound (``5a872b6``)    25 of 30     14 of 20         19 min
top       hit-log rule, host bound (``5a872b6``)    24 of 30     16 of 20         36 min
slice     slot-phase rule (``02262b7``), RTL of     26 of 30     14 of 20         21 min
          the slot-phase change
top       slot-phase rule (``02262b7``), RTL of     23 of 30     15 of 20         43 min
          the slot-phase change
========= ========================================= ============ ================ ========

Up to ``5a872b6`` the runs use the frozen RTL of ``f5ace7d``. The slot-phase
case in the ``tracking`` run fails on that RTL (see the slot-phase run
record), so the two ``5a872b6`` rows were run from a copy of the commit with
that case left out. Since ``02262b7`` the bench follows the slot-phase rule
for every lane, so the last two rows use the RTL of the slot-phase change
(commit ``0f37bca`` of its branch) with this bench. Lane 2 of the slot-phase
case, the one check that fails there, was left out of that copy. The draw
follows the RTL's text, so it moved with the change's files: 8 of the
slice's 30 mutants of all modules and 5 of its 20 control mutants lie in the
allocator, table arbiter and slice files that the change rewrote.

Each row was run with
``signoff run signoff/htr_slice.toml --only lock,design,bench,coverage,mutants -j 2``
and the same for the top, from the copy, into ``build/signoff-slice-mut``
and ``build/signoff-top-mut`` (``-r2`` for the last two rows). The copies
hold no ``../shared/lock``, so ``lock`` was not applicable there.
``signoff run ... --only lock,design,bench`` on this branch itself fails
only the ``tracking`` run, on the slot-phase case, at both levels.

Bench changes in this round
---------------------------

- The detect latency is measured and only held to its limit of 12 and to
  being constant, so the port-register change (7 cycles) needs no edit.
- Every host access without a reset must end within the register port's 64
  core cycles, the two-cycle request synchronizer and four host cycles of
  crossing and sampling. Accesses take 33 to 60 core cycles against 88.
- A hit that meets a full log is judged by the stated rule (judging cycle,
  and the freeing of locked hits six cycles before the done event shows).
  Hits judged before the search could end are dropped at once, so no
  window of the bench's own remains.
- Every lane's tuning is checked by the slot-phase rule, and the
  slot-phase case checks four piconets at late and drifting phases.

None of these caught a survivor of the frozen RTL's draw (the ``5a872b6``
rows). On the slot-phase change's RTL the slice meets both bars, and the
top misses the all-modules bar by three. Since ``70be4cd`` the ``tracking``
run also tracks on every lane of slice 1, which catches the top's mutant 28
of that draw (below) when it is run alone against every run. The top's
whole mutation run was not repeated on that commit.

The bench took 20.95 s (slice) and 20.76 s (top) of simulation for all
twelve runs in the last two rows (``rtl_simulation_s``), against 40 s.

Boundary sweeps
---------------

Every logged hit has a small CLKN and its lane's listen channel, so nearly
every offset of a sweep counted no hit, and the survivors of a job hid the
other counts. Since ``3e61ab2`` the ``hitlog`` run ends with two sweeps at
threshold 0, which report the match count of every offset. Before each job the bench
gives the searched piconet an address (and, for the adapted piconet, a map
of 55 channels) under which one offset of the sweep hops onto the listen
channel for every logged hit, so that this offset counts 30 to 60 hits.

- Slice 1 sweeps 128 offsets across a carry into CLK bit 19, far from the
  2^28 wrap.
- Slice 0 sweeps 512 offsets of its adapted piconet up to the 2^28 wrap,
  with the counting offset in the last pass and a remapped channel there.
- Slice 0's tracking is started while its sweep runs, so that the
  allocator reads every piconet of the slice between the job's first and
  last pass.

Run alone against the slice's draw, these caught the kernel's upper clock
section (0, ``htr_hop_kernel.sv:153``) and wrap select (26, line 157), the
context unit's end of sequence (97, ``htr_hop_context.sv:115``) and the
matcher's context capture (94, ``htr_matcher.sv:543``). The slice's control
draw now meets its bar. The ``hitlog`` run takes 3.9 s instead of 2.1 s on
the RTL, and every run passes with no mutant on.

Slice survivors
---------------

These are the survivors of the draw on the slot-phase change's RTL. None of
them can be shown at the pins by a test of the specified behaviour, as far
as was found.

- 8 (``htr_gfsk_lane.sv:147``, lane 3 ``rec_chan`` bit 2) inverts the bit
  at the load and at every later edge of the lane clock. The lane gate
  opens one cycle ahead of each stage and closes after stage 8, so the
  register sees five edges after the load when the pipeline runs through
  and one when the lane loses its assignment at stage 5. Either way the
  bit is inverted an even number of times by the time the detect record
  is held, and samples come at least 16 cycles apart, so no other sample
  adds edges.
- 10 (``htr_slice_bist.sv:108``) and 95 (line 86) change the collar's
  guard cycles. The controller starts its operations 10 cycles after
  ``bist_mode`` and keeps ``STATUS.bist_busy`` for 10 cycles after it,
  while the collar needs 5 and 3, so no operation or slice access reaches
  a guard cycle.
- 12 (``htr_sram_hit.sv:33``, ``A_BIST_MEN`` always on) repeats the
  collar's last operation during the guard cycles after ``A_BIST_EN``
  rises. March C- then writes every word again, so nothing is left of it.
- 13 (``htr_sram_hyp.sv:32``, ``A_REN`` on writes) makes the macro show the
  written word after a write. The wrapper registers the output every cycle,
  and each reader (host read, refine load, survivor read) takes it exactly
  three cycles after its grant, when the register still holds its own read.
- 91 (``htr_hop_context.sv:128``) never writes the wrap correction for
  modulus N with Y1 set. Under adapted hopping Y1 is taken as 0, and only
  adapted hopping uses modulus N, so that correction is never selected.
  The mutant is equivalent, but the proof did not finish.
- 100 (``htr_gfsk_lane.sv:147``, lane 3 ``sample_listen``) takes the
  listening role of a sample up to its detect rather than at stage 4. It
  differs only for a sample that completes within a few cycles of the
  window start at which the lane changes role. The specification does not
  say which role applies to such a sample, so no requirement was written
  for it.
- 103 (``htr_matcher.sv:1056``) and 105 (``htr_slice.sv:571``) keep the
  matcher's clock or the slice's clock running longer, which changes power
  only.
- 108 (``htr_slice_ctrl.sv:168``) pulses ``cfg_done`` and ``cfg_err`` during
  BIST without a request. The register port answers slice accesses itself
  during BIST and reads ``cfg_done`` only while it waits for a slice.

On the frozen RTL the draw held one more survivor of all modules, 29
(``htr_lane_alloc.sv:459``), which queued lane 3 of the next window for a
new prediction at every scan start. The scan writes that lane's channels
afterwards, so only the lock on commits lasted a few cycles longer, which
the specification allows. The slot-phase change rewrote that code.

Top survivors
-------------

These are the survivors of the draw on the slot-phase change's RTL, from the
run of ``02262b7``. Each was also run alone against all twelve runs of
``70be4cd``, and only 28 was caught there, so that draw stands at 24 of 30
by those trials. The rest cannot be shown at the pins by a test of the
specified behaviour, as far as was found.

- 5 and 93 (``htr_search_sched.sv:68``) drop ``srch_busy`` from the dispatch
  rule. The scheduler still holds a slice's job as running until its done
  record leaves the merge, and the slice lowers ``srch_busy`` when it makes
  that record, so the dropped term never decides a dispatch.
- 13 (``u_slice2``, ``htr_slice_bist.sv:113``) sticks the BIST background
  at 0. The same bit is written and expected, so fault-free SRAM models
  pass and the tables are still cleared.
- 17 (``htr_top.sv:316``, slice 3) leaves out the slice clock's three
  cycles of linger after ``track_en`` falls. The slice clock then gives two
  edges after the fall. If the time bus ticked in the last cycle before
  the fall, the allocator raises ``tune_load`` at the second edge and the
  clock stops with it held. The west register masks it while ``track_en``
  is 0, but shows it for one cycle when ``track_en`` is set again, before
  the slice clock clears it. The lanes must also be idle (no sample in the
  eight cycles before), or ``det_busy`` keeps the clock. A test needs a
  ``CTRL`` write that lands in exactly that cycle, and the register port's
  latency is only bounded (64 cycles), not stated, so the bench cannot aim
  it. Random phases hit it once in about 4,800 tries.
- 22 (``u_slice1``, ``A_REN`` on hit log writes) is the top's copy of slice
  survivor 13.
- 26 (``htr_clock_gate.sv:10``) keeps a gate open in function, which
  changes power only.
- 29 (``u_slice2``, ``htr_lane_alloc.sv:391``) mutates a compare that only
  feeds ``resume_done``. The one write it loses is the clear when a
  re-prediction preempts the scan in ``ALLOC_PASS``, a state that lasts one
  cycle per prediction pass, after an earlier re-prediction that started
  from a finished scan. The bench cannot aim a ``MAP_COMMIT`` at one cycle
  of the allocator's scan.
- 28 (``u_slice1``, ``htr_lane_alloc.sv:574``, ``next_track[3]`` stuck at 0)
  loses the early load of each window's first slot on lane 3. No run
  tracked an even-slot piconet on lane 3 of slice 1 until ``70be4cd``,
  whose ``tracking`` run catches it.

In the control draw, which meets its bar at 15 of 20:

- 92 (``u_slice3``, ``htr_matcher.sv:284``) lets the pass read the hit log
  in the cycle that a host read takes. It needs a slice 3 pass whose counts
  are reported while the host reads that log. The address targeting of the
  boundary sweeps on slice 3 would catch it, at the cost of a window of
  listening there.
- 95 (``u_slice0``, ``htr_lane_alloc.sv:302``) keeps the allocator scanning
  and predicting while tracking is off. Lanes and tuning still stop, and on
  restart the lanes may start a window earlier, which the interface allows
  (at the second window boundary at the latest).
- 102 (``u_slice3``, ``htr_lane_alloc.sv:359``) takes a preemption one
  cycle later, in ``ALLOC_PASS``, after writing the same next-window
  assignment that the resumed scan writes again.
- 112 (``htr_result_merge.sv:49``) loads a slice FIFO's head-is-detect
  flag from the slice's record bus in every cycle without a grant, not only
  when the FIFO is empty. The flag only matters while the event buffer
  holds back search words, and with one record in the FIFO the bus may
  still show that record. This survivor is new in the draw and was not
  analysed further in this round.

Notes
-----

The context unit computes four constants that the kernels never select:
``rem_32``, ``rem_48`` and the wrap corrections with Y1 set (indices 1, 3,
5 and 7 of the modulus-N corrections), for the reason given under
survivor 91. This costs four 7-bit registers and four steps of the 31-step
sequence. The design is unchanged here.

A probe while writing the event-stall checks found one mismatch: with slice
0 listening through a full event stall, ``SL_HIT_DROPS`` was recorded as 358
against the bench's 348. It is the race at a search end, which the bench of
that time did not model. Under a full stall the done event waits in the event
path for up to the stall's length (1,780 cycles for slice 1 in a run of
``evt_stall`` at seed 7), while the slice freed the locked hits when it made
the done record, so hits in between were written by the design and dropped
by that bench. The race can only make the design's count the lower one, so
the two figures were recorded the wrong way round. The other causes are
ruled out. The buffer cannot fill while the log is full, because a drop
takes no port cycle and the matcher takes a hit every two cycles, and a
monitor of the buffer's drop condition counted no buffer drop in any of the
12 bench tests, nor in the 11 random starts of ``evt_stall`` (seeds 1 to 16)
that ran to the end on commit ``f5ace7d``. The other five stopped just after
reset on the matcher's assertion that the open clock gates in reset mend.
In the same test at seed 3 the design drops 348 hits, all at the log, and the
present bench, which settles hits that meet a search end from ``SL_STATUS``,
agrees. The rule is now stated at the pins in Ongara-HTR interface, section
Lanes and detects.
