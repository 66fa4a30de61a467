Perak-TXC specification
=======================

Perak-TXC is the receive transcoder of one 800GBASE-R client on the FlexO transport chip.
It takes 32 PCS lanes from the SerDes gearbox at 25 bits a lane a cycle, locks and deskews them, and hands each 400G flow to an external RS(544,514) decoder in logical lane order.
The corrected streams come back, lose their alignment markers, and are interleaved into one stream of 257-bit blocks for the ODUflex mapper.
The block runs on one 1.0625 GHz clock in ASAP7 and is built as eight identical lane tiles (``txc_tile``) under a top level (``perak_txc``).

The RTL, the reference model and the testbenches are written from this specification.
What is seen at the ports and registers is specified in the interface description, which is part of it.

Stream formats
--------------

Bit order
~~~~~~~~~

Every bus is little-endian in time: bit 0 of a lane word, of a decoder word and of a block is the first bit on the line.
Physical lane ``p`` is ``gb_data[25p+24:25p]``.
Logical lane ``l`` of flow ``f`` is ``dec_lane_data{f}[25l+24:25l]``, and its lane number is ``16f + l``.
Block slot ``s`` is ``map_data[257s+256:257s]``, and slot 0 is first in time.
Within a decoder message word (514 bits) the first block is bits 256 to 0.

Codewords and lane distribution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each flow is a stream of RS(544,514) codewords of 5,440 bits: 5,140 message bits (20 blocks of 257 bits) followed by 300 parity bits.
Symbol ``j`` of a codeword is bits ``10j+9`` to ``10j``, and symbol ``j`` is carried on logical lane ``j mod 16``, so every lane carries 34 symbols (340 bits) of each codeword.
The decoder is external, and this distribution is its concern.
The testbench models it as stated here.
Real 400GBASE-R splits the block stream between two codewords 10 bits at a time and interleaves the two encoded codewords onto the 16 lanes, again 10 bits at a time.
The transcoder does not depend on that choice, because it hands over whole deskewed lanes and takes back the decoded block stream.

Alignment markers
~~~~~~~~~~~~~~~~~

A marker period holds ``N`` codewords of each flow, so a lane carries ``P = 340 N`` bits between markers.
``P`` is the register ``MARKER_PERIOD`` (reset value 2,785,280, that is ``N = 8192``).
Each lane's share of the first codeword of a period begins with that lane's 120-bit alignment marker, whose first bit is the marker start.
The marker holds 15 bytes, each sent bit 0 first, in this order:

========  ===========  =====================================================
Bytes     Field        Value
========  ===========  =====================================================
0 to 2    CM0 to CM2   0x9A, 0x4A, 0x26 on every lane
3         UP0          pad, not checked
4 to 6    CM3 to CM5   0x65, 0xB5, 0xD9 on every lane
7         UP1          pad, not checked
8 to 10   UM0 to UM2   the lane's unique value from the table below
11        UP2          pad, not checked
12 to 14  UM3 to UM5   the bitwise complement of UM0 to UM2
========  ===========  =====================================================

The 48 common bits CM0 to CM5 are what the lock searches for.
The unique bytes UM0 to UM2 give the lane number.
A marker whose UM3 to UM5 are not the complement of UM0 to UM2, or whose UM0 to UM2 are not in the table, carries no lane number.

