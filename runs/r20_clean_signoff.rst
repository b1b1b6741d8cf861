r20: sign-off from a clean checkout, and release 1.0.2
======================================================

``make signoff`` ran once, as one command, in a fresh clone of commit ``569d18d`` in ``/tmp/clean_r20``, whose
``build/`` was linked to a new, empty folder, at the pinned thread counts, with the lock reachable. It started at
10:02 and ended at 12:01, after 1 h 59 min on 15 cores, with exit status 0.

Commit ``569d18d`` removes the cause of r19's different top (:doc:`r19_clean_signoff`): the names of the tile's
views that the top reads are set in ``flow/sherman_duc.mk`` and no longer taken from the environment, so that the
second make of ``make signoff`` reads the routed tile's views. ``make sherman_duc-routed-views`` checks it and
printed::

    PASS the top reads the routed tile's views in /tmp/clean_r20/build/flow/duc_tile/views

The top's synthesis now runs from the checkout's root, and its netlist names sources as ``rtl/NAME.sv``. None of
the final databases, parasitics, GDS, synthesized netlists or hand-off views of r20 holds the clone's path
(``grep -l`` over them found none).

Result
------

The top's global placement repeated r18's::

    [INFO GPL-0101]    Iter: 313, overflow: 0.194, keep resizer changes at: 1, HPWL: 66338271

Sign-off::

    SIGNOFF PASS duc_tile: 30 passed; not applicable: frozen, macros, antenna, levels
    PASS  rebuilt      8 of 8 items passed, 2 s
    SIGNOFF PASS sherman_duc: 32 passed; not applicable: frozen, antenna

All sixteen files under ``views/`` equal the ones that the run built in ``build/handoff/``.

After the run, in the same clone and on r20's databases, ``signoff run signoff/duc_tile.toml --release --out
build/release/duc_tile`` gave ``SIGNOFF PASS duc_tile: 30 passed; not applicable: frozen, macros, antenna, levels``
and ``signoff run signoff/sherman_duc.toml --release --out build/release/sherman_duc`` gave ``SIGNOFF PASS
sherman_duc: 32 passed; not applicable: frozen, antenna``.

==============================================  ====================  ====================
figure                                          r19                   r20 (= r18)
==============================================  ====================  ====================
top cells without tiles, taps and fill          10,290                10,299
top setup and hold, func, SS                    +53.6, +38.4 ps       +52.0, +38.8 ps
top setup and hold, func, TT                    +244.5, +22.6 ps      +243.1, +22.5 ps
top setup and hold, func, FF                    +313.8, +12.8 ps      +315.1, +12.9 ps
top setup at SS and hold at FF, shift           +621.9, +12.8 ps      +620.8, +12.9 ps
flat timing, func SS setup and FF hold          +36.6, +12.7 ps       +36.5, +12.7 ps
worst tile-to-tile hop, hold at FF              152.6 ps              152.6 ps
clock skew and insertion at SS (script)         38.8, 450.6 ps        38.3, 450.4 ps
block power at TT                               337.91 mW             337.93 mW
static drop at the top, VDD and VSS             2.31%, 1.62%          2.31%, 1.62%
block models minus sign-off                     -11.4 to +1.4 ps      -11.6 to +1.4 ps
top's stock DRC markers, not judged             327,282 in 18 rules 327,237 in 18 rules
==============================================  ====================  ====================

The tile's figures are release 1.0.1's: setup +20.7 ps at SS, hold +0.36 ps at FF, 20.85 mW, models -1.3 to +2.4
ps. The project's scripts, all passing: four-state 20 items, scan shift 42 items, crossings 11 (1,036 hops, 0
exceptions), threshold share 9 (0% SLVT of 468,363 cells), clock tree 15 and flat timing 28.

Not checked
-----------

Only each level's default DRC draw was read on r20's layouts. The worst
setup path at the top is a baseband input into a tile (``bb_q[0]`` into tile 0).
