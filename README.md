# Kabosu-RXV

Kabosu-RXV (`rxv`, top module `rxv_top`) is the RoCEv2 reliable-connection receive validator of one port of a 400 GbE RDMA NIC, implemented flat in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts. It checks every packet of a 512-bit, two-segment stream for ICRC, PSN, opcode order, R_Key, rights and bounds against a 512-entry queue-pair context in four `fakeram_256x64` and four `fakeregfile_128x64` macros, passes each beat on with its verdict and queues a descriptor for the transport engine. A 576-bit host-fabric bus is piped through on its own clock.

<img src="runs/final_3_units.png" width="480" alt="rxv layout of run final_3 with standard cells coloured by unit and the eight macros named">

Layout of run `final_3` after routing and fill, with standard cells coloured by unit: stream pipeline cyan, segment aligner green, ICRC yellow, context store red, checker orange, descriptor queue magenta, event counters brown, pass-through stages pink and register bridge blue. The eight macros are teal and carry their names. Synthesized logic takes the unit of the nearest named cell it drives, and the cells that the flow added (clock tree, hold and repair buffers) are gray.

The design passes sign-off in its first full pass: `make signoff` built it from a clean checkout to GDS, and its whole `signoff` run on that GDS, `signoff_3`, ended `SIGNOFF PASS rxv: 30 passed` (frozen, antenna, rebuilt and levels not applicable), with setup, hold, slew and capacitance met in func and shift at SS, TT and FF, IR drop, DRC, LVS, equivalence, gate-level simulation, coverage and mutants passing, and the project's own checks passing. `signoff/pending` is empty. The figures rest on the macros' typical-only timing views and on the specification's macro power, so they are estimates; the notes of that run (in `runs/signoff_3.rst`) say what the tool left out.

The RTL is frozen (`doc/specification.rst`, RTL freeze). The design is one flat level, so `signoff`'s timing is already flat timing.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C | setup WNS +24.2 ps func SS, +807.6 ps shift SS, TNS 0 in both modes and every corner | `signoff_3` |
| Hold at SS and FF, func and shift | no violation | +12.8 ps SS, +3.6 ps FF, both modes | `signoff_3` |
| Shift hold with `scan_en` free | no violation | met at SS and FF, 9,338 scan flops clocked | `final_3`, `make check-shift-hold` |
| Slew and capacitance | Liberty's and the SDC's limits | 0 pins over; worst slew 269.8 ps of 320 at SS | `signoff_3` |
| Throughput | 64 bytes and one header a cycle | 64 bytes and 1 descriptor a cycle | bench `test=workload` |
| Beat latency | 9 cycles at most | 8 cycles in every run | bench, all runs |
| SLVT share | 32% of cells at most | 2.91% (1,453 of 49,885 cells) | `final_3`, `make check-slvt` |
| Static IR drop | 3% per rail | 2.20% VDD, 1.85% VSS at 92.1 mW (estimate, macro power from the specification) | `signoff_3` |
| DRC | no class beyond a stock block's | 0 judged markers, 0 router violations | `signoff_3`, `eco_5` |
| Static context read | one cycle with bank select | one cycle in RTL, met at SS | `signoff_3` |
| Scan chains | at most 400 flops, one domain each | 28 chains, 9,338 flops, all shift through | `final_3`, `make check-scan-shift` |
| Withdrawn 256x128 macro | none, synthesis stops on it | none, the guard stops on a planted one | `make flow-withdrawn-selftest` |
| Size | about 50,000 instances | 39,925 cells synthesized, 49,885 cells placed and routed | `signoff_3` |
| Outline | H = 1.25 W at 52% | die 129.60 x 160.92 um (20,855 um2), core 125.28 x 156.60 um | `signoff_3` |

Runs are recorded in `runs/runs.rst`, and `runs/signoff.csv` holds the figures that `signoff run --record` wrote on the GDS of `signoff_3`. Timing and power figures rest on the macros' typical-only Liberty, with a 10% derate on their delays, so they are estimates.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog and Tcl. `make model` also needs `rumur` from Debian's packages (its results are in `doc/models.rst`). The layout picture needs OpenROAD's GUI, which runs offscreen.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/rxv.toml --only lock,design,bench,coverage,mutants`, the withdrawn-macro guard on a planted reference, the flow through global placement, the floorplan and scan check, `signoff run --early` on the placed database, the four-state reset simulation, and the self-tests of the project's own checks and of the hand-off view check. Other targets:

| Target | What it does |
|---|---|
| `make bench` | the 12 bench runs on the RTL in Verilator |
| `make model` | both Murphi models (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route` | flow stages, each saving its database under `build/flow` |
| `make eco`, `finish` | post-route repair on extracted wires (skipped when nothing misses; after a repair every net is routed again), then fill, final report and GDS, as the flow variant `eco` |
| `make checks` | scan shift simulation, shift timing with `scan_en` free, four-state reset simulation, SLVT share |
| `make handoff` | GDS, LEF, Liberty for SS and FF, netlists, SPEF, SDC per mode and the pin order in `build/handoff` |
| `make power-sources` | the feed points under the assumed bump pads, `signoff/rxv.power.toml` |
| `make signoff` | the full flow to GDS, the project's checks, a whole `signoff` run and the hand-off views |

`build/` may be a link to a folder elsewhere, and every result is rebuilt from committed files.

## Project's own checks

`signoff` does not trace scan chains, time shift with `scan_en` free, simulate four-state reset behaviour or count SLVT cells, so short scripts in `scripts/` do. The four-state simulation runs Icarus on the RTL as elaborated by `read_slang`, because Icarus 13 cannot read some of the RTL's SystemVerilog. Each check has a self-test that must see it fail on a bad input from `tests/cases/`.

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
| `tests/` | test inputs and planted faults (`cases/`) |
