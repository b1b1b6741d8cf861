r13: hand-off models with the inner on-chip variation (release 1.0.1)
=====================================================================

The Liberty models of release 1.0 read more slack at the macro's inputs than the macro's own sign-off: up to 47 ps
at the block's AHB-Lite inputs and 34 ps at the tile's, by the check of that release. The chip times the macro
only through these models, and the top's sign-off reads the tiles through them. This run found the causes, fixed
them where the models are written and timed, tightened both model checks, rebuilt the top on the new tile models and
signed off both levels again.

r13 ran in a copy of r12's build folder, at the pinned thread counts, and is not a clean-checkout run. Each stage
follows the content of its inputs, so only what the changes reach was rebuilt: the tile's models, the whole top
(whose synthesis reads the tile's slow model), the hand-off views and both sign-off runs. The clean-checkout run of
``make signoff`` for release 1.0.1 has not been made yet.

Causes
------

1. ``write_timing_model`` sets every derate of the design aside while it builds its arcs (OpenSTA's timing-model
   writer moves the derating factors out of the SDC for that time). The setup and hold values therefore carried no
   on-chip variation, while sign-off derates the data path late and the capture clock early for setup, and the
   reverse for hold. For a rising ``bb_i[0]`` at SS the setup value was 197.7 ps in release 1.0 and is 218.5 ps
   now.
2. The views were written without a driving cell, so each input, the clock pin among them, saw an ideal edge. At
   SS a BUFx4_ASAP7_75t_R gives a 34 ps edge at the tile's ``clk`` pin, which slows the tree's first buffers. The
   model's late clock arrival at ``x_q[2]`` was 10.2 ps short of sign-off's beyond the driver's own delay, so hold
   at the tile's inputs read 5.4 ps optimistic with the derates inside.
3. The writer keeps only the late clock-to-output delay. Early timing reads the low end of the ASAP7 cells' pin
   capacitance ranges, and the early path to ``dac_data[11]`` of the tile takes 256.5 ps without derates against
   297.4 ps late, so hold at every output read up to 14 ps optimistic.
4. The check itself counted each budget from the mean of its reference register's early and late clock arrival,
   scaled by the derate. At the tile's reference at SS (177.9 ps early, 206.4 ps late) that is 4.7 ps off each
   way, and 8.0 ps at the block's ``clk`` reference (362.2 ps early, 417.1 ps late in r12).

Fixes
-----

* ``flow/handoff/model_arcs.tcl`` times every setup and hold value again after the writer, under the derates of
  the view's SDC: the worst over the registers that the input reaches of late data against the early capture clock
  for setup, and of early data against the late capture clock for hold. It then writes the early model, whose
  clock-to-output tables move by each output's early delay less its late one, and fails on an arc that it cannot
  match.
* ``flow/handoff/drive_slews.tcl`` measures, in a session of its own, the edge that a BUFx4_ASAP7_75t_R gives at
  each input (the driving cell of both levels' constraints), and the view's session sets those edges as input
  transitions. The driver's delay stays out of the models, as ``signoff help levels`` asks.
* Both levels get an early model per corner (``NAME_ss_early.lib`` and so on). The block's models read the tiles'
  late models for late analysis and their early models for early analysis (``read_liberty -min``).
* ``flow/handoff/reference_arrivals.tcl`` reads the exact early and late arrival of each reference register from
  the sign-off run's own database, parasitics, libraries and constraints, and the check fails if their mean is not
  the one that sign-off recorded. Sign-off counts a ``-max`` budget from the late arrival and a ``-min`` budget from
  the early one, at inputs and outputs alike, with no reconvergence credit against the reference; the check does
  the same.
* The checks time SS, TT and FF, and fail when a port group's worst slack in the model is more than 3 ps above
  sign-off's or more than 25 ps below it.
* The streams of both levels are now written without time stamps (see Tile layout).

Tile layout
-----------

The tile's layout inputs did not change, and neither did its routed database. Its final stream in release 1.0 was
written with the time of writing in the library and in each cell. Two streams of the same layout therefore never
had the same SHA-256: r12's tile stream has ``6648974a…``, and the one of a clean build of ``d237d1e`` had
``6eb2403a…``. Written again from r12's DEF, the stream had the same 4,322,386 records as r12's, and only the
library's header record and the 134 cell headers differed, which hold the times. Both levels' streams are now written without time stamps (``gds2_write_timestamps`` off in KLayout). Two
writes of the tile then gave the same bytes (``e196e4ad…``), and KLayout's layout comparison found that stream
equal to r12's. The tile's sign-off ran again on it and passed with the same figures.

Stages
------

=====================================================  ===========
stage                                                  wall time
=====================================================  ===========
tile models, three corners side by side                1 min 37 s
top synthesis to global route                          5 min 54 s
top detailed route (zero violations)                   1 h 4 min
top final and GDS                                      5 min 3 s
hand-off views, three corners side by side             about 6 min
``signoff run signoff/duc_tile.toml``                  17 min
``signoff run signoff/sherman_duc.toml``               48 min
=====================================================  ===========

The top was rebuilt from synthesis because synthesis reads the tile's slow model. The top's detailed route took 15
minutes longer than r12's, with the tile's sign-off and the power scripts running beside it.

Sign-off
--------

::

    SIGNOFF PASS duc_tile: 30 passed; not applicable: frozen, macros, antenna, levels
    SIGNOFF FAIL sherman_duc (not signed off): 31 passed; failed: record; not applicable: frozen, antenna
            fail setup_slack_ns: 0.045239, recorded as 0.075608 (within 0.02)

The top's only failure was ``record``: its setup slack at SS moved from +75.6 to +45.2 ps. The worst path is now the
baseband input ``bb_q[112]`` into tile 7, whose setup arc at SS holds the tile's inner derates (273.7 ps) where
release 1.0's did not. ``signoff run signoff/sherman_duc.toml --record`` then wrote the top's figures to
``runs/signoff.csv`` and ended ``SIGNOFF PASS sherman_duc: 31 passed; not applicable: frozen, antenna, record``. The
figures that moved are setup slack (+75.6 to +45.2 ps), hold slack (+12.2 to +10.2 ps), cell area (1,226.5 to
1,227.4 um²), wire length (76,897 to 77,097 um) and power (337.52 to 337.57 mW).

===================  ==================  ==================  ==================  ===========
level, mode          SS setup / hold     TT setup / hold     FF setup / hold     run
===================  ==================  ==================  ==================  ===========
duc_tile, func       +20.7 / +36.9       +183.9 / +21.7      +260.2 / +0.36      r12, r13
duc_tile, shift      +9,020.7 / +36.9    +9,183.9 / +21.7    +9,260.2 / +0.36    r12, r13
sherman_duc, func    +75.6 / +37.9       +258.0 / +21.8      +320.7 / +12.2      r12
sherman_duc, func    +45.2 / +38.3       +236.7 / +20.8      +320.8 / +10.2      r13
sherman_duc, shift   +592.7 / +37.9      +714.6 / +21.8      +782.0 / +12.2      r12
sherman_duc, shift   +570.3 / +38.3      +697.6 / +20.8      +768.0 / +10.2      r13
===================  ==================  ==================  ==================  ===========

Slack is in ps. The top's power is 337.6 mW at TT, and its static drop 2.31% (r12: 337.5 mW, 2.31%).

The project's scripts, on r13's databases and sign-off runs::

    check-tile-model   pass: build/handoff/duc_tile agrees with build/signoff/duc_tile/timing in every port group
    check-block-model  pass: build/handoff/sherman_duc agrees with build/signoff/sherman_duc/timing in every port group
    check-sources      pass (both configurations' feed points equal the grid's)
    xcheck             20 passed, 0 failed
    scan-check         42 passed, 0 failed
    crossings          11 passed, 0 failed (1,036 hops, 0 exceptions)
    vt-share            9 passed, 0 failed
    clock tree         15 passed, 0 failed (37.8 ps skew, 447.3 ps insertion at SS)
    flat timing        28 passed, 0 failed

Flat timing gave +36.9 ps of setup at SS in func (a path inside a tile, as in r12) and +10.2 ps of hold at FF. Every
one of the 1,036 tile-to-tile hops keeps at least 152.6 ps of hold at FF (``u_tile_3/dac_data[9]``), as in r12.

Models against sign-off
-----------------------

Each table gives, for every port group, mode, corner and check, the worst slack in the model and at sign-off, in ps,
and their difference (model minus sign-off). The window is -25 to +3 ps.

``make check-tile-model`` on r13's tile models and sign-off, which passed::

    group       mode   corner check      model   signoff    diff  window (ps)
    baseband    func   SS     setup       31.0      29.2     1.8  -25 to 3
    baseband    func   SS     hold       155.9     156.5    -0.6  -25 to 3
    dac         func   SS     setup      225.4     226.1    -0.7  -25 to 3
    dac         func   SS     hold        97.2      95.6     1.6  -25 to 3
    ft in       func   SS     setup       83.6      81.9     1.7  -25 to 3
    ft in       func   SS     hold       127.1     127.8    -0.6  -25 to 3
    ft out      func   SS     setup      206.7     207.4    -0.7  -25 to 3
    ft out      func   SS     hold        97.4      95.8     1.7  -25 to 3
    cfg in      func   SS     setup       22.5      20.7     1.8  -25 to 3
    cfg in      func   SS     hold       143.3     143.9    -0.6  -25 to 3
    cfg out     func   SS     setup      133.5     134.2    -0.7  -25 to 3
    cfg out     func   SS     hold       107.6     105.9     1.7  -25 to 3
    scan in     func   SS     setup       80.1      77.8     2.4  -25 to 3
    scan in     func   SS     hold       149.2     150.6    -1.3  -25 to 3
    scan out    func   SS     setup      258.9     259.6    -0.7  -25 to 3
    scan out    func   SS     hold        95.4      93.8     1.6  -25 to 3
    baseband    shift  SS     setup     9031.0    9029.2     1.8  -25 to 3
    baseband    shift  SS     hold       155.9     156.5    -0.6  -25 to 3
    dac         shift  SS     setup     9225.4    9226.1    -0.7  -25 to 3
    dac         shift  SS     hold        97.2      95.6     1.6  -25 to 3
    ft in       shift  SS     setup     9083.6    9081.9     1.7  -25 to 3
    ft in       shift  SS     hold       127.1     127.8    -0.6  -25 to 3
    ft out      shift  SS     setup     9206.7    9207.4    -0.7  -25 to 3
    ft out      shift  SS     hold        97.4      95.8     1.7  -25 to 3
    cfg in      shift  SS     setup     9022.5    9020.7     1.8  -25 to 3
    cfg in      shift  SS     hold       143.3     143.9    -0.6  -25 to 3
    cfg out     shift  SS     setup     9133.5    9134.2    -0.7  -25 to 3
    cfg out     shift  SS     hold       107.6     105.9     1.7  -25 to 3
    scan in     shift  SS     setup     9080.1    9077.8     2.4  -25 to 3
    scan in     shift  SS     hold       149.2     150.6    -1.3  -25 to 3
    scan out    shift  SS     setup     9258.9    9259.6    -0.7  -25 to 3
    scan out    shift  SS     hold        95.4      93.8     1.6  -25 to 3
    baseband    func   TT     setup      194.4     193.1     1.4  -25 to 3
    baseband    func   TT     hold        64.3      65.1    -0.7  -25 to 3
    dac         func   TT     setup      279.4     280.1    -0.7  -25 to 3
    dac         func   TT     hold        64.2      63.0     1.2  -25 to 3
    ft in       func   TT     setup      222.5     221.2     1.3  -25 to 3
    ft in       func   TT     hold        49.3      50.0    -0.7  -25 to 3
    ft out      func   TT     setup      269.1     269.8    -0.7  -25 to 3
    ft out      func   TT     hold        64.4      63.2     1.2  -25 to 3
    cfg in      func   TT     setup      185.2     183.9     1.4  -25 to 3
    cfg in      func   TT     hold        61.9      62.6    -0.7  -25 to 3
    cfg out     func   TT     setup      213.4     214.1    -0.7  -25 to 3
    cfg out     func   TT     hold        70.8      69.6     1.2  -25 to 3
    scan in     func   TT     setup      223.4     221.9     1.5  -25 to 3
    scan in     func   TT     hold        69.3      70.3    -1.0  -25 to 3
    scan out    func   TT     setup      299.1     299.8    -0.7  -25 to 3
    scan out    func   TT     hold        62.4      61.1     1.3  -25 to 3
    baseband    shift  TT     setup     9194.4    9193.0     1.4  -25 to 3
    baseband    shift  TT     hold        64.3      65.1    -0.7  -25 to 3
    dac         shift  TT     setup     9279.4    9280.1    -0.7  -25 to 3
    dac         shift  TT     hold        64.2      63.0     1.2  -25 to 3
    ft in       shift  TT     setup     9222.5    9221.2     1.3  -25 to 3
    ft in       shift  TT     hold        49.3      50.0    -0.7  -25 to 3
    ft out      shift  TT     setup     9269.1    9269.8    -0.7  -25 to 3
    ft out      shift  TT     hold        64.4      63.2     1.2  -25 to 3
    cfg in      shift  TT     setup     9185.2    9183.9     1.4  -25 to 3
    cfg in      shift  TT     hold        61.9      62.6    -0.7  -25 to 3
    cfg out     shift  TT     setup     9213.4    9214.1    -0.7  -25 to 3
    cfg out     shift  TT     hold        70.8      69.6     1.2  -25 to 3
    scan in     shift  TT     setup     9223.4    9221.9     1.5  -25 to 3
    scan in     shift  TT     hold        69.3      70.3    -1.0  -25 to 3
    scan out    shift  TT     setup     9299.1    9299.8    -0.7  -25 to 3
    scan out    shift  TT     hold        62.4      61.1     1.3  -25 to 3
    baseband    func   FF     setup      276.3     275.3     1.0  -25 to 3
    baseband    func   FF     hold        10.8      11.5    -0.8  -25 to 3
    dac         func   FF     setup      309.4     310.1    -0.7  -25 to 3
    dac         func   FF     hold        44.7      43.7     1.0  -25 to 3
    ft in       func   FF     setup      299.3     298.2     1.1  -25 to 3
    ft in       func   FF     hold        -0.4       0.4    -0.8  -25 to 3
    ft out      func   FF     setup      303.6     304.3    -0.7  -25 to 3
    ft out      func   FF     hold        44.9      43.9     1.0  -25 to 3
    cfg in      func   FF     setup      271.1     270.0     1.1  -25 to 3
    cfg in      func   FF     hold         9.2      10.0    -0.8  -25 to 3
    cfg out     func   FF     setup      259.5     260.2    -0.7  -25 to 3
    cfg out     func   FF     hold        49.0      48.0     1.0  -25 to 3
    scan in     func   FF     setup      301.8     300.6     1.2  -25 to 3
    scan in     func   FF     hold        19.0      19.8    -0.8  -25 to 3
    scan out    func   FF     setup      322.0     322.6    -0.7  -25 to 3
    scan out    func   FF     hold        43.6      42.5     1.0  -25 to 3
    baseband    shift  FF     setup     9276.3    9275.3     1.0  -25 to 3
    baseband    shift  FF     hold        10.8      11.5    -0.8  -25 to 3
    dac         shift  FF     setup     9309.4    9310.1    -0.7  -25 to 3
    dac         shift  FF     hold        44.7      43.7     1.0  -25 to 3
    ft in       shift  FF     setup     9299.3    9298.2     1.1  -25 to 3
    ft in       shift  FF     hold        -0.4       0.4    -0.8  -25 to 3
    ft out      shift  FF     setup     9303.6    9304.3    -0.7  -25 to 3
    ft out      shift  FF     hold        44.9      43.9     1.0  -25 to 3
    cfg in      shift  FF     setup     9271.1    9270.0     1.1  -25 to 3
    cfg in      shift  FF     hold         9.2      10.0    -0.8  -25 to 3
    cfg out     shift  FF     setup     9259.5    9260.2    -0.7  -25 to 3
    cfg out     shift  FF     hold        49.0      48.0     1.0  -25 to 3
    scan in     shift  FF     setup     9301.8    9300.6     1.2  -25 to 3
    scan in     shift  FF     hold        19.0      19.8    -0.8  -25 to 3
    scan out    shift  FF     setup     9322.0    9322.6    -0.7  -25 to 3
    scan out    shift  FF     hold        43.6      42.5     1.0  -25 to 3

``make check-tile-model-1.0``, release 1.0's tile models (read late and early alike) against r13's tile sign-off,
which has the same layout as r12's. It failed, as it should, in 88 of 96 groups, by up to 29.1 ps::

    group       mode   corner check      model   signoff    diff  window (ps)
    baseband    func   SS     setup       54.9      29.2    25.7  -25 to 3  FAIL
    baseband    func   SS     hold       185.3     156.5    28.7  -25 to 3  FAIL
    dac         func   SS     setup      236.1     226.1    10.0  -25 to 3  FAIL
    dac         func   SS     hold        99.8      95.6     4.3  -25 to 3  FAIL
    ft in       func   SS     setup      105.7      81.9    23.8  -25 to 3  FAIL
    ft in       func   SS     hold       155.2     127.8    27.4  -25 to 3  FAIL
    ft out      func   SS     setup      217.4     207.4    10.0  -25 to 3  FAIL
    ft out      func   SS     hold        99.9      95.8     4.2  -25 to 3  FAIL
    cfg in      func   SS     setup       46.5      20.7    25.8  -25 to 3  FAIL
    cfg in      func   SS     hold       171.8     143.9    27.9  -25 to 3  FAIL
    cfg out     func   SS     setup      144.2     134.2    10.0  -25 to 3  FAIL
    cfg out     func   SS     hold       109.7     105.9     3.8  -25 to 3  FAIL
    scan in     func   SS     setup      103.5      77.8    25.7  -25 to 3  FAIL
    scan in     func   SS     hold       179.6     150.6    29.1  -25 to 3  FAIL
    scan out    func   SS     setup      269.6     259.6    10.0  -25 to 3  FAIL
    scan out    func   SS     hold        96.8      93.8     3.0  -25 to 3
    baseband    shift  SS     setup     9054.9    9029.2    25.7  -25 to 3  FAIL
    baseband    shift  SS     hold       185.3     156.5    28.7  -25 to 3  FAIL
    dac         shift  SS     setup     9236.1    9226.1    10.0  -25 to 3  FAIL
    dac         shift  SS     hold        99.8      95.6     4.3  -25 to 3  FAIL
    ft in       shift  SS     setup     9105.7    9081.9    23.8  -25 to 3  FAIL
    ft in       shift  SS     hold       155.2     127.8    27.4  -25 to 3  FAIL
    ft out      shift  SS     setup     9217.4    9207.4    10.0  -25 to 3  FAIL
    ft out      shift  SS     hold        99.9      95.8     4.2  -25 to 3  FAIL
    cfg in      shift  SS     setup     9046.5    9020.7    25.8  -25 to 3  FAIL
    cfg in      shift  SS     hold       171.8     143.9    27.9  -25 to 3  FAIL
    cfg out     shift  SS     setup     9144.2    9134.2    10.0  -25 to 3  FAIL
    cfg out     shift  SS     hold       109.7     105.9     3.8  -25 to 3  FAIL
    scan in     shift  SS     setup     9103.5    9077.8    25.7  -25 to 3  FAIL
    scan in     shift  SS     hold       179.6     150.6    29.1  -25 to 3  FAIL
    scan out    shift  SS     setup     9269.6    9259.6    10.0  -25 to 3  FAIL
    scan out    shift  SS     hold        96.8      93.8     3.0  -25 to 3
    baseband    func   TT     setup      211.0     193.1    18.0  -25 to 3  FAIL
    baseband    func   TT     hold        84.0      65.1    18.9  -25 to 3  FAIL
    dac         func   TT     setup      285.8     280.1     5.7  -25 to 3  FAIL
    dac         func   TT     hold        67.3      63.0     4.3  -25 to 3  FAIL
    ft in       func   TT     setup      238.2     221.2    17.0  -25 to 3  FAIL
    ft in       func   TT     hold        68.1      50.0    18.1  -25 to 3  FAIL
    ft out      func   TT     setup      275.5     269.8     5.7  -25 to 3  FAIL
    ft out      func   TT     hold        67.4      63.2     4.2  -25 to 3  FAIL
    cfg in      func   TT     setup      202.0     183.9    18.1  -25 to 3  FAIL
    cfg in      func   TT     hold        80.9      62.6    18.3  -25 to 3  FAIL
    cfg out     func   TT     setup      219.9     214.1     5.7  -25 to 3  FAIL
    cfg out     func   TT     hold        72.9      69.6     3.3  -25 to 3  FAIL
    scan in     func   TT     setup      239.9     221.9    18.0  -25 to 3  FAIL
    scan in     func   TT     hold        89.5      70.3    19.2  -25 to 3  FAIL
    scan out    func   TT     setup      305.5     299.8     5.7  -25 to 3  FAIL
    scan out    func   TT     hold        64.1      61.1     3.0  -25 to 3
    baseband    shift  TT     setup     9211.0    9193.0    18.0  -25 to 3  FAIL
    baseband    shift  TT     hold        84.0      65.1    18.9  -25 to 3  FAIL
    dac         shift  TT     setup     9285.8    9280.1     5.7  -25 to 3  FAIL
    dac         shift  TT     hold        67.3      63.0     4.3  -25 to 3  FAIL
    ft in       shift  TT     setup     9238.2    9221.2    17.0  -25 to 3  FAIL
    ft in       shift  TT     hold        68.1      50.0    18.1  -25 to 3  FAIL
    ft out      shift  TT     setup     9275.5    9269.8     5.7  -25 to 3  FAIL
    ft out      shift  TT     hold        67.4      63.2     4.2  -25 to 3  FAIL
    cfg in      shift  TT     setup     9202.0    9183.9    18.1  -25 to 3  FAIL
    cfg in      shift  TT     hold        80.9      62.6    18.3  -25 to 3  FAIL
    cfg out     shift  TT     setup     9219.9    9214.1     5.8  -25 to 3  FAIL
    cfg out     shift  TT     hold        72.9      69.6     3.3  -25 to 3  FAIL
    scan in     shift  TT     setup     9239.9    9221.9    18.0  -25 to 3  FAIL
    scan in     shift  TT     hold        89.5      70.3    19.2  -25 to 3  FAIL
    scan out    shift  TT     setup     9305.5    9299.8     5.7  -25 to 3  FAIL
    scan out    shift  TT     hold        64.1      61.1     3.0  -25 to 3
    baseband    func   FF     setup      289.2     275.3    13.9  -25 to 3  FAIL
    baseband    func   FF     hold        25.0      11.5    13.5  -25 to 3  FAIL
    dac         func   FF     setup      313.6     310.1     3.4  -25 to 3  FAIL
    dac         func   FF     hold        47.3      43.7     3.5  -25 to 3  FAIL
    ft in       func   FF     setup      311.3     298.2    13.0  -25 to 3  FAIL
    ft in       func   FF     hold        13.7       0.4    13.4  -25 to 3  FAIL
    ft out      func   FF     setup      307.7     304.3     3.4  -25 to 3  FAIL
    ft out      func   FF     hold        47.4      43.9     3.5  -25 to 3  FAIL
    cfg in      func   FF     setup      284.2     270.0    14.2  -25 to 3  FAIL
    cfg in      func   FF     hold        23.5      10.0    13.5  -25 to 3  FAIL
    cfg out     func   FF     setup      263.6     260.2     3.5  -25 to 3  FAIL
    cfg out     func   FF     hold        50.9      48.0     2.9  -25 to 3
    scan in     func   FF     setup      314.3     300.6    13.7  -25 to 3  FAIL
    scan in     func   FF     hold        33.6      19.8    13.8  -25 to 3  FAIL
    scan out    func   FF     setup      326.1     322.6     3.5  -25 to 3  FAIL
    scan out    func   FF     hold        45.3      42.5     2.8  -25 to 3
    baseband    shift  FF     setup     9289.2    9275.3    13.9  -25 to 3  FAIL
    baseband    shift  FF     hold        25.0      11.5    13.5  -25 to 3  FAIL
    dac         shift  FF     setup     9313.6    9310.1     3.4  -25 to 3  FAIL
    dac         shift  FF     hold        47.3      43.7     3.5  -25 to 3  FAIL
    ft in       shift  FF     setup     9311.3    9298.2    13.0  -25 to 3  FAIL
    ft in       shift  FF     hold        13.7       0.4    13.4  -25 to 3  FAIL
    ft out      shift  FF     setup     9307.7    9304.3     3.4  -25 to 3  FAIL
    ft out      shift  FF     hold        47.4      43.9     3.5  -25 to 3  FAIL
    cfg in      shift  FF     setup     9284.2    9270.0    14.2  -25 to 3  FAIL
    cfg in      shift  FF     hold        23.5      10.0    13.5  -25 to 3  FAIL
    cfg out     shift  FF     setup     9263.6    9260.2     3.5  -25 to 3  FAIL
    cfg out     shift  FF     hold        50.9      48.0     2.9  -25 to 3
    scan in     shift  FF     setup     9314.3    9300.6    13.7  -25 to 3  FAIL
    scan in     shift  FF     hold        33.6      19.8    13.8  -25 to 3  FAIL
    scan out    shift  FF     setup     9326.1    9322.6     3.5  -25 to 3  FAIL
    scan out    shift  FF     hold        45.3      42.5     2.8  -25 to 3

``make check-block-model`` on r13's block models and sign-off, which passed::

    group       mode   corner check      model   signoff    diff  window (ps)
    baseband    func   SS     setup       46.6      45.2     1.4  -25 to 3
    baseband    func   SS     hold        80.5      80.5     0.0  -25 to 3
    dac         func   SS     setup      196.9     195.8     1.1  -25 to 3
    dac         func   SS     hold       165.7     177.1   -11.4  -25 to 3
    slot_phase  func   SS     setup      374.0     373.9     0.1  -25 to 3
    slot_phase  func   SS     hold       155.8     154.7     1.1  -25 to 3
    ahb in      func   SS     setup      211.5     210.1     1.4  -25 to 3
    ahb in      func   SS     hold        59.7      60.5    -0.8  -25 to 3
    ahb out     func   SS     setup      748.4     749.2    -0.8  -25 to 3
    ahb out     func   SS     hold       169.0     167.9     1.1  -25 to 3
    scan in     func   SS     setup       94.4      93.0     1.4  -25 to 3
    scan in     func   SS     hold        54.8      55.6    -0.8  -25 to 3
    scan out    func   SS     setup      244.3     244.2     0.1  -25 to 3
    scan out    func   SS     hold       135.4     134.2     1.3  -25 to 3
    baseband    shift  SS     setup     9046.6    9045.2     1.4  -25 to 3
    baseband    shift  SS     hold        80.5      80.5     0.0  -25 to 3
    dac         shift  SS     setup     9196.9    9195.8     1.1  -25 to 3
    dac         shift  SS     hold       165.7     177.1   -11.4  -25 to 3
    slot_phase  shift  SS     setup     9374.0    9373.9     0.1  -25 to 3
    slot_phase  shift  SS     hold       155.8     154.7     1.1  -25 to 3
    ahb in      shift  SS     setup     8211.5    8210.1     1.4  -25 to 3
    ahb in      shift  SS     hold        59.7      60.5    -0.8  -25 to 3
    ahb out     shift  SS     setup     8748.4    8749.2    -0.8  -25 to 3
    ahb out     shift  SS     hold       169.0     167.9     1.1  -25 to 3
    scan in     shift  SS     setup     5494.4    5493.0     1.4  -25 to 3
    scan in     shift  SS     hold        54.8      55.6    -0.8  -25 to 3
    scan out    shift  SS     setup     5744.3    5744.2     0.1  -25 to 3
    scan out    shift  SS     hold       135.4     134.2     1.3  -25 to 3
    baseband    func   TT     setup      237.6     236.7     0.9  -25 to 3
    baseband    func   TT     hold        48.5      48.6    -0.1  -25 to 3
    dac         func   TT     setup      277.7     276.7     1.1  -25 to 3
    dac         func   TT     hold       121.0     129.1    -8.1  -25 to 3
    slot_phase  func   TT     setup      439.3     439.2     0.1  -25 to 3
    slot_phase  func   TT     hold       103.7     103.0     0.6  -25 to 3
    ahb in      func   TT     setup      487.2     486.1     1.1  -25 to 3
    ahb in      func   TT     hold        35.0      35.7    -0.7  -25 to 3
    ahb out     func   TT     setup      850.7     851.2    -0.5  -25 to 3
    ahb out     func   TT     hold       111.5     110.7     0.8  -25 to 3
    scan in     func   TT     setup      265.6     264.8     0.9  -25 to 3
    scan in     func   TT     hold        28.7      29.4    -0.7  -25 to 3
    scan out    func   TT     setup      319.8     319.7     0.1  -25 to 3
    scan out    func   TT     hold        89.7      88.8     0.9  -25 to 3
    baseband    shift  TT     setup     9237.6    9236.7     0.9  -25 to 3
    baseband    shift  TT     hold        48.5      48.6    -0.1  -25 to 3
    dac         shift  TT     setup     9277.7    9276.7     1.1  -25 to 3
    dac         shift  TT     hold       121.0     129.1    -8.1  -25 to 3
    slot_phase  shift  TT     setup     9439.3    9439.2     0.1  -25 to 3
    slot_phase  shift  TT     hold       103.7     103.0     0.6  -25 to 3
    ahb in      shift  TT     setup     8487.2    8486.1     1.1  -25 to 3
    ahb in      shift  TT     hold        35.0      35.7    -0.7  -25 to 3
    ahb out     shift  TT     setup     8850.7    8851.2    -0.5  -25 to 3
    ahb out     shift  TT     hold       111.5     110.7     0.8  -25 to 3
    scan in     shift  TT     setup     5665.6    5664.8     0.9  -25 to 3
    scan in     shift  TT     hold        28.7      29.4    -0.7  -25 to 3
    scan out    shift  TT     setup     5819.8    5819.7     0.1  -25 to 3
    scan out    shift  TT     hold        89.7      88.8     0.9  -25 to 3
    baseband    func   FF     setup      335.3     334.6     0.7  -25 to 3
    baseband    func   FF     hold        25.0      25.1    -0.1  -25 to 3
    dac         func   FF     setup      321.9     320.8     1.1  -25 to 3
    dac         func   FF     hold        95.8     101.8    -5.9  -25 to 3
    slot_phase  func   FF     setup      475.4     475.3     0.1  -25 to 3
    slot_phase  func   FF     hold        73.9      73.5     0.4  -25 to 3
    ahb in      func   FF     setup      629.1     628.2     0.9  -25 to 3
    ahb in      func   FF     hold        18.4      19.1    -0.7  -25 to 3
    ahb out     func   FF     setup      909.5     910.0    -0.5  -25 to 3
    ahb out     func   FF     hold        78.9      78.3     0.6  -25 to 3
    scan in     func   FF     setup      359.9     359.3     0.7  -25 to 3
    scan in     func   FF     hold        16.9      17.6    -0.7  -25 to 3
    scan out    func   FF     setup      354.3     354.2     0.1  -25 to 3
    scan out    func   FF     hold        62.6      61.9     0.7  -25 to 3
    baseband    shift  FF     setup     9335.3    9334.6     0.7  -25 to 3
    baseband    shift  FF     hold        25.0      25.1    -0.1  -25 to 3
    dac         shift  FF     setup     9322.0    9320.8     1.1  -25 to 3
    dac         shift  FF     hold        95.8     101.8    -5.9  -25 to 3
    slot_phase  shift  FF     setup     9475.4    9475.3     0.1  -25 to 3
    slot_phase  shift  FF     hold        73.9      73.5     0.4  -25 to 3
    ahb in      shift  FF     setup     8629.1    8628.2     0.9  -25 to 3
    ahb in      shift  FF     hold        18.4      19.1    -0.7  -25 to 3
    ahb out     shift  FF     setup     8909.5    8910.0    -0.5  -25 to 3
    ahb out     shift  FF     hold        78.9      78.3     0.6  -25 to 3
    scan in     shift  FF     setup     5759.9    5759.3     0.7  -25 to 3
    scan in     shift  FF     hold        16.9      17.6    -0.7  -25 to 3
    scan out    shift  FF     setup     5854.3    5854.2     0.1  -25 to 3
    scan out    shift  FF     hold        62.6      61.9     0.7  -25 to 3

The check of release 1.0's block models against r12's sign-off, from whose layout they were written
(``check_block_model.py --signoff`` with r12's timing folder). It failed, as it should, by up to 42.9 ps (AHB-Lite
setup at SS). Against r13's sign-off, ``make check-block-model-1.0`` failed by up to 38.4 ps::

    group       mode   corner check      model   signoff    diff  window (ps)
    baseband    func   SS     setup       88.9      75.6    13.3  -25 to 3  FAIL
    baseband    func   SS     hold       107.5      79.6    28.0  -25 to 3  FAIL
    dac         func   SS     setup      207.5     200.3     7.2  -25 to 3  FAIL
    dac         func   SS     hold       176.2     173.4     2.8  -25 to 3
    slot_phase  func   SS     setup      379.7     373.4     6.3  -25 to 3  FAIL
    slot_phase  func   SS     hold       173.0     154.9    18.1  -25 to 3  FAIL
    ahb in      func   SS     setup      260.7     217.8    42.9  -25 to 3  FAIL
    ahb in      func   SS     hold        74.1      60.8    13.3  -25 to 3  FAIL
    ahb out     func   SS     setup      758.2     750.5     7.7  -25 to 3  FAIL
    ahb out     func   SS     hold       175.0     167.3     7.8  -25 to 3  FAIL
    scan in     func   SS     setup      136.3     122.8    13.5  -25 to 3  FAIL
    scan in     func   SS     hold        69.0      55.9    13.1  -25 to 3  FAIL
    scan out    func   SS     setup      263.7     257.4     6.3  -25 to 3  FAIL
    scan out    func   SS     hold       149.0     143.5     5.5  -25 to 3  FAIL
    baseband    shift  SS     setup     9088.9    9075.6    13.3  -25 to 3  FAIL
    baseband    shift  SS     hold       107.5      79.6    28.0  -25 to 3  FAIL
    dac         shift  SS     setup     9207.5    9200.3     7.2  -25 to 3  FAIL
    dac         shift  SS     hold       176.2     173.4     2.8  -25 to 3
    slot_phase  shift  SS     setup     9379.7    9373.4     6.3  -25 to 3  FAIL
    slot_phase  shift  SS     hold       173.0     154.9    18.1  -25 to 3  FAIL
    ahb in      shift  SS     setup     8260.7    8217.8    42.9  -25 to 3  FAIL
    ahb in      shift  SS     hold        74.1      60.8    13.3  -25 to 3  FAIL
    ahb out     shift  SS     setup     8758.2    8750.5     7.7  -25 to 3  FAIL
    ahb out     shift  SS     hold       175.0     167.3     7.8  -25 to 3  FAIL
    scan in     shift  SS     setup     5536.3    5522.8    13.5  -25 to 3  FAIL
    scan in     shift  SS     hold        69.0      55.9    13.1  -25 to 3  FAIL
    scan out    shift  SS     setup     5763.7    5757.4     6.3  -25 to 3  FAIL
    scan out    shift  SS     hold       149.0     143.5     5.5  -25 to 3  FAIL
    baseband    func   TT     setup      268.3     258.0    10.3  -25 to 3  FAIL
    baseband    func   TT     hold        68.3      47.9    20.4  -25 to 3  FAIL
    dac         func   TT     setup      283.4     278.5     4.9  -25 to 3  FAIL
    dac         func   TT     hold       130.6     127.7     2.9  -25 to 3
    slot_phase  func   TT     setup      442.6     438.7     3.9  -25 to 3  FAIL
    slot_phase  func   TT     hold       116.4     103.3    13.1  -25 to 3  FAIL
    ahb in      func   TT     setup      524.0     494.0    30.1  -25 to 3  FAIL
    ahb in      func   TT     hold        45.1      36.3     8.8  -25 to 3  FAIL
    ahb out     func   TT     setup      857.9     853.4     4.6  -25 to 3  FAIL
    ahb out     func   TT     hold       116.2     110.5     5.7  -25 to 3  FAIL
    scan in     func   TT     setup      296.4     285.9    10.5  -25 to 3  FAIL
    scan in     func   TT     hold        38.2      29.5     8.7  -25 to 3  FAIL
    scan out    func   TT     setup      330.8     326.9     3.9  -25 to 3  FAIL
    scan out    func   TT     hold        99.8      95.4     4.3  -25 to 3  FAIL
    baseband    shift  TT     setup     9268.3    9258.0    10.4  -25 to 3  FAIL
    baseband    shift  TT     hold        68.3      47.9    20.4  -25 to 3  FAIL
    dac         shift  TT     setup     9283.4    9278.5     4.9  -25 to 3  FAIL
    dac         shift  TT     hold       130.6     127.7     2.9  -25 to 3
    slot_phase  shift  TT     setup     9442.6    9438.7     3.9  -25 to 3  FAIL
    slot_phase  shift  TT     hold       116.4     103.3    13.1  -25 to 3  FAIL
    ahb in      shift  TT     setup     8524.0    8494.0    30.1  -25 to 3  FAIL
    ahb in      shift  TT     hold        45.1      36.3     8.8  -25 to 3  FAIL
    ahb out     shift  TT     setup     8857.9    8853.4     4.6  -25 to 3  FAIL
    ahb out     shift  TT     hold       116.2     110.5     5.7  -25 to 3  FAIL
    scan in     shift  TT     setup     5696.4    5685.9    10.5  -25 to 3  FAIL
    scan in     shift  TT     hold        38.2      29.5     8.7  -25 to 3  FAIL
    scan out    shift  TT     setup     5830.8    5826.9     3.9  -25 to 3  FAIL
    scan out    shift  TT     hold        99.8      95.4     4.3  -25 to 3  FAIL
    baseband    func   FF     setup      360.4     351.9     8.5  -25 to 3  FAIL
    baseband    func   FF     hold        39.7      23.9    15.8  -25 to 3  FAIL
    dac         func   FF     setup      324.4     320.7     3.7  -25 to 3  FAIL
    dac         func   FF     hold       104.8     102.2     2.7  -25 to 3
    slot_phase  func   FF     setup      476.8     474.2     2.7  -25 to 3
    slot_phase  func   FF     hold        84.2      74.4     9.8  -25 to 3  FAIL
    ahb in      func   FF     setup      659.5     636.5    23.0  -25 to 3  FAIL
    ahb in      func   FF     hold        25.6      19.3     6.3  -25 to 3  FAIL
    ahb out     func   FF     setup      913.3     910.5     2.8  -25 to 3
    ahb out     func   FF     hold        82.9      78.4     4.5  -25 to 3  FAIL
    scan in     func   FF     setup      384.9     376.2     8.7  -25 to 3  FAIL
    scan in     func   FF     hold        23.4      17.3     6.1  -25 to 3  FAIL
    scan out    func   FF     setup      356.7     354.0     2.7  -25 to 3
    scan out    func   FF     hold        71.4      67.4     4.0  -25 to 3  FAIL
    baseband    shift  FF     setup     9360.4    9351.9     8.5  -25 to 3  FAIL
    baseband    shift  FF     hold        39.7      23.9    15.8  -25 to 3  FAIL
    dac         shift  FF     setup     9324.4    9320.7     3.7  -25 to 3  FAIL
    dac         shift  FF     hold       104.8     102.2     2.7  -25 to 3
    slot_phase  shift  FF     setup     9476.8    9474.2     2.7  -25 to 3
    slot_phase  shift  FF     hold        84.2      74.4     9.8  -25 to 3  FAIL
    ahb in      shift  FF     setup     8659.5    8636.5    23.0  -25 to 3  FAIL
    ahb in      shift  FF     hold        25.6      19.3     6.3  -25 to 3  FAIL
    ahb out     shift  FF     setup     8913.3    8910.5     2.8  -25 to 3
    ahb out     shift  FF     hold        82.9      78.4     4.5  -25 to 3  FAIL
    scan in     shift  FF     setup     5784.9    5776.2     8.7  -25 to 3  FAIL
    scan in     shift  FF     hold        23.4      17.3     6.1  -25 to 3  FAIL
    scan out    shift  FF     setup     5856.7    5854.0     2.7  -25 to 3
    scan out    shift  FF     hold        71.4      67.4     4.0  -25 to 3  FAIL

``make check-block-model-cut-arc``, on a copy of r13's block models whose slow model has lost the clock-to-output
arc of ``dac_data[0]``, failed as it should: ``FAIL func SS: dac_data[0] has no timed setup path in the model``, and
the same for hold and for shift.

What remains
------------

* Inputs read up to 2.4 ps more slack in the tile's model and 1.4 ps in the block's. A check arc is one value for
  every register that an input reaches, and it does not follow the edge at the pin.
* At the block's ``dac_data`` ports the model reads up to 11.4 ps less hold slack than sign-off (5.9 ps at FF). The
  block's sign-off reads one tile model a corner, the late one, for both sides, because the command takes one
  Liberty file a corner for a macro. It therefore times the tiles' outputs in hold with their late delay and is
  optimistic there by that much. The same holds for the tile-to-tile hops in the top's own sign-off. Flat timing,
  which reads the tiles' netlists and parasitics, judges the hops.
* The block's models were written from the top that was built on the tiles' late models. The top's flow reads one
  tile model a corner too.
* The models of the placed tile that CI uses to place the top (``flow/sherman_duc/tile_views.tcl``) were not
  changed.

Release bars
------------

``signoff run --release`` passed at both levels on r13's databases, each with its own output folder::

    SIGNOFF PASS duc_tile: 30 passed; not applicable: frozen, macros, antenna, levels
    SIGNOFF PASS sherman_duc: 32 passed; not applicable: frozen, antenna

``.ci/run`` on a clean clone of the commit with r13's views, with an empty home folder, ended with exit status 0
after 1,612 s.

Not run
-------

The clean-checkout run of ``make signoff`` for release 1.0.1, and the ``--release`` runs on its databases, have not
been made. Release 1.0.1 is not tagged until they pass.
