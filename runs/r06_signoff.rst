===================================
Run 06: first whole sign-off runs
===================================

Run 06a
=======

``signoff run signoff/lirone_pri.toml`` on the routed database of run 05c, taken without an ECO as the final
database (``flow/finish.tcl`` in a copy of the checkout at commit 09688d0, GDS streamed by KLayout). It ran
in 28 minutes and failed four checks:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/FF: 6257 pins over; worst u_lane[3].u_lane.u_rotator.rot_i_q[3]$_DFF_P_/SE 210.3 ns (at most 0.32)
   FAIL  slack        36 of 42 items passed
           fail hold/func/SS: -0.013421 ns (at least 0), u_lane[2].u_lane.op_e2_q[0]$_DFF_P_/QN to u_lane[1].u_lane.phi_e2_q[3]$_DFF_P_/SI
           fail hold/func/FF: -0.014041 ns (at least 0), u_lane[0].u_lane.u_accumulate.wb_b_n_q[32]$_SDFF_PP1_/QN to u_lane[0].u_lane.u_accumulate.hist_q[175]$_DFF_P_/SI; 24 of 13066 endpoints miss
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 171.78 ps (at most 60), u_lane[3].u_lane.op_e2_q[0]$_DFF_P_/CLK; 12 of 6172 pins over
   ERROR record       runs/signoff.csv has no row for lirone_pri

Every other check passed, among them drc, lvs, routing, ir (1.18 % VDD, 0.96 % VSS), power (105 mW on
``test=workload`` at TT), equiv, rtl, gatesim, crossings, coverage and mutants. Setup held at every corner
(+0.7 ps at SS).

Causes and fixes
================

``scan_en`` reached its 6,257 scan-enable pins with no buffer at all. Both modes hold it by case analysis,
and ``buffer_ports`` and ``repair_design`` skip a net held constant. ``flow/place.tcl`` and ``flow/route.tcl``
now lift the case on ``scan_en`` around the design repair, which put 133 buffers on it at placement.

The hold misses were all on scan inputs. Most lie on the sliced data nets of lane 0, where the write-back
register's output also feeds the next flop's scan input: the nets are dont_touch, so ``repair_timing`` left
them (RSZ-3009), and the launching branch is 57 ps ahead of the capturing one. ``flow/hold_buffers.tcl``
puts delay buffers at such a scan input, with the net released for the insertion only, so the bank pin stays
on the register's side. The routing stage calls it on the global-route estimates with a 10 ps target, before
detailed routing, and the ECO stage calls it on the extracted design for anything left below 2 ps, so that a
second detailed route is needed only when extraction leaves a miss.

The 12 slow clock pins sat on two leaf nets of the e2 clock gates of lanes 2 and 3. Those lanes' operand
registers are placed near the broadcast logic, 70 um west of the rest of their gate's registers, and the tree
left leaf nets up to 95 um long. ``flow/cts.tcl`` now gives every group of sinks more than 40 um from its tree
buffer a BUFx4 of its own (16 were placed). The clk spread at the registers rose from 47.7 ps to 113 ps at SS,
since those registers now arrive late within their branch.

Two of the project's own checks failed on this database for the flow's own reasons: the clock check's shift
corners, because OpenSTA passes no edge through a clock gate whose SE is held at 1 (the check now lifts the
case on ``scan_en`` for the arrivals), and the Vt and slice checks, which were run outside make without their
environment and the placed stage. The scan shift simulation passed on all 16 chains.

A detailed route on a database loaded from disk starts again from the first iteration, even for 73 new
buffers (591 markers after the first pass, 15 minutes an iteration at eight threads), which is why the hold
buffers are now put in before detailed routing.

Run 06b
=======

The flow with those fixes, from placement on, in the checkout at commit 7d33a34: ``make place cts route``.
Placement put 133 buffers on ``scan_en`` and met setup by 10.0 ps at SS. The clock tree gave 16 groups of far
sinks their own buffer. After the repairs on the global routes, with 104 hold buffers on 96 scan inputs of
sliced nets, the estimates read:

.. code-block:: text

   FIGURE groute overflow 0
   FIGURE groute_repaired slow setup WNS 5.3 ps TNS 0.0 ps, hold WNS 13.8 ps TNS 0.0 ps
   FIGURE groute_repaired fast setup WNS 266.6 ps TNS 0.0 ps, hold WNS 1.7 ps TNS 0.0 ps

Detailed routing ended clean after its ten iterations, in 52 minutes (66 for the whole stage). Extraction
moved the figures the other way this time:

.. code-block:: text

   FIGURE droute violations 0
   FIGURE route_extracted_func slow setup WNS -3.8 ps TNS -7.8 ps, hold WNS -5.4 ps TNS -5.4 ps
   FIGURE route_extracted_func fast setup WNS 283.7 ps TNS 0.0 ps, hold WNS -9.4 ps TNS -60.1 ps

``signoff run`` on this routed database, finished in a copy of the checkout as in run 06a, failed three
checks and passed the other 25, clocks among them (worst register clock slew 55 ps):

.. code-block:: text

   FAIL  electrical   slew/func/FF: 2 pins over; worst u_lane[3].u_lane.u_gate_e2.u_icg/SE 0.3434 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.003837 ns, u_lane[3].u_lane.u_phase.phase_q[24]$_DFF_P_/QN to u_lane[3].u_lane.u_cos_sin.sin_q[8]$_DFF_P_/D; 3 endpoints miss
                      hold/func/FF: -0.009441 ns, u_lane[3].u_lane.op_e2_q[1]$_DFF_P_/QN to u_lane[2].u_lane.u_phase.phase_q[6]$_DFF_P_/SI; 46 endpoints miss
   ERROR record       runs/signoff.csv has no row for lirone_pri

