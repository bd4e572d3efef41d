======================
lirone-PRI integration
======================

``lirone_pri`` is one phase-rotating visibility integrator, hardened as a flat ASAP7 block with its compute
clock at 1.0 GHz. The chip carries 16 copies, each in a strip between the cross-multiply array to its north
and the output formatter to its south. This guide gives you, as the owner of the top level, what you need to
place, power, clock, reset, test and time the block. What the block does at its ports is specified in the
lirone-PRI interface document.

Figures come from run 07b (``runs/r07_closure.rst``), the clean ``make signoff`` of the final database, and from
``make handoff`` on that database. Each later final run replaces them.


Views
=====

``make handoff`` writes every view into ``build/handoff/`` from the final database. ``make handoff-commit``
does the same and then copies the small text views into ``handoff/``, where they are committed. Every
sign-off run holds the committed copies equal to the ones just built, so a committed view always belongs to
the signed-off layout.

.. list-table::
   :header-rows: 1
   :widths: 30 40 22 8

   * - File
     - Contents
     - Written by
     - In ``handoff/``
   * - ``lirone_pri.gds``
     - Layout, streamed by KLayout with the kit's cell layouts. The nine register files are empty cells,
       since the kit has no layout for them.
     - ``flow/finish.tcl``
     - no
   * - ``lirone_pri.lef``
     - Abstract: outline, pins and obstructions
     - ``flow/finish.tcl``
     - yes
   * - ``lirone_pri.v``
     - Netlist without fill, decap and tap cells
     - ``flow/finish.tcl``
     - no
   * - ``lirone_pri_slow.spef``, ``_typical``, ``_fast``
     - Parasitics. The kit has one set of extraction rules, so the three files are equal.
     - ``flow/finish.tcl``
     - no
   * - ``lirone_pri_slow.lib``, ``_typical``, ``_fast``
     - Timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each written in an
       OpenROAD session of its own
     - ``flow/finish.tcl``
     - yes
   * - ``lirone_pri_func.sdc``, ``lirone_pri_shift.sdc``
     - Constraints of each mode with the port budgets resolved to numbers
     - ``flow/handoff_sdc.tcl``
     - yes
   * - ``lirone_pri_pins.txt``
     - Pin order, and the supply pins
     - ``flow/handoff_pins.tcl``
     - yes
   * - ``slices/``
     - The bit-slice script with the flow files that it runs
     - copied from the checkout
     - no
   * - ``SHA256SUMS``
     - Checksums of every file above
     - ``make handoff``
     - no


Outline and placement
=====================

.. list-table:: Outline (run 07b)
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Die
     - 288.900 x 57.780 um, a whole number of sites (5,350 of 0.054 um) and rows (214 of 0.27 um)
   * - Core
     - 284.580 x 53.460 um, its lower left corner at (2.160, 2.160) um
   * - Contents
     - 49,160 placed cells and nine register files
   * - Orientation
     - R0 only

The long edges face the neighbors, the north edge the cross-multiply array and the south edge the output
formatter. The west edge carries AHB-Lite, the clocks, the resets and scan, so it must face a routing channel.
The east edge carries no pin, and another block can abut it. Place every copy R0, because a flipped copy would
move the visibility pins off the edge that faces the array or reverse their lane order.

The block's signals route on M2 to M7 (run 07b: 61.6 mm of wire on M2, 77.2 on M3, 56.7 on M4, 10.9 on M5, 32.6
on M6 and 0.1 on M7), its clock nets on M4 to M7, and its cells use M1. Its grid has M1 and M2 rails, M5, M6
and M7 straps, and the M8 and M9 straps that are its supply pins. The abstract obstructs M1 to M9 over the full
height from the west edge to x = 286.74 um, the east edge of the core, so the chip routes no signal across the
block and reaches the signal pins only at the edges. The 2.16 um east margin beyond it holds no shape of the
block and is not obstructed. Keep the chip's M4 free in front of the west pins and its M5 in front of the north
and south pins. The block keeps its cells 2.16 um inside its die on every edge, so the chip's cells need no
halo around it.


Pins
====

All 334 signal pins lie on the die edge, on M5 (0.024 x 0.24 um) on the north and south edges and on M4
(0.24 x 0.024 um) on the west edge. ``lirone_pri_pins.txt`` lists each pin's edge, its place in order along
that edge, its layer and its center, and the lane and half of every sample bit. It is generated from the final
database and compared with the order that placement wrote (``flow/pin_order.txt``), and ``make handoff``
stops on any difference.

