# Qeshm-UBD

Qeshm-UBD is the DOCSIS 4.0 OFDMA upstream burst demultiplexer of a CMTS chip, which carries two instances of it, each serving 48 upstream channels. It takes the decoded LDPC codewords of its channels on a 256-bit AXI4-Stream, checks each codeword against its grant, joins the codewords of each burst into one byte stream without the 8-byte segment header, checks that header's HCS and sequence number, and sends the bursts to the MAC's reassembly on a second 256-bit AXI4-Stream. MAP loads, register writes and register reads arrive on a 64-bit AXI4-Stream pair in the scheduler's clock domain. The block is one flat level, `qeshm_ubd`, in ASAP7 at 1.0 GHz, with 20 SRAM macros.

![Routed layout of run R20, cells and macros](runs/r20-final.png)

## Status

The RTL was changed after the freeze at `850efbd`: a configuration command now waits behind the codewords that the ingress buffer accepted before it, a `MAP_ENTRY` reads its old entry only where that entry can be in use, and write-queue admission counts only codewords 0 that may be accepted (specification, RTL freeze). The testbench's `mapload`, `header` and `review` runs hold the cases that failed before the change, and the bench, mutants, coverage and `make formal` pass on it. Its first layout, R25 (`runs/r25-new-rtl.rst`), has been routed with no router violation and had reached the routed ECO when this was written; it has no sign-off run, views or own checks yet. Everything below about layouts, release 1.0 and sign-off is of the RTL at `3cfe102`, which the current RTL replaces. Three other changes wait for that new layout: the timing views are now written on each corner's extracted parasitics of the final layout (`make views`), shift mode now leaves `scan_mode` free so that the flops behind clock gates (2,674 in R20) are timed, and the locked limits now give each macro 0.001 mW, so the power and IR checks may run. None of the three has run on a layout yet.

Release 1.0 is the release build R23 at commit `541f6a7`: `make signoff SIGNOFF_ARGS=--record` in a clean checkout whose build folder began empty, which rebuilt revision A from the RTL, ran revision B's ECO on A's new database, and ran the whole sign-off run and the project's own checks of each (`runs/r23-release-build.rst`). Neither revision is signed off. Revision A ends SIGNOFF OPEN with 25 checks passed and revision B SIGNOFF OPEN with 26 passed; in both only the power and IR checks are open, as 'tool:' rows, since the command refuses the locked macro power of 0, and `signoff run --release` fails both on those two rows. `make own-checks` and `make own-checks-b` pass, the IR drop among them. The RTL was frozen at `3cfe102` and changed after the freeze at `850efbd`, and the outline is fixed in the flow's settings: a core of 244.566 x 244.620 um in a die of 60,887 um2.

- R23 was stopped once, in A's routed ECO, by the end of a session; the same command, run again in the same checkout, resumed it from that stage by the stages' content stamps. No OpenROAD session died. Lock is not applicable in that checkout, since no locked copy lies beside it; `signoff lock` in the working tree passes.
- R23's final DEF files equal R20's (A) and B2's (B) byte for byte, and its 29 figures in `runs/signoff.csv` equal theirs row for row.
- Release 1.0 was first declared on R21 at `48d6c9a` (`runs/r21-release-build.rst`), which gave the same layouts, verdicts and figures, but whose B stage was started again by hand after OpenROAD aborted inside B's routed ECO. The abort's cause was then found and fixed: the ECO's procedures made wire decoders in SWIG's class form, whose Tcl command frees a later object given the same address, a double free that depends on the heap's history (`5125aa2`). `make check-flow-guards` shows the abort in three lines and scans the scripts for the form. R23 is the first clean build with the fix. One clean run cannot show that a fault seen only in some runs is gone.
- R24, a second clean build of the same command at `0ce6d11`, rebuilt revision A with no session dying and gave R20's `final.def` byte for byte, the same sign-off verdict and passing own checks (`runs/r24-release-build.rst`). Its revision B part never finished, since the build folder was lost before it could resume.
- The power and IR checks of both revisions stay open as 'tool:' rows. Version 1.6d refused the earlier locked macro power of 0 on every layout it was tried on (R20 to R22, B3 and B4). The locked limits now give 0.001 mW, which has not been tried on a layout yet. `make ir-check` and B's own IR check stand in for the drop.

