==========================
lopburi_bank specification
==========================

lopburi_bank is one of the 384 identical data banks of a server processor's shared
cache. It holds 32 KB as 64 sets of eight ways, each way one 64-byte sector. Every
sector is stored as four Reed-Solomon codewords spread over 20 data SRAM macros, one
symbol of each codeword per macro, so a failed macro costs at most one symbol of every
codeword. Every read goes through the same correction path and answers at a fixed
latency, whether it was clean, corrected or uncorrectable.

Beside the data macros the bank has a tag macro with SEC-DED protected entries, an
erasure map that remembers a failed macro per data row, and APB4 registers on their own
clock for error logs, counters and firmware marks. It is built in ASAP7 for a 0.909 ns
clock (1.1 GHz) at the slow corner, with two decode lanes (LANES = 2), 22 SRAM macros
and 66,955 standard cells at synthesis (run P3). The planned size of about 50,000
cells is corrected to that count, for the reasons given under the number of lanes. The
bank is signed off on the kit as installed and then closed again by ECO on a late kit
update.

What is seen at the ports and registers, with the command and status formats, is
specified in *lopburi_bank interface*. This document covers the code, the pipeline and
the physical plan.

Fault model
===========

We assume that most multi-bit failures stay inside one physical array. A defect in a
word line, a sense amplifier or a column circuit can corrupt many bits, but only those
of its own array. Such shared structures are the usual source of multi-bit faults
within one device (*Chip Guard ECC: An Efficient, Low-Latency Method*, section 2), and
in SRAMs the failures of single bits, rows and columns are far more common than the
loss of a whole chip (*Research on Fault-Tolerant Design and Reliability Assessment of
SRAM Storage*, section 4). We therefore give each macro exactly one symbol of each
codeword, the arrangement in which one failed device maps to one erasure position
(*Chip Guard ECC*, section 4).

The correction path has a fixed latency. A decoder that corrects at the same latency
as a clean read lets the pipeline stay a fixed path, with no replay and no variable
response time (*Chip Guard ECC*, section 3). The alternative is a controller that
moves to a separate fix state after a failed check, as in the state machine of
*Research on Fault-Tolerant Design and Reliability Assessment of SRAM Storage*,
section 3.2. We avoid it because a variable latency would break the response order
and the 12-cycle limit.

Without a mark a codeword corrects one bad symbol and detects up to three. Once the
failed macro of a row is marked, the codeword corrects that erasure plus one more bad
symbol and detects a third.

Units
=====

================  ==========================  ==============================================
unit              modules                     contents
================  ==========================  ==============================================
request pipeline  ``lopburi_request``,        issue queue, tag macro, SEC-DED, tag compare,
                  ``lopburi_tag_secded``,     PLRU, victim choice, tag bypass, slot rules
                  ``lopburi_plru``,           and bubbles, tag part of the init sweep
                  ``lopburi_sram_tag``
fill encoder      ``lopburi_encoder``         the four check symbols of each codeword of a
                  (in the check columns)      written sector
data array        ``lopburi_column`` (20      data macro, way select, DQ register, same-row
                  instances),                 bypass, merge and write, data pipeline,
                  ``lopburi_sram_data``       correction, ``rsp_data`` flops
decode            ``lopburi_decode``,         syndromes, PRE, DEC and VAL stages, map
                  ``lopburi_decode_lane``,    decision
                  ``lopburi_gf_pkg``
erasure map       ``lopburi_erasure_map``,    map macro, map SEC-DED, update buffer, write
                  ``lopburi_map_secded``,     history, view, firmware commands, map part of
                  ``lopburi_sram_map``        the init sweep
response          ``lopburi_response``        status pipeline, ``rsp_valid`` and
                                              ``rsp_status``
registers         ``lopburi_apb``             APB decode, ID, IRQ_MASK, interrupt,
                  (``pclk``),                 handshake, CTRL, IRQ_STATUS, counters, logs,
                  ``lopburi_regs``            map commands
                  (``clk``),
                  ``lopburi_apb_counter``
wrappers          ``lopburi_sync``,           synchronisers, reset synchronisers, clock
                  ``lopburi_reset_sync``,     gates
                  ``lopburi_clock_gate``
================  ==========================  ==============================================

The shared constants, the map entry type, the event structures and the status layout
are in ``lopburi_pkg``. The design is one flat level.

Storage
=======

Data
----

Data macro *p* (``fakeram_256x64``, 256 rows of 64 bits) holds position *p* of the
code, for *p* from 0 to 19. Positions 0 to 3 hold check symbols and positions 4 to 19
data symbols. Sector byte *b* (0 to 63) is data symbol *j* = *b* mod 16 of codeword
*k* = *b* / 16, stored at position *p* = *j* + 4. A macro therefore holds 4 bytes of a
sector, one from each codeword.

A macro row holds two ways of one set. The row address is {set, way[2:1]}, 8 bits.
The way with way[0] = 0 uses bits [31:0] and the way with way[0] = 1 bits [63:32].
Inside a 32-bit half, codeword *k* uses bits [8k+7:8k].

The macros have no write mask, so every data write reads the whole row first and
writes it back with the new half merged in. The partner half is written back exactly
as it was read, without correction. A write therefore never changes what the other way
of the row holds, errors included.

Tags
----

The tag macro (``fakeram7_64x256``) has one 256-bit row per set. Way *w* occupies bits
[32w+31:32w]. An entry holds tag[23:0] in bits [23:0], valid in bit 24, dirty in bit 25
and six Hsiao check bits in bits [31:26] (check bit *i* in bit 26+i).

Every FILL, and every WRITE or INVAL that hits, writes the whole tag row of its set at
*t* + 3, where *t* is its issue edge (see the pipeline below). We call these tag-writing
commands.

A FILL whose tag is already present in a valid entry takes that way as its victim, so
refilling a sector replaces it in place and a set never holds two valid copies of a tag.
Two copies could only come from a tag entry with three or more bad bits that SEC-DED
miscorrects into a copy of another entry. LKP then uses the lower of the two ways, as
for any hit.

Replacement is tree pseudo-LRU, 7 bits per set, 448 flops in total. The state is kept
in flops, not in the tag macro, and is read and updated in LKP.

Map entries
-----------

The erasure map (``fakeram7_256x32``) has one 32-bit entry per data row.

=======  ==========  ===================================================
bits     field       meaning
=======  ==========  ===================================================
[0]      mark_valid  the row has a marked position
[5:1]    mark_pos    the marked position, 0 to 19
[10:6]   cand_pos    the position that the count refers to
[18:11]  count       corrections seen at cand_pos, saturating at 255
[24:19]  check       Hsiao (25,19) check bits, check bit *i* in bit 19+i
[31:25]  zero        written 0, ignored on read
=======  ==========  ===================================================

Pipeline
========

One entry issues per cycle at most. Edges are counted from the issue edge *t*, at which
the tag macro samples the command's set. A command is accepted (``cmd_valid`` and
``cmd_ready`` sampled high) at *t* - 1 or earlier.

====  =====  ===============================================================================
edge  stage  work done before the edge
====  =====  ===============================================================================
t-1   ACC    command and its fill data into the issue queue
t     ISS    tag macro read
t+1   TAG    SEC-DED on the eight entries, corrected row registered, tag bypass from a
             write of the set issued two slots earlier
t+2   LKP    compare, hit and way, PLRU update, victim, new tag row for commands that write
             it, tag bypass from a write issued one slot earlier
t+3   DRD    20 data macros and the erasure map read at row {set, way[2:1]}, new tag row
             written for a tag-writing command, check symbols encoded from ``drd_fill``
t+4   DQ     way select, 32 bits registered under each macro, map entry registered, same-row
             data bypass
t+5   SYN    16 syndromes (four per codeword) registered in the decode block
t+6   PRE    everything that does not depend on the mark (det, n1, n2, and for each position
             the single-error test, the root test and det·α^p + n1), map view registered,
             merged data row written for a WRITE or FILL
t+7   DEC    mark select, locate, results, map decision registered
t+8   VAL    error values and one-hot positions registered and sent to the columns
t+9   RSP    corrected data and status registered into the response flops
====  =====  ===============================================================================

The table gives the stages at LANES = 4, where the receiver samples the response at
*t* + 10. A command that does not wait in the issue queue then has a latency of 11
cycles, and no command waits more than one cycle, so the latency is at most 12 with or
without a correction.

At LANES = 2, the value built, each lane decodes codewords 0 and 1 in one cycle and
codewords 2 and 3 in the next. The second pair follows the first by one cycle through
SYN, PRE and DEC, VAL moves to *t* + 9 and RSP to *t* + 10, and the receiver samples at
*t* + 11. No command waits in the issue queue, so every command has a latency of exactly
12 cycles. The decision of DEC covers all four codewords and is made in the DEC cycle of
the second pair.

Every command, hit or miss, passes the stages at the same pace and never stalls, which
keeps the responses in acceptance order without a reorder buffer.

Slots, bubbles and bypasses
===========================

Issue slots
-----------

