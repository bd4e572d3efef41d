=====================================================================
Run 10: the INTEG_COUNT ECO routed with a check of its area
=====================================================================

Run 09b's ECO passed every sign-off check but routing, which found eight M2 end-of-line markers in the ECO
area that the router had not reported (``runs/r09_eco_rectified.rst``). Run 10a finds their cause, adds a
check of the ECO's area to the routing stage and routes again. It ran ``make eco-route``, ``make
eco-handoff-commit``, ``make eco-checks`` and ``signoff run signoff/lirone_pri_eco.toml --record`` at eight
threads on run 07b's database, with the stage scripts of commit ``ef03ebd``; the stages before routing kept
their results, since their inputs' content had not changed.

Cause of run 09b's markers
==========================

The eight markers lie at two places, and at each the second shape is the M2 pin of a new count flip-flop,
not wiring, as the run 09b database shows:

- ``_00281_``'s held M2 wire ends at x = 15.215 um, and the D pin of ``u_ahb.integ_count_q[13]``
  (net ``eco_net_06969``) starts at x = 15.242 um on the same track: one end-of-line spacing and three
  keep-out markers.
- ``_05984_``'s held M2 wire ends by a pin of ``u_ahb.integ_count_q[16]``: one spacing and three keep-out
  markers.

The router routed neither shape of either pair, and its report of run 09b named none of them. The router's
checker, ``drt::check_drc``, run over the same area of run 09b's routed database, found all eight. With the
two held nets' wiring marked FIXED or ROUTED for that check, it found the same 155 markers, so the wiring
type is not what hid them; run 09's record had guessed that it was. Of the 155, 131 name held nets alone,
15 name listed nets alone and 9 name a held net beside a listed net or a new cell: the eight of sign-off
and one corner-spacing marker between ``net4150`` and ``clk_delay_0_6_0_out``, which sign-off, which leaves
out markers at its tiles' edges, did not report.

The change (commit ``ef03ebd``)
===============================

- After its passes, the scratch session runs ``drt::check_drc`` over the listed nets' global-route guides,
  grown by 1 um. A marker of that check that names a held net beside a listed net or a new cell counts as
  the ECO's, and frees that held net for the next session, as a marker of the router does. A marker that
  names only held nets is release 1.0's wiring, and one that names only listed nets or new cells is left
  to the router, which routed those nets and judged them.
- Five sessions at most, from four.
- ``eco/markers.tcl`` reads and sorts the markers of both reports. A report that is missing, holds a line
  outside the three-line form, or names a source of an unknown kind stops the stage. ``make
  eco-markers-test`` (in ``make ci``) runs it on a report in the router's format and on four broken ones,
  each of which must stop it, and on a net of no class.
- ``eco/free_nets.txt`` names ``_00281_`` and ``_05984_``, with run 09b as their reason.

Routing (run 10a)
=================

Before the first session, 72 held nets whose M1 or M2 wiring lay on a new cell's shapes were freed, as in
run 09b, and the six of ``eco/free_nets.txt``: 332 nets to route, 8,504 held nets fixed near them and
41,317 held as special wiring.

.. list-table::
   :header-rows: 1

   * - Session
     - Nets routed
     - Router markers after each pass
     - Check of the area
     - Left
   * - 1
     - 332 (331 with two or more terminals)
     - 878, 96, 46, 1, 0
     - 502 markers: 484 between held nets alone, 18 on listed nets alone, 0 of the ECO
     - 0

::

    Markers of attempt 1: router 0, check 502; 0 of the ECO, 0 of the router's and 484 of the check's between held
        nets alone, 18 of the check's on listed nets or new cells alone
    FIGURE eco_route freed 78 attempts 1
    FIGURE eco_route nets_routed 331 held 49821 drc 0 held_only_markers 0 runtime 2162 s

The stage took 36 minutes, against 64 in run 09b, which needed a second session. Its check over the area
counts more markers than the check on the routed database (502 against 158), since the session holds the
far nets as special wiring; the markers between held nets are not judged either way. The same check on
run 10a's routed database (``e4_route.odb``, every net as normal wiring, the guides' area of run 09b) found
158 markers, none naming a held net beside a listed net or a new cell, 18 on listed nets alone and 140
between held nets.

