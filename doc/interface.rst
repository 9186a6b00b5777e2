======================
lopburi_bank interface
======================

The bank takes commands on a 40-bit valid/ready link with 512 bits of fill data, and
answers each command once, in acceptance order, on a 512-bit valid-only response with
a 50-bit status. Its registers sit behind an APB4 completer on their own clock. The
bank behaves as if commands executed one at a time in the order they were accepted.
The one outcome that depends on timing is a dropped update of the erasure map, which
is counted in ``CNT_DROPPED``. A read served by bypass also never sees the
faults that a macro adds on a read, which matters only to a testbench that injects
such faults.

The code, the decode rules and the map policy are specified in *lopburi_bank
specification*. This document gives what a testbench needs at the ports and registers.

Ports
=====

The bank has one parameter, ``LANES``, with the values 2 (the default, and the value
built) and 4.

===============  ===  =====  ========  =====================================================
port             dir  width  clock     description
===============  ===  =====  ========  =====================================================
``clk``          in   1                core clock, 0.909 ns
``rst_n``        in   1      async     core reset, active low, at least two ``clk`` edges
                                       long
``pclk``         in   1                APB clock, 5 ns, asynchronous to ``clk``
``presetn``      in   1      async     APB reset, active low, at least two ``pclk`` edges
                                       long
``cmd_valid``    in   1      ``clk``   a command is offered
``cmd_ready``    out  1      ``clk``   the bank takes a command at this edge, driven by a
                                       flop
``cmd_data``     in   40     ``clk``   command
``cmd_fill``     in   512    ``clk``   sector data for WRITE and FILL, byte *b* in bits
                                       [8b+7:8b]
``rsp_valid``    out  1      ``clk``   a response is presented for this cycle, flop
``rsp_data``     out  512    ``clk``   sector data, byte layout as ``cmd_fill``, flops
``rsp_status``   out  50     ``clk``   status, flops
``apb_paddr``    in   12     ``pclk``  byte address
``apb_psel``     in   1      ``pclk``  select
``apb_penable``  in   1      ``pclk``  enable, high in the access phase
``apb_pwrite``   in   1      ``pclk``  1 for a write
``apb_pwdata``   in   32     ``pclk``  write data
``apb_pstrb``    in   4      ``pclk``  write strobes, must be 4'hF on writes
``apb_pprot``    in   3      ``pclk``  ignored
``apb_pready``   out  1      ``pclk``  transfer completes
``apb_prdata``   out  32     ``pclk``  read data, 0 on an error and on a write
``apb_pslverr``  out  1      ``pclk``  transfer failed
``apb_irq``      out  1      ``pclk``  level interrupt, OR of the synchronised IRQ_STATUS
                                       bits that IRQ_MASK enables
``scan_en``      in   1                scan shift enable, 0 in functional mode
``scan_in``      in   24               scan chain inputs
``scan_out``     out  24               scan chain outputs, 0 in the RTL
===============  ===  =====  ========  =====================================================

Commands
========

A command is taken at an edge of ``clk`` where ``cmd_valid`` and ``cmd_ready`` are both
high. ``cmd_ready`` does not depend on ``cmd_valid`` in the same cycle, and the sender
may change or withdraw a command while ``cmd_ready`` is low.

=======  =====  ============================================================================
bits     field  meaning
=======  =====  ============================================================================
[2:0]    op     0 READ, 1 WRITE, 2 FILL, 3 INVAL, 4 to 7 reserved
[8:3]    id     echoed in the response
[14:9]   set    set index
[38:15]  tag    tag compared with the set's eight entries
[39]     attr   READ: 1 leaves the PLRU state alone. FILL: 1 installs the line dirty.
                Ignored by WRITE and INVAL.
=======  =====  ============================================================================

A command hits when its tag equals the tag of an entry of its set that is valid and not
uncorrectable. If two such entries hold the tag, the lower way is used.

READ
  On a hit the sector is returned, corrected, and the PLRU state points away from the
  hit way unless attr is 1. A miss returns no data.

WRITE
  On a hit the whole sector is written from ``cmd_fill``, the line becomes dirty and
  the PLRU state is updated. A miss changes nothing, and no line is allocated.

