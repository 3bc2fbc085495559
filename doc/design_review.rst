Ongara-HTR design review
========================

The plan was reviewed against the requirements before any design work. Each
fault below was found by working a concrete case through the plan (areas and
pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards) and was
checked against the kit's files or the plan's own figures. The plan was then
changed as each fix says, and no requirement was eased. The last column names
the testbench run (``+test=NAME``), script or sign-off check that covers the
case.

.. list-table:: Findings of the first review
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A slice of 1,380 x 600 um leaves 614,000 um² beside its SRAMs for
       about 424,000 um² of cells, which is 69%, with the kernel half near
       80%. The top's column sat between 30% and 42%.
     - serious
     - Outline derived from cell area at 56% with scan flops (slice 1,520 x
       640 um), recomputed from the first synthesis.
     - CI floorplan check of utilization per level and per slice region at
       global placement
   * - DR2
     - Reducing 16 x CLK[27:7] modulo a variable N takes about 19
       compare-and-subtract steps of 1.9 to 3.0 ns at the slow corner, so a
       kernel needs 11 to 13 stages instead of six.
     - serious
     - The matcher reduces each hit's clock once and each hypothesis is
       reduced when loaded. The kernel adds the remainders, corrects carry
       and wrap, and ends with at most three conditional subtractions.
     - Hop-kernel testbench against the model for every N from 20 to 79 and
       across the 2^28 wrap, slow-corner setup in sign-off
   * - DR3
     - With ``evt_ready`` registered, a word taken at one edge is still shown
       in the next cycle and is taken twice, or a word is lost. The same
       happens on ``det_*`` between slice and merge.
     - serious
     - ``evt_ready`` drives the skid buffer's load enable directly (about
       3.4 ns of path). ``det_*`` runs on credits into a 4-entry FIFO per
       slice.
     - ``+test=evt_stall``
   * - DR4
     - In a search the matcher reads the hit log every cycle, so ``A_MEN`` is
       1 when ``A_BIST_EN`` rises two cycles after the start write. Host
       accesses during BIST were acknowledged and lost.
     - serious
     - BIST is accepted only with ``CTRL`` at 0, no job and no slice access
       in flight, and is refused otherwise. The collar holds both enables
       low for two cycles on each side of every ``A_BIST_EN`` edge. Slice
       accesses during BIST fail, and BIST clears the tables.
     - Wrapper assertion of the ``A_BIST_EN`` rule in every run,
       ``+test=bist_mid_search``, ``+test=bist`` on the final netlist
   * - DR5
     - ``hrst_n`` during a core access sends address 0 or mixed bits to a
       slice. ``rst_n`` between the acknowledge and the host's sample clears
       the read data. A request after a host reset meets the old acknowledge.
     - serious
     - Host hold registers and the core's read-data register have no reset
       and load only on a new request while idle. The core finishes every
       started access within 64 cycles, and the minimum ``hrst_n`` covers
       that bound.
     - ``+test=reset_core``, ``+test=reset_host``, ``+test=reset_both``
   * - DR6
     - A 0 shifted into the second stage of the ``rst_n`` synchronizer clears
       every core flop during shift, slices included.
     - serious
     - With ``test_mode`` at 1 each synchronizer passes its pin, which the
       tester holds inactive.
     - Scan shift simulation through all 15 chains on the final netlists
   * - DR7
     - The map spans two 64-bit words written in three 32-bit transfers.
       Between them, a change from 79 to 20 channels leaves 27 used bits
       with N still 79, and about 43% of remapped predictions find no k-th
       channel.
     - serious
     - Slice control stages the map, its N and its instant, and commits them
       at the instant in two back-to-back writes that nothing can split.
     - ``+test=map_change``
   * - DR8
     - A lane gate opened only on a strobe advances each stage once in 34
       cycles, so the detect comes 274 cycles late. With its enable register
       behind the gate, the lane never wakes.
     - serious
     - The lane gate is enabled by the OR of the stage-valid bits, computed
       on the slice clock.
     - ``detect_latency_cycles`` in every run, clock-gating coverage script
   * - DR9
     - CLKN (28 bits), channel (7), lane (2), piconet (6) and a 7-bit score
       make 50 bits, two more than the hit log word.
     - minor
     - The score is stored as a 5-bit margin above the threshold.
     - ``+test=hitlog``, hit words against the model
   * - DR10
     - Lane hits arrive while the matcher reads the hit log every cycle, and
       a pass needs up to 16 hypothesis-store cycles, so one-port SRAMs
       cannot serve a hit per cycle.
     - minor
     - Hits wait in a 4-entry buffer with a stated priority, stalls count in
       the throughput, a sweep takes its hypotheses from an offset counter,
       and the throughput is stated for passes of 32 hits or more.
     - ``+test=workload`` (at least 0.9 of a check per kernel per cycle),
       ``+test=hitlog`` for a full buffer
   * - DR11
     - Neighbouring sample phases give counts such as 62, 64 and 63, so a
       plain threshold fires up to three times per access code.
     - minor
     - No further detect on the lane for three samples.
     - ``+test=tracking``, one detect per access code
   * - DR12
     - A popcount registered every two adder levels takes five stages and
       uses up the latency margin.
     - minor
     - The popcount is registered every three or four levels, in three
       stages.
     - Detect latency goals (at most 12 cycles, no spread over the runs)
   * - DR13
     - The slice, fed over its whole TopMetal1 pin area, drops well under
       0.1%, while the top carries about 120 mA per rail from six points
       (about 1.5% with a tap off a trunk), so the split did not follow the
       currents.
     - minor
     - Top 1.4% and slice 0.2% at full load, a TopMetal1 corridor through
       every slice, each tap above a trunk.
     - ``signoff`` ir at both levels, the IR-sum script at 1.25 times full
       load
   * - DR14
     - About 23,000 flops do not fit in eight chains of fewer than 2,500
       flops.
     - minor
     - Three chains per slice and three in the top (two on ``clk``, one on
       ``hclk``), fifteen in all.
     - Scan shift simulation, CI scan check of chain count and length
   * - DR15
     - SRAM input hold is 1.05 ns on data and 0.85 ns on address at the slow
       corner, against 0.4 to 0.5 ns of flop clock-to-output, and no delay
       cells were budgeted.
     - minor
     - About 150 delay cells per SRAM in the wrapper budget, rows kept
       beside the pin rows, ``A_BM`` tied high.
     - Hold slack at every corner in sign-off
   * - DR16
     - The kernel half of the slice was packed much denser than the lane
       half.
     - minor
     - The boundary between the halves is a placement region drawn by cell
       area.
     - Per-region utilization in the CI floorplan check, congestion map at
       global route

