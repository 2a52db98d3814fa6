# Scampi-LSC

Scampi-LSC is the ray-state store and intra-warp lane compactor of a GPU
ray-tracing core. It holds 64 warps of 16 rays in sixteen 64x256 SRAM banks.
After each traversal step it classifies a warp's rays as node, leaf or done,
packs node rays into the low lanes and leaf rays after them through a
16-source crossbar, issues the packed warp four lanes per cycle, and sends done
rays out as 128-bit hit records. It is one flat ASAP7 block, `scampi_lsc`,
with one clock at 1.125 GHz and 18 SRAM macros.

![routed design](doc/layout.png)

Routed layout of run route-1 (RTL of commit 3cb80ae, flow of commit d92b73e),
drawn from its GDS by `scripts/gds_picture.py`: M6 across the wings in purple,
M7 down the spine in teal, M4 and M5 in red and yellow, M2 and M3 below them.
The memories are empty cells of the stream, so only their pins show. The
placement picture of run placement-5 is `doc/placement.png`.

The design is **not signed off**. The first full pass reached a routed GDS,
and the complete `signoff run` on it (both modes, SS, TT and FF) ends in
SIGNOFF FAIL. Every miss of that run stands in `signoff/pending`. The RTL is
frozen since that pass, with two changes after the freeze: commit dd41325
for the gate enables and commit 1b4c896 for the scheduler's fairness, on
which no placement or tree has been built yet.
That design now has a supply grid derived from the drop budget, a clock tree
built to the gates as leaves that meets the port-flop target, and an ECO
stage in the flow. Its global route (route-3) still overflows, so it has not
been detail-routed.

## Targets and results

Routed and sign-off figures come from run route-1 and the complete sign-off
run on it, made on commit 3cb80ae (RTL) with the stages of commit d92b73e;
`runs/signoff.csv` holds its figures. Figures for the RTL of commit dd41325
come from placement-14, cts-5 and route-3, made with the stages of commit
7992e25, and the global route of clock tree 4 beside route-3 with the
script of commit e63647e.
Function figures (bench, coverage, mutants) are those of commit 1b4c896.

| Target | Specification | Measured | Where | State |
|---|---|---|---|---|
| setup at SS, routed | no violation | -420 ps, 6,905 endpoints | sign-off, route-1 | open |
| setup at SS after the tree | no violation | -111.5 ps, 5,309 endpoints | runs/cts-5 | open |
| hold at SS and FF, routed | no violation | -107 ps SS, -111 ps FF | sign-off, route-1 | open |
| hold at SS and FF after the tree | no violation | +13.1 ps SS, +4.4 ps FF, 7,003 hold buffers | runs/cts-5 | met before routing |
| placed setup at SS | within 5% of the period, ideal clocks | -37.7 ps, TNS -8.8 ns | runs/placement-14 | met |
| throughput | at least 4000 rays per 1000 cycles | 4000 | sign-off bench | met |
| compaction latency | at most 6 cycles | 5 | sign-off bench | met |
| coverage | 90% of lines and branches | 100% lines, 99.3% branches | sign-off coverage | met |
| mutants | sign-off's bars | 93.3% overall, 95% control, three survivors that no port can observe | sign-off mutants | met |
| gate-level simulation, equivalence, RTL match | pass | pass | sign-off gatesim, equiv, rtl | met |
| size | 75,174 cells after synthesis (frozen netlist) | 75,174 synthesized (frozen RTL), 75,104 at commit 3aa8886, 98,285 after the tree and hold repair | specification, Size; runs/cts-5 | met |
| utilization | 46% | 45.98% floorplan on the frozen outline, 49.2% placed | specification, Floorplan; runs/placement-14 | met |
| SLVT share | at most 28% of cells | 7.0% after the tree | runs/cts-5 | met |
| scan | 16 chains of at most 1,000 flops, every chain flushed | 16 chains of 984, flush passes on the route-1 final netlist and after the reorder | `make scan-shift` | met |
| global route | no overflow | 703 overflowed gcells | runs/route-3 | open |
| clock tree | port flops within 44.4 ps of the mean, skew at most 88.9 ps, insertion at most 450 ps at SS | -44.1 to +34.3 ps, skew 93.6 ps SS and 67.5 ps FF, insertion 399.9 ps | runs/cts-5, `make clock-report` | open (skew at SS) |
| detailed route | no marker | 46,676 router markers after two passes | runs/route-1 | open |
| DRC, LVS | SIGNOFF PASS | 3,763 judged DRC markers, 1,602 shorted nets | sign-off drc, lvs | open |
| static IR drop | at most 3% per rail | VDD 6.4%, VSS 29.5% (route-1); the new grid reads 3.25% in the flow's estimate at a uniform toggle rate | sign-off ir; runs/placement-14 | open |
| clock slew and port skew | sign-off's bars | 146 ps slew, 93 ps port skew | sign-off clocks | open |
| signal slew | Liberty's limit | 643 pins over at SS, worst 711 ps | sign-off electrical | open |
| wing track use | within the tracks of each cut | at most 58.7% of M4 and M6 (routed) | doc/bus_plan.rst | met |
| sign-off at both corners | SIGNOFF PASS | SIGNOFF FAIL | sign-off, route-1 | open |

The memory timing rests on the macros' typical-only Liberty views, so every
timing figure is an estimate.

## Closed

- Specification, interface, integration notes and the design review table.
- Reference model, RTL at full size (`LANES` = 16) and a self-checking
  testbench of twelve runs, with the throughput and latency goals met. Every
  run asserts the hold-off bound of the return port (interface, Return).
  Mutants and coverage run in CI and pass their bars.
