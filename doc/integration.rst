========================
lopburi_bank integration
========================

lopburi_bank is one data bank of the shared cache, and the chip holds 384 identical
copies of it. Each copy is a hard block of 523.80 × 104.76 µm with 22 SRAM macros and
78,563 standard cells. The ports are specified in *lopburi_bank interface* and the
floorplan, clocks and power grid in *lopburi_bank specification*. Two banks are handed
over: the frozen bank of run R7, signed off on the installed kit, and the ECO'd bank of
run E1, signed off on the late kit update. Both passed a whole sign-off run. The chip
integrates the ECO'd bank if it is built with the updated kit.

Views
=====

The views are built from the signed-off database and are never committed.
``make closing-views`` builds them for the frozen bank, after its closing ECO, in
``build/lopburi_bank/closing/views/``, and
``make eco-views`` builds the same set for the bank after the late kit update's ECO in
``build/lopburi_bank/eco/views/``. Each corner's Liberty models are written in an
OpenROAD session of their own, because with several corners loaded the fast model would
get the slow corner's clock-to-output delays.

=====================  ========================================  ====================================
view                   file in ``views/``                        use
=====================  ========================================  ====================================
layout                 ``lopburi_bank.gds``                      chip assembly
abstract               ``lopburi_bank.lef``                      placement and routing
timing model, late     ``lopburi_bank_SS.lib``, ``_TT.lib`` and  chip timing in the functional mode,
                       ``_FF.lib``                               clocks propagated through the bank:
                                                                 maximum delays (``read_liberty -max``)
timing model, early    ``lopburi_bank_SS_early.lib``, and the    the same corner's minimum delays
                       same for TT and FF                        (``read_liberty -min``)
gate netlist           ``lopburi_bank.v``, and                   chip LVS, gate-level simulation,
                       ``lopburi_bank_pg.v`` with the supplies   scan
parasitics             ``lopburi_bank.spef``                     timing of the bank's own paths
placement and routing  ``lopburi_bank.def``                      tools that read DEF
constraints            ``lopburi_bank.func.SS.sdc`` and the      the bank's own timing and its
                       same for TT, FF and ``shift``             budgets, by mode and corner, in
                                                                 plain SDC
sign-off constraints   ``lopburi_bank.func.sdc`` and             the committed constraints, which
                       ``lopburi_bank.shift.sdc``                need the sign-off tool's helpers
=====================  ========================================  ====================================

