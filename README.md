# Scampi-LSC

Scampi-LSC is the ray-state store and intra-warp lane compactor of a GPU
ray-tracing core. It holds 64 warps of 16 rays in sixteen 64x256 SRAM banks.
After each traversal step it classifies a warp's rays as node, leaf or done,
packs node rays into the low lanes and leaf rays after them through a
16-source crossbar, issues the packed warp four lanes per cycle, and sends done
rays out as 128-bit hit records. It is one flat ASAP7 block, `scampi_lsc`,
with one clock at 1.125 GHz and 18 SRAM macros.

![routed design](doc/layout.png)

Routed layout of run route 27 (RTL of commit 8bb3d2b, the ECO with cells on
route 26's routed database and every net laid again, flow of commit
a6f6092), drawn from its GDS by `scripts/gds_picture.py`: M6 across the
wings in purple, M7 down the spine in teal, M4 and M5 in red and yellow, M2
and M3 below them.
The memories are empty cells of the stream, so only their pins show. The
placement picture of placement 21 (runs/route-9, the current floorplan) is
`doc/placement.png`, drawn by `make picture`.

The design is **not signed off**. The scheduler holds a refused compaction
request until it is granted, so warps of three groups are issued at one beat
per cycle, and a launch packet that has waited 4 cycles takes its bank from
the reads and return writes, so it is stored within 25 cycles of its
acceptance (commit 8bb3d2b, design review S5 and S6). That RTL has been laid
out from synthesis to GDS in run route 26 (`runs/route-26.rst`, flow of
commit 127f3b0): placement 32 and tree 20 meet their targets, the global
route has no overflow and meets setup after repair, and the detailed route
ends with 3,016 router markers after pass 7. Run route 27
(`runs/route-27.rst`, flow of commit a6f6092) took route 26's routed
database through the ECO with cells: 77 stronger clock gates, 19 memory
clock pads, 268 slew buffers, 1,914 resized cells and 369 hold buffers took
setup at SS from -114.8 to -5.3 ps and hold to +10.0 ps at FF before
routing. Its ECO route then laid every net again from its guides and ends
with 3,837 router markers after pass 7; extracted, setup at SS is -133.1
ps over 245 endpoints (TNS -3.37 ns), and hold is +11.0 ps at SS and
-4.0 ps at FF on one endpoint. No sign-off run has read route 27's GDS. The
complete `signoff run` on route 26's GDS (2 h 31 min) ended in SIGNOFF FAIL:
the function, logic, placement, grid, power and constraint checks passed;
slack, signal and clock slew, static drop, routing (3,071 markers, 1,073
shorts), DRC and LVS (150 shorted nets) failed. Its two failed checks failed
on pending rows that no longer had a miss under them; those rows are gone,
and every miss stands in `signoff/pending` with that run's figures.

## Targets and results

Sign-off figures come from the complete sign-off run on route 26 (RTL of
commit 8bb3d2b, stages of commit 127f3b0, 8 threads and 14 for the routing
stages), whose figures are in `runs/signoff.csv` (`runs/route-26.rst`,
Sign-off). Route 27's figures are the flow's own (`runs/route-27.rst`):
sign-off has not read its GDS. Function figures of the sign-off run (bench,
coverage, mutants) equal those of commit a1883f6, where the 12-lane bench
also ran. Figures of route-1 (RTL of commit 3cb80ae), the first routed GDS,
and of route 24 and its ECO, route 25 (RTL of commit c8a7fa6), are named as
such. Older runs are listed in `runs/index.rst`.

