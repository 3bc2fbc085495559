RTL changes after freeze
========================

Four changes were made to the frozen RTL, each in its own commit: the
slice's unit and lane clock gates open in reset (``f32807d``), the
modulus-N corrections that no kernel selects are gone from the context unit
(``a36c172``), synthesis maps register arrays unwidened (``c373bb3``), and
the top's lane and tuning port registers are gone (``bf87b7f``). No layout
has been built from them yet. Synthesis ran with 2 threads, and the counts
below are from each level's ``synth_stat.txt``.

Synthesis
---------

The memory pass inside Yosys's ``synth`` command merged the read ports of
small register arrays into wide ports and then widened the arrays into
rows, for example ``group_count[0][15:0]`` for four of a lane's 4-bit group
counts. Sign-off's ``rtl`` check pairs registers by name, so these rows met
the RTL's ``group_count[0]`` to ``group_count[3]`` and 72 registers failed.
The synthesis script now runs the first coarse steps, collects the arrays
with ``memory -nomap -nowiden`` and maps them at once. Mapping right after
collection, without the coarse steps ahead of it, cost the lane allocator
1,042 cells, and leaving the map to ``synth`` widened the collected arrays
into a single row each.

================================= ============ =============== ==============
Slice synthesis                   Cells        Area (um2)      Arrays
================================= ============ =============== ==============
previous pass, RTL ``c6a3546``    34,893       855,471         widened
RTL ``a36c172``, old script       34,484       850,876         widened
RTL ``a36c172``, new script       34,251       850,637         one register
                                                               per element
RTL ``bf87b7f``, new script       34,294       850,755         same
================================= ============ =============== ==============

The context unit went from 802 to 645 cells with the four corrections
removed.

The top was synthesized on the slice's Liberty view, so its counts below
are the top's own standard cells (the four slice instances taken out).

=================================== ============ ===============
Top synthesis                       Cells        Area (um2)
=================================== ============ ===============
previous pass, with port registers  12,348       292,148
RTL ``bf87b7f``, old script         11,860       271,399
RTL ``bf87b7f``, new script         11,887       272,249
=================================== ============ ===============

Sign-off's ``rtl`` check of the slice (``--only rtl``) could not run: it
reads the final database, which only the slice's next layout gives.

Bench and netlist simulation
----------------------------

``signoff run --only lock,design,bench`` passes at both levels on commit
``bf87b7f`` (top 16 of 16 bench items, slice 15 of 15), with
``bench_detect_latency_cycles`` 7, one cycle below the 8 of the previous
pass, and 15.93 checks per cycle. ``signoff run --only gatesim`` on the
top's new synthesized netlist passes all 12 tests from seeds 1 to 3 and
from all ones, where seeds 2 and 3 had stopped on a matcher assertion just
after reset. Its final-netlist half needs the top's next layout.

``make kernel-test`` passes with the narrowed correction select (20,480
channels and remainder pairs, every N from 20 to 79 and across the 2^28
wrap), and fails with 4,823 errors when the select takes carry and Y1 in
place of wrap and carry.

Not run here: any layout, and every sign-off check after synthesis.
