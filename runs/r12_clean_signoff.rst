r12: sign-off from a clean checkout, and release 1.0
=====================================================

``make signoff`` ran once, as one command, in a fresh clone of commit ``98bfa66`` whose ``build/`` was linked to a
new, empty folder, at the pinned thread counts (four, six for the tile's detailed routing, eight for the top's). It
rebuilt both levels from RTL to GDS, checked the feed points of both sign-off configurations, built the hand-off
views, ran ``signoff`` at both levels, checked both timing models against their sign-off, and ran every script of
the project. It started at 15:42 and ended with exit status 0 after 5 h 12 min on 15 cores.

Commit ``98bfa66`` differs from r11's ``b738b98`` (:doc:`r11_clean_signoff`) by the hand-off views and their
scripts, the ``[[rebuilt]]`` and ``[[fault]]`` entries of both sign-off configurations, the moved-tile crossing
check, and r11's views and records. No input of a flow stage changed. This machine ran about twice as slowly as
r11's, which is why the stages took longer.

Stages
------

=====================================================  ===========
stage                                                  wall time
=====================================================  ===========
tile synthesis, floorplan, pins, grid                  3 min 54 s
tile placement, clock tree, global route               18 min 1 s
tile detailed route                                    1 h 24 min
tile ECO, final, GDS, views, path report               7 min 14 s
top synthesis to global route                          5 min 30 s
top detailed route                                     48 min 50 s
top final and GDS                                      4 min 14 s
feed-point check and hand-off views                    6 min 8 s
``signoff run signoff/duc_tile.toml``                  10 min 39 s
``signoff run signoff/sherman_duc.toml``               1 h 11 min 27 s
timing models and the project's scripts                50 min 2 s
=====================================================  ===========

The stage times come from ``reports/runtime.txt`` of each level and of the hand-off views, the others from the
times at which each step's output was written. From the tile's sign-off run on, both ``--release`` runs below ran
beside ``make signoff`` on the same build folder, each with its own output folder.

Final lines
-----------

::

    SIGNOFF PASS duc_tile: 30 passed; not applicable: frozen, macros, antenna, levels
    SIGNOFF PASS sherman_duc: 32 passed; not applicable: frozen, antenna

The checks of the timing models and the project's scripts, in the order in which ``make signoff`` ran them::

    check-tile-model   pass: build/handoff/duc_tile agrees with build/signoff/duc_tile/timing in every port group
    check-block-model  pass: build/handoff/sherman_duc agrees with build/signoff/sherman_duc/timing in every port group
    xcheck             20 passed, 0 failed
    scan-check         42 passed, 0 failed
    crossings          11 passed, 0 failed
    vt-share            9 passed, 0 failed
    clock tree         15 passed, 0 failed
    flat timing        28 passed, 0 failed

Both runs compared the lock (``PASS lock 2 of 2``) and passed ``goals``, which hold the frozen outline: 7,090.78 um²
against 7,091 for the tile and 165,320.7 um² against 165,321 for the die. ``rebuilt`` passed at both levels (5 of
5): the committed LEF, Liberty models and pin maps, taken from r11, equal those that r12 built. ``faults`` passed at
both levels: the tile's run caught ``open_scan_in`` and ``short_reset``, the top's those two and ``moved_tile``.

Figures
-------

Every figure of r12 equals r11's. The tile's figures also equal r09's. The views that r12 built equal r11's line for
line, the Liberty models of the top at SS, TT and FF included, although r12 ran in a folder of another name.

==========================================  ==================  ==================
figure                                      r09 and r10         r11 and r12
==========================================  ==================  ==================
tile setup, func SS                         +20.7 ps            +20.7 ps
tile hold, func FF                          +0.36 ps            +0.36 ps
top setup, func SS / TT / FF                +92.1 / +265.9 /    +75.6 / +258.0 /
                                            +311.3 ps           +320.7 ps
top hold, func SS / TT / FF                 +37.6 / +21.2 /     +37.9 / +21.8 /
                                            +11.9 ps            +12.2 ps
top setup, shift SS / TT / FF               +572.5 / +699.6 /   +592.7 / +714.6 /
                                            +770.1 ps           +782.0 ps
