# Sherman-DUC

Sherman-DUC is the sixteen-channel digital up-converter of a direct RF-sampling transmitter, built as an ASAP7 hard
macro at 1.0 GHz. Each channel takes complex baseband at 500 MS/s (16-bit I and Q) and delivers two real 14-bit
samples per cycle to its DAC serializer, through two half-band interpolators, a two-lane NCO and mixer, and a
bypassable inverse-sinc FIR. Sixteen copies of the hardened tile `duc_tile` sit in two rows of eight around the top
`sherman_duc`, which holds the AHB-Lite register interface, the configuration chains, and sync and reset
distribution.

![sherman_duc routed: sixteen tiles, top logic at north centre, PLL keep-out at south centre](runs/images/r10_top_final.png)

**The design is not yet declared signed off.** `make signoff` ended with SIGNOFF PASS at both levels and with every
one of the project's scripts passing (r10). It ran in a build folder whose stages were already built by the same
targets, the tile from an empty folder (r09) and the top from synthesis (r10), so it rebuilt nothing. The run from
a clean checkout that sign-off calls for has not been made. The RTL is frozen, and the outline below is final. The
table gives what has been measured, with the run that gave each figure. Runs are recorded in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| throughput, top | 32 DAC samples per cycle | 32 | top bench `+test=workload`, r10 |
| throughput, tile | 2 DAC samples per cycle | 2 | tile bench `+test=workload`, r09 |
| extra latency | at most 22 cycles, equal on all channels | 18 on every channel | top bench `+test=workload`, r10 |
| tile cells | about 27,000 | 26,927 after synthesis, 27,507 placed, 28,629 routed | r09 |
| top's own cells | about 10,000 | 7,803 after synthesis, 8,490 placed, 8,987 routed (without taps and fill) | r10 |
| compute clock 1.0 GHz at SS, 5% OCV | setup slack ≥ 0 | tile +20.7 ps, top +92.1 ps, flat +36.8 ps | r09, r10 |
| hold at FF | hold slack ≥ 0 | tile +0.36 ps, top +11.9 ps, flat +11.9 ps | r09, r10 |
| tile-to-tile hold margin | at least 100 ps | 152.6 ps at FF, flat, worst of 1,036 hops | r10 |
| clock skew and insertion | 100 ps and 590 ps block-wide | 60.9 ps and 450.3 ps at SS over 57,363 registers | r10 |
| SLVT share | at most 35% of cells | 0% (LVT 31.5%, RVT 68.5% of 467,051 cells) | r10 |
| tile utilization | 58% at RTL freeze | 57.7% placed, 61.1% routed, of 64.368 × 110.16 um | r06, r09 |
| static IR drop | 0.5% tile, 2.5% top | tile 0.15%, top 2.31% (VDD), 1.62% (VSS) | r09, r10 |
| DRC, LVS | no error beyond a stock block's | tile 0 and pass, top 0 (349 of 1,742 windows) and pass | r09, r10 |
| power | none set (the plan's estimate of about 12 mW a tile sized the IR budget) | 20.85 mW a tile, 337.6 mW for the block (TT, workload); the top's drop was judged at this measured power | r09, r10 |
| straight channel crossings | zero exceptions | 1,036 hops, 0 exceptions | r10 |
| scan | every chain shifts | 4 tile chains and all 34 block chains | r10 |
| four-state reset | no control output unknown after reset | 20 items pass on both synthesized netlists | r10 |
| RTL coverage | 90% lines and branches | tile 100% and 100%, top 100% and 98.5% | r09, r10 |
| die | | 661.230 × 250.020 um (165,320 um²) | r10 |

## RTL freeze

The RTL was frozen with the runs r09 and r10. No report of those runs called for an RTL change: both levels meet
setup and hold at every corner in both modes, and flat timing across the hierarchy agrees. The tile outline is
64.368 × 110.16 um, set from 58% utilization of the placed cell area, and the die that follows is
661.230 × 250.020 um. The specification derives both.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `model/` | bit-exact NumPy model and coefficient design; writes `rtl/duc_coeff_pkg.sv` and `tests/cases/` |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking benches of the tile and the top |
| `flow/` | constraints by mode, ORFS synthesis settings, and the project's own openroad stages |
| `signoff/` | sign-off configurations; the `.limits.toml` files are the specification's |
| `runs/` | run table and run records |

## Tools

The project needs the installed `signoff` command, which is its sign-off, with Yosys (read_slang built in),
OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Verilator, Icarus Verilog,
KLayout and Python 3 with NumPy.

## Test

```
make ci
```

This runs the model's self-checks, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile
and the top through placement with their constraint and floorplan checks, and `signoff run --early` on both placed
databases. `.ci/run` installs what it needs and calls it.

Other targets: `make tile-final` and `make sherman_duc-final` build each level to its routed database and GDS,
`make xcheck` runs the four-state reset check and `make scan-check` shifts every scan chain of the netlists, and
`make measure` runs the straight-crossing, threshold-share, clock-tree and flat-timing scripts. `make signoff`
builds every level from a clean checkout to GDS and runs `signoff` at both levels and all of these scripts; it takes
hours and runs outside CI.
