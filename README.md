# lirone-PRI

lirone-PRI is the phase-rotating visibility integrator of a radio-astronomy correlator chip. It takes short
visibility sums from the cross-multiply array, counter-rotates each by its baseline's fringe phase and adds it
into a long integration held in SRAM, so that a phase-center shift holds over long averages. This repository
hardens one engine, `lirone_pri`, as a flat ASAP7 block at 1.0 GHz: four lanes, nine SRAM macros, an AHB-Lite
slave on a 250 MHz fabric clock, and datapath registers placed in bit slices beside the SRAM data pins.

![lirone_pri after routing and ECO](doc/layout.png)

The picture shows the final database of run 07b (288.9 x 57.8 um) without its fill, drawn by `make image`
(`scripts/layout_image.py`): LVT cells in blue, SLVT cells in orange, the macros in grey and the M7 straps in
green. The model table stands in the west block on the left, then four lane columns follow, each with bank B
(mirrored) and bank A on the south edge facing each other across the slice channel, and the rotator in the
strip east of bank A.

## Targets and results

Figures come from run 07b (`runs/r07_closure.rst`): `make signoff SIGNOFF_FLAGS=--record` in a clean checkout
of commit `28391a0` with an empty `build/`, which rebuilt the block from synthesis to GDS, ran the project's
checks and the whole sign-off run, and from run 13a (`runs/r13_regfile_checks.rst`) for the register-file
checks, which it signed off with the 10 % derate on setup and hold. Slack is given for the worse of the two
modes, `func` and `shift`, at each corner: SS (0.63 V, 100 C), TT and FF.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock | 1.0 GHz | setup +4.0 ps at SS, +224.0 ps at TT, +288.2 ps at FF; TNS 0 | signoff slack |
| Fabric clock | 250 MHz | met in both modes at every corner | signoff slack |
| Hold | 8 ps uncertainty | +14.7 ps at SS, +7.9 ps at TT, +3.2 ps at FF (run 13a; +3.6 ps in run 07b without the register files' check derate); TNS 0 | signoff slack |
| Throughput | 128 cycles a sweep of 512 bins | 128 (`bench_sweep_cycles`) | signoff bench, goals |
| Write latency | at most 12 cycles | 9 (`bench_write_latency_cycles`) | signoff bench, goals |
| Bit-exactness | against the reference model | 1,536 of 1,536 words of `tests/cases/golden` | `+test=golden` |
| Coverage | 90 % lines and branches | 100 % and 100 % | signoff coverage |
| Mutants | 85 % of 30, 70 % of 20 in control | 29 of 30, 20 of 20 | signoff mutants |
| Outline | fixed at RTL freeze | die 288.900 x 57.780 um (16,692.6 um2), core 284.580 x 53.460 um | signoff placement, goals |
| Placed cells | about 50,000 | 49,160 (42,979 synthesized) | signoff placement |
| Utilization | 54 % at the start | 53.9 % at the floorplan, 61.8 % final | signoff placement |
| SLVT share | at most 28 % of cells | 8.90 % | `scripts/check_vt.tcl` |
| Static IR drop | at most 2 % a rail | 1.15 % VDD, 1.22 % VSS | signoff ir |
| Power | | 104.8 mW on `test=workload` at TT, 1.27 mW of it leakage | signoff power |
| Routing | no overflow, no DRC | overflow 0, 0 router markers, 0 judged DRC markers | runs/r07, signoff drc |
| Clock | skew at the port registers within 50 ps | 27.3 ps; clk insertion 407 ps at SS, register spread 51 ps | signoff clocks |
| Register-file lead | at least 35 ps at FF | 46.1 to 57.8 ps at FF, 78.2 to 97.4 ps at SS | `scripts/check_clocks.tcl` |
| Register-file checks | 10 % derate, 55 ps setup and hold | 55 ps at all 718 timed inputs in both modes at SS and FF; worst hold +3.2 ps at FF, worst setup +257.6 ps at SS (run 13a) | `scripts/check_clocks.tcl`, signoff slack |
| Bank data nets | under 20 um, registers at their sites | 2,192 of 2,192 at their sites; 1,024 nets, longest 12.35 um | `scripts/check_slices.tcl` |
| Scan | 16 chains | all 16 (6,168 flops) shift on the final netlist | `tests/scan` |

## Status

**Release 1.0: SIGNOFF PASS** (run 07b): `make signoff SIGNOFF_FLAGS=--record` in a clean checkout of
`28391a0` with an empty `build/` rebuilt the block and ended with `SIGNOFF PASS lirone_pri: 28 passed`, with
the project's own checks passing on the same database, and `runs/signoff.csv` holds its figures. The release
run on that database also passes (below). No item of release 1.0 is pending.

**Release 1.1: SIGNOFF PASS** (run 10a): the `INTEG_COUNT` ECO on run 07b's database, with the stage
scripts of `ef03ebd`, ended `SIGNOFF PASS lirone_pri_eco: 32 passed` in the release run (`signoff run
signoff/lirone_pri_eco.toml --release` from `18f0101`), with the record, run 10a's committed views and the
planted faults of the own checks, and the own checks pass on its database. `signoff/pending` is gone.
An earlier release run, from `c2d6085`, had compared run 08a's views on both sides, since `make
eco-handoff` had not written the views again since run 08a; `d1cec65` mends that
(`runs/r10_eco_route_check.rst`). See Release 1.1 below for what is open.

**Register-file checks with the derate: SIGNOFF PASS for all three releases** (run 13a,
`runs/r13_regfile_checks.rst`). The constraints had derated only the register files' delays, so every setup and
hold check into a macro pin read the Liberty's 50 ps instead of the specification's 55 ps. Sign-off, the
hand-off SDCs and the clock check now read `constraints/regfile_checks.sdc` after each mode's SDC, and the
clock check fails unless every register-file check is 55 ps (it failed with the old constraints). In a clone
of `e43690f` beside the locked limits, with an empty `build/` and HOME, the three final databases were rebuilt
and, after a fast-forward to `5cd8b7f` that changed no stage input, `make -j 3 release` ended `SIGNOFF PASS
lirone_pri: 30 passed`, `SIGNOFF PASS lirone_pri_eco: 31 passed` and `SIGNOFF PASS lirone_pri_spares: 31
passed`, with every own check passing but release 1.2's coverage. The `--release` run of each configuration on the same databases passed too (31, 32 and 32 checks), with the new fault `clocks_underated_regfile` caught in each. Hold at FF is +3.2 ps in
release 1.0 (+3.6 ps before, now at the model table's `waddr_in[3]`) and unchanged in releases 1.1 (+2.6 ps)
and 1.2 (+2.4 ps). The flow that built the layouts read each mode's SDC without the check derate, so that make
rebuilds them unchanged; its repair aimed at 50 ps on the register files' address and control pins.

**Both releases from a clean checkout** (run 10b): `make release` in a clean clone with an empty `build/`
rebuilt release 1.0 (`SIGNOFF PASS lirone_pri: 29 passed`, every figure equal to run 07b's), applied the ECO
and ended `SIGNOFF PASS lirone_pri_eco: 30 passed`, with figures equal to run 10a's, in 3 hours 51 minutes.
The clone was fast-forwarded from `ef03ebd` to `18f0101` during the run, by commits that change no stage
input (`runs/r10_eco_route_check.rst`).

**Release 1.2: SIGNOFF PASS, with own targets open** (runs 11a and 12b): 36 spare groups on run 10a's
database, with the stage scripts of `d54b60a`, ended `SIGNOFF PASS lirone_pri_spares: 30 passed` in run 11a
(`runs/r11_spares.rst`). The own checks pass on its database except the spare check's coverage, which
`signoff/pending` lists (`spare_coverage`) and which the sign-off command does not judge; setup at FF is
1.75 ps below release 1.1's, outside the 1 ps budget. See Release 1.2 below.

**All three releases from a clean checkout** (run 12b, `runs/r12_release.rst`): `make -j 3 release` in a
clean clone of `381da5b` beside the locked limits, with an empty `build/` and an empty HOME, rebuilt release
1.0 (`SIGNOFF PASS lirone_pri: 30 passed`), applied release 1.1 (`SIGNOFF PASS lirone_pri_eco: 31 passed`)
and release 1.2 (`SIGNOFF PASS lirone_pri_spares: 31 passed`) in 3 hours 21 minutes, with `lock` judged and
passing in each. `signoff run signoff/lirone_pri_spares.toml --release` on its database ended `SIGNOFF PASS
lirone_pri_spares: 32 passed`, with the record, the committed views and the eight planted faults. The own
checks pass on all three databases, but for release 1.2's coverage. The final DEF files equal those of runs
07b, 10a and 11a byte for byte, so those runs' figures hold. The first attempt, run 12a from `f39f9f6`,
stopped at release 1.1's hand-off, whose root did not link `spares/`; `381da5b` links it.

## Release 1.0

Release 1.0 hands `lirone_pri` to chip integration. Its design is commit `28391a0`, whose clean
`make signoff` is run 07b; the commits after it change documents only. `signoff run
signoff/lirone_pri.toml --release` on run 07b's database, from the checkout of `8ff6567`, ended with
`SIGNOFF PASS lirone_pri: 31 passed`, with the lock compared, the committed views equal to the built ones and
the six release faults of the project's own checks each caught.

| View | Size (run 07b) | Where |
|---|---|---|
| `lirone_pri.gds` | 62.5 MB | `build/handoff/`, from `make handoff` |
| `lirone_pri.v` | 5.9 MB | `build/handoff/` |
| `lirone_pri_slow.spef`, `_typical`, `_fast` | 69.7 MB each | `build/handoff/` |
| `lirone_pri.lef` | 54 kB | `handoff/` (committed) and `build/handoff/` |
| `lirone_pri_slow.lib`, `_typical`, `_fast` | 248 kB each | `handoff/` and `build/handoff/` |
| `lirone_pri_func.sdc`, `lirone_pri_shift.sdc` | 6.1 and 4.4 kB | `handoff/` and `build/handoff/` |
| `lirone_pri_pins.txt` | 26 kB | `handoff/` and `build/handoff/` |
| slice script | 21 kB in four files | `build/handoff/slices/`, from `flow/` and `scripts/` |

`doc/integration.rst` gives the outline, pins, power, clocks, resets, scan, timing views and what was run
on the views. What stays open at release is listed below; none of it is a failing check.

RTL freeze is declared. The RTL has stood unchanged since commit `3fecb14`, and from now on a change to it
needs a reason from a sign-off report, a review row or a failing test (lirone-PRI specification, RTL freeze).

Closed:

- Specification, interface document, integration notes and design review table (`doc/`).
- Reference model, golden vectors, RTL at four lanes (`LANES = 4`, nearest 50,000 placed cells; runs/r01),
  and the testbench. Every functional check passes in run 07b: all sixteen bench items, 100 % lines and
  branches, 29 of 30 mutants and 20 of 20 in control logic, gatesim on the synthesized and final netlists,
  equiv and rtl.
- The flow from synthesis to the final database with the fixed outline, and the hand-off views built by
  `make handoff` (GDS, LEF, netlist, SPEF and Liberty per corner, an SDC per mode with resolved port delays,
  the pin order and the slice script). The text views are committed in `handoff/`, and every sign-off run
  holds them equal to the ones just built.
- The lane front ends stand in their own columns, the clk register spread is 51 ps at SS (109 ps in run 06c),
  each register file leads its slice registers by at least 46 ps at FF, and the ECO stage had nothing to
  mend in run 07b (runs/r07).
- The project's own checks on the final database: the bit-slice check, the clock check, the Vt and utilization
  check, the floorplan and scan check, the scan shift simulation and the four-state run. Each is registered
  as a release fault that plants the bad input on which it must fail.
- CI (`.ci/run`, which calls `make ci`) passes on a clean checkout with an empty HOME; see the last line of
  Building and testing for the commit and time.

Open:

- Mutant 22 (`scan_en` inverted at the SE pin of lane 3's stage-7 clock gate) survives. Its only effect is
  that the gate also opens in cycles without a beat, and every reader of those registers is qualified by the
  beat's valid bit, so no port of the RTL shows it; the RTL has no scan chains. A bench checker bound into
  every clock gate catches it (30 of 30), but the sign-off command's design check refuses a bench that
  reaches inside the design, so it was not kept.
- The four multicycle paths on the clk scan ports in `func` are not proved by the sign-off command. Those
  from `scan_in` rest on the bench, which drives `scan_in` at random in every functional run and passes on
  the final netlist. Those to `scan_out` rest on the interface rule that `scan_out` is sampled only while
  `scan_en` is 1; no assertion inside the block can check what the chip samples.
- Synthesis merges equal registers across lanes: lane 0's valid and end pipeline serves all four lanes, and a
  few phase-word bits serve two. The worst setup path at SS (+4.0 ps) runs from lane 0's `valid_q[2]` into
  lane 1's phase accumulator. The RTL is frozen, so this stands.
- The architecture asks for LVT registers and clock buffers. Timing repair left 68 SLVT registers and clock
  gates (no SLVT clock buffer). The SLVT share (8.90 %) is far under the specification's 28 %.
- The ECO stage routes only the nets of changed cells and recovers from DRT-1231 by freeing the nets around
  the blocked pin. The router still passes over the whole die each iteration, so a small ECO is not faster
  than a whole reroute (runs/r07). In run 07b it changed nothing.
- DRC runs on the sign-off command's sample of 36 of the 174 windows. Four more draws on run 07b's database
  passed with 0 judged markers and brought the windows read to 104 of 174 (runs/r07); the other 70 were not
  read. Power and IR drop of the register files are estimates (4 mW each and their typical-only Liberty).
  The resolved SDCs in `handoff/` hold at SS only.
- The implementation flow of all three releases reads each mode's SDC without `constraints/regfile_checks.sdc`,
  so its hold repair aimed at 50 ps on the register files' address and control pins. The layouts meet the
  derated checks in sign-off with 3.2 ps to spare at FF; a new implementation should read the file in its
  stages as well.

## Release 1.1

Release 1.1 adds one read-only register, `INTEG_COUNT` at 0x018, which counts the integrations whose
saturation counts have latched since the compute reset, so that software can tell whether `BEATS`,
`SEQ_ERRORS` and the `SAT_COUNT` words belong to one integration (lirone-PRI interface, Counts of one
integration). It is made as a functional ECO on release 1.0's final database, and release 1.0's RTL, bench,
constraints and flow are unchanged, so `make signoff` still rebuilds and signs off release 1.0.

![The ECO's area after routing](doc/eco_layout.png)

The picture shows the ECO's area in run 10a's final database, drawn by `make eco-image`: release 1.0's cells
in grey, the 200 new cells in red, and the wiring of the 331 routed nets (M2 blue, M3 green, M4 orange, M5
purple, M6 teal).

- The RTL and bench changes are patches in `eco/`, which make applies to a copy in `build/eco/src`. The
  copy's synthesis is the reference netlist of `signoff/lirone_pri_eco.toml`.
- `make eco-signoff` runs the ECO as stages on release 1.0's final database, then builds the hand-off
  views, runs the own checks on the ECO's database and the sign-off run. `make release` runs
  `make signoff` and then `make eco-signoff`.
- `eco/cones.tcl` copies the count's cone from the reference netlist by register name, and
  `eco/rectify.tcl` puts a NOR and an OR gate in front of each read-value register, since release 1.0's
  read multiplexer gives 0 at the new index. `eco/place.tcl` places the new cells with every release 1.0
  cell locked, gives the count its own clock gate and buffer and joins its flip-flops to chain 10.
- `eco/route.tcl` routes only the changed nets in a scratch session that holds every other net's wiring as
  FIXED wiring, which the router checks new wiring against with every rule, and splices them back. Held
  nets whose wiring lies on a new cell, and those that a marker names, are freed. After the router's
  passes its checker runs again over the changed nets' area, since the router does not report a marker
  between a held wire and a new cell's pin; a held net that such a marker names is freed too. `eco/repair.tcl`
  repairs timing with Vt swaps and hold buffers, `eco/fill.tcl` fills the rows, and release 1.0's
  `flow/finish.tcl` writes the GDS and views in the ECO's own root.
- Run 10a (`runs/r10_eco_route_check.rst`), with the stage scripts of commit `ef03ebd` on run 07b's
  database: 200 cells added (goal at most 396), none removed, resized or moved, 331 nets rerouted (goal at
  most 499). The routing stage freed 78 held nets, routed in one session with no marker left, and left
  every other held net's wiring unchanged. Slack at SS is +4.0 ps setup and +15.2 ps hold, at TT +223.4
  and +7.9 ps, at FF +288.7 and +2.6 ps (release 1.0: +4.0, +14.7; +224.0, +7.9; +288.2, +3.6), TNS 0.
  Four count flip-flops are SLVT, against the architecture's LVT registers, to close the count's carry
  chain at SS (+12.3 ps). Register-file leads, bank nets, IR drop (1.15 % VDD, 1.22 % VSS) and power
  (104.8 mW) are as in release 1.0, the SLVT share is 8.93 % (8.90 %), and all 16 chains shift (chain 10
  now 437 flip-flops).
- Sign-off: `signoff run signoff/lirone_pri_eco.toml --record` passed 29 checks, and its routing check
  found no marker and failed only because the pending row had nothing left to cover; `c2d6085` removes the
  row. The release run from `18f0101` then passed all 32 checks: equivalence with the patched RTL's
  netlist, LVS, routing, DRC on its 36 drawn windows, frozen, the goals, gate simulation, slack, IR, the
  record of run 10a (18 of 18 figures), the committed views of run 10a's database and the six planted
  faults. The own checks pass on the ECO's database.
- The hand-off text views of release 1.1 are in `handoff/release-1.1/`, apart from release 1.0's in
  `handoff/`. The GDS, netlist and SPEF are in `build/eco/handoff/` after `make eco-handoff`.

Run 08a (`runs/r08_eco.rst`) made the same change by copying the read multiplexer whole, which swept 297
release 1.0 gates and rerouted 1,030 nets, and by holding the other nets as special wiring, which left M2
shorts and corner-spacing markers in the ECO area. Run 09b (`runs/r09_eco_rectified.rst`) rectified the
read-value registers in place and routed against fixed wiring, and its sign-off failed on eight M2
end-of-line markers between held wires and new flip-flops' pins, which the router had not reported.
Run 10a replaces both.

Open for release 1.1:

- DRC: the release run draws 36 windows of 10 um of 174, which hold 33 of the ECO's 197 new cells. Five
  DRC-only runs with other seeds passed with no judged marker; with the release run's draw they cover 112
  windows and all 197 new cells. 62 windows, away from the ECO, were judged in no run of release 1.1.
- Hold at FF fell from +4.0 to +2.6 ps at `u_dump.push_last_q` (+3.6 ps worst in release 1.0): its capture
  clock comes 1.39 ps later, since the ECO's wiring runs beside the clock nets of its branch and adds up
  to 0.7 fF to them. It stays above the repair stage's 2 ps floor and was left.
- The bench cannot see a count that steps one edge early or late, and no run counts past 304, so a fault of
  the RTL in either would pass it. Equivalence holds the netlist to the RTL only.
- Run 10b's clone moved from `ef03ebd` to `18f0101` while it ran (no stage input changed), and its `lock`
  check was not applicable there, having no locked folder beside it.
- The finish stage's own report, with both corners in one session, reads -1.1 ps of hold at FF at
  `vis_valid`, since the SDC's reference register for the input budget changes with the ECO; sign-off,
  one corner a session, reads +4.2 ps there.
- Mutant 22 survives as in release 1.0.

## Release 1.2

Release 1.2 adds spare cells for metal-only changes after tape-out, as a placement-only ECO on release 1.1's
final database, and changes nothing else (lirone-PRI specification, Release 1.2). Release 1.0's and 1.1's
RTL, bench, constraints, flow and ECO stage scripts are unchanged, and the function is release 1.1's. `381da5b`
adds `spares/` to the links of release 1.1's own root in `eco/eco.mk`, so that its hand-off sub-make can read
the Makefile; no stage input changed.

![The spare groups](doc/spare_layout.png)

The picture shows run 11a's final database, drawn by `make spare-image`: release 1.1's cells in grey, the
spare cells in red (the tie cells are not drawn) and the wiring of the 46 routed nets.

- Figures come from run 11a (`runs/r11_spares.rst`): the spare stages of `d54b60a` on run 10a's database, then
  `make spare-handoff-commit spare-checks` and `signoff run signoff/lirone_pri_spares.toml --record`. Run 12b
  (`runs/r12_release.rst`), the clean `make release` of `381da5b`, rebuilt the same final DEF byte for byte and
  signed off all three releases; its `--release` run of release 1.2 ended `SIGNOFF PASS lirone_pri_spares: 32
  passed`.
- 36 groups of 13 LVT cells: 72 `SDFHx1`, 72 `NAND2x1`, 72 `NOR2x1`, 72 `INVx1`, 36 each of `AOI22x1`,
  `OAI22x1`, `XOR2x1`, `BUFx2` and `TIELOx1`, named `spare_gNN_KIND_K`. Groups 01 to 12 are in the west block
  and six in each lane column, one of them in the slice channel above the bit-slice rows. Every input is on
  its group's tie net and every output is open.
- `make spare-signoff` runs the stages (`spares/`), the hand-off, the own checks and the sign-off run.
  `spares/place.tcl` places each group where no held M1 or M2 wiring lies within spacing of its cells'
  shapes, away from the thin paths' nets. Release 1.1's routing stage routes the 36 tie nets with every
  other net held. It freed 10 held nets, whose M2 wire ends stood within the end-of-line keep-out of six
  spare flip-flops, and routed 46 nets in two sessions with no marker left. Every other held net kept its
  wiring.
- Frozen against release 1.1: 468 cells added (goal at most 936), 0 moved, removed or resized, 46 of the
  block's 50,189 nets rerouted (goal at most 72). Utilization 62.43 % (62.02 %).
- Slack at SS +4.0 ps setup and +15.1 ps hold, at TT +223.3 and +7.7 ps, at FF +287.0 and +2.4 ps, TNS 0
  (release 1.1: +4.0, +15.2; +223.4, +7.9; +288.7, +2.6). Register-file leads 46.1 to 57.8 ps at FF, longest
  bank net 12.35 um, IR drop 1.22 %, power 104.81 mW at TT, SLVT share 8.85 %.
- `scripts/check_spares.tcl` reports the spares by kind, each group's box and region, the coverage, each
  group's distance to the nearest ungated `clk` and `hclk` leaf, the ties, the open outputs and the
  keep-outs. The floorplan and scan check leaves out exactly the 72 tied spare flip-flops. Both are release
  faults of `signoff/lirone_pri_spares.toml`, with a bad tie and a spare flip-flop on a function net.
- The hand-off of release 1.2 is in `handoff/release-1.2/`: the LEF, Liberty per corner, SDC per mode, pin
  order and the spare list `lirone_pri_spares.txt` (name, cell, group, x, y), which `scripts/spare_list.tcl`
  writes from the final database. The GDS, netlist and SPEF are in `build/spares/handoff/` after
  `make spare-handoff`.
- DRC: `make spare-drc-draws` runs DRC-only draws with other seeds, and `make spare-drc-windows` counts the
  windows that the sign-off run and the draws read (`scripts/drc_windows.py`). The sign-off run and 171
  draws (seeds 1 to 171) passed with no judged marker and read 173 of the 174 windows.

Open for release 1.2:

- Coverage: 87 cells lie more than 25 um from every group, at worst `output4136` at 27.59 um, at the west
  block's south edge and lane 0's channel floor. No group box meets the held-wiring rule within 24 um of
  them, and three placements missed (`signoff/pending`, `runs/r11_spares.rst`).
- Setup at FF in `func` is 1.75 ps below release 1.1's, over the 1 ps budget, because the SDC's reference
  register for the port budgets moved with a 0.008 ps shift of the mean `clk` arrival. The same shift takes
  `vis_valid` to +2.4 ps of hold at FF. The pick was a near tie (0.0007 against 0.0009 ps from the mean), and
  the mean rose with the coupling of clock nets that cross spare groups, such as 0.12 fF on a lane 1 leaf
  over group 20 (`scripts/clock_arrivals.tcl`, `scripts/arrival_shift.py`, `runs/r11_spares.rst`). One
  placement was measured; a rule that keeps groups out from under clock wiring was not tried.
- Four west-block groups and lane 1's channel group stand within the thin paths' clock-net clearance, and
  one within their data-net clearance, since no other box fitted there.
- DRC: window (4,0), x 39.8 to 49.8 um and y 0 to 9.6 um over lane 0's bank B, was read by none of the
  172 draws (`runs/r11_spares.rst`). No spare cell lies in it.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's self-tests and regenerates the golden
vectors, the sign-off command's lock, design, bench, mutants and coverage checks on release 1.0's RTL and,
beside them, lock, design, bench and mutants on release 1.1's patched copy, then the test of the ECO
route's marker reader on good and broken reports (`make eco-markers-test`), the test of the DRC window count
(`make drc-windows-test`), the four-state reset run, synthesis through placement, the early sign-off of the placed database, and the floorplan and scan check.
On a clean checkout of `ea95098` with an empty HOME it passed in 20 min 44 s, beside run 13a's ECO routing,
most of it placement and the mutants (`1a7e4e6` took 19 min 14 s).

| Command | What it does |
|---|---|
| `make test` | lock, design, bench, mutants and coverage on the RTL |
| `make place` | synthesis (OpenROAD-flow-scripts), floorplan, macros, pins, grid, scan, slices, placement |
| `make finish` | clock tree, routing, ECO and the final database with its GDS, LEF, netlist and SPEF |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, LEF, Liberty per corner, netlist, SPEF per corner, an SDC per mode with the port delays resolved, the pin order and the slice script |
| `make handoff-commit` | `make handoff`, then copies the LEF, Liberty, SDC and pin order into `handoff/` to be committed |
| `make signoff` | everything above, the own layout checks, the scan and four-state runs and the whole sign-off run (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make image` | the layout picture `doc/layout.png` from the final database |
| `make eco-test` | lock, design, bench and mutants of release 1.1's patched copy (part of `make ci`) |
| `make eco-markers-test` | the ECO route's marker reader and sorter on good and broken reports (part of `make ci`) |
| `make eco-signoff` | release 1.1: the ECO stages on release 1.0's final database, its views, own checks and sign-off |
| `make eco-handoff-commit` | release 1.1's hand-off views, with the text views copied into `handoff/release-1.1/` |
| `make eco-image` | the picture of the ECO's area, `doc/eco_layout.png` |
| `make spare-signoff` | release 1.2: the spare stages on release 1.1's final database, its views, own checks and sign-off |
| `make spare-handoff-commit` | release 1.2's hand-off views and spare list, copied into `handoff/release-1.2/` |
| `make spare-drc-draws` | DRC-only draws with the seeds of `SPARE_DRC_SEEDS`, each in its own folder |
| `make spare-drc-windows` | the DRC windows that release 1.2's sign-off run and draws read, counted |
| `make spare-image` | the picture of the spare groups, `doc/spare_layout.png` |
| `make drc-windows-test` | the window count on small good and broken draws (part of `make ci`) |
| `make release` | `make signoff`, `make eco-signoff` and `make spare-signoff`; with `-j 3` each release's stages run beside the last one's sign-off |

Each stage saves a database under `build/flow/stages/` and reruns only when the content of its inputs changes.
`build/` is never committed.

The tools the project needs are the machine's sign-off command `signoff` (only SIGNOFF PASS is signed off),
OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout with its Python module, Tcl's shell `tclsh` (which `.ci/run` installs where it is missing) and Python 3 with its standard
library.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench and the SRAM models |
| `model/` | the bit-exact reference model and the golden-vector generator |
| `tests/` | golden vectors, the four-state reset run, the scan shift simulation, the tests of the ECO route's marker reader and of the DRC window count |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | synthesis settings and the OpenROAD Tcl of every stage, the pin order |
| `scripts/` | own layout checks (slices, floorplan, clocks, Vt mix, spares), the spare list, the DRC window count, the worst-path report and the layout pictures |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | specification, interface, design review, integration notes |
| `handoff/` | the committed text views for chip integration, written by `make handoff-commit`, release 1.1's in `handoff/release-1.1/` and release 1.2's with the spare list in `handoff/release-1.2/` |
| `eco/` | release 1.1: the RTL, bench and design patches, the ECO's stage scripts, the rectification of the read value and the nets that routing frees up front |
| `spares/` | release 1.2: the spare stages and their make rules |
| `runs/` | the run table, the records of runs that decided something, and `signoff.csv` written by `signoff run --record` |
