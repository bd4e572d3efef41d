=====================================
Run 07: closure from a clean checkout
=====================================

Run 06c passed sign-off on a database put together from two flow commits. The runs below rebuild the block
from an empty ``build/`` and fix at their cause the margins that 06c passed by a hair: the register-file
lead, the clk spread, the unused east end of the strip and the ECO's whole-block reroute.

Lane front ends placed in their own column
==========================================

In run 06b every lane's phase words, operation and phase accumulator sat at x = 85 to 120 um, next to the
model unit, whatever the lane (median x of the cells, from ``3_3_place.odb``):

.. list-table::
   :header-rows: 1

   * - Lane
     - Column (um)
     - ``phi_e2`` and ``delta_e2``, 06b
     - ``u_phase``, 06b
     - ``phi_e2`` and ``delta_e2``, 07
     - ``u_phase``, 07
   * - 2
     - 163.5 to 225.1
     - 107.7
     - 112.8
     - 183.9
     - 177.9
   * - 3
     - 225.1 to 286.7
     - 107.8
     - 118.3
     - 245.5
     - 239.1

The phase words arrive on 64 broadcast bits from the west and leave on 11 bits to the lane's cos/sin table, so
the placer pulled them west. The lane's e2 clock gate then drove registers at both ends of the strip, which
is why run 06 needed buffers beside far clock sinks. ``flow/slices.tcl`` now stands each lane's broadcast
receivers (phase and increment in bit order, then tag, bank and operation) in the band above its banks,
over the middle of its channel, and fixes them. The lane's accumulator and clock gates follow them.

Placement and clock tree, judged before routing (trials at four threads, same results as 07a at eight):

.. list-table::
   :header-rows: 1

   * - Figure
     - 06b
     - receivers placed, density 0.62
     - receivers placed, density 0.57
   * - Setup WNS at placement, SS
     - +10.0 ps
     - +8.2 ps
     - +1.8 ps
   * - Placed cells, SLVT
     - 42,650, 10.0 %
     - 42,632, 10.0 %
     - 42,682, 9.9 %
   * - Cell density west, lane 0 to 3
     - 53.5, 57.2, 55.9, 55.9, 35.2 %
     - 52.8, 53.6, 50.4, 52.5, 48.0 %
     -
   * - Longest bank net at placement
     - 11.70 um
     - 11.70 um
     - 11.70 um
   * - clk spread after the tree, SS and FF
     - 113.0 and 79.6 ps
     - 38.8 and 29.9 ps
     - 57.2 and 35.6 ps
   * - clk mean insertion at SS
     - 465.4 ps
     - 426.0 ps
     - 426.1 ps
   * - Hold after the tree's repair, FF
     - -10.5 ps
     - -5.7 ps
     - -14.0 ps

The lower density spread the cells further and lost on every count, so 0.62 stays. Lane 3's rotator now
reaches x = 282 um, and the east end of the strip is used (``doc/layout.png``). The column plan of the
specification is unchanged: it already puts the receivers in the band under the north pins.

Register-file lead
==================

Run 06 hung each column's two banks on one buffer and aimed it 50 ps ahead of the latest register branch. In
run 06b lane 2's bank B came out at 36.2 ps at FF after the tree and 32.6 ps after routing, because its own
slice registers arrive earlier than the latest branch. ``flow/cts.tcl`` now gives each register file a buffer
of its own and sets each bank against the earliest of its own slice registers.

Run 07a aimed at 55 ps at FF. The register branches rose after the register files' last step, so the leads
came out at 56.5 to 74.5 ps at FF and 94.3 to 127.2 ps at SS. At SS that left 5 to 7 ps of hold on lane 0's
read data nets, and the routing stage's hold buffers, which were meant for scan inputs, went in front of 50
read registers (below). The tree now balances the register branches first and then trims the register
files alone, to the nearest delay buffer, aiming at 55 ps at FF with at most 95 ps at SS and never under
46 ps at FF:

.. list-table:: Lead over the earliest slice register after the tree, FF and SS (ps)
   :header-rows: 1

   * - Bank
     - 06b
     - 07a
     - trim
   * - lane 0 A
     - 45.2, 74.9
     - 74.5, 127.2
     - 60.2, 102.6
   * - lane 0 B
     - 46.9, 79.6
     - 63.6, 109.1
     - 49.3, 84.5
   * - lane 1 A
     - 46.8, 79.5
     - 69.3, 120.0
     - 54.9, 95.1
   * - lane 1 B
     - 46.6, 79.4
     - 64.8, 111.6
     - 50.4, 86.8
   * - lane 2 A
     - 46.5, 75.0
     - 60.6, 101.0
     - 60.6, 101.0
   * - lane 2 B
     - 36.2, 60.0
     - 59.9, 101.6
     - 59.9, 101.6
   * - lane 3 A
     - 44.2, 73.8
     - 58.1, 96.3
     - 58.1, 96.3
   * - lane 3 B
     - 54.7, 89.7
     - 56.5, 94.3
     - 56.5, 94.3

The model table leads the registers on its data pins by 41.8 ps at FF and 70.9 ps at SS in both. Routing
took 2 to 9 ps of each bank's lead at FF in run 07a, so the floor of 46 ps keeps about 37 ps or more after
routing. The trial with the trimmed tree, carried on from run 07a's placement through routing and finish in a
copy of the checkout at e1c42b6, routed clean and met setup by 4.0 ps at SS and hold by 3.6 ps at FF before
the ECO, which then changed nothing. Its leads after routing (``scripts/check_clocks.tcl``) were 46.1 to
57.8 ps at FF and 78.2 to 97.4 ps at SS, and the model table's 40.2 and 66.9 ps. Its bit-slice check passed,
with the longest bank net at 12.35 um. The hand-off views committed in ``handoff/`` were built from its final
database.

ECO routing and DRT-1231
========================

Run 06c's ECO routed only the nets of its changed cells at first and stopped twice with

.. code-block:: text

   [ERROR DRT-1231] Pin u_lane\[1\].u_lane.data_e4_q\[10\]$_DFF_P_/SE does not have access point

on a cell that the ECO had not touched, whose scan-enable net had been split by the slew buffer. The routes
kept around that pin leave it no access point. ``flow/eco.tcl`` now routes only the nets of changed cells,
catches DRT-1231, takes the wires off every net of the named cell and of the cells within 2 um of it, and
routes again; after three such stops it falls back to the whole block on its guides. Replayed on run 06b's
routed database with run 06c's edits (13 hold buffers, one slew buffer, 28 nets), the first attempt stopped
at the same pin after 11 minutes. The second, with 163 nets freed around it, passed that point and ended its
first pass with 815 markers, after which the replay was stopped. The router works over the whole die on
every pass even for a small change (about 21 minutes a pass at four threads), so an incremental ECO here is
not faster than the whole reroute (52 minutes at eight threads), but it leaves the other routes as they are.

Run 07a
=======

``make -k signoff SIGNOFF_FLAGS=--record`` in a clean checkout of 84106cc with an empty ``build/``, at eight
threads: 68 minutes from synthesis to the final database and the own checks.

.. code-block:: text

   FIGURE groute_repaired slow setup WNS 5.0 ps TNS 0.0 ps, hold WNS 10.4 ps TNS 0.0 ps
   FIGURE groute_repaired fast setup WNS 270.9 ps TNS 0.0 ps, hold WNS 9.5 ps TNS 0.0 ps
   FIGURE droute violations 0
   FIGURE route_extracted_func slow setup WNS 10.6 ps TNS 0.0 ps, hold WNS 15.4 ps TNS 0.0 ps
   FIGURE route_extracted_func fast setup WNS 289.7 ps TNS 0.0 ps, hold WNS 3.0 ps TNS 0.0 ps
   FIGURE eco setup swaps 0
   FIGURE eco slew buffers 0
   FIGURE eco hold buffers 0
   FIGURE eco runtime 47 s

The routed design met setup and hold on its own, and the ECO had nothing to mend. The bit-slice check failed:

.. code-block:: text

   Sliced registers off their scripted site: 0 of 2192
   Read and write-back nets: 1024, routed length mean 4.40 um, longest 21.02 um, limit 20.0 um
   FAIL: 246 offenders
     u_lane[0].u_lane.u_accumulate.rd_a_q[0]$_DFF_P_/D is not on u_lane[0].u_lane.u_bank_a.u_macro/rdata_out[0]
     route_hold_899324/Y (BUFx2_ASAP7_75t_L) sits on the net of u_lane[0].u_lane.u_accumulate.rd_a_q[0]$_DFF_P_/D

The routing stage had put 50 hold buffers in front of lane 0's read registers, whose hold at SS was 5 to 7 ps
with a lead of 109 to 127 ps (see Register-file lead). The clock check failed for the same cause, finding 64
and 70 registers on lane 0's bank pins. ``flow/hold_buffers.tcl`` now takes only the next flop's scan input on
a dont_touch net and reports any other endpoint there, and the tree holds the lead in the window above. The
Vt, floorplan, scan shift and four-state checks passed. ``signoff run`` on this database, run by hand since
make stopped at the failed checks, passed 27 checks and failed only ``record``, whose wire length had moved
more than 2 % from run 06c's (240,570 um against 234,490 um), since it ran without ``--record``.

The clk spread per column after routing (``scripts/check_clocks.tcl``), against run 06c:

.. list-table:: clk spread at SS and FF (ps)
   :header-rows: 1

   * - Column
     - 06c
     - 07a
   * - west
     - 29.3, 20.7
     - 33.1, 25.5
   * - lane 0
     - 45.2, 33.6
     - 28.8, 25.5
   * - lane 1
     - 58.5, 40.2
     - 34.6, 27.7
   * - lane 2
     - 108.1, 75.3
     - 39.3, 32.2
   * - lane 3
     - 96.3, 63.4
     - 18.8, 13.0

The ten worst setup paths at SS are the phase accumulators of lanes 1 and 2 (+10.6 and +11.0 ps, captured
33 to 39 ps before launch) and lane 1's accumulate loop (+13.0 to +17.2 ps, 14 to 17 ps early). The ten worst
hold paths at SS start at +15.4 ps.

Run 07b
=======

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of 28391a0 with an empty ``build/``, at eight
threads. Every stage repeated the trial's figures exactly (12,761 and 1,620 markers after the first two
detailed-routing passes, then 0), and the views that ``make handoff`` built equal the committed ones byte for
byte.

.. code-block:: text

   FIGURE groute_repaired slow setup WNS 5.0 ps TNS 0.0 ps, hold WNS 18.0 ps TNS 0.0 ps
   FIGURE route_extracted_func slow setup WNS 4.0 ps TNS 0.0 ps, hold WNS 15.3 ps TNS 0.0 ps
   FIGURE route_extracted_func fast setup WNS 288.5 ps TNS 0.0 ps, hold WNS 3.6 ps TNS 0.0 ps
   FIGURE eco setup swaps 0
   FIGURE eco slew buffers 0
   FIGURE eco hold buffers 0
   FIGURE eco runtime 55 s

The route met setup and hold on its own, and the ECO changed nothing, so no net was routed again. The
bit-slice check passed (0 of 2,192 registers off their site, longest bank net 12.35 um), as did the clock
check in both modes at SS and FF, the Vt check (8.90 % SLVT, 68 SLVT registers and clock gates, no SLVT clock
buffer), the floorplan and scan check, the scan shift simulation (16 chains) and the four-state run.

Lead of each register file after routing (``scripts/check_clocks.tcl``, ``func``):

.. list-table::
   :header-rows: 1

   * - Register file
     - FF (ps)
     - SS (ps)
   * - lane 0 A, B
     - 57.8, 46.3
     - 97.4, 78.2
   * - lane 1 A, B
     - 46.1, 46.9
     - 81.1, 80.0
   * - lane 2 A, B
     - 54.2, 55.2
     - 93.6, 95.2
   * - lane 3 A, B
     - 54.9, 54.9
     - 92.5, 91.6
   * - model table
     - 40.2
     - 66.9

