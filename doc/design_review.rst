========================
lirone-PRI design review
========================

Before any RTL was written, the architecture was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the
clock and power plans, and the design's own hazards. Only faults that could be shown with a failing case
were kept, and the architecture was changed for each. Rows R1 to R14 come from the first review. Rows R15
to R19 come from a second review of the corrected architecture. A later change to the architecture gets the
same review and adds its rows here. Rows R20 to R23 come from the review of release 1.1, the ``INTEG_COUNT``
register that an ECO adds to release 1.0's routed database (lirone-PRI specification, Release 1.1). Rows R24
to R28 come from the review of release 1.2, the spare cells placed on release 1.1's final database
(lirone-PRI specification, Release 1.2).

The bench runs in the last column all pass on the RTL and on the synthesized and final netlists
(``gatesim``), and the layout checks that the rows name (slack, crossings on the final netlist,
``scripts/check_slices.tcl``) were run on the final database of run 06 (``runs/r06_signoff.rst``). The bench
runs are described in lirone-PRI specification, Verification, and the sign-off checks are those of
``signoff run``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Coverage
   * - R1
     - The phase followed a count of accepted beats while the bin followed the tag. A legal repeat (tags 0
       to 9, then 9, then 10) gave the repeated beat the next block's phase, and every later beat stayed one
       block off.
     - High
     - Baseline, block and phase come from the tag. The phase accumulator holds on a repeat, reloads on
       block 0 and advances otherwise. Any other tag is a sequence error, taken, discarded and counted.
     - ``+test=sequence``, ``+test=golden``
   * - R2
     - An AHB write of a model word on the edge where the model unit read it returned X, and the step then
       wrote X into the other word. A full load while running hit this about 40% of the time. An AHB read on
       a step's write edge returned X.
     - High
     - No read and write of one table word share an edge, because AHB waits for a free port. A write to the
       held baseline updates the held copy and cancels its pending step write.
     - ``+test=model_load``
   * - R3
     - ``vis_ready`` came from a synchronously reset flop, so it stayed high for up to a cycle after
       ``rst_n`` fell and a beat was taken and lost. ``ahb_hreadyout`` stayed low for up to 4 ns into
       ``hresetn``.
     - High
     - The handshake pins are gated by the reset at the pins. R18 and R19 refine how.
     - ``+test=reset_clk``, ``+test=reset_hclk``, ``+test=reset_both``
   * - R4
     - A reset cleared the address and data held under the handshake. A read completed with zeros and
       OKAY, and a write committed the cleared address and data after ``hresetn``.
     - High
     - Held address, write data and read data have no reset. Only flags and state machines do.
     - ``+test=reset_clk``, ``+test=reset_hclk``, ``+test=reset_both``, with resets in each cycle of a
       transfer between clocks
   * - R5
     - A synchronous reset on the read register needs a gate on its D input, so the ``rdata_out`` net ends
       on that gate, and the bit-slice check finds no register on any of the 512 read bits.
     - High
     - Datapath registers have no reset. The bank clear zeroes the SRAM instead.
     - ``scripts/check_slices.tcl`` on the routed database and on the synthesized netlist
   * - R6
     - An integration of exactly ``128*LANES`` beats still stalled at the swap, because the drain and the
       clear add about 12 cycles. The sweep time came to 129 to 131 cycles over three 4-sweep integrations.
     - Medium
     - The stall-free minimum is ``128*LANES + 16`` beats, and the workload runs 8 sweeps.
     - ``+test=workload`` with the ``signoff run`` goals check of ``sweep_cycles``, ``+test=swap_stall``
   * - R7
     - Saturation counts latched at the swap missed the last seven beats of the integration and charged
       them to the next one.
     - Medium
     - Each lane's count latches and restarts when the integration's last write lands.
     - ``+test=saturate``
   * - R8
     - A control register behind a clock gate whose enable was low during reset kept its power-up value
       (``SWEEP_BEATS`` stayed X), so control outputs were unknown after reset.
     - Medium
     - A clock gate opens while its domain is in reset.
     - ``tests/xprop``, ``signoff run`` gatesim
   * - R9
     - A 40 ps macro clock lead set at SS shrinks to about 22 ps at FF. That leaves 0 to 6 ps of hold on
       the sliced ``wdata_in`` nets, where no delay cell may go.
     - Medium
     - The lead is at least 35 ps at FF (about 63 ps at SS), and setup into the address and control pins is
       timed with it.
     - ``signoff run`` slack (hold at FF), ``scripts/check_slices.tcl``
   * - R10
     - At ``SWEEP_BEATS`` 4 the next baseline is the same one, so the prefetch read a word before its step
       had landed and each model value was used for two sweeps.
     - Medium
     - ``SWEEP_BEATS`` runs from 8 to 128.
     - ``+test=sequence`` and ``+test=model_load`` at ``SWEEP_BEATS`` 8 with nonzero rates, ``+test=registers``
   * - R11
     - The write-back register's net also fed the forwarding mux, a history register and a scan input, which
       made it 18 to 26 um long against the 20 um rule.
     - Medium
     - Forwarding and history take a copy from the accumulate register, so the write-back register drives
       only its pin and the adjacent scan input, or the hold buffer placed at that input. The check measures
       the whole net.
     - ``scripts/check_slices.tcl``
   * - R12
     - A 14 um slice channel needed 101 to 117% of its row length for the sliced registers, the loop and the
       history registers.
     - Medium
     - The channel is 22 um. Only the read and write-back registers stand in the pin rows, and the rest
       stands in the middle.
     - ``scripts/check_floorplan.tcl``, placed utilization of each channel
   * - R13
     - Forwarding was fixed at four sources while a spare cycle could be spent between read and write,
       which would leave one distance with a stale read.
     - Medium
     - Forwarding covers every distance up to the read-to-write distance, with one history register per
       cycle.
     - ``+test=sequence`` with one bin at each distance from 1 to 6, ``+test=random``
   * - R14
     - Rounding the rotated sum to 18 bits by dropping 11 bits left 17 significant bits, since the sum stays
       below 2^27.
     - Medium
     - Add 2^9 and drop 10 bits.
     - ``+test=golden`` with full-scale samples at the phases of largest sum
   * - R15
     - A short integration held its swap beat in the input register, with ``vis_ready`` low, until the bank
       it needed was clear. That beat was written long after it was taken, which broke the 12-cycle bound.
     - High
     - The edge that takes the last tag of the last sweep, while the other bank is not yet clear, lowers
       ``vis_ready``, so the swap beat waits outside the block. Every beat taken is written 9 cycles later.
     - ``+test=swap_stall``, ``write_latency_cycles`` from all runs with the ``signoff run`` goals check
   * - R16
     - A baseline loaded as 32-bit writes while running could be prefetched or stepped between its writes,
       so a sweep used a new ``phi`` with an old ``delta`` and the step wrote back a mixture.
     - High
     - Writes go to staging, and the last word commits the whole baseline on two edges that the step leaves
       free. The held copy takes the committed words, a pending step write is cancelled, and the load takes
       effect from the baseline's next block 0.
     - ``+test=model_load`` with commits aimed at each cycle of a step
   * - R17
     - Starting, stopping and restarting with ``ENABLE`` were undefined, and the last integration never left
       the block, because a frame was sent only at the next swap.
     - High
     - Rising ``ENABLE`` loads the shadows, fetches baseline 0 and starts at tag 0 in a clear bank. Falling
       ``ENABLE`` ends a started integration once the other bank is clear, swaps, latches the counts and
       sends the partial integration as a frame.
     - ``+test=enable``
   * - R18
     - An AHB transfer in the first cycle after ``hresetn`` rose was answered OKAY and lost, because the
       slave was still in its synchronized reset and ignored the address phase.
     - High
     - The address-phase capture has no reset. A transfer taken while the slave is in reset waits, with
       ``ahb_hreadyout`` low, and is served once the reset ends. A transfer left over from before the reset
       or from power-up ends with ERROR and is not carried out.
     - ``+test=reset_hclk``, ``+test=reset_both``
   * - R19
     - ``vis_ready`` and ``dump_valid`` were gated by the reset synchronizer's output, which is asserted
       asynchronously, so at reset assertion they changed at any time within a cycle, outside any timed
       path.
     - Medium
     - One ordinary flip-flop after each synchronizer gives the internal reset, and each pin is the AND of
       two flip-flops. A transfer can complete on the first edge after ``rst_n`` falls, and none after.
     - ``+test=reset_clk``, ``signoff run`` slack and crossings, ``tests/xprop``
   * - R20
     - The ECO repaired only the cells it added. Release 1.0 holds +3.6 ps of hold at FF on
       ``u_dump.clear_entry_q[5]/SI`` in the west block, where the count goes, and routing a block again on
       its guides moved slack by up to 7 ps. A 4 ps shift of that capture clock would leave a hold miss that
       nothing mends.
     - High
     - ``eco/repair.tcl`` repairs every endpoint that the ECO takes below its target, release 1.0's paths
       included, with hold buffers and Vt swaps of equal footprint. Each is counted in the goals.
     - ``signoff run signoff/lirone_pri_eco.toml`` slack in both modes at SS, TT and FF, with the ten worst
       paths before and after in ``runs/r09_eco_rectified.rst`` and ``runs/r10_eco_route_check.rst``
   * - R21
     - With nets rerouted bounded at 1 %, run 06c's recovery from DRT-1231 freed about 163 nets a stop, and a
       whole-block fallback after three stops routes every net again. The router also moves neighbouring
       wires.
     - Medium
     - Every net that the ECO does not change keeps its wiring, marked FIXED in a scratch session read from
       the DEF, or held as special wiring where it lies apart from the changed nets. Only the changed nets
       are routed and spliced back, and there is no whole-block fallback.
       Held nets whose wiring lies on a new cell's shapes, and those that a remaining marker names, are
       freed. The router's checker runs again over the changed nets' area, since the router does not
       report a marker between a held wire and a new cell's pin, and frees the held nets that it names. The read-value registers are rectified in place rather than given a copy of the read
       multiplexer, whose copy in run 08a swept 297 of release 1.0's gates with their nets.
     - The ``frozen`` check's ``nets_rerouted`` against its goal, ``eco/route.tcl``'s comparison of every held
       net, ``make eco-markers-test``, ``signoff run`` routing, and the route logs in ``runs/r08_eco.rst``,
       ``runs/r09_eco_rectified.rst`` and ``runs/r10_eco_route_check.rst``
   * - R22
     - A count clocked from the distributor's gate, which opens on the swap beat's first edge, steps seven
       edges before the saturation counts latch, or never. A read in between sees a new count with old
       saturation counts, and equivalence with the patched RTL fails. A lane's gate opens on the right edge
       but lies in another column.
     - Medium
     - The count has its own clock gate beside it, fed from the west block's ``clk`` branch and enabled by
       the saturation-count latch or the compute reset.
     - ``+test=saturate`` (``INTEG_COUNT`` and ``SAT_COUNT`` read around every latch, at every distance from
       0 to 43 cycles), ``signoff run`` equivalence on the ECO's netlist, ``scripts/check_clocks.tcl`` on the
       ECO's database
   * - R23
     - A 16-bit count wraps after about 34 ms at ``SWEEP_BEATS`` 8 and ``INTEG_SWEEPS`` 1, so a driver stalled
       that long reads two equal counts around counts of different integrations.
     - Low
     - The count is 32 bits, which wraps after about 37 minutes at the shortest integration.
     - ``+test=registers`` (300 integrations at 8 and 1 with ``hresetn`` pulses, then ``rst_n`` and counting
       again)
   * - R24
     - The floorplan and scan check fails on every ``SDF*`` cell that is on no chain, so the 72 tied spare
       flip-flops would fail it, and every planted fault of the own checks with it.
     - High
     - The check leaves out exactly the ``spare_g*`` flip-flops whose ``D``, ``SI``, ``SE`` and ``CLK`` are on
       their group's tie net, and the spare check requires 72 of them. The specification names them with the
       reset synchronizers as the only non-scan registers.
     - ``scripts/check_floorplan.tcl`` on release 1.2's placed database, and the release fault
       ``spares_floorplan_spare_flop``, a spare flip-flop with its ``D`` on a function net, which it must fail
   * - R25
     - Release 1.1's routing freed 72 held nets for 197 new cells. At that rate 468 spares would free about
       170, far over a bound of twice the 36 tie nets.
     - High
     - Spares take only sites where no held M1 or M2 wire or via lies within spacing of the cell's M1 and M2
       shapes, found by query, with a free M2 track across each cell, and the routing stage counts and names
       every net that it frees.
     - The ``frozen`` check's ``nets_rerouted`` against its goal, with the route stage's list of freed nets
       (``runs/r11_spares.rst``)
   * - R26
     - With the whole slice channel kept out, a register in the middle of lane 0's channel (about x 55.3, y
       6.0 um) is more than 25 um from every free site, since the model table and bank A with their halos
       bound it.
     - Medium
     - Only the bit-slice rows and their nets are kept out, and each lane puts one of its six groups in its
       channel above the slice rows.
     - The spare check's coverage distance on the final database, with the worst cell named
   * - R27
     - A fix that clocks a new AHB configuration bit from the nearest leaf, ``u_ahb.u_gate_command``'s, loses
       both its clear (the gate is shut in reset) and its write (the gate opens on the accept edge), as R22
       found for ``INTEG_COUNT``.
     - Medium
     - A spare flip-flop takes an ungated leaf of its clock, or a gate whose enable already covers the bit's
       load and clear. The spare check reports each group's distance to the nearest ungated ``clk`` leaf,
       and to the nearest ``hclk`` leaf in the west block.
     - The spare check's clock-leaf distances, and the rule in lirone-PRI specification, Release 1.2 and
       lirone-PRI integration, Release 1.2
   * - R28
     - Timing does move: 0.7 fF of release 1.1's wiring moved ``u_dump.push_last_q``'s capture clock by 1.39 ps
       (+3.6 to +2.6 ps hold at FF), and a repair by hold buffer or Vt swap would break the kept netlist and
       the resized goal.
     - Medium
     - Groups keep clear of the clock and data nets of the thinnest endpoints (``spares/critical.tcl``), a
       group that takes an endpoint toward zero is moved, and function cells are never repaired. Each worst
       slack stays within 1 ps of release 1.1's.
     - Sign-off slack in both modes at SS, TT and FF, with the worst ten paths before and after
       (``runs/r11_spares.rst``)

The first review also settled lesser points. Configuration written during an integration is shadowed until
the next swap. ``ENABLE`` resets to 0 and holds ``vis_ready`` low until software has reloaded the model.
``dump_last`` marks the end of each frame, so a receiver can realign after a frame that ``rst_n``
abandoned. The clock trunk's taps are delay-matched so that the port registers of all lanes lie near their
mean clock arrival. The reset synchronizer flip-flops are the only non-scan registers, with release 1.2's tied
spare flip-flops. The bin counts on AHB
are the bins per sweep and the sweeps per integration, because per-bin update counts would need 4 kbit that
no memory of the block holds, and the tag sequence already fixes them.
