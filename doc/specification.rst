Ongara-HTR specification
========================

Ongara-HTR follows up to 256 Bluetooth BR/EDR piconets at once. It sits in a
protocol-analyzer chip between the radio's down-converter bank and the
capture DMA, and it is built in IHP SG13G2 for a 136 MHz core clock. Sixteen
GFSK lanes demodulate one narrowband stream each and look for access codes.
A hop-kernel array predicts the channel of every tracked piconet for the
coming slots and steers the lanes there. The same kernels test clock
hypotheses for piconets whose clock is not yet known, against channel hits
that the lanes have logged. Detections and search results leave the block as
64-bit event words on a valid/ready stream.

The hop function and its adaptive-hopping remap are those of the Bluetooth
Core Specification, Volume 2 Part B, section 2.6. Everything that can be
seen at the pins and registers is specified in Ongara-HTR interface, and
this document does not repeat it. It describes how the design produces that
behaviour, where each part sits on the die, and the budgets that the
implementation must meet.

Levels and units
----------------

The design has two levels. Their names are used for the module, the design
description, the sign-off configuration, the limits and the build folder.

======= ============= ============================== ================== ==================== ============
Level   Module        Instances                      Cells (estimate)   Logic cells (built)  SRAMs
======= ============= ============================== ================== ==================== ============
slice   ``htr_slice`` ``u_slice0`` to ``u_slice3``   17,500 each        31,103 each          3 each
top     ``htr_top``   the block itself               13,000 own, 83,000 11,323 own, 135,735  12, all in
                                                     with the slices    with the slices      the slices
======= ============= ============================== ================== ==================== ============

The built counts are those of the placed slice at four kernels and of the
placed top, without buffers and ties (see Placement runs). The slice has
7,368 scan flops and the top's own logic 4,519.

The slice is hardened once and placed four times with the same orientation.
Slice s serves lanes 4s to 4s+3 and holds 64 piconets of its own. The package
``htr_pkg`` holds the common widths, the record types and the sizing
parameter ``HOP_KERNELS`` (allowed 4 to 12), which ``CONFIG`` reports.

``HOP_KERNELS`` is 4, the allowed count whose slice comes nearest 17,500
cells. Trial synthesis of the slice gave the counts below (see Kernel count
trial). All lie far above 17,500, so the rule chose 4. Each kernel still
makes one check per cycle, so a slice checks 4 hypotheses against a hit in
every cycle and the design 16.

============ ===========
HOP_KERNELS  Logic cells
============ ===========
4            31,106
6            34,708
8            37,934
12           44,874
============ ===========

The unit counts below come from the same trial at 8 kernels. Every unit that
holds state came out larger than its estimate. The allocator, slice control,
table arbiter, detect queue and hit buffer hold state that the first estimates
did not count, namely the double-buffered sync words and predictions, the
two-entry map queue and the stored lane contexts.

.. list-table:: Slice units
   :header-rows: 1
   :widths: 22 24 10 10 34

   * - Unit
     - Module
     - Cells (estimate)
     - Cells at 8 kernels
     - Job
   * - Hop-kernel array
     - ``htr_hop_kernel`` x ``HOP_KERNELS``
     - 8,000 at 8
     - 14,166
     - hop channel of one (clock, address) pair per kernel per cycle, with
       the AFH remap
   * - Matcher
     - ``htr_matcher``, ``htr_clk_reduce``, ``htr_hop_context``
     - 2,000
     - 7,051
     - hit stream, clock reduction (2,678 cells), context unit (802 cells),
       hypothesis loads, survivors, hit log and hypothesis store ports
   * - GFSK lanes
     - ``htr_gfsk_lane`` x 4
     - 5,600
     - 9,296
     - discriminator, slicer, 64-bit access-code correlator, detect records
   * - Lane allocator
     - ``htr_lane_alloc``
     - 1,000
     - 3,444
     - lane assignment per window, channel predictions and re-predictions,
       tuning words
   * - Slice control
     - ``htr_slice_ctrl``
     - 300
     - 2,292
     - core-side register access, staged map queue, unit clock gates
   * - Table arbiter
     - ``htr_pico_arb``
     - (none)
     - 757
     - piconet table sequences and priority
   * - Detect queue
     - ``htr_det_queue``
     - (none)
     - 1,259
     - record queue and credits
   * - Hit buffer
     - ``htr_hit_buffer``
     - (none)
     - 943
     - four hits on their way to the hit log
   * - SRAM wrappers and BIST collar
     - ``htr_sram_pico``, ``htr_sram_hit``, ``htr_sram_hyp``,
       ``htr_slice_bist``
     - 600
     - 165 and 346
     - macro instances, enables, hold delay cells, local BIST compare

The table's counts are those of the trial at 8 kernels, before the
stored lane contexts, the slot-phase retune and the repairs of the twelfth
to fourteenth passes. The fifteenth pass's netlist at four kernels, after
scan replacement (``2_1_floorplan.odb``), has 44,106 logic cells of
844,378 um²: the allocator 10,124 cells (203,984 um²), the four lanes
10,492 (206,575 um²), the matcher with its kernels 15,403 (265,360 um²),
slice control 2,691, the table arbiter 1,365, the detect queue 1,382, the
hit buffer 1,106, the SRAM wrappers 609 and the BIST collar 353, with 581
cells at the slice's own level. The allocator has grown to the size of the
four lanes, which is why the lane region's boundary is drawn from the
netlist's cell area of the region's members and not from this table.

.. list-table:: Top units
   :header-rows: 1
   :widths: 24 26 12 38

   * - Unit
     - Module
     - Cells (estimate)
     - Job
   * - Timebase
     - ``htr_timebase``
     - 400
     - cycle in sample, sample in half slot, CLKN, and the time bus
   * - Search scheduler
     - ``htr_search_sched``
     - 2,000
     - job queue, job start per slice
   * - Result merge
     - ``htr_result_merge``
     - 1,500
     - one 4-entry FIFO per slice fed on credit, round-robin merge
   * - Event formatter
     - ``htr_event_fmt``
     - 3,500
     - slice and lane fields, 32-entry event FIFO, drop counter, output skid
       buffer
   * - Memory BIST controller
     - ``htr_mbist``
     - 1,500
     - March C- over all 12 SRAMs in parallel, pass and fail per SRAM
   * - Register port
     - ``htr_reg_host``, ``htr_reg_core``
     - 2,600
     - host handshake, crossing into ``clk``, top registers, bus to the
       slices
   * - Port registers and slice clock gates
     - in ``htr_top``
     - 1,500
     - a register on every register-port and event pin, one clock gate per
       slice

Search
------

A search finds the clock offset of a piconet whose address is known but whose
clock is not. The lanes that listen for a piconet log a hit for every access
code they detect, with the analyzer's CLKN and the channel. A hypothesis is a
clock offset o. It is right when the hop channel for CLK = CLKN + o matches
the channel of most of the piconet's hits. Each kernel holds one hypothesis
and the matcher streams the logged hits past all kernels, one hit per cycle,
so a slice makes ``HOP_KERNELS`` (hypothesis, hit) checks per cycle. The
scheduler in the top queues the jobs and starts each with ``srch_start`` when
its slice is idle. A slice is idle when no job started there is still
running (from its start until the slice's search-done record reaches the
scheduler) and its ``srch_busy`` was low in the cycle before, since the
scheduler reads that pin through a register. The register can delay a start
by one cycle, when the done record arrives before ``srch_busy`` falls. The
search-busy bits of ``STATUS`` show the running jobs.

Hit log and locking
~~~~~~~~~~~~~~~~~~~

The hit log is a ring of 256 entries with a head (oldest hit), a tail (next
free entry) and a lock mark. A hit from the lanes first waits in the slice's
4-entry hit buffer and is then written at the tail. When a search starts, the
lock mark is set to the tail, and the entries from the head to the lock mark
are the locked hits of that search. New hits still go to the tail and never
overwrite a locked entry. A hit that finds all 256 entries in use, or the
buffer full, is dropped and counted in ``SL_HIT_DROPS``. When the search ends,
the head moves to the lock mark, which frees the locked hits. Hits logged
during the search stay for the next one.

The lock is needed because a long sweep outlasts the log many times over. A
sweep of 2^27 offsets with 4 kernels and 32 hits takes 2^30 cycles (7.9 s),
while four listening lanes can fill 256 entries in about 40 ms.

Hits against a full log
~~~~~~~~~~~~~~~~~~~~~~~

A hit is judged once, by the matcher, in the first cycle in which it is at
the head of the hit buffer while the matcher's clock runs and no earlier hit
is still leaving the buffer. In that cycle the matcher compares the log's
count of entries in use (locked and unlocked together, the count that
``SL_STATUS`` shows) with 256. At 256 the hit is dropped and counted in
``SL_HIT_DROPS``. Below 256 it is written, either at once or, while a pass
holds the port, when the buffer fills. It is never judged again.

=========== ==================================================================
Cycle       Step
=========== ==================================================================
stamp       the timebase value that the detect record carries
stamp + 2   detect record held by the lane and taken into the hit buffer
stamp + 3   hit judged, when the buffer was empty and the matcher's clock ran
=========== ==================================================================

Here stamp + n is the cycle in which the timebase holds the stamp plus n.
Each of the following adds to the judging cycle:

- a lower-numbered lane whose hit waits in the same cycle adds 1, because the
  buffer takes one lane a cycle, lowest number first,
- a hit ahead in the buffer adds 2, because the matcher takes one hit in two
  cycles (its ready is registered),
- a stopped matcher clock adds 1, because the unit gate's enable is
  registered. The matcher's clock runs during a search and for at least two
  cycles after its done record.

A search's start changes no count, so it never decides a drop. The locked
hits are those counted at the cycle in which the matcher accepts the job, and
a hit written in that cycle is not locked. A search's end frees its locked
hits at the clock edge that ends the cycle in which the matcher makes the
done record. The same edge clears ``SL_STATUS`` bit 9 and lowers its count.
A hit judged in the done record's cycle or earlier therefore meets the old
count, and a hit judged one cycle later meets the new one. Ongara-HTR
interface, section Lanes and detects, gives this rule at the pins.

