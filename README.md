# Scampi-LSC

Scampi-LSC is the ray-state store and intra-warp lane compactor of a GPU
ray-tracing core. It holds 64 warps of 16 rays in sixteen 64x256 SRAM banks.
After each traversal step it classifies a warp's rays as node, leaf or done,
packs node rays into the low lanes and leaf rays after them through a
16-source crossbar, issues the packed warp four lanes per cycle, and sends done
rays out as 128-bit hit records. It is one flat ASAP7 block, `scampi_lsc`,
with one clock at 1.125 GHz and 18 SRAM macros.

![placed design](doc/placement.png)

Placement of run placement-5 (commit ade9bf0): banks in dark grey, issue logic
red, return logic blue, crossbar orange, scheduler green, retire pink, launch
brown, unnamed logic light grey, keep-out outlined at the north edge.

The design is **not signed off**. The current RTL meets the placed timing
target, and the flow runs through clock tree and global routing with no
overflow. The first detailed route leaves 113,800 markers after its first
pass, and the GDS and the complete sign-off run are still open.

## Targets and results

Placed and routed figures come from the runs named in the table, made on
commit 3cb80ae (RTL) with the stages of commit 1cdeae2. Bench figures come
from `signoff run --only lock,design,bench,coverage,mutants` on commit 8ade0e8
and later.

| Target | Specification | Measured | Where | State |
|---|---|---|---|---|
| clock, setup at SS after placement | WNS no worse than -44 ps, ideal clocks | -41.5 ps, TNS -10.8 ns | runs/placement-10 | met |
| clock, setup at SS after the tree | no violation | -283.1 ps | runs/cts-1 | open |
| hold at SS and FF after the tree | no violation | -120.3 ps SS, -108.7 ps FF | runs/cts-1 | open |
| throughput | at least 4000 rays per 1000 cycles | 4000 | bench `+test=workload` | met |
| compaction latency | at most 6 cycles | 5 | bench `+test=latency` | met |
| coverage | 90% of lines and branches | 100% lines, 99.3% branches | signoff coverage | met |
| size | about 50,000 cells | 73,137 synthesized, 86,239 placed, 103,580 after hold repair | specification, Size | open |
| utilization | 46% | 45.6% floorplan, 48.5% placed | runs/placement-10 | met |
| SLVT share | at most 28% of cells | 6.3% placed, 6.5% after the tree | runs/placement-10, cts-1 | met |
| scan | 16 chains of at most 1,000 flops, every chain flushed | 16 chains of 984 flops, flush passes on the placed database | floorplan check, `make scan-shift` | met |
| keep-out, pin sides, bank orientation, layers | as the specification | all pass | floorplan check | met |
| global route overflow | none | 0 on every layer, busiest wing cut 58.5% of its M6 tracks | runs/route-1, doc/bus_plan.rst | met |
| detailed route | no marker | 113,800 after the first pass | runs/route-1 | open |
| static IR drop | at most 3% per rail | not run | | open |
| sign-off at both corners | SIGNOFF PASS | not run | | open |
| bus plan | every bus of 64 bits or more, routed | global-route guide lengths of route-1 | doc/bus_plan.rst | open |

The memory timing rests on the macros' typical-only Liberty views, so every
timing figure is an estimate.

## Closed

- Specification (`doc/specification.rst`), interface (`doc/interface.rst`),
  integration notes and the design review table (`doc/design_review.rst`).
- Reference model, RTL at full size (`LANES` = 16) and a self-checking
  testbench of twelve runs that pass, with the throughput and latency goals
  met. Mutants and coverage run in CI and pass their bars.
- The compaction wait bound (no complete warp waits for more than 64 other
  compactions) is checked by the reference model in every run, on each of the
  issue and retire paths, which keep compaction order separately.
- Placed timing within 5% of the period. The bank write-data selects no
  longer wait for the read grant or for the per-warp lookups: the read and
  the outstanding and resident checks gate only the bank enables, and the
  return register keeps its warp decoded (runs/placement-6 to placement-10).
- Constraints by mode, synthesis, floorplan, macro and pin placement, power
  grid, scan swap and stitching, global and detailed placement, clock tree,
  repair at both corners and global routing, all as scripts in `flow/`.
- A gate-level scan flush of every chain (`scripts/scan_shift.sh`) with a
  crossed-chain case that must fail, run in CI on the placed database.

## Open

- The clock tree places the 106 clock gates about 250 ps ahead of the flops
  that drive their enables, and leaves 220 ps of register skew at SS. Setup
  after the tree is -283 ps and hold -120 ps, with 15,320 hold buffers
  (runs/cts-1).
- The flow SDC leaves `test_mode` free, so the reset synchronizer's bypass
  from `rst_n` is timed in the flow with the port delay counted from the mean
  register arrival, and fails by up to 258 ps there. Sign-off's functional
  mode holds `test_mode` at 0.
- Detailed routing leaves 113,800 markers after its first pass, more than
  half of them pin access on M2 and M3 (runs/route-1). Fill, GDS, IR drop,
  gate simulation, equivalence and the complete sign-off run in both modes
  have not been run on this RTL.
- The bus plan has guide lengths from the global route only. Its write-data
  buses reach up to 439 um against the 115 um planned, so placement does not
  keep the write selects at the spine side of each wing.
- A trial on the branch `clock-gate-slices` splits every gate of 256 flops or
  more into one gate per 64-flop slice. It cuts register skew at SS from
  220 to 138 ps and hold after repair from -120 to -43 ps, but the gate
  enables still miss by about 200 ps (its runs/cts-2). It is not on main.
- The cell count is 46% above the statement of work's 50,000. Twelve lanes
  would come nearer but leave the bank ports no slack for the throughput goal
  (specification, Size).
- Four mutants survive. Two change only the compaction write-back (a held
  group written to another bank, one inverted bit of the held data), whose
  data is never read before every lane's return overwrites it, so no test at
  the ports can see them. One changes the lane map select at launch, which
  picks the other half of the lane map with the same result. One lets a read
  be granted while the return buffer is full; nothing is lost or reordered,
  and its only effect at the ports is a longer hold-off of return beats,
  which the specification does not bound yet.
- RTL freeze is not declared, and the outline is not frozen. The current
  netlist gives a 411.48 x 205.74 um die at 46%; the block is built on the
  earlier 413.64 x 206.82 um die (specification, Floorplan).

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
`final`, `gds`, `report`, `clock-report`, `bus-plan`, `picture`, `outline`,
`function`, `early`, `clean`. Results go to `build/scampi_lsc/`. Runs repeat
exactly at the default thread count, which is part of each stage's stamp.

## Tools

The project needs the `signoff` command, which is its sign-off, and OpenROAD,
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog and KLayout, with the ASAP7 kit of the flow.