.. table:: Unique marker bytes UM0, UM1, UM2 by lane number (the design's own table)

   ====  ========  ====  ========  ====  ========  ====  ========
   Lane  UM0-UM2   Lane  UM0-UM2   Lane  UM0-UM2   Lane  UM0-UM2
   ====  ========  ====  ========  ====  ========  ====  ========
   0     38 A9 CC  8     21 4D 4B  16    0A F9 15  24    56 FC D2
   1     65 93 74  9     59 F4 F8  17    0D 18 ED  25    B8 30 AE
   2     95 94 D0  10    E9 E1 D3  18    CF 14 1A  26    B2 03 1E
   3     7E C7 5C  11    73 64 BD  19    0E B4 33  27    F6 48 DE
   4     C4 A5 34  12    F5 CC 15  20    30 15 35  28    A6 25 4A
   5     F1 50 C9  13    21 A1 3A  21    8A 3F C5  29    2A 47 26
   6     EF 3A 54  14    BC 6D A4  22    AE F2 0C  30    E1 66 E2
   7     A4 1E E4  15    A6 EA 63  23    7E 1B CD  31    1F 0A 23
   ====  ========  ====  ========  ====  ========  ====  ========

Any two entries differ in at least 8 bits.
These values are not the standard's.
They were chosen for this design because the standard's table for all 32 lanes could not be confirmed (see Sources below), and a real 800GBASE-R client will not lock until they are replaced.
The table is held in one package constant (``txc_pkg``), so that it can be replaced by the standard's values without other changes.

In the flow's message stream the marker group takes the first 2,056 bits (8 block slots, 4 decoder words) of the first codeword of the period.
Its first 1,920 bits are the 16 markers interleaved by symbol: symbol ``16k + i`` of the group is bits ``10k+9`` to ``10k`` of lane ``i``'s marker, so that after the distribution every lane starts with its own marker.
The last 136 bits of the group are zero.
Eight blocks is the smallest whole number of blocks that holds 16 markers of 120 bits, and the decoder words hold two blocks each, so the group fills exactly four decoder words and its removal never splits a word.

With ``P mod 25 = d``, each marker starts ``d`` bits later in the lane word than the one before, carrying into the next word.
The standard period has ``d = 5``.

Block interleave
~~~~~~~~~~~~~~~~

The 800G block stream is dealt to the two flows one block at a time, flow 0 first.
Between two marker groups each flow carries ``20N - 8`` blocks, and the first block after flow 0's group is paired with the first block after flow 1's group.
The mapper therefore receives flow 0 block 0, flow 1 block 0, flow 0 block 1, flow 1 block 1, and so on, from the first marker group after alignment.

Sources
~~~~~~~

The formats above were checked against the published descriptions listed here.
Where a fact could not be confirmed, the design's choice is stated in the last column and is what the testbench checks.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Fact
     - Source
     - Status
   * - Marker fields, their order, 120 bits a lane, each byte sent bit 0 first, common bytes 0x9A 0x4A 0x26 and 0x65 0xB5 0xD9
     - IEEE Standard for Ethernet (IEEE 802.3), clause 119.2.4.4, as referenced by the 800G Specification, section 3.2.4.1.5, and ITU-T G.709.1 (Flexible OTN short-reach interfaces), clause 9.1.1, Table 9-1
     - Confirmed. The ITU-T table writes each byte most significant bit first and notes that IEEE 802.3 uses the reverse bit order.
   * - UM3 to UM5 are the complement of UM0 to UM2
     - ITU-T G.709.1, Table 9-1 (four lanes)
     - Confirmed for the four lanes given there.
   * - Unique bytes of the 32 lanes
     - IEEE 802.3, clause 119.2.4.4, and the 800G Specification for lanes 16 to 31
     - Not confirmed. The four lanes of ITU-T G.709.1 start with 0x01 0x71 0xF3, 0x5A 0xDE 0x7E, 0x3E 0xF3 0x56 and 0x86 0x80 0xD0 and appear to be the standard's lanes 0 to 3. The design uses its own table.
   * - Marker period of 8,192 codewords (163,840 blocks of 257 bits) for each 400G flow
     - IEEE 802.3, clause 119.2.4.4, as described in the press material for the 800G Specification
     - Confirmed from secondary descriptions only.
   * - Marker group of 8 blocks with a 136-bit pad
     - IEEE 802.3, clause 119.2.4.4
     - Length derived, not confirmed. The pad content was not found. The design sends zeros and never checks them.
   * - RS(544,514) with 10-bit symbols, two codewords filled and sent 10 bits at a time, 16 lanes
     - Ethernet Alliance, A Deep Dive into the 802.3bs 200GBASE-R and 400GBASE-R PCS/PMA, transmit PCS functions 5 to 7
     - Confirmed. How the two codewords' symbols pair on a lane was not confirmed and does not affect the design.
   * - 800GBASE-R as two 400G flows of 16 PCS lanes each, markers following the 400GBASE-R rules
     - 800G Specification (Ethernet Technology Consortium), section 3.2.4.1.5, and the consortium's release material
     - Confirmed.
   * - Blocks dealt to the flows one at a time, flow 0 first, and the flow-1 marker values
     - 800G Specification
     - Not confirmed. The design's choice is the block interleave and the lane numbers 16 to 31 stated above.

Operation
---------

Lane lock
~~~~~~~~~

Each physical lane has its own lock (``txc_lane_lock``), which counts only valid words.
While hunting, the lock compares the common marker bits at ``SEARCH_OFFSETS`` bit offsets in every valid word.
At 25 offsets every offset has its own comparator.
Below 25 there are exactly ``SEARCH_OFFSETS`` comparators, fed through one shifter that selects a group of adjacent offsets.
With a period of whole words the group steps on once a period, and with a drifting period it stays where it is, because the drift carries the marker across the offsets.
A match makes the lane a candidate, and the next marker is predicted ``P`` bits after the match.
If the common bits match again at the predicted position and the marker carries a lane number, the lane is locked and reports that lane number.
A marker is judged 5 cycles after the sixth valid word after the marker's word reaches the tile pin (the seventh at 22 to 24 offsets), and ``sts_lock``, ``sts_marker_err`` and ``sts_lock_lost`` change in that cycle.
From then on, a down-counter of the bits to the next marker predicts every marker at the last predicted position plus ``P``, and the marker is checked there.
A check that fails, a marker without a lane number, or a marker whose lane number differs from the locked one, is a marker error.
``LOSS_COUNT`` consecutive marker errors drop the lock, and the lane hunts again.
A candidate whose marker fails the check hunts again as well.
In both cases the lane compares again from the fourth valid word after the word of the predicted marker, so a marker that starts 100 bits or more after the start of that word can make the lane a candidate at once.
Below 25 offsets the first three of these words are compared at the offsets from the predicted marker's on, and the lattice takes over from the next word.
A change of ``MARKER_PERIOD`` restarts the search on the lane's next valid word, and a candidate of the old period is dropped.
A locked lane keeps its lock, and its next predicted marker follows the change unless that marker is already in the oldest word of the window, in which case the marker after it takes the new period.
A change that brings the next marker earlier moves it to ``P`` bits of the new period after the last predicted marker.
If it would then lie in the oldest word of the window or before it, it can no longer be checked, and the lane loses its lock at once and hunts at the new period.
A change that would move the next marker later leaves it where it is, to be checked there as a probe, and the marker after the probe is predicted at the period then in force.
The difference is carried to the next change until the probe, so a period written back before the probe leaves the prediction as it was.
A probe that fails its check drops the lock at once, since the markers have moved, and an armed lane sets its slip at the marker after a probe, never at the probe.
A locked lane whose markers are not at the new period otherwise loses its lock after ``LOSS_COUNT`` missing markers.
A locked lane loses its lock in no other way.
The compare registers load only in cycles whose matches can be read: while the lane hunts, in the cycle of the predicted marker word, and in the two cycles before a lookup is evaluated, because tracking can end only after one.
The unique-byte registers load once a marker period.
Both are clocked through gates, so the compare registers of a tracking lane are clocked in three cycles a period.
The lock itself works down to periods of about 150 bits, so the lower limit of ``MARKER_PERIOD`` is set by the skew window rule below.

Lock time
~~~~~~~~~

With ``S`` offsets, a lane is meant to find its candidate within ``ceil(25 / S)`` marker periods and to lock no later than the valid word that ends its ``ceil(25 / S) + 2``-th complete marker period after its first valid word.
The build uses ``S = 25``, where every offset is compared in every word and the lane locks at its second marker.

Below 25 offsets the first of these bounds (review finding R10) cannot hold for every period.
Five comparators a word cover the 25 offsets in five periods with nothing to spare, which works only when ``P`` is a multiple of 5 bits.
Every legal period (``P = 340 N``) is, and at those periods the design meets the bound with 5 and with 25 offsets.
A period that does not drift (``P`` a multiple of 25) meets it at every ``S``.
With a drifting legal period the counts compare as follows.

==========================  ============================  ===========
``SEARCH_OFFSETS``          Candidate found within        Lock bound
==========================  ============================  ===========
5, 6, 20 to 25              ``ceil(25 / S)`` periods      met
7, 8, 10 to 12, 15 to 19    one period more               met
9, 13, 14                   two periods more              missed
==========================  ============================  ===========

Bit slip and the lane bus
~~~~~~~~~~~~~~~~~~~~~~~~~

The lock also aligns its lane.
Its output word is 25 bits of the lane stream that start ``slip`` bits into a valid word, so the output is the input delayed and shifted by ``slip`` bits.
``slip`` resets to 0, and when the read control arms the lanes, every locked lane sets it at its next predicted marker so that this marker starts at bit 0 of an output word.
The aligned word, its valid and a marker-start flag are registered and driven onto the lane bus.
The flag is set on the word that holds the first bit of a predicted marker, and only while the lane is locked.
A lane that is not locked ignores the arm.
While a lane is armed its flags are held off until the slip is set, because the word before the marker could otherwise show the marker start under the old slip and be flagged as well.

Every tile reads the whole bus and selects its four logical lanes with the lane selects that the top computes from the reported lane numbers.
Tile ``k`` holds logical lanes ``4k`` to ``4k+3``.
The tiles' lock status and lane numbers are registered once in the spine, so the lane map, the read control and the registers see them one cycle after the tiles report them.
The lane map (``txc_lane_map``) reads the lock and lane number of one physical lane a cycle, and sets MAP_VALID at the end of every 32-cycle scan.
The selects reset to the identity map, follow the reported lane numbers, and are frozen while ARMED or ALIGNED is 1.
Each tile's status copy in the spine is clocked only in a cycle in which one of its bits differs from the tile's report, and the selects only while a valid probe can write them, so neither is clocked in steady traffic.

Deskew
~~~~~~

Each logical lane (``txc_deskew_buffer``) packs two valid words into one SRAM entry and writes it through two register stages, so that each write is known two cycles before it reaches the SRAM.
Every entry holds two words and their marker flags, and a lane buffers 256 words.
The fill, capture and fetch pointers are clocked through gates that open only when the pointer moves or during reset.

The read control (``txc_read_ctrl``) starts an alignment when every lane is locked, the lane map is valid, and no marker flag has been seen on the bus for ``SKEW_WINDOW`` cycles.
It then arms all 32 lanes in one cycle.
The bus flags pass its input register first, so a marker flag on the bus in cycle ``b`` puts the earliest ``cfg_arm`` in cycle ``b + SKEW_WINDOW + 3``.
Because the arm normally falls in the gap between two periods' markers, every lane sets its slip, and its buffer captures the word address (entry and half) of its marker, in the same marker period.
When the last lane has captured no more than ``SKEW_WINDOW`` cycles after the first, the read control starts every lane with its read pointer at its captured word address.
Otherwise the attempt ends ``SKEW_WINDOW`` cycles after its first capture, without waiting for the missing lanes' markers.
The read control then counts a failed alignment, drops the captures and arms again at the next gap.
``SKEW_WINDOW`` (reset 192 words, 180 ns) must stay below ``P / 50 - 16`` words, so that the gap exists.

The quiet count looks only backwards, so an arm can also fall just after the first markers of a group.
That happens when the lanes whose markers have passed were still unlocked, because the marker on which a lane locks is not flagged on the bus, for example when those lanes lock last and on that very marker.
It also happens after a REALIGN whose pulse comes 2 to 7 cycles after the group's first marker word is at ``gb_data`` (without valid gaps), because the read control arms on the flags that reached the bus up to the cycle before the pulse, and a lane captures in this period only if its flag is on the bus from 6 cycles after the pulse.
Those lanes then capture their next marker, a period later, and the attempt fails ``SKEW_WINDOW`` cycles after the first capture and is counted.
The next arm falls in the following gap and succeeds, so ALIGNED is 1 within two marker periods of the first cycle in which every lane is locked and the lane map is valid, and within two periods of a realign command.
Correct alignment rests on the window check, which holds while ``SKEW_WINDOW`` stays below half a period, as the rule above ensures.

Flags from before the new slip are ignored for three cycles after an arm.
With ``cfg_arm`` in cycle ``A``, each buffer passes over marker flags that reach its select register in cycles ``A + 2`` to ``A + 4``, because its lock produced them before it set its slip.
A buffer captures once for each arm, the first marker that reaches its select register from ``A + 5`` on.
With the present lock the first marker under the new slip reaches the select register in ``A + 5`` at the earliest.
The read control ignores the capture flags in cycles ``A`` to ``A + 2``, because a flag cleared by the arm returns through the tile's edge register, the capture flop and the read control's input register.
The deskew model shows that two cycles are enough at the buffer and three are needed at the read control, so the buffer has one cycle to spare.

Advance
~~~~~~~

After the start, all 32 buffers move together, one word a lane per advance.
The advance is 1 in a cycle when every lane holds a word that it has not yet sent, and the read control does not hold it (``adv_hold``).
Each lane looks one cycle ahead: each tile registers two flags, that all four lanes can advance next cycle if this cycle advances, and if it holds.
Every tile and the top receive all 16 flags and ``adv_hold``, and compute the same advance from them and their own registered copy of the last advance.
``adv_hold`` is a single flop in the read control, and every copy uses it unregistered, so it is one of the advance flags.

Every path of this loop runs from a flag flop or the hold flop over one top-level wire to an 8-input AND, a 2-to-1 multiplexer, one buffer level and the enable of a clock gate, or a copy's last-advance flop.
Each lane's read pointer and read-data register load through clock gates whose enable is the advance copy.
No SRAM pin lies in the loop.
Each lane reads ahead into two prefetch slots, one for even and one for odd entries, and reads its SRAM only when fewer than two entries from the read pointer's on are fetched and the next entry has been written, so the read enable depends on registers alone.
Inside a tile the advance is computed separately for each lane and for the read-data register, so that no copy drives more than about 100 registers.

Read data and the decoder interface
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An advance moves each lane's word and marker flag into the tile's read-data register, and the top registers it again and drives it to the decoder of its flow.
``dec_lane_valid{f}`` is 1 for each word sent, two cycles after the advance that sends it.
``dec_lane_sync{f}`` is 1 on the word in which the marker group starts, taken from the marker flag of the flow's logical lane 0, and ``dec_lane_offset{f}`` then gives the bit offset of the marker start in that word (0 in the first period after a start, then ``d`` more each period, modulo 25).
The read control reduces ``MARKER_PERIOD`` to ``d`` one bit a cycle, over 22 cycles from each change of the period, arms only once the reduction has ended, and takes ``d`` at the arm.
``d`` therefore stays that of the period in force at the arm until the next arm, and a change of ``MARKER_PERIOD`` while the block is aligned changes the offsets only from the next start.
Between valid words ``dec_lane_data{f}`` holds its last value, and ``dec_lane_sync{f}`` and ``dec_lane_offset{f}`` are 0.
The top compares the 32 marker flags of every valid word and reports a disagreement.

Marker removal and flow merge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The corrected words (``dec_msg_data{f}``, one 514-bit word with its valid) are registered on entry.
The entry register is a plain register behind the port, and its word is forced to 0 in every cycle in which its valid is 0, so that the data between valid words does not toggle the marker compare, the wires to the merge and the merge buffer.
Each flow's marker removal (``txc_marker_remove``) recognises the first word of a marker group by the common marker bits of all 16 lanes at their places in it, and drops that word and the next three valid words.
It compares 410 bits, which are CM0 to CM2 of every lane and the CM3 bits that fall inside the first word.
Words before the first group after an alignment are dropped too.
Removal and merge run only while ALIGNED is 1, and the merge buffers are emptied when it falls.
The flow merge (``txc_flow_merge``) holds up to four words of each flow, so that the decoders may deliver on different cycles, and the output packer (``txc_output_pack``) sends four blocks in one cycle, in the interleave order, whenever both flows hold a word.
A slot whose valid is 0 holds its last value.
A word that arrives at a full merge buffer is dropped and reported.

Overrun
~~~~~~~

Overrun is judged in the write cycle, in which the write register holds an entry and writes it to the SRAM at the end of the cycle.
That is two cycles after the entry's second word is in the select register.
Number the words that reach a logical lane's select register from the ``clk`` domain reset, starting at 0, so that entry ``e`` holds words ``2e`` and ``2e+1``.
Let ``r`` be the number of the next word to send, that is the captured marker word plus the advances of all earlier cycles since the start.
The advance of the write cycle itself does not count.
A lane overruns in a write cycle after the start if ``(e - floor(r / 2)) mod 256 >= 128``.

The first overrun therefore comes when 258 words are unsent, counting both words of the entry being written, or 257 when word ``r`` is the second of its entry.
It repeats at every write until the backlog passes 255 entries, where the modulo wraps.
Which half a word falls in depends on every valid word that reached the select register since the reset, including those of another physical lane before the lane map set the select, so a testbench that does not follow them must accept both counts.
Writes up to the cycle after ``cfg_start`` are not judged, and the buffers wrap freely.
In the base revision an overrun only sets a status bit.

The buffer's overrun flop is 1 in the cycle after the write cycle ``w``, and the tile's ``sts_overrun`` in ``w + 2``.
At the top ports the same rule is seen with these constants:

- A valid gearbox word at the pin in cycle ``t`` moves one word into the select registers that follow its physical lane in ``t + 5``, except the first three valid words that the tile takes on that lane after a reset (four at 22 to 24 offsets), which only fill the lock's window. An entry completed by that word is written in ``t + 7``.
- An advance in cycle ``a`` shows as ``dec_lane_valid{f}`` in ``a + 2``, so ``r`` is the number of the marker word plus the number of cycles since the start, up to ``w + 1``, in which ``dec_lane_valid{f}`` is 1.
- EVENTS bit 5 and the tile's OVERRUN_TILES bit are set from ``w + 4``.

Realign and lock loss
~~~~~~~~~~~~~~~~~~~~~

A realign command, or any lane that is not locked while the lanes are armed or aligned, holds the advance, clears every read pointer and capture, and returns the read control to waiting for a gap.
The read control takes lock loss from the level of ALL_LOCKED, so it arms again only once every lane is locked.
A realign wins over a start in the same cycle, and a realign command that arrives while the read control waits is still passed to the tiles.
The decoders see no valid word until the next start, and the mapper sees no block until both flows have delivered the next marker group.

Second revision
~~~~~~~~~~~~~~~

The second revision changes the handling of an overrun after the start, and the value of the ID register.
The advance holds in the write cycle of the overrun and in every cycle after it until the realign reaches the tiles, and the top realigns all 32 lanes as for a realign command.
The OVERRUN event and OVERRUN_TILES are set as in the base revision.
Bits 7:0 of ID carry the revision, so ID reads 0x54584302 instead of 0x54584301.
Everything else, the other registers included, is the same in both revisions.

In the cycle before a write cycle the packing register holds the entry, so each lane knows the write.
The lane judges the overrun rule for that write with ``r`` of the current cycle, as if the current cycle holds, and it judges the rule again in the write cycle.
The tile forces both advance flags low at the D input of its flag flops while any of these sources is 1:

========================  =====================================================
Cycle of the flag input   Source
========================  =====================================================
``w - 1``                 the rule for the write of the next cycle, as if this cycle holds
``w``                     the rule for the write of this cycle
``w + 1``                 the buffer's overrun flop
``w + 2`` and later       ``sts_overrun``, which holds until the tile's registered realign
========================  =====================================================

Every copy of the advance is therefore 0 from the write cycle on.
When the cycle before the write does advance, the write may turn out not to overrun, and the advance then holds for that one cycle only.
A held cycle moves no lane, so it loses no data and keeps the flows aligned.
In a lane that stays within a word of its overrun, the held cycle can turn the next write into an overrun.

The top takes OVERRUN_TILES' input register (1 from ``w + 3``) as a realign command of the read control.
The read control then holds the advance from ``w + 4`` and sends ``cfg_realign`` in ``w + 4``, which the tiles register in ``w + 5``.
The registered realign clears ``sts_overrun``'s hold, so it falls in ``w + 6``, or in ``w + 7`` when a write in ``w + 4`` overran, and the buffers stop in ``w + 6``.
A write in ``w + 5``, the last cycle in which the buffers run, can still overrun, and then sets ``sts_overrun`` again in ``w + 7`` for one cycle.
The read control repeats ``cfg_realign`` while OVERRUN_TILES' input register is 1.
In the cycle in which that register is 0 between the two, an idle read control that finds a gap can send ``cfg_arm``, and the repeated realign then abandons that attempt, as for a REALIGN command while armed.
The flags stay low and the advance holds throughout.
The last word sent before the overrun shows as ``dec_lane_valid{f}`` in ``w + 1``, and the decoders see no valid word from ``w + 2`` until the next start.
The read control arms again at the next gap, as after any realign.

The change needs no port, no flop and no gate in the advance loop.
The second revision's logic is a patch of the base RTL (``eco/``), and its layout is made by a script on each level's routed database that changes metal and via layers only.
Every gate of the change is a spare cell of the base layout (see "Spare cells"), and no cell is added, moved, resized or removed, so both revisions share one set of base masks.
The change is limited to 100 gates and four flops across both levels, where each spare that the change uses counts as a gate and a tile's gate counts eight times.
The tile's change is 11 gates, which makes 88 in the eight tiles, and the top's is 4 for the realign, 92 in all, with no flop at either level.
The ID's revision bits come from one tie cell each, and the second revision swaps the tie cells of bits 0 and 1, which needs no gate.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

The gearbox delivers 32 x 25 bits a cycle, and each flow brings 400 bits a cycle with no gaps, that is one codeword every 13.6 cycles and 10 message words per codeword.
Between marker groups the mapper then receives 2 x 400 x 5,140 / 5,440 / 257 = 50/17 = 2.941 blocks a cycle on average, which is the figure that the workload run measures over whole codeword pairs of steady traffic.
The marker groups take a further 8 of every ``20N`` block slots, which is 0.0049% at ``N = 8192`` and brings the long-term average to 2.9410.
A cycle carries at most four blocks (one decoder word of each flow), so about a quarter of the mapper port's width is spare.

Buffer depth
~~~~~~~~~~~~

A lane buffer holds 128 entries of two words, 256 words or 241 ns at 941.176 ps a word.
The gearbox may skew the lanes by up to 180 ns, which is 191.25 words, so ``SKEW_WINDOW`` resets to 192.
The first lane's marker must stay in its buffer from its capture until the start, while the last lane's marker arrives up to 192 words later and the start handshake runs.
At zero skew 7 words reach the select register between the marker word and the first advance, so 192 words of skew fill about 200 of the 256 words and leave more than 50.

Skew window
~~~~~~~~~~~

A lane sees one marker every ``P / 25`` words.
The markers of one period reach the bus spread over at most ``SKEW_WINDOW`` cycles, the read control waits ``SKEW_WINDOW`` quiet cycles after the last of them, and the arm must then reach every lock before the lock looks ahead at its next marker.
That path, from the flag on the bus through the read control and back to the lock, which looks ahead two cycles before its flag, takes 7 cycles in the RTL, and the rule allows 32 for it.
Every lane must be armed before the first lane sees its next marker, so 2 x ``SKEW_WINDOW`` + 32 < ``P`` / 25, which gives the rule ``SKEW_WINDOW`` < ``P`` / 50 - 16.
At the standard period the bound is 55,689 words, far above the register's 9-bit range.
A bench period must keep it, which at the reset ``SKEW_WINDOW`` of 192 means ``P`` above 10,400 bits (``N`` of 31 or more).

Pipeline and latency
--------------------

The depths below are counted in ``clk`` cycles from the cycle in which a word is at a unit's input to the cycle in which it is at the unit's output, with every valid 1.

.. list-table::
   :header-rows: 1
   :widths: 32 10 58

   * - Unit
     - Cycles
     - From and to
   * - ``txc_lane_lock``
     - 6
     - ``gb_data`` at the tile pin to ``bus_out_data``, through the edge register, the word window and the output register (7 at 22 to 24 offsets, whose window holds one word more)
   * - lane bus
     - 0
     - ``bus_out_data`` to ``bus_in_data`` of every tile
   * - ``txc_lane_select``
     - 1
     - ``bus_in_data`` to the select register
   * - ``txc_deskew_buffer``, write
     - 2
     - select register to the write register, for the second word of an entry (the first word also waits for the second)
   * - ``txc_deskew_buffer``, read
     - 3
     - write register to the earliest advance that takes the word, through the SRAM read, the prefetch slot and the advance flags
   * - ``txc_deskew_buffer``, out
     - 1
     - advance to ``rd_data``
   * - ``txc_decoder_if``, out
     - 1
     - ``rd_data`` to ``dec_lane_data{f}``
   * - ``txc_decoder_if``, in
     - 1
     - ``dec_msg_data{f}`` to the entry register
   * - ``txc_marker_remove``
     - 0
     - acts on the entry register
   * - ``txc_flow_merge``
     - 1
     - entry register to the merge buffer
   * - ``txc_output_pack``
     - 1
     - merge buffer to ``map_data``

The lock's window moves only on valid words, so a word leaves the lock three cycles after the third valid word behind it (the fourth at 22 to 24 offsets) reaches the pin.
From the select register to ``rd_data`` the shortest path is 6 cycles for the second word of an entry and 7 for the first.

The start handshake takes 8 cycles from the last lane's marker word in its select register to that word in ``rd_data``, through the capture flop, the read control's input register and ``cfg_start``, the tile's edge register, the SRAM read, the prefetch slot with the advance flags, and the advance.
With ``cfg_start`` in cycle ``s`` and no valid gaps, the first words are in ``rd_data`` with ``read_valid`` in ``s + 5``, and on ``dec_lane_data{f}`` with ``dec_lane_valid{f}`` in ``s + 6``.

After a start without valid gaps, a word of the last lane takes 17 cycles from ``gb_data`` to ``dec_lane_data{f}`` (1 + 6 + 1 + 8 + 1, the first for the gearbox feed register in the spine), or 18 at 22 to 24 offsets.
A lane with skew waits in its buffer for the latest lane, so its word takes 17 cycles plus the difference in words between the latest lane's skew and its own.
A gap in the valid words lets the advance catch up, and the latency then falls towards the shortest path, 15 cycles for the second word of an entry and 16 for the first.
A word takes 3 cycles from ``dec_msg_data{f}`` to ``map_data`` when the other flow's word arrives in the same cycle or is already held, and otherwise waits for it.
The decoders' own latency lies between the two.

Clocks and resets
-----------------

========  =============================================  ===========
Clock     Source                                         Period
========  =============================================  ===========
clk       port                                           941.176 ps
reg_clk   ``clk`` through a clock-gate cell, enabled by  1,882.353 ps
          ``reg_phase``
========  =============================================  ===========

``reg_phase`` is 1 in the ``clk`` cycle that ends on a register clock edge, that is on a rising edge of the chip's divided clock that times the AXI4-Lite master.
It drives the enable of the clock-gate cell (``txc_clock_gate``) in the top with no register in between.
The cell latches ``reg_phase`` while ``clk`` is low and passes the next rising edge, so every ``reg_clk`` rising edge is a rising edge of the divided clock:

.. code-block:: text

   clk edge          0     1     2     3     4
   clk             __/‾‾\__/‾‾\__/‾‾\__/‾‾\__/‾‾\__
   divided clock   __/‾‾‾‾‾\_____/‾‾‾‾‾\_____/‾‾‾‾
   reg_phase       ‾‾\_____/‾‾‾‾‾\_____/‾‾‾‾‾\_____
   reg_clk         __/‾‾\________/‾‾\________/‾‾\__

A clock unit that raises ``reg_phase`` together with its divided clock would put ``reg_clk`` one ``clk`` cycle off the master's clock, and the AXI4-Lite inputs would then have 91 ps instead of their budget.
Paths between the two clocks are synchronous and are timed as single ``clk`` cycle paths, with no exception.
The clock tree balances the ``reg_clk`` leaves with the ``clk`` leaves.

Because the register clock sees only every second ``clk`` edge, a one-cycle event in the ``clk`` domain could fall between two register clock edges.
Event counters and sticky status bits therefore live in the ``clk`` domain, and the register block reads them as levels.
Each command (realign, clear) is held as a request for one register clock cycle, and the ``clk`` domain registers the request together with ``reg_phase``.
The command is therefore one ``clk`` cycle pulse in the cycle after the next cycle in which ``reg_phase`` is 1.

Both resets are synchronous and active low.
Each passes a reset pipe of two registers (``txc_reset_pipe``) on its own clock before it reaches its domain, and ``rst_n`` passes a pin register and a second pipe at the edge of every tile.
``rst_n`` alone clears the whole ``clk`` domain: locks, buffers, alignment, removal, merge, output, counters and sticky status.
The register block keeps its settings, and reads the ``clk`` domain's status at its reset values while the ``clk`` domain is in reset.
A command written while the ``clk`` domain is in reset is dropped.
``s_axil_aresetn`` alone returns the AXI4-Lite slave and every setting to its reset value and drops ``irq``.
The datapath keeps running with the settings' reset values.
A lane locked at another marker period checks its next marker where it predicted it and predicts the one after at the reset value, so it keeps its lock if the period is written again before that second marker, and otherwise loses it and locks again at the period written.
No port accepts a transfer while the logic behind it is in reset: the AXI4-Lite ready outputs are 0, and gearbox and decoder words are ignored.
The interface description gives the cycle at which each port accepts transfers again.

Modes
-----

In ``func`` the block runs as described.
In ``shift``, ``test_mode`` and ``scan_en`` are 1 and ``clk`` runs at 100 MHz.
Every clock gate, the register clock gate included, passes every edge while ``test_mode`` is 1.
All flops are scan flops without asynchronous reset.
Each tile has four scan chains, and the top eight of its own, so that the top has 40 chains.

Every clock gate is a kit ICG cell instantiated through ``txc_clock_gate`` with its test enable on ``test_mode``.
Synthesis infers none (review finding R4), because an inferred gate would have no test enable and would stop its registers in ``shift``.
The gates stand at each lock's compare and unique-byte registers, at each buffer's fill, capture, fetch, pack, write, prefetch, read-pointer and read-data registers, at the decoder, merge and output registers of the top, at the tiles' status copies, the lane selects, and the register block's lane event inputs and counters, and at the register clock.
The lock's unique-byte registers, the buffers' fill, capture and fetch pointers, the lane selects and the counters keep their load condition in their data path as well, because their gates pass every edge in test mode.
The buffers' pack, write, read-pointer, prefetch and read-data registers, the decoder lane registers, the merge buffer and the output registers load at every edge while ``test_mode`` is 1, so the block carries traffic only with ``test_mode`` at 0.
In test mode the tile's read port, advance flags and ``sts_overrun``, and the top's decoder and mapper outputs, are undefined.
Every gate of a register that clears in reset is enabled while its reset is asserted.
The scan flops of ASAP7 invert from scan input to output, so a chain inverts its data at every stage.

Physical design
---------------

Floorplan
~~~~~~~~~

The outlines follow from the synthesized cells at the tile's 46% starting utilization (run record "Tile outline at 46%"). The outlines of the layouts are these.

===========  =============  ====================================================
Region       Size (um)      Contents
===========  =============  ====================================================
Tile         117.9 x 64.5   15,219 cells after synthesis and four SRAMs
Die          514.1 x 237.6  two rows of four tiles, the spine and the channels
Spine        514 x 96       lane bus, gearbox feed, the top's logic, decoder
                            interface and output packer
Channels     10 and 6       10 between tiles and 6 at the die edge, for the
                            clock trunk, resets, registers, scan and repeaters
===========  =============  ====================================================

The tiles stand in two rows of four, one either side of a west-to-east spine.
The south row is placed R0 and the north row MX, so that every tile's pin edge faces the spine and its pins keep their west-to-east order.
Inside a tile the bus, gearbox and read pins lie on the spine edge with the lock and select logic along it, and the four SRAMs stand upright along the far edge in two mirrored pairs, with their pins facing the logic between them.
Gearbox pins sit at the west end of the spine and mapper pins at its east end, and the top's decoder registers sit in the spine under the decoder ports.
The tile uses M1 to M6 and the top adds M7, which is vertical, so the decoder ports on the north edge reach the spine over the north row on M7, and the south-edge signals come up the channels.

The tile outline comes from its area at 46% utilization.
The synthesized tile has 15,219 cells, which take 2,200 um2 in the floorplan once their flops are scan flops, and the four SRAMs (8.36 x 33.6 um each) take 1,124 um2, so the core is (2,200 + 1,124) / 0.46 = 7,226 um2.
The width of 117.9 um is kept for the 1,300-pin edge, which gives a core of 115.8 um by 231 rows of 0.27 um (62.4 um) and a die of 117.9 x 64.5 um, with 2.16 um above the core at the pin edge.
The floorplan then starts at 46.0% (``make check-targets LEVEL=txc_tile`` on build r30).
The die is four tiles and three channels wide (4 x 117.9 + 3 x 10 + 2 x 6, rounded to 514.1 um) and two tiles and the spine high (2 x 64.5 + 96 + 2 x 6, rounded to 237.6 um).

The spine height comes from the horizontal wires at its busiest cut, west of the second tile column.
These are the lane bus (864), the gearbox feed for six tiles (6 x 104 = 624) and about 300 advance, configuration and status wires, about 1,800 in all.
M4 and M6 give 36 tracks a micron (48 nm and 64 nm pitch), about 27 after the power straps.
Through wires may take at most 75% of those, because the router derates every layer by a quarter and the top's own logic, its repeaters and about 10,000 tile pins need the rest.
The spine is therefore 1,800 / (0.75 x 27) = 89 um, rounded up to 96.
At the east end the same 96 um give 96 x 27 / 2 = 1,296 pin slots at two tracks a pin, for the mapper's 1,032 pins.

A tile's spine edge carries 1,300 pins.
At two tracks a pin, M3 and M5 (36 nm and 48 nm pitch) give 24.3 slots a micron, 2,866 slots over the 117.9 um edge.

Spare cells
~~~~~~~~~~~

Both levels carry spare gates in clusters, so that a later change can be made in metal and via layers alone.
A cluster holds one NAND2, NOR2, AOI22, OAI22 and AND4, an AND2 in the tile or an OR2 at the top, two inverters, a buffer, and a TIEHI and TIELO pair, 11 cells in all.
The mix covers every gate of the second revision (NAND2, NOR2, AOI22, AND4 and AND2 in the tile, AND4, NAND2 and OR2 at the top), the inverters give either polarity of a signal, the buffer can drive a long new wire, and the tie pair can set a constant.
Every input of a cluster is tied to its own TIELO and every output is left open.
The cells are inserted after global placement, next to an anchor that the script finds by query, and are legalized with the rest of the design and kept from every later repair.

The spares come to about 1% of each level's placed cells: 191 of 20,656 (0.92%) in the tile and 473 gates and two flops of 48,805 (0.97%) at the top in build r30.

======  ========================================================  =========  =====
Level   Clusters                                                  Cells      Share
======  ========================================================  =========  =====
Tile    one at each buffer's write-valid flop (4 x 11), the flag  191        1.03%
        cluster (15), 12 on a regular grid (12 x 11)
Top     one each at the read control, the register block and      473 gates  1.00%
        the decoder interface, 24 in the spine on a grid of 8 x   and 2
        3, 16 in the channels (two in each gap between tiles,     flops
        one in each edge channel), 43 x 11
======  ========================================================  =========  =====

In the tile, each buffer's overrun rule is worked out by the full adder of its backlog, beside the buffer's write-valid flop, so the buffer's cluster sits there and holds the gates that join two buffers' rules.
The flag cluster sits between the two advance flag flops and holds the gates that force the flags low and those of the held ``sts_overrun`` (two AND4s, two NAND2s, two NOR2s, two AND2s besides the rest of the mix), with both AND4s and the tile's AOI22s in LVT.
The tile has no spare flop, because a tile flop counts eight times against the change's four.
The top has two spare scan flops, one beside the register block and one beside the read control, both on ``clk``.
Their D is tied, they are connected to the ``clk`` net itself before the clock tree is built, and they sit on a scan chain of the base, so that the clock tree and the scan checks treat them as any other flop.
No clock gate ever stands before them, because a metal-only edit cannot move a clock pin and an edit that uses a spare flop may need a pulse of one ``clk`` cycle.
A grid point that falls on a macro moves sideways to the nearer free edge of the macro's halo, so the count stays fixed.
The floorplan and scan check (``make ci-floorplan`` on the placed tile, ``make floorplan-final`` on both final layouts) holds the count, the mix of every cluster, each cell within 8 um of its cluster's centre, and each anchored cluster within 16 um of the registers that it serves.

The starting utilization is measured without the spares, as before (46% in the tile).
In release 1.1 the tile's placed utilization is 56.9% with the spares and 56.7% without them (run record "Release 1.1").

The second revision joins each tile buffer's rule, a full adder's sum, to the flag flops through an AOI22 and an AND4, over up to 100 um of new wire.
A full adder drives such a wire slowly (up to 410 ps in the trial edits, against about 80 ps for its own gate in the base), so the base is laid out with margin for it.
The layout flow alone reads a further constraint (``constraints/txc_tile.layout.sdc``), which puts a load of 12 fF, about that of 60 um of wire, on each adder's sum and asks the rule to reach its overrun flop 150 ps before the period, the delay of the two gates that the revision adds.
Sign-off and the hand-off views read the specification's constraints only.
The run record "Trial of the metal-only second revision" gives the trials.

Port budgets
~~~~~~~~~~~~

Every top-level input goes to a register without logic in between, at the top's edge or, for the gearbox, at a tile's pin (``reg_phase`` also goes to the register clock gate).
Every output is driven by a flop.
Each budget below is the part of the period left to the outside world.
The clock uncertainty of 28 ps for setup and 8 ps for hold comes off the inside share.

==============================  =========  ========  ==========================
Interface                       Edge       Outside   Inside, less uncertainty
==============================  =========  ========  ==========================
Gearbox (``gb_*``)              west       425 ps    488 ps
Decoders (``dec_*``)            north      612 ps    301 ps
Mapper (``map_*``)              east       376 ps    537 ps
AXI4-Lite (``s_axil_*``)        south      850 ps    1,004 ps of 1,882 ps
Other south pins                south      470 ps    443 ps
Every pin in ``shift``                     4,000 ps  of 10,000 ps
==============================  =========  ========  ==========================

The decoders take 65% each way because they leave their ends unregistered.
The south pins are ``rst_n``, ``reg_phase``, ``irq`` and the scan ports.
In ``func`` the scan outputs take the 470 ps of the other south pins, so stitching ends each chain at a flop near its pin.

Between the tiles and the top the period is shared by the levels that a path crosses.
The lane bus runs from a flop in the driving tile over the spine to the select multiplexers of every tile, and the advance flags run from the flag flops of every tile to the advance logic of every tile and the top.
``adv_hold`` is budgeted as an advance flag at the tile edge, and because it starts in the top's read control, the top has the driving tile's share as well.

==============  ===============  =============  ===============
Path            Driving tile     Top            Receiving tile
==============  ===============  =============  ===============
Lane bus        25% (235 ps)     45% (424 ps)   30% (282 ps)
Advance flags   20% (188 ps)     35% (329 ps)   45% (424 ps)
==============  ===============  =============  ===============

Read data, settings, status, reset and scan are registered on both sides of the tile edge and split the period evenly between tile and top.
The gearbox words are registered once in the spine, because the east tiles sit about 450 um from the gearbox pins and the feed does not fit behind the 425 ps port budget in one cycle. From that register the feed splits the period evenly like the settings.
The receiving tile takes the largest share of the flags because it holds the AND, the multiplexer and the buffer level of the advance loop.
That share is kept with slack to spare for the second revision.
A script reports the worst slack of the advance loop in flat timing, and that figure, for both revisions, is handed over with the design.

The constraints of the receiving tile give the driving tile's and the top's shares of the lane bus, 70% of the period, as one input delay of 0.70 x 941.176 = 658.8 ps and a hold bound of 0 ps.
Both count from the register that the port budgets pick near the mean clock arrival of the tile's flops, at its late clock arrival for setup and its early one for hold, and the driving cell of the constraints (``BUFx2``) adds its delay at the pin.
The tile's capture clock is derated as well, and the tile's own timing holds only while the flat top delivers every bit inside this frame.

``make check-lane-bus LEVEL=perak_txc`` checks this in ``func`` at both corners, with sign-off's parasitics and 5% OCV.
At each corner one session times the tile alone as its sign-off does, with its netlist, parasitics and constraints, and a second session times the flat top.
Both take arrivals at the same cell pins of every tile, which are the output of the first cell behind each lane bus pin and behind ``clk``.
For a path through such an output x to a capture register R, whose clock passes the output y of the first cell behind ``clk``, the two setup checks are

.. code-block:: text

   flat top     A_late(x) + d  <=  T + A_early(y) + c - s - u + P
   tile alone   B_late(x) + d  <=  T + B_early(y) + c - s - u

where A is an arrival in the flat top, B one in the tile alone, d the delay from x to R and c the early clock delay from y to R.
Both d and c pass the same cells with the same parasitics and derates in both timings, and the setup time s and the uncertainty u (28 ps) are the same.
P is the clock reconvergence credit that flat timing gives to the clock path shared by launch and capture, and which the tile's input delay never gets.
A path that meets the tile's own timing therefore meets flat timing when A_late(x) - A_early(y) - P <= B_late(x) - B_early(y), and the setup margin is the right side less the left.
Hold is checked in the same way with the early data arrivals, the late clock arrivals and the credit on the other side, A_early(x) - A_late(y) + P >= B_early(x) - B_late(y).
Every tile must keep both margins at both corners.

The first cell is a buffer on every lane bus pin and on ``clk``.
Its output is taken because the slew at its input comes from the driving cell of the constraints in the tile alone and from the spine wire in the flat top.
On release 1.1's layouts the input buffer of ``u_tile_5/bus_in_data[378]`` was 10.0 ps slower in the flat top (34.1 ps against 24.1 ps, slow corner).
P is read from the worst flat path through x.
A launch inside the same tile shares more of the clock tree with some capture registers than with others, so P is held to the spread between late and early arrival at y.
The check stops when a lane bus input has no path from ``clk`` in the tile alone, when the two netlists put different cells behind a pin, or when an arrival or a flat path is missing.
The tile alone is timed in the same timer as sign-off, and it gives the tile's sign-off figures exactly (setup +11.562 ps at the slow corner, hold +8.372 ps at the fast corner, release 1.2).

The top's layout holds the top's own shares between the tiles (``constraints/perak_txc.layout.sdc``).
Every path from a tile's ``bus_out_*`` pin to a tile's ``bus_in_*`` pin may take at most 45% of the period, 423.5 ps, and every path from ``adv_ready_out`` to ``adv_ready_in`` at most 35%, 329.4 ps, pin to pin.
In the layout flow alone the receiving model's setup and hold checks on those inputs are left out, so that each crossing ends at the pin and is not credited with the receiving tile's own slack.
The shares are repaired from the clock tree on; the top is placed against the specification's constraints only, because placing against the lane bus share moved the decoder capture registers (run record "The top's shares between the tiles").
Let w be a crossing, L the driving tile's late clock shift and E the receiving tile's early one (flat top against the tile alone, at the first cell behind ``clk``), and R the late and early clock arrivals of the tile's reference register in the tile alone.
The driving tile's own output budget gives its ``bus_out`` pins at most R\ :sub:`early` + 0.25 x 941.2 - 28 ps in its own frame, so the setup margin of the check above is at least

.. code-block:: text

   (423.5 - w) + 28 + (R_late - R_early) - (L - E) + (b_alone - b_flat) + P

where b is the first cell behind the pin in the tile alone and in the flat top.
The derates put R\ :sub:`late` - R\ :sub:`early` at a tenth of the reference register's clock insertion in the tile (an estimate of about 20 ps at the slow corner, for about 200 ps of insertion), and the top's tree gave L - E of 41.9 ps at most between two tiles in the release build (45.2 ps in release 1.2's first build), so a crossing that keeps its share keeps the budget while its first cell is no more than about 6 ps, plus the credit P, slower in the flat top than alone.
The advance flags follow the same sum with their own shares (20%, 35% and 45%), and the flat advance loop is checked as well (``make check-advance-loop``).
Hold needs no share of the top: every tile budget between two tiles is 0 ps for hold.

The first release build of 1.2 (commit 093ad4f) had no constraint for the top's share and missed at one pin: ``u_tile_2/bus_in_data[555]``, launched in ``u_tile_5``, arrived 14.7 ps later than the tile's own constraints allow at the slow corner (29.5 ps without the 14.8 ps credit), while its flat path met setup by 40.0 ps.
Its crossing took 484.5 ps, and 444 of the 6,912 lane bus inputs were reached in more than 423.5 ps (up to 502.5 ps, ``u_tile_7`` to ``u_tile_0``; the router's timer on the final layout's extraction, slow corner), because the top was timed only against the tile's model, whose arcs give the tile's real paths.

The release build of 1.2 gives these margins, each the worst over a tile's 864 lane bus pins and both edges (``make check-lane-bus LEVEL=perak_txc``, release build; the second revision's worst figures, +64.9, +102.7, +290.5 and +56.6 ps, differ by 0.7 ps at most).

========  ============  ===========  ============  ===========
Tile      Setup, slow   Hold, slow   Setup, fast   Hold, fast
========  ============  ===========  ============  ===========
u_tile_0  +80.4 ps      +102.8 ps    +304.6 ps     +57.2 ps
u_tile_1  +106.7 ps     +109.6 ps    +338.9 ps     +62.1 ps
u_tile_2  +73.4 ps      +111.5 ps    +313.9 ps     +63.6 ps
u_tile_3  +87.1 ps      +109.5 ps    +349.8 ps     +60.2 ps
u_tile_4  +92.6 ps      +121.1 ps    +325.0 ps     +77.3 ps
u_tile_5  +77.5 ps      +191.0 ps    +291.2 ps     +100.3 ps
u_tile_6  +123.9 ps     +105.3 ps    +345.8 ps     +72.2 ps
u_tile_7  +64.9 ps      +191.6 ps    +303.0 ps     +108.3 ps
========  ============  ===========  ============  ===========

The worst pin is ``u_tile_7/bus_in_data[151]``, +64.9 ps at the slow corner; on the first build ``u_tile_2/bus_in_data[555]`` missed by 14.7 ps and now meets the budget with +73.4 ps or more.

The top is laid out and signed off against the tile's timing model, which is written from the tile's routed layout with its extracted wires (design review R31), so its arcs give what the tile's own timing gives (291.4 ps from ``clk`` to ``adv_ready_out[0]`` at no load, slow corner).
Sign-off, the views and the flat checks read the specification's constraints only.

Timing closure
~~~~~~~~~~~~~~

Both levels are closed on the final wires as sign-off extracts and times them: OpenROAD's extraction of the routed DEF with the kit's via resistance, one corner a session, the specification's constraints and 5% derates.
The closing check asks at least 10 ps of setup and 5 ps of hold at every endpoint and corner, and the repair after routing aims 2 ps beyond both (12 ps and 7 ps) for the reroute that follows it.
After the setup repair of the slow corner, a path from or to a port that is still below the repair's margin takes a stronger buffer or inverter of the same family where that brings it to the margin (``flow/common/port_drivers.tcl``): the decoder ports on the north edge are reached over a whole tile row, and the repair alone left them short in the first layout of the 46% outline (run record "Tile outline at 46%").
The closing check and sign-off agreed within 0.7 ps on the worst setup and hold of each level in the scratch builds of release 1.2's first build; in the release build the top's closing check gave 13.9 ps of setup and 6.5 ps of hold and sign-off 14.9 and 6.5 ps.

The decoder inputs bind both margins at the top.
Each one is registered in the spine, about 100 um below its pin on the north edge, and its budget is counted from the reference register whose clock arrival is nearest the mean at the corner.
For a data path *P* from the pin to the capture register, with the capture register's clock arrival *C* and the reference register's *R*:

* setup at the slow corner: *P* <= 941.2 - 612 - 28 - t\ :sub:`setup` + (0.95 *C* - 1.05 *R*)
* hold at the fast corner: *P* >= 8 + t\ :sub:`hold` + (1.05 *C* - 0.95 *R*)

The derates take 10% of the clock insertion from the window at each corner, about 49 ps at the slow corner and 28 ps at the fast one, because the reference and the capture register share only the first levels of the tree.
The window and the data paths of the 1,030 decoder inputs in the release build of 1.2 (``runs/decoder_window.tcl`` and ``runs/decoder_window.py`` on the final layout with the flow's final extraction, which is sign-off's):

=========================  ===================  ===================
Figure                     Slow corner, setup   Fast corner, hold
=========================  ===================  ===================
Mean clock arrival         491.6 ps             277.9 ps
Port arrival               1,141.8 to 1,195.5   258.2 to 274.0 ps
Required at the register   1,304.1 to 1,361.4   294.4 to 317.9 ps
Window for *P*             at most 136.6 to     at least 25.4 to
                           214.2 ps             56.8 ps
Data path *P*              69.9 to 184.4 ps     37.2 to 89.8 ps
Slack                      14.6 to 84.3 ps      6.6 to 44.3 ps
=========================  ===================  ===================

A decoder path is 1.5 to 2.4 times slower at the slow corner than at the fast one (2.1 on average), so a hold cell that adds *d* at the fast corner takes about 2.1 *d* of setup.
Both bounds of an input's window move with its capture register's clock arrival, so the two corners' narrowest bounds belong to different inputs and are not combined.
Per input, the release build's narrowest window, by the sum of the two slacks, is that of ``dec_msg_data0[112]``: 21.0 ps of setup at the slow corner and 15.7 ps of hold at the fast one.
Setup is therefore repaired at the slow corner alone and hold with both corners loaded, so that a hold cell goes in only where the slow corner keeps its 12 ps.
Where the hold repair leaves a register below its 7 ps hold margin, the routed hold session swaps it from SDFHx1 to SDFHx4 (RVT), which gave decoder capture registers about 5 ps of hold for 1.5 to 2.3 ps of setup, and keeps the swap only where hold rises and setup keeps its margin (``flow/common/hold_flops.tcl``; design review R38).
Repaired one corner a session, the two repairs took 9 to 12 ps from each other's ends in turn.

Power
~~~~~

The tile grid has M1 and M2 rails, M5 straps that also cross the SRAMs' M4 supply stripes, and M6 straps that are the tile's supply pins.
The top runs M7 straps over the whole die, joined to the tiles' M6 pins, and its own rails and straps in the spine and channels.
The M7 straps are the block's supply pins.

The M7 grid over the tiles is derived from the tile.
A tile draws 69.8 mA (48.85 mW at 0.7 V) spread along its eleven M6 VDD pins, each 115.8 um long, so every pin carries 0.0548 mA/um, and the same holds for VSS.
An M6 pin of 0.288 um has 1.32 ohm/um, and each crossing of an M7 strap with a pin has about 1.25 ohm of vias and metal.
A pin section between two straps a pitch P apart then drops 0.0548 mA/um x 1.32 ohm/um x P^2 / 8, and its crossing carries 0.0548 mA/um x P.
The pitch is the tile pitch (128.016 um) over twelve, 10.668 um, so that every tile sees the same straps in its own frame, and one VSS and VDD pair is centred on each tile's vertical centre line, so that both ends of every pin overhang their last strap by 4.2 and 4.9 um.
The worst point of a pin, at such an end, then lies 1.8 mV below its strap, 0.26% of the supply.
Straps of 0.544 um with 0.128 um spacing take about 21 of each 167 M7 tracks over a tile, and leave 1,600 tracks for the decoder wires that cross the north row, which used at most 418 in the routed top (tracks of signal wires over ``u_tile_7``, counted in the DEF of the top built with this grid at commit 3c4857b).
The static drop limit of 3% of the supply is shared as 1% inside the tile and 2% at the top, because a tile's drop adds to the drop of the top grid that feeds it.
Each SRAM is taken at 4 mW.
The SRAM's model is typical only, so every figure that rests on it (its timing, its power and the drop) is an estimate.
Verification
------------

The top and tile testbenches check the outputs against the reference model (``model/txc_model_pkg.sv``), and sign-off runs them on the RTL and on the netlists.
The second revision has its own bench, a patch of the base bench (``eco/``), with the same run names.

==========================  =====================================================================================
Run                         What it shows
==========================  =====================================================================================
``test=workload``           steady traffic, the throughput figure and the activity for power
``test=skew``               skew up to 180 ns with markers in both halves of an entry, checked word by word
``test=lock_drift``         lanes locking in different periods at a drifting period
``test=lock_flat``          the same at a period of whole words
``test=reset_clk``          a ``clk``-domain reset alone, in mid-traffic, and an access right after it, with
                            every lane held across the reset just after its marker word, which must lock at
                            the second marker after the reset and not on the one sent before it
``test=reset_reg``          a register-domain reset alone, in mid-traffic, and an access right after it
``test=events``             events on both register phases counted exactly, and a period write that makes the
                            flags disagree
``test=overrun``            the overrun cycle and status of the base revision; in the second revision, no valid
                            decoder word from ``w + 2`` to the next start, the self-started realign and the
                            checked traffic after it
``test=conflict``           duplicate lane numbers, and a REALIGN while the read control waits, which starts
                            nothing
``test=lock_loss``          a lane losing lock after the start, and the realign that follows
``test=realign``            one failed alignment for each marker group after the lock while the skew exceeds
                            the window, REALIGN commands around a marker group, 270 failed alignments with
                            DESKEW_FAIL_COUNT read as it passes 255, and lanes that meet their next marker
                            within one attempt and must keep their first capture (one lane held 60 words,
                            a window of 120 words at a period of 40.8 words, the gap made by stopping the
                            gearbox)
``test=phases``             every lane at every bit offset of its first marker, and single flipped marker bits
``test=period_candidate``   MARKER_PERIOD written at ``P = 1,700`` while every lane holds a candidate of the
                            reset value, and lock at the second marker after the write
``test=period_realign``     the client's period growing from 2,040 to 2,720 bits, MARKER_PERIOD and REALIGN
                            written after that marker, and an alignment on the new period's markers
``test=reset_reg_marker``   a one-cycle register reset 45 cycles before the lanes' markers and the period
                            written back 55 cycles after them, with every lane keeping its lock and every
                            marker group reaching the decoders with sync and its offset
``test=reset_reg_offset``   the same with the period written back just before the markers, and every offset
                            from the start on
``test=reset_reg_late``     the period written back after the second marker, which drops the lock, and lock
                            and alignment again
``test=relock_check``       lanes whose marker starts 100 to 171 bits after the word of its predicted place,
                            which must lock again at the marker after it
``test=relock_candidate``   the same for a candidate's confirming marker
tile runs                   ``drift``, ``flat``, ``phases`` and ``standard`` (the standard period); ``flat`` also
                            sets ``test_mode`` with the buffers stopped and with them running; in the second
                            revision ``drift`` and ``flat`` check that the flags stay low from the overrun's
                            write cycle to the registered realign, with and without writes after it
``make test-review``        a deskew attempt armed between the lanes' markers (after the late lock of the early
                            lanes, and after a REALIGN), ``reg_clk`` against an independent clock unit, and
                            ALIGN_COUNT, DESKEW_FAIL_COUNT and DISAGREE_COUNT saturating from forced counts
