# naseberry-spe: SYN-proxy connection engine

The SYN-proxy engine (`spe`) sits between the parser and the packet editor of
one 400G port of a DDoS scrubbing ASIC. It takes one 224-bit TCP header
descriptor per core cycle, answers client SYNs with SipHash-1-3 SYN cookies,
admits clients that return a valid cookie, and splices admitted connections to
their servers by rewriting sequence and acknowledgement numbers, the windows
and the TCP checksum. Every descriptor leaves in order on a 240-bit
output with a verdict. Admitted flows are kept in eight flow-table slices
(`spe_slice`), each a two-choice cuckoo table of 1,024 flows in four banks of
ASAP7 fakeram macros (64 macros in all). Flows that the table cannot keep, and
flows that age out, leave on a 128-bit event port to the chip's flow manager.

The design is implemented in ASAP7 as a top level around eight copies of one
hardened slice, at 1.000 ns, with a timing ECO to 0.9615 ns to follow. It is
not signed off.

![Routed slice (run R40, the repaired RTL): eight macros along the north edge, logic band to the south](runs/spe_slice.png)

![Routed top (run R41, the repaired RTL): eight slices in two rows, the top's logic along the spine, the M8 and M9 supply mesh over all](runs/spe.png)

## Targets and results

The table gives each target of the specification against its latest measured
figure. Runs are recorded in `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Accepted descriptors per 1,000 cycles (workload) | at least 1000 | 1000 in each of 40 windows, with 84% of the descriptors looking up a flow among up to 2,000 connections, on 8 and on 6 slices (R36) | R36 |
| Latency, acceptance to output | at most 16 cycles | 13 cycles | R01 |
| Bench runs passing on the RTL | all | 16 of 16 bench items; 12 of 12 runs with six slices (`make bench-slices`) | R36 (`signoff`) |
| Line and branch coverage, all runs | at least 90% | 100% and 99.8% (1,304 lines, 463 of 464 branches) | R36 (`signoff --only coverage`) |
| Mutants caught, all modules | at least 26 of 30 | 26 of 30 (R33, R34, R36; 27 of 30 before the acceptance copy, whose stuck-at-1 mutant survives) | R36 (`signoff`) |
| Mutants caught, control logic | at least 14 of 20 | 17 of 20 | R36 (`signoff --only mutants`) |
| Mutants caught, slice | at least 85% of 30, 70% of 20 control | 30 of 30 and 20 of 20, with 14 of 14 bench items and coverage unchanged (100% of 607 lines, 179 of 180 branches). The backpressure run gained two checks for the two survivors of the earlier runs (29 of 30 and 19 of 20), a changed bit in the slice's count of coming writes and a write wait that every write restarts. In one, `din_ready` must be low by cycle 11 plus the write wait after an install with twelve more of its slice behind it, and in the other a window of installs, in bursts of twelve to each slice in turn, must accept 1,000. Earlier the bench gained four checks for the five survivors of R13's whole run (25 of 30) | `signoff --only bench,coverage,mutants` |
| Slice placed timing at SS, 1.000 ns | 0 | +0.096 ps (ideal clock), pockets cleared, the placer's buffers kept | R12 |
| Slice timing after the clock tree | 0 | repaired RTL: setup -2.20 ps after repair of the worst tenth, hold +8.17 ps with 1,291 hold buffers, no register clock pin over 60 ps of slew (R43, the tree built without obstruction awareness; R37: -3.00 ps, +8.69 ps, 1,305 pins over). Before the repairs: setup -3.8 ps after repair of the worst tenth, hold +8.1 ps with 1,207 hold buffers (placement parasitics, the flow's report; R25: -60.8 ps) | R43, R37, R27 |
| Slice timing, routed, extracted (`signoff`) | 0 | repaired RTL, threshold ECO on the routed slice: setup -134.6 ps at SS (1,194 endpoints, 60.4 ns), from the write queue's head into bank 3's key memory's write data; hold -80.9 ps at FF, -67.5 ps at TT, -42.8 ps at SS into bank 2's key memory's write data (52, 4 and 3 endpoints), the same in shift mode (R40). Before the repairs: threshold ECO on the routed slice: setup -69.5 ps at SS (1,147 endpoints, 32.0 ns), met at TT and FF; hold -3.5 ps at FF (2 endpoints) (R29). Before it, pins spread and repaired at global routing: -143.9 ps (R27); packed pins: -1,599.9 ps (R25); after the routed ECO with a reroute -373.7 ps (R21) | R40, R29, R27, R25, R21 |
| Slice ECO on the routed database | 0 | repaired RTL: -181.6 to -134.6 ps at SS, 1,427 cells swapped, hold -80.9 ps left (R40). Before the repairs: the threshold ECO (cells to another threshold of the same footprint, every wire kept): -143.9 to -69.5 ps at SS, 1,301 cells swapped, SLVT 21.05% (R29). Earlier: setup -16.4 ps, hold +10.0 ps after repair on estimates from -340.2 ps and -79.8 ps routed, and routing every net again gave -373.7 ps (R21; R15 and R18 alike); keeping the other nets' guides, the reroute stood at 5,262 violations after iteration 9 (R24, cut off); repair at global routing missed on packed pins (R25) and reached -143.9 ps with the pins spread (R27); six attempts missed, the sixth stopped in its tree stage (`signoff/pending`, slice_eco) | R40, R29, R21, R24, R25, R27 |
| Slice routing | no overflow, no violation | repaired RTL with the clock on M3 to M5: global overflow 0 (560 with the clock on M4 and M5, R37), 394 violations after 11 iterations, 387 at sign-off, most in clusters of clock cells (R40). Before the repairs: pins spread: global overflow 64 and 286 violations after 11 iterations, 273 at sign-off (R27); packed pins: 83 and 8,437 (R25); first route without repair 129 and 190 (R21); first outline 1,247 and 2,849 (R13) | R40, R37, R27, R25, R21 |
| Slice DRC and LVS (`signoff`) | no error beyond a stock block's | 5 rules where the router's violations lie and 60 shorts; every n-well tapped since the fill stage fills under the strap keep-outs (R42; R40: 139 n-wells without a tap). Before the repairs: 8 rules and 42 shorts where the router's violations lie (R27, and R29 on the same wires; R25: 10 rules, 169 shorts) | R42, R40, R29, R27 |
| Slice static IR drop (`signoff`) | 0.5% share of 3% | 0.540% VDD, 0.550% VSS, worst at the insert queue's gated clock root buffers (R42; R40: 0.539%, 0.544%). Before the repairs: 0.66% VDD, 0.67% VSS (R27, and R29 on the same grid; R25: 0.76%, 0.91%; R18: 1.56%, 1.58%) | R42, R40, R29, R27 |
| Slice sign-off run, whole | SIGNOFF PASS | R42: SIGNOFF OPEN, open routing, ir, drc, lvs, slack, clocks (the slew of R40, whose cause is found, R43), electrical; 19 checks pass (56 minutes). R40: SIGNOFF FAIL on clocks, with 139 untapped n-wells among its open LVS items. Before the repairs, R32: SIGNOFF OPEN, 22 checks pass | R42, R40, R32
| Slice utilization | 53% | first outline 54% after global placement, 57% routed (R13); outline grown 3.4% a side: 50.5% after global placement and 54% routed (R27, the floorplan check and the flow's figure) | R13, R27 |
| Cells per slice (synthesis) | 24,000 planned, 48,000 ceiling | 41,146 | R05 |
| Cells at the top (synthesis) | 17,000 planned, 34,000 ceiling | about 66,900 | R08 |
| Instances in all | about 209,000 | about 396,000 (8 slices) | R05, R08 |
| Die outline | 2:1, channels at most 12 um | 756.540 x 378.270 um on the slice outline of R21 (R23); 734.9 x 367.5 um with 10.8 um channels on the first outline (R06 to R19) | R23, R06 |
| Top timing at placement, SS, 1.000 ns | 0 | +44.3 ps (ideal clock; estimate on the slice's placement abstract) | R10 |
| Scan chains | every chain shifts | slice 2 x 5,103 flops on the routed slice of the repaired RTL: pass, a broken copy fails (R40); before the repairs slice 2 x 5,016 flops on the routed slice: pass (R13, R18, R25, R27, R29, R32; R21's netlist defect kept it from building); top 17 chains through every slice (69 top flops, 16 chains of 5,818 to 5,819): pass on the routed top, broken chains caught (R17, R19, R30 to R34; about 30 minutes in Icarus) | `make scan-sim` |
| Four-state reset simulation | no unknown control output | pass on both synthesized netlists of the repaired RTL (20 and 7 outputs), each check also failing on its unknown input (R41); the RTL is not readable by Icarus | `make reset-sim` |
| SLVT share of logic cells | at most 32% | 21.05% in the routed slice after its threshold ECO (R29; R27: 18.30%), 18.85% at the routed top after its own (R34; R33: 19.04%) | R29, R34 |
| Top routing | no overflow, no violation | repaired RTL on the slice's tree-stage views: global overflow 478, the detailed router clean after iteration 7, sign-off's routing check passes (R41). Before the repairs: global routing total overflow 624; the detailed router clean after iteration 7, and sign-off's routing check passes (R34; R33: 657, clean after iteration 4). R32: with the bound raised to 10 iterations, R31's route went clean after iteration 7 (R31: 1 violation after iterations 5 and 6, where the bound of 6 stopped it) | R41, R33, R32 |
| Top timing, routed, extracted (`signoff`) | 0 | repaired RTL, routed on the slice's tree-stage views, threshold ECO on its final views: setup -77.3 ps at SS over 99 endpoints (3.34 ns), the slices' sev_valid into the event unit, met at TT and FF; hold -22.6 ps at FF, -18.5 ps at TT, -16.1 ps at SS from the evt_ready input (55, 10, 9 endpoints); shift mode -3,017.5 ps at SS on the scan enable net's chain of buffers, which the flow now builds as a tree (R44: +2,355 ps at placement, estimate); 53 slew pins at SS (R42; R41 before the ECO on the final views: -76.5 ps over 118 endpoints). Before the repairs: with the tree stage's repair on routed wire figures: setup -24.8 ps at SS over 28 endpoints (0.23 ns), the steering unit's request rows into slices 7 and 3, met at TT and FF; hold met at SS, -2.0 ps at TT and -6.7 ps at FF from the intake's register into the delay line's (5 endpoints), the descriptor inputs met; 107 slew pins at SS (R34). R33: -40.4 ps over 68 endpoints, hold -12.4 ps at FF at din_data[11], 75 slew pins; R31 and R32: -106.9 ps over 74 endpoints at the delay line's gate enable | R42, R41, R34, R33, R31 |
| Top equivalence and gate-level runs (`signoff`) | pass | equivalence, RTL comparison and every gate-level run pass, with the slices' scan inputs held low (scan enable low) and the registers that synthesis flattens or merges listed; 44 of 42,029 RTL compare points rest on 20,000 random cycles, not on a proof (R41; before the repairs 19 of 41,755) | R41, R30, R28, R23 |
| Top static IR drop at the bumps (`signoff`) | 2.5% share of 3% | 1.68% VDD, 1.79% VSS (R41, R42). Before the repairs: 1.95% VDD, 2.20% VSS with two M9 straps of each rail under every pad (R34; R33: 1.87%, 2.17%; R32: 1.84% VDD, 2.05% VSS; R31's 1.55% counted no slice run; R19: VSS 2.86%) | R41, R34, R33 |
| Top DRC and LVS (`signoff`) | no error beyond a stock block's | 6 rules (388 markers), 252 of the 341 V1.S.3 markers in the top's own logic, the others inside slices; LVS passes, every n-well tapped (R42; R41: 1,112 n-wells without a tap, the slice's 139 eight times). Before the repairs: 8 rules (452 markers), the rules that the slice breaks in its own run; LVS passes at the top's level (R34; R33: 461 markers) | R42, R41, R34 |
| Top sign-off run, whole | SIGNOFF PASS | R42: SIGNOFF OPEN, open size, drc, slack, electrical, levels; 23 checks pass and none fails (1 h 54 min). R41: SIGNOFF FAIL on lvs (the slices' n-wells). Before the repairs, R34: SIGNOFF FAIL only on a pending row that no longer matched, the timebase's clock slew, whose items all pass now (the row is removed); open size, drc, slack, electrical, levels; 23 checks pass (90 minutes). R33: SIGNOFF OPEN, open size, drc, slack, clocks, electrical, levels; 23 checks pass and none fails | R42, R41, R34, R33 |
| Clock skew through the hierarchy | at most 100 ps | 109.1 ps at SS, fail (R34; top registers 1,093.7 to 1,149.6 ps, spread 55.8 ps; slice registers 1,065.0 to 1,174.1 ps, a slice alone 81.1 ps, the slice columns' means 1,100.3 to 1,128.3 ps); 88.0 ps at FF, pass. R33: 99.3 ps and 78.7 ps, both passing; R31 and R32: 114.6 ps and 78.9 ps | R34, `make check-skew` |
| Flat timing across the hierarchy | 0 | setup -136.9 ps at SS (the steering unit's request sequence bit req_seq[0] into slices 7 and 3), top to slice 346 endpoints; hold -6.7 ps at FF from the intake's register into the delay line's (13 endpoints), top to slice +55.8 ps, slice to top +8.0 ps (R34). R33: -292.8 ps at SS over 430 top-to-slice endpoints, hold -14.7 ps at FF at the descriptor inputs | R34, `make check-flat-timing` |
| Idle power against full load, standard cells | at most 15% | 40.85% (R31: 70.6 of 172.9 mW, 35.2 mW of it in the clock; R30: 40.85%; R19: 39.6%); the check's run on R33 had not ended when this was written | R31, `make check-idle-power` |
| Channels between slices | at most 12 um | 10.812 um widest | R34, `make check-channels` |
| Clock 1.04 GHz | 0.9615 ns | not started | |
| Occupancy at the first insert event (`TABLE.moves` = 8) | stated | 68.1% mean, reference model | |

## Test command

    make test

It runs the reference model's tests, `signoff run signoff/spe.toml --only
lock,design,bench,coverage,mutants`, the slice flow from RTL through global placement
with its constraint, macro, supply and floorplan checks (`make ci`), the
floorplan check and the shift-mode scan enable check on bad inputs that
must fail, the check that every timing
exception of a written constraint file keeps its endpoints
(`scripts/sdc_exceptions.tcl`) on a bad input that must fail and on the
slice's floorplan constraints, and `signoff run --early` on the placed
slice and on the top, synthesized against the slice's floorplan views.
These run side by side as make targets of their own. CI calls the command
through `.ci/run`, which installs Tcl if `tclsh` is missing. From a clean
checkout of commit 0c5a9f3 it took 21 minutes (1,276 s) on a machine busy with two layout
runs, 16 of them in the mutant check, and the slice's flow to global
placement ended last (39 minutes before the checks ran side by side).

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
| `tb/` | self-checking top-level testbench, twelve runs |
| `model/` | transaction-level reference model and its tests |
| `tests/cases/` | vectors written by the reference model, bad inputs of the project's checks |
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
| `make top-abstract` | the top's hand-off views in `build/flow/spe/views`: the abstract `spe.lef` and the Liberty views `spe_slow.lib`, `spe_typical.lib` and `spe_fast.lib` (SS, TT, FF), from the final database and its routed SPEF, one corner a session |
| `make slice-finish SLICE_SKIP_INCREMENTAL_REPAIR=1 SLICE_CLOCK_LAYERS= GRT_RESISTANCE_AWARE=0 GRT_REPAIR_ITERATIONS= SLICE_ECO=1` | the earlier route of run R21: no repair at global routing, then the routed database's ECO (repair with the routed wires' parasitics, global routes for the changed nets only, every net routed again in detail along the global routes) |
| `make top-place`, `top-cts`, `top-route`, `top-finish` | the top level against the slice views; `top-route` repairs setup and hold at global routing as the slice does (`TOP_SKIP_INCREMENTAL_REPAIR=1` leaves it out, as in run R28), and `top-finish` runs the threshold ECO before fill (`TOP_ECO = vt`, or 0); the ECO, fill, finish and `top-abstract` time the slices by `ECO_SLICE_VIEWS`, the slice's final views unless set, where the stages before them use `SLICE_VIEWS` with `VIEW_STAGE` (run R42: `SLICE_VIEWS=build/flow/spe_slice/views_cts VIEW_STAGE=4_cts`) |
| `make check-floorplan LEVEL=...` | floorplan and scan targets of a placed level |
| `make check-physical` | the project's SLVT, channel, skew, flat timing and idle power checks, each first on its bad input |
| `make bump-sources` | regenerates the top's `[power] sources` in `signoff/spe.toml` from its database |
| `make scan-sim LEVEL=...` | scan shift simulation through every chain of a level |
| `make reset-sim` | four-state reset simulation of both synthesized netlists in Icarus |
| `make signoff` | both levels from RTL to GDS, each level's views from its final database, `signoff run` on each level, and the project's own checks (physical, four-state, scan), side by side where their inputs allow; each step's exit status is listed in `build/signoff/summary.txt` and its output in `build/signoff/logs`. It ran as one call in run R32, on built levels (2 h 47 min, the top from detailed routing), not yet from a clean checkout: from RTL, the slice alone takes about 2 h 40 min to GDS at 8 threads (R27) |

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
the gates. In run R34 the top was rebuilt from its tree stage, whose repair
now estimates signal wires at the routed figures of R33's long nets, with a
trunk of its own for the timebase's clock. Every layout figure above, up
to run R35, is of the RTL before the repairs of run R36 (below). The
repaired RTL is laid out at both levels: the slice in runs R37, R40 and
R42, the top in runs R38, R39, R41 and R42, routed on the slice's
tree-stage views and repaired by its threshold ECO on the final ones. The
slice's sign-off run of R42 reads SIGNOFF OPEN with routing, ir, drc, lvs,
slack, clocks and electrical open, each on its pending row; the top's of R42 reads SIGNOFF OPEN with size, drc,
slack, electrical and levels open, 23 checks passing.

The RTL is frozen at commit 043a9ee (specification, RTL freeze); later
changes need a reason from a report, a review finding or a failing test.
Since then, at commit 59020eb, the top's two root clock gates take the
acceptance flag from a copy of the intake's register, for run R31's sign-off
timing at their enables. Five faults seen at the ports were mended later,
each with a bench check that fails before the change (run R36): STATUS and
TIME are answered in the cycle in which writes act; `din_ready`,
`dout_valid` and `evt_valid` fall one edge before the logic behind them
takes a core reset; a slice keeps the write reserve that its round trip
needs (9, not 18); a background step that waits only for event room no
longer asks for idle cycles, and a write that enters the empty write queue
starts its own wait; and window scaling follows RFC 7323, with the
proxy scale staged per epoch and the client's scale code kept with each
flow. The specification's freeze list gives each change.

Open, each listed in `signoff/pending`:

- The repaired RTL is not signed off at either level (row
  `repaired_layout`). The slice (runs R37, R40 and R42) was routed from
  R37's tree stage with its clock nets free to use M3 as well as M4 and M5:
  held to M4 and M5, M5 overflowed over the clusters of clock gates and tree
  buffers, 551 of the first global route's 560; with M3 open the route had
  no overflow. Its repair at global routing ended at -52.7 ps, the detailed
  router left 394 violations after 11 iterations, most of them in clusters
  of clock cells, and the threshold ECO took setup from -181.6 to -134.6 ps.
  Its sign-off run (R42) reads SIGNOFF OPEN, every open item on its pending
  row: setup -134.6 ps at SS over 1,194 endpoints; hold -80.9 ps at FF into
  bank 2's key memory's write data, whose clock passes a clock balance
  BUFx2 at 158.3 ps; a clock slew of 131.3 ps at TT against 60 ps at 1,277
  register clock pins; 207 slew pins at SS; 387 routing violations, 60 LVS
  shorts, 5 DRC rules; static drop 0.540% and 0.550% against 0.5%. R40's
  139 n-wells without a tap, cut by the strap keep-outs that global
  placement sets over the M5 supply pairs, are tapped since the fill stage
  puts fillers under the keep-outs (R42). The clock slew has the same
  origin: the tree builder merged the keep-outs with the memories into
  obstructions over the register band and set the write queue's leaf
  buffers 26 to 76 um from their registers; built without obstruction
  awareness, the tree stage from R37's placement has no register clock pin
  over 60 ps on placement estimates, worst 29.7 ps against 111.4 ps (R43,
  at -2.20 ps setup after its repair). Routed globally without overflow,
  that slice was repaired to -0.97 ps over one endpoint, against R40's
  -52.7 ps over 912 (R45); detailed routing left 365 violations, and the
  threshold ECO's session read -116.2 ps routed (R40: -181.6 ps) and hold
  -0.2 ps before its swaps, which had not ended. The hold miss
  at bank 2's key memory comes from the memories' clock: a leaf net of the
  memories' subtree feeds balance buffers on both sides of a memory and is
  routed over 281 um for a span of 75 um, since the memories block M1 to
  M4, and R45's tree keeps that subtree (R45's record). The slice's scan chains shift (R40). The top
  (runs R41 and R42) was placed, given its tree and routed on the slice's
  tree-stage views, whose LEF equals the final one (detailed routing clean
  after 8 iterations), and its threshold ECO, finish and views ran on the
  slice's final views (R42: -81.5 to -77.3 ps). Its sign-off run (R42) reads SIGNOFF OPEN, 23 checks passing and
  size, drc, slack, electrical and levels open, each on its pending row:
  LVS passes now, setup -77.3 ps at SS over 99 endpoints from the slices'
  sev_valid into the event unit, hold -22.6 ps at FF from the evt_ready
  input, 53 slew pins at SS, 6 DRC rules (252 of the 341 V1.S.3 markers in
  its own logic). Its scan enable
  net, timed since run R36's form of shift mode, was buffered by the
  design repair at placement as a chain of some 150 buffers (6.0 ns, -3,017.5
  ps at SS in the sign-off runs of R41 and R42); the flow now builds it as a tree by location
  before that repair, which on R41's placement gave +2,355 ps (R44, an
  estimate at placement). With that tree the top was rebuilt from synthesis on
  the views of R43's tree stage: 301 buffers, global overflow 415 against
  478, and its repair at global routing ended at -38.0 ps over 70
  endpoints (R46); detailed routing ended with no violation. R45 and R46 ran at
  commit 1f99655. Up to that commit the top's constraints after its hold
  repair at global routing, and every later stage's, the routed ECO's
  included, held the clk inputs' minimum delays 30 ps below the
  constraint files (sign-off reads the files); from commit 53915e2 on they
  are set back, and a build starts the top again from global routing. Runs R40 to R42 ran at commits 702f2e8 (the
  slice's route), 4eef488 (the top's route), a20c0a4 (the top's ECO) and
  c157906 (the slice's fill, the top's finish and views); from
  commit ca19a2b on, a build starts the slice again from its tree stage, and
  from 79b756b both levels from placement and the top from synthesis.

- On the RTL before the repairs of run R36, the slice's routed timing
  missed in six attempts, each on a different cause: the routed ECO with a reroute of every net (R21: -374 ps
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
  R21 and R24. Of the slice's 273 router violations, whose places also
  hold its 42 LVS shorts and 8 DRC rules, 116 lie on the M5 supply pair at
  x = 49.92 um, where the legalizer stacked 23 scan flops against a tap
  column 0.74 um east, each with its D and SI pins under the pair, and 79
  among 101 clock cells packed into 60 um2 at x = 41 to 48.5 um (an
  analysis of the routed slice of runs R27 to R33). Run R35 placed the
  slice again with a placement blockage over every supply pair that has a
  tap column that close and four free sites beside each clock cell: the
  first global route's congestion markers at the pair at x = 49.6 um fell
  from 53 to 3, but the spacing spread the insert queue's gated clock cells
  to the pairs at x = 38.8 and 44.5 um (58 and 66 markers, from 4 and 13),
  and total overflow rose from 64 to 438, so the run was stopped before
  detailed routing. The blockage is kept, the wider spacing is not
  (branch slice-strap-keepout). An estimate of the routed wire figures
  in the slice's tree-stage repair, as the top's, began at -337.9 ps and
  stood at -152.8 ps after 2,540 iterations (55 minutes), and was stopped.
  Static drop is 0.66% and 0.67% against 0.5%.
- The top (run R34) reads setup -24.8 ps at SS over 28 endpoints, met at
  TT and FF, on the steering unit's request rows into the farthest slices.
  Its tree stage's repair now estimates signal wires at the figures of
  R33's routed long nets (0.216 fF and 29.9 ohm per um of the estimate,
  against the platform's 0.173 fF and 32.3 ohm), so it sees the long paths
  while it can still move their cells: global routing began at -122.8 ps
  over 422 endpoints where R33's began at -148.8 ps over 954. The
  descriptor inputs meet hold, with their minimum delays lowered by 30 ps
  for the hold repair at global routing; hold misses by 6.7 ps at FF on 5
  endpoints from the intake's register into the delay line's. 107 pins are
  over the slew limit at SS (R33: 75), most of them on a few long nets with
  many loads. The timebase's trunk clears its clock slew (R33: 147.7 ps
  against 60 ps). Skew through the hierarchy misses at SS, 109.1 ps
  against 100 ps (R33: 99.3 ps), because the slice columns' clock pins now
  differ by 28 ps, which the tree stage does not balance; the top's own
  registers lie within 55.8 ps.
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
  synthesized netlists. Synthesis inserts no fine-grained clock gates, and
  idle power is 40.85% of full load against 15% (R30, R31), half of it in
  the clock. The gating pass runs on word-level registers and counts its
  minimum group of eight in register cells, not bits; run after the fine
  mapping, it gated 6,403 of the top's flop bits with 56 gates in a trial
  on R33's synthesis input. A run of the check's power script on R33's
  netlists and windows split the idle 70.8 mW into 43.7 mW for the eight
  slices and 27.2 mW for the top: the slices' root gates stay open through
  the whole idle window, because the bench's aging tick (every 512 cycles)
  starts a sweep before the last one (768 cycles) has ended; the top's
  7,160 ungated flops draw 9.2 mW; and the bench's random data on
  `din_data` while `din_valid` is low costs 8.1 mW in the intake, which
  takes it every cycle. With the aging tick at its reset value the sweeps
  take 0.009% of the time.
- The top's mutant check passes with 7 survivors in runs R33, R34 and R36 (26
  of 30 and 17 of 20; 6 in runs R23, R28 and R30, 27 of 30), and the bench
  has no check that catches them. Each was traced in the RTL, and the
  unchanged bench was run on the mutated netlist against the design
  without the mutant, in every bench run, with up to four seeds (record of
  run R28). Five change no output: the classification's install bit
  (server descriptors read the reason only with a fixed verdict, whose
  reason already has that bit), the delay gate's enable (power only), the
  configuration's candidate reset (a reset of the minimum 16 cycles clears
  it by shifting), the arbiter's background capture (every step that reads
  a bank's register captured it anyway) and the lookup's held pick (a held
  key is never also in a slot). The write queue's bank match adds a second,
  identical queued write to one slot, which moves `din_ready`'s idle cycles
  (56,288 against 56,228 cycles in the hazards run) but no verdict; the
  specification bounds neither, so no test from it can catch the mutant.
  The seventh, new with the RTL change after the freeze, holds the
  acceptance copy at 1, which keeps both root gates open: power only. A
  bench check of the gates' enables in the idle window, tried on a copy
  outside the repository, caught it in a plain Verilator run, but sign-off
  bars a bench that reaches inside the
  design, and sign-off's own proof that the mutant changes no output did
  not finish, with `patience = 4` as well (a trial run of the mutant check
  alone), so it stays a survivor. The slice's check catches 30 of 30 and 20
  of 20.
- `make signoff` ran as one call only on built levels (run R32: the slice
  up to date, the top from detailed routing), not from a clean checkout.
  From a clean checkout the slice's flow alone takes about three hours and
  the top's about two and a half, and the call does not fit in one working
  session of the machine. A call from a clean checkout of commit 5915421
  reproduced the slice's floorplan and placement databases byte for byte
  (the synthesized netlist differs only in its source paths) and its tree
  stage's log, and was stopped in the slice's global routing to free the
  machine for run R35. Runs R33's and R34's sign-off and checks ran one by
  one.
- Shift mode holds scan enable at 1 on the scan flops' SE pins, not at the
  port, so that the clocks pass the clock gates. On the placed slice 21,092
  of 21,213 shift-mode endpoints are timed for hold, the scan inputs of all
  10,004 registers behind a gate among them, where scan enable held at the
  port left 38 of 21,032 timed and 18,672 unconstrained. In a trial of the
  slice's tree stage without its setup repair, the shift-mode hold repair
  found no violation left after the functional one, whose constraints keep
  the scan inputs' hold checks, and the worst shift-mode hold slack behind a
  gate was +8.1 ps at FF. No layout has yet been routed with this form, so
  sign-off's shift-mode timing of both levels comes with the next run.
- The top's hand-off views (`make top-abstract`, a step of `make signoff`)
  have not yet been written from a final database. The target's sessions
  were tried on a global placement of the top with estimated parasitics,
  one corner each.
- The timing ECO to 1.04 GHz has not started.
