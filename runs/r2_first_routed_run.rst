=====================================
R2: the frozen RTL routed to GDS
=====================================

R2 is the first run of the frozen RTL (1ee0bed) from synthesis to GDS with the flow of
this commit, in ``build/lopburi_bank``. The stages up to placement used 4 threads, the
clock tree, repair and final stages 8, and detailed routing 14.

Stages
------

===========================  ==================================================================
stage                        result
===========================  ==================================================================
synthesis                    67,783 cells, 9,706 µm² (sign-off counts 67,783)
floorplan                    die 523.80 x 104.76 µm, core 521.64 x 102.60 µm, 47.9% utilisation
placement                    worst setup slack +0.3 ps with ideal clocks, 69,380 cells,
                             11,140 µm², 50.6%
clock tree                   47 gate clones, 478 branches trimmed with 2,099 buffers, register
                             latency at SS 768 to 807 ps
repair after the tree        setup -99.0 ps to -14.6 ps; hold: 8,251 pins took 29,275 buffers
                             in chains and repair 358 more; after legalising, setup -56.2 ps
                             (TNS -0.48 ns), hold -2.9 ps, 56% utilisation
global route                 no overflow, 1,058 mm of wire; setup -94.0 ps on 388 endpoints
                             (TNS -8.9 ns) before repair and +5.1 ps after
===========================  ==================================================================

After global routing the worst setup paths all start at ``u_request.tag_command[11]_reg``
and end in the lookup result (``lookup_status``, ``drd_new_row``, ``drd_checked``)::

    -49.8 u_request.tag_command[11]_reg -> u_request.lookup_status[49]_reg
    -33.8 u_request.tag_command[11]_reg -> u_request.drd_checked_reg
    -31.0 u_request.tag_command[11]_reg -> u_request.drd_new_row[63]_reg

This is the tag compare from TAG to LKP, which had +36 ps at placement in P3 with ideal
clocks. Setup repair at global routing took the design to +5.1 ps, and the 896 hold
buffers that repair then added, with the legalisation after them, took it back to
-49.8 ps. The fix planned is a last repair of those paths on the routed database, as a
scripted stage, with hold buffers kept off the tag compare's fan-in.

Hold is the largest cost of the run: 8,251 pins missed hold at FF after the tree by up
to 73 ps, and their delay chains took 29,275 ``BUFx2`` (a third of the cells and about
2,100 µm²). The misses come from 5% OCV on both sides of a tree whose registers sit
about 800 ps from the clock pin at SS, most of it outside the common path: the trim
chains and gate branches differ from register to register. The scan inputs (3,069 pins),
the port inputs and the macros' write data and address (1,730 pins) have almost no logic
of their own to absorb it. A shallower tree (trim chains only where a branch is more
than one step early, and stronger gates driving the branches) is the first thing to try
in the next run.

The repair commands ran slowly: setup repair about 8 minutes after the tree and 20 after
global routing, hold repair 3 minutes for 360 pins after the tree and 19 for 781 after
global routing, all on one thread. A crash in ``hold_delay`` after global routing
(``invalid command name "NULL"``, after 20 minutes of setup repair that were lost with
it) made that stage rely on ``repair_timing -hold`` alone.

Detailed routing started at 09:27 on 14 threads. Its first pass left 36,690
violations::

    Completing 100% with 26626 violations.
    [INFO DRT-0199]   Number of violations = 36690.
    [INFO DRT-0195] Start 1st optimization iteration.

Each tenth of the first pass took about five minutes and of the second about ten, and
the router held 40 to 42 GB, most of the machine's 48 GB. The second pass stood at
29,306 violations 40% of the way through, at 10:51, when the run was stopped because it
could not end within the session. The count is high for a design with no overflow at global routing and
26.8% average use, and the likely cause is the 30,000 hold buffers, placed at their pins
beside scan flops and macro pins, which crowd M1 and M2 pin access. The next run should
first take the hold chains down (the shallower tree above), and route on 8 threads to
halve the memory.

Not done in R2: the end of detailed routing, the final stage, the GDS and the whole
sign-off run.
