=====================================================
C3: the four-lane bank by make at commit 5bc68df
=====================================================

C2 signed off the four-lane bank with the flow of commit f648ca9. The stage scripts were
renamed and moved after it (the closing ECO became ``flow/closing.tcl``, the slew swaps
moved to ``flow/route_settings.tcl``), so every four-lane stage hash changed. C3 builds
the four-lane bank from an empty build folder at commit 5bc68df, by ``make lanes4-place``
and ``make lanes4-groute`` beside run H1 and then by the four-lane part of H1's ``make
signoff`` (``make lanes4-signoff``), on the RTL of 9eab5cd.

The flow
--------

Every figure of the flow is C2's:

===============================================  ==========================  ==========================
figure                                           C2                          C3
===============================================  ==========================  ==========================
global route: setup, hold (ps)                   +5.2, +5.3                  +5.2, +5.3
violations after each router pass                21,599, 2,930, 1,801,       the same
                                                 34, 0
detailed route: time, peak memory                39 min 42 s, 36.5 GB        41 min 30 s, 36.8 GB
routed repair, before: setup, hold (ps)          -2.1, -15.0                 -2.1, -15.0
routed repair, after: setup, hold (ps)           +35.2, -9.9                 +35.2, -9.9
cells swapped to their flavour twin (for hold)   127 (27)                    127 (27)
closing ECO: hold buffers, slew swaps            six in two rounds, none     six in two rounds, none
===============================================  ==========================  ==========================

The closing ECO's routing needed the three attempts that C2's fourth and fifth starts had
made by hand, now by the make rule alone:

#. DRT-1231 on ``u_request.iss_fill[48]_reg/SE``, the pin C2's first start stopped on;
   the rule listed it.
#. The scan enable net routed again; five passes (34, 14, 4, 3, 3) left three spacings
   between VDD and ``clknet_0_pclk``, at C2's places (FLW-0093); the rule listed
   ``net:clknet_0_pclk``.
#. Both nets routed again with the six buffers' nets: three passes (25, 10, 0), 28 min
   57 s, peak 36.3 GB.

The ECO's final stage reads C2's figures::

  SS setup WNS 35.2 TNS 0.0, hold WNS 15.3 TNS 0.0 ps
  TT setup WNS 148.0 TNS 0.0, hold WNS 8.6 TNS 0.0 ps
  FF setup WNS 196.3 TNS 0.0, hold WNS 2.4 TNS 0.0 ps

The cause of the ``clknet_0_pclk`` spacings
-------------------------------------------

The second attempt's report (``eco/reports/eco_route_drc.rpt``) gives the three marks::

  Metal Spacing  VDD, clknet_0_pclk  (17.9460, 28.8990) - (17.9820, 28.9170)  M1
  Metal Spacing  VDD, clknet_0_pclk  (17.9500, 28.8990) - (18.0950, 28.9260)  M2
  Metal Spacing  VDD, clknet_0_pclk  (29.0740, 28.8990) - (29.1110, 28.9260)  M2

``clknet_0_pclk`` carries the clock tree's non-default rule ``CTS_NDR_0`` (spacing 36 nm on
M1 to M3). In the flow's final DEF its wires at those places are the router's tapered pin
connections: ``M1 TAPER ( 17973 28935 ) VIA12``, ``M2 TAPER ( 17973 28935 ) ( 18081 * )``
and the via at ``( 29097 28935 )``. Each mark spans the gap between such a tapered shape
and the VDD rail below it: 18 nm on M1 and 27 nm on M2, at or above the layers' default
spacing of 18 nm but below the rule's 36 nm. The flow's router drew these shapes with the
default rule (its automatic taper at pins) and ended with no violation. The ECO's router
holds the net's wires as they were and measures them against the net's rule, so it reports
a gap that it drew itself. Once the net is listed, the router draws its pin connections
again, tapered, and the marks go. Sign-off's routing check holds non-default nets to the
LEF's spacing, and passes. This was read from one report and the DEF; no probe with the
taper turned off was run, and the ECO's routing stage was not changed in this run, so
every ECO still needs the second attempt.

Sign-off
--------

The recipe's whole sign-off run ``signoff run signoff/lopburi_bank_lanes4.toml -j 8``
ended::

  SIGNOFF PASS lopburi_bank_lanes4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

in 30 minutes, with C2's figures: setup +35.16 ps at SS, hold +1.92 ps at FF, IR drop
2.03% (14.2 mV) on VDD and 1.52% (10.7 mV) on VSS at 164.21 mW, cell area 12,913 µm²,
wire length 737,917 µm, lines 99.3% and branches 99.1%. C2 passed 28 checks; the one more
here is the record check, which compares the rows that C2 wrote to ``runs/signoff.csv``
(20 of 20 items). C3 did not pass ``--record``, so the rows are still C2's. Beside the run,
the views check, the scan shift (27 of 27 on the ECO'd netlist) and the own checks passed:
supply entry points, the updated kit, no banned cell in use (0 of 244,517 instances), start
utilisation 48.23% and SLVT share 0.37% (318 of 85,684 cells).

C2's databases were not kept, so the routed databases were not compared byte for byte;
every figure above is C2's. The picture of C2 (``runs/c2_final.png``) was not drawn again.

Not done or not checked
-----------------------

* DRC ran on 119 of the die's 594 windows, as in C2; the others were not checked.
* The ``clknet_0_pclk`` cause above is read from one report and the DEF, not tested.
