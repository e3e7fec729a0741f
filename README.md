# Kabosu-RXV

Kabosu-RXV (`rxv`, top module `rxv_top`) is the RoCEv2 reliable-connection receive validator of one port of a 400 GbE RDMA NIC. It checks every packet of a 512-bit, two-segment stream for ICRC, PSN, opcode order, R_Key, rights and bounds against a 512-entry queue-pair context held in four `fakeram_256x64` and four `fakeregfile_128x64` macros, passes each beat on with a verdict, and queues a descriptor for the transport engine. A 576-bit host-fabric bus is piped through on its own clock. It is implemented flat in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts.

<img src="runs/route_1.png" width="300" alt="rxv after detailed routing: static-context macros along the north edge, hot-state macros along the south edge">

The design is **not signed off**. The full RTL passes its bench, coverage and mutants, and the block is routed with no overflow and no router DRC violation. The routed database still misses hold (837 endpoints, -37.4 ps at FF in the flow's own extraction), no GDS has been written and no whole `signoff` run has been made. The open items are in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C | setup WNS +42.7 ps at placement (ideal clocks), +32.9 ps after the clock tree, +108.7 ps routed (flow's extraction) | `place_1`, `cts_2`, `route_1` |
| Hold at SS and FF, func and shift | no violation | +9.7 ps at FF after the clock tree, -37.4 ps at FF and -57.7 ps at SS routed (flow's extraction, func) | `cts_2`, `route_1` |
| Throughput | 64 bytes and one header a cycle | 64 bytes and 1 descriptor a cycle | bench `test=workload` |
| Beat latency | 9 cycles at most | 8 cycles in every run | bench, all runs |
| SLVT share | 32% of cells at most | 2.5% at placement | `place_1`, `make check-slvt` |
| Static IR drop | 3% per rail | not run | |
| Static context read | one cycle with bank select | one cycle in RTL, met at placement | `place_1` |
| Scan chains | at most 400 flops, one domain each | 28 chains, 9,338 flops, all shift through on the routed netlist | `route_1`, `make check-scan-shift` |
| Withdrawn 256x128 macro | none, synthesis stops on it | none, the guard stops on a planted one | `make flow-withdrawn-selftest` |
| Size | about 50,000 instances | 40,086 cells synthesized, 46,400 placed, 48,772 after the clock tree | `synth_1`, `place_1`, `cts_2` |
| Outline | H = 1.25 W at 52% | core 125.4 x 156.9 um, die 129.8 x 161.2 um | `place_1` |

Runs are recorded in `runs/runs.rst`. Timing figures rest on the macros' typical-only Liberty with a 10% derate, so they are estimates.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog and Tcl. `make model` also needs `rumur` from Debian's packages. The layout picture needs OpenROAD's GUI, which runs offscreen.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/rxv.toml --only lock,design,bench,coverage,mutants`, the withdrawn-macro guard on a planted reference, the flow through global placement, the floorplan and scan check, `signoff run --early` on the placed database, the four-state reset simulation, and the self-tests of the project's own checks. Other targets:

| Target | What it does |
|---|---|
| `make bench` | the 12 bench runs on the RTL in Verilator |
| `make model` | both Murphi models (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | flow stages, each saving its database under `build/flow` |
| `make checks` | scan shift simulation, four-state reset simulation, SLVT share |
| `make signoff` | the full flow to GDS, the project's checks and a whole `signoff` run |

`build/` may be a link to a folder elsewhere, and every result is rebuilt from committed files.

## Project's own checks

`signoff` does not trace scan chains, simulate four-state reset behaviour or count SLVT cells, so short scripts in `scripts/` do. The four-state simulation runs Icarus on the RTL as elaborated by `read_slang`, because Icarus 13 cannot read some of the RTL's SystemVerilog. Each check has a self-test that must see it fail on a bad input from `tests/cases/`.

The design is one flat level, so `signoff`'s timing is already flat timing.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | bench, reference model and macro models |
| `model/` | Murphi models |
| `constraints/` | SDC by mode |
| `flow/` | ORFS configuration, hooks, pin table and technology set-up |
| `signoff/` | `signoff` configuration, locked limits and open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review, models |
| `runs/` | run table, records and layout picture |
| `tests/` | test inputs (`cases/`) and planted faults (`faults/`) |
