=============================================
C1: closing the four-lane bank
=============================================

C1 closes the four-lane bank that run L3 took to a first full pass. L3's whole sign-off run
ended SIGNOFF FAIL with 26 checks passed: hold at FF -6.0 ps at four scan inputs, seven pins
of lane 1's DEC at 0.3293 ns against the 0.32 ns slew limit at SS, and no record row. The
RTL is still aedc04c. The cause of each miss was found on L3's databases, and the fixes went
into the four-lane settings and a closing ECO before C1 was built from synthesis.

Hold at the scan inputs
-----------------------

L3's repair after routing reported +0.6 ps as its worst hold at FF and none of the scan
inputs among its 20 worst endpoints. Its final stage, on the same wires, read -6.1 ps::

  Startpoint: scan_in[8] (input port clocked by clk)
  Endpoint: g_column[7].u_column.row_data_b[1]_reg
  ...
   295.9 ^ u_request.tag_command[30]_reg/CLK (SDFHx1_ASAP7_75t_L)
   295.9 v input external delay
  ...
    -6.1   slack (VIOLATED)

The input delay of every port counts from a reference register, the one nearest the tree's
mean arrival, and the constraints pick it on the parasitics the session holds when they are
read. The repair reads them before it extracts. We loaded L3's repaired database in four
sessions to separate the terms:

======================================================  ======================================  ==========  ======
session on L3's repaired database                       reference register                      arrival     slack
                                                                                                at FF (ps)  (ps)
======================================================  ======================================  ==========  ======
repair's order: constraints, then extracted SPEF        ``g_column[7]...symbol[0]_reg``         307.5       +5.5
SS and FF: extracted SPEF, then constraints             ``g_column[6]...row_data_b[32]_reg``    296.5       -5.5
FF alone: extracted SPEF, then constraints              ``u_erasure_map.entry_value[58]_reg``   296.0       -6.0
sign-off (FF alone, its own extraction of L3's final)   ``u_erasure_map.entry_value[58]_reg``   296.0       -6.0
======================================================  ======================================  ==========  ======

The flow's extraction equals sign-off's on this path, and the router's wires, the fill and
the port's own net add nothing. The whole difference is the register picked: 11.5 ps from
picking it with no wires, and 0.5 ps from picking one register for SS and FF together. The
four-lane settings now estimate the wires from placement, or extract them on a routed
database, before the constraints are read (``read_flow_constraints`` in
``flow/lanes4_settings.tcl``). Every stage from the tree on is affected, since each picks
the register again. The repair's RVT swaps could not have mended these four paths in any
case: both cells between ``scan_in[8]`` and the flop were already RVT.

The two-lane bank's +1.9 ps at one scan input at FF (run F3) is the same effect on a
smaller scale. Its flow and ECO are left as released.

Correlation on L3 with the fix (``scripts/slack_correlation.tcl`` on L3's repaired
database against sign-off's figures of L3), the 20 worst endpoints at SS and at FF, the
first ten of each shown:

======  =========  ======  =========  ==================================================
check   sign-off   flow    flow       endpoint
        (ps)       (ps)    minus
                           sign-off
======  =========  ======  =========  ==================================================
setup        35.3    35.3        0.0  ``u_erasure_map.u_sram.u_macro/wd_in[23]``
setup        35.4    35.4        0.0  ``u_decode.g_lane[2].u_lane.dec_q_candidate[12]_reg/D``
setup        35.6    35.6        0.0  ``u_request.lookup_status[49]_reg/D``
setup        35.7    35.7        0.0  ``u_decode.decision_mark[11]_reg/D``
setup        35.8    35.8        0.0  ``u_decode.decision_mark[14]_reg/D``
setup        35.9    35.9        0.0  ``u_erasure_map.mark_waiting_reg/D``
setup        35.9    35.9        0.0  ``u_decode.decision_mark[5]_reg/D``
setup        36.0    36.0        0.0  ``u_decode.decision_mark[7]_reg/D``
setup        36.0    36.0        0.0  ``u_decode.decision_mark[15]_reg/D``
setup        36.0    36.0        0.0  ``u_decode.decision_mark[12]_reg/D``
hold         -6.0    -5.5        0.5  ``g_column[7].u_column.row_data_b[1]_reg/SI``
hold         -3.5    -3.1        0.4  ``u_request.g_slot[1].fill[271]_reg/SI``
hold         -3.1    -2.6        0.5  ``u_request.u_plru.g_set[22].bits[4]_reg/SI``
hold         -2.4    -2.0        0.4  ``u_request.u_plru.g_set[12].bits[4]_reg/SI``
hold          0.6     0.6        0.0  ``u_erasure_map.map_read_dq_reg/SI``
hold          0.8     1.3        0.5  ``u_request.g_slot[1].fill[132]_reg/SI``
hold          2.0     2.5        0.5  ``u_request.g_slot[0].fill[139]_reg/D``
hold          2.1     2.5        0.4  ``u_request.g_slot[0].fill[31]_reg/D``
hold          2.1     2.6        0.5  ``u_request.g_slot[1].fill[139]_reg/D``
hold          2.3     2.8        0.5  ``u_request.g_slot[1].fill[265]_reg/D``
======  =========  ======  =========  ==================================================

Slew
----

The seven pins hang on one net, ``u_decode.val_mark[8]``: an INVx2 drives 16 loads over
130 µm. Its slew at SS was 0.317 ns at global route by the stage's own estimate, within the limit
but inside the 20% margin that the stage's repair_design is given. Why that repair left it
there was not traced. Routing then gave 0.3293 ns.
The driver's SLVT twin gives 0.297 ns on the same wires (measured on L3's routed database).
The four-lane routed repair now swaps to SLVT the driver of every pin within 10% of the
limit (``slew_swaps`` in ``flow/lanes4_route_settings.tcl``), before its hold swaps. An
inverter that is already SLVT keeps its slew: a larger one would need new wires.

The closing ECO
---------------

What the flow leaves is mended on the routed final database by ``flow/lanes4_closing.tcl``,
which reads the final stage's SPEF before the constraints as sign-off does. On L3's final
database it swapped the INVx2 to SLVT and put 69 BUFx2 (RVT) in front of endpoints under
4 ps of hold at any corner, which took FF hold from -6.1 to +4.0 ps with setup unchanged at
+35.3 ps. Most of the 69 were macro data inputs at 3 to 4 ps, so the margin was then set to
2 ps, since this view reads within 0.5 ps of sign-off. A first form that used the two-lane
ECO's sizing and buffering branch failed on L3 with EST-0104 (inconsistent parasitics
state) in ``repair_design`` and, without the placement estimate, with RSZ-0074 (no tree from
global routes). That branch of the two-lane ECO has never run in a released build; it is
listed as a weakness.

