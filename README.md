# Qeshm-UBD

Qeshm-UBD is the DOCSIS 4.0 OFDMA upstream burst demultiplexer of a CMTS chip, which carries two instances of it, each serving 48 upstream channels. It takes the decoded LDPC codewords of its channels on a 256-bit AXI4-Stream, checks each codeword against its grant, joins the codewords of each burst into one byte stream without the 8-byte segment header, checks that header's HCS and sequence number, and sends the bursts to the MAC's reassembly on a second 256-bit AXI4-Stream. MAP loads, register writes and register reads arrive on a 64-bit AXI4-Stream pair in the scheduler's clock domain. The block is one flat level, `qeshm_ubd`, in ASAP7 at 1.0 GHz, with 20 SRAM macros.

![Routed layout of run R16, cells and macros](runs/r16-final.png)

## Status

Revision A is **not signed off**. RTL freeze is declared at commit `3cfe102`, with `CACHE_ENTRIES` = 4, 48,479 synthesized cells and a core of 244.6 x 244.6 um derived from the cell area at 48% utilization; the header checker's lane select was later rewritten as a function so that Icarus can elaborate it (same logic, proved by the sign-off run's `rtl` check). Run R16, built from the frozen RTL, went through placement, clock trees, routing, a routed timing ECO, fill, GDS, the LEF abstract and timing views, and a whole `signoff run` in both modes at SS, TT and FF. It passes 24 checks, setup, hold, slew, port skew, DRC and LVS among them. The run ended SIGNOFF FAIL, because besides two new misses, IR drop and four unbuffered input ports, three pending rows from R13 had nothing left to cover. Those rows are removed and the two misses listed in `signoff/pending`; `signoff run --only slack,clocks,electrical,ir` on the same layout then gives slack and clocks PASS and electrical and ir OPEN. The figures below come from run R16 (record `runs/r16-x3-flops.rst`, sign-off figures in `runs/signoff.csv`) unless another run is named. R16 was built from the RTL of `3cfe102` with the flow of `e9fdef7`, and its whole sign-off run used a checkout of `e9fdef7`; later commits change only documents, run records, the pending list, a flow comment and the header checker's lane select, whose RTL was proved against R16's netlist by `signoff run --only lock,design,bench,rtl,equiv`. The bench figures also hold for the current commit (CI).

| target | limit | measured | from |
|---|---|---|---|
| clock, clk_core at SS | 1.0 ns | setup slack +2.3 ps routed; placed -3.1 ps | R16 sign-off, R16 |
| clock, clk_sched at SS | 1.25 ns | met (placed +163.5 ps) | R16 |
| setup at TT and FF, shift mode | met | +129.5 ps (TT), +185.5 ps (FF); shift +216.4 ps at SS | R16 sign-off |
| hold | met in both modes at every corner | +3.7 ps worst (FF, an input port path); +14.2 ps at SS | R16 sign-off |
| throughput | no ingress stall beyond one per burst end | `bench_excess_stall_cycles` = 0 | bench |
| first-word latency | at most 10 cycles | `bench_first_word_latency_cycles` = 9 | bench |
| mutants, coverage | 26 of 30 and 14 of 20; 90% of lines and branches | 29 of 30 and 18 of 20; 100% of lines, 99.6% of branches | bench |
| size | about 48,000 cells | 48,459 synthesized, 69,540 placed and routed | R16 sign-off |
| outline, utilization | near-square, 48% | 244.6 x 244.6 um core; 47.07% | R16 sign-off, own check |
| clock-tree slew | 100 ps at every pin, 60 ps at register clock pins at TT | 61.6 ps worst pin at SS, 55.0 ps at TT register pins | R16, own check |
| port skew | registers on port paths within 50 ps of the mean | 31.4 ps at SS | R16 sign-off |
| max transition | 150 ps data | 139.4 ps worst (SS) | R16 sign-off |
| port buffers | a buffer between each port and logic | 4 input ports without one | R16 sign-off |
| IR drop | 2% per rail | 5.59% on VSS, 2.06% on VDD (R13: 13.9%) | R16 sign-off |
| DRC, LVS, routing, antennas | clean | clean; the kit has no antenna rules | R16 sign-off |
| SLVT share | at most 35% of cells | 1.6% | R16, own check |
| hold cells | at most 10% of cell area | 6.37% | R16, own check |
| free M7 tracks | every third track unused | 1,285 of 1,285 free | R16, own check |
| power | | 140.3 mW at TT on the workload, 111.8 mW of it in the macros | R16 sign-off |
| revision B | hold uncertainty 10 ps, data slew 110 ps, at most 5% of cells changed | not started | |

## Closed and open

