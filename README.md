# Ogbomosho-CDM

Ogbomosho-CDM is the critical-dimension map extractor of one sensor swath
slice of a reticle inspector's image-processing ASIC. It takes captured and
reference pixels, measures the linewidth at the gauge sites that the recipe
lists for each tile in `LANES` measurement lanes behind a 16-bank read
crossbar, reports CD and bias in site order, and keeps per-field statistics
and the profiles of out-of-tolerance sites. It is a flat ASAP7 block on a
1.125 GHz core clock with a 100 MHz configuration ring, and the chip places
eight copies of it.

![routed layout](runs/frozen/routed.png)

The picture is the final database of run `frozen` (the frozen RTL), with
each unit's flops in its own colour: the sixteen image banks form a ring
with their pins turned inwards, the lanes (blue) fill the core, the
crossbar (red) and the allocator (orange) sit in the middle of the ring
with the banks' return registers (green) reaching out to it, and the site
SRAMs (north), maps and profile store (east) sit beside their ports.

## Status

The block is **not signed off**. The RTL is frozen at commit 8071f69 (see
the specification, section RTL freeze and outline), and the flow takes it
from synthesis to GDS with `make`. The open items and the misses of the
last sign-off run stand in `signoff/pending` and below. The design is
larger than planned (151,379 cells after synthesis, against an estimate of
50,000). The block is flat, so flat timing across a hierarchy does not
apply.

| target (specification) | measured | run or check |
|---|---|---|
| site rate at least 80% of LANES/16 | 97.33% | `signoff --only bench`, run `workload` |
| bank read latency at most 6, equal at all 16 banks | 6, spread 0 | `signoff --only bench`, run `latency` |
| setup and hold at SS with 5% OCV, hold at FF | setup +0.2 ps; hold -0.12 ps at one endpoint at SS (pending) | `runs/frozen.rst`, whole sign-off run |
| SLVT at most 32% of cells | 0.9% after the route repair | `runs/frozen.rst`, final check of `make signoff` |
| static IR drop within 3% per rail | 9.50% VDD, 8.86% VSS at 134.9 mW (pending) | `runs/frozen.rst`, check `ir` |
| outline aspect ratio 1:1 to 1.3:1 | 1.25 (296.352 x 237.06 um core) | floorplan check |
| start utilization 56% | 55.9% | floorplan check |
| RTL coverage at least 90% lines and branches | 100% lines, 99.6% branches | whole sign-off run, also in CI |
| mutants caught (85% of 30, 70% of 20 in control) | 29 of 30, 18 of 20 | `signoff --only mutants` |
| cells at most 1.5 x 100,000 after synthesis, buffers and ties aside | 151,379 in all, within the bar | whole sign-off run, check `size` |

The bench, coverage and mutant figures come from the RTL of commit 8071f69
with the testbench of the same landing; the layout figures come from run
`frozen` (`runs/frozen.rst`).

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
`$FLOW_HOME/platforms/asap7`. The detailed route of the whole block needs
about 47 GB of memory with 13 threads, so a machine of 48 GB needs swap
space for it.

## Test command

    make ci

This runs the model tests and the feed point tests, `signoff run
signoff/cdm.toml --only lock,design,bench,coverage,mutants`, the four-state
reset check and its failing case, the flow through global placement
(failing on an unconstrained endpoint, a constraint that matches nothing,
an illegal macro or an unconnected supply), `signoff run --early` on the
placed database, and the floorplan check with its failing cases. `.ci/run`
installs pytest if it is missing and calls it.

## Building and sign-off

    make synth floorplan pdn place scan cts groute droute finish
    make signoff

Each stage writes its checkpoint under `build/cdm/`. `build/` is not part of
the repository. `make signoff` builds what is missing up to the GDS and then
runs `signoff run signoff/cdm.toml` (every check, modes `func` and `shift`)
and the project's own checks on the same build:

| check | script | what it shows |
|---|---|---|
| scan shift | `scripts/scan_shift_check.sh` | every one of the 16 chains of the final netlist shifts a pattern end to end (Icarus, kit cell models) |
| four-state | `scripts/four_state_check.sh` | no control output is unknown after reset (Icarus) |
| floorplan | `scripts/check_floorplan.tcl` | start utilization, aspect, macros, pins and keep-outs of the floorplan |
| final | `scripts/check_floorplan.tcl` | SLVT share at most 32% of cells, routing layers, supplies of the final database |

The equal bank latency is the bench figure `bench_bank_latency_spread` of
the `latency` run. `tests/test_scan_shift_check.sh` shows that the scan
shift check fails on a copy with one cut chain. The supply feed points in
`signoff/cdm_power.toml` come from `scripts/feed_points.py` on the final
database, at the bump pitch that the integration notes derive.

## Open items

The whole sign-off run of `make signoff` on run `frozen` ended with SIGNOFF
FAIL: 25 checks passed, and four fail, each listed in `signoff/pending` with
its figure. The project's own checks (scan shift, four-state, floorplan,
final) passed.

- Static IR drop: 9.50% on VDD and 8.86% on VSS against 3%, at 134.9 mW.
  Cells next to a bump already see about 7%, so the top straps and their
  feed points need rework in the power grid stage. This needs a new run from
  the grid onwards.
- Hold at SS: one scan hop into the collector misses by 0.12 ps.
- Slew: 5 signal pins over 320 ps at SS (worst 349.5 ps), and 42 of 21,313
  clock pins over the 60 ps clock slew limit at TT (worst 107.6 ps).
- No ECO stage has been written yet, so the hold and slew misses above are
  not repaired on the routed database.
- Area: 151,379 cells after synthesis against the 50,000 of the plan (the
  size check's ceiling of 150,000 counts cells without buffers and ties, and
  passes).
- The detailed route needs 47.7 GB at its peak, more than the machine's
  memory, and ran with a swap file.
- Make decides by file dates, so a new checkout rebuilds every stage even
  where the inputs' content did not change.
- Mutants left alive by the testbench (caught 29 of 30 and 18 of 20): a clock
  inversion on the reference profile SRAM (not visible in zero-delay
  simulation), the collector's copy start stuck at 1 (it releases the wrong
  buffer, which only slows a run, and no run checks a throughput bound for
  it), and the ingest's tile-start test, which no port can show. The
  `profiles` run catches one reorder-buffer survivor only with its present
  dispatch timing.
- The four-state check simulates the Yosys elaboration of the RTL in Icarus,
  because Icarus does not parse several SystemVerilog forms of the RTL.
- The congestion summary of the route stage describes the first global
  route, before the repair on the routes.
