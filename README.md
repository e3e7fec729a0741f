# Kabosu-RXV

Kabosu-RXV (`rxv`, top module `rxv_top`) is the RoCEv2 reliable-connection receive validator of one port of a 400 GbE RDMA NIC, implemented flat in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts. It checks every packet of a 512-bit, two-segment stream for ICRC, PSN, opcode order, R_Key, rights and bounds against a 512-entry queue-pair context in four `fakeram_256x64` and four `fakeregfile_128x64` macros, passes each beat on with its verdict and queues a descriptor for the transport engine. A 576-bit host-fabric bus is piped through on its own clock.

<img src="runs/final_4_units.png" width="480" alt="rxv layout of run final_4 with standard cells coloured by unit and the eight macros named">

Layout of run `final_4` after routing and fill, with standard cells coloured by unit: stream pipeline cyan, segment aligner green, ICRC yellow, context store red, checker orange, descriptor queue magenta, event counters brown, pass-through stages pink and register bridge blue. The eight macros are teal and carry their names. Synthesized logic takes the unit of the nearest named cell it drives, and the cells that the flow added (clock tree, hold and repair buffers) are gray.

Release 1.1 adds the ECN congestion mark: descriptor bit 89 (`ecn_ce`) is set for a packet whose IP ECN field is at Congestion Experienced, and event counter 16 (`ECN_CE`, 0x0140) counts the marked descriptors (`doc/interface.rst`, Release 1.1). It is built as an ECO on release 1.0's final database. The RTL and test change is a patch in `eco/` that make applies to a copy of the sources, so the RTL and scripts of release 1.0 stay as they are and `make signoff` still builds release 1.0. `make ecn` takes release 1.0's final database (building it when it is missing) through the ECO, its sign-off `signoff/rxv_ecn.toml`, the project's checks and the hand-off views. The figures of release 1.1 below come from the ECO run `ecn_10` and its sign-off `ecn_signoff_2` in a development build. The release run from one clean checkout of `3a225de` (`runs/ecn_release.rst`) built release 1.0 with `make signoff` (`SIGNOFF PASS rxv: 30 passed`, databases equal bit for bit to `release_1`'s) and then release 1.1 with `make ecn`, whose final database equals `ecn_10`'s bit for bit. Release 1.1 is not signed off: its sign-off ends `SIGNOFF OPEN`, since sign-off's equivalence check leaves the 64 CRC term registers of the ICRC checker undecided. That is a `tool:` row in `signoff/pending`, and the project's BDD proof `make ecn-check-bdd` stands in for those registers (see Open and known limits). Every other check passes, the comparison with the patched RTL included.

Release 1.2 is the compact derivative `rxv_compact`: release 1.1's function on a die of 119.232 x 147.960 um (17,641.6 um2, 15% below release 1.0), laid out again from synthesis with a floorplan planned from the data flow, hold buffers cut at their causes and 552 spare cells for metal-only ECOs (`doc/specification.rst`, Release 1.2). It is the first release with the register bridge mend (`eco/reg_bridge_rtl.patch`): an access starts only when `reg_req` rises, so a request held past its `reg_ack` is not served again, whether or not a reset of either domain comes in between (`doc/interface.rst`, Registers and Resets, which also give the rule for releases 1.0 and 1.1). `make compact COMPACT_RUN=NAME` builds release 1.2 in `build/compact` from its patched sources (`make compact-src`): synthesis, floorplan, placement, scan, clock tree, route, fill and GDS, the project's checks, `signoff run signoff/rxv_compact.toml`, the hand-off views in `build/handoff-compact` and the reports. Its settings are in `flow/compact/`, and its flow reads `constraints/rxv_compact_flow.sdc`, the functional constraints with hold from `scan_en` and `scan_mode` timed as in shift, so that hold repair covers the scan flops' SE pins. After routing, its ECO stage repairs slew and capacitance alone on the flow's extraction of the routed wires (`COMPACT_ECO=slew`, the default), since placement and global route judge slew on estimated wires, which understate the rise to the far loads of a net with many loads about fivefold (`runs/compact_7.rst`). The ECO rounds that also repair setup and hold stay in the tree behind `COMPACT_ECO=rounds`, outside the default build and CI, since on the layout with the mend they took setup from +13.4 to -43.3 ps (`runs/compact_4.rst`). They last ran in `compact_4` at commit `9bc8405`, where the setting was `COMPACT_ECO_ROUNDS=2`. `make release-guard` shows that every file that releases 1.0 and 1.1 build from is as at `3a225de` or listed with its reason in `flow/release_accepted.txt`.

