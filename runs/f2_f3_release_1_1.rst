=============================================================
F2 and F3: release 1.1, from an empty build folder and after
=============================================================

F2 is ``make signoff SIGNOFF_FLAGS=--release`` on a new clone of commit 79d8859 (RTL
1ee0bed, constraints and flow through the ECO as in release 1.0, and the views with the
hand-off SDC and the early models) with an empty build folder and the locked limits
beside the checkout, so that every stage ran from synthesis and the lock was compared.
It ran on the 15-core machine with the Makefile's pinned thread counts (4 for most
stages, 8 for the tree, global and detailed routing and the repair), from 02:14:46 on
2026-12-22. It built every stage through the frozen bank's views and its whole
sign-off run, which ended in SIGNOFF PASS, and the ECO'd bank's database and GDS. It then
stopped, make exiting with 2 at 06:06:21, at the first view session of the ECO'd bank::

    Error: views.tcl, 57 couldn't open "build/lopburi_bank/eco/logs/views_SS_early.arrivals":
    no such file or directory

The view script writes each corner's arrivals for the early model into the log folder
of the bank it is given, and nothing made ``build/lopburi_bank/eco/logs`` in an empty
build folder. Run V1 had made the ECO'd bank's views in a copy of F1's build folder,
where that folder was already there, so V1 did not show it. Commit db4357f makes the
folder in the ECO view rule of ``flow/eco.mk``, which no stage's content hash reads.

F3 is the release command at db4357f in F2's build folder. The content hashes kept every
stage through the final databases of both banks and the frozen bank's Liberty models,
so only the view checks, the project's own checks and the two whole sign-off runs ran
again, and the ECO'd bank's views were made for the first time. To save about an hour
it ran as two processes side by side from 06:17:59, each on a clone of db4357f:
F3a, ``make signoff SIGNOFF_FLAGS=--release`` in F2's build folder, and F3b, ``make
eco-signoff SIGNOFF_FLAGS=--release`` in a copy of that folder taken at 06:17, which is
the second half of the same command. F3b ended in SIGNOFF PASS at 07:23:17 and make
exited with 0. F3a's frozen sign-off run ended in SIGNOFF PASS at 07:17:34; its make
then went on to the ECO'd bank, the same work as F3b, and was stopped at 07:25 during
the hand-off SDC check of the ECO'd views (their view check had passed).

Times by stage
--------------

The times are read from the make logs, each line of which was stamped with the time.

====================================================  =================  =================
stage                                                 F2                 F3
====================================================  =================  =================
synthesis                                             1 min 32 s         kept
floorplan, grid and scan                              1 min 59 s         kept
global placement and legalisation                     15 min 18 s        kept
clock tree and its repair                             11 min 0 s         kept
global route with repair                              10 min 8 s         kept
detailed route                                        1 h 25 min 56 s    kept
repair by flavour swaps, final stage, GDS             11 min 33 s        kept
views of the frozen bank: three Liberty sessions      10 min 39 s        6 min 10 s (view
with early models, LEF, view check, six hand-off      (models 4 min      check and
SDC files and their check                             46 s)              hand-off SDC)
own checks (supply points, scan shift, four-state,    3 min 39 s         3 min 45 s
targets)
whole sign-off run of the frozen bank                 46 min 37 s        49 min 36 s
kit update, ECO stages, GDS                           31 min 9 s         kept
views of the ECO'd bank                               stopped after      11 min 27 s
                                                      1 min 48 s
own checks of the ECO'd bank and its whole            not reached        53 min 43 s
sign-off run
total                                                 3 h 51 min 35 s    1 h 5 min 35 s
====================================================  =================  =================

Detailed routing took 1 h 17 min by the router's own count and held 35.0 GB at its
peak, against 2 h 8 min 41 s for the whole stage in F1, with 8 threads in both and the
same wire and cells after it. The cause of the difference was not looked for. For F2's
first 23 minutes, ``.ci/run`` ran beside it in another fresh clone of 79d8859.

Figures against R7, E1 and F1
-----------------------------

Every figure equals the one that R7 and E1 recorded and F1 repeated. Sign-off's record
check compared the 20 figures of each bank with ``runs/signoff.csv`` and passed in F2's
frozen run and in F3a and F3b. The ECO of F2 again found no banned cell, made no swap and
rerouted no net (setup +17.3 ps and hold +2.6 ps after it by the flow's own timing).

=================================  ====================  ====================
figure                             frozen bank           ECO'd bank
=================================  ====================  ====================
sign-off                           PASS in F2 and F3a,   PASS in F3b, 30
                                   29 checks, lock 2     checks, lock 1 of
                                   of 2, record 20 of    1, frozen 9 of 9,
                                   20                    record 20 of 20
setup at SS (ps)                   +35.1                 +17.3
hold at FF (ps)                    +1.9                  +2.6
global route estimate, setup and   +4.5 / +6.5           ..
hold (ps)
power (mW)                         154.17                154.69
wire (µm)                          691,650               691,650
cells after routing                78,563                78,563
=================================  ====================  ====================

The cell count leaves out the 22 macros, the tap cells and fill. Synthesis gave 67,783
cells by sign-off's count, as in F1.

Views
-----

F2's view sessions moved the early models' clock-to-output tables of the frozen bank by
7.6 to 38.3 ps at SS, 5.0 to 28.6 ps at TT and 3.6 to 22.9 ps at FF, the largest at
``cmd_ready`` each time, as in V1. F3b's moved the ECO'd bank's by 7.7 to 38.1 ps at SS, 5.0 to 28.4 ps at TT and 3.6 to 22.9 ps at FF, again largest at ``cmd_ready``.
``scripts/check_views.py`` passed on both banks, with median clock-to-output delays of
606.0, 465.5 and 384.5 ps at SS, TT and FF on the frozen bank and 618.8, 475.7 and 393.1 ps on the
ECO'd bank. ``scripts/check_handoff_sdc.py`` passed all six hand-off SDC files of each
bank; every worst figure equals F1's table (``runs/f1_fresh_clone_rebuild.rst``), and
the largest difference in the port comparison was 0.0010 ps.

``make compare-model`` is not part of the release command. During F2's frozen sign-off
run, ``scripts/compare_model.py`` ran on a copy of F2's frozen build folder (675 s) and
passed the 5 ps bound with no group or port beyond it; its figures are V1's, with the
largest optimistic difference 3.5 ps at ``cmd_ready`` (SS and FF) and 4.4 ps at
``rsp_data[511]`` (FF). After F3b had ended,
the same script ran on its ECO'd views in its build folder (550 s) and passed the bound
with no group or port beyond it; the largest optimistic differences were 3.4 ps at
``cmd_ready`` and 4.4 ps at ``rsp_data[511]`` (FF), V1's figures for the ECO'd bank.

What was not done
-----------------

* No run of db4357f from an empty build folder was made. F2 built every stage from
  synthesis at 79d8859, whose files differ from db4357f's only in the ECO view rule's
  ``mkdir``, and F3 made the rest at db4357f on F2's results.
* F3 ran the release command's two halves side by side in two build folders, not one
  after the other in one. F3a was stopped in the ECO half of its command, whose work F3b had done in
  full; the two sign-off runs of F3 shared the 15 cores and took 49 to 50 minutes each,
  against 46 minutes 37 seconds for F2's frozen run alone.
