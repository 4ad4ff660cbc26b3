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

**Release 1.2.1** (tag `release-1.2.1`, 2026-12-26) is functional ECO 1
signed off at both levels. Unit header bytes 12 and 13 carry the command's
16-bit tag, little endian, for every placed unit, and bytes 14 and 15 stay
0. The change is an ECO on the routed, signed-off top of release 1.1
(`eco/eco1.patch`, `flow/common/eco_cones.py`,
`flow/common/functional_eco.tcl`, configuration
`signoff/gcr_top_eco1.toml`): 95 cells added, none moved, resized or
removed, 232 nets rerouted, the lanes untouched. One `make signoff
SIGNOFF_FLAGS="--record -j 10"` from a clean checkout of commit `23df08c`
built it (whole runs `signoff-lane-9` and `signoff-top-eco1-5`, both
`SIGNOFF PASS`), and the release runs followed on that build
(`runs/release-1.2.1.rst`):

- lane, run `release-lane-4`: `SIGNOFF PASS`, record compared;
- ECO top, run `release-top-eco1-2`: `SIGNOFF PASS`, record compared.

Changed since release 1.2 (`runs/eco1-top-04.rst`, `runs/eco1-top-05.rst`):
the same ECO cells and connections are placed and routed again. Each new
cell moves to a nearby free place with no clock wire and as few other
wires as can be over its pins, and the changed nets are routed in a session
of their own with every other net's wires held, the clock tree's widened by
its non-default spacing. Nets rerouted fall from 1,527 to 232, which meets
the ECO's own goal of 300 that release 1.2 missed, and the clock figures
stay as released (clk_core insertion 514.6 ps, skew across the hierarchy
70.4 ps). The worst path through the new cells has +28.6 ps of setup at SS
where release 1.2 had +50.0 ps. Function, netlist connections, the lane,
its views and the frozen top of release 1.1 are unchanged.

Release 1.2 (tag `release-1.2`, 2026-12-26, commit `257b596`) was the first
release of the ECO: its lane passed (`release-lane-3`), and its ECO top
passed every check but the rerouting goal, missed at 1,527 nets, so its
release run gave `SIGNOFF FAIL` (`runs/release-1.2.rst`). Release 1.1 (tag
`release-1.1`, 2026-12-25) is the last release without the header field,
with both levels signed off (`runs/release-1.1.rst`). Changed since release
1.1: the header field, in the specification, `doc/interface.rst` and
`doc/integration.rst`; the patched RTL, model, cases and top bench (with two
new runs) in `eco/eco1.patch`; the ECO top's layout, configuration, hand-off
views, offset table and integration tables.

## Targets and results

