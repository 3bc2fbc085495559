Ongara-HTR power and IR drop
============================

This report gives the power of the three workloads and the static IR drop
of both levels, for an integrator who budgets the block's supply. Every
figure names the run that made it and the commit of its layout. The design
is not signed off, and the top is measured on its routable outline
(``TOP_OUTLINE=routable``), not on the specification's 61% outline
(Ongara-HTR integration notes, Block outline and pins).

How the figures are made
------------------------

Two measurements are made, and they answer different questions.

- The sign-off command's ``power`` and ``ir`` checks run the testbench's
  ``workload`` run on each level's final netlist and take the activity of
  its full-load window (``full_load_start_ns`` to ``full_load_end_ns``),
  with parasitics extracted from the layout, at the typical corner
  (1.20 V, 25 C). ``ir`` then solves the static drop of each rail at that
  power from the level's own supply pins or taps, with the kit's layer
  resistances. A slice is judged alone, and the top with each slice as a
  macro that draws the slice's own sign-off power.
- The project's own ``power`` check (``make own-power``) runs the unchanged
  testbench's ``idle``, ``tracking`` and ``workload`` runs on the final
  netlists of both levels together, in one Verilator simulation, and cuts
  each dump to the window that the same run gives on the RTL. OpenROAD then
  reads each level's extracted layout at the typical corner, annotates it
  from the dump, and reports standard-cell and SRAM power for the top and
  for each slice instance. Clocks are made virtual, so that a stopped or
  gated clock costs only its activity. The own ``ir_sum`` check
  (``make own-ir-sum``) scales each instance's full-load power by 1.25,
  solves each level's grid in OpenROAD (``analyze_power_grid``) from its
  six taps per rail, and adds the top's worst drop to the busiest slice's.

What rests on estimates:

- The SRAMs' power comes from the kit's Liberty views, which give one
  scalar energy per pin transition (by the state of the memory enable),
  with no dependence on slew or load, so every SRAM figure below is an
  estimate from that abstract model, and so is every total that holds one.
- The slices' power inside the top's own check comes from their own
  sessions, on the slice's extracted layout, while the top's session sees
  each slice as an abstract; the chip figure is their sum.
- Glitches are not counted, since activity comes from a zero-delay
  simulation.
- The IR drop is static: it takes each instance's average power over the
  window, not its peak.

Full-load power and static drop at sign-off
-------------------------------------------

From ``signoff run`` on the fifth pass's final databases: the slice on
commit ``359fb2c`` (its whole run), the top on commit ``5fb8683`` (its
layout run). The window is the ``workload`` run's full-load window, 241.6 us
long, at the typical corner.

================================ ============= ============================
Figure                           Slice         Top
================================ ============= ============================
Total power                      38.13 mW      156.83 mW, of which 152.52 mW
                                               in the four slices
Standard cells                   34.55 mW      4.31 mW (the top's own cells)
SRAMs (estimate)                 3.58 mW       in the slices' figure
Clock network                    23.78 mW      3.11 mW
Leakage                          0.015 mW      0.008 mW
Static drop, VDD                 0.060%        0.583% (6.99 mV)
                                 (0.721 mV)
Static drop, VSS                 0.0615%       0.616% (7.39 mV)
                                 (0.738 mV)
Limit on the drop                0.2%          1.4%
================================ ============= ============================

The slice's worst drop is at a clock buffer of the matcher near the middle
of its core, and the top's at an antenna diode in the east column at
mid-height (x = 2,185 um, y = 1,875 um), the point farthest from the taps
on the north and south rings. A slice spends 62% of its full-load power in
its clock network (sign-off's ``clock_power_mw`` figure); why it is that
large was not analysed in this pass.

The top's sign-off treats each slice as a macro that draws the slice's own
full-load power, all four at the same figure, so the chip's full-load power
at sign-off is 156.83 mW, and the sum of both levels' drops, 0.68% on VSS,
is well inside the 2% at full load. Scaled by 1.25 it gives about 0.85%,
which is an estimate from two separate solutions, not the summed check.

Idle and tracking power, and the summed drop at 1.25 x full load
-----------------------------------------------------------------

Not measured on the fifth pass's final databases. The own ``power`` check
stopped in the compiler while another check built the same netlist
simulation in the same folder, and its rerun had not ended when this report
was written (the fifth-pass run record, Own checks on the final
databases). On the third pass's final netlists, the last on which it ran
(commit ``3a53f83``), idle standard-cell power was 3.07% of full load and
tracking power 12.36% (limits 15% and 35%), with full load at 163.93 mW;
those layouts are superseded, and the figures are given only as the last
measurement. The summed drop at 1.25 times full load waits for the same
run.

IR maps
-------

The map of the top's TopMetal2 at full load with its six taps marked is
drawn by ``scripts/own/ir_sum.tcl`` in a GUI session
(``IR_PICTURE=FILE``, and ``IR_PICTURE_LAYER`` for the slice, which has no
TopMetal2). No map of the fifth pass's final databases was drawn, since
the session that draws it takes its instance powers from the own
``power`` check. The map in ``runs/htr_top_ir.png`` is of the power grid
record's trial T5, not of the final top.

