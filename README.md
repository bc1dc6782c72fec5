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

The routed tile of run B15, drawn by `make picture` (`scripts/layout_picture.py`):
registers coloured by unit, parser blue, decoders orange, store green,
window network red, lanes purple, ring node cyan, pins on the east edge.

![Routed top](doc/images/top_routed.png)

The routed top of run H7 with the swaps of run E20 (as signed off in
run S16), drawn by `make picture-top`: the eight tiles in two columns,
the spine between them.

Commit `e3c4588` changed the ring node, so that a stopped tile's ring
crossings finish while its clock is gated and the core copy of the ring
registers after a core reset comes only from a round that the ring
domain started after it had seen the core leave reset (record
`top_route_eleventh.rst`, sections 1 to 3). The tile has one output
more, `ring_pending`. On that RTL the tile was laid out again from an
empty build folder (run B15), and the top from its floorplan on (runs
P27 to E20, record `top_route_twelfth.rst`).

The **tile is signed off** on the current RTL: its whole sign-off run
ends in SIGNOFF PASS (run B15, 27 checks, setup +17.6 ps at SS, hold
+2.5 ps at FF).

The **top is signed off** on the current RTL: its whole sign-off run
ends in SIGNOFF PASS (run S16, 29 checks, setup +4.8 ps at SS, hold
+0.2 ps at FF, estimates on the paths to and from the halo macros). Two
flow changes made it route and close. The floorplan puts the halo
macros' M4 pins on M4 tracks (commit `cc232cc`): the `u_low` macros'
pins lay 12 nm off track, and the detailed router stopped with DRT-0206
on two of their clock pins (runs R19 to R21). The hold buffer stage
first sizes up the buffers and inverters of paths under 10 ps of setup
(`flow/eco_size.tcl`), and the top's last swap round keeps 30 ps of
hold reserve (commit `cc4b575`).

