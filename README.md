# Kabosu-RXV

Kabosu-RXV (`rxv`, top module `rxv_top`) is the RoCEv2 reliable-connection receive validator of one port of a 400 GbE RDMA NIC, implemented flat in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts. It checks every packet of a 512-bit, two-segment stream for ICRC, PSN, opcode order, R_Key, rights and bounds against a 512-entry queue-pair context in four `fakeram_256x64` and four `fakeregfile_128x64` macros, passes each beat on with its verdict and queues a descriptor for the transport engine. A 576-bit host-fabric bus is piped through on its own clock.

<img src="runs/final_4_units.png" width="480" alt="rxv layout of run final_4 with standard cells coloured by unit and the eight macros named">

Layout of run `final_4` after routing and fill, with standard cells coloured by unit: stream pipeline cyan, segment aligner green, ICRC yellow, context store red, checker orange, descriptor queue magenta, event counters brown, pass-through stages pink and register bridge blue. The eight macros are teal and carry their names. Synthesized logic takes the unit of the nearest named cell it drives, and the cells that the flow added (clock tree, hold and repair buffers) are gray.

This is release 1.0 of the block. `make signoff`, run from a clean checkout with an empty build folder, built it to GDS with the figures below from commit `a393798`. Its whole `signoff` run on that GDS, `signoff_4`, ended `SIGNOFF PASS rxv: 30 passed` (frozen, antenna, rebuilt and levels not applicable). `signoff run --release` on the same GDS, `release_1`, ended `SIGNOFF PASS` with nothing open. `signoff/pending` is empty. The outline is held to the locked goal of 20,856 um2. Both latencies are unchanged: a beat leaves 8 cycles after it enters (9 allowed), and the static context is read in one cycle with the bank select. The figures rest on the macros' typical-only timing views and on the kit's and the requirements' macro power, so they are estimates. `runs/signoff_4.rst` is the record.

The RTL is frozen (`doc/specification.rst`, RTL freeze). The design is one flat level, so `signoff`'s timing is already flat timing.

## Targets and results

All figures are from the build of `a393798` (runs `route_5`, `eco_8`, `final_4`, `signoff_4`, `release_1`) unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C | setup WNS +23.1 ps func SS, +813.7 ps shift SS, TNS 0 in both modes and every corner | `release_1` |
| Hold at SS, TT and FF, func and shift | no violation | +13.3 ps SS, +13.3 ps TT, +6.2 ps FF, both modes | `release_1` |
| Hold margin at the ports, FF | the flow's 10 ps | outputs +32.3 ps; inputs 2 of 1,343 under it (+8.3 ps `pt_in[306]`, +9.4 ps `scan_in[17]`) | `release_1`, `make report-port-hold` |
| Shift hold with `scan_en` free | no violation | met at SS and FF, 9,338 scan flops clocked | `final_4`, `make check-shift-hold` |
| Slew and capacitance | Liberty's and the SDC's limits | 0 pins over; worst slew 287.4 ps of 320 at SS | `release_1` |
| Throughput | 64 bytes and one header a cycle | 64 bytes and 1 descriptor a cycle | `release_1`, bench `test=workload` |
| Beat latency | 9 cycles at most | 8 cycles in every run, unchanged | `release_1`, bench |
| Static context read | one cycle with bank select | one cycle, unchanged, met at SS | `release_1` |
| Outline | die area at most 20,856 um2 (locked goal) | die 129.60 x 160.92 um (20,855.2 um2), core 125.28 x 156.60 um | `release_1` |
| SLVT share | 32% of cells at most | 2.91% (1,453 of 49,885 cells) | `final_4`, `make check-slvt` |
| Static IR drop | 3% per rail | 2.20% VDD, 1.85% VSS at 92.1 mW (estimate) | `release_1` |
| DRC | no class beyond a stock block's | 0 judged markers, 0 router violations; 3 draws of 45 windows each | `release_1`, `draw_1`, `draw_2` |
| Scan chains | at most 400 flops, one domain each | 28 chains, 9,338 flops, all shift through | `final_4`, `make check-scan-shift` |
| Withdrawn 256x128 macro | none, synthesis stops on it | none, the guard stops on a planted one | `make flow-withdrawn-selftest` |
| Size | about 50,000 instances | 39,925 cells synthesized, 49,885 placed and routed, 6,048 of them hold buffers | `release_1`, `make report-hold-buffers` |
| ECO | keeps the routed wires | 49,786 of 51,022 nets keep their wires | `eco_8`, `make eco-wires` |

