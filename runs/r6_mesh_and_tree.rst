=====================================================================
R6: an M5-to-mesh power grid and a clock tree balanced by structure
=====================================================================

R6 changes the two things that R5 showed to be wrong at their cause. The rails now reach
an M8 and M9 mesh over the whole strip through vertical M5 straps (commit c460576),
where R5 stacked a single-cut via from every rail to M9 and left a wide M6 pad at every
rail row. The ``clk`` tree is a trunk to the middle of the strip and equal branches to a
tap for each region, built by script without trim chains (afaf2f9), where R5 let the
tree builder work below a root at the centre and trimmed its branches with about 1,700
buffers. Hold is repaired before detailed routing with a margin, and the router runs to
its end (686135e). RTL 1ee0bed.

The stages up to placement used 4 threads, the tree, its repair and global routing 8,
detailed routing 8.

Power grid
----------

The grid was chosen before any routing, on R5's own placement and power. The R5 routed
database was stripped of its grid, the new grid built on it, and the static drop
computed by ``scripts/ir_estimate.tcl`` with the instance powers of R5's sign-off power
report (158.27 mW with the macros' added share) and the entry points of the bump plan.
On R5's unchanged database the script gives 65.4 mV (9.35%) on VDD and 64.3 mV (9.19%) on
VSS, sign-off's figures to the tenth of a millivolt, so the comparison is like with like.

==========================================  ========  ========  ==========  ==========
grid on R5's placement and power            VDD mV    VSS mV    logic VDD   logic mean
                                            (worst)   (worst)   worst mV    mV
==========================================  ========  ========  ==========  ==========
R5: single-cut stacks, M9 0.4 µm, M8 only   65.4      64.3      39.2        17.2
over the macros
M5 straps, M8 2.0 µm every 10.8 µm, M9      23.1      16.0      14.3        5.9
1.2 µm
same, four cuts a layer from M5 to M8       16.8      13.1      11.3        4.7
same, M9 2.0 µm                             21.7      14.9      13.1        5.0
M8 2.0 µm every 5.4 µm (chosen)             14.6      10.2      9.1         3.8
==========================================  ========  ========  ==========  ==========

The worst point is the erasure map's macro in every case. The first trial read 34.1 mV
on VDD and twice VSS's drop everywhere, because all of VDD's current entered at the upper
bump row: the analysis leaves a point source that falls between two M8 straps
unconnected, without a warning, and the lower row's points did. Each entry point now
lies where a strap under the bump crosses the net's nearest M8 strap
(``scripts/power_sources.tcl``). pdngen also refused M8 straps wider than 2.0 µm
(PDN-0107), so the M8 share grows by pitch, which doubles the M6 pads of the M5 to M8
stacks to about 4,100.

pdngen reports 550 M4 to M5 vias it could not place, all where an M5 strap overlaps a
data macro's back edge by 28 nm, too narrow for a cut. The macros keep at least three
straps of each net over them with full cuts, and the erasure map two.

On R6's own placement, before the tree and the hold buffers exist, the estimate is
14.2 mV (2.03%) on VDD at the erasure map and 10.1 mV on VSS, with 144.7 mW of R5's
instance powers found on the database.

Clock tree
----------

==========================================  ==================  ==================
measure (``scripts/clock_report.tcl``)      R5                  R6
==========================================  ==================  ==================
register latency at SS, min / mean / max    703 / 734 / 752 ps  456 / 492 / 511 ps
register latency at FF, min / mean / max    444 / 462 / 485 ps  298 / 325 / 338 ps
spread of the regions' means at SS          3.8 ps              18.3 ps
decode block against the end columns, SS    -0.2 / +1.0 ps      +6.3 / -1.7 ps
command and fill input registers, SS mean   +1.6 ps             +4.3 ps
against the tree's mean (range)             (-12.8 to +14.3)    (-9.0 to +16.0)
response output registers, same             +0.7 ps             +2.3 ps
                                            (-17.4 to +9.3)     (-12.9 to +11.2)
clock buffers (of them trim)                4,059 (1,880)       475 (0)
clock gates                                 328                 1,287
clock network power at TT, default          16.07 mW            9.91 mW
activity, placement wires
hold buffers after the tree stage           10,383              4,876
setup / hold after the tree stage           -12.7 / -0.3 ps     +4.6 / 0.0 ps
==========================================  ==================  ==================

The tree misses its aim of about 400 ps at SS by 92 ps, because each of its stages costs
25 to 30 ps at SS and the trunk and the branches take about 190 ps each. The regions'
means are balanced by the structure to 18 ps, against 3.8 ps that R5's trim chains
reached.

Global route and the hold margin
--------------------------------

Setup was -61.2 ps before repair, on the tag compare into LKP
(``u_request.lookup_status``), and +5.7 ps after it. The first form of the stage repaired
hold with ``repair_timing -hold_margin 15``. It found 5,488 endpoints under the margin
and had not finished its first pass after 8 minutes, so it was stopped, and
``flow/hold_delay.tcl`` now takes a floor under which a pin gets a delay chain even
without a miss. With a margin of 10 ps the chains took 2,775 buffers, and repair 27 more.
The stage ended with no overflow, setup +4.5 ps and hold +6.5 ps on its estimate, no
slew, load or fanout miss, 78,250 cells and 821,033 µm of wire (R5: 84,156 cells and
961,248 µm).

Detailed route
--------------

The router after each pass::

    first pass (36.8 minutes, 33 GB peak)
    [INFO DRT-0199]   Number of violations = 19404.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    145      0     46      0     20      0      1      0
    EOL                  0      0    754      0    141      0    102      0      0      0      4      0      0
    Metal Spacing       35      0    392      0    976      0    180      0      6      0     55      0      0
    Recheck             18      0   4953      0   2965      0    603      0     64      0      7      0      0
    Short                0      1   1601     63    320      5    286      5     57      3      9      1      1
    eolKeepOut           0      0   4590      0    502      0    475      0     15      0      3      0      0

    second pass (39.9 minutes, 35 GB peak)
    [INFO DRT-0199]   Number of violations = 2444.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      0     50      0      6      0      9      0      3
    EOL                  0    112      0     25      0     17      0      1      0      1      0
    Metal Spacing       10     31      0    304      0     16      0      1      0     46      0
    Recheck              7    511      0    346      0     52      0      7      0      0      0
    Short                0     80      2     43      1     30      0      0      0      0      0
    eolKeepOut           0    573      0     85      0     69      0      3      0      3      0

    third pass (about 10 minutes)
    [INFO DRT-0199]   Number of violations = 1518.

    fourth pass (7.2 minutes)
    [INFO DRT-0199]   Number of violations = 39.
    Viol/Layer          M2     M3     M4     M6
    EOL                  1      0      0      0
    Metal Spacing        0      8      0      5
    Recheck              2      6      1      0
    Short                3      0      3      0
    eolKeepOut           9      1      0      0

    fifth pass
    [INFO DRT-0199]   Number of violations = 0.

M6 spacing fell from 7,079 in R5's first pass to 55, and from 2,814 after R5's second to
46. The router converged after five passes in 1 hour 39 minutes on 8 threads, with 35 GB
at its peak, against two unconverged passes in about 2 hours on 12 threads in R5. It left
691,653 µm of wire (R5: 818,314) and 790,660 vias.

Repair on the routed wires and final stage
------------------------------------------

The flow's own extraction of the routed database (the kit's rules, both modes' flow
constraints with ``scan_en`` free) read setup +2.7 ps and hold -2.9 ps at FF, at one
scan input (``g_column[4].u_column.fill_a[10]_reg/SI``). Two cells swapped to their SLVT
twin took setup to +5.9 ps. The final stage, with ``scan_en`` held at 0, reads setup
+5.9 ps at SS and hold -0.6 ps at FF at one endpoint, and no slew, load or fanout miss at
SS, TT or FF. So the 10 ps margin before routing left at most 3 ps missing, where R5's
estimate had been 22 ps optimistic.

