=====================================================================
R5: the plan's grid routed to GDS, with single-cut rail stacks
=====================================================================

R5 is the first routed GDS whose power grid keeps to the plan (straps on M8 and M9 only),
and the second whole sign-off run. Against R3 it changes one thing in the grid: each via
stack from a rail up to an M9 strap has one cut on each via layer (commit 24725cd), where
R3's stacks were as wide as the 0.4 µm strap. After routing, a new stage swaps LVT and
SLVT twins on the routed database to mend setup without touching a wire (2d2be6e). RTL
1ee0bed, flow 2d2be6e for the first sign-off run and 3d788a8 for the second.

The stages up to placement used 4 threads, the tree, repair and global routing 8,
detailed routing 12, the final stage 8, the sign-off run 11 jobs.

Stages
------

===========================  ==================================================================
stage                        result
===========================  ==================================================================
synthesis to placement       as in R3 (the grid does not enter placement): 68,006 cells
                             synthesised, +13.7 ps placed with ideal clocks, 69,252 cells,
                             50.6%
clock tree and repair        as in R3 with the trunk-register move of d5a7de5: -12.7 ps setup,
                             -0.3 ps hold
global route                 no overflow; 6,286,979 tracks of capacity against R3's 5,802,503
                             and R4's 6,135,770; 961,248 µm of wire; setup -64.4 ps before
                             repair; 338 hold buffers; -49.9 ps (TNS -2.41 ns) and hold -0.2
                             ps on the stage's last estimate; 84,156 cells
detailed route               two passes: 31,657 violations after the first (47 minutes), 6,095
                             after the second (70 minutes, 20 of them shared with a rerun of
                             the stages before, see below); 818,314 µm of wire; 37 GB peak
repair on routed wires       extracted: setup -65.0 ps (TNS -5.47 ns), hold -22.3 ps at FF
                             (TNS -3.52 ns); 75 cells swapped to their SLVT twin, setup +6.1
                             ps, hold unchanged
final and GDS                fill, extraction, reports, 153 MB GDS
===========================  ==================================================================

The router after each pass::

    first pass
    [INFO DRT-0199]   Number of violations = 31657.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    394      0    479      0     47      0     33      0
    EOL                  0    795      0    151      0    250      0     28      0     18      0      0
    Metal Spacing       40    494      0    679      0    903      0    348      0   7079      0     20
    Recheck             20   4770      0   2955      0    828      0    137      0     80      0     13
    Short                0   1660     51    346     30    613     62    236     22    511      8     24
    eolKeepOut           0   4953      0    644      0   1350      0    276      0    236      0     74

    second pass
    [INFO DRT-0199]   Number of violations = 6095.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0     66      0     35      0      9      0     16      0
    EOL                  0    132      0     22      0     58      0      6      0      3      0      1
    Metal Spacing       15     48      0    256      0    104      0     20      0   2814      0      1
    Recheck             10    623      0    413      0     40      0      0      0      0      0      0
    Short                0     85      1     47      1     33      0      2      0     95      0      1
    eolKeepOut           0    780      0     89      0    230      0     27      0      9      0      3

What the single cut did
-----------------------

