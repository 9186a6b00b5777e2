# lopburi_bank

lopburi_bank is one 32 KB data bank of a server processor's shared cache, built in ASAP7
for a 1.1 GHz core clock. Each 64-byte sector is stored as four Reed-Solomon RS(20,16)
codewords spread over 20 data SRAM macros, one symbol of every codeword per macro, so a
failed macro costs one symbol of each codeword. Every read goes through the same
correction path at a fixed latency. An erasure map remembers a failed macro per row, so
the bank then corrects that erasure plus one more bad symbol. Tags are SEC-DED protected,
and APB4 registers on their own clock hold the error counters, logs and firmware marks.
Release 1.1 has two decode lanes (LANES = 2). Since then the RTL of both banks has three
fixes (section After release 1.1). Both banks are signed off on the fixed RTL, each after a
closing ECO on its routed database: the two-lane bank in run R10 and the four-lane bank, one
sector a cycle, in run C2 (section Four-lane bank below).

![Floorplan of the ECO'd bank, cells and macros coloured by unit (run F1)](runs/f1_floorplan.png)

The ECO'd bank as rebuilt from a fresh clone in run F1, drawn by `scripts/layout_picture.tcl`
and `scripts/layout_picture.py` from its final database. The tag macro, the erasure map's
macro and the 20 data macros (named by code position, 0 to 3 the check symbols) are
filled in a dark shade of their unit's colour. Standard cells are coloured by unit, and
grey marks the hold, repair, port and clock buffers, which carry no unit's name. The black
bands outside the die are the port groups: command and fill on the north edge, the
response on the south edge, and APB, scan, clocks and resets on the west edge. The routed
layers are drawn in `runs/r6_routed.png`.

**Release 1.1 is commit 3842ded (tag `v1.1`).** Its sign-off inputs are those of commit db4357f, and the
commits after it up to the tag change documents only. Run F4
(runs/f4_release_1_1_empty_folder.rst) is `make signoff SIGNOFF_FLAGS=--release` on a
fresh clone of 3842ded with an empty build folder and the locked limits beside the
checkout: it built every stage of both banks from synthesis in one build folder, one
after the other, in 3 hours 58 minutes, and both whole sign-off runs ended in SIGNOFF
PASS, 29 checks on `signoff/lopburi_bank.toml` (lock 2 of 2, record 20 of 20) and 30 on
`signoff/lopburi_bank-eco.toml` (lock 1 of 1, frozen 9 of 9, record 20 of 20), with
`signoff/pending` empty (the checkout has no `tb/pending`). Every sign-off figure of both
banks equals R7's and E1's. Before it, F2 had built the same stages at 79d8859 and
stopped at the ECO'd bank's views, whose log folder nothing made in an empty build
folder (db4357f makes it), and F3 finished that run on F2's results
(runs/f2_f3_release_1_1.rst).

What changed from release 1.0: nothing in the RTL (1ee0bed), the constraints or the flow
from synthesis through the ECO, so the databases are release 1.0's. The views gained a
hand-off SDC for each mode and corner in plain SDC, checked port by port against the
committed constraints' timing in a plain OpenSTA session. Each corner has a late and an
early Liberty model with `VDD` and `VSS` as supply pins, written with a 20 ps input
transition, and `make compare-model` compares them with flat timing within a 5 ps bound
(`doc/integration.rst`, sections Views and Liberty models against flat timing; runs F1
and V1). The models follow a content hash, the README's picture shows the floorplan,
`make ci` prints the steps that passed, and the specification and this README say which
cell count each uses.

Release 1.0 is commit 45cade3 (tag `v1.0`): the frozen bank (run R7) and the ECO'd bank
after the late kit update (run E1), signed off by `make signoff SIGNOFF_FLAGS=--release`
at commit 3e080be (runs/r7_update_margin.rst and runs/e1_late_update_eco.rst). Run F1
rebuilt it from a fresh clone of 8a8c52d with the same figures
(runs/f1_fresh_clone_rebuild.rst).

The RTL was frozen at commit 1ee0bed. The outline fixed with it is a die of 523.80 x
104.76 µm and a core of 521.64 x 102.60 µm (derivation in `doc/spec.rst`, section
Floorplan), and the floorplan stage reads it from the settings. After the freeze an RTL
change needs a reason from a report, a review or a failing test, cited in its commit
message.

## After release 1.1

Commit 9eab5cd fixes three RTL faults, each shown by a bench run that fails on the RTL
before it and passes after it:

| fault | banks | bench run |
|---|---|---|
| `cmd_ready`, `rsp_valid` and `apb_pready` could still be sampled high at the first edge at which the synchronised reset acts, so a command or APB transfer was taken into logic being reset. Each output is now its flop ANDed with the inverted synchronised reset (`doc/spec.rst`, section Handshake) | both | `core_reset_edge` and `apb_reset_edge` of `tb/lopburi_corner_tb.sv` |
| an assertion in LKP stopped simulation when a tag entry miscorrected into a copy of another gave two matching ways, a case the interface allows (the lower way is used). The assertion is removed | both | `tag_copy_hit` of `tb/lopburi_corner_tb.sv` |
| under READ hits at every edge that change one row's map entry on every read, the firmware entry of the update buffer never left, and a `MAP_CMD` never completed. The firmware entry now always leaves at its write (`doc/spec.rst`, section Writes and drops; Murphi rule `RULE_FIRMWARE_LEAVES`) | four lanes (the rule holds for both) | `map_contention_full` of `tb/lopburi_lanes4_cover_tb.sv` |

The corner bench runs in all three sign-off configurations. Sign-off's bench, coverage
and mutant checks pass for both banks (two lanes:
mutants 30 of 30; four lanes: lines 99.3%, branches 99.1%, mutants 28 of 30). The
netlists change, so both banks were laid out again with the outlines kept:

- Two lanes, runs R8, R9 and R10 (runs/r8_two_lane_fixed_rtl.rst, runs/r9_two_lane_reference_pick.rst,
  runs/r10_two_lane_closing.rst). R8 missed hold at FF by 12.3 ps at 156 endpoints because the port budgets'
  reference register was picked before any parasitics. With it picked as sign-off picks it
  (`read_flow_constraints` in `flow/late_settings.tcl`, now for both banks), R9's final stage read setup +35.2 ps
  at SS and hold -2.4 ps at FF at five endpoints. R10 is the same flow from an empty build folder, with R9's
  figures, followed by the closing ECO of the four-lane bank (`flow/closing.tcl`, `make closing`) on the kit as
  installed. It added eight hold buffers and swapped one driver to SLVT for slew, and `signoff run
  signoff/lopburi_bank.toml` on its database ended in SIGNOFF PASS (28 checks; setup +35.2 ps at SS, hold +2.0,
  +11.9 and +21.1 ps at FF, TT and SS, IR drop 2.03% and 1.42% at 154.1 mW). The closing database in
  `build/lopburi_bank/closing/` is now the two-lane bank's signed-off one, with its views in
  `build/lopburi_bank/closing/views/`, and the late update's ECO starts from it. R10's closing ECO ran with the
  routing stage of commit 2ef10c6; `flow/eco_route.tcl` changed after it (efde06d, victims without guides).
  Run H1 (runs/h1_make_at_head.rst) ran `make signoff` at 5bc68df on the folder R10 and E2 left: it routed both
  ECOs again, since their routing hashes hold that script, got both routed databases byte for byte, and both
  sign-off runs passed with R10's and E2's figures.
- The two-lane bank after the late kit update, run E2 (runs/e2_late_update_fixed_rtl.rst): the ECO on R10's
  database needed a slew repair of its own (SLVT swaps and one driver one size up), and its routing stage a fix
  for victim nets without guides, which had left one net open. `signoff run signoff/lopburi_bank-eco.toml` on
  the ECO'd database ended in SIGNOFF PASS (29 checks; setup +16.6 ps at SS, hold +1.5, +12.1 and +21.4 ps at FF, TT
  and SS, IR drop 2.03% and 1.43% at 154.6 mW; structure 7 of 7 with the narrowed unread-input allowance). Its
  last routing, final stage, views and own checks were run by their recipes' commands, because `make eco` would
  first have routed the closing ECO again (its routing hash holds the changed script); run H1 then made them by
  `make`, with the same database.