FILL
  The victim is the way that already holds the tag (hit = 1), else the lowest invalid
  way, else the PLRU way. An uncorrectable entry counts as invalid. The victim's tag,
  valid and dirty before the command are returned, and its corrected data too when it
  was valid and dirty. The way then holds the new tag, valid = 1 and dirty = attr, the
  sector is written from ``cmd_fill`` and the PLRU state is updated to that way.

  A FILL of a tag that is already present is therefore a replacement in place. It
  returns hit = 1, that way, valid = 1, its own tag as victim tag and the old dirty bit,
  with the old data when the line was dirty, so a second FILL of a sector never creates a
  second copy. A set holds each tag in at most one valid entry, unless a tag entry with
  three or more bad bits is miscorrected into a copy of another.

INVAL
  On a hit the entry is cleared (valid = 0, dirty = 0, the tag bits are kept) and the
  data is returned when the line was dirty. The PLRU state is not changed. A miss
  changes nothing.

reserved
  The response echoes id and op with every other field 0. No tag row is read, so
  tag_ecc is 0 and no tag event is raised. Nothing changes and no counter moves.

Replacement
-----------

Each set has seven PLRU bits, all 0 after a core reset. Bit 0 chooses the half (0 for
ways 0 to 3, 1 for ways 4 to 7), bits 1 and 2 choose a pair in the lower and upper half,
and bits 3 to 6 choose a way in pairs (0,1), (2,3), (4,5) and (6,7). The PLRU way *v*
has v[2] = bit 0, v[1] = bit (1 + v[2]) and v[0] = bit (3 + v[2:1]). A use of way *w*
sets bit 0 to NOT w[2], bit (1 + w[2]) to NOT w[1] and bit (3 + w[2:1]) to NOT w[0],
so the tree points away from *w*.

With all bits 0 the PLRU way is 0. After a hit on way 0 it is way 4, and after hits on
ways 0 and 4 it is way 2.

Responses
=========

Every command gets exactly one response, in acceptance order, with no back-pressure.
``rsp_data`` is 0 when data_valid is 0.

=======  ==========  =======================================================================
bits     field       meaning
=======  ==========  =======================================================================
[5:0]    id          from the command
[8:6]    op          from the command
[9]      hit         the tag matched a valid, correctable entry (for FILL, the tag was
                     already present)
[12:10]  way         the hit way, or for FILL the way written, 0 otherwise
[13]     valid       see the table below
[14]     dirty       see the table below
[15]     data_valid  ``rsp_data`` carries a sector
[23:16]  result      two bits per codeword, codeword *k* at [17+2k:16+2k]. 0 clean, 1
                     corrected, 2 erasure-corrected, 3 uncorrectable. All 0 when data_valid
                     is 0.
[25:24]  tag_ecc     the set's tag row as used. 0 clean, 1 an entry corrected, 2 an entry
                     uncorrectable (2 wins over 1). 0 for a reserved op.
[49:26]  victim_tag  FILL: the victim's tag bits before the command. 0 otherwise.
=======  ==========  =======================================================================

==================  ===============  ===  ========  =========  ============  =======================
op                  case             hit  way       valid      dirty         data_valid
==================  ===============  ===  ========  =========  ============  =======================
READ                hit              1    hit way   1          line's dirty  1
WRITE               hit              1    hit way   1          1             0
FILL                tag present      1    that way  1          old dirty     old dirty
FILL                tag not present  0    victim    old valid  old dirty     old valid and old dirty
INVAL               hit              1    hit way   1          old dirty     old dirty
READ, WRITE, INVAL  miss             0    0         0          0             0
==================  ===============  ===  ========  =========  ============  =======================

An uncorrectable victim is reported with valid, dirty and victim_tag all 0, and an
invalid victim that is correctable with the tag it holds. When a codeword is
uncorrectable its bytes are returned as read. Result 2 is given when the row is marked
and the decode used the mark, in the two-symbol case or for a single error at the
marked position. A single error at another position of a marked row gives result 1.

The data of a WRITE or FILL is stored with fresh check symbols. The other way of the
same macro row is written back exactly as it was read, so an error that a macro
returned in that half at the WRITE or FILL is stored. A read served by the same-row
bypass (a READ one or two issue slots after a WRITE or FILL of its row) gets the
written row directly, without any fault that the macros would have added on a read.