``make test-search5``       the tile at five search offsets, every start phase, two periods
``make test-period``        the seven period and relock runs above, which sign-off's bench leaves out because its
                            design check takes at most 12 runs, and the tile at five search offsets with
                            ``cfg_period`` changed while its lanes hold candidates
==========================  =====================================================================================

Every run judges ``dec_lane_data{f}``, ``dec_lane_sync{f}``, ``dec_lane_offset{f}`` and ``map_data`` in every cycle, valid or not, including the cycles in which other decoder checks are suspended.

The four-state check (``make sim-xcheck``, and ``sim-xcheck-eco`` for the second revision) runs the top in the four-state simulator for about 3,800 cycles.
Both resets are held for 32 cycles with every gearbox, decoder and AXI4-Lite input unknown.
From the 24th cycle of reset on, ``map_valid``, ``dec_lane_valid{f}``, ``dec_lane_sync{f}``, ``dec_lane_offset{f}``, ``irq`` and the AXI4-Lite ready and valid outputs must be known in every cycle, and so must ``bresp`` with ``bvalid`` and ``rresp`` and ``rdata`` with ``rvalid``.
The data outputs are not reset and are not judged.
After the reset the bench writes a marker period of 2,720 bits (``N = 8``), a ``SKEW_WINDOW`` of 24 words and a ``LOSS_COUNT`` of 3, and drives 32 lanes with markers, up to 16 words of skew and valid gaps, while the reference model's decoders return the message words.
The run fails unless every lane locks, STATUS reads ALIGNED before and after a REALIGN in traffic, and at least 2,500 decoder words, 20 of them with sync and 10 with a nonzero offset, and 6,000 mapper blocks are seen.
Every register is read during traffic.
``make sim-xcheck-selftest`` drives one gearbox valid unknown for a cycle in traffic and passes only when the check fails on an unknown control output.