- Four lanes, run C2: SIGNOFF PASS after a closing ECO of six hold buffers (section
  Four-lane bank).

Release 1.1's databases are built from the tag `v1.1`, and `make netlist-check` (release
1.1's two-lane netlist, byte for byte) holds for the RTL up to commit 31feebb.

## Targets and results of release 1.1

Slack and electrical figures are sign-off's. The ECO'd bank is timed with the late
update's extraction rules (M1 to M7 capacitance x1.1). Every figure is from run F3 (commit
db4357f, on F2's databases), whose frozen bank equals R7 and whose ECO'd bank equals E1. Run F4 (3842ded, from an empty build folder) gave the same sign-off figures for both banks.

| target | limit | frozen bank (F3, db4357f) | ECO'd bank (F3, db4357f) |
|---|---|---|---|
| core clock, setup at SS with OCV | 0.909 ns, slack >= 0 | +35.1 ps (PRE, `pre_q_n1_inverse[3]` of lane 0) | +17.3 ps (DEC, `dec_q_candidate[12]` of lane 0, from the erasure map's view register) |
| hold at FF, TT and SS | slack >= 0 | +1.9, +11.2, +18.0 ps | +2.6, +12.2, +19.0 ps |
| slew and load | kit limits | 0 pins over at every corner | 0 pins over at every corner |
| setup margin for the late update | 35 ps on every path (specification, section Threshold voltage and kit update) | 35.1 ps kept; the update took 17.8 ps of it | not applicable |
| banned cells after the update | none | 0 (none in the flow's cell set) | 0 of 227,655 instances, own check |
| APB clock, asynchronous | 5 ns, crossings bounded | crossings pass | crossings pass |
| scan shift | 10 ns | every chain shifts in simulation of the final netlist (27 of 27 checks, 24 chains); shift-mode timing passes | the same on the ECO'd netlist |
| port budgets | 410 ps in, 365 ps out, 2.5 ns APB | sign-off's sdc, constrained and exceptions checks pass | pass |
| SLVT share | at most 32% of cells | 0.20% (154 of 78,563 cells), own check | 0.20% |
| hit latency | at most 12 cycles | 12 cycles on every bench run | same RTL |
| read rate per lane | at least 17.6 GB/s | 17.6 (35.206 GB/s over 2 lanes) | same RTL |
| starting utilisation | 48% | 47.94% at floorplan (own check), 50.6% placed, 52.1% routed | 52.1% |
| static IR drop | 3% per rail | VDD 2.04% (14.3 mV, at the erasure map), VSS 1.46% (10.2 mV), at 154.2 mW | VDD 2.04% (14.3 mV), VSS 1.49% (10.4 mV), at 154.7 mW |
| routing, DRC, LVS | clean | pass | pass |
| size | about 50,000 cells, 22 macros | 67,783 standard cells synthesised, 69,252 placed, 78,563 after routing with the clock tree and 7,678 hold buffers, all without the 7,037 tap cells (sign-off's count; Yosys's statistics give 67,805 with the 22 macros), counted on run F2's databases, which F3 signed off | 78,563, none added |
| clock tree latency | about 400 ps at SS (plan) | 492 ps mean (456 to 511) at SS, regions' means within 18 ps, own script on F2's database (R6's tree, rebuilt from synthesis with the same figures) | same tree |
| coverage | 90% of lines and branches | pass | pass |
| mutants | 26 of 30 and 14 of 20 | both items pass | pass |
| equivalence, structure, gate-level bench | pass | pass on the final netlist | pass |

The late update's full cost is tabled in `doc/integration.rst`, section What the late kit
update costs. The ECO found nothing to change: R7 kept 35 ps of setup for the update,
which took 17.8 ps of it, and no banned cell was in use.

## Four-lane bank (signed off on the fixed RTL, run C2)

The four-lane bank `lopburi_bank_lanes4` is the same top with LANES = 4, chosen by the define `LOPBURI_LANES=4` in
`designs/lopburi_bank_lanes4.json`. It reads one sector a cycle (70.4 GB/s) and is built on the late kit update from
synthesis on, in `build/lopburi_bank_lanes4/` (`make lanes4-<target>`). The RTL changes for it up to commit
31feebb sit behind `LANES == 4` and left the two-lane netlist release 1.1's, byte for byte (run U1). At four lanes the erasure map's update buffer has eleven general entries and the accept stage reserves one
for every command in flight, so no count update or mark change is lost (`doc/spec.rst`, section Writes and drops).
The four-lane RTL was frozen at aedc04c with a die of 531.90 x 106.38 µm and a core of 529.74 x 104.22 µm
(`doc/spec.rst`, section Floorplan), and it keeps the two-lane bank's grid (runs L1 and L2). The fixes of 9eab5cd
keep that outline.

Run L3 (runs/l3_four_lane_first_pass.rst) built the frozen RTL to GDS and missed hold at FF at four scan inputs and
slew at SS at seven pins. Run C1 (runs/c1_four_lane_closure.rst) is the same RTL built again from synthesis with the
fixes found on L3's databases (`doc/spec.rst`, section Closing the four-lane bank): the port budgets' reference
register picked on estimated or extracted wires, SLVT drivers for slew after routing, and a closing ECO on the
routed database. The four-lane forms of the review and cover benches then found one RTL fault, a firmware clear
that never completes under READ hits at every edge (`map_contention_full`), fixed in 9eab5cd (section After
release 1.1). Run C2 (runs/c2_four_lane_fixed_rtl.rst) built the fixed RTL from synthesis with C1's flow and
the frozen outline, added six hold buffers in its closing ECO, and ended `make lanes4-signoff
SIGNOFF_FLAGS=--record` in SIGNOFF PASS (28 checks passed; its figures are rows of `runs/signoff.csv`). The ECO's
routing stage needed four changes on the way: a retry for a pin without access point, up to five passes, a failure
on any violation left, and a retry for a net with a violation left.

![The four-lane bank after its closing ECO, cells and macros coloured by unit (run C2)](runs/c2_final.png)

| item | limit | four-lane bank (C2, 9eab5cd RTL, f648ca9 flow) |
|---|---|---|
| read rate | 70.4 GB/s, 17.6 GB/s a lane | 70.407 GB/s on the workload run, four lanes |
| hit latency | at most 12 cycles | 12 at most, 11 with no wait, on every run |
| map updates lost | none (`CNT_DROPPED` 0) | 0 on every four-lane bench run; 60.2 GB/s with a failed macro at threshold 2, 36.2 GB/s at threshold 0 (run order in `doc/spec.rst`, section Writes and drops) |
| bench, coverage, mutants | pass | every run of the four benches passes; lines 99.3%, branches 99.1%, mutants 28 of 30 and 20 of 20 in control logic |
| setup at SS | slack >= 0 | +5.2 ps at global route, +35.2 ps by sign-off |
| hold at FF, TT, SS | slack >= 0 | +1.9, +8.6, +15.3 ps by sign-off, after six hold buffers of the closing ECO (-9.9 ps at FF before them) |
| slew | 0.32 ns | 0 pins over at every corner by sign-off; worst 0.2948 ns at SS, 0.3039 ns at FF |
| routing | clean | 0 violations after five router passes, and after the closing ECO's routing; sign-off's routing, DRC (119 of 594 windows) and LVS pass |
| static IR drop | 3% per rail | VDD 2.03% (14.2 mV), VSS 1.52% (10.7 mV) by sign-off at 164.2 mW |
| cells, SLVT | 150,000 at most; SLVT at most 32% | 75,212 synthesised, 85,684 after routing; SLVT 0.37%, own check |

Run C3 (runs/c3_four_lane_at_head.rst) built the four-lane bank again from an empty folder by `make` at commit
5bc68df, after the stage scripts' renames and moves, with C2's figures at every stage: the closing ECO's routing
took its three attempts by the retry rule alone, and the whole sign-off run ended in SIGNOFF PASS with C2's
figures (setup +35.2 ps, hold +1.9 ps at FF, IR drop 2.03% and 1.52% at 164.2 mW).

C1 (runs/c1_four_lane_closure.rst) built the RTL of aedc04c the same way and passed every check but coverage and
mutants, which were open on `map_contention_full`.

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, four-state simulation at both lane counts, the clock probe (`make clock-probe`), bench, coverage and mutants by sign-off for both banks, the four-lane flow through global placement with its floorplan and scan checks, and the four-lane early sign-off |
| `make gds` | synthesis to GDS, each stage with a checkpoint in `build/lopburi_bank/` |
| `make closing` | the closing ECO on the routed final database (hold buffers, SLVT drivers for slew), routed and extracted with the kit as installed, to `build/lopburi_bank/closing/`, the two-lane bank's signed-off database |
| `make closing-views` | the hand-off views below of the signed-off two-lane bank, in `build/lopburi_bank/closing/views/` (`closing-compare-model` compares its models) |
| `make views` | hand-off views of the flow's final database in `build/lopburi_bank/views/`: GDS, abstract LEF, a late and an early Liberty model for each of SS, TT and FF with supply pins, netlists, DEF, SPEF, the committed SDC of each mode and a plain hand-off SDC for each mode and corner, then `scripts/check_views.py` and `scripts/check_handoff_sdc.py` |
| `make compare-model` | the late and early Liberty models at SS and FF against flat timing of the netlist and SPEF, port group by port group and port, failing beyond 5 ps of optimism (`eco-compare-model` for the ECO'd bank) |
| `make kit-update` | the late kit update, written to `build/lopburi_bank/kit_update/` from the installed kit |
| `make eco` | the update's ECO on the signed-off database (`closing/`), to `build/lopburi_bank/eco/` |
| `make eco-views` | the same views of the ECO'd bank, in `build/lopburi_bank/eco/views/` |
| `make eco-signoff` | the ECO, its views, its own checks and the whole `signoff run` of `signoff/lopburi_bank-eco.toml` |
| `make signoff` | the flow to GDS, the closing ECO and its views, the project's own checks and the whole `signoff run`, then `make eco-signoff` and `make lanes4-signoff` |
| `make netlist-check` | synthesises the two-lane bank and fails unless the netlist's sha256 is release 1.1's (`flow/release_1_1_netlist.sha256`). It holds for the RTL up to commit 31feebb and is not run in CI, since the RTL fixes of 9eab5cd change the netlist |
| `make lanes4-<target>` | any target above for the four-lane bank (the same as `make BANK=lanes4 BUILD_DIR=build/lopburi_bank_lanes4 <target>`), for example `lanes4-kit-update`, `lanes4-place`, `lanes4-gds`, `lanes4-views` |
| `make lanes4-checks` | the four-lane bank's own checks: the updated kit against the installed one, no banned cell in the final database, start utilisation and SLVT share |
| `make lanes4-signoff` | the four-lane flow to GDS, the closing ECO on the routed database (`make lanes4-eco`), the supply entry points written from the run's grid against the committed file, then the ECO's views, the scan shift and the own checks beside the whole `signoff run` of `signoff/lopburi_bank_lanes4.toml` |
| `make scan-shift` | shifts a pattern through every scan chain of the final netlist |
| `make model` | the Murphi model checks (Debian package rumur; outside CI) |

The four-lane bank (LANES = 4, sign-off level `lopburi_bank_lanes4`) has the same top, ports, constraints and
stage scripts, and is built on the late kit update from synthesis on, in `build/lopburi_bank_lanes4/`.
`flow/lanes4_stage.tcl` runs each stage script and reads `flow/lanes4_settings.tcl` after every settings file it
reads. Those settings make the update's banned cells dont-use in synthesis and every repair, take the updated layer RC
(M1 to M7 capacitance x1.1) for placement, the tree and routing and the updated rules for extraction, and size the
decode block from the four lanes and the erasure map. The two-lane bank's stages, commands and hashes are unchanged.

A stage is rebuilt when the content of its inputs changes. `make ci` took 23 to 27
minutes while the flow and the bench checks ran one after the other. With the two side
by side, CI's last run passed in 1,029 s (17.2 minutes), and `.ci/run` in a fresh clone
of release 1.0 with an empty `HOME` passed in 1,056 s (17.6 minutes), inside the 20
minutes aimed at. `.ci/run` in a fresh clone of 9de3e3f with an empty `HOME` passed in
1,026 s. In a fresh clone of 79d8859 (release 1.1's sign-off inputs) with an empty
`HOME` it passed in 1,305 s (21.8 minutes), while run F2's synthesis and placement ran
beside it on the same 15 cores, and in a fresh clone of db4357f in 1,290 s (21.5
minutes), with the ECO'd bank's model comparison of run F3 running beside it for its
first nine minutes. Neither was timed alone. The CI run of the repository's host on
b1c9398 (release 1.1 with this README's earlier text) passed in 1,211 s (20.2 minutes).
Since the four-lane bank joined it, CI runs both banks' bench checks (`CI_JOBS`, 5 jobs
each by default) and the four-lane flow through global placement side by side (up to
commit 31feebb also the two-lane netlist check). `.ci/run` in a fresh clone of 9158560 with an empty `HOME` and
`CI_JOBS=3` passed in 1,134 s (18.9 minutes), with run L3's synthesis and placement (4
threads) beside it; it was not timed alone or with the default. The four-state
simulation at four lanes was added after that run (2 s). `.ci/run` in a fresh clone of b21ea64 (the
fixed RTL, the corner bench in both banks' bench checks) with an empty `HOME` passed in
804 s (13.4 minutes), with no other run on the machine.

Tools needed: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS
is signed off), Yosys with read_slang, OpenROAD, OpenROAD-flow-scripts' ASAP7 platform
in `$FLOW_HOME` (used in place, with its GDS merge and KLayout technology utilities),
Verilator 5, Icarus Verilog, Python 3, KLayout and rumur (for `make model`).

## Own checks

Sign-off does not judge these, so the project checks them itself. Each was seen to fail
on a bad input:

| check | bad input and what it printed |
|---|---|
| `flow/check_flow.tcl` (names, unconstrained endpoints, macros, supplies) | an SDC line naming `no_such_port`: `FAIL constraints: [WARNING STA-0366] port 'no_such_port' not found`, exit 1 |
| `make netlist-check` (the two-lane netlist is release 1.1's, by sha256) | a line appended to the netlist: `FAIL build/lopburi_bank/1_synth.v has sha256 f1bb5416..., release 1.1's two-lane netlist has 72fc8e44...`; a changed and an empty hash file: both FAIL, exit 1 |
| `scripts/check_floorplan.tcl` (frozen outline, utilisation, keep-outs, pin sides, orientation, chains, layers) | column 5 flipped to MX: `column 5 is in MX`; a die widened to 706 µm: `FAIL die 0.000 0.000 706.050 141.062 um is not the frozen 0 0 523.80 104.76`, exit 1; the four-lane check on run L1's database (an RTL before the freeze): `FAIL core 1.080 1.080 529.470 105.030 um is not the frozen 1.08 1.08 530.82 105.30` |
| `scripts/check_targets.tcl` (SLVT share at most 32%, start utilisation 48%) | the placed database given as the start: `FAIL start utilisation 50.33% is not 48.0% within 0.5`; two cells in five swapped to SLVT: `FAIL SLVT share 40.00% is over 32.0%`, exit 1 |
| `scripts/scan_shift_sim` (every chain shifts at its length and parity, scan enable reaches every scan flop and gate, macros idle) | one chain link cut: `trace reaches an unconnected pin after 416 flops`; two flops swapped: `order departs from the report at flop 100`; an `SE` pin tied low and a macro enable on `scan_en`: three failures, exit 1 |
| `flow/route_repair.tcl` (the repair on the routed database changes only flavour twins, and no clock tree cell) | a resizing repair in place of the swaps: `repair changed ... from INVx1_ASAP7_75t_SL to INVx2_ASAP7_75t_L, which is not its flavour twin`; a clock sub-tap swapped to RVT: `[ERROR FLW-0049] repair changed clock_subtap_124, a clock tree cell, from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R`, stage stopped |
| `scripts/check_views.py` (hand-off views: ports and directions in netlist, DEF, LEF and Liberty, supply pins of the models, pin geometry, corners ordered FF < TT < SS) | the FF model replaced by the SS one: `FAIL lopburi_bank_FF.lib holds library lopburi_bank_SS` and 13 more lines; a LEF pin removed: `FAIL port rsp_data[3] of the netlist is not in the LEF`; `VDD` back as an input pin of the SS model: `FAIL SS: VDD is a plain input pin, not a pg_pin`; an FF early model with one `cmd_ready` value 400 ps later: `FAIL FF: early cell_rise of cmd_ready from clk is 377.247 ps later than the late model's`; the TT early model removed: `FAIL cannot check: missing file`, exit 1 |
| `scripts/check_handoff_sdc.py` (a hand-off SDC reads in plain OpenSTA with no warning and gives the committed SDC's worst slacks, overall, from the inputs, to the outputs and through every signal port) | `scan_in[1]` to `scan_in[23]` given 10 ps more input budget: `FAIL input_setup: committed 84.2997 ... hand-off 74.2992`; `scan_in[12]` alone given 10 ps more, which sets no worst figure: `FAIL port scan_in[12] setup: committed 206.0855, hand-off 196.0851`; a port name that matches nothing: the warning fails it, exit 1 |
| `scripts/early_model.py` (the early model from the late one and the arrivals timed in the view session) | arrivals without `cmd_ready`'s earliest fall: `early_model: FAIL line 324: no earliest arrival for cmd_ready fall from clk` |
| `scripts/compare_model.py` (models within 5 ps of flat timing, no group or port more optimistic) | the late models read for minimum delays too: the bound failed at 1,163 groups and ports, largest +35.2 ps at `cmd_ready` (SS) |
| `flow/handoff_sdc.tcl` (stops on a command it can't translate) | an `unset_case_analysis` and a `-clock_fall` on a referenced delay in a changed copy of the constraints: FLW-0132 and FLW-0138 |
| `scripts/layout_picture.tcl` (every macro and port belongs to a known unit or group) | a broken pattern for the map macro: FLW-0120; an unplaced cell (the floorplan database): FLW-0122 |
| `scripts/kit_update.py --check-only` (updated rules and layer RC are the kit's with M1 to M7 capacitance x1.1) | M4 left unscaled in the rules, M5 left unscaled in the layer RC: both fail |
| `scripts/check_banned_cells.tcl` (no instance of a banned cell) | `BUFx2_ASAP7_75t_R` added to the list: `FAIL build/lopburi_bank/eco/6_final.odb holds 3 instances of banned cells`, exit 1 |
| `scripts/check_eco_frozen.tcl` (outline, pins, macros, fixed cells and supply wiring as frozen) | the erasure map moved 1 µm: `changed: fixed cell u_erasure_map.u_sram.u_macro is fakeram7_256x32 {87880 31392} R0 FIRM, frozen ... {86880 31392}`, exit 1 |
| `scripts/four_state_sim.sh` (also `LANES=4`) | `--broken-model tag` or `map` (read data unknown): `four_state_sim: FAIL`, at both lane counts |
| `model/run_tests.py` | 45 deliberately broken copies of the model, each failing at least one test |
| `model/buffer_bound.py` (the update buffer holds at most two entries at LANES = 2; at LANES = 4 nothing is dropped, the free entries never fall below the commands in flight and one changing row is never throttled) | DRD allowed in both parities: `FAILED, 6 entries reached`; `--lanes 4 --general 10`: the changing row throttled at 19 of 200 edges; `--no-reservation`: `update dropped ... after 21 edges`; `--rewrite-entry general`: free entries below the commands in flight after 12 edges |
| `scripts/clock_probe.sh` (`make clock-probe`: a run at each of the two clock bounds of `doc/integration.rst`, section Clocks, and the zero-delay limits behind them and each clock-stop rule just inside and just outside, at both lane counts) | one probe expected to fail (`CLOCK_PROBE_EXPECT=clk_l2_inside=fail:replay`): `CLOCK PROBE FAIL: 22 of 23 runs as expected at LANES = 2`, exit 1; the bench's time limit cut to 20 µs: 9 runs broken, exit 1 |
| `scripts/locked_benches.sh` (`make lanes4-locked-benches`: the two-lane bank's review and cover benches at LANES = 4) | fails today on both benches, which `tb/pending` lists |
| `scripts/workload_power.tcl` (instance powers from a workload dump, every cell pin annotated) | a dump with the decode block's scopes renamed: FLW-0157, 73.35% annotated, no table written |
| `scripts/clock_report.tcl` (latency by corner and region, port registers, clock cells) | a placed database without a tree: `FAIL no clock buffer found below the clk port`, exit 1 |
| `scripts/decode_spread.tcl` (decode placement, wire and loop slack) | a database without routes: `FAIL the database holds neither detailed nor global routes`, exit 1 |
| `scripts/rc_correlation.tcl` (estimate against extraction) | an empty build folder: `[ERROR FLW-0092] estimate current failed` |
| `scripts/power_groups.py` (power by group from a power report) | a power figure `abc`: `unreadable line`, exit 1 |
| `scripts/slack_correlation.tcl` (the flow's slack of sign-off's 20 worst setup and hold endpoints beside sign-off's) | an empty sign-off timing folder: `no sign-off timing facts at .../SS/sta.tsv`, exit 1 |
| `flow/eco_route.tcl` (no routing violation left after the ECO's routing, FLW-0093) | C2's fourth start, with three spacings between VDD and `clknet_0_pclk` left: `[ERROR FLW-0093] 3 routing violations left after the ECO's routing`, stage stopped |
| `flow/eco_route.tcl` (no net with two or more pins left without wires, FLW-0098) | the same loop on E2's first ECO'd database, whose routing had left a victim net unrouted: `[ERROR FLW-0098] 1 nets left without wires: u_apb.irq_mask\[1\]_reg_QN` |
| `make power-sources-check` (the supply entry points written from the run's grid equal the committed file) | one committed entry point moved by 0.4 µm: `FAIL the supply entry points of this run's grid differ from the committed signoff/lopburi_bank_lanes4.power.toml: copy build/lopburi_bank_lanes4/power.toml to signoff/lopburi_bank_lanes4.power.toml, commit it and run again`, exit 1 |

## Contents

| path | contents |
|---|---|
| `doc/spec.rst` | specification: code, pipeline, map policy, resets, floorplan, clocks, scan, power, RTL freeze |
| `doc/interface.rst` | ports, formats, registers, timing and every collision outcome |
| `doc/integration.rst` | integration notes: views, pins, clocks, resets, scan, supply entry points, the update's cost |
| `doc/design_review.rst` | the review findings, their fixes and what covers each |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking bench, a review-case bench and a coverage bench, the reference, error-injection package and macro models |
| `model/` | Python reference model with tests, Murphi models |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | own checks, supply entry points for the IR run, layout pictures |
| `signoff/` | sign-off configuration, locked limits, supply entry points, open items |
| `runs/` | table of runs and their records |

## Open items

The open items are listed in `tb/pending`, the one list the locked testbench allows. Nothing in it concerns the
two-lane bank. For the four-lane bank it holds the two-lane review and cover benches, which fail at LANES = 4
(`make lanes4-locked-benches`) because they state the two-lane buffer and accept timing. These are open or are
weaknesses that the sign-off runs do not show:

- The two-lane bank on the fixed RTL keeps 2.0 ps of hold at FF, the closing ECO's margin and no more (R10), and
  1.5 ps after the late update (E2).
- Run H1 made R10's and E2's results again by `make` from the folder they left, not from an empty one, so both
  ECOs' placement stages were not run again and each routing stage started with its earlier victim list. A
  rebuild of the two-lane bank from an empty folder at the current commit was not run.
- The two clock-stop exceptions of `doc/integration.rst` (section Clocks) are behaviours of the RTL that the chip
  must respect: a core-bound write can take effect although it ends with `apb_pslverr` when `pclk` restarts after a
  core reset, and a `clk` restarted within a window after an APB reset can replay the last core-bound write. Their
  windows come from the RTL and from zero-delay Verilator probes at both lane counts (`make clock-probe`).
  Metastability, the crossing delay and gate-level timing were not modelled, so the real windows may be a
  synchroniser cycle wider. Only CTRL writes were probed for the replay, and the command port was idle in those
  probes.
- Two claims of the interface were checked by reading the RTL but not simulated: a queued bubble that meets a slot
  blocked by a tag write (whether the room check can then hold `cmd_ready` low when the issue rule allows it), and
  the core-down delay on the `pclk` side with metastability.
- The clock tree's latency is 492 ps at SS against the plan's aim of about 400 ps, and
  registers within a region spread over 25 to 49 ps (R6's tree, unchanged in R7 and E1).
- In release 1.1, hold at FF keeps only +1.9 ps at one scan input (`dq_symbol[23]` to `dq_symbol[31]` of
  column 15), fed straight by the previous flop of its chain. Flat timing at the chip
  level can read hold inside a block a few picoseconds worse than the block alone, and
  this margin does not cover that.
- The ECO's replacement of banned cells and its sizing and buffering branch have not run on a database that
  signs off: neither E1 nor E2 had a banned cell in use, and E2's slew misses were mended by a swap and one new
  drive strength. Its flavour swaps ran on R6's database (runs/e1_late_update_eco.rst). A probe with two more
  cells banned on a copy of F3's database was stopped before its ECO stage ended
  (runs/f4_release_1_1_empty_folder.rst).
- Review finding 8 is closed as placed, not by moving the lanes: they spread west of the
  decode block, and the routed mark loop keeps +45.3 ps at SS (R7) and +29.3 ps after the
  update (E1, flow's extraction). No routed run with the lanes held in the block was
  made, so the wire and power that the spread costs are not known.
- At LANES = 2 the update buffer never holds more than two entries (a
  search in `model/buffer_bound.py` and a watch in the review bench); no formal proof of
  that bound converged.
- The two-lane ECO's sizing and buffering branch fails on a routed database: tried on L3's final database it stopped
  in `repair_design` with EST-0104 (inconsistent parasitics state), and without the placement estimate with RSZ-0074.
  The released ECO never took that branch (E1 and F4 needed only flavour swaps). The closing ECO
  (`flow/closing.tcl`) inserts its hold buffers with `insert_buffer` instead.
- Release 1.1's flow picked the port budgets' reference register before any parasitics, which its +1.9 ps of hold
  at one scan input reflects. Both banks now pick it as sign-off does (`flow/late_settings.tcl`).
- The ECO's routing stage (`flow/eco_route.tcl`) walks the whole die in every attempt (about 21 minutes at two
  lanes, 35 GB), so it cannot run beside a detailed route or a whole sign-off run. Every routed ECO so far (C1, C2,
  R10, E2, C3) left a spacing between `clknet_0_pclk` and VDD near the APB block in its first attempt, far from any
  changed cell, so the retry rule's second attempt costs another 21 minutes or more each time. The likely cause,
  read from C3's report and the flow's DEF (runs/c3_four_lane_at_head.rst): the net carries the clock tree's
  non-default rule (36 nm spacing on M1 to M3), its pin connections were drawn tapered to the default rule (18 nm),
  and the ECO's router measures the held, tapered shapes against the net's rule. It was not tested, and the stage
  was not changed.
- The four-lane repair after routing leaves slew within 10% of the limit where the driver is already SLVT; a larger
  driver would need new wires.
- The two-lane bank's review and cover benches fail at LANES = 4 and are not run in the four-lane sign-off
  (`tb/pending`). They state the two-lane buffer and accept timing, and the locked bench may not change.
- The main bench's reference (locked) rewrites an uncorrectable map entry clear at a `MAP_CMD` read or clear,
  which is the two-lane rule, so at LANES = 4 that bench cannot show that the entry stays until the next checked
  read. The four-lane bench's `map_error_rewrite` run shows it, with the bad word put back in its reference after
  each such command, on three rows of an idle bank for one seed. No run checks the rule under traffic.
- The four-lane benches reach general entries 0 to 6, each in at least two allocation orders (`buffer_entries`), and
  no run holds more than seven at once. The specification does not say which free entry a new row takes; the benches
  see the lowest first, and with that rule and the buffer search's bound of eight held, entries 8 to 10 cannot be
  reached and entry 7 needs eight held, which the search finds only with two firmware commands about ten edges
  apart. A fault in the logic of entries 7 to 10 is therefore not seen by any bench run.
- The four-lane decode block is sized from the four lanes and the whole erasure map unit, because the update buffer
  has no module of its own in the synthesis report. The placer puts the map control beside the map macro at the west
  end, and the lanes spread west of the block into the south band (runs/l3_place.png). The paths from DEC's
  decision registers into the map control missed by 18.2 ps at placement and were repaired by the tree stage.
- The four-lane grid was checked before routing with a power of our own measurement (`scripts/workload_power.tcl`,
  zero-delay activity of one 3,000-cycle window, typical corner), not sign-off's.
- The supply entry points are an assumed bump plan (doc/integration.rst, section Supply).
- The Liberty models' clock-to-output delays are 0.4 to 4.6 ps earlier than flat timing
  (optimistic for chip setup by at most 4.4 ps, at `rsp_data[511]` at FF), because the
  wire from each port buffer to its pin is given as the pin's own capacitance, outside
  the table's load. Only one input transition (20 ps) and one load (10 fF) were compared,
  and TT, the scan ports, the resets and the shift mode were not (`doc/integration.rst`,
  section Liberty models against flat timing).
- In the shift mode, OpenSTA passes no clock edge through a clock gate whose test enable
  is held at 1, so in a plain OpenSTA session, as in the flow's own, the scan paths of
  chains 1 to 23 behind the gates are untimed. Sign-off times them and passes; a chip
  timing run in OpenSTA with the hand-off SDC would not (`doc/integration.rst`, section
  Views).
- The plain OpenSTA session of the hand-off SDC check declares the tap, fill and decap
  cells, which have no Liberty, as empty modules.
- The layer RC that makes global route's estimate match extraction was found on R5
  (`scripts/rc_correlation.tcl`) but is not in the flow; R6's gap was small enough for the
  10 ps hold margin at all but one endpoint, which the RVT swaps then mended.