Against R3's first pass on the same placement, M3 shorts fell from 4,663 to 346 and M3
spacing from 1,648 to 679, and global routing gained 8% of its capacity. M2 did not
change (about 12,700 violations in either run, and in R4's trial grid as well), so M2 is
set by the cells' pins and the placement, not by the grid.

M6 got worse: 7,079 spacing violations after the first pass against R3's 1,345, and
2,814 of the 2,921 M6 violations after the second are between a supply net and a signal.
They all lie on the M9 strap positions (the marker's x, taken modulo the 4.8 µm strap
pitch, falls on 0.0 or 4.0 µm from the first VDD strap). Each stack now has an M6 pad of
about 0.054 by 0.054 µm: pdngen's generated via from M5 to M6 encloses its cut by 0.011
µm on every side, so its M6 shape is 0.054 µm high. The kit's M6 table asks 0.072 µm of
spacing for any shape wider than 0.032 µm, so the pad blocks two tracks on each side. R3's
pads were 0.4 by 0.054 µm under the same rule, but the narrow pads stand apart and each is
met by the M6 wires that pass the strap on either side. The kit's own VIA56 and VIA67 have
0.032 µm high M6 shapes, but pdngen inserted no via at all when given either as a fixed
via (PDN-0110 at every rail; tried on the floorplan database only), so that fix is still
open.

The repair stage
----------------

The first form of the repair stage added 1,250 hold buffers at a 1 ps margin and routed
the 2,533 changed nets again. The router then began with track assignment for all 85,000
nets and ran a full first pass, about 47 minutes, with more to follow, so the run was
stopped after 15 minutes of that pass. A repair that adds or moves cells costs a whole
routing run here. The stage now only swaps LVT and SLVT twins, which share their layout,
and stops with an error if any cell is added, removed or changed to anything else. Given
a resizing repair in place of the swaps, it stopped as it should::

    [ERROR FLW-0042] repair changed u_decode.g_lane\[0\].lane_syndrome\[25\]_INVx1_ASAP7_75t_L_Y
    from INVx1_ASAP7_75t_SL to INVx2_ASAP7_75t_L, which is not its flavour twin

Hold on the extracted wires is 22 ps worse than the global route's estimate, and hold
repair must therefore happen before detailed routing, with that much margin at FF.

A mistake in the run
--------------------

While the second routing pass ran, the regeneration of the stage hashes (after a change
to the late settings that no stage before routing reads) remade the tree, repair and
global route stages, because the hashes were regenerated before the databases were
touched. The three stages are repeatable at a fixed thread count, and their reports came
out equal to the first time (global route: 961,248 µm, 84,156 cells, -49.9 ps, -2,410.3
ps, hold -0.2 ps), so routing's input is taken to be the same. They shared the machine
with routing for about 20 minutes, which is in the second pass's time.

Own checks on R5
----------------

=====================================================  ===============================================
check                                                  result
=====================================================  ===============================================
``make scan-shift`` on ``6_final.v``                   27 passed, 0 failed (170 s)
``check_targets.tcl`` STAGE=final and STAGE=start      PASS (SLVT share and start utilisation)
``check_floorplan.tcl``                                PASS on the plan's grid
=====================================================  ===============================================

Whole sign-off run
------------------

``signoff run signoff/lopburi_bank.toml -j 11 --record`` on R5's database and GDS, both
modes, every corner, from 21:24 to 22:01. Its last line::

    SIGNOFF FAIL lopburi_bank (not signed off): 20 passed; failed: drc, lvs, parasitics,
    slack, clocks; open: routing, ir, electrical; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

Setup passes (+6.1 ps at SS), and so does the clock slew that failed in R4, so slack and
clocks failed only on their pending rows, under which nothing now fails. Against R4:

=============  ===============================  ===============================================
check          R4 (trial grid)                  R5, first sign-off run
=============  ===============================  ===============================================
setup, SS      -59.3 ps, 159 endpoints          +6.1 ps
hold           FF -19.6 ps, 617 endpoints       FF -22.1 ps, 754 endpoints; TT -16.0 ps, 64;
                                                SS -14.0 ps, 29
clocks         one clock pin at 128 ps          pass
electrical     slew: 18 pins at SS, 37 at FF    slew: 17 pins at SS (worst 353 ps at a clock
                                                gate's enable, limit 320), none at FF
routing        2,203 violations                 49,339, of which 30,023 M2 minimum area; 228
                                                nets open
lvs            103 shorts                       95 shorts, 228 opens, 9 shapes missing from
                                                the GDS
drc            77 shapes                        30,185 judged shapes, 27,677 of them V1.M2.EN.2
                                                (V1 enclosure by M2)
parasitics     pass                             228 nets without parasitics (the open ones)
ir             VDD 7.03%, VSS 5.88%             VDD 9.35%, VSS 9.19% (limit 3%)
=============  ===============================  ===============================================

Most of the new routing, drc and lvs failures come from the repair stage, not from the
router. The stage extracted parasitics and then wrote the database, and extraction drops
the router's patches (sign-off's note: ``no wire has a patch``). The router had stacked
V2 on V1 with no M2 wire between them at 41,990 places (none in R4), relying on patches
for M2's minimum area and V1's enclosure. The stage now writes its swaps as a script, and
a second session applies them to the routed database as the router left it (3d788a8).
The run was repeated from the repair stage with that change.

Second sign-off run
-------------------

The same command on the database from 3d788a8's repair stage (the same routing and the
same 75 swaps), from 22:24 to 23:00. Its last line::

    SIGNOFF FAIL lopburi_bank (not signed off): 21 passed; failed: parasitics; open:
    routing, ir, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

parasitics failed only on its pending row (the open nets are gone), which was then
removed, so every failing item now stands on the pending list.

=============  ===============================================  ===============================================
check          first run                                        second run (patches kept)
=============  ===============================================  ===============================================
setup, SS      +6.1 ps                                          +6.1 ps
hold           FF -22.1 ps, 754 endpoints                       FF -22.3 ps, 753; TT -17.5 ps, 62; SS -14.0
                                                                ps, 27
routing        49,339 violations, 228 open nets                 4,900 violations and 203 shorts, no open net;
                                                                2,814 of them M6 spacing at the rail stacks
lvs            95 shorts, 228 opens, 9 shapes missing           108 shorts
drc            30,185 judged shapes                             564, of them 394 M6.S.1 and 72 M6.AUX.3
parasitics     228 nets without parasitics                      pass
electrical     slew: 17 pins at SS                              slew: 58 pins at SS, 43 at TT, 44 at FF (worst
                                                                370 ps at FF in the PLRU set logic)
ir             VDD 9.35%, VSS 9.19%                             VDD 9.35%, VSS 9.19%
=============  ===============================================  ===============================================

More slew misses appear once the open nets are whole again and carry their full load.
Sign-off's own figures: setup slack +0.00609 ns, hold slack -0.022259 ns, 60,234 timed
endpoints, 818,310 µm of wire, 12,389 µm² of cells, 158.27 mW on the workload, read rate
35.206 GB/s over two lanes. ``runs/signoff.csv`` holds this run's figures.

Not done
--------

Routing to convergence, hold and slew repair before routing with the margin measured
here, the M6 pads of the rail stacks, and M8 straps over the logic for IR.

The views were built from the second run's database after it (``make views``, one
session a corner). The three Liberty models give 785, 594 and 484 ps from ``clk`` to
``rsp_data[0]`` rising (first table entry) at SS, TT and FF, so each holds its own
corner's delays. Nothing else in them was checked.

IR drop was measured on the plan's grid for the first time. The worst points are the
macros again (65.4 mV at the erasure map's macro, 64.3 mV on VSS at column 19's), but the
logic drops 17 mV on average and up to 39 mV on VDD and 55 mV on VSS (at the strip's east
end), against 10 mV on average and up to 22 mV (VDD) and 28 mV (VSS) on R4's trial grid.
These figures are read from sign-off's node voltages of the two runs. The budget in the
specification assumed 96 mW in all; sign-off measures 158 mW on the workload. The 0.4 µm
M9 straps, with M8 only over the macros, are too resistive for that. M8 straps over the logic are within the
plan and cost no signal tracks; with wider M9 straps they are the next grid change, to be
judged by an IR run before routing.