.. list-table:: Pin groups, north and south edges from west to east, west edge from south to north
   :header-rows: 1
   :widths: 18 8 8 44 22

   * - Edge
     - Layer
     - Pins
     - Order
     - Span (um)
   * - North, west block
     - M5
     - 9
     - ``vis_valid``, ``vis_bin[0]`` to ``vis_bin[6]``, ``vis_ready``
     - x 5.100 to 36.156
   * - North, lane 0
     - M5
     - 32
     - ``vis_data[0]`` to ``vis_data[31]``
     - x 41.628 to 100.332
   * - North, lane 1
     - M5
     - 32
     - ``vis_data[32]`` to ``vis_data[63]``
     - x 103.260 to 162.012
   * - North, lane 2
     - M5
     - 32
     - ``vis_data[64]`` to ``vis_data[95]``
     - x 164.892 to 223.644
   * - North, lane 3
     - M5
     - 32
     - ``vis_data[96]`` to ``vis_data[127]``
     - x 226.524 to 285.276
   * - South
     - M5
     - 67
     - ``dump_valid``, ``dump_ready``, ``dump_last``, ``dump_data[0]`` to ``dump_data[63]``
     - x 3.372 to 29.532
   * - West, lower half
     - M4
     - 32
     - ``scan_in[c]`` and ``scan_out[c]`` for chains 0 to 14, ``scan_en``, ``rst_n``
     - y 3.084 to 27.996
   * - West, middle
     - M4
     - 1
     - ``clk``
     - y 28.908
   * - West, upper half
     - M4
     - 97
     - ``hclk``, ``hresetn``, ``scan_in[15]``, ``scan_out[15]``, ``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hready``, ``ahb_haddr``, ``ahb_hwdata``,
       ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``, each bus from bit 0
     - y 29.532 to 54.972

The sample pins follow the cross-multiply array's lane order. Lane 0 is westmost, each lane's 32 pins stand
over its own column, and within a lane I[0] to I[15] and then Q[0] to Q[15] run from west to east. If the
array abuts the block, its south pins must stand at the same x.


Power
=====

The supply pins are the block's M8 and M9 straps. The chip's grid connects on them, so where the chip's M8
and M9 run over the strip they must match the pitch and place below.

.. list-table:: Supply pins, from the west or south edge of the first strap
   :header-rows: 1
   :widths: 10 10 14 10 16 12 10 18

   * - Net
     - Layer
     - Direction
     - Straps
     - First
     - Pitch
     - Width
     - Extent
   * - VSS
     - M9
     - vertical
     - 26
     - x 6.360 um
     - 10.8 um
     - 1.6 um
     - y 2.151 to 56.360 um
   * - VDD
     - M9
     - vertical
     - 26
     - x 9.560 um
     - 10.8 um
     - 1.6 um
     - y 2.151 to 55.629 um
   * - VSS
     - M8
     - horizontal
     - 8
     - y 4.360 um
     - 7.2 um
     - 1.6 um
     - x 2.160 to 286.740 um
   * - VDD
     - M8
     - horizontal
     - 7
     - y 7.560 um
     - 7.2 um
     - 1.6 um
     - x 2.160 to 286.740 um

.. list-table:: Current and static IR drop (run 07b, sign-off power and ir)
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - VDD
     - VSS
   * - Mean current on ``test=workload`` at TT (104.8 mW at 0.70 V)
     - 150 mA
     - 150 mA
   * - Drop inside the block, from its M9 pins to the worst cell
     - 8.08 mV, 1.15 %
     - 8.54 mV, 1.22 %
   * - Left of the specification's 2 % for the chip's grid up to the block's pins
     - 5.92 mV, 0.85 %
     - 5.46 mV, 0.78 %

The worst cells are register-file clock buffers just above the banks, that of lane 3's bank B on VDD and that
of lane 0's bank A on VSS. The drops of the two levels add, so the block takes the share in the second row.
That drop was computed with every M9 pin shape held at the supply, and a chip grid that feeds fewer of them
raises it. The current and the drop rest on the specification's estimate of 4 mW for each register file and on
their typical-only Liberty, which together make 85.6 mW of the 104.8 mW, so both are estimates.


