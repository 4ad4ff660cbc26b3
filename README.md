# GC recompression engine

A garbage-collection recompression engine for an enterprise SSD controller, in
ASAP7 at 1.35 GHz. During garbage collection it takes live 4 KiB units that
the host path compressed (DEFLATE, 2 KiB window, fixed Huffman code),
recompresses them with an 8 KiB window and the best of four firmware-loaded
literal codes, and packs them into 16 KiB flash pages behind a 16-byte header
with the unit's CRC-32. Four identical hardened lanes (`gcr_lane`) sit under
the top (`gcr_top`), which holds the sequencer, a 256-bit AXI4 manager, unit
staging, two page buffers, the mapping-update FIFO and the register ring.

The design is **not signed off**. The RTL, model and benches are complete at
full size; the lane is routed and passes the sign-off command's timing,
electrical, clock, placement, macro, grid and routing checks; the top is
placed. See [Status](#status).

![Routed lane](runs/lane_routed.png)

## Targets and results

Figures from the runs in `runs/runs.csv`; the run names and their commits are
given there. "Lane" figures are from run `lane-route-03` (commit `80d0cb2`),
"top" figures from `top-place-03` (commit `882c8ca`) unless stated.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Throughput, no-match workload, four lanes | at least 1.0 byte a cycle | 1.0128 (top bench `test=workload`) | met |
| Throughput per lane | at least 0.25 bytes a cycle | 0.2536 (lane bench), 0.252 (top bench) | met |
| Lane setup, func, SS | slack at least 0 | +20.6 ps | met (lane) |
| Lane hold, FF | slack at least 0 | +13.5 ps | met (lane) |
| Top setup, SS (placed, ideal clocks) | slack at least 0 | -346.6 ps (own paths -5.3 ps) | open |
| Lane utilization | 66% | 55.3% | open: outline set by the macros |
| Channels between lanes | at most 10 um | 8.59 to 8.69 um | met (placed top) |
| SLVT share | at most 32% of cells | lane 14.9%, top 8.3% | met |
| clk_core insertion from the pin | at most 650 ps | lane 255 ps | lane met, top open |
| clk_ring insertion | at most 650 ps | lane 102 ps | lane met, top open |
| clk_fab insertion | at most 380 ps | not built yet | open |
| Skew within a lane | at most 60 ps | 23 ps | met |
| Skew across the hierarchy | at most 120 ps | not built yet | open |
| Scheduled offset at an SRAM clock pin | at most 100 ps | none scheduled (runs/offsets.rst) | met |
| Hold buffers | under 7% of cell area | lane 4.45% | lane met, top open |
| Scan chains | 8 per level, lengths within 10% | lane 8 x 1045, top 8 x 5834 (placed) | met |
| Static IR drop | 0.5% lane, 2.5% top | not run yet | open |

## Status

Closed: specification, model and vectors; the lane and top RTL with all model
cases bit-exact; the lane bench; the lane's layout through detailed routing
with sign-off timing passing; equivalence of the lane's final netlist to the
RTL; scan shift simulation through every chain; the four-state reset check.

Open, each also listed in `signoff/pending`: the top's clock tree and routing,
a whole sign-off run at each level, lane utilization (55.3% against 66%,
because the lane has about 31,000 cells instead of the planned 70,000 and its
outline is set by the macro columns), static IR drop, DRC and LVS.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, review table, verification, integration notes |
| `rtl/` | SystemVerilog of the lane (`rtl/lane`), the top (`rtl/top`) and shared wrappers (`rtl/common`) |
| `model/` | bit-exact Python reference model; `make model` writes the vectors in `tests/cases/` |
| `tb/` | self-checking lane and top benches, simulation models of the macros |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | floorplan, pins, power grid, scan and placement scripts in OpenROAD Tcl |
| `tools/` | the bindings to the synthesis, layout, simulation and equivalence tools, with versions |
| `signoff/` | sign-off configuration for each level, the specification's locked limits, pending items |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed ASAP7 kit, OpenROAD-flow-scripts, Verilator
and the tools named in `tools/README.rst`, and the `signoff` command, which is
the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

## Test

    make ci

runs what CI runs: the model's self-test, the sign-off command's lock,
design, bench and mutant checks, the flow at full size as far as it goes, the
early constraint check on each placed layout, and the floorplan check.
`make signoff` rebuilds every level from a clean checkout and runs the whole
sign-off.