flat setup SS, hold FF (func)               +36.8, +11.9 ps     +36.9, +12.2 ps
worst tile-to-tile hop, hold at FF          152.6 ps            152.6 ps
block-wide skew and insertion at SS         60.9, 450.3 ps      40.2, 448.2 ps
top's own registers at SS, mean             375.9 ps            390.1 ps
tile clock pins at SS                       223.7 to 226.1 ps   224.7 to 227.7 ps
static drop, tile                           0.15%               0.26% VDD, 0.31% VSS
static drop, top                            2.31%, 1.62%        2.31%, 1.62%
power, tile and block (TT)                  20.85, 337.6 mW     20.85, 337.5 mW
top's own cells, routed                     8,987               9,025
==========================================  ==================  ==================

Shift-mode hold equals func hold at each level, since the same paths bind. The top of r11 and r12 differs from
r10's (:doc:`r11_clean_signoff`); ``runs/signoff.csv`` holds r11's figures for the top, which are r12's, and r09's
for the tile.

The tile drop rose from r09 because its sign-off now feeds the straps where the top's stacks land (below).

Drop between the top's feed points
-----------------------------------

The tile's sign-off configuration fed its ``ir`` check along the whole length of the M5 straps, while the top
feeds them only where its via stacks land, one rail every 10.72 um. ``flow/sherman_duc/tile_sources.tcl`` now reads
those stacks from the top's power-grid database, turns each into the tile's own coordinates (mirrored for MY
tiles) and fails unless all sixteen tiles get the same points::

    sherman_duc: VDD: 120 stacks on each of 16 tiles, the same in all
    sherman_duc: VSS: 132 stacks on each of 16 tiles, the same in all

Eight tiles are R0 and eight MY. Fed at those points, the tile drops 0.26% on VDD and 0.31% on VSS, against the
tile's 0.5%::

    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 120 points of power.sources; VSS at the 132 points of power.sources

The grid needs no change. With the top's own drop, the rails reach 2.57% (VDD) and 1.93% (VSS) of the 3%.

Feed-point copies
-----------------

Both sign-off configurations hold a copy of the feed points, the top's bumps and the tile's stacks, since a
configuration cannot read a built file. ``make check-sources`` compares each copy with the power grid's own output
and fails on any difference. It runs in CI and in ``make signoff``. ``make check-sources-edited`` moves the first
bump of a copy by 0.1 nm and fails as it should::

    FAIL build/checks/sources_edited.toml VDD: 864 points against 864 generated; 1 missing, 1 not generated

Registers timed in shift
------------------------

With ``scan_en`` held at 1, OpenSTA passes no clock through a clock gate, which left registers unclocked in the
flat timing script. Sign-off does not share this. Its timing results count the same clock pins, timed checks and
scan hops in both modes at each level, so the shift constraints stand as they are.

===========  =====  ==========  ================  ===============  =========
level        mode   clock pins  setup checks, SS  hold checks, FF  scan hops
===========  =====  ==========  ================  ===============  =========
duc_tile     func   3,566       7,134             7,134            --
duc_tile     shift  3,566       7,134             7,134            --
sherman_duc  func   1,502       4,763             4,710            32
sherman_duc  shift  1,502       4,763             4,710            32
===========  =====  ==========  ================  ===============  =========

At the top, the 1,502 clock pins are the top's 1,486 registers and the sixteen tiles' ``clk`` pins. The 32 scan
hops are those from a north tile's ``scan_out`` to the south tile's ``scan_in``, each timed for setup at SS and hold
at FF in both modes (worst in shift: +9,469.0 ps setup, +184.1 ps hold).

DRC windows
-----------

``drc`` reads a sample of 10 um windows, which the command draws with a preference for those that hold more signal
wire. Further draws were run with ``--seed``, each with its own ``--out``, on r12's layout (the same GDS, by its
SHA-256 in each draw's report.json, as the sign-off run read). ``flow/check/drc_windows.py`` placed each draw's
windows on the die's grid by the position of their shapes (M5 for x and M2 for y, else all layers) and counted the
union.

==============  ====================  ============  ======  ===============================  ==============
level           draw                  windows       DRC     stock markers, not judged        windows so far
==============  ====================  ============  ======  ===============================  ==============
duc_tile        default (r12)         36 of 84      pass    47,211 in 13 rules               36
duc_tile        seed 1                36            pass    44,285 in 13 rules               58
duc_tile        seed 2                36            pass    46,142 in 12 rules               70
duc_tile        seed 3                36            pass    45,836 in 13 rules               75
duc_tile        seed 4                36            pass    44,140 in 13 rules               79
sherman_duc     default (r12)         349 of 1,742  pass    330,948 in 17 rules              at least 341
sherman_duc     seed 1                349           pass    333,062 in 17 rules              at least 576
sherman_duc     seed 2                349           pass    328,188 in 17 rules              at least 759
sherman_duc     seed 3                349           pass    318,899 in 17 rules              at least 910
sherman_duc     seed 4                349           pass    330,811 in 17 rules              at least 1,022
==============  ====================  ============  ======  ===============================  ==============

