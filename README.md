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

«SLICE_RUN»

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

«CI_LINE»

| Target | Limit | Measured | Run |
|---|---|---|---|
«TABLE»

Open:

- The top at 61%. An 11.52 um buffer strip and a 162.72 um east column in
  regions by data flow place at 61.3% and meet placed timing (-0.06 ns), but
  the global route overflowed in every layout of the column that was tried
  (27,747 overflows after 10 rounds with the event store laid out by data
  bit; 15,663 on a 200 um column). About 420 of the 626 nets that cross the
  column's busiest cut join slice pins to the top's units, against about
  660 tracks. A change that carries fewer slice signals along the column was
  reviewed before it was built (design review, cases CR1 to CR7), and the
  review found it short of a clean route on its own figures. On the
  committed files the top's clock-tree stage also stops (DPL-0036, 163 port
  and wire buffers without a site). The top floorplan run record gives the
  trials.
- «SLICE_OPEN»
- The own checks ran on no layout of this pass, since each needs both
  levels' final databases. The summed IR drop at 1.25 x full load is
  estimated at 0.879% on trial databases of the new grid (the power grid
  record), against 6.155% on the third pass's layouts.
- Mutants over all modules: «MUTANTS».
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
views written from the final slice), runs `signoff run` on each level, then
every own check on the final databases and every own check on its bad case.
It takes several hours. `make signoff TOP_ECO=0` leaves out the repair stage
on the top's routed database. Other targets: `make bench`, `make placed`,
`make cts-slice`, `make route-slice`, `make final-slice` (and the same for
the top), `make own-CHECK` and `make own-CHECK-bad` for each own check.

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
| `scan_shift` | traces every chain on the final netlists and shifts patterns through all of them in Verilator |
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
