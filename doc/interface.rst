Perak-TXC interface
===================

This is what is seen at the ports and registers of ``perak_txc`` and of its lane tile ``txc_tile``.
Every input is sampled, and every output changes, on the rising edge of ``clk``, except the AXI4-Lite port, which is timed by ``reg_clk``.
Every output has a defined value in every cycle, given below for the cycles in which its valid is 0.

Top ports
---------

======================  ====  =====  ========  =====================================================
Port                    Dir   Width  Clock     Function
======================  ====  =====  ========  =====================================================
clk                     in    1                main clock, 1.0625 GHz
rst_n                   in    1      clk       synchronous reset of the ``clk`` domain, active low
reg_phase               in    1      clk       1 in each ``clk`` cycle that ends on a ``reg_clk`` edge
gb_data                 in    800    clk       physical lane ``p`` on bits ``25p+24:25p``
gb_valid                in    32     clk       one valid a physical lane
dec_lane_data0/1        out   400    clk       logical lane ``l`` of the flow on bits ``25l+24:25l``
dec_lane_valid0/1       out   1      clk       a word of every lane of the flow
dec_lane_sync0/1        out   1      clk       the marker group starts in this word
dec_lane_offset0/1      out   5      clk       bit offset of the marker start, with sync
dec_msg_data0/1         in    514    clk       corrected message word, first block on bits 256:0
dec_msg_valid0/1        in    1      clk       valid of the message word
map_data                out   1028   clk       block slot ``s`` on bits ``257s+256:257s``
map_valid               out   4      clk       one valid a slot
s_axil_aw*, w*, b*      both         reg_clk   AXI4-Lite write, 12-bit address, 32-bit data
s_axil_ar*, r*          both         reg_clk   AXI4-Lite read
s_axil_aresetn          in    1      reg_clk   synchronous reset of the register domain, active low
irq                     out   1      reg_clk   1 while an enabled event is pending
test_mode               in    1                static 1 in shift, 0 in func
scan_en                 in    1                scan shift enable
scan_in, scan_out       in,   40     clk       scan chains; ``scan_out`` is 0 in the RTL, the chains
                        out                    are stitched in the layout
======================  ====  =====  ========  =====================================================

The AXI4-Lite signals are ``s_axil_awaddr[11:0]``, ``awvalid``, ``awready``, ``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``, ``wready``, ``bresp[1:0]``, ``bvalid``, ``bready``, ``araddr[11:0]``, ``arvalid``, ``arready``, ``rdata[31:0]``, ``rresp[1:0]``, ``rvalid`` and ``rready``, each with the prefix ``s_axil_``.

Transfers
---------

Gearbox
~~~~~~~

Physical lane ``p`` takes a word in every cycle in which ``gb_valid[p]`` is 1.
There is no backpressure, and each lane may have its own pattern of valid cycles.
The bits of ``gb_data`` are ignored in cycles whose valid is 0.

Decoder outputs
~~~~~~~~~~~~~~~

``dec_lane_valid0`` and ``dec_lane_valid1`` are equal in every cycle, because all 32 lanes advance together.
There is no backpressure.
In a cycle whose valid is 0, ``dec_lane_data{f}`` holds the last word sent, and ``dec_lane_sync{f}`` and ``dec_lane_offset{f}`` are 0.
``dec_lane_data{f}`` is not reset, so it is unknown from power-up until the first word and keeps its value through a reset.

Decoder inputs
~~~~~~~~~~~~~~

Each decoder returns the whole message stream of its flow in order, one 514-bit word (two blocks) for each cycle in which ``dec_msg_valid{f}`` is 1, the four words of each marker group included.
The two decoders may have different latencies.
Words of one flow are held until the other flow has a word to pair with them, and each flow can hold four.
A word that arrives while its flow already holds four and no pair leaves in that cycle is dropped and sets MERGE_OVERFLOW.
With a word in every cycle, each flow's ``n``-th word must therefore arrive no more than 3 cycles after the other flow's.
Words that arrive while ALIGNED is 0, and the words of each flow before its first marker group after a start, are dropped, and the words held when ALIGNED falls are discarded.
ALIGNED is taken in the cycle after a word is on the port, when the word is in the entry register.

Mapper
~~~~~~

``map_valid`` is either 0b0000 or 0b1111, because the packer sends one word of each flow together.
The slots of a cycle hold, in time order, flow 0's first block, flow 1's first block, flow 0's second block and flow 1's second block.
In a cycle whose valid is 0, ``map_data`` holds the last blocks sent.
Like ``dec_lane_data{f}``, it is not reset.

AXI4-Lite
~~~~~~~~~

