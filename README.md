# Qeshm-UBD

Qeshm-UBD is the DOCSIS 4.0 OFDMA upstream burst demultiplexer of a CMTS chip, which carries two instances of it, each serving 48 upstream channels. It takes the decoded LDPC codewords of its channels on a 256-bit AXI4-Stream, checks each codeword against its grant, joins the codewords of each burst into one byte stream without the 8-byte segment header, checks that header's HCS and sequence number, and sends the bursts to the MAC's reassembly on a second 256-bit AXI4-Stream. MAP loads, register writes and register reads arrive on a 64-bit AXI4-Stream pair in the scheduler's clock domain. The block is one flat level, `qeshm_ubd`, in ASAP7 at 1.0 GHz, with 20 SRAM macros.

![Routed layout of run R25, cells and macros](runs/r25-final.png)

## Status

The RTL was changed after the freeze at `850efbd`: a configuration command now waits behind the codewords that the ingress buffer accepted before it, a `MAP_ENTRY` reads its old entry only where that entry can be in use, and write-queue admission counts only codewords 0 that may be accepted (specification, RTL freeze). The testbench's `mapload`, `header` and `review` runs hold the cases that failed before the change, and the bench, mutants, coverage and `make formal` pass on it.

Revision A of this RTL is signed off: R26 (`runs/r26-port-path.rst`) ends SIGNOFF PASS, with 27 checks passed and `signoff/pending` empty. R25 (`runs/r25-new-rtl.rst`) is `make final` in a clean checkout of `850efbd` whose build folder began empty, resumed by its stages' content stamps; its sign-off run missed setup at SS by 0.2 ps at one endpoint, a path from the input `burst_tready` whose flop and clock leaf the swap planner had already swapped. R26 is the same checkout at `d1506d5`, where the planner also slows the clock buffers above a capturing leaf once its flop and leaf passes have settled: `make final` reran the planner, the swaps and the final stage on R25's routed ECO, and kept two such buffers (BUFx12f, LVT to RVT). The checkout at `88a99e4` then ran `make gds abstract views` and the whole sign-off run with `--record`. Power and IR pass with the locked 0.001 mW for each macro. Shift mode times the flops behind clock gates and meets setup and hold at every corner. The timing views are written from each corner's extracted parasitics of the final layout. `make own-checks` on R26 ends PASS, each check with its bad case failing as it must.

Revision B of this RTL is not signed off. `make b-views` on R26's database ran to its end: 146 cells changed (0.21% of A's), the routed ECO's check at 0 markers, and the flow's report on B's constraints at -0.9 ps setup at SS, again on a path from `burst_tready` (into `burst_tdata[138]`), since B's swap step does not try the buffers above a leaf. B's whole sign-off run on R26 (`--record`, beside `make own-checks` of A and a CI trial) failed its slack check at -1.2 ps on that path, 1 of 23,010 endpoints, which `signoff/pending` now lists; its other checks and `make own-checks-b` had not ended when this was written. B's sign-off figures below are therefore B2's, on R20, a layout of the RTL at `3cfe102` that the current RTL replaces.

Release 1.0 is the release build R23 at commit `541f6a7` (`runs/r23-release-build.rst`), of the RTL at `3cfe102`: `make signoff SIGNOFF_ARGS=--record` in a clean checkout, with A and B at SIGNOFF OPEN and only the power and IR 'tool:' rows open. R21, R22 and R24 gave the same revision A layout byte for byte. The outline is fixed in the flow's settings: a core of 244.566 x 244.620 um in a die of 60,887 um2.

A's figures below come from R26's sign-off run (`runs/signoff.csv`, written by it) and `make own-checks` on R26. B's come from B2, built by `make b-signoff SIGNOFF_ARGS=--record` from the flow of `c619558` on R20's `final.odb` (`runs/r20-revision-b.rst`); R23 gave the same layout and figures. A CI trial on a clean clone of `4a9411a` with an empty HOME ran `.ci/run` in 20.7 min beside revision B's sign-off run and A's own checks, and finished without error; the commits after it change only `signoff/pending`, records and the README (on `052953d`, 22.4 min; on `73643f0`, 18.1 min).