The development build `compact_7` is the layout of the mend as it stands: `compact_6`, laid out from synthesis with the scripts of `505c7e1` (`runs/compact_6.rst`), with the slew ECO of `fb0ec79` on its routed database (`runs/compact_7.rst`). Its whole sign-off with `--record`, `compact_signoff_8`, ended `SIGNOFF PASS rxv_compact: 29 passed` (frozen, antenna, rebuilt, levels and record not applicable), and `signoff/pending` holds no row of release 1.2. Release 1.2 is signed off in that development build but not released: no release run from a clean checkout has been made of it, and `--release` has not run on it. The earlier builds `compact_5` (`runs/compact_4.rst`, `SIGNOFF PASS` with the mend of `9bc8405`, which served a held request again after a reset) and `compact_3` with its release run `compact_release_1` (`runs/compact_3.rst`, without any mend) are not release 1.2.

Release 1.0 was built by `make signoff` from a clean checkout with an empty build folder at commit `a393798`. Its whole `signoff` run on that GDS, `signoff_4`, ended `SIGNOFF PASS rxv: 30 passed` (frozen, antenna, rebuilt and levels not applicable). `signoff run --release` on the same GDS, `release_1`, ended `SIGNOFF PASS` with nothing open. `signoff/pending` holds no row for release 1.0. The outline is held to the locked goal of 20,856 um2. Both latencies are unchanged: a beat leaves 8 cycles after it enters (9 allowed), and the static context is read in one cycle with the bank select. The figures rest on the macros' typical-only timing views and on the kit's and the requirements' macro power, so they are estimates. `runs/signoff_4.rst` is the record of release 1.0, `runs/eco_7.rst` that of its post-route ECO, and `runs/ecn_9.rst` and `runs/ecn_10.rst` those of release 1.1.

The RTL of release 1.0 is frozen (`doc/specification.rst`, RTL freeze), and release 1.1 changes it only through `eco/`. The design is one flat level, so `signoff`'s timing is already flat timing.

## Targets and results

