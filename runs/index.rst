====
Runs
====

Every run that decided something has a record beside this table. Setup slacks are at
the SS corner and hold slacks at FF (E1's with the late update's extraction rules), with 5% OCV on cells and nets, 10% on the macros,
30 ps setup and 8 ps hold uncertainty, scan flops and clock gates in. Up to placement
the clocks are ideal, after it they are propagated through the built tree. Cell counts
include buffers and clock gates, not the 22 macros, the tap cells or fill (7,037 taps in F1).

====  ==========  ===============  =====  =============  ========  =======  ======  ========  =======  ==========  ========  =====
run   date        tree             LANES  stage reached  WNS (ps)  TNS      hold    overflow  DRC      cell area   cells     util
                                                                   (ps)                                (um2)                 (%)
====  ==========  ===============  =====  =============  ========  =======  ======  ========  =======  ==========  ========  =====
S1    2026-12-19  before RTL       4      synthesis      ..        ..       ..      ..        ..       10,505      73,753    ..
                  commit
S2    2026-12-19  before RTL       2      synthesis      ..        ..       ..      ..        ..       9,560       66,744    ..
                  commit
P1    2026-12-20  before RTL       4      placement      +12.4     0        ..      ..        ..       11,855      74,891    50.6
                  commit
P2    2026-12-20  f79c874          2      placement      -2163.9   -2165.9  ..      ..        ..       11,023      68,245    50.7
P3    2026-12-20  67d0ba1          2      placement      +19.7     0        ..      ..        ..       11,060      68,545    50.7
R1    2026-12-20  652dfd4          2      global route,  -563.6    -13,470  -86.4   0         ..       11,753      72,961    52
                  (RTL), f4cb670          no repair
                  (flow)
R2    2026-12-20  1ee0bed          2      global route   -49.8     -3,391   -5.1    0         ..       ..          104,530   55.8
R3    2026-12-20  1ee0bed          2      first routing  -50.7     -1,718   -0.2    0         32,535   ..          84,579    53.0
                  (RTL), ddb30a5          pass (slack
                  (flow)                  at global
                                          route)
R4    2026-12-20  1ee0bed          2      GDS and whole  -59.3     -3,225   -19.6   0         3,216    12,394      84,220    53.0
                  (RTL), 425850b          sign-off run
                  (flow, trial            (slack by
                  grid)                   sign-off)
R5    2026-12-20  1ee0bed          2      GDS and whole  +6.1      0        -22.3   0         6,095    12,389      84,156    53.0
                  (RTL), 3d788a8          sign-off run
                  (flow)                  (slack by
                                          sign-off)
R6    2026-12-21  1ee0bed          2      GDS and whole  +5.9      0        -0.7    0         0        11,914      78,563    52.1
                  (RTL), 686135e          sign-off run
                  (flow)                  (slack by
                                          sign-off)
R7    2026-12-21  1ee0bed          2      R6's routing,  +35.1     0        +1.9    0         0        11,914      78,563    52.1
                  (RTL), 335b6e5          new last
                  (flow)                  stage, whole
                                          sign-off run
                                          (SIGNOFF
                                          PASS)
E1    2026-12-21  R7's database,   2      late update's  +17.3     0        +2.6    0         0        11,914      78,563    52.1
                  335b6e5 (flow)          ECO, whole
                                          sign-off run
                                          (SIGNOFF
                                          PASS)
F1    2026-12-21  1ee0bed          2      R7 and E1      +35.1     0        +1.9    0         0        11,914      78,563    52.1
                  (RTL), 8a8c52d          from a fresh
                  (flow)                  clone, both
                                          release runs
                                          (SIGNOFF
                                          PASS)
V1    2026-12-22  F1's databases,  2      views of both  ..        ..       ..      ..        ..       ..          ..        ..
                  79d8859                 banks again,
                  (views)                 early models,
                                          model
                                          comparison
F2    2026-12-22  1ee0bed          2      release        +35.1     0        +1.9    0         0        11,914      78,563    52.1
                  (RTL), 79d8859          command from
                  (flow)                  an empty
                                          folder:
                                          frozen bank
                                          (SIGNOFF
                                          PASS),
                                          stopped at
                                          the ECO'd
                                          views
F3    2026-12-22  F2's databases,  2      views, checks  +35.1     0        +1.9    0         0        11,914      78,563    52.1
                  db4357f                 and both
                                          release runs
                                          (SIGNOFF
                                          PASS; ECO'd
                                          bank +17.3
                                          setup, +2.6
                                          hold)
