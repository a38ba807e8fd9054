=================
wsq specification
=================

wsq is one of four write-sequencer slices of the SSD controller. It serves four NAND channels with six
dies on each, 24 dies in all, and programs TLC or QLC pages in three passes: coarse, middle and fine.
The fabric bridge writes each page once into a 192 KiB page buffer. The block sends the page to its
die once for every pass and keeps it until the die reports the fine pass done.

The block is implemented flat, as one level named ``wsq``. Its size (see `Engine count and size`_)
fits one level, and the pass-select loop and the bank buses would cross any partition boundary within
one core cycle.

Revision 1.1 adds a channel hold to release 1.0.1, as described under `Channel hold`_. It is made as a
functional change on the routed layout of release 1.0.1 (see `Revision 1.1 layout`_) and leaves the
ports, the pin order and the outline as they are. The rest of this document applies to both unless a
passage names a revision.


Operation
=========

A page arrives at the fill port as 128 beats of 256 bits, word 0 first, with a tag that names its die
and its place in that die's program order. ``wsq_fill_if`` registers each beat, encodes it into a
312-bit word and passes it to ``wsq_fill_xfer``, which moves it into the core clock domain. At the
first beat of a page ``wsq_slot_alloc`` takes a free slot, and every beat of the page is written into
that slot in one of the three page banks.

Each die engine follows the program order of its dies. A coarse pass starts when every page of its
group is resident. For each word of a pass the engine loads a request into ``wsq_pass_select``, which
grants one request per core cycle. The granted word is read from its bank, corrected in
``wsq_reload`` and written into the FIFO of the die's channel. The FIFO sends it to the channel
controller as four 64-bit beats, each with its tag.

The controller answers every delivery of a pass with one status word. ``wsq_release`` matches the word
to the pass that it answers. A good status lets the die go on to its next pass, and a good status of a
fine pass also returns the group's slots to the free list. A failed status halts the die until
software resumes or flushes it.


Data organisation
-----------------

A page is 4 KiB, which is 128 words of 256 data bits. A group is the set of pages of one word line and
string across the planes, so a group holds B x P pages (ppg), where B is the number of bits per cell
(3 or 4) and P the number of planes (1 or 2).

Every word is stored as 312 bits in eight lanes of a Hsiao (39,32) code. Lane m (m = 0 to 7) carries
data bits [32m+31:32m] and occupies encoded bits [39m+38:39m]. Within a lane, bits [31:0] are the data
and bits [38:32] are check bits 0 to 6. Check bit r is the exclusive OR of the lane's data bits selected
by its mask. Macro m of a bank stores lane m.

.. list-table::
   :header-rows: 1
   :widths: 20 30

   * - Check bit
     - Data mask
   * - 0
     - 0x0000_3FFF
   * - 1
     - 0x00FF_C00F
   * - 2
     - 0x1F03_C0F1
   * - 3
     - 0xE31C_4712
   * - 4
     - 0x6D64_9924
   * - 5
     - 0xB6A9_2A40
   * - 6
     - 0xD8D2_3488

Reload corrects one flipped bit in a lane and flags a lane with two flipped bits as uncorrectable. The
stored word is never rewritten, so an error in a slot is corrected again at every read.

The buffer has 48 slots of one page. Slot s (0 to 47) lies in bank s / 16 at the 11-bit word address
{s mod 16, word[6:0]}.


Pass order
----------

The order of the passes of one die is fixed. The testbench and the reference model rely on it.

The geometry registers give B, P, the number of strings S and the number of word lines per block L.
C(n,s), M(n,s) and F(n,s) denote the coarse, middle and fine pass of the group on word line n and
string s. Within a block the passes run in this order:

1. C(0,0) to C(0,S-1).
2. For n = 1 to L-1, and within each n for s = 0 to S-1: C(n,s), M(n-1,s), F(n-1,s).
3. For s = 0 to S-1: M(L-1,s), F(L-1,s).

The next block repeats the pattern. The group sequence number g counts the groups of a die from 0. If
the current block starts at group base, group g lies on word line n = (g - base) / S and string
s = (g - base) mod S, and base advances by L x S at each block. For example, with S = 2 and L = 3 the
order of one block, by group number, is C0 C1 C2 M0 F0 C3 M1 F1 C4 M2 F2 C5 M3 F3 M4 F4 M5 F5.

A coarse pass waits until its group is fully resident. Middle and fine passes find their group
resident, because a group is freed only after its fine status. A pass sends all ppg pages of its group,
page 0 first, and each page as 128 words, word 0 first.

A die has at most one pass outstanding, that is issued and without its status. The next pass starts
only after the status of the previous one. A group is freed on the good status of its fine pass. At
most S + 1 groups of a die must be resident at once, so a die needs R = (S + 1) x ppg slots to make
progress.


Admission
---------

A die holds slots from its first allocated page until it holds none. At most eight dies hold slots at
once. A die that holds slots keeps R of them reserved, so its held count up to R is guaranteed.

The number of unreserved free slots is the number of free slots less, for every die that holds slots,
R minus its held count where that is positive. A page of die d presented now is accepted whole if
either of these holds:

* d holds slots, d is not halted, its complete groups and its open group stay within W groups with this
  page, and either d holds fewer than R slots or an unreserved free slot exists.
* d holds no slot, fewer than eight dies hold slots, and the unreserved free slots number at least R.
  In revision 1.1 the channel of d must also not be held.

A die's held count counts a page from its first beat, and its pages fill whole groups in order, so
its complete groups and its open group stay within W groups with a new page when it holds fewer than
W x ppg slots. ``wsq_slot_alloc`` computes the rule for every die in the core domain. The free count,
the reservations and the count of dies that hold slots are all taken from the slot table and held
counts of one cycle, in three pipeline stages, so the result can lag a change but never shows a die
admissible for slots that the rule does not grant. The result is registered at the fill port as
fill_admit_o. Admission is decided at the first beat of a page by the bit that the bridge saw there. A
page is 128 beats long, so by the next first beat the registered bit has caught up with the previous
page.

At the first beat of a page a slot is taken in a bank that no engine is reading at the time, if one has
a free slot, or else in any bank. Within the chosen bank the free slot with the lowest index is taken.


Pass select
-----------

``wsq_pass_select`` keeps one request register per engine. A request names the next word of the
engine's current pass, with its bank as a one-hot vector and its channel. A request is legal in a cycle
when all of these hold:

* it is valid,
* its bank is not claimed by a fill write in this cycle,
* its channel has a credit and is not in reset, and in revision 1.1 is not held,
* its engine was not granted in the previous cycle.

The oldest legal request is granted, and the grant is registered. Age is the order in which the
request registers were loaded with the first word of their current pass. Of passes loaded in the same
cycle, the one of the lower engine is older. An engine of one die loads a pass within a few cycles of
the pass becoming ready, so its age follows readiness. An engine of two dies loads a pass only when
its die takes the word pointer, and the age of that pass starts there (see `Engines with two dies`_).
A pass issued again after a channel reset or a resume is loaded anew and becomes the youngest. A
younger pass goes first only when every older one is blocked.

Engines see only the registered grant. An engine is masked in the cycle after its grant and loads its
next request during that cycle from registers of its own, so its pointer and page logic stay off the
loop. This load is made after every grant. If the next word is not ready, for example while the link
to the next page is still being read, an empty request is loaded, so a granted word never stays in the
register. A channel reset clears the registered grant, and an engine that restarts its pass in that
cycle ignores the grant.

A fill beat occupies its bank for exactly the core cycle in which it is written. Fill beats come at most
every second core cycle. A read granted in cycle 0 reaches its SRAM at the end of cycle 2, so the fill
write stage shows its bank claim to pass select two cycles before its own SRAM edge. Pass select grants
no read of the claimed bank in that cycle, and the read and the write never meet at one edge. Reads use
all other cycles.

A ready pass waits for its first word while the passes ahead of it on its channel send the words they
still hold. On a channel with k engines, at most k - 1 passes are ahead of a pass of a die that has an
engine of its own, one of each other engine. At most 2k - 1 are ahead of a pass of a die that shares
its engine, as derived under `Engines with two dies`_. A younger pass of the channel can be granted
ahead of the waiting pass only in a cycle in which a fill claims the bank of the waiting pass and every
older request is blocked as well, by that claim, by its mask in the cycle after its own grant, or by
an empty request while its engine reads the link to its next page. This adds at most one word for each
word ahead. With every die busy and m passes ahead, the time from the status word that ends a pass to
the first beat of the die's next pass is therefore at most the latency of a quiet design (32 core
cycles) plus (2 x m x ppg x 128 + 5) words at four chan_clk beats each. With 24 engines m is 5, and at
TLC on one plane the bound is 42,712 core cycles. In revision 1.1 the bounds of this section and of
`Engines with two dies`_ hold only while the die's channel is not held.

The descriptor table holds two 64 x 28 SRAMs that are written together, one read by issue and one by
release. A descriptor write has priority over both reads in its cycle. A read that loses holds its
request and repeats it in the next cycle. The issue read serves one engine a cycle, the lowest-numbered
that asks. An engine asks it only for the link to the next page of its pass, once a page. Release must
read a slot's descriptor before it returns the slot, because a freed slot can be allocated and its
descriptor written in the next cycle.


Engines with two dies
---------------------

An engine that serves two dies keeps, for each die, the program order, the group ring, the pass
being sent or awaited, the delivery number and the halt state. The pass order, the window, halt,
resume, flush and status matching therefore apply to each die as they do to a die with an engine of
its own. The two dies share the engine's word pointer and its request register in pass select, so
the engine sends one pass at a time.

