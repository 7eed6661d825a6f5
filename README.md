# Yuhina-MTD

Yuhina-MTD is the four-beam moving-target detector and range-velocity resolver of an airport surveillance radar processor, in IHP SG13G2 at 100 MHz. Each receive beam has a hardened partition, `mtd_beam`, that stores a coherent burst of eight pulses in two 1024x64 pulse stores, filters it with an eight-filter Doppler bank and detects targets with a log-magnitude CFAR. The top level, `yuhina_mtd`, collects the detections of the four bursts of a multi-PRF dwell in four 512x64 hit banks, keeps targets that agree in three of four bursts over the unfolded range, resolves their velocity and sends 64-bit plot reports. It also carries the 72-bit weather bus of a neighbouring processor across the die on three pipeline stages. All 20 memories are tested by memory BIST, and the logic has 20 scan chains.

![Routed top level](runs/yuhina_mtd_routed.png)

## State

**After release 1.3** three changes are in the sources, and both levels were laid out afresh with them in one build (`runs/beam-22.rst`, `runs/top-16.rst`). This build is not a release: it was made in a working build folder, not from a clean clone by the release command.

- The partition writes the two cells of a pair into its pulse store as one word, so a pulse at one sample a cycle takes its store's port in every other cycle and the Doppler engine reads between the writes (implementation plan, Samples and Doppler time). In release 1.3 each sample was written alone, pulse 0 of the next burst at one sample a cycle held store A's port for 512 cycles, and with pulse 7 at the latest that the interface specification allows every partition overran pair 255 at every burst boundary, with no credit hold at all. The bench run `bound_pulse7` (the workload case at the shortest interval with pulse 7 at its bound and every other pulse at one sample a cycle) counted 14 overruns in every partition on release 1.3's RTL and counts none now, with reports equal to the model's. The credit-hold test `tests/credit_hold` now runs at the full rate of the sample port, with holds of 1,000 cycles across the end of pulse 7 at both tap counts; 11 of its 14 full-rate runs fail on release 1.3's RTL and all pass now. The longest credit hold with no overrun, at the worst start found, is 1,187 cycles at one tap and 1,237 at two with pulse 7 at its bound, against the 1,000 that the specification states (`runs/rtl-03-pair-writes.rst`). The overrun count still counts each sample, two for each overrun write.
- The top places a diode beside every memory input but the clocks, as it does beside every partition input, and `make antenna-gds` measures the antenna ratios on the top's GDS, which holds the partitions' and memories' layouts, under the kit's rule with a driver or diode counted only from the metal that joins it to a gate (implementation plan, Antennas). The sign-off command's antenna check reads the routed database and cannot judge that rule, so this check stands in for it (`signoff/pending`, antenna_gds). A measurement of release 1.3's GDS with the same deck, not repeated in this build, put the net into bank 1's BIST address pin 7 at 228 against the limit of 200 on Metal3. The top of this build passes the check with no gate over the limit of 200 (`runs/top-16.rst`); the earlier top of `runs/top-15.rst`, on release 1.3's partition, had six gates between 200 and 220.
- The scan stitcher ends no chain on a `ring_clk` flop or on a `clk` flop that takes data from one, since `scan_out` is timed on `clk` in every mode: such flops at a chain's end move to its start (Scan and memory BIST, Chains). The partition's first layout with the pair writes ended chain 0 on the ring node's `valid_s1`, and its sign-off run failed `crossings` there. Chain 0 of the partition now starts with six `ring_clk` flops, and the partition's timing view checks its `scan_in[0]` against `ring_clk` whatever `scan_en` does, so the top's configuration lists that input as a crossing of scheme `other` in `func` and `bist`, which the sign-off command prints as not verified; inside the partition `scan_en` holds every scan input off in those modes, and the partition's own run finds no crossing. A stitch that starts every chain on a `clk` flop would need both levels laid out again (`signoff/pending`, scan_chain_start).