Latency and throughput
======================

The hit latency is counted from the edge at which the bank takes a command to the edge
at which the receiver samples its ``rsp_valid``. Misses and every other op have the
same latency. The bank is built with LANES = 2.

=======================  ===============================  ========================
quantity                 LANES = 2 (built)                LANES = 4
=======================  ===============================  ========================
latency with no wait     12                               11
wait in the issue queue  never                            0 or 1 cycle
largest latency          12                               12
``cmd_ready``            never high at two edges in a     may be high every cycle
                         row
READ hits                one every other cycle,           one a cycle, 70.4 GB/s
                         35.2 GB/s (17.6 GB/s a lane)
=======================  ===============================  ========================

After the init sweep, at LANES = 2 ``cmd_ready`` is high at an edge exactly when it was
low at the edge before, no command is queued and the next issue slot is free, unless a
map bubble takes that edge. Every command therefore issues at the edge after the one at
which it was taken and never waits.

At LANES = 4 ``cmd_ready`` may be high at every edge, and a command waits one cycle
when its issue slot is taken. A stream of READ hits then runs at one command a cycle,
64 bytes a cycle at 1.1 GHz, 70.4 GB/s or 17.6 GB/s a lane.

At either value a WRITE, FILL or INVAL costs two issue slots, its own and the one three
cycles later, and a map bubble costs one. The bank asks for a map bubble only to change
a mark or to carry out a ``MAP_CMD``. Count updates never cost a slot. When a bubble is
due, ``cmd_ready`` is low at one edge that would otherwise accept a command.

A READ hit at LANES = 2
-----------------------

======  ======================================================================
edge    what happens
======  ======================================================================
0       ``cmd_valid`` and ``cmd_ready`` high, the READ is taken
1       issue, tag macro read
2 to 5  TAG, LKP, DRD, DQ
6 to 9  SYN, PRE and DEC, codewords 0 and 1 one edge ahead of codewords 2 and 3
10      VAL
11      ``rsp_valid``, ``rsp_data`` and ``rsp_status`` driven from their flops
12      the receiver samples the response, latency 12
======  ======================================================================

At LANES = 4 VAL and RSP come one edge earlier and the latency is 11.

A WRITE followed by READs of its sector
---------------------------------------

At LANES = 2 a WRITE is taken at edge 0 and issues at 1, so slot 4 is blocked.
``cmd_ready`` is low at 1, and READs of the written sector are taken at 2 and 4 and
issue at 3 and 5. The first gets the new tag row and data through the bypasses. The
second reads the tag row from the macro, which was written at edge 4, and the data
from the macros, written at edge 7. Both have a latency of 12.

At LANES = 4 READs of the sector can be taken at 1, 2 and 3. The first two issue at 2
and 3 and return the written data through the tag and data bypasses. The third cannot
issue at 4 and issues at 5, one cycle of wait, so its latency is 12.

Ordering
========

