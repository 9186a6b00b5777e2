=====================================================================
R7: setup margin for the late update and hold by flavour swaps
=====================================================================

R7 is run R6's routed database with a new last stage. R6 missed hold at FF by 0.66 ps at
one scan input and kept 5.9 ps of setup at SS, none of the margin that the specification
asks first closure to leave for the late kit update. Both are now mended on the routed
wires by flavour swaps, which need no new routing because the RVT, LVT and SLVT twins of
a cell share their layout (commits 9afecac and 335b6e5). RTL 1ee0bed, and every stage
up to detailed routing as in R6 (its hashes were unchanged, so make redid only the
repair stage and what follows it). The repair stage used 8 threads, the final stage
and views 4.

The stage on the routed database
--------------------------------

The specification derives the margin from three effects of the update. The flow never
takes an SLVT XOR or XNOR, so the first and largest one (64 ps) does not apply and the
aim is 35 ps on every ``clk`` path (specification, section Threshold voltage and kit
update). R6 showed the update to cost about 20 ps at SS on this database.

``flow/route_repair.tcl`` now runs the resizer's flavour swap with a setup margin of
35 ps on the flow's own extraction of the routed wires, with the flops, clock gates and
latches marked dont-touch. The first try took 7 scan flops to SLVT, because the swap
ignores the dont-use list. Then every path still under 3 ps of hold at FF gets an RVT
twin for one logic cell on its data path, from the endpoint back, where that cell keeps
60 ps of setup slack at SS. Clock tree cells are never touched, and the stage stops if
one changes (seen once on purpose, FLW-0049).

=========================================  ============  ============
flow's extraction, functional mode         R6            R7
=========================================  ============  ============
setup at SS, before the stage              +2.7 ps       +2.7 ps
setup at SS, after it                      +5.9 ps       +35.1 ps
hold at FF, after it                       -2.9 ps       +1.9 ps
SLVT swaps (of them flops)                 2 (0)         75 (0)
RVT swaps                                  0             3
=========================================  ============  ============

The swaps fell on buffers (22), inverters (11) and AND-OR and OR gates of the DEC and
PRE paths of both lanes and the tag compare. After the stage the worst setup endpoints
at SS are PRE's ``pre_q_n1_inverse`` registers and DEC's ``dec_q_candidate`` registers
at 35.1 to 38.6 ps, the erasure map's write data at 36.7 ps, and the tag compare's
``lookup_status`` no longer among the first twenty. The three RVT swaps are the two
delay buffers in front of ``g_column[4].u_column.fill_a[10]_reg/SI`` (R6's miss, +3.0 ps
after them) and ``hold_delay_5374`` on one of the two other paths that were under 3 ps
(``u_request.drd_new_row[42]_reg/SI`` at +2.7 ps and the one below). The one endpoint left under 3 ps is
``g_column[15].u_column.dq_symbol[31]_reg/SI`` at +1.9 ps, driven straight by the
previous flop of its chain with no cell between to swap.

Whole sign-off run
------------------

The same steps as ``make signoff``, run one by one on R7's database: the views with
``scripts/check_views.py`` (pass), the supply entry points (unchanged against the
committed file), the scan shift on the final netlist (27 of 27), the four-state
simulation (pass) and the start and final targets (47.94% at floorplan; SLVT 0.20%, 154
of 78,563 cells; 52.1% routed). Then ``signoff run signoff/lopburi_bank.toml --record
-j 8`` from 09:05 to 09:59, beside the ECO's build, wrote R7's figures to
``runs/signoff.csv`` and ended::

    SIGNOFF PASS lopburi_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

A first try with ``--record --release`` together stopped at once with SIGNOFF ERROR,
because a release run compares its figures with a record written by an earlier run.

======================  ======================================  ======================================
check                   R6                                      R7
======================  ======================================  ======================================
verdict                 SIGNOFF OPEN (hold in pending)          SIGNOFF PASS, ``signoff/pending`` empty
setup at SS             +5.9 ps (tag compare into LKP)          +35.1 ps (a syndrome register into
                                                                PRE's ``pre_q_n1_inverse[3]``)
hold at FF / TT / SS    -0.66 / +6.2 / +18.0 ps                 +1.9 / +11.2 / +18.0 ps
hold at FF, worst       ``scan_in[5]`` to column 4's            ``dq_symbol[23]`` to ``dq_symbol[31]``
                        ``fill_a[10]`` scan input               scan input, column 15, no cell between
slew, load              0 pins over                             0 pins over
ir                      VDD 2.04%, VSS 1.46%                    VDD 2.04% (14.3 mV at the erasure
                                                                map), VSS 1.46% (10.2 mV)
power on the workload   154.2 mW                                154.2 mW (logic as R6 to 0.01 mW)
cells, SLVT             78,563, 81 SLVT                         78,563, 154 SLVT, 3 RVT
cell area               11,914 µm²                              11,914 µm²
wire                    691,653 µm                              691,650 µm
routing, drc, lvs       pass                                    pass
======================  ======================================  ======================================

The power by group (``scripts/power_groups.py``) is R6's to the hundredth of a
milliwatt: clock network 8.59, registers 9.83, combinational 6.59, hold buffers 1.05,
repair buffers 3.58, macros 68.52 and the specification's 56.00 mW, 154.17 mW in all.
The swaps' leakage is below the table's resolution at TT.

What was not done: the stages before detailed routing were not run again, so R7's
placement, tree, wires and their figures (tree latency, router passes, estimate against
extraction) are R6's and are recorded in ``r6_mesh_and_tree.rst``.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` at commit 3e080be redid the views and their
check, the supply entry points, the scan shift (27 of 27), the four-state simulation and
the targets on R7's database, with no stage rebuilt, and then ran the whole sign-off
with the release bars from about 10:38 to 11:20. It compared R7's figures with the
record (20 of 20 within 2%) and ended::

    SIGNOFF PASS lopburi_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults
