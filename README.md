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

![Routed slice (run R27, whose wires run R29 keeps): eight macros along the north edge, logic band to the south](runs/spe_slice.png)

![Routed top (run R31): eight slices in two rows, the top's logic along the spine, the M8 and M9 supply mesh over all](runs/spe.png)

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
| Slice timing after the clock tree | 0 | setup -3.8 ps after repair of the worst tenth, hold +8.1 ps with 1,207 hold buffers (placement parasitics, the flow's report; R25: -60.8 ps) | R27 |
| Slice timing, routed, extracted (`signoff`) | 0 | threshold ECO on the routed slice: setup -69.5 ps at SS (1,147 endpoints, 32.0 ns), met at TT and FF; hold -3.5 ps at FF (2 endpoints) (R29). Before it, pins spread and repaired at global routing: -143.9 ps (R27); packed pins: -1,599.9 ps (R25); after the routed ECO with a reroute -373.7 ps (R21) | R29, R27, R25, R21 |
| Slice ECO on the routed database | 0 | the threshold ECO (cells to another threshold of the same footprint, every wire kept): -143.9 to -69.5 ps at SS, 1,301 cells swapped, SLVT 21.05% (R29). Earlier: setup -16.4 ps, hold +10.0 ps after repair on estimates from -340.2 ps and -79.8 ps routed, and routing every net again gave -373.7 ps (R21; R15 and R18 alike); keeping the other nets' guides, the reroute stood at 5,262 violations after iteration 9 (R24, cut off); repair at global routing missed on packed pins (R25) and reached -143.9 ps with the pins spread (R27); five attempts missed (`signoff/pending`, slice_eco) | R29, R21, R24, R25, R27 |
| Slice routing | no overflow, no violation | pins spread: global overflow 64 and 286 violations after 11 iterations, 273 at sign-off (R27); packed pins: 83 and 8,437 (R25); first route without repair 129 and 190 (R21); first outline 1,247 and 2,849 (R13) | R27, R25, R21 |
| Slice DRC and LVS (`signoff`) | no error beyond a stock block's | 8 rules and 42 shorts where the router's violations lie (R27, and R29 on the same wires; R25: 10 rules, 169 shorts) | R29, R27 |
| Slice static IR drop (`signoff`) | 0.5% share of 3% | 0.66% VDD, 0.67% VSS (R27, and R29 on the same grid; R25: 0.76%, 0.91%; R18: 1.56%, 1.58%) | R29, R27 |
| Slice utilization | 53% | first outline 54% after global placement, 57% routed (R13); outline grown 3.4% a side: 50.5% after global placement and 54% routed (R27, the floorplan check and the flow's figure) | R13, R27 |
| Cells per slice (synthesis) | 24,000 planned, 48,000 ceiling | 41,146 | R05 |
| Cells at the top (synthesis) | 17,000 planned, 34,000 ceiling | about 66,900 | R08 |
| Instances in all | about 209,000 | about 396,000 (8 slices) | R05, R08 |
| Die outline | 2:1, channels at most 12 um | 756.540 x 378.270 um on the slice outline of R21 (R23); 734.9 x 367.5 um with 10.8 um channels on the first outline (R06 to R19) | R23, R06 |
| Top timing at placement, SS, 1.000 ns | 0 | +44.3 ps (ideal clock; estimate on the slice's placement abstract) | R10 |
| Scan chains | every chain shifts | slice 2 x 5,016 flops on the routed slice: pass (R13, R18, R25, R27, R29; R21's netlist defect kept it from building); top 17 chains through every slice (69 top flops, 16 chains of 5,818 to 5,819): pass on the routed top, broken chains caught (R17, R19, R30, R31; about 30 minutes in Icarus) | `make scan-sim` |
| Four-state reset simulation | no unknown control output | pass on both synthesized netlists (20 and 7 outputs), each check also failing on its unknown input; the RTL is not readable by Icarus | `make reset-sim` |
| SLVT share of logic cells | at most 32% | 21.05% in the routed slice after its threshold ECO (R29; R27: 18.30%), 18.90% at the routed top after its own (R31; R30: 18.85%) | R29, R31 |
| Top routing | no overflow, no violation | global routing total overflow 641; the detailed router left 1 violation after iterations 5 and 6, where its bound stopped it, and sign-off's routing check fails on it (an M3 spacing to VSS; R31). R30: overflow 546, clean after iteration 5, check passed. The bound is 10 iterations since | R31, R30 |
| Top timing, routed, extracted (`signoff`) | 0 | with the constraints' exceptions kept through the scan swap: setup -106.9 ps at SS over 74 endpoints (0.82 ns), the delay unit's root clock gate enable first, then the cookie unit's (-41.9 ps) and the request rows into slices 7 and 3 (-40.1 ps), met at TT and FF; hold -10.9 ps at SS, -10.2 ps at FF (17 endpoints) at din_data[88]; 31 slew pins at SS (R31). R30, under exceptions without endpoints: -90.6 ps over 403 endpoints (10.3 ns), hold -157.9 ps at chain 0's scan input, 56 slew pins | R31, R30 |
| Top equivalence and gate-level runs (`signoff`) | pass | equivalence, RTL comparison and every gate-level run pass, with the slices' scan inputs held low (scan enable low) and the registers that synthesis flattens or merges listed; 19 of 41,755 RTL compare points rest on 20,000 random cycles, not on a proof | R30, R28, R23 |
| Top static IR drop at the bumps (`signoff`) | 2.5% share of 3% | 1.55% VDD, 1.55% VSS with two M9 straps of each rail under every pad (R31; R30: 1.84%, 2.05%; R19: VSS 2.86%) | R31 |
| Top DRC and LVS (`signoff`) | no error beyond a stock block's | 8 rules (469 markers), the rules that the slice breaks in its own run; LVS passes at the top's level (R31; R30: 454 markers) | R31 |
| Top sign-off run, whole | SIGNOFF PASS | R31: SIGNOFF FAIL, whole in one run (54 minutes); failed routing (1 violation, no pending row then); open size, drc, slack, clocks, electrical, levels; 22 checks pass. R30: SIGNOFF FAIL on a stale macros row | R31, R30 |
| Clock skew through the hierarchy | at most 100 ps | 114.6 ps at SS, 78.9 ps at FF (R31; top registers 1,006.3 to 1,115.0 ps, spread 108.7 ps, the earliest a delay-unit register; slice registers spread 99.0 ps, a slice alone 81.1 ps; the means 0.3 ps apart). R30: 102.0 ps and 82.1 ps; R28: 141.6 ps, 113.5 ps; R19: 300.8 ps. The top's port registers lie within 50 ps of their mean at SS (`signoff` clocks, R31) | R31, `make check-skew` |
| Flat timing across the hierarchy | 0 | setup -158.7 ps at SS (the steering unit's request rows into slices 7 and 3), top to slice -158.7 ps (424 endpoints), slice to top -2.7 ps; hold -15.6 ps at FF at the descriptor input, top to slice +66.2 ps, slice to top -8.2 ps (R31; R30: -171.5 ps setup, -113.3 ps hold at chain 0's scan input) | R31, `make check-flat-timing` |
| Idle power against full load, standard cells | at most 15% | 40.85% (70.6 of 172.9 mW, 35.2 mW of it in the clock; R30: 40.85%; R28: 40.8%; R19: 39.6%) | R31, `make check-idle-power` |
| Channels between slices | at most 12 um | 10.812 um widest | R31, `make check-channels` |
| Clock 1.04 GHz | 0.9615 ns | not started | |
| Occupancy at the first insert event (`TABLE.moves` = 8) | stated | 68.1% mean, reference model | |

## Test command

    make test

It runs the reference model's tests, `signoff run signoff/spe.toml --only
lock,design,bench,coverage,mutants`, the slice flow from RTL through global placement
with its constraint, macro, supply and floorplan checks (`make ci`), the
floorplan check on a bad input that must fail, the check that every timing
exception of a written constraint file keeps its endpoints
(`scripts/sdc_exceptions.tcl`) on a bad input that must fail and on the
slice's floorplan constraints, and `signoff run --early` on the placed
slice and the synthesized top. CI calls it through `.ci/run`, which
installs Tcl if `tclsh` is missing.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
OpenROAD, OpenROAD-flow-scripts (in `/opt/orfs/flow`, the engine of the flow),
the ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13,
KLayout, Tcl 8.6 (`tclsh`) and Python 3 with pytest. Nothing from the kit is copied into the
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
| `make slice-place`, `slice-cts`, `slice-route`, `slice-finish` | the slice flow, stage by stage, each stage redone when the content of its inputs changes; `slice-route` repairs setup and hold at global routing (setup bounded at 300 iterations), with the clock on M4 and M5 and resistance-aware global routing, and `slice-finish` then runs the threshold ECO on the routed database (`SLICE_ECO = vt`: cells to another threshold voltage of the same footprint, applied to the router's database in a session that fails if any wire changes; run R29) before fill; `SLICE_ECO=0` goes to fill without it (run R27) |
| `make slice-abstract` | the slice's LEF and its Liberty views at SS, TT and FF, one corner a session |
| `make slice-finish SLICE_SKIP_INCREMENTAL_REPAIR=1 SLICE_CLOCK_LAYERS= GRT_RESISTANCE_AWARE=0 GRT_REPAIR_ITERATIONS= SLICE_ECO=1` | the earlier route of run R21: no repair at global routing, then the routed database's ECO (repair with the routed wires' parasitics, global routes for the changed nets only, every net routed again in detail along the global routes) |
| `make top-place`, `top-cts`, `top-route`, `top-finish` | the top level against the slice views; `top-route` repairs setup and hold at global routing as the slice does (`TOP_SKIP_INCREMENTAL_REPAIR=1` leaves it out, as in run R28), and `top-finish` runs the threshold ECO before fill (`TOP_ECO = vt`, or 0) |
| `make check-floorplan LEVEL=...` | floorplan and scan targets of a placed level |
| `make check-physical` | the project's SLVT, channel, skew, flat timing and idle power checks, each first on its bad input |
| `make bump-sources` | regenerates the top's `[power] sources` in `signoff/spe.toml` from its database |
| `make scan-sim LEVEL=...` | scan shift simulation through every chain of a level |
| `make reset-sim` | four-state reset simulation of both synthesized netlists in Icarus |
| `make signoff` | both levels from RTL to GDS, the slice's views from its final database, `signoff run` on each level, and the project's own checks (physical, four-state, scan); the exit status of each step is listed in `build/signoff/summary.txt`. Its steps have run one by one (runs R13 to R30), not yet as one call from a clean checkout: from RTL, the slice alone takes about 2 h 40 min to GDS at 8 threads (R27) |

## Status

The design is not signed off. Closed: the specification, interface and
review table, the whole RTL at full size, the bench with 100% line and branch
coverage, the throughput and latency goals, both levels placed at 1.000 ns
on their designed floorplans, scan chains stitched and shifted at both levels,
and the four-state reset check. Both levels are routed and streamed to GDS,
and `signoff` has run whole on each (slice runs R13, R18, R21, R25, R27,
R29 and R31, top runs R16, R19, R23, R28, R30 and R31; R19's whole run was ended by the
machine's memory limit after its timing checks, and the rest ran on their
own). Equivalence, the RTL comparison, gate-level runs, power, crossings
and structure pass at the top (R30) and on the slice (R29; R21's netlist
had a naming defect of the scan reorder, fixed since). The top routes
clean, passes LVS at its level, its IR drop and the check of the slice's
views (R30). Both levels were rebuilt from synthesis on a new machine from
the committed files (R25, R26), the slice's tree to the buffer as before.
Both levels' routed databases take a threshold-voltage ECO that keeps
every wire (R29, R30). In run R31 both levels' databases and GDS came from
`make top-finish` with no stage by hand: the slice's last stages
reproduced R29's database and views byte for byte, and the top was rebuilt
from placement with its timing exceptions kept through the scan swap.

The RTL is frozen at commit 043a9ee (specification, RTL freeze); later
changes need a reason from a report, a review finding or a failing test.

Open, each listed in `signoff/pending`:

- The slice's routed timing has missed in five attempts, each on a
  different cause: the routed ECO with a reroute of every net (R21: -374 ps
  at SS), the ECO with the other nets' global routes kept (R24: cut off at
  5,262 router violations), repair at global routing on packed pins (R25:
  -1.6 ns on detoured port nets), the same repair with the pins spread in
  the order of their logic (R27: -143.9 ps), and a threshold-voltage ECO on
  R27's routed database that keeps every wire (R29: -69.5 ps at SS over
  1,147 endpoints, met at TT and FF, hold -3.5 ps at FF on 2 endpoints).
  What limits R29 is a long path from a key entry of bank 3 through the key
  compare and the lookup into the insert queue, whose cells are at the
  fastest threshold already, with weak drivers on long nets; larger drivers
  and buffers change placement and routing, whose reroutes did not hold in
  R21 and R24. The slice's 273 router violations, 42 LVS shorts and 8 DRC
  rules lie beside the M5 strap at x = 50 um, where the write queue's gated
  branches share their branch points. Static drop is 0.66% and 0.67%
  against 0.5%.
- The top (run R31) reads setup -106.9 ps at SS over 74 endpoints, met at
  TT and FF. Its two worst paths end at the enables of the delay and cookie
  units' root clock gates, which sit where the trunk feeds their bands,
  about 650 ps before the leaves that launch the enable; next come the
  request rows into the farthest slices. Hold misses by up to 10.9 ps at
  the descriptor input. Until R31 the flow's constraints held the top's
  exceptions without their endpoints after the scan swap, which took every
  tb_clk path out of hold repair (R30: -157.9 ps at chain 0's scan input);
  the floorplan now reads them again, and a check fails a written
  constraint file with such an exception. The detailed router left one
  spacing violation, which fails sign-off's routing check. Clock slew on
  the timebase tree is 97.9 ps against 60 ps, and skew through the
  hierarchy 114.6 ps at SS against 100 ps (R31; R30: 102.0 ps), its
  earliest leaf a delay-unit register below the root gate.
- The threshold ECO's analysis session reports timing after its hold swaps
  that sign-off of the applied database does not bear out (the top: setup
  -1,637.1 ps in the session, -90.6 ps at sign-off; R30). Run again on
  R30's routed top with each trial logged, the jump came with one trial,
  an AO21 on the slice port net `ins_cookie[3]` moved to a slower threshold
  and back (-200.4 ps before, -1,637.1 ps after the trial and after its
  undo). The same swap and undo alone, on the same extracted parasitics,
  changed nothing, with or without a repair pass before it (record of run
  R31), so the cause was not found; the hold step's later trials and their
  accept test rest on that session's timing. The applied database is
  judged by sign-off only.
- Both levels exceed their planned cell counts, and the top its ceiling of
  34,000 (about 66,900), so eight slices give about 396,000 instances
  against about 209,000. Eight slices are kept for the 64
  macros and 8,192 flows.
- A slice reports its first eviction at about 68% occupancy, not the 90% of
  the plan, because the displacement rule keeps a chain to one way in each
  pair of banks.
- Icarus 13 stops on the RTL, so the four-state reset check reads the
  synthesized netlists. Synthesis inserts no fine-grained clock gates at the
  top, and idle power is 40.85% of full load against 15% (R30, R31), half of it
  in the clock.
- The top's mutant check passes with 6 survivors (runs R23, R28 and R30, 27 of
  30 and 17 of 20), and the bench has no check that catches them. Each was
  traced in the RTL, and the unchanged bench was run on the mutated netlist
  against the design without the mutant, in every bench run, with up to
  four seeds (record of run R28). Five change no output: the
  classification's install bit (server descriptors read the reason only
  with a fixed verdict, whose reason already has that bit), the delay
  gate's enable (power only), the configuration's candidate reset (a reset
  of the minimum 16 cycles clears it by shifting), the arbiter's background
  capture (every step that reads a bank's register captured it anyway) and
  the lookup's held pick (a held key is never also in a slot). The write
  queue's bank match adds a second, identical queued write to one slot,
  which moves `din_ready`'s idle cycles (56,288 against 56,228 cycles in the
  hazards run) but no verdict; the specification bounds neither, so no test
  from it can catch the mutant. The slice's check catches 30 of 30 and 20
  of 20.
- `make signoff` has not run as one call from a clean checkout. In run R31
  its build steps ran as `make top-finish` calls on the build of runs R27
  to R30 (the slice from its threshold ECO on, the top from placement on),
  and its sign-off runs and own checks ran one by one with the Makefile's
  targets and commands. From a clean checkout the slice's flow alone takes
  about three hours and the top's about two.
- The timing ECO to 1.04 GHz has not started.
