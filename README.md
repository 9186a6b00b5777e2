# lopburi_bank

lopburi_bank is one 32 KB data bank of a server processor's shared cache, built in ASAP7
for a 1.1 GHz core clock. Each 64-byte sector is stored as four Reed-Solomon RS(20,16)
codewords spread over 20 data SRAM macros, one symbol of every codeword per macro, so a
failed macro costs one symbol of each codeword. Every read goes through the same
correction path at a fixed latency. An erasure map remembers a failed macro per row, so
the bank then corrects that erasure plus one more bad symbol. Tags are SEC-DED protected,
and APB4 registers on their own clock hold the error counters, logs and firmware marks.
The design is built with two decode lanes (LANES = 2).

![Routed layout, M3 to M7 (run R6)](runs/r6_routed.png)

Run R6 after detailed routing (RTL 1ee0bed, flow 686135e): signal wires on M3 (green), M4
(orange), M5 (red), M6 (purple) and M7 (teal), macro outlines in black. The evenly spaced
red columns are the M5 supply straps, which take the rails up to the M8 and M9 mesh (not
drawn).

**The bank is not signed off.** The latest whole sign-off run, on run R6 with
`--record`, ended in SIGNOFF OPEN with 27 checks passed (runs/r6_mesh_and_tree.rst). One
hold endpoint stays open: a scan input misses hold at FF by 0.66 ps (`signoff/pending`).
Routing, DRC, LVS, static drop, slew and setup now pass. The late-update ECO is written but has
not been run to sign-off.

