Ongara-HTR interface
====================

Ongara-HTR has one core clock (``clk``, 136 MHz) and one host clock (``hclk``,
25 MHz, asynchronous). Every register-port and event pin but ``evt_ready``
goes through a register in the top that is placed at the die edge. Every lane
and tuning pin goes through a port buffer to a register at the west edge of
its slice.
This document gives everything that can be seen at the pins and registers. A
testbench written from it alone must be able to check the design.

Top-level ports
---------------

===================== ===== ====== ======================================================
Port                  Dir   Width  Meaning
===================== ===== ====== ======================================================
``clk``               in    1      core clock, 7.35 ns
``rst_n``             in    1      core reset, active low, asynchronous assert
``hclk``              in    1      host clock, 40 ns
``hrst_n``            in    1      host reset, active low, asynchronous assert
``host_req``          in    1      request, four-phase handshake on ``hclk``
``host_we``           in    1      1 for a write
``host_addr``         in    16     word address (one address per 32-bit word)
``host_wdata``        in    32     write data
``host_ack``          out   1      acknowledge
``host_rdata``        out   32     read data, valid while ``host_ack`` is 1
``lane_i``            in    128    lane k in-phase sample, bits 8k+7 to 8k, signed
``lane_q``            in    128    lane k quadrature sample, bits 8k+7 to 8k, signed
``lane_stb``          in    16     lane k sample strobe, one cycle per sample
``tune_chan``         out   112    lane k channel, bits 7k+6 to 7k
``tune_load``         out   16     lane k load pulse, one cycle
``evt_data``          out   64     event word
``evt_valid``         out   1      event word valid
``evt_ready``         in    1      DMA ready
``test_mode``         in    1      0 in function, 1 in scan test
``scan_en``           in    1      scan shift enable
``scan_in``           in    15     scan chain inputs
``scan_out``          out   15     scan chain outputs
===================== ===== ====== ======================================================

Lanes 4s to 4s+3 belong to slice s. Lane inputs are sampled by the port
registers at every rising edge of ``clk``. A sample counts in the cycle in
which its ``lane_stb`` bit is 1. The converter bank gives one sample every 34
cycles. The lanes accept samples down to 16 cycles apart, which lets a
testbench run short slots.

An event word moves at a rising edge of ``clk`` at which both ``evt_valid``
and ``evt_ready`` are 1. While ``evt_valid`` is 1 and ``evt_ready`` is 0,
``evt_data`` holds its value. ``evt_ready`` may change in any cycle.

Scan chains 0 to 11 belong to the slices (chains 3s to 3s+2 to slice s),
chains 12 and 13 to the top's ``clk`` domain and chain 14 to its ``hclk``
domain. In function, ``test_mode`` and ``scan_en`` are 0.

Register port
-------------

The host raises ``host_req`` with ``host_we``, ``host_addr`` and
``host_wdata`` valid, and holds them until it sees ``host_ack`` high. It then
lowers ``host_req`` and waits until ``host_ack`` is low before the next
request. ``host_rdata`` is valid while ``host_ack`` is high. The host-side
address, data and write registers load only when a new request is seen while
the port is idle, so the values may change once ``host_ack`` is seen.

The core completes every access within 64 core cycles of the cycle in which
the synchronized request is seen. With both clocks at their nominal rates an
access to a top register takes about 6 host cycles from ``host_req`` to
``host_ack`` and 12 to the end of the handshake. An access to a slice
register takes longer, since it waits for the slice's reply (Ongara-HTR
specification, section Clocks, resets and modes).

Address ``host_addr[15:12]`` selects a region: 0 for the top's registers and
s+1 for slice s. Regions 5 to 15 read as 0 and ignore writes, and so do
unlisted addresses inside a region. An access that fails (a slice access
during memory BIST, a write to a full queue) reads ``32'hBAD0_0001``, changes
nothing and sets ``STATUS.access_error``.

Top registers (region 0)
~~~~~~~~~~~~~~~~~~~~~~~~

======= =============== ==== ==========================================================
Address Name            Type Fields
======= =============== ==== ==========================================================
0x000   ``ID``          RO   ``32'h4854_5201``
0x001   ``CONFIG``      RO   [3:0] hop kernels per slice, [7:4] slices (4), [12:8] lanes (16)
0x002   ``CTRL``        RW   [3:0] ``track_en`` per slice, [4] ``search_en``; reset 0
0x003   ``STATUS``      RO   [3:0] search busy per slice, [6:4] jobs queued, [7] job queue
                             full, [8] BIST busy, [9] BIST done, [10] BIST refused, [11]
                             BIST pass, [12] job refused, [13] ``access_error``. Bits 9,
                             10, 12 and 13 are sticky and clear when ``STATUS`` is read.
                             Bit 11 is 0 from a core reset or a BIST start until BIST ends