A later reading of the plan, done the same way, found six more cases. Each
fix below is built in the RTL, and the run named with it covers it.

.. list-table:: Findings of the later reading
   :header-rows: 1
   :widths: 5 28 8 27 19 13

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A sweep of 2^28 offsets takes seconds, while four listening lanes
       turn the 256-entry log over in tens of milliseconds, so new hits
       overwrote hits that the sweep was still reading.
     - serious
     - A search locks the hits present at its start. New hits go only to
       free entries, and a hit that finds none is dropped and counted in
       ``SL_HIT_DROPS``.
     - ``+test=hitlog``
     - fixed
   * - R2
     - Lanes retune on the analyzer's slot grid rather than the piconet's.
       A piconet whose slots start late in the analyzer's slot has its
       access code cut by a retune (about 11% of phases), and with 20 ppm of
       drift every piconet is lost for seconds at a time.
     - serious
     - Each piconet's sample phase is stored in bits 33 to 23 of entry
       4p+3 and set by every detect on a lane that tracks it (stamp sample
       less 272, modulo ``TB_SAMPLES``), through a read and write-back of the
       entry at the table's lowest priority. Each lane loads once per slot,
       24 samples (``TUNE_ADVANCE``) before the slot begins at its phase, in
       the slot's half slot or the one before, with one load per pair of
       half slots so that a drifting phase never skips or repeats a slot. The
       first slot of a window can be loaded in the last half slot of the
       window before, from the next assignment. A detect whose access code
       ends within 24 samples across the tick from the lane's last one
       steps the clock offset by one, in the lane's slot parity at once and
       in entry 4p with the phase write, so that CLK = s + offset keeps
       naming the same slot. A window of even slot parity is predicted for
       nine slot clocks, so every slot keeps its own channel across a step.
     - ``+test=tracking``, with a directed late-phase and drift case added
       to it from the specification (section Slot phase), whose lane 2
       covers an increment from an odd offset; ``+test=map_change`` with
       ``+step_even`` and ``+track_steps``, for an increment from even,
       steps back and forth at a window start and a step across empty
       slots; the table arbiter's assertions for the commit's and the phase
       write's read-and-write sequences in every run.
     - fixed
   * - R3
     - A credit returned while the slice's clock was gated was lost, and the
       slice's record port hung once its credits were gone.
     - serious
     - The slice gate stays open while the slice's merge FIFO holds a record
       and for 4 cycles after each credit pulse, besides the other busy
       conditions of the specification.
     - ``+test=hitlog``, start and stop cycles with stalled events
     - fixed
   * - R4
     - Predictions made before an AFH instant used the old map for slots
       after it.
     - serious
     - Each predicted slot uses the map in force at its CLKN, so slots at or
       after a staged instant are predicted with the staged map. A commit
       that arrives after the slots were predicted makes the allocator
       predict the tracking lane's remaining slots again, which is
       guaranteed from a lead of 512 cycles.
     - ``+test=map_change``, with a map staged inside the window whose
       predictions were already made
     - fixed
   * - R5
     - A map commit could fall between the allocator's reads of one
       piconet's context and give it half of each map.
     - serious
     - A context read is one unsplittable sequence, and a commit waits for
       it.
     - Assertions in the table arbiter (a context read issues its four reads
       on consecutive cycles with no write among them, and a commit issues
       its two writes back to back after its read of entry 4p+3), checked in
       every bench run, and
       ``+test=map_change``. No directed case forces the exact-cycle
       collision, so the assertions carry the proof.
     - fixed
   * - R6
     - Overlapping AFH updates for different piconets had no defined storage
       or outcome.
     - serious
     - A queue of two staged updates, each committed at its own instant. A
       commit to a full queue is refused at once and sets
       ``SL_STATUS.map_refused``.
     - ``+test=map_change`` and ``+test=regs``
     - fixed

