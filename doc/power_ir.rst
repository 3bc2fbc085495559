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

From the own ``power`` check on the same final databases (the fifth-pass
run record, Own checks on the final databases), at the typical corner with
extracted parasitics. The windows are those of the three runs on the RTL.

========== ======================== ============ =========== ========== ========== ==========
Workload   Window (ns)              Cells (mW)   SRAMs (mW)  Total (mW) Cells /    Total /
                                                 (estimate)             full load  full load
========== ======================== ============ =========== ========== ========== ==========
idle       34,791 to 261,871        4.380        0.002       4.382      3.05%      2.75%
tracking   1,241,768 to 1,918,391   48.617       0.002       48.619     33.80%     30.55%
full load  1,485,266 to 1,726,868   143.838      15.304      159.141    100%       100%
========== ======================== ============ =========== ========== ========== ==========

The limits are 15% of full load for idle standard-cell power and 35% for
tracking. Idle power is almost all the top's own cells (3.85 mW), since the
slices' clock gates are shut. In that pass's RTL they stayed shut through
idle, where the present RTL opens them for three cycles in every half slot. In the tracking run three slices track and
draw 14.8 mW each, and slice 3 stays idle at 0.13 mW. At full load the
slices draw 37.1 to 42.1 mW each (slice 2 the most) and the top's own cells
4.30 mW. The pins annotated from the dump are 99.29% of all (limit 95%).
The full-load total is 2.3 mW over sign-off's 156.83 mW, since the own
check counts each slice from its own activity rather than one slice's
power four times.

The own ``ir_sum`` check scales each instance's full-load power by 1.25 and
solves each level's grid from its taps:

======== ============ ================= ================= ==================
Level    Power (mW)   VDD drop          VSS drop          Worst point
======== ============ ================= ================= ==================
top      198.93       8.89 mV (0.741%)  9.39 mV (0.783%)  east column at
                                                          mid-height (2,184,
                                                          1,875 um)
slice    52.59        0.98 mV (0.081%)  1.00 mV (0.083%)  matcher clock
         (slice 2)                                        buffer (1,592,
                                                          351 um)
sum                   9.87 mV (0.822%)  10.39 mV (0.866%)
======== ============ ================= ================= ==================

The summed drop is 0.866% on VSS against the specification's 2%. No SRAM
was enabled in the idle window, on the RTL or on the final netlists (the
own ``sram_idle`` check).

IR maps
-------

``make ir-pictures`` draws each level's VDD map at 1.25 times full load
from the same power tables: ``runs/htr_top_ir.png`` on TopMetal2 with the
six taps labelled (VDD at x = 566.02, 1,277.70 and 1,989.38 um, VSS 27.57 um
east of each, on the north and south rings), and ``runs/htr_slice_ir.png``
on Metal1, the cells' rails, since the slice's TopMetal1 pins barely drop.
On the top the drop rises from the rings towards mid-height, and its worst
point lies in the east column there, farthest from both rings. In the slice
it gathers in two areas of dense logic in the south half of the core, the
larger one east of the middle.
