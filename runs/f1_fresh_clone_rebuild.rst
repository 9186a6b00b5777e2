===========================================================
F1: release 1.0 rebuilt from a fresh clone, and its views
===========================================================

F1 is ``make signoff SIGNOFF_FLAGS=--release`` on a new clone of commit 8a8c52d (release
1.0's sign-off inputs, RTL 1ee0bed) with an empty build folder and the locked limits
beside the checkout, so that every stage ran from synthesis and the lock was compared.
It ran on the 15-core machine with the Makefile's pinned thread counts (4 for most
stages, 8 for the tree, global and detailed routing and the repair), from 17:34 to
22:40 on 2026-12-21, and exited with 0. Its largest process held 35.5 GB.

Times by stage
--------------

====================================================  =========
stage                                                 time
====================================================  =========
synthesis                                             1 min 52 s
floorplan, grid and scan                              2 min 5 s
global placement and legalisation                     13 min 9 s
clock tree and its repair                             10 min 17 s
global route with repair                              10 min 10 s
detailed route                                        2 h 8 min 41 s
repair by flavour swaps, final stage, GDS             12 min 26 s
views (three Liberty sessions, LEF, check)            about 4 min 15 s
own checks (supply points, scan shift, four-state,    2 min 56 s
targets)
whole sign-off run of the frozen bank                 44 min 7 s
kit update, ECO stages, GDS and views                 30 min 45 s
own checks of the ECO'd bank and its whole sign-off   44 min 50 s
run
total                                                 5 h 5 min 30 s
====================================================  =========

Figures against R7 and E1
-------------------------

Every figure equals the one that R7 and E1 recorded. The ECO again found no banned cell,
made no swap and rerouted no net.

=================================  ================  ================
figure                             frozen bank       ECO'd bank
=================================  ================  ================
sign-off                           PASS, 29 checks,  PASS, 30 checks,
                                   lock 2 of 2,      frozen 9 of 9,
                                   record 20 of 20   record 20 of 20
setup at SS (ps)                   +35.1             +17.3
hold at FF (ps)                    +1.9              +2.6
global route estimate, setup and   +4.5 / +6.5       ..
hold (ps)
power (mW)                         154.17            154.69
wire (µm)                          691,650           691,650
cells: synthesis, placed, routed   67,783, 69,252,   78,563
                                   78,563
=================================  ================  ================

The cell counts leave out the 22 macros, the 7,037 tap cells and fill. Yosys's own
statistics of the synthesised netlist give 67,805 cells, because they count the macros
too.

Hand-off SDC against the committed constraints
----------------------------------------------

After F1, ``flow/handoff_sdc.tcl`` and ``scripts/check_handoff_sdc.py`` ran on F1's
final databases of both banks, by ``make views`` and ``make eco-views`` (see below). Each
hand-off SDC read in a plain OpenSTA session with no warning and gave the final stage's
slack, in ps:

======  =====  ======  ======  ======  =================  =================
bank    mode   corner  setup   hold    from inputs,       to outputs,
                                       setup / hold       setup / hold
======  =====  ======  ======  ======  =================  =================
frozen  func   SS      35.06   18.05   84.30 / 25.35      63.55 / 81.74
frozen  func   TT      162.29  11.25   166.21 / 15.30     162.29 / 53.03
frozen  func   FF      212.16  1.94    212.16 / 5.24      220.89 / 36.13
frozen  shift  SS      340.93  27.38   340.93 / 29.81     6781.31 / 102.11
frozen  shift  TT      470.00  15.78   470.00 / 16.20     6837.78 / 68.71
frozen  shift  FF      542.71  9.11    542.71 / 10.35     6869.83 / 49.53
ECO'd   func   SS      17.34   18.97   67.51 / 28.69      42.19 / 81.15
ECO'd   func   TT      143.92  12.16   151.77 / 16.68     143.92 / 52.65
ECO'd   func   FF      199.57  2.63    199.57 / 6.71      204.19 / 35.40
ECO'd   shift  SS      329.39  27.65   329.39 / 30.35     6778.27 / 102.65
ECO'd   shift  TT      459.79  16.04   459.79 / 16.82     6836.30 / 69.11
ECO'd   shift  FF      534.11  9.04    534.11 / 10.75     6868.53 / 49.81
======  =====  ======  ======  ======  =================  =================

The largest difference between the two sessions is 0.0009 ps, and every start and end
point is the same. One session a corner gives the ECO'd bank's worst setup at TT as
143.92 ps, where the ECO's final stage, with all three corners in one session, reports
144.26 ps at ``scan_out[21]``. With ``scan_in[1]`` to ``scan_in[23]`` given 10 ps more of
input budget in the frozen bank's func SS file, the check failed::

    FAIL input_setup: committed 84.2997 scan_in[19] -> g_column[14].u_column.row_data_c[39]_reg/SI,
    hand-off 74.2992 scan_in[19] -> g_column[14].u_column.row_data_c[39]_reg/SI

Only the worst path of each figure is compared. A separate comparison of every port's
worst setup and hold slack (2,514 port and side pairs) on the frozen bank's func SS and
shift FF files found no difference, but it is not part of the check.

Liberty models against flat timing
----------------------------------

The models with supply pins (commit ec37a0c) were written from F1's databases and
compared with flat timing at SS and FF (``make compare-model``, about 11 minutes a bank).
Their timing tables are byte-identical to the models F1's own views step wrote with the
earlier script. The table and the causes are in *lopburi_bank integration*, section
Liberty models against flat timing: inputs agree within 1.2 ps, and the minimum
clock-to-output is up to 29.3 ps later in the model at SS, which is optimistic for chip
hold.

How the new views were made
---------------------------

After F1 its build folder was copied under this checkout's ``build`` link, and ``make
views`` and ``make eco-views`` ran there at the commit that holds the new scripts. The
content hashes kept every stage, and only the views were made again. The first try
rebuilt the frozen bank's models but kept the ECO'd bank's old ones, whose files were
newer than ``flow/views.tcl``, and ``scripts/check_views.py`` failed them (no
``voltage_map``, plain ``VDD`` and ``VSS``). The models now follow a content hash of the
final database, the view script, the supply script and the settings, as the stages do.

What was not done
-----------------

F1 built release 1.0's views, which still had the copied SDC and the models with ``VDD``
and ``VSS`` as inputs. The new views were made from F1's databases as above, not by a
whole ``make signoff`` of the commit that holds them, and no release run from a fresh
clone of that commit was made.
