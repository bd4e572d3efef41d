# lirone-PRI

lirone-PRI is the phase-rotating visibility integrator of a radio-astronomy correlator chip. It takes short
visibility sums from the cross-multiply array, counter-rotates each by its baseline's fringe phase and adds it
into a long integration held in SRAM, so that a phase-center shift holds over long averages. This repository
hardens one engine, `lirone_pri`, as a flat ASAP7 block at 1.0 GHz: four lanes, nine SRAM macros, an AHB-Lite
slave on a 250 MHz fabric clock, and datapath registers placed in bit slices beside the SRAM data pins.

![lirone_pri after routing and ECO](doc/layout.png)

The picture shows the final database of run 06c (288.9 x 57.8 um) without its fill, drawn by `make image`
(`scripts/layout_image.py`): LVT cells in blue, SLVT cells in orange, the macros in grey and the M7 straps in
green. The model table stands in the west block on the left, then four lane columns follow, each with bank B
(mirrored) and bank A on the south edge facing each other across the slice channel. The east end of the
last column is still empty.

## Targets and results

Figures come from run 06c (`runs/r06_signoff.rst`): the flow of commit `d6bddd8` run by make from placement
to the final database, the project's checks on it, and `signoff run signoff/lirone_pri.toml` on it. Slack is
given for the worse of the two modes, `func` and `shift`, at each corner: SS (0.63 V, 100 C), TT and FF.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Compute clock | 1.0 GHz | setup +10.7 ps at SS, +217.9 ps at TT, +283.1 ps at FF; TNS 0 | signoff slack |
| Fabric clock | 250 MHz | met in both modes at every corner | signoff slack |
| Hold | 8 ps uncertainty | +2.6 ps at SS, +3.9 ps at TT, +1.4 ps at FF; TNS 0 | signoff slack |
| Throughput | 128 cycles a sweep of 512 bins | 128 (`bench_sweep_cycles`) | signoff bench, goals |
| Write latency | at most 12 cycles | 9 (`bench_write_latency_cycles`) | signoff bench, goals |
| Bit-exactness | against the reference model | 1,536 of 1,536 words of `tests/cases/golden` | `+test=golden` |
| Coverage | 90 % lines and branches | 100 % and 100 % | signoff coverage |
| Mutants | 85 % of 30, 70 % of 20 in control | 29 of 30, 20 of 20 | signoff mutants |
| Outline | fixed after this run | die 288.900 x 57.780 um, core 284.580 x 53.460 um | signoff placement |
| Placed cells | about 50,000 | 50,339 (42,979 synthesized) | signoff placement |
| Utilization | 54 % at the start | 53.9 % at the floorplan, 62.4 % final | signoff placement |
| SLVT share | at most 28 % of cells | 8.97 % | `scripts/check_vt.tcl` |
| Static IR drop | at most 2 % a rail | 1.14 % VDD, 0.96 % VSS | signoff ir |
| Power | | 105.3 mW on `test=workload` at TT, 1.27 mW of it leakage | signoff power |
| Routing | no overflow, no DRC | overflow 0, 0 router markers, 0 judged DRC markers | runs/r06, signoff drc |
| Clock | skew at the port registers within 50 ps | 21.7 ps; clk insertion 453 ps at SS, register spread 109 ps | signoff clocks |
| Register-file lead | at least 35 ps at FF | 35.8 to 50.7 ps | `scripts/check_clocks.tcl` |
| Bank data nets | under 20 um, registers at their sites | 2,192 of 2,192 at their sites; 1,024 nets, longest 12.98 um | `scripts/check_slices.tcl` |
| Scan | 16 chains | all 16 (6,168 flops) shift on the final netlist | `tests/scan` |

## Status

**SIGNOFF PASS** (run 06c): all 28 applicable checks of `signoff run signoff/lirone_pri.toml` pass in both
modes at every corner, and `runs/signoff.csv` holds its figures. No item is pending.

RTL freeze is declared. The RTL has stood unchanged since commit `3fecb14`, and from now on a change to it
needs a reason from a sign-off report, a review row or a failing test (lirone-PRI specification, RTL freeze).

Closed:

