# Qeshm-UBD

Qeshm-UBD is the DOCSIS 4.0 OFDMA upstream burst demultiplexer of a CMTS chip, which carries two instances of it, each serving 48 upstream channels. It takes the decoded LDPC codewords of its channels on a 256-bit AXI4-Stream, checks each codeword against its grant, joins the codewords of each burst into one byte stream without the 8-byte segment header, checks that header's HCS and sequence number, and sends the bursts to the MAC's reassembly on a second 256-bit AXI4-Stream. MAP loads, register writes and register reads arrive on a 64-bit AXI4-Stream pair in the scheduler's clock domain. The block is one flat level, `qeshm_ubd`, in ASAP7 at 1.0 GHz, with 20 SRAM macros.

![Routed layout of run R25, cells and macros](runs/r25-final.png)

## Status

The current RTL is the RTL frozen at `3cfe102` with two changes made after the freeze, each for a failing test (specification, RTL freeze). At `850efbd`, a configuration command waits behind the codewords that the ingress buffer accepted before it, and MAP loads and `SEQ` writes cost the ingress only what their commands need. At `daffbc2`, the core answers `MAP_BEGIN` on `rsp_valid` and the configuration engine waits for that answer, so a read of `LOADED` never passes a MAP load that its length or a scheduler reset ended early. The testbench holds a case of each bug that fails on the RTL before its change. On the current RTL the bench (16 of 16 runs), mutants (30 of 30 and 19 of 20), coverage (100% of lines, 99.6% of branches) and `make formal` pass.

No layout of the current RTL is signed off, for either revision. R29 (`runs/r29-clean-build.rst`) is `make signoff SIGNOFF_ARGS=--record` in a clean checkout of `6a4ec1b` whose build folder began empty: revision A's layout, views, sign-off run and own checks, then revision B's stage with both routed ECO rounds, its sign-off run and `make own-checks-b`. Its stages to global route gave R28's figures (setup -33.0 ps at SS, hold +19.9 ps, 0 overflow, 70,353 cells), its detailed routing ended with 0 violations at -33.0 ps setup and +14.9 ps hold, as R28's did, and its routed ECO spliced the wiring of 1,021 nets in its first round and was in its check rounds when this was written, with the ECO's remaining rounds, its repair rounds, the swaps, the final stage, views and both revisions' sign-off runs still to come. R28, the earlier build of the same RTL (`runs/r27-map-begin.rst`), routed with 0 violations, and its build was lost with the machine during its routed ECO. Each of A's stages reruns only when its inputs' content changes, so a checkout that keeps R29's build folder resumes it.

The last finished layout of each revision:

- Revision A: R26 (`runs/r26-port-path.rst`), of the RTL at `850efbd`, ends SIGNOFF PASS with 27 checks passed, and `make own-checks` on it ends PASS. It lacks `daffbc2`'s change.
- Revision B: B's stage on R26 has no sign-off run that passed. Its first run failed setup at SS by 1.2 ps at one endpoint and passed its other 27 checks, power and IR among them, and `make own-checks-b` on it passed. The run on B's second routed ECO round, which took that path to +1.6 ps in the flow's report, was stopped before it ended, with 16 checks passed, slack among them. The last revision B whose sign-off run ended with only 'tool:' rows open is B2 on R20, of the RTL at `3cfe102` (`runs/r20-revision-b.rst`): SIGNOFF OPEN, with power and IR open since the command then refused the locked macro power.

Release 1.0 is the release build R23 at commit `541f6a7` (`runs/r23-release-build.rst`), of the RTL at `3cfe102`, with A and B at SIGNOFF OPEN and only the power and IR 'tool:' rows open. The outline is fixed in the flow's settings: a core of 244.566 x 244.620 um in a die of 60,887 um2.

A's figures below come from R26's sign-off run (`runs/signoff.csv`, written by it) and `make own-checks` on R26, of the RTL at `850efbd`. B's come from B2's sign-off run and `make own-checks-b` on B2, of the RTL at `3cfe102`, and, where a row names it, from B's stage on R26. A CI trial on a clean clone of `6a4ec1b` with an empty HOME ran `.ci/run` in 28.6 min beside R29's placement and finished without error.

