==============================================
R10: the two-lane bank with its closing ECO
==============================================

R10 builds the two-lane bank from synthesis on the RTL of 9eab5cd in an empty build
folder, with the flow of R9 (the reference register picked on estimated or extracted
wires) and then the closing ECO that R9 lacked. The closing ECO is the four-lane bank's
(``flow/closing.tcl``, commit 73bc03a), run on the two-lane final database with the kit as
installed, and the slew swaps it calls moved to ``flow/route_settings.tcl`` (f68ab16)
before the routed repair stage ran.

The flow
--------

Every stage up to the final one gave R9's figures again, so the flow repeats exactly at
its pinned thread counts:

===============================================  ===============  ===============
figure                                           R9               R10
===============================================  ===============  ===============
global route: setup, hold (ps)                   +5.7, +6.4       +5.7, +6.4
detailed route: time, peak memory                41 min 49 s,     39 min 19 s,
                                                 34.8 GB          34.8 GB
violations after each router pass                19,612, 2,718,   the same
                                                 1,619, 49, 6,
                                                 6, 0
final stage: setup at SS, hold at FF (ps)        +35.2, -2.4      +35.2, -2.4
===============================================  ===============  ===============

Closing ECO
-----------

``make closing`` read the final database with its own extraction at SS, TT and FF. Besides
R9's five hold misses at FF it found four pins over the slew limit at SS, all on one net
that R9's stopped sign-off run never reached::

  g_column[15].u_column.dq_symbol_INVx1_ASAP7_75t_L_Y_4/Y    320.00  348.79  -28.79 (VIOLATED)
  place7964/A                                                320.00  356.89  -36.89 (VIOLATED)

An LVT INVx1 drives that net 90 µm west to two loads. Its SLVT twin brought the net
under the limit (0.3141 ns at sign-off). Seven RVT BUFx2 went in front of the hold
endpoints in the first round and one more in the second:

=======  =============================  ===========================
corner   before: setup, hold (ps)       after: setup, hold (ps)
=======  =============================  ===========================
SS       +35.2, +18.9 (4 slew misses)   +35.2, +20.2
TT       +149.6, +7.2                   +149.6, +11.8
FF       +210.2, -2.4                   +210.2, +2.0
=======  =============================  ===========================

The ECO's routing stage ran its retry rule end to end for the first time. The first
attempt routed the 17 nets in five passes (60, 10, 6, 2, 2 violations) and failed on the
two left, a spacing between ``clknet_0_pclk`` and VDD, the pair that C1 and C2 also
left (FLW-0093). The rule listed ``net:clknet_0_pclk`` and the second attempt routed it
again with the rest, clean after four passes (58, 8, 4, 0), in 21 min 20 s and a peak of
34.6 GB. The final stage of the closing folder reads::

  SS setup WNS 35.2 TNS 0.0, hold WNS 21.1 TNS 0.0 ps, electrical misses 0
  TT setup WNS 149.6 TNS 0.0, hold WNS 11.9 TNS 0.0 ps, electrical misses 0
  FF setup WNS 210.2 TNS 0.0, hold WNS 2.0 TNS 0.0 ps, electrical misses 0

.. image:: r10_final.png

The picture (``runs/r10_final.png``, ``scripts/layout_picture.tcl`` and ``.py`` on
``closing/6_final.odb``) shows the floorplan of release 1.1 with the decode block south of
the macro row.

Sign-off
--------

``signoff run signoff/lopburi_bank.toml -j 8 --record`` on the closing database ended::

  SIGNOFF PASS lopburi_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

in 21 minutes. The own checks passed beside it: the supply entry points equal the
committed file, the scan shift passed 27 of 27 checks on the closing netlist, the
four-state simulation passed, the start utilisation was 47.83% and the SLVT share 0.15%
(114 of 77,665 cells).

===============================  ====================================  ====================================
figure                           release 1.1 (F3)                      R10
===============================  ====================================  ====================================
setup at SS                      +35.1 ps                              +35.2 ps
hold at FF, TT, SS               +1.9, +11.2, +18.0 ps                 +2.0, +11.9, +21.1 ps
worst hold endpoint at FF        scan input of ``dq_symbol[31]``,      ``decode_event[41]`` to
                                 column 15                             ``log_info[10]``
worst slew at SS                 ..                                    0.3141 ns
static IR drop, VDD and VSS      2.04%, 1.46% at 154.2 mW              2.03% (14.2 mV), 1.42% (9.9 mV) at
                                                                       154.1 mW
cell area                        11,913.7 µm²                          11,829.4 µm²
synthesised cells                67,783                                67,149
coverage, mutants                pass                                  lines and branches 100%, mutants
                                                                       30 of 30, control 20 of 20
routing, DRC, LVS                pass                                  pass (DRC on 117 of 583 windows)
===============================  ====================================  ====================================

The rows of ``lopburi_bank`` in ``runs/signoff.csv`` are this run's, written by
``--record``. The structure check passed with the narrowed unread-input allowance (7 of 7
items).

Not done or not checked
-----------------------

* DRC ran on 117 of the die's 583 windows, as in every run; the others were not checked.
* The hold at FF keeps 2.0 ps, the closing ECO's margin, and nothing more.