Clocks
======

``clk`` enters at the middle of the west edge and runs east along the strip as a trunk of repeaters, with one
delay-matched tap for each lane column. The register files hang on the same taps, ahead of their registers.
``hclk`` enters just above ``clk`` and stays in the west block. The two clocks are asynchronous to each other.

.. list-table:: Insertion delay from the clock pin, in ps (run 07b)
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Corner
     - ``clk``, mean at the registers
     - ``clk``, earliest to latest in the Liberty view
     - ``hclk``, mean at the registers
     - ``hclk``, earliest to latest in the Liberty view
   * - SS
     - 407.1
     - 287.7 to 433.6
     - 121.5
     - 94.5 to 116.2
   * - TT
     - 302.6
     - 216.3 to 324.8
     - 88.9
     - 70.3 to 84.9
   * - FF
     - 242.4
     - 174.7 to 263.6
     - 70.5
     - 56.7 to 68.9

The means are the sign-off command's clock arrival figures, and the ranges are the rising-edge
``min_clock_tree_path`` and ``max_clock_tree_path`` of each Liberty view. Every ``clk`` port register lies
within 27.3 ps of the ``clk`` mean at SS. The earliest ``clk`` arrival is at the register files, which
the tree clocks ahead of their slice registers.

Every port budget counts from the mean arrival at the block's registers, not from the pin. Your tree must
therefore clock the array's launching registers and the formatter's capturing registers at the block's
``clk`` pin arrival plus the mean of the table, at every corner. Any skew between the two comes out of the
400 ps (``vis_*``) and 450 ps (``dump_*``) that the neighbors have outside the block. The block's insertion
is cell delay and shrinks by 40 % from SS to FF, so balance it at each corner with that corner's Liberty view
and not by a fixed wire delay. The 16 copies are equal, so their ``clk`` pins are sinks of equal insertion.
The fabric registers on ``hclk`` count from the ``hclk`` mean in the same way, within a budget of 2.0 ns.


Resets
======

Each reset is asserted asynchronously at its synchronizer and released on two edges of its own clock, so both
clocks must run whenever a reset is asserted or released. Your reset tree needs no timing beyond that, but
two copies that see a release close to a clock edge can leave reset one edge apart.

.. list-table::
   :header-rows: 1
   :widths: 12 10 30 48

   * - Reset
     - Clock
     - Minimum low time
     - Effect alone
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles and at least 4 ``hclk`` cycles
     - Clears the compute side and ``ENABLE``, abandons a dump frame, then clears both banks in 128 cycles
   * - ``hresetn``
     - ``hclk``
     - 4 ``hclk`` cycles
     - Clears the AHB slave's data phase and request. Integration goes on.

At power-up, assert both resets, each for at least its minimum, and release them in either order. While
``hresetn`` is low, the fabric must drive ``ahb_htrans`` IDLE and ``ahb_hready`` high. After ``rst_n``,
software loads the model table and then sets ``ENABLE`` (lirone-PRI interface, Resets).


Scan
====

The block has 16 scan chains. Chains 0 to 14 hold the ``clk`` flip-flops and chain 15 the ``hclk``
flip-flops, so no chain crosses a clock and none needs a lockup latch. The four reset synchronizer flip-flops
are the only registers off the chains, with release 1.2's 72 tied spare flip-flops. ``scan_en`` selects shift in every chain and opens every clock gate,
and it must be 0 outside shift. In shift both clocks run at 10 ns, and the scan ports have 3.0 ns outside the
block. Every flip-flop passes its data on from QN, so a chain of odd length delivers it inverted.

.. list-table:: Chains (run 07b final netlist, ``tests/scan``)
   :header-rows: 1
   :widths: 40 12 16 32

   * - Chains
     - Clock
     - Flip-flops each
     - At ``scan_out``
   * - 0, 1, 3, 5, 7, 9, 11, 13
     - ``clk``
     - 404
     - as shifted in
   * - 2, 4, 6, 8, 10, 12, 14
     - ``clk``
     - 405
     - inverted
   * - 15
     - ``hclk``
     - 101
     - inverted

All 6,168 flip-flops shift in the simulation of the final netlist. The block is signed off in the functional
and shift modes only, so capture timing and test patterns are yours to make.


Timing views and constraints
============================

