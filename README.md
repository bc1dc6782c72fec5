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
streamed to GDS, but its first clock tree leaves its timing far from
closed, and its whole run fails as listed below. The figures come from
the runs that each row names, made on commits up to `83709a5`; runs/
records each run.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile throughput | at most 20 cycles a block | 17.45 | B11 sign-off, bench |
| Top throughput, eight tiles | at most 20 cycles a block | 19.25 (600-bit blocks) | top sign-off, bench |
| Latency, last beat to first pixel | at most 24 cycles | 22 | B11 sign-off, bench |
| Tile timing, extracted, both modes, SS/TT/FF | setup and hold met | setup +16.9 ps, hold +1.9 ps | B11 |
| Tile sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 27 checks | B11 |
| Tile routing, DRC, LVS, RTL and netlist equivalence | clean | pass (DRC deck on 36 of 153 windows) | B10 |
| Tile static IR drop | at most 0.4% | 0.342% | B10 |
| Tile power, workload at TT | | 19.18 mW (sign-off), 21.10 mW (`make power-tile`, B8) | B11, B8 |
| Standby, enabled idle tile | at most 12% of full-load cell power | 3.63% (0.766 of 21.098 mW) | B8, `make power-tile` |
| Skew within a tile | at most 80 ps | **162.2 ps** at SS (core_clk) | B11, `make tile-skew` |
| Port registers' skew, tile | signoff's bound (50 ps) | 25.4 ps | B10 |
| Top routed | routed, GDS | 0 router violations, GDS written | R4 |
| Top timing, extracted | setup and hold met | **setup -787.9 ps, hold -588.9 ps** (SS) | R4 |
| Skew across levels | at most 100 ps | **534.5 ps** (core_clk, SS) | R4, `clock_skew.py --level top` |
| Tile cells | about 27,000 (ceiling 54,000) | **49,665** | B10 synthesis |
| Top's own cells | about 13,000 (ceiling 26,000) | 48,728 in the final netlist (the sign-off size check passes) | R4 |
| SLVT share | at most 32% | 8.91% of 492,176 cells (top 11.36%, tile 8.64%) | R4, B10, `make slvt-share` |
| Scan shift | every chain shifts | tile: 9 chains pass, a cut chain fails; top: 84 chains pass (2,206 cycles) | `make scan-sim-tile`, `scan-sim-top` |
| Coverage | 90% of lines and branches | tile 96.78% / 96.04%, top 96.97% / 96.52% | B10 and top sign-off |
| Mutants, tile | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | B10 |
| Mutants, top | 26 of 30, 14 of 20 | 29 of 30, 15 of 20 | runs V7 |
| 4K video on two tiles | at most 18% of full-load cell power | not measured on the final netlists | `make power-top` |
| IR sum of both levels | at most 2.4% at peak load | not measured (needs the top's sign-off IR figure) | `make ir-sum` |

## Closed

- Scan: chains stitched by the project's OpenDB script, one clock domain
  a chain, at most 1,200 flops a top-level chain, clock gates' test pins
  on scan_en, and a buffer on every scan input. The scan shift simulation
  passes through every chain of the tile and fails on a cut chain.
- The tile's clock tree, routing, timing ECO, fill, GDS and views. The
  views are written one corner a session from the routed database with
  its SPEF (`build/tile/9_final.lef`, `9_final_{SS,TT,FF}.lib`), and the
  tile's pin order file is `build/tile/rfe_tile.pins.tsv`.
- The tile's sign-off checks other than electrical, the RTL check among
  them after synthesis stopped widening memories (run B7).
- The top's placement, clock tree and routing to GDS with no routing
  violation (runs P11, C10 and R4).
- RTL freeze at `34825f1`, declared here and in the specification,
  section 11. Coverage runs in CI.

## Open items

- Tile: its clock spread is 162.2 ps against 80 ps (`make tile-skew`,
  run B11), in `signoff/pending` as `tile_clock_skew`.
- Top: the clock tree's gated branches lie 400 to 900 ps apart, so setup
  (-787.9 ps) and hold (-588.9 ps) miss by far, hold was not repaired,
  and the skew across levels is 534.5 ps. The output streams' ready path
  spans 600 um of the spine. Records `top_clock_tree.rst`,
  `top_floorplan_north.rst` and `top_route_first.rst` give the causes and
  the next steps.
- Top: the timing ECO made setup worse on the top (run E3) and was set
  aside; the top's fill and GDS were made by running `flow/finish.tcl` on
  the routed database by hand, so `make top-final` does not rebuild the
  same GDS until the ECO judges a swap against every path through it.
- Top: its whole sign-off run (`signoff run signoff/rfe_top.toml`, run R4)
  passes 21 checks, DRC, routing, equivalence, RTL, crossings, bench and
  gatesim among them, and fails slack, clocks, electrical, lvs (one short
  of a top wire with tile 7's own metal), macros (the tile abstract it was
  routed with is not the routed tile's), ir (VSS 2.0036% against 2.0%)
  and levels (the tile's own run fails). Each stands in `signoff/pending`
  with its figure and cause. It also failed structure on the 64 constant
  bits of the output streams, which are now listed with their reason; a
  run of that check alone then passed.
- Flat timing of both netlists (`make flat-timing`): setup -685.2 ps,
  hold -588.9 ps at SS and -362.5 ps at FF.
- The top was built against the tile's clock tree views and is judged
  against the routed tile's views.
- Power on the final top netlist (full load and 4K video) and the IR sum
  of both levels were not run in this pass.
- Both levels are far above their planned cell counts, under the locked
  ceilings.
- The top workload is run at 600 bits a block on 32-block stripes. At
  exactly 640 bits the link itself needs 20.04 cycles a received block
  (specification, section 6.2).
- CI takes about 25 minutes on a fresh checkout.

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
