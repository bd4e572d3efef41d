=====================================
Run 11: release 1.2 spare cells (11a)
=====================================

Run 11a put 36 spare groups on run 10a's final database (release 1.1) with the stage scripts of
``d54b60a``: ``spares/critical.tcl``, ``spares/unfill.tcl``, ``spares/place.tcl``, ``spares/tie.tcl``,
release 1.1's ``eco/route.tcl`` on the 36 tie nets, ``spares/fill.tcl`` and ``flow/finish.tcl`` in the spares'
root. The stages ran by hand once and then under make, which found every stage database equal by its
sha256 sum and did not route again. Routing and the finish ran at 8 threads, the other stages at 4. The
hand-off, the own checks and ``signoff run signoff/lirone_pri_spares.toml --record`` followed, in the working
checkout with ``signoff/pending`` holding the ``spare_coverage`` row.

Placement
---------

A spare cell is placed only where no held M1 or M2 wire or via lies within the layer's spacing of its own M1
and M2 shapes. ``SDFHx1`` carries M2 on five of the six tracks of its row over most of its 1.35 um, so the
flip-flops decide where a group can stand. Of 18,775 um of free row after the fill was removed, 14,646 um are
clear of held M1 wiring, the slice rows, the register-file clock buffers and the thin paths' nets, and the
M2 rule then leaves only scattered places for the flip-flops. The routing stage's own rule, which frees a
held net whose M1 or M2 wiring lies on a new cell's shapes, found none to free (``Freed 0 held nets whose
wiring lies on new cells``).

Three placements were tried for coverage, each measured by the stage's own figure and then by
``scripts/check_spares.tcl``.

.. list-table::
   :header-rows: 1

   * - Placement of the groups
     - Worst cell, um
     - Cause of the miss
   * - k-medians targets over each region's cells, each snapped to the nearest box that fits
     - 29.08
     - the targets follow the cell density, and the west block's south edge got no group within 25 um
   * - each next group near the cell farthest from every group so far, cells with no box within 24 um left
       to the others (kept)
     - 27.59
     - no box fits within 24 um of the west block's south edge (x 17 to 30, y 2 to 6 um)
   * - as the second, with the channel groups 3 um from bank B and a last search of 28 um
     - 27.59
     - the same cells; lane 0's channel floor gains nothing

In the kept placement 87 cells lie more than 25 um from every group: the dump outputs and hold buffers at the
west block's south edge beside the model table (``output4136`` at 27.59 um from group 03), and lane 0's
``rd_b_q`` bits at the channel floor by bank B (``rd_b_q[0]`` at 27.19 um from group 13). The dump unit's
outputs fill M2 there, and the model table and bank B0 with their halos leave no other free site nearby. The
miss stands in ``signoff/pending`` as ``spare_coverage``, and the spare check reports it as open.

Four west-block groups (04, 09, 10, 11) and lane 1's channel group (19) found a box only within the 0.5 um
clearance of a thin path's clock net, and group 08 only within 0.25 um of a thin path's data net, as the
placement report names. Lane 1's slice channel above the slice rows is filled by the wiring of its
accumulate loops and their clock nets.

Routing
-------

The first routing session routed the 36 tie nets with no router marker. The router's checker over their
guides then found 24 markers of the ECO, 18 ``Lef58EolKeepOut`` and 2 ``Lef58SpacingEndOfLine`` markers on M2
between held wire ends and the M2 obstructions of six spare flip-flops, and 4 corner-spacing markers between
held wires and tie wiring::

    Check marker of the ECO: Lef58EolKeepOut on M2 at (26.1230, 27.9180) - (26.1520, 27.9360): net:_31885_ inst:spare_g03_sdfh_1
    Freed 10 held nets named by 24 markers: _01784_ _31885_ _10450_ net4203 net3145 _40876_ _41182_ _02209_ _10191_ _33497_

The end-of-line keep-out reaches further than the plain spacing that the placement used, so the site rule
let those six flip-flops stand a wire end too close. The second session routed the 46 nets with no marker
of the ECO, and every one of the 50,143 held nets kept its wiring::

    Markers of attempt 2: router 0, check 2698; 0 of the ECO, 0 of the router's and 2698 of the check's between held nets alone, 0 of the check's on listed nets or new cells alone
    Held nets compared: 50143, identical 50143, changed 0
    FIGURE eco_route nets_routed 46 held 50143 drc 0 held_only_markers 0 runtime 4377 s

Timing
------

