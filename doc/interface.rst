=============
wsq interface
=============

wsq has five clock inputs, four asynchronous resets, and five port groups: the fill port from the
fabric bridge, four channel ports and four status ports to the channel controller, the register port
and the scan port. Every output of the fill, channel, status and register ports is driven by a
register.

The document describes release 1.0.1 and revision 1.1. Revision 1.1 adds the channel hold, one
register with which firmware pauses the grants to one channel while the other three go on, and
changes the identifier. Its ports, their widths and the pin order are those of release 1.0.1.


Ports
=====

The budget is the delay outside the block on the port's clock, for an input or an output, counted from
the mean clock arrival at the block's port registers. Hold is checked with no outside delay. In the
shift mode every port is timed against scan_clk with a budget of 5.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 11 9 7 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Edge
     - Function
   * - core_clk
     - in
     - 1
     -
     -
     - south
     - core clock
   * - fab_clk
     - in
     - 1
     -
     -
     - south
     - fill port clock, from the core_clk PLL
   * - chan_clk
     - in
     - 1
     -
     -
     - south
     - channel and status port clock
   * - reg_clk
     - in
     - 1
     -
     -
     - west
     - register port clock
   * - scan_clk
     - in
     - 1
     -
     -
     - west
     - shift clock of every flop and SRAM
   * - rst_core_n
     - in
     - 1
     - async
     -
     - west
     - core reset, active low
   * - rst_fab_n
     - in
     - 1
     - async
     -
     - west
     - fill domain reset, active low
   * - rst_chan_n
     - in
     - 1
     - async
     -
     - west
     - channel domain reset, active low
   * - rst_reg_n
     - in
     - 1
     - async
     -
     - west
     - register domain reset, active low
   * - scan_mode_i
     - in
     - 1
     -
     -
     - west
     - selects scan_clk on every tree and disables the SRAMs
   * - scan_en_i
     - in
     - 1
     - scan_clk
     -
     - west
     - shift enable, also the test enable of every clock gate
   * - scan_in_i
     - in
     - 12
     - scan_clk
     -
     - west
     - chain inputs
   * - scan_out_o
     - out
     - 12
     - scan_clk
     -
     - west
     - chain outputs
   * - fill_valid_i
     - in
     - 1
     - fab_clk
     - 0.81 ns
     - south
     - beat valid
   * - fill_ready_o
     - out
     - 1
     - fab_clk
     - 0.81 ns
     - south
     - beat accepted
   * - fill_data_i
     - in
     - 256
     - fab_clk
     - 0.81 ns
     - south
     - one word of a page
   * - fill_tag_i
     - in
     - 16
     - fab_clk
     - 0.81 ns
     - south
     - die and place in its program order
   * - fill_first_i
     - in
     - 1
     - fab_clk
     - 0.81 ns
     - south
     - first beat of a page
   * - fill_last_i
     - in
     - 1
     - fab_clk
     - 0.81 ns
     - south
     - last beat of a page
   * - fill_admit_o
     - out
     - 24
     - fab_clk
     - 0.81 ns
     - south
     - one admission bit per die
   * - chan_valid_o
     - out
     - 4
     - chan_clk
     - 1.0 ns
     - south
     - beat valid, one bit per channel
   * - chan_ready_i
     - in
     - 4
     - chan_clk
     - 1.0 ns
     - south
     - beat accepted, one bit per channel
   * - chan_data_o
     - out
     - 256
     - chan_clk
     - 1.0 ns
     - south
     - channel c on [64c+63:64c]
   * - chan_tag_o
     - out
     - 64
     - chan_clk
     - 1.0 ns
     - south
     - channel c on [16c+15:16c]
   * - stat_valid_i
     - in
     - 4
     - chan_clk
     - 1.0 ns
     - south
     - status valid, one bit per channel
   * - stat_ready_o
     - out
     - 4
     - chan_clk
     - 1.0 ns
     - south
     - status accepted, one bit per channel
   * - stat_data_i
     - in
     - 64
     - chan_clk
     - 1.0 ns
     - south
     - channel c on [16c+15:16c]
   * - reg_req_i
     - in
     - 1
     - reg_clk
     - 5.0 ns
     - west
     - request
   * - reg_ack_o
     - out
     - 1
     - reg_clk
     - 5.0 ns
     - west
     - acknowledge
   * - reg_write_i
     - in
     - 1
     - reg_clk
     - 5.0 ns
     - west
     - 1 for a write, 0 for a read
   * - reg_addr_i
     - in
     - 16
     - reg_clk
     - 5.0 ns
     - west
     - byte address, 32-bit aligned
   * - reg_wdata_i
     - in
     - 32
     - reg_clk
     - 5.0 ns
     - west
     - write data
   * - reg_rdata_o
     - out
     - 32
     - reg_clk
     - 5.0 ns
     - west
     - read data

