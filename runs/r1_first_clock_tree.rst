==================================================
R1: the first clock trees, skew and the fill gates
==================================================

R1 took the placed database of P3 (RTL 652dfd4, 20 scan chains) through the new clock
tree stage, in four attempts in ``build/r1``. None went on to routing. Each attempt
found one cause, and the fix went into the flow or the RTL before the next.

Scan enable against the built tree
----------------------------------

The first attempt stopped its hold repair after a few minutes with::

    [INFO RSZ-0046] Found 25367 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -757.096 | -6618774.000 | g_column[4].u_column.row_a[3]_reg/SE

The flow leaves ``scan_en`` free during repair (see the P2 and P3 record) with an input
delay of 0 on both clocks. Once the clocks were propagated, that 0 counted from the
clock's source while every scan flop's clock came 600 to 900 ps later, a false hold miss
on each ``SE`` pin. The flow now gives ``scan_en`` the same mean-arrival reference as
the other inputs (``read_flow_constraints`` in ``flow/settings.tcl``).

Gated branches and the stock tree
---------------------------------

The second attempt gave a setup skew of 552 ps between the registers and the clock
gates::

    Clock clk
     925.73 source latency u_request.drd_writer_reg/CLK ^
    -378.41 target latency u_request.u_iss_fill_gate/CLK ^
    --------------
     552.19 setup skew

Fourteen clock gates clock registers spread over 60 to 290 µm of the strip (the fill
data stages hold 512 flops each across all columns). The tree builder gave each of
them a deep tree below the gate and then delayed the ungated registers to match, with
290 delay buffers. The flow now clones such a gate, one copy for every 60 µm of the
strip (44 clones), before the tree is built.

The third attempt, with the clones, still spread the registers' latencies at SS from
580 to 730 ps. Grouped by the gate or leaf above them, the registers of one branch lay
within 2 ps of each other (median), while the branches' means ran from 584 to 705 ps.
``-balance_levels`` and smaller sink clusters changed neither figure. The flow now
measures each branch after the tree is built and puts a chain of ``BUFx2`` at its clock
input that brings its mean to that of the latest branch. The macros, which had loaded
their leaves and arrived up to 60 ps after them, each got a buffer of their own
beside the leaf.

===========================================  ==============  ==============
latency of the ``clk`` registers at SS       attempt 3       attempt 4
===========================================  ==============  ==============
earliest and latest register (ps)            580 to 730      707 to 748
branch means (ps)                            584 to 705      720 to 744
spread within one branch, median (ps)        2               2
buffers added by the trim                    0               1,990
===========================================  ==============  ==============

Fill slot gates
---------------

With the tree trimmed, setup repair started from::

           0* | ... | -627.579 |   -66790.4 |   -22063.0 |    246 | u_request.g_slot\[1\].u_fill_gate_clone_4/ENA

The issue queue's two fill slots were gated by ``cmd_valid``, the command's op and the
write pointer. That is a path from the ports, with 410 ps of the cycle already spent
outside, through the op decoding to six gate clones along the strip, and the gates'
clock inputs come about 100 ps before the registers'. Repair had not finished its first
pass on it after 15 minutes, and the attempt was stopped. The RTL was changed at
1ee0bed: the slot that is next to be written now takes ``cmd_fill`` at every edge while
``cmd_ready`` is high, so its gate's enable comes from registers only. An assertion
checks that such a slot never holds a command still waiting to issue. The bench (15 of
15) and coverage (100% of lines and branches) passed on the change.

To try the later stage scripts, attempt 4's tree was also routed globally with the
repair commands taken out. It had no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total          5770415       1153889           20.00%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 790155 um

and, unrepaired, a worst setup slack of -563.6 ps (the fill slot gates again), a total
of -13.5 ns, and a worst hold slack of -86.4 ps at FF. Those are the figures of R1 in
the table. The final stage and the GDS merge ran on that database to test the scripts;
with no detailed routing there was nothing to extract.

Not done in R1: timing repair after the tree, detailed routing and sign-off. The
figures above come from ``build/r1`` and the scratch scripts that read it, which are not
part of the flow.
