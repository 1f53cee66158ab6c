.. ============================================================================
.. common_blocks.rst
.. Datasheet of the shared RTL blocks in rtl/common
.. ============================================================================

=============
Common Blocks
=============

1. Conventions
==============

The blocks in rtl/common are the synchronizers, the 8b/10b codec and the
dual-clock FIFO that every unit of the image shares. All resets are active
high and asserted asynchronously. A reset whose port table names a clock must
be released on a rising edge of that clock, as a reset synchronizer (section
4) delivers it. Every register samples on the rising edge. A cycle in a timing statement is a period
of the clock named in the port table, Ts and Td are the source and destination
periods of a crossing, and Tw and Tr the write and read periods of the FIFO.

Synchronizer registers have names that begin with ``sync_`` and carry the
Yosys ``keep`` attribute, so the names stay on their output nets through
synthesis. Yosys names a flip-flop cell after one of the names of its output
net. The last stage of ``sync_bit`` and ``reset_sync`` drives the output port,
so its cell may take the name of the net in the parent, while the
``sync_`` name remains among the names of that net in the netlist.

2. gray_pkg
===========

The package converts between binary and reflected Gray code. Both functions
work on ``gray_pkg::word_t``, 64 bits wide. A narrower value is passed
zero-extended, and the low bits of the result are the conversion at the
narrower width, as in the following line.

.. code-block:: systemverilog

   pointer_gray <= WIDTH'(gray_pkg::to_gray(gray_pkg::word_t'(pointer)));

The functions are given in the following table.

======================  ===========  ================================================
Function                Returns      Meaning
======================  ===========  ================================================
to_gray(binary)         word_t       binary ^ (binary >> 1)
to_binary(gray)         word_t       bit k is the XOR of Gray bits 63 down to k
======================  ===========  ================================================

3. sync_bit
===========

3.1 Function
------------

``sync_bit`` carries one level signal into the clock domain of ``clk``
through a chain of STAGES flip-flops. Its parameters and ports are given in the
following tables.

============  =====  =======  ====================================================
Parameter     Type   Default  Meaning
============  =====  =======  ====================================================
STAGES        int    2        number of flip-flops, at least 2
RESET_VALUE   bit    0        value of every stage while reset is high
============  =====  =======  ====================================================

========  =====  ===  ===========  ===============================================
Port      Width  Dir  Clock        Meaning
========  =====  ===  ===========  ===============================================
clk       1      in   n/a          destination clock
reset     1      in   async        sets every stage to RESET_VALUE
data_in   1      in   any          level to carry across
data_out  1      out  clk          synchronized level, last stage
========  =====  ===  ===========  ===============================================

3.2 Timing and reset
--------------------

A change of data_in that is stable before a rising edge of clk reaches
data_out on the STAGES-th edge, counting that edge as the first, or one edge
later when the first stage resolves late. data_out equals RESET_VALUE from the assertion of
reset until the STAGES-th edge after its release. The stages are
``sync_stages[0]`` to ``sync_stages[STAGES-1]``.

3.3 Hazards
-----------

A level must be held for at least one destination period plus the setup and
hold window, or it can be missed. Several bits synchronized by separate
instances can arrive on different edges, so a multi-bit value may pass only
as a Gray code or behind a qualifier that is itself synchronized later.

4. reset_sync
=============

4.1 Function
------------

``reset_sync`` asserts its output as soon as any source is high, without a
clock, and releases it on ``clk`` after every source is low. Its parameters
and ports are given in the following tables.

============  =====  =======  ====================================================
Parameter     Type   Default  Meaning
============  =====  =======  ====================================================
SOURCES       int    1        number of reset sources, ORed
STAGES        int    2        number of flip-flops, at least 2
COPIES        int    1        identical copies of the last stage, at least 1
============  =====  =======  ====================================================

