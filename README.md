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

**At the head** the header tag of functional ECO 1 is part of the RTL, every
port takes a reset at a clock edge of its own clock, and page bursts stream
without gaps. Both levels were laid out afresh from that RTL and signed off:
one `make signoff SIGNOFF_FLAGS="--record -j 10"` from a clean checkout of
commit `d1df20a` gave `SIGNOFF PASS` at the lane (run `signoff-lane-10`) and
at the top (run `signoff-top-7`), and every one of the project's own checks
passed (`runs/signoff-top-7.rst`). No release has been cut from it yet: the
release runs (`signoff run --release`) are still to do. The hand-off views
and the integration notes describe the new layouts; the offset table still
gives release 1.2.1's.

What changed since release 1.2.1:

- Resets at the ports. The reset synchronizers assert their outputs as soon
  as a pin falls. Where such an output gated a port (`cmd_ready`,
  `cpl_valid`, `m_axi_rready`, `m_axi_bready`, the lane's `src_ready`, the
  ring stop's request to the core registers), the port changed in mid-cycle
  while the registers behind it saw the reset only at the edge, so the
  fabric router could retire a command that the bridge never took, take a
  completion record twice, or finish an R or B transfer that the manager
  never counted. Each such use now takes a registered copy of the
  synchronizer output in the port's clock, shared by the port and every
  register behind it. `doc/interface.rst` (Resets seen at the ports) gives
  the edge from which each handshake is held off. A reset's release takes
  effect one edge later in those domains.
- Page bursts. The page writer issues a row every core cycle into a read
  stage and a two-beat queue, so with `m_axi_wready` at 1 a burst's 128
  beats come on 128 consecutive fabric cycles (189 to 283 before).
- Crossings. The waiver of the reset pins seen through the synchronizers'
  scan bypass lists what it covers, the registered copies, and every other
  crossing from the reset pins has an entry of its own.
- New tests (`doc/verification.rst`). These failed on release 1.2.1's RTL:
  a router model that samples our outputs 400 ps before each fabric edge,
  with the resets falling 200 ps before an edge during each kind of
  transfer; a lane core reset just after an edge with a word on `src`, with
  a probe of the lane's own reset; and a gap check on every page burst.
  These kill mutants that survived the others: a ring reset in the second
  of three core cycles of a register write's crossing, and a reset run of
  each level with `scan_mode` at 1.
- Functional ECO 1 is no longer part of the build or CI. Its scripts,
  patch and configuration stay in the tree (`eco/eco1.patch`,
  `flow/common/functional_eco*.tcl`, `eco_cones.py`, `eco_sites.py`,
  `hold_wires.py`, `scripts/eco_paths.*`, `scripts/eco_ndr_spacing.py`,
  `signoff/gcr_top_eco1.toml`, `designs/gcr_top_eco1.json`,
  `tests/cases/eco_route`) and run at commit `f247eae`, tag
  `release-1.2.1`. The ECO configuration keeps the crossing entries of that
  release, the reset pins' waiver without a `to` list among them.

Release 1.2.1 (tag `release-1.2.1`, 2026-12-26) was functional ECO 1 on the
routed top of release 1.1, signed off at both levels in its whole runs
(`signoff-lane-9`, `signoff-top-eco1-5`) and its release runs
(`release-lane-4`, `release-top-eco1-2`, `runs/release-1.2.1.rst`). Release
1.2 (tag `release-1.2`) was its first cut, whose ECO top missed the
rerouting goal (`runs/release-1.2.rst`), and release 1.1 (tag
`release-1.1`) is the last release without the header field
(`runs/release-1.1.rst`).

## Targets and results

Figures are from the whole runs `signoff-lane-10` and `signoff-top-7` of the
clean-checkout `make signoff` of commit `d1df20a`, and from the project's
own checks on that build (`runs/signoff-top-7.rst`). Where release 1.2.1
differs, its figure follows in brackets. Runs and their commits are listed
in `runs/runs.csv`.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Throughput, no-match workload, four lanes | at least 1.0 byte a cycle | 1.0128 (top bench) | met |
| Throughput per lane | at least 0.25 bytes a cycle | 0.2536 (lane bench), 0.252 (top bench), 0.2854 stored units | met |
| Unit header bytes 12 and 13 | the command's tag, from release 1.2 | every header in DRAM checked in every top bench run, on RTL and netlists | met |
| Page bursts without gaps | 128 beats on 128 fabric cycles with `m_axi_wready` at 1 | every burst of the five top runs without stalls (189 to 283 cycles) | met |
| No transfer while the logic behind a port is in reset | held off from the edge the interface gives | router model with resets 200 ps before an edge, lane core reset after an edge, probe of the lane's reset | met |
| Lane outline | at most 23,400 um2 | 102.2 x 226 um, 23,097 um2 | met |
| Top outline | at most 209,100 um2 | 560 x 373.3 um, 209,066 um2 | met |
| Lane utilization | 66% | 65.8% (5,518 of 8,380 um2 of rows, placed; 66.0%) | met |
| Setup, both modes, SS | slack at least 0 | lane +28.0 ps (+21.9); top 0 ps where lockup latches behind `scan_in` borrow | met |
| Hold, both modes, FF | slack at least 0 | lane +13.8 ps (+13.6); top +13.3 ps (+10.8) | met |
| Flat timing across the hierarchy | setup and hold met | func: setup met at SS and FF (worst path across a lane pin +14.9 ps at SS), hold +32.7 ps at SS and +13.8 ps at FF; shift: setup met, hold +32.7 ps at SS and +13.8 ps at FF; `scan_en` at its value on all 47,027 SE pins | met |
| Channels between lanes | at most 10 um | 8.58 to 8.68 um | met |
| SLVT share | at most 32% of cells | lane 11.3% (16.9%), top 13.5% (13.7%) | met |
| clk_core insertion from the pin | at most 650 ps | lane 300.1 ps, top 521.3 ps (514.6) | met |
| clk_ring insertion | at most 650 ps | lane 101.6 ps, top 384.2 ps (407.4) | met |
| clk_fab insertion | at most 380 ps | 164.3 ps (177.7) | met |
| Skew within a lane | at most 60 ps | 29.8 ps (clk_core), 7.5 ps (clk_ring) | met |
| Skew across the hierarchy | at most 120 ps | 83.8 ps (70.4) for clk_core, 97.0 ps (88.7) for clk_ring | met |
| Scheduled offset at an SRAM clock pin | at most 100 ps, declared | lane head banks -30.1 and -40.3 ps (declared); every other SRAM within 6.4 ps (lane) and 7.1 ps (top) of its registers | met |
| Hold buffers | under 7% of cell area | lane 2.82% (2.43%), top 5.05% (3.07%) | met |
| Scan chains | 8 per level, lengths within 10% | lane 8 x 1045-1046, top 8 x 1696-1697 own flops | met |
| Static IR drop | 0.5% lane, 2.5% top, 3% together | lane 0.32%/0.34%; top 2.11%/1.88%; together 2.43%/2.22% | met |
| Slew, capacitance, fanout | the kit's limits | met at both levels | met |
| Port buffers | every port buffered | met at both levels | met |
| DRC and LVS | no class beyond a stock block's | pass at both levels | met |
| Power at the sustained workload | (reported) | lane 132.9 mW, top with its lanes 651.0 mW | reported |

## Status

Closed at the head (commit `d1df20a`, runs `signoff-lane-10` and
`signoff-top-7`): specification, model and vectors; the lane and top RTL at
full size, with the header tag, the registered reset copies and the page
writer's queue; both benches with their new runs, mutants and coverage; both
layouts signed off by the sign-off command from a clean checkout; the
project's own checks on that build (equivalence, scan shift, the four-state
reset check, the probe of words taken in a core reset, flat timing, every
clock target, the SRAM offsets, the hold-buffer and SLVT shares, the drop
split and the floorplan check).