F4    2026-12-22  1ee0bed          2      release        +35.1     0        +1.9    0         0        11,914      78,563    52.1
                  (RTL), 3842ded          command from
                  (tag v1.1)              an empty
                                          folder, both
                                          banks
                                          (SIGNOFF
                                          PASS; ECO'd
                                          bank +17.3
                                          setup, +2.6
                                          hold)
U1    2026-12-22  1c907a7          2      two-lane       ..        ..       ..      ..        ..       ..          ..        ..
                                          synthesis and
                                          global
                                          placement on
                                          release 1.1's
                                          folder
L1    2026-12-22  34a476d          4      placement      -15.8     -319     ..      ..        ..       11,925      75,596    50.8
                  (LANES by
                  parameter)
L2    2026-12-22  L1's placement   4      global route   -1.2      -1       +9.3    0         ..       ..          ..        ..
                                          (after the
                                          tree +5.1)
L3    2026-12-22  aedc04c          4      GDS and whole  +35.3     0        -6.0    0         0        12,782      84,371    ..
                  (RTL), 2b020d4          sign-off run
                  (flow)                  (SIGNOFF
                                          FAIL: hold,
                                          slew,
                                          record)
C1    2026-12-23  aedc04c          4      closing ECO,   +35.0     0        +3.0    0         0        12,797      84,573    52.5
                  (RTL), a2fa358          whole
                  (flow)                  sign-off run
                                          (hold and
                                          slew pass;
                                          coverage and
                                          mutants open)
R8    2026-12-23  9eab5cd          2      GDS, sign-off  +33.6     0        -12.3   0         0        ..          ..        ..
                  (RTL), 4d2eba2          slack only
                  (flow)                  (156 hold
                                          misses at FF)
R9    2026-12-23  9eab5cd          2      GDS, views,    +35.2     0        -2.4    0         0        ..          77,657    51.9
                  (RTL), 18bed14          own checks,
                  (flow)                  sign-off run
                                          stopped
                                          (slack by the
                                          final stage)
C2    2026-12-23  9eab5cd          4      closing ECO,   +35.2     0        +1.9    0         0        12,914      85,684    52.3
                  (RTL), f648ca9          whole
                  (flow)                  sign-off run
                                          (SIGNOFF
                                          PASS)
R10   2026-12-24  9eab5cd          2      closing ECO,   +35.2     0        +2.0    0         0        11,829      77,665    51.9
                  (RTL), 73bc03a          whole
                  (flow)                  sign-off run
                                          (SIGNOFF
                                          PASS)
E2    2026-12-24  R10's database,  2      late update's  +16.6     0        +1.5    0         0        11,829      77,665    51.9
                  efde06d (flow)          ECO, whole
                                          sign-off run
                                          (SIGNOFF
                                          PASS)
H1    2026-12-24  R10's and E2's   2      both ECOs'     +35.2,    0        +2.0,   0         0        11,829      77,665    51.9
                  folder, 5bc68df         routing by     +16.6              +1.5
                  (flow as                make, both
                  efde06d)                whole
                                          sign-off runs
                                          (SIGNOFF
                                          PASS)
C3    2026-12-24  9eab5cd          4      closing ECO,   +35.2     0        +1.9    0         0        12,913      85,684    52.3
                  (RTL), 5bc68df          whole
                  (flow)                  sign-off run
                                          (SIGNOFF
                                          PASS)
====  ==========  ===============  =====  =============  ========  =======  ======  ========  =======  ==========  ========  =====

Records:

* ``s1_s2_first_synthesis.rst`` (S1, S2): the first cell counts and the choice of LANES.
* ``p1_p2_p3_first_placement.rst`` (P1, P2, P3): the first placements, the unbuffered
  scan enable, and the placed timing at LANES = 2.
* ``r1_first_clock_tree.rst`` (R1): the first clock trees, the gate clones and branch
  trim, and the fill slot gates that the RTL then changed.
* ``r2_first_routed_run.rst`` (R2): the frozen RTL through the clock tree, hold by delay
  chains, and global routing.
* ``r3_tree_hold_and_first_pass.rst`` (R3): scan chains by clock gate, shared hold chains
  and the macro clock advance (hold buffers from 29,275 to 10,048), and the first routing
  pass, whose violations led to the trial grid of R4.
* ``r4_routed_and_signed.rst`` (R4): R3's placement routed on a trial grid with straps on M5
  and M6 (taken out again, since the plan allows straps on M8 and M9 only), the GDS, the
  scan shift on the final netlist and the first whole sign-off run (SIGNOFF FAIL).
* ``r5_plan_grid_routed.rst`` (R5): the plan's grid with single-cut rail stacks routed to
  GDS, setup closed by flavour swaps on the routed database, the lost router patches, the
  IR drop of the plan's grid and the second whole sign-off run (SIGNOFF FAIL).
