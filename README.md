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
| Mutants caught, all modules | at least 85% of 30 | 90% (27 of 30) | R04 |
| Mutants caught, control logic | at least 70% of 20 | 75% (15 of 20) | R04 |
| Slice placed timing at SS, 1.000 ns (WNS, TNS) | 0 (within 50 ps while placing) | -3.7 ps, -14.7 ps | R02 |
| Slice utilization | 53% | 56% after placement | R02 |
| Cells per slice (synthesis) | 24,000 planned, 48,000 ceiling | 39,706 | R02 |
| Cells at the top (synthesis) | 17,000 planned, 34,000 ceiling | 54,203 | R03 |
| Instances in all | about 209,000 | about 372,000 (8 slices) | R02, R03 |
| Die outline | 2:1, channels at most 12 um | 716.6 x 358.3 um, 10.8 um channels | R03 |
| Top timing at global placement, SS, 1.000 ns | within 50 ps while placing | -668 ps, on `scan_en` paths | R03 |
| Clock 1.04 GHz, SLVT share, clock skew, idle power, IR drop, DRC, LVS | specification | not measured yet | |
| Occupancy at the first insert event (`TABLE.moves` = 8) | stated | 68.1% mean, reference model | |

## Test command

    make test

It runs the reference model's tests, `signoff run signoff/spe.toml --only
lock,design,bench,mutants`, the slice flow from RTL through global placement
with its constraint, macro, supply and floorplan checks (`make ci`), the
floorplan check on a bad input that must fail, and `signoff run --early` on
the placed slice and the synthesized top. CI calls it through `.ci/run`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD, OpenROAD-flow-scripts (in `/opt/orfs/flow`, the engine of the flow),
the ASAP7 platform, Yosys with `read_slang`, Verilator 5, KLayout and Python 3
with pytest. Nothing from the kit is copied into the repository.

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

## Status

Closed: the specification, interface and review table; the whole RTL at full
size; the bench, whose eleven runs pass; the throughput and latency goals; the
slice placed at 1.000 ns on its designed floorplan.

Open, each listed in `signoff/pending`:

- The top misses 1.000 ns at global placement by 668 ps, on paths from
  `scan_en`, which the flow leaves free in the functional mode; its own
  functional paths are not measured yet.
- The bench avoids expiries that race inserts into full slots in the hazards
  run, because the model cannot order them.
- Both levels are well over their planned cell counts (39,706 against 24,000
  per slice, 54,203 against 17,000 at the top), so eight slices give about
  372,000 instances against about 209,000. Six slices come nearest, but the
  slice count stays at 8 until the counts have been brought down, because
  synthesis does not yet infer fine-grained clock gates at the top.
- A slice reports its first eviction at about 68% occupancy, not the 90% of
  the plan, because the displacement rule keeps a chain to one way in each
  pair of banks.
- Scan stitching, clock trees, routing, GDS, the whole `signoff` run at both
  levels, the project's own checks (flat timing, skew, SLVT share, idle power,
  scan shift, four-state reset) and the timing ECO are not done.
