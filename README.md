# Bateleur-RFE

Bateleur-RFE is the compressed Bayer raw decode and demosaic front end of a
phone camera SoC, implemented in ASAP7 at 1.0 GHz. Raw frames arrive from
DRAM as 8 x 8 blocks of DPCM residuals in adaptive Golomb-Rice codes on a
256-bit AXI4-Stream. The top (`rfe_top`) splits the stream across eight
hardened tiles (`rfe_tile`), each of which decodes one 256-block-column
stripe, demosaics it with gradient-corrected interpolation and sends RGB
pixels to the ISP on its own 128-bit AXI4-Stream. Sixteen SRAM macros at the
top hold the bottom rows of every block column for the next block row.

![Routed tile](doc/images/tile_routed.png)

The routed tile, drawn by `make picture` (`scripts/layout_picture.py`):
registers coloured by unit, parser blue, decoders orange, store green,
window network red, lanes purple, ring node cyan, pins on the east edge.

The design is **not signed off** as a whole. The tile is: its whole
sign-off run ends in SIGNOFF PASS (run B11, reproduced exactly from an
empty build folder as run B12). The top is routed and streamed to GDS
from make on its own clock distribution, against the routed tile's views
from its floorplan on (runs P13, C18, R6, E5). Hold is met in both modes
at every corner and its registers lie within 58.4 ps, but setup misses
by 424 ps on the output streams' ready paths, and its whole run (S6)
fails as listed below. The figures come from the runs that each row
names: runs B12, P13, C18, R6, E5 and S6 and the project's scripts on
them were made on commit `b6e804b`, and the rows that name earlier runs
on earlier commits. The later commits change the tile's testbench (run
alone as runs V9 and V10), the floorplan check's settings reader, one
comment of the top's floorplan script and the documents. runs/ records
each run.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile throughput | at most 20 cycles a block | 17.45 | B12 sign-off, bench |
| Top throughput, eight tiles | at most 20 cycles a block | 19.25 (600-bit blocks) | S6, bench |
| Latency, last beat to first pixel | at most 24 cycles | 22 | B12 sign-off, bench |
| Tile timing, extracted, both modes, SS/TT/FF | setup and hold met | setup +16.9 ps, hold +1.9 ps | B12 |
| Tile sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 28 checks | B12 |
| Tile routing, DRC, LVS, RTL and netlist equivalence | clean | pass | B12 |
| Tile static IR drop | at most 0.4% | 0.342% | B12 |
| Tile power, workload at TT | | 19.18 mW (sign-off), 21.23 mW (`make power-tile`) | B12 |
| Standby, enabled idle tile | at most 12% of full-load cell power | 3.63% (0.771 of 21.225 mW) | B12, `make power-tile` |
| Skew within a tile | at most 80 ps | **162.2 ps** at SS (core_clk) | B12, `make tile-skew` |
| Port registers' skew, tile | signoff's bound (50 ps) | 27.8 ps | B12 |
| Top routed | routed, GDS | 0 router violations, no global-route overflow, GDS written by `make top-final` | R6 |
| Top timing, sign-off, func | setup and hold met | **setup -424.5 ps** (SS; 4,203 of 27,509 endpoints, the ready paths of the output streams), hold +2.1 ps (FF) | S6 |
| Top timing, sign-off, shift | setup and hold met | met; the reset synchronizers +98.6 ps hold at SS (-102 ps in S5) | S6 |
| Top clock slew at TT | at most 60 ps | **117.1 ps** at 21 clock pins of the ring reset synchronizer's branch | S6 |
| Top slew | at most 320 ps | **10 pins over**, worst 459 ps | S6 |
| Top LVS, DRC, equivalence, IR drop | clean | every item passes (DRC on 355 windows; IR drop 1.992%); lvs and macros failed only on their old pending rows, since removed | S6 |
| Skew, top registers | | 58.4 ps (core_clk), 46.0 ps (ring_clk) at SS | R6, `make top-skew` |
| Skew across levels | at most 100 ps | **184.1 ps** (core_clk, SS; the tile's own 166.6 ps inside it), ring_clk 57.5 ps | R6, `make top-skew` |
| Flat timing, both netlists and SPEFs | setup and hold met | **setup -453.8 ps** (SS), hold +13.1 ps (SS), +1.9 ps (FF) | R6, `make flat-timing` |
| Tile cells | about 27,000 (ceiling 54,000) | **49,665** | B10 synthesis |
| Top's own cells | about 13,000 (ceiling 26,000) | 66,185 in the final netlist, with 14,714 hold buffers (the sign-off size check passes) | R6 |
| SLVT share | at most 32% | 8.71% of 514,193 cells (top 8.63%, tile 8.73%) | R6, B12, `make slvt-share` |
| Scan shift | every chain shifts | tile: 9 chains pass, a cut chain fails; top: 84 chains pass (2,206 cycles) | `make scan-sim-tile`, `scan-sim-top` |
| Coverage | 90% of lines and branches | tile 96.78% / 96.04%, top 96.97% / 96.52% | B12, S6 |
| Mutants, tile | 26 of 30, 14 of 20 | 26 of 30, 16 of 20; the 8 survivors analysed, none reachable by a port test | B12, V10 |
| Mutants, top | 26 of 30, 14 of 20 | 29 of 30, 15 of 20; 6 survivors listed, not yet analysed | S6 |
| Full load, top and 8 tiles at TT | | 205.6 mW (top's own cells 35.8 mW) | R6, B12, `make power-top` |
| 4K video on two tiles | at most 18% of full-load cell power | 13.44% (27.6 mW) | R6, B12, `make power-top` |
| IR sum of both levels | at most 2.4% at peak load | 2.334% (tile 0.342%, top 1.992%) | B12, S6, `make ir-sum` |

## Closed

- Scan: chains stitched by the project's OpenDB script, one clock domain
  a chain, at most 1,200 flops a top-level chain, clock gates' test pins
  on scan_en, and a buffer on every scan input. The scan shift simulation
  passes through every chain of both levels and fails on a cut chain.
- The tile, signed off: SIGNOFF PASS on its whole run (runs B11 and B12).
  Its clock tree, routing, timing ECO, fill, GDS and views come from make.
  The views are written one corner a session from the routed database
  with its SPEF (`build/tile/9_final.lef`, `9_final_{SS,TT,FF}.lib`), and
  the tile's pin order file is `build/tile/rfe_tile.pins.tsv`.
- The top's own clock distribution (`flow/top_clock_tree.tcl`,
  `flow/top_clock_balance.tcl`): a trunk and H-trees over the spine's
  bands and the tile rows, each clock gate copied by band, roots padded so
  that the top's registers share one mean arrival and each tile's pin
  comes ahead of it by the tile's insertion delay. Hold is met in both
  modes at every corner; the clock tree stage also repairs the reset
  ports' removal in shift (record `top_route_third.rst`).
- The top to GDS from make against the routed tile's views from its
  floorplan on, so that LVS and the macro check pass (runs P13 to S6).
- Power at TT on the final netlists with extracted parasitics: tile
  standby 3.63% of full load, 4K video on two tiles 13.44% of full load.
  The IR sum of both levels is 2.334% against 2.4%.
- RTL freeze at `34825f1`, declared here and in the specification,
  section 11. Coverage runs in CI.

## Open items

- Top: its whole sign-off run (run S6, `signoff run signoff/rfe_top.toml`)
  fails; each miss stands in `signoff/pending` with its figure and cause.
  - Setup misses by 424.5 ps at SS on the output streams' ready paths.
    The logic that `m_axis_tready` drives is placed halfway down the
    spine, while the ready ports and the registers and gate copies that it
    enables lie at the north edge. Fencing the whole last skid stage next
    to the ports met every path at placement in five trials, but none of
    them legalised (record `top_stream_fence.rst`).
  - Clock slew reaches 117.1 ps at 21 pins of the ring reset
    synchronizer's branch, against 60 ps at TT.
  - Ten pins break the 320 ps slew limit on long wires.
  - The record check fails on the figures that changed since the recorded
    run; this run was not recorded.
- Skew: the tile's spread is 162.2 ps against 80 ps (`make tile-skew`),
  and across levels 184.1 ps against 100 ps (`make top-skew`).
- Flat timing of both netlists (`make flat-timing`): setup -453.8 ps at
  SS on the ready paths and on tile 3's parser to the splitter's buffer
  (-318.6 ps across the tile's edge); hold +13.1 ps (SS) and +1.9 ps (FF).
- The top's six mutant survivors of run S6 have no better test yet.
  The tile's eight were analysed, seven of them applied by hand to an
  RTL copy (runs V9 and V10). By reasoning and probes, not proof, four
  cannot change a port in a reachable state and four move a port event
  within the specification's bounds.
- Both levels are far above their planned cell counts, under the locked
  ceilings.
- The top workload is run at 600 bits a block on 32-block stripes. At
  exactly 640 bits the link itself needs 20.04 cycles a received block
  (specification, section 6.2).
- CI takes about 28 minutes on a fresh checkout (`bash .ci/run` on a
  clone of `5e79017`: 13 of 13 steps passed). On `cc06f67` the floorplan
  check had failed on the new top settings, which `3d5b5f3` mended.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, review table, integration notes (reStructuredText) |
| `model/` | bit-exact reference model in Python |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbenches of both levels, four-state, scan and power benches, halo macro models |
| `tests/` | model tests, generated test cases (`tests/cases/gen_cases.py`) and the bad inputs of the project's checks |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD stages, settings by level, OpenDB scripts |
| `scripts/` | CI and sign-off steps, floorplan, skew, scan shift, flat timing, SLVT, power, GDS cover and picture scripts |
| `signoff/` | sign-off configurations, the specification's locked limits, pending items |
| `runs/` | run table and run records |

## Tools

The flow needs the `signoff` command (the project's sign-off), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout with its Python
module (`$PYTHON_EXE`), Python 3.11 with numpy and pytest, and the ASAP7
platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

## Use

| Command | Result |
|---|---|
| `make ci` | the CI steps of `scripts/ci.sh` (the test command), with a closing `N passed, N failed` line |
| `make tile` / `make top` | each level through placement, saved after every stage under `build/` |
| `make tile-final` / `make top-final` | clock tree, routing, timing ECO, fill and GDS |
| `make tile-final-views` | the tile's LEF and Liberty views of the routed database |
| `make signoff` | every level rebuilt to GDS, both sign-off runs and the project's scripts (`scripts/signoff.sh`) |
| `make handoff` | the hand-off views of both levels in `build/handoff` |
| `make tile-skew`, `scan-sim-tile`, `slvt-share`, `flat-timing`, `power`, `gds-cover-tile` | the project's own checks, each with a `-bad` target that must fail |
| `make picture` / `make picture-top` | the layout pictures in `doc/images` |
| `python3 tests/cases/gen_cases.py` | regenerates the test cases from the model |
| `signoff run signoff/rfe_tile.toml` | the whole sign-off of the tile (then `rfe_top.toml`) |

The stages were run with `THREADS=10` for the tile, and 8 (placement and
clock tree) or 14 (routing) for the top; a stage repeats exactly only at
the same thread count.