The slave holds one write and one read at a time.
The write address and write data are accepted independently and in either order, each when its ready is 1.
A write takes effect at the ``reg_clk`` edge at which ``bvalid`` rises, and a read samples its register at the edge at which ``rvalid`` rises.
The response is always OKAY (``bresp`` and ``rresp`` are 0).
``wstrb`` enables the bytes of a read-write register.
CMD, EVENTS and IRQ_ENABLE act only when ``wstrb[0]`` is 1, since all their bits lie in byte 0.
``rdata`` holds the last read data while ``rvalid`` is 0.
It is unknown before the first read, and after a reset of the register domain until the next read, because a read abandoned by the reset can change it.

``irq`` is the OR of ``EVENTS & IRQ_ENABLE``, registered on ``reg_clk``.
It rises at the first register clock edge after an enabled event is set and falls at the first register clock edge after the last one is cleared or disabled.

Registers
---------

The register block is at byte addresses 0x000 to 0xFFF, one 32-bit word each four bytes, and bits 1:0 of the address are ignored.
Reserved bits read 0, writes to them and to read-only registers are ignored, and unmapped addresses read 0.

=======  ===================  ====  ===========  ====================================================
Offset   Name                 Type  Reset        Fields
=======  ===================  ====  ===========  ====================================================
0x000    ID                   RO    0x545843xx   bits 31:8 0x545843 ("TXC" in ASCII), bits 7:0
                                                 the revision, 0x01 in the base revision and 0x02
                                                 in the second
0x008    CMD                  WO    0            bit 0 REALIGN, bit 1 CLEAR_COUNTERS; reads 0
0x00C    MARKER_PERIOD        RW    2785280      bits 21:0, marker period in bits
0x010    LOCK_CFG             RW    4            bits 2:0 LOSS_COUNT, 1 to 7 (0 is kept as
                                                 written and acts as 1)
0x014    SKEW_WINDOW          RW    192          bits 8:0, in words
0x020    STATUS               RO    0            bit 0 ALL_LOCKED, bit 1 MAP_VALID, bit 2 ARMED,
                                                 bit 3 ALIGNED (ARMED and ALIGNED are never 1
                                                 together)
0x024    EVENTS               W1C   0            bit 0 LOCK_LOST, bit 1 MARKER_ERROR,
                                                 bit 2 MARKER_DISAGREE, bit 3 LANE_CONFLICT,
                                                 bit 4 DESKEW_FAIL, bit 5 OVERRUN,
                                                 bit 6 MERGE_OVERFLOW
0x028    IRQ_ENABLE           RW    0            the bits of EVENTS
0x030    LANE_LOCKED          RO    0            bit ``p``: physical lane ``p`` locked
0x034    OVERRUN_TILES        RO    0            bit ``k``: a lane of tile ``k`` overran; cleared with
                                                 EVENTS bit 5
0x040    MARKER_ERROR_COUNT   RO    0            bits 15:0, marker errors of all lanes, saturating
0x044    DISAGREE_COUNT       RO    0            bits 15:0, words with disagreeing marker flags
0x048    ALIGN_COUNT          RO    0            bits 15:0, alignments started
0x04C    DESKEW_FAIL_COUNT    RO    0            bits 15:0, alignments that missed the window
0x100    LANE_ID0 to 31       RO    0            at 0x100 + 4p: bit 8 valid, bits 4:0 lane number
                                                 of physical lane ``p``, the last one locked
                                                 while bit 8 is 0
=======  ===================  ====  ===========  ====================================================

EVENTS, OVERRUN_TILES and the counters are kept in the ``clk`` domain, so no event is lost between two register clock edges.
Every counter saturates at 0xFFFF.
MARKER_ERROR_COUNT adds the marker errors of all 32 lanes in each cycle, so it can grow by more than one in a cycle.
ALIGN_COUNT counts starts, that is alignments whose captures fell within the window.
MAP_VALID is updated at the end of every 32-cycle scan of the lane numbers, and LANE_CONFLICT is set once in each scan for each duplicate number, so it is set again after a clear while the duplicate lasts.