The tile's figures below come from run B15 and the project's scripts
on it, made on commit `e3c4588` from an empty build folder (sign-off
with the configuration of commit `9cdc288`). The top's figures come
from runs P27 to S16 and the project's scripts on them, made on commit
`cc4b575` (flat timing with the script of the commit that brings this
README); the top's synthesis and scan insertion, whose inputs did not
change, are those made for run P26 after B15.
runs/ records each run.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile throughput | at most 20 cycles a block | 17.45 | B15 sign-off, bench |
| Top throughput, eight tiles | at most 20 cycles a block | 19.42 (600-bit blocks) | bench, top function run on `e3c4588` |
| Latency, last beat to first pixel | at most 24 cycles | 22 | B15 sign-off, bench |
| Tile sign-off, whole run | SIGNOFF PASS | SIGNOFF PASS, 27 checks (record written by the run), setup +17.6 ps (SS), hold +2.5 ps (FF) | B15 |
| Tile routing, DRC, LVS, RTL and netlist equivalence | clean | pass (0 router violations) | B15 |
| Tile static IR drop | at most 0.4% | 0.353% (VSS), 0.331% (VDD) | B15 |
| Tile power, workload at TT | | 19.18 mW (sign-off), 21.26 mW (`make power-tile`) | B15 |
| Standby, enabled idle tile | at most 12% of full-load cell power | 3.53% (0.749 of 21.261 mW) | B15, `make power-tile` |
| Skew within a tile | at most 80 ps | 51.2 ps at SS, 36.7 ps at FF (core_clk) | B15, `make tile-skew` |
| Port registers' skew, tile | signoff's bound (50 ps) | 29.6 ps (SS) | B15 |
| Top layout on the current RTL | routed, signed off | routed clean (0 router violations in R22 and H7), SIGNOFF PASS (S16); placement +0.4 ps (P27), clock tree -24.0 ps at SS before the routing stage's repair (C34) | P27, C34, R22, H7, E20, S16 |
| Top routed | routed, GDS | **0 router violations** (R22 and H7, each detailed route to 0 in seven iterations), no global-route overflow, GDS written by `make top-final`; the sign-off's routing check reads 0 violations and its DRC passes on the 360 of 1,800 windows that it samples | R22, H7, E20, S16 |
| Top timing, sign-off, func (estimate) | setup and hold met | setup +4.8 ps (SS, tile 4's gate enable register into the band 2 copy of a clock gate, `_59430__b2r`), hold +0.2 ps (FF, the input port path `s_axis_tdata[37]` into `u_splitter.spare[73]`; +12.8 ps at SS) | S16 |
| Top timing, sign-off, shift (estimate) | setup and hold met | setup +571 ps at SS (tile 3's `ring_pending` into its synchronizer's first stage, a max-delay path); hold +0.2 ps at FF | S16 |
| Top clock slew at TT | at most 60 ps | 43.4 ps, at one of tile 5's output stream registers | S16 |
| Port registers' skew, top | signoff's bound (50 ps) | 25.7 ps at SS, `u_splitter.head[277]` | S16 |
| Top slew | at most 320 ps | no pin over (electrical passes; 255 ps at SS at worst) | S16 |
| Top LVS, DRC, equivalence, IR drop (IR drop an estimate) | clean, IR drop at most 2.0% | LVS, DRC (360 of 1,800 sampled windows) and equivalence pass; IR drop 1.792% (VDD), 1.761% (VSS), with the tiles' power | S16 |
| Skew, top registers | at most 100 ps | 62.2 ps (core_clk), 24.9 ps (ring_clk) at SS; 50.4 and 14.7 ps at FF | E20, `make top-skew` |
| Skew across levels | at most 100 ps | 76.8 ps (core_clk, SS), 54.1 ps (FF); ring_clk 53.2 ps (SS), 31.8 ps (FF) | E20, B15, `make top-skew` |
| Flat timing, both netlists and SPEFs (estimate) | setup and hold met | setup +4.8 ps (SS, between registers; the top's port paths +14.9 ps against the top's own reference, -5.7 ps as the flat session sets it), hold +1.5 ps (FF, an input port path against the top's own reference, +11.0 ps as read; +2.4 ps between registers, +5.3 ps across a tile's edge) | E20, B15, `make flat-timing` |
| Tile cells | about 27,000 (ceiling 54,000) | **50,176** after synthesis, 46,127 in the sign-off's count | B15 |
| Top's own cells | about 13,000 (ceiling 39,000 in the sign-off's count) | 35,554, buffers and ties aside (38,502 after synthesis) | S16 |
| SLVT share | at most 32% | 8.40% of 515,405 cells (top 6.95%, tile 8.62%) | E20, B15, `make slvt-share` |
| Scan shift, final netlists with the chain order files | every chain shifts | tile: 9 chains pass (2,174 cycles), a cut chain fails; top: 84 chains pass (2,174 cycles) | B15, E20, `make scan-sim-tile`, `scan-sim-top` |
| Coverage | 90% of lines and branches | tile 96.86% / 96.11%, top 97.19% / 96.59% | B15, top function run on `e3c4588` |
| Mutants, tile | 26 of 30, 14 of 20 | 26 of 30, 16 of 20; the same 8 survivors as V10 (one of them now in the capture condition without its flush term), analysed, none reachable by a port test | B15, V10 |
| Mutants, top | 26 of 30, 14 of 20 | 29 of 30, 17 of 20; the same 4 survivors as S7, analysed, none reachable by a port test | top function run on `e3c4588`, V12 |
| Full load, top and 8 tiles at TT, standard cells without the halo macros | | 216.3 mW (top's own cells 46.2 mW, one tile 21.26 mW); sign-off's own workload run 233.6 mW | E20, B15, `make power-top`; S16 |
| 4K video on two tiles | at most 18% of full-load cell power | 13.81% (29.88 of 216.34 mW) | E20, B15, `make power-top` |
| IR sum of both levels (estimate) | at most 2.4% at peak load | 2.145% (tile 0.353% + top 1.792%) | B15, S16, `make ir-sum` |

Rows marked (estimate) rest on models of the halo macros. The kit's
Liberty of `fakeram_256x128` and `fakeram7_256x32` is their only timing
view and holds one operating condition, typical at 0.7 V and 25 C. The
flow's stages, sign-off and `make flat-timing` read that table at the SS
and FF corners alike, with the macros' cell delays derated by 1.10 late
and 0.90 early (`constraints/rfe_top.sdc`). The top's setup and hold
figures, in both modes and flat, are therefore estimates on the paths to
and from the macros. The top's static IR drop, and with it the IR sum,
takes each halo macro at the specification's estimated power, 2.0 mW for
a `fakeram_256x128` and 0.8 mW for a `fakeram7_256x32`, which sign-off
adds to each instance (`[power.macro_mw]` in
`signoff/rfe_top.limits.toml`). The full-load and 4K video figures are
standard-cell power at TT and leave the macros out (record `power.rst`,
section 2), so they rest on neither.

## Closed

- Scan: chains stitched by the project's OpenDB script, one clock domain
  a chain, at most 1,200 flops a top-level chain, clock gates' test pins
  on scan_en, and a buffer on every scan input. The scan shift simulation
  passes through every chain of both levels and fails on a cut chain.
- The tile, signed off on the current RTL: SIGNOFF PASS on its whole
  run (run B15, from an empty build folder; runs B11 to B14 on earlier
  RTL). Its clock tree stage holds a balance step
  (`flow/tile_clock_balance.tcl`, record `tile_clock_balance.rst`). Its
  clock tree, routing, timing ECO, fill, GDS and views come from make.
  The views are written one corner a session from the routed database
  with its SPEF (`build/tile/9_final.lef`, `9_final_{SS,TT,FF}.lib`), and
  the tile's pin order file is `build/tile/rfe_tile.pins.tsv`. B15's
  route took 4,023 s on eight threads beside the top's placement.
- A stopped tile's ring crossings and the core copy after overlapping
  resets (commit `e3c4588`, record `top_route_eleventh.rst`): the six
  cases of the top bench's crossings run fail on the RTL before the
  change and pass on it, and both levels are signed off on it (B15,
  S16).
- The top's detailed route on the ring node change (record
  `top_route_twelfth.rst`): every signal pin of the `u_low` halo macros
  lay 12 nm off the M4 tracks, and the router stopped with DRT-0206 on
  two of their clock pins (R19 to R21). The floorplan moves each halo
  macro up by whole rows until its M4 pins are on tracks
  (`flow/macro_tracks.tcl`, which read 12 nm for all 267 pins of each
  `u_low` macro on the old floorplan); the route R22 then printed no
  DRT-0419 and ended with 0 violations.