Figures are from the release runs `release-lane-4` and
`release-top-eco1-2` of release 1.2.1 (the clean-checkout build of commit
`23df08c`, whose whole runs `signoff-lane-9` and `signoff-top-eco1-5` gave
the same figures), and from the project's own checks on that build (`make
lane-own-checks eco1-checks check-floorplan`, `make top-eco1-paths`). Where
the top of release 1.1 (run `signoff-top-6`) differs, its figure follows in
brackets. The lane is the
lane of release 1.1, figure for figure. Runs and their commits are listed in
`runs/runs.csv`.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Throughput, no-match workload, four lanes | at least 1.0 byte a cycle | 1.0128 (top bench) | met |
| Throughput per lane | at least 0.25 bytes a cycle | 0.2536 (lane bench), 0.252 (top bench), 0.2854 stored units | met |
| Unit header bytes 12 and 13 | the command's tag, from release 1.2 | every header in DRAM checked in all seven top bench runs, on RTL and netlists | met |
| Lane outline | at most 23,400 um2 | 102.2 x 226 um, 23,097 um2 | met |
| Top outline | at most 209,100 um2 | 560 x 373.3 um, 209,066 um2 | met |
| Lane utilization | 66% | 66.0% (5,530 of 8,380 um2 of rows, placed) | met |
| Setup, both modes, SS | slack at least 0 | lane +21.9 ps; top 0 ps where eight lockup latches behind `scan_in` borrow, +20.4 ps on the worst path that touches no lockup latch; worst path through the ECO's cells +28.6 ps (flat) | met |
| Hold, both modes, FF | slack at least 0 | lane +13.6 ps; top +10.8 ps; through the ECO's cells +47.6 ps (flat) | met |
| Flat timing across the hierarchy | setup and hold met | func: setup met at SS and FF (worst path across a lane pin +20.0 ps at SS), hold +20.1 ps at SS and +13.2 ps at FF; shift: setup met, hold +20.1 ps at SS and +13.2 ps at FF with all 46,746 SI pins checked; `scan_en` at its value on all 46,746 SE pins | met |
| Channels between lanes | at most 10 um | 8.58 to 8.68 um | met |
| SLVT share | at most 32% of cells | lane 16.9%, top 13.7% (13.6%) | met |
| clk_core insertion from the pin | at most 650 ps | lane 301.7 ps, top 514.6 ps | met |
| clk_ring insertion | at most 650 ps | lane 103.0 ps, top 407.4 ps | met |
| clk_fab insertion | at most 380 ps | 177.7 ps (177.6 ps) | met |
| Skew within a lane | at most 60 ps | 33.1 ps (clk_core), 2.1 ps (clk_ring) | met |
| Skew across the hierarchy | at most 120 ps | 70.4 ps (70.3 ps) for clk_core, 88.7 ps for clk_ring | met |
| Scheduled offset at an SRAM clock pin | at most 100 ps, declared | lane head banks -43.1 and -34.6 ps (declared, aimed at -40); every other SRAM within 6.6 ps (lane) and 9.8 ps (top; 9.9 ps) of its registers | met |
| Hold buffers | under 7% of cell area | lane 2.43%, top 3.07% | met |
| Scan chains | 8 per level, lengths within 10% | lane 8 x 1045, top 8 x 1663-1664 own flops | met |
| Static IR drop | 0.5% lane, 2.5% top, 3% together | lane 0.32%/0.34%; top 2.11%/1.89%; together 2.43%/2.22% | met |
| Slew, capacitance, fanout | the kit's limits | met at both levels | met |
| Port buffers | every port buffered | met at both levels | met |
| DRC and LVS | no class beyond a stock block's | pass at both levels | met |
| Power at the sustained workload | (reported) | lane 133.3 mW, top with its lanes 651.9 mW | reported |
| ECO 1: cells added, moved, resized, removed | at most 250, 0, 0, 250 (the ECO's own goals) | 95, 0, 0, 0 | met |
| ECO 1: nets rerouted | at most 300 (the ECO's own goal) | 232 (release 1.2: 1,527) | met |
| ECO 1: rerouted nets against the clock tree's non-default spacing | none closer than the rule (the project's own check, `make top-eco1-ndr-spacing`) | 0 of 232 nets | met |

## Status

Closed in release 1.1: specification, model and vectors; the lane and top
RTL at full size with both benches, mutants and coverage; both layouts signed
off in the whole runs and in the release runs; equivalence, scan shift, the
four-state reset check, flat timing, every clock target, the SRAM offsets,
the hold-buffer and SLVT shares, the drop split, the hand-off views, the
offset table and the integration notes.

Functional ECO 1 (release 1.2.1):

- The change was reviewed before it was laid out (`doc/design_review.rst`,
  rows E1 to E10), and the specification and `doc/interface.rst` give the
  new field and the release from which it holds.
- The RTL, model, cases and bench changes stand as one patch,
  `eco/eco1.patch`, which `make eco1-tree` applies to a copy of the
  checkout; the frozen design of release 1.1 is unchanged, and `make
  signoff` on tag `release-1.1` still rebuilds it. The top bench checks
  bytes 12 to 15 of every header that reaches DRAM in all seven of its runs,
  two of them new; on release 1.1's RTL every run fails on byte 12 or 13
  (`doc/verification.rst`).
- The ECO resynthesizes the patched RTL, finds the 32 register inputs that
  differ by simulating both netlists on the same vectors, and joins a tag
  term to the old logic with one AO21 a register, in 95 new SLVT cells;
  every cell of release 1.1 keeps its place and size (`runs/eco1-top-01.rst`
  to `eco1-top-03.rst`). The lanes are not touched.
- The new cells take nearby free places with no clock wire and as few
  other wires as can be over their pins, and the changed nets, with the 70
  nets whose wires lay over a new cell, are routed among every other net's
  held wires, the clock tree's kept at its non-default spacing; 232 nets are
  rerouted against the goal of 300 (`runs/eco1-top-04.rst`,
  `eco1-top-05.rst`).
- The ECO top passes every check of the sign-off command, in its whole run
  and in its release run: `frozen` (ports, pins, pin order, outline, clock
  tree, placement), equivalence to the patched RTL and the ECO's goals
  included. It passes every one of the project's own checks: flat timing,
  scan shift, the four-state reset check, the hold-buffer share, skew, SRAM
  offsets, the floorplan check, equivalence (23 s) and the drop split.
- The hand-off views are written from the ECO top (`make handoff`), and the
  offset table and the integration tables are generated from the release
  runs of 1.2.1.

Open:

- The worst path through the ECO's new cells keeps +28.6 ps of setup at SS
  (release 1.2: +50.0 ps). An OA332x2 of the patch drives a 72 um net in
  every layout of the ECO, since the cone copy puts each gate near its
  inputs; a buffer on that net is the repair if the margin is wanted back.
  That path's three new nets carry 1.2 to 2.4 fF more wire than in release
  1.2: routed among held wires and kept away from the clock's, they detour
  on M2 to M4 where release 1.2's router took M6 (about 12 ps of the loss
  is the clock's spacing kept, `runs/eco1-top-05.rst`).
- The sign-off command notes that it holds nets with a non-default rule to
  the layer's spacing, not to the rule's. The project's own check
  (`make top-eco1-ndr-spacing`) holds only the ECO's rerouted nets to the
  clock tree's rule, and counts wires and patches, not vias; the rest of
  the layout is the signed-off start's.
- Capture is not timed and no test patterns have been generated. The SRAMs
  are the kit's `fakeram` stand-ins with typical-only timing views, so every
  figure through an SRAM is an estimate.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, review table, verification, integration notes |
| `rtl/` | SystemVerilog of the lane (`rtl/lane`), the top (`rtl/top`) and shared wrappers (`rtl/common`) |
| `model/` | bit-exact Python reference model; `make model` writes the vectors in `tests/cases/` |
| `tb/` | self-checking lane and top benches, simulation models of the macros |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | floorplan, pins, power grid, scan, clock tree, routing, ECO and hand-off scripts in OpenROAD Tcl |
| `scripts/` | the project's own checks: floorplan, scan shift, targets outside the sign-off command, flat timing, the ECO's paths and its rerouted nets against the clock's spacing, offset table, integration tables |
| `tools/` | the bindings to the synthesis, layout, simulation and equivalence tools, with versions and the step each one runs (`tools/README.rst`) |
| `signoff/` | sign-off configuration for each level and for the ECO top, the specification's locked limits, `pending` |
| `eco/` | functional ECO 1 as a patch of release 1.1's RTL, model, cases and bench |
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
detailed routing, ECO and GDS at both levels, functional ECO 1 on the routed
top with its bench, its `frozen` comparison with the release top, its
rerouted nets against the clock tree's non-default spacing and the
equivalence of its netlist to the patched RTL, the early constraint check on
each placed layout, the routed lane's layout and slack checks, the floorplan
check, and the equivalence, scan shift and reset checks. Parts that share no
files run side by side at fixed thread counts, each with its own log in
`build/ci/logs`. A dry run of commit `43a55e0` in a fresh clone with an
empty HOME and no other environment than `PATH` passed in 33.8 minutes while
the ECO top's release run shared the machine. The ECO's whole sign-off run, its mutants and its remaining own
checks run in `make signoff`. A miss fails CI unless `signoff/pending` lists
it.

`make signoff` rebuilds every level from a clean checkout, applies
functional ECO 1 to the routed top (`make eco1`), runs the sign-off command
at the lane and then at the ECO top (`signoff/gcr_top_eco1.toml`), and runs
the project's own checks on the lane and on the ECO top (`make
lane-own-checks eco1-checks check-floorplan`; `SIGNOFF_FLAGS="--record -j
10"` writes the figures into `runs/signoff.csv`). A release then runs
`signoff run signoff/gcr_lane.toml --release --out build/release/gcr_lane`
and the same for `signoff/gcr_top_eco1.toml`, which compare with those
figures. After that, `make handoff handoff-check` writes and checks the
hand-off views of the lane and the ECO top in `build/handoff/`, `make
offset-table` and `make integration-doc` regenerate `runs/offsets.rst` and
the generated tables of `doc/integration.rst` from the runs (each with
`SIGNOFF_DIR=build/release`, `HANDOFF_TOP_SIGNOFF` and the runs' names, see
`doc/integration.rst`), and `make pictures` draws the layouts in `runs/`.
`make signoff` on tag `release-1.1` rebuilds release 1.1.
