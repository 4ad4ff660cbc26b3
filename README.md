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
port takes a reset at a clock edge of its own clock, no side of a clock
crossing clears what the other side still reads, and page bursts stream
without gaps. Both levels are signed off in one run of the head:
`make signoff SIGNOFF_FLAGS="--record -j 10"` from a clean checkout of
commit `e641a3e` gave `SIGNOFF PASS` at the lane (run `signoff-lane-14`)
and at the top (run `signoff-top-13`, `runs/signoff-top-13.rst`), and every
one of the project's own checks passed on that build. Every figure that the
sign-off command records equals that of the runs before, `signoff-lane-13`
(commit `a64c043`) and `signoff-top-12` (commit `6425b06`, reached in two
steps, `runs/signoff-top-12.rst`), whose build gave the hand-off views,
which match sign-off in all 24 figures, the offset table and the
integration notes. No release has been cut from these runs.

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
- Reset crossings. A reset cleared the core-to-fabric bridges' words at
  the second `clk_core` edge after its pin fell, while the fabric side,
  closing on its registered copy at the first `clk_fab` edge, could still
  load them, so a reset just before a core edge early in a fabric cycle put
  a W beat of zeros with full strobes, or an AR or AW at address 0, on the
  AXI4 port. A ring stop's core side cleared its acknowledge and answer
  under a core reset before the ring side saw it, so a held read returned
  data 0 without the error bit. The bridges' words now have no reset (their
  pointers still clear), only a ring reset clears a stop's toggles, and a
  stop's core side answers every request in a core reset with the error bit
  and data 0. The edges and latencies at the ports are unchanged.
- Page bursts. The page writer issues a row every core cycle into a read
  stage and a two-beat queue, so with `m_axi_wready` at 1 a burst's 128
  beats come on 128 consecutive fabric cycles (189 to 283 before).
- Crossings. The waiver of the reset pins seen through the synchronizers'
  scan bypass lists what it covers, the registered copies, and every other
  crossing from the reset pins has an entry of its own.
- Clock gates in the project's timing sessions. The kit's view of the
  clock gate drops its rising clock arc where `scan_en` holds the test
  enable at 1, so in shift the hand-off's constraint session, and every
  session of the own checks, counted only the ungated registers into the
  mean clock arrival that picks the port budgets' reference register. They
  now read copies of the sequential views without that arc's condition, as
  sign-off does (`scripts/free_gate_views.py`, `runs/handoff-01.rst`), and
  the hand-off check matches all 24 figures.
- Slew at the top. `scan_mode` is held by case analysis in both modes, so
  the ECO's timer gave its nets no slew, while sign-off read 584 ps on one
  of them. The ECO now reads and repairs slews with `scan_mode` released.
- Clock trees. Two of the lane's history banks hung on single-buffer
  chains from one tree buffer that was sized before the chains loaded it,
  and after routing they stood 16.2 and 16.5 ps after the mean register,
  over the 15 ps that an undeclared SRAM offset may take. The ECO's SRAM
  clock trim now also resizes the tree buffer that feeds a chain, when no
  register below it ends further from the mean; every undeclared lane SRAM
  is now within 7.3 ps. At the top, the lanes' `clk_ring` pins, each hung
  on the tree by its arrival, moved once later chains loaded the nets above
  them, and the lanes' ring registers stood 153.1 ps after the top's
  (run `signoff-top-10`). The pins are now hung again until each lies
  within 5 ps of its aim, a fourth buffer in the `clk_ring` root delay puts
  the top's own ring registers later, and the ECO trims the pins' chains
  on the routed database as it does the SRAMs' (101.4 ps).
