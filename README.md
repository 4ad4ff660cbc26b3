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

The figures below come from one build of commit `1b1b45a` from a clean
checkout by `make signoff SIGNOFF_FLAGS="--record -j 10"` (runs
`signoff-lane-4` and `signoff-top-3`, 2026-12-25). The **lane is signed
off**: its whole sign-off run gives `SIGNOFF PASS`. The **top is not signed
off**: its run meets setup and hold in both modes at every corner, the static
drop, LVS, equivalence, crossings, exceptions and the rest, but fails the
electrical check on 14 slew pins at SS and one port without a buffer. Release
1.0 is therefore not cut: the sign-off command's release run
(`signoff run --release`) was not made at either level, and it would fail at
the top.

## Targets and results

Figures are from the lane of run `signoff-lane-4` and the top of run
`signoff-top-3`, both built from commit `1b1b45a` (whose flow and
constraints the later commits keep; they add records, CI steps and the list
of open items), and from the project's own checks on them (`make
own-targets`, `make check-floorplan`). Runs and their commits are listed in
`runs/runs.csv`.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Throughput, no-match workload, four lanes | at least 1.0 byte a cycle | 1.0128 (top bench) | met |
| Throughput per lane | at least 0.25 bytes a cycle | 0.2536 (lane bench), 0.252 (top bench), 0.2854 stored units | met |
| Lane outline | at most 23,400 um2 | 102.2 x 226 um, 23,097 um2 | met |
| Top outline | at most 209,100 um2 | 560 x 373.3 um, 209,066 um2 | met |
| Lane utilization | 66% | 66.1% (5,538 of 8,380 um2 of rows, placed) | met |
| Setup, both modes, SS | slack at least 0 | lane +22.9 ps; top +34.5 ps | met |
| Hold, both modes, FF | slack at least 0 | lane +10.5 ps; top +11.7 ps | met |
| Flat timing across the hierarchy | setup and hold met | func: setup met at SS (worst path +17.8 ps), hold +22.9 ps at SS and +10.3 ps at FF; shift: setup met, hold +30.3 ps at SS and +12.6 ps at FF; `scan_en` checked on all 46,746 SE pins | met |
| Channels between lanes | at most 10 um | 8.58 to 8.68 um | met |
| SLVT share | at most 32% of cells | lane 15.1%, top 12.8% | met |
| clk_core insertion from the pin | at most 650 ps | lane 294.2 ps, top 513.6 ps | met |
| clk_ring insertion | at most 650 ps | lane 108.3 ps, top 378.4 ps | met |
| clk_fab insertion | at most 380 ps | 214.1 ps | met |
| Skew within a lane | at most 60 ps | 39.3 ps (clk_core), 4.4 ps (clk_ring) | met |
| Skew across the hierarchy | at most 120 ps | 56.9 ps (clk_core), 43.7 ps (clk_ring) | met |
| Scheduled offset at an SRAM clock pin | at most 100 ps, declared | lane head banks at their declared offsets; `u_link_h1_w2` +15.7 ps undeclared (window 15 ps); top SRAMs within 15 ps | lane open |
| Hold buffers | under 7% of cell area | lane 3.15%, top 3.37% | met |
| Scan chains | 8 per level, lengths within 10% | lane 8 x 1045, top 8 x 1663-1664 own flops | met |
| Static IR drop | 0.5% lane, 2.5% top, 3% together | lane 0.32%/0.34%; top 2.11%/1.89%; together 2.43%/2.23% | met |
| Slew, capacitance, fanout | the kit's limits | lane met; top 14 pins over slew at SS | top open |
| Port buffers | every port buffered | lane met; top `m_axi_arready` | top open |
| DRC and LVS | no class beyond a stock block's | lane pass; top LVS pass, DRC not reported in this run | top open |

The flow's own reports of the same build: both one-cycle loops of the lane
after the final extraction keep 85.0 ps (decode, its farthest gate 14.6 um
from the table's pin edge) and 107.7 ps or more (links); the routed
lane and top have no router violation.

## Status

Closed: specification, model and vectors; the lane and top RTL at full
size with both benches, mutants and coverage (lane 99.3% of lines and 97.4% of
branches); the lane's layout at 66% utilization inside its outline goal and
its whole sign-off run; the top routed to GDS with setup and hold met in both
modes, its hold buffers down from 10.74% to 3.37% of its cell area, its SRAM
clocks with its registers and its static drop within its share; equivalence
of both levels' final netlists to the RTL in the sign-off runs and in the
project's own runs (the top's now in under a minute); scan shift through every
chain of both levels; the four-state reset check; the hand-off view scripts
(`make handoff`) and the integration notes.

Open, each listed in `signoff/pending` with its figure:

- Slew at the top: 14 pins over 320 ps at SS. Six are the lanes' ring pins,
  whose nets run about 90 um down a channel between two lanes, where no row
  stands, to their first buffer in the strip. Rows at the channels' mouths,
  or the lanes' ring pins lower on their edges, would let a buffer meet them.
  Rows inside the channels were tried and cost 150 ps of setup.
- The top's input `m_axi_arready` lost its port buffer in the routed-layout
  ECO.
- The top's DRC was not reported in run `signoff-top-3`, whose report was
  lost when the disk filled, and a DRC run of its own on the same layout had
  not finished when these figures were written. The project's IR split check
  needs that report and did not run; the split above is added up by hand from
  the two runs' drop reports.
- One lane link bank (`u_link_h1_w2`) is clocked 15.7 ps after its
  registers, 0.7 ps outside the 15 ps window, without a declared offset.
- `runs/offsets.rst` still shows the earlier layouts (runs `signoff-lane-2`
  and `signoff-top-2`). Its generator stops on this layout, because shift mode
  no longer checks hold into the scan flip-flops' D pins and some SRAM outputs
  then have no constrained hold path in shift, and because the top's report
  was lost.
- The generated tables of `doc/integration.rst` and the hand-off views were
  made from the layouts of runs `signoff-lane-2` and `signoff-top-2`;
  `make handoff` and `make integration-doc` have not yet been run on this
  build.
- Release 1.0 (`signoff run --release` at each level) is not cut while the
  top fails.

**RTL freeze** stands (specification, "RTL freeze"): none of the open items
above calls for an RTL change. The outlines are the lane's 102.2 x 226 um and
the top's 560 x 373.3 um.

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
`build/ci/logs`. Dry runs in a fresh clone with an empty HOME took 21 minutes for the function checks and the lane (commit `faafe60`, which then stopped on a netlist step since fixed) and 18 minutes for both levels with their checks (commit `e0b3ead`), so a whole run takes about 25 minutes. A miss fails CI unless `signoff/pending` lists
it.

`make signoff` rebuilds every level from a clean checkout, runs the sign-off
command at the lane and then at the top, and runs the project's own checks.
After it, `make handoff handoff-check` writes and checks the hand-off views of
both levels in `build/handoff/`, `make offset-table` and `make
integration-doc` regenerate `runs/offsets.rst` and the generated tables of
`doc/integration.rst` from the sign-off runs, and `make pictures` draws the
layouts in `runs/`.
