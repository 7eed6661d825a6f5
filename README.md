# Yuhina-MTD

Yuhina-MTD is the four-beam moving-target detector and range-velocity resolver of an airport surveillance radar processor, in IHP SG13G2 at 100 MHz. Each receive beam has a hardened partition, `mtd_beam`, that stores a coherent burst of eight pulses in two 1024x64 pulse stores, filters it with an eight-filter Doppler bank and detects targets with a log-magnitude CFAR. The top level, `yuhina_mtd`, collects the detections of the four bursts of a multi-PRF dwell in four 512x64 hit banks, keeps targets that agree in three of four bursts over the unfolded range, resolves their velocity and sends 64-bit plot reports. It also carries the 72-bit weather bus of a neighbouring processor across the die on three pipeline stages. All 20 memories are tested by memory BIST, and the logic has 20 scan chains.

![Routed top level](runs/yuhina_mtd_routed.png)

## State

The design is not signed off, though the partition is: its full run gives SIGNOFF PASS (`runs/beam-12.rst`). The RTL is frozen at commit bbdb1fc (its last functional change is commit 5bdc110; the partition's RTL has not changed since commit c5680be). After the freeze, commit e50d5e8 changed only the memory wrappers' assertions, and the wrappers synthesize to the same netlist. Both levels were rebuilt from an empty build folder on a trial outline, routed to GDS and repaired after routing: the partition in `runs/beam-12.rst`, the top in `runs/top-09.rst`. The top passes every check but slack (4 hit bank address endpoints) and antenna (2 nets), its DRC and LVS included, and has no record yet. The outline fixed at RTL freeze is derived in `doc/plan.rst` (Outline at RTL freeze) and is applied in the next layout pass. Every miss stands in `signoff/pending` with its figure.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at the slow corner with 5% OCV and extracted parasitics | 10 ns | partition +0.678 ns; top -0.169 ns at 4 hit bank address endpoints; flat across both levels -1.040 ns | `runs/beam-12.rst`, `runs/top-09.rst`, `runs/flat-02.rst` |
| hold at every corner | no violation | partition +0.008 ns (fast corner); top +0.050 ns (fast corner); flat across both levels -0.663 ns (the top's output ports) | `runs/beam-12.rst`, `runs/top-09.rst`, `runs/flat-02.rst` |
| clock insertion across the hierarchy | registers at ports within 2% of the period of the mean | partition registers 3.83 to 3.90 ns mean against 2.35 ns for the top's own (`clk`, slow corner) | `runs/flat-02.rst` |
| dwell latency, last sample to closing report | at most 45,000 cycles | 37,298 cycles | bench run `workload` |
| memory BIST, all 20 macros | under 25,000 cycles | 14,718 cycles from the start frame to the status poll that shows all done; 14,346 cycles from the start pulse to the last macro's BIST enable, with a stuck bit in each of the 20 macros found at its word and lane | bench run `bist`, `tests/bist_all` |
| weather bus | exactly 3 cycles pin to pin | checked in every cycle of every bench run | bench |
| scan chains | 20, at most 700 flops each, lockup latch at every clock change | partition 612, 612, 612, 610 with 19 latches; top 4 x 586 with 10; every chain shifted in simulation | `tests/scan_shift`, `runs/beam-12.rst`, `runs/top-09.rst` |
| partition utilization | 52% | 52.0% at the floorplan | `runs/beam-07.rst` |
| partition size | about 15,000 cells | 14,225 cells (Yosys, before buffering), one Doppler tap | `runs/rtl-00-size.rst` |
| outline | about 2:1, fixed at RTL freeze | frozen outline 4765.12 x 2370.06 um (11.29 mm2); laid out on the trial outline 5223.84 x 2611.98 um | `doc/plan.rst` |
| channels between partitions | at most 100 um | 79.38 um | `runs/beam-07.rst` |
| static IR drop, `func` and `bist` | 2% partition, 1% top | partition 0.092% in `func` (26.4 mW) and 0.094% in `bist` (45.3 mW); top 0.356% in `func` (143.7 mW) and 0.441% in `bist` (228.5 mW), fed only at both ends of its TopMetal2 straps | `runs/beam-12.rst`, `runs/top-09.rst` |
| DRC, LVS, antennas, routing | clean | partition clean (DRC without the kit's extra rules, see below); top DRC (without the kit's extra rules), LVS and routing clean, 2 antenna violations | `runs/beam-12.rst`, `runs/top-09.rst` |
| coverage over all bench runs | 90% of lines and branches | whole design 99.09% of lines and 98.05% of branches; partition 98.55% and 97.68% | `runs/top-09.rst`, `runs/beam-12.rst` |
| mutants caught by the bench | 85% of all, 70% of control | partition 90% and 80%, top 86.7% and 85% | `runs/beam-12.rst`, `runs/top-09.rst` |
| sign-off command at each level | SIGNOFF PASS | partition SIGNOFF PASS (28 checks pass); top: 28 checks pass, slack and antenna open, no record; each miss listed | `runs/beam-12.rst`, `runs/top-09.rst` |

The bench's twelve runs take 497 to 557 s of processor time together (`runs/top-09.rst`, `runs/beam-12.rst`), against the 40 s that keeps gate-level runs and mutants short, because every case needs whole dwells of 1.25 million cycles at the shortest pulse interval. The same bench makes CI take over an hour (4,925 s on the last landing that CI ran) against the 20 minutes aimed at. The top's DRC takes 2 h 8 min (`runs/top-09.rst`), most of it in the well rules and their connectivity setup, which run on one thread for 1 h 34 min. Its decks therefore run on their own, with the partition's decks taken from a run of their own (`-D beam_report=...`). Every sign-off run leaves out the kit's extra DRC rules (`[decks] extra_rules = false`), as a release of over 10,000 cells does, because they run on one core for over an hour on these dies.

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
| `make ci` | the test command: model tests, four-state reset check, BIST fail-map tests of a partition and of the whole block, `signoff run --only lock,design,bench,mutants` at both levels, the partition flow through global placement, `signoff run --early` at both levels, and the floorplan and scan check |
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
