===================================================
F4: release 1.1 from an empty build folder, whole
===================================================

F4 is ``make signoff SIGNOFF_FLAGS=--release`` on a new clone of commit 3842ded (tag
``v1.1``; its sign-off inputs are those of db4357f) with an empty build folder and the
locked limits beside the checkout, so that every stage ran from synthesis, the lock was
compared, and both banks' views and whole sign-off runs ran one after the other in one
build folder. It ran on the 15-core machine with the Makefile's pinned thread counts (4
for most stages, 8 for the tree, global and detailed routing and the repair), from
09:19:27 to 13:17:29 on 2026-12-22, and make exited with 0. Nothing else ran beside it
until 11:21, when detailed routing had ended; from 11:21 a probe of the ECO (below) ran
beside it with 4 threads.

* ``signoff/lopburi_bank.toml``: SIGNOFF PASS, 29 checks passed (lock 2 of 2, record 20
  of 20); not applicable: frozen, antenna, rebuilt, levels, faults.
* ``signoff/lopburi_bank-eco.toml``: SIGNOFF PASS, 30 checks passed (lock 1 of 1, frozen
  9 of 9, record 20 of 20); not applicable: antenna, rebuilt, levels, faults.
* ``signoff/pending`` is empty; the checkout has no ``tb/pending``.

Times by stage
--------------

The times are read from the make log, each line of which was stamped with the time.
F2's are from ``runs/f2_f3_release_1_1.rst``.

====================================================  =================  =================
stage                                                 F4                 F2
====================================================  =================  =================
synthesis                                             2 min 14 s         1 min 32 s
floorplan, grid and scan                              1 min 53 s         1 min 59 s
global placement and legalisation                     11 min 57 s        15 min 18 s
clock tree and its repair                             8 min 18 s         11 min 0 s
global route with repair                              9 min 28 s         10 min 8 s
detailed route                                        1 h 27 min 46 s    1 h 25 min 56 s
repair by flavour swaps, final stage, GDS             12 min 4 s         11 min 33 s
views of the frozen bank, view check, hand-off SDC    8 min 2 s          10 min 39 s
and its check
own checks (scan shift, four-state, targets)          2 min 30 s         3 min 39 s
whole sign-off run of the frozen bank                 30 min 30 s        46 min 37 s
kit update, ECO stages, GDS, extraction               19 min 37 s        31 min 9 s
views of the ECO'd bank and their checks              7 min 52 s         not reached
own checks of the ECO'd bank (scan shift)             2 min 48 s         not reached
whole sign-off run of the ECO'd bank                  32 min 29 s        not reached
total                                                 3 h 58 min 2 s     3 h 51 min 35 s
                                                                         (stopped)
====================================================  =================  =================

Detailed routing took 1 h 18 min 12 s by the router's own count, with a peak of 34.6 GB,
close to F2's 1 h 17 min; F1's 2 h 8 min 41 s for the whole stage stays unexplained
(its build folder no longer exists, so its log could not be read). F2's frozen sign-off
run had the model comparison beside it, which may account for its 16 minutes more; this
was not measured.

Figures against R7, E1 and F3
-----------------------------

Sign-off's record check compared the 20 figures of each bank with ``runs/signoff.csv``
and passed in both runs. The figures that sign-off printed:

=================================  ====================  ====================
figure                             frozen bank           ECO'd bank
=================================  ====================  ====================
setup at SS (ps)                   +35.1                 +17.3
hold at FF (ps)                    +1.9                  +2.6
power (mW)                         154.17                154.69
wire (µm)                          691,650               691,650
cell area (µm²)                    11,914                11,914
synthesised cells (sign-off's      67,783                67,783
count)
timed endpoints                    62,152                62,152
cells after routing (flow's        78,563                ..
target check)
=================================  ====================  ====================

They equal R7's, E1's and F3's. The ECO again found no banned cell (``0 banned instances
replaced``), swapped no cell and rerouted no net (setup +17.3 ps and hold +2.6 ps after it
by the flow's own timing). ``scripts/check_views.py`` passed on both banks, and
``scripts/check_handoff_sdc.py`` passed all six hand-off SDC files of each bank, the
largest port difference 0.0010 ps, as in F3.

Probe of the ECO's replacement branch, stopped
----------------------------------------------

From 11:21, a copy of F3b's build folder in a clone of b1c9398 ran ``make eco-signoff
ROUTE_THREADS=4 SIGNOFF_JOBS=4`` with six cells added to the updated kit's banned list
(``NAND3x1`` and ``NOR3x1`` in the L, SL and R flavours, 45 instances in the final
netlist), to run the replacement, legalisation and ECO routing on a database that signs
off. It was stopped at its ECO stage for lack of session time, before any result, so the
replacement branch stays untested on such a database (README, Open items).

What was not done
-----------------

* ``make compare-model`` and ``make eco-compare-model`` are not part of the release
  command and were not run on F4's views; F3's comparison stands for the same views.
* The ECO'd bank's cell count after routing was not read from F4's logs; the ECO changed
  no cell, so it is the frozen bank's.
