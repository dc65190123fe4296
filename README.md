# Qeshm-UBD

Qeshm-UBD is the DOCSIS 4.0 OFDMA upstream burst demultiplexer of a CMTS chip, which carries two instances of it, each serving 48 upstream channels. It takes the decoded LDPC codewords of its channels on a 256-bit AXI4-Stream, checks each codeword against its grant, joins the codewords of each burst into one byte stream without the 8-byte segment header, checks that header's HCS and sequence number, and sends the bursts to the MAC's reassembly on a second 256-bit AXI4-Stream. MAP loads, register writes and register reads arrive on a 64-bit AXI4-Stream pair in the scheduler's clock domain. The block is one flat level, `qeshm_ubd`, in ASAP7 at 1.0 GHz, with 20 SRAM macros.

![Placed layout, run R9](runs/r9-placement.png)

## Status

Revision A is **not signed off**. The full design has been synthesized, scan-replaced and placed on the planned floorplan. The clock tree, routing, GDS, the whole sign-off run and revision B are still to come. The figures below come from commit `3c6064e` unless a row names another run.

| target | limit | measured | from |
|---|---|---|---|
| clock, clk_core at SS | 1.0 ns, placed WNS within -50 ps | WNS -21.5 ps (clock group); -31.7 ps on the bounded path from `scan_mode` to `burst_tvalid` | R9 |
| clock, clk_sched at SS | 1.25 ns, placed WNS within -62 ps | WNS +208.9 ps | R9 |
| throughput | no ingress stall beyond one per burst end | `bench_excess_stall_cycles` = 0 (workload run) | bench |
| first-word latency | at most 10 cycles | `bench_first_word_latency_cycles` = 9 (latency run) | bench |
| size | about 48,000 placed cells | 44,134 synthesized, 52,175 placed | R9 |
| utilization | 48% | 50.3% at placement | R9 |
| outline | near-square | 254.1 x 207.4 um, aspect 1.23 | R9 |
| SLVT share | at most 35% of cells | 0.9% | R9 |
| global-route overflow | 0 | 0 | R9 |
| max transition | 150 ps data, 100 ps clock | 23 data pins over 150 ps (worst 180.5 ps) before the clock tree | R9 |
| hold cells, IR drop, DRC, LVS, antennas | under 10% of cell area, 2% per rail, clean | not run yet | |
| revision B | hold uncertainty 10 ps, data slew 110 ps, at most 5% of cells changed | not started | |

## Closed and open

Closed:
- The specification (`doc/specification.rst`), the port and register contract (`doc/interface.rst`), the integration notes and the design review table (`doc/design_review.rst`), with a row for every finding of both plan reviews and for each later change to the architecture.
- A Python reference model (`model/ubd_model.py`) and two Murphi models of the burst, slot and grant protocol and of the leftover cache pipeline. `make model` runs them, and also runs each plan rule switched off to show its counterexample.
- The full RTL, at `CACHE_ENTRIES` = 6, and a self-checking testbench of 12 runs written from the specification.
- Constraints by mode (`constraints/`), and the flow through detailed placement (`flow/`), with macros, pins, the M7 reservation, the power grid, scan chains and fan-out trees built by query and by location.

Open, and listed in `signoff/pending`:
- The `reset_sched` bench run fails: its stall check counts the ingress cycles that configuration requests take in the core pipeline, which the interface allows. The bench or the interface must change; the other 11 runs pass. Because one run fails, mutants are not run yet.
- Mutants join CI once every bench run passes, and coverage at RTL freeze.
- Placed timing at R9 is within the 50 ps that placement may miss by, but not met: the paths from `scan_mode` through the reset bypass to the handshake ports, the grant write-back key to the leftover macros, the X3 way decision through `hold_x3`, and the context read through X3 to M4. `runs/r9-grant-yield.rst` lists them.

Open, not yet measured or built:
- The outline is 254.1 um wide, with an aspect of 1.23, because the north macro row with its 8 um pin channels needs that width. The channels are set by the M5 strap pitch that the rails in each channel need, as `runs/r6-floorplan-width.rst` derives. A near-square outline needs a change of the power grid's strap pitch or phase.
- Utilization is 50.3% at placement against the 48% target, because the outline is derived from the synthesized area with a scan allowance, before repair adds buffers.
- `CACHE_ENTRIES` stays at 6. The synthesized count is below 48,000 and the placed count above, and the choice is made once placed timing is met with its final repair.
- Clock tree, hold repair (with the margins that revision B needs), routing, GDS, the hand-off views, the whole sign-off run and the project's own sign-off scripts (scan shift simulation, four-state reset check, clock-tree slew, SLVT share, hold-cell area) are not built yet. The LEF abstract must leave the reserved M7 tracks open for the other instance's bus.
- Flat timing across a hierarchy does not apply while the design stays one flat level.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command; only its SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout's Python module (for the layout picture, through `PYTHON_EXE`), and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs Debian's `rumur`.

## Running it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/qeshm_ubd.toml --only lock,design,bench`, the flow through global placement with its guards and the floorplan check (`make ci-flow`), and `signoff run --early` on the placed database. Other targets:

| target | what it does |
|---|---|
| `make bench` | the testbench on the RTL through `signoff` |
| `make function` | bench and mutants |
| `make place` | synthesis, floorplan, scan, power grid, placement, repair and detailed placement in `build/qeshm_ubd/` |
| `make model` | the Murphi models and the reference model's self-tests |

Each flow stage writes a checkpoint and reruns only when the content of its inputs changes. The flow runs at 8 threads.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, macros, clock gates and synchronizers behind wrappers |
| `models/` | simulation models of the four SRAM macros |
| `tb/` | the testbench |
| `model/` | reference model and Murphi models |
| `constraints/` | SDC for the functional and shift modes and for the flow |
| `flow/` | Yosys and OpenROAD scripts, one for each stage, and their make rules |
| `scripts/` | floorplan check and layout picture |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | stimulus for the reference model and bad inputs for the project's own checks |
