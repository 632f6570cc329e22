=====================================
Divider-VXR interface and registers
=====================================

Divider-VXR takes descriptors from the tunnel-termination parser on a
192-bit valid/ready link, looks the inner destination up in a cuckoo
table keyed on VNI and inner DA, and sends 512-bit output words to the
packet editor on a second valid/ready link. Each output word is an
encapsulation header, a configuration reply or a drop notice. This
document gives everything that is seen at the ports and in the tables,
to the bit, and is the reference for the testbench and the reference
model.

1. Ports
========

Every port except ``rst_n``, which is asynchronous, is synchronous to
``clk``. The ports are listed in the following table.

==============  ====  =====  ============================================================
Port            Dir   Bits   Function
==============  ====  =====  ============================================================
``clk``         in    1      Core clock, and the shift clock in scan test
``rst_n``       in    1      Asynchronous reset, active low
``desc_valid``  in    1      Descriptor valid
``desc_ready``  out   1      Descriptor ready, a register gated by the synchronized reset
``desc_data``   in    192    Descriptor (section 2)
``hdr_valid``   out   1      Output word valid, a register gated by the synchronized reset
``hdr_ready``   in    1      Output word ready
``hdr_data``    out   512    Output word (section 4)
``scan_en``     in    1      Scan shift enable, 0 in functional operation
``scan_in``     in    16     Scan chain inputs
``scan_out``    out   16     Scan chain outputs, 0 while ``scan_en`` is 0
==============  ====  =====  ============================================================

A transfer takes place at a rising edge of ``clk`` at which both valid
and ready are 1. ``desc_valid`` and ``desc_data`` are held by the
parser until the transfer. Once ``hdr_valid`` is 1 it stays 1, and
``hdr_data`` stays unchanged, until the transfer, except that a reset
clears it.

2. Descriptors
==============

Bit 191 of ``desc_data`` tells a data descriptor (0) from a
configuration packet (1).

2.1 Data descriptor
-------------------

The fields of a data descriptor are given in the following table. The
inner MAC addresses are in transmission order, so bits 47 to 40 of a
field hold the first octet on the wire, and bit 40 is the
individual/group bit.

===========  ========  ======================================================
Bits         Field     Meaning
===========  ========  ======================================================
191          config    0
190:176      --        Reserved, ignored
175:152      vni       VXLAN network identifier
151:142      slot      VNI slot, the row of the context table
141:94       da        Inner destination MAC address
93:46        sa        Inner source MAC address
45:14        handle    Packet handle, returned in every output word
13:0         length    Inner frame length in bytes
===========  ========  ======================================================

2.2 Configuration packet
------------------------

The fields of a configuration packet are given in the following table.

===========  ========  ======================================================
Bits         Field     Meaning
===========  ========  ======================================================
191          config    1
190:189      opcode    0 read, 1 write, 2 diagnostic write, 3 reserved
188:186      table     Table select (section 5)
185:176      row       Row within the table
175:174      index     Cuckoo slot (bit 174, bit 175 ignored) or record quarter
173:158      tag       Returned in the reply
157:128      --        Reserved, ignored
127:0        wdata     Write data
===========  ========  ======================================================

3. Lookup and forwarding
========================

3.1 Key and buckets
-------------------

The lookup key is the 72-bit value ``key = {vni, da}``. Two bucket
indices are computed from it as CRC remainders. For an n-bit
polynomial P, the remainder of a message M of m bits is
M(x) * x^n mod P(x), with bit m-1 of M as the highest coefficient,
an initial value of zero, no bit reflection and no final inversion.

=========  =====  ==========  =============================================
Hash       n      P (hex)     Use
=========  =====  ==========  =============================================
``h0``     10     0x633       Bucket of way 0, polynomial x^10+x^9+x^5+x^4+x+1
``h1``     10     0x7D9       Bucket of way 1, x^10+x^9+x^8+x^7+x^6+x^4+x^3+1
``hsp``    14     0x4805      UDP source port, x^14+x^11+x^2+1
=========  =====  ==========  =============================================

The polynomials are written with their x^n term. ``h0`` and ``h1`` are
taken over ``key``. ``hsp`` is taken over the 120-bit message
``{vni, da, sa}``. Examples:

=================================  ======  ======  =======================
{vni, da, sa}                      h0      h1      0xC000 + hsp
=================================  ======  ======  =======================
0x123456, 0x0180C2000001,          0x3A2   0x36B   0xC2D5
0x02AABBCCDDEE
0x000001, 0x020000000002,          0x2F6   0x222   0xCAEE
0x020000000003
=================================  ======  ======  =======================

