# Qeshm-UBD

Qeshm-UBD is the DOCSIS 4.0 OFDMA upstream burst demultiplexer of a CMTS chip, which carries two instances of it, each serving 48 upstream channels. It takes the decoded LDPC codewords of its channels on a 256-bit AXI4-Stream, checks each codeword against its grant, joins the codewords of each burst into one byte stream without the 8-byte segment header, checks that header's HCS and sequence number, and sends the bursts to the MAC's reassembly on a second 256-bit AXI4-Stream. MAP loads, register writes and register reads arrive on a 64-bit AXI4-Stream pair in the scheduler's clock domain. The block is one flat level, `qeshm_ubd`, in ASAP7 at 1.0 GHz, with 20 SRAM macros.

![Placed layout, run R12](runs/r12-placement.png)

## Status

Revision A is **not signed off**, and RTL freeze is **not declared**: placed and routed timing still misses at SS on the X3 way decision (see Open). The full design has been synthesized, scan-replaced, placed, given its clock trees, repaired for hold and globally routed on the final floorplan. Detailed routing, the GDS and the whole sign-off run are not complete yet.

The figures come from the runs named in the last column (`runs/runs.rst`). Runs R12 and R13 were built from the RTL of commit `056a925`. Commit `0cd3f72` since rewrote one part select of the header checker as a loop (the same logic, see its message), and the bench figures come from the current commit.

| target | limit | measured | from |
|---|---|---|---|
| clock, clk_core at SS | 1.0 ns; placed WNS within -50 ps | placed -86.2 ps; after the tree and repair -82.7 ps; at global route -123.6 ps | R12, R13 |
| clock, clk_sched at SS | 1.25 ns; placed WNS within -62 ps | placed +197.6 ps; at global route +144.5 ps | R12, R13 |
| hold | met at FF and SS, repaired to 10 ps beyond the 5 ps uncertainty | +9.9 ps at global route, 4,979 hold buffers | R13 |
| throughput | no ingress stall beyond one per burst end | `bench_excess_stall_cycles` = 0 (workload run) | bench |
| first-word latency | at most 10 cycles | `bench_first_word_latency_cycles` = 9 | bench |
| mutants | 26 of 30 and 14 of 20 caught | passing; survivors only in the top bits of two misfit counters | bench |
| coverage | 90% of lines and branches | 100% of lines, 99.57% of branches | bench |
| size | about 48,000 cells | 47,183 synthesized, 56,119 placed, 65,656 at global route | R12, R13 |
| outline | near-square, 48% utilization | 244.1 x 233.3 um core, aspect 1.05; 47.2% placed, 49.0% at global route | R12, R13 |
| clock-tree slew | 100 ps at every pin, 60 ps at register clock pins at TT | 73.8 ps worst at SS, register pins 55.4 ps at TT (placement parasitics) | R13 |
| SLVT share | at most 35% of cells | 3.8% | R13 |
| global-route overflow | 0 | 0 | R13 |
| DRC, LVS, antennas, IR drop, power | clean; 2% per rail | not yet run on a routed layout | |
| revision B | hold uncertainty 10 ps, data slew 110 ps, at most 5% of cells changed | not started | |

## Closed and open

Closed:
- The specification (`doc/specification.rst`), the port and register contract (`doc/interface.rst`), the integration notes and the design review table (`doc/design_review.rst`), with a row for every finding of both plan reviews and for each later change to the architecture (D1 to D7).
- A Python reference model and two Murphi models (`make model`).
- The full RTL at `CACHE_ENTRIES` = 4, the entry count whose placed size comes nearest 48,000 cells (R10).
- The self-checking testbench of 12 runs, which passes every run, with mutants and coverage in CI.
- The flow from synthesis to the final database (`flow/`), with scan chains, fan-out trees, clock trees whose macro clocks are taken from the register tree, repair to revision B's hold and slew margins, global and detailed routing and fill. `make gds`, `make abstract` and `make views` write the GDS, the LEF abstract with the reserved M7 tracks open, and one Liberty view a corner.
- The project's own checks, each shown failing on a broken input: the four-state reset check (passes on the RTL), the scan shift simulation (passed on the placed netlist: seven core chains of 1,304 flops and one `clk_sched` chain of 1,154), and the layout checks for clock-tree slew, SLVT share, hold-cell area, utilization and the free M7 tracks.

Open:
- Timing at SS misses on clk_core. The worst paths start at the X3 operation and pass the cache's way decision and `hold_x3`, into the leftover macros' enables and, through `adv_g1`, into the ingress registers' load enables. Placement misses the -50 ps bar by 36 ps (R12). The gates were moved to enable multiplexers in R12 because a clock gate's enable lost about 120 ps to the tree (R11), and no repair closes the rest. An RTL change in X3 is needed before freeze.
- The bounded paths from `rst_core_n` through the scan reset bypass to the handshake outputs miss in the flow's own SDC by up to 78 ps. Sign-off's functional mode holds `scan_mode` at 0 and never sees them; its shift mode does, and they need a written exception there.
- Utilization is 49.0% at global route against the 48% of the outline, which the floorplan derives with an allowance of 1.25 for layout growth.
- The route stage moves the macros 24 nm onto the M4 tracks; the floorplan should place them so.
- Two mutant survivors, stuck bits at the top of the misfit counters of channels 12 and 38, show only after 16,384 misfits on one channel, which no run of the bench's length reaches.
- Not done yet: the whole sign-off run in both modes, revision B, and RTL freeze. Flat timing across a hierarchy does not apply while the design stays one flat level.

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
