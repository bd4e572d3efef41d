=========================================
Run 08: the INTEG_COUNT ECO (release 1.1)
=========================================

Run 08a applied the release 1.1 ECO to run 07b's final database, the clean build of release 1.0 from
commit ``28391a0``, whose flow files are unchanged since. It ran ``make eco-handoff-commit`` and then
``make eco-signoff SIGNOFF_FLAGS=--record`` from commit ``cc3fd3a`` at eight threads. The frozen exceptions
of the swept gates were added after it (``eco/swept_except.py``), and ``signoff run
signoff/lirone_pri_eco.toml --only frozen,goals`` then passed the frozen check on the same database. No run
from a clean checkout with an empty ``build/`` has gone through both releases yet.

Run 09 (``r09_eco_rectified.rst``) replaces this run: it rectifies the read-value registers in place and
routes against fixed wiring.

Patch and placement
===================

The copy's synthesis has release 1.0's registers and 33 more: the 32 bits of ``u_ahb.integ_count_q`` and the
clock gate ``u_ahb.u_gate_count.u_icg``. ``eco/cones.tcl`` walked the fan-in cones of these and of the 32
changed ``u_ahb.read_hold_q`` registers back to 222 released register and macro pins and two ports
(``clk`` and ``scan_en``), through 407 gates. No named net of the reference netlist matched a released
net with the same fan-in, so the whole read multiplexer was copied, and 297 gates of release 1.0's
multiplexer, with their nets, were swept.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Time
   * - ``cones``
     - 33 sequential, 407 gates
     - 3 s
   * - ``patch``
     - 446 added (6 of them buffers that take the new loads off heavily loaded released nets), 297 swept
     - 3 s
   * - ``place``
     - 3 slew buffers, 1 clock buffer, 9 new cells resized; largest legalization move 6.5 um
     - 93 s
   * - ``route``
     - 714 changed nets, 23 held nets freed, 2 passes
     - 2,229 s
   * - ``repair``
     - no Vt swap and no hold buffer needed
     - 85 s
   * - ``fill``, ``finish``, views
     - 48,348 fill cells
     - 2 s, 91 s, 95 s

The clock gate alone drove its 32 flip-flops with 108 ps of clock slew at FF on the placement estimate, so
``eco/place.tcl`` puts one ``BUFx12f`` beside them, which gave 14 ps. The incrementer of the reference
netlist is a carry chain of 18 OR gates and missed setup by 45 ps at SS on the estimate. Repair of the new
cells alone (one upsized, six to SLVT) took it to +22 ps, and it signed off at +9.9 ps. The 32 flip-flops
joined chain 11 between ``u_distributor.beats_last_q[0]`` and ``u_distributor.beats_q[0]``, 5.2 um more
chain, which now holds 436 flip-flops.

Routing
=======

The first scratch pass left 17 markers, all M2 shorts at pins of new cells under held M2 wiring. The held
nets that they name, and those of the cells within 0.3 um of a marker that named none, 23 nets in all, two
of them ``clk_delay`` nets of the tree, were freed, and the second pass ended with 0 markers. The splice
then held every other net's wiring text unchanged::

    Freed 23 held nets named by 17 markers: _31667_ _02204_ ... clk_delay_0_3_3_out clk_delay_0_3_4_out
    FIGURE eco_route freed 23 attempts 2
    FIGURE eco_route nets_routed 736 held 49369 drc 0 runtime 2229 s

The first attempt at the whole flow wrote the repaired database after extraction, which rewrites the wires
it reads: the DEF's routing fell from 42.8 MB to 17.4 MB and lost its 82,800 patches. Extraction now runs in
a session of its own.

Sign-off on the database found what the scratch router had not: held release 1.0 wires that cross the
M1 and M2 shapes inside new cells, and corner and end-of-line spacing between new and held wiring. In the
scratch session the held wiring and the cells are both fixed, so the router reports no conflict between
them, and it did not apply the corner-spacing rule against special wiring. These are the open routing,
DRC and LVS items below.

