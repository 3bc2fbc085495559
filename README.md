# Ongara-HTR

Ongara-HTR is a Bluetooth BR/EDR hop-tracking receiver for a protocol-analyzer
chip, in IHP SG13G2 at 136 MHz. It follows up to 256 piconets. Sixteen GFSK
lanes demodulate the radio's narrowband streams and look for access codes, a
hop-kernel array predicts each tracked piconet's channel and steers the lanes
there, and the same kernels test clock hypotheses for piconets whose clock is
not yet known. Results leave as 64-bit events on a valid/ready stream.

The design has two levels. The slice (`htr_slice`) holds four lanes, the
kernel array, the matcher, the lane allocator and three SRAMs, and is hardened
once and placed four times. The top (`htr_top`) holds the timebase, search
scheduler, result merge, event formatter, memory BIST and the register port.

![Routed top of the nineteenth pass (its sign-off failed on setup and one load pin): the four slices on the west and the east column, cells coloured by unit](runs/htr_top_routed.png)

## Status

**The slice, with diodes at its memories, is signed off (SIGNOFF PASS,
eighteenth and nineteenth passes); the top of the repaired RTL has no
signed-off layout: its sign-off run fails on setup (-0.083 ns) and one
load pin (303.2 fF against 300 fF), and tracking power is 35.57% of full
load against 35%, nineteenth pass.**
The repaired RTL (`15f1cfc` and earlier: nine defects at the block's pins
in `8360acf`, the allocator's window enables in `ab86be9`, and `05b860e`,
`15f1cfc` and `aa40784`; the twelfth- to fourteenth-pass run records) is
laid out with the allocator outside the lane region (`085b42c`).

The slice now has a diode beside each memory input and each gate that a
memory drives (`flow/htr_slice/sram_antennas.tcl`, and the repair stage's
`ECO_MACRO_DIODES`), and an electrical stage after its sizing stage. The
eighteenth pass (its run record) built it from an empty build folder on
`df7415d` (`make final-slice SLICE_THREADS=14 SLICE_ECO_THREADS=14`,
with interrupted stages resumed by hand on the same databases, as the
record says):

- Its sign-off run (`signoff run signoff/htr_slice.toml --record -j 10`)
  ended SIGNOFF PASS with 29 checks passed (`frozen`, `rebuilt`,
  `levels`, `faults` and `record` not applicable), and renewed the
  slice's figures in `runs/signoff.csv`: setup +0.149 ns (slow, func:
  `now[32]` to the enable of a clock gate in `u_alloc`), hold +0.0086 ns
  (fast: `u_matcher/ctx_pico[0]` to the scan input of
  `u_det_queue/entry[1][27]`) and +0.095 ns (slow), port registers 0.495
  ns from the mean clock arrival (limit 0.5), clock-pin slew 106.12 ps
  (limit 150), IR drop 0.0648%, 43.63 mW on the full-load window, 3.077 m
  of wire, mutants 28 of 30 and 17 of 20, DRC (no violation, 5,185 s),
  LVS, antenna, equivalence and gate-level simulation (24 of 24) passing.
- The own check `antenna_gds` on its GDS found no gate at or over the
  ratio of 200 with the memories' metal counted (PASS).
- Its repair stage's last extraction read +0.165 ns setup, +0.009 ns
  hold and no pin over its slew or load limit.

The nineteenth pass (its run record) built the top on this slice in one
`make signoff THREADS=8 SLICE_THREADS=14 SLICE_ECO_THREADS=14
TOP_THREADS=10 TOP_ECO_THREADS=10 SIGNOFF_SIDE_THREADS=5
SIGNOFF_ARGS=--record` of `7baae9e`, in a build folder that kept the
slice, with no step run by hand:

- The slice's sign-off run in it ended SIGNOFF PASS again, with the same
  figures.
- The top's sign-off run ended SIGNOFF FAIL with 27 checks passed, on
  setup (-0.083 ns, `u_reg_core/track_en[0]` to `u_mbist/state[0]`, 2
  endpoints) and capacitance (`linger[3]` at 303.2 fF against 300 fF, in
  both modes), with `goals` open on the listed die area. Both misses are
  left by the last round of the top's electrical stage (the run record).
  `clocks` passes: port registers 0.488 ns from the mean clock arrival
  (limit 0.5 ns) and clock-pin slew 89.37 ps (limit 150 ps). Its
  `--record` renewed the top's figures in `runs/signoff.csv` (183.31 mW,
  1721 excepted endpoints).