The RTL is frozen at commit 1ee0bed. The outline fixed with it is a die of 523.80 x
104.76 µm and a core of 521.64 x 102.60 µm (derivation in `doc/spec.rst`, section
Floorplan). After the freeze an RTL change needs a reason from a report, a review or a
failing test, cited in its commit message.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| core clock, setup at SS with OCV | 0.909 ns, slack >= 0 | +5.9 ps by sign-off after routing, after 2 LVT to SLVT swaps on the routed database | R6 |
| hold at FF, TT and SS | slack >= 0 | FF -0.66 ps at one endpoint (`scan_in[5]` to a scan input of column 4), TT +6.2 ps, SS +18.0 ps, by sign-off | R6 |
| APB clock, asynchronous | 5 ns, crossings bounded | crossings pass (sign-off) | R6 |
| scan shift | 10 ns | every chain shifts in simulation of the final netlist (27 of 27 checks, 24 chains); shift-mode timing passes | R6 |
| port budgets | 410 ps in, 365 ps out, 2.5 ns APB | sign-off's sdc, constrained and exceptions checks pass; the ports' slack is in the slack figures above | R6 |
| SLVT share | at most 32% of cells | 0.10% (81 of 78,563 cells), own check | R6 |
| hit latency | at most 12 cycles | 12 cycles on every bench run | bench, 1ee0bed |
| read rate per lane | at least 17.6 GB/s | 17.6 (35.206 GB/s over 2 lanes) | bench, 1ee0bed |
| starting utilisation | 48% | 47.94% at floorplan (own check), 50.6% placed, 52.1% routed | R6 |
| static IR drop | 3% per rail | VDD 2.04% (14.3 mV, at the erasure map), VSS 1.46% (10.2 mV), at 154.2 mW on the workload | R6 |
| routing, DRC, LVS | clean | router converged to 0 violations in five passes; sign-off's routing, drc and lvs pass | R6 |
| size | about 50,000 cells, 22 macros | 67,783 synthesised (sign-off's size check passes), 69,252 placed, 78,563 after routing with the clock tree and 7,678 hold buffers | R6 |
| clock tree latency | about 400 ps at SS (plan) | 492 ps mean (456 to 511) at SS, regions' means within 18 ps, own script | R6 |
| scan chains | about 600 flops each | 591 or 592 on each of 23 clk chains, 85 on the pclk chain | R6 |
| coverage | 90% of lines and branches | pass (main bench alone 99.6% and 99.4%) | R6 sign-off run |
| mutants | 26 of 30 and 14 of 20 | both items pass | R6 sign-off run |
| equivalence, structure, gate-level bench | pass | pass on the final netlist | R6 |

R6's whole sign-off run passed lock, design, bench, size, structure, placement,
crossings, grid, coverage, equiv, parasitics, electrical, corners, lvs, power, macros,
ir, gatesim, routing, rtl, exceptions, clocks, constrained, sdc, mutants, drc and goals.
R5's run, on the plan's first grid, is in runs/r5_plan_grid_routed.rst.

## Using it

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, four-state simulation, bench, coverage and mutants by sign-off, the flow through global placement with its floorplan and scan checks, and the early sign-off |
| `make gds` | synthesis to GDS, each stage with a checkpoint in `build/lopburi_bank/` |
| `make views` | hand-off views: abstract LEF and a Liberty model for SS, TT and FF (netlist, DEF and SPEF come with the final stage) |
| `make signoff` | the flow to GDS and the views, then the project's own checks and the whole `signoff run` |
| `make scan-shift` | shifts a pattern through every scan chain of the final netlist |
| `make model` | the Murphi model checks (Debian package rumur; outside CI) |

A stage is rebuilt when the content of its inputs changes. `make ci` took 23 to 27
minutes from a clean clone while the flow and the bench checks ran one after the other,
over the 20 minutes aimed at. They now run side by side; the new time is not measured yet.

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
| `model/buffer_bound.py` (the update buffer holds at most two entries at LANES = 2) | DRD allowed in both parities: `FAILED, 6 entries reached` |
| `scripts/clock_report.tcl` (latency by corner and region, port registers, clock cells) | a placed database without a tree: `FAIL no clock buffer found below the clk port`, exit 1 |
| `scripts/decode_spread.tcl` (decode placement, wire and loop slack) | a database without routes: `FAIL the database holds neither detailed nor global routes`, exit 1 |
| `scripts/rc_correlation.tcl` (estimate against extraction) | an empty build folder: `[ERROR FLW-0092] estimate current failed` |
| `scripts/power_groups.py` (power by group from a power report) | a power figure `abc`: `unreadable line`, exit 1 |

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

These stand in `signoff/pending` with their figures, or are not done yet:

- One hold endpoint misses at FF by 0.66 ps on R6 (`scan_in[5]` into a scan input of
  column 4, whose fill gate's branch comes 55 ps after the tree's mean, against which the
  port is timed). Any cell added after routing costs the router a full pass, so the
  remedy is a larger hold margin at that kind of pin before routing.
- The late kit update and its ECO (`make kit-update`, `make eco`, `make eco-signoff`) are
  written. The update's files are built and checked, and R6's frozen database holds no
  banned cell. The ECO's repair step ran on R5's database, but its route of the touched
  nets was stopped for memory, so no ECO'd database exists yet and
  `signoff/lopburi_bank-eco.toml` has only been validated.
- First closure keeps none of the setup margin that the specification asks for the late
  update: R6's routed database, extracted with the update's rules, misses setup at SS by
  14.4 ps (TNS -79.5 ps) on the lanes' DEC registers and the tag compare, before any ECO.
- The clock tree's latency is 492 ps at SS against the plan's aim of about 400 ps, and
  registers within a region spread over 25 to 49 ps.
- Review finding 8 stays open: the decode lanes spread west of the decode block. A fenced
  trial made the mark loop about 20 ps worse, so the placement is kept.
- LANES = 4 is not run by sign-off, and its update buffer can drop a mark (specification,
  section Writes and drops). At LANES = 2 the buffer never holds more than two entries (a
  search in `model/buffer_bound.py` and a watch in the review bench); no formal proof of
  that bound converged.
- The supply entry points are an assumed bump plan (doc/integration.rst, section Supply).
- The layer RC that makes global route's estimate match extraction was found on R5
  (`scripts/rc_correlation.tcl`) but is not in the flow; R6's gap was small enough for the
  10 ps hold margin at all but one endpoint.