The GDS, netlists, DEF and SPEF in ``views/`` are links to the final stage's files, and
the SDC files are copies of the committed ones. The kit's extraction rules hold one
process corner (the ECO's updated rules as well), so a single SPEF serves SS, TT and FF.
The Liberty models carry the clocks and the functional mode only, without the SDC's
driving cell and port budgets, so shift timing at the chip level needs the netlist, the
SPEF and the shift SDC. The abstract obstructs M1 to M9 over the whole bank, so no chip
signal crosses it.

The committed SDC files call ``at_mean_arrival`` from the sign-off tool's SDC helpers,
which the chip's tools lack. ``flow/handoff_sdc.tcl`` therefore writes a hand-off SDC for
each mode and corner from the final database. It keeps the committed file's commands and
comments in order and replaces each port budget's reference register by that register's
clock arrival at the corner, early for ``-min`` and late for ``-max``. An input budget
grows by the arrival and an output budget shrinks by it. The file sets propagated
clocks, since the numbers hold only with the bank's built tree. OpenSTA applies no
reconvergence credit to a reference pin, so the numbers give the same slack as the
reference. These are the reference registers and arrivals in ps (run F1):

======  ======  ====================================  =============  ==============
bank    corner  ``clk`` reference register            ``clk`` early  ``pclk`` early
                                                      / late         / late
======  ======  ====================================  =============  ==============
frozen  SS      ``u_regs.counter_value[42]_reg``      433.9 / 503.2  79.6 / 92.0
frozen  TT      ``g_column[15]`` response symbol      339.8 / 395.1  56.8 / 65.5
frozen  FF      ``g_column[10].u_column.fill_a[15]``  286.3 / 333.0  44.1 / 50.6
ECO'd   SS      ``u_regs.counter_value[165]_reg``     445.3 / 515.3  80.2 / 92.6
ECO'd   TT      ``g_column[17]`` response symbol      348.9 / 405.0  57.2 / 65.9
ECO'd   FF      ``u_decode`` lane 0 ``val_onehot_a``  294.3 / 341.3  44.3 / 50.9
======  ======  ====================================  =============  ==============

``scripts/check_handoff_sdc.py`` runs after each file is written. It times the final
database as the final stage does, with the committed SDC in OpenROAD, and again in a
plain OpenSTA session with the kit's Liberty, the view netlist, the SPEF and the hand-off
SDC, which must read with no warning. The worst setup and hold slack, overall, from the
inputs and to the outputs, must agree within 0.05 ps with the same start and end points,
and so must the worst setup and hold slack through every signal port, so that a wrong
budget on a port that sets no worst figure fails too. A port that one session leaves
unconstrained must be unconstrained in the other.
The netlist's tap, fill and decap cells have no Liberty, so the plain session declares
them as empty modules.

In the shift mode OpenSTA, in the flow and in the plain session alike, passes no clock
edge through a clock gate whose test enable is held at 1, so the registers behind the
gates have no clock there. The port comparison shows it: in the shift mode the scan
ports of chains 1 to 23 (on ``clk``) carry no timed path in either session, while
chain 0 (on ``pclk``), the resets, the APB ports and the handshakes ``cmd_valid``,
``cmd_ready`` and ``rsp_valid`` do. A probe on the frozen bank of
run F1 found ``scan_in[1]``'s path to ``u_request.u_plru.g_set[46].bits[5]_reg/SI``
unconstrained for that reason. Sign-off times these registers, and its shift-mode
timing passes on both banks. A chip timing run in OpenSTA would leave the bank's shift
paths behind the gates untimed, so the shift mode of the bank is covered by the bank's
own sign-off, not by the hand-off SDC in OpenSTA.

Each corner has two Liberty models. OpenSTA's ``write_timing_model`` keeps only the
latest register path to each output in its clock-to-output tables, so a chip hold check
that read that model alone would take every output as late as its slowest path (up to
35 ps too late at SS, see below). ``flow/views.tcl`` therefore times, in the session that
writes the late model, the earliest and the latest arrival at every output by launching
clock and output edge, and ``scripts/early_model.py`` writes the early model: a copy in
which each clock-to-output delay table is moved by the difference of the two (3.6 to
38.3 ps on the frozen bank of run F1, the largest at ``cmd_ready``). Both paths end in the
output's own port buffer, so the difference is applied at every load alike. Constraint
arcs, transition tables and the clock tree arcs are the late model's. A chip timing run
reads the late model with ``read_liberty -max`` and the early one with
``read_liberty -min`` for the same corner.

Both models are written with a 20 ps transition on every input, the clocks included.
Their tables have no input transition axis: setup and hold are single values and
clock-to-output tables follow the output load only, so the transition at the clock
ports is built into every value. Without it the clock ports would switch in zero time
and every clock-to-output delay would come out 5 to 9 ps early. The column "flat at
0 ps" of ``make compare-model``'s table shows how much the bank's timing moves between
a 20 ps and an ideal edge (up to 6 ps).

Each Liberty model declares the bank's supplies as ``pg_pin`` groups, ``VDD`` as primary
power and ``VSS`` as primary ground, with a ``voltage_map`` at the corner's voltage taken
from the kit's Liberty (0.63 V at SS, 0.70 V at TT, 0.77 V at FF). Every signal pin is
related to both, so chip timing sees no unconstrained supply input.
``scripts/liberty_supplies.py`` writes this form from OpenSTA's model, and the netlist
with supplies and the LEF keep ``VDD`` and ``VSS`` as ports.

The SRAM macros have typical-only abstract models of timing and power in the kit. Every
corner's Liberty model therefore contains the macros' typical delays, and every timing
or power figure that involves a macro is an estimate. The macro cells in the GDS are
empty, because the kit has no layout for them.

The sign-off configurations simulate the macros with the models in ``tb/models``, which
apply the read masks and upsets of ``lopburi_fault_pkg``. The package's arrays have no
initial value, so a two-state simulator that starts variables at random would inject
random faults from the first read. A bench that uses the macro models in ``tb/models``
calls ``lopburi_fault_pkg::clear_all()`` at time 0.

``scripts/check_views.py`` runs at the end of both view targets. It compares the ports
of the netlist, the DEF, the LEF and each Liberty model (names and directions), the
LEF's size and pin shapes against the DEF (layer and centre of every shape, supplies
included), and checks that the three models are three corners: every clock-to-output
table must order FF below TT below SS at every load, with the median at FF at least 10%
below SS. Each early model must equal its late model in every pin, arc and table except
the clock-to-output delays, which must lie at or below the late ones by one amount at
every load. What was checked on the views of runs R7 and E1 is listed below, and nothing
else was.

