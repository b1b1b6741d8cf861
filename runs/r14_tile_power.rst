r14: where the tile's power goes
================================

The tile draws 20.85 mW at TT on the sign-off workload, against the plan's estimate of about 12 mW. This record
breaks that figure down from the per-instance results of the tile's sign-off power run. The run is r13's (release
1.0.1), whose tile layout is that of release 1.0: its ``instances.tsv`` has the same SHA-256 as r12's
(``5bd8163f…``).

The tables below are the output of::

    python3 flow/check/power_breakdown.py build/signoff/duc_tile/power build/signoff/duc_tile/layout/final.v

which reads each instance's internal, switching and leakage power and the routed netlist, and took 7 s. It
assigns every cell to a kind and a unit and fails on a line that it can't read, on an instance missing from the
netlist and on a cell that it can't assign, and it holds every table's total to the file's. It was seen to fail on
a copy of ``instances.tsv`` with one line cut short (``FAIL ... line 5000: expected 6 tab-separated fields, found
4``), and on copies with a changed header, a bad number, an unknown instance and an unassignable name.

How cells are assigned
----------------------

* The clock network is traced from the ``clk`` port through buffers, inverters and clock gates: 634 cells, which
  reach all 3,566 registers. Registers are the flip-flops, and every other cell is combinational.
* A cell under a unit's hierarchy (``u_hb1/...``) belongs to that unit. The tile's own registers belong to input
  capture (``x_i``, ``x_q``, ``load``), control delays (``bypass_delay``, ``mute_delay``) and feedthrough
  (``ft_out``).
* A cell without a unit in its name goes with the named cells that it drives, looking through other such cells, and
  failing that with those that drive it. Of the 123 unnamed cells, 90 were placed by what they drive and 33 (the
  ``ft_out`` output inverters) by what drives them. Hold-padding, port and repair buffers keep rows of their own
  and are also split by the unit that they serve.
* 99,333 filler and tap cells carry no power and are not in the netlist.

By kind
-------

=============  ======  ========  =========  =======  =======  =========
kind            cells  internal  switching  leakage    total  % of tile
=============  ======  ========  =========  =======  =======  =========
clock network     634    1.9911     1.4644   0.0015   3.4570       16.6
register        3,566    5.6293     1.3311   0.0094   6.9698       33.4
combinational  24,429    5.2738     5.1436   0.0066  10.4240       50.0
total          28,629   12.8942     7.9391   0.0176  20.8509      100.0
=============  ======  ========  =========  =======  =======  =========

Figures are in mW. By threshold flavour, LVT cells (9,071) draw 12.71 mW and RVT cells (19,558) 8.14 mW. There is
no SLVT cell, and leakage is 0.02 mW in all.

By unit
-------

====================  ======  =========  =============  =============  =======  =========
unit                   cells  registers  combinational  clock network    total  % of tile
====================  ======  =========  =============  =============  =======  =========
configuration chain      643     0.1309         0.0993         0.0000   0.2302        1.1
input capture             69     0.0748         0.0247         0.0000   0.0995        0.5
hb1                    5,820     1.6801         1.8638         0.0000   3.5439       17.0
hb2                    5,335     1.6499         1.8960         0.0000   3.5459       17.0
NCO and sine table     3,150     0.4200         1.3036         0.0000   1.7236        8.3
mixer                  3,956     1.0980         1.6891         0.0000   2.7870       13.4
control delays            40     0.0255         0.0000         0.0000   0.0255        0.1
inverse sinc           6,717     1.7637         2.5472         0.0000   4.3109       20.7
output stage             128     0.0575         0.0403         0.0000   0.0977        0.5
feedthrough               66     0.0695         0.0054         0.0000   0.0750        0.4
clock gates and tree     634     0.0000         0.0000         3.4570   3.4570       16.6
hold padding           1,567     0.0000         0.5254         0.0000   0.5254        2.5
port buffers             222     0.0000         0.1449         0.0000   0.1449        0.7
repair buffers           282     0.0000         0.2843         0.0000   0.2843        1.4
total                 28,629     6.9698        10.4240         3.4570  20.8509      100.0
====================  ======  =========  =============  =============  =======  =========

