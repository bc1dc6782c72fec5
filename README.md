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

The routed top of run R13 (as signed off in run S9), drawn by
`make picture-top`: the eight tiles in two columns, the spine between
them.

The design is **not signed off** as a whole. The tile is: its whole
sign-off run ends in SIGNOFF PASS (run B13, with the clock balance step;
runs B11 and B12 before it). The top is routed and streamed to GDS from
make on its own clock distribution, against run B13's tile views, on the
floorplan that fixes the input stream's data registers beside their pins
and each tile's block slice beside the tile (runs P23, C27, R13, E8).
Its whole sign-off run (S9) misses setup by 17.5 ps at two endpoints,
output ready ports into clock gates' enables, hold by 1.1 ps at FF at
nine input-port endpoints, clock slew by 24.7 ps at one pin and port
skew by 2.7 ps at one register, as listed below; its record check fails
on stale recorded figures. Sign-off's DRC (355 sampled windows), LVS,
routing, IR drop, equivalence and the function checks pass in S9. The
project's skew script finds the top's registers 133.4 ps apart at SS
against 100 ps, and flat timing misses setup by 37.3 ps.

The top's figures below come from runs P23 to S9 and the project's
scripts on them, made on commit `491d971` with the tile's views and GDS
of run B13 held as they were (record `top_route_sixth.rst`, section
10), and `make power-top` and `ir-sum` on commit `1ab067e`; the SRAM clock buffer of commit `181d138` (record
`top_macro_clock.rst`) was tried to global route only and is not in
these figures. The tile's figures come from run B13, rebuilt with eight
threads on commit `44504e1` to the same figures and signed off again
there (record `top_route_sixth.rst`, section 7). The tile's routing
stage has not been run again since the route stage change of commit
`9d331ce`, which make now asks for. Rows that name earlier runs come
from earlier commits. runs/ records each run.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile throughput | at most 20 cycles a block | 17.45 | B13 sign-off, bench |
| Top throughput, eight tiles | at most 20 cycles a block | 19.42 (600-bit blocks) | S9, bench |
| Latency, last beat to first pixel | at most 24 cycles | 22 | B13 sign-off, bench |
| Tile sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 28 checks, setup +16.2 ps, hold +3.1 ps | B13 |
| Tile routing, DRC, LVS, RTL and netlist equivalence | clean | pass | B13 |
| Tile static IR drop | at most 0.4% | 0.341% (VSS), 0.282% (VDD) | B13 |
| Tile power, workload at TT | | 19.15 mW (sign-off), 21.19 mW (`make power-tile`) | B13 |
| Standby, enabled idle tile | at most 12% of full-load cell power | 3.51% (0.744 of 21.190 mW) | B13, `make power-tile` |
| Skew within a tile | at most 80 ps | 47.5 ps at SS, 43.7 ps at FF (core_clk; 162.2 ps in B12) | B13, `make tile-skew` |
| Port registers' skew, tile | signoff's bound (50 ps) | 28.4 ps | B13 |
| Top routed | routed, GDS | **1 router violation** (M2 spacing, a gate copy's clock net to VSS), no global-route overflow, GDS written by `make top-final` | R13 |
| Top timing, sign-off, func | setup and hold met | **setup -17.5 ps** (SS; 2 of 26,050 endpoints, `m_axis_tready[2]` to a clock gate copy's enable), **hold -1.1 ps** (FF; 9 endpoints, `s_axis_tdata[183]` to the input slice) | S9 |
| Top timing, sign-off, shift | setup and hold met | setup met; **hold -1.1 ps** at FF at the same input endpoints | S9 |
| Top clock slew at TT | at most 60 ps | **84.7 ps** at 1 clock pin, `g_tile[3].ram_ce`, on a leaf that also clocks a halo macro (96.2 ps in S8) | S9 |
| Port registers' skew, top | signoff's bound (50 ps) | **52.7 ps** at 1 of 1,579 port registers, `u_splitter.head[84]` | S9 |
| Top slew | at most 320 ps | no pin over (electrical passes) | S9 |
| Top LVS, DRC, equivalence, IR drop | clean, IR drop at most 2.0% | LVS, DRC (355 sampled windows) and equivalence pass; IR drop 1.834%, with the tiles' power | S9 |
| Skew, top registers | at most 100 ps | **133.4 ps** (core_clk), **128.9 ps** (ring_clk) at SS; 87.0 and 59.9 ps at FF | S9, `make top-skew` |
| Skew across levels | at most 100 ps | **133.4 ps** (core_clk, SS), 87.0 ps (FF); ring_clk **128.9 ps** (SS), 71.8 ps (FF) | S9, B13, `make top-skew` |
| Flat timing, both netlists and SPEFs | setup and hold met | **setup -37.3 ps** (SS; across the tile's edge **-21.0 ps**), hold +9.3 ps (SS), +0.6 ps (FF) | S9, B13, `make flat-timing` |
| Tile cells | about 27,000 (ceiling 54,000) | **49,665** | B10 synthesis |
| Top's own cells | about 13,000 (ceiling 39,000 in the sign-off's count) | 36,872, buffers and ties aside (39,559 in S7) | S9 |
| SLVT share | at most 32% | 8.89% of 514,601 cells (top 9.78%, tile 8.76%) | S9, B13, `make slvt-share` |
| Scan shift | every chain shifts | tile: 9 chains pass, a cut chain fails; top: 84 chains pass (2,174 cycles, S9) | `make scan-sim-tile`, `scan-sim-top` |
| Coverage | 90% of lines and branches | tile 96.78% / 96.04%, top 96.97% / 96.53% | B13, S9 |
| Mutants, tile | 26 of 30, 14 of 20 | 26 of 30, 16 of 20; the 8 survivors analysed, none reachable by a port test | B13, V10 |
| Mutants, top | 26 of 30, 14 of 20 | 29 of 30, 17 of 20; the same 4 survivors as S7, analysed, none reachable by a port test | S9, V12 |
| Full load, top and 8 tiles at TT | | 215.5 mW (top's own cells 46.0 mW, one tile 21.19 mW) | S9, B13, `make power-top` |
| 4K video on two tiles | at most 18% of full-load cell power | 13.84% (29.83 of 215.52 mW) | S9, B13, `make power-top` |
| IR sum of both levels | at most 2.4% at peak load | 2.175% (tile 0.341%, top 1.834%) | B13, S9, `make ir-sum` |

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
  comes ahead of it by the tile's insertion delay. After the tree, hold
  is met at both corners (+14.6 ps at SS, +2.1 ps at FF in run C27); the
  clock tree stage also repairs the reset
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
  standby 3.51% of full load (run B13), 4K video on two tiles 13.84% of
  full load (run S9). The IR sum of both levels is 2.175% against 2.4%
  (`make ir-sum` on runs B13 and S9).
- RTL freeze at `34825f1`, declared here and in the specification,
  section 11. Coverage runs in CI. The later RTL changes each stand in a
  run record with the report line that asked for them; the last is the
  splitter's shared parking entry (record `top_route_fifth.rst`), from
  the size check of run S7.
- The top's size: 36,872 cells against 39,000 (S8). Each tile keeps one
  beat buffer in the splitter, and one parking entry serves all tiles in
  place of a second entry a tile; bench_block_cycles 19.42 against 20.
- The top's slew and IR drop (runs S8 and S9), with a flow slew limit of
  220 ps and M6 straps twice as dense over the halo macros.
- The input stream's port paths into the splitter's input slice meet
  setup (S8's -33.6 ps path), since the slice's data registers are fixed
  beside their pins (record `top_route_sixth.rst`).
- The route stage's hold repair at the top runs in minutes: the margin on
  placement parasitics, then the endpoints under zero on global-route
  parasitics (runs R11 to R13).

## Open items

- Top: its whole sign-off run (run S9, `signoff run signoff/rfe_top.toml
  -j 8`) ends in SIGNOFF FAIL: 27 checks pass, slack and clocks are open,
  and record fails. Each miss stands in `signoff/pending` with
  its figure and cause.
  - Setup misses by 17.5 ps at SS at two endpoints: `m_axis_tready[2]`
    and `[1]` (-4.6 ps) into the enables of the output stream's gate
    copies. The port's delay counts from the registers' mean clock
    arrival, and a gate copy is clocked about 200 ps earlier. The ECO's
    own timing read -21.8 ps (run E8).
  - Hold misses by 1.1 ps at FF at nine input-port endpoints into the
    input slice's spare entry, in both modes.
  - Clock slew reaches 84.7 ps at one pin, `g_tile[3].ram_ce`, on the
    leaf that also clocks tile 3's high halo macro. Commit `181d138`
    gives each SRAM clock pin a buffer of its own; on placement
    parasitics that took the slowest clock pins from 76.7 ps to 46.1 ps
    (run C28), but it has been routed only to global route (R14).
  - Port skew 52.7 ps against 50 ps at `u_splitter.head[84]`, an input
    slice register at the die's south edge, clocked early.
  - record fails, since `runs/signoff.csv` still holds the top's figures
    of an early run (setup -769.7 ps); no whole run has been made with
    `--record` since. It stands in `signoff/pending`.
- The top's skew (`make top-skew`): 133.4 ps (core_clk) and 128.9 ps
  (ring_clk) at SS against 100 ps, within the top and across levels
  (97.8 ps and 66.2 ps in S8). On core_clk tile 5's output stream
  registers stand earliest and one of tile 7's latest; on ring_clk eight
  `ring_data` registers and the ring reset synchronizer come 120 ps
  ahead of the ring node. Not yet analysed to a flow change.
- Flat timing of both netlists (`make flat-timing`): setup -37.3 ps at SS
  on the same port path; across the tile's edge -21.0 ps, from tile 3's
  block slice flag `slice_busy` into the tile's parser, which the top's
  run with the tile's views does not see. Hold +9.3 ps (SS) and +0.6 ps
  (FF).
- The top's routing stage takes 3.0 hours on eight threads (R13), 2.7 of
  them in detailed routing, against 76 minutes for the stage on the
  floorplan before (R8), with no global-route overflow; the cause has
  not been found. One M2 spacing
  violation between a gate copy's clock net and VSS stood through the
  router's last iterations.
- The tile's routing stage has not been run again since the route stage
  change of commit `9d331ce`; make routes the tile again (about two
  hours), though its commands for the tile are unchanged. The top was
  built with make told to hold the tile's views and GDS as they were
  (record `top_route_sixth.rst`, section 10).
- Four of the top's mutant survivors and the tile's eight stand, none
  reachable by a port test by reasoning and probes, not proof.
- Both levels are far above their planned cell counts.
- The top workload is run at 600 bits a block on 32-block stripes. At
  exactly 640 bits the link itself needs 20.04 cycles a received block
  (specification, section 6.2).
- CI passed 16 of 16 steps on a fresh clone of `b24cc82` (`bash .ci/run`
  with an empty HOME, 2,615 s, on seven cores beside the top's power
  runs), and on `491d971` before it (2,874 s). The commits after
  `b24cc82` change only the documents and add the record row to
  `signoff/pending`; CI was not run on them.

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
