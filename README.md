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

![Routed slice, fourth pass, cells coloured by unit](runs/htr_slice_routed.png)

## Status

The design is not signed off, and this pass has no routed top. The slice
was rebuilt to GDS on the RTL changes after freeze and on the new power grid
(the fourth-pass run record in `runs/`); its RTL is that of commit
`3847643`. The top was placed at the specification's 61% on the new
floorplan, where its global route overflows and its clock-tree stage stops,
so its last routed layout is the third pass's (commit `9991cae`, on the old
slice). Every miss stands in `signoff/pending` with its figure and cause.

The slice's layout of this pass was judged by
`signoff run signoff/htr_slice.toml --only lock,design,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions`
on commit `3847643` (the slice sign-off run in the fourth-pass run record).
It passes `equiv`, `structure`, `crossings`, `placement`, `macros`,
`grid`, `antenna`, `lvs`, `power`, `ir`, `clocks`, `sdc`, `constrained`,
`exceptions`, `corners` and `parasitics`. Hold is met at both corners.
Setup misses by 1.897 ns (the lanes' `clear_pending` fanout),
`electrical` has 18 slew and 7 load pins, `rtl` differs on four constant
register bits, and `routing` fails on 9,817 min-area markers and 6 Metal2
spacing markers. The min-area markers come from the repair stage, which
wrote its database after an extraction that drops the router's patches. The stage writes its database first since commit
`dbd0111`, and a rerun of it on a copy of the same slice passes `routing`
with the same timing (the fourth-pass run record).
`drc` finds the same missing patches (M2.d, M3.d and M4.d, 44,397
markers) and 3 Metal2 spacing markers (M2.b). The run's verdict was
`SIGNOFF FAIL` (19 passed; failed `routing` and `drc`, which that
commit's pending list did not yet name; open `rtl`, `slack`,
`electrical`). Its power is 39.03 mW, with a static drop of 0.056%, on the
full-load window. The function checks (`bench`, `coverage`, `mutants`) were
run on the final RTL by the test command, and `gatesim` was not run in this
pass.

RTL changes after freeze, each made for a reason from a report, a review or
a failing test (the RTL change record in `runs/`):

- the top's lane and tuning port registers are removed, and the slices'
  boundary registers take their place (the detect latency is now 7 cycles);
- the slice's unit and lane clock gates open in reset, for netlist
  simulation from random starts;
- the context unit no longer computes the four modulus-N corrections that
  no kernel selects;
- synthesis maps small register arrays unwidened, for the slice's `rtl`
  check;
- review case R2: each piconet's sample phase is stored and updated from
  its detects, and each lane retunes 24 samples before its own piconet's
  slot (commit `0f37bca`), with the clock offset stepped when a piconet's
  access code drifts across the tick (commit `b6b7113`). The slice layout of
  this pass predates that step, which added 1.1% of cell area, so the slice
  must be rebuilt once more.

The test command passed on a clean clone of commit `b137e19` with an empty
HOME (14 of 14 steps in 23 minutes on the default 8 threads, with nothing
else running). It now runs the two levels' bench checks beside the
placement chain.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, slow corner, func | met | slice -1.897 ns (322 endpoints); top not routed in this pass (third pass -2.034 ns) | sign-off `slack`, slice on `3847643` |
| Hold | met | slice met at both corners; top not routed in this pass | sign-off `slack`, slice on `3847643` |
| Static IR drop, each level, full-load window | slice 0.2%, top 1.4% | slice 0.056% (passes); top estimated 0.62% at full load on a trial database | sign-off `ir`, slice on `3847643`; the power grid record, trial T5 |
| Static IR drop at 1.25 x full load, summed | 2% | estimated 0.852% on VDD, 0.879% on VSS | the power grid record, trial T5 (own `ir_sum` on trial databases) |
| Idle power | 15% of full load | not measured in this pass (third pass 3.07%) | own `power`, `3a53f83` |
| Tracking power | 35% of full load | not measured in this pass (third pass 12.36%) | own `power`, `3a53f83` |
| Flops behind clock gates | 90% | not measured in this pass (third pass 97.18% / 97.02%) | own `clock_gating`, `3a53f83` |
| SRAM enables in idle | never | not measured in this pass (third pass 0 cycles) | own `sram_idle`, `3a53f83` |
| Channels between slices | 30 um | 26.46 um | CI floorplan check, `7b5c88d` |
| TopMetal2 spacing | 5 um beside wide lines | no violation on the trial grid | own `tm2_spacing`, the power grid record |
| Insertion delay, flat from `clk`, slow | 5.1 ns | not measured in this pass (third pass 4.681 ns) | own `insertion_delay`, `3a53f83` |
| Flat timing across the levels | met | not run in this pass | own `flat_timing` |
| Scan shift and capture, every chain | all 15 chains | 15 of 15 and one capture on `clk` and `hclk`, on the third pass's netlists | own `scan_shift`, `c891aa1` |
| Memory BIST on the final netlists | all 12 SRAMs pass | 12 of 12 pass; a stuck cell fails exactly its SRAM, on the third pass's netlists | `make bist-netlist`, `0be92dc` |
| Utilization, slice / top | 56% / 61% | 56.5% / 61.3% at global placement | CI floorplan check, `7b5c88d` |
| Outline, slice / top | 1.74 / 8.05 mm² | 1.7398 / 7.951 mm² | slice and top configurations |
| Lane sample to stamped detect | 12 cycles, constant | 7 cycles in every run | sign-off `bench`, `7b5c88d` |
| Search throughput | 0.9 checks per kernel per cycle | 0.996 (15.93 checks per cycle over 16 kernels) | sign-off `bench`, `+test=workload`, `7b5c88d` |
| Synthesized cells, slice / top | 52,500 / 39,000 (1.5 x plan) | 36,093 / 11,887 | sign-off `size` on `3847643`; top synthesis, `bf87b7f` |
| Line and branch coverage | 90% | passes at both levels | sign-off `coverage`, `7b5c88d` |
| Mutants, all / control | 26 of 30 / 14 of 20 | slice 25 / 14; top 21 / 16 | sign-off `mutants`, `7b5c88d` |

Open:

- The top at 61%. An 11.52 um buffer strip and a 162.72 um east column in
  regions by data flow place at 61.3% and meet placed timing (-0.06 ns), but
  the global route overflowed in every layout of the column that was tried
  (27,747 overflows after 10 rounds with the event store laid out by data
  bit; 15,663 on a 200 um column). About 420 of the 626 nets that cross the
  column's busiest cut join slice pins to the top's units, against about
  660 tracks. A change that carries fewer slice signals along the column was
  reviewed before it was built (design review, cases CR1 to CR7), and the
  review found it short of a clean route on its own figures. On commit
  `e2cb70a` the top's clock-tree stage also stops (DPL-0036, 163 port
  and wire buffers without a site). The top floorplan run record gives the
  trials.
