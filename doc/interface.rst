====================
lirone-PRI interface
====================

``lirone_pri`` has two clock domains. The visibility input, the dump output and all of the engine's state
run on ``clk``. The AHB-Lite slave runs on ``hclk``, asynchronous to ``clk``, and reaches the registers and
the model table through a request/acknowledge handshake. This document gives what you see at the ports and
registers. The function behind them is in the lirone-PRI specification.

In what follows, an edge is a rising edge of the named clock, a transfer completes on an edge at which its
valid and ready are both high, and ``rst`` and ``hrst`` are the internal resets described under Resets.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 7 12 9 9 41

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - West
     - Compute clock, 1.0 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - West
     - Compute reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - West
     - Fabric clock, 4.0 ns
   * - ``hresetn``
     - in
     - 1
     - async
     - West
     - Fabric reset, active low
   * - ``vis_valid``
     - in
     - 1
     - ``clk``
     - North
     - A beat is offered
   * - ``vis_ready``
     - out
     - 1
     - ``clk``
     - North
     - The engine takes a beat on this edge
   * - ``vis_bin``
     - in
     - 7
     - ``clk``
     - North
     - Bin tag, the bank entry of the beat
   * - ``vis_data``
     - in
     - ``32*LANES``
     - ``clk``
     - North
     - Lane ``l`` in ``[32l+31:32l]``, I in ``[32l+15:32l]``, Q in ``[32l+31:32l+16]``, 16-bit two's
       complement
   * - ``dump_valid``
     - out
     - 1
     - ``clk``
     - South
     - A dump word is offered
   * - ``dump_ready``
     - in
     - 1
     - ``clk``
     - South
     - The receiver takes the word on this edge
   * - ``dump_last``
     - out
     - 1
     - ``clk``
     - South
     - Last word of a frame
   * - ``dump_data``
     - out
     - 64
     - ``clk``
     - South
     - ``{Q[31:0], I[31:0]}`` of one bin
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - West
     - Slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - West
     - Byte address within the block
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - West
     - Transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - West
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - West
     - Transfer size, 2 (word) is served
   * - ``ahb_hburst``
     - in
     - 3
     - ``hclk``
     - West
     - Not used
   * - ``ahb_hprot``
     - in
     - 4
     - ``hclk``
     - West
     - Not used
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - West
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - West
     - Bus HREADY. In a system with this slave alone, tie it to ``ahb_hreadyout``.
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - West
     - The slave ends its data phase on this edge
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - West
     - Read data
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - West
     - 0 OKAY, 1 ERROR
   * - ``scan_en``
     - in
     - 1
     -
     - West
     - Shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - West
     - Chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - West
     - Chain outputs, 0 in the RTL

Both clocks must run whenever a reset is asserted or released. Either clock may stop at other times. An AHB
transfer then waits for ``clk``, and the 12-cycle bound holds only while both clocks run. Hold ``scan_en`` at
0 outside scan shift.
Outside shift each ``scan_out`` bit follows the last flip-flop of its chain and changes with the function,
so sample ``scan_out`` only while ``scan_en`` is 1.


Visibility input
================

A beat is taken on each ``clk`` edge at which ``vis_valid`` and ``vis_ready`` are both high. ``vis_ready`` is
the AND of a register and the inverted internal reset, so it changes only just after an edge and never
depends on ``vis_valid`` in the same cycle. The engine places no rule on ``vis_valid``. It may rise and fall in
any cycle, and ``vis_bin`` and ``vis_data`` matter only on an edge that takes a beat.

``vis_ready`` is high while ``ENABLE`` is 1 and the engine can take a beat. It is low in these cases:

* while ``ENABLE`` is 0, and from the edge after ``ENABLE`` falls on the ``clk`` side. It is low by the time
  the ``CONTROL`` write that clears ``ENABLE`` completes on AHB.