Release 1.0 figures are from the build of `a393798` (runs `route_5`, `eco_8`, `final_4`, `signoff_4`, `release_1`). Release 1.1 figures are from the ECO run `ecn_10` on the final database of `final_4` and its sign-off run `ecn_signoff_2`, made with the scripts of `abac8ef` in a development build. The release build of `3a225de` (`ecn_11`, `ecn_release_1`) gave the same final database bit for bit. Release 1.2 figures are from the development build `compact_7` and its whole sign-off `compact_signoff_8` (`--record`), with the project's checks and reports on the same database (`runs/compact_7.rst`). It is not a release.

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 | Run |
|---|---|---|---|---|---|
| Die | 1.0 and 1.1: at most 20,856 um2; 1.2: at most 17,700 um2 | 129.60 x 160.92 um (20,855.2 um2) | the same, frozen | 119.232 x 147.960 um (17,641.6 um2) | `release_1`, `ecn_signoff_2`, `compact_signoff_8` |
| Utilization | 1.0: 52% at floorplan; 1.2: 62% | 52.1% at floorplan | 57% routed (7,244 um2 of cells, 3,933 um2 of macros in 19,619 um2) | 62.1% at floorplan, 67.9% routed (7,161 um2 of cells, 3,933 um2 of macros in 16,506 um2) | `final_4`, `ecn_signoff_2`, `compact_signoff_8` |
| Cells | about 50,000 instances | 39,925 synthesized, 49,885 placed | 40,247 synthesized, 50,387 placed | 40,715 synthesized, 47,786 standard cells in the final database | the same, and `make check-slvt` on `compact_7` |
| Hold buffers | 1.2: at most 4,500 | 6,048 | 6,106 | 2,769 (2,519 at the tree, 250 at global route, none at the slew ECO) | `make report-hold-buffers` on `final_4`, `ecn_10`, `compact_7` |
| Spare cells | 1.2: about 1% of instances | none | none | 552 in 46 clusters, every point within 14.76 um of one | `make check-spares` on `compact_7` |
| Setup WNS, func SS / TT / FF | 1.0 GHz at SS, 0.63 V, 100 C | +23.1 / +114.1 / +157.7 ps | +13.4 / +115.2 / +157.2 ps | +29.7 / +134.4 / +178.9 ps | `release_1`, `ecn_signoff_2`, `compact_signoff_8` |
| Setup WNS, shift SS / TT / FF | 100 MHz | +813.7 / +872.1 / +904.0 ps | +812.0 / +871.3 / +903.8 ps | +818.6 / +874.9 / +906.1 ps | the same |
| Hold WNS, SS / TT / FF, both modes | no violation | +13.3 / +13.3 / +6.2 ps | +18.0 / +17.0 / +9.9 ps | +8.2 / +8.4 / +6.0 ps; shift with `scan_en` free +8.3 (SS) and +6.0 ps (FF) | the same, and `make check-shift-hold` on `compact_7` |
| Hold margin at FF | 1.2: no endpoint under the flow's 10 ps | 27 endpoints under it | 3 under it | 112 endpoints under it (worst +6.0 ps, `u_stream_delay.g_stage[2].data_reg[241]` into `g_stage[3]`) | the same, and `make report-port-hold` |
| Slew and capacitance | Liberty's and the SDC's limits | 0 pins over | 0 pins over | 0 pins over; worst slew 0.2823 ns at SS, 0.2634 at TT, 0.2701 at FF (of 0.32), worst capacitance 8.32 fF (of 23.04) | the same |
| Power on the workload | 1.2: at most 92.25 mW | 92.1 mW | 92.2 mW | 91.88 mW | the same (estimates, typical-only macro views) |
| Static IR drop | 3% per rail | 2.20% | 2.20% | 2.42% VDD, 2.05% VSS (12 bumps of each rail) | the same (estimates) |
| Wire length | | 414,117 um | 429,616 um | 400,665 um | the same |
| Throughput, latency | 64 bytes and one header a cycle; 9 cycles at most | 64 bytes, 1 descriptor a cycle; 8 cycles | the same | the same | bench `test=workload` |
| SLVT share | 32% of cells at most | 2.91% | 3.08% | 3.21% | `make check-slvt` |
| DRC | no class beyond a stock block's | 0 judged markers | 0 judged markers | 0 judged markers | `release_1`, `ecn_signoff_2`, `compact_signoff_8` |
| Scan chains | at most 400 flops, one domain each | 28 chains, 9,338 flops | 28 chains, 9,388 flops | 28 chains, 9,436 flops (46 spare flops) | `make check-scan-shift` |
| Equivalence | the netlist proves against its synthesis | passed | no register differs; 64 CRC term registers undecided (open, `tool:` row), proved by `make ecn-check-bdd` | passed, against its own synthesis | the same |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 passed | SIGNOFF OPEN (the tool row) | SIGNOFF PASS, 29 passed (development build, not a release run) | `release_1`, `ecn_signoff_2`, `compact_signoff_8` |
| ECO, frozen | 1.1: placement, pins, pin order, outline kept | | kept; cells moved 0, added 895, nets rerouted 2,180 | | `ecn_signoff_2` |

Runs are recorded in `runs/runs.rst`, with the records `runs/signoff_4.rst` (release 1.0), `runs/ecn_9.rst` and `runs/ecn_10.rst` (the ECO) and `runs/ecn_release.rst` (the release run of both). `runs/signoff.csv` holds the figures that `signoff run --record` wrote: the `rxv` rows on the GDS of `final_4`, the `rxv_ecn` rows on that of `ecn_10` (`ecn_signoff_2`) and the `rxv_compact` rows on that of `compact_7` (`compact_signoff_8`). The records of release 1.2 are `runs/compact_trials.rst`, `runs/compact_1.rst`, `runs/compact_3.rst`, `runs/compact_4.rst`, `runs/compact_6.rst` and `runs/compact_7.rst`.

<img src="runs/ecn_10_eco_cells.png" width="360" alt="layout of ecn_10 with the 895 cells that the ECO added in red">