The revision after the first full pass removed the top's lane and tuning
port registers, ordered the east column by data flow at 61% and resized the
power grid. It was read the same way, from the requirements, the plan and
the change alone, and gave four more cases.

.. list-table:: Findings on the revision after the first full pass
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR17
     - With the port registers inside the slice, a path counted from the
       ``clk`` pin leaves the tuning outputs no slack behind 3.6 ns of
       tree, and the lane inputs miss hold by 0.4 ns. Counted from the mean
       arrival at the top's registers, setup keeps about 3 ns only while
       those registers sit at the arrival of the slices' boundary
       registers, and lane-input hold stays near -0.15 ns with 5% OCV.
     - serious
     - The top's tree keeps the delay line at its root, so its registers
       stay at the slices' arrival. Lane-input hold is repaired with delay
       cells in the west buffer strip's rows.
     - Sign-off ``slack`` and ``clocks`` (port skew) at the top at both
       corners, and the west port paths read at the first placed trial of
       the new floorplan
     - closed: the tenth pass's sign-off at the top passes ``slack``
       (setup +0.136 ns, hold +0.055 ns slow and +0.030 ns fast) and
       ``clocks`` (port registers 0.424 ns from the mean arrival, limit
       0.5 ns), and the own flat timing passes (+0.116 ns, +0.011 ns)
   * - DR18
     - The grid was sized from the trunk model alone. At 171 mA per rail
       (1.25 times the first pass's full load), 30 um of TopMetal1 trunk
       gives 50 mV of the 68.8 mV measured, so 19 mV came from the ring,
       taps, TopMetal2 straps and vias, and 100 um of trunk alone cannot
       reach the top's 21 mV. The slice dropped 0.34% against its 0.2%.
     - serious
     - The first pass's IR map is split into its parts and each part is
       sized from its share. About 150 um of TopMetal1 per rail, most of it
       in corridors through the slices, and wider slice straps.
     - Sign-off ``ir`` at both levels on the full-load window, and the
       project's summed IR check at 1.25 times full load
     - closed: tenth pass, sign-off ``ir`` 0.0615% at the slice and
       0.623% at the top on the full-load window, own ``ir_sum`` 0.871%
   * - DR19
     - The east column was sized from the first pass's top area, which
       still held about 25,400 um² of port registers, and at about 180 um
       and 64% local density it is narrower and denser than the 196.8 um
       column that overflowed at the event store.
     - serious
     - The area is recomputed without the port registers, the column is
       proven by a clean global route at 61% before the outline is fixed,
       and the event store is treated at its cause.
     - CI floorplan check at 61%, and the top's global-route overflow
     - open: no column at 61% has a clean global route; the top is built
       on the routable outline and the miss is listed (the top floorplan
       run record, the pending list)
   * - DR20
     - Not every port of the top had a buffer, and ``evt_ready`` fans out
       to the skid buffer's load enables inside its 3.4 ns.
     - minor
     - Every port is buffered, and the ``evt_ready`` tree is budgeted in
       that path.
     - Sign-off ``electrical`` and ``slack`` at the top
     - closed: both pass in the tenth pass's sign-off at the top

The top's column at 61% did not route (the top's floorplan run record), and
a change was proposed to carry fewer slice signals along it: a read-data
chain in place of four ``cfg_rdata`` buses, search commands written over the
register bus, a timebase copy in each slice and a banked event store. The
change was read from the requirements, the plan and the change alone before
any of it was built. Every case below holds, and the change is not built.

