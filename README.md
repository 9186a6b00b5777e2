# lopburi_bank

lopburi_bank is one 32 KB data bank of a server processor's shared cache, built in ASAP7
for a 1.1 GHz core clock. Each 64-byte sector is stored as four Reed-Solomon RS(20,16)
codewords spread over 20 data SRAM macros, one symbol of every codeword per macro, so a
failed macro costs one symbol of each codeword. Every read goes through the same
correction path at a fixed latency. An erasure map remembers a failed macro per row, so
the bank then corrects that erasure plus one more bad symbol. Tags are SEC-DED protected,
and APB4 registers on their own clock hold the error counters, logs and firmware marks.
The design is built with two decode lanes (LANES = 2).

![Routed layout, M3 to M7 (run R5)](runs/r5_routed.png)

Run R5 after detailed routing (RTL 1ee0bed, flow 2d2be6e): signal wires on M3 (green), M4
(orange), M5 (red), M6 (purple) and M7 (teal), macro outlines in black. The power straps on
M8 and M9 are not drawn; the dotted columns are the via stacks from the rails up to each M9
strap.

**The bank is not signed off.** The latest whole sign-off run, on run R5, ended in
SIGNOFF FAIL (runs/r5_plan_grid_routed.rst; every failing item stands in
`signoff/pending`). R5 is the first GDS on the plan's power grid. Its routing was stopped
after two passes with 6,095 router violations, hold misses by 22 ps at FF after routing,
slew by up to 50 ps at 58 pins, and static IR drop is 9.3% against 3%. The late-update
ECO has not been started.