Run C1
------

C1 was built from synthesis with ``make lanes4-signoff SIGNOFF_FLAGS=--record`` at commit
a2fa358 (RTL aedc04c; the Makefile's sign-off recipe as in the next commit, which changes
no stage input). Placement used 4 threads, the tree, its repair, global routing and the
repair after routing 8, and detailed routing 8. The flow's figures by stage, against L3's:

===========================  ==================  ==================
stage (flow's own timing)    L3                  C1
===========================  ==================  ==================
placed, setup at SS          -28.2 ps            -28.2 ps
tree and repair, setup       -2.1 ps             +0.8 ps
tree and repair, hold        0.0 ps              0.0 ps
hold buffers, tree stage     3,680 + 59          3,820 + 95
global route, setup / hold   +2.1 / +9.3 ps      +2.0 / +9.3 ps
hold buffers, global route   2,171 + 13          2,191 + 15
global route overflow        0                   0
routed, setup / hold         -15.1 / -1.9 ps     -13.3 / -5.8 ps
after the swap repair        +35.3 / +0.6 ps     +35.0 / +0.3 ps
final stage, setup / hold    +35.3 / -6.1 ps     +35.0 / +0.3 ps
final stage, slew misses     7                   0
closing ECO, hold at FF      not run             +3.0 ps, 3 buffers
===========================  ==================  ==================

The routed hold of C1 reads -5.8 ps where L3 read -1.9 ps, because the register is now
picked as sign-off picks it; the repair's RVT swaps took it to +0.3 ps (19 swaps) and the
final stage, which reads its constraints after its extraction, agrees. The slew swaps
took two drivers to SLVT; two more drivers within 10% of the limit were SLVT already.
The closing ECO found no pin over the slew limit and put a BUFx2 in front of three
endpoints under 2 ps of hold.

The placed and global-routed figures equal L3's but for the tree stage, where the pick
moved the port budgets by a few picoseconds. Detailed routing took 2 h 20 min, against
L3's 1 h 24 min, with the same eight passes to zero violations (21,377 after the first):
during its first two passes the closing ECO was being tried on copies of L3's databases
beside it, on 4 to 8 more threads, and sign-off's bench check ran once by mistake. The
closing ECO's own routing, for the six nets that its three buffers split, walked the whole
die in each of its two passes, about half an hour a pass, with 21 violations after the
first and one left after the second::

  violation type: Metal Spacing
    srcs: net:VDD net:clknet_0_pclk
    bbox = (30.1900, 28.8990) - (30.2270, 28.9260) on Layer M2

The net is the APB clock's root, which the closing ECO did not touch: the router moves
neighbours of the nets it routes. The ECO's routing stage has one pass after its first
(``eco_route_passes``), which is too few here, and it does not fail on a violation left.

The layout of C1's final stage (``runs/c1_final.png``, drawn by
``scripts/layout_picture.tcl`` and ``.py`` from ``6_final.odb``, before the closing ECO's
three buffers) is L3's: the lanes spread west of the decode block into the south band,
and the map control sits beside the map macro at the west end.

