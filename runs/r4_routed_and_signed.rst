===================================================================
R4: routed to GDS on a trial grid, and the first whole sign-off run
===================================================================

R4 took the placement of R3 on to GDS with the flow of commit 425850b, whose power grid
joins the rails to the M9 straps through straps on M5 and M6. That grid breaks the plan
and the specification (straps on M8 and M9 only, signals on M1 to M7) and the project's
floorplan check, which fails it with ``supply strap of VDD on M5``. It was taken out again
in 412a8f3, after R4 had been routed. R4 is therefore a measured trial of the grid and
the first routed GDS and whole sign-off run of the full design, not a candidate for
hand-off. Everything in it except the straps on M5 and M6 is the frozen RTL (1ee0bed)
and the flow of this commit.

The stages up to placement used 4 threads, the tree, repair and global routing 8,
detailed routing 12, the final stage 8. The sign-off run used 12 cores.

Stages
------

===========================  ==================================================================
stage                        result
===========================  ==================================================================
synthesis, placement,        as in R3: 68,006 cells; +13.7 ps placed with ideal clocks; after
clock tree and repair        the tree and its repair -12.7 ps setup and -0.3 ps hold
global route                 no overflow; 6,135,770 tracks of capacity against R3's 5,802,503
                             (M3 +15%, M5 +11%, M7 +12%, M6 -7%); 959,901 µm of wire; setup
                             -56.6 ps before repair, -74.3 ps (TNS -5.58 ns) after setup repair
                             and 414 hold buffers; hold -0.4 ps; 84,220 cells, SLVT 0.12%
detailed route               two passes (the stage's ``-droute_end_iter 1``): 24,204 violations
                             after the first (46 minutes), 3,216 after the second (73 minutes);
                             813,907 µm of wire; 33 GB at 12 threads
final                        fill, 6_final.odb, DEF, netlist, SPEF; 5 minutes
GDS                          152 MB, 30 s; the three SRAM masters stay empty cells
===========================  ==================================================================

The final stage's own timing reports of R4 are not used: they timed the port budgets from
the clock's source instead of the tree's mean arrival (mended in 41a61f9), and showed
-669.7 ps of setup and -620.2 ps of hold on port paths that sign-off does not see. The
figures below are sign-off's.

The router after each pass::

    first pass
    [INFO DRT-0199]   Number of violations = 24204.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    370      0    414      0     91      0     19      0
    EOL                  0    793      0    168      0    193      0     27      0      7      0      2
    Metal Spacing       40    500      0   1185      0    768      0    343      0     54      0     24
    Recheck             25   4956      0   3113      0    823      0    206      0     95      0     12
    Short                0   1640     53    416     18    628     74    244     21    187      9     24
    eolKeepOut           0   5007      0    606      0    832      0    162      0     47      0      8

    second pass
    [INFO DRT-0199]   Number of violations = 3216.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0     63      0     23      0     12      0      0      0
    EOL                  0    158      0     27      0     47      0      0      0      0      0      0
    Metal Spacing       14     58      0    464      0     84      0     18      0      3      0      2
    Recheck              9    525      0    353      0     38      0      0      0      0      0      0
    Short                0     88      1     73      1     46      1     13      0      1      1      2
    eolKeepOut           0    783      0    128      0    177      0      3      0      0      0      0

Against R3's first pass on the plan's grid (32,535), the trial grid's first pass left a
quarter fewer violations, and M3 shorts fell from 4,663 to 416. The plan's grid has not
been routed past its first pass.

Own checks on R4
----------------

=====================================================  ===============================================
check                                                  result
=====================================================  ===============================================
``make scan-shift`` on ``6_final.v``                   27 passed, 0 failed (every chain shifts at its
                                                       length; 190 s)
``check_targets.tcl`` STAGE=final                      PASS: SLVT 0.12% (104 of 84,220 cells), at most
                                                       32%
``check_targets.tcl`` STAGE=start                      PASS: start utilisation 47.94%, target 48%
``check_floorplan.tcl``                                fails R4's grid (``supply strap of VDD on M5``,
                                                       and VSS); passes the plan's grid of R3
=====================================================  ===============================================

Whole sign-off run
------------------

``signoff run signoff/lopburi_bank.toml -j 12 --record`` on R4's database and GDS, both
modes, every corner, from 16:08 to 16:48. Its last line::

    SIGNOFF FAIL lopburi_bank (not signed off): 21 passed; failed: routing, ir, drc, lvs,
    slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, design, bench (15 of 15), coverage, size, structure, placement, grid,
macros, parasitics, corners, mutants, gatesim (22 of 22), equiv, power, crossings, rtl,
sdc, constrained, exceptions, goals. The run wrote ``runs/signoff.csv``, the figures that
the record check compares later runs with. Each failing item stands in
``signoff/pending`` with these figures.

=============  =======================================================  ======================================
check          what failed                                              diagnosis and planned fix
=============  =======================================================  ======================================
routing        28 of 32 items; 2,203 violations (M2 end-of-line         routing stopped after two passes. Route
               keep-out 783, M3 spacing 440, M4 end-of-line keep-out    to convergence on the plan's grid, as
               177, M2 end-of-line spacing 158; 205 shorts)             the repair stage on the routed database
lvs            103 shorts                                               the same routing
drc            77 shapes in five rules on M4, V4 and V5                 the same routing
ir             VDD 7.03%, VSS 5.88% (limit 3%), worst at the erasure    judged on the trial grid only; the
               map's and column 19's macros                             plan's grid is still to be measured,
                                                                        and the bump plan is an assumption
slack, setup   -59.3 ps at SS, 159 endpoints, -3.23 ns: tag compare     the PLRU set selection: a buffer with
               into the lookup result                                   81 loads and a 207 ps wire at global
                                                                        route. Repair on the routed database,
                                                                        or a cited RTL change
slack, hold    FF -19.6 ps (617 endpoints), TT -10.9 ps (45), SS        repaired to 0 on estimates, taken back
               -11.5 ps (16), both modes                                by the extracted wires: repair on the
                                                                        routed database
clocks         one clock pin at 128.2 ps of slew (limit 60):            the pin that the trim found below no
               g_column[17].u_column.row_a[0]_reg/CLK                   branch head (FLW-0034): find what
                                                                        drives it
electrical     slew: 18 pins at SS (worst 426.5 ps, limit 320),         repair on the routed database
               37 at FF
=============  =======================================================  ======================================

Sign-off's own figures (from the run's last lines): setup slack -0.0593 ns, hold slack
-0.0196 ns, 60,234 timed endpoints, 14 exceptions over 268 endpoints, 813,910 µm of wire,
12,394 µm² of cells, 158.29 mW on the workload, read rate 35.206 GB/s over two lanes, hit
latency 12 cycles.

The drafted repair stage (``flow/route_repair.tcl``, not yet in the Makefile) was started
on a copy of R4's routed database after the sign-off run. Its own extraction and timing
read what sign-off read: setup -59.3 ps (TNS -3,224.7 ps) and hold -19.6 ps (TNS
-2,862.2 ps). Its repair then reached +0.24 ps of setup (two cells resized, six pin swaps)
and +0.01 ps of hold with 131 buffers, but the incremental global route that follows
stopped with ``GRT-0116`` (congestion) after 1,492 nets had been marked changed, and the
stage wrote no database. The cause is not yet found.

Not done in R4: routing to convergence, the rest of the repair stage, the views (``make
views``) and any routing of the plan's grid past its first pass.
