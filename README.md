# Ogbomosho-CDM

Ogbomosho-CDM is the critical-dimension map extractor of one sensor swath
slice of a reticle inspector's image-processing ASIC. It takes captured and
reference pixels, measures the linewidth at the gauge sites that the recipe
lists for each tile in `LANES` measurement lanes behind a 16-bank read
crossbar, reports CD and bias in site order, and keeps per-field statistics
and the profiles of out-of-tolerance sites. It is a flat ASAP7 block on a
1.125 GHz core clock with a 100 MHz configuration ring, and the chip places
eight copies of it.

![routed layout](runs/release-1.0.1/routed.png)

The picture is the final database of release 1.0.1, with each unit's
flops in its own colour: the sixteen image banks form a ring with their
pins turned inwards, the lanes (blue) fill the core, the crossbar (red) and
the allocator (orange) sit in the middle of the ring with the banks' return
registers (green) reaching out to it, and the site SRAMs (north), maps and
profile store (east) sit beside their ports.

## Targets and results

The figures below are those of release 1.0.1 (tag `release-1.0.1`),
recorded by `SIGNOFF_RECORD=1 make signoff` on the clean build of its
commit and written to `runs/signoff.csv` (release record
`runs/release-1.0.1.rst`).

| target (specification) | release 1.0.1 | check |
|---|---|---|
| site rate at least 80% of LANES/16 | 97.33% | `bench`, run `workload` |
| bank read latency at most 6, equal at all 16 banks | 6, spread 0 | `bench`, run `latency` |
| setup and hold at SS and FF with 5% OCV, both modes | setup +9.8 ps at SS, hold +10.3 ps at FF | `slack` |
| slew at most 320 ps | worst 270.3 ps at SS | `electrical` |
| static IR drop within 3% per rail | VDD 1.49%, VSS 1.41% | `ir` |
| clock slew at most 60 ps at TT | 36.6 ps | `clocks` |
| SLVT at most 32% of cells | 1.1% | final check of `make signoff` |
| die area at most 72,577 um2, aspect 1.0 to 1.3 | 72,576 um2, 1.25 | goals |
| start utilization 56% | 55.9% | floorplan check |
| RTL coverage at least 90% lines and branches | 100% lines, 99.6% branches | `coverage` |
| mutants caught (85% of 30, 70% of 20 in control) | 29 of 30, 19 of 20 | `mutants` |
| cells at most 300,000 after synthesis | 151,379 | `size` |
| power (estimate: SRAM views are stubs) | 135.0 mW at TT on the workload, of which 107.8 mW SRAMs (integration notes, section Power) | `power` |

## Status

Release 1.0.1 (tag `release-1.0.1`) is signed off. One `make` from a clean
checkout of commit e8091f7 and an empty build folder built every stage and
the views in 3 h 21 min; commit 6d22ad3 adds the views and the integration
notes' table that this build wrote, and `SIGNOFF_RECORD=1 make signoff` on
it built nothing and ended SIGNOFF PASS (30 checks passed, the project's
own six checks passed). The recorded commit is 2185fb4, and
`signoff run --release` on it is in the release record.

Release 1.0 (commit 0692e2f, tag `release-1.0`, kept) is **not
reproducible** and 1.0.1 replaces it. It was signed off on a build folder
carried through four ECO passes, and a clean build of its commit with an
empty build folder missed setup by 11.3 ps at SS (SIGNOFF FAIL on `slack`,
`rebuilt` and `record`; hold was +7.7 ps and every other check passed).
The changes between the two are recorded in `runs/rebuild.rst`:

- Every stage repeats bit for bit on this machine at the pinned thread
  counts: a second clean build folder gave equal databases up to the global
  route, the detailed route and the ECO's route repeated on equal inputs,
  and the clock tree stage no longer runs the mirroring pass, which broke
  ties differently from run to run.
- Each lane clock branch is padded to within 25 ps of its latest leaf at SS
  (77 ps in `lane[5]` before), and the tree stage's leaf split moves both
  buffers.
- The ECO works in passes that extract, repair and route only the touched
  nets in sessions of their own, and ends when the extracted timing of the
  routed result holds its acceptance margins (clock tree notes, section
  Margins). In release 1.0.1 one pass took setup from +4.4 to +9.8 ps and
  hold from -23.7 to +7.3 ps, and the sign-off read the same +9.8 ps.
- The Liberty models carry the block's derates and must agree with its own
  timing within 5 ps, never optimistic by more than 2 ps
  (`make views` fails otherwise); release 1.0.1's agree within 0.8 ps.

The RTL is frozen at commit 8071f69 (specification, section RTL freeze and
outline); the measurement unit's multiply-sum path was not changed.

## Hand-off views

`make views` writes the views of the final database into `build/cdm/views/`:
the GDS, the netlist, SPEF at SS, TT and FF, the SDC of each mode at the
block's pins, the LEF abstract, a Liberty timing model at each corner and
the pin table. The LEF and the three Liberty files are also committed under
`views/`, and the sign-off run compares them with the ones just built
(check `rebuilt`). The integration notes (`doc/integration.rst`) give the
placement of eight copies, the pins in order, the abstract's layers, the
timing model against the block's own timing, and the power and drop of one
copy. `scripts/check_copies.tcl` places eight copies from the views on the
chip's bump grid and checks overlap, bumps, tracks and the ring chain;
`tests/test_check_copies.sh` shows it failing on four broken plans.