=============  ===================================================================
view           evidence
=============  ===================================================================
Liberty        ``scripts/check_views.py`` passes on both banks' views of run V1:
               1,259 ports, 1,246 clock-to-output tables ordered by corner,
               median clock-to-output 606.0, 465.5 and 384.5 ps at SS, TT and FF
               (frozen bank), each early model equal to its late model but for
               its 1,246 clock-to-output tables, all of them earlier. Every model
               gives ``VDD`` and ``VSS`` as supply pins, which the check
               requires. The values are compared with flat timing below
abstract LEF   the same check: pins, layers and centres equal the DEF's, size
               523.80 x 104.76 µm. Obstructions and antenna data were not checked
GDS            sign-off's DRC and LVS ran on it and pass
netlist        sign-off's equivalence, structure and gate-level bench pass, and
               ``make scan-shift`` passes 27 of 27 checks (24 chains, scan enable,
               chain report, macros idle)
SPEF           sign-off's parasitics check passes
SDC            sign-off's sdc, constrained and exceptions checks pass on the
               committed SDC. The hand-off SDC of both modes at SS, TT and FF
               gives the committed timing within 0.001 ps on both banks (run F1,
               ``runs/f1_fresh_clone_rebuild.rst``)
=============  ===================================================================

Liberty models against flat timing
----------------------------------

``make compare-model`` (and ``make eco-compare-model``) times every port group and every
port twice in plain OpenSTA, once on the late and early models in a wrapper
(``read_liberty -max`` and ``-min``) and once flat on the netlist and SPEF, with a 20 ps
input transition on every input (clocks included), 10 fF on every output, propagated
clocks and no derate or uncertainty (``scripts/compare_model.py``). It fails where any
group or port is more than 5 ps optimistic in the models. That bound is this project's,
not a limit of the specification: it is about the margin by which hold inside a block
has been seen to read worse in flat chip timing than in the block alone. The table
gives the models minus flat timing over every group and port, in ps, from run V1 (the
views of run F1's databases written again with the early models,
``runs/v1_early_models.rst``). A
negative maximum clock-to-output difference and a positive minimum clock-to-output
difference are optimistic.

=====================================  ============  ============  ============  ============
port group and quantity                frozen, SS    frozen, FF    ECO'd, SS     ECO'd, FF
=====================================  ============  ============  ============  ============
command and fill, setup and hold       0.0           0.0           0.0           0.0
APB inputs, setup and hold             0.0           0.0           0.0           0.0
response and ``cmd_ready``, max        -3.5 to -0.5  -4.4 to -0.4  -3.4 to -0.5  -4.4 to -0.4
response and ``cmd_ready``, min        -3.2 to -0.4  -4.5 to -0.4  -3.2 to -0.4  -4.6 to -0.4
APB outputs, max                       -1.6 to -0.4  -1.4 to -0.4  -1.6 to -0.4  -1.4 to -0.4
APB outputs, min                       -1.6 to -0.4  -1.6 to -0.4  -1.5 to -0.4  -1.6 to -0.4
=====================================  ============  ============  ============  ============

The release 1.1 runs gave the same table: ``scripts/compare_model.py`` on the frozen bank
of run F2 and on the ECO'd bank of run F3 passed the bound with the same largest
differences (``runs/f2_f3_release_1_1.rst``).

Setup and hold of the inputs agree within 0.05 ps. Every clock-to-output delay is 0.4 to
4.6 ps earlier in the models than flat: optimistic for the chip's setup checks by at
most 4.4 ps (``rsp_data[511]`` at FF, 3.5 ps at ``cmd_ready`` at SS), and pessimistic for
its hold checks. The cause is the wire between each port buffer and its pin.
``write_timing_model`` gives that wire's capacitance as the output pin's capacitance
(2.8 fF at ``cmd_ready``, 6.6 fF at ``rsp_data[511]``), outside the load that indexes the
clock-to-output table, and a chip timing run does not add an output pin's own
capacitance to the net it drives. At ``cmd_ready`` the late table read at 12.8 fF in
place of 10 fF gives 3.8 ps more, close to the 3.5 ps seen. A lumped correction of that
kind was not put in: at ``rsp_data[511]`` it would add 8.8 ps where flat timing shows
3.2, because the far part of a long wire is shielded by its resistance.

