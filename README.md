# Kabosu-RXV

Kabosu-RXV (`rxv`, top module `rxv_top`) is the RoCEv2 reliable-connection receive validator of one port of a 400 GbE RDMA NIC, implemented flat in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts. It checks every packet of a 512-bit, two-segment stream for ICRC, PSN, opcode order, R_Key, rights and bounds against a 512-entry queue-pair context in four `fakeram_256x64` and four `fakeregfile_128x64` macros, passes each beat on with its verdict and queues a descriptor for the transport engine. A 576-bit host-fabric bus is piped through on its own clock.

<img src="runs/final_4_units.png" width="480" alt="rxv layout of run final_4 with standard cells coloured by unit and the eight macros named">

Layout of run `final_4` after routing and fill, with standard cells coloured by unit: stream pipeline cyan, segment aligner green, ICRC yellow, context store red, checker orange, descriptor queue magenta, event counters brown, pass-through stages pink and register bridge blue. The eight macros are teal and carry their names. Synthesized logic takes the unit of the nearest named cell it drives, and the cells that the flow added (clock tree, hold and repair buffers) are gray.

Release 1.1 adds the ECN congestion mark: descriptor bit 89 (`ecn_ce`) is set for a packet whose IP ECN field is at Congestion Experienced, and event counter 16 (`ECN_CE`, 0x0140) counts the marked descriptors (`doc/interface.rst`, Release 1.1). It is built as an ECO on release 1.0's final database. The RTL and test change is a patch in `eco/` that make applies to a copy of the sources, so the RTL and scripts of release 1.0 stay as they are and `make signoff` still builds release 1.0. `make ecn` takes release 1.0's final database (building it when it is missing) through the ECO, its sign-off `signoff/rxv_ecn.toml`, the project's checks and the hand-off views. The figures of release 1.1 below come from a development build of the ECO (runs `ecn_9`, `ecn_signoff_1`) on the final database of `final_4`. Release 1.1 is not signed off: its sign-off ends `SIGNOFF FAIL` on two bits of equivalence (see Open and known limits), and its release run from one clean checkout has not been made.

Release 1.0 was built by `make signoff` from a clean checkout with an empty build folder at commit `a393798`. Its whole `signoff` run on that GDS, `signoff_4`, ended `SIGNOFF PASS rxv: 30 passed` (frozen, antenna, rebuilt and levels not applicable). `signoff run --release` on the same GDS, `release_1`, ended `SIGNOFF PASS` with nothing open. `signoff/pending` holds no row for release 1.0. The outline is held to the locked goal of 20,856 um2. Both latencies are unchanged: a beat leaves 8 cycles after it enters (9 allowed), and the static context is read in one cycle with the bank select. The figures rest on the macros' typical-only timing views and on the kit's and the requirements' macro power, so they are estimates. `runs/signoff_4.rst` is the record of release 1.0 and `runs/ecn_7.rst` that of the ECO.

The RTL of release 1.0 is frozen (`doc/specification.rst`, RTL freeze), and release 1.1 changes it only through `eco/`. The design is one flat level, so `signoff`'s timing is already flat timing.

## Targets and results

Release 1.0 figures are from the build of `a393798` (runs `route_5`, `eco_8`, `final_4`, `signoff_4`, `release_1`). Release 1.1 figures are from the ECO run `ecn_9` on the final database of `final_4` and its sign-off run `ecn_signoff_1`, made with the scripts of `b5ed884` in a development build, not from one clean checkout.