The committed views are those of release 1.0.1's clean build, copied from
the `make views` of that build folder (release record "Release 1.0.1").
They must be renewed from the same `make views` that the sign-off run
compares, because an extraction of our own and the sign-off's differ by
about 2 ps.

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
| `flow/` | the team's Yosys and OpenROAD scripts, one per stage, and the views |
| `scripts/` | floorplan and scan checks, four-state check, feed points, drop by level, clock skew, pin table, eight-copy check, CI driver |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `views/` | committed LEF and Liberty views of the final database |
| `doc/` | specification, interface, floorplan and clock tree notes, integration notes, review record, test plan |
| `runs/` | run table and records of the runs that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout
and Python 3 with pytest. The ASAP7 platform is read where it lies under
`$FLOW_HOME/platforms/asap7`. The detailed route of the whole block peaks
at 39.4 GB with 12 threads, and the ECO stage's route of the touched nets
at 42.1 GB (release 1.0.1's build), within a machine of 48 GB.

## Test command

    make ci

This runs the model tests and the feed point tests, `signoff run
signoff/cdm.toml --only lock,design,bench,coverage,mutants`, the four-state
reset check and its failing case, the flow through the scan stage with the
floorplan and scan check at three levels, `signoff run --early` on the
global placement, the floorplan check's failing cases (floorplan notes,
section Checks) and those of the flow's constraint and supply checks.
`.ci/run` installs pytest if it is missing and calls it.

## Building and sign-off

    make synth floorplan pdn place scan cts groute droute eco finish
    make views
    make signoff

Each stage writes its checkpoint under `build/cdm/` (not part of the
repository) and reruns only when the content of its inputs changes, so a
build folder brought back under a fresh checkout is reused. The detailed
route and the ECO's route run on 12 threads, the other stages on 8, and
each stage appends its wall time and peak memory to
`build/cdm/logs/usage.txt`. The ECO stage (`flow/eco.sh`) runs up to three
passes of extraction, repair and route of the touched nets, each in a
session of its own, and stops with an error if the fourth check of the
extracted timing still misses its acceptance margins.
`make signoff` builds what is missing up to the views and then runs
`signoff run signoff/cdm.toml` (every check, modes `func` and `shift`) and
the project's own checks on the same build:

| check | script | what it shows |
|---|---|---|
| scan shift | `scripts/scan_shift_check.sh` | every one of the 16 chains of the final netlist shifts a pattern end to end (Icarus, kit cell models) |
| four-state | `scripts/four_state_check.sh` | no control output is unknown after reset (Icarus) |
| floorplan | `scripts/check_floorplan.tcl` | start utilization, aspect, macros, pins, keep-outs and chain settings of the floorplan |
| final | `scripts/check_floorplan.tcl` | SLVT share at most 32% of cells, macros, pins, routing layers and chain settings of the final database |
| copies | `scripts/check_copies.tcl` | eight copies from the views on the bump grid: no overlap, supply pins under their own bumps, pins on tracks, ring chain in budget |
| timing model | `tests/test_views_model.sh` | the views' table check accepts the build's model figures and refuses five doctored ones (optimistic or over 5 ps apart) |

`SIGNOFF_RECORD=1 make signoff` renews `runs/signoff.csv`, and
`SIGNOFF_RELEASE=1 make signoff` applies the release bars, under which an
open item fails. The tool refuses both in one run, because a release
compares its figures with the record. The supply feed
points in `signoff/cdm_power.toml` come from `scripts/feed_points.py` on the
power grid database, at the bump pitch and pad that the integration notes
derive. `scripts/ir_levels.py` splits the static drop by grid level and
`scripts/clock_skew.tcl` measures the register-to-register skew; both are
studies for the floorplan and clock tree notes, not checks.
`scripts/path_excerpt.py` turns a path report of the sign-off run into the
table of worst paths in a run record; it is not a check either.

## Open items

- The routers' memory is close to the machine's and the ECO's route is over
  the 40 GB that the stages are held to: in release 1.0.1's build the
  detailed route peaked at 39.4 GB and the ECO's route session, which holds
  no timing data, at 42.1 GB, both on 12 threads (GNU time's peak resident
  size, 10^6 kB to the GB). Most of it builds up through the first
  iteration, which sweeps the whole die even when only the ECO's nets are
  routed; we have not traced it further.
- A second clean build of the release commit was run only up to the global
  route (equal databases), and its detailed route, ECO and sign-off were
  not; the later stages were each repeated on equal inputs instead
  (release record, section Stage reruns).
- A clean build of release 1.0 counted 46,367 router markers in the first
  iteration where the closure run had 46,548, from what its figures show to
  be an equal input. Two routes here are equal bit for bit, and the cause
  of that difference is not known.
- Power is 135 mW a copy, of which 76 mW are the stub SRAM views' clock-pin
  energy, charged every cycle; gating the SRAM clocks would need an RTL
  change, which was not made.
- The timing models rely on three internals of this OpenROAD version
  (clearing a driving cell, a port's pin load and the text of the latency
  report), and their delay tables keep the nominal slope against load, so
  they are exact at the 5 fF of the constraints and about 5% optimistic on
  the added delay of a larger load (integration notes, section Timing
  model).
- Mutants left alive: a clock inversion on a profile SRAM and the ingest's
  tile-start test, which no port shows (test plan, section Mutants).
- The four-state check simulates the Yosys elaboration of the RTL in Icarus,
  because Icarus does not parse several SystemVerilog forms of the RTL.
- `flow/scan_order.tcl` repeats the nearest-neighbour walk of the scan
  stage; merging them changes stage inputs and reruns the flow from the
  scan stage.