| target | limit | measured | from |
|---|---|---|---|
| clock, clk_core at SS | 1.0 ns | met: setup slack +1.9 ps (`burst_tready` to `u_core.u_egress.tail_q[291]`) | R26 sign-off |
| clock, clk_sched at SS | 1.25 ns | met (+169.4 ps extracted) | R26, flow report |
| setup at TT and FF, shift mode | met | +115.4 ps (TT), +169.6 ps (FF); shift +134.1 ps at SS | R26 sign-off |
| hold | met in both modes at every corner | +8.8 ps worst (FF, a context-memory write address into its macro), in both modes; +20.5 ps at TT, +27.2 ps at SS; shift mode times the flops behind clock gates | R26 sign-off |
| throughput | no ingress stall beyond one per burst end and one per command | `bench_excess_stall_cycles` = 0; the new stall cases hold a MAP load to 34 cycles and 20 `SEQ` writes to 20; a MAP load of a list that has carried bursts can take up to 31 - `CACHE_ENTRIES` cycles more beside first beats on its grant macro, as the interface states | `signoff run --only lock,design,bench,mutants,coverage` on a clean checkout of `02dd11f` (bench) |
| first-word latency | at most 10 cycles | `bench_first_word_latency_cycles` = 9 | the same run (bench) |
| mutants, coverage | 26 of 30 and 14 of 20; 90% of lines and branches | 30 of 30 and 19 of 20 (the survivor proved to change no output); 100% of lines (1,035), 99.6% of branches (482 of 484) | the same run |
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
| B: setup at SS | met at 30 ps of uncertainty | B2: +1.06 ps (`x3_first_beat` to `drain_key[5]`). B on R26: -1.2 ps (`burst_tready` to `burst_tdata[138]`, 1 of 23,010 endpoints) in its first run; +1.6 ps in the flow's report after the second routed ECO round, whose sign-off run did not end | B2 sign-off; R26's B, sign-off and flow report |
| B: hold | met with 10 ps of uncertainty at every corner | +5.6 ps worst (FF, input `cw_tdata[41]`); +17.5 ps at SS; shift mode then held `scan_mode` at 1, which left the flops behind clock gates untimed | B2 sign-off |
| B: max transition | 110 ps data | 104.5 ps worst (SS) | B2 sign-off |
| B: cells changed | at most 5% of A's 70,691 placed standard cells (3,534) | B2: 174 (111 added, 63 resized, 0 moved), 0.25%. B on R26: 146 of 3,492 allowed (109 added, 34 resized, 3 moved) after the first round, and 3 cells more in the second | B2, `make b-count` and the sign-off goal; R26's B, `make b-count` and flow log |
| B: frozen logic, clock tree, pins, outline | unchanged | unchanged (frozen, 6 of 6 items); equivalent to the RTL and the synthesized netlist | B2 sign-off |
| B: power and IR | as A's | B2: not run, since the command then refused the locked macro power of 0. B on R26: both passed in its first run | B2 sign-off; R26's B, first sign-off run |
| B: own checks | as A's | reset, scan shift, clock slew (58.0 ps at SS, 54.7 ps at TT), SLVT 3.4% (2,379), hold cells 6.39%, utilization 47.27%, M7 (1,285 of 1,285 free), IR drop (1.33% on VDD, 0.97% on VSS) and the frozen layout (20 macros and 176,820 supply shapes as in A) pass, each with its bad case: `make own-checks-b` PASS | B2, `make own-checks-b` |

## Closed and open