.. list-table:: Findings on the proposed column change
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Would be covered by
   * - CR1
     - A slice's own timebase copy stops while the top's slice gate is
       closed. After 10 ms of idle the copy is 32 half slots behind, and a
       slice that starts tracking stamps its detects 32 half slots off the
       other slices. Loading 45 bits over the 32-bit bus takes two writes
       while the counters run.
     - serious
     - Keep the slice's ``time_*`` pins and run one counting copy per slice
       in the top's staging beside it, on the ungated clock, all loaded
       from one start value on one pulse.
     - Equal stamps on all four slices for one access code after gated
       idle, a timebase write and a core reset, and an assertion that every
       copy equals the timebase
   * - CR2
     - The slice has 172 um² of outline left under its 1.74 mm² limit, and
       a timebase copy adds at least 18 flops and their logic at 56%.
     - serious
     - Make the change in the top only, so the slice is not rebuilt, or
       remove as much cell area from the slice as it adds.
     - Synthesized area of the slice against the outline limit
   * - CR3
     - A search start on its own pin reaches the slice two or three edges
       before a parameter written over the bus in the cycle before, so the
       pass starts with the old threshold.
     - serious
     - Make the start the last write of the sequence on the same bus, copy
       the parameters into working registers at the start, and state the
       order against host writes.
     - Host writes in every cycle of a scheduler sequence, and an
       assertion that the parameters in use at each start match the model
   * - CR4
     - A slice whose gate closes keeps its last read data, so an OR chain
       returns slice 2's word on a later read of slice 0.
     - serious
     - Qualify each slice's read data in the top with a reset valid bit on
       the ungated clock, and allow one read in the chain at a time.
     - Reads of every ordered pair of slices with the gates closing in
       between, and a core reset in each cycle of a read
   * - CR5
     - The chain and a second bus master lengthen the core's access bound,
       and the minimum ``hrst_n`` length derived from it is not restated.
     - serious
     - Restate the bound with host-first arbitration, and the minimum
       ``hrst_n`` from it.
     - ``hrst_n`` at its new minimum in each cycle of the worst read
   * - CR6
     - A registered bank read puts one more word in flight, which the
       two-entry skid buffer loses when ``evt_ready`` falls, and 256 to 512
       new flops weigh on the gating figure.
     - serious
     - Count words in flight in the read rule (or a three-word skid), gate
       each bank register on its bank holding data, and restate the store
       depth.
     - Random ``evt_ready`` against the model word for word, the gating
       script, ``evt_ready`` timing at both corners
   * - CR7
     - On the figures of the failed route, the first three parts bring the
       626 nets across the column's busiest cut to about 460, 70% of its
       660 tracks, while a 200 um column at about 76% still overflowed. The
       rest rests on the event store, which has no figure.
     - serious
     - Count the crossings on the changed netlist at every cut, and prove
       the column by a global route, before the change is built.
     - The top's global-route overflow at 61%