| Target | Specification | Measured | Where | State |
|---|---|---|---|---|
| setup at SS, routed | no violation | route 27, the flow's extraction after the ECO route: -133.1 ps, TNS -3.37 ns, 245 endpoints; -5.3 ps, 20 endpoints after the ECO's repair, before its route; route 26 in sign-off: -28.2 ps, TNS -0.42 ns, 41 endpoints (memory inputs) after the ECO's flavour swaps, -114.8 ps, TNS -65.9 ns, 2,287 endpoints extracted before them; TT and FF and the output ports met; route-1: -420 ps, 6,905 endpoints | runs/route-27; sign-off slack of route 26 | open |
| setup at SS after global route and repair | no violation | current RTL: +12.8 ps, no failing endpoint, with a 20 ps repair margin (route 26; -16.2 ps before repair); previous RTL: -58.5 ps, TNS -0.51 ns, 28 endpoints (route 23) | runs/route-26, route-23 | met before detailed routing |
| setup at SS after the tree | no violation | current RTL: -26.1 ps, TNS -0.12 ns, 18 endpoints (tree 20); previous RTL: -7.5 ps, TNS -0.06 ns, 13 endpoints (tree 19) | runs/route-26, route-23 | open (met after the global route's repair) |
| hold at SS and FF, routed | no violation | route 27, the flow's extraction after the ECO route: +11.0 ps SS, -4.0 ps FF (1 endpoint); +13.3 ps SS, +10.0 ps FF after the ECO's repair; route 26 in sign-off: -1.1 ps SS (1 endpoint), -7.7 ps TT (9), -14.9 ps FF (67, TNS -0.36 ns), scan links and the return buffer's inputs, in both modes; route-1: -107 ps SS, -111 ps FF | runs/route-27; sign-off slack of route 26 | open |
| hold at SS and FF after global route and repair | no violation | current RTL: +17.4 ps SS, -1.8 ps FF, TNS -4.0 ps over 4 endpoints (route 26); previous RTL: +18.3 ps SS, +5.8 ps FF (route 23) | runs/route-26, route-23 | open |
| hold at SS and FF after the tree | no violation | current RTL: +14.5 ps SS, +9.5 ps FF, 2,614 hold buffers (tree 20) | runs/route-26 | met before routing |
| placed setup at SS | within 5% of the period, ideal clocks | current RTL: -0.7 ps on one endpoint after repair (placement 32); previous RTL: met (placements 30 and 31) | runs/route-26, route-23 | met |
| throughput | at least 4000 rays per 1000 cycles, one issue beat per cycle | 4000 (workload run); warps of three groups at one beat per cycle, 4000 (`rate` run); 4000 at `LANES` = 12 with `ret_ready` never low (`make bench-lanes12`) | sign-off bench, coverage; `make bench-lanes12` | met |
| compaction latency | at most 6 cycles | 5 | sign-off bench | met |
| launch store | a ray packet for a slot that is not resident stored within 25 cycles of its acceptance (interface, Launch) | asserted at the ports in every run; the older queued packet was at most 12 edges old while `launch_ready` was low | sign-off bench; `make bench-lanes12` | met |
| coverage | 90% of lines and branches | 100% lines, 99.4% branches | sign-off coverage | met |
| mutants | sign-off's bars (85% overall, 70% control) | 90% overall (27 of 30), 95% control (19 of 20), four survivors that no port can observe | sign-off mutants | met |
| gate-level simulation, equivalence, RTL match | pass | pass on route 26 (one of 53,022 compare points rests on 20,000 random cycles) | sign-off gatesim, equiv, rtl | met |
| size | 75,174 cells after synthesis (frozen netlist) | 83,046 synthesized without the seventeen AO/OA masters on the current RTL (75,174 with them on the frozen RTL), 102,340 after the tree and hold repair (tree 15) | specification, Size; runs/route-16 | met |
| utilization | 46% | 45.98% floorplan on the frozen outline, 49.9% placed | specification, Floorplan; runs/route-12 | met |
| SLVT share | at most 28% of cells | 7.7% after the ECO with cells (route 27); 16.9% after route 26's flavour swaps, 5.3% after the tree | runs/route-27, route-26 | met |
| scan | 16 chains of at most 1,000 flops, every chain flushed | 16 chains of 986 or 987 flops (15,783), flush passes on route 26's final netlist and on the placed database, and the crossed chain fails | `make scan-shift` | met |
| global route | no overflow | current RTL: no overflow on the first route and after both incremental routes (route 26); previous RTL: three gcells one track over after repair (route 23) | runs/route-26, route-23 | met before detailed routing |
| clock tree | port flops within 44.4 ps of the mean, skew at most 88.9 ps, insertion at most 450 ps at SS | tree 20: register skew 53.2 ps SS and 55.3 ps FF, insertion 428.0 ps, port flops -13.9 to +15.8 ps SS and -14.0 to +18.2 ps FF; previous RTL after routing (route 24, extracted): skew 102.5 ps SS | runs/route-26, route-24, `make clock-report` | met before routing; open after routing |
| detailed route | no marker | current RTL: 3,837 after pass 7 of route 27's ECO route, which laid every net again (93,503 after its first pass); 3,016 after pass 7 of route 26, mostly M6 in the wings' bank pin channels and spacing to the supply stacks; previous RTL: 8,791 after pass 3 (route 24) | runs/route-27, route-26, route-24 | open |
| DRC, LVS | SIGNOFF PASS | route 26: routing check 3,071 markers and 1,073 shorts; 15 rules that stock blocks keep fail on the 177 of 882 windows that the deck ran on (338 M7.W.2, 240 M8.S.1, 74 M7.AUX.3, 48 M6.S.1), and 150 shorted nets, among them VDD to VSS; route-1: 3,763 judged DRC markers, 1,602 shorted nets | sign-off drc, lvs | open |
| static IR drop | at most 3% per rail | route 26: VDD 3.25%, VSS 3.82%; route-1: VDD 6.4%, VSS 29.5% | sign-off ir | open |
| clock slew and port skew | sign-off's bars | route 26: port skew met; clock slew 71.9 ps at TT against 60 ps on 487 of 15,785 clock pins under 26 clock gates, met at SS and FF; route 27 gives the 77 gates whose flops read over 75 ps at SS a stronger gate (40.3 ps at TT for 62.8 on one gate, on route 26's wires), not yet read by sign-off; route-1: 146 ps slew, 93 ps port skew | sign-off clocks of route 26; runs/route-27 | open |
| signal slew | Liberty's limit, and 227 ps on every pin in the SDC | route 26: 1,088 pins over at SS, worst 353.6 ps at bank 3's write data, with none over after the global route's repair; route 27's ECO buffered the 332 nets that its repair found over, not yet read by sign-off; route-1: 643 pins over, worst 711 ps | sign-off electrical of route 26; runs/route-27 | open |
| hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of both modes, pin tables, read back | built and read back on route 14's first pass: inputs equal to the block's slack, output setup within 4.3 ps of the block, output hold optimistic by up to 85.5 ps | doc/views.rst, `make views-check` | open (no closing database) |
| wing track use | within the tracks of each cut | at most 64.6% of M4 and M6 after pass 7 of route 27 (3,837 markers); 67.3% on the first pass of route 14; 58.7% on route 1 | doc/bus_plan.rst | met on a route with markers |
| sign-off at both corners | SIGNOFF PASS | route 26: SIGNOFF FAIL; slack and clocks failed on stale pending rows, now removed; routing, ir, drc, lvs and electrical open; route 27 not yet run | sign-off, route 26 | open |

