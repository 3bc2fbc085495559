Mutation runs
=============

``signoff run --only mutants`` draws 30 mutants over all modules and 20 in
control logic, and needs 26 and 14 of them caught by the twelve bench runs.
The draw follows the RTL's text, so bench changes leave it in place. The
slice's draw mutates the slice module, which stands in all four slices of
the bench, while the top's draw names one slice instance for each mutant
inside a slice.

========= ================================= ============ ================ ========
Level     Bench                             All, caught  Control, caught  Time
========= ================================= ============ ================ ========
top       ``ad31b00``                       21 of 30     14 of 20         10 min
top       strengthened bench                24 of 30     16 of 20         12 min
slice     strengthened bench (``9991cae``)  23 of 30     12 of 20         13 min
slice     boundary sweeps (``3e61ab2``)     25 of 30     14 of 20         14 min
top       boundary sweeps (``3e61ab2``)     24 of 30     16 of 20         22 min
========= ================================= ============ ================ ========

The last two rows were run with
``signoff run signoff/htr_slice.toml --only lock,design,bench,coverage,mutants``
into ``build/signoff-slice-mut`` and the same for the top into
``build/signoff-top-mut``. The two rows before them were repeated on
``9991cae`` (``build/signoff-slice-base`` and ``build/signoff-top-base``)
and gave the same counts.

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

None of these can be shown at the pins by a test of the specified
behaviour, as far as was found.

- 8 (``htr_gfsk_lane.sv:147``, lane 3 ``rec_chan`` bit 2) toggles the bit
  at every edge of the lane clock after the sample loads it. The lane clock
  runs for exactly five edges after that load, so the bit is right again
  when the gate closes, and the hit buffer takes it later. The next sample
  comes at least 16 cycles later, after the take.
- 10 (``htr_slice_bist.sv:108``) and 95 (line 86) change the collar's
  guard cycles. The controller starts its operations 10 cycles after
  ``bist_mode`` and keeps ``STATUS.bist_busy`` for 10 cycles after it,
  while the collar needs 5 and 3, so no operation or slice access reaches
  a guard cycle.
- 12 (``htr_sram_hit.sv:33``, ``A_BIST_MEN`` always on) repeats the
  collar's last operation during the guard cycles after ``A_BIST_EN``
  rises. March C- then writes every word again, so nothing is left of it.
- 13 (``htr_sram_hyp.sv:32``, ``A_REN`` on writes) changes the macro's
  output after a write. Every reader takes the data in the one cycle that
  belongs to its own read.
- 29 (``htr_lane_alloc.sv:459``) queues lane 3 of the next window for a
  new prediction at every scan start. The scan writes that lane's channels
  afterwards, so only the lock on commits lasts a few cycles longer, which
  the specification allows.
- 91 (``htr_hop_context.sv:128``) never writes the wrap correction for
  modulus N with Y1 set. Under adapted hopping Y1 is taken as 0, and only
  adapted hopping uses modulus N, so that correction is never selected.
  The mutant is equivalent, but the proof did not finish.
- 99 (``htr_gfsk_lane.sv:147``, lane 3 ``sample_listen``) takes the
  listening role of a sample up to its detect rather than at stage 4. It
  differs only for a sample that completes within a few cycles of the
  window start at which the lane changes role. The specification does not
  say which role applies to such a sample, so no requirement was written
  for it.
- 103 (``htr_matcher.sv:1056``) and 104 (``htr_slice.sv:535``) keep the
  matcher's clock or the slice's clock running longer, which changes power
  only.
- 106 (``htr_slice_ctrl.sv:167``) pulses ``cfg_done`` and ``cfg_err`` during
  BIST without a request. The register port answers slice accesses itself
  during BIST and reads ``cfg_done`` only while it waits for a slice.

Top survivors
-------------

The new sweeps run in slices 0 and 1, and no top survivor lies there, so
the top keeps 24 of 30 and 16 of 20. Its all-modules bar cannot be reached
by a test of the specified behaviour, as far as was found: of the six
survivors of that draw, none shows at the pins.

- 5 and 93 (``htr_search_sched.sv:68``) drop ``srch_busy`` from the dispatch
  rule. The scheduler still holds a slice's job as running until its done
  record leaves the merge, and the slice lowers ``srch_busy`` when it makes
  that record, so the dropped term never decides a dispatch.
- 13 (``u_slice2``, ``htr_slice_bist.sv:113``) sticks the BIST background
  at 0. The same bit is written and expected, so fault-free SRAM models
  pass and the tables are still cleared.
- 17 (``htr_top.sv:316``) ends the slice clock's linger one cycle earlier
  after ``track_en`` falls. The slice registers ``track_en`` low at the
  first edge, its allocator stops at the second, and the west registers
  mask the tuning pins with ``track_en``. Runs that cleared and set
  ``track_en`` at random phases 160 times over four slices with tracking
  and detects gave the same tuning pulses and events, cycle for cycle, as
  the unmutated design.
- 22 (``u_slice1``, ``A_REN`` on hit log writes) is the top's copy of slice
  survivor 13.
- 26 (``htr_clock_gate.sv:10``) keeps a gate open in function, which
  changes power only.
- 28 (``u_slice2``, ``htr_lane_alloc.sv:340``) mutates a compare that only
  feeds ``resume_done``. The one write it loses is the clear when a
  re-prediction preempts the scan in ``ALLOC_PASS``, a state that lasts one
  cycle per prediction pass, after an earlier re-prediction that started
  from a finished scan. The bench cannot aim a ``MAP_COMMIT`` at one cycle
  of the allocator's scan, and the random runs above did not show it.

In the control draw, which meets its bar:

- 92 (``u_slice3``, ``htr_matcher.sv:284``) lets the pass read the hit log
  in the cycle that a host read takes. It needs a slice 3 pass whose counts
  are reported while the host reads that log. A try during the workload
  refine found that slice 3's refine keeps no survivor, so it was left out.
  The address targeting of the boundary sweeps on slice 3 would catch it,
  at the cost of a window of listening there.
- 95 (``u_slice0``, ``htr_lane_alloc.sv:252``) keeps the allocator scanning
  and predicting while tracking is off. Lanes and tuning still stop, and on
  restart the lanes may start a window earlier, which the interface allows
  (at the second window boundary at the latest). The random runs above gave
  the same pins as the unmutated design.
- 103 (``u_slice3``, ``htr_lane_alloc.sv:309``) takes a preemption one
  cycle later, in ``ALLOC_PASS``, after writing the same next-window
  assignment that the resumed scan writes again.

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
