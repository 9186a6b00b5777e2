=============================================
L3: the four-lane bank's first full pass
=============================================

L3 is the first four-lane bank built from its frozen RTL to GDS and through a whole
sign-off run: ``make lanes4-gds``, then ``make lanes4-signoff`` (views, supply entry
points against the committed file, scan shift, own checks and ``signoff run`` on
``signoff/lopburi_bank_lanes4.toml``). The RTL is aedc04c and the flow that of
2b020d4, which differs from aedc04c's only in files that no stage hashes. Placement used
4 threads, the tree, its repair, global routing and the repair after routing 8, and
detailed routing 8.

First start: the accept stage's spare count
-------------------------------------------

L3 first started at 368c99e, the RTL that first held the four-lane map rules. Placement at
SS gave::

  worst setup slack -136.3 ps
  total negative setup slack -2927.1 ps

The 13 worst endpoints were the accept stage's spare count and ``cmd_ready``
(``u_request.g_ready.spare[*]_reg``, -136.3 to -122.2 ps). Their path started at DEC's
``decision_valid_reg``, chose the insert row, matched it against the twelve buffer rows,
went through the buffer's allocation and next state into the map's ``entry_taken`` and
``entry_freed``, and crossed back to the request unit at the west end: 29 cells. The run
was stopped before the tree. In aedc04c the map hands over three terms computed from its
registers alone (whether a general entry can be written in a free slot, whether the
insert allocates one, and whether it keeps the one being written), with each source row
matched on its own, and the request unit adds its own free-slot term. An assertion holds
them to the buffer's next state in every bench run, and the benches gave the same
figures. L3 was restarted from synthesis.

Synthesis
---------

