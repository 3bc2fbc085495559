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

![Routed top level, third pass](runs/htr_top_routed.png)

## Status

Both levels have a GDS from committed files and a whole `signoff run` with
a verdict on every check. The design is not signed off. The slice is that
of the second pass (RTL of commit `c6a3546`, flow files of commit
`492256f`). The top was built on its views in the third pass (flow files of
commit `9991cae`), routed clean in 41 minutes on 10 threads, and passes
`drc`, `lvs`, `routing`, `macros` and `ir`. The third-pass run record in
`runs/` gives every figure below, and every miss stands in `signoff/pending`
with its figure and cause.

Whole runs: the slice gives `SIGNOFF OPEN` (23 passed; open `mutants`,
`gatesim`, `rtl`, `slack`, `electrical`) on commit `6792170`, and the top
gives `SIGNOFF OPEN` (23 passed; open `mutants`, `gatesim`, `antenna`,
`slack`, `clocks`, `electrical`, and `levels` because the slice is open) on
commit `3a53f83`. The slice's `gatesim` was open on a race in the bench,
which commit `3a53f83` corrects; on that commit the slice's bench checks
(`--only lock,design,bench,coverage,gatesim,mutants`) pass 24 of 24 netlist
runs, so its row is removed, and its whole run has not been repeated.

The RTL was frozen at commit `c6a3546`. Later RTL changes need a reason
from a report, a review or a failing test, and four have been made since,
none of them yet in a layout: the slice's unit and lane clock gates open in
reset (for the top's netlist simulation from random starts), the top's lane
and tuning port registers are gone and the slices' boundary registers take
their place (the detect latency is now 7 cycles), the context unit no longer
computes the four modulus-N corrections that no kernel selects, and
synthesis maps register arrays unwidened (for the slice's `rtl` check). Both
levels must be built again.

The test command passed on a clean checkout of commit `3a53f83` with an
empty HOME (14 of 14 steps in 46 minutes, on 3 threads beside the sign-off
runs).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, slow corner, func | met | slice -1.446 ns (165 endpoints); top -2.034 ns (433 endpoints) | sign-off `slack` at each level |
| Hold | met | slice -0.017 ns at the fast corner (2 endpoints); top -0.343 ns at the slow corner (73), -0.198 ns at the fast corner (141) | sign-off `slack` at each level |
| Static IR drop, each level, on sign-off power | slice 0.2%, top 1.4% | slice passes; top 1.314% | sign-off `ir` at each level |
| Static IR drop at 1.25 x full load, summed | 2% | 6.155% on VDD, 5.500% on VSS (top 5.736%, slice 0.419%) | own `ir_sum`, final databases |
| Idle power | 15% of full load | 3.07% of standard-cell power | own `power`, final netlists |
| Tracking power | 35% of full load | 12.36% of total | own `power`, final netlists |
| Flops behind clock gates | 90% | slice 97.18%, top 97.02% | own `clock_gating`, final databases |
| SRAM enables in idle | never | 0 cycles on all 12 macros | own `sram_idle`, final netlists |
| Channels between slices | 30 um | 26.46 um | own `channels`, final top |
| TopMetal2 spacing | 5 um beside wide lines | no violation | own `tm2_spacing`, final top GDS |
| Insertion delay, flat from `clk`, slow | 5.1 ns | 4.681 ns | own `insertion_delay`, final databases |
| Flat timing across the levels | met | func slow setup -2.217 ns, hold -0.884 ns; fast hold -0.398 ns | own `flat_timing`, final databases |
| Scan shift through every chain | all 15 chains | 15 of 15 chains, no fault | own `scan_shift`, final netlists |
| Four-state reset | no control output unknown | no output unknown | own `four_state_reset`, final netlists |
| Utilization, slice / top | 56% / 33% | 55.96% / 32.67% | own `utilization` |
| Lane sample to stamped detect | 12 cycles, constant | 7 cycles in every run | sign-off `bench` at both levels, commit `bf87b7f` |
| Search throughput | 0.9 checks per kernel per cycle | 0.996 (15.93 checks per cycle over 16 kernels) | bench, +test=workload |
| Synthesized cells, slice / top | 52,500 / 39,000 (1.5 x plan) | 34,890 / 12,348 | sign-off `size` |
| Line and branch coverage | 90% | passes at both levels | sign-off `coverage`, in CI |
| Mutants, all / control | 26 of 30 / 14 of 20 | slice 25 / 14; top 24 / 16 | sign-off `mutants`, commit `3a53f83` |

Open:

- Top setup: the slices' `cfg_rdata` outputs drive 450 to 500 fF of wire
  to the register port unbuffered. Top hold: the west strip's lane
  registers into the slices. The top's slew repair after global routing and
  its repair stage are left out (`TOP_ECO=0`), so 307 slew pins, 129 load
  pins and two lane-clock buffers with a fanout of 16 remain.
- Top port skew 1.227 ns at the slow corner (the event formatter's `sent`
  register) and one antenna net (the west strip's clock net, ratio 418).
- The summed IR drop at 1.25 x full load (6.155%): the top's grid carries
  the slices' current with two TopMetal1 trunks and sparse TopMetal2 straps.
- Flat timing across the levels fails on the same paths, and on output hold
  at `tune_load` against a reference register inside a slice.
- The slice: setup -1.446 ns and hold -0.017 ns, one slew pin, 15 load pins
  and a clock buffer with a fanout of 16. The repair stage routes every net
  again from scratch, which undid its setup repair (+0.051 ns before).
- The slice's `rtl` check pairs registers by name, and synthesis widens
  three small register arrays into rows whose names collide with the RTL's;
  a proof with the rows mapped back finds them equal. The next synthesis
  keeps them apart.
- Gate-level simulation of the top fails from random starts until the
  clock-gate change above is built.
- Mutants over all modules: slice 25 of 30 and top 24 of 30, against 26;
  the mutation run record gives each survivor and why no test at the pins
  shows it.
- The bench settles two to four hits a run from the slice's own hit count,
  where a hit meets a full log as a search ends; the window's bounds are the
  bench's figures, since the specification does not say when a hit is
  judged against a full log.
- The slot-phase case of the design review (R2): lanes retune on the
  piconet's half-slot parity but not yet on its phase within a half slot.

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