A die asks for the pointer when its next pass is ready, or when a pass must be issued again after a
resume or a channel reset. The pointer is free when neither die is sending, the channel is not in
reset and no link read of the engine is outstanding. A free pointer goes to the die that asks. When
both dies ask in the same cycle, it goes to the die that did not take it last, or to the lower die if
neither has taken it since rst_core_n. A die that takes the pointer from a ready state fixes its pass
and group in that cycle.

A die's next pass needs the status of its previous pass, and that status follows the last word of
the pass. A die that is ready while its partner sends therefore takes the pointer as soon as the
partner's last word is granted, ahead of any later pass of the partner. A die waits for at most one
pass of its partner, that is ppg x 128 granted words. Both dies of an engine are on one channel, so a
channel reset restarts the passes of both, and they are issued again one after the other.

The request register, and with it the age in pass select, belongs to the engine. The age of a pass
starts when its die takes the pointer, so a pass that waited for its partner enters pass select as the
youngest of its channel. It can then follow a pass of another engine that became ready after it.
Keeping each die's age from its readiness would take an age matrix of 24 rows instead of one row per
engine, and is not done, because the wait stays bounded and at 24 engines the two orders agree.
The two dies of an engine never have requests in pass select at the same time.

The wait of a die that shares its engine has three parts. When the die becomes ready, its partner's
pass may have just been loaded, behind one pass of each of the other k - 1 engines of the channel.
Then the partner's pass itself is sent. Until its last word is granted, each other engine can finish
its pass and load one more, and these passes are older than the waiting pass. At most
(k - 1) + 1 + (k - 1) = 2k - 1 passes are therefore ahead of it. A die with an engine of its own on
the same channel still waits for at most k - 1 passes, because every pass loaded after its own is
younger.

Pairs are formed from die 0 upwards, so a channel has engines of both kinds when N_ENGINES is not a
multiple of three: two pairs and two dies with their own engines at 13, 16, 19 and 22 engines, and one
pair and four such dies at 14, 17, 20 and 23. The table gives the passes ahead and the bound of
`Pass select`_ at TLC on one plane.

.. list-table::
   :header-rows: 1
   :widths: 34 8 20 20 18

   * - Engines of the channel
     - k
     - Passes ahead, die of a pair
     - Passes ahead, die with its own engine
     - Bound (core cycles)
   * - six of one die
     - 6
     -
     - 5
     - 42,712
   * - three of two dies
     - 3
     - 5
     -
     - 42,712
   * - two of two dies, two of one die
     - 4
     - 7
     - 3
     - 59,761 and 25,662
   * - one of two dies, four of one die
     - 5
     - 9
     - 4
     - 76,811 and 34,187

With every die busy and prompt statuses, pass select serves the engines of a channel in turn, one pass
each, and the two dies of a pair take the pointer in turn. A die of a pair therefore gets 1/(2k) of
its channel's words and a die with its own engine 1/k. On a channel of three pairs this is 1/6 for
every die, as with 24 engines. On a mixed channel the dies of a pair get 1/8 or 1/10 and the other dies
1/4 or 1/5.


Release and failure
-------------------

``wsq_release`` matches every status word to the outstanding pass of the die that it names, by the
fields and outcomes given in the interface document. A status word matches only once the last word of
its delivery has been granted, which is five core cycles before that word is written into the channel
FIFO, and an earlier one is dropped and counted as unmatched. A controller that answers after the last
beat cannot tell the two points apart. A pass is at least 384 words, far longer than the FIFO, so by then the controller has taken
the first word of the delivery and withdrawn any answer that it held for the die. A good status ends
the pass, and the die's next pass may start. On a good fine status the group's slots are returned by a walk along its links in the
descriptor table.

A failed status halts the die with its pages kept. Software then either resumes the die, which issues
the failed pass again, or flushes it, which frees the die's slots and restarts its program order at the
start of a block with group 0.

The delivery number is one bit per die. It is 0 after rst_core_n and after a flush, and toggles each
time a pass is issued again after a channel reset or a resume.

After a channel reset, reload drops every word of that channel from the start of the reset until the
channel's credits are reloaded. No word is granted in that time, and the words already in reload reach
the FIFO while it is still cleared, because a reset lasts at least 40 ns.

A status word that finds ``wsq_release`` free is checked less than six core cycles after the status
port takes it. That is less than one cycle to the next core edge, up to two more in the synchronizer
of the write pointer, and one cycle each to read the FIFO, fetch the die's pass and check the match.
A channel reset clears the core side of the status FIFOs and restarts the outstanding passes at the
first core edge that sees it, and a match checked in the cycle before that edge is still taken. The
outcomes for a status word near a channel reset are given in the interface document.


Channel hold
------------

Revision 1.1 lets firmware pause the grants to one channel while the other three go on at full rate,
for example for a thermal throttle of that channel's NAND packages or a retrain of its interface that
the channel controller makes without rst_chan_n. The register CHAN_HOLD holds one HOLD bit per channel
and reads back one DRAINED bit per channel. Its fields and the rules that firmware sees are given in
the interface document.

HOLD is written and read in ``wsq_reg_if``, with the other configuration registers in the core clock
domain. A CHAN_HOLD write takes the direct path of an ERR_INJECT write, so it never goes through the
geometry check and is never refused. ``wsq_pass_select`` registers a four-bit copy of HOLD, and only
this copy enters the channel enable, which it forms from registered state as before (credit count,
credit reload and channel active). A request of a held channel is therefore not legal, and a pass
that has been granted in part stays in its request register with its age until the hold is cleared.
Because the pass keeps the engine's word pointer, the other die of an engine with two dies waits with
it.

The copy adds one core cycle. The write is taken at the end of the ACCESS cycle of the register
handshake, and the copy follows at the next edge, the one at which the core raises its acknowledge.
The acknowledge then passes the two synchronizer stages and the output register of reg_ack_o in the
reg_clk domain, so reg_ack_o rises at least two reg_clk periods (20 ns) after the copy has taken the
hold. No grant to the channel is made after that edge.

A grant takes one of the channel's four credits, and the credit returns only when the word has been
read out of the channel FIFO. When the hold takes effect, at most four granted words of the channel
are therefore still in reload or in the FIFO. The FIFO's read pointer advances when beat 3 of a word
is loaded into the output register, not when the beat is taken, so one more beat can wait at the
port. After reg_ack_o the channel thus delivers at most four words and, ahead of them, the last beat
of one word.

``wsq_pass_select`` forms DRAINED[c] from the copy of HOLD[c], the finished credit reload of channel
c and a credit count equal to the FIFO depth, and ``wsq_reg_if`` reads it back. The credit count
reaches the depth once the read pointer of the last word has crossed into the core domain and
returned its credit, a few core cycles after the word was read out of the FIFO, while its last beat
may still wait for chan_ready_i. DRAINED uses core-domain state only, so the hold adds no crossing.

Admission takes the HOLD bits in ``wsq_slot_alloc``. A die of a held channel that holds no slot is not
admitted, so the dies of a channel held for long cannot take the eight holder places from the other
channels. A die of the held channel that already holds slots keeps them and may fill its open groups
within its window.

HOLD is reset by rst_core_n only. rst_chan_n is one port for all four channels and resets them all,
held or not. The outstanding passes of the other channels are issued again at once, and those of a
held channel wait in pass select until its HOLD bit is cleared. The wait bounds of `Pass select`_
and the throughput target hold only while every HOLD bit is clear.


Gated SRAM clocks (revision 1.2)
================================

Revision 1.2 stops the clock of each SRAM in the cycles in which the SRAM is not enabled. Every macro
takes its full clock-pin energy at each edge whether its chip enable is high or not, so in release 1.1
the 26 SRAM clock pins take about 78 mW at the workload, although the banks are enabled in few cycles.
The ports, the pin order, the outline and the functional behaviour are those of revision 1.1.

SRAM clock gates
----------------

``wsq_sram_2048x39`` and ``wsq_sram_64x28`` each contain one ``wsq_sram_clk_gate`` (``u_clk_gate``),
which holds one ICGx8DC cell (``u_icg``) and drives the macro's clock pin. Its enable is the wrapper's
chip-enable input ce_i and its test enable is scan_en_i. The 26 gates are placed next to their SRAMs'
clock pins, as described under `Clock structure of revision 1.2`_.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - SRAM
     - Gate enable
     - Macro
   * - bank b, lane m
     - ``enable_q`` of bank b, shared by the eight lanes
     - ``g_bank[b].u_bank.g_lane[m].u_sram.u_macro``
   * - descriptor SRAM read by issue
     - write_i | (\|issue_req_i)
     - ``u_desc.u_issue_sram.u_macro``
   * - descriptor SRAM read by release
     - write_i | release_req_i
     - ``u_desc.u_release_sram.u_macro``

``enable_q`` is the register that drives a bank SRAM's chip enable, so the gate passes exactly the
edges at which the SRAM samples its chip enable high. A descriptor SRAM's gate takes the same term as
its chip enable. The chip enable itself still reaches the macro pin through the AND with the inverse of
scan_mode_i, so scan mode holds it low as before. While its clock is stopped a macro holds its read
data.

In shift, scan_en_i opens every gate, and the SRAM clocks run on scan_clk through the core root mux
while scan_mode_i holds the chip enables low. In capture, the gates follow their enables and the chip
enables stay low. ``enable_q`` resets low, and the descriptor terms are low while no engine requests
and no descriptor is written, so every SRAM clock stays low after reset.

Clock structure of revision 1.2
-------------------------------

