======================================================================
Run 09: the INTEG_COUNT ECO, rectified and routed against fixed wiring
======================================================================

Run 09a repeated the release 1.1 ECO on run 07b's final database with two changes that answer run 08a's
open items. The read-value registers keep release 1.0's read multiplexer and take a rectifying term in
front of their D pins (``eco/rectify.tcl``), and the routing stage holds the other nets' wiring as FIXED
wiring, which the detailed router checks new wiring against with every rule. It ran
``make eco-route``, ``make eco-handoff-commit``, ``make eco-checks`` and ``signoff run
signoff/lirone_pri_eco.toml --record`` at eight threads, with the stage scripts of commit ``2e21ad2``. Each stage was
run once its script was final, so a clean ``make eco-signoff`` of that commit repeats it. No run from a clean
checkout with an empty ``build/`` has gone through both releases.

Patch and placement
===================

Release 1.0's multiplexer reads 0 at index 6, so each bit of ``u_ahb.read_hold_q`` takes the old next state
ORed with the count bit under the index-6 select (``!table_read_done && in_registers && index == 6``). The
select is decoded once from the ``command_address_q`` and ``u_model.land_q`` flip-flops in six gates, and
each bit adds a NOR and an OR gate. The count's own cone, the incrementer and its clock gate, is copied from
the reference netlist as before.

.. list-table::
   :header-rows: 1

   * - Stage
     - 08a
     - 09b
   * - ``cones``
     - 33 sequential, 407 gates
     - 33 sequential, 93 gates, 70 rectifying gates on 32 registers
   * - ``patch``
     - 446 added, 297 swept
     - 198 added, 0 swept
   * - ``place``
     - 3 slew buffers, 1 clock buffer; 714 changed nets
     - 1 slew buffer, 1 clock buffer, 15 new cells resized; 254 changed nets

The count's incrementer missed setup by 60 ps at SS on the placement estimate, and repair of the new cells
alone (11 upsized, 4 to SLVT) took it to +19 ps. The 32 flip-flops joined chain 10 between
``u_model.land_q[1]`` and ``u_ahb.stage_phi_q[10]``, 8.9 um more chain.

Routing
=======

Run 08a held every other net as special wiring, which the router keeps off but does not check corner
spacing or end-of-line rules against, and it saw no conflict between held wiring and new cells. In run 09
the scratch session reads the DEF with the held nets' wiring marked FIXED. The router keeps fixed wiring as
it is, checks new wiring against it with every rule and rips up only the listed nets. Three ways of
choosing the fixed nets were tried:

.. list-table::
   :header-rows: 1

   * - Held nets fixed
     - First pass
     - Outcome
   * - all 49,827
     - 45 % done after 6.5 min, 17 GB
     - stopped in the first pass, for time
   * - 13,730, those whose terminals lie within 3 um of a listed net's terminals
     - 8.3 min
     - stopped after the first pass, for time
   * - 8,506, those within 3 um of a listed net's global route, the other 41,317 special
     - 6.8 min
     - run 09a and run 09b

Before the first session, 72 held nets whose M1 or M2 wiring lies on a new cell's pins or obstructions, or
within the layer's spacing of them, are freed, since fixed wiring there is a short that the router cannot
mend. Run 09a's first session ended with three M2 shorts at new cells' pins, and its second stopped in the
third pass with ``DRT-1231`` on ``u_distributor.beats_last_q[14]/SI``: that net had become fixed, and pin
access counts the special wiring beside the pin as a blockage. ``eco/free_nets.txt`` names these four nets
with their reasons, and ``eco/route.tcl`` now frees a net that stops the router this way and runs again.

Run 09b, with the four nets freed up front:

.. list-table::
   :header-rows: 1

   * - Session
     - Nets routed
     - Markers after each pass
     - Left
   * - 1
     - 330
     - 959, 100, 82, 8, 4, 4
     - 4 at new cells' pins, 0 between held nets; 17 held nets freed
   * - 2
     - 347
     - 977, 76, 28, 0
     - 0

::

    Markers of attempt 2: 0 on listed nets or new cells, 0 between held nets alone
    FIGURE eco_route freed 93 attempts 2
    Listed nets with every terminal joined: 346, open: 0
    Held nets compared: 49806, identical 49806, changed 0
    FIGURE eco_route nets_routed 346 held 49806 drc 0 held_only_markers 0 runtime 3810 s

Each session spends about 8 minutes in pin access over the whole block and about 7 minutes in each of
its first three passes, so the stage took 64 minutes at eight threads.

Timing before and after
=======================

After routing, the count's carry chain, 18 OR gates from ``integ_count_q[1]`` to ``integ_count_q[31]``,
missed setup by 34.4 ps at SS in the repair stage's own timing, where run 08a's placement had left it
+9.9 ps. Swapping its logic to SLVT left -12.9 ps, so ``eco/repair.tcl`` now swaps the path's own
flip-flops to SLVT once no LVT logic is left on it: ``integ_count_q[31]``, ``[1]``, ``[0]`` and ``[2]``,
against the architecture's LVT registers. No hold buffer was needed and no net changed, so the second
routing stage had nothing to route.

