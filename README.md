# Yuhina-MTD

Yuhina-MTD is the four-beam moving-target detector and range-velocity resolver of an airport surveillance radar processor, in IHP SG13G2 at 100 MHz. Each receive beam has a hardened partition, `mtd_beam`, that stores a coherent burst of eight pulses in two 1024x64 pulse stores, filters it with an eight-filter Doppler bank and detects targets with a log-magnitude CFAR. The top level, `yuhina_mtd`, collects the detections of the four bursts of a multi-PRF dwell in four 512x64 hit banks, keeps targets that agree in three of four bursts over the unfolded range, resolves their velocity and sends 64-bit plot reports. It also carries the 72-bit weather bus of a neighbouring processor across the die on three pipeline stages. All 20 memories are tested by memory BIST, and the logic has 20 scan chains.

![Placed top level](runs/yuhina_mtd_placed.png)

## State

The design is not signed off. This is the trial netlist: the RTL, the self-checking testbench and the reference model are complete at full size, both levels are synthesized and placed on the designed floorplan at the real 10 ns clock, and the top has a first global route with its clock tree. Detailed routing, GDS, the scan lockup latches and the full sign-off runs follow. The figures below come from the RTL of commit 5bdc110 (the partition's RTL has not changed since commit c5680be, on which its run was made).

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at the slow corner with 5% OCV | 10 ns | partition +0.93 ns after its clock tree, top +0.006 ns after placement and +0.03 ns after its tree, with no global-route overflow (estimated parasitics, not routed) | `runs/beam-07.rst`, `runs/top-04-groute.rst` |
| hold at the fast corner | 50 ps uncertainty, no violation | partition +0.05 ns and top +0.03 ns after their trees | `runs/beam-07.rst`, `runs/top-04-groute.rst` |
| dwell latency, last sample to closing report | at most 45,000 cycles | 37,298 cycles | bench run `workload` |
| memory BIST, all 20 macros | under 25,000 cycles | 14,718 cycles from the start frame to the status poll that shows all done | bench run `bist` |
| weather bus | exactly 3 cycles pin to pin | checked in every cycle of every bench run | bench |
| scan chains | 20, at most 700 flops each | partition 4 x 612, top 4 x 640 | `runs/beam-07.rst`, `runs/top-04-groute.rst` |
| partition utilization | 52% | 52.0% at the floorplan | `runs/beam-07.rst` |
| partition size | about 15,000 cells | 14,225 cells (Yosys, before buffering), one Doppler tap | `runs/rtl-00-size.rst` |
| outline | about 2:1 | 5223.84 x 2611.98 um | `runs/beam-07.rst` |
| channels between partitions | at most 100 um | 79.38 um | `runs/beam-07.rst` |
| static IR drop, `func` and `bist` | 2% partition, 1% top | not run yet | |
| DRC, LVS, antennas, routing | clean | not run yet (nothing is routed) | |
| mutants caught by the bench | 85% of all, 70% of control | partition 73.3% and 65%, top 73.3% and 70% | `runs/rtl-02-mutants.rst` |
| sign-off command at each level | SIGNOFF PASS | not run in full yet; lock, design and bench pass at the top (SIGNOFF PARTIAL) | `signoff run --only lock,design,bench` |

The bench's twelve runs take about 260 to 430 s together, against the 40 s that keeps gate-level runs and mutants short, because every case needs whole dwells of 1.25 million cycles at the shortest pulse interval. Open items, each with its figure, are listed in `signoff/pending`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL: `beam/` the partition, `top/` the top level, `common/` units of both (SRAM wrappers, register ring, BIST) |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/` | the bit-exact reference model, its tests and the generator of `tests/cases/` |
| `tests/` | generated cases, the BIST fail-map test with faulty memories, the four-state reset check |
| `sdc/` | constraints of each level in the `func`, `shift` and `bist` modes |
| `flow/` | OpenROAD-flow-scripts configurations and the project's own floorplan, power-grid, scan, clock and repair hooks |
| `signoff/` | sign-off configurations, the specification's limits and the list of open items (`pending`) |
| `scripts/` | the project's own checks (floorplan and scan targets) |
| `doc/` | the implementation plan, the interface specification, the design review and the integration notes |
| `runs/` | the table of runs, a record of each run that decided something and the layout pictures |

## Tools

The build needs the tools of the `chip` machine: OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog, Python 3 with pytest and NumPy, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command `signoff`, which is the project's sign-off. Only a run that ends in SIGNOFF PASS is signed off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, four-state reset check, BIST fail-map test, `signoff run --only lock,design,bench,mutants` at both levels, the partition flow through global placement, `signoff run --early` at both levels, and the floorplan and scan check |
| `make place-beam`, `make place-top` | the flow of each level through placement |
| `make abstract-beam` | the partition's LEF and Liberty views, one corner per session, from its database after the clock tree |
| `make signoff` | the sign-off command on both levels and the project's own checks; the flow does not reach GDS yet, so this fails today on every check that needs a routed layout |

`make` takes `THREADS=N` for the flow's thread count. Results go to `build/`, which may be a link to a cache folder.