| target | limit | measured | from |
|---|---|---|---|
| clock, clk_core at SS | 1.0 ns | met: setup slack +1.9 ps (`burst_tready` to `u_core.u_egress.tail_q[291]`); -23.0 ps before the swaps; R25 without the two upper buffers' swaps missed by 0.2 ps | R26 sign-off |
| clock, clk_sched at SS | 1.25 ns | met (+169.4 ps extracted) | R26, flow report |
| setup at TT and FF, shift mode | met | +115.4 ps (TT), +169.6 ps (FF); shift +134.1 ps at SS | R26 sign-off |
| hold | met in both modes at every corner | +8.8 ps worst (FF, a context-memory write address into its macro), in both modes; +20.5 ps at TT, +27.2 ps at SS; shift mode times the flops behind clock gates | R26 sign-off |
| throughput | no ingress stall beyond one per burst end and one per command | `bench_excess_stall_cycles` = 0; the new stall cases hold a MAP load to 34 cycles and 20 `SEQ` writes to 20; a MAP load of a list that has carried bursts can take up to 31 - `CACHE_ENTRIES` cycles more beside first beats on its grant macro, as the interface states | R26 sign-off (bench) |
| first-word latency | at most 10 cycles | `bench_first_word_latency_cycles` = 9 | R26 sign-off (bench) |
| mutants, coverage | 26 of 30 and 14 of 20; 90% of lines and branches | 30 of 30 and 19 of 20 (the survivor proved to change no output); 100% of lines, 99.6% of branches | `signoff run --only mutants,coverage` at `850efbd`; R26 sign-off passes both |
| gate-level simulation | every bench run on the synthesized and final netlists | 24 of 24 | R26 sign-off |
| size | about 48,000 cells | 48,824 synthesized, 69,842 placed and routed | R26 sign-off, flow report |
| outline | 60,800 to 60,900 um2 of die, fixed at RTL freeze | 246.726 x 246.780 um, 60,887 um2; core 244.566 x 244.620 um | R26 sign-off |
| utilization | 48% | 47.20% | R26, own check |
| clock-tree slew | 100 ps at every pin, 60 ps at register clock pins at TT | 58.7 ps worst pin at SS (a context memory's read clock); 55.5 ps at TT, at register clock pins too | R26, own check and sign-off |
| port skew | registers on port paths within 50 ps of the mean | 40.7 ps at SS (clk_core), 11.9 ps (clk_sched) | R26 sign-off |
| max transition | 150 ps data | 123.3 ps worst (SS), 119.3 ps at TT | R26 sign-off |
| port buffers | a buffer between each port and logic | every port | R26 sign-off |
| power | | 90.42 mW at TT on the workload run (macros at their Liberty power and the locked 0.001 mW) | R26 sign-off |
| IR drop | 2% per rail | 1.31% on VDD (9.2 mV), 0.85% on VSS (5.98 mV) at the bump array's feed points; `make ir-check`: 1.31% and 0.85% | R26 sign-off, own check |
| DRC, LVS, antennas | clean | DRC clean on the 125 of 625 windows that the run drew; LVS clean, no short or open; the kit has no antenna rules | R26 sign-off |
| routing | no router violation | 0 in the sign-off router check; 0 in the routed ECO's own full-database check after its repair rounds | R26 sign-off |
| SLVT share | at most 35% of cells | 4.3% (3,012 of 69,842) | R26, own check |
| hold cells | at most 10% of cell area | 5.89% (8,079 hold cells) | R26, own check |
| free M7 tracks | every third track unused | 1,285 of 1,285 free | R26, own check |
| clock gating | throughout | 2,674 of 10,316 flops (25.9%) behind a gate, in the synthesized and the final netlist; pipeline registers load through enables | R25, `make clock-gating-share` |
| release bars | nothing open at `signoff run --release` | not run on R26; on R23's layouts (RTL at `3cfe102`) only power and ir failed, as 'tool:' rows | `signoff run --release` at `6cf09d5` |
| B: setup at SS | met at 30 ps of uncertainty | +1.06 ps (`x3_first_beat` to `drain_key[5]`); -3.8 ps before the swap step | B2 sign-off |
| B: hold | met with 10 ps of uncertainty at every corner | +5.6 ps worst (FF, input `cw_tdata[41]`); +17.5 ps at SS; shift mode then held `scan_mode` at 1, which left the flops behind clock gates untimed | B2 sign-off |
| B: max transition | 110 ps data | 104.5 ps worst (SS); B1 had 18 scan-enable pins at 120.8 ps | B2 sign-off |
| B: cells changed | at most 5% of A's 70,691 placed standard cells (3,534) | 174 (111 added, 63 resized, 0 moved), 0.25% | B2, `make b-count` and the sign-off goal |
| B: frozen logic, clock tree, pins, outline | unchanged | unchanged (frozen, 6 of 6 items); equivalent to the RTL and the synthesized netlist | B2 sign-off |
| B: power and IR | as A's | not run: the command then refused the locked macro power of 0 | B2 sign-off |
| B: own checks | as A's | reset, scan shift, clock slew (58.0 ps at SS, 54.7 ps at TT), SLVT 3.4% (2,379), hold cells 6.39%, utilization 47.27%, M7 (1,285 of 1,285 free), IR drop (1.33% on VDD, 0.97% on VSS) and the frozen layout (20 macros and 176,820 supply shapes as in A) pass, each with its bad case: `make own-checks-b` PASS | B2, `make own-checks-b` |

## Closed and open

Closed:
- RTL freeze, and the outline fixed as figures in the flow's settings; the floorplan stage still prints what a netlist would derive (specification, sections RTL freeze and Outline).
- Setup at SS of revision A. The routed ECO's last step swaps the flops of each short path to SLVT and the capture clock leaves to RVT where hold allows, which took R18's -17.9 ps (73 endpoints) to a pass (`runs/r19-closure.rst`) and R20's -19.2 ps to +2.0 ps. On R25 it left -0.2 ps at one endpoint, a path from a port into an SLVT flop behind an RVT leaf. A pass after the flop and leaf passes now slows the clock buffers above the capturing leaf where hold below it stays above 8 ps; on R26 it kept two, and the sign-off run reads +1.9 ps (`runs/r26-port-path.rst`).
- Every data port has a buffer at its pin, inserted before the timing-driven global placement and kept through repair; the floorplan check fails on a port without one within 10 um of its pin.
- The chip's bump array is fixed to the block's origin (VDD on every multiple of 50 um, VSS 25 um on), which the integration notes require, and the M8 straps repeat every 6.25 um (`runs/r17-ir-drop.rst`).
- The routed ECO that adds, resizes and moves cells (`make eco-cells`, part of `make final`) keeps the wiring of every net that it does not touch or release, routes in rounds that release the held nets left on markers, and counts each released net with its reason (`runs/r19-routed-eco.rst`). It moved the drivers of the two slow macro clock pins to the pins' side and repaired data slew to revision B's 110 ps.
- Routing, DRC and LVS of the routed ECO. Its router now reads a copy of the technology LEF whose spacing tables ask for the corner spacing, which it does not check against held nets otherwise; each round is checked on the whole database on the kit's own rules, and repair rounds route again only the nets on that check's markers. R20's check went from 46 markers after the first round to 0, and the sign-off router check, DRC and LVS pass (`runs/r20-corner-spacing.rst`). M2 beside the macros' edges is blocked in the ECO's routing, which ends the via beside `g_bank[9]`.
- The misfit run drives every channel counter through bits 14 and 15, which catches both top-bit survivors; the one survivor left in the G2 lookup changes no output, and `make formal` proves it (specification, section Formal proof).
- The share of flops behind a clock gate is measured (`make clock-gating-share`): 2,674 of 10,316 (25.9%) on R25. This part of the clock-gating requirement is not met, because the pipeline registers load through enable multiplexers (specification, section Clock gating).
- The input paths' lost hold margin is explained and fixed at its cause (`runs/r17-hold-margin.rst`).
- The misfit run's gate-level time. Alone it takes about 11 minutes, and beside another sign-off run and a CI trial about 20, which timed out two of its seeds at the command's 20-minute limit. Both sign-off configurations set `patience = 2`, and under the same load A's and B's release runs then passed gatesim, 24 of 24 each (`runs/r23-release-build.rst`, Release bars).
- Revision B's setup and slew misses of its first round on R20 (-3.83 ps at SS, 18 scan-enable pins at 120.8 ps). B's edits release the fanout trees' dont_touch nets to its slew repair, and a swap step after the routed ECO (`flow/eco_swap_b.tcl`) takes short paths' flops and slow drivers to SLVT of the same footprint, keeping each swap only where hold through the cell stays above 3 ps (`runs/r20-revision-b.rst`). The swaps of sink flops pass the frozen clock-tree check.
- Revision B's constraints, sign-off configuration, stage (`make b-stage`), views (`make b-views`) and own checks (`make own-checks-b`, with a frozen-layout check of the macros and every supply shape, each check with its bad case), all run by `make signoff` after A.
- The swap step's hold check after the swaps (`check_swap_hold` in `flow/eco_swaps.tcl`) is a flow guard: `make check-flow-guards` shows it passing an unchanged placed database and stopping (FLW-0091) when the cells of its worst hold path are taken to SLVT (-18.2 ps to -20.8 ps). Moved into a procedure, B's swap step chose the same 39 swaps on B2's routed ECO as before.
- The OpenROAD aborts inside revision B's routed ECO (B2 at its exit, R21 after its third round, "double free or corruption") came from the ECO's wire procedures, which made decoders and encoders in SWIG's class form; `5125aa2` makes them with `odb::new_*`. B3, B's stage at `5125aa2` on R20's database, ran to its end with no session dying and gave B2's `final.def` byte for byte, SIGNOFF OPEN with 28 checks passed (power and ir open) and `make own-checks-b` PASS (`runs/r21-release-build.rst`, Cause of the abort). One clean run cannot show that a fault seen only in some runs is gone; the three-line case in `make check-flow-guards` shows its mechanism. Each of B's ECO sessions also runs once more when it dies by a signal or outlasts three hours (`flow/retry_signal.sh`, its four cases flow guards). Revision A's stage at `5125aa2` (R22, `make final` in the working tree, rerun by its content stamps from the routed ECO's plan) ran its four rounds, repair rounds and swaps with no session dying, and gave R20's `final.def` byte for byte, with the same swap list. Its whole sign-off run ended SIGNOFF OPEN with 26 checks passed (power and ir open) and wrote A's 14 figures to `runs/signoff.csv` unchanged, and `make own-checks` passed. B4, B's stage run again at `5761787` on R22's database, again had no session dying and gave B2's `final.def` byte for byte (174 of 3,534 cells), and its sign-off run ended SIGNOFF OPEN with 27 checks passed (power and ir open) and B's 15 figures unchanged, and `make own-checks-b` on it passed (IR 1.33% VDD, 0.97% VSS). R23, the clean release build at `541f6a7`, rebuilt both revisions from the RTL with no session dying, and gave R20's and B2's `final.def` byte for byte (`runs/r23-release-build.rst`).
- Power and IR of the sign-off command. The locked limits give each macro 0.001 mW, and with it both checks ran and passed on R25 and R26: 90.42 mW at TT, 1.31% drop on VDD and 0.85% on VSS at the bump array's feed points. The four 'tool:' rows left `signoff/pending`.
- Timing views from extracted parasitics. `make views` extracts each corner's SPEF from the final layout and writes that corner's Liberty view on it, one OpenROAD session a corner, and stops when a view reads no SPEF or leaves a loaded driver unannotated; `make views` shows both failures. On R25 the port arcs moved by up to 25 ps from the earlier placement estimates (`runs/r25-new-rtl.rst`).
- Shift-mode timing of the flops behind clock gates. The shift SDC leaves `scan_mode` free, so OpenSTA passes the clock through the gates; in R26's sign-off run shift mode met setup (+134.1 ps at SS) and hold (+8.8 ps at FF) with those flops timed.
- The specification, the port and register contract, the integration notes and the design review table (rows D1 to D10), a Python reference model and two Murphi models, the self-checking testbench of 12 runs with mutants and coverage in CI, and the project's own checks, each shown failing on a broken input.

Open, and listed in `signoff/pending`:
- Setup of revision B at SS: -1.2 ps at one of 23,010 endpoints in B's sign-off run on R26, `burst_tready` to `burst_tdata[138]`. B's swap step tries flops and slow drivers only; the pass that closed the same kind of path in A's planner, the clock buffers above the capturing leaf, is not yet in it.

Open, not listed:
- Revision B of the current RTL: the rest of its sign-off run on R26 (power and IR among them) and `make own-checks-b` had not ended when this was written, and every B sign-off figure above is of the RTL at `3cfe102`.
- `signoff run --release` and a clean release build (`make signoff`) have not run on the current RTL.
- A MAP load of a list that has accepted a codeword 0 since its last load still reads every old entry from its single-port grant macro, so beside first beats on that macro in every free cycle it can take up to 31 - `CACHE_ENTRIES` cycles more than its 34 (27 more measured at 4). The interface states this bound. Removing it would need a used bit per grant entry in flops (3,072).
- The shift-mode SDC's false paths from `scan_mode` (hold, and to the outputs) copy the flow SDC's exceptions for a static test control. They have a written reason but no proof or testbench assertion of their own.
- Whether the SPEF from which `make views` writes the timing views equals the sign-off run's parasitics has not been compared.
- The testbench's case A drops `burst_tready` in the cycle in which the held codeword 0's first beat is accepted, not two beats earlier, since with the earlier drop the ingress closed before that codeword on the RTL before the change.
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