Each gate takes the place of the release's SRAM tap buffer, in the strip below its SRAM's pin
channel. The clock-tree stage builds the core tree with the gate as a register leaf. It then moves the
gate's clock input to the ungated core tree net that gives the lead aim of 30 ps over the SRAM's
launching registers (see `Clock structure`_), with the gate's own delay counted, and sizes the gate
among ICGx4, ICGx5, ICGx6p67DC and ICGx8DC. Where that net is more than 40 um from the gate, a feed
buffer is added. The skew limit of 60 ps and the insertion-delay limit of 380 ps apply as before, with
the SRAM clock pins among the sinks of core_clk.

The gate delays its SRAM's clock by about 36 ps at SS (ICGx8DC at 25 fF), within 2 ps of the
release's tap buffer, and the choice of net takes that delay into the lead. The SRAM pins therefore
keep the place in the tree that the release gives them, ahead of the latest registers, and the skew
and insertion delay of core_clk are expected near those of 1.1 (50.4 ps and 347.9 ps at SS). The
plan was checked on the first layout of 1.2 (run record lp_01), in func mode:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - core_clk, SRAM pins included
     - SS
     - TT
     - FF
   * - skew, limit 60 ps
     - 50.0 ps
     - 35.6 ps
     - 31.6 ps
   * - insertion delay, limit 380 ps
     - 357.6 ps
     - 273.7 ps
     - 227.8 ps
   * - SRAM leads, aim 20 to 40 ps at SS
     - 22.1 to 45.0 ps
     -
     -

Power of revision 1.2
---------------------

The duties below are measured on the RTL of revision 1.2 by ``make lp-duty``, in the workload run of
the bench at 24 engines. The sign-off window is the one in which sign-off measures power, 22000 core
cycles of peak reload. A bank's duty is the share of core cycles with ``enable_q`` high, and a
descriptor SRAM's duty is the share with its gate enable high. The run also counts the clock edges at
every macro pin and fails unless they equal the enabled cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - SRAM, sign-off window
     - Enabled
     - Read
     - Write
   * - bank 0
     - 0.1444
     - 0.1436
     - 0.0007
   * - bank 1
     - 0.1238
     - 0.1237
     - 0.0001
   * - bank 2
     - 0.0931
     - 0.0931
     - 0.0000
   * - descriptor SRAM read by issue
     - 0.0018
     - 0.0018
     - 0.0000
   * - descriptor SRAM read by release
     - 0.0001
     - 0.0001
     - 0.0000

The mean bank duty d is 0.120 and the mean descriptor duty d_desc is 0.0010. The reads of the three
banks add up to 0.361 per cycle, one word per 2.775 core cycles. Few fills land in this window. In the
spaced-fill window of the same run (66000 core cycles) d is 0.158 and d_desc is 0.0019.

The SRAM views give 1.345 pJ at each clock edge, rising and falling, with no condition on the chip
enable, that is 2.69 pJ per core cycle or 2.99 mW per macro at 1.11 GHz. The ICGx8DC view at TT,
taken at 20 ps input slew and 28 fF load, gives 3.9 fJ per cycle with the enable high and 3.0 fJ with
it low. With 3.0 fJ for its 6.2 fF clock input, a gate takes at most 7 fJ per cycle, and its leakage
of 10 nW is negligible. The smaller gates take less. The rest of the block is taken from the release
sign-off power of 180.9 mW at TT, less the SRAM clock pins. It includes the fixed macro power of
3.5 mW per bank SRAM and 0.5 mW per descriptor SRAM (85 mW), and it still counts the release's SRAM
tap buffers, which revision 1.2 no longer has.

.. list-table::
   :header-rows: 1
   :widths: 40 36 12 12

   * - Item
     - Energy used
     - 1.1 (mW)
     - 1.2 (mW)
   * - SRAM clock pins, 26 SRAMs
     - 2.69 pJ per clock cycle at the pin
     - 77.6
     - 8.6
   * - SRAM clock gates, 26 cells
     - 7 fJ per core cycle
     -
     - 0.2
   * - rest of the block
     -
     - 103.3
     - 103.3
   * - total
     -
     - 180.9
     - 112.1

The estimate of revision 1.2 is 112.1 mW against the target of 130 mW. All SRAM figures rest on the
typical-only SRAM views and are estimates. In the form 103.2 + 71.7 d + 6.0 d_desc mW, the target is
reached up to d = 0.29 with the descriptor SRAMs always enabled and up to d = 0.37 with them idle.


Spare cells (revision 1.3)
==========================

Revision 1.3 is revision 1.2 with spare cells for later changes in the via and metal layers, and
with the revision byte of the identifier driven by tie cells, so that such a change can also mark
itself. The ports, the pin order, the outline, the function and the register map are those of
revision 1.2, and ID still reads 0x5753_0101. A spare cell serves no function until a change takes
it into use.

Spare group
-----------

``wsq`` holds 112 instances of ``wsq_spare_group`` (``g_spare[g].u_group``, g = 0 to 111), each of
15 LVT kit cells: 13 spare gates, flops and a clock gate, and the two tie cells that hold their
inputs. Every input of a group is held by the group's own TIELOx1 or TIEHIx1, and no output is
connected, so a change that uses one cell lifts only that cell's input pins off the tie.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Cell
     - Count
     - Use
   * - NAND2xp5
     - 2
     - decodes and enables
   * - NOR2xp33
     - 2
     - decodes and enables
   * - AOI22xp5, OAI22xp5
     - 1 each
     - a two-input multiplexer, with one INVx2 for the select
   * - XOR2xp5
     - 1
     - parity, compare
   * - INVx2
     - 2
     - polarity
   * - BUFx4
     - 1
     - a longer wire or a larger fan-out
   * - DFFHQNx1, SDFHx1 after the scan swap
     - 2
     - register bits
   * - ICGx1
     - 1
     - a gated register group
   * - TIELOx1, TIEHIx1
     - 1 each
     - the group's constant inputs

NAND, NOR and the inverters make any small function, so the group can patch a missed decode or
enable. The AOI22 and OAI22 pair covers a two-input multiplexer in either polarity, and the XOR a
parity or compare bit, which would otherwise take three or four gates. The BUFx4 drives the wire
back from a group when the path has no slack for a weak gate (see `Grid and reach`_). The two flops
add register bits, and the clock gate lets a change gate a few registers as the RTL does elsewhere.

NAND2xp5, NOR2xp33, AOI22xp5, OAI22xp5 and XOR2xp5 are on the flow's dont-use list, which keeps
them out of synthesis and repair, so the RTL instantiates every spare cell directly. The cells
stand side by side in one placement row, 6.804 um wide, in the order TIELOx1, NAND2xp5 x2, NOR2xp33 x2, AOI22xp5, OAI22xp5, XOR2xp5, INVx2 x2, BUFx4, ICGx1,
SDFHx1 x2 and TIEHIx1.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Cells
     - Area (um2)
     - Share of the layout
   * - one group, with scan flops
     - 15
     - 1.837
     -
   * - 112 groups
     - 1,680
     - 205.8
     - 2.4% of the cells, 1.8% of the standard-cell area
   * - identifier tie pairs
     - 16
     - 0.700
     -

The group's area is the sum of the Liberty areas: 0.05832 um2 for NAND2xp5, NOR2xp33 and INVx2,
0.08748 for AOI22xp5 and OAI22xp5, 0.13122 for XOR2xp5, 0.10206 for BUFx4, 0.3645 for SDFHx1,
0.26244 for ICGx1 and 0.04374 for each tie cell. The share is taken against the 70,731 standard
cells and 11,187 um2 of standard-cell area of the routed layout of 1.3 (spare_01), fill and taps
left out.

Grid and reach
--------------

The groups stand on a grid over the logic strip, which reaches from the core's south edge up to the
halo of the bank SRAM row. The scan stage measures the strip (570.94 x 85.83 um on the first layout
of 1.3) and takes as many columns and rows as a nominal pitch of 20.0 x 21.0 um fits, 28 columns and
4 rows, spread evenly at a pitch of 20.39 x 21.46 um. Group g stands at column g / 4 and row g % 4,
on the legal position in one placement row nearest to its grid point. Groups keep out of macro
halos, placement blockages (the SRAM pin channels) and the pass-select loop region, which is the
descriptor SRAMs grown by 10 um on every side. On the first layout 8 groups moved 2.1 to 3.0 um off
their grid points. The grid is filled after the scan swap and before global placement, and the
groups are placed fixed (FIRM in the database, FIXED in the DEF), a status that no later placement
moves.

A change that puts a spare cell into a path adds a wire to the group and back, 2L long, where L is
the Manhattan distance from the path to the cell. The flow estimates signal wires with the
platform's signal RC, 32.3 ohm and 0.1733 fF per um. The wire's own delay is its Elmore delay,
0.5 R C plus R times one input pin (INVx1, 0.599 fF). The delay it adds to its driver is the
driver's slope dDelay/dC, from the SS Liberty tables at 20 ps input slew over loads of 1 to 12 fF,
times the wire's C. The connection costs the sum of both. NOR2xp33 is the weakest spare driver
(14.52 ps/fF, rising) and BUFx4 the strongest (1.48 ps/fF). The two tables below and the
regular-grid distances further on are printed by ``python3 doc/spare_reach.py`` from the platform's
RC settings, LEF and SS Liberty views. In the first table the driver columns give the slope term
alone, and the connection's delay is that term plus the wire column.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 10 10 10 10 10 10

   * - L (um)
     - R (ohm)
     - C (fF)
     - wire, L (ps)
     - NOR2xp33, L (ps)
     - BUFx4, L (ps)
     - wire, 2L (ps)
     - NOR2xp33, 2L (ps)
     - BUFx4, 2L (ps)
   * - 5
     - 162
     - 0.87
     - 0.2
     - 12.6
     - 1.3
     - 0.5
     - 25.2
     - 2.6
   * - 10
     - 323
     - 1.73
     - 0.5
     - 25.2
     - 2.6
     - 1.5
     - 50.3
     - 5.1
   * - 15
     - 485
     - 2.60
     - 0.9
     - 37.8
     - 3.8
     - 3.1
     - 75.5
     - 7.7
   * - 20
     - 646
     - 3.47
     - 1.5
     - 50.3
     - 5.1
     - 5.3
     - 100.7
     - 10.2
   * - 21
     - 679
     - 3.64
     - 1.6
     - 52.9
     - 5.4
     - 5.8
     - 105.7
     - 10.8
   * - 25
     - 808
     - 4.33
     - 2.2
     - 62.9
     - 6.4
     - 8.0
     - 125.9
     - 12.8
   * - 30
     - 969
     - 5.20
     - 3.1
     - 75.5
     - 7.7
     - 11.2
     - 151.0
     - 15.4
   * - 40
     - 1293
     - 6.93
     - 5.3
     - 100.7
     - 10.2
     - 19.5
     - 201.4
     - 20.5