The memory timing rests on the macros' typical-only Liberty views, so every
timing figure is an estimate.

## Closed

- Specification, interface, integration notes and the design review table.
- Reference model, RTL at full size (`LANES` = 16) and a self-checking
  testbench of twelve runs, with the throughput and latency goals met. Every
  run asserts the hold-off bound of the return port (interface, Return), the
  launch store bound as far as the ports show it (interface, Launch) and
  that a step's retire records follow one per cycle while `retire_ready` is
  high (interface, Retire). Mutants and coverage run in CI and pass their
  bars.
- Four more runs of the same testbench, in `[[extra_bench]]` of the sign-off
  configuration, launch wide warps beside small warps that traverse in the
  low lanes, and hold warps of three groups to one issue beat per cycle.
  Sign-off runs them under coverage and mutants. `make bench-lanes12` builds
  the testbench with the RTL at `LANES` = 12 and runs the launch and
  throughput tests there.
- RTL freeze at commit f16ae98 (specification, Size), with the outline of
  412.02 x 206.01 um that the frozen netlist gives at 46% (specification,
  Floorplan). Later RTL changes need a reason from a report, a review or a
  failing test.
- The whole flow from synthesis to GDS as scripts in `flow/`, and `make
  signoff`, which builds the GDS and runs the complete sign-off with the
  project's own checks.