The commands (REALIGN, CLEAR_COUNTERS and the clearing of EVENTS bits) reach the ``clk`` domain as a one-cycle pulse.
The pulse is 1 in the ``clk`` cycle that begins at the first register clock edge after the edge at which the write takes effect.
A change of MARKER_PERIOD, LOCK_CFG or SKEW_WINDOW reaches the lanes through the registers at the tile edge a few cycles after the write, so software changes them while the lanes hunt or before a REALIGN.
A lane that is a candidate when MARKER_PERIOD changes hunts again.
A lane that is locked keeps its lock while its markers follow the new period (the specification's "Lane lock" gives the rule).
If they do not, it loses lock after LOSS_COUNT missing markers, or at once where the change moved its next marker later and no marker is found at the old place, and then hunts at the new period.
The drift of ``dec_lane_offset{f}`` follows the new period from the next start.
A write that leaves MARKER_PERIOD at its value changes nothing.

Requests that meet
------------------

Where two requests meet on one register or resource, the outcome is as follows.
Two writes never meet, because the slave holds one write at a time.
An event's cycle is the cycle in which it reaches the input of the EVENTS register and the counters, one cycle after the pulse of the unit that raised it (for a tile event, one cycle after its ``sts_*`` pin).
MARKER_ERROR_COUNT takes a marker error one cycle after EVENTS does, because it registers the sum of the lanes' errors first.
Its event cycle is therefore one cycle later, and a CLEAR_COUNTERS pulse in the cycle after the error's EVENTS cycle still counts it.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - A write and a read of one address take effect at the same register clock edge
     - The read returns the value before the write.
   * - An event in the ``clk`` cycle of the pulse that clears its EVENTS bit
     - The bit stays set.
   * - An event in the ``clk`` cycle of the CLEAR_COUNTERS pulse
     - The counter is cleared and the event is counted, so it reads 1 (for MARKER_ERROR_COUNT, the number of lanes with an error in that cycle).
   * - An overrun in the cycle of the pulse that clears EVENTS bit 5
     - EVENTS bit 5 and the tile's OVERRUN_TILES bit stay set.
   * - REALIGN and CLEAR_COUNTERS in one write
     - Both act in the same cycle.
   * - REALIGN while the lanes are armed and capturing
     - The captures are cleared and the alignment starts again at the next gap. Neither ALIGN_COUNT nor DESKEW_FAIL_COUNT counts the abandoned attempt.
   * - REALIGN in the cycle in which a lane loses lock, or two lanes lose lock together
     - One realign.
   * - Two locked physical lanes report one lane number
     - LANE_CONFLICT is set, MAP_VALID is 0 and no alignment starts until the numbers are unique again. Only the numbers of locked lanes are compared.
   * - A lane that is not locked
     - MAP_VALID is 0 and no alignment starts. This sets no event of its own.
   * - Several lanes overrun in one cycle
     - One OVERRUN event, and the OVERRUN_TILES bit of each tile concerned.
   * - A command written while the ``clk`` domain is in reset
     - The write completes on AXI4-Lite with OKAY and the command is dropped.
   * - A write to MARKER_PERIOD, LOCK_CFG, SKEW_WINDOW or IRQ_ENABLE while the ``clk`` domain is in reset
     - The setting is kept, because it belongs to the register domain.

Second revision
---------------

The second revision has the same ports and registers.
Its ID reads 0x54584302, and otherwise it differs only after an overrun that follows a start.
The decoders then see no valid word from two cycles after the overrun's write cycle, and the block realigns by itself as for a REALIGN command, so ALIGNED falls, ARMED follows at the next gap and ALIGN_COUNT steps at the next start.
EVENTS bit 5 and OVERRUN_TILES are set as in the base revision.
The specification gives the cycles (section "Second revision").

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case (second revision only)
     - Outcome
   * - An overrun while a REALIGN command is on its way
     - One realign. The next alignment starts at the first gap after both.
   * - An overrun and a clear of EVENTS bit 5 in one cycle
     - The realign takes place, and EVENTS bit 5 and the tile's OVERRUN_TILES bit stay set.

Resets
------

Each reset passes a reset pipe of two registers on its own clock, and ``rst_n`` passes three more registers at the edge of each tile.
A reset takes hold one edge after its input is first sampled 0, so the domain's registers take their reset values at that next edge.
It releases two edges after the input is first sampled 1, so with the input sampled 1 from edge ``F`` on, ``F + 2`` is the first edge at which the domain runs.
The AXI4-Lite handshake outputs (``awready``, ``wready``, ``bvalid``, ``arready``, ``rvalid``) are also gated by the pipe's output, so they fall right after the edge at which ``s_axil_aresetn`` is first sampled 0.
The tiles follow two edges later on entry and three edges later on exit.
Either reset may be asserted alone, at any time and in either order.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - While the ``clk`` domain is in reset
     - While the register domain is in reset
   * - ``gb_data``, ``gb_valid``
     - ignored
     - taken as usual
   * - ``dec_lane_*``
     - valids, sync and offset 0, data held
     - as usual, with the settings at their reset values
   * - ``dec_msg_*``
     - ignored
     - taken as usual
   * - ``map_*``
     - valids 0, data held
     - as usual
   * - AXI4-Lite
     - as usual. Status, EVENTS, counters and LANE_ID read 0. Settings read and write as usual. Commands are dropped.
     - ``awready``, ``wready`` and ``arready`` are 0, and ``bvalid`` and ``rvalid`` are 0
   * - ``irq``
     - follows EVENTS, which are 0
     - 0

A reset of the ``clk`` domain alone clears the locks, the buffers, the alignment, marker removal, the merge buffers, the output valids, EVENTS, OVERRUN_TILES and the counters.
It keeps the settings, so the lanes lock again at the programmed period.

A reset of the register domain alone returns every setting to its reset value and drops ``irq``.
A write or read in progress is abandoned without a response.
The datapath keeps running with the settings' reset values, so a lane locked at another marker period keeps its lock only if MARKER_PERIOD is written again before its second marker after the reset, and otherwise loses it and locks again at the period written.

After ``s_axil_aresetn`` rises, the ready outputs are 0 until the third register clock edge at which it is sampled 1, and rise after that edge.
An access offered in the first cycle after the reset is therefore accepted at the fourth edge and then completes as usual.

After ``rst_n`` rises, decoder words are taken from the third ``clk`` edge at which ``rst_n`` is sampled 1, and gearbox words from the fifth, because the gearbox feed register in the spine takes them one edge before the tiles do.
An AXI4-Lite access completes as usual in any cycle.
A command whose pulse falls before the third of those edges is dropped.

Tile ports
----------

Lane ``i`` of tile ``k`` is physical lane ``4k+i`` and holds logical lane ``4k+i``.
The top connects every tile to the same lane bus and flag bus.
The tile registers ``rst_n`` at its pin and passes it through a reset pipe of two registers.
Its logic takes a reset two edges after the pin is first sampled 0, and runs, taking gearbox words, from the fourth edge at which the pin is sampled 1.

=================  ===  ======  ======================================================================
Port               Dir  Width   Function
=================  ===  ======  ======================================================================
clk                in   1       main clock
rst_n              in   1       reset, registered at the pin
test_mode          in   1       test mode, not registered
scan_en            in   1       scan enable, not registered
scan_in, scan_out  in,  4       scan chains
                   out
gb_data, gb_valid  in   100, 4  the tile's four physical lanes
bus_out_data       out  100     aligned word of each physical lane, lane ``i`` on bits ``25i+24:25i``,
                                0 after reset and held between valid words
bus_out_flags      out  8       bit ``2i`` valid, bit ``2i+1`` marker start of physical lane ``i``,
                                the marker start being 0 on invalid words
bus_in_data        in   800     the whole lane bus, physical lane ``p`` on bits ``25p+24:25p``
bus_in_flags       in   64      the whole flag bus, bits ``2p`` and ``2p+1`` for physical lane ``p``
rd_data            out  100     read word of each logical lane, lane ``i`` on bits ``25i+24:25i``,
                                not reset, held between advances, and used only with the top's
                                ``read_valid``, one cycle after the advance
rd_marker          out  4       marker flag of each read word, like ``rd_data``
adv_ready_out      out  2       bit 0: all four lanes can advance next cycle if this one holds;
                                bit 1: if this one advances
adv_ready_in       in   16      the flags of all eight tiles, tile ``t`` on bits ``2t+1:2t``
adv_hold           in   1       the read control holds the advance (an advance flag, not registered),
                                1 in reset and from the cycle of ``cfg_realign``, 0 from the cycle of
                                ``cfg_start``
cfg_lane_sel       in   20      physical lane of each logical lane, lane ``i`` on bits ``5i+4:5i``
cfg_period         in   22      marker period in bits
cfg_loss_count     in   3       consecutive marker errors that drop the lock
cfg_arm            in   1       pulse: arm every lane whose ``sts_lock`` is 1 in the next cycle
cfg_start          in   1       pulse: start reading at the captured addresses
cfg_realign        in   1       pulse: clear read pointers, prefetch and captures
sts_lock           out  4       physical lane locked
sts_lane_id        out  24      lane ``i`` on bits ``6i+5:6i``: bit 5 locked, bits 4:0 lane number,
                                the last one locked while bit 5 is 0
sts_marker_err     out  4       pulse: marker error on the physical lane
sts_lock_lost      out  4       pulse: the physical lane lost lock
sts_captured       out  4       level: the logical lane captured its marker since the last arm
sts_overrun        out  1       pulse: a lane of the tile overran after the start, two cycles after
                                the write cycle; in the second revision it holds until the tile has
                                registered ``cfg_realign`` (specification, "Second revision")
=================  ===  ======  ======================================================================

Inputs other than the bus, the advance flags (``adv_ready_in`` and ``adv_hold``) and the test pins are registered at the tile's edge, and every output is driven by a flop.
