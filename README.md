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

![Routed top level, first pass](runs/htr_top_routed.png)

## Status

Both levels have been taken to routing twice, to meet every class of
violation early. The design is not signed off. In the second pass (the
second-pass run record in `runs/`) the slice was rebuilt from a clean build
folder to GDS and judged by a whole `signoff run`, with a verdict on every
check. The top was placed on the views of that slice and routed to 57
router markers, but the router's second run after the antenna round stayed
in a one-thread iteration until the pass ended, so the top has no GDS of
this pass. The top's figures below are those of the first pass (the
first-pass run record), whose routed top had partial sign-off runs but no
whole one. Every miss stands in `signoff/pending` with its figure and
cause.

The RTL is frozen at commit `c6a3546`, from which the slice of the second
pass was built (the RTL is unchanged at `0dc8d9f`). Its last changes gate
the SRAM read and write enables with the memory enable, for the idle check,
and disable the matcher's assertions in reset, for the top's netlist
simulation. Later RTL changes need a reason from a report, a review or a
failing test. The first of them is written and held back: the slice's unit
and lane clock gates open in reset (commit `b26aac3`, taken back in
`0dc8d9f`), for the top's netlist simulation, where a slice whose reset is
low from time zero keeps its matcher's random state. It needs a slice
rebuild.

The slice of the second pass was built with the flow files of commit
`492256f`. The test command passed on a clean checkout of commit `edea013`
with an empty HOME (14 of 14 steps in 51 minutes, on 3 threads beside the
flow runs, with mutants and coverage).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, slow corner, func | met | slice -1.446 ns (165 endpoints); top -3.811 ns (837 endpoints, first pass) | sign-off `slack` at each level |
| Hold | met | slice -0.017 ns at the fast corner (2 endpoints); top -1.445 ns at the slow corner (49 endpoints, first pass) | sign-off `slack` at each level |
| Static IR drop, each level, on sign-off power | slice 0.2%, top 1.4% | slice passes; top 1.433% on VDD (first pass) | sign-off `ir` at each level |
| Static IR drop at 1.25 x full load, summed | 2% | 2.85% VDD, 3.15% VSS (first pass, routed slice beside the placed top, a development run) | own `ir_sum` |
| Idle power | 15% of full load | 1.52% of standard-cell power (same development run) | own `power` |
| Tracking power | 35% of full load | 10.95% of total (same run) | own `power` |
| Flops behind clock gates | 90% | slice 97.18%, top 97.02% (first pass) | own `clock_gating`, final databases |
| SRAM enables in idle | never | first pass: read enables always asserted; the RTL now gates them, not yet measured | own `sram_idle` |
| Channels between slices | 30 um | 26.46 um (first pass) | own `channels`, final top |
| TopMetal2 spacing | 5 um beside wide lines | no violation (first pass) | own `tm2_spacing`, final top GDS |
| Insertion delay, flat from `clk`, slow | 5.1 ns | 7.81 ns at the top's registers (first pass; check fails) | own `insertion_delay`, final databases |
| Flat timing across the levels | met | func slow setup -4.42 ns, hold -1.43 ns; fast hold -0.66 ns (first pass; check fails) | own `flat_timing`, final databases |
| Scan shift through every chain | all 15 chains | 15 of 15 chains, no fault (first pass) | own `scan_shift`, final netlists |
| Four-state reset | no control output unknown | no output unknown (first pass) | own `four_state_reset`, final netlists |
| Utilization, slice / top | 56% / 33% | 56.05% / 32.65% (first pass) | own `utilization` |
| Lane sample to stamped detect | 12 cycles, constant | 8 cycles in every run | bench |
| Search throughput | 0.9 checks per kernel per cycle | 0.996 (15.93 checks per cycle over 16 kernels) | bench, +test=workload |
| Synthesized cells, slice / top | 52,500 / 39,000 (1.5 x plan) | 34,890 / 12,348 | sign-off `size` |
| Line and branch coverage | 90% | passes at both levels | sign-off `coverage`, in CI |
| Mutants, all / control | 26 of 30 / 14 of 20 | slice 23 / 12; top 24 / 16 of 20 | sign-off `mutants` |

The slice's second whole run (21 checks pass) leaves `slack`,
`electrical`, `gatesim`, `rtl` and `mutants` open. `antenna` and `clocks`
passed their items and failed only on pending rows that no longer had a
miss under them, which are now removed. `drc`, `lvs`, `routing`, `equiv`,
`crossings`, `power` (15.97 mW), `ir`, `grid` and `macros` pass.

The first pass's routed top passed `equiv`, `structure`, `placement`,
`crossings`, `grid`, `parasitics`, `constrained`, `exceptions`, `sdc`,
`corners`, `power` and `rtl`, and failed `antenna` (77 nets),
`electrical`, `slack`, `macros`, `clocks` (port skew 1.72 ns), `routing`
(39 markers), `ir`, `drc` (21 Metal2 and Metal3 markers), `lvs` (wires
touching the slice's inner Metal3, shorts by the event formatter) and
`gatesim` (0 of 24, on a matcher assertion before reset).

Open:

- The top has no GDS of the second pass. Its detailed router reached 0
  markers, the antenna round added 140 diodes, and the router's second run
  then stayed over 35 minutes on one thread in a guide-tile iteration with
  57 markers. Its whole sign-off run and the own checks that need both final
  databases were not run in this pass.
- The top's new clock tree (a trunk through the middle channel to the west
  strip, the slices' gates buffered at their clock pins, the top's
  registers on one root buffer) is built but not yet judged after routing.
  In a development run on the first pass's placement it clocked the east
  column's registers 2.6 to 4.25 ns after `clk` and the strip's at 3.74 ns
  on average.
- The repair stage on the routed database routes every net again from
  scratch, which undid its setup repair on the slice (+0.051 ns before,
  -1.446 ns after) and would take the top another hour. The top's pass is
  meant to run with `TOP_ECO=0` until that is mended.
- The slice: setup -1.446 ns and hold -0.017 ns, one slew pin, 15 load pins
  and a clock buffer with a fanout of 16.
- Gate-level simulation of the slice fails `evt_stall` from two random
  starts (one match counted too many just after a sweep remainder step) and
  `hitlog` from one (the bench's own precondition, a test margin), on both
  netlists, and sign-off's `rtl` check finds 72 lane `group_count`
  registers that differ from the RTL. Neither is traced yet.
- Gate-level simulation of the top fails from random starts until the
  clock-gate change above is built.
- IR summed over the levels at 1.25 x full load is over the 2% limit
  (first pass).
- Mutants: slice 25 of 30 (control met at 14 of 20), top 24 of 30 (control
  met at 16 of 20); the mutation run record gives each survivor and why no
  test at the pins shows it.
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