Before the early models, with the late model read for both minimum and maximum delays,
the same comparison on the same databases failed the bound at 1,163 groups and ports:
the minimum clock-to-output was up to 35.2 ps optimistic at SS (``cmd_ready``) and
19.5 ps at FF. Only one transition and one load were compared, and TT, the scan ports,
the resets and the shift mode were not.

Pins
====

Signal pins are on M5 on the north and south edges and on M4 on the west edge. The east
edge has no pins. Every signal pin is 0.024 × 0.084 µm, and neighbouring pins stand
0.096 µm apart. The table is read from run R6's global-route database. R7 and E1 have
every pin at the same place, which ``scripts/check_views.py`` confirms against their
LEF and DEF.

=============================  =====  =====  =====  =========================================
group                          pins   edge   layer  position and order
=============================  =====  =====  =====  =========================================
``cmd_fill``                   512    north  M5     32 bits above each data column, over
                                                    3.0 µm at the east end of its macro
``rsp_data``                   512    south  M5     the same bits below each data column,
                                                    1.34 µm west of the fill group
``cmd_valid``, ``cmd_data``,   42     north  M5     x = 91.2 to 95.1 µm, above the erasure
``cmd_ready``                                       map
``rsp_valid``, ``rsp_status``  51     south  M5     x = 287.3 to 292.1 µm, at the west end of
                                                    the decode block
``clk``                        1      west   M4     y = 75.56 µm
``pclk``, ``rst_n``,           95     west   M4     y = 47.9 to 57.0 µm
``presetn``, ``scan_en``,
``scan_out``, APB
``scan_in``, inputs no         46     west   M4     y = 99.7 to 104.0 µm
register reads
``VDD``, ``VSS``               109    top    M9     vertical straps over the whole height,
                               each                 see Supply
=============================  =====  =====  =====  =========================================

Data column *p* carries the bytes *b* with *b* mod 16 + 4 = *p*, so column 4 has bytes
0, 16, 32 and 48, their bits in ascending index from west to east (fill pins at x =
108.97 to 111.95 µm). The inputs that no register reads are ``apb_paddr[1:0]``,
``apb_pprot`` and ``apb_pwdata`` bits 13 to 15 and 18 to 31. The west edge has 142 pins,
where the specification's pin table still counts 134 from the time of 20 scan chains.
Only the data columns' groups are ordered by the floorplan, and every other order is the
pin placer's, so the chip takes positions from the LEF of the build it integrates.

Clocks
======

=========  ======  ================  ==================================================
clock      mode    period            budgets at the ports
=========  ======  ================  ==================================================
``clk``    func    0.909 ns          410 ps in on command and fill, 365 ps out on the
                                     response and ``cmd_ready``
``pclk``   func    5 ns, async       2.5 ns in and out on APB
both       shift   10 ns             3.0 ns in and out on every port
=========  ======  ================  ==================================================

``clk`` and ``pclk`` are asynchronous, and every path between them ends in the bank's
own synchronisers. Either clock may run slower than its rated period (909 ps and 5 ns),
as long as the ``pclk`` period is at most 80 ``clk`` periods and the ``clk`` period at
most four ``pclk`` periods. Both clocks are timed at their rated periods only, so neither
may run faster. The wait-state figures of the interface are for 909 ps and 5 ns.

``pclk`` may be stopped between APB transfers, and ``clk`` while no command is in flight
and no core-bound APB access is open, with two exceptions:

- After ``pclk`` has been stopped during a core reset or the sweep, a core-bound write
  must not start at the first or second ``pclk`` edge after the restart, because it can
  end with ``apb_pslverr`` and still take effect.
- Let F be the third ``pclk`` edge after ``presetn`` falls, and L the number of ``pclk``
  edges at which ``presetn`` is low. ``clk`` must run until three ``clk`` cycles after F,
  or else stay stopped until L + 31 ``pclk`` cycles after F, because a restart in between
  can replay the last core-bound write.