The clock network splits by the clock it serves: the ungated tree of ``clk`` with 2,714 registers draws 3.05 mW,
the gated clock of hb1's delay line (752 registers) 0.40 mW, and the four gated clocks of the configuration chain
(100 registers) under 0.01 mW.

The three largest causes
------------------------

1. Registers clocked every cycle. The flip-flops draw 6.97 mW, 5.63 mW of it internal power, which is mostly the
   clock pin of 3,566 scan flip-flops at 1 GHz (about 1.6 µW each). Only 852 of them sit behind a clock gate.
2. The clock tree. 3.46 mW, of which 2.97 mW is the tree of the ungated ``clk``, which holds the skew to 21 ps inside a
   tile (r12) while the block-wide limit is 100 ps.
3. Datapath switching in the filter and mixer trees: inverse sinc 2.55 mW, hb2 1.90, hb1 1.86 and mixer 1.69 mW of
   combinational power, 8.0 mW together.

The hold-padding buffers draw 0.53 mW (2.5%), and the port and repair buffers 0.43 mW. Leakage is negligible at
TT, so a change of threshold flavour alone would not move the figure.

How often registers take a new value
------------------------------------

``flow/check/register_activity.py`` reads the activity that the power run applied (``activity/activity.tcl``) with
the netlist and the power results, and gives for each register the share of its clocked cycles in which its value
changes. It took 3.5 s and was seen to fail on a copy of the activity file with one line garbled (``FAIL ... line
5000: cannot read ...``), on a register without an activity entry and on one that it cannot assign.

==========  =========  ===========
change      registers  power (mW)
==========  =========  ===========
never              31       0.0346
up to 1%           35       0.0432
1 to 10%          117       0.0453
10 to 30%         197       0.3441
30 to 60%       3,176       6.4742
over 60%           10       0.0285
==========  =========  ===========

Almost every register takes a new value in 30 to 60% of the cycles in which it is clocked, as the workload's
random baseband makes it. Registers that change in fewer than 10% of their clocked cycles draw 0.12 mW in all
(1.8% of the registers' power), so gating registers where their value does not change would save little on this
workload. The largest of them are the control delays and the configuration chain's shadow registers. The chain's
40 output registers load the chain bus in every cycle and change in about half of them, although a valid word is
on the bus in 0.74% of cycles; they draw 0.10 mW. hb1's gated delay line is clocked in 51.1% of cycles, and its
registers change in 47% of those.

A first trial of the clock tree
-------------------------------

To size the first planned change, the tile's placed database of r13 was given three trees in sessions of their own
(``clock_tree_synthesis`` as in ``flow/duc_tile/cts.tcl``, then the sign-off workload's activity where the pins
exist and ``report_power`` at the slow corner). No tree went further than placement legalization. The trees were
built with ``clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets`` and
``-buf_list BUFx12_ASAP7_75t_L``, ``-buf_list BUFx6f_ASAP7_75t_R``, or ``-buf_list BUFx4_ASAP7_75t_R
-sink_clustering_size 30 -sink_clustering_max_diameter 60``, in a copy of the stage script that stopped there.

==========================================  ===========  ================  ===========  ===========
tree                                        clock cells  clock power (mW)  total (mW)   latest clock
==========================================  ===========  ================  ===========  ===========
BUFx12 LVT, default clusters (as released)          625              2.83        16.47     219.3 ps
BUFx6f RVT, default clusters                        664              2.10        15.75     236.7 ps
BUFx4 RVT, 30 sinks and 60 um a cluster             168              1.17        15.02     260.7 ps
==========================================  ===========  ================  ===========  ===========

Clock cells count the tree's buffers and the load cells, and power is at SS with placement parasitics, so the
figures only rank the trees. The smallest tree saves 1.66 mW of clock power and costs 0.21 mW in the registers,
whose clock edges are slower, and 41 ps of insertion. Its effect on the port registers' spread and on timing was not
judged.

Not judged here
---------------

The breakdown reads one workload, the sign-off bench's sustained sixteen-channel run, and the activity that it
gives without cell delays, so glitch power is not in it.
