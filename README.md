# Sherman-DUC

Sherman-DUC is the sixteen-channel digital up-converter of a direct RF-sampling transmitter, built as an ASAP7 hard
macro at 1.0 GHz. Each channel takes complex baseband at 500 MS/s (16-bit I and Q) and delivers two real 14-bit
samples per cycle to its DAC serializer, through two half-band interpolators, a two-lane NCO and mixer, and a
bypassable inverse-sinc FIR. Sixteen copies of the hardened tile `duc_tile` sit in two rows of eight around the top
`sherman_duc`, which holds the AHB-Lite register interface, the configuration chains, and sync and reset
distribution.

![sherman_duc routed: sixteen tiles, top logic at north centre, PLL keep-out at south centre](runs/images/r20_top_final.png)

**Release 1.0.2 is signed off.** `make signoff`, run once as one command from a clean checkout of commit `569d18d`
into an empty build folder (run r20), rebuilt both levels to GDS, built the hand-off views, gave SIGNOFF PASS at
both levels, the check that the committed views equal the rebuilt ones included, and every project script passed,
flat timing across the hierarchy among them. Release 1.0.2 is commit `569d18d` with the documents and run records that follow it. Release 1.0.1 is tagged `v1.0.1` (run r15) and release 1.0
`v1.0` (run r12). Every figure below is from r20 unless its row names another run, and the picture is of r20's
layout. Runs are recorded in `runs/`. The tile power work of runs r16 and r17 (clock clusters, RVT flops, hop
budgets) is recorded there but is not in the flow, which builds release 1.0.1's tile.

