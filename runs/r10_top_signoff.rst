r10: top routed to GDS and run through sign-off
===============================================

The top was synthesized again on the current RTL, read the routed tile's views of r09, and went through its
clock tree, global and detailed routing, fill and GDS. Three trial runs in a separate build folder came first, and
each decided something.

Trials
------

With views written from the placed tile, the clock tree stage stopped in hold repair::

    [INFO RSZ-0046] Found 870 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -54.829 | -14664.269 | u_tile_0/scan_in[0]
        final |       0 |    2280 |            0 |    +0.1% | -11.218 | -537.759 | u_tile_3/bb_q[11]
    [ERROR RSZ-0060] Max buffer count reached.

A placed tile has no hold padding on its inputs, so its view asks the top for all of it. The next trial took views
from the tile's global-route database, which has its tree and its hold repair. It passed the clock tree and global
routing with the fast-corner hops at 180.5 ps of hold, but detailed routing stopped at the same 21 violations as
r07. The router's report named them::

    violation type: Rect Only
        srcs: net:clk_tap_1
        bbox = (112.9200, 126.3200) - (112.9520, 126.3680) on Layer M6

All but one were "Rect Only" markers on M6, on the seven tap nets that carry the clock to the tiles. The trunk's
non-default rule gave them 0.064 um wires, but M6 and M7 allow only 0.032 um and then 0.16 um and up. The trunk
now keeps double spacing at the minimum width. The first full run then routed to zero violations in 1,222 s.

Sign-off of that run failed DRC on 728 markers of rule M6.W.2 (M6 at most 0.64 um of vertical width), at the
via stacks from the top's M8 straps down to the tiles' M5 straps. Each stack left an M6 pad as tall as the 1.6 um
M8 strap. Limiting the stack to three rows of cuts removed 384 stacks at the tiles' ends (PDN-0195), so the straps
over the tiles are now 0.6 um wide, one rail every 10.72 um. The first and last straps lie within 2 um of each
tile's ends. The same run also needed the top's fill to list the fillers of both threshold flavours (DPL-0050), and
the keep-out check to stop reading a wire's bounding box, which this OpenROAD returns in a form that Tcl cannot
call.

Final run
---------

From the route stage's log and the final stage's report::

    sherman_duc: slow setup wns 92.2 ps, tns 0.0 ps; hold wns 37.6 ps, tns 0.0 ps
    sherman_duc: fast setup wns 311.7 ps, tns 0.0 ps; hold wns 11.9 ps, tns 0.0 ps
    sherman_duc: fast hops between tiles: 1036 tile inputs, worst hold slack 169.8 ps
    sherman_duc: router violations 0
    sherman_duc: clk slow tile pins 223.2 to 225.5 ps (skew 2.3); tile insertion 171.9 ps

The whole ``signoff run signoff/sherman_duc.toml --record`` on this database ended::

    PASS  ir           2 of 2 items passed, 375 s
    PASS  drc          3 of 3 items passed, 1333 s
            note: the deck ran on 349 of the die's 1742 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sherman_duc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================  ===========  ===========  ===========
figure                             1.6 um M8    0.6 um M8    final
=================================  ===========  ===========  ===========
M8 straps over a tile, each rail   10.8 um      10.72 um     10.72 um
M6 pad at a stack, height          1.6 um       0.6 um       0.396 um
DRC (M6.W.2 markers)               728          0            0
static drop VDD                    pass         3.14%        2.31%
static drop VSS                    pass         2.55%        1.62%
setup WNS at SS (func)             +92.0 ps     +91.7 ps     +92.1 ps
hold WNS at FF (func)              +11.9 ps     +11.9 ps     +11.9 ps
router violations                  0            0            0
=================================  ===========  ===========  ===========

The first run's drop passed, but its figure was not kept. In the final run both modes meet at every corner:

=======  ======  ==============  ============
mode     corner  setup WNS (ps)  hold WNS (ps)
=======  ======  ==============  ============
func     SS      +92.1           +37.6
func     TT      +265.9          +21.2
func     FF      +311.3          +11.9
shift    SS      +572.5          +37.6
shift    TT      +699.6          +21.2
shift    FF      +770.1          +11.9
=======  ======  ==============  ============

Power is 337.6 mW at TT in the workload, 333.6 mW of it in the sixteen tiles. The top's own registers see 376 ps of
insertion and 17.6 ps of skew at SS. The crossing check on this database found all 1,036 tile-to-tile hops straight,
and ``make scan-check`` shifted all 34 block chains and the tile's 4. The clock-tree script read 60.9 ps of
block-wide skew and 450.3 ps of insertion at SS over 57,363 registers (``make measure-clock-tree``). Flat timing of
both levels in func gave +36.8 ps of setup at SS, +11.9 ps of hold at FF and at least 152.6 ps of hold on every
tile-to-tile hop at FF (``make measure-flat-timing``).

Not run or not judged: DRC read 349 of the die's 1,742 windows, as the command chose them, and left 329,399
markers in 18 rules that stock blocks break too. There are no antenna rules in the kit. The picture in
``images/r10_top_final.png`` shows the final database at full die.

make signoff
------------

``make signoff`` then ran in the same build folder. Every stage was up to date by the content of its inputs, so it
built nothing and went straight to the two whole sign-off runs and the scripts::

    SIGNOFF PASS duc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sherman_duc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` passed 17 of 17 items at the top against the figures of the run above. ``make xcheck`` passed 20 items,
``make scan-check`` 42, and ``make measure`` passed the crossing (11), threshold-share (9), clock-tree (15) and
flat-timing (28) items. Flat timing in shift, now with ``scan_en`` free, gave +572.5 ps of setup at SS and +11.9 ps
of hold at FF, and timed all 32 scan hops, the worst at 166.8 ps of hold at FF. A ``make signoff`` from a clean
checkout, which rebuilds both levels first, was not run.