With the banned cells dont-use, synthesis counted 74,709 cells with the macros, so
74,687 standard cells (10,612 µm²), against 73,753 in S1 (before the RTL was written) and
73,718 in L1. By unit, before the netlist is flattened (Yosys's hierarchical count)::

  data columns (16)      23,648
  decode lanes (4)       16,026
  request                12,725
  check columns (4)      10,122
  decode, outside lanes   6,289
  erasure map control     3,094
  registers               1,933
  response                  647
  APB                       450

The erasure map control grew from 1,661 cells (L1) to 3,094 with eleven general entries,
their parallel row matches and the accept stage's terms. The plan's size table had 26,000
cells for four decode lanes with their syndrome trees, and 2,500 for the map control.

Floorplan, placement and tree
-----------------------------

The floorplan derived a die of 531.90 x 106.38 µm and a core of 529.74 x 104.22 µm at
48.1% from this netlist (the frozen outline, specification section Floorplan). The decode
block spans 280.9 to 338.5 µm. The 24 scan chains hold 13,665 flops, at most 591 in a
chain.

=====================================  ============  ==========  =========
stage                                  setup WNS     setup TNS   hold WNS
                                       (ps)          (ps)        (ps)
=====================================  ============  ==========  =========
placement (ideal clocks)               -28.2         -644.7      ..
tree and its repair                    -2.1          -2.1        0.0
global route and its repair            +2.1          0           +9.3
=====================================  ============  ==========  =========

Placed, the 27 endpoints that missed were all in DEC's own logic
(``u_decode.dec_checked_reg`` to ``decision_mark[*]`` and ``bypass_reg``), within 3.1% of
the period. ``scripts/loop_timing.tcl`` on the placed database::

  mark_loop          slack   111.3 ps  from u_decode.decision_entry[9]_reg to u_decode.decision_mark[4]_reg
  from_decision      slack   -18.2 ps  from u_decode.decision_valid_reg to u_erasure_map.bubble_request_reg
  into_decision      slack   -28.2 ps  from u_decode.dec_checked_reg to u_decode.decision_mark[4]_reg
  accept_stage       slack    80.7 ps  from u_erasure_map.command_row[2]_reg to u_request.g_ready.spare[0]_reg

The mark loop has room, so the lanes get no region. The picture of the routed bank
(``runs/l3_final.png``, drawn by ``scripts/layout_picture.tcl`` and ``.py`` from L3's
final database) shows the decode logic spreading west of its block into the south band,
and the map control placed beside the map macro at the west end rather than in the
decode block. The placed picture was the same.

The tree is the two-lane bank's structure. Its regions' mean latencies at SS lie between
490.7 ps (columns 18 and 19) and 515.9 ps (columns 8 and 9), the decode block's own tap
at 500.0 ps over 1,127 registers. Hold repair placed 3,680 delay-chain buffers and 59
more, and 13 after global routing. Global routing had no overflow, 19.4% of the tracks
used (M2 34.8%, M4 30.5%) and 873,212 µm of wire.

Stage times: synthesis 1 min 33 s, floorplan, grid and scan 1 min 23 s, global placement
11 min 51 s (beside CI in a fresh clone), placement 51 s, tree 2 min 22 s, its repair
6 min 50 s, global routing 12 min 7 s.

Routing
-------

The router converged in eight passes in 1 hour 24 minutes on 8 threads, at 35.9 GB at
its peak, against 1 hour 18 minutes for the two-lane bank in F4::

  [INFO DRT-0199]   Number of violations = 21246.
  [INFO DRT-0199]   Number of violations = 2915.
  [INFO DRT-0199]   Number of violations = 1847.
  [INFO DRT-0199]   Number of violations = 32.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 0.

It left 729,774 µm of wire. After routing, setup at SS was -15.1 ps on 165 endpoints in
the lanes' DEC registers (``dec_q_candidate``) and hold -1.9 ps. The repair on the routed
database swapped 165 cells to their SLVT twins for setup and 9 to RVT for hold, and left
+35.3 ps of setup and +0.6 ps of hold by the flow's estimate. The final stage's
extraction at the three corners then read setup +35.3 ps at SS and hold -6.1 ps at FF,
on four paths from ``scan_in`` ports to the first flop of their chains (``scan_in[8]`` to
a data register of column 7, -6.1 ps). The stages from detailed routing to GDS took 1 hour
44 minutes (detailed routing 1 hour 32 minutes, repair 8 minutes, final stage and GDS
4 minutes).

Sign-off
--------

``make lanes4-signoff`` built the views (one corner a session) and passed the views and
hand-off SDC checks, then stopped on ``git diff --exit-code
signoff/lopburi_bank_lanes4.power.toml``: the committed supply entry points were those of
the grid built for 368c99e, and the wider decode block of aedc04c had moved the M5 straps.
The file written from L3's grid was committed (a8d5621), and the rest of the target's
recipe was run by hand on the same build: the scan shift (27 passed, 0 failed, 24 chains),
the own checks (no banned cell among 243,259 instances, SLVT 0.43%, 361 of 84,371 cells,
start utilisation passed) and ``signoff run signoff/lopburi_bank_lanes4.toml -j 8``, which
took 46 minutes::

  FAIL  electrical   11 of 13 items passed, 486 s
          fail slew/func/SS: 7 pins over; worst u_decode.g_lane[1].u_lane.dec_q_t1[0]_reg_QN_..._OR4x1_ASAP7_75t_L_Y/D 0.3293 ns (at most 0.32)
  FAIL  slack        34 of 36 items passed, 490 s
          fail hold/func/FF: -0.006002 ns (at least 0), scan_in[8] to g_column[7].u_column.row_data_b[1]_reg/SI; 4 of 30376 endpoints miss, by 0.01506 ns in all
  PASS  ir           2 of 2 items passed, 1334 s
  PASS  drc          3 of 3 items passed, 2512 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for lopburi_bank_lanes4: run once with --record, and commit it
  SIGNOFF FAIL lopburi_bank_lanes4 (not signed off): 26 passed; failed: slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The shift mode misses the same hold paths and the same slew pins. Every other check
passed, in both modes: bench, coverage, mutants, gate-level simulation, equivalence,
crossings, structure, placement, grid, routing, DRC, LVS, power, drop, clocks and the
constraints checks.

=================================  =====================================================
figure                             L3
=================================  =====================================================
setup at SS                        +35.3 ps (map control's ``entry_urgent[5]`` into the map
                                   macro); every path into DEC's decision registers, the
                                   end of the mark loop, +35.7 ps or more
hold at FF, TT, SS                 -6.0, +4.4, +10.8 ps
slew                               7 pins at 0.3293 ns at SS (limit 0.32)
power on the workload              163.7 mW (macros 124.5 with the specification's 56 mW)
static drop                        14.2 mV (2.02%)
clock latency, skew                482 ps mean at SS, 64 ps
cells                              74,687 synthesised, 84,371 placed after routing
                                   (70,741 logic cells)
cell area, wire                    12,782 µm², 729,775 µm
=================================  =====================================================

The three failures stand in ``tb/pending``. The hold misses are scan inputs into the
first flop of their chain, which the repair after routing saw at +0.6 ps with its own
estimate and the extraction read at -6.0 ps, and the slew pins are seven nets of one
lane's DEC logic just over the limit. The record check has no row because this pass is a
first one whose figures will move in closure. The drop (14.2 mV) is below the 15.3 mV
estimate of L2, with the same grid.

What was not done
-----------------

The model comparison (``make compare-model``) and the ECO flow do not apply or were not
run on L3. No closure was tried on L3's database: the fixes follow the freeze.
