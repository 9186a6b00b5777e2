=============================================
R8: the two-lane bank on the fixed RTL
=============================================

R8 is the first layout of the two-lane bank after the RTL fixes of commit 9eab5cd (the
handshake outputs at the reset edge, the lookup assertion, the firmware entry of the map
buffer). The flow is that of commit 4d2eba2, the released flow with one change: the
floorplan takes the frozen outline from the settings instead of deriving it from the
synthesised area. R8 decided one flow change and was not taken to sign-off.

Outline
-------

The fixed RTL synthesised to 9,643 µm² of cells (67,171 cells in Yosys's count with the 22
macros), against 9,706 µm² for the frozen RTL of 1ee0bed. Derived as before, the die would
have been 522.45 x 104.49 µm, while the outline goal holds 523.80 x 104.76 µm. The
four-lane bank moved the other way (10,672 µm², a derived die of 533.25 x 106.65 µm against
the frozen 531.90 x 106.38 µm). Both banks now read the frozen outline, and their starting
utilisation is 47.8% and 48.2%. The decode block is still sized from the lane area, which
moved the pin channels and the straps by a few tens of nanometres, so the supply entry
points were written again.

Hold at the fill inputs
-----------------------

Global route's repair left +4.9 ps of setup and +6.5 ps of hold. Detailed routing took
42 min 53 s with 8 threads and a peak of 34.6 GB, and reached 0 violations. The final
stage then read::

  worst setup slack 35.2 ps
  worst hold slack -12.7 ps
  total negative hold slack -579.0 ps

and ``signoff run --only slack`` on R8's final database agreed::

  fail hold/func/FF: -0.012349 ns (at least 0), scan_in[5] to g_column[4].u_column.fill_a[10]_reg/SI;
    156 of 30442 endpoints miss, by 0.527 ns in all
  figures: period_ns=0.909 setup_slack_ns=0.033569 hold_slack_ns=-0.012349

Apart from ``scan_in[5]``, the misses are ``cmd_fill`` inputs into the issue queue's fill
registers, at about -7 ps each. Their cells were already RVT, so the routed repair's
flavour swaps could not mend them. Between global route and sign-off these endpoints lost
about 19 ps, where the released run R7 had lost a few.

The cause is the one found on run L3 of the four-lane bank (``runs/c1_four_lane_closure.rst``).
Every port budget counts from the register nearest the tree's mean arrival, picked on the
parasitics that the session holds when the constraints are read. The two-lane stages read
them before any, so the repair before routing timed the fill inputs against another
register than sign-off does. The released bank kept +1.9 ps from the same effect.

Fix
---

``read_flow_constraints``, which estimates the wires, or extracts them on a routed
database, before the constraints are read, moved from the four-lane settings into
``flow/late_settings.tcl`` (commit 18bed14), so that both banks pick the register as
sign-off does from the clock tree on. The four-lane flow does what it did. The two-lane bank
was built again from the clock tree stage as run R9. The late update's ECO had been started
on R8's database and was stopped, since the ECO'd bank starts from the signed frozen one.

Not done
--------

R8 has no views, own checks or whole sign-off run. Only the slack group of sign-off ran on
it.