- RTL freeze at commit f16ae98 (specification, Size), with the outline of
  412.02 x 206.01 um that the frozen netlist gives at 46% (specification,
  Floorplan). Later RTL changes need a reason from a report, a review or a
  failing test.
- The whole flow from synthesis to GDS as scripts in `flow/`, and `make
  signoff`, which builds the GDS and runs the complete sign-off with the
  project's own checks.
- A complete sign-off run on a routed GDS in both modes, with every miss in
  `signoff/pending` and its figures in `runs/signoff.csv`.
- The clock tree is built to the clock gates as leaves: gates are cloned per
  group of at most 24 flops, memories and free-running flops sit behind
  buffers of their own, and scan chains are reordered by gate after the tree.
  Register skew at SS fell from 220 to 137 ps and hold is met after repair
  (runs/cts-3, cts-4).
- The bus plan with lengths and track use measured on the routed database
  (doc/bus_plan.rst).
- The planned size is the frozen netlist's 75,174 cells instead of the
  statement of work's estimate of 50,000, with a split by unit from `make
  size-table` (specification, Size).

- The supply grid is derived from the drop budget (specification, Power
  grid): every rail segment reaches stacks at both ends, the east edge is
  fed, and `make grid-drop` runs the flow's own drop analysis on the placed
  database.
- The clock tree targets (port flops, skew, insertion) are derived in the
  specification's clock tree section and measured by `make clock-report`.
  Every port flop is within 44.4 ps of the register mean at both corners
  (runs/cts-5).
- The flow SDC's multicycle on `scan_en` has its proof in the specification
  (Clocks, modes and reset).
- A complete warp waits for at most 63 other compactions: the scheduler's
  round robin counted the attempt after each grant from the grant before it,
  so with some seeds a warp waited for 71 to 73 (commit 1b4c896). Sign-off
  takes at most twelve bench runs, so those seeds are not among them; a sweep
  of 600 runs over four tests passed on the fix.

## Open

- Setup after the tree is -111.5 ps at SS with 5,309 failing endpoints
  (runs/cts-5): the retire output register's hold select from
  `retire_ready` (-111.5 ps), the bank write inputs (-82.5 ps, 3,239
  endpoints), per-warp scheduler state (-77.1 ps) and the crossbar's select
  copies (-70.4 ps). Repair after the tree works on the worst path only.
  No gate enable leads any more, and the issue port's output gate is
  unchanged.
- Global routing does not converge on the current design: 703 overflowed
  gcells after 30 extra iterations, in a column at x = 230 to 240 um in the
  south half of the spine and at the east wing's inner channel, with 7.3%
  more demand and 2.2% less capacity than route-1 (runs/route-3). The same
  script converged on clock tree 4 with route-1's grid, so either change may
  be the cause. The design
  has therefore not been detail-routed, and the ECO stage (`flow/eco.tcl`),
  whose extraction and report alone were run on route-1's database, where they
  matched sign-off, has not run its repairs. Route-1's 46,676 markers after
  one repair pass were mostly pin access on M2 and M3 in the spine, where
  cells stand at 50 to 59% of the row area with 12 to 14 signal pins per um2
  (runs/placement-12). Holding the bank write selects beside their wings made
  that worse (runs/placement-13).
- Static IR drop fails on route-1 in sign-off (VDD 6.4%, VSS 29.5%, rails
  without stacks beside the banks and an open east end). The new grid reads
  3.25% in the flow's estimate, with the worst bins in the south half of the
  spine; sign-off has not measured it.
- Register skew at SS is 93.6 ps against 88.9 (runs/cts-5). Clock slew and
  port skew failed on route-1's first tree in sign-off (146 ps, 93 ps), and
  643 signal pins exceeded the slew limit on long spine wires. The rst_n
  bound, which no layout could meet, is now two periods from the mean clock
  (runs/cts-5); sign-off has not run with it.
- The bank write data runs up to 441.6 um against the 115 um planned, and
  the launch queue reaches the banks over 763 um (doc/bus_plan.rst).
- Three mutants survive, and no port can observe them (specification,
  Verification). Two change only the compaction write-back, whose data is
  never read before every lane's return overwrites it. One changes the lane
  map select at launch, which picks the other half of the lane map with the
  same result. The fourth, a read granted while the return buffer is full, is
  now killed by the bench's return hold-off bound (interface, Return).
- The flat synthesis merges the eight per-unit registers of the synchronized
  reset into one flop (specification, Size), which drives every synchronous
  reset in the block.

## Use

The test command, which CI runs, is:

    .ci/run

It calls `make ci`: `signoff run` of lock, design, bench, coverage and
mutants, the four-state reset check (`make x-check`), the flow through
detailed placement with the floorplan and scan check and its bad cases,
`signoff run --early` on the placed database, and the scan flush of the placed
database with its crossed-chain case.

`make signoff` builds everything to GDS and runs the complete `signoff run`
with the project's own checks (floorplan, reset, clock report, scan flush, bus
plan). Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`,
`eco`, `final`, `gds`, `report`, `clock-report`, `grid-drop`, `bus-plan`, `picture`, `layout-picture`, `outline`,
`size-table`, `function`, `early`, `clean`. Results go to `build/scampi_lsc/`. Runs repeat
exactly at the default thread count, which is part of each stage's stamp.

## Tools

The project needs the `signoff` command, which is its sign-off, and OpenROAD,
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog and KLayout, with the ASAP7 kit of the flow.