Every edge of ``clk`` is one issue slot. The following rules fix what issues in it.

#. At most one entry issues in a slot, either a command or a map bubble, and entries
   issue in the order in which they were accepted.
#. A WRITE, FILL or INVAL issued at *t* makes slot *t* + 3 unavailable to commands. The
   tag macro can be written at *t* + 3, and for a WRITE or FILL the data macros are
   written at *t* + 6, which is the DRD of that slot. The slot is blocked by the op
   alone, before the lookup is known, so a WRITE or INVAL that misses still costs it.
   The tag row itself is written only for a FILL, a WRITE hit or an INVAL hit. A waiting
   map bubble may take the blocked slot.
#. ``cmd_ready`` comes from a flop, so the bank decides one edge ahead whether a command
   taken at the next edge can issue in time. The rule depends on LANES and applies once
   the init sweep has ended.

   * At LANES = 4, ``cmd_ready`` is high at edge *e* + 1 exactly when the entries still
     queued after edge *e* and one new command all find free slots, the new one at
     *e* + 2 or *e* + 3, and the map's update buffer has room for the new command (see
     Writes and drops), unless a map bubble takes that edge (rule 4). The issue queue
     holds two entries, and no command waits more than one cycle. When the buffer has
     no room, ``cmd_ready`` is held low until the issue queue is empty, so that a slot
     without a read follows and no command already accepted is delayed.
   * At LANES = 2, ``cmd_ready`` is high at edge *e* + 1 exactly when the queue is empty
     after edge *e*, slot *e* + 2 is free and ``cmd_ready`` was low at edge *e*, unless
     a map bubble takes that edge (rule 4). It is therefore never high at two edges in
     a row, and every command issues at the edge after the one at which it was taken.

#. When the map control raises ``bubble_request`` and no bubble is in flight, the next
   chance to accept goes to a bubble instead of a command, and ``cmd_ready`` is low at
   that edge. At LANES = 4 every chance to accept goes to a bubble while a mark change
   waits in the update buffer, however many bubbles are in flight (``mark_waiting``). A
   firmware command or firmware entry still takes one bubble at a time. The bubble
   issues in a slot of its own and reads no data at DRD. A bubble must issue within 8 cycles of
   the request. The bench runs measured at most 7 cycles at LANES = 4 and 2 at
   LANES = 2 before the four-lane rules of Writes and drops were built.

As an example at LANES = 2, a WRITE taken at edge 0 issues at 1 and blocks slot 4.
``cmd_ready`` is low at 1 and high at 2, so a READ taken at 2 issues at 3. At edge 4
``cmd_ready`` is high again because slot 5 is free, and a READ taken then issues at 5.
If both READs are to the written sector, the first gets the new tag row and data by
bypass and the second reads them from the macros.

Free map slots
--------------

The request pipeline tells the array at DRD whether the slot reads the data macros and
the map (``drd_read``), whether it writes its data row three cycles later
(``drd_write``) and whether its data is returned (``drd_checked``, equal to data_valid
of the response). ``drd_read`` is 0, which leaves the map free, for an idle, blocked or
bubble slot, for a READ, WRITE or INVAL that misses, for an INVAL hit on a clean line
and for a reserved op. Every FILL reads its row, since the write merges into it, and so
does a WRITE hit. ``drd_write`` is set for a WRITE hit and for every FILL. Count
updates use free map slots only and never ask for a bubble.

A slot is free only when it reads no data. An INVAL hit on a dirty line and a FILL
with a valid dirty victim return corrected data, so they read the map at DRD and decide
in DEC like a READ hit. If their slot were used for a map write instead, a marked row
would be decoded without its mark, and a read of a failed macro with one more bad symbol
would come back uncorrectable instead of erasure-corrected.

Bypasses
--------

A younger command never stalls behind an older one to the same set or row. It takes
the older command's result by bypass.

=========  =================================================================================
what       rule
=========  =================================================================================
tag row    A command takes the new tag row of a tag-writing command to its set issued one
           or two slots before it, instead of the row it read from the macro. The row of a
           writer issued two slots earlier is taken in TAG from the DRD register, and that
           of a writer issued one slot earlier in LKP. When both qualify, the later writer
           wins. A command issued four or more slots after the writer reads the written row
           from the macro.
PLRU       The state is read and updated in LKP with a bypass of the pending update, so
           each lookup sees the update of the command before it.
data row   A read at DRD slot *s* takes, newest first, the merged row of a same-row write
           read at *s* - 1, then that of one read at *s* - 2, and otherwise the macro
           output. The bypass carries the whole row, whichever way the write was to, and
           the way is selected after it. A write read at slot *w* writes its row at
           *w* + 3, a slot with no read.
map entry  DEC takes the row's entry from the view described under the erasure map below.
=========  =================================================================================

A bypassed row is a row that was never read from a macro. Faults that a macro adds on
a read do not appear in it. A tag row that a command writes is built from the corrected
row (see the tag section), so the bypassed tag row has no corrected entry, and any
uncorrectable entry in it stays uncorrectable.

Reed-Solomon code
=================

Field and generator
-------------------

Symbols are bytes of GF(2^8) with the primitive polynomial x^8 + x^4 + x^3 + x^2 + 1
(0x11D) and α = 0x02. Position *p* has the locator α^p. A codeword *c* satisfies
c(α^i) = 0 for *i* = 0 to 3, so its generator polynomial is

.. math::

   g(x) = \prod_{i=0}^{3} (x + \alpha^i) = x^4 + \mathtt{0F}\,x^3 + \mathtt{36}\,x^2
   + \mathtt{78}\,x + \mathtt{40}

with coefficients in hexadecimal.

Encoder
-------

The data symbols d_0 to d_15 sit at positions 4 to 19 and form
m(x) = Σ d_j x^j. The check symbols c_0 to c_3 are the coefficients of the remainder of
x^4 m(x) divided by g(x), c_i at position *i*. Each check bit is a fixed XOR of at most
76 data bits. The encoder is one combinational block per codeword (``lopburi_encoder``).
The encoders sit in the check columns, where each column keeps the trees of its own
check symbol for the four codewords. They encode in the DRD cycle from ``drd_fill``,
the fill data registered in the request pipeline, and the check symbols are registered
at DQ.

Syndromes
---------

For a received word *r*, S_i = Σ_p r_p α^(ip) for *i* = 0 to 3. Each syndrome bit is
the XOR of at most 86 received bits (20 for S0), so a balanced tree of two-input XORs
is 7 levels deep (5 for S0). These trees gather one symbol from every column, so they
run along the strip to the decode block.

Decode rules
------------

PRE computes from the syndromes alone

.. math::

   \mathrm{det} = S_1^2 + S_0 S_2, \quad n_1 = S_0 S_3 + S_1 S_2, \quad
   n_2 = S_1 S_3 + S_2^2

and for every position *p* the single-error test
(S0 ≠ 0, S1 = α^p S0, S2 = α^p S1, S3 = α^p S2), the root test
det·α^(2p) + n1·α^p + n2 = 0, and the value det·α^p + n1. None of this depends on the
mark, so the mark enters DEC only as a one-hot select over 20 precomputed results and
no inversion sits on the locate path.

The two-error locator is L(X) = det·X² + n1·X + n2 with X = α^p, so its roots are the
error locators themselves and not their inverses (σ1 = n1/det, σ2 = n2/det). With one
root at α^m the other root α^p satisfies det·α^p + n1 = det·α^m.

The rules are applied in this order. The first that matches gives the result.

======  ===============================================  ==================  ==========
mark    condition                                        result              correction
======  ===============================================  ==================  ==========
any     S0 = S1 = S2 = S3 = 0                            0 clean             none
none    the single-error test holds at a position *p*    1 corrected         r_p + S0
none    anything else                                    3 uncorrectable     none
at *m*  the single-error test holds at a position *p*    2 if *p* = *m*,     r_p + S0
                                                         else 1
at *m*  the root test holds at *m*, det ≠ 0, and         2 erasure-          r_p + e_p,
        det·α^p + n1 = det·α^m for a position *p* in     corrected           r_m + e_m
        0 to 19 with *p* ≠ *m*
at *m*  anything else                                    3 uncorrectable     none
======  ===============================================  ==================  ==========

The two values are e_p = (S1 + α^m S0) / (α^p + α^m) and e_m = S0 + e_p. VAL computes
them with one inversion and one multiply and sends, per codeword, two one-hot position
vectors and two values to the columns, which add them to their symbols at RSP. Only
data positions reach ``rsp_data``. A correction at a check position still gives
result 1 or 2 and still counts for the map.

Because S = 0 is tested first, a clean read of a marked row is clean (result 0), and a
mark on a healthy macro changes nothing for reads that have no error.

Without a mark, the code has distance 5 and every pattern of up to three bad symbols
gives result 1 (one symbol) or 3. With a mark, the erasure plus one more bad symbol is
corrected and the erasure plus two more bad symbols gives result 3. Four or more bad
symbols can be miscorrected, as with any distance-5 code.

Example
-------