* after ``ENABLE`` rises, until baseline 0 has been fetched and the integrating bank is clear. With a clear
  bank and no end pending, it rises no later than 8 ``clk`` cycles after the ``CONTROL`` write completes.
* during the clear after ``rst_n`` (``STATUS.INIT_CLEAR``).
* during a swap stall. The edge that takes tag ``S-1``, with ``S`` the sweep length in force, in the last
  sweep of an integration while the other bank is not yet clear, makes ``vis_ready`` low from the next edge until that bank is clear. With
  ``dump_ready`` held high, ``vis_ready`` is high again no later than ``128*LANES + 16`` edges after the
  previous swap edge. With any receiver, that bank is clear, and ``vis_ready`` high again, by the edge after
  the one that transfers the previous frame's last word.
* in reset, as given under Resets.

A beat that is taken is never lost outside reset. It is integrated, or counted as a sequence error.


Dump output
===========

A word is transferred on each ``clk`` edge at which ``dump_valid`` and ``dump_ready`` are both high.
``dump_valid`` is the AND of a register and the inverted internal reset and does not depend on ``dump_ready``
in the same cycle. Once ``dump_valid`` is high it stays high, with ``dump_data`` and ``dump_last`` unchanged,
until the word is transferred. Only ``rst_n`` ends it early. ``dump_ready`` may change in any cycle, and the
engine waits for it without losing data. ``dump_valid`` may be low between words of a frame.

A frame follows each swap, whether a sweep count or a stop caused it, and holds exactly ``128*LANES`` words.
Word ``n`` is bin ``n``, the sum of entry ``n / LANES`` in lane ``n mod LANES`` of the bank that was
integrating, as ``{Q[31:0], I[31:0]}``. Bins that the integration did not reach read as zero.
``dump_last`` is 1 on word ``128*LANES - 1`` and 0 on all other words. With ``dump_ready`` held high, the
last word of a frame is transferred no later than ``128*LANES + 16`` edges after the swap edge.

A frame that ``rst_n`` cuts short is not completed. The next frame starts again at word 0, so a receiver
realigns on ``dump_last``.


AHB-Lite slave
==============

The slave takes an address phase on each ``hclk`` edge at which ``ahb_hsel``, ``ahb_htrans[1]`` (NONSEQ or
SEQ) and ``ahb_hready`` are all high. IDLE and BUSY transfers are ignored. ``ahb_haddr[11:2]`` selects a
32-bit register, and ``ahb_haddr[1:0]`` are ignored. ``ahb_hburst`` and ``ahb_hprot`` are not used, and each
beat of a burst is served as a transfer of its own.

A transfer ends with OKAY when ``ahb_hreadyout`` is high and ``ahb_hresp`` is 0. Read data on
``ahb_hrdata`` is valid only in that cycle. A transfer ends with ERROR in two cycles, ``ahb_hresp`` high with
``ahb_hreadyout`` low and then both high. With no data phase in progress, ``ahb_hreadyout`` is 1 and
``ahb_hresp`` is 0.

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - Transfer
     - Response
     - Effect
   * - ``ahb_hsize`` other than 2
     - ERROR
     - None
   * - Any, while the slave sees the compute side in reset
     - ERROR
     - None, or once for one in flight when the reset came (see Resets)
   * - Word write to a read-write register or the model window
     - OKAY
     - Written
   * - Word write to a read-only register
     - OKAY
     - None
   * - Word read of a register or the model window
     - OKAY
     - Returns the value
   * - Word access to an unmapped offset
     - OKAY
     - A read returns 0, a write does nothing

The number of wait states varies from transfer to transfer. Outside reset, a transfer completes within 12
``hclk`` cycles of its address phase. The previous handshake returns to zero in up to 3 ``clk`` and 3
``hclk`` cycles. The request is raised in 1 ``hclk`` cycle and reaches ``clk`` in up to 3 ``clk`` cycles.
The model table port frees within 4 ``clk`` cycles, and the acknowledge is raised in 1 ``clk`` cycle and
returns in up to 3 ``hclk`` cycles. That is 11 ``clk`` and 7 ``hclk`` cycles, 39 ns against 48 ns.

