=====================================================
E1: the late kit update's ECO on R7's frozen database
=====================================================

E1 applies the late kit update to run R7's signed-off database and re-closes it by the
ECO stage of ``flow/eco.mk`` (flow 335b6e5, RTL 1ee0bed, nothing patched). The update
bans every logic cell below x1 drive and every SLVT XOR and XNOR, 248 of the kit's 835
cells, and raises the capacitance of M1 to M7 by 10% in the extraction rules and in the
layer RC (``scripts/kit_update.py``, specification, section Late kit update by script).
All ECO stages ran on 4 threads, beside R7's sign-off run on 8 cores.

What the update cost before any change
--------------------------------------

``flow/eco_extract.tcl`` extracted R7's final database with the updated rules and timed
it against the kit's own extraction, in the functional mode with ``scan_en`` at 0:

==========================  ======================  ======================
slack, ps                   kit's rules             updated rules
==========================  ======================  ======================
setup at SS, WNS (TNS)      +35.1 (0)               +17.3 (0)
hold at FF / TT / SS        +1.9 / +11.2 / +18.0    +2.6 / +12.2 / +19.0
mark loop at SS             +45.3                   +29.3
tag compare at SS           +138.6                  +128.0
slew, load, fanout misses   0                       0
==========================  ======================  ======================

The update took 17.8 ps of R7's 35.1 ps at SS. The worst endpoints stay where they were,
DEC's ``dec_q_candidate`` registers and PRE's ``pre_q_n1_inverse`` registers in both
lanes: ``g_lane[0]`` ``dec_q_candidate[12]`` went from +35.2 to +17.3 ps and ``g_lane[1]``
``pre_q_n1_inverse[4]`` from +36.1 to +19.2 ps. The mark loop lost 16.0 ps and the tag
compare 10.6 ps. Hold gets better by about 1 ps at every corner, because every wire got
slower. The database holds no banned cell, since the flow never offers a cell below x1
or an SLVT XOR to synthesis or repair.

The ECO
-------

``flow/eco.tcl`` replaced no banned cell (there were none) and found no setup endpoint
under its 5 ps margin and no hold endpoint under its 3 ps margin that a swap could mend
(the one under it, ``g_column[15].u_column.dq_symbol[31]_reg/SI`` at +2.6 ps at FF, is
fed straight by the previous flop of its chain). So it wrote an empty swap list,
``flow/eco_swap.tcl`` applied it to the frozen database, and ``flow/eco_route.tcl`` found
no net without wires and did not start the router. The ECO'd database differs from R7's
in its extraction only: fill was placed again as in the final stage, and the outline,
pins, macros, fixed cells and supply wiring are R7's (``scripts/check_eco_frozen.tcl``
and sign-off's frozen check).

=====================================  =================================
step (wall clock, 4 threads)           time
=====================================  =================================
extraction with the updated rules      7.7 min
repair and swap list (``eco.tcl``)     10.0 min
swaps, fill and write                  0.8 min
extraction of the ECO'd database       6.2 min
GDS and views                          5.0 min
=====================================  =================================

The stage did have work on R6's database, which kept only 5.9 ps at SS. A trial of the
same scripts there, before flops were held at LVT, made 13 SLVT swaps (one of them a scan
flop) and 2 RVT swaps and took setup at SS from -14.4 ps (TNS -79.5 ps) to +6.9 ps and
hold at FF from -1.9 to +2.6 ps under the update, again with no net to reroute. Its
first form, which wrote the database after the global router's incremental update,
left 39 nets of the swapped cells without wires and so needed the router. That is why
swaps are now written as a list and applied to the frozen database in a session of its
own.

Whole sign-off run
------------------

The ECO's own checks first, as ``make eco-signoff`` runs them: the updated kit against
the installed one (M1 to M7 capacitance x1.1, everything else equal), no banned cell
(0 of 227,655 instances, 248 cells banned), outline, pins, fixed cells and supply wiring
as in R7's database, SLVT 0.20% (154 of 78,563 cells) and 52.1% utilisation, the views
with ``scripts/check_views.py`` (pass), and the scan shift on the ECO'd netlist (27 of
27). Then ``signoff run signoff/lopburi_bank-eco.toml -D build_dir=build/lopburi_bank
--record -j 7`` from 09:38 to 10:32, whose corners extract with the updated rules. It
wrote E1's figures to ``runs/signoff.csv`` and ended::

    SIGNOFF PASS lopburi_bank-eco: 29 passed; not applicable: antenna, rebuilt, levels,
    faults, record

Sign-off's worst setup path under the update runs from the erasure map's view register
(``u_erasure_map.dec_view[15]_reg``) into lane 0's ``dec_q_candidate[12]``, which is
the far end of the mark loop, at +17.3 ps. Its frozen check (outline, ports, logic,
pins and their order, and the layers V7 to M9 against R7's database) passed 9 of 9, and
it counted 0 cells added, removed, resized or moved and 0 nets rerouted.

What the update cost
--------------------

==============================  ===========================  ===========================
figure (sign-off)               frozen bank, R7              ECO'd bank, E1
==============================  ===========================  ===========================
extraction rules                kit's                        updated, M1 to M7 x1.1
setup at SS, WNS (TNS)          +35.1 ps (0)                 +17.3 ps (0)
hold at FF / TT / SS            +1.9 / +11.2 / +18.0 ps      +2.6 / +12.2 / +19.0 ps
slew and load misses            0                            0
worst slew, SS                  301 ps of 320                305 ps of 320
cells added, removed, resized   ..                           0, 0, 0
nets rerouted                   ..                           0
cells                           78,563                       78,563
cell area                       11,914 µm²                   11,914 µm²
SLVT share                      0.20%                        0.20%
wire capacitance                117.1 pF                     128.8 pF
workload power at TT            154.2 mW                     154.7 mW
logic power (clock network)     29.6 mW (8.59)               30.2 mW (8.74)
static drop, VDD                2.04% (14.3 mV)              2.04% (14.3 mV)
static drop, VSS                1.46% (10.2 mV)              1.49% (10.4 mV)
wire length                     691,650 µm                   691,650 µm
ECO run time                    ..                           30 min to GDS and views
==============================  ===========================  ===========================

The margin went to the decode paths, as the specification expected of the wire term:
18 ps at SS on DEC and PRE, 16 ps on the mark loop from DEC's decision registers (the
flow's report of that loop) and 11 ps on the tag compare. The
10% of wire capacitance added 0.5 mW of switching power and 0.2 mV of drop on VSS, well
inside the 2 mV reserve of the grid.

Release run
-----------

The same ``make signoff SIGNOFF_FLAGS=--release`` went on with ``make eco-signoff``: no ECO
stage was rebuilt, the ECO's own checks and views check passed again, the scan shift of
the ECO'd netlist passed 27 of 27, and the whole sign-off of
``signoff/lopburi_bank-eco.toml`` with the release bars ran from about 11:21 to 12:05. It
compared E1's figures with the record (20 of 20) and ended::

    SIGNOFF PASS lopburi_bank-eco: 30 passed; not applicable: antenna, rebuilt, levels,
    faults