Take a codeword whose data symbols are 0x01 to 0x10 (0x01 at position 4, 0x10 at
position 19). Its check symbols at positions 0 to 3 are 0xDB, 0xCA, 0x09 and 0x08.

=================  ====  ===========  =========  =================  ======
errors added       mark  S0 S1 S2 S3  det n1 n2  corrected          result
=================  ====  ===========  =========  =================  ======
none               none  00 00 00 00                                0
5A at 9            none  5A 18 4A 9F             9 by 5A            1
FF at 7, 21 at 15  7     DE F0 AB 0C  9B E5 16   7 by FF, 15 by 21  2
FF at 7, 21 at 15  none  DE F0 AB 0C                                3
=================  ====  ===========  =========  =================  ======

In the third row the root test holds at 7 and det·α^15 + n1 = det·α^7 locates the
other error at 15. The fourth row has no position that passes the single-error test.

Tag and map SEC-DED
===================

Tag entries use a Hsiao (32,26) code and map entries a Hsiao (25,19) code. Data bit *d*
of a tag entry is entry bit *d* (tag, valid, dirty), and data bit *d* of a map entry is
entry bit *d* (mark_valid to count). The H-matrix column of data bit *d* is a 6-bit
vector. For (32,26) the columns are the 20 vectors of weight 3 in increasing order
(*d* = 0 to 19) followed by the 6 of weight 5 in increasing order (*d* = 20 to 25). For
(25,19) they are the first 19 vectors of weight 3 in increasing order. Check bit *i*
is the XOR of the data bits whose column has bit *i* set.

=========  =============================
data bits  columns (hexadecimal)
=========  =============================
0 to 9     07 0B 0D 0E 13 15 16 19 1A 1C
10 to 19   23 25 26 29 2A 2C 31 32 34 38
20 to 25   1F 2F 37 3B 3D 3E
=========  =============================

The (25,19) code uses the first 19 columns (07 to 34). On a read, the syndrome is the
check bits read XOR the check bits recomputed from the data bits read. A zero syndrome
is clean. A syndrome equal to the column of a data bit flips that bit, and a unit
vector marks an error in a check bit. Both count as corrected. Any other syndrome is
uncorrectable. Every column has odd weight, so any two-bit error gives an even,
non-zero syndrome and is never taken for a single error.

The all-zero word is a codeword of both codes, so an entry with all data bits 0 is
written as 32 zero bits. As an example, a tag entry with tag 0x000001, valid 1 and
dirty 0 has data bits 0 and 24 set, check bits 07 XOR 3D = 3A, and reads 0xE9000001.

A tag entry that is uncorrectable is never a hit, and a FILL counts it as invalid when
it chooses its victim. How hits, victims and uncorrectable victims are reported is
given in *lopburi_bank interface*, section Commands and Responses.

A tag-writing command rewrites all eight entries of its row, even when its own entry
does not change. Its own way is written fresh and the other seven are written from the
corrected row, so a single-bit error in any of them is removed. An uncorrectable entry
that the command does not replace is written back exactly as it was read and stays
uncorrectable. A tag row that only gets read is never rewritten, so a single-bit error
in it stays and is reported again at every lookup until a command writes that set. One
lookup can raise both tag events, and a reserved op reads no tag row and raises none.

A map entry read with a single-bit error is used corrected, and the error is left in
the map. An uncorrectable map entry is taken as clear (all zero). It raises the
map_error event and is rewritten clear, both only when nothing newer for the row (see
the view below) hides the bad copy.

Erasure map
===========

Policy
------

The map decision is made in DEC for every checked read, which is a read whose data is
returned (a READ hit, a FILL of a valid and dirty victim, an INVAL hit on a dirty
line). Other reads never touch the map, the counters or the logs. The decision starts
from the newest view of the row's entry and changes it as follows.

For a row without a mark:

#. If any codeword is uncorrectable, or the codewords that corrected (result 1)
   disagree on the position, the entry is left unchanged.
#. If the correcting codewords all name position *p*, and *p* equals cand_pos with
   count above 0, the count goes up by one and saturates at 255.
#. Otherwise cand_pos becomes *p* and the count becomes 1.
#. After the update, if the threshold (CTRL.MARK_THRESHOLD) is not 0 and the count is
   at least the threshold, mark_valid becomes 1 and mark_pos takes cand_pos. This is
   the mark_set event.

A clean read changes nothing. A threshold of 0 disables marking, and the count still
saturates at 255. A threshold of 1 marks a row at its first correction.

For a row with a mark, reads never change the entry. A correction at any position other
than the mark, including the second symbol of an erasure correction, and any
uncorrectable codeword raise the marked_row_error event. The reads still count in the
correction counters and are logged like any other.

Firmware can read an entry, set a mark at a position (mark_valid = 1, mark_pos and
cand_pos take the position, the count is kept) and clear an entry to all zero, through
``MAP_CMD``.

Writes and drops
----------------

An entry is written only when it changes. Read-driven updates wait in an update buffer
of general entries, four at LANES = 2 and eleven at LANES = 4, with one more entry kept
for a firmware command so that a command never waits for room. The buffer holds at most
one entry per row, and at most one update is inserted at each edge.

#. An update of a row that is already buffered replaces that entry, except at the edge
   at which the firmware entry is written: an update of its row then takes a general
   entry, and the firmware entry leaves. Replaced in place, it could stay for as long as
   reads of its row decide at every free slot, and the next firmware command, which
   waits for it to be free, would never read its row.
#. An update of a new row takes a free entry, or the entry that is being written to the
   map at the same edge.
#. When there is no room, the update is dropped, counted in ``CNT_DROPPED`` and the
   count_dropped event is raised. A mark change first pushes out the lowest entry that
   holds only a count update, and that lost count is the one counted.

At LANES = 2, the value built, the buffer never holds more than two entries, so nothing
is ever dropped or pushed out. Commands and bubbles issue only at every other edge, and
the slot that a tag write blocks never falls on one of those edges, so after a core
reset DRD reads the map only in cycles of one parity. A firmware command reads its row
only in a free cycle that follows a cycle without a map read. Taking the cycles in
pairs, each pair starting with a cycle in which DRD may read, at most one cycle of a
pair therefore reads the map, and the other is free and writes a buffered entry if there
is one. Each map read inserts at most one new row, 6 cycles later for a read (its
decision or its clear rewrite) and 5 or 6 cycles later for a firmware command (its
change, or the clear rewrite when it changes nothing). The buffer bound check of
``make model`` goes through every sequence of cycles that these rules allow, taking
every insert as a new row, and finds at most two entries. When DRD may read in cycles of
either parity, though never in two in a row, the same search overflows the five entries.
The review testbench watches the map control from inside and asserts the single parity,
the bound of two and that no update is dropped in every run on the RTL.
``lopburi_erasure_map`` also asserts that at most three mark changes are buffered at
LANES = 2, which the bound implies.

At LANES = 4 a read can issue in every slot, so the map is free only in bubbles, misses,
blocked slots and idle cycles, and nothing is dropped there either. The accept stage
reserves a general entry for every command it accepts:

* A command is in flight from the edge at which it is accepted until its slot's insert
  edge *t* + 8. Every accepted command counts, whatever its op, since the lookup is not
  known at acceptance, and a bubble does not count.
* ``cmd_ready`` is high at edge *e* + 1 only if the free general entries after edge *e*
  are at least the commands in flight after edge *e* plus one. When that fails,
  ``cmd_ready`` is held low until the issue queue is empty (rule 3 of Issue slots).

Each insert belongs to a command in flight or to a firmware command, which has its own
entry, so the free general entries never fall below the commands in flight and every
insert finds room. The clear rewrite of a firmware command's read of an uncorrectable
entry belongs to no command, so at LANES = 4 it is left out, and the next checked read
of the row finds the bad entry again and rewrites it. Taken as a general entry, as at
LANES = 2, it would hold an entry that no command reserved, and the four-lane buffer
search of ``make model`` then finds the free entries one below the commands in flight
after 12 edges. A command accepted at edge *a* with no wait inserts at *a* + 9, so
nine commands are in flight after each edge at full rate, and the new one makes ten.
Eleven general entries let one row that keeps changing (two failed macros in one row,
or corrections alternating between the two ways of a row) hold its merged entry while
reads go on at full rate without a throttle. A count update still never asks for a
bubble. It is written in a free slot, and under full-rate reads the throttle makes that
slot when the buffer fills.

A mark change or a firmware entry still asks for a bubble, and at LANES = 4 every
chance to accept goes to one while a mark change waits (rule 4 of Issue slots). Rows that keep
changing across many rows cost free slots: with a failed macro, each row until it is
marked, and with marking disabled (threshold 0) each row until its count saturates at
255. The four-lane bench (``tb/lopburi_lanes4_tb.sv``, on the RTL of commit 368c99e)
measured these rates under READ hits at full rate over all 256 rows:

=====================================================  ==========  ============  =========
case                                                   READ hits   cycles        GB/s
=====================================================  ==========  ============  =========
failed macro, threshold 2 (every row marks)            3,512       4,110         60.2
failed macro, threshold 0 (no row marks, 163 of 256    66,512      129,377       36.2
rows reached a count of 255)
two failed macros in one row                           2,000       2,000         70.4
corrections alternating between the ways of a row      3,000       3,000         70.4
=====================================================  ==========  ============  =========

The two failed-macro runs (``+test=failed_macro`` and ``+test=failed_macro_off``, seed 1)
read every line of the 64 sets once in a random order, and then lines picked at random,
3,000 more at threshold 2 and 66,000 at threshold 0. The rates depend on that order.

In every run ``CNT_DROPPED`` stayed 0 and each row's entry was the one the rules give
(marked at the failed position at threshold 2, the exact count at threshold 0). The last
two cases never hold ``cmd_ready`` low. ``lopburi_erasure_map`` asserts at LANES = 4 that
no update is ever dropped, and ``lopburi_request`` that the free general entries never
fall below the commands in flight.

The buffer bound check of ``make model`` also goes through every sequence of edges that
the four-lane rules allow (commands accepted or not at every edge, tag-writing commands
that block a slot, bubbles, idle slots, firmware reads with and without a change), takes
every insert as a new row and applies the reservation. With eleven general entries it
explores 466,046 states and finds at most eight entries held, no update dropped and the
free entries never below the commands in flight, and a row that changes under reads at
full rate is never throttled. With ten entries that row is throttled at 19 of 200 edges,
without the reservation an update is dropped after 21 edges, and with a firmware read's
rewrite in a general entry the free entries fall below the commands in flight after 12
edges. Eleven is the smallest number that passes.

Neither lane count drops an update under these rules, so ``CNT_DROPPED`` stays 0. The
register and its event are kept as a check, and the rest of this section says what they
would count. ``CNT_DROPPED`` counts the updates that found no room, a count update
dropped or a mark change that pushed out a count-only entry. It is not the number of count increments
lost, and software must take a row's count as advisory:

* A pushed-out entry can hold several increments of its row, merged while the entry
  waited, or the clear rewrite of an uncorrectable entry. All of it is lost at once and
  counted once.
* A read or ``MAP_CMD`` of the row that registered its view (see below) at the edge of
  the loss has already taken the lost update, from the decision register for a dropped
  update or from the buffer for a pushed-out entry. It decodes with it and builds its
  own update from it, so increments reported as dropped can still reach the map. A
  ``MAP_CMD`` read in that position returns them in MAP_DATA, and a set keeps them.
* A count can fall short of the corrections seen at cand_pos only after COUNT_DROPPED
  was set, and then by any number of increments. It never exceeds them. Each increment
  lost delays the row's mark by one correcting read.

A mark change or a firmware change is never pushed out, and a pushed-out entry holds no
mark change, so a push-out never changes the mark that a read decodes with. The map path
model first checked that every read decodes with the sequential entry and failed on the
second case above. In its shortest trace (10 cycles) reads of three rows decide a mark
change, a count and a mark change. The model's two general entries hold the first mark
change and the count when the second mark change arrives and pushes out the count, and a
read of the count's row is in PRE at that edge and keeps the count that ``CNT_DROPPED``
reports. The model now checks the rules of this section instead (*Reference model and
protocol models*, section Murphi models).

The clear rewrite of an uncorrectable entry takes a free entry if one exists. It is
left out when the row is buffered or was written in the last two slots, since a newer
entry then exists, and also when no entry is free. In that case the next checked read
of the row finds the bad entry again.

Map port and firmware commands
------------------------------

The map has one port, which is used in this order:

#. during the init sweep, a write of zero at ``init_row``,
#. on ``drd_read``, the read of ``drd_row``,
#. in any other slot, the read of a waiting firmware command,
#. else one buffer write, the firmware entry first, then mark changes, then count
   updates, the lowest entry first within each group.

An entry leaves the buffer at the edge at which it is written. The map control raises
``bubble_request`` while a firmware command waits for its read slot or while a mark
change or a firmware entry is buffered. Count updates never ask for a bubble.

A firmware command (``MAP_CMD``) reads its row in a free slot and then passes DQ, SYN,
PRE and DEC like a read. In DEC it builds its result from the same view as a read and
stands in for the decision of its slot, so a set or clear also replaces the row's
buffered entry. Without that, an older buffered count would later overwrite the new
mark. At LANES = 2 the slot before the command's read slot must also hold no read,
because that read decides one cycle later. A read costs one free slot and a set or
clear two (the read and the write). ``map_cmd_done`` is raised 4 cycles after the read
slot. A ``MAP_CMD`` read returns the entry as the next read of that row would see it,
buffered update included, except that a count pushed out at the edge of its view is
returned and then lost (see Writes and drops).

The view
--------

A read takes the map entry at DRD, in slot *s*, but the entry can change before the
read decides in DEC. The map control therefore registers a view of the row at the end
of PRE (*t* + 6, which is *s* + 3), taken from these sources, newest first:

#. a firmware set or clear of the row whose read slot was *s* - 1, decided in the same
   cycle,
#. the decision registered at *s* + 2 (by the read issued two slots earlier), or a
   firmware change registered at that edge,
#. the row's entry in the update buffer,
#. the map write at *s* + 2, then the one at *s* + 1 (the write history),
#. the copy read at *s*, corrected, with an uncorrectable copy taken as clear.

DEC uses its own decision of the previous cycle when it was for the same row, which
covers the read issued one slot earlier, and the view otherwise. Every update is built from the
result. At LANES = 2 the decision is registered one edge later, in the read's second
pass.

The write history is two slots deep because those are the only writes that neither the
copy nor the buffer holds. A write at *s* + 1 or *s* + 2 is missing from the copy and has
left the buffer when the view is built, a write at *s* + 3 or later is still in the
buffer, and an older one is in the copy. The plan kept the last four map writes. The
model check of the map path showed that the two slots are needed and enough. With one
slot it found a counterexample, a read whose copy predates an entry written at *s* + 1
and released from the buffer, which then finds the entry nowhere.

A new mark is registered at the end of DEC and selects the marked result in the DEC of
the next read of that row, even when that read issued one cycle later. That loop is a
one-hot select and a few gates, and it must close at the slow corner in place.

Initialisation and reset
========================

Both resets are asynchronous active-low inputs. Each passes through a two-flop
synchroniser in its own domain, for assertion as well as release, and is used as a
synchronous reset there, because no ASAP7 scan flop has an asynchronous reset. A reset
input must therefore stay low for at least two edges of its own clock.

Core reset
----------

While the synchronised ``rst_n`` is asserted, every ``clk``-domain register takes its
reset value, the commands in the pipeline and the issue queue are dropped with no
response, and ``cmd_ready`` and ``rsp_valid`` are low. The PLRU state resets to 0, and
``rsp_status`` resets to 0, so no field is unknown before the first response.

``init_active`` is high during the reset and for 256 cycles after it, while
``init_row`` counts from 0 to 255. In each of these cycles the map row ``init_row`` is
written as zero, and for rows below 64 the tag row of that number as well. An all-zero
word is a codeword of both SEC-DED codes, so these are clear map entries and invalid tag
entries with correct check bits. The data macros are not cleared, as no tag points at
them. ``cmd_ready`` rises one cycle after the sweep ends.

While the core is in reset or sweeping, core-bound APB requests complete with
``apb_pslverr`` and no effect, as described under the handshake below. The
``pclk``-domain registers are not affected by a core reset.

APB reset
---------

An APB reset alone resets the ``pclk`` domain only. IRQ_MASK returns to 0, so
``apb_irq`` goes low. The core keeps serving commands, and its registers, counters,
logs and map keep their contents. A core-bound request in flight when the APB reset
asserts may or may not take effect in the core, and it is never answered.

Handshake
---------

A core-bound APB access reaches the core by a request toggle with held data
(``request_address``, ``request_write`` and ``request_data``), and the answer comes back
by an answer toggle with held data (``answer_data``). Each side also tells the other
that it is up, the core by ``core_up`` and the APB side by ``apb_up``.

The APB side starts a core-bound transfer only when it is out of reset and has settled
(see below), the synchronised ``core_up`` is high and ``request_toggle`` equals the
synchronised answer toggle. The toggle flips and the held request flops load at the
same edge. The transfer ends without error when the synchronised answer toggle equals
the request toggle again, and with ``apb_pslverr`` if the synchronised ``core_up``
falls first.

The core takes a request when ``core_up`` and the synchronised ``apb_up`` are high, it
is not busy with an earlier one, and the synchronised request toggle differs from its
answer toggle. It samples the held request at that edge and executes it one cycle
later. A read loads ``answer_data`` and flips the answer toggle at the same edge.

The two resets are handled as follows.

* Core reset alone. The core registers reset and ``core_up`` falls. The answer toggle
  and ``answer_data`` have no reset and keep their values. The APB side ends a waiting
  transfer with ``apb_pslverr`` once it sees ``core_up`` low, and starts no new one.
  When the init sweep ends, the core copies the synchronised request toggle into its
  answer toggle and raises ``core_up`` in the same cycle, so a request left over from
  before the reset is neither performed nor answered.