- New tests (`doc/verification.rst`). Two top runs failed on the RTL
  before the reset-crossing change: resets falling 20 ps before a core edge
  that lies early in a fabric cycle, during a page burst and with reads
  waiting, with every beat and address checked against the commands; and
  ring reads at every stop across a core reset. The lane's ring run now
  also holds code selection off the encode table, which kills a surviving
  mutant of the selection count. These failed on release 1.2.1's RTL:
  a router model that samples our outputs 400 ps before each fabric edge,
  with the resets falling 200 ps before an edge during each kind of
  transfer; a lane core reset just after an edge with a word on `src`, with
  a probe of the lane's own reset; and a gap check on every page burst.
  These kill mutants that survived the others: a ring reset in the second
  of three core cycles of a register write's crossing, and a reset run of
  each level with `scan_mode` at 1. The top's registers are now read
  across a core reset: both `axi_errors` runs end with a core reset taken
  with every counter above 0, after which the counters must read 0 and
  then count again from there, and both `resets` runs read `STATUS` after
  their core reset in mid-burst. A copy of the RTL in which any one of the
  five counters of the top's registers keeps its value through reset
  passed every top run before (`doc/verification.rst`, Top registers across
  a core reset).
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

Figures are from the whole runs `signoff-lane-14` and `signoff-top-13`
(commit `e641a3e`, one `make signoff` from a clean checkout), and from the
project's own checks on that build (`runs/signoff-top-13.rst`); every
figure equals that of `signoff-lane-13` and `signoff-top-12`. Where the
layouts of `signoff-lane-11` and `signoff-top-9` differ, their figure
follows in brackets. Runs and their commits are listed in `runs/runs.csv`.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Throughput, no-match workload, four lanes | at least 1.0 byte a cycle | 1.0128 (top bench) | met |
| Throughput per lane | at least 0.25 bytes a cycle | 0.2536 (lane bench), 0.252 (top bench), 0.2854 stored units | met |
| Unit header bytes 12 and 13 | the command's tag, from release 1.2 | every header in DRAM checked in every top bench run, on RTL and netlists | met |
| Page bursts without gaps | 128 beats on 128 fabric cycles with `m_axi_wready` at 1 | every burst of the five top runs without stalls (189 to 283 cycles before the page writer's queue) | met |
| No transfer while the logic behind a port is in reset | held off from the edge the interface gives, and no side of a crossing clearing what the other reads | router model with resets 200 ps before an edge, lane core reset after an edge, probe of the lane's reset, resets before a core edge early in a fabric cycle, ring reads across a core reset | met |
| Lane outline | at most 23,400 um2 | 102.2 x 226 um, 23,097 um2 | met |
| Top outline | at most 209,100 um2 | 560 x 373.3 um, 209,066 um2 | met |
| Lane utilization | 66% | 65.9% (5,519 of 8,380 um2 of rows, placed) | met |
| Setup, both modes, SS | slack at least 0 | lane +24.3 ps (+21.3); top 0 ps where lockup latches behind `scan_in` borrow | met |
| Hold, both modes, FF | slack at least 0 | lane +13.6 ps (+13.6); top +13.7 ps (+10.0) | met |
| Flat timing across the hierarchy | setup and hold met | func: setup met at SS and FF (worst path across a lane pin +16.2 ps at SS), hold +32.5 ps at SS and +14.0 ps at FF; shift: setup met, hold +32.5 ps at SS and +4.8 ps at FF; `scan_en` at its value on all 47,027 SE pins | met |
| Channels between lanes | at most 10 um | 8.58 to 8.68 um | met |
| SLVT share | at most 32% of cells | lane 12.9% (14.0%), top 13.2% (13.3%) | met |
| clk_core insertion from the pin | at most 650 ps | lane 313.6 ps (320.8), top 526.4 ps (523.6) | met |
| clk_ring insertion | at most 650 ps | lane 136.1 ps (135.2), top 407.8 ps (413.5) | met |
| clk_fab insertion | at most 380 ps | 202.3 ps (169.8) | met |
| Skew within a lane | at most 60 ps | 33.9 ps (clk_core), 6.8 ps (clk_ring) | met |
| Skew across the hierarchy | at most 120 ps | 37.6 ps (76.2) for clk_core, 101.4 ps (63.1) for clk_ring | met |
| Scheduled offset at an SRAM clock pin | at most 100 ps, declared; 15 ps undeclared | lane head banks -30.4 and -37.9 ps (declared); every other SRAM within 7.3 ps (lane; 16.5 before) and 4.8 ps (top) of its registers | met |
| Hold buffers | under 7% of cell area | lane 2.95% (2.93%), top 2.95% (2.36%) | met |
| Scan chains | 8 per level, lengths within 10% | lane 8 x 1045-1046, top 8 x 1696-1697 own flops | met |
| Static IR drop | 0.5% lane, 2.5% top, 3% together | lane 0.32%/0.34%; top 2.11%/1.89%; together 2.43%/2.22% | met |
| Slew, capacitance, fanout | the kit's limits | met at both levels | met |
| Port buffers | every port buffered | met at both levels | met |
| DRC and LVS | no class beyond a stock block's | pass at both levels | met |
| Power at the sustained workload | (reported) | lane 133.1 mW, top with its lanes 651.4 mW | reported |

## Status

Closed at the head: specification, model and vectors; the lane and top RTL
at full size, with the header tag, the registered reset copies, the reset
crossings and the page writer's queue; both benches with their new runs,
mutants and coverage; both layouts signed off by the sign-off command in one
`make signoff` of the head (`signoff-lane-14` and `signoff-top-13`); the
project's own checks on that build (equivalence, scan shift, the four-state
reset check, the probe of words taken in a core reset, flat timing, every
clock target with the SRAM offsets, the hold-buffer and SLVT shares, the
drop split and the floorplan check); the hand-off views, which match sign-off in all 24 figures (`make
handoff-check`); and the offset table and the generated tables of
`doc/integration.rst`, written from the build of `signoff-lane-13` and
`signoff-top-12`, whose recorded figures the head's run repeats.

