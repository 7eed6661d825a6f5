# Yuhina-MTD

Yuhina-MTD is the four-beam moving-target detector and range-velocity resolver of an airport surveillance radar processor, in IHP SG13G2 at 100 MHz. Each receive beam has a hardened partition, `mtd_beam`, that stores a coherent burst of eight pulses in two 1024x64 pulse stores, filters it with an eight-filter Doppler bank and detects targets with a log-magnitude CFAR. The top level, `yuhina_mtd`, collects the detections of the four bursts of a multi-PRF dwell in four 512x64 hit banks, keeps targets that agree in three of four bursts over the unfolded range, resolves their velocity and sends 64-bit plot reports. It also carries the 72-bit weather bus of a neighbouring processor across the die on three pipeline stages. All 20 memories are tested by memory BIST, and the logic has 20 scan chains.

![Routed top level](runs/yuhina_mtd_routed.png)

## State

The design is not signed off. Both levels were laid out again on the outline fixed at RTL freeze (partition 3724.80 x 517.86 um, die 4765.12 x 2370.06 um), with the clock balanced across the levels as the implementation plan derives it (Clock trees): the partition in `runs/beam-13.rst`, the top in `runs/top-10.rst`, flat timing across both in `runs/flat-03.rst`. The RTL is frozen at commit bbdb1fc; commit e50d5e8 changed only the memory wrappers' assertions. The top's full sign-off run passes every check of its own, DRC and LVS included, and fails only `levels`, because the partition's run ends FAIL on one slew miss at a memory input and on an ERROR of the `rtl` check's random cycles. The partition's repair of the committed flow fixes the slew miss (`build/checks/beam_eco4_probe`), and the top's repair of the committed flow, which trims its clock balance on extracted parasitics, makes flat timing pass in every mode at both corners (`runs/flat-03.rst`); neither has a full sign-off run yet. Every miss stands in `signoff/pending` with its figure and cause.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at the slow corner with 5% OCV and extracted parasitics | 10 ns | partition +0.065 ns; top +0.092 ns; flat across both levels +0.065 ns in every mode | `runs/beam-13.rst`, `runs/top-10.rst`, `runs/flat-03.rst` |
| hold at every corner | no violation | partition +0.020 ns (fast corner); top +0.044 ns (fast corner); flat -0.021 ns at 4 endpoints of the top's ring node behind `ring_in` (fast corner), the only flat miss | `runs/beam-13.rst`, `runs/top-10.rst`, `runs/flat-03.rst` |
| clock insertion across the hierarchy | registers at ports within 2% of the period of the mean | `clk`: top registers 3.685 ns mean against 3.577 to 3.632 ns in the partitions (slow corner), 1.661 against 1.671 to 1.695 ns (fast corner); `ring_clk`: top 2.659 ns against 2.207 to 2.335 ns (slow corner) | `runs/flat-03.rst` |
| dwell latency, last sample to closing report | at most 45,000 cycles | 37,298 cycles | bench run `workload` |
| memory BIST, all 20 macros | under 25,000 cycles | 14,718 cycles from the start frame to the status poll that shows all done; 14,346 cycles from the start pulse to the last macro's BIST enable, with a stuck bit in each of the 20 macros found at its word and lane | bench run `bist`, `tests/bist_all` |
| weather bus | exactly 3 cycles pin to pin | checked in every cycle of every bench run | bench |
| scan chains | 20, at most 700 flops each, lockup latch at every clock change | partition 612, 612, 612, 610 with 27 latches; top 4 x 586 with 12; every chain shifted in simulation | `tests/scan_shift`, `runs/beam-13.rst`, `runs/top-10.rst` |
| partition utilization | 52% | 52.0% at the floorplan, 54.3% routed | `runs/beam-13.rst` |
| cells as placed | about 15,000 a partition, 13,000 of the top's own, 73,000 in all | partition 21,461, top 23,945, 109,789 in all; synthesis alone gives 17,701 and 18,461 (implementation plan, Cell count) | `runs/beam-13.rst`, `runs/top-10.rst` |
| outline | about 2:1, fixed at RTL freeze | 4765.12 x 2370.06 um (11.29 mm2, 2.01:1) | `runs/top-10.rst` |
| channels between partitions | at most 100 um | 79.38 um | floorplan check |
| static IR drop, `func` and `bist` | 2% partition, 1% top | partition 0.131% in `func` (26.8 mW) and 0.132% in `bist` (45.8 mW); top 0.296% in `func` (139.3 mW) and 0.324% in `bist` (224.5 mW), fed only at both ends of its TopMetal2 straps | `runs/beam-13.rst`, `runs/top-10.rst` |
| DRC, LVS, antennas, routing | clean | partition clean (DRC without the kit's extra rules, see below); top DRC (without the kit's extra rules), LVS, antennas and routing clean | `runs/beam-13.rst`, `runs/top-10.rst` |
| coverage over all bench runs | 90% of lines and branches | whole design 99.09% of lines and 98.05% of branches; partition 98.55% and 97.68% | `runs/top-10.rst`, `runs/beam-13.rst` |
| mutants caught by the bench | 85% of all, 70% of control | partition 90% and 80%, top 86.7% and 85% | `runs/beam-13.rst`, `runs/top-10.rst` |
| sign-off command at each level | SIGNOFF PASS | partition SIGNOFF FAIL, 27 checks pass: `electrical` (one pulse store data input at 1.052 ns slew against 0.595) and `rtl` (an ERROR of the check's random cycles, which pass alone); top SIGNOFF FAIL, 29 checks pass, only `levels` fails (the partition's run) | `runs/beam-13.rst`, `runs/top-10.rst` |