All registers and the model window live on ``clk``. A read returns the value at a ``clk`` edge between its
address phase and its completion, and a write has taken effect on ``clk`` by the time it completes.


Registers
=========

All registers are 32 bits at word offsets. Unlisted bits read 0 and ignore writes. The reset values are
those after ``rst_n``. ``hresetn`` changes no register. Release 1.1 adds ``INTEG_COUNT`` at 0x018, and the
map is otherwise the same in both releases.

.. list-table::
   :header-rows: 1
   :widths: 20 18 9 9 44

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CONTROL``
     - RW
     - 0
     - [0] ``ENABLE``
   * - 0x004
     - ``STATUS``
     - RO
     - 0x408
     - [0] ``ENABLE``, [1] ``ACTIVE``, [2] ``DUMP_BUSY``, [3] ``INIT_CLEAR``, [4] ``BANK``, [15:8] ``LANES``
   * - 0x008
     - ``SWEEP_BEATS``
     - RW
     - 128
     - [7:0] beats per sweep
   * - 0x00C
     - ``INTEG_SWEEPS``
     - RW
     - 8
     - [15:0] sweeps per integration
   * - 0x010
     - ``BEATS``
     - RO
     - 0
     - [31:0] beats taken in the last ended integration
   * - 0x014
     - ``SEQ_ERRORS``
     - RO
     - 0
     - [15:0] sequence errors in the last ended integration
   * - 0x018
     - ``INTEG_COUNT``
     - RO
     - 0
     - [31:0] integrations whose counts have latched since the compute reset, modulo 2^32. Release 1.1
       only. In release 1.0 the offset is unmapped and reads 0.
   * - 0x020 + 4l
     - ``SAT_COUNT[l]``
     - RO
     - 0
     - [15:0] saturated beats of lane ``l`` in the last ended integration, for ``l < LANES``
   * - 0x800 + 16b
     - ``MODEL_PHI[b]``
     - RW
     - none
     - Word ``2b`` [31:0], ``phi``
   * - 0x804 + 16b
     - ``MODEL_DELTA[b]``
     - RW
     - none
     - Word ``2b`` [63:32], ``delta``
   * - 0x808 + 16b
     - ``MODEL_PHI_RATE[b]``
     - RW
     - none
     - Word ``2b+1`` [31:0], ``phi_rate``
   * - 0x80C + 16b
     - ``MODEL_ACC_RATE[b]``
     - RW
     - none
     - Word ``2b+1`` [63:32], ``{phi_acc[15:0], delta_rate[15:0]}``

``b`` runs from 0 to 31. Offset 0x01C, ``SAT_COUNT`` offsets of lanes at or above ``LANES``, everything
from 0x030 to 0x7FC and everything from 0xA00 to 0xFFF are unmapped, and so is 0x018 in release 1.0.

``CONTROL.ENABLE`` starts and stops integration (see Starting and stopping).

``STATUS`` fields:

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bit
     - Field
     - Meaning
   * - 0
     - ``ENABLE``
     - Copy of ``CONTROL.ENABLE``
   * - 1
     - ``ACTIVE``
     - An integration has taken its first tag 0 and has not ended
   * - 2
     - ``DUMP_BUSY``
     - From a swap until the frame's last word is transferred and its bank is clear
   * - 3
     - ``INIT_CLEAR``
     - The clear of both banks after ``rst_n`` is running. It writes 128 entries on 128 edges and falls
       130 edges after the internal reset ends, when the last zero write has landed.
   * - 4
     - ``BANK``
     - Integrating bank, 0 for A. It is 0 after reset and changes at every swap.
   * - 15:8
     - ``LANES``
     - The ``LANES`` parameter