A core-bound access waits for a stopped ``clk`` with ``apb_pready`` low, and there is no
time-out.

The ``pclk`` tree stays at the west end, where the APB
logic sits. Run R6's clock tree stage
(``scripts/clock_report.tcl`` on ``6_cts.odb``) measured these ``clk`` latencies from
the pin to the registers.

======  ========  =========  ========
corner  min (ps)  mean (ps)  max (ps)
======  ========  =========  ========
SS      455.9     492.0      511.3
TT      355.5     385.9      400.6
FF      298.3     325.3      337.8
======  ========  =========  ========

The registers behind the ports sit close to the tree's mean. At SS the command and fill
input registers are clocked 4.3 ps after it on average (-9.0 to +16.0 ps), and the
response output registers 2.3 ps after it (-12.9 to +11.2 ps).

Every port budget counts from the mean clock arrival at the bank's own registers, not
from the ``clk`` pin. A command input must reach its pin at most 410 ps after the edge
reaches the bank's registers, and a response reaches its pin early enough to leave
365 ps for the chip's path to a register clocked at that same moment. These are the
chip's path budgets only if the bank's registers and the chip's registers at the other
end of those paths see the edge together. The chip's tree must therefore deliver the
clock to the ``clk`` pin one bank insertion delay earlier than to its own registers,
492 ps at SS with R6's tree. In tree terms, the ``clk`` pin is a sink with a pin
insertion delay equal to the bank's mean latency, and the chip balances that pin's
arrival plus the latency against its other sinks. The bank's latency scales with the
corner differently from the chip's own tree, so such a balance is exact at one corner
only. The minimum delays at the ports are 0, so hold at the ports assumes the same
balance. Each corner's Liberty model carries the bank's latency in its arcs, so chip
timing on those models is what decides. R7 and E1 keep R6's tree. Their Liberty models
give a ``clk`` latency of 469.9 ps (R7) and 482.5 ps (E1) at SS, the E1 figure with the
update's wire capacitance.

Reset and initialisation
========================

``rst_n`` and ``presetn`` are asynchronous and active low. Each passes through a
two-flop synchroniser in its own domain for assertion and release and is used as a
synchronous reset there. A reset therefore acts two edges of its own clock after the pin
changes, must stay low for at least two edges, and needs its clock running. The bank
bounds the path from each pin to its synchroniser itself, so the chip can drive the
resets from any clock domain or none.

After ``rst_n`` rises, an init sweep of 256 ``clk`` cycles clears every tag and map
entry, and ``cmd_ready`` is driven high at the 259th ``clk`` edge after the release, so
the first command can be taken at the 260th and is served normally.

=================  =================================  ================================
port               core reset and init sweep          APB reset
=================  =================================  ================================
``cmd_ready``      low                                unaffected
``rsp_valid``,     low and 0, and commands not yet    unaffected
``rsp_status``     answered are dropped
APB, core-bound    ``apb_pslverr`` at once, until up  ``apb_pready`` low during reset,
                   to three ``pclk`` cycles after     then a wait of 31 ``pclk``
                   the sweep                          cycles before requests pass
APB, ID and        answered normally                  answered at once after release
IRQ_MASK
``apb_irq``        falls once the cleared IRQ_STATUS  low, IRQ_MASK resets to 0
                   is synchronised
=================  =================================  ================================

Scan
====

The bank has 24 scan chains with ports ``scan_in[23:0]`` and ``scan_out[23:0]`` and one
shift enable ``scan_en``, which must be 0 in the functional mode. With ``scan_en`` high
every macro's chip enable is held low and every clock gate is open, so the macros keep
their contents during shift. Every flop is on a chain except the 14 first stages of the
synchronisers.

Chain 0 holds the ``pclk`` flops and is shifted on ``pclk``. Chains 1 to 23 hold the
``clk`` flops and run from the west end (chain 1) to the east end (chain 23). The scan
flops of the library have an inverted output only and are stitched from it, so a chain of
odd length returns the pattern inverted. The lengths and polarities below were measured
by the shift simulation of the final netlists of R7 and E1 (``make scan-shift``, 27 of 27
checks on each).