Bucket index b of way w is held in row ``b[7:0]`` of bank ``b[9:8]`` of
that way. Each row holds two 128-bit entries, slot 0 in bits 127:0 and
slot 1 in bits 255:128.

3.2 Cuckoo entry
----------------

A 128-bit entry holds 120 data bits and 8 check bits, laid out as in
the following table.

=========  ==========  ====================================================
Bits       Field       Meaning
=========  ==========  ====================================================
127:120    check       SEC-DED check bits (section 3.3)
119:82     --          Reserved, written as 0, ignored by lookups
81         valid       Entry in use
80         action      0 forward, 1 drop
79:72      endpoint    Remote endpoint index
71:0       key         {vni, da}
=========  ==========  ====================================================

3.3 SEC-DED code
----------------

The code is an extended Hamming (128,120) code. Codeword positions 1
to 127 carry a Hamming code, whose check bit j (j = 0 to 6) sits at
position 2^j. Data bit k (k = 0 to 119) sits at the k-th position,
counting upward from 1, that is not a power of two, so data bit 0 is at
position 3 and data bit 119 at position 127. Check bit j is the XOR of
all data bits whose position has bit j set. Check bit 7 is the XOR of
all 120 data bits and check bits 0 to 6, so the whole entry has even
parity. Entry bits 126:120 hold check bits 6 to 0, and bit 127 holds
check bit 7. An all-zero entry is therefore a valid codeword. For
example, data 0x1 gives check bits 0x83, and the data
0x22A000001020000000002 (valid, forward, endpoint 0x2A, vni 1,
da 0x020000000002) gives check bits 0x8C.

On a read, the syndrome s is the XOR of the stored and recomputed check
bits 6 to 0, and p is the XOR of all 128 stored bits. The outcome is
given in the following table.

==========  ======  =================  ====================================
s           p       Outcome            Data used
==========  ======  =================  ====================================
0           0       Clean              As stored
any         1       Corrected          Data bit at position s inverted if s
                                       is neither 0 nor a power of two
not 0       0       Uncorrectable      None, the slot never matches
==========  ======  =================  ====================================

3.4 Lookup
----------

Every data descriptor reads both buckets and its context row. A slot
matches when it is not uncorrectable, its (corrected) valid bit is 1
and its key equals the descriptor's key. When several slots match, way
0 slot 0 wins, then way 0 slot 1, way 1 slot 0 and way 1 slot 1. All
four slots of every data descriptor are decoded, and each slot that
decodes as corrected or uncorrectable adds one to the corrected or the
uncorrectable error counter (section 5.6), whatever its valid bit and
whatever the outcome of the lookup.

3.5 Forwarding decision
-----------------------

The descriptor is multi-destination when bit 40 of ``da`` is 1, which
includes broadcast. A multi-destination descriptor ignores the cuckoo
result, including a matching entry with the drop action, and follows
the VNI's flood list. The decision is taken in the order of the
following table. The first row that applies gives the outcome.

====  ==========================================================  ===========  =======
Step  Condition                                                   Outcome      Reason
====  ==========================================================  ===========  =======
1     Context valid bit is 0                                      Drop notice  1
2     Context VNI differs from the descriptor's VNI               Drop notice  2
3     Multi-destination, multi-destination enable is 0            Drop notice  4
4     Multi-destination, count is 0                               Drop notice  5
5     Multi-destination                                           Flood        --
6     Unicast, the winning slot (section 3.4) has action drop     Drop notice  3
7     Unicast, the winning slot (section 3.4) has action forward  One header   --
8     Unicast, no slot matches, unknown-unicast enable is 0       Drop notice  4
9     Unicast, no slot matches, count is 0                        Drop notice  5
10    Unicast, no slot matches                                    Flood        --
====  ==========================================================  ===========  =======

A forward gives one header to the winning slot's endpoint. A flood
gives one header to each of the ``count`` endpoints of the flood list,
in list order. Copy 0 goes to ``ep0`` and copy 1 to ``ep1`` of the
context row. Copy k, for k of 2 or more, goes to byte (k-2) mod 8 of
list word (base + (k-2) div 8) mod 512, byte i being bits 8i+7:8i.

3.6 Header
----------