- Setup after the top's swap ECO (-22.4 ps in E18, on a path whose cells
  were all SLVT): the hold buffer stage first tries each buffer and
  inverter of the paths under 10 ps one drive up, keeps a change that
  gains at the endpoint without breaking hold behind it, and legalises
  the resized cells with its buffers before routing the top again
  (`flow/eco_size.tcl`; 11 cells in H7, setup +4.8 ps routed). The
  top's last swap round keeps 30 ps of hold reserve, since its setup
  round judged a chain of hold buffers on their slack before any of them
  changed and took hold at FF to -6.8 ps (E19; +1.2 ps in E20).
- The top's scan shift on its final netlist with the chain order file:
  84 chains pass (run E20, `make scan-sim-top`).
- The top's own clock distribution (`flow/top_clock_tree.tcl`,
  `flow/top_clock_balance.tcl`): a trunk and H-trees over the spine's
  bands and the tile rows, each clock gate copied by band, roots padded so
  that the top's registers share one mean arrival and each tile's pin
  comes ahead of it by the tile's insertion delay. After the tree, hold
  is met at both corners (+16.4 ps at SS, +2.1 ps at FF in run C31); the
  clock tree stage also repairs the reset
  ports' removal in shift (record `top_route_third.rst`).
- The top's skew (`make top-skew` on runs E9 and E10): 74.3 ps (core_clk) and
  44.9 ps (ring_clk) at SS within the top, 90.6 ps and 48.6 ps across
  levels, against 100 ps (133.4 ps and 128.9 ps in S9). Registers more
  than 30 ps ahead of their clock's mean get a run of pad buffers of
  their own, an SRAM clock pin far from its leaf a buffer of its own,
  and a far register's buffer takes its leaf buffer's place in the tree
  (records `top_macro_clock.rst` and `top_route_seventh.rst`).
- The output ready ports' setup into the output streams' gate copies
  (-17.5 ps in S9): the hold repairs leave the nets from input ports to
  clock gates' enables alone (`flow/enable_paths.tcl`), so that their
  delay lands on the branches to the registers, and the flow times the
  ready port with 40 ps of its own margin. Setup is met in S10.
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
  standby 3.51% of full load (run B13), 4K video on two tiles 13.85% of
  full load (runs E9 to E17; 13.81% in E20). The IR sum of both levels
  is 2.145% against 2.4% (`make ir-sum` on runs B15 and S16; 2.176% on
  B14 and S15), an estimate (note under the targets).
- RTL freeze at `34825f1`, declared here and in the specification,
  section 11. Coverage runs in CI. The later RTL changes each stand in a
  run record with the report line that asked for them; the last is the
  splitter's shared parking entry (record `top_route_fifth.rst`), from
  the size check of run S7.
- The top's size: 36,872 cells against 39,000 (S8). Each tile keeps one
  beat buffer in the splitter, and one parking entry serves all tiles in
  place of a second entry a tile; bench_block_cycles 19.42 against 20.