The ECO's cells in run `ecn_10`: counter 16 and the new read select beside the event counters at the top left, the new queue bits at the descriptor queue by `hot b3`, and the mark's pipeline bits in the checker.

## Open and known limits

Release 1.2 is signed off in a development build and not released. These are its open items and known limits:

- No release run: no clean checkout has built release 1.2 from synthesis with the present mend and the slew ECO, and `--release` has not run on it. `compact_7` is `compact_6`'s routed database with that ECO, not a build of one commit from synthesis.
- Post-route ECO: on `compact_4` round 1 took setup from +13.4 to -12.0 ps and round 2 to -43.3 ps, both on a select net of 92 sinks ahead of `desc_data` with about 170 ps of wire to its far sinks (`runs/compact_4.rst`). Until the rounds keep their setup, `make compact` runs the slew ECO alone, which repairs no hold, so the FF hold margin of 10 ps is not met (worst +6.0 ps in `compact_7`).
- Slew: the ECO repairs pins within 10% of the limit on the flow's extraction, which gave the same slews as sign-off's on `compact_6`. Six nets stay between 85% and 90% of it at SS in `compact_7`, the worst 0.2823 ns on the `QN` net of an `SDFHx1` with 7 loads. The nets that the ECO makes are sized on estimates; only the sign-off after it times them on their routed wires.
- Hold buffers: the flow's constraints that time hold from `scan_en` and `scan_mode` came with 2,769 hold buffers in `compact_6` (and `compact_7`, whose ECO added none) against 2,255 in `compact_5`, 2,037 of them at register inputs against 1,350. One sits on `scan_en`; where the others' paths start was not traced. Power stayed under the goal (91.88 mW against 92.25 mW).
- Two builds of one commit at 12 threads (`compact_3` and `compact_release_1`) agree bit for bit up to placement, but their tree stage databases differ in the order of one net's pins and of the supply nets' connections, so that their routes and figures differ. The cause is not traced, so a development build does not foretell the release build exactly.
- The IR drop keeps 0.58 points of the 3% on release 1.0's bump map assumed on the new outline. The chip's real bump offset must be checked.
- The hand-off shift SDC with `scan_en` free was checked on the final databases of `compact_5`, `compact_6` and `compact_7`, not on release 1.0's or 1.1's views, which were handed off with `scan_en` held at 1.

Release 1.0 has nothing open in sign-off. Release 1.1 is not signed off: `signoff run signoff/rxv_ecn.toml` ends `SIGNOFF OPEN` (`ecn_signoff_2`), and `--release`, which allows nothing open, ends `SIGNOFF FAIL rxv_ecn: 30 passed; failed: equiv` (`ecn_release_1`). Its equivalence check finds no register that differs from the patched synthesis, but leaves the 64 CRC term registers `u_icrc_check.s2_term` undecided: the patched synthesis builds their XOR trees differently from release 1.0's, and the check's ABC run stops at a fixed bound of 50,000 conflicts, which `patience` does not raise. That is the `tool:` row of `signoff/pending`. The project's `make ecn-check-bdd` (`scripts/check_register_bdd.py`, part of `make ecn-checks`) stands in for those 64 registers only: it collapses each register's miter of final netlist and patched synthesis to a BDD, which must be the constant 0, and all 64 are. Since the row keeps the whole registers item of `equiv` open, `make ecn-check-equiv-open`, a step of `make ecn` after the sign-off, reads the run's list of unproved points and fails on any register outside those 64 that is undecided, differs or has no partner. It has run on its self-test cases and on a scratch run of release 1.0's netlist against the patched synthesis, not yet on a release 1.1 sign-off, since this machine holds no release 1.1 build. For the same reason the `tool:` row was last tried with sign-off 1.6d in `ecn_equiv_retry` (`runs/compact_3.rst`), and not again: sign-off is still 1.6d, and rebuilding releases 1.0 and 1.1 for it would have taken the threads that release 1.2's layout needed. Sign-off's comparison with the patched RTL passes. These are known and listed in the records:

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