0x004   ``TB_CYCLES``   RW   [5:0] cycles per sample, reset 34, legal 16 to 63
0x005   ``TB_SAMPLES``  RW   [10:0] samples per half slot, reset 1250, legal 300 to 2047
0x006   ``TB_CLKN``     RO   [27:0] native clock CLKN
0x008   ``EVT_DROPS``   RW   [15:0] detect events dropped (saturating); any write clears
0x009   ``EVT_COUNT``   RO   [31:0] event words sent since reset
0x010   ``JOB_PICO``    RW   [1:0] slice, [13:8] piconet, [16] mode (0 sweep, 1 refine);
                             reset 0
0x011   ``JOB_BASE``    RW   [27:0] first clock offset of a sweep; reset 0
0x012   ``JOB_COUNT``   RW   [27:0] hypotheses in a sweep (see Search), read back as
                             written; ignored in refine; reset 0
0x013   ``JOB_THRESH``  RW   [8:0] match count a hypothesis needs to survive; reset 0
0x014   ``JOB_PUSH``    WO   any write queues the job held in 0x010 to 0x013; reads as 0
0x020   ``BIST_CTRL``   WO   write 1 to bit 0 to start memory BIST; reads as 0
0x021   ``BIST_FAIL``   RO   [11:0] fail per SRAM, bit 3s for slice s piconet table,
                             3s+1 hit log, 3s+2 hypothesis store; 0 from a core reset
                             until BIST ends
======= =============== ==== ==========================================================