The buffer drops a hit that reaches it in a cycle in which it holds four hits
and none leaves. This happens only while a pass holds the hit log's port,
because the buffer's writes then wait until it is full, and two hits then
arrive in consecutive cycles (two lanes that detect the same access code in
one cycle, for example). While the log is full the buffer cannot fill, since a
drop needs no port cycle and the matcher takes a hit every two cycles, far
faster than lanes detect. A buffer drop and a log drop in the same cycle add
2 to ``SL_HIT_DROPS``.

Hop kernel
~~~~~~~~~~

The channel depends on CLK[27:7] through the term 16 x CLK[27:7] reduced
modulo 79, and under AFH modulo N as well, where N is the number of used
channels (20 to 79). A reduction by a variable modulus takes about 19
compare-and-subtract steps, which would make the kernel 11 to 13 stages deep.
The kernel therefore never reduces a 21-bit value. Write the hit's native
clock as CLKN = 128 H + h and the offset as o = 128 G + g, with h and g below
128. Then

- c = 1 when h + g is 128 or more (the carry out of bit 6),
- w = 1 when CLKN + o is 2^28 or more (the wrap of the 28-bit clock),
- 16 x CLK[27:7] = 16 H + 16 G + 16 c - 2^25 w.

For a modulus M (79, or N) the matcher supplies the hit remainder
R_H = (16 H + E) mod M, where E is the 7-bit address term, and the
hypothesis brings its own remainder R_G = 16 G mod M, computed once when it
is loaded. The kernel forms ::

   F = (R_H + R_G + C) mod M
   index = (Z + F) mod M

C is the correction (16 c + 32 Y1 - 2^25 w) mod M, where Y1 is bit 1 of the
slot clock. For 79 it takes one of eight fixed values, selected by w, c and
Y1. Only adapted hopping uses the remap index, and adapted hopping takes Y1
as 0, so for N the correction takes one of four values, selected by w and c,
which are context constants. Z is the output
of the permutation stage (0 to 31). R_H + R_G + C is below 3M, and Z + F is
below M + 32, which is below 3M for every M from 20 to 79. Each of the two
reductions is therefore one step, in which the value is compared with M and 2M
and the matching multiple is subtracted. The kernel forms F and the index for
M = 79 (the basic index i) and for M = N (the remap index k) side by side.

The basic index i gives the basic channel from the register bank order,
which lists the even channels before the odd ones. A piconet uses adapted
hopping only when bit 22 of its entry 4p+3 is set. In that case, when the
map marks the basic channel unused, the remap index k selects the k-th used
channel in the same order. The map is kept in register-bank order, split into
ten 8-bit groups, and the prefix counts of the groups are context constants.
The kernel compares k with the nine prefix counts to find the group and then
picks the bit inside the group. The 9-bit match count is updated in the last
stage in a single cycle, so consecutive hits never wait for each other.

======= ======================================================================
Stage   Work
======= ======================================================================
1       clock sum CLKN + o in carry-select sections, the two remainder sums
        R_H + R_G
2       permutation input, butterflies P13 to P7, correction add
3       butterflies P6 to P0, F for 79 and for N
4       basic index mod 79 and remap index mod N
5       basic channel, its map bit, and the remap group from the prefix counts
6       k-th used channel and final channel, which is also the prediction
7       compare with the hit's channel, one-cycle update of the match count
======= ======================================================================

The context unit (``htr_hop_context``) computes the constants of a context
once, in 27 steps on one modular adder. They are 2^25 mod N, the four
corrections for N, the nine group prefix counts, N and 3N.

Matcher
~~~~~~~

The matcher owns the ports of the hit log and the hypothesis store. It feeds
the kernels a stream of slots, one per cycle. A slot is a locked hit of the
job's piconet, a locked hit of another piconet (read and passed with its
count enable off, so it is not a check), a prediction for the allocator, or a
hypothesis load of a refine. A slot's clock value passes the clock reduction
(``htr_clk_reduce``), six stages with two radix-4 steps each. For a clock
value X (a hit's CLKN or a prediction clock) it forms (16 X[27:7] + E) mod 79
and mod N, and for an offset 16 G mod 79 and mod N.

The kernels work on one context at a time, and the context, the modulus N
included, stays fixed through a pass. The job's context is read once at the
start of the search and is used for the whole job, so a map written during a
search affects only later jobs. A prediction brings its own context from the
allocator, so it waits for the running pass to end and runs between two
passes.

=================================== ==============================================
Item                                Cycles
=================================== ==============================================
hit path, log read to count update  16
first check after a job starts      about 65, plus the context read
sweep pass of H hits                H
refine pass of H hits               H + ``HOP_KERNELS``
prediction during a job             about 72 to 92 stream cycles
prediction with the matcher idle    about 43
=================================== ==============================================

Passes and register banks
~~~~~~~~~~~~~~~~~~~~~~~~~

A pass streams every locked hit once, in log order. Each kernel has two
register banks, each holding an offset and its two remainders. One bank
serves the running pass while the next pass's hypotheses are loaded into the
other. Every slot carries the number of its bank, so the switch needs no idle
cycle. The last hit of a pass carries an end mark. When it leaves stage 7,
every kernel moves its count into a result register and clears it. The next
pass's first hit enters stage 1 in the cycle after the last hit of the pass
before.

The result registers form a shift chain, so the counts of a pass leave in
kernel order. Each count is compared with ``JOB_THRESH`` as it reaches the
head of the chain. A survivor becomes a survivor record, and is written to
the hypothesis store while fewer than 256 entries are in use.

Sweep and refine
~~~~~~~~~~~~~~~~

A sweep takes its hypotheses from an offset counter, so it never reads the
hypothesis store. The counter starts at ``JOB_BASE``, whose two remainders
pass the clock reduction once at the start of the job. Each later offset is
the one before plus 1, and its remainders are updated without a reduction.
When the low 7 bits wrap to 0, 16 is added and M is subtracted if the result
reaches M. When the offset wraps at 2^28, both remainders become 0. The
counter fills one kernel's load bank per cycle, so the load bank is full after
``HOP_KERNELS`` cycles. The store is emptied at the start and every survivor
is written with survival count 1. ``JOB_COUNT`` reaches the matcher as
written, and the matcher fills the last pass from the counter, so the count
is rounded up to a multiple of ``HOP_KERNELS`` and every pass is full. The
counter wraps at 2^28, so a rounded count above 2^28 checks the first
offsets from ``JOB_BASE`` again in the last pass. The done record counts the
hypotheses loaded, modulo 2^28.

A refine reads the stored hypotheses, ``HOP_KERNELS`` per pass. Each one
takes a slot of the stream for its remainders, so a refine pass lasts H +
``HOP_KERNELS`` cycles for H locked hits. Survivors are written back in
order from entry 0 with their survival count increased by one (at most 15).
The survivors of the passes so far never outnumber the entries read, so a
write never overtakes a read. In the last pass, kernels without a hypothesis
are marked empty and give no survivor.

When the last pass has drained, the matcher sends the search-done record,
frees the locked hits and lowers ``srch_running``.

Throughput
~~~~~~~~~~

The search throughput is measured at the pins, in a sustained sweep on every
slice at once. The testbench fills each slice's hit log with at least 32 hits
of one piconet, queues one sweep of at least 1,024 passes for that piconet on
each slice, and then sets ``CTRL.search_en``. For slice s, the checks are the
hypotheses checked (from its done event) times the hits in its log (from
``SL_STATUS``, read before the start). Its cycles run from the first core clock
edge after ``host_req`` rises for the ``CTRL`` write to the edge at which its
done event moves on ``evt_data``. Start-up, stalls and the event
path all count. The figure ``hypothesis_checks_per_cycle`` is the sum over
the slices of checks divided by cycles, and ``hop_kernels`` is 4 x
``HOP_KERNELS``. Their ratio must be at least 0.9.

A sweep loses cycles only to a hit written from a full buffer, a host read of
the hit log, a prediction (about 72 to 92 stream cycles each), and the start
and end of the job, including the register write and the event path.

======================================== ===========================
Run                                      Checks per kernel per cycle
======================================== ===========================
matcher unit testbench, 32 hits a pass   0.997
top-level testbench, run ``workload``    0.996 (15.93 checks per
                                         cycle over 16 kernels)
======================================== ===========================

Tracking
--------

A slice with ``CTRL.track_en`` set follows its piconets in windows of 16 half
slots. During the window before, the allocator reads the state word of every
piconet, chooses the assignments that Ongara-HTR interface, section Lane
allocation and tuning, defines, and reads the context of each chosen piconet
as one unsplittable sequence of four words. At the window start it gives each
lane its sync word. A lane clears its history when its piconet changes.

Predictions
~~~~~~~~~~~

During the window before, right after it reads a tracked piconet's context in
the scan that starts at that window's first half slot, the allocator asks the
kernels for the channels of the piconet. They must be in place before the
window's first load, which can come in the last half slot of the window before
(see Slot phase). The request carries the address, the map, N, the
adapted-hopping bit and the slot clock of the piconet's first slot in the
window (the first even value of CLKN + offset from the window start). Kernel k
uses the offset 2k, whose high part is 0, so R_G is 0, and gives the channel
of the slot 2k half slots later. A window whose context has an even offset is
predicted for nine slot clocks, its eight slots and the next window's first
slot (CLK + 16), which the last slot takes after an increment (see Slot
phase). With four kernels a request covers four slot clocks, so a window takes
three requests for each map. A prediction waits for the running pass to end
(see Matcher). The channels wait in the allocator until their slots come.

Each slot is predicted with the map in force at that slot's CLKN. This is the
newest queued update of that piconet whose instant is at or before the slot's
CLKN, or else the map from the table. A slot's CLKN s is at or after an
instant i when (s - i) mod 2^28 is below 2^27. The allocator makes requests
with the table's map and with each queued update of the piconet, and takes
each slot's channel from the request with its map. From its context request to
its last prediction pass for a lane, the allocator holds a lock that keeps a
due commit waiting (see Memories).

A map can also be queued after a lane's slots were predicted. The allocator
therefore keeps each lane's address and first-slot clock for the running and
the next window. When a ``MAP_COMMIT`` arrives for a piconet that a lane
tracks, the allocator predicts that lane's remaining slots again with the
staged map, from the instant on. The stored clock is the context's, which
can predate a step of the lane, so each slot is judged against the instant
at the half slot where the lane loads it: with the lane's parity and channel-index
shift for the running window, and with those that the lane takes at the
window start for the next window (see Slot phase). The new map is guaranteed
from a lead of 512 core cycles, under the rule of Ongara-HTR interface,
section Piconet table.

An offset step moves every slot of a lane by one half slot against CLKN, so
the slot next to a queued instant can change sides after it was predicted.
When a lane steps while its piconet has a queued update, the allocator
therefore predicts that lane's remaining slots again, for the running window
and, when the lane keeps the piconet, for the next one. It reads the
piconet's context again for the table's map, predicts every remaining slot
with that map and then with each queued update from its instant on, and
judges each slot at its half slot after the step, as above. A step made while
the scan reads the lane's piconet makes the scan read it again. With four
kernels each window takes a context read and up to nine prediction passes
(three with twelve kernels), about 3,300 cycles while a search runs and about
450 without one, and the running window is predicted first. Its channels must
be in place by the lane's next load, 2T - 296 samples after the step at the
earliest, which is 74,936 cycles at the reset lengths and 4,864 at the
shortest legal ones (T 300, ``TB_CYCLES`` 16). At those shortest lengths,
while a search runs, a second such step in the slice within that time, or a
step in the last two half slots of a window, whose next window must then be
predicted again as well, is not covered.

Tuning
~~~~~~

A listening lane loads once, at the window start. The allocator registers
the word in the cycle after the slice's tick (see Slot phase), so the pulse
reaches the pins from the slice's output register three cycles after the
timebase registers show the window's first CLKN. The slice masks every pulse
with its registered copy of ``cfg_track_en``, so no pulse follows the end of
tracking.

A tracking lane loads its tuning word once for each slot of its piconet, a
fixed advance before the slot begins at the piconet's sample phase (see Slot
phase). A load at the analyzer's half-slot boundary would cut the access code
of a piconet whose slots begin late in the analyzer's half slot (about 11%
of phases), and with clocks 20 ppm apart every piconet passes through those
phases.