- The slice: setup -1.897 ns, where `clear_now` drives about 316 inputs
  through a chain of weak buffers and `clear_pending` sits on the ungated
  register tree. The repair stage reaches -0.212 ns on its own estimate. It
  now routes only the nets that it changed, and sign-off still reads
  -1.942 ns, because its estimate of the changed nets is wrong (the repair
  stage run record). Four copies of `clear_pending` in the
  RTL, one per quarter of the history, is the proposed fix. Recovery misses
  by 0.097 ns from `rst_n` to 13 lane registers. The slice also needs its
  rebuild for the offset step of review case R2 (1.1% more cell area, on an
  outline already at its 1.74 mm² limit).
- The own checks ran on no layout of this pass, since each needs both
  levels' final databases. The summed IR drop at 1.25 x full load is
  estimated at 0.879% on trial databases of the new grid (the power grid
  record), against 6.155% on the third pass's layouts.
- Mutants over all modules: slice 25 of 30 and top 21 of 30, against 26.
  The top lost three to survivors in the allocator's new slot-phase and
  offset-step logic, which need directed cases (the mutation run record).
- After a clock-offset step up from an even offset, one slot of the window
  has no prediction and is tuned with the next slot's channel (the
  specification, Tracking, Slot phase). The bench covers the step up from
  an odd offset only, and its tuning check for lanes outside the
  slot-phase case predicts from the offset as written to the table.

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
netlist, SPEF and SDC per mode, with a manifest). It takes several hours.
In this pass it stops in the top's clock-tree stage (see Open). `make signoff
TOP_ECO=0` leaves out the repair stage on the top's routed database. Other
targets: `make bench`, `make placed`, `make pictures`, `make cts-slice`,
`make route-slice`, `make final-slice` (and the same for the top), `make
own-CHECK` and `make own-CHECK-bad` for each own check.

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