- Specification, interface document and design review table (`doc/`), with the rows of both reviews.
- Reference model, golden vectors, RTL at four lanes (`LANES = 4`, nearest 50,000 placed cells; runs/r01),
  and the testbench. Every functional check passes in run 06c: all sixteen bench items, 100 % lines and
  branches, 29 of 30 mutants and 20 of 20 in control logic, gatesim on the synthesized and final netlists,
  equiv and rtl.
- The flow from synthesis to the final database, GDS (KLayout), LEF abstract, netlist, SPEF, and a Liberty
  view for each of SS, TT and FF, each written in a session of its own (`make handoff`).
- The project's own checks on the final database: the bit-slice check (seen to fail on the clock-tree
  database and on a database with a stray buffer on a bank net), the clock check (seen to fail on run 06b's
  database, where lane 2's bank B leads by 32.6 ps at FF), the Vt and utilization check (seen to fail with
  its limit lowered to 60 %), the floorplan and scan check, the scan shift simulation and the four-state run.
- CI (`.ci/run`, which calls `make ci`) passes on a clean checkout of `d6bddd8` with an empty HOME, in 14 min 06 s.

Open:

- The surviving mutant 22 (scan_en inverted at the SE pin of lane 3's accumulate-stage clock gate) leaves that
  gate always open and changes no output. The sign-off command set it aside without a proof.
- The four multicycle paths on the clk scan ports in `func` are not proved by the sign-off command. Those
  from `scan_in` rest on the bench, which now drives random values on `scan_in` in every functional run with
  every check passing, and on the rtl and equiv proofs with scan_en at 0. Those to `scan_out` rest on the
  rule that nothing samples `scan_out` outside shift; no assertion checks it.
- The architecture asks for LVT registers and clock buffers. Timing repair left 94 SLVT registers and clock
  gates, and the ECO swapped one clock buffer (`clk_macro_3`) to SLVT for lane 2's register-file lead. The
  SLVT share (8.97 %) is far under the specification's 28 %.
- The clk register spread is 109 ps at SS, against 48 ps before the clock tree gave far sinks their own buffer
  (runs/r06). Hold at FF is +1.4 ps at lane 2's bank B, the smallest lead.
- The ECO stage routes the whole block again (52 minutes), since routing only the changed nets stopped with
  DRT-1231.
- DRC ran on the sign-off command's sample of 36 of 174 windows; power and IR drop of the register files are
  estimates (4 mW each and their typical-only Liberty).
- The east end of lane 3's column, about 21 um, is empty.
- CI takes about 14 minutes, most of it placement.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's self-tests and regenerates the golden
vectors, the sign-off command's lock, design, bench and mutants checks, the four-state reset run, synthesis
through placement, the early sign-off of the placed database, and the floorplan and scan check.

| Command | What it does |
|---|---|
| `make test` | lock, design, bench and mutants on the RTL |
| `make place` | synthesis (OpenROAD-flow-scripts), floorplan, macros, pins, grid, scan, slices, placement |
| `make finish` | clock tree, routing, ECO and the final database with its GDS, LEF, netlist and SPEF |
| `make handoff` | the hand-off views: GDS, LEF, Liberty per corner, netlist and SPEF (the SDCs are in `constraints/`) |
| `make signoff` | everything above, the own layout checks, the scan and four-state runs and the whole sign-off run |
| `make image` | the layout picture `doc/layout.png` from the final database |

Each stage saves a database under `build/flow/stages/` and reruns only when the content of its inputs changes.
`build/` is never committed.

The tools the project needs are the machine's sign-off command `signoff` (only SIGNOFF PASS is signed off),
OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout and Python 3 with its standard library.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench and the SRAM models |
| `model/` | the bit-exact reference model and the golden-vector generator |
| `tests/` | golden vectors, the four-state reset run, the scan shift simulation |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | synthesis settings and the OpenROAD Tcl of every stage, the pin order |
| `scripts/` | own layout checks (slices, floorplan, clocks, Vt mix) and the layout picture |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | specification, interface, design review |
| `runs/` | the run table, the records of runs that decided something, and `signoff.csv` written by `signoff run --record` |