* ``r6_mesh_and_tree.rst`` (R6): the M5-to-mesh grid chosen by static drop on R5's
  placement, the clock tree of equal branches, hold with a margin before routing, routing
  to convergence and the third whole sign-off run (SIGNOFF FAIL on the record check, one
  hold endpoint open).
* ``r7_update_margin.rst`` (R7): R6's routed database with flavour swaps for the late
  update's setup margin (35 ps at SS) and RVT swaps for hold, and the first whole
  sign-off run that passes.
* ``e1_late_update_eco.rst`` (E1): the late kit update applied to R7's database, its
  cost, the ECO (no change needed) and the whole sign-off run of the ECO'd bank with the
  updated extraction rules (SIGNOFF PASS).
* ``f1_fresh_clone_rebuild.rst`` (F1): release 1.0 rebuilt from synthesis on a fresh
  clone with the release bars, its times by stage, and the hand-off SDC and Liberty
  models of the later views checked on its databases.
* ``v1_early_models.rst`` (V1): the views of F1's databases written again with an early
  Liberty model for each corner and a 20 ps input transition, the models within 5 ps of
  flat timing, and the hand-off SDC check extended to every port.
* ``f2_f3_release_1_1.rst`` (F2, F3): release 1.1, built from synthesis in an empty
  build folder (F2), which stopped at the ECO'd bank's views, and finished at the fixed
  commit on F2's results (F3), with times by stage and the figures against R7 and E1.
* ``f4_release_1_1_empty_folder.rst`` (F4): release 1.1's tag built whole from an empty
  build folder, both banks SIGNOFF PASS, with times by stage and the figures against R7,
  E1 and F3, and a probe of the ECO's replacement branch that was stopped.
* ``u1_two_lane_unchanged.rst`` (U1): the two-lane bank after the four-lane RTL and flow,
  its netlist byte for byte release 1.1's and no stage redone.
* ``l1_l2_four_lane_probes.rst`` (L1, L2): the first four-lane placement, tree and global
  route, on the RTL before the four-lane map rules, and the workload power and drop that
  kept the grid.
* ``l3_four_lane_first_pass.rst`` (L3): the four-lane bank's first full pass from the
  frozen RTL, the accept stage's spare count that stopped its first start, and its
  sign-off.
* ``c1_four_lane_closure.rst`` (C1): the causes of L3's hold and slew misses, the slack
  correlation of L3's routed view with sign-off, the closing ECO, and the four-lane bank
  rebuilt from synthesis with the fixes.
* ``r8_two_lane_fixed_rtl.rst`` (R8): the two-lane bank on the fixed RTL of 9eab5cd, the
  outline read from the settings, and 156 hold misses at the fill inputs from the
  reference register picked before any parasitics.
* ``c2_four_lane_fixed_rtl.rst`` (C2): the four-lane bank on the fixed RTL from synthesis,
  its closing ECO, the four changes to the ECO's routing stage that the run needed, and
  the whole sign-off run (SIGNOFF PASS).
* ``r9_two_lane_reference_pick.rst`` (R9): R8 again from the clock tree with the
  reference picked as sign-off picks it, five hold misses of up to 2.4 ps left for a
  closing ECO, and the sign-off run that was stopped.

* ``r10_two_lane_closing.rst`` (R10): the two-lane bank rebuilt from an empty folder with
  R9's figures, its closing ECO (eight hold buffers, one slew swap), the ECO routing's
  retry rule run end to end, and the whole sign-off run (SIGNOFF PASS).
* ``e2_late_update_fixed_rtl.rst`` (E2): the late kit update on R10's database, the
  ECO's slew repair (SLVT swaps and one larger driver), the victim net that its routing
  left open, and the whole sign-off run.
* ``h1_make_at_head.rst`` (H1): ``make signoff`` at a later commit on the folder R10 and
  E2 left, which routed both ECOs again to the same databases, byte for byte, and passed
  both whole sign-off runs with the same figures.
* ``c3_four_lane_at_head.rst`` (C3): the four-lane bank from an empty folder by ``make``
  at the same commit, C2's figures at every stage, the ECO routing's three attempts by
  the retry rule, the cause of the ``clknet_0_pclk`` spacings, and the whole sign-off run
  (SIGNOFF PASS).

S1, S2 and P1 ran on RTL that was being written in the working tree before the first RTL
commit, so their figures are not reproducible from a commit. S2 counted an older RTL
than f79c874. P3 is the reference run: its RTL is that of f79c874 and its flow that of
67d0ba1, unchanged by later commits.