- Own checks on these layouts: `antenna_gds` passes on both GDS (top: 4
  gates from 200.6 to 202.9 on Metal2, none over 220; its make step
  failed on a miscount of its summary lines, since mended and checked on
  this run's logs), and `bist_netlist`,
  `scan_shift`, `four_state_reset`, `clock_gating`, `channels` and
  `tm2_spacing` pass. `flat_timing` fails (setup -0.539 ns, hold -0.011
  ns), `insertion_delay` fails (5.319 ns against 5.1 ns) and
  `utilization` fails as listed. `power` fails on tracking power, 35.57%
  of full load against 35% (idle 2.65% passes), and `ir_sum`,
  `sram_idle` and the hand-off views pass.

The last signed-off pair of levels is the tenth pass's, on the RTL before
the repairs (`make signoff` from a clean checkout of `bd46ebd`/`c9cd58e`):
the slice SIGNOFF PASS, the top SIGNOFF OPEN only on `goals` (its listed
die area), every own check passing but the listed utilization. The table
below gives the nineteenth pass's figures where that run measured them,
and names the run of every other figure.

The top is built on its routable outline (33.8%), since no column at the
specification's 61% has passed its clock-tree stage (see Open). Release
1.0 (commit `3f6376c`) stays the last release; its record is the release
run record. Every figure below names its run.

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| Setup, slow corner, func | met | slice +0.149 ns; top -0.083 ns (missed, listed) | sign-off `slack`: the nineteenth pass's `make signoff` of `7baae9e`, both levels |
| Hold, all corners | met | slice +0.0086 ns fast, +0.095 ns slow; top +0.061 ns slow, +0.030 ns fast | the same runs |
| Slew, load and fanout | none over | slice none; top one load pin, `linger[3]` 303.2 fF against 300 fF (listed) | sign-off `electrical`, the same runs |
| Port registers near the mean clock arrival | 500 ps with macros | slice 0.495 ns (`u_ctrl/cfg_rdata[15]`); top 0.488 ns | sign-off `clocks`, the same runs |
| Clock-pin slew at typical | 150 ps | slice 106.12 ps; top 89.37 ps | sign-off `clocks`, the same runs |
| Static IR drop, full-load window | slice 0.2%, top 1.4% | slice 0.0648% (0.778 mV); top 0.714% (8.567 mV) | sign-off `ir`, the same runs |
| Static IR drop at 1.25 x full load, summed | 2% | 1.017% | own `ir_sum`, nineteenth pass |
| Idle standard-cell power | 15% of full load | 2.65% (4.61 mW against 191.29 mW) | own `power`, nineteenth pass |
| Tracking power | 35% of full load | 35.57% of the total (68.03 mW; standard cells 39.10%), missed, listed (tenth pass 30.62%) | own `power`, nineteenth pass |
| Power on the full-load window | none (budget figure) | slice 43.63 mW; top 183.31 mW with the four slices | sign-off `power`, the same runs |
| Flops behind clock gates | 90% | slice 97.02%, top 96.32% | own `clock_gating`, nineteenth pass |
| SRAM enables in idle | never | 0 cycles of any of the 12 SRAMs, RTL and final netlists | own `sram_idle`, nineteenth pass |
| Channels between slices | 30 um at most | 26.46 um | own `channels`, nineteenth pass |
| TopMetal2 spacing beside wide lines | 5 um | no violation | own `tm2_spacing`, nineteenth pass |
| Insertion delay, flat from `clk`, slow | 5.1 ns | 5.319 ns (missed, listed; tenth pass 4.688 ns) | own `insertion_delay`, nineteenth pass |
| Flat timing across the levels | met | func setup -0.539 ns slow (missed, listed); hold +0.060 ns slow, -0.006 ns fast (func), -0.011 ns fast (shift) | own `flat_timing`, nineteenth pass (tenth pass: setup +0.116 ns, hold +0.011 ns fast) |
| Scan shift and capture, every chain | 15 chains | every chain (37,089 flops at the top, 8,198 in each slice), shift and one capture on `clk` and `hclk` match | own `scan_shift`, nineteenth pass |
| Memory BIST on the final netlists | 12 SRAMs pass, a faulty one named | 12 of 12 pass; a stuck cell in slice 2's hit log fails exactly that SRAM | `make bist-netlist`, nineteenth pass |
| Utilization, slice / top | 56% / 61% | slice 58.63%; top 36.75% in the own check after placement repair (listed), 33.8% on the routable outline at global placement (61.3% on the 61% outline, which does not pass its clock tree) | own `utilization`, nineteenth pass; the top floorplan run record (61% outline) |
| Outline, slice / top | 1.74 / 8.05 mm² | 1.7398 / 8.4286 mm² (routable; 7.951 mm² at 61%) | sign-off `goals`, the nineteenth pass's `make signoff` |
| Lane sample to stamped detect | 12 cycles, constant | 7 cycles in every run | sign-off `bench`, the nineteenth pass's `make signoff` |
| Search throughput | 0.9 checks per kernel per cycle | 0.996 (15.94 checks per cycle over 16 kernels; tenth pass 15.93) | sign-off `bench`, `+test=workload`, the same runs |
| Cells, buffers and ties aside, slice / top | 52,500 / 39,000 (1.5 x plan) | slice 36,208; top 11,338 | sign-off `size`, the nineteenth pass's `make signoff` |
| Line and branch coverage | 90% | slice 98.9% and 98.2%; top 99.0% and 98.5% | sign-off `coverage`, the same runs |
| Mutants, all / control | 26 of 30 / 14 of 20 | slice 28 / 17; top 27 / 17 | sign-off `mutants`, the same runs |
| Netlist simulation from random starts | every run passes | slice and top pass (24 of 24 each, synthesized and final) | sign-off `gatesim`, the same runs, with the bench's SRAM access-rule checks |

### Open

- **No signed-off top on the repaired RTL.** The nineteenth pass's top
  fails its sign-off run on setup (-0.083 ns: `u_reg_core/_0834_`, a
  `sg13g2_nor4_2`, drives 162.5 fF of routed wire at 2.17 ns of slew) and
  on one load pin (`linger[3]` at 303.2 fF, where the electrical stage's
  last round added slice-pin diodes after its load repair), and the own
  checks `flat_timing` (setup -0.539 ns through a hold buffer at
  `scan_in[7]`, hold -0.011 ns at the fast corner) and `insertion_delay`
  (5.319 ns against 5.1 ns) fail. Each is listed in `signoff/pending`.
  The electrical stage ends on a round whose routing it cannot judge:
  routing round 1 took setup from +0.131 ns on the estimate to -0.709 ns,
  and round 2's sizing could not recover it. A scratch trial of one more
  round, with the diodes placed before the load repair and slews within
  15% of the limit buffered, estimated +0.159 ns with no load or slew pin
  over; it was not routed (the nineteenth-pass run record). The last
  signed-off top is the tenth pass's, on the RTL before the repairs.
- **Tracking power over its budget.** The own check `power` reads
  68.03 mW in the tracking workload against 191.29 mW at full load,
  35.57% against 35% (nineteenth pass, typical corner; the tenth pass,
  on the RTL before the repairs, read 30.62%). Three tracking slices take
  about 20 mW each, half their full-load power. The cause was not
  analysed; it is listed in `signoff/pending`.
- **Antenna ratios near the limit on the top's GDS.** The own check
  `antenna_gds` passes on both levels' GDS, and lists 4 gates of the top
  between 200.6 and 202.9 on Metal2, under the allowance of 220.
- **Diodes in the repair stage's fanout.** The repair stage counts antenna
  diodes in the fanout that repair_design repairs, which sign-off leaves
  out; on the eighteenth pass's slice that split memory nets in round 2 and
  cost 0.34 ns of setup after routing, which the sizing stage won back
  (the run record).
- **Thin hold in the slice.** The slice's sign-off run (eighteenth pass)
  reads +0.0086 ns of hold at the fast corner (`u_matcher/ctx_pico[0]` to
  the scan input of `u_det_queue/entry[1][27]`); the repair stage aims at
  0.03 ns on its own extraction, and its last extraction read +0.009 ns.
  It passes, with little to spare for the views that the top reads.
- **The slice's repair stage picks its port reference before
  parasitics.** The top's repair stage reads its constraints again after
  each extraction (`ECO_REREAD_CONSTRAINTS`, the sixteenth-pass run
  record), since the register that the port budgets count from is picked
  when they are read. The slice's stage does not, so its port paths are
  repaired against a register picked on the unloaded tree; the slice's
  sign-off, on its own extraction, passes.
- **Top utilization and die area.** At 61% (a 151.2 um column, 7.951 mm2)
  the top's clock-tree stage stops on 97 cells without a site (DPL-0036),
  and a 240 um column overflows its global route by 11,109; four different
  column layouts have been tried (the top floorplan run record). The
  routable outline is 2,496.96 x 3,375.54 um, 8.429 mm2 against 8.05 mm2,
  at 33.8% against 61%, aspect 1.35. The cause is the nets along the
  column: at its busiest line 718 nets cross the 61% column (4.75 a um;
  `make ci`'s top of `c9cd58e` at global placement), 622 with the tie
  cells beside their registers (commit `2a0ae01`, taken out again: the
  eleventh-pass run record), against 2.47 a um on the routable column (the
  tenth pass's top). A merge chained along the column and
  the slices' reads OR-chained, the candidates inside the top, would still
  leave 549 (3.63 a um), more than the about 3.0 a um estimated for the
  240 um column that overflowed, so neither was built; even with every
  broadcast into the slices gone it would be 2.45 a um (the top floorplan
  run record, "What a change inside the top could remove"). No RTL change
  that keeps one column beside four stacked slices is shown to route at
  61%, and another floorplan would be an architecture change. Both are
  listed in `signoff/pending`.
- **Slice views without on-chip variation.** The slice's timing views
  leave out the derates of its own clock tree and reset buffers, so the
  top reads hold at a slice's pins up to 0.116 ns better than flat timing
  (the eighth pass's reset release). The top's electrical stage repairs
  hold with a 0.20 ns margin at the slices' clock pins, and flat timing
  passed on the tenth pass; the views themselves are unchanged, and the
  top's own hold check at sign-off still rests on them.
- **Slow edges at the slices' inputs.** The slice's Liberty views hold
  one setup and one hold figure for each input pin, written with an ideal
  edge, and 540 of the 1,036 slice input pins of the tenth pass's top have
  edges over 0.5 ns on the nominal extraction of its routed database. The
  tenth pass's own flat timing passes (+0.116 ns; `lane_stb[2]` into slice
  0's clock-gate enable +0.142 ns), but a top rebuilt with one-drive port
  buffers on the lane strobes missed by 0.096 ns there (the eleventh-pass
  run record). The views are unchanged, and which buffer sizes placement
  repair chooses on those pins is left to chance.
- **Steps with a queued map at the shortest lengths.** A step of a lane
  whose piconet has a queued map update predicts up to two windows again,
  about 3,300 cycles each while a search runs. At `TB_SAMPLES` 300 and
  `TB_CYCLES` 16 the lane's next load can come 4,864 cycles after the step,
  so a second such step in the slice, or one late in a window, can leave
  the slot next to the instant with the wrong map. No bench case runs
  such a step during a search.
- **Wrong detect after an unseen decrement.** A slot that spans the
  window boundary after an unseen decrement is not loaded if a wrong
  detect moved the lane's phase by more than 272 samples. Found by
  reading; no test covers it.
- **Detect at a lane's first window.** A lane's detect in the first
  samples of a window in which it takes a new piconet was seen once in a
  bench trial not to set the phase of the next slot's load. Not
  confirmed; the bench cases keep lanes silent there.
- **Timed bench cases.** Two timed cases catch their mutants only at
  delays of 74 to 75 and 95 host cycles, so a change that moves the scan
  by one cycle may let them survive while the cases still pass; and a
  step's phase request rose one cycle later in an RTL simulation than in
  the mutation netlist of the same RTL. Found while writing the cases
  (the mutation run record); not investigated.
- **Bench run time.** The bench's runs take 218 s in all at the slice's
  sign-off (seventeenth pass: 220 s), against the sign-off command's
  advice of 40 s, so `gatesim` and `mutants` are slow (that run took 2 h
  15 min on 5 threads, beside the top's build).

The test command (`make ci`) passed through `.ci/run` on a clean clone of
commit `df7415d` with an empty HOME: 16 of 16 steps in 48.5 minutes on 4
threads (`CI_THREADS=4`), beside the eighteenth pass's slice sign-off run,
the slice's floorplan check reading 58.3% in the lane region and 58.4%
outside it, the slice's mutants catching 28 of 30 and 17
of 20 and the top's 27 of 30 and 18 of 20. Later commits change
documents, pictures, `runs/signoff.csv`, `signoff/pending` and the
`own-antenna-gds` target's summary (which `make ci` does not run); CI was
not run again on them.

`HOP_KERNELS` is 4, chosen by trial synthesis at 4, 6, 8 and 12 kernels
(the kernel count trial record in `runs/`). The history of each pass, with
its figures, is in the run records (`runs/index.rst`).

## Building and testing

You need the machine's `signoff` command (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout with its Python module, Python 3 and the
IHP SG13G2 PDK in `$PDK_ROOT`.

The test command is:

    make ci

It lints the RTL, runs the model and kernel tests, runs
`signoff run --only lock,design,bench,coverage,mutants` at both levels,
places the slice and the top (scan chains stitched), gates the placed
databases (unconstrained endpoints, unmatched SDC names, illegal macros,
unconnected supplies), runs `signoff run --early` at both levels and holds
the placed design to the floorplan and scan targets. `.ci/run` installs
what is missing and calls it.

`make signoff` rebuilds both levels from a clean checkout to GDS (the top
on views written from the final slice), runs `signoff run` on each level,
every own check on the final databases and on its bad case, memory BIST on
the final netlists (`make bist-netlist`, with a stuck-cell case that must
fail) and the hand-off views (`make views`, GDS, LEF, Liberty at three
corners, netlist, SPEF and SDC per mode, with a manifest). It takes
several hours: give it `THREADS=8` (the default of 2 is for small
machines). `SLICE_THREADS` and `TOP_THREADS` (both `THREADS` unless given)
set each level's flow alone, and `SLICE_ECO_THREADS` and `TOP_ECO_THREADS`
(both `ECO_THREADS`, default 4, unless given) each level's repair stage,
since detailed routing may repeat exactly only at a fixed thread count:
the eighteenth pass's slice was routed and repaired on 14 threads
(`SLICE_THREADS=14 SLICE_ECO_THREADS=14`), and the nineteenth pass's top
on 10 and 10 (`TOP_THREADS=10 TOP_ECO_THREADS=10`), so `make signoff THREADS=8
SLICE_THREADS=14 SLICE_ECO_THREADS=14 TOP_THREADS=10 TOP_ECO_THREADS=10
SIGNOFF_SIDE_THREADS=5` builds with those counts, and
`SIGNOFF_ARGS=--record` renews both levels' figures in
`runs/signoff.csv`. The slice's sign-off run goes beside the top's build
(`SIGNOFF_SIDE_THREADS`, default 6), and the top's sign-off run beside the
own checks, which run in two lanes of `SIGNOFF_OWN_THREADS` (default 4)
threads, the power checks in one; the side lanes' logs are in
`build/signoff-logs/`. It builds the top on the routable outline
(`SIGNOFF_OUTLINE`, default `routable`), since at 61% the top's clock-tree
stage stops (see Open); the own utilization check then fails as a listed
miss. `make signoff TOP_ECO=0` leaves out the repair stage on the top's
routed database. Other targets: `make bench`, `make placed`, `make
pictures` (from databases already built), `make ir-pictures` (after `make
own-power`), `make cts-slice`, `make route-slice`, `make final-slice` (and
the same for the top), `make own-CHECK` and `make own-CHECK-bad` for each
own check. The top's flow targets take the slice views from the placed
slice unless `SLICE_VIEW_SOURCE=6_final` is given, and a change of views
places the top again.

### Own checks

Each own check is a make target (`mk/*.mk`) with a script in
`scripts/own/` and a bad input in `tests/cases/CHECK_bad/`, on which it must
fail. Each writes `build/own/CHECK/report.txt` and a one-line
`summary.txt`, and fails when an input, a report section or a tool is
missing.

| Check | What it measures |
|---|---|
| `flat_timing` | both levels' netlists linked flat in `sta`, each slice copy with its own SPEF, both modes, slow and fast corners |
| `insertion_delay` | clock arrival at every register and SRAM of the chip, flat from `clk`, slow corner |
| `scan_shift` | traces every chain on the final netlists, shifts patterns through all of them in Verilator, and compares one capture on `clk` and one on `hclk` with the synthesized netlists |
| `four_state_reset` | Icarus on the final netlists from all-X flops: no control output unknown after reset |
| `power` | idle, tracking and full-load power from netlist simulation of the unchanged testbench, ratios to full load |
| `ir_sum` | static drop at 1.25 x full load, top and the busiest slice added |
| `sram_idle` | no SRAM enable asserted in the idle run, all 12 macros |
| `clock_gating` | share of flops behind a clock gate at each level |
| `utilization` | standard-cell area after placement over core less macros and channels |
| `channels` | gaps between neighbouring slices at the top |
| `tm2_spacing` | TopMetal2 lines over 5 um wide running beside another for over 50 um keep 5 um |
| `antenna_gds` | cumulative metal-to-gate ratios on both levels' GDS with the metal inside memories and slices, by a copy of the kit's antenna deck in which a driver or diode counts only on the layers whose metal joins it; a gate over 220 fails, gates from the limit of 200 to 220 are listed |
| `gate_enables` | no clock-gate enable comes from a slice pin through logic alone, at both levels' RTL (run in `make ci`) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `htr_pkg.sv` with the shared widths |
| `tb/` | the top-level testbench `htr_top_tb` |
| `model/` | the Python reference model and the vector generator |
| `tests/` | model and kernel tests, and test inputs in `tests/cases/` |
| `constraints/` | SDC for both levels, by mode |
| `flow/` | OpenROAD-flow-scripts configuration and hooks for both levels |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records and layout pictures |