Timing before and after
=======================

Sign-off slack (ps) of release 1.0 (run 07b) and release 1.1 (run 08a), TNS 0 in both:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup 07b
     - Setup 08a
     - Hold 07b
     - Hold 08a
   * - func SS
     - +4.0
     - +4.1
     - +14.7
     - +14.7
   * - func TT
     - +224.0
     - +222.0
     - +7.9
     - +6.2
   * - func FF
     - +288.2
     - +287.7
     - +3.6
     - +3.6
   * - shift SS
     - +695.8
     - +693.4
     - +14.7
     - +14.7
   * - shift TT
     - +778.1
     - +776.0
     - +7.9
     - +6.2
   * - shift FF
     - +821.7
     - +820.0
     - +3.6
     - +3.6

No endpoint went below zero, so ``eco/repair.tcl`` changed nothing. Release 1.0's thinnest hold,
``u_dump.clear_entry_q[5]/SI`` at FF, kept its +3.6 ps. The ten worst ``clk`` endpoints of each run
(``scripts/worst_paths.tcl``, one corner a session, ``build/eco/reports/paths_release_1.0.txt`` and
``paths_release_1.1.txt``):

.. list-table::
   :header-rows: 1

   * - Setup at SS, 07b
     - ps
     - Setup at SS, 08a
     - ps
   * - lane 0 ``valid_q[2]`` to lane 1 ``phase_q[30]``
     - 4.0
     - lane 0 ``valid_q[2]`` to lane 1 ``phase_q[30]``
     - 4.1
   * - lane 0 ``valid_q[2]`` to lane 2 ``phase_q[30]``
     - 4.4
     - lane 0 ``valid_q[2]`` to lane 2 ``phase_q[30]``
     - 4.5
   * - lane 0 ``valid_q[2]`` to lane 2 ``phase_q[31]``
     - 12.0
     - ``integ_count_q[1]`` to ``integ_count_q[31]``
     - 9.9
   * - lane 1 ``source_q[0]`` to ``acc_i_q[18]``
     - 12.4
     - lane 0 ``valid_q[2]`` to lane 2 ``phase_q[31]``
     - 12.1
   * - lane 1 ``source_q[0]`` to ``acc_i_q[26]``
     - 15.0
     - lane 1 ``source_q[0]`` to ``acc_i_q[18]``
     - 12.4
   * - lane 1 ``source_q[0]`` to ``acc_i_q[17]``
     - 15.3
     - lane 1 ``source_q[0]`` to ``acc_i_q[26]``
     - 15.0
   * - lane 1 ``source_q[0]`` to ``acc_i_q[27]``
     - 16.5
     - lane 1 ``source_q[0]`` to ``acc_i_q[17]``
     - 15.3
   * - lane 1 ``source_q[3]`` to ``acc_q_q[11]``
     - 16.5
     - lane 1 ``source_q[0]`` to ``acc_i_q[27]``
     - 16.5
   * - lane 1 ``source_q[3]`` to ``acc_q_q[8]``
     - 17.8
     - lane 1 ``source_q[3]`` to ``acc_q_q[11]``
     - 16.5
   * - lane 1 ``source_q[0]`` to ``acc_i_q[19]``
     - 17.8
     - lane 1 ``source_q[3]`` to ``acc_q_q[8]``
     - 17.8

Hold at FF is the same list in both runs, led by ``u_dump.clear_entry_q[5]/SI`` (+3.6 ps) and
``u_dump.push_last_q`` (+4.0 ps in 07b). The finish stage's own report, with both corners in one session,
shows +0.8 ps of hold at FF, against +3.6 ps with one corner loaded as sign-off loads it. It was not traced.

Other figures
=============

