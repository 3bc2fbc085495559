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

![Placed top level](runs/htr_top_placed.png)

## Status

The specification, reference model, RTL, testbench, constraints and both
levels through placement are in place, and CI passes. Nothing is routed yet,
so the design is not signed off: only `signoff run --only lock,design,bench`
and `signoff run --early` have been run, and they pass at both levels. The
mutation bars are not met yet (see below). Figures come from commit
`f4d4b9b`, built from a clean checkout, unless a row names another run.
The test command passed on a clean checkout of commit `1bed7eb` with an
empty HOME (14 of 14 steps, 22 minutes on 8 threads, mutants included).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Placed setup slack, slow corner, func | -0.37 ns at this stage | slice +0.07 ns, top -0.28 ns (ideal clocks, no routing) | Placement runs, clean checkout |
| Setup and hold in both modes, after routing | met | not run | |
| Static IR drop at 1.25 x full load | 2% | not run | |
| Idle standard-cell power | 15% of full load | not run | |
| Tracking power (one slice, four lanes, search off) | 35% of full load | not run | |
| Flops behind clock gates | 90% | not measured (219 gates in the slice, 88 in the top) | |
| SRAM enables only on access cycles | always | the wrapper assertions hold in every bench run; idle is not yet checked by a script | bench |
| Channels between slices | 30 um | 26.46 um | Placement runs |
| Insertion delay | 5.1 ns | not run (no clock tree) | |
| Lane sample to stamped detect | 12 cycles, constant | 8 cycles in every run | bench |
| Search throughput | 0.9 checks per kernel per cycle | 0.996 (15.93 checks per cycle over 16 kernels) | bench, +test=workload |
| Utilization, slice / top | 56% / 61% | 56.0% / 61.5% | Placement runs, clean checkout |
| Cells, slice / top own logic | 35,000 / 26,000 planned limits | 33,099 / 11,649 logic cells | Placement runs, clean checkout |

Closed: the twelve bench runs pass at both levels; placed timing is within
the stage limit at both levels; the floorplan and scan checks pass.

Open:

- Mutants. The top's draw catches 24 of 30 over all modules (26 needed) and
  16 of 20 in control logic (met); the slice's draw 23 of 30 and 12 of 20.
  The survivors, which ones no pin-level test can show, and what each of the
  others needs, are in the mutation run record.
- One mismatch found while writing the event-stall checks is unresolved:
  `SL_HIT_DROPS` read 358 against the bench's 348 with slice 0 listening
  through a full stall (the mutation run record).
- Everything after placement: scan stitching, clock trees, routing, GDS,
  hand-off views, the whole sign-off run, and the project's own scripts for
  power, IR, clock gating, SRAM enables in idle, TopMetal2 spacing, insertion
  delay, flat timing, scan shift and the four-state reset simulation.
  Each is listed in `signoff/pending`.
- The slot-phase case of the design review (R2): lanes retune on the
  piconet's half-slot parity but not yet on its phase within a half slot.

`HOP_KERNELS` is 4, chosen by trial synthesis at 4, 6, 8 and 12 kernels
(the kernel count trial record in `runs/`).

## Building and testing

You need the machine's `signoff` command (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Python 3 and the IHP SG13G2 PDK in `$PDK_ROOT`.

The test command is:

    make ci

It lints the RTL, runs the model and kernel tests, runs
`signoff run --only lock,design,bench` at both levels, places the slice and
the top, gates the placed databases (unconstrained endpoints, unmatched SDC
names, illegal macros, unconnected supplies), runs `signoff run --early` at
both levels and holds the placed design to the floorplan and scan targets.
`.ci/run` installs what is missing and calls it. CI also runs the mutation
check with the bench, so a survivor shows in every landing.

Other targets: `make bench`, `make placed` (both levels placed, repaired and
legalized), `make place-slice`, `make place-top`,
`make early`, `make check-floorplan`. `make signoff`, the full rebuild to GDS
with the whole sign-off, is not written yet and fails plainly.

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