* APB reset alone. The APB flops reset (``apb_pready``, IRQ_MASK, ``apb_irq``, the
  transfer state and ``apb_up``), while ``request_toggle`` and the held request flops
  have no reset and keep their values. Seeing ``apb_up`` low, the core stops taking
  requests and holds its answer toggle at 0. It finishes a request it has already taken
  but does not answer it. After the reset a settle counter runs on ``pclk``. At 20 the
  APB side copies the synchronised answer toggle into ``request_toggle``, once, and at
  31 it raises ``apb_up``. Until then core-bound accesses wait.

The plan had each side copy the other side's synchronised toggle on leaving reset. The
model check of the handshake found a counterexample to that rule. Power-up can leave the
request toggle at 0 and the answer toggle at 1. The core copies 0 at the end of its
sweep, the APB side copies the stale 1, and the core then takes a request that nobody
issued. In the rules above each side copies only a toggle that is known to be still.
The core copies at the end of its sweep, which outlasts the crossing of its reset into
the ``pclk`` domain, and the APB side copies from a core that holds its toggle at 0
while it sees the APB side down.

No port accepts a transfer while the logic behind it is in reset. ``cmd_ready`` is low
during a core reset and the sweep. During an APB reset ``apb_pready`` is low and no
transfer completes. Each of ``cmd_ready``, ``rsp_valid`` and ``apb_pready`` is its flop
ANDed with the inverted synchronised reset of its domain. The reset clears the flop only
at the edge after it rises, and without the gate a command or APB transfer could be
taken at that edge, into logic that is being reset. The gate takes its reset from the
synchroniser's second stage, since the first stage may feed nothing but the second.

Number of lanes
===============

LANES sets the number of decode lanes and takes the value 2 or 4. Four codewords are
decoded per sector, so four lanes take one each and two lanes take two each in
consecutive cycles. Three lanes cannot split four codewords evenly. One lane would
take two codewords while the other two idle, which costs the issue rate and latency of
two lanes with the area of three. Two banks are built from the same RTL. The two-lane
bank (``lopburi_bank``, LANES = 2, the default) is the released one. The four-lane bank
(sign-off level ``lopburi_bank_lanes4``) is the same top compiled with the define
``LOPBURI_LANES=4``, which sets the default of LANES, and it is built on the late kit
update from synthesis on (see Threshold voltage and kit update).

==============================  ==============================  =======================
quantity                        LANES = 2                       LANES = 4
==============================  ==============================  =======================
commands issue                  at most one every other cycle   up to one a cycle
``cmd_ready``                   never high at two edges in a    may be high every cycle
                                row
wait in the issue queue         none                            at most 1 cycle
hit latency                     12                              11, at most 12
READ throughput                 one sector every other cycle,   one sector a cycle,
                                35.2 GB/s (17.6 GB/s a lane)    70.4 GB/s
cells, first synthesis          66,955                          73,753
cell area, first synthesis      9,618 µm²                       10,505 µm²
==============================  ==============================  =======================

The bench measured 35.206 GB/s for READ hits in ``+test=workload`` at LANES = 2, and
a largest latency of 12 cycles. The cell figures come from the first synthesis (flat,
LVT, before scan insertion). At LANES = 4 it counted 13,458 flops, 11,628 inverters
beside the flops and 268 clock gates. At LANES = 2 (run P3 in ``runs/``, the committed
RTL) it counted 13,706 flops, 11,810 inverters and 284 clock gates.

LANES was to be set to the value that comes nearest the planned 50,000 cells. Neither
value reaches it, and LANES = 2 is nearest, so LANES = 2 is built. The planned size is
corrected to the synthesised count, and nothing is padded or cut to meet it. The plan's
estimate was low for four reasons:

* the fill data travels from ACC to DRD in the request pipeline, in five registers of
  512 bits,
* the data pipeline from DQ to RSP is 32 bits wide and 6 to 7 stages deep in each of
  the 16 data columns,
* the encoder sits in the check columns, with the trees of each check symbol in its
  own column,
* the only scan-capable flops of the library (DFFHQN and SDFH) have an inverted output
  only, which costs an inverter beside each flop.

Floorplan
=========

Outline
-------

The bank is a 5:1 strip between two neighbours, with command and fill pins on the
north edge, the response on the south edge, and APB, clocks, resets and scan at the
west end. The flow derives the outline from the synthesised netlist at a starting
utilisation of 48%.

==================================================  ======  ============  ==========
item                                                count   size (µm)     area (µm²)
==================================================  ======  ============  ==========
data macro ``fakeram_256x64``                       20      16.72 × 42.0  14,044.8
tag macro ``fakeram7_64x256``                       1       33.25 × 46.8  1,556.1
map macro ``fakeram7_256x32``                       1       8.36 × 42.0   351.1
standard cells, synthesis of the frozen RTL         67,783                9,706.0
total                                                                     25,658.0
==================================================  ======  ============  ==========

The macro sizes are those of the kit's LEF. The cell count is of standard cells only, as sign-off and
the runs table count them. Yosys's statistics of the same netlist (``synth_flat.rpt``) give 67,805
cells, because they count the 22 macros as cells too. Utilisation is counted over the core, so the
core needs (macro area + cell area) / 0.48, which is 25,658 / 0.48 = 53,454 µm². The die
is 5:1 and the core sits *m* = 1.08 µm (four rows) inside it on every side, so the die
height *h* solves (5h - 2m)(h - 2m) = core area, which gives h = 104.70 µm. The core
height, h - 2m = 102.54 µm, is rounded to whole rows of 0.27 µm (380 rows, 102.60 µm) and
the die width, 5h, to the 0.054 µm site.

RTL freeze
----------

The RTL is frozen at commit 1ee0bed, and with it the outline:

=========  ==============  ===============  ==========
outline    width (µm)      height (µm)      area (µm²)
=========  ==============  ===============  ==========
die        523.80          104.76           54,873
core       521.64          102.60           53,520
=========  ==============  ===============  ==========

The core is placed at (1.08, 1.08) in the die, and the starting utilisation is 25,658 /
53,520 = 47.9%. The floorplan stage takes this outline from ``frozen_outline`` in the
flow settings, and ``scripts/check_floorplan.tcl`` fails a database with any other die
or core. After the freeze an RTL change needs a reason from a report, a review or a
failing test, and its commit message cites it. The fixes of commit 9eab5cd (reset edge
of the handshake outputs, the lookup assertion, the firmware entry of the map buffer)
are such changes. Both banks keep their outlines with them, at a starting utilisation of
47.8% (9,643 µm² of cells) and 48.2% (10,672 µm²).

Four-lane bank
--------------

The four-lane bank's outline is derived the same way from its own netlist, synthesised
with the late update's banned cells as dont-use:

==================================================  ======  ============  ==========
item                                                count   size (µm)     area (µm²)
==================================================  ======  ============  ==========
macros, as above                                    22                    15,952.0
standard cells, synthesis of the frozen RTL         74,687                10,612.0
total                                                                     26,564.0
==================================================  ======  ============  ==========

The core needs 26,564.0 / 0.48 = 55,341.7 µm², which gives a die height of 106.51 µm, a
core height of 104.35 µm, rounded to 386 rows (104.22 µm), and a die of 5 × 106.38 µm.
The four-lane RTL is frozen at commit aedc04c, and with it the outline:

=========  ==============  ===============  ==========
outline    width (µm)      height (µm)      area (µm²)
=========  ==============  ===============  ==========
die        531.90          106.38           56,583
core       529.74          104.22           55,210
=========  ==============  ===============  ==========

The core is placed at (1.08, 1.08) in the die, and the starting utilisation is 26,564.0 /
55,209.5 = 48.1%. The arrangement below is the two-lane bank's. The decode block is sized
from the four lanes and the erasure map control, whose update buffer has no module of its
own (2,564 µm² at 65%), and spans 280.9 to 338.5 µm along the core, 57.6 µm against the
two-lane bank's 43.3 µm (1,134 µm² of lanes alone). As in the two-lane bank the lanes get
no region. The mark loop, from DEC's decision registers back into them, has 111.3 ps of
slack at SS with the updated RC on the placed four-lane bank (run L3), so a fence would
buy nothing there. The placer puts the map control beside the map macro at the west end,
and the lanes spread west of the block into the south band.

Arrangement
-----------

The west end holds the APB registers, the crossings, the reset synchronisers and the
scan ports, then the tag macro and the erasure map with the request pipeline and the
map control around them. Twenty data columns follow, ten on each side of a decode
block that has no macros and runs the full height of the strip. The check columns
(positions 0 to 3) sit next to the decode block, two on each side, so the encoder and
syndrome trees both converge there.

The columns are ordered by position as below, west to east, with the pairs that
share a pin channel grouped.