The header of a copy is the 400-bit template of its endpoint record,
with six fields replaced. Byte i of the header (i = 0 to 49, in
transmission order) is bits 399-8i down to 392-8i of ``hdr_data`` and
of the template. The replaced fields are given in the following table.
Every other byte is the template's.

=========  ===============================  ================================
Bytes      Field                            Value
=========  ===============================  ================================
16-17      IPv4 total length                length + 36
18-19      IPv4 identification              handle[15:0]
24-25      IPv4 header checksum             Computed over bytes 14 to 33
34-35      UDP source port                  0xC000 + hsp
38-39      UDP length                       length + 16
46-48      VXLAN VNI                        vni
=========  ===============================  ================================

The checksum is the ones' complement of the ones'-complement sum of the
ten 16-bit words of bytes 14 to 33, taken with the new total length
and identification and with the checksum field as zero (RFC 791,
section 3.1). A sum of 0xFFFF gives a checksum of 0x0000. The UDP
checksum is the template's, which software sets to zero.

4. Output words
===============

The fields of an output word are given in the following table. Every
bit that the table does not give to the word's kind is 0, so the
testbench can compare whole words.

=========  ==========  ==================================================
Bits       Field       Meaning
=========  ==========  ==================================================
511:510    kind        0 header, 1 reply, 2 drop notice
509        first       First word of the descriptor
508        last        Last word of the descriptor
507:476    handle      Handle (header, drop notice), or {16'h0, tag} (reply)
475:462    length      Inner frame length (header, drop notice)
461:454    endpoint    Endpoint index (header)
453:400    --          0
399:0      header      Header (kind 0)
131:128    status      Reply status (kind 1)
127:0      rdata       Reply read data (kind 1)
2:0        reason      Drop reason (kind 2)
=========  ==========  ==================================================

A reply and a drop notice are single words with first and last both 1.
The copies of a flood have first set on copy 0 and last set on copy
count-1, and a forward is one word with both set.

5. Tables and configuration
===========================

5.1 Tables
----------

The tables are listed in the following table. Every table is cleared to
zero by the reset sequence (section 6).

=====  ================  ======  =====  =================================
Code   Table             Rows    Bits   Row held in
=====  ================  ======  =====  =================================
0      Cuckoo way 0      1,024   256    Bank row[9:8], macro row row[7:0]
1      Cuckoo way 1      1,024   256    As way 0
2      VNI context       1,024   64     Bank row[9:8], macro row row[7:0]
3      Endpoint list     512     64     Bank row[8], macro row row[7:0]
4      Endpoint record   256     512    Quarter q in bank q, row row[7:0]
5      Status            1       --     Registers (section 5.6)
6, 7   --                --      --     Reserved
=====  ================  ======  =====  =================================

5.2 Context row
---------------

A context row is laid out as in the following table.

=========  =================================================================
Bits       Field
=========  =================================================================
63         valid
62:39      vni
38:35      Reserved
34         Multi-destination flood enable
33         Unknown-unicast flood enable
32:24      base, the list word of copy 2
23:16      count, the number of endpoints in the flood list (0 to 255)
15:8       ep1, the endpoint of copy 1
7:0        ep0, the endpoint of copy 0
=========  =================================================================

5.3 Endpoint list and record
----------------------------

A list word holds eight 8-bit endpoint indices, byte i in bits 8i+7:8i.
An endpoint record is 512 bits. Bits 399:0 hold the header template and
bits 511:400 are stored for software and not used by the block. Quarter
q is record bits 128q+127:128q.

5.4 Configuration operations
----------------------------

Every configuration packet gives exactly one reply word. The reply
carries the tag and a status, given in the following table. A packet
with a status other than 0 changes nothing and returns zero data.
Where more than one status applies, the lowest nonzero code in the
table's order is returned: bad table first, then bad opcode, then bad
address.

======  ===============  ===================================================
Code    Status           Cause
======  ===============  ===================================================
0       OK
1       Bad table        Table 6 or 7
2       Bad opcode       Opcode 3, or a diagnostic write to a table other
                         than the cuckoo ways
3       Bad address      List row 512 or more, or record row 256 or more
                         in a record read or a quarter 3 write
======  ===============  ===================================================

The operations are given in the following table. "Read data" is the
128-bit ``rdata`` of the reply, zero-extended where the table is
narrower. Write replies return zero data.

==========  ============  ==================================================
Table       Opcode        Effect
==========  ============  ==================================================
Cuckoo      Read          Read data is the stored 128-bit entry of the slot,
                          check bits included, without correction
Cuckoo      Write         The slot gets ``wdata[119:0]`` with check bits
                          computed by the block (``wdata[127:120]`` ignored)
Cuckoo      Diag. write   The slot gets ``wdata[127:0]`` as given, check
                          bits included
Context     Read, write   Read data, or the new row, is bits 63:0
List        Read, write   Read data, or the new word, is bits 63:0
Record      Read          Read data is quarter ``index`` of the stored row
Record      Write         See below
Status      Read          Read data bits 15:0 are the corrected error count,
                          bits 31:16 the uncorrectable count
Status      Write         Both counters are cleared
==========  ============  ==================================================

A cuckoo write or diagnostic write replaces one slot of a bucket and
keeps the other. The other slot is decoded. If it is clean or
corrected, it is written back as its corrected data with freshly
computed check bits. If it is uncorrectable, it is written back bit for
bit, so that its error stays visible. Decodes made by a configuration
access do not change the error counters.

A record write of quarter 0, 1 or 2 stores ``wdata`` in a staging
register for that quarter, one for the whole block, and does not change
the table. A write of quarter 3 writes row ``row`` with the three
staging registers as quarters 0 to 2 and ``wdata`` as quarter 3, in one
cycle, so a lookup never sees a half-written template. The staging
registers keep their contents afterwards and are cleared by reset. The
row fields of quarter 0 to 2 writes are ignored, so such a write is
never a bad address.

5.5 Ordering
------------

Output words leave in the order of the descriptors that caused them.
The copies of one flood are consecutive. A configuration packet is
ordered with every descriptor: it sees the effects of all earlier
configuration writes and none of later ones, and every data descriptor
after it sees its write, and no data descriptor before it does. Two
requests therefore never meet on one table row with an open order.
Software computes cuckoo relocations. Because a lookup takes the first
matching slot in the priority of section 3.4, an entry that is briefly
in two buckets during a relocation is harmless.

5.6 Status registers
--------------------

The two error counters are 16 bits wide and wrap from 0xFFFF to 0.
They are cleared by reset and by a status write, and are read by a
status read. A status read returns the counts of every earlier data
descriptor and of no later one, and a status write clears exactly
those counts.

6. Reset and flow control
=========================

``rst_n`` is synchronized to ``clk`` by two flip-flops, so the block
enters and leaves reset two rising edges after ``rst_n`` changes. A
pulse in which ``rst_n`` is 0 at one rising edge of ``clk`` is a full
reset. While the synchronized reset is asserted, ``desc_ready`` and
``hdr_valid`` are 0, every pipeline stage, queue and counter is
emptied, and the record staging registers are cleared. Descriptors
accepted before the reset, and words not yet transferred on the output
link, are lost without output. After the synchronized reset is
released, the block writes zero to every row of all tables in 256
cycles, so every context row is invalid and every cuckoo entry is a
clean, invalid entry. ``desc_ready`` then rises, at most 260 cycles
after ``rst_n`` rises. A descriptor offered in the first cycle after
reset waits for that clear and is then processed normally. The block
has one clock domain, so this is the only reset.

``desc_ready`` may fall at any time. It is 1 in every cycle of a
sustained stream of data descriptors that each give one output word
while ``hdr_ready`` is 1, so the block accepts one descriptor a cycle.
A flood to N endpoints occupies the output link for N cycles, and while
floods are pending the block sends one output word a cycle when
``hdr_ready`` is 1. When the replicate queue fills, ``desc_ready``
falls until the queue has room again. Below the built depth of 16, a
result that waited for room in a full replicate queue can leave up to
3 cycles after the word ahead of it while ``hdr_ready`` is 1.

A descriptor is isolated when every word of every earlier descriptor
has been transferred on the output link by the edge at which the
descriptor is transferred, and ``hdr_ready`` is 1 from then until its
first output word is transferred. An isolated data descriptor gives its
first output word 12 cycles after its transfer, counted from the edge
of the transfer on the input link to the edge of the transfer on the
output link. An isolated descriptor of any kind gives its first output
word at most 14 cycles after its transfer.

A configuration packet is held at the input until no earlier descriptor
is in the lookup pipeline, and ``desc_ready`` is 0 from the cycle after
it is accepted until its reply is queued. A descriptor stays in the
lookup pipeline for six cycles after its transfer, so the reply to a
configuration packet accepted right behind an isolated data descriptor
leaves at least 6 cycles after that descriptor's first output word.
