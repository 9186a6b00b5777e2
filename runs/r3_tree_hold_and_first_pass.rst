=====================================================================
R3: fewer hold buffers, and the first routing pass on the old grid
=====================================================================

R3 is the frozen RTL (1ee0bed) with the flow of ddb30a5, built in a scratch build folder
from synthesis to the first pass of detailed routing. The stages up to placement used 4
threads, the tree, repair and global routing 8, and detailed routing 12. R3 was not
taken further: its first routing pass pointed at the power grid's via stacks, and R4
took the same placement on to GDS with a trial grid that was later taken out.

Stages
------

===========================  ==================================================================
stage                        result
===========================  ==================================================================
synthesis                    68,006 cells, 9,723.9 µm² (R2's record gave 67,783; the
                             synthesis of R3 and R4 gave the same count twice)
placement                    worst setup slack +13.7 ps with ideal clocks, 69,252 cells,
                             11,124 µm², 50.6%
clock tree                   44 gate clones; 460 branches, latest mean 732.4 ps at SS, 437
                             trimmed with 1,678 buffers; 17 of 22 macro clocks later than their
                             target (70 ps before the registers)
repair after the tree        setup -61.8 ps before repair, -3.2 ps after; hold chains at 554
                             shared nets and 3,131 pins, 10,048 buffers, then 335 by repair;
                             setup -12.7 ps, hold -0.3 ps, 53% utilisation
global route                 no overflow, 976,770 µm of wire; setup -89.7 ps before repair,
                             -10.4 ps after setup repair, -50.7 ps (TNS -1.72 ns) after 770
                             hold buffers; hold -0.2 ps; 84,579 cells, SLVT 0.20%
detailed route, first pass   55 minutes on 12 threads, 33.6 GB; 32,535 violations
===========================  ==================================================================

What changed from R2, and what it gave
--------------------------------------

The tree stage was tried three ways on the same placement before the repair stage. A
probe script (not part of the flow) counted the pins that missed hold at FF:

==========================================  ============  ============  ============
tree                                        first         one tree      two levels
                                                          (no split)
==========================================  ============  ============  ============
clock_tree_synthesis                        as in R2      with          as in R2
                                                          -no_insert-
                                                          ion_delay
macro buffer tap above its leaf             one level     one level     two levels
data pins (``D``) missing hold              2,435         6,469         3,044
scan inputs (``SI``) missing hold           311           584           407
macro write data and address missing hold   1,393         none          1,397
worst hold miss (ps)                        -62.7         -170.0        -62.4
==========================================  ============  ============  ============

The first column is the flow of ddb30a5. In the second, the gates became sinks under
the same leaves as registers, and a trim chain at such a leaf delayed the gates'
branches a second time. In the third, the macro buffers started higher, but the longer
wire from the higher net took the gain back.

The scan inputs that miss hold fell from 3,069 in R2 to 311, because the chains now
keep the flops of one clock gate together. The hold chains at the driver of a net whose
every load misses (554 nets, the command fill ports among them) and the margin of 4 ps
instead of 10 took the delay buffers from 29,275 to 10,048.

The worst setup path after global routing is again the tag compare into the lookup
result, through a buffer with 81 loads on ``tag_command[9]`` and one OA211 at 207 ps, a
long wire across the PLRU sets::

    u_request.tag_command[9]_reg/QN         68.4   869.7
    place8157/Y (BUFx10, fanout 81)         35.4   905.1
    u_request.u_plru.g_set[32]...OA211x2   207.2  1112.3
    ...
    u_request.lookup_status[26]_reg/D             1652.1
                                                   -50.7   slack (VIOLATED)

The launching gate (``u_tag_stage_gate``, ICGx1) drives 7.8 fF at a 99 ps slew.

The first routing pass
----------------------

The router's table after the first pass::

    [INFO DRT-0199]   Number of violations = 32535.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    542      0    411      0     71      0     92      0
    EOL                  0    875      0    340      0    243      0     80      0     10      0     11
    Metal Spacing       30    572      0   1648      0    757      0    441      0   1345      0     52
    Recheck             19   4978      0   3246      0    905      0    229      0     79      0      1
    Short                0   1776     57   4663     25    710     61    306     26    191     50     98
    eolKeepOut           0   5259      0    809      0   1122      0    236      0    146      0     23

Global routing had used 25% of the tracks with no overflow, so the violations are
local. Two thirds are on M2 and M3. The grid joined the M1 and M2 rails straight to
every M9 strap (pitch 4.8 µm, 0.4 µm wide), with a via stack at every rail under every
strap; each stack holds a 0.4 µm pad on each of M3 to M7. Those columns, about a sixth
of the strip's width, give the cells below them no way up on M3. This was read from the
grid script and the via sizes; the router's violations were not mapped against the
straps.

The run was stopped at 13:53, at the start of the second pass, since the second pass of
R2 had been slower than its first and would not end within the session.

Tried in R4: the rails end on M5 straps of 0.12 µm at a 5.4 µm pitch, which meet M6
straps, and M6 meets M9 only where they cross. That grid breaks the plan's rule of
straps on M8 and M9 only and was taken out again (see ``r4_routed_and_signed.rst``).
Within the rule, the stacks can only be made fewer or narrower through the M9 straps
themselves, which the static drop budget in the specification's power grid section
would have to allow; that is not done yet.
