# Ogbomosho-CDM

Ogbomosho-CDM is the critical-dimension map extractor of one sensor swath
slice of a reticle inspector's image-processing ASIC. It takes captured and
reference pixels, measures the linewidth at the gauge sites that the recipe
lists for each tile in `LANES` measurement lanes behind a 16-bank read
crossbar, reports CD and bias in site order, and keeps per-field statistics
and the profiles of out-of-tolerance sites. It is a flat ASAP7 block on a
1.125 GHz core clock with a 100 MHz configuration ring, and the chip places
eight copies of it.

![placed layout](runs/lanes6_rework/placed.png)

The picture is the placed and scan-stitched block of run `lanes6_rework`: the
sixteen image banks form a ring with their pins turned inwards, the lanes
(blue) fill the centre, and the site SRAMs (north), maps and profile store
(east) sit beside their ports.

## Status

The block is **not signed off**. The RTL, the testbench and the flow through
placement and scan are in place. Clock tree, routing, GDS and the whole
sign-off run are the next work. The design is larger than planned (about
149,000 cells at `LANES` = 6, against an estimate of 50,000), and placed
timing misses the slow corner by 399 ps. The worst paths of that run (lane
measurement, debug ports) have since been given more pipeline stages in the
RTL, which has not been placed yet. The block is flat, so timing across a
hierarchy does not apply.

| target (specification) | measured | run or check |
|---|---|---|
| site rate at least 80% of LANES/16 | 97.43% | `signoff --only bench`, run `workload` |
| bank read latency at most 6, equal at all 16 banks | 6, spread 0 | `signoff --only bench`, run `latency` |
| setup and hold at SS with 5% OCV, hold at FF | setup WNS -399 ps after placement and scan, hold +12.5 ps (ideal clocks, placement parasitics) | `runs/lanes6_rework.rst`, RTL before the ninth measurement stage, not routed |
| SLVT at most 32% of cells | 11.0% after synthesis | `runs/lanes6_rework.rst` |
| static IR drop within 3% per rail | not yet run | |
| outline aspect ratio 1:1 to 1.3:1 | 1.25 (286.20 x 229.50 um core) | `doc/floorplan.rst` |
| RTL coverage at least 90% lines and branches | 99.7% lines, 99.1% branches | `signoff --only coverage` |
| mutants caught (85% of 30, 70% of 20 in control) | 90% and 90% | `signoff --only mutants` |
| cells at most 1.5 x 100,000 after synthesis | 149,179 (122,156 without buffers and ties before the ninth stage) | `runs/sizing.rst`, `signoff --only size` |

The bench, coverage and mutant figures come from commit 1cead69; the placement figures come from the run records named, which give their RTL.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `cdm`, package `cdm_pkg` |
| `rtl/models/` | simulation model of the profile SRAM, whose kit view is an empty stub |
| `tb/` | self-checking testbench `cdm_tb` and the four-state reset bench |
| `model/` | Python reference model, cycle model of bank allocation, case generator |
| `tests/cases/` | generated test vectors (`model/gen_cases.py`) and broken inputs for the project's own checks |
| `tests/faults/` | faults that the sign-off tool plants to prove the checks fail |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | the team's Yosys and OpenROAD scripts, one per stage |
| `scripts/` | floorplan and scan check, four-state check, CI driver |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, floorplan notes, review record, test plan |
| `runs/` | run table and records of the runs that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout
and Python 3 with pytest. The ASAP7 platform is read where it lies under
`$FLOW_HOME/platforms/asap7`.

## Test command

    make ci

This runs the model tests, `signoff run signoff/cdm.toml --only
lock,design,bench,coverage,mutants`, the four-state reset check and its
failing case, the flow through global placement (failing on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), `signoff run --early` on the placed database, and
the floorplan check with its failing cases. `.ci/run` installs pytest if it
is missing and calls it.

## Building

    make synth floorplan pdn place scan

Each stage writes its checkpoint under `build/cdm/`. `build/` is not part of
the repository.

## Open items

- Clock tree, routing, antenna repair, fill, GDS and the full sign-off run in
  both modes.
- Setup at SS after placement: the allocator's stage G (-220 ps), the
  result-ready path into the collector (-212 ps), the profile copy-out
  (-174 ps), the statistics update (-158 ps) and stage A (-128 ps) are still
  RTL paths that miss (`runs/lanes6_rework.rst`).
- Area: 149,000 cells against the 50,000 of the plan, see `runs/sizing.rst`.
- Make decides by file dates, so a new checkout rebuilds every stage even
  where the inputs' content did not change.
- Mutants left alive by the testbench (caught 27 of 30 and 18 of 20, both
  above the bars): a captured-edge search that reports an edge where the
  captured image has none within 4 pixels of the reference edge (the cases
  need sites whose captured line is missing), a clock inversion on the reference
  profile SRAM (not visible in zero-delay simulation), a stuck buffer select
  of one reorder-buffer entry of lane 1 (shows only when that entry holds a
  stored profile of lane 1's second buffer), a site-table write enable stuck
  at 1 (it rewrites the same entry with the same data), and the ingest's
  tile-start test, which no port can show.
- The four-state check simulates the Yosys elaboration of the RTL in Icarus,
  because Icarus does not parse several SystemVerilog forms of the RTL.