Open:

- No release has been cut from the head. The release runs compare with the
  record that the whole runs wrote (`runs/signoff.csv`).
- The top bench's eleven runs take 90 to 105 s together, over the 40 s
  that the sign-off command advises for its gate-level and mutant checks;
  it notes this and passes, and the mutant check alone takes about 20
  minutes in CI.
- Flat timing in shift at FF keeps 4.8 ps of hold, inside lane 0 from the
  ring stop's `reg_write` register into a clock gate's enable, a path that
  turns on how far the lane's `clk_ring` pin lags its `clk_core` pin at the
  top. The ECO holds that lag near 10 ps by resizing the pin's chain;
  lane 3's pin, 400 um from the `clk_ring` port, lags by 68.9 ps.
- The interface's reset table rests on simulation at the RTL, with the
  resets falling at chosen points of a cycle. When a pin falls inside the
  setup window of a copy register, the copy may take the reset one edge
  later; the interface says so, and no bench drives that window.
- The lane bench has no run of its own for a ring read across a core reset,
  since its list of runs is full; the top's runs read every lane's stop in
  the RTL, and no simulation of the lane's netlist reads across a core
  reset.
- The ECO's slew sizing declines a larger driver where it costs setup, so
  a long net can stay over the slew limit until sign-off reads it
  (`runs/top-route-12.rst`); nets that a port under case analysis drives
  are now read with the port released, but no other check stands between
  the ECO and sign-off.
- The flat timing session picks other reference registers for the port
  budgets than the top's sign-off, because it counts the lanes' registers
  and reads the router's extraction; its port-budget slacks can differ from
  sign-off's by a few picoseconds.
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
in 27.4 minutes, for commit `f4429f1` in 27.1 minutes, for commit
`a64c043` in 33.5 minutes and for commit `e641a3e` in 26.3 minutes. A miss
fails CI unless `signoff/pending` lists it.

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