- A complete sign-off run on route 26's routed GDS in both modes, with its
  figures in `runs/signoff.csv` and every miss in `signoff/pending`.
- The clock tree is built to the clock gates as leaves: gates are cloned per
  group of at most 24 flops, memories and free-running flops sit behind
  buffers of their own, and scan chains are reordered by gate after the tree.
  Leaf clusters hold 12 heads, because the tree builder sizes leaves for the
  stand-in flops while each gate's clock pin is 4.6 times their load. After
  the tree, heads more than 65 ps ahead of the latest get BUFx2 pads, since a
  gate that drives one flop is about 26 ps faster than one that drives 24.
  Trees 12 and 13 meet every clock target of the specification at both
  corners (register skew 59.8 and 60.3 ps at SS against 88.9; runs/cts-12,
  route-9).
- Hold repair may use the kit's delay cells: 3,243 cells where BUFx2 took
  7,445 on the same tree (runs/route-7).
- The spine macros stand on either side of the spine's centre line, out of
  the row gaps' mouths, and the launch and retire pins lie in the east
  edge's row gaps: global routing went from 43 overflowed gcells (route 6)
  to one (route 9), and placement from -25.3 ps to -3.7 ps (runs/route-7,
  placement-20, route-9).
- The global route assigns layers by resistance (-392.4 to -142.5 ps at SS on
  the same tree, runs/route-8) and repairs with its own parasitics.
- Setup repair after the tree works on every failing endpoint: TNS fell from
  -224.8 to -77.2 ns on the same tree (runs/cts-9).
- `retire_ready` reaches five flops instead of the 140 of a hold select: the
  retire port presents two output entries by a registered pointer (commit
  06d06f6). The crossbar registers each slot's status and each bank's
  compaction target beside its select copies, so the beat group no longer
  reaches the bank write selects (commit 9134813). Both changes were checked
  by the bench, coverage, mutants and a side-by-side simulation against the
  previous RTL.
- The supply grid is derived from the drop budget (specification, Power
  grid): every rail segment reaches stacks at both ends, the east edge is
  fed, and `make grid-drop` runs the flow's own drop analysis on the placed
  database. Four strap pairs per bank column pitch, instead of six, took the
  global route from 703 overflowed gcells to 23 (runs/route-4).
- The ECO stage reads parasitics extracted after the routed database was
  saved, because extraction drops the router's patches. With cells allowed
  (`eco_add_cells`, the default), it gives each clock gate whose flops read
  over 75 ps of clock slew at SS the stronger ICGx6p67DC, delays the clock
  of each bank whose write inputs miss setup, within its read paths' slack
  and its FF hold (specification, Clock tree), repairs slew, setup and
  hold, and legalizes only new and resized cells. The ECO route then lays
  every net again from its guides with the detailed route's passes: on
  route 26's database an incremental route counted 96,310 markers after its
  first pass, as many as a first route, and its starts stopped three times
  on DRT-1231 at pins of nets that had kept their wires (runs/route-27).
  Each router start is a process of its own, and a DRT-1231 starts it again
  with that pin's net laid anew. Without cells the ECO swaps cells between
  the L and SL flavours only, which keeps every wire: on route 26 that took
  setup at SS from -114.8 ps over 2,287 endpoints to -28.2 ps over 41.
- The bus plan with lengths and track use measured on the routed database
  (doc/bus_plan.rst). The crossbar's output, whose name the placement's
  buffer removal drops, is found by its driving gates in the synthesis
  netlist.
