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
sign-off run (run B11) ends in SIGNOFF PASS. The top is routed and
streamed to GDS from make on its own clock distribution (runs C17, R5
and E4): hold is met in the functional mode at every corner and its
registers lie within 57.5 ps, but setup misses by 485 ps and its whole
run fails as listed below. The figures come from the runs that each row
names, made on commit `c49d94f` (runs B11, P12, C17, R5, E4 and the top's
sign-off run S5; the top's skew with the skew script of `7db4bac`) and on
earlier commits for the rows that name earlier runs; runs/ records each
run.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile throughput | at most 20 cycles a block | 17.45 | B11 sign-off, bench |
| Top throughput, eight tiles | at most 20 cycles a block | 19.25 (600-bit blocks) | top sign-off, bench |
| Latency, last beat to first pixel | at most 24 cycles | 22 | B11 sign-off, bench |
| Tile timing, extracted, both modes, SS/TT/FF | setup and hold met | setup +16.9 ps, hold +1.9 ps | B11 |
| Tile sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 27 checks | B11 |
| Tile routing, DRC, LVS, RTL and netlist equivalence | clean | pass | B11 |
| Tile static IR drop | at most 0.4% | 0.342% | B11 |
| Tile power, workload at TT | | 19.18 mW (sign-off), 21.10 mW (`make power-tile`, B8) | B11, B8 |
| Standby, enabled idle tile | at most 12% of full-load cell power | 3.63% (0.766 of 21.098 mW) | B8, `make power-tile` |
| Skew within a tile | at most 80 ps | **162.2 ps** at SS (core_clk) | B11, `make tile-skew` |
| Port registers' skew, tile | signoff's bound (50 ps) | 27.8 ps | B11 |
| Top routed | routed, GDS | 0 router violations, GDS written by `make top-final` | R5 |
| Top timing, sign-off, func | setup and hold met | **setup -485.3 ps** (SS; 4,169 of 27,510 endpoints, worst the scan outputs and gate enables), hold +11.1 ps (SS), +0.9 ps (FF) | S5 |
| Top timing, sign-off, shift | setup and hold met | setup +801 ps, **hold -102 ps** (SS) at the reset synchronizers' inputs from the reset ports | S5 |
| Skew, top registers | | 57.5 ps (core_clk), 30.3 ps (ring_clk) at SS | R5, `make top-skew` |
| Skew across levels | at most 100 ps | **202.9 ps** (core_clk, SS; the tile's own 166.6 ps inside it), ring_clk 46.1 ps | R5, `make top-skew` |
| Flat timing, both netlists and SPEFs | setup and hold met | **setup -480.8 ps** (SS), hold +14.9 ps (SS), +1.9 ps (FF) | R5, `make flat-timing` |
| Tile cells | about 27,000 (ceiling 54,000) | **49,665** | B10 synthesis |
| Top's own cells | about 13,000 (ceiling 26,000) | 63,928 in the final netlist, 14,226 of them hold buffers (the sign-off size check passes) | R5 |
| SLVT share | at most 32% | 8.76% of 511,936 cells (top 9.01%, tile 8.73%) | R5, B11, `make slvt-share` |
| Scan shift | every chain shifts | tile: 9 chains pass, a cut chain fails; top: 84 chains pass (2,206 cycles) | `make scan-sim-tile`, `scan-sim-top` |
| Coverage | 90% of lines and branches | tile 96.78% / 96.04%, top 96.97% / 96.52% | B11 and top sign-off R4 |
| Mutants, tile | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | B11 |
| Mutants, top | 26 of 30, 14 of 20 | 29 of 30, 15 of 20 | runs V7 |
| 4K video on two tiles | at most 18% of full-load cell power | not measured on the final netlists | `make power-top` |
| IR sum of both levels | at most 2.4% at peak load | not measured (needs the top's sign-off IR figure) | `make ir-sum` |

## Closed

- Scan: chains stitched by the project's OpenDB script, one clock domain
  a chain, at most 1,200 flops a top-level chain, clock gates' test pins
  on scan_en, and a buffer on every scan input. The scan shift simulation
  passes through every chain of the tile and fails on a cut chain.
- The tile, signed off: SIGNOFF PASS on its whole run (run B11), after
  placement got a fanout limit of its own (the slew miss of run B10). Its
  clock tree, routing, timing ECO, fill, GDS and views come from make.
  The views are written one corner a session from the routed database
  with its SPEF (`build/tile/9_final.lef`, `9_final_{SS,TT,FF}.lib`), and
  the tile's pin order file is `build/tile/rfe_tile.pins.tsv`.
- The top's own clock distribution (`flow/top_clock_tree.tcl`,
  `flow/top_clock_balance.tcl`, record `top_clock_balanced.rst`): a trunk
  and H-trees over the spine's bands and the tile rows, each clock gate
  copied by band, roots padded so that the top's registers share one mean
  arrival and each tile's pin comes ahead of it by the tile's insertion
  delay. Top registers lie within 57.5 ps at SS (534.5 ps across levels
  in run R4), and hold is met in the functional mode at every corner.
- The top to GDS from make with no routing violation, against the routed
  tile's views (runs P12, C17, R5), and the timing ECO, which now judges
  each hold swap again on the timing with every earlier swap made (run
  E4; run E3 had taken setup to -5348.9 ps).
- RTL freeze at `34825f1`, declared here and in the specification,
  section 11. Coverage runs in CI.

## Open items

- Top: its whole sign-off run (run S5, `signoff run signoff/rfe_top.toml`)
  fails (22 checks pass; slack, clocks, electrical, lvs and macros stay
  open); each miss stands in `signoff/pending` with its figure and cause.
  Setup in the functional mode misses by 485.3 ps at SS: the north
  tiles' scan outputs run 650 um to their ports at the south edge, and
  the SDC times the scan ports with the core budget in both modes, and
  some clock gates' copies lie far from their enable logic. In the shift
  mode hold misses by 102 ps at the reset synchronizers, whose inputs come
  from the reset ports through the bypass; the flow repairs hold in the
  functional mode only. About nine pins break the 320 ps slew limit on
  long wires. Record `top_route_second.rst`.
- Skew across levels is 202.9 ps (core_clk, SS), most of it the tile's
  own 166.6 ps; the tile's spread is 162.2 ps against 80 ps
  (`make tile-skew`).
- Flat timing of both netlists (`make flat-timing`): setup -480.8 ps at
  SS on the same scan outputs; hold +14.9 ps (SS) and +1.9 ps (FF).
- Power on the final top netlist (full load and 4K video) was not run in
  this pass: run beside the top's sign-off, it would have shared the
  machine's memory, which an earlier sign-off run already ran out of.
- Both levels are far above their planned cell counts, under the locked
  ceilings. The top has 63,928 cells, 14,226 of them hold buffers.
- The top workload is run at 600 bits a block on 32-block stripes. At
  exactly 640 bits the link itself needs 20.04 cycles a received block
  (specification, section 6.2).
- CI takes about 28 minutes on a fresh checkout (`bash .ci/run` on a
  clone of `c49d94f`: 13 of 13 steps passed).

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

The stages were run with `THREADS=10` for the tile and 4 (placement and
clock tree) or 8 (routing) for the top; a stage repeats exactly only at
the same thread count.