Slack from ``signoff run`` on run 10a's database (release 1.1) and on run 11a's, in ps, TNS 0 everywhere:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup 1.1
     - Setup 1.2
     - Hold 1.1
     - Hold 1.2
   * - func SS
     - +3.98
     - +3.98
     - +15.18
     - +15.11
   * - func TT
     - +223.40
     - +223.26
     - +7.88
     - +7.70
   * - func FF
     - +288.73
     - +286.98
     - +2.55
     - +2.42
   * - shift SS
     - +696.79
     - +696.54
     - +15.18
     - +15.11
   * - shift TT
     - +779.68
     - +779.52
     - +7.88
     - +7.70
   * - shift FF
     - +823.68
     - +823.55
     - +2.55
     - +2.42

Every worst slack is within 1 ps of release 1.1's except setup at FF in ``func``, 1.75 ps lower. That path,
``dump_ready`` to the clock gate of ``u_dump.g_store[5]``, keeps every cell and wire delay after the port, and
its capture clock is unchanged to 0.1 ps. The input delay is taken from the clock arrival of the register
nearest the mean ``clk`` arrival, which moved by 0.008 ps, so the SDC's reference register changed from
``u_distributor.errors_last_q[15]`` (258.7 ps) to ``u_lane[3].u_lane.u_accumulate.acc_i_q[6]`` (260.5 ps) and
the external delay of every input grew by 1.8 ps. The same shift makes ``vis_valid`` to
``u_distributor.in_valid_q`` the worst hold path at FF (+2.42 ps, +4.2 in release 1.1). The miss of the 1 ps
budget at FF setup, with 287 ps to spare, is listed as open.