- The top's slew and IR drop (runs S8 to S10), with a flow slew limit of
  220 ps and M6 straps twice as dense over the halo macros.
- The input stream's port paths into the splitter's input slice meet
  setup (S8's -33.6 ps path), since the slice's data registers are fixed
  beside their pins (record `top_route_sixth.rst`).
- Setup across the tiles' edges in flat timing (-18.8 ps into a clock
  gate's enable inside tile 4 and -7.5 ps into tile 3's parser in E9,
  +1.4 ps at worst in E10): the swap ECO holds the paths into the tiles'
  input pins to 50 ps of setup in the top's own timing, where flat
  timing read about 40 ps less (record `top_route_eighth.rst`).
- The route stage's hold repair at the top runs in minutes: the margin on
  placement parasitics, then the endpoints under zero on global-route
  parasitics (runs R11 to R13).
- The top's hold (-5.8 ps at FF at 27 endpoints in S12, tile output
  pins wired straight to the top's registers beside them): the hold
  buffer stage puts a buffer ahead of each endpoint under 2 ps, or 16 ps
  on a path launched at a tile's output pin, on the swap ECO's
  parasitics, each on free sites of its own two sites clear of every
  other cell and inside its register's fence, then routes the whole top
  again, and the swap ECO runs once more (runs H6 and E17, record
  `top_route_tenth.rst`). Sign-off read hold +2.4 ps and setup
  +12.9 ps in S15, and reads +0.2 ps and +4.8 ps in S16 after runs H7
  and E20, estimates on the macros' paths. Routing only the
  changed nets again stopped twice with DRT-1231 on a pin that the ECO
  had not touched (runs H2 and H3).