The repair stage swapped the same four count flip-flops to SLVT as in run 09b (``integ_count_q[31]``,
``[1]``, ``[0]``, ``[2]``), added no hold buffer and changed no net, so the second routing stage had nothing
to route.

Timing
======

Sign-off slack (ps), TNS 0 in all:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup 07b
     - Setup 09b
     - Setup 10a
     - Hold 07b
     - Hold 09b
     - Hold 10a
   * - func SS
     - +4.0
     - +4.0
     - +4.0
     - +14.7
     - +14.4
     - +15.2
   * - func TT
     - +224.0
     - +223.4
     - +223.4
     - +7.9
     - +7.2
     - +7.9
   * - func FF
     - +288.2
     - +288.2
     - +288.7
     - +3.6
     - +2.5
     - +2.6
   * - shift SS
     - +695.8
     - +696.7
     - +696.8
     - +14.7
     - +14.4
     - +15.2
   * - shift TT
     - +778.1
     - +779.7
     - +779.7
     - +7.9
     - +7.2
     - +7.9
   * - shift FF
     - +821.7
     - +823.8
     - +823.7
     - +3.6
     - +2.5
     - +2.6

The ten worst ``clk`` setup endpoints at SS (``scripts/worst_paths.tcl``, one corner a session, on run
10a's final database) are run 07b's with the count's carry chain, ``integ_count_q[1]`` to
``integ_count_q[31]``, fourth at +12.3 ps (+9.3 ps in run 09b)::

    u_lane[0].u_lane.valid_q[2] -> u_lane[1].u_lane.u_phase.phase_q[30]/D         4.0
    u_lane[0].u_lane.valid_q[2] -> u_lane[2].u_lane.u_phase.phase_q[30]/D         4.4
    u_lane[0].u_lane.valid_q[2] -> u_lane[2].u_lane.u_phase.phase_q[31]/D        12.0
    u_ahb.integ_count_q[1] -> u_ahb.integ_count_q[31]/D                          12.3
    u_lane[1].u_lane.u_accumulate.source_q[0] -> acc_i_q[18]/D                   12.4
    u_lane[1].u_lane.u_accumulate.source_q[0] -> acc_i_q[26]/D                   15.0
    u_lane[1].u_lane.u_accumulate.source_q[0] -> acc_i_q[17]/D                   15.3
    u_lane[1].u_lane.u_accumulate.source_q[0] -> acc_i_q[27]/D                   16.5
    u_lane[1].u_lane.u_accumulate.source_q[3] -> acc_q_q[11]/D                   16.5
    u_lane[1].u_lane.u_accumulate.source_q[3] -> acc_q_q[8]/D                    17.8

The ten worst ``clk`` hold endpoints at FF::

    u_dump.last_pipe_q[5] -> u_dump.push_last_q/D                                 2.6
    u_lane[0].u_lane.u_rotator.q_sin_low_q[18] -> u_dump.clear_entry_q[5]/SI      3.6
    vis_valid -> u_distributor.in_valid_q/D                                       4.2
    u_lane[3].u_lane.running_q[10] -> u_lane[3].u_lane.sat_count[10]/D            5.3
    vis_bin[5] -> u_distributor.in_tag_q[5]/D                                     5.6
    u_lane[0].u_lane.u_accumulate.hist_q[54] -> hist_q[55]/SI                     5.8
    u_lane[0].u_lane.chain_out[0] -> u_dump.g_store[7].word_q[32]/SI              5.9
    u_lane[2].u_lane.chain_out[62] -> u_lane[1].u_lane.u_rotator.q_cos_high_q[11]/SI  6.1
    u_model.land_q[1] -> u_ahb.integ_count_q[30]/SI                               6.3
    u_lane[0].u_lane.u_accumulate.rd_b_q[59] -> hist_q[153]/SI                    6.4

Hold at ``u_dump.push_last_q``
------------------------------

Release 1.0 holds +4.0 ps at ``u_dump.push_last_q`` at FF, runs 09b and 10a +2.5 and +2.6 ps. The path,
reported in full with its clock paths at FF on the three final databases (one corner loaded), has the same
data arrival in all three (286.72 ps); the capture clock comes 1.39 ps later in run 10a (277.84 ps against
276.45 ps at the flip-flop's clock pin). The launch branch, through ``clk_flop_1``, is unchanged. The
capture branch runs through eleven ``clk_delay_0_1_*`` buffers, ``clk_flop_0``, ``clkbuf_0_clk_flop_0_out``
and ``clkbuf_4_3_0_clk_flop_0_out``, and the load of these nets rose with the ECO's wiring beside them in the
west block: by up to 0.18 fF on the delay buffers' outputs, by 0.69 fF on ``clkbuf_0_clk_flop_0_out``
(51.24 to 51.93 fF) and by 0.35 fF on ``clkbuf_4_3_0_clk_flop_0_out`` (6.42 to 6.77 fF). None of these
clock nets was rerouted. The slack stays above the repair stage's 2 ps floor, so no buffer was added.

The finish stage's own report, which loads both corners in one session, reads -1.1 ps of hold at FF
at ``vis_valid`` into ``u_distributor.in_valid_q`` on run 10a's database (release 1.0's reads +3.6 ps
worst). The SDC times the input from the register whose clock arrival lies nearest the mean at every
corner (``at_mean_arrival``), and with both corners loaded that is ``u_lane[1].u_lane.u_rotator.
i_cos_high_q[5]`` on run 10a's database, whose FF arrival is 221.3 ps, against 233.8 ps for the register
chosen on run 07b's. Sign-off, one corner a session, reads +4.2 ps on the same path (+4.6 ps in release
1.0), and is the figure that counts.