The bank's results equal those of executing the accepted commands one at a time, in
order, with the APB accesses placed between them as the table below says. Where two
requests meet on one set, row, way or map entry, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - requests that meet
     - outcome
   * - two commands to one set issued 1 or 2 slots apart (any ops)
     - in order. The younger sees the older's tag row, PLRU update and data by bypass
       and never stalls.
   * - READ after a WRITE, FILL or INVAL of its set or sector
     - in order, at every distance (1, 2, or 4 and more slots, as no command issues
       3 slots after a WRITE, FILL or INVAL)
   * - two FILLs of one tag back to back, for example after two READ misses to it
     - the second finds the tag present (hit = 1) in the way the first wrote and
       returns the first's line as its victim. The set keeps one copy of the tag.
   * - reads of a row 1 to 4 slots after the read whose correction sets its mark
     - decoded with the mark, as in sequential execution. At LANES = 2 a mark change
       is never dropped (below).
   * - APB access to CTRL, counters or logs against commands in flight
     - the access takes effect between two commands, and for commands in flight
       during the access the order is free. Commands taken after the transfer
       completes see its effect, and commands whose responses came before it started
       do not.
   * - ``MAP_CMD`` against in-flight reads of the same row
     - as above. Each read uses the entry from just before or just after the command,
       never a mixture, and its update builds on that entry. A ``MAP_CMD`` read
       returns the entry as the next read would see it.
   * - firmware mark at *p* against a threshold mark of the same row
     - the row ends marked at *p* in either order. ``CNT_MARKS`` and MARK_SET show
       whether the threshold mark came first.
   * - firmware clear against count increments of the same row
     - the entry is all zero at the clear. Only reads decoded after it count again.
   * - counter clear against an increment in the same cycle
     - the clear wins and the increment is lost
   * - IRQ_STATUS write of 1 against a new event of that bit in the same cycle
     - the bit stays set
   * - write clearing the valid bit of FIRST_ERR_INFO or LAST_ERR_INFO against an
       error logged in the same cycle
     - the clear wins and that error is not captured. An error logged after the
       clear is captured.
   * - map update of a new row with the four buffer entries taken and none being
       written at that edge
     - a count update is dropped. A mark change pushes out the lowest count-only
       entry instead, so a mark is never lost and every later read of the row decodes
       with it. ``CNT_DROPPED`` counts the event and COUNT_DROPPED is set. One event
       can lose several merged increments of a row, or none, when a read of that row
       took its view in PRE at that edge and keeps them. A row's count is therefore
       advisory after COUNT_DROPPED is set, and a dropped count can delay the row's
       mark. This is the one timing-dependent outcome, and it never happens at
       LANES = 2, where the buffer holds at most two entries.
   * - core reset in mid-traffic
     - see Reset
   * - APB reset in mid-traffic, or with an access in flight
     - see Reset

A failed macro reaching the threshold
-------------------------------------

CTRL holds the reset threshold of 16, and data macro 7 returns a wrong symbol for every
codeword of row 0x2A. The first 15 READ hits of that row are corrected (result 1 in each
codeword) and count 1 to 15 against candidate 7. The 16th reaches the threshold. The
entry becomes mark_valid 1, mark_pos 7, cand_pos 7, count 16, ``CNT_MARKS`` goes to 1
and MARK_SET is set. A ``MAP_CMD`` read of row 0x2A then shows ``MAP_DATA`` =
0x000081CF. Every later read of the row, even the one issued in the next cycle, reports
result 2. If one of those reads also has a bad symbol at position 12, it still gets
result 2 and correct data, and MARKED_ROW_ERROR is set.

Registers
=========

APB behaviour
-------------

The completer follows APB4. Registers are 32 bits at 32-bit aligned byte addresses, and
``apb_paddr[1:0]`` is ignored. ``apb_prdata`` is 0 on an error and on a write. The
``pclk``-domain registers (ID, IRQ_MASK) and every error decided on the ``pclk`` side
answer in the first access cycle, with no wait state.

An access to a ``clk``-domain register is passed to the core by a toggle handshake with
held data, and ``apb_pready`` stays low until the answer is back. With the core ready
this takes at most 8 wait states, ``MAP_CMD`` included. A register read takes 3 to 4
wait states with the clocks at 909 ps and 5 ns. In ``+test=apb_map`` a ``MAP_CMD``
under READ hits at full rate took at most 5 wait states over 79 commands, and 13 to 18
``clk`` cycles from the request to done.

A transfer completes with ``apb_pslverr`` high, read data 0 and no effect in these
cases.

==========================  =================================================================
wait states                 case
==========================  =================================================================
none                        address not in the register map
none                        write with ``apb_pstrb`` not 4'hF
none                        write to ID, MAP_DATA, FIRST_ERR_SYNDROME or LAST_ERR_SYNDROME
none                        read of MAP_CMD
none                        write to MAP_CMD with op 3, or with op 1 and a position above 19
none                        ``clk``-domain register while the ``pclk`` side sees the core
                            down (core reset or init sweep)
until the core is seen      ``clk``-domain access waiting for its answer when the core goes
down                        down
==========================  =================================================================

A write with a full strobe clears a counter, or the valid bit of an info register,
whatever data it carries.

Register map
------------

