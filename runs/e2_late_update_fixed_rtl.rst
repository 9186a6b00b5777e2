==========================================================
E2: the late kit update's ECO on R10's signed-off database
==========================================================

E2 applies the late kit update to the two-lane bank of run R10 (RTL 9eab5cd, closing
database in ``build/lopburi_bank/closing/``) by the ECO stages of ``flow/eco.mk``, with
the ECO's slew repair added during the run (commit 6a44f62). The ECO stages ran on 4
threads and its routing on 8.

What the update cost before any change
--------------------------------------

``flow/eco_extract.tcl`` extracted R10's database with the updated rules and timed it
against the kit's own extraction:

==========================  ======================  ======================
slack, ps                   kit's rules             updated rules
==========================  ======================  ======================
setup at SS, WNS (TNS)      +35.2 (0)               +16.6 (0)
hold at FF / TT / SS        +2.0 / +11.9 / +21.1    +1.5 / +10.6 / +21.4
mark loop at SS             +47.0                   +34.7
tag compare at SS           +119.2                  +106.4
slew misses at SS           0                       19 pins
==========================  ======================  ======================

The update took 18.6 ps at SS, as in E1 (17.8 ps). Unlike R7's database, R10's had no
slew margin left on a few nets: the closing ECO had swapped one driver to SLVT to bring it
to 0.3141 ns, and with 10% more wire capacitance 19 pins went over the 0.32 ns limit, the
worst at 0.343 ns on that same net (an INVx1 driving 90 µm to two loads).

The ECO
-------

``flow/eco.tcl`` replaced no banned cell (there were none). Its first start swapped cells
by flavour for setup and hold and then, with four slew misses left, took the sizing and
buffering branch, which stopped in ``repair_design`` with EST-0104 (inconsistent
parasitics state), the weakness the README lists. The ECO then got a slew repair of its
own: SLVT swaps for slew after the setup swaps, and for a miss that a swap cannot mend,
the next drive strength of the driver in its flavour. Its second start swapped one driver
to SLVT for slew, 29 cells to RVT for hold at FF, and resized the INVx1 to an SLVT INVx2,
which left no slew miss. It wrote the placed database itself, and the incremental global
route of that session had taken the wires and guides off the 61 nets of the swapped
cells. The router's first pass reported 874,892 violations at 30% and was stopped. The
flavour swaps and the new size now go to the swap script that ``flow/eco_swap.tcl``
applies to the frozen database, where only the resized cell is legalised (no cell moved)
and only its two nets get new global routes.

The third start ran through. Its routing needed the retry rule once: the first attempt
ended with three violations (FLW-0093), on ``clknet_0_pclk`` again and on
``u_apb.irq_mask[1]_reg_QN``, both far from the resized cell, and the second attempt
ended clean after four passes (52, 6, 3, 0), in 23 min 17 s and a peak of 34.2 GB. The
ECO's final stage read, with the updated rules::

  SS setup WNS 16.6 TNS 0.0, hold WNS 21.4 TNS 0.0 ps, electrical misses 0
  TT setup WNS 131.7 TNS 0.0, hold WNS 12.1 TNS 0.0 ps, electrical misses 0
  FF setup WNS 194.2 TNS 0.0, hold WNS 1.5 TNS 0.0 ps, electrical misses 0

The whole sign-off run of ``signoff/lopburi_bank-eco.toml`` then failed LVS::

  FAIL  lvs          6 of 7 items passed, 407 s
        fail opens: 1 of 79871 nets open: u_apb.irq_mask[1]_reg_QN (u_apb.request_data[8]_reg/SI
        on V1 at 8.559 45.243 um does not reach u_apb.irq_mask[1]_reg/QN)

and was stopped; the structure check (7 of 7, with the narrowed unread-input allowance),
the frozen check (9 of 9) and the bench, slack, corners, electrical and power checks had
passed by then. The net had no wires at all. Its wires had been taken off as a victim
of the first attempt, and it had no guides, because the closing ECO's routing stage clears
the guides of every net it holds and writes its database so. ``clknet_0_pclk`` still had
its guides from the closing ECO, where it was a victim too. The router routes no net
without guides and reports nothing for it. The routing stage now gives such a victim the
guides of the flow's final database, where its pins are the same, and fails if any net
with two or more pins is left without wires (FLW-0098, commit efde06d; the check fired on
this database).

Sign-off
--------

The route stage was then run again by hand with the rule's own command and the changed
script: ``make eco`` would first have routed the closing ECO again, whose routing hash
holds the same script, and R10's signed-off closing database was kept as it was. With the
victim list of the second attempt (``clknet_0_pclk`` and ``u_apb.irq_mask[1]_reg_QN``, the
latter with the flow's guides) it routed the four nets clean in one attempt (53, 6, 3, 0
violations), left no net without wires, and the final stage read the same slacks as
above. The final stage, the GDS, the views (one session a corner, views and hand-off SDC
checks passed) and the own checks (kit update, no banned cell among 226,542 instances,
outline, pins, fixed cells and supply wiring as in R10's database, SLVT 0.15%, scan shift
27 of 27) were run by their make recipes' commands for the same reason.
``signoff run signoff/lopburi_bank-eco.toml -D build_dir=build/lopburi_bank -j 8
--record`` ended in 24 minutes::

  SIGNOFF PASS lopburi_bank-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

===============================  ====================================  ====================================
figure                           E1 (release 1.1)                      E2
===============================  ====================================  ====================================
setup at SS                      +17.3 ps                              +16.6 ps
hold at FF, TT, SS               +2.6, +12.2, +19.0 ps                 +1.5, +12.1, +21.4 ps
worst slew at SS                 305 ps                                0.3113 ns
static IR drop, VDD and VSS      2.04%, 1.49% at 154.7 mW              2.03% (14.2 mV), 1.43% (10.0 mV) at
                                                                       154.6 mW
cells swapped, resized           0, 0                                  31 by flavour, 1 to a larger size
structure, frozen, LVS           pass                                  pass (7 of 7, 9 of 9, 7 of 7)
routing, DRC                     pass                                  pass (DRC on 117 of 583 windows)
===============================  ====================================  ====================================

The rows of ``lopburi_bank-eco`` in ``runs/signoff.csv`` are this run's, written by
``--record``.

Not done or not checked
-----------------------

* The ECO's sizing and buffering branch still fails on a routed database; this run
  avoided it with the slew repair, and a setup or hold miss left after the swaps would
  reach it.
* DRC ran on a sample of the die's windows, as in every run.
