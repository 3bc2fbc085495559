Ongara-HTR integration notes
============================

Ongara-HTR is delivered as one hard block (``htr_top``) with its own power
ring. Inside it, four copies of the hardened slice (``htr_slice``) stand one
above the other along the west side. Place the block with its west edge
against the radio's down-converter bank and its east edge toward the capture
DMA. It needs two clocks, two resets and one supply pair (VDD and VSS). The
pins, registers and event formats are specified in Ongara-HTR interface, and
the design itself in Ongara-HTR specification.

Unless another source is named, a figure below comes from Ongara-HTR
specification. Figures measured on a layout are those of the fifth pass to
GDS (the run record of that name), in which the top is built on its
routable outline (``TOP_OUTLINE=routable``, below). No outline at the
specification's 61% has routed yet, so take the release's outline, pin
positions and tap positions from its own LEF and views manifest.

Block outline and pins
----------------------

The fifth pass built the block at 2,496.96 x 3,375.54 um (8.429 mm2), the
routable outline, with a 23.04 um buffer strip on the west and a 292.8 um
column on the east. The outline at the specification's 61% is 2,355.36 x
3,375.54 um (7.951 mm2), derived from the top's cell area (section Top and
die), and its clock-tree stage does not yet complete (the top floorplan run
record). Only the east column differs between the two, so the west pins
and the slices stand at the same places in both. The slices stand one above
the other with slice 0 at the south, and each lane and tuning pin lies level
with its slice pin, so the pins of lanes 4s to 4s+3 lie along slice s. The
converter bank's outputs for those lanes should leave it at the same
height.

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

Port budgets
------------

The block's constraints leave the delays below to the logic outside it, and
your chip must keep within them (section Timing budgets). An input delay is
the time your logic may take from the clock edge to the pin, and an output
delay is the time your logic needs from the pin to its own register. Both
count from the mean clock arrival at the block's registers. The budgets
therefore hold when your registers at these pins are clocked together with
the block's, which means that your tree reaches the block's ``clk`` pin
earlier by the block's insertion delay, as its timing views give it.

============== ================= ========== ==================================
Pins           Clock             Delay      Note
============== ================= ========== ==================================
``lane_*``     ``clk``           3.3 ns in  the converter bank is adjacent
``tune_*``     ``clk``           2.9 ns out
``evt_*``      ``clk``           3.7 ns in  the DMA is across the die
                                 and out
``host_*``     ``hclk``          16 ns in
                                 and out
test and scan  tester, 40 ns     16 ns in   in scan shift only
                                 and out
============== ================= ========== ==================================

``evt_ready`` drives the load enable of the event output stage with no
register in between, which leaves it 7.35 - 3.7 - 0.22 = 3.43 ns inside the
block. Drive it from a flop in the DMA.

Clocks
------

========= ========= =================================================================
Clock     Rate      Source
========= ========= =================================================================
``clk``   136 MHz   the chip's core clock, 34 times the converter bank's 4 Msps rate
``hclk``  25 MHz    the host bus clock, asynchronous to ``clk``
========= ========= =================================================================

Derive ``clk`` from the same reference as the converter bank's sample clock.
The timebase counts 34 cycles per sample to form CLKN, the analyzer's native
Bluetooth clock, so a ``clk`` that drifts against the samples makes CLKN drift
as well. Setup uncertainty is 0.22 ns and hold uncertainty 0.05 ns on both
clocks.

The insertion delay from ``clk`` to any register, flat across the levels at
the slow corner, must be 5.1 ns or less. The fifth pass measured 5.020 ns
(own check ``insertion_delay``, on the routable outline), with the tree in
the east column; the third pass, whose tree still fed the west port
registers through the middle channel, measured 4.681 ns.

Resets
------

``rst_n`` must be low for at least 4 core cycles and ``hrst_n`` for at least
16 host cycles (Ongara-HTR interface, section Resets). The ``hrst_n`` length
(640 ns) covers the longest register access, 64 core cycles, and both
handshake synchronizers (section Clocks, resets and modes). Both resets
assert asynchronously and are released inside the block through
synchronizers, so you can release them at any time and in either order, and
you can assert either one alone. While ``rst_n`` is low the register port
does not acknowledge, lane samples are ignored, and ``evt_valid`` and
``tune_load`` are 0. In scan shift, hold both resets high.

A core reset keeps the SRAM contents. The piconet table survives it whole,
because a map commit or phase write under way completes during the reset,
and tracking resumes when you set ``CTRL`` again. The hit log and the
hypothesis store count as empty after it.

Scan test
---------

