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

![Finished slice (run R50, commit 783b5b0): eight macros along the north edge, logic band to the south](runs/spe_slice.png)

![Routed top (run R41, whose wires the finished top of run R42 keeps): eight slices in two rows, the top's logic along the spine, the M8 and M9 supply mesh over all](runs/spe.png)

## Targets and results

The table gives each target of the specification against its latest measured
figure. Runs are recorded in `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Accepted descriptors per 1,000 cycles (workload) | at least 1000 | 1000 in each of 40 windows, with 84% of the descriptors looking up a flow among up to 2,000 connections, on 8 and on 6 slices (R36) | R36 |
| Latency, acceptance to output | at most 16 cycles | 13 cycles | R01 |
| Bench runs passing on the RTL | all | 16 of 16 bench items; 12 of 12 runs with six slices (`make bench-slices`); 16 of 16 on the RTL of commit 7c270f2 (R49) and of commit c2fd95e (R50) | R36, R49, R50 (`signoff`) |
| Line and branch coverage, all runs | at least 90% | 100% and 99.8% (1,313 lines, 469 of 470 branches; R50, the RTL of commit c2fd95e). R36: 1,304 lines, 463 of 464 branches | R50, R36 (`signoff --only coverage`) |
| Mutants caught, all modules | at least 26 of 30 | 26 of 30 (R33, R34, R36, R49, R50; 27 of 30 before the acceptance copy, whose stuck-at-1 mutant survives) | R36, R49, R50 (`signoff`) |
| Mutants caught, control logic | at least 14 of 20 | 17 of 20 (R36, R49, R50) | R36, R49, R50 (`signoff --only mutants`) |
| Mutants caught, slice | at least 85% of 30, 70% of 20 control | 30 of 30 and 20 of 20, with 14 of 14 bench items and 100% of 616 lines and 185 of 186 branches covered (R50, the RTL of commit c2fd95e; before it 607 lines and 179 of 180 branches). The backpressure run gained two checks for the two survivors of the earlier runs (29 of 30 and 19 of 20), a changed bit in the slice's count of coming writes and a write wait that every write restarts. In one, `din_ready` must be low by cycle 11 plus the write wait after an install with twelve more of its slice behind it, and in the other a window of installs, in bursts of twelve to each slice in turn, must accept 1,000. Earlier the bench gained four checks for the five survivors of R13's whole run (25 of 30) | `signoff --only bench,coverage,mutants` |
| Slice placed timing at SS, 1.000 ns | 0 | +0.096 ps (ideal clock), pockets cleared, the placer's buffers kept | R12 |
| Slice timing after the clock tree | 0 | setup -2.60 ps after repair of the worst tenth, hold +8.56 ps, 119 balance buffers (placement parasitics, the flow's report; R50). Before the repairs: setup -3.8 ps, hold +8.1 ps (R27) | R50, R27 |
| Slice timing, routed, extracted (`signoff`) | 0 | setup -103.6 ps at SS (1,458 of 21,204 endpoints, 40.09 ns), from bank 2's entry register into an insert queue entry's offset, met at TT and FF; hold met at every corner in both modes (+0.6 ps at FF) (R50). Before the repairs: setup -69.5 ps at SS (1,147 endpoints), met at TT and FF; hold -3.5 ps at FF (R29) | R50, R29 |
| Slice ECO on the routed database | 0 | the threshold ECO (cells to another threshold of the same footprint, every wire kept) over the worst 1% of the failing endpoints: -122.4 to -103.6 ps at SS, 666 cells swapped (R50; the flow's session). Before the repairs: -143.9 to -69.5 ps, 1,301 cells swapped (R29). Reroutes after a sizing ECO did not hold (R21, R24; `signoff/pending`, slice_eco) | R50, R29 |
| Slice routing | no overflow, no violation | global overflow 0; 8 violations after 30 iterations: three M3 spacing violations beside VSS via stacks' pads, an end-of-line pair and a short on M2 (R50). Before the repairs: global overflow 64 and 273 violations at sign-off (R27) | R50, R27 |
| Slice DRC and LVS (`signoff`) | no error beyond a stock block's | 1 rule, V1.S.3 (59 markers in 62 of 306 windows), and 1 LVS short at the router's M2 short (R50); `make check-spacing` finds 3 places on M3 under 18 nm in the final GDS, which the flow's deck passes (R50). Before the repairs: 8 rules and 42 shorts (R27, R29) | R50, R29, R27 |
| Slice static IR drop (`signoff`) | 0.5% share of 3% | 0.450% VDD, 0.472% VSS, passing (R50). Before the repairs: 0.66% VDD, 0.67% VSS (R27, R29) | R50, R29, R27 |
| Slice sign-off run, whole | SIGNOFF PASS | SIGNOFF FAIL on the record check (setup -103.6 ps against the recorded -48.9 ps of R45); open routing, drc, lvs, slack and electrical; 20 checks pass, among them equivalence, RTL comparison, gate-level runs on both netlists, clocks (slew 43.0 ps at TT) and ir (22 minutes; R50). Before the repairs: SIGNOFF OPEN, 22 checks pass (R32) | R50, R32 |
| Slice utilization | 53% | 50.5% after global placement and 54% routed, on the outline grown 3.4% a side (R27, the floorplan check and the flow's figure) | R27 |
| Cells per slice (synthesis) | 24,000 planned, 48,000 ceiling | 41,146 | R05 |
| Cells at the top (synthesis) | 17,000 planned, 34,000 ceiling | about 66,900 | R08 |
| Instances in all | about 209,000 | about 396,000 (8 slices) | R05, R08 |
| Die outline | 2:1, channels at most 12 um | 756.540 x 378.270 um on the slice outline of R21 (R23); 734.9 x 367.5 um with 10.8 um channels on the first outline (R06 to R19) | R23, R06 |
| Top timing at placement, SS, 1.000 ns | 0 | +44.3 ps (ideal clock; estimate on the slice's placement abstract) | R10 |
| Scan chains | every chain shifts | slice 2 x 5,103 flops on the finished slice: pass, a broken copy fails (R45); top 17 chains through every slice (69 top flops, 16 chains of 5,818 to 5,819): pass on the routed top, broken chains caught (R30 to R34, before the repairs; about 30 minutes in Icarus) | `make scan-sim` |
| Four-state reset simulation | no unknown control output | pass on both synthesized netlists of the repaired RTL (20 and 7 outputs), each check also failing on its unknown input (R41); the RTL is not readable by Icarus | `make reset-sim` |
| SLVT share of logic cells | at most 32% | 19.6% in the finished slice (9,399 of 47,999 logic cells, R45, the check's slice figure; its top part did not end); 18.85% at the routed top (R34, before the repairs) | R45, R34 |
| Top routing | no overflow, no violation | global overflow 478, the detailed router clean after iteration 7, sign-off's routing check passes (R41, the wires of R42). Before the repairs: overflow 624, clean after iteration 7 (R34) | R41, R34 |
| Top timing, routed, extracted (`signoff`) | 0 | setup -77.3 ps at SS over 99 endpoints (3.34 ns), from the slices' sev_valid into the event unit's capture register, met at TT and FF; hold -22.6 ps at FF, -18.5 ps at TT, -16.1 ps at SS from the evt_ready input (55, 10, 9 endpoints); shift mode -3,017.5 ps at SS on the scan enable net's chain of buffers, which the flow now builds as a tree; 53 slew pins at SS (R42, routed on the slice's tree-stage views, its threshold ECO on the final ones). Before the repairs: setup -24.8 ps at SS over 28 endpoints, met at TT and FF; hold met at SS, -2.0 ps at TT and -6.7 ps at FF (5 endpoints); 107 slew pins at SS (R34) | R42, R34 |
| Top equivalence and gate-level runs (`signoff`) | pass | equivalence, RTL comparison and every gate-level run pass, with the slices' scan inputs held low (scan enable low) and the registers that synthesis flattens or merges listed; 44 of 42,029 RTL compare points rest on 20,000 random cycles, not on a proof (R41). On the top's synthesized netlist with the RTL of commit c2fd95e every gate-level run passes from each of the four starts (R50) | R41, R50 |
| Top static IR drop at the bumps (`signoff`) | 2.5% share of 3% | 1.68% VDD, 1.79% VSS (R41, R42). Before the repairs: 1.95% VDD, 2.20% VSS (R34) | R42, R34 |
| Top DRC and LVS (`signoff`) | no error beyond a stock block's | 6 rules (388 markers), 252 of the 341 V1.S.3 markers in the top's own logic, the others inside slices; LVS passes, every n-well tapped (R42). Before the repairs: 8 rules (452 markers), LVS passes (R34) | R42, R34 |
| Top sign-off run, whole | SIGNOFF PASS | SIGNOFF OPEN, open size, drc, slack, electrical and levels; 23 checks pass and none fails (1 h 54 min; R42). Before the repairs: SIGNOFF FAIL only on a pending row that no longer matched, 23 checks pass (R34) | R42, R34 |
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
floorplan check (a rotated SRAM, a supply via 3 nm off the M3 tracks), the
shift-mode scan enable check and the metal spacing check on bad inputs
that must fail, the check that every timing
exception of a written constraint file keeps its endpoints
(`scripts/sdc_exceptions.tcl`) on a bad input that must fail and on the
slice's floorplan constraints, and `signoff run --early` on the placed
slice and on the top, synthesized against the slice's floorplan views.
These run side by side as make targets of their own. CI calls the command
through `.ci/run`, which installs Tcl if `tclsh` is missing. From a clean
checkout of commit a5885cf it passed in 15 minutes (893 s), beside a
slice layout run on the same machine.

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
| `make slice-place`, `slice-cts`, `slice-grt`, `slice-route`, `slice-finish` | the slice flow, stage by stage, each stage redone when the content of its inputs changes; the repairs at placement, after the tree and at global routing may size scan flops among SDFHx1 to SDFHx4 (`flow/scan_sizes.tcl`, run R52); `slice-grt` balances the clock branches again on the global routes (`flow/clock_rebalance.tcl`), then repairs setup and hold (setup bounded at 300 iterations) and puts a hold buffer on each endpoint that the hold repair left under its margin (`flow/hold_mop.tcl`, at the top too), with the clock on M3 to M5 and resistance-aware global routing; `slice-route` adds detailed routing, a stage of its own, and `slice-finish` then runs the threshold ECO on the routed database (`SLICE_ECO = vt`: cells to another threshold voltage of the same footprint, applied to the router's database in a session that fails if any wire changes; run R29) before fill; `SLICE_ECO=0` goes to fill without it (run R27) |
| `make slice-abstract` | the slice's LEF and its Liberty views at SS, TT and FF, one corner a session |
| `make top-abstract` | the top's hand-off views in `build/flow/spe/views`: the abstract `spe.lef` and the Liberty views `spe_slow.lib`, `spe_typical.lib` and `spe_fast.lib` (SS, TT, FF), from the final database and its routed SPEF, one corner a session |
| `make slice-finish SLICE_SKIP_INCREMENTAL_REPAIR=1 SLICE_CLOCK_LAYERS= GRT_RESISTANCE_AWARE=0 GRT_REPAIR_ITERATIONS= SLICE_ECO=1` | the earlier route of run R21: no repair at global routing, then the routed database's ECO (repair with the routed wires' parasitics, global routes for the changed nets only, every net routed again in detail along the global routes) |
| `make top-place`, `top-cts`, `top-route`, `top-finish` | the top level against the slice views; `top-route` repairs setup and hold at global routing as the slice does (`TOP_SKIP_INCREMENTAL_REPAIR=1` leaves it out, as in run R28), and `top-finish` runs the threshold ECO before fill (`TOP_ECO = vt`, or 0); the ECO, fill, finish and `top-abstract` time the slices by `ECO_SLICE_VIEWS`, the slice's final views unless set, where the stages before them use `SLICE_VIEWS` with `VIEW_STAGE` (run R42: `SLICE_VIEWS=build/flow/spe_slice/views_cts VIEW_STAGE=4_cts`) |
| `make check-floorplan LEVEL=...` | floorplan and scan targets of a placed level, and every M3 pad of the supply via stacks centred on an M3 track (pad_grid) |
| `make check-physical` | the project's SLVT, channel, skew, flat timing and idle power checks, each first on its bad input |
| `make check-spacing` | every gap on M1 to M3 over the final layout of each level (`SPACING_LEVELS`, both by default), failing on any under 18 nm, after its bad case, an M3 line end 15 nm from a wire, has failed (`scripts/check_spacing.py`). It stands in where sign-off's drc check falls short: the flow's deck drops a spacing marker on those layers that touches an edge of 36 nm or less, and on a large die it reads a sample of windows (`signoff/pending`, drc_short_edges) |
| `make bump-sources` | regenerates the top's `[power] sources` in `signoff/spe.toml` from its database |
| `make scan-sim LEVEL=...` | scan shift simulation through every chain of a level |
| `make reset-sim` | four-state reset simulation of both synthesized netlists in Icarus |
| `make signoff` | both levels from RTL to GDS, each level's views from its final database, `signoff run` on each level, and the project's own checks (physical, metal spacing, four-state, scan), side by side where their inputs allow; each step's exit status is listed in `build/signoff/summary.txt` and its output in `build/signoff/logs`. It ran as one call in run R32, on built levels (2 h 47 min, the top from detailed routing), not yet from a clean checkout: from RTL, the slice alone takes about 2 h 40 min to GDS at 8 threads (R27) |

## Status

The design is not signed off. The specification, interface and review
table, the whole RTL at full size and the bench with 100% line coverage are
closed, and the throughput and latency goals are met.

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
flow. At commit 7c270f2 the event merge's capture register loads on a
slice's grant alone, which keeps the slices' `sev_valid` off its 128-bit
enable (R42's worst setup path at the top) and changes no output; no layout
has this RTL yet. At commit c2fd95e each of the slice queues' overflow
assertions waits for the first reset, so that the gate-level runs, which
start from random contents, no longer judge the state before the reset
reaches the slices; it changes no logic, but the slice's synthesized
netlist differs, so no slice layout has it yet. The specification's freeze
list gives each change.

The last finished layout of each level of the repaired RTL, routed,
streamed to GDS and run through `signoff`, is listed below with the commits
at which its stages ran.

| Level | Run | Commits | Verdict | Open checks |
|---|---|---|---|---|
| `spe_slice` | R50 | 783b5b0, from a clean build folder through synthesis, layout and sign-off | SIGNOFF FAIL on the record check (setup -103.6 ps against the recorded -48.9 ps of R45) | routing, drc, lvs, slack, electrical |
| `spe` | R42 | 4eef488 to detailed routing; a20c0a4 for the threshold ECO; c157906 for the finish and views | SIGNOFF OPEN | size, drc, slack, electrical, levels |

The slice of R50 has the RTL of commit 783b5b0, before the slice queues'
assertion change of commit c2fd95e, which changes no logic but the
synthesized netlist. The top of R42 was routed on the views of the slice's
tree stage of run R37 and took its threshold ECO on the final views of the
slice of runs R40 and R42, an earlier layout of the same slice RTL, and it
has neither the event merge's capture enable (commit 7c270f2), nor the
scan enable tree, nor the supply via grid below. Both levels miss figures
that the layouts before the repairs met:

| Figure | Before the repairs | Last finished |
|---|---|---|
| Slice setup at SS | -69.5 ps, 1,147 endpoints (R29) | -103.6 ps, 1,458 endpoints (R50) |
| Top setup at SS | -24.8 ps, 28 endpoints (R34) | -77.3 ps, 99 endpoints (R42) |
| Top hold at FF, TT and SS | -6.7 ps, -2.0 ps, met (R34) | -22.6 ps, -18.5 ps, -16.1 ps (R42) |

They are better in slice hold (+0.6 ps at FF against -3.5 ps), slice
routing violations (8 against 273), slice LVS shorts (1 against 42), slice
DRC rules (1 against 8), slice static drop (0.450% and 0.472% against
0.66% and 0.67%), slice slew pins at SS (125 against 200), top static drop
(1.68% and 1.79% against 1.95% and 2.20%), top DRC rules (6 against 8) and
top slew pins at SS (53 against 107).

The scripts of every run above are in the tree at the commits named, and a
build runs the same flow from the committed files: `make slice-finish` and
`make top-finish`, or `make signoff` for both levels with their sign-off
runs. From a clean checkout the slice takes some four and a half hours to a finished
layout at 8 threads (R50: tree stage 64 minutes, global routing with its
repair 72, detailed routing 95), and the top, which needs the slice's
views, some seven more.

Since commits a5885cf and 7158cb2 the M5 supply straps of both levels
centre the M3 pads of their via stacks on the M3 tracks (the cause of the
slice's M3 gaps below), and the floorplan check fails on a pad off the
tracks. No finished layout of either level has it yet; the records of runs
R51 and R52 give the slice built with it and the current RTL as far as
each went. In R52's detailed routing about a third of the router's
violations lay within 0.15 um of a strap's centre, three times that band's
share of the core, most of them on M2; the cause at the stacks is open.

Since commit 4f1eb04 the repairs at placement, after the tree and at
global routing may size scan flops (SDFHx1 to SDFHx4), which the flow's
list of barred cells had kept at their synthesized size; the global
routing stage balances the slice's clock branches again and ends with a
hold mop-up at both levels (commit e63009b mends a fault of the mop-up that
stopped the top's stage). Run R52's slice, built so, started its repair at
global routing at -74.0 ps against R51's -201.9 ps and ended at -9.1 ps
with a total of -84 ps against R51's -1,181 ps (estimates). Its detailed
routing ended after 30 iterations with 11 violations (R51: 19), each
beside a supply via stack; its threshold ECO, finish and sign-off, and
the top's route, had not ended when this was written (record of run R52).

Open, each listed in `signoff/pending`:

- The misses of the last finished layouts above (row `repaired_layout`,
  and the rows of each level's open checks). The slice's setup miss is a
  path from bank 2's entry register through the entry's key compare into
  an insert queue entry's offset, whose cells are all at the fastest
  threshold but the launching flop; a trial on R50's routed database that
  moved the failing paths' 33 launching flops to the fastest threshold as
  well gained 0.4 ps of worst slack (-103.6 to -103.2 ps, own session).
  On the top the setup miss is the slices' `sev_valid` into the event
  unit's capture register, which the capture enable of commit 7c270f2
  takes off that path, and the hold miss the `evt_ready` input into the
  event unit's data register.
- The threshold ECO's analysis session reports timing after its hold swaps
  that sign-off of the applied database does not bear out (the top: setup
  -1,637.1 ps in the session, -90.6 ps at sign-off; R30; R47's session read
  -1,604.8 ps after its hold pass). Run again on R30's routed top with each
  trial logged, the jump came with one trial, an AO21 on the slice port net
  `ins_cookie[3]` moved to a slower threshold and back. The same swap and
  undo alone, on the same extracted parasitics, changed nothing (record of
  run R31), so the cause was not found; the hold step's later trials and
  their accept test rest on that session's timing. The applied database is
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
- Verilator 5.046 mis-builds `push_back` on an element of an array of
  queues indexed in a loop of fixed count: in a draft of the bench's install
  bursts, whole rounds landed in one slice with six slices, and small test
  programs reproduced it. The bench keeps such flows in one flat queue. Its
  other arrays of queues filled in loops (the queued writes' `waiting` and
  the model's expected events) filled correctly in small tests of the same
  pattern; their `pop_front` reads were not tested that way.
- `make signoff` ran as one call only on built levels (run R32: the slice
  up to date, the top from detailed routing), not from a clean checkout,
  which takes longer than one working session of the machine. A call from
  a clean checkout of commit 5915421 reproduced the slice's floorplan and
  placement databases byte for byte (the synthesized netlist differs only
  in its source paths) and its tree stage's log before it was stopped.
- Shift mode holds scan enable at 1 on the scan flops' SE pins, not at the
  port, so that the clocks pass the clock gates, and every register behind
  a gate is timed. The finished slice meets setup and hold in shift mode at
  every corner (R50). The top's scan enable net, a chain of some 150
  buffers in R42 (-3,017.5 ps at SS), is now built as a tree by location
  before the design repair at placement (R44: +2,355 ps, a placement
  estimate); no finished top has it yet.
- Sign-off's drc check passes gaps under 18 nm on M1 to M3 that touch a
  short edge, and reads a sample of a large die's windows (row
  `drc_short_edges`, a tool gap); `make check-spacing` stands in. On the
  final GDS of run R50's slice it fails on 3 places on M3, each a signal
  wire's end 15 nm from the M3 pad of a VSS via stack, which stood 3 nm off
  the M3 tracks. The straps now centre those pads on the tracks (above),
  and on the final GDS of run R51's slice, built so, it finds no place on
  M1 to M3; no top of that flow has reached its GDS. R51's router left 16
  M2 and M4 shorts, most between VDD or VSS and a signal net beside the
  via stacks (R50: 1); whether the stacks' new places cause them was not
  traced.
- The top's figures in `runs/signoff.csv` are run R42's, and a top built
  by the flow since then, with its scan enable tree, the capture enable and
  the slice's changes, differs from them beyond the record check's 2% in
  cell area, hold and setup (row `spe:record`). No top of this flow has
  been finished here; the next one is recorded with `--record`.
- The slice's figures in `runs/signoff.csv` are run R45's and lack the
  timed endpoints, so the record check fails on R50 (setup -103.6 ps
  against -48.9 ps; row `spe_slice:record`). R50's RTL is not the current
  one, so its figures are not recorded; the next finished slice is
  recorded with `--record`.
- The timing ECO to 1.04 GHz has not started.
