=============================================
R9: the two-lane bank with the reference pick
=============================================

R9 is R8's database built again from the clock tree stage, with the port budgets'
reference register picked on estimated wires, or extracted ones on the routed database,
in every stage from the tree on (commit 18bed14, ``read_flow_constraints`` in
``flow/late_settings.tcl``). The RTL is 9eab5cd, and synthesis, floorplan, grid, scan
and placement are R8's.

Results
-------

===============================================  ===============  ===============
figure                                           R8               R9
===============================================  ===============  ===============
global route: setup, hold (ps)                   +4.9, +6.5       +5.7, +6.4
detailed route: time, peak memory                42 min 53 s,     41 min 49 s,
                                                 34.6 GB          34.8 GB
violations after each router pass                ..               19,612, 2,718,
                                                                  1,619, 49, 6, 6, 0
routed repair, hold at FF before and after (ps)  .., -2.8         -8.0, -2.4
final stage: setup at SS, hold at FF (ps)        +35.2, -12.7     +35.2, -2.4
hold endpoints under 0 at FF                     156 (sign-off)   5 (flow)
===============================================  ===============  ===============

With the reference picked as sign-off picks it, the fill inputs no longer miss. The
routed repair started from -8.0 ps (-51 ps in all) and its RVT swaps left five endpoints
at FF::

  g_column[9].u_column.fill_a[18]_reg -> g_column[9].u_column.dq_symbol[12]_reg    -2.4
  g_column[18].u_column.fill_a[7]_reg -> g_column[18].u_column.fill_a[20]_reg       -2.4
  g_column[9].u_column.fill_a[18]_reg -> g_column[9].u_column.row_data_b[18]_reg   -2.0
  scan_in[5] -> g_column[4].u_column.fill_a[10]_reg                                -1.5
  u_request.iss_fill[54]_reg -> u_request.g_slot[1].fill[47]_reg                   -0.2

The worst is a scan connection: the output of ``fill_a[18]`` drives the scan input of
``dq_symbol[12]`` with no cell between, and the two flops hang on taps 54 ps apart
(283.4 and 337.8 ps at FF). A flavour swap has nothing to act on there, and the repair on
the routed database adds no cell. Since
the final stage reads the SPEF before the constraints, its figure is what sign-off reads
(R8: -12.7 ps in the flow, -12.3 ps by sign-off). These need the delay buffers of a
closing ECO, as the four-lane bank has (``flow/lanes4_closing.tcl``), which the two-lane
bank's stages do not yet run.

Views, own checks and sign-off
------------------------------

The views, their checks and the hand-off SDC check passed, the supply entry points
matched the committed file, the scan shift passed 27 of 27 checks, the start utilisation
was 47.83% and the SLVT share 0.15% (113 of 77,657 cells). The whole sign-off run was
stopped after nine checks, because it had started beside the four-lane ECO's routing
stage and the two together ran out of memory (the router was killed). The nine that had
ended passed: lock, design, size, structure (with the narrowed unread-input allowance),
bench (15 runs, the corner bench among them), placement, crossings, grid and
equivalence. Hold at FF would have failed. R9 is not signed off, and the late update's
ECO was not run on it.