==========  =======  ===  ======  ==================================================
Port        Width    Dir  Clock   Meaning
==========  =======  ===  ======  ==================================================
clk         1        in   n/a     destination clock
reset_in    SOURCES  in   async   reset sources, active high
reset_out   COPIES   out  clk     reset of the destination domain, active high; every
                                 bit is the same register, copied
==========  =======  ===  ======  ==================================================

4.2 Timing
----------

reset_out rises within the OR gate and flip-flop set delays of any source
rising, whether clk runs or not. After the last source falls, reset_out falls
on the STAGES-th rising edge of clk, or one edge later when the release lands
in the setup window of the first stage. The stages are
``sync_reset_stages[0]`` to ``sync_reset_stages[STAGES-2]`` and the last
stage ``sync_reset_stages_last``, one flip-flop for each copy. Each copy is a
register of its own in synthesis (``keep`` on its process), so that a domain
reset can be split among its loads and no one net has to reach every
register of the domain. All copies take the same data and set, so they
change on the same edge; the unit test checks that the copies are equal
after every change, and its netlist check that synthesis keeps three copies
apart and fails on copies that it merges.

4.3 Hazards
-----------

The OR of the sources drives the asynchronous set of the stages, so every
source must be free of glitches, a register output or a pin. A PLL lock
signal is high when good and must be inverted before it is connected.
reset_out stays high while clk is stopped.

5. pulse_sync
=============

5.1 Function
------------

``pulse_sync`` carries single-cycle events from ``source_clk`` to
``destination_clk``. Each event toggles a source register, and the destination
turns every change of the synchronized toggle into a pulse of one destination
cycle. Its parameter and ports are given in the following tables.

============  =====  =======  ====================================================
Parameter     Type   Default  Meaning
============  =====  =======  ====================================================
STAGES        int    2        synchronizer stages, at least 2
============  =====  =======  ====================================================

==================  =====  ===  ===============  ===================================
Port                Width  Dir  Clock            Meaning
==================  =====  ===  ===============  ===================================
source_clk          1      in   n/a              source clock
source_reset        1      in   source_clk       clears the toggle and the
                                                 destination edge detector
source_pulse        1      in   source_clk       one event for every cycle it is
                                                 high
destination_clk     1      in   n/a              destination clock
destination_reset   1      in   destination_clk  holds destination_pulse low
destination_pulse   1      out  destination_clk  one cycle high for each event
==================  =====  ===  ===============  ===================================

5.2 Timing
----------

Count the rising destination edges that follow the source edge on which
source_pulse is high, starting at 1. destination_pulse is high for one cycle
from edge STAGES + 1, or from edge STAGES + 2 when the first stage resolves
late, so an event arrives at most (STAGES + 2) Td after its source edge.

Two events must be at least N = ceil(Td / Ts) + 1 source cycles apart, and a
source_pulse that is high on consecutive cycles breaks this rule. The toggle
then holds each value for at least Td + Ts, so at least one destination edge
samples every value clear of its setup and hold window, given a routed skew
below one source period. The rule for the image's clocks is given in the
following table.

==================  ==================  ======================
Source              Destination         Minimum spacing N
==================  ==================  ======================
ref_clk, 8 ns       sort_clk, 12 ns     3 source cycles
ref_clk, 8 ns       rx_clk, 10 ns       3 source cycles
ref_clk, 8 ns       tx_clk, 8 ns        2 source cycles
sort_clk, 12 ns     ref_clk, 8 ns       2 source cycles
rx_clk, 10 ns       ref_clk, 8 ns       2 source cycles
==================  ==================  ======================

5.3 Reset
---------

source_reset clears the toggle, the destination synchronizer and the
destination history register, so a source reset never produces a destination
pulse, whatever the value of the toggle. An event whose toggle has not reached
the destination when source_reset rises is lost. source_pulse is ignored
while source_reset is high. The destination registers cleared by
source_reset are released asynchronously to destination_clk. This is safe
because their inputs equal their reset value at that moment, but the path is
a reset crossing and must be listed with the crossings.