::

     north: cmd_valid, cmd_ready, cmd_data   cmd_fill bytes above their data columns
   +-----+-----+-----+-----------------------------+--------+------------------------------+
   | APB | tag | map | 4 5 | 6 7 | 8 9 |10 11| 0 1 | decode | 2 3 |12 13|14 15|16 17|18 19 |
   +-----+-----+-----+-----------------------------+--------+------------------------------+
     south: rsp_data bytes below their columns, rsp_valid and rsp_status below decode

Each column has a north band above its macro and a south band below it. The north
band holds the fill data on its way from the pins, the column's write pipeline and, in
the check columns, the encoder. The south band holds DQ, the data pipeline, the
column's part of the syndrome trees, the correction and the ``rsp_data`` flops. The
data macros are centred in the height, which leaves two bands of (core height - 42.0)
/ 2 each. The column logic outside the decode block and the
west end is about 2,500 µm² (estimate), well under 15% of the band area, so the band
height is set by the outline and not by the logic.

The decode block holds the decode lanes, the map's update buffer and write history
beside DEC, which searches them, and the status flops. Its width is the synthesised
area of the lanes (``lopburi_decode_lane``) at 65% local density over the core height,
lane area / (0.65 × core height), and half of the spare length below is added to it.
The floorplan report gives the lane area and the resulting block.

Macro orientation
-----------------

Every signal pin of the three macros is on M4 along one 42 µm side (the west side in the
LEF, x = 0), and the macros block only M1 to M4. Turning a data macro by 90° would put
the pin side along a band, but would make it 42 µm long in the strip, and twenty of them
840 µm, far beyond the length of the core. The macros are therefore placed in R0 or MY, with
the pin side vertical.

The data macros are placed in pairs whose pin sides face each other across a shared
4 µm pin channel, one macro in MY and its partner in R0. The tag macro (MY) and the
map (R0) face each other in the same way across the request gap, where the tag path
and the map control sit. Each channel runs the full macro height and opens at both ends
onto the north and south bands, so every pin side faces the bands through its own
channel. The pins are entered on M4 from the channel, and the routes reach the bands
on M5 to M7, in the channel and over the macros. The channel also holds the hold
buffers that the macro inputs need, and is kept free of other logic in placement.

==========================================================  ================
length along the core                                       µm
==========================================================  ================
APB, crossings, reset synchronisers and scan entry          14.0
tag macro                                                   33.25
request gap, facing the tag and map pin sides               12.0
map macro                                                   8.36
20 data macros                                              334.4
10 pin channels of 4.0 µm                                   40.0
decode block, lane area / (0.65 × core height)              from the report
spare, shared by the request gap and the decode block       the rest
core width                                                  from the outline
==========================================================  ================

A 4 µm channel beside a 42 µm pin side has 168 µm², of which the hold buffers of two
macros (about 150 inputs) take roughly a tenth. The budget is tight even at 48%,
because the macros and their channels take most of the core length. If the synthesised
lane area leaves no spare, the flow stops, and the starting utilisation is lowered
before RTL freeze, since the outline follows from it.

Pins
----

=====  ==========================  ====  ===================================================
side   ports                       pins  placement
=====  ==========================  ====  ===================================================
north  ``cmd_valid``,              554   ``cmd_fill`` byte *b* above the column of position
       ``cmd_ready``,                    (*b* mod 16) + 4, so each data column gets 32 pins.
       ``cmd_data``, ``cmd_fill``        Control and ``cmd_data`` above the request
                                         pipeline.
south  ``rsp_valid``,              563   ``rsp_data`` byte *b* below the column that stores
       ``rsp_data``,                     it. ``rsp_valid`` and ``rsp_status`` below the
       ``rsp_status``                    decode block.
west   clocks, resets, APB,        142   spread over the west edge
       ``apb_irq``, scan
=====  ==========================  ====  ===================================================

The pins of the north and south edges are on M5 and those of the west edge on M4. Each
data column's 32 fill pins, and its 32 data pins below, stand in bit order as one group
within the column's span. The pin placer packs a group at 0.096 µm, so it takes about
3 µm at the east end of its macro.
The address broadcast from LKP to the farthest column is about 440 µm long and has one
cycle.

Clocks and crossings
====================

``clk`` (0.909 ns) enters at the west end. A trunk of ``BUFx16f`` buffers (stages of
about 100 µm) carries it along the north band to a root buffer (``BUFx24``) midway
between the outermost taps, about 284 µm from the west edge. From the root, twelve
branches of equal length, each of seven ``BUFx16f`` buffers over six 40 µm stages, reach
one tap for each region: the west end, the ten column pairs and the decode block. A
branch to a near tap makes up its length by turning back or stepping in y, so every tap
sees the same number of stages and the same length of wire. A repeated spine with taps
along it would not do. Its far column pair's tap would come 50 to 60 ps after the decode
block's at SS, and that lag falls on the syndrome trees, which launch in the far
columns and capture in the decode block.

The regions are found from the macros (``flow/clock_tree.tcl``). Each data macro in MY
faces a partner in R0 across their pin channel, and the two make a column pair. The
widest gap between pairs is the decode block, and everything west of the first pair is
the west end. Below each tap:

* sub-taps (``BUFx12``) each serve up to ten leaves within 60 µm, and a tap with many
  sub-taps gets more tap buffers beside it, so that none drives more than eight;
* every clock gate is cloned so that each copy (``ICGx3``) clocks at most 16 registers
  of one region within 24 µm, placed among them;
* ungated registers hang on ``BUFx3`` leaves of the same size rule, because ``BUFx3``
  has the same delay table at SS as ``ICGx3``, so gated and ungated leaves come out
  level;
* each macro's clock pin gets a ``BUFx8`` at its column's tap, driven from the tap's
  input, so that the macro is clocked about 110 ps before its registers at SS. The
  macros' inputs need about 50 ps of hold by their timing views, and the early clock
  gives that without delay chains, while their setup slack before repair stays above
  650 ps.

The trunk, branch, tap and sub-tap buffers are fixed once legalised, so that later
placement keeps the stages equal. ``clock_tree_synthesis`` builds only the ``pclk``
tree. We tried it below the taps first. With the tap and gated nets listed, gated
registers came about 170 ps after the ungated ones on the same tap, and with the gates
driving their registers directly its depth differed by region (the decode block about
60 ps early).

============================================  ==================  ==================
measure (``scripts/clock_report.tcl``, after  run R5 (builder     this tree on the
the timing repair of the tree stage)          and trim chains)    same placement
============================================  ==================  ==================
register latency at SS, min / mean / max      703 / 734 / 752 ps  456 / 492 / 511 ps
spread of the regions' mean latencies at SS   3.8 ps              18.3 ps
clock buffers (of them trim)                  4,059 (1,880)       475 (0)
clock gates                                   328                 1,287
hold buffers after the tree stage             10,383              4,876
============================================  ==================  ==================

The tree aims at about 400 ps at SS and reaches 492 ps, since each stage costs 25 to
30 ps at SS and the trunk and the branches take about 190 ps each. Within a region the
registers spread over 25 to 49 ps, from the differing sub-tap wires and from leaves that
drive anywhere from 1 to 16 registers.

Hold is repaired at FF after the tree and again after global routing. At 5% OCV on a
long tree many pins miss hold (scan inputs, port inputs, macro write data and address),
more than ``repair_timing`` can take in reasonable time. ``flow/hold_delay.tcl``
therefore puts a chain of ``BUFx2`` (about 12 ps at FF and 22 ps at SS a stage) right
before each such pin, as many stages as the miss needs but never more SS delay than the
pin's setup slack allows, and ``repair_timing`` mends what is left. After global routing
every pin within 10 ps of a hold miss gets a chain that takes it 10 ps past zero,
because any cell added after detailed routing costs the router a full pass, and run R5's
extracted hold at FF came out 22 ps below global route's estimate. The ``HB`` delay cells would need fewer stages, but they are below x1
drive, which the late kit update bans. Most of the remaining hold buffers are on the
``cmd_fill`` inputs, whose 512 bits each feed both fill slots.

The latency itself costs nothing at the ports, because their budgets count from the
mean clock arrival at the registers. A clock gate's own clock input stays earlier than
its registers by the gate's delay and its branch, so an enable path loses that much
against a register-to-register path.

``pclk`` (5 ns, asynchronous to ``clk``) serves only the APB logic at the west end, so
its tree stays there.

Integrated clock gates (``ICGx1_ASAP7_75t_L`` from synthesis, ``ICGx3`` once the tree
clones them) sit on every wide pipeline register
(fill data, DQ and data pipeline, PRE, DEC, VAL, response data) and are enabled by the
valid of that stage. The two fill slots of the issue queue are the exception. The slot
that is next to be written takes ``cmd_fill`` at every edge while ``cmd_ready`` is high,
whether a command comes or not, so that its gate's enable comes from registers only.
With ``cmd_valid`` and the op in the enable, the path from the ports to the gate's clones
along the strip missed setup by 628 ps after the first clock tree (run R1). Their test
enable is ``scan_en``, so every gated clock runs during scan shift.

``pclk`` and ``clk`` meet only at the following crossings. The first flop of every
synchroniser is named ``sync_stage1`` and is left out of the scan chains.