clk spread per column at SS and FF: west 33.0 and 25.3 ps, lane 0 29.5 and 26.3, lane 1 34.7 and 27.6,
lane 2 38.5 and 31.6, lane 3 18.9 and 13.0.

Ten worst setup paths at SS and hold paths at FF, with the capture clock's arrival minus the launch clock's:

.. code-block:: text

   setup, SS                                              hold, FF
     4.0 ps  -39.4 ps  u_lane[1]...u_phase.phase_q[30]     3.6 ps   7.4 ps  u_dump.clear_entry_q[5]/SI
     4.4 ps  -33.5 ps  u_lane[2]...u_phase.phase_q[30]     4.0 ps  10.4 ps  u_dump.push_last_q/D
    12.0 ps  -33.5 ps  u_lane[2]...u_phase.phase_q[31]     4.6 ps     -     u_distributor.in_valid_q/D
    12.4 ps  -12.5 ps  u_lane[1]...acc_i_q[18]             5.8 ps   8.2 ps  u_lane[0]...hist_q[55]/SI
    15.0 ps  -15.2 ps  u_lane[1]...acc_i_q[26]             5.8 ps     -     u_lane[1]...running_q[7]/SI
    15.3 ps  -12.5 ps  u_lane[1]...acc_i_q[17]             5.9 ps   4.7 ps  u_dump.g_store[7].word_q[32]/SI
    16.5 ps  -15.2 ps  u_lane[1]...acc_i_q[27]             5.9 ps   5.5 ps  u_lane[3]...sat_count[10]/D
    16.5 ps  -16.3 ps  u_lane[1]...acc_q_q[11]             6.0 ps     -     u_distributor.in_tag_q[5]/D
    17.8 ps  -16.4 ps  u_lane[1]...acc_q_q[8]              6.1 ps  11.6 ps  u_lane[1]...q_cos_high_q[11]/SI
    17.8 ps  -13.6 ps  u_lane[1]...acc_i_q[19]             6.4 ps   5.0 ps  u_lane[0]...hist_q[153]/SI

A dash marks a path launched from a port. The two worst setup paths start at lane 0's ``valid_q[2]``, which
synthesis merged with the equal registers of the other lanes, so it drives the phase accumulators of lanes 1
and 2 from lane 0's column, and their capture clock arrives 33 to 39 ps before the launch clock.

DRC on more windows
-------------------

The sign-off drc check reads 36 of the die's 174 windows of about 10 um. On run 07b's final database it was run
four more times, each with its own draw (``signoff run signoff/lirone_pri.toml --only drc --seed N`` for N = 1
to 4, each with its own ``--out``). Every draw passed with 0 judged markers; the stock markers that the check
does not judge were left as they are. Counting each window by the centre of its V1 shapes on a grid of 29 by
6, the four draws covered 95 distinct windows, and 104 of the 174 together with the default draw.

Sign-off of run 07b
-------------------

The whole run took 107 minutes and ended:

.. code-block:: text

   SIGNOFF PASS lirone_pri: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` had no lock to compare in the clean checkout's folder, ``faults`` runs only at a release, and
``record`` wrote ``runs/signoff.csv``. The release run, ``signoff run signoff/lirone_pri.toml --release`` on
the same database from the checkout of 8ff6567, which adds only documents to 28391a0, compared the lock,
planted the six release faults and held the figures to the record:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      7 of 7 items passed
   PASS  faults       6 of 6 items passed
   SIGNOFF PASS lirone_pri: 31 passed; not applicable: frozen, antenna, levels

Figures of run 07b against run 06c: setup at SS +4.0 ps (+10.7), hold at FF +3.6 ps (+1.4), IR drop 1.15 %
VDD and 1.22 % VSS (1.14 and 0.96), power 104.8 mW (105.3), 49,160 placed cells (50,339), 61.8 %
utilization (62.4 %), port skew 27.3 ps (21.7), worst register clock slew 28.2 ps at TT (55.3), wire length
239,068 um (234,492). Setup lost 6.7 ps because the worst path now runs from lane 0's merged valid register
into lane 1's phase accumulator, with its capture clock 39 ps earlier than its launch clock.