Slot phase
~~~~~~~~~~

Let T be ``TB_SAMPLES`` and A the tuning advance, 24 samples. The sample phase
P of a piconet (0 to T - 1) is the sample of the analyzer's half slot at which
the piconet's slots begin. It is stored in bits 33 to 23 of entry 4p+3, above
the adapted-hopping bit (Ongara-HTR interface, section Piconet table).

Slot clock. A slot's CLKN is the half slot s with s + offset even, and its
channel is that of CLK = s + offset, as the predictions make it.
A search finds the offset from hits stamped with the CLKN of the detect, so
s is the half slot in which the slot's access code completes. A slot
therefore begins at sample P of half slot s when P is below T - 272, and at
sample P of half slot s - 1 when P is T - 272 or more (a late phase, whose
access code completes after the next tick). The wrap of P at T is thus
continuous: a phase that drifts from T - 1 to 0 moves the slot's start by one
sample, from the end of half slot s - 1 to the start of half slot s, with
the same slot clock. The jump of the slot's start by one half slot lies at
P = T - 272, where the access code's end crosses the tick. There the offset
that a search would find changes by one, and the slice steps the stored
offset to match (see Offset step), so that CLK = s + offset keeps naming the
same slot.

Tune point. The load for slot s comes at sample t = (P - A) mod T. It lies
in half slot s - 1 (an early load) when P is below A or P is T - 272 or more,
and in half slot s otherwise. Since A is at most 300 - 272 = 28, t is never
negative for a late phase, and a load never lies two half slots before its
slot.

Phase update. Every detect on a lane that tracks a piconet (not a listening
lane), for the piconet the lane follows, sets the phase to the stamp's sample
field less 272, plus T when the field is below 272, unless it is held (see
Offset step). T is taken from the time bus at every half slot, also while the
slice does not track. The top drives ``time_clkn``, ``time_sample`` and
``time_cycle`` straight from the timebase registers, and ``time_tick`` marks
the last cycle of each half slot. The slice registers the bus next to its
pins and ``time_tick`` twice, so its own tick marks the cycle in which its
copy of the bus first shows the new CLKN. In the cycle before, it registers
the last sample number of the half slot that ends, so it uses the length of
the half slot before (reset 1,250). The top opens the slice clock for these
cycles (see Clock gating). The lane's own phase
register takes the value in the cycle after the detect queue takes the record
(one to four cycles after the detect) and acts on its loads from then on.
``TB_SAMPLES`` should change only while tracking is off, since the stored
phases count in the old length. The table is written by a phase write (see
Memories). The detect comes at the first sample of the last sync symbol, up to
four samples before the sample that ends the access code, and the stamp is
taken eight cycles after that sample reached the pins, when the timebase may
have moved on by one sample. The phase therefore reads up to four samples
early and never late. This holds for a threshold well above the chance count
of 32, since a lower one can declare a detect before the sync word has ended,
and the phase then follows that detect.

Offset step. A detect on a tracking lane, for the piconet it follows, is
expected in the half slot s of its slot, so its stamp's CLKN bit 0 equals
offset bit 0. A detect whose stamp lies in the other half slot steps the
offset when it and the lane's detect sample (its phase plus 272, modulo T)
both lie within A samples of the tick, on opposite sides of it:

- The stamp's sample is T - A or more and the lane's sample is below A. The
  access code has moved to end before the tick, and the offset is
  incremented.
- The stamp's sample is below A, the lane's sample is T - A or more, and the
  stamp's CLKN is not exactly one more than that of the lane's last detect,
  modulo 2^28. The access code has moved to end after the tick, and the
  offset is decremented. A difference of 1 is a burst of detects through the
  tick and never steps, while 3, 5, 9 and so on are crossings after empty
  slots.

Any other detect in the other half slot (a response slot on the same
channel, or a false detect) is taken as a wrong detect. It steps nothing and
sets the phase. For the decrement's test the lane keeps CLKN bits 1 and 0 of
its last detect and counts the ticks since, up to 3. A record is taken less
than a half slot after its stamp, so with fewer than 3 ticks the two stamps
are at most 3 half slots apart and their low bits tell a difference of 1. Its last detect is every detect that it takes for its
piconet, stepped, held or wrong. A lane with no detect since a core reset,
since ``CTRL.track_en`` was set or since it took its piconet at a window
start passes the test, and its detect sample is then the table's phase plus
272.

A detect that meets a step rule is held when the allocator takes its record
in the first cycle of a window, or while the lane's last step still waits
for its table write, which normally ends within 26 cycles of that step's
detect. A held detect makes no step and leaves the lane's phase as it was,
so its phase write writes that phase back unchanged. The lane's next detect
across the tick meets the rule again and makes the step, so no crossing is
lost. With one lane detecting, the allocator takes a record in the cycle
after its stamp, so a detect stamped in the last cycle before a window
(CLKN 16n - 1, sample T - 1, cycle C - 1, C being ``TB_CYCLES``) is held.
Records of lanes that wait are taken one a cycle, lowest lane first, so
when other lanes of the slice detect within the three cycles before, a
stamp up to 4 cycles before the window can be held as well.

The lane flips its slot parity (offset bit 0) in the cycle after the detect
queue takes the record, together with the phase, and acts on it from then
on. When the step lands in the first half slot of a pair of the new parity,
that pair is armed at once, so the next slot is loaded, and otherwise the
pair in force is disarmed. The step is written to the table with the phase
(see Memories). The allocator requests a context only while no step waits
for its table write, so the next window's context holds every step made
before its request and none made after it. At a window start, a lane that
keeps its piconet keeps its own parity when it made a net step after that
request, and otherwise takes the context's parity.

For a step from odd to even by an increment, or from even to odd by a
decrement, every slot keeps its place among the window's slots and its
predicted channel. For the other two steps each slot moves by one place
against the predictions in force, and the lane shifts its channel index to
match: by +1 after an increment from even (the last slot of the window then
takes the ninth prediction, the next window's first slot), and by -1 after a
decrement from odd. At a window start the shift is set from the steps that
the next window's context has not seen: +1 after such an increment (lane
odd, context even), -1 after such a decrement (lane even, context odd), and
0 otherwise. Every slot is therefore loaded with its own channel, also after
an increment from even and after an increment followed by a decrement. When
the next window's context has not seen a decrement, that window's first slot
is the last slot predicted for the running window, and the lane loads it
from there in the last half slot, since its load is then early.

One load per slot. Each lane is armed at the start of every pair of half
slots (s - 1, s) of its piconet and makes exactly one load in the pair: in
half slot s - 1 when the load is early and the time bus reaches sample t, in
half slot s when it is not early and the time bus reaches sample t, and at
the start of half slot s when it was early but not yet made, because the
phase moved the tune point behind the time bus. A phase that drifts across
the analyzer's boundary, where the tune point moves from half slot s to
half slot s - 1 or back, therefore never skips a slot and never loads one
twice. The tune point is compared with the time bus on every cycle, so a
phase that moves by a detect takes effect for the next load not yet made.

Lane phase. A lane that keeps its piconet from one window to the next keeps
its phase register. A lane that takes a piconet it did not follow in the
window before starts from the phase in the table, read with the piconet's
context during the window before. The allocator keeps that phase plus 272
and reduces it modulo T again in every cycle, with the T of the half slot
concerned, because a ``TB_SAMPLES`` written just before ``CTRL.track_en`` is
set reaches the slice's T only at its second tick, after the first scan has
read the phases. A lane on the table's phase follows this conversion until
a detect sets its phase or a scan for a later window reads the lane's next
context.

Window rule. The slots of a window are unchanged: for each lane the eight
slots whose CLKN lies in the window, predicted during the window before. For a
piconet of even slot parity (offset bit 0 is 0) the pair of the window's first
slot spans the window boundary. When its load is early it falls in the last
half slot of the window before, at sample T - 296 or later, and the allocator
makes it from the next window's assignment and channel. So in the last half
slot a lane follows its next assignment when that tracks a piconet of even
slot parity and the lane does not listen in the running window. A slot of the
running assignment not yet loaded in that half slot (only when the lane
changes from a piconet of odd parity to one of even parity) is loaded at the
start of that half slot, at the pins two cycles after the change of CLKN, with
its own channel. A lane that listens in the running window makes the first
load at the window start, at once when it is early. The sync word, the piconet
and the history clear still change at the window start, so the first access
code of a piconet new to a lane, when it begins in the half slot before, loses
its samples before the window start and gives a detect only when the rest
still reaches the threshold.