=============================  ===================  ==================================
signal                         direction            synchroniser instance
=============================  ===================  ==================================
request toggle                 ``pclk`` to ``clk``  ``u_regs.u_sync_request_toggle``
``apb_up``                     ``pclk`` to ``clk``  ``u_regs.u_sync_apb_up``
answer toggle                  ``clk`` to ``pclk``  ``u_apb.u_sync_answer_toggle``
``core_up``                    ``clk`` to ``pclk``  ``u_apb.u_sync_core_up``
IRQ_STATUS, 8 bits (levels,    ``clk`` to ``pclk``  ``u_apb.u_sync_irq_status``
combined only by an OR)
``rst_n``                      asynchronous in      ``u_core_reset_sync``
``presetn``                    asynchronous in      ``u_apb_reset_sync``
=============================  ===================  ==================================

Two groups of held data cross without a synchroniser. ``request_address``,
``request_write`` and ``request_data`` go from ``pclk`` to ``clk`` and are sampled by
``u_regs.command_*`` at least two ``clk`` edges after they change. ``answer_data`` goes
from ``clk`` to ``pclk`` and is sampled by ``u_apb.apb_prdata`` at least two ``pclk``
edges after the answer toggle flips. Neither group has a reset, so a reset on either
side never changes them while the other side may sample them.

The crossing paths, and the paths from the reset inputs, are bounded by
``set_max_delay`` of 909 ps with the hold check cut. Held data has then settled by the
time the toggle that announces it leaves its synchroniser. A multicycle or false path
inside one clock needs a proof or a testbench assertion.

Scan
====

Every flop except the first stage of a synchroniser is on a scan chain. There are
N = 24 chains. Chain 0 holds the ``pclk``-domain flops. Chains 1 to 23 hold the
``clk``-domain flops, no chain mixes clocks, and each holds at most about 600 flops.
The largest groups are the fill data pipeline (about 3,100, estimate), the data
pipeline from DQ to RSP (about 2,700), the issue queue (about 1,100) and the decode
registers (about 1,500). Scan insertion in run P3 found 13,692 flops, 85 of them on
``pclk``, and with 20 chains put 716 on each ``clk`` chain. With 24 chains, run R2
puts 591 or 592 of the 13,607 ``clk`` flops on each, so a shift load at 100 MHz takes
about 6 µs. ``scripts/scan_shift_sim`` shifted a pattern through all 24 chains of R2's
placed netlist at the expected lengths and inversions.

The chains are stitched after synthesis by location, chain 1 at the west end to chain
23 at the east end, in placement order within each chain. In the RTL, ``scan_in`` is
read nowhere and ``scan_out`` is driven 0.

``scan_en`` is the shift enable, the test enable of every clock gate, and forces every
macro's ``ce_in`` low. The macros therefore keep their contents and hold their outputs
during shift. In the shift mode both clocks run at 10 ns.

Power grid
==========

Standard-cell rails run on M1 and M2 along every row. Vertical M5 straps (0.12 µm, a
VDD and VSS pair every 4.8 µm) take the rails up, and M8 (horizontal, 2.0 µm, a pair
every 5.4 µm) and M9 (vertical, 1.2 µm, a pair every 4.8 µm) form one mesh over the
whole strip, logic and macros alike. M8 and M9 carry nothing but power, and signals keep
M1 to M7. Each M5 pair is centred on a pin channel (the floorplan spaces the channels by
whole M5 pitches), because the rows in a channel are too short to reach any other strap.
The macros' M4 supply stripes run east to west under the M5 straps and are joined to
them at every crossing. The M9 straps are the block's supply pins, where the chip's grid
lands.

The vias are:

====================  ==========================================  ==========================
from and to           where                                       cuts
====================  ==========================================  ==========================
M1 to M2              along every rail                            one row
M2 to M5              every rail under an M5 strap                3, 2 and 2 on V2, V3, V4
M4 to M5              every macro stripe under an M5 strap        2
M5 to M8              every M5 strap under an M8 strap of its     2 on each of V5, V6, V7,
                      net                                         along the strap
M8 to M9              every crossing                              array at 0.114 µm pitch
====================  ==========================================  ==========================

The rails do not reach the mesh by stacks of their own. Run R5 had a single-cut stack from
every rail to M9, and each stack left a 0.054 µm M6 pad, which is wide metal under the
kit's spacing table (0.072 µm). With a pad every 0.27 µm up the rows, 70 to 85% of the M6
tracks met one every 4.8 µm, and routing left 2,814 M6 spacing violations. The M5 to M8
stacks leave about 4,100 such pads in all, each closing about four M6 tracks where an
M8 strap runs above.

Budget
------

The limit is 3% of each rail at the corner where the static analysis runs, typical at
0.7 V, so 21 mV. We keep 2 mV of it for the late kit update, which raises the logic's
power on a grid that is frozen by then, and design for 19 mV.

Resistance per square comes from the kit's layer table, which gives ohms per micron at
minimum width in kilohms: M1 1.27, M2 0.83, M3 0.65, M4 0.49, M5 0.46, M6 0.38 and M7
0.40 Ω/sq. The table gives nothing for M8 and M9, and we take M7's 0.40 Ω/sq for both
(the extraction rules give 0.34 and 0.36). A 2.0 µm M8 strap is therefore 0.20 Ω/µm and
a 0.12 µm M5 strap 3.9 Ω/µm. A cut is 17.2 Ω on V1 to V3, 11.8 Ω on V4 and V5, 8.2 Ω
on V6 and V7 and 6.3 Ω on V8, so the M5 to M8 stack is 14.1 Ω and the M2 to M5 stack
20.2 Ω.

The power is the workload's, measured on run R5's routed netlist by sign-off: 158.3 mW,
or 226 mA in each rail. The macros take 124.5 mW of it, 68.5 mW from their models on the
workload and the 56 mW of the specification's figures (2.5 mW per data macro, 5 mW for
the tag macro, 1 mW for the map), which the analysis adds to each macro. The logic takes
33.7 mW.

============================================  ===========  =========================================
part                                          mV           basis
============================================  ===========  =========================================
M8 along the strip, 25 µm to the midpoint     1.4          0.43 mA/µm of strip on 19 straps
between bumps                                              of 2.0 µm (0.011 Ω/µm), I·R·L/2
M8 at a strip end, 36 µm past the last bump   2.9          same, the worst bump phase below
M9 from an entry point to the M8 straps       2 to 3       3.6 mA an entry point, 1.2 µm strap
M5 to M8 stack over a data macro              4.0          8.0 mA over about 28 stacks
M5 to M8 stack over the erasure map           5.2          5.9 mA over 16 stacks (two VDD straps
                                                           cross it)
M5 strap and M2 to M5 stack in the logic      under 1      about 16 µA a stack, five times that
                                                           at the clock buffers
rails between M5 straps                       0.1          4.8 µm apart
sum at the erasure map, strip end apart       about 13
reserve for the late update                   2
limit                                         21
============================================  ===========  =========================================

We checked the method against run R5 first. ``scripts/ir_estimate.tcl`` runs the static
analysis on a database with the instance powers of a power report and the entry points of
``signoff/lopburi_bank.power.toml``. On R5's routed database with R5's own power it gives
65.4 mV (9.35%) on VDD at the erasure map and 64.3 mV (9.19%) on VSS at column 19's macro,
as sign-off did. With the grid above built on R5's placement and the same power it gives
14.6 mV (2.09%) on VDD at the erasure map, 10.2 mV (1.46%) on VSS at column 19's macro,
and at most 9.1 mV in the logic, whose mean is 3.8 mV. The M8 pitch was set by that
comparison: at 10.8 µm the erasure map dropped 23.1 mV, and four cuts a layer in the M5
to M8 stacks instead of two gave 16.8 mV. Wider M9 straps (2.0 µm) gained little
(21.7 mV at the 10.8 µm pitch). Sign-off on run R6's routed design, at 154.2 mW, measured 14.3 mV
(2.04%) on VDD at the erasure map and 10.2 mV (1.46%) on VSS.

Four-lane bank
--------------

The four-lane bank reads the data, tag and map macros in every cycle instead of every
other, so its grid was checked again from its own workload power before the RTL freeze.
The estimate scaled from the two-lane bank, with the macros' power doubled, gave about
21 to 22 mV. We measured instead. ``scripts/workload_activity.py`` simulates the
workload run of the main bench on the netlist of a placed four-lane database with the
kit's cell models and dumps 3,000 cycles of READ hits at full rate, and
``scripts/workload_power.tcl`` reads that activity (every cell pin annotated) with the
typical Liberty and placement parasitics and writes the instance powers for
``scripts/ir_estimate.tcl``. On the four-lane database after the tree, hold repair and
global routing (run L2) the bank draws 167.3 mW with the specification's macro figures
(111.3 mW measured, 56 mW added), against 154.2 mW for the two-lane bank in R7. The
macros' own models draw 67.9 mW, about what they drew at half the read rate (68.5 mW in
R5), so the macros' activity adds little, and the logic and tree add 13 mW.

