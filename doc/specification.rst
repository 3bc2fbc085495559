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
its slice is idle.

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
arrive within two cycles (two lanes that detect the same access code in one
cycle, for example). While the log is full the buffer cannot fill, since a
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
is written with survival count 1. The top rounds ``JOB_COUNT`` up to a
multiple of ``HOP_KERNELS``, so every pass is full.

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
window's first load, which can come in the last half slot of the window
before (see Slot phase). The request carries the address, the
map, N, the adapted-hopping bit and the slot clock of the piconet's first slot
in the window (the first even value of CLKN + offset from the window start).
Kernel k uses the offset 2k, whose high part is 0, so R_G is 0, and gives the
channel of the slot 2k half slots later. With four kernels a request covers
four of the eight slots of a window, so a window takes two requests for each
map. A prediction waits for the running pass to end (see Matcher). The
channels wait in the allocator until their slots come.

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
staged map, from the instant on. The new map is guaranteed from a lead of 512
core cycles, under the rule of Ongara-HTR interface, section Piconet table.

Tuning
~~~~~~

A listening lane loads once, at the window start. The allocator registers
the word in the cycle after the time bus tick, and the pulse leaves the
slice's output register for the pins two cycles after the tick. The slice
masks every pulse with its registered copy of ``cfg_track_en``, so no pulse
follows the end of tracking.

A tracking lane loads its tuning word once for each slot of its piconet, a
fixed advance before the slot begins at the piconet's sample phase (see Slot
phase). Before review case R2 it loaded at the analyzer's half-slot boundary
on the piconet's slot parity, and a piconet whose slots began late in the
analyzer's half slot had its access code cut by the retune. This happened
for about 11% of phases, and with clocks 20 ppm apart every piconet passed
through those phases and was lost for seconds at a time.

Slot phase
~~~~~~~~~~

Let T be ``TB_SAMPLES`` and A the tuning advance, 24 samples. The sample phase
P of a piconet (0 to T - 1) is the sample of the analyzer's half slot at which
the piconet's slots begin. It is stored in bits 33 to 23 of entry 4p+3, above
the adapted-hopping bit (Ongara-HTR interface, section Piconet table).

Slot clock. A slot's CLKN is the half slot s with s + offset even, and its
channel is that of CLK = s + offset, as the predictions have always made it.
A search finds the offset from hits stamped with the CLKN of the detect, so
s is the half slot in which the slot's access code completes. A slot
therefore begins at sample P of half slot s when P is below T - 272, and at
sample P of half slot s - 1 when P is T - 272 or more (a late phase, whose
access code completes after the next tick). The wrap of P at T is thus
continuous: a phase that drifts from T - 1 to 0 moves the slot's start by one
sample, from the end of half slot s - 1 to the start of half slot s, with
the same slot clock. The jump of the slot's start by one half slot lies at
P = T - 272, where the access code's end crosses the tick and the searched
offset itself would change by one.

Tune point. The load for slot s comes at sample t = (P - A) mod T. It lies
in half slot s - 1 (an early load) when P is below A or P is T - 272 or more,
and in half slot s otherwise. Since A is at most 300 - 272 = 28, t is never
negative for a late phase, and a load never lies two half slots before its
slot.

Phase update. Every detect on a lane that tracks a piconet (not a listening
lane), for the piconet the lane follows, sets the phase to the stamp's sample
field less 272, plus T when the field is below 272. T is taken from the time
bus: the slice registers the last sample number before each CLKN change, so it
uses the length of the half slot before (reset 1,250). The lane's own phase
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
context during the window before.

Window rule. The slots of a window are unchanged: for each lane the eight
slots whose CLKN lies in the window, predicted during the window before. For
a piconet of even slot parity (offset bit 0 is 0) the pair of the window's
first slot spans the window boundary. When its load is early it falls in the
last half slot of the window before, at sample T - 296 or later, and the
allocator makes it from the next window's assignment and channel. So in the
last half slot a lane follows its next assignment when that tracks a piconet
of even slot parity and the lane does not listen in the running window. A
slot of the running assignment not yet loaded in that half slot (only when
the lane changes from a piconet of odd parity to one of even parity) is not
loaded. A lane that listens in the running window makes the first load at
the window start, at once when it is early. The sync word, the piconet and
the history clear still change at the window start, so the first access code
of a piconet new to a lane, when it begins in the half slot before, loses
its samples before the window start and gives a detect only when the rest
still reaches the threshold.