The scan for the next window starts at the first half slot of the window
before. The exception is the scan after the one that ``CTRL.track_en``
starts: it waits for the slice's second tick since tracking started, when T
is settled, so it can start one half slot late. The predictions therefore
end long before sample T - 296 of the last half slot, which is the point by
which they must be made. A map
re-predicted for a ``MAP_COMMIT`` must likewise be in place before the first
load of a slot at or after its instant, up to 296 samples before CLKN
reaches the instant, so the lead of Ongara-HTR interface, section Piconet
table, counts from there.

Advance. A is the constant ``TUNE_ADVANCE`` of ``htr_pkg``, 24 samples (6 us
at 4 Msps), not a register. It is derived from the converter bank's settling
time, 2 us (8 samples) from a ``tune_load`` pulse at the pins until its
samples are on the new channel:

=============================================== =========
Item                                            Samples
=============================================== =========
converter bank settling after ``tune_load``     8
allocator to the pins (2 cycles) and the bank   1
phase read late                                 0
drift reserve: 187 ms without a detect at       15
20 ppm (80 samples a second)
advance A                                       24
=============================================== =========

The upper bound is 28, so that a late phase's load stays in the half slot
before its slot at the smallest ``TB_SAMPLES`` (300). A load later than
planned by up to 8 more samples still gives a detect, because the 16 samples
of the preamble are not correlated. A load earlier than planned costs nothing
while the lane holds its channel until the slot's access code has ended.

Load timing. The allocator compares t with the sample field of the slice's
registered copy of the time bus and registers the pulse and the channel in
the cycle after the copy first shows sample t of the load's half slot, so
``tune_load`` reaches the pins from the slice's output register two cycles
after the timebase registers hold (CLKN, t, cycle 0), one cycle sooner than
a listening lane's load after its tick. A load made at once at the start of
half slot s comes at the same time as one with t = 0. In the first cycle of
a window (the tick of a CLKN with bits 3 to 0 at 0) no load falls due, so a
load due there comes one cycle later. Internally the lanes keep the detect
sample (P + 272, modulo T) instead of P, so that the tune point needs no
modulo: a load is early when that sample is below 296, and the time bus has
reached t when its sample plus 296, less T for an early load, is at least
the lane's detect sample.

Lanes
-----

A lane takes one strobed sample of 8-bit I and Q every 34 cycles (4 Msps, four
samples per symbol). The discriminator forms d(n) = I(n)Q(n-1) - Q(n)I(n-1),
and the slicer output is the sign bit of d(n). The correlator holds the last
256 slicer bits, which are 64 symbols at each of the four sample phases, and
compares the 64 taps of the current phase with the sync word. The popcount is
a carry-save tree registered every three or four adder levels. A detect is
declared when the count reaches ``SL_THRESH``. The lane then declares no other
detect for three samples, because the sample phases next to the symbol centre
see the same access code.

=========== ===========================================================
Cycle       Stage
=========== ===========================================================
0           sample on the lane pins
1           slice input register, the port register of the lane pins
2           discriminator products
3           difference and slicer bit
4           history shift and XNOR with the sync word
5 to 7      popcount, three registered stages
8           threshold compare and hold-off
9           detect record with its stamp
=========== ===========================================================

Each lane pin passes through one port buffer in the top straight to the
slice's pin, so the slice's input register is the port register. It loads
the lane's sample in every cycle while the slice's registered copy of
``cfg_track_en`` is 1, and a registered copy of the strobe
(``sample_valid``) marks the strobed sample, so that the register's clock
gate takes no enable from a pin (see Clock gating). The
detect record is loaded in cycle 9. Its stamp is taken from the slice's
registered copy of the time bus, which the top drives straight from the
timebase registers, so the stamp is the timebase value of cycle 7 and the
detect latency is 7 cycles, five below the limit of 12. The top-level
testbench gives 7 cycles in every run (``FIGURE detect_latency_cycles``) in
sign-off's bench check of both levels on commit ``bf87b7f``. The timebase
counts exactly as Ongara-HTR interface, section Timebase, defines.

A lane's clock gate is enabled by the OR of its stage-valid bits, computed on
the slice clock. The slice input register (cycle 1) sits outside the lane
gate, so a strobe wakes the lane, which then runs for about ten cycles and
stops until the next sample.

Records and events
------------------

Each lane holds its last detect record until the detect queue
(``htr_det_queue``) takes it into its four entries. Records enter the queue
one per cycle, lanes in order of number, with the matcher's survivor and done
records among them, in the order they are made. A detect record that finds the
queue full is dropped and counted in ``SL_DET_DROPS``. The matcher's records
wait instead, and the matcher stops its stream while one waits.

The queue sends a record on ``det_*`` only while it holds a credit. It holds
four credits after reset, one for each entry of the slice's FIFO in the
result merge, and the merge returns one on ``det_credit`` when a record
leaves that FIFO. The merge serves the four FIFOs round robin. The formatter
fills in the slice and the high lane bits, and queues the word in its
32-entry FIFO, which feeds a two-entry skid buffer at the pins. ``evt_ready``
drives the skid buffer's load enable directly, because a registered ready
would send a word twice or lose one.

Two changes keep the merge's grant off the long wires to the formatter. The
merge reads the granted FIFO entry one cycle after the grant, from
registered slice and entry numbers. The entry is still intact then, because
the slot that a grant frees loads again at the earliest at the clock edge
that ends the cycle in which it is read. The
formatter's ``space`` flag is a register, and it counts the two words that
the merge may still have on their way. Together the two changes took the
top's placed worst slack from -0.59 ns to -0.03 ns (see Placement runs).

Memories
--------

============== ====================================== ================================
Instance       Macro                                  Contents
============== ====================================== ================================
``u_pico_ram`` ``RM_IHPSG13_1P_256x64_c2_bm_bist``    piconet table, 64 piconets of
                                                      four words
``u_hit_ram``  ``RM_IHPSG13_1P_256x48_c2_bm_bist``    hit log, 256 hits
``u_hyp_ram``  ``RM_IHPSG13_1P_256x32_c2_bm_bist``    hypothesis store, 256 offsets
                                                      with survival counts
============== ====================================== ================================

Each macro stands behind its own wrapper. The wrapper ties ``A_DLY``, ``A_BM``
and ``A_BIST_BM`` high, so every write is a whole word, drives ``A_BIST_CLK``
from the same gated clock as ``A_CLK``, and asserts ``A_MEN`` only in a cycle
with a read or a write. The read and write enables count as SRAM enables too,
so ``A_REN`` is asserted only for a read and ``A_WEN`` only for a write, on
both ports. The macro's write-through operation (both at once) is never used.
``A_DOUT`` goes straight into a register placed
beside the macro, so read data is valid two cycles after the request. The
word formats are those of the package and of Ongara-HTR interface.

Every macro has one port, and its users are arbitrated with a fixed priority.
In the hit log and the hypothesis store, a host read that meets a write to
the same entry goes first and returns the old word. In the piconet table the
host comes last, so a host read that meets a commit returns the new map.

.. list-table:: Piconet table priority (``htr_pico_arb``)
   :header-rows: 1
   :widths: 8 30 62

   * - Order
     - Requester
     - Access
   * - 1
     - a sequence already started
     - runs to its end, up to five cycles, also through a core reset
   * - 2
     - staged-map commit
     - a read of entry 4p+3, one idle cycle, and entries 4p+2 and 4p+3 in
       two back-to-back writes, which set the adapted-hopping bit and keep
       the sample phase read in the first cycle (four cycles)
   * - 3
     - allocator
     - context read of entries 4p to 4p+3 in four cycles, or one state read
   * - 4
     - matcher
     - context read of entries 4p to 4p+3 in four cycles
   * - 5
     - host
     - one read, or one 64-bit write
   * - 6
     - sample phase write (allocator)
     - a read of entry 4p+3, two idle cycles, and a write of entry 4p+3 with
       the new phase in bits 33 to 23 and bits 22 to 0 as read (four
       cycles). With an offset step, entry 4p is read in the second cycle
       and written in the fifth with the offset incremented or decremented
       and the other fields as read (five cycles).

A running sequence always completes, and the order above decides only between
sequences. The arbiter takes every request into a register of its own at one
edge and grants at the next, from those registers alone (see Clocks, resets
and modes). A due commit also waits while the allocator holds its lock for one
lane, from its context request to its last prediction pass. The allocator and
the matcher each start at most one sequence in any 16 cycles, and at most two
commits are due at one half-slot start. A host access to the table therefore
waits at most 1 + 5 + 2 x 4 + 4 + 4 = 22 cycles, which keeps the slice's reply
within its 48 cycles. A phase write delays a host access only as the running
sequence.

Every macro write is a whole word, so the two writers of entry 4p+3 that do
not own the whole word, the commit and the phase write, read it first and
write it back inside their own sequence, and neither can lose the other's
field. A host write of entry 4p+3 writes the phase too. An offset step is
likewise applied to the offset that entry 4p holds when the phase write
reads it, so a host write of entry 4p that the arbiter serves first is
stepped, and one served after it replaces the step.

A phase write is requested for each detect that sets a lane's phase (see Slot
phase). Each lane has one waiting write, which the allocator requests lowest
lane first, one at a time. It offers the lane's piconet and phase until the
arbiter takes the request, one edge before the grant, and the arbiter keeps
both from that edge in its address and data registers. A newer detect on the
same lane before that edge replaces the value, so the table takes the newest phase. A waiting write is
dropped when its lane changes piconet at a window start or ``CTRL.track_en``
is cleared before it is requested. A requested write is always carried out,
with the piconet and phase of its lane when the arbiter takes it, so a lane
that changes piconet between request and grant writes the new piconet's phase as read from
the table. At priority 6 it waits at most for the running sequence, two
commits, one allocator and one matcher read and one host access, and the
cycle in which the arbiter takes it, 26 cycles, so the table's phase lags a detect by no more than that,
except for a dropped write. An offset step rides on the phase write of its
detect and is dropped with it. A lane that changes piconet between request
and grant withdraws the step, so it never lands on another piconet. The
arbiter's clock gate is opened by a waiting request as by any other.