The same grid then drops 15.3 mV (2.18%) on VDD at the erasure map and 11.2 mV (1.60%)
on VSS at column 19's macro, with at most 9.1 mV in the logic. That leaves 5.7 mV of the
21 mV limit, more than the 2 mV reserve, so the four-lane bank keeps the two-lane grid
and its share-out:

============================================  ==============  ==============
part                                          two-lane (mV)   four-lane (mV)
============================================  ==============  ==============
M8 along the strip, to the midpoint between   1.4             1.5
bumps
M8 at a strip end, past the last bump         2.9             3.1
M9 from an entry point to the M8 straps       2 to 3          2 to 3
M5 to M8 stack over the erasure map           5.2             5.3
M5 strap, rails and stacks in the logic       under 1         under 1
measured at the erasure map (estimate)        14.6 (R6)       15.3 (L2)
reserve beyond the measured drop              6.4             5.7
limit                                         21              21
============================================  ==============  ==============

The four-lane rows follow the two-lane ones scaled by the current, since the grid is the
same. The map's stack carries 5.8 mA in both banks, because the map's own model draws
about 3 mW either way. Run L3's sign-off gives the routed figure.

Supply entry points
-------------------

The chip's supply is taken to land from bumps on a 50 µm grid for each rail, VDD at 12.5
µm plus multiples of 50 µm along the strip and VSS 25 µm after it, in two rows 25 µm
above and below the strip's centre line, each bump over a 16 µm pad. A bump feeds every
M9 strap of its net under its pad, at the crossing with the net's M8 strap nearest the
bump row, because the static analysis attaches a point source only to a node of the mesh
(a point between two M8 straps was left unconnected without a warning). This is an
assumption about the chip's bump plan, not a figure from it, and the integration notes
state it as what the block needs. In it the last VSS bump lies 36 µm from the east end
and the first 37.5 µm from the west end, which is the worst bump phase of the table.
``scripts/power_sources.tcl`` writes the entry points into
``signoff/lopburi_bank.power.toml`` from the power grid, and ``make signoff`` fails if the
committed file differs from the one it writes.

Threshold voltage and kit update
================================

LVT is the base flavour. Synthesis maps to LVT, and the flops and clock tree stay LVT.
SLVT is used only on paths that need it, at most 32% of cells, and never for an XOR or
XNOR. RVT is used for one purpose only: after detailed routing, a logic cell on a path
that misses hold at FF may take its RVT twin, which is slower and has the same layout,
so the swap needs no new wire. The swap is made only where the cell keeps 60 ps of setup
slack at SS.

The late kit update bans every logic cell below x1 drive and every SLVT XOR and XNOR,
and adds 10% to the capacitance per unit length of M1 to M7. The ECO works on the
frozen database without moving the outline, pins, macros or grid, so first closure
keeps setup margin for it. We derive the margin from the three effects.

==============================  ======================================================  ===
effect                          basis                                                   ps
==============================  ======================================================  ===
SLVT XOR and XNOR become LVT    up to 8 XOR levels on one path (7 in the syndrome and   64
                                encoder trees, about 8 in PRE), 7 to 8 ps slower a
                                level at SS, taken at 8
wire capacitance +10%           wire share of the worst path about 25% of the 879 ps    22
                                left after uncertainty (estimate), 10% of 220 ps
no cells below x1               larger input load on the drivers of replaced cells      10
                                (estimate)
XOR-tree and PRE paths          sum of the three                                        96
other ``clk`` paths             wire and drive terms only                               32
==============================  ======================================================  ===

First closure therefore aims at a setup slack of at least 100 ps at SS on paths through
the syndrome trees, the encoder and PRE, and at least 35 ps on every other ``clk`` path
(both rounded up from the table). For a single path the rule is 8 ps for each SLVT XOR
or XNOR on it, plus 10% of its wire delay, plus 10 ps. Using LVT XORs wherever the slack
allows, as the Vt policy already asks, lowers what the ECO must recover. Hold is not
expected to suffer, because the slower XORs and the added capacitance both lengthen
paths. The x1 cells that replace smaller ones can speed a few paths up, so the ECO
checks hold again at FF.

The flow takes no SLVT XOR or XNOR at any stage, so the first term is zero on this design
and the ECO has none to replace. The aim is then 35 ps on every ``clk`` path, which the
flow's last stage reaches by SLVT swaps of logic cells on the routed database.

Late kit update by script
-------------------------

``scripts/kit_update.py`` applies the late update at build time. It derives the updated
kit from the installed one and writes it to ``kit_update/`` in the build folder, and
nothing from the kit is copied into the repository.

The banned cells are found by query on the kit's Liberty files in all four flavours (L,
SL, R and SRAM). Every cell whose drive is below x1 (xp2, xp25, xp33, xp5, xp67 and xp75)
is banned, and so is every SLVT XOR2 and XNOR2 at any drive: 248 of 835 cells. Every
Liberty cell counts as a logic cell. Fill, decap and tap cells have no Liberty view, so
``FILLERxp5`` stays allowed, and tie cells exist only at x1. Adders are not counted as
XOR cells, so SLVT ``FAx1`` stays allowed, while ``HAxp5`` is banned for its drive. The
ECO replaces a banned instance by the smallest allowed cell of the same family at x1 or
more, and a banned SLVT XOR or XNOR by its LVT equivalent.

In the extraction rules each table row holds spacing, coupling capacitance, fringe
capacitance and resistance. The update multiplies the coupling and fringe columns by 1.1
in every OVER, UNDER, DIAGUNDER and OVERUNDER table of M1 to M7 (2,005 rows) and leaves
the resistance tables, spacing and M8 upwards as they are. The layer RC of placement,
repair and routing takes the kit's M1 to M7 capacitance x1.1 with resistance unchanged.
The script checks its outputs against the kit and fails if any term is not exactly x1.1
or anything else differs (seen on M4 left unscaled and on M5 unscaled in the layer RC).

The ECO works in a fixed order. It replaces the banned instances, then repairs timing
under the updated extraction by flavour swaps, SLVT twins of logic cells for setup at SS
with a 5 ps margin and for slew at SS, and RVT twins for hold, as the flow's last stage
does. Swaps keep every wire, so they are applied to the frozen database as a list and
need no routing. A slew miss that no swap mends takes the next drive strength of its
driver in the same flavour, up to three steps. That cell is legalised with every other
cell locked, and only its nets are routed again. Only if a miss is left do sizing and
buffering follow, and the router then takes the nets that lost their wires.

Closing the four-lane bank
--------------------------

The four-lane bank is built on the updated kit from synthesis on, so it has no late-update
ECO. Its routed database goes through the same flavour-swap repair as the two-lane bank's,
with two differences, and then through a closing ECO.

Every port budget counts from the register that lies nearest the tree's mean arrival, and
the constraints pick that register on the parasitics that the session holds when they are
read. Read before any parasitics, on the routed database of run L3 the pick fell on a
register whose early arrival at FF was 11.5 ps later than that of the register sign-off
picks on extracted wires. The repair then saw +5.5 ps of hold at ``scan_in[8]`` where
sign-off read -6.0 ps. From the clock tree on, both banks' stages therefore estimate the
wires from placement, or extract them on a routed database, before the constraints are
read. With that, the routed view of L3 read every port endpoint within 0.5 ps of sign-off
(the rest comes from picking one register for SS and FF together) and every register
endpoint within 0.1 ps. Release 1.1's +1.9 ps at one scan input at FF is the same effect.

The repair after routing also swaps to SLVT the driver of every pin whose slew at SS lies
within 10% of the 0.32 ns limit. On L3 the worst pins hung on one inverter driving 16
loads over 130 µm, whose slew the global route estimated at 0.317 ns and routing took to
0.3293 ns. Its SLVT twin gives 0.297 ns on the same wires.

The closing ECO (``flow/closing.tcl``), run on each bank's routed final database, the
two-lane bank's with the kit as installed and the four-lane bank's with the updated kit,
reads the final stage's extraction at SS, TT and FF before the functional constraints,
which is how sign-off reads them. It swaps the
driver of any pin still over the slew limit to SLVT, and puts an RVT BUFx2 in front of
every endpoint under 2 ps of hold at any corner, if that endpoint keeps 60 ps of setup
slack. The buffers are legalised with every other cell locked, the nets they split are
routed again by the ECO's routing stage, and the ECO's final stage extracts the result.
With nothing to mend, the database passes through unchanged but for the fill.

The two-lane bank's final database goes through the same closing ECO with the kit as
installed (``make closing``). Its result is the two-lane bank's signed-off database, and
the late update's ECO starts from it as the frozen database.

Estimates
=========

The cell count and the standard-cell area above come from the first synthesis, and the
outline follows from them. The lane area, the flop groups, the logic power and the wire
share are estimates until they are measured in synthesis and placement. The SRAMs are
the kit's abstract macro models, so every timing and power figure that involves them
remains an estimate. The measured figures are kept in the run records in ``runs/``,
each with the run that made it.