No column layout at 61% has routed, so a second outline of the top was
proposed: a six-row west strip in every outline, the 61% outline kept as
the default and the floorplan check's target, and a routable outline with a
292.8 um column built through sign-off so that the checks of a routed top
can run, missing the utilization and die-area targets openly. The change
was read from the requirements, the plan and the change alone. The table
gives each case and what was run for it.

.. list-table:: Findings on the routable outline
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV1
     - The 61% outline with the wider strip (a 151.2 um column) had never
       been run, and on the earlier cut count its column has fewer tracks
       than the nets that cross it.
     - serious
     - Run it through the clock tree and global routing and record the
       stage reached.
     - The top's floorplan run record: it stops in the clock-tree stage's
       legalization (DPL-0036, 97 cells of the merge and event store)
   * - RV2
     - Every layout tried at 61% rearranged the column, and none changed
       the slice nets that cause the overflow, so the routable outline is no
       basis for a signed-off hand-off.
     - serious
     - Use the routable outline to run and close every other check, keep
       the 61% miss open with its cause, and say plainly that the design is
       not signed off.
     - README and the pending list
   * - RV3
     - Passing records, read data and search commands from slice to slice
       across the channels needs logic and pins in the slice, which has
       about 170 um² left under its 1.74 mm² limit.
     - serious
     - Record that the slice-level change does not fit the slice's outline
       limit, and name a merge chained along the column as the next
       candidate in the top.
     - The top's floorplan run record
   * - RV4
     - A slice-to-slice chain brings hold paths across the channels, chain
       ends in the die margins, longer credit loops and a longer read bound.
     - minor
     - Carry these into any such change before it is built.
     - Not built
   * - RV5
     - The routable outline's figures do not carry over to the 61% outline,
       and its limits, taps and build folder must be stated.
     - minor
     - It reads the same locked limits, its taps come from the power-tap
       script on its own grid, and every figure names its outline.
     - Sign-off run of the routable top
   * - RV6
     - The routable column's width was not derived. A column of about
       240 um would miss the die area by less.
     - minor
     - Try a narrower column at global routing.
     - 240 um overflowed (11,109 after 30 rounds, 7,352 of them on Metal2);
       292.8 um routes with none
   * - RV7
     - The routable die's aspect ratio is 1.35, against a ratio near 1.5.
     - minor
     - List it with the outline's other misses.
     - README
   * - RV8
     - The strip was sized from one clock-tree run with 3.4 hold buffers per
       lane input.
     - minor
     - Report where the hold buffers came from.
     - Those runs used slice views written from the placed slice, with
       ideal clocks inside, so the slices' outputs looked about 2.7 ns early
       and most of the 1,970 hold endpoints were slice outputs. The count is
       read again on views from the routed slice.

