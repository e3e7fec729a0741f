# Kabosu-RXV

Kabosu-RXV (`rxv`, top module `rxv_top`) is the RoCEv2 reliable-connection receive validator of one port of a 400 GbE RDMA NIC, implemented flat in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts. It checks every packet of a 512-bit, two-segment stream for ICRC, PSN, opcode order, R_Key, rights and bounds against a 512-entry queue-pair context in four `fakeram_256x64` and four `fakeregfile_128x64` macros, passes each beat on with its verdict and queues a descriptor for the transport engine. A 576-bit host-fabric bus is piped through on its own clock.

<img src="runs/final_4_units.png" width="480" alt="rxv layout of run final_4 with standard cells coloured by unit and the eight macros named">

Layout of run `final_4` after routing and fill, with standard cells coloured by unit: stream pipeline cyan, segment aligner green, ICRC yellow, context store red, checker orange, descriptor queue magenta, event counters brown, pass-through stages pink and register bridge blue. The eight macros are teal and carry their names. Synthesized logic takes the unit of the nearest named cell it drives, and the cells that the flow added (clock tree, hold and repair buffers) are gray.

Release 1.1 adds the ECN congestion mark: descriptor bit 89 (`ecn_ce`) is set for a packet whose IP ECN field is at Congestion Experienced, and event counter 16 (`ECN_CE`, 0x0140) counts the marked descriptors (`doc/interface.rst`, Release 1.1). It is built as an ECO on release 1.0's final database. The RTL and test change is a patch in `eco/` that make applies to a copy of the sources, so the RTL and scripts of release 1.0 stay as they are and `make signoff` still builds release 1.0. `make ecn` takes release 1.0's final database (building it when it is missing) through the ECO, its sign-off `signoff/rxv_ecn.toml`, the project's checks and the hand-off views. The figures of release 1.1 below come from the ECO run `ecn_10` and its sign-off `ecn_signoff_2` in a development build. The release run from one clean checkout of `3a225de` (`runs/ecn_release.rst`) built release 1.0 with `make signoff` (`SIGNOFF PASS rxv: 30 passed`, databases equal bit for bit to `release_1`'s) and then release 1.1 with `make ecn`, whose final database equals `ecn_10`'s bit for bit. Release 1.1 is not signed off: its sign-off ends `SIGNOFF OPEN`, since sign-off's equivalence check leaves the 64 CRC term registers of the ICRC checker undecided. That is a `tool:` row in `signoff/pending`, and the project's BDD proof `make ecn-check-bdd` stands in for those registers (see Open and known limits). Every other check passes, the comparison with the patched RTL included.

