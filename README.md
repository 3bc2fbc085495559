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

![Routed top, tenth pass: the four slices on the west and the east column, cells coloured by unit](runs/htr_top_routed.png)

## Status

**The slice of the repaired RTL is signed off; the top is not yet.**
Commit `8360acf` repairs nine defects found at the block's pins (the
twelfth-pass run record), each with a test that fails on the RTL before it,
`ab86be9` registers the allocator's window enables (the thirteenth-pass run
record), and the fourteenth pass (its run record) mends three more: the
first window after a `TB_SAMPLES` change (`05b860e`), a map re-prediction
after an offset step (`05b860e`, `15f1cfc`), and a core reset at a table
grant (`aa40784`), each with a bench case or assertions. On the fifteenth
pass (its run record) the slice of that RTL was laid out again with the
allocator outside the lane region (`085b42c`) and signed off: SIGNOFF PASS
in the slice's sign-off run with `--record` (see "Fifteenth pass" below).
The top was built on the new slice's final views and routed and repaired
with no router violation (`make final-top` on the flow of `2227551`), but
its sign-off run (fifteenth pass, `--record`, `-j 8`, checkout at
`5c3b902`) fails four small items: hold on one scan-input path
(-0.107 ns), two pins 3 fF over the 300 fF load limit, one port register
0.543 ns from the mean clock arrival (limit 0.5 ns) and one clock pin at
150.01 ps (limit 150 ps); see Open.The layout figures in the table below are the
tenth pass's, on the RTL before the repairs; the fifteenth pass's slice
figures are in its section.

