==============================================================
L1 and L2: first four-lane placement, tree and global route
==============================================================

L1 and L2 built the four-lane bank from the RTL as it stood before the four-lane map rules
(commit 34a476d, LANES = 4 by synthesis parameter), to learn the outline, the timing and
the grid's drop before those rules were written. They were the first runs of the
``make lanes4-*`` flow: the two-lane stage scripts with ``flow/lanes4_settings.tcl``,
the late update's banned cells dont-use from synthesis on, and the updated layer RC.
Placement ran with 4 threads, the tree, its repair and global routing with 8.

L1: synthesis to placement
--------------------------

Synthesis counted 73,718 cells with the macros (10,445 µm² of standard cells). The
floorplan derived a die of 530.55 x 106.11 µm at 48.1%, and the decode block spanned
281.6 to 334.5 µm. The 24 scan chains hold 13,444 flops, at most 581 in a chain.

Placed timing at SS (ideal clocks, scan flops, clock gates, OCV, the updated RC)::

  worst setup slack -15.8 ps
  total negative setup slack -319.1 ps
  cells 75596, SLVT 0.0%
  cell area 11925 um2, macro area 15952 um2

The worst paths were a scan output (``dq_symbol`` of column 18 to ``scan_out[23]``,
-15.8 ps) and DEC's own logic (``u_decode.dec_checked_reg`` to ``bypass_reg`` and the
20 ``decision_mark`` registers, -15.7 to -13.2 ps), within 2% of the period. The mark
loop, from DEC's decision registers back into them, had +117.3 ps, and the worst path out
of them (into the map control's bubble request) +107.2 ps (``scripts/loop_timing.tcl``).
So the four-lane pipeline needed no RTL change for timing, and the loop has room for the
map rules, which leave it as it is. Stage times: synthesis 92 s, floorplan 12 s, grid
29 s, scan 53 s, global placement 686 s, placement 72 s.

L2: tree, hold repair and global route
--------------------------------------

L2 ran the tree, its repair and global routing on L1's placement, in a copy of the build
folder.

=========================  ================  ==============
stage                      setup WNS (ps)    hold WNS (ps)
=========================  ================  ==============
tree and repair            +5.1              0.0
global route and repair    -1.2              +9.3
=========================  ================  ==============

Global routing had no overflow, with 19.1% of the tracks used (M2 35.1%, M4 29.6%) and
856,390 µm of wire. The regions' mean latencies at SS lay between 496.5 and 515 ps, the
decode block's own tap at 504.1 ps. The tree took 3 minutes, its repair 6 and global
routing with repair 19.

Workload power and drop
-----------------------

``scripts/workload_activity.py`` simulated the main bench's workload run on the netlist of
L2's routed-tree database with the kit's cell models, and dumped 3,000 cycles of READ hits
at full rate (3,000 hits returned in the window, 8 minutes). ``scripts/workload_power.tcl``
read that activity on every one of the 283,131 cell pins, with the typical Liberty and
placement parasitics::

  sequential                             15.10
  combinational                          20.06
  clock network                           7.58
  macros, own models                     67.94
  macro read data nets                    0.62
  total                                 111.31
  with the added share the bank draws 167.31 mW

``scripts/ir_estimate.tcl`` with those powers and the four-lane bump plan::

  VDD worst macro drop  15.3 mV (2.18%) at   85.44  53.23  u_erasure_map.u_sram.u_macro
  VSS worst macro drop  11.2 mV (1.60%) at  518.07  52.85  g_column\[19\].u_column.u_sram.u_macro

This decided the grid: the four-lane bank keeps the two-lane grid, with 5.7 mV of the
21 mV limit left, more than the 2 mV reserve (specification, section Power grid). The
plan's scaled estimate of 20.6 to 22.5 mV had doubled the macros' power with their read
rate, but their models draw 67.9 mW here against 68.5 mW at half the rate in R5. An
earlier pass of the same method on L1's placement, without the tree or hold buffers, gave
158.9 mW and 15.1 mV.

What was not checked
--------------------

The activity is zero-delay (no glitches), from one window of READ hits, and OpenSTA passes
no activity through a macro's read data, so the script starts those nets from their dumped
activity and adds their switching to the macro (0.62 mW). The RTL changed after L1 and
L2, so their figures are of a netlist about 1,000 cells smaller than the frozen one.