Sign-off
--------

``make lanes4-signoff SIGNOFF_FLAGS=--record`` ran from 05:07 (after detailed routing) to
08:04, the whole sign-off run taking about 57 minutes beside the views, the scan shift and
the own checks, which passed (scan shift 27 of 27, SLVT 0.44%, 376 of 84,573 cells, start
utilisation 48.12%, hand-off SDC within 0.0005 ps of the committed SDC). It ended::

  SIGNOFF FAIL lopburi_bank_lanes4 (not signed off): 24 passed; failed: slack, electrical,
  record; open: coverage, mutants

Slack, electrical and record failed only because their rows in ``tb/pending`` found
nothing to fail under them (``nothing fails under the pending row ...: remove the row``):
hold at every corner, slew and the record passed. The rows for hold and slew are removed.
Coverage and mutants are open on ``map_contention_full``. The 18 figures that ``--record``
wrote to ``runs/signoff.csv`` were not committed, because the bank is not signed off and
the RTL fix will move them; the record row stays in ``tb/pending``. Sign-off's figures:

=============================  =====================  ====================================
figure                         L3                     C1
=============================  =====================  ====================================
setup at SS                    +35.3 ps               +35.0 ps (``dec_q_candidate[15]`` of
                                                      lane 1, from the map's view register)
hold at FF                     -6.0 ps (4 ends)       +3.0 ps (``rsp_symbol[12]`` of column
                                                      14, SI from the chain's last flop)
hold at TT, SS                 +4.4, +10.8 ps         +12.3, +23.2 ps
slew at SS, worst              0.3293 ns (7 over)     0.2924 ns (0 over)
slew at FF, worst              0.2824 ns              0.3099 ns
placed cells, cell area        84,371, 12,782 µm²     84,573, 12,797 µm²
wire length                    729,775 µm             730,092 µm
workload power                 163.7 mW               163.8 mW
static drop VDD, VSS           2.02%, ..              2.02% (14.2 mV), 1.52% (10.6 mV)
clock latency at SS, skew      482 ps, ..             484 ps, 64 ps
DRC, LVS, routing              pass                   pass (DRC on 119 of 594 windows)
=============================  =====================  ====================================

The slew worst at FF, 0.3099 ns, lies within 4% of the limit on a pin that the repair
judges at SS only. Correlation of C1's routed view (the repair's database, before the
closing ECO's three buffers) with sign-off's figures of the ECO'd database, over sign-off's
20 worst setup and 20 worst hold endpoints: at most 0.1 ps apart at setup and 0.2 ps at
hold. The first rows of each:

======  =========  ======  =========  ==================================================
check   sign-off   flow    flow       endpoint
        (ps)       (ps)    minus
                           sign-off
======  =========  ======  =========  ==================================================
setup        35.0    35.0        0.0  ``u_decode.g_lane[1].u_lane.dec_q_candidate[15]_reg/D``
setup        35.1    35.1        0.0  ``u_decode.decision_mark[14]_reg/D``
setup        35.1    35.1        0.0  ``u_decode.g_lane[1].u_lane.dec_q_candidate[11]_reg/D``
setup        35.2    35.2        0.0  ``u_decode.g_lane[0].u_lane.pre_q_n1_inverse[6]_reg/D``
setup        35.3    35.3        0.0  ``u_decode.decision_mark[4]_reg/D``
hold          3.0     3.0        0.0  ``g_column[14].u_column.rsp_symbol[12]_reg/SI``
hold          3.0     3.0        0.0  ``g_column[2].u_column.u_sram.u_macro/wd_in[27]``
hold          3.1     3.1        0.0  ``g_column[2].u_column.u_sram.u_macro/wd_in[26]``
hold          3.2     3.2        0.0  ``g_column[2].u_column.u_sram.u_macro/wd_in[10]``
hold          3.4     3.4        0.0  ``g_column[7].u_column.g_response.g_stage[3].symbol[30]_reg/D``
======  =========  ======  =========  ==================================================