The slices' register-bus replies drove the column's length to the register
port, and on the routed top they made the worst setup paths (the
sixth-pass run record). A register stage per slice was proposed for them.
The change was read from the requirements, the plan and the change alone,
and every case below was worked on paper. The access timeline (53 of 64
cycles), the host reset length, accesses back to back, error replies, a core
reset during an access, BIST, scan and the slice clock gate passed on paper.

.. list-table:: Findings on the reply stage
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RS1
     - The data stage loaded on ``cfg_done``, so synthesis gave each slice's
       32 stage flops a clock gate whose enable is a slice pin, which the
       plan forbids. The slice's late output then ends at a gate that is
       clocked before the leaves.
     - medium
     - Load the data register in every cycle of an access to its slice,
       from a wait bit set with ``cfg_valid`` and cleared by ``cfg_done``.
     - Top bench; the synthesized top's stage gates take ``reply_wait``
   * - RS2
     - The specification implied rather than stated that the stage's data
       register has no reset, and kept the routed figures that led to the
       change.
     - minor
     - State it, and keep the figures in the run record.
     - Specification, Clocks, resets and modes
   * - RS3
     - The 53-cycle bound was given twice, once in the interface from an
       event inside the core.
     - minor
     - Give it once, in the specification.
     - Interface, Register port

Each slice's ``srch_busy`` leaves the slice about 4 ns after the clock edge
at the slow corner, and the scheduler's pick behind it is deep, so it was
the worst top path at global route in 1.0 and in the seventh pass, and again
on the eighth pass's routed top before repair (-0.653 ns). A register on the
four flags before the pick was proposed. The change was read from the
requirements, the plan and the change alone, and the cases were worked on
paper. No start can reach a slice that is still searching, since the flag
rises only after a start from the scheduler while ``running`` already holds
the slice. Reset, a core reset in mid-search, ``search_en``, BIST, scan,
four-state starts, gated slices and idle power passed on paper.

.. list-table:: Findings on the registered busy flags
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SB1
     - The new register belongs to the scheduler, north of the store, so the
       late flag of the southern slices would cross the column to reach it,
       against the plan's rule that a slice's nets stay within its height.
     - medium
     - None needed in the script: the floorplan gives every cell on a net of
       one slice alone to that slice's group, and the flag now drives only
       the register.
     - Eighth-pass run record, placement of ``slice_searching_q``
   * - SB2
     - The plan gives a slice half the period on each side, but its
       outputs leave about 4 ns after the edge, so the top keeps about
       3.1 ns less setup for every slice output, not only the flag.
     - medium
     - Read every slice output's path on the routed top. The top's own
       registers hang behind a delay cell (eighth pass), which moves them
       toward the slices' boundary registers.
     - Eighth-pass run record, slice output classes
   * - SB3
     - A start can now come one cycle later after each search, when the
       done record reaches the scheduler before the flag falls, which
       lowers the search throughput.
     - medium
     - Measure the throughput again with the change.
     - Top bench, ``workload`` (sign-off ``bench``)
   * - SB4
     - The specification did not state when a slice counts as idle for a
       start, nor what ``STATUS`` shows.
     - medium
     - State both.
     - Specification, Search
   * - SB5
     - The step's comment was not a verb label, and the copy had a third
       name for the same flag.
     - minor
     - Rename it ``slice_searching_q`` after the module's input and label
       the step with a verb.
     - Search scheduler RTL

The slice's detailed routing on the repaired RTL spent most of its time on
the allocator's cells at the lane region's boundary, and a scratch placement
with the allocator outside the region cut the global-route wire by a quarter
(the fourteenth-pass run record). The plan places the lanes and the
allocator together at the west end, so a change was proposed: the region
keeps the lanes, the piconet table's wrapper and the allocator's tuning and
load launch registers, and the rest of the allocator is placed with the
kernels, the matcher and the map queue. It was read from the requirements,
the plan and the change alone, and the cases below were found before it was
built.

