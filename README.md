# Bateleur-RFE

Bateleur-RFE is the compressed Bayer raw decode and demosaic front end of a
phone camera SoC, implemented in ASAP7 at 1.0 GHz. Raw frames arrive from
DRAM as 8 x 8 blocks of DPCM residuals in adaptive Golomb-Rice codes on a
256-bit AXI4-Stream. The top (`rfe_top`) splits the stream across eight
hardened tiles (`rfe_tile`), each of which decodes one 256-block-column
stripe, demosaics it with gradient-corrected interpolation and sends RGB
pixels to the ISP on its own 128-bit AXI4-Stream. Sixteen SRAM macros at the
top hold the bottom rows of every block column for the next block row.

![Placed tile](doc/images/tile_placed.png)

The placed tile, drawn by `make picture` (`scripts/layout_picture.py`):
registers coloured by unit, parser blue, decoders orange, store green,
window network red, lanes purple, ring node cyan, pins on the east edge.

The design is **not signed off**: no whole `signoff run` has been made
yet. The state of every target is in the table below, and the open items
are listed after it. The figures come from the runs that each row names,
made on commits up to `5196c93`; runs/ records each one.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tile throughput | at most 20 cycles a block | 17.45 | tile bench, workload |
| Top throughput, eight tiles | at most 20 cycles a block | 19.25 (600-bit blocks) | top bench, workload |
| Latency, last beat to first pixel | at most 24 cycles | 22 | tile bench, latency |
| Tile placed at 1.0 GHz, SS, 5% OCV | slack no worse than -50 ps | +55.2 ps | runs T6 |
| Tile after clock tree, SS / FF hold | setup and hold met | +12.0 ps / +10.0 ps | runs B2 |
| Tile at global route | setup met | -45.7 ps, no overflow | runs B2 |
| Top placed at 1.0 GHz, SS, 5% OCV | slack no worse than -50 ps | +2.4 ps, TNS 0, 17 slew violations | runs P5 |
| Tile cells | about 27,000 (ceiling 54,000) | **49,984** | runs S1 |
| Top's own cells | about 13,000 (ceiling 26,000) | **37,433** | runs S1 |
| SLVT share | at most 32% | tile 10.1% placed, top 18.5% synthesized | runs T6, S1 |
| Tile floorplan | 2:1 at 56%, pins on the east edge | 79.8 x 159.8 um, 55.9% (synthesized cells with scan), 319 pins in order on the east edge | runs T6, floorplan check |
| Scan chains | at most 1,200 flops a chain | tile 8 core chains (longest 1,084) and 1 ring chain of 161; top 11 + 1 of its own | runs T6, floorplan check |
| Mutants, tile | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | signoff mutants |
| Mutants, top | 26 of 30, 14 of 20 | 28 of 30, 14 of 20 | signoff mutants |
| Skew | 80 ps in a tile, 100 ps across levels | not measured | |
| Static IR drop | 0.4% tile, 2.0% top at peak | not run | |
| Standby, enabled idle tile | at most 12% of full-load cell power | not measured | |
| 4K video on two tiles | at most 18% of full-load cell power | not measured | |
| DRC, LVS, whole sign-off | SIGNOFF PASS at both levels | not run | |

## Open items

- The top meets placed timing only after timing repair (run P5: +2.4 ps,
  from -61.7 ps in P4). Its last output stream stages are fenced at the
  spine's north end next to their ports, and 17 slew violations on long
  spine nets remain for the later stages' repair.
- Both levels are far above their planned cell counts, though under the
  locked ceilings that the size check applies (runs S1 says where the cells
  go).
- The tile has been routed globally but detailed routing, fill and GDS of the
  current placement, and every step after placement at the top, have not
  finished. No whole `signoff run` has been made, so DRC, LVS, parasitic
  timing, crossings, equivalence, gate simulation, coverage, power, IR drop,
  skew, standby and video figures are all still open.
- The project's power, IR-sum, SLVT, flat-timing and skew scripts are not
  all written yet (the skew and scan shift scripts exist).
- The top workload is run at 600 bits a block on 32-block stripes. At
  exactly 640 bits the link itself needs 20.04 cycles a received block, and
  a middle stripe emits one block fewer than it receives (runs S1 and the
  specification, section 6.2).
- Survivors of the mutant draws are listed in the run records; the tile's
  all-module draw has no margin left.
- CI takes about 45 minutes on a fresh checkout (run F1), over its
  20-minute aim, mostly in the tile's synthesis and placement and the two
  mutant checks.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, review table, integration notes (reStructuredText) |
| `model/` | bit-exact reference model in Python |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbenches of both levels, four-state and scan benches, halo macro models |
| `tests/` | model tests and generated test cases (`tests/cases/gen_cases.py`) |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD stages, settings by level, OpenDB scripts |
| `scripts/` | CI steps, floorplan and scan check, skew and scan shift scripts |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `runs/` | run table and run records |

## Tools

The flow needs the `signoff` command (the project's sign-off), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3.11 with
numpy and pytest, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`.

## Use

| Command | Result |
|---|---|
| `make ci` | the CI steps of `scripts/ci.sh` (the test command), with a closing `N passed, N failed` line |
| `make tile` / `make top` | each level through placement, saved after every stage under `build/` |
| `make tile-final` / `make top-final` | clock tree, routing, fill and GDS |
| `python3 tests/cases/gen_cases.py` | regenerates the test cases from the model |
| `signoff run signoff/rfe_tile.toml` | the whole sign-off of the tile (then `rfe_top.toml`) |