No rule that the command judges had a marker in any draw. Every top draw reported its stock markers in the same 17
rules, most of them in V2.M3.AUX.2 (about 160,000) and V4.M5.AUX.2 (about 104,000). At the top, telling windows apart
by the position of their shapes put up to 10 of a draw's 349 windows on the place of another, so the top's union is
a lower bound. The top's seeds 2 to 4 ran side by side, five cores each, in 88 to 91 minutes (5,305 to 5,464 s), and
the tile's seeds 3 and 4 side by side, seven cores each, in 8.5 minutes.

The tile's five draws covered 79 of its 84 windows and the top's five at least 1,022 of its 1,742 (59%). Each draw
adds fewer new windows than the one before, as a draw that favours dense wiring would. The top's windows that were
read are marked below, north at the top, from ``flow/check/drc_windows.py sherman_duc`` over the five folders. The
large unread area at the south centre is the keep-out, which holds no cell and no wire below M6, and the first and
last columns lie mostly in the 9 um margins at the die's west and east edges::

    .###########.##.####.#..#############.##################..####.###.
    .#.##.###.#.###.#####.#.#############.#.##.#...#...########.###.###
    .#..#..#.##...#####.##.##.###.#########.#..###..#..######.###.#.##.
    .#.##.###.###.#.#.#.#..#.#.##.#######.#####.#####.#.####.##..##..#.
    .######..#..##.#.#.#..#.##.#.########.#...#...#####..#.###..######.
    ..#.##.##.#.##..#.###..#....##.#.####...##.###.###.##..##.###..###.
    .###.##.#...####.#.##..#.#...#...##.#..#.###..#.#...####..##..#.#..
    .#.###..####...##..#.#.##.##.#.#####.#..####.#.##.#.#..#.##.######.
    .#.###...##.#......##..#...##.#####.#..##..#.#.#..###..##..###.##..
    .#....#..##..#.#.##..#..#.####.####.##.#..##.##..##.##.##..#.#...#.
    .##.##..##.##.#....###.#...#.#########.####..##.###.##..#..##...#..
    .#...#....####..###..#.##.#..########..#.###.#####.##.########..##.
    .##...#####.#.###.#########.#################..#######.###.###.###.
    .##.#.####..#.#.###.##.##.##.########.####.#.#..####.#..#.#..#.#..#
    ...#.#..###.##...##.##....#.##.........#.#.#..#.#...##.#########.#.
    .####..###.##..##.##.#..##..##.......###..##.#.....#.###.##..###.#.
    .#....####....#..#.###.#.#####........#..#.#.####.#.####.###.#####.
    .#..#.####..##.#.##.#.#.######.......##.###..#..#.#######.####..#..
    .#.##.##.###.#.#.#####.###.###........##..####....###..####.##.#.#.
    .#####...#####.#.#####.#.##.##.......#.###..########.####.##...###.
    .#.##.##..#...#...########.##........##.##.#..#...####..#...#.####.
    .##.##.##.#..#.#.#######.##..........#.....#.#.##.##.#####..##.###.
    .###..##.#....#.#..##...####.#.........#####.###.#.#..#.#.#..#.###.
    .########.##.#..#####.####..#.........#..###..##...###....#.##.#...
    ####..#....#.#....#..#.##...##........#.#..#..#...##.##..#######..#
    ########.##.#.#..######.####.#######..#####.######.#######.#######.

Up to 720 of the top's windows, and 5 of the tile's, were never drawn, among them most of the keep-out and the side
margins, and DRC has not read them. Four top seeds had also run on r10's layout, which r11 and r12 replaced, and
passed; their windows were not recorded.

Worst paths of the tile
-----------------------

Sign-off of the tile times one path group, ``clk``. Its worst endpoints by kind, func mode, from the run's timing
results:

===========  =============  ==========  ===================================================================
check        kind           slack       worst path
===========  =============  ==========  ===================================================================
setup, SS    inputs         +20.7 ps    ``cfg_in_sync_wait[1]`` to ``u_chain_node/land_pending[1]``
setup, SS    registers      +112.3 ps   ``load`` to ``u_hb1/u_tree/g_level[5].g_reduce.g_group[1].b[15]``
setup, SS    outputs        +134.2 ps   ``u_chain_node/cfg_out_addr[1]`` to ``cfg_out_addr[1]``
setup, SS    clock gates    +363.9 ps   ``load`` to ``u_hb1/u_line_gate/u_icg/ENA``
hold, FF     inputs         +0.4 ps     ``ft_in[30]`` to ``ft_out[30]``
hold, FF     registers      +13.0 ps    ``ft_out[15]`` to ``u_isinc/u0[11]`` (SI)
hold, FF     outputs        +42.5 ps    ``ft_out[14]`` to ``scan_out[1]``
hold, FF     clock gates    +78.9 ps    ``u_chain_node/land`` to ``u_chain_node/u_active_gate/u_icg/ENA``
===========  =============  ==========  ===================================================================

``make tile-paths`` (``flow/duc_tile/paths.tcl``) reports the same groups from the final database in the flow's own
session. Its figures lie within 1.3 ps of sign-off's. The worst input path for setup is mostly hold padding, since
every input may change 100 ps before the mean clock::

    Startpoint: cfg_in_sync_wait[1] (input port clocked by clk)
    Endpoint: u_chain_node/land_pending[1]$_DFF_P_
                         470.0  677.3 v input external delay
         1    0.6   10.5   29.6  708.2 v hold2736/Y (BUFx2_ASAP7_75t_R)
         ... eight more hold buffers and input895 ...
         1    0.5   21.0   16.6 1069.4 ^ u_chain_node/_772_/Y (AOI21x1_ASAP7_75t_R)
                               1117.9   data required time
                                 19.8   slack (MET)

The worst register path is the first half-band filter's adder tree, fed by the ``load`` flop through two buffer
levels of fanout 36 and 55::

    Startpoint: load$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_hb1/u_tree/g_level[5].g_reduce.g_group[1].b[15]$_DFF_P_
        36   30.0  122.1   77.2  390.5 v u_hb1/place711/Y (BUFx3_ASAP7_75t_R)
        55   38.0  105.7  100.4  490.9 v u_hb1/place709/Y (BUFx5_ASAP7_75t_R)
         1    1.2   20.3  116.8  607.7 v u_hb1/_4183_/Y (AND2x2_ASAP7_75t_R)
         ... six XNOR2 stages of the carry-save tree ...
                               1136.3   data required time
                                112.3   slack (MET)

The worst hold path is a feedthrough bit. Its input may change 100 ps before the mean clock, so the flow padded it
with nine buffers to +1.7 ps, which is the margin that a neighbour's hop keeps beyond 100 ps::

    Startpoint: ft_in[30] (input port clocked by clk)
    Endpoint: ft_out[30]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
                        -100.0    5.8 v input external delay
         1    0.5    4.6   11.8   18.0 v hold2658/Y (BUFx2_ASAP7_75t_R)
         ... eight more buffers ...
                                133.3   data required time
                                  1.7   slack (MET)

``images/r11_tile_final.png`` shows the routed tile of r11, with its M5 straps, the port pins on the north and
south edges and the chain pins near the north end of the sides. ``images/r11_top_final.png`` shows the block of r11.
The pictures were not drawn again from r12, whose views equal r11's.

Straight crossings
------------------

``make measure-crossings`` on r12's routed top, within ``make signoff``::

    PASS ft hops: 264 hops, 0 exceptions, worst pin offset 0.000 um
    PASS dac hops: 224 hops, 0 exceptions, worst pin offset 0.000 um
    PASS scan hops: 32 hops, 0 exceptions, worst pin offset 0.000 um
    PASS chain hops: 516 hops, 0 exceptions, worst pin offset 0.000 um
    PASS hop count: 1036 tile-to-tile hops found, 1036 planned
    PASS exceptions: 0 tile-to-tile nets that do not cross straight