The hand-off views of the new layouts are written (`make handoff`), and the
generated tables of `doc/integration.rst` come from the runs
`signoff-lane-10` and `signoff-top-7`. The offset table does not (below).

Open:

- No release has been cut from the head. The release runs compare with the
  record that the clean-checkout run wrote (`runs/signoff.csv`).
- `runs/offsets.rst` still gives the offsets of release 1.2.1. The hand-off
  constraints of the lane in shift now refer the port budgets to the same
  registers as sign-off, because the session that writes them reads the
  clock gates' views as sign-off does (`runs/handoff-01.rst`), so `make
  handoff-check` matches 24 of 24 figures and `make offset-table` accepts the
  new layouts. The table has not been written from them yet.
- The interface's reset table rests on simulation at the RTL, with the
  resets falling at chosen points of a cycle. When a pin falls inside the
  setup window of a copy register, the copy may take the reset one edge
  later; the interface says so, and no bench drives that window.
- The ECO's slew sizing declines a larger driver where it costs setup, so a
  long net can stay over the slew limit until sign-off reads it (the first
  top of this RTL had one, at 495 ps, `runs/top-route-12.rst`). The hold
  repair that the ECO repeats on the scan inputs' paths found nothing to do
  in the signed-off layout; it met hold there without it.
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
| `scripts/` | the project's own checks: floorplan, scan shift, targets outside the sign-off command, flat timing, offset table, integration tables; the ECO's path and spacing checks of release 1.2.1 |
| `tools/` | the bindings to the synthesis, layout, simulation and equivalence tools, with versions and the step each one runs (`tools/README.rst`) |
| `signoff/` | sign-off configuration for each level (and for the ECO top of release 1.2.1), the specification's locked limits, `pending` |
| `eco/` | functional ECO 1 as a patch of release 1.1's RTL, model, cases and bench, now part of the tree |
| `runs/` | table of runs, a record of each run that decided something, sign-off excerpts, pictures |

## Tools

The project needs the installed ASAP7 kit, OpenROAD-flow-scripts, OpenROAD,
Verilator, ImageMagick for the README picture, the tools named in
`tools/README.rst`, and the `signoff` command, which is the project's
sign-off: only its `SIGNOFF PASS` counts as signed off.

## Test

    make ci

runs what CI runs: the model's self-test, the sign-off command's lock,
design, bench and mutant checks at both levels, the lane bench with the
probe of words taken in a core reset (`make lane-reset-edge`), the flow at
full size through detailed routing, ECO and GDS at both levels, the early
constraint check on each placed layout, the routed lane's layout and slack
checks, the floorplan check, and the equivalence, scan shift and reset
checks. Parts that share no files run side by side at fixed thread counts,
each with its own log in `build/ci/logs`. Dry runs in fresh clones with an
empty HOME and no other environment than `PATH` passed for commit `d1df20a`
in 27.4 minutes and for commit `53ccfd5` in 25.6 minutes. A miss fails CI unless `signoff/pending` lists it.

`make signoff` rebuilds every level from a clean checkout, runs the sign-off
command at the lane and then at the top, and runs the project's own checks
(`make check-floorplan lane-own-checks top-own-checks`;
`SIGNOFF_FLAGS="--record -j 10"` writes the figures into
`runs/signoff.csv`). A release then runs `signoff run signoff/gcr_lane.toml
--release --out build/release/gcr_lane` and the same for
`signoff/gcr_top.toml`, which compare with those figures. After that, `make
handoff handoff-check` writes and checks the hand-off views of both levels
in `build/handoff/`, `make offset-table` and `make integration-doc`
regenerate `runs/offsets.rst` and the generated tables of
`doc/integration.rst` from the runs (with `SIGNOFF_DIR` and the runs' names,
see `doc/integration.rst`), and `make pictures` draws the layouts in
`runs/`. `make signoff` on tag `release-1.2.1` rebuilds release 1.2.1 with
its ECO, and on tag `release-1.1` release 1.1.
