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

![Placed slice: eight macros along the north edge, logic band to the south](runs/spe_slice_placed.png)

## Targets and results

The table gives each target of the specification against its latest measured
figure. Runs are recorded in `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Accepted descriptors per 1,000 cycles (workload) | at least 1000 | 1000 | R01 |
| Latency, acceptance to output | at most 16 cycles | 13 cycles | R01 |
| Bench runs passing on the RTL | all 11 | 11 | R01 |
| Line and branch coverage, all runs | at least 90% | 100% and 100% (1,212 lines, 443 branches) | `signoff --only coverage` |
| Mutants caught, all modules | at least 26 of 30 | 27 of 30 | `signoff --only mutants` |
| Mutants caught, control logic | at least 14 of 20 | 17 of 20 | `signoff --only mutants` |
| Slice placed timing at SS, 1.000 ns | 0 | +0.096 ps (ideal clock), pockets cleared, the placer's buffers kept | R12 |
| Slice timing after the clock tree | 0 | setup -30.2 ps after repair of the worst tenth, hold +7.9 ps with 1,166 hold buffers (placement parasitics, the flow's report) | R12 |
| Slice routing | no overflow | global routing total overflow 4,641 (65,928 in R11, whose tree carried routing rules); detailed routing stopped at 26,752 violations after 4 iterations, no longer falling | R12 |
| Slice utilization | 53% | 54% after global placement, 56% after the clock tree | R12 |
| Cells per slice (synthesis) | 24,000 planned, 48,000 ceiling | 41,146 | R05 |
| Cells at the top (synthesis) | 17,000 planned, 34,000 ceiling | about 66,900 | R08 |
| Instances in all | about 209,000 | about 396,000 (8 slices) | R05, R08 |
| Die outline | 2:1, channels at most 12 um | 734.9 x 367.5 um, 10.8 um channels | R06 |
| Top timing at placement, SS, 1.000 ns | 0 | +44.3 ps (ideal clock; estimate on the slice's placement abstract) | R10 |
| Scan chains | every chain shifts | slice 2 x 5,016 flops, reordered by clock leaf after the tree: pass (R12); top 17 chains: pass on an earlier placement | `make scan-sim` |
| Four-state reset simulation | no unknown control output | pass on both synthesized netlists (20 and 7 outputs); the RTL is not readable by Icarus | `make reset-sim` |
| SLVT share of logic cells | at most 32% | 16.5% in the placed slice, 19.1% at the placed top | R07, R08 |
| Clock 1.04 GHz, clock skew, flat timing, idle power, IR drop, DRC, LVS | specification | not measured, no routed level | |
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
| `make slice-place`, `slice-cts`, `slice-route`, `slice-finish` | the slice flow, stage by stage, each stage redone when the content of its inputs changes |
| `make slice-abstract` | the slice's LEF and its Liberty views at SS, TT and FF, one corner a session |
| `make top-place`, `top-cts`, `top-route`, `top-finish` | the top level against the slice views |
| `make check-floorplan LEVEL=...` | floorplan and scan targets of a placed level |
| `make scan-sim LEVEL=...` | scan shift simulation through every chain of a level |
| `make reset-sim` | four-state reset simulation of both synthesized netlists in Icarus |
| `make signoff` | both levels from RTL to GDS, the slice's views from its final database, `signoff run` on each level, and the project's own checks (physical, four-state, scan); the exit status of each step is listed in `build/signoff/summary.txt`. It has not yet completed: the slice does not route clean (run R12) |

## Status

The design is not signed off. Closed: the specification, interface and
review table, the whole RTL at full size, the bench with 100% line and branch
coverage, the throughput and latency goals, both levels placed at 1.000 ns
on their designed floorplans, scan chains stitched and shifted at both levels,
and the clock tree of the slice.

Open, each listed in `signoff/pending`:

- The slice does not yet route clean. Global routing leaves a total
  overflow of 4,641 (run R12; R11's 65,928 came from the clock tree's
  routing rules, now off), between x = 30 and 60 um: under and over key
  memory 1, where the most nets cross (2,112) and only the band below the
  memories carries horizontal wires. Detailed routing stalled at about
  27,000 violations and was stopped.
  Without a routed slice there are no GDS, views, top clock tree, whole
  `signoff` runs, flat timing, skew, idle power or timing ECO.
- After the slice's clock tree, with gated branches and SRAMs delayed to
  the registers' latency and scan chains reordered by clock leaf, hold
  repair needs 1,166 buffers and setup stands at -30.2 ps (run R12); the
  worst paths run from the merge registers into the insert queue.
- The top meets 1.000 ns after placement with ideal clocks (+44.3 ps, run
  R10, an estimate on the slice's placement abstract), but has no clock
  tree or routing yet.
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