``scripts/clock_arrivals.tcl`` (one corner a session, on both final databases and their SPEF files) and
``scripts/arrival_shift.py`` show where the mean moved. At FF, 1,244 of the 6,101 registers' ``clk`` arrivals
rose by more than 0.01 ps and none by more than 0.1 ps; the largest rises are at ``u_dump.g_store[5].word_q``
(up to +0.095 ps), lane 1's ``data_e0_q`` and ``data_e1_n_q`` (+0.08 ps), and the other dump stores and
``u_model.wdata_q``. Before the spares, the register nearest the mean was ``errors_last_q[15]``, 0.0007 ps
below it, with ``u_lane[0].u_lane.u_rotator.i_sin_low_q[12]`` 0.0009 ps above: the pick was a near tie that
any change in the clock nets' load could turn. At SS the pick also turned (``u_lane[0].u_lane.running_q[13]``
to ``u_lane[0].u_lane.u_accumulate.acc_q_q[26]``), with no effect on the worst slack there. The ``*D_NET``
totals of the two FF SPEF files give the largest rises on clock nets that cross spare groups: 0.12 fF on
``clknet_3_4_0_clk_flop_2_out`` (lane 1's ``data_e0_q`` leaf, whose routing in the final DEF crosses group 20)
and 0.07 fF on the leaf of ``u_dump.g_store[5]`` (crossing group 04). The clock nets themselves were held, so
the rise is read as coupling to the new cells' pins and tie wiring below them. A placement that keeps every
group out from under ``clk`` wiring might remove it; that rule was not tried, and it would cut the places left
by the held-wiring rule further, so coverage would likely worsen. The thinnest release 1.1 endpoint, ``u_dump.push_last_q``,
stays at +2.6 ps.

Worst ten endpoints, from ``scripts/worst_paths.tcl`` on both databases (one corner a session), in ps:

.. list-table::
   :header-rows: 1

   * - Endpoint (func)
     - 1.1
     - 1.2
   * - SS setup ``u_lane[1].u_lane.u_phase.phase_q[30]``
     - +4.0
     - +4.0
   * - SS setup ``u_lane[2].u_lane.u_phase.phase_q[30]``
     - +4.4
     - +4.4
   * - FF hold ``u_dump.push_last_q``
     - +2.5
     - +2.6
   * - FF hold ``u_dump.clear_entry_q[5]``
     - +3.6
     - +3.6
   * - FF hold ``u_distributor.in_valid_q``
     - +3.8
     - +2.4
   * - FF hold ``u_distributor.in_tag_q[5]``
     - +4.9
     - +3.8
   * - FF hold ``u_lane[3].u_lane.sat_count[10]``
     - +5.4
     - +5.3
   * - FF hold ``u_lane[1].u_lane.running_q[7]``
     - +5.6
     - +4.8
   * - FF hold ``u_lane[0].u_lane.u_accumulate.hist_q[55]``
     - +5.8
     - +5.8
   * - FF hold ``u_dump.g_store[7].word_q[32]``
     - +5.9
     - +5.8

``in_valid_q``, ``in_tag_q[5]`` and ``running_q[7]`` (from ``scan_in[14]``) take port budgets, and move with
the reference register.

Checks and sign-off
-------------------

- ``scripts/check_spares.tcl``: 468 cells of the planned kinds in 36 groups, every box within 6 x 2 um, 12
  groups in the west block and 6 in each lane with one in each slice channel, 1,044 of 1,044 inputs on their
  own tie net, 432 outputs open, 468 of 468 clear of every keep-out and on the site grid. Coverage is open
  (above). The nearest ungated ``clk`` leaf lies within 2.6 um of 24 groups and within 10.5 um of 31;
  groups 17, 21, 24, 33 and 34 lie 13.3 to 35.0 um from one. The nearest ``hclk`` leaf lies 0.3 to 48.0 um
  from the west block's groups.
- Release 1.0's own checks on the database: slices (1,024 bank nets, longest 12.35 um), clocks in both modes
  at both corners (register-file leads 46.1 to 57.8 ps at FF, 78.2 to 97.4 ps at SS), Vt mix (SLVT 8.85 %
  of 49,828 cells), floorplan and scan (72 tied spare flip-flops left out, 6,200 flip-flops on the 16
  chains), scan shift of all 16 chains, and the four-state run all pass.
- ``signoff run signoff/lirone_pri_spares.toml --record``: ``SIGNOFF PASS lirone_pri_spares: 30 passed``.
  The frozen check passed with 468 cells added (goal at most 936), none moved, removed or resized, and 46
  nets rerouted (goal at most 72); its notes say that ``except`` allowed 72 changes of the clock tree (the
  tied flip-flops' clock pins) and 468 of the netlist. Utilization rose from 62.02 to 62.43 %, wire from
  241,007 to 241,392 um, power stays at 104.81 mW at TT (leakage 1.268 mW) and IR drop at 1.22 %.
- ``signoff run signoff/lirone_pri_spares.toml --release`` on the same database, in the working checkout that
  became ``46fe169`` (only the README, the integration notes and the run records changed while it ran):
  ``SIGNOFF PASS lirone_pri_spares: 32 passed``, with the record (18 of 18 figures), the committed views of
  ``handoff/release-1.2/`` (8 of 8) and the eight planted faults, among them ``spares_bad_tie`` and
  ``spares_floorplan_spare_flop``. The command does not judge the project's own ``spare_coverage`` row.

The drawn DRC windows
---------------------

The sign-off run judged DRC on its 36 windows of 10 um, the same 36 as release 1.1's. 54 DRC-only draws on
run 11a's GDS, ``signoff run signoff/lirone_pri_spares.toml --only drc --seed N`` for N from 1 to 54, each
with its own ``--out``, passed with no judged marker. ``make spare-drc-windows`` (``scripts/drc_windows.py``)
counts 167 of the 174 windows read by the sign-off run and the 54 draws::

    union of 55 draws: 167 of 174 windows
    unread windows: 7

The seven unread windows are (3,0) and (3,1) over the model table, (4,0) and (4,1) over bank B of lane 0,
(7,2) over bank A of lane 0, (10,1) over bank B of lane 1, and (28,0) at the south-east corner of the die.
No spare cell lies in them. Windows mostly over a macro came up seldom in the draws.

93 more draws, seeds 55 to 147, ran the same way on the same GDS (``build/signoff/spares_drc_seedN``, three at a
time) and passed with no judged marker. Counted by ``scripts/drc_windows.py`` over all of them::

    union of 148 draws: 173 of 174 windows
      unread (4,0) x 39.848..49.810 y 0.000..9.630 um
    unread windows: 1

Window (4,0) lies over bank B of lane 0 and holds no spare cell. Seeds 148 to 171 followed, four at a time,
and passed with no judged marker; each was searched for window (4,0) alone (``scripts/drc_windows.py --die
288.9 57.78`` on the new draws), and none read it, so 173 of the 174 windows stand read by 172 draws. Each
draw keeps about 420 MB of clipped GDS, which the count reads; draws 156 to 159 first failed on a full disk
and were run again. Seeds 1 and 2 read
the GDS that the first finish run streamed; the finish ran again from the same database before seed 3,
since the spares' root was linked again. LVS and the routing check read the
whole block.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - critical nets, two sessions
     - 80 s
   * - unfill, place (with the coverage figure), tie
     - 17 min
   * - route, two sessions
     - 4,377 s
   * - fill, finish, views
     - 5 min
   * - hand-off, own checks
     - 10 min
   * - sign-off
     - 31 min