The module parameter is N_ENGINES, the number of die engines, from 12 to 24 with a default of 24.

The resets are asynchronous and are bounded only by a maximum delay to their synchronizers. In the
func mode scan_mode_i and scan_en_i are held at 0, so scan_in_i reaches no register. scan_out_o is
sampled by nothing in func. The func constraints set no exception on it, because scan_mode_i = 0 holds
the AND gates that drive it low.


Pin order
=========

Buses are placed from bit 0 at the west end of the south edge. From west to east the south edge carries
the fill port, then fab_clk and core_clk side by side, then channel 0 with status 0 and channel 1 with
status 1, then chan_clk, then channel 2 with status 2 and channel 3 with status 3. The west edge
carries, from north to south, the register port, the scan port, the resets, reg_clk and scan_clk, all
below the SRAM row. The pin-order file that the layout scripts read gives the exact sequence and is
delivered with the block.


Fill port
=========

A beat is transferred at a rising edge of fab_clk at which fill_valid_i and fill_ready_o are both high.
A page is 128 beats in word order 0 to 127. fill_first_i is high on beat 0 and fill_last_i on beat 127.
The tag is valid with every beat and constant within a page.

.. list-table:: Fill tag, fill_tag_i
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [4:0]
     - die, 0 to 23
   * - [7:5]
     - page within its group, 0 to ppg - 1
   * - [15:8]
     - group sequence number of the die, 8 bits, wrapping

The bridge must present the pages of one die in program order, by ascending group sequence number and
ascending page within a group. The group sequence number of a die starts at 0 after rst_core_n and after
a flush of that die, and counts up by one per group. After rst_fab_n the bridge presents again, from its
first beat and under the same tag, every page of which the port had not taken all 128 beats. A page of
which the port took every beat is kept (see `Resets`_).

The block keeps its own expected group and page for each die and files every page under that
position. A page whose tag differs in group or page is still accepted and filed, and is counted in
TAG_ERRORS and sets STATUS[2]. A page whose die field is 24 to 31 is accepted and dropped, and is
counted the same way.

fill_admit_o[d] is high when a page of die d presented now will be accepted whole, under the admission
rule of the specification. The bridge presents a page only for a die whose bit is high. A first beat
taken while its die's bit is high goes on, whatever the bit does afterwards. If a first beat arrives for
a die whose bit is low, it waits in the skid buffer with fill_ready_o low until the bit rises. Nothing
is lost. Once its first beat is taken, a page is accepted whole.

While a page of die d is on the port, no other page of d can be presented, and fill_admit_o[d] is free.
From the first fab edge after the page's last beat, the bit counts that page among the slots that d
holds.

A change that the bridge does not cause reaches fill_admit_o within nine core cycles. Such changes are a
release, a halt, a resume, a flush and a HOLD write. Until then the bit may be low while the rule admits
the die, but it is never high while the rule refuses the die for lack of slots. After a halt or a HOLD
write the bit can stay high for up to six core cycles, and a page presented then is accepted whole. The
first slot of a page of another die reaches the bits of the other dies within 16 core cycles of the
fab edge that takes its first beat, long before that page's last beat, so no page is presented on a
bit that the slot made stale.


Channel ports
=============

Channel c uses chan_valid_o[c], chan_ready_i[c], chan_data_o[64c+63:64c] and chan_tag_o[16c+15:16c].
A beat is transferred at a rising edge of chan_clk at which valid and ready are both high. A 256-bit
word leaves as four consecutive beats, bits [63:0] first. The die with index d within channel c is die
6c + d.