======  =====================  ======================  ======  ==========  ====================
offset  name                   access                  domain  reset       contents
======  =====================  ======================  ======  ==========  ====================
0x000   ID                     RO                      pclk    0x4C420102  identity
0x004   CTRL                   RW                      clk     0x00000010  [7:0] MARK_THRESHOLD
0x008   IRQ_STATUS             RW1C                    clk     0           [7:0] events
0x00C   IRQ_MASK               RW                      pclk    0           [7:0] enables
0x010   CNT_CORRECTED          RO, write clears        clk     0           counter
0x014   CNT_UNCORRECTABLE      RO, write clears        clk     0           counter
0x018   CNT_MARKS              RO, write clears        clk     0           counter
0x01C   CNT_DROPPED            RO, write clears        clk     0           counter
0x020   CNT_TAG_CORRECTED      RO, write clears        clk     0           counter
0x024   CNT_TAG_UNCORRECTABLE  RO, write clears        clk     0           counter
0x030   FIRST_ERR_INFO         RO, write clears valid  clk     0           first logged error
0x034   FIRST_ERR_SYNDROME     RO                      clk     0           its syndromes
0x038   LAST_ERR_INFO          RO, write clears valid  clk     0           last logged error
0x03C   LAST_ERR_SYNDROME      RO                      clk     0           its syndromes
0x040   MAP_CMD                WO                      clk     none        map command
0x044   MAP_DATA               RO                      clk     0           map entry
======  =====================  ======================  ======  ==========  ====================