A's layout and sign-off figures below come from R20 (record `runs/r20-corner-spacing.rst`, sign-off figures in `runs/signoff.csv`), built from the RTL of `3cfe102` and the flow of commit `6685940`, whose checkout ran `make final`; the sign-off run read the pending list of `5e75d1a`. `make own-checks` on R20 ends PASS. B's figures come from B2, built by `make b-signoff SIGNOFF_ARGS=--record` from the flow of `c619558` on R20's `final.odb`, with the stage's last steps run by hand after a tool fault (see its record). R23, the release build at `541f6a7`, gave the same two layouts, the same 29 sign-off figures and the same own-check figures, so every figure below is also release 1.0's. A CI trial on a clean clone of `e9134c0` (the current RTL, views and shift-mode constraints) with an empty HOME ran `.ci/run` in 17.2 min, beside R25's routed ECO, and finished without error (on `6cf09d5`, 25.6 min beside two sign-off runs; on `e4fc52e`, 26.5 min beside two sign-off runs; on `541f6a7`, 17.2 min beside a flow run).

| target | limit | measured | from |
|---|---|---|---|
| clock, clk_core at SS | 1.0 ns | setup slack +2.0 ps (`u_core.candidate_valid` to the drain registers); -19.2 ps before the swaps | R20 sign-off |
| clock, clk_sched at SS | 1.25 ns | met (+132.4 ps extracted) | R20 |
| setup at TT and FF, shift mode | met | +122.2 ps (TT), +182.9 ps (FF); shift +163.9 ps at SS | R20 sign-off |
| hold | met in both modes at every corner | +10.7 ps worst (FF, input `cw_tdata[41]`); +16.8 ps at TT, +22.5 ps at SS; shift mode then held `scan_mode` at 1, which left the 2,674 flops behind clock gates untimed | R20 sign-off |
| throughput | no ingress stall beyond one per burst end and one per command | `bench_excess_stall_cycles` = 0; the new stall cases hold a MAP load to 34 cycles and 20 `SEQ` writes to 20; a MAP load of a list that has carried bursts can take up to 31 - `CACHE_ENTRIES` cycles more beside first beats on its grant macro, as the interface states | bench at `850efbd` |
| first-word latency | at most 10 cycles | `bench_first_word_latency_cycles` = 9 | bench at `850efbd` |
| mutants, coverage | 26 of 30 and 14 of 20; 90% of lines and branches | 30 of 30 and 19 of 20 (the survivor proved to change no output); 100% of lines, 99.6% of branches | `signoff run --only mutants,coverage` at `850efbd` (R20 sign-off alike) |
| size | about 48,000 cells | 48,678 synthesized, 70,691 placed and routed | R20 sign-off |
| outline | 60,800 to 60,900 um2 of die, fixed at RTL freeze | 246.726 x 246.780 um, 60,887 um2; core 244.566 x 244.620 um | R20 sign-off |
| utilization | 48% | 47.25% | R20, own check |
| clock-tree slew | 100 ps at every pin, 60 ps at register clock pins at TT | 58.0 ps worst pin at SS; 54.7 ps at TT, at a grant macro's clock pin (R18: 73.4 ps) | R20, own check |
| port skew | registers on port paths within 50 ps of the mean | 38.0 ps at SS | R20 sign-off |
| max transition | 150 ps data | 124.3 ps worst (SS), 114.9 ps at TT | R20 sign-off |
| port buffers | a buffer between each port and logic | every port | R20 sign-off |
| IR drop | 2% per rail | 1.33% on VDD (9.31 mV), 0.97% on VSS (6.82 mV) at 90.4 mW; the command refuses the locked macro power | R20, `make ir-check` |
| DRC, LVS, antennas | clean | DRC clean on the 125 of 625 windows that the run drew (R19 had 94 corner spacings there); LVS clean, no short or open; the kit has no antenna rules | R20 sign-off |
| routing | no router violation | 0 in the sign-off router check (R19: 158); 0 in the routed ECO's own full-database check after its repair rounds | R20 sign-off |
| SLVT share | at most 35% of cells | 3.3% (2,299 of 70,691) | R20, own check |
| hold cells | at most 10% of cell area | 6.40% (8,799 hold cells) | R20, own check |
| free M7 tracks | every third track unused | 1,285 of 1,285 free | R20, own check |
| clock gating | throughout | 2,674 of 10,309 flops (25.9%) behind a gate; pipeline registers load through enables | `make clock-gating-share` |
| power | | the command refuses the locked macro power; R18's instance powers gave 90.3 mW at TT | R18 |
| release bars | nothing open at `signoff run --release` | A: 27 checks pass; B: 28 pass; in both only power and ir fail (the 'tool:' rows) | `signoff run --release` at `6cf09d5` on R22 and B4 (R23's layouts), side by side beside a CI trial; at `fc13072`, under the same load and before the configurations' patience setting, A's gatesim timed out |
| release 1.0 | SIGNOFF PASS of A and B from one clean `make signoff` | A: SIGNOFF OPEN, 25 passed; B: SIGNOFF OPEN, 26 passed; open only power and ir ('tool:' rows); own checks of both PASS | R23 at `541f6a7` (R21 at `48d6c9a` alike) |
| B: setup at SS | met at 30 ps of uncertainty | +1.06 ps (`x3_first_beat` to `drain_key[5]`); -3.8 ps before the swap step | B2 sign-off |
| B: hold | met with 10 ps of uncertainty at every corner | +5.6 ps worst (FF, input `cw_tdata[41]`); +17.5 ps at SS | B2 sign-off |
| B: max transition | 110 ps data | 104.5 ps worst (SS); B1 had 18 scan-enable pins at 120.8 ps | B2 sign-off |
| B: cells changed | at most 5% of A's 70,691 placed standard cells (3,534) | 174 (111 added, 63 resized, 0 moved), 0.25% | B2, `make b-count` and the sign-off goal |
| B: frozen logic, clock tree, pins, outline | unchanged | unchanged (frozen, 6 of 6 items); equivalent to the RTL and the synthesized netlist | B2 sign-off |
| B: own checks | as A's | reset, scan shift, clock slew (58.0 ps at SS, 54.7 ps at TT), SLVT 3.4% (2,379), hold cells 6.39%, utilization 47.27%, M7 (1,285 of 1,285 free), IR drop (1.33% on VDD, 0.97% on VSS) and the frozen layout (20 macros and 176,820 supply shapes as in A) pass, each with its bad case: `make own-checks-b` PASS | B2, `make own-checks-b` |

## Closed and open

Closed:
- RTL freeze, and the outline fixed as figures in the flow's settings; the floorplan stage still prints what a netlist would derive (specification, sections RTL freeze and Outline).
- Setup at SS. The routed ECO's last step swaps the flops of each short path to SLVT and the capture clock leaves to RVT where hold allows, which took R18's -17.9 ps (73 endpoints) to a pass (`runs/r19-closure.rst`).
- Every data port has a buffer at its pin, inserted before the timing-driven global placement and kept through repair; the floorplan check fails on a port without one within 10 um of its pin.
- The chip's bump array is fixed to the block's origin (VDD on every multiple of 50 um, VSS 25 um on), which the integration notes require, and the M8 straps repeat every 6.25 um (`runs/r17-ir-drop.rst`).
- The routed ECO that adds, resizes and moves cells (`make eco-cells`, part of `make final`) keeps the wiring of every net that it does not touch or release, routes in rounds that release the held nets left on markers, and counts each released net with its reason (`runs/r19-routed-eco.rst`). It moved the drivers of the two slow macro clock pins to the pins' side and repaired data slew to revision B's 110 ps.
- Routing, DRC and LVS of the routed ECO. Its router now reads a copy of the technology LEF whose spacing tables ask for the corner spacing, which it does not check against held nets otherwise; each round is checked on the whole database on the kit's own rules, and repair rounds route again only the nets on that check's markers. R20's check went from 46 markers after the first round to 0, and the sign-off router check, DRC and LVS pass (`runs/r20-corner-spacing.rst`). M2 beside the macros' edges is blocked in the ECO's routing, which ends the via beside `g_bank[9]`.
- The misfit run drives every channel counter through bits 14 and 15, which catches both top-bit survivors; the one survivor left in the G2 lookup changes no output, and `make formal` proves it (specification, section Formal proof).
- The share of flops behind a clock gate is measured (`make clock-gating-share`): 2,674 of 10,309 (25.9%). This part of the clock-gating requirement is not met, because the pipeline registers load through enable multiplexers (specification, section Clock gating).
- The input paths' lost hold margin is explained and fixed at its cause (`runs/r17-hold-margin.rst`).
- The misfit run's gate-level time. Alone it takes about 11 minutes, and beside another sign-off run and a CI trial about 20, which timed out two of its seeds at the command's 20-minute limit. Both sign-off configurations set `patience = 2`, and under the same load A's and B's release runs then passed gatesim, 24 of 24 each (`runs/r23-release-build.rst`, Release bars).
- Revision B's setup and slew misses of its first round on R20 (-3.83 ps at SS, 18 scan-enable pins at 120.8 ps). B's edits release the fanout trees' dont_touch nets to its slew repair, and a swap step after the routed ECO (`flow/eco_swap_b.tcl`) takes short paths' flops and slow drivers to SLVT of the same footprint, keeping each swap only where hold through the cell stays above 3 ps (`runs/r20-revision-b.rst`). The swaps of sink flops pass the frozen clock-tree check.
- Revision B's constraints, sign-off configuration, stage (`make b-stage`), views (`make b-views`) and own checks (`make own-checks-b`, with a frozen-layout check of the macros and every supply shape, each check with its bad case), all run by `make signoff` after A.
- The swap step's hold check after the swaps (`check_swap_hold` in `flow/eco_swaps.tcl`) is a flow guard: `make check-flow-guards` shows it passing an unchanged placed database and stopping (FLW-0091) when the cells of its worst hold path are taken to SLVT (-18.2 ps to -20.8 ps). Moved into a procedure, B's swap step chose the same 39 swaps on B2's routed ECO as before.
- The OpenROAD aborts inside revision B's routed ECO (B2 at its exit, R21 after its third round, "double free or corruption") came from the ECO's wire procedures, which made decoders and encoders in SWIG's class form; `5125aa2` makes them with `odb::new_*`. B3, B's stage at `5125aa2` on R20's database, ran to its end with no session dying and gave B2's `final.def` byte for byte, SIGNOFF OPEN with 28 checks passed (power and ir open) and `make own-checks-b` PASS (`runs/r21-release-build.rst`, Cause of the abort). One clean run cannot show that a fault seen only in some runs is gone; the three-line case in `make check-flow-guards` shows its mechanism. Each of B's ECO sessions also runs once more when it dies by a signal or outlasts three hours (`flow/retry_signal.sh`, its four cases flow guards). Revision A's stage at `5125aa2` (R22, `make final` in the working tree, rerun by its content stamps from the routed ECO's plan) ran its four rounds, repair rounds and swaps with no session dying, and gave R20's `final.def` byte for byte, with the same swap list. Its whole sign-off run ended SIGNOFF OPEN with 26 checks passed (power and ir open) and wrote A's 14 figures to `runs/signoff.csv` unchanged, and `make own-checks` passed. B4, B's stage run again at `5761787` on R22's database, again had no session dying and gave B2's `final.def` byte for byte (174 of 3,534 cells), and its sign-off run ended SIGNOFF OPEN with 27 checks passed (power and ir open) and B's 15 figures unchanged, and `make own-checks-b` on it passed (IR 1.33% VDD, 0.97% VSS). R23, the clean release build at `541f6a7`, rebuilt both revisions from the RTL with no session dying, and gave R20's and B2's `final.def` byte for byte (`runs/r23-release-build.rst`).
- The specification, the port and register contract, the integration notes and the design review table (rows D1 to D10), a Python reference model and two Murphi models, the self-checking testbench of 12 runs with mutants and coverage in CI, and the project's own checks, each shown failing on a broken input.

Open, and listed in `signoff/pending`:
- Power and IR of A and of B: 'tool:' rows, since the command refused the earlier locked macro power of 0 and the new locked 0.001 mW has not run on a layout yet; `make ir-check` stands in for A, and the IR check of `make own-checks-b` for B.

Open, not listed:
- The layout of the current RTL: R25 of revision A had reached the routed ECO (setup -37.9 ps at SS and hold +8.7 ps at FF on its extracted wires before repair); its repair, swaps, views, sign-off and own checks, and revision B's ECO on it, are still to run. Until then no layout, view or sign-off figure is of the current RTL.
- Shift-mode timing of the flops behind clock gates and the timing views on extracted parasitics: both are in the flow and constraints, and neither has run on a layout.
- A MAP load of a list that has accepted a codeword 0 since its last load still reads every old entry from its single-port grant macro, so beside first beats on that macro in every free cycle it can take up to 31 - `CACHE_ENTRIES` cycles more than its 34 (27 more measured at 4). The interface states this bound. Removing it would need a used bit per grant entry in flops (3,072).
- Sign-off of both revisions: release 1.0 went out with A and B at SIGNOFF OPEN, since the power and IR 'tool:' rows cannot pass while the command refuses the locked macro power of 0.
- Flat timing across a hierarchy does not apply while the design stays one flat level.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command; only its SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, SBY with ABC (`make formal`), KLayout's Python module (through `PYTHON_EXE`), and the ASAP7 platform of OpenROAD-flow-scripts. `make model` also needs Debian's `rumur`.

## Running it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/qeshm_ubd.toml --only lock,design,bench,mutants,coverage`, `make formal`, the flow through global placement with its guards and the floorplan check (`make ci-flow`), and `signoff run --early` on the placed database. Other targets:

| target | what it does |
|---|---|
| `make bench` | the testbench on the RTL through `signoff` |
| `make function` | bench, mutants and coverage |
| `make formal` | the grant resolver's operation invariants with SBY, and a false claim that must fail |
| `make place` | synthesis to detailed placement in `build/qeshm_ubd/` |
| `make final` | clock trees, repair, global and detailed routing, the routed ECO that adds cells, the Vt swaps and fill, to `build/qeshm_ubd/final.odb` |
| `make eco-cells` | the routed ECO that adds, resizes and moves cells, with its check and repair rounds, in `build/qeshm_ubd_eco/` |
| `make b-stage`, `make b-views` | revision B's ECO on A's final database (its edits, the routed ECO with its check and repair rounds, and the swap step), and its GDS, abstract and timing views, in `build/qeshm_ubd_b/` |
| `make own-checks-b` | the project's own checks on revision B, with the frozen-layout check |
| `make gds abstract views` | the GDS, the LEF abstract, and each corner's extracted SPEF and Liberty view of the final database |
| `make signoff` | revision A's layout, views, whole `signoff run` and `make own-checks`, then the same for revision B; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make own-checks` | the project's own checks and their bad cases, the IR check among them; a miss must be listed by name in `signoff/pending` |
| `make power-sources` | the feed points of the bump array on the final grid, into `signoff/qeshm_ubd.power.toml` |
| `make b-margins` | revision B's hold and transition misses on A's final layout, one corner a session |
| `make clock-gating-share` | the share of flops behind a clock gate, on the synthesized and final netlists |
| `make model` | the Murphi models and the reference model's self-tests |

Each stage of revision A writes a checkpoint and reruns only when the content of its inputs changes; revision B's stage follows make's file dates. The flow and the routed ECO's sessions run at 8 threads.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, macros, clock gates and synchronizers behind wrappers |
| `models/` | simulation models of the four SRAM macros |
| `tb/` | the testbench |
| `model/` | reference model and Murphi models |
| `formal/` | the grant resolver's invariants for SBY |
| `constraints/` | SDC for the functional and shift modes of revisions A and B, the flow and the timing views |
| `flow/` | Yosys, OpenROAD and KLayout scripts, one for each stage, and their make rules |
| `scripts/` | the project's own checks, the floorplan check, the IR check, the layout picture and the supply feed points |
| `signoff/` | sign-off configurations of A and B, locked limits, feed points and the list of open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | stimulus for the reference model and bad inputs for the project's own checks |