.. list-table:: Findings on the allocator's placement
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Would be covered by
   * - CR-A1
     - The scratch region held only the lanes and the table's wrapper, so
       the tuning and load launch registers were free to move east, and
       the path of about 500 um to the west pins was never placed or
       timed. Its -0.15 ns at global route lies inside the range of the
       fenced runs, so no setup gain is shown.
     - serious
     - Repeat the trial through detailed routing with the region's final
       contents, the strobe and load masking at the launch registers
       included.
     - The run table, placed timing at the slow corner, and sign-off's
       port budgets on the tuning outputs
   * - CR-A2
     - Nothing bounds where the free allocator sits in the 1,611 um east
       of the boundary. A tuning word formed near the kernels would cross
       about 1,500 um in one cycle, and a clock gate on the launch
       registers would take its enable from logic far to the east.
     - serious
     - Keep the allocator's output stage (the registers that drive the
       tuning words and that gate's enable) in the region or in a second
       region against the boundary, with no gate enable crossing it.
     - Slow-corner setup on paths into the launch registers and gate
       enables, and each gate's enable source listed
   * - CR-A3
     - Context reads now start 500 um or more from the table and pass the
       wrapper's arbitration and the hold cells at the SRAM's inputs
       (0.85 ns of address hold and 1.05 ns of data hold at the slow
       corner).
     - minor
     - Report the path, and place the request registers beside the
       wrapper if it fails.
     - Slow-corner setup and fast-corner hold at the table SRAM's inputs
   * - CR-A4
     - The region becomes about a quarter of the slice, so its hold cells
       on the lane inputs weigh about four times as much in its
       utilization, and a boundary drawn at global placement can leave
       the band after repair.
     - minor
     - Draw the boundary with those cells counted, and state when the band
       is measured.
     - The floorplan check's region utilization, also after repair
   * - CR-A5
     - The boundary moves by about 480 um, which is over a fifth of the
       slice's cell area, against 1,000 of 17,500 cells planned for the
       allocator.
     - minor
     - Derive the boundary from each unit's cell area in the netlist and
       correct the plan's unit table.
     - The floorplan script's region, computed from the netlist

The change was built in the fifteenth pass with the fixes below (the
fifteenth-pass run record). Each row says what was done and what was
measured; a case is closed only where its "would be covered by" column was
run.

.. list-table:: The allocator's placement as built
   :header-rows: 1
   :widths: 8 50 42

   * - Case
     - Done
     - Measured
   * - CR-A1
     - The region holds the 32 tuning and load launch registers and the
       cells on the west pins' nets, the load strobe's mask among them; the
       floorplan script stops unless it finds one launch register per
       tuning and load pin.
     - The slice's sign-off run passes its output budgets at every corner
       and mode; the worst output setup is ``track_en`` to ``tune_load[1]``
       at +0.999 ns (slow corner), and no setup path of the slice misses
       (+0.150 ns worst).
   * - CR-A2
     - The rest of the allocator is placed by its connections: after global
       placement, 80% of its cells lie between x = 655 and 1,411 um, between
       the boundary (557.28 um) and the matcher (median 1,690 um). The clock
       gates of the launch registers stay with the allocator, so their
       enables do not cross the boundary; the gated clock does, in the tree.
     - After the tree the worst paths ended at the launch registers and the
       allocator's gate enables (-0.357 ns), and the tree's repair met them
       (+0.030 ns). The gate enable sources were not listed one by one.
   * - CR-A3
     - Nothing moved; the table's wrapper stays in the region.
     - Sign-off's setup and hold pass at every endpoint of the slice, the
       table SRAM's inputs included; that path was not reported on its
       own.
   * - CR-A4
     - The boundary counts the region's members from the netlist, with the
       east side counted 3% larger; the band is measured at global
       placement.
     - 58.3% in the region and 58.4% outside it (floorplan check); the band
       after repair was not measured.
   * - CR-A5
     - The boundary is computed from the netlist's cell area of the
       region's members, and the plan's unit table gains the netlist's
       counts at four kernels.
     - The allocator has 10,124 cells (203,984 um²), the four lanes 10,492
       (206,575 um²).