.. list-table:: Channel tag, chan_tag_o[16c+15:16c], with every beat
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [2:0]
     - die within the channel, 0 to 5
   * - [4:3]
     - pass: 0 coarse, 1 middle, 2 fine
   * - [7:5]
     - page within the group
   * - [11:8]
     - group sequence number, low four bits
   * - [12]
     - delivery number
   * - [13]
     - first beat of a page, beat 0 of word 0
   * - [14]
     - last beat of a page, beat 3 of word 127
   * - [15]
     - uncorrectable, set on all four beats of a word in which a lane had a double error

The passes of one die follow the pass order of the specification, and each pass sends its pages and
words in order. The delivery number is defined with the release rules of the specification. Words of
different dies on one channel may interleave word by word, and their order is free. A word's four beats
are never split.


Status ports
============

Channel c uses stat_valid_i[c], stat_ready_o[c] and stat_data_i[16c+15:16c]. A status word is
transferred at a rising edge of chan_clk at which valid and ready are both high.

.. list-table:: Status word, stat_data_i[16c+15:16c]
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [2:0]
     - die within the channel
   * - [4:3]
     - pass
   * - [7:5]
     - not used
   * - [11:8]
     - group sequence number, low four bits
   * - [12]
     - delivery number, echoed from the channel tag
   * - [13]
     - 1 if the program failed
   * - [15:14]
     - reserved, ignored

The controller must keep these rules:

* Every delivery is answered with one status word, sent after the last beat of the delivery.
* When the controller takes the first word of a new delivery for a die, it withdraws every answer that
  it still holds for that die. The block cannot tell such an answer from one for the new delivery,
  because the delivery number restarts at 0 after rst_core_n and repeats after two channel resets.
* A repeat of a pass that was programmed successfully is answered again without programming again. A
  delivery issued by a resume after a failed program is programmed again.

A status word matches the outstanding pass of its die when pass, group bits and delivery number all
agree.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Status word
     - Outcome
   * - matches, bit 13 low
     - the pass is done and the die's next pass may start, and after a fine pass the group's slots are
       freed
   * - matches, bit 13 high
     - the die is halted, as described under `Die failure commands`_
   * - matches no outstanding pass
     - dropped, counted in UNMATCHED_STATUS and flagged in STATUS[4]


Register port
=============

The register port uses a four-phase handshake:

1. The host drives reg_write_i, reg_addr_i and reg_wdata_i and raises reg_req_i, all four within their
   budget of the same reg_clk edge. It holds them stable until reg_ack_o is high.
2. The block takes reg_write_i, reg_addr_i and reg_wdata_i at the first rising edge of reg_clk at which
   reg_req_i is high, performs the access in the core clock domain and raises reg_ack_o. After a read,
   reg_rdata_o is valid while reg_ack_o is high.
3. The host drops reg_req_i.
4. The block drops reg_ack_o.

The next request may start once reg_ack_o is low. Writes to RO registers have no effect. Unmapped
addresses read as 0 and ignore writes.

.. list-table:: Register map
   :header-rows: 1
   :widths: 13 20 10 15 42

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ID
     - RO
     - 0x5753_0100 (1.0.1), 0x5753_0101 (1.1 to 1.3), 0x5753_0102 (1.4)
     - block identifier and revision
   * - 0x0004
     - GEOMETRY
     - RW
     - 0x0001_002B
     - bits per cell, planes, strings, word lines per block
   * - 0x0008
     - WINDOW
     - RW
     - 0x0000_0002
     - [4:0] W, groups that a die may hold
   * - 0x000C
     - STATUS
     - RO, W1C
     - 0
     - event flags
   * - 0x0010
     - LOST_PAGES
     - RO
     - 0
     - pages abandoned by rst_fab_n
   * - 0x0014
     - CORRECTED
     - RO
     - 0
     - words read with at least one corrected lane
   * - 0x0018
     - UNCORRECTABLE
     - RO
     - 0
     - words read with a double error
   * - 0x001C
     - UNMATCHED_STATUS
     - RO
     - 0
     - status words dropped
   * - 0x0020
     - TAG_ERRORS
     - RO
     - 0
     - fill tags that differ from the expected position
   * - 0x0024
     - ERR_INJECT
     - RW
     - 0
     - error injection control
   * - 0x0028
     - HALTED
     - RO
     - 0
     - [23:0] one bit per die halted by a failed pass
   * - 0x002C
     - DIE_CMD
     - WO
     -
     - die failure commands
   * - 0x0030
     - OCCUPANCY
     - RO
     - 0x0000_0030
     - [5:0] free slots, [11:8] dies that hold slots
   * - 0x0034
     - CHAN_HOLD (1.1 only)
     - RW, RO
     - 0
     - [3:0] HOLD, one bit per channel, [11:8] DRAINED, see `Channel hold`_
   * - 0x0100 + 4d
     - DIE_STATE(d), d = 0 to 23
     - RO
     - 0
     - [5:0] slots held, [6] halted, [8:7] failed pass, [16:9] failed group sequence number