Bits not named read 0 and ignore writes. ID reads {16'h4C42, 8'h01, 4'h0, LANES[3:0]},
which is 0x4C420102 at LANES = 2, as built, and 0x4C420104 at LANES = 4. A
MARK_THRESHOLD of 0 disables marking.

Events and counters
-------------------

Each event sets its IRQ_STATUS bit and, where it has one, adds one to its counter.
Events are registered once where they enter the register block, so the counters and
IRQ_STATUS change 2 cycles after the event. Counters saturate at 0xFFFFFFFF. A bit is
cleared by writing 1 to it, and a new event of that bit in the same cycle wins over the
clear. A counter clear wins over an increment in the same cycle. ``apb_irq`` follows
the OR of the enabled bits a few ``pclk`` cycles after they change, through the
synchronisers.

===  =================  =====================  ===============================================
bit  name               counter                event
===  =================  =====================  ===============================================
0    CORRECTED          CNT_CORRECTED          a checked read with a correction and no
                                               uncorrectable codeword
1    UNCORRECTABLE      CNT_UNCORRECTABLE      a checked read with an uncorrectable codeword
2    MARK_SET           CNT_MARKS              a mark set by the threshold
3    MARKED_ROW_ERROR   none                   a checked read of a marked row with a
                                               correction at another position than the mark,
                                               or with an uncorrectable codeword
4    TAG_CORRECTED      CNT_TAG_CORRECTED      a lookup whose tag row had a corrected entry
5    TAG_UNCORRECTABLE  CNT_TAG_UNCORRECTABLE  a lookup whose tag row had an uncorrectable
                                               entry
6    MAP_ERROR          none                   an uncorrectable map entry, read by a checked
                                               read or a ``MAP_CMD`` while no newer entry
                                               of the row is pending
7    COUNT_DROPPED      CNT_DROPPED            a map update dropped, or pushed out by a
                                               mark change, because the update buffer was
                                               full
===  =================  =====================  ===============================================

A checked read is one whose data is returned (data_valid = 1). A lookup is any READ,
WRITE, FILL or INVAL, and its tag row is counted as used, so a row taken by bypass from
a tag write has no corrected entry and keeps its uncorrectable ones. A row with a
corrected and an uncorrectable entry counts in both tag counters. A single-bit tag error is reported at every lookup of its set until a
FILL, or a WRITE or INVAL that hits, rewrites the row with fresh check bits.

Error logs
----------

A checked read with any correction or uncorrectable codeword is logged, for the
lowest-numbered codeword whose result is not 0. LAST_ERR takes every logged error.
FIRST_ERR takes one only while its valid bit is 0. A write clears the valid bit and
leaves the other fields as they were until the next capture. The clear wins over an
error logged in the same cycle, which is then not captured.

=======  =============  ====================================================================
bits     field          meaning
=======  =============  ====================================================================
[7:0]    row            data row, {set, way[2:1]}
[10:8]   way            way of the read
[15:11]  position       the corrected position, for a two-symbol correction the position
                        other than the mark, 31 when uncorrectable
[17:16]  codeword       the logged codeword
[18]     uncorrectable  its result was 3
[31]     valid          the register holds an error
=======  =============  ====================================================================

The syndrome registers hold S0 in bits [7:0], S1 in [15:8], S2 in [23:16] and S3 in
[31:24], and are captured with their info register.

MAP_CMD and MAP_DATA
--------------------

A write to MAP_CMD runs one command on one map entry. The transfer completes when the
command is done, and MAP_DATA then holds the entry.

=======  ========  =========================================================================
bits     field     meaning
=======  ========  =========================================================================
[7:0]    row       data row
[12:8]   position  mark position for op 1
[17:16]  op        0 read, 1 set the mark at position (cand_pos = position, count kept), 2
                   clear the entry to all zero, 3 reserved (error)
=======  ========  =========================================================================

MAP_DATA holds mark_valid in bit 0, mark_pos in [5:1], cand_pos in [10:6] and count
in [18:11], and reads 0 above. An entry found uncorrectable reads as 0, sets MAP_ERROR
and is rewritten clear (at LANES = 4 by the next checked read of the row, not by a
``MAP_CMD`` read or clear), unless a newer entry of the row is pending, which MAP_DATA
then shows. A single-bit error in an entry is corrected in MAP_DATA and left in the map.

Some APB accesses
-----------------

A read of 0x000 completes with no wait state and returns 0x4C420102 (LANES = 2). A
write of 0x00000004 to CTRL with ``apb_pstrb`` = 4'h3 completes with no wait state and
``apb_pslverr`` high, and the threshold stays 16. The same write with 4'hF waits a few
``pclk`` cycles (3 or 4) and sets the threshold to 4. A write of 0x00010527 to MAP_CMD sets the
mark of row 0x27 at position 5, and MAP_DATA then reads 0x0000014B if the count was 0.

Reset
=====

Each reset input passes through a two-flop synchroniser, for assertion and release, so
it acts two edges of its own clock after it changes and must stay low for at least two
edges.

Core reset
----------

Responses presented before the synchronised reset asserts are valid. From then on,
every command taken earlier that has not had its response is dropped with no
response, ``rsp_valid`` and ``cmd_ready`` are low, and every ``clk``-domain register
returns to its reset value (``rsp_status`` is 0). After release an init sweep of 256
cycles clears all tag entries and map entries. ``cmd_ready`` is driven high at the 259th
``clk`` edge after ``rst_n`` rises, one cycle after the sweep ends, so the first command
can be taken at the 260th and is served normally (every way invalid, every map entry
clear, PLRU bits 0, threshold 16).

A ``clk``-domain APB access during the reset or the sweep, or in flight and not yet
answered by the core when the reset asserts, completes with ``apb_pslverr``. It has no
effect, or its effect is erased by the reset. The ``pclk`` side sees the core down
within three ``pclk`` cycles after the core reset acts. Such accesses keep failing until
the ``pclk`` side has seen the end of the sweep, up to three ``pclk`` cycles after it.
ID and IRQ_MASK are not affected, and ``apb_irq`` falls once the cleared IRQ_STATUS has
been synchronised.

APB reset
---------

The command and response ports carry on as if nothing happened. IRQ_MASK returns to 0,
so ``apb_irq`` is low, and ``apb_pready`` is low while the synchronised ``presetn`` is
asserted. A ``clk``-domain write in flight when ``presetn`` falls may or may not take
effect, and its answer is dropped. A read in flight has no effect. After the release
the ``pclk`` side settles for 31 ``pclk`` cycles before it passes a request to the
core. A ``clk``-domain access that is still selected at the release, or starts right
after it, waits with ``apb_pready`` low and completes normally. With the clocks at
909 ps and 5 ns, an access whose setup phase falls at the first ``pclk`` edge after
``presetn`` rises takes 36 wait states, and one fewer for each edge later that it starts
while the handshake settles. A core-bound write that stays selected through an APB reset
can take effect twice, before the reset and after the release. ID and IRQ_MASK answer at
once.

Scan
====

In functional mode ``scan_en`` must be 0. When it is 1, every macro's chip enable is
held low and every clock gate is open, so the macros keep their contents while the
chains shift. Chain 0 holds the ``pclk`` flops and chains 1 to 23 the ``clk`` flops.