The RTL is frozen at commit 1ee0bed. The outline fixed with it is a die of 523.80 x
104.76 µm and a core of 521.64 x 102.60 µm (derivation in `doc/spec.rst`, section
Floorplan). After the freeze an RTL change needs a reason from a report, a review or a
failing test, cited in its commit message.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| core clock, setup at SS with OCV | 0.909 ns, slack >= 0 | +6.1 ps by sign-off after routing, after 75 LVT to SLVT swaps on the routed database | R5 |
| hold at FF, TT and SS | slack >= 0 | -22.3 ps at FF (753 endpoints), -17.5 ps at TT, -14.0 ps at SS by sign-off after routing | R5 |
| APB clock, asynchronous | 5 ns, crossings bounded | crossings pass (sign-off) | R5 |
| scan shift | 10 ns | every chain shifts in simulation of the final netlist (27 of 27); hold in shift mode as in func | R5 |
| port budgets | 410 ps in, 365 ps out, 2.5 ns APB | sign-off's sdc, constrained and exceptions checks pass; the ports' slack is in the slack figures above | R5 |
| SLVT share | at most 32% of cells | 0.23% (190 of 84,156 cells), own check | R5 |
| hit latency | at most 12 cycles | 12 cycles on every bench run | bench, 1ee0bed |
| read rate per lane | at least 17.6 GB/s | 17.6 (35.206 GB/s over 2 lanes) | bench, 1ee0bed |
| starting utilisation | 48% | 47.94% at floorplan (own check), 50.6% placed, 53.0% routed | R5 |
| static IR drop | 3% per rail | VDD 9.35%, VSS 9.19% on the plan's grid, worst at macros; the logic up to 55 mV (7.9%) | R5 |
| routing, DRC, LVS | clean | 6,095 router violations after two passes; sign-off: 4,900 routing violations and 203 shorts (2,814 of them M6 spacing at the rail stacks), 108 LVS shorts, 564 deck shapes | R5 |
| size | about 50,000 cells, 22 macros | 68,006 synthesised (sign-off's size check passes), 69,252 placed, 84,156 after routing with the clock tree and about 10,400 hold buffers | R5 |
| scan chains | about 600 flops each | 591 or 592 on each of 23 clk chains, 85 on the pclk chain | R5 |
| coverage | 90% of lines and branches | pass (main bench alone 99.6% and 99.4%) | R5 sign-off run |
| mutants | 26 of 30 and 14 of 20 | both items pass | R5 sign-off run |
| equivalence, structure, gate-level bench | pass | pass on the final netlist | R5 |

The second whole sign-off run on R5 ended in SIGNOFF FAIL: 21 checks passed, routing,
ir, drc, lvs, slack (hold) and electrical (slew) are open on the pending list, and
parasitics failed only on a pending row with nothing left under it, which was then
removed. R4's run, on a trial grid, is in runs/r4_routed_and_signed.rst.

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, four-state simulation, bench, coverage and mutants by sign-off, the flow through global placement with its floorplan and scan checks, and the early sign-off |
| `make gds` | synthesis to GDS, each stage with a checkpoint in `build/lopburi_bank/` |
| `make views` | hand-off views: abstract LEF and a Liberty model for SS, TT and FF (netlist, DEF and SPEF come with the final stage) |
| `make signoff` | the flow to GDS and the views, then the project's own checks and the whole `signoff run` |
| `make scan-shift` | shifts a pattern through every scan chain of the final netlist |
| `make model` | the Murphi model checks (Debian package rumur; outside CI) |

A stage is rebuilt when the content of its inputs changes. `make ci` took 27 minutes
from a clean clone with `SIGNOFF_JOBS=5`, over the 20 minutes aimed at, mostly in the
mutants check and global placement.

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
| `scripts/check_floorplan.tcl` (frozen outline, utilisation, keep-outs, pin sides, orientation, chains, layers) | column 5 flipped to MX: `column 5 is in MX`; a die widened to 706 µm: `FAIL die 0.000 0.000 706.050 141.062 um is not the frozen 0 0 523.80 104.76`, exit 1 |
| `scripts/check_targets.tcl` (SLVT share at most 32%, start utilisation 48%) | the placed database given as the start: `FAIL start utilisation 50.33% is not 48.0% within 0.5`; two cells in five swapped to SLVT: `FAIL SLVT share 40.00% is over 32.0%`, exit 1 |
| `scripts/scan_shift_sim` (every chain shifts at its length and parity, scan enable reaches every scan flop and gate, macros idle) | one chain link cut: `trace reaches an unconnected pin after 416 flops`; two flops swapped: `order departs from the report at flop 100`; an `SE` pin tied low and a macro enable on `scan_en`: three failures, exit 1 |
| `flow/route_repair.tcl` (the repair on the routed database changes only flavour twins) | a resizing repair in place of the swaps: `repair changed ... from INVx1_ASAP7_75t_SL to INVx2_ASAP7_75t_L, which is not its flavour twin`, stage stopped |
| `scripts/four_state_sim.sh` | `--broken-model tag` or `map` (read data unknown): `four_state_sim: FAIL` |
| `model/run_tests.py` | 45 deliberately broken copies of the model, each failing at least one test |

## Contents

| path | contents |
|---|---|
| `doc/spec.rst` | specification: code, pipeline, map policy, resets, floorplan, clocks, scan, power, RTL freeze |
| `doc/interface.rst` | ports, formats, registers, timing and every collision outcome |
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

These stand in `signoff/pending` with their figures, or are not done yet:

- Run R5's second whole sign-off run left routing, drc, lvs, ir, hold and electrical slew
  open; each item stands in `signoff/pending` with its figure.
- Routing stops after two passes (about two hours on 12 threads). The single-cut rail
  stacks cut M3 shorts from 4,663 to 346 in the first pass, but their square M6 pads are
  wide metal under the kit's table and left 2,814 M6 spacing violations, and pdngen
  refused the kit's VIA56 and VIA67 in their place. Routing to convergence is not done.
- Any repair that adds a cell after routing sends the router back to a full pass, so hold
  (-22 ps at FF on extracted wires) and slew must be repaired before routing with margin.
  The repair stage on the routed database only swaps flavours.
- The plan's grid drops 9.3% against 3% at the 158 mW that sign-off measures. M8 straps
  over the logic and wider M9 straps are the planned change; the bump plan is an
  assumption.
- `make model` passes. At LANES = 4 a count that a mark change pushes out of the update
  buffer can still be kept by a read already in PRE, so CNT_DROPPED can over-report and a
  row's count is advisory (specification, section Writes and drops). At LANES = 2 the
  buffer never holds more than two entries and nothing is dropped (a search in
  `model/buffer_bound.py` and a watch in the review bench). No formal proof of that bound
  converged.
- Half the decode unit is placed west of its central block (review finding 8).
- Hold takes about 10,800 delay buffers, an eighth of the cells, because 5% OCV acts on a
  clock tree of about 730 ps whose gated and ungated branches split at the root.
- The late kit update and its ECO have not been started.
- LANES = 4 is not run by sign-off, and its update buffer can drop a mark (specification,
  section Writes and drops).