In release 1.0.1 address 0x0034 is unmapped, so it reads as 0 and ignores writes. Firmware tells the
two apart by ID.

The five counters are 16 bits wide in bits [15:0] and saturate at 0xFFFF. Configuration, CHAN_HOLD
and the counters live in the core clock domain and are reset only by rst_core_n.

.. list-table:: GEOMETRY
   :header-rows: 1
   :widths: 15 35 25 25

   * - Bits
     - Field
     - Legal values
     - Reset
   * - [2:0]
     - B, bits per cell
     - 3, 4
     - 3
   * - [4:3]
     - P, planes
     - 1, 2
     - 1
   * - [8:5]
     - S, strings
     - 1 to 8
     - 1
   * - [20:10]
     - L, word lines per block
     - 1 to 2047
     - 64

Bits outside these fields, and bits [31:5] of WINDOW, are ignored on a write. They neither make the
write illegal nor are stored, and they read as 0.

A write to GEOMETRY is checked together with the current WINDOW, and a write to WINDOW with the current
GEOMETRY. The write is legal when all of these hold, with R = (S + 1) x B x P:

* B, P, S and L are within their legal values,
* S + 1 <= W <= 16,
* R <= 48 and W x B x P <= 48,
* no die holds a slot.

An illegal or refused write changes nothing and sets STATUS[0]. The reset values are legal.

A GEOMETRY write that is taken finds every die at a block boundary, because no die holds a slot. Each
die goes on from its next block, which starts at its current group sequence number, under the new B,
P, S and L.

.. list-table:: STATUS, write 1 to clear
   :header-rows: 1
   :widths: 15 85

   * - Bit
     - Set by
   * - [0]
     - a GEOMETRY or WINDOW write refused
   * - [1]
     - a page abandoned by rst_fab_n
   * - [2]
     - a fill tag error
   * - [3]
     - a die command refused
   * - [4]
     - a status word dropped as unmatched
   * - [5]
     - an uncorrectable word read

If a write clears a STATUS bit in the same cycle as an event sets it, the event wins and the bit stays
set.


Error injection
===============

.. list-table:: ERR_INJECT
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [8:0]
     - bit A, an encoded bit index 0 to 311
   * - [17:9]
     - bit B, an encoded bit index 0 to 311
   * - [18]
     - flip bit A
   * - [19]
     - flip bit B
   * - [20]
     - armed

While armed, the next beat written to a bank has the enabled bits inverted in its encoded word, and
bit 20 then clears. A beat that is dropped is not written and takes no flip. Encoded bit 39m + k is bit
k of lane m, a data bit for k below 32 and a check bit otherwise. If bit A equals bit B and both flips
are enabled, that bit is inverted twice, so the beat is written unchanged and bit 20 still clears.

One flipped bit in a lane is corrected on every read of the word, and the word counts in CORRECTED. Two
flipped bits in one lane make the lane uncorrectable. The word is still sent with bit 15 of its channel
tag set on all four beats, counts in UNCORRECTABLE and sets STATUS[5]. A word is counted once per read
in each counter that applies.


Die failure commands
====================

A matching status word with bit 13 set halts its die. The die issues no further pass and keeps its
pages, fill_admit_o for the die is low, HALTED[d] and DIE_STATE(d)[6] are set, and DIE_STATE(d)
records the failed pass and group sequence number. A page of the die that was being filled when it
halted is completed and kept.

.. list-table:: DIE_CMD
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [4:0]
     - die
   * - [9:8]
     - command: 1 resume, 2 flush