The wire's own delay stays below 6 ps up to 2L = 42 um, so the distance costs mainly the load on
the driver. A grid is accepted if a connection to the nearest group and back, driven by the group's
BUFx4, adds no more than one FO4 inverter delay at SS. That delay is 22.4 ps (INVx1 at four of its
own input pins, 2.40 fF, at the slew it gives itself), so L may be up to 26.4 um. The same bound
for the weak gates would be 4 to 8 um, which would take 7 to 23 times as many groups, so a weak
gate either drives the wire where the path has its delay in slack, or feeds the BUFx4 of its own
group a few micrometres away. The 10 ps setup margin of the flow is no budget for a change, because
a change is timed again on its own layout.

On the regular grid a site of the strip is at most the half-pitch sum, 20.9 um, from the nearest
grid point. Each kind is a copy of the grid shifted by its place in the group, so only the ends of
the strip add that cell's offset from the group's centre, up to 2.9 um.

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 16 16 16

   * - Spare driver
     - dDelay/dC (ps/fF)
     - L for one FO4 (um)
     - L for 10 ps (um)
     - largest L on the grid (um)
     - 2L at that L (ps)
   * - NOR2xp33
     - 14.52 (A rise)
     - 4.4
     - 2.0
     - 23.4
     - 124.9
   * - NAND2xp5
     - 7.61 (B rise)
     - 8.1
     - 3.7
     - 23.8
     - 70.2
   * - XOR2xp5
     - 9.75 (A rise)
     - 6.4
     - 2.9
     - 22.4
     - 82.2
   * - AOI22xp5
     - 9.71 (A2 rise)
     - 6.4
     - 2.9
     - 23.1
     - 84.8
   * - OAI22xp5
     - 9.71 (A1 rise)
     - 6.4
     - 2.9
     - 22.8
     - 83.5
   * - INVx2
     - 2.61 (A rise)
     - 19.3
     - 9.5
     - 21.8
     - 26.0
   * - BUFx4
     - 1.48 (A rise)
     - 26.4
     - 14.1
     - 21.5
     - 17.1

BUFx4 meets the bound with 17.1 ps at its largest distance on the regular grid, and with up to
4.9 um left for groups moved off their grid points and for the keep-out regions. The regular-grid
column below is printed by the same script. The measured column gives the largest distance on the
routed layout of run spare_01 from any placement site of the strip to the nearest spare cell of each
kind, as ``make spare-check-layout`` measures it over all 3,327,802 sites. The largest of all is
24.3 um, to a TIELOx1 at the east end of the strip, within the bound of 26.4 um that the check
applies.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Kind
     - Regular grid (um)
     - Measured (um)
   * - NAND2xp5
     - 23.8
     - 23.9
   * - NOR2xp33
     - 23.4
     - 23.5
   * - AOI22xp5
     - 23.1
     - 23.2
   * - OAI22xp5
     - 22.8
     - 23.1
   * - XOR2xp5
     - 22.4
     - 23.2
   * - INVx2
     - 21.8
     - 23.0
   * - BUFx4
     - 21.5
     - 23.2
   * - ICGx1
     - 21.0
     - 22.8
   * - SDFHx1
     - 22.1
     - 22.5

Spare flops and clock gate
--------------------------

The scan swap makes each spare DFFHQNx1 an SDFHx1 of the same name, like every other flop. The RTL
clocks the spare flops from the core_clk root, and the clock-tree stage puts each on its nearest
leaf, so the 224 spare flops are balanced core_clk sinks. Their D is tied low, and QN drives only
the next scan input. The scan stitch places them in the twelve chains by location like every other
flop. The chains stay within 5% of each other, and the scan shift simulation passes through every
spare flop. A flop
that a change takes into use is therefore already clocked, balanced and scannable, and the change
moves only its D and takes its QN.

The spare clock gate has its clock, enable and test enable tied low, so it draws no clock power
until used. A change that uses it connects its clock to a core_clk leaf net and its test enable to
scan_en_i, as every other clock gate has.

Identifier tie pairs
--------------------

The revision byte of ID (bits 7 to 0, 0x01, and 0x02 in revision 1.4) comes from ``u_reg_if.u_rev_ties``, which holds one
TIEHIx1 and one TIELOx1 for each bit. Each bit's net is on the cell of its value, and the other cell
of the pair has no load. The upper three bytes of ID stay constants in the read logic. The placer
puts the 16 cells beside the register read path in ``wsq_reg_if``, and they are not fixed.

A metal-only change flips a bit by moving its net from the output of one cell of its pair to the
output of the other. Bit 0, for example, reads 0 when its net moves from ``u_bit0_hi`` to
``u_bit0_lo``.

Keeping the spare cells
-----------------------

Synthesis would remove every spare cell, whose outputs nothing reads, and half of each tie pair, and
it would fold the revision byte into the read logic. Every cell instance in ``wsq_spare_group`` and
``wsq_rev_ties`` therefore carries the RTL attribute ``dont_touch``. The synthesized netlist must
hold 112 groups of 15 cells and the 16 tie cells, with each revision bit read from its pair.

From the floorplan stage on, every spare and tie-pair cell is marked dont_touch in the database,
so no repair resizes, buffers, rewires or removes it. This covers the placement stage's tie repair
(``repair_tie_fanout -separation 1``), which on the first layout kept every spare tie with its
loads, and the scan stitch's removal of unloaded ties. Three stages must connect the spare flops and
lift the mark on those flops alone for that edit, then set it again:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Stage
     - Edit of a spare flop
   * - scan swap
     - DFFHQNx1 replaced by SDFHx1 of the same name, scan enable connected, mark passed to the new
       cell
   * - scan stitch
     - scan input connected to the chain
   * - clock tree
     - clock pin moved to a trunk tap and a leaf by the tree builder

The scan swap and the stitch stop at a dont_touch flop that is no spare flop, and all three stages
stop unless every spare cell is marked at their start and at their end. Every stage's database must
keep the spare cells, the groups on their places and the tie pairs as they were.

Reset removal on the routed layout
----------------------------------

Revision 1.3 adds one stage to the flow of 1.2, a repair of the routed database ahead of the final
views (``spare/flow/route_eco.tcl``). On the first layout of 1.3 the sign-off timing read the
removal check of ``u_rst_chan.u_sync`` from ``rst_chan_n`` at FF in shift mode 10 ps worse than the
flow's extraction, and missed it by 1 ps. The port budgets of the reset inputs refer to a register
that sign-off picks for each corner alone, and the flow's repairs pad hold but not removal. The
stage therefore reads the removal slack of every reset synchroniser on the extracted routed
database and puts one HB4xp67 ahead of both reset pins of each synchroniser below 20 ps. The
touched nets are routed again, and no other cell moves. The recovery paths of these pins have
hundreds of picoseconds to spare.

Checks and size figures
-----------------------

Every target of revision 1.2 stands for revision 1.3 unchanged: power, setup, hold, skew and
insertion delay with the spare flops among the core_clk sinks, the SRAM leads, IR drop, scan and
the rest of `Targets`_. Spare and tie-pair cells are counted as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Spare and tie-pair cells
   * - hold-buffer share, SLVT share
     - judged without them, and reported both with and without them
   * - sizes against the planned size (`Engine count and size`_)
     - left out
   * - scan chain lengths
     - counted, the spare flops are chain members
   * - four-state reset check
     - its list of watched outputs is unchanged

A spare flop has no reset and may be unknown until its first clock edge, after which it holds 0. It
drives nothing that the reset check watches.


Port repairs (revision 1.4)
===========================

