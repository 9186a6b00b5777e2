=====================================================================
V1: early Liberty models and port slacks in the hand-off SDC check
=====================================================================

V1 wrote the hand-off views again from run F1's final databases of both banks (a copy
of F1's build folder; F1's databases equal R7's and E1's), with the view scripts of the
commit that adds the early models. No stage before the views ran again. It decided the
changes to the views and their checks below, which are part of release 1.1 (runs F2 and
F3, ``runs/f2_f3_release_1_1.rst``). V1 ran in a build folder where the ECO'd bank's log
folder was already there, so it did not show that the ECO view rule failed without it;
F2 did, from an empty build folder.

What changed
------------

* ``flow/views.tcl`` writes the Liberty models with a 20 ps transition on every input,
  the clocks included, in place of an ideal edge, and writes an early model for each
  corner, ``lopburi_bank_CORNER_early.lib``, by ``scripts/early_model.py``. The early
  model moves each clock-to-output delay table by the difference between the earliest
  and the latest arrival at that output, launching clock and edge, timed in the same
  session.
* ``scripts/check_views.py`` requires the three early models and checks each against
  its late model: every pin, arc and table equal except the clock-to-output delays,
  which must lie at or below the late ones by one amount at every load.
* ``scripts/compare_model.py`` reads the late model for maximum and the early model for
  minimum delays, and fails where a port group or a port is more than 5 ps optimistic
  against flat timing (the project's bound).
* ``scripts/check_handoff_sdc.py`` compares, besides the worst figures, the worst setup
  and hold slack through every signal port in both sessions.

Results
-------

Each view session wrote its corner's late and early model. The early models move the
clock-to-output tables by these ranges, in ps; the largest move is always at
``cmd_ready``:

======  ============  ============  ============
bank    SS            TT            FF
======  ============  ============  ============
frozen  7.6 to 38.3   5.0 to 28.6   3.6 to 22.9
ECO'd   7.7 to 38.1   5.0 to 28.4   3.6 to 22.9
======  ============  ============  ============

``scripts/check_views.py`` passed on both banks: every early model equals its late
model but for its 1,246 clock-to-output tables, all earlier. With the 20 ps clock
transition the late models' median clock-to-output rose by 4.4 to 5.8 ps: 606.0, 465.5
and 384.5 ps at SS, TT and FF on the frozen bank (600.2, 460.3 and 380.1 before), and
618.8, 475.7 and 393.1 ps on the ECO'd bank.

``make compare-model`` and ``make eco-compare-model`` passed the 5 ps bound on both
banks, about 10 minutes each. Setup and hold of the inputs agree with flat timing within
0.05 ps. The clock-to-output delays of the models are 0.4 to 4.6 ps earlier than flat,
so the largest optimistic difference is 3.5 ps at SS (``cmd_ready``) and 4.4 ps at FF
(``rsp_data[511]``) on the frozen bank, 3.4 and 4.4 ps on the ECO'd bank. The table by
port group and its cause are in *lopburi_bank integration*, section Liberty models
against flat timing. Before this change the same comparison gave up to 29.3 ps of
optimism at SS (ideal clock edge, late model only).

The hand-off SDC check passed all 12 files (2 banks, 2 modes, SS, TT and FF), each
figure as in F1's record. The new port comparison compared 2,516 setup and hold slacks
of the 1,259 signal ports in the functional mode and 196 in the shift mode, where the
functional ports carry no path; the ports that are unconstrained in the committed
timing must be unconstrained in the hand-off timing too. The largest difference was
0.0010 ps.

``make views`` and ``make eco-views`` ran on the copy of F1's build folder and rebuilt
only the views, by the content hashes.

Seen to fail
------------

==========================================  ==============================================
bad input                                   result
==========================================  ==============================================
FF early model with one ``cmd_ready``       FAIL FF: early cell_rise of cmd_ready from clk
table value 400 ps later                    is 377.247 ps later than the late model's
TT early model removed                      FAIL cannot check: missing file
                                            .../lopburi_bank_TT_early.lib
arrivals without ``cmd_ready``'s earliest   early_model: FAIL line 324: no earliest
fall from ``clk``                           arrival for cmd_ready fall from clk
the late models read for minimum delays     the bound failed at 1,163 groups and ports,
too (the views before this change)          largest +35.2 ps at ``cmd_ready`` (SS), +19.5
                                            ps (FF)
func SS hand-off SDC with ``scan_in[12]``   every worst figure agreed, and FAIL port
alone given 10 ps more input budget         scan_in[12] setup: committed 206.0855,
                                            hand-off 196.0851
==========================================  ==============================================

The results are the lines the checks printed.

The last case is the weakness that F1's record listed: a wrong budget on a port that
sets no worst figure was not seen by the check before.
