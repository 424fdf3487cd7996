# naseberry-spe: SYN-proxy connection engine

The SYN-proxy engine (`spe`) sits between the parser and the packet editor of
one 400G port of a DDoS scrubbing ASIC. It takes one 224-bit TCP header
descriptor per core cycle, answers client SYNs with SipHash-1-3 SYN cookies,
admits clients that return a valid cookie, and splices admitted connections to
their servers by rewriting sequence and acknowledgement numbers, the server's
window and the TCP checksum. Every descriptor leaves in order on a 240-bit
output with a verdict. Admitted flows are kept in eight flow-table slices
(`spe_slice`), each a two-choice cuckoo table of 1,024 flows in four banks of
ASAP7 fakeram macros (64 macros in all). Flows that the table cannot keep, and
flows that age out, leave on a 128-bit event port to the chip's flow manager.

The design is implemented in ASAP7 as a top level around eight copies of one
hardened slice, at 1.000 ns, with a timing ECO to 0.9615 ns to follow. It is
not signed off.

![Routed slice: eight macros along the north edge, logic band to the south](runs/spe_slice.png)

![Routed top (run R17): eight slices in two rows, the top's logic along the spine, the M8 and M9 supply mesh over all](runs/spe.png)

## Targets and results

The table gives each target of the specification against its latest measured
figure. Runs are recorded in `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Accepted descriptors per 1,000 cycles (workload) | at least 1000 | 1000 | R01 |
| Latency, acceptance to output | at most 16 cycles | 13 cycles | R01 |
| Bench runs passing on the RTL | all | 15 of 15 bench items | R16 (`signoff`) |
| Line and branch coverage, all runs | at least 90% | 100% and 100% (1,212 lines, 443 branches) | `signoff --only coverage` |
| Mutants caught, all modules | at least 26 of 30 | 27 of 30 | `signoff --only mutants` |
| Mutants caught, control logic | at least 14 of 20 | 17 of 20 | `signoff --only mutants` |
| Mutants caught, slice | at least 85% of 30, 70% of 20 control | 30 of 30 and 20 of 20, after the bench gained four checks for the five survivors of R13's whole run (25 of 30) | `signoff --only mutants` |
| Slice placed timing at SS, 1.000 ns | 0 | +0.096 ps (ideal clock), pockets cleared, the placer's buffers kept | R12 |
| Slice timing after the clock tree | 0 | setup -30.2 ps after repair of the worst tenth, hold +7.9 ps with 1,166 hold buffers (placement parasitics, the flow's report) | R12, R13 |
| Slice timing, routed, extracted (`signoff`) | 0 | setup -476.0 ps at SS, -242.2 at TT, -104.2 at FF; hold -5.6 ps at SS, -29.1 at FF; no repair after routing | R13 |
| Slice ECO on the routed database | 0 | setup -4.1 ps, hold +10.0 ps after repair (estimate: the 4,192 changed nets on placement estimates); the reroute of every net from that placement reached 10,573 violations after iteration 4 (R13: 8,896) and had not ended | R15 |
| Slice routing | no overflow, no violation | global routing total overflow 1,247 with M4's capacity freed (4,641 in R12); detailed routing left 2,849 violations after 11 iterations, still falling | R13 |
| Slice DRC and LVS (`signoff`) | no error beyond a stock block's | 11 rules broken where the router's violations lie; 238 shorts | R13 |
| Slice static IR drop (`signoff`) | 0.5% share of 3% | 1.60% VDD, 1.61% VSS | R13 |
| Slice utilization | 53% | 54% after global placement, 57% routed | R12, R13 |
| Cells per slice (synthesis) | 24,000 planned, 48,000 ceiling | 41,146 | R05 |
| Cells at the top (synthesis) | 17,000 planned, 34,000 ceiling | about 66,900 | R08 |
| Instances in all | about 209,000 | about 396,000 (8 slices) | R05, R08 |
| Die outline | 2:1, channels at most 12 um | 734.9 x 367.5 um, 10.8 um channels | R06 |
| Top timing at placement, SS, 1.000 ns | 0 | +44.3 ps (ideal clock; estimate on the slice's placement abstract) | R10 |
| Scan chains | every chain shifts | slice 2 x 5,016 flops on the routed slice: pass (R13); top 17 chains through every slice (69 top flops, 16 chains of 5,818 to 5,819): pass on the routed top, broken chains caught (R17, 35 minutes in Icarus) | `make scan-sim` |
| Four-state reset simulation | no unknown control output | pass on both synthesized netlists (20 and 7 outputs), each check also failing on its unknown input; the RTL is not readable by Icarus | `make reset-sim` |
| SLVT share of logic cells | at most 32% | 15.95% in the routed slice, 18.34% at the routed top | R13, R16 |
| Top routing | no overflow, no violation | global routing total overflow 727 in 10 extra iterations (11 min); detailed routing bounded at iteration 1: 44,853 and 6,451 violations | R17 |
| Top timing, routed, extracted (`signoff`) | 0 | setup -405.4 ps at SS, -133.6 at TT; hold -41.0 ps at SS, -112.4 at FF | R17 |
| Top equivalence and gate-level runs (`signoff`) | pass | every register equal, every gate-level run passes (R17; both failed in R16 from the scan reorder, since mended); equivalence and the RTL comparison pass on R17's files with the slices' scan inputs held low (scan enable low) and the registers that synthesis flattens or merges listed; 19 of 41,755 RTL compare points rest on 20,000 random cycles | R17 |
| Top static IR drop at the bumps (`signoff`) | 2.5% share of 3% | VDD 2.04%, VSS 2.81% | R17 |
| Top DRC and LVS (`signoff`) | no error beyond a stock block's | 17 rules where the router's violations lie; 278 shorts | R16 |
| Top sign-off run, whole | SIGNOFF PASS | SIGNOFF FAIL; R17 ran the layout checks again without drc | R16, R17 |
| Clock skew through the hierarchy | at most 100 ps | 437.3 ps at SS (top registers spread 359 ps) | R17, `make check-skew` |
| Flat timing across the hierarchy | 0 | setup -781.8 ps at SS | R16, `make check-flat-timing` |
| Idle power against full load, standard cells | at most 15% | 39.9% (66.8 of 167.5 mW) | R16, `make check-idle-power` |
| Channels between slices | at most 12 um | 10.836 um widest | R16, `make check-channels` |
| Clock 1.04 GHz | 0.9615 ns | not started | |
| Occupancy at the first insert event (`TABLE.moves` = 8) | stated | 68.1% mean, reference model | |

## Test command

    make test

It runs the reference model's tests, `signoff run signoff/spe.toml --only
lock,design,bench,coverage,mutants`, the slice flow from RTL through global placement
with its constraint, macro, supply and floorplan checks (`make ci`), the
floorplan check on a bad input that must fail, and `signoff run --early` on
the placed slice and the synthesized top. CI calls it through `.ci/run`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD, OpenROAD-flow-scripts (in `/opt/orfs/flow`, the engine of the flow),
the ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13,
KLayout and Python 3 with pytest. Nothing from the kit is copied into the
repository.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the top and the slice, one module per file |
| `tb/` | self-checking top-level testbench, eleven runs |
| `model/` | transaction-level reference model and its tests |
| `tests/cases/` | vectors written by the reference model, floorplan check inputs |
| `flow/` | constraints by mode, flow library, floorplan and grid scripts per level |
| `scripts/` | project checks and the layout picture |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface and design review |
| `runs/` | run table and records |

## Other targets

| Target | What it does |
|---|---|
| `make slice-place`, `slice-cts`, `slice-route`, `slice-finish` | the slice flow, stage by stage, each stage redone when the content of its inputs changes; `slice-route` ends with the routed database's ECO (repair with the routed wires' parasitics, then every net routed again from that placement) |
| `make slice-abstract` | the slice's LEF and its Liberty views at SS, TT and FF, one corner a session |
| `make top-place`, `top-cts`, `top-route`, `top-finish` | the top level against the slice views |
| `make check-floorplan LEVEL=...` | floorplan and scan targets of a placed level |
| `make check-physical` | the project's SLVT, channel, skew, flat timing and idle power checks, each first on its bad input |
| `make bump-sources` | regenerates the top's `[power] sources` in `signoff/spe.toml` from its database |
| `make scan-sim LEVEL=...` | scan shift simulation through every chain of a level |
| `make reset-sim` | four-state reset simulation of both synthesized netlists in Icarus |
| `make signoff` | both levels from RTL to GDS, the slice's views from its final database, `signoff run` on each level, and the project's own checks (physical, four-state, scan); the exit status of each step is listed in `build/signoff/summary.txt`. Its steps have run one by one (runs R13 to R17), not yet as one call from a clean checkout |

## Status

The design is not signed off. Closed: the specification, interface and
review table, the whole RTL at full size, the bench with 100% line and branch
coverage, the throughput and latency goals, both levels placed at 1.000 ns
on their designed floorplans, scan chains stitched and shifted at both levels,
and the four-state reset check. Both levels are routed and streamed to GDS,
and `signoff` has run whole on each (slice run R13, top run R16).

The RTL is frozen at commit 043a9ee (specification, RTL freeze); later
changes need a reason from a report, a review finding or a failing test.

Open, each listed in `signoff/pending`:

- The routed slice (run R13) fails routing, DRC and LVS with the detailed
  router's 2,849 violations, left between x = 20 and 60 um below the
  memories, where only that band carries horizontal wires, and its timing
  (setup -476.0 ps at SS) had no repair after routing. The routed
  database's ECO (run R15) repairs it to -4.1 ps of setup and +10.0 ps of
  hold on estimates, with about 900 buffers; routing every net again from
  that placement raised the global overflow from 1,247 to 2,185, and its
  detailed route had not ended. The static drop is 1.6% against the slice's
  0.5%.
- The top (runs R16 and R17) is routed with detailed routing bounded at
  iteration 1. Its first whole sign-off run found the scan reorder had
  rewired a gate at the end of a chain (equivalence and every gate-level
  run failed); the reorder is mended and the top was rebuilt from its clock
  tree (R17). Timing misses by -412 ps of setup at SS and -155 ps of hold at
  FF, from hold cells on the `dout_ready` paths and the output buffer's
  late clock; skew through the hierarchy is 457 ps against 100 ps and flat
  setup -782 ps (R16).
- Both levels exceed their planned cell counts, and the top its ceiling of
  34,000 (about 66,900), so eight slices give about 396,000 instances
  against about 209,000. Eight slices are kept for the 64
  macros and 8,192 flows.
- A slice reports its first eviction at about 68% occupancy, not the 90% of
  the plan, because the displacement rule keeps a chain to one way in each
  pair of banks.
- Icarus 13 stops on the RTL, so the four-state reset check reads the
  synthesized netlists. Synthesis inserts no fine-grained clock gates at the
  top.
- The timing ECO to 1.04 GHz has not started.