Revision 1.4 is revision 1.3 with the admission bit, the fill reset and the register inputs repaired.
Its ports, pin order, outline, register map and spare cells are those of revision 1.3, and ID reads
0x5753_0102. It is laid out afresh from its RTL on the frame of revision 1.3. This document and the
interface document describe revision 1.4 where the two differ.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Revision 1.4
     - Revision 1.3 and earlier
   * - window term of admission (``wsq_slot_alloc``)
     - held count below W x ppg, which counts a page from its first beat
     - complete groups, which count a group at the last beat of its last page
   * - unreserved slots and dies holding slots (``wsq_slot_alloc``)
     - free count, reservations and holder count of one cycle, in three aligned stages
     - free count one stage, reservations two stages and holder count one stage after the slot table
   * - first beat of a page (``wsq_fill_if``)
     - goes on when the bit that the bridge saw at it was high
     - waits for the admission vector one fab cycle after the port bit
   * - rst_fab_n alone (``wsq_fill_if``, ``wsq_fill_xfer``, ``wsq_slot_alloc``)
     - the beats taken reach the core, and the page in progress is abandoned at the end of the reset
       only if its last beat has not arrived
     - the fab pipeline is cleared, and the page in progress is abandoned as the reset begins
   * - register inputs (``wsq_reg_if``)
     - taken into reg_clk registers at the request's first edge, timed against reg_clk with 5.0 ns
     - taken by core registers while the request is synchronized, bounded by 900.9 ps with no clock


Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 18 14 60

   * - Unit
     - Clock
     - Contents
   * - ``wsq_fill_if``
     - fab_clk
     - port registers, two-entry skid buffer, encoder register, admission register
   * - ``wsq_fill_xfer``
     - fab_clk, core_clk
     - synchronous 1:2 transfer of encoded beats, and of the admission vector the other way
   * - ``wsq_slot_alloc``
     - core_clk
     - free list of 48 slots, reservations and admission, fill write stage with error injection and
       bank claim
   * - ``wsq_page_bank`` (3)
     - core_clk
     - eight 2048 x 39 SRAMs each, bank address, write and read registers placed under the bank
   * - ``wsq_desc_table``
     - core_clk
     - two 64 x 28 SRAMs written together, one read by issue and one by release
   * - ``wsq_die_engine`` (2 x N_ENGINES - 24)
     - core_clk
     - program order of its die, slot links of each resident group, current page and word pointer
   * - ``wsq_die_pair`` (24 - N_ENGINES)
     - core_clk
     - program order and slot links of each of its two dies, one current page and word pointer
   * - ``wsq_pass_select``
     - core_clk
     - request, age, credit and claim registers, age-matrix arbiter, registered grant, and in
       revision 1.1 the copy of HOLD and DRAINED
   * - ``wsq_reload``
     - core_clk
     - bank read mux, SEC-DED correction, routing of each word to its channel FIFO
   * - ``wsq_chan_fifo`` (4)
     - core_clk, chan_clk
     - four 256-bit words with tags, Gray pointers, 64-bit read side
   * - ``wsq_stat_fifo`` (4)
     - chan_clk, core_clk
     - four status words, Gray pointers
   * - ``wsq_release``
     - core_clk
     - status decode and matching, pass done, failure handling, slot release by link walk
   * - ``wsq_reg_if``
     - reg_clk, core_clk
     - request registers on reg_clk, four-phase request crossing, configuration, status and counter
       registers, and in revision 1.1 CHAN_HOLD

SRAMs, clock gates, clock muxes and synchronizers sit behind the wrappers ``wsq_sram_2048x39``,
``wsq_sram_64x28``, ``wsq_clk_gate``, ``wsq_clk_mux``, ``wsq_rst_sync`` and ``wsq_sync_bit``. All
standard cells that the wrappers name are LVT cells of the kit (suffix ``_ASAP7_75t_L``).

The module parameter N_ENGINES sets the number of die engines, from 12 to 24 with a default of 24.
Die d (0 to 23) is on channel d / 6, as die d mod 6 of that channel. Engine e serves dies 2e and
2e + 1 when e is below 24 - N_ENGINES, and die e + 24 - N_ENGINES alone otherwise. With 24 engines
engine e serves die e, and with 12 every engine serves two dies. Both dies of an engine are on one
channel. Every unit other than the engines and the request and age registers of pass select exists
at full size at every value. The released block is built with 24 engines, which comes nearest the
85,000 instances of the first estimate (see `Engine count and size`_).

The fill path takes one beat per fab_clk cycle at most. ``wsq_fill_xfer`` flips a toggle bit with every
new beat on the fab side, and the core side takes a beat when the toggle differs from the last one it
took. The fab register holds for two core cycles, so no phase detection is needed, and each beat
reaches the core side as a one-cycle pulse.

The reload path takes six core cycles from the grant to the channel FIFO. The stages are derived under
`Reload latency`_.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 12 22 28 38

   * - Clock
     - Period
     - Source
     - Clocks
   * - core_clk
     - 0.9009 ns (1.11 GHz)
     - controller PLL
     - all core logic, 24 bank SRAMs, 2 descriptor SRAMs
   * - fab_clk
     - 1.8018 ns (555 MHz)
     - same PLL, 1:2, rising edges aligned at the pins
     - fill interface, south-west
   * - chan_clk
     - 2.5 ns (400 MHz)
     - channel-controller PLL, asynchronous
     - channel and status interfaces, south-east
   * - reg_clk
     - 10 ns (100 MHz)
     - asynchronous
     - register interface, west
   * - scan_clk
     - 10 ns (100 MHz)
     - tester, shift only
     - every flop and SRAM in shift mode

The block has two timing modes. In ``func`` scan_mode_i and scan_en_i are 0. In ``shift`` both are 1.
A clock mux at the root of each functional tree selects scan_clk while scan_mode_i is high, so every
flop and both SRAM kinds run on scan_clk in shift. Scan mode also forces the SRAM chip enables low,
so shifting never writes or reads the page buffer.


Resets
======

Each domain has its own active-low reset port: rst_core_n, rst_fab_n, rst_chan_n and rst_reg_n.
Assertion is asynchronous at the port. A ``wsq_rst_sync`` instance of two DFFASRHQNx1 stages releases
the reset synchronously in each domain that uses it. The logic is reset synchronously from that
output, because the kit's scan flops have no asynchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 16 20 50

   * - Domain
     - Own reset
     - Synchronized views of other resets
   * - core
     - rst_core_n
     - rst_fab_n, rst_chan_n, rst_reg_n
   * - fab
     - rst_fab_n
     - rst_core_n
   * - chan
     - rst_chan_n
     - rst_core_n
   * - reg
     - rst_reg_n
     - rst_core_n

Each side of a FIFO is cleared by its own reset and by its view of the reset of the far side. After its
own clear ends, each side waits until it sees, through a synchronized flag, that the other side is out
of clear. Only then does it write, grant credits or accept. The far-side valid of every FIFO stays low
from the synchronized reset until both pointers are cleared, so a cleared pointer never shows as data.

What each reset alone does at the ports, and its minimum length, are given in the interface document.


Crossings
=========

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Crossing
     - Scheme
   * - fab_clk and core_clk, both ways
     - synchronous 1:2 from one PLL, registered on both sides, timed by STA with the trees matched
   * - core_clk to chan_clk
     - four FIFOs with Gray pointers, data qualified by the synchronized write pointer
   * - chan_clk to core_clk
     - four status FIFOs with Gray pointers
   * - reg_clk and core_clk, both ways
     - request and acknowledge synchronizers, with direction, address and data taken into reg_clk
       registers at the request's first edge and held there until the next request
   * - reset ports to every domain
     - reset synchronizers

Every data synchronizer is a ``wsq_sync_bit`` of two DFFHQNx1 stages. Each asynchronous path is
constrained by ``set_max_delay -ignore_clock_latency`` at the smaller period of its two clocks, with
``set_false_path -hold``. No clock group and no blanket false path is used.


Floorplan
=========

The outline is a rectangle with its long edge to the south. Its size and aspect ratio are derived under
`Outline`_.

The 24 bank SRAMs stand upright in one row along the north edge, banks 0, 1 and 2 from west to east and
lanes 0 to 7 within each bank. They are placed in mirrored pairs, R180 on the west and MX on the east,
so that the pin edges of a pair face a 6 um routing channel between them. The backs of neighbouring pairs
are 1 um apart. No SRAM is rotated by 90 degrees. The SRAM pins are on M4 along one edge with the clock
at the top of the LEF, so the flipped orientations bring the clock, enables and address within 26 um of
the strip. The read data, whose delay is fixed up to 0.5 pF, comes out at the far end. The channels and
gaps carry placement blockages, because rows narrower than 14 um get no taps.

The strip south of the row holds the logic, from west to east:

1. ``wsq_reg_if``, reset and test control,
2. ``wsq_fill_if``, ``wsq_fill_xfer`` and ``wsq_slot_alloc``,
3. the die engines around ``wsq_pass_select`` in the middle of the strip, with the two descriptor SRAMs,
4. ``wsq_reload``,
5. the four channel FIFOs, with the status FIFOs and ``wsq_release`` beside their pins.

The address and write registers of each bank are placed directly under that bank. All loop registers of
pass select sit in one compact region, so the loop carries no wire across the engine array.

In revision 1.1 the four flops of the HOLD copy are placed inside that region on a local core_clk
leaf. ``wsq_reg_if`` sits about 250 um west of pass select, and a wire from its HOLD flops straight
into the channel enable would lengthen the loop, which closed with 64.7 ps of slack at placement
(run record place_01).


Power grid
==========

Signals route on M1 to M7. M8 and M9 carry only power. The grid has M1 and M2 rails, M5 and M6 straps
every 10.8 um per net and M7 straps every 21.6 um over the logic strip, and M5 straps over the bank
SRAMs that reach their M4 supply pins. Each descriptor SRAM has its own M5, M6 and M7 straps of both
nets up to the mesh. The mesh has M8 straps every 5.4 um per net, so that every bump lies close to an
M8 strap of its net, and M9 straps every 10.8 um per net under the bumps. The grid is sized for the
static IR-drop target at the power of the sustained workload plus 3.5 mW for each 2048 x 39 SRAM and
0.5 mW for each 64 x 28 SRAM, as derived under `Static IR drop`_. The drop is computed from feed points
that stand for the chip's bumps, not from every strap end.


Clock structure
===============

