# Qeshm-UBD

Qeshm-UBD is the DOCSIS 4.0 OFDMA upstream burst demultiplexer of a CMTS chip, which carries two instances of it, each serving 48 upstream channels. It takes the decoded LDPC codewords of its channels on a 256-bit AXI4-Stream, checks each codeword against its grant, joins the codewords of each burst into one byte stream without the 8-byte segment header, checks that header's HCS and sequence number, and sends the bursts to the MAC's reassembly on a second 256-bit AXI4-Stream. MAP loads, register writes and register reads arrive on a 64-bit AXI4-Stream pair in the scheduler's clock domain. The block is one flat level, `qeshm_ubd`, in ASAP7 at 1.0 GHz, with 20 SRAM macros.

![Routed layout of run R18, cells and macros](runs/r18-final.png)

## Status

Revision A is **not signed off**, and revision B is not built. The RTL is frozen at `3cfe102` (the header checker's lane select later rewritten as a function, proved equal), and the outline is fixed in the flow's settings: a core of 244.566 x 244.620 um in a die of 60,887 um2. Run R18 went from synthesis through routing, a routed ECO of Vt swaps, fill, GDS, the LEF abstract and timing views to a whole `signoff run` in both modes at SS, TT and FF, and `make own-checks`. It ended SIGNOFF OPEN: 24 checks pass, among them hold in every mode at every corner, electrical (every port now buffered), clocks, port skew, DRC and LVS, and every failure is listed in `signoff/pending`. What is left:

- Setup at SS misses by 17.9 ps on the paths from `u_core.candidate_valid` to the grant resolver's drain registers, whose clock leaf is 54 ps early. Fixing it needs new or resized cells on the routed database.
- The router left one metal-spacing marker, an M2 via 13 nm from a grant macro's obstruction.
- One grant macro's clock pin reaches 73.4 ps of slew at TT against the 60 ps that the project's own check holds register clock pins to.
- The command refuses the locked macro power of 0 for the power and IR checks ('tool:' rows). `make ir-check`, the project's own static IR analysis, stands in for the drop: 1.33% on VDD and 0.98% on VSS against 2%.
- The routed ECO that adds cells (`make eco-cells`) keeps every untouched net's wiring but has not yet routed its own nets to zero violations (29 left on R16's round), so neither the misses above nor revision B's ECO can use it yet.

The figures below come from R18 (record `runs/r18-signoff.rst`, sign-off figures in `runs/signoff.csv`), built from the RTL of `3cfe102` and the flow of commit `a181362`, whose checkout also ran the whole sign-off run; later commits change the routed ECO that adds cells (not part of `make final`), revision B's stage, the pending list (the own clock-slew miss, added after the run) and documents. No clean-checkout `make signoff` has been run yet. `make own-checks` on R18, run again with the clock-slew miss listed, ends PASS. A CI trial on a clean clone of `041bebf` with an empty HOME ran `.ci/run` in 13.3 min, exit 0; later commits change only documents.

