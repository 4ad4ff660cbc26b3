# GC recompression engine

A garbage-collection recompression engine for an enterprise SSD controller, in
ASAP7 at 1.35 GHz. During garbage collection it takes live 4 KiB units that
the host path compressed (DEFLATE, 2 KiB window, fixed Huffman code),
recompresses them with an 8 KiB window and the best of four firmware-loaded
literal codes, and packs them into 16 KiB flash pages behind a 16-byte header
with the unit's CRC-32. Four identical hardened lanes (`gcr_lane`) sit under
the top (`gcr_top`), which holds the sequencer, a 256-bit AXI4 manager, unit
staging, two page buffers, the mapping-update FIFO and the register ring.

![The top: four lanes along the north edge, staging and page-buffer SRAMs under them, standard cells in grey (supply straps, wiring and fill left out)](runs/top_cells.png)

**Release 1.1** (2026-12-25) is tagged `release-1.1`. Its design, flow and
checks are those of commit `a7bface`, built from a clean checkout by `make
signoff SIGNOFF_FLAGS="--record -j 10"` (runs `signoff-lane-6` and
`signoff-top-6`); the sign-off command's release runs (`signoff run
--release`, runs `release-lane-2` and `release-top-2`) were made on that
build at commit `77a6ca8`, which adds only the recorded figures. **Both
levels are signed off**, each with `SIGNOFF PASS` in its whole run and in its
release run, and every one of the project's own checks passes;
`signoff/pending` is empty. Release 1.0 (tag `release-1.0`, commit `3507fb0`)
had the same lane and left the `clk_ring` skew across the hierarchy open at
141.8 ps; `runs/release-1.0.rst` keeps its record.

## Targets and results

Figures are from the lane of run `signoff-lane-6` and the top of run
`signoff-top-6` (release 1.1, built from commit `a7bface`), and from the
project's own checks on them (`make own-targets`, `make check-floorplan`).
Runs and their commits are listed in `runs/runs.csv`; `runs/release-1.1.rst`
holds the sign-off verdicts and the own checks' results.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Throughput, no-match workload, four lanes | at least 1.0 byte a cycle | 1.0128 (top bench) | met |
| Throughput per lane | at least 0.25 bytes a cycle | 0.2536 (lane bench), 0.252 (top bench), 0.2854 stored units | met |
| Lane outline | at most 23,400 um2 | 102.2 x 226 um, 23,097 um2 | met |
| Top outline | at most 209,100 um2 | 560 x 373.3 um, 209,066 um2 | met |
| Lane utilization | 66% | 66.0% (5,530 of 8,380 um2 of rows, placed) | met |
| Setup, both modes, SS | slack at least 0 | lane +21.9 ps; top 0 ps where eight lockup latches behind `scan_in` borrow, +20.4 ps on the worst path that touches no lockup latch | met |
| Hold, both modes, FF | slack at least 0 | lane +13.6 ps; top +10.8 ps | met |
| Flat timing across the hierarchy | setup and hold met | func: setup met at SS and FF (worst path across a lane pin +20.0 ps at SS), hold +20.1 ps at SS and +13.2 ps at FF; shift: setup met, hold +20.1 ps at SS and +13.2 ps at FF with all 46,746 SI pins checked; `scan_en` at its value on all 46,746 SE pins | met |
| Channels between lanes | at most 10 um | 8.58 to 8.68 um | met |
| SLVT share | at most 32% of cells | lane 16.9%, top 13.6% | met |
| clk_core insertion from the pin | at most 650 ps | lane 301.7 ps, top 514.6 ps | met |
| clk_ring insertion | at most 650 ps | lane 103.0 ps, top 407.4 ps | met |
| clk_fab insertion | at most 380 ps | 177.6 ps | met |
| Skew within a lane | at most 60 ps | 33.1 ps (clk_core), 2.1 ps (clk_ring) | met |
| Skew across the hierarchy | at most 120 ps | 70.3 ps (clk_core), 88.7 ps (clk_ring) | met |
| Scheduled offset at an SRAM clock pin | at most 100 ps, declared | lane head banks -43.1 and -34.6 ps (declared, aimed at -40); every other SRAM within 6.6 ps (lane) and 9.9 ps (top) of its registers | met |
| Hold buffers | under 7% of cell area | lane 2.43%, top 3.07% | met |
| Scan chains | 8 per level, lengths within 10% | lane 8 x 1045, top 8 x 1663-1664 own flops | met |
| Static IR drop | 0.5% lane, 2.5% top, 3% together | lane 0.32%/0.34%; top 2.11%/1.89%; together 2.43%/2.22% | met |
| Slew, capacitance, fanout | the kit's limits | met at both levels (worst slew 217 ps lane, 210 ps top, at SS) | met |
| Port buffers | every port buffered | met at both levels | met |
| DRC and LVS | no class beyond a stock block's | pass at both levels | met |
| Power at the sustained workload | (reported) | lane 133.3 mW, top with its lanes 651.9 mW | reported |

The flow's own reports of the same build: after the final extraction the
lane's decode loop keeps 41.2 ps at SS with its farthest gate 16.7 um from
the table's pin edge, and the eight link loops 75.2 to 141.3 ps within 18 to
40 um of their banks (`6_final_loops.rpt`); the routed lane and top have no
router violation.

## Status

Closed: specification, model and vectors; the lane and top RTL at full size
with both benches, mutants and coverage (lane 99.3% of lines and 97.4% of
branches, top 97.8% and 95.9%); both layouts inside their outline goals and
signed off by the sign-off command, in the whole runs and in the release runs;
equivalence of both levels' final netlists to the RTL in the sign-off runs and
in the project's own runs; scan shift through every chain of both levels; the
four-state reset check; flat timing of the top with its lanes in both modes;
every clock target, the SRAM offsets, the hold-buffer and SLVT shares and the
drop split; the hand-off views (`make handoff`, all 24 figures of `make
handoff-check` equal to the sign-off's), the offset table
(`runs/offsets.rst`, every row passing) and the integration notes
(`doc/integration.rst`), generated from the release runs.

What changed since release 1.0:

- `clk_ring` skew across the hierarchy: 141.8 ps in release 1.0, 88.7 ps now.
  Lane 3's `clk_ring` pin lies about 400 um from the port and arrives 314 ps
  after it; three BUFx4 at the `clk_ring` port now clock the top's own ring
  registers about 120 ps later, so that they sit among the lanes' ring pins
  (runs `top-cts-03`, `signoff-top-5`, `signoff-top-6`).
- The project's timing sessions (`scripts/held_gates.tcl`) mark clock-gate
  enables that a case analysis holds at 1 as unknown. The standalone OpenSTA
  that they run passes no rising clock edge through a gate so held, so with
  `scan_en` at 1 in shift it had left the registers behind the lane's 65
  clock gates untimed: the hand-off check then read the lane's shift hold at
  SS as 38.0 ps from the views against 34.2 ps at sign-off (23 of 24 figures
  equal in release 1.0), and flat timing in shift checked 28,990 of the
  46,746 SI pins. Both now see every one. The layout flow's timer and the
  sign-off command time those registers unaided (the flow's shift ECO reads
  34.1 ps on the same path with and without the step).
- The offset table's sessions read the hand-off's constraints of each mode
  and corner, in which the port budgets' reference registers are those that
  the sign-off's timer picked; with the project's own constraints the
  standalone timer picked another register 1 ps away at the top, and the
  table's check against the sign-off run stopped it (`runs/release-1.1.rst`).
- A figure in release 1.0's records was wrong: the top's worst path that
  borrows nothing was given as +34.6 ps, which was the worst of the scan
  paths bounded by `set_max_delay` alone; the run's own slack table gives
  +21.0 ps (`u_lane0/res_valid` to `u_staging0.result_register[10]`). The
  records of release 1.0 carry the correction.

Not done: capture is not timed and no test patterns have been generated;
the SRAMs are the kit's `fakeram` stand-ins with typical-only timing views, so
every figure through an SRAM is an estimate (`runs/offsets.rst` marks them).

**RTL freeze** stands (specification, "RTL freeze"). The outlines are the
lane's 102.2 x 226 um and the top's 560 x 373.3 um.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, review table, verification, integration notes |
| `rtl/` | SystemVerilog of the lane (`rtl/lane`), the top (`rtl/top`) and shared wrappers (`rtl/common`) |
| `model/` | bit-exact Python reference model; `make model` writes the vectors in `tests/cases/` |
| `tb/` | self-checking lane and top benches, simulation models of the macros |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | floorplan, pins, power grid, scan, clock tree, routing, ECO and hand-off scripts in OpenROAD Tcl |
| `scripts/` | the project's own checks: floorplan, scan shift, targets outside the sign-off command, flat timing, offset table, integration tables |
| `tools/` | the bindings to the synthesis, layout, simulation and equivalence tools, with versions and the step each one runs (`tools/README.rst`) |
| `signoff/` | sign-off configuration for each level, the specification's locked limits, `pending` |
| `runs/` | table of runs, a record of each run that decided something, sign-off excerpts, pictures |

## Tools

The project needs the installed ASAP7 kit, OpenROAD-flow-scripts, OpenROAD,
Verilator, ImageMagick for the README picture, the tools named in
`tools/README.rst`, and the `signoff` command, which is the project's
sign-off: only its `SIGNOFF PASS` counts as signed off.

## Test

    make ci

runs what CI runs: the model's self-test, the sign-off command's lock,
design, bench and mutant checks at both levels, the flow at full size through
detailed routing, ECO and GDS at both levels, the early constraint check on
each placed layout, the routed lane's layout and slack checks, the floorplan
check, and the equivalence, scan shift and reset checks. Parts that share no
files run side by side at fixed thread counts, each with its own log in
`build/ci/logs`. A dry run of commit `f5c94d1` in a fresh clone with an
empty HOME passed in 18.5 minutes with the machine to itself (one of
`77a6ca8` took 31.3 minutes while the release sign-off runs shared it). A
miss fails CI unless `signoff/pending` lists it.

`make signoff` rebuilds every level from a clean checkout, runs the sign-off
command at the lane and then at the top, and runs the project's own checks
(`SIGNOFF_FLAGS="--record -j 10"` writes the figures into
`runs/signoff.csv`). A release then runs `signoff run signoff/gcr_lane.toml
--release --out build/release/gcr_lane` and the same for `gcr_top`, which
compare with those figures. After that, `make handoff handoff-check`
writes and checks the hand-off views of both levels in `build/handoff/`,
`make offset-table` and `make integration-doc` regenerate `runs/offsets.rst`
and the generated tables of `doc/integration.rst` from the runs (each with
`SIGNOFF_DIR=build/release` and the runs' names, see `doc/integration.rst`),
and `make pictures` draws the layouts in `runs/`.