The core tree has a trunk along the middle of the strip. A binary tree of buffers runs from the root
mux to eight taps, each of which serves one column of the strip with an eighth of the root's loads.
The clock gates, leaf buffers and SRAM clock leaves are built below the taps, and the gated branches
are balanced against the ungated ones. Few registers sit at the east end of the strip, so the SRAM
leaves there may be fed by a branch from the last tap.

The SRAM clock pins hang on the register tree, on leaves in the strip just below each pin channel.
The leaves are chosen so that each SRAM clock arrives about 20 to 40 ps before the registers that
launch its inputs, at SS in the functional mode. This lead is an aim, not a limit. It shrinks at TT
and FF, because it is mostly cell delay. Setup and hold at every SRAM pin at every corner and the
skew limit below are binding, and where the skew limit leaves less room the lead is made smaller.
The SRAMs' 50 ps hold time, derated by 10%, is met mostly by clock-to-output delay instead of delay
cells, and the read data gains the same time for setup.

The registers that launch an SRAM's inputs are the start points of the functional-mode paths that
end at its address, data, chip-enable and write-enable pins:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - SRAM
     - Launching registers
   * - bank b, lane m
     - ``enable_q``, ``write_q`` and ``addr_q`` of bank b, and bits 39m to 39m + 38 of ``code_q`` of
       bank b, which are clocked through the bank's write gate
   * - descriptor SRAM read by issue
     - the descriptor write registers of ``wsq_slot_alloc``, and the state, link request and slot
       pointer registers of every die engine
   * - descriptor SRAM read by release
     - the descriptor write registers of ``wsq_slot_alloc``, and the state and walk registers of
       ``wsq_release``

The lead of an SRAM is the mean clock arrival at its launching registers less the clock arrival at
its own clock pin. The flow chooses the leaves by this lead, and the clock check reports it.

The skew and insertion-delay limits under `Targets`_ apply to each of the four functional clocks
(core_clk, fab_clk, chan_clk and reg_clk) in the functional mode, at SS, TT and FF. Skew is taken
over every sink of the domain, so the core_clk figure includes the 26 SRAM clock pins. In
shift mode scan_clk is the only clock and is not a functional domain. Its skew and insertion delay
are reported at every corner but are not limited, and shift timing is judged by setup and hold in
that mode.

The fab tree is small and sits at the fill interface. It is built to the core tree's latency at the
``wsq_fill_xfer`` registers within 20 ps, because paths run both ways there and an unmatched pair
would cost hundreds of hold buffers. The core and fab root muxes stand side by side and take scan_clk
from one buffer, so the match also holds in shift mode, where the ``wsq_fill_xfer`` hold checks remain.

Clock gates (ICGx1, test enable on scan_en_i) sit behind ``wsq_clk_gate`` on every engine, every FIFO
word, the fill pipeline and the register file.


Scan
====

Every flop is a scan flop except the stages of ``wsq_rst_sync`` and ``wsq_sync_bit``. The twelve
chains are stitched by location after the first global placement, in the order of the clock tree's leaf
clusters. A DLLx1 lockup latch is placed wherever a chain passes
from one tree to another (repair may size it up later, as it did to DLLx2 on chain 11 in signoff_02), because the insertion delays of the trees differ by up to a few hundred
picoseconds under scan_clk. In revision 1.1 each new flop is a scan flop clocked from the leaf of the
nearest flop of its clock tree, and follows that flop in its chain. It therefore joins no other
tree and needs no lockup latch. The twelve chains stay within 5% of each other. Chains start and end at the west
edge. Each scan_out_o bit is driven by an AND
gate in ``wsq_scan_out`` whose other input is scan_mode_i, so the port is low in the functional mode
whatever the last flop of the chain holds. The RTL ties the gate's chain input low, and the stitch stage
connects the last flop of the chain there.


Scan mode
---------

scan_mode_i acts on the clocks, the SRAMs and the scan outputs. It does not bypass the reset
synchronizers, and it does not open the clock gates, which follow scan_en_i.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - scan_mode_i low
     - scan_mode_i high
   * - root clocks (four ``wsq_clk_mux``)
     - core_clk, fab_clk, chan_clk and reg_clk
     - scan_clk on all four trees
   * - reset synchronizers
     - released on the second edge of the domain's clock
     - released on the second edge of scan_clk
   * - SRAM chip enables
     - from the bank and descriptor logic
     - held low in all 26 SRAMs
   * - clock gates (test enable)
     - scan_en_i, held at 0 in func
     - scan_en_i
   * - scan_out_o
     - held low
     - the chain's last flop

Each root mux is an AO22 with an inverter on scan_mode_i. scan_mode_i may change only while the
functional clock and scan_clk are both stopped, because the mux has no glitch guard.

Resets are handled as in functional operation. A reset port still asserts its domain's reset
asynchronously, and each ``wsq_rst_sync`` releases it on the second edge of its root clock, which is
scan_clk in scan mode. The synchronizer stages are not on a chain, so the tester sets the
synchronized resets only through the reset ports. The logic behind them is reset synchronously, so a
reset port held low resets its domain at a scan_clk edge with scan_en_i low, and has no effect on a
scan flop that shifts with scan_en_i high.

``wsq_sram_2048x39`` and ``wsq_sram_64x28`` AND the chip enable with the inverse of scan_mode_i, so
no SRAM is read or written in scan mode, whatever the fill, channel and register ports and the
resets do. Address, write enable and data pins still move.

Every ``wsq_clk_gate`` takes scan_en_i as its test enable. In shift every gated clock runs. With
scan_mode_i high and scan_en_i low the gates follow their functional enables.

Because the RTL ties the chain input of ``wsq_scan_out`` low, scan_out_o is 0 in every RTL
simulation, in scan mode too.


Revision 1.1 layout
===================

Revision 1.1 is made on the routed database of release 1.0.1, whose placement is frozen. The
patched RTL is synthesized with the release's synthesis script, and the gate-level difference
between the released netlist and the revised netlist is derived and proved. The layout stage makes
that difference in the routed database, and a repair stage checks the timing of the routed
revision. The release's final stage then writes the views.

Netlist difference
------------------

Synthesis numbers its combinational cells afresh and maps the whole block again, so the released
netlist (the final netlist of the routed database) and the revised netlist are compared by
function, not by name. The anchors are the ports and the outputs of the registers, latches, clock
gates and macros. Registers keep their names through synthesis, so anchors are matched by name. An
anchor that only the revised netlist has belongs to a new register and is a free input of the
comparison. The sinks are the input pins of anchor cells and the output ports, except scan_out_o,
which the scan stitch drives.

Both netlists are simulated bit-parallel from the Liberty function of each cell, on 16,384 patterns
of the anchors drawn from a fixed seed. A quarter of the patterns are uniform. In the others each
bus takes a small value or one near its full count, so that a decoder of one address sees its
match. A simulated value identifies a net only if it holds at least 16 ones and 16 zeros. A released
net stands for a revised net only if the anchors in its fan-in lie within those of the revised net
and a SAT comparison proves the two equal.

The difference is built in three steps:

1. Substitution. A revised net that no net of the patched netlist carries, but that equals the
   output net of one of its gates while the new registers hold 0, takes the place of that net at all
   of its loads. Each round takes the cheapest cones whose inputs are already present, so that the next
   round sees the nets that they changed. At most 40 rounds are made.
2. Rebuild. For each sink that still differs, in the patterns or by proof, the revised cone is
   walked back from the sink. A net that matches a net of the patched netlist is taken from it, and
   any other net brings its revised driver in as a new cell. The registers and clock gates
   listed in ``eco/rebuild.txt``, where that file exists, have their input cones copied whole.
3. Removal. Released gates whose outputs then drive nothing are removed.

The script stops if the ports differ or if an output port would need a new driver, because the
layout stage rewires no port. Simulation only proposes the change. The script also writes the
patched netlist, which is the released netlist with the difference made, and the equivalence
checker must prove it equal to the revised netlist, register by register with scan enable held low
(``make eco-diff-proof``), before the layout stage runs.

The change list holds one record a line:

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Record
     - Fields
     - Meaning
   * - add
     - cell, master
     - new cell
   * - connect
     - cell, pin, net
     - input pin of a new cell
   * - drive
     - cell, pin, net
     - output pin of a new cell
   * - rewire
     - cell, pin, net, old net
     - input pin of a released cell moved from the old net to the new one
   * - remove
     - cell, master
     - released cell taken out of the logic

A released net is named by its driver in the released netlist (``pin:CELL/PIN`` or ``port:NAME``),
a new net as ``new:NAME``, and a constant as ``tie0`` or ``tie1``. The layout stage finds a released
net by its driver, whatever buffers follow that driver in the routed database. The old net of a
rewire lets the stage find the pin where the router has swapped like pins of a gate.

Layout stage
------------

The layout stage runs in the router and reads these variables:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Variable
     - Content
   * - ECO_START_DB
     - routed database of release 1.0.1
   * - ECO_CHANGES
     - change list
   * - ECO_CHAINS
     - scan chain report of release 1.0.1
   * - RESULTS_DIR
     - build folder of the revision

The stage takes these steps in order:

1. The place of each released cell is recorded, and incremental global routing is started.
2. The new cells are created and connected. A new register becomes the scan flop of the same size
   (SDFH for DFFHQN), and each constant input gets a tie cell of its own. Cells that the difference
   removes, and buffers left without loads, stay placed as unused gates with their inputs on their
   nets, because the frozen placement keeps each released cell.
3. Each new cell is placed at the mean position of the cells that share its nets, clock and scan
   nets left out. A new cell that reaches only other new cells is placed after them.
4. A new register takes its clock from the leaf of the nearest register on its clock tree and its
   scan enable from the same register, and follows that register in its scan chain. Where the chain
   then passes from a new register to a released scan input, a hold buffer is placed beside that
   input, because the hold buffers of the replaced hop stay with the functional loads.