.. list-table::
   :header-rows: 1

   * - Figure
     - 07b
     - 08a
   * - Placed cells, SLVT share
     - 49,160, 8.90 %
     - 49,313, 8.95 % (71 SLVT registers and clock gates)
   * - Cell area
     - 6,842.5 um2
     - 6,869.2 um2
   * - Wire length
     - 239,068 um
     - 242,348 um
   * - Register-file lead, FF and SS
     - 46.1 to 57.8 ps, 78.2 to 97.4 ps
     - 46.1 to 57.8 ps, 78.3 to 97.4 ps
   * - Bank nets, longest
     - 12.35 um
     - 12.35 um
   * - Port skew, clock slew at TT
     - 27.3 ps, 28.2 ps
     - 27.8 ps, 28.2 ps
   * - IR drop, VDD and VSS
     - 1.15 %, 1.22 %
     - 1.16 %, 1.22 %
   * - Power at TT, leakage
     - 104.8 mW, 1.27 mW
     - 104.8 mW, 1.27 mW
   * - Scan chains
     - 16, 6,168 flip-flops
     - 16, 6,200 flip-flops (chain 11 436)

``frozen`` counted 450 cells added (goal at most 892, twice the patch's own 446), 0 moved, 297 removed and
0 resized, and 1,030 nets rerouted, against a goal of 499. The count includes the 450 added and 297 removed
nets, so copying the read multiplexer whole cannot meet it.

Verdict and open items
======================

``SIGNOFF FAIL lirone_pri_eco``: 25 checks passed, among them equivalence with the patched RTL's netlist,
the RTL check, gate simulation of all twelve bench runs, slack, clocks, electrical, power and IR. The own
checks passed on the ECO's database: bit slices, clocks in both modes at SS and FF, Vt and utilization,
floorplan and scan, the scan shift of all 16 chains, and the four-state run of the patched RTL.

The release run on the same database, ``signoff run signoff/lirone_pri_eco.toml --release`` from commit
``dc5a61c`` with the swept gates listed, ended ``SIGNOFF FAIL lirone_pri_eco``: 28 checks passed, among them
frozen, the record of run 08a (18 of 18 figures within 2 %), the committed views of ``handoff/release-1.1/``
and all six release faults of the own checks, planted in the ECO's root and each caught. Routing, DRC, LVS
and the nets-rerouted goal failed, as pending items may not stand at a release.

Open, each in ``signoff/pending``:

- routing: 24 M2 shorts, 110 corner-spacing and 13 end-of-line markers in the ECO area;
- drc: 64 corner-spacing markers (M2.S.6 and M3.S.6) in the windows drawn;
- lvs: 11 shorts, held wires across the inside of new count flip-flops;
- goals, ``nets_rerouted``: 1,030 against 499.

Second routing attempt
======================

A trial of the routing stage, run on the same placed database after run 08a and not kept, freed before the
first pass every held net whose M1, M2 or V1 wiring crosses a new cell (314 nets), and after each pass
spliced the result into a copy of the database, ran the router's own checker (``drt::check_drc``) over the
ECO area and freed the held nets named by each marker that involves a listed net or a new cell:

.. list-table::
   :header-rows: 1

   * - Pass
     - Nets routed
     - Router markers
     - Checker markers of the ECO
     - Checker markers between held nets alone
   * - 1
     - 1,028
     - 0
     - 190
     - 204
   * - 2
     - 1,286
     - 0
     - 129
     - 198
   * - 3
     - 1,415
     - 4
     -
     -
   * - 4
     - 1,416
     - 0
     - 126
     - 200

The shorts and the wires across new cells were gone from the second pass on. What stayed was corner
spacing (92), end-of-line keep-out and spacing (27) and metal spacing (5) between routed and held wiring,
which the router does not apply against special wiring, so freeing only moves the border between them.
The checker finds 221 markers in the same region of release 1.0's own database, about as many as the
held-only count, so those are not the ECO's. The trial took 60 min at eight threads and also freed clock
nets of the tree. A third trial routed the ECO's nets in the database itself, with every net ordinary and
the others' wiring in place. Its first pass over the whole die took 17 minutes and left 1,004 markers, and it
was stopped for time. The next attempt must keep the held wiring as ordinary wiring in the router's view, or
end with a pass in which every net is ordinary and only the ECO's nets may move.