Of the 46 hold misses at FF, 28 are at the ``wdata_in`` pins of lane 2's bank B, by up to 2.0 ps. That
bank's clock lead over its write-back registers was the smallest after the tree (36.2 ps at FF), and the
sliced nets may take no delay cell.

The ECO stage (``flow/eco.tcl``) now mends all four kinds on the routed database, timed on its extracted
parasitics: setup by swapping the LVT logic of the worst paths to SLVT (17 cells, to +7.7 ps), the register
file's lead by swapping its column's clock buffer ``clk_macro_3`` to SLVT (the worst ``wdata_in`` hold went
from -2.0 to +1.0 ps), the two slow scan-enable pins with a buffer beside them (a swap of the driver to SLVT
left the slew at 342 ps, since the wire sets it), and the hold misses on scan inputs with 13 delay buffers.

Run 06c
=======

``make eco finish views`` on run 06b's routed database, then the project's checks and
``signoff run signoff/lirone_pri.toml --record``, all in the checkout with the flow of commit d6bddd8. The ECO
stage took 52 minutes, nearly all of it the detailed route of the whole block, which ended with no marker:

.. code-block:: text

   FIGURE eco_extracted slow setup WNS -3.8 ps TNS -7.8 ps, hold WNS -5.4 ps TNS -5.4 ps
   FIGURE eco setup swaps 17
   Swapped clk_macro_3 to BUFx12f_ASAP7_75t_SL for a hold miss of -2.0 ps at u_lane[2].u_lane.u_bank_b.u_macro/wdata_in[44]
   FIGURE eco slew buffers 1
   FIGURE eco hold buffers 13
   FIGURE eco droute violations 0
   FIGURE finish slow setup WNS 10.7 ps TNS 0.0 ps, hold WNS 2.6 ps TNS 0.0 ps
   FIGURE finish fast setup WNS 282.4 ps TNS 0.0 ps, hold WNS 1.4 ps TNS 0.0 ps

Routing again on the kept guides gave back some of the slack that extraction had taken (setup +10.7 ps
against +7.7 ps before the route). The whole sign-off run passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 36 of the die's 174 windows; --seed draws others
           note: 28207 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lirone_pri: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack of each mode and corner (``signoff`` figures, in ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +10.7
     - +2.6
   * - func
     - TT
     - +217.9
     - +3.9
   * - func
     - FF
     - +283.1
     - +1.4
   * - shift
     - SS
     - +613.8
     - +2.6
   * - shift
     - TT
     - +710.6
     - +3.9
   * - shift
     - FF
     - +754.2
     - +1.4

The worst setup path at SS runs from ``u_lane[0].u_lane.u_accumulate.source_q[3]`` to ``acc_i_q[26]`` of the
same lane. The worst hold path at FF is from ``u_lane[2].u_lane.u_accumulate.wb_b_n_q[44]`` to the
``wdata_in`` pin of lane 2's bank B (+1.4 ps), whose lead is the smallest (35.8 ps at FF, limit 35 ps).

Other figures of the run: 50,339 placed cells, 6,932 um2 of cells and 2,481 um2 of macros (62.4 % of the
core), 234,492 um of wire, 0 router and 0 judged DRC markers, static IR drop 1.14 % on VDD and 0.96 % on VSS
(the worst point at the model table), 105.3 mW on ``test=workload`` at TT (85.6 mW of it in the register
files' own 4 mW estimates and Liberty), clk insertion 453 ps at SS with a register spread of 109 ps, port
registers within 21.7 ps of their mean, worst register clock slew 55.3 ps (limit 60).

The project's checks on the final database (each through make):

.. code-block:: text

   check-slices  Sliced registers off their scripted site: 0 of 2192
                 Read and write-back nets: 1024, routed length mean 3.87 um, longest 12.98 um, limit 20.0 um
   check-clocks  PASS in func and shift at SS and FF; lead of the register files 35.8 to 50.7 ps at FF
   check-vt      Cells 50339: LVT 45823, SLVT 4516 (8.97 %, limit 28.0 %), other 0
                 SLVT registers and clock gates: 94; SLVT clock-tree buffers: 1
                 Utilization 62.43 %, limit 70.0 %
   scan          SCAN PASS: 16 chains shift (final netlist)
   xprop         XPROP PASS

Left as they are: the SLVT registers (94, from timing repair) and the SLVT clock buffer ``clk_macro_3`` depart
from the architecture's LVT for registers and clock buffers, though the SLVT share stays far under the
specification's 28 %. The register spread of clk grew from 48 ps (run 04) to 109 ps at SS with the buffers
beside far sinks. DRC ran on the sign-off command's default sample of windows.

The clock check fails on run 06b's final database, where lane 2's bank B leads its slice registers by only
32.6 ps at FF (``CHECK_DB`` and ``CHECK_SPEF`` set to it, ``CHECK_MODE=func CHECK_CORNER=fast``), and the Vt
check fails on run 06c's database with ``MAX_UTILIZATION=60`` (62.43 % is over 60.0 %). The bit-slice check
fails on a copy of run 06b's routed database in which one hold buffer on a bank net was renamed, which it
reports as a stray cell on that net.