- The planned size is the frozen netlist's 75,174 cells instead of the
  statement of work's estimate of 50,000, with a split by unit from `make
  size-table` (specification, Size).
- The flow SDC's multicycle on `scan_en` has its proof in the specification
  (Clocks, modes and reset).
- A complete warp waits for at most 63 other compactions (commit 1b4c896).

- The flow's don't-use list leaves out sixteen AO and OA masters whose own
  pins conflict on the router's first pass, ranked by `make pin-access`
  (runs/pin-access). The first pass fell from 112,245 to 84,683 markers on
  the same floorplan, and the global route has no overflow (runs/route-11,
  route-12).
- The flow rebuilds from a clean build folder: the global route stage makes
  its reports folder, whose absence stopped route 14 (ODB-0269), and the
  rebuilt stages repeated placement 23, tree 14, route 12 and route 13's
  first pass exactly at 8 threads (runs/route-14).
- The rail-to-M9 stacks' pads stand on the routing tracks of M2 to M7, and
  OA22x2 joins the don't-use list (runs/route-15); the global route on
  both is still open (route 16).
- `make views` writes the hand-off views, `make views-check` reads them back
  at a small top level at SS and FF, and each of its nine bad cases fails
  with its own message (doc/views.rst).
- `make bus-plan` measures the retire port's two output entries, and the
  bus plan's tables come from the current netlist and floorplan.
- Each split clock gate takes its enable through a buffer of its own, so
  the load strobe's repair chain no longer carries every staging gate's
  clones: the gate enables went from -250.0 ps before repair to -61.7 ps
  after it (runs/route-17, route-19).
- The constraints hold every pin to 227 ps of transition, the memories' own
  limit, which the timer had left off their inputs: the global route's
  repair went from -157.4 ps over 1,384 endpoints to -84.1 ps over 471
  (runs/route-19, route-20).
- `make endpoint-classes` groups a stage's failing setup endpoints by name,
  and `make guide-layers` sums the global route's guides by layer; each
  fails on a missing database or one without guides.
- The retire port selects its outputs and `retire_valid` with copies of its
  read pointer and full flags beside the output entries, the launch port
  selects its head ray state with its own copy of the read pointer, a
  configuration write is registered at the east pins, and the planner
  decodes the first beat's selects without the done rays' offset (commit
  c8a7fa6). Route 20's worst classes (`retire_warp`, the select copies,
  `compact_enable`, the launch pointer's bank write data) are gone: the
  tree went from -71.1 ps over 2,209 endpoints to -15.6 ps over 18, and the
  repaired global route from -84.1 ps over 471 to -47.0 ps over 53 (runs/
  route-22). The bench, coverage and mutants pass as before, seven hand
  mutants of the new lines fail the bench, a Yosys equivalence proof holds
  for the planner, and design review S4 lists the hazards.
- The spine macros' pin strips reach 10 um past the macros' ends, so the
  cells that the strips push out no longer crowd the macros' corners: the
  global route went from 17 congested gcells to none (runs/route-23). The
  stage repairs with up to 20 congested gcells, since 17 took about 75
  minutes (route 22).

## Open

- Detailed routing does not converge. Route 26's detailed route left 3,016
  markers after pass 7, in 1 h 55 min at 14 threads and 40.4 GB, and its
  last three passes took 3,481 only to 3,016. Route 27's ECO route, which
  laid every net of the ECO'd block again, left 3,837 after pass 7 (2 h 46
  min at 14 threads, 41.2 GB peak), more than route 26 in the east inner
  column's pin channel (x 270 to 310 um) and at x 220 um in the spine.
  About two thirds of the markers of both lie on M6 in columns at the
  wings' bank pin channels and the spine's edges: shorts and end-of-line
  keep-outs between the buses, and spacing to the supply stacks (1,592 of
  route 27's 3,837 involve a supply net). The signal nets of route 26's M6
  markers are mostly nets from the placement's repeaters (BUFx6f, BUFx5 and
  BUFx3), whose loads are OAI22x1 gates (669 pins) and bank write-data pins
  (410), and the banks' read data.
- An ECO on the routed database that adds cells costs a whole detailed
  route. On route 26's database an incremental route counted 96,310 markers
  after its first pass, its incremental passes cannot rip up the nets that
  kept their wires, and its starts stopped three times on DRT-1231; the
  stage therefore lays every net again (runs/route-27). The repairs that add
  cells would cost less before the detailed route, with margins set from
  the gap between the global route's timing and the extracted one (127.6 ps
  at SS on route 26). Not done.
- Route 27's ECO repaired against route 26's wires (setup at SS -5.3 ps over
  20 endpoints, hold met), and its route laid every wire again: extracted,
  setup at SS misses by 133.1 ps over 245 endpoints (TNS -3.37 ns) and hold
  at FF by 4.0 ps on one. Which paths miss was not read, and the ECO that
  only swaps flavours, which keeps every wire, was not run on this
  database. The memory clock pads are limited by the FF hold into the banks,
  although the banks' hold-worst pins are write data bits with setup slack
  to spare.
- The hand-off views are built by `make views` and read back by `make
  views-check`, but only on route 14's first pass, which is not a closing
  database (doc/views.rst). The models' output hold is optimistic, they
  carry no derates, and the SS and FF parasitics are one extraction.
- Placing each bank's write-data select at its wing's spine side, as the bus
  plan has it, cost 6,000 cells and 71 ps at placement; its route did not
  finish in the time given and was not judged. The flow keeps it off.
- Static IR drop in sign-off is 3.25% on VDD and 3.82% on VSS on route 26,
  against 3% (route-1: 6.4% and 29.5%). The worst VSS point is a memory
  clock buffer in the east wing. The flow's own estimate on a placed
  database had read 5.5% and 6.6% at a uniform toggle rate
  (runs/placement-17); the two were not compared on one database.
- Clock slew on route 26 is 71.9 ps at TT on 487 of the 15,785 clock pins,
  at the return buffer's flops under 26 clock gates of 24 flops, against
  sign-off's 60 ps; SS and FF meet it, and the port flops meet the port
  skew bar. Route 27 gives the stronger gate to the 77 gates whose flops
  read over 75 ps at SS; sign-off has not read it.
- The bank write data runs up to 423.8 um against the 115 um planned, and
  the launch queue reaches the banks over 774 um (doc/bus_plan.rst, route
  27).
- Four mutants survive, and no port can observe them (specification,
  Verification). Three change only the compaction write-back or its buffer,
  whose data is never read before every lane's return overwrites it. One
  changes the lane map select at launch, which picks the other half of the
  lane map with the same result.
- The flat synthesis merges the eight per-unit registers of the synchronized
  reset into one flop (specification, Size), which drives every synchronous
  reset in the block.

## Use

The test command, which CI runs, is:

    .ci/run

It calls `make ci`: `signoff run` of lock, design, bench, coverage and
mutants, the twelve-lane runs (`make bench-lanes12`), the four-state reset
check (`make x-check`), the flow through
detailed placement with the floorplan and scan check and its bad cases,
`signoff run --early` on the placed database, and the scan flush of the placed
database with its crossed-chain case.

`make signoff` builds everything to GDS and runs the complete `signoff run`
with the project's own checks (floorplan, reset, clock report, scan flush, bus
plan). Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`,
`eco`, `final`, `gds`, `report`, `clock-report`, `grid-drop`, `bus-plan`, `endpoint-classes`,
`guide-layers`, `net-spans`, `picture`, `layout-picture`, `outline`,
`size-table`, `pin-access`, `function`, `early`, `clean`. Results go to `build/scampi_lsc/`. Runs repeat
exactly at the default thread count, which is part of each stage's stamp.

`make views` writes the hand-off views of the routed block (GDS, abstract,
netlist, SPEF, standalone SDC of both modes, pin tables and a timing model at
SS and FF) to `build/scampi_lsc/views/`, `make views-check` reads them back
against the database, and `make views-check-cases` runs the check on its bad
views. The chapter Hand-off views describes the views, their caveats and the
last read-back.

## Tools

The project needs the `signoff` command, which is its sign-off, and OpenROAD,
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog and KLayout, with the ASAP7 kit of the flow.