5. A new load on a released net that drives a buffer tree is moved to the net of that tree whose
   pins lie nearest to it.
6. The new and changed nets are repaired on placement estimates, with the released cells and all
   other nets held (do-not-touch).
7. The filler and decap cells are lifted and the new cells are legalized around the released cells,
   which are held firm. A lifted cell that no new cell overlaps goes back to its place under its own
   name, and the gaps beside new cells take new fillers. The stage stops if a released cell has
   moved.
8. The wires of the changed nets are removed, incremental global routing is ended, and detailed
   routing routes the new and changed nets.

The repair stage reads the routed revision on extracted wires in both modes at SS and FF. Where
setup is negative or hold is below the routed hold margin of the release, the routed design is
repaired with the released cells and the nets that the layout stage did not route held as they are.
The stage saves the database under the name of the release's routing stage, so that the release's
final stage writes the views from it.


Sizes and margins
=================

Outline
-------

The core area is

   A = (standard cells + taps + 24 x 3387 um2 + 2 x 87.8 um2) / 0.62

with the standard-cell area taken at RTL freeze. A 2048 x 39 SRAM is 20.33 x 166.6 um (3387 um2) and a
64 x 28 SRAM is 14.63 x 6.0 um (87.8 um2), so the SRAMs alone take 81,464 um2. The estimate of 16,000
um2 for cells and taps gives A = 157,200 um2. At an aspect ratio of 2.2:1 that is a core of about
588 x 267 um, which leaves about 100 um under the 166.6 um SRAM row for the logic strip. These figures
are estimates. The first synthesis replaces the cell area, and the outline is fixed from the formula at
RTL freeze. The core is never narrower than the SRAM row.

At RTL freeze the synthesized netlist has 8,096 um2 of standard cells, and the taps are estimated at
131 um2. The formula then gives A = (8,096 + 131 + 81,463) / 0.62 = 144,660 um2, and a 2.2:1 rectangle
would be 564 x 256 um. That is narrower than the 570.92 um SRAM row, so the width is set by the row and
the height by the area: the core is 570.94 x 253.53 um (144,751 um2, an aspect ratio of 2.25:1), and the
logic strip under the row is about 86 um high. With the 2.16 um margin the die is 575.262 x 257.85 um
(148,330 um2). These numbers are now fixed. The floorplan takes them as given, later syntheses no
longer move the block's edges, and the floorplan check fails when the placed core or die differs from
them.

The engines that serve two dies were added to the RTL after freeze, because the size requirement
accepts 12 to 24 die engines, each serving one or two dies. With 24 engines the synthesized netlist
is the same as before that change and is proved equal to it, so the outline and the cell area at
freeze stand.

Engine count and size
---------------------

The size requirement estimated about 85,000 instances with 24 engines and 57,000 with 12. The
synthesis and the flow through detailed routing of commit aad61ea, run at both ends with the same
scripts, give fewer cells and a smaller step between the two ends:

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 20 34

   * - N_ENGINES
     - Cells after synthesis
     - Registers
     - Cell area after synthesis
     - Routed standard cells (fill, decap and taps aside)
   * - 24
     - 51,691
     - 15,897
     - 7,260 um2
     - 68,323
   * - 12
     - 48,871
     - 14,979
     - 6,810 um2
     - 64,843

The channel FIFOs, slot allocation, page banks and reload do not depend on N_ENGINES, and every die
keeps its own program order and group ring on either kind of engine. Going from 24 to 12 engines
removes twelve word pointers (324 registers) and shrinks the request and age registers of pass select
from 1,071 to 489. Synthesis of commit cdaa492 at 16 and 20 engines, with the same scripts, gives
49,778 cells (15,269 registers) and 51,139 cells (15,575 registers), and the counts above at 12 and
24. Over these four points each engine above 12 adds 76.5 registers on average, 72.5 in the first
step of four engines and 80.5 in the last, because pass select keeps one age register for each pair
of engines (66 at 12 and 276 at 24). The cells grow by 235 an engine on average, but unevenly (227,
340 and 138 an engine in the three steps), while the cell area grows evenly by 33 to 42 um2 an
engine. A straight line between the two ends is within 400 cells (0.8%) of the synthesized count at
16 and 20. The planned size is therefore about 48,900 + 235 x (N_ENGINES - 12) cells after
synthesis, about 49,000 with 12 engines and 52,000 with 24, and about 65,000 and 68,000 routed
standard cells at the two ends, where the flow was run. No logic is added or removed to
reach the first estimates. Both ends meet the throughput target in the testbench's workload run
(2.775 core cycles per word at 12 and at 24 engines).

SRAM row
--------

The row is 24 x 20.33 + 12 x 6 + 11 x 1 = 571 um wide: 24 SRAMs, 12 pin channels and 11 gaps between
the backs of pairs.

Reload latency
--------------

The grant is decided in cycle 0, which counts as the first of the seven cycles that the target allows.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Cycle
     - Work
     - Distance
   * - 0
     - arbitration, grant and word address registered in pass select
     - local
   * - 1
     - transport to the bank address register under the bank
     - up to 220 um
   * - 2
     - address to the eight SRAMs, captured at the clock edge
     - up to 100 um
   * - 3
     - SRAM read (218 ps, 240 ps derated), read data to the reload register
     - up to 170 um up the SRAM and 250 um along the strip
   * - 4
     - SEC-DED correction, registered
     - local
   * - 5
     - routing to the channel FIFO, word written
     - up to 200 um

The word is written into the FIFO at the end of cycle 5, six cycles against seven. The spare cycle is
kept for a register at the bank's read data, if placed timing needs one. A double error is flagged on
the channel tag and counted, and the word is still sent.

Channel FIFO depth
------------------

A FIFO entry that the channel side frees must be refilled before the three words still buffered are
sent. Each word takes four chan_clk cycles at the port, so three words cover 30 ns. The refill takes:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Time
   * - read pointer synchronized into core_clk (2 to 3 cycles)
     - 1.8 to 2.7 ns
   * - grant to FIFO write (6 cycles)
     - 5.4 ns
   * - write pointer synchronized into chan_clk (2 to 3 cycles)
     - 5.0 to 7.5 ns
   * - channel output register (1 cycle)
     - 2.5 ns
   * - total
     - 14.7 to 18.1 ns

The longest refill leaves 11.9 ns of the 30 ns cover, so four words per FIFO suffice.

Throughput
----------

The four channel ports move 4 x 64 bits at 400 MHz, 102.4 Gb/s. One 256-bit word every three core
cycles is 94.7 Gb/s, so each channel must be busy 92.5% of the time. For that reason the channel tag is
carried on its own wires instead of in header beats. Each channel takes one word per 10 ns, which is
11.1 core cycles, and all four together one word per 2.78 core cycles.

Pass select can grant one word every cycle, three times the need. A fill write takes one bank for one
core cycle in two at most, so reads keep every other cycle of that bank and every cycle of the others.
Every page is read three times, so the sustained fill rate needed is one word per nine core cycles,
well within the fill port's one word per two core cycles.

Pass-select loop
----------------

The loop runs from the claim, credit, request and age registers through the legality terms, the 24-way
age-matrix arbiter and the claim, credit and age updates back into those registers, in one core cycle.
After the 3% setup uncertainty and the register overhead, about 824 ps of the 900.9 ps period remain.
An engine that advanced on the combinational grant would add the fan-out to 24 engines and their next
page select, which across an engine array of about 186 x 94 um gave 785 to 915 ps. The loop registers
are therefore kept inside pass select in one compact region, which may use SLVT cells within the
share that the targets allow.

Admission arithmetic
--------------------

The middle pass of word line n follows the coarse pass of word line n + 1 on the same string, so a die
needs S + 1 resident groups, R = (S + 1) x B x P slots, before its oldest middle pass can run. A die
that holds R slots can always reach its next fine status and free a group. Admission reserves only R
and caps a die at W groups, so a die beyond its reservation uses only unreserved slots.

At TLC, one plane and one string, R is 6. With the reset window of two groups a die holds at most its
reservation, and eight dies fill the 48 slots exactly. At TLC, one plane and four strings, R is 15 and
three dies reserve 45 slots. A fourth die cannot be admitted, because three unreserved slots do not
cover R.

Because the fill port shows admission for each die, a page of a die that cannot be admitted never
blocks the pages that admitted dies need.

Limits of the 48-slot buffer
----------------------------

At most min(8, 48 / R) dies hold slots, rounded down, and four channels can be busy only if four dies
on four channels are admitted. The throughput target can therefore hold only where 4R is at most 48,
that is (S + 1) x B x P at most 12. That admits TLC on one plane with up to three strings, QLC on one
plane with up to two strings, and TLC on two planes with one string. Of these, only R = 6 meets the
target, both with the bridge at full rate and with evenly spaced fills. The rows with R = 12 come
within it only with a perfect bridge, as derived below the table. Other legal geometries run correctly
at a lower rate.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 10 10 18 18

   * - B
     - P
     - S
     - R
     - Dies
     - Busy channels
     - Core cycles per word, best
   * - 3
     - 1
     - 1
     - 6
     - 8
     - 4
     - 2.78
   * - 3
     - 1
     - 3
     - 12
     - 4
     - 4
     - 2.94
   * - 4
     - 1
     - 2
     - 12
     - 4
     - 4
     - 2.94
   * - 3
     - 2
     - 1
     - 12
     - 4
     - 4
     - 2.94
   * - 3
     - 1
     - 4
     - 15
     - 3
     - 3
     - 3.70
   * - 4
     - 2
     - 1
     - 16
     - 3
     - 3
     - 3.92
   * - 3
     - 2
     - 2
     - 18
     - 2
     - 2
     - 5.55
   * - 4
     - 2
     - 5
     - 48
     - 1
     - 1
     - 11.77