Closed:
- RTL freeze, with the outline derived from the frozen RTL's cell area (see the specification, section RTL freeze).
- The trial netlist's timing bar: R16 places at -3.1 ps on clk_core at SS, within the -50 ps bar, after the X3 decode and key compares were registered and the first-cycle flags split (row D9 of the design review).
- The first full pass and a second one (R13, R16): layout to GDS and a whole sign-off run in both modes, with the project's own checks on the same layout. R16 meets setup, hold, slew and port skew at every corner and mode.
- The specification (`doc/specification.rst`), the port and register contract (`doc/interface.rst`), the integration notes and the design review table (`doc/design_review.rst`), with a row for every finding of both plan reviews and for each later change (D1 to D9).
- A Python reference model and two Murphi models (`make model`); the cache model states the design's own read, fill and eviction rules, and its counterexamples are bench cases.
- The self-checking testbench of 12 runs, which passes every run, with mutants and coverage in CI.
- The flow from synthesis to the final database (`flow/`): scan chains, fan-out trees, clock trees with the macro clocks taken from the register tree, repair to revision B's hold and slew margins, global and detailed routing, a routed timing ECO of same-footprint swaps on extracted parasitics, and fill. `make gds`, `make abstract` and `make views` write the GDS, the LEF abstract with the reserved M7 tracks open, and one Liberty view a corner.
- The project's own checks, each shown failing on a broken input, all pass on R16: the four-state reset check, the scan shift simulation (7 x 1,307 and 1 x 1,154 flops), and the layout checks for clock-tree slew, SLVT share, hold-cell area, utilization and the free M7 tracks.

Open, and listed in `signoff/pending`:
- IR drop is 5.59% on VSS and 2.06% on VDD against 2%. The M7 straps every 0.96 um cut R13's 13.9%. VSS's worst point is a grant macro in the south-west corner, 49 um from the nearest VSS bump of the bump model, whose VSS bumps start 50 um in from the corner. VDD's worst point has not been analysed yet.
- Four input ports (`cfg_m_tready`, `cfg_s_tvalid`, `cw_tdata[30]`, `cw_tuser[9]`) drive logic without a buffer. The flow buffers only the outputs at their pins; R13 passed because repair had put a buffer on every input. The fix, buffering the inputs in the repair stage, needs the flow to run again from placement.

Open, not listed:
- Hold is met by 3.7 ps at FF on an input port path, so revision B's extra 5 ps of uncertainty would miss there by about 1.3 ps; every other endpoint has the 10 ps margin that the flow repairs to.
- The routed ECO can only swap cells within their footprint. A round with new buffers and the incremental router took the whole design back through detailed routing (R16) and was stopped, so revision B's ECO is still to be made.
- Two mutant survivors in the misfit counters' top bits show only after 16,384 misfits on one channel, and one in the G2 lookup changes no output.
- Revision B is not started. Flat timing across a hierarchy does not apply while the design stays one flat level.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command; only its SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout's Python module (through `PYTHON_EXE`), and the ASAP7 platform of OpenROAD-flow-scripts. `make model` also needs Debian's `rumur`.

## Running it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/qeshm_ubd.toml --only lock,design,bench,mutants,coverage`, the flow through global placement with its guards and the floorplan check (`make ci-flow`), and `signoff run --early` on the placed database. Other targets:

| target | what it does |
|---|---|
| `make bench` | the testbench on the RTL through `signoff` |
| `make function` | bench, mutants and coverage |
| `make place` | synthesis to detailed placement in `build/qeshm_ubd/` |
| `make final` | clock trees, repair, global and detailed routing, the routed ECO and fill, to `build/qeshm_ubd/final.odb` |
| `make gds abstract views` | the GDS, the LEF abstract and the Liberty views of the final database |
| `make signoff` | all of the above, the whole `signoff run`, and `make own-checks`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make own-checks` | the project's own checks and their bad cases; a miss must be listed by name in `signoff/pending` |
| `make model` | the Murphi models and the reference model's self-tests |

Each flow stage writes a checkpoint and reruns only when the content of its inputs changes. The flow runs at 8 threads.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, macros, clock gates and synchronizers behind wrappers |
| `models/` | simulation models of the four SRAM macros |
| `tb/` | the testbench |
| `model/` | reference model and Murphi models |
| `constraints/` | SDC for the functional and shift modes, the flow and the timing views |
| `flow/` | Yosys, OpenROAD and KLayout scripts, one for each stage, and their make rules |
| `scripts/` | the project's own checks, the floorplan check, the layout picture and the supply feed points |
| `signoff/` | sign-off configuration, locked limits, feed points and the list of open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | stimulus for the reference model and bad inputs for the project's own checks |