The reset value of ``STATUS`` is given for four lanes. It reads 0x400 once the bank clear is over. For a swap
beat, ``BANK`` and ``DUMP_BUSY`` change on the edge after the one that takes the beat.

A write to ``SWEEP_BEATS`` stores ``ahb_hwdata[7:0]`` with bits 1:0 cleared and the result limited to the
range 8 to 128. For example, 0 and 5 store 8, 130 stores 128, and 0x7E stores 124. A write to
``INTEG_SWEEPS`` stores ``ahb_hwdata[15:0]``, except that 0 stores 1. Both read back the stored value. The
engine uses them from the next swap, or from the next rise of ``ENABLE``.

``BEATS`` counts the beats that the integration took, from its first beat to its last, sequence errors
included, modulo 2^32. Sequence errors taken after ``ENABLE`` rose and before the first tag 0 count in the
first integration. ``SEQ_ERRORS`` stops at 65535. Both latch when the integration ends.
``SAT_COUNT[l]`` counts the integration's beats of lane ``l`` with either half saturated, stops at 65535, and
latches 7 ``clk`` edges after ``BEATS`` and ``SEQ_ERRORS``. After a swap that is the edge on which the
integration's last bank write lands, and after a stop the last write has landed before it. Every lane latches
on the same edge. The beat that starts the next integration counts in the next one.

``INTEG_COUNT`` steps by one on the edge on which the ``SAT_COUNT`` registers latch, so a new value means
that every count of that integration is in place. It steps once for every integration that ends, whether a
sweep count or a stop ended it, and not for a stop that comes before any tag 0. ``rst_n`` clears it to 0, and
an integration that the reset interrupts latches no counts and is never counted. ``hresetn`` leaves it
unchanged, and writes to it are ignored.

Counts of one integration
-------------------------

``BEATS``, ``SEQ_ERRORS`` and the ``SAT_COUNT`` registers are separate reads, and an integration can end
between them. In release 1.1, read them in this order to get the counts of one integration:

1. Read ``INTEG_COUNT``.
2. Read ``BEATS``, ``SEQ_ERRORS`` and each ``SAT_COUNT[l]``.
3. Read ``INTEG_COUNT`` again.

Keep the counts when the two ``INTEG_COUNT`` values are equal, and otherwise read all of them again. A read
that ends with ERROR (see Resets) voids the set. Each read samples its register on a ``clk`` edge more than
7 edges after the previous read did, because the handshake must return to zero between them. A set that an
end splits therefore always shows two different values of ``INTEG_COUNT``. Each end waits until the
previous frame has left and its bank is clear, so steps come no closer than about 520 ``clk`` cycles
(lirone-PRI specification, Stall-free integration). The count then wraps after no less than about 37 minutes
(``520 * 2^32`` ns), and two equal values never hide a wrap in practice.

Release 1.0 has no ``INTEG_COUNT``. There, read the counts with ``ENABLE`` at 0 after the stop described in
Starting and stopping.


Model window
============

Baseline ``b`` occupies 16 bytes from 0x800 + 16b. Its two table words are

* word ``2b`` = ``{delta, phi}``, at +0x4 (high half) and +0x0 (low half),
* word ``2b+1`` = ``{phi_acc[15:0], delta_rate[15:0], phi_rate}``, at +0xC (high half) and +0x8 (low half).

Writes to +0x0, +0x4 and +0x8 go to three staging registers that the whole window shares. They change
nothing in the table. A write to +0xC of baseline ``b`` commits that baseline, writing both 64-bit words from
the three staged values and its own data, atomically. The staging keeps its values after a commit and
through both resets, and it is unknown after power-up. Write all four words of a baseline, the +0xC word
last, for each commit you make.

A read of any of the four offsets returns the current table word, not the staging. The table is not reset
and is unknown after power-up, so load all active baselines before the first rise of ``ENABLE``. Two reads of
one word's halves are separate transfers, and a step may land between them. Read a baseline with ``ENABLE``
at 0 for a consistent copy.