| target | specification | measured (r20) |
|---|---|---|
| throughput, top | 32 DAC samples per cycle | 32 (top bench, sustained workload) |
| throughput, tile | 2 DAC samples per cycle | 2 (tile bench, sustained workload) |
| extra latency | at most 22 cycles, equal on all channels | 18 on every channel |
| tile cells | about 27,000 | 26,927 after synthesis, 27,507 placed, 28,629 routed |
| top's own cells | about 10,000 | 9,180 after synthesis, 10,299 routed (without taps and fill) |
| compute clock 1.0 GHz at SS, 5% OCV | setup slack ≥ 0 | tile +20.7 ps, top +52.0 ps, flat +36.5 ps |
| hold at FF | hold slack ≥ 0 | tile +0.36 ps, top +12.9 ps, flat +12.7 ps |
| scan shift at 100 MHz | setup and hold slack ≥ 0 | tile +9,020.7 and +0.36 ps, top +620.8 and +12.9 ps |
| tile-to-tile hold margin | at least 100 ps | 152.6 ps at FF, flat, worst of 1,036 hops |
| clock skew and insertion | 100 ps and 590 ps block-wide | 38.3 ps and 450.4 ps at SS over 57,477 registers |
| SLVT share | at most 35% of cells | 0% (LVT 31.6%, RVT 68.4% of 468,363 cells) |
| tile utilization | 58% at RTL freeze | 57.7% placed, 61.1% routed, of 64.368 × 110.16 um |
| static IR drop | 0.5% tile, 2.5% top | tile 0.26% (VDD) and 0.31% (VSS) fed at the top's stacks, top 2.31% and 1.62% |
| DRC, LVS | no error beyond a stock block's | 0 at both levels, LVS pass at both levels |
| power | none set (the plan's estimate of about 12 mW a tile sized the IR budget) | 20.85 mW a tile, 337.9 mW for the block (TT, workload); both drops were judged at this power |
| straight channel crossings | zero exceptions | 1,036 hops, 0 exceptions |
| scan | every chain shifts | 4 tile chains and all 34 block chains |
| four-state reset | no control output unknown after reset | 20 items pass on both synthesized netlists |
| RTL coverage | 90% lines and branches | tile 100% and 100%, top 100% and 98.5% |
| outline | frozen at RTL freeze | tile 64.368 × 110.16 um (7,091 um²), die 661.230 × 250.020 um (165,321 um²) |

The block-wide clock figures and the flat slacks come from the project's scripts, which time both netlists with
each tile's parasitics. The tile and top figures come from each level's own sign-off run, in which the top reads
the tiles by their Liberty views.

## Release 1.0.2

Release 1.0.2 changes the top logic's configuration path and nothing else. The chain master delays a write to the
tile at chain position p by 3 − p cycles, so that every write reaches its shadow register at the same edge on every
tile, whatever the spacing of `sync`. A completed write enters the FIFO two `hclk` edges later, and only if the
`hresetn` synchronizer saw `hresetn` high at the completing edge. STATUS bit 1 counts a write as busy from its
completing edge. The specification (sections Landing, and Fabric reset and the FIFO) and the interface manual give
the behaviour and its bounds at the ports, and the design review's rows C1 to C6 cover the landing mechanism. The
top bench tests it in `sync_held`, `hresetn_cut` and `status_busy`. The tile is release 1.0.1's, which r20 rebuilt
byte for byte.

## Release 1.0.1

Release 1.0.1 replaces the hand-off timing models, which in release 1.0 read up to 42.9 ps more slack at the macro's
inputs than the macro's own sign-off (see Hand-off views). The layouts did not change. The top's sign-off reads the
tiles through the new models, so its setup slack at SS moved, while its other figures equal r12's. r13, the development run of this release, was made in a copy of
r12's build folder. Its top came out different from the clean build's, so r15 replaced the block's models that r13
had committed.

| target | specification | release 1.0 (r12) | release 1.0.1 (r15) |
|---|---|---|---|
| compute clock 1.0 GHz at SS, top | setup slack ≥ 0 | +75.6 ps | +51.7 ps (baseband input `bb_q[112]` into tile 7, now timed with the tile's derated setup arc) |
| hold at FF, top | hold slack ≥ 0 | +12.2 ps | +12.2 ps |
| scan shift, top | setup and hold slack ≥ 0 | +592.7 and +12.2 ps | +592.7 and +12.2 ps |
| timing models against sign-off | at most 3 ps more slack, at most 25 ps less | up to 29.1 ps more (tile) and 42.9 ps more (block) | tile -1.3 to +2.4 ps, block -11.4 to +1.5 ps |

## Hand-off views

`make handoff` builds the views of both levels from the final databases into `build/handoff/duc_tile/` and
`build/handoff/sherman_duc/`. `make signoff` builds them too.

| view | files |
|---|---|
| layout | `NAME.gds` (the block's holds the tiles' layout) |
| abstract | `NAME.lef`: pins, supply pins (M5 in the tile, M9 at the top), every occupied layer obstructed |
| timing | `NAME_ss.lib`, `NAME_tt.lib`, `NAME_ff.lib` for late analysis and `NAME_ss_early.lib`, `NAME_tt_early.lib`, `NAME_ff_early.lib` for early analysis: clock propagated, inner derates in the check arcs, scan arcs included |
| netlist | `NAME.v`; the block's holds sixteen instances of `duc_tile` |
| parasitics | `NAME.spef`, the final extraction |
| constraints | `NAME_func.sdc`, `NAME_shift.sdc`, each mode as signed off |
| pin map | `NAME_pins.csv`: name, direction, clock domain or mode, layer, centre, edge and budget of every pin |

The LEF, Liberty and pin map of both levels are also committed under `views/`, and each whole sign-off run holds
them equal to the ones just built. The integration notes give the outline, clocking, resets,
budgets, scan, supply and layers as the chip sees them.

Each corner has a late timing model (`NAME_ss.lib`) and an early one (`NAME_ss_early.lib`), which the chip reads as
its minimum library. The setup and hold arcs hold the macro's inner 5% derates, and the integration notes
(section Timing models) say which derates, uncertainty, drivers and loads the chip applies. `make
check-tile-model` and `make check-block-model` time each model alone against its level's own sign-off, port group
by port group, in both modes at SS, TT and FF, and fail when a model reads more than 3 ps more slack than sign-off
or more than 25 ps less. In r20 the tile's models read -1.3 to +2.4 ps from sign-off and the block's -11.6 to +1.4 ps.
Release 1.0's models fail these checks in r15: they read up to 29.1 ps more slack than sign-off in the tile (88 of
96 groups fail) and 42.9 ps in the block (74 of 84), by `make check-tile-model-1.0` and `make
check-block-model-1.0`.

## Not run or not judged

- DRC reads the windows that `signoff` draws, 36 of 84 in the tile and 349 of 1,742 at the top in each run. On
  r12's layouts, five draws each passed, covering 79 of the tile's 84 windows and at least 1,022 of the top's 1,742
  (59%, weighted to dense wiring). r15 repeated those layouts, and its draws passed too, uncounted. r20's top
  differs from them in the top logic's region, and only the one default draw of each level was read on it. The
  rest, most of the keep-out and the die's side margins among them, was not read. Markers in rules that stock ASAP7 blocks also break are not judged.
- ASAP7 has no antenna rules and no LVS deck. LVS traces the layout's metal and vias to every cell pin and extracts
  no device. The flow's own `make lvs` was not used.
- IR drop is static, from ideal sources, with activity from a simulation without cell delays. No dynamic drop,
  electromigration or crosstalk analysis was run.
- The synchronizers were checked for structure and in simulation. No MTBF figure was computed. That the
  `hresetn` assertion reaches the FIFO's pointer only through the commit stages and a synchronizer rests on the
  RTL's structure and on reasoning; metastability is not simulated.
- The scan chains were shifted in simulation. No test patterns or fault coverage were produced.

## RTL freeze

The RTL was frozen with r09 and r10. The tile's RTL last changed in commit `c83711b`, and the top's in `a0bf060`,
the configuration-path repairs of release 1.0.2. The tile outline is 64.368 × 110.16 um,
set from 58% utilization of the placed cell area, and the die that follows is 661.230 × 250.020 um. The
specification derives both, and the sign-off limits hold them as goals.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `model/` | bit-exact NumPy model and coefficient design; writes `rtl/duc_coeff_pkg.sv` and `tests/cases/` |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking benches of the tile and the top |
| `flow/` | constraints by mode, ORFS synthesis settings, and the project's own openroad stages |
| `signoff/` | sign-off configurations; the `.limits.toml` files are the specification's |
| `runs/` | run table, run records and `signoff.csv`, the recorded sign-off figures |
| `views/` | committed hand-off views: LEF, Liberty and pin map of both levels, generated by `make handoff` |
| `tests/` | vectors from the model, the scan and four-state checks, and the planted faults of the sign-off runs |

## Tools

The project needs the installed `signoff` command, which is its sign-off, with Yosys (read_slang built in),
OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Verilator, Icarus Verilog,
KLayout and Python 3 with NumPy. Thread counts are pinned (four, six for the tile's detailed routing and eight for
the top's), because the flow repeats exactly only at fixed counts. The top reads the routed tile's LEF and Liberty
views from the tile's build folder (`build/flow/duc_tile/views/`). `flow/sherman_duc.mk` sets their names, which no
environment variable overrides, and `make sherman_duc-routed-views`, which `make signoff` runs before the top, fails
when any of them is another file. Both levels are synthesized from the checkout's root, so the netlists name their
sources as `rtl/NAME.sv`. In r20 no database, netlist, parasitics, GDS or view held the checkout's path.

## Test

```
make ci
```

This runs the model's self-checks, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile
and the top through placement with their constraint and floorplan checks, and `signoff run --early` on both placed
databases. `.ci/run` installs what it needs and calls it.

Other targets: `make tile-final` and `make sherman_duc-final` build each level to its routed database and GDS, `make
xcheck` runs the four-state reset check and `make scan-check` shifts every scan chain of the netlists, and `make
measure` runs the straight-crossing, threshold-share, clock-tree and flat-timing scripts, and `make handoff` builds
the hand-off views. `make signoff` builds every level from a clean checkout to GDS, checks the feed points of both
sign-off configurations against the power grid (`make check-sources`), builds the hand-off views, runs `signoff` at
both levels, checks both timing models against their sign-off, and runs all of these scripts. It took 1 h 59 min on
15 cores (r20) and runs outside CI. Each check that the project writes has a target or a sign-off fault on which it
is seen to fail: `make xcheck-short-reset`, `make scan-check-broken`, `make measure-crossings-moved`, `make
check-sources-edited`, `make check-block-model-cut-arc`, `make
sherman_duc-routed-views SHERMAN_DUC_TILE_LIB_SLOW=build/flow/sherman_duc/views/duc_tile_slow.lib`, and `make
check-tile-model-1.0` and `make check-block-model-1.0`, which check release 1.0's models.