Other figures
=============

.. list-table::
   :header-rows: 1

   * - Figure
     - 09b
     - 10a
   * - Cells added, removed, moved, resized
     - 200, 0, 0, 0
     - 200, 0, 0, 0 (goal at most 396 added, 0 moved)
   * - Nets rerouted (goal at most 499)
     - 345
     - 331
   * - Wire length
     - 241,026 um
     - 241,010 um
   * - Power at TT
     - 104.806 mW
     - 104.805 mW
   * - Own checks on the ECO's database
     - all pass
     - all pass: bit slices, clocks in both modes at SS and FF, Vt and utilization, floorplan and scan,
       the scan shift of all 16 chains, the four-state run

Sign-off
========

``signoff run signoff/lirone_pri_eco.toml --record`` passed 29 checks and failed routing on one item: its
pending row had nothing left to cover (``nothing fails under the pending row lirone_pri_eco:routing: remove
the row``). Routing itself found no marker, open or short. Commit ``c2d6085`` removes ``signoff/pending``
and holds the run's figures in ``runs/signoff.csv``.

The release run on the same database, ``signoff run signoff/lirone_pri_eco.toml --release`` from commit
``c2d6085``, ended::

    PASS  frozen       7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed
    PASS  faults       6 of 6 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS lirone_pri_eco: 32 passed; not applicable: antenna, levels