A commit lands on a ``clk`` edge between the end of its address phase and its completion. The first block 0
of baseline ``b`` whose broadcast edge, one edge after the beat is taken, comes after the commit lands uses
the committed ``phi`` and ``delta`` as written, and later sweeps step them as usual. Earlier block-0 beats
of ``b`` belong to the old sequence. Seen at the ports:

* a block-0 beat of ``b`` taken before the ``hclk`` edge that ends the commit's address phase belongs to the
  old sequence,
* one taken after the ``hclk`` edge that completes the commit belongs to the committed sequence,
* one taken between those edges may belong to either, and from the first that belongs to the committed
  sequence on, all do.

Each sweep therefore uses ``phi`` and ``delta`` wholly from one sequence, never one field from each, and the
switch happens once.


Starting and stopping
=====================

``CONTROL.ENABLE`` resets to 0. An integration starts with the first tag 0 taken after ``ENABLE`` rises, and
``ENABLE`` rising always restarts the sweep at tag 0 and baseline 0. A stop ends the integration and dumps it
as a normal frame. Stepping already done in the model table is kept over a stop, so a stop in mid-sweep
leaves the baselines stepped unequally. Reload the model before restarting if that matters.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Point
     - Outcome
   * - ``ENABLE`` written with the value it already has
     - Nothing happens.
   * - ``ENABLE`` set while ``INIT_CLEAR`` is 1
     - The shadows load at once. ``vis_ready`` rises after the clear ends and baseline 0 has been fetched,
       no later than 8 ``clk`` cycles after the later of the clear's end and the write's completion.
   * - ``ENABLE`` set with no end pending and no frame being dumped
     - The shadows load, baseline 0 is fetched and ``vis_ready`` rises (see Visibility input).
   * - ``ENABLE`` cleared before any tag 0 was taken
     - ``vis_ready`` falls. No integration ends and no frame is sent. Counts latch nothing, ``INTEG_COUNT``
       does not step, and any sequence errors taken are dropped when ``ENABLE`` next rises.
   * - ``ENABLE`` cleared during an integration, with the other bank clear
     - ``vis_ready`` falls and the integration ends once its last beat has passed the input register. The
       distributor sends the end down the lanes even when no beat is in flight. The banks swap, ``BEATS``
       and ``SEQ_ERRORS`` latch, ``SAT_COUNT`` latches and ``INTEG_COUNT`` steps once 7 edges later, and
       the partial integration is sent as a frame.
   * - ``ENABLE`` cleared during an integration, with the other bank still being dumped
     - ``vis_ready`` falls. The end waits until the other bank is clear and then proceeds as above.
       ``ACTIVE`` stays 1 until it does.
   * - ``ENABLE`` cleared during a swap stall
     - The stalled integration has all its beats and ends as in the previous row. The swap beat that the
       source holds is not taken.
   * - ``ENABLE`` cleared just after a swap beat
     - The new integration holds that one beat. It ends once the previous frame's bank is clear and is sent
       as a frame of its own.
   * - ``ENABLE`` set again while an end is pending
     - The pending end takes place first, and the new integration then starts in the bank that the end made
       integrating. The shadows load once the pending end has taken place, so a write to ``SWEEP_BEATS`` or
       ``INTEG_SWEEPS`` before then applies to the new integration. ``vis_ready`` stays low until then and
       rises no later than 8 ``clk`` cycles after the end.
   * - ``ENABLE`` set again while a frame is being dumped
     - The new integration starts at once, since its bank is clear. Its swap waits for the frame as a
       swap stall if needed.
   * - Several writes to ``CONTROL`` in a row
     - Each takes effect in order. A clear followed by a set is a stop and a restart.
   * - ``rst_n``
     - ``ENABLE`` clears with no end and no frame (see Resets).

