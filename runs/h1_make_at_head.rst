=====================================================
H1: make signoff at commit 5bc68df on R10's folder
=====================================================

R10 and E2 were not both made by ``make``: after R10, ``flow/eco_route.tcl`` changed
(efde06d, victims without guides), so ``make`` would route R10's closing ECO again, and
E2's last routing, final stage, views and own checks were run by their recipes' commands.
H1 runs ``make signoff`` at commit 5bc68df (flow as in efde06d) on the build folder that
R10 and E2 left, to see what ``make`` redoes and whether it gives the signed-off
databases again. Before it, the folders ``closing``, ``eco`` and ``hash`` and the
sign-off run folders were copied aside to compare with.

What make redid
---------------

Every stage from synthesis to the flow's final database kept its hash, so none was run.
Of the ECO stages, the routing hashes of both ECOs differed (they hold the changed
``flow/eco_route.tcl``), and the final stage's hash of the update ECO differed (E2's last
routing had been run by hand). ``make`` therefore ran, in this order:

=====================================  ==================================================
stage                                  result
=====================================  ==================================================
closing ECO, routing                   one attempt, since the victim list kept with the
                                       placed database already held
                                       ``net:clknet_0_pclk`` (R10's second attempt had it);
                                       18 nets, passes 58, 8, 4, 0; 26 min 29 s, peak
                                       34.5 GB
closing ECO, final stage, views        not run: the routed database was R10's byte for
                                       byte, so their hashes held; the GDS was written
                                       again (it differs only in its date), the hand-off
                                       SDC files were checked again (pass)
own checks, whole sign-off run         ``signoff run signoff/lopburi_bank.toml -j 8``
update ECO, extraction and placement   not run (hashes held)
update ECO, routing                    one attempt with E2's list (``clknet_0_pclk`` and
                                       ``u_apb.irq_mask[1]_reg_QN``, the latter taking the
                                       flow database's guides, FLW-0097); 4 nets, passes
                                       53, 6, 3, 0; 22 min 26 s, peak 34.5 GB
update ECO, final stage and views      run
own checks, whole sign-off run         ``signoff run signoff/lopburi_bank-eco.toml -j 8``
=====================================  ==================================================

Both routed databases (``closing/6_final.odb`` and ``eco/6_final.odb``) are byte for byte
those that R10 and E2 signed off. The update ECO's SPEF differs from E2's only in its date
line, and its six Liberty models and netlist are E2's byte for byte.

Sign-off
--------

Both whole sign-off runs passed with R10's and E2's figures::

  SIGNOFF PASS lopburi_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lopburi_bank-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

======================  ===============================  ===============================
figure                  closing database (R10, H1)       ECO'd database (E2, H1)
======================  ===============================  ===============================
setup at SS             +35.2 ps                         +16.6 ps
hold at FF              +2.0 ps                          +1.5 ps
power                   154.07 mW                        154.6 mW
cell area               11,829 µm²                       11,829 µm²
wire length             694,530 µm                       694,530 µm
======================  ===============================  ===============================

Each run has one check more than in R10 and E2: the record check, not applicable then,
compares the rows that R10 and E2 wrote to ``runs/signoff.csv`` and passed (20 of 20
items). H1 did not pass ``--record``, so the rows are still R10's and E2's. The own checks
of the recipes passed before each run: the supply entry points, the scan shift (27 of 27
on each netlist), the four-state simulation, the start utilisation (47.83%), the SLVT
share (0.15%), and for the ECO'd bank the updated kit, banned cells (0 in use) and the
frozen layout.

After the two-lane bank, ``make signoff`` goes on to the four-lane bank's sign-off
(run C3).

Not done or not checked
-----------------------

* H1 did not start from an empty folder. A rebuild from an empty folder would also run
  both ECOs' placement stages, and each routing stage's victim list would start empty, so
  each routing would need R10's and E2's second attempt as well (about 21 minutes each).
* DRC ran on 117 of the die's 583 windows, as in every run.