Every one of the 1,036 tile-to-tile nets crosses its channel with its pins aligned (within one M5 track, 0.048 um)
and no top-level cell on it. The check first failed on r05's placed top, whose feedthrough bits crossed over each
other (256 of 264 misaligned by 31.7 um). ``make measure-crossings-moved`` now moves the south tile of column 1
three M5 tracks east in a copy of the routed top, and the check fails::

    FAIL ft hops: 264 hops, 33 exceptions, worst pin offset 0.144 um
    FAIL dac hops: 224 hops, 28 exceptions, worst pin offset 0.144 um
    FAIL scan hops: 32 hops, 4 exceptions, worst pin offset 0.144 um
    FAIL exceptions: 65 tile-to-tile nets that do not cross straight

The same bad input is the fault ``moved_tile`` of the top's sign-off configuration.

Hand-off views and the block's timing model
-------------------------------------------

``make handoff``, within ``make signoff``, built every view of both levels from r12's final databases. ``views/``
holds the LEF, Liberty models and pin maps that r11 built, and ``rebuilt`` found them equal to r12's at both
levels; a ``diff`` of the files, less their first line, finds no difference.

``make check-block-model`` times the block's SS and FF models alone, with the block's port budgets, in both modes,
and compares each port group's worst slack with sign-off's. ``make check-tile-model`` does the same for the tile.
The figures are the model's slack less sign-off's, over both modes, both corners and both checks, from r12:

=====================  ================  ================
port group             top (ps)          tile (ps)
=====================  ================  ================
baseband inputs        +12.7 to +36.0    +15.7 to +33.4
``sync``               (in baseband)     --
DAC data               -5.2 to -0.5      -0.4 to +5.3
``slot_phase``         -1.7 to +10.1     --
feedthrough in, out    --                +15.2 to +32.1, -0.5 to +5.3
chain in, out          --                +15.7 to +32.5, -0.9 to +5.4
AHB-Lite inputs        +8.2 to +46.8     --
AHB-Lite outputs       +0.9 to +3.9      --
scan in                +8.0 to +21.4     +15.9 to +33.7
scan out               -1.7 to +2.1      -1.7 to +5.3
=====================  ================  ================

Outputs agree within 10.1 ps. Inputs are optimistic by up to 46.8 ps, because a Liberty setup or hold arc carries no
on-chip variation, while sign-off derates the data path and the capturing clock inside the block by 5%. The check
allows -12 to +12 ps on outputs and -12 to +60 ps on inputs. ``make check-block-model-cut-arc`` removes the
clock-to-output arc of ``dac_data[0]`` from a copy of the SS model and fails::

    FAIL func SS: dac_data[0] has no timed setup path in the model

The tile's views have the same optimism on its inputs, up to 33.7 ps, and the top's sign-off reads the tiles by
them. The tile-to-tile hops are therefore judged by flat timing, which reads both netlists with every tile's
parasitics and the full derates: 152.6 ps of hold at FF at the worst hop, and +36.9 ps of setup at SS.

Release runs
------------

Both levels ran ``signoff run signoff/NAME.toml --release`` on r12's databases, in the clone of ``98bfa66`` where
r12 ran, beside ``make signoff`` and each with its own output folder (``--out build/signoff/release_NAME``). Nothing
was open: ``signoff/pending`` is empty. Both reports hold ``"release": true`` and an empty list of checks not run::

    signoff run signoff/duc_tile.toml --release -j 4        31 min
    SIGNOFF PASS duc_tile: 30 passed; not applicable: frozen, macros, antenna, levels

    signoff run signoff/sherman_duc.toml --release -j 8     1 h 34 min
    SIGNOFF PASS sherman_duc: 32 passed; not applicable: frozen, antenna

Release 1.0 is tagged ``v1.0``. The tagged commit adds to ``98bfa66`` only the README, the documents and the run
records, so the release runs read the same configurations, limits, views and scripts.

Noticed and left alone
----------------------

- r11's record said that the top's synthesis depends on the checkout's folder, through the source attributes of
  its netlist. That was wrong: the attributes differ, but two clones in folders of different names gave the same
  ``1_synth.odb``, byte for byte, and r12 gave r11's views in a third folder. Why r10's top differs from r11's was
  not found (:doc:`r11_clean_signoff`).
- This machine ran the flow about twice as slowly as r11's: the tile's detailed routing took 1 h 24 min against
  37 min, with the same result.
- The flow's GDS scripts ended with status 0 on an error, because KLayout ignores the message of ``sys.exit``. They
  now print the message and exit with 1. Both scripts had passed on r11, which shows in their logs.
- The block-model check's faults could not be sign-off faults. A fault's copy of the project holds no sign-off
  results, which the check compares against, so it keeps its own make target.