Estimate against extraction
---------------------------

``scripts/rc_correlation.tcl`` on R6's global-route and routed databases (the same
netlist), with the kit's layer RC, as the flow used it:

==============================================  ==============  ============
slack, ps                                       R5              R6
==============================================  ==============  ============
setup at SS, estimate / extracted               -50.0 / -65.0   +4.5 / +2.7
hold at FF, estimate / extracted                -0.2 / -22.3    +6.5 / +0.3
hold, worst 100 extracted endpoints: mean       19.8 (31.2)     3.4 (12.3)
(largest) estimate minus extracted
setup, worst 100: mean (largest)                17.1 (33.9)     -4.8 (17.3)
==============================================  ==============  ============

Routed length equals global route's within 1% in both runs, and the estimate still puts
1.22 times the extracted capacitance on clock nets (1.27 in R5). The hold gap shrank
because the tree no longer has the trim chains and small gated branches whose short
nets the estimate overstates most (1.6 times extracted below 2 µm). The per-layer
values that make the estimate match R5's extraction (M2 0.148, M3 0.173, M4 0.155, M5
0.127, M6 0.176, M7 0.174 fF/µm, the kit's resistance raised 10%, and clock wires at
0.152 fF/µm and 24.5 Ω/µm) were found on R5 and are not used by R6. R6's gap stayed
within the 10 ps margin at all but one or two endpoints (below), so they were not taken
into the flow in this run.