=================================================  ========  =====  ============
chains                                             clock     flops  ``scan_out``
=================================================  ========  =====  ============
0                                                  ``pclk``  85     inverted
1, 3, 6, 8, 11, 13, 16, 18, 21                     ``clk``   591    inverted
2, 4, 5, 7, 9, 10, 12, 14, 15, 17, 19, 20, 22, 23  ``clk``   592    true
=================================================  ========  =====  ============

A shift load takes 592 cycles, about 6 µs at 100 MHz.

Supply
======

The bank's supply pins are its M9 straps, which the chip's grid lands on. VDD and VSS
straps are 1.2 µm wide and form a pair every 4.8 µm over the whole length. In run R6's
database the 109 VDD straps are centred at x = 4.268 + 4.8 *k* µm and the 109 VSS
straps 1.6 µm west of them. Below them run horizontal M8 straps of 2.0 µm, a pair every
5.4 µm, which are not pins.

The static drop analysis assumes a bump plan, and the bank needs at least that plan
from the chip. The bumps of each net lie on a 50 µm pitch along the strip, VDD at
12.5 µm plus multiples of 50 µm from the west edge and VSS 25 µm after each VDD bump,
in two rows 25 µm above and below the strip's centre line. Each bump sits over a 16 µm
pad that lands on every M9 strap of its net beneath it. A bump of each net must lie
within about 37 µm of each end of the strip. That is the worst bump phase analysed, in
which the last VSS bump lies 36 µm from the east end and the first 37.5 µm from the
west end, and a larger distance has not been analysed. The limit on the static drop is
3% of each rail at TT and 0.7 V, which is 21 mV.

=========================================  ===============================================
figure                                     value
=========================================  ===============================================
power on the workload (R7, sign-off)       154.2 mW (220 mA a rail), of which the macros
                                           124.5 mW including the specification's 56 mW
                                           added for the analysis, the logic 29.6 mW
static drop (R7, sign-off)                 VDD 2.04% (14.3 mV) at the erasure map, VSS
                                           1.46% (10.2 mV) at the macro clock buffer
                                           ``clock_macro_9`` (x = 387 µm)
power and drop of the ECO'd bank (E1)      see the next section
=========================================  ===============================================

The macros' share comes from the kit's typical-only models and the specification's
figures, so it is an estimate, and the drop scales with it.

What the late kit update costs
==============================

The late kit update bans every logic cell below x1 drive and every SLVT XOR and XNOR,
and adds 10% to the wire capacitance of M1 to M7. The ECO keeps the outline, pins,
macros and supply wiring of the frozen bank, which ``scripts/check_eco_frozen.tcl`` and
sign-off's frozen check hold. The frozen bank used no banned cell and kept 35 ps of
setup at SS for the update. The chip keeps the bank's footprint, pins and GDS and takes
the ECO'd bank's Liberty models and SPEF, which carry the higher wire capacitance.

The figures are sign-off's, with the kit's extraction rules for the frozen bank and
the updated rules for the ECO'd bank (runs R10 and E2).

==============================  ===========================  ===========================
figure                          frozen bank (R10)            ECO'd bank (E2)
==============================  ===========================  ===========================
setup at SS, WNS (TNS)          +35.2 ps (0)                 +16.6 ps (0)
hold at FF                      +2.0 ps                      +1.5 ps
hold at TT                      +11.9 ps                     +12.1 ps
hold at SS                      +21.1 ps                     +21.4 ps
slew and load misses            0                            0
cells swapped, resized          not applicable               31 by flavour, 1 to a larger size
cells                           77,665                       77,665
cell area                       11,829 µm²                   11,829 µm²
SLVT share                      0.15%                        0.15%
workload power at TT            154.1 mW                     154.6 mW
static drop, VDD                2.03% (14.2 mV)              2.03% (14.2 mV)
static drop, VSS                1.42% (9.9 mV)               1.43% (10.0 mV)
nets rerouted                   not applicable               2, and 2 more that the router disturbed
==============================  ===========================  ===========================

The update took 18.6 ps at SS, on the same decode paths as in release 1.1, and the
mark loop from DEC's decision back into DEC 12.3 ps. With 10% more wire capacitance 19
pins went over the slew limit at SS. SLVT swaps mend all but one net, where an SLVT INVx1
drives 90 µm and the worst pin is 23 ps over, and the ECO gives that net an SLVT INVx2 in
the same place. Hold changed by under 1.5 ps at every
corner.