The scan for the next window starts at the first half slot of the window
before, and its predictions therefore end long before sample T - 296 of the
last half slot, which is now the point by which they must be made. A map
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
slice's pin, so the slice's input register is the port register. It loads a
strobe only while the slice's registered copy of ``cfg_track_en`` is 1. The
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
its slot is refilled only after the returned credit has reached the slice and
a new record has come back, which takes at least three cycles. The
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
with a read or a write. ``A_DOUT`` goes straight into a register placed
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
     - runs to its end, up to four cycles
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
       the new phase in bits 33 to 23 and bits 22 to 0 as read (four cycles)

A running sequence always completes, and the order above decides only between
sequences. A due commit also waits while the allocator holds its lock for one
lane, from its context request to its last prediction pass. The allocator and
the matcher each start at most one sequence in any 16 cycles, and at most two
commits are due at one half-slot start. A host access to the table therefore
waits at most 4 + 2 x 4 + 4 + 4 = 20 cycles, which keeps the slice's reply
within its 48 cycles. A phase write delays a host access only as the running
sequence.

Every macro write is a whole word, so the two writers of entry 4p+3 that do
not own the whole word, the commit and the phase write, read it first and
write it back inside their own sequence, and neither can lose the other's
field. A host write of entry 4p+3 writes the phase too.

A phase write is requested for each detect that sets a lane's phase (see Slot
phase). Each lane has one waiting write, which the allocator requests lowest
lane first, one at a time. It offers the lane's piconet and phase until the
arbiter grants the request, and the arbiter keeps both from the grant in its
address and data registers. A newer detect on the same lane before the grant
replaces the value, so the table takes the newest phase. A waiting write is
dropped when its lane changes piconet at a window start or ``CTRL.track_en``
is cleared before it is requested. A requested write is always carried out,
with the piconet and phase of its lane at the grant, so a lane that changes
piconet between request and grant writes the new piconet's phase as read from
the table. At priority 6 it waits at most for the running sequence, two
commits, one allocator and one matcher read and one host access, 24 cycles of
table accesses, so the table's phase lags a detect by no more than that,
except for a dropped write. The arbiter's clock gate is opened by a waiting
request as by any other.

Assertions in the arbiter check in every testbench run that a context read
issues four consecutive reads with no write among them, that a commit reads
entry 4p+3 in its first cycle, is idle in its second and writes in its third
and fourth cycles back to back, and that a phase write reads entry 4p+3 in its
first cycle, is idle for two cycles and writes entry 4p+3 in its fourth.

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
sets ``SL_STATUS.map_refused``. At the start of every half slot, an entry
whose instant has come is committed as a read of entry 4p+3 and two
back-to-back writes, and when both are due the older goes first. The commit
sets the adapted-hopping bit in entry 4p+3, and it waits while the allocator
holds its lock. Two updates for one piconet are allowed, and each is committed
at its own instant.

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

The host-side address, data and write registers have no reset and load only
when a new request is seen while the port is idle. The request is
synchronized into ``clk``, and the core captures the held values when the
synchronized request rises. The core finishes every access that it has
started, within 64 core cycles. A slice replies within 48 of them, and the
register port's decode and registers take the rest. The core's read-data
register has no reset either, so a core reset between the acknowledge and the
host's sample cannot clear it. The acknowledge is synchronized back into
``hclk``. The minimum length of ``hrst_n`` (640 ns) covers the longest access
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
``test_mode``. Every gate's enable comes straight from a register clocked by
the gate's parent clock and is computed one cycle ahead, because a gate high
in the tree is clocked early and its enable is the worst setup path. No
enable net crosses the slice boundary. At least 90% of the flops at each level
are behind a gate.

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
- BIST runs.

The 4 cycles after a credit cover the slice's input register, its credit
counter, the ``det_busy`` register and the top's enable register. Without
them a credit returned to a stopped slice is lost, and its record port hangs
once all four credits are gone.