- Flat timing of both netlists with each level's SPEF (`make
  flat-timing` on runs B15 and E20) meets hold (+1.5 ps at FF) and setup
  (+4.8 ps at SS between registers), estimates on the macros' paths. It had missed hold by
  2.2 ps at FF on five tile output paths into the registers beside them
  (runs B13 and E13), which the top's timing read up to about 8 ps
  higher: the tile's Liberty view
  has one table an output arc, the late path's delay without derate, as
  OpenSTA's `write_timing_model` builds it, and the top reads it for
  early paths too (record `top_route_tenth.rst`, section 2). The hold
  stage now holds paths from a tile's output pin to 16 ps (10 ps
  before), and the swap ECO gives their capture registers a slower
  flavour while they stand under 10 ps (commits `f01a34b`, `731833f`).
- Flat timing's port paths are judged against the top's own reference
  register, as sign-off chooses it among the top's registers alone; the
  flat session's own reference lay inside a tile (section 6 of record
  `top_route_ninth.rst`).
- The stage reports (`make tile-reports`, `top-reports`) read each mode
  in a session of its own; with the shift SDC read after the func SDC in
  one session they had printed shift setup -4,838 ps on the routed top,
  where shift alone and sign-off read +818 ps (record
  `top_route_tenth.rst`, section 9).
- The tile's routing stage with the route stage changes of commits
  `9d331ce` and `cd9eda3`: run B14 reprints B13's figures at every stage.

## Open items

- The top's hold at FF stands at +0.2 ps in sign-off (S16), on the
  input port path `s_axis_tdata[37]` into `u_splitter.spare[73]`, and
  at +1.5 ps on the same path in flat timing. Flat timing reads the
  input port paths into the splitter at -5.7 ps of setup as its own
  session sets their reference; against the top's own reference, as
  sign-off takes it, they stand at +14.9 ps.
- The swap ECO (`flow/eco.tcl`) chooses all the cells of a setup round
  on their slack before any swap, so swaps along one path can together
  spend more hold than each cell's reserve. The top's last round covers
  it with a 30 ps reserve; the script itself is unchanged, since the
  tile's flow shares it and a change would rebuild the signed-off tile
  and the top after it.
- Flat timing counts apart the unannotated drivers whose nets have no
  load: 37 in E20 with B15 (four unloaded repair buffers in each tile,
  five unloaded clock buffers at the top), none with a load.
- The top's grid stage prints one PDN-0110 (no via between M5 and M6 on
  a 2 nm sliver of VDD at the west macro column's edge, between tile
  3's two macros); sign-off's grid and IR checks pass.
- The tile's stand-alone SDCs agree with the project's SDC on run B15
  (four checks, 1,949 figures in func and 1,269 in shift, 0.000 ps
  apart). The top's hand-off rules (`make top-views`, `handoff-sdc-top`)
  were first run on copies of the placed and clock-tree databases; on
  the routed top of run E20, `make handoff` passes, with the top's LEF
  and Liberty per corner and stand-alone SDCs that agree with the
  project's to 0.000 ps (8,805 figures in func and 4,789 in shift, at SS
  and FF alike). The written SDCs carry no comments, so the
  timing exceptions' reasons stand only in `constraints/*.sdc`, and they
  were read back only in OpenROAD.
- A second core reset that begins within about three ring cycles of the
  end of the first one's handshake can meet `core_down_seen` still high,
  so the core would leave it without the ring domain having seen it
  down (reasoning, not simulated). The copy is then taken from a round
  that the ring domain started after the first reset.
- The halo macros have no layout in the GDS, so the top's DRC and LVS
  cover the cells and tiles around their abstracts only.
- The tile's view hides how far its output paths' early delays lie
  below the late ones: a probe on run B14 found 10 to 12 ps on the data
  outputs and 50 to 117 ps on the single-bit flags (`blk_in_ready`,
  `pix_out_valid`, `halo_rd_restart` and others) at FF. The 16 ps
  margin covers the data paths, and flat timing shows the flags' hold
  met; the top's own hold figures on those pins stay optimistic by that
  much. A view with early tables of its own, read by the top for early
  paths, would close the gap at its source; it was not made.
- The top's routing stage takes 6,865 s on eight threads (R22; R18
  took 4,566 s), with no global-route overflow, and the hold stage,
  which routes the whole top again, 3,512 s on 14 threads (H7; H6 took
  2,702 s). Both detailed routes ended at 0 violations in seven
  iterations; the one M2 spacing violation of R13 to H6 did not recur.
- The swap ECO prints setup figures some 1,570 ps low between its
  rounds after certain swaps (runs E10, E14, E17), from the timing kept
  in the session; its final figures are computed again in whole and
  read as a fresh session does. The cause inside the incremental timing
  was not found.
- Four of the top's mutant survivors and the tile's eight stand, none
  reachable by a port test by reasoning and probes, not proof.
- Both levels are far above their planned cell counts.
- The top workload is run at 600 bits a block on 32-block stripes. At
  exactly 640 bits the link itself needs 20.04 cycles a received block
  (specification, section 6.2).
- CI passed 16 of 16 steps on a fresh clone of `b1ca3d3` (`bash
  .ci/run` with an empty HOME, on eight cores at the lowest priority,
  2,673 s), which holds the top's route changes and the flat timing
  script's change. The commits after `b1ca3d3` change the README and
  the run records only.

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
| `make top-hold` | the top's hold buffer stage (`flow/eco_hold.tcl`, settings in `flow/config/rfe_top_eco.tcl`): buffers on the swap ECO's parasitics, then the whole top routed again (about 2.2 hours on 14 threads) |
| `make top-post` | the swap ECO once more on the hold stage's routing, which the final stage reads |
| `make signoff` | every level rebuilt to GDS, both sign-off runs and the project's scripts (`scripts/signoff.sh`) |
| `make handoff` | the hand-off of both levels in `build/handoff`: each level's database, GDS, final netlist, SPEF, LEF abstract, Liberty model per corner (the top's from `make top-views`, one session a corner) and stand-alone SDCs per mode and sign-off corner, and the tile's pin order file; it fails on a missing file |
| `make handoff-sdc-tile`, `handoff-sdc-top`, `handoff-sdc-bad` | each stand-alone SDC (`flow/handoff_sdc.tcl`, written by `write_sdc`) read alone in a clean environment and compared with the project's SDC, path and port figures to 0.01 ps; the bad case must fail |
| `make tile-skew`, `scan-sim-tile`, `slvt-share`, `flat-timing`, `power`, `gds-cover-tile` | the project's own checks, each with a `-bad` target that must fail |
| `make picture` / `make picture-top` | the layout pictures in `doc/images` |
| `python3 tests/cases/gen_cases.py` | regenerates the test cases from the model |
| `signoff run signoff/rfe_tile.toml` | the whole sign-off of the tile (then `rfe_top.toml`) |

The stages were run with `THREADS=8` for the tile (run B13 was built
with 4 and again with 8, to the same figures, and B14 with 8) and 8 for
the top's stages up to its routing stage, 14 for its swap ECO, hold
stage and after (the swap ECO printed the same swaps on 8 and 14); a
stage repeats exactly only at the same thread count. The
top's routing stage needs about 35 GB, so it cannot share a 48 GB machine
with a tile route.