destination_reset holds destination_pulse low. The history register ignores
it and keeps following the synchronized toggle, so an event that reaches the
destination while destination_reset is high is dropped and never replayed
after the release. An event sent after the release is delivered. The
synchronizer is the instance ``sync_toggle``.

6. encoder_8b10b
================

6.1 Function
------------

``encoder_8b10b`` maps a data byte or one of the 12 control characters to a
10-bit code group of the Widmer and Franaszek code and keeps the running
disparity. Its ports are given in the following table.

==================  =====  ===  =====  ===================================================
Port                Width  Dir  Clock  Meaning
==================  =====  ===  =====  ===================================================
clk                 1      in   n/a    clock
reset               1      in   clk    clears the outputs, disparity negative
enable              1      in   clk    encode in this cycle
data                8      in   clk    character, data[4:0] is x and data[7:5] is y
                                       of D.x.y or K.x.y
is_k                1      in   clk    request a control character
code                10     out  clk    code group, code[0] is a, sent first
invalid_k           1      out  clk    the request in code was a K code outside the
                                       12 valid ones
running_disparity   1      out  clk    disparity after code, 1 positive, 0 negative
==================  =====  ===  =====  ===================================================

The code group is held with bit a in code[0] and the remaining bits in the
order b c d e i f g h j up to code[9], which is the order on the line. The
tables of the code write the same group as abcdei fghj, so K28.5 at negative
disparity, 001111 1010, is code = 0x17C.

6.2 Timing and operation
------------------------

On a rising edge with enable high, code takes the group for data and is_k at
the current running disparity, invalid_k takes the validity of the request,
and running_disparity takes the disparity at the end of that group. With
enable low all three outputs hold. The latency is one cycle, and one
character can be encoded in every cycle.

The valid control characters are K28.0 to K28.7 (data 0x1C, 0x3C, 0x5C, 0x7C,
0x9C, 0xBC, 0xDC, 0xFC), K23.7 (0xF7), K27.7 (0xFB), K29.7 (0xFD) and K30.7
(0xFE). A request with is_k high and any other byte is encoded as the data
character of the same byte and flagged by invalid_k in the same cycle as its
code. The alternate form A7 is used for D.17.7, D.18.7 and D.20.7 at negative
disparity and for D.11.7, D.13.7 and D.14.7 at positive disparity. Some
groups are given in the following table for reference.

==============  ===========  ============  ===========
Character       Disparity    abcdei fghj   code
==============  ===========  ============  ===========
K28.5           negative     001111 1010   0x17C
K28.5           positive     110000 0101   0x283
K28.1           negative     001111 1001   0x27C
K28.7           negative     001111 1000   0x07C
D0.0            negative     100111 0100   0x0B9
D0.0            positive     011000 1011   0x346
D17.7           negative     100011 0111   0x3B1
D21.5           either       101010 1010   0x155
==============  ===========  ============  ===========

6.3 Reset
---------

Reset sets code to zero, which is not a valid code group, invalid_k to zero
and the running disparity to negative. The first character encoded after
reset is therefore sent in its negative-disparity form.

6.4 Structure and timing
------------------------

Each sub-block is looked up from data and is_k alone. The 6b entry holds the
form sent at negative disparity, whether the block flips the disparity and
whether it is complemented at positive disparity. The 4b block is looked up at
both disparities before it, with the control or A7 form already chosen for
each. The running disparity enters only in the last step, where it
complements the 6b form and, together with the 6b flip flag, selects the 4b
form. The next running disparity is the old one XORed with the two flip flags.

Synthesized alone behind registered inputs, the encoder has five LUT levels
from data and is_k to the code register and two in the disparity loop. Placed
out of context in that form, it reaches 230 MHz or more on speed grade 8
(runs/transmit-ooc.md), so its inputs may come straight from a register at
166 MHz.