Each Liberty view is written by ``write_timing_model`` from the final database with its parasitics and the
functional constraints, with the clocks propagated from zero source latency and without the constraints'
drivers, which the model would otherwise count into every arc. It carries the setup and hold arcs of the
inputs and the clock-to-output arcs of the outputs against ``clk`` or ``hclk`` at the pin, and the clock tree
paths of the table above. There is no view of the shift mode.

The register files have a typical Liberty view only, which every corner uses with a 10 % derate on their
delays and on their setup and hold checks, so every check into a register-file pin is 55 ps for the Liberty's
50 ps. No arc of the block's views passes through a register file: on run 06c's final database no path from an
input ends at a register-file pin, and no path to an output starts at one (checked at SS with the functional
constraints, and not repeated on run 07b). The register files reach the views only as loads on the ``clk``
tree, at their typical pin capacitance in every corner. Inside the block they set the power, the IR drop and
their own clock lead, which are estimates.

The source constraints are ``constraints/func.sdc`` and ``constraints/shift.sdc``, each followed by
``constraints/regfile_checks.sdc``, which holds the check derate of the register files. The flow that built
the three releases read each mode's SDC alone, so that make rebuilds their layouts unchanged. Sign-off, the
own checks and the written SDCs read both files. The source constraints count the port delays from the mean
clock arrival at the registers through a helper of the sign-off command, which you do not have. The written
SDCs replace each of those delays with a plain delay from the clock edge at the pin: the budget plus the
arrival, at SS, of the register nearest the mean, early for ``-min`` and late for ``-max``. Their header names
that register and its arrivals. The numbers hold at SS only, so time TT and FF with those corners' Liberty
views, or write the SDCs again at that corner. The files are OpenSTA Tcl, with variables, a loop and
``get_ports -filter "direction == input"``.

In the shift mode OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so it leaves the
registers behind the gates untimed. Lift the case analysis on ``scan_en`` to see their clock arrivals, as
``scripts/check_clocks.tcl`` does.


Bit slices
==========

The registers next to each bank's data pins are placed and fixed by the flow's own slice stage,
``flow/slices.tcl``, which finds the banks and the registers by query. It places in each lane the read and
write-back registers bit by bit in the rows of their bank pins, the accumulate, history and rotator output
registers in the channel between the banks, and the broadcast receivers in the band above the banks, all
with placement status FIRM. It needs a database of the block itself, with its rows, the banks placed (bank B
MY west of bank A R0), the scan flip-flops in, and the other cells not yet placed. Instance names must be
those of the block's netlist (``u_lane[0].u_lane...``), so it does not run on the chip's database.

``build/handoff/slices/`` holds the script with the files that it runs, in the checkout's layout. It needs
OpenROAD and the ASAP7 platform of OpenROAD-flow-scripts (``$FLOW_HOME``, by default ``/opt/orfs/flow``).

.. code-block:: text

   slices/flow/handoff_slices.sh place BANKS_PLACED.odb SLICED.odb
   slices/flow/handoff_slices.sh check ROUTED.odb SLICED.odb

``place`` runs the slice stage on a copy and writes the result, with each channel's utilization beside it.
``check`` runs ``scripts/check_slices.tcl``, which holds the routed database to the sites of the sliced one:
every sliced register at its scripted site and still fixed, and each read and write-back net carrying only its
bank pin, its register and at most the next scan input (directly or through hold buffers), over less than
20 um of routed wire. In run 07b the flow's slice stage, which ``place`` runs, fixed 2,192 sliced registers
and 290 broadcast receivers on the scan-stage database, and the same check of the final database found 0 of
the 2,192 registers off their site and 1,024 nets with the longest at 12.35 um.


What was run
============

.. list-table:: Runs on the hand-off views of run 07b
   :header-rows: 1
   :widths: 16 56 28

   * - View
     - Run
     - Result
   * - GDS
     - Sign-off DRC on 36 of the die's 174 windows, and LVS. Four more DRC draws on the same GDS brought the
       windows read to 104 of 174 (``runs/r07_closure.rst``).
     - pass
   * - Netlist
     - Sign-off equivalence with the synthesized netlist and the RTL, the bench on it, and the scan shift
       simulation
     - pass
   * - LEF
     - Written by OpenROAD and compared with a fresh build by every sign-off run
     - not checked against the GDS
   * - Liberty
     - Copied by ``make handoff`` from the final views with a two-line header, otherwise equal to them
     - not compared with timing of the netlist and SPEF
   * - SDC
     - Read alone in a fresh OpenROAD session at SS. Worst setup slack equals the source's in both modes,
       worst hold slack is within 0.01 ps of it, and the slack through every port is within 0.04 ps.
     - pass at SS, TT and FF not run
   * - Pin order
     - Compared with ``flow/pin_order.txt``. The comparison was shown to fail on a copy with
       ``vis_data[31]`` and ``vis_data[32]`` swapped on run 06c's views, and that was not repeated.
     - pass
   * - Bit slices
     - ``place`` and ``check`` as above
     - pass
   * - SPEF
     - Read by the clock check and the SDC check. Sign-off extracts its own.
     - pass

