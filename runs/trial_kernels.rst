Kernel count trial
==================

The slice was synthesized once for each allowed kernel count to choose
``HOP_KERNELS``. The runs used the slice's own synthesis script
(``flow/htr_slice/config.mk``, register-group clock gating on, ABC in area
mode, slow corner) on the RTL of commit ``4fd3ccb``, through
``scripts/trial_kernels.sh 4 6 8 12``. Logic cells exclude buffers and ties.

============ =========== ========= =====
HOP_KERNELS  Logic cells All cells Flops
============ =========== ========= =====
4            31,106      32,803    7,368
6            34,708      36,589    7,909
8            37,934      39,992    8,450
12           44,874      47,273    9,531
============ =========== ========= =====

Each kernel adds about 1,600 logic cells and 270 flops. Every value lies
well above the planned 17,500 cells, so the rule of the plan (the count
nearest 17,500) selects 4 kernels, and ``HOP_KERNELS`` is set to 4.

The slice is larger than planned in every unit that holds state. At 8
kernels the units compare with their estimates as follows.

=================== ====== ========
Unit                Cells  Estimate
=================== ====== ========
Hop kernels (8)     14,166 8,000
Matcher             7,051  2,000
GFSK lanes (4)      9,296  5,600
Lane allocator      3,444  1,000
Slice control       2,292  300
Table arbiter       757    (none)
Detect queue        1,259  (none)
Hit buffer          943    (none)
SRAM wrappers       165    600
BIST collar         346    (none)
=================== ====== ========

The matcher figure includes its clock reduction (2,678 cells) and context
unit (802 cells). The allocator double-buffers four sync words and 32
predicted channels, and slice control holds the map staging registers and
the two-entry update queue, so both carry several hundred flops that the
plan did not count. The outline of the slice is therefore derived from the
synthesized area and not from the planned cell count.