7. decoder_8b10b
================

7.1 Function
------------

``decoder_8b10b`` decodes one code group per enabled cycle, checks it against
the code and the running disparity, and keeps the running disparity. Its
ports are given in the following table.

==================  =====  ===  =====  ===================================================
Port                Width  Dir  Clock  Meaning
==================  =====  ===  =====  ===================================================
clk                 1      in   n/a    clock
reset               1      in   clk    clears the outputs, disparity negative
enable              1      in   clk    decode code in this cycle
code                10     in   clk    code group, code[0] is a, received first, same
                                       order as the encoder
data                8      out  clk    decoded character, data[4:0] is x, data[7:5] is y
is_k                1      out  clk    the group is one of the 12 control characters
code_error          1      out  clk    the group is not a valid code group
disparity_error     1      out  clk    the group is valid but not at the disparity held
                                       before it
running_disparity   1      out  clk    disparity after the group, 1 positive
==================  =====  ===  =====  ===================================================

7.2 Timing and checks
---------------------

On a rising edge with enable high, all outputs take the result for code,
judged against the running disparity held before that edge. With enable low
all outputs and the disparity hold. The latency is one cycle, one group per
cycle.

A group is valid at negative or positive disparity when the encoder produces
it for one of the 256 data or 12 control characters starting from that
disparity. Each disparity has 268 valid groups, and 464 different groups are
valid at one disparity or both. code_error is set for a group that is valid
at neither disparity. disparity_error is set for a group that is valid only at
the disparity opposite to the one held. At most one of the two is set. data
and is_k give the character whenever code_error is low, and with code_error
high they are a fixed function of the code without meaning.

7.3 Running disparity
---------------------

After every enabled group, valid or not, the running disparity follows the
received bits sub-block by sub-block. A 6b or 4b sub-block with more ones than
zeros, and the blocks 000111 and 0011, end positive. A sub-block with more
zeros than ones, and the blocks 111000 and 1100, end negative. Any other
sub-block leaves the disparity as it was. After a code error the disparity
therefore follows the received group wherever its sub-blocks determine it,
and after a disparity error it follows the received group.

7.4 Reset and hazards
---------------------

Reset clears data, is_k and both error flags and sets the running disparity to
negative. When the first group after reset belongs to the positive disparity
only, it is reported as a disparity error and the disparity then follows the
line. The decoder neither detects commas nor aligns words, which is left to
the receiver.

8. async_fifo
=============

8.1 Function
------------

``async_fifo`` passes words from ``write_clk`` to ``read_clk``. Storage is one
block RAM at the default size, written on write_clk and read on read_clk, and
a head register on the read side presents the oldest word in
first-word-fall-through fashion. The pointers cross in Gray code through
two-flop synchronizers. A discard request on the read side drops the contents
without any pointer reset. Its parameters are given in the following table,
with DEPTH = 2^DEPTH_LOG2.

============  =====  =======  =====================================================
Parameter     Type   Default  Meaning
============  =====  =======  =====================================================
WIDTH         int    36       word width
DEPTH_LOG2    int    9        log2 of the RAM depth, at least 2
============  =====  =======  =====================================================

The ports are given in the following table. L is DEPTH_LOG2.

==============  =====  ===  =========  =================================================
Port            Width  Dir  Clock      Meaning
==============  =====  ===  =========  =================================================
write_clk       1      in   n/a        write clock
write_reset     1      in   write_clk  power-on reset of the write side
write_hold      1      in   write_clk  refuse every write, the write side's domain reset
write_enable    1      in   write_clk  write write_data in this cycle
write_data      WIDTH  in   write_clk  word to write
full            1      out  write_clk  no space, a write is refused
write_level     L+1    out  write_clk  words not yet released to the write side
read_clk        1      in   n/a        read clock
read_reset      1      in   read_clk   power-on reset of the read side
read_hold       1      in   read_clk   ignore read_enable and discard, the read side's domain reset
read_enable     1      in   read_clk   take the head word in this cycle
read_valid      1      out  read_clk   read_data holds the head word
read_data       WIDTH  out  read_clk   head word
read_level      L+1    out  read_clk   words visible to the read side
discard         1      in   read_clk   drop every word visible to the read side
discard_done    1      out  read_clk   one cycle high after each discard
discard_count   L+1    out  read_clk   words dropped by the last discard
==============  =====  ===  =========  =================================================