Not run: timing of the chip with these views or with the netlist, IR drop from the chip's own bumps, capture
timing and test patterns, and electromigration.


Release 1.1
===========

Release 1.1 adds the read-only register ``INTEG_COUNT`` at 0x018 (lirone-PRI interface, Registers) by an ECO
on release 1.0's final database, described in lirone-PRI specification, Release 1.1. The outline, the pins
and their order, the macros, the grid and the clock tree stand as in release 1.0. The ECO adds 200 cells in
the west block, removes none, and every other cell keeps its place.

Its text views are in ``handoff/release-1.1/``, and ``make eco-handoff`` writes every view into
``build/eco/handoff/``. In run 10a the LEF and the pin order are equal to release 1.0's. The Liberty views
and the resolved SDCs differ only in their timing figures. Until commit ``d1cec65`` the committed views of
release 1.1 were run 08a's, since ``make eco-handoff`` did not write them again; take the views of
``d1cec65`` or later.

Release 1.1 is signed off: the release run of ``signoff/lirone_pri_eco.toml`` on run 10a's database ended
``SIGNOFF PASS`` (``runs/r10_eco_route_check.rst``). Setup at SS is as in release 1.0 (+4.0 ps), and hold at
FF is 1.0 ps lower (+2.6 ps, at ``u_dump.push_last_q``, whose capture clock the ECO's wiring slows by
1.39 ps). A top that budgets hold inside the block from release 1.0's views should take release 1.1's.
DRC was judged on 112 of the 174 windows of 10 um, in the release run and five more draws, which hold all
197 of the ECO's new cells; LVS and the routing check read the whole block.

Release 1.2
===========

Release 1.2 adds 36 groups of spare cells (lirone-PRI specification, Release 1.2) to release 1.1's final
database and changes nothing else. The function, the pins and their order, the outline, the macros, the grid,
the clock tree and every release 1.1 cell's place and connections stand as in release 1.1. Its text views
and the spare list are in ``handoff/release-1.2/``, and ``make spare-handoff`` writes every view into
``build/spares/handoff/``.

The spare list, ``lirone_pri_spares.txt``, gives each spare cell's name, cell, group and the lower-left corner of
its placement in um. It is written from the final database by ``scripts/spare_list.tcl``.

Release 1.2's base layers are fixed for every later fix of the block. A metal-only change may add, remove
or move wiring and vias from M1 upward, connect spare cells, and take a used spare input off its group's tie
net. It may not move, add, remove or resize a cell, fill and tap cells included, and it keeps the pins and the
grid. A spare flip-flop that is used joins the nearest scan chain of its clock, and its ``CLK`` goes to an
ungated leaf net of that clock or to a clock gate whose enable covers the bit's load and clear.

Release 1.2 is signed off on run 11a's database (``runs/r11_spares.rst``). Slack moves by at most 0.25 ps at
SS and TT. At FF the port budgets' reference register moved, so the inputs' external delays are 1.8 ps longer:
setup is +287.0 ps (+288.7 in release 1.1) and hold +2.4 ps at ``vis_valid`` (+2.6 ps at
``u_dump.push_last_q`` in release 1.1). Take release 1.2's views for the top. 87 cells at the west block's
south edge and lane 0's channel floor lie up to 27.6 um from the nearest spare group, over the 25 um of
the plan, so a fix there takes its spares from a little further away. DRC was judged on 173 of the 174
windows of 10 um in the release run and 171 more draws; the other, (4,0), lies over lane 0's bank B and
holds no spare cell. All three releases were rebuilt and signed off from a clean checkout in run 12b
(``runs/r12_release.rst``), with the same final databases.