It runs `signoff run signoff/rxv.toml --only lock,design,bench,coverage,mutants`, `signoff run signoff/rxv_ecn.toml --only lock,design,bench` and `signoff run signoff/rxv_compact.toml --only lock,design,bench` on the patched sources, the bench with macro access probes, the withdrawn-macro guard on a planted reference, the compact derivative's flow through global placement with its floorplan and scan check and `signoff run --early` on its placed database, the release guard and its self-test, the four-state reset simulation, and the self-tests of the project's own checks and of the hand-off view check. The derivative's flow through global placement takes the place of release 1.0's, to keep CI near 20 minutes, and the release guard holds the files that releases 1.0 and 1.1 build from. Other targets:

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
| `make ecn` | release 1.1: the patched sources, their synthesis, the ECO on release 1.0's final database (built when missing), fill and GDS, the project's checks, `signoff run signoff/rxv_ecn.toml`, `make ecn-check-equiv-open` on that run and the hand-off views in `build/handoff-ecn` |
| `make ecn-check-equiv-open` | reads every point that equiv left unproved in release 1.1's sign-off run (`report.json` and `equiv/points.txt` in `build/signoff/rxv_ecn`) and fails on any but the undecided CRC term registers `u_icrc_check.s2_term*`, which `make ecn-check-bdd` proves: another undecided, differing or unmatched register, a register without a partner, a failed item other than registers, or an output that is missing or cut short |
| `make ecn-signoff-function` | lock, design and bench of release 1.1's configuration (in CI) |
| `make ecn-checks` | the project's checks on release 1.1's database: SLVT share, scan shift, four-state reset on the patched RTL, shift hold, and `make ecn-check-bdd`, the BDD proof of the 64 CRC term registers that sign-off leaves undecided |
| `make compact COMPACT_RUN=NAME` | release 1.2: the patched sources (`make compact-src`: release 1.1's patches and the register bridge mend in `build/compact-src`), synthesis and the whole flow of the compact derivative in `build/compact`, the floorplan check, the project's checks, `signoff run signoff/rxv_compact.toml`, the hand-off views in `build/handoff-compact` (the MANIFEST names the run) and the reports |
| `make compact-synth` ... `compact-finish` | the derivative's flow stages, as `make synth` ... `finish` for release 1.0; `compact-eco` is the slew and capacitance repair on extracted wires by default (`COMPACT_ECO=slew`), `none` finishes the routed database as it is, and `rounds` runs the two whole ECO rounds |
| `make compact-checks` | SLVT share, scan shift, four-state reset, shift hold and `make check-spares` on the derivative's final database |
| `make compact-signoff-record`, `compact-signoff-release` | the derivative's whole sign-off with `--record`, and with `--release` in `build/signoff/rxv_compact.release` |
| `make compact-image`, `compact-congestion-image` | the derivative's layout in unit colours, and the congestion of its global route |
| `make release-guard` | the files that releases 1.0 and 1.1 build from, against `flow/release_inputs.txt` (their SHA-256 at `3a225de`) and the reasons in `flow/release_accepted.txt` |

`build/` may be a link to a folder elsewhere, and every result is rebuilt from committed files.

## Project's own checks

`signoff` does not trace scan chains, time shift with `scan_en` free, simulate four-state reset behaviour or count SLVT cells, so short scripts in `scripts/` do. Its bench may not reach inside the block, so `make bench-macros` counts the macros' accesses against the reference model in a build of its own. The reports of the final database (`make reports`) are scripts of the project too: clock insertion and skew, hold buffers by endpoint, power by group from sign-off's power table, hold at the ports from its timing tables, and the nets whose wires the ECO changed. The hand-off view check times the handed-off netlist with its shift SDC in OpenSTA and fails on a scan flop without a clock, and `make ecn-check-equiv-open` holds release 1.1's open equivalence row to the 64 CRC term registers. The four-state simulation runs Icarus on the RTL as elaborated by `read_slang`, because Icarus 13 cannot read some of the RTL's SystemVerilog. Each check has a self-test that must see it fail on a bad input from `tests/cases/`.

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
| `eco/` | the RTL and bench patches of release 1.1 (`ecn_*`) and of the register bridge mend of release 1.2 (`reg_bridge_*`) |
| `doc/` | specification, interface, design review, models |
| `runs/` | run table, records and layout picture |
| `tests/` | test inputs and planted faults (`cases/`) |
