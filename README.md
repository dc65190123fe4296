# Qeshm-UBD

Qeshm-UBD is the DOCSIS 4.0 OFDMA upstream burst demultiplexer of a CMTS chip, which carries two instances of it, each serving 48 upstream channels. It takes the decoded LDPC codewords of its channels on a 256-bit AXI4-Stream, checks each codeword against its grant, joins the codewords of each burst into one byte stream without the 8-byte segment header, checks that header's HCS and sequence number, and sends the bursts to the MAC's reassembly on a second 256-bit AXI4-Stream. MAP loads, register writes and register reads arrive on a 64-bit AXI4-Stream pair in the scheduler's clock domain. The block is one flat level, `qeshm_ubd`, in ASAP7 at 1.0 GHz, with 20 SRAM macros.

![Routed layout of run R13, cells and macros](runs/r13-final.png)

## Status

Revision A is **not signed off**, and RTL freeze is **not declared**. The first full pass, run R13, took the full design through clock trees, hold repair, routing (no router violations), fill, GDS, the LEF abstract and timing views, and a whole `signoff run` in both modes at SS, TT and FF. It ended SIGNOFF FAIL with 21 checks passing, DRC and LVS among them; its misses are listed in `signoff/pending` and recorded in `runs/r13-first-route.rst`.

R12 and R13 were built from the RTL of commit `056a925`, and the sign-off run used a checkout of `a89d127`, which differs from it only by the header checker's lane insert written as a loop (the same logic; the run's `rtl` proof passed). The current RTL also carries R14's changes to the X3 paths, which have been placed (R14) but not routed. The bench figures come from the current commit.

| target | limit | measured | from |
|---|---|---|---|
| clock, clk_core at SS | 1.0 ns | setup slack -90.2 ps routed (3,518 endpoints); placed -73.8 ps (R14) and -64.9 ps (R15, current commit's flow) | R13 sign-off, R14, R15 |
| clock, clk_sched at SS | 1.25 ns | met (placed +197.6 ps) | R12, R14 |
| setup at TT and FF, shift mode | met | +75.1 ps (TT), +144.7 ps (FF); shift +189.9 ps at SS | R13 sign-off |
| hold | met in both modes at every corner | +0.7 ps worst (FF); 4.0% of cell area in hold cells | R13 sign-off, own check |
| throughput | no ingress stall beyond one per burst end | `bench_excess_stall_cycles` = 0 | bench |
| first-word latency | at most 10 cycles | `bench_first_word_latency_cycles` = 9 | bench |
| mutants, coverage | 26 of 30 and 14 of 20; 90% of lines and branches | passing; 100% of lines, 99.6% of branches | bench |
| size | about 48,000 cells | 47,163 synthesized, 65,063 placed and routed | R13 sign-off |
| outline, utilization | near-square, 48% | 244.1 x 233.3 um core, aspect 1.05; 48.9% | R13 |
| clock-tree slew | 100 ps at every pin, 60 ps at register clock pins at TT | 71.0 ps at SS, 55.5 ps at TT | R13, own check |
| port skew | registers on port paths within 50 ps of the mean | one FIFO word register 78.6 ps late | R13 sign-off |
| max transition | 150 ps data | 7 pins up to 160.3 ps (FF) | R13 sign-off |
| IR drop | 2% per rail | 13.9% | R13 sign-off |
| DRC, LVS, routing, antennas | clean | clean; the kit has no antenna rules | R13 sign-off |
| SLVT share | at most 35% of cells | 3.8% | R13, own check |
| free M7 tracks | every third track unused | 1,283 of 1,283 free | R13, own check |
| power | | 139.0 mW at TT on the workload, 111.8 mW of it in the macros | R13 sign-off |
| revision B | hold uncertainty 10 ps, data slew 110 ps, at most 5% of cells changed | not started | |

## Closed and open

Closed:
- The first full pass (R13): layout to GDS and a whole sign-off run in both modes, with the project's own checks on the same layout.
- The specification (`doc/specification.rst`), the port and register contract (`doc/interface.rst`), the integration notes and the design review table (`doc/design_review.rst`), with a row for every finding of both plan reviews and for each later change to the architecture (D1 to D8).
- A Python reference model and two Murphi models (`make model`).
- The full RTL at `CACHE_ENTRIES` = 4, the entry count whose placed size comes nearest 48,000 cells (R10).
- The self-checking testbench of 12 runs, which passes every run, with mutants and coverage in CI.
- The flow from synthesis to the final database (`flow/`), with scan chains, fan-out trees, clock trees whose macro clocks are taken from the register tree, repair to revision B's hold and slew margins, global and detailed routing and fill. `make gds`, `make abstract` and `make views` write the GDS, the LEF abstract with the reserved M7 tracks open, and one Liberty view a corner.
- The project's own checks, each shown failing on a broken input: the four-state reset check (passes on the RTL), the scan shift simulation (passes on R13's final netlist: seven core chains of 1,304 flops and one `clk_sched` chain of 1,154), and the layout checks for clock-tree slew, SLVT share, hold-cell area, utilization and the free M7 tracks.

Open, and listed in `signoff/pending`:
- Setup at SS misses by 90.2 ps on the paths from the X3 operation through the cache's way decision into the leftover macros' enables and through `adv_g1` into the ingress load enables. The RTL has since taken both off those enables (row D8 of the design review); R14 places at -73.8 ps, with a new worst path from the G2 key compare through X3's write-back patch. More RTL work in X3 and G2 is needed before freeze.
- IR drop is 13.9% against 2%. In R13 the M7 straps that carry the via stacks from M8 to M6 stood 25 um apart between the reserved tracks. The grid now has a VDD and a VSS strap on the free tracks every 0.96 um, which has been built but not yet measured.
- Seven data pins are up to 10 ps over the 150 ps slew limit, and one FIFO word register is 78.6 ps from the clock's mean arrival.
- Utilization is 48.9% against 48% (own check, listed as `utilization`); layout added 30% to the scan netlist's cell area, more than the floorplan's allowance of 25%.

Open, not listed:
- Hold met by 0.7 ps at FF after routing, so revision B's 10 ps would fail without a further ECO. The flow now repairs hold with 20 ps of margin instead of 10; in R15 that took 9,788 hold buffers instead of 4,979 and utilization to 49.3% after the tree, not yet routed.
- The floorplan now places the macros with their pins on the M4 tracks; R13's route stage had to move them.
- Two mutant survivors in the misfit counters' top bits show only after 16,384 misfits on one channel, and one in the G2 lookup (R14) changes no output. The cache pipeline's Murphi model still states the read rule from before R14.
- The four-state reset check ran on the RTL only. The Liberty views rest on estimated parasitics until they are written from the sign-off SPEF.
- Revision B and RTL freeze are not started. Flat timing across a hierarchy does not apply while the design stays one flat level.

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
| `make final` | clock trees, repair, global and detailed routing and fill, to `build/qeshm_ubd/final.odb` |
| `make gds abstract views` | the GDS, the LEF abstract and the Liberty views of the final database |
| `make signoff` | all of the above, the whole `signoff run`, and `make own-checks` |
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