In this build the partition gave SIGNOFF PASS with 29 checks: setup +0.211 ns, hold +0.097 ns, 8.94 mW on the top's workload, mutants 27 of 30 and 17 of 20 (`runs/beam-22.rst`). The top gave SIGNOFF PASS with 30 checks: setup +0.205 ns, hold +0.045 ns and 56.24 mW with its partitions, mutants 26 of 30 and 15 of 20, the same nine survivors as release 1.3 (`runs/top-16.rst`). Flat timing of the two levels had no violation in any mode at either corner (setup +0.205 ns, hold +0.045 ns at the fast corner), with every level mean of both clocks within 0.07 ns of the top's. Static drop under BIST is 28.46 mW and 0.081% for the partition and 144.29 mW and 0.293% for the top, the scan shift simulation passes through all 4 and 20 chains, the macro-pin and floorplan checks pass, the gating test passes, and `make handoff` gives sixteen files for each level.

**Release 1.3** lays both levels out afresh from the sources, which now hold release 1.2's programmable coincidence rule in `rtl/`, and mends two faults of release 1.2 (interface specification, Samples, Detection link and Coincidence; implementation plan, Sizes and margins):

- A pass no longer holds the partitions' detection links. The coincidence engine does not step while a receive FIFO holds a record, so the top takes every record within five cycles of its arrival and returns its credit. With pulse 7 spread over its interval and `plot_ready` held low, release 1.2 counted 16 overruns in every partition in the bench run `spread_pulse7`, and release 1.3 counts none. The specification now bounds how slowly pulse 7 may come, and states that a partition tolerates its credits held back for 1,000 cycles in a burst (`tests/credit_hold`).
- A pass over the candidate cap steps at one cell a cycle, and the velocity resolver takes 64 cycles a candidate. In the bench run `cap_pass_length` the pass takes 36,421 cycles from its first plot to its closing report (54,715 in release 1.2), and the closing report leaves 69,639 cycles after the last sample (87,933).

Both levels of release 1.3 are laid out and signed off in the recorded runs of one build. The partition gave SIGNOFF PASS with 29 checks, and every figure that it records equals release 1.1's (`runs/beam-21.rst`). The top gave SIGNOFF PASS with 30 checks: setup +0.009 ns, hold +0.048 ns and 55.91 mW with its partitions (`runs/top-14.rst`). Flat timing had no violation in any mode at either corner, and every level mean of both clocks lay within 0.1 ns of the top's (`runs/flat-07.rst`). The top's setup margin is thin, on one path into a bank address, and is described in its record. Static drop under BIST gives 28.42 mW and 0.077% for the partition and 143.79 mW and 0.289% for the top, the scan shift simulation passes through all 4 and 20 chains, the macro-pin and floorplan checks pass, and `make handoff` gives sixteen files for each level. **Release 1.3 is signed off.** It was built from a clean clone of commit ea8a9bb with an empty build folder by `make -k -j3 signoff SIGNOFF_FLAGS=--release THREADS=5`, with no target made again by hand: both levels gave SIGNOFF PASS in their release runs (partition 30 checks, top 31), whose `record` checks found every figure as the recorded runs had written it, flat timing had no violation in any mode, and the netlists and DEF files of both levels equal those of the recorded runs (`runs/release-1.3.rst`). Release 1.3 is named by commit ea8a9bb; the repository has no tag for it, and later commits add only records, documents and comments.

Release 1.2's ECO flow (`eco/`, `signoff/yuhina_mtd_eco*.toml`, `designs/yuhina_mtd_eco.json` and the `scripts/eco_*` files) stays in the tree outside the build and CI. It runs at commit d5dda85.

**Release 1.0** is signed off: both levels gave SIGNOFF PASS in their release runs and flat timing had no violation in any mode (`runs/release-1.0.rst`). It was built from a clean clone of commit fe8ab4d with an empty build folder by `make -k -j3 signoff SIGNOFF_FLAGS=--release`. Four of its targets stopped on faults of the Makefile under `make -j`, and they and the targets behind them were made again by name in the same build after fixes up to commit 432f3e6; the flow, RTL, constraints and sign-off configuration are the same at both commits. Release 1.0 is named by these commits; the repository has no tag for it. It is rebuilt from a checkout of commit 432f3e6 with an empty build folder by `make -k signoff SIGNOFF_FLAGS=--release`.