The block has fifteen scan chains (Ongara-HTR interface, section Top-level
ports). Chains 0 to 11 run through the slices, three each, chains 12 and 13
through the top's ``clk`` domain and chain 14 through its ``hclk`` domain.
Shift them with both clocks at 25 MHz, ``test_mode`` and ``scan_en`` at 1
and both resets held high, so that the reset synchronizers pass the pins
through. For a capture, keep ``test_mode`` at 1, which opens every clock gate, and lower
``scan_en`` for one clock pulse. Every flop is on a chain. In the third pass
the slice chains held 2,625 flops each, chains 12 and 13 held 2,222 and
2,223, and chain 14 held 88 (own check ``scan_shift``), so a load takes
2,625 shift cycles. The SRAMs are not on the chains. They are tested by
memory BIST.

Detect latency
--------------

A detect's stamp is the timebase value 7 core cycles after the completing
sample was on the lane pins, the same for every detect (Ongara-HTR
interface, section Lanes and detects, which allows at most 12). The
testbench measured 7 cycles in every run on the RTL without the top's lane
port registers (``FIGURE detect_latency_cycles``). Apply it as one fixed
correction in clock recovery.

Power
-----

The block takes its supply from the chip's TopMetal2 straps at six taps per
rail, three on the north edge and three on the south. Each tap sits on the
block's TopMetal2 ring above one of its TopMetal1 trunks, which run north to
south through the slices' corridors (section Power grid and IR drop). The
block's LEF carries its TopMetal2 straps as the VDD and VSS pins. The taps
below are those of the routable outline (``TOP_OUTLINE=routable``, the
one that ``make signoff`` builds), as ``scripts/power_taps.tcl`` printed
them from the top's floorplan, in um from the block's south-west corner.
The block's sign-off reads the same points. They move with the west strip
and the slice's width, so take the taps of your release from that script on
its final database.

=============== ================= =================
Trunk pair      VDD x             VSS x
=============== ================= =================
corridor 1      566.02            593.59
corridor 3      1,277.70          1,305.27
corridor 5      1,989.38          2,016.95
=============== ================= =================

The south taps lie on the ring at y = 6.18 um (VDD) and 18.18 um (VSS), and
the north taps at y = 3,369.36 um (VDD) and 3,357.36 um (VSS).