8.2 Writing
-----------

A word is stored on a rising edge of write_clk with write_enable high, full
low and write_hold low. write_hold and read_hold take the domain reset of
each side, whose clear of the writer's and reader's logic is not timed, so
the pointers, which only power-up resets, take no enable while it is set. With full high the word is refused and nothing changes, and the writer
counts the refusal itself. full and write_level are functions of write-side
registers only, with no path from write_enable.

write_level counts the words written and not yet released to the write side.
A word is released when it moves from the RAM into the head register or when
a discard drops it. write_level ranges from 0 to DEPTH, is never lower than
the number of words held in the RAM, and full is high exactly when
write_level equals DEPTH. The FIFO therefore holds up to DEPTH + 1 words,
DEPTH in the RAM and one in the head register.

8.3 Reading
-----------

read_valid high means that read_data holds the oldest word. The word is taken
on a rising edge of read_clk with read_valid and read_enable high, and the
next word, if the read side can see one, is shown from the following cycle,
so one word can be taken in every cycle. read_enable with read_valid low is
ignored. read_data keeps its last value while read_valid is low and has no
meaning then.

A word written on write edge w is visible to the read side, and counted in
read_level, after the second rising read edge following w. When the head
register is free, read_valid rises on the third read edge following w. Each
of these is one edge later when the first synchronizer stage resolves late.
read_level counts the head word when read_valid is high and the words behind
it that the read side can see. It never exceeds the number of words stored.

A slot is released when its word moves into the head register. The release
reaches full and write_level within Tr + 3 Tw of that read edge.

8.4 Discard
-----------

A discard is one cycle with discard high. On that rising read edge, every word
visible to the read side is dropped, including the head word unless
read_enable and read_valid are also high, in which case the head word is
taken as a normal read and is not counted. read_valid is low in the next
cycle. In that same cycle discard_done is high for one cycle and discard_count
gives the number of words dropped, from 0 to DEPTH + 1. discard_count keeps
that value until the next discard. Words whose write had not reached the read
side are kept and are read normally from the cycle after the discard. A
discard is accepted in every cycle, also on consecutive cycles and while an
earlier one is still crossing, and each gives its own discard_done.

The read address moves in one cycle, but the read pointer seen by the write
side moves only after a handshake with the write side, so the write side keeps
counting the dropped words until the freed space reaches full and write_level.
The delay is bounded in section 8.7, and it is longer for a discard that
follows another closely. Writes may be refused as full during it, and reads
continue normally.

8.5 Simultaneous requests
-------------------------

The outcome where requests meet is given in the following table.

=================================================  ===================================================
Condition                                          Outcome
=================================================  ===================================================
write_enable with full high                        word refused, no change
read_enable with read_valid low                    ignored
discard with read_enable and read_valid high       head word read and not counted, the rest dropped
discard with nothing visible                       discard_done with a count of 0
discard on consecutive cycles                      each acts, the second drops what arrived between
discard while the write side is in reset           accepted, the write side sees the freed space
                                                   after its reset ends
write during the discard handshake                 accepted against the read pointer from before
                                                   the discard
=================================================  ===================================================

Writes and reads on the two clocks never interact within a cycle. A word can
be read only after its write pointer has crossed, and a slot can be written
only after its release has crossed.

8.6 Reset
---------

