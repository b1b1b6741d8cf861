r09: tile rebuilt from an empty build folder, signed off and recorded
======================================================================

``make tile-final tile-views`` rebuilt the tile on a new machine from an empty build folder, at the pinned thread
counts (four, and six for detailed routing). Every figure of r08 came back unchanged, so the flow repeats exactly at
these counts.

=======================  ==============  ==============
figure                   r08             r09
=======================  ==============  ==============
setup WNS at SS          +20.7 ps        +20.7 ps
hold WNS at FF           +0.36 ps        +0.36 ps
cells (no taps, fill)    28,629          28,629
clock insertion at SS    192 ps          192 ps
clock skew               21.0 ps         21.0 ps
static drop              0.15%           0.15%
power (TT, workload)     20.85 mW        20.85 mW
DRC                      0               0
=======================  ==============  ==============

The first whole run with ``--record`` wrote 13 figures to ``runs/signoff.csv`` and failed only because the
``duc_tile:record`` row in ``signoff/pending`` no longer covered a miss::

    fail pending/*: nothing fails under the pending row duc_tile:record: remove the row
    note: 13 figures were written to runs/signoff.csv, not compared

With the row removed, the next whole run ended::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS duc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Detailed routing took 2,359 s on this machine and ended at zero violations after more than 40 iterations. The whole sign-off
run took about five minutes. Its DRC ran on 36 of the die's 84 windows, as the command chooses them.
