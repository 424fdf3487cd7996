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

![Routed top (run R33): eight slices in two rows, the top's logic along the spine, the M8 and M9 supply mesh over all](runs/spe.png)

## Targets and results

The table gives each target of the specification against its latest measured
figure. Runs are recorded in `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Accepted descriptors per 1,000 cycles (workload) | at least 1000 | 1000 | R01 |
| Latency, acceptance to output | at most 16 cycles | 13 cycles | R01 |
| Bench runs passing on the RTL | all | 15 of 15 bench items | R16 (`signoff`) |
| Line and branch coverage, all runs | at least 90% | 100% and 100% (1,212 lines, 443 branches) | `signoff --only coverage` |
| Mutants caught, all modules | at least 26 of 30 | 26 of 30 (R33; 27 of 30 before the acceptance copy, whose stuck-at-1 mutant survives) | R33 (`signoff`) |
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
| Scan chains | every chain shifts | slice 2 x 5,016 flops on the routed slice: pass (R13, R18, R25, R27, R29, R32; R21's netlist defect kept it from building); top 17 chains through every slice (69 top flops, 16 chains of 5,818 to 5,819): pass on the routed top, broken chains caught (R17, R19, R30, R31, R32, R33; about 30 minutes in Icarus) | `make scan-sim` |
| Four-state reset simulation | no unknown control output | pass on both synthesized netlists (20 and 7 outputs), each check also failing on its unknown input; the RTL is not readable by Icarus | `make reset-sim` |
| SLVT share of logic cells | at most 32% | 21.05% in the routed slice after its threshold ECO (R29; R27: 18.30%), 19.04% at the routed top after its own (R33; R31: 18.90%) | R29, R33 |
| Top routing | no overflow, no violation | global routing total overflow 657; the detailed router clean after iteration 4, and sign-off's routing check passes (R33). R32: with the bound raised to 10 iterations, R31's route went clean after iteration 7 (R31: 1 violation after iterations 5 and 6, where the bound of 6 stopped it) | R33, R32 |
| Top timing, routed, extracted (`signoff`) | 0 | with the root gates' enable from a copy of the acceptance register beside them: setup -40.4 ps at SS over 68 endpoints (0.73 ns), the steering unit's request rows into slice 7 first, met at TT and FF; hold -6.6 ps at SS and -3.4 ps at TT at chain 3's scan input (2 endpoints), -12.4 ps at FF at din_data[11] (5 endpoints); 75 slew pins at SS (R33). The delay line's gate enable reads -10.7 ps in the flow's extracted session (its inverter and buffer were left 93 um from the gate). R31 and R32: -106.9 ps over 74 endpoints at that enable, hold -10.9 ps at SS at din_data[88], 31 slew pins | R33, R32, R31 |
| Top equivalence and gate-level runs (`signoff`) | pass | equivalence, RTL comparison and every gate-level run pass, with the slices' scan inputs held low (scan enable low) and the registers that synthesis flattens or merges listed; 19 of 41,755 RTL compare points rest on 20,000 random cycles, not on a proof | R30, R28, R23 |
| Top static IR drop at the bumps (`signoff`) | 2.5% share of 3% | 1.87% VDD, 2.17% VSS with two M9 straps of each rail under every pad (R33; R32: 1.84% VDD, 2.05% VSS; R31's 1.55% counted no slice run; R19: VSS 2.86%) | R33, R32 |
| Top DRC and LVS (`signoff`) | no error beyond a stock block's | 8 rules (461 markers), the rules that the slice breaks in its own run; LVS passes at the top's level (R33; R31 and R32: 469 markers) | R33 |
| Top sign-off run, whole | SIGNOFF PASS | R33: SIGNOFF OPEN, whole in one run (75 minutes, beside the own checks); open size, drc, slack, clocks, electrical, levels; 23 checks pass and none fails. R32 (from `make signoff`): SIGNOFF FAIL on two stale entries, a pending routing row that no longer matched and R31's recorded power, which had counted no slice run; open size, drc, slack, clocks, electrical, levels; 22 checks pass | R33, R32 |
| Clock skew through the hierarchy | at most 100 ps | 99.3 ps at SS, pass (R33; top registers 1,106.6 to 1,179.1 ps, spread 72.5 ps; slice registers 1,084.3 to 1,183.6 ps, spread 99.3 ps, a slice alone 81.1 ps; the means 6.8 ps apart); 78.7 ps at FF, pass. R31 and R32: 114.6 ps and 78.9 ps; R30: 102.0 ps and 82.1 ps; R19: 300.8 ps | R33, `make check-skew` |
| Flat timing across the hierarchy | 0 | setup -292.8 ps at SS (the steering unit's request-row bit req_row_b[4] into slices 7 and 3), top to slice -292.8 ps (430 endpoints), slice to top -3.8 ps; hold -14.7 ps at FF at the descriptor inputs (16 endpoints), top to slice +57.2 ps, slice to top -2.4 ps (R33). R31 and R32: -158.7 ps setup at SS; R31: -15.6 ps hold at FF | R33, `make check-flat-timing` |
| Idle power against full load, standard cells | at most 15% | 40.85% (R31: 70.6 of 172.9 mW, 35.2 mW of it in the clock; R30: 40.85%; R19: 39.6%); the check's run on R33 had not ended when this was written | R31, `make check-idle-power` |
| Channels between slices | at most 12 um | 10.812 um widest | R33, `make check-channels` |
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
| `make signoff` | both levels from RTL to GDS, the slice's views from its final database, `signoff run` on each level, and the project's own checks (physical, four-state, scan), side by side where their inputs allow; each step's exit status is listed in `build/signoff/summary.txt` and its output in `build/signoff/logs`. It ran as one call in run R32, on built levels (2 h 47 min, the top from detailed routing), not yet from a clean checkout: from RTL, the slice alone takes about 2 h 40 min to GDS at 8 threads (R27) |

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
from placement with its timing exceptions kept through the scan swap. In
run R32 `make signoff` ran as one call on those builds, and in run R33 the
top was rebuilt from synthesis with its root gates' enable register beside
the gates.

The RTL is frozen at commit 043a9ee (specification, RTL freeze); later
changes need a reason from a report, a review finding or a failing test.
One change has been made since, at commit 59020eb: the top's two root
clock gates take the acceptance flag from a copy of the intake's register,
for run R31's sign-off timing at their enables.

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
- The top (run R33) reads setup -40.4 ps at SS over 68 endpoints, met at
  TT and FF, first on the steering unit's request rows into slice 7. The
  root gates' enables, -106.9 ps in R31 and R32, now start from a copy of
  the acceptance register that the tree stage moves beside the gates; the
  delay line's reads -10.7 ps in the flow's extracted session, because the
  inverter and buffer behind the copy stayed where the placer had put them,
  93 um west, and the move took only the register. Hold misses by 6.6 ps at
  SS at chain 3's scan input and by 12.4 ps at FF at the descriptor input,
  whose 300 um wires from the west edge lose about 30 ps of hold between
  global routing's estimate and the extracted route (R32's threshold ECO
  session: -22.3 ps where global routing's repair had left +10.0 ps); a
  hold margin of 30 ps for every path found 15,711 endpoints at the tree
  stage and was stopped. 75 pins are over the slew limit at SS (R31: 31).
  Clock slew on the timebase tree is 147.7 ps against 60 ps (R31: 97.9 ps):
  the timebase's 69 registers spread over 378 um of the spine, and the tree
  builder gives their net no leaf buffer. Skew through the hierarchy now meets its bar, 99.3 ps at SS and 78.7 ps at FF (R31: 114.6 ps at SS), set by the slices' own spread, with the top's registers within 72.5 ps.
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
- The top's mutant check passes with 7 survivors in run R33 (26 of 30 and 17
  of 20; 6 in runs R23, R28 and R30, 27 of 30), and the bench has no check
  that catches them. The seventh, new with the RTL change, holds the
  acceptance copy at 1, which keeps both root gates open: power only, and
  no bench check watches the gates yet. Each was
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
- `make signoff` ran as one call only on built levels (run R32: the slice
  up to date, the top from detailed routing), not from a clean checkout;
  from a clean checkout the slice's flow alone takes about three hours and
  the top's about two. In that call the physical checks stopped at the
  skew check, which failed there, so flat timing ran on its own afterwards and
  idle power did not run; each check is now a step of its own. Run R33's
  sign-off and checks ran one by one.
- The timing ECO to 1.04 GHz has not started.