Assertions in the arbiter check in every testbench run that a context read
issues four consecutive reads with no write among them, that a commit reads
entry 4p+3 in its first cycle, is idle in its second and writes in its third
and fourth cycles back to back, and that a phase write reads entry 4p+3 in its
first cycle, is idle for two cycles and writes entry 4p+3 in its fourth. With
an offset step the phase write reads entry 4p in its second cycle and writes
it in its fifth, and otherwise it leaves both cycles idle. Each sequence's
first cycle holds the piconet, address and data of the request that the
arbiter took at the edge before its grant, and no sequence starts once the
reset has been seen.

.. list-table:: Hit log priority (matcher)
   :header-rows: 1
   :widths: 8 30 62

   * - Order
     - Requester
     - Access
   * - 1
     - host
     - one read
   * - 2
     - hit buffer, full (``hit_urgent``)
     - write of the oldest hit at the tail
   * - 3
     - matcher
     - pass reads, one per cycle
   * - 4
     - hit buffer, not full
     - write of the oldest hit at the tail

.. list-table:: Hypothesis store priority (matcher)
   :header-rows: 1
   :widths: 8 30 62

   * - Order
     - Requester
     - Access
   * - 1
     - host
     - one read
   * - 2
     - matcher
     - refine loads and survivor writes

Staged map updates
~~~~~~~~~~~~~~~~~~

Slice control keeps a queue of two staged updates. ``MAP_COMMIT`` copies the
staged map, its instant and the piconet into a free entry and counts N from
the map. When both entries are in use, ``MAP_COMMIT`` is refused at once and
sets ``SL_STATUS.map_refused``. An entry is committed as soon as its instant
has come (at once for an instant already past), after any allocator lock, as
a read of entry 4p+3 and two back-to-back writes. Both entries are compared
with CLKN at every half slot, so each update is committed at its own instant,
and when both are due the older goes first. A younger update whose instant
comes first is committed then and frees its entry. The commit sets
the adapted-hopping bit in entry 4p+3. Both entries may hold updates of one
piconet. Two queued updates of one piconet must have their instants in queue
order.

The slice's ``det_busy`` also stays high while an update is queued, so the
top keeps the slice clock running until the update is committed at its
instant.

Clocks, resets and modes
------------------------

============ ======== ============================= ============================
Clock        Port     Functional mode (``func``)    Scan shift mode (``shift``)
============ ======== ============================= ============================
core         ``clk``  7.35 ns (136 MHz)             40 ns, from the tester
host         ``hclk`` 40 ns (25 MHz), asynchronous  40 ns, from the tester
============ ======== ============================= ============================

Setup uncertainty is 0.22 ns and hold uncertainty 0.05 ns on every clock in
both modes. In ``shift``, ``test_mode`` and ``scan_en`` are 1 by case
analysis, and in ``func`` both are 0. Memory BIST runs in ``func``.

``rst_n`` resets the core domain and ``hrst_n`` the host side of the register
port. Both assert asynchronously and are released through two-flop
synchronizers (``htr_reset_sync``) in the top. When ``test_mode`` is 1 each
synchronizer's output is the raw pin, which the tester holds inactive, so a
shifted 0 never resets the chains. SRAM contents survive a core reset, but
the hit log and the hypothesis store count as empty after it, because their
pointers are reset.