A stop's end takes place within 4 ``clk`` edges after the later of the clearing write's completion and the
other bank's clear.

To stop cleanly and collect the last result, clear ``ENABLE`` and wait until ``STATUS.ACTIVE`` and
``STATUS.DUMP_BUSY`` are both 0. ``BEATS``, ``SEQ_ERRORS`` and the ``SAT_COUNT`` registers then belong to the last
integration, and its frame has left.


Resets
======

Each reset enters through a two-flop synchronizer with an asynchronous clear, followed by one ordinary
flip-flop that gives the internal reset. ``rst`` (on ``clk``) and ``hrst`` (on ``hclk``) are active high and
change only on an edge of their clock.

* When ``rst_n`` falls between ``clk`` edges ``k-1`` and ``k``, ``rst`` is high after edge ``k`` and the
  compute control state clears on edge ``k+1``.
* When ``rst_n`` rises, ``rst`` falls after the third ``clk`` edge that follows.
* ``hresetn`` acts on ``hrst`` in the same way, on ``hclk`` edges.

A fall that comes too close before an edge may take effect one edge later.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Reset
     - Minimum low time
     - Effect alone
   * - ``rst_n``
     - 16 ``clk`` cycles and at least 4 ``hclk`` cycles
     - Clears ``ENABLE``, the other registers of the map, the pipeline, the tag state, the dump unit and its
       FIFO, and the ``clk`` half of the handshake. A frame in progress is abandoned. After the reset both
       banks are cleared in 128 cycles. The model table and the window staging keep their contents. The
       slave answers ERROR while it sees this reset.
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - Clears the slave's data phase, response and handshake request. Integration, the dump and the
       registers go on unchanged.

The ``rst_n`` minimum lets the slave see ``rst`` through its ``hclk`` synchronizer while ``rst_n`` is still
low, within 1 ``clk`` cycle and 3 ``hclk`` cycles, 13 ns against 16 ns. The ``hresetn`` minimum covers the
edge that raises ``hrst`` and the edge that clears the slave, with two cycles spare.

Compute reset and the handshakes
--------------------------------

* Visibility input. A beat can still be taken on edge ``k``, the first ``clk`` edge after ``rst_n`` falls,
  and that beat is lost. From edge ``k+1`` on, ``vis_ready`` is low, and it stays low after the reset until
  ``ENABLE`` is set again and the bank clear has ended.
* Dump output. A word can still be transferred on edge ``k``. From edge ``k+1`` on, ``dump_valid`` is low, the
  FIFO is empty and the frame is abandoned without ``dump_last``.
* AHB. A transfer whose address phase is taken 4 or more ``hclk`` cycles after ``rst_n`` falls, and before
  ``rst_n`` rises, ends with ERROR and has no effect, unless ``hrst`` is high when it is taken (see Both
  resets). A transfer in flight when the reset came ends with OKAY if it was served before the reset acted,
  and otherwise with ERROR, carried out once or not at all. A model commit that ends so may have written both words, one
  or neither. A transfer whose address phase is taken 4 or more ``hclk`` cycles after ``rst_n`` rises is served
  normally. In between, either may happen.
* A model step that the reset interrupts can leave one baseline with one of its two words stepped. Reload
  the model after ``rst_n``.

Fabric reset and the handshakes
-------------------------------

* The visibility input and the dump output carry on unchanged.
* The address-phase capture has no reset, so the slave takes an address phase while ``hrst`` is high. A
  master drives IDLE while ``hresetn`` is low, so this happens only for transfers that start after
  ``hresetn`` rises, in the cycles before ``hrst`` falls. While ``hrst`` is high, ``ahb_hreadyout`` is 1 with
  no transfer pending and 0 with one pending. A transfer taken while ``hrst`` is high is then served normally
  once ``hrst`` falls, so a transfer in the first cycle after ``hresetn`` rises is neither lost nor answered
  early.