| target | limit | measured | from |
|---|---|---|---|
| clock, clk_core at SS | 1.0 ns | setup slack -17.9 ps (73 of 22,996 endpoints); placed -18.0 ps | R18 sign-off, R18 |
| clock, clk_sched at SS | 1.25 ns | met (placed +172.6 ps, extracted +133.1 ps) | R18 |
| setup at TT and FF, shift mode | met | +128.5 ps (TT), +187.0 ps (FF); shift +163.6 ps at SS | R18 sign-off |
| hold | met in both modes at every corner | +10.3 ps worst (FF, an input port path); +23.5 ps at SS | R18 sign-off |
| revision B's hold (10 ps uncertainty) on A's layout | met | 0 endpoints miss at SS and at FF | R18, `make b-margins` |
| throughput | no ingress stall beyond one per burst end | `bench_excess_stall_cycles` = 0 | bench |
| first-word latency | at most 10 cycles | `bench_first_word_latency_cycles` = 9 | bench |
| mutants, coverage | 26 of 30 and 14 of 20; 90% of lines and branches | 30 of 30 and 19 of 20 (the survivor proved to change no output); 100% of lines, 99.6% of branches | R18 sign-off |
| size | about 48,000 cells | 48,678 synthesized, 70,533 placed and routed | R18 sign-off |
| outline | 60,800 to 60,900 um2 of die, fixed at RTL freeze | 246.726 x 246.780 um, 60,887 um2; core 244.566 x 244.620 um | R18 sign-off |
| utilization | 48% | 47.22% | R18 sign-off |
| clock-tree slew | 100 ps at every pin, 60 ps at register clock pins at TT | 76.3 ps worst pin at SS; at TT, 73.4 ps at grant macro `g_bank[5]`'s clock pin, every flop within 60 ps | R18, own check |
| port skew | registers on port paths within 50 ps of the mean | 38.0 ps at SS | R18 sign-off |
| max transition | 150 ps data | 143.3 ps worst (SS); 324 pins over revision B's 110 ps at SS, 55 at FF | R18 sign-off, `make b-margins` |
| port buffers | a buffer between each port and logic | every port | R18 sign-off |
| IR drop | 2% per rail | 1.33% on VDD (9.31 mV), 0.98% on VSS (6.83 mV); the command refuses the locked macro power | R18, `make ir-check` |
| DRC, LVS, antennas | clean | clean; the kit has no antenna rules | R18 sign-off |
| routing | no router violation | 1 metal-spacing marker (M2 via next to grant macro `g_bank[9]`) | R18 sign-off |
| SLVT share | at most 35% of cells | 3.0% | R18, own check |
| hold cells | at most 10% of cell area | 6.41% (8,799 hold cells) | R18, own check |
| free M7 tracks | every third track unused | 1,285 of 1,285 free | R18, own check |
| clock gating | throughout | 2,674 of 10,309 flops (25.9%) behind a gate; pipeline registers load through enables | `make clock-gating-share` |
| power | | 90.3 mW at TT on the workload, macros at their Liberty power | R18 (the command's instance powers) |
| revision B | hold uncertainty 10 ps, data slew 110 ps, at most 5% of cells changed | not built | |

## Closed and open

Closed:
- RTL freeze, and the outline fixed as figures in the flow's settings; the floorplan stage still prints what a netlist would derive (specification, sections RTL freeze and Outline).
- Every data port has a buffer at its pin, inserted before the timing-driven global placement and kept through repair; the floorplan check fails on a port without one within 10 um of its pin. R18's `electrical` check passes its port-buffer item.
- The chip's bump array is fixed to the block's origin (VDD on every multiple of 50 um, VSS 25 um on), which the integration notes require, and the M8 straps repeat every 6.25 um. The analysis that chose them is in `runs/r17-ir-drop.rst`.
- The misfit run drives every channel counter through bits 14 and 15 and three counters to saturation, which catches both top-bit survivors; the one survivor left in the G2 lookup changes no output, and `make formal` proves it (specification, section Formal proof).
- The share of flops behind a clock gate is measured (`make clock-gating-share`): 2,674 of 10,309 (25.9%). This part of the clock-gating requirement is not met, because the pipeline registers load through enable multiplexers (specification, section Clock gating).
- The input paths' lost hold margin is explained and fixed at its cause: the port delays now count from the mean clock arrival on each stage's own parasitics (`runs/r17-hold-margin.rst`).
- Revision B's constraints and sign-off configuration (`constraints/qeshm_ubd_b_*.sdc`, `signoff/qeshm_ubd_b.toml`), and `make b-margins`, which counts B's misses on A's layout.
- The specification, the port and register contract, the integration notes and the design review table (rows D1 to D10), a Python reference model and two Murphi models, the self-checking testbench of 12 runs with mutants and coverage in CI, and the project's own checks, each shown failing on a broken input.

Open, and listed in `signoff/pending`:
- Setup at SS: -17.9 ps on 73 endpoints, the grant resolver's drain registers (R18).
- Routing: one metal-spacing marker next to grant macro `g_bank[9]` (R18).
- Power and IR: 'tool:' rows, since the command refuses the locked macro power of 0; `make ir-check` stands in and passes.
- The own clock-slew check: grant macro `g_bank[5]`'s clock pin reaches 73.4 ps at TT against 60 ps, because a repair buffer drives it from beyond the macro's far edge (R18).

Open, not listed:
- Revision B's ECO, views and sign-off, and release 1.0. The ECO needs `make eco-cells` to route clean: on R16's round of 147 slew buffers (286 nets) it left every other net's wiring unchanged, and its router markers fell from 375 after two passes to 29 after five (4 threads, 18.3 GB) once the touched nets took their guides from the full global route and the clock nets kept their spacing (`runs/r17-routed-eco.rst`).
- B's expected ECO on R18 (`make b-margins`): no hold endpoint misses B's 10 ps of uncertainty at SS or FF, and 324 pins at SS and 55 at FF are over 110 ps. A first round of B's stage on R18 (`make revision-b`) changed 310 cells against 3,526 and left 20 pins over 110 ps, but its route was cut to one pass, so B is not built.
- No clean-checkout `make signoff` has been run since R16's flow changed.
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
| `make final` | clock trees, repair, global and detailed routing, the routed ECO of Vt swaps and fill, to `build/qeshm_ubd/final.odb` |
| `make eco-cells` | the routed ECO that adds and resizes cells, in `build/qeshm_ubd_eco/` (not yet part of `make final`) |
| `make gds abstract views` | the GDS, the LEF abstract and the Liberty views of the final database |
| `make signoff` | all of the above, the whole `signoff run`, and `make own-checks`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make own-checks` | the project's own checks and their bad cases, the IR check among them; a miss must be listed by name in `signoff/pending` |
| `make power-sources` | the feed points of the bump array on the final grid, into `signoff/qeshm_ubd.power.toml` |
| `make b-margins` | revision B's hold and transition misses on A's final layout, one corner a session |
| `make clock-gating-share` | the share of flops behind a clock gate, on the synthesized and final netlists |
| `make model` | the Murphi models and the reference model's self-tests |

Each flow stage writes a checkpoint and reruns only when the content of its inputs changes. The flow runs at 8 threads, and the routed ECO's sessions at 6.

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