Closed:
- RTL freeze, and the outline fixed as figures in the flow's settings; the floorplan stage still prints what a netlist would derive (specification, sections RTL freeze and Outline).
- The bugs mended after the freeze at `850efbd` and `daffbc2`: the testbench holds a case of each that fails on the RTL before its change (`mapload`, `header`, `review` and `reset_sched` runs), and `make formal` proves the grant resolver's operation invariants on the current RTL.
- Setup at SS of revision A on R26 (+1.9 ps). The routed ECO's last step swaps the flops of short paths to SLVT and the capture clock leaves to RVT where hold allows, then slows the clock buffers above a capturing leaf, LVT to RVT, where hold below it stays above 8 ps (`runs/r19-closure.rst`, `runs/r26-port-path.rst`).
- Every data port has a buffer at its pin, inserted before the timing-driven global placement and kept through repair; the floorplan check fails on a port without one within 10 um of its pin.
- The chip's bump array is fixed to the block's origin (VDD on every multiple of 50 um, VSS 25 um on), as the integration notes require, and the M8 straps repeat every 6.25 um (`runs/r17-ir-drop.rst`).
- The routed ECO that adds, resizes and moves cells (`make eco-cells`, part of `make final`) keeps the wiring of every net that it does not touch or release, routes in rounds, checks each round on the whole database with the kit's rules (its router reads a technology LEF whose spacing tables ask for the corner spacing), and routes again only the nets on that check's markers (`runs/r19-routed-eco.rst`, `runs/r20-corner-spacing.rst`).
- The misfit run drives every channel counter through bits 14 and 15; the one mutant that survives, in the G2 lookup, changes no output, and `make formal` proves it (specification, section Formal proof).
- The input paths' hold margin (`runs/r17-hold-margin.rst`).
- The gate-level runs' time: both sign-off configurations set `patience = 2`, and under the load of another sign-off run the misfit run's seeds end inside the command's limit (`runs/r23-release-build.rst`).
- Revision B's flow: its constraints, sign-off configuration, stage (`make b-stage`: its edits, a routed ECO round, a second routed ECO round that repairs setup with data cells on the first round's parasitics, and a swap step of flops and slow drivers to SLVT of the same footprint where hold through the cell stays above 3 ps), views (`make b-views`) and own checks (`make own-checks-b`, with a frozen-layout check of the macros and every supply shape), all run by `make signoff` after A.
- The flow guards (`make check-flow-guards`): the swap step's hold check stops on a database whose worst hold path is taken to SLVT, and each of B's ECO sessions runs once more when it dies by a signal or outlasts three hours (`flow/retry_signal.sh`). The ECO's wire procedures make their decoders and encoders with `odb::new_*` (`runs/r21-release-build.rst`).
- Power and IR of the sign-off command pass with the locked 0.001 mW for each macro: on R26, 90.42 mW at TT and 1.31% drop on VDD and 0.85% on VSS at the bump array's feed points.
- Timing views: `make views` extracts each corner's SPEF from the final layout and writes that corner's Liberty view on it, one OpenROAD session a corner, and stops when a view reads no SPEF or leaves a loaded driver unannotated.
- Shift-mode timing of the flops behind clock gates: the shift SDC leaves `scan_mode` free, so OpenSTA passes the clock through the gates; on R26 shift mode met setup (+134.1 ps at SS) and hold (+8.8 ps at FF).
- The specification, the port and register contract, the integration notes and the design review table (rows D1 to D10), a Python reference model and two Murphi models, the self-checking testbench with mutants and coverage in CI, and the project's own checks, each shown failing on a broken input.

Every script in `flow/` and `scripts/` runs in the build; none is kept only for an earlier layout.

Open, and listed in `signoff/pending`:
- Setup of revision B at SS on R26: -1.2 ps at one of 23,010 endpoints in B's first sign-off run, `burst_tready` to `burst_tdata[138]`, with every data cell of the path SLVT. The remedy inside B's freeze is the second routed ECO round, which repairs setup with data cells; no sign-off run of it has ended.

Open, not listed:
- Revision A and revision B of the current RTL (`daffbc2`) are not yet laid out and signed off; R29 builds them.
- `signoff run --release` and a clean release build have not run on the current RTL.
- Clock gating: 25.9% of flops are behind a gate; the pipeline registers load through enable multiplexers, so this part of the clock-gating requirement is not met (specification, section Clock gating).
- A MAP load whose header beat is still in the configuration request FIFO when `rst_sched_n` alone resets the scheduler domain is dropped with the FIFO, and its list stays as it was. The interface's Resets table ("a MAP load in progress is discarded with its list left unloaded") can be read to cover such a load too; the testbench holds the reading that a load is in progress once its header has left the FIFO.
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