Release 1.2 is the compact derivative `rxv_compact`: release 1.1's function on a die of 119.232 x 147.960 um (17,641.6 um2, 15% below release 1.0), laid out again from synthesis with a floorplan planned from the data flow, hold buffers cut at their causes and 552 spare cells for metal-only ECOs (`doc/specification.rst`, Release 1.2). `make compact COMPACT_RUN=NAME` builds it in `build/compact` from the patched sources: synthesis, floorplan, placement, scan, clock tree, route, post-route ECO, fill and GDS, the project's checks, `signoff run signoff/rxv_compact.toml`, the hand-off views in `build/handoff-compact` and the reports. Its settings are in `flow/compact/`, and `make release-guard` shows that every file that releases 1.0 and 1.1 build from is as at `3a225de` or listed with its reason in `flow/release_accepted.txt`; the one of those that their databases depend on, `flow/stages/eco_hold.tcl`, was run again for release 1.0's ECO and gave its database bit for bit (`runs/compact_3.rst`). The development build `compact_3` (scripts of `ac043d9`) and its sign-off `compact_signoff_3` ended `SIGNOFF PASS rxv_compact: 29 passed`, at 92.15 mW against the power goal of 92.25 mW, and wrote the `rxv_compact` rows of `runs/signoff.csv`. The release run `compact_release_1`, from one clean clone of `b7987e8` with an empty build folder (`runs/compact_3.rst`), ended its whole sign-off and `--release` with `SIGNOFF PASS rxv_compact: 30 passed`, but it is not a release: one FF endpoint has +8.2 ps of hold, under the flow's 10 ps margin that release 1.2 must keep, and its project check of shift timing could not run in a clean checkout. Both are fixed in the head commit (a second ECO round, and the derivative's macro list for that check), and the next release run is still to be made. Two builds of one commit at the same thread count also gave different databases from the tree stage on, with a cause not yet traced (see Open and known limits).

Release 1.0 was built by `make signoff` from a clean checkout with an empty build folder at commit `a393798`. Its whole `signoff` run on that GDS, `signoff_4`, ended `SIGNOFF PASS rxv: 30 passed` (frozen, antenna, rebuilt and levels not applicable). `signoff run --release` on the same GDS, `release_1`, ended `SIGNOFF PASS` with nothing open. `signoff/pending` holds no row for release 1.0. The outline is held to the locked goal of 20,856 um2. Both latencies are unchanged: a beat leaves 8 cycles after it enters (9 allowed), and the static context is read in one cycle with the bank select. The figures rest on the macros' typical-only timing views and on the kit's and the requirements' macro power, so they are estimates. `runs/signoff_4.rst` is the record of release 1.0, `runs/eco_7.rst` that of its post-route ECO, and `runs/ecn_9.rst` and `runs/ecn_10.rst` those of release 1.1.

The RTL of release 1.0 is frozen (`doc/specification.rst`, RTL freeze), and release 1.1 changes it only through `eco/`. The design is one flat level, so `signoff`'s timing is already flat timing.

## Targets and results

Release 1.0 figures are from the build of `a393798` (runs `route_5`, `eco_8`, `final_4`, `signoff_4`, `release_1`). Release 1.1 figures are from the ECO run `ecn_10` on the final database of `final_4` and its sign-off run `ecn_signoff_2`, made with the scripts of `abac8ef` in a development build. The release build of `3a225de` (`ecn_11`, `ecn_release_1`) gave the same final database bit for bit. Release 1.2 figures are from the development build `compact_3` (scripts of `ac043d9`) and its sign-off `compact_signoff_3`; the release run `compact_release_1` (`b7987e8`) differs from them and is given in `runs/compact_3.rst` (setup +19.0 ps at SS, hold +8.2 ps at FF, 92.12 mW, drop 2.42%).

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 | Run |
|---|---|---|---|---|---|
| Die | 1.0 and 1.1: at most 20,856 um2; 1.2: at most 17,700 um2 | 129.60 x 160.92 um (20,855.2 um2) | the same, frozen | 119.232 x 147.960 um (17,641.6 um2) | `release_1`, `ecn_signoff_2`, `compact_signoff_3` |
| Utilization | 1.0: 52% at floorplan; 1.2: 62% | 52.1% at floorplan | 57% routed (7,244 um2 of cells, 3,933 um2 of macros in 19,619 um2) | 62.1% at floorplan, 67.2% routed (7,161 um2 of cells, 3,933 um2 of macros in 16,506 um2) | `final_4`, `ecn_signoff_2`, `compact_signoff_3` |
| Cells | about 50,000 instances | 39,925 synthesized, 49,885 placed | 40,247 synthesized, 50,387 placed | 40,247 synthesized, 47,999 placed | the same |
| Hold buffers | 1.2: at most 4,500 | 6,048 | 6,106 | 3,414 (2,678 at the tree, 260 at global route, 476 in the ECO) | `make report-hold-buffers` on `final_4`, `ecn_10`, `compact_3` |
| Spare cells | 1.2: about 1% of instances | none | none | 552 in 46 clusters, every point within 14.7 um of one | `make check-spares` on `compact_3` |
| Setup WNS, func SS / TT / FF | 1.0 GHz at SS, 0.63 V, 100 C | +23.1 / +114.1 / +157.7 ps | +13.4 / +115.2 / +157.2 ps | +24.2 / +131.8 / +190.8 ps | `release_1`, `ecn_signoff_2`, `compact_signoff_3` |
| Setup WNS, shift SS / TT / FF | 100 MHz | +813.7 / +872.1 / +904.0 ps | +812.0 / +871.3 / +903.8 ps | +805.1 / +864.1 / +896.8 ps | the same |
| Hold WNS, SS / TT / FF, both modes | no violation | +13.3 / +13.3 / +6.2 ps | +18.0 / +17.0 / +9.9 ps | +27.4 / +19.4 / +11.0 ps | the same |
| Hold margin at FF | 1.2: no endpoint under the flow's 10 ps | 27 endpoints under it | 3 under it | none under it (worst +11.0 ps) | the same |
| Slew and capacitance | Liberty's and the SDC's limits | 0 pins over | 0 pins over | 0 pins over | the same |
| Power on the workload | 1.2: at most 92.25 mW | 92.1 mW | 92.2 mW | 92.15 mW | the same (estimates, typical-only macro views) |
| Static IR drop | 3% per rail | 2.20% | 2.20% | 2.42% VDD, 1.96% VSS (12 bumps of each rail) | the same (estimates) |
| Wire length | | 414,117 um | 429,616 um | 402,147 um | the same |
| Throughput, latency | 64 bytes and one header a cycle; 9 cycles at most | 64 bytes, 1 descriptor a cycle; 8 cycles | the same | the same | bench `test=workload` |
| SLVT share | 32% of cells at most | 2.91% | 3.08% | 2.99% | `make check-slvt` |
| DRC | no class beyond a stock block's | 0 judged markers | 0 judged markers | 0 judged markers | `release_1`, `ecn_signoff_2`, `compact_signoff_2` |
| Scan chains | at most 400 flops, one domain each | 28 chains, 9,338 flops | 28 chains, 9,388 flops | 28 chains, 9,434 flops (46 spare flops) | `make check-scan-shift` |
| Equivalence | the netlist proves against its synthesis | passed | no register differs; 64 CRC term registers undecided (open, `tool:` row), proved by `make ecn-check-bdd` | passed, against its own synthesis | the same |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 passed | SIGNOFF OPEN (the tool row) | SIGNOFF PASS, 30 passed; the release run's `--release` SIGNOFF PASS too, but with one FF endpoint under the 10 ps margin | `compact_signoff_3`, `compact_release_signoff_1` |
| ECO, frozen | 1.1: placement, pins, pin order, outline kept | | kept; cells moved 0, added 895, nets rerouted 2,180 | | `ecn_signoff_2` |

Runs are recorded in `runs/runs.rst`, with the records `runs/signoff_4.rst` (release 1.0), `runs/ecn_9.rst` and `runs/ecn_10.rst` (the ECO) and `runs/ecn_release.rst` (the release run of both). `runs/signoff.csv` holds the figures that `signoff run --record` wrote: the `rxv` rows on the GDS of `final_4`, the `rxv_ecn` rows on that of `ecn_10` (`ecn_signoff_2`) and the `rxv_compact` rows on that of `compact_3` (`compact_signoff_3`). The records of release 1.2 are `runs/compact_trials.rst`, `runs/compact_1.rst` and `runs/compact_3.rst`.

<img src="runs/ecn_10_eco_cells.png" width="360" alt="layout of ecn_10 with the 895 cells that the ECO added in red">

The ECO's cells in run `ecn_10`: counter 16 and the new read select beside the event counters at the top left, the new queue bits at the descriptor queue by `hot b3`, and the mark's pipeline bits in the checker.

## Open and known limits

Release 1.2 is open. These are its items:

- No release yet: the release run `compact_release_1` (`b7987e8`) passed its whole sign-off and `--release`, but `ctx_data[81]` into `u_ctx_store.held_static[81]` has +8.2 ps of hold at FF, under the 10 ps margin. The ECO did not repair it at +11.4 ps on its own extraction, and routing the net again, as one whose wire was split on a pin, took 3.2 ps from it. The head commit adds a second ECO round on round 1's own extraction (`flow/compact.mk`); run on a copy of that release run's ECO result only, it added 16 hold buffers and the flow's timing then read +11.5 ps at FF (`runs/compact_3.rst`); it has not run in a build from synthesis or been signed off.
- In the same release run, `make compact`'s step `compact-checks` failed: `check-shift-hold` read release 1.0's macro list, which a clean checkout does not have. The head commit gives it the derivative's. Run afterwards on the release run's routed database, the check passed at SS and FF.
- Two builds of one commit at 12 threads (`compact_3` and `compact_release_1`) agree bit for bit up to placement, but their tree stage databases differ in the order of one net's pins and of the supply nets' connections, so that their routes and figures differ (FF hold +11.0 against +8.2 ps). The cause is not traced, so a development build does not foretell the release build exactly.
- Power has 0.10 to 0.13 mW of margin (92.146 and 92.124 mW against 92.25 mW), so a repair that adds a few hundred hold buffers would break the goal.
- The stream pipeline's hops from stage to stage carry most of the hold buffers left (2,025 register-input buffers at the tree stage of `compact_3`), since each stage's clock gate has a subtree of its own.
- The IR drop keeps 0.58 points of the 3% on release 1.0's bump map assumed on the new outline. The chip's real bump offset must be checked.
- Release 1.1's `tool:` row was tried again with sign-off 1.6d (`ecn_equiv_retry`): the same 64 registers stay undecided.

Release 1.0 has nothing open in sign-off. Release 1.1 is not signed off: `signoff run signoff/rxv_ecn.toml` ends `SIGNOFF OPEN` (`ecn_signoff_2`), and `--release`, which allows nothing open, ends `SIGNOFF FAIL rxv_ecn: 30 passed; failed: equiv` (`ecn_release_1`). Its equivalence check finds no register that differs from the patched synthesis, but leaves the 64 CRC term registers `u_icrc_check.s2_term` undecided: the patched synthesis builds their XOR trees differently from release 1.0's, and the check's ABC run stops at a fixed bound of 50,000 conflicts, which `patience` does not raise. That is the `tool:` row of `signoff/pending`. The project's `make ecn-check-bdd` (`scripts/check_register_bdd.py`, part of `make ecn-checks`) stands in for those 64 registers only: it collapses each register's miter of final netlist and patched synthesis to a BDD, which must be the constant 0, and all 64 are. Sign-off's comparison with the patched RTL passes. These are known and listed in the records:

- Release 1.1's ECO finds the logic to copy by simulation signatures (`flow/scripts/eco_patch.py`). Since `ecn_10` it proves each routed net that it reuses by SAT, and it refuted 5 of 534 there, which had made two bits of `read_data_q` wrong in `ecn_9`. Endpoints that the signatures judge unchanged are not proved by the script; sign-off's equivalence check proves them.
- Hold at FF: release 1.0 has 27 endpoints under the flow's 10 ps margin. In release 1.1, whose second repair round works on its own extraction, 3 remain, all between registers of the stream delay (worst +9.9 ps), because that round's route took a tenth of a ps back. No third round was run.
- The ECO meets DRT-1231 where a routed wire is split on a pin away from its access point. It now routes those nets again (`runs/eco_7.rst`), and a whole re-route remains the fallback.
- The comparison with the RTL rests on 20,000 random cycles at 68 compare points (the ICRC accumulator and term registers; 68 of 30,157 in release 1.0, 68 of 30,307 in release 1.1), with `scan_en` and `scan_mode` at 0.
- DRC ran on three draws of 45 of the die's 221 windows.
- The second draw of mutants (seeds 1 and 2, `runs/signoff_4.rst`) left seven survivors. Bench tests added after the release kill three of them, and the other four cannot be shown at the ports under the interface's rules, so each draw now keeps one of 30 and one of 20 in control logic. Sign-off's own run keeps three control survivors, and the macro-access case is caught only by `make bench-macros` (`doc/verification.rst`, Survivors).
- The pass-through flops are not fenced into the edge bands that the floorplan keeps for them (`doc/specification.rst`, Floorplan).
- Macro timing and power come from typical-only views, and sign-off adds the requirements' macro power on top of the kit models' own, so timing through the macros, power and drop are estimates.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys (with `read_slang`, and its ABC, `yosys-abc`), Verilator, Icarus Verilog and Tcl. `make model` also needs `rumur` from Debian's packages (its results are in `doc/models.rst`). The layout picture needs OpenROAD's GUI, which runs offscreen.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/rxv.toml --only lock,design,bench,coverage,mutants`, `signoff run signoff/rxv_ecn.toml --only lock,design,bench` and `signoff run signoff/rxv_compact.toml --only lock,design` on the patched sources, the bench with macro access probes, the withdrawn-macro guard on a planted reference, the compact derivative's flow through global placement with its floorplan and scan check and `signoff run --early` on its placed database, the release guard and its self-test, the four-state reset simulation, and the self-tests of the project's own checks and of the hand-off view check. The derivative's flow through global placement takes the place of release 1.0's, to keep CI near 20 minutes, and the release guard holds the files that releases 1.0 and 1.1 build from. Other targets:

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
| `make ecn-checks` | the project's checks on release 1.1's database: SLVT share, scan shift, four-state reset on the patched RTL, shift hold, and `make ecn-check-bdd`, the BDD proof of the 64 CRC term registers that sign-off leaves undecided |
| `make compact COMPACT_RUN=NAME` | release 1.2: the patched sources, synthesis and the whole flow of the compact derivative in `build/compact`, the floorplan check, the project's checks, `signoff run signoff/rxv_compact.toml`, the hand-off views in `build/handoff-compact` (the MANIFEST names the run) and the reports |
| `make compact-synth` ... `compact-finish` | the derivative's flow stages, as `make synth` ... `finish` for release 1.0 |
| `make compact-checks` | SLVT share, scan shift, four-state reset, shift hold and `make check-spares` on the derivative's final database |
| `make compact-signoff-record`, `compact-signoff-release` | the derivative's whole sign-off with `--record`, and with `--release` in `build/signoff/rxv_compact.release` |
| `make compact-image`, `compact-congestion-image` | the derivative's layout in unit colours, and the congestion of its global route |
| `make release-guard` | the files that releases 1.0 and 1.1 build from, against `flow/release_inputs.txt` (their SHA-256 at `3a225de`) and the reasons in `flow/release_accepted.txt` |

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
| `flow/` | ORFS configuration, hooks, pin table and technology set-up; `flow/compact/` those of release 1.2 |
| `signoff/` | `signoff` configurations of releases 1.0, 1.1 and 1.2, locked limits and open items |
| `scripts/` | the project's own checks |
| `eco/` | the RTL and bench patches of release 1.1 |
| `doc/` | specification, interface, design review, models |
| `runs/` | run table, records and layout picture |
| `tests/` | test inputs and planted faults (`cases/`) |
