r19: sign-off from a clean checkout, and release 1.0.2
======================================================

``make signoff`` ran once, as one command, in a fresh clone of commit ``b6ec3d8`` in ``/tmp/clean_r19``, whose
``build/`` was linked to a new, empty folder, at the pinned thread counts, with the lock reachable. It started at
03:33 and ended at 06:16, after 2 h 43 min on 15 cores, with exit status 2. The tile's sign-off passed, and the top's failed in ``rebuilt``
alone. Every other step passed: the feed-point check, the hand-off views, both timing-model checks, the four-state
and scan checks and the four measurement scripts.

Stages
------

=====================================================  ===========
stage                                                  wall time
=====================================================  ===========
tile synthesis, floorplan, pins, grid                  1 min 56 s
tile placement, clock tree, global route               7 min 43 s
tile detailed route                                    32 min 6 s
tile ECO, final, GDS, views, path report               5 min 6 s
top synthesis to global route                          3 min 44 s
top detailed route                                     18 min 3 s
top final and GDS                                      2 min 20 s
hand-off views                                         6 min 52 s
=====================================================  ===========

The tile's final stream has SHA-256 ``e196e4ad6335832e…``, release 1.0.1's and r18's. ``signoff run
signoff/duc_tile.toml`` gave ``SIGNOFF PASS duc_tile: 30 passed; not applicable: frozen, macros, antenna, levels``.

The top's placement
-------------------

The top's synthesized netlist, floorplan, pins and grid databases equal r18's byte for byte (the netlist differs in
the source paths of its comments only). Global placement then parted from r18's at about iteration 220, by a few
parts in ten thousand of the wire length, and ended one iteration earlier::

    r19: [INFO GPL-0101]    Iter: 314, overflow: 0.191, keep resizer changes at: 1, HPWL: 66191677
    r18: [INFO GPL-0101]    Iter: 313, overflow: 0.194, keep resizer changes at: 1, HPWL: 66338271

A second placement from the same checkout as r18 (``/work/main``) into another build folder repeated r18's
placement report exactly. This record first concluded that the placement follows the folder of the checkout. It
does not: r19's top read other tile views than r18's. ``flow/sherman_duc.mk`` exported the names of the tile's LEF
and Liberty views set with ``?=``. In ``make signoff`` the first make chose them while no routed tile existed, as the
views that the top's flow writes from the tile's database into ``build/flow/sherman_duc/views/``, and the second
make took them from the environment, so that r19's top was placed and routed against those views and not against
the tile flow's (4,460 lines of the slow Liberty view differ, the first a pin capacitance of 0.6443 against 0.5768
fF), while its sign-off and hand-off read the tile flow's views. r18's top was built with the routed tile in place
and read the tile flow's views. Placements of r18's top from ``/work/main`` and from a copy of the checkout in
``/tmp/clean_r19`` gave the same database. Commit ``569d18d`` removes the cause, and r20 is its ``make signoff``
(:doc:`r20_clean_signoff`).

=====================================  ==============  ==============
top, final stage                       r18             r19
=====================================  ==============  ==============
cells without tiles, taps and fill     10,299          10,290
cell area                              1,390.8 um²     1,389.4 um²
setup at SS, flow                      +52.1 ps        +88.9 ps
hold at FF, flow                       +12.9 ps        +12.8 ps
``clk`` mean at top registers, SS      391.2 ps        390.3 ps
``hclk`` mean at top registers, SS     135.1 ps        134.5 ps
=====================================  ==============  ==============

Sign-off of the top
-------------------

The top's sign-off in the run failed one check::

    FAIL  rebuilt      2 of 8 items passed, 2 s
            fail views/sherman_duc_ss.lib: 1230 entries differ from build/handoff/sherman_duc/sherman_duc_ss.lib:
            sherman_duc/ahb_hready/timing/rise_constraint/values (-14.16139 against 33.61416), ...
    SIGNOFF FAIL sherman_duc (not signed off): 31 passed; failed: rebuilt; not applicable: frozen, antenna

The block's six Liberty models under ``views/`` were r18's. Its LEF and pin map equal r19's. The record check passed
against r18's figures (17 of 17). ``signoff run signoff/sherman_duc.toml --record`` on r19's databases, with r19's
models in the clone's ``views/``, then gave ``SIGNOFF PASS sherman_duc: 31 passed; not applicable: frozen,
antenna, record``. Commit ``0571bb3`` takes those six models and the recorded figures, and changes nothing else.
At ``0571bb3``, in the same clone and on the same databases:

- ``signoff run signoff/sherman_duc.toml --out build/signoff_again/sherman_duc``: ``SIGNOFF PASS sherman_duc:
  32 passed; not applicable: frozen, antenna``, with the lock compared, the views rebuilt equal and the record
  within its tolerance
- ``signoff run signoff/duc_tile.toml --release --out build/release/duc_tile``: ``SIGNOFF PASS duc_tile: 30
  passed; not applicable: frozen, macros, antenna, levels``, release true
- ``signoff run signoff/sherman_duc.toml --release --out build/release/sherman_duc``: ``SIGNOFF PASS
  sherman_duc: 32 passed; not applicable: frozen, antenna``, release true, nothing left out (41 min)

Figures
-------

==============================================  ==================  ==================
figure                                          r15 (1.0.1)         r19 (1.0.2)
==============================================  ==================  ==================
top setup and hold, func, SS                    +51.7, +37.9 ps     +53.6, +38.4 ps
top setup and hold, func, TT                    +241.4, +21.8 ps    +244.5, +22.6 ps
top setup and hold, func, FF                    +316.5, +12.2 ps    +313.8, +12.8 ps
top setup at SS and hold at FF, shift           +592.7, +12.2 ps    +621.9, +12.8 ps
flat timing, func SS setup and FF hold          +36.9, +12.2 ps     +36.6, +12.7 ps
worst tile-to-tile hop, hold at FF              152.6 ps            152.6 ps
clock skew and insertion at SS (script)         40.2, 448.2 ps      38.8, 450.6 ps
block power at TT                               337.52 mW           337.91 mW
static drop at the top, VDD and VSS             2.31%, 1.62%        2.31%, 1.62%
block models minus sign-off                     -11.4 to +1.5 ps    -11.4 to +1.4 ps
top's stock DRC markers, not judged             330,948 (r12)       327,282 in 18 rules
==============================================  ==================  ==================

The tile's figures are release 1.0.1's: setup +20.7 ps at SS, hold +0.36 ps at FF, 20.85 mW, models -1.3 to +2.4
ps. The project's scripts: four-state 20 items, scan shift 42 items (chains 32 and 33 with 421 and 1,258
flip-flops), crossings 11 (1,036 hops, 0 exceptions), threshold share 9 (0% SLVT of 468,354 cells), clock tree 15
and flat timing 28, all passing.

Not checked
-----------

Only each level's default DRC draw was read on r19's layouts. The worst setup path at the top is still a baseband
input into a tile (``bb_q[112]`` into tile 7). r19's layout of the top is not the one that the flow builds.