write_reset clears the write pointers and the write-side synchronizers.
read_reset clears the read address, the release pointer, read_valid,
discard_done, discard_count and the read-side synchronizers. read_data is not
reset.

Both resets must be power-on resets of their sides, asserted together so that
they overlap, and each released on its own clock. A reset of one side alone
breaks the relation of the two pointers, so that words are lost or replayed.
A domain's soft reset must never reach these inputs. The logic around the
FIFO uses discard to empty it, and it refuses writes while the far side is in
reset. The FIFO itself knows nothing of soft resets.

8.7 Crossings and bounds
------------------------

The crossings are given in the following table.

=========================  =========================  =====================================
Source register            Synchronizer               Meaning
=========================  =========================  =====================================
write_pointer_gray         sync_write_gray_first,     write pointer, Gray
                           sync_write_gray
release_pointer_gray       sync_release_gray_first,   read pointer seen by the write side,
                           sync_release_gray          Gray
hold_request               sync_hold_request_first,   discard hold request
                           sync_hold_request
sync_hold_request          sync_hold_ack_first,       discard hold acknowledge
                           sync_hold_ack
=========================  =========================  =====================================

In normal operation the release pointer copies the read address one read
cycle late, so it changes by at most one count per read cycle, as does the
write pointer per write cycle. A discard moves the read address by many
counts. The release pointer then stays frozen and raises hold_request. The
write side acknowledges and stops loading the second stage of its read
pointer synchronizer. When the acknowledge reaches the read side, the release
pointer jumps to the read address and hold_request falls in the same cycle.
The write side loads its second stage again two cycles after it sees the
request fall, from a first stage that sampled the settled pointer. The jump
thus never reaches a register that the write side uses, and what the write
side uses is never ahead of the true read pointer.

The steps and their worst cases are given in the following table. Each
crossing step counts one edge for the first synchronizer stage, one for the
second and one for a late resolution of the first.

=============================================================  ===========
Step                                                           At most
=============================================================  ===========
hold_request seen by the write side, acknowledge high          3 Tw
acknowledge seen by the read side, release pointer jumps       4 Tr
request fall seen by the write side, second stage reloaded     4 Tw
Discard edge to freed space in full and write_level            7 Tw + 4 Tr
=============================================================  ===========

This bound holds for a discard that finds the handshake idle, which is the
case when the previous discard lies at least 9 Tw + 12 Tr before it. A discard
that follows an earlier one more closely may find its handshake under way.
When it comes before the jump, the jump takes its read address along and its
space is freed with that of the earlier discard. When it comes on the jump
edge or later, the release pointer freezes again, but hold_request may rise
only after the read side has seen the acknowledge fall, because the write side
must have reloaded its second stage before it holds it again. The delays of
that case are given in the following table.

=============================================================  ==============
Step                                                           At most
=============================================================  ==============
request fall seen by the write side                            3 Tw
acknowledge fall seen by the read side                         3 Tr
hold_request raised again                                      Tr
new handshake to freed space, as above                         7 Tw + 4 Tr
Discard edge to freed space, on or after the jump edge         10 Tw + 8 Tr
=============================================================  ==============

A handshake started by a discard ends at most 6 Tw + 8 Tr after its request
rises, and a request that rises again does so at most 3 Tw + 4 Tr after the
discard that caused it. A discard 9 Tw + 12 Tr or more after the previous one
therefore finds the handshake idle. A word taken from the RAM while the
release pointer is frozen is released with the jump that ends the freeze,
within the bound of the discard that froze it.

The bounds for the image's FIFOs are given in the following table.

===================  =======  =======  ==============  ===============
FIFO                 Tw       Tr       7 Tw + 4 Tr     10 Tw + 8 Tr
===================  =======  =======  ==============  ===============
input, rx to sort    10 ns    12 ns    118 ns          196 ns
output, sort to tx   12 ns    8 ns     116 ns          184 ns
===================  =======  =======  ==============  ===============