Slice registers (region s+1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ================ ==== =======================================================
Address         Name             Type Fields
=============== ================ ==== =======================================================
0x000           ``SL_THRESH``    RW   [6:0] correlator detect threshold, reset 56
0x001           ``SL_LISTEN``    RW   [6:0], [14:8], [22:16], [30:24] listen channel of lanes
                                      0 to 3, reset 0
0x002           ``SL_STATUS``    RO   [8:0] hits in the log, [9] search busy, [11:10] map
                                      updates queued, [12] map refused (sticky, clears on read)
0x003           ``SL_HIT_DROPS`` RW   [15:0] hits dropped because the log was full
                                      (saturating); any write clears
0x004           ``SL_DET_DROPS`` RW   [15:0] detect records dropped for want of credit
                                      (saturating); any write clears
0x010           ``MAP_LO``       RW   staged map bits 31 to 0; no reset
0x011           ``MAP_MID``      RW   staged map bits 63 to 32; no reset
0x012           ``MAP_HI``       RW   [14:0] staged map bits 78 to 64; no reset
0x013           ``MAP_INSTANT``  RW   [27:0] AFH instant, as CLKN; no reset
0x014           ``MAP_COMMIT``   WO   [5:0] piconet; queues the staged map for that piconet;
                                      reads as 0
0x400 to 0x5FF  piconet table    RW   entry e at 0x400 + 2e (bits 31 to 0) and 0x401 + 2e
                                      (bits 63 to 32)
0x800 to 0x9FF  hit log          RO   entry e at 0x800 + 2e (bits 31 to 0) and 0x801 + 2e
                                      (bits 47 to 32)
0xC00 to 0xCFF  hypotheses       RO   entry e at 0xC00 + e
=============== ================ ==== =======================================================

A write to the low half of a piconet table entry goes into a holding register.
A write to the high half writes the whole 64-bit entry from the holding
register and the new high half.

Piconet table
-------------

Piconet p (0 to 63) of a slice occupies entries 4p to 4p+3.

===== ============================================================================
Entry Contents
===== ============================================================================
4p    [27:0] address (UAP bits 3 to 0 above LAP bits 23 to 0), [55:28] clock offset
      (piconet CLK = CLKN + offset, modulo 2^28), [57:56] state (0 empty, 1 search,
      2 track), [63:58] 0
4p+1  [63:0] sync word, first transmitted bit in bit 0
4p+2  [63:0] channel map bits 63 to 0 (bit c set: channel c used)
4p+3  [14:0] channel map bits 78 to 64, [21:15] N, the number of used channels
      (20 to 79), [22] adapted hopping, [33:23] sample phase (0 to
      ``TB_SAMPLES`` - 1), [63:34] 0
===== ============================================================================

Host writes to entries 4p+2 and 4p+3 take effect at once and must hold a
consistent N. Maps for piconets in the track state are changed through the
staging registers instead. The slice computes N, queues the update (two
entries), and commits it as soon as its instant has come (at once for an
instant already past), after any allocator lock. Each update is committed at
its own instant, the older first when both are due, so a younger update whose
instant comes first is committed then and frees its entry. Two queued updates
of one piconet must have their instants in queue order. An instant has come
when CLKN is at or after it modulo 2^28, that is, when it is less than 2^27
half slots in the past. The commit reads entry 4p+3 and two cycles later
writes entries 4p+2 and 4p+3 in two back-to-back cycles, keeping the sample
phase. A ``MAP_COMMIT`` that finds the queue full is refused: it fails as
described above and sets ``SL_STATUS.map_refused``. Every predicted channel of
a slot whose clock is at or after an instant uses the new map, including
predictions made before the instant. This is guaranteed when the
``MAP_COMMIT`` write is acknowledged at least 512 core cycles before CLKN
reaches the instant, plus 512 cycles for each further ``MAP_COMMIT`` to the
same slice in that time and 6,600 cycles for each offset step in that time of
a lane of the slice whose piconet has a queued update. A map committed with
less lead, or after its instant, takes effect from the first slot that can
still be predicted. Because a slot's
``tune_load`` can come up to 296 samples before CLKN reaches the slot's half
slot (see Lane allocation and tuning), the 512 cycles count from the first
``tune_load`` of a slot at or after the instant, so the ``MAP_COMMIT`` must be
acknowledged 512 core cycles plus 296 samples before CLKN reaches the instant
(10,576 cycles at ``TB_CYCLES`` 34).

The sample phase is the sample of the analyzer's half slot at which the
piconet's slots begin. The slice writes it at every detect of a piconet on a
lane that tracks it (not a listening lane). The phase written is the detect's
sample in half slot (event bits 38 to 28) less 272, plus ``TB_SAMPLES`` when
that sample is below 272, except for a held detect (below), which writes the
lane's phase unchanged. The write reads entry 4p+3 and writes it back with
only the phase changed, at the lowest priority of the table (below host
accesses), normally within 26 cycles of the detect. A phase that a later
detect of the same lane replaces before its write starts is not written, and a
waiting write is dropped when its lane changes piconet at a window start or
``CTRL.track_en`` is cleared. A host write of entry 4p+3 sets the phase with
the rest of the word and must give a phase below ``TB_SAMPLES``, and BIST
leaves it 0. Phases count in samples of the current half-slot length, so
``TB_SAMPLES`` is changed only while ``CTRL.track_en`` is 0 for the slice.

The slice also changes the clock offset of entry 4p by one when a tracked
piconet drifts so that its access code ends on the other side of the tick.
Such a detect has a stamp whose CLKN bit 0 differs from offset bit 0. Let m be
the lane's detect sample (its phase plus 272, modulo ``TB_SAMPLES``) and d the
new detect's sample. The offset is incremented when d >= ``TB_SAMPLES`` - 24
and m < 24. It is decremented when d < 24, m >= ``TB_SAMPLES`` - 24 and the
stamp's CLKN is not exactly one more than that of the lane's last detect
(modulo 2^28). A difference of 1 is a burst of detects that runs through the
tick and never steps, while 3, 5, 9 and so on (a crossing after empty slots)
step. The lane's last detect is any detect that it took for its piconet,
whether it stepped, was held or was wrong. A lane with no detect since a core
reset, since ``CTRL.track_en`` was set or since it took its piconet at a
window start passes this test, and its m is then the table's phase plus 272.
Any other detect in the other half slot leaves the offset as it is.

A detect that meets a step rule is held when its stamp is the last cycle
before a window (CLKN 16n - 1, sample ``TB_SAMPLES`` - 1, cycle
``TB_CYCLES`` - 1), or while the lane's previous step is not yet written,
which is normally within 26 cycles of that step's detect. Records of lanes
that wait are taken one a cycle, lowest lane first, so when other lanes of
the slice detect within the three cycles before it, a stamp up to 4 cycles
before the window can be held as well. A held detect makes no step and
leaves the lane's phase as it was, but it counts as the lane's last detect.
The lane's next detect across the tick meets the rule again and makes the
step, so no crossing is lost.

The step is written with that detect's phase write, which then also reads
entry 4p and writes it back with only the offset changed. It applies to the
offset that the entry holds at that read, so a host write of entry 4p before
it is stepped and one after it replaces the step. A step whose lane changes
piconet before its write is granted, or whose write is dropped, is lost.

Hop selection
-------------

Channels are numbered 0 to 78. The channel of a piconet in a slot is the
connection-state hop selection of the Bluetooth Core Specification, Volume 2
Part B, section 2.6, computed from the piconet CLK at the start of the slot
(CLK bit 0 is 0) and the 28 address bits. Where the basic channel is unused in
the map, the AFH remap index selects from the used channels, taken as the
even used channels in ascending order followed by the odd used channels in
ascending order.

A piconet whose adapted-hopping bit is 0 uses basic hopping and its map is
not read. With the bit set it uses adapted hopping, in which a
slave-to-master slot uses the channel of the master-to-slave slot before it
(CLK bit 1 is taken as 0). A staged map sets the bit when it is committed.

Hit and hypothesis words
------------------------

=========== ==============================================================
Word        Fields
=========== ==============================================================
hit, 48     [27:0] CLKN, [34:28] channel, [40:35] piconet, [42:41] lane,
            [47:43] margin
hypothesis  [27:0] clock offset, [31:28] survival count
=========== ==============================================================

Timebase
--------

The timebase counts core cycles within a sample (0 to ``TB_CYCLES`` - 1),
samples within a half slot (0 to ``TB_SAMPLES`` - 1) and half slots (CLKN,
28 bits, wrapping). Let E1 be the first rising edge of ``clk`` after ``rst_n``
rises. In the cycle after edge En the timebase holds the count n - 2 (0 for n
below 2), split into those fields. Changing ``TB_CYCLES`` or ``TB_SAMPLES``
takes effect when the field concerned next returns to 0.

Lanes and detects
-----------------

A lane forms d(n) = I(n)Q(n-1) - Q(n)I(n-1) from consecutive samples and
slices it to its sign bit, b(n) = 1 when d(n) is negative, which is a
positive frequency step. It keeps the last 256 bits
h, newest in h[0]. At each sample the correlator counts the j in 0 to 63 for
which h[4j] equals bit 63-j of the lane's sync word, so a sync word sent with
four samples a symbol gives 64 at the sample that completes it. A detect is
declared when the count is at least ``SL_THRESH``, unless the lane declared
one in the previous three samples. Its margin is the count minus the
threshold, limited to 31. The history is cleared when the lane changes
piconet and when tracking starts again.

Each detect is stamped with a timebase value. Its detect latency is the stamp
minus the timebase value of the cycle in which the completing sample was on the
lane pins, counted in cycles. It is 7 cycles for every detect.

Lane allocation and tuning
--------------------------

A slice with ``CTRL.track_en`` set follows its table in windows of 16 half
slots, aligned so that a window starts when CLKN modulo 16 is 0. For each
window the allocator gives lane l (0 to 3) the l-th piconet in the track
state, in order of piconet number. A lane left over listens for the first,
second, and so on piconet in the search state, on its ``SL_LISTEN`` channel.
A lane with neither is idle, its tuning does not change, and it declares no
detects.

A tracking lane pulses ``tune_load`` once for each slot of its piconet, with
``tune_chan`` set to that slot's channel, a fixed advance A = 24 samples
before the slot begins. A is a constant of the design, not a register. Let T
be ``TB_SAMPLES`` and P the piconet's sample phase (entry 4p+3). A slot is
the half slot s of the window with (s + offset) bit 0 equal to 0, and its
channel is that of CLK = s + offset. Its pulse comes at sample
t = (P - A) mod T of half slot s - 1 when P < A or P >= T - 272 (an early
load), and of half slot s otherwise. The pulse comes within 16 cycles after
the timebase reaches sample t of that half slot, as seen at the pins (2
cycles in the design, and 3 for a pulse that falls due in the first cycle of
a window, which only a slot at the window's first half slot with t = 0 or
loaded at once can).

Each slot gets exactly one pulse, also while the phase changes: the lane loads
once in each pair of half slots (s - 1, s), at sample t of half slot s - 1
when the load is early there, else at sample t of half slot s, or at the start
of half slot s when a phase change made the load early after sample t of half
slot s - 1 had passed. The phase a lane uses is the one that its detects set
(see Piconet table), or, for a piconet that the lane did not follow in the
window before, the table's phase as read during that window. At every half
slot, whether or not it tracks, the slice takes T from the length of the half
slot before.

A lane that steps its piconet's offset (see Piconet table) uses the new offset
bit 0 from the cycle after the detect on, and keeps it over the next window
start. Every slot is loaded once, at its time and with its own channel, across
every step. A slot that a step moves across the instant of a queued map
update takes the map in force at its new half slot. At the shortest lengths
(``TB_SAMPLES`` 300, ``TB_CYCLES`` 16) during a search this holds only for
one such step in a slice at a time, early in a window (Ongara-HTR
specification, section Predictions).

The first slot of a window, for a piconet with offset bit 0 equal to 0, is
loaded in the last half slot of the window before when its load is early.
The lane then follows its next window's assignment in that half slot, and a
slot of its running assignment not yet loaded there is loaded at the start of
that half slot, within 16 cycles of the change of CLKN. A lane that listens
in the running window makes that load at the window start instead, within 16
cycles of the change of CLKN. A lane that did not run in the window before
makes its first early load either in the last half slot of that window or at
once at the window start. A listening lane pulses ``tune_load`` once at the
start of the window, within 16 cycles of the change of CLKN as seen at the
pins. A ``SL_LISTEN`` write that meets the window start gives all four lanes
the old value or all the new. Assignments and sync words for a window are
read during the window before, so a table change takes effect at the second window boundary after it at the latest. Setting
``CTRL.track_en`` starts the lanes in the same way. Clearing it stops them at
once, in the middle of a window, with no further ``tune_load``.

Every detect gives a detect event. A detect on a listening lane also writes a
hit to the slice's hit log: CLKN of the stamp, the channel the lane loaded at
the window start, the piconet, the lane and the margin. Hits wait in a
four-entry buffer. When the log is full, or the buffer is full, a hit is
dropped and ``SL_HIT_DROPS`` counts it.

Hits that wait enter the buffer one a cycle, lowest lane first, and meet the
log in that order. Each hit is judged once, in its judging cycle. If the log
holds 256 entries then (locked and unlocked together, the count in
``SL_STATUS``), the hit is dropped. Otherwise it is written. Let stamp + n be the cycle in which
the timebase holds the hit's stamp plus n. The judging cycle of a hit is the
later of stamp + 3 and two cycles after the judging cycle of the hit before
it in the buffer. A hit that is written while a search pass or a host read
holds the log's port waits for the port, and the next hit is then judged two
cycles after that hit's write. When the slice's search core has been idle for some
cycles (no search running, no prediction and no host access to its memories),
the judging cycle is one later, because the core's clock gate opens first. No
search ends in such a cycle, so the extra cycle changes no outcome.

A search's start frees nothing and so decides no drop. The hits it locks are
those in the log when the slice takes the job, which a testbench reads from
``SL_STATUS`` with the lanes quiet before it starts the search. A search's
end frees its locked hits. Let E be the cycle in which the search's done
event first shows on ``evt_data``. When the done event meets no other word on
its way to the pins and ``evt_ready`` is 1, cycle E - 7 is the last in which
the log counts the locked hits, and from cycle E - 6 on both the count in
``SL_STATUS`` and its bit 9 show the end. A hit judged in cycle E - 7 or
earlier meets the log as it was before the end, and a hit judged in cycle
E - 6 or later meets the freed log. For a hit with no other hit ahead of it,
a stamp of E - 10 or earlier can still be dropped, and a stamp of E - 9 or
later cannot. When other words delay the done event, the locked hits are
freed earlier than E - 6 by that delay. ``SL_STATUS`` read afterwards then
tells how many of the hits judged in between were written, since they meet
the log in order.

The buffer drops a hit only while a search pass streams the log's locked hits
and a second hit comes in the cycle after the one that filled it, for
example from two lanes that detect the same access code. It never drops a hit
while the log is full.

Search
------

A job names a slice, a piconet in the search state, a mode and a threshold.
The top queues up to four jobs and, while ``CTRL.search_en`` is set, starts
each on its slice when the slice is idle. Jobs for one slice start in the
order queued. A job pushed to a full queue is refused and sets
``STATUS.job_refused``.

At its start a search locks the hits present in the log. New hits go to the
remaining entries and never overwrite locked ones. A pass streams every
locked hit past the kernels, one hit a cycle; hits of other piconets are read
and skipped. Each kernel holds one hypothesis, a clock offset o, and counts
the hits for which the hop channel of CLK = hit CLKN + o equals the hit's
channel. A hypothesis survives when its count is at least the job's threshold.

- A sweep checks ``JOB_COUNT`` offsets rounded up to a multiple of
  ``HOP_KERNELS``, so every pass of ``HOP_KERNELS`` is full. The offsets run
  from ``JOB_BASE`` upward, modulo 2^28. With 4 kernels a ``JOB_COUNT`` of
  0x0FFFFFFD to 0x0FFFFFFF checks all 2^28 offsets. Where the rounded count
  passes 2^28, the last pass checks the first (rounded count - 2^28) offsets
  from ``JOB_BASE`` a second time. A count of 0 checks nothing. The hypothesis
  store is emptied at the start, and each survivor is written to it with
  survival count 1.
- A refine checks the hypotheses in the store, and keeps the survivors with
  their survival count increased by one (limited to 15).

Each survivor gives a survivor event. The survivors of one pass leave in
kernel order, which for a sweep is ascending offset. When the last pass ends
the slice sends a search-done event, frees the locked hits, and is idle again.
The done event's hypotheses checked are the rounded count modulo 2^28 for a
sweep (0 for all 2^28 offsets at 4 kernels) and the number of stored
hypotheses for a refine. At most 256 hypotheses are stored; later survivors
give events and are not stored.

Event words
-----------

============ ========================================================================
Type [63:60] Fields
============ ========================================================================
1, detect    [59:56] lane (0 to 15), [55:50] piconet, [49:45] margin, [44:39] cycle in
             sample, [38:28] sample in half slot, [27:0] CLKN (the stamp)
2, survivor  [59:58] slice, [57:52] piconet, [51:43] match count, [42:39] survival
             count, [38:28] 0, [27:0] clock offset
3, done      [59:58] slice, [57:52] piconet, [51:43] survivors stored (0 to 256), [42:28] 0,
             [27:0] hypotheses checked, modulo 2^28
============ ========================================================================

Each slice's events leave in the order they enter the slice's record queue.
Detect records that wait enter the queue lowest lane first, so a slice's
detect events can leave out of stamp order. The slices are merged round
robin. The top's event buffer holds 32 words, two of them in the output
stages at the pins. A detect event that finds 28 or more words waiting,
counting the event buffer and both output stages, is dropped and counted in
``EVT_DROPS``, so a long stall keeps 28 detect words. Survivor and done
events wait instead and are never dropped.

Memory BIST
-----------

A write of 1 to ``BIST_CTRL`` starts March C- on all twelve SRAMs at once, if
``CTRL`` is 0, no job is queued or running and no slice access is in flight.
Otherwise, and while BIST runs, a start is refused and sets
``STATUS.bist_refused``. A refused start is not a failed access. While BIST
runs (``STATUS.bist_busy``), every access to a slice region fails, and writes
to ``CTRL`` and ``JOB_PUSH`` are ignored. BIST ends with every table cleared:
piconets empty, hit log empty, hypothesis store empty. A staged map update
still queued when BIST starts is committed after BIST ends, so entries 4p+2
and 4p+3 of its now empty piconet then hold that map. ``BIST_FAIL`` then
holds the result, and ``STATUS.bist_pass`` is 1 when it is 0.

Resets
------

``rst_n`` resets the core domain: every slice, the timebase, the scheduler,
the merge and formatter, BIST and the core side of the register port. SRAM
contents are kept. Its minimum length is 4 core cycles. While it is low the
register port does not acknowledge, lane samples are ignored, ``evt_valid``
is 0 and ``tune_load`` is 0. A host access that meets a core reset before the
core answers it is carried out after the reset ends, so a write may take
effect twice and a read returns its value after the reset. An access that the
core answered before the reset is not carried out again, so the reset undoes
such a write to a register with a reset value.

A piconet table sequence that has started when ``rst_n`` falls runs to its
end during the reset, and so does one that starts at the first core clock
edge after the fall, from a request taken before it. No later sequence starts
while ``rst_n`` is low. A map
commit therefore leaves entries 4p+2 and 4p+3, and a phase write with an
offset step entries 4p+3 and 4p, with the old or the new content, each
whole.

``hrst_n`` resets the host side of the register port. Its minimum length is
16 host cycles, which covers the longest core access and the return of the
acknowledge, so a request after a host reset never meets a stale
acknowledge. An access that was running when ``hrst_n`` fell is completed by
the core and its acknowledge is discarded. The core domain is not affected.

Both resets may be asserted together, in any order and at any time.

When ``test_mode`` is 1 both reset synchronizers pass their pin straight
through, and the tester holds the resets high during shift.