The bench's twelve runs take about 500 s of processor time together, against the 40 s that keeps gate-level runs and mutants short, because every case needs whole dwells of 1.25 million cycles at the shortest pulse interval. CI runs its parts side by side and is expected to take about 40 minutes (an estimate in `runs/ci-00.rst`, not yet timed in CI), down from 4,689 to 4,925 s when they ran one after another. It stays over the 20 minutes aimed at, because each surviving mutant runs the whole bench. The top's DRC took 76 minutes on the frozen outline (`runs/top-10.rst`), most of it in the well rules, which run on one thread. Every sign-off run leaves out the kit's extra DRC rules (`[decks] extra_rules = false`), as a release of over 10,000 cells does, because they run on one core for over an hour on these dies.

The `rtl` check of the partition's full run stopped with an ERROR from its random cycles and passed when it ran alone on the same netlist and RTL. This is the sign-off command's behaviour, not the design's, so its pending row starts with 'tool:', and the gate-level bench runs (`gatesim`, 24 of 24) stand in for the points that the random cycles decide.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL: `beam/` the partition, `top/` the top level, `common/` units of both (SRAM wrappers, register ring, BIST) |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/` | the bit-exact reference model, its tests and the generator of `tests/cases/` |
| `tests/` | generated cases, the BIST fail-map tests with faulty memories (one partition, and the whole block with a fault in every macro), the four-state reset check, the scan shift simulation |
| `sdc/` | constraints of each level in the `func`, `shift` and `bist` modes |
| `flow/` | OpenROAD-flow-scripts configurations and the project's own floorplan, power-grid, scan, clock and repair hooks |
| `signoff/` | sign-off configurations, the specification's limits and the list of open items (`pending`) |
| `scripts/` | the project's own checks: floorplan, utilization, channel and chain targets, flat timing across both levels, the top's supply feed points |
| `doc/` | the implementation plan, the interface specification, the design review and the integration notes |
| `runs/` | the table of runs, a record of each run that decided something, the layout pictures, and `signoff.csv`, the figures that `signoff run --record` writes and the `record` check compares |

## Tools

The build needs the tools of the `chip` machine: OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, Python 3 with pytest and NumPy, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which is the project's sign-off. Only a run that ends in SIGNOFF PASS is signed off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, four-state reset check, BIST fail-map tests of a partition and of the whole block, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the partition flow through global placement, `signoff run --early` at both levels, and the floorplan and scan check; CI runs these parts side by side with `make -j 10` |
| `make final-beam` | the partition's flow to its routed database and GDS (`place-beam`, `cts-beam` and `route-beam` stop earlier) |
| `make floorplan-top`, `place-top`, `cts-top`, `route-top`, `final-top` | one stage of the top's flow each, on the routed partition's views; `make eco-top` from a clean build runs them all |
| `make abstract-beam` | the partition's LEF and Liberty views, one corner per session, from its repaired database and extracted parasitics (the routed partition's views, on which the top is laid out, go to `build/views/base`) |
| `make eco-beam`, `make eco-top` | post-route repair of each level on sign-off's parasitics of its routed database, as the flow variant `eco`, which sign-off and the hand-off take |
| `make signoff` | every level to GDS, the sign-off command at both levels, static IR drop under BIST at both levels, flat timing, the scan shift simulation and the floorplan check of the final databases; run it with `make -k`, since each failing item is reported by its own target |
| `make flat-timing` | flat timing of the top with its four partitions in every mode at both corners, from the netlists and parasitics of the two sign-off runs |
| `make scan-shift-beam`, `make scan-shift-top` | the scan shift simulation through every chain of a level (`tests/scan_shift`) |
| `make pictures` | the layout pictures in `runs/` from the flow's final reports |
| `tests/bist_all/run selftest` | the whole-block BIST test against two wrong expectations (a lane moved by one, and no fault where faults are planted); both runs must fail, which shows that the test can fail |

`make` takes `THREADS=N` for the sign-off runs' jobs (8 by default). Each layout stage runs at the thread count with which its recorded layout was made, set at the head of the `Makefile`, since the flow repeats a layout exactly only at the same count. Results go to `build/`, which may be a link to a cache folder.
