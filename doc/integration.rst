Ongara-HTR integration notes
============================

Ongara-HTR is delivered as one hard block of 2,520.48 x 3,375.54 um with its
own power ring. Place it with its west edge against the radio's down-converter
bank and its east edge toward the capture DMA. It needs two clocks, two resets
and one supply pair (VDD and VSS). The pins, registers and event formats are
specified in Ongara-HTR interface, and the design itself in Ongara-HTR
specification.

Pins
----

============ ============================================================ =====
Edge         Pins                                                         Count
============ ============================================================ =====
west         ``lane_i[127:0]``, ``lane_q[127:0]``, ``lane_stb[15:0]``,      400
             ``tune_chan[111:0]``, ``tune_load[15:0]``
north        ``hclk``, ``hrst_n``, ``host_req``, ``host_we``,             117
             ``host_addr[15:0]``, ``host_wdata[31:0]``, ``host_ack``,
             ``host_rdata[31:0]``, ``test_mode``, ``scan_en``,
             ``scan_in[14:0]``, ``scan_out[14:0]``
east         ``clk`` and ``rst_n`` at the middle, ``evt_data[63:0]``,     68
             ``evt_valid``, ``evt_ready``
south        none (supply taps only)                                      0
============ ============================================================ =====

The four slices stand one above the other, slice 0 at the south. The lane
and tuning pins of lanes 4s to 4s+3 lie along slice s, so the converter
bank's outputs for those lanes should leave it at the same height.

The block was closed with the delays below outside it, and your chip must
keep within them. An input delay is the time your logic may take from the
clock edge to the pin, and an output delay the time it needs from the pin to
its own register.

============== ================= ========== ==================================
Pins           Clock             Delay      Note
============== ================= ========== ==================================
``lane_*``     ``clk``           3.3 ns in  the converter bank is adjacent
``tune_*``     ``clk``           2.9 ns out
``evt_*``      ``clk``           3.7 ns in  the DMA is across the die
                                 and out
``host_*``     ``hclk``          16 ns in
                                 and out
test and scan  tester, 40 ns     16 ns in   in scan shift
                                 and out
============== ================= ========== ==================================

``evt_ready`` drives a load enable inside the block with no register in
between, so drive it from a flop in the DMA.

Clocks
------

========= ========= =================================================================
Clock     Rate      Source
========= ========= =================================================================
``clk``   136 MHz   the chip's core clock, 34 times the converter bank's 4 Msps rate
``hclk``  25 MHz    the host bus clock, asynchronous to ``clk``
========= ========= =================================================================

Derive ``clk`` from the same reference as the converter bank's sample
clock. The timebase counts 34 cycles per sample to form CLKN, the analyzer's
native Bluetooth clock, so a ``clk`` that drifts against the samples makes
CLKN drift as well. In scan shift the tester drives both clocks at 25 MHz.

Resets
------

``rst_n`` must be low for at least 4 core cycles and ``hrst_n`` for at least
16 host cycles, as Ongara-HTR interface, section Resets, requires. Both
assert asynchronously and are released inside the block through
synchronizers, so you can release them at any time and in either order, and
you can assert either one alone. While ``rst_n`` is low the register port
does not acknowledge, lane samples are ignored, and ``evt_valid`` and
``tune_load`` are 0. In scan shift, hold both resets high.

A core reset keeps the SRAM contents. The piconet table survives it, and
tracking resumes when you set ``CTRL`` again. The hit log and the hypothesis
store count as empty after it.

Power
-----

The block takes its supply from the chip's TopMetal2 straps at six taps per
rail, three on the north edge and three on the south. Each tap sits above
one of the block's three TopMetal1 trunks, which run north to south in the
west strip, through the middle of the slices and in the east column. The
positions below follow from the floorplan (an 80.64 um west strip, slices
2,106.72 um wide and a 292.8 um east column). They are measured from the
block's south-west corner, and the LEF gives the exact ones.

=============== ============== ===========================================
Trunk           x (um)         Taps
=============== ============== ===========================================
west strip      about 60       VDD and VSS, north and south
slice middle    about 1,154    VDD and VSS, north and south
east column     about 2,354    VDD and VSS, north and south
=============== ============== ===========================================

The block's static drop is held to 2% per rail at 1.25 times its full-load
power, measured from these taps. Any drop in the chip's grid up to the taps
comes on top of that. Where your TopMetal2 straps are wider than 5 um and run
beside the block's for over 50 um, keep 5 um between them (the kit's TM2.bR).

Hand-off views
--------------

The block's Makefile builds every view from a clean checkout.

=========== ===================================================================
View        Contents
=========== ===================================================================
GDS         full layout of the block, slices included
LEF         abstract with the outline, signal pins, supply taps and
            obstructions
Liberty     timing model of the block at the slow (1.08 V, 125 C) and fast
            (1.32 V, -55 C) corners
netlist     Verilog of the top and the slice after scan insertion and routing
SPEF        parasitics of the top and the slice at each corner
SDC         constraints for functional mode (``func``) and scan shift
            (``shift``)
=========== ===================================================================

Starting the block
------------------

After power-up the SRAM contents are random. Run memory BIST first (write 1
to ``BIST_CTRL`` at 0x0020 and wait for ``STATUS.bist_done``). It tests all
twelve SRAMs, leaves every table empty, and ``STATUS.bist_pass`` tells you
whether they passed.

Addresses below are for slice 0 (region 1), so a slice register at local
address a is at 0x1000 + a. A piconet table entry is written low half first
and high half second, and the high half writes the whole entry. Write entry
4p last, because it holds the state, so the slice never sees a piconet in
the track or search state before its sync word and map are in place.