Runs are recorded in `runs/runs.rst`, and `runs/signoff.csv` holds the figures that `signoff run --record` wrote on the GDS of `final_4`.

## Open and known limits

Nothing is open in sign-off. These are known and listed in the records:

- Hold at FF: 27 endpoints end under the flow's 10 ps margin, though none misses. The router changed 35 clock nets that the ECO had not listed, and no second repair on the final extraction was run (`runs/signoff_4.rst`).
- The ECO meets DRT-1231 where a routed wire is split on a pin away from its access point. It now routes those nets again (`runs/eco_7.rst`), and a whole re-route remains the fallback.
- Equivalence rests on 20,000 random cycles at 68 of 30,157 compare points, with `scan_en` and `scan_mode` at 0.
- DRC ran on three draws of 45 of the die's 221 windows.
- The second draw of mutants (seeds 1 and 2, `runs/signoff_4.rst`) left seven survivors. Bench tests added after the release kill three of them, and the other four cannot be shown at the ports under the interface's rules, so each draw now keeps one of 30 and one of 20 in control logic. Sign-off's own run keeps three control survivors, and the macro-access case is caught only by `make bench-macros` (`doc/verification.rst`, Survivors).
- The pass-through flops are not fenced into the edge bands that the floorplan keeps for them (`doc/specification.rst`, Floorplan).
- Macro timing and power come from typical-only views, and sign-off adds the requirements' macro power on top of the kit models' own, so timing through the macros, power and drop are estimates.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog and Tcl. `make model` also needs `rumur` from Debian's packages (its results are in `doc/models.rst`). The layout picture needs OpenROAD's GUI, which runs offscreen.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/rxv.toml --only lock,design,bench,coverage,mutants`, the bench with macro access probes, the withdrawn-macro guard on a planted reference, the flow through global placement, the floorplan and scan check, `signoff run --early` on the placed database, the four-state reset simulation, and the self-tests of the project's own checks and of the hand-off view check. Other targets:

| Target | What it does |
|---|---|
| `make bench` | the 12 bench runs on the RTL in Verilator |
| `make bench-macros` | the same runs with macro access probes, and the case patch that they must catch |
| `make model` | both Murphi models (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route` | flow stages, each saving its database under `build/flow` |
| `make eco`, `finish` | post-route repair on extracted wires (skipped when nothing misses), routing again only the nets it changed, then fill, final report and GDS, as the flow variant `eco` |
| `make checks` | scan shift simulation, shift timing with `scan_en` free, four-state reset simulation, SLVT share |
| `make handoff` | GDS, LEF, Liberty for SS and FF, netlists, SPEF, SDC per mode, the pin order, the scan chain order and a MANIFEST in `build/handoff` |
| `make reports` | ECO wires, clock insertion and skew, hold buffers by endpoint, power by group and hold at the ports |
| `make power-sources` | the feed points under the assumed bump pads, `signoff/rxv.power.toml` |
| `make signoff` | the full flow to GDS, the project's checks, a whole `signoff` run, the hand-off views and the reports |

`build/` may be a link to a folder elsewhere, and every result is rebuilt from committed files.

## Project's own checks

`signoff` does not trace scan chains, time shift with `scan_en` free, simulate four-state reset behaviour or count SLVT cells, so short scripts in `scripts/` do. Its bench may not reach inside the block, so `make bench-macros` counts the macros' accesses against the reference model in a build of its own. The reports of the final database (`make reports`) are scripts of the project too: clock insertion and skew, hold buffers by endpoint, power by group from sign-off's power table, hold at the ports from its timing tables, and the nets whose wires the ECO changed. The four-state simulation runs Icarus on the RTL as elaborated by `read_slang`, because Icarus 13 cannot read some of the RTL's SystemVerilog. Each check has a self-test that must see it fail on a bad input from `tests/cases/`.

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