``frozen`` counted 200 cells added, 0 removed, 0 resized and 0 moved, and 331 nets rerouted against the goal
of 499 (1 % of release 1.0's 49,955 nets). Ports, pins, pin order, outline, placement and the clock tree are
unchanged but for the exceptions listed. The six release faults are the own checks planted in the ECO's
root, each of which failed as it should. Mutant 22 survives as in release 1.0.

Hand-off views
--------------

``make eco-handoff`` runs release 1.0's hand-off rules in the ECO's root through a sub-make that takes the
ECO's final views as old (``make -o``), so that it never rebuilds them by release 1.0's flow. That also
kept it from rebuilding anything derived from them: the hand-off folder ``build/eco/handoff`` held the
views that it first wrote, from run 08a's database (2026-12-26 20:02), through runs 09b and 10a. The views
committed in ``handoff/release-1.1/`` by those runs were run 08a's, and sign-off's ``rebuilt`` item, which
compares them with that folder, compared run 08a's views on both sides. The release run from ``c2d6085``
above is therefore not a judgement of run 10a's views.

Commit ``d1cec65`` empties the hand-off folder whenever the final views' content has changed, so that every
view is written again from the ECO's final database, and commits run 10a's views: the LEF and the pin
order are unchanged, and the Liberty views and resolved SDCs change in their figures (the clk arrival that
the port budgets count from, 377.0 and 437.7 ps in run 08a's view, is 378.9 and 436.1 ps).

The release run from ``18f0101``, on run 10a's database with these views, ended::

    PASS  rebuilt      7 of 7 items passed
    PASS  faults       6 of 6 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS lirone_pri_eco: 32 passed; not applicable: antenna, levels

Run 10b: both releases from a clean checkout
============================================

Run 10b ran ``make release`` in a clean clone of the repository with an empty ``build/`` and an empty HOME,
at eight threads, beside run 10a's later stages, sign-off runs and a CI run on the same machine. The clone
was of ``ef03ebd``; during release 1.0's routing it was fast-forwarded to ``c2d6085``, and during the ECO's
routing stage to ``18f0101``. Those commits change ``signoff/pending``, ``runs/signoff.csv``, the views in
``handoff/release-1.1/``, the ``eco-handoff`` recipe, ``scripts/eco_image.tcl`` and documents; the first
two are read only by the sign-off runs, the views only by release 1.1's ``rebuilt`` item, and the recipe's
make had been started before the change, so it built the views by the old recipe, which on an empty
``build/`` writes them all. Every stage input is the same in all three commits.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Result
   * - start, synthesis of release 1.0
     - 05:09
     -
   * - release 1.0 final database and views
     - 07:01
     -
   * - ``signoff run signoff/lirone_pri.toml``
     - 07:43
     - ``SIGNOFF PASS lirone_pri: 29 passed``; every figure equal to run 07b's record (18 of 18)
   * - ECO synthesis, cones, patch, place
     - 07:48
     - 33 sequential cells, 93 gates, 70 rectifying gates
   * - ECO routing stage
     - 08:16
     - one session, 331 nets routed, 78 held nets freed, 0 markers of the ECO, 1,702 s
   * - repair, fill, final database, views, hand-off, own checks, scan, four-state run
     - 08:27
     - the same four SLVT flip-flops, no hold buffer; every own check passes
   * - ``signoff run signoff/lirone_pri_eco.toml``
     - 09:00
     - ``SIGNOFF PASS lirone_pri_eco: 30 passed``; figures equal to run 10a's (18 of 18), ``rebuilt`` 7 of 7
       against the views committed by ``d1cec65``

Both releases signed off from one ``make release`` in 3 hours 51 minutes. The ``lock`` check was not
applicable in that clone, since no locked folder lies beside it; it passes in the working checkout, as in
runs 07b and 10a. The ECO's results equal run 10a's: 200 cells added, 331 nets rerouted, setup +3.98 ps and
hold +2.55 ps, 241,010 um of wire.

The drawn DRC windows
---------------------

Sign-off runs the DRC deck on 36 of the die's 174 windows of 10 um, the same 36 in run 09b and run 10a. 33 of
the ECO's 197 new cells named ``eco_*`` or ``integ_count*`` lie inside a drawn window (the windows read from
the clipped GDS files' M2 and M3 extents, the cells from the final DEF); the rest of the ECO area, run 09b's
marker places included, was not drawn. LVS and the router's checker in ``routing`` read the whole block.

Five more DRC runs on run 10a's database, ``signoff run signoff/lirone_pri_eco.toml --only drc --seed N``
for N from 1 to 5, each with its own ``--out``, drew 36 windows each and passed with no judged marker
(about 7.5 minutes each at four cores). With the release run's draw they cover 112 of the 174 windows
(counted by window centre), and every one of the 197 new cells lies in a drawn window: 175 in seed 1's
draw, 128 in seed 2's. The other 62 windows, away from the ECO, were judged in no run of release 1.1.
