====
Runs
====

Each row is one run of the flow on the full design at four lanes, with the figures its own reports gave.
Setup figures are at SS with 5% OCV and 30 ps uncertainty, hold at FF. A record of each run that decided
something is in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - 01
     - synthesis
     -
     -
     -
     -
     -
     - 42,979 cells, 5,717 um2 + 2,481 um2 of macros
     - r01_first_synthesis.rst
   * - 02
     - placement, plan's grid
     - (not kept)
     -
     -
     -
     -
     - IR 2.05 % VDD
     - r02_grid_ir.rst
   * - 03
     - placement
     - +9.8
     - 0
     - -18.3 (ideal clocks)
     - 0 (trial global route)
     -
     - 42,516 cells, 57 %
     - r03_placement.rst
   * - 03g
     - trial global route of run 03
     - -25.4
     - -482.8
     -
     - 0
     -
     -
     - r03_placement.rst
   * - 04
     - clock tree
     - +10.2
     - 0
     - -8.4
     -
     -
     -
     - r04_clock_tree.rst
   * - 05a
     - detailed route, stopped at iteration 20
     - +4.2 (global route)
     - 0
     - -14.5 (global route)
     - 0
     - 21 to 31
     -
     - r05_routing.rst
   * - 05b
     - detailed route, 10 iterations; fill failed, no database
     - +4.2 (global route)
     - 0
     - -14.5 (global route)
     - 0
     - 21
     -
     - r05_routing.rst
   * - 05c
     - detailed route and extraction
     - +0.7
     - 0
     - -14.0 (FF), -13.4 (SS)
     - 0
     - 0
     -
     - r05_routing.rst
   * - 06a
     - whole sign-off run of run 05c's routed database, no ECO
     - +0.7
     - 0
     - -14.0
     - 0
     - 0
     - 49,710 cells, 61.8 %
     - r06_signoff.rst
   * - 06b
     - placement to detailed route with the fixes of 06a; whole sign-off run, no ECO
     - -3.8
     - -7.8
     - -9.4
     - 0
     - 0
     - 50,325 cells, 62.4 %
     - r06_signoff.rst
   * - 06c
     - ECO (setup swaps, register-file lead, slew, hold) and whole reroute; whole sign-off run, SIGNOFF PASS
     - +10.7
     - 0
     - +1.4 (FF), +2.6 (SS)
     - 0
     - 0
     - 50,339 cells, 62.4 %
     - r06_signoff.rst
   * - 07a
     - clean ``make signoff`` of 84106cc: receivers placed, lead per bank; bit-slice and clock checks failed
     - +10.6
     - 0
     - +3.0
     - 0
     - 0
     - 49,278 cells, 61.9 %
     - r07_closure.rst
   * - 07t
     - lead-window trial from 07a's placement (e1c42b6), to the final database; sign-off passed outside make
     - +4.0
     - 0
     - +3.6
     - 0
     - 0
     - 49,160 cells, 61.8 %
     - r07_closure.rst
   * - 07b
     - clean ``make signoff SIGNOFF_FLAGS=--record`` of 28391a0; SIGNOFF PASS
     - +4.0
     - 0
     - +3.6
     - 0
     - 0
     - 49,160 cells, 61.8 %
     - r07_closure.rst
   * - 08a
     - release 1.1 ECO on 07b's database, ``make eco-signoff`` of cc3fd3a; SIGNOFF FAIL (routing, drc, lvs, nets rerouted)
     - +4.1
     - 0
     - +3.6
     - 0
     - 0 router markers; sign-off 24 M2 shorts, 64 DRC markers
     - 49,313 cells, 450 added, 297 swept
     - r08_eco.rst
   * - 09a
     - release 1.1 ECO, rectified, routed against fixed wiring; stopped in its routing stage (DRT-1231)
     -
     -
     -
     -
     - 3 router markers, then a pin without access point
     -
     - r09_eco_rectified.rst
   * - 09b
     - release 1.1 ECO on 07b's database, stage scripts of 2e21ad2; SIGNOFF FAIL (routing only)
     - +4.0
     - 0
     - +2.5
     - 0
     - 0 router markers; sign-off 8 M2 end-of-line markers, 0 judged DRC markers, LVS clean
     - 49,360 cells, 200 added, 0 swept, 345 nets rerouted
     - r09_eco_rectified.rst
   * - 10a
     - release 1.1 ECO on 07b's database, stage scripts of ef03ebd, with the check of the routed area; release run SIGNOFF PASS
     - +4.0
     - 0
     - +2.6
     - 0
     - 0 router markers, 0 of the area check; sign-off routing clean, 0 judged DRC markers, LVS clean
     - 49,360 cells, 200 added, 0 swept, 331 nets rerouted
     - r10_eco_route_check.rst
   * - 10b
     - clean ``make release`` (clone of ef03ebd, fast-forwarded to 18f0101); SIGNOFF PASS for release 1.0 and release 1.1
     - +4.0
     - 0
     - +2.6
     - 0
     - as 07b and 10a
     - as 07b and 10a
     - r10_eco_route_check.rst
   * - 11a
     - release 1.2: 36 spare groups on run 10a's database, tie nets routed, own checks, ``signoff run --record``; SIGNOFF PASS lirone_pri_spares, spare coverage open
     - +4.0
     - 0
     - +2.4
     - 0
     - 0 router markers, 24 of the check in session 1 (10 held nets freed), 0 in session 2; sign-off drc and routing clean
     - 49,828 cells, 468 added, 46 nets rerouted, 62.43 %
     - r11_spares.rst
   * - 12a
     - clean ``make release`` (clone of f39f9f6); release 1.0 SIGNOFF PASS, then stopped at release 1.1's hand-off (``spares/`` not linked in its root)
     - +4.0
     - 0
     - +3.6
     - 0
     - as 07b
     - as 07b
     - r12_release.rst
   * - 12b
     - clean ``make release`` (clone of 381da5b), 3 h 21 min; SIGNOFF PASS for all three releases, and for release 1.2's ``--release`` run
     - +4.0
     - 0
     - +2.4
     - 0
     - as 07b, 10a and 11a (final DEF files equal)
     - as 07b, 10a and 11a
     - r12_release.rst
   * - 13a
     - register-file checks with the 10 % derate: three final databases rebuilt (clone of e43690f), then ``make -j 3 release`` at 5cd8b7f; SIGNOFF PASS for all three releases
     - +4.0
     - 0
     - +2.4 (release 1.0: +3.2)
     - 0
     - as 07b, 10a and 11a; 0 router markers in the spare routing
     - as 07b, 10a and 11a
     - r13_regfile_checks.rst