Resume issues the failed pass again with the delivery number toggled. Flush frees every slot of the die
in complete and open groups, drops its reservation, clears its halted flag, and restarts its program
order at a block start with group 0. A command for a die that is not halted is refused, and so is a
flush while a page of that die is being filled. A refused command changes nothing and sets STATUS[3].


Channel hold
============

The channel hold exists in revision 1.1 only. It lets firmware pause one channel, for a thermal
throttle of its NAND packages or a retrain of its interface that the channel controller makes without
rst_chan_n, while the other three channels go on at full rate. Firmware sets HOLD[c], waits until
DRAINED[c] reads 1, and clears HOLD[c] when the channel may go on. Back-pressure on chan_ready_i alone
would leave up to four words of the channel waiting in the block.

.. list-table:: CHAN_HOLD
   :header-rows: 1
   :widths: 15 12 73

   * - Bits
     - Access
     - Field
   * - [3:0]
     - RW
     - HOLD, bit c holds channel c
   * - [11:8]
     - RO
     - DRAINED, bit c is 1 while channel c is held and empty
   * - other
     - RO
     - read as 0

A write to CHAN_HOLD is taken during traffic and is never refused. It is not checked against the
geometry and never sets STATUS[0].

While HOLD[c] is set, pass select takes every request of channel c as not legal, so no new word of
the channel is granted. A word granted before the hold took effect is delivered whole, with its four
beats. Fills, status words, die commands, register accesses and the other three channels go on as
before. The hold takes effect before reg_ack_o rises for the write that sets it. After the host sees
that reg_ack_o, channel c delivers at most four more words, one for each of its credits, and before
them the last beat of one word.

DRAINED[c] is 1 while HOLD[c] is set, the credit reload of channel c is done and its credit count is
back at the FIFO depth of four. Every word granted to the channel has then been read out of the
channel FIFO. The FIFO frees a word when its last beat is loaded into the output register, so the
last beat of the last word can still wait at the port for chan_ready_i while DRAINED[c] reads 1.
DRAINED[c] reads 0 while HOLD[c] is clear.

A die of a held channel that holds no slot is not admitted, and its fill_admit_o bit is low. The held
channel's dies therefore cannot take the eight holder places from the other channels during a long
hold. A die of the held channel that already holds slots keeps them, and its pages are still accepted
within its window.

A pass of a held channel stays in pass select and keeps its place in the program order of its die.
When HOLD[c] is cleared it goes on from its next word, so every pass reaches its die whole and in
order. A die that shares its engine with a die whose pass is held waits with it, because the pass
keeps the engine's word pointer.

The wait bounds of the specification do not hold for the dies of a held channel, and the throughput
target applies only while every HOLD bit is clear.

rst_chan_n is one port for all four channels, so a hold of one channel never allows a reset of that
channel alone. A channel reset during a hold clears every channel as it does without a hold. The
outstanding passes of the other channels are issued again and sent at once, and those of the held
channel wait until its HOLD bit is cleared. HOLD is reset by rst_core_n only.


Resets
======

Every reset must be held low for at least 40 ns, four reg_clk periods, with the clocks running. The
resets may be released in any order.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset alone
     - Outcome
   * - rst_fab_n
     - fill_ready_o is low, and every beat that the port has taken still reaches the core side. At the
       end of the reset the core side abandons the page in progress if its last beat has not arrived,
       frees its slot, adds one to LOST_PAGES and sets STATUS[1]. A page of which the port took all 128
       beats is therefore kept and filed, and only a page that the bridge had not finished is lost.
       Resident pages are kept. A page of die 24 to 31 holds no slot, and a reset in its middle neither
       counts it in LOST_PAGES nor sets STATUS[1]. A first beat that waits in the skid buffer for
       admission holds no slot either. The reset drops it with any beat behind it, without a count.
       After the release, beats are accepted and dropped until a beat with fill_first_i.
   * - rst_core_n
     - All core state is cleared, the configuration and CHAN_HOLD included, and every slot is freed,
       so resident pages are lost. Both sides of every channel and status FIFO are cleared, and the
       core side of the register handshake. The fab side drops the page in progress and then accepts
       and drops beats until a beat with fill_first_i. Status words for passes issued before the
       reset are dropped and counted while they match no pass in flight.
   * - rst_chan_n
     - Both sides of every channel and status FIFO are cleared. A status word that the status port
       takes within six core cycles before rst_chan_n falls, or that still waits behind other status
       words, may be acted on, lost with the FIFO, or dropped and counted in UNMATCHED_STATUS with
       STATUS[4]. In the last two cases its pass is issued again. In the core, the credits of every
       channel go to 0, reload drops the words in flight for the channels, and the outstanding pass of
       every die, whether being sent or awaiting its status, is issued again from its first word with
       the delivery number toggled. A pass of which no word has been granted yet keeps its delivery
       number, because the controller has seen nothing of it. The credits of a channel return, four per channel, once the channel
       side is seen out of reset and the reload pipeline holds no word of that channel. A halted die
       has no outstanding pass and stays halted. In revision 1.1 HOLD is kept, and the passes of a
       held channel that are issued again wait until its HOLD bit is cleared.
   * - rst_reg_n
     - Only the register handshake is cleared and reg_ack_o is low. The configuration is kept.