The static drop of the block must stay within 2% per rail at 1.25 times its
full-load power, measured from these taps, with 1.75% for the top's grid and
0.25% for the slice's (section Power grid and IR drop). Any drop in your grid
up to the taps comes on top. On the fifth pass's final databases,
sign-off's static drop at full load is 0.616% at the top and 0.0615% in the
slice (Ongara-HTR power and IR drop); the own summed check at 1.25 times
full load did not run on them. The third pass missed this limit with a
sparser grid (6.155% on VDD in its own summed check).
Where your TopMetal2 straps are wider than 5 um and run beside the block's
for over 50 um, keep 5 um between them (the kit's TM2.bR).

Placing the slice
-----------------

This section is for the top's own floorplan, or for anyone who places the
hardened slice again. The slice is one block with three SRAMs inside, and
the top places four copies of it.

============================ ========================================================
Item                         Value
============================ ========================================================
outline                      2,140.8 x 812.70 um (section Slice outline)
orientation                  R0 for all four copies, slice 0 at the south
channels between copies      26.46 um (seven rows) in the third pass, 30 um at most
signal pins                  Metal3, lane and tuning pins on the west edge, every
                             other pin on the east edge between the SRAM strips
                             (section Inside the slice)
clock pin                    ``clk`` on the east edge, behind the top's slice gate
supply pins                  VDD and VSS as TopMetal1 straps 12 um wide over the
                             whole height
routing                      Metal1 to Metal5 inside the slice, TopMetal1 for its
                             straps only
corridors                    six gaps of 60 um in the TopMetal1 obstruction of
                             the LEF, kept free for the top's trunks
============================ ========================================================

Keep every copy in R0, so that the lane pins face the buffer strip and the
other pins face the east column. Leave the channels free of standard cells and of
the top's signal routing over the slices, so that repair buffers always land
in rows. The slice's own pins are registered next to the pin, and each side
of the boundary gets half the clock period, except ``rst_n``, where the top
takes 30% (the slice's sign-off configuration).

The slice LEF marks every used layer as one obstruction, except the
TopMetal1 corridors, which the view recipe opens. On the 2,140.8 um outline
there are six, each 60 um wide, centred at x = 180.79, 536.61, 892.44,
1,248.28, 1,604.12 and 1,959.97 um from the slice's west edge (Power grid of
both levels, section Slice). The third pass's slice had one corridor of
40 um. Run a VDD and a VSS trunk of 22.5 um through each corridor over the
whole die height, channels included, 5 um from each other and from the
slice's straps, and join the slice's TopMetal1 pins from the TopMetal2
straps above with vias only. The SRAMs' ``VDD!`` and ``VDDARRAY!`` are joined
to VDD, and ``VSS!`` to VSS, inside the slice.

Clock the slice from the top's tree at its east pin, through the slice's
clock gate and a buffer placed beside the pin. The top's tree does not add
the slice's own latency. It hangs the top's registers one buffer stage
behind the root instead, and keeps the slice gates on the root's shallow
tree (section Clock tree). The top's timing then takes the slice's latency
from the slice's timing views. Write those views from the routed slice, one
OpenROAD session per corner, because a session that holds several corners
gives every view the slow corner's clock-to-output and hides hold misses at
the top.

Hand-off views
--------------

``make views`` writes the views of both levels from their final databases
into ``build/views/htr_slice/`` and ``build/views/htr_top/``. It stops when
an input is missing. Each folder holds a generated ``MANIFEST.txt`` that
names every file, the database it came from (with its SHA-1), the commit and
the command that made it.

=========== ========================= ==============================================
View        Files                     Contents
=========== ========================= ==============================================
GDS         ``LEVEL.gds``             full layout, the top with the slices in it
LEF         ``LEVEL.lef``             abstract with the outline, signal and supply
                                      pins, obstructions, and for the slice its
                                      TopMetal1 corridors
Liberty     ``LEVEL_slow.lib``,       timing model at 1.08 V and 125 C, 1.20 V and
            ``LEVEL_typ.lib``,        25 C, and 1.32 V and -40 C, each written in a
            ``LEVEL_fast.lib``        session of its own
netlist     ``LEVEL.v``               Verilog after scan insertion and routing, the
                                      top with ``htr_slice`` as a macro
SPEF        ``LEVEL_slow.spef``,      parasitics of the level's own nets, extracted
            ``LEVEL_typ.spef``,       once and scaled to 1.12, 1.0 and 0.88 times
            ``LEVEL_fast.spef``       nominal
SDC         ``LEVEL_func.sdc``,       constraints of the function and scan shift
            ``LEVEL_shift.sdc``       modes, resolved by ``write_sdc`` on the
                                      extracted layout, with propagated clocks
=========== ========================= ==============================================

LEVEL is ``htr_slice`` or ``htr_top``. The Liberty models are written with
the flow's own constraints, which time both modes at once, and with the
nominal parasitics at every corner. The kit characterizes the SRAMs' fast
corner at -55 C, and the slice's fast model takes them as they are.

The SDC files stand alone. Their port delays refer to the register clock pin
nearest the mean clock arrival, by name, so they fit only the netlist beside
them.

The slice's LEF carries the antenna gate area of each input pin and the
diffusion area of each output pin's driver, summed from the kit's cell and
SRAM LEFs by ``flow/htr_slice/abstract_antenna.tcl``, but not the partial
metal area of the slice's own wires on the pin. The top therefore still adds
a diode at each slice input and at each gate that a slice output drives. Add
the same at your level if you place the slice yourself.

Starting the block
------------------

After power-up the SRAM contents are random. Run memory BIST first (write 1
to ``BIST_CTRL`` at 0x0020 and wait for ``STATUS.bist_done``). It tests all
twelve SRAMs, leaves every table empty, and ``STATUS.bist_pass`` tells you
whether they passed. On the fifth pass's final netlists, BIST finished
2,689 core cycles (about 20 us) after the start write and passed on all
twelve SRAMs (``make bist-netlist``), as on the third pass's.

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

Survivor events (type 2) follow, and then a done event (type 3). A sweep takes
about ``JOB_COUNT`` x L / ``HOP_KERNELS`` core cycles for L hits in the log,
which is about 8 s for the job above with 32 hits and 4 kernels. A refine job
(step 12 with 0x0001_0100) then checks the survivors against the hits logged
since the sweep started. The other half of the offsets needs a second sweep
with ``JOB_BASE`` at 0x0800_0000. Every sweep empties the hypothesis store, so
refine the survivors of one half before you start the other, and keep their
offsets from the survivor events. One sweep can also cover all 2^28 offsets.
With 4 kernels a ``JOB_COUNT`` of 0x0FFF_FFFF does so, because the count is
rounded up to whole passes, and its done event then shows 0 hypotheses checked
(modulo 2^28). When one offset stands out, write it into entry 4 with the
track state, and the slice follows the piconet.

What the firmware must know
---------------------------

- The detect latency is constant, so clock recovery can use the stamps with
  one fixed correction (see Detect latency above).
- Map changes of a tracked piconet go through the staging registers
  (``MAP_LO``, ``MAP_MID``, ``MAP_HI``, ``MAP_INSTANT``, then
  ``MAP_COMMIT``), never through direct writes to entries 4p+2 and 4p+3.
  ``MAP_INSTANT`` is in the analyzer's CLKN, so subtract the piconet's
  offset from an instant given in the piconet's clock. A committed map sets
  the adapted-hopping bit of entry 4p+3.
- The new map is guaranteed for every slot at or after the instant when the
  ``MAP_COMMIT`` write is acknowledged at least 512 core cycles plus 296
  samples (10,576 core cycles, about 78 us, at ``TB_CYCLES`` 34) before CLKN
  reaches the instant, plus 512 cycles for each further ``MAP_COMMIT`` to the
  same slice in that time. A map committed with less lead takes effect from
  the first slot that can still be predicted.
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