The best rate assumes a perfect bridge, which starts the pages of a die as soon as the die is
admitted and sends them at one beat per fab cycle. It also assumes that the admitted dies are spread
over the channels and that each pass follows the status of the previous one at once.

A die that can hold no more than R slots frees a group only with a fine status, and its next coarse
pass then waits until the bridge has filled its next group, ppg x 128 beats in ppg x 256 core cycles.
This wait comes once in every three passes, which take 3 x ppg x 128 x 11.1 core cycles on the die's
channel, and it raises the core cycles per word by the factor 1 + 2 / 33.3 = 1.06, from 2.775 to 2.94
with four busy channels. At R = 6 two dies share each channel, and the pass of one covers the wait of
the other. At R = 16 and R = 48 no slot is left unreserved, and these rows take the same factor (3.70
to 3.92 and 11.1 to 11.77). At R = 15 and R = 18 the unreserved slots hold one and two spare groups,
in which a die fills its next group ahead if W is at least S + 2. At R = 18 each die keeps one spare
group. At R = 15 the three dies take the spare group in turn, because its fill takes 768 of the
12,787 core cycles between two fine statuses of a die. With W = S + 1 these two rows take the factor
as well (3.92 and 5.88).

Static IR drop
--------------

The grid is sized for the static drop at the workload's power, with every SRAM drawing its Liberty
power plus the stated 3.5 mW (2048 x 39) or 0.5 mW (64 x 28). The limit is 3% of 0.7 V, 21 mV per
rail. The grid is designed for 2.5%, 17.5 mV, because the SRAM powers are estimates. Currents are
taken at 0.7 V from the sign-off power run of the workload in run record ir_02, and are estimates
for the same reason.

.. list-table:: Load currents
   :header-rows: 1
   :widths: 40 20 20 20

   * - Load
     - Power
     - Current
     - Density
   * - whole block
     - 178.3 mW
     - 255 mA
     -
   * - 2048 x 39 SRAM, each
     - 6.63 mW
     - 9.5 mA
     - 2.8 uA/um2
   * - 64 x 28 SRAM, each
     - 3.61 mW
     - 5.2 mA
     - 59 uA/um2
   * - standard cells
     - 11.9 mW
     - 17.0 mA
     -
   * - hottest 21.6 um square of the strip
     - 0.76 mW
     - 1.08 mA
     - 2.3 uA/um2

The Liberty view of the 64 x 28 SRAM gives it about the same internal power as the 2048 x 39, so
each descriptor SRAM draws 5.2 mA into 88 um2, twenty times the density of a bank SRAM. Most of the
standard-cell power lies in the 240 um of the strip around pass select, the engines, the descriptor
table and reload.

The resistances are the kit's: 0.46, 0.38 and 0.40 ohm per square on M5, M6 and M7, 1.27 and 0.83
on the M1 and M2 rails, and 17.2, 11.8, 8.2 and 6.3 ohm per cut for V1 to V3, V4 and V5, V6 and V7,
and V8. The kit gives M8 and M9 no resistance, and the drop analysis takes 0.4 ohm per square for
both. The 17.5 mV are shared as follows:

.. list-table:: Drop budget per rail
   :header-rows: 1
   :widths: 60 20

   * - Part
     - Share
   * - M1 and M2 rails, M2 to M5 via stacks
     - 1 mV
   * - M5, M6 and M7 straps and their vias
     - 6 mV
   * - M8 and M9 mesh from the bumps to the M7 straps
     - 8 mV
   * - reserve
     - 2.5 mV

Straps and rails
~~~~~~~~~~~~~~~~

A strap of width w and sheet resistance rho, one for each net every p, collects the current density
J of a band p wide and is fed by the layer above at crossings L apart. Its largest drop is
J p L^2 rho / (8 w). The table takes J = 2.5 uA/um2, the hottest square rounded up:

.. list-table:: Straps over the logic strip
   :header-rows: 1
   :widths: 16 14 14 16 24 16

   * - Layer
     - Width
     - Pitch per net
     - Fed every
     - Current per crossing
     - Drop
   * - M1 and M2 rails
     - 0.018 um
     - 0.54 um
     - 10.8 um (M5)
     - 15 uA through 20 ohm
     - 0.55 + 0.3 mV
   * - M5
     - 0.12 um
     - 10.8 um
     - 10.8 um (M6)
     - 0.29 mA through 5.9 ohm
     - 1.5 + 1.7 mV
   * - M6
     - 0.288 um
     - 10.8 um
     - 21.6 um (M7)
     - 0.58 mA through 0.3 ohm
     - 2.1 + 0.2 mV
   * - M7
     - 0.544 um
     - 21.6 um
     - 5.4 um (M8)
     - 0.29 mA through 0.06 ohm
     - 0.1 mV

The second figure of a row is the via array into the layer above. The rail row counts M1 and M2
together (28 ohm/um) and the three cut levels up to M5, and the two long V5 cuts of an M5 to M6
crossing are counted as two plain cuts. The straps take 5.6 mV and the rails 0.85 mV, within their
shares, so the strap widths and pitches over the strip stay as they are. Halving
the M6 share would need M7 straps every 10.8 um, which doubles the M7 tracks that the grid takes.

Mesh
~~~~

The bumps of each net stand 43.2 um apart in both directions and lie on the M9 straps, so the M9
pitch is fixed at 10.8 um for each net. M8 carries no signals. With M8 straps every 10.8 um per net,
a bump could lie 8.1 um along its M9 strap from the nearest M8 strap of its net. That stretch is
2 ohm, and in the trial grid of ir_01 a bump next to the descriptor SRAMs sent 4 mA up 7.3 um of it
(about 7 mV, run record ir_02). M8 straps are therefore every 5.4 um per net, placed so that each net's strap passes 1.35 um from every bump row, which cuts the
stretch to 0.34 ohm. The 1.1 um gap between neighbouring M8 straps keeps the 1 um spacing of wide
M8.

Per net the mesh is then a sheet of 0.4 x 5.4 / 1.6 = 1.35 ohm/sq along x and 2.7 ohm/sq along y,
about 1.9 ohm/sq in effect. A bump that feeds its 43.2 um square of the SRAM row (5.2 mA) loses about
1.9 / (2 pi) x (ln(24.4 / 1.35) - 0.5) = 0.73 ohm to the far corner, 3.8 mV. Near the descriptor
SRAMs about 14 mA is shared by four bumps, and each SRAM draws its 5.2 mA from about 22 um away,
which adds about 3 mV at each SRAM. With 1.4 mV in the M9 stretch, the mesh takes about 5 mV in
the SRAM row and 7.5 mV at the descriptor SRAMs, within its share.

Descriptor SRAMs
~~~~~~~~~~~~~~~~

A core M7 strap of one net crosses each 14.6 x 6 um descriptor SRAM, and the other net would reach
it only through the rails. Each descriptor SRAM therefore has its own M5, M6 and M7 straps of both
nets, 2.7 um apart for each net (M5 0.12 um, M6 0.288 um, M7 0.544 um), which join its M4 pins to
the M8 straps that cross it. With M8 straps every 5.4 um per net, at least one of each net crosses
every 6 um high macro. The 5.2 mA then passes ten M5 to M6 crossings and forty M4 to M5 crossings,
at most 4 mV together with each long V5 cut counted as one plain cut.

Routing cost
~~~~~~~~~~~~

A strap blocks every track whose wire would come within the layer's spacing of it. Over the logic
strip the grid takes 3.6% of the M5 tracks, 7.2% of M6 and 5.7% of M7, counted over the final
layout. The descriptor straps add about 0.1% to M6 and M7. M8 carries no signals, so its denser
straps cost no routing.

The sign-off drop analysis of the layout in run record ir_02 reads 1.64% on each rail (11.5 mV),
worst at a descriptor SRAM, against the 7.5 + 4 mV estimated above.


Limits
======

The delivery number is one bit, so it tells apart only consecutive deliveries of a pass. A status word
of delivery k that the controller still holds after two channel resets matches delivery k + 2. If it
arrives after delivery k + 2 has been sent, it is taken as the status of that delivery, and the
controller's own answer to delivery k + 2 is then dropped and counted as unmatched. A status word held
across rst_core_n can likewise match the first delivery of the same die, pass and group after the reset,
because the group count and the delivery number restart at 0. A controller that withdraws its held
answers at the first word of a new delivery, as the interface document requires, never gives such a
word while it can match.

The group sequence number in the channel tag and the status word has four bits. Matching stays
unambiguous because a die holds at most 16 groups.


Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Limit
   * - setup
     - met at SS, 0.63 V, 100 C with 5% OCV
   * - hold
     - met at SS, TT and FF, in both modes
   * - clock uncertainty
     - 3% of each period for setup, 8 ps for hold
   * - derate of the typical-only SRAM views
     - 10%
   * - hold buffers
     - at most 5% of standard-cell area, on the routed design
   * - skew per functional domain
     - at most 60 ps
   * - insertion delay per functional domain
     - at most 380 ps
   * - SLVT cells
     - at most 35% of cells, LVT unrestricted
   * - static IR drop
     - at most 3% per rail
   * - scan chains
     - 12, lengths within 5% of each other
   * - grant to corrected word in a channel FIFO
     - at most 7 core cycles without contention
   * - sustained reload rate
     - at most 3.0 core cycles per 256-bit word at the channel ports, in revision 1.1 with every HOLD
       bit clear