Whole sign-off run
------------------

``make signoff SIGNOFF_JOBS=10`` from the routed database: GDS, views, the supply entry
points (unchanged against the committed file), the scan shift (27 of 27), the four-state
simulation (pass), the start and final targets (47.94% at floorplan; SLVT 0.10%, 81 of
78,563 cells; 52.1% routed) and the whole ``signoff run``, from about 04:25 to 04:58. Its last
line::

    SIGNOFF FAIL lopburi_bank (not signed off): 27 passed; failed: record; open: slack;
    not applicable: frozen, antenna, rebuilt, levels, faults

======================  =======================================  ========================================
check                   R5                                       R6
======================  =======================================  ========================================
routing                 fail: 4,900 violations, 203 shorts       pass (6 of 6)
drc                     fail: 564 shapes                         pass
lvs                     fail: 108 shorts                         pass
ir                      fail: VDD 9.35%, VSS 9.19%               pass: VDD 2.04% (14.3 mV at the erasure
                                                                 map), VSS 1.46% (10.2 mV)
electrical (slew)       fail: 58 pins at SS, 43 at TT, 44 at FF  pass (13 of 13)
setup at SS             +6.1 ps                                  +5.9 ps (tag compare into LKP)
hold at FF / TT / SS    -22.3 / -17.5 / -14.0 ps                 -0.66 / +6.2 / +18.0 ps
power on the workload   158.3 mW                                 154.2 mW
wire                    818,314 µm                               691,653 µm
cell area               12,389 µm²                               11,914 µm²
record                  (written by that run)                    fail: R6's figures differ from R5's
======================  =======================================  ========================================

The one hold miss is ``scan_in[5]`` into the scan input of
``g_column[4].u_column.fill_a[10]_reg`` at FF, by 0.66 ps, in the functional mode. The
port is timed from the tree's mean arrival (a register of column 10 at 286 ps with the
early derate), and column 4's fill gate clocks its register at 341 ps, 55 ps later. Two
delay chain stages were already in the path. A third is a new cell, which would cost the
router a full pass on the routed database, so the miss stays open in
``signoff/pending``. The record check compares the run's main figures with
``runs/signoff.csv``, which still held R5's. A second whole run,
``signoff run signoff/lopburi_bank.toml --record -j 10`` on the same database (05:00 to
05:52, with an ECO route of another database stopped at 05:20 for memory), wrote R6's
figures there and ended::

    SIGNOFF OPEN lopburi_bank (not signed off): 27 passed; open: slack; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

Power by group (``scripts/power_groups.py`` on sign-off's power report), in mW:

===================  ========  ========
group                R5        R6
===================  ========  ========
clock network        12.59     8.59
registers            9.82      9.83
combinational        6.49      6.59
hold buffers         1.12      1.05
repair buffers       3.72      3.58
macros, own models   68.53     68.52
macros, the          56.00     56.00
specification's
figures added
total                158.27    154.17
===================  ========  ========

The late update's cost on R6
----------------------------

``make build/lopburi_bank/eco/frozen.spef`` extracted R6's final database with the
update's rules (M1 to M7 capacitance x1.1) and timed it against the kit's own extraction,
with no cell changed (``flow/eco_extract.tcl``, functional mode, ``scan_en`` at 0):

==========================  ======================  ======================
slack, ps                   kit's rules             updated rules
==========================  ======================  ======================
setup at SS, WNS (TNS)      +5.9 (0)                -14.4 (-79.5)
hold at FF / TT / SS        -2.9 / +3.4 / +15.9     -1.9 / +4.5 / +17.0
slew, load, fanout misses   0                       0
==========================  ======================  ======================

The endpoints that fail at SS are the DEC registers of the lanes (``dec_q_candidate``,
worst -14.4 ps in lane 1), that is the mark loop and PRE into DEC, one PRE register
(-9.9 ps) and the tag compare into LKP (``lookup_status[14]``, -9.4 ps). So the ECO
has about 15 ps of setup to recover on those paths, and R6 keeps none of the margin that
the specification asks first closure to leave for the update. The database holds no
banned cell (``scripts/check_banned_cells.tcl``: 0 of 227,655 instances, 248 cells
banned).

What was not done: the layer RC found on R5 was not put into the flow, no ECO was run on
R6, and the views of R6 were built but not checked beyond their build.
