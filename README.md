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

![Routed top](doc/images/top_routed.png)

The routed top of run R8 (as signed off in run S8), drawn by
`make picture-top`: the eight tiles in two columns, the spine between
them.

The design is **not signed off** as a whole. The tile is: its whole
sign-off run ends in SIGNOFF PASS (run B13, with the clock balance step;
runs B11 and B12 before it). The top is routed and streamed to GDS from
make on its own clock distribution, against run B13's tile views (runs
P17, C22, R8, E7). Its whole sign-off run (S8) misses setup by 33.6 ps at
one input-port endpoint, hold by 0.8 ps at FF at one input-port endpoint,
and clock slew by 36.2 ps at one pin, as listed below. The floorplan of
commit `978fa86`, which fixes the input stream's data registers beside
their pins and each tile's block slice beside the tile, is built to the
global route only from make (runs P23, C26 and R11); its detailed route
by hand outside the build folder (R12, with the route stage of commit
`9d331ce`) had not ended at this file's last update. It is not signed
off, and the open items give its figures. The top's sign-off figures
below, on the floorplan before it, come from runs P17 to S8 and the scripts on them, made on commit
`4fc0b4b`; the IR figure and the levels check were run again after S8
with run B13's own sign-off output in place (record
`top_route_fifth.rst`, section 5). The tile's figures come from run B13,
rebuilt with eight threads on commit `44504e1` to the same figures and
signed off again there (record `top_route_sixth.rst`, section 7); rows
that name earlier runs come from earlier commits. runs/ records each run.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile throughput | at most 20 cycles a block | 17.45 | B13 sign-off, bench |
| Top throughput, eight tiles | at most 20 cycles a block | 19.42 (600-bit blocks) | S8, bench |
| Latency, last beat to first pixel | at most 24 cycles | 22 | B13 sign-off, bench |
| Tile sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 28 checks, setup +16.2 ps, hold +3.1 ps | B13 |
| Tile routing, DRC, LVS, RTL and netlist equivalence | clean | pass | B13 |
| Tile static IR drop | at most 0.4% | 0.341% (VSS), 0.282% (VDD) | B13 |
| Tile power, workload at TT | | 19.15 mW (sign-off), 21.19 mW (`make power-tile`) | B13 |
| Standby, enabled idle tile | at most 12% of full-load cell power | 3.51% (0.744 of 21.190 mW) | B13, `make power-tile` |
| Skew within a tile | at most 80 ps | 47.5 ps at SS, 43.7 ps at FF (core_clk; 162.2 ps in B12) | B13, `make tile-skew` |
| Port registers' skew, tile | signoff's bound (50 ps) | 28.4 ps | B13 |
| Top routed | routed, GDS | 0 router violations, no global-route overflow, GDS written by `make top-final` | R8 |
| Top timing, sign-off, func | setup and hold met | **setup -33.6 ps** (SS; 1 of 26,040 endpoints, `s_axis_tdata[58]` to the splitter's input slice), **hold -0.8 ps** (FF; 1 endpoint, `s_axis_tdata[255]`) | S8 |
| Top timing, sign-off, shift | setup and hold met | setup met; **hold -0.8 ps** at FF at the same input endpoint | S8 |
| Top clock slew at TT | at most 60 ps | **96.2 ps** at 1 clock pin, on an unbuffered gate-copy leaf (64.2 ps at 13 pins in S7) | S8 |
| Top slew | at most 320 ps | no pin over (10 in S7) | S8 |
| Top LVS, DRC, equivalence, IR drop | clean, IR drop at most 2.0% | LVS and DRC pass; equivalence passes; IR drop 1.828% on VSS, 1.790% on VDD, with the tiles' power (2.056% in S7) | S8, rerun of power and ir |
| Skew, top registers | | 85.2 ps (core_clk), 53.3 ps (ring_clk) at SS | S8, `make top-skew` |
| Skew across levels | at most 100 ps | 97.8 ps (core_clk, SS), 64.2 ps (FF); ring_clk 66.2 ps (SS) | S8, B13, `make top-skew` |
| Flat timing, both netlists and SPEFs | setup and hold met | **setup -50.6 ps** (SS; across the tile's edge +1.7 ps), hold +7.6 ps (SS), +1.6 ps (FF) | S8, B13, `make flat-timing` |
| Tile cells | about 27,000 (ceiling 54,000) | **49,665** | B10 synthesis |
| Top's own cells | about 13,000 (ceiling 39,000 in the sign-off's count) | 36,872, buffers and ties aside (39,559 in S7) | S8 |
| SLVT share | at most 32% | 8.97% of 515,467 cells (tile 8.76%) | S8, B13, `make slvt-share` |
| Scan shift | every chain shifts | tile: 9 chains pass, a cut chain fails; top: 84 chains pass (2,174 cycles, S8) | `make scan-sim-tile`, `scan-sim-top` |
| Coverage | 90% of lines and branches | tile 96.78% / 96.04%, top 96.97% / 96.53% | B13, S8 |
| Mutants, tile | 26 of 30, 14 of 20 | 26 of 30, 16 of 20; the 8 survivors analysed, none reachable by a port test | B13, V10 |
| Mutants, top | 26 of 30, 14 of 20 | 29 of 30, 17 of 20; the same 4 survivors as S7, analysed, none reachable by a port test | S8, V12 |
| Full load, top and 8 tiles at TT | | 216.6 mW (top's own cells 47.0 mW, one tile 21.19 mW) | S8, B13, `make power-top` |
| 4K video on two tiles | at most 18% of full-load cell power | 13.96% (30.24 of 216.55 mW) | S8, B13, `make power-top` |
| IR sum of both levels | at most 2.4% at peak load | 2.169% (tile 0.341%, top 1.828%) | B13, S8 rerun, `scripts/ir_sum.py` as `make ir-sum` runs it |

## Closed

- Scan: chains stitched by the project's OpenDB script, one clock domain
  a chain, at most 1,200 flops a top-level chain, clock gates' test pins
  on scan_en, and a buffer on every scan input. The scan shift simulation
  passes through every chain of both levels and fails on a cut chain.
- The tile, signed off: SIGNOFF PASS on its whole run (runs B11, B12 and
  B13). Run B13 adds a balance step to its clock tree stage
  (`flow/tile_clock_balance.tcl`, record `tile_clock_balance.rst`), which
  takes its skew from 162.2 ps to 47.5 ps at SS.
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
  floorplan on, so that LVS and the macro check pass (runs P13 to S7).
- The top's ready paths (record `top_route_fourth.rst`). Each skid
  entry loads on any beat accepted behind a full main entry, so a ready
  reaches only the main entry's gate and three flags, which stand in the
  stream fence. A block link slice with registered ready beside each
  tile (`rfe_link_slice`, one cycle more from splitter to tile) keeps
  `blk_in_ready` off the wire down the spine. The tile gate's enable is
  its own register. Setup went from -424.5 ps (S6) to -6.4 ps (S7).
- The scan ports stand beside the clocks at the spine's foot, and a
  register far from its clock leaf gets a buffer of its own, which took
  the ring reset synchronizer's branch off the clock slew list.
- The top's seven mutant survivors of run V11 were analysed: three now
  fail new checks of the top's bench written from the specification,
  and four change no port in a reachable state, by reasoning and probes
  (runs V11 and V12, record `top_mutant_tests.rst`).
- Power at TT on the final netlists with extracted parasitics: tile
  standby 3.51% of full load (run B13), 4K video on two tiles 13.66% of full load.
  The IR sum of both levels is 2.398% against 2.4%.
- RTL freeze at `34825f1`, declared here and in the specification,
  section 11. Coverage runs in CI. The later RTL changes each stand in a
  run record with the report line that asked for them; the last is the
  splitter's shared parking entry (record `top_route_fifth.rst`), from
  the size check of run S7.
- The top's size: 36,872 cells against 39,000 (S8). Each tile keeps one
  beat buffer in the splitter, and one parking entry serves all tiles in
  place of a second entry a tile; bench_block_cycles 19.42 against 20.
- The top's slew (no pin over 320 ps) and IR drop (1.828% on VSS with the
  tiles' power, against 2.0%) in run S8, with a flow slew limit of 220 ps
  and M6 straps twice as dense over the halo macros.
- Skew across levels: 97.8 ps at SS against 100 ps (`make top-skew` on
  runs B13 and S8).

## Open items

- Top: its whole sign-off run (run S8, `signoff run signoff/rfe_top.toml`)
  fails; each miss stands in `signoff/pending` with its figure and cause.
  - Setup misses by 33.6 ps at SS at one endpoint, `s_axis_tdata[58]` to
    the splitter's input slice; hold by 0.8 ps at FF at one endpoint,
    `s_axis_tdata[255]`, in both modes. The ECO's own timing read
    -30.9 ps with no faster flavour left.
  - Clock slew reaches 96.2 ps at one pin, `g_tile[7].halo_wr_ready`,
    which hangs with a halo macro unbuffered on a clock gate copy; the
    clock tree stage's far-register step treats only leaves driven by
    buffers.
  - ir, electrical and levels failed in S8 only as listed in record
    `top_route_fifth.rst`: ir and electrical on pending rows with nothing
    left under them (since removed), and levels because the tile's own
    run in the build folder was then run B12's. With run B13's in place,
    `--only power,ir,levels` gave 1.828% on VSS and passed levels; ir
    then failed only on the stale pending row.
  - record failed on figures that changed since the recorded run; no run
    has been recorded since.
- Flat timing of both netlists (`make flat-timing`): setup -50.6 ps at SS
  (TNS -132.9 ps); paths across the tile's edge meet with +1.7 ps. Hold
  +7.6 ps (SS) and +1.6 ps (FF).
- Four of the top's mutant survivors and the tile's eight stand, none
  reachable by a port test by reasoning and probes, not proof.
- Both levels are far above their planned cell counts.
- The top workload is run at 600 bits a block on 32-block stripes. At
  exactly 640 bits the link itself needs 20.04 cycles a received block
  (specification, section 6.2).
- The top on the floorplan of commit `978fa86` (record
  `top_route_sixth.rst`): placement +4.7 ps (P23), clock tree -16.4 ps
  with hold +2.1 ps at FF (C26), global route -29.8 ps at SS before
  repair, no overflow. The sign-off run S9 on it has not been made.
  The route stage's hold repair on global-route parasitics (408
  endpoints under its 10 ps margin) ran 92 minutes in the incremental
  global router and was stopped (R11). The stage now repairs the margin
  on placement parasitics and then the endpoints under zero on
  global-route parasitics: 150 s, setup -20.9 ps, hold +0.8 ps at FF
  at global route (R12, run by hand outside the build folder). R12's
  detailed route had not ended at the last update of this file (1
  violation left after about 140 minutes); the ECO, GDS, sign-off
  run and the project's scripts on this floorplan have not been run.
- The change to `flow/route.tcl` makes make route the tile again,
  though its commands for the tile are unchanged; the tile's figures
  here are those of run B13 before the change.
- CI passed 16 of 16 steps on a fresh clone of `44504e1` (`bash .ci/run`
  with an empty HOME, 3,143 s, on seven cores beside a tile route).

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

The stages were run with `THREADS=8` for the tile (run B13 was built
with 4 and again with 8, to the same figures) and 8 for every stage of
the top; a stage repeats exactly only at the same thread count. The
top's routing stage needs about 35 GB, so it cannot share a 48 GB machine
with a tile route.