To track piconet 0 of slice 0 on lane 0:

====== ============ ================================================== ====================
Step   Address      Data                                               Purpose
====== ============ ================================================== ====================
1      0x1402       sync word bits 31 to 0                             entry 1
2      0x1403       sync word bits 63 to 32                            entry 1
3      0x1404       map bits 31 to 0                                   entry 2
4      0x1405       map bits 63 to 32                                  entry 2
5      0x1406       map bits 78 to 64 in [14:0], N in [21:15],         entry 3
                    adapted hopping in [22]
6      0x1407       0                                                  entry 3
7      0x1400       address in [27:0], offset bits 3 to 0 in [31:28]   entry 0
8      0x1401       offset bits 27 to 4 in [23:0], 2 in [25:24]        entry 0, track state
9      0x0002       0x0000_0001                                        ``CTRL.track_en``
====== ============ ================================================== ====================

Lane 0 follows the piconet from the second window boundary after step 9,
which is at most 32 half slots (10 ms) later, and detect events arrive with
lane 0 and piconet 0. For a piconet without AFH, bit 22 is 0 and the map is
not read, but N must still agree with the map. With the map all ones and N
at 79 the word of step 5 is 0x0027_FFFF. For a piconet that uses AFH, write
its map and N and set bit 22 (0x0040_0000) in the word of step 5.

To find the clock of piconet 1 of slice 0, with lane 0 listening on channel
c (no piconet of slice 0 is in the track state here):

====== ============ ================================================== ====================
Step   Address      Data                                               Purpose
====== ============ ================================================== ====================
1      0x140A       sync word bits 31 to 0                             entry 5
2      0x140B       sync word bits 63 to 32                            entry 5
3      0x140C       map bits 31 to 0                                   entry 6
4      0x140D       map bits 63 to 32                                  entry 6
5      0x140E       map bits 78 to 64, N and bit 22, as above          entry 7
6      0x140F       0                                                  entry 7
7      0x1408       address in [27:0]                                  entry 4
8      0x1409       1 in [25:24]                                       entry 4, search state
9      0x1001       c in [6:0]                                         ``SL_LISTEN``, lane 0
10     0x0002       0x0000_0001                                        lane 0 listens
11     0x1002       read until [8:0] is 32 or more                     hits in the log
12     0x0010       0x0000_0100                                        slice 0, piconet 1,
                                                                       sweep
13     0x0011       0                                                  ``JOB_BASE``
14     0x0012       0x0800_0000                                        ``JOB_COUNT``, 2^27
15     0x0013       the match count a hypothesis needs                 ``JOB_THRESH``
16     0x0014       any                                                ``JOB_PUSH``
17     0x0002       0x0000_0011                                        ``search_en`` as well
====== ============ ================================================== ====================

Survivor events (type 2) follow, and then a done event (type 3). A sweep
takes about ``JOB_COUNT`` x L / ``HOP_KERNELS`` core cycles for L hits in the
log, which is about 8 s for the job above with 32 hits and 4 kernels. A refine
job (step 12 with 0x0001_0100) then checks the survivors against the hits
logged since the sweep started. The other half of the offsets needs a second
sweep with ``JOB_BASE`` at 0x0800_0000, because ``JOB_COUNT`` cannot hold
2^28. Every sweep empties the hypothesis store, so refine the survivors of
one half before you start the other, and keep their offsets from the
survivor events. When one offset stands out, write it into entry 4 with the
track state, and the slice follows the piconet.

What the firmware must know
---------------------------

- The detect latency is constant. A detect's stamp is the timebase value 7
  core cycles after the completing sample was on the lane pins, for every
  detect, so clock recovery can use the stamps with one fixed correction.
- Map changes of a tracked piconet go through the staging registers
  (``MAP_LO``, ``MAP_MID``, ``MAP_HI``, ``MAP_INSTANT``, then
  ``MAP_COMMIT``), never through direct writes to entries 4p+2 and 4p+3.
  ``MAP_INSTANT`` is in the analyzer's CLKN, so subtract the piconet's
  offset from an instant given in the piconet's clock. A committed map sets
  the adapted-hopping bit of entry 4p+3.
- The new map is guaranteed for every slot at or after the instant when the
  ``MAP_COMMIT`` write is acknowledged at least 512 core cycles (about
  3.8 us) before CLKN reaches the instant, plus 512 cycles for each further
  ``MAP_COMMIT`` to the same slice in that time. A map committed with less
  lead takes effect from the first slot that can still be predicted.
- Each slice queues two map updates. A third is refused, which sets
  ``SL_STATUS.map_refused`` and ``STATUS.access_error``, so check them after
  every ``MAP_COMMIT`` and repeat it once an update has been committed.
- A table change takes effect at the second window boundary after it.
- A search frees the hits it used when it ends. Hits logged during a search
  are kept for the next one, and a full log drops new hits (``SL_HIT_DROPS``).
- Detect events can be dropped when the event stream backs up
  (``EVT_DROPS`` in the top, ``SL_DET_DROPS`` in the slices). Survivor and
  done events are never dropped, so a DMA that stops taking words will in
  time stop the searches.
- Memory BIST is refused unless ``CTRL`` is 0 and no job is queued or
  running, and it empties every table.
- A tracked piconet whose slots begin late in the analyzer's slot (about 11%
  of slot phases) loses access codes, because the lanes retune at the
  analyzer's half-slot boundary. The sample field of its detect stamps shows
  when a piconet drifts toward that range.