The table arbiter's sequence registers have no asynchronous reset, so a
piconet table sequence that has started when ``rst_n`` falls runs to its end
during the reset. A reset that falls near a clock edge can reach some
registers of that edge and not others, so the grant never reads a signal that
``rst_n`` clears. Each request passes one register of its own, the fields that
a requester may change while it waits (the allocator's and matcher's piconet,
the phase write's piconet, phase and step) are copied at the same edge, and
the grant loads only from these registers, from fields that their requesters
hold without asynchronous reset, and from the first register of the slice's
reset count, which holds ``rst_n`` as last seen on the clock. A request is
thus granted with its own fields or not at all, at any reset time. No grant is
made once that register has seen the reset, so a sequence starts in reset
only at the first edge after ``rst_n`` falls, from a request taken before. The
commit request, the map queue's valid bits and the half-slot length, which
the grant or a running commit reads, are cleared with the sequencer rather
than by ``rst_n``. A write sequence ends within 5 table-clock edges of its
grant. The sequencer, the commit request and select, the queue's valid bits
and the half-slot length are cleared at the sixth edge in reset, so they
leave reset known from any power-up state. ``rst_n`` at its
minimum of 4 core cycles gives the slice at least 6 clock edges in reset,
through the top's two synchronizer stages, since its gates are open then. A commit therefore leaves
entries 4p+2 and 4p+3, and a phase write with an offset step entries 4p+3
and 4p, with the old or the new content, each whole.

The host-side address, data and write registers have no reset and load only
when a new request is seen while the port is idle. The request is synchronized
into ``clk``, and the core captures the held values when the synchronized
request rises. The core finishes every access that it has started, within 64
core cycles. A slice replies within 48 of them, counted from ``cfg_valid`` at
its pin to ``cfg_done`` at its pin, and its control starts two cycles after
``cfg_valid`` (see Clock gating). The register port takes three cycles from
the synchronized request to ``cfg_valid`` at the slice, and three from
``cfg_done`` at the slice to the acknowledge, so an access to a slice register
ends within 54 cycles.

The first of the three cycles after the reply is a register stage per slice,
which takes the slice's ``cfg_done``, ``cfg_err`` and ``cfg_rdata`` beside
the slice, before they run the length of the east column to the port (see
East column). The done and error bits of the stage are reset. Its data
register has no reset and loads in every cycle of an access to its slice,
from ``cfg_valid`` to ``cfg_done``, so the last load takes the reply. The
load enable is a top register, since the clock gate of the data register
must not take its enable from a slice pin.

The second of the three cycles is the end stage that every access passes
(``access_done`` and ``access_rdata``), which has no reset. The read data
(``core_rdata``) and the acknowledge (``core_ack``) have no reset either and
load only from that stage, and ``core_ack`` also takes ``rst_n`` as a
synchronous term. A core reset between the acknowledge and the host's sample
therefore cannot clear the read data. A reset that falls near the edge at
which the stage loads can tear the stage, but ``rst_n`` is then still low at
the next edge, so ``core_ack`` stays 0 and the access runs again after the
reset. A reset that falls near that next edge finds the stage settled, so
whichever value ``core_ack`` takes, ``core_rdata`` holds a whole word. An
access acknowledged before the reset is not run again. The acknowledge is
synchronized back into ``hclk``. The minimum length of ``hrst_n`` (640 ns) covers the longest access
(64 x 7.35 = 470 ns), the request synchronizer (15 ns) and the acknowledge
synchronizer (80 ns), 565 ns in all. A request after a host reset therefore
never meets a stale acknowledge.

Memory BIST is accepted only when ``CTRL`` is 0, no job is queued or running
and no slice access is in flight. The controller raises ``bist_mode``, waits
8 cycles, runs March C- and lowers ``bist_mode`` 8 cycles after the last
operation. The slice collar raises ``A_BIST_EN`` after ``bist_mode`` and holds
``A_MEN`` and ``A_BIST_MEN`` low for two cycles on each side of every
``A_BIST_EN`` edge, as the macro requires. While BIST runs, the register port
answers slice accesses itself with the failure of Ongara-HTR interface. March
C- ends with every word 0, so the piconet table is left empty, and the
matcher empties the hit log and the store when ``bist_mode`` falls.

Clock gating
------------

Gates are ``sg13g2_slgcp_1`` behind ``htr_clock_gate``, with ``SCE`` driven by
``test_mode``. The enable of every gate, the register groups of synthesis
included, is formed only from registers clocked by the gate's parent clock,
never from a slice input pin or, at the top, a slice output pin, so no
enable path crosses the slice boundary. The enables of the top's and the
slice's own gates come straight from a register and are computed one cycle
ahead, because a gate high in the tree is clocked early and its enable is
the worst setup path. At least 90% of the flops at each level are behind a
gate.

Four register groups follow the rule by loading more often than their data
changes. The slice loads its lane samples in every cycle while tracking (see
Lanes), its register-bus fields at the end of the cycle after ``cfg_valid``,
under its registered copy, and its search fields from the bus in every cycle
while no job is pending, holding them from ``srch_start`` until the matcher
takes the job. The result merge loads the free entry at each FIFO's write
pointer after every cycle in which that slice was clocked, and ``det_valid``
only moves the pointer. The project check ``make own-gate-enables``
synthesizes both levels up to clock gating as the flow does and fails when a
gate's enable cone reaches a slice input pin, or at the top a slice output
pin, without passing a register. Its bad case (``make own-gate-enables-bad``)
loads these four groups from the pins and must fail.

============ ======================================= ==============================
Level        Gates                                   Enable
============ ======================================= ==============================
1 (top)      one per slice, at its east edge, and    slice busy conditions below,
             one per top unit                        unit activity
2 (slice)    one per lane, one for the matcher, one  lane stage-valid bits, the
             for the table arbiter, one for the      matcher's registered OR, unit
             allocator                               activity
3 (groups)   register groups, from synthesis         the group's load enable
============ ======================================= ==============================

The placed slice has 175 clock gates, of which 168 were inferred by synthesis
(see Placement runs).

The matcher's gate is open in the cycle after any of ``busy``,
``srch_req``, ``pred_req``, ``hit_valid``, ``host_req`` or ``bist_mode`` is 1.
Every request to the matcher is therefore a level held until its
acknowledge, and ``busy`` is 1 whenever anything inside is in motion.

The unit and lane gate enables in the slice reset to 1, so every unit is
clocked while ``rst_n`` is low and its gate closes in the first cycle after
release in which the unit is idle. A gate held closed through reset would
leave a unit's registers without a clock, so a slice reset from power-up
could keep a random state in registers that have no reset.

The slice gate stops the whole slice, its port registers included. The top
therefore opens it one cycle before it sends a request or a credit
(``cfg_valid``, ``srch_start``, ``det_credit``, ``bist_valid``), and keeps it
open while any of these holds:

- the slice's FIFO in the result merge holds a record,
- a ``det_credit`` pulse was sent in the last 4 cycles,
- a register access to the slice is outstanding,
- a job runs on the slice,
- ``cfg_track_en`` is 1,
- ``det_busy`` is 1,
- BIST runs,
- the timebase is in the last cycle of a half slot or one of the two cycles
  after it, so that a stopped slice takes the half-slot length and clears
  its tick (see Slot phase).

The 4 cycles after a credit cover the slice's input register, its credit
counter, the ``det_busy`` register and the top's enable register. Without
them a credit returned to a stopped slice is lost, and its record port hangs
once all four credits are gone.

In idle (``CTRL`` 0 and empty tables) every slice gate is closed except for
these three cycles in every half slot, and no SRAM enable is asserted.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Path or item
     - Budget
     - Note
   * - core clock period
     - 7.35 ns
     - slow corner, 1.08 V, 125 C
   * - placed worst slack at the slow corner
     - -0.37 ns or better
     - 5% of the period, with scan flops, gates, 5% OCV and uncertainty
   * - SRAM read
     - 5.2 to 5.4 ns
     - ``A_DOUT`` into a register beside the macro, no logic between
   * - SRAM input hold
     - 1.05 ns data, 0.85 ns address
     - about 150 delay cells per SRAM against 0.4 to 0.5 ns clock-to-output
   * - lane samples in
     - 3.3 ns input delay
     - through a port buffer into the slice's input registers
   * - tuning words out
     - 2.9 ns output delay
     - from the slice's allocator registers through a port buffer
   * - events in and out
     - 3.7 ns
     - ``evt_ready`` to the skid buffer's load enable has 7.35 - 3.7 - 0.22
       = 3.43 ns
   * - register port
     - 16 ns in and out
     - on ``hclk``
   * - slice boundary
     - half the period on each side
     - every slice port registered next to its pin
   * - logic between flops
     - 12 to 15 gate levels
     - pipelined in the RTL before the first full run
   * - clock insertion delay
     - 5.1 ns at most
     - from ``clk`` to any register, flat across the levels (estimate 3.3
       to 4.4 ns)

Floorplan
---------

Utilization is standard-cell area after placement (scan flops in, before the
clock tree) over core area less macro and channel area. It is 56% in the slice
and 61% in the top, and the outlines follow from these two figures. The first
outline was derived from the unit estimates. Both levels came out larger than
estimated, so the outlines now set are derived from the placed cell area, and
the estimates stand beside them.

Slice outline
~~~~~~~~~~~~~

By first estimate a slice has about 4,900 flops at 63.5 um² each as scan
flops and 12,600 other cells at about 9 um², which is 311,150 + 113,400 =
424,550 um² of cells. At 56% they need 758,100 um² of placeable area. The
three SRAMs add

- 256x64: 784.48 x 118.78 = 93,180 um²,
- 256x48: 596.48 x 118.78 = 70,850 um²,
- 256x32: 416.64 x 118.78 = 49,489 um²,

or 213,519 um² in all, so the slice needs 971,600 um². The shape follows from
the die. Four slices are stacked with three 30 um channels, and a 40 um power
ring, a 20 um strip on the west and a 170 um east column are added. For a
slice of w x h the die is (w + 270) um wide and (4h + 170) um high. A ratio
of 1.5 gives h = 634 um and w = 1,533 um, which is rounded to 1,520 x 640 um
(972,800 um², 55.9%). The width holds the piconet table and the hypothesis
store side by side on the north edge (1,201 um) with 319 um to spare, and
leaves 640 - 2 x 118.78 = 402 um of logic rows between the north and south
SRAM strips.

The placed slice at four kernels has 31,103 logic cells with 7,368 scan
flops (see Placement runs). Its outline was first 2,024.64 x 812.70 um.
Storing each lane's context for two windows then raised its utilization to
58.6%, so the slice was widened to 2,106.72 um, where the first clean
placement reached 55.8% (see Placement runs). That is the slice of all
three passes to GDS.

The slot-phase retune then added about 1,500 cells, most of them in the
allocator. They took the placed cells to 57.2% of the 2,106.72 um outline,
and a trial global route kept 8 overflows after 30 rounds at the boundary
between the lanes and the kernels. These two figures come from a trial noted
in the slice's flow configuration, which has no run record. The slice is
therefore as wide as its outline limit of 1.74 mm² allows on the 0.48 um
site grid, 2,140.8 x 812.7 um (1,739,828 um², 172 um² under the limit). The
wider outline adds about 27,400 um² of core, which takes the same cells from
57.2% to about 56.2% (an estimate, since no slice has yet been placed on this
outline). The height is unchanged, so 812.70 - 2 x 118.78 = 575 um of logic
rows remain between the SRAM strips, and four slices still stack into a die
near 1.5:1 (see Top and die).

============================== ================= ===================== ======================
Figure                         First estimate    Previous outline      Outline now set
============================== ================= ===================== ======================
outline                        1,520 x 640 um    2,106.72 x 812.70 um  2,140.8 x 812.70 um
logic rows between the SRAMs   402 um            575 um                575 um
TopMetal1 corridors            one               one, 40 um wide       six, 60 um wide
utilization                    55.9%             55.8%, then 57.2%     about 56.2% (estimate)
lane region / rest             near 56% each     54.2% / 57.2%         58.3% / 58.4% (1)
============================== ================= ===================== ======================

(1) The fifteenth pass's floorplan check at global placement, with the
allocator outside the lane region but for its launch registers; the whole
slice then read 58.4%, against the target of 56% and its band of 3 points.

Top and die
~~~~~~~~~~~

The four slices stand one above the other along the west side, slice 0 at
the south, all in R0, with channels of 26.46 um (seven rows) between them.
No standard cell is placed in the channels. The core is exactly as high as
the stack, 4 x 812.70 + 3 x 26.46 = 3,330.18 um. West of the slices a buffer
strip of 11.52 um holds only the lane and tuning port buffers and the cells
that repair adds on those nets. It has no register and no clock pin. East of
the slices a column of 162.72 um holds the rest of the top. The ring stands
in a margin of 20.16 um on the west and east sides and 22.68 um on the south
and north sides.

The strip and the column together are sized from the top's cell area. The
top's cells at global placement, scan flops in and the lane and tuning port
registers out, come to 354,962 um² (see Top floorplan at 61%, section
Outline). At 61% they need 581,900 um² beside the slices, which over the
core height is 174.7 um. On the 0.48 um site grid this is 174.24 um (363
sites), and the top then stands at 354,962 / 580,251 = 61.2%. The strip
takes 11.52 um of it (24 sites, about three row heights), which holds the
400 port buffers level with their pins together with the repair buffers and
hold delay cells on the same nets (456 cells in trial E of that record). The
column takes the other 162.72 um.

The die follows from the slice's width, which the flow reads from the
slice's LEF, so a change of the slice's outline needs no edit at the top:

- width 20.16 + 11.52 + 2,140.80 + 162.72 + 20.16 = 2,355.36 um,
- height 22.68 + 3,330.18 + 22.68 = 3,375.54 um,
- area 7.951 mm² against the limit of 8.05 mm², height to width 1.43.

In the passes to GDS the lane and tuning port registers stood in the top,
in a fenced strip of 80.64 um, which from the second pass had a clock trunk
of its own through the middle channel. Routing in that strip and in the
east column then set the outline rather than cell area, and the top reached
only 32.65% in the first pass and 32.67% in the third (see First pass to GDS
and Third pass to GDS). The port registers are now the slices'
own boundary registers (see Lanes), so the strip holds buffers only.

======================= =================== ===================== ===================== =====================================
Item                    First estimate (um) Third pass (um)       Now set (um)          Derivation of the size now set
======================= =================== ===================== ===================== =====================================
slice                   1,520 x 640         2,106.72 x 812.70     2,140.8 x 812.70      the slice's outline limit
channels between slices 30                  26.46 (seven rows)    26.46 (seven rows)    three, no standard cells
buffer strip            20                  80.64, registers      11.52, buffers only   three row heights of port buffers
east column             170                 292.8                 162.72                rest of 174.24 um at 61%
ring margin             40                  20.16 and 22.68       20.16 and 22.68       7 um ring lines on two layers
block                   1,790 x 2,730       2,520.48 x 3,375.54   2,355.36 x 3,375.54   slice width plus strip, column and
                                                                                        margins
utilization             61.1%               32.67%                61.2%                 at global placement
======================= =================== ===================== ===================== =====================================

Each lane and tuning pin is placed on the west edge on Metal3, level with
its slice pin, so only its port buffer and a few tens of microns of wire lie
between them. ``clk`` and ``rst_n`` are at the middle of the east edge, the
event pins within 200 um of it, and the register port and test pins on the
north edge above the column.

East column
~~~~~~~~~~~

The top's placement regions are drawn before global placement, sized by
cell area. The ports are buffered first, so that each lane and tuning buffer
can join the strip's region. The cells are sorted into the groups below, and
every region is exclusive.

================ ============================================================= ==========================================
Group            Cells                                                         Region
================ ============================================================= ==========================================
strip            lane and tuning port buffers                                  the whole strip
slice s          cells on nets that reach slice s alone: its clock gate, its   the column item beside slice s's pins
                 register-bus, search and BIST stages and its reply stage
store banks      the event store by data bit, four bits a bank, each bit's     half of the bits south of the event
                 30 flops with its read tree                                   group, half north of it
event            the result merge, whole, and the rest of the event formatter  middle of the column, by the event pins
                 with its output stage
schedule         timebase and search scheduler                                 north of the store
north            register port (both sides), BIST controller, host reset       north end, under the north pins
                 synchronizer
================ ============================================================= ==========================================

A cell that belongs to no group joins the group that most of its neighbours
on nets of up to 16 pins are in. Resets, scan enables and clocks carry no
vote. Cells still left over join the event group. The items are stacked
south to north at one density, each as high as its share of the column's
cell area and cut on row boundaries. The regions are removed before the
clock tree, because the tree's buffers join no group.

Two choices in the column differ from the first floorplan, and both were
decided on the trials of Top floorplan at 61%:

- The result merge stays whole at the middle. Its round-robin grant reads
  and updates all four FIFOs in one cycle, and with each FIFO beside its
  slice that loop spanned 2.5 mm (-1.72 ns at placement, trial A1).
- The event store is laid out by data bit and not by entry. A bit's 30 flops
  share their D net, so the bit's write net and read tree stay in its bank,
  and only the selects and the 30 gated clocks run along the column. This
  cut the nets across the column's busiest line from 1,624 (trial C) to 662
  (trial E), and trial E placed with a worst slack of -0.06 ns at the slow
  corner.

Routing of the column
~~~~~~~~~~~~~~~~~~~~~

This floorplan does not yet route at 61%. Trial E of Top floorplan at 61%,
which has the layout that the flow now draws, overflowed in global routing
(27,747 at round 10, 7,347 of it in the column), and the run was stopped at
round 12.
A diagnostic column of 200.16 um (50.4%, below the target) still overflowed
by 15,663 at round 10, nearly all of it vertical, between y = 1,800 and
2,400 um.

The cause is the slices' interfaces along the column. At y = 2,000 um in
trial E, 626 nets cross against about 660 vertical tracks, and about 420 of
them join slice pins to the top: ``det_data`` to the merge, ``cfg_*`` to the
register port (most of it ``cfg_rdata``), ``srch_*`` from the scheduler, the
time bus, and the repair buffers on these nets. Their number is set by the
slices' pins and height, not by where the top's cells stand, so no layout of
the column alone brings the crossings below about 80% of its tracks.

A change to the RTL that carries fewer slice signals along the column was
proposed: a read-data chain in place of four ``cfg_rdata`` buses, search
commands written over the register bus, a timebase copy in each slice and a
banked event store. It was reviewed before any part of it was built, and all
seven failing cases found against it hold (Ongara-HTR design review, cases
CR1 to CR7). The last of them finds that the first three parts would leave
about 460 nets at the busiest line, 70% of its tracks, while the 200 um
column overflowed at about 76%. The change is not built. Until a global
route at 61% is clean, the top's outline is not proven, and design review
case DR19 stays open.

Every trial of that record ran on the previous slice's views (the
2,106.72 um outline), and none of them had the power grid below, whose
column trunks take about 21 um of the column's TopMetal1 and whose via
stacks block part of Metal2 to Metal5 under every trunk.

