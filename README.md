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

![Routed slice (run R25): eight macros along the north edge, logic band to the south](runs/spe_slice.png)

![Routed top (run R26): eight slices in two rows, the top's logic along the spine, the M8 and M9 supply mesh over all](runs/spe.png)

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
| Slice timing, routed, extracted (`signoff`) | 0 | repaired at global routing: setup -1,599.9 ps at SS (1,872 endpoints), -1,077.9 at TT (21), -821.2 at FF (17), led by port nets that the router detoured; hold -11.6 ps at FF (R25). After the routed ECO: -373.7 ps, hold -3.1 ps (R21) | R25, R21 |
| Slice ECO on the routed database | 0 | setup -16.4 ps, hold +10.0 ps after repair on estimates from -340.2 ps and -79.8 ps routed; routing every net again gave -373.7 ps (R21; R15 and R18 alike on the first outline); keeping the other nets' guides, the reroute stood at 5,262 violations after iteration 9 (R24, cut off); three attempts missed, limited by the crowded band behind the south edge's pins (`signoff/pending`, slice_eco) | R21, R24, R25 |
| Slice routing | no overflow, no violation | 53% outline: global overflow 129 and 190 violations after 11 iterations on the first route; after the ECO's reroute 631 and 1,056 (R21); repaired at global routing, overflow 83 and 8,437 violations (R25); first outline 1,247 and 2,849 (R13) | R21, R25 |
| Slice DRC and LVS (`signoff`) | no error beyond a stock block's | 10 rules and 169 shorts where the router's violations lie (R25; R21: 7 rules, 107 shorts) | R25 |
| Slice static IR drop (`signoff`) | 0.5% share of 3% | 0.76% VDD, 0.91% VSS (R21: 0.74%, 0.87%; R18: 1.56%, 1.58%) | R25 |
| Slice utilization | 53% | first outline 54% after global placement, 57% routed (R13); outline grown 3.4% a side: 51% after detailed placement (R21), 54% routed (R25, the flow's figure) | R13, R21, R25 |
| Cells per slice (synthesis) | 24,000 planned, 48,000 ceiling | 41,146 | R05 |
| Cells at the top (synthesis) | 17,000 planned, 34,000 ceiling | about 66,900 | R08 |
| Instances in all | about 209,000 | about 396,000 (8 slices) | R05, R08 |
| Die outline | 2:1, channels at most 12 um | 756.540 x 378.270 um on the slice outline of R21 (R23); 734.9 x 367.5 um with 10.8 um channels on the first outline (R06 to R19) | R23, R06 |
| Top timing at placement, SS, 1.000 ns | 0 | +44.3 ps (ideal clock; estimate on the slice's placement abstract) | R10 |
| Scan chains | every chain shifts | slice 2 x 5,016 flops on the routed slice: pass (R13, R18, R25; R21's netlist defect kept it from building); top 17 chains through every slice (69 top flops, 16 chains of 5,818 to 5,819): pass on the routed top, broken chains caught (R17, R19; 41 minutes in Icarus) | `make scan-sim` |
| Four-state reset simulation | no unknown control output | pass on both synthesized netlists (20 and 7 outputs), each check also failing on its unknown input; the RTL is not readable by Icarus | `make reset-sim` |
| SLVT share of logic cells | at most 32% | 18.56% in the routed slice (R25), 18.02% at the routed top (R26) | R25, R26 |
| Top routing | no overflow, no violation | global routing total overflow 471; detailed routing to iteration 6: 1 violation, M3 spacing to VSS (R26; R23: 575 and 5) | R26 |
| Top timing, routed, extracted (`signoff`) | 0 | on R25's slice: setup -1,574.0 ps at SS (into the slice's detoured input net), -951.4 at TT, -631.5 at FF; hold -181.4 ps at SS, -150.5 at FF; 324 slew pins at SS (R26, partial run); on R21's slice: setup -193.1 ps, hold -60.4 ps (R23); no repair after routing | R26, R23 |
| Top equivalence and gate-level runs (`signoff`) | pass | equivalence, RTL comparison and every gate-level run pass, with the slices' scan inputs held low (scan enable low) and the registers that synthesis flattens or merges listed; 19 of 41,755 RTL compare points rest on 20,000 random cycles, not on a proof | R23 |
| Top static IR drop at the bumps (`signoff`) | 2.5% share of 3% | 1.83% VDD, 2.04% VSS with two M9 straps of each rail under every pad (R19: VSS 2.86%) | R23 |
| Top DRC and LVS (`signoff`) | no error beyond a stock block's | 8 rules, most of them the rules that R21's slice breaks in its own run; 1 short, VDD to VSS through a signal net on M2 (R19: 15 rules, 1 short) | R23 |
| Top sign-off run, whole | SIGNOFF PASS | R23: SIGNOFF FAIL, whole in one run (70 minutes, record written); failed crossings (a stale entry), ir (its pending row still stood while it passed) and sdc (chain 0's scan budget), each fixed since; R26's partial run (timing, routing, structure, levels): sdc passes, open routing, slack, clocks, electrical, levels | R23, R26 |
| Clock skew through the hierarchy | at most 100 ps | 213.3 ps at SS, 160.9 ps at FF (R26; top registers spread 115.4 ps; R19: 300.8 ps, 232.6 ps); with the trunk the top's port registers lie within 50.4 ps of their mean at SS (`signoff` clocks, R26; R23: 54.0 ps, R19: 122.3 ps) | R26, `make check-skew` |
| Flat timing across the hierarchy | 0 | setup -456.1 ps at SS (the slice's own), top to slice -422.9 ps; hold -87.2 ps at FF (R16: -781.8 ps setup) | R19, `make check-flat-timing` |
| Idle power against full load, standard cells | at most 15% | 39.6% (67.2 of 169.4 mW) | R19, `make check-idle-power` |
| Channels between slices | at most 12 um | 10.812 um widest | R26, `make check-channels` |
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
| `make slice-place`, `slice-cts`, `slice-route`, `slice-finish` | the slice flow, stage by stage, each stage redone when the content of its inputs changes; `slice-route` ends with the routed database's ECO (repair with the routed wires' parasitics, global routes for the changed nets only, then every net routed again in detail along the global routes) |
| `make slice-abstract` | the slice's LEF and its Liberty views at SS, TT and FF, one corner a session |
| `make slice-finish SKIP_INCREMENTAL_REPAIR=0 SLICE_CLOCK_LAYERS=M4-M5 GRT_RESISTANCE_AWARE=1 GRT_REPAIR_ITERATIONS=300 SLICE_ECO=0` | run R25's route: the clock on M4 and M5, resistance-aware global routing, setup and hold repaired at global routing (setup bounded at 300 iterations) and no routed ECO; options only, since it left 8,437 router violations |
| `make top-place`, `top-cts`, `top-route`, `top-finish` | the top level against the slice views |
| `make check-floorplan LEVEL=...` | floorplan and scan targets of a placed level |
| `make check-physical` | the project's SLVT, channel, skew, flat timing and idle power checks, each first on its bad input |
| `make bump-sources` | regenerates the top's `[power] sources` in `signoff/spe.toml` from its database |
| `make scan-sim LEVEL=...` | scan shift simulation through every chain of a level |
| `make reset-sim` | four-state reset simulation of both synthesized netlists in Icarus |
| `make signoff` | both levels from RTL to GDS, the slice's views from its final database, `signoff run` on each level, and the project's own checks (physical, four-state, scan); the exit status of each step is listed in `build/signoff/summary.txt`. Its steps have run one by one (runs R13 to R19), not yet as one call from a clean checkout: from RTL, the slice alone takes about 5 h to GDS with its ECO |

## Status

The design is not signed off. Closed: the specification, interface and
review table, the whole RTL at full size, the bench with 100% line and branch
coverage, the throughput and latency goals, both levels placed at 1.000 ns
on their designed floorplans, scan chains stitched and shifted at both levels,
and the four-state reset check. Both levels are routed and streamed to GDS,
and `signoff` has run whole on each (slice runs R13, R18, R21 and R25, top
runs R16, R19 and R23; R19's whole run was ended by the machine's memory
limit after its timing checks, and the rest ran on their own). Equivalence,
the RTL comparison, gate-level runs, power, crossings and structure pass at
the top (R23) and on the slice (R25; R21's netlist had a naming defect of the
scan reorder, fixed since). Both levels were rebuilt from synthesis on a new
machine from the committed files (R25, R26), the slice's tree to the buffer
as before.

The RTL is frozen at commit 043a9ee (specification, RTL freeze); later
changes need a reason from a report, a review finding or a failing test.

Open, each listed in `signoff/pending`:

- The slice's routed timing has missed in three different attempts: the
  routed ECO with a reroute of every net (R21: -374 ps at SS, 1,056 router
  violations), the ECO with the other nets' global routes kept (R24: the
  reroute stood at 5,262 violations when the run was cut off), and repair
  at global routing with the clock on M4 and M5 (R25: -81 ps on the global
  routes' estimates, but 8,437 router violations and -1.6 ns at sign-off
  on detoured port nets). Each is limited by the band between x = 40 and
  60 um behind the south edge, where 244 of the 511 pins lie within 40 um
  and the port, repair and hold buffers crowd in; the first route without
  repair leaves 190 violations there (R21). The flow keeps the routed ECO
  as its default; spreading the pins along the edge is the next change.
  Static drop is 0.76% and 0.91% against 0.5%.
- The top (run R26, on R25's slice) routes to 1 violation and passes the
  constraints check with chain 0's budgets at tb_clk's period; its setup
  (-1.57 ns) comes from the slice's detoured input nets, and it misses hold
  by up to 181 ps, first at chain 0's scan input, which has no port buffer.
  It has no repair after routing yet. On R21's slice (run R23, whole) it
  missed setup by -193 ps and hold by -60 ps. Skew through the hierarchy
  is 213 ps against 100 ps (R26; 301 ps in R19, before the trunk); port
  registers sit within 50.4 ps of their mean arrival, one over the 50 ps
  bar.
- Both levels exceed their planned cell counts, and the top its ceiling of
  34,000 (about 66,900), so eight slices give about 396,000 instances
  against about 209,000. Eight slices are kept for the 64
  macros and 8,192 flows.
- A slice reports its first eviction at about 68% occupancy, not the 90% of
  the plan, because the displacement rule keeps a chain to one way in each
  pair of banks.
- Icarus 13 stops on the RTL, so the four-state reset check reads the
  synthesized netlists. Synthesis inserts no fine-grained clock gates at the
  top, and idle power is 39.6% of full load against 15% (R19), half of it
  in the clock.
- The top's whole run R23 passed its mutant check with 6 survivors (the
  write queue's bank match, the classification's install bit, the delay
  gate's enable, the configuration's candidate reset, the arbiter's
  background capture, the lookup's held pick); the bench has no check for
  them yet. The slice's run R25 caught all of its 30 and 20.
- `make signoff` has not run as one call from a clean checkout; in runs R25
  and R26 its steps ran one by one from an empty build, the slice's route
  with the options of run R25.
- The timing ECO to 1.04 GHz has not started.
