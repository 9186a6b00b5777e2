=============================================
C2: the four-lane bank on the fixed RTL
=============================================

C2 builds the four-lane bank from synthesis on the RTL of commit 9eab5cd, whose map
buffer fix lets ``map_contention_full`` pass, with the flow of C1 and the frozen outline
read from the settings (commit 4d2eba2). Its closing ECO's routing stage was changed four
times during the run (commits 5899e94, f69887d, 7be0fbb and the next), as told below.

The flow
--------

Synthesis gave 10,672 µm² of cells (75,234 cells in Yosys's count with the 22 macros)
against C1's 10,612 µm², a starting utilisation of 48.2% in the frozen outline. The supply
entry points moved with the decode block's pin channels and were written again.

==============================================  ====================  ====================
figure                                          C1                    C2
==============================================  ====================  ====================
global route: setup, hold (ps)                  +2.0, ..              +5.2, +5.3
detailed route                                  2 h 20 min, 8 passes  39 min 42 s, 5 passes
                                                                      (21,599, 2,930, 1,801,
                                                                      34, 0), peak 36.5 GB
routed repair, before: setup, hold (ps)         ..                    -2.1, -15.0
routed repair, after: setup, hold (ps)          .., +0.3              +35.2, -9.9
final stage, hold at FF (ps)                    ..                    -9.9 (``cmd_fill[191]``
                                                                      into both fill slots)
==============================================  ====================  ====================

The repair swapped 127 cells to their flavour twins, 27 of them to RVT for hold, and left
eight endpoints under its 3 ps margin with nothing left to swap.

Closing ECO
-----------

``flow/lanes4_closing.tcl`` on the final database read hold at -9.9, -6.3 and -1.4 ps at
FF, TT and SS, added six RVT BUFx2 in two rounds and read +2.4, +8.6 and +15.3 ps after
them, with setup unchanged at +35.2 ps. No slew pin needed a swap.

Its routing stage stopped three times before it ended:

#. 12 minutes into the router's first pass, with DRT-1231 (``Pin
   u_request.iss_fill[48]_reg/SE does not have access point``), on a net of the scan enable
   tree 11 µm from the nearest new cell, which the ECO had not touched. The stage now lists
   such a pin in ``eco/eco_route_victims.txt`` and runs again with that pin's net unrouted
   and its guides kept (commit 5899e94).
#. The second attempt routed the scan enable net again and ended its two passes with 14
   violations (34 after the first): that net against VSS (spacing, an end-of-line keep-out
   and nine unfinished areas) and three spacings between VDD and ``clknet_0_pclk``, the pair
   that C1 also left once. The stage had passed such a result on. It now has up to five
   passes, stops early when clean, and fails on any violation left (commit f69887d). The
   run was stopped before its final stage.
#. The third start was killed for memory: the router holds about 35 GB for the whole die,
   and a whole sign-off run of the two-lane bank (run R9) had started beside it. The list of
   pins without access point now belongs to the placed ECO database and is kept when only
   the routing stage runs again (commit 7be0fbb). For the fourth start the one pin found by
   the first was written into that list by hand, as the stage would have written it, to
   save the 12 minutes of finding it again.

#. The fourth start routed in five passes (34, 14, 4, 3, 3 violations) and failed on the
   three left, all spacings between VDD and ``clknet_0_pclk`` at (17.95, 28.90) and (29.07,
   28.90) µm on M1 and M2 (FLW-0093, the new check's first failure on a real result). The
   stage had kept that net as it was, so the router could not move it. The make rule now
   lists a signal net with a violation left as ``net:NAME`` and routes it again like a pin
   without access point, and an attempt with nothing new to list fails the stage. For the
   fifth start ``net:clknet_0_pclk`` was added to the list by hand, as the rule now adds it.

The fifth start routed the two listed nets, the scan enable net and ``clknet_0_pclk``, with
the six buffers' nets to 0 violations in three passes (25, 10, 0), in 23 min 56 s by the
router's count and a peak of 36.5 GB. The ECO's final stage reads, with the updated rules::

  SS setup WNS 35.2 TNS 0.0, hold WNS 15.3 TNS 0.0 ps
  TT setup WNS 148.0 TNS 0.0, hold WNS 8.6 TNS 0.0 ps
  FF setup WNS 196.3 TNS 0.0, hold WNS 2.4 TNS 0.0 ps

The layout of the ECO'd final database (``runs/c2_final.png``, drawn by
``scripts/layout_picture.tcl`` and ``.py`` from ``eco/6_final.odb``) keeps the decode
lanes mostly inside their block, south of the macro row, with some lane logic west of
it, and the map control beside the map macro at the west end.

Sign-off
--------

``make lanes4-signoff SIGNOFF_FLAGS=--record`` at commit f648ca9 (the flow as run, with the
procedure that picks the reference register still in ``flow/lanes4_settings.tcl``) ended::

  SIGNOFF PASS lopburi_bank_lanes4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  signoff run exit 0, views exit 0, scan shift and own checks exit 0

The whole sign-off run took 26 minutes beside the views, the scan shift (27 of 27) and the
own checks (no banned cell among 244,517 instances, start utilisation 48.23%, SLVT 0.37%,
318 of 85,684 cells). Its figures, now rows of ``runs/signoff.csv``:

===============================  ====================================  ====================================
figure                           C1 (aedc04c)                          C2 (9eab5cd)
===============================  ====================================  ====================================
setup at SS                      +35.0 ps                              +35.2 ps
hold at FF, TT, SS               +3.0, +12.3, +23.2 ps                 +1.9, +8.6, +15.3 ps
worst hold endpoint at FF        ..                                    ``scan_in[9]`` to ``drd_fill[415]``
worst slew                       0.2924 ns SS, 0.3099 ns FF            0.2948 ns SS, 0.3039 ns FF
static IR drop, VDD and VSS      2.02%, 1.52% at 163.8 mW              2.03% (14.2 mV), 1.52% (10.7 mV) at
                                                                      164.2 mW
cell area                        12,797 µm²                            12,913.5 µm²
synthesised cells                74,687                                75,212
routing, DRC, LVS                pass                                  pass (DRC on 119 of 594 windows)
bench, coverage, mutants         coverage and mutants open             pass (lines 99.3%, branches 99.1%,
                                                                      mutants 28 of 30, control 100%)
===============================  ====================================  ====================================

The hold at FF is 1.9 ps against the closing ECO's view of +2.4 ps, which reads the final
stage's constraints once for all corners. The structure check passed with the narrowed
unread-input allowance (7 of 7 items).

Not done or not checked
-----------------------

* DRC ran on 119 of the die's 594 windows, as in every run; the others were not checked.
* The victims list of the fourth and fifth starts was written by hand each time, as the
  rule now writes it; the rule's own collection from the log and the DRC report was run
  by hand on the fourth start's files and gave ``net:clknet_0_pclk``, but the changed make
  rule itself has not yet run an attempt end to end.
* The two-lane bank's sign-off was not run to its end (run R9).