Inside the slice
~~~~~~~~~~~~~~~~

============== ================================= =============== ======================
Instance       Position                          Orientation     Pins face
============== ================================= =============== ======================
``u_pico_ram`` north-west corner                 R0              south
``u_hyp_ram``  north-east corner                 R0              south
``u_hit_ram``  south edge, under the kernels     MX              north
============== ================================= =============== ======================

The lanes take the west end, next to the lane pins, with the piconet
table's wrapper, the allocator's 32 tuning-word and load launch registers
and the cells between those registers and the west pins (the load strobe's
mask). The rest of the allocator, the kernel array and the matcher take
the rest of the slice, so the allocator lies between the lanes and the
kernels, the matcher and the map queue that it talks to. The kernels
therefore sit between the hit log that feeds them and the hypothesis store
that they update. The boundary between the two parts is a placement region
drawn from the synthesized cell area of its members, so that both sides
reach about the same utilization at global placement, where the floorplan
check measures them. All other slice pins are on the east edge, within the
band between the SRAM strips. The rows beside each pin row are kept for the
hold delay cells. Each SRAM blocks Metal1 to Metal4. A trial global route
of the four-kernel slice had no overflow (Metal3 at 50%), so no cell
padding was added (see Placement runs). With the slot-phase retune, the
previous outline overflowed at the boundary between the lanes and the
kernels (see Slice outline). Up to the fourteenth pass the whole allocator
was fenced with the lanes; every net between it and the kernels, the
matcher and the map queue then crossed the boundary, where the global
router overflowed and the detailed router spent most of its time (the
fourteenth-pass run record). The change was read from the requirements,
this plan and the change alone (the design review, findings on the
allocator's placement) and built in the fifteenth pass (its run record).
The hit word is registered once per pair of kernels.

Clock tree
~~~~~~~~~~

The top's tree starts at ``clk`` in the middle of the east edge and stays in
the east column. No clock crosses a slice or a channel, and none reaches the
buffer strip. The trunk through the middle channel that clocked the strip's
port registers in the second and third passes is gone with those
registers.

Before the tree is built, each slice's clock gate is moved beside the
slice's ``clk`` pin at its east edge, and an ``sg13g2_buf_16`` is placed
between the gate and the pin. The pin is a heavy load for the gate (190 fF
in the slice's timing view), and the tree builder leaves a net with one sink
alone. The top's own registers hang on a delay cell
(``sg13g2_dlygate4sd3_1``) and one ``sg13g2_buf_16`` stage at the root,
placed 20 um west of the ``clk`` pin, and the tree builder balances them
below it. The slice gates stay on the root's shallow tree, so the slices'
clocks do not wait for the depth of the top's register tree. A slice's
boundary registers are clocked about 4 ns after the ``clk`` pin at the slow
corner (its gate and its own tree), the top's registers about 2.2 ns without
the delay cell, and the cell (about 0.8 ns at the slow corner) gives that
skew back to the paths from slice outputs into the top. More delay would
fail the lane strobes, whose input delay counts from the mean arrival at
the top's registers (the eighth-pass run record).

Placement leaves a clock gate with its module, so a gate can stand far from
its registers. A gate whose registers all belong to one slice's group joins
that group, and after the tree each gate whose net still spans more than
300 um gets an ``sg13g2_buf_16`` beside it that drives the wire.

The tree builder does not add the slices' latency, which the slices' own
trees cover. In the first pass a tree that balanced it clocked the top's
registers 6.1 to 11.9 ns after the port (see First pass to GDS). The tree
keeps its buffers off the slices, clusters up to 8 sinks, and places buffers
up to 200 um apart. Its root nets get no wider spacing rule, because in the
second pass such nets held most of the detailed router's last markers (see
Third pass to GDS, section Top flow).

After the tree, hold on the lane inputs is the tight side of the west ports,
and hold repair puts its delay cells in the strip's rows. In trial E of Top
floorplan at 61%, on the previous slice's views, four delay cells met it at
both corners, and the worst setup after the tree was -1.16 ns at
``u_search_sched/srch_start[0]``, which stands beside slice 0 and is fed
from the scheduler at the north. No tree has been built on the outline now
set, so its insertion delay is not yet measured. The third pass, whose tree
still fed the strip through the middle channel, measured 4.681 ns against
the limit of 5.1 ns (own check ``insertion_delay``).

Power grid and IR drop
----------------------

The static drop must be 2% or less at 1.25 times full-load power. Static drop
scales with current, so at the full-load workload the two levels share 2% /
1.25 = 1.6%, and their drops add. The figures in millivolts are those of the
1.2 V supply.

========= ============== ========================= ======================
Level     At full load   At 1.25 times full load   At 1.25 times, in mV
========= ============== ========================= ======================
top       1.4%           1.75%                     21
slice     0.2%           0.25%                     3
sum       1.6%           2.0%                      24
========= ============== ========================= ======================

The top's grid was sized from the third pass's drop, split into parts. The
third pass's top was solved again with one group of layers made ideal at a
time, on VDD at 1.25 times full load, and each part was then sized from a
share of the 21 mV (see Power grid of both levels, section Split of the
third pass's drop). These solves use the kit's layer resistances. The third
pass's own summed check had read the database's values, which made it
report 68.84 mV for the top where the kit's values give 39.54 mV.

=========================== ============ ========
Part                        Third pass   Share
=========================== ============ ========
TopMetal1 trunks            30.5 mV      10 mV
TopMetal2 ring and straps   11.4 mV      4 mV
TopVia1 and TopVia2         6.6 mV       4 mV
Metal1 to Metal5 and vias   2.0 mV       3 mV
total                       39.5 mV      21 mV
=========================== ============ ========

The parts add to more than the total, because the groups interact. The
vertical TopMetal1 sets most of the drop, since every milliampere enters at
the north and south edges and the TopMetal2 straps run east to west. For a
load spread evenly over a height H and fed from both ends, the drop at the
middle is I x R / 8, with R = 0.021 ohm/sq x H / W for a total trunk width W
per rail. At 1.25 times the third pass's full load (163.9 mW at the typical
corner) the current is about 171 mA per rail, and with H = 3,330 um a drop of
10 mV needs W of about 150 um. The strip and the column have little room for
it, so most of that width runs through corridors in the slices.

Slice grid
~~~~~~~~~~

The slice has Metal1 rails, TopMetal1 straps 12 um wide, which are its supply
pins, and Metal5 straps 2 um wide at a 15 um pitch over each SRAM. The Metal5
straps cross the macros' Metal4 supply pins, which the rails never reach, and
join the TopMetal1 straps above. The macros' ``VDD!`` and ``VDDARRAY!`` join
the slice's VDD and ``VSS!`` its VSS. The slice routes signals on Metal1 to
Metal5.

Six TopMetal1 corridors, each 60 um wide, are kept free of the slice's own
straps for the top's trunks. A corridor holds a VDD and a VSS trunk of
22.5 um with 5 um between them and 5 um to the slice's straps on either side,
so 2 x 22.5 + 3 x 5 = 60 um. The corridors are spread evenly over the core's
width of 2,135.04 um, one in the middle of each sixth (a pitch of
355.84 um), so no slice strap is more than about 178 um from a trunk.
Between corridors the slice's straps alternate VDD and VSS at steps of about
30 um, with a strap on each edge of a span, so no rail ends in a long stub.
The straps were 4 um wide in the third pass. The via stacks from the rails to
the straps are ten columns (4 um) wide, so the Metal2 and Metal4 tracks under
the rest of a strap stay free.

The slice's LEF covers every used layer with one obstruction, cut open in
TopMetal1 at each corridor. On the 2,140.8 um outline the corridors lie at
these centres, measured from the slice's west edge in its LEF (see Power
grid of both levels, section Slice):

========== ============= ============
Corridor   Centre (um)   Width (um)
========== ============= ============
0          180.79        60.02
1          536.61        60.07
2          892.44        60.07
3          1,248.28      60.07
4          1,604.12      60.07
5          1,959.97      60.07
========== ============= ============

Top grid
~~~~~~~~