* A transfer in flight when ``hresetn`` falls is abandoned together with the master, which the same reset
  clears. While ``hresetn`` is low the fabric must drive ``ahb_htrans`` IDLE and ``ahb_hready`` high, as
  AHB-Lite requires of a master and its interconnect, so the capture is emptied on the first ``hclk`` edge
  of the reset and the abandoned transfer is never served again. It was carried out once or not at all, and
  if at all, on ``clk`` within 1 ``hclk`` and 14 ``clk`` cycles of the fall of ``hresetn``.
* After ``hrst`` falls, the slave waits until the ``clk`` side's acknowledge is low before it sends a new
  request.

Both resets
-----------

Asserted together or overlapping, each with its own minimum length, the two resets have both effects. They
may be released in either order. Until the slave sees the compute reset end, a transfer it serves ends with
ERROR. A transfer taken while ``hrst`` is high waits until ``hrst`` falls and is then answered by the same
rule.

At power-up, assert both resets. Outputs are undefined until then, and no transfer completes on the
visibility input or the dump output from the second ``clk`` edge after ``rst_n`` falls. The slave's address
capture starts unknown and is emptied on the first ``hclk`` edge with ``ahb_hready`` high and
``ahb_htrans`` IDLE, which the fabric drives during ``hresetn``.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - Several beats to one bank and entry, such as a tag repeated on consecutive beats
     - A beat taken 1 to 4 cycles after an earlier one adds to that beat's forwarded sum, and a later one
       reads the landed sum. Every update lands, and the entry ends as the in-order saturating sum.
   * - A bank read and a bank write of one entry on one edge
     - Never issued. At a distance of 4 cycles the sum is forwarded without a read. The dump reads and clears
       only the bank that no longer integrates, and writes each zero after that entry's read.
   * - The integrating bank and the bank being dumped
     - Always different. A bank becomes integrating again only after its last zero write has landed.
   * - A swap and the dump of the previous frame
     - The swap waits, as a swap stall, until the previous frame's bank is clear. The new frame starts after
       the old bank's last write has landed.
   * - A model table read and write of one word on one edge
     - Never issued. An AHB access waits for an edge on which the step leaves the port free.
   * - An AHB read of a model word and a step write of that word
     - The read returns the word before or after the step, in either order, never a mixture within one
       32-bit read. The step's two writes land on the third and fourth ``clk`` edges after the block-0 beat
       is taken.
   * - An AHB commit of baseline ``b`` and the held copy of ``b``
     - The held copy takes the committed words on the commit edge, in preference to a prefetch read landing
       on that edge. Later prefetches read the committed words.
   * - An AHB commit of baseline ``b`` and a step write of ``b`` not yet landed
     - The step write is cancelled. The table holds exactly the committed words, which the next block 0 of
       ``b`` uses (see Model window).
   * - Staging writes for one baseline and a commit to another
     - The commit writes the staged values into the baseline it addresses.
   * - A write to ``SWEEP_BEATS`` or ``INTEG_SWEEPS`` and a swap
     - A write that completes before the ``clk`` edge that takes the swap beat applies to the integration it
       starts. A write whose address phase ends after that edge applies from the next swap. In between,
       either may happen.
   * - A read of ``BEATS``, ``SEQ_ERRORS``, ``SAT_COUNT`` or ``INTEG_COUNT`` and its latch
     - The read returns the value before or after the latch. ``SAT_COUNT`` and ``INTEG_COUNT`` change on one
       edge, 7 edges after the other two, so a read between them sees the new ``BEATS`` and ``SEQ_ERRORS``
       with the old ``SAT_COUNT`` and ``INTEG_COUNT``. The sequence in Counts of one integration detects
       this.
   * - A sequence error in the last sweep of an integration
     - Counted in that integration.
   * - ``ENABLE`` changes
     - See Starting and stopping.
   * - A reset and a handshake
     - See Resets.
