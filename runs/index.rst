Runs
====

Each row is one run that decided something. Timing up to placement is the
slow corner (1.08 V, 125 C) with placement parasitics and ideal clocks,
after placement repair. Routed figures come from the sign-off command's
timing at the slow corner on extracted parasitics, unless the row says
otherwise.

========================= ===== ========== ======== ======== ====== ================== === ====================================== =============================
Run                       Level Stage      WNS (ns) TNS (ns) Hold   Overflow           DRC Area or utilization                    Record
========================= ===== ========== ======== ======== ====== ================== === ====================================== =============================
Kernel count trial        slice synthesis  n/a                                             31,106 to 44,874 logic cells           Kernel count trial
Eight kernels             slice placement  +0.18    0                                      39,274 logic cells                     Placement runs
Four kernels              slice placement  +0.31    0               0 in a trial route     54.7%                                  Placement runs
First top                 top   placement  -0.59    -1.23                                  61.1% at global placement              Placement runs
Space flag registered     top   placement  -0.32    -0.32                                                                         Placement runs
Merge reads a cycle later top   placement  -0.03    -0.03                                                                         Placement runs
Stored lane contexts      slice placement  +0.08    0                                      58.6% on the old outline               Placement runs
Clean checkout f4d4b9b    slice placement  +0.07    0                                      827,943 um2, 56.0%                     Placement runs
Clean checkout f4d4b9b    top   placement  -0.28    -0.57                                  406,848 um2, 61.5% at global placement Placement runs
Clock tree trial f4d4b9b  slice clock tree n/a                                             stopped at DPL-0036                    Clock tree trial on the slice
Slice routed 74d9a16      slice sign-off   -2.20    -292.3   -0.05  0                  0   70.9% after routing                    First pass to GDS
Slice repaired d34c322    slice sign-off   -0.39    -5.14    -0.001 0                  0   49,708 placed cells                    First pass to GDS
Top, 146.4 um column      top   clock tree n/a                                             952 cells without a site               First pass to GDS
Top, 166.56 um column     top   clock tree n/a                                             342 cells without a site               First pass to GDS
Top, balanced tree        top   clock tree -6.65                                           registers at 6.1 to 11.9 ns            First pass to GDS
Top, 196.8 um column      top   global rt. n/a                      4 rounds                                                      First pass to GDS
Top, 40.32 um strip       top   global rt. n/a                      1,517                                                         First pass to GDS
Top, 80.64 um strip       top   global rt. n/a                      0                      32.65% after placement                 First pass to GDS
Slice second pass         slice sign-off   -1.45    -55.94   -0.017 0                  0   984,820 um2 of cells                   Second pass to GDS
Early top, placed views   top   routing    n/a                      0                  426 2,484 hold buffers                     Second pass to GDS
Top second pass           top   routing    -1.31                    0                  57  est. WNS; 1,600 hold buffers; no GDS   Second pass to GDS
Slice whole run 6792170   slice sign-off   -1.45    -55.94   -0.017 0                  0   984,820 um2 of cells                   Third pass to GDS
Top third pass 9991cae    top   sign-off   -2.03    -231     -0.343 0                  0   531,274 um2 of cells                   Third pass to GDS
Top whole run 3a53f83     top   sign-off   -2.03    -231     -0.343 0                  0   same layout, bench of 3a53f83          Third pass to GDS
Slice synthesis c373bb3   slice synthesis  n/a                                             34,251 cells, arrays unwidened         RTL changes after freeze
Top synthesis bf87b7f     top   synthesis  n/a                                             11,887 cells, 272,249 um2              RTL changes after freeze
Top 61%, merge in band    top   global rt. -0.25    -3.78           34,639+, stopped       61.2% at global placement              Top floorplan at 61%
Top 61%, store by entry   top   placement  -2.45    -255.6          not run                412,386 um2 placed                     Top floorplan at 61%
Top 61%, store by bit     top   global rt. -0.06    -0.10           27,747, stopped        61.2%; 65.03% placed                   Top floorplan at 61%
Top 200 um column, trial  top   global rt. -0.02    -0.02           15,663, stopped        50.4%, below target, diagnostic        Top floorplan at 61%
Slice 2,106.72 um 9f8da01 slice global rt. n/a                      8, stopped             57.2% of core less SRAMs               Fourth pass
Slice 2,140.8 um          slice global rt. n/a                      16, stopped            56.1% of core less SRAMs               Fourth pass
Slice, reserves lower     slice routing    n/a                      0                  0   56.1%, 36,096 synthesized cells        Fourth pass
Slice sign-off 3847643    slice sign-off   -1.90    -147.4   met    0                  44k 9,817 Min_Area after repair stage      Fourth pass
Top placed e2cb70a        top   clock tree n/a                                             DPL-0036, 163 cells without a site     Fourth pass
Slice repair, dbd0111     slice sign-off   -1.90    -147.4   met    0                      routing passes; drc not run            Fourth pass
Changed nets 31eee02      slice sign-off   -1.94    -164.0   met    0                      routing passes; drc not run            Repair stage on the routed database
Fifth slice, reroute      slice sign-off   -0.13    -1.45    +0.002 0                  0   ecee217; 9 SRAM slew pins              Fifth pass to GDS
Fifth slice 359fb2c       slice sign-off   -0.10    -0.52    +0.015 0                  0   routing, drc, lvs, gatesim pass        Fifth pass to GDS
Fifth top 359fb2c         top   repair     -0.68    -14.94   -0.067 0                      stage's extraction; slew 59, load 2    Fifth pass to GDS
Fifth top 5fb8683         top   sign-off   -0.68    -14.93   -0.067 0                      8.429 mm2, 33.8%; antenna passes       Fifth pass to GDS
Sixth top, gate buffers   top   global rt. -0.01    -0.02                                  36 clock gates buffered after the tree Sixth pass
Sixth top, repair stage   top   repair     -0.81    -5.58    -0.050                        stage's extraction; run stopped        Sixth pass
Sixth slice, margins      slice repair     -0.08    -0.20    +0.019                        stage's extraction; slew 0, load 2     Sixth pass
Seventh top, reply stage  top   global rt. -0.77    -50.30          0                      12,094 synthesized cells; 33 gates     Seventh pass
Seventh top, routed       top   route      -1.44    -165.71  -0.604                    0   stage's extraction; repair stopped     Seventh pass
Release 1.0 slice 3f6376c slice sign-off   -0.10    -0.52    +0.015 0                  0   clean checkout; OPEN, 28 passed        Release 1.0
Release 1.0 top 3f6376c   top   sign-off   -0.68    -14.93   -0.067 0                  0   clean checkout; bit-identical to fifth Release 1.0
Delay trial, 4 stages     top   global rt. -0.49    -3.03           0                      capture clock +0.22 ns; dropped        Seventh pass
Reply stage 4dd178b       top   synthesis  n/a                                             12,009 cells, 278,046 um2              Slice reply stage
Reply stage 4dd178b       top   placement  -0.22    -0.83                                  385,297 um2 placed; reply pins 89 fF   Slice reply stage
Reply band, own pins      top   placement  -0.24    -0.78                                  trial, dropped; reply pins 61 fF       Slice reply stage
Reply band, data pins     top   placement  -0.80    -2.15                                  trial, dropped; reply pins 36 fF       Slice reply stage
Slice, slew step          slice sign-off   -0.048   -0.318   +0.014                        one round; 8 slew pins                 Eighth pass
Slice, two rounds         slice sign-off   -0.060   -0.194   +0.013                        slew pins 0                            Eighth pass
Slice, sizing stage       slice sign-off   +0.074   0        +0.011                        two rounds, then sizing; slew pins 0   Eighth pass
Clock delay what-if       top   route      -0.681   -6.97    -0.057                        1.0 with a 0.6 ns arc; SDF what-if     Eighth pass
Delay cell, reply stage   top   global rt. -0.28    -0.63    +0.026                        rst_n path at the mean arrival         Eighth pass
Busy flags registered     top   global rt. -0.04    -0.04    -0.416                        reply gates 2.5 mm from their flops    Eighth pass
Gates beside registers    top   global rt. -0.05    -0.06    +0.030                        4 gates moved                          Eighth pass
Top, full round 94dc6fc   top   sign-off   -0.48    -1.70    met                       0   20 slew, 10 load pins; run stopped     Eighth pass
Top, sizing stage 94dc6fc top   sign-off   +0.14    0        +0.026                    0   18 slew, 10 load pins                  Eighth pass
Electrical, loads' centre top   repair     +0.067   0        -0.024                        stage's extraction; slew 31, load 6    Ninth pass
Electrical, at the driver top   repair     +0.067   0        -0.025                        sign-off 3 slew, 1 load, hold -0.025   Ninth pass
Electrical 0832b0c        top   sign-off   +0.147   0        +0.030                    0   0 slew, 0 load; port skew 0.414 ns     Ninth pass
Electrical, leaf reach    top   sign-off   +0.132   0        +0.030                        0 slew, 0 load; 3 clock pins 181 ps    Ninth pass
Electrical, whole leaf    top   sign-off   +0.136   0        +0.030                        clocks, electrical, slack pass; trial  Ninth pass
Clean checkout bd46ebd    slice sign-off   +0.074   0        +0.011 0                  0   SIGNOFF PASS; bit-identical to eighth  Tenth pass
Clean checkout bd46ebd    top   sign-off   +0.136   0        +0.030 0                  0   OPEN: goals only; clock pins 118 ps    Tenth pass
Column cuts, 61% c9cd58e  top   placement  n/a                                             718 nets at the busiest line; 583 left Top floorplan at 61%
Ties beside loads 2a0ae01 top   placement  n/a                                             622 nets at 61%; 549 left by top RTL   Top floorplan at 61%
Ties beside loads, routed top   sign-off   +0.094   0        +0.034 0                  0   flat -0.096 ns; wire -5.9%; taken out  Eleventh pass
Slice input edges 612df9d top   repair     +0.050   0        +0.030                        DRT-0352 in antenna round; taken out   Eleventh pass
Repaired RTL bfae21f      slice global rt. n/a                      4 after 30 rounds      903,285 um2 synthesized; 58.2% placed  Twelfth pass
CLKN test 0736605         slice global rt. -0.008                   0                      893,286 um2; outside region 59.1%      Twelfth pass
Region boundary 8360acf   slice global rt. n/a                      0                      regions 56.7% and 58.2%                Twelfth pass
Routed 8360acf            slice route      -1.40                    0                  0   finish report, before repair           Twelfth pass
Window enables ab86be9    slice global rt. -0.87    -6.12           0                      892,884 um2; regions 57.1% / 58.5%     Thirteenth pass
Window enables, routed    slice route      -1.73    -365.95         0                  0   finish report, before repair           Thirteenth pass
Repair round 1 ab86be9    slice repair     -2.233   -377.51  +0.028                        stage's extraction after its routing   Thirteenth pass
Repaired RTL 29628c2      slice global rt. n/a                      204 after 30 rnds      reserves 0.2 / 0.1 on Metal3 / above   Fourteenth pass
Reserves 0.1 / 0.05       slice global rt. n/a                      0                      same database; 14 extra rounds         Fourteenth pass
Boundary growth 1.06      slice global rt. -0.09    -0.66           0                      regions 58.4% / 58.6%                  Fourteenth pass
Routed b1d4ff4            slice route      -0.78    -28.93          0                  0   finish report; 3 antennas left         Fourteenth pass
Repair extraction         slice repair     -1.186   -99.34   -0.065                        stage's first extraction; slew 0       Fourteenth pass
Repair round 1 b5d0cf2    slice repair     -0.771   -26.75   +0.024                    0   stage's extraction; slew 9, load 1     Fourteenth pass
Fenced, reserves 0.2/0.1  slice global rt. n/a                      81 after 30 rnds       scratch; wire 5.43 m                   Fourteenth pass
Allocator free b5d0cf2    slice global rt. -0.15    -0.21           0                      scratch; wire 4.08 m; not built        Fourteenth pass
Allocator free 085b42c    slice global rt. -0.05    -0.11           0 after 4 extra        regions 58.3% / 58.4%; wire 3.91 m     Fifteenth pass
Routed 085b42c            slice route      n/a                      0                  0   16 min to no violation; 0 antennas     Fifteenth pass
Repair extraction         slice repair     -0.114   -0.114   -0.039                        stage's first extraction; fanout 10    Fifteenth pass
Repair, sizing 2227551    slice repair     +0.224   0        +0.001                    0   stage's last extraction; slew 0        Fifteenth pass
Sign-off 2227551          slice sign-off   +0.150   0        +0.001 0                  0   SIGNOFF PASS; 28 / 16 mutants          Fifteenth pass
Top on new slice 2227551  top   sign-off   met               -0.107 0                      4 items fail: hold, load, clocks       Fifteenth pass
Reference, scratch top    top   clock tree n/a               +0.18                         input hold +0.74 ns if read unloaded   Sixteenth pass
Rebuilt slice 08eae3f     slice sign-off   +0.150   0        +0.001 0                  0   SIGNOFF PASS; 28 / 17 mutants          Sixteenth pass
Top repair d733395        top   repair     -0.844   -15.275  -0.241                        first extraction; reference read again Sixteenth pass
Rebuilt slice 1e4e88b     slice sign-off   +0.150   0        +0.001 0                  0   SIGNOFF PASS; same 6_final.odb         Seventeenth pass
Top repair 1e4e88b        top   repair     -0.844   -15.275  -0.241                        same top on 9 and 8 threads            Seventeenth pass
Memory diodes 1f886da     slice global rt. n/a                      0                      798 diodes held beside pins; 3.94 m    Eighteenth pass
Diodes, routed            slice route      n/a                      0                  0   35 min on 14 threads; 0 antennas       Eighteenth pass
Repair, sized c0d48fd     slice repair     +0.165   0        +0.009                        stage's last extraction; slew 5        Eighteenth pass
Sign-off, sized           slice sign-off                                                   electrical fails: 5 slews 0.5964 ns    Eighteenth pass
Electrical stage df7415d  slice repair     +0.165   0        +0.009                        stage's last extraction; slew 0        Eighteenth pass
Sign-off df7415d          slice sign-off   +0.149   0        +0.009 0                  0   SIGNOFF PASS; GDS antenna check passes Eighteenth pass
Top on memory diodes      top   route      n/a                      0                  0   7baae9e; 3.24 m global; 1 h 4 min      Nineteenth pass
Top repair 7baae9e        top   repair     -0.083   -0.148   -0.034                        stage's last extraction; load 1        Nineteenth pass
Sign-off 7baae9e          slice sign-off   +0.149   0        +0.009 0                  0   SIGNOFF PASS; same 6_final.odb         Nineteenth pass
Sign-off 7baae9e          top   sign-off   -0.083   -0.148   +0.030 0                  0   FAIL: setup, 1 load pin; clocks pass   Nineteenth pass
========================= ===== ========== ======== ======== ====== ================== === ====================================== =============================