The top routes signals on Metal2 to TopMetal1 and carries power on TopMetal1
and TopMetal2. Its grid script finds the slices, the strip, the column and
the corridors in the slice's abstract by query, so the grid follows the
outline.

================== ============== ======================================= =====================================
Part               Layer          Size                                    Derivation
================== ============== ======================================= =====================================
ring               TopMetal1 and  7 um lines, 5 um apart, 1 um outside    (20.16 - 1 - 5) / 2 in the narrower
                   TopMetal2      the core                                margin
corridor trunks    TopMetal1      a 22.5 um pair in each of the six       (60 - 3 x 5) / 2, over the whole die
                                  corridors                               height, channels included
column trunks      TopMetal1      an 8.1 um pair, 5 um apart, at the      the pair takes a tenth of the column,
                                  column's centre line                    and the rest routes signals
strip              Metal1         no trunk pair, the rails run on to the  a pair 4 um from the ring and the
                                  ring's west side                        slices would be 1.2 um wide
straps             TopMetal2      20 um VDD and VSS lines 5 um apart,     25% of the height per rail, 41 pairs
                                  pairs at an 80 um pitch over the die    on this core
vias               Metal1 to      stacks at most ten columns wide         wider stacks would cut the Metal2
                   TopMetal1                                              and Metal4 tracks under a trunk
vias               TopMetal1 to   at every crossing, and from the straps  joins the slices' supply pins
                   TopMetal2      to the slices' TopMetal1 pins
================== ============== ======================================= =====================================

Each rail has 6 x 22.5 + 8.1 = 143.1 um of full-height TopMetal1, which by
the model above drops 10.4 mV, near the trunks' 10 mV share. TopMetal2 lines
wider than 5 um keep 5 um of spacing where they run side by side for over
50 um, in the straps and in the ring (the kit's TM2.bR). No line is wider
than 30 um, because the kit asks for slits in a plate over 35 um square.

Supply taps
~~~~~~~~~~~

The supply enters at six taps per rail on the TopMetal2 ring, three on the
south edge and three on the north. Each tap lies above the rail's trunk
nearest a sixth, a half and five sixths of the core's width, which on this
outline are the trunks in corridors 1, 3 and 5. These taps are the sources
for sign-off, and the taps script prints them from the top's floorplan. On
the outline now set they are, in um from the die's south-west corner:

====== ========================== ================= =================
Rail   x                          y, south          y, north
====== ========================== ================= =================
VDD    554.50, 1,266.18, 1,977.86 6.18              3,369.36
VSS    582.07, 1,293.75, 2,005.43 18.18             3,357.36
====== ========================== ================= =================

Estimates
~~~~~~~~~

No layout with this grid has been routed, so sign-off's ``ir``, ``grid`` and
``drc`` have not run on it. The figures below are estimates from Power grid
of both levels, solved with the kit's resistances on trial databases at the
third pass's full-load powers (the top 163.93 mW with each slice as one
instance, the busiest slice 42.09 mW), and are given at 1.25 times full
load.

======================================================== ========= =========
Trial database                                           VDD       VSS
======================================================== ========= =========
top, T5: the third pass's final cells squeezed into the  9.04 mV   9.27 mV
strip and column of the outline now set, not legalized
top, T6: the flow's floorplan steps on that outline, the 6.80 mV   6.67 mV
third pass's netlist placed globally and legalized
slice with six corridors, 2,106.72 um outline             1.19 mV   1.28 mV
sum of T5 and the slice, own ``ir_sum``                  10.23 mV  10.55 mV
                                                         (0.852%)  (0.879%)
======================================================== ========= =========

On these trial databases the summed drop lies well inside the 2% limit, but
it is no sign-off figure. The column's worst spot in T5 is a clock buffer of
the squeezed placement, so the column's figure will move with the real
placement. The own TopMetal2 spacing check passed on GDS written from the
DEF of trials T3 and T5, and the kit's DRC deck, run with its TopVia1,
TopMetal1, TopVia2 and TopMetal2 tables, found no violation on them.

Test
----

The design has full scan with fifteen chains, shifted at 25 MHz. Chains are
stitched by location after placement, never cross between the ``clk`` and
``hclk`` domains and never end on a synchronizer's first stage.

========== ================================ =================================
Chains     Domain                           Flops per chain (first estimate)
========== ================================ =================================
0 to 11    slice s has chains 3s to 3s+2,   about 1,650
           ``clk``, ending at slice pins
12, 13     top, ``clk``                     about 1,700
14         top, ``hclk``                    about 100
========== ================================ =================================

As built, each slice has 7,368 scan flops on its three chains and the top
4,519 on its three (see Placement runs).

Memory BIST runs March C- on all 12 SRAMs in parallel from one register write
and reports pass or fail per SRAM.

Verification
------------

The reference model in ``model/`` and this specification come before the RTL.
The top-level testbench is self-checking and written from Ongara-HTR interface
and this document, and it sees only the pins. The slice has its own sign-off
configuration and is tested where it stands in the top's testbench. Each run
is selected with ``+test=NAME``, and a run can name several tests and options.
The testbench has the twelve runs below, which take about 150 s of Verilator
time together on the RTL, and every one of them passes.

=================== ==========================================================
Run                 What it shows
=================== ==========================================================
``workload``        four slices sweeping and sixteen lanes demodulating, the
                    throughput figure, activity for full-load power and IR
``tracking``        one slice tracking four piconets with search off, every
                    predicted channel, every load at its piconet's phase,
                    one detect per access code, activity for tracking power
                    (up to CLKN 51), a ``MAP_COMMIT`` after a scan and one
                    between two prediction passes of the next scan, the
                    window that the scan predicts, and a detect on lane 4
                    whose sync word has one sample 17 cycles after the one
                    before
``idle``            no piconets and search off, activity for idle power, no
                    SRAM enable, and with ``pins_track`` the first window
                    after ``CTRL.track_en`` at a changed ``TB_SAMPLES``,
                    with the slice woken by a read in a tick's cycle, with
                    ``TB_SAMPLES`` written just before ``CTRL.track_en``,
                    and with the new length in force from the first window
``bist``            March C- passing on all 12 SRAMs, tables cleared after it,
                    and failing exactly the two SRAMs given a stuck cell
``reset_core``      ``rst_n`` at its minimum length in mid-traffic and in
                    every cycle of a transfer, an access in the first cycle
                    after, and a job for an idle slice that starts from the
                    last queue entry while three wait for a busy slice
``reset_host``      the same for ``hrst_n``, and with ``pins_table`` a
                    younger staged map that falls due first, core resets
                    around map commits and around phase writes with an
                    offset step, and sweeps of ``JOB_COUNT`` 0x0FFFFFFD to
                    0x0FFFFFFF
``reset_both``      both resets at their minimum lengths, together and in
                    either order, from a random start state
``evt_stall``       random ``evt_ready`` stalls, every event seen exactly once
``map_change``      staged map updates during tracking, two queued at once and
                    a refused third, every predicted channel, offset steps,
                    a step whose phase write waits behind a late scan or
                    behind a map commit, and
                    with ``+step_even`` and ``+track_steps`` an increment
                    from even, steps back and forth at a window start, a
                    crossing detect held at a window start and a decrement
                    across empty slots
``bist_mid_search`` BIST refused during a search, slice accesses failing
                    during BIST, and with ``pins_map_step`` a ``MAP_COMMIT``
                    just after and just before an increment from even and a
                    decrement from odd, for the running and for the next
                    window, a decrement from odd before an instant at the
                    next window start, and one in the scan for the next
                    window of a piconet with two maps queued, after which
                    the scan must still assign the slice's next piconet
``hitlog``          hit log filling, locking during a search, drops, hit
                    words against the model, start and stop with stalled
                    events, every count of sweeps across the 2^28 wrap and
                    a carry into CLK bit 19, a sweep that keeps its piconet
                    while the slice's tracking starts
``regs``            top and slice registers read back, unlisted addresses and
                    unused regions, the table's holding register, a full job
                    queue and a refused push, the hypothesis store read back,
                    a staged map on a searched piconet
=================== ==========================================================

The testbench prints these figures, which the locked limits read.

========================================== ===================================
Line                                       Meaning
========================================== ===================================
``FIGURE hypothesis_checks_per_cycle X``   checks per cycle over all slices,
                                           as defined under Throughput
``FIGURE hop_kernels X``                   kernels in the block, 4 x
                                           ``HOP_KERNELS``
``FIGURE detect_latency_cycles X``         largest detect latency in the run
                                           (the smallest must equal it)
========================================== ===================================

An assertion in every SRAM wrapper checks the ``A_BIST_EN`` rule in every
run, and the table arbiter's assertions (see Memories) run as well. The
testbench's SRAM models check the same ``A_BIST_EN`` rule at the macro's
pins, and fail a run on any write-through (see Memories), from the fourth
clock edge after ``rst_n`` is released. Unlike the wrapper assertions, these
checks stay in place when the RTL is mutated or replaced by a netlist.

The testbench runs on SRAM models of its own (``tb/htr_sram_models.sv``,
named in both sign-off configurations). Each is the kit's behavioural model
with one cell that a run can hold at 0 or 1, through a table in the
testbench package, so the testbench still drives only the pins. The model
writes the stuck value back at every falling clock edge, so every read sees
it. The ``bist`` run holds word 201 bit 46 of slice 2's piconet table at 0 and
word 255 bit 31 of slice 0's hypothesis store at 1, and ``BIST_FAIL`` must
then read ``0x044`` with ``STATUS.bist_pass`` at 0. Both cells are then
released, and the next BIST must pass and leave the tables cleared. A cell
stuck at 0 is seen only when March C- writes and expects both data
backgrounds.

Two further tests stand apart from the testbench. The kernel test
(``tests/kernel``) checks the hop kernel against the reference model for
every N from 20 to 79 and for offsets across the 2^28 wrap. The model test
(``tests/model``) checks the reference model against the sample data of the
Bluetooth Core Specification, Volume 2 Part G.

The project's own scripts measure what the
``signoff`` command does not: idle and tracking power against full load, IR at
1.25 times full load summed over the levels, clock-gating coverage, the
sources of clock-gate enables, SRAM
enables in idle, channel widths, TopMetal2 spacing, insertion delay, flat
timing across the levels, a scan shift through every chain and a four-state
reset simulation.