**Release 1.1** recovers functional power with clock gates (implementation plan, Clock gating and Power). Synthesis gates every set of eight or more flops that share an enable with the kit's gate with a test enable, the RTL gained enables on the units that idle, and the flow builds the gates into the clock tree. **Release 1.1 is signed off.** It was built from a clean clone of commit 38b914a with an empty build folder by `make -k -j3 signoff SIGNOFF_FLAGS=--release THREADS=6`, with no target made again by hand, and both levels gave SIGNOFF PASS in their release runs, whose `record` checks found every figure as the recorded runs of `runs/beam-20.rst` and `runs/top-13.rst` had written it. Flat timing had no violation in any mode at either corner, and every level mean of both clocks lay within 0.1 ns of the top's at both corners. The release build's netlists and DEF files of both levels, in both flow variants, equal those of the recorded runs (`runs/release-1.1.rst`). Release 1.1 is named by commit 38b914a; the repository has no tag for it, and later commits add only its records and documents. It is rebuilt from a checkout of commit 38b914a with an empty build folder by `make -k signoff SIGNOFF_FLAGS=--release`. Besides the figures below, it holds those of release 1.0 in the second table, except the cells as placed (partition 19,553, top 21,409, 99,621 in all, `runs/beam-20.rst`, `runs/top-13.rst`), the clock insertion across the hierarchy (level means of `clk` within 0.041 ns of the top's at the slow corner and 0.071 ns at the fast corner, `ring_clk` within 0.053 and 0.085 ns, `runs/flat-06.rst`), coverage (whole design 99.09% of lines and 98.13% of branches, partition 98.56% and 97.79%) and mutants (partition 90% of all and 80% of control, top 86.7% and 80%).

**Release 1.2** makes the coincidence rule programmable: the top's coincidence register (0x0026) sets `PASS_BURSTS` (2 to 4) and `VOTE_BURSTS` (3 or 4), taken at the start of each pass, with release 1.1's rule of three bursts and three votes after reset (interface specification, Coincidence, Velocity and Register ring). At release 1.2's commit, release 1.1 stays frozen: its RTL, bench, cases and flow scripts are as they were, and `make` still rebuilds its databases. The change is `eco/rtl.patch` and `eco/bench.patch` on a copy of the sources under `build/eco/src`, and an all-layer ECO on release 1.1's repaired top (flow variant `eco12`, `make eco12`) that keeps every start cell in place and size and takes release 1.1's partition views (implementation plan, Release 1.2 ECO). Its own sign-off configuration, `signoff/yuhina_mtd_eco.toml`, with a frozen check against release 1.1's top and its own targets, gave SIGNOFF PASS (32 checks, with `--record`) on the ECO of `runs/eco12-01.rst` (1,126 cells added, 413 removed, none moved or resized, 3,047 nets rerouted; setup +0.068 ns, hold +0.053 ns), and flat timing of the ECO top with its four partitions had no violation in any mode. Its power is 0.060 mW (`func`) and 0.058 mW (`bist`) over release 1.1's figures plus the new cells' own draw, an open item (`signoff/pending`, eco_power). **Release 1.2 is commit d5dda85.** It was built from a clean clone with an empty build folder by `make -k -j3 signoff SIGNOFF_FLAGS=--release THREADS=5`, with no target made again by hand (`runs/release-1.2.rst`): release 1.1's databases were rebuilt with netlists and DEF files equal to those of the build of `runs/eco12-01.rst`, the partition's and the top's release runs gave SIGNOFF PASS with `record` 19 of 19 and 20 of 20, the ECO applied in that build equals the recorded one by MD5, the ECO configuration's release run gave SIGNOFF PASS (33 checks, `record` 20 of 20), and flat timing of the ECO top had no violation. Only `power-eco12` failed, the open item above. The repository has no tag for it; later commits add only records and documents.