Sign-off slack (ps) of release 1.0 (run 07b) and release 1.1 (run 09b), TNS 0 in both:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup 07b
     - Setup 09b
     - Hold 07b
     - Hold 09b
   * - func SS
     - +4.0
     - +4.0
     - +14.7
     - +14.4
   * - func TT
     - +224.0
     - +223.4
     - +7.9
     - +7.2
   * - func FF
     - +288.2
     - +288.2
     - +3.6
     - +2.5
   * - shift SS
     - +695.8
     - +696.7
     - +14.7
     - +14.4
   * - shift TT
     - +778.1
     - +779.7
     - +7.9
     - +7.2
   * - shift FF
     - +821.7
     - +823.8
     - +3.6
     - +2.5

The ten worst ``clk`` endpoints at SS are run 07b's list with the count's path third (+9.3 ps at
``integ_count_q[31]``, ``scripts/worst_paths.tcl``, one corner a session). At FF, hold is led by
``u_dump.push_last_q`` (+2.5 ps, +4.0 ps in 07b) and ``u_dump.clear_entry_q[5]/SI`` (+3.6 ps as in 07b),
then ``vis_valid`` into ``u_distributor.in_valid_q`` (+3.8 ps) and ``u_model.land_q[1]`` into the new
``integ_count_q[30]/SI`` (+5.4 ps). The repair buffers hold below 2 ps only, so the 1.5 ps that
``push_last_q`` lost was left, and its cause was not traced.

Other figures
=============

.. list-table::
   :header-rows: 1

   * - Figure
     - 07b
     - 09b
   * - Placed cells, SLVT share
     - 49,160, 8.90 %
     - 49,360, 8.93 % (72 SLVT registers and clock gates)
   * - Cell area, utilization
     - 6,842.5 um2, 61.8 %
     - 6,870.0 um2, 62.0 %
   * - Wire length
     - 239,068 um
     - 241,026 um
   * - Register-file lead, FF and SS
     - 46.1 to 57.8 ps, 78.2 to 97.4 ps
     - 46.1 to 57.8 ps, 78.2 to 97.4 ps
   * - Bank nets, longest
     - 12.35 um
     - 12.35 um
   * - Port skew, clock slew at TT
     - 27.3 ps, 28.2 ps
     - 29.6 ps, 28.2 ps
   * - IR drop, VDD and VSS
     - 1.15 %, 1.22 %
     - 1.15 %, 1.22 %
   * - Power at TT, leakage
     - 104.8 mW, 1.27 mW
     - 104.8 mW, 1.27 mW
   * - Scan chains
     - 16, 6,168 flip-flops
     - 16, 6,200 flip-flops (chain 10 437)

``frozen`` counted 200 cells added (goal at most 396, twice the patch's own 198), 0 moved, 0 removed and
0 resized, and 345 nets rerouted against the goal of 499 (1 % of release 1.0's 49,955 nets). Ports, pins,
pin order, outline, placement and the clock tree are unchanged but for the exceptions listed.

Verdict and open items
======================

``SIGNOFF FAIL lirone_pri_eco``, 29 checks passed and only routing failed. Equivalence with the patched
RTL's netlist proves the rectification. LVS, DRC on the 36 windows that sign-off draws, frozen, the goals,
gate simulation of all twelve bench runs, slack, clocks, electrical, power and IR passed. Whether the drawn
windows cover the ECO area was not read. The own checks pass on the ECO's database: bit slices, clocks in
both modes at SS and FF, Vt and utilization, floorplan and scan, the scan shift of all 16 chains and the
four-state run of the patched RTL.

The release run on the same database, ``signoff run signoff/lirone_pri_eco.toml --release`` from commit
``0deb64d``, ended ``SIGNOFF FAIL lirone_pri_eco``: 31 checks passed, among them the record of run 09b (18 of
18 figures within 2 %), the committed views of ``handoff/release-1.1/`` and all six release faults of the own
checks, planted in the ECO's root and each caught. Routing failed as below, and a release allows no pending
item.

Routing failed on eight M2 end-of-line markers, six keep-out and two spacing::

    fail rules/Lef58EolKeepOut/M2: 6 ... _00281_ and eco_net_06969 at 15.229 43.848 um, ...
    fail rules/Lef58SpacingEndOfLine/M2: 2 ... _00281_ and eco_net_06969 at 15.229 43.857 um,
        _05984_ and inst:u_ahb.integ_count_q[16]$_SDFF_PP0_ at 16.632 45.549 um

Both lie between a held release 1.0 net and new wiring or a new flip-flop, and the router reported no
marker there. The likely cause, not traced, is that it does not judge the line ends of fixed wiring. The
item is in ``signoff/pending``. The next routing run frees ``_00281_`` and ``_05984_`` through
``eco/free_nets.txt``, which costs about an hour.

Run 10 (``runs/r10_eco_route_check.rst``) traced the cause: at both places the second shape is the M2 pin
of a new count flip-flop, and the router's checker finds all eight markers whether the held wiring is FIXED
or not, so the guess above was wrong. Run 10a freed both nets and checks the routed area with the router's
checker. Run 10 also found that the views committed in ``handoff/release-1.1/`` by run 09b were run 08a's,
since ``make eco-handoff`` did not write them again.