**On the tenth pass's RTL the slice is signed off (SIGNOFF PASS), and the
top is open on one listed item: its outline.** The tenth pass (the tenth-pass run record in
`runs/`) set the top's electrical stage to buffer each register pin of a
leaf clock net with a pin beyond 650 um (commit `bd46ebd`), which closes
the top's last clock-pin slew misses, and rebuilt both levels with `make
signoff THREADS=8 TOP_THREADS=6` from a clean checkout of `bd46ebd`, with
an empty HOME. The checkout was moved to `c9cd58e` during the top's build;
that commit changes only the pending list (the top's `clocks` row goes),
which the sign-off runs read and the build does not.

- The slice's sign-off run: SIGNOFF PASS, 29 checks passed. `lock` was
  not applicable, since the clean checkout stood outside the working
  folder where the locked limits are; `signoff run --only lock` in the
  working checkout passes at both levels.
- The top's sign-off run: SIGNOFF OPEN, 29 checks passed, open only
  `goals` (die area 8.4286 mm² on the routable outline, listed). Clock-pin
  slew is at most 118.04 ps (limit 150), setup +0.136 ns, hold +0.030 ns.
- The own checks: all pass on the run's layouts but `utilization` (the
  top's routable outline, listed), and every bad case fails as it must.
  The run took 4 h 8 min and ended `29 passed, 1 failed`
  (`own-utilization`).
- The layouts are bit for bit those of the earlier passes: the slice's
  final database is the signed-off slice's of the eighth pass (SHA-1
  `27b9cf83...`), and the top's routed database the eighth pass's
  (`87163820...`), finished by the committed repair, sizing and electrical
  stages into the final database `9d656cb4...`. `make final-top` of
  `bd46ebd` on a copy of the eighth pass's routed top wrote the same final
  database.

The top is built on its routable outline (33.8%), since no column at the
specification's 61% has passed its clock-tree stage. Release 1.0 (commit
`3f6376c`) stays the last release; its record is the release
run record. Every figure below names its run. In the table, "tenth pass"
means that `make signoff` run from a clean checkout: the slice's and the
top's sign-off runs and the own checks on its layouts.

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| Setup, slow corner, func | met | slice +0.074 ns; top +0.136 ns | sign-off `slack`, tenth pass (`make signoff` from a clean checkout of `bd46ebd`/`c9cd58e`), slice and top runs |
| Hold, both corners | met | slice +0.011 ns; top +0.055 ns slow, +0.030 ns fast | the same runs |
| Slew, load and fanout | none over | slice none; top none (eighth pass on `94dc6fc`: 18 slew and 10 load pins) | sign-off `electrical`, the same runs |
| Port registers near the mean clock arrival | 500 ps with macros | slice 0.360 ns; top 0.424 ns (`capture_wdata[0]`; eighth pass on `94dc6fc` 1.095 ns) | sign-off `clocks`, the same runs |
| Clock-pin slew at typical | 150 ps | slice 83.15 ps; top 118.04 ps (`u_mbist/fail[2]`; ninth pass, electrical stage of `0832b0c`: 172.48 ps on 2 `track_en` pins) | sign-off `clocks`, the same runs |
| Static IR drop, full-load window | slice 0.2%, top 1.4% | slice 0.0615% (0.738 mV); top 0.623% (7.48 mV) | sign-off `ir`, the same runs |
| Static IR drop at 1.25 x full load, summed | 2% | 0.871% (VDD: top 9.47 mV, slice 0.98 mV) | own `ir_sum`, tenth pass |
| Idle standard-cell power | 15% of full load | 3.08% (4.43 mW against 143.88 mW) | own `power`, tenth pass |
| Tracking power | 35% of full load | 30.62% of the total (standard cells 33.87%) | own `power`, tenth pass |
| Power on the full-load window | none (budget figure) | slice 38.13 mW; top 156.88 mW with the four slices | sign-off `power`, tenth pass, slice and top runs |
| Flops behind clock gates | 90% | slice 97.23%, top 96.42% | own `clock_gating`, tenth pass |
| SRAM enables in idle | never | 0 cycles of any of the 12 SRAMs, RTL and final netlists | own `sram_idle`, tenth pass |
| Channels between slices | 30 um at most | 26.46 um | own `channels`, tenth pass |
| TopMetal2 spacing beside wide lines | 5 um | no violation | own `tm2_spacing`, tenth pass |
| Insertion delay, flat from `clk`, slow | 5.1 ns | 4.688 ns | own `insertion_delay`, tenth pass |
| Flat timing across the levels | met | func setup +0.116 ns slow; hold +0.058 ns slow, +0.011 ns fast (func), +0.028 ns fast (shift) | own `flat_timing`, tenth pass (eighth pass on `94dc6fc`: hold -0.056 ns fast) |
| Scan shift and capture, every chain | 15 chains | 15 of 15 chains (36,277 flops), shift and one capture on `clk` and `hclk` match | own `scan_shift`, tenth pass |
| Memory BIST on the final netlists | 12 SRAMs pass, a faulty one named | 12 of 12 pass; a stuck cell in slice 2's hit log fails exactly that SRAM | `make bist-netlist`, tenth pass |
| Utilization, slice / top | 56% / 61% | slice 56.66%; top 33.8% on the routable outline at global placement, 36.71% in the own check after placement repair (61.3% on the 61% outline, which does not pass its clock tree) | own `utilization`, tenth pass; the top floorplan run record (61% outline) |
| Outline, slice / top | 1.74 / 8.05 mm² | 1.7398 / 8.4286 mm² (routable; 7.951 mm² at 61%) | sign-off `goals`, tenth pass, slice and top runs |
| Lane sample to stamped detect | 12 cycles, constant | 7 cycles in every run | sign-off `bench`, tenth pass, slice and top runs |
| Search throughput | 0.9 checks per kernel per cycle | 0.996 (15.93 checks per cycle over 16 kernels) | sign-off `bench`, `+test=workload`, the same runs |
| Cells, buffers and ties aside, slice / top | 52,500 / 39,000 (1.5 x plan) | slice 35,195; top 11,393 | sign-off `size`, tenth pass, slice and top runs |
| Line and branch coverage | 90% | slice 98.3% and 97.6%; top 98.5% and 98.0% | sign-off `coverage`, tenth pass, slice and top runs |
| Mutants, all / control | 26 of 30 / 14 of 20 | slice 29 / 15; top 26 / 15 (release 1.0: slice 27 / 15, top 23 / 15) | sign-off `mutants`, tenth pass, slice and top runs; release 1.0 in its run on `3f6376c` |
| Netlist simulation from random starts | every run passes | slice passes (synthesized and final); top passes (synthesized and final) | sign-off `gatesim`, tenth pass, slice and top runs, with the bench's SRAM access-rule checks |

### Fifteenth pass

The slice was laid out again on the repaired RTL with the allocator
outside the lane region (the fifteenth-pass run record). The lane region
keeps the lanes, the piconet table's wrapper, the allocator's 32 tuning
and load launch registers and the cells on the west pins' nets; the rest
of the allocator is placed between the lanes and the kernels. The change
was reviewed from the requirements, the plan and the change alone (the
design review, findings on the allocator's placement, with a table of
the fixes as built). All figures below are from the working build on
`085b42c` and the repair-stage commits up to `2227551`, at 8 threads.

- Floorplan check at global placement: 58.3% in the lane region and 58.4%
  outside it (boundary growth 1.03); the whole slice at 58.4%.
- Global route: no overflow after 4 extra rounds, 3.91 m of wire (the
  fourteenth pass's fenced allocator: 5.43 m at the same reserves, 81
  overflows), setup -0.05 ns, TNS -0.11 ns. Detailed routing reached no
  violation in 16 minutes and the stage ended in 29 minutes with no
  antenna (fourteenth pass: 2.5 hours, 3 antennas left).
- Repair stage: first extraction -0.114 ns setup (fourteenth pass
  -1.186 ns), then +0.224 ns setup and +0.001 ns hold on its last
  extraction after two rounds; the sizing stage had nothing to resize.
  Three faults of the stage were mended on the way: `DRT-0352` in the
  antenna round (guides marked congested by `repair_antennas`, now
  unmarked before each detailed route), `EST-0005` in the last
  extraction, and, on the fourteenth pass's database, `GRT-0703` and
  `RSZ-0074` in a later round's session (no buffer removal and no
  global-route checks there). The first run's database was finished by
  hand with the recipe's own commands after the `EST-0005` stop, and the
  stage's stamp brought up to date by hand; the record says why the
  result is the one the committed recipe writes.
- The slice's sign-off run (`signoff run signoff/htr_slice.toml -j 6`,
  checkout at `2227551`):
  29 checks passed and `record` failed, since the recorded figures were
  the tenth pass's; the run with `--record` (`-j 8`) renews
  `runs/signoff.csv` and ended SIGNOFF PASS: 29 checks passed, `record` not
  applicable in a recording run. The table below is that run's; its
  control mutants caught 16 of 20, the first run's 17.

| Figure (slice; sign-off run with `--record`, fifteenth pass, checkout at `5c3b902`, layout built by the flow of `2227551`) | Limit | Measured |
|---|---|---|
| Setup, slow corner, func | met | +0.150 ns (`g_lane[1]` clear flag to its tap match) |
| Hold, all corners | met | +0.0008 ns fast (`u_alloc/lane_sync[156]` to `u_arb/ctx_sync[58]`), +0.098 ns slow |
| Port registers near the mean clock arrival | 500 ps | 0.494 ns |
| Clock-pin slew at typical | 150 ps | 116.12 ps |
| Static IR drop | 0.2% | 0.0654% (0.785 mV) |
| Power on the full-load window | none | 43.57 mW (tenth pass 38.13 mW) |
| Wire | none | 3.048 m, 356,235 vias, no router violation, no DRC or LVS error |
| Cells, buffers and ties aside | 52,500 | 36,208 logic cells (38,322 synthesized) |
| Line and branch coverage | 90% | 98.9% and 98.2% |
| Mutants, all / control | 26 of 30 / 14 of 20 | 28 / 16 |

### Thirteenth pass

The slice was rebuilt on the repaired RTL from a clean checkout (the
thirteenth-pass run record, `make signoff THREADS=12 TOP_THREADS=8
ECO_THREADS=12` on a clone of `ab86be9`, moved to later commits that change
only the repair stage, the bench and documents).

- The allocator's group clock gates missed setup by 1.40 ns on `8360acf`,
  with an enable built from `track_en` through seven logic levels.
  `ab86be9` registers `window_start` and `window_load` in the slice, each
  equal to its old function in every cycle (two assertions). At global
  route the slice then read -0.87 ns and -6.12 ns TNS (was -1.28 and
  -8.24), with no overflow, and detailed routing ended with no violation.
- The repair stage's second round crashed in the router's pin access on
  both `8360acf` and `ab86be9`. Each round now runs in a session of its
  own (`ec6ac3d`, `b48ed66`), which got past the crash; the second
  round's antenna repair then stopped the router on `DRT-0352`
  (congested guides). Each round meets timing on its own estimate and
  then reads about -2.2 ns once its changes are routed (-2.233 ns after
  the first round), on nets that one-drive buffers drive through long
  routed wire. This is open.
- A macro output over its load limit now gets a buffer beside its pin in
  the repair stage (`21d3659`), which the hit SRAM's data outputs needed.
- The top's mutants: three bench cases catch mutants 1, 15 and 30, and the
  top's `mutants` gave 27 of 30 and 14 of 20 on `b8309cb`; the pending row
  is gone. That 14th control catch was a mutant (106) that the command
  proves equivalent on a quiet machine but left as a survivor on a loaded
  one (`make ci` on a clean clone of `ec6ac3d`, 3 threads beside a layout
  run: 15 of 16 steps, control 13 of 20). A case with one lane sample 17
  cycles after the one before (`84fce55`) catches control mutant 93.
  `make ci` (`.ci/run`, empty HOME) then passed on a clean clone of
  `bfe1f0f`: 16 of 16 steps in 31.6 minutes on 8 threads, the top's
  `mutants` passing both draws.
- A scratch run of the second repair round read -2.253 ns after its
  routing, worst at a one-drive placement buffer in the allocator driving
  0.50 pF, so two rounds do not converge (the thirteenth-pass run record).

### Twelfth pass

Nine defects found at the block's pins were repaired in the RTL (the
twelfth-pass run record has each rule, input, cause and repair): the first
window after `CTRL.track_en` used a stale half-slot length; an offset step
up from an even offset, and a step back in the next window, tuned slots to
the wrong channel; a decrement after empty slots was never made; a
crossing detect next to a window start lost its step; a younger staged map
due first waited behind the older one; a core reset inside a table
sequence tore a piconet; the largest sweep counts checked nothing; clock-gate
enables came from slice pins; and a core reset at the end of a read could
acknowledge a torn word. Each has a case in the bench that fails on the RTL
of `4424f2c` and passes on `8360acf`, except the last, which no zero-delay
simulation shows. The new gate-enable check (`make own-gate-enables`, in
CI) covers the clock-gate rule, and the allocator's `last_half` and the
`+step_even` miss are gone with the repair.

- All twelve bench runs pass on `8360acf` at `HOP_KERNELS` 4, and at 12 in
  a scratch copy (Verilator, the project's own runs outside sign-off).
  Detect latency stays at 7 cycles, and the workload gives 15.94 checks per
  cycle (`make ci` on a clean clone of `8360acf`, the top's `bench`).
- The repair changed the mutants that sign-off draws for the top. On the
  RTL of `8360acf` the top caught 23 of 30 and 13 of 20 (`make ci` on a
  clean clone of `8360acf`); with a slice-0 staged-map case added to the
  bench (`948c167`) it catches 24 of 30 (bar 26), and the control draw
  meets its bar.
- Three bench cases were added for the survivors: a job for an idle slice
  in the last queue entry behind three for a searching slice
  (`reset_core`), an offset step whose phase write waits behind a map
  commit (`map_change`), and a map committed after one scan followed by one
  during the next scan (`tracking`). Sign-off's `mutants` on the top then
  catches 27 of 30 and 14 of 20. The three that survive change nothing at
  the pins: a scan-enable inversion on a clock gate, the allocator's busy
  flag one cycle after tracking stops, and the slice gate's linger after
  tracking stops, which is one cycle shorter.
- `make ci` (`.ci/run`, empty HOME) passed on a clean clone of `948c167`:
  16 of 16 steps in 30.6 minutes on 8 threads, `mutants` open on the
  listed row (the thirteenth pass's run of `bfe1f0f` is the latest).
- The layouts are not rebuilt. `make signoff THREADS=10 TOP_THREADS=10` on
  a clean clone of `8360acf` routed the slice (global route with no
  overflow; detailed route 75 minutes), then the repair stage's OpenROAD
  session on the routed slice stopped with a segmentation fault (exit 139,
  in `6_eco.log`), so neither level reached sign-off. Its routed database
  showed setup -1.40 ns before the repair stage, on a synthesized clock
  gate in the allocator whose enable comes from `track_en` through a
  buffer with a 1.84 ns edge; the repair stage was not seen to fix it.
- The slice grew: 903,285 um² synthesized on `bfae21f` against 883,035 on
  `4424f2c`, which overflowed its global route by 4 and broke the region
  band of the floorplan check. A smaller CLKN test in the allocator
  (893,286 um²) and a region boundary that counts placement repair's growth
  on the kernel side (`8360acf`) bring it to no overflow and regions of
  56.7% and 58.2%.
- The twelve runs now take about 150 s of simulation together, against
  sign-off's advice of 40 s, so `make ci` runs its mutants for much longer
  than before.

### Eleventh pass

Nothing that the build reads changed: commit `72734e8` equals `c9cd58e`
in every flow, constraint and RTL file, so the layouts and figures above
are still the tenth pass's. The eleventh-pass run record has the details.

- The nets along the top's east column were counted by class on placed
  tops (`scripts/trials/column_cuts.tcl`, at global placement): at 61%
  the busiest line has 718 nets (4.75 a um of column width; the top of
  `make ci` on a clean clone of `c9cd58e`), and a merge chained along the
  column with the slices' reads OR-chained would still leave 549 with the
  ties moved (3.63 a um; that top placed again with `2a0ae01`), against
  2.47 a um on the routable column (the tenth pass's top, `bd46ebd`) (the
  top floorplan run record, "What a change inside the top could remove").
- The count found 96 tie nets of about 2,450 um each in the routed top
  (the reply registers' ties stood at the north with their module). Moving
  each tie cell to its loads' group (`2a0ae01`) shortened the routed wire
  from 2,858,466 um (tenth pass) to 2,690,910 um (`make signoff` in a clone
  of `6aafdec` on a copy of the tenth pass's build folder, which rebuilt
  the top only), and that top's sign-off run
  passed all but the listed `goals` and `record` (its wire length moved by
  5.3%); but the own flat timing failed at -0.096 ns, where a one-drive
  port buffer gives a slice's `lane_stb` pin a 1.175 ns edge that the
  slice views' single setup figures do not see. A step that sharpens the
  edges at the slices' tight input pins (`c2e637b`, `612df9d`) then
  stopped the repair stage's antenna routing on `DRT-0352` (the same kind
  of run on `612df9d`). With no
  time left in this pass to rebuild again, `72734e8` takes all three
  flow changes out.
- `make ci` passed on a clean clone of `6aafdec` (14 of 14 steps, 32.1
  minutes on 3 threads) with the tie change in, and again on a clean clone
  of `72734e8` (see below).

### Tenth pass

- The top's electrical stage gives each register clock pin of a leaf net
  with a pin beyond 650 um a buffer of its own (`ECO_CLOCK_LEAF_REACH` in
  `flow/htr_top/eco.mk`; only the `track_en` net of 1,660 um has one). The
  top's clock-pin slew went from 172.48 ps on 2 pins to at most 118.04 ps
  at typical (limit 150); setup +0.147 to +0.136 ns, hold unchanged at
  +0.030 ns fast, port registers 0.414 to 0.424 ns.
- `make signoff THREADS=8 TOP_THREADS=6` from a clean checkout rebuilt
  both levels bit for bit (the slice's final and the top's routed database
  equal the eighth pass's) and ended with the slice signed off, the top
  open only on its outline, and every own check passing but utilization
  (the tenth-pass run record).
- `make ci` passed on a clean clone of `c9cd58e` (14 of 14 steps, 30.4
  minutes on 4 threads beside the run above).

### Ninth pass

- The repair stage on the top's routed database has a third stage, the
  electrical stage (`ECO_ELECTRICAL_STAGE` in `flow/htr_top/eco.mk`), run
  after the sizing stage in two rounds on the extraction of the routed
  database: hold repair with 0.20 ns of clock uncertainty at the slices'
  pins (the slice's views leave out its own tree's on-chip variation, up
  to 0.116 ns on flat timing), two delay cells on the clock pins of port
  registers clocked over 0.35 ns before the mean arrival, a buffer beside
  each register clock pin hung on a branch net of the tree, and load and
  slew repair by upsizing or by a buffer beside the driver (a slice's
  output pin drove 1,550 um). After each step the extraction is read again
  over an estimate of the nets the step changed.
- On the eighth pass's sized top: sign-off's electrical misses from 18 slew
  and 10 load pins to none, the port registers from 1.095 ns to 0.414 ns
  of the mean (limit 0.5), setup +0.144 to +0.147 ns, hold +0.026 to
  +0.030 ns fast, flat hold from -0.056 ns to +0.011 ns. Five trials are in
  the ninth-pass run record.
- `make ci` passed on a clean clone of `e3f2139` (14 of 14 steps, 32.2
  minutes on 4 threads beside other runs).

### Eighth pass

- The repair stage on the routed database runs two full rounds, then a
  stage of its own that only resizes cells for setup with a 0.12 ns margin,
  on both levels. A slew step upsizes the driver of each pin that the
  extraction puts over its slew limit, or buffers the pins when the driver
  is the strongest of its family, and pin names with bus brackets are now
  found. The slice went from -0.105 ns and 9 slew pins to +0.074 ns and
  none at sign-off, and the top from -0.484 ns after its round to +0.144 ns.
  A rerun of the stage now starts from the routed database, not from its
  last output.
- The top's registers hang behind a delay cell (about 0.8 ns at the slow
  corner) ahead of their root buffer, chosen by a what-if on the release's
  routed top (`scripts/trials/clock_delay_whatif.tcl`).
- The search scheduler reads each slice's `srch_busy` through a register,
  reviewed from the requirements and the plan (design review, SB1 to SB5).
  The top's bench passed, the search throughput stayed at 15.93 checks per
  cycle, and the top's mutants reached 26 of 30 (control 15 of 20).
- The seventh pass's reply stage and clock-gate buffers are part of the
  design, and a clock gate whose registers all joined a slice's group now
  joins it too.

### Since release 1.0

Until the eighth pass, only the bench changed after the release:

- The bench's SRAM models fail a run on a write-through (`A_REN` with
  `A_WEN`) and on any enable within two cycles of an `A_BIST_EN` edge, and
  two timed cases were added (a map commit between two prediction passes
  of a scan in `tracking`, and an offset step whose phase write waits
  behind a late scan in `map_change`). The top's mutants went from 23 to 26
  of 30 (control 15 of 20), which closes the release's listed miss, and the
  slice's from 27 to 29 (the mutation run record).
- `make ci` passed on a clean clone of the head of `main` of that time (a
  commit that did not land, so not in this history) with an empty HOME, 14 of 14 steps in 17.6 minutes on 8
  threads, beside other runs. The bench's twelve runs took 41 s there, and
  the old bench's took 41 s in the release's top run under a similar load,
  over the 40 s that the sign-off command asks for (it notes this and
  passes); on a quiet machine they took about 32 s.
- The own power check on the fifth pass's layouts with the new bench gave
  idle 3.05% and tracking 30.59% of full load (standard cells 33.85%),
  since the `tracking` run now commits a map inside its power window.
  Nothing else of the release run was repeated on the new bench
  (`gatesim` in particular has not run with the new SRAM model checks).
- Weaknesses found while writing the cases, not investigated: the two timed
  cases catch their mutants only at delays of 74 to 75 and 95 host cycles,
  so a change that moves the scan by one cycle may let them survive while
  the cases still pass; a step's phase request rose one cycle later in an
  RTL simulation than in the mutation netlist of the same RTL; and staged
  map updates appeared to commit strictly in queue order (an entry due at
  CLKN 12 committed at 37, behind the head entry), which the specification
  may not intend.

### Closed in the fifth pass

- Slice setup from -1.897 ns to -0.105 ns: four copies of the lanes'
  `clear_pending` (commit `6da28d0`) and the repair stage that routes only
  the nets it changed (commit `359fb2c`).
- The repair stage on the routed database routes only the nets that repair
  changed (2,290 of 49,188 on the slice), with incremental global routing,
  detailed routing with every other wire in place, and its own antenna
  rounds. On the same slice it gives -0.105 ns at sign-off against -0.132 ns
  for the full reroute (the repair stage run record).
- The slice passes `rtl`, `routing`, `drc`, `lvs`, `antenna`, `mutants`
  (27 of 30, control 15 of 20), `gatesim` from random starts, `power` and
  `ir` (0.0615% on the full-load window, limit 0.2%).
- The netlist simulations from random starts: the failure was the bench's
  (it read a wide array element behind a false guard and added phantom
  windows), not the slice's (the run record "Slice netlist from random starts").
- The top's repair stage runs `repair_design` again, since no top signal
  crosses a slice: on the stage's own extraction the top's slew and load
  pins fell from 389 and 106 to 59 and 2, and setup from -1.885 ns to
  -0.681 ns.
- The top on the routable outline passes `antenna` (its pending row is
  removed), `gatesim` from random starts, `lvs`, `rtl`, `equiv`, `routing`,
  `power` and `ir` (0.616% at full load, limit 1.4%); memory BIST passes on
  all 12 SRAMs of the final netlists and names exactly the SRAM with a
  stuck cell; scan shift and capture pass on all 15 chains; the flat
  insertion delay is 5.020 ns (limit 5.1).
- `make signoff` builds the top on the routable outline, so that a whole
  run judges a routed top.

### Closed since the fifth pass's build

- The own `power`, `ir_sum` and `sram_idle` checks ran on the fifth
  pass's final databases and pass (the table above), run one after
  another, since two of them share a simulation folder; their bad cases
  fail as they must.
- The top's `drc` passes (862 rules, no marker, the slices black boxes).
- `make views` wrote both levels' hand-off views with their manifests, and
  `make views-bad` failed on a slow view that holds the fast Liberty.
- The power and IR report gives the idle, tracking and full-load power of
  both levels and the summed drop, and `make ir-pictures` draws both
  levels' IR maps (`runs/htr_top_ir.png` with the six taps labelled,
  `runs/htr_slice_ir.png`).
- The `bist` bench run holds one SRAM cell stuck at 0 in slice 2 and one at
  1 in slice 0 through the bench's SRAM models and expects exactly those
  SRAMs to fail, which catches the top's BIST background mutant (top
  mutants 23 of 30). Sign-off's `macros` and `gatesim` pass with these
  models on the fifth pass's slice and top.
- The repair stage reruns when its scripts or its level's settings
  (`flow/*/eco.mk`) change, and those settings no longer place a level
  again.
- `make signoff` runs the slice's sign-off beside the top's build and the
  top's beside the own checks, in 4 h 18 min on 8 threads, and gave the
  release 1.0 record from a clean checkout (27 of 30 steps, the three
  failures listed misses, the top's `record` renewed).

### Open

- **No signed-off top on the repaired RTL.** The top of the fifteenth pass
  (the fifteenth-pass run record) was built by `make final-top
  SLICE_VIEW_SOURCE=6_final TOP_OUTLINE=routable THREADS=8 TOP_THREADS=6`
  on the signed-off slice's views and ended its electrical stage at
  +0.104 ns setup, +0.026 ns hold, no slew pin and 2 load pins on the
  stage's own extraction. Its sign-off run with `--record` failed
  `slack` on one hold endpoint (`scan_in[13]` to the scan input of
  `u_event_fmt/store[8][44]`, -0.107 ns slow, -0.075 ns fast, in both
  modes), `electrical` on two pins at 303.3 and 302.1 fF against 300
  (`u_reg_core/reply_rdata[46]` and the port buffer `input4063`), and
  `clocks` on one port register (`u_reg_core/capture_wdata[25]`, 0.543 ns
  from the mean arrival against 0.5) and one clock pin
  (`u_event_fmt/store[17][27]`, 150.01 ps at typical against 150). The
  first, second and fourth are the kinds that the electrical stage
  repairs, missed at the edge of its margins after its second round; no
  further round or scripted repair was run in this pass. The run ended
  SIGNOFF FAIL with 25 checks passed (DRC, LVS, gate-level simulation,
  mutants, IR and power among them), `goals` open on the listed die area,
  and `levels` failed as well, because it read the slice's report in
  `build/signoff/htr_slice`, the slice's first run (failed on `record`
  only), while the passing run with `--record` was written to another
  folder. The top's recorded figures were not kept. The top would in any case stay open on
  its listed outline (below).
- **Thin hold in the slice.** The slice's sign-off run reads +0.0008 ns
  of hold at the fast corner (`u_alloc/lane_sync[156]` to the scan input
  of `u_arb/ctx_sync[58]`); the repair stage aims at 0.03 ns on its own
  extraction, and its last extraction read +0.001 ns. It passes, with
  nothing to spare for the views that the top reads.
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
  61%, and another floorplan would be an architecture change.
- **Slice views without on-chip variation.** The slice's timing views
  leave out the derates of its own clock tree and reset buffers, so the
  top reads hold at a slice's pins up to 0.116 ns better than flat timing
  (the eighth pass's reset release). The top's electrical stage repairs
  hold with a 0.20 ns margin at the slices' clock pins, and flat timing
  passes; the views themselves are unchanged, and the top's own hold
  check at sign-off still rests on them.
- **Slow edges at the slices' inputs.** The slice's Liberty views hold
  one setup and one hold figure for each input pin, written with an ideal
  edge, and 540 of the 1,036 slice input pins of the tenth pass's top have
  edges over 0.5 ns on the nominal extraction of its routed database. The
  tenth pass's own flat timing passes (+0.116 ns; `lane_stb[2]` into slice
  0's clock-gate enable +0.142 ns), but the top rebuilt with `2a0ae01`,
  with one-drive port buffers on the lane strobes, missed by 0.096 ns
  there (the eleventh-pass run record). The views are unchanged, and which buffer sizes placement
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

The test command (`make ci`) passed through `.ci/run` on a clean clone of
commit `5c3b902` with an empty HOME: 16 of 16 steps in 43 minutes on 4
threads (`CI_THREADS=4`), beside the fifteenth pass's layout runs, the
slice's floorplan check reading 58.3% and 58.4%, the top's mutants
catching 27 of 30 and 18 of 20 and the slice's 28 of 30 and 16 of 20. The
later commits change documents, pictures and the sign-off record
(`runs/signoff.csv`) only, which no CI step reads. It passed on `6489faf`
(37 minutes on 4 threads). On `750c1da` it had failed the top's mutants
(25 of 30) and the slice's floorplan check (59.3% outside the lane
region), both mended on the
fourteenth pass. It passed before on clean clones of `948c167` (30.6
minutes on 8 threads), `72734e8` (20.8 minutes on 6 threads), `6aafdec` (32.1 minutes on 3
threads), `c9cd58e` (30.4 minutes on 4 threads), `e3f2139` (32.2 minutes
on 4 threads), `ac72e80` (37.1 minutes on 4 threads), `6e0510e` (22.9
minutes on 6 threads), `25c5cea` and `71c7346`.

`HOP_KERNELS` is 4, chosen by trial synthesis at 4, 6, 8 and 12 kernels
(the kernel count trial record in `runs/`).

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

`make signoff` rebuilds both levels from a clean checkout to GDS (the top on
views written from the final slice), runs `signoff run` on each level, every
own check on the final databases and on its bad case, memory BIST on the
final netlists (`make bist-netlist`, with a stuck-cell case that must fail)
and the hand-off views (`make views`, GDS, LEF, Liberty at three corners,
netlist, SPEF and SDC per mode, with a manifest). It takes several hours:
give it `THREADS=8` (the default of 2 is for small machines).
`SLICE_THREADS` and `TOP_THREADS` (both `THREADS` unless given) set each
level's flow alone, since detailed routing repeats exactly only at a fixed
thread count: `make signoff THREADS=8 TOP_THREADS=6` rebuilds the
signed-off layouts bit for bit (the tenth-pass run record). The slice's
sign-off run goes beside the top's build (`SIGNOFF_SIDE_THREADS`, default
6), and the top's sign-off run beside the own checks, which run in two
lanes of `SIGNOFF_OWN_THREADS` (default 4) threads, the power checks in
one; the side lanes' logs are in `build/signoff-logs/`.
It builds the top on the routable outline (`SIGNOFF_OUTLINE`, default
`routable`), since at 61% the top's clock-tree stage stops (see Open); the
own utilization check then fails as a listed miss. `make signoff TOP_ECO=0`
leaves out the repair stage on the top's routed database, and
`ECO_THREADS` (default 4) sets that stage's thread count, on which its
result depends. Other targets: `make bench`, `make placed`, `make
pictures` (from databases already built), `make ir-pictures` (after `make
own-power`), `make cts-slice`, `make
route-slice`, `make final-slice` (and the same for the top), `make
own-CHECK` and `make own-CHECK-bad` for each own check. The top's flow
targets take the slice views from the placed slice unless
`SLICE_VIEW_SOURCE=6_final` is given, and a change of views places the top
again.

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