No port accepts a transfer while the logic behind it, on either side of a crossing, is in reset. After
a release, a port stays closed until both sides are out of reset and have seen each other so.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Output
     - Held low while
   * - fill_ready_o
     - fab or core domain in reset
   * - chan_valid_o
     - channel or core domain in reset
   * - stat_ready_o
     - channel or core domain in reset
   * - reg_ack_o
     - register or core domain in reset


Concurrent requests
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - fill write and a read grant on one bank
     - The fill wins. Pass select grants no read of the claimed bank in that cycle, and the request
       stays for a later cycle.
   * - two engines on one bank or one channel
     - One grant per cycle, to the oldest legal request. The order of words of different dies is free.
   * - issue and release reads of one descriptor
     - Each reads its own copy, and both are served in the same cycle.
   * - issue and release on one slot
     - Cannot occur. A slot is released only after the fine status of its group, and no later pass of
       the die reads that group.
   * - descriptor write and an issue or release read
     - The write wins. The losing read repeats in the next cycle.
   * - status word for a pass still being sent
     - Dropped, counted in UNMATCHED_STATUS and flagged in STATUS[4].
   * - GEOMETRY or WINDOW write while a die holds a slot
     - Refused, STATUS[0] set.
   * - CHAN_HOLD write while a die holds a slot or in traffic (1.1)
     - Taken. A CHAN_HOLD write is never refused.
   * - CHAN_HOLD write that sets HOLD[c] and a grant to channel c (1.1)
     - A word granted before the hold takes effect is delivered whole. No word of the channel is
       granted after reg_ack_o of the write.
   * - CHAN_HOLD read and the last word of a held channel leaving its FIFO (1.1)
     - The order is free. The read returns DRAINED before or after the change.
   * - counter read and an event that counts
     - The order is free. The read returns the count before or after the event.
   * - STATUS clear and an event that sets the same bit
     - The event wins.
   * - die command and a status word for that die
     - A halted die has no outstanding pass, so the status word is dropped and counted in either
       order. After a resume, a status word of the failed delivery does not match the new delivery
       number.
   * - flush and a fill of that die
     - Refused while a page of the die is being filled, STATUS[3] set.


Outcomes not specified
======================

The testbench must not judge these outcomes:

* a page whose fill_first_i or fill_last_i is out of place, so that it is shorter or longer than 128
  beats,
* whether a page with a tag error is counted once or once per beat in TAG_ERRORS,
* fill_admit_o while the fab or core domain is in reset,
* the data of an uncorrectable lane,
* a GEOMETRY or WINDOW write in the same core cycle as the first slot of a die is allocated,
* a write to ERR_INJECT in the same cycle as an armed injection is applied,
* a register request that is pending when rst_reg_n or rst_core_n is asserted,
* reg_addr_i with bits [1:0] not zero, and the value read from DIE_CMD or from bits outside the listed
  fields of registers other than GEOMETRY and WINDOW,
* DIE_CMD command values 0 and 3, and the failed pass and group in DIE_STATE after a resume or flush,
* which two dies of a channel share an engine when N_ENGINES is below 24.