| Target | Limit | Release 1.0 | Release 1.1 | Run |
|---|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C | setup WNS +23.1 ps func SS, +813.7 ps shift SS | +8.1 ps func SS (counter 16's incrementer), +812.8 ps shift SS | `release_1`, `ecn_signoff_1` |
| Setup at TT and FF, func | no violation | +114.1 ps TT, +157.7 ps FF | +110.5 ps TT, +153.5 ps FF | `release_1`, `ecn_signoff_1` |
| Hold at SS, TT and FF, func and shift | no violation | +13.3 ps SS, +13.3 ps TT, +6.2 ps FF | +17.9 ps SS, +17.1 ps TT, +9.4 ps FF | `release_1`, `ecn_signoff_1` |
| Hold margin at FF | the flow's 10 ps | 27 endpoints under it; inputs 2 (worst +8.3 ps `pt_in[306]`) | 20 endpoints under it, all register to register (worst +9.4 ps); inputs 0 (worst +10.5 ps), outputs worst +31.8 ps | `make report-port-hold` on each |
| Shift hold with `scan_en` free | no violation | met at SS and FF, 9,338 scan flops | met at SS and FF, 9,388 scan flops | `final_4`, `ecn_9`, `make check-shift-hold` |
| Slew and capacitance | Liberty's and the SDC's limits | 0 pins over | 0 pins over | `release_1`, `ecn_signoff_1` |
| Throughput | 64 bytes and one header a cycle | 64 bytes and 1 descriptor a cycle | the same | bench `test=workload` |
| Beat latency | 9 cycles at most | 8 cycles | 8 cycles | bench |
| Outline | die area at most 20,856 um2 (locked goal) | die 129.60 x 160.92 um (20,855.2 um2) | the same, frozen | `release_1`, `ecn_signoff_1` |
| SLVT share | 32% of cells at most | 2.91% (1,453 of 49,885) | 3.07% (1,549 of 50,378) | `make check-slvt` |
| Static IR drop | 3% per rail | 2.20% VDD, 1.85% VSS at 92.1 mW (estimate) | 2.20% worst rail at 92.2 mW (estimate) | `release_1`, `ecn_signoff_1` |
| DRC | no class beyond a stock block's | 0 judged markers, 3 draws of 45 windows | 0 judged markers, 45 windows | `release_1`, `ecn_signoff_1` |
| Scan chains | at most 400 flops, one domain each | 28 chains, 9,338 flops | 28 chains, 9,388 flops, longest 375 | `make check-scan-shift` |
| Equivalence | the netlist proves against its synthesis | passed | **2 of 9,388 registers differ** (`read_data_q[25]`, `[31]`), open | `release_1`, `ecn_signoff_1` |
| ECO, frozen | placement, pins, pin order, outline kept | (1.0 ECO keeps 49,786 of 51,022 wires, `eco_8`) | kept, 393 removed start cells listed | `ecn_signoff_1` |
| ECO goals | cells moved 0; cells added and nets rerouted at most twice the estimate (2,100 and 3,200) | | cells moved 0, cells added 886, nets rerouted 2,194, start cells resized 3 | `ecn_signoff_1` |
| Withdrawn 256x128 macro | none | none, the guard stops on a planted one | the same | `make flow-withdrawn-selftest` |
| Size | about 50,000 instances | 39,925 cells synthesized, 49,885 placed | 40,247 synthesized, 50,378 placed | `release_1`, `ecn_9` |

Runs are recorded in `runs/runs.rst`, with the records `runs/signoff_4.rst` (release 1.0) and `runs/ecn_9.rst` (the ECO). `runs/signoff.csv` holds the figures that `signoff run --record` wrote on the GDS of `final_4`.

<img src="runs/ecn_9_eco_cells.png" width="360" alt="layout of ecn_9 with the 886 cells that the ECO added in red">

The ECO's cells in run `ecn_9`: counter 16 and the new read select beside the event counters at the top left, the new queue bits at the descriptor queue by `hot b3`, and the mark's pipeline bits in the checker.

## Open and known limits

Release 1.0 has nothing open in sign-off. Release 1.1 is not signed off: `signoff run signoff/rxv_ecn.toml` ends `SIGNOFF FAIL` on equivalence and on the comparison with the RTL, since two bits of `u_reg_bridge.read_data_q` differ from the patched synthesis (`signoff/pending`, `runs/ecn_9.rst`). Every other check of it passes, and the bench passes on its netlist. Its release run from one clean checkout has not been made. These are known and listed in the records:

- Release 1.1's ECO copies new logic by simulation signatures (`flow/scripts/eco_patch.py`), which is a heuristic: it reused a net that differs on inputs that none of its patterns reached.
- Hold at FF: release 1.0 has 27 endpoints under the flow's 10 ps margin. In release 1.1, whose second repair round works on its own extraction, 20 remain, all between registers (worst +9.4 ps), because that round's route took margin back again.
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

It runs `signoff run signoff/rxv.toml --only lock,design,bench,coverage,mutants`, `signoff run signoff/rxv_ecn.toml --only lock,design,bench` on the patched sources, the bench with macro access probes, the withdrawn-macro guard on a planted reference, the flow through global placement, the floorplan and scan check, `signoff run --early` on the placed database, the four-state reset simulation, and the self-tests of the project's own checks and of the hand-off view check. Other targets:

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
| `make signoff` | the full flow to GDS, the project's checks, a whole `signoff` run, the hand-off views and the reports (release 1.0) |
| `make ecn` | release 1.1: the patched sources, their synthesis, the ECO on release 1.0's final database (built when missing), fill and GDS, the project's checks, `signoff run signoff/rxv_ecn.toml` and the hand-off views in `build/handoff-ecn` |
| `make ecn-signoff-function` | lock, design and bench of release 1.1's configuration (in CI) |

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
| `eco/` | the RTL and bench patches of release 1.1 |
| `doc/` | specification, interface, design review, models |
| `runs/` | run table, records and layout picture |
| `tests/` | test inputs and planted faults (`cases/`) |