The image discards each FIFO once per sort reset, so only the first bound
applies to it in operation.

The scheme rests on three routed-delay conditions. The skew between the bits
of write_pointer_gray at sync_write_gray_first, and between the bits of
release_pointer_gray at sync_release_gray_first, must stay below the shorter
of Tw and Tr less setup. In addition, the longest delay from
release_pointer_gray to sync_release_gray_first, less the shortest delay from
hold_request to sync_hold_request_first, must stay below Tw less setup.

8.8 Memory mapping
------------------

Yosys infers the RAM from the FIFO description. The resulting primitives are
given in the following table.

=========  ==========  ========================================
WIDTH      DEPTH       Storage
=========  ==========  ========================================
36         512         1 DP16KD, 36-bit pseudo dual-port mode
36         256         1 DP16KD
32         512         1 DP16KD
18         1024        1 DP16KD
9          2048        1 DP16KD
36         1024        2 DP16KD
72         512         2 DP16KD
36         16          9 TRELLIS_DPR16X4
36         32          18 TRELLIS_DPR16X4
=========  ==========  ========================================

9. Resources and Checks
=======================

The resources are given in the following table. They were obtained with Yosys
0.69+post (git sha1 v0.69) by the command
``yosys -p "read_slang <files> -G <parameters>; synth_ecp5 -nowidelut -top <block>; stat"``,
one block at a time with every output used. A CCU2C is a carry cell holding
two LUT4.

========================  ============================  =====  =====  ====  =====  ========
Block                     Parameters                    LUT4   CCU2C  FF    EBR    DPR16X4
========================  ============================  =====  =====  ====  =====  ========
sync_bit                  default                       0      0      2     0      0
reset_sync                SOURCES 3                     1      0      2     0      0
pulse_sync                default                       2      0      5     0      0
encoder_8b10b                                           54     0      12    0      0
decoder_8b10b                                           72     0      12    0      0
async_fifo                36 x 512                      78     30     106   1      0
async_fifo                36 x 512, levels unused       82     15     106   1      0
async_fifo                36 x 256                      68     30     96    1      0
async_fifo                18 x 1024                     85     36     116   1      0
async_fifo                36 x 16                       39     18     92    0      9
========================  ============================  =====  =====  ====  =====  ========

Each block is lint-clean under ``verilator --lint-only -Wall`` (Verilator
5.046) with its own top module, and also with the FIFO at 18 x 1024 and 8 x 4.
A DEPTH_LOG2 below 2 or a STAGES below 2 stops elaboration with an error in
Verilator and Yosys. All blocks compile in Icarus Verilog 13 with ``-g2012``.

The blocks were exercised during design in short Icarus benches kept outside
the repository, which are no substitute for the unit tests. The encoder was
run through all 268 characters at both disparities and 17,594 random
characters, and its stream was checked for runs of at most five, commas only
at K28.1, K28.5 and K28.7 and a running digital sum within 3. The encoder of
section 6.4 replaced a first version that derived the flags from the codes in
sequence. A Yosys SAT induction proved the two equal, output for output and
state for state, for every input sequence from reset, and the code checks of
tests/unit/common pass on it. The decoder was checked on all 1024 groups at
both disparities against the encoder's table, in Icarus and in Verilator.
The FIFO ran six times at depths 16 and 512, with
five pairs of clock periods between 4 and 12.345 ns, random reads, writes and
discards, and 20 discards of a full FIFO per run, with no data, count or level
error.
Its longest measured delay from a discard to freed space was 97 ns against a
bound of 126 ns at Tw = 12.345 ns and Tr = 10 ns. pulse_sync ran with five
pairs of periods at the spacing of section 5.2, with resets of either side,
and lost or added no event. The skew conditions of sections 5.2 and 8.7 are
timing properties that a zero-delay simulation cannot show, and they remain
for the release check on routed delays.
