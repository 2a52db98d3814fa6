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
frozen since that pass, with early clock gate enables and the outline that
the frozen netlist gives at 46%, and the clock tree is now built to the gates
as leaves, which removed the hold misses (runs/cts-3, cts-4). That frozen
design has been placed and clocked but not yet routed.

## Targets and results

Routed and sign-off figures come from run route-1 and the complete sign-off
run on it, made on commit 3cb80ae (RTL) with the stages of commit d92b73e;
`runs/signoff.csv` holds its figures. Figures for the frozen RTL (commit
f16ae98) come from placement-11 and cts-4, with the stages of commit 108b85d.

| Target | Specification | Measured | Where | State |
|---|---|---|---|---|
| setup at SS, routed | no violation | -420 ps, 6,905 endpoints | sign-off, route-1 | open |
| setup at SS after the tree, frozen RTL | no violation | -227.9 ps, 4,717 endpoints | runs/cts-4 | open |
| hold at SS and FF, routed | no violation | -107 ps SS, -111 ps FF | sign-off, route-1 | open |
| hold at SS and FF after the tree, frozen RTL | no violation | +9.2 ps SS, +9.1 ps FF, 3,436 hold buffers | runs/cts-4 | met before routing |
| placed setup at SS, frozen RTL | within 5% of the period, ideal clocks | -45.4 ps, TNS -8.8 ns | runs/placement-11 | met |
| throughput | at least 4000 rays per 1000 cycles | 4000 | sign-off bench | met |
| compaction latency | at most 6 cycles | 5 | sign-off bench | met |
| coverage | 90% of lines and branches | 100% lines, 99.3% branches | sign-off coverage | met |
| mutants | sign-off's bars | 93.3% overall, 90% control | sign-off mutants | met |
| gate-level simulation, equivalence, RTL match | pass | pass | sign-off gatesim, equiv, rtl | met |
| size | 75,174 cells after synthesis (frozen netlist) | 75,174 synthesized (frozen RTL), 75,104 at commit 3aa8886, 94,392 after hold repair | specification, Size; runs/cts-4 | met |
| utilization | 46% | 45.98% floorplan on the frozen outline, 49.3% placed | specification, Floorplan; runs/placement-11 | met |
| SLVT share | at most 28% of cells | 8.1% after the tree | runs/cts-4 | met |
| scan | 16 chains of at most 1,000 flops, every chain flushed | 16 chains of 984, flush passes on the route-1 final netlist and after the reorder | `make scan-shift` | met |
| detailed route | no marker | 46,676 router markers after two passes | runs/route-1 | open |
| DRC, LVS | SIGNOFF PASS | 3,763 judged DRC markers, 1,602 shorted nets | sign-off drc, lvs | open |
| static IR drop | at most 3% per rail | VDD 6.4%, VSS 29.5% | sign-off ir | open |
| clock slew and port skew | sign-off's bars | 146 ps slew, 93 ps port skew | sign-off clocks | open |
| signal slew | Liberty's limit | 643 pins over at SS, worst 711 ps | sign-off electrical | open |
| wing track use | within the tracks of each cut | at most 58.7% of M4 and M6 (routed) | doc/bus_plan.rst | met |
| sign-off at both corners | SIGNOFF PASS | SIGNOFF FAIL | sign-off, route-1 | open |

The memory timing rests on the macros' typical-only Liberty views, so every
timing figure is an estimate.

## Closed

- Specification, interface, integration notes and the design review table.
- Reference model, RTL at full size (`LANES` = 16) and a self-checking
  testbench of twelve runs, with the throughput and latency goals met.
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

## Open

- Setup after the tree is -227.9 ps on the frozen RTL. 163 of 1,580 gate
  enables still miss, all driven by port handshakes: `retire_ready`
  (-227.9 ps), `launch_valid` (-226.2 ps), `ret_valid` (-107.4 ps) and
  `issue_ready` (-11.9 ps), because the ports' budgets leave a gate too little
  of the cycle (runs/cts-4). The first memory write input follows at
  -133.5 ps. Commit dd41325, the first change after the freeze with cts-4 as
  its reason, takes the handshakes off the launch, return and retire gates.
  Its bench, coverage, mutant and reset checks pass, but no tree has been
  built on it, and the issue port's output gate (-11.9 ps) is unchanged.
- Routing: route-1 was stopped after one repair pass with 46,676 markers,
  most of them beside the supply grid's M1-to-M9 via stacks and on M2 and M3
  pin access. The frozen design has not been routed. A global route with
  larger reductions on M2 and M3 did not converge (runs/route-2).
- Static IR drop fails (VDD 6.4%, VSS 29.5%): the grid has no straps between
  the M1 rails and the M8 and M9 mesh, and its east end reaches no M9 strap.
- Clock slew at the return register (146 ps) and port skew (93 ps) fail on
  the first tree, and 643 signal pins exceed the slew limit on long spine
  wires.
- The bank write data runs up to 441.6 um against the 115 um planned, and
  the launch queue reaches the banks over 763 um (doc/bus_plan.rst).
- Four mutants survive. Two change only the compaction write-back, whose data
  is never read before every lane's return overwrites it. One changes the
  lane map select at launch, which picks the other half of the lane map with
  the same result. One lets a read be granted while the return buffer is
  full, whose only effect at the ports is a longer hold-off of return beats,
  which the specification does not bound.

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
`final`, `gds`, `report`, `clock-report`, `bus-plan`, `picture`, `layout-picture`, `outline`,
`size-table`, `function`, `early`, `clean`. Results go to `build/scampi_lsc/`. Runs repeat
exactly at the default thread count, which is part of each stage's stamp.

## Tools

The project needs the `signoff` command, which is its sign-off, and OpenROAD,
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog and KLayout, with the ASAP7 kit of the flow.