The RTL runs of ``make sim``, ``sim-tile`` and ``test-review`` also carry assertions bound into ``txc_lane_lock`` and ``txc_read_ctrl`` (``tb/txc_index_checks.sv``).
They check at every edge after a reset that ``match[compare_shift]`` and ``marker_period[period_bit]`` index within range, since a read past either vector's end gives x.
Sign-off's runs do not carry them, because its bench may not reach inside the design.

``make lockstep`` runs every bench run above, the review tests and ``make test-search5`` included, with release 1.2's RTL beside the working tree's, both given the same inputs and parameters, and compares every output bit of the DUT in every cycle, so that a change of the RTL (for power, say) is shown to keep the ports cycle-exact where the benches ignore bits or build with 25 search offsets only.
Differences are allowed only before a port's value is defined by the interface specification (the data outputs before their first word, ``rdata`` before the first read, and the tile's read word before its first advance); ``REVISION=eco`` compares the second revisions, and ``make lockstep-selftest`` shows the comparison failing on a one-cycle change of ``map_valid`` and of the tile's ``adv_ready_out``.


Parameters
----------

=================  ========  =============================================
Parameter          Default   Meaning
=================  ========  =============================================
SEARCH_OFFSETS     25        bit offsets searched in parallel per lane,
                             5 to 25
=================  ========  =============================================

The build uses 25.
Fewer offsets make the lock slower, leave the throughput as it is, and barely change the size.
One lock has 2,683 cells at 25 offsets and 2,335 at 5, counted as Yosys's generic cells after ``synth -top txc_lane_lock`` with the parameter set.
The stepped search needs a 25-way shifter in front of its comparators, and a comparator against a constant pattern is only about 20 gates.
The largest block of the tile is its four 32-to-1 lane selects.