In idle (``CTRL`` 0 and empty tables) every slice gate is closed and no SRAM
enable is asserted.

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
and 61% in the top. The derivation below comes from the first unit estimates.
The slice came out far larger than estimated, so the built outline was derived
from the synthesized area instead, and the built figures stand beside the
estimates.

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
ring, a 20 um west strip and a 170 um east column are added (see below). For
a slice of w x h the die is (w + 270) um wide and (4h + 170) um high. A ratio
of 1.5 gives h = 634 um and w = 1,533 um, which is rounded to 1,520 x 640 um
(972,800 um², 55.9%). The width holds the piconet table and the hypothesis
store side by side on the north edge (1,201 um) with 319 um to spare, and
leaves 640 - 2 x 118.78 = 402 um of logic rows between the north and south
SRAM strips.

The placed slice at four kernels has 31,103 logic cells with 7,368 scan
flops (see Placement runs). Its outline was first 2,024.64 x 812.70 um.
Storing each lane's context for two windows then raised its utilization to
58.6%, so the slice was widened to 2,106.72 um. The height leaves 812.70 -
2 x 118.78 = 575 um of logic rows between the SRAM strips. The first clean
placement on the widened outline gave the figures below (see Placement
runs).

============================== ================= ======================
Figure                         First estimate    Built
============================== ================= ======================
outline                        1,520 x 640 um    2,106.72 x 812.70 um
logic rows between the SRAMs   402 um            575 um
utilization                    55.9%             55.8%
lane region / rest             near 56% each     54.2% / 57.2%
============================== ================= ======================

Top and die
~~~~~~~~~~~

By first estimate the top has about 3,500 flops and 9,500 other cells, which
is 222,250 + 85,500 = 307,750 um² of cells, and at 61% it needs 504,500 um².
Its cells stand in two places. The west strip holds only the 400 lane and
tuning port registers and their gates (about 26,300 um²). At 20 um wide and
2,650 um long it is half full, whereas a 40 um strip would be a quarter full
and would push the east column to 71%. The east column holds the other
281,450 um². At 170 um wide (450,500 um²) it reaches 62.5%, and the top as a
whole 307,750 / 503,500 = 61.1%.

The first built top had a 40.32 um west strip and a 146.4 um east column
and reached 61.5% at global placement. It did not route. The clock tree's
buffers beside the event store found no legal site, the global router
overflowed in the east column at 196.8 um, and the lane and tuning nets
overflowed Metal2 in a 40.32 um strip. The built die is therefore
2,520.48 x 3,375.54 um, with an 80.64 um west strip and a 292.8 um east
column, and its utilization after placement is 32.65% (see First pass to
GDS). The top's outline is set by routing in its strip and column rather
than by its cell area.

========================= =================== ===================== ===================================
Item                      First estimate (um) Built (um)            Derivation of the estimate
========================= =================== ===================== ===================================
slice                     1,520 x 640         2,106.72 x 812.70     cell area at 56% plus three SRAMs
channels between slices   30                  26.46 (seven rows)    three, no standard cells
west strip                20 x 2,650          80.64 wide            400 port registers, about 50%
east column               170 x 2,650         292.8 wide            rest of the top, 62.5%
power ring                40 on each side                           TopMetal1 and TopMetal2 ring
block                     1,790 x 2,730       2,520.48 x 3,375.54   ratio 1.53 (built 1.34)
========================= =================== ===================== ===================================

The slices stand one above the other along the west side, slice 0 at the
south, all in the same orientation. The west strip lies between the west edge
and the slices, so every lane pin is a few tens of microns from its slice.
The east column lies against the slices' east edges.
The merge and formatter sit at its middle near the event pins, the register
port and BIST controller at its north end under the north pins, and the
timebase and scheduler in between. Each slice's clock gate sits at that
slice's east edge. No standard cell is placed in the channels.

Inside the slice
~~~~~~~~~~~~~~~~

============== ================================= =============== ======================
Instance       Position                          Orientation     Pins face
============== ================================= =============== ======================
``u_pico_ram`` north-west corner                 R0              south
``u_hyp_ram``  north-east corner                 R0              south
``u_hit_ram``  south edge, under the kernels     MX              north
============== ================================= =============== ======================