| figure | release 1.0 (commit 432f3e6, `runs/release-1.0.rst`) | release 1.1 (commit 38b914a, `runs/release-1.1.rst`) | target of release 1.1 | release 1.2 (commit d5dda85, `runs/release-1.2.rst`, the ECO of `runs/eco12-01.rst`) | release 1.3 (commit ea8a9bb, `runs/release-1.3.rst`, as `runs/beam-21.rst`, `runs/top-14.rst`, `runs/flat-07.rst`) |
|---|---|---|---|---|---|
| partition power, `func`, workload | 26.79 mW | 8.87 mW (`runs/release-1.1.rst`, as `runs/beam-20.rst`) | at most 16.0 mW | same partition | 8.87 mW, the same partition layout |
| top with its four partitions, `func` | 139.25 mW | 56.29 mW (`runs/release-1.1.rst`, as `runs/top-13.rst`) | at most 83.5 mW | 56.37 mW (0.060 mW over release 1.1 plus the new cells' 0.017 mW) | 55.91 mW |
| top's own logic, `func` | 32.09 mW | 20.82 mW (`runs/top-13.rst`) | about 19.5 mW | 20.90 mW (`runs/eco12-01.rst`) | 20.44 mW (`scripts/power_table.py`) |
| partition power and static drop, `bist` | 45.75 mW, 0.126% | 28.42 mW, 0.077% | no higher than release 1.0 | same partition | 28.42 mW, 0.077% |
| top power and static drop, `bist` | 224.56 mW, 0.320% | 144.07 mW, 0.295% (each partition counted at 28.4 mW) | no higher than release 1.0 | 144.15 mW, 0.295% (0.058 mW over release 1.1 plus the new cells' 0.026 mW) | 143.79 mW, 0.289% |
| clock gates | none | partition 122, top 160 | | top 160, 5 of them with a new enable | not counted |
| setup and hold at sign-off | partition +0.047, +0.016 ns; top +0.127, +0.048 ns | partition +0.132, +0.082 ns; top +0.186, +0.053 ns | no violation | top +0.068, +0.053 ns | partition +0.132, +0.082 ns; top +0.009, +0.048 ns |
| flat setup and hold, every mode | +0.047 ns, +0.015 ns (fast) | +0.132 ns, +0.053 ns (fast) (`runs/flat-06.rst`) | no violation | +0.068 ns, +0.053 ns (fast) | +0.009 ns, +0.012 ns (fast) |
| top static drop, `func` | 0.292% | 0.254% | within 1% | 0.254% | 0.246% |
| sign-off command | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels: partition 29 checks with `--record` and 30 with `--release`, top 30 and 31 | SIGNOFF PASS | SIGNOFF PASS (32 checks, with `--record`) (`signoff/yuhina_mtd_eco.toml`) | SIGNOFF PASS at both levels: partition 29 checks with `--record` and 30 with `--release`, top 30 and 31 |

The table below gives the figures of release 1.0.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at the slow corner with 5% OCV and extracted parasitics | 10 ns | partition +0.047 ns; top +0.127 ns; flat across both levels +0.047 ns in every mode | `runs/beam-14.rst`, `runs/top-11.rst`, `runs/flat-04.rst` |
| hold at every corner | no violation | partition +0.016 ns, top +0.048 ns, flat +0.015 ns (fast corner) | `runs/beam-14.rst`, `runs/top-11.rst`, `runs/flat-04.rst` |
| clock insertion across the hierarchy | registers at ports within 2% of the period of the mean | level means of `clk` within 0.056 ns of the top's at the slow corner (top 3.575 ns, partitions 3.519 to 3.621 ns) and 0.073 ns at the fast corner; `ring_clk` within 0.055 and 0.067 ns | `runs/flat-04.rst` |
| dwell latency, last sample to closing report | at most 45,000 cycles while the search cycles of a pass's candidates (`VEL_BINS / 4` each, rounded up) and the records written during the pass come to at most 7,900 cycles together and the plot port does not stall (implementation plan, Dwell latency) | 37,298 cycles with a few candidates; at the cap, 512 candidates searched through 256 bins, 69,639 cycles in release 1.3 (87,933 in release 1.2) | bench runs `workload` and `cap_pass_length` |
| memory BIST, all 20 macros | under 25,000 cycles | 14,718 cycles from the start frame to the status poll that shows all done, on the RTL and on the final netlists of both levels (the gate-level runs of `gatesim`, four starts each); 14,346 cycles from the start pulse to the last macro's BIST enable, with a stuck bit in each of the 20 macros found at its word and lane | bench run `bist`, `tests/bist_all`, `runs/beam-14.rst`, `runs/top-11.rst` |
| weather bus | exactly 3 cycles pin to pin | checked in every cycle of every bench run | bench |
| scan chains | 20, at most 700 flops each, lockup latch at every clock change | partition 612, 612, 612, 610 with 27 latches; top 4 x 586 with 12; every chain shifted in simulation | `tests/scan_shift`, `runs/beam-14.rst`, `runs/top-11.rst` |
| partition utilization | 52% | 52.0% at the floorplan, 54.3% routed | `runs/beam-14.rst` |
| cells as placed | about 15,000 a partition, 13,000 of the top's own, 73,000 in all | partition 21,472, top 23,923, 109,811 in all (`scripts/cell_kinds.tcl`); synthesis alone gives about 17,700 and 18,500 (implementation plan, Cell count) | `runs/beam-14.rst`, `runs/top-11.rst` |
| outline | about 2:1, fixed at RTL freeze | 4765.12 x 2370.06 um (11.29 mm2, 2.01:1) | `runs/top-11.rst` |
| channels between partitions | at most 100 um | 79.38 um | floorplan check |
| static IR drop, `func` and `bist` | 2% partition, 1% top | partition 0.125% in `func` (26.8 mW) and 0.126% in `bist` (45.8 mW); top 0.292% in `func` (139.3 mW) and 0.320% in `bist` (224.6 mW), fed only at both ends of its TopMetal2 straps | `runs/beam-14.rst`, `runs/top-11.rst` |
| DRC, LVS, antennas, routing | clean | clean at both levels in the sign-off command's checks (DRC without the kit's extra rules, see below; antennas read from the routed database, not measured on the GDS) | `runs/beam-14.rst`, `runs/top-11.rst` |
| coverage over all bench runs | 90% of lines and branches | whole design 99.09% of lines and 98.05% of branches; partition 98.55% and 97.68% | `runs/top-11.rst`, `runs/beam-14.rst` |
| mutants caught by the bench | 85% of all, 70% of control | partition 90% and 80%, top 86.7% and 85% | `runs/beam-14.rst`, `runs/top-11.rst` |
| sign-off command at each level | SIGNOFF PASS | partition SIGNOFF PASS (29 checks with `--record`, 30 in the release run with `--release`), top SIGNOFF PASS (30 and 31) | `runs/beam-14.rst`, `runs/top-11.rst`, `runs/release-1.0.rst` |

Open, and what limits each (`signoff/pending`):

- The bench's runs take far longer than the 40 s that keeps gate-level runs and mutants short (release 1.3's 21 runs, in the twelve entries of the sign-off bench, took 541 s at four jobs; with `bound_pulse7` the 22 runs took 591 s in the partition's sign-off run of `runs/beam-22.rst` beside the top's layout, and 971 s in the top's sign-off run on fourteen jobs), because every case needs whole dwells of 1.25 million cycles at the shortest pulse interval.
- CI runs its parts side by side. `.ci/run` on a clean clone took 1,595 s on a quiet machine, against the 20 minutes aimed at, and 2,318 to 2,404 s beside layout runs (`runs/ci-00.rst`); the CI run after the first landing of release 1.1's work took 2,050 s, with the gate-level gating test added to `make ci`, and release 1.1's CI 1,983 s. With release 1.2's function checks, the first CI took 2,508 s; since `make ci` leaves the partition's mutant check to its sign-off run, CI took 1,429 s, and 1,194 s at release 1.2's last landing. `.ci/run` on a clean clone of release 1.3's sources (commit 769f37d) took 3,214 s at the lowest priority beside the partition's sign-off run, and 2,152 s with nothing else running (commit 98cd7f0); the CI of the landing of commit ea8a9bb took 1,948 s. Each surviving mutant runs the whole bench, and that limits it.
- The partition's credit count saturating at 7 cannot be reached from the top's ports, since the top returns exactly one credit per record; only a bench of the partition alone could show it, and the partition bench `tests/credit_hold` has no run for it yet.
- The partition's register tree still runs the 3.7 mm strip from its east-edge clock pin (register mean of `clk` 2.32 ns at the slow corner against 2.37 ns in release 1.0), and the top still balances against it with a chain of 13 stages at its root; a trunk along the strip was not tried. The top's own logic draws 20.44 mW in release 1.3, 0.9 mW above the estimate of about 19.5 mW that release 1.1 set for it, 9.79 mW of it in clock buffers.

- The shortest pulse intervals hold only while pulse 7 comes at least as fast as an even spread over the shortest interval, which the interface specification requires. The Doppler engine cannot get ahead of pulse 7, so a pulse 7 bunched at the end of its interval overruns with no credit hold at all (a probe of the partition bench on release 1.3's RTL gave 18 overruns at one tap and 16 at two; not repeated on the current RTL). Taking any idle gaps would need room for the next burst's pulse 0 beside store A. With pulse 7 at its bound, a credit hold of 1,187 cycles at one tap and 1,237 at two, at the worst start found, leaves no overrun, against the 1,000 stated (`runs/rtl-03-pair-writes.rst`).
- The bench run `credit_reset` lands its core reset at an offset fitted to release 1.2's RTL latency, and catches the lost credit reset only behind runs that leave the hit banks untouched. Nine mutants of the top's draw survive, five of them in control logic, and none has an answering test yet (listed with their causes in `signoff/pending`). The bench run `ring_reset+bist_saturation` takes a fault model of the 256x32 memory (`bench/models`, the kit's function otherwise) that fails every BIST read of beam 2's weights, since the sign-off bench may not reach inside the design.
- Antennas on the GDS (`make antenna-gds`, standing in for the sign-off command's check, which cannot judge the rule on the GDS): the top of `runs/top-16.rst` has no gate over the limit of 200. The partition's own memory inputs have no diode and the gates that a memory drives get none, so a later layout can bring such gates over 200 again, as in `runs/top-15.rst` (six gates between 200 and 220).
- Chain 0 of the partition starts with six `ring_clk` flops, which the stitch moves there from the chain's end. The top's configuration lists the partitions' `scan_in` as a crossing of scheme `other` in `func` and `bist`, which the sign-off command takes on its reason and does not verify (`signoff/pending`, scan_chain_start); starting every chain on a `clk` flop needs both levels laid out again.
- Release 1.3's top has a setup slack of +0.009 ns at sign-off, on one path into a bank address whose last gate drives 146 fF (`runs/top-14.rst`). The top of `runs/top-16.rst` has +0.205 ns.

Every sign-off run leaves out the kit's extra DRC rules (`[decks] extra_rules = false`), as a release of over 10,000 cells does, because they run on one core for over an hour on these dies. The hand-off views (`make handoff`) and what each leaves out are listed in the integration notes.

## Building a release

From a clean clone with an empty build folder, `make -k signoff SIGNOFF_FLAGS=--release` builds the current sources: the partition, its views and the top, each with its post-route repair (flow variants `base` and `eco`), the sign-off runs of both levels and the project's own checks of the final databases. Release 1.1 is commit 38b914a, release 1.2 is commit d5dda85 and release 1.3 is commit ea8a9bb, and the same command builds each one from a checkout of its commit. At release 1.2's commit it first rebuilds release 1.1's databases from the frozen sources, signs them off, and then lays out the patched sources under `build/eco/src`, applies the ECO to release 1.1's top (`make eco12`) and signs off the ECO configuration with its own checks.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL: `beam/` the partition, `top/` the top level, `common/` units of both (SRAM wrappers, register ring, BIST) |
| `tb/` | the released self-checking top-level testbench, kept as released |
| `bench/` | the project's additions to the released bench and cases (`bench.patch`, laid out with `tb/` and `tests/` under `build/bench` by `scripts/bench_tree.sh`) and the fault model of the 256x32 memory |
| `model/` | the bit-exact reference model, its tests and the generator of `tests/cases/` |
| `tests/` | generated cases, the BIST fail-map tests with faulty memories (one partition, and the whole block with a fault in every macro), the four-state reset check, the scan shift simulation, the partition alone with its credits held back at the shortest pulse interval (`credit_hold`), the probe layouts of the GDS antenna check (`antenna_gds`) |
| `sdc/` | constraints of each level in the `func`, `shift` and `bist` modes |
| `flow/` | OpenROAD-flow-scripts configurations and the project's own floorplan, power-grid, scan, clock and repair hooks |
| `signoff/` | sign-off configurations, the specification's limits and the list of open items (`pending`) |
| `scripts/` | the project's own checks: floorplan, utilization, channel and chain targets, flat timing across both levels, antenna ratios on the top's GDS, the top's supply feed points |
| `doc/` | the implementation plan, the interface specification, the design review and the integration notes |
| `eco/` | release 1.2's ECO: its patch of the RTL, its planted faults and its make rules, outside the build (they run at commit d5dda85) |
| `runs/` | the table of runs, a record of each run that decided something, the layout pictures, and `signoff.csv`, the figures that `signoff run --record` writes and the `record` check compares |

## Tools

The build needs the tools of the `chip` machine: OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, Python 3 with pytest and NumPy, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which is the project's sign-off. Only a run that ends in SIGNOFF PASS is signed off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, four-state reset check, BIST fail-map tests of a partition and of the whole block, the credit-hold test of a partition, `signoff run --only lock,design,bench,coverage,mutants` on the top and the same without mutants on the partition (`make function-beam` and its sign-off run keep its mutant check), the partition flow through global placement, `signoff run --early` at both levels, the floorplan and scan check, the gate-level gating test and the test of the GDS antenna check on probe layouts; CI runs these parts side by side with `make -j 10` |
| `make final-beam` | the partition's flow to its routed database and GDS (`place-beam`, `cts-beam` and `route-beam` stop earlier) |
| `make floorplan-top`, `place-top`, `cts-top`, `route-top`, `final-top` | one stage of the top's flow each, on the routed partition's views; `make eco-top` from a clean build runs them all |
| `make abstract-beam` | the partition's LEF and Liberty views, one corner per session, from its repaired database and extracted parasitics (the routed partition's views, on which the top is laid out, go to `build/views/base`) |
| `make eco-beam`, `make eco-top` | post-route repair of each level on sign-off's parasitics of its routed database, as the flow variant `eco`, which sign-off and the hand-off take |
| `make signoff` | every level to GDS, the sign-off command at both levels (`SIGNOFF_FLAGS=--release` for the release runs), static IR drop under BIST at both levels, flat timing, the scan shift simulation, the floorplan check and the GDS antenna check of the final databases; run it with `make -k`, since each failing item is reported by its own target |
| `make flat-timing` | flat timing of the top with its four partitions in every mode at both corners, from the netlists and parasitics of the two sign-off runs |
| `make scan-shift-beam`, `make scan-shift-top` | the scan shift simulation through every chain of a level (`tests/scan_shift`) |
| `make pictures` | the layout pictures in `runs/` from the flow's final reports |
| `make handoff` | the hand-off views of both levels in `build/handoff` (GDS, final database, netlist, LEF, Liberty and latency files at three corners, SPEF at three corners, SDC of each mode), as the integration notes list them |
| `make gating-test` | the gate-level test of BIST entry and exit, a core reset in mid-BIST, each reset alone and ring writes into gated registers, on the synthesized netlists of both levels (`tests/gating`, also in `make ci`; `tests/gating/run selftest` must fail on three broken netlists) |
| `make antenna-gds` | antenna ratios of the top's GDS, which holds the partitions' and memories' layouts, under the kit's rule with a driver or diode counted only from the metal that joins it to a gate: a stricter copy of the kit's KLayout deck, written at run time, about 30 minutes (`scripts/antenna_gds.py`, in `make signoff`). It stands in for the sign-off command's antenna check, which reads the routed database and cannot see these nets (`signoff/pending`, antenna_gds). It fails on a gate over 220, lists every gate over the limit of 200, and fails on any item of the deck's other antenna rules; `make antenna-gds-test` (in `make ci`) runs it on two small probe layouts, one of which must fail |
| `make macro-pins` | the cells between every functional macro pin and its register in both final databases (`scripts/macro_pins.tcl`, in `make signoff`) |
| `make bench-tree` | the project's bench under `build/bench`: the released bench and cases with `bench/bench.patch` (every target that runs the bench makes it first) |
| `make credit-hold-test` | the partition alone at one and two Doppler taps at the shortest pulse interval, 22 runs side by side: pulses 0 to 6 and the next burst's pulse 0 at one sample a cycle, pulse 7 at the bound of the interface specification or one sample every 76 or 42 cycles, with no hold and with the credits held back for 1,000 cycles across the end of pulse 7, at the next pulse 0 and at the worst starts found; and the earlier runs with pulses 0 to 6 at one sample every 3 cycles and holds at four points of a burst (`tests/credit_hold`; `tests/credit_hold/run selftest` must fail on a hold of 4,096 cycles) |
| `python3 scripts/power_table.py FOLDER` | a level's power by kind and unit and its clock gate activity, from one sign-off run's folder |
| `tests/bist_all/run selftest` | the whole-block BIST test against two wrong expectations (a lane moved by one, and no fault where faults are planted); both runs must fail, which shows that the test can fail |

`make` takes `THREADS=N` for the sign-off runs' jobs (8 by default). Each layout stage runs at the thread count with which its recorded layout was made, set at the head of the `Makefile`, since the flow repeats a layout exactly only at the same count. Results go to `build/`, which may be a link to a cache folder.