The lanes and the allocator take the west end, next to the lane pins, and
the kernel array and the matcher take the rest. The kernels therefore sit
between the hit log that feeds them and the hypothesis store that they
update. The boundary between the two parts is a placement region drawn from
the synthesized cell area, so that both sides reach about the same
utilization. All other slice pins are on the east edge, within the band
between the SRAM strips. The rows beside each pin row are kept for the hold
delay cells. Each SRAM blocks Metal1 to Metal4. A trial global route of the
four-kernel slice had no overflow (Metal3 at 50%), so no cell padding was
added (see Placement runs). The hit word is registered once per pair of
kernels.

Clock tree
~~~~~~~~~~

The top's tree starts at ``clk`` in the middle of the east edge and runs along
the east column. It reaches the west strip through the middle channel
without buffers in the channel. The slice's clock pin is on its east edge,
behind the slice's gate, and the top balances each slice's clock latency
against its own registers.

Power grid and IR drop
----------------------

The slice has Metal1 rails, Metal5 straps over the SRAMs that cross the
macros' Metal4 supply pins, and TopMetal1 straps, which are its supply pins.
The macros' ``VDD!`` and ``VDDARRAY!`` join the slice's VDD and ``VSS!`` its
VSS. A TopMetal1 corridor about 40 um wide at the middle of the slice is kept
free of the slice's own straps.

The top carries power on a TopMetal1 and TopMetal2 ring, on TopMetal2 straps
across the whole die that join each slice's TopMetal1 pins, and on three
TopMetal1 trunks running north to south: in the west strip, in the slices'
corridor and in the east column. The supply enters at six taps per rail,
three on the north edge and three on the south, each above one of the
trunks. These taps are the sources for sign-off. TopMetal2 lines wider than
5 um keep 5 um of spacing where they run side by side for over 50 um, in the
straps and in the ring (the kit's TM2.bR).

The static drop must be 2% or less at 1.25 times full-load power. Static drop
scales with current, so at the full-load workload the two levels share 2% /
1.25 = 1.6%, and their drops add.

========= ===================== ============================ ==========================
Level     At full load          At 1.25 times full load      Estimate
========= ===================== ============================ ==========================
top       1.4%                  1.75%                        about 120 mA per rail over
                                                             more than 1 mm from 6 taps
slice     0.2%                  0.25%                        well under 0.1%, fed over
                                                             its whole TopMetal1 area
sum       1.6%                  2.0%
========= ===================== ============================ ==========================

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

The reference model in ``model/`` and this specification come before the
RTL. The top-level testbench is self-checking and written from Ongara-HTR
interface and this document, and it sees only the pins. The slice has its own
sign-off configuration and is tested where it stands in the top's testbench.
Each run is selected with ``+test=NAME``. The testbench has the twelve runs
below, which take about 21 s together on the RTL, and every one of them
passes.

=================== ==========================================================
Run                 What it shows
=================== ==========================================================
``workload``        four slices sweeping and sixteen lanes demodulating, the
                    throughput figure, activity for full-load power and IR
``tracking``        one slice tracking four piconets with search off, every
                    predicted channel, every load at its piconet's phase,
                    one detect per access code, activity for tracking power
``idle``            no piconets and search off, activity for idle power, no
                    SRAM enable
``bist``            March C- passing on all 12 SRAMs, tables cleared after it
``reset_core``      ``rst_n`` at its minimum length in mid-traffic and in
                    every cycle of a transfer, an access in the first cycle
                    after
``reset_host``      the same for ``hrst_n``
``reset_both``      both resets at their minimum lengths, together and in
                    either order, from a random start state
``evt_stall``       random ``evt_ready`` stalls, every event seen exactly once
``map_change``      staged map updates during tracking, two queued at once and
                    a refused third, every predicted channel
``bist_mid_search`` BIST refused during a search, slice accesses failing
                    during BIST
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
run, and the table arbiter's assertions (see Memories) run as well.

Two further tests stand apart from the testbench. The kernel test
(``tests/kernel``) checks the hop kernel against the reference model for
every N from 20 to 79 and for offsets across the 2^28 wrap. The model test
(``tests/model``) checks the reference model against the sample data of the
Bluetooth Core Specification, Volume 2 Part G.

The project's own scripts measure what the
``signoff`` command does not: idle and tracking power against full load, IR at
1.25 times full load summed over the levels, clock-gating coverage, SRAM
enables in idle, channel widths, TopMetal2 spacing, insertion delay, flat
timing across the levels, a scan shift through every chain and a four-state
reset simulation.
